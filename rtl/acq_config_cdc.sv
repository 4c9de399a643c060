// ============================================================================
// acq_config_cdc.sv : configuration crossing from fabric to core
// ============================================================================

module acq_config_cdc (
  input  logic        test_enable,

  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        config_written,
  input  logic        fabric_enable,
  input  logic [30:0] fabric_code_pos,
  input  logic [30:0] fabric_code_neg,
  input  logic [3:0]  fabric_length,
  input  logic [14:0] fabric_floor,
  input  logic [7:0]  fabric_scale,
  input  logic [8:0]  fabric_span,
  output logic        config_pending,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_enable,
  output logic [30:0] core_code_pos,
  output logic [30:0] core_code_neg,
  output logic [3:0]  core_length,
  output logic [14:0] core_floor,
  output logic [7:0]  core_scale,
  output logic [8:0]  core_span
);

  localparam int WIDTH = 99;

  logic [WIDTH-1:0] fabric_bus;
  logic [WIDTH-1:0] held_bus;
  logic [WIDTH-1:0] core_bus;
  logic             changed;
  logic             send;
  logic             load;
  logic             request;
  logic             busy;
  logic             loaded;
  logic             loaded_sync;
  logic             capture;
  logic             acknowledge;

  // --------------------------------------------------------------------------
  // Fabric side
  // --------------------------------------------------------------------------

  assign fabric_bus = {fabric_enable,
                       fabric_code_pos,
                       fabric_code_neg,
                       fabric_length,
                       fabric_floor,
                       fabric_scale,
                       fabric_span};

  acq_sync u_loaded_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (loaded),
    .q     (loaded_sync)
  );

  // Set out of reset, so the reset values are sent too
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      changed <= 1'b1;
    end else begin
      changed <= config_written | (changed & ~load);
    end
  end

  // A core reset alone clears loaded, which asks for a resend
  assign send = changed | ~loaded_sync;

  acq_handshake_sender u_sender (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .send        (send),
    .acknowledge (acknowledge),
    .load        (load),
    .request     (request),
    .busy        (busy)
  );

  assign config_pending = send | load | busy;

  // Held copy, kept through a fabric reset so the core never sees it change
  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_held_bus (
    .clk         (fabric_clk),
    .rst_n       (1'b1),
    .enable      (load),
    .test_enable (test_enable),
    .d           (fabric_bus),
    .q           (held_bus)
  );

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  acq_handshake_receiver u_receiver (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .request     (request),
    .capture     (capture),
    .acknowledge (acknowledge)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      loaded <= 1'b0;
    end else if (capture) begin
      loaded <= 1'b1;
    end
  end

  acq_gated_register #(
    .WIDTH (WIDTH)
  ) u_core_bus (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (capture),
    .test_enable (test_enable),
    .d           (held_bus),
    .q           (core_bus)
  );

  assign {core_enable,
          core_code_pos,
          core_code_neg,
          core_length,
          core_floor,
          core_scale,
          core_span} = core_bus;

endmodule
