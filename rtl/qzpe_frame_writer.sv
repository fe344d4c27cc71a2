// ----------------------------------------------------------------------
// qzpe_frame_writer.sv : Zstandard frame, block headers and output beats
// ----------------------------------------------------------------------

module qzpe_frame_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // command
  input  logic         cmd_encode_start,
  input  logic [26:0]  file_len,
  input  logic [21:0]  loaded_len,
  output logic         frame_done,
  output logic [31:0]  frame_bytes,
  output logic [31:0]  frame_seqs,
  output logic [15:0]  frame_blocks,

  // block ends from the selector
  input  logic         blk_valid,
  input  logic         blk_slot,
  input  logic [8:0]   blk_nseq,
  input  logic [15:0]  blk_size,
  input  logic         blk_last,
  output logic         blk_ready,
  output logic [1:0]   seq_slot_free,
  output logic [1:0]   slot_release,

  // literal reads from the block buffer
  output logic         lit_req,
  output logic [10:0]  lit_addr,
  input  logic         lit_gnt,
  input  logic [127:0] lit_rdata,
  input  logic         lit_rvalid,

  // table builder
  output logic         build_start,
  output logic         build_slot,
  output logic [8:0]   build_nseq,
  input  logic         build_done,
  input  logic         ll_rle,
  input  logic         of_rle,
  input  logic         ml_rle,
  input  logic [7:0]   desc_total,
  output logic         desc_start,
  input  logic         desc_valid,
  input  logic [55:0]  desc_data,
  input  logic [5:0]   desc_count,
  input  logic         desc_pad,
  input  logic         desc_last,
  output logic         desc_ready,

  // sequence encoder
  output logic         pass_start,
  output logic [1:0]   pass_mode,
  output logic         pass_slot,
  output logic [8:0]   pass_nseq,
  input  logic         size_done,
  input  logic [11:0]  size_bytes,
  input  logic [14:0]  size_matched,
  input  logic         span_valid,
  input  logic [14:0]  span_literals,
  input  logic [14:0]  span_match,
  output logic         span_ready,
  input  logic         bits_valid,
  input  logic [79:0]  bits_data,
  input  logic [6:0]   bits_count,
  input  logic         bits_last,
  output logic         bits_ready,

  // output beats
  output logic         frm_valid,
  output logic [127:0] frm_data,
  output logic [15:0]  frm_keep,
  output logic         frm_last,
  input  logic         frm_ready
);

  localparam logic [1:0] MODE_SIZE  = 2'd0;
  localparam logic [1:0] MODE_SPAN  = 2'd1;
  localparam logic [1:0] MODE_WRITE = 2'd2;

  typedef enum logic [3:0] {
    F_IDLE,
    F_WINDOW,
    F_FRAME_HEADER,
    F_WAIT_BLOCK,
    F_BUILD,
    F_SIZE,
    F_LENGTHS,
    F_TOTALS,
    F_BLOCK_HEADER,
    F_LITERALS,
    F_SEQ_HEADER,
    F_DESCRIPTIONS,
    F_BITSTREAM,
    F_BLOCK_END,
    F_FLUSH,
    F_DONE
  } frame_state_t;

  frame_state_t state;

  // ----------------------------------------------------------------------
  // Block queue
  // ----------------------------------------------------------------------

  logic        queue_valid;
  logic        queue_slot;
  logic [8:0]  queue_nseq;
  logic [15:0] queue_size;
  logic        queue_last;
  logic        queue_take;
  logic        block_slot;
  logic        seq_release;

  assign blk_ready  = !queue_valid;
  assign queue_take = (state == F_WAIT_BLOCK) && queue_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= 1'b0;
    end else if (blk_valid && blk_ready) begin
      queue_valid <= 1'b1;
    end else if (queue_take) begin
      queue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (blk_valid && blk_ready) begin
      queue_slot <= blk_slot;
      queue_nseq <= blk_nseq;
      queue_size <= blk_size;
      queue_last <= blk_last;
    end
  end

  // a slot's sequence memory is held from its block end to its bitstream
  always_ff @(posedge clk) begin
    if (rst) begin
      seq_slot_free <= 2'b11;
    end else begin
      if (blk_valid && blk_ready) begin
        seq_slot_free[blk_slot] <= 1'b0;
      end
      if (seq_release) begin
        seq_slot_free[block_slot] <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Byte packer
  // ----------------------------------------------------------------------

  // The packer keeps up to 16 bytes and sends a beat only once a 17th byte
  // arrives, so the frame's last beat is known when it leaves.

  logic         pack_valid;
  logic [127:0] pack_data;
  logic [4:0]   pack_count;
  logic         pack_last;
  logic         pack_ready;
  logic         pack_take;
  logic [127:0] held;
  logic [4:0]   held_count;
  logic         flush_pending;
  logic         beat_free;
  logic [127:0] rotated;
  logic [3:0]   rotate_by;
  logic [5:0]   joined_count;
  logic [127:0] joined_low;
  logic [15:0]  final_keep;

  assign beat_free    = !frm_valid || frm_ready;
  assign pack_ready   = beat_free && !flush_pending;
  assign pack_take    = pack_valid && pack_ready;
  assign rotate_by    = held_count[3:0];
  assign rotated      = (pack_data << {rotate_by, 3'b000})
                      | (pack_data >> {5'(5'd16 - 5'(rotate_by)), 3'b000});
  assign joined_count = 6'(held_count) + 6'(pack_count);

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      if (5'(p) < held_count) begin
        joined_low[8*p +: 8] = held[8*p +: 8];
      end else begin
        joined_low[8*p +: 8] = rotated[8*p +: 8];
      end
    end
  end

  always_comb begin
    final_keep = '0;
    for (int p = 0; p < 16; p++) begin
      final_keep[p] = 6'(p) < joined_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_count    <= '0;
      flush_pending <= 1'b0;
      frm_valid     <= 1'b0;
      frm_keep      <= '0;
      frm_last      <= 1'b0;
    end else begin
      if (flush_pending && beat_free) begin
        frm_valid     <= 1'b1;
        frm_keep      <= 16'((17'd1 << held_count) - 17'd1);
        frm_last      <= 1'b1;
        held_count    <= '0;
        flush_pending <= 1'b0;
      end else if (pack_take && (joined_count > 6'd16)) begin
        frm_valid     <= 1'b1;
        frm_keep      <= 16'hFFFF;
        frm_last      <= 1'b0;
        held_count    <= 5'(joined_count - 6'd16);
        flush_pending <= pack_last;
      end else if (pack_take && pack_last) begin
        frm_valid  <= 1'b1;
        frm_keep   <= final_keep;
        frm_last   <= 1'b1;
        held_count <= '0;
      end else begin
        if (pack_take) begin
          held_count <= 5'(joined_count);
        end
        if (frm_ready) begin
          frm_valid <= 1'b0;
        end
      end
    end
  end

  // beat and held bytes load through their own clock gates; a take never
  // meets a pending flush, because the packer is not ready then
  logic beat_load;
  logic held_load;
  logic clk_beat;
  logic clk_held;

  assign beat_load = (flush_pending && beat_free) || (pack_take && ((joined_count > 6'd16) || pack_last));
  assign held_load = pack_take && ((joined_count > 6'd16) || !pack_last);

  qzpe_clock_gate u_gate_beat (
    .clk     (clk),
    .en      (beat_load || rst),
    .test_en (scan_en),
    .gclk    (clk_beat)
  );

  qzpe_clock_gate u_gate_held (
    .clk     (clk),
    .en      (held_load || rst),
    .test_en (scan_en),
    .gclk    (clk_held)
  );

  always_ff @(posedge clk_beat) begin
    frm_data <= flush_pending ? held : joined_low;
  end

  always_ff @(posedge clk_held) begin
    held <= (joined_count > 6'd16) ? rotated : joined_low;
  end

  // ----------------------------------------------------------------------
  // Frame header
  // ----------------------------------------------------------------------

  logic [26:0] length;
  logic [21:0] reference_length;
  logic [27:0] window_span;
  logic [4:0]  window_log;
  logic [7:0]  window_byte;

  always_comb begin
    window_log = 5'd10;
    for (int b = 10; b < 28; b++) begin
      if (window_span[b - 1]) begin
        window_log = 5'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_encode_start) begin
      length           <= file_len;
      reference_length <= loaded_len;
    end
  end

  // window log is the bit length of L + N - 1, and at least 10
  logic [27:0] window_total;

  assign window_total = 28'(length) + 28'(reference_length);
  assign window_byte  = {window_log - 5'd10, 3'b000};

  always_ff @(posedge clk) begin
    if (state == F_WINDOW) begin
      window_span <= (window_total == 28'd0) ? 28'd0 : window_total - 28'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Block lengths
  // ----------------------------------------------------------------------

  logic        block_last;
  logic [8:0]  block_nseq;
  logic [15:0] block_size;
  logic [11:0] stream_bytes;
  logic [14:0] matched;
  logic [15:0] literal_total;
  logic [1:0]  literal_header_bytes;
  logic [23:0] literal_header;
  logic [1:0]  seq_header_bytes;
  logic [15:0] seq_header;
  logic [7:0]  modes;
  logic [20:0] content_size;
  logic [23:0] block_header;
  logic [47:0] header_word;
  logic [3:0]  header_bytes;

  always_ff @(posedge clk) begin
    if (queue_take) begin
      block_slot <= queue_slot;
      block_nseq <= queue_nseq;
      block_size <= queue_size;
      block_last <= queue_last;
    end
    if (size_done) begin
      stream_bytes <= size_bytes;
      matched      <= size_matched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      literal_total    <= '0;
      modes            <= '0;
      seq_header       <= '0;
      seq_header_bytes <= 2'd1;
    end else if (state == F_LENGTHS) begin
      literal_total <= block_size - 16'(matched);
      modes         <= {(ll_rle ? 2'd1 : 2'd2), (of_rle ? 2'd1 : 2'd2), (ml_rle ? 2'd1 : 2'd2), 2'b00};
      if (block_nseq < 9'd128) begin
        seq_header       <= {8'h00, 8'(block_nseq)};
        seq_header_bytes <= 2'd1;
      end else begin
        seq_header       <= {8'(block_nseq), 8'h80 + 8'(block_nseq >> 8)};
        seq_header_bytes <= 2'd2;
      end
    end
  end

  always_comb begin
    if (literal_total < 16'd32) begin
      literal_header       = {16'h0000, 5'(literal_total), 3'b000};
      literal_header_bytes = 2'd1;
    end else if (literal_total < 16'd4096) begin
      literal_header       = {8'h00, 12'(literal_total), 4'b0100};
      literal_header_bytes = 2'd2;
    end else begin
      literal_header       = {4'h0, literal_total, 4'b1100};
      literal_header_bytes = 2'd3;
    end
  end

  always_comb begin
    content_size = 21'(literal_header_bytes) + 21'(literal_total) + 21'(seq_header_bytes)
                 + 21'd1 + 21'(desc_total) + 21'(stream_bytes);
    if (block_nseq == 9'd0) begin
      block_header = {5'b00000, block_size, 2'b00, block_last};
    end else begin
      block_header = {content_size, 2'b10, block_last};
    end
  end

  // The block header leaves from a register, so the length sums end there
  always_ff @(posedge clk) begin
    if (state == F_TOTALS) begin
      header_word  <= {literal_header, block_header};
      header_bytes <= (block_nseq == 9'd0) ? 4'd3 : 4'd3 + 4'(literal_header_bytes);
    end
  end

  // ----------------------------------------------------------------------
  // Literal reads
  // ----------------------------------------------------------------------

  // Reads go out only while the return queue has room for every read in
  // flight, because the block buffer answers two cycles after the grant
  // and cannot be held.

  typedef enum logic [1:0] {
    L_IDLE,
    L_NEXT,
    L_READ,
    L_DRAIN
  } literal_state_t;

  literal_state_t lit_state;

  logic         literal_go;
  logic [8:0]   records_left;
  logic [15:0]  position;
  logic [9:0]   word;
  logic [9:0]   first_word;
  logic [9:0]   last_word;
  logic [3:0]   first_byte;
  logic [4:0]   end_byte;
  logic         final_span;
  logic         literals_done;
  logic         read_go;
  logic [1:0]   read_wait;
  logic [3:0]   wait_start  [2];
  logic [4:0]   wait_count  [2];
  logic [2:0]   return_count;
  logic [1:0]   return_head;
  logic [1:0]   return_tail;
  logic [127:0] return_data  [4];
  logic [127:0] aligned_rdata;
  logic [4:0]   return_bytes [4];
  logic         return_pop;
  logic [3:0]   word_start;
  logic [4:0]   word_end;
  logic [13:0]  span_last;
  logic [15:0]  span_next;

  assign word_start  = (word == first_word) ? first_byte : 4'd0;
  assign word_end    = (word == last_word) ? end_byte : 5'd16;
  assign lit_req     = read_go;
  assign lit_addr    = {block_slot, word};
  assign read_go     = (lit_state == L_READ)
                    && ((return_count + 3'(read_wait[0]) + 3'(read_wait[1])) < 3'd4);
  assign span_ready  = (lit_state == L_NEXT) && (records_left != 9'd0);
  assign span_last   = 14'(position + 16'(span_literals) - 16'd1);
  assign span_next   = position + 16'(span_literals) + 16'(span_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      lit_state     <= L_IDLE;
      records_left  <= '0;
      position      <= '0;
      word          <= '0;
      first_word    <= '0;
      last_word     <= '0;
      first_byte    <= '0;
      end_byte      <= '0;
      final_span    <= 1'b0;
      literals_done <= 1'b0;
    end else begin
      literals_done <= 1'b0;
      case (lit_state)
        L_IDLE: begin
          if (literal_go) begin
            records_left <= block_nseq;
            position     <= '0;
            lit_state    <= L_NEXT;
          end
        end

        L_NEXT: begin
          if (records_left != 9'd0) begin
            if (span_valid) begin
              records_left <= records_left - 9'd1;
              position     <= span_next;
              if (span_literals != 15'd0) begin
                word       <= position[13:4];
                first_word <= position[13:4];
                last_word  <= span_last[13:4];
                first_byte <= position[3:0];
                end_byte   <= 5'(span_last[3:0]) + 5'd1;
                final_span <= 1'b0;
                lit_state  <= L_READ;
              end
            end
          end else if (position < block_size) begin
            word       <= position[13:4];
            first_word <= position[13:4];
            last_word  <= 10'((block_size - 16'd1) >> 4);
            first_byte <= position[3:0];
            end_byte   <= 5'((block_size - 16'd1) & 16'd15) + 5'd1;
            final_span <= 1'b1;
            lit_state  <= L_READ;
          end else begin
            lit_state <= L_DRAIN;
          end
        end

        L_READ: begin
          if (read_go && lit_gnt) begin
            word <= word + 10'd1;
            if (word == last_word) begin
              lit_state <= final_span ? L_DRAIN : L_NEXT;
            end
          end
        end

        L_DRAIN: begin
          if ((return_count == 3'd0) && (read_wait == 2'b00)) begin
            literals_done <= 1'b1;
            lit_state     <= L_IDLE;
          end
        end

        default: begin
          lit_state <= L_IDLE;
        end
      endcase
    end
  end

  // bytes of each word travel beside the read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_wait <= '0;
    end else begin
      read_wait <= {read_wait[0], read_go && lit_gnt};
    end
  end

  always_ff @(posedge clk) begin
    wait_start[0] <= word_start;
    wait_count[0] <= word_end - 5'(word_start);
    wait_start[1] <= wait_start[0];
    wait_count[1] <= wait_count[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      return_count <= '0;
      return_head  <= '0;
      return_tail  <= '0;
    end else begin
      return_count <= return_count + 3'(lit_rvalid) - 3'(return_pop);
      if (lit_rvalid) begin
        return_tail <= return_tail + 2'd1;
      end
      if (return_pop) begin
        return_head <= return_head + 2'd1;
      end
    end
  end

  // A word is stored with its first literal byte at byte 0, so the packer
  // rotates by its own byte count alone
  assign aligned_rdata = (lit_rdata >> {wait_start[1], 3'b000})
                       | (lit_rdata << {5'(5'd16 - 5'(wait_start[1])), 3'b000});

  for (genvar e = 0; e < 4; e++) begin : g_return
    logic         entry_clk;
    logic [127:0] entry_data;
    logic [4:0]   entry_bytes;

    qzpe_clock_gate u_gate (
      .clk     (clk),
      .en      (rst || (lit_rvalid && (return_tail == 2'(e)))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data  <= aligned_rdata;
      entry_bytes <= wait_count[1];
    end

    assign return_data[e]  = entry_data;
    assign return_bytes[e] = entry_bytes;
  end

  // ----------------------------------------------------------------------
  // Bit packer for table descriptions and the bitstream
  // ----------------------------------------------------------------------

  logic         bit_in_valid;
  logic [79:0]  bit_in_data;
  logic [6:0]   bit_in_count;
  logic         bit_in_pad;
  logic         bit_in_ready;
  logic         bit_out_valid;
  logic [87:0]  bit_out_data;
  logic [3:0]   bit_out_count;
  logic         bit_out_ready;

  always_comb begin
    if (state == F_DESCRIPTIONS) begin
      bit_in_valid = desc_valid;
      bit_in_data  = 80'(desc_data);
      bit_in_count = 7'(desc_count);
      bit_in_pad   = desc_pad;
    end else begin
      bit_in_valid = (state == F_BITSTREAM) && bits_valid;
      bit_in_data  = bits_data;
      bit_in_count = bits_count;
      bit_in_pad   = bits_last;
    end
  end

  assign desc_ready = (state == F_DESCRIPTIONS) && bit_in_ready;
  assign bits_ready = (state == F_BITSTREAM) && bit_in_ready;

  qzpe_bit_packer u_bit_packer (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (bit_in_valid),
    .in_data   (bit_in_data),
    .in_count  (bit_in_count),
    .in_pad    (bit_in_pad),
    .in_ready  (bit_in_ready),
    .out_valid (bit_out_valid),
    .out_data  (bit_out_data),
    .out_count (bit_out_count),
    .out_ready (bit_out_ready)
  );

  // ----------------------------------------------------------------------
  // Packer sources
  // ----------------------------------------------------------------------

  logic         header_valid;
  logic [63:0]  header_data;
  logic [3:0]   header_count;

  always_comb begin
    header_valid = 1'b0;
    header_data  = '0;
    header_count = '0;
    case (state)
      F_FRAME_HEADER: begin
        header_valid = 1'b1;
        header_data  = {16'h0000, window_byte, 8'h00, 32'hFD2FB528};
        header_count = 4'd6;
      end
      F_BLOCK_HEADER: begin
        header_valid = 1'b1;
        header_data  = {16'h0000, header_word};
        header_count = header_bytes;
      end
      F_SEQ_HEADER: begin
        header_valid = 1'b1;
        header_data  = {40'h0, modes, seq_header};
        header_count = 4'd1 + 4'(seq_header_bytes);
        if (seq_header_bytes == 2'd1) begin
          header_data = {48'h0, modes, seq_header[7:0]};
        end
      end
      default: begin
      end
    endcase
  end

  logic use_flush;
  logic use_return;

  assign use_flush     = state == F_FLUSH;
  assign use_return    = !use_flush && !header_valid && (return_count != 3'd0);
  assign bit_out_ready = pack_ready && !use_flush && !header_valid && (return_count == 3'd0);
  assign return_pop    = pack_ready && use_return;

  always_comb begin
    pack_valid = 1'b0;
    pack_data  = '0;
    pack_count = '0;
    pack_last  = 1'b0;
    if (use_flush) begin
      pack_valid = 1'b1;
      pack_last  = 1'b1;
    end else if (header_valid) begin
      pack_valid = 1'b1;
      pack_data  = 128'(header_data);
      pack_count = 5'(header_count);
    end else if (use_return) begin
      pack_valid = 1'b1;
      pack_data  = return_data[return_head];
      pack_count = return_bytes[return_head];
    end else if (bit_out_valid && bit_out_ready) begin
      pack_valid = 1'b1;
      pack_data  = 128'(bit_out_data);
      pack_count = 5'(bit_out_count);
    end
  end

  // ----------------------------------------------------------------------
  // Frame sequencer
  // ----------------------------------------------------------------------

  logic       stream_end_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= F_IDLE;
      build_start     <= 1'b0;
      desc_start      <= 1'b0;
      pass_start      <= 1'b0;
      pass_mode       <= MODE_SIZE;
      literal_go      <= 1'b0;
      seq_release     <= 1'b0;
      slot_release    <= '0;
      frame_done      <= 1'b0;
      frame_bytes     <= '0;
      frame_seqs      <= '0;
      frame_blocks    <= '0;
      stream_end_seen <= 1'b0;
    end else begin
      build_start  <= 1'b0;
      desc_start   <= 1'b0;
      pass_start   <= 1'b0;
      literal_go   <= 1'b0;
      seq_release  <= 1'b0;
      slot_release <= '0;
      frame_done   <= 1'b0;
      if (pack_take) begin
        frame_bytes <= frame_bytes + 32'(pack_count);
      end
      case (state)
        F_IDLE: begin
          if (cmd_encode_start) begin
            frame_bytes  <= '0;
            frame_seqs   <= '0;
            frame_blocks <= '0;
            state        <= F_WINDOW;
          end
        end

        F_WINDOW: begin
          state <= F_FRAME_HEADER;
        end

        F_FRAME_HEADER: begin
          if (pack_take) begin
            state <= F_WAIT_BLOCK;
          end
        end

        F_WAIT_BLOCK: begin
          if (queue_take) begin
            frame_seqs <= frame_seqs + 32'(queue_nseq);
            if (queue_nseq == 9'd0) begin
              state <= F_TOTALS;
            end else begin
              frame_blocks <= frame_blocks + 16'd1;
              build_start  <= 1'b1;
              state        <= F_BUILD;
            end
          end
        end

        F_BUILD: begin
          if (build_done) begin
            pass_start <= 1'b1;
            pass_mode  <= MODE_SIZE;
            state      <= F_SIZE;
          end
        end

        F_SIZE: begin
          if (size_done) begin
            state <= F_LENGTHS;
          end
        end

        F_LENGTHS: begin
          state <= F_TOTALS;
        end

        F_TOTALS: begin
          state <= F_BLOCK_HEADER;
        end

        F_BLOCK_HEADER: begin
          if (pack_take) begin
            literal_go <= 1'b1;
            if (block_nseq != 9'd0) begin
              pass_start <= 1'b1;
              pass_mode  <= MODE_SPAN;
            end
            state <= F_LITERALS;
          end
        end

        F_LITERALS: begin
          if (literals_done) begin
            slot_release[block_slot] <= 1'b1;
            state <= (block_nseq == 9'd0) ? F_BLOCK_END : F_SEQ_HEADER;
          end
        end

        F_SEQ_HEADER: begin
          if (pack_take) begin
            desc_start <= 1'b1;
            state      <= F_DESCRIPTIONS;
          end
        end

        F_DESCRIPTIONS: begin
          if (desc_valid && desc_ready && desc_last) begin
            pass_start      <= 1'b1;
            pass_mode       <= MODE_WRITE;
            stream_end_seen <= 1'b0;
            state           <= F_BITSTREAM;
          end
        end

        F_BITSTREAM: begin
          if (bits_valid && bits_ready && bits_last) begin
            stream_end_seen <= 1'b1;
          end
          if (stream_end_seen && !bit_in_valid && !bit_out_valid) begin
            state <= F_BLOCK_END;
          end
        end

        F_BLOCK_END: begin
          seq_release <= 1'b1;
          state       <= block_last ? F_FLUSH : F_WAIT_BLOCK;
        end

        F_FLUSH: begin
          if (pack_take) begin
            state <= F_DONE;
          end
        end

        F_DONE: begin
          if (frm_valid && frm_ready && frm_last) begin
            frame_done <= 1'b1;
            state      <= F_IDLE;
          end
        end

        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  assign build_slot = block_slot;
  assign build_nseq = block_nseq;
  assign pass_slot  = block_slot;
  assign pass_nseq  = block_nseq;

endmodule
