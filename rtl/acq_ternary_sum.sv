// ============================================================================
// acq_ternary_sum.sv : one rail of the ternary matched filter
// ============================================================================

module acq_ternary_sum (
  input  logic        term_clk,
  input  logic        sum_clk,
  input  logic [92:0] samples,
  input  logic [30:0] tap_enable,
  input  logic [30:0] tap_negate,
  input  logic [7:0]  bias,
  output logic [7:0]  sum
);

  localparam int TAPS = 31;

  logic [TAPS * 3 - 1:0] terms;
  logic [21 * 4 - 1:0]   level1;
  logic [14 * 5 - 1:0]   level2;
  logic [10 * 6 - 1:0]   level3;
  logic [7 * 7 - 1:0]    level4;
  logic [5 * 8 - 1:0]    level5;
  logic [5:0]            stage_sum_first;
  logic [5:1]            stage_sum_second;
  logic [5:2]            stage_carry_first;
  logic [6:3]            stage_carry_second;
  logic [4:2]            stage_passed;
  logic [6 * 8 - 1:0]    level5_biased;
  logic [4 * 8 - 1:0]    level6;
  logic [3 * 8 - 1:0]    level7;
  logic [2 * 8 - 1:0]    level8;

  // Terms offset by +4
  // A term t is carried as t + 4 in three unsigned bits. A negated sample is
  // inverted, and its missing +1 is part of the bias, with the -4 of each tap.
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_term
    logic [2:0] flipped;

    assign flipped = samples[3 * tap +: 3] ^ {3{tap_negate[tap]}};
    assign terms[3 * tap +: 3] = tap_enable[tap] ? {~flipped[2], flipped[1:0]} : 3'b100;
  end

  // First carry-save levels
  acq_carry_save #(.COUNT(31), .WIDTH(3), .WIDTH_OUT(4)) u_level1 (.operands(terms),  .results(level1));
  acq_carry_save #(.COUNT(21), .WIDTH(4), .WIDTH_OUT(5)) u_level2 (.operands(level1), .results(level2));
  acq_carry_save #(.COUNT(14), .WIDTH(5), .WIDTH_OUT(6)) u_level3 (.operands(level2), .results(level3));
  acq_carry_save #(.COUNT(10), .WIDTH(6), .WIDTH_OUT(7)) u_level4 (.operands(level3), .results(level4));
  acq_carry_save #(.COUNT(7),  .WIDTH(7), .WIDTH_OUT(8)) u_level5 (.operands(level4), .results(level5));

  // Stage register
  // Bits that the shape of the tree keeps at zero are not stored.
  always_ff @(posedge term_clk) begin
    stage_sum_first    <= level5[0 * 8 + 0 +: 6];
    stage_sum_second   <= level5[1 * 8 + 1 +: 5];
    stage_carry_first  <= level5[2 * 8 + 2 +: 4];
    stage_carry_second <= level5[3 * 8 + 3 +: 4];
    stage_passed       <= level5[4 * 8 + 2 +: 3];
  end

  assign level5_biased = {bias,
                          3'b000, stage_passed, 2'b00,
                          1'b0, stage_carry_second, 3'b000,
                          2'b00, stage_carry_first, 2'b00,
                          2'b00, stage_sum_second, 1'b0,
                          2'b00, stage_sum_first};

  // Last carry-save levels
  acq_carry_save #(.COUNT(6), .WIDTH(8), .WIDTH_OUT(8)) u_level6 (.operands(level5_biased), .results(level6));
  acq_carry_save #(.COUNT(4), .WIDTH(8), .WIDTH_OUT(8)) u_level7 (.operands(level6),        .results(level7));
  acq_carry_save #(.COUNT(3), .WIDTH(8), .WIDTH_OUT(8)) u_level8 (.operands(level7),        .results(level8));

  // Sum register
  always_ff @(posedge sum_clk) begin
    sum <= level8[0 +: 8] + level8[8 +: 8];
  end

endmodule
