# LAYOUT FLOW TO PLACEMENT
FLOW_DIR := flow
PNR_DIR := $(BUILD)/pnr
TECH_DIR := $(BUILD)/tech
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(BUILD)/synth/prf.v

# SPEED GRADE
# One layout serves both grades. It is closed with the clocks of GRADE (937: 937.5 MHz) and
# signed off at 937.5 MHz by signoff/prf_937.toml and at 800 MHz by signoff/prf.toml.
GRADE ?= 937
GRADE_CLOCKS := constraints/prf_clocks_$(GRADE).sdc
GRADE_DESIGN := $(if $(filter 800,$(GRADE)),$(DESIGN_JSON),design_$(GRADE).json)
SDC_FILES ?= $(GRADE_CLOCKS) constraints/prf_flow.sdc
NUM_THREADS ?= 8
PNR_CPUS ?= 0-7

# FLOORPLAN SETTINGS
CORE_UTILIZATION ?= 0.48
CORE_ASPECT ?= 1.6
# Ring between die and core (um), four rows, and the pins' length into the die
CORE_MARGIN ?= 1.08
PIN_LENGTH ?= 0.24
# Core outline frozen at RTL freeze (um), measured on the frozen netlist at 48%
FROZEN_CORE_WIDTH ?= 195.48
FROZEN_CORE_HEIGHT ?= 121.77
MACRO_CHANNEL ?= 14
MACRO_HALO ?= 1.08
SOUTH_SHARE ?= 0.5
MACRO_NAME_PATTERN ?= [^0-9]*([0-9]+)[^0-9]+([0-9]+)

# PLACEMENT SETTINGS
PLACE_DENSITY ?= 0.55
SCAN_CHAINS ?= 12

# SPARE CELL SETTINGS
# One island per SPARE_GRID square that holds registers. The mix follows the netlist's own
# (complex AND-OR gates, flops and inverters first) and the usual late fixes.
SPARE_GRID ?= 24
SPARE_CELLS ?= INVx1_ASAP7_75t_R:2 INVx3_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:1 BUFx4_ASAP7_75t_R:1 \
	NAND2xp5_ASAP7_75t_R:2 NOR2xp33_ASAP7_75t_R:2 AND2x2_ASAP7_75t_R:1 OR2x2_ASAP7_75t_R:1 \
	AO21x1_ASAP7_75t_R:1 OA21x2_ASAP7_75t_R:1 AO22x1_ASAP7_75t_R:1 AOI21xp5_ASAP7_75t_R:1 \
	OAI21xp5_ASAP7_75t_R:1 XOR2xp5_ASAP7_75t_R:1 XNOR2xp5_ASAP7_75t_R:1 ICGx1_ASAP7_75t_R:1 \
	SDFHx1_ASAP7_75t_R:2 DFFASRHQNx1_ASAP7_75t_R:1
SPARE_TIE_LOW ?= TIELOx1_ASAP7_75t_R
SPARE_TIE_HIGH ?= TIEHIx1_ASAP7_75t_R
SPARE_TIE_HIGH_PINS ?= RESETN SETN

# CLOCK TREE SETTINGS
PORT_BUFFER ?= BUFx2_ASAP7_75t_R
TIMING_CORNERS ?= slow SS fast FF
CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
CTS_LEAF_REGIONS ?= 1
# Sizes offered to the macro clock gates, which stand where 2.0 had a leaf buffer for each macro
MACRO_CLOCK_GATES ?= ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
CLOCK_SLEW_LIMIT ?= 60
MACRO_CLOCK_GAP ?= 40
SETUP_MARGIN ?= 0
HOLD_MARGIN ?= 15
# SLVT cells above this share go back to LVT after each repair, where slack allows
SLVT_TARGET ?= 0.24
SLVT_CTS_MARGIN ?= 40
SLVT_ROUTE_MARGIN ?= 15

# ROUTING SETTINGS
ROUTE_ADJUSTMENT ?= 0.25

# ECO SETTINGS
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 10
ECO_ROUNDS ?= 3

# FINISH SETTINGS
FILL_CELLS ?= $(foreach flavor,R L SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))
CELL_GDS ?= $(foreach flavor,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
GDS_ALLOW_EMPTY ?= fakeregfile_64x64

# VIEW SETTINGS
VIEWS_DIR := $(BUILD)/views
VIEW_SDC ?= $(GRADE_CLOCKS) constraints/prf_func.sdc
DESIGN_NAME := prf

# POWER SETTINGS
BUMP_PITCH ?= 40
# The array's first site from the die's lower-left corner (um)
BUMP_OFFSET_X ?= 20
BUMP_OFFSET_Y ?= 20
BUMP_WINDOW ?= 24
# The specification's macro power at each grade's clock
MACRO_POWER_MW_800 := 3.0
MACRO_POWER_MW_937 := 3.52
MACRO_POWER_MW ?= $(MACRO_POWER_MW_$(GRADE))
# The flow's drop bar at the grade's power, 0.3% under the 3% limit (specification, Drop budget)
IR_FLOW_BAR_PCT ?= 2.7
M7_PAIRS ?= 16
# M6 pairs over the macro band at every Nth point of the 1.6 um lattice (3 elsewhere)
M6_BAND_EVERY ?= 3

PLACED_DEF := $(PNR_DIR)/place.def
PLACED_ODB := $(PNR_DIR)/place.odb
PLACED_NETLIST := $(PNR_DIR)/place.v

export FLOW_DIR TECH_DIR PLATFORM_DIR NETLIST SDC_FILES NUM_THREADS GRADE
export CORE_UTILIZATION CORE_ASPECT CORE_MARGIN PIN_LENGTH FROZEN_CORE_WIDTH FROZEN_CORE_HEIGHT MACRO_CHANNEL MACRO_HALO SOUTH_SHARE MACRO_NAME_PATTERN
export SPARE_GRID SPARE_CELLS SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_TIE_HIGH_PINS
export PLACE_DENSITY SCAN_CHAINS BUMP_PITCH BUMP_OFFSET_X BUMP_OFFSET_Y BUMP_WINDOW MACRO_POWER_MW M7_PAIRS M6_BAND_EVERY
export PORT_BUFFER TIMING_CORNERS CTS_BUFFERS CTS_ROOT_BUFFER CTS_LEAF_REGIONS MACRO_CLOCK_GATES CLOCK_SLEW_LIMIT MACRO_CLOCK_GAP SETUP_MARGIN HOLD_MARGIN
export SLVT_TARGET SLVT_CTS_MARGIN SLVT_ROUTE_MARGIN ROUTE_ADJUSTMENT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS FILL_CELLS VIEWS_DIR VIEW_SDC DESIGN_NAME
export RESULTS_DIR := $(PNR_DIR)
export PNR_SETUP_HOOK

RUN_PNR = cd $(CURDIR) && taskset -c $(PNR_CPUS) $(PNR) -exit
KIT_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/openRoad/make_tracks.tcl \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/KLayout/asap7.lyt
TECH_FILES := $(TECH_DIR)/asap7_tech_m7.lef $(TECH_DIR)/make_tracks.tcl $(TECH_DIR)/set_rc.tcl $(TECH_DIR)/asap7_m7.lyt
COMMON_SCRIPTS := $(FLOW_DIR)/read_libraries.tcl $(FLOW_DIR)/read_constraints.tcl

# A stage reruns only when the checksum of its inputs changes: the .inputs file
# is rewritten only then, so make sees content, not dates.
# stamp FILE, INPUT FILES, SETTINGS
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new || { rm -f $(1).new; exit 1; }
	@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

.PHONY: tech floorplan pdn place cts route eco final views route-image check-gds-merge ir congestion image check-floorplan check-floorplan-final check-gds check-own FORCE

tech: $(TECH_FILES)
floorplan: $(PNR_DIR)/floorplan.odb
pdn: $(PNR_DIR)/pdn.odb
place: $(PLACED_ODB)

# TECHNOLOGY
$(TECH_DIR)/tech.inputs: FORCE
	$(call stamp,$@,$(KIT_FILES) $(FLOW_DIR)/tech/make_tech.tcl,)

$(TECH_FILES) &: $(TECH_DIR)/tech.inputs
	tclsh $(FLOW_DIR)/tech/make_tech.tcl $(PLATFORM_DIR) $(TECH_DIR)

# FLOORPLAN
$(PNR_DIR)/floorplan.inputs: $(TECH_FILES) $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(SDC_FILES) $(TECH_FILES) $(COMMON_SCRIPTS) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_swap.tcl,\
	$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(PIN_LENGTH) $(FROZEN_CORE_WIDTH) $(FROZEN_CORE_HEIGHT) $(MACRO_CHANNEL) $(MACRO_HALO) $(SOUTH_SHARE) $(MACRO_NAME_PATTERN))

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(RUN_PNR) $(FLOW_DIR)/floorplan.tcl > $(PNR_DIR)/floorplan.log 2>&1 || { tail -20 $(PNR_DIR)/floorplan.log; exit 1; }

# POWER GRID
$(PNR_DIR)/pdn.inputs: $(PNR_DIR)/floorplan.odb FORCE
	$(call stamp,$@,$< $(COMMON_SCRIPTS) $(FLOW_DIR)/pdn.tcl,$(BUMP_PITCH) $(BUMP_OFFSET_X) $(BUMP_OFFSET_Y) $(BUMP_WINDOW) $(M7_PAIRS) $(M6_BAND_EVERY))

$(PNR_DIR)/pdn.odb: $(PNR_DIR)/pdn.inputs
	$(RUN_PNR) $(FLOW_DIR)/pdn.tcl > $(PNR_DIR)/pdn.log 2>&1 || { tail -20 $(PNR_DIR)/pdn.log; exit 1; }

# PLACEMENT WITH SCAN
$(PNR_DIR)/place.inputs: $(PNR_DIR)/pdn.odb FORCE
	$(call stamp,$@,$< $(SDC_FILES) $(COMMON_SCRIPTS) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/spares.tcl $(PNR_SETUP_HOOK),\
	$(PLACE_DENSITY) $(SCAN_CHAINS) $(SPARE_GRID) $(SPARE_CELLS) $(SPARE_TIE_LOW) $(SPARE_TIE_HIGH) $(SPARE_TIE_HIGH_PINS))

$(PLACED_ODB): $(PNR_DIR)/place.inputs
	$(RUN_PNR) $(FLOW_DIR)/place.tcl > $(PNR_DIR)/place.log 2>&1 || { tail -20 $(PNR_DIR)/place.log; exit 1; }

$(PLACED_DEF): $(PLACED_ODB)

# CLOCK TREES AND TIMING REPAIR
cts: $(PNR_DIR)/cts.odb

$(PNR_DIR)/cts.inputs: $(PLACED_ODB) FORCE
	$(call stamp,$@,$< $(SDC_FILES) $(COMMON_SCRIPTS) $(FLOW_DIR)/read_corners.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/vt_recover.tcl $(PNR_SETUP_HOOK),\
	$(SLVT_TARGET) $(SLVT_CTS_MARGIN) $(PORT_BUFFER) $(TIMING_CORNERS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LEAF_REGIONS) $(MACRO_CLOCK_GATES) $(CLOCK_SLEW_LIMIT) $(MACRO_CLOCK_GAP) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	$(RUN_PNR) $(FLOW_DIR)/cts.tcl > $(PNR_DIR)/cts.log 2>&1 || { tail -20 $(PNR_DIR)/cts.log; exit 1; }

# GLOBAL AND DETAILED ROUTE
route: $(PNR_DIR)/route.odb $(PNR_DIR)/global_route_congestion.png

$(PNR_DIR)/route.inputs: $(PNR_DIR)/cts.odb FORCE
	$(call stamp,$@,$< $(SDC_FILES) $(COMMON_SCRIPTS) $(FLOW_DIR)/read_corners.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/vt_recover.tcl $(PNR_SETUP_HOOK),\
	$(SLVT_TARGET) $(SLVT_ROUTE_MARGIN) $(TIMING_CORNERS) $(ROUTE_ADJUSTMENT) $(SETUP_MARGIN) $(HOLD_MARGIN))

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.inputs
	$(RUN_PNR) $(FLOW_DIR)/route.tcl > $(PNR_DIR)/route.log 2>&1 || { tail -20 $(PNR_DIR)/route.log; exit 1; }

$(PNR_DIR)/global_route_congestion.png: $(PNR_DIR)/route.odb $(PLACED_DEF) $(FLOW_DIR)/congestion_map.py
	python3 $(FLOW_DIR)/congestion_map.py --def $(PLACED_DEF) --macro-lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
		$(PNR_DIR)/global_route_congestion.rpt $@

# ECO ON THE ROUTED DATABASE
eco: $(PNR_DIR)/eco.odb

$(PNR_DIR)/eco.inputs: $(PNR_DIR)/route.odb FORCE
	$(call stamp,$@,$< $(SDC_FILES) $(COMMON_SCRIPTS) $(FLOW_DIR)/read_corners.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/vt_recover.tcl $(PNR_SETUP_HOOK),$(SLVT_TARGET) $(TIMING_CORNERS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_ROUNDS))

$(PNR_DIR)/eco.odb: $(PNR_DIR)/eco.inputs
	$(RUN_PNR) $(FLOW_DIR)/eco.tcl > $(PNR_DIR)/eco.log 2>&1 || { tail -20 $(PNR_DIR)/eco.log; exit 1; }

# FILL, FINAL DATABASE AND GDS
FINAL_FILES := $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v
final: $(FINAL_FILES) $(PNR_DIR)/final.gds

$(PNR_DIR)/final.inputs: $(PNR_DIR)/eco.odb FORCE
	$(call stamp,$@,$< $(FLOW_DIR)/finish.tcl,$(FILL_CELLS))

$(FINAL_FILES) &: $(PNR_DIR)/final.inputs
	$(RUN_PNR) $(FLOW_DIR)/finish.tcl > $(PNR_DIR)/finish.log 2>&1 || { tail -20 $(PNR_DIR)/finish.log; exit 1; }

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def $(TECH_DIR)/asap7_m7.lyt $(FLOW_DIR)/gds.py
	python3 $(FLOW_DIR)/gds.py --lyt $(TECH_DIR)/asap7_m7.lyt --def $< $(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) \
		$(PNR_DIR)/unchecked.gds $(CELL_GDS) > $(PNR_DIR)/gds.log 2>&1 || { cat $(PNR_DIR)/gds.log; exit 1; }
	python3 scripts/check_gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $(PNR_DIR)/unchecked.gds
	mv $(PNR_DIR)/unchecked.gds $@

# The merge must refuse a master without layout unless it is allowed to stay empty.
check-gds-merge: $(TECH_FILES)
	@mkdir -p $(PNR_DIR)/gds_cases
	@! python3 $(FLOW_DIR)/gds.py --lyt $(TECH_DIR)/asap7_m7.lyt --def tests/cases/gds_macro_and_inverter.def \
		$(PNR_DIR)/gds_cases/strict.gds $(CELL_GDS) || { echo "FAIL gds merge took a macro without layout"; exit 1; }
	python3 $(FLOW_DIR)/gds.py --lyt $(TECH_DIR)/asap7_m7.lyt --def tests/cases/gds_macro_and_inverter.def \
		--allow-empty fakeregfile_64x64 $(PNR_DIR)/gds_cases/allowed.gds $(CELL_GDS)
	@echo "PASS gds merge: refused the macro without layout, took it once allowed"

# STATIC IR DROP OF THE PLACED GRID
# The drop analysis runs at the workload's activity (flow/activity.mk).
ir: ir-workload

# TRIAL GLOBAL ROUTE
congestion: $(PNR_DIR)/congestion.log

$(PNR_DIR)/congestion.log: $(PLACED_ODB) $(FLOW_DIR)/congestion.tcl
	$(RUN_PNR) $(FLOW_DIR)/congestion.tcl > $@.tmp 2>&1 && mv $@.tmp $@ || { tail -20 $@.tmp; exit 1; }

# OWN CHECKS
CHECK_ENV = FLOORPLAN_DEF=$(PNR_DIR)/floorplan.def PLACED_DEF=$(PLACED_DEF) FLOW_MK=$(FLOW_DIR)/flow.mk \
	CASES_DIR=$(PNR_DIR)/cases FLOORPLAN_ODB=$(PNR_DIR)/floorplan.odb PNR="$(PNR)" BUILD_DIR=$(BUILD) PNR_CPUS=$(PNR_CPUS)

check-floorplan: $(PLACED_DEF)
	cd $(CURDIR) && $(CHECK_ENV) openroad -exit -no_splash scripts/check_floorplan.tcl

# The same on the routed design, whose spares are checked again.
check-floorplan-final: $(PLACED_DEF) $(PNR_DIR)/final.def
	cd $(CURDIR) && $(CHECK_ENV) FINAL_DEF=$(PNR_DIR)/final.def openroad -exit -no_splash scripts/check_floorplan.tcl

check-gds: $(PNR_DIR)/final.gds
	python3 scripts/check_gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $<

# Each check must pass its good case and fail its bad one.
check-own: $(TECH_FILES) $(PLACED_DEF)
	cd $(CURDIR) && $(CHECK_ENV) tclsh tests/cases/run_cases.tcl

include $(FLOW_DIR)/views.mk
include $(FLOW_DIR)/pictures.mk
include $(FLOW_DIR)/activity.mk
include $(FLOW_DIR)/shift_power.mk

# MACRO CLOCK GATES
# Enable slack of every macro clock gate, the macros' clock arrival and input hold
# (scripts/macro_clock_gates.tcl) on a saved stage: GATE_STAGE=cts reads cts.odb with placement
# wires, GATE_STAGE=routed reads eco.odb with the extracted parasitics of the last repair round.
GATE_STAGE ?= cts
GATE_DB = $(if $(filter cts,$(GATE_STAGE)),$(PNR_DIR)/cts.odb,$(PNR_DIR)/eco.odb)
GATE_SPEF = $(if $(filter cts,$(GATE_STAGE)),,$(if $(shell grep -l 'eco: nothing to repair' $(PNR_DIR)/eco.log 2>/dev/null),$(PNR_DIR)/route.spef,$(PNR_DIR)/eco.spef))
.PHONY: gate-report
gate-report:
	cd $(CURDIR) && GATE_DB=$(GATE_DB) GATE_SPEF=$(GATE_SPEF) GATE_TABLE=$(PNR_DIR)/gates_$(GATE_STAGE).tsv \
		taskset -c $(PNR_CPUS) $(PNR) -exit scripts/macro_clock_gates.tcl > $(PNR_DIR)/gates_$(GATE_STAGE).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/gates_$(GATE_STAGE).log; exit 1; }
	grep '^corner' $(PNR_DIR)/gates_$(GATE_STAGE).log

# PATH CLASSES
# Worst setup path of each class of the block (scripts/path_classes.tcl) on a saved stage:
# PATH_STAGE=placed reads place.odb with ideal clocks, PATH_STAGE=routed reads eco.odb with
# the extracted parasitics of the last repair round.
PATH_STAGE ?= placed
PATH_DB = $(if $(filter placed,$(PATH_STAGE)),$(PLACED_ODB),$(PNR_DIR)/eco.odb)
# An ECO stage that had nothing to repair writes no parasitics of its own: the route's then hold.
PATH_SPEF = $(if $(filter placed,$(PATH_STAGE)),,$(if $(shell grep -l 'eco: nothing to repair' $(PNR_DIR)/eco.log 2>/dev/null),$(PNR_DIR)/route.spef,$(PNR_DIR)/eco.spef))
PATH_TABLE ?= $(PNR_DIR)/classes_$(PATH_STAGE).tsv
.PHONY: path-classes
path-classes:
	cd $(CURDIR) && PATH_DB=$(PATH_DB) PATH_STAGE=$(PATH_STAGE) PATH_SPEF=$(PATH_SPEF) PATH_TABLE=$(PATH_TABLE) \
		taskset -c $(PNR_CPUS) $(PNR) -exit scripts/path_classes.tcl > $(PNR_DIR)/classes_$(PATH_STAGE).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/classes_$(PATH_STAGE).log; exit 1; }
	column -t -s "$$(printf '\t')" $(PATH_TABLE) | cut -c1-150
