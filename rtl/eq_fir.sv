// Equalizer

module eq_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        read_valid,
  input  logic [47:0] read_word,
  output logic        read_ready,

  input  logic        head_valid,
  input  logic        head_closed,
  input  logic [11:0] head_words,
  input  logic        head_known,
  input  logic        head_new,
  input  logic [5:0]  head_out_shift,
  output logic        head_done,

  input  logic        tap_write,
  input  logic [5:0]  tap_index,
  input  logic [31:0] tap_data,
  input  logic        tap_commit,
  input  logic [7:0]  tap_exponent,
  output logic        shadow_full,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tuser,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam int LANES  = 6;
  localparam int STEPS  = 10;
  localparam int WORDS  = 31;
  localparam int CREDIT = 3;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    MAC,
    DRAIN
  } state_t;

  state_t      state_q;
  logic [3:0]  step_q;
  logic [11:0] words_q;
  logic [11:0] issued_q;
  logic        filled_q;
  logic        past_end_q;
  logic        zero_q;
  logic        final_q;
  logic [1:0]  pending_q;

  logic        start;
  logic        credit_ok;
  logic        final_shift;
  logic        load_try;
  logic        mac_try;
  logic        want;
  logic        shift_now;
  logic        issue;
  logic        transfer;
  logic        output_busy;
  logic [11:0] words_next;
  logic        past_end_next;

  logic shadow_full_q;

  // Start a packet once its taps are known, and for new taps once they are
  // in the shadow set
  assign start = (state_q == IDLE) & head_valid & head_known & (~head_new | shadow_full_q);

  // Shift one word in for each output, and 24 before the first
  assign credit_ok   = pending_q != 2'(CREDIT);
  assign final_shift = filled_q | (words_q == 12'd23);
  assign load_try    = (state_q == LOAD) & (~final_shift | credit_ok);
  assign mac_try     = (state_q == MAC) & (step_q == 4'(STEPS - 1)) & ~final_q & credit_ok;
  assign want        = load_try | mac_try;
  assign read_ready  = want & ~zero_q;
  assign shift_now   = want & (zero_q | read_valid);
  assign issue       = shift_now & ((state_q == MAC) | final_shift);
  assign head_done   = (state_q == DRAIN) & (pending_q == 2'd0) & ~output_busy;

  assign words_next    = start ? 12'd0 : words_q + {11'd0, shift_now};
  assign past_end_next = ~start & (past_end_q | (shift_now & zero_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q    <= IDLE;
      step_q     <= 4'd0;
      words_q    <= 12'd0;
      issued_q   <= 12'd0;
      filled_q   <= 1'b0;
      past_end_q <= 1'b0;
      zero_q     <= 1'b0;
      final_q    <= 1'b0;
      pending_q  <= 2'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LOAD;
          end
        end
        LOAD: begin
          if (issue) begin
            state_q <= MAC;
            step_q  <= 4'd0;
          end
        end
        MAC: begin
          if (step_q != 4'(STEPS - 1)) begin
            step_q <= step_q + 4'd1;
          end else if (final_q) begin
            state_q <= DRAIN;
          end else if (issue) begin
            step_q <= 4'd0;
          end else begin
            state_q <= LOAD;
          end
        end
        DRAIN: begin
          if (head_done) begin
            state_q <= IDLE;
          end
        end
      endcase

      words_q    <= words_next;
      past_end_q <= past_end_next;

      // The packet's end is taken from the queue one cycle late. The next
      // packet's first word reaches the read port later than that.
      zero_q  <= head_closed & (past_end_next | (words_next == head_words));
      final_q <= head_closed & (issued_q == head_words);

      if (start) begin
        issued_q <= 12'd0;
      end else if (issue) begin
        issued_q <= issued_q + 12'd1;
      end

      if (start) begin
        filled_q <= 1'b0;
      end else if (shift_now && final_shift) begin
        filled_q <= 1'b1;
      end

      pending_q <= pending_q + {1'b0, issue} - {1'b0, transfer};
    end
  end

  // Commit the shadow set and make it active. Both sets count as zero until
  // a solution has been committed to them.
  logic       swap_q;
  logic       shadow_loaded_q;
  logic       active_loaded_q;
  logic [7:0] shadow_exponent_q;
  logic [7:0] active_exponent_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q            <= 1'b0;
      shadow_full_q     <= 1'b0;
      shadow_loaded_q   <= 1'b0;
      active_loaded_q   <= 1'b0;
      shadow_exponent_q <= 8'd0;
      active_exponent_q <= 8'd0;
    end else begin
      swap_q <= start & head_new;
      if (start && head_new) begin
        shadow_full_q     <= 1'b0;
        active_loaded_q   <= shadow_loaded_q;
        active_exponent_q <= shadow_exponent_q;
      end else if (tap_commit) begin
        shadow_full_q     <= 1'b1;
        shadow_loaded_q   <= 1'b1;
        shadow_exponent_q <= tap_exponent;
      end
    end
  end

  assign shadow_full = shadow_full_q;

  // Decode each tap write to a lane and a step
  logic        tap_write_q;
  logic [2:0]  tap_lane_q;
  logic [3:0]  tap_step_q;
  logic [31:0] tap_data_q;
  logic [2:0]  index_lane;
  logic [3:0]  index_step;

  always_comb begin
    index_lane = 3'd0;
    index_step = 4'(tap_index);
    for (int l = 1; l < LANES; l++) begin
      if (tap_index >= 6'(l * STEPS)) begin
        index_lane = 3'(l);
        index_step = 4'(tap_index - 6'(l * STEPS));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write_q <= 1'b0;
    end else begin
      tap_write_q <= tap_write;
    end
  end

  always_ff @(posedge clk) begin
    tap_lane_q <= index_lane;
    tap_step_q <= index_step;
    tap_data_q <= tap_data;
  end

  // Set up the output scale for the packet
  logic        setup_q;
  logic        packet_start_q;
  logic [5:0]  out_shift_q;
  logic [5:0]  shift_amount_q;
  logic        zero_taps_q;
  logic signed [9:0] amount;

  assign amount = 10'sd16 - 10'($signed(active_exponent_q)) - 10'($signed(out_shift_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_q        <= 1'b0;
      packet_start_q <= 1'b0;
      zero_taps_q    <= 1'b1;
      shift_amount_q <= 6'd16;
    end else begin
      setup_q        <= start;
      packet_start_q <= start;
      if (setup_q) begin
        zero_taps_q <= ~active_loaded_q;
        if (amount < 10'sd0) begin
          shift_amount_q <= 6'd0;
        end else if (amount > 10'sd50) begin
          shift_amount_q <= 6'd50;
        end else begin
          shift_amount_q <= amount[5:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      out_shift_q <= head_out_shift;
    end
  end

  // Shift the 31-word window
  logic              window_clk;
  logic              shift_q;
  logic              clear_q;
  logic              in_valid_q;
  logic [47:0]       in_word_q;
  logic [47:0]       window_q [WORDS];
  logic [WORDS-1:0]  window_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q        <= 1'b0;
      clear_q        <= 1'b0;
      in_valid_q     <= 1'b0;
      window_valid_q <= '0;
    end else begin
      shift_q <= shift_now;
      clear_q <= start;
      if (shift_now) begin
        in_valid_q <= ~zero_q;
      end
      if (clear_q) begin
        window_valid_q <= '0;
      end else if (shift_q) begin
        window_valid_q <= {in_valid_q, window_valid_q[WORDS-1:1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (shift_now) begin
      in_word_q <= read_word;
    end
  end

  eq_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (shift_q),
    .test_mode (test_mode),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int w = 0; w < WORDS - 1; w++) begin
      window_q[w] <= window_q[w+1];
    end
    window_q[WORDS-1] <= in_word_q;
  end

  // Run the lanes. Lane j, step t multiplies tap 10j + t by window sample 60 - 10j - t.
  logic [LANES-1:0]   lane_valid;
  logic signed [31:0] lane_re [LANES];
  logic signed [31:0] lane_im [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    logic [STEPS*24-1:0] samples;
    logic [STEPS-1:0]    samples_valid;

    for (genvar t = 0; t < STEPS; t++) begin : g_pick
      localparam int POSITION = 60 - STEPS * j - t;

      assign samples[t*24 +: 24] = window_q[POSITION / 2][(POSITION % 2) * 24 +: 24];
      assign samples_valid[t]    = window_valid_q[POSITION / 2];
    end

    eq_fir_lane u_lane (
      .clk            (clk),
      .rst_n          (rst_n),
      .test_mode      (test_mode),
      .window_samples (samples),
      .window_valid   (samples_valid),
      .mac_valid      (state_q == MAC),
      .mac_step       (step_q),
      .swap           (swap_q),
      .tap_write      (tap_write_q & (tap_lane_q == 3'(j))),
      .tap_step       (tap_step_q),
      .tap_data       (tap_data_q),
      .sum_valid      (lane_valid[j]),
      .sum_re         (lane_re[j]),
      .sum_im         (lane_im[j])
    );
  end

  // Sum the lanes
  logic               tree_clk;
  logic               pair_valid_q;
  logic               total_valid_q;
  logic signed [32:0] pair_re_q [3];
  logic signed [32:0] pair_im_q [3];
  logic signed [33:0] total_re_q;
  logic signed [33:0] total_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid_q  <= 1'b0;
      total_valid_q <= 1'b0;
    end else begin
      pair_valid_q  <= lane_valid[0];
      total_valid_q <= pair_valid_q;
    end
  end

  eq_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (lane_valid[0] | pair_valid_q),
    .test_mode (test_mode),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    for (int p = 0; p < 3; p++) begin
      pair_re_q[p] <= 33'(lane_re[2*p]) + 33'(lane_re[2*p+1]);
      pair_im_q[p] <= 33'(lane_im[2*p]) + 33'(lane_im[2*p+1]);
    end
    total_re_q <= 34'(pair_re_q[0]) + 34'(pair_re_q[1]) + 34'(pair_re_q[2]);
    total_im_q <= 34'(pair_im_q[0]) + 34'(pair_im_q[1]) + 34'(pair_im_q[2]);
  end

  // Round, saturate and hold for the port
  eq_fir_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .packet_start  (packet_start_q),
    .shift         (shift_amount_q),
    .zero_taps     (zero_taps_q),
    .sum_valid     (total_valid_q),
    .sum_re        (total_re_q),
    .sum_im        (total_im_q),
    .transfer      (transfer),
    .busy          (output_busy),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
