// ============================================================================
// acq_code_copy.sv : code mask copy beside one partition
// ============================================================================

module acq_code_copy (
  input  logic        clk,
  input  logic        load,
  input  logic        test_enable,
  input  logic [30:0] code_pos_in,
  input  logic [30:0] code_neg_in,
  output logic [30:0] code_pos,
  output logic [30:0] code_neg
);

  // The masks change only when acquisition starts, and the fill symbol
  // after every start hides the cycles that the copy adds
  acq_gated_register #(
    .WIDTH (62)
  ) u_masks (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (load),
    .test_enable (test_enable),
    .d           ({code_neg_in, code_pos_in}),
    .q           ({code_neg, code_pos})
  );

endmodule
