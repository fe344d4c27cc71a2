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
  input  logic                  scan_en,

  // histogram accumulation
  input  logic                  acc_valid,
  input  logic                  acc_slot,
  input  logic [CODE_WIDTH-1:0] acc_code,

  // table build
  input  logic                  build_start,
  input  logic                  build_slot,
  input  logic [8:0]            divisor,
  input  logic [9:0]            divisor_three,
  input  logic [10:0]           divisor_five,
  input  logic [10:0]           divisor_seven,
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
  output logic [6:0]            lookup_next
);

  localparam int IW = $clog2(CODES);

  // The description of a match length table opens with the codes below
  // CODE_BASE, which never occur: one zero value, then repeat flags of three
  // for all but ZERO_LEFT of the others. PREFIX holds those bits behind the
  // 4-bit accuracy field.
  localparam int ZERO_TRIPLES = (CODE_BASE > 0) ? (CODE_BASE - 1) / 3 : 0;
  localparam int ZERO_LEFT    = (CODE_BASE > 0) ? (CODE_BASE - 1) % 3 : 0;
  localparam int PREFIX_WIDTH = (CODE_BASE > 0) ? 10 + 2 * ZERO_TRIPLES : 4;
  localparam int ITEM_WIDTH   = PREFIX_WIDTH + 9;

  localparam logic [PREFIX_WIDTH-1:0] PREFIX = (CODE_BASE > 0)
    ? PREFIX_WIDTH'({{(2 * ZERO_TRIPLES){1'b1}}, 6'd1, 4'd1})
    : PREFIX_WIDTH'(4'd1);

  typedef enum logic [2:0] {
    ST_IDLE,
    ST_START,
    ST_NORM,
    ST_ADJUST,
    ST_CUMUL,
    ST_COUNT
  } build_state_t;

  build_state_t state;

  logic          slot;
  logic          reading;
  logic [1:0]    scan_select;
  logic [IW-1:0] scan_index;
  logic          hist_clear;

  // ----------------------------------------------------------------------
  // Code input
  // ----------------------------------------------------------------------

  // A code reaches its counter two cycles after it arrives. The build first
  // reads the histogram one cycle after build_start, which itself comes two
  // cycles after the block end at the earliest, so every code is counted.

  logic          in_valid;
  logic          in_slot;
  logic [IW-1:0] in_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_slot  <= 1'b0;
      in_index <= '0;
    end else begin
      in_valid <= acc_valid;
      in_slot  <= acc_slot;
      in_index <= IW'(acc_code - CODE_WIDTH'(CODE_BASE));
    end
  end

  // ----------------------------------------------------------------------
  // Histograms, one per block slot
  // ----------------------------------------------------------------------

  // Each slot has one incrementer. The counter picked by the index is read,
  // and the sum is written back through the clock gate of that counter
  // only. A count of 256 wraps to 0, which can only happen when all 256
  // sequences share one code, so the table is then RLE and the count is
  // never used.

  logic [7:0]    slot_read     [2];
  logic [5:0]    slot_distinct [2];
  logic [IW-1:0] slot_first    [2];

  for (genvar q = 0; q < 2; q++) begin : g_slot
    logic [7:0]    count [CODES];
    logic [IW-1:0] index;
    logic          bump;
    logic          clear;
    logic [7:0]    read_value;
    logic [7:0]    update;
    logic [5:0]    distinct;
    logic [IW-1:0] first_code;

    assign index = scan_select[q] ? scan_index : in_index;
    assign bump  = in_valid && (in_slot == q[0]);
    assign clear = rst || (hist_clear && (slot == q[0]));

    always_comb begin
      read_value = '0;
      for (int s = 0; s < CODES; s++) begin
        read_value = read_value | ((index == IW'(s)) ? count[s] : 8'd0);
      end
    end

    assign update = clear ? 8'd0 : read_value + 8'd1;

    for (genvar s = 0; s < CODES; s++) begin : g_count
      logic       count_clk;
      logic [7:0] value;

      qzpe_clock_gate u_gate (
        .clk     (clk),
        .en      (clear || (bump && (index == IW'(s)))),
        .test_en (scan_en),
        .gclk    (count_clk)
      );

      always_ff @(posedge count_clk) begin
        value <= update;
      end

      assign count[s] = value;
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        distinct   <= '0;
        first_code <= '0;
      end else if (bump && (read_value == 8'd0)) begin
        distinct <= distinct + 6'd1;
        if (distinct == 6'd0) begin
          first_code <= in_index;
        end
      end
    end

    assign slot_read[q]     = read_value;
    assign slot_distinct[q] = distinct;
    assign slot_first[q]    = first_code;
  end

  // ----------------------------------------------------------------------
  // Normalization
  // ----------------------------------------------------------------------

  // Each symbol takes floor((c * spare + n) / n), which is 1 + c * spare / n
  // rounded down. The quotient is below 64, so two radix-8 steps give it,
  // one a cycle, and a symbol enters every second cycle.

  logic          phase;
  logic          step_phase;
  logic [5:0]    spare;
  logic [7:0]    count_value;
  logic          count_valid;
  logic [13:0]   dividend;
  logic          dividend_valid;
  logic [7:0]    max_count;
  logic [IW-1:0] max_index;

  logic [10:0]   multiple [1:7];
  logic [7:0]    partial;
  logic [2:0]    low_bits;
  logic [5:0]    quotient;
  logic          divide_valid;
  logic [10:0]   step_in;
  logic [7:0]    rest     [1:7];
  logic [2:0]    digit;
  logic [7:0]    step_out;
  logic          norm_write;
  logic [6:0]    norm_sum;

  always_ff @(posedge clk) begin
    if (!phase) begin
      count_value <= slot ? slot_read[1] : slot_read[0];
    end
    if (phase) begin
      if (count_value == 8'd0) begin
        dividend <= '0;
      end else begin
        dividend <= (14'(count_value) * 14'(spare)) + 14'(divisor);
      end
    end
  end

  // radix-8 step
  assign multiple[1] = 11'(divisor);
  assign multiple[2] = 11'({divisor, 1'b0});
  assign multiple[3] = 11'(divisor_three);
  assign multiple[4] = {divisor, 2'b00};
  assign multiple[5] = divisor_five;
  assign multiple[6] = {divisor_three, 1'b0};
  assign multiple[7] = divisor_seven;

  // The phase has a copy of its own for this select, which spans every
  // compare of the step
  assign step_in = step_phase ? {partial, low_bits} : {dividend[13:6], dividend[5:3]};

  // A remainder is below the divisor, so its low 8 bits are enough
  for (genvar k = 1; k < 8; k++) begin : g_rest
    assign rest[k] = step_in[7:0] - multiple[k][7:0];
  end

  always_comb begin
    digit    = '0;
    step_out = step_in[7:0];
    for (int k = 1; k < 8; k++) begin
      if (step_in >= multiple[k]) begin
        digit    = 3'(k);
        step_out = rest[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    partial  <= step_out;
    quotient <= {quotient[2:0], digit};
    low_bits <= dividend[2:0];
  end

  assign norm_write = (state == ST_NORM) && !phase && divide_valid;

  always_ff @(posedge clk) begin
    if (rst || (state == ST_START)) begin
      phase          <= 1'b0;
      step_phase     <= 1'b0;
      count_valid    <= 1'b0;
      dividend_valid <= 1'b0;
      divide_valid   <= 1'b0;
      max_count      <= '0;
      max_index      <= '0;
      norm_sum       <= '0;
    end else if (state == ST_NORM) begin
      phase      <= !phase;
      step_phase <= !phase;
      if (!phase) begin
        count_valid  <= reading;
        divide_valid <= dividend_valid;
      end
      if (phase) begin
        dividend_valid <= count_valid;
        if (count_valid && (count_value > max_count)) begin
          max_count <= count_value;
          max_index <= scan_index;
        end
      end
      if (norm_write) begin
        norm_sum <= norm_sum + 7'(quotient);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Table entries
  // ----------------------------------------------------------------------

  // Entry s holds the normalized count of s after normalization and its
  // cumulative count after the walk below. A cumulative count of 64 is held
  // as 0, which only an entry after the last used code can hold.

  logic [5:0]    entry [CODES];
  logic          entry_write;
  logic [5:0]    entry_value;
  logic [IW-1:0] write_index;
  logic [6:0]    running;
  logic          walk_select;
  logic          walk_running;
  logic          walk_counting;
  logic          walk_emit;
  logic          walk_step;
  logic [IW-1:0] walk_index;
  logic [5:0]    walk_norm;
  logic [IW-1:0] read_index;
  logic [5:0]    read_start;
  logic [5:0]    read_next;

  assign entry_write = norm_write || ((state == ST_CUMUL) && walk_step);
  assign entry_value = (state == ST_NORM) ? quotient : running[5:0];

  for (genvar s = 0; s < CODES; s++) begin : g_entry
    logic       entry_clk;
    logic [5:0] value;

    qzpe_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (entry_write && (write_index == IW'(s)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= rst ? 6'd0 : entry_value;
    end

    assign entry[s] = value;
  end

  always_ff @(posedge clk) begin
    if (rst || (state == ST_START) || (state == ST_ADJUST)) begin
      write_index <= '0;
      running     <= '0;
    end else if (entry_write) begin
      write_index <= write_index + IW'(1);
      running     <= running + 7'(walk_norm);
    end
  end

  // lookups and walk reads
  assign read_index = walk_select ? walk_index : IW'(lookup_code - CODE_WIDTH'(CODE_BASE));

  always_comb begin
    read_start = '0;
    read_next  = '0;
    for (int s = 0; s < CODES; s++) begin
      read_start = read_start | ((read_index == IW'(s)) ? entry[s] : 6'd0);
    end
    for (int s = 0; s < CODES - 1; s++) begin
      read_next = read_next | ((read_index == IW'(s)) ? entry[s + 1] : 6'd0);
    end
  end

  assign lookup_start = {1'b0, read_start};
  assign lookup_next  = {read_next == 6'd0, read_next};

  // ----------------------------------------------------------------------
  // Build sequencer
  // ----------------------------------------------------------------------

  logic [5:0]    deficit;
  logic [IW-1:0] rle_code;
  logic          item_valid;

  assign build_busy = (state != ST_IDLE) || build_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      slot        <= 1'b0;
      reading     <= 1'b0;
      scan_select <= '0;
      scan_index  <= '0;
      hist_clear  <= 1'b0;
      table_rle   <= 1'b0;
      rle_code    <= '0;
      spare       <= '0;
      deficit     <= '0;
    end else begin
      hist_clear <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (build_start) begin
            slot  <= build_slot;
            state <= ST_START;
          end
        end

        ST_START: begin
          spare      <= 6'(7'd64 - 7'(slot_distinct[slot]));
          rle_code   <= slot_first[slot];
          scan_index <= '0;
          if (slot_distinct[slot] == 6'd1) begin
            table_rle  <= 1'b1;
            hist_clear <= 1'b1;
            state      <= ST_IDLE;
          end else begin
            table_rle   <= 1'b0;
            reading     <= 1'b1;
            scan_select <= slot ? 2'b10 : 2'b01;
            state       <= ST_NORM;
          end
        end

        ST_NORM: begin
          if (reading && phase) begin
            scan_index <= scan_index + IW'(1);
            if (scan_index == IW'(CODES - 1)) begin
              reading     <= 1'b0;
              scan_select <= '0;
            end
          end
          if (!reading && !count_valid && !dividend_valid && !divide_valid) begin
            hist_clear <= 1'b1;
            state      <= ST_ADJUST;
          end
        end

        ST_ADJUST: begin
          deficit <= 6'(7'd64 - norm_sum);
          state   <= ST_CUMUL;
        end

        ST_CUMUL: begin
          if (!walk_running && !walk_step) begin
            state <= ST_COUNT;
          end
        end

        ST_COUNT: begin
          if (!item_valid) begin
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
  // Walk over the entries
  // ----------------------------------------------------------------------

  // The walk after normalization gives the deficit to the largest symbol,
  // rewrites each entry as its cumulative count and counts the description
  // bits. The walk of the description stream takes each normalized count as
  // the difference of two neighbouring cumulative counts.

  logic move;
  logic item_last;
  logic walk_end;

  assign move     = walk_counting || !item_valid || desc_ready;
  assign walk_end = walk_emit && item_valid && item_last && desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_select   <= 1'b0;
      walk_running  <= 1'b0;
      walk_counting <= 1'b0;
      walk_emit     <= 1'b0;
      walk_index    <= '0;
      walk_step     <= 1'b0;
    end else begin
      if (state == ST_ADJUST) begin
        walk_select   <= 1'b1;
        walk_running  <= 1'b1;
        walk_counting <= 1'b1;
        walk_index    <= '0;
      end else if (desc_start && !table_rle) begin
        walk_select  <= 1'b1;
        walk_running <= 1'b1;
        walk_emit    <= 1'b1;
        walk_index   <= '0;
      end else if (walk_end || ((state == ST_COUNT) && !item_valid)) begin
        walk_select   <= 1'b0;
        walk_running  <= 1'b0;
        walk_counting <= 1'b0;
        walk_emit     <= 1'b0;
      end else if (walk_running && move) begin
        walk_index <= walk_index + IW'(1);
        if (walk_index == IW'(CODES - 1)) begin
          walk_running <= 1'b0;
        end
      end
      if (move) begin
        walk_step <= walk_running && !walk_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      if (walk_counting) begin
        walk_norm <= read_start + ((walk_index == max_index) ? deficit : 6'd0);
      end else begin
        walk_norm <= read_next - read_start;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Description items
  // ----------------------------------------------------------------------

  // The coder keeps the remaining probability, its threshold and the limit
  // below which a value takes one bit less, as FSE_writeNCount does. A zero
  // run after a zero value goes out as 2-bit flags of three, and the flag
  // that holds the rest of the run goes out with the next used symbol.

  logic [6:0]            remaining;
  logic [6:0]            threshold;
  logic [2:0]            value_width;
  logic [6:0]            limit;
  logic                  previous_zero;
  logic [1:0]            zero_run;
  logic                  prefix_pending;
  logic                  walk_done;

  logic [6:0]            coded;
  logic [6:0]            shifted;
  logic [2:0]            coded_width;
  logic [6:0]            remaining_next;
  logic [6:0]            threshold_next;
  logic [2:0]            width_next;
  logic [6:0]            mask_next;
  logic                  is_zero;
  logic                  run_step;
  logic                  run_flag;
  logic                  value_step;
  logic                  raw_valid;
  logic [8:0]            raw_data;
  logic [3:0]            raw_count;

  logic [8:0]            item_data;
  logic [3:0]            item_bits;
  logic                  item_prefix;
  logic [ITEM_WIDTH-1:0] item_full;
  logic [5:0]            item_count;

  assign walk_done  = remaining <= 7'd1;
  assign is_zero    = walk_norm == 6'd0;
  assign run_step   = walk_step && !walk_done && previous_zero && is_zero;
  assign run_flag   = run_step && (zero_run == 2'd2);
  assign value_step = walk_step && !walk_done && !(previous_zero && is_zero);

  // A limit is always below its threshold, so only a value left unshifted
  // can take the shorter width.
  assign coded       = 7'(walk_norm) + 7'd1;
  assign shifted     = (coded >= threshold) ? coded + limit : coded;
  assign coded_width = value_width - ((coded < limit) ? 3'd1 : 3'd0);

  assign remaining_next = remaining - 7'(walk_norm);

  always_comb begin
    threshold_next = 7'd1;
    width_next     = 3'd1;
    mask_next      = 7'd1;
    for (int b = 1; b < 7; b++) begin
      if (remaining_next[b]) begin
        threshold_next = 7'd1 << b;
        width_next     = 3'(b + 1);
        mask_next      = 7'((8'd1 << (b + 1)) - 8'd1);
      end
    end
  end

  always_comb begin
    raw_valid = 1'b0;
    raw_data  = '0;
    raw_count = '0;
    if (run_flag) begin
      raw_valid = 1'b1;
      raw_data  = 9'd3;
      raw_count = 4'd2;
    end else if (value_step && previous_zero) begin
      raw_valid = 1'b1;
      raw_data  = {shifted, zero_run};
      raw_count = 4'(coded_width) + 4'd2;
    end else if (value_step) begin
      raw_valid = 1'b1;
      raw_data  = 9'(shifted);
      raw_count = 4'(coded_width);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      remaining      <= 7'd65;
      threshold      <= 7'd64;
      value_width    <= 3'd7;
      limit          <= 7'd62;
      previous_zero  <= 1'b0;
      zero_run       <= '0;
      prefix_pending <= 1'b0;
    end else if ((state == ST_ADJUST) || (desc_start && !table_rle)) begin
      remaining      <= 7'd65;
      threshold      <= 7'd64;
      value_width    <= 3'd7;
      limit          <= 7'd62;
      previous_zero  <= CODE_BASE > 0;
      zero_run       <= 2'(ZERO_LEFT);
      prefix_pending <= 1'b1;
    end else if (move) begin
      if (run_step) begin
        zero_run <= run_flag ? 2'd0 : zero_run + 2'd1;
      end
      if (value_step) begin
        remaining     <= remaining_next;
        threshold     <= threshold_next;
        value_width   <= width_next;
        limit         <= mask_next - remaining_next;
        previous_zero <= is_zero;
        zero_run      <= '0;
      end
      if (raw_valid) begin
        prefix_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      item_valid <= 1'b0;
    end else if (move) begin
      item_valid <= raw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      item_data   <= raw_data;
      item_bits   <= raw_count;
      item_prefix <= prefix_pending;
      item_last   <= value_step && (remaining_next <= 7'd1);
    end
  end

  // the constant prefix joins the first item on its way out
  assign item_full  = item_prefix ? ITEM_WIDTH'({item_data, PREFIX}) : ITEM_WIDTH'(item_data);
  assign item_count = 6'(item_bits) + (item_prefix ? 6'(PREFIX_WIDTH) : 6'd0);

  // ----------------------------------------------------------------------
  // Description length and output
  // ----------------------------------------------------------------------

  logic [8:0] desc_bits;
  logic       rle_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_bits  <= '0;
      desc_bytes <= '0;
    end else if (state == ST_START) begin
      desc_bits  <= '0;
      desc_bytes <= 6'd1;
    end else if (walk_counting && item_valid) begin
      desc_bits <= desc_bits + 9'(item_count);
      if (item_last) begin
        desc_bytes <= 6'((desc_bits + 9'(item_count) + 9'd7) >> 3);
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
      desc_data  = 56'(8'(CODE_BASE) + 8'(rle_code));
      desc_count = 6'd8;
      desc_last  = 1'b1;
    end else begin
      desc_valid = walk_emit && item_valid;
      desc_data  = 56'(item_full);
      desc_count = item_count;
      desc_last  = item_last;
    end
  end

endmodule
