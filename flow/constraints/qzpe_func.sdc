# ----------------------------------------------------------------------
# qzpe_func.sdc : functional mode constraints of qzpe
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core -period 714  [get_ports clk_core]
create_clock -name clk_fab  -period 1000 [get_ports clk_fab]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ======================================================================
# Variation
# ======================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ======================================================================
# Mode
# ======================================================================
# Scan enable is low in functional mode
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Port electrical
# ======================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ======================================================================
# clk_core : input stream, west edge
# ======================================================================
set core_edge [at_mean_arrival clk_core]

set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set stream_in_outputs [get_ports s_axis_tready]

set_input_delay  {*}$core_edge -max 285 $stream_in_inputs
set_input_delay  {*}$core_edge -min 0   $stream_in_inputs
set_output_delay {*}$core_edge -max 285 $stream_in_outputs
set_output_delay {*}$core_edge -min 0   $stream_in_outputs

# ======================================================================
# clk_core : output stream, east edge
# ======================================================================
set stream_out_inputs [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]

set_input_delay  {*}$core_edge -max 320 $stream_out_inputs
set_input_delay  {*}$core_edge -min 0   $stream_out_inputs
set_output_delay {*}$core_edge -max 320 $stream_out_outputs
set_output_delay {*}$core_edge -min 0   $stream_out_outputs

# ======================================================================
# clk_fab : reference port, north edge
# ======================================================================
set fab_edge [at_mean_arrival clk_fab]

set reference_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set reference_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]

set_input_delay  {*}$fab_edge -max 500 $reference_inputs
set_input_delay  {*}$fab_edge -min 0   $reference_inputs
set_output_delay {*}$fab_edge -max 500 $reference_outputs
set_output_delay {*}$fab_edge -min 0   $reference_outputs

# ======================================================================
# Scan ports
# ======================================================================
# Scan ports carry no data while scan_en is low, and the shift mode
# times them against the scan clock
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to   [get_ports {scan_out[*]}]

# ======================================================================
# Crossings
# ======================================================================
# Raw resets are asynchronous to both clocks and reach only the first
# stage of a reset synchronizer. The bound keeps their skew across the
# four synchronizers within one core cycle.
set raw_resets [get_ports {rst_core_n rst_fab_n}]

set_max_delay 714 -ignore_clock_latency -from $raw_resets
set_false_path -hold -from $raw_resets

# Gray pointers and level signals enter the other clock only through the
# first stage of a two-flop synchronizer. One core cycle keeps a Gray
# pointer's bits within one sampling edge of each other.
set sync_first [get_cells -hierarchical {*u_*sync*.stage_first*}]

set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_core] -to $sync_first
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk_fab]  -to $sync_first
set_false_path -hold -from [get_clocks clk_core] -to $sync_first
set_false_path -hold -from [get_clocks clk_fab]  -to $sync_first

# FIFO entries are read by the other clock only after the write pointer
# has passed its synchronizer, two read cycles after the write. One core
# cycle bounds the read path well inside that.
set fifo_entries [get_cells -hierarchical {*.storage*}]

set_max_delay 714 -ignore_clock_latency -from $fifo_entries -to [get_clocks {clk_core clk_fab}]
set_false_path -hold -from $fifo_entries -to [get_clocks {clk_core clk_fab}]
