// PWM bridge group

module cca_pwm_group (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  logic                    restart,
  input  logic [12:0]             next_base,
  input  logic [12:0]             offset,
  input  logic [11:0]             peak,
  input  logic [3:0][12:0]        rise_base,
  input  logic [3:0][12:0]        fall_base,
  input  logic [7:0]              dead_load,
  input  logic                    dead_none,
  input  logic                    settings_write,
  input  logic                    deadtime_write,
  input  logic                    pwm_on,
  input  logic                    tick,
  input  logic                    sweep_start,
  input  logic                    shadow_write,
  input  logic signed [7:0][12:0] row_duty,
  output logic [6:0]              weight,
  output logic [31:0]             gate
);

  // Bits 1 and 2 are on below their threshold, bits 0 and 3 at or above it
  localparam logic [3:0] OFF_SENSE = 4'b0110;

  logic [13:0]              two_peak;
  logic [14:0]              three_peak;
  logic [13:0]              sum_ahead;
  logic [12:0]              phase_ahead;
  logic [3:0]               fall_ahead;
  logic [3:0]               fall_restart;
  logic [12:0]              phase;
  logic [3:0]               fall;
  logic [3:0]               negate;
  logic [3:0][12:0]         threshold;
  logic [3:0][12:0]         limit_code;
  logic                     load;
  logic [7:0][3:0]          switch_on;

  logic                     shadow_clk;
  logic                     active_clk;
  logic signed [7:0][12:0]  shadow;
  logic signed [7:0][12:0]  active;
  logic [31:0]              gate_want;
  logic [31:0]              gate_next;
  logic [31:0]              permit;
  logic [15:0]              last_on;
  logic                     load_seen;
  logic                     restart_moved;
  logic                     disturb;
  logic [7:0]               hold_count;
  logic                     hold_over;
  logic                     any_on;
  logic [7:0]               idle_count;
  logic                     idle_over;
  logic                     settings_pending;
  logic                     settings_clear;

  logic                     fresh;
  logic                     take;
  logic                     loaded;
  logic [6:0]               ticks;

  // Compare a duty word with an encoded threshold through one carry chain
  function automatic logic carry_compare(input logic [12:0] duty, input logic [12:0] code);
    logic [12:0] biased;
    logic        carry;
    biased = duty ^ 13'h1000;
    carry = 1'b1;
    for (int k = 0; k < 13; k++) begin
      carry = (biased[k] & code[k]) | (biased[k] & carry) | (code[k] & carry);
    end
    return carry;
  endfunction

  assign two_peak = {1'b0, peak, 1'b0};
  assign three_peak = {1'b0, two_peak} + {3'b000, peak};

  // Reduce the phase of the cycle after next and find its slope
  assign sum_ahead = {1'b0, next_base} + {1'b0, offset};

  always_ff @(posedge clk) begin
    if (sum_ahead >= two_peak) begin
      phase_ahead <= 13'(sum_ahead - two_peak);
    end else begin
      phase_ahead <= sum_ahead[12:0];
    end
  end

  // Register the slope once per threshold, and the slope at a zero count off
  // the restart path. The copies are kept apart from synthesis merging so
  // that no slope select fans out to all four thresholds.
  for (genvar j = 0; j < 4; j++) begin : g_slope
    (* keep *)
    always_ff @(posedge clk) begin
      if (sum_ahead >= two_peak) begin
        fall_ahead[j] <= {1'b0, sum_ahead} > three_peak;
      end else begin
        fall_ahead[j] <= sum_ahead > {2'b00, peak};
      end
      fall_restart[j] <= offset > {1'b0, peak};
    end
  end

  // Take the offset as next cycle's phase after a restart
  always_comb begin
    if (restart) begin
      phase = offset;
      fall = fall_restart;
    end else begin
      phase = phase_ahead;
      fall = fall_ahead;
    end
  end

  // Form the four switching thresholds, mirrored on the falling slope
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      negate[j] = fall[j] ^ (j >= 2);
      threshold[j] = (phase ^ {13{negate[j]}}) + 13'(negate[j]) + (fall[j] ? fall_base[j] : rise_base[j]);
    end
  end

  // Store the thresholds with all but the sign bit inverted, the form that
  // the carry chain of carry_compare adds to the sign-flipped duty word
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      limit_code[j] <= threshold[j] ^ 13'h0fff;
    end
  end

  // Mark the load events of next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= (phase == 13'd0) | (phase == {1'b0, peak});
    end
  end

  // Write the shadow row
  cca_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_write),
    .test_en   (test_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow <= '0;
    end else begin
      shadow <= row_duty;
    end
  end

  // Load the active row, taking a row written in the same cycle
  cca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else if (shadow_write) begin
      active <= row_duty;
    end else begin
      active <= shadow;
    end
  end

  // Compare every bridge with the thresholds
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 4; j++) begin
        switch_on[i][j] = carry_compare(active[i], limit_code[j]) ^ OFF_SENSE[j];
      end
    end
  end

  // Keep each low side off while its high side is on. This never acts with
  // legal settings, and it stops a shoot-through when an offset is out of range.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      gate_want[4*i+0] = pwm_on & switch_on[i][0];
      gate_want[4*i+1] = pwm_on & switch_on[i][1] & ~switch_on[i][0];
      gate_want[4*i+2] = pwm_on & switch_on[i][2];
      gate_want[4*i+3] = pwm_on & switch_on[i][3] & ~switch_on[i][2];
    end
  end

  // Mark the cycles in which the comparisons jump: the first cycle with newly
  // loaded words, and the first cycle after a restart that moves the phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
      restart_moved <= 1'b0;
    end else begin
      load_seen <= load;
      restart_moved <= restart & (offset != phase_ahead);
    end
  end

  assign disturb = load_seen | restart_moved;

  // Count the deadtime from the last jump. A deadtime write clears the count:
  // it is a settings write, pending from this cycle until the group has been
  // off for the new deadtime, so no earlier jump can hold a switch after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= 8'd0;
    end else if (disturb) begin
      hold_count <= dead_load;
    end else if (deadtime_write) begin
      hold_count <= 8'd0;
    end else if (hold_count != 8'd0) begin
      hold_count <= hold_count - 8'd1;
    end
  end

  assign hold_over = (hold_count == 8'd0) & ~disturb;

  // Count the deadtime from the last cycle with any switch of the group on, or
  // with a deadtime write. A settings write stays pending until the count has
  // run out, so it only holds a group that was on within the deadtime.
  assign any_on = |gate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= 8'd0;
      settings_pending <= 1'b0;
    end else begin
      if (any_on | deadtime_write) begin
        idle_count <= dead_load;
      end else if (idle_count != 8'd0) begin
        idle_count <= idle_count - 8'd1;
      end
      settings_pending <= settings_write | settings_pending & ~idle_over;
    end
  end

  assign idle_over = (idle_count == 8'd0) & ~any_on & ~deadtime_write;
  assign settings_clear = idle_over | ~(settings_pending | settings_write);

  // Let a switch turn on once its partner is off, outside the deadtime after
  // a jump unless it was itself the last on, and after a settings write only
  // once the whole group has been off for the deadtime. While the carrier and
  // the words move smoothly the thresholds alone give the deadtime, and a
  // jump could otherwise swap a leg's switches in one cycle.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      permit[2*k+0] = dead_none | ~gate[2*k+1] & settings_clear & (hold_over | last_on[k]);
      permit[2*k+1] = dead_none | ~gate[2*k+0] & settings_clear & (hold_over | ~last_on[k]);
    end
    for (int s = 0; s < 32; s++) begin
      gate_next[s] = gate_want[s] & (gate[s] | permit[s]);
    end
  end

  // Remember which switch of each leg was on last
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_on <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (gate[2*k] | gate[2*k+1]) begin
          last_on[k] <= gate[2*k];
        end
      end
    end
  end

  // Gate command flops, which drive the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate <= '0;
    end else begin
      gate <= gate_next;
    end
  end

  // Track the interval share after the load of a fresh row
  assign take = load & (fresh | shadow_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (take) begin
      fresh <= 1'b0;
    end else if (shadow_write) begin
      fresh <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
    end else if (take) begin
      loaded <= 1'b1;
    end else if (sweep_start) begin
      loaded <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ticks <= 7'd0;
    end else if (take) begin
      ticks <= 7'd0;
    end else if (tick && ticks != 7'd64) begin
      ticks <= ticks + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= 7'd0;
    end else if (sweep_start) begin
      weight <= loaded ? ticks : 7'd0;
    end
  end

endmodule
