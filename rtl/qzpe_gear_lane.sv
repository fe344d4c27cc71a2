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
  input  logic [3:0]             stage_busy,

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
  // Reduction schedule of the gear terms
  // ----------------------------------------------------------------------

  // Term k is the table value of lane INDEX - k shifted by k. The lowest
  // bit that a row can hold is tracked, so no register stores a bit that
  // is always 0.
  localparam int GEAR_TERMS = INDEX + 1;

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
    remaining = GEAR_TERMS;
    for (int step = 0; step < level; step++) begin
      remaining = reduced_count(remaining);
    end
    return remaining;
  endfunction

  function automatic int second_lowest(input int first, input int second, input int third);
    int low;
    int high;
    low  = (first < second) ? first : second;
    high = (first < second) ? second : first;
    return (third < low) ? low : ((third < high) ? third : high);
  endfunction

  function automatic int lowest(input int first, input int second, input int third);
    int low;
    low = (first < second) ? first : second;
    return (third < low) ? third : low;
  endfunction

  function automatic int row_floor(input int level, input int term);
    int floors [16];
    int next   [16];
    int count;
    for (int index = 0; index < 16; index++) begin
      floors[index] = index;
      next[index]   = index;
    end
    count = GEAR_TERMS;
    for (int step = 0; step < level; step++) begin
      for (int group = 0; group < count / 3; group++) begin
        next[2*group]   = lowest(floors[3*group], floors[3*group+1], floors[3*group+2]);
        next[2*group+1] = second_lowest(floors[3*group], floors[3*group+1], floors[3*group+2]) + 1;
      end
      for (int rest = 0; rest < count % 3; rest++) begin
        next[2*(count/3)+rest] = floors[3*(count/3)+rest];
      end
      floors = next;
      count  = reduced_count(count);
    end
    return floors[term];
  endfunction

  localparam int LEVELS     = level_count(GEAR_TERMS);
  localparam int ROWS       = terms_at(LEVELS);
  localparam int FIRST_LOW  = row_floor(LEVELS, 0);
  localparam int SECOND_LOW = (ROWS > 1) ? row_floor(LEVELS, 1) : 64;
  localparam int FOLD_LOW   = (ROWS > 1) ? second_lowest(FIRST_LOW, SECOND_LOW, INDEX + 1) + 1 : 64;
  localparam int CARRY_LOW  = (ROWS > 1) ? second_lowest(FIRST_LOW, FOLD_LOW, INDEX + 1) + 1
                                         : second_lowest(FIRST_LOW, INDEX + 1, INDEX + 1) + 1;

  // ----------------------------------------------------------------------
  // Stage clocks
  // ----------------------------------------------------------------------

  // Each stage is clocked only while the stage before it holds a word, and
  // every gate is open during reset.
  logic clk_values;
  logic clk_rows;
  logic clk_sums;
  logic clk_requests;

  qzpe_clock_gate u_gate_values (
    .clk     (clk),
    .en      (stage_busy[0] | rst),
    .test_en (scan_en),
    .gclk    (clk_values)
  );

  qzpe_clock_gate u_gate_rows (
    .clk     (clk),
    .en      (stage_busy[1] | rst),
    .test_en (scan_en),
    .gclk    (clk_rows)
  );

  qzpe_clock_gate u_gate_sums (
    .clk     (clk),
    .en      (stage_busy[2] | rst),
    .test_en (scan_en),
    .gclk    (clk_sums)
  );

  qzpe_clock_gate u_gate_requests (
    .clk     (clk),
    .en      (stage_busy[3] | rst),
    .test_en (scan_en),
    .gclk    (clk_requests)
  );

  // ----------------------------------------------------------------------
  // Cycle 2: table value
  // ----------------------------------------------------------------------

  logic [63:0] gear_q;

  always_ff @(posedge clk_values) begin
    gear_q <= gear_value(symbol);
  end

  assign gear = gear_q;

  // ----------------------------------------------------------------------
  // Cycle 3: gear terms in carry-save form
  // ----------------------------------------------------------------------

  logic [63:0] partial [LEVELS+1][GEAR_TERMS];

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int term = 0; term < GEAR_TERMS; term++) begin
        partial[level][term] = '0;
      end
    end

    for (int term = 0; term < GEAR_TERMS; term++) begin
      partial[0][term] = gear_word[INDEX-term] << term;
    end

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

  logic [63:0]         first_row;
  logic [63:FIRST_LOW] first_row_q;

  always_ff @(posedge clk_rows) begin
    first_row_q <= partial[LEVELS][0][63:FIRST_LOW];
  end

  assign first_row = 64'(first_row_q) << FIRST_LOW;

  // ----------------------------------------------------------------------
  // Cycle 4: hash history folded in
  // ----------------------------------------------------------------------

  // The hash before the word is added to the gear rows here. While the
  // previous word is still one stage ahead, its hash is the carry-save
  // pair of the last lane, otherwise it is in the hash loop register.
  logic [63:0] history_first;
  logic [63:0] history_second;
  logic [63:0] final_sum;
  logic [63:0] final_carry;

  always_comb begin
    if (use_tail_word) begin
      history_first = tail_sum << (INDEX + 1);
    end else begin
      history_first = (hash_tail << (INDEX + 1)) & {64{use_hash}};
    end
    history_second = (tail_carry << (INDEX + 1)) & {64{use_tail_word}};
  end

  if (ROWS > 1) begin : g_two_rows
    logic [63:0]          second_row;
    logic [63:SECOND_LOW] second_row_q;
    logic [63:0]          fold_sum;
    logic [63:0]          fold_carry;

    always_ff @(posedge clk_rows) begin
      second_row_q <= partial[LEVELS][1][63:SECOND_LOW];
    end

    assign second_row  = 64'(second_row_q) << SECOND_LOW;
    assign fold_sum    = first_row ^ second_row ^ history_first;
    assign fold_carry  = ((first_row & second_row) | (first_row & history_first) | (second_row & history_first)) << 1;
    assign final_sum   = fold_sum ^ fold_carry ^ history_second;
    assign final_carry = ((fold_sum & fold_carry) | (fold_sum & history_second) | (fold_carry & history_second)) << 1;
  end else begin : g_one_row
    // Lane 0 has one gear row, so one compressor row takes all three
    assign final_sum   = first_row ^ history_first ^ history_second;
    assign final_carry = ((first_row & history_first) | (first_row & history_second) | (history_first & history_second)) << 1;
  end

  logic [63:CARRY_LOW] carry_high_q;

  always_ff @(posedge clk_sums) begin
    sum_q        <= final_sum;
    carry_high_q <= final_carry[63:CARRY_LOW];
  end

  assign carry_q = 64'(carry_high_q) << CARRY_LOW;

  // ----------------------------------------------------------------------
  // Cycle 5: lane hash and split decision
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
