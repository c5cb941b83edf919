# FUNCTIONAL MODE OF THE 937.5 MHz GRADE
# The grade's clocks (1.066 ns), then the body that both grades share, which derives every
# core-side budget from the period.
[[mode]]
name = "func"
sdc = ["constraints/prf_clocks_937.sdc", "constraints/prf_func.sdc"]

# SCAN PORTS
# In func the chain ports see the core clock's input budget, half the period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.533]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.533]
