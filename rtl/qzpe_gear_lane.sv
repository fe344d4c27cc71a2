// ----------------------------------------------------------------------
// qzpe_gear_lane.sv : one byte lane of the rolling gear hash
// ----------------------------------------------------------------------

module qzpe_gear_lane
  import qzpe_gear_pkg::*;
#(
  parameter int LANES = 8,
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [2:0]             stage_busy,

  input  logic [7:0]             symbol,
  output logic [63:0]            gear,

  input  logic [LANES-1:0][63:0] gear_word,
  input  logic [63:0]            hash_tail,
  input  logic [63:0]            tail_sum,
  input  logic [63:0]            tail_carry,
  input  logic                   use_hash,
  input  logic                   use_tail_word,
  output logic [63:0]            sum_q,
  output logic [63:0]            carry_q,

  input  logic                   eligible,
  output logic [63:0]            hash,
  output logic                   split_q,
  output logic [7:0]             bank_q,
  output logic [7:0]             row_q,
  output logic [10:0]            tag_q
);

  // ----------------------------------------------------------------------
  // Reduction schedule of the partial sum
  // ----------------------------------------------------------------------

  localparam int GEAR_TERMS = INDEX + 1;
  localparam int TERMS      = GEAR_TERMS + 2;

  function automatic int reduced_count(input int count);
    return 2 * (count / 3) + count % 3;
  endfunction

  function automatic int level_count(input int count);
    int levels;
    int remaining;
    levels    = 0;
    remaining = count;
    while (remaining > 2) begin
      remaining = reduced_count(remaining);
      levels    = levels + 1;
    end
    return levels;
  endfunction

  function automatic int terms_at(input int level);
    int remaining;
    remaining = TERMS;
    for (int step = 0; step < level; step++) begin
      remaining = reduced_count(remaining);
    end
    return remaining;
  endfunction

  localparam int LEVELS = level_count(TERMS);

  // ----------------------------------------------------------------------
  // Stage clocks
  // ----------------------------------------------------------------------

  // Each stage is clocked only while the stage before it holds a word, and
  // every gate is open during reset.
  logic clk_values;
  logic clk_sums;
  logic clk_requests;

  qzpe_clock_gate u_gate_values (
    .clk     (clk),
    .en      (stage_busy[0] | rst),
    .test_en (scan_en),
    .gclk    (clk_values)
  );

  qzpe_clock_gate u_gate_sums (
    .clk     (clk),
    .en      (stage_busy[1] | rst),
    .test_en (scan_en),
    .gclk    (clk_sums)
  );

  qzpe_clock_gate u_gate_requests (
    .clk     (clk),
    .en      (stage_busy[2] | rst),
    .test_en (scan_en),
    .gclk    (clk_requests)
  );

  // ----------------------------------------------------------------------
  // Cycle 1: table value
  // ----------------------------------------------------------------------

  logic [63:0] gear_q;

  always_ff @(posedge clk_values) begin
    gear_q <= gear_value(symbol);
  end

  assign gear = gear_q;

  // ----------------------------------------------------------------------
  // Cycle 2: lane hash in carry-save form
  // ----------------------------------------------------------------------

  // Term k is the table value of lane k weighted by the shifts still to
  // come up to this lane. The hash before the word enters here as well, so
  // the last cycle holds one adder only. While the previous word is still
  // in the next stage, its hash is the carry-save pair of the last lane,
  // otherwise it is in the hash loop register.
  logic [63:0] partial [LEVELS+1][TERMS];
  logic [63:0] history_first;
  logic [63:0] history_second;

  always_comb begin
    if (use_tail_word) begin
      history_first = tail_sum << (INDEX + 1);
    end else begin
      history_first = (hash_tail << (INDEX + 1)) & {64{use_hash}};
    end
    history_second = (tail_carry << (INDEX + 1)) & {64{use_tail_word}};
  end

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int term = 0; term < TERMS; term++) begin
        partial[level][term] = '0;
      end
    end

    for (int term = 0; term < GEAR_TERMS; term++) begin
      partial[0][term] = gear_word[term] << (INDEX - term);
    end
    partial[0][GEAR_TERMS]   = history_first;
    partial[0][GEAR_TERMS+1] = history_second;

    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < terms_at(level) / 3; group++) begin
        partial[level+1][2*group]   = partial[level][3*group] ^ partial[level][3*group+1] ^ partial[level][3*group+2];
        partial[level+1][2*group+1] = ((partial[level][3*group] & partial[level][3*group+1])
                                     | (partial[level][3*group] & partial[level][3*group+2])
                                     | (partial[level][3*group+1] & partial[level][3*group+2])) << 1;
      end
      for (int rest = 0; rest < terms_at(level) % 3; rest++) begin
        partial[level+1][2*(terms_at(level)/3)+rest] = partial[level][3*(terms_at(level)/3)+rest];
      end
    end
  end

  // The last compressor row always ends in a carry vector, whose lowest
  // bit is 0
  logic [63:1] carry_high_q;

  always_ff @(posedge clk_sums) begin
    sum_q        <= partial[LEVELS][0];
    carry_high_q <= partial[LEVELS][1][63:1];
  end

  assign carry_q = {carry_high_q, 1'b0};

  // ----------------------------------------------------------------------
  // Cycle 3: lane hash and split decision
  // ----------------------------------------------------------------------

  logic [10:0] raw_tag;
  logic        split;

  assign hash = sum_q + carry_q;

  assign raw_tag = hash[44:34];
  assign split   = eligible & (hash[63:56] == 8'h00);

  always_ff @(posedge clk_requests) begin
    if (rst) begin
      split_q <= 1'b0;
    end else begin
      split_q <= split;
    end
  end

  // Tag 0 marks an empty entry, so a computed tag of 0 is stored as 1
  always_ff @(posedge clk_requests) begin
    bank_q <= 8'h01 << hash[47:45];
    row_q  <= hash[55:48];
    tag_q  <= (raw_tag == 11'h000) ? 11'h001 : raw_tag;
  end

endmodule
