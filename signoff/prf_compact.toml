# The compact derivative (release 3.0): queue depth 4 on its own outline, closed and signed off at
# 800 MHz. Built by `make VARIANT=compact` into build/compact; the product's layout is untouched.
include = ["signoff/prf_compact.limits.toml", "signoff/prf_compact.bumps.toml", "signoff/prf.common.toml",
           "signoff/prf.func_800.toml", "signoff/prf.faults.toml"]
name = "prf_compact"
# design.json with PRF_QUEUE_DEPTH=4, and the testbench with the limit's range of 1 to 4.
design = "design_compact.json"

# The layout folder can be pointed at a saved copy with -D layout=FOLDER.
[vars]
tech = "build/compact/tech"
layout = "build/compact/pnr"

[files]
synth = "build/compact/synth/prf.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# POWER
# The workload runs in the functional mode, which follows shift in the list of modes.
[power]
mode = "func"

# The bump feed points are in signoff/prf_compact.bumps.toml, which flow/pdn.tcl writes for the
# derivative's centred array of 12 sites.
[[rebuilt]]
committed = "signoff/prf_compact.bumps.toml"
built = "build/compact/pnr/power_sources.toml"

# PUBLISHED VIEWS
# The abstract and the timing models are committed, so each whole run rebuilds and compares them.
[[rebuilt]]
committed = "views/compact/prf.lef"
built = "build/compact/views/prf.lef"

[[rebuilt]]
committed = "views/compact/prf_SS.lib"
built = "build/compact/views/prf_SS.lib"

[[rebuilt]]
committed = "views/compact/prf_TT.lib"
built = "build/compact/views/prf_TT.lib"

[[rebuilt]]
committed = "views/compact/prf_FF.lib"
built = "build/compact/views/prf_FF.lib"

# TRIALS AT FULL DEPTH
# The locked testbench leaves out the trials whose return edges assume a limit that reaches the
# queue depth. At depth 4 it does, so they run here, written for four entries.
[[extra_bench]]
top = "prf_depth4_tb"
files = ["tb/prf_ref_model.sv", "tb_depth4/prf_depth4_tb.sv"]
defines = ["PRF_DEPTH_LIMIT_MAX=4"]
plusargs = ["+test=twin +seed=1", "+test=follow +seed=2", "+test=hold +seed=3"]
timescale = "1ns/1ps"

# FAULT OF RELEASE 3.0
# A read joins a queued entry of its tag only once that entry was eligible in an earlier cycle.
[[fault]]
patch = "tests/cases/faults/join_needs_earlier_eligible.patch"
fails = "bench"
