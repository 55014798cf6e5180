// A top netlist without any fec_tile instance, which must fail the clamp check
module fec_top (scan_mode, scan_out);
  input scan_mode;
  output scan_out;
  wire tail;
  TIELOx1_ASAP7_75t_R u_tie (.L(tail));
  AND2x2_ASAP7_75t_R \u_scan_out_gate16.u_and  (.A(tail), .B(scan_mode), .Y(scan_out));
endmodule
