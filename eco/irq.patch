diff -ruN a/rtl/acq_ahb_regs.sv b/rtl/acq_ahb_regs.sv
--- a/rtl/acq_ahb_regs.sv
+++ b/rtl/acq_ahb_regs.sv
@@ -32,6 +32,7 @@
   input  logic        status_running,
   input  logic        status_fifo_error_event,
   input  logic        status_drop_event,
+  input  logic        status_detect_event,
   input  logic [15:0] status_result_count,
   input  logic [15:0] status_drop_count
 );
@@ -49,7 +50,7 @@
   localparam logic [9:0] ADDRESS_RESULT_COUNT = 10'd9;
   localparam logic [9:0] ADDRESS_DROP_COUNT   = 10'd10;
 
-  localparam logic [31:0] ID_VALUE = {16'h5146, 8'h01, 8'(BEAMS)};
+  localparam logic [31:0] ID_VALUE = {16'h5146, 8'h02, 8'(BEAMS)};
 
   logic        bus_ready;
   logic        accept;
@@ -68,8 +69,10 @@
   logic [31:0] read_value;
   logic        irq_fifo_enable;
   logic        irq_drop_enable;
+  logic        irq_detect_enable;
   logic        fifo_error_flag;
   logic        drop_flag;
+  logic        detected_flag;
   logic        status_write;
 
   // --------------------------------------------------------------------------
@@ -131,21 +134,23 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      enable          <= 1'b0;
-      irq_fifo_enable <= 1'b0;
-      irq_drop_enable <= 1'b0;
-      code_pos        <= '0;
-      code_neg        <= '0;
-      window_length   <= '0;
-      threshold_floor <= '0;
-      threshold_scale <= '0;
-      lead_span       <= '0;
+      enable            <= 1'b0;
+      irq_fifo_enable   <= 1'b0;
+      irq_drop_enable   <= 1'b0;
+      irq_detect_enable <= 1'b0;
+      code_pos          <= '0;
+      code_neg          <= '0;
+      window_length     <= '0;
+      threshold_floor   <= '0;
+      threshold_scale   <= '0;
+      lead_span         <= '0;
     end else if (config_written) begin
       case (data_address)
         ADDRESS_CTRL: begin
-          enable          <= ahb_hwdata[0];
-          irq_fifo_enable <= ahb_hwdata[1];
-          irq_drop_enable <= ahb_hwdata[2];
+          enable            <= ahb_hwdata[0];
+          irq_fifo_enable   <= ahb_hwdata[1];
+          irq_drop_enable   <= ahb_hwdata[2];
+          irq_detect_enable <= ahb_hwdata[3];
         end
         ADDRESS_CODE_POS: begin
           code_pos <= ahb_hwdata[30:0];
@@ -176,9 +181,11 @@
     if (!rst_n) begin
       fifo_error_flag <= 1'b0;
       drop_flag       <= 1'b0;
+      detected_flag   <= 1'b0;
     end else begin
       fifo_error_flag <= (fifo_error_flag & ~(status_write & ahb_hwdata[1])) | status_fifo_error_event;
       drop_flag       <= (drop_flag & ~(status_write & ahb_hwdata[2])) | status_drop_event;
+      detected_flag   <= (detected_flag & ~(status_write & ahb_hwdata[4])) | status_detect_event;
     end
   end
 
@@ -186,7 +193,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= (fifo_error_flag & irq_fifo_enable) | (drop_flag & irq_drop_enable);
+      irq <= (fifo_error_flag & irq_fifo_enable) | (drop_flag & irq_drop_enable) | (detected_flag & irq_detect_enable);
     end
   end
 
@@ -200,14 +207,14 @@
   always_comb begin
     case (read_select)
       ADDRESS_ID:           read_value = ID_VALUE;
-      ADDRESS_CTRL:         read_value = {29'd0, irq_drop_enable, irq_fifo_enable, enable};
+      ADDRESS_CTRL:         read_value = {28'd0, irq_detect_enable, irq_drop_enable, irq_fifo_enable, enable};
       ADDRESS_CODE_POS:     read_value = {1'b0, code_pos};
       ADDRESS_CODE_NEG:     read_value = {1'b0, code_neg};
       ADDRESS_WINDOW:       read_value = {28'd0, window_length};
       ADDRESS_THR_FLOOR:    read_value = {17'd0, threshold_floor};
       ADDRESS_THR_SCALE:    read_value = {24'd0, threshold_scale};
       ADDRESS_LEAD_SPAN:    read_value = {23'd0, lead_span};
-      ADDRESS_STATUS:       read_value = {28'd0, config_pending, drop_flag, fifo_error_flag, status_running};
+      ADDRESS_STATUS:       read_value = {27'd0, detected_flag, config_pending, drop_flag, fifo_error_flag, status_running};
       ADDRESS_RESULT_COUNT: read_value = {16'd0, status_result_count};
       ADDRESS_DROP_COUNT:   read_value = {16'd0, status_drop_count};
       default:              read_value = '0;
diff -ruN a/rtl/acq_result_link.sv b/rtl/acq_result_link.sv
--- a/rtl/acq_result_link.sv
+++ b/rtl/acq_result_link.sv
@@ -25,7 +25,8 @@
 
   output logic [15:0] result_count,
   output logic [15:0] drop_count,
-  output logic        drop_event
+  output logic        drop_event,
+  output logic        detect_event
 );
 
   logic        accept;
@@ -97,14 +98,17 @@
     end
   end
 
-  // Counters
+  // Counters and events
+  // A detection counts whether its result is loaded or dropped
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      loaded     <= 1'b0;
-      drop_event <= 1'b0;
+      loaded       <= 1'b0;
+      drop_event   <= 1'b0;
+      detect_event <= 1'b0;
     end else begin
-      loaded     <= load;
-      drop_event <= drop;
+      loaded       <= load;
+      drop_event   <= drop;
+      detect_event <= finished & finished_detect;
     end
   end
 
diff -ruN a/rtl/acq_status_cdc.sv b/rtl/acq_status_cdc.sv
--- a/rtl/acq_status_cdc.sv
+++ b/rtl/acq_status_cdc.sv
@@ -10,6 +10,7 @@
   input  logic        running,
   input  logic        fifo_error_event,
   input  logic        drop_event,
+  input  logic        detect_event,
   input  logic [15:0] result_count,
   input  logic [15:0] drop_count,
 
@@ -18,16 +19,19 @@
   output logic        status_running,
   output logic        status_fifo_error_event,
   output logic        status_drop_event,
+  output logic        status_detect_event,
   output logic [15:0] status_result_count,
   output logic [15:0] status_drop_count
 );
 
-  localparam int WIDTH = 35;
+  localparam int WIDTH = 36;
 
   logic             fifo_error_pending;
   logic             drop_pending;
+  logic             detect_pending;
   logic             fifo_error_bit;
   logic             drop_bit;
+  logic             detect_bit;
   logic             load;
   logic             request;
   logic             busy;
@@ -36,6 +40,7 @@
   logic             running_held;
   logic             fifo_error_held;
   logic             drop_held;
+  logic             detect_held;
   logic [15:0]      result_count_held;
   logic [15:0]      drop_count_held;
 
@@ -45,15 +50,18 @@
 
   assign fifo_error_bit = fifo_error_pending | fifo_error_event;
   assign drop_bit       = drop_pending | drop_event;
+  assign detect_bit     = detect_pending | detect_event;
 
   // Events move into the snapshot, which holds them until acknowledged
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       fifo_error_pending <= 1'b0;
       drop_pending       <= 1'b0;
+      detect_pending     <= 1'b0;
     end else begin
       fifo_error_pending <= fifo_error_bit & ~load;
       drop_pending       <= drop_bit & ~load;
+      detect_pending     <= detect_bit & ~load;
     end
   end
 
@@ -68,7 +76,8 @@
     .busy        (busy)
   );
 
-  // Not reset, so a core reset never changes data under a capture
+  // Not reset, so a core reset never changes data under a capture. The
+  // detection bit is the top bit, so the older bits keep their places.
   acq_gated_register #(
     .WIDTH (WIDTH)
   ) u_snapshot (
@@ -76,8 +85,8 @@
     .rst_n       (1'b1),
     .enable      (load),
     .test_enable (test_enable),
-    .d           ({running, fifo_error_bit, drop_bit, result_count, drop_count}),
-    .q           ({running_held, fifo_error_held, drop_held, result_count_held, drop_count_held})
+    .d           ({detect_bit, running, fifo_error_bit, drop_bit, result_count, drop_count}),
+    .q           ({detect_held, running_held, fifo_error_held, drop_held, result_count_held, drop_count_held})
   );
 
   // --------------------------------------------------------------------------
@@ -105,5 +114,6 @@
 
   assign status_fifo_error_event = capture & fifo_error_held;
   assign status_drop_event       = capture & drop_held;
+  assign status_detect_event     = capture & detect_held;
 
 endmodule
diff -ruN a/rtl/acq_top.sv b/rtl/acq_top.sv
--- a/rtl/acq_top.sv
+++ b/rtl/acq_top.sv
@@ -104,6 +104,7 @@
   logic [15:0]                 result_count;
   logic [15:0]                 drop_count;
   logic                        drop_event;
+  logic                        detect_event;
 
   logic                        config_written;
   logic                        config_pending;
@@ -124,6 +125,7 @@
   logic                        status_running;
   logic                        status_fifo_error_event;
   logic                        status_drop_event;
+  logic                        status_detect_event;
   logic [15:0]                 status_result_count;
   logic [15:0]                 status_drop_count;
 
@@ -471,7 +473,8 @@
     .result_window    (result_window),
     .result_count     (result_count),
     .drop_count       (drop_count),
-    .drop_event       (drop_event)
+    .drop_event       (drop_event),
+    .detect_event     (detect_event)
   );
 
   // ==========================================================================
@@ -505,6 +508,7 @@
     .status_running          (status_running),
     .status_fifo_error_event (status_fifo_error_event),
     .status_drop_event       (status_drop_event),
+    .status_detect_event     (status_detect_event),
     .status_result_count     (status_result_count),
     .status_drop_count       (status_drop_count)
   );
@@ -540,6 +544,7 @@
     .running                 (running),
     .fifo_error_event        (fifo_error_event),
     .drop_event              (drop_event),
+    .detect_event            (detect_event),
     .result_count            (result_count),
     .drop_count              (drop_count),
     .fabric_clk              (fabric_clk),
@@ -547,6 +552,7 @@
     .status_running          (status_running),
     .status_fifo_error_event (status_fifo_error_event),
     .status_drop_event       (status_drop_event),
+    .status_detect_event     (status_detect_event),
     .status_result_count     (status_result_count),
     .status_drop_count       (status_drop_count)
   );
diff -ruN a/tb/acq_bench_pkg.sv b/tb/acq_bench_pkg.sv
--- a/tb/acq_bench_pkg.sv
+++ b/tb/acq_bench_pkg.sv
@@ -45,26 +45,28 @@
   localparam logic [11:0] ADDRESS_DROP_COUNT   = 12'h028;
 
   // ID[7:0] is BEAMS, which the cases follow
-  localparam logic [23:0] ID_PREFIX  = 24'h51_4601;
+  localparam logic [23:0] ID_PREFIX  = 24'h51_4602;
   localparam int          BEAMS_MIN  = 4;
   localparam int          BEAMS_MAX  = 12;
   localparam int          CASE_BEAMS = 8;
 
-  localparam logic [31:0] MASK_CTRL      = 32'h0000_0007;
+  localparam logic [31:0] MASK_CTRL      = 32'h0000_000F;
   localparam logic [31:0] MASK_CODE      = 32'h7FFF_FFFF;
   localparam logic [31:0] MASK_WINDOW    = 32'h0000_000F;
   localparam logic [31:0] MASK_THR_FLOOR = 32'h0000_7FFF;
   localparam logic [31:0] MASK_THR_SCALE = 32'h0000_00FF;
   localparam logic [31:0] MASK_LEAD_SPAN = 32'h0000_01FF;
 
-  localparam logic [31:0] CTRL_ENABLE   = 32'h1;
-  localparam logic [31:0] CTRL_IRQ_FIFO = 32'h2;
-  localparam logic [31:0] CTRL_IRQ_DROP = 32'h4;
+  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
+  localparam logic [31:0] CTRL_IRQ_FIFO   = 32'h2;
+  localparam logic [31:0] CTRL_IRQ_DROP   = 32'h4;
+  localparam logic [31:0] CTRL_IRQ_DETECT = 32'h8;
 
   localparam logic [31:0] STATUS_RUNNING        = 32'h1;
   localparam logic [31:0] STATUS_FIFO_ERROR     = 32'h2;
   localparam logic [31:0] STATUS_RESULT_DROP    = 32'h4;
   localparam logic [31:0] STATUS_CONFIG_PENDING = 32'h8;
+  localparam logic [31:0] STATUS_DETECTED       = 32'h10;
 
   localparam logic [1:0] HTRANS_IDLE   = 2'b00;
   localparam logic [1:0] HTRANS_BUSY   = 2'b01;
@@ -93,6 +95,23 @@
   localparam int RESULT_CYCLES = 160;
   localparam int FIFO_BEATS    = 16;
 
+  // ==========================================================================
+  // Detection events
+  // ==========================================================================
+
+  // An event waits for at most one snapshot and crosses in the next, each
+  // within about 20 fabric cycles, and then sets DETECTED and irq
+  localparam int DETECT_CYCLES = 45;
+
+  // A core reset may lose an event this many fabric cycles old (about 25)
+  localparam int CORE_RESET_LOSS_CYCLES = 30;
+
+  // Results finish at least a symbol of reads apart
+  localparam int RESULT_SPACING_CYCLES = 122;
+
+  // A snapshot round trip then outlasts a one-symbol window
+  localparam real BUSY_FABRIC_PERIOD_NS = 250.0;
+
   function automatic int modulo(input longint value, input int divisor);
     longint remainder;
     remainder = value % divisor;
diff -ruN a/tb/acq_top_tb.sv b/tb/acq_top_tb.sv
--- a/tb/acq_top_tb.sv
+++ b/tb/acq_top_tb.sv
@@ -415,6 +415,38 @@
   endtask
 
   // ==========================================================================
+  // Detections
+  // ==========================================================================
+
+  // Each detection is kept with the span in which it left the core. A firm
+  // one must set DETECTED. One that a core reset may have lost, or a dropped
+  // window whose result the bench cannot predict, may set it or not.
+  localparam int DETECTIONS = 4096;
+
+  real  detection_from [DETECTIONS];
+  real  detection_to [DETECTIONS];
+  logic detection_firm [DETECTIONS];
+  int   detection_count = 0;
+  int   detections_on_link = 0;
+  int   detections_dropped = 0;
+  int   detected_checks = 0;
+  real  detected_clear_time = 0.0;
+  real  fabric_release_time = 0.0;
+  real  result_taken_time = 0.0;
+
+  function automatic void add_detection(input real from, input real to, input logic firm);
+    if (detection_count == DETECTIONS) fail("bench: too many detections");
+    detection_from[detection_count] = from;
+    detection_to[detection_count] = to;
+    detection_firm[detection_count] = firm;
+    detection_count++;
+  endfunction
+
+  function automatic real detected_settle_ns();
+    return DETECT_CYCLES * fabric_period_ns;
+  endfunction
+
+  // ==========================================================================
   // Result checks
   // ==========================================================================
 
@@ -486,6 +518,24 @@
     note($sformatf("start %0d: case %s%s", start_serial, case_name[start_slot], remark));
   endtask
 
+  // A dropped window left the core after the held result was loaded
+  task automatic note_dropped_window(input int window);
+    int rotation;
+    int detect;
+    int lead;
+    if (window > 0 && window_clean(window) && window_clean(window - 1)) begin
+      rotation = window_rotation(window);
+      expected_edge(start_slot, window, epoch_of(window),
+                    rotate_phase(entry_peak[start_slot][1], rotation), rotation, detect, lead);
+      if (detect == 1) begin
+        add_detection(last_result_time, $realtime, 1'b1);
+        detections_dropped++;
+      end
+    end else begin
+      add_detection(last_result_time, $realtime, 1'b0);
+    end
+  endtask
+
   task automatic process_result(input logic detect, input int lead, input int peak,
                                 input int beam, input logic [95:0] antenna, input int window,
                                 input longint q);
@@ -499,6 +549,11 @@
     string remark;
 
     if (window == 0 && !restart_allowed) fail("unexpected restart: result_window 0");
+
+    // Drops behind a held result show only in the next index of its start
+    if (window == 0 &&
+        result_taken_time > last_result_time + RESULT_SPACING_CYCLES * core_period_ns)
+      add_detection(last_result_time, $realtime, 1'b0);
     if (window == 0 && restart_allowed) learn_start(peak, q);
 
     // Window index, with gaps only where results are dropped
@@ -506,6 +561,7 @@
       if (!window_gap_allowed || window < next_window)
         fail($sformatf("result_window %0d, expected %0d", window, next_window));
       window_gap += window - next_window;
+      for (int skipped = next_window; skipped < window; skipped++) note_dropped_window(skipped);
     end
     next_window = window + 1;
 
@@ -567,6 +623,7 @@
   logic        monitors_armed = 1'b0;
   logic        irq_allowed = 1'b0;
   int          irq_rises = 0;
+  int          irq_high_cycles = 0;
   logic        irq_previous = 1'b0;
   real         irq_change_time = 0.0;
   logic        ready_random = 1'b0;
@@ -583,6 +640,7 @@
         if (result_valid || result_detect || result_lead != 0 || result_peak != 0 ||
             result_beam != 0 || result_antenna != 0 || result_window != 0)
           fail("result outputs not 0 during core reset");
+        if (link_holding) result_taken_time = $realtime;
         link_holding = 1'b0;
       end else if (result_valid) begin
         if (!link_holding) begin
@@ -595,6 +653,10 @@
           results_loaded++;
           results_since_core_reset++;
           link_holding = 1'b1;
+          if (result_detect) begin
+            add_detection($realtime - core_period_ns, $realtime, 1'b1);
+            detections_on_link++;
+          end
           process_result(result_detect, int'(result_lead), int'(result_peak),
                          int'(result_beam), result_antenna, int'(result_window), played_count);
         end else if (held_detect !== result_detect || held_lead !== result_lead ||
@@ -602,7 +664,10 @@
                      held_antenna !== result_antenna || held_window !== result_window) begin
           fail("result fields changed while held on the link");
         end
-        if (result_ready) link_holding = 1'b0;
+        if (result_ready) begin
+          link_holding = 1'b0;
+          result_taken_time = $realtime;
+        end
       end else if (link_holding) begin
         fail("result_valid fell before the result was taken");
       end
@@ -614,11 +679,25 @@
     if (ready_random) result_ready = next_random() % 3 != 0;
   end
 
+  // irq rises kept while a run records them
+  localparam int IRQ_RECORDS = 1024;
+
+  logic irq_recording = 1'b0;
+  real  irq_rise_time [IRQ_RECORDS];
+  int   irq_rise_records = 0;
+
   always @(negedge fabric_clk) begin
     if (monitors_armed) begin
       if (!fabric_rst_n && ahb_hreadyout) fail("ahb_hreadyout high during fabric reset");
       if (ahb_hresp) fail("ahb_hresp not OKAY");
-      if (irq && !irq_previous) irq_rises++;
+      if (irq && !irq_previous) begin
+        irq_rises++;
+        if (irq_recording && irq_rise_records < IRQ_RECORDS) begin
+          irq_rise_time[irq_rise_records] = $realtime;
+          irq_rise_records++;
+        end
+      end
+      if (irq) irq_high_cycles++;
       if (irq && !irq_allowed) fail("irq raised");
       if (irq != irq_previous) irq_change_time = $realtime;
       irq_previous = irq;
@@ -652,7 +731,7 @@
   real         ahb_done_time = 0.0;
   real         ahb_edge_time = 0.0;
 
-  localparam int BURST_LENGTH = 16;
+  localparam int BURST_LENGTH = 48;
 
   logic [11:0] burst_address [BURST_LENGTH];
   logic        burst_write [BURST_LENGTH];
@@ -707,6 +786,34 @@
     else if (ahb_hready) data_phase_read = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
   end
 
+  // A W1C of DETECTED takes effect at the edge that ends its data phase
+  logic data_phase_status_write = 1'b0;
+
+  always @(negedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      data_phase_status_write = 1'b0;
+    end else if (ahb_hready) begin
+      if (data_phase_status_write && ahb_hwdata[4])
+        detected_clear_time = $realtime + fabric_period_ns / 2.0;
+      data_phase_status_write = ahb_hsel && ahb_htrans[1] && ahb_hwrite &&
+                                ahb_haddr[11:2] == ADDRESS_STATUS[11:2];
+    end
+  end
+
+  // A fabric reset clears DETECTED, and events held in the core set it after
+  // the release
+  always @(negedge fabric_rst_n) detected_clear_time = $realtime;
+
+  always @(posedge fabric_rst_n) fabric_release_time = $realtime;
+
+  // A core reset may lose the events of its last few fabric cycles
+  always @(negedge core_rst_n) begin
+    for (int index = 0; index < detection_count; index++) begin
+      if (detection_to[index] > $realtime - CORE_RESET_LOSS_CYCLES * fabric_period_ns)
+        detection_firm[index] = 1'b0;
+    end
+  end
+
   task automatic ahb_drive_address(input logic write, input logic [11:0] address);
     ahb_hsel = 1'b1;
     ahb_htrans = HTRANS_NONSEQ;
@@ -922,6 +1029,48 @@
       fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, status, value, mask));
   endtask
 
+  // DETECTED at time sampled: 1 after a settled firm detection since the last
+  // clear, 0 where no detection came near that clear, and -1 (either) else
+  function automatic int expected_detected(input real sampled);
+    int expected;
+    real settle;
+    real arrival;
+    real hold_end;
+
+    settle = detected_settle_ns();
+    expected = 0;
+    for (int index = 0; index < detection_count; index++) begin
+      if (detection_to[index] > detected_clear_time - settle) begin
+        arrival = detection_to[index] > fabric_release_time ? detection_to[index]
+                                                            : fabric_release_time;
+        if (detection_firm[index] && detection_from[index] > detected_clear_time &&
+            arrival + settle <= sampled)
+          return 1;
+        expected = -1;
+      end
+    end
+
+    // A result held past the next window's end may have dropped one
+    hold_end = link_holding ? $realtime : result_taken_time;
+    if (hold_end > last_result_time + RESULT_SPACING_CYCLES * core_period_ns &&
+        hold_end > detected_clear_time - settle)
+      expected = -1;
+    return expected;
+  endfunction
+
+  task automatic expect_detected(input string what);
+    logic [31:0] status;
+    real sampled;
+    int expected;
+    sampled = $realtime;
+    read_status(status);
+    expected = expected_detected(sampled);
+    detected_checks++;
+    if (expected >= 0 && status[4] != expected[0])
+      fail($sformatf("%s: DETECTED %0d, expected %0d (%0d detections on the link, %0d dropped)",
+                     what, status[4], expected, detections_on_link, detections_dropped));
+  endtask
+
   // The counters are snapshot copies, so they are polled
   task automatic expect_counts(input int drops, input string what);
     logic [31:0] results;
@@ -946,6 +1095,10 @@
     expect_status(STATUS_RUNNING | STATUS_FIFO_ERROR | STATUS_RESULT_DROP, STATUS_RUNNING, what);
     expect_counts(drops, what);
     if (irq) fail({what, ": irq high"});
+
+    // DETECTED against the detections seen, then cleared for the next check
+    expect_detected(what);
+    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
   endtask
 
   // ==========================================================================
@@ -1345,6 +1498,7 @@
     threshold_step(ADDRESS_THR_FLOOR, 32'(case_floor[0]));
     magnitude_steps(0);
     expect_clean_status(0, "window1");
+    detect_under_clears();
   endtask
 
   // Sixteen-symbol windows, after the register map
@@ -1397,7 +1551,8 @@
     core_rst_n = 1'b1;
     wait (background_done);
     expect_counts(0, "counts after core reset");
-    expect_status(STATUS_FIFO_ERROR | STATUS_RESULT_DROP, 0, "status after core reset");
+    expect_status(STATUS_FIFO_ERROR | STATUS_RESULT_DROP | STATUS_DETECTED, STATUS_DETECTED,
+                  "status after core reset");
     wait_started(3);
     wait_status(STATUS_RUNNING, STATUS_RUNNING, 40, "running after core reset");
 
@@ -1436,6 +1591,7 @@
     wait_started(3);
     if (last_detect != 0) fail("detection with the floor written in core reset");
     expect_clean_status(0, "reset_core");
+    detect_reset_core();
   endtask
 
   task automatic run_reset_sample();
@@ -1490,6 +1646,7 @@
     sample_clock_stopped = 1'b0;
     wait_started(2);
     expect_clean_status(0, "after a sample reset without its clock");
+    detect_reset_sample();
   endtask
 
   task automatic run_reset_fabric();
@@ -1567,6 +1724,7 @@
     irq_allowed = 1'b0;
     wait_started(2);
     expect_clean_status(drops, "reset_fabric");
+    detect_reset_fabric(drops);
   endtask
 
   // result_ready low across windows: the results in between are dropped
@@ -1649,6 +1807,13 @@
     ready_random = 1'b0;
     set_ready(1'b1);
     expect_clean_status(total_dropped, "ready_low");
+
+    // Detections on the link and in dropped windows
+    detect_on_drops(total_dropped);
+    detect_enable_while_set();
+    detect_reference_count(total_dropped);
+    detect_none(total_dropped);
+    expect_clean_status(total_dropped, "ready_low with detections");
   endtask
 
   // Thresholds change without a restart, then code and length with one
@@ -1736,6 +1901,8 @@
     core_period_ns = SLOW_CORE_PERIOD_NS;
     wait_irq(20.0 * window_ns(0), "FIFO error from the overflow");
     expect_status(STATUS_FIFO_ERROR, STATUS_FIFO_ERROR, "FIFO error after overflow");
+    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
+    expect_status(STATUS_FIFO_ERROR, STATUS_FIFO_ERROR, "FIFO_ERROR after W1C of DETECTED");
     wait_ns(3 * window_ns(0));
     core_period_ns = period;
     wait_started(2);
@@ -1766,6 +1933,7 @@
     threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
     restore_thresholds(0);
     expect_clean_status(0, "slow_clocks");
+    detect_while_busy();
   endtask
 
   // Another code after a stop, with random result_ready
@@ -1783,6 +1951,533 @@
   endtask
 
   // ==========================================================================
+  // Detection interrupt
+  // ==========================================================================
+
+  localparam logic [31:0] DETECT_INTERRUPTS = INTERRUPTS | CTRL_IRQ_DETECT;
+
+  task automatic wait_detection(input string what);
+    int count;
+    real limit;
+    count = detections_on_link;
+    limit = $realtime + 4 * window_ns(start_slot) + 6000.0;
+    while (detections_on_link == count) begin
+      @(negedge core_clk);
+      if ($realtime > limit) fail({"timeout waiting for a detection: ", what});
+    end
+  endtask
+
+  // W1C of DETECTED once the last detection has set it, read back at once.
+  // Called just after a detection on the link, so the next is a window away.
+  task automatic clear_detected(input logic interrupt, input string what);
+    fabric_cycles(DETECT_CYCLES);
+    if (interrupt && !irq) fail({what, ": irq low before the W1C of DETECTED"});
+    burst_clear();
+    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
+    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
+    ahb_burst();
+    if (burst_read_data[1] & STATUS_DETECTED)
+      fail($sformatf("%s: STATUS %h after W1C of DETECTED", what, burst_read_data[1]));
+    fabric_cycles(1);
+    if (interrupt) check_irq_follows(burst_end_time[0], 1'b0, {what, ": W1C of DETECTED"});
+  endtask
+
+  // Clears DETECTED whenever irq shows it, as an interrupt routine would
+  logic handler_on = 1'b0;
+  logic handler_idle = 1'b1;
+
+  task automatic detect_handler();
+    while (handler_on) begin
+      @(negedge fabric_clk);
+      if (irq && handler_on) ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
+    end
+    handler_idle = 1'b1;
+  endtask
+
+  task automatic start_handler();
+    handler_on = 1'b1;
+    handler_idle = 1'b0;
+    fork
+      detect_handler();
+    join_none
+  endtask
+
+  task automatic stop_handler();
+    handler_on = 1'b0;
+    wait (handler_idle);
+  endtask
+
+  // A W1C of DETECTED in every fabric cycle from just after a detection, so
+  // the snapshot that carries it is captured in a cycle with a W1C. The
+  // event wins, and DETECTED and irq are high for exactly one cycle.
+  task automatic detect_under_clears();
+    int high_before;
+    int rises_before;
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
+    irq_allowed = 1'b1;
+    wait_detection("before the W1C burst");
+    clear_detected(1'b1, "before the W1C burst");
+
+    wait_detection("W1C burst");
+    if (irq) fail("irq high before the W1C burst");
+    high_before = irq_high_cycles;
+    rises_before = irq_rises;
+    burst_clear();
+    for (int index = 0; index < DETECT_CYCLES; index++)
+      burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
+    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
+    ahb_burst();
+    fabric_cycles(1);
+    for (int index = 0; index < DETECT_CYCLES; index++) begin
+      if (burst_waits[index] != 0) fail("W1C of DETECTED waited");
+    end
+    if (irq_rises - rises_before != 1 || irq_high_cycles - high_before != 1)
+      fail($sformatf("W1C of DETECTED in every cycle: irq rose %0d times, high %0d cycles",
+                     irq_rises - rises_before, irq_high_cycles - high_before));
+    if (burst_read_data[DETECT_CYCLES] & STATUS_DETECTED) fail("DETECTED set after the W1C burst");
+    note("detection captured under a W1C of DETECTED");
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
+    fabric_cycles(1);
+    irq_allowed = 1'b0;
+    expect_clean_status(0, "W1C burst");
+  endtask
+
+  // Dropped results set DETECTED with nothing new on the link. W1C of one
+  // STATUS bit leaves the others, and no interrupt is enabled, so irq stays low.
+  task automatic detect_on_drops(inout int total_dropped);
+    int held;
+    int results_before;
+    int detect;
+    int lead;
+    int rotation;
+    logic [31:0] status;
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE);
+    wait_status(STATUS_CONFIG_PENDING, 0, 30, "CTRL transfer");
+    window_gap_allowed = 1'b1;
+    window_gap = 0;
+    wait_detection("before the held result");
+    clear_detected(1'b0, "before the held result");
+    set_ready(1'b0);
+    wait (link_holding);
+    held = last_window;
+    results_before = results_loaded;
+    for (int window = held + 1; window <= held + 2; window++) begin
+      rotation = window_rotation(window);
+      expected_edge(start_slot, window, epoch_of(window),
+                    rotate_phase(entry_peak[start_slot][1], rotation), rotation, detect, lead);
+      if (detect != 1) fail($sformatf("bench: dropped window %0d would not detect", window));
+    end
+
+    // The held result's own detection. DETECTED was clear before it, and
+    // from here on only dropped windows can set it.
+    wait_status(STATUS_DETECTED, STATUS_DETECTED, DETECT_CYCLES, "detection of the held result");
+    burst_clear();
+    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
+    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
+    ahb_burst();
+    if (burst_read_data[1] & STATUS_DETECTED) fail("DETECTED set just after its W1C");
+
+    // First dropped window: W1C of DETECTED alone keeps RESULT_DROP
+    wait_status(STATUS_DETECTED, STATUS_DETECTED, DETECT_CYCLES + window_ns(0) / fabric_period_ns,
+                "first dropped detection");
+    expect_status(STATUS_RESULT_DROP, STATUS_RESULT_DROP, "first drop");
+    burst_clear();
+    burst_add(1'b1, ADDRESS_STATUS, STATUS_DETECTED);
+    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
+    ahb_burst();
+    status = burst_read_data[1];
+    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP)) != STATUS_RESULT_DROP)
+      fail($sformatf("STATUS %h after W1C of DETECTED with RESULT_DROP set", status));
+
+    // Second: W1C of the other sticky bits keeps DETECTED
+    wait_status(STATUS_DETECTED, STATUS_DETECTED, DETECT_CYCLES + window_ns(0) / fabric_period_ns,
+                "second dropped detection");
+    burst_clear();
+    burst_add(1'b1, ADDRESS_STATUS, STATUS_FIFO_ERROR | STATUS_RESULT_DROP);
+    burst_add(1'b0, ADDRESS_STATUS, 32'h0);
+    ahb_burst();
+    status = burst_read_data[1];
+    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP)) != STATUS_DETECTED)
+      fail($sformatf("STATUS %h after W1C of RESULT_DROP and FIFO_ERROR", status));
+    if (!link_holding || held_window != 16'(held) || results_loaded != results_before)
+      fail("a result was loaded while the link was held");
+    if (irq) fail("irq high with DETECTED set and no interrupt enabled");
+
+    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
+    set_ready(1'b1);
+    wait_window(last_window + 1, 3 * window_ns(0));
+    if (window_gap != 2)
+      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
+    window_gap_allowed = 1'b0;
+    total_dropped += 2;
+    expect_counts(total_dropped, "drops with DETECTED");
+  endtask
+
+  // IRQ_DETECT_ENABLE written while DETECTED is set, left set across
+  // detections, written 0 and 1 again, and irq cleared by W1C
+  task automatic detect_enable_while_set();
+    real steady;
+
+    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED before its enable");
+    irq_allowed = 1'b1;
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT);
+    fabric_cycles(1);
+    check_irq_follows(ahb_done_time, 1'b1, "IRQ_DETECT_ENABLE with DETECTED set");
+    steady = irq_change_time;
+    wait_window(last_window + 2, 4 * window_ns(0));
+    if (irq_change_time != steady) fail("irq changed with DETECTED and its enable set");
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE);
+    fabric_cycles(1);
+    check_irq_follows(ahb_done_time, 1'b0, "IRQ_DETECT_ENABLE written 0");
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT);
+    fabric_cycles(1);
+    check_irq_follows(ahb_done_time, 1'b1, "IRQ_DETECT_ENABLE written 1 again");
+    ahb_expect(ADDRESS_CTRL, CTRL_ENABLE | CTRL_IRQ_DETECT, "CTRL with IRQ_DETECT_ENABLE");
+
+    wait_detection("W1C with the enable set");
+    clear_detected(1'b1, "W1C with the enable set");
+    wait_detection("irq after the W1C");
+    wait_irq(detected_settle_ns(), "detection after the W1C");
+  endtask
+
+  // With each detection cleared before the next, every window that ends
+  // with result_detect = 1, on the link or dropped, raises irq once
+  task automatic detect_reference_count(inout int total_dropped);
+    int link_before;
+    int dropped_before;
+    int rises_before;
+    int counted;
+    int held;
+
+    wait_detection("reference count");
+    clear_detected(1'b1, "reference count");
+    link_before = detections_on_link;
+    dropped_before = detections_dropped;
+    rises_before = irq_rises;
+    start_handler();
+
+    wait_window(last_window + 2, 4 * window_ns(0));
+    window_gap_allowed = 1'b1;
+    window_gap = 0;
+    set_ready(1'b0);
+    wait (link_holding);
+    held = last_window;
+    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
+    set_ready(1'b1);
+    wait_window(last_window + 2, 4 * window_ns(0));
+    if (window_gap != 2)
+      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
+    window_gap_allowed = 1'b0;
+    total_dropped += 2;
+    fabric_cycles(DETECT_CYCLES);
+    stop_handler();
+
+    counted = detections_on_link - link_before + detections_dropped - dropped_before;
+    note($sformatf("reference count: %0d on the link, %0d dropped, %0d irq rises",
+                   detections_on_link - link_before, detections_dropped - dropped_before,
+                   irq_rises - rises_before));
+    if (detections_dropped - dropped_before != 2) fail("bench: the dropped windows did not detect");
+    if (irq_rises - rises_before != counted)
+      fail($sformatf("%0d detections raised irq %0d times", counted, irq_rises - rises_before));
+    expect_counts(total_dropped, "reference count");
+  endtask
+
+  // Windows that end with result_detect = 0, loaded or dropped, leave
+  // DETECTED clear, with its enable set
+  task automatic detect_none(inout int total_dropped);
+    int held;
+
+    threshold_step(ADDRESS_THR_FLOOR, MASK_THR_FLOOR);
+    if (last_detect != 0) fail("bench: the floor did not stop the detections");
+    if (irq) clear_status(STATUS_DETECTED);
+    else ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
+    irq_allowed = 1'b0;
+
+    window_gap_allowed = 1'b1;
+    window_gap = 0;
+    set_ready(1'b0);
+    wait (link_holding);
+    held = last_window;
+    wait_played(window_first_q(held + 3) + start_latency_max + start_beats() / 2);
+    set_ready(1'b1);
+    wait_window(last_window + 2, 4 * window_ns(0));
+    window_gap_allowed = 1'b0;
+    if (window_gap != 2)
+      fail($sformatf("result_window skipped %0d windows, 2 dropped", window_gap));
+    total_dropped += 2;
+    fabric_cycles(DETECT_CYCLES);
+    expect_status(STATUS_DETECTED | STATUS_RESULT_DROP, STATUS_RESULT_DROP,
+                  "windows without a detection");
+    expect_detected("windows without a detection");
+    ahb_write(ADDRESS_STATUS, STATUS_RESULT_DROP);
+
+    irq_allowed = 1'b1;
+    restore_thresholds(0);
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
+    fabric_cycles(1);
+    irq_allowed = 1'b0;
+  endtask
+
+  // A snapshot round trip outlasts a window on a slow fabric clock, so
+  // detections wait in the core while one is in flight. Each set is
+  // cleared by W1C when irq shows it, none may be lost, and the last one
+  // sets DETECTED and irq again.
+  task automatic detect_while_busy();
+    int first;
+    int link_before;
+    int rises_before;
+    int detections;
+    int rises;
+    int last_count;
+    logic covered;
+    real last_time;
+
+    stop_acquisition();
+    wait_ns(window_ns(0));
+    ahb_write(ADDRESS_STATUS, STATUS_DETECTED);
+    expect_detected("stopped before the slow fabric clock");
+
+    sample_period_ns = SAMPLE_PERIOD_NS;
+    fabric_period_ns = BUSY_FABRIC_PERIOD_NS;
+    first = detection_count;
+    link_before = detections_on_link;
+    rises_before = irq_rises;
+    irq_rise_records = 0;
+    irq_recording = 1'b1;
+    irq_allowed = 1'b1;
+    expect_start(0);
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
+    start_handler();
+
+    // Stop with detections under way, then let the last ones cross
+    wait_started(8);
+    stop_handler();
+    ahb_write(ADDRESS_CTRL, DETECT_INTERRUPTS);
+    start_handler();
+    last_count = detections_on_link;
+    do begin
+      last_count = detections_on_link;
+      fabric_cycles(DETECT_CYCLES);
+    end while (detections_on_link != last_count);
+    stop_handler();
+    irq_recording = 1'b0;
+    last_time = detection_to[detection_count - 1];
+
+    // Each detection raised irq at least three fabric cycles after it left
+    // the core, the depth of the request's synchronizer, the capture and
+    // the STATUS bit
+    for (int index = first; index < detection_count; index++) begin
+      covered = 1'b0;
+      for (int rise = 0; rise < irq_rise_records; rise++) begin
+        if (irq_rise_time[rise] > detection_from[index] + 3 * fabric_period_ns &&
+            irq_rise_time[rise] <= detection_to[index] + detected_settle_ns())
+          covered = 1'b1;
+      end
+      if (!covered) fail($sformatf("detection at %0.3f ns raised no irq", detection_to[index]));
+    end
+    detections = detections_on_link - link_before;
+    rises = irq_rises - rises_before;
+    note($sformatf("%0d detections on a %0.0f ns fabric clock raised irq %0d times", detections,
+                   fabric_period_ns, rises));
+    note($sformatf("last irq rise %0.0f ns after the last detection",
+                   irq_rise_time[irq_rise_records - 1] - last_time));
+    if (rises > detections) fail("irq rose more often than detections came");
+    if (rises == detections) fail("bench: no two detections shared a snapshot");
+    if (irq) fail("irq high after every detection was cleared");
+    expect_status(STATUS_DETECTED | STATUS_RUNNING, 0, "stopped on the slow fabric clock");
+    irq_allowed = 1'b0;
+  endtask
+
+  // A reset is released just after a fabric edge and the access starts in
+  // that same cycle
+  localparam real RELEASE_DELAY_NS = 0.2;
+
+  task automatic fabric_edge_before_release();
+    @(posedge fabric_clk);
+    #(RELEASE_DELAY_NS);
+  endtask
+
+  task automatic access_after_release();
+    #(DRIVE_DELAY_NS - RELEASE_DELAY_NS);
+    ahb_aligned_time = $realtime;
+  endtask
+
+  // The first access after a core or sample reset takes no wait state and
+  // finds the fabric's registers as they were
+  task automatic expect_first_access(input logic detected, input string what);
+    logic [31:0] status;
+    ahb_read(ADDRESS_STATUS, status);
+    if (ahb_address_waits != 0 || ahb_data_waits != 0)
+      fail($sformatf("first access after a %s reset waited %0d and %0d cycles", what,
+                     ahb_address_waits, ahb_data_waits));
+    if ((status & (STATUS_DETECTED | STATUS_RESULT_DROP | STATUS_FIFO_ERROR)) !=
+        (detected ? STATUS_DETECTED : 0))
+      fail($sformatf("first access after a %s reset: STATUS %h", what, status));
+    ahb_expect(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS, {"CTRL after a ", what, " reset"});
+  endtask
+
+  // Core reset alone with DETECTED set and detections under way. STATUS and
+  // CTRL keep their values, irq stays high, and later detections set
+  // DETECTED again. The detection just before the reset may be lost.
+  task automatic detect_reset_core();
+    real asserted;
+
+    irq_allowed = 1'b1;
+    stop_acquisition();
+    start_case(0, DETECT_INTERRUPTS);
+    wait_started(2);
+    wait_irq(detected_settle_ns(), "DETECTED before the core reset");
+
+    wait_detection("core reset");
+    repeat (3) @(posedge core_clk);
+    #(1.3);
+    expect_start(0);
+    asserted = $realtime;
+    core_rst_n = 1'b0;
+    results_since_core_reset = 0;
+    repeat (40) @(posedge core_clk);
+    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED in a core reset");
+    fabric_edge_before_release();
+    core_rst_n = 1'b1;
+    access_after_release();
+    expect_first_access(1'b1, "core");
+    if (!irq || irq_change_time > asserted) fail("irq changed across a core reset");
+
+    // No detection until the fill symbol and a window have passed
+    clear_status(STATUS_DETECTED);
+    wait_started(1);
+    wait_irq(detected_settle_ns(), "detection after a core reset");
+    expect_status(STATUS_DETECTED, STATUS_DETECTED, "DETECTED after a core reset");
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
+    fabric_cycles(1);
+    irq_allowed = 1'b0;
+    wait_started(2);
+    expect_clean_status(0, "core reset with DETECTED set");
+  endtask
+
+  // Sample reset alone. The window whose last beat came 20 beats before the
+  // reset has had its last read, so it completes and its detection sets
+  // DETECTED as usual. A second reset with DETECTED set leaves it and irq.
+  task automatic detect_reset_sample();
+    int target;
+    int results_before;
+    longint point;
+    real asserted;
+    real limit;
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
+    irq_allowed = 1'b1;
+    wait_detection("before a sample reset");
+    clear_detected(1'b1, "before a sample reset");
+
+    // The next detection is cleared as soon as it shows, before the reset
+    wait_detection("before a sample reset");
+    wait_status(STATUS_DETECTED, STATUS_DETECTED, DETECT_CYCLES, "detection before a sample reset");
+    clear_status(STATUS_DETECTED);
+    target = last_window + 1;
+    results_before = results_loaded;
+    point = next_symbol_point(20, 0);
+    wait_played(point);
+    #(1.9);
+    expect_start(0);
+    sample_rst_n = 1'b0;
+    repeat (17) @(posedge sample_clk);
+    fabric_edge_before_release();
+    sample_rst_n = 1'b1;
+    access_after_release();
+    if (results_loaded != results_before) fail("bench: a result came before the first access");
+    expect_first_access(1'b0, "sample");
+    limit = $realtime + window_ns(0) + RESULT_CYCLES * core_period_ns;
+    while (results_loaded == results_before) begin
+      @(negedge core_clk);
+      if ($realtime > limit) fail("no result from the window completed in a sample reset");
+    end
+    if (last_window != target)
+      fail($sformatf("result_window %0d after a sample reset, expected %0d to complete",
+                     last_window, target));
+    wait_irq(detected_settle_ns(), "detection of a window completed in a sample reset");
+    expect_status(STATUS_DETECTED, STATUS_DETECTED, "window completed in a sample reset");
+    wait_started(2);
+
+    // In mid-window with DETECTED set
+    point = next_symbol_point(60, 40);
+    wait_played(point);
+    expect_start(0);
+    asserted = $realtime;
+    sample_rst_n = 1'b0;
+    repeat (40) @(posedge sample_clk);
+    fabric_edge_before_release();
+    sample_rst_n = 1'b1;
+    access_after_release();
+    expect_first_access(1'b1, "sample");
+    if (!irq || irq_change_time > asserted) fail("irq changed across a sample reset");
+    wait_started(1);
+    clear_detected(1'b1, "after a sample reset");
+    wait_started(2);
+    wait_irq(detected_settle_ns(), "detection after a sample reset");
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
+    fabric_cycles(1);
+    irq_allowed = 1'b0;
+    expect_clean_status(0, "sample reset with DETECTED set");
+  endtask
+
+  // Fabric reset alone just after a detection, before its snapshot can be
+  // captured. STATUS, CTRL and irq return to 0, the first access waits and
+  // reads DETECTED 0, and the event kept in the core then sets DETECTED.
+  task automatic detect_reset_fabric(input int drops);
+    logic [31:0] status;
+
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | DETECT_INTERRUPTS);
+    irq_allowed = 1'b1;
+    wait_irq(detected_settle_ns() + window_ns(0), "DETECTED before the fabric reset");
+
+    // Asserted on a fabric edge with the block not addressed
+    wait_detection("fabric reset");
+    @(posedge fabric_clk);
+    #(DRIVE_DELAY_NS);
+    ahb_hsel = 1'b0;
+    ahb_htrans = HTRANS_IDLE;
+    fabric_rst_n = 1'b0;
+    irq_allowed = 1'b0;
+    fabric_cycles(0);
+    if (irq) fail("irq high in a fabric reset");
+    repeat (8) @(posedge fabric_clk);
+    fabric_edge_before_release();
+    fabric_rst_n = 1'b1;
+    access_after_release();
+    ahb_read(ADDRESS_STATUS, status);
+    if (ahb_address_waits == 0 || ahb_address_waits > 5)
+      fail($sformatf("first access after a fabric reset waited %0d cycles in its address phase",
+                     ahb_address_waits));
+    if (ahb_data_waits != 0)
+      fail($sformatf("first read after a fabric reset waited %0d cycles", ahb_data_waits));
+    if (status & (STATUS_DETECTED | STATUS_RESULT_DROP | STATUS_FIFO_ERROR))
+      fail($sformatf("first access after a fabric reset: STATUS %h", status));
+    ahb_expect(ADDRESS_CTRL, 0, "CTRL after a fabric reset");
+    wait_status(STATUS_DETECTED, STATUS_DETECTED, DETECT_CYCLES,
+                "detection kept in the core over a fabric reset");
+    fabric_cycles(1);
+    if (irq) fail("irq high with IRQ_DETECT_ENABLE reset");
+
+    // The enable raises irq with the kept DETECTED
+    irq_allowed = 1'b1;
+    start_case(0, DETECT_INTERRUPTS);
+    check_irq_follows(burst_end_time[burst_count - 1], 1'b1,
+                      "IRQ_DETECT_ENABLE with DETECTED kept over a fabric reset");
+    wait_started(2);
+    ahb_write(ADDRESS_CTRL, CTRL_ENABLE | INTERRUPTS);
+    fabric_cycles(1);
+    irq_allowed = 1'b0;
+    expect_clean_status(drops, "fabric reset with DETECTED set");
+  endtask
+
+  // ==========================================================================
   // Main
   // ==========================================================================
 
@@ -1827,6 +2522,8 @@
 
     note($sformatf("%0d results, %0d with every field checked, %0d irq rises", results_loaded,
                    checked_results, irq_rises));
+    note($sformatf("%0d detections on the link, %0d in dropped windows, %0d DETECTED checks",
+                   detections_on_link, detections_dropped, detected_checks));
     $display("BENCH PASS");
     $finish;
   end
