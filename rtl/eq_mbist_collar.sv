// Memory BIST collar

module eq_mbist_collar #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             bist_enable,
  input  logic             bist_pattern,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic [WIDTH-1:0] read_data,
  output logic [WIDTH-1:0] pattern_data,
  output logic             bist_fail
);

  logic mismatch;

  // Expand the pattern bit onto every data bit
  assign pattern_data = {WIDTH{bist_pattern}};

  // Compare every bit of the read register
  assign mismatch = |(read_data ^ {WIDTH{bist_expect}});

  // Hold a miscompare until BIST is left
  always_ff @(posedge clk) begin
    if (!bist_enable) begin
      bist_fail <= 1'b0;
    end else if (bist_check && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
