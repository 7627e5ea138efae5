// Sample stream input

module cca_sample_input
  import cca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Stream
  input  logic        smp_valid,
  input  logic [63:0] smp_data,
  input  logic        smp_last,
  output logic        smp_ready,

  // Sequencer
  input  logic        stream_enable,
  input  logic        beat0_enable,
  output logic        beat0_accept,
  output logic        sweep_begin,
  output logic        sweep_truncated,
  output logic        current_valid,
  output logic [63:0] current_word,
  input  logic        current_pop,

  output logic        smp_frame_err
);

  logic [4:0]  beat;
  logic        discarding;
  logic [63:0] fifo [0:3];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic        accept;
  logic        push;

  // Accept beat 0 only when the previous sweep has drained
  assign smp_ready = stream_enable & (discarding | ((beat == 5'd0) ? beat0_enable : (count != 3'd4)));
  assign accept = smp_valid & smp_ready;
  assign beat0_accept = accept & ~discarding & (beat == 5'd0);
  assign push = accept & ~discarding & (beat != 5'd0);

  // Track the beat and the framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      discarding <= 1'b0;
      sweep_begin <= 1'b0;
      sweep_truncated <= 1'b0;
      smp_frame_err <= 1'b0;
    end else begin
      sweep_begin <= beat0_accept;
      smp_frame_err <= 1'b0;
      if (beat0_accept) begin
        sweep_truncated <= 1'b0;
      end
      if (accept) begin
        if (discarding) begin
          discarding <= ~smp_last;
        end else if (beat == 5'd16) begin
          beat <= '0;
          if (!smp_last) begin
            discarding <= 1'b1;
            smp_frame_err <= 1'b1;
          end
        end else if (smp_last) begin
          beat <= '0;
          sweep_truncated <= 1'b1;
          smp_frame_err <= 1'b1;
        end else begin
          beat <= beat + 5'd1;
        end
      end
    end
  end

  // Hold up to four beats of currents
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (current_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, current_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      fifo[write_pointer] <= smp_data;
    end
  end

  assign current_valid = (count != 3'd0);
  assign current_word = fifo[read_pointer];

endmodule
