// Reference stream input and bank control

module cca_reference_input
  import cca_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Stream
  input  logic              ref_valid,
  input  logic [63:0]       ref_data,
  input  logic              ref_last,
  output logic              ref_ready,

  // Sequencer
  input  logic              stream_enable,
  input  logic              init_busy,
  input  logic              sweep_busy,
  input  logic              beat0_accept,
  output logic              busy,

  // Banks
  output logic              active_bank,
  output logic              fresh,
  output logic [7:0][15:0]  standby,
  output logic              read_req,
  output logic [5:0]        read_addr,
  input  logic [63:0]       ref0_rdata,
  input  logic [63:0]       ref1_rdata,
  output logic              write_req,
  output logic [5:0]        write_addr,
  output logic [63:0]       write_data,

  output logic              ref_frame_err,
  output logic              ref_stale
);

  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_FILLING = 2'd1;
  localparam logic [1:0] FILL_COMPLETE = 2'd2;

  logic [1:0]  fill_state;
  logic [2:0]  settle;
  logic [5:0]  beat;
  logic        discarding;
  logic        clearing;
  logic [5:0]  clear_addr;
  logic        accept;
  logic        take;
  logic        final_beat;
  logic        swap;
  logic [4:1]  stage_valid;
  logic [5:0]  stage_coil [1:4];
  logic [15:0] stage_reference [1:4];
  logic [15:0] stage_feedforward [1:4];
  logic [63:0] active_rdata;
  logic signed [16:0] change_wide;
  logic [15:0] change;
  logic        change_valid;
  logic [5:0]  change_coil;
  logic [15:0] change_value;
  logic [15:0] change_reference;
  logic [15:0] change_feedforward;

  // Take beats while a bank is free to fill and no sweep reads the active bank
  assign ref_ready = stream_enable & ~sweep_busy & ~clearing & (fill_state != FILL_COMPLETE);
  assign accept = ref_valid & ref_ready;
  assign take = accept & ~discarding;
  assign final_beat = ref_last | (beat == 6'd63);

  // Swap at beat 0 only for a set completed five or more cycles earlier
  assign swap = beat0_accept & (fill_state == FILL_COMPLETE) & (settle == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_state <= FILL_EMPTY;
      settle <= '0;
      beat <= '0;
      discarding <= 1'b0;
      active_bank <= 1'b0;
      fresh <= 1'b0;
      clearing <= 1'b0;
      clear_addr <= '0;
      ref_frame_err <= 1'b0;
      ref_stale <= 1'b0;
    end else if (init_busy) begin
      fill_state <= FILL_EMPTY;
      settle <= '0;
      beat <= '0;
      discarding <= 1'b0;
      active_bank <= 1'b0;
      fresh <= 1'b0;
      clearing <= 1'b0;
      clear_addr <= '0;
      ref_frame_err <= 1'b0;
      ref_stale <= 1'b0;
    end else begin
      ref_frame_err <= 1'b0;
      ref_stale <= beat0_accept & ~swap;

      // Count the beats of the set
      if (accept && discarding) begin
        discarding <= ~ref_last;
      end else if (take) begin
        beat <= final_beat ? 6'd0 : beat + 6'd1;
        ref_frame_err <= (ref_last != (beat == 6'd63));
        discarding <= (beat == 6'd63) & ~ref_last;
      end

      // Advance the fill bank state
      if (take) begin
        fill_state <= final_beat ? FILL_COMPLETE : FILL_FILLING;
        settle <= '0;
      end else if (swap) begin
        fill_state <= FILL_EMPTY;
      end else if (settle != 3'd4) begin
        settle <= settle + 3'd1;
      end

      // Swap the banks and clear the new fill bank during the sweep
      if (beat0_accept) begin
        fresh <= swap;
      end
      if (swap) begin
        active_bank <= ~active_bank;
        clearing <= 1'b1;
        clear_addr <= '0;
      end else if (clearing) begin
        clear_addr <= clear_addr + 6'd1;
        clearing <= (clear_addr != 6'd63);
      end
    end
  end

  // Read the active bank for the change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], take};
    end
  end

  always_ff @(posedge clk) begin
    stage_coil[1] <= beat;
    stage_reference[1] <= ref_data[15:0];
    stage_feedforward[1] <= ref_data[31:16];
    for (int s = 2; s <= 4; s++) begin
      stage_coil[s] <= stage_coil[s-1];
      stage_reference[s] <= stage_reference[s-1];
      stage_feedforward[s] <= stage_feedforward[s-1];
    end
  end

  assign read_req = stage_valid[1];
  assign read_addr = stage_coil[1];

  // Form the change against the active bank
  assign active_rdata = active_bank ? ref1_rdata : ref0_rdata;
  assign change_wide = $signed({stage_reference[4][15], stage_reference[4]}) - $signed({active_rdata[15], active_rdata[15:0]});
  assign change = (change_wide > 17'sd32767) ? 16'h7fff : (change_wide < -17'sd32768) ? 16'h8000 : change_wide[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= stage_valid[4] & ~init_busy;
    end
  end

  always_ff @(posedge clk) begin
    change_coil <= stage_coil[4];
    change_value <= change;
    change_reference <= stage_reference[4];
    change_feedforward <= stage_feedforward[4];
  end

  // Keep the changes of coils 0 to 7 for the coupling window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      standby <= '0;
    end else if (init_busy) begin
      standby <= '0;
    end else if (stage_valid[4] && stage_coil[4] == 6'd0) begin
      standby <= {112'd0, change};
    end else if (stage_valid[4] && stage_coil[4] < 6'd8) begin
      standby[stage_coil[4][2:0]] <= change;
    end
  end

  // Write the fill bank, or clear it after a swap
  assign write_req = change_valid | clearing;
  assign write_addr = clearing ? clear_addr : change_coil;
  assign write_data = clearing ? 64'd0 : {16'd0, change_value, change_feedforward, change_reference};

  assign busy = (|stage_valid) | change_valid;

endmodule
