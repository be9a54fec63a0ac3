module pdl_chip (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [9:0] adc_a,
  input  logic [9:0] adc_b,
  input  logic [9:0] adc_c,
  output logic       report_clk,
  output logic [7:0] report_data,
  output logic       report_valid,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode
);

  logic [7:0] count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= count + 8'd1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) report_clk <= 1'b0;
    else report_clk <= ~report_clk;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) report_data <= '0;
    else report_data <= count ^ adc_a[7:0];
  end

  always_ff @(posedge core_clk) begin
    report_valid <= ~report_valid;
  end

  assign spi_miso = 1'b0;
  assign irq = count == 8'hff;

endmodule
