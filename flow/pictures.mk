# ROUTED PICTURE
route-image: $(PNR_DIR)/final.png

$(PNR_DIR)/final.png: $(PNR_DIR)/final.def $(FLOW_DIR)/route_image.tcl
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -exit $(FLOW_DIR)/route_image.tcl > $(PNR_DIR)/route_image.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/route_image.log; exit 1; }
	convert $(PNR_DIR)/final_full.png -colors 16 PNG8:$@

# PICTURE
image: $(PNR_DIR)/place.png

# An eight-colour palette keeps the picture near 60 kB.
$(PNR_DIR)/place.png: $(PLACED_DEF) $(FLOW_DIR)/image.tcl
	cd $(CURDIR) && QT_QPA_PLATFORM=offscreen taskset -c $(PNR_CPUS) openroad -exit $(FLOW_DIR)/image.tcl > $(PNR_DIR)/image.log 2>&1
	convert $(PNR_DIR)/place_full.png -colors 8 PNG8:$@

# PICTURES BY UNIT
# These never rebuild the DEF that they read, so that they can be pointed at a saved run
# with BUILD, or with LAYOUT_DEF and PLACEMENT_DEF.
LAYOUT_DEF ?= $(PNR_DIR)/final.def
PLACEMENT_DEF ?= $(PLACED_DEF)
PICTURE_CPUS ?= $(PNR_CPUS)
RUN_LABEL ?=
PICTURE_LEFS := $(foreach flavor,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
UNIT_PICTURE = taskset -c $(PICTURE_CPUS) python3 scripts/layout_picture.py $(addprefix --lef ,$(PICTURE_LEFS)) \
	--macro-pattern '$(MACRO_NAME_PATTERN)' --run '$(RUN_LABEL)'

.PHONY: layout-picture placement-picture ir-report

# A 32-colour palette keeps each picture under 150 kB.
layout-picture:
	@test -f $(LAYOUT_DEF) || { echo "no $(LAYOUT_DEF): build the layout first"; exit 1; }
	$(UNIT_PICTURE) --stage routed --summary $(PNR_DIR)/layout_units.txt $(LAYOUT_DEF) $(PNR_DIR)/layout_full.png
	convert $(PNR_DIR)/layout_full.png -strip -dither None -colors 32 PNG8:$(PNR_DIR)/layout.png

placement-picture:
	@test -f $(PLACEMENT_DEF) || { echo "no $(PLACEMENT_DEF): run the placement first"; exit 1; }
	$(UNIT_PICTURE) --stage placed --summary $(PNR_DIR)/placement_units.txt $(PLACEMENT_DEF) \
		$(PNR_DIR)/placement_by_unit_full.png
	convert $(PNR_DIR)/placement_by_unit_full.png -strip -dither None -colors 32 PNG8:$(PNR_DIR)/placement_by_unit.png

# IR REPORT
# The sign-off run folder and the layout folder are separate, so that any saved run can be reported.
IR_SIGNOFF_DIR ?= $(BUILD)/signoff/prf
IR_PNR_DIR ?= $(PNR_DIR)
IR_REPORT_DIR ?= $(BUILD)/ir_report

ir-report:
	taskset -c $(PICTURE_CPUS) python3 scripts/ir_report.py --signoff $(IR_SIGNOFF_DIR) --def $(IR_PNR_DIR)/final.def \
		--bumps $(IR_PNR_DIR)/bumps.csv --windows $(IR_PNR_DIR)/windows.csv $(addprefix --lef ,$(PICTURE_LEFS)) \
		--macro-mw $(MACRO_POWER_MW) --run '$(RUN_LABEL)' --out $(IR_REPORT_DIR)
	for full in $(IR_REPORT_DIR)/ir_*_full.png; do \
		convert $$full -strip -dither None -colors 32 PNG8:$${full%_full.png}.png || exit 1; \
	done
