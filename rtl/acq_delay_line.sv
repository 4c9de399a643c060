// ============================================================================
// acq_delay_line.sv : beat delay line with matched filter taps
// ============================================================================

module acq_delay_line (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         shift,
  input  logic [23:0]  head_data,
  output logic [743:0] taps
);

  localparam int LENGTH  = 121;
  localparam int TAPS    = 31;
  localparam int SPACING = 4;

  logic        shift_clk;
  logic [23:0] beat [LENGTH];

  acq_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  // Beat 0 is the newest
  always_ff @(posedge shift_clk) begin
    beat[0] <= head_data;
    for (int index = 1; index < LENGTH; index++) begin
      beat[index] <= beat[index - 1];
    end
  end

  // Tap 0 is the oldest beat
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    assign taps[24 * tap +: 24] = beat[LENGTH - 1 - SPACING * tap];
  end

endmodule
