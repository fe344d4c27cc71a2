// ----------------------------------------------------------------------
// qzpe_fse_table.sv : histogram, normalization and FSE tables of one field
// ----------------------------------------------------------------------

module qzpe_fse_table #(
  parameter int CODES      = 36,
  parameter int CODE_BASE  = 0,
  parameter int CODE_WIDTH = 6
) (
  input  logic                  clk,
  input  logic                  rst,

  // histogram accumulation
  input  logic                  acc_valid,
  input  logic                  acc_slot,
  input  logic [CODE_WIDTH-1:0] acc_code,

  // table build
  input  logic                  build_start,
  input  logic                  build_slot,
  input  logic [8:0]            build_nseq,
  output logic                  build_busy,
  output logic                  table_rle,
  output logic [5:0]            desc_bytes,

  // table description stream
  input  logic                  desc_start,
  output logic                  desc_valid,
  output logic [55:0]           desc_data,
  output logic [5:0]            desc_count,
  output logic                  desc_last,
  input  logic                  desc_ready,

  // encoding lookups
  input  logic [CODE_WIDTH-1:0] lookup_code,
  output logic [6:0]            lookup_start,
  output logic [6:0]            lookup_next,
  input  logic [5:0]            state_index,
  output logic [5:0]            state_value
);

  localparam int IW = $clog2(CODES);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_MASK,
    ST_COUNT,
    ST_NORM,
    ST_ADJUST,
    ST_SPREAD,
    ST_FINISH
  } build_state_t;

  build_state_t state;

  logic            slot;
  logic [8:0]      nseq;
  logic            hist_clear;
  logic [CODES-1:0] rank_inc;

  // ----------------------------------------------------------------------
  // Histograms, one set per block slot
  // ----------------------------------------------------------------------

  logic [8:0]    hist [2][CODES];
  logic [8:0]    hist_sel [CODES];
  logic [IW-1:0] acc_index;

  assign acc_index = IW'(acc_code - CODE_WIDTH'(CODE_BASE));

  for (genvar q = 0; q < 2; q++) begin : g_slot
    for (genvar s = 0; s < CODES; s++) begin : g_sym
      logic bump;

      assign bump = (acc_valid && (acc_slot == q[0]) && (acc_index == IW'(s)))
                 || (rank_inc[s] && (slot == q[0]));

      always_ff @(posedge clk) begin
        if (rst || (hist_clear && (slot == q[0]))) begin
          hist[q][s] <= '0;
        end else if (bump) begin
          hist[q][s] <= hist[q][s] + 9'd1;
        end
      end
    end
  end

  for (genvar s = 0; s < CODES; s++) begin : g_hist_sel
    assign hist_sel[s] = slot ? hist[1][s] : hist[0][s];
  end

  // ----------------------------------------------------------------------
  // Distinct codes
  // ----------------------------------------------------------------------

  logic [CODES-1:0] nonzero;
  logic [6:0]       distinct;
  logic [IW-1:0]    first_code;
  logic [5:0]       spare;

  always_comb begin
    distinct = '0;
    for (int s = 0; s < CODES; s++) begin
      distinct = distinct + 7'(nonzero[s]);
    end
  end

  always_comb begin
    first_code = '0;
    for (int s = CODES - 1; s >= 0; s--) begin
      if (nonzero[s]) begin
        first_code = IW'(s);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Normalization pipeline
  // ----------------------------------------------------------------------

  // Each symbol takes 1 + floor(c * spare / nseq), with spare = 64 - distinct.
  // The quotient is below 64, so six restoring steps give it exactly.

  logic          norm_issue;
  logic [IW-1:0] norm_index;
  logic          norm_issued_all;

  logic          p1_valid;
  logic [IW-1:0] p1_index;
  logic [8:0]    p1_count;

  logic          pm_valid;
  logic [IW-1:0] pm_index;
  logic [8:0]    pm_count;
  logic [11:0]   pm_low;
  logic [11:0]   pm_high;

  logic          p2_valid;
  logic [IW-1:0] p2_index;
  logic [8:0]    p2_count;
  logic [14:0]   p2_rem;

  logic          dv_valid [6];
  logic [IW-1:0] dv_index [6];
  logic [8:0]    dv_count [6];
  logic [14:0]   dv_rem   [6];
  logic [5:0]    dv_quot  [6];

  always_ff @(posedge clk) begin
    if (rst) begin
      p1_valid <= 1'b0;
      pm_valid <= 1'b0;
      p2_valid <= 1'b0;
    end else begin
      p1_valid <= norm_issue;
      pm_valid <= p1_valid;
      p2_valid <= pm_valid;
    end
  end

  always_ff @(posedge clk) begin
    p1_index <= norm_index;
    p1_count <= hist_sel[norm_index];
    pm_index <= p1_index;
    pm_count <= p1_count;
    pm_low   <= 12'(p1_count * spare[2:0]);
    pm_high  <= 12'(p1_count * spare[5:3]);
    p2_index <= pm_index;
    p2_count <= pm_count;
    p2_rem   <= 15'(pm_low) + {pm_high, 3'b000};
  end

  for (genvar j = 0; j < 6; j++) begin : g_divide
    logic          in_valid;
    logic [IW-1:0] in_index;
    logic [8:0]    in_count;
    logic [14:0]   in_rem;
    logic [5:0]    in_quot;
    logic [14:0]   divisor;
    logic          take;

    if (j == 0) begin : g_head
      assign in_valid = p2_valid;
      assign in_index = p2_index;
      assign in_count = p2_count;
      assign in_rem   = p2_rem;
      assign in_quot  = '0;
    end else begin : g_body
      assign in_valid = dv_valid[j-1];
      assign in_index = dv_index[j-1];
      assign in_count = dv_count[j-1];
      assign in_rem   = dv_rem[j-1];
      assign in_quot  = dv_quot[j-1];
    end

    assign divisor = 15'(nseq) << (5 - j);
    assign take    = in_rem >= divisor;

    always_ff @(posedge clk) begin
      if (rst) begin
        dv_valid[j] <= 1'b0;
      end else begin
        dv_valid[j] <= in_valid;
      end
    end

    always_ff @(posedge clk) begin
      dv_index[j] <= in_index;
      dv_count[j] <= in_count;
      dv_rem[j]   <= take ? in_rem - divisor : in_rem;
      dv_quot[j]  <= in_quot | (6'(take) << (5 - j));
    end
  end

  // ----------------------------------------------------------------------
  // Cumulative counts and largest symbol
  // ----------------------------------------------------------------------

  // start[s] holds the cumulative count before the deficit goes to the
  // largest symbol; every symbol above it reads start[s] + deficit.

  logic [6:0]       start [CODES];
  logic [6:0]       total;
  logic [8:0]       top_count;
  logic [IW-1:0]    top_index;
  logic [6:0]       deficit;
  logic [CODES-1:0] above_top;
  logic [6:0]       norm_value;

  assign norm_value = (dv_count[5] != 9'd0) ? 7'(dv_quot[5]) + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      total     <= '0;
      top_count <= '0;
      top_index <= '0;
    end else if (state == ST_COUNT) begin
      total     <= '0;
      top_count <= '0;
      top_index <= '0;
    end else if (dv_valid[5]) begin
      total <= total + norm_value;
      if (dv_count[5] > top_count) begin
        top_count <= dv_count[5];
        top_index <= dv_index[5];
      end
    end
  end

  for (genvar s = 0; s < CODES; s++) begin : g_start
    always_ff @(posedge clk) begin
      if (rst) begin
        start[s] <= '0;
      end else if (dv_valid[5] && (dv_index[5] == IW'(s))) begin
        start[s] <= total;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Build sequencer
  // ----------------------------------------------------------------------

  logic [6:0] spread_u;
  logic       spread_issue;
  logic       spread_drained;
  logic       count_start;
  logic       count_done;

  assign norm_issue      = (state == ST_NORM) && !norm_issued_all;
  assign spread_issue    = (state == ST_SPREAD) && !spread_u[6];
  assign build_busy      = (state != ST_IDLE) || build_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= ST_IDLE;
      slot            <= 1'b0;
      nseq            <= '0;
      nonzero         <= '0;
      spare           <= '0;
      table_rle       <= 1'b0;
      norm_index      <= '0;
      norm_issued_all <= 1'b0;
      deficit         <= '0;
      above_top       <= '0;
      spread_u        <= '0;
      hist_clear      <= 1'b0;
      count_start     <= 1'b0;
    end else begin
      hist_clear  <= 1'b0;
      count_start <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (build_start) begin
            slot  <= build_slot;
            nseq  <= build_nseq;
            state <= ST_MASK;
          end
        end

        ST_MASK: begin
          for (int s = 0; s < CODES; s++) begin
            nonzero[s] <= hist_sel[s] != 9'd0;
          end
          state <= ST_COUNT;
        end

        ST_COUNT: begin
          spare           <= 6'(7'd64 - distinct);
          norm_index      <= '0;
          norm_issued_all <= 1'b0;
          if (distinct == 7'd1) begin
            table_rle  <= 1'b1;
            hist_clear <= 1'b1;
            state      <= ST_FINISH;
          end else begin
            table_rle <= 1'b0;
            state     <= ST_NORM;
          end
        end

        ST_NORM: begin
          if (!norm_issued_all) begin
            norm_index <= norm_index + IW'(1);
            if (norm_index == IW'(CODES - 1)) begin
              norm_issued_all <= 1'b1;
            end
          end else if (!p1_valid && !pm_valid && !p2_valid && !dv_valid[0] && !dv_valid[1]
                       && !dv_valid[2] && !dv_valid[3] && !dv_valid[4]
                       && !dv_valid[5]) begin
            state <= ST_ADJUST;
          end
        end

        ST_ADJUST: begin
          deficit <= 7'd64 - total;
          for (int s = 0; s < CODES; s++) begin
            above_top[s] <= IW'(s) > top_index;
          end
          spread_u    <= '0;
          hist_clear  <= 1'b1;
          count_start <= 1'b1;
          state       <= ST_SPREAD;
        end

        ST_SPREAD: begin
          if (!spread_u[6]) begin
            spread_u <= spread_u + 7'd1;
          end else if (spread_drained && count_done) begin
            hist_clear <= 1'b1;
            state      <= ST_FINISH;
          end
        end

        ST_FINISH: begin
          if (!hist_clear) begin
            state <= ST_IDLE;
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Symbol spread and state table
  // ----------------------------------------------------------------------

  // Position u holds spread index 3u mod 64, since 43 * 3 = 1 mod 64. Its
  // symbol is the one whose cumulative range holds that index, and it takes
  // the next free state of that symbol in increasing order of u.

  logic             s1_valid;
  logic [5:0]       s1_u;
  logic [5:0]       s1_index;
  logic [7:0]       s1_lowered;
  logic [CODES:0]   reached;
  logic             s2_valid;
  logic [5:0]       s2_u;
  logic [CODES-1:0] s2_owner;
  logic             s3_valid;
  logic [5:0]       s3_u;
  logic [5:0]       s3_start;
  logic             s3_above;
  logic [5:0]       s3_rank;
  logic [5:0]       s3_index;
  logic [5:0]       table_state [64];

  always_ff @(posedge clk) begin
    s1_u       <= spread_u[5:0];
    s1_index   <= 6'(spread_u[5:0] + {spread_u[4:0], 1'b0});
    s1_lowered <= {2'b00, 6'(spread_u[5:0] + {spread_u[4:0], 1'b0})} - {1'b0, deficit};
  end

  for (genvar s = 0; s < CODES; s++) begin : g_reached
    always_comb begin
      if (above_top[s]) begin
        reached[s] = !s1_lowered[7] && ({1'b0, start[s]} <= s1_lowered);
      end else begin
        reached[s] = start[s] <= {1'b0, s1_index};
      end
    end
  end

  assign reached[CODES] = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= spread_issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_u     <= s1_u;
    s2_owner <= reached[CODES-1:0] & ~reached[CODES:1];
  end

  logic [5:0] owner_start;
  logic       owner_above;
  logic [5:0] owner_rank;

  always_comb begin
    owner_start = '0;
    owner_above = 1'b0;
    owner_rank  = '0;
    for (int s = 0; s < CODES; s++) begin
      owner_start = owner_start | (s2_owner[s] ? start[s][5:0] : 6'd0);
      owner_above = owner_above | (s2_owner[s] & above_top[s]);
      owner_rank  = owner_rank | (s2_owner[s] ? hist_sel[s][5:0] : 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    s3_u     <= s2_u;
    s3_start <= owner_start;
    s3_above <= owner_above;
    s3_rank  <= owner_rank;
  end

  assign rank_inc       = s2_valid ? s2_owner : '0;
  assign s3_index       = s3_start + (s3_above ? deficit[5:0] : 6'd0) + s3_rank;
  assign spread_drained = !s1_valid && !s2_valid && !s3_valid;

  for (genvar e = 0; e < 64; e++) begin : g_state
    always_ff @(posedge clk) begin
      if (s3_valid && (s3_index == 6'(e))) begin
        table_state[e] <= s3_u;
      end
    end
  end

  assign state_value = table_state[state_index];

  // ----------------------------------------------------------------------
  // Encoding lookups
  // ----------------------------------------------------------------------

  logic [IW-1:0] lookup_index;

  assign lookup_index = IW'(lookup_code - CODE_WIDTH'(CODE_BASE));

  always_comb begin
    lookup_start = start[lookup_index] + (above_top[lookup_index] ? deficit : 7'd0);
    if (lookup_index == IW'(CODES - 1)) begin
      lookup_next = 7'd64;
    end else begin
      lookup_next = start[lookup_index + IW'(1)]
                  + (above_top[lookup_index + IW'(1)] ? deficit : 7'd0);
    end
  end

  // ----------------------------------------------------------------------
  // Table description
  // ----------------------------------------------------------------------

  // The description walks the nonzero symbols in order. A zero run is one
  // value of 0 followed by 2-bit repeat flags for the rest of the run, which
  // gives the same bits as the 16-bit flag words of the reference encoder.

  logic             desc_emit;
  logic             desc_running;
  logic             stage_move;
  logic [CODES-1:0] remain_mask;
  logic [CODES-1:0] lowest;
  logic [IW-1:0]    lowest_index;
  logic [6:0]       previous;
  logic             first_pending;

  always_comb begin
    lowest       = '0;
    lowest_index = '0;
    for (int s = CODES - 1; s >= 0; s--) begin
      if (remain_mask[s]) begin
        lowest       = '0;
        lowest[s]    = 1'b1;
        lowest_index = IW'(s);
      end
    end
  end

  assign stage_move = !desc_emit || !desc_valid || desc_ready;

  // walk
  logic          w1_valid;
  logic [IW-1:0] w1_index;
  logic [6:0]    w1_zeros;
  logic          w1_first;
  logic          w1_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_running  <= 1'b0;
      desc_emit     <= 1'b0;
      remain_mask   <= '0;
      previous      <= '0;
      first_pending <= 1'b0;
      w1_valid      <= 1'b0;
    end else begin
      if ((count_start || desc_start) && !table_rle) begin
        desc_running  <= 1'b1;
        desc_emit     <= desc_start;
        remain_mask   <= nonzero;
        previous      <= '0;
        first_pending <= 1'b1;
      end else if (desc_running && stage_move) begin
        remain_mask   <= remain_mask & ~lowest;
        previous      <= 7'(CODE_BASE) + 7'(lowest_index) + 7'd1;
        first_pending <= 1'b0;
        if ((remain_mask & ~lowest) == '0) begin
          desc_running <= 1'b0;
        end
      end
      if (stage_move) begin
        w1_valid <= desc_running;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      w1_index <= lowest_index;
      w1_zeros <= 7'(CODE_BASE) + 7'(lowest_index) - previous;
      w1_first <= first_pending;
      w1_last  <= (remain_mask & ~lowest) == '0;
    end
  end

  // norm of the symbol
  logic          w2_valid;
  logic [6:0]    w2_start;
  logic [6:0]    w2_next;
  logic [6:0]    w2_zeros;
  logic          w2_first;
  logic          w2_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      w2_valid <= 1'b0;
    end else if (stage_move) begin
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      w2_start <= start[w1_index] + (above_top[w1_index] ? deficit : 7'd0);
      if (w1_index == IW'(CODES - 1)) begin
        w2_next <= 7'd64;
      end else begin
        w2_next <= start[w1_index + IW'(1)]
                 + (above_top[w1_index + IW'(1)] ? deficit : 7'd0);
      end
      w2_zeros <= w1_zeros;
      w2_first <= w1_first;
      w2_last  <= w1_last;
    end
  end

  // remaining probability
  logic       w3_valid;
  logic [6:0] w3_norm;
  logic [6:0] w3_remaining;
  logic [6:0] w3_threshold;
  logic [2:0] w3_width;
  logic [6:0] w3_zeros;
  logic [4:0] w3_triples;
  logic [1:0] w3_leftover;
  logic       w3_first;
  logic       w3_last;
  logic [6:0] remaining;
  logic [6:0] threshold;
  logic [2:0] value_width;
  logic [6:0] remaining_next;
  logic [6:0] threshold_next;
  logic [2:0] width_next;
  logic [6:0] w2_norm;
  logic [6:0] run_after_zero;

  assign w2_norm        = w2_next - w2_start;
  assign remaining_next = remaining - w2_norm;
  assign run_after_zero = w2_zeros - 7'd1;

  always_comb begin
    threshold_next = 7'd1;
    width_next     = 3'd1;
    for (int b = 1; b < 7; b++) begin
      if (remaining_next[b]) begin
        threshold_next = 7'd1 << b;
        width_next     = 3'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w3_valid    <= 1'b0;
      remaining   <= 7'd65;
      threshold   <= 7'd64;
      value_width <= 3'd7;
    end else begin
      if (count_start || desc_start) begin
        remaining   <= 7'd65;
        threshold   <= 7'd64;
        value_width <= 3'd7;
      end else if (stage_move && w2_valid) begin
        remaining   <= remaining_next;
        threshold   <= threshold_next;
        value_width <= width_next;
      end
      if (stage_move) begin
        w3_valid <= w2_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      w3_norm      <= w2_norm;
      w3_remaining <= remaining;
      w3_threshold <= threshold;
      w3_width     <= value_width;
      w3_zeros     <= w2_zeros;
      w3_triples   <= 5'(run_after_zero / 7'd3);
      w3_leftover  <= 2'(run_after_zero % 7'd3);
      w3_first     <= w2_first;
      w3_last      <= w2_last;
    end
  end

  // value and flag fields
  logic        w4_valid;
  logic [6:0]  w4_zero_value;
  logic [2:0]  w4_zero_width;
  logic [33:0] w4_flags;
  logic [5:0]  w4_flag_width;
  logic [6:0]  w4_value;
  logic [2:0]  w4_value_width;
  logic        w4_has_zeros;
  logic        w4_first;
  logic        w4_last;
  logic [6:0]  limit;
  logic [6:0]  coded;
  logic [6:0]  coded_shifted;

  assign limit         = 7'({w3_threshold, 1'b0} - 8'd1 - 8'(w3_remaining));
  assign coded         = w3_norm + 7'd1;
  assign coded_shifted = (coded >= w3_threshold) ? coded + limit : coded;

  always_ff @(posedge clk) begin
    if (rst) begin
      w4_valid <= 1'b0;
    end else if (stage_move) begin
      w4_valid <= w3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      w4_zero_value  <= 7'd1;
      w4_zero_width  <= w3_width - ((limit > 7'd1) ? 3'd1 : 3'd0);
      w4_flags       <= ((34'd1 << {w3_triples, 1'b0}) - 34'd1)
                      | (34'(w3_leftover) << {w3_triples, 1'b0});
      w4_flag_width  <= {w3_triples, 1'b0} + 6'd2;
      w4_value       <= coded_shifted;
      w4_value_width <= w3_width - ((coded_shifted < limit) ? 3'd1 : 3'd0);
      w4_has_zeros   <= w3_zeros != 7'd0;
      w4_first       <= w3_first;
      w4_last        <= w3_last;
    end
  end

  // item assembly
  logic        w5_valid;
  logic [55:0] w5_data;
  logic [5:0]  w5_count;
  logic        w5_last;
  logic [55:0] body;
  logic [5:0]  body_count;
  logic [5:0]  lead_count;

  always_comb begin
    if (w4_has_zeros) begin
      lead_count = 6'(w4_zero_width) + w4_flag_width;
      body       = 56'(w4_zero_value)
                 | (56'(w4_flags) << w4_zero_width)
                 | (56'(w4_value) << lead_count);
      body_count = lead_count + 6'(w4_value_width);
    end else begin
      lead_count = '0;
      body       = 56'(w4_value);
      body_count = 6'(w4_value_width);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      w5_valid <= 1'b0;
    end else if (stage_move) begin
      w5_valid <= w4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_move) begin
      if (w4_first) begin
        w5_data  <= {body[51:0], 4'd1};
        w5_count <= body_count + 6'd4;
      end else begin
        w5_data  <= body;
        w5_count <= body_count;
      end
      w5_last <= w4_last;
    end
  end

  // ----------------------------------------------------------------------
  // Description length and output
  // ----------------------------------------------------------------------

  logic [8:0] desc_bits;
  logic       rle_pending;

  assign count_done = !desc_running && !w1_valid && !w2_valid && !w3_valid
                   && !w4_valid && !w5_valid && !count_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_bits  <= '0;
      desc_bytes <= '0;
    end else if (state == ST_COUNT) begin
      desc_bits  <= '0;
      desc_bytes <= 6'd1;
    end else if (!desc_emit && w5_valid) begin
      desc_bits <= desc_bits + 9'(w5_count);
      if (w5_last) begin
        desc_bytes <= 6'((desc_bits + 9'(w5_count) + 9'd7) >> 3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rle_pending <= 1'b0;
    end else if (desc_start && table_rle) begin
      rle_pending <= 1'b1;
    end else if (desc_ready) begin
      rle_pending <= 1'b0;
    end
  end

  always_comb begin
    if (rle_pending) begin
      desc_valid = 1'b1;
      desc_data  = 56'(8'(CODE_BASE) + 8'(first_code));
      desc_count = 6'd8;
      desc_last  = 1'b1;
    end else begin
      desc_valid = desc_emit && w5_valid;
      desc_data  = w5_data;
      desc_count = w5_count;
      desc_last  = w5_last;
    end
  end

endmodule
