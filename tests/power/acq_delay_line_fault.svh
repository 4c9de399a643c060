// ============================================================================
// acq_delay_line_fault.svh : tap fault for the delay line check
// ============================================================================

  // Tap FAULT_TAP shows the beat before its own in the cycle after a shift
  // that ends a one-cycle stall
  localparam int FAULT_TAP = 17;

  logic [1:0]  fault_history;
  logic        fault_active;
  logic [23:0] fault_beat;

  always_ff @(posedge clk) begin
    fault_history <= {fault_history[0], shift};
    fault_active  <= shift && !fault_history[0] && fault_history[1];
    if (shift) begin
      fault_beat <= taps_intact[24 * FAULT_TAP +: 24];
    end
  end

  always_comb begin
    taps = taps_intact;
    if (fault_active) begin
      taps[24 * FAULT_TAP +: 24] = fault_beat;
    end
  end
