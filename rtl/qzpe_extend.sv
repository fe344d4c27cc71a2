// ----------------------------------------------------------------------
// qzpe_extend.sv : one extend engine, backward and forward compare
// ----------------------------------------------------------------------

module qzpe_extend (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // candidate from the selector
  input  logic         start,
  input  logic [25:0]  start_pos,
  input  logic [20:0]  start_ref,
  input  logic [26:0]  start_limit,
  input  logic         cancel,

  // result to the selector
  output logic         busy,
  output logic         back_done,
  output logic [26:0]  match_start,
  output logic         back_error,
  output logic [26:0]  front,
  output logic         done,
  output logic [26:0]  match_end,
  output logic         forward_error,

  // stream limits
  input  logic [21:0]  ref_len,
  input  logic [26:0]  wr_pos,
  input  logic         wr_end,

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

  // Eight beats of reference are held, so a request never asks for more
  // than the buffer can take and the shared read data never waits here
  localparam int BEATS      = 8;
  localparam int FILE_DEPTH = 4;

  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    LIMIT,
    CLAMP,
    BACK_PLAN,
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

  // ----------------------------------------------------------------------
  // Candidate geometry
  // ----------------------------------------------------------------------

  logic signed [27:0] delta;
  logic signed [23:0] delta_words;
  logic [3:0]         delta_bytes;
  logic [20:0]        cand_ref;
  logic [25:0]        cand_pos;
  logic [26:0]        cand_limit;
  logic signed [27:0] limit_diff;
  logic signed [27:0] limit_wide;
  logic [21:0]        limit_ref;
  logic [21:0]        chunk_hi;
  logic [21:0]        chunk_lo;
  logic [16:0]        beat_hi;
  logic [16:0]        beat_lo;

  assign delta_words = delta[27:4];
  assign delta_bytes = delta[3:0];

  // ----------------------------------------------------------------------
  // File limit, registered in step with the availability of words
  // ----------------------------------------------------------------------

  logic [26:0]        wr_pos_q;
  logic               wr_end_q;
  logic [22:0]        limit_word;
  logic               limit_end;
  logic signed [28:0] file_limit_ref;
  logic [22:0]        avail_word;
  logic               avail_end;
  logic [21:0]        fwd_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_pos_q       <= '0;
      wr_end_q       <= 1'b0;
      limit_word     <= '0;
      limit_end      <= 1'b0;
      file_limit_ref <= '0;
      avail_word     <= '0;
      avail_end      <= 1'b0;
      fwd_limit      <= '0;
    end else begin
      wr_pos_q       <= wr_pos;
      wr_end_q       <= wr_end;
      limit_word     <= wr_pos_q[26:4];
      limit_end      <= wr_end_q;
      file_limit_ref <= $signed({2'b00, wr_pos_q}) - $signed({delta[27], delta});
      avail_word     <= limit_word;
      avail_end      <= limit_end;
      if (limit_end && (file_limit_ref < $signed({7'b0, ref_len}))) begin
        fwd_limit <= file_limit_ref[21:0];
      end else begin
        fwd_limit <= ref_len;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reference beat buffer
  // ----------------------------------------------------------------------

  logic [BEATS-1:0][255:0] beat_data;
  logic [BEATS-1:0]        beat_err;
  logic [2:0]              beat_wr;
  logic [3:0]              beat_rd;
  logic [3:0]              beat_count;
  logic [3:0]              beat_reserved;
  logic                    beat_push;
  logic                    beat_pop;
  logic                    buffer_clear;

  // read data is always taken: requests are sized to the free space
  assign rd_ready  = 1'b1;
  assign beat_push = rd_valid && (state != DRAIN) && (state != IDLE);

  for (genvar b = 0; b < BEATS; b++) begin : g_beat
    logic beat_clk;

    qzpe_clock_gate u_beat_gate (
      .clk     (clk),
      .en      ((beat_push && (beat_wr == 3'(b))) || rst),
      .test_en (scan_en),
      .gclk    (beat_clk)
    );

    logic [255:0] data;
    logic         error;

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

  logic [16:0] req_next;
  logic [16:0] req_last;
  logic        req_open;
  logic [4:0]  req_space;
  logic [17:0] req_left;
  logic [4:0]  req_size;
  logic        req_load;

  assign req_space = 5'(BEATS) - 5'(beat_count) - 5'(beat_reserved);
  assign req_left  = {1'b0, req_last} - {1'b0, req_next} + 18'd1;
  assign req_size  = (req_left < 18'(req_space)) ? req_left[4:0] : req_space;

  // Bursts of at least four beats, or the rest of the range
  assign req_load = req_open && (!rq_valid || rq_ready) &&
                    (req_space != 5'd0) &&
                    ((req_space >= 5'd4) || (req_left <= 18'(req_space))) &&
                    ((state == BACK_RUN) || (state == FWD_RUN));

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
  // Block buffer requests and word queue
  // ----------------------------------------------------------------------

  logic signed [23:0]          word_next;
  logic signed [23:0]          word_last;
  logic                        word_bounded;
  logic                        word_avail;
  logic                        word_load;
  logic [2:0]                  word_credit;
  logic [1:0]                  word_inflight;
  logic [FILE_DEPTH-1:0][127:0] word_data;
  logic [1:0]                  word_wr;
  logic [1:0]                  word_rd;
  logic [2:0]                  word_count;
  logic                        word_pop;
  logic                        word_running;
  logic [127:0]                prev_word;
  logic                        prev_valid;

  assign word_running = (state == BACK_RUN) || (state == FWD_RUN);
  assign word_avail   = avail_end ||
                        ($signed({word_next[23], word_next}) < $signed({2'b00, avail_word}));
  assign word_load    = word_running && (!ext_req || ext_gnt) && word_avail &&
                        (!word_bounded || (word_next <= word_last)) &&
                        ((word_credit < 3'(FILE_DEPTH)) || word_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      ext_req  <= 1'b0;
      ext_addr <= '0;
    end else if (!word_running) begin
      ext_req <= 1'b0;
    end else if (word_load) begin
      ext_req  <= 1'b1;
      ext_addr <= word_next[10:0];
    end else if (ext_gnt) begin
      ext_req <= 1'b0;
    end
  end

  // the macro data of a grant returns two cycles later
  always_ff @(posedge clk) begin
    if (rst) begin
      word_inflight <= '0;
    end else begin
      word_inflight <= word_inflight + 2'(ext_gnt && ext_req) - 2'(ext_rvalid);
    end
  end

  for (genvar w = 0; w < FILE_DEPTH; w++) begin : g_word
    logic word_clk;

    qzpe_clock_gate u_word_gate (
      .clk     (clk),
      .en      ((ext_rvalid && (word_wr == 2'(w))) || rst),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    logic [127:0] data;

    always_ff @(posedge word_clk) begin
      data <= ext_rdata;
    end

    assign word_data[w] = data;
  end

  // ----------------------------------------------------------------------
  // Compare issue
  // ----------------------------------------------------------------------

  logic [17:0]  step_half;
  logic [17:0]  step_last;
  logic [17:0]  fwd_last_half;
  logic         issue_done;
  logic         fwd_stop;
  logic         prime;
  logic         step_go;
  logic         limit_go;
  logic         beat_ready;
  logic         file_ready;
  logic [255:0] beat_word;
  logic [127:0] ref_half;
  logic         ref_err;
  logic [255:0] file_pair;
  logic [127:0] file_aligned;
  logic [21:0]  range_lo;
  logic [21:0]  range_hi;

  assign fwd_last_half = 18'((fwd_limit - 22'd1) >> 4);
  assign beat_ready    = (beat_count != 4'd0);
  assign file_ready    = prev_valid && (word_count != 3'd0);
  assign prime         = word_running && !prev_valid && (word_count != 3'd0);

  // A forward step past the limit needs no data: it only ends the match
  assign limit_go = (state == FWD_RUN) && !issue_done && !fwd_stop &&
                    (step_half > fwd_last_half);
  assign step_go  = !issue_done && !limit_go && beat_ready && file_ready &&
                    ((state == BACK_RUN) || ((state == FWD_RUN) && !fwd_stop));
  assign word_pop = prime || step_go;
  assign beat_pop = step_go && beat_rd[0];

  always_comb begin
    beat_word = beat_data[beat_rd[3:1]];
    ref_half  = beat_rd[0] ? beat_word[255:128] : beat_word[127:0];
    ref_err   = beat_err[beat_rd[3:1]];
  end

  // byte rotator: file byte at 16 * step + delta + i
  always_comb begin
    file_pair = {word_data[word_rd], prev_word};
    for (int i = 0; i < 16; i++) begin
      file_aligned[8*i +: 8] = file_pair[8*(32'(delta_bytes) + i) +: 8];
    end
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
  logic [127:0] op_ref;
  logic [127:0] op_file;
  logic         op_err;
  logic [15:0]  op_care;
  logic [15:0]  op_force;
  logic [15:0]  care_bytes;
  logic [15:0]  force_bytes;
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      care_bytes[i]  = ({step_half, 4'(i)} >= 22'(range_lo)) &&
                       ((state == FWD_RUN) || ({step_half, 4'(i)} < 22'(range_hi)));
      force_bytes[i] = (state == FWD_RUN) && (limit_go || ({step_half, 4'(i)} >= 22'(fwd_limit)));
    end
  end

  logic op_clk;

  qzpe_clock_gate u_op_gate (
    .clk     (clk),
    .en      (step_go || limit_go || rst),
    .test_en (scan_en),
    .gclk    (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_ref   <= ref_half;
    op_file  <= file_aligned;
    op_err   <= ref_err && !limit_go;
    op_care  <= care_bytes;
    op_force <= force_bytes;
    op_half  <= step_half;
    op_first <= (step_half == 18'(cand_ref >> 4));
    op_last  <= (step_half == step_last);
    op_limit <= limit_go || (step_half >= fwd_last_half);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid   <= 1'b0;
      op_forward <= 1'b0;
    end else begin
      op_valid   <= step_go || limit_go;
      op_forward <= (state == FWD_RUN);
    end
  end

  // ----------------------------------------------------------------------
  // Forward loop: compare, stop and length in one cycle
  // ----------------------------------------------------------------------

  logic [15:0] byte_miss;
  logic        step_stop;
  logic        fwd_live;
  logic [21:0] front_ref;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_miss[i] = op_care[i] &&
                     (op_force[i] || op_err || (op_ref[8*i +: 8] != op_file[8*i +: 8]));
    end
  end

  assign fwd_live  = op_valid && op_forward && !fwd_stop && (state == FWD_RUN);
  assign step_stop = (|byte_miss) || op_limit;

  logic [15:0] stop_miss;
  logic [15:0] stop_force;
  logic        stop_err;
  logic [17:0] stop_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_stop  <= 1'b0;
      front_ref <= '0;
    end else if (state == FWD_PLAN) begin
      fwd_stop  <= 1'b0;
      front_ref <= {1'b0, cand_ref};
    end else if (fwd_live) begin
      if (step_stop) begin
        fwd_stop <= 1'b1;
      end else begin
        front_ref <= {op_half[17:0], 4'b0} + 22'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fwd_live && step_stop) begin
      stop_miss  <= byte_miss;
      stop_force <= op_force;
      stop_err   <= op_err;
      stop_half  <= op_half;
    end
  end

  // every step with both operands and no stop adds sixteen bytes
  assert property (@(posedge clk) disable iff (rst)
    (fwd_live && !step_stop && !op_first) |=> (front_ref == $past(front_ref) + 22'd16));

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

  always_ff @(posedge clk) begin
    if (rst) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= op_valid && !op_forward;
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
  logic [3:0] back_top;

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

  always_comb begin
    stop_first = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (stop_miss[i]) begin
        stop_first = 4'(i);
      end
    end
  end

  assign stop_ref      = (|stop_miss) ? {stop_half, stop_first} : ({stop_half, 4'b0} + 22'd16);
  assign stop_on_error = stop_err && (|stop_miss) && !stop_force[stop_first];

  // ----------------------------------------------------------------------
  // Sequencing
  // ----------------------------------------------------------------------

  logic [21:0] result_ref;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      back_done     <= 1'b0;
      done          <= 1'b0;
      back_error    <= 1'b0;
      forward_error <= 1'b0;
      issue_done    <= 1'b0;
      req_open      <= 1'b0;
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

        // reference limit of the backward compare, clipped at position 0
        SETUP : begin
          state <= LIMIT;
        end

        LIMIT : begin
          chunk_hi   <= {1'b0, cand_ref};
          limit_wide <= limit_diff;
          state      <= CLAMP;
        end

        CLAMP : begin
          if (limit_wide <= 0) begin
            limit_ref <= '0;
          end else begin
            limit_ref <= limit_wide[21:0];
          end
          state <= BACK_PLAN;
        end

        BACK_PLAN : begin
          if (chunk_hi <= limit_ref) begin
            back_done <= 1'b1;
            state     <= FWD_PLAN;
          end else begin
            beat_hi <= 17'((chunk_hi - 22'd1) >> 5);
            beat_lo <= 17'(limit_ref >> 5);
            state   <= BACK_CHUNK;
          end
        end

        BACK_CHUNK : begin
          if (beat_hi - beat_lo >= 17'(BEATS)) begin
            beat_lo  <= beat_hi - 17'(BEATS - 1);
            chunk_lo <= {beat_hi - 17'(BEATS - 1), 5'b0};
            req_next <= beat_hi - 17'(BEATS - 1);
          end else begin
            chunk_lo <= limit_ref;
            req_next <= beat_lo;
          end
          req_last     <= beat_hi;
          req_open     <= 1'b1;
          issue_done   <= 1'b0;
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
          if (back_hit) begin
            back_done  <= 1'b1;
            back_error <= back_pos_err;
            state      <= FWD_PLAN;
          end else if (chunk_lo <= limit_ref) begin
            back_done <= 1'b1;
            state     <= FWD_PLAN;
          end else begin
            chunk_hi <= chunk_lo;
            state    <= BACK_PLAN;
          end
        end

        FWD_PLAN : begin
          req_next     <= 17'(cand_ref >> 5);
          req_last     <= 17'((ref_len - 22'd1) >> 5);
          req_open     <= 1'b1;
          issue_done   <= 1'b0;
          word_bounded <= 1'b0;
          state        <= FWD_RUN;
        end

        FWD_RUN : begin
          if (fwd_live && step_stop) begin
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
          req_open <= 1'b0;
          if ((beat_reserved == 4'd0) && !rq_valid && (word_inflight == 2'd0)) begin
            state <= IDLE;
          end
        end

        default : begin
          state <= IDLE;
        end
      endcase

      // last step issued
      if ((state == BACK_RUN) && step_go && (step_half == step_last)) begin
        issue_done <= 1'b1;
      end
      if ((state == FWD_RUN) && (limit_go || (step_go && (step_half >= fwd_last_half)))) begin
        issue_done <= 1'b1;
      end

      // request range consumed
      if (req_load) begin
        req_next <= req_next + 17'(req_size);
      end
      if (req_load && (req_left <= 18'(req_space))) begin
        req_open <= 1'b0;
      end

      if (cancel && (state != IDLE) && (state != DRAIN)) begin
        state    <= DRAIN;
        req_open <= 1'b0;
      end
    end
  end

  assign busy = (state != IDLE);

  // ----------------------------------------------------------------------
  // Geometry registers
  // ----------------------------------------------------------------------

  assign limit_diff = $signed({1'b0, cand_limit}) - delta;

  always_ff @(posedge clk) begin
    if ((state == IDLE) && start) begin
      cand_pos   <= start_pos;
      cand_ref   <= start_ref;
      cand_limit <= start_limit;
    end
    // the block start bounds the backward compare as well
    if (state == SETUP) begin
      delta <= $signed({2'b00, cand_pos}) - $signed({7'b0, cand_ref});
      if (cand_limit < {1'b0, cand_pos[25:14], 14'b0}) begin
        cand_limit <= {1'b0, cand_pos[25:14], 14'b0};
      end
    end
  end

  // compare range of the running chunk or of the forward compare
  always_ff @(posedge clk) begin
    if (state == BACK_CHUNK) begin
      range_hi <= chunk_hi;
      if (beat_hi - beat_lo >= 17'(BEATS)) begin
        range_lo  <= {beat_hi - 17'(BEATS - 1), 5'b0};
        step_half <= {beat_hi - 17'(BEATS - 1), 1'b0};
        word_next <= $signed({6'b0, beat_hi - 17'(BEATS - 1), 1'b0}) + delta_words;
      end else begin
        range_lo  <= limit_ref;
        step_half <= 18'(limit_ref >> 4);
        word_next <= $signed({6'b0, 18'(limit_ref >> 4)}) + delta_words;
      end
      step_last <= 18'((chunk_hi - 22'd1) >> 4);
      word_last <= $signed({6'b0, 18'((chunk_hi - 22'd1) >> 4)}) + delta_words + 24'sd1;
    end else if (state == FWD_PLAN) begin
      range_lo  <= {1'b0, cand_ref};
      range_hi  <= ref_len;
      step_half <= 18'(cand_ref >> 4);
      step_last <= '1;
      word_next <= $signed({6'b0, 18'(cand_ref >> 4)}) + delta_words;
      word_last <= '0;
    end else begin
      if (step_go || limit_go) begin
        step_half <= step_half + 18'd1;
      end
      if (word_load) begin
        word_next <= word_next + 24'sd1;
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
    end else begin
      beat_reserved <= beat_reserved + (req_load ? 4'(req_size) : 4'd0) - 4'(rd_valid && (state != IDLE));
      if (buffer_clear) begin
        beat_wr    <= '0;
        beat_count <= '0;
        if (state == BACK_CHUNK) begin
          beat_rd <= {3'b0, (beat_hi - beat_lo >= 17'(BEATS)) ? 1'b0 : limit_ref[4]};
        end else begin
          beat_rd <= {3'b0, cand_ref[4]};
        end
      end else begin
        if (beat_push) begin
          beat_wr <= beat_wr + 3'd1;
        end
        if (step_go) begin
          beat_rd <= beat_rd + 4'd1;
        end
        beat_count <= beat_count + 4'(beat_push) - 4'(beat_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word_wr     <= '0;
      word_rd     <= '0;
      word_count  <= '0;
      word_credit <= '0;
      prev_valid  <= 1'b0;
    end else if (buffer_clear || (state == DRAIN) || (state == IDLE)) begin
      word_wr     <= '0;
      word_rd     <= '0;
      word_count  <= '0;
      word_credit <= '0;
      prev_valid  <= 1'b0;
    end else begin
      if (ext_rvalid) begin
        word_wr <= word_wr + 2'd1;
      end
      if (word_pop) begin
        word_rd <= word_rd + 2'd1;
      end
      word_count  <= word_count + 3'(ext_rvalid) - 3'(word_pop);
      word_credit <= word_credit + 3'(word_load) - 3'(word_pop);
      if (prime) begin
        prev_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_pop) begin
      prev_word <= word_data[word_rd];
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
      front <= 27'($signed({6'b0, front_ref}) + delta);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == BACK_PLAN) || (state == BACK_DECIDE)) begin
      match_start <= 27'($signed({6'b0, back_hit ? back_pos + 22'd1 : limit_ref}) + delta);
    end
    if (state == FWD_END) begin
      match_end <= 27'($signed({6'b0, result_ref}) + delta);
    end
  end

endmodule
