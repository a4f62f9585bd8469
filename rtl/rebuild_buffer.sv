// First-in first-out store of rebuilt beats, two to an entry, waiting for free host_rd cycles.
module rebuild_buffer (
  input  logic         clk,
  input  logic         storage_clk,      // the ungated core clock, for the gates of the entries
  input  logic         scan_en,
  input  logic         reset_n,

  input  logic         write_valid,
  input  logic         write_pair,       // both beats of a row, else the first only
  input  logic         write_held,       // a beat of the held page
  input  logic [255:0] write_first,
  input  logic [255:0] write_second,     // for a lone beat, the same as write_first
  input  logic [12:0]  write_first_low,  // address bits 11:0 of the beat, and the carry into bit 12
  input  logic [12:0]  write_second_low,

  input  logic         release_held,     // the held page may leave, with a write of it in this cycle
  input  logic         drop_held,        // the held page is dropped, never with a write

  input  logic         read_pop,
  output logic [255:0] read_first,
  output logic [255:0] read_second,
  output logic [12:0]  read_first_low,
  output logic [12:0]  read_second_low,
  output logic         read_ready,       // a released entry is at the head
  output logic [6:0]   beats             // beats held, released or not, up to 64
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0][255:0] first_beats;   // packed, so that no memory is made of it
  logic [ENTRIES-1:0][255:0] second_beats;
  logic [ENTRIES-1:0][12:0]  first_lows;
  logic [ENTRIES-1:0][12:0]  second_lows;
  logic [4:0]   write_pointer;
  logic [ENTRIES-1:0] read_select;        // one-hot head entry
  logic [5:0]   released;                 // whole entries free to leave
  logic [4:0]   held;                     // whole entries of the held page
  logic         second_half;              // a lone beat waits in the first half at write_pointer
  logic         write_first_half;
  logic         write_second_half;
  logic         entry_done;
  logic [12:0]  second_low;
  logic [5:0]   released_written;
  logic [6:0]   beats_written;

  // A page that loses one data split gives one beat per row. Two such rows share an entry, so
  // every page ends on a whole entry.
  assign write_first_half = write_valid && !second_half;
  assign write_second_half = write_valid && (write_pair || second_half);
  assign entry_done = write_second_half;
  assign second_low = write_pair ? write_second_low : write_first_low;

  // STORAGE
  // Every half entry has a clock gate in each decode slice, so that its flops need no load
  // multiplexer and each gate clocks only the flops beside that slice's solver lanes. The gates
  // take the ungated clock, because a second gate level would make these flops later than every
  // other register. A write comes only from a product register, which keeps the solver's own gate
  // enabled in that cycle.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
      logic first_clk;
      logic second_clk;

      clock_gate u_first_gate (
        .clk       (storage_clk),
        .enable    (write_first_half && (write_pointer == entry)),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
      );

      clock_gate u_second_gate (
        .clk       (storage_clk),
        .enable    (write_second_half && (write_pointer == entry)),
        .scan_en   (scan_en),
        .gated_clk (second_clk)
      );

      always_ff @(posedge first_clk) begin
        first_beats[entry][64*slice +: 64] <= write_first[64*slice +: 64];
      end

      always_ff @(posedge second_clk) begin
        second_beats[entry][64*slice +: 64] <= write_second[64*slice +: 64];
      end

      if (slice == 0) begin : g_low
        always_ff @(posedge first_clk) begin
          first_lows[entry] <= write_first_low;
        end

        always_ff @(posedge second_clk) begin
          second_lows[entry] <= second_low;
        end
      end
    end
  end

  // The head is read through a one-hot select, because the read data travels far to host_rd.
  always_comb begin
    read_first = '0;
    read_second = '0;
    read_first_low = '0;
    read_second_low = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      read_first = read_first | (first_beats[entry] & {256{read_select[entry]}});
      read_second = read_second | (second_beats[entry] & {256{read_select[entry]}});
      read_first_low = read_first_low | (first_lows[entry] & {13{read_select[entry]}});
      read_second_low = read_second_low | (second_lows[entry] & {13{read_select[entry]}});
    end
  end
  assign read_ready = released != 6'd0;

  // COUNTS
  // The pop comes late in the cycle, so it only picks between two sums made without it.
  always_comb begin
    released_written = released + {5'd0, entry_done && !write_held};
    if (release_held) begin
      released_written = released + {1'b0, held} + {5'd0, entry_done};
    end
  end

  always_comb begin
    beats_written = beats + {6'd0, write_first_half} + {6'd0, write_second_half};
    if (drop_held) begin
      beats_written = beats - {1'b0, held, 1'b0} - {6'd0, second_half};
    end
  end

  // POINTERS
  // The held page is the newest in the store, so dropping it moves the write pointer back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 5'd0;
      read_select <= 32'd1;
      released <= 6'd0;
      held <= 5'd0;
      second_half <= 1'b0;
      beats <= 7'd0;
    end else begin
      if (drop_held) begin
        write_pointer <= write_pointer - held;
      end else if (entry_done) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (read_pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (drop_held) begin
        second_half <= 1'b0;
      end else if (write_valid && !write_pair) begin
        second_half <= !second_half;
      end
      if (release_held || drop_held) begin
        held <= 5'd0;
      end else if (entry_done && write_held) begin
        held <= held + 5'd1;
      end
      released <= read_pop ? released_written - 6'd1 : released_written;
      beats <= read_pop ? beats_written - 7'd2 : beats_written;
    end
  end

  // CHECKS
  // The solver reserves room before it reads a row or takes a page by hand-off.
  no_overflow : assert property (
    @(posedge clk) disable iff (!reset_n)
    beats <= 7'd64
  );

  // Every page has 16 rows, so a page of pairs always starts on a fresh entry.
  pair_aligned : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(write_valid && write_pair && second_half)
  );

  // Only released entries leave, so no beat of a held or dropped page is ever read out.
  no_underflow : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(read_pop && (released == 6'd0))
  );

  drop_without_write : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(drop_held && (write_valid || release_held))
  );

  // A beat of another page written behind the held page would be released or dropped with it.
  held_page_newest : assert property (
    @(posedge clk) disable iff (!reset_n)
    !(write_valid && !write_held && (held != 5'd0))
  );

endmodule
