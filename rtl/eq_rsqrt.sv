// Reciprocal square root of the pivot

module eq_rsqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [16:0] pivot,
  output logic [15:0] root,
  output logic [2:0]  shift
);

  localparam int STAGES = 17;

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

  logic [STAGES-2:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-3:0], in_valid};
    end
  end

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

  logic [2:0]  k_q      [STAGES-1];
  logic [14:0] normal_q [14];

  always_ff @(posedge clk) begin
    k_q[0]      <= k_next;
    normal_q[0] <= normal_next;
    for (int s = 1; s < STAGES - 1; s++) begin
      k_q[s] <= k_q[s-1];
    end
    for (int s = 1; s < 14; s++) begin
      normal_q[s] <= normal_q[s-1];
    end
  end

  // Look up the seed and its square
  logic [9:0]  seed;
  logic [9:0]  seed_q   [4];
  logic [18:0] square_q;

  always_comb begin
    seed = 10'd0;
    for (int i = 0; i < 48; i++) begin
      if (normal_q[0][14:9] == 6'(i + 16)) begin
        seed = SEEDS[i*10 +: 10];
      end
    end
  end

  always_ff @(posedge clk) begin
    seed_q[0] <= seed;
    square_q  <= 19'(seed) * 19'(seed);
    for (int s = 1; s < 4; s++) begin
      seed_q[s] <= seed_q[s-1];
    end
  end

  // First step: z1 = p_n t0^2 in two halves
  logic [23:0] z1_low_q;
  logic [24:0] z1_high_q;
  logic [18:0] z1_top_q;

  always_ff @(posedge clk) begin
    z1_low_q  <= 24'(normal_q[1]) * 24'(square_q[8:0]);
    z1_high_q <= 25'(normal_q[1]) * 25'(square_q[18:9]);
  end

  always_ff @(posedge clk) begin
    z1_top_q <= 19'(((33'(z1_high_q) << 9) + 33'(z1_low_q)) >> 14);
  end

  // First step: u1 = t0 (3 2^18 - z1 / 2^14) / 2^13
  logic [19:0] u1_low_q;
  logic [18:0] u1_high_q;
  logic [15:0] u1_q [6];

  always_ff @(posedge clk) begin
    u1_low_q  <= 20'(seed_q[2]) * 20'(z1_top_q[9:0]);
    u1_high_q <= 19'(seed_q[2]) * 19'(z1_top_q[18:10]);
  end

  always_ff @(posedge clk) begin
    u1_q[0] <= 16'(((30'(seed_q[3]) * 30'd3 << 18) - ((30'(u1_high_q) << 10) + 30'(u1_low_q))) >> 13);
    for (int s = 1; s < 6; s++) begin
      u1_q[s] <= u1_q[s-1];
    end
  end

  // Second step: z2 = u1 p_n u1
  logic [23:0] m_low_q;
  logic [22:0] m_high_q;
  logic [29:0] m_q;
  logic [37:0] z2_low_q;
  logic [37:0] z2_high_q;
  logic [24:0] z2_top_q;

  always_ff @(posedge clk) begin
    m_low_q   <= 24'(u1_q[0]) * 24'(normal_q[5][7:0]);
    m_high_q  <= 23'(u1_q[0]) * 23'(normal_q[5][14:8]);
    m_q       <= 30'((30'(m_high_q) << 8) + 30'(m_low_q));
    z2_low_q  <= 38'(m_q) * 38'(u1_q[2][7:0]);
    z2_high_q <= 38'(m_q) * 38'(u1_q[2][15:8]);
    z2_top_q  <= 25'(((45'(z2_high_q) << 8) + 45'(z2_low_q)) >> 20);
  end

  // Second step: u2 = u1 (3 2^24 - z2 / 2^20) / 2^25
  logic [28:0] u2_low_q;
  logic [27:0] u2_high_q;
  logic [15:0] u2_q [4];

  always_ff @(posedge clk) begin
    u2_low_q  <= 29'(u1_q[4]) * 29'(z2_top_q[12:0]);
    u2_high_q <= 28'(u1_q[4]) * 28'(z2_top_q[24:13]);
    u2_q[0]   <= 16'(((42'(u1_q[5]) * 42'd3 << 24) - ((42'(u2_high_q) << 13) + 42'(u2_low_q))) >> 25);
    for (int s = 1; s < 4; s++) begin
      u2_q[s] <= u2_q[s-1];
    end
  end

  // Correction: compare u2^2 p_n and (u2 + 1)^2 p_n with 2^44
  logic [23:0] p1_low_q;
  logic [22:0] p1_high_q;
  logic [29:0] p1_q;
  logic [37:0] q_low_q;
  logic [37:0] q_high_q;
  logic [14:0] normal_last_q;
  logic [44:0] square_p_q;
  logic [30:0] step_q;
  logic [15:0] below_q;
  logic [15:0] above_q;
  logic [15:0] middle_q;
  logic [29:0] p1_hold_q;

  always_ff @(posedge clk) begin
    p1_hold_q     <= p1_q;
    p1_low_q      <= 24'(u2_q[0]) * 24'(normal_q[11][7:0]);
    p1_high_q     <= 23'(u2_q[0]) * 23'(normal_q[11][14:8]);
    p1_q          <= 30'((30'(p1_high_q) << 8) + 30'(p1_low_q));
    normal_last_q <= normal_q[13];
    q_low_q       <= 38'(p1_q) * 38'(u2_q[2][7:0]);
    q_high_q      <= 38'(p1_q) * 38'(u2_q[2][15:8]);
    square_p_q    <= 45'((45'(q_high_q) << 8) + 45'(q_low_q));
    step_q        <= 31'((31'(p1_hold_q) << 1) + 31'(normal_last_q));
    below_q       <= u2_q[3] - 16'd1;
    above_q       <= u2_q[3] + 16'd1;
    middle_q      <= u2_q[3];
  end

  localparam logic [45:0] LIMIT = 46'd1 << 44;

  // Hold the root until the next pivot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root  <= '0;
      shift <= '0;
    end else if (valid_q[STAGES-2]) begin
      if (46'(square_p_q) > LIMIT) begin
        root <= below_q;
      end else if (46'(square_p_q) + 46'(step_q) <= LIMIT) begin
        root <= above_q;
      end else begin
        root <= middle_q;
      end
      shift <= k_q[STAGES-2];
    end
  end

endmodule
