// ============================================================================
// acq_top_dut.svh : port signals and instance of acq_top for the benches
// ============================================================================

  // ==========================================================================
  // Device under test
  // ==========================================================================

  // Clocks and resets
  logic        core_clk = 1'b0;
  logic        sample_clk = 1'b0;
  logic        fabric_clk = 1'b0;
  logic        core_rst_n;
  logic        sample_rst_n;
  logic        fabric_rst_n;

  // Receiver buses
  logic [23:0] rx0_data;
  logic [23:0] rx1_data;
  logic [23:0] rx2_data;
  logic [23:0] rx3_data;

  // Result link
  logic        result_ready;
  wire         result_valid;
  wire         result_detect;
  wire  [8:0]  result_lead;
  wire  [8:0]  result_peak;
  wire  [3:0]  result_beam;
  wire  [95:0] result_antenna;
  wire  [15:0] result_window;

  // AHB-Lite, driven by the bench or by a master's output ports
  logic        ahb_hsel;
  logic        ahb_hwrite;
  logic        ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  wire         irq;

  // Scan
  logic        scan_en;
  logic        scan_mode;
  logic [36:0] scan_in;
  wire  [36:0] scan_out;

  acq_top dut (
    .core_clk       (core_clk),
    .sample_clk     (sample_clk),
    .fabric_clk     (fabric_clk),
    .core_rst_n     (core_rst_n),
    .sample_rst_n   (sample_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .rx0_data       (rx0_data),
    .rx1_data       (rx1_data),
    .rx2_data       (rx2_data),
    .rx3_data       (rx3_data),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_detect  (result_detect),
    .result_lead    (result_lead),
    .result_peak    (result_peak),
    .result_beam    (result_beam),
    .result_antenna (result_antenna),
    .result_window  (result_window),
    .ahb_hsel       (ahb_hsel),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hready     (ahb_hready),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
