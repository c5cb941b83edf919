# TOOL COMMANDS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck

# SYNTHESIS SETTINGS
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/prf.v
# Synthesis keeps the 800 MHz clocks, so that the netlist keeps the area of the frozen outline;
# the layout's repair closes the faster grade (the specification's section on speed grades).
SYNTH_GRADE ?= 800
SYNTH_SDC := constraints/prf_clocks_$(SYNTH_GRADE).sdc constraints/prf_func.sdc
SYNTH_FLAVOURS ?= RVT LVT
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 8-11
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# EQUIVALENCE SETTINGS
EQ_DIR := $(BUILD)/eq
EQ_BUDGET_S ?= 900
EQ_LIBRARIES = $(sort $(foreach flavour,RVT LVT SLVT,$(wildcard $(ASAP7_NLDM)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*))) \
	$(ASAP7_NLDM)/fakeregfile_64x64.lib

.PHONY: synth lint equivalence equivalence-final eqcheck eqcheck-synth eqcheck-fault

# SYNTHESIS
synth: $(SYNTH_NETLIST)

# Synthesis is redone when the content of its inputs changes, not their dates
$(SYNTH_DIR)/synth.inputs: FORCE
	$(call stamp,$@,tools/synth.tcl $(SYNTH_SDC) $(DESIGN_JSON) $(DESIGN_FILES),$(SYNTH_FLAVOURS) $(DESIGN_DEFINES))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	@test -n "$(DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@rm -f $@
	SYNTH_DEFINES="$(DESIGN_DEFINES)" taskset -c $(SYNTH_CPUS) $(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) "$(SYNTH_FLAVOURS)" \
		"$(SYNTH_SDC)" $(DESIGN_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/flavours.txt

# LINT
# The macro model stands in for the Liberty cell, and a port list for the clock gate cell.
lint:
	@test -n "$(DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@printf 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n' \
		> $(SYNTH_DIR)/lint_cells.sv
	$(SYNTH) lint --top prf --rules chip --empty-blackboxes --ours $(SYNTH_DIR)/lint_cells.sv \
		--ours model/fakeregfile_64x64.sv $(DESIGN_FILES)

# EQUIVALENCE
# eqcheck refuses paths through the build link and inputs in its working folder, so each job
# runs in the real folder with its inputs one level below. Only exit status 0 is a pass.
eqcheck-synth: $(SYNTH_NETLIST)
	$(call run_eqcheck,synth,$(SYNTH_NETLIST),synthesis,,,0)

# The same job on a netlist with one inverter turned into a buffer must find the difference.
eqcheck-fault: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)
	sed -f tests/cases/eqcheck_inverter_as_buffer.sed $(SYNTH_NETLIST) > $(EQ_DIR)/faulty.v
	@cmp -s $(SYNTH_NETLIST) $(EQ_DIR)/faulty.v && { echo "the fault changed nothing"; exit 1; } || true
	$(call run_eqcheck,fault,$(EQ_DIR)/faulty.v,synthesis,,,1)

# Tool-neutral name used by the top Makefile
equivalence: eqcheck

eqcheck: place
	@test -f "$(PLACED_NETLIST)" || { echo "no placed netlist at '$(PLACED_NETLIST)'"; exit 1; }
	$(call run_eqcheck,placed,$(PLACED_NETLIST),layout,scan_out,scan_en,0)

# The final netlist as it stands, for a build whose layout an ECO left
equivalence-final:
	@test -f "$(PNR_DIR)/final.v" || { echo "no final netlist at '$(PNR_DIR)/final.v'"; exit 1; }
	$(call run_eqcheck,final,$(PNR_DIR)/final.v,layout,scan_out,scan_en,0)

# run_eqcheck JOB, NETLIST, STAGE, OUTPUTS ADDED BY SCAN, INPUTS HELD AT 0, EXPECTED EXIT STATUS
define run_eqcheck
	@test -n "$(DESIGN_FILES)" || { echo "design.json names no RTL files"; exit 1; }
	@set -e; mkdir -p $(EQ_DIR); job=$$(realpath $(EQ_DIR))/$(1); \
	rm -rf $$job; mkdir -p $$job/in; \
	$(SYNTH) ref --top prf $(addprefix -D ,$(DESIGN_DEFINES)) $(addprefix --lib ,$(EQ_LIBRARIES)) $(addprefix --remove-port ,$(4)) \
		-o $$job/in/ref.v --findings $$job/in/ref.findings $(DESIGN_FILES) > $$job/ref.log 2>&1 \
		|| { tail -20 $$job/ref.log; exit 1; }; \
	python3 tools/remove_ports.py $(2) $$job/in/net.v prf $(4); \
	cp -r $$(realpath $(SYNTH_DIR))/stages $$job/in/stages; \
	python3 tools/eqcheck_job.py tools/eqcheck.yaml $$job/in/ref.findings \
		"$(EQ_LIBRARIES)" $(EQ_BUDGET_S) $(SYNTH_THREADS) $(3) $(5) > $$job/job.yaml; \
	cd $$job; status=0; taskset -c $(SYNTH_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -5 run.log; \
	if [ $$status -ne $(6) ]; then echo "equivalence job $(1) FAILED (exit $$status, expected $(6))"; exit 1; fi; \
	echo "equivalence job $(1) passed (exit $$status as expected)"
endef

# RELEASE EQUIVALENCE
# The synthesized netlist against the RTL of the release that it must stay cycle-exact with,
# taken from git with its modules renamed. Registers are matched by their instance names, which
# the restructuring keeps, so a pass proves every register and port equal cycle by cycle.
RELEASE_COMMIT ?= e2c2076
RELEASE_EQ_DIR := $(EQ_DIR)/release

.PHONY: equivalence-release equivalence-release-fails

equivalence-release: $(SYNTH_NETLIST)
	$(call run_release_eqcheck,release,$(SYNTH_NETLIST),0)

# The same job on a netlist with one inverter turned into a buffer must find the difference.
equivalence-release-fails: $(SYNTH_NETLIST)
	@mkdir -p $(EQ_DIR)
	sed -f tests/cases/eqcheck_inverter_as_buffer.sed $(SYNTH_NETLIST) > $(EQ_DIR)/release_faulty.v
	@cmp -s $(SYNTH_NETLIST) $(EQ_DIR)/release_faulty.v && { echo "the fault changed nothing"; exit 1; } || true
	$(call run_release_eqcheck,release_fault,$(EQ_DIR)/release_faulty.v,1)

# run_release_eqcheck JOB, NETLIST, EXPECTED EXIT STATUS
define run_release_eqcheck
	@set -e; rm -rf $(EQ_DIR)/$(1); mkdir -p $(EQ_DIR)/$(1)/in; job=$$(realpath $(EQ_DIR)/$(1)); \
	python3 scripts/release_rtl.py --commit $(RELEASE_COMMIT) --out $$job/rtl > $$job/release.log; \
	$(SYNTH) ref --top rel11_prf $(addprefix --lib ,$(EQ_LIBRARIES)) -o $$job/in/ref.v --findings $$job/in/ref.findings \
		$$(cat $$job/rtl/files.f) > $$job/ref.log 2>&1 || { tail -20 $$job/ref.log; exit 1; }; \
	cp $(2) $$job/in/net.v; \
	cp -r $$(realpath $(SYNTH_DIR))/stages $$job/in/stages; \
	python3 tools/eqcheck_job.py tools/eqcheck.yaml $$job/in/ref.findings "$(EQ_LIBRARIES)" $(EQ_BUDGET_S) \
		$(SYNTH_THREADS) synthesis | sed "s/^verilog_design1_top: 'prf'/verilog_design1_top: 'rel11_prf'/" > $$job/job.yaml; \
	grep -q "^verilog_design1_top: 'rel11_prf'" $$job/job.yaml || { echo "the job does not name the release top"; exit 1; }; \
	cd $$job; status=0; taskset -c $(SYNTH_CPUS) $(EQCHECK) --config job.yaml > run.log 2>&1 || status=$$?; \
	tail -3 run.log; \
	if [ $$status -ne $(3) ]; then echo "release equivalence job $(1) FAILED (exit $$status, expected $(3))"; exit 1; fi; \
	echo "release equivalence job $(1) passed (exit $$status as expected) against $(RELEASE_COMMIT)"
endef
