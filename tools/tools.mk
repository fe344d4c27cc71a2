# ----------------------------------------------------------------------
# tools.mk : commands of the synthesis, layout and check tools
# ----------------------------------------------------------------------

# ======================================================================
# Programs
# ======================================================================
SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck
IMAGE_TOOL  := openroad
GDS_TOOL    := klayout
SIGNOFF     := signoff

# ======================================================================
# Synthesis
# ======================================================================
SYNTH_SCRIPT := tools/synth.tcl

# The script reads its inputs from the environment
define run_synthesis
	DESIGN_TOP='$(DESIGN_TOP)' \
	RTL_FILE_LIST='$(RTL_FILE_LIST)' \
	SYNTH_SDC='$(SDC_FUNC)' \
	SYNTH_NETLIST='$(1)' \
	SYNTH_STAGES='$(2)' \
	SYNTH_HINTS='$(3)' \
	SYNTH_THREADS='$(SYNTH_THREADS)' \
	LIB_FILES_SLOW='$(LIB_FILES_SLOW)' \
	MACRO_LIB_FILES='$(MACRO_LIB_FILES)' \
	DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	SIGNOFF_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	$(SYNTH_TOOL) --run-record $(4) $(SYNTH_SCRIPT)
endef

# ======================================================================
# Layout
# ======================================================================
# One stage a session; the stage script and its settings come from flow/
define run_layout_stage
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -no_init -log $(2) flow/tcl/$(1).tcl > /dev/null 2>&1
endef

# ======================================================================
# Equivalence
# ======================================================================
EQUIV_JOB_WRITER := tools/equiv.py

define run_layout_script
	$(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit -no_init $(1)
endef

# Netlist, hints and the folder of the check
define run_equivalence
	python3 $(EQUIV_JOB_WRITER) --netlist $(1) --hints $(2) --work $(3) \
		--top $(DESIGN_TOP) --file-list $(RTL_FILE_LIST) \
		--libs '$(LIB_FILES_SLOW) $(MACRO_LIB_FILES)'
endef

# Netlist, the netlist it is compared against and the folder of the check;
# run_stitched_equivalence compares a stitched netlist with one without chains
define run_stitched_equivalence
	python3 $(EQUIV_JOB_WRITER) --netlist $(1) --golden-netlist $(2) --work $(3) --strip-scan \
		--top $(DESIGN_TOP) --libs '$(LIB_FILES_SLOW) $(MACRO_LIB_FILES)' --threads 4 --wall 1800
endef

define run_netlist_equivalence
	python3 $(EQUIV_JOB_WRITER) --netlist $(1) --golden-netlist $(2) --work $(3) \
		--top $(DESIGN_TOP) --libs '$(LIB_FILES_SLOW) $(MACRO_LIB_FILES)'
endef
