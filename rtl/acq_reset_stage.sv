// ============================================================================
// acq_reset_stage.sv : reset retiming flop with shift-mode override
// ============================================================================

module acq_reset_stage (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic reset_input_n;
  logic reset_stage_n;

  // Chain data reaches the reset pins in shift mode, so scan_mode holds both
  // this flop's reset and the reset it drives inactive.
  assign reset_input_n = rst_n_in | scan_mode;

  always_ff @(posedge clk or negedge reset_input_n) begin
    if (!reset_input_n) begin
      reset_stage_n <= 1'b0;
    end else begin
      reset_stage_n <= 1'b1;
    end
  end

  assign rst_n_out = reset_stage_n | scan_mode;

endmodule
