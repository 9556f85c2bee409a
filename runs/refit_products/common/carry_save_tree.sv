// Carry-save reduction of rows
module carry_save_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Rows left after a level of 3:2 counters
  function automatic int rows_after(input int count, input int levels);
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // Levels until two rows are left
  function automatic int level_count(input int count);
    int levels;
    levels = 0;
    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  wire [WIDTH-1:0] level_rows [LEVELS+1][ROWS];

  for (genvar r = 0; r < ROWS; r++) begin : g_input
    assign level_rows[0][r] = rows[r*WIDTH +: WIDTH];
  end

  // Reduce each group of three rows to a sum and a carry row
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = 2 * GROUPS + COUNT % 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      wire [WIDTH-1:0] a = level_rows[level][3*g];
      wire [WIDTH-1:0] b = level_rows[level][3*g+1];
      wire [WIDTH-1:0] c = level_rows[level][3*g+2];

      assign level_rows[level+1][2*g] = a ^ b ^ c;
      assign level_rows[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[level+1][r - GROUPS] = level_rows[level][r];
    end

    for (genvar r = NEXT; r < ROWS; r++) begin : g_unused
      assign level_rows[level+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = ROWS > 1 ? level_rows[LEVELS][1] : '0;

endmodule
