# The drill is judged against the limits of the grade at which the layout is closed.
include = ["signoff/prf_937.limits.toml", "signoff/prf.bumps.toml", "signoff/prf.common.toml", "signoff/prf.func_937.toml"]
name = "prf-drill"
design = "build/eco/drill/design.json"

# The drill's RTL is the product's with eco/drill/rtl.patch applied, in a copy that the ECO
# stage makes and synthesizes.
[vars]
tech = "build/tech"

[files]
synth = "build/eco/drill/synth/prf.v"
def = "build/eco/drill/pnr/final.def"
gds = "build/eco/drill/pnr/final.gds"

# The workload runs in the functional mode, which follows shift in the list of modes.
[power]
mode = "func"

# METAL-ONLY CHANGE
# Every cell of the base stays where it was, fill included. Only wires and connections change.
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "ports", "pins", "outline"]
reason = "a metal-only ECO of release 2.0 on spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
