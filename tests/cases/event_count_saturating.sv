// Bad input for the count proof: a count that stops at its top value instead of wrapping.
module event_count (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        event_valid,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= 32'd0;
    end else if (event_valid & (count != 32'hffff_ffff)) begin
      count <= count + 32'd1;
    end
  end

endmodule
