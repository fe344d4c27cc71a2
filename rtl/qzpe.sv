// ----------------------------------------------------------------------
// qzpe.sv : Qualicum-ZPE top level, unit wiring and resets
// ----------------------------------------------------------------------

module qzpe #(
  parameter int LANES   = 8,
  parameter int ENGINES = LANES / 2
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  output logic [47:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------

  logic core_rst_by_core;
  logic core_rst_by_fab;
  logic fab_rst_by_core;
  logic fab_rst;
  logic core_rst;

  qzpe_reset_sync u_core_rst_core (
    .clk       (clk_core),
    .rst_n_raw (rst_core_n),
    .rst       (core_rst_by_core)
  );

  qzpe_reset_sync u_core_rst_fab (
    .clk       (clk_core),
    .rst_n_raw (rst_fab_n),
    .rst       (core_rst_by_fab)
  );

  qzpe_reset_sync u_fab_rst_core (
    .clk       (clk_fab),
    .rst_n_raw (rst_core_n),
    .rst       (fab_rst_by_core)
  );

  qzpe_reset_sync u_fab_rst_fab (
    .clk       (clk_fab),
    .rst_n_raw (rst_fab_n),
    .rst       (fab_rst)
  );

  assign core_rst = core_rst_by_core | core_rst_by_fab;

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

  // ----------------------------------------------------------------------
  // Block buffer
  // ----------------------------------------------------------------------

  logic                      buf_wr_valid;
  logic [10:0]               buf_wr_addr;
  logic [255:0]              buf_wr_data;
  logic                      buf_wr_ready;
  logic                      buf_lit_req;
  logic [10:0]               buf_lit_addr;
  logic                      buf_lit_gnt;
  logic [127:0]              buf_lit_rdata;
  logic                      buf_lit_rvalid;
  logic [ENGINES-1:0]        buf_ext_req;
  logic [ENGINES-1:0][10:0]  buf_ext_addr;
  logic [ENGINES-1:0]        buf_ext_gnt;
  logic [ENGINES-1:0][127:0] buf_ext_rdata;
  logic [ENGINES-1:0]        buf_ext_rvalid;
  logic                      buf_scan_req;
  logic [10:0]               buf_scan_addr;
  logic                      buf_scan_gnt;
  logic [127:0]              buf_scan_rdata;
  logic                      buf_scan_rvalid;

  qzpe_block_buf #(
    .ENGINES (ENGINES)
  ) u_block_buf (
    .clk         (clk_core),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .wr_valid    (buf_wr_valid),
    .wr_addr     (buf_wr_addr),
    .wr_data     (buf_wr_data),
    .wr_ready    (buf_wr_ready),
    .lit_req     (buf_lit_req),
    .lit_addr    (buf_lit_addr),
    .lit_gnt     (buf_lit_gnt),
    .lit_rdata   (buf_lit_rdata),
    .lit_rvalid  (buf_lit_rvalid),
    .ext_req     (buf_ext_req),
    .ext_addr    (buf_ext_addr),
    .ext_gnt     (buf_ext_gnt),
    .ext_rdata   (buf_ext_rdata),
    .ext_rvalid  (buf_ext_rvalid),
    .scan_req    (buf_scan_req),
    .scan_addr   (buf_scan_addr),
    .scan_gnt    (buf_scan_gnt),
    .scan_rdata  (buf_scan_rdata),
    .scan_rvalid (buf_scan_rvalid)
  );

  // Ports whose units are not wired yet
  assign buf_wr_valid  = 1'b0;
  assign buf_wr_addr   = '0;
  assign buf_wr_data   = '0;
  assign buf_lit_req   = 1'b0;
  assign buf_lit_addr  = '0;
  assign buf_ext_req   = '0;
  assign buf_ext_addr  = '0;
  assign buf_scan_req  = 1'b0;
  assign buf_scan_addr = '0;

  assign s_axis_tready = 1'b0;
  assign m_axis_tdata  = '0;
  assign m_axis_tkeep  = '0;
  assign m_axis_tlast  = 1'b0;
  assign m_axis_tuser  = '0;
  assign m_axis_tvalid = 1'b0;
  assign m_axi_araddr  = '0;
  assign m_axi_arlen   = '0;
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready  = 1'b0;

endmodule
