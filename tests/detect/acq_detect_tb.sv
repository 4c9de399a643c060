// ============================================================================
// acq_detect_tb.sv : detection to STATUS.DETECTED delay
// ============================================================================

`timescale 1ns / 1ps

module acq_detect_tb;

  import acq_bench_pkg::*;

  localparam int  LIMIT_CYCLES       = 16;
  localparam int  LOST_CYCLES        = 48;
  localparam int  ROUNDS             = 4;
  localparam int  ROUND_DETECTIONS   = 40;
  localparam int  DROPPED_DETECTIONS = 2;
  localparam int  QUIET_RESULTS      = 3;
  localparam int  LAST_DETECTIONS    = 4;
  localparam real TIMEOUT_NS         = 400000.0;

  localparam logic [31:0] FLOOR_ALL  = 32'h0;
  localparam logic [31:0] FLOOR_NONE = 32'h7FFF;

`include "tb/acq_top_dut.svh"

  // ==========================================================================
  // Clocks and stimulus
  // ==========================================================================

  real core_phase_ns   = CORE_PHASE_NS;
  real sample_phase_ns = SAMPLE_PHASE_NS;
  real fabric_phase_ns = FABRIC_PHASE_NS;

  // Phases in ns from plusargs, each after the scan_mode drop
  initial begin
    void'($value$plusargs("core_phase=%f", core_phase_ns));
    void'($value$plusargs("sample_phase=%f", sample_phase_ns));
    void'($value$plusargs("fabric_phase=%f", fabric_phase_ns));
    $display("clock phases: core %0.3f ns, sample %0.3f ns, fabric %0.3f ns",
             core_phase_ns, sample_phase_ns, fabric_phase_ns);

    fork
      begin
        #(core_phase_ns);
        forever begin
          core_clk = ~core_clk;
          #(CORE_PERIOD_NS / 2.0);
        end
      end
      begin
        #(sample_phase_ns);
        forever begin
          sample_clk = ~sample_clk;
          #(SAMPLE_PERIOD_NS / 2.0);
        end
      end
      begin
        #(fabric_phase_ns);
        forever begin
          fabric_clk = ~fabric_clk;
          #(FABRIC_PERIOD_NS / 2.0);
        end
      end
    join
  end

  // Every reset stage ORs scan_mode into its asynchronous reset. Dropping
  // scan_mode before any clock rises gives each stage a falling edge, so a
  // flop that starts at 1 resets at once and not at its first clock edge.
  initial begin
    core_rst_n   = 1'b0;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    result_ready = 1'b1;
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

  assign ahb_hready = ahb_hreadyout;
  assign ahb_hsize  = 3'b010;
  assign ahb_hburst = 3'b000;
  assign ahb_hprot  = 4'b0011;
  assign scan_en    = 1'b0;
  assign scan_in    = '0;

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

  // The sequence and the W1C loop share the master
  logic bus_busy = 1'b0;

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    while (bus_busy) @(bus_busy);
    bus_busy = 1'b1;
    u_master.write(address, data);
    bus_busy = 1'b0;
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    while (bus_busy) @(bus_busy);
    bus_busy = 1'b1;
    u_master.read(address, data);
    bus_busy = 1'b0;
  endtask

  task automatic drive_ready(input logic value);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    result_ready = value;
  endtask

  // ==========================================================================
  // Detections on the link
  // ==========================================================================

  real    core_edge_ns   = 0.0;
  real    fabric_edge_ns = 0.0;

  always @(posedge core_clk) core_edge_ns = $realtime;
  always @(posedge fabric_clk) fabric_edge_ns = $realtime;

  real    pending_ns [$];
  string  pending_kind [$];
  int     pending_window [$];

  int     results            = 0;
  int     quiet_results      = 0;
  int     drops              = 0;
  int     detections         = 0;
  int     dropped_detections = 0;
  int     measured           = 0;
  int     late               = 0;
  int     lost               = 0;
  int     unexplained        = 0;
  int     unread             = 0;
  int     worst_cycles       = 0;
  real    worst_ns           = 0.0;
  logic   valid_previous     = 1'b0;
  logic   irq_previous       = 1'b0;

  function automatic void add_detection(input real reference_ns, input string kind, input int window);
    pending_ns.push_back(reference_ns);
    pending_kind.push_back(kind);
    pending_window.push_back(window);
    detections++;
  endfunction

  // A loaded result counts from the edge where result_valid rises. A dropped
  // one counts from the edge where it would have risen, which is the second
  // core edge after the finished result met the untaken one.
  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (result_valid === 1'b1 && !valid_previous) begin
        results++;
        if (result_detect === 1'b1) begin
          add_detection(core_edge_ns, "loaded", int'(result_window));
        end else begin
          quiet_results++;
        end
      end

      if (dut.u_result_link.finished === 1'b1 && result_valid === 1'b1 && result_ready !== 1'b1) begin
        drops++;
        if (dut.u_result_link.finished_detect === 1'b1) begin
          add_detection(core_edge_ns + 2.0 * CORE_PERIOD_NS, "dropped",
                        int'(dut.u_result_link.finished_window));
          dropped_detections++;
        end
      end
    end
    valid_previous = result_valid === 1'b1;
  end

  // ==========================================================================
  // DETECTED
  // ==========================================================================

  // Only IRQ_DETECT_ENABLE is set, and irq follows DETECTED one fabric cycle
  // later, so DETECTED was set at the fabric edge before irq rose.
  function automatic void detected_set(input real set_ns);
    real   delay_ns;
    int    cycles;
    string remark;

    if (pending_ns.size() == 0 || pending_ns[0] >= set_ns) begin
      $display("%0.3f ns: DETECTED set with no detection pending", set_ns);
      unexplained++;
      return;
    end

    while (pending_ns.size() > 0 && pending_ns[0] < set_ns) begin
      delay_ns = set_ns - pending_ns[0];
      cycles   = int'($ceil(delay_ns / FABRIC_PERIOD_NS - 1.0e-6));
      measured++;
      remark = "";
      if (cycles > LIMIT_CYCLES) begin
        remark = ", over the limit";
        late++;
      end
      $display("detection %0d (%s, window %0d): DETECTED %0d fabric cycles (%0.3f ns) after the load%s",
               measured, pending_kind[0], pending_window[0], cycles, delay_ns, remark);
      if (cycles > worst_cycles) worst_cycles = cycles;
      if (delay_ns > worst_ns) worst_ns = delay_ns;
      void'(pending_ns.pop_front());
      void'(pending_kind.pop_front());
      void'(pending_window.pop_front());
    end
  endfunction

  always @(negedge fabric_clk) begin
    if (irq === 1'b1 && !irq_previous) begin
      detected_set(fabric_edge_ns - FABRIC_PERIOD_NS);
    end
    irq_previous = irq === 1'b1;

    // Lost detections
    while (pending_ns.size() > 0 && $realtime - pending_ns[0] > LOST_CYCLES * FABRIC_PERIOD_NS) begin
      lost++;
      $display("detection (%s, window %0d, loaded at %0.3f ns): DETECTED not set within %0d fabric cycles",
               pending_kind[0], pending_window[0], pending_ns[0], LOST_CYCLES);
      void'(pending_ns.pop_front());
      void'(pending_kind.pop_front());
      void'(pending_window.pop_front());
    end
  end

  // Read DETECTED behind every irq and clear it for the next detection
  task automatic clear_detected();
    logic [31:0] status;
    forever begin
      wait (irq === 1'b1);
      bus_read(ADDRESS_STATUS, status);
      if (status[4] !== 1'b1) begin
        $display("%0.3f ns: irq is 1 but STATUS reads 0x%08h", $realtime, status);
        unread++;
      end
      bus_write(ADDRESS_STATUS, STATUS_DETECTED);
      wait (irq === 1'b0);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic wait_detections(input int count);
    int target;
    target = detections + count;
    wait (detections >= target);
  endtask

  // The core and fabric periods are close to 3:7, so their phase drifts by
  // about one core period in 90 us. The rounds spread the drops over it.
  task automatic run_windows();
    int dropped;

    for (int round = 0; round < ROUNDS; round++) begin
      // Back-to-back one-symbol windows, every one detecting
      wait_detections(ROUND_DETECTIONS);

      // The link is held, so the results behind the held one are dropped
      dropped = dropped_detections + DROPPED_DETECTIONS;
      drive_ready(1'b0);
      wait (dropped_detections >= dropped);
      drive_ready(1'b1);
    end

    // Windows below the floor must not set DETECTED
    bus_write(ADDRESS_THR_FLOOR, FLOOR_NONE);
    wait (quiet_results >= QUIET_RESULTS);
    bus_write(ADDRESS_THR_FLOOR, FLOOR_ALL);
    wait_detections(LAST_DETECTIONS);

    // A stop leaves a window past its last read to finish, so the wait
    // covers its result as well as the crossing
    bus_write(ADDRESS_CTRL, CTRL_IRQ_DETECT);
    repeat (RESULT_CYCLES) @(posedge core_clk);
    repeat (LOST_CYCLES + 1) @(posedge fabric_clk);
  endtask

  initial begin
    logic [31:0] result_count;
    logic [31:0] drop_count;
    logic        timed_out;
    int          mismatches;

    timed_out  = 1'b0;
    mismatches = 0;

    if (core_phase_ns <= SCAN_MODE_DROP_NS || sample_phase_ns <= SCAN_MODE_DROP_NS ||
        fabric_phase_ns <= SCAN_MODE_DROP_NS) begin
      $display("check-detect: FAIL (a clock phase is not above %0.2f ns)", SCAN_MODE_DROP_NS);
      $finish;
    end

    #(97.3);
    core_rst_n = 1'b1;
    #(41.9);
    sample_rst_n = 1'b1;
    #(58.1);
    fabric_rst_n = 1'b1;

    // One-symbol windows with every phase above the floor
    bus_write(ADDRESS_CODE_POS, 32'h1357_9BDF & MASK_CODE);
    bus_write(ADDRESS_CODE_NEG, 32'h6420_0000 & MASK_CODE);
    bus_write(ADDRESS_WINDOW, 32'h0);
    bus_write(ADDRESS_THR_FLOOR, FLOOR_ALL);
    bus_write(ADDRESS_THR_SCALE, 32'h0);
    bus_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT);

    fork
      clear_detected();
      run_windows();
      begin
        #(TIMEOUT_NS);
        timed_out = 1'b1;
      end
    join_any
    disable fork;
    bus_busy = 1'b0;

    // Counters against the results seen at the link
    bus_read(ADDRESS_RESULT_COUNT, result_count);
    bus_read(ADDRESS_DROP_COUNT, drop_count);
    if (result_count[15:0] != 16'(results) || drop_count[15:0] != 16'(drops)) begin
      $display("RESULT_COUNT %0d and DROP_COUNT %0d, seen %0d loaded and %0d dropped",
               result_count[15:0], drop_count[15:0], results, drops);
      mismatches++;
    end

    $display("%0d results (%0d below the floor), %0d dropped, %0d detections (%0d dropped), worst delay %0.3f ns",
             results, quiet_results, drops, detections, dropped_detections, worst_ns);

    if (timed_out) begin
      $display("check-detect: FAIL (stopped after %0.0f ns with %0d detections measured)",
               TIMEOUT_NS, measured);
    end else if (detections == 0) begin
      $display("check-detect: FAIL (no detection on the link)");
    end else if (lost + pending_ns.size() > 0) begin
      $display("check-detect: FAIL (%0d of %0d detections never set DETECTED)",
               lost + pending_ns.size(), detections);
    end else if (late > 0) begin
      $display("check-detect: FAIL (%0d of %0d detections over %0d fabric cycles, worst %0d)",
               late, measured, LIMIT_CYCLES, worst_cycles);
    end else if (unexplained > 0) begin
      $display("check-detect: FAIL (DETECTED set %0d times with no detection)", unexplained);
    end else if (unread > 0) begin
      $display("check-detect: FAIL (STATUS.DETECTED read 0 behind %0d irq rises)", unread);
    end else if (mismatches > 0) begin
      $display("check-detect: FAIL (link results disagree with RESULT_COUNT or DROP_COUNT)");
    end else begin
      $display("check-detect: PASS (%0d detections, worst %0d fabric cycles)", measured, worst_cycles);
    end
    $finish;
  end

endmodule
