# PARTS SHARED BY EVERY CONFIGURATION OF THE BLOCK
# What depends on the core clock's period, the functional mode and the scan ports' functional
# budgets, is in the grade's part (signoff/prf.func_800.toml or signoff/prf.func_937.toml).

# The timing audit of the shift mode at SS ran past the 60 minutes of the default time-out on
# the 2.0 layout, with the two grades judged side by side, and took up to 102 minutes with twice
# the time-out (run S8 and its reruns). Three times the time-out leaves room for the load.
patience = 3

# REDUCED STACK
# The technology LEF without M8, M9 and their cuts is built by flow/tech/make_tech.tcl into the
# build folder of each variant, which each configuration names as the variable tech.
[platform]
lef = ["$tech/asap7_tech_m7.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.sv"]

[[mode]]
name = "shift"
sdc = ["constraints/prf_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# SHIFT MODE PORTS
# The neighbours' budgets do not change with the test clock.
[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.680]

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "hold*"
modes = ["shift"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "opnd_*"
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# SCAN PORTS
# The tester's budgets in shift, at the slow test clock. In func the chain ports see the core
# clock's input budget, which depends on the grade (signoff/prf.func_800.toml, prf.func_937.toml).
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# Resets: the raw pins reach only the two-flop reset synchronizers in func.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through prf_reset_sync"

# In shift, test_mode bypasses the reset synchronizers and scan uses muxes.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the logic for scan; the tester holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_node.settings_request*", "u_ring.u_core.settings_ack*", "u_ring.u_core.cfg_ready*",
        "u_ring.u_core.snapshot_request*", "u_ring.u_node.snapshot_ack*"]
reason = "four-phase handshake requests and acknowledges, each into a prf_sync two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_node.settings_xfer*", "u_ring.u_core.snapshot_xfer*"]
reason = "transfer registers held stable while the request is up; captured only on the synchronized request"

# In shift both clocks come from the tester at one rate and phase. The chains that start in
# ring_clk's registers enter the core clock's through a lockup latch.
[[crossing]]
scheme = "other"
from = ["scan_in*", "scan_lockup_*"]
modes = ["shift"]
reason = "scan chains between ring_clk and clk registers, through lockup latches; in shift the tester drives both clocks at 100 MHz in phase"

# LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"
