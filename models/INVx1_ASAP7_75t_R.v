// Behavioural stand-in for the kit's inverter, for our own simulator runs only (sign-off brings the kit's model).
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
