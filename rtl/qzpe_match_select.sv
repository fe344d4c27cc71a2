// ----------------------------------------------------------------------
// qzpe_match_select.sv : candidate order, lazy choice and sequence write
// ----------------------------------------------------------------------

module qzpe_match_select #(
  parameter int ENGINES = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // control
  input  logic                      cmd_encode_start,
  input  logic [26:0]               file_len,
  input  logic [21:0]               loaded_len,

  // file progress from the writer
  input  logic [26:0]               wr_pos,
  input  logic                      wr_end,

  // scanner
  input  logic                      cand_valid,
  input  logic [25:0]               cand_pos,
  input  logic [20:0]               cand_ref,
  output logic                      cand_ready,
  input  logic [26:0]               scan_done_pos,
  output logic [26:0]               skip_pos,
  output logic [1:0]                slot_scan_done,

  // block buffer engine ports
  output logic [ENGINES-1:0]        ext_req,
  output logic [ENGINES-1:0][10:0]  ext_addr,
  input  logic [ENGINES-1:0]        ext_gnt,
  input  logic [ENGINES-1:0][127:0] ext_rdata,
  input  logic [ENGINES-1:0]        ext_rvalid,

  // reference fetch engine ports
  output logic [ENGINES-1:0]        rq_valid,
  output logic [ENGINES-1:0][20:0]  rq_off,
  output logic [ENGINES-1:0][4:0]   rq_beats,
  input  logic [ENGINES-1:0]        rq_ready,
  input  logic [ENGINES-1:0]        rd_valid,
  input  logic [255:0]              rd_data,
  input  logic                      rd_err,
  output logic [ENGINES-1:0]        rd_ready,

  // sequence memory and block ends
  output logic                      seq_wr_valid,
  output logic                      seq_wr_slot,
  output logic [7:0]                seq_wr_index,
  output logic [63:0]               seq_wr_data,
  output logic [5:0]                seq_wr_llcode,
  output logic [5:0]                seq_wr_mlcode,
  output logic [4:0]                seq_wr_ofcode,
  output logic                      blk_valid,
  output logic                      blk_slot,
  output logic [8:0]                blk_nseq,
  output logic [15:0]               blk_size,
  output logic                      blk_last,
  input  logic                      blk_ready,
  input  logic [1:0]                seq_slot_free,

  // status
  output logic [15:0]               encode_errors,
  output logic                      engines_idle
);

  localparam int QUEUE    = 4;
  localparam int QUEUE_W  = $clog2(QUEUE);
  localparam int ENGINE_W = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int BLOCK    = 16384;

  typedef enum logic [1:0] {
    ENTRY_WAIT,
    ENTRY_RUN,
    ENTRY_HOLD
  } entry_t;

  typedef enum logic [4:0] {
    SEL_OFF,
    SEL_SCAN,
    SEL_SKIP_TEST,
    SEL_START_TEST,
    SEL_LENGTH,
    SEL_DECIDE,
    SEL_ACCEPT,
    SEL_FINISH,
    SEL_SPLIT,
    SEL_BLOCK,
    SEL_COMMIT,
    SEL_CODE,
    SEL_WRITE
  } sel_t;

  sel_t sel_state;
  sel_t commit_return;

  // The loaded length changes only between commands
  logic [21:0] ref_len;
  logic [16:0] ref_last_beat;
  logic [17:0] ref_last_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      ref_len       <= '0;
      ref_last_beat <= '0;
      ref_last_half <= '0;
    end else begin
      ref_len       <= loaded_len;
      ref_last_beat <= 17'((ref_len - 22'd1) >> 5);
      ref_last_half <= 18'((ref_len - 22'd1) >> 4);
    end
  end

  // ----------------------------------------------------------------------
  // File progress for the engines
  // ----------------------------------------------------------------------

  // The engines take the file limit one stage after the position, and word
  // availability one stage later again, so that both describe one moment
  logic [26:0] file_pos;
  logic        end_first;
  logic        file_end;
  logic [22:0] word_first;
  logic [22:0] avail_word;
  logic        avail_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      file_pos   <= '0;
      end_first  <= 1'b0;
      file_end   <= 1'b0;
      word_first <= '0;
      avail_word <= '0;
      avail_end  <= 1'b0;
    end else begin
      file_pos   <= wr_pos;
      end_first  <= wr_end;
      file_end   <= end_first;
      word_first <= file_pos[26:4];
      avail_word <= word_first;
      avail_end  <= file_end;
    end
  end

  // ----------------------------------------------------------------------
  // Engines
  // ----------------------------------------------------------------------

  logic [ENGINES-1:0]        eng_start;
  logic [ENGINES-1:0]        eng_cancel;
  logic [ENGINES-1:0]        eng_busy;
  logic [ENGINES-1:0]        eng_back_raw;
  logic [ENGINES-1:0]        eng_done_raw;
  logic [ENGINES-1:0]        eng_back_done;
  logic [ENGINES-1:0]        eng_done;
  logic [ENGINES-1:0][26:0]  eng_start_pos;
  logic [ENGINES-1:0]        eng_back_error;
  logic [ENGINES-1:0][26:0]  eng_front;
  logic [ENGINES-1:0][26:0]  eng_end;
  logic [ENGINES-1:0]        eng_fwd_error;
  logic [ENGINES-1:0]        eng_assigned;
  logic [ENGINES-1:0]        eng_free;
  logic [ENGINES-1:0]        eng_known;
  logic [ENGINES-1:0][25:0]  eng_pos;
  logic [ENGINES-1:0][27:0]  eng_delta;
  logic [25:0]               dispatch_pos;
  logic [20:0]               dispatch_ref;
  logic [26:0]               dispatch_limit;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    qzpe_extend u_extend (
      .clk            (clk),
      .rst_in         (rst),
      .scan_en        (scan_en),
      .start          (eng_start[k]),
      .start_pos      (dispatch_pos),
      .start_ref      (dispatch_ref),
      .start_limit    (dispatch_limit),
      .cancel         (eng_cancel[k]),
      .busy           (eng_busy[k]),
      .geometry_valid (eng_known[k]),
      .geometry_pos   (eng_pos[k]),
      .geometry_delta (eng_delta[k]),
      .back_done      (eng_back_raw[k]),
      .match_start    (eng_start_pos[k]),
      .back_error     (eng_back_error[k]),
      .front          (eng_front[k]),
      .done           (eng_done_raw[k]),
      .match_end      (eng_end[k]),
      .forward_error  (eng_fwd_error[k]),
      .ref_len        (ref_len),
      .ref_last_beat  (ref_last_beat),
      .ref_last_half  (ref_last_half),
      .file_pos       (file_pos),
      .file_end       (file_end),
      .avail_word     (avail_word),
      .avail_end      (avail_end),
      .ext_req        (ext_req[k]),
      .ext_addr       (ext_addr[k]),
      .ext_gnt        (ext_gnt[k]),
      .ext_rdata      (ext_rdata[k]),
      .ext_rvalid     (ext_rvalid[k]),
      .rq_valid       (rq_valid[k]),
      .rq_off         (rq_off[k]),
      .rq_beats       (rq_beats[k]),
      .rq_ready       (rq_ready[k]),
      .rd_valid       (rd_valid[k]),
      .rd_data        (rd_data),
      .rd_err         (rd_err),
      .rd_ready       (rd_ready[k])
    );
  end

  // An engine shows its previous result in the cycle it is started
  assign eng_back_done = eng_back_raw & ~eng_start;
  assign eng_done      = eng_done_raw & ~eng_start;
  assign eng_cancel    = ~eng_assigned & ~eng_start;
  assign eng_free      = ~eng_busy & ~eng_assigned & ~eng_start;
  assign engines_idle  = ~(|eng_busy);

  // ----------------------------------------------------------------------
  // Selection state
  // ----------------------------------------------------------------------

  logic        encoding;
  logic [26:0] pending_start;
  logic [26:0] restart_pos;
  logic        held_valid;
  logic        held_open;
  logic [ENGINE_W-1:0] held_engine;
  logic [26:0] held_start;
  logic [26:0] held_end;
  logic [26:0] held_offset;
  logic        held_counted;
  logic [26:0] block_start;
  logic [8:0]  block_count;
  logic [26:0] held_front;
  logic [26:0] skip_bound;

  assign held_front = eng_front[held_engine];

  // ----------------------------------------------------------------------
  // Candidate queue
  // ----------------------------------------------------------------------

  logic [QUEUE-1:0][25:0]         queue_pos;
  logic [QUEUE-1:0][27:0]         queue_delta;
  entry_t [QUEUE-1:0]             queue_state;
  logic [QUEUE-1:0][ENGINE_W-1:0] queue_engine;
  logic [QUEUE_W-1:0]             queue_head;
  logic [QUEUE_W-1:0]             queue_tail;
  logic [QUEUE_W:0]               queue_count;
  logic                           queue_pop;
  logic                           queue_push;

  // arrival registers: the raw candidate, then its offset
  logic        take_valid;
  logic [25:0] take_pos;
  logic [20:0] take_ref;
  logic        in_valid;
  logic [25:0] in_pos;
  logic [27:0] in_delta;
  logic        in_skip;
  logic        in_hold;
  logic [ENGINE_W-1:0] in_engine;

  // room for the candidates already in the arrival registers
  logic [QUEUE_W:0] queue_claimed;

  assign queue_claimed = queue_count + (QUEUE_W+1)'(take_valid) + (QUEUE_W+1)'(in_valid);
  assign cand_ready    = (queue_claimed < (QUEUE_W+1)'(QUEUE));

  // Candidates still arriving when an encode starts belong to the command
  // before, so the start drops them
  always_ff @(posedge clk) begin
    if (rst || cmd_encode_start) begin
      take_valid <= 1'b0;
      in_valid   <= 1'b0;
    end else begin
      take_valid <= cand_valid && cand_ready;
      in_valid   <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid && cand_ready) begin
      take_pos <= cand_pos;
      take_ref <= cand_ref;
    end
    if (take_valid) begin
      in_pos   <= take_pos;
      in_delta <= {2'b00, take_pos} - {7'b0, take_ref};
    end
  end

  // A candidate at the offset of a running extension that started below it
  // takes that extension's result, unless the extension already ended at
  // or below it. An engine in its start or setup cycle still shows its
  // previous candidate and is not compared.
  always_comb begin
    in_hold   = 1'b0;
    in_engine = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      if (eng_assigned[k] && eng_known[k] && !eng_start[k] &&
          (eng_delta[k] == in_delta) && (eng_pos[k] < in_pos) &&
          !(eng_done[k] && (eng_end[k] <= {1'b0, in_pos}))) begin
        in_hold   = 1'b1;
        in_engine = ENGINE_W'(k);
      end
    end
  end

  assign in_skip    = !encoding || (ref_len == 22'd0) || ({1'b0, in_pos} < skip_bound);
  assign queue_push = in_valid && !in_skip;

  // ----------------------------------------------------------------------
  // Engine use by queue entries and the held match
  // ----------------------------------------------------------------------

  logic [QUEUE-1:0] entry_live;

  always_comb begin
    logic [QUEUE_W-1:0] distance;

    for (int i = 0; i < QUEUE; i++) begin
      distance      = QUEUE_W'(i) - queue_head;
      entry_live[i] = ({1'b0, distance} < queue_count);
    end
  end

  always_comb begin
    eng_assigned = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (entry_live[i] && (queue_state[i] != ENTRY_WAIT)) begin
        eng_assigned[queue_engine[i]] = 1'b1;
      end
    end
    if (held_valid && held_open) begin
      eng_assigned[held_engine] = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Dispatch
  // ----------------------------------------------------------------------

  // One engine is kept for the queue head, so that the head never waits
  // behind speculative extensions that cannot be consumed before it
  logic [2:0]          free_count;
  logic                free_any;
  logic [ENGINE_W-1:0] free_engine;
  logic                wait_any;
  logic [QUEUE_W-1:0]  wait_index;
  logic                wait_is_head;
  logic                dispatch;

  always_comb begin
    free_count  = '0;
    free_any    = 1'b0;
    free_engine = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      free_count = free_count + 3'(eng_free[k]);
      if (eng_free[k]) begin
        free_any    = 1'b1;
        free_engine = ENGINE_W'(k);
      end
    end
  end

  always_comb begin
    logic [QUEUE_W-1:0] index;

    wait_any   = 1'b0;
    wait_index = '0;
    for (int i = QUEUE - 1; i >= 0; i--) begin
      index = queue_head + QUEUE_W'(i);
      if (((QUEUE_W+1)'(i) < queue_count) && (queue_state[index] == ENTRY_WAIT)) begin
        wait_any   = 1'b1;
        wait_index = index;
      end
    end
  end

  // The choice is registered and checked again before the engine starts
  logic                pick_valid;
  logic [QUEUE_W-1:0]  pick_index;
  logic [ENGINE_W-1:0] pick_engine;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= encoding && wait_any && free_any && !pick_valid &&
                    ((wait_index == queue_head) || (free_count >= 3'd2));
    end
  end

  always_ff @(posedge clk) begin
    if (!pick_valid) begin
      pick_index  <= wait_index;
      pick_engine <= free_engine;
    end
  end

  assign wait_is_head = (pick_index == queue_head);
  assign dispatch     = pick_valid && entry_live[pick_index] &&
                        (queue_state[pick_index] == ENTRY_WAIT) && eng_free[pick_engine] &&
                        (wait_is_head || (free_count >= 3'd2));

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_start <= '0;
    end else begin
      eng_start <= '0;
      if (dispatch) begin
        eng_start[pick_engine] <= 1'b1;
      end
    end
  end

  // The engine takes its candidate in the cycle after the dispatch, while
  // the choice still names the entry. An entry replaced in that cycle only
  // starts an engine that is cancelled at once. The reference position is
  // the position less the offset, taken modulo its width.
  assign dispatch_pos   = queue_pos[pick_index];
  assign dispatch_ref   = queue_pos[pick_index][20:0] - queue_delta[pick_index][20:0];
  assign dispatch_limit = pending_start;

  // ----------------------------------------------------------------------
  // Queue entries
  // ----------------------------------------------------------------------

  // A held entry whose extension ended at or below it needs its own. The
  // test is registered, which only delays its dispatch, and is dropped
  // when a new candidate takes the entry.
  logic [QUEUE-1:0] entry_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_release <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        entry_release[i] <= entry_live[i] && (queue_state[i] == ENTRY_HOLD) && eng_done[queue_engine[i]] &&
                            (eng_end[queue_engine[i]] <= {1'b0, queue_pos[i]}) &&
                            !(queue_push && (queue_tail == QUEUE_W'(i)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      for (int i = 0; i < QUEUE; i++) begin
        queue_state[i]  <= ENTRY_WAIT;
        queue_engine[i] <= '0;
      end
    end else if (cmd_encode_start) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if (entry_release[i] && entry_live[i] && (queue_state[i] == ENTRY_HOLD)) begin
          queue_state[i] <= ENTRY_WAIT;
        end
      end

      if (dispatch) begin
        queue_state[pick_index]  <= ENTRY_RUN;
        queue_engine[pick_index] <= pick_engine;
      end

      if (queue_push) begin
        queue_state[queue_tail]  <= in_hold ? ENTRY_HOLD : ENTRY_WAIT;
        queue_engine[queue_tail] <= in_engine;
        queue_tail               <= queue_tail + QUEUE_W'(1);
      end

      if (queue_pop) begin
        queue_head <= queue_head + QUEUE_W'(1);
      end

      queue_count <= queue_count + (QUEUE_W+1)'(queue_push) - (QUEUE_W+1)'(queue_pop);
    end
  end

  // Each entry's candidate is clocked only in the cycle that pushes it. The
  // push is masked in reset, in which the entry was never loaded.
  for (genvar i = 0; i < QUEUE; i++) begin : g_queue
    logic entry_write;
    logic entry_clk;

    assign entry_write = queue_push && !rst && (queue_tail == QUEUE_W'(i));

    qzpe_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_write),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_pos[i]   <= in_pos;
      queue_delta[i] <= in_delta;
    end
  end

  // ----------------------------------------------------------------------
  // Queue head and its result
  // ----------------------------------------------------------------------

  logic                head_valid;
  logic [25:0]         head_pos;
  entry_t              head_state;
  logic [ENGINE_W-1:0] head_engine;
  logic [26:0]         head_block;
  logic [26:0]         head_a;
  logic                head_back_error;
  logic                head_back_done;
  logic                head_done;
  logic [26:0]         head_front;
  logic [26:0]         head_end;
  logic                head_fwd_error;
  logic                head_lost;

  // The head fields are copied each cycle. The selection steps start one
  // cycle after any pop, so the copy always names the current head, and a
  // state seen late only makes a step wait once more.
  logic [25:0] head_pos_now;
  logic [26:0] head_offset;

  assign head_valid   = (queue_count != '0);
  assign head_pos_now = queue_pos[queue_head];

  always_ff @(posedge clk) begin
    head_pos    <= queue_pos[queue_head];
    head_state  <= queue_state[queue_head];
    head_engine <= queue_engine[queue_head];
    head_offset <= 27'({6'b0, ref_len} + queue_delta[queue_head]);
  end

  assign head_block = {1'b0, head_pos[25:14], 14'b0};

  // a held entry starts no lower than its own block
  always_comb begin
    head_back_done  = (head_state != ENTRY_WAIT) && eng_back_done[head_engine];
    head_done       = (head_state != ENTRY_WAIT) && eng_done[head_engine];
    head_front      = eng_front[head_engine];
    head_end        = eng_end[head_engine];
    head_fwd_error  = eng_fwd_error[head_engine];
    head_a          = eng_start_pos[head_engine];
    head_back_error = eng_back_error[head_engine];
    if ((head_state == ENTRY_HOLD) && (eng_start_pos[head_engine] <= head_block)) begin
      head_a          = head_block;
      head_back_error = 1'b0;
    end
  end

  logic head_known;

  assign head_known = head_done || (head_state != ENTRY_HOLD) || (head_front > {1'b0, head_pos});
  assign head_lost  = (head_state == ENTRY_WAIT) ||
                     ((head_state == ENTRY_HOLD) && head_done && (head_end <= {1'b0, head_pos}));

  // ----------------------------------------------------------------------
  // Block end
  // ----------------------------------------------------------------------

  logic [26:0] block_limit;
  logic [26:0] block_end;
  logic        block_known;
  logic        block_last;
  logic        block_ready;
  logic        in_flight;

  // The block start is a multiple of the block size while a file is
  // encoded, so its end is kept as a block number of its own
  logic [12:0] block_next;

  assign block_limit = {block_next, 14'b0};

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (sel_state != SEL_OFF) |-> (block_limit == block_start + 27'(BLOCK)));
  // the registered file progress: once known, a block end never changes
  assign block_known = end_first || (file_pos > block_limit);
  assign block_last  = end_first && (file_pos <= block_limit);
  assign block_end   = block_last ? file_pos : block_limit;
  assign in_flight   = in_valid || take_valid || (cand_valid && cand_ready);

  // Every split point below the block end was sent, every candidate below it
  // was consumed, and the held match is known up to the block end. The test
  // is registered and only used after a settled cycle of the scan state.
  logic block_ready_now;
  logic block_ready_q;
  logic scan_settled;

  assign block_ready_now = block_known && (scan_done_pos >= block_end) &&
                           (head_valid ? ({1'b0, head_pos_now} >= block_end) : !in_flight) &&
                           (!held_valid || !held_open || (held_front > block_end));

  always_ff @(posedge clk) begin
    if (rst) begin
      block_ready_q <= 1'b0;
      scan_settled  <= 1'b0;
    end else begin
      block_ready_q <= block_ready_now;
      scan_settled  <= (sel_state == SEL_SCAN) && !queue_push;
    end
  end

  // The scanner clears its progress in the cycle of the encode start, so
  // the first block end is only taken once the registered copies are new
  logic [1:0] start_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_wait <= '0;
    end else if (cmd_encode_start) begin
      start_wait <= 2'd3;
    end else if (start_wait != 2'd0) begin
      start_wait <= start_wait - 2'd1;
    end
  end

  assign block_ready = block_ready_q && scan_settled && (sel_state == SEL_SCAN) && (start_wait == 2'd0);

  // ----------------------------------------------------------------------
  // Decision registers
  // ----------------------------------------------------------------------

  logic [26:0] start_raw;
  logic        start_error;
  logic [26:0] cand_a;
  logic [26:0] cand_offset;
  logic        cand_back_error;
  logic [26:0] cand_front;
  logic        cand_done;
  logic        cand_fwd_error;
  logic        cand_known;
  logic        length_done;
  logic        length_fwd_error;
  logic        length_known;
  logic [27:0] cand_length;
  logic [27:0] cand_block_length;
  logic        cand_overlap;
  logic        cand_past_block;
  logic        length_valid;
  logic [27:0] held_length;
  logic [26:0] front_capped;

  assign front_capped = (cand_front < block_limit) ? cand_front : block_limit;

  // ----------------------------------------------------------------------
  // Commit request
  // ----------------------------------------------------------------------

  logic [26:0] part_start;
  logic [26:0] part_end;
  logic [14:0] lit_length;
  logic [14:0] match_length;
  logic [26:0] rep0;
  logic [26:0] rep1;
  logic [26:0] rep2;
  logic [26:0] offset_base;

  // ----------------------------------------------------------------------
  // Selection sequence
  // ----------------------------------------------------------------------

  logic [15:0] error_count;

  logic skip_head;
  logic drop_short;
  logic drop_lazy;

  assign skip_head  = ({1'b0, head_pos} < skip_bound);
  assign drop_short = length_valid && (cand_length < 28'd32) && length_done;
  assign drop_lazy  = length_valid && (cand_length >= 28'd32) && held_valid && cand_overlap &&
                      !(cand_block_length > held_length) && (length_done || cand_past_block);
  assign queue_pop  = ((sel_state == SEL_SKIP_TEST) && skip_head) ||
                      ((sel_state == SEL_DECIDE) && !head_lost && (drop_short || drop_lazy)) ||
                      (sel_state == SEL_ACCEPT);

  always_ff @(posedge clk) begin : p_select
    logic count_error;

    if (rst) begin
      sel_state      <= SEL_OFF;
      commit_return  <= SEL_SCAN;
      encoding       <= 1'b0;
      pending_start  <= '0;
      restart_pos    <= '0;
      held_valid     <= 1'b0;
      held_open      <= 1'b0;
      held_engine    <= '0;
      block_start    <= '0;
      block_next     <= 13'd1;
      block_count    <= '0;
      rep0           <= 27'd1;
      rep1           <= 27'd4;
      rep2           <= 27'd8;
      error_count    <= '0;
      length_valid   <= 1'b0;
      blk_valid      <= 1'b0;
      seq_wr_valid   <= 1'b0;
      slot_scan_done <= '0;
    end else begin
      seq_wr_valid   <= 1'b0;
      slot_scan_done <= '0;
      count_error    = 1'b0;

      if (blk_valid && blk_ready) begin
        blk_valid <= 1'b0;
      end

      case (sel_state)
        SEL_OFF : begin
          if (cmd_encode_start) begin
            encoding      <= 1'b1;
            pending_start <= '0;
            restart_pos   <= '0;
            held_valid    <= 1'b0;
            held_open     <= 1'b0;
            block_start   <= '0;
            block_next    <= 13'd1;
            block_count   <= '0;
            rep0          <= 27'd1;
            rep1          <= 27'd4;
            rep2          <= 27'd8;
            error_count   <= '0;
            // an empty file takes no data: its one empty block ends at once
            if (file_len == 27'd0) begin
              sel_state <= SEL_BLOCK;
            end else begin
              sel_state <= SEL_SCAN;
            end
          end
        end

        SEL_SCAN : begin
          length_valid <= 1'b0;
          if (held_valid && held_open && eng_done[held_engine]) begin
            held_open   <= 1'b0;
            held_end    <= eng_end[held_engine];
            restart_pos <= eng_end[held_engine];
            count_error = eng_fwd_error[held_engine] && !held_counted;
          end else if (block_ready) begin
            sel_state <= SEL_FINISH;
          end else if (head_valid && ({1'b0, head_pos_now} < block_limit)) begin
            sel_state <= SEL_SKIP_TEST;
          end
        end

        // inside the held match or its restart window
        SEL_SKIP_TEST : begin
          if (queue_pop) begin
            sel_state <= SEL_SCAN;
          end else if (held_valid && held_open) begin
            sel_state <= SEL_SCAN;
          end else begin
            sel_state <= SEL_START_TEST;
          end
        end

        SEL_START_TEST : begin
          if (head_lost) begin
            sel_state <= SEL_SCAN;
          end else if (head_back_done) begin
            cand_offset     <= head_offset;
            start_raw       <= head_a;
            start_error     <= head_back_error;
            held_length     <= {1'b0, ((held_end < block_limit) ? held_end : block_limit) - held_start};
            sel_state       <= SEL_LENGTH;
          end
        end

        // start clipped to the pending literals, then the front
        SEL_LENGTH : begin
          cand_a          <= (start_raw > pending_start) ? start_raw : pending_start;
          cand_back_error <= start_error && (start_raw > pending_start);
          cand_front      <= head_done ? head_end : head_front;
          cand_done       <= head_done;
          cand_fwd_error  <= head_fwd_error;
          cand_known      <= head_known;
          length_valid    <= 1'b0;
          if (head_lost) begin
            sel_state <= SEL_SCAN;
          end else begin
            sel_state <= SEL_DECIDE;
          end
        end

        // decisions on a front that can only grow stay valid
        SEL_DECIDE : begin
          cand_length       <= 28'(cand_front) - 28'(cand_a);
          cand_block_length <= 28'(front_capped) - 28'(cand_a);
          cand_overlap      <= (cand_a < held_end);
          cand_past_block   <= (cand_front >= block_limit);
          length_done       <= cand_done;
          length_fwd_error  <= cand_fwd_error;
          length_known      <= cand_known;
          length_valid      <= 1'b1;
          cand_front        <= head_done ? head_end : head_front;
          cand_done         <= head_done;
          cand_fwd_error    <= head_fwd_error;
          cand_known        <= head_known;
          if (head_lost) begin
            sel_state <= SEL_SCAN;
          end else if (!length_valid || !length_known) begin
            sel_state <= SEL_DECIDE;
          end else if (drop_short) begin
            count_error = cand_back_error || length_fwd_error;
            sel_state   <= SEL_SCAN;
          end else if (drop_lazy) begin
            // a forward error beyond the block end is not seen by the choice
            count_error = cand_back_error ||
                          (length_done && length_fwd_error && !cand_past_block);
            sel_state   <= SEL_SCAN;
          end else if (cand_length < 28'd32) begin
            sel_state <= SEL_DECIDE;
          end else if (!held_valid) begin
            sel_state <= SEL_ACCEPT;
          end else if (cand_overlap) begin
            if (cand_block_length > held_length) begin
              sel_state <= SEL_ACCEPT;
            end
          end else begin
            part_start    <= held_start;
            part_end      <= held_end;
            commit_return <= SEL_ACCEPT;
            sel_state     <= SEL_COMMIT;
          end
        end

        // The head becomes the held match, open while its engine runs. A
        // candidate counts one error at most, so an open match that counts
        // its backward stop does not count its forward stop later.
        SEL_ACCEPT : begin
          held_valid   <= 1'b1;
          held_start   <= cand_a;
          held_offset  <= cand_offset;
          held_engine  <= head_engine;
          held_counted <= cand_back_error;
          if (head_done) begin
            held_open   <= 1'b0;
            held_end    <= head_end;
            restart_pos <= head_end;
            count_error = cand_back_error || head_fwd_error;
          end else begin
            held_open   <= 1'b1;
            count_error = cand_back_error;
          end
          sel_state <= SEL_SCAN;
        end

        // ------------------------------------------------------------------
        // Block end
        // ------------------------------------------------------------------

        SEL_FINISH : begin
          if (held_valid) begin
            part_start    <= held_start;
            part_end      <= (held_open || (held_end > block_end)) ? block_end : held_end;
            commit_return <= SEL_SPLIT;
            sel_state     <= SEL_COMMIT;
          end else begin
            sel_state <= SEL_SPLIT;
          end
        end

        SEL_SPLIT : begin
          if (held_valid && (held_open || (held_end > block_end))) begin
            held_start <= block_end;
          end else begin
            held_valid <= 1'b0;
          end
          pending_start <= block_end;
          sel_state     <= SEL_BLOCK;
        end

        SEL_BLOCK : begin
          if (!blk_valid) begin
            blk_valid      <= 1'b1;
            blk_slot       <= block_start[14];
            blk_nseq       <= block_count;
            blk_size       <= (file_len == 27'd0) ? 16'd0 : 16'(block_end - block_start);
            blk_last       <= (file_len == 27'd0) || block_last;
            // an empty file wrote no slot, so none is handed back
            slot_scan_done[block_start[14]] <= (file_len != 27'd0);
            block_start    <= block_end;
            block_next     <= block_next + 13'd1;
            block_count    <= '0;
            if ((file_len == 27'd0) || block_last) begin
              encoding  <= 1'b0;
              sel_state <= SEL_OFF;
            end else begin
              sel_state <= SEL_SCAN;
            end
          end
        end

        // ------------------------------------------------------------------
        // Commit of a part: at least 32 bytes and room in the block
        // ------------------------------------------------------------------

        SEL_COMMIT : begin
          if ((part_end - part_start < 27'd32) || (block_count == 9'd256)) begin
            sel_state <= commit_return;
          end else if (seq_slot_free[block_start[14]]) begin
            lit_length    <= 15'(part_start - pending_start);
            match_length  <= 15'(part_end - part_start);
            pending_start <= part_end;
            sel_state     <= SEL_CODE;
          end
        end

        // repeat offsets of the Zstandard format
        SEL_CODE : begin
          if (lit_length != 15'd0) begin
            if (held_offset == rep0) begin
              offset_base <= 27'd1;
            end else if (held_offset == rep1) begin
              offset_base <= 27'd2;
              rep0        <= rep1;
              rep1        <= rep0;
            end else if (held_offset == rep2) begin
              offset_base <= 27'd3;
              rep0        <= rep2;
              rep1        <= rep0;
              rep2        <= rep1;
            end else begin
              offset_base <= held_offset + 27'd3;
              rep0        <= held_offset;
              rep1        <= rep0;
              rep2        <= rep1;
            end
          end else begin
            if (held_offset == rep1) begin
              offset_base <= 27'd1;
              rep0        <= rep1;
              rep1        <= rep0;
            end else if (held_offset == rep2) begin
              offset_base <= 27'd2;
              rep0        <= rep2;
              rep1        <= rep0;
              rep2        <= rep1;
            end else if (held_offset == rep0 - 27'd1) begin
              offset_base <= 27'd3;
              rep0        <= rep0 - 27'd1;
              rep1        <= rep0;
              rep2        <= rep1;
            end else begin
              offset_base <= held_offset + 27'd3;
              rep0        <= held_offset;
              rep1        <= rep0;
              rep2        <= rep1;
            end
          end
          sel_state <= SEL_WRITE;
        end

        SEL_WRITE : begin
          seq_wr_valid  <= 1'b1;
          seq_wr_slot   <= block_start[14];
          seq_wr_index  <= block_count[7:0];
          seq_wr_llcode <= ll_code(lit_length);
          seq_wr_mlcode <= ml_code(match_length);
          seq_wr_ofcode <= of_code(offset_base);
          block_count   <= block_count + 9'd1;
          sel_state     <= commit_return;
        end

        default : begin
          sel_state <= SEL_OFF;
        end
      endcase

      if (count_error && (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  assign encode_errors = error_count;

  // the commit registers hold the record until the next commit
  assign seq_wr_data = {7'b0, offset_base, match_length, lit_length};

  // ----------------------------------------------------------------------
  // Scanner bound and jump
  // ----------------------------------------------------------------------

  logic [26:0] front_q;
  logic        open_q;

  always_ff @(posedge clk) begin
    if (rst || (sel_state == SEL_OFF)) begin
      front_q    <= '0;
      open_q     <= 1'b0;
      skip_bound <= 27'd63;
      skip_pos   <= '0;
    end else begin
      front_q <= held_front;
      open_q  <= held_valid && held_open;
      if (open_q && held_valid && held_open) begin
        skip_bound <= front_q + 27'd63;
        skip_pos   <= front_q;
      end else begin
        skip_bound <= restart_pos + 27'd63;
        skip_pos   <= restart_pos;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence codes of the Zstandard format
  // ----------------------------------------------------------------------

  function automatic logic [4:0] top_bit(input logic [26:0] value);
    top_bit = '0;
    for (int i = 0; i < 27; i++) begin
      if (value[i]) begin
        top_bit = 5'(i);
      end
    end
  endfunction

  function automatic logic [5:0] ll_code(input logic [14:0] length);
    if (length < 15'd16) begin
      ll_code = 6'(length);
    end else if (length < 15'd64) begin
      case (length[5:1])
        5'd8     : ll_code = 6'd16;
        5'd9     : ll_code = 6'd17;
        5'd10    : ll_code = 6'd18;
        5'd11    : ll_code = 6'd19;
        5'd12,
        5'd13    : ll_code = 6'd20;
        5'd14,
        5'd15    : ll_code = 6'd21;
        5'd16,
        5'd17,
        5'd18,
        5'd19    : ll_code = 6'd22;
        5'd20,
        5'd21,
        5'd22,
        5'd23    : ll_code = 6'd23;
        default  : ll_code = 6'd24;
      endcase
    end else begin
      ll_code = 6'd19 + 6'(top_bit({12'b0, length}));
    end
  endfunction

  function automatic logic [5:0] ml_code(input logic [14:0] length);
    logic [14:0] base;
    base = length - 15'd3;
    if (base < 15'd32) begin
      ml_code = 6'(base);
    end else if (base < 15'd128) begin
      case (base[6:1])
        6'd16    : ml_code = 6'd32;
        6'd17    : ml_code = 6'd33;
        6'd18    : ml_code = 6'd34;
        6'd19    : ml_code = 6'd35;
        6'd20,
        6'd21    : ml_code = 6'd36;
        6'd22,
        6'd23    : ml_code = 6'd37;
        6'd24,
        6'd25,
        6'd26,
        6'd27    : ml_code = 6'd38;
        6'd28,
        6'd29,
        6'd30,
        6'd31    : ml_code = 6'd39;
        default  : begin
          if (base < 15'd80) begin
            ml_code = 6'd40;
          end else if (base < 15'd96) begin
            ml_code = 6'd41;
          end else begin
            ml_code = 6'd42;
          end
        end
      endcase
    end else begin
      ml_code = 6'd36 + 6'(top_bit({12'b0, base}));
    end
  endfunction

  function automatic logic [4:0] of_code(input logic [26:0] value);
    of_code = top_bit(value);
  endfunction

endmodule
