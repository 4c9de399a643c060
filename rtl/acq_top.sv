// ============================================================================
// acq_top.sv : four-antenna preamble acquisition and angle of arrival
// ============================================================================

module acq_top #(
  parameter int BEAMS = 8
) (
  input  logic        core_clk,
  input  logic        sample_clk,
  input  logic        fabric_clk,
  input  logic        core_rst_n,
  input  logic        sample_rst_n,
  input  logic        fabric_rst_n,
  input  logic [23:0] rx0_data,
  input  logic [23:0] rx1_data,
  input  logic [23:0] rx2_data,
  input  logic [23:0] rx3_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_detect,
  output logic [8:0]  result_lead,
  output logic [8:0]  result_peak,
  output logic [3:0]  result_beam,
  output logic [95:0] result_antenna,
  output logic [15:0] result_window,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  logic                        core_port_rst_n;
  logic                        sample_port_rst_n;
  logic                        fabric_port_rst_n;
  logic                        core_reset_sync_n;
  logic                        sample_reset_sync_n;
  logic                        fabric_reset_sync_n;
  logic [3:0]                  channel_core_rst_n;
  logic [3:0]                  channel_sample_rst_n;
  logic                        core_reset_n;
  logic                        sample_reset_n;
  logic                        fabric_reset_n;

  logic                        run_request;
  logic                        run_acknowledge;
  logic [3:0]                  sample_run;
  logic                        read_strobe;
  logic [6:0]                  read_group;
  logic                        acc_enable;
  logic                        acc_first;
  logic                        acc_stream;
  logic                        fifo_flush;
  logic [30:0]                 code_pos;
  logic [30:0]                 code_neg;
  logic                        code_load;
  logic [30:0]                 channel_code_pos [4];
  logic [30:0]                 channel_code_neg [4];
  logic [3:0]                  fifo_ready;
  logic [3:0]                  fifo_idle;
  logic [3:0]                  fifo_error;
  logic [3:0]                  stream_valid;
  logic [3:0][6:0]             stream_group;
  logic [3:0][95:0]            stream_data;
  logic [3:0][5:0]             channel_scan_out;

  logic                        window_first;
  logic [15:0]                 window_index;
  logic [14:0]                 window_floor;
  logic [7:0]                  window_scale;
  logic [8:0]                  window_span;
  logic                        running;
  logic                        fifo_error_event;

  logic                        transport_valid;
  logic [6:0]                  transport_group;
  logic [3:0][95:0]            transport_data;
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
  logic [15:0]                 result_count;
  logic [15:0]                 drop_count;
  logic                        drop_event;
  logic                        detect_event;

  logic                        config_written;
  logic                        config_pending;
  logic                        fabric_enable;
  logic [30:0]                 fabric_code_pos;
  logic [30:0]                 fabric_code_neg;
  logic [3:0]                  fabric_length;
  logic [14:0]                 fabric_floor;
  logic [7:0]                  fabric_scale;
  logic [8:0]                  fabric_span;
  logic                        core_enable;
  logic [30:0]                 core_code_pos;
  logic [30:0]                 core_code_neg;
  logic [3:0]                  core_length;
  logic [14:0]                 core_floor;
  logic [7:0]                  core_scale;
  logic [8:0]                  core_span;
  logic                        status_running;
  logic                        status_fifo_error_event;
  logic                        status_drop_event;
  logic                        status_detect_event;
  logic [15:0]                 status_result_count;
  logic [15:0]                 status_drop_count;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The tester may hold the reset ports low during shift, so scan_mode keeps
  // the synchronizers out of reset too
  assign core_port_rst_n   = core_rst_n | scan_mode;
  assign sample_port_rst_n = sample_rst_n | scan_mode;
  assign fabric_port_rst_n = fabric_rst_n | scan_mode;

  acq_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_port_rst_n),
    .rst_n_out (core_reset_sync_n)
  );

  acq_reset_sync u_sample_reset_sync (
    .clk       (sample_clk),
    .rst_n_in  (sample_port_rst_n),
    .rst_n_out (sample_reset_sync_n)
  );

  acq_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_port_rst_n),
    .rst_n_out (fabric_reset_sync_n)
  );

  // One distribution flop per partition, so all four release together
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel_reset
    acq_reset_stage u_core (
      .clk       (core_clk),
      .scan_mode (scan_mode),
      .rst_n_in  (core_reset_sync_n),
      .rst_n_out (channel_core_rst_n[channel])
    );

    acq_reset_stage u_sample (
      .clk       (sample_clk),
      .scan_mode (scan_mode),
      .rst_n_in  (sample_reset_sync_n),
      .rst_n_out (channel_sample_rst_n[channel])
    );
  end

  // Retiming flops for the top's own logic
  acq_reset_stage u_core_reset (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_reset_sync_n),
    .rst_n_out (core_reset_n)
  );

  acq_reset_stage u_sample_reset (
    .clk       (sample_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (sample_reset_sync_n),
    .rst_n_out (sample_reset_n)
  );

  acq_reset_stage u_fabric_reset (
    .clk       (fabric_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (fabric_reset_sync_n),
    .rst_n_out (fabric_reset_n)
  );

  // ==========================================================================
  // Sample path control
  // ==========================================================================

  acq_run_bridge u_run_bridge (
    .clk             (sample_clk),
    .rst_n           (sample_reset_n),
    .run_request     (run_request),
    .sample_run      (sample_run),
    .run_acknowledge (run_acknowledge)
  );

  acq_sequencer u_sequencer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .enable           (core_enable),
    .config_code_pos  (core_code_pos),
    .config_code_neg  (core_code_neg),
    .config_length    (core_length),
    .config_floor     (core_floor),
    .config_scale     (core_scale),
    .config_span      (core_span),
    .fifo_ready       (fifo_ready),
    .fifo_idle        (fifo_idle),
    .fifo_error       (fifo_error),
    .read_strobe      (read_strobe),
    .read_group       (read_group),
    .acc_enable       (acc_enable),
    .acc_first        (acc_first),
    .acc_stream       (acc_stream),
    .fifo_flush       (fifo_flush),
    .code_pos         (code_pos),
    .code_neg         (code_neg),
    .code_load        (code_load),
    .run_request      (run_request),
    .run_acknowledge  (run_acknowledge),
    .window_first     (window_first),
    .window_index     (window_index),
    .window_floor     (window_floor),
    .window_scale     (window_scale),
    .window_span      (window_span),
    .running          (running),
    .fifo_error_event (fifo_error_event)
  );

  // ==========================================================================
  // Code masks, one copy beside each partition
  // ==========================================================================

  acq_code_copy u_code_copy0 (
    .clk         (core_clk),
    .load        (code_load),
    .test_enable (scan_en),
    .code_pos_in (code_pos),
    .code_neg_in (code_neg),
    .code_pos    (channel_code_pos[0]),
    .code_neg    (channel_code_neg[0])
  );

  acq_code_copy u_code_copy1 (
    .clk         (core_clk),
    .load        (code_load),
    .test_enable (scan_en),
    .code_pos_in (code_pos),
    .code_neg_in (code_neg),
    .code_pos    (channel_code_pos[1]),
    .code_neg    (channel_code_neg[1])
  );

  acq_code_copy u_code_copy2 (
    .clk         (core_clk),
    .load        (code_load),
    .test_enable (scan_en),
    .code_pos_in (code_pos),
    .code_neg_in (code_neg),
    .code_pos    (channel_code_pos[2]),
    .code_neg    (channel_code_neg[2])
  );

  acq_code_copy u_code_copy3 (
    .clk         (core_clk),
    .load        (code_load),
    .test_enable (scan_en),
    .code_pos_in (code_pos),
    .code_neg_in (code_neg),
    .code_pos    (channel_code_pos[3]),
    .code_neg    (channel_code_neg[3])
  );

  // ==========================================================================
  // Partitions, antenna 0 at the west
  // ==========================================================================

  acq_channel u_channel0 (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .core_rst_n   (channel_core_rst_n[0]),
    .sample_rst_n (channel_sample_rst_n[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[5:0]),
    .rx_data      (rx0_data),
    .sample_run   (sample_run[0]),
    .read_strobe  (read_strobe),
    .read_group   (read_group),
    .acc_enable   (acc_enable),
    .acc_first    (acc_first),
    .acc_stream   (acc_stream),
    .fifo_flush   (fifo_flush),
    .code_pos     (channel_code_pos[0]),
    .code_neg     (channel_code_neg[0]),
    .fifo_ready   (fifo_ready[0]),
    .fifo_idle    (fifo_idle[0]),
    .fifo_error   (fifo_error[0]),
    .stream_valid (stream_valid[0]),
    .stream_group (stream_group[0]),
    .stream_data  (stream_data[0]),
    .scan_out     (channel_scan_out[0])
  );

  acq_channel u_channel1 (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .core_rst_n   (channel_core_rst_n[1]),
    .sample_rst_n (channel_sample_rst_n[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:6]),
    .rx_data      (rx1_data),
    .sample_run   (sample_run[1]),
    .read_strobe  (read_strobe),
    .read_group   (read_group),
    .acc_enable   (acc_enable),
    .acc_first    (acc_first),
    .acc_stream   (acc_stream),
    .fifo_flush   (fifo_flush),
    .code_pos     (channel_code_pos[1]),
    .code_neg     (channel_code_neg[1]),
    .fifo_ready   (fifo_ready[1]),
    .fifo_idle    (fifo_idle[1]),
    .fifo_error   (fifo_error[1]),
    .stream_valid (stream_valid[1]),
    .stream_group (stream_group[1]),
    .stream_data  (stream_data[1]),
    .scan_out     (channel_scan_out[1])
  );

  acq_channel u_channel2 (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .core_rst_n   (channel_core_rst_n[2]),
    .sample_rst_n (channel_sample_rst_n[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[17:12]),
    .rx_data      (rx2_data),
    .sample_run   (sample_run[2]),
    .read_strobe  (read_strobe),
    .read_group   (read_group),
    .acc_enable   (acc_enable),
    .acc_first    (acc_first),
    .acc_stream   (acc_stream),
    .fifo_flush   (fifo_flush),
    .code_pos     (channel_code_pos[2]),
    .code_neg     (channel_code_neg[2]),
    .fifo_ready   (fifo_ready[2]),
    .fifo_idle    (fifo_idle[2]),
    .fifo_error   (fifo_error[2]),
    .stream_valid (stream_valid[2]),
    .stream_group (stream_group[2]),
    .stream_data  (stream_data[2]),
    .scan_out     (channel_scan_out[2])
  );

  acq_channel u_channel3 (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .core_rst_n   (channel_core_rst_n[3]),
    .sample_rst_n (channel_sample_rst_n[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[23:18]),
    .rx_data      (rx3_data),
    .sample_run   (sample_run[3]),
    .read_strobe  (read_strobe),
    .read_group   (read_group),
    .acc_enable   (acc_enable),
    .acc_first    (acc_first),
    .acc_stream   (acc_stream),
    .fifo_flush   (fifo_flush),
    .code_pos     (channel_code_pos[3]),
    .code_neg     (channel_code_neg[3]),
    .fifo_ready   (fifo_ready[3]),
    .fifo_idle    (fifo_idle[3]),
    .fifo_error   (fifo_error[3]),
    .stream_valid (stream_valid[3]),
    .stream_group (stream_group[3]),
    .stream_data  (stream_data[3]),
    .scan_out     (channel_scan_out[3])
  );

  // Chains are stitched after placement
  assign scan_out = {13'd0, channel_scan_out};

  // ==========================================================================
  // Stream transport, R+5
  // ==========================================================================

  for (genvar channel = 0; channel < 4; channel++) begin : g_transport
    acq_gated_register #(
      .WIDTH (96)
    ) u_data (
      .clk         (core_clk),
      .rst_n       (1'b1),
      .enable      (stream_valid[channel]),
      .test_enable (scan_en),
      .d           (stream_data[channel]),
      .q           (transport_data[channel])
    );
  end

  // The partitions read together, so channel 0 carries valid and group
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      transport_valid <= 1'b0;
    end else begin
      transport_valid <= stream_valid[0];
    end
  end

  always_ff @(posedge core_clk) begin
    transport_group <= stream_group[0];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_n) begin
      assert (stream_valid == {4{stream_valid[0]}});
      assert (!stream_valid[0] || (stream_group == {4{stream_group[0]}}));
    end
  end

  // ==========================================================================
  // Beams, detector and result link
  // ==========================================================================

  acq_beam_bank #(
    .BEAMS (BEAMS)
  ) u_beam_bank (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_enable   (scan_en),
    .stream_valid  (transport_valid),
    .stream_group  (transport_group),
    .stream_data   (transport_data),
    .beam_valid    (beam_valid),
    .beam_group    (beam_group),
    .beam_real     (beam_real),
    .beam_imag     (beam_imag),
    .beam_antennas (beam_antennas)
  );

  acq_magnitude #(
    .BEAMS (BEAMS)
  ) u_magnitude (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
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
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_enable        (scan_en),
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

  acq_result_link u_result_link (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .finished         (finished),
    .finished_detect  (finished_detect),
    .finished_lead    (finished_lead),
    .finished_peak    (finished_peak),
    .finished_beam    (finished_beam),
    .finished_antenna (finished_antenna),
    .finished_window  (finished_window),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_detect    (result_detect),
    .result_lead      (result_lead),
    .result_peak      (result_peak),
    .result_beam      (result_beam),
    .result_antenna   (result_antenna),
    .result_window    (result_window),
    .result_count     (result_count),
    .drop_count       (drop_count),
    .drop_event       (drop_event),
    .detect_event     (detect_event)
  );

  // ==========================================================================
  // Registers and crossings
  // ==========================================================================

  acq_ahb_regs #(
    .BEAMS (BEAMS)
  ) u_ahb_regs (
    .clk                     (fabric_clk),
    .rst_n                   (fabric_reset_n),
    .ahb_hsel                (ahb_hsel),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hready              (ahb_hready),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .ahb_hrdata              (ahb_hrdata),
    .irq                     (irq),
    .config_written          (config_written),
    .config_pending          (config_pending),
    .enable                  (fabric_enable),
    .code_pos                (fabric_code_pos),
    .code_neg                (fabric_code_neg),
    .window_length           (fabric_length),
    .threshold_floor         (fabric_floor),
    .threshold_scale         (fabric_scale),
    .lead_span               (fabric_span),
    .status_running          (status_running),
    .status_fifo_error_event (status_fifo_error_event),
    .status_drop_event       (status_drop_event),
    .status_detect_event     (status_detect_event),
    .status_result_count     (status_result_count),
    .status_drop_count       (status_drop_count)
  );

  acq_config_cdc u_config_cdc (
    .test_enable     (scan_en),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_reset_n),
    .config_written  (config_written),
    .fabric_enable   (fabric_enable),
    .fabric_code_pos (fabric_code_pos),
    .fabric_code_neg (fabric_code_neg),
    .fabric_length   (fabric_length),
    .fabric_floor    (fabric_floor),
    .fabric_scale    (fabric_scale),
    .fabric_span     (fabric_span),
    .config_pending  (config_pending),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_enable     (core_enable),
    .core_code_pos   (core_code_pos),
    .core_code_neg   (core_code_neg),
    .core_length     (core_length),
    .core_floor      (core_floor),
    .core_scale      (core_scale),
    .core_span       (core_span)
  );

  acq_status_cdc u_status_cdc (
    .test_enable             (scan_en),
    .core_clk                (core_clk),
    .core_rst_n              (core_reset_n),
    .running                 (running),
    .fifo_error_event        (fifo_error_event),
    .drop_event              (drop_event),
    .detect_event            (detect_event),
    .result_count            (result_count),
    .drop_count              (drop_count),
    .fabric_clk              (fabric_clk),
    .fabric_rst_n            (fabric_reset_n),
    .status_running          (status_running),
    .status_fifo_error_event (status_fifo_error_event),
    .status_drop_event       (status_drop_event),
    .status_detect_event     (status_detect_event),
    .status_result_count     (status_result_count),
    .status_drop_count       (status_drop_count)
  );

  // Legal beam counts
  initial begin
    assert ((BEAMS >= 4) && (BEAMS <= 12));
  end

endmodule
