module front_end
  import pdl_pkg::*;
#(
  parameter logic [1:0] CHANNEL = 2'd0
) (
  input  logic         adc_clk,
  input  logic         adc_rst_n,
  input  logic [9:0]   adc_data,

  input  logic         clk,
  input  logic         rst_n,
  input  logic         dp_rst,
  input  logic         test_enable,

  input  logic         enable,
  input  logic [9:0]   threshold,
  input  logic [7:0]   dead_time,
  output logic         detect,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [1:0]   desc_channel,
  output logic [24:0]  desc_t0,
  output logic [15:0]  desc_charge,
  output logic [127:0] desc_template,

  output logic [15:0]  wr_count,

  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [9:0]   rd_addr,
  output logic [63:0]  rd_data,
  output logic         rd_data_valid
);

  logic [9:0]  sample;
  logic        sample_valid;
  logic [9:0]  x;
  logic        x_valid;
  logic [10:0] d11;
  logic [9:0]  s10;
  logic        sat;
  logic [9:0]  base;
  logic        above;
  logic        freeze;
  logic        capture;
  logic [24:0] t0;

  logic        stage_valid;
  logic [10:0] stage_d11;
  logic [9:0]  stage_s10;
  logic        stage_sat;
  logic        stage_above;

  // adc domain
  adc_capture u_capture (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .adc_data     (adc_data),
    .sample       (sample),
    .sample_valid (sample_valid)
  );

  adc_fifo u_fifo (
    .adc_clk      (adc_clk),
    .adc_rst_n    (adc_rst_n),
    .sample       (sample),
    .sample_valid (sample_valid),
    .clk          (clk),
    .rst_n        (rst_n),
    .dp_rst       (dp_rst),
    .x            (x),
    .x_valid      (x_valid)
  );

  // baseline and detector
  baseline u_baseline (
    .clk     (clk),
    .rst_n   (rst_n),
    .dp_rst  (dp_rst),
    .x       (x),
    .x_valid (x_valid),
    .freeze  (freeze),
    .d11     (d11),
    .s10     (s10),
    .sat     (sat),
    .base    (base)
  );

  pulse_detect u_detect (
    .clk       (clk),
    .rst_n     (rst_n),
    .dp_rst    (dp_rst),
    .x_valid   (x_valid),
    .x         (x),
    .base      (base),
    .d11       (d11),
    .enable    (enable),
    .threshold (threshold),
    .dead_time (dead_time),
    .above     (above),
    .freeze    (freeze),
    .detect    (detect),
    .capture   (capture),
    .t0        (t0)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= x_valid && !dp_rst;
    end
  end

  always_ff @(posedge clk) begin
    stage_d11 <= d11;
    stage_s10 <= s10;
    stage_sat <= sat;
    stage_above <= above;
  end

  // descriptor and ring
  template_capture u_template (
    .clk           (clk),
    .rst_n         (rst_n),
    .dp_rst        (dp_rst),
    .test_enable   (test_enable),
    .sample_valid  (stage_valid),
    .d11           (stage_d11),
    .capture       (capture),
    .t0            (t0),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_t0       (desc_t0),
    .desc_charge   (desc_charge),
    .desc_template (desc_template)
  );

  assign desc_channel = CHANNEL;

  ring_writer u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .dp_rst        (dp_rst),
    .sample_valid  (stage_valid),
    .s10           (stage_s10),
    .sat           (stage_sat),
    .above         (stage_above),
    .wr_count      (wr_count),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_data_valid (rd_data_valid)
  );

endmodule
