# HAND-OFF VIEWS
# Each corner is timed in a session of its own, so that no view takes another corner's delays.
VIEW_INPUTS := $(PNR_DIR)/final.odb $(VIEW_SDC) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/read_corners.tcl
RUN_VIEWS = @mkdir -p $(VIEWS_DIR); cd $(CURDIR) && TIMING_CORNERS="$(1) $(1)" taskset -c $(PNR_CPUS) $(PNR) -exit \
	$(FLOW_DIR)/views.tcl > $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }

views: $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN_NAME).gds

$(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib $(VIEWS_DIR)/$(DESIGN_NAME)_SS.spef &: $(VIEW_INPUTS)
	$(call RUN_VIEWS,SS)

$(VIEWS_DIR)/$(DESIGN_NAME)_FF.lib $(VIEWS_DIR)/$(DESIGN_NAME)_FF.spef &: $(VIEW_INPUTS)
	$(call RUN_VIEWS,FF)

$(VIEWS_DIR)/$(DESIGN_NAME)_TT.lib $(VIEWS_DIR)/$(DESIGN_NAME)_TT.spef $(VIEWS_DIR)/$(DESIGN_NAME).lef \
		$(VIEWS_DIR)/$(DESIGN_NAME).sdc $(VIEWS_DIR)/$(DESIGN_NAME).v &: $(VIEW_INPUTS)
	$(call RUN_VIEWS,TT)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
