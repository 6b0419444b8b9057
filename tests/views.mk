# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
GRADE ?= trf
VIEWS_CHECK_VIEWS ?= $(BUILD)/views
VIEWS_CHECK_FINAL ?= $(BUILD)/final
VIEWS_CHECK_DIR ?= $(BUILD)/checks/views
VIEWS_CHECK_ORDER ?= $(COMMITTED_VIEWS)/pin_order.txt
COMMITTED_VIEWS ?= views
SIGNOFF_REPORT ?= build/signoff/$(GRADE)/report.json

VIEWS_CHECK_NAMES = lef liberty-SS liberty-FF sdc-func sdc-shift netlist
VIEWS_CHECK_BAD_NAMES = lef liberty sdc netlist
VIEWS_CHECK_ENV = DESIGN=$(DESIGN) PNR="$(PNR)" VIEWS_DIR=$(VIEWS_CHECK_VIEWS) VIEWS_FINAL=$(VIEWS_CHECK_FINAL) \
  SIGNOFF_REPORT=$(SIGNOFF_REPORT) VIEWS_LIMITS=signoff/$(GRADE).limits.toml

.PHONY: views-check views-check-bad $(addprefix views-check-,$(VIEWS_CHECK_NAMES)) \
  $(addprefix views-check-bad-,$(VIEWS_CHECK_BAD_NAMES))

# The checks read the views as they stand and build none of them, so a view
# that make views has not written fails its check.
views-check: $(addprefix views-check-,$(VIEWS_CHECK_NAMES))
views-check-bad: $(addprefix views-check-bad-,$(VIEWS_CHECK_BAD_NAMES))

# VIEWS
views-check-lef:
	python3 tests/views/lef.py $(VIEWS_CHECK_FINAL)/$(DESIGN).def $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef \
	  $(VIEWS_CHECK_ORDER) doc/interface.rst

views-check-liberty-SS views-check-liberty-FF: views-check-liberty-%:
	$(VIEWS_CHECK_ENV) VIEWS_WORK=$(VIEWS_CHECK_DIR)/liberty python3 tests/views/liberty.py $*

views-check-sdc-func views-check-sdc-shift: views-check-sdc-%:
	$(VIEWS_CHECK_ENV) VIEWS_WORK=$(VIEWS_CHECK_DIR)/sdc python3 tests/views/sdc.py $*

views-check-netlist:
	python3 tests/views/netlist.py $(VIEWS_CHECK_VIEWS)/$(DESIGN).v $(VIEWS_CHECK_FINAL)/$(DESIGN).v \
	  $(foreach corner,SS FF,$(VIEWS_CHECK_VIEWS)/$(DESIGN)_$(corner).spef)

# BAD INPUTS
# Each builds bad inputs from the real views and expects its check to fail.
views-check-bad-lef:
	CHECK_WORK=$(VIEWS_CHECK_DIR)/lef_bad tests/views/lef_bad.sh $(VIEWS_CHECK_FINAL)/$(DESIGN).def \
	  $(VIEWS_CHECK_VIEWS)/$(DESIGN).lef $(VIEWS_CHECK_ORDER)

views-check-bad-liberty:
	$(VIEWS_CHECK_ENV) CHECK_WORK=$(VIEWS_CHECK_DIR)/liberty_bad tests/views/liberty_bad.sh $(VIEWS_CHECK_VIEWS)

views-check-bad-sdc:
	$(VIEWS_CHECK_ENV) CHECK_WORK=$(VIEWS_CHECK_DIR)/sdc_bad tests/views/sdc_bad.sh $(VIEWS_CHECK_VIEWS)

views-check-bad-netlist:
	CHECK_WORK=$(VIEWS_CHECK_DIR)/netlist_bad tests/views/netlist_bad.sh $(VIEWS_CHECK_VIEWS)/$(DESIGN).v \
	  $(VIEWS_CHECK_VIEWS)/$(DESIGN)_SS.spef
