{
  "top": "qzpe",
  "files": [
    "rtl/qzpe_gear_pkg.sv",
    "rtl/qzpe_sync.sv",
    "rtl/qzpe_reset_sync.sv",
    "rtl/qzpe_clock_gate.sv",
    "rtl/qzpe_sram_256x128.sv",
    "rtl/qzpe_sram_256x64.sv",
    "rtl/qzpe_async_fifo.sv",
    "rtl/qzpe_fab_port.sv",
    "rtl/qzpe_ref_fetch.sv",
    "rtl/qzpe_in_port.sv",
    "rtl/qzpe_ctrl.sv",
    "rtl/qzpe_block_buf.sv",
    "rtl/qzpe_gear_lane.sv",
    "rtl/qzpe_scanner.sv",
    "rtl/qzpe_match_table.sv",
    "rtl/qzpe_extend.sv",
    "rtl/qzpe_match_select.sv",
    "rtl/qzpe_fse_table.sv",
    "rtl/qzpe_fse_build.sv",
    "rtl/qzpe_seq_encode.sv",
    "rtl/qzpe_bit_packer.sv",
    "rtl/qzpe_frame_writer.sv",
    "rtl/qzpe_out_port.sv",
    "rtl/qzpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.666,
      "target_ns": 0.666
    },
    {
      "port": "clk_fab",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_fab_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_core_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qzpe_tb",
    "files": [
      "tb/qzpe_tb_ref_memory.sv",
      "tb/qzpe_tb_port_check.sv",
      "tb/qzpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=identical +seed=2",
      "+test=onebyte +seed=3 +stall",
      "+test=repeat +seed=4",
      "+test=manyseq +seed=5 +hold_output=4000",
      "+test=tiny +seed=6 +stall",
      "+test=errors +seed=7 +stall",
      "+test=boundary +seed=8",
      "+test=reset_core +seed=9 +fab_phase_ps=137 +verilator+rand+reset+2",
      "+test=reset_fab +seed=10 +fab_phase_ps=411 +verilator+rand+reset+2",
      "+test=reset_both +seed=11 +fab_phase_ps=263 +verilator+rand+reset+2",
      "+test=stalls +seed=12 +stall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/qzpe_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "flow/constraints/qzpe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_unmatched_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 8878, Zstandard Compression and the application/zstd Media Type"
    ]
  }
}
