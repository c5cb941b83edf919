# The 800 MHz grade: the specification's limits, judged on the layout that the flow closes at
# the faster grade (signoff/prf_937.toml).
include = ["signoff/prf.limits.toml", "signoff/prf.bumps.toml", "signoff/prf.common.toml", "signoff/prf.func_800.toml",
           "signoff/prf.faults.toml"]
design = "design.json"

# The layout folder can be pointed at a saved copy with -D layout=FOLDER.
[vars]
tech = "build/tech"
layout = "build/pnr"

[files]
synth = "build/synth/prf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
# The workload runs in the functional mode, which follows shift in the list of modes.
[power]
mode = "func"

# The bump feed points are in signoff/prf.bumps.toml, which flow/pdn.tcl writes: each bump
# feeds every M7 strap of its landing window where an M6 strap of its net crosses it.
[[rebuilt]]
committed = "signoff/prf.bumps.toml"
built = "build/pnr/power_sources.toml"

# PUBLISHED VIEWS
# The abstract and the timing models are committed, so each whole run rebuilds and compares them.
[[rebuilt]]
committed = "views/prf.lef"
built = "build/views/prf.lef"

[[rebuilt]]
committed = "views/prf_SS.lib"
built = "build/views/prf_SS.lib"

[[rebuilt]]
committed = "views/prf_TT.lib"
built = "build/views/prf_TT.lib"

[[rebuilt]]
committed = "views/prf_FF.lib"
built = "build/views/prf_FF.lib"
