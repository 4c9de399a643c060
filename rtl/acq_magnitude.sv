// ============================================================================
// acq_magnitude.sv : beam magnitude, larger plus half the smaller
// ============================================================================

module acq_magnitude #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        beam_valid,
  input  logic [6:0]                  beam_group,
  input  logic [3:0][BEAMS-1:0][15:0] beam_real,
  input  logic [3:0][BEAMS-1:0][15:0] beam_imag,
  input  logic [3:0][95:0]            beam_antennas,
  output logic                        magnitude_valid,
  output logic [6:0]                  magnitude_group,
  output logic [3:0][BEAMS-1:0][14:0] magnitudes,
  output logic [3:0][95:0]            magnitude_antennas
);

  logic                        order_valid;
  logic [3:0][BEAMS-1:0][14:0] larger_next;
  logic [3:0][BEAMS-1:0][13:0] half_smaller_next;
  logic [6:0]                  order_group;
  logic [3:0][95:0]            order_antennas;
  logic [3:0][BEAMS-1:0][14:0] larger;
  logic [3:0][BEAMS-1:0][13:0] half_smaller;
  logic [3:0][BEAMS-1:0][14:0] magnitude_next;

  // Beam sums stay below 2^14 in size, so the absolute value fits 15 bits
  function automatic logic [14:0] absolute(input logic [15:0] value);
    return value[15] ? 15'(-value) : value[14:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_valid     <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      order_valid     <= beam_valid;
      magnitude_valid <= order_valid;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
      logic [14:0] real_size;
      logic [14:0] imag_size;
      logic        real_larger;

      // R+9: larger and half the smaller
      assign real_size   = absolute(beam_real[lane][beam]);
      assign imag_size   = absolute(beam_imag[lane][beam]);
      assign real_larger = real_size >= imag_size;

      assign larger_next[lane][beam]       = real_larger ? real_size : imag_size;
      assign half_smaller_next[lane][beam] = real_larger ? imag_size[14:1] : real_size[14:1];

      // R+10: magnitude
      assign magnitude_next[lane][beam] = larger[lane][beam] + 15'(half_smaller[lane][beam]);
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * BEAMS * 29)
  ) u_order (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (beam_valid),
    .test_enable (test_enable),
    .d           ({beam_group, beam_antennas, larger_next, half_smaller_next}),
    .q           ({order_group, order_antennas, larger, half_smaller})
  );

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * BEAMS * 15)
  ) u_magnitude (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (order_valid),
    .test_enable (test_enable),
    .d           ({order_group, order_antennas, magnitude_next}),
    .q           ({magnitude_group, magnitude_antennas, magnitudes})
  );

endmodule
