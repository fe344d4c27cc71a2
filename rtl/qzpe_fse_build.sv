// ----------------------------------------------------------------------
// qzpe_fse_build.sv : per-block FSE tables for the three code fields
// ----------------------------------------------------------------------

module qzpe_fse_build (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // code stream from the selector
  input  logic         seq_wr_valid,
  input  logic         seq_wr_slot,
  input  logic [5:0]   seq_wr_llcode,
  input  logic [5:0]   seq_wr_mlcode,
  input  logic [4:0]   seq_wr_ofcode,

  // build request
  input  logic         build_start,
  input  logic         build_slot,
  input  logic [8:0]   build_nseq,
  output logic         build_done,
  output logic         ll_rle,
  output logic         of_rle,
  output logic         ml_rle,
  output logic [7:0]   desc_total,

  // table descriptions, literal lengths then offsets then match lengths
  input  logic         desc_start,
  output logic         desc_valid,
  output logic [55:0]  desc_data,
  output logic [5:0]   desc_count,
  output logic         desc_pad,
  output logic         desc_last,
  input  logic         desc_ready,

  // encoding lookups
  input  logic [5:0]   ll_lookup_code,
  output logic [6:0]   ll_lookup_start,
  output logic [6:0]   ll_lookup_next,
  input  logic [5:0]   ml_lookup_code,
  output logic [6:0]   ml_lookup_start,
  output logic [6:0]   ml_lookup_next,
  input  logic [4:0]   of_lookup_code,
  output logic [6:0]   of_lookup_start,
  output logic [6:0]   of_lookup_next
);

  // ----------------------------------------------------------------------
  // Sequence count of the block
  // ----------------------------------------------------------------------

  logic [8:0]  divisor;
  logic [9:0]  divisor_three;
  logic [10:0] divisor_five;
  logic [10:0] divisor_seven;

  always_ff @(posedge clk) begin
    if (rst) begin
      divisor       <= '0;
      divisor_three <= '0;
      divisor_five  <= '0;
      divisor_seven <= '0;
    end else if (build_start) begin
      divisor       <= build_nseq;
      divisor_three <= 10'(build_nseq) + {build_nseq, 1'b0};
      divisor_five  <= 11'(build_nseq) + {build_nseq, 2'b00};
      divisor_seven <= 11'({build_nseq, 3'b000} - 12'(build_nseq));
    end
  end

  // ----------------------------------------------------------------------
  // Field tables
  // ----------------------------------------------------------------------

  // A sequence lies within one 16 KiB block, so literal lengths stay below
  // 16,384 (codes 0 to 32) and match lengths lie from 32 to 16,384 bytes
  // (codes 29 to 49). The tables hold those codes only.

  logic       ll_busy;
  logic       ml_busy;
  logic       of_busy;
  logic [5:0] ll_bytes;
  logic [5:0] ml_bytes;
  logic [5:0] of_bytes;

  logic [2:0]  desc_go;
  logic [2:0]  item_valid;
  logic [55:0] item_data  [3];
  logic [5:0]  item_count [3];
  logic [2:0]  item_last;
  logic [2:0]  item_ready;

  qzpe_fse_table #(
    .CODES          (33),
    .CODE_BASE      (0),
    .CODE_WIDTH     (6)
  ) u_ll_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (seq_wr_valid),
    .acc_slot       (seq_wr_slot),
    .acc_code       (seq_wr_llcode),
    .build_start    (build_start),
    .build_slot     (build_slot),
    .divisor        (divisor),
    .divisor_three  (divisor_three),
    .divisor_five   (divisor_five),
    .divisor_seven  (divisor_seven),
    .build_busy     (ll_busy),
    .table_rle      (ll_rle),
    .desc_bytes     (ll_bytes),
    .desc_start     (desc_go[0]),
    .desc_valid     (item_valid[0]),
    .desc_data      (item_data[0]),
    .desc_count     (item_count[0]),
    .desc_last      (item_last[0]),
    .desc_ready     (item_ready[0]),
    .lookup_code    (ll_lookup_code),
    .lookup_start   (ll_lookup_start),
    .lookup_next    (ll_lookup_next)
  );

  qzpe_fse_table #(
    .CODES          (27),
    .CODE_BASE      (0),
    .CODE_WIDTH     (5)
  ) u_of_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (seq_wr_valid),
    .acc_slot       (seq_wr_slot),
    .acc_code       (seq_wr_ofcode),
    .build_start    (build_start),
    .build_slot     (build_slot),
    .divisor        (divisor),
    .divisor_three  (divisor_three),
    .divisor_five   (divisor_five),
    .divisor_seven  (divisor_seven),
    .build_busy     (of_busy),
    .table_rle      (of_rle),
    .desc_bytes     (of_bytes),
    .desc_start     (desc_go[1]),
    .desc_valid     (item_valid[1]),
    .desc_data      (item_data[1]),
    .desc_count     (item_count[1]),
    .desc_last      (item_last[1]),
    .desc_ready     (item_ready[1]),
    .lookup_code    (of_lookup_code),
    .lookup_start   (of_lookup_start),
    .lookup_next    (of_lookup_next)
  );

  qzpe_fse_table #(
    .CODES          (21),
    .CODE_BASE      (29),
    .CODE_WIDTH     (6)
  ) u_ml_table (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acc_valid      (seq_wr_valid),
    .acc_slot       (seq_wr_slot),
    .acc_code       (seq_wr_mlcode),
    .build_start    (build_start),
    .build_slot     (build_slot),
    .divisor        (divisor),
    .divisor_three  (divisor_three),
    .divisor_five   (divisor_five),
    .divisor_seven  (divisor_seven),
    .build_busy     (ml_busy),
    .table_rle      (ml_rle),
    .desc_bytes     (ml_bytes),
    .desc_start     (desc_go[2]),
    .desc_valid     (item_valid[2]),
    .desc_data      (item_data[2]),
    .desc_count     (item_count[2]),
    .desc_last      (item_last[2]),
    .desc_ready     (item_ready[2]),
    .lookup_code    (ml_lookup_code),
    .lookup_start   (ml_lookup_start),
    .lookup_next    (ml_lookup_next)
  );

  // ----------------------------------------------------------------------
  // Build completion
  // ----------------------------------------------------------------------

  logic building;

  always_ff @(posedge clk) begin
    if (rst) begin
      building   <= 1'b0;
      build_done <= 1'b0;
      desc_total <= '0;
    end else begin
      build_done <= 1'b0;
      if (build_start) begin
        building <= 1'b1;
      end else if (building && !ll_busy && !ml_busy && !of_busy) begin
        building   <= 1'b0;
        build_done <= 1'b1;
        desc_total <= 8'(ll_bytes) + 8'(of_bytes) + 8'(ml_bytes);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Description sequencing
  // ----------------------------------------------------------------------

  logic [1:0] current;
  logic       emitting;

  always_ff @(posedge clk) begin
    if (rst) begin
      current  <= '0;
      emitting <= 1'b0;
      desc_go  <= '0;
    end else begin
      desc_go <= '0;
      if (desc_start) begin
        current    <= 2'd0;
        emitting   <= 1'b1;
        desc_go[0] <= 1'b1;
      end else if (emitting && desc_valid && desc_ready && desc_pad) begin
        if (current == 2'd2) begin
          emitting <= 1'b0;
        end else begin
          current              <= current + 2'd1;
          desc_go[current + 1] <= 1'b1;
        end
      end
    end
  end

  assign desc_valid = emitting && item_valid[current];
  assign desc_data  = item_data[current];
  assign desc_count = item_count[current];
  assign desc_pad   = item_last[current];
  assign desc_last  = item_last[current] && (current == 2'd2);

  always_comb begin
    item_ready          = '0;
    item_ready[current] = emitting && desc_ready;
  end

endmodule
