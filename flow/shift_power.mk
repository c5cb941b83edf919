# SHIFT POWER SETTINGS
SHIFT_DIR := $(BUILD)/shift_power
SHIFT_PATTERNS := random alternating
SHIFT_SEED := 1
SHIFT_WINDOW_SHIFTS ?= 128
SHIFT_NETLIST ?= $(PNR_DIR)/final.v
SHIFT_DATABASE ?= $(PNR_DIR)/final.odb
SHIFT_SDC := constraints/prf_shift.sdc
SHIFT_POWER_BENCH := tests/scan/prf_shift_power_tb.sv
SHIFT_DUMP_BENCH := tests/scan/prf_shift_dump_tb.sv
SHIFT_SCOPE := prf_shift_dump_tb/bench/dut
SHIFT_MIN_SHARE ?= 0.95
SHIFT_DROP_LIMIT_PCT ?= 3
SHIFT_FILES = $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(SHIFT_NETLIST) $(SHIFT_POWER_BENCH)
SHIFT_ARGS = +pattern=$(1) +seed=$(SHIFT_SEED) +window_shifts=$(SHIFT_WINDOW_SHIFTS)

# The drop runs on the typical corner alone, with the shift constraints, and writes its
# extraction and voltage files into SHIFT_DIR.
SHIFT_IR_ENV = export SHIFT_PATTERN=$(1) SHIFT_VCD=$(2) SHIFT_DATABASE=$(SHIFT_DATABASE) \
	ACTIVITY_SCOPE=$(SHIFT_SCOPE) ACTIVITY_MIN_SHARE=$(SHIFT_MIN_SHARE) SHIFT_DROP_LIMIT_PCT=$(SHIFT_DROP_LIMIT_PCT) \
	SDC_FILES=$(SHIFT_SDC) TIMING_CORNERS="typical TT" RESULTS_DIR=$(SHIFT_DIR) SHIFT_SOURCES_DIR=$(PNR_DIR)

.PHONY: shift-power shift-power-flow shift-activity check-shift-power-fails
.SECONDARY: $(foreach pattern,$(SHIFT_PATTERNS),$(addprefix $(SHIFT_DIR)/$(pattern).,activity.inputs vcd ir.inputs))

shift-activity: $(foreach pattern,$(SHIFT_PATTERNS),$(SHIFT_DIR)/$(pattern).vcd)

# SIGN-OFF ON THE SHIFT WORKLOAD
# The sign-off power check takes its workload from the design's testbench alone, so its variant
# reads a copy of design.json with the shift testbench in place of the functional one.
SHIFT_SIGNOFF_CONFIG ?= signoff/prf-shift.toml
SHIFT_DESIGN := $(SHIFT_DIR)/design.json
SHIFT_RUNS = $(foreach pattern,$(SHIFT_PATTERNS),"+pattern=$(pattern) +seed=$(SHIFT_SEED)")

$(SHIFT_DESIGN): $(GRADE_DESIGN) $(SHIFT_POWER_BENCH) $(FLOW_DIR)/shift_power.mk
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open("$(GRADE_DESIGN)")); \
		design["bench"] = {"top": "prf_shift_power_tb", "files": ["$(SHIFT_POWER_BENCH)"], "inc": [], "data": [], \
		"seconds": 40, "plusargs": sys.argv[2:]}; json.dump(design, open(sys.argv[1], "w"), indent=2)' $@ $(SHIFT_RUNS)

shift-power: $(SHIFT_DESIGN) $(PNR_DIR)/final.def
	@status=0; for pattern in $(SHIFT_PATTERNS); do \
		log=$(SHIFT_DIR)/signoff_$$pattern.log; \
		signoff run $(SHIFT_SIGNOFF_CONFIG) -D pattern=$$pattern -D shift_design=$(SHIFT_DESIGN) -D layout=$(PNR_DIR) \
			-j $(JOBS) --only power,ir --out $(BUILD)/signoff/prf-shift-$$pattern > $$log 2>&1 || status=1; \
		tail -5 $$log; \
	done; \
	tclsh $(FLOW_DIR)/shift_signoff.tcl $(SHIFT_DROP_LIMIT_PCT) \
		$(foreach pattern,$(SHIFT_PATTERNS),$(pattern) $(BUILD)/signoff/prf-shift-$(pattern)/report.json) || status=1; \
	exit $$status

# SHIFT SIMULATION
# The first run must pass and gives the window, in which every chain holds the pattern. The
# second stops at the window's end and must print the same end, so both runs shifted alike.
$(SHIFT_DIR)/%.activity.inputs: $(SHIFT_NETLIST) $(CHECK_CELLS) FORCE
	$(call stamp,$@,$(SHIFT_FILES) $(SHIFT_DUMP_BENCH),$(call SHIFT_ARGS,$*))

$(SHIFT_DIR)/%.vcd: $(SHIFT_DIR)/%.activity.inputs
	@rm -f $@ $@.part $(SHIFT_DIR)/$*.window
	@echo "$* shift on $(SHIFT_NETLIST)"
	@$(call run_workload,$(SHIFT_DIR)/$*.run.log,prf_shift_power_tb,$(SHIFT_FILES),$(call SHIFT_ARGS,$*)); \
	grep -E '^(SHIFT|MISMATCH|CHAIN|FIGURE|BENCH)' $(SHIFT_DIR)/$*.run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(SHIFT_DIR)/$*.run.log; then \
		echo "$* shift run failed (simulator exit $$status, log $(SHIFT_DIR)/$*.run.log)"; exit 1; fi
	@sed -n 's/^FIGURE shift_window_start_ns //p; s/^FIGURE shift_window_end_ns //p' $(SHIFT_DIR)/$*.run.log \
		> $(SHIFT_DIR)/$*.window
	@test "$$(wc -l < $(SHIFT_DIR)/$*.window)" -eq 2 || { echo "the $* shift run printed no window"; exit 1; }
	@from=$$(sed -n 1p $(SHIFT_DIR)/$*.window); to=$$(sed -n 2p $(SHIFT_DIR)/$*.window); \
	echo "$* activity dump from $$from to $$to ns"; \
	$(call run_workload,$(SHIFT_DIR)/$*.dump.log,prf_shift_dump_tb,$(SHIFT_FILES) $(SHIFT_DUMP_BENCH),\
		$(call SHIFT_ARGS,$*) +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$@.part); \
	if [ $$status -ne 0 ] || ! grep -qx "FIGURE shift_window_end_ns $$to" $(SHIFT_DIR)/$*.dump.log \
		|| ! grep -q '^ACTIVITY dumped' $(SHIFT_DIR)/$*.dump.log || [ ! -s $@.part ]; then \
		echo "$* activity dump failed (simulator exit $$status, log $(SHIFT_DIR)/$*.dump.log)"; exit 1; fi
	@mv $@.part $@
	@ls -l $@

# POWER AND STATIC DROP PER PATTERN
$(SHIFT_DIR)/%.ir.inputs: $(SHIFT_DATABASE) $(SHIFT_DIR)/%.vcd FORCE
	$(call stamp,$@,$(SHIFT_DATABASE) $(SHIFT_DIR)/$*.vcd $(PNR_DIR)/VDD.vsrc $(PNR_DIR)/VSS.vsrc $(SHIFT_SDC) \
		$(FLOW_DIR)/read_corners.tcl $(FLOW_DIR)/read_constraints.tcl $(FLOW_DIR)/shift_ir.tcl $(PNR_SETUP_HOOK),\
		$(MACRO_POWER_MW) $(SHIFT_MIN_SHARE) $(SHIFT_DROP_LIMIT_PCT))

$(SHIFT_DIR)/%.rpt: $(SHIFT_DIR)/%.ir.inputs
	@rm -f $@
	$(call SHIFT_IR_ENV,$*,$(SHIFT_DIR)/$*.vcd) && $(RUN_PNR) $(FLOW_DIR)/shift_ir.tcl > $(SHIFT_DIR)/$*.ir.log 2>&1 \
		|| { tail -20 $(SHIFT_DIR)/$*.ir.log; exit 1; }
	grep -a "^activity\|^pattern\|^shift power\|^SHIFT" $(SHIFT_DIR)/$*.ir.log > $@
	@test "$$(grep -c '^SHIFT' $@)" -eq 2 || { echo "the $* drop analysis gave no result for each rail"; exit 1; }

# The flow's own analysis stands beside sign-off's and also checks the toggles at the scan flops.
# One line per pattern and rail. Every line is printed before a drop over the limit fails the target.
shift-power-flow: $(foreach pattern,$(SHIFT_PATTERNS),$(SHIFT_DIR)/$(pattern).rpt)
	@cat $^ | grep -v '^SHIFT'
	@cat $^ | grep '^SHIFT'
	@! cat $^ | grep -q '^SHIFT.* FAIL'

# BAD INPUTS
# A netlist with one chain cut must stop the shift run, the random activity given as the
# alternating pattern must stop the drop analysis at its pattern check, and a sign-off report
# without the ir check must stop the result lines.
check-shift-power-fails: $(SHIFT_DIR)/random.vcd
	@mkdir -p $(SHIFT_DIR)/cases
	python3 tests/cases/scan/break_chain.py $(SHIFT_NETLIST) $(SHIFT_DIR)/cases/cut_chain.v --chain 5
	@$(call run_workload,$(SHIFT_DIR)/cases/cut_chain.log,prf_shift_power_tb,\
		$(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(SHIFT_DIR)/cases/cut_chain.v $(SHIFT_POWER_BENCH),$(call SHIFT_ARGS,random)); \
	grep -E '^(CHAIN|BENCH|MISMATCH)' $(SHIFT_DIR)/cases/cut_chain.log | head -5; \
	if [ $$status -eq 0 ] || grep -qx 'BENCH PASS' $(SHIFT_DIR)/cases/cut_chain.log \
		|| ! grep -q '^CHAIN 5 never repeated' $(SHIFT_DIR)/cases/cut_chain.log; then \
		echo "FAIL the shift run took a netlist with chain 5 cut"; exit 1; fi
	@if $(call SHIFT_IR_ENV,alternating,$(SHIFT_DIR)/random.vcd) RESULTS_DIR=$(SHIFT_DIR)/cases \
		&& $(RUN_PNR) $(FLOW_DIR)/shift_ir.tcl > $(SHIFT_DIR)/cases/mislabelled.log 2>&1; then \
		echo "FAIL the drop analysis took random activity as the alternating pattern"; exit 1; fi; \
	grep -m1 'alternating pattern: only' $(SHIFT_DIR)/cases/mislabelled.log \
		|| { echo "FAIL the mislabelled activity stopped the drop analysis elsewhere"; \
			tail -5 $(SHIFT_DIR)/cases/mislabelled.log; exit 1; }
	@printf '%s\n' '{"checks": {"power": {"status": "pass", "figures": {"power_mw": {"value": 1.0}}}}}' \
		> $(SHIFT_DIR)/cases/no_ir.json
	@if tclsh $(FLOW_DIR)/shift_signoff.tcl $(SHIFT_DROP_LIMIT_PCT) random $(SHIFT_DIR)/cases/no_ir.json \
		> $(SHIFT_DIR)/cases/no_ir.log 2>&1; then echo "FAIL the result lines took a report without the ir check"; exit 1; fi
	@grep -m1 'has no ir check' $(SHIFT_DIR)/cases/no_ir.log \
		|| { echo "FAIL the report without the ir check stopped elsewhere"; cat $(SHIFT_DIR)/cases/no_ir.log; exit 1; }
	@echo "PASS shift power refused the cut chain, the mislabelled activity and the report without ir"
