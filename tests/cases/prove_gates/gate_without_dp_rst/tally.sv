module tally (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_rst,
  input  logic       test_enable,
  input  logic       clear,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] total,
  output logic [7:0] last,
  output logic [3:0] count
);

  logic tally_clk;

  pdl_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear || load),
    .test_enable (test_enable),
    .gated_clk   (tally_clk)
  );

  always_ff @(posedge tally_clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      last <= '0;
      count <= '0;
    end else if (dp_rst) begin
      total <= '0;
      last <= '0;
      count <= '0;
    end else if (clear) begin
      total <= '0;
      count <= '0;
    end else if (load) begin
      total <= total + data;
      last <= data;
      count <= count + 4'd1;
    end
  end

endmodule
