// Solver lane

module eq_solver_lane
  import eq_solver_pkg::*;
#(
  parameter int LANES = 8,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        active,

  input  logic        issue_valid,
  input  logic [3:0]  issue_op,
  input  logic [5:0]  issue_column,
  input  logic [4:0]  issue_index,
  input  logic [5:0]  issue_step,
  input  logic        issue_first,
  input  logic        issue_last,
  input  logic        issue_flag,
  input  logic [4:0]  issue_shift,
  input  logic        fetch_valid,
  input  logic [2:0]  fetch_lane,
  input  logic [4:0]  fetch_slot,

  input  logic [47:0] operand,
  input  logic        store_valid,
  input  logic [2:0]  store_lane,
  input  logic [4:0]  store_slot,

  output logic        read_valid,
  output logic [2:0]  read_bank,
  output logic [7:0]  read_addr,
  output logic [2:0]  data_bank,
  input  logic [31:0] read_data,
  output logic        write_valid,
  output logic [2:0]  write_bank,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,

  output logic [63:0] gather
);

  localparam logic [ROWS*8-1:0] ROUNDS = round_table(LANES);
  localparam logic [ROWS*8-1:0] BLOCKS = block_table(LANES);
  localparam int                SLOTS  = position_count(LANES);
  localparam logic [2:0]        HOME   = 3'(lane_home(LANES, LANE));

  // Multiplier operand X
  localparam logic [2:0] X_ZERO  = 3'd0;
  localparam logic [2:0] X_BANK  = 3'd1;
  localparam logic [2:0] X_SLOT  = 3'd2;
  localparam logic [2:0] X_ONE   = 3'd3;
  localparam logic [2:0] X_SHIFT = 3'd4;

  // Rounding row of the product tree
  localparam logic [1:0] ROUND_UPDATE = 2'd1;
  localparam logic [1:0] ROUND_SCALE  = 2'd2;
  localparam logic [1:0] ROUND_SHIFT  = 2'd3;

  // Control of one operation from decode to the product tree
  typedef struct packed {
    logic       write;
    logic [2:0] bank;
    logic [7:0] addr;
    logic [4:0] slot;
    logic       y_slot;
    logic       y_conj;
    logic [2:0] x_select;
    logic       flip_re;
    logic       flip_im;
    logic [1:0] rounding;
    logic       scale;
    logic [4:0] shift;
    logic       use_acc;
    logic       uk_load;
    logic       back;
    logic       back_first;
    logic       own;
    logic       raw;
    logic       slot_write;
    logic       send_acc;
    logic       send_pivot;
    logic       send_beats;
  } early_t;

  // Control from the product tree to the result
  typedef struct packed {
    logic        write;
    logic [2:0]  bank;
    logic [7:0]  addr;
    logic [4:0]  slot;
    logic [4:0]  shift;
    logic        raw;
    logic        slot_write;
    logic        send_acc;
    logic        send_pivot;
    logic        send_beats;
    logic [18:0] uk;
    logic        own;
  } late_t;

  logic lane_clk;

  // Gate the lane clock while the solver has no work for it
  eq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // Issue register
  logic        ctl_valid;
  logic [3:0]  ctl_op;
  logic [5:0]  ctl_column;
  logic [4:0]  ctl_index;
  logic [5:0]  ctl_step;
  logic        ctl_first;
  logic        ctl_last;
  logic        ctl_flag;
  logic [4:0]  ctl_shift;
  logic        ctl_fetch;
  logic [4:0]  ctl_fetch_slot;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_valid      <= 1'b0;
      ctl_op         <= OP_NONE;
      ctl_column     <= '0;
      ctl_index      <= '0;
      ctl_step       <= '0;
      ctl_first      <= 1'b0;
      ctl_last       <= 1'b0;
      ctl_flag       <= 1'b0;
      ctl_shift      <= '0;
      ctl_fetch      <= 1'b0;
      ctl_fetch_slot <= '0;
    end else begin
      ctl_valid      <= issue_valid;
      ctl_op         <= issue_op;
      ctl_column     <= issue_column;
      ctl_index      <= issue_index;
      ctl_step       <= issue_step;
      ctl_first      <= issue_first;
      ctl_last       <= issue_last;
      ctl_flag       <= issue_flag;
      ctl_shift      <= issue_shift;
      ctl_fetch      <= fetch_valid && fetch_lane == 3'(LANE);
      ctl_fetch_slot <= fetch_slot;
    end
  end

  // Look up this lane's row at the position or in the block
  logic       position_valid;
  logic [5:0] position_row;
  logic [7:0] position_base;
  logic       block_valid;
  logic [5:0] block_row;
  logic [7:0] block_base;
  logic       lag_valid;
  logic [5:0] lag;

  always_comb begin
    position_valid = 1'b0;
    position_row   = 6'd0;
    position_base  = 8'd0;
    block_valid    = 1'b0;
    block_row      = 6'd0;
    block_base     = 8'd0;
    for (int r = 0; r < ROWS; r++) begin
      if (int'(ROUNDS[r*8+5 +: 3]) == LANE && ROUNDS[r*8 +: 5] == ctl_index) begin
        position_valid = 1'b1;
        position_row   = 6'(r);
        position_base  = 8'(base_of(r));
      end
      if (int'(BLOCKS[r*8+5 +: 3]) == LANE && BLOCKS[r*8 +: 5] == ctl_index) begin
        block_valid = 1'b1;
        block_row   = 6'(r);
        block_base  = 8'(base_of(r));
      end
    end
  end

  always_comb begin
    lag_valid = 1'b0;
    lag       = 6'd0;
    for (int q = 0; q < round_count(LANES); q++) begin
      if (q * LANES + LANE < 32 && ctl_index == 5'(q)) begin
        lag_valid = 1'b1;
        lag       = 6'(q * LANES + LANE);
      end
    end
  end

  // Decode the operation for this lane
  logic       op_copy;
  logic       op_lag;
  logic       op_round;
  logic       op_fill;
  logic       op_scale;
  logic       op_update;
  logic       op_diag;
  logic       op_forward;
  logic       op_back;
  logic       in_group;
  logic       on_diagonal;
  logic       take;
  logic       reads;
  logic       writes;
  logic [2:0] bank;
  logic [7:0] address;
  logic [6:0] lag_address;

  assign op_copy    = ctl_valid && ctl_op == OP_COPY;
  assign op_lag     = ctl_valid && ctl_op == OP_LAG;
  assign op_round   = ctl_valid && ctl_op == OP_ROUND;
  assign op_fill    = ctl_valid && ctl_op == OP_FILL;
  assign op_scale   = ctl_valid && ctl_op == OP_SCALE;
  assign op_update  = ctl_valid && ctl_op == OP_UPDATE;
  assign op_diag    = ctl_valid && ctl_op == OP_DIAG;
  assign op_forward = ctl_valid && ctl_op == OP_FORWARD;
  assign op_back    = ctl_valid && ctl_op == OP_BACK;

  assign in_group    = position_valid && position_row >= ctl_column;
  assign on_diagonal = position_row == ctl_column;
  assign lag_address = 7'(ctl_step) + 7'(lag);

  always_comb begin
    take = 1'b0;
    if (op_copy) begin
      take = 1'b1;
    end else if (op_lag) begin
      take = lag_valid && lag_address <= 7'd31;
    end else if (op_round) begin
      take = lag_valid;
    end else if (op_fill || op_scale || op_update || op_back) begin
      take = in_group;
    end else if (op_diag) begin
      take = block_valid;
    end else if (op_forward) begin
      take = block_valid && ctl_step < block_row;
    end
  end

  assign reads  = take && (op_lag || (op_scale && !on_diagonal) || op_update || op_diag || op_forward || op_back);
  assign writes = take && (op_copy || op_fill || op_scale || op_update);

  always_comb begin
    bank    = position_row[2:0];
    address = position_base + 8'(ctl_column);
    if (op_copy) begin
      bank    = HOME;
      address = 8'(ctl_step);
    end else if (op_lag) begin
      bank    = HOME;
      address = 8'(lag_address);
    end else if (op_fill) begin
      address = position_base + 8'(position_row) - 8'(ctl_column);
    end else if (op_diag) begin
      bank    = block_row[2:0];
      address = block_base + 8'(block_row);
    end else if (op_forward) begin
      bank    = block_row[2:0];
      address = block_base + 8'(ctl_step);
    end
  end


  // Operand routing and the result of each operation
  // A lane that does not take an operation multiplies zero and keeps its accumulator.
  early_t decoded;

  always_comb begin
    decoded            = '0;
    decoded.write      = writes;
    decoded.bank       = bank;
    decoded.addr       = address;
    decoded.slot       = ctl_index;
    decoded.x_select   = take ? X_BANK : X_ZERO;
    decoded.use_acc    = 1'b1;
    decoded.shift      = ctl_shift;
    decoded.back       = op_back;
    decoded.back_first = op_back && ctl_first;
    decoded.own        = op_forward || op_diag;
    if (op_copy || op_fill) begin
      decoded.x_select = X_ONE;
      decoded.use_acc  = 1'b0;
    end
    if (op_scale) begin
      decoded.use_acc = 1'b0;
      if (on_diagonal) begin
        decoded.x_select = take ? X_ONE : X_ZERO;
        decoded.raw      = 1'b1;
      end else begin
        decoded.scale      = 1'b1;
        decoded.rounding   = ROUND_SCALE;
        decoded.slot_write = take;
      end
    end
    if (op_update) begin
      decoded.x_select   = take ? X_SLOT : X_ZERO;
      decoded.flip_re    = 1'b1;
      decoded.flip_im    = 1'b1;
      decoded.rounding   = ROUND_UPDATE;
      decoded.use_acc    = 1'b0;
      decoded.send_pivot = take && ctl_flag && on_diagonal;
    end
    if (op_round) begin
      decoded.x_select   = X_ZERO;
      decoded.rounding   = ROUND_SHIFT;
      decoded.slot_write = take;
    end
    if (op_lag) begin
      decoded.use_acc  = !ctl_first;
      decoded.send_acc = take && ctl_flag;
    end
    if (op_diag) begin
      decoded.x_select   = X_ZERO;
      decoded.use_acc    = 1'b0;
      decoded.uk_load    = take;
      decoded.send_beats = take && block_row == 6'd0;
    end
    if (op_forward) begin
      decoded.flip_re    = 1'b1;
      decoded.flip_im    = 1'b1;
      decoded.send_beats = take && ctl_step == block_row - 6'd1;
    end
    if (op_back) begin
      decoded.use_acc    = !ctl_first;
      decoded.y_slot     = 1'b1;
      decoded.send_beats = ctl_last;
      if (take && on_diagonal) begin
        decoded.x_select = X_SHIFT;
        decoded.uk_load  = 1'b1;
      end else begin
        decoded.y_conj  = 1'b1;
        decoded.flip_re = 1'b1;
      end
    end
  end

  // Decode register, with the read toward the crossbar
  early_t a_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
      read_addr  <= '0;
      a_q        <= '0;
    end else begin
      read_valid <= reads;
      read_bank  <= bank;
      read_addr  <= address;
      a_q        <= decoded;
    end
  end

  // Wait for the read data, three cycles
  localparam int WAIT = 3;

  early_t w_q [WAIT];

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < WAIT; s++) begin
        w_q[s] <= '0;
      end
    end else begin
      w_q[0] <= a_q;
      for (int s = 1; s < WAIT; s++) begin
        w_q[s] <= w_q[s-1];
      end
    end
  end

  // The crossbar registers the read data of the bank named in this cycle
  assign data_bank = w_q[WAIT-1].bank;

  // Slots hold one value for each row of the lane
  logic [47:0] slot [SLOTS];
  logic [47:0] slot_read;
  logic [47:0] fetch_read;

  always_comb begin
    slot_read  = slot[0];
    fetch_read = slot[0];
    for (int s = 0; s < SLOTS; s++) begin
      if (w_q[WAIT-1].slot == 5'(s)) begin
        slot_read = slot[s];
      end
      if (ctl_fetch_slot == 5'(s)) begin
        fetch_read = slot[s];
      end
    end
  end

  // Register the operands beside the read data, with three times Y for the Booth digits
  logic signed [23:0] y_re_q;
  logic signed [23:0] y_im_q;
  logic signed [25:0] y3_re_q;
  logic signed [25:0] y3_im_q;
  logic [31:0]        x_slot_q;
  logic signed [23:0] y_re_next;
  logic signed [23:0] y_im_next;

  assign y_re_next = w_q[WAIT-1].y_slot ? slot_read[23:0] : operand[23:0];
  assign y_im_next = w_q[WAIT-1].y_slot ? slot_read[47:24] : operand[47:24];

  always_ff @(posedge lane_clk) begin
    y_re_q   <= y_re_next;
    y_im_q   <= y_im_next;
    y3_re_q  <= 26'(y_re_next) + (26'(y_re_next) <<< 1);
    y3_im_q  <= 26'(y_im_next) + (26'(y_im_next) <<< 1);
    x_slot_q <= {slot_read[39:24], slot_read[15:0]};
  end

  early_t e_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_q <= '0;
    end else begin
      e_q <= w_q[WAIT-1];
    end
  end

  // Product tree stage
  // X is recoded in radix-8 Booth digits, and each part of the product sums 12 rows of multiples of Y, a row for the bank value or the rounding, and a row of sign corrections. Negating a product flips the sign of every digit, which is exact, and so does the conjugate of Y, on the products of its imaginary part.
  localparam int WIDTH = 48;
  localparam int TREE  = 14;
  localparam int ROWS_EACH = 6;

  // Each row is stored as {~sign, magnitude bits} and owes -2^25 at its place, 12 rows in all
  localparam logic [WIDTH-1:0] CORRECTION = WIDTH'(-(64'd37449 << 26));

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [23:0] y_re;
  logic signed [23:0] y_im;
  logic signed [25:0] y3_re;
  logic signed [25:0] y3_im;
  logic [4:0]         shift;
  logic [WIDTH-1:0]   extra_re;
  logic [WIDTH-1:0]   extra_im;

  always_comb begin
    case (e_q.x_select)
      X_BANK:  {x_im, x_re} = read_data;
      X_SLOT:  {x_im, x_re} = x_slot_q;
      X_ONE:   {x_im, x_re} = {16'sd0, 16'sd1};
      X_SHIFT: {x_im, x_re} = {16'sd0, 16'sd2048};
      default: {x_im, x_re} = '0;
    endcase
    y_re  = y_re_q;
    y3_re = y3_re_q;
    y_im  = e_q.scale ? 24'sd0 : y_im_q;
    y3_im = e_q.scale ? 26'sd0 : y3_im_q;
    shift = e_q.scale ? 5'd15 - {2'b00, y_im_q[2:0]} : e_q.shift;
    extra_re = '0;
    extra_im = '0;
    case (e_q.rounding)
      ROUND_UPDATE: begin
        extra_re = (WIDTH'($signed(read_data[15:0])) << 14) | WIDTH'(14'h1FFF);
        extra_im = (WIDTH'($signed(read_data[31:16])) << 14) | WIDTH'(14'h1FFF);
      end
      ROUND_SCALE, ROUND_SHIFT: begin
        if (shift != 5'd0) begin
          extra_re = WIDTH'(1) << (shift - 5'd1);
          extra_im = WIDTH'(1) << (shift - 5'd1);
        end
      end
      default: begin
      end
    endcase
  end

  // Radix-8 Booth rows of x times y, with the last digit's sign kept apart
  function automatic logic [ROWS_EACH*WIDTH:0] booth_rows(
    input logic signed [15:0] x,
    input logic signed [23:0] y,
    input logic signed [25:0] y3,
    input logic               negate
  );
    logic [ROWS_EACH*WIDTH-1:0] result;
    logic [17:0]                extended;
    logic [3:0]                 bits;
    logic [2:0]                 size;
    logic                       neg;
    logic                       neg_last;
    logic [25:0]                multiple;
    logic [25:0]                row;
    result   = '0;
    neg_last = 1'b0;
    extended = 18'(x);
    for (int k = 0; k < ROWS_EACH; k++) begin
      bits     = {extended[3*k+2], extended[3*k+1], extended[3*k], (k == 0) ? 1'b0 : extended[3*k-1]};
      size     = bits[3] ? ~bits[2:0] : bits[2:0];
      neg      = bits[3] ^ negate;
      case (size)
        3'd1, 3'd2: multiple = 26'(y);
        3'd3, 3'd4: multiple = 26'(y) <<< 1;
        3'd5, 3'd6: multiple = y3;
        3'd7:       multiple = 26'(y) <<< 2;
        default:    multiple = 26'd0;
      endcase
      row = multiple ^ {26{neg}};
      result[k*WIDTH +: WIDTH] = result[k*WIDTH +: WIDTH] | (WIDTH'({~row[25], row[24:0]}) << (3 * k));
      if (k < ROWS_EACH - 1) begin
        result[(k+1)*WIDTH + 3*k] = neg;
      end else begin
        neg_last = neg;
      end
    end
    return {neg_last, result};
  endfunction

  logic [ROWS_EACH*WIDTH:0] rows_re_a;
  logic [ROWS_EACH*WIDTH:0] rows_re_b;
  logic [ROWS_EACH*WIDTH:0] rows_im_a;
  logic [ROWS_EACH*WIDTH:0] rows_im_b;
  logic [TREE*WIDTH-1:0]    tree_re;
  logic [TREE*WIDTH-1:0]    tree_im;
  logic [WIDTH-1:0]         fix_re;
  logic [WIDTH-1:0]         fix_im;

  // re = x_re y_re - x_im y_im, im = x_re y_im + x_im y_re, with y_im negated for a conjugate
  assign rows_re_a = booth_rows(x_re, y_re, y3_re, e_q.flip_re);
  assign rows_re_b = booth_rows(x_im, y_im, y3_im, !e_q.flip_re ^ e_q.y_conj);
  assign rows_im_a = booth_rows(x_re, y_im, y3_im, e_q.flip_im ^ e_q.y_conj);
  assign rows_im_b = booth_rows(x_im, y_re, y3_re, e_q.flip_im);

  always_comb begin
    fix_re = CORRECTION;
    fix_im = CORRECTION;
    fix_re[16:15] = 2'(rows_re_a[ROWS_EACH*WIDTH]) + 2'(rows_re_b[ROWS_EACH*WIDTH]);
    fix_im[16:15] = 2'(rows_im_a[ROWS_EACH*WIDTH]) + 2'(rows_im_b[ROWS_EACH*WIDTH]);
  end

  assign tree_re = {fix_re, extra_re, rows_re_b[ROWS_EACH*WIDTH-1:0], rows_re_a[ROWS_EACH*WIDTH-1:0]};
  assign tree_im = {fix_im, extra_im, rows_im_b[ROWS_EACH*WIDTH-1:0], rows_im_a[ROWS_EACH*WIDTH-1:0]};

  logic [WIDTH-1:0] tree_sum_re;
  logic [WIDTH-1:0] tree_carry_re;
  logic [WIDTH-1:0] tree_sum_im;
  logic [WIDTH-1:0] tree_carry_im;

  eq_solver_tree #(
    .ROWS  (TREE),
    .WIDTH (WIDTH)
  ) u_tree_re (
    .rows  (tree_re),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  eq_solver_tree #(
    .ROWS  (TREE),
    .WIDTH (WIDTH)
  ) u_tree_im (
    .rows  (tree_im),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  logic [WIDTH-1:0] m1_sum_re;
  logic [WIDTH-1:0] m1_carry_re;
  logic [WIDTH-1:0] m1_sum_im;
  logic [WIDTH-1:0] m1_carry_im;

  always_ff @(posedge lane_clk) begin
    m1_sum_re   <= tree_sum_re;
    m1_carry_re <= tree_carry_re;
    m1_sum_im   <= tree_sum_im;
    m1_carry_im <= tree_carry_im;
  end

  // Follow the diagonal word of the row being handed off
  // The word travels with the operation, so a diagonal read of the next block or group cannot overtake it.
  logic [18:0] uk_q;
  logic        uk_own_q;
  logic [18:0] uk_now;
  logic        own_now;

  assign uk_now  = e_q.uk_load ? read_data[18:0] : uk_q;
  assign own_now = e_q.own || e_q.uk_load || (uk_own_q && !e_q.back_first);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      uk_q     <= '0;
      uk_own_q <= 1'b0;
    end else begin
      uk_q <= uk_now;
      if (e_q.back) begin
        uk_own_q <= own_now;
      end
    end
  end

  late_t f_q;
  logic  f_use_acc;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      f_q       <= '0;
      f_use_acc <= 1'b1;
    end else begin
      f_q.write      <= e_q.write;
      f_q.bank       <= e_q.bank;
      f_q.addr       <= e_q.addr;
      f_q.slot       <= e_q.slot;
      f_q.shift      <= shift;
      f_q.raw        <= e_q.raw;
      f_q.slot_write <= e_q.slot_write;
      f_q.send_acc   <= e_q.send_acc;
      f_q.send_pivot <= e_q.send_pivot;
      f_q.send_beats <= e_q.send_beats;
      f_q.uk         <= uk_now;
      f_q.own        <= own_now;
      f_use_acc      <= e_q.use_acc;
    end
  end

  // Sum stage, which is also the accumulator
  // The accumulator loop closes in this one cycle: the tree's two rows and the accumulator through one full adder row and the carry chain.
  logic [WIDTH-1:0] acc_re;
  logic [WIDTH-1:0] acc_im;
  logic [WIDTH-1:0] acc_next_re;
  logic [WIDTH-1:0] acc_next_im;

  assign acc_next_re = m1_sum_re + m1_carry_re + (f_use_acc ? acc_re : '0);
  assign acc_next_im = m1_sum_im + m1_carry_im + (f_use_acc ? acc_im : '0);

  always_ff @(posedge lane_clk) begin
    acc_re <= acc_next_re;
    acc_im <= acc_next_im;
  end

  late_t g_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      g_q <= '0;
    end else begin
      g_q <= f_q;
    end
  end

  // Result stage: round and saturate, or the raw word of a pivot
  // Every value that is rounded here fits 37 bits: an update or a scaled element stays within 2^32, and a lag within 2^35.
  localparam int NARROW = 37;

  function automatic logic signed [15:0] sat16(input logic signed [NARROW-1:0] value);
    if (value > NARROW'(32767)) begin
      return 16'sd32767;
    end else if (value < -NARROW'(32768)) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  logic signed [NARROW-1:0] shifted_re;
  logic signed [NARROW-1:0] shifted_im;
  logic signed [15:0]       result_re;
  logic signed [15:0]       result_im;

  always_comb begin
    shifted_re = $signed(acc_re[NARROW-1:0]) >>> g_q.shift;
    shifted_im = $signed(acc_im[NARROW-1:0]) >>> g_q.shift;
    if (g_q.raw) begin
      result_re = acc_re[15:0];
      result_im = acc_im[15:0];
    end else begin
      result_re = sat16(shifted_re);
      result_im = sat16(shifted_im);
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_bank  <= '0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      write_valid <= g_q.write;
      write_bank  <= g_q.bank;
      write_addr  <= g_q.addr;
      write_data  <= {result_im, result_re};
    end
  end

  // Store scaled columns and rounded lags, and the results sent to this lane
  // Each slot has its own clock gate, so a slot that is not written needs no hold multiplexer.
  logic        store_here;
  logic [47:0] slot_data;

  assign store_here = store_valid && store_lane == 3'(LANE);
  assign slot_data  = g_q.slot_write ? {24'(result_im), 24'(result_re)} : operand;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic        slot_clk;
    logic [47:0] value;

    eq_clock_gate u_clock_gate (
      .clk       (lane_clk),
      .enable    ((g_q.slot_write && g_q.slot == 5'(s)) || (store_here && store_slot == 5'(s))),
      .test_mode (test_mode),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= slot_data;
    end

    assign slot[s] = value;
  end

  // Lane bus toward the center, zero when idle
  logic        beat_q;
  logic [50:0] beat_value_q;
  logic [63:0] gather_next;

  always_comb begin
    gather_next = '0;
    if (ctl_fetch) begin
      gather_next = gather_next | {16'd0, fetch_read};
    end
    if (g_q.send_acc) begin
      gather_next = gather_next | {16'd0, acc_re};
    end
    if (g_q.send_pivot) begin
      gather_next = gather_next | {16'd0, 48'(result_re)};
    end
    if (g_q.send_beats) begin
      gather_next = gather_next | {g_q.own ? g_q.uk[15:0] : 16'd0, acc_re};
    end
    if (beat_q) begin
      gather_next = gather_next | {13'd0, beat_value_q};
    end
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      gather       <= '0;
      beat_q       <= 1'b0;
      beat_value_q <= '0;
    end else begin
      gather       <= gather_next;
      beat_q       <= g_q.send_beats;
      beat_value_q <= {g_q.own ? g_q.uk[18:16] : 3'd0, acc_im};
    end
  end

endmodule
