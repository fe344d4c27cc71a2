// ----------------------------------------------------------------------
// qzpe_scanner.sv : gear hash scan, split points, probes, candidates
// ----------------------------------------------------------------------

module qzpe_scanner #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   cmd_load_start,
  input  logic                   cmd_encode_start,
  input  logic [21:0]            ref_len,
  input  logic [21:0]            loaded_len,
  input  logic [26:0]            file_len,
  input  logic                   data_end,

  input  logic [26:0]            wr_pos,
  output logic                   scan_req,
  output logic [10:0]            scan_addr,
  input  logic                   scan_gnt,
  input  logic [127:0]           scan_rdata,
  input  logic                   scan_rvalid,

  input  logic                   ld_valid,
  input  logic [255:0]           ld_data,
  input  logic [5:0]             ld_count,
  input  logic                   ld_last,
  output logic                   ld_ready,

  output logic                   cand_valid,
  output logic [25:0]            cand_pos,
  output logic [20:0]            cand_ref,
  input  logic                   cand_ready,
  output logic [26:0]            scan_done_pos,
  input  logic [26:0]            skip_pos,

  output logic                   load_done,
  output logic [31:0]            load_entries,

  input  logic                   table_clear_busy,
  output logic [LANES-1:0]       table_req_valid,
  output logic                   table_req_insert,
  output logic [LANES-1:0][7:0]  table_req_bank,
  output logic [LANES-1:0][7:0]  table_req_row,
  output logic [LANES-1:0][10:0] table_req_tag,
  output logic [20:0]            table_req_pos,
  output logic [LANES-1:0]       table_req_accept,
  input  logic [7:0]             table_bank_busy,
  input  logic [7:0]             table_bank_hit,
  input  logic [7:0][20:0]       table_bank_ref
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  function automatic int common_divisor(input int first, input int second);
    int a;
    int b;
    int rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a    = b;
      b    = rest;
    end
    return a;
  endfunction

  localparam int QUEUE_BYTES  = 128;
  localparam int GRAINS       = QUEUE_BYTES / 16;
  localparam int ALIGN        = common_divisor(LANES, 16);
  localparam int ALIGN_BITS   = $clog2(ALIGN);
  localparam int UNITS        = QUEUE_BYTES / ALIGN;
  localparam int UNIT_BITS    = $clog2(UNITS);
  localparam int COUNT_BITS   = $clog2(LANES + 1);
  localparam int CAND_DEPTH   = 2;
  localparam int CAND_BITS    = $clog2(CAND_DEPTH);
  localparam int JUMP_MARGIN  = 128;
  localparam int WARM_BYTES   = 63;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LOAD,
    MODE_ENCODE
  } mode_t;

  // ----------------------------------------------------------------------
  // Command state
  // ----------------------------------------------------------------------

  mode_t       mode_q;
  logic        start;
  logic        loading;
  logic        encoding;
  logic        lookup_enable;
  logic        file_end_q;
  logic        ld_last_q;
  logic [26:4] skip_pos_q;
  logic [26:4] skip_back_q;
  logic        skip_far_q;
  logic        jump_armed_q;
  logic [26:4] jump_word_q;
  logic [26:0] jump_target;
  logic        jump;
  logic        load_finish;

  assign start    = cmd_load_start | cmd_encode_start;
  assign loading  = (mode_q == MODE_LOAD);
  assign encoding = (mode_q == MODE_ENCODE);

  // No probe is made while no reference is loaded
  assign lookup_enable = loading | (encoding & (loaded_len != 22'h0));

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_q <= MODE_IDLE;
    end else if (cmd_load_start) begin
      mode_q <= MODE_LOAD;
    end else if (cmd_encode_start) begin
      mode_q <= MODE_ENCODE;
    end else if (load_finish) begin
      mode_q <= MODE_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      file_end_q <= 1'b0;
    end else if (cmd_encode_start) begin
      file_end_q <= (file_len == 27'h0);
    end else if (data_end) begin
      file_end_q <= 1'b1;
    end
  end

  // The jump request is sampled one cycle late and ignored in the first
  // cycle of a command, so a stale value from the last file never acts.
  // The jump margin is taken off as it is sampled, so the decision holds
  // one compare.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      skip_pos_q  <= '0;
      skip_back_q <= '0;
      skip_far_q  <= 1'b0;
    end else begin
      skip_pos_q  <= skip_pos[26:4];
      skip_back_q <= skip_pos[26:4] - 23'(JUMP_MARGIN / 16);
      skip_far_q  <= (skip_pos[26:4] >= 23'(JUMP_MARGIN / 16));
    end
  end

  // ----------------------------------------------------------------------
  // Byte queue positions
  // ----------------------------------------------------------------------

  logic [26:4] fetch_word_q;
  logic [26:0] fetch_pos;
  logic [26:0] fill_pos_q;
  logic [26:0] enter_pos_q;
  logic [26:0] enter_next_q;
  logic [26:4] warm_word_q;
  logic [26:0] warm_pos;
  logic        restart_pending_q;
  logic [7:0]  queue_used_q;
  logic        stream_end_q;

  logic        read_live_1_q;
  logic        read_live_2_q;
  logic [4:0]  read_count_1_q;
  logic [4:0]  read_count_2_q;

  logic [127:0] queue_data [GRAINS];

  // Restart after a jump from the block buffer word holding skip_pos. The
  // decision is registered, and the margin keeps it valid one cycle later.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      jump_armed_q <= 1'b0;
    end else begin
      jump_armed_q <= encoding & ~jump_armed_q & skip_far_q & ({skip_back_q, 4'h0} >= enter_pos_q);
    end
  end

  always_ff @(posedge clk) begin
    jump_word_q <= skip_pos_q;
  end

  assign jump        = jump_armed_q;
  assign jump_target = {jump_word_q, 4'h0};

  // ----------------------------------------------------------------------
  // Block buffer reads
  // ----------------------------------------------------------------------

  logic        readable_full_q;
  logic        readable_tail_q;
  logic [4:0]  fetch_count;
  logic        fetch_space;
  logic        read_issue;

  // Readability is registered against the fetch position of the next
  // cycle. It lags wr_pos by a cycle, which only delays a read.
  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      readable_full_q <= 1'b0;
      readable_tail_q <= 1'b0;
    end else if (read_issue) begin
      readable_full_q <= (fetch_pos + 27'd32 <= wr_pos);
      readable_tail_q <= file_end_q & (fetch_pos + 27'd16 < wr_pos);
    end else begin
      readable_full_q <= (fetch_pos + 27'd16 <= wr_pos);
      readable_tail_q <= file_end_q & (fetch_pos < wr_pos);
    end
  end

  // A short read happens only at the file end, where wr_pos is final
  assign fetch_count = readable_full_q ? 5'd16 : {1'b0, wr_pos[3:0]};
  assign fetch_space = (queue_used_q <= 8'(QUEUE_BYTES - 16));

  assign scan_req   = encoding & (readable_full_q | readable_tail_q) & fetch_space;
  assign scan_addr  = fetch_word_q[14:4];
  assign read_issue = scan_req & scan_gnt;

  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      read_live_1_q <= 1'b0;
      read_live_2_q <= 1'b0;
    end else begin
      read_live_1_q <= read_issue;
      read_live_2_q <= read_live_1_q;
    end
  end

  always_ff @(posedge clk) begin
    read_count_1_q <= fetch_count;
    read_count_2_q <= read_count_1_q;
  end

  // Reads are whole block buffer words, so the position is kept in words
  always_ff @(posedge clk) begin
    if (rst | start) begin
      fetch_word_q <= '0;
    end else if (jump) begin
      fetch_word_q <= jump_word_q;
    end else if (read_issue) begin
      fetch_word_q <= fetch_word_q + 23'd1;
    end
  end

  assign fetch_pos = {fetch_word_q, 4'h0};

  // ----------------------------------------------------------------------
  // Reference stream
  // ----------------------------------------------------------------------

  // A beat is written into the queue as two halves in two cycles and is
  // taken with the high half, so every queue write is 16 bytes wide.
  logic       ld_half_q;
  logic       ld_room;
  logic       ld_write;
  logic       ld_take;
  logic [4:0] ld_write_count;

  assign ld_room  = loading & ~table_clear_busy & ~ld_last_q & (queue_used_q <= 8'(QUEUE_BYTES - 16));
  assign ld_ready = ld_room & ld_half_q;
  assign ld_write = ld_room & ld_valid;
  assign ld_take  = ld_write & ld_half_q;

  always_comb begin
    if (ld_half_q) begin
      ld_write_count = (ld_count > 6'd16) ? 5'(ld_count - 6'd16) : 5'd0;
    end else begin
      ld_write_count = (ld_count > 6'd16) ? 5'd16 : 5'(ld_count);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      ld_half_q <= 1'b0;
    end else if (ld_write) begin
      ld_half_q <= ~ld_half_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      ld_last_q <= 1'b0;
    end else if (ld_take & ld_last) begin
      ld_last_q <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Queue fill
  // ----------------------------------------------------------------------

  logic [2:0]   fill_grain;
  logic         fill_write;
  logic [127:0] fill_data;

  assign fill_grain = fill_pos_q[6:4];
  // An empty high half of a short last beat must not overwrite the low one
  assign fill_write = read_live_2_q | (ld_write & (ld_write_count != 5'd0));
  assign fill_data  = loading ? (ld_half_q ? ld_data[255:128] : ld_data[127:0]) : scan_rdata;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      fill_pos_q <= '0;
    end else if (jump) begin
      fill_pos_q <= jump_target;
    end else if (read_live_2_q) begin
      fill_pos_q <= fill_pos_q + 27'(read_count_2_q);
    end else if (ld_write) begin
      fill_pos_q <= fill_pos_q + 27'(ld_write_count);
    end
  end

  // One clock gate a grain, open while the grain is written
  for (genvar grain = 0; grain < GRAINS; grain++) begin : g_grain
    logic         take;
    logic         clk_grain;
    logic [127:0] grain_q;

    assign take = fill_write & (fill_grain == 3'(grain));

    qzpe_clock_gate u_gate (
      .clk     (clk),
      .en      (take | rst),
      .test_en (scan_en),
      .gclk    (clk_grain)
    );

    always_ff @(posedge clk_grain) begin
      grain_q <= fill_data;
    end

    assign queue_data[grain] = grain_q;
  end

  // ----------------------------------------------------------------------
  // Pipeline registers
  // ----------------------------------------------------------------------

  // Stage 1 is the lane input word, stages 2 to 4 belong to the lanes,
  // stage 5 holds the probe requests, stage 6 the bank read and stage 7
  // the bank results.
  logic                    valid_1_q;
  logic [26:0]             base_1_q;
  logic [COUNT_BITS-1:0]   count_1_q;
  logic [COUNT_BITS-1:0]   first_lane_1_q;
  logic                    restart_1_q;
  logic [3:0]              stamp_1_q;
  logic [LANES-1:0][7:0]   word_1_q;

  logic                    valid_2_q;
  logic [26:0]             base_2_q;
  logic [COUNT_BITS-1:0]   count_2_q;
  logic [LANES-1:0]        mask_2_q;
  logic                    restart_2_q;
  logic [3:0]              stamp_2_q;

  logic                    valid_3_q;
  logic [26:0]             base_3_q;
  logic [COUNT_BITS-1:0]   count_3_q;
  logic [LANES-1:0]        mask_3_q;
  logic                    restart_3_q;
  logic [3:0]              stamp_3_q;

  logic                    valid_4_q;
  logic [26:0]             base_4_q;
  logic [COUNT_BITS-1:0]   count_4_q;
  logic [LANES-1:0]        mask_4_q;
  logic [3:0]              stamp_4_q;

  logic                    valid_5_q;
  logic [26:0]             base_5_q;
  logic [COUNT_BITS-1:0]   count_5_q;
  logic [3:0]              stamp_5_q;
  logic [63:0]             hash_before_5_q;

  logic                    valid_6_q;
  logic                    rewind_6_q;
  logic [26:0]             base_6_q;
  logic [COUNT_BITS-1:0]   count_6_q;
  logic [COUNT_BITS-1:0]   cut_6_q;
  logic [26:0]             next_6_q;
  logic [LANES-1:0]        accept_6_q;
  logic [LANES-1:0][2:0]   bank_6_q;
  logic                    reserve_6_q;
  logic [3:0]              stamp_6_q;
  logic [63:0]             hash_before_6_q;

  logic                    valid_7_q;
  logic [26:0]             base_7_q;
  logic [26:0]             pass_end_7_q;
  logic [LANES-1:0]        accept_7_q;
  logic [LANES-1:0][2:0]   bank_7_q;
  logic                    reserve_7_q;
  logic [3:0]              stamp_7_q;
  logic [COUNT_BITS-1:0]   accept_count_7_q;

  logic                    rewind;
  logic                    flush;
  logic [3:0]              cycle_count_q;

  assign rewind = valid_6_q & rewind_6_q;
  assign flush  = start | jump | rewind;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count_q <= '0;
    end else begin
      cycle_count_q <= cycle_count_q + 4'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Queue use
  // ----------------------------------------------------------------------

  // Queue use counts the bytes from the oldest uncommitted word to the
  // end of the reads in flight. A short read keeps its full reservation,
  // which is harmless because it ends the stream.
  logic [7:0] commit_bytes;

  assign commit_bytes = (valid_6_q & ~rewind_6_q) ? 8'(count_6_q) : 8'h00;

  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      queue_used_q <= '0;
    end else begin
      queue_used_q <= queue_used_q + (read_issue ? 8'd16 : 8'd0) + (ld_write ? 8'(ld_write_count) : 8'd0) - commit_bytes;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: lane input word
  // ----------------------------------------------------------------------

  logic                  word_full;
  logic                  word_tail;
  logic                  stream_end;
  logic                  enter;
  logic [COUNT_BITS-1:0] enter_count;
  logic [UNIT_BITS-1:0]  select_unit;
  logic [7:0]            queue_bytes [QUEUE_BYTES];
  logic [LANES-1:0][7:0] select_word;

  // The stream has ended once no byte can arrive any more
  always_ff @(posedge clk) begin
    if (rst | start) begin
      stream_end_q <= 1'b0;
    end else if (loading) begin
      stream_end_q <= ld_last_q;
    end else begin
      stream_end_q <= file_end_q & (fetch_pos >= wr_pos) & ~read_live_1_q & ~read_live_2_q & ~read_issue;
    end
  end

  assign stream_end  = stream_end_q;
  assign word_full   = (fill_pos_q >= enter_next_q);
  assign word_tail   = stream_end & (fill_pos_q != enter_pos_q);
  assign enter       = (loading | encoding) & (word_full | word_tail);
  assign enter_count = word_full ? COUNT_BITS'(LANES)
                                 : COUNT_BITS'(fill_pos_q[COUNT_BITS-1:0] - enter_pos_q[COUNT_BITS-1:0]);

  // A rewound word is read again from the oldest uncommitted position
  assign select_unit = rewind ? base_6_q[ALIGN_BITS+UNIT_BITS-1:ALIGN_BITS]
                              : enter_pos_q[ALIGN_BITS+UNIT_BITS-1:ALIGN_BITS];

  always_comb begin
    for (int grain = 0; grain < GRAINS; grain++) begin
      for (int index = 0; index < 16; index++) begin
        queue_bytes[16*grain+index] = queue_data[grain][8*index +: 8];
      end
    end
  end

  always_comb begin
    select_word = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        select_word[lane] = select_word[lane]
                          | (queue_bytes[(unit*ALIGN+lane) % QUEUE_BYTES] & {8{select_unit == UNIT_BITS'(unit)}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      valid_1_q <= 1'b0;
    end else begin
      valid_1_q <= rewind | enter;
    end
  end

  logic clk_stage_1;

  qzpe_clock_gate u_gate_stage_1 (
    .clk     (clk),
    .en      (rewind | enter | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_1)
  );

  always_ff @(posedge clk_stage_1) begin
    word_1_q  <= select_word;
    stamp_1_q <= cycle_count_q;
    if (rewind) begin
      base_1_q       <= base_6_q;
      count_1_q      <= count_6_q;
      first_lane_1_q <= cut_6_q;
      restart_1_q    <= 1'b0;
    end else begin
      base_1_q       <= enter_pos_q;
      count_1_q      <= enter_count;
      first_lane_1_q <= '0;
      restart_1_q    <= restart_pending_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      enter_pos_q       <= '0;
      enter_next_q      <= 27'(LANES);
      restart_pending_q <= 1'b1;
    end else if (jump) begin
      enter_pos_q       <= jump_target;
      enter_next_q      <= jump_target + 27'(LANES);
      restart_pending_q <= 1'b1;
    end else if (rewind) begin
      enter_pos_q       <= next_6_q;
      enter_next_q      <= next_6_q + 27'(LANES);
    end else if (enter & word_full) begin
      enter_pos_q       <= enter_next_q;
      enter_next_q      <= enter_next_q + 27'(LANES);
      restart_pending_q <= 1'b0;
    end else if (enter) begin
      enter_pos_q       <= fill_pos_q;
      enter_next_q      <= fill_pos_q + 27'(LANES);
      restart_pending_q <= 1'b0;
    end
  end

  // The first eligible position is a restart position plus 63, so it
  // always ends in 15 and is kept in block buffer words
  always_ff @(posedge clk) begin
    if (rst | start) begin
      warm_word_q <= 23'(WARM_BYTES / 16);
    end else if (jump) begin
      warm_word_q <= jump_word_q + 23'(WARM_BYTES / 16);
    end
  end

  assign warm_pos = {warm_word_q, 4'(WARM_BYTES % 16)};

  // ----------------------------------------------------------------------
  // Stage 2: lane eligibility
  // ----------------------------------------------------------------------

  logic             warm_all;
  logic [26:0]      warm_lead;
  logic [LANES-1:0] lane_mask;

  assign warm_all  = (base_1_q >= warm_pos);
  assign warm_lead = warm_pos - base_1_q;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_mask[lane] = lookup_enable
                      & (COUNT_BITS'(lane) >= first_lane_1_q)
                      & (COUNT_BITS'(lane) < count_1_q)
                      & (warm_all | (warm_lead <= 27'(lane)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      valid_2_q <= 1'b0;
      valid_3_q <= 1'b0;
      valid_4_q <= 1'b0;
      valid_5_q <= 1'b0;
    end else begin
      valid_2_q <= valid_1_q;
      valid_3_q <= valid_2_q;
      valid_4_q <= valid_3_q;
      valid_5_q <= valid_4_q;
    end
  end

  // Stage registers are clocked only when the stage before holds a word
  logic clk_stage_2;

  qzpe_clock_gate u_gate_stage_2 (
    .clk     (clk),
    .en      (valid_1_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_2)
  );

  logic clk_stage_3;

  qzpe_clock_gate u_gate_stage_3 (
    .clk     (clk),
    .en      (valid_2_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_3)
  );

  logic clk_stage_4;

  qzpe_clock_gate u_gate_stage_4 (
    .clk     (clk),
    .en      (valid_3_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_4)
  );

  always_ff @(posedge clk_stage_2) begin
    base_2_q    <= base_1_q;
    count_2_q   <= count_1_q;
    mask_2_q    <= lane_mask;
    restart_2_q <= restart_1_q;
    stamp_2_q   <= stamp_1_q;
  end

  always_ff @(posedge clk_stage_3) begin
    base_3_q    <= base_2_q;
    count_3_q   <= count_2_q;
    mask_3_q    <= mask_2_q;
    restart_3_q <= restart_2_q;
    stamp_3_q   <= stamp_2_q;
  end

  always_ff @(posedge clk_stage_4) begin
    base_4_q    <= base_3_q;
    count_4_q   <= count_3_q;
    mask_4_q    <= mask_3_q;
    stamp_4_q   <= stamp_3_q;
  end

  // ----------------------------------------------------------------------
  // Stages 2 to 5: gear lanes
  // ----------------------------------------------------------------------

  logic [63:0]             hash_tail_q;
  logic [LANES-1:0][63:0]  gear_word;
  logic [LANES-1:0][63:0]  lane_sum;
  logic [LANES-1:0][63:0]  lane_carry;
  logic                    use_hash;
  logic                    use_tail_word;
  logic [LANES-1:0][63:0]  lane_hash;
  logic [LANES-1:0]        lane_split;
  logic [LANES-1:0][7:0]   lane_bank;
  logic [LANES-1:0][7:0]   lane_row;
  logic [LANES-1:0][10:0]  lane_tag;

  // A restart word starts from a zero hash, and the word in stage 4 is
  // always the one just before the word in stage 3
  assign use_hash      = ~restart_3_q;
  assign use_tail_word = valid_4_q & ~restart_3_q;

  logic [3:0] stage_busy;

  assign stage_busy = {valid_4_q, valid_3_q, valid_2_q, valid_1_q};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    qzpe_gear_lane #(
      .LANES (LANES),
      .INDEX (lane)
    ) u_lane (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .stage_busy    (stage_busy),
      .symbol        (word_1_q[lane]),
      .gear          (gear_word[lane]),
      .gear_word     (gear_word),
      .hash_tail     (hash_tail_q),
      .tail_sum      (lane_sum[LANES-1]),
      .tail_carry    (lane_carry[LANES-1]),
      .use_hash      (use_hash),
      .use_tail_word (use_tail_word),
      .sum_q         (lane_sum[lane]),
      .carry_q       (lane_carry[lane]),
      .eligible      (valid_4_q & mask_4_q[lane]),
      .hash          (lane_hash[lane]),
      .split_q       (lane_split[lane]),
      .bank_q        (lane_bank[lane]),
      .row_q         (lane_row[lane]),
      .tag_q         (lane_tag[lane])
    );
  end

  // The hash loop holds the hash of the last byte hashed. A rewind puts
  // back the value from before the rewound word, and a restart word clears
  // it one stage ahead, when no older word is left behind it.
  logic clk_hash;

  qzpe_clock_gate u_gate_hash (
    .clk     (clk),
    .en      (rewind | valid_4_q | (valid_3_q & restart_3_q) | rst),
    .test_en (scan_en),
    .gclk    (clk_hash)
  );

  always_ff @(posedge clk_hash) begin
    if (rewind) begin
      hash_tail_q <= hash_before_6_q;
    end else if (valid_4_q) begin
      hash_tail_q <= lane_hash[LANES-1];
    end else begin
      hash_tail_q <= '0;
    end
  end

  logic clk_stage_5;

  qzpe_clock_gate u_gate_stage_5 (
    .clk     (clk),
    .en      (valid_4_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_5)
  );

  always_ff @(posedge clk_stage_5) begin
    base_5_q        <= base_4_q;
    count_5_q       <= count_4_q;
    stamp_5_q       <= stamp_4_q;
    hash_before_5_q <= hash_tail_q;
  end

  // ----------------------------------------------------------------------
  // Stage 5: probe requests and bank conflicts
  // ----------------------------------------------------------------------

  logic                  live_5;
  logic [LANES-1:0]      split_live;
  logic [LANES-1:0]      conflict;
  logic [LANES-1:0]      busy;
  logic [LANES-1:0]      bad;
  logic [LANES-1:0]      bad_before;
  logic [LANES-1:0]      accept;
  logic                  any_bad;
  logic [COUNT_BITS-1:0] cut;
  logic                  credit;
  logic [CAND_BITS:0]    cand_count_q;

  assign live_5     = valid_5_q & ~rewind;
  assign split_live = lane_split & {LANES{live_5}};

  // A read of a word that is being flushed is harmless, since its insert
  // write needs the accept of stage 6, so the requests skip the flush term.
  assign table_req_valid  = lane_split & {LANES{valid_5_q}};
  assign table_req_insert = loading;
  assign table_req_bank   = lane_bank;
  assign table_req_row    = lane_row;
  assign table_req_tag    = lane_tag;
  assign table_req_pos    = base_5_q[20:0];

  // Room for this pass in the candidate FIFO, counting passes in flight
  assign credit = (cand_count_q + (CAND_BITS+1)'(reserve_6_q & valid_6_q) + (CAND_BITS+1)'(reserve_7_q & valid_7_q))
                < (CAND_BITS+1)'(CAND_DEPTH);

  // A lane conflicts with a lower split lane on its bank unless both probe
  // the same bucket with the same tag; inserts never share a bank.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      conflict[lane] = 1'b0;
      for (int lower = 0; lower < lane; lower++) begin
        if (split_live[lower] & |(lane_bank[lower] & lane_bank[lane])) begin
          if (loading | (lane_row[lower] != lane_row[lane]) | (lane_tag[lower] != lane_tag[lane])) begin
            conflict[lane] = 1'b1;
          end
        end
      end
      busy[lane] = |(lane_bank[lane] & table_bank_busy);
      bad[lane]  = split_live[lane] & (conflict[lane] | busy[lane] | (encoding & ~credit));
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      seen             = seen | bad[lane];
      bad_before[lane] = seen;
    end
  end

  always_comb begin
    cut = COUNT_BITS'(LANES);
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (bad[lane]) begin
        cut = COUNT_BITS'(lane);
      end
    end
  end

  assign accept  = split_live & ~bad_before;
  assign any_bad = |bad;

  // ----------------------------------------------------------------------
  // Stage 6: bank read, commit or rewind
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      valid_6_q <= 1'b0;
    end else begin
      valid_6_q <= live_5;
    end
  end

  logic clk_stage_6;

  qzpe_clock_gate u_gate_stage_6 (
    .clk     (clk),
    .en      (valid_5_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_6)
  );

  always_ff @(posedge clk_stage_6) begin
    rewind_6_q      <= any_bad;
    base_6_q        <= base_5_q;
    count_6_q       <= count_5_q;
    cut_6_q         <= cut;
    next_6_q        <= base_5_q + 27'(count_5_q);
    accept_6_q      <= accept;
    reserve_6_q     <= encoding & |accept;
    stamp_6_q       <= stamp_5_q;
    hash_before_6_q <= hash_before_5_q;
    for (int lane = 0; lane < LANES; lane++) begin
      bank_6_q[lane] <= 3'd0;
      for (int bank = 0; bank < 8; bank++) begin
        if (lane_bank[lane][bank]) begin
          bank_6_q[lane] <= 3'(bank);
        end
      end
    end
  end

  assign table_req_accept = accept_6_q & {LANES{valid_6_q}};

  logic [COUNT_BITS-1:0] accept_total;

  always_comb begin
    accept_total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      accept_total = accept_total + COUNT_BITS'(accept_6_q[lane]);
    end
  end

  // The inserts of a pass are counted a stage later, in the cycle that
  // raises load_done for the last pass
  always_ff @(posedge clk) begin
    if (rst | cmd_load_start) begin
      load_entries <= '0;
    end else if (loading & valid_7_q) begin
      load_entries <= load_entries + 32'(accept_count_7_q);
    end
  end

  // ----------------------------------------------------------------------
  // Stage 7: bank results back to the lanes
  // ----------------------------------------------------------------------

  logic [LANES-1:0]       lane_hit;
  logic [LANES-1:0][20:0] lane_ref;
  logic                   push;
  logic [26:0]            done_end_q;

  always_ff @(posedge clk) begin
    if (rst | start | jump) begin
      valid_7_q <= 1'b0;
    end else begin
      valid_7_q <= valid_6_q;
    end
  end

  logic clk_stage_7;

  qzpe_clock_gate u_gate_stage_7 (
    .clk     (clk),
    .en      (valid_6_q | rst),
    .test_en (scan_en),
    .gclk    (clk_stage_7)
  );

  always_ff @(posedge clk_stage_7) begin
    base_7_q         <= base_6_q;
    pass_end_7_q     <= base_6_q + 27'(rewind_6_q ? cut_6_q : count_6_q);
    accept_7_q       <= accept_6_q;
    accept_count_7_q <= accept_total;
    bank_7_q         <= bank_6_q;
    reserve_7_q      <= reserve_6_q;
    stamp_7_q        <= stamp_6_q;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hit[lane] = accept_7_q[lane] & table_bank_hit[bank_7_q[lane]];
      lane_ref[lane] = table_bank_ref[bank_7_q[lane]];
    end
  end

  assign push = valid_7_q & |lane_hit;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      done_end_q <= '0;
    end else if (jump) begin
      done_end_q <= jump_target;
    end else if (valid_7_q) begin
      done_end_q <= pass_end_7_q;
    end
  end

  // Probe latency bound. The stamp is the count of the cycle in which the
  // word was selected into the lane input register, which counts as the
  // first cycle, so the result written now is latency + 1 cycles old.
  logic [3:0] probe_latency;

  assign probe_latency = cycle_count_q - stamp_7_q;

  assert property (@(posedge clk) disable iff (rst !== 1'b0) !(valid_7_q & |accept_7_q) || (probe_latency < 4'd8));

  // ----------------------------------------------------------------------
  // Candidate FIFO, one entry a pass with hits
  // ----------------------------------------------------------------------

  logic [26:0]            cand_base_q [CAND_DEPTH];
  logic [LANES-1:0]       cand_hits_q [CAND_DEPTH];
  logic [LANES-1:0][20:0] cand_refs_q [CAND_DEPTH];
  logic [CAND_BITS-1:0]   cand_write_q;
  logic [CAND_BITS-1:0]   cand_read_q;

  logic                   head_valid;
  logic [26:0]            head_base;
  logic [LANES-1:0]       head_hits;
  logic [LANES-1:0]       head_first;
  logic [LANES-1:0]       head_rest;
  logic [COUNT_BITS-1:0]  head_lane;
  logic [20:0]            head_ref;
  logic                   drain;
  logic                   pop;

  assign head_valid = (cand_count_q != '0);
  assign head_base  = cand_base_q[cand_read_q];
  assign head_hits  = cand_hits_q[cand_read_q];
  assign head_first = head_hits & (~head_hits + 1'b1);
  assign head_rest  = head_hits & ~head_first;

  always_comb begin
    head_lane = '0;
    head_ref  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_first[lane]) begin
        head_lane = COUNT_BITS'(lane);
        head_ref  = cand_refs_q[cand_read_q][lane];
      end
    end
  end

  assign drain = head_valid & (~cand_valid | cand_ready);
  assign pop   = drain & (head_rest == '0);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      cand_write_q <= '0;
      cand_read_q  <= '0;
      cand_count_q <= '0;
    end else begin
      cand_write_q <= cand_write_q + CAND_BITS'(push);
      cand_read_q  <= cand_read_q + CAND_BITS'(pop);
      cand_count_q <= cand_count_q + (CAND_BITS+1)'(push) - (CAND_BITS+1)'(pop);
    end
  end

  // The free entry at the write pointer takes every pass, and a push only
  // moves the pointer, so the hit decision does not steer the data enables.
  logic cand_full;

  assign cand_full = (cand_count_q == (CAND_BITS+1)'(CAND_DEPTH));

  for (genvar entry = 0; entry < CAND_DEPTH; entry++) begin : g_entry
    logic fill;
    logic trim;
    logic clk_entry;

    assign fill = valid_7_q & ~cand_full & (cand_write_q == CAND_BITS'(entry));
    assign trim = drain & (cand_read_q == CAND_BITS'(entry));

    qzpe_clock_gate u_gate (
      .clk     (clk),
      .en      (fill | trim | rst),
      .test_en (scan_en),
      .gclk    (clk_entry)
    );

    logic [26:0]            base_q;
    logic [LANES-1:0]       hits_q;
    logic [LANES-1:0][20:0] refs_q;

    always_ff @(posedge clk_entry) begin
      if (fill) begin
        base_q <= base_7_q;
        hits_q <= lane_hit;
        refs_q <= lane_ref;
      end else begin
        hits_q <= head_rest;
      end
    end

    assign cand_base_q[entry] = base_q;
    assign cand_hits_q[entry] = hits_q;
    assign cand_refs_q[entry] = refs_q;
  end

  // ----------------------------------------------------------------------
  // Candidate output register
  // ----------------------------------------------------------------------

  logic [26:0] cand_pos_q;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      cand_valid <= 1'b0;
    end else if (drain) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drain) begin
      cand_pos_q <= head_base + 27'(head_lane);
      cand_ref   <= head_ref;
    end
  end

  assign cand_pos = cand_pos_q[25:0];

  // ----------------------------------------------------------------------
  // Scan progress
  // ----------------------------------------------------------------------

  // Every split point below the oldest candidate not yet taken has been
  // probed, so that candidate bounds the progress.
  logic [26:0] progress;

  assign progress = cand_valid ? cand_pos_q
                  : head_valid ? head_base
                  : done_end_q;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      scan_done_pos <= '0;
    end else if (encoding & (progress > scan_done_pos)) begin
      scan_done_pos <= progress;
    end
  end

  // ----------------------------------------------------------------------
  // Load completion
  // ----------------------------------------------------------------------

  logic pipeline_empty;

  assign pipeline_empty = ~valid_1_q & ~valid_2_q & ~valid_3_q & ~valid_4_q & ~valid_5_q & ~valid_6_q;
  assign load_finish    = loading & ~table_clear_busy
                        & ((ref_len == 22'h0) | (ld_last_q & (fill_pos_q == enter_pos_q) & pipeline_empty));

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done <= 1'b0;
    end else begin
      load_done <= load_finish;
    end
  end

  // Block buffer data arrives a fixed two cycles after the grant
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !read_live_2_q || scan_rvalid);

endmodule
