// Packet sequencer

module eq_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        packet_open,
  input  logic        packet_close,
  input  logic [11:0] packet_words,
  output logic        queue_full,

  input  logic        result_valid,
  input  logic        result_new,
  input  logic [5:0]  cfg_out_shift,

  output logic        head_valid,
  output logic        head_closed,
  output logic [11:0] head_words,
  output logic        head_known,
  output logic        head_new,
  output logic [5:0]  head_out_shift,
  input  logic        head_done,

  output logic [3:0]  queue_count,
  output logic        estimate_dropped,
  output logic        packet_done
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0] closed_q;
  logic [ENTRIES-1:0] known_q;
  logic [ENTRIES-1:0] new_q;
  logic [11:0]        words_q [ENTRIES];
  logic [5:0]         out_shift_q [ENTRIES];

  logic [2:0] head_q;
  logic [2:0] tail_q;
  logic [2:0] close_q;
  logic [2:0] result_q;
  logic [3:0] count_q;

  // Set the entry flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_q <= '0;
      known_q  <= '0;
      new_q    <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (packet_open && (tail_q == 3'(e))) begin
          closed_q[e] <= 1'b0;
          known_q[e]  <= 1'b0;
          new_q[e]    <= 1'b0;
        end else begin
          if (packet_close && (close_q == 3'(e))) begin
            closed_q[e] <= 1'b1;
          end
          if (result_valid && (result_q == 3'(e))) begin
            known_q[e] <= 1'b1;
            new_q[e]   <= result_new;
          end
        end
      end
    end
  end

  // Capture the entry fields
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (packet_open && (tail_q == 3'(e))) begin
        out_shift_q[e] <= cfg_out_shift;
      end
      if (packet_close && (close_q == 3'(e))) begin
        words_q[e] <= packet_words;
      end
    end
  end

  // Advance the queue pointers. Closes and results each arrive in packet order.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_q   <= 3'd0;
      tail_q   <= 3'd0;
      close_q  <= 3'd0;
      result_q <= 3'd0;
      count_q  <= 4'd0;
    end else begin
      if (packet_open) begin
        tail_q <= tail_q + 3'd1;
      end
      if (packet_close) begin
        close_q <= close_q + 3'd1;
      end
      if (result_valid) begin
        result_q <= result_q + 3'd1;
      end
      if (head_done) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + {3'd0, packet_open} - {3'd0, head_done};
    end
  end

  // Count the start that the ingress accepted in the previous cycle, so that
  // the ingress can hold off the next one without a cycle of delay
  assign queue_full  = count_q[3] | (packet_open & (count_q == 4'd7));
  assign queue_count = count_q;

  // Show the oldest packet
  assign head_valid     = count_q != 4'd0;
  assign head_closed    = closed_q[head_q];
  assign head_words     = words_q[head_q];
  assign head_known     = known_q[head_q];
  assign head_new       = new_q[head_q];
  assign head_out_shift = out_shift_q[head_q];

  assign estimate_dropped = result_valid & ~result_new;
  assign packet_done      = head_done;

endmodule
