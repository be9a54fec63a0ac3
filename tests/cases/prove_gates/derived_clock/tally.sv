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

  logic load_clk;

  // the data register only sees a clock edge when load is high
  assign load_clk = clk & load;

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else begin
      last <= data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total <= '0;
      count <= '0;
    end else if (dp_rst) begin
      total <= '0;
      count <= '0;
    end else if (clear) begin
      total <= '0;
      count <= '0;
    end else if (load) begin
      total <= total + data;
      count <= count + 4'd1;
    end
  end

endmodule
