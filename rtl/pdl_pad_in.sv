module pdl_pad_in (
  input  wire  pad,
  output logic p2c
);

  wire pad_net;

  // the cell's pad pin is bidirectional and takes the input port through a net
  assign pad_net = pad;

  sg13g2_IOPadIn u_io (
    .pad   (pad_net),
    .p2c   (p2c)
  );

endmodule
