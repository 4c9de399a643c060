// ============================================================================
// acq_threshold.sv : window sum, threshold and above-threshold flags
// ============================================================================

module acq_threshold (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             best_valid,
  input  logic [6:0]       best_group,
  input  logic [3:0][14:0] best_magnitudes,
  input  logic             window_first,
  input  logic [14:0]      window_floor,
  input  logic [7:0]       window_scale,
  output logic             compare_valid,
  output logic [6:0]       compare_group,
  output logic [3:0]       compare_flags,
  output logic [18:0]      threshold
);

  // Windows follow back to back, so a window's group 0 can come one cycle
  // after the last group of the one before. The magnitudes wait as many
  // stages as the threshold takes to form: group sum, window sum, product
  // and maximum.
  localparam int DEPTH = 4;

  logic                      sum_valid;
  logic                      sum_first;
  logic                      sum_last;
  logic [16:0]               group_sum_next;
  logic [16:0]               group_sum;
  logic [23:0]               window_sum_next;
  logic [23:0]               window_sum;
  logic [23:0]               previous_sum;
  logic [18:0]               scaled;
  logic [18:0]               threshold_next;
  logic [DEPTH:1]            stage_valid;
  logic [DEPTH:1][6:0]       stage_group;
  logic [DEPTH:1][3:0][14:0] stage_magnitudes;

  // --------------------------------------------------------------------------
  // Window sum
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last  <= 1'b0;
    end else begin
      sum_valid <= best_valid;
      sum_first <= best_valid && (best_group == '0);
      sum_last  <= best_valid && (best_group == 7'd123);
    end
  end

  assign group_sum_next = 17'(best_magnitudes[0]) + 17'(best_magnitudes[1])
                        + 17'(best_magnitudes[2]) + 17'(best_magnitudes[3]);

  acq_gated_register #(
    .WIDTH (17)
  ) u_group_sum (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (best_valid),
    .test_enable (test_enable),
    .d           (group_sum_next),
    .q           (group_sum)
  );

  assign window_sum_next = (sum_first ? 24'd0 : window_sum) + 24'(group_sum);

  acq_gated_register #(
    .WIDTH (24)
  ) u_window_sum (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (sum_valid),
    .test_enable (test_enable),
    .d           (window_sum_next),
    .q           (window_sum)
  );

  acq_gated_register #(
    .WIDTH (24)
  ) u_previous_sum (
    .clk         (clk),
    .rst_n       (1'b1),
    .enable      (sum_last),
    .test_enable (test_enable),
    .d           (window_sum_next),
    .q           (previous_sum)
  );

  // --------------------------------------------------------------------------
  // Threshold of the next window
  // --------------------------------------------------------------------------

  // (sum * scale) >> 13
  always_ff @(posedge clk) begin
    scaled         <= 19'((32'(previous_sum) * 32'(window_scale)) >> 13);
    threshold_next <= (scaled > 19'(window_floor)) ? scaled : 19'(window_floor);
  end

  // --------------------------------------------------------------------------
  // Magnitudes delayed by the threshold pipeline's depth
  // --------------------------------------------------------------------------

  for (genvar stage = 1; stage <= DEPTH; stage++) begin : g_delay
    logic             source_valid;
    logic [6:0]       source_group;
    logic [3:0][14:0] source_magnitudes;

    if (stage == 1) begin : g_first
      assign source_valid      = best_valid;
      assign source_group      = best_group;
      assign source_magnitudes = best_magnitudes;
    end else begin : g_later
      assign source_valid      = stage_valid[stage-1];
      assign source_group      = stage_group[stage-1];
      assign source_magnitudes = stage_magnitudes[stage-1];
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= source_valid;
      end
    end

    acq_gated_register #(
      .WIDTH (7 + 4 * 15)
    ) u_stage (
      .clk         (clk),
      .rst_n       (1'b1),
      .enable      (source_valid),
      .test_enable (test_enable),
      .d           ({source_group, source_magnitudes}),
      .q           ({stage_group[stage], stage_magnitudes[stage]})
    );
  end

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // Switched as a window's group 0 enters the compare stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= '0;
    end else if (stage_valid[DEPTH-1] && (stage_group[DEPTH-1] == '0)) begin
      threshold <= window_first ? 19'(window_floor) : threshold_next;
    end
  end

  assign compare_valid = stage_valid[DEPTH];
  assign compare_group = stage_group[DEPTH];

  for (genvar lane = 0; lane < 4; lane++) begin : g_flag
    assign compare_flags[lane] = 19'(stage_magnitudes[DEPTH][lane]) >= threshold;
  end

endmodule
