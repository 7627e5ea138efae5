// Current loop datapath

module cca_loop
  import cca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     phase,

  // Slot dispatch, in the cycle of the phase-0 read
  input  logic                     slot_valid,
  input  logic [5:0]               slot_coil,
  input  logic [15:0]              slot_current,
  input  logic                     slot_arrived,

  // Sweep values
  input  logic                     sweep_busy,
  input  logic                     sweep_begin,
  input  logic                     fresh,
  input  logic [7:0][15:0]         standby,
  input  logic                     regressor_enable,
  input  logic                     hold_int,
  input  logic [16:0]              vlim,
  input  logic [15:0]              vdt,
  input  logic [14:0]              dmax,
  input  logic [11:0]              peak,
  input  logic [15:0]              recip,
  input  logic [4:0]               recip_shift,
  input  logic [7:0][6:0]          interval_weight,
  input  logic                     interval_held,

  // SRAM capture registers
  input  logic                     active_bank,
  input  logic [63:0]              state_rdata,
  input  logic [63:0]              gain_rdata,
  input  logic [63:0]              coupling_rdata,
  input  logic [63:0]              param_rdata,
  input  logic [63:0]              ref0_rdata,
  input  logic [63:0]              ref1_rdata,

  // Write-backs
  output logic                     state_write,
  output logic [5:0]               state_addr,
  output logic [63:0]              state_wdata,
  output logic                     regressor_write,
  output logic [5:0]               regressor_addr,
  output logic [63:0]              regressor_wdata,

  // Row of duties to the PWM shadows
  output logic                     row_write,
  output logic [2:0]               row_index,
  output logic signed [7:0][12:0]  row_duty
);

  // Stage valid and coil index, one entry per cycle after the read
  logic [13:1] valid;
  logic [5:0]  coil [1:13];

  // Local copies of the slot phase and the per-sweep selects
  logic [4:0]  odd_select;
  logic [1:0]  bank_one;
  logic [1:0]  bank_zero;
  logic [1:0]  change_one;
  logic [1:0]  change_zero;
  logic [4:0]  duty_shift;
  logic signed [17:0] vdt_negative;

  // Dispatch stages
  logic [15:0] current [1:3];
  logic        arrived [1:3];

  // Coupling window, d(k-8) .. d(k+7) while coil k is in stages 3 and 4
  // A packed vector of 16 words, so that synthesis keeps it as registers named like the RTL's
  logic [15:0][15:0] window;

  // Capture fields (stage 3, and the second reference read in stage 4)
  logic [31:0]        reference_rdata;
  logic signed [15:0] change_c3;
  logic signed [15:0] change_c4;
  logic signed [19:0] x_c3;
  logic signed [15:0] ip_c3;
  logic signed [13:0] v1_c3;
  logic signed [13:0] v2_c3;
  logic signed [15:0] ir_c3;
  logic signed [15:0] ve_c3;
  logic signed [15:0] di_c3;
  logic signed [15:0] r_c3;
  logic signed [15:0] l_c3;
  logic signed [15:0] m_north_c3;
  logic signed [15:0] m_east_c3;
  logic signed [15:0] im_c3;
  logic signed [16:0] error_wide;
  logic signed [15:0] error_c3;
  logic signed [16:0] phi_sum;
  logic signed [16:0] phi_diff;
  logic signed [19:0] phi_diff_scaled;
  logic signed [15:0] south_change;

  // Stage registers
  logic signed [15:0] error_c4;
  logic [15:0]        kp_c4;
  logic [15:0]        ki_c4;
  logic signed [15:0] m_south_c4;
  logic signed [15:0] m_west_c4;
  logic signed [19:0] x_c4;
  logic signed [19:0] x_c5;
  logic signed [19:0] x_c6;
  logic signed [19:0] x_c7;
  logic signed [19:0] x_c8;
  logic signed [19:0] x_c9;
  logic signed [19:0] x_c10;
  logic signed [19:0] x_c11;
  logic signed [15:0] ve_c4;
  logic signed [15:0] ve_c5;
  logic signed [15:0] ve_c6;
  logic signed [15:0] ve_c7;
  logic signed [15:0] ve_c8;
  logic signed [15:0] im_c [4:13];
  logic signed [13:0] v1_c [4:13];
  logic signed [13:0] v2_c4;
  logic signed [13:0] v2_c5;
  logic [1:0]         ir_sign [4:5];
  logic [1:0]         error_sign [4:11];
  logic signed [15:0] phi1_c [4:6];
  logic signed [15:0] phi2_c [4:6];
  logic signed [14:0] voltage_step_c4;
  logic [6:0]         weight_c4;
  logic               regressor_valid [4:6];
  logic signed [21:0] weighted_step_c5;
  logic signed [15:0] y_c6;
  logic signed [35:0] partial_c6;
  logic signed [31:0] demand_c7;
  logic signed [23:0] integrator_sum_c7;
  logic signed [17:0] deadtime_c6;
  logic signed [17:0] vlim_c7;
  logic signed [17:0] vlim_negative_c7;
  logic signed [17:0] deadtime_c7;
  logic signed [17:0] vo_high_c7;
  logic signed [17:0] vo_low_c7;
  logic signed [19:0] integrator_sat_c8;
  logic signed [19:0] integrator_sat_c9;
  logic signed [19:0] integrator_sat_c10;
  logic signed [19:0] integrator_sat_c11;
  logic signed [17:0] vo_c8;
  logic signed [16:0] demand_c8;
  logic [1:0]         limit_flags [8:11];
  logic signed [13:0] v1_next_c [9:13];
  logic signed [15:0] duty_c11;
  logic [1:0]         duty_flags_c11;
  logic signed [19:0] x_next_c12;
  logic signed [19:0] x_next_c13;
  logic signed [12:0] staging [0:6];

  // Multiplier operands and products
  logic signed [16:0] m0_a;
  logic signed [15:0] m0_b;
  logic signed [16:0] m1_a;
  logic signed [15:0] m1_b;
  logic signed [16:0] m2_a;
  logic signed [15:0] m2_b;
  logic signed [16:0] m3_a;
  logic signed [15:0] m3_b;
  logic signed [17:0] m4_a;
  logic signed [16:0] m4_b;
  logic signed [32:0] m0_p;
  logic signed [32:0] m1_p;
  logic signed [32:0] m2_p;
  logic signed [32:0] m3_p;
  logic signed [34:0] m4_p;

  // Sums and limits
  logic [36:0]        odd_term [0:5];
  logic [36:0]        odd_sum [0:3];
  logic [36:0]        odd_carry [0:3];
  logic [36:0]        even_term [0:3];
  logic [36:0]        even_sum [0:1];
  logic [36:0]        even_carry [0:1];
  logic signed [36:0] sum_odd;
  logic signed [36:0] sum_even;
  logic signed [23:0] integrator_sum;
  logic signed [17:0] vlim_signed;
  logic signed [17:0] deadtime_term;
  logic signed [17:0] demand_low;
  logic               limit_high;
  logic               limit_low;
  logic signed [17:0] vo_within;
  logic signed [17:0] vo_next;
  logic signed [16:0] vc_c8;
  logic signed [17:0] vc_minus_ve;
  logic signed [13:0] v1_next;
  logic signed [33:0] duty_raw;
  logic signed [16:0] dmax_signed;
  logic               duty_high;
  logic               duty_low;
  logic signed [15:0] duty_next;
  logic               hold_increment;
  logic signed [19:0] x_next;
  logic signed [23:0] ya;
  logic signed [25:0] ya_scaled;
  logic signed [12:0] duty_word;

  // Gate the datapath clock outside the sweep. The stage valid bits, the
  // selects and the row write stay on the free clock, because they must
  // settle while the datapath holds. Every datapath register is written or
  // read only between sweep_begin and the shadow write of row 7, which is
  // exactly the sequencer's sweep_busy.
  logic datapath_clk;

  cca_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (sweep_busy),
    .test_en  (test_en),
    .gated_clk(datapath_clk)
  );

  // Advance the stage valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      row_write <= 1'b0;
    end else begin
      valid <= {valid[12:1], slot_valid};
      row_write <= valid[12] & (coil[12][2:0] == 3'd7);
    end
  end

  always_ff @(posedge datapath_clk) begin
    coil[1] <= slot_coil;
    current[1] <= slot_current;
    arrived[1] <= slot_arrived;
    for (int s = 2; s <= 13; s++) begin
      coil[s] <= coil[s-1];
    end
    for (int s = 2; s <= 3; s++) begin
      current[s] <= current[s-1];
      arrived[s] <= arrived[s-1];
    end
    row_index <= coil[12][5:3];
  end

  // Register the per-sweep shift and the selects next to the datapath, since
  // their sources sit far off. The phase toggles every cycle, so the inverted
  // phase is next cycle's phase. The bank, the fresh flag and the per-sweep
  // values change only at beat 0, at least four cycles before the loop uses
  // them, but the window load at sweep start still takes fresh itself because
  // the copy is a cycle late there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      duty_shift <= '0;
    end else begin
      duty_shift <= recip_shift;
    end
  end

  // Give each multiplier its own operand select, and each reference field its
  // own bank select, kept apart from synthesis merging to split the fan-out
  for (genvar i = 0; i < 5; i++) begin : g_odd_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_select[i] <= 1'b0;
      end else begin
        odd_select[i] <= ~phase;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_bank_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_one[i] <= 1'b0;
        bank_zero[i] <= 1'b1;
        change_one[i] <= 1'b0;
        change_zero[i] <= 1'b0;
      end else begin
        bank_one[i] <= active_bank;
        bank_zero[i] <= ~active_bank;
        change_one[i] <= active_bank & fresh;
        change_zero[i] <= ~active_bank & fresh;
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    vdt_negative <= -$signed({2'b00, vdt});
  end

  // Unpack the words of coil k
  assign reference_rdata[15:0] = ({16{bank_one[0]}} & ref1_rdata[15:0]) | ({16{bank_zero[0]}} & ref0_rdata[15:0]);
  assign reference_rdata[31:16] = ({16{bank_one[1]}} & ref1_rdata[31:16]) | ({16{bank_zero[1]}} & ref0_rdata[31:16]);
  assign change_c3 = ({16{change_one[0]}} & ref1_rdata[47:32]) | ({16{change_zero[0]}} & ref0_rdata[47:32]);
  assign change_c4 = ({16{change_one[1]}} & ref1_rdata[47:32]) | ({16{change_zero[1]}} & ref0_rdata[47:32]);
  assign x_c3 = state_rdata[19:0];
  assign ip_c3 = state_rdata[35:20];
  assign v1_c3 = state_rdata[49:36];
  assign v2_c3 = state_rdata[63:50];
  assign ir_c3 = reference_rdata[15:0];
  assign ve_c3 = reference_rdata[31:16];
  assign di_c3 = change_c3;
  assign r_c3 = param_rdata[23:8];
  assign l_c3 = param_rdata[47:32];
  assign m_north_c3 = coupling_rdata[15:0];
  assign m_east_c3 = coupling_rdata[47:32];

  // Take the previous current for a coil whose sample did not arrive
  assign im_c3 = arrived[3] ? current[3] : ip_c3;

  // Form the current error
  assign error_wide = 17'(ir_c3) - 17'(im_c3);
  assign error_c3 = (error_wide > 17'sd32767) ? 16'sh7fff : (error_wide < -17'sd32768) ? 16'sh8000 : error_wide[15:0];

  // Form the regressor currents
  assign phi_sum = 17'(im_c3) + 17'(ip_c3);
  assign phi_diff = 17'(im_c3) - 17'(ip_c3);
  assign phi_diff_scaled = 20'(phi_diff) <<< 3;

  always_ff @(posedge datapath_clk) begin
    error_c4 <= error_c3;
    kp_c4 <= gain_rdata[15:0];
    ki_c4 <= gain_rdata[31:16];
    m_south_c4 <= coupling_rdata[31:16];
    m_west_c4 <= coupling_rdata[63:48];
    x_c4 <= x_c3;
    ve_c4 <= ve_c3;
    im_c[4] <= im_c3;
    v1_c[4] <= v1_c3;
    ir_sign[4] <= {ir_c3 < 0, ir_c3 > 0};
    error_sign[4] <= {error_c3 < 0, error_c3 > 0};
    phi1_c[4] <= phi_sum[16:1];
    phi2_c[4] <= (phi_diff_scaled > 20'sd32767) ? 16'sh7fff : (phi_diff_scaled < -20'sd32768) ? 16'sh8000 : phi_diff_scaled[15:0];
    voltage_step_c4 <= 15'(v1_c3) - 15'(v2_c3);
    v2_c4 <= v2_c3;
    regressor_valid[4] <= arrived[3] & regressor_enable & ~interval_held;
    weight_c4 <= interval_weight[coil[3][5:3]];
  end

  // Feed the shared multipliers, odd-stage products in phase 1
  assign south_change = (coil[4] < 6'd56) ? change_c4 : 16'sd0;

  always_comb begin
    if (odd_select[0]) begin
      m0_a = 17'(r_c3);
      m0_b = ir_c3;
    end else begin
      m0_a = $signed({1'b0, kp_c4});
      m0_b = error_c4;
    end
    if (odd_select[1]) begin
      m1_a = 17'(l_c3);
      m1_b = di_c3;
    end else begin
      m1_a = $signed({1'b0, ki_c4});
      m1_b = error_c4;
    end
    if (odd_select[2]) begin
      m2_a = 17'(m_north_c3);
      m2_b = $signed(window[0]);
    end else begin
      m2_a = 17'(m_south_c4);
      m2_b = south_change;
    end
    if (odd_select[3]) begin
      m3_a = 17'(m_east_c3);
      m3_b = (coil[3][2:0] != 3'd7) ? $signed(window[9]) : 16'sd0;
    end else begin
      m3_a = 17'(m_west_c4);
      m3_b = (coil[4][2:0] != 3'd0) ? $signed(window[7]) : 16'sd0;
    end
    if (odd_select[4]) begin
      m4_a = 18'(duty_c11);
      m4_b = $signed({5'd0, peak});
    end else begin
      m4_a = vo_c8;
      m4_b = $signed({1'b0, recip});
    end
  end

  cca_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_mul0 (.clk(datapath_clk), .a(m0_a), .b(m0_b), .product(m0_p));
  cca_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_mul1 (.clk(datapath_clk), .a(m1_a), .b(m1_b), .product(m1_p));
  cca_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_mul2 (.clk(datapath_clk), .a(m2_a), .b(m2_b), .product(m2_p));
  cca_multiplier #(.A_WIDTH(17), .B_WIDTH(16)) u_mul3 (.clk(datapath_clk), .a(m3_a), .b(m3_b), .product(m3_p));
  cca_multiplier #(.A_WIDTH(18), .B_WIDTH(17)) u_mul4 (.clk(datapath_clk), .a(m4_a), .b(m4_b), .product(m4_p));

  // Slide the coupling window, loading the standby changes at sweep start
  always_ff @(posedge datapath_clk) begin
    if (sweep_begin) begin
      for (int i = 0; i < 8; i++) begin
        window[i] <= 16'd0;
        window[i+8] <= fresh ? standby[i] : 16'd0;
      end
    end else if (valid[4]) begin
      for (int i = 0; i < 15; i++) begin
        window[i] <= window[i+1];
      end
      window[15] <= south_change;
    end
  end

  // Weight the applied-voltage step by the group's interval share
  always_ff @(posedge datapath_clk) begin
    weighted_step_c5 <= 22'(voltage_step_c4) * $signed({15'd0, weight_c4});
    x_c5 <= x_c4;
    ve_c5 <= ve_c4;
    v2_c5 <= v2_c4;
  end

  // Sum the odd-stage terms, scaled by 32 so the coupling floor stays exact
  assign odd_term[0] = 37'(m0_p >>> 8) <<< 5;
  assign odd_term[1] = 37'(m1_p >>> 5) <<< 5;
  assign odd_term[2] = 37'(x_c5 >>> 4) <<< 5;
  assign odd_term[3] = 37'(ve_c5) <<< 5;
  assign odd_term[4] = 37'(m2_p);
  assign odd_term[5] = 37'(m3_p);

  cca_carry_save #(.WIDTH(37)) u_odd_csa0 (.a(odd_term[0]), .b(odd_term[1]), .c(odd_term[2]), .sum(odd_sum[0]), .carry(odd_carry[0]));
  cca_carry_save #(.WIDTH(37)) u_odd_csa1 (.a(odd_term[3]), .b(odd_term[4]), .c(odd_term[5]), .sum(odd_sum[1]), .carry(odd_carry[1]));
  cca_carry_save #(.WIDTH(37)) u_odd_csa2 (.a(odd_sum[0]), .b(odd_carry[0]), .c(odd_sum[1]), .sum(odd_sum[2]), .carry(odd_carry[2]));
  cca_carry_save #(.WIDTH(37)) u_odd_csa3 (.a(odd_sum[2]), .b(odd_carry[2]), .c(odd_carry[1]), .sum(odd_sum[3]), .carry(odd_carry[3]));

  assign sum_odd = odd_sum[3] + odd_carry[3];

  assign ya = 24'(v2_c5) + 24'(weighted_step_c5 >>> 6);
  assign ya_scaled = 26'(ya) <<< 2;

  always_ff @(posedge datapath_clk) begin
    partial_c6 <= sum_odd[35:0];
    x_c6 <= x_c5;
    ve_c6 <= ve_c5;
    y_c6 <= (ya_scaled > 26'sd32767) ? 16'sh7fff : (ya_scaled < -26'sd32768) ? 16'sh8000 : ya_scaled[15:0];
  end

  // Add the even-stage terms and the integrator increment
  assign even_term[0] = 37'(partial_c6);
  assign even_term[1] = 37'(m0_p >>> 9) <<< 5;
  assign even_term[2] = 37'(m2_p);
  assign even_term[3] = 37'(m3_p);

  cca_carry_save #(.WIDTH(37)) u_even_csa0 (.a(even_term[0]), .b(even_term[1]), .c(even_term[2]), .sum(even_sum[0]), .carry(even_carry[0]));
  cca_carry_save #(.WIDTH(37)) u_even_csa1 (.a(even_sum[0]), .b(even_carry[0]), .c(even_term[3]), .sum(even_sum[1]), .carry(even_carry[1]));

  assign sum_even = even_sum[1] + even_carry[1];
  assign integrator_sum = 24'(x_c6) + 24'(m1_p >>> 9);

  // Form the deadtime term, then both limited outputs, ahead of the limit step
  assign deadtime_term = ir_sign[5][0] ? $signed({2'b00, vdt}) : ir_sign[5][1] ? vdt_negative : 18'sd0;

  always_ff @(posedge datapath_clk) begin
    deadtime_c6 <= deadtime_term;
  end

  assign vlim_signed = $signed({1'b0, vlim});

  always_ff @(posedge datapath_clk) begin
    demand_c7 <= sum_even[36:5];
    integrator_sum_c7 <= integrator_sum;
    x_c7 <= x_c6;
    ve_c7 <= ve_c6;
    vlim_c7 <= vlim_signed;
    vlim_negative_c7 <= -vlim_signed;
    deadtime_c7 <= deadtime_c6;
    vo_high_c7 <= vlim_signed + deadtime_c6;
    vo_low_c7 <= deadtime_c6 - vlim_signed;
  end

  // Limit the demand, choosing among the compensated candidates. The compare
  // is split at bit 17, since the limits fit in 18 bits.
  assign demand_low = demand_c7[17:0];
  assign limit_high = ~demand_c7[31] & ((|demand_c7[30:17]) | (demand_low > vlim_c7));
  assign limit_low = demand_c7[31] & (~(&demand_c7[30:17]) | (demand_low < vlim_negative_c7));
  assign vo_within = demand_low + deadtime_c7;
  assign vo_next = limit_high ? vo_high_c7 : limit_low ? vo_low_c7 : vo_within;

  always_ff @(posedge datapath_clk) begin
    vo_c8 <= vo_next;
    demand_c8 <= demand_c7[16:0];
    limit_flags[8] <= {limit_low, limit_high};
    integrator_sat_c8 <= (integrator_sum_c7 > 24'sd524287) ? 20'sh7ffff : (integrator_sum_c7 < -24'sd524288) ? 20'sh80000 : integrator_sum_c7[19:0];
    x_c8 <= x_c7;
    ve_c8 <= ve_c7;
  end

  // Rebuild the limited demand from the flags, then store it less the feedforward
  assign vc_c8 = limit_flags[8][0] ? vlim_c7[16:0] : limit_flags[8][1] ? vlim_negative_c7[16:0] : demand_c8;
  assign vc_minus_ve = 18'(vc_c8) - 18'(ve_c8);
  assign v1_next = ((vc_minus_ve >>> 2) > 18'sd8191) ? 14'sh1fff : ((vc_minus_ve >>> 2) < -18'sd8192) ? 14'sh2000 : 14'(vc_minus_ve >>> 2);

  always_ff @(posedge datapath_clk) begin
    v1_next_c[9] <= v1_next;
    integrator_sat_c9 <= integrator_sat_c8;
    integrator_sat_c10 <= integrator_sat_c9;
    x_c9 <= x_c8;
    x_c10 <= x_c9;
  end

  // Scale by the reciprocal and clamp the duty
  assign duty_raw = 34'(m4_p >>> duty_shift);
  assign dmax_signed = $signed({2'b00, dmax});
  assign duty_high = (duty_raw > 34'(dmax_signed));
  assign duty_low = (duty_raw < -34'(dmax_signed));
  assign duty_next = duty_high ? dmax_signed[15:0] : duty_low ? -dmax_signed[15:0] : duty_raw[15:0];

  always_ff @(posedge datapath_clk) begin
    duty_c11 <= duty_next;
    duty_flags_c11 <= {duty_low, duty_high};
    integrator_sat_c11 <= integrator_sat_c10;
    x_c11 <= x_c10;
  end

  // Stop integration in the saturated direction
  assign hold_increment = ((limit_flags[11][0] | duty_flags_c11[0]) & error_sign[11][0]) | ((limit_flags[11][1] | duty_flags_c11[1]) & error_sign[11][1]);
  assign x_next = hold_int ? 20'sd0 : hold_increment ? x_c11 : integrator_sat_c11;

  always_ff @(posedge datapath_clk) begin
    x_next_c12 <= x_next;
    x_next_c13 <= x_next_c12;
  end

  // Carry the write-back fields
  always_ff @(posedge datapath_clk) begin
    for (int s = 5; s <= 13; s++) begin
      im_c[s] <= im_c[s-1];
      v1_c[s] <= v1_c[s-1];
    end
    ir_sign[5] <= ir_sign[4];
    for (int s = 5; s <= 11; s++) begin
      error_sign[s] <= error_sign[s-1];
    end
    for (int s = 9; s <= 11; s++) begin
      limit_flags[s] <= limit_flags[s-1];
    end
    for (int s = 10; s <= 13; s++) begin
      v1_next_c[s] <= v1_next_c[s-1];
    end
    for (int s = 5; s <= 6; s++) begin
      phi1_c[s] <= phi1_c[s-1];
      phi2_c[s] <= phi2_c[s-1];
      regressor_valid[s] <= regressor_valid[s-1];
    end
  end

  // Write the regressor in phase 0 and the loop state in phase 1
  assign regressor_write = valid[6];
  assign regressor_addr = coil[6];
  assign regressor_wdata = {15'd0, regressor_valid[6], y_c6, phi2_c[6], phi1_c[6]};

  assign state_write = valid[13];
  assign state_addr = coil[13];
  assign state_wdata = {v1_c[13], v1_next_c[13], im_c[13], x_next_c13};

  // Collect the row and hand the eighth duty straight from the multiplier
  assign duty_word = m4_p[28:16];

  always_ff @(posedge datapath_clk) begin
    if (valid[13] && coil[13][2:0] != 3'd7) begin
      staging[coil[13][2:0]] <= duty_word;
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      row_duty[i] = staging[i];
    end
    row_duty[7] = duty_word;
  end

endmodule
