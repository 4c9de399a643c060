// ============================================================================
// acq_ahb_master.sv : AHB-Lite master of the check benches
// ============================================================================

module acq_ahb_master (
  input  logic        clk,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  output logic        hsel,
  output logic        hwrite,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic [31:0] hwdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  initial begin
    hsel   = 1'b0;
    hwrite = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwdata = '0;
  end

  // Signals change at the falling edge. hreadyout only moves on a rising
  // edge, so the value seen there decides the next rising edge.
  task automatic access(input logic write, input logic [11:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data);
    @(negedge clk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr  = address;
    while (hreadyout !== 1'b1) begin
      @(negedge clk);
    end

    @(negedge clk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = write_data;
    while (hreadyout !== 1'b1) begin
      @(negedge clk);
    end
    read_data = hrdata;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

endmodule
