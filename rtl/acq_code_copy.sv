// ============================================================================
// acq_code_copy.sv : code mask copy beside one partition
// ============================================================================

module acq_code_copy (
  input  logic        clk,
  input  logic [30:0] code_pos_in,
  input  logic [30:0] code_neg_in,
  output logic [30:0] code_pos,
  output logic [30:0] code_neg
);

  // The masks change only when acquisition starts, and the first symbol
  // after a start is a fill symbol, so the extra cycle is never seen
  always_ff @(posedge clk) begin
    code_pos <= code_pos_in;
    code_neg <= code_neg_in;
  end

endmodule
