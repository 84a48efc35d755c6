// Wallace tree of 3:2 compressors, INPUTS rows down to OUTPUTS rows
module carry_save_tree #(
  parameter int INPUTS  = 3,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 8
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] reduced
);

  function automatic int rows_after(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(input int level);
    int count;
    count = INPUTS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = INPUTS;
    levels = 0;
    while (count > OUTPUTS) begin
      count = rows_after(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;

    logic [WIDTH-1:0] current [COUNT];
    logic [WIDTH-1:0] next [rows_after(COUNT)];

    if (l == 0) begin : g_first
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign current[r] = rows[r];
      end
    end else begin : g_later
      for (genvar r = 0; r < COUNT; r++) begin : g_row
        assign current[r] = g_level[l-1].next[r];
      end
    end

    // full adders on each group of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;
      assign a = current[3*g];
      assign b = current[3*g+1];
      assign c = current[3*g+2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
      assign next[2*g] = a ^ b ^ c;
      assign next[2*g+1] = {majority, 1'b0};
    end

    // leftover rows pass down
    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign next[2*GROUPS+r] = current[3*GROUPS+r];
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : g_output
    if (LEVELS == 0) begin : g_direct
      assign reduced[r] = rows[r];
    end else begin : g_reduced
      assign reduced[r] = g_level[LEVELS-1].next[r];
    end
  end

endmodule
