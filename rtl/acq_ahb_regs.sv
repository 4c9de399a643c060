// ============================================================================
// acq_ahb_regs.sv : AHB-Lite register file
// ============================================================================

module acq_ahb_regs #(
  parameter int BEAMS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic        config_written,
  input  logic        config_pending,
  output logic        enable,
  output logic [30:0] code_pos,
  output logic [30:0] code_neg,
  output logic [3:0]  window_length,
  output logic [14:0] threshold_floor,
  output logic [7:0]  threshold_scale,
  output logic [8:0]  lead_span,

  input  logic        status_running,
  input  logic        status_fifo_error_event,
  input  logic        status_drop_event,
  input  logic        status_detect_event,
  input  logic [15:0] status_result_count,
  input  logic [15:0] status_drop_count
);

  // Word addresses
  localparam logic [9:0] ADDRESS_ID           = 10'd0;
  localparam logic [9:0] ADDRESS_CTRL         = 10'd1;
  localparam logic [9:0] ADDRESS_CODE_POS     = 10'd2;
  localparam logic [9:0] ADDRESS_CODE_NEG     = 10'd3;
  localparam logic [9:0] ADDRESS_WINDOW       = 10'd4;
  localparam logic [9:0] ADDRESS_THR_FLOOR    = 10'd5;
  localparam logic [9:0] ADDRESS_THR_SCALE    = 10'd6;
  localparam logic [9:0] ADDRESS_LEAD_SPAN    = 10'd7;
  localparam logic [9:0] ADDRESS_STATUS       = 10'd8;
  localparam logic [9:0] ADDRESS_RESULT_COUNT = 10'd9;
  localparam logic [9:0] ADDRESS_DROP_COUNT   = 10'd10;

  localparam logic [31:0] ID_VALUE = {16'h5146, 8'h02, 8'(BEAMS)};

  logic        bus_ready;
  logic        accept;
  logic [9:0]  address;
  logic        config_address;
  logic        write_phase;
  logic        write_phase_next;
  logic        write_config;
  logic        write_config_next;
  logic [9:0]  data_address;
  logic        write_commit;
  logic        read_repeat;
  logic        read_repeat_next;
  logic        read_load;
  logic [9:0]  read_select;
  logic [31:0] read_value;
  logic        irq_fifo_enable;
  logic        irq_drop_enable;
  logic        irq_detect_enable;
  logic        fifo_error_flag;
  logic        drop_flag;
  logic        detected_flag;
  logic        status_write;

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  assign address        = ahb_haddr[11:2];
  assign accept         = ahb_hsel & ahb_hready & ahb_htrans[1] & bus_ready;
  assign config_address = (address >= ADDRESS_CTRL) && (address <= ADDRESS_LEAD_SPAN);
  assign write_commit   = write_phase & ahb_hreadyout;
  assign ahb_hresp      = 1'b0;

  // Low in reset, so no transfer is taken before the registers leave it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_ready <= 1'b0;
    end else begin
      bus_ready <= 1'b1;
    end
  end

  // Address phase
  assign write_phase_next  = ahb_hready ? (accept & ahb_hwrite) : write_phase;
  assign write_config_next = ahb_hready ? (accept & ahb_hwrite & config_address) : write_config;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase   <= 1'b0;
      write_config  <= 1'b0;
      data_address  <= '0;
    end else begin
      write_phase  <= write_phase_next;
      write_config <= write_config_next;
      if (ahb_hready) begin
        data_address <= address;
      end
    end
  end

  // A read right behind a write waits one cycle and reads again
  assign read_repeat_next = accept & ~ahb_hwrite & write_commit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_repeat   <= 1'b0;
      ahb_hreadyout <= 1'b0;
    end else begin
      read_repeat   <= read_repeat_next;
      ahb_hreadyout <= ~read_repeat_next;
    end
  end

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  assign config_written = write_commit & write_config;
  assign status_write   = write_commit & (data_address == ADDRESS_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable            <= 1'b0;
      irq_fifo_enable   <= 1'b0;
      irq_drop_enable   <= 1'b0;
      irq_detect_enable <= 1'b0;
      code_pos          <= '0;
      code_neg          <= '0;
      window_length     <= '0;
      threshold_floor   <= '0;
      threshold_scale   <= '0;
      lead_span         <= '0;
    end else if (config_written) begin
      case (data_address)
        ADDRESS_CTRL: begin
          enable            <= ahb_hwdata[0];
          irq_fifo_enable   <= ahb_hwdata[1];
          irq_drop_enable   <= ahb_hwdata[2];
          irq_detect_enable <= ahb_hwdata[3];
        end
        ADDRESS_CODE_POS: begin
          code_pos <= ahb_hwdata[30:0];
        end
        ADDRESS_CODE_NEG: begin
          code_neg <= ahb_hwdata[30:0];
        end
        ADDRESS_WINDOW: begin
          window_length <= ahb_hwdata[3:0];
        end
        ADDRESS_THR_FLOOR: begin
          threshold_floor <= ahb_hwdata[14:0];
        end
        ADDRESS_THR_SCALE: begin
          threshold_scale <= ahb_hwdata[7:0];
        end
        ADDRESS_LEAD_SPAN: begin
          lead_span <= ahb_hwdata[8:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Sticky bits: an event in the cycle of a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_error_flag <= 1'b0;
      drop_flag       <= 1'b0;
      detected_flag   <= 1'b0;
    end else begin
      fifo_error_flag <= (fifo_error_flag & ~(status_write & ahb_hwdata[1])) | status_fifo_error_event;
      drop_flag       <= (drop_flag & ~(status_write & ahb_hwdata[2])) | status_drop_event;
      detected_flag   <= (detected_flag & ~(status_write & ahb_hwdata[4])) | status_detect_event;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= (fifo_error_flag & irq_fifo_enable) | (drop_flag & irq_drop_enable) | (detected_flag & irq_detect_enable);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign read_load   = (accept & ~ahb_hwrite) | read_repeat;
  assign read_select = read_repeat ? data_address : address;

  always_comb begin
    case (read_select)
      ADDRESS_ID:           read_value = ID_VALUE;
      ADDRESS_CTRL:         read_value = {28'd0, irq_detect_enable, irq_drop_enable, irq_fifo_enable, enable};
      ADDRESS_CODE_POS:     read_value = {1'b0, code_pos};
      ADDRESS_CODE_NEG:     read_value = {1'b0, code_neg};
      ADDRESS_WINDOW:       read_value = {28'd0, window_length};
      ADDRESS_THR_FLOOR:    read_value = {17'd0, threshold_floor};
      ADDRESS_THR_SCALE:    read_value = {24'd0, threshold_scale};
      ADDRESS_LEAD_SPAN:    read_value = {23'd0, lead_span};
      ADDRESS_STATUS:       read_value = {27'd0, detected_flag, config_pending, drop_flag, fifo_error_flag, status_running};
      ADDRESS_RESULT_COUNT: read_value = {16'd0, status_result_count};
      ADDRESS_DROP_COUNT:   read_value = {16'd0, status_drop_count};
      default:              read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (read_load) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
