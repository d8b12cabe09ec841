// Row scaling multiplier

module eq_solver_scale (
  input  logic               clk,
  input  logic signed [47:0] value,
  input  logic [15:0]        multiplier,
  input  logic [4:0]         shift,
  output logic [44:0]        product,
  output logic signed [23:0] result
);

  localparam int WIDTH = 59;
  localparam int DIGITS = 9;

  // Limit the value to 42 bits before the product
  // Every multiplier of a substitution is at least 23,170 and every shift at most 29, so a value beyond 2^41 saturates the result either way.
  logic signed [41:0] limited;

  always_comb begin
    if (value > 48'sd2199023255551) begin
      limited = 42'sd2199023255551;
    end else if (value < -48'sd2199023255552) begin
      limited = -42'sd2199023255552;
    end else begin
      limited = value[41:0];
    end
  end

  // Radix-4 Booth rows of the unsigned multiplier times the value
  // Each row is stored as {~sign, magnitude bits} and owes -2^42 at its place, nine rows in all.
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-(64'd87381 << 42));

  logic [17:0]             digits;
  logic [DIGITS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]        fix;
  logic [2:0]              bits;
  logic                    one;
  logic                    two;
  logic                    neg;
  logic [42:0]             multiple;
  logic [42:0]             row;

  assign digits = {2'b00, multiplier};

  always_comb begin
    rows = '0;
    fix  = CORRECTION;
    for (int k = 0; k < DIGITS; k++) begin
      bits     = {digits[2*k+1], digits[2*k], (k == 0) ? 1'b0 : digits[2*k-1]};
      one      = bits[0] ^ bits[1];
      two      = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);
      neg      = bits[2];
      multiple = one ? {limited[41], limited} : (two ? {limited, 1'b0} : 43'd0);
      row      = multiple ^ {43{neg}};
      rows[k*WIDTH +: WIDTH] = rows[k*WIDTH +: WIDTH] | (WIDTH'({~row[42], row[41:0]}) << (2 * k));
      if (k < DIGITS - 1) begin
        rows[(k+1)*WIDTH + 2*k] = neg;
      end else begin
        fix[2*k] = neg;
      end
    end
  end

  logic [WIDTH-1:0] tree_sum;
  logic [WIDTH-1:0] tree_carry;

  eq_solver_tree #(
    .ROWS  (DIGITS + 1),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows  ({fix, rows}),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  logic [WIDTH-1:0] sum_q;
  logic [WIDTH-1:0] carry_q;

  always_ff @(posedge clk) begin
    sum_q   <= tree_sum;
    carry_q <= tree_carry;
  end

  // Sum with the rounding constant of the shift, which arrives one cycle after the value
  logic [WIDTH-1:0] rounding;
  logic [WIDTH-1:0] product_q;
  logic [4:0]       shift_q;

  always_comb begin
    rounding = '0;
    if (shift != 5'd0) begin
      rounding = WIDTH'(1) << (shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    product_q <= sum_q + carry_q + rounding;
    shift_q   <= shift;
  end

  assign product = product_q[44:0];

  // Shift and saturate to 24 bits
  logic signed [WIDTH-1:0] shifted;

  assign shifted = $signed(product_q) >>> shift_q;

  always_ff @(posedge clk) begin
    if (shifted > 59'sd8388607) begin
      result <= 24'sd8388607;
    end else if (shifted < -59'sd8388608) begin
      result <= -24'sd8388608;
    end else begin
      result <= shifted[23:0];
    end
  end

endmodule
