// ----------------------------------------------------------------------
// qzpe_ref_fetch.sv : reference read requests, bursts and data routing
// ----------------------------------------------------------------------

module qzpe_ref_fetch #(
  parameter int ENGINES = 4
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // command
  input  logic                     cmd_load_start,
  input  logic                     cmd_encode_start,
  input  logic [47:0]              ref_base,
  input  logic [21:0]              ref_len,

  // load stream to the scanner
  output logic                     ld_valid,
  output logic [255:0]             ld_data,
  output logic [5:0]               ld_count,
  output logic                     ld_last,
  input  logic                     ld_ready,

  // engine requests
  input  logic [ENGINES-1:0]       rq_valid,
  input  logic [ENGINES-1:0][20:0] rq_off,
  input  logic [ENGINES-1:0][4:0]  rq_beats,
  output logic [ENGINES-1:0]       rq_ready,

  // engine data
  output logic [ENGINES-1:0]       rd_valid,
  output logic [255:0]             rd_data,
  output logic                     rd_err,
  input  logic [ENGINES-1:0]       rd_ready,

  // completion
  output logic                     reads_idle,
  output logic [15:0]              read_errors,

  // clock crossing
  output logic                     areq_valid,
  output logic [46:0]              areq_data,
  input  logic                     areq_ready,
  input  logic                     resp_valid,
  input  logic [258:0]             resp_data,
  output logic                     resp_ready
);

  localparam int OWNER_W      = $clog2(ENGINES + 1);
  localparam int ENGINE_W     = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int OWNER_DEPTH  = 8;
  localparam int OWNER_ADDR_W = $clog2(OWNER_DEPTH);

  localparam logic [OWNER_W-1:0] OWNER_LOAD = OWNER_W'(ENGINES);

  // ----------------------------------------------------------------------
  // Loader sequence
  // ----------------------------------------------------------------------

  logic        load_issue;
  logic        load_plan;
  logic [42:0] load_addr;
  logic [16:0] load_left;
  logic [16:0] load_recv_left;
  logic [4:0]  load_tail;
  logic        load_take;
  logic [4:0]  load_chunk;

  // A load burst ends after 16 beats, at a 4 KiB boundary or at the last
  // beat, so its errors count the same whatever the base. Each burst is
  // planned in the cycle after the previous one was taken.
  logic [7:0] load_to_page_end;
  logic [4:0] load_limit;

  assign load_to_page_end = 8'd128 - {1'b0, load_addr[6:0]};
  assign load_limit       = (load_to_page_end > 8'd16) ? 5'd16 : load_to_page_end[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_issue <= 1'b0;
      load_plan  <= 1'b0;
      load_addr  <= '0;
      load_left  <= '0;
      load_tail  <= '0;
      load_chunk <= '0;
    end else if (cmd_load_start) begin
      load_issue <= (ref_len != 22'd0);
      load_plan  <= 1'b1;
      load_addr  <= ref_base[47:5];
      load_left  <= 17'((ref_len + 22'd31) >> 5);
      load_tail  <= ref_len[4:0];
    end else if (load_plan) begin
      load_plan  <= 1'b0;
      load_chunk <= (load_left > 17'(load_limit)) ? load_limit : load_left[4:0];
    end else if (load_take) begin
      load_addr  <= load_addr + 43'(load_chunk);
      load_left  <= load_left - 17'(load_chunk);
      load_issue <= (load_left != 17'(load_chunk));
      load_plan  <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Request register and 4 KiB split
  // ----------------------------------------------------------------------

  // An engine request is planned in three cycles after it is taken, two
  // for its address (low and high part) and one for the 4 KiB split, so
  // each works from registered values. The rest of a split request starts
  // on the next page and goes out whole.
  logic [15:0]         cur_off;
  logic [42:0]         cur_addr;
  logic [35:0]         cur_page_next;
  logic [4:0]          cur_beats;
  logic [4:0]          cur_burst;
  logic [OWNER_W-1:0]  cur_owner;
  logic                cur_plan;
  logic                cur_high;
  logic                cur_carry;
  logic                cur_size;
  logic                cur_free;
  logic [7:0]          to_page_end;
  logic                issue;
  logic                owner_full;
  logic [ENGINES-1:0]  engine_pick;
  logic [ENGINE_W-1:0] engine_last;
  logic [ENGINE_W-1:0] engine_next;
  logic                engine_any;

  assign cur_free    = (cur_beats == 5'd0);
  assign to_page_end = 8'd128 - {1'b0, cur_addr[6:0]};
  assign issue       = !cur_free && !cur_plan && !cur_high && !cur_size && areq_ready && !owner_full;
  assign load_take   = cur_free && load_issue && !load_plan;

  // engines in round robin, after the loader
  always_comb begin
    engine_pick = '0;
    engine_next = engine_last;
    engine_any  = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_any && rq_valid[e] && (e > int'(engine_last))) begin
        engine_any     = 1'b1;
        engine_pick[e] = 1'b1;
        engine_next    = ENGINE_W'(e);
      end
    end
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_any && rq_valid[e]) begin
        engine_any     = 1'b1;
        engine_pick[e] = 1'b1;
        engine_next    = ENGINE_W'(e);
      end
    end
  end

  assign rq_ready = (cur_free && !load_issue) ? engine_pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_addr      <= '0;
      cur_beats     <= '0;
      cur_burst     <= '0;
      cur_owner     <= '0;
      cur_plan      <= 1'b0;
      cur_high      <= 1'b0;
      cur_carry     <= 1'b0;
      cur_size      <= 1'b0;
      cur_page_next <= '0;
      engine_last   <= '0;
    end else if (load_take) begin
      cur_addr  <= load_addr;
      cur_beats <= load_chunk;
      cur_burst <= load_chunk;
      cur_owner <= OWNER_LOAD;
    end else if (cur_free && !load_issue && engine_any) begin
      engine_last <= engine_next;
      cur_beats   <= rq_beats[engine_next];
      cur_owner   <= OWNER_W'(engine_next);
      cur_plan    <= 1'b1;
    end else if (cur_plan) begin
      cur_plan                    <= 1'b0;
      cur_high                    <= 1'b1;
      {cur_carry, cur_addr[15:0]} <= {1'b0, ref_base[20:5]} + {1'b0, cur_off};
    end else if (cur_high) begin
      cur_high        <= 1'b0;
      cur_size        <= 1'b1;
      cur_addr[42:16] <= ref_base[47:21] + 27'(cur_carry);
    end else if (cur_size) begin
      cur_size      <= 1'b0;
      cur_burst     <= ({3'd0, cur_beats} > to_page_end) ? to_page_end[4:0] : cur_beats;
      cur_page_next <= cur_addr[42:7] + 36'd1;
    end else if (issue) begin
      cur_addr  <= {cur_page_next, 7'd0};
      cur_beats <= cur_beats - cur_burst;
      cur_burst <= cur_beats - cur_burst;
    end
  end

  // offset and page of the request being planned
  always_ff @(posedge clk) begin
    if (cur_free && !load_issue && engine_any) begin
      cur_off <= rq_off[engine_next][20:5];
    end
  end

  assign areq_valid = !cur_free && !cur_plan && !cur_high && !cur_size && !owner_full;
  assign areq_data  = {cur_addr, 4'(cur_burst - 5'd1)};

  // ----------------------------------------------------------------------
  // Owners of bursts in flight, in issue order
  // ----------------------------------------------------------------------

  logic [OWNER_DEPTH-1:0][OWNER_W-1:0] owner_store;
  logic [OWNER_ADDR_W:0]               owner_wr;
  logic [OWNER_ADDR_W:0]               owner_rd;
  logic                                owner_empty;
  logic [OWNER_W-1:0]                  owner_head;
  logic                                owner_pop;

  logic [OWNER_ADDR_W:0] owner_used;

  assign owner_full  = (owner_used == (OWNER_ADDR_W + 1)'(OWNER_DEPTH));
  assign owner_empty = (owner_used == '0);
  assign owner_head  = owner_store[owner_rd[OWNER_ADDR_W-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_wr   <= '0;
      owner_rd   <= '0;
      owner_used <= '0;
    end else begin
      if (issue && !owner_pop) begin
        owner_used <= owner_used + (OWNER_ADDR_W + 1)'(1);
      end else if (owner_pop && !issue) begin
        owner_used <= owner_used - (OWNER_ADDR_W + 1)'(1);
      end
      if (issue) begin
        owner_wr <= owner_wr + (OWNER_ADDR_W + 1)'(1);
      end
      if (owner_pop) begin
        owner_rd <= owner_rd + (OWNER_ADDR_W + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      owner_store[owner_wr[OWNER_ADDR_W-1:0]] <= cur_owner;
    end
  end

  // ----------------------------------------------------------------------
  // Read data register
  // ----------------------------------------------------------------------

  // Two entries, so that the FIFO is read under a registered ready and the
  // late ready of the engines reaches only the entry registers
  logic               out_valid;
  logic [255:0]       out_data;
  logic               out_err;
  logic [OWNER_W-1:0] out_owner;
  logic               out_load_last;
  logic [5:0]         out_load_count;
  logic               spare_valid;
  logic [255:0]       spare_data;
  logic               spare_err;
  logic [OWNER_W-1:0] spare_owner;
  logic               spare_load_last;
  logic [5:0]         spare_load_count;
  logic               take_ready;
  logic               take;
  logic               out_taken;
  logic               load_out;
  logic               load_spare;
  logic               spare_next;
  logic               out_clk;
  logic               spare_clk;
  logic               resp_err;
  logic               resp_last;
  logic               resp_load_last;
  logic [5:0]         resp_load_count;

  assign resp_err        = (resp_data[2:1] != 2'b00);
  assign resp_last       = resp_data[0];
  assign resp_load_last  = (owner_head == OWNER_LOAD) && (load_recv_left == 17'd1);
  assign resp_load_count = (resp_load_last && load_tail != 5'd0) ? {1'b0, load_tail} : 6'd32;
  assign out_taken       = out_valid && ((out_owner == OWNER_LOAD) ? ld_ready : |(rd_valid & rd_ready));
  assign resp_ready      = take_ready;
  assign take            = resp_valid && take_ready;
  assign load_out        = (take && (!out_valid || out_taken)) || (spare_valid && out_taken);
  assign load_spare      = take && out_valid && !out_taken;
  assign spare_next      = load_spare || (spare_valid && !out_taken);
  assign owner_pop       = take && resp_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid      <= 1'b0;
      spare_valid    <= 1'b0;
      take_ready     <= 1'b0;
      load_recv_left <= '0;
    end else begin
      if (cmd_load_start) begin
        load_recv_left <= 17'((ref_len + 22'd31) >> 5);
      end else if (take && owner_head == OWNER_LOAD) begin
        load_recv_left <= load_recv_left - 17'd1;
      end
      if (load_out) begin
        out_valid <= 1'b1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
      spare_valid <= spare_next;
      take_ready  <= !spare_next;
    end
  end

  qzpe_clock_gate u_out_gate (
    .clk     (clk),
    .en      (load_out | rst),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  qzpe_clock_gate u_spare_gate (
    .clk     (clk),
    .en      (load_spare | rst),
    .test_en (scan_en),
    .gclk    (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data       <= resp_data[258:3];
    spare_err        <= resp_err;
    spare_owner      <= owner_head;
    spare_load_last  <= resp_load_last;
    spare_load_count <= resp_load_count;
  end

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : resp_data[258:3];
  end

  // entry fields that steer the ports are known from reset on
  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_err        <= 1'b0;
      out_owner      <= '0;
      out_load_last  <= 1'b0;
      out_load_count <= '0;
    end else if (spare_valid) begin
      out_err        <= spare_err;
      out_owner      <= spare_owner;
      out_load_last  <= spare_load_last;
      out_load_count <= spare_load_count;
    end else begin
      out_err        <= resp_err;
      out_owner      <= owner_head;
      out_load_last  <= resp_load_last;
      out_load_count <= resp_load_count;
    end
  end

  assign ld_valid = out_valid && (out_owner == OWNER_LOAD);
  assign ld_data  = out_data;
  assign ld_count = out_load_count;
  assign ld_last  = out_load_last;
  assign rd_data  = out_data;
  assign rd_err   = out_err;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      rd_valid[e] = out_valid && (out_owner == OWNER_W'(e));
    end
  end

  // ----------------------------------------------------------------------
  // Errors and completion
  // ----------------------------------------------------------------------

  // One error is counted for each burst with any failed beat, in the cycle
  // after its beats leave the clock crossing
  logic burst_err;
  logic count_valid;
  logic count_err;
  logic count_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    count_err  <= resp_err;
    count_last <= resp_last;
  end

  // The count is kept in a low nibble and a high part, whose carry is
  // added a cycle later; a carry comes at most once every 16 counts
  logic [3:0]  errors_low;
  logic [11:0] errors_high;
  logic        errors_carry;
  logic        errors_full;
  logic        errors_count;

  assign errors_full  = (errors_high == 12'hFFF) && (errors_low == 4'hF);
  assign errors_count = count_valid && count_last && (burst_err || count_err) && !errors_full;
  assign read_errors  = {errors_high, errors_low};

  always_ff @(posedge clk) begin
    if (rst || cmd_load_start || cmd_encode_start) begin
      burst_err    <= 1'b0;
      errors_low   <= '0;
      errors_high  <= '0;
      errors_carry <= 1'b0;
    end else begin
      if (count_valid && count_last) begin
        burst_err <= 1'b0;
      end else if (count_valid && count_err) begin
        burst_err <= 1'b1;
      end
      if (errors_count) begin
        errors_low <= errors_low + 4'd1;
      end
      errors_carry <= errors_count && (errors_low == 4'hF);
      if (errors_carry) begin
        errors_high <= errors_high + 12'd1;
      end
    end
  end

  assign reads_idle = !load_issue && cur_free && owner_empty && !out_valid && !spare_valid && !count_valid && !errors_carry;

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  // every burst has 1 to 16 beats and ends at or before a 4 KiB boundary
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !issue || ((cur_burst != 5'd0) && (cur_burst <= 5'd16) && ({1'b0, cur_addr[6:0]} + 8'(cur_burst) <= 8'd128)));

endmodule
