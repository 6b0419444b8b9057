# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
FLOW_BUILD ?= $(BUILD)
FINAL_DIR ?= $(FLOW_BUILD)/final
FLOW_SETTINGS ?= flow/settings.tcl
SPARE_DIR ?= $(FLOW_BUILD)/spares
SPARE_DEF ?= $(FINAL_DIR)/$(DESIGN).def
SPARE_RECORD ?= $(SPARE_DIR)/spares.csv

.PHONY: spare-report spare-report-bad

# SPARE CELLS
# Both read the final layout and the insertion record as they stand and build neither.
spare-report:
	python3 tests/spares/report.py $(SPARE_DEF) $(SPARE_RECORD) $(FLOW_SETTINGS) $(SPARE_DIR)/spare_report.rpt

spare-report-bad:
	CHECK_WORK=$(SPARE_DIR)/bad tests/spares/report_bad.sh $(SPARE_DEF) $(SPARE_RECORD) $(FLOW_SETTINGS)
