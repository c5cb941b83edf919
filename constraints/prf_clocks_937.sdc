# CLOCKS OF THE 937 GRADE
# Core clock at 937.5 MHz, run 1:1 with the memory's command clock; the register ring's clock is the same in both grades.
# Read before prf_func.sdc or prf_flow.sdc, which derive their budgets from this period.
create_clock -name clk -period 1066 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
