// Reset synchronizer

module eq_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;
  logic synced_n;

  // Assert at once, release on the second edge
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage    <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      stage    <= 1'b1;
      synced_n <= stage;
    end
  end

  // Bypass in scan so that the reset port controls every flop.
  // The kit's multiplexer is instantiated so that synthesis keeps it as written: built from gates, the bypass took a
  // consensus term that left the raw reset on the functional reset net past the synchronizer.
  sg13g2_mux2_1 u_bypass (
    .A0 (synced_n),
    .A1 (rst_in_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule
