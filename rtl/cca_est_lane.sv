// Estimator lane

module cca_est_lane (
  input  logic        clk,
  input  logic [4:0]  step,
  input  logic [23:0] lambda,
  input  logic [23:0] inv_lambda,
  input  logic [15:0] exc_th,
  input  logic [22:0] p_ceil,
  input  logic [63:0] param_rdata,
  input  logic [63:0] cov_rdata,
  input  logic [63:0] regr_rdata,
  output logic        update,
  output logic [63:0] param_wdata,
  output logic [63:0] cov_wdata
);

  // Steps of the 24-cycle interval. A coil dispatched in cycle 0 is at step s in
  // cycles s, s + 24 and s + 48, and the schedule uses all three.
  localparam logic [4:0] STEP_CONFIG = 5'd0;
  localparam logic [4:0] STEP_CAPTURE = 5'd3;
  localparam logic [4:0] STEP_G1 = 5'd8;
  localparam logic [4:0] STEP_G2 = 5'd10;
  localparam logic [4:0] STEP_ERROR = 5'd12;
  localparam logic [4:0] STEP_S = 5'd14;
  localparam logic [4:0] STEP_DENOMINATOR = 5'd15;
  localparam logic [4:0] STEP_K1 = 5'd17;
  localparam logic [4:0] STEP_K2 = 5'd18;
  localparam logic [4:0] STEP_Q11 = 5'd20;
  localparam logic [4:0] STEP_Q22 = 5'd21;
  localparam logic [4:0] STEP_Q12 = 5'd22;
  localparam logic [4:0] STEP_A11 = 5'd23;
  localparam logic [4:0] STEP_A22 = 5'd0;
  localparam logic [4:0] STEP_A12 = 5'd1;
  localparam logic [4:0] STEP_TH1 = 5'd2;
  localparam logic [4:0] STEP_TH2 = 5'd3;
  localparam logic [4:0] STEP_THRESHOLD = 5'd4;
  localparam logic [4:0] STEP_BOUND = 5'd6;

  function automatic logic signed [23:0] saturate_24(input logic signed [41:0] value);
    if (value > 42'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -42'sd8388608) begin
      return -24'sd8388608;
    end
    return value[23:0];
  endfunction

  // sample the configuration at dispatch
  logic [23:0]       lambda_reg;
  logic [15:0]       exc_reg;
  logic [16:0]       exc_negative_reg;
  logic [23:0]       inv_lambda_line [2];
  logic [22:0]       p_ceil_line [2];

  always_ff @(posedge clk) begin
    if (step == STEP_CONFIG) begin
      lambda_reg <= lambda;
      exc_reg <= exc_th;
      exc_negative_reg <= -{1'b0, exc_th};
      inv_lambda_line[0] <= inv_lambda;
      inv_lambda_line[1] <= inv_lambda_line[0];
      p_ceil_line[0] <= p_ceil;
      p_ceil_line[1] <= p_ceil_line[0];
    end
  end

  // capture the words read
  logic signed [15:0] phi1;
  logic signed [15:0] phi2;
  logic signed [15:0] y;
  logic               valid;
  logic [23:0]        th1_line [2];
  logic [23:0]        th2_line [2];
  logic [23:0]        p11_line [2];
  logic [23:0]        p22_line [2];
  logic [23:0]        p12_line [2];

  always_ff @(posedge clk) begin
    if (step == STEP_CAPTURE) begin
      phi1 <= regr_rdata[15:0];
      phi2 <= regr_rdata[31:16];
      y <= regr_rdata[47:32];
      valid <= regr_rdata[48];
      th1_line[0] <= param_rdata[23:0];
      th1_line[1] <= th1_line[0];
      th2_line[0] <= param_rdata[47:24];
      th2_line[1] <= th2_line[0];
      p11_line[0] <= cov_rdata[23:0];
      p11_line[1] <= p11_line[0];
      p22_line[0] <= cov_rdata[47:24];
      p22_line[1] <= p22_line[0];
      p12_line[0] <= {param_rdata[55:48], cov_rdata[63:48]};
      p12_line[1] <= p12_line[0];
    end
  end

  // skip coils without a valid regressor or below the excitation threshold
  logic quiet1;
  logic quiet2;

  assign quiet1 = ($signed({phi1[15], phi1}) < $signed({1'b0, exc_reg}))
      && ($signed({phi1[15], phi1}) > $signed(exc_negative_reg));
  assign quiet2 = ($signed({phi2[15], phi2}) < $signed({1'b0, exc_reg}))
      && ($signed({phi2[15], phi2}) > $signed(exc_negative_reg));
  assign update = valid && !(quiet1 && quiet2);

  // share one multiplier across the products
  logic signed [31:0] mult_a;
  logic signed [24:0] mult_b;
  logic               mult_negate;
  logic        [56:0] mult_addend;
  logic signed [56:0] product;

  cca_est_multiplier u_multiplier (
    .clk    (clk),
    .a      (mult_a),
    .b      (mult_b),
    .negate (mult_negate),
    .addend (mult_addend),
    .product(product)
  );

  // hold the intermediate values
  logic signed [23:0] g1_line [2];
  logic signed [23:0] g2_line [2];
  logic signed [23:0] e_line [2];
  logic signed [23:0] s_reg;
  logic signed [23:0] k1_reg;
  logic signed [23:0] k2_reg;
  logic signed [31:0] q11_reg;
  logic signed [31:0] q22_reg;
  logic signed [31:0] q12_reg;
  logic               a11_high_reg;
  logic [22:0]        a11_clamp_reg;
  logic               ceiling_hit_reg;
  logic [22:0]        p11_next;
  logic [22:0]        p22_next;
  logic signed [23:0] c12_reg;
  logic [22:0]        minimum_reg;
  logic [22:0]        bound_magnitude_reg;
  logic signed [23:0] bound_reg;
  logic signed [23:0] th1_next;
  logic signed [23:0] th2_next;
  logic [45:0]        threshold_reg;
  logic signed [23:0] p12_next;
  logic [22:0]        reciprocal;

  logic signed [23:0] k_now;
  logic signed [31:0] q_now;
  logic signed [34:0] a_now;

  assign k_now = product[46:23];
  assign q_now = product[47:16];
  assign a_now = product[56:22];

  // select operands by step (cycles 38 to 51 of a coil are steps 14 to 3)
  always_comb begin
    mult_a = '0;
    mult_b = '0;
    mult_negate = 1'b0;
    case (step)
      5'd4: begin
        mult_a = 32'($signed(p11_line[0]));
        mult_b = 25'(phi1);
      end
      5'd5: begin
        mult_a = 32'($signed(p12_line[0]));
        mult_b = 25'(phi2);
      end
      5'd6: begin
        mult_a = 32'($signed(p12_line[0]));
        mult_b = 25'(phi1);
      end
      5'd7: begin
        mult_a = 32'($signed(p22_line[0]));
        mult_b = 25'(phi2);
      end
      5'd8: begin
        mult_a = 32'($signed(th1_line[0]));
        mult_b = 25'(phi1);
      end
      5'd9: begin
        mult_a = 32'($signed(th2_line[0]));
        mult_b = 25'(phi2);
      end
      5'd10: begin
        mult_a = 32'(g1_line[0]);
        mult_b = 25'(phi1);
      end
      5'd11: begin
        mult_a = 32'(g2_line[0]);
        mult_b = 25'(phi2);
      end
      5'd14: begin
        mult_a = 32'(g1_line[1]);
        mult_b = $signed({2'b00, reciprocal});
      end
      5'd15: begin
        mult_a = 32'(g2_line[1]);
        mult_b = $signed({2'b00, reciprocal});
      end
      5'd17: begin
        mult_a = 32'(k_now);
        mult_b = 25'(g1_line[1]);
        mult_negate = 1'b1;
      end
      5'd18: begin
        mult_a = 32'(k_now);
        mult_b = 25'(g2_line[1]);
        mult_negate = 1'b1;
      end
      5'd19: begin
        mult_a = 32'(k1_reg);
        mult_b = 25'(g2_line[1]);
        mult_negate = 1'b1;
      end
      5'd20, 5'd21, 5'd22: begin
        mult_a = q_now;
        mult_b = $signed({1'b0, inv_lambda_line[1]});
      end
      5'd23: begin
        mult_a = 32'(k1_reg);
        mult_b = 25'(e_line[1]);
      end
      5'd0: begin
        mult_a = 32'(k2_reg);
        mult_b = 25'(e_line[1]);
      end
      5'd1: begin
        mult_a = $signed({9'd0, p11_next});
        mult_b = $signed({2'b00, p22_next});
      end
      5'd3: begin
        mult_a = 32'(c12_reg);
        mult_b = 25'(c12_reg);
      end
      default: begin
        mult_a = '0;
        mult_b = '0;
      end
    endcase
  end

  // Select the addend, two steps after the operands. The second product of a
  // pair adds the first, and q = p - (k*g >>> 16) is formed as a negated
  // product plus p*2^16 + 2^16 - 1, which rounds the shift the same way.
  always_comb begin
    case (step)
      5'd7, 5'd9, 5'd11, 5'd13: begin
        mult_addend = product;
      end
      5'd19: begin
        mult_addend = {{17{p11_line[1][23]}}, p11_line[1], 16'hFFFF};
      end
      5'd20: begin
        mult_addend = {{17{p22_line[1][23]}}, p22_line[1], 16'hFFFF};
      end
      5'd21: begin
        mult_addend = {{17{p12_line[1][23]}}, p12_line[1], 16'hFFFF};
      end
      5'd1: begin
        mult_addend = {{18{th1_line[1][23]}}, th1_line[1], 15'd0};
      end
      5'd2: begin
        mult_addend = {{18{th2_line[1][23]}}, th2_line[1], 15'd0};
      end
      5'd5: begin
        mult_addend = {11'h7FF, ~threshold_reg};
      end
      default: begin
        mult_addend = '0;
      end
    endcase
  end

  // form g1, g2, s and the prediction error
  logic signed [23:0] prediction;
  logic [24:0]        error_sum;
  logic               error_carry;

  assign prediction = saturate_24(42'($signed(product[56:16])));

  cca_est_adder #(
    .WIDTH(25)
  ) u_error (
    .a        ({{9{y[15]}}, y}),
    .b        (~{prediction[23], prediction}),
    .carry_in (1'b1),
    .sum      (error_sum),
    .carry_out(error_carry)
  );

  always_ff @(posedge clk) begin
    if (step == STEP_G1) begin
      g1_line[0] <= saturate_24($signed(product[56:15]));
      g1_line[1] <= g1_line[0];
    end
    if (step == STEP_G2) begin
      g2_line[0] <= saturate_24($signed(product[56:15]));
      g2_line[1] <= g2_line[0];
    end
    if (step == STEP_ERROR) begin
      e_line[0] <= saturate_24(42'($signed(error_sum)));
      e_line[1] <= e_line[0];
    end
    if (step == STEP_S) begin
      s_reg <= saturate_24($signed(product[56:15]));
    end
  end

  // form the denominator and divide
  logic [25:0] denominator_sum;
  logic        denominator_carry;
  logic        denominator_low;
  logic [24:0] denominator;

  cca_est_adder #(
    .WIDTH(26)
  ) u_denominator (
    .a        ({2'b00, lambda_reg}),
    .b        ({{2{s_reg[23]}}, s_reg}),
    .carry_in (1'b0),
    .sum      (denominator_sum),
    .carry_out(denominator_carry)
  );

  assign denominator_low = denominator_sum[25] || (denominator_sum == 26'd0);
  assign denominator = denominator_low ? 25'd1 : denominator_sum[24:0];

  cca_divider u_divider (
    .clk        (clk),
    .load       (step == STEP_DENOMINATOR),
    .hold       (step == 5'd14),
    .denominator(denominator),
    .quotient   (reciprocal)
  );

  // hold k1, k2 and the q terms
  always_ff @(posedge clk) begin
    if (step == STEP_K1) begin
      k1_reg <= k_now;
    end
    if (step == STEP_K2) begin
      k2_reg <= k_now;
    end
    if (step == STEP_Q11) begin
      q11_reg <= q_now;
    end
    if (step == STEP_Q22) begin
      q22_reg <= q_now;
    end
    if (step == STEP_Q12) begin
      q12_reg <= q_now;
    end
  end

  // compare the diagonal terms with the ceiling
  logic [22:0] ceiling;
  logic        a_low_above;
  logic        q11_low_above;
  logic        q22_low_above;
  logic        a_high;
  logic        q11_high;
  logic        q22_high;
  logic [22:0] a_clamp;
  logic [22:0] q11_clamp;
  logic [22:0] q22_clamp;
  logic        ceiling_hit;

  assign ceiling = p_ceil_line[1];

  cca_est_compare u_a_compare (
    .value  (a_now[22:0]),
    .ceiling(ceiling),
    .above  (a_low_above)
  );

  cca_est_compare u_q11_compare (
    .value  (q11_reg[22:0]),
    .ceiling(ceiling),
    .above  (q11_low_above)
  );

  cca_est_compare u_q22_compare (
    .value  (q22_reg[22:0]),
    .ceiling(ceiling),
    .above  (q22_low_above)
  );

  assign a_high = !a_now[34] && ((a_now[33:23] != 11'd0) || a_low_above);
  assign q11_high = !q11_reg[31] && ((q11_reg[30:23] != 8'd0) || q11_low_above);
  assign q22_high = !q22_reg[31] && ((q22_reg[30:23] != 8'd0) || q22_low_above);

  assign a_clamp = a_high ? ceiling : ((a_now[34] || (a_now == 35'd0)) ? 23'd1 : a_now[22:0]);
  assign q11_clamp = q11_high ? ceiling : ((q11_reg[31] || (q11_reg == 32'd0)) ? 23'd1 : q11_reg[22:0]);
  assign q22_clamp = q22_high ? ceiling : ((q22_reg[31] || (q22_reg == 32'd0)) ? 23'd1 : q22_reg[22:0]);

  assign ceiling_hit = a11_high_reg || a_high;

  always_ff @(posedge clk) begin
    if (step == STEP_A11) begin
      a11_high_reg <= a_high;
      a11_clamp_reg <= a_clamp;
    end
    if (step == STEP_A22) begin
      ceiling_hit_reg <= ceiling_hit;
      p11_next <= ceiling_hit ? q11_clamp : a11_clamp_reg;
      p22_next <= ceiling_hit ? q22_clamp : a_clamp;
    end
  end

  // saturate b12 and form its bound
  logic signed [23:0] q12_saturated;
  logic signed [23:0] a12_saturated;
  logic [22:0]        minimum;
  logic [22:0]        minimum_difference;
  logic               minimum_carry;
  logic [26:0]        scaled;
  logic               scaled_carry;
  logic [23:0]        bound;
  logic               bound_carry;

  assign q12_saturated = saturate_24(42'(q12_reg));
  assign a12_saturated = saturate_24(42'(a_now));

  cca_est_adder #(
    .WIDTH(23)
  ) u_minimum (
    .a        (p11_next),
    .b        (~p22_next),
    .carry_in (1'b1),
    .sum      (minimum_difference),
    .carry_out(minimum_carry)
  );

  assign minimum = minimum_carry ? p22_next : p11_next;

  cca_est_adder #(
    .WIDTH(27)
  ) u_scale (
    .a        ({minimum_reg, 4'd0}),
    .b        (~{4'd0, minimum_reg}),
    .carry_in (1'b1),
    .sum      (scaled),
    .carry_out(scaled_carry)
  );

  cca_est_adder #(
    .WIDTH(24)
  ) u_bound (
    .a        ({1'b0, bound_magnitude_reg} ^ {24{c12_reg[23]}}),
    .b        (24'd0),
    .carry_in (c12_reg[23]),
    .sum      (bound),
    .carry_out(bound_carry)
  );

  always_ff @(posedge clk) begin
    if (step == STEP_A12) begin
      c12_reg <= ceiling_hit_reg ? q12_saturated : a12_saturated;
      minimum_reg <= minimum;
    end
    if (step == STEP_TH1) begin
      bound_magnitude_reg <= scaled[26:4];
    end
    if (step == STEP_TH2) begin
      bound_reg <= $signed(bound);
    end
  end

  // saturate the updated parameters
  always_ff @(posedge clk) begin
    if (step == STEP_TH1) begin
      th1_next <= saturate_24($signed(product[56:15]));
    end
    if (step == STEP_TH2) begin
      th2_next <= saturate_24($signed(product[56:15]));
    end
  end

  // limit p12 squared against p11 p22 - (p11 p22 >> 4)
  logic [45:0] threshold;
  logic        threshold_carry;

  cca_est_adder #(
    .WIDTH(46)
  ) u_threshold (
    .a        (product[45:0]),
    .b        (~{4'd0, product[45:4]}),
    .carry_in (1'b1),
    .sum      (threshold),
    .carry_out(threshold_carry)
  );

  always_ff @(posedge clk) begin
    if (step == STEP_THRESHOLD) begin
      threshold_reg <= threshold;
    end
    if (step == STEP_BOUND) begin
      p12_next <= product[56] ? c12_reg : bound_reg;
    end
  end

  // assemble the words written back
  assign param_wdata = {8'd0, p12_next[23:16], th2_next, th1_next};
  assign cov_wdata = {p12_next[15:0], 1'b0, p22_next, 1'b0, p11_next};

endmodule
