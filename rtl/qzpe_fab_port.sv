// ----------------------------------------------------------------------
// qzpe_fab_port.sv : reference read master registers on the fabric clock
// ----------------------------------------------------------------------

module qzpe_fab_port #(
  parameter int FREE_W = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              core_rst,

  // read addresses from the core
  input  logic              req_valid,
  input  logic [46:0]       req_data,
  output logic              req_ready,

  // read data to the core
  output logic              resp_valid,
  output logic [258:0]      resp_data,
  input  logic [FREE_W-1:0] resp_free,

  // AXI read channels
  output logic [47:0]       m_axi_araddr,
  output logic [7:0]        m_axi_arlen,
  output logic [2:0]        m_axi_arsize,
  output logic [1:0]        m_axi_arburst,
  output logic [3:0]        m_axi_arcache,
  output logic [2:0]        m_axi_arprot,
  output logic              m_axi_arvalid,
  input  logic              m_axi_arready,
  input  logic [255:0]      m_axi_rdata,
  input  logic [1:0]        m_axi_rresp,
  input  logic              m_axi_rlast,
  input  logic              m_axi_rvalid,
  output logic              m_axi_rready
);

  // ----------------------------------------------------------------------
  // Flush after a core reset
  // ----------------------------------------------------------------------

  // A core reset leaves this port running: it completes the address it
  // presents and discards the data of every read issued before the reset,
  // and takes a new address only once nothing is left outstanding
  logic       flush;
  logic [5:0] outstanding;
  logic       ar_done;
  logic       r_done;

  assign ar_done = m_axi_arvalid && m_axi_arready;
  assign r_done  = m_axi_rvalid && m_axi_rready && m_axi_rlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush       <= 1'b0;
      outstanding <= '0;
    end else begin
      if (core_rst) begin
        flush <= 1'b1;
      end else if (!m_axi_arvalid && outstanding == 6'd0) begin
        flush <= 1'b0;
      end
      if (ar_done && !r_done) begin
        outstanding <= outstanding + 6'd1;
      end else if (r_done && !ar_done) begin
        outstanding <= outstanding - 6'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read address register
  // ----------------------------------------------------------------------

  logic ar_load;

  // A new address is taken only into an empty register, which keeps the
  // late arready off the enable of the address flops
  assign req_ready = !flush && !core_rst && !m_axi_arvalid;
  assign ar_load   = req_valid && req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      m_axi_araddr  <= '0;
      m_axi_arlen   <= '0;
    end else if (ar_load) begin
      m_axi_arvalid <= 1'b1;
      m_axi_araddr  <= {req_data[46:4], 5'd0};
      m_axi_arlen   <= {4'd0, req_data[3:0]};
    end else if (m_axi_arready) begin
      m_axi_arvalid <= 1'b0;
    end
  end

  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  // Ready is registered, so it rises only while the data FIFO has room for
  // a beat in the next cycle as well
  logic r_take;
  logic flush_next;

  assign r_take     = m_axi_rvalid && m_axi_rready;
  assign resp_valid = r_take && !flush;
  assign resp_data  = {m_axi_rdata, m_axi_rresp, m_axi_rlast};
  assign flush_next = core_rst || (flush && (m_axi_arvalid || outstanding != 6'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
    end else if (flush_next) begin
      m_axi_rready <= 1'b1;
    end else begin
      m_axi_rready <= (resp_free >= FREE_W'(resp_valid ? 2 : 1));
    end
  end

endmodule
