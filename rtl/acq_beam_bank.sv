// ============================================================================
// acq_beam_bank.sv : steering weights and beam sums
// ============================================================================

module acq_beam_bank #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        stream_valid,
  input  logic [6:0]                  stream_group,
  input  logic [3:0][95:0]            stream_data,
  output logic                        beam_valid,
  output logic [6:0]                  beam_group,
  output logic [3:0][BEAMS-1:0][15:0] beam_real,
  output logic [3:0][BEAMS-1:0][15:0] beam_imag,
  output logic [3:0][95:0]            beam_antennas
);

  // Beams b and b + k BEAMS/RADIX differ only by quarter or half turns of the
  // antennas, so RADIX beams share one set of turned antenna values
  localparam int RADIX = (BEAMS % 4 == 0) ? 4 : ((BEAMS % 2 == 0) ? 2 : 1);
  localparam int BASES = BEAMS / RADIX;
  localparam int TERMS = (RADIX == 4) ? 4 : 2;

  logic                                    input_valid;
  logic                                    partial_valid;
  logic [3:0][95:0]                        stream_lanes;
  logic [6:0]                              input_group;
  logic [3:0][95:0]                        input_lanes;
  logic [3:0][BASES-1:0][TERMS-1:0][43:0]  partial_next;
  logic [6:0]                              partial_group;
  logic [3:0][95:0]                        partial_lanes;
  logic [3:0][BASES-1:0][TERMS-1:0][43:0]  partial_sums;
  logic [3:0][BEAMS-1:0][15:0]             real_next;
  logic [3:0][BEAMS-1:0][15:0]             imag_next;

  function automatic logic [15:0] rounded(input logic signed [23:0] value);
    return 16'((value + 24'sd128) >>> 8);
  endfunction

  // --------------------------------------------------------------------------
  // Stage valid flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid   <= 1'b0;
      partial_valid <= 1'b0;
      beam_valid    <= 1'b0;
    end else begin
      input_valid   <= stream_valid;
      partial_valid <= input_valid;
      beam_valid    <= partial_valid;
    end
  end

  // --------------------------------------------------------------------------
  // R+6: input register, lane k holds antenna m in [24m+23:24m]
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_order
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign stream_lanes[lane][24*antenna +: 24] = stream_data[antenna][24*lane +: 24];
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96)
  ) u_input (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (stream_valid),
    .test_enable (test_enable),
    .d           ({stream_group, stream_lanes}),
    .q           ({input_group, input_lanes})
  );

  // --------------------------------------------------------------------------
  // R+7: turned antennas, summed in pairs (0, 2) and (1, 3)
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_partial
    logic signed [21:0] in_phase   [4];
    logic signed [21:0] quadrature [4];

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign in_phase[antenna]   = 22'(signed'(input_lanes[lane][24*antenna +: 12]));
      assign quadrature[antenna] = 22'(signed'(input_lanes[lane][24*antenna+12 +: 12]));
    end

    for (genvar base = 0; base < BASES; base++) begin : g_base
      logic signed [21:0] turned_real [4];
      logic signed [21:0] turned_imag [4];

      // Re = C I + S Q, Im = C Q - S I
      for (genvar antenna = 0; antenna < 4; antenna++) begin : g_turn
        localparam int INDEX = (base * antenna) % BEAMS;
        localparam logic signed [21:0] COS = 22'(acq_beam_weights::cos_weight(BEAMS, INDEX));
        localparam logic signed [21:0] SIN = 22'(acq_beam_weights::sin_weight(BEAMS, INDEX));

        // Weights of equal size need one product a part
        if ((COS == SIN) && (COS != '0)) begin : g_diagonal
          assign turned_real[antenna] = COS * (in_phase[antenna] + quadrature[antenna]);
          assign turned_imag[antenna] = COS * (quadrature[antenna] - in_phase[antenna]);
        end else if ((COS == -SIN) && (COS != '0)) begin : g_cross
          assign turned_real[antenna] = COS * (in_phase[antenna] - quadrature[antenna]);
          assign turned_imag[antenna] = COS * (quadrature[antenna] + in_phase[antenna]);
        end else begin : g_general
          assign turned_real[antenna] = COS * in_phase[antenna] + SIN * quadrature[antenna];
          assign turned_imag[antenna] = COS * quadrature[antenna] - SIN * in_phase[antenna];
        end
      end

      assign partial_next[lane][base][0] = {22'(turned_real[0] + turned_real[2]), 22'(turned_imag[0] + turned_imag[2])};
      assign partial_next[lane][base][1] = {22'(turned_real[1] + turned_real[3]), 22'(turned_imag[1] + turned_imag[3])};

      if (RADIX == 4) begin : g_difference
        assign partial_next[lane][base][2] = {22'(turned_real[0] - turned_real[2]), 22'(turned_imag[0] - turned_imag[2])};
        assign partial_next[lane][base][3] = {22'(turned_real[1] - turned_real[3]), 22'(turned_imag[1] - turned_imag[3])};
      end
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * BASES * TERMS * 44)
  ) u_partial (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (input_valid),
    .test_enable (test_enable),
    .d           ({input_group, input_lanes, partial_next}),
    .q           ({partial_group, partial_lanes, partial_sums})
  );

  // --------------------------------------------------------------------------
  // R+8: beam sums, rounded by (x + 128) >>> 8
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_sum
    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
      localparam int BASE = beam % BASES;
      localparam int TURN = beam / BASES;

      logic signed [23:0] even_real;
      logic signed [23:0] even_imag;
      logic signed [23:0] odd_real;
      logic signed [23:0] odd_imag;

      // Pair sums for TURN 0 and 2, pair differences for TURN 1 and 3
      if (TURN % 2 == 0) begin : g_sums
        assign even_real = 24'(signed'(partial_sums[lane][BASE][0][43:22]));
        assign even_imag = 24'(signed'(partial_sums[lane][BASE][0][21:0]));
        assign odd_real  = 24'(signed'(partial_sums[lane][BASE][1][43:22]));
        assign odd_imag  = 24'(signed'(partial_sums[lane][BASE][1][21:0]));
      end else begin : g_differences
        assign even_real = 24'(signed'(partial_sums[lane][BASE][TERMS-2][43:22]));
        assign even_imag = 24'(signed'(partial_sums[lane][BASE][TERMS-2][21:0]));
        assign odd_real  = 24'(signed'(partial_sums[lane][BASE][TERMS-1][43:22]));
        assign odd_imag  = 24'(signed'(partial_sums[lane][BASE][TERMS-1][21:0]));
      end

      // Odd antennas turned by 1, -j, -1 or j
      if (TURN == 0) begin : g_turn0
        assign real_next[lane][beam] = rounded(even_real + odd_real);
        assign imag_next[lane][beam] = rounded(even_imag + odd_imag);
      end else if ((TURN == 1) && (RADIX == 4)) begin : g_turn1
        assign real_next[lane][beam] = rounded(even_real + odd_imag);
        assign imag_next[lane][beam] = rounded(even_imag - odd_real);
      end else if (TURN == 3) begin : g_turn3
        assign real_next[lane][beam] = rounded(even_real - odd_imag);
        assign imag_next[lane][beam] = rounded(even_imag + odd_real);
      end else begin : g_turn2
        assign real_next[lane][beam] = rounded(even_real - odd_real);
        assign imag_next[lane][beam] = rounded(even_imag - odd_imag);
      end
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 2 * 4 * BEAMS * 16)
  ) u_beam (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (partial_valid),
    .test_enable (test_enable),
    .d           ({partial_group, partial_lanes, real_next, imag_next}),
    .q           ({beam_group, beam_antennas, beam_real, beam_imag})
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // The shared turns need a weight table with these symmetries
  initial begin
    for (int index = 0; index < BEAMS; index++) begin
      logic signed [9:0] cosine;
      logic signed [9:0] sine;
      logic signed [9:0] turned_cosine;
      logic signed [9:0] turned_sine;

      cosine        = acq_beam_weights::cos_weight(BEAMS, index);
      sine          = acq_beam_weights::sin_weight(BEAMS, index);
      turned_cosine = acq_beam_weights::cos_weight(BEAMS, (index + BASES) % BEAMS);
      turned_sine   = acq_beam_weights::sin_weight(BEAMS, (index + BASES) % BEAMS);
      if (RADIX == 4) begin
        assert ((turned_cosine == -sine) && (turned_sine == cosine));
      end
      if (RADIX == 2) begin
        assert ((turned_cosine == -cosine) && (turned_sine == -sine));
      end
    end
  end

  // Groups arrive in order, a new window from group 0
  always_ff @(posedge clk) begin
    if (rst_n && stream_valid) begin
      assert (stream_group <= 7'd123);
      assert ((stream_group == '0) || (stream_group == input_group + 7'd1));
    end
  end

endmodule
