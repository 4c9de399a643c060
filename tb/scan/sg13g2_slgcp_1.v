// ============================================================================
// sg13g2_slgcp_1.v : clock gate model beside the Liberty cell models
// ============================================================================

// The cell models made from Liberty leave the clock gate out, since its
// latch has no function there. Only the logic is modelled, with no delay.
module sg13g2_slgcp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable;

  // Latch open while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
