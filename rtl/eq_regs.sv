// Register file

module eq_regs #(
  parameter int SOLVER_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         access,
  input  logic         access_write,
  input  logic [7:0]   access_addr,
  input  logic [31:0]  access_wdata,
  output logic [31:0]  access_rdata,

  output logic [3:0]   cfg_periods,
  output logic [511:0] cfg_sequence,
  output logic [23:0]  cfg_noise_gain,
  output logic [3:0]   cfg_load_floor,
  output logic [5:0]   cfg_out_shift,
  output logic         flush,
  output logic         irq,

  input  logic         status_idle,
  input  logic         status_solver_busy,
  input  logic         status_estimate_held,
  input  logic         status_shadow_full,
  input  logic         status_buffer_empty,
  input  logic         status_buffer_full,
  input  logic [3:0]   status_queue_count,

  input  logic         taps_ready,
  input  logic         pivot_clamped,
  input  logic         estimate_dropped,
  input  logic         buffer_held_off,
  input  logic         packet_done,
  input  logic [15:0]  solve_cycles,
  input  logic [7:0]   tap_exponent
);

  localparam logic [7:0]  ADDR_ID           = 8'h00;
  localparam logic [7:0]  ADDR_CTRL         = 8'h01;
  localparam logic [7:0]  ADDR_STATUS       = 8'h02;
  localparam logic [7:0]  ADDR_IRQ_STATUS   = 8'h03;
  localparam logic [7:0]  ADDR_IRQ_ENABLE   = 8'h04;
  localparam logic [7:0]  ADDR_PREAMBLE     = 8'h05;
  localparam logic [7:0]  ADDR_NOISE_GAIN   = 8'h06;
  localparam logic [7:0]  ADDR_LOAD_FLOOR   = 8'h07;
  localparam logic [7:0]  ADDR_OUT_SHIFT    = 8'h08;
  localparam logic [7:0]  ADDR_CLAMP_COUNT  = 8'h09;
  localparam logic [7:0]  ADDR_DROP_COUNT   = 8'h0A;
  localparam logic [7:0]  ADDR_PACKET_COUNT = 8'h0B;
  localparam logic [7:0]  ADDR_SOLVE_CYCLES = 8'h0C;
  localparam logic [7:0]  ADDR_TAP_EXPONENT = 8'h0D;
  localparam logic [31:0] BLOCK_ID          = 32'h4845_5131;
  localparam logic [3:0]  LANE_COUNT        = 4'(SOLVER_LANES);
  localparam logic [3:0]  REVISION          = 4'd1;

  logic              write_access;
  logic              sequence_selected;
  logic [9:0]        status_q;
  logic [4:0]        irq_status_q;
  logic [4:0]        irq_events;
  logic [4:0]        irq_enable_q;
  logic [3:0]        periods_q;
  logic [23:0]       noise_gain_q;
  logic [3:0]        load_floor_q;
  logic [5:0]        out_shift_q;
  logic [15:0]       clamp_count_q;
  logic [15:0]       drop_count_q;
  logic [15:0]       packet_count_q;
  logic [15:0]       solve_cycles_q;
  logic [7:0]        tap_exponent_q;
  logic [31:0][15:0] sequence_q;

  assign write_access      = access & access_write;
  assign sequence_selected = (access_addr[7:5] == 3'b001);

  // Sample the status bits, which come from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
    end else begin
      status_q <= {status_queue_count,
                   status_buffer_full,
                   status_buffer_empty,
                   status_shadow_full,
                   status_estimate_held,
                   status_solver_busy,
                   status_idle};
    end
  end

  // Set interrupt bits from events, which win over a clearing write
  assign irq_events = {packet_done, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if (write_access && access_addr == ADDR_IRQ_STATUS) begin
      irq_status_q <= (irq_status_q & ~access_wdata[4:0]) | irq_events;
    end else begin
      irq_status_q <= irq_status_q | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_q & irq_enable_q);
    end
  end

  // Write the configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 5'd0;
      periods_q    <= 4'd8;
      noise_gain_q <= 24'd0;
      load_floor_q <= 4'd10;
      out_shift_q  <= 6'd0;
    end else if (write_access) begin
      if (access_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_q <= access_wdata[4:0];
      end
      if (access_addr == ADDR_PREAMBLE) begin
        periods_q <= access_wdata[3:0];
      end
      if (access_addr == ADDR_NOISE_GAIN) begin
        noise_gain_q <= access_wdata[23:0];
      end
      if (access_addr == ADDR_LOAD_FLOOR) begin
        load_floor_q <= access_wdata[3:0];
      end
      if (access_addr == ADDR_OUT_SHIFT) begin
        out_shift_q <= access_wdata[5:0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_q <= '0;
    end else if (write_access && sequence_selected) begin
      sequence_q[access_addr[4:0]] <= access_wdata[15:0];
    end
  end

  // Flush in the cycle of the write, the cycle in which a packet start meets it
  assign flush = write_access && access_addr == ADDR_CTRL && access_wdata[0];

  // Count events, an increment beside a clearing write leaving 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clamp_count_q <= '0;
    end else if (write_access && access_addr == ADDR_CLAMP_COUNT) begin
      clamp_count_q <= {15'd0, pivot_clamped};
    end else if (pivot_clamped && clamp_count_q != 16'hFFFF) begin
      clamp_count_q <= clamp_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count_q <= '0;
    end else if (write_access && access_addr == ADDR_DROP_COUNT) begin
      drop_count_q <= {15'd0, estimate_dropped};
    end else if (estimate_dropped && drop_count_q != 16'hFFFF) begin
      drop_count_q <= drop_count_q + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_count_q <= '0;
    end else if (write_access && access_addr == ADDR_PACKET_COUNT) begin
      packet_count_q <= {15'd0, packet_done};
    end else if (packet_done) begin
      packet_count_q <= packet_count_q + 16'd1;
    end
  end

  // Keep the figures of the last solution
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_cycles_q <= '0;
      tap_exponent_q <= '0;
    end else if (taps_ready) begin
      solve_cycles_q <= solve_cycles;
      tap_exponent_q <= tap_exponent;
    end
  end

  // Read any register in the cycle of the access
  always_comb begin
    access_rdata = 32'd0;
    if (sequence_selected) begin
      access_rdata = {16'd0, sequence_q[access_addr[4:0]]};
    end else begin
      case (access_addr)
        ADDR_ID:           access_rdata = BLOCK_ID;
        ADDR_STATUS:       access_rdata = {12'd0, REVISION, LANE_COUNT, status_q[9:6], 2'b00, status_q[5:0]};
        ADDR_IRQ_STATUS:   access_rdata = {27'd0, irq_status_q};
        ADDR_IRQ_ENABLE:   access_rdata = {27'd0, irq_enable_q};
        ADDR_PREAMBLE:     access_rdata = {28'd0, periods_q};
        ADDR_NOISE_GAIN:   access_rdata = {8'd0, noise_gain_q};
        ADDR_LOAD_FLOOR:   access_rdata = {28'd0, load_floor_q};
        ADDR_OUT_SHIFT:    access_rdata = {26'd0, out_shift_q};
        ADDR_CLAMP_COUNT:  access_rdata = {16'd0, clamp_count_q};
        ADDR_DROP_COUNT:   access_rdata = {16'd0, drop_count_q};
        ADDR_PACKET_COUNT: access_rdata = {16'd0, packet_count_q};
        ADDR_SOLVE_CYCLES: access_rdata = {16'd0, solve_cycles_q};
        ADDR_TAP_EXPONENT: access_rdata = {24'd0, tap_exponent_q};
        default:           access_rdata = 32'd0;
      endcase
    end
  end

  // Drive the configuration, with fewer than three periods acting as three
  assign cfg_periods    = (periods_q < 4'd3) ? 4'd3 : periods_q;
  assign cfg_sequence   = sequence_q;
  assign cfg_noise_gain = noise_gain_q;
  assign cfg_load_floor = load_floor_q;
  assign cfg_out_shift  = out_shift_q;

endmodule
