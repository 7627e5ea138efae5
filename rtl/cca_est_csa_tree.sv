// Estimator carry-save tree

module cca_est_csa_tree #(
  parameter int ROWS = 14,
  parameter int WIDTH = 57
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // count the rows left after each level of 3:2 compression
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = (count / 3) * 2 + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS-1:0][WIDTH-1:0] stage;

  assign stage[0] = rows;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = rows_after(level);
    localparam int GROUPS = INPUTS / 3;
    localparam int REST = INPUTS % 3;
    localparam int OUTPUTS = 2 * GROUPS + REST;

    // compress each group of three rows into a sum and a carry row
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      assign first = stage[level][3*group];
      assign second = stage[level][3*group+1];
      assign third = stage[level][3*group+2];
      assign stage[level+1][2*group] = first ^ second ^ third;
      assign stage[level+1][2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    // pass the remaining rows
    for (genvar row = 0; row < REST; row++) begin : g_rest
      assign stage[level+1][2*GROUPS+row] = stage[level][3*GROUPS+row];
    end

    // tie off the unused slots
    for (genvar row = OUTPUTS; row < ROWS; row++) begin : g_unused
      assign stage[level+1][row] = '0;
    end
  end

  assign sum = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
