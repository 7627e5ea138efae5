// Estimator reciprocal divider

module cca_divider (
  input  logic        clk,
  input  logic        load,
  input  logic        hold,
  input  logic [24:0] denominator,
  output logic [22:0] quotient
);

  logic [24:0] divisor;
  logic [24:0] remainder;
  logic [21:0] quotient_bits;
  logic        saturate;
  logic [26:0] difference;
  logic        difference_carry;
  logic        fits;

  // subtract the divisor from twice the remainder
  cca_est_adder #(
    .WIDTH(27)
  ) u_subtract (
    .a        ({1'b0, remainder, 1'b0}),
    .b        (~{2'b00, divisor}),
    .carry_in (1'b1),
    .sum      (difference),
    .carry_out(difference_carry)
  );

  assign fits = difference_carry;

  // start from 2^16, since a divisor above 2^16 sets only quotient bits 22 to 0
  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= denominator;
      remainder <= 25'h10000;
      saturate <= (denominator[24:17] == 8'd0) && (!denominator[16] || (denominator[15:0] == 16'd0));
    end else if (!hold) begin
      remainder <= fits ? difference[24:0] : {remainder[23:0], 1'b0};
      quotient_bits <= {quotient_bits[20:0], fits};
    end
  end

  // resolve the last bit from the current remainder
  assign quotient = saturate ? 23'h7FFFFF : {quotient_bits, fits};

endmodule
