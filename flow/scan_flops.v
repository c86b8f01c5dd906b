// Scan flop mapping

// Map every flop straight to a scan flop so that constraints read after
// synthesis name the flops that reach the layout. SE and SI are tied low here
// and connected to scan_en and the chains by the floorplan and scan hooks.
module $_DFF_P_ (input D, input C, output Q);
  wire QN;
  SDFHx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
  \$_NOT_ inverter (.A(QN), .Y(Q));
endmodule
