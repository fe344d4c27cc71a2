// ----------------------------------------------------------------------
// qzpe_bit_packer.sv : bit fields to whole bytes, least significant first
// ----------------------------------------------------------------------

module qzpe_bit_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [79:0]  in_data,
  input  logic [6:0]   in_count,
  input  logic         in_pad,
  output logic         in_ready,

  output logic         out_valid,
  output logic [87:0]  out_data,
  output logic [3:0]   out_count,
  input  logic         out_ready
);

  // Input bits above in_count must be zero, since padding keeps them.

  logic [6:0]  held;
  logic [2:0]  held_count;
  logic [87:0] joined;
  logic [7:0]  joined_count;
  logic [3:0]  whole_bytes;
  logic [3:0]  out_bytes;
  logic [6:0]  rest;
  logic        take;

  assign joined       = 88'(held) | (88'(in_data) << held_count);
  assign joined_count = 8'(held_count) + 8'(in_count);
  assign whole_bytes  = 4'(joined_count >> 3);
  assign out_bytes    = whole_bytes + ((in_pad && (joined_count[2:0] != 3'd0)) ? 4'd1 : 4'd0);
  assign rest         = 7'(joined >> {whole_bytes, 3'b000});

  always_ff @(posedge clk) begin
    if (rst) begin
      held       <= '0;
      held_count <= '0;
    end else if (take) begin
      if (in_pad) begin
        held       <= '0;
        held_count <= '0;
      end else begin
        held       <= rest;
        held_count <= joined_count[2:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Output queue
  // ----------------------------------------------------------------------

  // Two entries let the input ready come from a register, which keeps the
  // output handshake out of the producers' pipeline enables.

  logic [1:0][87:0] entry_data;
  logic [1:0][3:0]  entry_count;
  logic [1:0]  fill;
  logic        head;
  logic        tail;
  logic        pop;

  assign in_ready  = fill != 2'd2;
  assign take      = in_valid && in_ready;
  assign out_valid = fill != 2'd0;
  assign pop       = out_valid && out_ready;
  assign out_data  = entry_data[head];
  assign out_count = entry_count[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      fill <= fill + 2'(take) - 2'(pop);
      if (take) begin
        tail <= !tail;
      end
      if (pop) begin
        head <= !head;
      end
    end
  end

  // Each entry is clocked only in the cycle that writes it
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = take && (tail == 1'(i));

    qzpe_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write || rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry_data[i]  <= joined;
        entry_count[i] <= out_bytes;
      end
    end
  end

endmodule
