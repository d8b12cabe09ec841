// Tap solver

module eq_solver
  import eq_solver_pkg::*;
#(
  parameter int SOLVER_LANES = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  input  logic          estimate_ready,
  input  logic [1023:0] estimate_g,
  input  logic [4:0]    estimate_exponent,
  input  logic [35:0]   estimate_noise,
  output logic          estimate_take,

  input  logic [23:0]   cfg_noise_gain,
  input  logic [3:0]    cfg_load_floor,

  output logic          tap_write,
  output logic [5:0]    tap_index,
  output logic [31:0]   tap_data,
  output logic          tap_commit,
  output logic [7:0]    tap_exponent,
  input  logic          shadow_full,

  output logic          solver_busy,
  output logic          pivot_clamped,
  output logic [15:0]   solve_cycles,

  input  logic          bist_enable,
  input  logic          bist_write,
  input  logic          bist_read,
  input  logic [7:0]    bist_addr,
  input  logic          bist_pattern,
  input  logic          bist_check,
  input  logic          bist_expect,
  output logic [7:0]    bist_fail
);

  localparam int LANES = SOLVER_LANES;
  localparam int HALF  = LANES / 2;
  localparam logic [ROWS*8-1:0] ROUNDS = round_table(LANES);

  // Copy of the estimate, held for the whole solve
  logic [1023:0] g_q;
  logic [4:0]    estimate_exponent_q;
  logic [35:0]   noise_q;

  always_ff @(posedge clk) begin
    if (estimate_take) begin
      g_q                 <= estimate_g;
      estimate_exponent_q <= estimate_exponent;
      noise_q             <= estimate_noise;
    end
  end

  // Sequencer
  logic        exponent_ready;
  logic [4:0]  exponent;
  logic        diagonal_ready;
  logic        pivot_start;
  logic        issue_valid;
  logic [3:0]  issue_op;
  logic [5:0]  issue_column;
  logic [4:0]  issue_index;
  logic [5:0]  issue_step;
  logic        issue_first;
  logic        issue_last;
  logic        issue_flag;
  logic [4:0]  issue_shift;
  logic        fetch_valid;
  logic [2:0]  fetch_lane;
  logic [4:0]  fetch_slot;
  logic [2:0]  operand_source;
  logic [4:0]  operand_index;
  logic        group_load;
  logic [1:0]  group_source;
  logic        lag_capture;
  logic        pivot_capture;
  logic        result_valid;
  logic        result_forward;
  logic [5:0]  result_row;
  logic        tap_read;
  logic [5:0]  tap_row;
  logic        lanes_active;

  eq_solver_control #(
    .LANES (LANES)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .estimate_ready (estimate_ready),
    .estimate_take  (estimate_take),
    .shadow_full    (shadow_full),
    .exponent_ready (exponent_ready),
    .exponent       (exponent),
    .diagonal_ready (diagonal_ready),
    .pivot_start    (pivot_start),
    .issue_valid    (issue_valid),
    .issue_op       (issue_op),
    .issue_column   (issue_column),
    .issue_index    (issue_index),
    .issue_step     (issue_step),
    .issue_first    (issue_first),
    .issue_last     (issue_last),
    .issue_flag     (issue_flag),
    .issue_shift    (issue_shift),
    .fetch_valid    (fetch_valid),
    .fetch_lane     (fetch_lane),
    .fetch_slot     (fetch_slot),
    .operand_source (operand_source),
    .operand_index  (operand_index),
    .group_load     (group_load),
    .group_source   (group_source),
    .lag_capture    (lag_capture),
    .pivot_capture  (pivot_capture),
    .result_valid   (result_valid),
    .result_forward (result_forward),
    .result_row     (result_row),
    .tap_read       (tap_read),
    .tap_row        (tap_row),
    .tap_commit     (tap_commit),
    .lanes_active   (lanes_active),
    .solver_busy    (solver_busy),
    .solve_cycles   (solve_cycles)
  );

  // Delay the center's controls to the cycle of their data
  localparam int OPERAND_DELAY = 4;
  localparam int RESULT_DELAY  = 15;
  localparam int CAPTURE_DELAY = 11;

  logic [2:0] source_d    [OPERAND_DELAY];
  logic [4:0] index_d     [OPERAND_DELAY];
  logic       group_d     [OPERAND_DELAY];
  logic [1:0] group_src_d [OPERAND_DELAY];
  logic       tap_d       [OPERAND_DELAY];
  logic [5:0] tap_row_d   [OPERAND_DELAY];
  logic       result_d    [RESULT_DELAY];
  logic       forward_d   [RESULT_DELAY];
  logic [5:0] row_d       [RESULT_DELAY];
  logic       lag_d       [CAPTURE_DELAY];
  logic       pivot_d     [CAPTURE_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < OPERAND_DELAY; s++) begin
        source_d[s]    <= SRC_NONE;
        index_d[s]     <= '0;
        group_d[s]     <= 1'b0;
        group_src_d[s] <= GROUP_ZERO;
        tap_d[s]       <= 1'b0;
        tap_row_d[s]   <= '0;
      end
      for (int s = 0; s < RESULT_DELAY; s++) begin
        result_d[s]  <= 1'b0;
        forward_d[s] <= 1'b0;
        row_d[s]     <= '0;
      end
      for (int s = 0; s < CAPTURE_DELAY; s++) begin
        lag_d[s]   <= 1'b0;
        pivot_d[s] <= 1'b0;
      end
    end else begin
      source_d[0]    <= operand_source;
      index_d[0]     <= operand_index;
      group_d[0]     <= group_load;
      group_src_d[0] <= group_source;
      tap_d[0]       <= tap_read;
      tap_row_d[0]   <= tap_row;
      for (int s = 1; s < OPERAND_DELAY; s++) begin
        source_d[s]    <= source_d[s-1];
        index_d[s]     <= index_d[s-1];
        group_d[s]     <= group_d[s-1];
        group_src_d[s] <= group_src_d[s-1];
        tap_d[s]       <= tap_d[s-1];
        tap_row_d[s]   <= tap_row_d[s-1];
      end
      result_d[0]  <= result_valid;
      forward_d[0] <= result_forward;
      row_d[0]     <= result_row;
      for (int s = 1; s < RESULT_DELAY; s++) begin
        result_d[s]  <= result_d[s-1];
        forward_d[s] <= forward_d[s-1];
        row_d[s]     <= row_d[s-1];
      end
      lag_d[0]   <= lag_capture;
      pivot_d[0] <= pivot_capture;
      for (int s = 1; s < CAPTURE_DELAY; s++) begin
        lag_d[s]   <= lag_d[s-1];
        pivot_d[s] <= pivot_d[s-1];
      end
    end
  end

  // Lanes
  logic [63:0]       lane_gather     [LANES];
  logic [LANES-1:0]  lane_read;
  logic [LANES*3-1:0] lane_read_bank;
  logic [LANES*8-1:0] lane_read_addr;
  logic [LANES*3-1:0] lane_data_bank;
  logic [LANES*32-1:0] lane_read_data;
  logic [LANES-1:0]  lane_write;
  logic [LANES*3-1:0] lane_write_bank;
  logic [LANES*8-1:0] lane_write_addr;
  logic [LANES*32-1:0] lane_write_data;
  logic [47:0]       operand_q;
  logic              store_valid_q;
  logic [2:0]        store_lane_q;
  logic [4:0]        store_slot_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    eq_solver_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .active       (lanes_active),
      .issue_valid  (issue_valid),
      .issue_op     (issue_op),
      .issue_column (issue_column),
      .issue_index  (issue_index),
      .issue_step   (issue_step),
      .issue_first  (issue_first),
      .issue_last   (issue_last),
      .issue_flag   (issue_flag),
      .issue_shift  (issue_shift),
      .fetch_valid  (fetch_valid),
      .fetch_lane   (fetch_lane),
      .fetch_slot   (fetch_slot),
      .operand      (operand_q),
      .store_valid  (store_valid_q),
      .store_lane   (store_lane_q),
      .store_slot   (store_slot_q),
      .read_valid   (lane_read[l]),
      .read_bank    (lane_read_bank[l*3 +: 3]),
      .read_addr    (lane_read_addr[l*8 +: 8]),
      .data_bank    (lane_data_bank[l*3 +: 3]),
      .read_data    (lane_read_data[l*32 +: 32]),
      .write_valid  (lane_write[l]),
      .write_bank   (lane_write_bank[l*3 +: 3]),
      .write_addr   (lane_write_addr[l*8 +: 8]),
      .write_data   (lane_write_data[l*32 +: 32]),
      .gather       (lane_gather[l])
    );
  end

  // Crossbar and matrix banks
  logic [7:0]   bank_read;
  logic [63:0]  bank_read_addr;
  logic [255:0] bank_read_data;
  logic [7:0]   bank_write;
  logic [63:0]  bank_write_addr;
  logic [255:0] bank_write_data;

  eq_solver_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_read       (lane_read),
    .lane_read_bank  (lane_read_bank),
    .lane_read_addr  (lane_read_addr),
    .lane_data_bank  (lane_data_bank),
    .lane_read_data  (lane_read_data),
    .lane_write      (lane_write),
    .lane_write_bank (lane_write_bank),
    .lane_write_addr (lane_write_addr),
    .lane_write_data (lane_write_data),
    .bank_read       (bank_read),
    .bank_read_addr  (bank_read_addr),
    .bank_read_data  (bank_read_data),
    .bank_write      (bank_write),
    .bank_write_addr (bank_write_addr),
    .bank_write_data (bank_write_data)
  );

  for (genvar b = 0; b < 8; b++) begin : g_bank
    eq_sram_2p u_bank (
      .clk          (clk),
      .test_mode    (test_mode),
      .read         (bank_read[b]),
      .read_addr    (bank_read_addr[b*8 +: 8]),
      .rdata        (bank_read_data[b*32 +: 32]),
      .write        (bank_write[b]),
      .write_addr   (bank_write_addr[b*8 +: 8]),
      .wdata        (bank_write_data[b*32 +: 32]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_pattern (bist_pattern),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_fail    (bist_fail[b])
    );
  end

  // Collect the lane buses in each channel, then across the channels
  // A value from one lane passes unchanged because the others send zero. The backward partial sums add, and only the row's owner sends its diagonal word in the upper field.
  logic [47:0] north_sum;
  logic [15:0] north_tag;
  logic [47:0] south_sum;
  logic [15:0] south_tag;
  logic [47:0] north_sum_q;
  logic [15:0] north_tag_q;
  logic [47:0] south_sum_q;
  logic [15:0] south_tag_q;
  logic [63:0] both_q;

  always_comb begin
    north_sum = '0;
    north_tag = '0;
    south_sum = '0;
    south_tag = '0;
    for (int l = 0; l < HALF; l++) begin
      north_sum = north_sum + lane_gather[l][47:0];
      north_tag = north_tag | lane_gather[l][63:48];
      south_sum = south_sum + lane_gather[HALF + l][47:0];
      south_tag = south_tag | lane_gather[HALF + l][63:48];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_sum_q <= '0;
      north_tag_q <= '0;
      south_sum_q <= '0;
      south_tag_q <= '0;
      both_q      <= '0;
    end else begin
      north_sum_q <= north_sum;
      north_tag_q <= north_tag;
      south_sum_q <= south_sum;
      south_tag_q <= south_tag;
      both_q      <= (LANES % 2 == 1) ? lane_gather[LANES-1] : 64'd0;
    end
  end

  // Add the right-hand side to a forward hand-off, b[i] = conj(g[46 - i]) times 2^13
  // The real part joins the first beat and the imaginary part the second.
  logic               rhs_first;
  logic               rhs_second;
  logic [5:0]         rhs_row;
  logic [4:0]         rhs_index;
  logic signed [15:0] rhs_re;
  logic signed [15:0] rhs_im;
  logic signed [47:0] rhs_term;

  assign rhs_first  = result_d[9] && forward_d[9];
  assign rhs_second = result_d[10] && forward_d[10];
  assign rhs_row    = rhs_first ? row_d[9] : row_d[10];
  assign rhs_index  = 5'(6'd46 - rhs_row);

  // Read one element of the estimate, for the right-hand side or for the operand of the copy and the lags
  // The two never meet: the right-hand side is read in the forward pass only.
  logic [4:0]         g_index;
  logic signed [15:0] g_re;
  logic signed [15:0] g_im;

  assign g_index = (rhs_first || rhs_second) ? rhs_index : index_d[OPERAND_DELAY-1];

  always_comb begin
    g_re = '0;
    g_im = '0;
    for (int n = 0; n < 32; n++) begin
      if (g_index == 5'(n)) begin
        g_re = $signed(g_q[n*32 +: 16]);
        g_im = $signed(g_q[n*32+16 +: 16]);
      end
    end
    rhs_re   = g_re;
    rhs_im   = -g_im;
    rhs_term = '0;
    if (rhs_row >= 6'd15 && rhs_row <= 6'd46) begin
      if (rhs_first) begin
        rhs_term = 48'(rhs_re) <<< 13;
      end else if (rhs_second) begin
        rhs_term = 48'(rhs_im) <<< 13;
      end
    end
  end

  logic [63:0] gather_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_q <= '0;
    end else begin
      gather_q <= {north_tag_q | south_tag_q | both_q[63:48],
                   north_sum_q + south_sum_q + both_q[47:0] + rhs_term};
    end
  end

  // Loading and matrix exponent from the lag-0 correlation
  logic [40:0] diagonal;
  logic [40:0] loading;

  eq_solver_load u_load (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (estimate_take),
    .noise          (noise_q),
    .noise_exponent (estimate_exponent_q),
    .noise_gain     (cfg_noise_gain),
    .load_floor     (cfg_load_floor),
    .lag_valid      (lag_d[CAPTURE_DELAY-1]),
    .lag            (gather_q[34:0]),
    .ready          (exponent_ready),
    .exponent       (exponent),
    .diagonal       (diagonal),
    .loading        (loading)
  );

  // Row scaling, shared by the substitution results, the loaded diagonal and the reciprocal square root
  // A result takes the real part in one cycle and the imaginary part in the next. The diagonal d and the loading a are rounded with the matrix exponent, multiplied by one, right after the exponent is known.
  logic               exponent_ready_q;
  logic [2:0]         diagonal_step_q;
  logic [15:0]        root_hold_q;
  logic [2:0]         shift_hold_q;
  logic signed [23:0] real_hold_q;
  logic signed [47:0] scale_value;
  logic [15:0]        scale_multiplier;
  logic [4:0]         scale_shift;
  logic signed [23:0] scale_result;
  logic signed [15:0] diagonal_word_q;
  logic [16:0]        loading_word_q;

  logic               rsqrt_busy;
  logic [29:0]        factor_a;
  logic [15:0]        factor_b;
  logic [44:0]        scale_product;

  always_comb begin
    scale_value      = $signed(gather_q[47:0]);
    scale_multiplier = root_hold_q;
    scale_shift      = 5'd29 - {2'b00, shift_hold_q};
    if (result_d[10]) begin
      scale_multiplier = gather_q[63:48];
    end
    if (result_d[11]) begin
      scale_shift = 5'd29 - {2'b00, gather_q[50:48]};
    end
    if (diagonal_step_q == 3'd1) begin
      scale_value      = 48'(diagonal);
      scale_multiplier = 16'd1;
    end else if (diagonal_step_q == 3'd2) begin
      scale_value      = 48'(loading);
      scale_multiplier = 16'd1;
      scale_shift      = exponent;
    end else if (diagonal_step_q == 3'd3) begin
      scale_shift = exponent;
    end
    if (rsqrt_busy) begin
      scale_value      = 48'(factor_a);
      scale_multiplier = factor_b;
      scale_shift      = 5'd0;
    end
  end

  eq_solver_scale u_scale (
    .clk        (clk),
    .value      (scale_value),
    .multiplier (scale_multiplier),
    .shift      (scale_shift),
    .product    (scale_product),
    .result     (scale_result)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exponent_ready_q <= 1'b0;
      diagonal_step_q  <= '0;
      diagonal_ready   <= 1'b0;
      diagonal_word_q  <= '0;
      loading_word_q   <= '0;
      root_hold_q      <= '0;
      shift_hold_q     <= '0;
      real_hold_q      <= '0;
    end else begin
      exponent_ready_q <= exponent_ready;
      if (exponent_ready && !exponent_ready_q) begin
        diagonal_step_q <= 3'd1;
      end else if (diagonal_step_q != 3'd0) begin
        diagonal_step_q <= diagonal_step_q + 3'd1;
      end
      if (diagonal_step_q == 3'd4) begin
        diagonal_word_q <= (scale_result > 24'sd32767) ? 16'sd32767 : scale_result[15:0];
      end
      if (diagonal_step_q == 3'd5) begin
        loading_word_q  <= (scale_result < 24'sd1)     ? 17'd1 :
                           (scale_result > 24'sd32767) ? 17'd32767 : scale_result[16:0];
        diagonal_ready  <= 1'b1;
        diagonal_step_q <= '0;
      end
      if (estimate_take) begin
        diagonal_ready <= 1'b0;
      end
      if (result_d[10]) begin
        root_hold_q <= gather_q[63:48];
      end
      if (result_d[11]) begin
        shift_hold_q <= gather_q[50:48];
      end
      if (result_d[13]) begin
        real_hold_q <= scale_result;
      end
    end
  end

  // Pivot, clamped to the loading
  logic signed [15:0] pivot_value;
  logic               pivot_valid_q;
  logic [16:0]        pivot_q;
  logic [15:0]        root;
  logic [2:0]         root_shift;

  assign pivot_value = pivot_start ? diagonal_word_q : $signed(gather_q[15:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pivot_valid_q <= 1'b0;
      pivot_q       <= '0;
      pivot_clamped <= 1'b0;
    end else begin
      pivot_valid_q <= pivot_start || pivot_d[CAPTURE_DELAY-1];
      pivot_clamped <= 1'b0;
      if (pivot_start || pivot_d[CAPTURE_DELAY-1]) begin
        if (17'(pivot_value) < loading_word_q || pivot_value < 16'sd0) begin
          pivot_q       <= loading_word_q;
          pivot_clamped <= 1'b1;
        end else begin
          pivot_q <= 17'(pivot_value);
        end
      end
    end
  end

  eq_rsqrt u_rsqrt (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (pivot_valid_q),
    .pivot     (pivot_q),
    .busy      (rsqrt_busy),
    .factor_a  (factor_a),
    .factor_b  (factor_b),
    .product   (scale_product),
    .root      (root),
    .shift     (root_shift)
  );

  // Operand register toward the lanes, also carrying results to their owners' slots
  logic [47:0]        group_q;
  logic [47:0]        group_next;
  logic [7:0]         result_owner;
  logic [23:0]        magnitude_re;
  logic [23:0]        magnitude_im;
  logic [23:0]        magnitude_q;

  always_comb begin
    group_next = group_q;
    if (group_d[OPERAND_DELAY-1]) begin
      case (group_src_d[OPERAND_DELAY-1])
        GROUP_FETCH: group_next = gather_q[47:0];
        GROUP_CONJ:  group_next = {-gather_q[47:24], gather_q[23:0]};
        GROUP_DIAG:  group_next = {24'd0, 24'(diagonal_word_q)};
        default:     group_next = '0;
      endcase
    end
    result_owner = 8'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_d[RESULT_DELAY-1] == 6'(r)) begin
        result_owner = ROUNDS[r*8 +: 8];
      end
    end
    magnitude_re = scale_result < 0 ? 24'(-scale_result) : 24'(scale_result);
    magnitude_im = real_hold_q < 0 ? 24'(-real_hold_q) : 24'(real_hold_q);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_q     <= '0;
      group_q       <= '0;
      store_valid_q <= 1'b0;
      store_lane_q  <= '0;
      store_slot_q  <= '0;
      magnitude_q   <= '0;
    end else begin
      group_q       <= group_next;
      store_valid_q <= 1'b0;
      if (result_d[RESULT_DELAY-1]) begin
        operand_q     <= {scale_result, real_hold_q};
        store_valid_q <= 1'b1;
        store_lane_q  <= result_owner[7:5];
        store_slot_q  <= result_owner[4:0];
        if (!forward_d[RESULT_DELAY-1]) begin
          magnitude_q <= magnitude_q | magnitude_re | magnitude_im;
        end
      end else begin
        case (source_d[OPERAND_DELAY-1])
          SRC_G:     operand_q <= {24'(g_im), 24'(g_re)};
          SRC_GCONJ: operand_q <= {-24'(g_im), 24'(g_re)};
          SRC_FETCH: operand_q <= gather_q[47:0];
          SRC_GROUP: operand_q <= group_next;
          SRC_PIVOT: operand_q <= {21'd0, root_shift, 8'd0, root};
          default: begin
          end
        endcase
      end
      if (estimate_take) begin
        magnitude_q <= '0;
      end
    end
  end

  // Tap exponent from the largest part of w
  logic [4:0] tap_shift;
  logic [4:0] magnitude_length;

  always_comb begin
    magnitude_length = 5'd0;
    for (int b = 0; b < 24; b++) begin
      if (magnitude_q[b]) begin
        magnitude_length = 5'(b + 1);
      end
    end
    tap_shift = (magnitude_length > 5'd14) ? magnitude_length - 5'd14 : 5'd0;
  end

  // Round the taps read from the slots
  function automatic logic [15:0] round_tap(input logic [23:0] value, input logic [4:0] s);
    logic signed [24:0] rounded;
    rounded = 25'($signed(value));
    if (s != 5'd0) begin
      rounded = (rounded + (25'sd1 <<< (s - 5'd1))) >>> s;
    end
    return rounded[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write    <= 1'b0;
      tap_index    <= '0;
      tap_data     <= '0;
      tap_exponent <= '0;
    end else begin
      tap_write    <= tap_d[OPERAND_DELAY-1];
      tap_index    <= tap_row_d[OPERAND_DELAY-1];
      tap_data     <= {round_tap(gather_q[47:24], tap_shift), round_tap(gather_q[23:0], tap_shift)};
      tap_exponent <= 8'(tap_shift) - 8'(exponent) - 8'(estimate_exponent_q);
    end
  end

endmodule
