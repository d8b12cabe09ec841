// Solver crossbar

module eq_solver_crossbar
  import eq_solver_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [LANES-1:0]    lane_read,
  input  logic [LANES*3-1:0]  lane_read_bank,
  input  logic [LANES*8-1:0]  lane_read_addr,
  input  logic [LANES*3-1:0]  lane_data_bank,
  output logic [LANES*32-1:0] lane_read_data,
  input  logic [LANES-1:0]    lane_write,
  input  logic [LANES*3-1:0]  lane_write_bank,
  input  logic [LANES*8-1:0]  lane_write_addr,
  input  logic [LANES*32-1:0] lane_write_data,

  output logic [7:0]          bank_read,
  output logic [63:0]         bank_read_addr,
  input  logic [255:0]        bank_read_data,
  output logic [7:0]          bank_write,
  output logic [63:0]         bank_write_addr,
  output logic [255:0]        bank_write_data
);

  // Only the banks that the schedule gives a lane are wired to it
  // A north lane reaches at most banks 0 to 3, a south lane banks 4 to 7, and only the lane on both channels reaches all eight.
  localparam logic [63:0] REACH = reach_table(LANES);

  // A lane that reaches a single bank needs no bank compare
  function automatic logic [7:0] single_table();
    logic [7:0] result;
    int         count;
    result = '0;
    for (int l = 0; l < LANES; l++) begin
      count = 0;
      for (int b = 0; b < 8; b++) begin
        count = count + int'(REACH[l*8 + b]);
      end
      result[l] = count == 1;
    end
    return result;
  endfunction

  localparam logic [7:0] SINGLE = single_table();

  // A bank that a single lane reaches takes its address and data without a multiplexer
  function automatic logic [7:0] sole_table();
    logic [7:0] result;
    int         count;
    result = '0;
    for (int b = 0; b < 8; b++) begin
      count = 0;
      for (int l = 0; l < LANES; l++) begin
        count = count + int'(REACH[l*8 + b]);
      end
      result[b] = count == 1;
    end
    return result;
  endfunction

  localparam logic [7:0] SOLE = sole_table();

  logic [7:0]   read_next;
  logic [63:0]  read_addr_next;
  logic [7:0]   write_next;
  logic [63:0]  write_addr_next;
  logic [255:0] write_data_next;

  // Route each lane's address and write to its bank
  always_comb begin
    read_next       = '0;
    read_addr_next  = '0;
    write_next      = '0;
    write_addr_next = '0;
    write_data_next = '0;
    for (int b = 0; b < 8; b++) begin
      for (int l = 0; l < LANES; l++) begin
        if (REACH[l*8 + b]) begin
          if (lane_read[l] && (SINGLE[l] || lane_read_bank[l*3 +: 3] == 3'(b))) begin
            read_next[b] = 1'b1;
          end
          if (lane_write[l] && (SINGLE[l] || lane_write_bank[l*3 +: 3] == 3'(b))) begin
            write_next[b] = 1'b1;
          end
          if (SOLE[b]) begin
            read_addr_next[b*8 +: 8]    = lane_read_addr[l*8 +: 8];
            write_addr_next[b*8 +: 8]   = lane_write_addr[l*8 +: 8];
            write_data_next[b*32 +: 32] = lane_write_data[l*32 +: 32];
          end else begin
            if (lane_read[l] && lane_read_bank[l*3 +: 3] == 3'(b)) begin
              read_addr_next[b*8 +: 8] = read_addr_next[b*8 +: 8] | lane_read_addr[l*8 +: 8];
            end
            if (lane_write[l] && lane_write_bank[l*3 +: 3] == 3'(b)) begin
              write_addr_next[b*8 +: 8]   = write_addr_next[b*8 +: 8] | lane_write_addr[l*8 +: 8];
              write_data_next[b*32 +: 32] = write_data_next[b*32 +: 32] | lane_write_data[l*32 +: 32];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read       <= '0;
      bank_read_addr  <= '0;
      bank_write      <= '0;
      bank_write_addr <= '0;
    end else begin
      bank_read       <= read_next;
      bank_read_addr  <= read_addr_next;
      bank_write      <= write_next;
      bank_write_addr <= write_addr_next;
    end
  end

  always_ff @(posedge clk) begin
    bank_write_data <= write_data_next;
  end

  // Return the read register of the lane's bank
  logic [LANES*32-1:0] read_data_next;

  always_comb begin
    read_data_next = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int b = 0; b < 8; b++) begin
        if (REACH[l*8 + b] && (SINGLE[l] || lane_data_bank[l*3 +: 3] == 3'(b))) begin
          read_data_next[l*32 +: 32] = read_data_next[l*32 +: 32] | bank_read_data[b*32 +: 32];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_read_data <= read_data_next;
  end

endmodule
