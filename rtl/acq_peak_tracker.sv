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

  logic             pair_valid;
  logic             pair_last;
  logic [6:0]       pair_group;
  logic [1:0]       upper_larger;
  logic [1:0][14:0] pair_magnitude_next;
  logic [1:0][1:0]  pair_lane_next;
  logic [1:0][14:0] pair_magnitude;
  logic [1:0][1:0]  pair_lane;
  logic [1:0][3:0]  pair_beam;
  logic [1:0][95:0] pair_antenna;
  logic             final_upper;
  logic             candidate_valid;
  logic             candidate_last;
  logic [6:0]       candidate_group;
  logic [1:0]       candidate_lane;
  logic [14:0]      candidate_magnitude;
  logic [3:0]       candidate_beam;
  logic [95:0]      candidate_antenna;
  logic [14:0]      running_magnitude;
  logic [WIDTH-1:0] running;
  logic             take;
  logic             peak_capture;
  logic [WIDTH-1:0] running_next;

  // Lane pairs: the upper lane wins only when strictly larger
  // The choice among the four lanes takes two registered steps, because the
  // selected lane steers 100 bits of beam and antenna values.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    assign upper_larger[pair]        = best_magnitudes[2*pair+1] > best_magnitudes[2*pair];
    assign pair_magnitude_next[pair] = upper_larger[pair] ? best_magnitudes[2*pair+1] : best_magnitudes[2*pair];
    assign pair_lane_next[pair]      = upper_larger[pair] ? 2'(2 * pair + 1) : 2'(2 * pair);

    acq_gated_register #(
      .WIDTH (15 + 2 + 4 + 96)
    ) u_pair (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (best_valid),
      .test_enable (test_enable),
      .d           ({pair_magnitude_next[pair], pair_lane_next[pair],
                     best_beams[pair_lane_next[pair]], best_antennas[pair_lane_next[pair]]}),
      .q           ({pair_magnitude[pair], pair_lane[pair], pair_beam[pair], pair_antenna[pair]})
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_last  <= 1'b0;
    end else begin
      pair_valid <= best_valid;
      pair_last  <= best_valid && (best_group == 7'd123);
    end
  end

  always_ff @(posedge clk) begin
    if (best_valid) begin
      pair_group <= best_group;
    end
  end

  // First lane with the largest magnitude in the group
  assign final_upper = pair_magnitude[1] > pair_magnitude[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate_last  <= 1'b0;
    end else begin
      candidate_valid <= pair_valid;
      candidate_last  <= pair_last;
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 2 + 15 + 4 + 96)
  ) u_candidate (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (pair_valid),
    .test_enable (test_enable),
    .d           (final_upper ? {pair_group, pair_lane[1], pair_magnitude[1], pair_beam[1], pair_antenna[1]}
                              : {pair_group, pair_lane[0], pair_magnitude[0], pair_beam[0], pair_antenna[0]}),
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
  // Copied from the running register in the cycle after the last group, so
  // the compare's select drives one register bank only.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_capture <= 1'b0;
    end else begin
      peak_capture <= candidate_last;
    end
  end

  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_peak (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (peak_capture),
    .test_enable (test_enable),
    .d           (running),
    .q           ({peak_magnitude, peak_phase, peak_beam, peak_antenna})
  );

endmodule
