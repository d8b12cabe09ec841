// Equalizer output stage

module eq_fir_output (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               packet_start,
  input  logic [5:0]         shift,
  input  logic               zero_taps,

  input  logic               sum_valid,
  input  logic signed [33:0] sum_re,
  input  logic signed [33:0] sum_im,

  output logic               transfer,
  output logic               busy,
  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tuser,
  output logic               m_axis_tvalid,
  input  logic               m_axis_tready
);

  localparam int DEPTH = 3;

  // Shift as rs(z, s) with n = s + 16 clamped to 0 to 50. The sum is moved
  // up 17 bits first so that one arithmetic right shift and a final rounding
  // halving cover both directions.
  logic               shifted_valid_q;
  logic signed [50:0] shifted_re_q;
  logic signed [50:0] shifted_im_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shifted_valid_q <= 1'b0;
    end else begin
      shifted_valid_q <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (zero_taps) begin
      shifted_re_q <= '0;
      shifted_im_q <= '0;
    end else begin
      shifted_re_q <= $signed({sum_re, 17'd0}) >>> shift;
      shifted_im_q <= $signed({sum_im, 17'd0}) >>> shift;
    end
  end

  // Clamp to 18 bits and round
  logic               rounded_valid_q;
  logic signed [17:0] rounded_re_q;
  logic signed [17:0] rounded_im_q;

  function automatic logic signed [17:0] round_half(input logic signed [50:0] value);
    logic signed [17:0] clamped;
    logic signed [18:0] incremented;
    if (value > 51'sd131071) begin
      clamped = 18'sd131071;
    end else if (value < -51'sd131072) begin
      clamped = -18'sd131072;
    end else begin
      clamped = value[17:0];
    end
    incremented = 19'(clamped) + 19'sd1;
    return incremented[18:1];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rounded_valid_q <= 1'b0;
    end else begin
      rounded_valid_q <= shifted_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rounded_re_q <= round_half(shifted_re_q);
    rounded_im_q <= round_half(shifted_im_q);
  end

  // Saturate
  logic [15:0] result_re;
  logic [15:0] result_im;

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7fff;
    end else if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign result_re = saturate(rounded_re_q);
  assign result_im = saturate(rounded_im_q);

  // Queue the outputs behind the port registers. An output passes the
  // queue when the queue is empty and the skid register is free.
  logic [32:0] entry_q [DEPTH];
  logic [32:0] head_q;
  logic [32:0] skid_q;
  logic        skid_valid_q;
  logic        hold;
  logic [1:0]  count_q;
  logic        first_q;
  logic        push;
  logic        queued;
  logic        accept;
  logic        pop;
  logic        bypass;
  logic        enqueue;
  logic [1:0]  slot;
  logic        offer;
  logic [32:0] offer_entry;

  assign push        = rounded_valid_q;
  assign queued      = count_q != 2'd0;
  assign accept      = ~skid_valid_q;
  assign pop         = queued & accept;
  assign bypass      = push & ~queued & accept;
  assign enqueue     = push & ~bypass;
  assign slot        = count_q - {1'b0, pop};
  assign offer       = queued | push;
  assign offer_entry = queued ? entry_q[0] : {first_q, result_im, result_re};
  assign transfer    = offer & accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      first_q <= 1'b0;
      for (int e = 0; e < DEPTH; e++) begin
        entry_q[e] <= '0;
      end
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (enqueue && (slot == 2'(e))) begin
          entry_q[e] <= {first_q, result_im, result_re};
        end else if (pop && (e < DEPTH - 1)) begin
          entry_q[e] <= entry_q[e+1];
        end
      end
      count_q <= count_q + {1'b0, enqueue} - {1'b0, pop};
      if (packet_start) begin
        first_q <= 1'b1;
      end else if (push) begin
        first_q <= 1'b0;
      end
    end
  end

  // Hold the port in the output register and catch a stalled output in the
  // skid register. Only the output register's load and the two valid flags
  // see m_axis_tready, because it arrives late in the cycle.
  assign hold = m_axis_tvalid & ~m_axis_tready;
  assign busy = m_axis_tvalid | skid_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid_q  <= 1'b0;
      head_q        <= '0;
      skid_q        <= '0;
    end else begin
      m_axis_tvalid <= hold | skid_valid_q | offer;
      skid_valid_q  <= hold & (skid_valid_q | offer);
      if (accept) begin
        skid_q <= offer_entry;
      end
      if (!hold) begin
        head_q <= skid_valid_q ? skid_q : offer_entry;
      end
    end
  end

  assign m_axis_tdata = head_q[31:0];
  assign m_axis_tuser = head_q[32];

endmodule
