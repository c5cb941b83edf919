# WORKLOAD ACTIVITY SETTINGS
ACTIVITY_DIR := $(BUILD)/activity
ACTIVITY_NETLIST ?= $(PLACED_NETLIST)
ACTIVITY_RUN ?= +test=workload +seed=1
ACTIVITY_BENCH := tests/activity/prf_activity_tb.sv
ACTIVITY_VCD := $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_SCOPE := prf_activity_tb/bench/dut
ACTIVITY_MIN_SHARE ?= 0.90
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))' 2>/dev/null)
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(GRADE_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
ACTIVITY_FILES = $(CHECK_CELLS) $(CHECK_MACRO_MODEL) $(ACTIVITY_NETLIST) $(BENCH_FILES) $(ACTIVITY_BENCH)
ACTIVITY_ARGS = $(ACTIVITY_RUN) +period_ns=$(CORE_PERIOD_NS) $(addprefix -D ,$(BENCH_DEFINES))

# DROP ANALYSIS SETTINGS
IR_DATABASE ?= $(PLACED_ODB)
IR_ENV = export ACTIVITY_SCOPE=$(ACTIVITY_SCOPE) ACTIVITY_MIN_SHARE=$(ACTIVITY_MIN_SHARE) IR_DATABASE=$(IR_DATABASE)

.PHONY: activity ir-workload check-ir-fails

$(PLACED_NETLIST): $(PLACED_ODB)

# WORKLOAD SIMULATION
# The first run must pass and gives the window. The second stops at the window's end and
# must print the same end, so both runs saw the same traffic.
activity: $(ACTIVITY_VCD)

$(ACTIVITY_DIR)/activity.inputs: $(ACTIVITY_NETLIST) $(CHECK_CELLS) FORCE
	@test -n "$(BENCH_FILES)" -a -n "$(CORE_PERIOD_NS)" || { echo "design.json or $(GRADE_DESIGN) gives no bench files or clock period"; exit 1; }
	$(call stamp,$@,$(ACTIVITY_FILES),$(ACTIVITY_ARGS))

$(ACTIVITY_VCD): $(ACTIVITY_DIR)/activity.inputs
	@rm -f $@ $@.part $(ACTIVITY_DIR)/window.txt
	@echo "workload run on $(ACTIVITY_NETLIST)"
	@$(call run_workload,$(ACTIVITY_DIR)/run.log,prf_activity_tb,$(ACTIVITY_FILES),$(ACTIVITY_ARGS)); \
	grep -E '^(FIGURE|WORKLOAD|SUMMARY|BENCH)' $(ACTIVITY_DIR)/run.log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ACTIVITY_DIR)/run.log; then \
		echo "workload run failed (simulator exit $$status, log $(ACTIVITY_DIR)/run.log)"; exit 1; fi
	@sed -n 's/^FIGURE workload_start_ns //p; s/^FIGURE workload_end_ns //p' $(ACTIVITY_DIR)/run.log \
		> $(ACTIVITY_DIR)/window.txt
	@test "$$(wc -l < $(ACTIVITY_DIR)/window.txt)" -eq 2 || { echo "the workload run printed no window"; exit 1; }
	@from=$$(sed -n 1p $(ACTIVITY_DIR)/window.txt); to=$$(sed -n 2p $(ACTIVITY_DIR)/window.txt); \
	echo "activity dump from $$from to $$to ns"; \
	$(call run_workload,$(ACTIVITY_DIR)/dump.log,prf_activity_tb,$(ACTIVITY_FILES),\
		$(ACTIVITY_ARGS) +activity_from_ns=$$from +activity_to_ns=$$to +activity_vcd=$@.part); \
	if [ $$status -ne 0 ] || ! grep -qx "FIGURE workload_end_ns $$to" $(ACTIVITY_DIR)/dump.log \
		|| ! grep -q '^ACTIVITY dumped' $(ACTIVITY_DIR)/dump.log || [ ! -s $@.part ]; then \
		echo "activity dump failed (simulator exit $$status, log $(ACTIVITY_DIR)/dump.log)"; exit 1; fi
	@mv $@.part $@
	@ls -l $@

# STATIC DROP AT THE WORKLOAD
ir-workload: $(PNR_DIR)/ir_workload.rpt

$(PNR_DIR)/ir_workload.inputs: $(IR_DATABASE) $(ACTIVITY_VCD) FORCE
	$(call stamp,$@,$(IR_DATABASE) $(ACTIVITY_VCD) $(PNR_DIR)/VDD.vsrc $(PNR_DIR)/VSS.vsrc $(SDC_FILES) \
		$(COMMON_SCRIPTS) $(FLOW_DIR)/ir.tcl $(PNR_SETUP_HOOK),$(MACRO_POWER_MW) $(ACTIVITY_SCOPE) $(ACTIVITY_MIN_SHARE))

$(PNR_DIR)/ir_workload.rpt: $(PNR_DIR)/ir_workload.inputs
	$(IR_ENV) ACTIVITY_VCD=$(ACTIVITY_VCD) && $(RUN_PNR) $(FLOW_DIR)/ir.tcl > $(PNR_DIR)/ir_workload.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/ir_workload.log; exit 1; }
	grep -a "^activity\|^workload power\|^drop analysis\|^Total power\|^Worstcase IR drop\|^Percentage drop" \
		$(PNR_DIR)/ir_workload.log > $@
	@cat $@
	python3 scripts/check_drop_bar.py $@ $(IR_FLOW_BAR_PCT)

# BAD ACTIVITY
# The drop analysis must stop on a missing file, an empty file and a dump of the clock alone.
IR_CASES_DIR := $(ACTIVITY_DIR)/cases

check-ir-fails: $(IR_DATABASE)
	@mkdir -p $(IR_CASES_DIR)
	@rm -f $(IR_CASES_DIR)/missing.vcd
	@: > $(IR_CASES_DIR)/empty.vcd
	@printf '%s\n' '$$timescale 1ps $$end' '$$scope module prf_activity_tb $$end' '$$scope module bench $$end' \
		'$$scope module dut $$end' '$$var wire 1 ! clk $$end' '$$upscope $$end' '$$upscope $$end' '$$upscope $$end' \
		'$$enddefinitions $$end' '#0' '0!' '#625' '1!' '#1250' '0!' > $(IR_CASES_DIR)/clock_only.vcd
	@for case in missing:'is missing or empty' empty:'is missing or empty' clock_only:'of the pins, under'; do \
		name=$${case%%:*}; message=$${case#*:}; log=$(IR_CASES_DIR)/$$name.log; \
		if $(IR_ENV) ACTIVITY_VCD=$(IR_CASES_DIR)/$$name.vcd && $(RUN_PNR) $(FLOW_DIR)/ir.tcl > $$log 2>&1; then \
			echo "FAIL the drop analysis took the $$name activity file"; exit 1; fi; \
		grep -q "$$message" $$log || { echo "FAIL the $$name activity file stopped the drop analysis elsewhere"; \
			tail -5 $$log; exit 1; }; \
		echo "$$name: $$(grep -m1 "$$message" $$log)"; \
	done
	@echo "PASS drop analysis refused the missing, empty and clock-only activity files"
	@printf '%s\n' 'drop analysis of VDD' 'Percentage drop  : 2.71 %' 'drop analysis of VSS' 'Percentage drop  : 1.00 %' \
		> $(IR_CASES_DIR)/over_bar.rpt
	@! python3 scripts/check_drop_bar.py $(IR_CASES_DIR)/over_bar.rpt 2.7 || { echo "FAIL the bar took 2.71% on VDD"; exit 1; }
	@printf '%s\n' 'drop analysis of VDD' 'Percentage drop  : 1.00 %' > $(IR_CASES_DIR)/one_rail.rpt
	@! python3 scripts/check_drop_bar.py $(IR_CASES_DIR)/one_rail.rpt 2.7 || { echo "FAIL the bar took a report without VSS"; exit 1; }
	@echo "PASS the flow's drop bar refused 2.71% and a report without VSS"
