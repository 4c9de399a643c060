diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -93,7 +93,8 @@
       "+test=lead_wrap",
       "+test=restart_overflow",
       "+test=threshold +seed=3",
-      "+test=slow_clocks"
+      "+test=slow_clocks",
+      "+test=window1 +seed=5"
     ]
   },
   "spec": "doc/specification.rst",
@@ -117,4 +118,4 @@
     "kind": "own",
     "documents": []
   }
-}
\ No newline at end of file
+}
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
