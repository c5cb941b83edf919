# Shift power of the compact derivative's layout, at its 800 MHz limits.
include = ["signoff/prf_compact.limits.toml", "signoff/prf_compact.bumps.toml", "signoff/prf.common.toml",
           "signoff/prf.func_800.toml"]
design = "$shift_design"
name = "prf_compact-shift-$pattern"

# The power check takes its workload from the design's own testbench alone, so this variant
# reads a copy of design_compact.json whose testbench is the shift testbench (make shift-power
# VARIANT=compact writes it). One run for each pattern: -D pattern=alternating.
[vars]
tech = "build/compact/tech"
pattern = "random"
shift_design = "build/compact/shift_power/design.json"
layout = "build/compact/pnr"

[files]
synth = "build/compact/synth/prf.v"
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
