module fsc_full_adder (
  input  logic a,
  input  logic b,
  input  logic carry_in,
  output logic sum,
  output logic carry_out
);

  logic propagate;

  assign propagate = a ^ b;
  assign sum = propagate ^ carry_in;
  assign carry_out = propagate ? carry_in : a;

endmodule
