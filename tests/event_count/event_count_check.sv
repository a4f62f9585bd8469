module event_count_check (
  input logic clk,
  input logic reset_n,
  input logic event_valid
);

  logic [31:0] count;

  event_count counter (
    .clk(clk),
    .reset_n(reset_n),
    .event_valid(event_valid),
    .count(count)
  );

  // PREVIOUS EDGE
  logic        past_valid = 1'b0;
  logic        past_reset_n;
  logic        past_event;
  logic [31:0] past_count;

  always_ff @(posedge clk) begin
    past_valid <= 1'b1;
    past_reset_n <= reset_n;
    past_event <= event_valid;
    past_count <= count;
  end

  // STEP RULE
  always_comb
    if (past_valid) begin
      if (!past_reset_n)
        cleared: assert (count == 32'd0);
      else
        stepped: assert (count == past_count + {31'd0, past_event});
    end

  // The counter starts from any value, since the wrap lies 2^32 events after a reset.
  always_comb
    if (past_valid)
      wrapped: cover (past_reset_n && past_event && past_count == 32'hffff_ffff && count == 32'd0);

endmodule
