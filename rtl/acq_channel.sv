// ============================================================================
// acq_channel.sv : antenna channel partition
// ============================================================================

module acq_channel (
  input  logic        core_clk,
  input  logic        sample_clk,
  input  logic        core_rst_n,
  input  logic        sample_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [5:0]  scan_in,
  input  logic [23:0] rx_data,
  input  logic        sample_run,
  input  logic        read_strobe,
  input  logic [6:0]  read_group,
  input  logic        acc_enable,
  input  logic        acc_first,
  input  logic        acc_stream,
  input  logic        fifo_flush,
  input  logic [30:0] code_pos,
  input  logic [30:0] code_neg,
  output logic        fifo_ready,
  output logic        fifo_idle,
  output logic        fifo_error,
  output logic        stream_valid,
  output logic [6:0]  stream_group,
  output logic [95:0] stream_data,
  output logic [5:0]  scan_out
);

  logic         core_reset_n;
  logic         sample_reset_n;
  logic         port_strobe;
  logic [6:0]   port_group;
  logic         port_enable;
  logic         port_first;
  logic         port_stream;
  logic         port_flush;
  logic [30:0]  port_code_pos;
  logic [30:0]  port_code_neg;
  logic         tap_valid;
  logic         term_valid;
  logic [23:0]  head_data;
  logic [743:0] taps;
  logic [63:0]  filter_sums;
  logic         read_enable;
  logic [6:0]   read_address;
  logic         capture_enable;
  logic [95:0]  read_data;
  logic         write_enable;

  // Reset retiming
  acq_reset_stage u_core_reset (
    .clk       (core_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  acq_reset_stage u_sample_reset (
    .clk       (sample_clk),
    .scan_mode (scan_mode),
    .rst_n_in  (sample_rst_n),
    .rst_n_out (sample_reset_n)
  );

  // Port registers
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      port_strobe <= 1'b0;
      port_enable <= 1'b0;
      port_first  <= 1'b0;
      port_stream <= 1'b0;
      port_flush  <= 1'b1;
    end else begin
      port_strobe <= read_strobe;
      port_enable <= acc_enable;
      port_first  <= acc_first;
      port_stream <= acc_stream;
      port_flush  <= fifo_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    port_group    <= read_group;
    port_code_pos <= code_pos;
    port_code_neg <= code_neg;
  end

  // Matched filter stage flags
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      tap_valid  <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      tap_valid  <= port_strobe;
      term_valid <= tap_valid;
    end
  end

  // Sample FIFO
  acq_sample_fifo u_fifo (
    .sample_clk   (sample_clk),
    .sample_rst_n (sample_reset_n),
    .rx_data      (rx_data),
    .sample_run   (sample_run),
    .core_clk     (core_clk),
    .core_rst_n   (core_reset_n),
    .read_strobe  (port_strobe),
    .flush        (port_flush),
    .read_data    (head_data),
    .ready        (fifo_ready),
    .idle         (fifo_idle),
    .error        (fifo_error)
  );

  // Delay line
  acq_delay_line u_delay_line (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_enable (scan_en),
    .shift       (port_strobe),
    .head_data   (head_data),
    .taps        (taps)
  );

  // Matched filter
  acq_matched_filter u_filter (
    .clk         (core_clk),
    .test_enable (scan_en),
    .tap_valid   (tap_valid),
    .term_valid  (term_valid),
    .code_pos    (port_code_pos),
    .code_neg    (port_code_neg),
    .taps        (taps),
    .sums        (filter_sums)
  );

  // Coherent accumulator
  acq_accumulator u_accumulator (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (scan_en),
    .strobe         (port_strobe),
    .group          (port_group),
    .window_enable  (port_enable),
    .window_first   (port_first),
    .window_stream  (port_stream),
    .filter_sums    (filter_sums),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .stream_valid   (stream_valid),
    .result_group   (stream_group),
    .result_sums    (stream_data)
  );

  acq_sram_bank u_memory (
    .clk            (core_clk),
    .test_enable    (scan_en),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .capture_enable (capture_enable),
    .read_data      (read_data),
    .write_enable   (write_enable),
    .write_address  (stream_group),
    .write_data     (stream_data)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
