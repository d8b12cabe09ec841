// Channel estimator

module eq_estimator (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          sample_valid,
  input  logic [23:0]   sample,
  input  logic          sample_first,
  input  logic          packet_close,

  input  logic [3:0]    cfg_periods,
  input  logic [511:0]  cfg_sequence,

  output logic          result_valid,
  output logic          result_new,

  output logic          estimate_ready,
  output logic [1023:0] estimate_g,
  output logic [4:0]    estimate_exponent,
  output logic [35:0]   estimate_noise,
  input  logic          estimate_take,
  output logic          estimate_held
);

  localparam int PERIOD = 32;
  localparam int LAGS   = 16;

  // Track the packet's preamble
  logic       open_q;
  logic       close_owed_q;
  logic       collecting_q;
  logic [3:0] periods_q;
  logic [8:0] index_q;

  logic       close_event;
  logic       first;
  logic       current_sample;
  logic       completion;
  logic       cut_short;
  logic       take_new;
  logic [3:0] period;
  logic       collect;
  logic       period_one;

  assign close_event    = packet_close & ~close_owed_q;
  assign first          = sample_valid & sample_first;
  assign current_sample = sample_valid & ~sample_first & collecting_q;
  assign period         = index_q[8:5];
  assign completion     = current_sample & (index_q == {periods_q - 4'd1, 5'b11111});
  assign cut_short      = collecting_q & ~completion & (close_event | first);
  assign collect        = current_sample & (period != 4'd0);
  assign period_one     = period == 4'd1;

  // A close that arrives after the next packet's first sample belongs to the
  // packet that the first sample already ended, so it is skipped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q       <= 1'b0;
      close_owed_q <= 1'b0;
      collecting_q <= 1'b0;
      periods_q    <= 4'd3;
      index_q      <= 9'd0;
    end else begin
      if (first) begin
        open_q <= 1'b1;
      end else if (close_event) begin
        open_q <= 1'b0;
      end

      if (first && open_q && !close_event) begin
        close_owed_q <= 1'b1;
      end else if (packet_close) begin
        close_owed_q <= 1'b0;
      end

      if (first) begin
        collecting_q <= 1'b1;
      end else if (completion || cut_short) begin
        collecting_q <= 1'b0;
      end

      if (first) begin
        periods_q <= (cfg_periods < 4'd3) ? 4'd3 : cfg_periods;
        index_q   <= 9'd1;
      end else if (current_sample) begin
        index_q <= index_q + 9'd1;
      end
    end
  end

  assign result_valid = completion | cut_short;
  assign result_new   = take_new;

  // Hold one result
  logic       busy_q;
  logic       ready_q;
  logic       corr_q;
  logic [8:0] corr_count_q;
  logic [4:0] lag_count_q;
  logic       norm_q;
  logic [3:0] norm_count_q;
  logic       exponent_step_q;
  logic [2:0] capture_q;

  logic       h_write_q;
  logic       pass_zero;

  assign take_new  = completion & ~busy_q;
  assign pass_zero = corr_q & (corr_count_q[8:5] == 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q          <= 1'b0;
      ready_q         <= 1'b0;
      corr_q          <= 1'b0;
      corr_count_q    <= 9'd0;
      lag_count_q     <= 5'd0;
      norm_q          <= 1'b0;
      norm_count_q    <= 4'd0;
      exponent_step_q <= 1'b0;
      capture_q       <= 3'd0;
    end else begin
      capture_q <= {capture_q[1:0], take_new};

      if (take_new) begin
        busy_q <= 1'b1;
      end else if (estimate_take && ready_q) begin
        busy_q <= 1'b0;
      end

      if (take_new) begin
        corr_q       <= 1'b1;
        corr_count_q <= 9'd0;
      end else if (corr_q) begin
        corr_count_q <= corr_count_q + 9'd1;
        if (corr_count_q == 9'd511) begin
          corr_q <= 1'b0;
        end
      end

      if (take_new) begin
        lag_count_q <= 5'd0;
      end else if (h_write_q) begin
        lag_count_q <= lag_count_q + 5'd1;
      end

      exponent_step_q <= h_write_q & (lag_count_q == 5'(LAGS - 1));

      if (exponent_step_q) begin
        norm_q       <= 1'b1;
        norm_count_q <= 4'd0;
      end else if (norm_q) begin
        norm_count_q <= norm_count_q + 4'd1;
        if (norm_count_q == 4'(LAGS - 1)) begin
          norm_q <= 1'b0;
        end
      end

      if (norm_q && (norm_count_q == 4'(LAGS - 1))) begin
        ready_q <= 1'b1;
      end else if (estimate_take) begin
        ready_q <= 1'b0;
      end
    end
  end

  assign estimate_ready = ready_q;
  assign estimate_held  = busy_q;

  // Sum the periods and keep the last one
  logic        sum_clk;
  logic        previous_clk;
  logic [31:0] sum_q [PERIOD];
  logic [23:0] previous_q [PERIOD];
  logic [15:0] sample_re;
  logic [15:0] sample_im;

  assign sample_re = {{4{sample[11]}}, sample[11:0]};
  assign sample_im = {{4{sample[23]}}, sample[23:12]};

  eq_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (collect | pass_zero),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  eq_clock_gate u_previous_gate (
    .clk       (clk),
    .enable    (collect),
    .test_mode (test_mode),
    .gated_clk (previous_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int k = 0; k < PERIOD - 1; k++) begin
      sum_q[k] <= sum_q[k+1];
    end
    if (pass_zero) begin
      sum_q[PERIOD-1] <= sum_q[0];
    end else if (period_one) begin
      sum_q[PERIOD-1] <= {sample_im, sample_re};
    end else begin
      sum_q[PERIOD-1][15:0]  <= sum_q[0][15:0] + sample_re;
      sum_q[PERIOD-1][31:16] <= sum_q[0][31:16] + sample_im;
    end
  end

  always_ff @(posedge previous_clk) begin
    for (int k = 0; k < PERIOD - 1; k++) begin
      previous_q[k] <= previous_q[k+1];
    end
    previous_q[PERIOD-1] <= sample;
  end

  // Sum the noise
  logic        noise_valid_a_q;
  logic        noise_valid_b_q;
  logic        noise_init_a_q;
  logic        noise_init_b_q;
  logic [12:0] difference_re_q;
  logic [12:0] difference_im_q;
  logic [25:0] square_re_q;
  logic [25:0] square_im_q;
  logic [35:0] noise_sum_q;
  logic [35:0] noise_held_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid_a_q <= 1'b0;
      noise_valid_b_q <= 1'b0;
    end else begin
      noise_valid_a_q <= collect & (period >= 4'd2);
      noise_valid_b_q <= noise_valid_a_q;
    end
  end

  always_ff @(posedge clk) begin
    noise_init_a_q  <= (period == 4'd2) & (index_q[4:0] == 5'd0);
    noise_init_b_q  <= noise_init_a_q;
    difference_re_q <= {sample[11], sample[11:0]} - {previous_q[0][11], previous_q[0][11:0]};
    difference_im_q <= {sample[23], sample[23:12]} - {previous_q[0][23], previous_q[0][23:12]};
    square_re_q     <= 26'($signed(difference_re_q) * $signed(difference_re_q));
    square_im_q     <= 26'($signed(difference_im_q) * $signed(difference_im_q));
    if (noise_valid_b_q) begin
      if (noise_init_b_q) begin
        noise_sum_q <= 36'(square_re_q) + 36'(square_im_q);
      end else begin
        noise_sum_q <= noise_sum_q + 36'(square_re_q) + 36'(square_im_q);
      end
    end
    if (capture_q[2]) begin
      noise_held_q <= noise_sum_q;
    end
  end

  assign estimate_noise = noise_held_q;

  // Feed the correlation. Pass j forms lags j and j + 16, reading the period
  // sums as they rotate and the sequence at (i - j) mod 32.
  logic        work_clk;
  logic        operand_clk;
  logic        accumulate_clk;
  logic [31:0] work_q [PERIOD];
  logic [4:0]  sequence_index;
  logic [15:0] coefficient;

  logic        op_valid_q;
  logic        op_first_q;
  logic        op_last_q;
  logic [15:0] op_q_q;
  logic [31:0] op_a_q;
  logic [31:0] op_b_q;

  logic        m1_valid_q;
  logic        m1_first_q;
  logic        m1_last_q;
  logic        m2_valid_q;
  logic        m2_first_q;
  logic        m2_last_q;

  eq_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (corr_q),
    .test_mode (test_mode),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    for (int k = 0; k < PERIOD - 1; k++) begin
      work_q[k] <= work_q[k+1];
    end
    if (pass_zero) begin
      work_q[PERIOD-1] <= sum_q[0];
    end else begin
      work_q[PERIOD-1] <= work_q[0];
    end
  end

  assign sequence_index = corr_count_q[4:0] - {1'b0, corr_count_q[8:5]};
  assign coefficient    = cfg_sequence[sequence_index*16 +: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
      m1_valid_q <= 1'b0;
      m2_valid_q <= 1'b0;
      h_write_q  <= 1'b0;
    end else begin
      op_valid_q <= corr_q;
      m1_valid_q <= op_valid_q;
      m2_valid_q <= m1_valid_q;
      h_write_q  <= m2_valid_q & m2_last_q;
    end
  end

  always_ff @(posedge clk) begin
    op_first_q <= corr_count_q[4:0] == 5'd0;
    op_last_q  <= corr_count_q[4:0] == 5'd31;
    m1_first_q <= op_first_q;
    m1_last_q  <= op_last_q;
    m2_first_q <= m1_first_q;
    m2_last_q  <= m1_last_q;
  end

  eq_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (corr_q | op_valid_q | m1_valid_q),
    .test_mode (test_mode),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    op_q_q <= coefficient;
    if (pass_zero) begin
      op_a_q <= sum_q[0];
      op_b_q <= sum_q[LAGS];
    end else begin
      op_a_q <= work_q[0];
      op_b_q <= work_q[LAGS];
    end
  end

  // Multiply by conj(q)
  logic signed [7:0]  q_re;
  logic signed [7:0]  q_im;
  logic signed [23:0] product_q [8];
  logic signed [24:0] term_re_a_q;
  logic signed [24:0] term_im_a_q;
  logic signed [24:0] term_re_b_q;
  logic signed [24:0] term_im_b_q;

  assign q_re = op_q_q[7:0];
  assign q_im = op_q_q[15:8];

  always_ff @(posedge operand_clk) begin
    product_q[0] <= q_re * $signed(op_a_q[15:0]);
    product_q[1] <= q_im * $signed(op_a_q[31:16]);
    product_q[2] <= q_re * $signed(op_a_q[31:16]);
    product_q[3] <= q_im * $signed(op_a_q[15:0]);
    product_q[4] <= q_re * $signed(op_b_q[15:0]);
    product_q[5] <= q_im * $signed(op_b_q[31:16]);
    product_q[6] <= q_re * $signed(op_b_q[31:16]);
    product_q[7] <= q_im * $signed(op_b_q[15:0]);
    term_re_a_q  <= 25'(product_q[0]) + 25'(product_q[1]);
    term_im_a_q  <= 25'(product_q[2]) - 25'(product_q[3]);
    term_re_b_q  <= 25'(product_q[4]) + 25'(product_q[5]);
    term_im_b_q  <= 25'(product_q[6]) - 25'(product_q[7]);
  end

  // Accumulate each lag
  logic signed [28:0] lag_re_a_q;
  logic signed [28:0] lag_im_a_q;
  logic signed [28:0] lag_re_b_q;
  logic signed [28:0] lag_im_b_q;

  eq_clock_gate u_accumulate_gate (
    .clk       (clk),
    .enable    (m2_valid_q),
    .test_mode (test_mode),
    .gated_clk (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (m2_first_q) begin
      lag_re_a_q <= 29'(term_re_a_q);
      lag_im_a_q <= 29'(term_im_a_q);
      lag_re_b_q <= 29'(term_re_b_q);
      lag_im_b_q <= 29'(term_im_b_q);
    end else begin
      lag_re_a_q <= lag_re_a_q + 29'(term_re_a_q);
      lag_im_a_q <= lag_im_a_q + 29'(term_im_a_q);
      lag_re_b_q <= lag_re_b_q + 29'(term_re_b_q);
      lag_im_b_q <= lag_im_b_q + 29'(term_im_b_q);
    end
  end

  // Find the exponent from the largest part
  logic [27:0] magnitude_q;
  logic [27:0] magnitude_next;
  logic [4:0]  length;
  logic [4:0]  exponent_q;

  function automatic logic [27:0] magnitude(input logic [28:0] value);
    logic [28:0] negated;
    negated = -value;
    return value[28] ? negated[27:0] : value[27:0];
  endfunction

  assign magnitude_next = magnitude_q
                        | magnitude(lag_re_a_q) | magnitude(lag_im_a_q)
                        | magnitude(lag_re_b_q) | magnitude(lag_im_b_q);

  always_comb begin
    length = 5'd0;
    for (int b = 0; b < 28; b++) begin
      if (magnitude_q[b]) begin
        length = 5'(b + 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_new) begin
      magnitude_q <= 28'd0;
    end else if (h_write_q) begin
      magnitude_q <= magnitude_next;
    end
    if (exponent_step_q) begin
      exponent_q <= (length > 5'd14) ? length - 5'd14 : 5'd0;
    end
  end

  assign estimate_exponent = exponent_q;

  // Store the lags and normalize them in place
  logic        store_clk;
  logic [57:0] low_q [LAGS];
  logic [57:0] high_q [LAGS];

  function automatic logic [15:0] normalize(input logic [28:0] value, input logic [4:0] shift);
    logic signed [29:0] doubled;
    logic signed [29:0] shifted;
    logic signed [29:0] rounded;
    doubled = {value, 1'b0};
    shifted = doubled >>> shift;
    rounded = shifted + 30'sd1;
    return rounded[16:1];
  endfunction

  eq_clock_gate u_store_gate (
    .clk       (clk),
    .enable    (h_write_q | norm_q),
    .test_mode (test_mode),
    .gated_clk (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int l = 0; l < LAGS - 1; l++) begin
      low_q[l]  <= low_q[l+1];
      high_q[l] <= high_q[l+1];
    end
    if (norm_q) begin
      low_q[LAGS-1]  <= {13'd0, normalize(low_q[0][57:29], exponent_q),
                         13'd0, normalize(low_q[0][28:0], exponent_q)};
      high_q[LAGS-1] <= {13'd0, normalize(high_q[0][57:29], exponent_q),
                         13'd0, normalize(high_q[0][28:0], exponent_q)};
    end else begin
      low_q[LAGS-1]  <= {lag_im_a_q, lag_re_a_q};
      high_q[LAGS-1] <= {lag_im_b_q, lag_re_b_q};
    end
  end

  for (genvar l = 0; l < LAGS; l++) begin : g_estimate
    assign estimate_g[l*32 +: 32]        = {low_q[l][44:29], low_q[l][15:0]};
    assign estimate_g[(l+LAGS)*32 +: 32] = {high_q[l][44:29], high_q[l][15:0]};
  end

endmodule
