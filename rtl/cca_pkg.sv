// Akita-CCA shared types

package cca_pkg;

  localparam int COILS = 64;
  localparam int ROWS = 8;

  // SRAM select codes of the memory windows
  localparam logic [2:0] MEM_GAIN = 3'd0;
  localparam logic [2:0] MEM_COUP = 3'd1;
  localparam logic [2:0] MEM_PARAM = 3'd2;
  localparam logic [2:0] MEM_COV = 3'd3;
  localparam logic [2:0] MEM_LOOP = 3'd4;
  localparam logic [2:0] MEM_REGR = 3'd5;
  localparam logic [2:0] MEM_REF0 = 3'd6;
  localparam logic [2:0] MEM_REF1 = 3'd7;

  typedef struct packed {
    logic pwm_en;
    logic est_en;
    logic [15:0] vlimit;
    logic [14:0] dmax;
    logic [15:0] vdt;
    logic [15:0] vbus_floor;
    logic [11:0] pwm_peak;
    logic [7:0] pwm_deadtime;
    logic [7:0] w_tick;
    logic [7:0][12:0] group_offset;
    logic carrier_write;
    logic deadtime_write;
    logic [23:0] est_lambda;
    logic [23:0] est_inv_lambda;
    logic [15:0] est_exc_th;
    logic [22:0] est_p_ceil;
    logic [22:0] est_p_init;
    logic [23:0] r_nom;
    logic [23:0] l_nom;
  } cca_config_t;

endpackage
