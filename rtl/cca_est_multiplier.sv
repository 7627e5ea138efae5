// Estimator multiply-add

module cca_est_multiplier (
  input  logic               clk,
  input  logic signed [31:0] a,
  input  logic signed [24:0] b,
  input  logic               negate,
  input  logic        [56:0] addend,
  output logic signed [56:0] product
);

  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 1;
  localparam int WIDTH = 57;

  logic signed [31:0]         a_reg;
  logic [DIGITS-1:0]          select_one;
  logic [DIGITS-1:0]          select_two;
  logic [DIGITS-1:0]          digit_negative;
  logic [ROWS-1:0][WIDTH-1:0] partial_rows;
  logic [ROWS-2:0][WIDTH-1:0] digit_rows;
  logic [WIDTH-1:0]           correction_row;
  logic [WIDTH-1:0]           tree_sum;
  logic [WIDTH-1:0]           tree_carry;
  logic [WIDTH-1:0]           sum_reg;
  logic [WIDTH-1:0]           carry_reg;
  logic [WIDTH-1:0]           final_sum;
  logic [WIDTH-1:0]           final_carry;
  logic [WIDTH-1:0]           total;
  logic                       unused_carry;

  // recode b in radix-4 Booth digits and register them with a
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_recode
    logic bit_high;
    logic bit_middle;
    logic bit_low;

    if (digit == DIGITS - 1) begin : g_top
      assign bit_high = b[24];
    end else begin : g_inner
      assign bit_high = b[2*digit+1];
    end
    assign bit_middle = b[2*digit];
    if (digit == 0) begin : g_first
      assign bit_low = 1'b0;
    end else begin : g_next
      assign bit_low = b[2*digit-1];
    end

    always_ff @(posedge clk) begin
      select_one[digit] <= bit_middle ^ bit_low;
      select_two[digit] <= (bit_high & ~bit_middle & ~bit_low) | (~bit_high & bit_middle & bit_low);
      digit_negative[digit] <= bit_high ^ negate;
    end
  end

  always_ff @(posedge clk) begin
    a_reg <= a;
  end

  // select the digit rows
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [32:0] magnitude;
    logic [32:0] signed_row;

    assign magnitude = select_one[digit] ? {a_reg[31], a_reg} : (select_two[digit] ? {a_reg, 1'b0} : 33'd0);
    assign signed_row = digit_negative[digit] ? ~magnitude : magnitude;

    // replace the sign extension by an inverted sign bit and a constant
    assign digit_rows[digit] = WIDTH'({~signed_row[32], signed_row[31:0]}) << (2 * digit);
  end

  // add the negation ones and the sign extension constants in one row
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      constant = constant - (WIDTH'(1) << (2 * digit + 32));
    end
    return constant;
  endfunction

  always_comb begin
    correction_row = sign_constant();
    for (int digit = 0; digit < DIGITS; digit++) begin
      correction_row[2*digit] = digit_negative[digit];
    end
  end

  for (genvar row = 0; row < DIGITS; row++) begin : g_rows
    assign partial_rows[row] = digit_rows[row];
  end
  assign partial_rows[DIGITS] = correction_row;

  // reduce the rows with carry-save adders
  cca_est_csa_tree #(
    .ROWS (ROWS),
    .WIDTH(WIDTH)
  ) u_tree (
    .rows (partial_rows),
    .sum  (tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    sum_reg <= tree_sum;
    carry_reg <= tree_carry;
  end

  // add the addend and resolve the carries
  assign final_sum = sum_reg ^ carry_reg ^ addend;
  assign final_carry = ((sum_reg & carry_reg) | (sum_reg & addend) | (carry_reg & addend)) << 1;

  cca_est_adder #(
    .WIDTH(WIDTH)
  ) u_adder (
    .a        (final_sum),
    .b        (final_carry),
    .carry_in (1'b0),
    .sum      (total),
    .carry_out(unused_carry)
  );

  always_ff @(posedge clk) begin
    product <= $signed(total);
  end

endmodule
