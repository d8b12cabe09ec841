// Packet buffer

module eq_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        word_valid,
  input  logic [47:0] word,
  output logic        word_ready,

  output logic        read_valid,
  output logic [47:0] read_word,
  input  logic        read_ready,

  output logic        buffer_empty,
  output logic        buffer_full,

  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic [7:0]  bist_fail
);

  localparam int BANKS = 8;
  localparam int DEPTH = 4;

  logic [10:0] write_pointer_q;
  logic [10:0] read_pointer_q;
  logic [11:0] count_q;
  logic        space_q;
  logic [2:0]  reserved_q;

  logic [BANKS-1:0] bank_enable_q;
  logic [BANKS-1:0] bank_write_q;
  logic [7:0]       bank_addr_q [BANKS];
  logic [47:0]      write_data_q;
  logic [47:0]      bank_rdata [BANKS];

  logic       return_valid_a_q;
  logic       return_valid_b_q;
  logic [2:0] return_bank_a_q;
  logic [2:0] return_bank_b_q;
  logic [2:0] issue_bank_q;
  logic       issue_q;

  logic [47:0] fifo_q [DEPTH];
  logic [1:0]  fifo_write_q;
  logic [1:0]  fifo_read_q;
  logic [2:0]  fifo_count_q;

  logic        write_now;
  logic        take;
  logic        issue;
  logic        conflict;
  logic [11:0] count_next;
  logic [2:0]  reserved_next;
  logic [47:0] return_word;

  assign write_now = word_valid & space_q;
  assign take      = read_valid & read_ready;

  // Issue a read while the prefetch queue has room. A write to the same bank
  // in the same cycle wins, and the read waits one cycle.
  assign conflict = write_now & (write_pointer_q[2:0] == read_pointer_q[2:0]);
  assign issue    = (count_q != 12'd0) & ((reserved_q != 3'(DEPTH)) | take) & ~conflict;

  assign count_next    = count_q + {11'd0, write_now} - {11'd0, issue};
  assign reserved_next = reserved_q + {2'd0, issue} - {2'd0, take};

  // Advance the ring pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 11'd0;
      read_pointer_q  <= 11'd0;
      count_q         <= 12'd0;
      space_q         <= 1'b1;
      reserved_q      <= 3'd0;
    end else begin
      if (write_now) begin
        write_pointer_q <= write_pointer_q + 11'd1;
      end
      if (issue) begin
        read_pointer_q <= read_pointer_q + 11'd1;
      end
      count_q    <= count_next;
      space_q    <= ~count_next[11];
      reserved_q <= reserved_next;
    end
  end

  assign word_ready   = space_q;
  assign buffer_full  = ~space_q;
  assign buffer_empty = (count_q == 12'd0) & (reserved_q == 3'd0);

  // Register each bank's access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_enable_q <= '0;
      bank_write_q  <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_write_q[b]  <= write_now & (write_pointer_q[2:0] == 3'(b));
        bank_enable_q[b] <= (write_now & (write_pointer_q[2:0] == 3'(b)))
                          | (issue & (read_pointer_q[2:0] == 3'(b)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_now && (write_pointer_q[2:0] == 3'(b))) begin
        bank_addr_q[b] <= write_pointer_q[10:3];
      end else if (issue && (read_pointer_q[2:0] == 3'(b))) begin
        bank_addr_q[b] <= read_pointer_q[10:3];
      end
    end
    if (write_now) begin
      write_data_q <= word;
    end
  end

  // Connect the banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    eq_sram_1p u_sram (
      .clk          (clk),
      .test_mode    (test_mode),
      .enable       (bank_enable_q[b]),
      .write        (bank_write_q[b]),
      .addr         (bank_addr_q[b]),
      .wdata        (write_data_q),
      .rdata        (bank_rdata[b]),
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

  // Follow each read to its read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_q          <= 1'b0;
      return_valid_a_q <= 1'b0;
      return_valid_b_q <= 1'b0;
    end else begin
      issue_q          <= issue;
      return_valid_a_q <= issue_q;
      return_valid_b_q <= return_valid_a_q;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank_q    <= read_pointer_q[2:0];
    return_bank_a_q <= issue_bank_q;
    return_bank_b_q <= return_bank_a_q;
  end

  assign return_word = bank_rdata[return_bank_b_q];

  // Queue the words read ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q <= 2'd0;
      fifo_read_q  <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (return_valid_b_q) begin
        fifo_write_q <= fifo_write_q + 2'd1;
      end
      if (take) begin
        fifo_read_q <= fifo_read_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + {2'd0, return_valid_b_q} - {2'd0, take};
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid_b_q) begin
      fifo_q[fifo_write_q] <= return_word;
    end
  end

  assign read_valid = fifo_count_q != 3'd0;
  assign read_word  = fifo_q[fifo_read_q];

endmodule
