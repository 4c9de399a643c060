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

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk     = 1'b0;
  logic sample_clk   = 1'b0;
  logic fabric_clk   = 1'b0;
  logic core_rst_n   = 1'b0;
  logic sample_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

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

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [95:0] rx_data = '0;

  wire         ahb_hsel;
  wire         ahb_hwrite;
  wire  [11:0] ahb_haddr;
  wire  [1:0]  ahb_htrans;
  wire  [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;

  always @(posedge sample_clk) begin
    #(DRIVE_DELAY_NS);
    for (int word = 0; word < 3; word++) begin
      rx_data[32 * word +: 32] = $urandom;
    end
  end

  acq_top u_dut (
    .core_clk       (core_clk),
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .sample_rst_n   (sample_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .rx0_data       (rx_data[23:0]),
    .rx1_data       (rx_data[47:24]),
    .rx2_data       (rx_data[71:48]),
    .rx3_data       (rx_data[95:72]),
    .result_valid   (),
    .result_ready   (1'b1),
    .result_detect  (),
    .result_lead    (),
    .result_peak    (),
    .result_beam    (),
    .result_antenna (),
    .result_window  (),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hreadyout),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (3'b010),
    .ahb_hburst     (3'b000),
    .ahb_hprot      (4'b0011),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (34'd0),
    .scan_out       ()
  );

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
    strobe = u_dut.u_channel0.port_strobe;

    if ({u_dut.u_channel3.port_strobe, u_dut.u_channel2.port_strobe,
         u_dut.u_channel1.port_strobe} != {3{strobe}}) begin
      report_error("partitions read in different cycles");
    end

    if (strobe && u_dut.u_channel0.port_enable && u_dut.u_channel0.port_stream) begin
      read_cycle.push_back(cycle);
      read_group.push_back(int'(u_dut.u_channel0.port_group));
      read_after_stall.push_back(!strobe_previous);
    end
    strobe_previous = strobe;

    if (u_dut.magnitude_valid) begin
      if (read_cycle.size() == 0) begin
        report_error("beam magnitude without a streamed read");
      end else begin
        latency = cycle - read_cycle.pop_front();
        if (int'(u_dut.magnitude_group) != read_group.pop_front()) begin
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
