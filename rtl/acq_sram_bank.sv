// ============================================================================
// acq_sram_bank.sv : accumulator memory, three two-port 256x32 macros
// ============================================================================

module acq_sram_bank (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        capture_enable,
  output logic [95:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [95:0] write_data
);

  localparam int MACROS = 3;

  logic        capture_clk;
  logic [95:0] macro_data;

  // Port A reads, port B writes, BIST off
  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (read_enable),
      .A_WEN       (1'b0),
      .A_REN       (read_enable),
      .A_ADDR      ({1'b0, read_address}),
      .A_DIN       (32'd0),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_data[32 * macro +: 32]),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (1'b0),
      .A_BIST_EN   (1'b0),
      .A_BIST_MEN  (1'b0),
      .A_BIST_WEN  (1'b0),
      .A_BIST_REN  (1'b0),
      .A_BIST_ADDR (8'd0),
      .A_BIST_DIN  (32'd0),
      .A_BIST_BM   (32'd0),
      .B_CLK       (clk),
      .B_MEN       (write_enable),
      .B_WEN       (write_enable),
      .B_REN       (1'b0),
      .B_ADDR      ({1'b0, write_address}),
      .B_DIN       (write_data[32 * macro +: 32]),
      .B_DLY       (1'b1),
      .B_DOUT      (),
      .B_BM        ({32{1'b1}}),
      .B_BIST_CLK  (1'b0),
      .B_BIST_EN   (1'b0),
      .B_BIST_MEN  (1'b0),
      .B_BIST_WEN  (1'b0),
      .B_BIST_REN  (1'b0),
      .B_BIST_ADDR (8'd0),
      .B_BIST_DIN  (32'd0),
      .B_BIST_BM   (32'd0)
    );
  end

  // Read data register
  // Placed at the macro pins with no logic between, because the read access
  // takes most of the core period at the slow corner.
  acq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_data;
  end

endmodule
