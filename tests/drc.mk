# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
GRADE ?= trf
DRC_REPORT ?= build/signoff/$(GRADE)/drc/violations.txt
DRC_DEF = $(BUILD)/final/$(DESIGN).def
SRAM_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
DRC_CHECK_DIR ?= $(BUILD)/checks

.PHONY: drc-sram-check drc-sram-check-bad

# SRAM ABSTRACT
# The report comes from the sign-off command, which make does not run, so
# these targets rebuild nothing and the check fails on a missing file.
drc-sram-check:
	python3 tests/drc/sram_m4_markers.py $(DRC_REPORT) $(DRC_DEF) $(SRAM_LEF)

# BAD INPUTS
drc-sram-check-bad:
	CHECK_WORK=$(DRC_CHECK_DIR)/sram_m4_bad tests/drc/sram_m4_markers_bad.sh $(DRC_REPORT) $(DRC_DEF) $(SRAM_LEF)
