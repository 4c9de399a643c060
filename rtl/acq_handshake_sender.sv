// ============================================================================
// acq_handshake_sender.sv : request side of a four-phase crossing
// ============================================================================

module acq_handshake_sender (
  input  logic clk,
  input  logic rst_n,
  input  logic send,
  input  logic acknowledge,
  output logic load,
  output logic request,
  output logic busy
);

  logic acknowledge_sync;

  acq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign busy = request | acknowledge_sync;

  // Load the held data, then raise the request a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load    <= 1'b0;
      request <= 1'b0;
    end else begin
      load <= send & ~busy & ~load;
      if (load) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

endmodule
