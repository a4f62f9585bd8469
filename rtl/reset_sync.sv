// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stages;
  logic       test_mode_n;

  // Only these two flops see the raw reset asynchronously
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // test_mode hands the reset pin straight to the flops for scan. The selection is built from kit
  // cells, so that synthesis cannot merge it into a gate whose consensus term lets the raw pin
  // through while test_mode is low: reset_n = raw_reset_n & test_mode | stages[1] & !test_mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (raw_reset_n),
    .A2 (test_mode),
    .B1 (stages[1]),
    .B2 (test_mode_n),
    .Y  (reset_n)
  );

endmodule
