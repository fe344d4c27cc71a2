// ----------------------------------------------------------------------
// qzpe_out_port.sv : output stream skid buffer for frames and replies
// ----------------------------------------------------------------------

module qzpe_out_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  // frame beats
  input  logic         frm_valid,
  input  logic [127:0] frm_data,
  input  logic [15:0]  frm_keep,
  input  logic         frm_last,
  output logic         frm_ready,

  // status reply
  input  logic         stat_valid,
  input  logic [127:0] stat_data,
  output logic         stat_ready,

  // output stream
  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  // ----------------------------------------------------------------------
  // Source select
  // ----------------------------------------------------------------------

  // Control raises the reply only after the frame's last beat was taken,
  // so the two sources never compete and the frame's ready needs no term
  // of the reply
  logic         in_valid;
  logic [127:0] in_data;
  logic [15:0]  in_keep;
  logic         in_last;
  logic         in_user;
  logic         ready_reg;

  always_comb begin
    if (stat_valid) begin
      in_valid = 1'b1;
      in_data  = stat_data;
      in_keep  = 16'hFFFF;
      in_last  = 1'b1;
      in_user  = 1'b1;
    end else begin
      in_valid = frm_valid;
      in_data  = frm_data;
      in_keep  = frm_keep;
      in_last  = frm_last;
      in_user  = 1'b0;
    end
  end

  assign stat_ready = ready_reg;
  assign frm_ready  = ready_reg;

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------

  logic         accept;
  logic         pop;
  logic         head_valid;
  logic [127:0] head_data;
  logic [15:0]  head_keep;
  logic         head_last;
  logic         head_user;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic         skid_last;
  logic         skid_user;
  logic         load_head;
  logic         load_skid;
  logic         head_clk;
  logic         skid_clk;

  assign accept    = in_valid && ready_reg;
  assign pop       = head_valid && m_axis_tready;
  assign load_head = (accept && (!head_valid || pop)) || (skid_valid && pop);
  assign load_skid = accept && head_valid && !pop;

  // The port's valid takes the reset a cycle ahead of the unit, so that it
  // falls within three cycles of the reset at the port
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      head_valid <= 1'b0;
    end else if (load_head) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      ready_reg  <= 1'b0;
    end else begin
      if (load_skid) begin
        skid_valid <= 1'b1;
        ready_reg  <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b0;
        ready_reg  <= 1'b1;
      end else begin
        ready_reg  <= !skid_valid;
      end
    end
  end

  qzpe_clock_gate u_head_gate (
    .clk     (clk),
    .en      (load_head | rst),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  qzpe_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (load_skid | rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
    skid_keep <= in_keep;
    skid_last <= in_last;
    skid_user <= in_user;
  end

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : in_data;
  end

  // packet framing outputs are known from reset on
  always_ff @(posedge head_clk) begin
    if (rst) begin
      head_keep <= '0;
      head_last <= 1'b0;
      head_user <= 1'b0;
    end else if (skid_valid) begin
      head_keep <= skid_keep;
      head_last <= skid_last;
      head_user <= skid_user;
    end else begin
      head_keep <= in_keep;
      head_last <= in_last;
      head_user <= in_user;
    end
  end

  assign m_axis_tvalid = head_valid;
  assign m_axis_tdata  = head_data;
  assign m_axis_tkeep  = head_keep;
  assign m_axis_tlast  = head_last;
  assign m_axis_tuser  = head_user;

endmodule
