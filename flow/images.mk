# PICTURES
# Cells coloured by unit, from the final DEF, with a legend under the die.
UNITS_IMAGE_WIDTH ?= 800
$(FINAL_DIR)/$(DESIGN)_units.png: flow/image_units.tcl $(FINAL_DIR)/$(DESIGN).def
	UNITS_IMAGE=$@ IMAGE_WIDTH=$(UNITS_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image_units.tcl > $(FINAL_DIR)/image_units.log 2>&1 || { tail -n 20 $(FINAL_DIR)/image_units.log; exit 1; }

.PHONY: layout-units-image
layout-units-image: $(FINAL_DIR)/$(DESIGN)_units.png
