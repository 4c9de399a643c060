// ============================================================================
// acq_best_beam.sv : best beam of each phase, lowest index on a tie
// ============================================================================

module acq_best_beam #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        magnitude_valid,
  input  logic [6:0]                  magnitude_group,
  input  logic [3:0][BEAMS-1:0][14:0] magnitudes,
  input  logic [3:0][95:0]            magnitude_antennas,
  output logic                        best_valid,
  output logic [6:0]                  best_group,
  output logic [3:0][14:0]            best_magnitudes,
  output logic [3:0][3:0]             best_beams,
  output logic [3:0][95:0]            best_antennas
);

  localparam int QUADS = (BEAMS + 3) / 4;

  logic                        quad_valid;
  logic [3:0][QUADS-1:0][14:0] quad_magnitude_next;
  logic [3:0][QUADS-1:0][3:0]  quad_beam_next;
  logic [6:0]                  quad_group;
  logic [3:0][95:0]            quad_antennas;
  logic [3:0][QUADS-1:0][14:0] quad_magnitudes;
  logic [3:0][QUADS-1:0][3:0]  quad_beams;
  logic [3:0][14:0]            best_magnitude_next;
  logic [3:0][3:0]             best_beam_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      best_valid <= 1'b0;
    end else begin
      quad_valid <= magnitude_valid;
      best_valid <= quad_valid;
    end
  end

  // Best of each group of four beams
  for (genvar lane = 0; lane < 4; lane++) begin : g_quad_lane
    for (genvar quad = 0; quad < QUADS; quad++) begin : g_quad
      localparam int COUNT = (BEAMS - 4 * quad < 4) ? BEAMS - 4 * quad : 4;

      logic [1:0] index;

      acq_first_max #(
        .COUNT (COUNT),
        .WIDTH (15)
      ) u_first_max (
        .values     (magnitudes[lane][4*quad +: COUNT]),
        .best_value (quad_magnitude_next[lane][quad]),
        .best_index (index)
      );

      assign quad_beam_next[lane][quad] = 4'(4 * quad) | {2'b00, index};
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * QUADS * 19)
  ) u_quad (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (magnitude_valid),
    .test_enable (test_enable),
    .d           ({magnitude_group, magnitude_antennas, quad_magnitude_next, quad_beam_next}),
    .q           ({quad_group, quad_antennas, quad_magnitudes, quad_beams})
  );

  // Best of the quads
  for (genvar lane = 0; lane < 4; lane++) begin : g_best_lane
    logic [1:0] index;

    acq_first_max #(
      .COUNT (QUADS),
      .WIDTH (15)
    ) u_first_max (
      .values     (quad_magnitudes[lane]),
      .best_value (best_magnitude_next[lane]),
      .best_index (index)
    );

    always_comb begin
      best_beam_next[lane] = quad_beams[lane][0];
      for (int quad = 1; quad < QUADS; quad++) begin
        if (index == 2'(quad)) begin
          best_beam_next[lane] = quad_beams[lane][quad];
        end
      end
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * 19)
  ) u_best (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (quad_valid),
    .test_enable (test_enable),
    .d           ({quad_group, quad_antennas, best_magnitude_next, best_beam_next}),
    .q           ({best_group, best_antennas, best_magnitudes, best_beams})
  );

endmodule
