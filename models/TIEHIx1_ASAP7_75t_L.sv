// Tie-high cell model for unit benches

module TIEHIx1_ASAP7_75t_L (
  output logic H
);

  assign H = 1'b1;

endmodule
