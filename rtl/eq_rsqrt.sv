// Reciprocal square root of the pivot

module eq_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [16:0] pivot,

  output logic        busy,
  output logic [29:0] factor_a,
  output logic [15:0] factor_b,
  input  logic [44:0] product,

  output logic [15:0] root,
  output logic [2:0]  shift
);

  // The steps run on the row scaling multiplier, whose product follows its factors by two cycles. The seed comes from a table, two Newton steps u' = u (3 - p_n u^2) / 2 follow, and the last result is corrected by one in either direction against u^2 p_n <= 2^44.

  // Seed from the midpoint of each 512-wide interval of the normalized pivot
  function automatic int isqrt(input longint value);
    longint result;
    result = 0;
    for (int b = 31; b >= 0; b--) begin
      if ((result + (64'd1 << b)) * (result + (64'd1 << b)) <= value) begin
        result = result + (64'd1 << b);
      end
    end
    return int'(result);
  endfunction

  function automatic logic [48*10-1:0] seed_table();
    logic [48*10-1:0] result;
    longint           middle;
    for (int i = 0; i < 48; i++) begin
      middle             = longint'(i) * 64'd512 + 64'd8448;
      result[i*10 +: 10] = 10'(isqrt((64'd1 << 32) / middle));
    end
    return result;
  endfunction

  localparam logic [48*10-1:0] SEEDS = seed_table();
  localparam logic [45:0]      LIMIT = 46'd1 << 44;
  localparam int               STEPS = 19;

  // Normalize to 2^13 <= p_n <= 2^15
  // A pivot of 2^15 takes the root of 2^15 - 1, which is the same integer.
  logic [2:0]  k_next;
  logic [14:0] normal_next;
  logic [15:0] shifted;

  always_comb begin
    k_next = 3'd0;
    for (int s = 1; s <= 7; s++) begin
      if (pivot < (17'd1 << (15 - 2 * s))) begin
        k_next = 3'(s);
      end
    end
    shifted     = 16'(pivot << (2 * k_next));
    normal_next = shifted[15] ? 15'h7FFF : shifted[14:0];
  end

  // Step counter
  logic [4:0]  step_q;
  logic [2:0]  k_q;
  logic [14:0] normal_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q   <= '0;
      k_q      <= '0;
      normal_q <= '0;
    end else begin
      if (in_valid) begin
        step_q   <= 5'd1;
        k_q      <= k_next;
        normal_q <= normal_next;
      end else if (step_q != 5'd0) begin
        step_q <= (step_q == 5'(STEPS - 1)) ? 5'd0 : step_q + 5'd1;
      end
    end
  end

  assign busy = step_q != 5'd0;

  // Seed and its square
  logic [9:0]  seed;
  logic [9:0]  seed_q;
  logic [18:0] square_q;

  always_comb begin
    seed = 10'd0;
    for (int i = 0; i < 48; i++) begin
      if (normal_q[14:9] == 6'(i + 16)) begin
        seed = SEEDS[i*10 +: 10];
      end
    end
  end

  // Intermediate results
  logic [15:0] u1_q;
  logic [15:0] u2_q;
  logic [29:0] p1_q;

  always_ff @(posedge clk) begin
    if (step_q == 5'd1) begin
      seed_q   <= seed;
      square_q <= 19'(seed) * 19'(seed);
    end
    if (step_q == 5'd6) begin
      u1_q <= 16'((((30'(seed_q) * 30'd3) << 18) - 30'(product)) >> 13);
    end
    if (step_q == 5'd13) begin
      u2_q <= 16'((((42'(u1_q) * 42'd3) << 24) - 42'(product)) >> 25);
    end
    if (step_q == 5'd16) begin
      p1_q <= product[29:0];
    end
  end

  // Factors of each step
  // z1 = p_n t0^2, t0 z1 / 2^14, m = u1 p_n, z2 = m u1, u1 z2 / 2^20, P1 = u2 p_n, q = P1 u2
  always_comb begin
    factor_a = '0;
    factor_b = '0;
    case (step_q)
      5'd2: begin
        factor_a = 30'(square_q);
        factor_b = 16'(normal_q);
      end
      5'd4: begin
        factor_a = 30'(product[32:14]);
        factor_b = 16'(seed_q);
      end
      5'd7: begin
        factor_a = 30'(normal_q);
        factor_b = u1_q;
      end
      5'd9: begin
        factor_a = product[29:0];
        factor_b = u1_q;
      end
      5'd11: begin
        factor_a = 30'(product[44:20]);
        factor_b = u1_q;
      end
      5'd14: begin
        factor_a = 30'(normal_q);
        factor_b = u2_q;
      end
      5'd16: begin
        factor_a = product[29:0];
        factor_b = u2_q;
      end
      default: begin
      end
    endcase
  end

  // Correct by one and hold the root until the next pivot
  logic [45:0] square_p;
  logic [45:0] step_p;

  assign square_p = 46'(product[44:0]);
  assign step_p   = 46'({p1_q, 1'b0}) + 46'(normal_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root  <= '0;
      shift <= '0;
    end else if (step_q == 5'd18) begin
      if (square_p > LIMIT) begin
        root <= u2_q - 16'd1;
      end else if (square_p + step_p <= LIMIT) begin
        root <= u2_q + 16'd1;
      end else begin
        root <= u2_q;
      end
      shift <= k_q;
    end
  end

endmodule
