// ============================================================================
// acq_scan_tb.sv : scan shift through every chain of a placed level
// ============================================================================

`timescale 1ns / 1ps

module acq_scan_tb;

`ifdef SCAN_TOP
  localparam string LEVEL  = "acq_top";
  localparam int    CHAINS = 37;
`else
  localparam string LEVEL  = "acq_channel";
  localparam int    CHAINS = 6;
`endif

  // Top scan bits 6m to 6m+5 are the chains of partition m
  localparam int PARTITION_CHAINS = 6;
  localparam int PARTITION_BITS   = 24;

  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int  MAX_LENGTH      = 4000;
  localparam int  TAIL            = 256;
  localparam int  DEPTH           = MAX_LENGTH + TAIL;

  // ==========================================================================
  // Shift clock, one for every domain
  // ==========================================================================

  // Chains never mix clocks, so all clocks may share one waveform
  logic shift_clk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2.0) shift_clk = ~shift_clk;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic              reset_n;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs change at random during the shift
  logic [511:0] noise = '0;

`ifdef SCAN_TOP
  acq_top u_dut (
    .core_clk       (shift_clk),
    .sample_clk     (shift_clk),
    .fabric_clk     (shift_clk),
    .core_rst_n     (reset_n),
    .sample_rst_n   (reset_n),
    .fabric_rst_n   (reset_n),
    .rx0_data       (noise[23:0]),
    .rx1_data       (noise[47:24]),
    .rx2_data       (noise[71:48]),
    .rx3_data       (noise[95:72]),
    .result_valid   (),
    .result_ready   (noise[96]),
    .result_detect  (),
    .result_lead    (),
    .result_peak    (),
    .result_beam    (),
    .result_antenna (),
    .result_window  (),
    .ahb_hsel       (noise[97]),
    .ahb_hwrite     (noise[98]),
    .ahb_hready     (noise[99]),
    .ahb_haddr      (noise[111:100]),
    .ahb_htrans     (noise[113:112]),
    .ahb_hsize      (noise[116:114]),
    .ahb_hburst     (noise[119:117]),
    .ahb_hprot      (noise[123:120]),
    .ahb_hwdata     (noise[155:124]),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .irq            (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  acq_channel u_dut (
    .core_clk     (shift_clk),
    .sample_clk   (shift_clk),
    .core_rst_n   (reset_n),
    .sample_rst_n (reset_n),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .rx_data      (noise[23:0]),
    .sample_run   (noise[24]),
    .read_strobe  (noise[25]),
    .read_group   (noise[32:26]),
    .acc_enable   (noise[33]),
    .acc_first    (noise[34]),
    .acc_stream   (noise[35]),
    .fifo_flush   (noise[36]),
    .code_pos     (noise[67:37]),
    .code_neg     (noise[98:68]),
    .fifo_ready   (),
    .fifo_idle    (),
    .fifo_error   (),
    .stream_valid (),
    .stream_group (),
    .stream_data  (),
    .scan_out     (scan_out)
  );
`endif

  // ==========================================================================
  // Chain lengths from the stitching reports
  // ==========================================================================

  int    expected [CHAINS];
  string clock_of [CHAINS];
  int    longest;

  // Rows of chain, clock and flops below one heading line. Chain c of copy
  // m is scan bit stride * m + c.
  task automatic read_chains(input string path, input int copies, input int stride);
    int    file;
    int    chain;
    int    flops;
    int    rows;
    int    bit_index;
    string line;
    string clock_name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("check-scan %s: FAIL (cannot read %s)", LEVEL, path);
      $finish;
    end
    void'($fgets(line, file));
    rows = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() <= 1) begin
        continue;
      end
      if ($sscanf(line, "%d %s %d", chain, clock_name, flops) != 3) begin
        $display("check-scan %s: FAIL (unread line in %s: %s)", LEVEL, path, line);
        $finish;
      end
      for (int copy = 0; copy < copies; copy++) begin
        bit_index = stride * copy + chain;
        if (bit_index < 0 || bit_index >= CHAINS || expected[bit_index] != 0) begin
          $display("check-scan %s: FAIL (chain %0d of %s has no free scan bit)", LEVEL, chain, path);
          $finish;
        end
        expected[bit_index] = flops;
        clock_of[bit_index] = clock_name;
      end
      rows++;
    end
    $fclose(file);
    if (rows == 0) begin
      $display("check-scan %s: FAIL (no chains in %s)", LEVEL, path);
      $finish;
    end
  endtask

  // ==========================================================================
  // Patterns
  // ==========================================================================

  logic sent [CHAINS][DEPTH];
  logic seen [CHAINS][DEPTH];
  logic [31:0] state [CHAINS];

  // xorshift32, a different seed on each chain
  function automatic logic next_bit(input int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // Shortest delay at which the output repeats the input bit for bit
  function automatic int measured_length(input int chain, input int cycles);
    bit match;
    for (int delay = 1; delay <= cycles - TAIL; delay++) begin
      match = 1'b1;
      for (int cycle = delay - 1; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay + 1]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string own_chains;
    string partition_chains;
    int    reset_level;
    int    cycles;
    int    failures;
    int    flops;
    int    length;
    string resets;

    if (!$value$plusargs("chains=%s", own_chains)) begin
      $display("check-scan %s: FAIL (no +chains=FILE)", LEVEL);
      $finish;
    end
    if (!$value$plusargs("reset=%d", reset_level)) begin
      reset_level = 0;
    end

    // Resets stay asserted unless asked otherwise, and chain data must still
    // pass every reset stage unchanged
    reset_n = reset_level[0];
    resets = reset_level[0] ? "high" : "held low";

    foreach (expected[bit_index]) begin
      expected[bit_index] = 0;
    end
`ifdef SCAN_TOP
    if (!$value$plusargs("partition_chains=%s", partition_chains)) begin
      $display("check-scan %s: FAIL (no +partition_chains=FILE)", LEVEL);
      $finish;
    end
    read_chains(partition_chains, PARTITION_BITS / PARTITION_CHAINS, PARTITION_CHAINS);
`endif
    read_chains(own_chains, 1, 0);

    longest = 0;
    flops = 0;
    foreach (expected[bit_index]) begin
      if (expected[bit_index] == 0) begin
        $display("check-scan %s: FAIL (scan bit %0d has no chain in the reports)", LEVEL, bit_index);
        $finish;
      end
      if (expected[bit_index] > longest) begin
        longest = expected[bit_index];
      end
      flops += expected[bit_index];
    end
    if (longest > MAX_LENGTH) begin
      $display("check-scan %s: FAIL (chain of %0d flops, bench holds %0d)", LEVEL, longest, MAX_LENGTH);
      $finish;
    end

    foreach (state[chain]) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1);
    end

    // Input set after the falling edge, output read before the next one
    cycles = longest + TAIL;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0) begin
          seen[chain][cycle - 1] = scan_out[chain];
        end
        if (cycle < cycles) begin
          sent[chain][cycle] = next_bit(chain);
          scan_in[chain] = sent[chain][cycle];
        end
      end
      for (int word = 0; word < 16; word++) begin
        noise[32 * word +: 32] = $urandom;
      end
    end

    // ========================================================================
    // Lengths
    // ========================================================================

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain, cycles);
      if (length != expected[chain]) begin
        failures++;
        if (length == 0) begin
          $display("chain %2d  %-10s  %4d flops expected, output never repeats the input",
                   chain, clock_of[chain], expected[chain]);
        end else begin
          $display("chain %2d  %-10s  %4d flops expected, %4d seen",
                   chain, clock_of[chain], expected[chain], length);
        end
      end else begin
        $display("chain %2d  %-10s  %4d flops", chain, clock_of[chain], length);
      end
    end

    if (failures == 0) begin
      $display("check-scan %s: PASS (%0d of %0d chains shift at their length, %0d flops, resets %s)",
               LEVEL, CHAINS, CHAINS, flops, resets);
    end else begin
      $display("check-scan %s: FAIL (%0d of %0d chains broken or of another length, resets %s)",
               LEVEL, failures, CHAINS, resets);
    end
    $finish;
  end

endmodule
