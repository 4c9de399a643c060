// ============================================================================
// acq_beam_path_tb.sv : beam path against release 1.3, cycle by cycle
// ============================================================================

`timescale 1ns / 1ps

module acq_beam_path_tb;

  import acq_bench_pkg::*;

  localparam int BEAMS = 8;

  localparam int WINDOWS       = 600;
  localparam int RESET_SPACING = 150;
  localparam int DRAIN_CYCLES  = 400;
  localparam int ERRORS_SHOWN  = 8;

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             stream_valid = 1'b0;
  logic [6:0]       stream_group = '0;
  logic [3:0][95:0] stream_data = '0;
  logic             window_first = 1'b1;
  logic [15:0]      window_index = '0;
  logic [14:0]      window_floor = '0;
  logic [7:0]       window_scale = '0;
  logic [8:0]       window_span = '0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // Present design
  logic                        beam_valid;
  logic [6:0]                  beam_group;
  logic [3:0][BEAMS-1:0][15:0] beam_real;
  logic [3:0][BEAMS-1:0][15:0] beam_imag;
  logic [3:0][95:0]            beam_antennas;
  logic                        magnitude_valid;
  logic [6:0]                  magnitude_group;
  logic [3:0][BEAMS-1:0][14:0] magnitudes;
  logic [3:0][95:0]            magnitude_antennas;
  logic                        finished;
  logic                        finished_detect;
  logic [8:0]                  finished_lead;
  logic [8:0]                  finished_peak;
  logic [3:0]                  finished_beam;
  logic [95:0]                 finished_antenna;
  logic [15:0]                 finished_window;

  acq_beam_bank #(
    .BEAMS (BEAMS)
  ) u_beam_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .stream_valid  (stream_valid),
    .stream_group  (stream_group),
    .stream_data   (stream_data),
    .beam_valid    (beam_valid),
    .beam_group    (beam_group),
    .beam_real     (beam_real),
    .beam_imag     (beam_imag),
    .beam_antennas (beam_antennas)
  );

  acq_magnitude #(
    .BEAMS (BEAMS)
  ) u_magnitude (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .beam_valid         (beam_valid),
    .beam_group         (beam_group),
    .beam_real          (beam_real),
    .beam_imag          (beam_imag),
    .beam_antennas      (beam_antennas),
    .magnitude_valid    (magnitude_valid),
    .magnitude_group    (magnitude_group),
    .magnitudes         (magnitudes),
    .magnitude_antennas (magnitude_antennas)
  );

  acq_detector #(
    .BEAMS (BEAMS)
  ) u_detector (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .magnitude_valid    (magnitude_valid),
    .magnitude_group    (magnitude_group),
    .magnitudes         (magnitudes),
    .magnitude_antennas (magnitude_antennas),
    .window_first       (window_first),
    .window_index       (window_index),
    .window_floor       (window_floor),
    .window_scale       (window_scale),
    .window_span        (window_span),
    .finished           (finished),
    .finished_detect    (finished_detect),
    .finished_lead      (finished_lead),
    .finished_peak      (finished_peak),
    .finished_beam      (finished_beam),
    .finished_antenna   (finished_antenna),
    .finished_window    (finished_window)
  );

  // Release 1.3, its modules renamed
  logic                        release_beam_valid;
  logic [6:0]                  release_beam_group;
  logic [3:0][BEAMS-1:0][15:0] release_beam_real;
  logic [3:0][BEAMS-1:0][15:0] release_beam_imag;
  logic [3:0][95:0]            release_beam_antennas;
  logic                        release_magnitude_valid;
  logic [6:0]                  release_magnitude_group;
  logic [3:0][BEAMS-1:0][14:0] release_magnitudes;
  logic [3:0][95:0]            release_magnitude_antennas;
  logic                        release_finished;
  logic                        release_finished_detect;
  logic [8:0]                  release_finished_lead;
  logic [8:0]                  release_finished_peak;
  logic [3:0]                  release_finished_beam;
  logic [95:0]                 release_finished_antenna;
  logic [15:0]                 release_finished_window;

  acq_beam_bank_release #(
    .BEAMS (BEAMS)
  ) u_release_beam_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (1'b0),
    .stream_valid  (stream_valid),
    .stream_group  (stream_group),
    .stream_data   (stream_data),
    .beam_valid    (release_beam_valid),
    .beam_group    (release_beam_group),
    .beam_real     (release_beam_real),
    .beam_imag     (release_beam_imag),
    .beam_antennas (release_beam_antennas)
  );

  acq_magnitude_release #(
    .BEAMS (BEAMS)
  ) u_release_magnitude (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .beam_valid         (release_beam_valid),
    .beam_group         (release_beam_group),
    .beam_real          (release_beam_real),
    .beam_imag          (release_beam_imag),
    .beam_antennas      (release_beam_antennas),
    .magnitude_valid    (release_magnitude_valid),
    .magnitude_group    (release_magnitude_group),
    .magnitudes         (release_magnitudes),
    .magnitude_antennas (release_magnitude_antennas)
  );

  acq_detector_release #(
    .BEAMS (BEAMS)
  ) u_release_detector (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (1'b0),
    .magnitude_valid    (release_magnitude_valid),
    .magnitude_group    (release_magnitude_group),
    .magnitudes         (release_magnitudes),
    .magnitude_antennas (release_magnitude_antennas),
    .window_first       (window_first),
    .window_index       (window_index),
    .window_floor       (window_floor),
    .window_scale       (window_scale),
    .window_span        (window_span),
    .finished           (release_finished),
    .finished_detect    (release_finished_detect),
    .finished_lead      (release_finished_lead),
    .finished_peak      (release_finished_peak),
    .finished_beam      (release_finished_beam),
    .finished_antenna   (release_finished_antenna),
    .finished_window    (release_finished_window)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Data registers have no reset, so values are compared only where their
  // valid flag stands. The lead is read only with finished.
  longint cycle = 0;
  longint differing = 0;
  longint first_difference = -1;
  int     beam_rows = 0;
  int     magnitude_rows = 0;
  int     best_rows = 0;
  int     results = 0;
  int     detections = 0;
  int     leads_before_peak = 0;
  int     wrapped_leads = 0;

  function automatic void report(input string stage, input string detail);
    if (differing < ERRORS_SHOWN) begin
      $display("cycle %0d: %s differs, %s", cycle, stage, detail);
    end
    if (first_difference < 0) begin
      first_difference = cycle;
    end
    differing++;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (beam_valid !== release_beam_valid) begin
        report("beam_valid", $sformatf("%b against %b", beam_valid, release_beam_valid));
      end else if (beam_valid) begin
        beam_rows++;
        if ({beam_group, beam_real, beam_imag, beam_antennas} !==
            {release_beam_group, release_beam_real, release_beam_imag, release_beam_antennas}) begin
          report("beam bank output", $sformatf("group %0d", beam_group));
        end
      end

      if (magnitude_valid !== release_magnitude_valid) begin
        report("magnitude_valid", $sformatf("%b against %b", magnitude_valid, release_magnitude_valid));
      end else if (magnitude_valid) begin
        magnitude_rows++;
        if ({magnitude_group, magnitudes, magnitude_antennas} !==
            {release_magnitude_group, release_magnitudes, release_magnitude_antennas}) begin
          report("magnitude output", $sformatf("group %0d", magnitude_group));
        end
      end

      if (u_detector.best_valid !== u_release_detector.best_valid) begin
        report("best_valid", "");
      end else if (u_detector.best_valid) begin
        best_rows++;
        if ({u_detector.best_group, u_detector.best_magnitudes, u_detector.best_beams, u_detector.best_antennas} !==
            {u_release_detector.best_group, u_release_detector.best_magnitudes,
             u_release_detector.best_beams, u_release_detector.best_antennas}) begin
          report("best beam output", $sformatf("group %0d, beams %h against %h", u_detector.best_group,
                                               u_detector.best_beams, u_release_detector.best_beams));
        end
      end

      if (finished !== release_finished) begin
        report("finished", $sformatf("%b against %b", finished, release_finished));
      end else if (finished) begin
        results++;
        detections += int'(finished_detect);
        leads_before_peak += int'(finished_lead != finished_peak);
        wrapped_leads += int'(finished_lead > finished_peak);
        if ({finished_detect, finished_lead, finished_peak, finished_beam, finished_antenna, finished_window} !==
            {release_finished_detect, release_finished_lead, release_finished_peak, release_finished_beam,
             release_finished_antenna, release_finished_window}) begin
          report("result", $sformatf("window %0d, lead %0d against %0d, peak %0d against %0d",
                                     finished_window, finished_lead, release_finished_lead,
                                     finished_peak, release_finished_peak));
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Sums of 1 to 16 symbols: mostly small, some at full scale and some at
  // the limits, so that rounding, the larger part and ties all occur
  function automatic logic [11:0] sample_value(input int style);
    case (style)
      0:       return 12'($urandom_range(0, 127)) - 12'd64;
      1:       return 12'($urandom);
      default: return ($urandom_range(1) != 0) ? 12'h7FF : 12'h800;
    endcase
  endfunction

  function automatic logic [95:0] beat_value(input int style);
    logic [95:0] value;
    for (int part = 0; part < 8; part++) begin
      value[12 * part +: 12] = sample_value(style);
    end
    return value;
  endfunction

  // Equal beats on all antennas give equal magnitudes in several beams
  task automatic drive_group(input logic [6:0] group);
    int style;
    int roll;
    roll = $urandom_range(99);
    style = (roll < 70) ? 0 : ((roll < 95) ? 1 : 2);
    stream_valid = 1'b1;
    stream_group = group;
    if ($urandom_range(19) == 0) begin
      stream_data = {4{beat_value(style)}};
    end else begin
      for (int antenna = 0; antenna < 4; antenna++) begin
        stream_data[antenna] = beat_value(style);
      end
    end
  endtask

  // Window settings change at random between windows; the floor sits
  // around the size of a strong phase
  task automatic choose_window(input logic first);
    window_first = first;
    window_index = window_index + 16'd1;
    window_floor = 15'($urandom_range(0, 6000));
    window_scale = 8'($urandom_range(0, 255));
    case ($urandom_range(3))
      0:       window_span = 9'($urandom_range(0, 16));
      1:       window_span = 9'($urandom_range(480, 511));
      default: window_span = 9'($urandom);
    endcase
  endtask

  // Reads come on about 89% of cycles, with longer gaps between windows
  task automatic drive_window(input logic first);
    choose_window(first);
    for (int group = 0; group < 124; group++) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      while ($urandom_range(99) < 11) begin
        stream_valid = 1'b0;
        @(posedge clk);
        #(DRIVE_DELAY_NS);
      end
      drive_group(7'(group));
    end
    @(posedge clk);
    #(DRIVE_DELAY_NS);
    stream_valid = 1'b0;
    if ($urandom_range(3) == 0) begin
      repeat ($urandom_range(1, 150)) @(posedge clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  int resets = 0;

  initial begin
    #(CORE_PERIOD_NS * 2.25);
    rst_n = 1'b1;

    for (int window = 0; window < WINDOWS; window++) begin
      if (window > 0 && window % RESET_SPACING == 0) begin
        @(posedge clk);
        #(CORE_PERIOD_NS / 4.0);
        rst_n = 1'b0;
        stream_valid = 1'b0;
        repeat ($urandom_range(1, 4)) @(posedge clk);
        #(DRIVE_DELAY_NS);
        rst_n = 1'b1;
        resets++;
      end
      drive_window(window % RESET_SPACING == 0);
    end
    repeat (DRAIN_CYCLES) @(posedge clk);

    @(negedge clk);
    if (differing > 0) begin
      $display("check-beam-path: FAIL (%0d differences, the first at cycle %0d)", differing, first_difference);
    end else if (results < WINDOWS - 4 * (WINDOWS / RESET_SPACING)) begin
      $display("check-beam-path: FAIL (only %0d results of %0d windows)", results, WINDOWS);
    end else begin
      $display("check-beam-path: PASS (%s, %s)",
               $sformatf("%0d beam rows, %0d magnitude rows, %0d best beam rows and %0d results equal release 1.3",
                         beam_rows, magnitude_rows, best_rows, results),
               $sformatf("%0d detections, %0d leads before the peak of which %0d wrapped, %0d resets",
                         detections, leads_before_peak, wrapped_leads, resets));
    end
    $finish;
  end

endmodule
