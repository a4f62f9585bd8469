package ece_ref_pkg;

  typedef logic [255:0] beat_t;

  localparam int SPLITS = 10;
  localparam int DATA_SPLITS = 8;
  localparam int SPLIT_P = 8;
  localparam int SPLIT_Q = 9;
  localparam int PACKET_BEATS = 16;
  localparam int PAGE_BEATS = 128;
  localparam int SLOTS = 32;
  localparam int CONTEXTS = 8;
  localparam int ENTRIES = 16;
  localparam int NODE_NUMBERS = 10;

  // response status codes
  localparam logic [1:0] STATUS_PACKET = 2'd0;
  localparam logic [1:0] STATUS_CANCELLED = 2'd1;
  localparam logic [1:0] STATUS_FAILED = 2'd2;
  localparam logic [1:0] STATUS_TAKEN_FAILED = 2'd3;

  // ring opcodes and registers
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_OK = 3'd4;
  localparam logic [2:0] OP_BUSY = 3'd5;
  localparam logic [2:0] OP_ERROR = 3'd6;
  localparam logic [2:0] OP_BAD_ADDRESS = 3'd7;

  localparam logic [12:0] REG_ENTRY_VALID = 13'h100;
  localparam logic [12:0] REG_STATUS = 13'h101;
  localparam logic [12:0] REG_RX_PROTOCOL_ERRORS = 13'h102;
  localparam logic [12:0] REG_RX_STRAY_RESPONSES = 13'h103;
  localparam logic [12:0] REG_EV_FRAMING_ERRORS = 13'h104;

  // GF(2^8) ARITHMETIC

  function automatic logic [7:0] gf_times_alpha(logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1d : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    product = 8'h00;
    for (int i = 0; i < 8; i++) begin
      if (b[i])
        product ^= a;
      a = gf_times_alpha(a);
    end
    return product;
  endfunction

  // alpha^power for any integer power, since alpha has order 255
  function automatic logic [7:0] gf_alpha(int power);
    logic [7:0] value;
    int reduced;
    reduced = power % 255;
    if (reduced < 0)
      reduced += 255;
    value = 8'h01;
    for (int i = 0; i < reduced; i++)
      value = gf_times_alpha(value);
    return value;
  endfunction

  function automatic logic [7:0] gf_inv(logic [7:0] a);
    logic [7:0] result;
    result = 8'h01;
    for (int i = 0; i < 254; i++)
      result = gf_mul(result, a);
    return result;
  endfunction

  function automatic beat_t gf_scale(beat_t beat, logic [7:0] coefficient);
    beat_t scaled;
    for (int lane = 0; lane < 32; lane++)
      scaled[8*lane +: 8] = gf_mul(beat[8*lane +: 8], coefficient);
    return scaled;
  endfunction

  // SYNDROMES AND SOLVER

  function automatic beat_t s0_term(int split, beat_t beat);
    return (split <= SPLIT_P) ? beat : '0;
  endfunction

  function automatic beat_t s1_term(int split, beat_t beat);
    if (split < DATA_SPLITS)
      return gf_scale(beat, gf_alpha(split));
    if (split == SPLIT_Q)
      return beat;
    return '0;
  endfunction

  // Solver coefficients a and b for the lower missing data split x, the other missing split being y.
  function automatic logic [7:0] solver_a(int x, int y);
    if (y < DATA_SPLITS)
      return gf_mul(gf_alpha(y), gf_inv(gf_alpha(x) ^ gf_alpha(y)));
    return (y == SPLIT_P) ? 8'h00 : 8'h01;
  endfunction

  function automatic logic [7:0] solver_b(int x, int y);
    if (y < DATA_SPLITS)
      return gf_inv(gf_alpha(x) ^ gf_alpha(y));
    return (y == SPLIT_P) ? gf_alpha(-x) : 8'h00;
  endfunction

  // Rebuilt beat of split want, one of the missing splits x < y, from the syndromes of its beat position.
  function automatic beat_t solve_missing(int x, int y, int want, beat_t s0, beat_t s1);
    beat_t dx;
    if (x >= DATA_SPLITS)
      return '0;
    dx = gf_scale(s0, solver_a(x, y)) ^ gf_scale(s1, solver_b(x, y));
    return (want == x) ? dx : s0 ^ dx;
  endfunction

  // PAGE CONTENTS

  class page_data;
    logic [39:0] key;
    beat_t beat [PAGE_BEATS];
    beat_t parity_p [PACKET_BEATS];
    beat_t parity_q [PACKET_BEATS];

    function new(logic [39:0] key);
      this.key = key;
    endfunction

    function void randomize_data();
      for (int b = 0; b < PAGE_BEATS; b++)
        for (int w = 0; w < 8; w++)
          beat[b][32*w +: 32] = $urandom;
      encode();
    endfunction

    function void encode();
      for (int k = 0; k < PACKET_BEATS; k++) begin
        parity_p[k] = '0;
        parity_q[k] = '0;
        for (int i = 0; i < DATA_SPLITS; i++) begin
          parity_p[k] = parity_p[k] ^ beat[16*i + k];
          parity_q[k] = parity_q[k] ^ gf_scale(beat[16*i + k], gf_alpha(i));
        end
      end
    endfunction

    function beat_t split_beat(int split, int index);
      if (split < DATA_SPLITS)
        return beat[16*split + index];
      if (split == SPLIT_P)
        return parity_p[index];
      return parity_q[index];
    endfunction

    // Rebuild of missing splits x < y from the other eight, as the read side does it. The folds are written
    // out in full, since a compound ^= on a call inside a class method was evaluated wrongly by Verilator.
    function beat_t rebuilt_beat(int x, int y, int want, int position);
      beat_t s0;
      beat_t s1;
      beat_t folded;
      s0 = '0;
      s1 = '0;
      for (int j = 0; j < SPLITS; j++)
        if (j != x && j != y) begin
          folded = split_beat(j, position);
          s0 = s0 ^ s0_term(j, folded);
          s1 = s1 ^ s1_term(j, folded);
        end
      return solve_missing(x, y, want, s0, s1);
    endfunction
  endclass

  // EVICTION

  // One evicted page: the packets that it must produce on net_tx and its completion.
  class evict_page;
    logic [39:0] key;
    logic [3:0] place;
    logic [15:0] tag;
    page_data data;
    logic [7:0] node [SPLITS];
    bit entry_valid;
    int last_beat [2];
    bit framing_error;
    int host_beats;
    longint accepted_at [PAGE_BEATS];
    longint first_tx_at;
    longint q_end_at;
    longint offered_at;           // first edge with host_cp_valid high
    int tx_beats [SPLITS];
    int tx_total;
    bit record_offered;
    bit record_seen;

    function new(page_data data, logic [3:0] place, logic [15:0] tag);
      this.data = data;
      this.key = data.key;
      this.place = place;
      this.tag = tag;
      last_beat[0] = PAGE_BEATS - 1;
      last_beat[1] = -1;
      framing_error = 0;
      entry_valid = 0;
      host_beats = 0;
      tx_total = 0;
      record_offered = 0;
      record_seen = 0;
      first_tx_at = -1;
      q_end_at = -1;
      offered_at = -1;
      for (int s = 0; s < SPLITS; s++)
        tx_beats[s] = 0;
    endfunction

    // host_ev_last may be moved off beat 127 to test the framing rule
    function void set_last(int first, int second);
      last_beat[0] = first;
      last_beat[1] = second;
      framing_error = !((first == PAGE_BEATS - 1 && second < 0) || (second == PAGE_BEATS - 1 && first < 0));
    endfunction

    function bit last_on(int index);
      return index == last_beat[0] || index == last_beat[1];
    endfunction

    function bit sends_packets();
      return entry_valid;
    endfunction

    function bit expected_error();
      return !entry_valid || framing_error;
    endfunction

    function int expected_tx_total();
      return sends_packets() ? SPLITS * PACKET_BEATS : 0;
    endfunction

    // receiving its page or still holding parity to send
    function bit holds_context();
      if (host_beats < PAGE_BEATS)
        return 1;
      return sends_packets() && tx_beats[SPLIT_Q] < PACKET_BEATS;
    endfunction

    // acceptance cycle of the oldest data beat not yet sent, or -1
    function longint oldest_waiting_data();
      longint oldest;
      oldest = -1;
      if (!sends_packets())
        return -1;
      for (int s = 0; s < DATA_SPLITS; s++)
        if (tx_beats[s] < PACKET_BEATS && tx_beats[s] + 16 * s < host_beats)
          if (oldest < 0 || accepted_at[16 * s + tx_beats[s]] < oldest)
            oldest = accepted_at[16 * s + tx_beats[s]];
      return oldest;
    endfunction
  endclass

  // READ PROTOCOL

  typedef enum int {RX_ADMIT, RX_DROP, RX_STRAY} rx_verdict_e;

  // One read page from its slot allocation to its slot release, as the read protocol decides it.
  class read_page;
    logic [63:0] address;
    logic [39:0] key;
    logic [3:0] place;
    logic [15:0] tag;
    logic [7:0] node [SPLITS];
    int slot;
    bit entry_valid;
    page_data data;
    int commands;
    bit answered [SPLITS];
    bit admitted [SPLITS];
    int admitted_count;
    int answered_count;
    bit closed;
    bit failed;
    bit complete;
    bit cancel_due [SPLITS];
    bit cancel_seen [SPLITS];
    bit cancel_excused [SPLITS];   // answered before its cancel went out
    longint answer_cycle [SPLITS];

    // host_rd expectations per data beat
    bit required [DATA_SPLITS][PACKET_BEATS];
    bit allowed [DATA_SPLITS][PACKET_BEATS];
    bit delivered [DATA_SPLITS][PACKET_BEATS];
    int delivered_count;
    bit record_offered;
    bit record_seen;
    bit record_error;
    int missing_x;
    int missing_y;
    longint complete_at;           // cycle of the closing packet's last beat

    function new();
      slot = -1;
      commands = 0;
      admitted_count = 0;
      answered_count = 0;
      closed = 0;
      failed = 0;
      complete = 0;
      delivered_count = 0;
      record_offered = 0;
      record_seen = 0;
      record_error = 0;
      missing_x = -1;
      missing_y = -1;
      complete_at = -1;
      for (int s = 0; s < SPLITS; s++) begin
        answered[s] = 0;
        admitted[s] = 0;
        cancel_due[s] = 0;
        cancel_seen[s] = 0;
        cancel_excused[s] = 0;
      end
      for (int s = 0; s < DATA_SPLITS; s++)
        for (int k = 0; k < PACKET_BEATS; k++) begin
          required[s][k] = 0;
          allowed[s][k] = 0;
          delivered[s][k] = 0;
        end
    endfunction

    function int outstanding();
      return SPLITS - answered_count;
    endfunction

    // Cancels go to every split that has not answered when the page closes or fails.
    function void call_cancels();
      for (int s = 0; s < SPLITS; s++)
        if (!answered[s])
          cancel_due[s] = 1;
    endfunction

    function void fail();
      if (failed)
        return;
      failed = 1;
      call_cancels();
    endfunction

    // First beat of a response (a packet's beat 0 or a status beat). A one-beat packet is short, so it
    // fails an open page without counting as an admission.
    function rx_verdict_e first_beat(int split, logic [1:0] status, bit last, longint cycle);
      if (split >= SPLITS || answered[split])
        return RX_STRAY;
      if (cancel_due[split] && !cancel_seen[split])
        cancel_excused[split] = 1;
      answer_cycle[split] = cycle;
      answered[split] = 1;
      answered_count++;
      if (closed || failed)
        return RX_DROP;
      if (status != STATUS_PACKET) begin
        if (admitted_count + outstanding() < DATA_SPLITS)
          fail();
        return RX_DROP;
      end
      if (last) begin
        admitted_beat(split, 0);
        fail();
        return RX_DROP;
      end
      admitted[split] = 1;
      admitted_count++;
      if (admitted_count == DATA_SPLITS) begin
        closed = 1;
        call_cancels();
      end
      return RX_ADMIT;
    endfunction

    // Beats 0 to 15 of an admitted data packet go to host_rd, whatever its length turns out to be.
    function void admitted_beat(int split, int index);
      if (split >= DATA_SPLITS || index >= PACKET_BEATS)
        return;
      required[split][index] = 1;
      allowed[split][index] = 1;
    endfunction

    // End of an admitted packet. A wrong length fails the page instead of counting toward the close.
    function void admitted_end(int split, int length);
      if (length == PACKET_BEATS)
        check_complete();
      else
        fail();
    endfunction

    // The eighth admitted packet has ended with the right length.
    function void check_complete();
      int first;
      int second;
      if (!closed || failed || complete)
        return;
      complete = 1;
      first = -1;
      second = -1;
      for (int s = 0; s < SPLITS; s++)
        if (!admitted[s]) begin
          if (first < 0)
            first = s;
          else
            second = s;
        end
      missing_x = first;
      missing_y = second;
      for (int s = 0; s < DATA_SPLITS; s++)
        if (!admitted[s])
          for (int k = 0; k < PACKET_BEATS; k++) begin
            required[s][k] = 1;
            allowed[s][k] = 1;
          end
    endfunction

    function beat_t expected_beat(int split, int index);
      if (admitted[split] || !complete)
        return data.split_beat(split, index);
      return data.rebuilt_beat(missing_x, missing_y, split, index);
    endfunction

    // rebuilt beats of a complete page not yet on host_rd
    function int rebuilt_left();
      int count;
      count = 0;
      if (!complete)
        return 0;
      for (int s = 0; s < DATA_SPLITS; s++)
        if (!admitted[s])
          for (int k = 0; k < PACKET_BEATS; k++)
            if (!delivered[s][k])
              count++;
      return count;
    endfunction

    function int required_missing();
      int count;
      count = 0;
      for (int s = 0; s < DATA_SPLITS; s++)
        for (int k = 0; k < PACKET_BEATS; k++)
          if (required[s][k] && !delivered[s][k])
            count++;
      return count;
    endfunction

    // first beat that host_rd still owes, as split * 16 + beat, or -1
    function int first_missing();
      for (int s = 0; s < DATA_SPLITS; s++)
        for (int k = 0; k < PACKET_BEATS; k++)
          if (required[s][k] && !delivered[s][k])
            return 16 * s + k;
      return -1;
    endfunction

    function bit finished();
      return record_seen && answered_count == SPLITS;
    endfunction
  endclass

  // SELF CHECK

  // Field facts and the worked example of the code, lane 0.
  function automatic int self_check();
    int errors;
    logic [7:0] data [8];
    logic [7:0] p;
    logic [7:0] q;
    logic [7:0] s0;
    logic [7:0] s1;
    logic [7:0] b;
    logic [7:0] a_by_distance [1:7];
    page_data page;
    errors = 0;
    data = '{8'h4b, 8'h9f, 8'h03, 8'he2, 8'h5d, 8'h71, 8'hc8, 8'h26};
    a_by_distance = '{8'hf5, 8'ha6, 8'h9c, 8'h73, 8'hec, 8'h5e, 8'h55};
    if (gf_mul(8'h02, 8'h9f) != 8'h23)
      errors++;
    p = 0;
    q = 0;
    for (int i = 0; i < 8; i++) begin
      p ^= data[i];
      q ^= gf_mul(gf_alpha(i), data[i]);
    end
    if (p != 8'hf7 || q != 8'h82)
      errors++;
    s0 = p;
    s1 = q;
    for (int i = 0; i < 8; i++)
      if (i != 2 && i != 5) begin
        s0 ^= data[i];
        s1 ^= gf_mul(gf_alpha(i), data[i]);
      end
    if (s0 != 8'h72 || s1 != 8'h8a)
      errors++;
    if (solver_a(2, 5) != 8'h9c || solver_b(2, 5) != 8'h60)
      errors++;
    if (solve_missing(2, 5, 2, beat_t'(s0), beat_t'(s1)) != beat_t'(8'h03) ||
        solve_missing(2, 5, 5, beat_t'(s0), beat_t'(s1)) != beat_t'(8'h71))
      errors++;
    for (int x = 0; x < 7; x++)
      for (int y = x + 1; y < 8; y++)
        if (solver_a(x, y) != a_by_distance[y - x])
          errors++;
    b = solver_b(3, SPLIT_P);
    if (b != 8'had || gf_mul(b, 8'h43) != 8'he2)
      errors++;
    if (solver_b(0, 1) != 8'hf4 || solver_b(6, 7) != 8'h12 || solver_b(2, 4) != 8'he0)
      errors++;

    // every pair of missing splits on a random page
    page = new(40'h0);
    page.randomize_data();
    for (int x = 0; x < SPLITS; x++)
      for (int y = x + 1; y < SPLITS; y++)
        for (int want = 0; want < DATA_SPLITS; want++)
          if ((want == x || want == y) && page.rebuilt_beat(x, y, want, x + y) !== page.split_beat(want, x + y))
            errors++;
    if (gf_mul(gf_inv(8'h53), 8'h53) != 8'h01)
      errors++;
    return errors;
  endfunction

  // HOST ADDRESS OF A READ BEAT

  function automatic logic [63:0] beat_address(logic [63:0] page, int split, int index);
    return page + 64'(split * 512) + 64'(index * 32);
  endfunction

  // RING FLITS

  function automatic logic [63:0] flit(logic [7:0] destination, logic [7:0] source, logic [2:0] opcode,
                                       logic [12:0] address, logic [31:0] data);
    return {destination, source, opcode, address, data};
  endfunction

  function automatic logic [12:0] node_register(int entry, int n);
    return 13'(entry * 16 + n);
  endfunction

endpackage
