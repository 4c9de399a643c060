// ============================================================================
// acq_peak_tracker.sv : first largest phase of a window and its values
// ============================================================================

module acq_peak_tracker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             best_valid,
  input  logic [6:0]       best_group,
  input  logic [3:0][14:0] best_magnitudes,
  input  logic [3:0][3:0]  best_beams,
  input  logic [3:0][95:0] best_antennas,
  output logic [14:0]      peak_magnitude,
  output logic [8:0]       peak_phase,
  output logic [3:0]       peak_beam,
  output logic [95:0]      peak_antenna
);

  localparam int WIDTH = 15 + 9 + 4 + 96;

  logic             candidate_valid;
  logic             candidate_last;
  logic [14:0]      lane_magnitude;
  logic [1:0]       lane;
  logic [6:0]       candidate_group;
  logic [1:0]       candidate_lane;
  logic [14:0]      candidate_magnitude;
  logic [3:0]       candidate_beam;
  logic [95:0]      candidate_antenna;
  logic [14:0]      running_magnitude;
  logic [WIDTH-1:0] running;
  logic             take;
  logic [WIDTH-1:0] running_next;

  // First lane with the largest magnitude in the group
  acq_first_max #(
    .COUNT (4),
    .WIDTH (15)
  ) u_lane (
    .values     (best_magnitudes),
    .best_value (lane_magnitude),
    .best_index (lane)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      candidate_valid <= best_valid;
      candidate_last  <= best_valid && (best_group == 7'd123);
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 2 + 15 + 4 + 96)
  ) u_candidate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (best_valid),
    .test_enable (test_enable),
    .d           ({best_group, lane, lane_magnitude, best_beams[lane], best_antennas[lane]}),
    .q           ({candidate_group, candidate_lane, candidate_magnitude, candidate_beam, candidate_antenna})
  );

  // Group 0 starts a window; later groups replace only when strictly larger
  assign running_magnitude = running[WIDTH-1 -: 15];
  assign take              = (candidate_group == '0) || (candidate_magnitude > running_magnitude);
  assign running_next      = take ? {candidate_magnitude, candidate_group, candidate_lane, candidate_beam, candidate_antenna}
                                  : running;

  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_running (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (candidate_valid),
    .test_enable (test_enable),
    .d           (running_next),
    .q           (running)
  );

  // Held for the search and the result after the window's last group
  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_peak (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (candidate_last),
    .test_enable (test_enable),
    .d           (running_next),
    .q           ({peak_magnitude, peak_phase, peak_beam, peak_antenna})
  );

endmodule
