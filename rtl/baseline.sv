module baseline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst,
  input  logic [9:0]  x,
  input  logic        x_valid,
  input  logic        freeze,
  output logic [10:0] d11,
  output logic [9:0]  s10,
  output logic        sat,
  output logic [9:0]  base
);

  localparam logic [15:0] ACC_RESET = 16'd32768;

  logic [15:0] acc;
  logic [15:0] acc_next;

  assign base = acc[15:6];
  assign d11 = {1'b0, x} - {1'b0, base};

  // clip to -512..511
  assign sat = d11[10] != d11[9];
  assign s10 = sat ? {d11[10], {9{!d11[10]}}} : d11[9:0];

  assign acc_next = acc + {6'd0, x} - {6'd0, base};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= ACC_RESET;
    end else if (dp_rst) begin
      acc <= ACC_RESET;
    end else if (x_valid && !freeze) begin
      acc <= acc_next;
    end
  end

endmodule
