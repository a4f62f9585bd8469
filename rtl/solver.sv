// Solver: rebuilds missing data splits and merges them with pass-through beats on host_rd.
module solver
  import ece_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_reset_n,

  input  logic         rx_valid,
  input  logic         rx_hold,
  output logic         rx_ready,

  input  logic         return_pending,
  input  logic         return_beat,
  input  logic         return_record,
  input  logic [4:0]   return_slot,
  input  logic [63:0]  return_addr,
  input  logic [15:0]  return_tag,
  input  logic [255:0] pass_data,

  input  logic         rebuild_valid,
  output logic         rebuild_ready,
  input  logic [4:0]   rebuild_slot,
  input  logic [2:0]   rebuild_first,
  input  logic [3:0]   rebuild_second,
  input  logic [63:0]  rebuild_addr,
  input  logic [15:0]  rebuild_tag,

  input  logic         handoff_valid,
  output logic         handoff_ready,
  input  logic [4:0]   handoff_slot,
  input  logic [2:0]   handoff_first,
  input  logic [3:0]   handoff_second,
  input  logic         handoff_row,       // syndrome_data holds the folded word of handoff_beat
  input  logic [3:0]   handoff_beat,
  input  logic [63:0]  handoff_addr,
  input  logic         handoff_close,
  input  logic         handoff_good,      // the closing packet ended with its last on beat 15

  output logic [1:0]   syndrome_request,
  output logic [7:0]   syndrome_row0,
  output logic [7:0]   syndrome_row1,
  input  logic [1:0]   syndrome_grant,
  input  logic [511:0] syndrome_data,

  output logic         rd_valid,
  input  logic         rd_ready,
  output logic [255:0] rd_data,
  output logic [63:0]  rd_addr,
  output logic [15:0]  rd_tag,

  output logic         record_valid,
  output logic [4:0]   record_slot
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BUFFER_BEATS = 64;
  localparam int PAGE_BEATS = 32;       // rebuilt beats of a page with two data splits missing
  localparam int PAGES = 4;

  // COEFFICIENTS
  // Dx = a*S0 ^ b*S1 for the first missing data split x, and Dy = S0 ^ Dx when y is a data split.
  // The table is built from log and power tables to keep elaboration short.
  function automatic logic [16*128-1:0] coefficient_table();
    logic [7:0] powers [256];
    int         logs [256];
    logic [7:0] power;
    logic [7:0] sum;
    int         inverse_log;
    power = 8'h01;
    logs[0] = 0;
    for (int exponent = 0; exponent < 255; exponent++) begin
      powers[exponent] = power;
      logs[power] = exponent;
      power = gf_double(power);
    end
    coefficient_table = '0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        sum = powers[first] ^ powers[second];
        inverse_log = (255 - logs[sum]) % 255;
        if (sum != 8'h00) begin
          coefficient_table[16*(16*first + second) +: 16] = {powers[(second + inverse_log) % 255], powers[inverse_log]};
        end
      end
      coefficient_table[16*(16*first + int'(SPLIT_P)) +: 16] = {8'h00, powers[(255 - first) % 255]};
      coefficient_table[16*(16*first + int'(SPLIT_Q)) +: 16] = {8'h01, 8'h00};
    end
  endfunction

  localparam logic [16*128-1:0] COEFFICIENTS = coefficient_table();

  logic         gated_clk;
  logic         gate_enable;
  logic         rx_room;                  // the queue can take all that may follow

  // PASS-THROUGH QUEUE
  logic         queue_beat [QUEUE_DEPTH];
  logic         queue_record [QUEUE_DEPTH];
  logic [4:0]   queue_slot [QUEUE_DEPTH];
  logic [255:0] queue_data [QUEUE_DEPTH];
  logic [63:0]  queue_addr [QUEUE_DEPTH];
  logic [15:0]  queue_tag [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [QUEUE_DEPTH-1:0] queue_select;  // one-hot head entry
  logic [2:0]   queue_count;
  logic         queue_push;
  logic         queue_pop;
  logic [2:0]   queue_count_next;
  logic         from_queue;              // the queue holds an entry

  // STAGE AND OUTPUT REGISTERS
  logic         stage_valid;              // staged beat
  logic         stage_marker;             // staged record with no beat
  logic         stage_record;
  logic [4:0]   stage_slot;
  logic [255:0] stage_data;
  logic [63:0]  stage_addr;
  logic [15:0]  stage_tag;
  logic         stage_free;
  logic         out_marker;               // record with no beat
  logic         out_record;
  logic [4:0]   out_slot;
  logic         out_free;
  logic         buffer_take;

  // REBUILD
  logic         active;
  logic [4:0]   page_slot;
  logic [7:0]   coefficient_a;
  logic [7:0]   coefficient_b;
  logic [3:0]   rows [2];                 // rows read per bank, 8 when done
  logic [3:0]   rows_next [2];
  logic [1:0]   rows_done_next;          // all eight rows of the bank read after this edge
  logic         active_next;
  logic         capture_valid;
  logic [3:0]   capture_beat;
  logic [511:0] syndrome;
  logic [63:0]  product_a;                // bit matrix of coefficient a
  logic [63:0]  product_b;
  logic [2:0]   page_first;
  logic [2:0]   page_second;
  logic         page_pair;
  logic [2:0]   product_first_split;
  logic [2:0]   product_second_split;
  logic         product_pair;
  logic [11:0]  page_offset;
  logic [11:0]  product_offset;
  logic [12:0]  product_first_low;
  logic [12:0]  product_second_low;
  logic         product_valid;
  logic [3:0]   product_beat;
  logic [255:0] product_first;
  logic [255:0] product_second;
  logic [6:0]   reserved_next;
  logic         capture_any;              // the syndrome register takes a row in this cycle
  logic         product_held;

  // CONTEXTS
  // Pages take contexts in turn and drain in the same order.
  logic [4:0]   context_slot [PAGES];
  logic [51:0]  context_page [PAGES];          // address bits 63:12
  logic [51:0]  context_page_next [PAGES];     // the same plus one, two cycles after it is loaded
  logic [51:0]  context_group_next [PAGES];    // each 13-bit group plus one
  logic [3:0]   context_group_full [PAGES];    // groups of all ones
  logic [15:0]  context_tag [PAGES];
  logic [5:0]   context_remaining [PAGES];
  logic [1:0]   fill_context;
  logic [1:0]   drain_context;
  logic         rebuild_open;
  logic         rebuild_accept;
  logic         page_take;
  logic [2:0]   take_first;
  logic [3:0]   take_second;

  // HAND-OFF
  logic         handoff_take;
  logic         handoff_active;           // from the take until the held beats are released or dropped
  logic         handoff_active_next;
  logic [1:0]   handoff_context;
  logic         release_held;
  logic         drop_held;
  logic         offer_passed;             // a hand-off was taken ahead of the rebuild offer
  logic         busy_next;
  logic         buffer_write;

  // BUFFER
  logic         buffer_pop;
  logic [255:0] buffer_first;
  logic [255:0] buffer_second;
  logic [12:0]  buffer_first_low;
  logic [12:0]  buffer_second_low;
  logic         buffer_ready;
  logic         head_valid;               // an entry of the buffer is held in the head register
  logic [255:0] head_first;
  logic [255:0] head_second;
  logic [12:0]  head_first_low;
  logic [12:0]  head_second_low;
  logic         head_done;                // its second beat is taken in this cycle
  logic [6:0]   buffer_beats;
  logic [6:0]   buffer_beats_next;        // without this cycle's pop
  logic         half;                     // second beat of the head entry is next

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign gate_enable = !core_reset_n
                    || !rx_room
                    || rx_valid
                    || return_pending || return_beat || return_record
                    || (queue_count != 3'd0)
                    || stage_valid || stage_marker || rd_valid || out_marker || record_valid
                    || rebuild_valid || active || capture_valid || product_valid || head_valid
                    || handoff_valid || handoff_active
                    || (buffer_beats != 7'd0);

  // QUEUE
  assign queue_push = return_beat || return_record;

  always_ff @(posedge gated_clk) begin
    if (queue_push) begin
      queue_beat[queue_write] <= return_beat;
      queue_record[queue_write] <= return_record;
      queue_slot[queue_write] <= return_slot;
      queue_data[queue_write] <= pass_data;
      queue_addr[queue_write] <= return_addr;
      queue_tag[queue_write] <= return_tag;
    end
  end

  assign queue_count_next = queue_count + {2'd0, queue_push} - {2'd0, queue_pop};

  // CREDIT
  // net_rx may go on while the queue can take every entry still on its way. The pop comes
  // late in the cycle, so it only picks between two results made without it.
  logic [3:0] queue_claim;
  logic       room_kept;
  logic       room_after_pop;

  assign queue_claim = {1'b0, queue_count} + {3'd0, queue_push} + {3'd0, return_pending} + {3'd0, rx_valid && rx_ready};
  assign rx_ready = rx_room && !rx_hold;
  assign room_kept = queue_claim < 4'(QUEUE_DEPTH);
  assign room_after_pop = queue_claim <= 4'(QUEUE_DEPTH);

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      queue_write <= 2'd0;
      queue_select <= 4'd1;
      from_queue <= 1'b0;
      queue_count <= 3'd0;
      rx_room <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_select <= {queue_select[QUEUE_DEPTH-2:0], queue_select[QUEUE_DEPTH-1]};
      end
      from_queue <= queue_count_next != 3'd0;
      queue_count <= queue_count_next;
      rx_room <= queue_pop ? room_after_pop : room_kept;
    end
  end

  // OUTPUT
  // Pass-through beats go first. The entry is chosen into a staging register next to the queue
  // and the buffer, so that the wire to the output register near the host port follows one
  // multiplexer, and rd_ready only enables the loads.
  logic         next_valid;
  logic         next_marker;
  logic         next_record;
  logic [4:0]   next_slot;
  logic [255:0] next_data;
  logic [63:0]  next_addr;
  logic [15:0]  next_tag;
  logic [12:0]  take_low;

  assign out_free = !rd_valid || rd_ready;
  assign stage_free = !(stage_valid || stage_marker) || out_free;
  assign queue_pop = stage_free && from_queue;
  assign buffer_take = stage_free && !from_queue && head_valid;
  assign take_low = half ? head_second_low : head_first_low;

  // The queue head is read through a one-hot select, and from_queue is a flop, so that the
  // selects reach the wide multiplexers early.
  logic         head_beat;
  logic         head_record;
  logic [4:0]   head_slot;
  logic [255:0] head_data;
  logic [63:0]  head_addr;
  logic [15:0]  head_tag;

  always_comb begin
    head_beat = 1'b0;
    head_record = 1'b0;
    head_slot = '0;
    head_data = '0;
    head_addr = '0;
    head_tag = '0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      head_beat = head_beat | (queue_beat[entry] & queue_select[entry]);
      head_record = head_record | (queue_record[entry] & queue_select[entry]);
      head_slot = head_slot | (queue_slot[entry] & {5{queue_select[entry]}});
      head_data = head_data | (queue_data[entry] & {256{queue_select[entry]}});
      head_addr = head_addr | (queue_addr[entry] & {64{queue_select[entry]}});
      head_tag = head_tag | (queue_tag[entry] & {16{queue_select[entry]}});
    end
  end

  always_comb begin
    if (from_queue) begin
      next_valid = head_beat;
      next_marker = !head_beat;
      next_record = head_record;
      next_slot = head_slot;
      next_data = head_data;
      next_addr = head_addr;
      next_tag = head_tag;
    end else begin
      next_valid = head_valid;
      next_marker = 1'b0;
      next_record = context_remaining[drain_context] == 6'd1;
      next_slot = context_slot[drain_context];
      next_data = half ? head_second : head_first;
      next_addr = {take_low[12] ? context_page_next[drain_context] : context_page[drain_context], take_low[11:0]};
      next_tag = context_tag[drain_context];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      stage_valid <= 1'b0;
      stage_marker <= 1'b0;
      rd_valid <= 1'b0;
      out_marker <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      if (stage_free) begin
        stage_valid <= next_valid;
        stage_marker <= next_marker;
      end
      if (out_free) begin
        rd_valid <= stage_valid;
        out_marker <= stage_marker;
      end
      record_valid <= (rd_valid && rd_ready && out_record) || out_marker;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (stage_free) begin
      stage_record <= next_record;
      stage_slot <= next_slot;
      stage_data <= next_data;
      stage_addr <= next_addr;
      stage_tag <= next_tag;
    end
    if (out_free) begin
      out_record <= stage_record;
      out_slot <= stage_slot;
      rd_data <= stage_data;
      rd_addr <= stage_addr;
      rd_tag <= stage_tag;
    end
    record_slot <= out_slot;
  end

  // BUFFER HEAD
  // The head entry is copied out of the buffer first, so that the 16-entry read multiplexer
  // ends at a register and not in the path to the staging register.
  assign head_done = buffer_take && half;
  assign buffer_pop = (!head_valid || head_done) && buffer_ready;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else if (buffer_pop) begin
      head_valid <= 1'b1;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (buffer_pop) begin
      head_first <= buffer_first;
      head_second <= buffer_second;
      head_first_low <= buffer_first_low;
      head_second_low <= buffer_second_low;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      half <= 1'b0;
      drain_context <= 2'd0;
    end else if (buffer_take) begin
      half <= !half;
      if (context_remaining[drain_context] == 6'd1) begin
        drain_context <= drain_context + 2'd1;
      end
    end
  end

  // PAGE TAKE
  // Both readies are registered. A hand-off wins over a rebuild offer in the same cycle, and the
  // offer then stays in the tracker's register. A context that drains in this cycle is seen free
  // one cycle late.
  assign handoff_take = handoff_valid && handoff_ready;
  assign rebuild_ready = rebuild_open && !handoff_take;
  assign rebuild_accept = rebuild_valid && rebuild_ready;
  assign page_take = rebuild_accept || handoff_take;
  assign take_first = handoff_take ? handoff_first : rebuild_first;
  assign take_second = handoff_take ? handoff_second : rebuild_second;

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < PAGES; index++) begin
      if (!core_reset_n) begin
        context_remaining[index] <= 6'd0;
      end else if (page_take && (fill_context == index[1:0])) begin
        context_remaining[index] <= take_second[3] ? 6'd16 : 6'd32;
      end else if (drop_held && (handoff_context == index[1:0])) begin
        context_remaining[index] <= 6'd0;
      end else if (buffer_take && (drain_context == index[1:0])) begin
        context_remaining[index] <= context_remaining[index] - 6'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (page_take) begin
      context_slot[fill_context] <= handoff_take ? handoff_slot : rebuild_slot;
      page_first <= take_first;
      page_second <= take_second[2:0];
      page_pair <= !take_second[3];
      {coefficient_a, coefficient_b} <= COEFFICIENTS[16*{take_first, take_second} +: 16];
    end
    if (rebuild_accept) begin
      page_slot <= rebuild_slot;
      page_offset <= rebuild_addr[11:0];
    end
  end

  // The address and tag of a handed-off page arrive with its rows, from the closing packet's
  // metadata reads.
  always_ff @(posedge gated_clk) begin
    if (rebuild_accept) begin
      context_page[fill_context] <= rebuild_addr[63:12];
      context_tag[fill_context] <= rebuild_tag;
    end else if (handoff_row) begin
      context_page[handoff_context] <= handoff_addr[63:12];
      context_tag[handoff_context] <= return_tag;
    end
  end

  // HAND-OFF STATE
  // The verdict on the closing packet comes with the write-back slot of its deciding beat. It is
  // applied one cycle later, together with the last row of a good packet, or in place of the row of
  // beat 15 of a long one.
  assign handoff_active_next = handoff_take || (handoff_active && !release_held && !drop_held);

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      handoff_active <= 1'b0;
      release_held <= 1'b0;
      drop_held <= 1'b0;
      offer_passed <= 1'b0;
    end else begin
      handoff_active <= handoff_active_next;
      release_held <= handoff_close && handoff_good;
      drop_held <= handoff_close && !handoff_good;
      if (rebuild_accept) begin
        offer_passed <= 1'b0;
      end else if (handoff_take && rebuild_valid) begin
        offer_passed <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (handoff_take) begin
      handoff_context <= fill_context;
    end
  end

  // The incremented page is needed from the first rebuilt beat on, at least four cycles after
  // the page address is loaded, so the groups are incremented in one cycle and chosen in the next.
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < PAGES; index++) begin
      for (int group = 0; group < 4; group++) begin
        logic carry;
        carry = (context_group_full[index] & ((4'd1 << group) - 4'd1)) == ((4'd1 << group) - 4'd1);
        context_group_next[index][13*group +: 13] <= context_page[index][13*group +: 13] + 13'd1;
        context_group_full[index][group] <= context_page[index][13*group +: 13] == '1;
        context_page_next[index][13*group +: 13] <= carry ? context_group_next[index][13*group +: 13] : context_page[index][13*group +: 13];
      end
    end
  end

  // ROW READS
  // A row is read only when the buffer has room for two beats. The next page can be taken while
  // the last rows of this one are still in flight, so its coefficients travel with the syndromes.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      rows_next[bank] = rebuild_accept ? 4'd0 : rows[bank] + {3'd0, syndrome_grant[bank]};
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      rows_done_next[bank] = !rebuild_accept && (rows[bank][3] || ((rows[bank] == 4'd7) && syndrome_grant[bank]));
    end
  end

  assign active_next = rebuild_accept || (active && (rows_done_next != 2'b11));
  assign busy_next = active_next || handoff_active_next;
  assign capture_any = capture_valid || handoff_row;
  // The row of beat 15 of a long closing packet is still in the product stage when its page is
  // dropped, so it is not written.
  assign buffer_write = product_valid && !drop_held;
  // A pop in this cycle is left out of the count, because rd_ready comes too late for it.
  assign buffer_beats_next = buffer_beats
                           + {6'd0, buffer_write}
                           + {6'd0, buffer_write && product_pair};
  // The grant of this cycle arrives late, so it only picks between two results made without it.
  logic room_granted;
  logic room_idle;
  logic page_room_granted;
  logic page_room_idle;

  assign reserved_next = buffer_beats_next + {5'd0, capture_any, 1'b0};
  assign room_granted = reserved_next <= 7'(BUFFER_BEATS - 4);
  assign room_idle = reserved_next <= 7'(BUFFER_BEATS - 2);
  assign page_room_granted = reserved_next <= 7'(BUFFER_BEATS - PAGE_BEATS - 2);
  assign page_room_idle = reserved_next <= 7'(BUFFER_BEATS - PAGE_BEATS);

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      rebuild_open <= 1'b0;
      handoff_ready <= 1'b0;
      fill_context <= 2'd0;
      syndrome_request <= 2'b00;
      capture_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      active <= active_next;
      rebuild_open <= !busy_next && (context_remaining[fill_context] == 6'd0);
      handoff_ready <= !busy_next && (context_remaining[fill_context] == 6'd0) && !offer_passed
                    && ((syndrome_grant != 2'b00) ? page_room_granted : page_room_idle);
      if (drop_held) begin
        fill_context <= handoff_context;
      end else if (page_take) begin
        fill_context <= fill_context + 2'd1;
      end
      for (int bank = 0; bank < 2; bank++) begin
        syndrome_request[bank] <= active_next && !rows_done_next[bank] && ((syndrome_grant != 2'b00) ? room_granted : room_idle);
      end
      capture_valid <= syndrome_grant != 2'b00;
      product_valid <= capture_any;
    end
  end

  always_ff @(posedge gated_clk) begin
    rows <= rows_next;
    capture_beat <= {syndrome_grant[1] ? rows[1][2:0] : rows[0][2:0], syndrome_grant[1]};
    syndrome <= syndrome_data;
    product_a <= product_matrix(coefficient_a);
    product_b <= product_matrix(coefficient_b);
    product_first_split <= page_first;
    product_second_split <= page_second;
    product_pair <= page_pair;
    product_offset <= handoff_row ? handoff_addr[11:0] : page_offset;
    product_beat <= handoff_row ? handoff_beat : capture_beat;
    product_held <= handoff_row;
  end

  assign syndrome_row0 = {page_slot, rows[0][2:0]};
  assign syndrome_row1 = {page_slot, rows[1][2:0]};

  // GF PRODUCTS
  // Each coefficient is held as the bit matrix of its products with alpha^0..alpha^7, so that a
  // product bit is the XOR of sixteen AND terms. With one data split missing the second output
  // repeats Dx.
  function automatic logic [63:0] product_matrix(input logic [7:0] coefficient);
    logic [7:0] column;
    column = coefficient;
    for (int power = 0; power < 8; power++) begin
      for (int row = 0; row < 8; row++) begin
        product_matrix[8*row + power] = column[row];
      end
      column = gf_double(column);
    end
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] s0;
      logic [7:0] s1;
      logic [7:0] first_byte;
      s0 = syndrome[8*lane +: 8];
      s1 = syndrome[256 + 8*lane +: 8];
      for (int row = 0; row < 8; row++) begin
        first_byte[row] = ^{product_a[8*row +: 8] & s0, product_b[8*row +: 8] & s1};
      end
      product_first[8*lane +: 8] = first_byte;
      product_second[8*lane +: 8] = (product_pair ? s0 : 8'h00) ^ first_byte;
    end
  end

  assign product_first_low = {1'b0, product_offset} + {1'b0, product_first_split, product_beat, 5'd0};
  assign product_second_low = {1'b0, product_offset} + {1'b0, product_second_split, product_beat, 5'd0};

  rebuild_buffer u_rebuild_buffer (
    .clk               (gated_clk),
    .reset_n           (core_reset_n),
    .write_valid       (buffer_write),
    .write_pair        (product_pair),
    .write_held        (product_held),
    .write_first       (product_first),
    .write_second      (product_second),
    .write_first_low   (product_first_low),
    .write_second_low  (product_second_low),
    .release_held      (release_held),
    .drop_held         (drop_held),
    .read_pop          (buffer_pop),
    .read_first        (buffer_first),
    .read_second       (buffer_second),
    .read_first_low    (buffer_first_low),
    .read_second_low   (buffer_second_low),
    .read_ready        (buffer_ready),
    .beats             (buffer_beats)
  );

  // CHECKS
  queue_overflow : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(queue_push && !queue_pop && (queue_count == 3'(QUEUE_DEPTH)))
  );

  // A page is handed off only when no rows of another page are left to read, and its rows have the
  // syndrome register to themselves. The last row of the page before may still be captured at the take.
  handoff_alone : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !((handoff_take || handoff_row) && (active || (syndrome_request != 2'b00)))
  );

  handoff_capture_alone : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(handoff_row && capture_valid)
  );

  handoff_rows_owned : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !((handoff_row || handoff_close) && !handoff_active)
  );

  // The drain may wait at the held page's context, but takes none of its beats before release.
  held_not_sent : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(buffer_take && handoff_active && (drain_context == handoff_context))
  );

  // The record goes with the page's last rebuilt beat, which follows every passed beat.
  record_after_pass : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(buffer_take && (context_remaining[drain_context] == 6'd1) && (from_queue || (return_beat && (return_slot == context_slot[drain_context]))))
  );

endmodule
