// ============================================================================
// acq_status_cdc.sv : status snapshots from core to fabric
// ============================================================================

module acq_status_cdc (
  input  logic        test_enable,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        running,
  input  logic        fifo_error_event,
  input  logic        drop_event,
  input  logic        detect_event,
  input  logic [15:0] result_count,
  input  logic [15:0] drop_count,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        status_running,
  output logic        status_fifo_error_event,
  output logic        status_drop_event,
  output logic        status_detect_event,
  output logic [15:0] status_result_count,
  output logic [15:0] status_drop_count
);

  localparam int WIDTH = 36;

  logic             fifo_error_pending;
  logic             drop_pending;
  logic             detect_pending;
  logic             fifo_error_bit;
  logic             drop_bit;
  logic             detect_bit;
  logic             load;
  logic             request;
  logic             busy;
  logic             capture;
  logic             acknowledge;
  logic             running_held;
  logic             fifo_error_held;
  logic             drop_held;
  logic             detect_held;
  logic [15:0]      result_count_held;
  logic [15:0]      drop_count_held;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  assign fifo_error_bit = fifo_error_pending | fifo_error_event;
  assign drop_bit       = drop_pending | drop_event;
  assign detect_bit     = detect_pending | detect_event;

  // Events move into the snapshot, which holds them until acknowledged
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fifo_error_pending <= 1'b0;
      drop_pending       <= 1'b0;
      detect_pending     <= 1'b0;
    end else begin
      fifo_error_pending <= fifo_error_bit & ~load;
      drop_pending       <= drop_bit & ~load;
      detect_pending     <= detect_bit & ~load;
    end
  end

  // Snapshots follow one another
  acq_handshake_sender u_sender (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .send        (~busy),
    .acknowledge (acknowledge),
    .load        (load),
    .request     (request),
    .busy        (busy)
  );

  // Not reset, so a core reset never changes data under a capture. The
  // detection bit is the top bit, so the older bits keep their places.
  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_snapshot (
    .clk         (core_clk),
    .rst_n       (1'b1),
    .enable      (load),
    .test_enable (test_enable),
    .d           ({detect_bit, running, fifo_error_bit, drop_bit, result_count, drop_count}),
    .q           ({detect_held, running_held, fifo_error_held, drop_held, result_count_held, drop_count_held})
  );

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  acq_handshake_receiver u_receiver (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .request     (request),
    .capture     (capture),
    .acknowledge (acknowledge)
  );

  acq_gated_register #(
    .WIDTH (33)
  ) u_status (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .enable      (capture),
    .test_enable (test_enable),
    .d           ({running_held, result_count_held, drop_count_held}),
    .q           ({status_running, status_result_count, status_drop_count})
  );

  assign status_fifo_error_event = capture & fifo_error_held;
  assign status_drop_event       = capture & drop_held;
  assign status_detect_event     = capture & detect_held;

endmodule
