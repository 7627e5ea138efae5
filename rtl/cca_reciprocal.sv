// Per-sweep bus-voltage values

module cca_reciprocal
  import cca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  cca_config_t       cfg,
  input  logic              beat0_accept,
  input  logic [15:0]       beat0_vbus,
  output logic              floor_hold,
  output logic              hold_int,
  output logic [15:0]       recip,
  output logic [4:0]        recip_shift,
  output logic [16:0]       vlim,
  output logic [14:0]       dmax,
  output logic [15:0]       vdt,
  output logic [11:0]       peak
);

  logic        start;
  logic [15:0] vbus;
  logic [15:0] vlimit;
  logic [15:0] vbus_floor;
  logic        pwm_en;
  logic [3:0]  step_count;
  logic        dividing;
  logic        multiplying;
  logic [15:0] divisor;
  logic [16:0] remainder;
  logic [15:0] accumulator;
  logic        product_bit15;
  logic        limit_pending;

  logic [15:0] vb;
  logic [4:0]  leading_zeros;
  logic [15:0] normalized;
  logic [17:0] triple;
  logic [17:0] triple_normalized;
  logic [17:0] divisor_triple;
  logic [19:0] trial_single;
  logic [19:0] trial_quad_single;
  logic [19:0] trial_quad_triple;
  logic        first_bit;
  logic        second_bit;
  logic [16:0] next_remainder;
  logic [19:0] partial_sum;
  logic [16:0] scaled_product;
  logic signed [17:0] limit_trial;
  logic [16:0] limit_floor;

  // Sample the per-sweep registers with beat 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      vlimit <= '0;
      dmax <= '0;
      vdt <= '0;
      vbus_floor <= '0;
      peak <= '0;
      pwm_en <= 1'b0;
    end else begin
      start <= beat0_accept;
      if (beat0_accept) begin
        vlimit <= cfg.vlimit;
        dmax <= cfg.dmax;
        vdt <= cfg.vdt;
        vbus_floor <= cfg.vbus_floor;
        peak <= cfg.pwm_peak;
        pwm_en <= cfg.pwm_en;
      end
    end
  end

  // Count leading zeros of the bus voltage
  assign vb = (vbus == 16'd0) ? 16'd1 : vbus;

  always_comb begin
    leading_zeros = 5'd15;
    for (int i = 0; i < 16; i++) begin
      if (vb[i]) begin
        leading_zeros = 5'(15 - i);
      end
    end
  end

  assign normalized = vb << leading_zeros;

  // Divide 2^31 by the normalized voltage, two quotient bits a cycle
  // The three trial differences are formed in parallel so a cycle holds one subtraction.
  assign triple = 18'(vb) + {1'b0, vb, 1'b0};
  assign triple_normalized = triple << leading_zeros;
  assign trial_single = {2'b00, remainder, 1'b0} - {4'd0, divisor};
  assign trial_quad_single = {1'b0, remainder, 2'b00} - {4'd0, divisor};
  assign trial_quad_triple = {1'b0, remainder, 2'b00} - {2'd0, divisor_triple};
  assign first_bit = ~trial_single[19];
  assign second_bit = first_bit ? ~trial_quad_triple[19] : ~trial_quad_single[19];

  always_comb begin
    if (first_bit) begin
      next_remainder = second_bit ? trial_quad_triple[16:0] : {trial_single[15:0], 1'b0};
    end else begin
      next_remainder = second_bit ? trial_quad_single[16:0] : {remainder[14:0], 2'b00};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor_hold <= 1'b0;
      dividing <= 1'b0;
      step_count <= '0;
    end else begin
      if (start) begin
        floor_hold <= (vbus < vbus_floor);
        dividing <= 1'b1;
        step_count <= '0;
      end else if (dividing) begin
        step_count <= step_count + 4'd1;
        if (step_count == 4'd7) begin
          dividing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= normalized;
      divisor_triple <= triple_normalized;
      remainder <= 17'h08000;
      recip_shift <= 5'd16 - leading_zeros;
    end else if (dividing) begin
      remainder <= next_remainder;
      recip <= {recip[13:0], first_bit, second_bit};
    end
  end

  assign hold_int = ~pwm_en | floor_hold;

  // Multiply DMAX by the bus voltage a nibble at a time
  assign partial_sum = 20'(accumulator) + 20'(dmax) * 20'(vbus[3:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiplying <= 1'b0;
      limit_pending <= 1'b0;
    end else begin
      limit_pending <= multiplying & (step_count == 4'd3);
      if (start) begin
        multiplying <= 1'b1;
      end else if (step_count == 4'd3) begin
        multiplying <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat0_accept) begin
      vbus <= beat0_vbus;
    end else if (multiplying) begin
      vbus <= {4'd0, vbus[15:4]};
    end
    if (beat0_accept) begin
      accumulator <= '0;
    end else if (multiplying) begin
      accumulator <= partial_sum[19:4] ;
      product_bit15 <= partial_sum[3];
    end
  end

  // Limit the demand to what the bus can deliver
  assign scaled_product = {accumulator, product_bit15};
  assign limit_trial = $signed({1'b0, scaled_product}) - $signed({2'b00, vdt});
  assign limit_floor = limit_trial[17] ? 17'd0 : limit_trial[16:0];

  always_ff @(posedge clk) begin
    if (limit_pending) begin
      vlim <= (limit_floor > {1'b0, vlimit}) ? {1'b0, vlimit} : limit_floor;
    end
  end

endmodule
