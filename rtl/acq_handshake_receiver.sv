// ============================================================================
// acq_handshake_receiver.sv : acknowledge side of a four-phase crossing
// ============================================================================

module acq_handshake_receiver (
  input  logic clk,
  input  logic rst_n,
  input  logic request,
  output logic capture,
  output logic acknowledge
);

  logic request_sync;

  acq_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // One capture per request, acknowledged a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture     <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      capture     <= request_sync & ~acknowledge & ~capture;
      acknowledge <= capture | (acknowledge & request_sync);
    end
  end

endmodule
