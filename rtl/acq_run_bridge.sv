// ============================================================================
// acq_run_bridge.sv : sample-side run enable and acknowledge
// ============================================================================

module acq_run_bridge (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run_request,
  output logic [3:0] sample_run,
  output logic       run_acknowledge
);

  logic request_sync;
  logic run_enable;

  acq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_request),
    .q     (request_sync)
  );

  // One flop per partition, so all four FIFOs write the same beats
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable      <= 1'b0;
      sample_run      <= '0;
      run_acknowledge <= 1'b0;
    end else begin
      run_enable      <= request_sync;
      sample_run      <= {4{run_enable}};
      run_acknowledge <= sample_run[0];
    end
  end

endmodule
