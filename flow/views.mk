# SETTINGS
DESIGN ?= trf
BUILD ?= build/$(DESIGN)
FLOW_BUILD ?= $(BUILD)
export FLOW_BUILD
FINAL_DIR ?= $(FLOW_BUILD)/final
FLOW_SETTINGS ?= flow/settings.tcl
SDC_FUNC ?= constraints/$(DESIGN)_func.sdc
SDC_SHIFT ?= constraints/$(DESIGN)_shift.sdc
SDC_COMMON = constraints/$(DESIGN)_common.sdc
SDC_VIEWS ?= constraints/$(DESIGN)_views.sdc

VIEWS_DIR = $(FLOW_BUILD)/views
VIEWS_THREADS = 4
VIEW_CORNERS = SS FF
VIEW_MODES = func shift
VIEWS = $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)

ifndef stamp
define stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

# ROUTED DESIGN
# The last stage writes the final database and parasitics beside the DEF.
FINAL_STAGE ?= eco
$(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef: $(FLOW_BUILD)/$(FINAL_STAGE)/$(DESIGN).odb
	@test -f $@ || { echo "$@ was not written by the $(FINAL_STAGE) stage"; exit 1; }

# VIEW INPUTS
$(VIEWS_DIR)/lef.sha256: flow/views_lef.tcl $(FLOW_SETTINGS) $(FINAL_DIR)/$(DESIGN).def FORCE
	$(stamp)
$(VIEWS_DIR)/lib.sha256: flow/views_lib.tcl $(FLOW_SETTINGS) $(SDC_VIEWS) $(SDC_FUNC) $(SDC_COMMON) \
  $(FINAL_DIR)/$(DESIGN).odb $(FINAL_DIR)/$(DESIGN).spef FORCE
	$(stamp)
$(VIEWS_DIR)/sdc.sha256: flow/views_sdc.tcl $(FLOW_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT) $(SDC_COMMON) \
  $(FINAL_DIR)/$(DESIGN).v $(FINAL_DIR)/$(DESIGN).spef FORCE
	$(stamp)

# VIEWS
# Every session runs at VIEWS_THREADS, and the sessions run one after
# another.
$(VIEWS_DIR)/%: PNR_THREADS = $(VIEWS_THREADS)

# Arguments: environment of the session, script, log.
define view_run
@rm -f $@
@start=$$(date +%s); $(1) $(PNR) $(2) > $(3) 2>&1 || { tail -n 20 $(3); exit 1; }; \
  echo "$(@F) took $$(( $$(date +%s) - start )) s"
@test -s $@ || { echo "$@ was not written"; exit 1; }
endef

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/pin_order.txt &: $(VIEWS_DIR)/lef.sha256
	@rm -f $(VIEWS_DIR)/pin_order.txt
	$(call view_run,,flow/views_lef.tcl,$(VIEWS_DIR)/lef.log)
	@test -s $(VIEWS_DIR)/pin_order.txt || { echo "$(VIEWS_DIR)/pin_order.txt was not written"; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/lib.sha256
	$(call view_run,VIEW_CORNER=$*,flow/views_lib.tcl,$(VIEWS_DIR)/lib_$*.log)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/sdc.sha256
	$(call view_run,VIEW_MODE=$*,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$*.log)

# The platform has one set of extraction rules, so both corners take the
# same parasitics.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).spef
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).v
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	cp $< $@

.PHONY: views
.NOTPARALLEL: views
views: $(VIEWS)

FORCE:
