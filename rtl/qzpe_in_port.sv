// ----------------------------------------------------------------------
// qzpe_in_port.sv : input stream skid buffer, command decode, data writer
// ----------------------------------------------------------------------

module qzpe_in_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  // input stream
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // commands to control
  output logic         cmd_valid,
  output logic [7:0]   cmd_opcode,
  output logic [7:0]   cmd_tag,
  output logic [47:0]  cmd_base,
  output logic [31:0]  cmd_len,
  input  logic         cmd_ready,
  input  logic         cmd_deciding,

  // file data handshake with control
  input  logic         data_expect,
  input  logic [26:0]  data_len,
  output logic         data_end,
  output logic [2:0]   data_code,

  // block buffer writer
  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic [255:0] wr_data,
  output logic [26:0]  wr_pos,
  output logic         wr_end,

  // slot reuse
  input  logic [1:0]   slot_release,
  input  logic [1:0]   slot_scan_done
);

  localparam logic [2:0] CODE_OK    = 3'd0;
  localparam logic [2:0] CODE_SHORT = 3'd4;
  localparam logic [2:0] CODE_LONG  = 3'd5;

  // ----------------------------------------------------------------------
  // Skid buffer
  // ----------------------------------------------------------------------

  logic         ready_reg;
  logic         accept;
  logic         pop;
  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic         head_cmd;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic [31:0]  skid_keep;
  logic         skid_last;
  logic         skid_cmd;
  logic         load_head;
  logic         load_skid;
  logic         head_clk;
  logic         skid_clk;

  assign s_axis_tready = ready_reg;
  assign accept        = s_axis_tvalid && ready_reg;
  assign load_head     = (accept && (!head_valid || pop)) || (skid_valid && pop);
  assign load_skid     = accept && head_valid && !pop;

  // The first beat of a packet is taken only while nothing else runs or
  // while an encode waits for its data, so the next command stays at the
  // port with tready low until the running command has ended. Ready is
  // registered, so it falls in the cycle after a packet's last beat.
  logic skid_next;
  logic at_start;
  logic port_idle;
  logic port_awaits;
  logic ready_next;

  assign skid_next  = load_skid || (skid_valid && !pop);
  assign ready_next = !skid_next && (accept ? !s_axis_tlast : (!at_start || port_idle || port_awaits));

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      at_start   <= 1'b1;
    end else begin
      if (load_head) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
      skid_valid <= skid_next;
      if (accept) begin
        at_start <= s_axis_tlast;
      end
    end
  end

  // The port's ready takes the reset a cycle ahead of the unit, so that it
  // falls within three cycles of the reset at the port
  always_ff @(posedge clk) begin
    if (rst || rst_port) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= ready_next;
    end
  end

  // The gates open whenever a register may load, without the late tvalid;
  // a register that opens with no beat takes data nobody reads
  logic head_open;
  logic skid_open;

  assign head_open = (ready_reg && (!head_valid || pop)) || (skid_valid && pop);
  assign skid_open = ready_reg && head_valid && !pop;

  qzpe_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_open | rst),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  qzpe_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_open | rst),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data  <= s_axis_tdata;
    skid_keep  <= s_axis_tkeep;
    skid_last  <= s_axis_tlast;
    skid_cmd   <= s_axis_tuser[0];
  end

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data  <= skid_data;
      head_keep  <= skid_keep;
      head_last  <= skid_last;
      head_cmd   <= skid_cmd;
    end else begin
      head_data  <= s_axis_tdata;
      head_keep  <= s_axis_tkeep;
      head_last  <= s_axis_tlast;
      head_cmd   <= s_axis_tuser[0];
    end
  end

  // ----------------------------------------------------------------------
  // Packet state
  // ----------------------------------------------------------------------

  typedef enum logic [3:0] {
    IDLE,
    CMD_DRAIN,
    CMD_WAIT,
    DATA,
    COUNT,
    PAIR,
    SUM,
    FINISH,
    DRAIN,
    END_WAIT
  } state_t;

  state_t      state;
  logic [26:0] count;
  logic [26:0] remaining;
  logic        remaining_small;
  logic [1:0]  slot_written;
  logic [1:0]  slot_released;
  logic [1:0]  slot_scanned;
  logic        slot;
  logic        block_start;
  logic        slot_free;
  logic        head_empty;
  logic        data_beat;
  logic        data_take;
  logic        data_final;
  logic [31:0] final_keep;
  logic [3:0][3:0] final_groups;
  logic [1:0][4:0] final_pairs;
  logic [5:0]  final_bytes;
  logic        final_last;
  logic        reach;
  logic [5:0]  take;

  // Every beat but the last carries 32 bytes, so the byte count of the
  // last beat is formed after its write, over three cycles
  logic [3:0][3:0] keep_groups;
  logic [1:0][4:0] keep_pairs;
  logic [5:0]      keep_total;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      keep_groups[g] = '0;
      for (int i = 0; i < 8; i++) begin
        keep_groups[g] = keep_groups[g] + 4'(final_keep[8 * g + i]);
      end
    end
    keep_pairs[0] = 5'(final_groups[0]) + 5'(final_groups[1]);
    keep_pairs[1] = 5'(final_groups[2]) + 5'(final_groups[3]);
    keep_total    = 6'(final_pairs[0]) + 6'(final_pairs[1]);
  end

  assign head_empty  = head_last && (head_keep == 32'd0);
  assign slot        = count[14];
  assign block_start = (count[13:0] == 14'd0);
  assign slot_free   = !slot_written[slot] || (slot_released[slot] && slot_scanned[slot]);
  assign port_idle   = (state == IDLE) && !head_valid && !skid_valid && cmd_ready;
  assign port_awaits = (state == DATA) && !head_valid && !skid_valid && (count == 27'd0);

  // a data beat that opens a block waits for its slot
  assign data_beat  = (state == DATA) && head_valid && !head_cmd;
  assign data_take  = data_beat && (!block_start || slot_free || head_empty);
  assign data_final = head_last || remaining_small;

  // final beat of the file
  assign reach = (remaining[26:6] == 21'd0) && (remaining[5:0] <= final_bytes);
  assign take  = reach ? remaining[5:0] : final_bytes;

  always_comb begin
    pop = 1'b0;
    case (state)
      IDLE      : pop = head_valid && (!head_cmd || cmd_ready);
      CMD_DRAIN : pop = head_valid;
      DATA      : pop = data_take;
      DRAIN     : pop = head_valid;
      default   : pop = 1'b0;
    endcase
  end

  // command fields straight from the head register
  assign cmd_valid  = (state == IDLE) && head_valid && head_cmd;
  assign cmd_opcode = head_data[7:0];
  assign cmd_tag    = head_data[15:8];
  assign cmd_base   = head_data[111:64];
  assign cmd_len    = head_data[159:128];

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      count           <= '0;
      remaining       <= '0;
      remaining_small <= 1'b0;
      final_keep      <= '0;
      final_groups    <= '0;
      final_pairs     <= '0;
      final_bytes     <= '0;
      final_last      <= 1'b0;
      wr_end          <= 1'b0;
      data_end        <= 1'b0;
      data_code       <= CODE_OK;
    end else begin
      data_end <= 1'b0;
      case (state)
        // The count and end flag are cleared as a command is taken, because
        // its encode can start while the rest of its packet drains, and an
        // empty file never reaches DATA.
        IDLE : begin
          if (pop && head_cmd) begin
            state  <= head_last ? CMD_WAIT : CMD_DRAIN;
            count  <= '0;
            wr_end <= 1'b0;
          end else if (pop && !head_last) begin
            state <= DRAIN;
          end
        end

        CMD_DRAIN : begin
          if (pop && head_last) begin
            state <= CMD_WAIT;
          end
        end

        // control sets data_expect as it leaves its decision cycle
        CMD_WAIT : begin
          if (cmd_deciding) begin
            state <= CMD_WAIT;
          end else if (data_expect) begin
            state           <= DATA;
            remaining       <= data_len;
            remaining_small <= (data_len <= 27'd32);
          end else begin
            state <= IDLE;
          end
        end

        DATA : begin
          if (head_valid && head_cmd) begin
            state      <= END_WAIT;
            wr_end     <= 1'b1;
            data_end   <= 1'b1;
            data_code  <= CODE_SHORT;
          end else if (data_take && data_final) begin
            state      <= COUNT;
            final_keep <= head_last ? head_keep : 32'hFFFF_FFFF;
            final_last <= head_last;
          end else if (data_take) begin
            count           <= count + 27'd32;
            remaining       <= remaining - 27'd32;
            remaining_small <= (remaining <= 27'd64);
          end
        end

        COUNT : begin
          state        <= PAIR;
          final_groups <= keep_groups;
        end

        PAIR : begin
          state       <= SUM;
          final_pairs <= keep_pairs;
        end

        SUM : begin
          state       <= FINISH;
          final_bytes <= keep_total;
        end

        FINISH : begin
          state      <= final_last ? END_WAIT : DRAIN;
          count      <= count + 27'(take);
          wr_end     <= 1'b1;
          data_end   <= 1'b1;
          if (!reach) begin
            data_code <= CODE_SHORT;
          end else if (final_last && final_bytes == remaining[5:0]) begin
            data_code <= CODE_OK;
          end else begin
            data_code <= CODE_LONG;
          end
        end

        DRAIN : begin
          if (pop && head_last) begin
            state <= END_WAIT;
          end
        end

        // control lowers data_expect two cycles after data_end
        default : begin
          if (!data_expect) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Block buffer writes and slot reuse
  // ----------------------------------------------------------------------

  assign wr_pos   = count;
  // Writes leave from registers, and the writer wins every bank, so a
  // reader that asks for a word in its write cycle loses that cycle and
  // reads the new data in the next one
  logic         write_take;
  logic         write_clk;

  assign write_take = data_take && !head_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_take;
    end
  end

  qzpe_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_take | rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_addr <= count[14:4];
    wr_data <= head_data;
  end

  // A slot holds one block until the frame writer and the match side have
  // both released it. Every slot is free again when a command is taken.
  always_ff @(posedge clk) begin
    if (rst || (cmd_valid && cmd_ready)) begin
      slot_written  <= '0;
      slot_released <= '0;
      slot_scanned  <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (write_take && block_start && (slot == 1'(k))) begin
          slot_written[k]  <= 1'b1;
          slot_released[k] <= 1'b0;
          slot_scanned[k]  <= 1'b0;
        end else begin
          if (slot_release[k]) begin
            slot_released[k] <= 1'b1;
          end
          if (slot_scan_done[k]) begin
            slot_scanned[k] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
