# CLOCKS OF THE 800 GRADE
# Core clock at 800 MHz, the specification's grade; the register ring's clock is the same in both grades.
# Read before prf_func.sdc or prf_flow.sdc, which derive their budgets from this period.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
