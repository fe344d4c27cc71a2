// ----------------------------------------------------------------------
// qzpe_tb_ref_memory.sv : AXI4 read slave serving the reference image
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module qzpe_tb_ref_memory (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         rst_core_n,

  // reference window kept by the command tracker
  input  logic         window_live,
  input  logic [47:0]  window_base,
  input  logic [47:0]  window_end,
  input  logic         grace_live,
  input  logic [47:0]  grace_base,
  input  logic [47:0]  grace_end,
  input  logic         errors_armed,
  input  logic         closing_live,
  input  logic [47:0]  closing_error [0:2],
  input  logic [47:0]  error_span_start,
  input  logic [47:0]  error_span_end,
  input  logic         load_active,
  input  int unsigned  load_serial,

  // sequencer controls
  input  logic         hold_address,
  input  logic         hold_final,
  input  logic [1:0]   stall_level,

  input  logic [47:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [255:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,

  output int unsigned  bursts_accepted,
  output int unsigned  bursts_open,
  output int unsigned  beats_returned,
  output logic [47:0]  return_address,
  output logic         address_waiting,
  output int unsigned  load_serial_seen,
  output logic [47:0]  load_next
);

  // ======================================================================
  // Image and queue sizes
  // ======================================================================

  localparam int IMAGE_WORDS  = 65536;
  localparam int QUEUE_DEPTH  = 16;
  localparam int GRACE_CYCLES = 10;
  localparam int RANGE_MAX    = 16;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic [255:0] image [0:IMAGE_WORDS-1];
  logic [47:0]  image_base;
  int unsigned  image_words;
  int unsigned  error_ranges;
  logic [47:0]  error_start [0:RANGE_MAX-1];
  logic [47:0]  error_end   [0:RANGE_MAX-1];

  logic [47:0]  queue_address [0:QUEUE_DEPTH-1];
  logic [7:0]   queue_length  [0:QUEUE_DEPTH-1];
  longint       queue_due     [0:QUEUE_DEPTH-1];
  int unsigned  queue_head;
  int unsigned  queue_tail;
  int unsigned  queue_count;
  int unsigned  present_burst;
  int unsigned  present_beat;
  int unsigned  present_count;

  longint       fab_cycle;
  logic [31:0]  random_state;
  logic         reset_seen;
  logic         first_reset_done;
  int unsigned  fab_reset_edges;
  int unsigned  core_alone_edges;
  logic         core_flush_seen;
  int unsigned  grace_timer;
  logic         address_was_grace;
  logic         core_reset_noted;
  int unsigned  old_open;
  logic         grace_address;

  logic         verbose;
  int unsigned  load_beats;
  logic         pending_previous;
  logic [47:0]  pending_address;
  logic [7:0]   pending_length;
  logic [2:0]   pending_size;
  logic [1:0]   pending_burst;

  // ======================================================================
  // Image loading and random draws
  // ======================================================================

  // Called by the sequencer at time 0, perhaps before this module's own
  // start values are set, so the image settings are left out of those. A
  // run that moves on to another case calls both tasks again in a reset.
  task automatic load_image(input string path, input logic [47:0] base, input int unsigned words);
    if (words > IMAGE_WORDS) begin
      $display("BENCH FAIL memory image of %0d words exceeds the bench's %0d", words, IMAGE_WORDS);
      $finish;
    end
    image_base   = base;
    image_words  = words;
    error_ranges = 0;
    if (words == 0)
      return;
    image[words-1] = {8{32'hA5C3_0F96}};
    if (words < IMAGE_WORDS)
      image[words] = {8{32'h5A3C_F069}};
    $readmemh(path, image);
    if (image[words-1] == {8{32'hA5C3_0F96}} ||
        (words < IMAGE_WORDS && image[words] != {8{32'h5A3C_F069}})) begin
      $display("BENCH FAIL %s does not hold exactly %0d words", path, words);
      $finish;
    end
  endtask

  // error range in bytes from the image base, end exclusive
  task automatic add_error_range(input logic [31:0] start, input logic [31:0] stop);
    if (error_ranges == RANGE_MAX) begin
      $display("BENCH FAIL more than %0d error ranges", RANGE_MAX);
      $finish;
    end
    error_start[error_ranges] = image_base + 48'(start);
    error_end[error_ranges]   = image_base + 48'(stop);
    error_ranges++;
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int unsigned draw(input int unsigned range);
    random_state = next_random(random_state);
    return random_state % range;
  endfunction

  // The closing commands of the bench replace the case's error ranges with
  // three errored beats of their own and, inside one span, the first beat of
  // every 512 bytes.
  function automatic logic [1:0] beat_response(input logic [47:0] address);
    if (errors_armed && closing_live && (address == closing_error[0] || address == closing_error[1] ||
                                         address == closing_error[2]))
      return RESP_SLVERR;
    if (errors_armed && closing_live && address >= error_span_start && address < error_span_end &&
        address[8:0] == error_span_start[8:0])
      return RESP_SLVERR;
    if (errors_armed && !closing_live)
      for (int i = 0; i < int'(error_ranges); i++)
        if (address < error_end[i] && address + 48'd32 > error_start[i])
          return RESP_SLVERR;
    return RESP_OKAY;
  endfunction

  // ======================================================================
  // Start state
  // ======================================================================

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state      = 32'h9E37_79B9 ^ 32'(seed * 7919 + 13);
    verbose           = $test$plusargs("verbose");
    fab_cycle         = 0;
    address_was_grace = 1'b0;
    core_reset_noted  = 1'b0;
    old_open          = 0;
    load_serial_seen  = 0;
    load_next         = '0;
    queue_head        = 0;
    queue_tail        = 0;
    queue_count       = 0;
    present_burst     = 0;
    present_beat      = 0;
    present_count     = 0;
    bursts_accepted   = 0;
    bursts_open       = 0;
    beats_returned    = 0;
    reset_seen        = 1'b0;
    first_reset_done  = 1'b0;
    fab_reset_edges   = 0;
    core_alone_edges  = 0;
    core_flush_seen   = 1'b0;
    grace_timer       = 0;
    grace_address     = 1'b0;
    pending_previous  = 1'b0;
    pending_address   = '0;
    pending_length    = '0;
    pending_size      = '0;
    pending_burst     = '0;
    phase_left        = 0;
    phase_gaps        = 2;
    m_axi_arready     = 1'b0;
    m_axi_rvalid      = 1'b0;
    m_axi_rdata       = '0;
    m_axi_rresp       = RESP_OKAY;
    m_axi_rlast       = 1'b0;
    return_address    = '0;
  end

  assign address_waiting = m_axi_arvalid && !m_axi_arready;

  // ======================================================================
  // Reset windows and port checks
  // ======================================================================

  // An address presented before a reset keeps the window of the reference
  // that was loaded then. The fabric port may also take a few queued
  // addresses before the copied core reset reaches the fabric half of the
  // crossing, so an address presented in the first cycles after the reset
  // keeps the old window until it is taken.
  always @(posedge clk_fab) begin
    logic reset_low;
    reset_low = !rst_core_n || !rst_fab_n;
    fab_cycle <= fab_cycle + 1;

    if (reset_low && !reset_seen) begin
      grace_timer   <= GRACE_CYCLES;
      grace_address <= m_axi_arvalid && !m_axi_arready;
    end else begin
      if (grace_timer != 0)
        grace_timer <= grace_timer - 1;
      if (!m_axi_arvalid || m_axi_arready)
        grace_address <= 1'b0;
      else if (grace_timer != 0)
        grace_address <= 1'b1;
    end
    reset_seen <= reset_low;

    if (!rst_fab_n)
      fab_reset_edges <= fab_reset_edges + 1;
    else
      fab_reset_edges <= 0;
    if (!rst_fab_n && fab_reset_edges >= 2)
      first_reset_done <= 1'b1;
    if (!rst_core_n && rst_fab_n)
      core_alone_edges <= core_alone_edges + 1;
    else
      core_alone_edges <= 0;

    // no unknown control output after reset
    if (first_reset_done && ($isunknown(m_axi_arvalid) || $isunknown(m_axi_rready))) begin
      $display("BENCH FAIL m_axi_arvalid or m_axi_rready unknown after reset at %0t", $realtime);
      $finish;
    end

    // fixed address fields hold in every cycle
    if (first_reset_done && (m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'b01 || m_axi_arcache !== 4'b0011 ||
                             m_axi_arprot !== 3'b000)) begin
      $display("BENCH FAIL fixed read fields arsize %0d arburst %0d arcache %b arprot %b at %0t", m_axi_arsize,
               m_axi_arburst, m_axi_arcache, m_axi_arprot, $realtime);
      $finish;
    end

    // fabric port quiet in its reset
    if (!rst_fab_n && fab_reset_edges >= 3 && (m_axi_arvalid || m_axi_rready)) begin
      $display("BENCH FAIL m_axi_arvalid %b m_axi_rready %b still high %0d clk_fab cycles into rst_fab_n",
               m_axi_arvalid, m_axi_rready, fab_reset_edges);
      $finish;
    end

    // A core reset alone reaches the fabric port through a two-flop
    // synchronizer, and the port then takes the data of every earlier read
    // with rready high, so rready is high from the fourth edge on. It stays
    // high after the reset has ended for as long as data of those reads is
    // still to come.
    if (first_reset_done && core_alone_edges >= 4 && old_open != 0 && !m_axi_rready) begin
      $display("BENCH FAIL m_axi_rready low %0d clk_fab cycles into rst_core_n with %0d earlier reads open",
               core_alone_edges, old_open);
      $finish;
    end
    if (first_reset_done && core_flush_seen && rst_core_n && rst_fab_n && old_open != 0 && !m_axi_rready) begin
      $display("BENCH FAIL m_axi_rready low after rst_core_n ended with %0d earlier reads open at %0t", old_open,
               $realtime);
      $finish;
    end
    if (!rst_fab_n || old_open == 0)
      core_flush_seen <= 1'b0;
    else if (core_alone_edges >= 4)
      core_flush_seen <= 1'b1;

    // address held until taken
    if (pending_previous && rst_fab_n) begin
      if (!m_axi_arvalid || m_axi_araddr !== pending_address || m_axi_arlen !== pending_length ||
          m_axi_arsize !== pending_size || m_axi_arburst !== pending_burst) begin
        $display("BENCH FAIL read address changed or withdrawn before m_axi_arready (was %h len %0d) at %0t",
                 pending_address, pending_length, $realtime);
        $finish;
      end
    end
    pending_previous <= rst_fab_n && m_axi_arvalid && !m_axi_arready;
    pending_address  <= m_axi_araddr;
    pending_length   <= m_axi_arlen;
    pending_size     <= m_axi_arsize;
    pending_burst    <= m_axi_arburst;
  end

  // ======================================================================
  // Read address channel
  // ======================================================================

  task automatic check_address();
    logic [47:0] start;
    logic [47:0] stop;
    logic        in_window;
    logic        in_grace;
    start = m_axi_araddr;
    stop  = m_axi_araddr + (48'(m_axi_arlen) + 48'd1) * 48'd32;

    if (m_axi_arsize !== 3'd5 || m_axi_arburst !== 2'b01 || m_axi_arlen > 8'd15) begin
      $display("BENCH FAIL read burst at %h has arsize %0d arburst %0d arlen %0d", start,
               m_axi_arsize, m_axi_arburst, m_axi_arlen);
      $finish;
      return;
    end
    if (m_axi_arcache !== 4'b0011 || m_axi_arprot !== 3'b000) begin
      $display("BENCH FAIL read burst at %h has arcache %b arprot %b", start, m_axi_arcache, m_axi_arprot);
      $finish;
      return;
    end
    if (start[4:0] != 5'd0) begin
      $display("BENCH FAIL read address %h is not a multiple of 32", start);
      $finish;
      return;
    end
    if (13'(start[11:0]) + (13'(m_axi_arlen) + 13'd1) * 13'd32 > 13'd4096) begin
      $display("BENCH FAIL read burst at %h of %0d beats crosses a 4 KiB boundary", start, m_axi_arlen + 1);
      $finish;
      return;
    end

    in_window = window_live && start >= window_base && stop <= window_end;
    in_grace  = grace_live && (grace_timer != 0 || grace_address || (!reset_seen && (!rst_core_n || !rst_fab_n)))
                && start >= grace_base && stop <= grace_end;
    address_was_grace = in_grace;
    if (!in_window && !in_grace) begin
      if (window_live)
        $display("BENCH FAIL read [%h, %h) outside the loaded reference [%h, %h)", start, stop,
                 window_base, window_end);
      else
        $display("BENCH FAIL read [%h, %h) with no reference loaded", start, stop);
      $finish;
      return;
    end
    if (start < image_base || stop > image_base + 48'(image_words) * 48'd32) begin
      $display("BENCH FAIL read [%h, %h) outside the memory image", start, stop);
      $finish;
      return;
    end

    // A load reads its reference in order, in bursts that end after 16
    // beats, at a 4 KiB boundary or at the last beat.
    if (load_active && !in_grace) begin
      if (load_serial != load_serial_seen) begin
        load_serial_seen = load_serial;
        load_next        = window_base;
      end
      load_beats = 16;
      if ((4096 - int'(load_next[11:0])) / 32 < load_beats)
        load_beats = (4096 - int'(load_next[11:0])) / 32;
      if (int'((window_end - load_next) >> 5) < load_beats)
        load_beats = int'((window_end - load_next) >> 5);
      if (start != load_next || int'(m_axi_arlen) + 1 != load_beats) begin
        $display("BENCH FAIL load read at %h of %0d beats where the next load burst is at %h of %0d beats", start,
                 m_axi_arlen + 1, load_next, load_beats);
        $finish;
        return;
      end
      load_next = stop;
    end
  endtask

  function automatic int unsigned address_stall_odds();
    case (stall_level)
      2'd0:    return 0;
      2'd1:    return 16;
      default: return 3;
    endcase
  endfunction

  function automatic int unsigned latency_span();
    case (stall_level)
      2'd0:    return 9;
      2'd1:    return 25;
      default: return 57;
    endcase
  endfunction

  // Under heavy stalls the read data runs in phases of 200 to 1,000 cycles,
  // either free, with two gaps in eight cycles or with seven in eight, so
  // that the block's data FIFO is seen both full and empty.
  int unsigned  phase_left;
  int unsigned  phase_gaps;

  always @(posedge clk_fab) begin
    if (phase_left == 0) begin
      phase_left <= 200 + draw(800);
      case (draw(4))
        0:       phase_gaps <= 0;
        3:       phase_gaps <= 7;
        default: phase_gaps <= 2;
      endcase
    end else begin
      phase_left <= phase_left - 1;
    end
  end

  // ======================================================================
  // Burst queue and read data channel
  // ======================================================================

  always @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      queue_head    <= 0;
      queue_tail    <= 0;
      queue_count   <= 0;
      present_burst <= 0;
      present_beat  <= 0;
      present_count <= 0;
      bursts_open   <= 0;
      old_open      <= 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      int unsigned count;
      int unsigned presented;
      int unsigned odds;
      logic        accepted;
      logic        returned;
      int unsigned old;
      count     = queue_count;
      presented = present_count;
      accepted  = m_axi_arvalid && m_axi_arready;
      returned  = m_axi_rvalid && m_axi_rready;

      // After a core reset alone the fabric port must wait until every read
      // issued before the reset has returned before it issues a new one.
      old = old_open;
      if (!rst_core_n && !core_reset_noted)
        old = count;
      core_reset_noted <= !rst_core_n;

      // address taken
      if (accepted) begin
        check_address();
        if (address_was_grace) begin
          old = old + 1;
        end else if (old != 0) begin
          $display("BENCH FAIL new read at %h issued while %0d reads from before the core reset are open",
                   m_axi_araddr, old);
          $finish;
        end
        if (verbose)
          $display("%0t read burst %0d at %h of %0d beats", $realtime, bursts_accepted, m_axi_araddr,
                   m_axi_arlen + 1);
        queue_address[queue_tail] <= m_axi_araddr;
        queue_length[queue_tail]  <= m_axi_arlen;
        queue_due[queue_tail]     <= fab_cycle + 4 + longint'(draw(latency_span()));
        queue_tail                <= (queue_tail + 1) % QUEUE_DEPTH;
        count                     = count + 1;
        bursts_accepted           <= bursts_accepted + 1;
      end

      // beat taken
      if (returned) begin
        beats_returned <= beats_returned + 1;
        if (m_axi_rlast) begin
          queue_head <= (queue_head + 1) % QUEUE_DEPTH;
          count      = count - 1;
          presented  = presented - 1;
          if (old != 0)
            old = old - 1;
        end
      end
      queue_count <= count;
      old_open    <= old;
      bursts_open <= count;

      // next beat, in order, after the burst's latency
      if (!m_axi_rvalid || returned) begin
        logic gap;
        logic held;
        case (stall_level)
          2'd0:    gap = 1'b0;
          2'd1:    gap = draw(16) == 0;
          default: gap = draw(8) < phase_gaps;
        endcase
        // A burst accepted in this cycle is counted but its queue entry is not
        // written yet, so it may not be presented before the next cycle.
        //
        // Under hold_final the newest burst is not started, so that it stays
        // the one read left open once the block issues no more.
        held = hold_final && present_beat == 0 && presented + 1 >= count;
        if (presented + (accepted ? 1 : 0) < count && fab_cycle >= queue_due[present_burst] && !gap && !held) begin
          logic [47:0] address;
          int unsigned word;
          address = queue_address[present_burst] + 48'(present_beat * 32);
          word    = int'((address - image_base) >> 5);
          m_axi_rvalid   <= 1'b1;
          m_axi_rdata    <= image[word];
          m_axi_rresp    <= beat_response(address);
          m_axi_rlast    <= (present_beat == int'(queue_length[present_burst]));
          return_address <= address;
          if (present_beat == int'(queue_length[present_burst])) begin
            present_burst <= (present_burst + 1) % QUEUE_DEPTH;
            present_beat  <= 0;
            presented     = presented + 1;
          end else begin
            present_beat <= present_beat + 1;
          end
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast  <= 1'b0;
        end
      end
      present_count <= presented;

      // address ready for the next cycle
      odds = address_stall_odds();
      m_axi_arready <= !hold_address && count < QUEUE_DEPTH &&
                       !(odds != 0 && draw(odds) == 0);
    end
  end

endmodule
