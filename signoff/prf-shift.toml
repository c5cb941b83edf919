# Shift power of the layout as closed, with the macro allowance of the 937.5 MHz grade.
include = ["signoff/prf_937.limits.toml", "signoff/prf.bumps.toml", "signoff/prf.common.toml", "signoff/prf.func_937.toml"]
design = "$shift_design"
name = "prf-shift-$pattern"

# The power check takes its workload from the design's own testbench alone, so this variant
# reads a copy of design.json whose testbench is the shift testbench (make shift-power writes
# it). One run for each pattern: -D pattern=alternating.
[vars]
tech = "build/tech"
pattern = "random"
shift_design = "build/shift_power/design.json"
layout = "build/pnr"

[files]
synth = "build/synth/prf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# SHIFT WORKLOAD
# The window opens once every chain holds the pattern. The macros keep the functional
# allowance of 3 mW each, which bounds their power at the slower shift clock.
[power]
mode = "shift"
workload = "pattern=$pattern,seed=1"
from_ns = "shift_window_start_ns"
to_ns = "shift_window_end_ns"
