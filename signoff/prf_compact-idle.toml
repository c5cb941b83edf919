# Idle power of the compact derivative's layout, at its 800 MHz limits.
include = ["signoff/prf_compact.limits.toml", "signoff/prf_compact.bumps.toml", "signoff/prf.common.toml",
           "signoff/prf.func_800.toml"]
design = "$idle_design"
name = "prf_compact-idle"

# The power check takes its workload from the design's own testbench alone, so this variant
# reads a copy of design_compact.json whose testbench is the idle testbench (make idle-power
# VARIANT=compact writes it). A saved layout is judged with -D layout=, tech= and synth=.
[vars]
tech = "build/compact/tech"
idle_design = "build/compact/idle_power/design_compact.json"
layout = "build/compact/pnr"
synth = "build/compact/synth/prf.v"

[files]
synth = "$synth"
def = "$layout/final.def"
gds = "$layout/final.gds"

# IDLE WORKLOAD
# The window opens once the settings have reached the core after both resets, and every
# request, writeback and ring word stays low in it. The macros keep their allowance of 3 mW each.
[power]
mode = "func"
from_ns = "idle_window_start_ns"
to_ns = "idle_window_end_ns"
