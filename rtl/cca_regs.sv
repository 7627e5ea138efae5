// Register block and memory windows

module cca_regs
  import cca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        creq_valid,
  input  logic        creq_write,
  input  logic [13:0] creq_addr,
  input  logic [31:0] creq_wdata,
  input  logic        creq_strobe_ok,
  input  logic        creq_cancel,
  output logic        cresp_valid,
  output logic [31:0] cresp_rdata,
  output logic        cresp_error,
  output logic        irq_core,
  output cca_config_t cfg,
  output logic        init_request,
  output logic        win_req,
  output logic        win_write,
  output logic [2:0]  win_mem,
  output logic [5:0]  win_addr,
  output logic [63:0] win_wdata,
  input  logic        win_grant,
  input  logic        win_rvalid,
  input  logic [63:0] win_rdata,
  input  logic        init_busy,
  input  logic        sweep_busy,
  input  logic        sweep_start,
  input  logic        sweep_done,
  input  logic [15:0] sweep_latency,
  input  logic        smp_frame_err,
  input  logic        ref_frame_err,
  input  logic        ref_stale,
  input  logic        floor_hold,
  input  logic        est_busy,
  input  logic        est_overrun,
  input  logic        est_pass_done,
  input  logic [15:0] est_coil_cycles
);

  localparam logic [31:0] ID_VALUE = 32'h4343_0100;

  // register indices (address bits 6:2)
  localparam logic [4:0] IDX_ID = 5'd0;
  localparam logic [4:0] IDX_CTRL = 5'd1;
  localparam logic [4:0] IDX_STATUS = 5'd2;
  localparam logic [4:0] IDX_IRQ_EN = 5'd3;
  localparam logic [4:0] IDX_VLIMIT = 5'd4;
  localparam logic [4:0] IDX_DMAX = 5'd5;
  localparam logic [4:0] IDX_VDT = 5'd6;
  localparam logic [4:0] IDX_VBUS_FLOOR = 5'd7;
  localparam logic [4:0] IDX_PWM_PEAK = 5'd8;
  localparam logic [4:0] IDX_PWM_DEADTIME = 5'd9;
  localparam logic [4:0] IDX_W_TICK = 5'd10;
  localparam logic [4:0] IDX_EST_LAMBDA = 5'd20;
  localparam logic [4:0] IDX_EST_INV_LAMBDA = 5'd21;
  localparam logic [4:0] IDX_EST_EXC_TH = 5'd22;
  localparam logic [4:0] IDX_EST_P_CEIL = 5'd23;
  localparam logic [4:0] IDX_EST_P_INIT = 5'd24;
  localparam logic [4:0] IDX_R_NOM = 5'd25;
  localparam logic [4:0] IDX_L_NOM = 5'd26;
  localparam logic [4:0] IDX_SWEEP_LAT_LAST = 5'd28;
  localparam logic [4:0] IDX_SWEEP_LAT_MAX = 5'd29;
  localparam logic [4:0] IDX_EST_COIL_CYCLES = 5'd30;
  localparam logic [4:0] IDX_SWEEP_COUNT = 5'd31;

  typedef enum logic [1:0] {
    WIN_IDLE,
    WIN_REQUEST,
    WIN_DATA
  } window_state_t;

  // stored registers

  logic        pwm_en;
  logic        est_en;
  logic [15:0] vlimit;
  logic [14:0] dmax;
  logic [15:0] vdt;
  logic [15:0] vbus_floor;
  logic [11:0] pwm_peak;
  logic [7:0]  pwm_deadtime;
  logic [7:0]  w_tick;
  logic [7:0][12:0] group_offset;
  logic [23:0] est_lambda;
  logic [23:0] est_inv_lambda;
  logic [15:0] est_exc_th;
  logic [22:0] est_p_ceil;
  logic [22:0] est_p_init;
  logic [23:0] r_nom;
  logic [23:0] l_nom;
  logic [3:0]  irq_enable;
  logic        frame_err;
  logic        ref_stale_seen;
  logic        bus_floor_seen;
  logic        est_overrun_seen;
  logic [15:0] sweep_lat_last;
  logic [15:0] sweep_lat_max;
  logic [15:0] est_cycles;
  logic [31:0] sweep_count;
  logic        sweep_started;
  logic [31:0] write_hold;

  window_state_t window_state;

  // decode the request
  logic       register_space;
  logic       window_space;
  logic       aligned;
  logic [4:0] index;
  logic       index_mapped;
  logic       index_read_only;
  logic       group_select;
  logic       carrier_write;
  logic       deadtime_write;
  logic [2:0] group_index;
  logic       window_read_only;
  logic       request_error;
  logic       register_write;
  logic       window_low_write;
  logic       window_access;

  assign aligned = creq_addr[1:0] == 2'b00;
  assign register_space = creq_addr[13:7] == 7'd0;
  assign window_space = creq_addr[13:12] == 2'b01;
  assign index = creq_addr[6:2];
  assign index_mapped = index != 5'd11 && index != 5'd27;
  assign index_read_only = index == IDX_ID || index == IDX_SWEEP_LAT_LAST || index == IDX_EST_COIL_CYCLES || index == IDX_SWEEP_COUNT;
  assign window_read_only = creq_addr[11];
  assign group_select = index >= 5'd12 && index <= 5'd19;
  assign group_index = 3'(index - 5'd12);

  always_comb begin
    request_error = 1'b0;
    if (!aligned) begin
      request_error = 1'b1;
    end else if (register_space) begin
      if (!index_mapped) begin
        request_error = 1'b1;
      end else if (creq_write && (index_read_only || !creq_strobe_ok)) begin
        request_error = 1'b1;
      end
    end else if (window_space) begin
      if (creq_write && (window_read_only || !creq_strobe_ok)) begin
        request_error = 1'b1;
      end
    end else begin
      request_error = 1'b1;
    end
  end

  assign register_write = creq_valid && creq_write && register_space && !request_error;
  assign window_low_write = creq_valid && creq_write && window_space && !creq_addr[2] && !request_error;
  assign window_access = creq_valid && window_space && !(creq_write && !creq_addr[2]) && !request_error;

  // write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwm_en <= 1'b0;
      est_en <= 1'b0;
      irq_enable <= '0;
      vlimit <= 16'h5000;
      dmax <= 15'h7AE1;
      vdt <= 16'h0040;
      vbus_floor <= 16'h1000;
      pwm_peak <= 12'd1666;
      pwm_deadtime <= 8'd40;
      w_tick <= 8'd26;
      for (int g = 0; g < 8; g++) begin
        group_offset[g] <= 13'(416 * g);
      end
      est_lambda <= 24'd65208;
      est_inv_lambda <= 24'd4215381;
      est_exc_th <= 16'd256;
      est_p_ceil <= 23'h40_0000;
      est_p_init <= 23'h10_0000;
      r_nom <= 24'd16384;
      l_nom <= 24'd327680;
    end else if (register_write) begin
      case (index)
        IDX_CTRL: begin
          pwm_en <= creq_wdata[0];
          est_en <= creq_wdata[1];
        end
        IDX_IRQ_EN: begin
          irq_enable <= {creq_wdata[5:4], creq_wdata[2:1]};
        end
        IDX_VLIMIT: begin
          vlimit <= creq_wdata[15:0];
        end
        IDX_DMAX: begin
          dmax <= creq_wdata[14:0];
        end
        IDX_VDT: begin
          vdt <= creq_wdata[15:0];
        end
        IDX_VBUS_FLOOR: begin
          vbus_floor <= creq_wdata[15:0];
        end
        IDX_PWM_PEAK: begin
          pwm_peak <= creq_wdata[11:0];
        end
        IDX_PWM_DEADTIME: begin
          pwm_deadtime <= creq_wdata[7:0];
        end
        IDX_W_TICK: begin
          w_tick <= creq_wdata[7:0];
        end
        IDX_EST_LAMBDA: begin
          est_lambda <= creq_wdata[23:0];
        end
        IDX_EST_INV_LAMBDA: begin
          est_inv_lambda <= creq_wdata[23:0];
        end
        IDX_EST_EXC_TH: begin
          est_exc_th <= creq_wdata[15:0];
        end
        IDX_EST_P_CEIL: begin
          est_p_ceil <= creq_wdata[22:0];
        end
        IDX_EST_P_INIT: begin
          est_p_init <= creq_wdata[22:0];
        end
        IDX_R_NOM: begin
          r_nom <= creq_wdata[23:0];
        end
        IDX_L_NOM: begin
          l_nom <= creq_wdata[23:0];
        end
        default: begin
          if (group_select) begin
            group_offset[group_index] <= creq_wdata[12:0];
          end
        end
      endcase
    end
  end

  // mark a write of the carrier settings, in the cycle in which it takes effect
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carrier_write <= 1'b0;
      deadtime_write <= 1'b0;
    end else begin
      carrier_write <= register_write && (index == IDX_PWM_PEAK || index == IDX_PWM_DEADTIME || group_select);
      deadtime_write <= register_write && index == IDX_PWM_DEADTIME;
    end
  end

  // pulse the initialization request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_request <= 1'b0;
    end else begin
      init_request <= register_write && index == IDX_CTRL && creq_wdata[2];
    end
  end

  // collect the sticky status bits
  // An event in the cycle of a write-one-to-clear wins, so no event is lost.
  logic status_write;
  logic event_frame;

  assign status_write = register_write && index == IDX_STATUS;
  assign event_frame = smp_frame_err || ref_frame_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= 1'b0;
      ref_stale_seen <= 1'b0;
      bus_floor_seen <= 1'b0;
      est_overrun_seen <= 1'b0;
    end else begin
      frame_err <= event_frame || (frame_err && !(status_write && creq_wdata[1]));
      ref_stale_seen <= ref_stale || (ref_stale_seen && !(status_write && creq_wdata[2]));
      bus_floor_seen <= floor_hold || (bus_floor_seen && !(status_write && creq_wdata[4]));
      est_overrun_seen <= est_overrun || (est_overrun_seen && !(status_write && creq_wdata[5]));
    end
  end

  logic [7:0] status_value;

  assign status_value = {sweep_busy, est_busy, est_overrun_seen, bus_floor_seen, floor_hold, ref_stale_seen, frame_err, init_busy};

  // raise the interrupt
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= |({status_value[5:4], status_value[2:1]} & irq_enable);
    end
  end

  // measure sweeps and estimator passes
  logic lat_max_clear;
  logic lat_above_max;

  assign lat_max_clear = register_write && index == IDX_SWEEP_LAT_MAX;
  assign lat_above_max = sweep_latency > sweep_lat_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_lat_last <= '0;
      sweep_lat_max <= '0;
      est_cycles <= '0;
      sweep_count <= '0;
      sweep_started <= 1'b0;
    end else begin
      if (sweep_done) begin
        sweep_lat_last <= sweep_latency;
      end

      if (sweep_done && (lat_max_clear || lat_above_max)) begin
        sweep_lat_max <= sweep_latency;
      end else if (lat_max_clear) begin
        sweep_lat_max <= '0;
      end

      if (est_pass_done) begin
        est_cycles <= est_coil_cycles;
      end

      // count one cycle late, so the 32-bit carry starts at a flop
      sweep_started <= sweep_start;
      if (sweep_started) begin
        sweep_count <= sweep_count + 32'd1;
      end
    end
  end

  // select the register read data
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    case (index)
      IDX_ID: register_rdata = ID_VALUE;
      IDX_CTRL: register_rdata[1:0] = {est_en, pwm_en};
      IDX_STATUS: register_rdata[7:0] = status_value;
      IDX_IRQ_EN: register_rdata[5:0] = {irq_enable[3:2], 1'b0, irq_enable[1:0], 1'b0};
      IDX_VLIMIT: register_rdata[15:0] = vlimit;
      IDX_DMAX: register_rdata[14:0] = dmax;
      IDX_VDT: register_rdata[15:0] = vdt;
      IDX_VBUS_FLOOR: register_rdata[15:0] = vbus_floor;
      IDX_PWM_PEAK: register_rdata[11:0] = pwm_peak;
      IDX_PWM_DEADTIME: register_rdata[7:0] = pwm_deadtime;
      IDX_W_TICK: register_rdata[7:0] = w_tick;
      IDX_EST_LAMBDA: register_rdata[23:0] = est_lambda;
      IDX_EST_INV_LAMBDA: register_rdata[23:0] = est_inv_lambda;
      IDX_EST_EXC_TH: register_rdata[15:0] = est_exc_th;
      IDX_EST_P_CEIL: register_rdata[22:0] = est_p_ceil;
      IDX_EST_P_INIT: register_rdata[22:0] = est_p_init;
      IDX_R_NOM: register_rdata[23:0] = r_nom;
      IDX_L_NOM: register_rdata[23:0] = l_nom;
      IDX_SWEEP_LAT_LAST: register_rdata[15:0] = sweep_lat_last;
      IDX_SWEEP_LAT_MAX: register_rdata[15:0] = sweep_lat_max;
      IDX_EST_COIL_CYCLES: register_rdata[15:0] = est_cycles;
      IDX_SWEEP_COUNT: register_rdata = sweep_count;
      default: begin
        if (group_select) begin
          register_rdata[12:0] = group_offset[group_index];
        end
      end
    endcase
  end

  // hold the low half of a window write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_hold <= '0;
    end else if (window_low_write) begin
      write_hold <= creq_wdata;
    end
  end

  // run the window access
  // The request fields come straight from the bridge's copy registers, which
  // hold until the next request and that cannot come before this one ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_state <= WIN_IDLE;
    end else if (creq_cancel) begin
      window_state <= WIN_IDLE;
    end else begin
      case (window_state)
        WIN_IDLE: begin
          if (window_access) begin
            window_state <= WIN_REQUEST;
          end
        end
        WIN_REQUEST: begin
          if (win_grant && win_write) begin
            window_state <= WIN_IDLE;
          end else if (win_grant) begin
            window_state <= WIN_DATA;
          end
        end
        WIN_DATA: begin
          if (win_rvalid) begin
            window_state <= WIN_IDLE;
          end
        end
        default: begin
          window_state <= WIN_IDLE;
        end
      endcase
    end
  end

  assign win_req = window_state == WIN_REQUEST && !init_busy;
  assign win_write = creq_write;
  assign win_mem = creq_addr[11:9];
  assign win_addr = creq_addr[8:3];
  assign win_wdata = {creq_wdata, write_hold};

  // answer the bridge
  logic        answer_now;
  logic        answer_window;

  assign answer_now = creq_valid && !window_access;
  assign answer_window = (window_state == WIN_REQUEST && win_grant && win_write) || (window_state == WIN_DATA && win_rvalid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cresp_valid <= 1'b0;
      cresp_error <= 1'b0;
      cresp_rdata <= '0;
    end else begin
      cresp_valid <= answer_now || answer_window;
      if (answer_now) begin
        cresp_error <= request_error;
        cresp_rdata <= (request_error || creq_write || !register_space) ? 32'd0 : register_rdata;
      end else if (answer_window) begin
        cresp_error <= 1'b0;
        cresp_rdata <= win_write ? 32'd0 : (creq_addr[2] ? win_rdata[63:32] : win_rdata[31:0]);
      end
    end
  end

  // drive the configuration
  assign cfg.pwm_en = pwm_en;
  assign cfg.est_en = est_en;
  assign cfg.vlimit = vlimit;
  assign cfg.dmax = dmax;
  assign cfg.vdt = vdt;
  assign cfg.vbus_floor = vbus_floor;
  assign cfg.pwm_peak = pwm_peak;
  assign cfg.pwm_deadtime = pwm_deadtime;
  assign cfg.w_tick = w_tick;
  assign cfg.group_offset = group_offset;
  assign cfg.carrier_write = carrier_write;
  assign cfg.deadtime_write = deadtime_write;
  assign cfg.est_lambda = est_lambda;
  assign cfg.est_inv_lambda = est_inv_lambda;
  assign cfg.est_exc_th = est_exc_th;
  assign cfg.est_p_ceil = est_p_ceil;
  assign cfg.est_p_init = est_p_init;
  assign cfg.r_nom = r_nom;
  assign cfg.l_nom = l_nom;

endmodule
