module pdl_pad_supply #(
  parameter string KIND = "vdd"
) ();

  // kept, since nothing reads a supply pad; the ring joins the supplies
  if (KIND == "vss") begin : gen_vss
    (* keep *)
    sg13g2_IOPadVss u_io ();
  end else if (KIND == "iovdd") begin : gen_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_io ();
  end else if (KIND == "iovss") begin : gen_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_io ();
  end else begin : gen_vdd
    (* keep *)
    sg13g2_IOPadVdd u_io ();
  end

endmodule
