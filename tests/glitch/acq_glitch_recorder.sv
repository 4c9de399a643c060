// ============================================================================
// acq_glitch_recorder.sv : partition port traces of the workload run
// ============================================================================

`timescale 1ps / 1ps

// ============================================================================
// Partition ports
// ============================================================================

module acq_glitch_ports (
  input logic        core_clk,
  input logic        sample_clk,
  input logic        core_rst_n,
  input logic        sample_rst_n,
  input logic        scan_en,
  input logic        scan_mode,
  input logic [5:0]  scan_in,
  input logic [23:0] rx_data,
  input logic        sample_run,
  input logic        read_strobe,
  input logic [6:0]  read_group,
  input logic        acc_enable,
  input logic        acc_first,
  input logic        acc_stream,
  input logic        fifo_flush,
  input logic [30:0] code_pos,
  input logic [30:0] code_neg,
  input logic        fifo_ready,
  input logic        fifo_idle,
  input logic        fifo_error,
  input logic        stream_valid,
  input logic [6:0]  stream_group,
  input logic [95:0] stream_data
);

  string  prefix;
  integer clocks_file;
  integer inputs_file;
  integer outputs_file;

  // Files are named after the partition instance (u_channel0 to u_channel3)
  initial begin
    string scope;
    string partition;
    string folder;
    int    last;

    scope = $sformatf("%m");
    last = scope.len() - 1;
    while (last > 0 && scope[last] != ".") last--;
    partition = scope.substr(0, last - 1);
    last = partition.len() - 1;
    while (last > 0 && partition[last] != ".") last--;
    partition = partition.substr(last + 1, partition.len() - 1);

    if (!$value$plusargs("glitch_trace=%s", folder))
      $fatal(1, "no +glitch_trace folder given");
    prefix = {folder, "/", partition};
    clocks_file = $fopen({prefix, "_clocks.txt"}, "w");
    inputs_file = $fopen({prefix, "_inputs.txt"}, "w");
    outputs_file = $fopen({prefix, "_outputs.txt"}, "w");
    if (clocks_file == 0 || inputs_file == 0 || outputs_file == 0)
      $fatal(1, "cannot write the traces of %s", prefix);
  end

  // Clock edges
  always @(core_clk or sample_clk) begin
    $fwrite(clocks_file, "%0d %b\n", $time, {sample_clk, core_clk});
  end

  // Every change of an input
  logic [108:0] inputs;

  assign inputs = {core_rst_n, sample_rst_n, scan_en, scan_mode, scan_in, rx_data, sample_run,
                   read_strobe, read_group, acc_enable, acc_first, acc_stream, fifo_flush,
                   code_pos, code_neg};

  always @(inputs) begin
    $fwrite(inputs_file, "%0d %b\n", $time, inputs);
  end

  // Outputs at each falling core clock; scan_out is left out, since the
  // RTL ties it to 0 and the netlist's chains are stitched
  always @(negedge core_clk) begin
    $fwrite(outputs_file, "%0d %b\n", $time,
            {fifo_ready, fifo_idle, fifo_error, stream_valid, stream_group, stream_data});
  end

endmodule

// ============================================================================
// Activity window and stop
// ============================================================================

// Each accepted result is written with its time. The run stops a few core
// cycles after result number +glitch_last_result, so that the replay can
// run to that result and a little past it.
module acq_glitch_window (
  input logic core_clk,
  input logic result_valid,
  input logic result_ready
);

  integer results_file;
  int     results;
  int     last_result;

  initial begin
    string folder;
    if (!$value$plusargs("glitch_trace=%s", folder))
      $fatal(1, "no +glitch_trace folder given");
    if (!$value$plusargs("glitch_last_result=%d", last_result))
      $fatal(1, "no +glitch_last_result given");
    results_file = $fopen({folder, "/results.txt"}, "w");
    if (results_file == 0)
      $fatal(1, "cannot write %s/results.txt", folder);
    results = 0;
  end

  always @(posedge core_clk) begin
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      results++;
      $fwrite(results_file, "%0d %0d\n", results, $time);
      if (results == last_result) begin
        repeat (4) @(posedge core_clk);
        $fflush();
        $display("GLITCH RECORD stopped at %0d ps after result %0d", $time, results);
        $finish;
      end
    end
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

bind acq_channel acq_glitch_ports u_glitch_ports (.*);

bind acq_top_tb acq_glitch_window u_glitch_window (
  .core_clk     (core_clk),
  .result_valid (result_valid),
  .result_ready (result_ready)
);
