// ============================================================================
// acq_delay_line_tb.sv : delay line taps against a shift register
// ============================================================================

`timescale 1ns / 1ps

module acq_delay_line_tb;

  import acq_bench_pkg::*;

  localparam int LENGTH  = 121;
  localparam int TAPS    = 31;
  localparam int SPACING = 4;

  // Cycles of each phase: functional with resets, scan, functional again
  localparam int FUNCTION_CYCLES = 150000;
  localparam int SCAN_CYCLES     = 40000;
  localparam int CLOSING_CYCLES  = 10000;
  localparam int RESET_SPACING   = 24000;

  // Reads at 124.8 of 140 MHz, 713 cycles in 800
  localparam int WORKLOAD_RATE   = 713;
  localparam int WORKLOAD_SCALE  = 800;

  localparam int ERRORS_SHOWN    = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_enable = 1'b0;
  logic         shift = 1'b0;
  logic [23:0]  head_data = '0;
  wire  [743:0] taps;

  acq_delay_line dut (
    .clk         (clk),
`ifdef DELAY_LINE_RESET
    .rst_n       (rst_n),
`endif
    .test_enable (test_enable),
    .shift       (shift),
    .head_data   (head_data),
    .taps        (taps)
  );

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Reference shift register
  // ==========================================================================

  // With test_enable high the flops hold scan data, so the taps are not
  // compared then, and the line must come right again once it has been
  // filled after the scan, as the fill symbol after every start does.
  logic [23:0] reference [LENGTH];
  int          filled = 0;

  always @(posedge clk) begin
    if (rst_n && shift) begin
      for (int index = LENGTH - 1; index > 0; index--) begin
        reference[index] <= reference[index - 1];
      end
      reference[0] <= head_data;
    end
  end

  // Shifts since the last reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 0;
    end else if (test_enable) begin
      filled <= 0;
    end else if (shift && filled < LENGTH) begin
      filled <= filled + 1;
    end
  end

  // ==========================================================================
  // Tap comparison
  // ==========================================================================

  longint cycle = 0;
  longint compared = 0;
  longint differing = 0;
  longint first_difference = -1;

  always @(negedge clk) begin
    logic [23:0] seen;
    logic [23:0] expected;
    logic        differs;

    cycle++;
    differs = 1'b0;
    if (rst_n && filled >= LENGTH) begin
      compared++;
      for (int tap = 0; tap < TAPS; tap++) begin
        seen = taps[24 * tap +: 24];
        expected = reference[LENGTH - 1 - SPACING * tap];
        if (seen !== expected) begin
          if (differing < ERRORS_SHOWN) begin
            $display("cycle %0d: tap %0d is %h, beat %0d of the shift register is %h, test_enable %b",
                     cycle, tap, seen, LENGTH - 1 - SPACING * tap, expected, test_enable);
          end
          differs = 1'b1;
        end
      end
    end
    if (differs) begin
      if (first_difference < 0) begin
        first_difference = cycle;
      end
      differing++;
    end
  end

  // ==========================================================================
  // Shift patterns
  // ==========================================================================

  typedef enum int {
    BURST,
    WORKLOAD,
    SHORT_STALL,
    LONG_STALL,
    ALTERNATE,
    RANDOM
  } pattern_t;

  pattern_t pattern = BURST;
  int       pattern_left = 0;
  int       alternate_phase = 0;
  int       workload_phase = 0;

  int       shifts = 0;
  int       stalls = 0;
  int       single_stalls = 0;
  int       longest_stall = 0;
  int       longest_burst = 0;
  int       stall_run = 0;
  int       burst_run = 0;
  int       resets = 0;
  int       scan_cycles = 0;

  function automatic void choose_pattern();
    case ($urandom_range(9))
      0, 1: begin
        pattern = BURST;
        pattern_left = $urandom_range(1, 800);
      end
      2, 3, 4: begin
        pattern = WORKLOAD;
        pattern_left = $urandom_range(200, 3000);
      end
      5: begin
        pattern = SHORT_STALL;
        pattern_left = $urandom_range(1, 3);
      end
      6: begin
        pattern = LONG_STALL;
        pattern_left = $urandom_range(4, 2000);
      end
      7: begin
        pattern = ALTERNATE;
        pattern_left = $urandom_range(2, 200);
      end
      default: begin
        pattern = RANDOM;
        pattern_left = $urandom_range(20, 600);
      end
    endcase
  endfunction

  function automatic logic next_shift();
    logic value;
    if (pattern_left == 0) begin
      choose_pattern();
    end
    pattern_left--;
    case (pattern)
      BURST:       value = 1'b1;
      SHORT_STALL: value = 1'b0;
      LONG_STALL:  value = 1'b0;
      ALTERNATE: begin
        alternate_phase ^= 1;
        value = alternate_phase != 0;
      end
      WORKLOAD: begin
        workload_phase += WORKLOAD_RATE;
        value = workload_phase >= WORKLOAD_SCALE;
        if (value) begin
          workload_phase -= WORKLOAD_SCALE;
        end
      end
      default:     value = $urandom_range(1) != 0;
    endcase
    return value;
  endfunction

  // Run lengths of the shift input
  function automatic void count_shift(input logic value);
    if (value) begin
      shifts++;
      burst_run++;
      if (burst_run > longest_burst) begin
        longest_burst = burst_run;
      end
      if (stall_run == 1) begin
        single_stalls++;
      end
      stall_run = 0;
    end else begin
      if (stall_run == 0) begin
        stalls++;
      end
      stall_run++;
      if (stall_run > longest_stall) begin
        longest_stall = stall_run;
      end
      burst_run = 0;
    end
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Inputs change DRIVE_DELAY_NS after a rising edge
  task automatic drive_cycles(input int count, input logic with_resets);
    logic value;
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      if (test_enable) begin
        scan_cycles++;
      end
      if (with_resets && index % RESET_SPACING == RESET_SPACING / 2) begin
        reset_pulse();
      end else begin
        value = next_shift();
        shift = value;
        head_data = 24'($urandom);
        count_shift(value);
      end
    end
  endtask

  // The reset asserts between edges, in a cycle that would shift, and
  // clears the strobe with it, as the partition's core reset does. The
  // first cycle after it ends shifts.
  task automatic reset_pulse();
    shift = 1'b1;
    head_data = 24'($urandom);
    #(CORE_PERIOD_NS / 4.0);
    rst_n = 1'b0;
    shift = 1'b0;
    repeat ($urandom_range(1, 4)) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    shift = 1'b1;
    head_data = 24'($urandom);
    count_shift(1'b1);
    resets++;
  endtask

`ifdef DELAY_LINE_RESET
  localparam string RESET_NOTE = "resets";
`else
  localparam string RESET_NOTE = "resets of the bench alone, the line has no rst_n";
`endif

  initial begin
    #(CORE_PERIOD_NS * 2.25);
    rst_n = 1'b1;

    drive_cycles(FUNCTION_CYCLES, 1'b1);
    test_enable = 1'b1;
    drive_cycles(SCAN_CYCLES, 1'b0);
    test_enable = 1'b0;
    drive_cycles(CLOSING_CYCLES, 1'b0);

    @(negedge clk);
    @(negedge clk);
    if (differing > 0) begin
      $display("check-delay-line: FAIL (%0d of %0d compared cycles differ, the first at cycle %0d)",
               differing, compared, first_difference);
    end else if (compared < FUNCTION_CYCLES) begin
      $display("check-delay-line: FAIL (only %0d cycles compared)", compared);
    end else begin
      $display("check-delay-line: PASS (%s, %s, %s)",
               $sformatf("%0d cycles of 744 tap bits equal the shift register", compared),
               $sformatf("%0d shifts, %0d stalls of which %0d single, longest stall %0d, longest burst %0d",
                         shifts, stalls, single_stalls, longest_stall, longest_burst),
               $sformatf("%0d %s, %0d cycles with test_enable high and the taps compared again after the refill",
                         resets, RESET_NOTE, scan_cycles));
    end
    $finish;
  end

endmodule
