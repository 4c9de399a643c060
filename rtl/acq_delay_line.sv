// ============================================================================
// acq_delay_line.sv : beat delay line with matched filter taps
// ============================================================================

module acq_delay_line (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         shift,
  input  logic [23:0]  head_data,
  output logic [743:0] taps
);

  localparam int LENGTH   = 121;
  localparam int TAPS     = 31;
  localparam int SPACING  = 4;
  localparam int SEGMENTS = (LENGTH - 1) / SPACING;

  logic        shift_clk;
  logic [3:0]  slot_enable;
  logic [3:0]  slot_clk;
  logic [1:0]  newest_slot;
  logic [1:0]  write_slot;
  logic [23:0] oldest;

  logic [SPACING-1:0][SEGMENTS-1:0][23:0] stored;

  acq_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (test_enable),
    .gated_clk   (shift_clk)
  );

  // Slot order
  // Beats stay where they are written, and each shift writes one slot of
  // every segment. The slots are taken in the order 0, 1, 3, 2 so that one
  // select bit of the taps changes per shift.
  assign write_slot = {newest_slot[0], ~newest_slot[1]};

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_slot <= 2'd2;
    end else begin
      newest_slot <= write_slot;
    end
  end

  // Segments
  // Segment j holds beats 4j to 4j+3, and stored[s][j] is its slot s, which
  // takes slot s of the segment before it.
  for (genvar slot = 0; slot < SPACING; slot++) begin : g_slot
    logic [SEGMENTS-1:0][23:0] beat;

    assign slot_enable[slot] = shift && write_slot == 2'(slot);

    acq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_enable[slot]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      beat[0] <= head_data;
      for (int index = 1; index < SEGMENTS; index++) begin
        beat[index] <= beat[index - 1];
      end
    end

    assign stored[slot] = beat;
  end

  // Beat 120 takes the beat that the write replaces in the last segment
  always_ff @(posedge shift_clk) begin
    case (write_slot)
      2'd0:    oldest <= stored[0][SEGMENTS - 1];
      2'd1:    oldest <= stored[1][SEGMENTS - 1];
      2'd3:    oldest <= stored[3][SEGMENTS - 1];
      default: oldest <= stored[2][SEGMENTS - 1];
    endcase
  end

  // Taps
  // Tap 0 is the oldest beat; tap t is the newest beat of segment 30 - t.
  assign taps[23:0] = oldest;

  for (genvar tap = 1; tap < TAPS; tap++) begin : g_tap
    logic [23:0] newest;

    always_comb begin
      case (newest_slot)
        2'd0:    newest = stored[0][SEGMENTS - tap];
        2'd1:    newest = stored[1][SEGMENTS - tap];
        2'd3:    newest = stored[3][SEGMENTS - tap];
        default: newest = stored[2][SEGMENTS - tap];
      endcase
    end

    assign taps[24 * tap +: 24] = newest;
  end

endmodule
