include tools/tools.mk

# LEVELS
# trf runs at 1.4 GHz; trf-1500 runs at 1.5 GHz on the same RTL, outline and pins;
# trf-dense runs at 1.4 GHz on the same RTL in a die of trf's width and at most 90% of its area.
# make GRADE=trf-1500 (or trf-dense) builds and checks one of them in build/GRADE.
GRADE ?= trf
GRADES = trf trf-1500 trf-dense
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is $(GRADE), not one of $(GRADES))
endif
DESIGN = trf
BUILD = build/$(GRADE)
CONFIG = signoff/$(GRADE).toml
COMMITTED_VIEWS = $(if $(filter trf,$(GRADE)),views,views/$(GRADE))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif
# trf-dense keeps trf's clock and constraints.
SDC_GRADE = $(if $(filter trf-dense,$(GRADE)),trf,$(GRADE))
SDC_FUNC = constraints/$(SDC_GRADE)_func.sdc
SDC_SHIFT = constraints/trf_shift.sdc
SDC_VIEWS = constraints/$(SDC_GRADE)_views.sdc
SDC_FILES = $(SDC_FUNC) $(SDC_SHIFT) constraints/trf_common.sdc

.DELETE_ON_ERROR:
.PHONY: all test synth equiv bench fp32 early signoff signoff-grade clean FORCE

all: synth

# STAMPS
# A stamp holds the sha256 of its stage's inputs and is rewritten only when that changes, so a stage is redone when
# the content of its inputs changes and not when only their dates do.
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_module.txt &: $(SYNTH_DIR)/inputs.sha256
	@rm -f $(SYNTH_NETLIST) $(SYNTH_DIR)/cells_by_module.txt
	$(SYNTH) $(DESIGN) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cells_by_module.txt

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
EQUIV_DIR = $(BUILD)/equiv

$(EQUIV_DIR)/synth.pass: $(SYNTH_NETLIST)
	$(call equiv_run,$(EQUIV_DIR)/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages,$(RTL_FILES))
	@touch $@

# The last netlist of the flow, with its scan chains.
EQUIV_FINAL_NETLIST = $(BUILD)/final/$(DESIGN).v
EQUIV_SCAN_OUT = scan_out
EQUIV_SCAN_ENABLE = scan_en

$(EQUIV_DIR)/final.pass: $(EQUIV_FINAL_NETLIST)
	$(call equiv_run,$(EQUIV_DIR)/final,$<,$(SYNTH_DIR)/stages,$(RTL_FILES),$(EQUIV_SCAN_OUT),$(EQUIV_SCAN_ENABLE))
	@touch $@

# PLANTED FAULTS
# Copies of the final netlist that the check must reject. In the first the first XOR becomes an XNOR, and in the
# second the first register copy loads the scan enable, which the check holds low, in place of its source's data.
# A fault in a copy that some power-up could hide may leave the check without an answer rather than a difference,
# so this one shows under every power-up.
$(EQUIV_DIR)/bad_gate.v: $(EQUIV_FINAL_NETLIST)
	@mkdir -p $(@D)
	sed '0,/^ XOR2x2_ASAP7_75t_R /s// XNOR2x2_ASAP7_75t_R /' $< > $@
	@if cmp -s $< $@; then echo "no XOR2x2 to change in $<"; rm -f $@; exit 1; fi

$(EQUIV_DIR)/bad_clone.v: $(EQUIV_FINAL_NETLIST)
	@mkdir -p $(@D)
	perl -e '$$/ = ";\n"; while (<>) { if (!$$done && /_clone1\s*\(.*\.SE\(([^()]*)\)/s) {' \
	  -e 'my $$net = $$1; s/\.D\([^()]*\)/.D($$net)/; $$done = 1 } print }' $< > $@
	@if cmp -s $< $@; then echo "no register copy to change in $<"; rm -f $@; exit 1; fi

.PHONY: equiv-final equiv-bad
equiv: $(EQUIV_DIR)/synth.pass $(EQUIV_DIR)/final.pass

equiv-final: $(EQUIV_DIR)/final.pass

equiv-bad: $(EQUIV_DIR)/bad_gate.v $(EQUIV_DIR)/bad_clone.v
	$(call equiv_run_bad,$(EQUIV_DIR)/bad_gate,$(EQUIV_DIR)/bad_gate.v,$(SYNTH_DIR)/stages,$(RTL_FILES),$(EQUIV_SCAN_OUT),$(EQUIV_SCAN_ENABLE))
	$(call equiv_run_bad,$(EQUIV_DIR)/bad_clone,$(EQUIV_DIR)/bad_clone.v,$(SYNTH_DIR)/stages,$(RTL_FILES),$(EQUIV_SCAN_OUT),$(EQUIV_SCAN_ENABLE))

# PLACE AND ROUTE
-include flow/flow.mk
include flow/views.mk
include flow/images.mk
include flow/reports.mk

# OWN CHECKS
include tests/checks.mk
include tests/views.mk
include tests/drc.mk
include tests/outline.mk
include tests/power.mk
include tests/spares.mk

# SIMULATION
# The test command of the README: every bench run at 16 lanes and the FP32 model check.
test: bench fp32

bench:
	tests/run_bench.sh

fp32:
	tests/fp32/run.sh

# SIGN-OFF
early: $(SYNTH_NETLIST)
	signoff run $(CONFIG) --early $(SYNTH_NETLIST)

# From a clean checkout, every level one after the other: every stage to GDS with the ECO, the hand-off views, the
# sign-off command, then the own checks on the final database, the views and the sign-off deck's report, and their
# bad inputs. The own checks run even when sign-off fails. SIGNOFF_FLAGS=--record writes each run's figures to
# runs/signoff.csv. make GRADE=... signoff-grade does one level; trf-1500's and trf-dense's need trf's layout and
# views, which their frozen checks and the grade comparison read.
SIGNOFF_JOBS = 8
SIGNOFF_FLAGS =
signoff:
	status=0; for grade in $(GRADES); do $(MAKE) GRADE=$$grade signoff-grade || status=1; done; exit $$status

GRADE_NEEDS_trf-1500 = grade-reference
GRADE_NEEDS_trf-dense = grade-reference
GRADE_CHECKS_trf =
GRADE_CHECKS_trf-1500 = grades-check grades-check-bad
GRADE_CHECKS_trf-dense = grades-check grades-check-bad
signoff-grade: $(GRADE_NEEDS_$(GRADE)) synth route views clock-report clock-trace
	signoff run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) -k views-check drc-sram-check outline-check spare-report || status=1; \
	$(MAKE) -k checks-bad floorplan-check flow-check views-check-bad drc-sram-check-bad outline-check-bad \
	  spare-report-bad $(GRADE_CHECKS_$(GRADE)) || status=1; \
	exit $$status

# GRADES
# trf-1500 drops into trf's slot: its LEF and pin order must give trf's footprint, pins and pin order.
# trf-dense is a derivative: trf's width, north and south pins and west pin order on a shorter die.
.PHONY: grade-reference grades-check grades-check-bad
GRADE_COMPARISON_trf-dense = --derivative
grade-reference:
	$(MAKE) GRADE=trf route views

grades-check:
	python3 tests/views/grades.py $(GRADE_COMPARISON_$(GRADE)) views/trf.lef views/pin_order.txt $(BUILD)/views/$(DESIGN).lef \
	  $(BUILD)/views/pin_order.txt

grades-check-bad:
	CHECK_WORK=$(BUILD)/checks/grades_bad tests/views/grades_bad.sh $(GRADE_COMPARISON_$(GRADE)) $(BUILD)/views/$(DESIGN).lef \
	  $(BUILD)/views/pin_order.txt $(if $(GRADE_COMPARISON_$(GRADE)),views/trf.lef views/pin_order.txt)

clean:
	rm -rf $(BUILD)

FORCE:
