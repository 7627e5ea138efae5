// PWM carrier and gate commands

module cca_pwm
  import cca_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,
  input  cca_config_t             cfg,
  input  logic                    carrier_sync,
  input  logic                    init_busy,
  input  logic                    floor_hold,
  input  logic                    sweep_start,
  input  logic                    row_write,
  input  logic [2:0]              row_index,
  input  logic signed [7:0][12:0] row_duty,
  output logic [7:0][6:0]         interval_weight,
  output logic                    interval_held,
  output logic [255:0]            gate_cmd
);

  logic               sync_pin;
  logic               sync_band;
  logic               sync_last;
  logic               sync_rise;
  logic               restart;
  logic [7:0]         group_restart;
  logic [13:0]        two_peak;
  logic [12:0]        count;
  logic [12:0]        count_next;
  logic [12:0]        ahead;
  logic [12:0]        after_zero;
  logic [12:0]        twice_after_zero;
  logic [13:0]        count_plus;
  logic [12:0]        count_third;
  logic [12:0]        next_base;

  logic [12:0]        half;
  logic [12:0]        deadtime;
  logic [3:0][12:0]   rise_sum;
  logic [3:0][12:0]   fall_sum;
  logic [3:0][12:0]   rise_base;
  logic [3:0][12:0]   fall_base;

  logic [7:0]         dead_load;
  logic               dead_none;
  logic               settings_write;
  logic               deadtime_write;

  logic               pwm_on;
  logic [7:0]         prescale;
  logic               tick;
  logic               held_seen;
  logic [7:0]         shadow_write;

  // Step the carrier count, wrapping after 2 PEAK - 1
  function automatic logic [12:0] step(input logic [12:0] value, input logic [13:0] period);
    logic [13:0] incremented;
    incremented = {1'b0, value} + 14'd1;
    if (incremented >= period) begin
      return 13'd0;
    end
    return incremented[12:0];
  endfunction

  // Register the sync pin, carry it to the PWM band and find its rising edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_pin <= 1'b0;
      sync_band <= 1'b0;
      sync_last <= 1'b0;
    end else begin
      sync_pin <= carrier_sync;
      sync_band <= sync_pin;
      sync_last <= sync_band;
    end
  end

  assign sync_rise = sync_band & ~sync_last;

  // Register the restart for the counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
    end else begin
      restart <= sync_rise;
    end
  end

  // Carrier counter
  assign two_peak = {1'b0, cfg.pwm_peak, 1'b0};
  assign count_next = restart ? 13'd0 : step(count, two_peak);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 13'd0;
    end else begin
      count <= count_next;
    end
  end

  // Count one and two steps after a zero
  assign after_zero = step(13'd0, two_peak);
  assign twice_after_zero = step(after_zero, two_peak);

  // Count three steps on, with the wrap cases decided in parallel
  assign count_plus = {1'b0, count} + 14'd3;

  always_comb begin
    if (({1'b0, count} + 14'd1) >= two_peak) begin
      count_third = twice_after_zero;
    end else if (({1'b0, count} + 14'd2) >= two_peak) begin
      count_third = after_zero;
    end else if (count_plus >= two_peak) begin
      count_third = 13'd0;
    end else begin
      count_third = count_plus[12:0];
    end
  end

  // Keep the count two cycles ahead for the group pipelines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead <= 13'd2;
    end else if (restart) begin
      ahead <= twice_after_zero;
    end else begin
      ahead <= count_third;
    end
  end

  // Count of the cycle after next, for the first pipeline stage
  assign next_base = restart ? after_zero : ahead;

  // Threshold offsets on the rising and the mirrored falling slope
  assign half = {2'b00, cfg.pwm_peak[11:1]};
  assign deadtime = {5'd0, cfg.pwm_deadtime};
  assign rise_sum[0] = 13'd1 - half;
  assign rise_sum[1] = rise_sum[0] - deadtime;
  assign rise_sum[2] = {1'b0, cfg.pwm_peak} - half;
  assign rise_sum[3] = rise_sum[2] + deadtime;
  assign fall_sum[0] = rise_sum[0] + two_peak[12:0];
  assign fall_sum[1] = rise_sum[1] + two_peak[12:0];
  assign fall_sum[2] = rise_sum[2] - two_peak[12:0];
  assign fall_sum[3] = rise_sum[3] - two_peak[12:0];

  // Register the offsets, which take no longer to settle than the phase
  // pipeline after a settings change
  always_ff @(posedge clk) begin
    rise_base <= rise_sum;
    fall_base <= fall_sum;
  end

  // Register the deadtime for the gate stages, one less for their counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dead_load <= 8'd0;
      dead_none <= 1'b1;
      settings_write <= 1'b0;
      deadtime_write <= 1'b0;
    end else begin
      dead_load <= cfg.pwm_deadtime - 8'd1;
      dead_none <= cfg.pwm_deadtime == 8'd0;
      settings_write <= cfg.carrier_write;
      deadtime_write <= cfg.deadtime_write;
    end
  end

  // Gate enable
  assign pwm_on = cfg.pwm_en & ~init_busy & ~floor_hold;

  // Interval prescaler
  assign tick = ({1'b0, prescale} + 9'd1) >= {1'b0, cfg.w_tick};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 8'd0;
    end else if (tick) begin
      prescale <= 8'd0;
    end else begin
      prescale <= prescale + 8'd1;
    end
  end

  // Held flag of the interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_seen <= 1'b1;
      interval_held <= 1'b1;
    end else if (sweep_start) begin
      held_seen <= 1'b0;
      interval_held <= held_seen | ~pwm_on;
    end else begin
      held_seen <= held_seen | ~pwm_on;
    end
  end

  // Groups
  for (genvar g = 0; g < 8; g++) begin : g_group
    assign shadow_write[g] = row_write & (row_index == 3'(g));

    // Give each group its own restart flop, kept apart from synthesis merging
    // so that no restart net spans the band
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_restart[g] <= 1'b0;
      end else begin
        group_restart[g] <= sync_rise;
      end
    end

    cca_pwm_group u_group (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_en      (test_en),
      .restart      (group_restart[g]),
      .next_base    (next_base),
      .offset       (cfg.group_offset[g]),
      .peak         (cfg.pwm_peak),
      .rise_base    (rise_base),
      .fall_base    (fall_base),
      .dead_load    (dead_load),
      .dead_none    (dead_none),
      .settings_write (settings_write),
      .deadtime_write (deadtime_write),
      .pwm_on       (pwm_on),
      .tick         (tick),
      .sweep_start  (sweep_start),
      .shadow_write (shadow_write[g]),
      .row_duty     (row_duty),
      .weight       (interval_weight[g]),
      .gate         (gate_cmd[32*g+:32])
    );
  end

endmodule
