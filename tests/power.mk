# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
GRADE ?= trf
POWER_DIR ?= $(BUILD)/power
POWER_SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
POWER_FINAL_NETLIST ?= $(BUILD)/final/$(DESIGN).v
SIGNOFF_OUT ?= build/signoff/$(GRADE)

POWER_BAD_NAMES = gating units vt-mix

.PHONY: gating-report power-units-report vt-report power-check-bad $(addprefix power-check-bad-,$(POWER_BAD_NAMES))

# REPORTS
# Each reads the netlists and tables as they stand and builds none of them.
gating-report:
	mkdir -p $(POWER_DIR)
	python3 tests/power/gating.py $(POWER_SYNTH_NETLIST) > $(POWER_DIR)/gating_synth.rpt
	python3 tests/power/gating.py $(POWER_FINAL_NETLIST) > $(POWER_DIR)/gating_final.rpt

power-units-report:
	mkdir -p $(POWER_DIR)
	python3 tests/power/units.py $(SIGNOFF_OUT)/power/instances.tsv $(POWER_FINAL_NETLIST) > $(POWER_DIR)/units.rpt

vt-report:
	mkdir -p $(POWER_DIR)
	python3 tests/power/vt_mix.py $(POWER_SYNTH_NETLIST) > $(POWER_DIR)/vt_synth.rpt
	python3 tests/power/vt_mix.py $(POWER_FINAL_NETLIST) > $(POWER_DIR)/vt_final.rpt

# BAD INPUTS
# Each builds bad inputs from the real ones and expects its script to fail.
power-check-bad: $(addprefix power-check-bad-,$(POWER_BAD_NAMES))

power-check-bad-gating:
	CHECK_WORK=$(POWER_DIR)/gating_bad tests/power/gating_bad.sh $(POWER_SYNTH_NETLIST)

power-check-bad-units:
	CHECK_WORK=$(POWER_DIR)/units_bad tests/power/units_bad.sh $(SIGNOFF_OUT)/power/instances.tsv \
	  $(POWER_FINAL_NETLIST)

power-check-bad-vt-mix:
	CHECK_WORK=$(POWER_DIR)/vt_mix_bad tests/power/vt_mix_bad.sh $(POWER_SYNTH_NETLIST)
