// ============================================================================
// acq_accumulator.sv : coherent accumulator control and adders
// ============================================================================

module acq_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        strobe,
  input  logic [6:0]  group,
  input  logic        window_enable,
  input  logic        window_first,
  input  logic        window_stream,
  input  logic [63:0] filter_sums,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        capture_enable,
  input  logic [95:0] read_data,
  output logic        write_enable,
  output logic        stream_valid,
  output logic [6:0]  result_group,
  output logic [95:0] result_sums
);

  localparam int RAILS = 8;

  // Stage flags: lookup at R+1, fetch at R+2, add at R+3
  logic       lookup_write;
  logic       lookup_first;
  logic       lookup_stream;
  logic       fetch_write;
  logic       fetch_first;
  logic       fetch_stream;
  logic [6:0] fetch_group;
  logic       add_write;
  logic       add_first;
  logic       add_stream;
  logic [6:0] add_group;
  logic       result_clk;
  logic [95:0] sums_next;

  // Control pipeline
  // The first symbol of a window is written without reading the memory,
  // and the last is streamed without writing it, since no later symbol
  // reads those sums.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable    <= 1'b0;
      lookup_write   <= 1'b0;
      lookup_first   <= 1'b0;
      lookup_stream  <= 1'b0;
      capture_enable <= 1'b0;
      fetch_write    <= 1'b0;
      fetch_first    <= 1'b0;
      fetch_stream   <= 1'b0;
      add_write      <= 1'b0;
      add_first      <= 1'b0;
      add_stream     <= 1'b0;
      write_enable   <= 1'b0;
      stream_valid   <= 1'b0;
    end else begin
      read_enable    <= strobe && window_enable && !window_first;
      lookup_write   <= strobe && window_enable;
      lookup_first   <= window_first;
      lookup_stream  <= window_stream;
      capture_enable <= read_enable;
      fetch_write    <= lookup_write;
      fetch_first    <= lookup_first;
      fetch_stream   <= lookup_stream;
      add_write      <= fetch_write;
      add_first      <= fetch_first;
      add_stream     <= fetch_stream;
      write_enable   <= add_write && !add_stream;
      stream_valid   <= add_write && add_stream;
    end
  end

  // Group pipeline
  always_ff @(posedge clk) begin
    read_address <= group;
    fetch_group  <= read_address;
    add_group    <= fetch_group;
  end

  // Adders
  for (genvar rail = 0; rail < RAILS; rail++) begin : g_rail
    logic signed [11:0] previous;
    logic signed [11:0] filter;
    logic signed [11:0] total;

    assign previous = add_first ? 12'sd0 : read_data[12 * rail +: 12];
    assign filter   = {{4{filter_sums[8 * rail + 7]}}, filter_sums[8 * rail +: 8]};
    assign total    = previous + filter;

    assign sums_next[12 * rail +: 12] = total;

    // Matched filter range
    filter_range : assert property (@(posedge clk) disable iff (!rst_n)
      !add_write || (filter >= -12'sd124 && filter <= 12'sd124));

    // Sixteen symbols of 124 fit twelve bits
    total_range : assert property (@(posedge clk) disable iff (!rst_n)
      !add_write || (total >= -12'sd1984 && total <= 12'sd1984));
  end

  // Result register, memory write data and stream
  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (add_write),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_group <= add_group;
    result_sums  <= sums_next;
  end

  // Two-port memory never sees one address on both ports
  collision : assert property (@(posedge clk) disable iff (!rst_n)
    !(read_enable && write_enable && read_address == result_group));

endmodule
