module pdl_scan_tap (
  output logic scan_out
);

  // the scan stitch reconnects this buffer's input to its chain's last flop
  sg13g2_buf_1 u_tap (
    .A (1'b0),
    .X (scan_out)
  );

endmodule
