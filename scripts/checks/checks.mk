# ----------------------------------------------------------------------
# checks.mk : the project's own layout and simulation checks
# ----------------------------------------------------------------------

include tools/checks.mk

CHECKS_DIR   = scripts/checks
CHECKS_WORK ?= $(BUILD_DIR)/checks
CHECK_RUN    = python3

export CHECKS_WORK

# ======================================================================
# Targets of the specification
# ======================================================================
CHECK_INSERTION_PS      := 380
CHECK_SKEW_PS           := 60
CHECK_SLVT_PCT          := 35
CHECK_ASPECT            := 1.6
CHECK_ASPECT_TOL_PCT    := 0.5
CHECK_DIE_AREA_UM2      := 73100 74400
CHECK_UTILIZATION_PCT   := 62
CHECK_UTILIZATION_TOL   := 1
CHECK_PAD_SITES         := 1
CHECK_PAD_PIN_COUNT     := 5
CHECK_TRUNK_LAYERS      := M5 M6
CHECK_RESERVED_LAYERS   := M6 M7
CHECK_RESERVED_EVERY    := 4
CHECK_RESET_CYCLES      := 8

# The reserved track in each group of four is the flow's choice
CHECK_RESERVED_PHASE     = $(RESERVED_PHASE)

# Pin access reaches this far from a cell's outline
CHECK_ACCESS_MARGIN_UM  := 1.0

# ======================================================================
# Inputs
# ======================================================================
CHECK_CTS_DEF        ?= $(BUILD_DIR)/3_cts.def
CHECK_FINAL_DEF      ?= $(BUILD_DIR)/final.def
CHECK_FINAL_SPEF     ?= $(BUILD_DIR)/final.spef
CHECK_FINAL_NETLIST  ?= $(BUILD_DIR)/final.v
CHECK_FINAL_GDS      ?= $(BUILD_DIR)/final.gds
CHECK_SYNTH_NETLIST  ?= $(BUILD_DIR)/synth.v

CHECK_CELL_MODELS     = $(PLATFORM_DIR)/verilog/stdcell
CHECK_MACRO_MODELS    = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/verilog/$(macro).v)

CHECK_MODES           = func=$(SDC_FUNC) shift=$(SDC_SHIFT)
CHECK_CORNERS         = slow=LIB_FILES_SLOW typical=LIB_FILES_TYPICAL fast=LIB_FILES_FAST

# ======================================================================
# Arguments by check
# ======================================================================
SCAN_SHIFT_ARGS  = --top $(DESIGN_TOP) --chains $(shell expr $(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_FAB)) \
	--scan-in scan_in --scan-out scan_out --scan-enable scan_en --resets rst_core_n rst_fab_n \
	--clock-ports clk_core clk_fab --period-ps 5000 \
	--cell-models $(CHECK_CELL_MODELS) --flavors $(VT_FLAVORS) --macro-models $(CHECK_MACRO_MODELS) \
	--simulate '$(CHECK_SIMULATE)'

# Handshake inputs idle, data inputs unknown
RESET_STATE_ARGS = --top $(DESIGN_TOP) --cell-models $(CHECK_CELL_MODELS) --macro-models $(CHECK_MACRO_MODELS) \
	--core-clock clk_core --fab-clock clk_fab --core-period-ps 666 --fab-period-ps 1000 \
	--resets rst_core_n rst_fab_n --reset-cycles $(CHECK_RESET_CYCLES) --watch-cycles 32 \
	--low-inputs s_axis_tvalid m_axi_rvalid scan_en scan_in --high-inputs m_axis_tready m_axi_arready \
	--outputs s_axis_tready=clk_core m_axis_tvalid=clk_core m_axis_tlast=clk_core m_axis_tuser=clk_core \
	          m_axi_arvalid=clk_fab m_axi_rready=clk_fab \
	--simulate '$(CHECK_SIMULATE)' --assertion-pattern '$(CHECK_ASSERTION_PATTERN)'

CLOCK_ARGS       = --clock clk_core --clock-ports clk_core clk_fab \
	--mode $(CHECK_MODES) --corner $(CHECK_CORNERS) --layout-command '$(CHECK_LAYOUT_COMMAND)' \
	--signal-layers $(ROUTE_LAYER_MIN)-$(ROUTE_LAYER_MAX) --clock-layers $(firstword $(CTS_TRUNK_LAYERS))-$(lastword $(CTS_TRUNK_LAYERS))

CLOCK_TREE_ARGS  = $(CLOCK_ARGS) --insertion-limit $(CHECK_INSERTION_PS) --skew-limit $(CHECK_SKEW_PS)

OUTLINE_ARGS     = --aspect $(CHECK_ASPECT) --aspect-tolerance $(CHECK_ASPECT_TOL_PCT) --die-area $(CHECK_DIE_AREA_UM2) \
	--utilization $(CHECK_UTILIZATION_PCT) --utilization-tolerance $(CHECK_UTILIZATION_TOL)

TRUNK_ARGS       = --clock-ports clk_core clk_fab --layers $(CHECK_TRUNK_LAYERS) --access-margin $(CHECK_ACCESS_MARGIN_UM)
RESERVED_ARGS    = --layers $(CHECK_RESERVED_LAYERS) --every $(CHECK_RESERVED_EVERY) --phase $(CHECK_RESERVED_PHASE)
PADDING_ARGS     = --sites $(CHECK_PAD_SITES) --pin-count $(CHECK_PAD_PIN_COUNT)

# ======================================================================
# One target a check
# ======================================================================
# Each writes its lines to the terminal and to CHECKS_WORK/TARGET.txt,
# and fails as its script does
OWN_CHECKS := check-scan-shift check-reset-rtl check-reset-netlist check-clock-tree-cts check-clock-tree \
              check-clock-slew check-slvt check-outline check-padding check-clock-trunk check-reserved-tracks \
              check-m4-spacing

OWN_SELF_TESTS := $(addsuffix -self-test,$(filter-out check-reset-rtl,$(OWN_CHECKS)))

report_to = mkdir -p $(CHECKS_WORK); $(1) > $(CHECKS_WORK)/$(2).txt 2>&1; status=$$?; cat $(CHECKS_WORK)/$(2).txt; exit $$status

.PHONY: own-checks own-checks-self-test $(OWN_CHECKS) $(OWN_SELF_TESTS)

check-scan-shift:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/scan_shift.py $(SCAN_SHIFT_ARGS) \
		--netlist $(CHECK_FINAL_NETLIST) --work $(CHECKS_WORK)/scan_shift,$@)

check-reset-rtl:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/reset_state.py $(RESET_STATE_ARGS) \
		--rtl-files $(RTL_FILE_LIST) --work $(CHECKS_WORK)/reset_rtl,$@)

check-reset-netlist:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/reset_state.py $(RESET_STATE_ARGS) \
		--netlist $(CHECK_SYNTH_NETLIST) --flavors $(VT_FLAVORS) --work $(CHECKS_WORK)/reset_netlist,$@)

check-clock-tree-cts:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/clock_tree.py $(CLOCK_TREE_ARGS) \
		--layout cts --def $(CHECK_CTS_DEF) --work $(CHECKS_WORK)/clock_tree_cts,$@)

check-clock-tree:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/clock_tree.py $(CLOCK_TREE_ARGS) \
		--layout final --def $(CHECK_FINAL_DEF) --spef $(CHECK_FINAL_SPEF) --work $(CHECKS_WORK)/clock_tree,$@)

check-clock-slew:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/clock_slew.py $(CLOCK_ARGS) \
		--layout final --def $(CHECK_FINAL_DEF) --spef $(CHECK_FINAL_SPEF) --work $(CHECKS_WORK)/clock_slew,$@)

check-slvt:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/slvt_share.py --def $(CHECK_FINAL_DEF) --limit $(CHECK_SLVT_PCT),$@)

check-outline:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/outline.py --def $(CHECK_FINAL_DEF) $(OUTLINE_ARGS),$@)

check-padding:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/padding.py --def $(CHECK_FINAL_DEF) $(PADDING_ARGS),$@)

check-clock-trunk:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/clock_trunk.py --def $(CHECK_FINAL_DEF) $(TRUNK_ARGS),$@)

check-reserved-tracks:
	@$(call report_to,$(CHECK_RUN) $(CHECKS_DIR)/reserved_tracks.py --def $(CHECK_FINAL_DEF) $(RESERVED_ARGS),$@)

# Stands in for the sign-off deck's M4.S.2, which the sign-off command
# judges on macros drawn from their abstracts
check-m4-spacing:
	@$(call report_to,$(GDS_TOOL) -zz -r $(CHECKS_DIR)/m4_spacing.py -rd gds=$(CHECK_FINAL_GDS) -rd checks=$(CHECKS_DIR),$@)

# ======================================================================
# Self-tests
# ======================================================================
# Each check is shown to fail once on a broken copy of its input
check-scan-shift-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/scan_shift.py $(SCAN_SHIFT_ARGS) --netlist $(CHECK_FINAL_NETLIST) \
		--work $(CHECKS_WORK)/scan_shift --self-test

# The reset check breaks the netlist: its run on the RTL takes the same path
check-reset-netlist-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/reset_state.py $(RESET_STATE_ARGS) --netlist $(CHECK_SYNTH_NETLIST) \
		--flavors $(VT_FLAVORS) --work $(CHECKS_WORK)/reset_netlist --self-test

check-clock-tree-cts-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/clock_tree.py $(CLOCK_TREE_ARGS) --layout cts --def $(CHECK_CTS_DEF) \
		--work $(CHECKS_WORK)/clock_tree_cts --self-test

check-clock-tree-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/clock_tree.py $(CLOCK_TREE_ARGS) --layout final --def $(CHECK_FINAL_DEF) \
		--work $(CHECKS_WORK)/clock_tree --self-test

check-clock-slew-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/clock_slew.py $(CLOCK_ARGS) --layout final --def $(CHECK_FINAL_DEF) \
		--work $(CHECKS_WORK)/clock_slew --self-test

check-slvt-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/slvt_share.py --def $(CHECK_FINAL_DEF) --limit $(CHECK_SLVT_PCT) --self-test

check-outline-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/outline.py --def $(CHECK_FINAL_DEF) $(OUTLINE_ARGS) --self-test

check-padding-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/padding.py --def $(CHECK_FINAL_DEF) $(PADDING_ARGS) --self-test

check-clock-trunk-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/clock_trunk.py --def $(CHECK_FINAL_DEF) $(TRUNK_ARGS) --self-test

check-reserved-tracks-self-test:
	@$(CHECK_RUN) $(CHECKS_DIR)/reserved_tracks.py --def $(CHECK_FINAL_DEF) $(RESERVED_ARGS) --self-test

check-m4-spacing-self-test:
	@$(GDS_TOOL) -zz -r $(CHECKS_DIR)/m4_spacing.py -rd gds=$(CHECK_FINAL_GDS) -rd checks=$(CHECKS_DIR) -rd mode=self_test

# ======================================================================
# All checks
# ======================================================================
# Every check runs, and the target fails after the last if any failed
own-checks:
	@rm -f $(foreach check,$(OWN_CHECKS),$(CHECKS_WORK)/$(check).txt) $(CHECKS_WORK)/summary.txt; \
	failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	cat $(foreach check,$(OWN_CHECKS),$(CHECKS_WORK)/$(check).txt) > $(CHECKS_WORK)/summary.txt 2> /dev/null; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"

own-checks-self-test:
	@failed=""; \
	for test in $(OWN_SELF_TESTS); do \
		$(MAKE) --no-print-directory $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "self-tests passed"
