rtl/qzpe_sync.sv
rtl/qzpe_reset_sync.sv
rtl/qzpe_clock_gate.sv
rtl/qzpe_sram_256x128.sv
rtl/qzpe_sram_256x64.sv
rtl/qzpe_block_buf.sv
rtl/qzpe.sv
