# ----------------------------------------------------------------------
# Makefile : build, layout and checks of the qzpe block
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

include flow/settings.mk
include tools/tools.mk
include scripts/checks/checks.mk

BUILD_DIR ?= build/qzpe
STAGE_INPUTS := python3 scripts/stage_inputs.py

RTL_FILES := $(shell sed -e 's/\#.*//' -e '/^\s*$$/d' $(RTL_FILE_LIST))
FLOW_TCL  := $(wildcard flow/tcl/*.tcl)

export BUILD_DIR

.PHONY: all synth floorplan place cts route eco eco2 eco3 eco4 final gds picture density-picture gates-picture views signoff ci clean FORCE
.DELETE_ON_ERROR:

all: gds views picture

# ======================================================================
# Settings that each stage reads
# ======================================================================
# A stage is redone when one of its own settings changes, not when any
# line of the settings file does
VARS_kit       := PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES_SLOW MACRO_LIB_FILES RC_SCRIPT LAYOUT_THREADS
VARS_synth     := DESIGN_TOP RTL_FILE_LIST SDC_FUNC LIB_FILES_SLOW MACRO_LIB_FILES DONT_USE_CELLS SIGNOFF_SDC_DIR SYNTH_EFFORT
VARS_floorplan := $(VARS_kit) DIE_WIDTH DIE_HEIGHT CORE_MARGIN FROZEN_AREA CORE_UTILIZATION SITE_NAME MACRO_CHANNEL MACRO_HALO \
                  MACRO_TIER_GAP STRIP_SHARES TAP_CELL TAP_DISTANCE PIN_LAYER_EAST_WEST PIN_LAYER_NORTH_SOUTH PIN_TABLE \
                  RESERVED_EVERY RESERVED_PHASE RAIL_WIDTH STACK_STRAP_PITCH M7_STRAP_WIDTH M8_STRAP_WIDTH \
                  M8_STRAP_PITCH M8_STRAP_EDGE M9_STRAP_WIDTH M9_STRAP_PITCH
VARS_place     := $(VARS_kit) SCAN_CHAINS_CORE SCAN_CHAINS_FAB SCAN_EN_BUFFER PORT_BUFFER PAD_SITES PAD_PIN_COUNT PLACE_DENSITY \
                  ROUTE_LAYER_MIN ROUTE_LAYER_MAX ROUTE_CLOCK_MIN SLVT_SHARE_MAX
VARS_cts       := $(VARS_kit) PAD_SITES PAD_PIN_COUNT CTS_BUFFER CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_TRUNK_LAYERS \
                  GATE_SPLIT_SPAN GATE_SPLIT_LEAST SRAM_BRANCH_DELAY SRAM_STUB_DELAY SRAM_STUB_MAX SRAM_TAP_WINDOW SRAM_TAP_LEAVES \
                  SRAM_TAP_BUFFER SRAM_TAP_BUFFER_DELAY SRAM_TAP_BUFFER_COST SRAM_TAP_BUFFER_REACH SRAM_LEAF_FLAVOR SCAN_EN_SLEW_MARGIN \
                  SETUP_MARGIN REPAIR_EFFORT HOLD_MARGIN SHIFT_HOLD_MARGIN MACRO_HALO ROUTE_LAYER_MIN ROUTE_LAYER_MAX LIB_FILES_FAST
VARS_route     := $(VARS_kit) PAD_SITES PAD_PIN_COUNT CTS_TRUNK_LAYERS SETUP_MARGIN REPAIR_EFFORT HOLD_MARGIN ROUTE_LAYER_MIN ROUTE_LAYER_MAX RCX_RULES \
                  LIB_FILES_FAST
VARS_eco       := $(VARS_kit) $(VARS_route) SDC_SHIFT LIB_FILES_FAST FILL_CELLS ECO_HOLD_MARGIN ECO_SETUP_MARGIN ECO_SLEW_MARGIN
VARS_eco2      := $(VARS_eco)
VARS_eco3      := $(VARS_eco) SLEW_LIMIT GATE_SWAP_CELL
VARS_eco4      := $(VARS_eco) SLEW_LIMIT SRAM_TRIM_SKEW SRAM_TRIM_LATE SRAM_TRIM_FLAVORS REGISTER_TRIM_SPREAD
VARS_final     := $(VARS_kit) RCX_RULES

# ======================================================================
# Synthesis
# ======================================================================
synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.inputs: FORCE
	@$(STAGE_INPUTS) $@ $(RTL_FILE_LIST) $(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) \
		$(foreach name,$(VARS_synth),--var '$(name)=$($(name))')

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.inputs
	rm -rf $(BUILD_DIR)/synth_stages $(BUILD_DIR)/synth_hints $(BUILD_DIR)/synth.record.json
	$(call run_synthesis,$@,$(BUILD_DIR)/synth_stages,$(BUILD_DIR)/synth_hints,$(BUILD_DIR)/synth.record.json) \
		> $(BUILD_DIR)/synth.log 2>&1 || (tail -30 $(BUILD_DIR)/synth.log; exit 1)
	@grep -E "^(cells|area|registers|worst|total)" $(BUILD_DIR)/synth.log || true

FORCE:

clean:
	rm -rf $(BUILD_DIR)

# ======================================================================
# Layout stages
# ======================================================================
# Each stage starts from the saved result of the one before, and is
# redone when the content of its inputs changes
STAGE_floorplan := 1_floorplan
STAGE_place     := 2_place
STAGE_cts       := 3_cts
STAGE_route     := 4_route
STAGE_eco       := 5_eco
STAGE_eco2      := 5_eco_2
STAGE_eco3      := 5_eco_3
STAGE_eco4      := 5_eco_4
STAGE_final     := 6_final

INPUT_floorplan := $(BUILD_DIR)/synth.v
INPUT_place     := $(BUILD_DIR)/1_floorplan.odb
INPUT_cts       := $(BUILD_DIR)/2_place.odb
INPUT_route     := $(BUILD_DIR)/3_cts.odb
INPUT_eco       := $(BUILD_DIR)/4_route.odb
INPUT_eco2      := $(BUILD_DIR)/5_eco.odb
INPUT_eco3      := $(BUILD_DIR)/5_eco_2.odb
INPUT_eco4      := $(BUILD_DIR)/5_eco_3.odb
INPUT_final     := $(BUILD_DIR)/5_eco_4.odb

SCRIPTS_floorplan := flow/tcl/floorplan.tcl flow/tcl/tracks.tcl flow/tcl/reserve.tcl flow/tcl/macros.tcl \
                     flow/tcl/pins.tcl flow/pins.tsv flow/tcl/pdn.tcl flow/tcl/scan_swap.tcl
SCRIPTS_place     := flow/tcl/place.tcl flow/tcl/scan_stitch.tcl flow/tcl/report.tcl $(SDC_FUNC)
SCRIPTS_cts       := flow/tcl/cts.tcl flow/tcl/gate_split.tcl flow/tcl/scan_order.tcl flow/tcl/hold_shift.tcl flow/tcl/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
SCRIPTS_route     := flow/tcl/route.tcl flow/tcl/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
SCRIPTS_eco       := flow/tcl/eco.tcl flow/tcl/report.tcl $(SDC_FUNC) $(SDC_SHIFT)
SCRIPTS_eco2      := flow/tcl/eco2.tcl $(SCRIPTS_eco)
SCRIPTS_eco3      := flow/tcl/eco3.tcl flow/tcl/gate_swap.tcl $(SCRIPTS_eco)
SCRIPTS_eco4      := flow/tcl/eco4.tcl flow/tcl/clock_trim.tcl $(SCRIPTS_eco)
SCRIPTS_final     := flow/tcl/final.tcl flow/tcl/report.tcl $(SDC_FUNC)

define layout_stage
$(1): $(BUILD_DIR)/$(STAGE_$(1)).odb

$(BUILD_DIR)/$(STAGE_$(1)).inputs: FORCE
	@$$(STAGE_INPUTS) $$@ $(INPUT_$(1)) $(SCRIPTS_$(1)) flow/tcl/setup.tcl tools/route_markers.tcl tools/layout_steps.tcl \
		$$(foreach name,$(VARS_$(1)),--var '$$(name)=$$($$(name))')

$(BUILD_DIR)/$(STAGE_$(1)).odb: $(INPUT_$(1)) $(BUILD_DIR)/$(STAGE_$(1)).inputs
	$$(call run_layout_stage,$(1),$(BUILD_DIR)/$(STAGE_$(1)).log) || (tail -40 $(BUILD_DIR)/$(STAGE_$(1)).log; exit 1)
	$(if $(SHIFT_HOLD_$(1)),HOLD_INPUT=$(SHIFT_HOLD_$(1)) HOLD_OUTPUT=$(STAGE_$(1)) \
		$$(call run_layout_stage,hold_shift,$(BUILD_DIR)/$(STAGE_$(1))_shift.log) || (tail -40 $(BUILD_DIR)/$(STAGE_$(1))_shift.log; exit 1))
endef

# Stages whose functional result gets a second session for shift hold
SHIFT_HOLD_cts := 3_cts_func

$(foreach stage,floorplan place cts route eco eco2 eco3 eco4 final,$(eval $(call layout_stage,$(stage))))

# ======================================================================
# Hand-off views
# ======================================================================
# Every view comes from the final layout. The abstract and the netlist
# come from one session, each timing model and its SPEF from a session
# of its own corner, and each mode's SDC from a session at the slow one.
# To build them from a copied database alone: make -o build/qzpe/6_final.odb views
VIEWS_DIR    := $(BUILD_DIR)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift

export VIEWS_DIR

VIEW_FILES := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).spef) \
              $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_TOP)_$(mode).sdc)

views: $(BUILD_DIR)/final.gds $(VIEW_FILES) $(VIEWS_DIR)/readback.log

$(VIEWS_DIR)/$(DESIGN_TOP).lef $(VIEWS_DIR)/$(DESIGN_TOP).v &: $(BUILD_DIR)/6_final.odb flow/tcl/views_abstract.tcl $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	$(call run_layout_stage,views_abstract,$(VIEWS_DIR)/abstract.log) || (tail -20 $(VIEWS_DIR)/abstract.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.lib $(VIEWS_DIR)/$(DESIGN_TOP)_%.spef: $(BUILD_DIR)/6_final.odb flow/tcl/views.tcl $(SDC_FUNC)
	@mkdir -p $(VIEWS_DIR)
	VIEW_CORNER=$* $(call run_layout_stage,views,$(VIEWS_DIR)/timing_$*.log) || (tail -20 $(VIEWS_DIR)/timing_$*.log; exit 1)

$(VIEWS_DIR)/$(DESIGN_TOP)_%.sdc: $(VIEWS_DIR)/$(DESIGN_TOP)_slow.spef flow/tcl/views_sdc.tcl $(SDC_FUNC) $(SDC_SHIFT)
	VIEW_MODE=$* $(call run_layout_stage,views_sdc,$(VIEWS_DIR)/sdc_$*.log) || (tail -20 $(VIEWS_DIR)/sdc_$*.log; exit 1)

# The abstract read into a fresh database, with the kit's technology only
$(VIEWS_DIR)/readback.log: $(VIEWS_DIR)/$(DESIGN_TOP).lef flow/tcl/views_readback.tcl
	$(call run_layout_stage,views_readback,$@.partial) || (tail -20 $@.partial; exit 1)
	mv $@.partial $@

# The committed abstract and timing models, renewed from the last build
COMMITTED_VIEWS := $(VIEWS_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_TOP)_$(corner).lib)

.PHONY: update-views
update-views: views
	cp $(COMMITTED_VIEWS) views/

# Release 2.0 keeps the slot of release 1.1 on the chip, so its abstract
# must keep that outline, every pin and the pin order. The target reads
# the abstract as it stands and builds nothing, since a new checkout
# would redo the whole layout; build it first with make views.
COMPARE_ABSTRACT_REF ?= $(VIEWS_DIR)/release_1_1.lef

$(VIEWS_DIR)/release_1_1.lef:
	@mkdir -p $(@D)
	git show 31b626e:views/eco1/qzpe.lef > $@

.PHONY: compare-abstract
compare-abstract: $(COMPARE_ABSTRACT_REF)
	python3 scripts/compare_abstract.py --self-test $(COMPARE_ABSTRACT_REF) $(VIEWS_DIR)/$(DESIGN_TOP).lef

# ======================================================================
# Equivalence
# ======================================================================
# The netlist after the last repair round is proved in two steps, the placed
# netlist against the RTL and then the repaired one against the placed. The
# clock tree copies clock gates, and a routed netlist against the RTL found
# no answer in 18 minutes.
EQUIV_NETLIST ?= $(BUILD_DIR)/5_eco_4.v
EQUIV_PLACED  ?= $(BUILD_DIR)/2_place.v

.PHONY: equiv
equiv: $(EQUIV_PLACED) $(EQUIV_NETLIST)
	$(call run_equivalence,$(EQUIV_PLACED),$(BUILD_DIR)/synth_hints,$(BUILD_DIR)/equiv)
	$(call run_netlist_equivalence,$(EQUIV_NETLIST),$(EQUIV_PLACED),$(BUILD_DIR)/equiv_layout)

# The synthesized netlist against the RTL
.PHONY: equiv-synth
equiv-synth: $(BUILD_DIR)/synth.v
	/usr/bin/time -f "equiv: %e s" $(call run_equivalence,$(BUILD_DIR)/synth.v,$(BUILD_DIR)/synth_hints,$(BUILD_DIR)/equiv_synth)

# ======================================================================
# Checks
# ======================================================================
CHECK_DEF ?= $(BUILD_DIR)/2_place.def

.PHONY: check-floorplan
check-floorplan: $(CHECK_DEF)
	python3 scripts/check_floorplan.py $(CHECK_DEF) --settings flow/settings.mk --self-test \
		$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef))

# Markers of the first detailed route and of each repair round, and the
# slack of the routed layout after the rounds
CHECK_ROUTE_STAGE ?= 5_eco_4
CHECK_ROUTE_LOGS  ?= $(foreach stage,4_route 5_eco 5_eco_2 5_eco_3 5_eco_4,$(BUILD_DIR)/$(stage).log)

.PHONY: check-route
check-route: $(BUILD_DIR)/$(CHECK_ROUTE_STAGE).odb
	python3 scripts/check_route.py --log $(CHECK_ROUTE_LOGS) --scenes $(BUILD_DIR)/$(CHECK_ROUTE_STAGE).scenes

# Every bench case at the 1.4 GHz bin's core clock. BENCH_SLOW_CASES
# points the bench at another case folder.
BENCH_SLOW_PERIOD_NS := 0.714
BENCH_SLOW_DIR       := build/bench_0714
BENCH_SLOW_CASES     ?= tests/cases
BENCH_SLOW_JOBS      := 4
BENCH_SLOW_TIMEOUT   := 300
BENCH_MODELS          = $(CHECK_MACRO_MODELS) $(CHECK_CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-slow-bin
bench-slow-bin:
	python3 scripts/bench_period.py --period-ns $(BENCH_SLOW_PERIOD_NS) --work $(BENCH_SLOW_DIR) \
		--cases $(BENCH_SLOW_CASES) --models $(BENCH_MODELS) --jobs $(BENCH_SLOW_JOBS) --timeout $(BENCH_SLOW_TIMEOUT) \
		--build-command '$(CHECK_BENCH_BUILD)' --run-command '$(CHECK_BENCH_RUN)'

ci:
	python3 scripts/run_ci.py

# A script of one's own in the layout tool, with the flow's settings
.PHONY: layout-script
layout-script:
	$(call run_layout_script,$(SCRIPT))

# ======================================================================
# GDS
# ======================================================================
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/6_final.odb scripts/merge_gds.py
	$(GDS_TOOL) -zz -r scripts/merge_gds.py -rd def_file=$(BUILD_DIR)/final.def -rd gds=$@ \
		-rd tech=$(GDS_LAYER_MAP) -rd cells='$(CELL_GDS)' -rd lefs='$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)'

# ======================================================================
# Sign-off
# ======================================================================
# Every stage to GDS with the repair round, the sign-off run on that
# layout, then the own checks and the abstract against release 1.1's,
# which run even when sign-off fails
# SIGNOFF_ARGS can add the job count and --record
signoff:
	$(MAKE) gds views picture gates-picture
	status=0; \
	$(SIGNOFF) run signoff/qzpe.toml -D build=$(BUILD_DIR) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) compare-abstract || status=1; \
	exit $$status

# ======================================================================
# Picture
# ======================================================================
picture: $(BUILD_DIR)/layout.png

IMAGE_RESOLUTION := 0.25
IMAGE_HIDE       := Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M7 Layers/M8 Layers/M9 \
                    Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V6 Layers/V7 Layers/V8 \
                    Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell} \
                    Tracks/Pref {Tracks/Non Pref}

# The final layout with cells, macros and the clock nets on M5 and M6;
# signal wires, fill and the grid would hide the rest
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/6_final.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		IMAGE_HIDE='$(IMAGE_HIDE)' QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -no_init -exit $(IMAGE_ARGS) scripts/layout_image.tcl

# Placement density of the same layout as a heat map over the cells
DENSITY_HIDE := $(IMAGE_HIDE) Layers/M5 Layers/M6 Layers/V5 Nets/Clock
DENSITY_SHOW := {Heat Maps/Placement Density}

density-picture: $(BUILD_DIR)/density.png

$(BUILD_DIR)/density.png: $(BUILD_DIR)/6_final.odb scripts/layout_image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$(abspath $@) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		IMAGE_HIDE='$(DENSITY_HIDE)' IMAGE_SHOW='$(DENSITY_SHOW)' QT_QPA_PLATFORM=offscreen \
		$(IMAGE_TOOL) -no_init -exit $(IMAGE_ARGS) scripts/layout_image.tcl

# Each SRAM's clock gate and leaf buffer, highlighted over the whole die
# and over one macro group. Highlights need the viewer, which runs
# without a window; the script ends it.
GATES_HIDE := $(DENSITY_HIDE) {Instances/StdCells/Buffers/Inverters/Timing opt.} Instances/StdCells/Buffers/Inverters/Netlist \
              Instances/StdCells/Combinational Instances/StdCells/Sequential {Instances/StdCells/Clock tree/Buffer/Inverter} \
              {Instances/StdCells/Clock tree/Clock gate} {Instances/StdCells/Level shifter} Instances/Physical/Welltap \
              Instances/Physical/Endcap {Instances/Physical/Tie high/low} Instances/Physical/Antenna Instances/Physical/Other
GATES_ZOOM_MACROS := u_block_buf.g_bank[1] u_block_buf.g_bank[2]
GATES_ZOOM_WIDTH  := 1400

gates-picture: $(BUILD_DIR)/sram_gates.png

$(BUILD_DIR)/sram_gates.png $(BUILD_DIR)/sram_gates_zoom.png &: $(BUILD_DIR)/6_final.odb scripts/sram_gates_image.tcl
	IMAGE_DEF=$(BUILD_DIR)/final.def IMAGE_FILE=$(abspath $(BUILD_DIR)/sram_gates.png) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
		IMAGE_HIDE='$(GATES_HIDE)' IMAGE_ZOOM_FILE=$(abspath $(BUILD_DIR)/sram_gates_zoom.png) \
		IMAGE_ZOOM_MACROS='$(GATES_ZOOM_MACROS)' IMAGE_ZOOM_WIDTH=$(GATES_ZOOM_WIDTH) IMAGE_ZOOM_HIDE='$(DENSITY_HIDE)' \
		QT_QPA_PLATFORM=offscreen timeout 900 $(IMAGE_TOOL) -no_init -gui $(IMAGE_ARGS) scripts/sram_gates_image.tcl

# ======================================================================
# Timing by mode
# ======================================================================
# make timing TIME_STAGE=3_cts gives both modes at the slow corner
TIME_STAGE ?= 2_place

.PHONY: timing
timing: $(BUILD_DIR)/$(TIME_STAGE).odb
	for mode in func shift; do \
		TIME_STAGE=$(TIME_STAGE) TIME_MODE=$$mode $(call run_layout_stage,time_mode,$(BUILD_DIR)/timing_$(TIME_STAGE)_$$mode.log); \
		grep "^timing " $(BUILD_DIR)/timing_$(TIME_STAGE)_$$mode.log; \
	done

# ======================================================================
# Setup paths by class
# ======================================================================
# make path-classes TIME_STAGE=5_eco_4 lists the endpoints within
# PATH_SLACK_MAX ps of failing by path class, at the slow corner in func
PATH_SLACK_MAX ?= 100

.PHONY: path-classes
path-classes: $(BUILD_DIR)/$(TIME_STAGE).odb
	TIME_STAGE=$(TIME_STAGE) PATH_SLACK_MAX=$(PATH_SLACK_MAX) $(call run_layout_stage,path_classes,$(BUILD_DIR)/paths_$(TIME_STAGE).log)
	grep "^paths " $(BUILD_DIR)/paths_$(TIME_STAGE).log
	python3 scripts/path_classes.py $(BUILD_DIR)/paths_$(TIME_STAGE).json > $(BUILD_DIR)/paths_$(TIME_STAGE).txt
	cat $(BUILD_DIR)/paths_$(TIME_STAGE).txt
