// ============================================================================
// acq_reset_x_tb.sv : no unknown control output after reset
// ============================================================================

`timescale 1ns / 1ps

module acq_reset_x_tb;

  import acq_bench_pkg::*;

  localparam real RESET_NS   = 0.1;
  localparam real TIMEOUT_NS = 20000.0;
  localparam int  REPORTED   = 10;

`include "tb/acq_top_dut.svh"

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  initial begin
    #(CORE_PHASE_NS);
    forever begin
      core_clk = ~core_clk;
      #(CORE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(SAMPLE_PHASE_NS);
    forever begin
      sample_clk = ~sample_clk;
      #(SAMPLE_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = ~fabric_clk;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // The link is not taken until its first result has been held a while
  initial begin
    result_ready = 1'b0;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    rx3_data = '0;
  end

  // Receiver beats, known values on every sample edge
  always @(posedge sample_clk) begin
    #(DRIVE_DELAY_NS);
    rx0_data = 24'($urandom);
    rx1_data = 24'($urandom);
    rx2_data = 24'($urandom);
    rx3_data = 24'($urandom);
  end

  assign ahb_hready = ahb_hreadyout;
  assign ahb_hsize  = 3'b010;
  assign ahb_hburst = 3'b000;
  assign ahb_hprot  = 4'b0011;
  assign scan_en    = 1'b0;
  assign scan_mode  = 1'b0;
  assign scan_in    = '0;

  // The bus's common HREADY is the block's own
  acq_ahb_master u_master (
    .clk       (fabric_clk),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hsel      (ahb_hsel),
    .hwrite    (ahb_hwrite),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwdata    (ahb_hwdata)
  );

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  logic checking = 1'b0;
  int   unknown  = 0;
  int   samples  = 0;
  int   results  = 0;
  int   streamed = 0;

  task automatic report_unknown(input string name);
    if (unknown < REPORTED) begin
      $display("%0.3f ns: %s is unknown", $realtime, name);
    end
    unknown++;
  endtask

  // Core domain, between edges: partition flags and the result link
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(dut.fifo_ready)) report_unknown("fifo_ready");
      if ($isunknown(dut.fifo_idle)) report_unknown("fifo_idle");
      if ($isunknown(dut.fifo_error)) report_unknown("fifo_error");
      if ($isunknown(dut.stream_valid)) report_unknown("stream_valid");
      if ($isunknown(result_valid)) report_unknown("result_valid");

      for (int channel = 0; channel < 4; channel++) begin
        if (dut.stream_valid[channel] === 1'b1) begin
          streamed++;
          if ($isunknown(dut.stream_group[channel])) report_unknown("stream_group while valid");
          if ($isunknown(dut.stream_data[channel])) report_unknown("stream_data while valid");
        end
      end

      if (result_valid === 1'b1) begin
        results++;
        if ($isunknown({result_detect, result_lead, result_peak, result_beam, result_antenna,
                        result_window})) begin
          report_unknown("result fields while result_valid");
        end
      end
    end
  end

  // Fabric domain
  always @(negedge fabric_clk) begin
    if (checking) begin
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp");
      if ($isunknown(irq)) report_unknown("irq");
    end
  end

  task automatic read_known(input logic [11:0] address, input string name);
    logic [31:0] data;
    u_master.read(address, data);
    if ($isunknown(data)) begin
      report_unknown({"ahb_hrdata reading ", name});
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    real start_ns;

    // All three resets asserted together before the first clock edge, so
    // that the design's assertions are off until then, and released one
    // after another at times that fall on no clock edge
    #(RESET_NS);
    core_rst_n   = 1'b0;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #(97.3);
    core_rst_n = 1'b1;
    #(41.9);
    sample_rst_n = 1'b1;
    #(58.1);
    fabric_rst_n = 1'b1;
    checking = 1'b1;
    start_ns = $realtime;

    // One window of one symbol, with every phase above the floor
    read_known(ADDRESS_ID, "ID");
    u_master.write(ADDRESS_CODE_POS, 32'h1357_9BDF & MASK_CODE);
    u_master.write(ADDRESS_CODE_NEG, 32'h6420_0000 & MASK_CODE);
    u_master.write(ADDRESS_WINDOW, 32'h0);
    u_master.write(ADDRESS_THR_FLOOR, 32'h0);
    u_master.write(ADDRESS_CTRL, CTRL_ENABLE);

    fork
      begin
        wait (results > 0);
        repeat (4) @(posedge core_clk);
        #(DRIVE_DELAY_NS);
        result_ready = 1'b1;
        wait (result_valid === 1'b0);
      end
      #(TIMEOUT_NS);
    join_any
    disable fork;
    read_known(ADDRESS_STATUS, "STATUS");
    read_known(ADDRESS_RESULT_COUNT, "RESULT_COUNT");

    if (unknown == 0 && results > 0) begin
      $display("check-reset-x: PASS (0 unknown in %0d core samples over %0.0f ns after release, %0d streamed groups and a result checked)",
               samples, $realtime - start_ns, streamed);
    end else if (unknown == 0) begin
      $display("check-reset-x: FAIL (no result within %0.0f ns, so data outputs went unchecked)",
               TIMEOUT_NS);
      $error("no result");
    end else begin
      $display("check-reset-x: FAIL (%0d unknown samples of control or valid data outputs after release)",
               unknown);
      $error("unknown outputs");
    end
    $finish;
  end

endmodule
