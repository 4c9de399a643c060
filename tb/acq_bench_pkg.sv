// ============================================================================
// acq_bench_pkg.sv : register map and phase arithmetic for the testbench
// ============================================================================

package acq_bench_pkg;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real CORE_PERIOD_NS   = 7.142;
  localparam real SAMPLE_PERIOD_NS = 8.012;
  localparam real FABRIC_PERIOD_NS = 16.666;

  // Clocks only ever run slower than their periods
  localparam real SLOW_CORE_PERIOD_NS    = 9.0;
  localparam real SLOW_SAMPLE_PERIOD_NS  = 12.0;
  localparam real DRAIN_SAMPLE_PERIOD_NS = 100.0;
  localparam int  FABRIC_LOCK_RATIO      = 3;

  localparam real CORE_PHASE_NS   = 1.2357;
  localparam real SAMPLE_PHASE_NS = 2.7183;
  localparam real FABRIC_PHASE_NS = 0.5772;

  // Inputs change this long after the rising edge of their clock
  localparam real DRIVE_DELAY_NS = 0.5;

  // Before the first rising edge of any clock (FABRIC_PHASE_NS)
  localparam real SCAN_MODE_DROP_NS = 0.25;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h004;
  localparam logic [11:0] ADDRESS_CODE_POS     = 12'h008;
  localparam logic [11:0] ADDRESS_CODE_NEG     = 12'h00C;
  localparam logic [11:0] ADDRESS_WINDOW       = 12'h010;
  localparam logic [11:0] ADDRESS_THR_FLOOR    = 12'h014;
  localparam logic [11:0] ADDRESS_THR_SCALE    = 12'h018;
  localparam logic [11:0] ADDRESS_LEAD_SPAN    = 12'h01C;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h020;
  localparam logic [11:0] ADDRESS_RESULT_COUNT = 12'h024;
  localparam logic [11:0] ADDRESS_DROP_COUNT   = 12'h028;

  // ID[7:0] is BEAMS, which the cases follow
  localparam logic [23:0] ID_PREFIX  = 24'h51_4602;
  localparam int          BEAMS_MIN  = 4;
  localparam int          BEAMS_MAX  = 12;
  localparam int          CASE_BEAMS = 8;

  localparam logic [31:0] MASK_CTRL      = 32'h0000_000F;
  localparam logic [31:0] MASK_CODE      = 32'h7FFF_FFFF;
  localparam logic [31:0] MASK_WINDOW    = 32'h0000_000F;
  localparam logic [31:0] MASK_THR_FLOOR = 32'h0000_7FFF;
  localparam logic [31:0] MASK_THR_SCALE = 32'h0000_00FF;
  localparam logic [31:0] MASK_LEAD_SPAN = 32'h0000_01FF;

  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_IRQ_FIFO   = 32'h2;
  localparam logic [31:0] CTRL_IRQ_DROP   = 32'h4;
  localparam logic [31:0] CTRL_IRQ_DETECT = 32'h8;

  localparam logic [31:0] STATUS_RUNNING        = 32'h1;
  localparam logic [31:0] STATUS_FIFO_ERROR     = 32'h2;
  localparam logic [31:0] STATUS_RESULT_DROP    = 32'h4;
  localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h8;
  localparam logic [31:0] STATUS_DETECTED       = 32'h10;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_BUSY   = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // ==========================================================================
  // Case files
  // ==========================================================================

  localparam int CASE_LINES   = 8192;
  localparam int HEADER_LINES = 8;
  localparam int ENTRY_LINES  = 8;
  localparam int ENTRIES      = 2;
  localparam int ANTENNAS     = 4;

  // ==========================================================================
  // Phases
  // ==========================================================================

  localparam int PHASES        = 496;
  localparam int GROUPS        = 124;
  localparam int LEAD_SPAN_MAX = 495;
  localparam int HISTORY_BEATS = 120;

  // A result is loaded within this many core cycles of its window's last read
  localparam int RESULT_CYCLES = 160;
  localparam int FIFO_BEATS    = 16;

  // ==========================================================================
  // Detection events
  // ==========================================================================

  // An event waits for at most one snapshot and crosses in the next, each
  // within about 20 fabric cycles, and then sets DETECTED and irq
  localparam int DETECT_CYCLES = 45;

  // A core reset may lose an event this many fabric cycles old (about 25)
  localparam int CORE_RESET_LOSS_CYCLES = 30;

  // Results finish at least a symbol of reads apart
  localparam int RESULT_SPACING_CYCLES = 122;

  // A snapshot round trip then outlasts a one-symbol window
  localparam real BUSY_FABRIC_PERIOD_NS = 250.0;

  function automatic int modulo(input longint value, input int divisor);
    longint remainder;
    remainder = value % divisor;
    if (remainder < 0) remainder += divisor;
    return int'(remainder);
  endfunction

  function automatic int rotate_phase(input int phase, input int first_beat);
    return modulo(phase - 4 * first_beat, PHASES);
  endfunction

  function automatic longint threshold_value(input logic first_window, input int floor,
                                             input int scale, input longint previous_sum);
    longint scaled;
    if (first_window) return floor;
    scaled = (previous_sum * scale) >>> 13;
    return scaled > floor ? scaled : floor;
  endfunction

  function automatic int span_value(input int span);
    return span > LEAD_SPAN_MAX ? LEAD_SPAN_MAX : span;
  endfunction

endpackage
