// Estimator prefix adder

module cca_est_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  // Keep every level of the tree. Area recovery in mapping otherwise folds the
  // tree back into a ripple carry that misses the clock period.
  (* keep *) logic [WIDTH-1:0] group_generate [LEVELS+1];
  (* keep *) logic [WIDTH-1:0] group_propagate [LEVELS];
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH:0]   carry;

  // form bit generate and propagate, with the carry input folded into bit 0
  assign half_sum = a ^ b;
  assign group_propagate[0] = half_sum;
  assign group_generate[0][0] = (a[0] & b[0]) | (half_sum[0] & carry_in);
  if (WIDTH > 1) begin : g_upper
    assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  end

  // combine groups in a Sklansky tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int SPAN = 1 << (level - 1);
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (((bit_index / SPAN) % 2) == 1) begin : g_merge
        localparam int SOURCE = (bit_index / SPAN) * SPAN - 1;
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index]
            | (group_propagate[level-1][bit_index] & group_generate[level-1][SOURCE]);
        if (level < LEVELS) begin : g_propagate
          assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index]
              & group_propagate[level-1][SOURCE];
        end
      end else begin : g_pass
        assign group_generate[level][bit_index] = group_generate[level-1][bit_index];
        if (level < LEVELS) begin : g_propagate
          assign group_propagate[level][bit_index] = group_propagate[level-1][bit_index];
        end
      end
    end
  end

  // form the sum
  assign carry[0] = carry_in;
  assign carry[WIDTH:1] = group_generate[LEVELS];
  assign sum = half_sum ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
