# BASE LAYERS OF A METAL-ONLY ECO
ECO_PYTHON ?= $(or $(PYTHON_EXE),python3)
ECO_CHECK_CPUS ?= 14
BASE_GDS ?= $(PNR_DIR)/final.gds
BASE_DEF ?= $(PNR_DIR)/final.def
ECO_GDS ?=
ECO_DEF ?=
LAYER_TABLE ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
BASE_CASES_DIR := $(BUILD)/eco_checks/base_layers
BASE_CASES := tests/cases/base_layers

RUN_BASE_CHECK = cd $(CURDIR) && taskset -c $(ECO_CHECK_CPUS) $(ECO_PYTHON) scripts/check_base_layers.py --lyp $(LAYER_TABLE)

.PHONY: check-base-layers check-base-layers-fails

# The inputs are files, not targets, so that the check never starts a rebuild of either layout.
check-base-layers:
	@test -n "$(ECO_GDS)" && test -n "$(ECO_DEF)" || { echo "check-base-layers needs ECO_GDS and ECO_DEF"; exit 1; }
	$(RUN_BASE_CHECK) --base-gds $(BASE_GDS) --base-def $(BASE_DEF) --eco-gds $(ECO_GDS) --eco-def $(ECO_DEF)

# BAD CASES
$(BASE_CASES_DIR)/moved.def: $(BASE_DEF) $(BASE_CASES)/move_cell.py
	@mkdir -p $(dir $@)
	$(ECO_PYTHON) $(BASE_CASES)/move_cell.py $(BASE_DEF) $@

$(BASE_CASES_DIR)/added.def: $(BASE_DEF) $(BASE_CASES)/add_cell.py
	@mkdir -p $(dir $@)
	$(ECO_PYTHON) $(BASE_CASES)/add_cell.py $(BASE_DEF) $@

# A bad case's layout is merged from its DEF exactly as the base's is.
$(BASE_CASES_DIR)/%.gds: $(BASE_CASES_DIR)/%.def $(TECH_DIR)/asap7_m7.lyt $(FLOW_DIR)/gds.py
	cd $(CURDIR) && taskset -c $(ECO_CHECK_CPUS) $(ECO_PYTHON) $(FLOW_DIR)/gds.py --lyt $(TECH_DIR)/asap7_m7.lyt --def $< \
		$(addprefix --allow-empty ,$(GDS_ALLOW_EMPTY)) $(BASE_CASES_DIR)/$*.unfinished.gds $(CELL_GDS) \
		> $(BASE_CASES_DIR)/$*.gds.log 2>&1 || { cat $(BASE_CASES_DIR)/$*.gds.log; exit 1; }
	mv $(BASE_CASES_DIR)/$*.unfinished.gds $@

$(BASE_CASES_DIR)/metal.gds: $(BASE_GDS) $(BASE_CASES)/metal_change.py
	@mkdir -p $(dir $@)
	cd $(CURDIR) && taskset -c $(ECO_CHECK_CPUS) $(ECO_PYTHON) $(BASE_CASES)/metal_change.py $(BASE_GDS) $@

$(BASE_CASES_DIR)/empty.gds: $(BASE_CASES)/empty_gds.py
	@mkdir -p $(dir $@)
	$(ECO_PYTHON) $(BASE_CASES)/empty_gds.py $@

# expect_base_check CASE, ECO GDS, ECO DEF, EXIT STATUS, LINE, LINE
define expect_base_check
	@echo "base layer check, case $(1)"
	@status=0; $(RUN_BASE_CHECK) --base-gds $(BASE_GDS) --base-def $(BASE_DEF) --eco-gds $(2) --eco-def $(3) \
		> $(BASE_CASES_DIR)/$(1).log 2>&1 || status=$$?; \
	grep -E '^(instances|  (removed|added|changed) |      (removed|added) |FAIL|PASS)|differs$$' $(BASE_CASES_DIR)/$(1).log; \
	if [ $$status -ne $(4) ] || ! grep -qE '$(5)' $(BASE_CASES_DIR)/$(1).log || ! grep -qE '$(6)' $(BASE_CASES_DIR)/$(1).log; then \
		echo "case $(1): exit $$status, expected $(4) with the lines '$(5)' and '$(6)' (log $(BASE_CASES_DIR)/$(1).log)"; exit 1; fi

endef

# The base must equal itself and pass with one wire moved, and a cell moved by one site, a cell
# added or a layout without a top cell must each fail.
SAME_INSTANCES := ^instances: .* 0 removed, 0 added, 0 changed
MOVED_INSTANCES := ^instances: .* 0 removed, 0 added, 1 changed
ADDED_INSTANCES := ^instances: .* 0 removed, 1 added, 0 changed
LAYERS_DIFFER := ^FAIL base layers: 1 instance differences, [1-9][0-9]* of
WIRE_MOVED := ^  M2 +20/0 .* 1 +1  differs

check-base-layers-fails: $(BASE_CASES_DIR)/moved.gds $(BASE_CASES_DIR)/moved.def $(BASE_CASES_DIR)/added.gds \
		$(BASE_CASES_DIR)/added.def $(BASE_CASES_DIR)/metal.gds $(BASE_CASES_DIR)/empty.gds
	$(call expect_base_check,same,$(BASE_GDS),$(BASE_DEF),0,$(SAME_INSTANCES),^PASS base layers)
	$(call expect_base_check,metal,$(BASE_CASES_DIR)/metal.gds,$(BASE_DEF),0,$(WIRE_MOVED),^PASS base layers)
	$(call expect_base_check,moved,$(BASE_CASES_DIR)/moved.gds,$(BASE_CASES_DIR)/moved.def,1,$(MOVED_INSTANCES),$(LAYERS_DIFFER))
	$(call expect_base_check,added,$(BASE_CASES_DIR)/added.gds,$(BASE_CASES_DIR)/added.def,1,$(ADDED_INSTANCES),$(LAYERS_DIFFER))
	$(call expect_base_check,empty,$(BASE_CASES_DIR)/empty.gds,$(BASE_DEF),2,$(SAME_INSTANCES),^FAIL base layers: .* 0 top cells)
	@echo "PASS base layer check: passed the base and the moved wire, failed the moved cell, the added cell and the empty layout"
