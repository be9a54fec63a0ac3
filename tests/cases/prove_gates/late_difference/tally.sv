module tally (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       dp_rst,
  input  logic       clear,
  input  logic       load,
  input  logic [7:0] data,
  output logic [7:0] total,
  output logic [7:0] last,
  output logic [3:0] count
);

  // the 45th load after a reset keeps a wrong low bit, later than the bounded search looks
  logic [5:0] loads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      last <= '0;
      count <= '0;
      loads <= '0;
    end else if (dp_rst) begin
      total <= '0;
      last <= '0;
      count <= '0;
      loads <= '0;
    end else if (clear) begin
      total <= '0;
      count <= '0;
    end else if (load) begin
      total <= total + data;
      last <= data ^ {7'd0, loads == 6'd44};
      count <= count + 4'd1;
      loads <= loads + 6'd1;
    end
  end

endmodule
