// ----------------------------------------------------------------------
// qzpe_tb.sv : self-checking top-level testbench of the encoder
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// The build of a patched copy points this at the copy's own cases.
`ifndef QZPE_CASES
`define QZPE_CASES "tests/cases"
`endif

module qzpe_tb;

  // ======================================================================
  // Sizes and codes
  // ======================================================================

  localparam int IN_MAX        = 16384;
  localparam int OUT_MAX       = 32768;
  localparam int INFO_MAX      = 64;
  localparam int BLOCK_MAX     = 4096;
  localparam int FRAME_MAX     = 256;
  localparam int ENCODE_MAX    = 64;
  localparam int WATCHDOG_IDLE = 20000;
  localparam int TAIL_CYCLES   = 64;
  localparam int BLOCK_BYTES   = 16384;

  localparam logic [7:0] OPCODE_LOAD   = 8'h01;
  localparam logic [7:0] OPCODE_ENCODE = 8'h02;
  localparam logic [7:0] OPCODE_STATUS = 8'h03;
  localparam logic [7:0] REPLY_LOAD    = 8'h81;
  localparam logic [7:0] REPLY_ENCODE  = 8'h82;
  localparam logic [7:0] CODE_OK       = 8'd0;
  localparam logic [7:0] CODE_READ_ERR = 8'd3;

  typedef enum int {RESET_CORE, RESET_FAB, RESET_BOTH} reset_kind_t;
  typedef enum int {CUT_ENCODE, CUT_LOAD, CUT_OUTPUT, CUT_RANDOM, CUT_LOAD_END} cut_kind_t;

  // ======================================================================
  // Design under test
  // ======================================================================

  logic         clk_core;
  logic         clk_fab;
  logic         rst_core_n;
  logic         rst_fab_n;

  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  logic [0:0]   s_axis_tuser;
  logic         s_axis_tvalid;
  logic         s_axis_tready;

  logic [127:0] m_axis_tdata;
  logic [15:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  qzpe dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_fab       (clk_fab),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ======================================================================
  // Reference memory and port checks
  // ======================================================================

  logic         window_live;
  logic [47:0]  window_base;
  logic [47:0]  window_end;
  logic         grace_live;
  logic [47:0]  grace_base;
  logic [47:0]  grace_end;
  logic         errors_armed;
  logic         closing_live;
  logic [47:0]  closing_error [0:2];
  logic [47:0]  error_span_start;
  logic [47:0]  error_span_end;
  logic         load_active;
  int unsigned  load_serial;
  int unsigned  load_serial_seen;
  logic [47:0]  load_next;
  logic [47:0]  load_end;
  logic         hold_address;
  logic         hold_final;
  logic [1:0]   stall_level;
  int unsigned  bursts_accepted;
  int unsigned  bursts_open;
  int unsigned  beats_returned;
  logic [47:0]  return_address;
  logic         address_waiting;

  qzpe_tb_ref_memory u_memory (
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .rst_core_n      (rst_core_n),
    .window_live     (window_live),
    .window_base     (window_base),
    .window_end      (window_end),
    .grace_live      (grace_live),
    .grace_base      (grace_base),
    .grace_end       (grace_end),
    .errors_armed    (errors_armed),
    .closing_live    (closing_live),
    .closing_error   (closing_error),
    .error_span_start(error_span_start),
    .error_span_end  (error_span_end),
    .load_active     (load_active),
    .load_serial     (load_serial),
    .hold_address    (hold_address),
    .hold_final      (hold_final),
    .stall_level     (stall_level),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arcache   (m_axi_arcache),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .bursts_accepted (bursts_accepted),
    .bursts_open     (bursts_open),
    .beats_returned  (beats_returned),
    .return_address  (return_address),
    .address_waiting (address_waiting),
    .load_serial_seen(load_serial_seen),
    .load_next       (load_next)
  );

  qzpe_tb_port_check u_port_check (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .rst_fab_n     (rst_fab_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // ======================================================================
  // Run settings
  // ======================================================================

  string        test_name;
  string        case_name;
  string        case_dir;
  string        further_case;
  string        opening_case;
  string        case_label;
  string        segment_name;
  int           seed;
  logic         stall;
  real          period_ns;
  int           half_core_ps;
  int           fab_phase_ps;
  reset_kind_t  reset_kind;
  logic         cut_segments;
  logic         measure;

  // ======================================================================
  // Case data
  // ======================================================================

  logic [31:0]  info [0:INFO_MAX-1];
  logic [297:0] in_beats  [0:IN_MAX-1];
  logic [145:0] out_beats [0:OUT_MAX-1];
  int unsigned  segments;
  int unsigned  in_count;
  int unsigned  out_count;
  int unsigned  segment_index;
  int unsigned  segment_epoch;
  logic [31:0]  read_bound [0:ENCODE_MAX-1];
  int unsigned  bound_count;

  // ======================================================================
  // Clocks and cycle counts
  // ======================================================================

  // clk_fab runs at 1.0 ns against the 0.714 ns core clock, a ratio of
  // 1.4006, and starts at a chosen phase, so crossings meet every offset.
  localparam int HALF_FAB_PS = 500;

  // Every delay below is set from plusargs at run time and is never zero.
  // verilator lint_off ZERODLY

  longint       core_cycle;
  longint       fab_cycle;

  // Started by the sequence once the plusargs have set the periods.
  task automatic start_clocks();
    fork
      forever #(real'(half_core_ps) / 1000.0) clk_core = ~clk_core;
      begin
        #(real'(fab_phase_ps) / 1000.0);
        forever #(real'(HALF_FAB_PS) / 1000.0) clk_fab = ~clk_fab;
      end
    join_none
  endtask

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fab)
    fab_cycle <= fab_cycle + 1;

  // ======================================================================
  // Random numbers
  // ======================================================================

  logic [31:0]  random_sequence;
  logic [31:0]  random_input;
  logic [31:0]  random_output;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    random_sequence = next_random(random_sequence);
    return random_sequence % range;
  endfunction

  // ======================================================================
  // Stall phases
  // ======================================================================

  // Under stalls each stream runs in phases of 200 to 1,000 cycles, either
  // free, with two gaps in eight cycles or with seven in eight, so that the
  // block's buffers are seen both full and empty.
  logic [31:0]  random_phase;
  int unsigned  phase_left;
  int unsigned  input_gaps;
  int unsigned  output_gaps;

  function automatic int unsigned phase_gaps(input logic [1:0] choice);
    case (choice)
      2'd0:    return 0;
      2'd3:    return 7;
      default: return 2;
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (phase_left == 0) begin
      random_phase = next_random(random_phase);
      phase_left  <= 200 + 32'(random_phase[31:16]) % 800;
      input_gaps  <= phase_gaps(random_phase[1:0]);
      output_gaps <= phase_gaps(random_phase[3:2]);
    end else begin
      phase_left <= phase_left - 1;
    end
  end

  // ======================================================================
  // Input stream driver
  // ======================================================================

  // Bits [297:290] of a case beat hold it back that many cycles after the
  // beat before it was taken, or after the segment start.
  logic         drive_on;
  int unsigned  driver_epoch;
  int unsigned  in_next;
  int unsigned  hold_back;

  always @(posedge clk_core) begin
    logic        accepted;
    int unsigned next;
    int unsigned wait_left;
    accepted = s_axis_tvalid && s_axis_tready;
    if (driver_epoch != segment_epoch) begin
      driver_epoch  <= segment_epoch;
      in_next       <= 0;
      s_axis_tvalid <= 1'b0;
      hold_back     <= 32'(in_beats[0][297:290]);
    end else begin
      next = in_next + (accepted ? 1 : 0);
      in_next <= next;
      wait_left = hold_back;
      if (accepted)
        wait_left = (next < in_count) ? 32'(in_beats[next][297:290]) : 0;
      if (!drive_on) begin
        s_axis_tvalid <= 1'b0;
      end else if (!s_axis_tvalid || accepted) begin
        logic gap;
        random_input = next_random(random_input);
        gap = stall && 32'(random_input[2:0]) < input_gaps;
        if (next < in_count && !gap && wait_left == 0) begin
          s_axis_tvalid <= 1'b1;
          {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_beats[next][289:0];
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
      hold_back <= (wait_left != 0) ? wait_left - 1 : 0;
    end
  end

  // ======================================================================
  // Command tracker and reference window
  // ======================================================================

  // The window follows every LOAD that the block accepts with legal
  // arguments. A LOAD with bad arguments changes nothing, a READ_ERROR
  // reply and every reset leave no reference loaded. The case's error range
  // answers only while the last command accepted has bit 7 of its tag set,
  // so that one case can fail a load and then load the same bytes again.
  //
  // A command ends when its reply enters the output skid buffer, so under
  // output back-pressure the next command can be accepted, and can start
  // its reads, before the reply shows at the port. The reply of a load that
  // is overtaken this way is judged on the state it left at that moment.
  logic         tracker_in_reset;
  int unsigned  commands_open;
  logic         held_pending;
  logic         held_complete;
  logic         packet_start;
  int unsigned  loads_accepted;
  int unsigned  encodes_accepted;
  int unsigned  replies_seen;
  int unsigned  load_replies;
  logic         quiet_watch;
  int unsigned  quiet_start;
  logic         encode_watch;
  int unsigned  encode_number;
  int unsigned  encode_start;
  int unsigned  segment_encodes;
  int unsigned  tracker_epoch;

  // An encode's reads are those returned until its reply, or until the
  // next command is accepted if that comes first, since a command starts
  // only after the one before it has ended with all its reads returned.
  task automatic judge_encode_reads();
    int unsigned reads;
    reads = beats_returned - encode_start;
    if (encode_number >= bound_count)
      return;
    $display("encode %0d of %s read %0d reference beats, at most %0d", encode_number, segment_name,
             reads, read_bound[encode_number]);
    if (reads > read_bound[encode_number]) begin
      $display("BENCH FAIL encode %0d of %s read %0d reference beats, more than the %0d of its matches",
               encode_number, segment_name, reads, read_bound[encode_number]);
      $finish;
    end
  endtask

  always @(posedge clk_core or negedge rst_core_n or negedge rst_fab_n) begin
    if (!rst_core_n || !rst_fab_n) begin
      if (!tracker_in_reset) begin
        grace_live <= window_live;
        grace_base <= window_base;
        grace_end  <= window_end;
      end
      tracker_in_reset <= 1'b1;
      window_live      <= 1'b0;
      errors_armed     <= 1'b0;
      load_active      <= 1'b0;
      packet_start     <= 1'b1;
      commands_open    <= 0;
      held_pending     <= 1'b0;
      quiet_watch      <= 1'b0;
      encode_watch     <= 1'b0;
    end else begin
      int unsigned open;
      logic        active;
      logic        pending;
      logic        live;
      logic        watch;
      int unsigned encodes;
      open    = commands_open;
      active  = load_active;
      pending = held_pending;
      live    = window_live;
      watch   = encode_watch;
      encodes = segment_encodes;
      tracker_in_reset <= 1'b0;
      if (tracker_epoch != segment_epoch) begin
        tracker_epoch <= segment_epoch;
        encodes = 0;
        watch   = 1'b0;
      end

      // reply taken, judged before a command accepted in the same cycle
      if (m_axis_tvalid && m_axis_tready && m_axis_tuser[0]) begin
        replies_seen <= replies_seen + 1;
        if (m_axis_tdata[7:0] == REPLY_LOAD)
          load_replies <= load_replies + 1;
        if (m_axis_tdata[7:0] == REPLY_LOAD && pending) begin
          pending = 1'b0;
          if (!held_complete) begin
            $display("BENCH FAIL load reply %h before the load read its whole reference", m_axis_tdata[15:8]);
            $finish;
          end
        end else if (m_axis_tdata[7:0] == REPLY_LOAD) begin
          if (m_axis_tdata[23:16] == CODE_READ_ERR)
            live = 1'b0;
          if (active) begin
            active = 1'b0;
            if (load_serial_seen != load_serial || load_next != load_end) begin
              $display("BENCH FAIL load reply before the load read its whole reference, next burst at %h of end %h",
                       load_next, load_end);
              $finish;
            end
          end
        end
        if (m_axis_tdata[7:0] == REPLY_ENCODE && watch) begin
          judge_encode_reads();
          watch = 1'b0;
        end
        if (open != 0)
          open--;

        // a command ends only when all of its reads have returned
        if ((m_axis_tdata[7:0] == REPLY_LOAD || m_axis_tdata[7:0] == REPLY_ENCODE) && open == 0 &&
            (bursts_open != 0 || m_axi_arvalid)) begin
          $display("BENCH FAIL reply %h with %0d reads open and arvalid %b", m_axis_tdata[7:0], bursts_open,
                   m_axi_arvalid);
          $finish;
        end
      end

      // command accepted
      if (s_axis_tvalid && s_axis_tready) begin
        if (packet_start && s_axis_tuser[0]) begin
          logic [47:0] base;
          logic [31:0] length;
          base   = s_axis_tdata[111:64];
          length = s_axis_tdata[159:128];
          errors_armed <= s_axis_tdata[15];
          if (watch)
            judge_encode_reads();
          watch = s_axis_tdata[7:0] == OPCODE_ENCODE;
          if (watch) begin
            encode_number <= encodes;
            encode_start  <= beats_returned;
            encodes++;
          end

          // the encode before had no table hit, so no candidate to read for
          if (quiet_watch && beats_returned != quiet_start) begin
            $display("BENCH FAIL encode %h with no table hit read %0d reference beats", QUIET_ENCODE_TAG,
                     beats_returned - quiet_start);
            $finish;
          end
          quiet_watch <= closing_live && s_axis_tdata[7:0] == OPCODE_ENCODE &&
                         s_axis_tdata[15:8] == QUIET_ENCODE_TAG;
          quiet_start <= beats_returned;
          open++;
          if (s_axis_tdata[7:0] == OPCODE_LOAD) begin
            loads_accepted <= loads_accepted + 1;
            if (base[4:0] == 5'd0 && length <= 32'd2097152) begin
              if (active) begin
                pending = 1'b1;
                held_complete <= (load_serial_seen == load_serial && load_next == load_end);
              end
              live        = (length != 0);
              active      = (length != 0);
              window_base <= base;
              window_end  <= base + ((48'(length) + 48'd31) & ~48'd31);
              load_end    <= base + ((48'(length) + 48'd31) & ~48'd31);
              load_serial <= load_serial + 1;
            end
          end
          if (s_axis_tdata[7:0] == OPCODE_ENCODE)
            encodes_accepted <= encodes_accepted + 1;
        end
        packet_start <= s_axis_tlast;
      end

      commands_open   <= open;
      load_active     <= active;
      held_pending    <= pending;
      window_live     <= live;
      encode_watch    <= watch;
      segment_encodes <= encodes;
    end
  end

  // ======================================================================
  // Output stream monitor
  // ======================================================================

  int unsigned  monitor_epoch;
  int unsigned  out_next;
  logic         output_held;
  int unsigned  encode_replies;
  int unsigned  encode_blocks;
  longint       out_time  [0:OUT_MAX-1];
  int unsigned  out_reads [0:OUT_MAX-1];

  function automatic string beat_text(input logic [145:0] beat);
    return $sformatf("tuser %0d tlast %0d tkeep %04h tdata %032h", beat[145], beat[144], beat[143:128],
                     beat[127:0]);
  endfunction

  // Nothing is judged before the power-up reset has acted, because the
  // outputs may start from any value.
  always @(posedge clk_core) begin
    if (segment_epoch == 0) begin
      out_next <= 0;
    end else if (monitor_epoch != segment_epoch) begin
      monitor_epoch <= segment_epoch;
      out_next      <= 0;
    end else if (m_axis_tvalid && m_axis_tready) begin
      logic [145:0] expected;
      logic [145:0] actual;
      logic         same;
      actual = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (out_next >= out_count) begin
        $display("BENCH FAIL %s output beat %0d is beyond the %0d expected: %s", segment_name,
                 out_next, out_count, beat_text(actual));
        $finish;
      end
      expected = out_beats[out_next];
      same     = (actual[145:128] === expected[145:128]);
      for (int i = 0; i < 16; i++)
        if (expected[128+i] && actual[8*i +: 8] !== expected[8*i +: 8])
          same = 1'b0;

      // block count and errors of each reply, judged first so that a miss is named
      if (expected[145] && actual[145] && actual[15:0] === expected[15:0]) begin
        if (actual[127:112] !== expected[127:112]) begin
          $write("BENCH FAIL %s output beat %0d: reply %h tag %h ", segment_name, out_next, expected[7:0],
                 expected[15:8]);
          $display("compressed block count %0d in bits [127:112], expected %0d", actual[127:112], expected[127:112]);
          $finish;
        end
        if (actual[111:96] !== expected[111:96]) begin
          $write("BENCH FAIL %s output beat %0d: reply %h tag %h ", segment_name, out_next, expected[7:0],
                 expected[15:8]);
          $display("errors %0d in bits [111:96], expected %0d", actual[111:96], expected[111:96]);
          $finish;
        end
        if (expected[7:0] == REPLY_ENCODE) begin
          $display("%s ENCODE reply %h: compressed block count %0d", segment_name, expected[15:8],
                   expected[127:112]);
          encode_replies <= encode_replies + 1;
          encode_blocks  <= encode_blocks + 32'(expected[127:112]);
        end
      end

      if (!same) begin
        $display("BENCH FAIL %s output beat %0d differs", segment_name, out_next);
        $display("  expected %s", beat_text(expected));
        $display("  received %s", beat_text(actual));
        $finish;
      end
      out_time[out_next]  <= core_cycle;
      out_reads[out_next] <= beats_returned;
      out_next            <= out_next + 1;
    end
    random_output = next_random(random_output);
    m_axis_tready <= !output_held && (!stall || 32'(random_output[2:0]) >= output_gaps);
  end

  // A run without an ENCODE reply would leave the count unchecked.
  task automatic report_replies();
    if (encode_replies == 0) begin
      $display("BENCH FAIL no ENCODE reply had its compressed block count compared");
      stop_run();
    end
    $display("compressed block count compared in %0d ENCODE replies, %0d blocks in all", encode_replies,
             encode_blocks);
  endtask

  // ======================================================================
  // Watchdog
  // ======================================================================

  // The run's limit grows with the beats that its schedule moves.
  int unsigned  idle_cycles;
  int unsigned  watched_reads;
  longint       cycle_limit;

  always @(posedge clk_core) begin
    logic moved;
    moved = (s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready) ||
            beats_returned != watched_reads || !rst_core_n || !rst_fab_n;
    watched_reads <= beats_returned;
    idle_cycles   <= moved ? 0 : idle_cycles + 1;
    if (idle_cycles > WATCHDOG_IDLE) begin
      $write("BENCH FAIL watchdog: no transfer for %0d cycles in %s, ", idle_cycles, segment_name);
      $display("input beat %0d of %0d, output beat %0d of %0d", in_next, in_count, out_next, out_count);
      $finish;
    end
    if (core_cycle > cycle_limit) begin
      $write("BENCH FAIL watchdog: run exceeds %0d clk_core cycles in %s, ", cycle_limit, segment_name);
      $display("input beat %0d of %0d, output beat %0d of %0d, %0d bursts read", in_next, in_count, out_next,
               out_count, bursts_accepted);
      $finish;
    end
  end

  // ======================================================================
  // Reference read log
  // ======================================================================

  // The workload keeps the address and the clk_core cycle of every
  // reference beat taken, from which the rate inside a long match is read.
  localparam int RETURN_MAX = 16384;

  int unsigned  return_total;
  longint       return_time         [0:RETURN_MAX-1];
  logic [47:0]  return_beat_address [0:RETURN_MAX-1];

  always @(posedge clk_fab) begin
    if (measure && rst_fab_n && m_axi_rvalid && m_axi_rready) begin
      if (return_total < RETURN_MAX) begin
        return_time[return_total]         <= core_cycle;
        return_beat_address[return_total] <= return_address;
      end
      return_total <= return_total + 1;
    end
  end

  // ======================================================================
  // Run end
  // ======================================================================

  // A finish lets the current time step complete, so the sequence waits
  // here and can never reach its verdict after a failure.
  task automatic stop_run();
    $finish;
    #1;
  endtask

  // ======================================================================
  // Case loading
  // ======================================================================

  task automatic load_info();
    string path;
    path = {case_dir, "/info.hex"};
    for (int i = 0; i < INFO_MAX; i++)
      info[i] = 32'hFFFF_FFFF;
    $readmemh(path, info);
    segments = info[0];
    if (segments == 0 || segments > (INFO_MAX - 6) / 2) begin
      $display("BENCH FAIL %s gives %0d segments", path, segments);
      stop_run();
    end
    if (info[5 + 2 * segments] == 32'hFFFF_FFFF) begin
      $display("BENCH FAIL %s is short for %0d segments", path, segments);
      stop_run();
    end
  endtask

  task automatic load_segment(input int unsigned index);
    string in_path;
    string out_path;
    in_path   = $sformatf("%s/seg%0d_in.hex", case_dir, index);
    out_path  = $sformatf("%s/seg%0d_out.hex", case_dir, index);
    in_count  = info[6 + index];
    out_count = info[6 + segments + index];
    if (in_count == 0 || in_count > IN_MAX || out_count > OUT_MAX) begin
      $display("BENCH FAIL segment %0d has %0d input and %0d output beats (at most %0d and %0d)", index,
               in_count, out_count, IN_MAX, OUT_MAX);
      stop_run();
    end

    // guard words prove that each file holds exactly its count
    in_beats[in_count-1] = {8'hA5, {10{29'h1D5A_C3E7}}};
    if (in_count < IN_MAX)
      in_beats[in_count] = {8'h5A, {10{29'h0A3C_5F69}}};
    $readmemh(in_path, in_beats);
    if (in_beats[in_count-1] == {8'hA5, {10{29'h1D5A_C3E7}}} ||
        (in_count < IN_MAX && in_beats[in_count] != {8'h5A, {10{29'h0A3C_5F69}}})) begin
      $display("BENCH FAIL %s does not hold exactly %0d beats", in_path, in_count);
      stop_run();
    end
    if (out_count != 0) begin
      out_beats[out_count-1] = {2{73'h1_5A3C_0F96_D2E1_7B48}};
      if (out_count < OUT_MAX)
        out_beats[out_count] = {2{73'h0_C3A5_96F0_1E2D_84B7}};
      $readmemh(out_path, out_beats);
      if (out_beats[out_count-1] == {2{73'h1_5A3C_0F96_D2E1_7B48}} ||
          (out_count < OUT_MAX && out_beats[out_count] != {2{73'h0_C3A5_96F0_1E2D_84B7}})) begin
        $display("BENCH FAIL %s does not hold exactly %0d beats", out_path, out_count);
        stop_run();
      end
    end
    load_bounds(index);
    segment_index = index;
    segment_name  = $sformatf("%ssegment %0d", case_label, index);
    if (hold_cycles != 0)
      arm_hold();
    segment_epoch = segment_epoch + 1;
  endtask

  // one bound a command beat with the ENCODE opcode, in input order
  task automatic load_bounds(input int unsigned index);
    string       path;
    logic        packet_first;
    path         = $sformatf("%s/seg%0d_reads.hex", case_dir, index);
    bound_count  = 0;
    packet_first = 1'b1;
    for (int unsigned i = 0; i < in_count; i++) begin
      if (packet_first && in_beats[i][289] && in_beats[i][7:0] == OPCODE_ENCODE)
        bound_count++;
      packet_first = in_beats[i][288];
    end
    if (bound_count > ENCODE_MAX) begin
      $display("BENCH FAIL segment %0d has %0d encodes, more than %0d", index, bound_count, ENCODE_MAX);
      stop_run();
    end
    if (bound_count == 0)
      return;
    read_bound[bound_count-1] = 32'h5A3C_0F96;
    if (bound_count < ENCODE_MAX)
      read_bound[bound_count] = 32'hC3A5_96F0;
    $readmemh(path, read_bound);
    if (read_bound[bound_count-1] == 32'h5A3C_0F96 ||
        (bound_count < ENCODE_MAX && read_bound[bound_count] != 32'hC3A5_96F0)) begin
      $display("BENCH FAIL %s does not hold exactly %0d bounds", path, bound_count);
      stop_run();
    end
  endtask

  // ======================================================================
  // Reset sequencing
  // ======================================================================

  // A cast of $realtime straight into an integer gave whole nanoseconds
  // here, so the time passes through a real variable first.
  function automatic logic on_clock_edge();
    real    now_ns;
    longint now_ps;
    now_ns = $realtime;
    now_ps = longint'(now_ns * 1000.0);
    if (now_ps % longint'(half_core_ps) == 0)
      return 1'b1;
    if (now_ps >= longint'(fab_phase_ps) && (now_ps - longint'(fab_phase_ps)) % longint'(HALF_FAB_PS) == 0)
      return 1'b1;
    return 1'b0;
  endfunction

  // Reset edges are placed between clock edges, so that every check counts
  // the synchronizer cycles exactly.
  task automatic wait_off_edge(input int unsigned delay_ps);
    #(real'(delay_ps) / 1000.0);
    while (on_clock_edge())
      #0.001;
  endtask

  // Each reset lasts exactly the minimum of 8 cycles of each clock.
  // Successive resets start in successive eighths of the clk_fab cycle, so
  // that they meet the crossings at every offset.
  int unsigned  reset_count;

  task automatic apply_reset(input reset_kind_t kind, input int unsigned next_segment);
    longint core_start;
    longint fab_start;
    logic   core_first;
    drive_on = 1'b0;
    core_first = draw(2) == 0;

    // assertion
    @(posedge clk_fab);
    wait_off_edge(1 + (reset_count % 8) * (2 * HALF_FAB_PS / 8) + draw(2 * HALF_FAB_PS / 8 - 1));
    reset_count++;
    if (kind == RESET_CORE || (kind == RESET_BOTH && core_first))
      rst_core_n = 1'b0;
    else
      rst_fab_n = 1'b0;
    if (kind == RESET_BOTH) begin
      wait_off_edge(draw(1500));
      if (core_first)
        rst_fab_n = 1'b0;
      else
        rst_core_n = 1'b0;
    end
    core_start = core_cycle;
    fab_start  = fab_cycle;

    // next command offered while the ports are closed
    repeat (4) @(negedge clk_core);
    if (opening_case != "") begin
      open_case(opening_case);
      $display("case %s: %0d segments", opening_case, segments);
      case_label   = {opening_case, " "};
      opening_case = "";
    end
    load_segment(next_segment);
    drive_on = 1'b1;

    // release
    wait (core_cycle >= core_start + 8 && fab_cycle >= fab_start + 8);
    wait_off_edge(1 + draw(700));
    if (kind == RESET_BOTH) begin
      if (draw(2) == 0)
        rst_core_n = 1'b1;
      else
        rst_fab_n = 1'b1;
      wait_off_edge(draw(1500));
    end
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
  endtask

  // ======================================================================
  // Segment runs
  // ======================================================================

  int unsigned  segment_reads;

  task automatic finish_segment();
    wait (in_next >= in_count && out_next >= out_count);
    repeat (TAIL_CYCLES) @(negedge clk_core);
    if (bursts_open != 0 || m_axi_arvalid) begin
      $display("BENCH FAIL %s: %0d reads open and arvalid %b after its last reply", segment_name,
               bursts_open, m_axi_arvalid);
      stop_run();
    end
    $display("%s done: %0d input beats, %0d output beats, %0d reference beats, cycle %0d",
             segment_name, in_count, out_count, beats_returned - segment_reads, core_cycle);
  endtask

  // first command beat with this opcode, and the data beats after it
  task automatic find_command(input logic [7:0] opcode, input int unsigned min_length,
                              output int found, output int unsigned data_beats);
    found      = -1;
    data_beats = 0;
    for (int unsigned i = 0; i < in_count; i++) begin
      logic [297:0] beat;
      beat = in_beats[i];
      if (beat[289] && beat[7:0] == opcode && beat[159:128] >= min_length) begin
        found = int'(i);
        for (int unsigned j = i + 1; j < in_count && !in_beats[j][289]; j++)
          data_beats++;
        return;
      end
    end
  endtask

  // cut points
  task automatic wait_cut_point(input cut_kind_t kind);
    int          found;
    int unsigned data_beats;
    int unsigned target;
    case (kind)
      CUT_ENCODE: begin
        find_command(OPCODE_ENCODE, 1, found, data_beats);
        if (found < 0 || data_beats < 8) begin
          $display("BENCH FAIL segment %0d has no encode long enough to cut", segment_index);
          stop_run();
        end
        target = int'(found) + 1 + data_beats / 4 + draw(data_beats / 2);
        $display("segment %0d: reset during the encode, after input beat %0d", segment_index, target);
        wait (in_next >= target);
      end
      CUT_LOAD: begin
        int unsigned first_burst;
        int unsigned first_load_reply;
        int unsigned waited;
        find_command(OPCODE_LOAD, 4096, found, data_beats);
        if (found < 0) begin
          $display("BENCH FAIL segment %0d has no load of 4 KiB or more to cut", segment_index);
          stop_run();
        end
        wait (in_next > found);
        first_burst = bursts_accepted;
        first_load_reply = load_replies;
        wait (bursts_accepted >= first_burst + 2 || load_replies != first_load_reply);
        hold_address = 1'b1;

        // A block that keeps one read open at a time is cut with none open.
        waited = 0;
        while (!(address_waiting && bursts_open != 0) && waited < 256 && load_replies == first_load_reply) begin
          @(negedge clk_core);
          waited++;
        end
        if (load_replies != first_load_reply) begin
          $display("BENCH FAIL segment %0d: load ended before a read address could be held", segment_index);
          stop_run();
        end
        $display("segment %0d: reset during the load, %0d reads open, address channel stalled", segment_index,
                 bursts_open);
      end
      CUT_LOAD_END: begin
        int unsigned first_load_reply;
        int unsigned waited;
        find_command(OPCODE_LOAD, 4096, found, data_beats);
        if (found < 0) begin
          $display("BENCH FAIL segment %0d has no load of 4 KiB or more to cut", segment_index);
          stop_run();
        end
        wait (in_next > found);
        first_load_reply = load_replies;
        hold_final       = 1'b1;

        // The newest burst is held back until the load has issued its last
        // one, which is then the only read left open.
        waited = 0;
        while (!(load_active && load_serial_seen == load_serial && load_next == load_end && bursts_open == 1 &&
                 !m_axi_arvalid) && waited < WATCHDOG_IDLE / 2 && load_replies == first_load_reply) begin
          @(negedge clk_core);
          waited++;
        end
        if (load_replies != first_load_reply || waited >= WATCHDOG_IDLE / 2) begin
          $display("BENCH FAIL segment %0d: load ended before its last read could be held open", segment_index);
          stop_run();
        end
        $display("segment %0d: reset during the load, only its last read open and its data held", segment_index);
      end
      CUT_OUTPUT: begin
        target = 1 + draw(out_count > 1 ? out_count - 1 : 1);
        $display("segment %0d: reset after output beat %0d", segment_index, target);
        wait (out_next >= target);
      end
      default: begin
        target = 8 + draw(2 * in_count + 64);
        $display("segment %0d: reset %0d cycles into the segment", segment_index, target);
        repeat (target) @(negedge clk_core);
      end
    endcase
  endtask

  // ======================================================================
  // Frame parsing and figures
  // ======================================================================

  // A block's time is the cycle in which the output beat holding its last
  // byte is taken. With the output never stalled, the encoder writes each
  // block as soon as the match side has finished it, and it writes a raw
  // block of 16 KiB in 1,024 beats, faster than the block can be scanned.
  // The interval between two successive blocks of one frame is therefore
  // the time that the second block took to be scanned and resolved.
  // unmatched_block_cycles is the largest such interval between two full
  // raw blocks. The input side cannot be used, because the two-block buffer
  // lets the first blocks in at the full input rate.
  int unsigned  block_count;
  int unsigned  block_frame    [0:BLOCK_MAX-1];
  int unsigned  block_number   [0:BLOCK_MAX-1];
  logic [1:0]   block_type     [0:BLOCK_MAX-1];
  int unsigned  block_size     [0:BLOCK_MAX-1];
  logic         block_last     [0:BLOCK_MAX-1];
  int unsigned  block_literals [0:BLOCK_MAX-1];
  int unsigned  block_end_beat [0:BLOCK_MAX-1];
  int unsigned  frame_count;
  int unsigned  frame_first    [0:FRAME_MAX-1];
  int unsigned  frame_blocks   [0:FRAME_MAX-1];
  int unsigned  frame_start    [0:FRAME_MAX-1];
  int unsigned  frame_reply    [0:FRAME_MAX-1];
  longint       frame_open     [0:FRAME_MAX-1];

  longint       unmatched_worst;
  longint       match_worst;
  int unsigned  unmatched_samples;
  int unsigned  match_samples;
  longint       segment_begin;

  task automatic parse_frames();
    int unsigned state;
    int unsigned header_left;
    int unsigned body_left;
    int unsigned body_seen;
    logic [23:0] gathered;
    logic [7:0]  literal_head [0:2];
    int unsigned last_reply;
    logic        in_frame;
    logic        reply_seen;
    block_count = 0;
    frame_count = 0;
    in_frame    = 1'b0;
    reply_seen  = 1'b0;
    last_reply  = 0;
    state       = 0;
    header_left = 0;
    body_left   = 0;
    body_seen   = 0;
    gathered    = '0;

    for (int unsigned beat = 0; beat < out_count; beat++) begin
      logic [145:0] word;
      word = out_beats[beat];
      if (word[145]) begin
        if (in_frame && frame_count > 0)
          frame_reply[frame_count-1] = beat;
        in_frame   = 1'b0;
        reply_seen = 1'b1;
        last_reply = beat;
        continue;
      end
      if (!in_frame) begin
        if (frame_count == FRAME_MAX) begin
          $display("BENCH FAIL segment %0d has more than %0d frames", segment_index, FRAME_MAX);
          stop_run();
        end
        in_frame                 = 1'b1;
        frame_first[frame_count] = block_count;
        frame_blocks[frame_count] = 0;
        frame_start[frame_count] = last_reply;
        frame_reply[frame_count] = beat;
        frame_open[frame_count]  = reply_seen ? out_time[last_reply] : segment_begin;
        frame_count++;
        state       = 0;
        header_left = 6;
      end
      for (int i = 0; i < 16; i++) begin
        logic [7:0] value;
        if (!word[128+i])
          continue;
        value = word[8*i +: 8];
        case (state)
          0: begin
            header_left--;
            if (header_left == 0) begin
              state       = 1;
              header_left = 3;
            end
          end
          1: begin
            gathered    = {value, gathered[23:8]};
            header_left--;
            if (header_left == 0) begin
              if (block_count == BLOCK_MAX) begin
                $display("BENCH FAIL segment %0d has more than %0d blocks", segment_index, BLOCK_MAX);
                stop_run();
              end
              block_frame[block_count]    = frame_count - 1;
              block_number[block_count]   = frame_blocks[frame_count-1];
              block_last[block_count]     = gathered[0];
              block_type[block_count]     = gathered[2:1];
              block_size[block_count]     = 32'(gathered[23:3]);
              block_literals[block_count] = 32'(gathered[23:3]);
              block_end_beat[block_count] = beat;
              body_left = (gathered[2:1] == 2'd1) ? 1 : 32'(gathered[23:3]);
              body_seen = 0;
              frame_blocks[frame_count-1]++;
              block_count++;
              state = (body_left == 0) ? (gathered[0] ? 3 : 1) : 2;
              header_left = 3;
            end
          end
          2: begin
            if (body_seen < 3)
              literal_head[body_seen] = value;
            body_seen++;
            body_left--;
            if (body_left == 0) begin
              int unsigned current;
              current = block_count - 1;
              block_end_beat[current] = beat;
              if (block_type[current] == 2'd2) begin
                case (literal_head[0][3:2])
                  2'b00, 2'b10: block_literals[current] = 32'(literal_head[0]) >> 3;
                  2'b01:        block_literals[current] = (32'(literal_head[0]) >> 4) | (32'(literal_head[1]) << 4);
                  default:      block_literals[current] = (32'(literal_head[0]) >> 4) | (32'(literal_head[1]) << 4) |
                                                          (32'(literal_head[2]) << 12);
                endcase
              end
              state       = block_last[current] ? 3 : 1;
              header_left = 3;
            end
          end
          default: ;
        endcase
      end
    end
  endtask

  function automatic string type_text(input logic [1:0] kind);
    case (kind)
      2'd0:    return "raw";
      2'd1:    return "rle";
      2'd2:    return "compressed";
      default: return "reserved";
    endcase
  endfunction

  // Interval samples of this segment, and the check that long matches are
  // not extended more than once. A frame of three or more blocks that are
  // nearly all match may read at most twice its bytes from the reference,
  // plus 4 KiB for each block.
  task automatic measure_segment();
    parse_frames();
    for (int unsigned b = 0; b < block_count; b++) begin
      longint interval;
      if (b == 0 || block_frame[b] != block_frame[b-1]) begin
        $display("frame %0d block %0d %s of %0d literals: ends at cycle %0d", block_frame[b], block_number[b],
                 type_text(block_type[b]), block_literals[b], out_time[block_end_beat[b]]);
        continue;
      end
      interval = out_time[block_end_beat[b]] - out_time[block_end_beat[b-1]];
      $display("frame %0d block %0d %s of %0d literals: ends at cycle %0d, %0d cycles after the previous block",
               block_frame[b], block_number[b], type_text(block_type[b]), block_literals[b],
               out_time[block_end_beat[b]], interval);
      if (block_type[b] == 2'd0 && block_type[b-1] == 2'd0 && block_size[b] == BLOCK_BYTES &&
          block_size[b-1] == BLOCK_BYTES) begin
        unmatched_samples++;
        if (interval > unmatched_worst)
          unmatched_worst = interval;
      end
    end

    for (int unsigned f = 0; f < frame_count; f++) begin
      int unsigned first;
      int unsigned count;
      logic        long_match;
      longint      read_bytes;
      longint      bound;
      first      = frame_first[f];
      count      = frame_blocks[f];
      long_match = count >= 3;
      for (int unsigned b = first; b + 1 < first + count; b++)
        if (block_type[b] != 2'd2 || block_literals[b] >= 256)
          long_match = 1'b0;
      if (!long_match)
        continue;
      read_bytes = 32 * (longint'(out_reads[frame_reply[f]]) - longint'(out_reads[frame_start[f]]));
      bound      = longint'(count) * (2 * BLOCK_BYTES + 4096);
      $display("frame %0d: %0d reference bytes read for %0d blocks of match", f, read_bytes, count);
      if (read_bytes > bound) begin
        $display("BENCH FAIL frame %0d read %0d reference bytes, more than %0d for %0d blocks of match", f,
                 read_bytes, bound, count);
        stop_run();
      end
      if (measure)
        measure_match_rate(f);
    end
  endtask

  // ======================================================================
  // Sequence memory hold
  // ======================================================================

  // Under +hold_output=N the output is held for N cycles, from two beats
  // into the sequences of block k, the first block of a frame with at least
  // HOLD_MIN_BEATS beats of them and a compressed block k + 2. Block k + 2
  // needs the sequence memory of block k, which the encoder frees only after
  // block k's bitstream, so the selector must wait to write into it. A cycle
  // counts as held while the input has taken all of block k + 2 and more
  // than HOLD_MARGIN beats of block k, more than the output path keeps, are
  // still to come.
  localparam int HOLD_MIN_BEATS = 16;
  localparam int HOLD_MARGIN    = 8;

  int unsigned  hold_cycles;
  logic         hold_armed;
  int unsigned  hold_beat;
  int unsigned  hold_left;
  int unsigned  hold_epoch;
  int unsigned  hold_block_end;
  int unsigned  hold_input_end;
  int unsigned  hold_frame;
  int unsigned  hold_block;
  int unsigned  slot_held_cycles;

  // block k and the input beats that complete block k + 2
  task automatic arm_hold();
    int unsigned encode_beat [0:FRAME_MAX-1];
    int unsigned encode_length [0:FRAME_MAX-1];
    int unsigned encodes;
    logic        packet_first;
    hold_armed       = 1'b0;
    slot_held_cycles = 0;
    parse_frames();

    // frames follow their encodes in input order
    encodes      = 0;
    packet_first = 1'b1;
    for (int unsigned i = 0; i < in_count; i++) begin
      if (packet_first && in_beats[i][289] && in_beats[i][7:0] == OPCODE_ENCODE && encodes < FRAME_MAX) begin
        encode_beat[encodes]   = i;
        encode_length[encodes] = in_beats[i][159:128];
        encodes++;
      end
      packet_first = in_beats[i][288];
    end
    if (encodes != frame_count) begin
      $display("BENCH FAIL the output hold needs a frame for each encode, segment %0d has %0d encodes, %0d frames",
               segment_index, encodes, frame_count);
      stop_run();
    end

    for (int unsigned b = 0; b + 2 < block_count; b++) begin
      int unsigned header_bytes;
      int unsigned tail_beats;
      int unsigned file_end;
      if (block_type[b] != 2'd2 || block_frame[b+2] != block_frame[b] || block_type[b+2] != 2'd2)
        continue;
      header_bytes = (block_literals[b] < 32) ? 1 : (block_literals[b] < 4096) ? 2 : 3;
      tail_beats   = (block_size[b] - header_bytes - block_literals[b]) / 16;
      if (tail_beats < HOLD_MIN_BEATS)
        continue;
      file_end = (block_number[b] + 3) * BLOCK_BYTES;
      if (file_end > encode_length[block_frame[b]])
        file_end = encode_length[block_frame[b]];
      hold_armed     = 1'b1;
      hold_frame     = block_frame[b];
      hold_block     = block_number[b];
      hold_beat      = block_end_beat[b] - tail_beats + 2;
      hold_block_end = block_end_beat[b];
      hold_input_end = encode_beat[block_frame[b]] + 1 + (file_end + 31) / 32;
      $display("segment %0d: output held for %0d cycles from beat %0d, inside frame %0d block %0d, ending at beat %0d",
               segment_index, hold_cycles, hold_beat, hold_frame, hold_block, hold_block_end);
      return;
    end
    $display("BENCH FAIL segment %0d has no compressed block of %0d sequence beats before a compressed block",
             segment_index, HOLD_MIN_BEATS);
    stop_run();
  endtask

  always @(posedge clk_core) begin
    if (hold_epoch != segment_epoch) begin
      hold_epoch  <= segment_epoch;
      hold_left   <= hold_cycles;
      output_held <= 1'b0;
    end else if (hold_armed) begin
      if (output_held) begin
        hold_left <= hold_left - 1;
        if (hold_left <= 1)
          output_held <= 1'b0;
      end else if (hold_left != 0 && out_next >= hold_beat) begin
        output_held <= 1'b1;
      end
      if (in_next >= hold_input_end && out_next + HOLD_MARGIN <= hold_block_end)
        slot_held_cycles <= slot_held_cycles + 1;
    end
  end

  task automatic judge_hold();
    if (!hold_armed)
      return;
    $display("segment %0d: sequence memory of frame %0d block %0d held for %0d cycles with block %0d in",
             segment_index, hold_frame, hold_block, slot_held_cycles, hold_block + 2);
    if (slot_held_cycles == 0) begin
      $display("BENCH FAIL segment %0d: the output hold never kept block %0d encoding while block %0d was in",
               segment_index, hold_block, hold_block + 2);
      stop_run();
    end
  endtask

  // In a long match the forward compare takes the reference beats in
  // increasing order and never far ahead of its compare, because an engine
  // asks for a bounded number of beats. The cycles between the first returns
  // of two beats 16 KiB apart, around the middle of the frame's reads, are
  // therefore the cycles that the match takes to cover one block. The output
  // cannot be used, because the small blocks of a match share output beats.
  // Both ends keep at least 2 KiB from the backward reads at the start and
  // from the drain at the end.
  localparam longint SPAN_WORDS   = longint'(BLOCK_BYTES) / 32;
  localparam longint MARGIN_WORDS = 64;

  task automatic measure_match_rate(input int unsigned frame);
    longint first_return [longint];
    longint low;
    longint high;
    longint middle;
    longint cycles;
    longint close_time;
    if (return_total > RETURN_MAX) begin
      $display("BENCH FAIL %0d reference beats taken, more than the %0d that the read log holds", return_total,
               RETURN_MAX);
      stop_run();
    end
    close_time = out_time[frame_reply[frame]];
    low        = -1;
    high       = -1;
    for (int unsigned i = 0; i < return_total; i++) begin
      longint word;
      if (return_time[i] <= frame_open[frame] || return_time[i] > close_time)
        continue;
      word = longint'(return_beat_address[i]) >> 5;
      if (!first_return.exists(word))
        first_return[word] = return_time[i];
      if (low < 0 || word < low)
        low = word;
      if (word > high)
        high = word;
    end

    if (low < 0 || high - low + 1 < SPAN_WORDS + 2 * MARGIN_WORDS) begin
      $display("BENCH FAIL frame %0d read %0d reference beats, too few to measure a match rate over 16 KiB", frame,
               low < 0 ? 0 : high - low + 1);
      stop_run();
    end
    middle = (low + high) / 2;
    for (longint word = middle - SPAN_WORDS / 2; word <= middle + SPAN_WORDS / 2; word++)
      if (!first_return.exists(word)) begin
        $display("BENCH FAIL frame %0d never read reference beat %h inside its match", frame, word << 5);
        stop_run();
      end
    cycles = first_return[middle + SPAN_WORDS / 2] - first_return[middle - SPAN_WORDS / 2];
    $display("frame %0d: reference beats %h to %h taken from cycle %0d to %0d, %0d cycles for 16 KiB", frame,
             (middle - SPAN_WORDS / 2) << 5, (middle + SPAN_WORDS / 2) << 5, first_return[middle - SPAN_WORDS / 2],
             first_return[middle + SPAN_WORDS / 2], cycles);
    if (cycles <= 0) begin
      $display("BENCH FAIL frame %0d took its reference beats out of order inside the match", frame);
      stop_run();
    end
    match_samples++;
    if (cycles > match_worst)
      match_worst = cycles;
  endtask

  task automatic print_figures();
    if (unmatched_samples == 0) begin
      $display("BENCH FAIL the workload has no two successive full raw blocks to measure");
      stop_run();
    end
    $display("FIGURE unmatched_block_cycles %0d", unmatched_worst);
    if (match_samples == 0) begin
      $display("BENCH FAIL the workload has no long match to measure");
      stop_run();
    end
    $display("FIGURE match_block_cycles %0d", match_worst);
    $display("inside a long match: %0.2f bytes a cycle", real'(BLOCK_BYTES) / real'(match_worst));
  endtask

  // ======================================================================
  // Test selection
  // ======================================================================

  task automatic choose_test();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    if (!$value$plusargs("fab_phase_ps=%d", fab_phase_ps))
      fab_phase_ps = (seed * 137) % 1000;
    stall = $test$plusargs("stall");
    if (!$value$plusargs("hold_output=%d", hold_cycles))
      hold_cycles = 0;

    half_core_ps = int'(period_ns * 500.0);
    fab_phase_ps = fab_phase_ps % 1000;
    if (fab_phase_ps % HALF_FAB_PS == 0 || fab_phase_ps % half_core_ps == 0)
      fab_phase_ps = fab_phase_ps + 1;

    reset_kind   = RESET_BOTH;
    cut_segments = 1'b0;
    measure      = 1'b0;
    stall_level  = stall ? 2'd2 : 2'd1;
    case_name    = test_name;
    further_case = "";
    case (test_name)
      "workload": begin
        measure     = 1'b1;
        stall_level = stall ? 2'd2 : 2'd0;
      end
      "reset_core": begin
        reset_kind   = RESET_CORE;
        cut_segments = 1'b1;
      end
      "reset_fab": begin
        reset_kind   = RESET_FAB;
        cut_segments = 1'b1;
      end
      "identical": stall_level = stall ? 2'd2 : 2'd0;
      "reset_both": cut_segments = 1'b1;
      "stalls": begin
        stall       = 1'b1;
        stall_level = 2'd2;
      end
      "repeat":    further_case = "packets";
      "boundary":  further_case = "error_ends";
      "onebyte", "manyseq", "tiny", "errors": ;
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        stop_run();
      end
    endcase
    void'($value$plusargs("case=%s", case_name));
    $display("test %s on case %s, seed %0d, stall %0d, clk_core %0d ps, clk_fab phase %0d ps", test_name,
             case_name, seed, stall, 2 * half_core_ps, fab_phase_ps);
  endtask

  // The case's files, memory image, error ranges and schedule, and the
  // cycles that they add to the run's limit
  task automatic open_case(input string name);
    case_dir = {`QZPE_CASES, "/", name};
    load_info();
    u_memory.load_image({case_dir, "/mem.hex"}, {info[2][15:0], info[1]}, info[3]);
    if (info[4] != 32'hFFFF_FFFF)
      u_memory.add_error_range(info[4], info[5]);
    for (int i = 6 + 2 * int'(segments); i + 1 < INFO_MAX && info[i] != 32'hFFFF_FFFF; i += 2) begin
      if (info[i+1] == 32'hFFFF_FFFF) begin
        $display("BENCH FAIL %s/info.hex ends inside an error range", case_dir);
        stop_run();
      end
      u_memory.add_error_range(info[i], info[i+1]);
    end
    build_schedule();
    cycle_limit += 8 * longint'(info[3]);
    for (int unsigned step = 0; step < schedule_length; step++)
      cycle_limit += 16 * longint'(info[6 + schedule_segment[step]]) +
                     16 * longint'(info[6 + segments + schedule_segment[step]]);
  endtask

  // ======================================================================
  // Schedule
  // ======================================================================

  // Every segment after the first is expected from a reset block, so a
  // segment can be run again after any reset. A reset run cuts each segment
  // but the last at each of the four points in turn, and after every cut
  // runs the next segment to its end.
  localparam int SCHEDULE_MAX = 64;
  localparam int NO_CUT       = -1;

  int unsigned  schedule_length;
  int unsigned  schedule_segment [0:SCHEDULE_MAX-1];
  int           schedule_cut     [0:SCHEDULE_MAX-1];

  task automatic add_step(input int unsigned segment, input int cut);
    if (schedule_length == SCHEDULE_MAX) begin
      $display("BENCH FAIL the case has too many segments for the schedule");
      stop_run();
    end
    schedule_segment[schedule_length] = segment;
    schedule_cut[schedule_length]     = cut;
    schedule_length++;
  endtask

  task automatic build_schedule();
    schedule_length = 0;
    if (!cut_segments) begin
      for (int unsigned k = 0; k < segments; k++)
        add_step(k, NO_CUT);
      return;
    end
    if (segments < 2) begin
      $display("BENCH FAIL a reset run needs a case of two or more segments");
      stop_run();
    end
    for (int kind = CUT_LOAD; kind <= CUT_LOAD_END; kind++)
      for (int unsigned k = 0; k + 1 < segments; k++) begin
        add_step(k, kind);
        add_step(k + 1, NO_CUT);
      end
    add_step(0, CUT_ENCODE);
    add_step(segments - 1, NO_CUT);
  endtask

  // ======================================================================
  // Closing commands
  // ======================================================================

  // Every run but the workload ends with commands of the bench's own, whose
  // replies follow from the interface specification alone. A good load of
  // the start of the memory image reports its split points as entries, and
  // the encode after it has no table hit, so it writes a raw frame and reads
  // nothing. Of the failed loads, the first fails on its last beat, the
  // second on the last two beats of its first burst, and where the memory
  // image is large enough a third fails on the first beat of each of its 17
  // bursts, which carries the error count past 16. A failed load reports no
  // entries and counts each burst that returned an errored beat once. The
  // STATUS after them reports no reference and the frames written since the
  // last reset.
  localparam int          QUIET_REFERENCE  = 3072;
  localparam logic [7:0]  QUIET_LOAD_TAG   = 8'h26;
  localparam logic [7:0]  QUIET_ENCODE_TAG = 8'h25;
  localparam logic [47:0] FIRST_OFFSET  = 48'd0;
  localparam int          FIRST_LENGTH  = 2040;
  localparam logic [47:0] SECOND_OFFSET = 48'd2112;
  localparam int          SECOND_LENGTH = 1024;
  localparam logic [47:0] THIRD_OFFSET  = 48'd4096;
  localparam int          THIRD_LENGTH  = 17 * 512;

  function automatic logic closing_errored(input logic [47:0] address);
    if (address == closing_error[0] || address == closing_error[1] || address == closing_error[2])
      return 1'b1;
    return address >= error_span_start && address < error_span_end &&
           address[8:0] == error_span_start[8:0];
  endfunction

  function automatic logic [297:0] command_word(input logic [7:0] opcode, input logic [7:0] tag,
                                                input logic [47:0] base, input int unsigned length);
    logic [255:0] data;
    data          = '0;
    data[7:0]     = opcode;
    data[15:8]    = tag;
    data[111:64]  = base;
    data[159:128] = 32'(length);
    return {8'd0, 1'b1, 1'b1, 32'hFFFF_FFFF, data};
  endfunction

  function automatic logic [145:0] reply_word(input logic [7:0] opcode, input logic [7:0] tag,
                                              input logic [7:0] code, input logic loaded,
                                              input int unsigned count, input int unsigned second,
                                              input int unsigned errors);
    return {1'b1, 1'b1, 16'hFFFF, 16'h0000, 16'(errors), 32'(second), 32'(count), 7'h00, loaded, code, tag,
            8'h80 | opcode};
  endfunction

  // bursts of a load as the interface specification, section 7.2, cuts them
  function automatic int unsigned errored_bursts(input logic [47:0] base, input int unsigned length);
    logic [47:0] next;
    logic [47:0] stop;
    int unsigned count;
    next  = base;
    stop  = base + (48'(length) + 48'd31) / 48'd32 * 48'd32;
    count = 0;
    while (next < stop) begin
      int unsigned beats;
      logic        errored;
      beats = 16;
      if ((4096 - int'(next[11:0])) / 32 < beats)
        beats = (4096 - int'(next[11:0])) / 32;
      if (int'((stop - next) >> 5) < beats)
        beats = int'((stop - next) >> 5);
      errored = 1'b0;
      for (int unsigned i = 0; i < beats; i++)
        if (closing_errored(next + 48'(32 * i)))
          errored = 1'b1;
      if (errored)
        count++;
      next = next + 48'(32 * beats);
    end
    return count;
  endfunction

  // ======================================================================
  // Gear hash and match table of the closing load
  // ======================================================================

  // The bench keeps its own copy of the gear hash, the buckets and the tags,
  // so that it knows every split point of its closing load and can draw a
  // file whose probes all miss. A file without a table hit has no candidate,
  // and its encode must read no reference byte.
  localparam int BUCKETS = 2048;

  logic [63:0]  gear [0:255];
  logic [10:0]  table_tag [0:BUCKETS-1][0:3];
  int unsigned  table_inserts;

  task automatic make_gear();
    logic [63:0] x;
    logic [63:0] z;
    x = 64'h5A50_5351;
    for (int i = 0; i < 256; i++) begin
      x       = x + 64'h9E37_79B9_7F4A_7C15;
      z       = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
      z       = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
      gear[i] = z ^ (z >> 31);
    end
  endtask

  function automatic logic [10:0] hash_bucket(input logic [63:0] hash);
    return hash[55:45];
  endfunction

  function automatic logic [10:0] hash_tag(input logic [63:0] hash);
    return (hash[44:34] == 11'd0) ? 11'd1 : hash[44:34];
  endfunction

  function automatic logic is_split(input int unsigned position, input logic [63:0] hash);
    return position >= 63 && hash[63:56] == 8'd0;
  endfunction

  function automatic logic table_hit(input logic [63:0] hash);
    logic [10:0] bucket;
    bucket = hash_bucket(hash);
    for (int e = 0; e < 4; e++)
      if (table_tag[bucket][e] == hash_tag(hash))
        return 1'b1;
    return 1'b0;
  endfunction

  // table after a load of the first length bytes of the memory image
  task automatic fill_table(input int unsigned length);
    logic [63:0] hash;
    for (int b = 0; b < BUCKETS; b++)
      for (int e = 0; e < 4; e++)
        table_tag[b][e] = '0;
    table_inserts = 0;
    hash = '0;
    for (int unsigned p = 0; p < length; p++) begin
      logic [7:0] value;
      value = u_memory.image[p / 32][8 * (p % 32) +: 8];
      hash  = (hash << 1) + gear[value];
      if (is_split(p, hash)) begin
        logic [10:0] bucket;
        bucket = hash_bucket(hash);
        for (int e = 3; e > 0; e--)
          table_tag[bucket][e] = table_tag[bucket][e-1];
        table_tag[bucket][0] = hash_tag(hash);
        table_inserts++;
      end
    end
  endtask

  // Random bytes, each drawn again where it would make a split point that
  // hits the table. The file runs on until every bank has seen two probes,
  // so that each bank's compare is met by a probe that must miss.
  task automatic draw_quiet_file(input int unsigned length, output logic [7:0] file [$]);
    logic [63:0] hash;
    int unsigned probes [0:7];
    logic        every_bank;
    for (int k = 0; k < 8; k++)
      probes[k] = 0;
    file       = {};
    hash       = '0;
    every_bank = 1'b0;
    for (int unsigned p = 0; p < length || !every_bank; p++) begin
      logic [7:0]  value;
      logic [63:0] next;
      value = 8'(draw(256));
      next  = (hash << 1) + gear[value];
      while (is_split(p, next) && table_hit(next)) begin
        value = 8'(draw(256));
        next  = (hash << 1) + gear[value];
      end
      hash = next;
      file.push_back(value);
      if (is_split(p, hash))
        probes[hash[47:45]]++;
      every_bank = 1'b1;
      for (int k = 0; k < 8; k++)
        if (probes[k] < 2)
          every_bank = 1'b0;
    end
  endtask

  // ======================================================================
  // Raw frames of the closing encodes
  // ======================================================================

  // Every block of the closing encodes is written raw, because either no
  // reference is loaded or no probe finds an entry, so the whole frame
  // follows from the specification's frame format. The window covers the
  // loaded reference and the file, and the reply counts no compressed block.
  task automatic add_raw_encode(input logic [7:0] tag, input logic [7:0] file [$],
                                input int unsigned reference_length);
    logic [7:0]   frame [$];
    int unsigned  length;
    int unsigned  window_log;
    int unsigned  offset;
    logic [255:0] data;
    logic [127:0] text;
    length = file.size();

    window_log = 10;
    while ((longint'(1) << window_log) < longint'(reference_length) + longint'(length))
      window_log++;
    frame = {8'h28, 8'hB5, 8'h2F, 8'hFD, 8'h00, 8'((window_log - 10) << 3)};
    offset = 0;
    while (offset < length) begin
      int unsigned size;
      logic [23:0] header;
      size   = (length - offset < BLOCK_BYTES) ? length - offset : BLOCK_BYTES;
      header = {21'(size), 2'b00, offset + size == length};
      frame.push_back(header[7:0]);
      frame.push_back(header[15:8]);
      frame.push_back(header[23:16]);
      for (int unsigned i = 0; i < size; i++)
        frame.push_back(file[offset + i]);
      offset += size;
    end

    // command and data beats
    in_beats[in_count] = command_word(OPCODE_ENCODE, tag, '0, length);
    in_count++;
    for (int unsigned first = 0; first < length; first += 32) begin
      int unsigned count;
      count = (length - first < 32) ? length - first : 32;
      data  = '0;
      for (int unsigned i = 0; i < count; i++)
        data[8*i +: 8] = file[first + i];
      in_beats[in_count] = {8'd0, 1'b0, first + count == length, 32'((33'd1 << count) - 33'd1), data};
      in_count++;
    end

    // frame beats and reply
    for (int unsigned first = 0; first < frame.size(); first += 16) begin
      int unsigned count;
      count = (frame.size() - first < 16) ? frame.size() - first : 16;
      text  = '0;
      for (int unsigned i = 0; i < count; i++)
        text[8*i +: 8] = frame[first + i];
      out_beats[out_count] = {1'b0, first + count == frame.size(), 16'((17'd1 << count) - 17'd1), text};
      out_count++;
    end
    out_beats[out_count] = reply_word(OPCODE_ENCODE, tag, CODE_OK, reference_length != 0, frame.size(), 0, 0);
    out_count++;
  endtask

  task automatic load_closing();
    logic [47:0] memory_base;
    logic [47:0] first_base;
    logic [47:0] second_base;
    logic [47:0] third_base;
    logic [7:0]  file [$];
    int unsigned reference_length;
    int unsigned frames;
    int unsigned failed;
    if (48'(info[3]) * 48'd32 < SECOND_OFFSET + 48'(SECOND_LENGTH)) begin
      $display("BENCH FAIL the memory image of %0d words is too small for the closing loads", info[3]);
      stop_run();
    end
    frames = 0;
    for (int unsigned i = 0; i < out_count; i++)
      if (!out_beats[i][145] && out_beats[i][144])
        frames++;

    memory_base      = {info[2][15:0], info[1]};
    first_base       = memory_base + FIRST_OFFSET;
    second_base      = memory_base + SECOND_OFFSET;
    third_base       = memory_base + THIRD_OFFSET;
    closing_error[0] = first_base + 48'(FIRST_LENGTH - 1) / 48'd32 * 48'd32;
    closing_error[1] = second_base + 48'd448;
    closing_error[2] = second_base + 48'd480;
    error_span_start = third_base;
    error_span_end   = third_base + 48'(THIRD_LENGTH);
    in_count         = 0;
    out_count        = 0;
    bound_count      = 0;

    // a good load, and an encode whose probes all miss
    reference_length = QUIET_REFERENCE + draw(QUIET_REFERENCE / 3);
    fill_table(reference_length);
    in_beats[in_count]   = command_word(OPCODE_LOAD, QUIET_LOAD_TAG, memory_base, reference_length);
    out_beats[out_count] = reply_word(OPCODE_LOAD, QUIET_LOAD_TAG, CODE_OK, 1'b1, table_inserts, 0, 0);
    in_count++;
    out_count++;
    draw_quiet_file(BLOCK_BYTES / 2 + draw(BLOCK_BYTES), file);
    add_raw_encode(QUIET_ENCODE_TAG, file, reference_length);

    // failed loads
    in_beats[in_count]   = command_word(OPCODE_LOAD, 8'hA1, first_base, FIRST_LENGTH);
    out_beats[out_count] = reply_word(OPCODE_LOAD, 8'hA1, CODE_READ_ERR, 1'b0, 0, 0,
                                      errored_bursts(first_base, FIRST_LENGTH));
    in_count++;
    out_count++;
    in_beats[in_count]   = command_word(OPCODE_LOAD, 8'hA2, second_base, SECOND_LENGTH);
    out_beats[out_count] = reply_word(OPCODE_LOAD, 8'hA2, CODE_READ_ERR, 1'b0, 0, 0,
                                      errored_bursts(second_base, SECOND_LENGTH));
    in_count++;
    out_count++;
    failed = 2;
    if (48'(info[3]) * 48'd32 >= THIRD_OFFSET + 48'(THIRD_LENGTH)) begin
      in_beats[in_count]   = command_word(OPCODE_LOAD, 8'hA3, third_base, THIRD_LENGTH);
      out_beats[out_count] = reply_word(OPCODE_LOAD, 8'hA3, CODE_READ_ERR, 1'b0, 0, 0,
                                        errored_bursts(third_base, THIRD_LENGTH));
      in_count++;
      out_count++;
      failed++;
    end

    // no reference loaded
    file = {};
    for (int unsigned i = 1 + draw(2 * BLOCK_BYTES); i > 0; i--)
      file.push_back(8'(draw(256)));
    add_raw_encode(8'h24, file, 0);
    in_beats[in_count]   = command_word(OPCODE_STATUS, 8'h23, '0, 0);
    out_beats[out_count] = reply_word(OPCODE_STATUS, 8'h23, CODE_OK, 1'b0, 0, frames + 2, 0);
    in_count++;
    out_count++;
    segment_reads = beats_returned;
    hold_armed    = 1'b0;
    closing_live  = 1'b1;
    segment_index = segments;
    segment_name  = $sformatf("segment %0d", segments);
    segment_epoch = segment_epoch + 1;
    $display("closing commands: a load of %0d bytes with %0d entries, an encode with no table hit, %0d failed loads,",
             reference_length, table_inserts, failed);
    $display("  a raw frame with no reference and a STATUS after %0d frames", frames);

    // the driver and the monitor take the new epoch at the next edge
    repeat (2) @(negedge clk_core);
  endtask

  // ======================================================================
  // Schedule runs
  // ======================================================================

  task automatic run_schedule();
    for (int unsigned step = 0; step < schedule_length; step++) begin
      segment_reads = beats_returned;
      segment_begin = core_cycle;
      if (schedule_cut[step] != NO_CUT) begin
        cut_kind_t kind;
        kind = cut_kind_t'(schedule_cut[step]);
        wait_cut_point(kind);
        apply_reset(reset_kind, schedule_segment[step+1]);
        if (kind == CUT_LOAD) begin
          repeat (1 + draw(30)) @(negedge clk_core);
          hold_address = 1'b0;
        end

        // The held data arrives only after the reset has ended, so it meets
        // the first cycles in which the crossing runs again.
        if (kind == CUT_LOAD_END) begin
          repeat (12) @(negedge clk_fab);
          hold_final = 1'b0;
        end
      end else begin
        finish_segment();
        judge_hold();
        if (measure)
          measure_segment();
        if (step + 1 < schedule_length)
          apply_reset(reset_kind, schedule_segment[step+1]);
      end
    end
  endtask

  // ======================================================================
  // Sequence
  // ======================================================================

  initial begin
    // start state
    rst_core_n        = 1'b0;
    rst_fab_n         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    s_axis_tvalid     = 1'b0;
    s_axis_tdata      = '0;
    s_axis_tkeep      = '0;
    s_axis_tlast      = 1'b0;
    s_axis_tuser      = '0;
    m_axis_tready     = 1'b0;
    core_cycle        = 0;
    fab_cycle         = 0;
    drive_on          = 1'b0;
    driver_epoch      = 0;
    monitor_epoch     = 0;
    segment_epoch     = 0;
    segment_index     = 0;
    in_next           = 0;
    out_next          = 0;
    in_count          = 0;
    out_count         = 0;
    hold_address      = 1'b0;
    hold_final        = 1'b0;
    window_live       = 1'b0;
    window_base       = '0;
    window_end        = '0;
    grace_live        = 1'b0;
    grace_base        = '0;
    grace_end         = '0;
    errors_armed      = 1'b0;
    closing_live      = 1'b0;
    closing_error     = '{default: '0};
    error_span_start  = '0;
    error_span_end    = '0;
    load_active       = 1'b0;
    load_serial       = 0;
    load_end          = '0;
    tracker_in_reset  = 1'b0;
    commands_open     = 0;
    held_pending      = 1'b0;
    held_complete     = 1'b0;
    quiet_watch       = 1'b0;
    quiet_start       = 0;
    encode_watch      = 1'b0;
    encode_number     = 0;
    encode_start      = 0;
    segment_encodes   = 0;
    tracker_epoch     = 0;
    bound_count       = 0;
    packet_start      = 1'b1;
    loads_accepted    = 0;
    encodes_accepted  = 0;
    replies_seen      = 0;
    load_replies      = 0;
    encode_replies    = 0;
    encode_blocks     = 0;
    idle_cycles       = 0;
    cycle_limit       = 100000;
    further_case      = "";
    opening_case      = "";
    case_label        = "";
    segment_name      = "segment 0";
    reset_count       = 0;
    watched_reads     = 0;
    unmatched_worst   = 0;
    match_worst       = 0;
    unmatched_samples = 0;
    match_samples     = 0;
    segment_reads     = 0;
    segment_begin     = 0;
    phase_left        = 0;
    input_gaps        = 2;
    output_gaps       = 2;
    return_total      = 0;
    hold_armed        = 1'b0;
    hold_left         = 0;
    hold_epoch        = 0;
    output_held       = 1'b0;
    slot_held_cycles  = 0;

    // The design's assertions see a random synchronized reset in the first
    // edges of a two-state start, so they stay off until the power-up reset
    // has passed both synchronizer flops of both domains.
    $assertoff;
    clk_core          = 1'b0;
    clk_fab           = 1'b0;
    choose_test();
    make_gear();
    start_clocks();
    random_sequence = 32'h2545_F491 ^ 32'(seed) * 32'h9E37_79B1;
    random_input    = 32'h6C8E_9CF5 ^ 32'(seed * 40503 + 1);
    random_output   = 32'h1B87_3593 ^ 32'(seed * 69069 + 7);
    random_phase    = 32'h7F4A_7C15 ^ 32'(seed * 22695477 + 3);

    open_case(case_name);

    // power-up reset of minimum length from the start state
    wait_off_edge(1);
    repeat (4) @(negedge clk_core);
    wait (core_cycle >= 4 && fab_cycle >= 4);
    $asserton;
    load_segment(schedule_segment[0]);
    drive_on = 1'b1;
    wait (core_cycle >= 8 && fab_cycle >= 8);
    wait_off_edge(1 + draw(700));
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;

    run_schedule();

    // A run may go on with a further case after its closing commands, from
    // a reset of both kinds.
    if (measure) begin
      print_figures();
    end else begin
      load_closing();
      finish_segment();
      if (further_case != "") begin
        closing_live = 1'b0;
        opening_case = further_case;
        apply_reset(RESET_BOTH, 0);
        run_schedule();
      end
    end
    report_replies();
    $display("BENCH PASS");
    $finish;
  end

endmodule
