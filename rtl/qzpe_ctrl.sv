// ----------------------------------------------------------------------
// qzpe_ctrl.sv : command sequencing, loaded reference, status replies
// ----------------------------------------------------------------------

module qzpe_ctrl (
  input  logic         clk,
  input  logic         rst,

  // decoded commands
  input  logic         cmd_valid,
  input  logic [7:0]   cmd_opcode,
  input  logic [7:0]   cmd_tag,
  input  logic [47:0]  cmd_base,
  input  logic [31:0]  cmd_len,
  output logic         cmd_ready,
  output logic         cmd_deciding,

  // file data
  output logic         data_expect,
  output logic [26:0]  data_len,
  input  logic         data_end,
  input  logic [2:0]   data_code,

  // command starts and settings
  output logic         cmd_load_start,
  output logic         cmd_encode_start,
  output logic [47:0]  ref_base,
  output logic [21:0]  ref_len,
  output logic [21:0]  loaded_len,
  output logic [26:0]  file_len,

  // completion
  input  logic         load_done,
  input  logic [31:0]  load_entries,
  input  logic         frame_done,
  input  logic [31:0]  frame_bytes,
  input  logic [31:0]  frame_seqs,
  input  logic [15:0]  frame_blocks,
  input  logic         reads_idle,
  input  logic [15:0]  read_errors,
  input  logic [15:0]  encode_errors,
  input  logic         engines_idle,

  // status reply
  output logic         stat_valid,
  output logic [127:0] stat_data,
  input  logic         stat_ready
);

  localparam logic [7:0] OP_LOAD   = 8'h01;
  localparam logic [7:0] OP_ENCODE = 8'h02;
  localparam logic [7:0] OP_STATUS = 8'h03;

  localparam logic [7:0] CODE_OK         = 8'd0;
  localparam logic [7:0] CODE_BAD_OPCODE = 8'd1;
  localparam logic [7:0] CODE_BAD_ARG    = 8'd2;
  localparam logic [7:0] CODE_READ_ERROR = 8'd3;

  localparam logic [31:0] LOAD_LIMIT   = 32'd2097152;
  localparam logic [31:0] ENCODE_LIMIT = 32'd67108864;

  typedef enum logic [2:0] {
    IDLE,
    DECIDE,
    LOAD_RUN,
    LOAD_END,
    ENCODE_RUN,
    ENCODE_END,
    REPLY
  } state_t;

  state_t      state;
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  code;
  logic [31:0] word_first;
  logic [31:0] word_second;
  logic [15:0] word_errors;
  logic [15:0] word_blocks;
  logic [7:0]  data_result;
  logic [31:0] entries_taken;
  logic [31:0] bytes_taken;
  logic [31:0] seqs_taken;
  logic [31:0] frames;
  logic [31:0] frames_next;
  logic        load_seen;
  logic        data_seen;
  logic        frame_seen;
  logic        accept;
  logic        decide;
  logic [7:0]  taken_opcode;
  logic [7:0]  taken_tag;
  logic [47:0] taken_base;
  logic [31:0] taken_len;
  logic        load_arg_ok;
  logic        encode_arg_ok;

  // A command is registered as it is taken and checked in the next cycle
  assign cmd_ready     = (state == IDLE);
  assign cmd_deciding  = (state == DECIDE);
  assign accept        = cmd_valid && cmd_ready;
  assign decide        = (state == DECIDE);
  assign load_arg_ok   = (taken_base[4:0] == 5'd0) && (taken_len <= LOAD_LIMIT);
  assign encode_arg_ok = (taken_len <= ENCODE_LIMIT);

  always_ff @(posedge clk) begin
    if (accept) begin
      taken_opcode <= cmd_opcode;
      taken_tag    <= cmd_tag;
      taken_base   <= cmd_base;
      taken_len    <= cmd_len;
    end
  end

  // ----------------------------------------------------------------------
  // Command sequence
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= IDLE;
      cmd_load_start   <= 1'b0;
      cmd_encode_start <= 1'b0;
      data_expect      <= 1'b0;
      loaded_len       <= '0;
      frames           <= '0;
      load_seen        <= 1'b0;
      data_seen        <= 1'b0;
      frame_seen       <= 1'b0;
      stat_valid       <= 1'b0;
    end else begin
      cmd_load_start   <= 1'b0;
      cmd_encode_start <= 1'b0;
      if (load_done) begin
        load_seen <= 1'b1;
      end
      if (data_end) begin
        data_seen   <= 1'b1;
        data_expect <= 1'b0;
      end
      if (frame_done) begin
        frame_seen <= 1'b1;
      end

      case (state)
        IDLE : begin
          if (accept) begin
            state <= DECIDE;
          end
        end

        DECIDE : begin
          load_seen  <= 1'b0;
          data_seen  <= 1'b0;
          frame_seen <= 1'b0;
          if (taken_opcode == OP_LOAD && load_arg_ok) begin
            state          <= LOAD_RUN;
            loaded_len     <= '0;
            cmd_load_start <= 1'b1;
          end else if (taken_opcode == OP_ENCODE && encode_arg_ok) begin
            state            <= ENCODE_RUN;
            cmd_encode_start <= 1'b1;
            data_expect      <= (taken_len != 32'd0);
            data_seen        <= (taken_len == 32'd0);
          end else begin
            state      <= REPLY;
            stat_valid <= 1'b1;
          end
        end

        // reads are counted as done only once the inserts are, because
        // the table side cannot finish before its last beat has arrived
        LOAD_RUN : begin
          if (load_seen && reads_idle) begin
            state <= LOAD_END;
          end
        end

        LOAD_END : begin
          state      <= REPLY;
          stat_valid <= 1'b1;
          if (read_errors == 16'd0) begin
            loaded_len <= ref_len;
          end
        end

        ENCODE_RUN : begin
          if (data_seen && frame_seen && reads_idle && engines_idle) begin
            state <= ENCODE_END;
          end
        end

        ENCODE_END : begin
          state      <= REPLY;
          stat_valid <= 1'b1;
          frames     <= frames_next;
        end

        default : begin
          if (stat_ready) begin
            state      <= IDLE;
            stat_valid <= 1'b0;
          end
        end
      endcase
    end
  end

  // The frame count changes at most once a command, so its increment is
  // formed ahead, one half a cycle
  logic [15:0] frames_low_next;
  logic        frames_low_carry;

  always_ff @(posedge clk) begin
    {frames_low_carry, frames_low_next} <= {1'b0, frames[15:0]} + 17'd1;
    frames_next                         <= {frames[31:16] + 16'(frames_low_carry), frames_low_next};
  end

  // ----------------------------------------------------------------------
  // Command settings
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      opcode      <= '0;
      tag         <= '0;
      ref_base    <= '0;
      ref_len     <= '0;
      file_len    <= '0;
      data_len    <= '0;
    end else begin
      if (decide) begin
        opcode <= taken_opcode;
        tag    <= taken_tag;
      end
      if (decide && taken_opcode == OP_LOAD && load_arg_ok) begin
        ref_base <= taken_base;
        ref_len  <= taken_len[21:0];
      end
      if (decide && taken_opcode == OP_ENCODE && encode_arg_ok) begin
        file_len <= taken_len[26:0];
        data_len <= taken_len[26:0];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reply fields
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      code        <= CODE_OK;
      word_first  <= '0;
      word_second <= '0;
      word_errors <= '0;
      word_blocks <= '0;
    end else begin
      if (decide) begin
        word_first  <= '0;
        word_second <= '0;
        word_errors <= '0;
        word_blocks <= '0;
        if (taken_opcode == OP_LOAD) begin
          code <= load_arg_ok ? CODE_OK : CODE_BAD_ARG;
        end else if (taken_opcode == OP_ENCODE) begin
          code <= encode_arg_ok ? CODE_OK : CODE_BAD_ARG;
        end else if (taken_opcode == OP_STATUS) begin
          code        <= CODE_OK;
          word_first  <= 32'(loaded_len);
          word_second <= frames;
        end else begin
          code <= CODE_BAD_OPCODE;
        end
      end

      // a failed load reports no entries, since its table is not used
      if (state == LOAD_END) begin
        word_errors <= read_errors;
        if (read_errors == 16'd0) begin
          word_first <= entries_taken;
        end else begin
          code <= CODE_READ_ERROR;
        end
      end

      if (state == ENCODE_END) begin
        code        <= data_result;
        word_first  <= bytes_taken;
        word_second <= seqs_taken;
        word_errors <= encode_errors;
        word_blocks <= frame_blocks;
      end
    end
  end

  // results that arrive with their completion pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      data_result   <= CODE_OK;
      entries_taken <= '0;
      bytes_taken   <= '0;
      seqs_taken    <= '0;
    end else begin
      if (decide) begin
        data_result <= CODE_OK;
      end else if (data_end) begin
        data_result <= 8'(data_code);
      end
      if (load_done) begin
        entries_taken <= load_entries;
      end
      if (frame_done) begin
        bytes_taken <= frame_bytes;
        seqs_taken  <= frame_seqs;
      end
    end
  end

  assign stat_data = {
    word_blocks,
    word_errors,
    word_second,
    word_first,
    7'd0, (loaded_len != 22'd0),
    code,
    tag,
    8'h80 | opcode
  };

endmodule
