# SETTINGS
BUILD ?= build/trf
DESIGN ?= trf
OUTLINE_PYTHON ?= $(or $(PYTHON_EXE),python3)
OUTLINE_DIR = $(BUILD)/final
OUTLINE_CHECK_DIR ?= $(BUILD)/checks

.PHONY: outline-check outline-check-bad

# SHAPES BEYOND THE DIE
# Every layer of the flattened GDS against the DEF's die.
outline-check: $(OUTLINE_DIR)/$(DESIGN).gds $(OUTLINE_DIR)/$(DESIGN).def
	@mkdir -p $(OUTLINE_CHECK_DIR)
	$(OUTLINE_PYTHON) tests/outline/outline_check.py $^ > $(OUTLINE_CHECK_DIR)/outline.rpt; status=$$?; \
	  cat $(OUTLINE_CHECK_DIR)/outline.rpt; exit $$status

outline-check-bad: $(OUTLINE_DIR)/$(DESIGN).gds $(OUTLINE_DIR)/$(DESIGN).def
	PYTHON_EXE=$(OUTLINE_PYTHON) CHECK_WORK=$(OUTLINE_CHECK_DIR)/outline_bad tests/outline/outline_check_bad.sh $^
