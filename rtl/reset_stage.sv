// Copy of a synchronized reset, one edge later, to be placed beside the pins that it holds low.
module reset_stage (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic test_mode,
  input  logic synced_reset_n,
  output logic reset_n
);

  logic stage;
  logic test_mode_n;

  // Asserts at once with the raw pin. Its input is already synchronized, so it releases exactly one
  // cycle after the synchronizer.
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stage <= 1'b0;
    end else begin
      stage <= synced_reset_n;
    end
  end

  // Test bypass as in reset_sync
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (raw_reset_n),
    .A2 (test_mode),
    .B1 (stage),
    .B2 (test_mode_n),
    .Y  (reset_n)
  );

endmodule
