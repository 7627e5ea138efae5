// Estimator ceiling comparator

module cca_est_compare (
  input  logic [22:0] value,
  input  logic [22:0] ceiling,
  output logic        above
);

  logic [22:0] difference;
  logic        ceiling_not_below;

  // subtract the value from the ceiling and look at the borrow
  cca_est_adder #(
    .WIDTH(23)
  ) u_subtract (
    .a        (ceiling),
    .b        (~value),
    .carry_in (1'b1),
    .sum      (difference),
    .carry_out(ceiling_not_below)
  );

  assign above = !ceiling_not_below;

endmodule
