// ============================================================================
// acq_flag_map.sv : flags of one window, shifted in and rotated out
// ============================================================================

module acq_flag_map (
  input  logic       clk,
  input  logic       even_enable,
  input  logic       odd_enable,
  input  logic       rotate,
  input  logic       test_enable,
  input  logic [3:0] flags,
  output logic [7:0] oldest
);

  logic [61:0][3:0] even_stage;
  logic [61:0][3:0] odd_stage;
  logic [61:0][3:0] even_next;
  logic [61:0][3:0] odd_next;

  // Even and odd groups in two rings, so a rotation moves two groups a cycle
  assign even_next = {even_stage[60:0], rotate ? even_stage[61] : flags};
  assign odd_next  = {odd_stage[60:0], rotate ? odd_stage[61] : flags};

  acq_gated_register #(
    .WIDTH (62 * 4)
  ) u_even (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (even_enable),
    .test_enable (test_enable),
    .d           (even_next),
    .q           (even_stage)
  );

  acq_gated_register #(
    .WIDTH (62 * 4)
  ) u_odd (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (odd_enable),
    .test_enable (test_enable),
    .d           (odd_next),
    .q           (odd_stage)
  );

  // After a window's 124 writes and r rotations: groups 2r and 2r+1
  assign oldest = {odd_stage[61], even_stage[61]};

endmodule
