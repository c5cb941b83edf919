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
