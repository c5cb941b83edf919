# SIMULATION CHECKS ON NETLISTS
CHECK_DIR := $(BUILD)/own
CHECK_NETLIST ?= $(BUILD)/pnr/final.v
CHECK_CPUS ?= 12-13
CHECK_THREADS ?= 2
CHECK_TIMEOUT_S ?= 900
CHECK_CELLS := $(CHECK_DIR)/cells.v
CHECK_MACRO_MODEL := model/fakeregfile_64x64.sv
CHECK_DESIGN_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

# Cell timing is off, and the cell models switch in zero time apart from the register
# outputs that scripts/sim_cells.py delays.
CHECK_SIM = cd $(CURDIR) && timeout $(CHECK_TIMEOUT_S) taskset -c $(CHECK_CPUS) \
	$(SIM) sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)

SHIFT_DIR := $(CHECK_DIR)/shift
XPROP_DIR := $(CHECK_DIR)/xprop
SHIFT_BENCH := tests/scan/prf_shift_tb.sv
XPROP_BENCH := tests/xprop/prf_xprop_tb.sv

.PHONY: check-shift check-shift-fails check-xprop check-xprop-rtl check-xprop-netlist check-xprop-fails

$(CHECK_CELLS): scripts/sim_cells.py
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(dir $@)
	python3 scripts/sim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell $@

# sim_verdict LOG, STATUS, PASS LINE
define sim_verdict
	status=$(2); grep -E '^(CHAIN|SHIFT|MISMATCH|X-CHECK|XPROP|hold fell|traffic|ERROR|error)' $(1) | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3)' $(1); then \
		echo "$(3) not reached (simulator exit $$status, log $(1))"; exit 1; fi
endef

# SCAN SHIFT
check-shift: $(CHECK_NETLIST) $(CHECK_CELLS) $(SHIFT_BENCH) scripts/scan_chains.py
	@test -f "$(CHECK_NETLIST)" || { echo "no netlist at '$(CHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(SHIFT_DIR)
	@echo "shift check on $(CHECK_NETLIST)"
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --json $(SHIFT_DIR)/chains.json --include $(SHIFT_DIR)/chains.svh
	@status=0; $(CHECK_SIM) -I $(SHIFT_DIR) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(CHECK_NETLIST) $(SHIFT_BENCH) \
		--top prf_shift_tb > $(SHIFT_DIR)/sim.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(SHIFT_DIR)/sim.log,$$status,SHIFT PASS)

# A copy with one chain cut must fail the trace, and its simulation with the intact
# chain lengths must flag that chain alone.
check-shift-fails: check-shift
	@mkdir -p $(SHIFT_DIR)/broken
	python3 tests/cases/scan/break_chain.py $(CHECK_NETLIST) $(SHIFT_DIR)/broken/prf.v --chain 5
	@if python3 scripts/scan_chains.py $(SHIFT_DIR)/broken/prf.v > $(SHIFT_DIR)/broken/trace.log 2>&1; then \
		echo "the trace passed a cut chain"; exit 1; fi; cat $(SHIFT_DIR)/broken/trace.log
	@status=0; $(CHECK_SIM) -I $(SHIFT_DIR) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(SHIFT_DIR)/broken/prf.v \
		$(SHIFT_BENCH) --top prf_shift_tb > $(SHIFT_DIR)/broken/sim.log 2>&1 || status=$$?; \
	grep -E '^(MISMATCH|CHAIN .* FAIL|ERROR)' $(SHIFT_DIR)/broken/sim.log; \
	if [ $$status -eq 0 ] || ! grep -q 'SHIFT FAIL' $(SHIFT_DIR)/broken/sim.log \
		|| [ "$$(grep -c '^CHAIN .* FAIL' $(SHIFT_DIR)/broken/sim.log)" != 1 ] \
		|| ! grep -q '^CHAIN 5 .* FAIL' $(SHIFT_DIR)/broken/sim.log; then \
		echo "the shift simulation did not flag chain 5 alone (exit $$status)"; exit 1; fi; \
	echo "shift check failed on the cut chain as it must"

# FOUR-STATE START-UP
check-xprop: check-xprop-rtl check-xprop-netlist

check-xprop-rtl: $(CHECK_CELLS) $(XPROP_BENCH) $(DESIGN_JSON)
	@test -n "$(CHECK_DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@status=0; $(CHECK_SIM) $(addprefix -D ,$(DESIGN_DEFINES)) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(CHECK_DESIGN_FILES) $(XPROP_BENCH) \
		--top prf_xprop_tb > $(XPROP_DIR)/rtl.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(XPROP_DIR)/rtl.log,$$status,XPROP PASS)

check-xprop-netlist: $(CHECK_NETLIST) $(CHECK_CELLS) $(XPROP_BENCH)
	@test -f "$(CHECK_NETLIST)" || { echo "no netlist at '$(CHECK_NETLIST)'"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	@echo "four-state check on $(CHECK_NETLIST)"
	@status=0; $(CHECK_SIM) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(CHECK_NETLIST) $(XPROP_BENCH) \
		--top prf_xprop_tb > $(XPROP_DIR)/netlist.log 2>&1 || status=$$?; \
	$(call sim_verdict,$(XPROP_DIR)/netlist.log,$$status,XPROP PASS)

# A copy whose opnd_valid[5] register has lost its reset must show an unknown there.
check-xprop-fails: check-xprop-netlist
	@mkdir -p $(XPROP_DIR)/no_reset
	python3 tests/cases/xprop/drop_reset.py $(CHECK_NETLIST) $(XPROP_DIR)/no_reset/prf.v --port 'opnd_valid[5]'
	@status=0; $(CHECK_SIM) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(XPROP_DIR)/no_reset/prf.v $(XPROP_BENCH) \
		--top prf_xprop_tb > $(XPROP_DIR)/no_reset/sim.log 2>&1 || status=$$?; \
	grep -E '^(X-CHECK|XPROP|ERROR)' $(XPROP_DIR)/no_reset/sim.log | head -5; \
	if [ $$status -eq 0 ] || ! grep -q 'XPROP FAIL' $(XPROP_DIR)/no_reset/sim.log \
		|| ! grep -q '^X-CHECK opnd_valid 000000x00000' $(XPROP_DIR)/no_reset/sim.log; then \
		echo "the four-state check missed the register without reset (exit $$status)"; exit 1; fi; \
	echo "four-state check failed on the register without reset as it must"

# WORKLOAD ACTIVITY
# run_workload LOG, TOP, FILES, PLUSARGS, leaving the exit status in $$status
# The cell models set 1ns/10ps, which would carry over into the testbench and round its
# 0.625 ns half period up to 0.63 ns, so every file is held to 1ns/1ps.
run_workload = status=0; cd $(CURDIR) && timeout $(CHECK_TIMEOUT_S) taskset -c $(CHECK_CPUS) \
	$(SIM) sim -nospecify --timescale-override 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	$(3) --top $(2) $(4) > $(1) 2>&1 || status=$$?
