# ----------------------------------------------------------------------
# qzpe_func.sdc : functional mode constraints of qzpe
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ======================================================================
# Clocks
# ======================================================================
create_clock -name clk_core -period 666  [get_ports clk_core]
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
# Ports by interface
# ======================================================================
set stream_in_inputs   [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tuser[*] s_axis_tvalid}]
set stream_in_outputs  [get_ports s_axis_tready]
set stream_out_inputs  [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid}]
set reference_inputs   [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set reference_outputs  [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arcache[*] m_axi_arprot[*] m_axi_arvalid m_axi_rready}]

set core_scan_inputs   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set fab_scan_inputs    [get_ports {scan_in[16] scan_in[17]}]
set fab_scan_outputs   [get_ports {scan_out[16] scan_out[17]}]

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

set_input_delay  {*}$core_edge -max 285 $stream_in_inputs
set_input_delay  {*}$core_edge -min 0   $stream_in_inputs
set_output_delay {*}$core_edge -max 285 $stream_in_outputs
set_output_delay {*}$core_edge -min 0   $stream_in_outputs

# ======================================================================
# clk_core : output stream, east edge
# ======================================================================
set_input_delay  {*}$core_edge -max 320 $stream_out_inputs
set_input_delay  {*}$core_edge -min 0   $stream_out_inputs
set_output_delay {*}$core_edge -max 320 $stream_out_outputs
set_output_delay {*}$core_edge -min 0   $stream_out_outputs

# ======================================================================
# clk_fab : reference port, north edge
# ======================================================================
set fab_edge [at_mean_arrival clk_fab]

set_input_delay  {*}$fab_edge -max 500 $reference_inputs
set_input_delay  {*}$fab_edge -min 0   $reference_inputs
set_output_delay {*}$fab_edge -max 500 $reference_outputs
set_output_delay {*}$fab_edge -min 0   $reference_outputs

# ======================================================================
# Scan ports, south edge
# ======================================================================
# Scan ports carry no data while scan_en is low. A fifth of the core
# period keeps the chain ends timed here, and the shift mode holds them
# to the scan budget.
set_input_delay  {*}$core_edge -max 133 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 133 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs

set_input_delay  {*}$fab_edge -max 133 $fab_scan_inputs
set_input_delay  {*}$fab_edge -min 0   $fab_scan_inputs
set_output_delay {*}$fab_edge -max 133 $fab_scan_outputs
set_output_delay {*}$fab_edge -min 0   $fab_scan_outputs

# ======================================================================
# Crossings
# ======================================================================
# Raw resets are asynchronous to both clocks and reach only the first
# stage of a reset synchronizer, so they are bounded, not timed
set raw_resets [get_ports {rst_core_n rst_fab_n}]

# One core cycle keeps the skew of a raw reset across its synchronizers
set_max_delay 666 -ignore_clock_latency -from $raw_resets
# A raw reset has no hold relation to either clock
set_false_path -hold -from $raw_resets

# Every path between the two clocks ends in the first stage of a two-flop
# synchronizer (Gray pointers, level signals) or in a read of a FIFO entry
# that its write pointer has passed two read cycles before.

# One core cycle keeps the bits of a Gray pointer within one sampling edge
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
# One core cycle keeps the bits of a Gray pointer within one sampling edge
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# The clocks are asynchronous, so a crossing has no hold relation
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
