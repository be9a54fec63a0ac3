module adc_capture (
  input  logic       adc_clk,
  input  logic       adc_rst_n,
  input  logic [9:0] adc_data,
  output logic [9:0] sample,
  output logic       sample_valid
);

  always_ff @(posedge adc_clk or negedge adc_rst_n) begin
    if (!adc_rst_n) begin
      sample <= '0;
      sample_valid <= 1'b0;
    end else begin
      sample <= adc_data;
      sample_valid <= 1'b1;
    end
  end

endmodule
