// Solver sequencer

module eq_solver_control
  import eq_solver_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        estimate_ready,
  output logic        estimate_take,
  input  logic        shadow_full,
  input  logic        exponent_ready,
  input  logic [4:0]  exponent,
  input  logic        diagonal_ready,
  output logic        pivot_start,

  output logic        issue_valid,
  output logic [3:0]  issue_op,
  output logic [5:0]  issue_column,
  output logic [4:0]  issue_index,
  output logic [5:0]  issue_step,
  output logic        issue_first,
  output logic        issue_last,
  output logic        issue_flag,
  output logic [4:0]  issue_shift,
  output logic        fetch_valid,
  output logic [2:0]  fetch_lane,
  output logic [4:0]  fetch_slot,

  output logic [2:0]  operand_source,
  output logic [4:0]  operand_index,
  output logic        group_load,
  output logic [1:0]  group_source,
  output logic        lag_capture,
  output logic        pivot_capture,
  output logic        result_valid,
  output logic        result_forward,
  output logic [5:0]  result_row,
  output logic        tap_read,
  output logic [5:0]  tap_row,
  output logic        tap_commit,

  output logic        lanes_active,
  output logic        solver_busy,
  output logic [15:0] solve_cycles
);

  localparam logic [ROWS*8-1:0] ROUNDS      = round_table(LANES);
  localparam logic [ROWS*8-1:0] BLOCKS      = block_table(LANES);
  localparam logic [ROWS*5-1:0] COUNTS      = count_table(LANES);
  localparam int                BLOCK_TOTAL = block_count(LANES);
  localparam int                ROUND_TOTAL = round_count(LANES);

  // Cycles from an operation to the use of its result
  // A pivot reaches the reciprocal square root 12 cycles after its update issues, and the root is held 19 cycles later, so the first scaling can issue 27 cycles after the pivot, since its operand is taken 4 cycles after issue. A substitution result reaches the operand register 15 cycles after its hand-off, which is the operand of an operation issued 11 cycles after it, and the owner's slot holds it one cycle later.
  localparam int PIVOT_WAIT    = 26;
  localparam int DIAGONAL_WAIT = 15;
  localparam int FRESH_AGE     = 11;
  localparam int SLOT_AGE      = 16;
  localparam int BACK_AGE      = 12;
  localparam int DRAIN         = 20;

  typedef enum logic [3:0] {
    PHASE_IDLE,
    PHASE_COPY,
    PHASE_LAG,
    PHASE_ROUND,
    PHASE_FILL,
    PHASE_FACTOR,
    PHASE_FORWARD,
    PHASE_BACK,
    PHASE_DRAIN,
    PHASE_WAIT,
    PHASE_TAPS,
    PHASE_COMMIT
  } phase_t;

  phase_t phase_q;

  // Table lookups
  function automatic logic [4:0] count_of(input logic [5:0] column);
    logic [4:0] count;
    count = 5'd0;
    for (int m = 0; m < ROWS; m++) begin
      if (column == 6'(m)) begin
        count = COUNTS[m*5 +: 5];
      end
    end
    return count;
  endfunction

  function automatic logic [4:0] position_of(input logic [5:0] row);
    logic [4:0] place;
    place = 5'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (row == 6'(r)) begin
        place = ROUNDS[r*8 +: 5];
      end
    end
    return place;
  endfunction

  function automatic logic [7:0] owner_of(input logic [5:0] row);
    logic [7:0] owner;
    owner = 8'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (row == 6'(r)) begin
        owner = ROUNDS[r*8 +: 8];
      end
    end
    return owner;
  endfunction

  function automatic logic [11:0] block_rows(input logic [4:0] block);
    logic [5:0] first;
    logic [5:0] last;
    first = 6'd0;
    last  = 6'd0;
    for (int r = ROWS - 1; r >= 0; r--) begin
      if (BLOCKS[r*8 +: 5] == block) begin
        first = 6'(r);
      end
    end
    for (int r = 0; r < ROWS; r++) begin
      if (BLOCKS[r*8 +: 5] == block) begin
        last = 6'(r);
      end
    end
    return {last, first};
  endfunction

  // Reservations of the lane bus and of the operand register, bit k for k cycles ahead
  logic [15:0] gather_busy_q;
  logic [15:0] operand_busy_q;
  logic [15:0] gather_take;
  logic [15:0] operand_take;

  // Elements in the read-modify-write loop, and slots being written
  logic [6:0]  element_valid_q;
  logic [5:0]  element_column_q [7];
  logic [4:0]  element_position_q [7];
  logic [6:0]  scale_valid_q;
  logic [4:0]  scale_position_q [7];

  // Operation chosen in this cycle
  logic        go;
  logic [3:0]  op;
  logic [5:0]  column;
  logic [4:0]  index;
  logic [5:0]  step;
  logic        first;
  logic        last;
  logic        flag;
  logic [4:0]  shift;
  logic        fetch;
  logic [7:0]  fetch_owner;
  logic [2:0]  source;
  logic [4:0]  source_index;
  logic        load_group;
  logic [1:0]  group_from;
  logic        capture_lag;
  logic        capture_pivot;
  logic        hand_off;
  logic        hand_forward;
  logic [5:0]  hand_row;
  logic        read_tap;

  // Counters of the phases
  logic [5:0]  count_q;
  logic [4:0]  round_q;
  logic [5:0]  gap_q;
  logic [5:0]  diagonal_q;
  logic [4:0]  position_q;

  // Factor state: the column being scaled and the pass of updates
  logic [5:0]  scale_column_q;
  logic [4:0]  scale_next_q;
  logic        scale_left_q;
  logic        pivot_armed_q;
  logic [4:0]  pivot_wait_q;
  logic [5:0]  pass_q;
  logic [5:0]  group_q;
  logic [4:0]  group_position_q;
  logic        group_left_q;

  // Substitution state
  logic [4:0]  block_q;
  logic        block_diag_q;
  logic [5:0]  hand_row_q;
  logic [5:0]  hand_age_q;
  logic        hand_valid_q;
  logic [5:0]  hand_row2_q;
  logic [5:0]  hand_age2_q;
  logic        hand_valid2_q;
  logic [5:0]  back_column_q;
  logic [4:0]  back_position_q;
  logic [5:0]  back_age_q;

  logic [5:0]  block_first;
  logic [5:0]  block_last;

  assign {block_last, block_first} = block_rows(block_q);

  // Pending positions of the update pass, which a scaling must stay above
  logic [4:0] group_count;
  logic [4:0] next_count;
  logic [5:0] pass_top;
  logic       bank_clash_scale;
  logic       bank_clash_group;
  logic       slot_clash_group;
  logic [7:0] group_owner;
  logic [4:0] pivot_position;

  assign group_count = count_of(group_q);
  assign next_count  = count_of(group_q + 6'd1);
  assign group_owner = owner_of(group_q);
  assign pivot_position = position_of(pass_q + 6'd1);

  always_comb begin
    pass_top = 6'h3F;
    if (group_left_q) begin
      pass_top = {1'b0, group_position_q};
      if (group_q != 6'd59 && next_count != 5'd0 && {1'b0, next_count - 5'd1} > pass_top) begin
        pass_top = {1'b0, next_count - 5'd1};
      end
    end
  end

  // Stall a read whose element is still in the read-modify-write loop
  // An element written by an operation issued within the last 7 cycles is not yet in its bank, and reading it in the cycle of the write would collide in the macro. Column and position name the element of every lane at once, because a position holds the same row in every group.
  always_comb begin
    bank_clash_scale = 1'b0;
    bank_clash_group = 1'b0;
    slot_clash_group = 1'b0;
    for (int s = 0; s < 7; s++) begin
      if (element_valid_q[s] && element_column_q[s] == scale_column_q && element_position_q[s] == scale_next_q) begin
        bank_clash_scale = 1'b1;
      end
      if (element_valid_q[s] && element_column_q[s] == group_q && element_position_q[s] == group_position_q) begin
        bank_clash_group = 1'b1;
      end
      // The row operand is read 5 cycles after issue and the column operand 1 cycle after, against a slot written 9 cycles after issue
      if (scale_valid_q[s] && s < 3 && scale_position_q[s] == group_position_q) begin
        slot_clash_group = 1'b1;
      end
      if (scale_valid_q[s] && group_position_q == group_count - 5'd1 && scale_position_q[s] == group_owner[4:0]) begin
        slot_clash_group = 1'b1;
      end
    end
  end

  // Choose the operation of this cycle
  logic scale_go;
  logic group_go;
  logic forward_ready;
  logic back_ready;
  logic [5:0] forward_row;
  logic [5:0] waited_row;
  logic [4:0] waited_position;

  // The newest result that a backward column reads, the forward result of row 59 for the first column
  assign waited_row   = (back_column_q == 6'd59) ? 6'd59 : back_column_q + 6'd1;
  assign waited_position = position_of(waited_row);

  always_comb begin
    go            = 1'b0;
    op            = OP_NONE;
    column        = '0;
    index         = '0;
    step          = '0;
    first         = 1'b0;
    last          = 1'b0;
    flag          = 1'b0;
    shift         = '0;
    fetch         = 1'b0;
    fetch_owner   = '0;
    source        = SRC_NONE;
    source_index  = '0;
    load_group    = 1'b0;
    group_from    = GROUP_ZERO;
    capture_lag   = 1'b0;
    capture_pivot = 1'b0;
    hand_off      = 1'b0;
    hand_forward  = 1'b0;
    hand_row      = '0;
    read_tap      = 1'b0;
    scale_go      = 1'b0;
    group_go      = 1'b0;
    forward_ready = 1'b0;
    back_ready    = 1'b0;
    forward_row   = '0;
    gather_take   = '0;
    operand_take  = '0;

    case (phase_q)
      // Copy the estimate into each lane's home bank
      PHASE_COPY: begin
        go           = 1'b1;
        op           = OP_COPY;
        step         = count_q;
        source       = SRC_G;
        source_index = count_q[4:0];
      end

      // Correlation lags, one round of lanes at a time
      PHASE_LAG: begin
        go           = 1'b1;
        op           = OP_LAG;
        index        = round_q;
        step         = count_q;
        first        = count_q == 6'd0;
        flag         = round_q == 5'd0 && count_q == 6'd31;
        source       = SRC_GCONJ;
        source_index = count_q[4:0];
        capture_lag  = flag;
        if (flag) begin
          gather_take[9] = 1'b1;
        end
      end

      // Round the lags of the round with the matrix exponent
      PHASE_ROUND: begin
        if (exponent_ready) begin
          go    = 1'b1;
          op    = OP_ROUND;
          index = round_q;
          shift = exponent;
        end
      end

      // Write the matrix one diagonal at a time
      PHASE_FILL: begin
        if (diagonal_ready && !(position_q == 5'd0 && gather_busy_q[2])) begin
          go         = 1'b1;
          op         = OP_FILL;
          column     = diagonal_q;
          index      = position_q;
          source     = SRC_GROUP;
          load_group = position_q == 5'd0;
          if (diagonal_q == 6'd0) begin
            group_from = GROUP_DIAG;
          end else if (diagonal_q < 6'd32) begin
            group_from  = GROUP_FETCH;
            fetch       = load_group;
            fetch_owner = {3'(int'(diagonal_q) % LANES), 5'(int'(diagonal_q) / LANES)};
          end
          if (fetch) begin
            gather_take[2] = 1'b1;
          end
        end
      end

      // Scale a column and update the trailing triangle, interleaved
      PHASE_FACTOR: begin
        scale_go = scale_left_q && pivot_armed_q && pivot_wait_q == 5'd0 && !bank_clash_scale
                   && (!group_left_q || {1'b0, scale_next_q} > pass_top);
        group_go = group_left_q && !bank_clash_group && !slot_clash_group
                   && !(group_position_q == group_count - 5'd1 && gather_busy_q[2])
                   && !(group_q == pass_q + 6'd1 && group_position_q == pivot_position && gather_busy_q[9]);
        if (scale_go) begin
          go     = 1'b1;
          op     = OP_SCALE;
          column = scale_column_q;
          index  = scale_next_q;
          source = SRC_PIVOT;
        end else if (group_go) begin
          go          = 1'b1;
          op          = OP_UPDATE;
          column      = group_q;
          index       = group_position_q;
          shift       = 5'd14;
          flag        = group_q == pass_q + 6'd1;
          source      = SRC_GROUP;
          load_group  = group_position_q == group_count - 5'd1;
          group_from  = GROUP_CONJ;
          fetch       = load_group;
          fetch_owner = group_owner;
          if (fetch) begin
            gather_take[2] = 1'b1;
          end
          if (flag && group_position_q == pivot_position) begin
            capture_pivot  = 1'b1;
            gather_take[9] = 1'b1;
          end
        end
      end

      // Forward substitution, one block of consecutive rows at a time
      PHASE_FORWARD: begin
        if (block_diag_q) begin
          hand_off = block_first == 6'd0;
          if (!(hand_off && (gather_busy_q[9] || gather_busy_q[10] || operand_busy_q[FRESH_AGE]))) begin
            go           = 1'b1;
            op           = OP_DIAG;
            index        = block_q;
            hand_forward = hand_off;
            hand_row     = 6'd0;
          end
        end else begin
          forward_row = count_q + 6'd1;
          hand_off    = forward_row >= block_first && forward_row <= block_last;
          if (hand_valid_q && count_q == hand_row_q) begin
            if (hand_age_q == 6'(FRESH_AGE)) begin
              forward_ready = 1'b1;
              source        = SRC_FRESH;
            end else if (hand_age_q >= 6'(SLOT_AGE)) begin
              forward_ready = !gather_busy_q[2] && !operand_busy_q[0];
              source        = SRC_FETCH;
            end
          end else if (hand_valid2_q && count_q == hand_row2_q) begin
            if (hand_age2_q >= 6'(SLOT_AGE)) begin
              forward_ready = !gather_busy_q[2] && !operand_busy_q[0];
              source        = SRC_FETCH;
            end
          end else begin
            forward_ready = !gather_busy_q[2] && !operand_busy_q[0];
            source        = SRC_FETCH;
          end
          if (hand_off && (gather_busy_q[9] || gather_busy_q[10] || operand_busy_q[FRESH_AGE])) begin
            forward_ready = 1'b0;
          end
          if (forward_ready) begin
            go           = 1'b1;
            op           = OP_FORWARD;
            index        = block_q;
            step         = count_q;
            fetch        = source == SRC_FETCH;
            fetch_owner  = owner_of(count_q);
            hand_forward = hand_off;
            hand_row     = forward_row;
          end
        end
        if (!go) begin
          hand_off = 1'b0;
        end
        if (fetch) begin
          gather_take[2] = 1'b1;
        end
        if (hand_off) begin
          gather_take[9]          = 1'b1;
          gather_take[10]         = 1'b1;
          operand_take[FRESH_AGE] = 1'b1;
        end
      end

      // Backward substitution, one column at a time, summed over the lanes
      PHASE_BACK: begin
        back_ready = !(back_position_q == waited_position && back_age_q < 6'(BACK_AGE));
        last = back_position_q == count_of(back_column_q) - 5'd1;
        if (last && (gather_busy_q[9] || gather_busy_q[10] || operand_busy_q[FRESH_AGE])) begin
          back_ready = 1'b0;
        end
        if (back_ready) begin
          go       = 1'b1;
          op       = OP_BACK;
          column   = back_column_q;
          index    = back_position_q;
          first    = back_position_q == 5'd0;
          hand_off = last;
          hand_row = back_column_q;
          if (last) begin
            gather_take[9]          = 1'b1;
            gather_take[10]         = 1'b1;
            operand_take[FRESH_AGE] = 1'b1;
          end
        end else begin
          last = 1'b0;
        end
      end

      // Read the taps from the owners' slots
      PHASE_TAPS: begin
        go          = 1'b1;
        fetch       = 1'b1;
        fetch_owner = owner_of(count_q);
        read_tap    = 1'b1;
        gather_take[2] = 1'b1;
      end

      default: begin
      end
    endcase
  end

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid    <= 1'b0;
      issue_op       <= OP_NONE;
      issue_column   <= '0;
      issue_index    <= '0;
      issue_step     <= '0;
      issue_first    <= 1'b0;
      issue_last     <= 1'b0;
      issue_flag     <= 1'b0;
      issue_shift    <= '0;
      fetch_valid    <= 1'b0;
      fetch_lane     <= '0;
      fetch_slot     <= '0;
      operand_source <= SRC_NONE;
      operand_index  <= '0;
      group_load     <= 1'b0;
      group_source   <= GROUP_ZERO;
      lag_capture    <= 1'b0;
      pivot_capture  <= 1'b0;
      result_valid   <= 1'b0;
      result_forward <= 1'b0;
      result_row     <= '0;
      tap_read       <= 1'b0;
      tap_row        <= '0;
    end else begin
      issue_valid    <= go && op != OP_NONE;
      issue_op       <= go ? op : OP_NONE;
      issue_column   <= column;
      issue_index    <= index;
      issue_step     <= step;
      issue_first    <= first;
      issue_last     <= last;
      issue_flag     <= flag;
      issue_shift    <= shift;
      fetch_valid    <= go && fetch;
      fetch_lane     <= fetch_owner[7:5];
      fetch_slot     <= fetch_owner[4:0];
      operand_source <= go ? source : SRC_NONE;
      operand_index  <= source_index;
      group_load     <= go && load_group;
      group_source   <= group_from;
      lag_capture    <= go && capture_lag;
      pivot_capture  <= go && capture_pivot;
      result_valid   <= go && hand_off;
      result_forward <= hand_forward;
      result_row     <= hand_row;
      tap_read       <= go && read_tap;
      tap_row        <= count_q;
    end
  end

  // Reservations and the record of elements in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gather_busy_q   <= '0;
      operand_busy_q  <= '0;
      element_valid_q <= '0;
      scale_valid_q   <= '0;
      for (int s = 0; s < 7; s++) begin
        element_column_q[s]   <= '0;
        element_position_q[s] <= '0;
        scale_position_q[s]   <= '0;
      end
    end else begin
      gather_busy_q   <= (gather_busy_q | (go ? gather_take : 16'd0)) >> 1;
      operand_busy_q  <= (operand_busy_q | (go ? operand_take : 16'd0)) >> 1;
      element_valid_q <= {element_valid_q[5:0], go && (op == OP_SCALE || op == OP_UPDATE)};
      scale_valid_q   <= {scale_valid_q[5:0], go && op == OP_SCALE};
      element_column_q[0]   <= column;
      element_position_q[0] <= index;
      scale_position_q[0]   <= index;
      for (int s = 1; s < 7; s++) begin
        element_column_q[s]   <= element_column_q[s-1];
        element_position_q[s] <= element_position_q[s-1];
        scale_position_q[s]   <= scale_position_q[s-1];
      end
    end
  end

  // Step through the phases
  logic forward_done;

  assign forward_done = !block_diag_q && count_q == block_last - 6'd1 && block_q == 5'(BLOCK_TOTAL - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q          <= PHASE_IDLE;
      count_q          <= '0;
      round_q          <= '0;
      gap_q            <= '0;
      diagonal_q       <= '0;
      position_q       <= '0;
      scale_column_q   <= '0;
      scale_next_q     <= '0;
      scale_left_q     <= 1'b0;
      pivot_wait_q     <= '0;
      pivot_armed_q    <= 1'b0;
      pass_q           <= '0;
      group_q          <= '0;
      group_position_q <= '0;
      group_left_q     <= 1'b0;
      block_q          <= '0;
      block_diag_q     <= 1'b0;
      hand_row_q       <= '0;
      hand_age_q       <= '0;
      hand_valid_q     <= 1'b0;
      hand_row2_q      <= '0;
      hand_age2_q      <= '0;
      hand_valid2_q    <= 1'b0;
      back_column_q    <= '0;
      back_position_q  <= '0;
      back_age_q       <= '0;
      estimate_take    <= 1'b0;
      pivot_start      <= 1'b0;
      tap_commit       <= 1'b0;
    end else begin
      estimate_take <= 1'b0;
      pivot_start   <= 1'b0;
      tap_commit    <= 1'b0;
      if (gap_q != 6'h3F) begin
        gap_q <= gap_q + 6'd1;
      end
      if (pivot_wait_q != 5'd0) begin
        pivot_wait_q <= pivot_wait_q - 5'd1;
      end
      if (hand_age_q != 6'h3F) begin
        hand_age_q <= hand_age_q + 6'd1;
      end
      if (hand_age2_q != 6'h3F) begin
        hand_age2_q <= hand_age2_q + 6'd1;
      end
      if (back_age_q != 6'h3F) begin
        back_age_q <= back_age_q + 6'd1;
      end

      case (phase_q)
        PHASE_IDLE: begin
          if (estimate_ready && !estimate_take) begin
            estimate_take <= 1'b1;
            count_q       <= '0;
            phase_q       <= PHASE_COPY;
          end
        end

        PHASE_COPY: begin
          count_q <= count_q + 6'd1;
          if (count_q == 6'd31) begin
            count_q <= '0;
            round_q <= '0;
            phase_q <= PHASE_LAG;
          end
        end

        // A round ends with the lane of its smallest lag
        PHASE_LAG: begin
          count_q <= count_q + 6'd1;
          if ({1'b0, count_q} == 7'd31 - 7'(round_q) * 7'(LANES)) begin
            gap_q   <= '0;
            phase_q <= PHASE_ROUND;
          end
        end

        PHASE_ROUND: begin
          if (go) begin
            count_q <= '0;
            if (round_q == 5'(ROUND_TOTAL - 1)) begin
              diagonal_q <= '0;
              position_q <= '0;
              phase_q    <= PHASE_FILL;
            end else begin
              round_q <= round_q + 5'd1;
              phase_q <= PHASE_LAG;
            end
          end
        end

        PHASE_FILL: begin
          if (go) begin
            if (position_q == count_of(diagonal_q) - 5'd1) begin
              position_q <= '0;
              diagonal_q <= diagonal_q + 6'd1;
              if (diagonal_q == 6'd59) begin
                // The first pivot is the loaded diagonal itself
                pivot_start    <= 1'b1;
                pivot_armed_q  <= 1'b1;
                pivot_wait_q   <= 5'(DIAGONAL_WAIT);
                scale_column_q <= '0;
                scale_next_q   <= count_of(6'd0) - 5'd1;
                scale_left_q   <= 1'b1;
                group_left_q   <= 1'b0;
                phase_q        <= PHASE_FACTOR;
              end
            end else begin
              position_q <= position_q + 5'd1;
            end
          end
        end

        PHASE_FACTOR: begin
          if (scale_go) begin
            if (scale_next_q == 5'd0) begin
              scale_left_q <= 1'b0;
            end else begin
              scale_next_q <= scale_next_q - 5'd1;
            end
          end else if (group_go) begin
            if (capture_pivot) begin
              pivot_armed_q <= 1'b1;
              pivot_wait_q  <= 5'(PIVOT_WAIT);
            end
            if (group_position_q == 5'd0) begin
              if (group_q == 6'd59) begin
                group_left_q <= 1'b0;
              end else begin
                group_q          <= group_q + 6'd1;
                group_position_q <= next_count - 5'd1;
              end
            end else begin
              group_position_q <= group_position_q - 5'd1;
            end
          end
          // Start the pass of the column just scaled and the scaling of the next with the last operation of both
          if ((scale_go && scale_next_q == 5'd0 && !group_left_q)
              || (group_go && group_q == 6'd59 && group_position_q == 5'd0 && !scale_left_q)) begin
            if (scale_column_q == 6'd59) begin
              block_q       <= '0;
              block_diag_q  <= 1'b1;
              hand_valid_q  <= 1'b0;
              hand_valid2_q <= 1'b0;
              gap_q         <= '0;
              phase_q       <= PHASE_FORWARD;
            end else begin
              pass_q           <= scale_column_q;
              group_q          <= scale_column_q + 6'd1;
              group_position_q <= count_of(scale_column_q + 6'd1) - 5'd1;
              group_left_q     <= 1'b1;
              scale_column_q   <= scale_column_q + 6'd1;
              scale_next_q     <= count_of(scale_column_q + 6'd1) - 5'd1;
              scale_left_q     <= 1'b1;
              pivot_armed_q    <= 1'b0;
            end
          end
        end

        PHASE_FORWARD: begin
          if (go) begin
            if (hand_off) begin
              hand_row2_q   <= hand_row_q;
              hand_age2_q   <= hand_age_q + 6'd1;
              hand_valid2_q <= hand_valid_q;
              hand_row_q    <= hand_row;
              hand_age_q    <= 6'd1;
              hand_valid_q  <= 1'b1;
            end
            if (block_diag_q) begin
              block_diag_q <= 1'b0;
              count_q      <= '0;
              if (block_last == 6'd0) begin
                block_q      <= block_q + 5'd1;
                block_diag_q <= 1'b1;
              end
            end else if (forward_done) begin
              gap_q   <= '0;
              phase_q <= PHASE_BACK;
            end else if (count_q == block_last - 6'd1) begin
              block_q      <= block_q + 5'd1;
              block_diag_q <= 1'b1;
            end else begin
              count_q <= count_q + 6'd1;
            end
          end
          if (forward_done && go) begin
            back_column_q   <= 6'd59;
            back_position_q <= '0;
            back_age_q      <= 6'd1;
          end
        end

        PHASE_BACK: begin
          if (go) begin
            if (last) begin
              back_age_q      <= 6'd1;
              back_position_q <= '0;
              back_column_q   <= back_column_q - 6'd1;
              if (back_column_q == 6'd0) begin
                gap_q   <= '0;
                phase_q <= PHASE_DRAIN;
              end
            end else begin
              back_position_q <= back_position_q + 5'd1;
            end
          end
        end

        // Let the last result and the tap exponent settle, then wait for the shadow set
        PHASE_DRAIN: begin
          if (gap_q == 6'(DRAIN)) begin
            phase_q <= PHASE_WAIT;
          end
        end

        PHASE_WAIT: begin
          if (!shadow_full) begin
            count_q <= '0;
            gap_q   <= '0;
            phase_q <= PHASE_TAPS;
          end
        end

        PHASE_TAPS: begin
          count_q <= count_q + 6'd1;
          if (count_q == 6'd59) begin
            gap_q   <= '0;
            phase_q <= PHASE_COMMIT;
          end
        end

        PHASE_COMMIT: begin
          if (gap_q == 6'd5) begin
            tap_commit <= 1'b1;
            phase_q    <= PHASE_IDLE;
          end
        end

        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Run the lane clocks while work is in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_active <= 1'b0;
    end else begin
      lanes_active <= (phase_q != PHASE_IDLE && phase_q != PHASE_WAIT) || (phase_q == PHASE_WAIT && !shadow_full)
                      || (phase_q == PHASE_IDLE && estimate_ready);
    end
  end

  // Status and the solve time, which saturates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_busy  <= 1'b0;
      solve_cycles <= '0;
    end else begin
      if (estimate_take) begin
        solver_busy  <= 1'b1;
        solve_cycles <= 16'd1;
      end else if (tap_commit) begin
        solver_busy <= 1'b0;
      end else if (solver_busy && solve_cycles != 16'hFFFF) begin
        solve_cycles <= solve_cycles + 16'd1;
      end
    end
  end

endmodule
