# SETTINGS
DESIGN ?= trf
BUILD ?= build/$(DESIGN)
FLOW_BUILD ?= $(BUILD)
FINAL_DIR ?= $(FLOW_BUILD)/final
FLOW_SETTINGS ?= flow/settings.tcl
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
CLOCK_REPORT_DIR ?= $(FLOW_BUILD)/views
CLOCK_REPORT_THREADS = 4
CLOCK_CORNERS = SS FF

# CLOCK
# Entry point and insertion delay of the final layout, one corner a session.
$(CLOCK_REPORT_DIR)/clock_%.rpt: PNR_THREADS = $(CLOCK_REPORT_THREADS)
$(CLOCK_REPORT_DIR)/clock_%.rpt: flow/clock_report.tcl $(FLOW_SETTINGS) $(SDC_FUNC) constraints/$(DESIGN)_common.sdc \
  $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(@D)
	@rm -f $@
	CLOCK_CORNER=$* CLOCK_REPORT=$@ $(PNR) flow/clock_report.tcl > $(@D)/clock_$*.log 2>&1 || \
	  { tail -n 20 $(@D)/clock_$*.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: clock-report
clock-report: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/clock_$(corner).rpt)

# CLOCK TRACE
# Every register's clock path at SS on the final layout, by gate, leaf net and stage.
CLOCK_TRACE = $(CLOCK_REPORT_DIR)/clock_trace.rpt
$(CLOCK_TRACE): PNR_THREADS = $(CLOCK_REPORT_THREADS)
$(CLOCK_TRACE): flow/clock_trace.tcl $(FLOW_SETTINGS) $(SDC_FUNC) constraints/$(DESIGN)_common.sdc \
  $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef
	@mkdir -p $(@D)
	@rm -f $@
	CLOCK_TRACE=$@ $(PNR) flow/clock_trace.tcl > $(@D)/clock_trace.log 2>&1 || \
	  { tail -n 20 $(@D)/clock_trace.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: clock-trace
clock-trace: $(CLOCK_TRACE)

# PATH CLASSES
# Setup at SS by class of path on one stage's database (CLASS_STAGE, default
# final): the worst path of each class split into launch, cells, wires, skew
# and capture.
CLASS_STAGE ?= final
PATH_CLASSES = $(FLOW_BUILD)/$(CLASS_STAGE)/path_classes.rpt
$(PATH_CLASSES): PNR_THREADS = $(CLOCK_REPORT_THREADS)
$(PATH_CLASSES): flow/path_classes.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/$(CLASS_STAGE)/$(DESIGN).odb
	@rm -f $@
	CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$@ $(PNR) flow/path_classes.tcl > $(@D)/path_classes.log 2>&1 || \
	  { tail -n 20 $(@D)/path_classes.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

.PHONY: path-classes
path-classes: $(PATH_CLASSES)

# BANDS
# Free rows, cell area by unit, hold buffers, the rotator's long wires against
# the horizontal tracks, and with BAND_CONGESTION the global router's
# congestion report, by band and channel of one stage's database (BAND_STAGE,
# default final).
BAND_STAGE ?= final
BAND_CONGESTION ?=
BAND_REPORT = $(FLOW_BUILD)/$(BAND_STAGE)/bands.rpt
$(BAND_REPORT): PNR_THREADS = $(CLOCK_REPORT_THREADS)
$(BAND_REPORT): flow/band_report.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/$(BAND_STAGE)/$(DESIGN).odb $(BAND_CONGESTION)
	@rm -f $@
	BAND_STAGE=$(BAND_STAGE) BAND_CONGESTION=$(BAND_CONGESTION) BAND_REPORT=$@ $(PNR) flow/band_report.tcl \
	  > $(@D)/bands.log 2>&1 || { tail -n 20 $(@D)/bands.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# A missing database and a congestion report with a broken entry must both
# stop the report.
band-report-bad: PNR_THREADS = $(CLOCK_REPORT_THREADS)
band-report-bad: $(FLOW_BUILD)/$(BAND_STAGE)/$(DESIGN).odb
	CHECK_WORK=$(FLOW_BUILD)/checks/band_report_bad BAND_STAGE=$(BAND_STAGE) PNR="$(PNR)" \
	  tests/checks/band_report_bad.sh

.PHONY: band-report band-report-bad
band-report: $(BAND_REPORT)
