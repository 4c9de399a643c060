// ============================================================================
// acq_glitch_replay.sv : partition netlist driven by its recorded ports
// ============================================================================

`timescale 1ps / 1ps

module acq_glitch_replay;

  logic         core_clk = 1'b0;
  logic         sample_clk = 1'b0;
  logic [108:0] inputs = 'x;
  wire          fifo_ready;
  wire          fifo_idle;
  wire          fifo_error;
  wire          stream_valid;
  wire  [6:0]   stream_group;
  wire  [95:0]  stream_data;
  wire  [5:0]   scan_out;

  acq_channel dut (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .core_rst_n   (inputs[108]),
    .sample_rst_n (inputs[107]),
    .scan_en      (inputs[106]),
    .scan_mode    (inputs[105]),
    .scan_in      (inputs[104:99]),
    .rx_data      (inputs[98:75]),
    .sample_run   (inputs[74]),
    .read_strobe  (inputs[73]),
    .read_group   (inputs[72:66]),
    .acc_enable   (inputs[65]),
    .acc_first    (inputs[64]),
    .acc_stream   (inputs[63]),
    .fifo_flush   (inputs[62]),
    .code_pos     (inputs[61:31]),
    .code_neg     (inputs[30:0]),
    .fifo_ready   (fifo_ready),
    .fifo_idle    (fifo_idle),
    .fifo_error   (fifo_error),
    .stream_valid (stream_valid),
    .stream_group (stream_group),
    .stream_data  (stream_data),
    .scan_out     (scan_out)
  );

  // Settings
  string  prefix;
  string  check_path;
  longint lag_ps;
  longint stop_ps;
  integer check_file;

  initial begin
    if (!$value$plusargs("glitch_prefix=%s", prefix))
      $fatal(1, "no +glitch_prefix given");
    if (!$value$plusargs("glitch_check=%s", check_path))
      $fatal(1, "no +glitch_check given");
    if (!$value$plusargs("glitch_lag_ps=%d", lag_ps))
      $fatal(1, "no +glitch_lag_ps given");
    if (!$value$plusargs("glitch_stop_ps=%d", stop_ps))
      $fatal(1, "no +glitch_stop_ps given");
    check_file = $fopen(check_path, "w");
    if (check_file == 0)
      $fatal(1, "cannot write %s", check_path);
  end

  // Clock edges as recorded
  initial begin
    integer     file;
    longint     stamp;
    logic [1:0] clocks;
    #0;
    file = $fopen({prefix, "_clocks.txt"}, "r");
    if (file == 0)
      $fatal(1, "no trace %s_clocks.txt", prefix);
    while ($fscanf(file, "%d %b\n", stamp, clocks) == 2) begin
      #(stamp - $time);
      {sample_clk, core_clk} = clocks;
    end
  end

  // Inputs follow the recorded change by the lag, as the top's port
  // registers and wires deliver them after the clock edge
  initial begin
    integer       file;
    longint       stamp;
    logic [108:0] value;
    #0;
    file = $fopen({prefix, "_inputs.txt"}, "r");
    if (file == 0)
      $fatal(1, "no trace %s_inputs.txt", prefix);
    while ($fscanf(file, "%d %b\n", stamp, value) == 2) begin
      if (stamp + lag_ps > $time)
        #(stamp + lag_ps - $time);
      inputs = value;
    end
  end

  // Outputs at each falling core clock
  always @(negedge core_clk) begin
    $fwrite(check_file, "%0d %b\n", $time,
            {fifo_ready, fifo_idle, fifo_error, stream_valid, stream_group, stream_data});
  end

  // End of the activity window
  initial begin
    #0;
    #(stop_ps);
    $fflush();
    $display("GLITCH REPLAY stopped at %0d ps", $time);
    $finish;
  end

endmodule
