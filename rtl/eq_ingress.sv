// Sample ingress

module eq_ingress (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        word_valid,
  output logic [47:0] word,
  input  logic        word_ready,

  output logic        packet_open,
  output logic        packet_close,
  output logic [11:0] packet_words,
  input  logic        queue_full,
  input  logic        flush,

  output logic        sample_valid,
  output logic [23:0] sample,
  output logic        sample_first,
  output logic        buffer_held_off
);

  logic        open_q;
  logic        half_q;
  logic [23:0] pending_q;
  logic [11:0] words_q;
  logic        flush_wait_q;
  logic        out_valid_q;
  logic        out_last_q;
  logic [47:0] out_word_q;
  logic        close_now_q;
  logic [11:0] close_words_q;
  logic        sample_valid_q;
  logic        sample_first_q;
  logic [23:0] sample_q;
  logic        held_off_q;

  logic        held_off;
  logic        accept;
  logic        start;
  logic        sample_in;
  logic        end_flush;
  logic        end_any;
  logic        slot_free;
  logic        pad_now;
  logic        end_done;
  logic        word_load;
  logic        out_drain;
  logic        out_valid_next;
  logic        half_next;

  // Take samples from the first cycle out of reset. A sample that completes
  // a word waits while a word is waiting for a full buffer, and a packet
  // start waits while the queue is full.
  assign held_off      = half_q & out_valid_q & ~word_ready;
  assign s_axis_tready = rst_n & ~held_off & ~(s_axis_tuser & queue_full);

  assign accept    = s_axis_tvalid & s_axis_tready;
  assign start     = accept & s_axis_tuser;
  assign sample_in = accept & ~s_axis_tuser & open_q & ~flush_wait_q;

  // End the open packet
  assign end_flush = open_q & ~start & (flush_wait_q | (flush & ~sample_in));
  assign end_any   = (start & open_q) | end_flush;
  assign out_drain = out_valid_q & word_ready;
  assign slot_free = ~out_valid_q | word_ready;
  assign pad_now   = end_any & half_q & slot_free;
  assign end_done  = end_any & (~half_q | slot_free);

  // Form buffer words
  assign word_load      = (sample_in & half_q) | pad_now;
  assign out_valid_next = (out_valid_q & ~word_ready) | word_load;

  always_comb begin
    half_next = half_q;
    if (start) begin
      half_next = 1'b1;
    end else if (sample_in) begin
      half_next = ~half_q;
    end else if (end_done) begin
      half_next = 1'b0;
    end
  end

  // Track the packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q         <= 1'b0;
      half_q         <= 1'b0;
      words_q        <= 12'd0;
      flush_wait_q   <= 1'b0;
    end else begin
      if (start) begin
        open_q <= 1'b1;
      end else if (end_done) begin
        open_q <= 1'b0;
      end
      half_q <= half_next;
      if (start) begin
        words_q <= 12'd0;
      end else if (sample_in && half_q) begin
        words_q <= words_q + 12'd1;
      end
      flush_wait_q   <= (end_flush & ~end_done) | (open_q & flush & sample_in);
    end
  end

  always_ff @(posedge clk) begin
    if (start || (sample_in && !half_q)) begin
      pending_q <= s_axis_tdata;
    end
  end

  // Hold the word for the buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
    end else begin
      out_valid_q <= out_valid_next;
      if (word_load) begin
        out_last_q <= pad_now;
      end else if (end_done && out_valid_q && !word_ready) begin
        out_last_q <= 1'b1;
      end else if (out_drain) begin
        out_last_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_load) begin
      out_word_q[23:0] <= pending_q;
      if (pad_now) begin
        out_word_q[47:24] <= 24'd0;
      end else begin
        out_word_q[47:24] <= s_axis_tdata;
      end
    end
  end

  assign word_valid = out_valid_q;
  assign word       = out_word_q;

  // Close after the packet's last word is written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_now_q <= 1'b0;
    end else begin
      close_now_q <= end_done & ~half_q & ~word_load & ~(out_valid_q & ~word_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (end_done) begin
      close_words_q <= words_q + {11'd0, pad_now};
    end
  end

  assign packet_close = (out_drain & out_last_q) | close_now_q;
  assign packet_words = close_words_q;

  // Pass samples to the estimator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
      sample_first_q <= 1'b0;
      held_off_q     <= 1'b0;
    end else begin
      sample_valid_q <= start | sample_in;
      sample_first_q <= start;
      held_off_q     <= s_axis_tvalid & held_off;
    end
  end

  always_ff @(posedge clk) begin
    if (start || sample_in) begin
      sample_q <= s_axis_tdata;
    end
  end

  assign sample_valid    = sample_valid_q;
  assign sample_first    = sample_first_q;
  assign sample          = sample_q;
  assign packet_open     = sample_first_q;
  assign buffer_held_off = held_off_q;

endmodule
