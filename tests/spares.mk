# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
FLOW_BUILD ?= $(BUILD)
FINAL_DIR ?= $(FLOW_BUILD)/final
SPARE_SETTINGS = flow/settings.tcl
STAGE_BUILD ?= $(FLOW_BUILD)
SPARE_DIR ?= $(FLOW_BUILD)/spares
SPARE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SPARE_RECORD ?= $(STAGE_BUILD)/spares/spares.csv
SPARES_USED ?= $(if $(filter metal_eco,$(FINAL_STAGE)),$(FLOW_BUILD)/metal_eco/spares_used.csv)

.PHONY: spare-report spare-report-bad

# SPARE CELLS
# Both read the final layout and the insertion record as they stand and build neither.
spare-report:
	@mkdir -p $(SPARE_DIR)
	python3 tests/spares/report.py $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_SETTINGS) $(SPARE_DIR)/spare_report.rpt $(SPARES_USED)

spare-report-bad:
	SPARES_USED=$(SPARES_USED) CHECK_WORK=$(SPARE_DIR)/bad tests/spares/report_bad.sh $(SPARE_DEF) $(SPARE_RECORD) $(SPARE_SETTINGS)
