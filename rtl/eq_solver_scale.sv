// Row scaling by the reciprocal square root

module eq_solver_scale (
  input  logic               clk,
  input  logic signed [47:0] value,
  input  logic [15:0]        multiplier,
  input  logic [4:0]         shift,
  output logic signed [23:0] result
);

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

  // Product in two halves of the multiplier
  logic signed [50:0] low_q;
  logic signed [50:0] high_q;

  always_ff @(posedge clk) begin
    low_q  <= 51'(limited) * $signed({43'd0, multiplier[7:0]});
    high_q <= 51'(limited) * $signed({43'd0, multiplier[15:8]});
  end

  // Sum with the rounding constant of the shift, which arrives one cycle after the value
  logic signed [58:0] rounding;
  logic signed [58:0] sum_q;
  logic [4:0]         shift_q;

  always_comb begin
    rounding = '0;
    if (shift != 5'd0) begin
      rounding = 59'sd1 <<< (shift - 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    sum_q   <= (59'(high_q) <<< 8) + 59'(low_q) + rounding;
    shift_q <= shift;
  end

  // Shift and saturate to 24 bits
  logic signed [58:0] shifted;

  assign shifted = sum_q >>> shift_q;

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
