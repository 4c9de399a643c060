// ============================================================================
// acq_sample_fifo.sv : asynchronous sample FIFO with Gray pointers
// ============================================================================

module acq_sample_fifo (
  input  logic        sample_clk,
  input  logic        sample_rst_n,
  input  logic [23:0] rx_data,
  input  logic        sample_run,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        read_strobe,
  input  logic        flush,
  output logic [23:0] read_data,
  output logic        ready,
  output logic        idle,
  output logic        error
);

  localparam int DEPTH       = 16;
  localparam int READY_LEVEL = 5;

  logic [23:0] memory [DEPTH];
  logic [23:0] rx_beat;
  logic        run;
  logic [4:0]  write_pointer;
  logic [4:0]  write_next;
  logic [4:0]  write_gray;
  logic        write_error;
  logic        full;
  logic [4:0]  read_pointer;
  logic [4:0]  read_next;
  logic [4:0]  read_gray;
  logic [4:0]  level;
  logic [4:0]  read_gray_synced;
  logic [4:0]  write_gray_synced;
  logic [4:0]  write_pointer_synced;
  logic        write_error_synced;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // Port registers
  always_ff @(posedge sample_clk) begin
    rx_beat <= rx_data;
  end

  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      run <= 1'b0;
    end else begin
      run <= sample_run;
    end
  end

  // Read pointer into sample domain
  for (genvar index = 0; index < 5; index++) begin : g_read_gray_sync
    acq_sync u_sync (
      .clk   (sample_clk),
      .rst_n (sample_rst_n),
      .d     (read_gray[index]),
      .q     (read_gray_synced[index])
    );
  end

  // Full at a distance of DEPTH, top two Gray bits inverted
  assign full = write_gray == {~read_gray_synced[4:3], read_gray_synced[2:0]};

  assign write_next = write_pointer + 5'd1;

  // Write pointer and sticky error
  always_ff @(posedge sample_clk or negedge sample_rst_n) begin
    if (!sample_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_error   <= 1'b0;
    end else if (!run) begin
      write_pointer <= '0;
      write_gray    <= '0;
      write_error   <= 1'b0;
    end else if (full) begin
      write_error   <= 1'b1;
    end else begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // Storage
  always_ff @(posedge sample_clk) begin
    if (run && !full) begin
      memory[write_pointer[3:0]] <= rx_beat;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  // Write pointer and error into core domain
  for (genvar index = 0; index < 5; index++) begin : g_write_gray_sync
    acq_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (write_gray[index]),
      .q     (write_gray_synced[index])
    );
  end

  acq_sync u_error_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (write_error),
    .q     (write_error_synced)
  );

  // Gray to binary
  for (genvar index = 0; index < 5; index++) begin : g_write_binary
    assign write_pointer_synced[index] = ^write_gray_synced[4:index];
  end

  assign level     = write_pointer_synced - read_pointer;
  assign read_next = read_pointer + 5'd1;

  // Read pointer
  // A flush moves the Gray pointer to 0 in one step, so the write side can
  // sample a torn value for a cycle. The write side is stopped during every
  // flush, which clears the error that such a value could set.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (read_strobe) begin
      read_pointer <= read_next;
      read_gray    <= read_next ^ (read_next >> 1);
    end
  end

  // Head of the delay line loads this at the end of the strobe cycle
  assign read_data = memory[read_pointer[3:0]];

  // Status flags
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ready <= 1'b0;
      idle  <= 1'b0;
      error <= 1'b0;
    end else begin
      ready <= level >= 5'(READY_LEVEL) && level <= 5'(DEPTH);
      idle  <= write_gray_synced == '0 && read_pointer == '0;
      error <= write_error_synced || level > 5'(DEPTH);
    end
  end

endmodule
