// RLS estimator

module cca_estimator
  import cca_pkg::*;
#(
  parameter int ESTIMATOR_MULTIPLIERS = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  cca_config_t cfg,
  input  logic        phase,
  input  logic        sweep_start,
  input  logic        init_busy,
  input  logic        regr_written,
  input  logic [5:0]  regr_coil,
  output logic        est_param_req,
  output logic        est_param_write,
  output logic [5:0]  est_param_addr,
  output logic [63:0] est_param_wdata,
  output logic        est_cov_req,
  output logic        est_cov_write,
  output logic [5:0]  est_cov_addr,
  output logic [63:0] est_cov_wdata,
  output logic        est_regr_req,
  output logic [5:0]  est_regr_addr,
  input  logic [63:0] param_rdata,
  input  logic [63:0] cov_rdata,
  input  logic [63:0] regr_rdata,
  output logic        est_busy,
  output logic        est_overrun,
  output logic        est_pass_done,
  output logic [15:0] est_coil_cycles
);

  localparam int LANES = (ESTIMATOR_MULTIPLIERS == 2) ? 2 : 1;
  localparam int SLOTS = 3;
  localparam logic [4:0] LAST_STEP = 5'd23;
  localparam logic [4:0] LANE_OFFSET = 5'd12;
  localparam logic [4:0] STEP_UPDATE = 5'd4;
  localparam logic [4:0] STEP_WRITE_REQUEST = 5'd7;
  localparam logic [5:0] FLIGHT_CYCLES = 6'd57;

  // Slot counter. Lane l dispatches when the counter passes 12 l, which must be a
  // phase-1 cycle, so the counter waits one cycle there if the phase is wrong.
  logic [4:0] slot_count;
  logic       slot_next;
  logic       slot_lane;
  logic       decide;

  if (LANES == 2) begin : g_two_lanes
    assign slot_next = (slot_count == LAST_STEP) || (slot_count == LANE_OFFSET - 5'd1);
    assign slot_lane = (slot_count == LANE_OFFSET - 5'd1);
  end else begin : g_one_lane
    assign slot_next = (slot_count == LAST_STEP);
    assign slot_lane = 1'b0;
  end

  assign decide = slot_next && !phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= LAST_STEP;
    end else if (!(slot_next && phase)) begin
      slot_count <= (slot_count == LAST_STEP) ? 5'd0 : slot_count + 5'd1;
    end
  end

  // record the highest regressor written in this sweep
  logic       written_valid;
  logic [5:0] written_coil;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_valid <= 1'b0;
      written_coil <= 6'd0;
    end else if (sweep_start) begin
      written_valid <= 1'b0;
    end else if (regr_written) begin
      written_valid <= 1'b1;
      written_coil <= regr_coil;
    end
  end

  // track the pass
  logic        pass_active;
  logic [5:0]  next_coil;
  logic        pass_start;
  logic        dispatch;
  logic        last_coil;
  logic [15:0] gap;
  logic [15:0] max_gap;
  logic [15:0] gap_with_current;
  logic [15:0] pending_cycles;
  logic [5:0]  flight;

  assign pass_start = !pass_active && regr_written && (regr_coil == 6'd0) && cfg.est_en
      && !init_busy && !sweep_start;
  assign dispatch = decide && pass_active && written_valid && (written_coil >= next_coil)
      && !sweep_start && !init_busy;
  assign last_coil = (next_coil == 6'd63);
  assign gap_with_current = (gap > max_gap) ? gap : max_gap;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      next_coil <= 6'd0;
      est_overrun <= 1'b0;
    end else begin
      est_overrun <= 1'b0;
      if (sweep_start && pass_active) begin
        pass_active <= 1'b0;
        est_overrun <= 1'b1;
      end else if (init_busy) begin
        pass_active <= 1'b0;
      end else if (pass_start) begin
        pass_active <= 1'b1;
        next_coil <= 6'd0;
      end else if (dispatch) begin
        next_coil <= next_coil + 6'd1;
        if (last_coil) begin
          pass_active <= 1'b0;
        end
      end
    end
  end

  // measure the dispatch intervals of the pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 16'd0;
      max_gap <= 16'd0;
      pending_cycles <= 16'd0;
    end else begin
      if (dispatch) begin
        gap <= 16'd1;
      end else if (gap != 16'hFFFF) begin
        gap <= gap + 16'd1;
      end
      if (dispatch) begin
        max_gap <= (next_coil == 6'd0) ? 16'd0 : gap_with_current;
      end
      if (dispatch && last_coil) begin
        pending_cycles <= gap_with_current;
      end
    end
  end

  // count down to the write of the last dispatched coil
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight <= 6'd0;
    end else if (init_busy) begin
      flight <= 6'd0;
    end else if (dispatch) begin
      flight <= FLIGHT_CYCLES;
    end else if (flight != 6'd0) begin
      flight <= flight - 6'd1;
    end
  end

  assign est_busy = pass_active || (flight != 6'd0);

  // stop the lane clocks while no coil is in flight
  logic lane_clk;

  cca_clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (flight != 6'd0),
    .test_en  (test_en),
    .gated_clk(lane_clk)
  );

  // run the lanes and keep their dispatch history
  logic [LANES-1:0][4:0]  lane_step;
  logic [LANES-1:0]       lane_update;
  logic [LANES-1:0][63:0] lane_param_wdata;
  logic [LANES-1:0][63:0] lane_cov_wdata;
  logic [LANES-1:0]       write_due;
  logic [LANES-1:0]       done_due;
  logic [LANES-1:0][5:0]  write_coil;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SLOTS-1:0]      live;
    logic [SLOTS-1:0]      last;
    logic [SLOTS-1:0]      update;
    logic [SLOTS-1:0][5:0] coil;
    logic                  lane_decide;

    if (lane == 0) begin : g_step_first
      assign lane_step[lane] = slot_count;
    end else begin : g_step_second
      assign lane_step[lane] = (slot_count >= LANE_OFFSET) ? slot_count - LANE_OFFSET : slot_count + LANE_OFFSET;
    end

    assign lane_decide = decide && (slot_lane == 1'(lane));

    // shift the history at every slot of the lane, dispatched or not
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        live <= '0;
        last <= '0;
        update <= '0;
        coil <= '0;
      end else if (init_busy) begin
        live <= '0;
      end else if (lane_decide) begin
        live <= {live[SLOTS-2:0], dispatch};
        last <= {last[SLOTS-2:0], dispatch && last_coil};
        update <= {update[SLOTS-2:0], 1'b0};
        coil <= {coil[SLOTS-2:0], next_coil};
      end else if (lane_step[lane] == STEP_UPDATE) begin
        update[0] <= lane_update[lane];
      end
    end

    assign write_due[lane] = (lane_step[lane] == STEP_WRITE_REQUEST) && live[SLOTS-1] && update[SLOTS-1];
    assign done_due[lane] = (lane_step[lane] == STEP_WRITE_REQUEST) && live[SLOTS-1] && last[SLOTS-1];
    assign write_coil[lane] = coil[SLOTS-1];

    cca_est_lane u_lane (
      .clk        (lane_clk),
      .step       (lane_step[lane]),
      .lambda     (cfg.est_lambda),
      .inv_lambda (cfg.est_inv_lambda),
      .exc_th     (cfg.est_exc_th),
      .p_ceil     (cfg.est_p_ceil),
      .param_rdata(param_rdata),
      .cov_rdata  (cov_rdata),
      .regr_rdata (regr_rdata),
      .update     (lane_update[lane]),
      .param_wdata(lane_param_wdata[lane]),
      .cov_wdata  (lane_cov_wdata[lane])
    );
  end

  // register the memory requests for the phase-1 cycles
  logic       access_read;
  logic       access_write;
  logic [5:0] access_coil;
  logic       write_lane;
  logic       write_next;
  logic [5:0] write_next_coil;
  logic       write_next_lane;

  always_comb begin
    write_next = 1'b0;
    write_next_coil = write_coil[0];
    write_next_lane = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (write_due[lane]) begin
        write_next = 1'b1;
        write_next_coil = write_coil[lane];
        write_next_lane = lane[0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      access_write <= 1'b0;
      access_coil <= 6'd0;
      write_lane <= 1'b0;
    end else begin
      access_read <= dispatch;
      access_write <= write_next && !init_busy;
      if (dispatch) begin
        access_coil <= next_coil;
      end else if (write_next) begin
        access_coil <= write_next_coil;
        write_lane <= write_next_lane;
      end
    end
  end

  assign est_regr_req = access_read;
  assign est_regr_addr = access_coil;
  assign est_param_req = access_read || access_write;
  assign est_param_write = access_write;
  assign est_param_addr = access_coil;
  assign est_cov_req = access_read || access_write;
  assign est_cov_write = access_write;
  assign est_cov_addr = access_coil;

  if (LANES == 2) begin : g_two_outputs
    assign est_param_wdata = lane_param_wdata[write_lane];
    assign est_cov_wdata = lane_cov_wdata[write_lane];
  end else begin : g_one_output
    assign est_param_wdata = lane_param_wdata[0];
    assign est_cov_wdata = lane_cov_wdata[0];
  end

  // signal the end of a complete pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_pass_done <= 1'b0;
      est_coil_cycles <= 16'd0;
    end else begin
      est_pass_done <= (|done_due) && !init_busy;
      if ((|done_due) && !init_busy) begin
        est_coil_cycles <= pending_cycles;
      end
    end
  end

endmodule
