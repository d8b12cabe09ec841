// Equalizer MAC lane

module eq_fir_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  input  logic [10*24-1:0]   window_samples,
  input  logic [9:0]         window_valid,
  input  logic               mac_valid,
  input  logic [3:0]         mac_step,
  input  logic               swap,

  input  logic               tap_write,
  input  logic [3:0]         tap_step,
  input  logic [31:0]        tap_data,

  output logic               sum_valid,
  output logic signed [31:0] sum_re,
  output logic signed [31:0] sum_im
);

  localparam int STEPS = 10;

  // Copy the step, the write and the swap into the lane
  logic        step_valid_q;
  logic        step_first_q;
  logic        step_last_q;
  logic [3:0]  step_q;
  logic        swap_q;
  logic        write_q;
  logic [3:0]  write_step_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid_q <= 1'b0;
      swap_q       <= 1'b0;
      write_q      <= 1'b0;
    end else begin
      step_valid_q <= mac_valid;
      swap_q       <= swap;
      write_q      <= tap_write;
    end
  end

  always_ff @(posedge clk) begin
    step_q       <= mac_step;
    step_first_q <= mac_step == 4'd0;
    step_last_q  <= mac_step == 4'(STEPS - 1);
    if (tap_write) begin
      write_step_q <= tap_step;
      write_data_q <= tap_data;
    end
  end

  // Write the shadow set, one clock gate for each tap word
  logic [31:0] shadow [STEPS];
  logic [31:0] active_q [STEPS];
  logic        active_clk;

  for (genvar t = 0; t < STEPS; t++) begin : g_shadow
    logic        tap_clk;
    logic [31:0] tap_q;

    eq_clock_gate u_tap_gate (
      .clk       (clk),
      .enable    (write_q & (write_step_q == 4'(t))),
      .test_mode (test_mode),
      .gated_clk (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      tap_q <= write_data_q;
    end

    assign shadow[t] = tap_q;
  end

  // Copy the shadow set into the active set in one cycle at a swap
  eq_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (swap_q),
    .test_mode (test_mode),
    .gated_clk (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int t = 0; t < STEPS; t++) begin
      active_q[t] <= shadow[t];
    end
  end

  // Pick the operands
  logic        datapath_clk;
  logic        operand_valid_q;
  logic        operand_first_q;
  logic        operand_last_q;
  logic        product_valid_q;
  logic        product_first_q;
  logic        product_last_q;
  logic [23:0] sample_q;
  logic [31:0] tap_q;
  logic [23:0] sample_pick;
  logic [31:0] tap_pick;

  always_comb begin
    sample_pick = '0;
    tap_pick    = '0;
    for (int t = 0; t < STEPS; t++) begin
      if (step_q == 4'(t)) begin
        sample_pick = window_valid[t] ? window_samples[t*24 +: 24] : 24'd0;
        tap_pick    = active_q[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      sum_valid       <= 1'b0;
    end else begin
      operand_valid_q <= step_valid_q;
      product_valid_q <= operand_valid_q;
      sum_valid       <= product_valid_q & product_last_q;
    end
  end

  always_ff @(posedge clk) begin
    operand_first_q <= step_first_q;
    operand_last_q  <= step_last_q;
    product_first_q <= operand_first_q;
    product_last_q  <= operand_last_q;
  end

  eq_clock_gate u_datapath_gate (
    .clk       (clk),
    .enable    (step_valid_q | operand_valid_q | product_valid_q),
    .test_mode (test_mode),
    .gated_clk (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    sample_q <= sample_pick;
    tap_q    <= tap_pick;
  end

  // Multiply in two stages: partial products reduced to carry-save form,
  // then the final addition merged with the accumulation
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;
  logic [31:0] re_sum_q;
  logic [31:0] re_carry_q;
  logic [31:0] im_sum_q;
  logic [31:0] im_carry_q;

  eq_fir_multiply u_multiply (
    .tap      (tap_q),
    .sample   (sample_q),
    .re_sum   (re_sum),
    .re_carry (re_carry),
    .im_sum   (im_sum),
    .im_carry (im_carry)
  );

  always_ff @(posedge datapath_clk) begin
    re_sum_q   <= re_sum;
    re_carry_q <= re_carry;
    im_sum_q   <= im_sum;
    im_carry_q <= im_carry;
  end

  // Accumulate the lane's ten taps
  always_ff @(posedge datapath_clk) begin
    if (product_first_q) begin
      sum_re <= re_sum_q + re_carry_q;
      sum_im <= im_sum_q + im_carry_q;
    end else begin
      sum_re <= sum_re + re_sum_q + re_carry_q;
      sum_im <= sum_im + im_sum_q + im_carry_q;
    end
  end

endmodule
