module pdl_pad_out #(
  parameter int DRIVE_MA = 16
) (
  input  logic c2p,
  output wire  pad
);

  if (DRIVE_MA == 30) begin : gen_30ma
    sg13g2_IOPadOut30mA u_io (
      .pad   (pad),
      .c2p   (c2p)
    );
  end else begin : gen_16ma
    sg13g2_IOPadOut16mA u_io (
      .pad   (pad),
      .c2p   (c2p)
    );
  end

endmodule
