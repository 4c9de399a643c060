// ============================================================================
// acq_latency_tb.sv : FIFO read to beam magnitude latency
// ============================================================================

`timescale 1ns / 1ps

module acq_latency_tb;

  import acq_bench_pkg::*;

  localparam int  LIMIT_CYCLES = 14;
  localparam int  WINDOWS      = 6;
  localparam real TIMEOUT_NS   = 40000.0;

  // Slower and stopped sample clock phases, for reads after stalls
  localparam real SLOW_SAMPLE_PERIOD_NS = 11.3;
  localparam real SAMPLE_STOP_NS        = 400.0;

`include "tb/acq_top_dut.svh"

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  real  sample_period_ns = SAMPLE_PERIOD_NS;
  logic sample_running   = 1'b1;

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
      if (sample_running) begin
        sample_clk = ~sample_clk;
      end
      #(sample_period_ns / 2.0);
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = ~fabric_clk;
      #(FABRIC_PERIOD_NS / 2.0);
    end
  end

  // Every reset stage ORs scan_mode into its asynchronous reset. Dropping
  // scan_mode before any clock rises gives each stage a falling edge, so a
  // flop that starts at 1 resets at once and not at its first clock edge.
  initial begin
    core_rst_n   = 1'b0;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx0_data     = '0;
    rx1_data     = '0;
    rx2_data     = '0;
    rx3_data     = '0;
    scan_mode    = 1'b1;
    #(SCAN_MODE_DROP_NS);
    scan_mode    = 1'b0;
  end

  always @(posedge sample_clk) begin
    #(DRIVE_DELAY_NS);
    rx0_data = 24'($urandom);
    rx1_data = 24'($urandom);
    rx2_data = 24'($urandom);
    rx3_data = 24'($urandom);
  end

  assign result_ready = 1'b1;
  assign ahb_hready   = ahb_hreadyout;
  assign ahb_hsize    = 3'b010;
  assign ahb_hburst   = 3'b000;
  assign ahb_hprot    = 4'b0011;
  assign scan_en      = 1'b0;
  assign scan_in      = '0;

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
  // Reads and magnitudes
  // ==========================================================================

  // A streamed read is one whose registered strobe, enable and stream flags
  // are all 1 in cycle R at partition 0; the beam magnitude of its group is
  // valid at the top some cycles later.
  longint cycle = 0;
  longint read_cycle [$];
  int     read_group [$];
  logic   read_after_stall [$];
  logic   strobe_previous = 1'b0;

  int     measured       = 0;
  int     after_stall    = 0;
  int     shortest       = 0;
  int     longest        = 0;
  int     errors         = 0;

  task automatic report_error(input string text);
    if (errors < 10) begin
      $display("%0.3f ns: %s", $realtime, text);
    end
    errors++;
  endtask

  // Registers are read between edges, one core cycle apart
  always @(negedge core_clk) begin
    logic   strobe;
    longint latency;

    cycle++;
    strobe = dut.u_channel0.port_strobe;

    if ({dut.u_channel3.port_strobe, dut.u_channel2.port_strobe,
         dut.u_channel1.port_strobe} != {3{strobe}}) begin
      report_error("partitions read in different cycles");
    end

    if (strobe && dut.u_channel0.port_enable && dut.u_channel0.port_stream) begin
      read_cycle.push_back(cycle);
      read_group.push_back(int'(dut.u_channel0.port_group));
      read_after_stall.push_back(!strobe_previous);
    end
    strobe_previous = strobe;

    if (dut.magnitude_valid) begin
      if (read_cycle.size() == 0) begin
        report_error("beam magnitude without a streamed read");
      end else begin
        latency = cycle - read_cycle.pop_front();
        if (int'(dut.magnitude_group) != read_group.pop_front()) begin
          report_error("beam magnitude of another group than the read");
        end
        if (read_after_stall.pop_front()) begin
          after_stall++;
        end
        if (measured == 0 || latency < shortest) begin
          shortest = int'(latency);
        end
        if (measured == 0 || latency > longest) begin
          longest = int'(latency);
        end
        measured++;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int streamed;

    #(97.3);
    core_rst_n = 1'b1;
    #(41.9);
    sample_rst_n = 1'b1;
    #(58.1);
    fabric_rst_n = 1'b1;

    // Windows of two symbols, so the second reads the memory and streams
    u_master.write(ADDRESS_CODE_POS, 32'h1357_9BDF & MASK_CODE);
    u_master.write(ADDRESS_CODE_NEG, 32'h6420_0000 & MASK_CODE);
    u_master.write(ADDRESS_WINDOW, 32'h1);
    u_master.write(ADDRESS_CTRL, CTRL_ENABLE);

    // Nominal rate, then a slower sample clock, then a stopped one
    streamed = WINDOWS * GROUPS;
    fork
      begin
        wait (measured >= streamed / 3);
        sample_period_ns = SLOW_SAMPLE_PERIOD_NS;
        wait (measured >= 2 * streamed / 3);
        sample_period_ns = SAMPLE_PERIOD_NS;
        @(posedge sample_clk);
        sample_running = 1'b0;
        #(SAMPLE_STOP_NS);
        sample_running = 1'b1;
        wait (measured >= streamed);
      end
      #(TIMEOUT_NS);
    join_any
    disable fork;

    if (measured < streamed) begin
      $display("check-latency: FAIL (%0d of %0d streamed reads reached the beam magnitude within %0.0f ns)",
               measured, streamed, TIMEOUT_NS);
    end else if (errors > 0) begin
      $display("check-latency: FAIL (%0d reads out of order or unmatched)", errors);
    end else if (shortest != longest) begin
      $display("check-latency: FAIL (latency varies from %0d to %0d core cycles over %0d reads)",
               shortest, longest, measured);
    end else if (longest > LIMIT_CYCLES) begin
      $display("check-latency: FAIL (%0d core cycles, limit %0d)", longest, LIMIT_CYCLES);
    end else begin
      $display("check-latency: PASS (%0d core cycles, constant over %0d reads, %0d after a stall; limit %0d)",
               longest, measured, after_stall, LIMIT_CYCLES);
    end
    $finish;
  end

endmodule
