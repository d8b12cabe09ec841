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

  // Reduce three rows to two at each level, passing the rest through
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int N      = count_at(l);
    localparam int GROUPS = N / 3;
    localparam int M      = count_at(l + 1);

    logic [WIDTH-1:0] in_rows  [N];
    logic [WIDTH-1:0] out_rows [M];

    for (genvar i = 0; i < N; i++) begin : g_take
      if (l == 0) begin : g_first
        assign in_rows[i] = rows[i*WIDTH +: WIDTH];
      end else begin : g_next
        assign in_rows[i] = g_level[l-1].out_rows[i];
      end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] majority;
      assign majority        = (in_rows[3*g] & in_rows[3*g+1]) | (in_rows[3*g] & in_rows[3*g+2]) | (in_rows[3*g+1] & in_rows[3*g+2]);
      assign out_rows[2*g]   = in_rows[3*g] ^ in_rows[3*g+1] ^ in_rows[3*g+2];
      assign out_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar i = 3 * GROUPS; i < N; i++) begin : g_pass
      assign out_rows[2*GROUPS + i - 3*GROUPS] = in_rows[i];
    end
  end

  assign sum   = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
