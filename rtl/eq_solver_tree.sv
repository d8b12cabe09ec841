// Carry-save adder tree

module eq_solver_tree #(
  parameter int ROWS  = 18,
  parameter int WIDTH = 48
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // Rows left after each level of full adders
  function automatic int count_at(input int level);
    int n;
    n = ROWS;
    for (int l = 0; l < level; l++) begin
      n = 2 * (n / 3) + n % 3;
    end
    return n;
  endfunction

  function automatic int level_count();
    int l;
    l = 0;
    while (count_at(l) > 2) begin
      l = l + 1;
    end
    return l;
  endfunction

  localparam int LEVELS = level_count();

  logic [WIDTH-1:0] stage [LEVELS+1][ROWS];

  for (genvar i = 0; i < ROWS; i++) begin : g_input
    assign stage[0][i] = rows[i*WIDTH +: WIDTH];
  end

  // Reduce three rows to two, passing the rest through
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N = count_at(l);
    localparam int GROUPS = N / 3;
    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;
      assign a        = stage[l][3*g];
      assign b        = stage[l][3*g+1];
      assign c        = stage[l][3*g+2];
      assign majority = (a & b) | (a & c) | (b & c);
      assign stage[l+1][2*g]   = a ^ b ^ c;
      assign stage[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end
    for (genvar i = 3 * GROUPS; i < N; i++) begin : g_pass
      assign stage[l+1][2*GROUPS + i - 3*GROUPS] = stage[l][i];
    end
    for (genvar i = 2 * GROUPS + N - 3 * GROUPS; i < ROWS; i++) begin : g_unused
      assign stage[l+1][i] = '0;
    end
  end

  assign sum   = stage[LEVELS][0];
  assign carry = stage[LEVELS][1];

endmodule
