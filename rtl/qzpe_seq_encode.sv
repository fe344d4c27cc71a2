// ----------------------------------------------------------------------
// qzpe_seq_encode.sv : sequence memories and the sequences bitstream
// ----------------------------------------------------------------------

module qzpe_seq_encode (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // sequence records from the selector
  input  logic         seq_wr_valid,
  input  logic         seq_wr_slot,
  input  logic [7:0]   seq_wr_index,
  input  logic [63:0]  seq_wr_data,

  // pass request from the frame writer
  input  logic         pass_start,
  input  logic [1:0]   pass_mode,
  input  logic         pass_slot,
  input  logic [8:0]   pass_nseq,
  output logic         pass_busy,

  // sizing result
  output logic         size_done,
  output logic [11:0]  size_bytes,
  output logic [14:0]  size_matched,

  // literal spans, in sequence order
  output logic         span_valid,
  output logic [14:0]  span_literals,
  output logic [14:0]  span_match,
  input  logic         span_ready,

  // bitstream items
  output logic         bits_valid,
  output logic [79:0]  bits_data,
  output logic [6:0]   bits_count,
  output logic         bits_last,
  input  logic         bits_ready,

  // table lookups
  input  logic         ll_rle,
  input  logic         ml_rle,
  input  logic         of_rle,
  output logic [5:0]   ll_lookup_code,
  input  logic [6:0]   ll_lookup_start,
  input  logic [6:0]   ll_lookup_next,
  output logic [5:0]   ml_lookup_code,
  input  logic [6:0]   ml_lookup_start,
  input  logic [6:0]   ml_lookup_next,
  output logic [4:0]   of_lookup_code,
  input  logic [6:0]   of_lookup_start,
  input  logic [6:0]   of_lookup_next
);

  localparam logic [1:0] MODE_SIZE  = 2'd0;
  localparam logic [1:0] MODE_SPAN  = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;

  // ----------------------------------------------------------------------
  // Sequence memories
  // ----------------------------------------------------------------------

  logic        read_issue;
  logic [7:0]  read_index;
  logic        read_slot;
  logic [63:0] ram_rdata [2];

  for (genvar k = 0; k < 2; k++) begin : g_seq
    logic       write_here;
    logic       read_here;
    logic       clk_en;

    assign write_here = seq_wr_valid && (seq_wr_slot == k[0]);
    assign read_here  = read_issue && (read_slot == k[0]) && !write_here;

    // The macro clock opens on a write or a read issued for this slot,
    // before the write's priority over the read
    assign clk_en = write_here || (read_issue && (read_slot == k[0]));

    qzpe_sram_256x64 u_ram (
      .clk     (clk),
      .clk_en  (clk_en),
      .test_en (scan_en),
      .ce      (write_here || read_here),
      .we      (write_here),
      .addr    (write_here ? seq_wr_index : read_index),
      .wdata   (seq_wr_data),
      .rdata   (ram_rdata[k])
    );
  end

  // ----------------------------------------------------------------------
  // Pass sequencing and reads
  // ----------------------------------------------------------------------

  // Reads are issued only while the return queue has room for every read
  // in flight, because the macro output is valid for one cycle only.

  logic [1:0]  mode;
  logic [8:0]  nseq;
  logic [8:0]  reads_left;
  logic        reverse;
  logic        active;
  logic        read_back;
  logic        read_back_slot;
  logic        read_back_first;
  logic        read_back_last;
  logic        read_first;
  logic        read_last;
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [3:0][58:0] queue_data;
  logic        queue_pop;
  logic        queue_empty;
  logic [58:0] queue_front;
  logic        finish;
  logic        span_finish;

  assign read_first  = reverse ? (9'(read_index) == nseq - 9'd1) : (read_index == 8'd0);
  assign read_last   = reverse ? (read_index == 8'd0) : (9'(read_index) == nseq - 9'd1);
  assign read_issue  = active && (reads_left != 9'd0)
                    && ((queue_count + 3'(read_back)) < 3'd4);
  assign queue_empty = queue_count == 3'd0;
  assign queue_front = queue_data[queue_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      active          <= 1'b0;
      mode            <= MODE_SIZE;
      nseq            <= '0;
      reads_left      <= '0;
      reverse         <= 1'b0;
      read_slot       <= 1'b0;
      read_index      <= '0;
      read_back       <= 1'b0;
      read_back_slot  <= 1'b0;
      read_back_first <= 1'b0;
      read_back_last  <= 1'b0;
    end else begin
      read_back <= read_issue;
      if (read_issue) begin
        read_back_slot  <= read_slot;
        read_back_first <= read_first;
        read_back_last  <= read_last;
      end
      if (pass_start) begin
        active     <= 1'b1;
        mode       <= pass_mode;
        nseq       <= pass_nseq;
        reads_left <= pass_nseq;
        reverse    <= pass_mode != MODE_SPAN;
        read_slot  <= pass_slot;
        read_index <= (pass_mode == MODE_SPAN) ? 8'd0 : 8'(pass_nseq - 9'd1);
      end else begin
        if (read_issue) begin
          reads_left <= reads_left - 9'd1;
          read_index <= reverse ? read_index - 8'd1 : read_index + 8'd1;
        end
        if (finish) begin
          active <= 1'b0;
        end
      end
    end
  end

  assign pass_busy = active || pass_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (pass_start) begin
        queue_count <= '0;
        queue_head  <= '0;
        queue_tail  <= '0;
      end else begin
        queue_count <= queue_count + 3'(read_back) - 3'(queue_pop);
        if (read_back) begin
          queue_tail <= queue_tail + 2'd1;
        end
        if (queue_pop) begin
          queue_head <= queue_head + 2'd1;
        end
      end
    end
  end

  // Each queue entry is clocked only in the cycle that writes it
  for (genvar i = 0; i < 4; i++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = read_back && (queue_tail == 2'(i));

    qzpe_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write || rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        queue_data[i] <= {read_back_last, read_back_first, ram_rdata[read_back_slot][56:0]};
      end
    end
  end

  // ----------------------------------------------------------------------
  // Literal spans
  // ----------------------------------------------------------------------

  logic span_take;

  assign span_take = (mode == MODE_SPAN) && active && !queue_empty
                  && (!span_valid || span_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      span_valid <= 1'b0;
    end else if (span_take) begin
      span_valid <= 1'b1;
    end else if (span_ready) begin
      span_valid <= 1'b0;
    end
  end

  assign span_finish = span_take && queue_front[58];

  always_ff @(posedge clk) begin
    if (span_take) begin
      span_literals <= queue_front[14:0];
      span_match    <= queue_front[29:15];
    end
  end

  // ----------------------------------------------------------------------
  // Codes and extra bits
  // ----------------------------------------------------------------------

  logic        c1_valid;
  logic        c1_first;
  logic        c1_flush;
  logic [5:0]  c1_ll_code;
  logic [5:0]  c1_ml_code;
  logic [4:0]  c1_of_code;
  logic [14:0] c1_literals;
  logic [14:0] c1_match_base;
  logic [25:0] c1_offset;
  logic        advance;
  logic        code_take;
  logic        flush_pending;
  logic [14:0] head_literals;
  logic [14:0] head_match;
  logic [14:0] head_match_base;
  logic [26:0] head_offset;
  logic [5:0]  ll_code;
  logic [4:0]  ll_extra_width;
  logic [5:0]  ml_code;
  logic [4:0]  ml_extra_width;
  logic [4:0]  of_code;

  assign head_literals   = queue_front[14:0];
  assign head_match      = queue_front[29:15];
  assign head_offset     = queue_front[56:30];
  assign head_match_base = head_match - 15'd3;

  // literal length code, RFC 8878 section 3.1.1.3.2.1.1
  always_comb begin
    ll_code = 6'(head_literals);
    for (int b = 6; b < 15; b++) begin
      if (head_literals[b]) begin
        ll_code = 6'(b + 19);
      end
    end
    if ((head_literals >= 15'd16) && (head_literals < 15'd64)) begin
      case (head_literals[5:0]) inside
        [6'd16:6'd17]: ll_code = 6'd16;
        [6'd18:6'd19]: ll_code = 6'd17;
        [6'd20:6'd21]: ll_code = 6'd18;
        [6'd22:6'd23]: ll_code = 6'd19;
        [6'd24:6'd27]: ll_code = 6'd20;
        [6'd28:6'd31]: ll_code = 6'd21;
        [6'd32:6'd39]: ll_code = 6'd22;
        [6'd40:6'd47]: ll_code = 6'd23;
        default:       ll_code = 6'd24;
      endcase
    end
  end

  always_comb begin
    if (c1_ll_code < 6'd16) begin
      ll_extra_width = 5'd0;
    end else if (c1_ll_code < 6'd20) begin
      ll_extra_width = 5'd1;
    end else if (c1_ll_code < 6'd22) begin
      ll_extra_width = 5'd2;
    end else if (c1_ll_code < 6'd24) begin
      ll_extra_width = 5'd3;
    end else if (c1_ll_code == 6'd24) begin
      ll_extra_width = 5'd4;
    end else begin
      ll_extra_width = 5'(c1_ll_code - 6'd19);
    end
  end

  // match length code
  always_comb begin
    ml_code = 6'(head_match_base);
    for (int b = 7; b < 15; b++) begin
      if (head_match_base[b]) begin
        ml_code = 6'(b + 36);
      end
    end
    if ((head_match_base >= 15'd32) && (head_match_base < 15'd128)) begin
      case (head_match_base[6:0]) inside
        [7'd32:7'd33]:  ml_code = 6'd32;
        [7'd34:7'd35]:  ml_code = 6'd33;
        [7'd36:7'd37]:  ml_code = 6'd34;
        [7'd38:7'd39]:  ml_code = 6'd35;
        [7'd40:7'd43]:  ml_code = 6'd36;
        [7'd44:7'd47]:  ml_code = 6'd37;
        [7'd48:7'd55]:  ml_code = 6'd38;
        [7'd56:7'd63]:  ml_code = 6'd39;
        [7'd64:7'd79]:  ml_code = 6'd40;
        [7'd80:7'd95]:  ml_code = 6'd41;
        default:        ml_code = 6'd42;
      endcase
    end
  end

  always_comb begin
    if (c1_ml_code < 6'd32) begin
      ml_extra_width = 5'd0;
    end else if (c1_ml_code < 6'd36) begin
      ml_extra_width = 5'd1;
    end else if (c1_ml_code < 6'd38) begin
      ml_extra_width = 5'd2;
    end else if (c1_ml_code < 6'd40) begin
      ml_extra_width = 5'd3;
    end else if (c1_ml_code < 6'd42) begin
      ml_extra_width = 5'd4;
    end else if (c1_ml_code == 6'd42) begin
      ml_extra_width = 5'd5;
    end else begin
      ml_extra_width = 5'(c1_ml_code - 6'd36);
    end
  end

  // offset code
  always_comb begin
    of_code = '0;
    for (int b = 1; b < 27; b++) begin
      if (head_offset[b]) begin
        of_code = 5'(b);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Encoding pipeline
  // ----------------------------------------------------------------------

  // The pipeline runs the last sequence first, as the decoder reads the
  // bitstream backwards. A flush token follows the first sequence.


  assign advance   = (mode != MODE_WRITE) || !bits_valid || bits_ready;

  // Every register that only loads on advance takes the gated clock
  logic clk_advance;

  qzpe_clock_gate u_gate_advance (
    .clk     (clk),
    .en      (advance || rst),
    .test_en (scan_en),
    .gclk    (clk_advance)
  );
  assign code_take = active && (mode != MODE_SPAN) && advance && !queue_empty
                  && !flush_pending;
  assign queue_pop = code_take || span_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      c1_valid      <= 1'b0;
      c1_first      <= 1'b0;
      c1_flush      <= 1'b0;
      flush_pending <= 1'b0;
      size_matched  <= '0;
    end else begin
      if (pass_start) begin
        flush_pending <= 1'b0;
        size_matched  <= '0;
      end else if (code_take) begin
        flush_pending <= queue_front[58];
        size_matched  <= size_matched + head_match;
      end else if (advance && flush_pending) begin
        flush_pending <= 1'b0;
      end
      if (advance) begin
        c1_valid <= code_take || flush_pending;
        c1_first <= code_take && queue_front[57];
        c1_flush <= flush_pending;
      end
    end
  end

  always_ff @(posedge clk_advance) begin
    c1_ll_code    <= ll_code;
    c1_ml_code    <= ml_code;
    c1_of_code    <= of_code;
    c1_literals   <= head_literals;
    c1_match_base <= head_match_base;
    c1_offset     <= head_offset[25:0];
  end

  assign ll_lookup_code = c1_ll_code;
  assign ml_lookup_code = c1_ml_code;
  assign of_lookup_code = c1_of_code;

  // cumulative counts of the three symbols
  logic        c2_valid;
  logic        c2_first;
  logic        c2_flush;
  logic [6:0]  c2_start [3];
  logic [6:0]  c2_next  [3];
  logic [15:0] c2_ll_extra;
  logic [4:0]  c2_ll_width;
  logic [15:0] c2_ml_extra;
  logic [4:0]  c2_ml_width;
  logic [25:0] c2_of_extra;
  logic [4:0]  c2_of_width;

  always_ff @(posedge clk_advance) begin
    if (rst) begin
      c2_valid <= 1'b0;
    end else begin
      c2_valid <= c1_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    c2_first    <= c1_first;
    c2_flush    <= c1_flush;
    c2_start[0] <= ll_lookup_start;
    c2_next[0]  <= ll_lookup_next;
    c2_start[1] <= ml_lookup_start;
    c2_next[1]  <= ml_lookup_next;
    c2_start[2] <= of_lookup_start;
    c2_next[2]  <= of_lookup_next;
    c2_ll_extra <= 16'(c1_literals) & ((16'd1 << ll_extra_width) - 16'd1);
    c2_ll_width <= ll_extra_width;
    c2_ml_extra <= 16'(c1_match_base) & ((16'd1 << ml_extra_width) - 16'd1);
    c2_ml_width <= ml_extra_width;
    c2_of_extra <= c1_offset & ((26'd1 << c1_of_code) - 26'd1);
    c2_of_width <= c1_of_code;
  end

  // transform of each symbol: shift, threshold and state runs
  logic        c3_valid;
  logic        c3_first;
  logic        c3_flush;
  logic [5:0]  c3_norm         [3];
  logic [2:0]  c3_shift        [3];
  logic [7:0]  c3_threshold    [3];
  logic [6:0]  c3_first_bound  [3];
  logic [6:0]  c3_second_bound [3];
  logic [5:0]  c3_offset       [3][3];
  logic [15:0] c3_ll_extra;
  logic [4:0]  c3_ll_width;
  logic [15:0] c3_ml_extra;
  logic [4:0]  c3_ml_width;
  logic [25:0] c3_of_extra;
  logic [4:0]  c3_of_width;

  always_ff @(posedge clk_advance) begin
    if (rst) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  // Spread position i holds state 64 + i/3 + {0, 43, 22}[i mod 3], because
  // 43 * 3 = 1 mod 64. The states of a symbol, in increasing order, are its
  // positions with i mod 3 = 0, then 2, then 1, each run in increasing i.
  // A state index, taken relative to the symbol's base, falls in one of the
  // three runs, and the state is the index plus that run's offset. The
  // bounds and offsets come from the counts of each residue below the
  // symbol's start and next cumulative counts.

  function automatic logic [1:0] zero_tail(input logic [1:0] rest);
    case (rest)
      2'd0:    zero_tail = 2'd0;
      2'd1:    zero_tail = 2'd2;
      default: zero_tail = 2'd3;
    endcase
  endfunction

  for (genvar t = 0; t < 3; t++) begin : g_transform
    logic [6:0] norm;
    logic [5:0] below;
    logic [2:0] shift;
    logic [6:0] start;
    logic [6:0] next;
    logic [4:0] start_third;
    logic [1:0] start_rest;
    logic [4:0] next_third;
    logic [1:0] next_rest;
    logic [6:0] start_zero;
    logic [6:0] start_two;
    logic [6:0] start_one;
    logic [6:0] next_zero;
    logic [6:0] next_two;

    // one less than the count, formed beside it rather than from it
    assign norm  = c2_next[t] - c2_start[t];
    assign below = 6'(c2_next[t] + ~c2_start[t]);

    always_comb begin
      shift = 3'd6;
      for (int b = 1; b < 6; b++) begin
        if (below[b]) begin
          shift = 3'(6 - b);
        end
      end
    end

    // positions below a count, with their residue runs added
    assign start       = c2_start[t];
    assign next        = c2_next[t];
    assign start_third = 5'(start / 7'd3);
    assign start_rest  = 2'(start - 7'(start_third) * 7'd3);
    assign next_third  = 5'(next / 7'd3);
    assign next_rest   = 2'(next - 7'(next_third) * 7'd3);

    // With a count of 3q + r, the residue 0 run ends at 4q + {0, 2, 3}[r]
    // and the residue 1 run at twice the count, so neither needs an adder
    assign start_zero = {start_third, zero_tail(start_rest)};
    assign start_two  = start_zero + 7'(start_third);
    assign start_one  = {start[5:0], 1'b0};
    assign next_zero  = {next_third, zero_tail(next_rest)};
    assign next_two   = next_zero + 7'(next_third);

    always_ff @(posedge clk_advance) begin
      c3_norm[t]         <= norm[5:0];
      c3_shift[t]        <= shift;
      c3_threshold[t]    <= 8'(norm) << shift;
      c3_first_bound[t]  <= next_zero - start_zero;
      c3_second_bound[t] <= next_two - start_two;
      c3_offset[t][0]    <= 6'(start_zero - next);
      c3_offset[t][1]    <= 6'(start_two + 7'd22 - next_zero);
      c3_offset[t][2]    <= 6'(start_one + 7'd43 - next_two);
    end
  end

  always_ff @(posedge clk_advance) begin
    c3_first    <= c2_first;
    c3_flush    <= c2_flush;
    c3_ll_extra <= c2_ll_extra;
    c3_ll_width <= c2_ll_width;
    c3_ml_extra <= c2_ml_extra;
    c3_ml_width <= c2_ml_width;
    c3_of_extra <= c2_of_extra;
    c3_of_width <= c2_of_width;
  end

  // ----------------------------------------------------------------------
  // State update
  // ----------------------------------------------------------------------

  // A state of value 64 + s emits its low width bits, where the width is
  // the symbol's shift less one below its threshold, and moves to the
  // state of index base + (value >> width). The first state of a block
  // takes the index of the symbol's start, which is base + norm.

  logic [2:0] table_rle;
  logic [5:0] state_now   [3];
  logic [5:0] state_bits  [3];
  logic [2:0] state_width [3];
  logic [5:0] state_value [3];

  assign table_rle = {of_rle, ml_rle, ll_rle};

  for (genvar t = 0; t < 3; t++) begin : g_state
    logic [6:0] value;
    logic       below;
    logic [2:0] width;
    logic [6:0] scaled;
    logic [5:0] state_run [3];

    assign value = {1'b1, state_now[t]};
    assign below = 8'(value) < c3_threshold[t];
    assign width = c3_shift[t] - (below ? 3'd1 : 3'd0);

    always_comb begin
      if (c3_first) begin
        scaled = 7'(c3_norm[t]);
      end else if (below) begin
        scaled = value >> (c3_shift[t] - 3'd1);
      end else begin
        scaled = value >> c3_shift[t];
      end
    end

    // the three run candidates are formed beside the bound compares, which
    // then only select one, to keep the state loop short
    for (genvar r = 0; r < 3; r++) begin : g_run
      assign state_run[r] = scaled[5:0] + c3_offset[t][r];
    end

    always_comb begin
      if (scaled < c3_first_bound[t]) begin
        state_value[t] = state_run[0];
      end else if (scaled < c3_second_bound[t]) begin
        state_value[t] = state_run[1];
      end else begin
        state_value[t] = state_run[2];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state_now[t] <= '0;
      end else if (advance && c3_valid && !c3_flush && !table_rle[t]) begin
        state_now[t] <= state_value[t];
      end
    end

    always_ff @(posedge clk_advance) begin
      if (table_rle[t]) begin
        state_bits[t]  <= '0;
        state_width[t] <= '0;
      end else if (c3_flush) begin
        state_bits[t]  <= state_now[t];
        state_width[t] <= 3'd6;
      end else if (c3_first) begin
        state_bits[t]  <= '0;
        state_width[t] <= '0;
      end else begin
        state_bits[t]  <= state_now[t] & ((6'd1 << width) - 6'd1);
        state_width[t] <= width;
      end
    end
  end

  logic        c4_valid;
  logic        c4_flush;
  logic [15:0] c4_ll_extra;
  logic [4:0]  c4_ll_width;
  logic [15:0] c4_ml_extra;
  logic [4:0]  c4_ml_width;
  logic [25:0] c4_of_extra;
  logic [4:0]  c4_of_width;

  always_ff @(posedge clk_advance) begin
    if (rst) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    c4_flush    <= c3_flush;
    c4_ll_extra <= c3_ll_extra;
    c4_ll_width <= c3_ll_width;
    c4_ml_extra <= c3_ml_extra;
    c4_ml_width <= c3_ml_width;
    c4_of_extra <= c3_of_extra;
    c4_of_width <= c3_of_width;
  end

  // ----------------------------------------------------------------------
  // Field packing
  // ----------------------------------------------------------------------

  // A sequence writes the offset, match and literal states, then the
  // literal, match and offset extra bits. The flush writes the match,
  // offset and literal states and the closing 1 bit.

  logic [5:0]  field_a;
  logic [2:0]  width_a;
  logic [5:0]  field_b;
  logic [2:0]  width_b;
  logic [15:0] field_d;
  logic [4:0]  width_d;
  logic [15:0] field_e;
  logic [4:0]  width_e;
  logic [25:0] field_f;
  logic [4:0]  width_f;

  always_comb begin
    if (c4_flush) begin
      field_a = state_bits[1];
      width_a = state_width[1];
      field_b = state_bits[2];
      width_b = state_width[2];
      field_d = 16'd1;
      width_d = 5'd1;
      field_e = '0;
      width_e = '0;
      field_f = '0;
      width_f = '0;
    end else begin
      field_a = state_bits[2];
      width_a = state_width[2];
      field_b = state_bits[1];
      width_b = state_width[1];
      field_d = c4_ll_extra;
      width_d = c4_ll_width;
      field_e = c4_ml_extra;
      width_e = c4_ml_width;
      field_f = c4_of_extra;
      width_f = c4_of_width;
    end
  end

  logic        c5_valid;
  logic        c5_flush;
  logic [11:0] c5_states;
  logic [3:0]  c5_states_width;
  logic [21:0] c5_literal;
  logic [4:0]  c5_literal_width;
  logic [41:0] c5_extra;
  logic [5:0]  c5_extra_width;

  always_ff @(posedge clk_advance) begin
    if (rst) begin
      c5_valid <= 1'b0;
    end else begin
      c5_valid <= c4_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    c5_flush         <= c4_flush;
    c5_states        <= 12'(field_a) | (12'(field_b) << width_a);
    c5_states_width  <= 4'(width_a) + 4'(width_b);
    c5_literal       <= 22'(state_bits[0]) | (22'(field_d) << state_width[0]);
    c5_literal_width <= 5'(state_width[0]) + width_d;
    c5_extra         <= 42'(field_e) | (42'(field_f) << width_e);
    c5_extra_width   <= 6'(width_e) + 6'(width_f);
  end

  logic        c6_valid;
  logic        c6_flush;
  logic [33:0] c6_head;
  logic [5:0]  c6_head_width;
  logic [41:0] c6_extra;
  logic [5:0]  c6_extra_width;

  always_ff @(posedge clk_advance) begin
    if (rst) begin
      c6_valid <= 1'b0;
    end else begin
      c6_valid <= c5_valid;
    end
  end

  always_ff @(posedge clk_advance) begin
    c6_flush       <= c5_flush;
    c6_head        <= 34'(c5_states) | (34'(c5_literal) << c5_states_width);
    c6_head_width  <= 6'(c5_states_width) + 6'(c5_literal_width);
    c6_extra       <= c5_extra;
    c6_extra_width <= c5_extra_width;
  end

  // ----------------------------------------------------------------------
  // Output and sizing
  // ----------------------------------------------------------------------

  logic [79:0] item_data;
  logic [6:0]  item_count;
  logic [14:0] total_bits;

  assign item_data  = 80'(c6_head) | (80'(c6_extra) << c6_head_width);
  assign item_count = 7'(c6_head_width) + 7'(c6_extra_width);
  assign finish     = (advance && c6_valid && c6_flush) || span_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      bits_valid <= 1'b0;
      total_bits <= '0;
      size_done  <= 1'b0;
      size_bytes <= '0;
    end else begin
      size_done <= 1'b0;
      if (pass_start) begin
        total_bits <= '0;
      end else if ((mode == MODE_SIZE) && c6_valid) begin
        total_bits <= total_bits + 15'(item_count);
        if (c6_flush) begin
          size_done  <= 1'b1;
          size_bytes <= 12'((total_bits + 15'(item_count) + 15'd7) >> 3);
        end
      end
      if ((mode == MODE_WRITE) && advance) begin
        bits_valid <= c6_valid;
      end else if (bits_ready) begin
        bits_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_advance) begin
    bits_data  <= item_data;
    bits_count <= item_count;
    bits_last  <= c6_flush;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // The selector writes a slot only while the frame writer leaves it free,
  // so a read and a write never meet on one macro
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_issue && seq_wr_valid && (seq_wr_slot == read_slot)));

endmodule
