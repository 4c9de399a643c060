// ============================================================================
// acq_detector.sv : best beam, threshold, peak and leading edge per window
// ============================================================================

module acq_detector #(
  parameter int BEAMS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  input  logic                        magnitude_valid,
  input  logic [6:0]                  magnitude_group,
  input  logic [3:0][BEAMS-1:0][14:0] magnitudes,
  input  logic [3:0][95:0]            magnitude_antennas,

  input  logic                        window_first,
  input  logic [15:0]                 window_index,
  input  logic [14:0]                 window_floor,
  input  logic [7:0]                  window_scale,
  input  logic [8:0]                  window_span,

  output logic                        finished,
  output logic                        finished_detect,
  output logic [8:0]                  finished_lead,
  output logic [8:0]                  finished_peak,
  output logic [3:0]                  finished_beam,
  output logic [95:0]                 finished_antenna,
  output logic [15:0]                 finished_window
);

  logic             current_first;
  logic [15:0]      current_index;
  logic [14:0]      current_floor;
  logic [7:0]       current_scale;
  logic [8:0]       current_span;
  logic [15:0]      search_index;
  logic [8:0]       search_span;
  logic             best_valid;
  logic [6:0]       best_group;
  logic [3:0][14:0] best_magnitudes;
  logic [3:0][3:0]  best_beams;
  logic [3:0][95:0] best_antennas;
  logic [14:0]      peak_magnitude;
  logic             compare_valid;
  logic [6:0]       compare_group;
  logic [3:0]       compare_flags;
  logic [18:0]      threshold;

  // --------------------------------------------------------------------------
  // Window parameters
  // --------------------------------------------------------------------------

  // Taken as the window's group 0 arrives, kept for the search after group 123
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_first <= 1'b0;
      current_index <= '0;
      current_floor <= '0;
      current_scale <= '0;
      current_span  <= '0;
    end else if (magnitude_valid && (magnitude_group == '0)) begin
      current_first <= window_first;
      current_index <= window_index;
      current_floor <= window_floor;
      current_scale <= window_scale;
      current_span  <= window_span;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_index <= '0;
      search_span  <= '0;
    end else if (magnitude_valid && (magnitude_group == 7'd123)) begin
      search_index <= current_index;
      search_span  <= current_span;
    end
  end

  // --------------------------------------------------------------------------
  // Stages
  // --------------------------------------------------------------------------

  acq_best_beam #(
    .BEAMS (BEAMS)
  ) u_best_beam (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .magnitude_valid    (magnitude_valid),
    .magnitude_group    (magnitude_group),
    .magnitudes         (magnitudes),
    .magnitude_antennas (magnitude_antennas),
    .best_valid         (best_valid),
    .best_group         (best_group),
    .best_magnitudes    (best_magnitudes),
    .best_beams         (best_beams),
    .best_antennas      (best_antennas)
  );

  acq_peak_tracker u_peak_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .best_valid      (best_valid),
    .best_group      (best_group),
    .best_magnitudes (best_magnitudes),
    .best_beams      (best_beams),
    .best_antennas   (best_antennas),
    .peak_magnitude  (peak_magnitude),
    .peak_phase      (finished_peak),
    .peak_beam       (finished_beam),
    .peak_antenna    (finished_antenna)
  );

  acq_threshold u_threshold (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (test_enable),
    .best_valid      (best_valid),
    .best_group      (best_group),
    .best_magnitudes (best_magnitudes),
    .window_first    (current_first),
    .window_floor    (current_floor),
    .window_scale    (current_scale),
    .compare_valid   (compare_valid),
    .compare_group   (compare_group),
    .compare_flags   (compare_flags),
    .threshold       (threshold)
  );

  acq_lead_search u_lead_search (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .compare_valid (compare_valid),
    .compare_group (compare_group),
    .compare_flags (compare_flags),
    .peak_phase    (finished_peak),
    .span          (search_span),
    .search_done   (finished),
    .lead          (finished_lead)
  );

  // --------------------------------------------------------------------------
  // Result fields
  // --------------------------------------------------------------------------

  // The peak is final as the last group is compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_detect <= 1'b0;
    end else if (compare_valid && (compare_group == 7'd123)) begin
      finished_detect <= 19'(peak_magnitude) >= threshold;
    end
  end

  assign finished_window = search_index;

endmodule
