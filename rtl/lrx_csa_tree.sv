// Carry-save reduction of three or more equal-width rows to a sum row and a carry row, modulo 2^WIDTH.
module lrx_csa_tree #(
  parameter int ROWS = 8,
  parameter int WIDTH = 34
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // LEVEL PLAN
  // Each level turns every group of three rows into two and passes the one or two rows left over.
  function automatic int rows_after(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(l);
    localparam int GROUPS = COUNT / 3;

    logic [COUNT*WIDTH-1:0]          level_in;
    logic [(COUNT-GROUPS)*WIDTH-1:0] level_out;

    if (l == 0) begin : g_first
      assign level_in = rows;
    end else begin : g_next
      assign level_in = g_level[l-1].level_out;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = level_in[WIDTH*(3*g) +: WIDTH];
      assign b = level_in[WIDTH*(3*g + 1) +: WIDTH];
      assign c = level_in[WIDTH*(3*g + 2) +: WIDTH];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign level_out[WIDTH*(2*g) +: WIDTH] = a ^ b ^ c;
      assign level_out[WIDTH*(2*g + 1) +: WIDTH] = {majority, 1'b0};
    end

    if (COUNT > 3 * GROUPS) begin : g_pass
      assign level_out[(COUNT-GROUPS)*WIDTH-1 : 2*GROUPS*WIDTH] = level_in[COUNT*WIDTH-1 : 3*GROUPS*WIDTH];
    end
  end

  assign sum = g_level[LEVELS-1].level_out[WIDTH-1:0];
  assign carry = g_level[LEVELS-1].level_out[2*WIDTH-1:WIDTH];

endmodule
