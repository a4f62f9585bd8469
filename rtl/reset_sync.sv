// Reset synchronizer: asserts at once, releases on the second clock edge.
//
// COPIES outputs share one first stage; each has a second stage of its own, so that a copy can be
// placed beside the logic that it gates (the ready and valid pins of one port group). All second
// stages sample the same first stage on the same edge, so every copy releases in the same cycle
// under the same settling assumption as the synchronizer itself.
module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              raw_reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset_n
);

  logic              first;
  logic [COPIES-1:0] second;
  logic              test_mode_n;

  // Only these flops see the raw reset asynchronously
  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      first  <= 1'b0;
      second <= '0;
    end else begin
      first  <= 1'b1;
      second <= {COPIES{first}};
    end
  end

  // test_mode hands the reset pin straight to the flops for scan. The selection is built from kit
  // cells, so that synthesis cannot merge it into a gate whose consensus term lets the raw pin
  // through while test_mode is low: reset_n = raw_reset_n & test_mode | second & !test_mode.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    AO22x1_ASAP7_75t_R u_bypass (
      .A1 (raw_reset_n),
      .A2 (test_mode),
      .B1 (second[copy]),
      .B2 (test_mode_n),
      .Y  (reset_n[copy])
    );
  end

endmodule
