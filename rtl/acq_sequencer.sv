// ============================================================================
// acq_sequencer.sv : run control, FIFO reads and window counting
// ============================================================================

module acq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enable,
  input  logic [30:0] config_code_pos,
  input  logic [30:0] config_code_neg,
  input  logic [3:0]  config_length,
  input  logic [14:0] config_floor,
  input  logic [7:0]  config_scale,
  input  logic [8:0]  config_span,

  input  logic [3:0]  fifo_ready,
  input  logic [3:0]  fifo_idle,
  input  logic [3:0]  fifo_error,
  output logic        read_strobe,
  output logic [6:0]  read_group,
  output logic        acc_enable,
  output logic        acc_first,
  output logic        acc_stream,
  output logic        fifo_flush,
  output logic [30:0] code_pos,
  output logic [30:0] code_neg,
  output logic        code_load,

  output logic        run_request,
  input  logic        run_acknowledge,

  output logic        window_first,
  output logic [15:0] window_index,
  output logic [14:0] window_floor,
  output logic [7:0]  window_scale,
  output logic [8:0]  window_span,

  output logic        running,
  output logic        fifo_error_event
);

  localparam logic [6:0] LAST_GROUP = 7'd123;

  // FLUSH lasts five cycles. A read issued before FLUSH moves a FIFO's read
  // pointer by the end of FLUSH's first cycle, and the flush clears the
  // pointer at the end of its second, together with a read issued in the
  // cycle that enters FLUSH. The FIFOs' flags computed from the cleared
  // pointer reach idle_flags and error_flags at the end of the fourth cycle
  // and idle_seen at the end of the fifth, so the start check in STOPPED
  // reads no flag computed before the flush.
  localparam logic [2:0] FLUSH_LAST = 3'd4;

  typedef enum logic [2:0] {
    STOPPED,
    START,
    FILL,
    RUN,
    FLUSH
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ready_flags;
  logic [3:0]  idle_flags;
  logic [3:0]  error_flags;
  logic        idle_seen;
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_seen_next;
  logic        any_error;
  logic        start;
  logic        abandon;
  logic        issue;
  logic        streaming;
  logic [6:0]  group;
  logic [6:0]  group_next;
  logic [3:0]  symbol;
  logic [3:0]  symbol_next;
  logic [3:0]  length;
  logic        last_group;
  logic        last_symbol;
  logic        window_end;
  logic        config_changed;
  logic [14:0] floor_active;
  logic [7:0]  scale_active;
  logic [8:0]  span_active;
  logic [15:0] index;
  logic [15:0] index_next;
  logic        first;
  logic        first_next;
  logic [2:0]  flush_count;

  // --------------------------------------------------------------------------
  // Partition flags and acknowledge
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_flags <= '0;
      idle_flags  <= '0;
      error_flags <= '0;
      idle_seen   <= 1'b0;
    end else begin
      ready_flags <= fifo_ready;
      idle_flags  <= fifo_idle;
      error_flags <= fifo_error;
      idle_seen   <= &idle_flags;
    end
  end

  acq_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run_acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  assign any_error   = |error_flags;
  assign running     = (state == START) || (state == FILL) || (state == RUN);
  assign start       = (state == STOPPED) && enable && !acknowledge_sync && (&idle_flags) && idle_seen && !any_error;
  assign abandon     = running && (!enable || any_error || (acknowledge_seen && !acknowledge_sync));
  assign last_group  = group == LAST_GROUP;
  assign last_symbol = symbol == length;

  // The ready flags are five cycles old; the FIFO's threshold of 5 covers the
  // four reads not yet seen in them and this one
  assign issue      = running && (&ready_flags) && !abandon;
  assign window_end = issue && (state == RUN) && last_group && last_symbol;

  assign config_changed = (config_code_pos != code_pos) || (config_code_neg != code_neg) || (config_length != length);

  assign fifo_error_event = running && any_error;

  always_comb begin
    state_next = state;
    case (state)
      STOPPED: begin
        if (start) begin
          state_next = START;
        end
      end
      START: begin
        if (abandon) begin
          state_next = FLUSH;
        end else if (issue) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (abandon) begin
          state_next = FLUSH;
        end else if (issue && last_group) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (abandon || (window_end && config_changed)) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (flush_count == FLUSH_LAST) begin
          state_next = STOPPED;
        end
      end
      default: begin
        state_next = STOPPED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= STOPPED;
      acknowledge_seen <= 1'b0;
      flush_count      <= '0;
    end else begin
      state            <= state_next;
      acknowledge_seen <= acknowledge_seen_next;
      flush_count      <= (state == FLUSH) ? flush_count + 3'd1 : 3'd0;
    end
  end

  // Next values written out in full, with the held value as the default,
  // so that no branch of the counters below leaves a value unknown
  always_comb begin
    acknowledge_seen_next = acknowledge_seen;
    if (start) begin
      acknowledge_seen_next = 1'b0;
    end else if (running && acknowledge_sync) begin
      acknowledge_seen_next = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Group, symbol and window counters
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group  <= '0;
      symbol <= '0;
    end else begin
      group  <= group_next;
      symbol <= symbol_next;
    end
  end

  always_comb begin
    group_next  = group;
    symbol_next = symbol;
    if (start) begin
      group_next  = '0;
      symbol_next = '0;
    end else if (issue) begin
      group_next = last_group ? 7'd0 : group + 7'd1;
      if ((state == RUN) && last_group) begin
        symbol_next = last_symbol ? 4'd0 : symbol + 4'd1;
      end
    end
  end

  // Code and length only on leaving STOPPED
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_pos <= '0;
      code_neg <= '0;
      length   <= '0;
    end else if (start) begin
      code_pos <= config_code_pos;
      code_neg <= config_code_neg;
      length   <= config_length;
    end
  end

  // The copies beside the partitions load the new masks a cycle later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_load <= 1'b0;
    end else begin
      code_load <= start;
    end
  end

  // Threshold and span at every window boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_active <= '0;
      scale_active <= '0;
      span_active  <= '0;
      index        <= '0;
      first        <= 1'b0;
    end else begin
      if (start || window_end) begin
        floor_active <= config_floor;
        scale_active <= config_scale;
        span_active  <= config_span;
      end
      index <= index_next;
      first <= first_next;
    end
  end

  always_comb begin
    index_next = index;
    first_next = first;
    if (start) begin
      index_next = '0;
      first_next = 1'b1;
    end else if (window_end) begin
      index_next = index + 16'd1;
      first_next = 1'b0;
    end
  end

  // Window metadata from the first streamed read on; the detector takes it
  // with group 0, at least 123 reads before it changes again
  assign streaming = issue && (state == RUN) && (group == '0) && last_symbol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_first <= 1'b0;
      window_index <= '0;
      window_floor <= '0;
      window_scale <= '0;
      window_span  <= '0;
    end else if (streaming) begin
      window_first <= first;
      window_index <= index;
      window_floor <= floor_active;
      window_scale <= scale_active;
      window_span  <= span_active;
    end
  end

  // --------------------------------------------------------------------------
  // Partition controls
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
      read_group  <= '0;
      acc_enable  <= 1'b0;
      acc_first   <= 1'b0;
      acc_stream  <= 1'b0;
      run_request <= 1'b0;
      fifo_flush  <= 1'b1;
    end else begin
      read_strobe <= issue;
      read_group  <= group;
      acc_enable  <= issue && (state == RUN);
      acc_first   <= issue && (state == RUN) && (symbol == '0);
      acc_stream  <= issue && (state == RUN) && last_symbol;
      run_request <= (state_next == START) || (state_next == FILL) || (state_next == RUN);
      fifo_flush  <= (state_next == STOPPED) || (state_next == FLUSH);
    end
  end

  // Group bound
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (group <= LAST_GROUP);
    end
  end

endmodule
