// ---------------------------------------------------------------------------
// ddp_carry_save_tree.sv  Wallace reduction of partial products to two rows
// ---------------------------------------------------------------------------
module ddp_carry_save_tree #(
  parameter int WIDTH = 24,
  parameter int ROWS  = 9
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Every level turns each group of three rows into two and passes the rest.
  function automatic int rows_at_level(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_at_level(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level < LEVELS; level++) begin : tree
    localparam int IN_ROWS  = rows_at_level(level);
    localparam int OUT_ROWS = rows_at_level(level + 1);
    localparam int GROUPS   = IN_ROWS / 3;

    logic [WIDTH-1:0] current [IN_ROWS];
    logic [WIDTH-1:0] reduced [OUT_ROWS];

    if (level == 0) begin : first
      assign current = rows;
    end else begin : chained
      assign current = tree[level-1].reduced;
    end

    // full adders
    for (genvar group = 0; group < GROUPS; group++) begin : adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = current[3*group];
      assign b = current[3*group+1];
      assign c = current[3*group+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign reduced[2*group] = a ^ b ^ c;
      assign reduced[2*group+1] = {majority, 1'b0};
    end

    // rows left over
    for (genvar spare = 0; spare < IN_ROWS % 3; spare++) begin : pass
      assign reduced[2*GROUPS+spare] = current[3*GROUPS+spare];
    end
  end

  assign sum = tree[LEVELS-1].reduced[0];
  assign carry = tree[LEVELS-1].reduced[1];

endmodule
