// ============================================================================
// acq_result_link.sv : result output registers and drop counting
// ============================================================================

module acq_result_link (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        finished,
  input  logic        finished_detect,
  input  logic [8:0]  finished_lead,
  input  logic [8:0]  finished_peak,
  input  logic [3:0]  finished_beam,
  input  logic [95:0] finished_antenna,
  input  logic [15:0] finished_window,

  output logic        result_valid,
  input  logic        result_ready,
  output logic        result_detect,
  output logic [8:0]  result_lead,
  output logic [8:0]  result_peak,
  output logic [3:0]  result_beam,
  output logic [95:0] result_antenna,
  output logic [15:0] result_window,

  output logic [15:0] result_count,
  output logic [15:0] drop_count,
  output logic        drop_event,
  output logic        detect_event
);

  logic        accept;
  logic        drop;
  logic        skid_valid;
  logic        skid_detect;
  logic [8:0]  skid_lead;
  logic [8:0]  skid_peak;
  logic [3:0]  skid_beam;
  logic [95:0] skid_antenna;
  logic [15:0] skid_window;
  logic        load;
  logic        loaded;

  // Accepted when the link is empty or emptied in this cycle, else dropped
  assign accept = finished & (~result_valid | result_ready);
  assign drop   = finished & result_valid & ~result_ready;

  // Skid register
  // The result waits here for one cycle, so that result_ready reaches only
  // the valid flags and never the enables of the wide output registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (finished) begin
      skid_detect  <= finished_detect;
      skid_lead    <= finished_lead;
      skid_peak    <= finished_peak;
      skid_beam    <= finished_beam;
      skid_antenna <= finished_antenna;
      skid_window  <= finished_window;
    end
  end

  // Output registers
  assign load = skid_valid & ~result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (load) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_detect  <= 1'b0;
      result_lead    <= '0;
      result_peak    <= '0;
      result_beam    <= '0;
      result_antenna <= '0;
      result_window  <= '0;
    end else if (load) begin
      result_detect  <= skid_detect;
      result_lead    <= skid_lead;
      result_peak    <= skid_peak;
      result_beam    <= skid_beam;
      result_antenna <= skid_antenna;
      result_window  <= skid_window;
    end
  end

  // Counters and events
  // A detection counts whether its result is loaded or dropped
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded       <= 1'b0;
      drop_event   <= 1'b0;
      detect_event <= 1'b0;
    end else begin
      loaded       <= load;
      drop_event   <= drop;
      detect_event <= finished & finished_detect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_count <= '0;
      drop_count   <= '0;
    end else begin
      if (loaded) begin
        result_count <= result_count + 16'd1;
      end
      if (drop_event) begin
        drop_count <= drop_count + 16'd1;
      end
    end
  end

endmodule
