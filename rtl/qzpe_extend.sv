// ----------------------------------------------------------------------
// qzpe_extend.sv : one extend engine, backward and forward compare
// ----------------------------------------------------------------------

module qzpe_extend (
  input  logic         clk,
  input  logic         rst_in,
  input  logic         scan_en,

  // candidate from the selector
  input  logic         start,
  input  logic [25:0]  start_pos,
  input  logic [20:0]  start_ref,
  input  logic [26:0]  start_limit,
  input  logic         cancel,

  // result to the selector
  output logic         busy,
  output logic         geometry_valid,
  output logic [25:0]  geometry_pos,
  output logic [27:0]  geometry_delta,
  output logic         back_done,
  output logic [26:0]  match_start,
  output logic         back_error,
  output logic [26:0]  front,
  output logic         done,
  output logic [26:0]  match_end,
  output logic         forward_error,

  // stream limits, file progress registered once for all engines
  input  logic [21:0]  ref_len,
  input  logic [16:0]  ref_last_beat,
  input  logic [17:0]  ref_last_half,
  input  logic [26:0]  file_pos,
  input  logic         file_end,
  input  logic [22:0]  avail_word,
  input  logic         avail_end,

  // block buffer port
  output logic         ext_req,
  output logic [10:0]  ext_addr,
  input  logic         ext_gnt,
  input  logic [127:0] ext_rdata,
  input  logic         ext_rvalid,

  // reference fetch port
  output logic         rq_valid,
  output logic [20:0]  rq_off,
  output logic [4:0]   rq_beats,
  input  logic         rq_ready,
  input  logic         rd_valid,
  input  logic [255:0] rd_data,
  input  logic         rd_err,
  output logic         rd_ready
);

  // Four beats of reference are held here. A compare asks for more, which
  // wait in the read data FIFO and the fabric: it takes them only for file
  // words already written, so it always drains them in bounded time and
  // the shared read data never waits on the file. A new candidate keeps up
  // to 12 beats requested, since most stop within a few bytes and a stop
  // drops what was read ahead. Past 512 bytes forward, or below its first
  // backward chunk, it keeps 27, which is 54 cycles at 16 bytes a cycle.
  // A beat takes about 40 cycles from its request to its compare, and the
  // rest covers the spread of the fabric's read latency.
  localparam int BEATS   = 4;
  localparam int SHALLOW = BEATS + 8;
  localparam int SPACE   = BEATS + 23;
  localparam int BURST   = 16;
  localparam int BEAT_W  = $clog2(BEATS);
  localparam int SPACE_W = $clog2(SPACE + 1);

  // steps and words of one backward chunk of up to SPACE beats
  localparam int COUNT_W = $clog2(2 * SPACE + 2);

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LIMIT,
    BACK_PLAN,
    BACK_SPAN,
    BACK_CHUNK,
    BACK_RUN,
    BACK_DECIDE,
    FWD_PLAN,
    FWD_RUN,
    FWD_STOP,
    FWD_END,
    DRAIN
  } state_t;

  state_t state;
  logic   running;

  // A local copy of the reset keeps the core reset's fan-out out of the
  // engine's next-state logic
  logic rst;

  always_ff @(posedge clk) begin
    rst <= rst_in;
  end

  assign running = (state == BACK_RUN) || (state == FWD_RUN);

  // ----------------------------------------------------------------------
  // Candidate geometry
  // ----------------------------------------------------------------------

  logic [25:0]        cand_pos;
  logic [20:0]        cand_ref;
  logic [26:0]        cand_limit;
  logic signed [27:0] delta;
  logic signed [23:0] delta_words;
  logic [3:0]         delta_bytes;
  logic signed [27:0] limit_diff;
  logic [21:0]        limit_ref;
  logic [21:0]        chunk_hi;
  logic [16:0]        beat_hi;
  logic [16:0]        beat_lo;
  logic               chunk_full;
  logic [16:0]        chunk_first;
  logic [17:0]        chunk_beats;
  logic signed [23:0] fwd_word;

  assign delta_words = delta[27:4];
  assign delta_bytes = delta[3:0];
  assign limit_diff  = $signed({1'b0, cand_limit}) - delta;
  logic       deep;
  logic       deep_q;
  logic [5:0] space_limit;

  // The space follows the deep flag a cycle late, in step with the
  // registered request window
  assign space_limit = deep_q ? 6'(SPACE) : 6'(SHALLOW);
  assign chunk_full  = (beat_hi - beat_lo >= 17'(space_limit));

  logic cand_clk;

  qzpe_clock_gate u_cand_gate (
    .clk     (clk),
    .en      (((state == IDLE) && start) || (state == SETUP)),
    .test_en (scan_en),
    .gclk    (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    // the block start bounds the backward compare as well
    if (state == SETUP) begin
      delta <= $signed({2'b00, cand_pos}) - $signed({7'b0, cand_ref});
      if (cand_limit < {1'b0, cand_pos[25:14], 14'b0}) begin
        cand_limit <= {1'b0, cand_pos[25:14], 14'b0};
      end
    end else begin
      cand_pos   <= start_pos;
      cand_ref   <= start_ref;
      cand_limit <= start_limit;
    end
  end

  // ----------------------------------------------------------------------
  // File limit, in step with the availability of words
  // ----------------------------------------------------------------------

  logic signed [28:0] file_limit_ref;
  logic [17:0]        file_last_ref;
  logic [21:0]        fwd_limit;
  logic [17:0]        fwd_last_half;

  // The last byte below the limit is formed beside the limit itself, as
  // the file position plus the complement of the offset
  always_ff @(posedge clk) begin
    if (rst) begin
      file_limit_ref <= '0;
      file_last_ref  <= '0;
      fwd_limit      <= '0;
      fwd_last_half  <= '0;
    end else begin
      file_limit_ref <= $signed({2'b00, file_pos}) - $signed({delta[27], delta});
      file_last_ref  <= 18'((file_pos[21:0] + ~delta[21:0]) >> 4);
      if (file_end && (file_limit_ref < $signed({7'b0, ref_len}))) begin
        fwd_limit     <= file_limit_ref[21:0];
        fwd_last_half <= file_last_ref;
      end else begin
        fwd_limit     <= ref_len;
        fwd_last_half <= ref_last_half;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reference beat buffer
  // ----------------------------------------------------------------------

  logic [BEATS-1:0][255:0] beat_data;
  logic [BEATS-1:0]        beat_err;
  logic [BEAT_W-1:0]       beat_wr;
  logic [BEAT_W:0]         beat_rd;
  logic [BEAT_W:0]         beat_count;
  logic [SPACE_W-1:0]      beat_reserved;
  logic                    beat_take;
  logic                    beat_push;
  logic                    beat_pop;
  logic                    buffer_clear;
  logic signed [23:0]      word_limit;

  // read data after a stop or a cancel is taken and dropped
  assign rd_ready  = !running || (beat_count < (BEAT_W+1)'(BEATS));
  assign beat_take = rd_valid && rd_ready;
  assign beat_push = beat_take && running;

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic         beat_clk;
    logic [255:0] data;
    logic         error;

    qzpe_clock_gate u_beat_gate (
      .clk     (clk),
      .en      ((beat_push && (beat_wr == BEAT_W'(b))) || rst),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data  <= rd_data;
      error <= rd_err;
    end

    assign beat_data[b] = data;
    assign beat_err[b]  = error;
  end

  // ----------------------------------------------------------------------
  // Reference requests
  // ----------------------------------------------------------------------

  logic [16:0]        req_next;
  logic [5:0]         req_space;
  logic [17:0]        req_left;
  logic [5:0]         req_room;
  logic [4:0]         req_size;
  logic [BEAT_W:0]    count_next;
  logic [SPACE_W-1:0] reserved_next;
  logic               req_fit;
  logic               req_load;
  logic               req_load_q;
  logic               req_window_ok;
  logic signed [23:0] window_offset;

  // Space of the next cycle, were no request made in this one
  assign count_next    = buffer_clear ? '0 : beat_count + (BEAT_W+1)'(beat_push) - (BEAT_W+1)'(beat_pop);
  assign reserved_next = beat_reserved - SPACE_W'(beat_take && (state != IDLE));
  assign req_space     = space_limit - 6'(count_next) - 6'(reserved_next);
  assign req_room      = (req_space > 6'(BURST)) ? 6'(BURST) : req_space;

  // Bursts are of two beats or more, or the rest of the range. A request
  // waits until every word of the largest burst from here is written, and
  // that test is registered, so requests alternate with it.
  assign req_load = req_fit && running && (!rq_valid || rq_ready) && req_window_ok && !req_load_q;

  // The burst is sized a cycle ahead, from the space that the next cycle
  // will have. No request follows a request, so that space is exact when
  // a request is made. A new range is first sized in its second running
  // cycle, since its window test is cleared with the buffer.
  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      req_fit <= 1'b0;
    end else begin
      req_fit <= (req_left != '0) && (req_space != 6'd0) &&
                 ((req_space >= 6'd2) || (req_left <= 18'(req_space)));
    end
  end

  always_ff @(posedge clk) begin
    req_size <= (req_left < 18'(req_room)) ? req_left[4:0] : req_room[4:0];
  end

  // window offset and space describe one moment
  always_ff @(posedge clk) begin
    window_offset <= delta_words + $signed({17'b0, (deep ? 6'(SPACE) : 6'(SHALLOW)), 1'b0});
  end

  always_ff @(posedge clk) begin
    if (rst || buffer_clear) begin
      req_load_q    <= 1'b0;
      req_window_ok <= 1'b0;
    end else begin
      req_load_q    <= req_load;
      req_window_ok <= avail_end ||
                       ($signed({6'b0, req_next, 1'b0}) + window_offset < $signed({1'b0, avail_word}));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= 1'b0;
      rq_off   <= '0;
      rq_beats <= '0;
    end else if (req_load) begin
      rq_valid <= 1'b1;
      rq_off   <= {req_next[15:0], 5'b0};
      rq_beats <= req_size;
    end else if (rq_ready) begin
      rq_valid <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Block buffer requests
  // ----------------------------------------------------------------------

  // A word is asked for only once the reference half of its step is held,
  // so every word is compared in the cycle it returns
  logic signed [23:0] word_next;
  logic [COUNT_W-1:0] words_left;
  logic signed [23:0] word_bound;
  logic signed [23:0] word_bound_ahead;
  logic               word_bounded;
  logic               word_avail;
  logic               word_load;
  logic [1:0]         word_inflight;

  assign word_avail = avail_end ||
                      ($signed({word_next[23], word_next}) < $signed({2'b00, avail_word}));
  // both bounds are compared, and the beat written picks the result
  logic word_fits;

  assign word_fits  = beat_push ? (word_next < word_bound_ahead) : (word_next < word_bound);
  assign word_load  = running && (!ext_req || ext_gnt) && word_avail && word_fits &&
                      (!word_bounded || (words_left != '0));

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_req  <= 1'b0;
      ext_addr <= '0;
    end else if (!running) begin
      ext_req <= 1'b0;
    end else if (word_load) begin
      ext_req  <= 1'b1;
      ext_addr <= word_next[10:0];
    end else if (ext_gnt) begin
      ext_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_inflight <= '0;
    end else begin
      word_inflight <= word_inflight + 2'(ext_gnt && ext_req) - 2'(ext_rvalid);
    end
  end

  // A word may also be asked for in the cycle its beat is written, since it
  // returns three cycles later. The bounds lag the beat count by a cycle,
  // which only delays a request, and are held at their lowest while a
  // chunk is set up, since the count restarts.
  always_ff @(posedge clk) begin
    if (buffer_clear) begin
      word_bound       <= 24'sh800000;
      word_bound_ahead <= 24'sh800000;
    end else begin
      word_bound       <= word_limit + 24'sd1;
      word_bound_ahead <= word_limit + 24'sd3;
    end
  end

  // ----------------------------------------------------------------------
  // Word arrival: rotate to the reference alignment
  // ----------------------------------------------------------------------

  logic [127:0]       prev_word;
  logic               prev_valid;
  logic [17:0]        arrive_half;
  logic               arrive;
  logic               prime;
  logic [255:0]       file_pair;
  logic [127:0]       file_aligned;
  logic [21:0]        range_lo;
  logic [COUNT_W-1:0] steps_left;
  logic [15:0]        care_bytes;
  logic [15:0]        force_bytes;
  logic               fwd_stop;

  assign arrive = ext_rvalid && running && prev_valid && !fwd_stop;
  assign prime  = ext_rvalid && running && !prev_valid;

  // file byte at 16 * step + delta + i
  always_comb begin
    file_pair = {ext_rdata, prev_word};
    for (int i = 0; i < 16; i++) begin
      file_aligned[8*i +: 8] = file_pair[8*(32'(delta_bytes) + i) +: 8];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      care_bytes[i]  = ({arrive_half, 4'(i)} >= range_lo) &&
                       ((state == FWD_RUN) || ({arrive_half, 4'(i)} < chunk_hi));
      force_bytes[i] = (state == FWD_RUN) && ({arrive_half, 4'(i)} >= fwd_limit);
    end
  end

  logic prev_clk;

  qzpe_clock_gate u_prev_gate (
    .clk     (clk),
    .en      ((ext_rvalid && running) || rst),
    .test_en (scan_en),
    .gclk    (prev_clk)
  );

  always_ff @(posedge prev_clk) begin
    prev_word <= ext_rdata;
  end

  // ----------------------------------------------------------------------
  // Operand register
  // ----------------------------------------------------------------------

  logic         op_valid;
  logic         op_forward;
  logic         op_first;
  logic         op_last;
  logic         op_limit;
  logic [17:0]  op_half;
  logic [127:0] op_file;
  logic [127:0] op_ref;
  logic         op_err;
  logic [15:0]  op_care;
  logic [15:0]  op_force;
  logic         op_clk;
  logic [255:0] beat_word;
  logic [127:0] ref_half;
  logic         ref_err;

  // reference half of the step, from the buffer in the cycle its word returns
  always_comb begin
    beat_word = beat_data[beat_rd[BEAT_W:1]];
    ref_half  = beat_rd[0] ? beat_word[255:128] : beat_word[127:0];
    ref_err   = beat_err[beat_rd[BEAT_W:1]];
  end

  qzpe_clock_gate u_op_gate (
    .clk     (clk),
    .en      (arrive || rst),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_file  <= file_aligned;
    op_ref   <= ref_half;
    op_err   <= ref_err;
    op_care  <= care_bytes;
    op_force <= force_bytes;
    op_half  <= arrive_half;
    op_first <= (arrive_half == 18'(cand_ref >> 4));
    op_last  <= (steps_left == COUNT_W'(1));
    op_limit <= (arrive_half >= fwd_last_half);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid   <= 1'b0;
      op_forward <= 1'b0;
    end else begin
      op_valid   <= arrive;
      op_forward <= (state == FWD_RUN);
    end
  end

  // ----------------------------------------------------------------------
  // Forward loop: compare, stop and length in one cycle
  // ----------------------------------------------------------------------

  logic [15:0]  byte_miss;
  logic         step_stop;
  logic         fwd_live;
  logic [26:0]  front_pos;
  logic [5:0]   fwd_steps;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_miss[i] = op_care[i] &&
                     (op_force[i] || op_err || (op_ref[8*i +: 8] != op_file[8*i +: 8]));
    end
  end

  assign fwd_live  = op_valid && op_forward && !fwd_stop && (state == FWD_RUN);
  assign step_stop = (|byte_miss) || op_limit;
  assign beat_pop  = arrive && beat_rd[0];

  logic [15:0] stop_miss;
  logic [15:0] stop_force;
  logic        stop_err;
  logic [17:0] stop_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_stop  <= 1'b0;
      front_pos <= '0;
    end else if ((state == SETUP) || (state == FWD_PLAN)) begin
      fwd_stop  <= 1'b0;
      front_pos <= {1'b0, cand_pos};
    end else if (fwd_live) begin
      fwd_stop <= step_stop;
      if (!step_stop) begin
        front_pos <= 27'($signed({6'b0, op_half, 4'b0}) + delta + 28'sd16);
      end
    end
  end

  // Steps passed, for the read depth. The first step ends at the next
  // 16-byte boundary of the reference, each later one 16 bytes on.
  always_ff @(posedge clk) begin
    if (rst || (state == SETUP) || (state == FWD_PLAN)) begin
      fwd_steps <= '0;
    end else if (fwd_live && !step_stop) begin
      fwd_steps <= fwd_steps + 6'd1;
    end
  end

  // every compared step is held, so the last one held is the stop
  always_ff @(posedge clk) begin
    if (fwd_live) begin
      stop_miss  <= byte_miss;
      stop_force <= op_force;
      stop_err   <= op_err;
      stop_half  <= op_half;
    end
  end

  // every step with both operands and no stop adds sixteen bytes
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (fwd_live && !step_stop && !op_first) |=> (front_pos == $past(front_pos) + 27'd16));

  // ----------------------------------------------------------------------
  // Backward mismatch tracking
  // ----------------------------------------------------------------------

  logic        back_valid;
  logic        back_last;
  logic [15:0] back_miss;
  logic        back_err_q;
  logic [17:0] back_half;
  logic        back_hit;
  logic [21:0] back_pos;
  logic        back_pos_err;
  logic        chunk_end;
  logic [3:0]  back_top;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= op_valid && !op_forward && (state == BACK_RUN);
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid && !op_forward) begin
      back_miss  <= byte_miss;
      back_err_q <= op_err;
      back_half  <= op_half;
      back_last  <= op_last;
    end
  end

  // highest mismatching byte of the chunk, found in ascending order
  always_comb begin
    back_top = '0;
    for (int i = 0; i < 16; i++) begin
      if (back_miss[i]) begin
        back_top = 4'(i);
      end
    end
  end

  assign chunk_end = back_valid && back_last;

  always_ff @(posedge clk) begin
    if (rst || (state == SETUP)) begin
      back_hit     <= 1'b0;
      back_pos     <= '0;
      back_pos_err <= 1'b0;
    end else if (back_valid && (|back_miss)) begin
      back_hit     <= 1'b1;
      back_pos     <= {back_half, back_top};
      back_pos_err <= back_err_q;
    end
  end

  // ----------------------------------------------------------------------
  // Forward stop position
  // ----------------------------------------------------------------------

  logic [3:0]  stop_first;
  logic [21:0] stop_ref;
  logic        stop_on_error;
  logic [21:0] result_ref;

  always_comb begin
    stop_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (stop_miss[i]) begin
        stop_first = 4'(i);
      end
    end
  end

  assign stop_ref      = (|stop_miss) ? {stop_half, stop_first} : ({stop_half, 4'b0} + 22'd16);
  // the lowest miss alone, as a one-hot mask
  logic [15:0] stop_lowest;

  assign stop_lowest   = stop_miss & ~(stop_miss - 16'd1);
  assign stop_on_error = stop_err && (|(stop_lowest & ~stop_force));

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      back_done     <= 1'b0;
      done          <= 1'b0;
      back_error    <= 1'b0;
      forward_error <= 1'b0;
      req_left      <= '0;
      word_bounded  <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (start && !cancel) begin
            state         <= SETUP;
            back_done     <= 1'b0;
            done          <= 1'b0;
            back_error    <= 1'b0;
            forward_error <= 1'b0;
          end
        end

        SETUP : begin
          state <= LIMIT;
        end

        // reference limit of the backward compare, clipped to the reference
        LIMIT : begin
          chunk_hi <= {1'b0, cand_ref};
          fwd_word <= $signed({6'b0, 18'(cand_ref >> 4)}) + delta_words;
          if (limit_diff[27]) begin
            limit_ref <= '0;
          end else if (limit_diff[26:22] != '0) begin
            limit_ref <= '1;
          end else begin
            limit_ref <= limit_diff[21:0];
          end
          state <= BACK_PLAN;
        end

        // the forward beat count waits here unless a chunk is set up
        BACK_PLAN : begin
          chunk_beats <= {1'b0, ref_last_beat} - 18'(cand_ref >> 5) + 18'd1;
          if (chunk_hi <= limit_ref) begin
            result_ref <= limit_ref;
            state      <= FWD_PLAN;
          end else begin
            beat_hi <= 17'((chunk_hi - 22'd1) >> 5);
            beat_lo <= 17'(limit_ref >> 5);
            state   <= BACK_SPAN;
          end
        end

        // first beat and length of the chunk, a cycle ahead of its start
        BACK_SPAN : begin
          if (chunk_full) begin
            chunk_first <= beat_hi - 17'(space_limit - 6'd1);
            chunk_beats <= 18'(space_limit);
          end else begin
            chunk_first <= beat_lo;
            chunk_beats <= 18'(beat_hi - beat_lo) + 18'd1;
          end
          state <= BACK_CHUNK;
        end

        BACK_CHUNK : begin
          req_next     <= chunk_first;
          req_left     <= chunk_beats;
          word_bounded <= 1'b1;
          state        <= BACK_RUN;
        end

        BACK_RUN : begin
          if (chunk_end) begin
            state <= BACK_DECIDE;
          end
        end

        // the highest mismatch of the chunk ends the backward compare
        BACK_DECIDE : begin
          chunk_beats <= {1'b0, ref_last_beat} - 18'(cand_ref >> 5) + 18'd1;
          if (back_hit) begin
            result_ref <= back_pos + 22'd1;
            back_error <= back_pos_err;
            state      <= FWD_PLAN;
          end else if (range_lo <= limit_ref) begin
            result_ref <= limit_ref;
            state      <= FWD_PLAN;
          end else begin
            chunk_hi <= range_lo;
            state    <= BACK_PLAN;
          end
        end

        // the start is published with the forward compare
        FWD_PLAN : begin
          back_done    <= 1'b1;
          req_next     <= 17'(cand_ref >> 5);
          req_left     <= chunk_beats;
          word_bounded <= 1'b0;
          state        <= FWD_RUN;
        end

        FWD_RUN : begin
          if (fwd_stop) begin
            state <= FWD_STOP;
          end
        end

        FWD_STOP : begin
          result_ref    <= stop_ref;
          forward_error <= stop_on_error;
          state         <= FWD_END;
        end

        FWD_END : begin
          done  <= 1'b1;
          state <= DRAIN;
        end

        DRAIN : begin
          req_left <= '0;
          if ((beat_reserved == '0) && !rq_valid && (word_inflight == 2'd0)) begin
            state <= IDLE;
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase

      // request range consumed
      if (req_load) begin
        req_next <= req_next + 17'(req_size);
        req_left <= req_left - 18'(req_size);
      end

      if (cancel && (state != IDLE) && (state != DRAIN)) begin
        state    <= DRAIN;
        req_left <= '0;
      end
    end
  end

  assign busy = (state != IDLE);

  // deeper reads for a long compare
  always_ff @(posedge clk) begin
    if (rst) begin
      deep_q <= 1'b0;
    end else begin
      deep_q <= deep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (state == SETUP)) begin
      deep <= 1'b0;
    end else if ((state == BACK_DECIDE) && !back_hit && (range_lo > limit_ref)) begin
      deep <= 1'b1;
    end else if ((state == FWD_RUN) && (fwd_steps >= ((cand_ref[3:0] == 4'd0) ? 6'd32 : 6'd33))) begin
      deep <= 1'b1;
    end
  end

  // the candidate and its offset, from the cycle after the setup
  assign geometry_valid = (state != SETUP);
  assign geometry_pos   = cand_pos;
  assign geometry_delta = delta;

  // ----------------------------------------------------------------------
  // Step and word positions of the running chunk or forward compare
  // ----------------------------------------------------------------------

  // Chunk counts from the low bits alone, exact since a chunk is short
  logic [COUNT_W-1:0] chunk_last_low;
  logic [COUNT_W-1:0] chunk_first_low;

  assign chunk_last_low  = COUNT_W'((chunk_hi - 22'd1) >> 4);
  assign chunk_first_low = COUNT_W'(arrive_half);

  always_ff @(posedge clk) begin
    if (state == BACK_SPAN) begin
      if (chunk_full) begin
        range_lo    <= {beat_hi - 17'(space_limit - 6'd1), 5'b0};
        arrive_half <= {beat_hi - 17'(space_limit - 6'd1), 1'b0};
      end else begin
        range_lo    <= limit_ref;
        arrive_half <= 18'(limit_ref >> 4);
      end
    end else if (state == BACK_CHUNK) begin
      steps_left <= chunk_last_low - chunk_first_low + COUNT_W'(1);
      words_left <= chunk_last_low - chunk_first_low + COUNT_W'(2);
      word_next  <= $signed({6'b0, arrive_half}) + delta_words;
    end else if (state == FWD_PLAN) begin
      range_lo    <= {1'b0, cand_ref};
      steps_left  <= '0;
      words_left  <= '0;
      arrive_half <= 18'(cand_ref >> 4);
      word_next   <= fwd_word;
    end else begin
      if (arrive) begin
        arrive_half <= arrive_half + 18'd1;
        if (state == BACK_RUN) begin
          steps_left <= steps_left - COUNT_W'(1);
        end
      end
      if (word_load) begin
        word_next <= word_next + 24'sd1;
        if (state == BACK_RUN) begin
          words_left <= words_left - COUNT_W'(1);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Buffer pointers and counters
  // ----------------------------------------------------------------------

  assign buffer_clear = (state == BACK_CHUNK) || (state == FWD_PLAN);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_wr       <= '0;
      beat_rd       <= '0;
      beat_count    <= '0;
      beat_reserved <= '0;
      word_limit    <= '0;
      prev_valid    <= 1'b0;
    end else begin
      beat_reserved <= reserved_next + (req_load ? SPACE_W'(req_size) : '0);
      if (buffer_clear) begin
        beat_wr    <= '0;
        beat_count <= '0;
        prev_valid <= 1'b0;
        if (state == BACK_CHUNK) begin
          beat_rd    <= {BEAT_W'(0), arrive_half[0]};
          word_limit <= $signed({6'b0, chunk_first, 1'b0}) + delta_words;
        end else begin
          beat_rd    <= {BEAT_W'(0), cand_ref[4]};
          word_limit <= fwd_word - $signed({23'b0, cand_ref[4]});
        end
      end else begin
        if (beat_push) begin
          beat_wr    <= beat_wr + BEAT_W'(1);
          word_limit <= word_limit + 24'sd2;
        end
        if (arrive) begin
          beat_rd <= beat_rd + (BEAT_W+1)'(1);
        end
        beat_count <= count_next;
        if (prime) begin
          prev_valid <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Results in file positions
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      front <= '0;
    end else if (state == SETUP) begin
      front <= {1'b0, cand_pos};
    end else if (state == FWD_RUN) begin
      front <= front_pos;
    end
  end

  logic match_clk;

  qzpe_clock_gate u_match_gate (
    .clk     (clk),
    .en      ((state == FWD_PLAN) || (state == FWD_END)),
    .test_en (scan_en),
    .gclk    (match_clk)
  );

  always_ff @(posedge match_clk) begin
    if (state == FWD_PLAN) begin
      match_start <= 27'($signed({6'b0, result_ref}) + delta);
    end else begin
      match_end <= 27'($signed({6'b0, result_ref}) + delta);
    end
  end

endmodule
