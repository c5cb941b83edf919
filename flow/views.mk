# HAND-OFF VIEWS
VIEW_CORNERS := SS TT FF
# A functional mode for each speed grade; the shift mode is the same in both.
VIEW_MODES ?= func_800 func_937 shift
BUMP_WINDOWS ?= $(PNR_DIR)/windows.csv
VIEW_CHECK_DIR := $(VIEWS_DIR)/check
# The output tables are interpolated between 2.88 and 5.76 fF around the 4 fF load, which leaves
# up to 1 ps at SS. 2 ps is a quarter of the hold uncertainty.
LIBERTY_TOLERANCE_PS ?= 2.0
VIEW_CPUS ?= $(PNR_CPUS)
export BUMP_WINDOWS

MODEL_VIEWS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
CONSTRAINT_VIEWS := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode).sdc)
LAYOUT_VIEWS := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v
PUBLISHED_VIEWS := $(VIEWS_DIR)/$(DESIGN_NAME).lef $(MODEL_VIEWS)
PUBLISHED_DIR ?= views

# run_view LOG NAME, SETTINGS, COMMAND
define run_view
	@mkdir -p $(VIEWS_DIR)
	cd $(CURDIR) && $(2) taskset -c $(VIEW_CPUS) $(3) $(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1).log; exit 1; }
endef

.PHONY: publish-views check-views check-views-models check-views-slow-setup check-views-early-clock-tree

views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).spef $(LAYOUT_VIEWS) $(CONSTRAINT_VIEWS) $(MODEL_VIEWS)

# INPUTS
# A final layout that is missing is built first. One that exists is taken as it stands, so that
# the views of a saved database can be made without the stages before it.
VIEW_LAYOUT := $(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.gds
$(VIEWS_DIR)/views.inputs: FORCE $(filter-out $(wildcard $(VIEW_LAYOUT)),$(VIEW_LAYOUT))
	$(call stamp,$@,$(VIEW_LAYOUT) $(BUMP_WINDOWS) $(TECH_DIR)/set_rc.tcl $(FLOW_DIR)/views.tcl \
		$(FLOW_DIR)/read_corners.tcl $(VIEW_SDC),$(FILL_CELLS) $(VIEW_CORNERS))

# GDS
# The layout is copied only once it is seen to hold nothing on V7 or above.
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_DIR)/views.inputs
	@mkdir -p $(VIEWS_DIR)
	cp $(PNR_DIR)/final.gds $@.tmp
	python3 scripts/check_gds_layers.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt $@.tmp
	mv $@.tmp $@

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(VIEWS_DIR)/views.inputs
	$(call run_view,parasitics,VIEW_STEP=parasitics,openroad -exit -no_splash -threads $(NUM_THREADS))

# NETLISTS AND ABSTRACT
$(LAYOUT_VIEWS) &: $(VIEWS_DIR)/views.inputs
	$(call run_view,layout,VIEW_STEP=layout,$(PNR) -exit)

# CONSTRAINTS BY MODE
# The functional mode of each grade reads the grade's clocks and then the shared body.
$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.sdc: constraints/$(DESIGN_NAME)_clocks_%.sdc constraints/$(DESIGN_NAME)_func.sdc \
		$(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call run_view,constraints_func_$*,VIEW_STEP=constraints VIEW_MODE=func_$* MODE_SDC="$(wordlist 1,2,$^)" \
		TIMING_CORNERS="SS SS FF FF",$(PNR) -exit)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift.sdc: constraints/$(DESIGN_NAME)_shift.sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call run_view,constraints_shift,VIEW_STEP=constraints VIEW_MODE=shift MODE_SDC=$< TIMING_CORNERS="SS SS FF FF",$(PNR) -exit)

# TIMING MODELS BY CORNER
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME).spef
	$(call run_view,model_$*,VIEW_STEP=model TIMING_CORNERS="$* $*",$(PNR) -exit)

# LIBERTY READ-BACK
# The block's own port timing and clock latencies at each corner, under the hand-off constraints
# without driving cells
$(VIEW_CHECK_DIR)/block_%.tsv $(VIEW_CHECK_DIR)/block_%.clocks.tsv &: $(VIEWS_DIR)/$(DESIGN_NAME)_func_$(GRADE).sdc $(VIEWS_DIR)/$(DESIGN_NAME).spef scripts/compare_liberty.tcl
	@mkdir -p $(VIEW_CHECK_DIR)
	cd $(CURDIR) && COMPARE_ROLE=block TIMING_CORNERS="$* $*" HANDOFF_SDC=$< PORT_TABLE=$(VIEW_CHECK_DIR)/block_$*.tsv \
		CLOCK_TABLE=$(VIEW_CHECK_DIR)/block_$*.clocks.tsv \
		taskset -c $(VIEW_CPUS) $(PNR) -exit scripts/compare_liberty.tcl > $(VIEW_CHECK_DIR)/block_$*.log 2>&1 \
		|| { tail -20 $(VIEW_CHECK_DIR)/block_$*.log; exit 1; }

# compare_model LIBERTY, CORNER, LOG
# The hand-off driving cell is a BUFx2_ASAP7_75t_L, so the model side reads the corner's library of it.
compare_model = cd $(CURDIR) && COMPARE_ROLE=model VIEW_CORNER=$(2) LIBERTY=$(1) HANDOFF_SDC=$(VIEWS_DIR)/$(DESIGN_NAME)_func_$(GRADE).sdc \
	PORT_TABLE=$(VIEW_CHECK_DIR)/block_$(2).tsv CLOCK_TABLE=$(VIEW_CHECK_DIR)/block_$(2).clocks.tsv \
	DRIVER_LIBERTY=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_$(2)_nldm_220122.lib.gz \
	TOLERANCE_PS=$(LIBERTY_TOLERANCE_PS) WORK_DIR=$(VIEW_CHECK_DIR) \
	taskset -c $(VIEW_CPUS) sta -no_splash -threads 1 -exit scripts/compare_liberty.tcl > $(3) 2>&1

# expect_miss NAME, MISS LINE, WHAT
define expect_miss
	@status=0; $(call compare_model,$(VIEW_CHECK_DIR)/$(1).lib,SS,$(VIEW_CHECK_DIR)/$(1).log) || status=$$?; \
	grep -E '^(FAIL|PASS) liberty' $(VIEW_CHECK_DIR)/$(1).log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL liberty SS' $(VIEW_CHECK_DIR)/$(1).log \
		|| ! grep -qF '$(2)' $(VIEW_CHECK_DIR)/$(1).log; then \
		echo "the read-back missed $(3)"; exit 1; fi; \
	grep -F '$(2)' $(VIEW_CHECK_DIR)/$(1).log; \
	echo "the read-back failed the model with $(3), as it must"
endef

READ_BACK_INPUTS := $(MODEL_VIEWS) $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK_DIR)/block_$(corner).tsv $(VIEW_CHECK_DIR)/block_$(corner).clocks.tsv)

# Every good model must pass, and each bad copy of the SS model must fail on its changed arc.
check-views: check-views-models check-views-slow-setup check-views-early-clock-tree

check-views-models: $(READ_BACK_INPUTS)
	@status=0; for corner in $(VIEW_CORNERS); do \
		$(call compare_model,$(VIEWS_DIR)/$(DESIGN_NAME)_$$corner.lib,$${corner},$(VIEW_CHECK_DIR)/model_$$corner.log) || status=1; \
		grep -E '^(PASS|FAIL) liberty' $(VIEW_CHECK_DIR)/model_$$corner.log || { tail -5 $(VIEW_CHECK_DIR)/model_$$corner.log; status=1; }; \
	done; exit $$status

SLOWED_PORT := req_tag[40]
SLOWED_BY_PS := 5
check-views-slow-setup: $(READ_BACK_INPUTS)
	tclsh tests/cases/views/slow_arc.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(VIEW_CHECK_DIR)/bad_SS.lib \
		'$(SLOWED_PORT)' $(SLOWED_BY_PS)
	$(call expect_miss,bad_SS,MISS $(SLOWED_PORT) setup,the slowed arc of $(SLOWED_PORT))

# The ring_clk arcs made 5 ps early stand for a model whose clock tree misses registers.
EARLY_CLOCK := ring_clk
EARLY_BY_PS := 5
check-views-early-clock-tree: $(READ_BACK_INPUTS)
	tclsh tests/cases/liberty/early_clock_tree.tcl $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(VIEW_CHECK_DIR)/early_clock_SS.lib \
		$(EARLY_CLOCK) $(EARLY_BY_PS)
	$(call expect_miss,early_clock_SS,MISS $(EARLY_CLOCK) clock tree,the $(EARLY_BY_PS) ps early clock tree arcs of $(EARLY_CLOCK))

# PUBLISHED VIEWS
# The committed abstract and models are copies of the built ones, taken only after the read-back.
publish-views: views check-views
	@mkdir -p $(PUBLISHED_DIR)
	cp $(PUBLISHED_VIEWS) $(PUBLISHED_DIR)/
