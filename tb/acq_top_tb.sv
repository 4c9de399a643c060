// ============================================================================
// acq_top_tb.sv : self-checking top-level testbench of acq_top
// ============================================================================

`timescale 1ns / 1ps

module acq_top_tb;

  import acq_bench_pkg::*;

`include "tb/acq_top_dut.svh"

  // ==========================================================================
  // Clocks and stimulus at time 0
  // ==========================================================================

  real core_period_ns = CORE_PERIOD_NS;
  real sample_period_ns = SAMPLE_PERIOD_NS;
  real fabric_period_ns = FABRIC_PERIOD_NS;

  initial begin
    #(CORE_PHASE_NS);
    forever begin
      core_clk = ~core_clk;
      #(core_period_ns / 2.0);
    end
  end

  // The receiver may stop its clock, which then stays low until it runs again
  logic sample_clock_stopped = 1'b0;

  initial begin
    #(SAMPLE_PHASE_NS);
    forever begin
      sample_clk = ~sample_clk;
      #(sample_period_ns / 2.0);
      if (!sample_clk) wait (!sample_clock_stopped);
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      fabric_clk = ~fabric_clk;
      #(fabric_period_ns / 2.0);
    end
  end

  initial begin
    core_rst_n = 1'b0;
    sample_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    rx0_data = '0;
    rx1_data = '0;
    rx2_data = '0;
    rx3_data = '0;
    result_ready = 1'b1;
    ahb_hsel = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hsize = 3'b010;
    ahb_hburst = '0;
    ahb_hprot = '0;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b1;
    scan_in = '0;
  end

  // Every reset stage ORs scan_mode into its asynchronous reset, and the
  // reset ports are low from time 0 with no falling edge. Dropping scan_mode
  // before any clock rises gives each stage that edge, so flops that power up
  // at 1 reset at once instead of at their first clock edge.
  initial begin
    #(SCAN_MODE_DROP_NS);
    scan_mode = 1'b0;
  end

  // The bus's HREADY also carries the wait states of another slave
  logic foreign_ready = 1'b1;

  assign ahb_hready = ahb_hreadyout & foreign_ready;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "workload";
  int unsigned random_state = 32'h2545_F491;

  function automatic void fail(input string reason);
    $display("[%0.3f ns] BENCH FAIL: %s", $realtime, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0.3f ns] %s", $realtime, text);
  endfunction

  function automatic int unsigned xorshift(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned next_random();
    return xorshift(random_state);
  endfunction

  // ==========================================================================
  // Test cases
  // ==========================================================================

  logic [127:0] case_memory_a [CASE_LINES];
  logic [127:0] case_memory_b [CASE_LINES];

  string       case_name [2];
  logic [30:0] case_code_pos [2];
  logic [30:0] case_code_neg [2];
  int          case_length [2];
  int          case_floor [2];
  int          case_scale [2];
  int          case_span [2];
  int          case_beats [2] = '{0, 0};
  logic        case_uniform [2] = '{1'b0, 1'b0};

  int          entry_detect [2][ENTRIES];
  int          entry_lead [2][ENTRIES];
  int          entry_peak [2][ENTRIES];
  int          entry_beam [2][ENTRIES];
  logic [95:0] entry_antenna [2][ENTRIES];
  longint      entry_sum [2][ENTRIES];
  longint      entry_threshold [2][ENTRIES];
  int          entry_magnitude [2][ENTRIES];

  function automatic logic [127:0] case_line(input int slot, input int line);
    if (slot == 0) return case_memory_a[line];
    return case_memory_b[line];
  endfunction

  task automatic load_case(input int slot, input string name);
    string path;
    int handle;
    int base;
    logic [127:0] word;

    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) fail({"cannot open the case file ", path});
    $fclose(handle);
    if (slot == 0) $readmemh(path, case_memory_a);
    else $readmemh(path, case_memory_b);

    // Header
    case_name[slot] = name;
    word = case_line(slot, 0);
    case_code_pos[slot] = word[30:0];
    word = case_line(slot, 1);
    case_code_neg[slot] = word[30:0];
    case_length[slot] = int'(case_line(slot, 2));
    case_floor[slot] = int'(case_line(slot, 3));
    case_scale[slot] = int'(case_line(slot, 4));
    case_span[slot] = int'(case_line(slot, 5));
    case_beats[slot] = int'(case_line(slot, 6));
    if (case_beats[slot] != (case_length[slot] + 1) * GROUPS)
      fail($sformatf("%s: P = %0d does not match WINDOW.LENGTH %0d", name, case_beats[slot],
                     case_length[slot]));
    if (int'(case_line(slot, 7)) != ENTRIES)
      fail($sformatf("%s: %0d entries, the bench reads %0d", name, int'(case_line(slot, 7)),
                     ENTRIES));

    // Where every beat is the same, every phase of a lane has the same sums,
    // so the peak is the lowest phase of its lane whatever beat is read first
    case_uniform[slot] = 1'b1;
    for (int antenna = 0; antenna < ANTENNAS; antenna++) begin
      for (int index = 1; index < case_beats[slot]; index++) begin
        if (case_line(slot, HEADER_LINES + antenna * case_beats[slot] + index) !=
            case_line(slot, HEADER_LINES + antenna * case_beats[slot]))
          case_uniform[slot] = 1'b0;
      end
    end

    // Expected entries
    base = HEADER_LINES + ANTENNAS * case_beats[slot];
    if (base + ENTRIES * ENTRY_LINES > CASE_LINES) fail({name, ": case too long"});
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_detect[slot][entry] = int'(case_line(slot, base + 0));
      entry_lead[slot][entry] = int'(case_line(slot, base + 1));
      entry_peak[slot][entry] = int'(case_line(slot, base + 2));
      entry_beam[slot][entry] = int'(case_line(slot, base + 3));
      word = case_line(slot, base + 4);
      entry_antenna[slot][entry] = word[95:0];
      entry_sum[slot][entry] = longint'(case_line(slot, base + 5));
      entry_threshold[slot][entry] = longint'(case_line(slot, base + 6));
      entry_magnitude[slot][entry] = int'(case_line(slot, base + 7));
      base += ENTRY_LINES;
    end
    note($sformatf("case %s: W %0d, floor %0d, scale %0d, span %0d, peak %0d, lead %0d/%0d",
                   name, case_length[slot] + 1, case_floor[slot], case_scale[slot],
                   case_span[slot], entry_peak[slot][0], entry_lead[slot][0],
                   entry_lead[slot][1]));
  endtask

  // ==========================================================================
  // Waveform playback
  // ==========================================================================

  // played_count numbers the beats put on the buses since time 0 (q below).
  // A jump restarts the playback of a case at a chosen beat.
  localparam int JUMPS = 32;

  logic   playing = 1'b0;
  int     play_slot = 0;
  int     play_index = 0;
  longint played_count = 0;
  logic   jump_armed = 1'b0;
  longint jump_due = 0;
  int     jump_next_slot = 0;
  int     jump_next_index = 0;
  longint jump_q [JUMPS];
  int     jump_slot [JUMPS];
  int     jump_index [JUMPS];
  int     jump_count = 0;

  function automatic logic [23:0] playback_beat(input int slot, input int antenna,
                                                input int index);
    logic [127:0] word;
    word = case_line(slot, HEADER_LINES + antenna * case_beats[slot] + index);
    return word[23:0];
  endfunction

  always @(posedge sample_clk) begin
    #(DRIVE_DELAY_NS);
    if (playing) begin
      if (jump_armed && played_count >= jump_due) begin
        play_slot = jump_next_slot;
        play_index = jump_next_index;
        if (jump_count == JUMPS) fail("too many playback jumps");
        jump_q[jump_count] = played_count;
        jump_slot[jump_count] = play_slot;
        jump_index[jump_count] = play_index;
        jump_count++;
        jump_armed = 1'b0;
      end
      rx0_data = playback_beat(play_slot, 0, play_index);
      rx1_data = playback_beat(play_slot, 1, play_index);
      rx2_data = playback_beat(play_slot, 2, play_index);
      rx3_data = playback_beat(play_slot, 3, play_index);
      play_index++;
      if (play_index >= case_beats[play_slot]) play_index = 0;
      played_count++;
    end
  end

  task automatic start_playback(input int slot);
    play_slot = slot;
    play_index = 0;
    jump_q[0] = 0;
    jump_slot[0] = slot;
    jump_index[0] = 0;
    jump_count = 1;
    playing = 1'b1;
  endtask

  // Called between sample edges: the jump applies to the beat numbered q
  task automatic arm_jump(input longint q, input int slot, input int index);
    @(negedge sample_clk);
    if (jump_armed) fail("bench: a playback jump is already armed");
    if (q < played_count) fail("bench: playback jump in the past");
    jump_due = q;
    jump_next_slot = slot;
    jump_next_index = index;
    jump_armed = 1'b1;
  endtask

  function automatic int jump_active(input longint q);
    int active;
    active = 0;
    for (int index = 0; index < jump_count; index++) begin
      if (jump_q[index] <= q) active = index;
    end
    return active;
  endfunction

  function automatic logic jump_between(input longint low, input longint high);
    for (int index = 1; index < jump_count; index++) begin
      if (jump_q[index] > low && jump_q[index] <= high) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Waveform beat played as q, modulo one symbol
  function automatic int beat_residue(input longint q);
    int active;
    active = jump_active(q);
    return modulo(longint'(jump_index[active]) + q - jump_q[active], GROUPS);
  endfunction

  task automatic wait_played(input longint q);
    while (played_count < q) @(negedge sample_clk);
  endtask

  // ==========================================================================
  // Expected results
  // ==========================================================================

  // A start is known from its first result (window 0): its peak gives the
  // waveform beat of the first read modulo one symbol (the rotation). When the
  // bench knows that the start began within one symbol after start_hint, the
  // first read's beat number q0 follows, and with it every window's beats.
  // The peak of a uniform case shows no rotation, so its q0 stays unknown.
  localparam int EPOCHS = 16;

  logic   restart_allowed = 1'b0;
  int     pending_slot = 0;
  int     pending_floor = 0;
  int     pending_scale = 0;
  int     pending_span = 0;
  longint pending_hint = -1;
  int     awaited_serial = 1;

  int     start_serial = 0;
  int     start_results = 0;
  int     start_slot = 0;
  int     start_rotation = 0;
  int     start_residue = 0;
  logic   start_q0_known = 1'b0;
  longint start_q0 = 0;
  int     start_latency_min = 0;
  int     start_latency_max = 0;
  int     previous_start_windows = 0;
  int     next_window = 0;
  logic   window_gap_allowed = 1'b0;
  int     window_gap = 0;

  int     epoch_from [EPOCHS];
  int     epoch_floor [EPOCHS];
  int     epoch_scale [EPOCHS];
  int     epoch_span [EPOCHS];
  int     epoch_count = 0;

  function automatic int start_beats();
    return case_beats[start_slot];
  endfunction

  function automatic longint window_first_q(input int window);
    return start_q0 + GROUPS + longint'(window) * start_beats();
  endfunction

  // Window whose reads hold beat q, for a start with a known q0
  function automatic int window_of_q(input longint q);
    return int'((q - start_q0 - GROUPS) / start_beats());
  endfunction

  // Data of a window are clean when its beats and the delay line's history
  // before them come from one uninterrupted playback of the start's case
  function automatic logic window_clean(input int window);
    longint first;
    if (!start_q0_known) return 1'b1;
    first = window_first_q(window);
    if (jump_between(first - HISTORY_BEATS, first + start_beats() - 1)) return 1'b0;
    return jump_slot[jump_active(first)] == start_slot;
  endfunction

  function automatic int window_rotation(input int window);
    if (!start_q0_known) return start_rotation;
    return beat_residue(window_first_q(window));
  endfunction

  function automatic int epoch_of(input int window);
    int chosen;
    chosen = 0;
    for (int index = 0; index < epoch_count; index++) begin
      if (epoch_from[index] <= window) chosen = index;
    end
    return chosen;
  endfunction

  // Flags are known for the case's own thresholds, for a threshold of 0 (all
  // flagged), at the peak's best magnitude (the peak alone, since the cases
  // have no tie at the peak) and above it (none flagged)
  task automatic expected_edge(input int slot, input int window, input int epoch,
                               input int peak, input int rotation, output int detect,
                               output int lead);
    longint threshold;
    int span;
    int entry;

    entry = window == 0 ? 0 : 1;
    span = epoch_span[epoch];
    threshold = threshold_value(window == 0, epoch_floor[epoch], epoch_scale[epoch],
                                entry_sum[slot][1]);
    detect = -1;
    lead = -1;
    for (int candidate = 0; candidate < ENTRIES; candidate++) begin
      if (detect < 0 && span == case_span[slot] &&
          threshold == entry_threshold[slot][candidate]) begin
        detect = entry_detect[slot][candidate];
        lead = rotate_phase(entry_lead[slot][candidate], rotation);
      end
    end
    if (detect < 0 && threshold == 0) begin
      detect = 1;
      lead = modulo(peak - span_value(span), PHASES);
    end
    if (detect < 0 && threshold >= entry_magnitude[slot][entry]) begin
      detect = threshold == entry_magnitude[slot][entry];
      lead = peak;
    end
    if (detect < 0)
      fail($sformatf("bench: window %0d threshold %0d has no known flags", window, threshold));
  endtask

  // ==========================================================================
  // Detections
  // ==========================================================================

  // Each detection is kept with the span in which it left the core. A firm
  // one must set DETECTED. One that a core reset may have lost, or a dropped
  // window whose result the bench cannot predict, may set it or not.
  localparam int DETECTIONS = 4096;

  real  detection_from [DETECTIONS];
  real  detection_to [DETECTIONS];
  logic detection_firm [DETECTIONS];
  int   detection_count = 0;
  int   detections_on_link = 0;
  int   detections_dropped = 0;
  int   detected_checks = 0;
  real  detected_clear_time = 0.0;
  real  fabric_release_time = 0.0;
  real  result_taken_time = 0.0;

  function automatic void add_detection(input real from, input real to, input logic firm);
    if (detection_count == DETECTIONS) fail("bench: too many detections");
    detection_from[detection_count] = from;
    detection_to[detection_count] = to;
    detection_firm[detection_count] = firm;
    detection_count++;
  endfunction

  // DETECTED is set within 16 fabric cycles of a detection's result, or
  // within 20 of the fabric's release for one held over a fabric reset
  localparam int DETECTED_CYCLES = 16;
  localparam int DETECTED_RELEASE_CYCLES = 20;

  function automatic real detected_settle_ns();
    return DETECTED_CYCLES * fabric_period_ns;
  endfunction

  // irq rises a cycle after DETECTED and is sampled half a cycle later
  function automatic real irq_settle_ns();
    return (DETECTED_CYCLES + 1.5) * fabric_period_ns;
  endfunction

  // ==========================================================================
  // Result checks
  // ==========================================================================

  int     results_loaded = 0;
  int     results_since_core_reset = 0;
  logic   link_holding = 1'b0;
  int     last_window = -1;
  real    last_result_time = 0.0;
  longint last_result_q = 0;
  int     last_detect = 0;
  int     last_lead = 0;
  int     last_peak = 0;
  int     checked_results = 0;
  logic   log_results = 1'b1;

  task automatic check_field(input string field, input int window, input longint expected,
                             input longint seen);
    if (expected != seen)
      fail($sformatf("window %0d: result_%s %0d, expected %0d", window, field, seen, expected));
  endtask

  task automatic learn_start(input int peak, input longint q);
    int shift;
    int active;
    longint hint;
    string remark;

    start_serial++;
    previous_start_windows = next_window;
    start_results = 0;
    start_slot = pending_slot;
    epoch_from[0] = 0;
    epoch_floor[0] = pending_floor;
    epoch_scale[0] = pending_scale;
    epoch_span[0] = pending_span;
    epoch_count = 1;
    next_window = 0;
    restart_allowed = 1'b0;
    hint = pending_hint;
    pending_hint = -1;

    // Rotation from the peak
    shift = modulo(entry_peak[start_slot][0] - peak, PHASES);
    if (shift % 4 != 0)
      fail($sformatf("first result's peak %0d is not a whole-beat rotation of %0d", peak,
                     entry_peak[start_slot][0]));
    start_rotation = shift / 4;

    // Beat numbers of the DUT's symbol boundaries
    if (hint >= 0) begin
      if (jump_between(hint, q)) fail("bench: playback jump inside a start's first window");
      active = jump_active(hint);
    end else begin
      if (jump_between(q - start_beats() - 2 * GROUPS - FIFO_BEATS, q))
        fail("bench: playback jump inside a start's first window");
      active = jump_active(q);
    end
    start_residue = modulo(longint'(start_rotation) - jump_index[active] + jump_q[active],
                           GROUPS);
    start_q0_known = hint >= 0 && !case_uniform[start_slot];
    start_q0 = hint + modulo(start_residue - hint, GROUPS);
    start_latency_min = 1 << 30;
    start_latency_max = -1;
    remark = $sformatf(", first read at waveform beat %0d modulo %0d", start_rotation, GROUPS);
    if (start_q0_known)
      remark = $sformatf("%s, beat number %0d, %0d beats after the start was due", remark,
                         start_q0, start_q0 - hint);
    if (case_uniform[start_slot]) remark = ", every beat alike, first read not known";
    note($sformatf("start %0d: case %s%s", start_serial, case_name[start_slot], remark));
  endtask

  // A dropped window left the core after the held result was loaded
  task automatic note_dropped_window(input int window);
    int rotation;
    int detect;
    int lead;
    if (window > 0 && window_clean(window) && window_clean(window - 1)) begin
      rotation = window_rotation(window);
      expected_edge(start_slot, window, epoch_of(window),
                    rotate_phase(entry_peak[start_slot][1], rotation), rotation, detect, lead);
      if (detect == 1) begin
        add_detection(last_result_time, $realtime, 1'b1);
        detections_dropped++;
      end
    end else begin
      add_detection(last_result_time, $realtime, 1'b0);
    end
  endtask

  task automatic process_result(input logic detect, input int lead, input int peak,
                                input int beam, input logic [95:0] antenna, input int window,
                                input longint q);
    int entry;
    int rotation;
    int expected_detect;
    int expected_lead;
    int latency;
    logic data_clean;
    logic threshold_clean;
    string remark;

    if (window == 0 && !restart_allowed) fail("unexpected restart: result_window 0");

    // Drops behind a held result show only in the next index of its start
    if (window == 0 &&
        result_taken_time > last_result_time + RESULT_SPACING_CYCLES * core_period_ns)
      add_detection(last_result_time, $realtime, 1'b0);
    if (window == 0 && restart_allowed) learn_start(peak, q);

    // Window index, with gaps only where results are dropped
    if (window != next_window) begin
      if (!window_gap_allowed || window < next_window)
        fail($sformatf("result_window %0d, expected %0d", window, next_window));
      window_gap += window - next_window;
      for (int skipped = next_window; skipped < window; skipped++) note_dropped_window(skipped);
    end
    next_window = window + 1;

    // Loaded within 160 core cycles of the window's last read, which comes
    // at most a full FIFO after the window's last beat
    latency = 0;
    if (start_q0_known) begin
      latency = int'(q - (window_first_q(window) + start_beats() - 1));
      if (latency < 0 ||
          latency > RESULT_CYCLES * core_period_ns / sample_period_ns + FIFO_BEATS + 1)
        fail($sformatf("window %0d loaded %0d beats after its last beat", window, latency));
      if (latency < start_latency_min) start_latency_min = latency;
      if (latency > start_latency_max) start_latency_max = latency;
    end

    // Fields
    entry = window == 0 ? 0 : 1;
    rotation = window_rotation(window);
    data_clean = window_clean(window);
    threshold_clean = data_clean && (window == 0 || window_clean(window - 1));
    if (data_clean) begin
      check_field("peak", window, rotate_phase(entry_peak[start_slot][entry], rotation), peak);
      check_field("beam", window, entry_beam[start_slot][entry], beam);
      if (antenna !== entry_antenna[start_slot][entry])
        fail($sformatf("window %0d: result_antenna %h, expected %h", window, antenna,
                       entry_antenna[start_slot][entry]));
    end
    if (threshold_clean) begin
      expected_edge(start_slot, window, epoch_of(window), peak, rotation, expected_detect,
                    expected_lead);
      check_field("detect", window, expected_detect, detect);
      check_field("lead", window, expected_lead, lead);
      checked_results++;
    end

    start_results++;
    last_window = window;
    last_result_time = $realtime;
    last_result_q = q;
    last_detect = detect;
    last_lead = lead;
    last_peak = peak;
    if (log_results) begin
      remark = "";
      if (start_q0_known) remark = $sformatf(", loaded %0d beats after the window", latency);
      if (!threshold_clean) remark = {remark, ", edge not checked"};
      if (!data_clean) remark = {remark, ", not checked"};
      note($sformatf("result window %0d: detect %0d lead %0d peak %0d beam %0d%s", window,
                     detect, lead, peak, beam, remark));
    end
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // Inputs change DRIVE_DELAY_NS after a rising edge and outputs are sampled
  // on the falling edge, so no process races the DUT at an edge.
  logic        monitors_armed = 1'b0;
  logic        irq_allowed = 1'b0;
  int          irq_rises = 0;
  int          irq_high_cycles = 0;
  logic        irq_previous = 1'b0;
  real         irq_change_time = 0.0;
  logic        ready_random = 1'b0;
  logic        held_detect = 1'b0;
  logic [8:0]  held_lead = '0;
  logic [8:0]  held_peak = '0;
  logic [3:0]  held_beam = '0;
  logic [95:0] held_antenna = '0;
  logic [15:0] held_window = '0;

  always @(negedge core_clk) begin
    if (monitors_armed) begin
      if (!core_rst_n) begin
        if (result_valid || result_detect || result_lead != 0 || result_peak != 0 ||
            result_beam != 0 || result_antenna != 0 || result_window != 0)
          fail("result outputs not 0 during core reset");
        if (link_holding) result_taken_time = $realtime;
        link_holding = 1'b0;
      end else if (result_valid) begin
        if (!link_holding) begin
          held_detect = result_detect;
          held_lead = result_lead;
          held_peak = result_peak;
          held_beam = result_beam;
          held_antenna = result_antenna;
          held_window = result_window;
          results_loaded++;
          results_since_core_reset++;
          link_holding = 1'b1;
          if (result_detect) begin
            add_detection($realtime - core_period_ns, $realtime, 1'b1);
            detections_on_link++;
          end
          process_result(result_detect, int'(result_lead), int'(result_peak),
                         int'(result_beam), result_antenna, int'(result_window), played_count);
        end else if (held_detect !== result_detect || held_lead !== result_lead ||
                     held_peak !== result_peak || held_beam !== result_beam ||
                     held_antenna !== result_antenna || held_window !== result_window) begin
          fail("result fields changed while held on the link");
        end
        if (result_ready) begin
          link_holding = 1'b0;
          result_taken_time = $realtime;
        end
      end else if (link_holding) begin
        fail("result_valid fell before the result was taken");
      end
    end
  end

  always @(posedge core_clk) begin
    #(DRIVE_DELAY_NS);
    if (ready_random) result_ready = next_random() % 3 != 0;
  end

  // irq rises, and irq held high through a W1C of DETECTED, kept while a
  // run records them
  localparam int IRQ_RECORDS = 1024;

  logic irq_recording = 1'b0;
  real  irq_rise_time [IRQ_RECORDS];
  int   irq_rise_records = 0;
  real  irq_hold_time [IRQ_RECORDS];
  int   irq_hold_records = 0;

  always @(negedge fabric_clk) begin
    if (monitors_armed) begin
      if (!fabric_rst_n && ahb_hreadyout) fail("ahb_hreadyout high during fabric reset");
      if (ahb_hresp) fail("ahb_hresp not OKAY");
      if (irq && !irq_previous) begin
        irq_rises++;
        if (irq_recording && irq_rise_records < IRQ_RECORDS) begin
          irq_rise_time[irq_rise_records] = $realtime;
          irq_rise_records++;
        end
      end
      if (irq) irq_high_cycles++;
      if (irq && !irq_allowed) fail("irq raised");
      if (irq != irq_previous) irq_change_time = $realtime;
      irq_previous = irq;
    end
  end

  task automatic set_ready(input logic value);
    @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    result_ready = value;
  endtask

  // Outputs read by the main thread are read between edges
  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
    @(negedge fabric_clk);
  endtask

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  logic        ahb_sampled_ready = 1'b0;
  logic        ahb_sampled_readyout = 1'b0;
  logic [31:0] ahb_sampled_rdata = '0;
  logic [31:0] ahb_edge_rdata = '0;
  real         ahb_aligned_time = -1.0;
  logic        ahb_aborted = 1'b0;
  int          ahb_edge_waits = 0;
  int          ahb_address_waits = 0;
  int          ahb_data_waits = 0;
  real         ahb_done_time = 0.0;
  real         ahb_edge_time = 0.0;

  localparam int BURST_LENGTH = 48;

  logic [11:0] burst_address [BURST_LENGTH];
  logic        burst_write [BURST_LENGTH];
  logic [31:0] burst_data [BURST_LENGTH];
  logic [31:0] burst_read_data [BURST_LENGTH];
  int          burst_waits [BURST_LENGTH];
  real         burst_end_time [BURST_LENGTH];
  int          burst_count = 0;

  logic ahb_log = 1'b0;

  always @(negedge fabric_clk) begin
    ahb_sampled_ready = ahb_hready;
    ahb_sampled_readyout = ahb_hreadyout;
    ahb_sampled_rdata = ahb_hrdata;
    if (ahb_log)
      note($sformatf("bus sel %b trans %b write %b addr %03h wdata %h ready %b rdata %h",
                     ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hreadyout,
                     ahb_hrdata));
  end

  // Another slave answers the transfers that the block does not select with
  // up to three wait states, while the master already holds its next address
  // phase, which may select the block
  logic        foreign_address = 1'b0;
  int          foreign_waits = 0;
  int unsigned foreign_state = 32'h6A09_E667;

  always @(negedge fabric_clk) begin
    foreign_address = ahb_hready && !ahb_hsel && ahb_htrans[1];
  end

  always @(posedge fabric_clk) begin
    #(DRIVE_DELAY_NS);
    if (foreign_waits > 0) foreign_waits--;
    else if (foreign_address) foreign_waits = xorshift(foreign_state) % 4;
    foreign_ready = foreign_waits == 0;
  end

  // Read data change only at the end of a read's address phase, at the end
  // of a read's wait state (a read behind a write) or in reset
  logic        rdata_free = 1'b1;
  logic [31:0] rdata_held = '0;
  logic        data_phase_read = 1'b0;

  always @(negedge fabric_clk) begin
    if (monitors_armed && fabric_rst_n && !rdata_free && ahb_hrdata !== rdata_held)
      fail($sformatf("ahb_hrdata changed from %h to %h outside a read", rdata_held, ahb_hrdata));
    rdata_free = !fabric_rst_n || (data_phase_read && !ahb_hreadyout) ||
                 (ahb_hready && ahb_hsel && ahb_htrans[1] && !ahb_hwrite);
    rdata_held = ahb_hrdata;
    if (!fabric_rst_n) data_phase_read = 1'b0;
    else if (ahb_hready) data_phase_read = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
  end

  // A W1C of DETECTED takes effect at the edge that ends its data phase. An
  // event captured at that edge wins, and irq then stays high instead of
  // falling two samples later.
  logic data_phase_status_write = 1'b0;
  int   clear_samples = 0;

  always @(negedge fabric_clk) begin
    if (clear_samples > 0) begin
      clear_samples = irq ? clear_samples - 1 : 0;
      if (irq && clear_samples == 0 && irq_recording && irq_hold_records < IRQ_RECORDS) begin
        irq_hold_time[irq_hold_records] = $realtime;
        irq_hold_records++;
      end
    end
    if (!fabric_rst_n) begin
      data_phase_status_write = 1'b0;
    end else if (ahb_hready) begin
      if (data_phase_status_write && ahb_hwdata[4]) begin
        detected_clear_time = $realtime + fabric_period_ns / 2.0;
        clear_samples = irq ? 2 : 0;
      end
      data_phase_status_write = ahb_hsel && ahb_htrans[1] && ahb_hwrite &&
                                ahb_haddr[11:2] == ADDRESS_STATUS[11:2];
    end
  end

  // A fabric reset clears DETECTED, and events held in the core set it after
  // the release
  always @(negedge fabric_rst_n) detected_clear_time = $realtime;

  always @(posedge fabric_rst_n) fabric_release_time = $realtime;

  // A core reset may lose the events of its last few fabric cycles
  always @(negedge core_rst_n) begin
    for (int index = 0; index < detection_count; index++) begin
      if (detection_to[index] > $realtime - CORE_RESET_LOSS_CYCLES * fabric_period_ns)
        detection_firm[index] = 1'b0;
    end
  end

  task automatic ahb_drive_address(input logic write, input logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_haddr = address;
    ahb_hsize = 3'(next_random());
    ahb_hburst = 3'(next_random());
    ahb_hprot = 4'(next_random());
  endtask

  // Between transfers the bus carries IDLE, BUSY, or a transfer for another
  // slave, none of which the block may take
  task automatic ahb_drive_idle();
    int unsigned choice;
    choice = next_random() % 3;
    ahb_hsel = choice != 0;
    ahb_htrans = choice == 0 ? HTRANS_NONSEQ : (choice == 1 ? HTRANS_IDLE : HTRANS_BUSY);
    ahb_hwrite = 1'(next_random());
    ahb_haddr = 12'(next_random()) & 12'h03C;
    ahb_hsize = 3'(next_random());
    ahb_hburst = 3'(next_random());
    ahb_hprot = 4'(next_random());
    ahb_hwdata = next_random();
  endtask

  // Waits for the rising edge that ends the current phase. Only the block's
  // own wait states are counted, since the other slave's also hold the bus.
  task automatic ahb_edge();
    logic ready;
    logic block_ready;
    ahb_edge_waits = 0;
    forever begin
      @(posedge fabric_clk);
      ahb_edge_time = $realtime;
      ready = ahb_sampled_ready;
      block_ready = ahb_sampled_readyout;
      ahb_edge_rdata = ahb_sampled_rdata;
      #(DRIVE_DELAY_NS);
      ahb_aligned_time = $realtime;
      if (!fabric_rst_n) begin
        ahb_aborted = 1'b1;
        return;
      end
      if (ready) return;
      if (!block_ready) ahb_edge_waits++;
    end
  endtask

  // Transfers start just after a rising edge
  task automatic ahb_align();
    if ($realtime != ahb_aligned_time) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
    end
  endtask

  task automatic ahb_idle_cycle();
    ahb_drive_idle();
    if (!ahb_aborted) begin
      @(posedge fabric_clk);
      #(DRIVE_DELAY_NS);
    end
    ahb_aligned_time = $realtime;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address,
                            input logic [31:0] data, output logic [31:0] read_data);
    ahb_align();
    ahb_aborted = 1'b0;
    ahb_drive_address(write, address);
    ahb_hwdata = next_random();
    ahb_edge();
    ahb_address_waits = ahb_edge_waits;
    ahb_data_waits = 0;
    read_data = '0;
    if (!ahb_aborted) begin
      ahb_drive_idle();
      ahb_hwdata = write ? data : next_random();
      ahb_edge();
      ahb_data_waits = ahb_edge_waits;
      read_data = ahb_edge_rdata;
    end
    ahb_done_time = ahb_edge_time;
    ahb_idle_cycle();
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, unused);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(1'b0, address, '0, data);
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h at 0x%03h, expected %h", what, data, address, expected));
  endtask

  task automatic burst_clear();
    burst_count = 0;
  endtask

  task automatic burst_add(input logic write, input logic [11:0] address,
                           input logic [31:0] data);
    burst_write[burst_count] = write;
    burst_address[burst_count] = address;
    burst_data[burst_count] = data;
    burst_count++;
  endtask

  // Transfers back to back: each address phase overlaps the previous data phase
  task automatic ahb_burst();
    ahb_align();
    ahb_aborted = 1'b0;
    ahb_drive_address(burst_write[0], burst_address[0]);
    ahb_hwdata = next_random();
    for (int index = 0; index <= burst_count && !ahb_aborted; index++) begin
      ahb_edge();
      if (index > 0) begin
        burst_waits[index - 1] = ahb_edge_waits;
        burst_read_data[index - 1] = ahb_edge_rdata;
        burst_end_time[index - 1] = ahb_edge_time;
      end
      if (index + 1 < burst_count) ahb_drive_address(burst_write[index + 1],
                                                     burst_address[index + 1]);
      else ahb_drive_idle();
      if (index < burst_count) ahb_hwdata = burst_write[index] ? burst_data[index]
                                                                 : next_random();
    end
    ahb_done_time = ahb_edge_time;
    ahb_idle_cycle();
  endtask

  // ==========================================================================
  // Configuration and status
  // ==========================================================================

  task automatic add_configuration(input int slot);
    burst_add(1'b1, ADDRESS_CODE_POS, 32'(case_code_pos[slot]));
    burst_add(1'b1, ADDRESS_CODE_NEG, 32'(case_code_neg[slot]));
    burst_add(1'b1, ADDRESS_WINDOW, 32'(case_length[slot]));
    burst_add(1'b1, ADDRESS_THR_FLOOR, 32'(case_floor[slot]));
    burst_add(1'b1, ADDRESS_THR_SCALE, 32'(case_scale[slot]));
    burst_add(1'b1, ADDRESS_LEAD_SPAN, 32'(case_span[slot]));
  endtask

  // Configuration writes never wait, even behind a pending transfer
  task automatic check_configuration_waits();
    for (int index = 0; index < burst_count; index++) begin
      if (burst_waits[index] != 0)
        fail($sformatf("configuration write %0d (0x%03h) waited %0d cycles", index,
                       burst_address[index], burst_waits[index]));
    end
  endtask

  task automatic check_configuration(input int slot, input logic [31:0] control);
    ahb_expect(ADDRESS_CODE_POS, 32'(case_code_pos[slot]), "CODE_POS");
    ahb_expect(ADDRESS_CODE_NEG, 32'(case_code_neg[slot]), "CODE_NEG");
    ahb_expect(ADDRESS_WINDOW, 32'(case_length[slot]), "WINDOW");
    ahb_expect(ADDRESS_THR_FLOOR, 32'(case_floor[slot]), "THR_FLOOR");
    ahb_expect(ADDRESS_THR_SCALE, 32'(case_scale[slot]), "THR_SCALE");
    ahb_expect(ADDRESS_LEAD_SPAN, 32'(case_span[slot]), "LEAD_SPAN");
    ahb_expect(ADDRESS_CTRL, control, "CTRL");
  endtask

  task automatic expect_start(input int slot);
    awaited_serial = start_serial + 1;
    pending_slot = slot;
    pending_floor = case_floor[slot];
    pending_scale = case_scale[slot];
    pending_span = case_span[slot];
    pending_hint = -1;
    restart_allowed = 1'b1;
  endtask

  // Configures a case and enables it from STOPPED, back to back
  task automatic start_case(input int slot, input logic [31:0] interrupts);
    expect_start(slot);
    burst_clear();
    add_configuration(slot);
    burst_add(1'b1, ADDRESS_CTRL, CTRL_ENABLE | interrupts);
    ahb_burst();
    if (ahb_aborted) fail("configuration burst aborted");
    pending_hint = played_count;
    check_configuration_waits();
    check_configuration(slot, CTRL_ENABLE | interrupts);
  endtask

  task automatic read_status(output logic [31:0] status);
    ahb_read(ADDRESS_STATUS, status);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value,
                             input int cycles, input string what);
    logic [31:0] status;
    real limit;
    limit = $realtime + cycles * fabric_period_ns;
    forever begin
      read_status(status);
      if ((status & mask) == value) return;
      if ($realtime > limit)
        fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
    end
  endtask

  // A read begun after the bound must find DETECTED, though one under way
  // at the bound may not
  task automatic wait_detected(input real bound, input string what);
    logic [31:0] status;
    real begun;
    forever begin
      begun = $realtime;
      read_status(status);
      if (status & STATUS_DETECTED) return;
      if (begun > bound) fail($sformatf("%s: STATUS %h without DETECTED", what, status));
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] value,
                               input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) != value)
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
  endtask

  // DETECTED at time sampled: 1 after a settled firm detection since the last
  // clear, 0 where no detection came near that clear, and -1 (either) else
  function automatic int expected_detected(input real sampled);
    int expected;
    real settle;
    real settled;
    real hold_end;

    settle = detected_settle_ns();
    expected = 0;
    for (int index = 0; index < detection_count; index++) begin
      if (detection_to[index] > detected_clear_time - settle) begin
        settled = detection_to[index] + settle;
        if (settled < fabric_release_time + DETECTED_RELEASE_CYCLES * fabric_period_ns)
          settled = fabric_release_time + DETECTED_RELEASE_CYCLES * fabric_period_ns;
        if (detection_firm[index] && detection_from[index] > detected_clear_time &&
            settled <= sampled)
          return 1;
        expected = -1;
      end
    end

    // A result held past the next window's end may have dropped one
    hold_end = link_holding ? $realtime : result_taken_time;
    if (hold_end > last_result_time + RESULT_SPACING_CYCLES * core_period_ns &&
        hold_end > detected_clear_time - settle)
      expected = -1;
    return expected;
  endfunction

  task automatic expect_detected(input string what);
    logic [31:0] status;
    real sampled;
    int expected;
    sampled = $realtime;
    read_status(status);
    expected = expected_detected(sampled);
    detected_checks++;
    if (expected >= 0 && status[4] != expected[0])
      fail($sformatf("%s: DETECTED %0d, expected %0d (%0d detections on the link, %0d dropped)",
                     what, status[4], expected, detections_on_link, detections_dropped));
  endtask

  // The counters are snapshot copies, so they are polled
  task automatic expect_counts(input int drops, input string what);
    logic [31:0] results;
    logic [31:0] dropped;
    real limit;
    limit = $realtime + 100 * fabric_period_ns;
    forever begin
      ahb_read(ADDRESS_RESULT_COUNT, results);
      ahb_read(ADDRESS_DROP_COUNT, dropped);
      if (results == 32'(results_since_core_reset & 16'hFFFF) && dropped == 32'(drops)) return;
      if ($realtime > limit)
        fail($sformatf("%s: RESULT_COUNT %0d DROP_COUNT %0d, expected %0d and %0d", what,
                       results, dropped, results_since_core_reset, drops));
    end
  endtask

  // Clean end of a run: running, no FIFO ever written while full, nothing
  // dropped unless the run dropped results on purpose
  task automatic expect_clean_status(input int drops, input string what);
    wait_status(STATUS_CONFIG_PENDING, 0, 30, what);
    ahb_write(ADDRESS_STATUS, STATUS_RUNNING | STATUS_CONFIG_PENDING);
    expect_status(STATUS_RUNNING | STATUS_FIFO_ERROR | STATUS_RESULT_DROP, STATUS_RUNNING, what);
    expect_counts(drops, what);
    if (irq) fail({what, ": irq high"});

    // DETECTED against the detections seen, then cleared for the next check
    expect_detected(what);
    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  // Waits for the results of the start announced by expect_start
  task automatic wait_started(input int count);
    real limit;
    limit = $realtime + (count + 3) * window_ns(pending_slot) + 6000.0;
    while (start_serial < awaited_serial || start_results < count) begin
      @(negedge core_clk);
      if ($realtime > limit)
        fail($sformatf("timeout waiting for %0d results of start %0d (%0d of start %0d)",
                       count, awaited_serial, start_results, start_serial));
    end
  endtask

  task automatic wait_window(input int window, input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns;
    while (last_window < window) begin
      @(negedge core_clk);
      if ($realtime > limit)
        fail($sformatf("timeout waiting for window %0d (last %0d)", window, last_window));
    end
  endtask

  task automatic wait_irq(input real timeout_ns, input string what);
    real limit;
    limit = $realtime + timeout_ns;
    while (!irq) begin
      @(negedge fabric_clk);
      if ($realtime > limit) fail({"timeout waiting for irq: ", what});
    end
  endtask

  function automatic real window_ns(input int slot);
    return case_beats[slot] * sample_period_ns;
  endfunction

  // Next beat number at or after played_count + margin with the given offset
  // from a DUT symbol boundary
  function automatic longint next_symbol_point(input int offset, input int margin);
    longint q;
    q = played_count + margin;
    return q + modulo(start_residue + offset - q, GROUPS);
  endfunction

  // Next point inside a window of the current start (its q0 must be known)
  function automatic longint next_window_point(input int offset);
    int window;
    window = window_of_q(played_count + start_beats() - offset - 1);
    return window_first_q(window) + offset;
  endfunction

  function automatic logic [31:0] threshold_mask(input logic [11:0] address);
    if (address == ADDRESS_THR_FLOOR) return MASK_THR_FLOOR;
    if (address == ADDRESS_THR_SCALE) return MASK_THR_SCALE;
    return MASK_LEAD_SPAN;
  endfunction

  // A threshold register written well inside window k applies from k + 1
  task automatic write_threshold(input int count, input logic [11:0] address [3],
                                 input logic [31:0] value [3]);
    longint point;
    int window;
    if (!start_q0_known) fail("bench: threshold change needs a start with a known q0");
    point = next_window_point(24);
    wait_played(point);
    window = window_of_q(point);

    // Inverted values twice first. The transfer that the first write starts
    // loads its copy two cycles later, so the last values reach the core only
    // if a write during that transfer is sent again after it.
    burst_clear();
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < count; index++) begin
        burst_add(1'b1, address[index], ~value[index] & threshold_mask(address[index]));
      end
    end
    for (int index = 0; index < count; index++) burst_add(1'b1, address[index], value[index]);
    ahb_burst();
    check_configuration_waits();
    wait_status(STATUS_CONFIG_PENDING, 0, 40, "threshold transfer");
    if (window_of_q(played_count) != window)
      fail("bench: threshold change reached the next window");
    epoch_from[epoch_count] = window + 1;
    epoch_floor[epoch_count] = epoch_floor[epoch_count - 1];
    epoch_scale[epoch_count] = epoch_scale[epoch_count - 1];
    epoch_span[epoch_count] = epoch_span[epoch_count - 1];
    for (int index = 0; index < count; index++) begin
      if (address[index] == ADDRESS_THR_FLOOR) epoch_floor[epoch_count] = int'(value[index]);
      if (address[index] == ADDRESS_THR_SCALE) epoch_scale[epoch_count] = int'(value[index]);
      if (address[index] == ADDRESS_LEAD_SPAN) epoch_span[epoch_count] = int'(value[index]);
    end
    note($sformatf("thresholds from window %0d: floor %0d scale %0d span %0d", window + 1,
                   epoch_floor[epoch_count], epoch_scale[epoch_count],
                   epoch_span[epoch_count]));
    epoch_count++;
  endtask

  task automatic write_one_threshold(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    addresses[0] = address;
    values[0] = value;
    write_threshold(1, addresses, values);
  endtask

  // Threshold changes take effect for the window after the write's window
  task automatic threshold_step(input logic [11:0] address, input logic [31:0] value);
    write_one_threshold(address, value);
    wait_window(epoch_from[epoch_count - 1] + 1, 3 * window_ns(start_slot) + 4000.0);
  endtask

  // The peak's best magnitude M and the window sum S, seen through detect: a
  // floor of M flags the peak and M + 1 does not, and the smallest scale with
  // S * scale >> 13 >= M puts the sum's threshold at or just above M
  task automatic magnitude_steps(input int slot);
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    longint magnitude;
    longint scale;

    magnitude = entry_magnitude[slot][1];
    threshold_step(ADDRESS_THR_FLOOR, 32'(magnitude));
    threshold_step(ADDRESS_THR_FLOOR, 32'(magnitude + 1));
    scale = (magnitude * 8192 + entry_sum[slot][1] - 1) / entry_sum[slot][1];
    if (scale <= MASK_THR_SCALE) begin
      addresses[0] = ADDRESS_THR_FLOOR;
      addresses[1] = ADDRESS_THR_SCALE;
      values[0] = 0;
      values[1] = 32'(scale);
      write_threshold(2, addresses, values);
      wait_window(epoch_from[epoch_count - 1] + 1, 3 * window_ns(start_slot) + 4000.0);
    end
    restore_thresholds(slot);
  endtask

  task automatic restore_thresholds(input int slot);
    logic [11:0] addresses [3];
    logic [31:0] values [3];
    addresses[0] = ADDRESS_THR_FLOOR;
    addresses[1] = ADDRESS_THR_SCALE;
    addresses[2] = ADDRESS_LEAD_SPAN;
    values[0] = 32'(case_floor[slot]);
    values[1] = 32'(case_scale[slot]);
    values[2] = 32'(case_span[slot]);
    write_threshold(3, addresses, values);
    wait_window(epoch_from[epoch_count - 1] + 1, 3 * window_ns(start_slot) + 4000.0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [31:0] id_value = '0;

  task automatic bench_reset();
    fork
      begin
        #(41.3);
        core_rst_n = 1'b1;
      end
      begin
        #(47.9);
        sample_rst_n = 1'b1;
      end
      begin
        #(53.7);
        fabric_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge fabric_clk);
    monitors_armed = 1'b1;
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "reset values transfer");
    ahb_read(ADDRESS_ID, id_value);
    if (id_value[31:8] != ID_PREFIX || id_value[7:0] < BEAMS_MIN || id_value[7:0] > BEAMS_MAX)
      fail($sformatf("ID %h", id_value));
    if (id_value[7:0] != CASE_BEAMS)
      fail($sformatf("ID gives %0d beams, the cases are written for %0d", id_value[7:0],
                     CASE_BEAMS));
    for (int slot = 0; slot < 2; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (case_beats[slot] != 0 && entry_beam[slot][entry] >= id_value[7:0])
          fail($sformatf("case %s expects beam %0d, ID gives %0d beams", case_name[slot],
                         entry_beam[slot][entry], id_value[7:0]));
      end
    end
    note($sformatf("ID %h", id_value));
  endtask

  // ==========================================================================
  // Register map
  // ==========================================================================

  task automatic check_register(input logic [11:0] address, input logic [31:0] mask,
                                input string name);
    logic [31:0] patterns [4];
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5555_5555;
    patterns[2] = 32'hAAAA_AAAA;
    patterns[3] = 32'h0000_0000;
    foreach (patterns[index]) begin
      if (address == ADDRESS_CTRL) patterns[index][0] = 1'b0;
      ahb_write(address, patterns[index]);
      ahb_expect(address, patterns[index] & mask, name);
    end
  endtask

  task automatic register_map_test();
    logic [11:0] unmapped [6];
    logic [31:0] status;

    // Reset values
    ahb_expect(ADDRESS_CTRL, 0, "CTRL reset");
    ahb_expect(ADDRESS_CODE_POS, 0, "CODE_POS reset");
    ahb_expect(ADDRESS_CODE_NEG, 0, "CODE_NEG reset");
    ahb_expect(ADDRESS_WINDOW, 0, "WINDOW reset");
    ahb_expect(ADDRESS_THR_FLOOR, 0, "THR_FLOOR reset");
    ahb_expect(ADDRESS_THR_SCALE, 0, "THR_SCALE reset");
    ahb_expect(ADDRESS_LEAD_SPAN, 0, "LEAD_SPAN reset");
    ahb_expect(ADDRESS_STATUS, 0, "STATUS reset");
    ahb_expect(ADDRESS_RESULT_COUNT, 0, "RESULT_COUNT reset");
    ahb_expect(ADDRESS_DROP_COUNT, 0, "DROP_COUNT reset");

    // Read-write bits
    check_register(ADDRESS_CTRL, MASK_CTRL, "CTRL");
    check_register(ADDRESS_CODE_POS, MASK_CODE, "CODE_POS");
    check_register(ADDRESS_CODE_NEG, MASK_CODE, "CODE_NEG");
    check_register(ADDRESS_WINDOW, MASK_WINDOW, "WINDOW");
    check_register(ADDRESS_THR_FLOOR, MASK_THR_FLOOR, "THR_FLOOR");
    check_register(ADDRESS_THR_SCALE, MASK_THR_SCALE, "THR_SCALE");
    check_register(ADDRESS_LEAD_SPAN, MASK_LEAD_SPAN, "LEAD_SPAN");

    // Read-only registers and unmapped offsets ignore writes
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "register test transfers");
    unmapped[0] = 12'h02C;
    unmapped[1] = 12'h030;
    unmapped[2] = 12'h040;
    unmapped[3] = 12'h404;
    unmapped[4] = 12'h804;
    unmapped[5] = 12'hFFC;
    foreach (unmapped[index]) begin
      ahb_write(unmapped[index], 32'hFFFF_FFFF);
      ahb_expect(unmapped[index], 0, "unmapped offset");
    end
    ahb_write(ADDRESS_ID, 32'h0);
    ahb_write(ADDRESS_RESULT_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_DROP_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDRESS_ID, id_value, "ID after a write");
    ahb_expect(ADDRESS_RESULT_COUNT, 0, "RESULT_COUNT after a write");
    ahb_expect(ADDRESS_DROP_COUNT, 0, "DROP_COUNT after a write");
    ahb_expect(ADDRESS_STATUS, 0, "STATUS after writing ones");
    ahb_expect(ADDRESS_CTRL, 0, "CTRL after unmapped writes");

    // Only haddr[11:2] is decoded
    ahb_write(ADDRESS_CODE_NEG | 12'h003, 32'h1234_5678);
    ahb_expect(ADDRESS_CODE_NEG | 12'h002, 32'h1234_5678, "CODE_NEG through byte offsets");
    ahb_expect(ADDRESS_ID | 12'h001, id_value, "ID through a byte offset");

    // A configuration write keeps CONFIG_PENDING high until the core has it
    ahb_write(ADDRESS_CODE_NEG, 32'h0);
    read_status(status);
    if (!(status & STATUS_CONFIG_PENDING)) fail("CONFIG_PENDING low just after a write");
    wait_status(STATUS_CONFIG_PENDING, 0, 20, "CONFIG_PENDING after one write");

    // A read right after a write waits one cycle and returns the new value
    burst_clear();
    burst_add(1'b1, ADDRESS_LEAD_SPAN, 32'h0000_01A5);
    burst_add(1'b0, ADDRESS_LEAD_SPAN, 32'h0);
    ahb_burst();
    if (burst_waits[0] != 0) fail("write with nothing pending waited");
    if (burst_waits[1] != 1)
      fail($sformatf("read after a write waited %0d cycles, expected 1", burst_waits[1]));
    if (burst_read_data[1] !== 32'h0000_01A5)
      fail($sformatf("read after a write returned %h", burst_read_data[1]));

    // Two configuration writes back to back, the second while the first's
    // transfer is pending: neither waits, and a read behind them waits one
    // cycle and returns the second value
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "transfer before two writes");
    burst_clear();
    burst_add(1'b1, ADDRESS_THR_SCALE, 32'h0000_005A);
    burst_add(1'b1, ADDRESS_THR_SCALE, 32'h0000_00A5);
    burst_add(1'b0, ADDRESS_THR_SCALE, 32'h0);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    if (burst_waits[0] != 0 || burst_waits[1] != 0)
      fail($sformatf("two configuration writes waited %0d and %0d cycles", burst_waits[0],
                     burst_waits[1]));
    if (burst_waits[2] != 1)
      fail($sformatf("read after two writes waited %0d cycles, expected 1", burst_waits[2]));
    if (burst_read_data[2] !== 32'h0000_00A5)
      fail($sformatf("read after two writes returned %h", burst_read_data[2]));
    if (!(burst_read_data[3] & STATUS_CONFIG_PENDING))
      fail("CONFIG_PENDING low just after two writes");
    ahb_write(ADDRESS_THR_SCALE, 32'h0);
    ahb_write(ADDRESS_LEAD_SPAN, 32'h0);
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "register test end");
    note("register map checked");
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  localparam logic [31:0] INTERRUPTS = CTRL_IRQ_FIFO | CTRL_IRQ_DROP;

  task automatic begin_run(input string name, input int results);
    load_case(0, name);
    start_playback(0);
    bench_reset();
    start_case(0, INTERRUPTS);
    wait_started(results);
  endtask

  task automatic stop_acquisition();
    ahb_write(ADDRESS_CTRL, INTERRUPTS);
    wait_status(STATUS_RUNNING, 0, 60, "stopped");
  endtask

  // Sustained full rate: several windows with result_ready high
  task automatic run_workload();
    int first_window;
    real first_time;
    int windows;
    real rate;
    real nominal;

    begin_run("workload", 2);
    first_window = last_window;
    first_time = last_result_time;
    $display("FIGURE power_from_ns %0.1f", first_time);

    // The read lag wanders by a few beats with the FIFO level, so the span is
    // long enough to hold that error under 1e-4
    windows = 130;
    log_results = 1'b0;
    wait_window(first_window + windows, (windows + 2) * window_ns(0));
    rate = 1000.0 * (last_window - first_window) * case_beats[0] * 4 /
           (last_result_time - first_time);
    nominal = 4000.0 / sample_period_ns;
    note($sformatf("windows %0d to %0d loaded %0d to %0d beats after their last beat",
                   first_window, last_window, start_latency_min, start_latency_max));
    $display("FIGURE power_to_ns %0.1f", last_result_time);
    $display("FIGURE sample_rate_msps %0.2f", rate);
    if (rate < 499.2 || rate < nominal * 0.9998 || rate > nominal * 1.0002)
      fail($sformatf("sustained rate %0.3f Msps, the beats arrive at %0.3f", rate, nominal));
    log_results = 1'b1;
    magnitude_steps(0);
    expect_clean_status(0, "workload");
    full_scale_starts();
  endtask

  // Full-scale cases, each started from a stop
  task automatic full_scale_starts();
    string names [6];
    names = '{"full_positive", "full_negative", "full_lane0", "full_lane1", "full_lane2",
              "full_lane3"};
    foreach (names[index]) begin
      stop_acquisition();
      load_case(1, names[index]);
      arm_jump(played_count + 4, 1, 0);
      wait_played(jump_due + 1);
      start_case(1, INTERRUPTS);
      wait_started(2);
      expect_clean_status(0, names[index]);
    end
  endtask

  // Back-to-back one-symbol windows with the first path in group 0
  task automatic run_window1();
    longint point;
    int target;

    begin_run("window1", 3);

    // Turn the playback so that the first path falls in group 0
    target = entry_lead[0][1] / 4;
    point = next_symbol_point(0, 8);
    arm_jump(point, 0, target);
    wait_window(window_of_q(point) + 4, 8 * window_ns(0));
    if (last_lead / 4 != 0 || last_detect != 1)
      fail($sformatf("bench: first path at %0d, not in group 0", last_lead));

    // Thresholds change between windows whose first path is in group 0
    threshold_step(ADDRESS_THR_SCALE, 0);
    threshold_step(ADDRESS_THR_SCALE, 32'(case_scale[0]));
    threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
    threshold_step(ADDRESS_THR_FLOOR, 32'(case_floor[0]));
    magnitude_steps(0);
    expect_clean_status(0, "window1");
    detect_under_clears();
  endtask

  // Sixteen-symbol windows, after the register map
  task automatic run_window16();
    load_case(0, "window16");
    start_playback(0);
    bench_reset();
    register_map_test();
    start_case(0, INTERRUPTS);
    wait_started(2);
    expect_clean_status(0, "window16");
  endtask

  // Bus work that runs beside a reset
  logic background_done = 1'b1;

  task automatic background_configuration(input int slot);
    burst_clear();
    add_configuration(slot);
    ahb_burst();
    background_done = 1'b1;
  endtask

  task automatic start_background_configuration(input int slot);
    background_done = 1'b0;
    fork
      background_configuration(slot);
    join_none
  endtask

  task automatic run_reset_core();
    begin_run("window1", 2);

    // A held result is lost and the configuration is sent again
    set_ready(1'b0);
    wait (link_holding);
    wait_ns(87.3);
    start_background_configuration(0);
    repeat (3) @(posedge fabric_clk);
    #(5.9);
    expect_start(0);
    core_rst_n = 1'b0;
    #(0.5);
    if (result_valid) fail("result_valid high just after core_rst_n fell");
    results_since_core_reset = 0;
    repeat (23) @(posedge core_clk);
    #(DRIVE_DELAY_NS);
    result_ready = 1'b1;
    #(2.3);
    core_rst_n = 1'b1;
    wait (background_done);
    expect_counts(0, "counts after core reset");
    expect_status(STATUS_FIFO_ERROR | STATUS_RESULT_DROP | STATUS_DETECTED, STATUS_DETECTED,
                  "status after core reset");
    wait_started(3);
    wait_status(STATUS_RUNNING, STATUS_RUNNING, 40, "running after core reset");

    // Configuration writes in a core reset take no wait state. The resend
    // that the reset started holds the case's values, and the core starts
    // with them. The writes follow it during the fill symbol, so the last
    // floor written, which flags nothing, applies from the second window.
    @(posedge core_clk);
    #(1.7);
    expect_start(0);
    core_rst_n = 1'b0;
    results_since_core_reset = 0;
    repeat (4) @(posedge fabric_clk);
    wait_status(STATUS_CONFIG_PENDING, STATUS_CONFIG_PENDING, 8, "resend due in core reset");
    burst_clear();
    burst_add(1'b1, ADDRESS_THR_FLOOR, 32'h0);
    burst_add(1'b1, ADDRESS_THR_SCALE, 32'h0);
    burst_add(1'b1, ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
    burst_add(1'b1, ADDRESS_THR_SCALE, 32'(case_scale[0]));
    ahb_burst();
    if (ahb_aborted) fail("configuration burst aborted in core reset");
    check_configuration_waits();
    fabric_cycles(30);
    expect_status(STATUS_CONFIG_PENDING, STATUS_CONFIG_PENDING, "transfer in core reset");
    if (results_since_core_reset != 0) fail("result during core reset");
    #(3.1);
    core_rst_n = 1'b1;
    wait_status(STATUS_CONFIG_PENDING, 0, 40, "transfer after core reset");
    ahb_expect(ADDRESS_THR_FLOOR, MASK_THR_FLOOR, "THR_FLOOR after writes in core reset");
    wait_started(1);
    epoch_from[1] = 1;
    epoch_floor[1] = MASK_THR_FLOOR;
    epoch_scale[1] = epoch_scale[0];
    epoch_span[1] = epoch_span[0];
    epoch_count = 2;
    wait_started(3);
    if (last_detect != 0) fail("detection with the floor written in core reset");
    expect_clean_status(0, "reset_core");
    detect_reset_core();
  endtask

  task automatic run_reset_sample();
    int offsets [4];
    int lengths [4];
    longint point;

    offsets[0] = -2;
    offsets[1] = 3;
    offsets[2] = 12;
    offsets[3] = 60;
    lengths[0] = 6;
    lengths[1] = 17;
    lengths[2] = 3;
    lengths[3] = 40;

    begin_run("window1", 2);

    // Resets near a window's last beats and in its middle
    foreach (offsets[index]) begin
      point = next_symbol_point(offsets[index], 40);
      wait_played(point - 16);
      start_background_configuration(0);
      wait_played(point);
      #(1.9);
      expect_start(0);
      sample_rst_n = 1'b0;
      repeat (lengths[index]) @(posedge sample_clk);
      #(2.2);
      sample_rst_n = 1'b1;
      wait (background_done);
      wait_started(2);
      expect_clean_status(0, "after a sample reset");
    end

    // Reset with the sample clock stopped in mid-window. The write sides
    // reset without a clock edge, so the core flushes, starts again and waits
    // for the sample side, and STATUS shows it running once a snapshot has
    // passed. The domain leaves reset only when its clock runs again.
    point = next_symbol_point(60, 40);
    wait_played(point);
    sample_clock_stopped = 1'b1;
    wait_ns(200.0);
    expect_start(0);
    sample_rst_n = 1'b0;
    fabric_cycles(40);
    expect_status(STATUS_RUNNING | STATUS_FIFO_ERROR, STATUS_RUNNING,
                  "sample reset with the sample clock stopped");
    #(2.2);
    sample_rst_n = 1'b1;
    wait_ns(150.0);
    sample_clock_stopped = 1'b0;
    wait_started(2);
    expect_clean_status(0, "after a sample reset without its clock");
    detect_reset_sample();
  endtask

  task automatic run_reset_fabric();
    int held_index;
    int last_complete;
    int drops;
    longint point;
    int results_before;

    // Four-symbol windows leave time to stop before the next window ends
    begin_run("workload", 2);

    // Short reset with a result held on the link
    set_ready(1'b0);
    wait (link_holding);
    results_before = results_loaded;
    start_background_configuration(0);
    repeat (2) @(posedge fabric_clk);
    #(4.4);
    fabric_rst_n = 1'b0;
    wait (background_done);
    repeat (9) @(posedge fabric_clk);
    #(6.1);
    fabric_rst_n = 1'b1;
    ahb_aligned_time = $realtime;

    // A write in the first cycle after the reset waits for the registers to
    // leave reset, then takes no wait state behind the reset values' transfer
    ahb_write(ADDRESS_CODE_POS, 32'(case_code_pos[0]));
    if (ahb_address_waits == 0 || ahb_address_waits > 5)
      fail($sformatf("first write after fabric reset waited %0d cycles in its address phase",
                     ahb_address_waits));
    if (ahb_data_waits != 0)
      fail($sformatf("first configuration write after fabric reset waited %0d cycles",
                     ahb_data_waits));
    ahb_expect(ADDRESS_CODE_POS, 32'(case_code_pos[0]), "write after fabric reset");
    ahb_expect(ADDRESS_CTRL, 0, "CTRL after fabric reset");
    ahb_expect(ADDRESS_CODE_NEG, 0, "CODE_NEG after fabric reset");
    ahb_expect(ADDRESS_THR_FLOOR, 0, "THR_FLOOR after fabric reset");
    wait_status(STATUS_RUNNING, 0, 60, "stopped after fabric reset");
    expect_status(STATUS_FIFO_ERROR | STATUS_RESULT_DROP, 0, "status after fabric reset");
    expect_counts(0, "counts after fabric reset");
    @(negedge core_clk);
    if (!link_holding || !result_valid) fail("held result lost in a fabric reset");
    if (results_loaded != results_before) fail("result loaded after the fabric reset");
    set_ready(1'b1);
    wait_ns(window_ns(0) + 1500.0);
    if (results_loaded != results_before) fail("result while disabled");

    // Re-enable, then a long reset while the core drops results
    start_case(0, INTERRUPTS);
    wait_started(2);
    set_ready(1'b0);
    wait (link_holding);
    held_index = last_window;
    fabric_rst_n = 1'b0;
    point = window_first_q(window_of_q(played_count) + 2) + 20;
    wait_played(point);
    #(3.3);
    fabric_rst_n = 1'b1;
    last_complete = window_of_q(point) - 1;
    drops = last_complete - held_index;
    wait_status(STATUS_RESULT_DROP, STATUS_RESULT_DROP, 60, "drop during fabric reset");
    expect_counts(drops, "drops during fabric reset");
    wait_status(STATUS_RUNNING, 0, 60, "stopped after the long fabric reset");
    fabric_cycles(1);
    if (irq) fail("irq high with IRQ_DROP_ENABLE reset");
    set_ready(1'b1);

    // The kept drop raises irq once its enable is back
    irq_allowed = 1'b1;
    start_case(0, INTERRUPTS);
    if (!irq) fail("irq low with RESULT_DROP and IRQ_DROP_ENABLE set");
    clear_status(STATUS_RESULT_DROP);
    irq_allowed = 1'b0;
    wait_started(2);
    expect_clean_status(drops, "reset_fabric");
    detect_reset_fabric(drops);
  endtask

  // result_ready low across windows: the results in between are dropped
  task automatic hold_link(input int windows, input logic interrupt);
    int held;
    set_ready(1'b0);
    wait (link_holding);
    held = last_window;
    wait_played(window_first_q(held + 2) - 8);
    if (irq) fail("irq high before the first drop");
    if (interrupt) irq_allowed = 1'b1;
    wait_played(window_first_q(held + windows + 1) + start_latency_max + start_beats() / 2);
    if (held_window != 16'(held)) fail("held result changed");
  endtask

  task automatic check_irq_follows(input real change_edge, input logic level,
                                   input string what);
    real delay;
    if (irq !== level) fail($sformatf("irq %b after %s", irq, what));
    delay = irq_change_time - change_edge;
    if (delay < 1.4 * fabric_period_ns || delay > 1.6 * fabric_period_ns)
      fail($sformatf("irq changed %0.1f ns after %s, expected one fabric cycle", delay, what));
  endtask

  // W1C of a STATUS bit, read back at once
  task automatic clear_status(input logic [31:0] bit_mask);
    burst_clear();
    burst_add(1'b1, ADDRESS_STATUS, bit_mask);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    if (burst_read_data[1] & bit_mask)
      fail($sformatf("STATUS %h after W1C of %h", burst_read_data[1], bit_mask));
    fabric_cycles(1);
    check_irq_follows(burst_end_time[0], 1'b0, "the W1C of its STATUS bit");
  endtask

  task automatic run_ready_low();
    int total_dropped;

    begin_run("window1", 3);

    // Drops with the interrupt enabled
    window_gap_allowed = 1'b1;
    window_gap = 0;
    hold_link(4, 1'b1);
    total_dropped = 4;
    expect_counts(total_dropped, "drops while held");
    expect_status(STATUS_RESULT_DROP | STATUS_FIFO_ERROR, STATUS_RESULT_DROP, "drop bit");
    fabric_cycles(0);
    if (!irq) fail("irq low after drops with IRQ_DROP_ENABLE");
    set_ready(1'b1);
    wait_window(last_window + 1, 3 * window_ns(0));
    if (window_gap != 4)
      fail($sformatf("result_window skipped %0d windows, 4 dropped", window_gap));
    clear_status(STATUS_RESULT_DROP);
    irq_allowed = 1'b0;

    // Drops with the interrupt disabled, then enabled
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_FIFO);
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "CTRL transfer");
    window_gap = 0;
    hold_link(2, 1'b0);
    total_dropped += 2;
    expect_counts(total_dropped, "drops without interrupt");
    expect_status(STATUS_RESULT_DROP, STATUS_RESULT_DROP, "drop bit without interrupt");
    irq_allowed = 1'b1;
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    check_irq_follows(ahb_done_time, 1'b1, "IRQ_DROP_ENABLE with RESULT_DROP set");
    set_ready(1'b1);
    wait_window(last_window + 1, 3 * window_ns(0));
    if (window_gap != 2) fail("result_window gap differs from the drops");
    clear_status(STATUS_RESULT_DROP);
    irq_allowed = 1'b0;
    window_gap_allowed = 1'b0;

    // Random ready: each result is taken before the next one finishes
    ready_random = 1'b1;
    wait_window(last_window + 4, 6 * window_ns(0));
    ready_random = 1'b0;
    set_ready(1'b1);
    expect_clean_status(total_dropped, "ready_low");

    // Detections on the link and in dropped windows
    detect_on_drops(total_dropped);
    detect_enable_while_set();
    detect_reference_count(total_dropped);
    detect_none(total_dropped);
    expect_clean_status(total_dropped, "ready_low with detections");
  endtask

  // Thresholds change without a restart, then code and length with one
  task automatic run_config_change();
    int window;
    longint boundary;

    load_case(1, "change_b");
    begin_run("change_a", 2);

    // Threshold floor, scale and span at window boundaries
    threshold_step(ADDRESS_THR_SCALE, 0);
    threshold_step(ADDRESS_THR_FLOOR, 0);
    threshold_step(ADDRESS_LEAD_SPAN, 32'd500);
    threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
    restore_thresholds(0);
    magnitude_steps(0);

    // Code and length: the window in progress completes, then a restart
    wait_played(next_window_point(24));
    window = window_of_q(played_count);
    boundary = window_first_q(window + 1);
    burst_clear();
    add_configuration(1);
    ahb_burst();
    check_configuration_waits();
    wait_status(STATUS_CONFIG_PENDING, 0, 40, "code and length transfer");
    if (played_count > boundary - 24) fail("bench: configuration transfer reached the boundary");
    expect_start(1);
    pending_hint = boundary + 4;
    arm_jump(boundary + 4, 1, 0);
    wait_started(3);
    if (previous_start_windows != window + 1)
      fail($sformatf("change_a gave windows up to %0d, expected %0d",
                     previous_start_windows - 1, window));
    check_configuration(1, CTRL_ENABLE | INTERRUPTS);
    expect_clean_status(0, "config_change");
  endtask

  // First path before the phase wrap
  task automatic run_lead_wrap();
    longint point;
    int target;

    begin_run("wrap", 2);

    // Turn the playback so that the peak falls in group 0
    target = entry_peak[0][1] / 4;
    point = next_symbol_point(0, 8);
    arm_jump(point, 0, target);
    wait_window(window_of_q(point) + 5, 8 * window_ns(0));
    if (last_peak >= 4 || last_lead <= last_peak || last_lead != rotate_phase(entry_lead[0][1],
                                                                               target))
      fail($sformatf("bench: peak %0d lead %0d do not straddle the wrap", last_peak,
                     last_lead));
    note($sformatf("leading edge %0d before the wrap, peak %0d", last_lead, last_peak));
    magnitude_steps(0);
    expect_clean_status(0, "lead_wrap");
  endtask

  task automatic run_restart_overflow();
    int results_before;
    real period;

    begin_run("window1", 2);

    // Stop: nothing after the results already under way
    stop_acquisition();
    wait_ns(2 * window_ns(0));
    results_before = results_loaded;
    wait_ns(2 * window_ns(0));
    if (results_loaded != results_before) fail("result while stopped");

    // Start again: the first window holds no stale samples
    expect_start(0);
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    pending_hint = played_count;
    wait_started(2);
    expect_clean_status(0, "restart");

    // Overflow: the core reads slower than the beats arrive
    irq_allowed = 1'b1;
    expect_start(0);
    period = core_period_ns;
    core_period_ns = SLOW_CORE_PERIOD_NS;
    wait_irq(20.0 * window_ns(0), "FIFO error from the overflow");
    expect_status(STATUS_FIFO_ERROR, STATUS_FIFO_ERROR, "FIFO error after overflow");
    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
    expect_status(STATUS_FIFO_ERROR, STATUS_FIFO_ERROR, "FIFO_ERROR after W1C of DETECTED");
    wait_ns(3 * window_ns(0));
    core_period_ns = period;
    wait_started(2);

    clear_status(STATUS_FIFO_ERROR);
    irq_allowed = 1'b0;
    wait_window(last_window + 2, 3 * window_ns(0));
    expect_clean_status(0, "restart_overflow");
  endtask

  // At 12 ns a beat the FIFOs hover at the read threshold. At 100 ns each
  // burst of five reads empties them, so the fifth read takes the beat just
  // written and a level misjudged by one beat reads an old entry. The fabric
  // clock runs locked at a third of the core rate, where a crossing pulse of
  // one core cycle would never be sampled.
  task automatic run_slow_clocks();
    sample_period_ns = SLOW_SAMPLE_PERIOD_NS;
    begin_run("window1", 3);

    // FIFOs empty after every burst of reads
    sample_period_ns = DRAIN_SAMPLE_PERIOD_NS;
    wait_window(last_window + 3, 5 * window_ns(0));
    note($sformatf("windows up to %0d with a beat every %0.0f ns", last_window,
                   sample_period_ns));

    // Back to the threshold, with a threshold change on the slow fabric
    sample_period_ns = SLOW_SAMPLE_PERIOD_NS;
    threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
    restore_thresholds(0);
    expect_clean_status(0, "slow_clocks");
    detect_while_busy();
  endtask

  // Another code after a stop, with random result_ready
  task automatic run_threshold();
    load_case(1, "nodetect");
    ready_random = 1'b1;
    begin_run("threshold", 3);

    stop_acquisition();
    arm_jump(played_count + 4, 1, 0);
    wait_played(jump_due + 1);
    start_case(1, INTERRUPTS);
    wait_started(2);
    expect_clean_status(0, "threshold");
  endtask

  // ==========================================================================
  // Sample reset at a start
  // ==========================================================================

  // A sample reset swept across the start that follows an ENABLE write and
  // the one that follows a core reset's release. Every position is read
  // back, and the run fails at its end with the count of failing positions.
  localparam real         SWEEP_STOP_NS       = 1000.0;
  localparam real         SWEEP_CORE_RESET_NS = 600.0;
  localparam real         SWEEP_PULSE_NS      = 300.0;
  localparam real         SWEEP_SETTLE_NS     = 1500.0;
  localparam real         SWEEP_POSITION_NS   = 5000.0;
  localparam logic [31:0] SWEEP_CONTROL       = CTRL_ENABLE | CTRL_IRQ_FIFO;

  real sweep_from_ns = 0.0;
  real sweep_to_ns = 200.0;
  real sweep_step_ns = 0.5;
  int  sweep_failures = 0;

  function automatic int sweep_positions();
    if (sweep_step_ns <= 0.0 || sweep_to_ns <= sweep_from_ns) return 0;
    return int'($ceil((sweep_to_ns - sweep_from_ns) / sweep_step_ns - 1.0e-6));
  endfunction

  // Returns on the rising edge that ends the data phase of the next CTRL write
  task automatic wait_control_write();
    do @(negedge fabric_clk);
    while (!(ahb_hready && ahb_hsel && ahb_htrans[1] && ahb_hwrite &&
             ahb_haddr[11:2] == ADDRESS_CTRL[11:2]));
    @(posedge fabric_clk);
    do @(negedge fabric_clk);
    while (!ahb_hready);
    @(posedge fabric_clk);
  endtask

  task automatic sample_reset_pulse(input real offset);
    #(offset);
    sample_rst_n = 1'b0;
    #(SWEEP_PULSE_NS);
    sample_rst_n = 1'b1;
  endtask

  // A failing position is logged and its FIFO_ERROR cleared, so the next
  // position starts clean
  task automatic check_sweep_position(input string start, input real offset);
    logic [31:0] status;

    wait_ns(SWEEP_SETTLE_NS);
    read_status(status);
    if ((status & (STATUS_RUNNING | STATUS_FIFO_ERROR)) == STATUS_RUNNING && !irq) return;
    sweep_failures++;
    note($sformatf("sample reset %0.1f ns after %s: STATUS %h, irq %b", offset, start, status,
                   irq));
    if (status & STATUS_FIFO_ERROR) begin
      ahb_write(ADDRESS_STATUS, STATUS_FIFO_ERROR);
      fabric_cycles(1);
      if (irq) fail({"irq high after the W1C of FIFO_ERROR, after ", start});
    end
  endtask

  task automatic sweep_after_enable(input real offset);
    ahb_write(ADDRESS_CTRL, CTRL_IRQ_FIFO);
    wait_ns(SWEEP_STOP_NS);
    expect_status(STATUS_RUNNING, 0, "stopped before the ENABLE write");
    expect_start(0);
    fork
      ahb_write(ADDRESS_CTRL, SWEEP_CONTROL);
      begin
        wait_control_write();
        sample_reset_pulse(offset);
      end
    join
    check_sweep_position("the ENABLE write", offset);
  endtask

  task automatic sweep_after_core_reset(input real offset);
    expect_start(0);
    core_rst_n = 1'b0;
    results_since_core_reset = 0;
    wait_ns(SWEEP_CORE_RESET_NS);
    core_rst_n = 1'b1;
    sample_reset_pulse(offset);
    check_sweep_position("the core reset", offset);
  endtask

  task automatic run_start_reset();
    int positions;
    int failures [2];
    string starts [2];

    load_case(0, "window1");
    start_playback(0);
    bench_reset();
    start_case(0, CTRL_IRQ_FIFO);
    wait_started(2);

    positions = sweep_positions();
    if (positions < 1)
      fail($sformatf("bench: no position from %0.3f to %0.3f ns in %0.3f ns steps",
                     sweep_from_ns, sweep_to_ns, sweep_step_ns));
    starts = '{"the ENABLE write", "the core reset"};

    // irq is checked at every position instead of by the monitor
    irq_allowed = 1'b1;
    foreach (starts[sweep]) begin
      sweep_failures = 0;
      for (int index = 0; index < positions; index++) begin
        if (sweep == 0) sweep_after_enable(sweep_from_ns + index * sweep_step_ns);
        else sweep_after_core_reset(sweep_from_ns + index * sweep_step_ns);
      end
      failures[sweep] = sweep_failures;
      note($sformatf("sweep after %s: %0d of %0d positions fail (%0.1f to %0.1f ns, step %0.2f ns)",
                     starts[sweep], failures[sweep], positions, sweep_from_ns,
                     sweep_from_ns + (positions - 1) * sweep_step_ns, sweep_step_ns));
    end
    irq_allowed = 1'b0;
    if (failures[0] + failures[1] != 0)
      fail($sformatf("sample reset at a start: %0d and %0d of %0d positions fail after %s and %s",
                     failures[0], failures[1], positions, starts[0], starts[1]));

    wait_started(2);
    expect_clean_status(0, "start_reset");
  endtask

  // ==========================================================================
  // Detection interrupt
  // ==========================================================================

  localparam logic [31:0] DETECT_INTERRUPTS = INTERRUPTS | CTRL_IRQ_DETECT;

  task automatic wait_detection(input string what);
    int count;
    real limit;
    count = detections_on_link;
    limit = $realtime + 4 * window_ns(start_slot) + 6000.0;
    while (detections_on_link == count) begin
      @(negedge core_clk);
      if ($realtime > limit) fail({"timeout waiting for a detection: ", what});
    end
  endtask

  // W1C of DETECTED once the last detection has set it, read back at once.
  // Called just after a detection on the link, so the next is a window away.
  // The wait adds two cycles, one for irq and one since it starts between
  // edges.
  task automatic clear_detected(input logic interrupt, input string what);
    fabric_cycles(DETECTED_CYCLES + 2);
    if (interrupt && !irq) fail({what, ": irq low before the W1C of DETECTED"});
    burst_clear();
    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    if (burst_read_data[1] & STATUS_DETECTED)
      fail($sformatf("%s: STATUS %h after W1C of DETECTED", what, burst_read_data[1]));
    fabric_cycles(1);
    if (interrupt) check_irq_follows(burst_end_time[0], 1'b0, {what, ": W1C of DETECTED"});
  endtask

  // Clears DETECTED whenever irq shows it, as an interrupt routine would
  logic handler_on = 1'b0;
  logic handler_idle = 1'b1;

  task automatic detect_handler();
    while (handler_on) begin
      @(negedge fabric_clk);
      if (irq && handler_on) ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
    end
    handler_idle = 1'b1;
  endtask

  task automatic start_handler();
    handler_on = 1'b1;
    handler_idle = 1'b0;
    fork
      detect_handler();
    join_none
  endtask

  task automatic stop_handler();
    handler_on = 1'b0;
    wait (handler_idle);
  endtask

  // A W1C of DETECTED in every fabric cycle from just after a detection, so
  // the snapshot that carries it is captured in a cycle with a W1C. The
  // event wins, and DETECTED and irq are high for exactly one cycle.
  task automatic detect_under_clears();
    int high_before;
    int rises_before;

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
    irq_allowed = 1'b1;
    wait_detection("before the W1C burst");
    clear_detected(1'b1, "before the W1C burst");

    wait_detection("W1C burst");
    if (irq) fail("irq high before the W1C burst");
    high_before = irq_high_cycles;
    rises_before = irq_rises;
    burst_clear();
    for (int index = 0; index < DETECTED_CYCLES; index++)
      burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    fabric_cycles(1);
    for (int index = 0; index < DETECTED_CYCLES; index++) begin
      if (burst_waits[index] != 0) fail("W1C of DETECTED waited");
    end
    if (irq_rises - rises_before != 1 || irq_high_cycles - high_before != 1)
      fail($sformatf("W1C of DETECTED in every cycle: irq rose %0d times, high %0d cycles",
                     irq_rises - rises_before, irq_high_cycles - high_before));
    if (burst_read_data[DETECTED_CYCLES] & STATUS_DETECTED) fail("DETECTED set after the W1C burst");
    note("detection captured under a W1C of DETECTED");

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    irq_allowed = 1'b0;
    expect_clean_status(0, "W1C burst");
  endtask

  // Dropped results set DETECTED with nothing new on the link. W1C of one
  // STATUS bit leaves the others, and no interrupt is enabled, so irq stays low.
  task automatic detect_on_drops(inout int total_dropped);
    int held;
    int results_before;
    int detect;
    int lead;
    int rotation;
    logic [31:0] status;

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE);
    wait_status(STATUS_CONFIG_PENDING, 0, 30, "CTRL transfer");
    window_gap_allowed = 1'b1;
    window_gap = 0;
    wait_detection("before the held result");
    clear_detected(1'b0, "before the held result");
    set_ready(1'b0);
    wait (link_holding);
    held = last_window;
    results_before = results_loaded;
    for (int window = held + 1; window <= held + 2; window++) begin
      rotation = window_rotation(window);
      expected_edge(start_slot, window, epoch_of(window),
                    rotate_phase(entry_peak[start_slot][1], rotation), rotation, detect, lead);
      if (detect != 1) fail($sformatf("bench: dropped window %0d would not detect", window));
    end

    // The held result's own detection. DETECTED was clear before it, and
    // from here on only dropped windows can set it.
    wait_detected(last_result_time + detected_settle_ns(), "detection of the held result");
    burst_clear();
    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    if (burst_read_data[1] & STATUS_DETECTED) fail("DETECTED set just after its W1C");

    // First dropped window: W1C of DETECTED alone keeps RESULT_DROP
    wait_detected($realtime + window_ns(0) + detected_settle_ns(), "first dropped detection");
    expect_status(STATUS_RESULT_DROP, STATUS_RESULT_DROP, "first drop");
    burst_clear();
    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    status = burst_read_data[1];
    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP)) != STATUS_RESULT_DROP)
      fail($sformatf("STATUS %h after W1C of DETECTED with RESULT_DROP set", status));

    // Second: W1C of the other sticky bits keeps DETECTED
    wait_detected($realtime + window_ns(0) + detected_settle_ns(), "second dropped detection");
    burst_clear();
    burst_add(1'b1, ADDRESS_STATUS, STATUS_FIFO_ERROR | STATUS_RESULT_DROP);
    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
    ahb_burst();
    status = burst_read_data[1];
    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP)) != STATUS_DETECTED)
      fail($sformatf("STATUS %h after W1C of RESULT_DROP and FIFO_ERROR", status));
    if (!link_holding || held_window != 16'(held) || results_loaded != results_before)
      fail("a result was loaded while the link was held");
    if (irq) fail("irq high with DETECTED set and no interrupt enabled");

    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
    set_ready(1'b1);
    wait_window(last_window + 1, 3 * window_ns(0));
    if (window_gap != 2)
      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
    window_gap_allowed = 1'b0;
    total_dropped += 2;
    expect_counts(total_dropped, "drops with DETECTED");
  endtask

  // IRQ_DETECT_ENABLE written while DETECTED is set, left set across
  // detections, written 0 and 1 again, and irq cleared by W1C
  task automatic detect_enable_while_set();
    real steady;

    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED before its enable");
    irq_allowed = 1'b1;
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT);
    fabric_cycles(1);
    check_irq_follows(ahb_done_time, 1'b1, "IRQ_DETECT_ENABLE with DETECTED set");
    steady = irq_change_time;
    wait_window(last_window + 2, 4 * window_ns(0));
    if (irq_change_time != steady) fail("irq changed with DETECTED and its enable set");

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE);
    fabric_cycles(1);
    check_irq_follows(ahb_done_time, 1'b0, "IRQ_DETECT_ENABLE written 0");
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT);
    fabric_cycles(1);
    check_irq_follows(ahb_done_time, 1'b1, "IRQ_DETECT_ENABLE written 1 again");
    ahb_expect(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT, "CTRL with IRQ_DETECT_ENABLE");

    wait_detection("W1C with the enable set");
    clear_detected(1'b1, "W1C with the enable set");
    wait_detection("irq after the W1C");
    wait_irq(irq_settle_ns(), "detection after the W1C");
  endtask

  // With each detection cleared before the next, every window that ends
  // with result_detect = 1, on the link or dropped, raises irq once
  task automatic detect_reference_count(inout int total_dropped);
    int link_before;
    int dropped_before;
    int rises_before;
    int counted;
    int held;

    wait_detection("reference count");
    clear_detected(1'b1, "reference count");
    link_before = detections_on_link;
    dropped_before = detections_dropped;
    rises_before = irq_rises;
    start_handler();

    wait_window(last_window + 2, 4 * window_ns(0));
    window_gap_allowed = 1'b1;
    window_gap = 0;
    set_ready(1'b0);
    wait (link_holding);
    held = last_window;
    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
    set_ready(1'b1);
    wait_window(last_window + 2, 4 * window_ns(0));
    if (window_gap != 2)
      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
    window_gap_allowed = 1'b0;
    total_dropped += 2;
    fabric_cycles(DETECTED_CYCLES + 2);
    stop_handler();

    counted = detections_on_link - link_before + detections_dropped - dropped_before;
    note($sformatf("reference count: %0d on the link, %0d dropped, %0d irq rises",
                   detections_on_link - link_before, detections_dropped - dropped_before,
                   irq_rises - rises_before));
    if (detections_dropped - dropped_before != 2) fail("bench: the dropped windows did not detect");
    if (irq_rises - rises_before != counted)
      fail($sformatf("%0d detections raised irq %0d times", counted, irq_rises - rises_before));
    expect_counts(total_dropped, "reference count");
  endtask

  // Windows that end with result_detect = 0, loaded or dropped, leave
  // DETECTED clear, with its enable set
  task automatic detect_none(inout int total_dropped);
    int held;

    threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
    if (last_detect != 0) fail("bench: the floor did not stop the detections");
    if (irq) clear_status(STATUS_DETECTED);
    else ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
    irq_allowed = 1'b0;

    window_gap_allowed = 1'b1;
    window_gap = 0;
    set_ready(1'b0);
    wait (link_holding);
    held = last_window;
    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
    set_ready(1'b1);
    wait_window(last_window + 2, 4 * window_ns(0));
    window_gap_allowed = 1'b0;
    if (window_gap != 2)
      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
    total_dropped += 2;
    fabric_cycles(DETECT_CYCLES);
    expect_status(STATUS_DETECTED | STATUS_RESULT_DROP, STATUS_RESULT_DROP,
                  "windows without a detection");
    expect_detected("windows without a detection");
    ahb_write(ADDRESS_STATUS, STATUS_RESULT_DROP);

    irq_allowed = 1'b1;
    restore_thresholds(0);
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    irq_allowed = 1'b0;
  endtask

  // A snapshot round trip outlasts a window on a slow fabric clock, so
  // detections wait in the core while one is in flight. Each set is
  // cleared by W1C when irq shows it, none may be lost, and the last one
  // sets DETECTED and irq again. A capture that meets a W1C keeps irq high
  // in place of a rise.
  task automatic detect_while_busy();
    int first;
    int link_before;
    int rises_before;
    int detections;
    int rises;
    int last_count;
    logic covered;
    real last_time;

    stop_acquisition();
    wait_ns(window_ns(0));
    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
    expect_detected("stopped before the slow fabric clock");

    sample_period_ns = SAMPLE_PERIOD_NS;
    fabric_period_ns = BUSY_FABRIC_PERIOD_NS;
    first = detection_count;
    link_before = detections_on_link;
    rises_before = irq_rises;
    irq_rise_records = 0;
    irq_hold_records = 0;
    irq_recording = 1'b1;
    irq_allowed = 1'b1;
    expect_start(0);
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
    start_handler();

    // Stop with detections under way, then let the last ones cross
    wait_started(8);
    stop_handler();
    ahb_write(ADDRESS_CTRL, DETECT_INTERRUPTS);
    start_handler();
    last_count = detections_on_link;
    do begin
      last_count = detections_on_link;
      fabric_cycles(DETECT_CYCLES);
    end while (detections_on_link != last_count);
    stop_handler();
    irq_recording = 1'b0;
    last_time = detection_to[detection_count - 1];

    // Each detection raised irq, or held it high through a W1C, at least
    // three fabric cycles after it left the core, the depth of the
    // request's synchronizer, the capture and the STATUS bit
    for (int index = first; index < detection_count; index++) begin
      covered = 1'b0;
      for (int rise = 0; rise < irq_rise_records; rise++) begin
        if (irq_rise_time[rise] > detection_from[index] + 3 * fabric_period_ns &&
            irq_rise_time[rise] <= detection_to[index] + irq_settle_ns())
          covered = 1'b1;
      end
      for (int hold = 0; hold < irq_hold_records; hold++) begin
        if (irq_hold_time[hold] > detection_from[index] + 3 * fabric_period_ns &&
            irq_hold_time[hold] <= detection_to[index] + irq_settle_ns())
          covered = 1'b1;
      end
      if (!covered)
        fail($sformatf("detection at %0.3f ns neither raised irq nor held it high",
                       detection_to[index]));
    end
    detections = detections_on_link - link_before;
    rises = irq_rises - rises_before;
    note($sformatf("%0d detections on a %0.0f ns fabric clock raised irq %0d times", detections,
                   fabric_period_ns, rises));
    note($sformatf("last irq rise %0.0f ns after the last detection",
                   irq_rise_time[irq_rise_records - 1] - last_time));
    if (rises > detections) fail("irq rose more often than detections came");
    if (rises == detections) fail("bench: no two detections shared a snapshot");
    if (irq) fail("irq high after every detection was cleared");
    expect_status(STATUS_DETECTED | STATUS_RUNNING, 0, "stopped on the slow fabric clock");
    irq_allowed = 1'b0;
  endtask

  // A reset is released just after a fabric edge and the access starts in
  // that same cycle
  localparam real RELEASE_DELAY_NS = 0.2;

  task automatic fabric_edge_before_release();
    @(posedge fabric_clk);
    #(RELEASE_DELAY_NS);
  endtask

  task automatic access_after_release();
    #(DRIVE_DELAY_NS - RELEASE_DELAY_NS);
    ahb_aligned_time = $realtime;
  endtask

  // The first access after a core or sample reset takes no wait state and
  // finds the fabric's registers as they were
  task automatic expect_first_access(input logic detected, input string what);
    logic [31:0] status;
    ahb_read(ADDRESS_STATUS, status);
    if (ahb_address_waits != 0 || ahb_data_waits != 0)
      fail($sformatf("first access after a %s reset waited %0d and %0d cycles", what,
                     ahb_address_waits, ahb_data_waits));
    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP | STATUS_FIFO_ERROR)) !=
        (detected ? STATUS_DETECTED : 0))
      fail($sformatf("first access after a %s reset: STATUS %h", what, status));
    ahb_expect(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS, {"CTRL after a ", what, " reset"});
  endtask

  // Core reset alone with DETECTED set and detections under way. STATUS and
  // CTRL keep their values, irq stays high, and later detections set
  // DETECTED again. The detection just before the reset may be lost.
  task automatic detect_reset_core();
    real asserted;

    irq_allowed = 1'b1;
    stop_acquisition();
    start_case(0, DETECT_INTERRUPTS);
    wait_started(2);
    wait_irq(irq_settle_ns(), "DETECTED before the core reset");

    wait_detection("core reset");
    repeat (3) @(posedge core_clk);
    #(1.3);
    expect_start(0);
    asserted = $realtime;
    core_rst_n = 1'b0;
    results_since_core_reset = 0;
    repeat (40) @(posedge core_clk);
    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED in a core reset");
    fabric_edge_before_release();
    core_rst_n = 1'b1;
    access_after_release();
    expect_first_access(1'b1, "core");
    if (!irq || irq_change_time > asserted) fail("irq changed across a core reset");

    // No detection until the fill symbol and a window have passed
    clear_status(STATUS_DETECTED);
    wait_started(1);
    wait_irq(irq_settle_ns(), "detection after a core reset");
    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED after a core reset");

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    irq_allowed = 1'b0;
    wait_started(2);
    expect_clean_status(0, "core reset with DETECTED set");
  endtask

  // Sample reset alone. The window whose last beat came 20 beats before the
  // reset has had its last read, so it completes and its detection sets
  // DETECTED as usual. A second reset with DETECTED set leaves it and irq.
  task automatic detect_reset_sample();
    int target;
    int results_before;
    longint point;
    real asserted;
    real limit;

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
    irq_allowed = 1'b1;
    wait_detection("before a sample reset");
    clear_detected(1'b1, "before a sample reset");

    // The next detection is cleared as soon as it shows, before the reset
    wait_detection("before a sample reset");
    wait_detected(last_result_time + detected_settle_ns(), "detection before a sample reset");
    clear_status(STATUS_DETECTED);
    target = last_window + 1;
    results_before = results_loaded;
    point = next_symbol_point(20, 0);
    wait_played(point);
    #(1.9);
    expect_start(0);
    sample_rst_n = 1'b0;
    repeat (17) @(posedge sample_clk);
    fabric_edge_before_release();
    sample_rst_n = 1'b1;
    access_after_release();
    if (results_loaded != results_before) fail("bench: a result came before the first access");
    expect_first_access(1'b0, "sample");
    limit = $realtime + window_ns(0) + RESULT_CYCLES * core_period_ns;
    while (results_loaded == results_before) begin
      @(negedge core_clk);
      if ($realtime > limit) fail("no result from the window completed in a sample reset");
    end
    if (last_window != target)
      fail($sformatf("result_window %0d after a sample reset, expected %0d to complete",
                     last_window, target));
    wait_irq(irq_settle_ns(), "detection of a window completed in a sample reset");
    expect_status(STATUS_DETECTED, STATUS_DETECTED, "window completed in a sample reset");
    wait_started(2);

    // In mid-window with DETECTED set
    point = next_symbol_point(60, 40);
    wait_played(point);
    expect_start(0);
    asserted = $realtime;
    sample_rst_n = 1'b0;
    repeat (40) @(posedge sample_clk);
    fabric_edge_before_release();
    sample_rst_n = 1'b1;
    access_after_release();
    expect_first_access(1'b1, "sample");
    if (!irq || irq_change_time > asserted) fail("irq changed across a sample reset");
    wait_started(1);
    clear_detected(1'b1, "after a sample reset");
    wait_started(2);
    wait_irq(irq_settle_ns(), "detection after a sample reset");

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    irq_allowed = 1'b0;
    expect_clean_status(0, "sample reset with DETECTED set");
  endtask

  // Fabric reset alone just after a detection, before its snapshot can be
  // captured. STATUS, CTRL and irq return to 0, the first access waits and
  // reads DETECTED 0, and the event kept in the core then sets DETECTED.
  task automatic detect_reset_fabric(input int drops);
    logic [31:0] status;

    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
    irq_allowed = 1'b1;
    wait_irq(irq_settle_ns() + window_ns(0), "DETECTED before the fabric reset");

    // Asserted on a fabric edge with the block not addressed
    wait_detection("fabric reset");
    @(posedge fabric_clk);
    #(DRIVE_DELAY_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    fabric_rst_n = 1'b0;
    irq_allowed = 1'b0;
    fabric_cycles(0);
    if (irq) fail("irq high in a fabric reset");
    repeat (8) @(posedge fabric_clk);
    fabric_edge_before_release();
    fabric_rst_n = 1'b1;
    access_after_release();
    ahb_read(ADDRESS_STATUS, status);
    if (ahb_address_waits == 0 || ahb_address_waits > 5)
      fail($sformatf("first access after a fabric reset waited %0d cycles in its address phase",
                     ahb_address_waits));
    if (ahb_data_waits != 0)
      fail($sformatf("first read after a fabric reset waited %0d cycles", ahb_data_waits));
    if (status & (STATUS_DETECTED | STATUS_RESULT_DROP | STATUS_FIFO_ERROR))
      fail($sformatf("first access after a fabric reset: STATUS %h", status));
    ahb_expect(ADDRESS_CTRL, 0, "CTRL after a fabric reset");
    wait_detected(fabric_release_time + DETECTED_RELEASE_CYCLES * fabric_period_ns,
                  "detection kept in the core over a fabric reset");
    fabric_cycles(1);
    if (irq) fail("irq high with IRQ_DETECT_ENABLE reset");

    // The enable raises irq with the kept DETECTED
    irq_allowed = 1'b1;
    start_case(0, DETECT_INTERRUPTS);
    check_irq_follows(burst_end_time[burst_count - 1], 1'b1,
                      "IRQ_DETECT_ENABLE with DETECTED kept over a fabric reset");
    wait_started(2);
    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
    fabric_cycles(1);
    irq_allowed = 1'b0;
    expect_clean_status(drops, "fabric reset with DETECTED set");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real period;
    int unsigned seed;
    real watchdog_ns;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) random_state = 1;
    ahb_log = $test$plusargs("ahb_log");
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;

    // Set before the fabric clock's first edge, so it stays locked to the core's
    if (test_name == "slow_clocks") fabric_period_ns = FABRIC_LOCK_RATIO * core_period_ns;
    note($sformatf("test %s, core period %0.3f ns", test_name, core_period_ns));

    // Sweep of the start_reset run
    void'($value$plusargs("sweep_from_ns=%f", sweep_from_ns));
    void'($value$plusargs("sweep_to_ns=%f", sweep_to_ns));
    void'($value$plusargs("sweep_step_ns=%f", sweep_step_ns));

    watchdog_ns = test_name == "workload" ? 1_000_000.0 : 200_000.0;
    if (test_name == "start_reset") watchdog_ns += 2 * sweep_positions() * SWEEP_POSITION_NS;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    case (test_name)
      "workload":         run_workload();
      "window1":          run_window1();
      "window16":         run_window16();
      "reset_core":       run_reset_core();
      "reset_sample":     run_reset_sample();
      "reset_fabric":     run_reset_fabric();
      "ready_low":        run_ready_low();
      "config_change":    run_config_change();
      "lead_wrap":        run_lead_wrap();
      "restart_overflow": run_restart_overflow();
      "threshold":        run_threshold();
      "slow_clocks":      run_slow_clocks();
      "start_reset":      run_start_reset();
      default:            fail({"unknown test ", test_name});
    endcase

    note($sformatf("%0d results, %0d with every field checked, %0d irq rises", results_loaded,
                   checked_results, irq_rises));
    note($sformatf("%0d detections on the link, %0d in dropped windows, %0d DETECTED checks",
                   detections_on_link, detections_dropped, detected_checks));
    $display("BENCH PASS");
    $finish;
  end

endmodule
