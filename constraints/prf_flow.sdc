# CLOCKS
# The clocks come from the speed grade's own file (prf_clocks_800.sdc or prf_clocks_937.sdc),
# read first. Every core-side budget and bound below is derived from the core clock's period,
# so both grades share this file.
set core_period [get_property [get_clocks clk] period]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# No case analysis on scan_en and test_mode. Held at 1, scan_en would stop the clock at every
# clock gate in the timer, and the registers behind the gates would get no hold repair on their
# shift paths. The sign-off modes hold both ports.

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file macro has a typical view only, so it gets twice the cell derate.
set register_file_macros [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"]
set_timing_derate -early -cell_delay 0.90 $register_file_macros
set_timing_derate -late -cell_delay 1.10 $register_file_macros

# CORE CLOCK INTERFACE
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

# The neighbours run on the same clock, so their budgets are fixed shares of its period:
# 680, 625, 560 and 500 ps at 1.25 ns, 579.9, 533.0, 477.6 and 426.4 ps at 1.066 ns.
set request_budget [expr {$core_period * 544 / 1000.0}]
set writeback_budget [expr {$core_period * 500 / 1000.0}]
set operand_budget [expr {$core_period * 448 / 1000.0}]
set hold_budget [expr {$core_period * 400 / 1000.0}]

set request_ports [get_ports {req_valid* req_tag*}]
set_input_delay {*}$core_clock -max $request_budget $request_ports
set_input_delay {*}$core_clock -min 0 $request_ports

set writeback_ports [get_ports {wb_valid* wb_tag* wb_data*}]
set_input_delay {*}$core_clock -max $writeback_budget $writeback_ports
set_input_delay {*}$core_clock -min 0 $writeback_ports

set operand_ports [get_ports {opnd_valid* opnd_tag* opnd_data*}]
set_output_delay {*}$core_clock -max $operand_budget $operand_ports
set_output_delay {*}$core_clock -min 0 $operand_ports

set hold_ports [get_ports hold*]
set_output_delay {*}$core_clock -max $hold_budget $hold_ports
set_output_delay {*}$core_clock -min 0 $hold_ports

# TEST INTERFACE
# The tester changes scan_en and test_mode only with the clocks stopped, so they get the
# whole cycle and their fan-out trees are built without pressure.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -max 0 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core_clock -max $writeback_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_clock -max $writeback_budget $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs

# RING CLOCK INTERFACE
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports ring_in_*]
set_input_delay {*}$ring_clock -max 4000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_clock -max 4000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# RESETS
# Both resets are asynchronous. Bound them to one core period, which also covers the bypass
# that test_mode opens, and drop the hold check, because the synchronizer retimes the release
# and the tester holds the resets still while the bypass is open.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# CLOCK CROSSINGS
# Every request and acknowledge crosses through a two-flop synchronizer. Bound the wire into
# its first stage to one core period and drop hold, because the two clocks have no phase.
set synchronizer_inputs [get_pins u_ring.*_sync.first_stage*/D]
set_max_delay $core_period -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# The transfer registers hold still from before their request rises until the acknowledge
# returns, so the capturing side only needs them to settle within one core period.
set settings_transfer [get_cells u_ring.u_node.settings_xfer*]
set_max_delay $core_period -ignore_clock_latency -from $settings_transfer -to [get_clocks clk]
set_false_path -hold -from $settings_transfer -to [get_clocks clk]

# The counter snapshot uses the same handshake toward the ring.
set snapshot_transfer [get_cells u_ring.u_core.snapshot_xfer*]
set_max_delay $core_period -ignore_clock_latency -from $snapshot_transfer -to [get_clocks ring_clk]
set_false_path -hold -from $snapshot_transfer -to [get_clocks ring_clk]

# SCAN ACROSS THE CLOCKS
# The chains that start in ring_clk's registers pass to the core clock through a lockup
# latch, and the test controls reach ring_clk's registers too. These paths carry data only in
# shift, which runs both clocks at one rate (prf_shift.sdc). Here the core clock of the
# 937.5 MHz grade keeps no fixed phase to ring_clk, and the paths would be timed over whatever
# short gap their edges leave, so they are bounded to one core period like the other crossings.
set_max_delay $core_period -from [get_ports {scan_in* scan_en test_mode}] -to [get_clocks ring_clk]
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs]} {
    set_max_delay $core_period -ignore_clock_latency -through $lockup_outputs -to [get_clocks clk]
}
