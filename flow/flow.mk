# SETTINGS
DESIGN ?= trf
BUILD ?= build/$(DESIGN)
SYNTH_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
PNR ?= openroad -no_init -no_splash -exit
IMAGE_TOOL ?= openroad -no_init -no_splash -exit

FLOW_BUILD = $(BUILD)
FLOW_STAGES = floorplan pdn pins scan gplace clone stitch dplace
FLOW_SETTINGS = flow/settings.tcl

export FLOW_BUILD
export FLOW_NETLIST = $(SYNTH_NETLIST)
export FLOW_SDC = $(SDC_FUNC)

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
$(FLOW_BUILD)/pins/inputs.sha256: flow/pins.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/pdn/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/scan/inputs.sha256: flow/scan.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/pins/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/gplace/inputs.sha256: flow/gplace.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/scan/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/clone/inputs.sha256: flow/clone.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/gplace/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/stitch/inputs.sha256: flow/stitch.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/clone/$(DESIGN).odb FORCE
	$(stamp)
$(FLOW_BUILD)/dplace/inputs.sha256: flow/dplace.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(FLOW_BUILD)/stitch/$(DESIGN).odb FORCE
	$(stamp)

# STAGES
$(FLOW_BUILD)/%/$(DESIGN).odb: PNR_THREADS = 8
$(foreach stage,$(FLOW_STAGES),$(FLOW_BUILD)/$(stage)/$(DESIGN).odb): $(FLOW_BUILD)/%/$(DESIGN).odb: $(FLOW_BUILD)/%/inputs.sha256
	@rm -f $@
	@echo "$* started $$(date +%T)"
	@start=$$(date +%s); $(PNR) flow/$*.tcl > $(@D)/$*.log 2>&1 || { tail -n 20 $(@D)/$*.log; exit 1; }; \
	  echo "$* took $$(( $$(date +%s) - start )) s"

.PHONY: floorplan pdn pins scan gplace clone stitch dplace place layout-image floorplan-check
$(FLOW_STAGES): %: $(FLOW_BUILD)/%/$(DESIGN).odb
place: dplace

# PICTURES
# The placer draws none, so the pictures come from OpenROAD's viewer, read
# from the DEF.
$(FLOW_BUILD)/dplace/$(DESIGN).png: flow/image.tcl $(FLOW_BUILD)/dplace/$(DESIGN).odb
	IMAGE_STAGE=dplace QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) flow/image.tcl > $(FLOW_BUILD)/dplace/image.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/dplace/image.log; exit 1; }
layout-image: $(FLOW_BUILD)/dplace/$(DESIGN).png

# CHECKS
floorplan-check: $(FLOW_BUILD)/dplace/$(DESIGN).odb
	CHECK_DEF=$(FLOW_BUILD)/dplace/$(DESIGN).def $(PNR) tests/floorplan_check.tcl
	PNR="$(PNR)" tests/floorplan_check_bad.sh $(FLOW_BUILD)/dplace/$(DESIGN).def

FORCE:
