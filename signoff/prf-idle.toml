# Idle power of the layout as closed, at the 800 MHz limits.
include = ["signoff/prf.limits.toml", "signoff/prf.bumps.toml", "signoff/prf.common.toml", "signoff/prf.func_800.toml"]
design = "$idle_design"
name = "prf-idle"

# The power check takes its workload from the design's own testbench alone, so this variant
# reads a copy of design.json whose testbench is the idle testbench (make idle-power writes it).
# A saved layout is judged with -D layout=, tech= and synth= pointing at its folders.
[vars]
tech = "build/tech"
idle_design = "build/idle_power/design.json"
layout = "build/pnr"
synth = "build/synth/prf.v"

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
