// Behavioural model of the kit's INVx1 inverter, for simulation only

module INVx1_ASAP7_75t_R (
  A,
  Y
);

  input  A;
  output Y;

  assign Y = ~A;

endmodule
