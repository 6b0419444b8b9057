# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
CHECK_STAGE ?= dplace
CHECK_DIR = $(BUILD)/checks
STAGE_BUILD ?= $(BUILD)
CHECK_BUILD = $(if $(filter final,$(CHECK_STAGE)),$(BUILD),$(STAGE_BUILD))
CHECK_DB = $(CHECK_BUILD)/$(CHECK_STAGE)/$(DESIGN).odb
CHECK_DEF = $(CHECK_BUILD)/$(CHECK_STAGE)/$(DESIGN).def
STITCH_REPORT = $(STAGE_BUILD)/stitch/chains.rpt
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SIM_CHECK ?= $(SIM)

CHECK_NAMES = slvt pipeline stages fanout scan xcheck

.PHONY: checks checks-bad $(addprefix check-,$(CHECK_NAMES)) $(addprefix check-bad-,$(CHECK_NAMES))

checks: $(addprefix check-,$(CHECK_NAMES))
checks-bad: $(addprefix check-bad-,$(CHECK_NAMES))

# LAYOUT
check-slvt: $(CHECK_DB)
	python3 tests/checks/slvt.py $(CHECK_DEF)

check-stages: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECK_DIR)/stages.rpt timeout 600 $(PNR) tests/checks/stages.tcl

check-fanout: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_REPORT=$(CHECK_DIR)/fanout.rpt timeout 600 $(PNR) tests/checks/fanout.tcl

check-scan: $(CHECK_DB)
	CHECK_WORK=$(CHECK_DIR)/scan SIM="$(SIM_CHECK)" tests/scan/run.sh $(CHECK_DB) $(STITCH_REPORT)

# RTL AND NETLIST
check-pipeline:
	CHECK_WORK=$(CHECK_DIR)/pipeline CHECK_REPORT=$(CHECK_DIR)/pipeline.rpt SIM="$(SIM_CHECK)" tests/checks/pipeline.sh

check-xcheck: $(SYNTH_NETLIST)
	CHECK_WORK=$(CHECK_DIR)/xcheck SIM="$(SIM_CHECK)" tests/xcheck/run.sh rtl
	CHECK_WORK=$(CHECK_DIR)/xcheck SIM="$(SIM_CHECK)" tests/xcheck/run.sh netlist $(SYNTH_NETLIST)

# BAD INPUTS
# Each builds a bad input from the real one and expects its check to fail.
check-bad-slvt: $(CHECK_DB)
	CHECK_WORK=$(CHECK_DIR)/slvt_bad tests/checks/slvt_bad.sh $(CHECK_DEF)

check-bad-stages: $(CHECK_DB)
	CHECK_WORK=$(CHECK_DIR)/stages_bad PNR="$(PNR)" tests/checks/stages_bad.sh $(CHECK_DEF)

check-bad-fanout: $(CHECK_DB)
	CHECK_WORK=$(CHECK_DIR)/fanout_bad PNR="$(PNR)" tests/checks/fanout_bad.sh $(CHECK_DEF)

check-bad-scan: $(CHECK_DB)
	CHECK_WORK=$(CHECK_DIR)/scan_bad SIM="$(SIM_CHECK)" PNR="$(PNR)" tests/scan/bad.sh $(CHECK_DB) $(STITCH_REPORT)

check-bad-pipeline:
	CHECK_WORK=$(CHECK_DIR)/pipeline_bad SIM="$(SIM_CHECK)" tests/checks/pipeline_bad.sh

check-bad-xcheck:
	CHECK_WORK=$(CHECK_DIR)/xcheck_bad SIM="$(SIM_CHECK)" tests/xcheck/bad.sh
