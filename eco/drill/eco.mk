# The testbench checks the drill's limit range.
ECO_BENCH_DEFINES := PRF_DEPTH_LIMIT_MAX=4
