// ============================================================================
// acq_matched_filter.sv : ternary matched filter, four lanes of I and Q
// ============================================================================

module acq_matched_filter (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         tap_valid,
  input  logic         term_valid,
  input  logic [30:0]  code_pos,
  input  logic [30:0]  code_neg,
  input  logic [743:0] taps,
  output logic [63:0]  sums
);

  localparam int TAPS  = 31;
  localparam int RAILS = 8;

  logic        term_clk;
  logic        sum_clk;
  logic [30:0] tap_enable;
  logic [30:0] tap_negate;
  logic [4:0]  negate_count;
  logic [5:0]  bias_low;
  logic [7:0]  bias;

  acq_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  acq_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  // Code decode
  assign tap_enable = code_pos ^ code_neg;
  assign tap_negate = code_neg & ~code_pos;

  always_comb begin
    negate_count = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      negate_count = negate_count + 5'(tap_negate[tap]);
    end
  end

  // Bias
  // Removes the +4 offset of every term and adds the +1 of every negated one:
  // count - 124 is 128 + (count + 4) modulo 256, and count + 4 < 64.
  always_ff @(posedge term_clk) begin
    bias_low <= 6'(negate_count) + 6'd4;
  end

  assign bias = {2'b10, bias_low};

  // Rails
  // Rail r is lane r / 2, I for even r and Q for odd r: sample bits [3r+2:3r].
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
    logic [TAPS * 3 - 1:0] samples;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
      assign samples[3 * tap +: 3] = taps[24 * tap + 3 * rail +: 3];
    end

    acq_ternary_sum u_sum (
      .term_clk   (term_clk),
      .sum_clk    (sum_clk),
      .samples    (samples),
      .tap_enable (tap_enable),
      .tap_negate (tap_negate),
      .bias       (bias),
      .sum        (sums[8 * rail +: 8])
    );
  end

endmodule
