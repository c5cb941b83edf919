# METAL-ONLY ECO
# make metal-eco ECO=eco/NAME rewires spare cells of the routed base (build/pnr/final.odb) by
# the change list eco/NAME/changes.txt, in a build folder of its own. The RTL change that the
# list carries out, eco/NAME/rtl.patch, is applied to a copy of the RTL for synthesis, the
# proof and sign-off. Settings of one ECO (the testbench's defines) are in eco/NAME/eco.mk.
ECO ?= eco/drill
ECO_NAME = $(notdir $(ECO))
ECO_BUILD = $(BUILD)/eco/$(ECO_NAME)
ECO_PNR = $(ECO_BUILD)/pnr
ECO_RTL_FILES = $(addprefix $(ECO_BUILD)/,$(DESIGN_FILES))
ECO_SIGNOFF = signoff/$(DESIGN_NAME)-$(ECO_NAME).toml
ECO_BENCH_DEFINES ?=
-include $(ECO)/eco.mk

.PHONY: metal-eco eco-rtl eco-synth eco-layout eco-checks eco-views signoff-eco

metal-eco: eco-layout eco-checks eco-views

# RTL COPY
$(ECO_BUILD)/rtl.inputs: FORCE
	$(call stamp,$@,$(DESIGN_FILES) $(GRADE_DESIGN) scripts/eco_design.py $(wildcard $(ECO)/rtl.patch),$(ECO_BENCH_DEFINES))

$(ECO_BUILD)/design.json: $(ECO_BUILD)/rtl.inputs
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)/rtl
	cp $(DESIGN_FILES) $(ECO_BUILD)/rtl/
	if [ -f $(ECO)/rtl.patch ]; then patch -s -d $(ECO_BUILD) -p1 < $(ECO)/rtl.patch; fi
	python3 scripts/eco_design.py $(GRADE_DESIGN) $(ECO_BUILD) $(ECO_BENCH_DEFINES) > $@

eco-rtl: $(ECO_BUILD)/design.json

# SYNTHESIS OF THE CHANGED RTL
eco-synth: $(ECO_BUILD)/design.json
	$(MAKE) synth BUILD=$(ECO_BUILD) DESIGN_FILES="$(ECO_RTL_FILES)"

# REWIRING AND ROUTE ON THE BASE DATABASE
$(ECO_PNR)/eco.inputs: $(PNR_DIR)/final.odb FORCE
	$(call stamp,$@,$< $(ECO)/changes.txt $(SDC_FILES) $(FLOW_DIR)/read_corners.tcl $(FLOW_DIR)/read_constraints.tcl \
		$(FLOW_DIR)/metal_eco.tcl,$(TIMING_CORNERS) $(FILL_CELLS))

$(ECO_PNR)/final.odb: $(ECO_PNR)/eco.inputs
	cp $(PNR_DIR)/windows.csv $(ECO_PNR)/
	cd $(CURDIR) && RESULTS_DIR=$(ECO_PNR) ECO_BASE_DB=$(PNR_DIR)/final.odb ECO_CHANGES=$(ECO)/changes.txt \
		taskset -c $(PNR_CPUS) $(PNR) -exit $(FLOW_DIR)/metal_eco.tcl > $(ECO_PNR)/metal_eco.log 2>&1 \
		|| { tail -20 $(ECO_PNR)/metal_eco.log; exit 1; }
	grep -E "^eco:|^SPARES" -A0 $(ECO_PNR)/metal_eco.log

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb $(TECH_DIR)/asap7_m7.lyt $(FLOW_DIR)/gds.py
	python3 $(FLOW_DIR)/gds.py --lyt $(TECH_DIR)/asap7_m7.lyt --def $(ECO_PNR)/final.def $(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) \
		$(ECO_PNR)/unchecked.gds $(CELL_GDS) > $(ECO_PNR)/gds.log 2>&1 || { cat $(ECO_PNR)/gds.log; exit 1; }
	python3 scripts/check_gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(ECO_PNR)/unchecked.gds
	mv $(ECO_PNR)/unchecked.gds $@

eco-layout: $(ECO_PNR)/final.gds

# OWN CHECKS
# The base layers and every instance equal the base's, the ECO netlist equals the changed RTL,
# and the spares used and left are counted by the stage (spares.txt).
eco-checks: $(ECO_PNR)/final.gds eco-synth $(PNR_DIR)/final.gds
	$(MAKE) check-base-layers BASE_GDS=$(PNR_DIR)/final.gds BASE_DEF=$(PNR_DIR)/final.def \
		ECO_GDS=$(ECO_PNR)/final.gds ECO_DEF=$(ECO_PNR)/final.def
	$(MAKE) equivalence-final BUILD=$(ECO_BUILD) DESIGN_FILES="$(ECO_RTL_FILES)"
	cat $(ECO_PNR)/spares.txt

# VIEWS
eco-views: $(ECO_PNR)/final.gds
	$(MAKE) views BUILD=$(ECO_BUILD) TECH_DIR=$(TECH_DIR)

# SIGN-OFF OF THE ECO
signoff-eco: metal-eco
	signoff run $(ECO_SIGNOFF) -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN_NAME)-$(ECO_NAME)
