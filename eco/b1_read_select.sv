// Low half of B1's next read word: a count where the access selects one, else B0's next word.
module b1_read_select (
  input  logic        request_sync_n,
  input  logic        handshake_ack_n,
  input  logic        held_write_n,
  input  logic [8:0]  held_address_n,
  input  logic [15:0] splits_failed_n,
  input  logic [15:0] pages_failed_n,
  input  logic [15:0] next_b0,
  output logic [15:0] next_b1
);

  // The registers give their inverted outputs
  logic       read_access;
  logic [8:0] held_address;
  logic       select_splits;
  logic       select_pages;

  assign read_access = !request_sync_n & handshake_ack_n & held_write_n;
  assign held_address = ~held_address_n;
  assign select_splits = read_access & held_address[8] & (held_address[2:0] == 3'd5);
  assign select_pages = read_access & held_address[8] & (held_address[2:0] == 3'd6);

  always_comb begin
    if (select_splits) begin
      next_b1 = ~splits_failed_n;
    end else if (select_pages) begin
      next_b1 = ~pages_failed_n;
    end else begin
      next_b1 = next_b0;
    end
  end

endmodule
