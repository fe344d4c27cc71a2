# ----------------------------------------------------------------------
# settings.mk : layout flow settings of qzpe, by stage
# ----------------------------------------------------------------------

# ======================================================================
# Design and kit
# ======================================================================
export DESIGN_TOP    := qzpe
export RTL_FILE_LIST := rtl/files.f
export SDC_FUNC      := flow/constraints/qzpe_func.sdc
export SDC_SHIFT     := flow/constraints/qzpe_shift.sdc

export PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export RC_SCRIPT     := $(PLATFORM_DIR)/setRC.tcl
export RCX_RULES     := $(PLATFORM_DIR)/rcx_patterns.rules
export GDS_LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

VT_FLAVORS := R L SL
VT_NAMES   := RVT LVT SLVT

export CELL_LEFS := $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
export CELL_GDS  := $(foreach flavor,$(VT_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# Liberty by corner: slow SS 0.63 V 100 C, typical TT, fast FF
cell_libs = $(foreach vt,$(VT_NAMES),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIB_FILES_SLOW    := $(strip $(call cell_libs,SS))
export LIB_FILES_TYPICAL := $(strip $(call cell_libs,TT))
export LIB_FILES_FAST    := $(strip $(call cell_libs,FF))

export MACRO_NAMES     := fakeram_256x128 fakeram_256x64
export MACRO_LEFS      := $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIB_FILES := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# ======================================================================
# Synthesis
# ======================================================================
# DFFHQx4 has no scan twin, SDF cells come in by the scan swap, and the
# fractional drive cells are kept out as in the platform's own settings
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*
export SIGNOFF_SDC_DIR := /opt/signoff
# High effort of the logic search took 72 s against 23 s at 666 ps, with
# 3.4% fewer cells (109,305) and 11.5 ps of routed setup slack against
# 10.0 ps at medium effort (trials R33 and R32)
export SYNTH_EFFORT    := high

# ======================================================================
# Floorplan
# ======================================================================
# Frozen outline: the die is 1.6:1 and its core holds the 44,590 um2 of
# routed cells and macros of the frozen design (R08) at 62%. Sizes are on
# the site grid (0.054 um) and the row pitch (0.27 um).
export DIE_WIDTH        := 344.736
export DIE_HEIGHT       := 215.46
export CORE_MARGIN      := 2.16
export FROZEN_AREA      := 44590
export CORE_UTILIZATION := 0.62
export SITE_NAME        := asap7sc7p5t

# Macro columns: pair channel and the shares of the logic strips
export MACRO_CHANNEL    := 15.0
export MACRO_HALO       := 1.08
export MACRO_TIER_GAP   := 0.288
# Shares of the logic width, so that each strip holds the cell area that
# the routed layout of R08 placed there at the same density, about 43%
# (1,121, 9,733 and 3,680 um2). The input strip keeps room for the west
# pin edge of the block buffer's first column.
export STRIP_SHARES     := input 0.10 core 0.65 output 0.25

export TAP_CELL         := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE     := 25

# ======================================================================
# Pins
# ======================================================================
export PIN_LAYER_EAST_WEST   := M4
export PIN_LAYER_NORTH_SOUTH := M5
# Every signal pin at its place in release 1.1's abstract
export PIN_TABLE             := flow/pins.tsv

# ======================================================================
# Power grid and reserved tracks
# ======================================================================
# Every fourth M6 and M7 track belongs to the chip's feedthrough routes
export RESERVED_LAYERS       := M6 M7
export RESERVED_EVERY        := 4
export RESERVED_PHASE        := 0

export RAIL_WIDTH            := 0.018
export STACK_STRAP_PITCH     := 5.12
export M7_STRAP_WIDTH        := 0.032
export M8_STRAP_WIDTH        := 1.6
export M8_STRAP_PITCH        := 12.0
export M8_STRAP_EDGE         := 1.2
export M9_STRAP_WIDTH        := 1.6
export M9_STRAP_PITCH        := 12.0

# ======================================================================
# Scan
# ======================================================================
export SCAN_CHAINS_CORE := 16
export SCAN_CHAINS_FAB  := 2
export SCAN_EN_BUFFER   := BUFx4_ASAP7_75t_R
# Slew margin, in percent of the limit, of the repair after the tree,
# which builds the scan enable tree out to the gate copies
export SCAN_EN_SLEW_MARGIN := 20

# The buffer on each port that switches; left to choose, the placer takes
# a hold delay cell
export PORT_BUFFER      := BUFx4_ASAP7_75t_R
export PAD_SITES        := 1
export PAD_PIN_COUNT    := 5

# ======================================================================
# Placement
# ======================================================================
export PLACE_DENSITY    := 0.70
export SLVT_SHARE_MAX   := 0.35

# ======================================================================
# Clock tree
# ======================================================================
export CTS_BUFFER       := BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUFFER  := BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW     := 60
export CTS_MAX_LATENCY  := 380
export CTS_TRUNK_LAYERS := M5 M6
# Clock gates are split into copies for groups of flops within this span
# in um, of at least this many flops each
export GATE_SPLIT_SPAN  := 50
export GATE_SPLIT_LEAST := 16
# Each SRAM's clock gate is clocked from a net above one of the nearest
# register leaves, chosen so that its estimated arrival at the macro's pin
# comes nearest the median register arrival, each um of wire to the gate
# on that net beyond SRAM_STUB_MAX counting as a ps of error
# (flow/tcl/cts.tcl). Gate and leaf buffer took 66 to 82 ps at the slow
# corner in trials R19 to R21, and a wire about 0.7 ps a micron (R21). A
# fixed level failed: one level above the leaf put the macro pins last,
# with 68.8 ps of routed skew (R19), and two levels went wrong where a
# leaf buffer drives another (100.5 ps, R21). A window around the median,
# a tight wire bound and a tap buffer on the way to the gate were tried in
# R23 and gave more skew, so the window is 0 and the tap buffer (a cell
# name, with its delay, cost and reach) is left empty.
export SRAM_BRANCH_DELAY     := 72
export SRAM_STUB_DELAY       := 0.7
export SRAM_STUB_MAX         := 25
export SRAM_TAP_WINDOW       := 0
export SRAM_TAP_LEAVES       := 24
export SRAM_TAP_BUFFER       :=
export SRAM_TAP_BUFFER_DELAY := 25
export SRAM_TAP_BUFFER_COST  := 3
export SRAM_TAP_BUFFER_REACH := 25
# The leaf buffers are built in LVT, the middle flavor, so that the
# closing round can move a branch earlier as well as later. In trial R33,
# with SLVT leaf buffers, 8 of the 18 pins came over 50 ps before the
# latest register and none after it.
export SRAM_LEAF_FLAVOR      := L

# ======================================================================
# Timing repair
# ======================================================================
export SETUP_MARGIN     := 0.0

# Setup repair at high effort, in the tree stage, at global route and in
# the routed rounds. With the RTL of release 3.1 the normal effort left
# 26.3 ps of setup missed after the closing round, at 312 endpoints
# in 15 classes (R41), and high effort 4.4 ps, at four gate enables (R43).
export REPAIR_EFFORT    := high

# Hold margins, in ps, of the repairs after the tree, at global route and
# on the routed layout. Over 13,000 chain links meet hold at the fast
# corner with less than 20 ps in hand, so each picosecond of margin costs
# buffers by the thousand. The routed repair times every mode and corner
# as sign-off does, and its figure matched sign-off's to 0.1 ps (R05), so
# a small margin stands for the rest.
export HOLD_MARGIN       := 3
export SHIFT_HOLD_MARGIN := 3
export ECO_HOLD_MARGIN   := 3

# Setup slack, in ps, that the routed repair aims for: the nets that it
# routes again came out 9.7 ps slower than its global-route estimate (R07)
export ECO_SETUP_MARGIN  := 10

# Slew margin, in percent of the limit, of the routed repair. The nets
# that it changes are routed again after it, and on 959fc79 a slew buffer
# of the first round ended at 323.8 ps after its detailed route, over the
# 320 ps limit that the repair had met on the global route.
export ECO_SLEW_MARGIN   := 10

# Sign-off's slew limit in ps, which the slew round holds at every pin
export SLEW_LIMIT        := 320

# The closing round gives a macro's leaf buffer the first slower flavor
# that brings its clock pin within SRAM_TRIM_SKEW ps of the latest
# register of its clock, or the first faster one that brings it within
# SRAM_TRIM_LATE ps after it, with the mode's derates
# (flow/tcl/clock_trim.tcl). The project's skew limit is 60 ps without
# derates, and the registers alone spread over about 47 ps, so a pin may
# lie about 13 ps after the latest register. On R27's layout a BUFx12
# leaf buffer gave 6.3 ps more delay as LVT and 16.9 ps as RVT than as
# SLVT at the slow corner.
export SRAM_TRIM_SKEW    := 50
export SRAM_TRIM_LATE    := 10
export SRAM_TRIM_FLAVORS := SL L R
# The register branches of clk_core are trimmed in the same flavors to a
# spread of REGISTER_TRIM_SPREAD ps with the mode's derates, about 54 ps
# without them, against the project's skew limit of 60 ps. At 666 ps the
# setup repairs left the registers of R33 over 63.5 ps, and the trim
# brought them to 54.7 ps (R37).
export REGISTER_TRIM_SPREAD := 57
# In the slew round a clock gate whose enable misses the routed repair's
# setup margin, and that drives one buffer alone, goes below that buffer
# in this size, in the buffer's flavor (flow/tcl/gate_swap.tcl)
export GATE_SWAP_CELL    := ICGx5

# ======================================================================
# Routing
# ======================================================================
# Signals start on M2 and leave M1 to the cells' pins. The kit's layer
# values give M1 no capacitance, so signal wire there was free to the
# global-route estimate and not to extraction.
export ROUTE_LAYER_MIN  := M2
export ROUTE_LAYER_MAX  := M7
export ROUTE_CLOCK_MIN  := M4
# Fill of every flavor, since rows take the implant of their neighbours.
# No decap cells, whose M1 obstructions would close the padding sites
# beside scan flops and clock gates.
FILL_MASTERS := FILLERxp5 FILLER
export FILL_CELLS       := $(foreach flavor,$(VT_FLAVORS),$(foreach fill,$(FILL_MASTERS),$(fill)_ASAP7_75t_$(flavor)))

# ======================================================================
# Threads
# ======================================================================
export SYNTH_THREADS    := 2
# The router's result depends on the thread count, which every stage
# records as an input. Release 3.0's layout was built at 5 (R38).
export LAYOUT_THREADS   := 5
