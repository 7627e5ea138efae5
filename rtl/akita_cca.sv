// Akita-CCA top level

module akita_cca
  import cca_pkg::*;
#(
  parameter int ESTIMATOR_MULTIPLIERS = 1
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_apb,
  input  logic         rst_apb_n,

  // Samples
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,
  input  logic         smp_last,

  // References
  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [63:0]  ref_data,
  input  logic         ref_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [13:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic         apb_pready,
  output logic [31:0]  apb_prdata,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // PWM
  input  logic         carrier_sync,
  output logic [255:0] gate_cmd,

  // Hall pass-through
  input  logic         hall_in_valid,
  input  logic [127:0] hall_in_data,
  output logic         hall_out_valid,
  output logic [127:0] hall_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic               rst_n;
  logic               rst_apb_sync_n;

  // Register and APB crossing
  logic               creq_valid;
  logic               creq_write;
  logic [13:0]        creq_addr;
  logic [31:0]        creq_wdata;
  logic               creq_strobe_ok;
  logic               creq_cancel;
  logic               cresp_valid;
  logic [31:0]        cresp_rdata;
  logic               cresp_error;
  logic               irq_core;
  cca_config_t        cfg;
  logic               init_request;
  logic               win_req;
  logic               win_write;
  logic [2:0]         win_mem;
  logic [5:0]         win_addr;
  logic [63:0]        win_wdata;
  logic               win_grant;
  logic               win_rvalid;
  logic [63:0]        win_rdata;

  // Status
  logic               phase;
  logic               init_busy;
  logic               core_alive;
  logic               sweep_busy;
  logic               sweep_start;
  logic               sweep_done;
  logic [15:0]        sweep_latency;
  logic               smp_frame_err;
  logic               ref_frame_err;
  logic               ref_stale;
  logic               floor_hold;
  logic               est_busy;
  logic               est_overrun;
  logic               est_pass_done;
  logic [15:0]        est_coil_cycles;

  // Streams
  logic               sample_enable;
  logic               beat0_enable;
  logic               reference_enable;
  logic               beat0_accept;
  logic               sweep_begin;
  logic               sweep_truncated;
  logic               current_valid;
  logic [63:0]        current_word;
  logic               current_pop;
  logic               active_bank;
  logic               fresh;
  logic [7:0][15:0]   standby;
  logic               reference_busy;
  logic               reference_read_req;
  logic [5:0]         reference_read_addr;
  logic               reference_write_req;
  logic [5:0]         reference_write_addr;
  logic [63:0]        reference_write_data;

  // Sweep values
  logic               hold_int;
  logic [15:0]        recip;
  logic [4:0]         recip_shift;
  logic [16:0]        vlim;
  logic [14:0]        dmax;
  logic [15:0]        vdt;
  logic [11:0]        peak;

  // Loop
  logic               slot_valid;
  logic [5:0]         slot_coil;
  logic [15:0]        slot_current;
  logic               slot_arrived;
  logic               regressor_enable;
  logic               state_write;
  logic [5:0]         state_addr;
  logic [63:0]        state_wdata;
  logic               regressor_write;
  logic [5:0]         regressor_addr;
  logic [63:0]        regressor_wdata;
  logic               row_write;
  logic [2:0]         row_index;
  logic signed [7:0][12:0] row_duty;
  logic [7:0][6:0]    interval_weight;
  logic               interval_held;

  // Estimator
  logic               regr_written;
  logic [5:0]         regr_coil;
  logic               est_param_req;
  logic               est_param_write;
  logic [5:0]         est_param_addr;
  logic [63:0]        est_param_wdata;
  logic               est_cov_req;
  logic               est_cov_write;
  logic [5:0]         est_cov_addr;
  logic [63:0]        est_cov_wdata;
  logic               est_regr_req;
  logic [5:0]         est_regr_addr;

  // SRAM ports
  logic [7:0]         mem_req;
  logic [7:0]         mem_write;
  logic [7:0][5:0]    mem_addr;
  logic [7:0][63:0]   mem_wdata;
  logic [7:0][63:0]   mem_rdata;

  // Resets
  cca_reset_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  cca_reset_sync u_rst_apb (
    .clk       (clk_apb),
    .rst_in_n  (rst_apb_n),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_sync_n)
  );

  // APB slave and registers
  cca_apb u_apb (
    .clk_apb         (clk_apb),
    .rst_apb_n       (rst_apb_sync_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .pprot           (apb_pprot),
    .pready          (apb_pready),
    .prdata          (apb_prdata),
    .pslverr         (apb_pslverr),
    .irq             (apb_irq),
    .creq_valid      (creq_valid),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .creq_strobe_ok  (creq_strobe_ok),
    .creq_cancel     (creq_cancel),
    .cresp_valid     (cresp_valid),
    .cresp_rdata     (cresp_rdata),
    .cresp_error     (cresp_error),
    .core_alive      (core_alive),
    .irq_core        (irq_core)
  );

  cca_regs u_regs (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .creq_valid      (creq_valid),
    .creq_write      (creq_write),
    .creq_addr       (creq_addr),
    .creq_wdata      (creq_wdata),
    .creq_strobe_ok  (creq_strobe_ok),
    .creq_cancel     (creq_cancel),
    .cresp_valid     (cresp_valid),
    .cresp_rdata     (cresp_rdata),
    .cresp_error     (cresp_error),
    .irq_core        (irq_core),
    .cfg             (cfg),
    .init_request    (init_request),
    .win_req         (win_req),
    .win_write       (win_write),
    .win_mem         (win_mem),
    .win_addr        (win_addr),
    .win_wdata       (win_wdata),
    .win_grant       (win_grant),
    .win_rvalid      (win_rvalid),
    .win_rdata       (win_rdata),
    .init_busy       (init_busy),
    .sweep_busy      (sweep_busy),
    .sweep_start     (sweep_start),
    .sweep_done      (sweep_done),
    .sweep_latency   (sweep_latency),
    .smp_frame_err   (smp_frame_err),
    .ref_frame_err   (ref_frame_err),
    .ref_stale       (ref_stale),
    .floor_hold      (floor_hold),
    .est_busy        (est_busy),
    .est_overrun     (est_overrun),
    .est_pass_done   (est_pass_done),
    .est_coil_cycles (est_coil_cycles)
  );

  // Stream inputs
  cca_sample_input u_smp (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_last        (smp_last),
    .smp_ready       (smp_ready),
    .stream_enable   (sample_enable),
    .beat0_enable    (beat0_enable),
    .beat0_accept    (beat0_accept),
    .sweep_begin     (sweep_begin),
    .sweep_truncated (sweep_truncated),
    .current_valid   (current_valid),
    .current_word    (current_word),
    .current_pop     (current_pop),
    .smp_frame_err   (smp_frame_err)
  );

  cca_reciprocal u_recip (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .cfg          (cfg),
    .beat0_accept (beat0_accept),
    .beat0_vbus   (smp_data[15:0]),
    .floor_hold   (floor_hold),
    .hold_int     (hold_int),
    .recip        (recip),
    .recip_shift  (recip_shift),
    .vlim         (vlim),
    .dmax         (dmax),
    .vdt          (vdt),
    .peak         (peak)
  );

  cca_reference_input u_ref (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .ref_valid     (ref_valid),
    .ref_data      (ref_data),
    .ref_last      (ref_last),
    .ref_ready     (ref_ready),
    .stream_enable (reference_enable),
    .init_busy     (init_busy),
    .sweep_busy    (sweep_busy),
    .beat0_accept  (beat0_accept),
    .busy          (reference_busy),
    .active_bank   (active_bank),
    .fresh         (fresh),
    .standby       (standby),
    .read_req      (reference_read_req),
    .read_addr     (reference_read_addr),
    .ref0_rdata    (mem_rdata[MEM_REF0]),
    .ref1_rdata    (mem_rdata[MEM_REF1]),
    .write_req     (reference_write_req),
    .write_addr    (reference_write_addr),
    .write_data    (reference_write_data),
    .ref_frame_err (ref_frame_err),
    .ref_stale     (ref_stale)
  );

  // Sweep sequencer
  cca_sequencer u_seq (
    .clk                  (clk_core),
    .rst_n                (rst_n),
    .cfg                  (cfg),
    .init_request         (init_request),
    .phase                (phase),
    .init_busy            (init_busy),
    .core_alive           (core_alive),
    .sweep_busy           (sweep_busy),
    .sweep_start          (sweep_start),
    .sweep_done           (sweep_done),
    .sweep_latency        (sweep_latency),
    .regr_written         (regr_written),
    .regr_coil            (regr_coil),
    .sample_enable        (sample_enable),
    .beat0_enable         (beat0_enable),
    .reference_enable     (reference_enable),
    .beat0_accept         (beat0_accept),
    .sweep_begin          (sweep_begin),
    .sweep_truncated      (sweep_truncated),
    .current_valid        (current_valid),
    .current_word         (current_word),
    .current_pop          (current_pop),
    .slot_valid           (slot_valid),
    .slot_coil            (slot_coil),
    .slot_current         (slot_current),
    .slot_arrived         (slot_arrived),
    .regressor_enable     (regressor_enable),
    .state_write          (state_write),
    .state_addr           (state_addr),
    .state_wdata          (state_wdata),
    .regressor_write      (regressor_write),
    .regressor_addr       (regressor_addr),
    .regressor_wdata      (regressor_wdata),
    .row_write            (row_write),
    .row_index            (row_index),
    .active_bank          (active_bank),
    .reference_busy       (reference_busy),
    .reference_read_req   (reference_read_req),
    .reference_read_addr  (reference_read_addr),
    .reference_write_req  (reference_write_req),
    .reference_write_addr (reference_write_addr),
    .reference_write_data (reference_write_data),
    .est_param_req        (est_param_req),
    .est_param_write      (est_param_write),
    .est_param_addr       (est_param_addr),
    .est_param_wdata      (est_param_wdata),
    .est_cov_req          (est_cov_req),
    .est_cov_write        (est_cov_write),
    .est_cov_addr         (est_cov_addr),
    .est_cov_wdata        (est_cov_wdata),
    .est_regr_req         (est_regr_req),
    .est_regr_addr        (est_regr_addr),
    .win_req              (win_req),
    .win_write            (win_write),
    .win_mem              (win_mem),
    .win_addr             (win_addr),
    .win_wdata            (win_wdata),
    .win_grant            (win_grant),
    .win_rvalid           (win_rvalid),
    .win_rdata            (win_rdata),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_rdata            (mem_rdata)
  );

  // Loop datapath
  cca_loop u_loop (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .test_en          (scan_en),
    .phase            (phase),
    .slot_valid       (slot_valid),
    .slot_coil        (slot_coil),
    .slot_current     (slot_current),
    .slot_arrived     (slot_arrived),
    .sweep_busy       (sweep_busy),
    .sweep_begin      (sweep_begin),
    .fresh            (fresh),
    .standby          (standby),
    .regressor_enable (regressor_enable),
    .hold_int         (hold_int),
    .vlim             (vlim),
    .vdt              (vdt),
    .dmax             (dmax),
    .peak             (peak),
    .recip            (recip),
    .recip_shift      (recip_shift),
    .interval_weight  (interval_weight),
    .interval_held    (interval_held),
    .active_bank      (active_bank),
    .state_rdata      (mem_rdata[MEM_LOOP]),
    .gain_rdata       (mem_rdata[MEM_GAIN]),
    .coupling_rdata   (mem_rdata[MEM_COUP]),
    .param_rdata      (mem_rdata[MEM_PARAM]),
    .ref0_rdata       (mem_rdata[MEM_REF0]),
    .ref1_rdata       (mem_rdata[MEM_REF1]),
    .state_write      (state_write),
    .state_addr       (state_addr),
    .state_wdata      (state_wdata),
    .regressor_write  (regressor_write),
    .regressor_addr   (regressor_addr),
    .regressor_wdata  (regressor_wdata),
    .row_write        (row_write),
    .row_index        (row_index),
    .row_duty         (row_duty)
  );

  // Estimator
  cca_estimator #(
    .ESTIMATOR_MULTIPLIERS (ESTIMATOR_MULTIPLIERS)
  ) u_est (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .cfg             (cfg),
    .phase           (phase),
    .sweep_start     (sweep_start),
    .init_busy       (init_busy),
    .regr_written    (regr_written),
    .regr_coil       (regr_coil),
    .est_param_req   (est_param_req),
    .est_param_write (est_param_write),
    .est_param_addr  (est_param_addr),
    .est_param_wdata (est_param_wdata),
    .est_cov_req     (est_cov_req),
    .est_cov_write   (est_cov_write),
    .est_cov_addr    (est_cov_addr),
    .est_cov_wdata   (est_cov_wdata),
    .est_regr_req    (est_regr_req),
    .est_regr_addr   (est_regr_addr),
    .param_rdata     (mem_rdata[MEM_PARAM]),
    .cov_rdata       (mem_rdata[MEM_COV]),
    .regr_rdata      (mem_rdata[MEM_REGR]),
    .est_busy        (est_busy),
    .est_overrun     (est_overrun),
    .est_pass_done   (est_pass_done),
    .est_coil_cycles (est_coil_cycles)
  );

  // PWM
  cca_pwm u_pwm (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .cfg             (cfg),
    .carrier_sync    (carrier_sync),
    .init_busy       (init_busy),
    .floor_hold      (floor_hold),
    .sweep_start     (sweep_start),
    .row_write       (row_write),
    .row_index       (row_index),
    .row_duty        (row_duty),
    .interval_weight (interval_weight),
    .interval_held   (interval_held),
    .gate_cmd        (gate_cmd)
  );

  // Hall pass-through
  cca_hall_pass u_hall (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .in_valid  (hall_in_valid),
    .in_data   (hall_in_data),
    .out_valid (hall_out_valid),
    .out_data  (hall_out_data)
  );

  // SRAMs
  cca_sram u_sram_cov (.clk(clk_core), .req(mem_req[MEM_COV]), .write(mem_write[MEM_COV]), .addr(mem_addr[MEM_COV]), .wdata(mem_wdata[MEM_COV]), .rdata(mem_rdata[MEM_COV]));
  cca_sram u_sram_param (.clk(clk_core), .req(mem_req[MEM_PARAM]), .write(mem_write[MEM_PARAM]), .addr(mem_addr[MEM_PARAM]), .wdata(mem_wdata[MEM_PARAM]), .rdata(mem_rdata[MEM_PARAM]));
  cca_sram u_sram_regr (.clk(clk_core), .req(mem_req[MEM_REGR]), .write(mem_write[MEM_REGR]), .addr(mem_addr[MEM_REGR]), .wdata(mem_wdata[MEM_REGR]), .rdata(mem_rdata[MEM_REGR]));
  cca_sram u_sram_loop (.clk(clk_core), .req(mem_req[MEM_LOOP]), .write(mem_write[MEM_LOOP]), .addr(mem_addr[MEM_LOOP]), .wdata(mem_wdata[MEM_LOOP]), .rdata(mem_rdata[MEM_LOOP]));
  cca_sram u_sram_gain (.clk(clk_core), .req(mem_req[MEM_GAIN]), .write(mem_write[MEM_GAIN]), .addr(mem_addr[MEM_GAIN]), .wdata(mem_wdata[MEM_GAIN]), .rdata(mem_rdata[MEM_GAIN]));
  cca_sram u_sram_coup (.clk(clk_core), .req(mem_req[MEM_COUP]), .write(mem_write[MEM_COUP]), .addr(mem_addr[MEM_COUP]), .wdata(mem_wdata[MEM_COUP]), .rdata(mem_rdata[MEM_COUP]));
  cca_sram u_sram_ref0 (.clk(clk_core), .req(mem_req[MEM_REF0]), .write(mem_write[MEM_REF0]), .addr(mem_addr[MEM_REF0]), .wdata(mem_wdata[MEM_REF0]), .rdata(mem_rdata[MEM_REF0]));
  cca_sram u_sram_ref1 (.clk(clk_core), .req(mem_req[MEM_REF1]), .write(mem_write[MEM_REF1]), .addr(mem_addr[MEM_REF1]), .wdata(mem_wdata[MEM_REF1]), .rdata(mem_rdata[MEM_REF1]));

  // Scan chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
