// APB slave and core bridge

module cca_apb (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [13:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic        pready,
  output logic [31:0] prdata,
  output logic        pslverr,
  output logic        irq,
  output logic        creq_valid,
  output logic        creq_write,
  output logic [13:0] creq_addr,
  output logic [31:0] creq_wdata,
  output logic        creq_strobe_ok,
  output logic        creq_cancel,
  input  logic        cresp_valid,
  input  logic [31:0] cresp_rdata,
  input  logic        cresp_error,
  input  logic        core_alive,
  input  logic        irq_core
);

  typedef enum logic [1:0] {
    ST_WAIT,
    ST_IDLE,
    ST_ACCESS
  } apb_state_t;

  // APB side

  apb_state_t  state;
  logic        request;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic        hold_strobe_ok;
  logic        ready_reg;
  logic        error_reg;
  logic [31:0] rdata_reg;

  logic        ack_sync;
  logic        idle_sync;
  logic        alive_sync;

  // core side

  logic        request_sync;
  logic        request_prev;
  logic        request_rise;
  logic        request_fall;
  logic        ack;
  logic        core_idle;
  logic [31:0] resp_rdata;
  logic        resp_error;

  // synchronizers into the APB domain
  cca_sync u_sync_ack (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  cca_sync u_sync_idle (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (core_idle),
    .sync_out (idle_sync)
  );

  cca_sync u_sync_alive (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (core_alive),
    .sync_out (alive_sync)
  );

  cca_sync u_sync_irq (
    .clk      (clk_apb),
    .rst_n    (rst_apb_n),
    .async_in (irq_core),
    .sync_out (irq)
  );

  // synchronizer into the core domain
  cca_sync u_sync_request (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // decode the APB bus
  logic bus_start;
  logic start_error;
  logic start_request;

  assign bus_start = psel && !(penable && ready_reg);
  assign start_error = bus_start && !alive_sync && state == ST_IDLE;
  assign start_request = bus_start && alive_sync && state == ST_IDLE;

  // step the handshake
  // The idle level reads low for two edges after reset, so the wait after
  // an APB reset also covers the synchronizers filling up.
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= ST_WAIT;
      request <= 1'b0;
    end else begin
      case (state)
        ST_WAIT: begin
          if (!ack_sync && idle_sync) begin
            state <= ST_IDLE;
          end
        end
        ST_IDLE: begin
          if (start_request) begin
            state <= ST_ACCESS;
            request <= 1'b1;
          end
        end
        ST_ACCESS: begin
          if (ack_sync || !alive_sync) begin
            state <= ST_WAIT;
            request <= 1'b0;
          end
        end
        default: begin
          state <= ST_WAIT;
          request <= 1'b0;
        end
      endcase
    end
  end

  // hold the transfer while the handshake is idle
  // No reset here, so a reset of either domain never changes a word that
  // the core may be copying.
  always_ff @(posedge clk_apb) begin
    if (start_request) begin
      hold_addr <= paddr;
      hold_wdata <= pwdata;
      hold_write <= pwrite;
      hold_strobe_ok <= (pstrb == 4'b1111);
    end
  end

  // answer the transfer
  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      rdata_reg <= '0;
    end else begin
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
      if (state == ST_ACCESS && ack_sync) begin
        ready_reg <= 1'b1;
        error_reg <= resp_error;
        rdata_reg <= resp_rdata;
      end else if ((state == ST_ACCESS && !alive_sync) || start_error) begin
        ready_reg <= 1'b1;
        error_reg <= 1'b1;
        rdata_reg <= '0;
      end
    end
  end

  assign pready = ready_reg;
  assign pslverr = error_reg;
  assign prdata = rdata_reg;

  // detect request edges
  assign request_rise = request_sync && !request_prev;
  assign request_fall = !request_sync && request_prev;

  // copy the held transfer on the request edge
  // A request that rises while the core is not alive is never copied, so an
  // access left over from before a core reset cannot land after it.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      request_prev <= 1'b0;
      creq_valid <= 1'b0;
      ack <= 1'b0;
      core_idle <= 1'b1;
    end else begin
      request_prev <= request_sync;
      creq_valid <= request_rise && core_alive;
      core_idle <= !request_sync && !ack;

      if (!request_sync) begin
        ack <= 1'b0;
      end else if (cresp_valid) begin
        ack <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (request_rise && core_alive) begin
      creq_write <= hold_write;
      creq_addr <= hold_addr;
      creq_wdata <= hold_wdata;
      creq_strobe_ok <= hold_strobe_ok;
    end
  end

  // capture the response before the acknowledge rises
  always_ff @(posedge clk_core) begin
    if (cresp_valid && request_sync) begin
      resp_rdata <= cresp_rdata;
      resp_error <= cresp_error;
    end
  end

  // drop a waiting access when the request falls unanswered
  // An answer that arrives after the fall finds the request low and is lost.
  assign creq_cancel = request_fall && !ack;

endmodule
