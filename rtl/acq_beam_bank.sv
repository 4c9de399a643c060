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

  // Register widths
  localparam int SUM_WIDTH     = 26 * diagonal_count();
  localparam int SUM_BITS      = (SUM_WIDTH > 0) ? SUM_WIDTH : 1;
  localparam int INPUT_WIDTH   = 7 + 4 * 96 + 4 * SUM_WIDTH;
  localparam int PARTIAL_WIDTH = partial_offset(BASES, 0);

  logic                             input_valid;
  logic                             partial_valid;
  logic [3:0][95:0]                 stream_lanes;
  logic [3:0][SUM_BITS-1:0]         stream_sums;
  logic [INPUT_WIDTH-1:0]           input_next;
  logic [INPUT_WIDTH-1:0]           input_state;
  logic [6:0]                       input_group;
  logic [3:0][95:0]                 input_lanes;
  logic [3:0][SUM_BITS-1:0]         input_sums;
  logic [3:0][PARTIAL_WIDTH-1:0]    partial_next;
  logic [6:0]                       partial_group;
  logic [3:0][95:0]                 partial_lanes;
  logic [3:0][PARTIAL_WIDTH-1:0]    partial_sums;
  logic [3:0][BEAMS-1:0][15:0]      real_next;
  logic [3:0][BEAMS-1:0][15:0]      imag_next;

  function automatic logic [15:0] rounded(input logic signed [23:0] value);
    return 16'((value + 24'sd128) >>> 8);
  endfunction

  // --------------------------------------------------------------------------
  // Weight properties
  // --------------------------------------------------------------------------

  function automatic bit diagonal(input int base, input int antenna);
    int cosine;
    int sine;

    cosine = int'(acq_beam_weights::cos_weight(BEAMS, (base * antenna) % BEAMS));
    sine   = int'(acq_beam_weights::sin_weight(BEAMS, (base * antenna) % BEAMS));
    return (cosine != 0) && ((cosine == sine) || (cosine == -sine));
  endfunction

  // Antennas with a diagonal weight in some base, and their order among them
  function automatic bit summed(input int antenna);
    bit found;

    found = 1'b0;
    for (int base = 0; base < BASES; base++) begin
      found = found || diagonal(base, antenna);
    end
    return found;
  endfunction

  function automatic int diagonal_count();
    int count;

    count = 0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (summed(antenna)) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  function automatic int sum_slot(input int antenna);
    int slot;

    slot = 0;
    for (int earlier = 0; earlier < antenna; earlier++) begin
      if (summed(earlier)) begin
        slot = slot + 1;
      end
    end
    return slot;
  endfunction

  // Low bits that both weights of a pair's antennas leave at zero, up to the
  // eight that the rounding drops
  function automatic int pair_zeros(input int base, input int pair);
    int       zeros;
    bit [9:0] weight;

    zeros = 8;
    for (int antenna = pair; antenna < 4; antenna = antenna + 2) begin
      for (int part = 0; part < 2; part++) begin
        if (part == 0) begin
          weight = acq_beam_weights::cos_weight(BEAMS, (base * antenna) % BEAMS);
        end else begin
          weight = acq_beam_weights::sin_weight(BEAMS, (base * antenna) % BEAMS);
        end
        for (int position = 7; position >= 0; position--) begin
          if (weight[position] && (position < zeros)) begin
            zeros = position;
          end
        end
      end
    end
    return zeros;
  endfunction

  // Each term holds its real and imaginary parts above the zero bits
  function automatic int partial_offset(input int base, input int term);
    int offset;

    offset = 0;
    for (int earlier = 0; earlier < BASES * TERMS; earlier++) begin
      if (earlier < base * TERMS + term) begin
        offset = offset + 2 * (22 - pair_zeros(earlier / TERMS, earlier % 2));
      end
    end
    return offset;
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

  assign input_next[INPUT_WIDTH-1 -: 391] = {stream_group, stream_lanes};
  assign {input_group, input_lanes}       = input_state[INPUT_WIDTH-1 -: 391];

  // I + Q and Q - I of antennas with diagonal weights, added here because
  // this stage carries no other logic
  if (SUM_WIDTH > 0) begin : g_sums
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
        if (summed(antenna)) begin : g_summed
          logic signed [12:0] in_phase;
          logic signed [12:0] quadrature;

          assign in_phase   = 13'(signed'(stream_lanes[lane][24*antenna +: 12]));
          assign quadrature = 13'(signed'(stream_lanes[lane][24*antenna+12 +: 12]));

          assign stream_sums[lane][26*sum_slot(antenna) +: 26] = {in_phase + quadrature, quadrature - in_phase};
        end
      end
    end

    assign input_next[4*SUM_WIDTH-1:0] = stream_sums;
    assign input_sums                  = input_state[4*SUM_WIDTH-1:0];
  end else begin : g_no_sums
    assign stream_sums = '0;
    assign input_sums  = '0;
  end

  acq_gated_register #(
    .WIDTH (INPUT_WIDTH)
  ) u_input (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (stream_valid),
    .test_enable (test_enable),
    .d           (input_next),
    .q           (input_state)
  );

  // --------------------------------------------------------------------------
  // R+7: turned antennas, summed in pairs (0, 2) and (1, 3)
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_partial
    logic signed [21:0] in_phase   [4];
    logic signed [21:0] quadrature [4];
    logic signed [21:0] sum        [4];
    logic signed [21:0] difference [4];

    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_antenna
      assign in_phase[antenna]   = 22'(signed'(input_lanes[lane][24*antenna +: 12]));
      assign quadrature[antenna] = 22'(signed'(input_lanes[lane][24*antenna+12 +: 12]));

      if (summed(antenna)) begin : g_summed
        assign sum[antenna]        = 22'(signed'(input_sums[lane][26*sum_slot(antenna)+13 +: 13]));
        assign difference[antenna] = 22'(signed'(input_sums[lane][26*sum_slot(antenna) +: 13]));
      end else begin : g_plain
        assign sum[antenna]        = '0;
        assign difference[antenna] = '0;
      end
    end

    for (genvar base = 0; base < BASES; base++) begin : g_base
      logic signed [21:0] turned_real [4];
      logic signed [21:0] turned_imag [4];
      logic signed [21:0] term_real   [TERMS];
      logic signed [21:0] term_imag   [TERMS];

      // Re = C I + S Q, Im = C Q - S I
      for (genvar antenna = 0; antenna < 4; antenna++) begin : g_turn
        localparam int INDEX = (base * antenna) % BEAMS;
        localparam logic signed [21:0] COS = 22'(acq_beam_weights::cos_weight(BEAMS, INDEX));
        localparam logic signed [21:0] SIN = 22'(acq_beam_weights::sin_weight(BEAMS, INDEX));

        // Weights of equal size need one product a part
        if ((COS == SIN) && (COS != '0)) begin : g_diagonal
          assign turned_real[antenna] = COS * sum[antenna];
          assign turned_imag[antenna] = COS * difference[antenna];
        end else if ((COS == -SIN) && (COS != '0)) begin : g_cross
          assign turned_real[antenna] = -COS * difference[antenna];
          assign turned_imag[antenna] = COS * sum[antenna];
        end else begin : g_general
          assign turned_real[antenna] = COS * in_phase[antenna] + SIN * quadrature[antenna];
          assign turned_imag[antenna] = COS * quadrature[antenna] - SIN * in_phase[antenna];
        end
      end

      assign term_real[0] = turned_real[0] + turned_real[2];
      assign term_imag[0] = turned_imag[0] + turned_imag[2];
      assign term_real[1] = turned_real[1] + turned_real[3];
      assign term_imag[1] = turned_imag[1] + turned_imag[3];

      if (RADIX == 4) begin : g_difference
        assign term_real[2] = turned_real[0] - turned_real[2];
        assign term_imag[2] = turned_imag[0] - turned_imag[2];
        assign term_real[3] = turned_real[1] - turned_real[3];
        assign term_imag[3] = turned_imag[1] - turned_imag[3];
      end

      // Bits that the weights keep at zero are not stored
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        localparam int ZEROS  = pair_zeros(base, term % 2);
        localparam int OFFSET = partial_offset(base, term);

        assign partial_next[lane][OFFSET +: 2*(22-ZEROS)] = {term_real[term][21:ZEROS], term_imag[term][21:ZEROS]};
      end
    end
  end

  acq_gated_register #(
    .WIDTH (7 + 4 * 96 + 4 * PARTIAL_WIDTH)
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
    logic signed [23:0] stored_real [BASES][TERMS];
    logic signed [23:0] stored_imag [BASES][TERMS];

    for (genvar base = 0; base < BASES; base++) begin : g_base
      for (genvar term = 0; term < TERMS; term++) begin : g_term
        localparam int ZEROS  = pair_zeros(base, term % 2);
        localparam int OFFSET = partial_offset(base, term);
        localparam int WIDTH  = 22 - ZEROS;

        logic [WIDTH-1:0] stored_upper_real;
        logic [WIDTH-1:0] stored_upper_imag;

        assign {stored_upper_real, stored_upper_imag} = partial_sums[lane][OFFSET +: 2*WIDTH];

        assign stored_real[base][term] = 24'(signed'(stored_upper_real)) <<< ZEROS;
        assign stored_imag[base][term] = 24'(signed'(stored_upper_imag)) <<< ZEROS;
      end
    end

    for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
      localparam int BASE = beam % BASES;
      localparam int TURN = beam / BASES;

      logic signed [23:0] even_real;
      logic signed [23:0] even_imag;
      logic signed [23:0] odd_real;
      logic signed [23:0] odd_imag;

      // Pair sums for TURN 0 and 2, pair differences for TURN 1 and 3
      if (TURN % 2 == 0) begin : g_sums
        assign even_real = stored_real[BASE][0];
        assign even_imag = stored_imag[BASE][0];
        assign odd_real  = stored_real[BASE][1];
        assign odd_imag  = stored_imag[BASE][1];
      end else begin : g_differences
        assign even_real = stored_real[BASE][TERMS-2];
        assign even_imag = stored_imag[BASE][TERMS-2];
        assign odd_real  = stored_real[BASE][TERMS-1];
        assign odd_imag  = stored_imag[BASE][TERMS-1];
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
