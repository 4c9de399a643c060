// ============================================================================
// acq_sram_writes_tb.sv : accumulator memory accesses and magnitude latency
// ============================================================================

`timescale 1ns / 1ps

module acq_sram_writes_tb;

  import acq_bench_pkg::*;

  localparam int LATENCY_CYCLES = 10;
  localparam int PARTITIONS     = 4;
  localparam int MACROS         = 3;
  localparam int PORTS          = PARTITIONS * MACROS;
  localparam int WINDOWS_MAX    = 16;
  localparam int HISTORY        = 8;
  localparam int ERRORS_SHOWN   = 10;

  // Cases and the windows counted in each
  localparam int    CASES = 2;
  localparam string CASE_NAMES [CASES]   = '{"window1", "window16"};
  localparam int    CASE_WINDOWS [CASES] = '{16, 4};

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
  // Errors
  // ==========================================================================

  int errors = 0;

  function automatic void report_error(input string text);
    if (errors < ERRORS_SHOWN) begin
      $display("%0.3f ns: %s", $realtime, text);
    end
    errors++;
  endfunction

  // ==========================================================================
  // Case file
  // ==========================================================================

  logic [127:0] case_memory [CASE_LINES];

  string       case_name;
  logic [30:0] case_code_pos;
  logic [30:0] case_code_neg;
  int          case_length;
  int          case_floor;
  int          case_scale;
  int          case_span;
  int          case_beats = 0;

  int          entry_detect [ENTRIES];
  int          entry_lead [ENTRIES];
  int          entry_peak [ENTRIES];
  int          entry_beam [ENTRIES];
  logic [95:0] entry_antenna [ENTRIES];
  longint      entry_sum [ENTRIES];
  longint      entry_threshold [ENTRIES];

  function automatic logic load_case(input string name);
    int handle;
    int base;
    logic [127:0] word;
    string path;

    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      report_error({"cannot open ", path});
      return 1'b0;
    end
    $fclose(handle);
    $readmemh(path, case_memory);

    // Header
    case_name = name;
    word = case_memory[0];
    case_code_pos = word[30:0];
    word = case_memory[1];
    case_code_neg = word[30:0];
    case_length = int'(case_memory[2]);
    case_floor = int'(case_memory[3]);
    case_scale = int'(case_memory[4]);
    case_span = int'(case_memory[5]);
    case_beats = int'(case_memory[6]);
    if (case_beats != (case_length + 1) * GROUPS || int'(case_memory[7]) != ENTRIES) begin
      report_error($sformatf("%s: header gives %0d beats and %0d entries", name, case_beats,
                             int'(case_memory[7])));
      return 1'b0;
    end

    // Expected entries
    base = HEADER_LINES + ANTENNAS * case_beats;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_detect[entry] = int'(case_memory[base + 0]);
      entry_lead[entry] = int'(case_memory[base + 1]);
      entry_peak[entry] = int'(case_memory[base + 2]);
      entry_beam[entry] = int'(case_memory[base + 3]);
      word = case_memory[base + 4];
      entry_antenna[entry] = word[95:0];
      entry_sum[entry] = longint'(case_memory[base + 5]);
      entry_threshold[entry] = longint'(case_memory[base + 6]);
      base += ENTRY_LINES;
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Waveform playback
  // ==========================================================================

  // Beat j of antenna m on rx<m>_data, repeating every P beats
  logic playing = 1'b0;
  int   play_index = 0;

  function automatic logic [23:0] playback_beat(input int antenna);
    logic [127:0] word;
    word = case_memory[HEADER_LINES + antenna * case_beats + play_index];
    return word[23:0];
  endfunction

  always @(posedge sample_clk) begin
    #(DRIVE_DELAY_NS);
    if (playing) begin
      rx0_data = playback_beat(0);
      rx1_data = playback_beat(1);
      rx2_data = playback_beat(2);
      rx3_data = playback_beat(3);
      play_index++;
      if (play_index >= case_beats) begin
        play_index = 0;
      end
    end
  end

  // ==========================================================================
  // Memory ports and read flags
  // ==========================================================================

  // Port A reads and port B writes. Any other enable pattern is stray.
  logic [PORTS-1:0] port_read;
  logic [PORTS-1:0] port_write;
  logic [PORTS-1:0] port_stray;
  logic [7:0]       read_address [PORTS];
  logic [7:0]       write_address [PORTS];

`define SRAM_PROBES(slot, path) \
  assign port_read[slot]     = path.A_MEN && path.A_REN && !path.A_WEN; \
  assign port_write[slot]    = path.B_MEN && path.B_WEN && !path.B_REN; \
  assign port_stray[slot]    = (path.A_MEN && !port_read[slot]) || (path.B_MEN && !port_write[slot]); \
  assign read_address[slot]  = path.A_ADDR; \
  assign write_address[slot] = path.B_ADDR;

  `SRAM_PROBES(0,  dut.u_channel0.u_memory.g_macro[0].u_macro)
  `SRAM_PROBES(1,  dut.u_channel0.u_memory.g_macro[1].u_macro)
  `SRAM_PROBES(2,  dut.u_channel0.u_memory.g_macro[2].u_macro)
  `SRAM_PROBES(3,  dut.u_channel1.u_memory.g_macro[0].u_macro)
  `SRAM_PROBES(4,  dut.u_channel1.u_memory.g_macro[1].u_macro)
  `SRAM_PROBES(5,  dut.u_channel1.u_memory.g_macro[2].u_macro)
  `SRAM_PROBES(6,  dut.u_channel2.u_memory.g_macro[0].u_macro)
  `SRAM_PROBES(7,  dut.u_channel2.u_memory.g_macro[1].u_macro)
  `SRAM_PROBES(8,  dut.u_channel2.u_memory.g_macro[2].u_macro)
  `SRAM_PROBES(9,  dut.u_channel3.u_memory.g_macro[0].u_macro)
  `SRAM_PROBES(10, dut.u_channel3.u_memory.g_macro[1].u_macro)
  `SRAM_PROBES(11, dut.u_channel3.u_memory.g_macro[2].u_macro)

`undef SRAM_PROBES

  // Flags of each partition's input flops in cycle R
  logic [PARTITIONS-1:0] flag_strobe;
  logic [PARTITIONS-1:0] flag_enable;
  logic [PARTITIONS-1:0] flag_first;
  logic [PARTITIONS-1:0] flag_stream;
  logic [6:0]            flag_group [PARTITIONS];

`define PARTITION_PROBES(index, path) \
  assign flag_strobe[index] = path.port_strobe; \
  assign flag_enable[index] = path.port_enable; \
  assign flag_first[index]  = path.port_first; \
  assign flag_stream[index] = path.port_stream; \
  assign flag_group[index]  = path.port_group;

  `PARTITION_PROBES(0, dut.u_channel0)
  `PARTITION_PROBES(1, dut.u_channel1)
  `PARTITION_PROBES(2, dut.u_channel2)
  `PARTITION_PROBES(3, dut.u_channel3)

`undef PARTITION_PROBES

  // ==========================================================================
  // Memory accesses by window
  // ==========================================================================

  // The read of symbol s of a window at cycle R reads port A at R+1, and its
  // sum is written at port B at R+4. Each access is counted against the
  // window of the read that it serves, found that many cycles back.
  localparam int READ_OFFSET  = 1;
  localparam int WRITE_OFFSET = 4;

  longint     cycle = 0;
  int         window_now [PARTITIONS] = '{default: -1};
  logic       history_valid [PARTITIONS][HISTORY];
  int         history_window [PARTITIONS][HISTORY];
  logic [6:0] history_group [PARTITIONS][HISTORY];

  int         reads [PORTS][WINDOWS_MAX];
  int         writes [PORTS][WINDOWS_MAX];
  int         stray_accesses = 0;
  int         misplaced_accesses = 0;

  task automatic clear_counts();
    for (int port = 0; port < PORTS; port++) begin
      for (int window = 0; window < WINDOWS_MAX; window++) begin
        reads[port][window] = 0;
        writes[port][window] = 0;
      end
    end
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      window_now[partition] = -1;
    end
  endtask

  function automatic void count_access(input int port, input int offset, input logic [7:0] address,
                                       input string kind);
    int partition;
    int slot;
    int window;

    partition = port / MACROS;
    slot = int'((cycle - offset) % HISTORY);
    if (cycle < offset || !history_valid[partition][slot]) begin
      stray_accesses++;
      report_error($sformatf("partition %0d macro %0d: %s with no accumulating read %0d cycles before",
                             partition, port % MACROS, kind, offset));
      return;
    end
    if (address != {1'b0, history_group[partition][slot]}) begin
      misplaced_accesses++;
      report_error($sformatf("partition %0d macro %0d: %s of address %0d for group %0d", partition,
                             port % MACROS, kind, address, history_group[partition][slot]));
    end
    window = history_window[partition][slot];
    if (window >= 0 && window < WINDOWS_MAX) begin
      if (kind == "read") begin
        reads[port][window]++;
      end else begin
        writes[port][window]++;
      end
    end
  endfunction

  // Registers are read between edges, one core cycle apart
  always @(negedge core_clk) begin
    int slot;

    cycle++;
    slot = int'(cycle % HISTORY);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (flag_strobe[partition] && flag_enable[partition] && flag_first[partition] &&
          flag_group[partition] == 0) begin
        window_now[partition]++;
      end
      history_valid[partition][slot] = core_rst_n && flag_strobe[partition] && flag_enable[partition];
      history_window[partition][slot] = window_now[partition];
      history_group[partition][slot] = flag_group[partition];
    end

    if (core_rst_n) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_read[port]) begin
          count_access(port, READ_OFFSET, read_address[port], "read");
        end
        if (port_write[port]) begin
          count_access(port, WRITE_OFFSET, write_address[port], "write");
        end
        if (port_stray[port]) begin
          stray_accesses++;
          report_error($sformatf("partition %0d macro %0d: enabled with no read or write",
                                 port / MACROS, port % MACROS));
        end
      end
    end
  end

  // ==========================================================================
  // Latency from FIFO read to beam magnitude
  // ==========================================================================

  // The probe points of the latency check: a streamed read at partition 0
  // in cycle R, and the beam magnitude of its group at the top
  longint latency_cycle = 0;
  longint read_cycle [$];
  int     read_group [$];
  int     measured = 0;
  int     shortest = 0;
  int     longest = 0;

  always @(negedge core_clk) begin
    longint latency;

    latency_cycle++;
    if (flag_strobe[0] && flag_enable[0] && flag_stream[0]) begin
      read_cycle.push_back(latency_cycle);
      read_group.push_back(int'(flag_group[0]));
    end
    if (core_rst_n && flag_strobe != {PARTITIONS{flag_strobe[0]}}) begin
      report_error("partitions read in different cycles");
    end

    if (dut.magnitude_valid) begin
      if (read_cycle.size() == 0) begin
        report_error("beam magnitude without a streamed read");
      end else begin
        latency = latency_cycle - read_cycle.pop_front();
        if (int'(dut.magnitude_group) != read_group.pop_front()) begin
          report_error("beam magnitude of another group than the read");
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
  // Results
  // ==========================================================================

  // The first result of a start gives the rotation of the phases (the beat
  // of the first read, modulo one symbol). Window 0 is compared with entry 0
  // and every later window with entry 1, as the testbench does.
  int results = 0;
  int checked = 0;
  int rotation = 0;

  function automatic void check_field(input string field, input int window, input longint expected,
                                      input longint seen);
    if (expected != seen) begin
      report_error($sformatf("%s window %0d: result_%s %0d, expected %0d", case_name, window, field,
                             seen, expected));
    end
  endfunction

  function automatic void check_result(input int window);
    int entry;
    int shift;
    int detect;
    int lead;
    longint threshold;

    entry = window == 0 ? 0 : 1;
    if (window == 0) begin
      shift = modulo(entry_peak[0] - int'(result_peak), PHASES);
      if (shift % 4 != 0) begin
        report_error($sformatf("%s: first peak %0d is not a whole-beat rotation of %0d", case_name,
                               result_peak, entry_peak[0]));
      end
      rotation = shift / 4;
    end

    check_field("peak", window, rotate_phase(entry_peak[entry], rotation), int'(result_peak));
    check_field("beam", window, entry_beam[entry], int'(result_beam));
    if (result_antenna !== entry_antenna[entry]) begin
      report_error($sformatf("%s window %0d: result_antenna %h, expected %h", case_name, window,
                             result_antenna, entry_antenna[entry]));
    end

    // Flags of the case's own thresholds
    threshold = threshold_value(window == 0, case_floor, case_scale, entry_sum[1]);
    detect = -1;
    lead = -1;
    for (int candidate = 0; candidate < ENTRIES; candidate++) begin
      if (detect < 0 && threshold == entry_threshold[candidate]) begin
        detect = entry_detect[candidate];
        lead = rotate_phase(entry_lead[candidate], rotation);
      end
    end
    if (detect < 0) begin
      report_error($sformatf("%s window %0d: threshold %0d has no known flags", case_name, window,
                             threshold));
    end else begin
      check_field("detect", window, detect, int'(result_detect));
      check_field("lead", window, lead, int'(result_lead));
    end
    checked++;
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n && result_valid) begin
      if (int'(result_window) != results) begin
        report_error($sformatf("%s: result_window %0d, expected %0d", case_name, result_window,
                               results));
      end
      check_result(int'(result_window));
      results++;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Per window of W symbols, the memory is read on symbols 1 to W-1 and
  // written on symbols 0 to W-2, one access of each macro per group. The
  // last symbol's sums go to the top only.
  function automatic int expected_accesses(input int symbols);
    return GROUPS * (symbols - 1);
  endfunction

  task automatic wait_stopped();
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      u_master.read(ADDRESS_STATUS, status);
      if (!(status & STATUS_RUNNING)) begin
        return;
      end
    end
    report_error("STATUS.RUNNING still 1 after the stop");
  endtask

  // Figures of one case: the range over every partition, macro and window
  task automatic run_case(input string name, input int windows, output string summary);
    int symbols;
    int expected;
    int low_reads;
    int high_reads;
    int low_writes;
    int high_writes;
    real timeout_ns;
    real deadline_ns;

    playing = 1'b0;
    if (!load_case(name)) begin
      summary = {name, ": case not loaded"};
      return;
    end
    symbols = case_length + 1;
    clear_counts();
    results = 0;
    checked = 0;
    measured = 0;
    play_index = 0;
    playing = 1'b1;
    repeat (4) @(posedge sample_clk);

    u_master.write(ADDRESS_CODE_POS, 32'(case_code_pos));
    u_master.write(ADDRESS_CODE_NEG, 32'(case_code_neg));
    u_master.write(ADDRESS_WINDOW, 32'(case_length));
    u_master.write(ADDRESS_THR_FLOOR, 32'(case_floor));
    u_master.write(ADDRESS_THR_SCALE, 32'(case_scale));
    u_master.write(ADDRESS_LEAD_SPAN, 32'(case_span));
    u_master.write(ADDRESS_CTRL, CTRL_ENABLE);

    timeout_ns = 2.0 * (windows + 2) * case_beats * SAMPLE_PERIOD_NS + 20000.0;
    deadline_ns = $realtime + timeout_ns;
    while (results < windows && $realtime < deadline_ns) begin
      @(negedge core_clk);
    end

    // Stop, and let the reads already issued reach the magnitude
    u_master.write(ADDRESS_CTRL, 32'h0);
    wait_stopped();
    repeat (40) @(posedge core_clk);

    if (results < windows) begin
      report_error($sformatf("%s: %0d of %0d results within %0.0f ns", name, results, windows,
                             timeout_ns));
    end
    if (read_cycle.size() != 0) begin
      report_error($sformatf("%s: %0d streamed reads never reached the beam magnitude", name,
                             read_cycle.size()));
      read_cycle.delete();
      read_group.delete();
    end
    if (measured < windows * GROUPS) begin
      report_error($sformatf("%s: latency measured on %0d reads, expected at least %0d", name,
                             measured, windows * GROUPS));
    end else if (shortest != LATENCY_CYCLES || longest != LATENCY_CYCLES) begin
      report_error($sformatf("%s: latency from %0d to %0d core cycles, expected %0d", name,
                             shortest, longest, LATENCY_CYCLES));
    end

    // Accesses of the windows that gave a result
    expected = expected_accesses(symbols);
    low_reads = reads[0][0];
    high_reads = reads[0][0];
    low_writes = writes[0][0];
    high_writes = writes[0][0];
    for (int port = 0; port < PORTS; port++) begin
      for (int window = 0; window < windows; window++) begin
        low_reads = reads[port][window] < low_reads ? reads[port][window] : low_reads;
        high_reads = reads[port][window] > high_reads ? reads[port][window] : high_reads;
        low_writes = writes[port][window] < low_writes ? writes[port][window] : low_writes;
        high_writes = writes[port][window] > high_writes ? writes[port][window] : high_writes;
        if (reads[port][window] != expected || writes[port][window] != expected) begin
          report_error($sformatf("%s window %0d, partition %0d macro %0d: %0d writes and %0d reads, expected %0d each",
                                 name, window, port / MACROS, port % MACROS, writes[port][window],
                                 reads[port][window], expected));
        end
      end
    end

    summary = $sformatf("%s: W %0d, %0d windows, %s a window at each of %0d macros, expected %0d each, %s, %0d results checked",
                        name, symbols, windows,
                        low_writes == high_writes && low_reads == high_reads ?
                          $sformatf("%0d writes and %0d reads", low_writes, low_reads) :
                          $sformatf("%0d to %0d writes and %0d to %0d reads", low_writes, high_writes,
                                    low_reads, high_reads),
                        PORTS, expected,
                        shortest == longest ?
                          $sformatf("latency %0d cycles over %0d reads", longest, measured) :
                          $sformatf("latency %0d to %0d cycles over %0d reads", shortest, longest, measured),
                        checked);
  endtask

  initial begin
    string summaries [CASES];
    string text;

    #(97.3);
    core_rst_n = 1'b1;
    #(41.9);
    sample_rst_n = 1'b1;
    #(58.1);
    fabric_rst_n = 1'b1;

    for (int index = 0; index < CASES; index++) begin
      run_case(CASE_NAMES[index], CASE_WINDOWS[index], summaries[index]);
    end

    text = summaries[0];
    for (int index = 1; index < CASES; index++) begin
      text = {text, "; ", summaries[index]};
    end
    if (stray_accesses > 0 || misplaced_accesses > 0) begin
      text = $sformatf("%0d accesses with no accumulating read, %0d at another group's address; %s",
                       stray_accesses, misplaced_accesses, text);
    end
    if (errors > 0) begin
      $display("check-sram-writes: FAIL (%0d errors; %s)", errors, text);
    end else begin
      $display("check-sram-writes: PASS (%s)", text);
    end
    $finish;
  end

endmodule
