// Memory BIST controller

module eq_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       test_mbist_en,
  output logic       test_mbist_done,
  output logic       test_mbist_fail,
  output logic       functional_hold,

  output logic       matrix_bist_enable,
  output logic       matrix_bist_write,
  output logic       matrix_bist_read,
  output logic [7:0] matrix_bist_addr,
  output logic       matrix_bist_pattern,
  output logic       matrix_bist_check,
  output logic       matrix_bist_expect,
  input  logic [7:0] matrix_bist_fail,

  output logic       buffer_bist_enable,
  output logic       buffer_bist_write,
  output logic       buffer_bist_read,
  output logic [7:0] buffer_bist_addr,
  output logic       buffer_bist_pattern,
  output logic       buffer_bist_check,
  output logic       buffer_bist_expect,
  input  logic [7:0] buffer_bist_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RAISE,
    RUN,
    DRAIN,
    DONE,
    LOWER
  } state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  state_t     state_q;
  logic       enable_synced;
  logic       hold_q;
  logic       bist_enable_q;
  logic       group_q;
  logic [2:0] element_q;
  logic       second_q;
  logic [7:0] addr_q;
  logic [3:0] drain_q;
  logic       cut_q;
  logic       done_q;
  logic       fail_q;
  logic       any_fail_q;

  logic       single_op;
  logic       descending;
  logic       op_read;
  logic       op_write;
  logic       op_value;
  logic       last_addr;
  logic       last_op;
  logic       element_end;

  logic       matrix_write_q;
  logic       matrix_read_q;
  logic [7:0] matrix_addr_q;
  logic       matrix_pattern_q;
  logic       matrix_check_q;
  logic       matrix_check_d;
  logic       matrix_expect_q;
  logic       matrix_expect_d;
  logic       buffer_write_q;
  logic       buffer_read_q;
  logic [7:0] buffer_addr_q;
  logic       buffer_pattern_q;
  logic       buffer_check_q;
  logic       buffer_check_d;
  logic       buffer_expect_q;
  logic       buffer_expect_d;

  // Synchronize the BIST request
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (test_mbist_en),
    .q     (enable_synced)
  );

  // Decode March C-: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, r0
  assign single_op   = (element_q == 3'd0) || (element_q == LAST_ELEMENT);
  assign descending  = (element_q == 3'd3) || (element_q == 3'd4);
  assign op_read     = (element_q != 3'd0) && !second_q;
  assign op_write    = (element_q == 3'd0) || second_q;
  assign op_value    = op_read ? ((element_q == 3'd2) || (element_q == 3'd4))
                               : ((element_q == 3'd1) || (element_q == 3'd3));
  assign last_addr   = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign element_end = last_addr && (single_op || second_q);
  assign last_op     = element_end && (element_q == LAST_ELEMENT);

  // Step through entry, both groups and exit. A low enable seen at any point from
  // entry to the end of the drain cuts the run: BIST_EN is lowered and done is not
  // raised, and an enable that is high again then starts a whole new run from IDLE.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      hold_q        <= 1'b0;
      bist_enable_q <= 1'b0;
      group_q       <= 1'b0;
      element_q     <= 3'd0;
      second_q      <= 1'b0;
      addr_q        <= 8'd0;
      drain_q       <= 4'd0;
      done_q        <= 1'b0;
      cut_q         <= 1'b0;
    end else begin
      if (state_q == IDLE) begin
        cut_q <= 1'b0;
      end else if (!enable_synced && state_q != DONE && state_q != LOWER) begin
        cut_q <= 1'b1;
      end
      case (state_q)
        IDLE: begin
          if (enable_synced && !test_mode) begin
            state_q <= ENTER;
            hold_q  <= 1'b1;
          end
        end
        ENTER: begin
          state_q       <= RAISE;
          bist_enable_q <= 1'b1;
        end
        RAISE: begin
          state_q   <= RUN;
          group_q   <= 1'b0;
          element_q <= 3'd0;
          second_q  <= 1'b0;
          addr_q    <= 8'd0;
        end
        RUN: begin
          if (!enable_synced || cut_q || (last_op && group_q)) begin
            state_q <= DRAIN;
            drain_q <= 4'd0;
          end else if (last_op) begin
            group_q   <= 1'b1;
            element_q <= 3'd0;
            second_q  <= 1'b0;
            addr_q    <= 8'd0;
          end else if (!single_op && !second_q) begin
            second_q <= 1'b1;
          end else if (element_end) begin
            element_q <= element_q + 3'd1;
            second_q  <= 1'b0;
            addr_q    <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
          end else begin
            second_q <= 1'b0;
            addr_q   <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
          end
        end
        DRAIN: begin
          drain_q <= drain_q + 4'd1;
          if (drain_q == DRAIN_CYCLES) begin
            if (enable_synced && !cut_q) begin
              state_q <= DONE;
              done_q  <= 1'b1;
            end else begin
              state_q       <= LOWER;
              bist_enable_q <= 1'b0;
            end
          end
        end
        DONE: begin
          if (!enable_synced) begin
            state_q       <= LOWER;
            bist_enable_q <= 1'b0;
          end
        end
        LOWER: begin
          state_q <= IDLE;
          done_q  <= 1'b0;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Collect the collars' flags while BIST is enabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_fail_q <= 1'b0;
      fail_q     <= 1'b0;
    end else begin
      any_fail_q <= |{matrix_bist_fail, buffer_bist_fail};
      if (state_q == IDLE) begin
        fail_q <= 1'b0;
      end else if (state_q == RUN || state_q == DRAIN) begin
        fail_q <= fail_q | any_fail_q;
      end
    end
  end

  // Register each bus, changing only the group under test
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_write_q   <= 1'b0;
      matrix_read_q    <= 1'b0;
      matrix_addr_q    <= 8'd0;
      matrix_pattern_q <= 1'b0;
      buffer_write_q   <= 1'b0;
      buffer_read_q    <= 1'b0;
      buffer_addr_q    <= 8'd0;
      buffer_pattern_q <= 1'b0;
    end else begin
      matrix_write_q <= (state_q == RUN) && !group_q && op_write;
      matrix_read_q  <= (state_q == RUN) && !group_q && op_read;
      buffer_write_q <= (state_q == RUN) && group_q && op_write;
      buffer_read_q  <= (state_q == RUN) && group_q && op_read;
      if (state_q == RUN && !group_q) begin
        matrix_addr_q    <= addr_q;
        matrix_pattern_q <= op_value;
      end
      if (state_q == RUN && group_q) begin
        buffer_addr_q    <= addr_q;
        buffer_pattern_q <= op_value;
      end
    end
  end

  // Compare two cycles after each read, when the read register holds its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      matrix_check_d  <= 1'b0;
      matrix_check_q  <= 1'b0;
      matrix_expect_d <= 1'b0;
      matrix_expect_q <= 1'b0;
      buffer_check_d  <= 1'b0;
      buffer_check_q  <= 1'b0;
      buffer_expect_d <= 1'b0;
      buffer_expect_q <= 1'b0;
    end else begin
      matrix_check_d  <= matrix_read_q;
      matrix_check_q  <= matrix_check_d;
      matrix_expect_d <= matrix_pattern_q;
      matrix_expect_q <= matrix_expect_d;
      buffer_check_d  <= buffer_read_q;
      buffer_check_q  <= buffer_check_d;
      buffer_expect_d <= buffer_pattern_q;
      buffer_expect_q <= buffer_expect_d;
    end
  end

  // Keep BIST_EN low in scan, so that shifting cannot toggle it
  assign matrix_bist_enable  = bist_enable_q & ~test_mode;
  assign matrix_bist_write   = matrix_write_q;
  assign matrix_bist_read    = matrix_read_q;
  assign matrix_bist_addr    = matrix_addr_q;
  assign matrix_bist_pattern = matrix_pattern_q;
  assign matrix_bist_check   = matrix_check_q;
  assign matrix_bist_expect  = matrix_expect_q;

  assign buffer_bist_enable  = bist_enable_q & ~test_mode;
  assign buffer_bist_write   = buffer_write_q;
  assign buffer_bist_read    = buffer_read_q;
  assign buffer_bist_addr    = buffer_addr_q;
  assign buffer_bist_pattern = buffer_pattern_q;
  assign buffer_bist_check   = buffer_check_q;
  assign buffer_bist_expect  = buffer_expect_q;

  // Hold the functional logic in reset until the next core reset
  assign functional_hold = hold_q & ~test_mode;
  assign test_mbist_done = done_q;
  assign test_mbist_fail = done_q & fail_q;

endmodule
