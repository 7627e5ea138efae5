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
  input  logic                    dead_settled,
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
  logic [15:0][7:0]         dead_count;
  logic [15:0]              dead_over;
  logic [15:0]              last_on;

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

  // Hold each switch off until its partner has been off for the deadtime.
  // The thresholds give the deadtime only while the carrier and the duty word
  // move smoothly, so a load, a restart or a settings change could otherwise
  // swap a leg's switches in one cycle. The switch that was on last may turn
  // straight back on, because its partner was already off.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      dead_over[k] = dead_count[k] == 8'd0;
      permit[2*k+0] = dead_none | ~gate[2*k+1] & dead_settled & (dead_over[k] | last_on[k]);
      permit[2*k+1] = dead_none | ~gate[2*k+0] & dead_settled & (dead_over[k] | ~last_on[k]);
    end
    for (int s = 0; s < 32; s++) begin
      gate_next[s] = gate_want[s] & (gate[s] | permit[s]);
    end
  end

  // Count the deadtime down from the last cycle in which either switch is on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_count <= '0;
      last_on <= '0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        if (gate[2*k] | gate[2*k+1]) begin
          dead_count[k] <= dead_load;
          last_on[k] <= gate[2*k];
        end else if (!dead_over[k]) begin
          dead_count[k] <= dead_count[k] - 8'd1;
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
