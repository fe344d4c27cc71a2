rtl/qzpe_gear_pkg.sv
rtl/qzpe_sync.sv
rtl/qzpe_reset_sync.sv
rtl/qzpe_clock_gate.sv
rtl/qzpe_sram_256x128.sv
rtl/qzpe_sram_256x64.sv
rtl/qzpe_async_fifo.sv
rtl/qzpe_fab_port.sv
rtl/qzpe_ref_fetch.sv
rtl/qzpe_in_port.sv
rtl/qzpe_ctrl.sv
rtl/qzpe_block_buf.sv
rtl/qzpe_gear_lane.sv
rtl/qzpe_scanner.sv
rtl/qzpe_match_table.sv
rtl/qzpe_extend.sv
rtl/qzpe_match_select.sv
rtl/qzpe_fse_table.sv
rtl/qzpe_fse_build.sv
rtl/qzpe_seq_encode.sv
rtl/qzpe_bit_packer.sv
rtl/qzpe_frame_writer.sv
rtl/qzpe_out_port.sv
rtl/qzpe.sv
