// Sweep sequencer and SRAM ports

module cca_sequencer
  import cca_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  cca_config_t           cfg,
  input  logic                  init_request,

  // Status
  output logic                  phase,
  output logic                  init_busy,
  output logic                  core_alive,
  output logic                  sweep_busy,
  output logic                  sweep_start,
  output logic                  sweep_done,
  output logic [15:0]           sweep_latency,
  output logic                  regr_written,
  output logic [5:0]            regr_coil,

  // Stream enables
  output logic                  sample_enable,
  output logic                  beat0_enable,
  output logic                  reference_enable,

  // Sample input
  input  logic                  beat0_accept,
  input  logic                  sweep_begin,
  input  logic                  sweep_truncated,
  input  logic                  current_valid,
  input  logic [63:0]           current_word,
  output logic                  current_pop,

  // Slot dispatch to the loop
  output logic                  slot_valid,
  output logic [5:0]            slot_coil,
  output logic [15:0]           slot_current,
  output logic                  slot_arrived,
  output logic                  regressor_enable,

  // Loop write-backs and rows
  input  logic                  state_write,
  input  logic [5:0]            state_addr,
  input  logic [63:0]           state_wdata,
  input  logic                  regressor_write,
  input  logic [5:0]            regressor_addr,
  input  logic [63:0]           regressor_wdata,
  input  logic                  row_write,
  input  logic [2:0]            row_index,

  // Reference input
  input  logic                  active_bank,
  input  logic                  reference_busy,
  input  logic                  reference_read_req,
  input  logic [5:0]            reference_read_addr,
  input  logic                  reference_write_req,
  input  logic [5:0]            reference_write_addr,
  input  logic [63:0]           reference_write_data,

  // Estimator
  input  logic                  est_param_req,
  input  logic                  est_param_write,
  input  logic [5:0]            est_param_addr,
  input  logic [63:0]           est_param_wdata,
  input  logic                  est_cov_req,
  input  logic                  est_cov_write,
  input  logic [5:0]            est_cov_addr,
  input  logic [63:0]           est_cov_wdata,
  input  logic                  est_regr_req,
  input  logic [5:0]            est_regr_addr,

  // Memory windows
  input  logic                  win_req,
  input  logic                  win_write,
  input  logic [2:0]            win_mem,
  input  logic [5:0]            win_addr,
  input  logic [63:0]           win_wdata,
  output logic                  win_grant,
  output logic                  win_rvalid,
  output logic [63:0]           win_rdata,

  // SRAM wrappers, indexed by the MEM_* codes
  output logic [7:0]            mem_req,
  output logic [7:0]            mem_write,
  output logic [7:0][5:0]       mem_addr,
  output logic [7:0][63:0]      mem_wdata,
  input  logic [7:0][63:0]      mem_rdata
);

  logic        init_pending;
  logic [5:0]  init_addr;
  logic        first_sweep;
  logic        sweep_held;
  logic        dispatching;
  logic [5:0]  coil;
  logic        second_read;
  logic [5:0]  second_addr;
  logic [15:0] latency_count;
  logic        last_row;
  logic [2:0]  window_read;
  logic [2:0]  window_mem [0:2];
  logic        window_grant;
  logic [7:0]  loop_read;
  logic [2:0]  active_ref;
  logic [2:0]  fill_ref;

  // Toggle the slot phase every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Initialize the memories after reset and on request, once no sweep is in progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_pending <= 1'b0;
      init_addr <= '0;
      core_alive <= 1'b0;
      first_sweep <= 1'b1;
    end else begin
      if (init_request) begin
        init_pending <= 1'b1;
      end
      if (init_busy) begin
        init_addr <= init_addr + 6'd1;
        first_sweep <= 1'b1;
        if (init_addr == 6'd63) begin
          init_busy <= 1'b0;
          core_alive <= 1'b1;
        end
      end else if (init_pending && !sweep_busy && !reference_busy) begin
        init_busy <= 1'b1;
        init_pending <= 1'b0;
        init_addr <= '0;
      end
      if (beat0_accept) begin
        first_sweep <= 1'b0;
      end
    end
  end

  assign sample_enable = core_alive & ~init_busy;
  assign beat0_enable = ~sweep_busy & ~init_pending;
  assign reference_enable = core_alive & ~init_busy & ~init_pending;

  // Run the sweep from beat 0 to the shadow write of row 7
  assign last_row = row_write & (row_index == 3'd7);
  assign sweep_busy = sweep_held | sweep_begin;
  assign sweep_start = sweep_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_held <= 1'b0;
      dispatching <= 1'b0;
      coil <= '0;
      second_read <= 1'b0;
      second_addr <= '0;
      regressor_enable <= 1'b0;
      latency_count <= '0;
      sweep_done <= 1'b0;
      sweep_latency <= '0;
    end else begin
      if (beat0_accept) begin
        regressor_enable <= ~sweep_truncated & ~first_sweep;
      end
      if (sweep_begin) begin
        sweep_held <= 1'b1;
        dispatching <= 1'b1;
        coil <= '0;
      end else begin
        if (last_row) begin
          sweep_held <= 1'b0;
        end
        if (slot_valid) begin
          coil <= coil + 6'd1;
          dispatching <= (coil != 6'd63);
        end
      end
      second_read <= slot_valid & (coil < 6'd56);
      second_addr <= coil + 6'd8;
      if (sweep_begin) begin
        latency_count <= 16'd2;
      end else if (latency_count != 16'hffff) begin
        latency_count <= latency_count + 16'd1;
      end
      sweep_done <= last_row;
      if (last_row) begin
        sweep_latency <= latency_count;
      end
    end
  end

  // Start a slot on phase 0 once the coil's current is in or will not come
  assign slot_valid = dispatching & ~phase & (current_valid | sweep_truncated);
  assign slot_coil = coil;
  assign slot_current = current_word[16*coil[1:0] +: 16];
  assign slot_arrived = current_valid;
  assign current_pop = slot_valid & current_valid & (coil[1:0] == 2'd3);

  assign regr_written = regressor_write;
  assign regr_coil = regressor_addr;

  // Route the requests by priority: initialization, loop, reference input, estimator, window
  assign active_ref = active_bank ? MEM_REF1 : MEM_REF0;
  assign fill_ref = active_bank ? MEM_REF0 : MEM_REF1;

  always_comb begin
    mem_req = '0;
    mem_write = '0;
    mem_addr = '0;
    mem_wdata = '0;
    window_grant = 1'b0;
    loop_read = '0;

    if (init_busy) begin
      mem_req = 8'hff;
      mem_write = 8'hff;
      for (int m = 0; m < 8; m++) begin
        mem_addr[m] = init_addr;
      end
      mem_wdata[MEM_PARAM] = {16'd0, cfg.l_nom, cfg.r_nom};
      mem_wdata[MEM_COV] = {16'd0, 1'b0, cfg.est_p_init, 1'b0, cfg.est_p_init};
    end else begin
      // Estimator, phase 1 only
      if (est_param_req) begin
        mem_req[MEM_PARAM] = 1'b1;
        mem_write[MEM_PARAM] = est_param_write;
        mem_addr[MEM_PARAM] = est_param_addr;
        mem_wdata[MEM_PARAM] = est_param_wdata;
      end
      if (est_cov_req) begin
        mem_req[MEM_COV] = 1'b1;
        mem_write[MEM_COV] = est_cov_write;
        mem_addr[MEM_COV] = est_cov_addr;
        mem_wdata[MEM_COV] = est_cov_wdata;
      end
      if (est_regr_req) begin
        mem_req[MEM_REGR] = 1'b1;
        mem_write[MEM_REGR] = 1'b0;
        mem_addr[MEM_REGR] = est_regr_addr;
      end

      // Reference input
      if (reference_read_req) begin
        mem_req[active_ref] = 1'b1;
        mem_write[active_ref] = 1'b0;
        mem_addr[active_ref] = reference_read_addr;
      end
      if (reference_write_req) begin
        mem_req[fill_ref] = 1'b1;
        mem_write[fill_ref] = 1'b1;
        mem_addr[fill_ref] = reference_write_addr;
        mem_wdata[fill_ref] = reference_write_data;
      end

      // Loop
      if (slot_valid) begin
        loop_read[MEM_LOOP] = 1'b1;
        loop_read[MEM_GAIN] = 1'b1;
        loop_read[MEM_COUP] = 1'b1;
        loop_read[MEM_PARAM] = 1'b1;
        loop_read[active_ref] = 1'b1;
      end
      if (second_read) begin
        loop_read[active_ref] = 1'b1;
      end
      for (int m = 0; m < 8; m++) begin
        if (loop_read[m]) begin
          mem_req[m] = 1'b1;
          mem_write[m] = 1'b0;
          mem_addr[m] = second_read ? second_addr : coil;
        end
      end
      if (state_write) begin
        mem_req[MEM_LOOP] = 1'b1;
        mem_write[MEM_LOOP] = 1'b1;
        mem_addr[MEM_LOOP] = state_addr;
        mem_wdata[MEM_LOOP] = state_wdata;
      end
      if (regressor_write) begin
        mem_req[MEM_REGR] = 1'b1;
        mem_write[MEM_REGR] = 1'b1;
        mem_addr[MEM_REGR] = regressor_addr;
        mem_wdata[MEM_REGR] = regressor_wdata;
      end

      // Window, in a cycle with no other request to its memory
      window_grant = win_req & ~init_pending & ~mem_req[win_mem];
      if (window_grant) begin
        mem_req[win_mem] = 1'b1;
        mem_write[win_mem] = win_write;
        mem_addr[win_mem] = win_addr;
        mem_wdata[win_mem] = win_wdata;
      end
    end
  end

  assign win_grant = window_grant;

  // Return window read data from the capture register three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_read <= '0;
    end else begin
      window_read <= {window_read[1:0], win_grant & ~win_write};
    end
  end

  always_ff @(posedge clk) begin
    window_mem[0] <= win_mem;
    window_mem[1] <= window_mem[0];
    window_mem[2] <= window_mem[1];
  end

  assign win_rvalid = window_read[2];
  assign win_rdata = mem_rdata[window_mem[2]];

endmodule
