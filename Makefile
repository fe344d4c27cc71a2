# ----------------------------------------------------------------------
# Makefile : build, layout and checks of the qzpe block
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

include flow/settings.mk
include tools/tools.mk

BUILD_DIR ?= build/qzpe
STAGE_INPUTS := python3 scripts/stage_inputs.py

RTL_FILES := $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' $(RTL_FILE_LIST))
FLOW_TCL  := $(wildcard flow/tcl/*.tcl)

export BUILD_DIR

.PHONY: all synth floorplan place cts route final gds views eco ci clean FORCE
.DELETE_ON_ERROR:

all: gds views

# ======================================================================
# Synthesis
# ======================================================================
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.inputs: FORCE
	@$(STAGE_INPUTS) $@ $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) flow/settings.mk

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	rm -rf $(BUILD_DIR)/synth_stages $(BUILD_DIR)/synth_hints $(BUILD_DIR)/synth.record.json
	$(call run_synthesis,$@,$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/synth_hints,$(BUILD_DIR)/synth.record.json) \
		> $(BUILD_DIR)/synth.log 2>&1 || (tail -30 $(BUILD_DIR)/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(BUILD_DIR)/synth.log || true

FORCE:

clean:
	rm -rf $(BUILD_DIR)
