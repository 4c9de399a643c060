// ============================================================================
// acq_carry_save.sv : one level of 3:2 carry-save compressors
// ============================================================================

module acq_carry_save #(
  parameter int COUNT     = 3,
  parameter int WIDTH     = 3,
  parameter int WIDTH_OUT = 4
) (
  input  logic [COUNT * WIDTH - 1:0]                   operands,
  output logic [(COUNT - COUNT / 3) * WIDTH_OUT - 1:0] results
);

  localparam int GROUPS = COUNT / 3;
  localparam int PASSED = COUNT % 3;

  // Results hold the sums, then the carries, then the words passed through.
  // Carries above WIDTH_OUT bits are dropped: the tree works modulo 2**WIDTH_OUT.
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [WIDTH - 1:0]     first;
    logic [WIDTH - 1:0]     second;
    logic [WIDTH - 1:0]     third;
    logic [WIDTH - 1:0]     sum;
    logic [WIDTH_OUT - 1:0] carry;

    assign first  = operands[3 * group * WIDTH +: WIDTH];
    assign second = operands[(3 * group + 1) * WIDTH +: WIDTH];
    assign third  = operands[(3 * group + 2) * WIDTH +: WIDTH];
    assign sum    = first ^ second ^ third;
    assign carry  = WIDTH_OUT'({(first & second) | (first & third) | (second & third), 1'b0});

    assign results[group * WIDTH_OUT +: WIDTH_OUT]            = WIDTH_OUT'(sum);
    assign results[(GROUPS + group) * WIDTH_OUT +: WIDTH_OUT] = carry;
  end

  for (genvar word = 0; word < PASSED; word++) begin : g_pass
    assign results[(2 * GROUPS + word) * WIDTH_OUT +: WIDTH_OUT] =
      WIDTH_OUT'(operands[(3 * GROUPS + word) * WIDTH +: WIDTH]);
  end

endmodule
