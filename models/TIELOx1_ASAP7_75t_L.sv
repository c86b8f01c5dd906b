// Tie-low cell model for unit benches

module TIELOx1_ASAP7_75t_L (
  output logic L
);

  assign L = 1'b0;

endmodule
