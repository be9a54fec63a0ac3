module pdl_chip (
  input  wire       core_clk,
  input  wire       rst_n,
  input  wire       adc_clk,
  input  wire [9:0] adc_a,
  input  wire [9:0] adc_b,
  input  wire [9:0] adc_c,
  output wire       report_clk,
  output wire [7:0] report_data,
  output wire       report_valid,
  input  wire       spi_sclk,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       scan_en,
  input  wire       test_mode
);

  logic       core_clk_in;
  logic       rst_n_in;
  logic       adc_clk_in;
  logic [9:0] adc_a_in;
  logic [9:0] adc_b_in;
  logic [9:0] adc_c_in;
  logic       spi_sclk_in;
  logic       spi_cs_n_in;
  logic       spi_mosi_in;
  logic       scan_en_in;
  logic       test_mode_in;
  logic       report_clk_out;
  logic [7:0] report_data_out;
  logic       report_valid_out;
  logic       spi_miso_out;
  logic       irq_out;

  // west
  pdl_pad_in u_pad_adc_clk (.pad (adc_clk), .p2c (adc_clk_in));
  pdl_pad_in u_pad_adc_a_0 (.pad (adc_a[0]), .p2c (adc_a_in[0]));
  pdl_pad_in u_pad_adc_a_1 (.pad (adc_a[1]), .p2c (adc_a_in[1]));
  pdl_pad_in u_pad_adc_a_2 (.pad (adc_a[2]), .p2c (adc_a_in[2]));
  pdl_pad_in u_pad_adc_a_3 (.pad (adc_a[3]), .p2c (adc_a_in[3]));
  pdl_pad_in u_pad_adc_a_4 (.pad (adc_a[4]), .p2c (adc_a_in[4]));
  pdl_pad_in u_pad_adc_a_5 (.pad (adc_a[5]), .p2c (adc_a_in[5]));
  pdl_pad_in u_pad_adc_a_6 (.pad (adc_a[6]), .p2c (adc_a_in[6]));
  pdl_pad_in u_pad_adc_a_7 (.pad (adc_a[7]), .p2c (adc_a_in[7]));
  pdl_pad_in u_pad_adc_a_8 (.pad (adc_a[8]), .p2c (adc_a_in[8]));
  pdl_pad_in u_pad_adc_a_9 (.pad (adc_a[9]), .p2c (adc_a_in[9]));
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_west_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_west_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_west_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_west_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_west ();
  (* keep *) pdl_pad_supply #(.KIND ("iovss")) u_pad_iovss_west ();

  // north, west of the notch
  pdl_pad_in u_pad_adc_b_0 (.pad (adc_b[0]), .p2c (adc_b_in[0]));
  pdl_pad_in u_pad_adc_b_1 (.pad (adc_b[1]), .p2c (adc_b_in[1]));
  pdl_pad_in u_pad_adc_b_2 (.pad (adc_b[2]), .p2c (adc_b_in[2]));
  pdl_pad_in u_pad_adc_b_3 (.pad (adc_b[3]), .p2c (adc_b_in[3]));
  pdl_pad_in u_pad_adc_b_4 (.pad (adc_b[4]), .p2c (adc_b_in[4]));
  pdl_pad_in u_pad_adc_b_5 (.pad (adc_b[5]), .p2c (adc_b_in[5]));
  pdl_pad_in u_pad_adc_b_6 (.pad (adc_b[6]), .p2c (adc_b_in[6]));
  pdl_pad_in u_pad_adc_b_7 (.pad (adc_b[7]), .p2c (adc_b_in[7]));
  pdl_pad_in u_pad_adc_b_8 (.pad (adc_b[8]), .p2c (adc_b_in[8]));
  pdl_pad_in u_pad_adc_b_9 (.pad (adc_b[9]), .p2c (adc_b_in[9]));
  (* keep *) pdl_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_north ();
  (* keep *) pdl_pad_supply #(.KIND ("iovss")) u_pad_iovss_north ();

  // south
  pdl_pad_in u_pad_adc_c_0 (.pad (adc_c[0]), .p2c (adc_c_in[0]));
  pdl_pad_in u_pad_adc_c_1 (.pad (adc_c[1]), .p2c (adc_c_in[1]));
  pdl_pad_in u_pad_adc_c_2 (.pad (adc_c[2]), .p2c (adc_c_in[2]));
  pdl_pad_in u_pad_adc_c_3 (.pad (adc_c[3]), .p2c (adc_c_in[3]));
  pdl_pad_in u_pad_adc_c_4 (.pad (adc_c[4]), .p2c (adc_c_in[4]));
  pdl_pad_in u_pad_adc_c_5 (.pad (adc_c[5]), .p2c (adc_c_in[5]));
  pdl_pad_in u_pad_adc_c_6 (.pad (adc_c[6]), .p2c (adc_c_in[6]));
  pdl_pad_in u_pad_adc_c_7 (.pad (adc_c[7]), .p2c (adc_c_in[7]));
  pdl_pad_in u_pad_adc_c_8 (.pad (adc_c[8]), .p2c (adc_c_in[8]));
  pdl_pad_in u_pad_adc_c_9 (.pad (adc_c[9]), .p2c (adc_c_in[9]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_clk (.c2p (report_clk_out), .pad (report_clk));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_0 (.c2p (report_data_out[0]), .pad (report_data[0]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_1 (.c2p (report_data_out[1]), .pad (report_data[1]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_2 (.c2p (report_data_out[2]), .pad (report_data[2]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_3 (.c2p (report_data_out[3]), .pad (report_data[3]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_4 (.c2p (report_data_out[4]), .pad (report_data[4]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_5 (.c2p (report_data_out[5]), .pad (report_data[5]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_6 (.c2p (report_data_out[6]), .pad (report_data[6]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_data_7 (.c2p (report_data_out[7]), .pad (report_data[7]));
  pdl_pad_out #(.DRIVE_MA (30)) u_pad_report_valid (.c2p (report_valid_out), .pad (report_valid));
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_south_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_south_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_south_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_south_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_south ();
  (* keep *) pdl_pad_supply #(.KIND ("iovss")) u_pad_iovss_south ();

  // east, below the notch
  pdl_pad_in u_pad_core_clk (.pad (core_clk), .p2c (core_clk_in));
  pdl_pad_in u_pad_rst_n (.pad (rst_n), .p2c (rst_n_in));
  pdl_pad_in u_pad_spi_sclk (.pad (spi_sclk), .p2c (spi_sclk_in));
  pdl_pad_in u_pad_spi_cs_n (.pad (spi_cs_n), .p2c (spi_cs_n_in));
  pdl_pad_in u_pad_spi_mosi (.pad (spi_mosi), .p2c (spi_mosi_in));
  pdl_pad_out #(.DRIVE_MA (16)) u_pad_spi_miso (.c2p (spi_miso_out), .pad (spi_miso));
  pdl_pad_out #(.DRIVE_MA (16)) u_pad_irq (.c2p (irq_out), .pad (irq));
  pdl_pad_in u_pad_scan_en (.pad (scan_en), .p2c (scan_en_in));
  pdl_pad_in u_pad_test_mode (.pad (test_mode), .p2c (test_mode_in));
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_east_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vdd")) u_pad_vdd_east_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_east_0 ();
  (* keep *) pdl_pad_supply #(.KIND ("vss")) u_pad_vss_east_1 ();
  (* keep *) pdl_pad_supply #(.KIND ("iovdd")) u_pad_iovdd_east ();
  (* keep *) pdl_pad_supply #(.KIND ("iovss")) u_pad_iovss_east ();

  pdl_core u_core (
    .core_clk     (core_clk_in),
    .rst_n        (rst_n_in),
    .adc_clk      (adc_clk_in),
    .adc_a        (adc_a_in),
    .adc_b        (adc_b_in),
    .adc_c        (adc_c_in),
    .report_clk   (report_clk_out),
    .report_data  (report_data_out),
    .report_valid (report_valid_out),
    .spi_sclk     (spi_sclk_in),
    .spi_cs_n     (spi_cs_n_in),
    .spi_mosi     (spi_mosi_in),
    .spi_miso     (spi_miso_out),
    .irq          (irq_out),
    .scan_en      (scan_en_in),
    .test_mode    (test_mode_in)
  );

endmodule
