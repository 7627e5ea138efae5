// Two-stage signed multiplier

module cca_multiplier #(
  parameter int A_WIDTH = 17,
  parameter int B_WIDTH = 16
) (
  input  logic clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int B_EVEN = B_WIDTH + (B_WIDTH % 2);
  localparam int DIGITS = B_EVEN / 2;

  logic signed [B_EVEN:0]  b_extended;
  logic signed [A_WIDTH:0] a_extended;
  logic [WIDTH-1:0]        rows [0:9];
  logic [WIDTH-1:0]        sum [0:7];
  logic [WIDTH-1:0]        carry [0:7];
  logic [WIDTH-1:0]        sum_q;
  logic [WIDTH-1:0]        carry_q;

  assign b_extended = {B_EVEN'(b), 1'b0};
  assign a_extended = (A_WIDTH+1)'(a);

  // Recode the multiplier in radix 4 and form one row per digit
  always_comb begin
    for (int j = 0; j < 10; j++) begin
      rows[j] = '0;
    end
    for (int j = 0; j < DIGITS; j++) begin
      logic one;
      logic two;
      logic negative;
      logic signed [A_WIDTH:0] magnitude;
      one = b_extended[2*j+1] ^ b_extended[2*j];
      two = (b_extended[2*j+2] & ~b_extended[2*j+1] & ~b_extended[2*j]) | (~b_extended[2*j+2] & b_extended[2*j+1] & b_extended[2*j]);
      negative = b_extended[2*j+2];
      magnitude = two ? (a_extended <<< 1) : one ? a_extended : '0;
      if (negative) begin
        magnitude = ~magnitude;
      end
      rows[j] = WIDTH'(magnitude) << (2 * j);
      rows[9][2*j] = negative;
    end
  end

  // Reduce the rows to sum and carry
  cca_carry_save #(.WIDTH(WIDTH)) u_csa0 (.a(rows[0]), .b(rows[1]), .c(rows[2]), .sum(sum[0]), .carry(carry[0]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa1 (.a(rows[3]), .b(rows[4]), .c(rows[5]), .sum(sum[1]), .carry(carry[1]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa2 (.a(rows[6]), .b(rows[7]), .c(rows[8]), .sum(sum[2]), .carry(carry[2]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa3 (.a(sum[0]), .b(carry[0]), .c(sum[1]), .sum(sum[3]), .carry(carry[3]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa4 (.a(carry[1]), .b(sum[2]), .c(carry[2]), .sum(sum[4]), .carry(carry[4]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa5 (.a(sum[3]), .b(carry[3]), .c(rows[9]), .sum(sum[5]), .carry(carry[5]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa6 (.a(sum[4]), .b(carry[4]), .c(sum[5]), .sum(sum[6]), .carry(carry[6]));
  cca_carry_save #(.WIDTH(WIDTH)) u_csa7 (.a(sum[6]), .b(carry[6]), .c(carry[5]), .sum(sum[7]), .carry(carry[7]));

  always_ff @(posedge clk) begin
    sum_q <= sum[7];
    carry_q <= carry[7];
  end

  // Add sum and carry
  always_ff @(posedge clk) begin
    product <= $signed(sum_q + carry_q);
  end

endmodule
