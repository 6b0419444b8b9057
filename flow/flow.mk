# SETTINGS
DESIGN ?= trf
BUILD ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
PNR ?= openroad -no_init -no_splash -exit
IMAGE_TOOL ?= openroad -no_init -no_splash -exit
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

FLOW_BUILD = $(BUILD)
FLOW_STAGES = floorplan pdn pins scan spares gplace clone stitch dplace cts grt drt finish eco
# A grade's own settings, if it has any, are read after the common ones.
GRADE ?= trf
FLOW_GRADE_SETTINGS = $(wildcard flow/settings_$(GRADE).tcl)
FLOW_SETTINGS = flow/settings.tcl $(FLOW_GRADE_SETTINGS)
FINAL_DIR = $(FLOW_BUILD)/final

# LAYOUT SOURCE
# Every level runs every stage on this RTL. The metal-only change of release
# 1.3.1 (eco/, flow/metal_eco.tcl) is no longer built.
FINAL_STAGE ?= eco
STAGE_BUILD = $(FLOW_BUILD)

# A derivative's west pin order comes from trf's committed LEF.
PIN_REFERENCE_trf-dense = views/trf.lef

export FLOW_BUILD
export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC = $(SDC_FUNC)
export FLOW_VIEWS_SDC = $(SDC_VIEWS)
export FLOW_GRADE_SETTINGS

ifndef stamp
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

# STAGE INPUTS
# A stage is redone when the content of its script, the settings or the
# previous stage's database changes.
$(FLOW_BUILD)/floorplan/inputs.sha256: flow/floorplan.tcl $(FLOW_SETTINGS) $(SYNTH_NETLIST) FORCE
	$(stamp)
$(FLOW_BUILD)/pdn/inputs.sha256: flow/pdn.tcl flow/bumps.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/floorplan/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/pins/inputs.sha256: flow/pins.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/pdn/$(DESIGN).odb \
  $(PIN_REFERENCE_$(GRADE)) FORCE
	$(stamp)
$(FLOW_BUILD)/scan/inputs.sha256: flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/pins/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/spares/inputs.sha256: flow/spares.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/scan/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/gplace/inputs.sha256: flow/gplace.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/spares/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/clone/inputs.sha256: flow/clone.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/gplace/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/stitch/inputs.sha256: flow/stitch.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/clone/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/dplace/inputs.sha256: flow/dplace.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/stitch/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/cts/inputs.sha256: flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/dplace/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/grt/inputs.sha256: flow/grt.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/cts/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/drt/inputs.sha256: flow/drt.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/grt/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/finish/inputs.sha256: flow/finish.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/drt/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/eco/inputs.sha256: flow/eco.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/finish/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/gds/inputs.sha256: flow/gds.py $(FINAL_DIR)/$(DESIGN).def FORCE
	$(stamp)

# STAGES
$(FLOW_BUILD)/%/$(DESIGN).odb: PNR_THREADS = 8
$(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/$(stage)/$(DESIGN).odb): $(FLOW_BUILD)/%/$(DESIGN).odb: $(FLOW_BUILD)/%/inputs.sha256
	@rm -f $@
	@echo "$* started $$(date +%T)"
	@start=$$(date +%s); $(PNR) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }; \
	  echo "$* took $$(( $$(date +%s) - start )) s"

# The last stage writes the final database, DEF and netlist beside its own.
$(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v: $(FLOW_BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
	@test -f $@ || { echo "$@ was not written by the $(FINAL_STAGE) stage"; exit 1; }

# The SRAMs have no layout, so the merge keeps them as cells of their LEF
# pins.
$(FINAL_DIR)/$(DESIGN).gds: $(FLOW_BUILD)/gds/inputs.sha256
	@rm -f $@
	@echo "gds started $$(date +%T)"
	@start=$$(date +%s); $(GDS_PYTHON) flow/gds.py $(FINAL_DIR)/$(DESIGN).def $@ > $(FLOW_BUILD)/gds/gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_BUILD)/gds/gds.log; exit 1; }; \
	  echo "gds took $$(( $$(date +%s) - start )) s"

.PHONY: $(FLOW_STAGES) gds place route layout-image grt-image route-image floorplan-check \
  flow-check
$(FLOW_STAGES): %: $(FLOW_BUILD)/%/$(DESIGN).odb
place: dplace
gds: $(FINAL_DIR)/$(DESIGN).gds
route: $(FINAL_DIR)/$(DESIGN).def $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).gds

# PICTURES
# The placer draws none, so the pictures come from OpenROAD's viewer, read
# from the DEF.
$(STAGE_BUILD)/dplace/$(DESIGN).png: flow/image.tcl $(STAGE_BUILD)/dplace/$(DESIGN).odb
	IMAGE_STAGE=dplace FLOW_BUILD=$(STAGE_BUILD) QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image.tcl > $(STAGE_BUILD)/dplace/image.log 2>&1 || { tail -n 20 $(STAGE_BUILD)/dplace/image.log; exit 1; }
layout-image: $(STAGE_BUILD)/dplace/$(DESIGN).png

# After global routing, with the router's congestion map beside the picture.
$(FLOW_BUILD)/grt/$(DESIGN).png: flow/image.tcl $(FLOW_BUILD)/grt/$(DESIGN).odb
	IMAGE_STAGE=grt QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image.tcl > $(FLOW_BUILD)/grt/image.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/grt/image.log; exit 1; }
grt-image: $(FLOW_BUILD)/grt/$(DESIGN).png

$(FINAL_DIR)/$(DESIGN).png: flow/image.tcl $(FINAL_DIR)/$(DESIGN).def
	IMAGE_STAGE=final IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image.tcl > $(FINAL_DIR)/image.log 2>&1 || { tail -n 20 $(FINAL_DIR)/image.log; exit 1; }
route-image: $(FINAL_DIR)/$(DESIGN).png

# CHECKS
floorplan-check: $(STAGE_BUILD)/dplace/$(DESIGN).odb
	CHECK_DEF=$(STAGE_BUILD)/dplace/$(DESIGN).def GRADE=$(GRADE) $(PNR) tests/floorplan_check.tcl
	PNR="$(PNR)" GRADE=$(GRADE) tests/floorplan_check_bad.sh $(STAGE_BUILD)/dplace/$(DESIGN).def

# The placed and the routed design, then the bad inputs that the check must
# reject.
flow-check: $(STAGE_BUILD)/dplace/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).def
	CHECK_STAGE=placed CHECK_DEF=$(STAGE_BUILD)/dplace/$(DESIGN).def $(PNR) tests/flow_check.tcl
	CHECK_STAGE=routed CHECK_DEF=$(FINAL_DIR)/$(DESIGN).def $(PNR) tests/flow_check.tcl
	PNR="$(PNR)" tests/flow_check_bad.sh $(STAGE_BUILD)/dplace/$(DESIGN).def

FORCE:
