# IDLE POWER SETTINGS
IDLE_DIR := $(BUILD)/idle_power
IDLE_BENCH := tests/power/prf_idle_tb.sv
IDLE_WINDOW_CYCLES ?= 4000
# Each level that the variant's layout is signed off at, with the design file of its clocks
IDLE_LEVELS_product := prf:design prf_937:design_937
IDLE_LEVELS_compact := prf_compact:design_compact
IDLE_LEVELS := $(IDLE_LEVELS_$(VARIANT))
IDLE_DESIGNS := $(foreach level,$(IDLE_LEVELS),$(IDLE_DIR)/$(lastword $(subst :, ,$(level))).json)
IDLE_FIGURES := power_mw macro_power_mw clock_power_mw sequential_power_mw combinational_power_mw \
	internal_power_mw switching_power_mw leakage_power_mw workload_ns

.PHONY: idle-power check-idle-bench

# SIGN-OFF ON THE IDLE WORKLOAD
# The sign-off power check takes its workload from the design's testbench alone, so each level
# reads a copy of its design file with the idle testbench in place of the functional one.
$(IDLE_DIR)/%.json: %.json $(IDLE_BENCH) $(FLOW_DIR)/idle_power.mk
	@mkdir -p $(dir $@)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["bench"] = {"top": "prf_idle_tb", "files": ["$(IDLE_BENCH)"], "inc": [], "data": [], \
		"seconds": 40, "plusargs": sys.argv[3:]}; json.dump(design, open(sys.argv[2], "w"), indent=2)' \
		$< $@ "+window_cycles=$(IDLE_WINDOW_CYCLES)"

# One sign-off run at a time. A report without the power check or its figures fails the target.
idle-power: $(IDLE_DESIGNS) $(PNR_DIR)/final.def
	@status=0; for entry in $(IDLE_LEVELS); do \
		level=$${entry%%:*}; out=$(BUILD)/signoff/$$level-idle; log=$(IDLE_DIR)/signoff_$$level.log; \
		signoff run signoff/$$level-idle.toml -D idle_design=$(IDLE_DIR)/$${entry#*:}.json -D layout=$(PNR_DIR) \
			-D tech=$(TECH_DIR) -D synth=$(SYNTH_NETLIST) -j $(JOBS) --only power --out $$out > $$log 2>&1 || status=1; \
		tail -3 $$log; \
		python3 -c 'import json, sys; check = json.load(open(sys.argv[2]))["checks"]["power"]; figures = check["figures"]; \
			print(sys.argv[1], "idle", check["status"], *("%s %.2f" % (name, figures[name]["value"]) for name in sys.argv[3:])); \
			sys.exit(check["status"] != "pass")' \
			$$level $$out/report.json $(IDLE_FIGURES) || status=1; \
	done; exit $$status

# IDLE TESTBENCH
# The testbench must pass on the RTL at the period of each level, and fail on a copy whose core
# never takes the settings (hold stays high) and on one that returns operands without requests.
check-idle-bench: $(CHECK_CELLS) $(IDLE_BENCH)
	@test -n "$(CHECK_DESIGN_FILES)" || { echo "$(DESIGN_JSON) names no RTL files"; exit 1; }
	@mkdir -p $(IDLE_DIR)
	@for entry in $(IDLE_LEVELS); do \
		level=$${entry%%:*}; log=$(IDLE_DIR)/rtl_$$level.log; \
		period=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $${entry#*:}.json); \
		$(call run_workload,$$log,prf_idle_tb,$(addprefix -D ,$(DESIGN_DEFINES)) $(CHECK_CELLS) $(CHECK_MACRO_MODEL) \
			$(CHECK_DESIGN_FILES) $(IDLE_BENCH),+period_ns=$$period); \
		grep -E '^(IDLE|FIGURE|BENCH)' $$log; \
		if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $$log; then \
			echo "FAIL the idle testbench on the RTL at $$period ns (simulator exit $$status, log $$log)"; exit 1; fi; \
	done
	$(call idle_fault,settings_never_taken,prf_ring_core.sv,hold is still)
	$(call idle_fault,operand_while_idle,prf_xbar.sv,IDLE opnd_valid rose)
	@echo "PASS idle testbench on the RTL, and it refused a core that never takes the settings and operands without requests"

# idle_fault NAME, RTL FILE, TEXT THAT THE FAILING RUN MUST PRINT
define idle_fault
	@mkdir -p $(IDLE_DIR)/cases/$(1)
	sed -f tests/cases/power/$(1).sed rtl/$(2) > $(IDLE_DIR)/cases/$(1)/$(2)
	@! cmp -s rtl/$(2) $(IDLE_DIR)/cases/$(1)/$(2) || { echo "FAIL the fault $(1) changed nothing in rtl/$(2)"; exit 1; }
	@$(call run_workload,$(IDLE_DIR)/cases/$(1).log,prf_idle_tb,$(addprefix -D ,$(DESIGN_DEFINES)) $(CHECK_CELLS) \
		$(CHECK_MACRO_MODEL) $(subst rtl/$(2),$(IDLE_DIR)/cases/$(1)/$(2),$(CHECK_DESIGN_FILES)) $(IDLE_BENCH),); \
	grep -E '^IDLE|BENCH FAIL' $(IDLE_DIR)/cases/$(1).log | head -3; \
	if [ $$status -eq 0 ] || grep -qx 'BENCH PASS' $(IDLE_DIR)/cases/$(1).log || ! grep -q '$(3)' $(IDLE_DIR)/cases/$(1).log; then \
		echo "FAIL the idle testbench took the fault $(1) (simulator exit $$status, log $(IDLE_DIR)/cases/$(1).log)"; exit 1; fi
endef
