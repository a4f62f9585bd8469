`timescale 1ns/1ps

module ece_tb;

  import ece_ref_pkg::*;

  localparam logic [7:0] RING_ID = 8'h5a;
  localparam logic [7:0] MASTER_ID = 8'h13;
  localparam real CORE_RESET_MIN_NS = 50.0;
  localparam real RING_RESET_MIN_NS = 50.0;
  localparam int RING_RESPONSE_CYCLES = 16;
  localparam int CANCEL_LATENCY = 4;      // net_rx input register and the tracker's decision
  localparam int RELEASE_TO_REQUEST = 64; // longest wait at host_rq once a slot is free in an idle block

  // response plans of the network model
  localparam int PLAN_NORMAL = 0;
  localparam int PLAN_FAIL = 1;
  localparam int PLAN_HOLD = 2;         // held until cancelled, then answered cancelled
  localparam int PLAN_SHORT = 3;
  localparam int PLAN_LONG = 4;
  localparam int PLAN_DUPLICATE = 5;
  localparam int PLAN_LATE = 6;
  localparam int PLAN_HOLD_PACKET = 7;  // held until cancelled, then sent anyway
  localparam int PLAN_LATE_FAIL = 8;
  localparam int PLAN_FAIL_AFTER_SEVEN = 9;
  localparam int PLAN_CLOSE_LONG = 10;    // eighth admission, 17 beats
  localparam int PLAN_CLOSE_SHORT = 11;   // eighth admission, 15 beats
  localparam int PLAN_AFTER_CLOSE = 12;   // sent as soon as the page has closed
  localparam int PLAN_CLOSE = 13;         // eighth admission, of the length that net_length gives

  // CLOCKS AND RESETS

  real period_ns;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;

  initial begin
    int period_ps;
    int high_ps;
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    core_clk = 0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) core_clk = 1;
      #(real'(high_ps) / 1000.0) core_clk = 0;
    end
  end

  initial begin
    ring_clk = 0;
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DESIGN

  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic [7:0] ring_id;

  logic host_ev_valid;
  logic host_ev_ready;
  logic [255:0] host_ev_data;
  logic host_ev_last;
  logic [39:0] host_ev_key;
  logic [3:0] host_ev_place;
  logic [15:0] host_ev_tag;

  logic host_cp_valid;
  logic host_cp_ready;
  logic [15:0] host_cp_tag;
  logic host_cp_read;
  logic host_cp_error;

  logic host_rq_valid;
  logic host_rq_ready;
  logic [63:0] host_rq_addr;
  logic [39:0] host_rq_key;
  logic [3:0] host_rq_place;
  logic [15:0] host_rq_tag;

  logic host_rd_valid;
  logic host_rd_ready;
  logic [255:0] host_rd_data;
  logic [63:0] host_rd_addr;
  logic [15:0] host_rd_tag;

  logic net_tx_valid;
  logic net_tx_ready;
  logic [255:0] net_tx_data;
  logic [7:0] net_tx_node;
  logic [39:0] net_tx_key;
  logic [3:0] net_tx_split;
  logic net_tx_last;

  logic net_rx_valid;
  logic net_rx_ready;
  logic [255:0] net_rx_data;
  logic [4:0] net_rx_slot;
  logic [3:0] net_rx_split;
  logic [1:0] net_rx_status;
  logic net_rx_last;

  logic net_cmd_valid;
  logic net_cmd_ready;
  logic net_cmd_cancel;
  logic [7:0] net_cmd_node;
  logic [39:0] net_cmd_key;
  logic [3:0] net_cmd_split;
  logic [4:0] net_cmd_slot;

  logic ring_in_valid;
  logic [63:0] ring_in_data;
  logic ring_out_valid;
  logic [63:0] ring_out_data;

  ece dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ring_id(ring_id),
    .host_ev_valid(host_ev_valid),
    .host_ev_ready(host_ev_ready),
    .host_ev_data(host_ev_data),
    .host_ev_last(host_ev_last),
    .host_ev_key(host_ev_key),
    .host_ev_place(host_ev_place),
    .host_ev_tag(host_ev_tag),
    .host_cp_valid(host_cp_valid),
    .host_cp_ready(host_cp_ready),
    .host_cp_tag(host_cp_tag),
    .host_cp_read(host_cp_read),
    .host_cp_error(host_cp_error),
    .host_rq_valid(host_rq_valid),
    .host_rq_ready(host_rq_ready),
    .host_rq_addr(host_rq_addr),
    .host_rq_key(host_rq_key),
    .host_rq_place(host_rq_place),
    .host_rq_tag(host_rq_tag),
    .host_rd_valid(host_rd_valid),
    .host_rd_ready(host_rd_ready),
    .host_rd_data(host_rd_data),
    .host_rd_addr(host_rd_addr),
    .host_rd_tag(host_rd_tag),
    .net_tx_valid(net_tx_valid),
    .net_tx_ready(net_tx_ready),
    .net_tx_data(net_tx_data),
    .net_tx_node(net_tx_node),
    .net_tx_key(net_tx_key),
    .net_tx_split(net_tx_split),
    .net_tx_last(net_tx_last),
    .net_rx_valid(net_rx_valid),
    .net_rx_ready(net_rx_ready),
    .net_rx_data(net_rx_data),
    .net_rx_slot(net_rx_slot),
    .net_rx_split(net_rx_split),
    .net_rx_status(net_rx_status),
    .net_rx_last(net_rx_last),
    .net_cmd_valid(net_cmd_valid),
    .net_cmd_ready(net_cmd_ready),
    .net_cmd_cancel(net_cmd_cancel),
    .net_cmd_node(net_cmd_node),
    .net_cmd_key(net_cmd_key),
    .net_cmd_split(net_cmd_split),
    .net_cmd_slot(net_cmd_slot),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // RUN STATE

  string test;
  int seed;
  int errors;
  longint cycle;
  int start_edges;
  int core_release_edges;
  bit core_flushed;
  bit bench_done;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    $error("%s", message);
  endfunction

  // stream knobs, in percent
  int ev_valid_percent;
  int rq_valid_percent;
  int rx_valid_percent;
  int tx_ready_percent;
  int cmd_ready_percent;
  int rd_ready_percent;
  int cp_ready_percent;
  int net_delay_min;
  int net_delay_max;
  int late_cycles;                   // shortest delay of a late response
  int cancel_effect_percent;
  bit scramble_ev_header;
  bit trace;
  bit scramble_rx_header;
  bit ready_follows_valid;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // PLACEMENT TABLE AND REGISTERS, AS SOFTWARE SEES THEM

  int entry_map [ENTRIES];           // test entry to the entry number at the ports
  logic [7:0] table_node [ENTRIES][NODE_NUMBERS];
  bit table_written [ENTRIES][NODE_NUMBERS];
  int expected_protocol_errors;
  int expected_strays;
  int expected_framing_errors;
  bit expected_status;

  function automatic bit entry_ok(int entry);
    for (int n = 0; n < NODE_NUMBERS; n++)
      if (!table_written[entry][n])
        return 0;
    return 1;
  endfunction

  function automatic logic [15:0] entry_valid_bits();
    logic [15:0] bits;
    for (int e = 0; e < ENTRIES; e++)
      bits[entry_map[e]] = entry_ok(e);
    return bits;
  endfunction

  function automatic logic [12:0] node_address(int entry, int n);
    return node_register(entry_map[entry], n);
  endfunction

  function automatic int saturate(int value);
    return (value > 16'hffff) ? 16'hffff : value;
  endfunction

  // PAGES

  page_data page_db [logic [39:0]];
  int page_place [logic [39:0]];
  bit tag_used [logic [15:0]];

  evict_page ev_queue [$];
  evict_page ev_current;
  int ev_index;
  evict_page ev_by_key [logic [39:0]];
  evict_page ev_by_tag [logic [15:0]];
  evict_page ev_order [$];
  int ev_open;
  int ev_records;
  int ev_accepted_pages;

  read_page rq_queue [$];
  read_page rq_current;
  read_page rq_waiting [$];
  read_page rd_by_tag [logic [15:0]];
  read_page slot_owner [SLOTS];
  longint slot_taken_at [SLOTS];
  longint slot_released_at [SLOTS];
  logic [SLOTS-1:0] lowest_history [8];
  logic [SLOTS-1:0] slot_choices [logic [15:0]];   // slots a waiting request may take
  longint rq_taken_at [logic [15:0]];
  int rd_open;
  bit wrap_addresses;
  int rd_records;

  function automatic logic [15:0] new_tag();
    logic [15:0] tag;
    do
      tag = 16'($urandom);
    while (tag_used.exists(tag));
    tag_used[tag] = 1;
    return tag;
  endfunction

  function automatic page_data new_page();
    page_data page;
    logic [39:0] key;
    do
      key = {8'($urandom), 32'($urandom)};
    while (key == 0 || page_db.exists(key));
    page = new(key);
    page.randomize_data();
    page_db[page.key] = page;
    return page;
  endfunction

  // NETWORK MODEL

  class net_read;
    read_page page;
    int slot;
    int split;
    logic [7:0] node;
    logic [39:0] key;
    longint ready_at;
    int wait_admitted;   // held until the page has this many admissions
    int plan;
    int gate;            // held until gate_open[gate], 0 for none
    bit started;
    logic [1:0] status;
    int length;
  endclass

  logic [255:0] net_store [logic [55:0]];
  bit node_down [256];
  int net_plan [logic [43:0]];
  int net_gate [logic [43:0]];
  int net_length [logic [43:0]];
  logic [43:0] net_after [logic [43:0]];   // response that must have ended first
  int net_after_gap [logic [43:0]];        // idle cycles after its last beat
  longint net_ended [logic [43:0]];        // cycle of a response's last beat
  bit gate_open [8];
  net_read net_pending [$];
  net_read net_urgent [$];
  net_read rx_current;
  int rx_index;
  longint rx_accepted;
  longint rx_ready_low;              // net_rx stalls, but for those just after a one-beat status-0 packet
  longint stray_at;                  // cycle of the last stray first beat
  int unowned_rd_beats;              // host_rd beats that no received or rebuilt beat allowed
  longint answered_at [logic [15:0]];
  longint rebuilt_first_at [logic [15:0]];
  longint rebuilt_last_at [logic [15:0]];
  longint tx_accepted;
  longint tx_interleaved;
  longint data_latency;              // shortest host_ev to net_tx delay of a data beat seen so far
  int tx_ready_streak;
  int priority_margin;
  int busy_history [3];
  logic [43:0] tx_open_packet;
  bit tx_packet_open;

  function automatic logic [55:0] store_index(logic [7:0] node, logic [39:0] key, int split, int index);
    return {node, key, 4'(split), 4'(index)};
  endfunction

  function automatic void store_page(page_data page, int place);
    for (int s = 0; s < SPLITS; s++)
      for (int k = 0; k < PACKET_BEATS; k++)
        net_store[store_index(table_node[place][s], page.key, s, k)] = page.split_beat(s, k);
  endfunction

  function automatic longint net_delay();
    return cycle + longint'($urandom_range(net_delay_max, net_delay_min));
  endfunction

  function automatic void net_command(read_page page, int split);
    net_read request;
    logic [43:0] plan_key;
    request = new;
    request.page = page;
    request.slot = page.slot;
    request.split = split;
    request.node = net_cmd_node;
    request.key = net_cmd_key;
    request.started = 0;
    request.wait_admitted = 0;
    plan_key = {page.key, 4'(split)};
    request.plan = net_plan.exists(plan_key) ? net_plan[plan_key] : PLAN_NORMAL;
    request.gate = net_gate.exists(plan_key) ? net_gate[plan_key] : 0;
    if (node_down[request.node] && request.plan == PLAN_NORMAL)
      request.plan = PLAN_FAIL;
    request.status = STATUS_PACKET;
    request.length = PACKET_BEATS;
    if (request.plan == PLAN_SHORT)
      request.length = (chance(50)) ? PACKET_BEATS - 1 : $urandom_range(PACKET_BEATS - 2, 1);
    if (request.plan == PLAN_LONG)
      request.length = (chance(50)) ? PACKET_BEATS + 1 : $urandom_range(PACKET_BEATS + 6, PACKET_BEATS + 2);
    case (request.plan)
      PLAN_FAIL, PLAN_LATE_FAIL, PLAN_FAIL_AFTER_SEVEN: begin
        request.status = ($urandom_range(1, 0) != 0) ? STATUS_FAILED : STATUS_TAKEN_FAILED;
        request.length = 1;
      end
      default: ;
    endcase
    if (request.plan == PLAN_FAIL_AFTER_SEVEN || request.plan == PLAN_CLOSE_LONG || request.plan == PLAN_CLOSE_SHORT ||
        request.plan == PLAN_CLOSE)
      request.wait_admitted = DATA_SPLITS - 1;
    if (request.plan == PLAN_AFTER_CLOSE)
      request.wait_admitted = DATA_SPLITS;
    if (request.plan == PLAN_CLOSE_LONG)
      request.length = PACKET_BEATS + 1;
    if (request.plan == PLAN_CLOSE_SHORT)
      request.length = PACKET_BEATS - 1;
    if (request.plan == PLAN_CLOSE && net_length.exists(plan_key))
      request.length = net_length[plan_key];
    if (request.plan == PLAN_HOLD || request.plan == PLAN_HOLD_PACKET)
      request.ready_at = 64'h7fff_ffff_ffff_ffff;
    else if (request.plan == PLAN_LATE || request.plan == PLAN_LATE_FAIL)
      request.ready_at = cycle + longint'(late_cycles) + longint'($urandom_range(100, 0));
    else
      request.ready_at = net_delay();
    net_pending.push_back(request);
  endfunction

  function automatic void net_cancel(int slot, int split);
    foreach (net_pending[i])
      if (net_pending[i].slot == slot && net_pending[i].split == split && !net_pending[i].started) begin
        if (net_pending[i].plan == PLAN_HOLD ||
            (net_pending[i].plan != PLAN_HOLD_PACKET && $urandom_range(99, 0) < cancel_effect_percent)) begin
          net_pending[i].status = STATUS_CANCELLED;
          net_pending[i].length = 1;
        end
        net_pending[i].ready_at = cycle + longint'($urandom_range(4, 1));
        return;
      end
  endfunction

  // A second answer for the same split, sent as soon as the first has gone.
  function automatic void net_duplicate(net_read first);
    net_read copy;
    copy = new;
    copy.page = first.page;
    copy.slot = first.slot;
    copy.split = chance(70) ? first.split : $urandom_range(15, SPLITS);
    copy.node = first.node;
    copy.key = first.key;
    copy.plan = PLAN_NORMAL;
    copy.gate = 0;
    copy.started = 0;
    copy.status = ($urandom_range(1, 0) != 0) ? STATUS_FAILED : STATUS_PACKET;
    copy.length = (copy.status == STATUS_PACKET) ? (chance(80) ? PACKET_BEATS : $urandom_range(20, 1)) : 1;
    copy.ready_at = cycle;
    net_urgent.push_back(copy);
  endfunction

  // A status for a slot and split that the block does not expect.
  function automatic void net_stray(int slot, int split, logic [1:0] status);
    net_read stray;
    stray = new;
    stray.page = null;
    stray.slot = slot;
    stray.split = split;
    stray.node = 0;
    stray.key = 0;
    stray.plan = PLAN_NORMAL;
    stray.gate = 0;
    stray.started = 0;
    stray.status = status;
    stray.length = (status == STATUS_PACKET) ? PACKET_BEATS : 1;
    stray.ready_at = cycle;
    net_urgent.push_back(stray);
  endfunction

  function automatic bit net_eligible(net_read request);
    if (request.ready_at > cycle)
      return 0;
    if (request.gate != 0 && !gate_open[request.gate])
      return 0;
    if (request.page != null && net_after.exists({request.key, 4'(request.split)})) begin
      logic [43:0] previous;
      previous = net_after[{request.key, 4'(request.split)}];
      if (!net_ended.exists(previous) || cycle < net_ended[previous] + longint'(net_after_gap[{request.key, 4'(request.split)}]))
        return 0;
    end
    if (request.wait_admitted == 0)
      return 1;
    if (request.page == null)
      return 1;
    return request.page.admitted_count >= request.wait_admitted || request.page.closed || request.page.failed;
  endfunction

  function automatic net_read net_next();
    int count;
    int pick;
    net_read chosen;
    if (net_urgent.size() > 0) begin
      chosen = net_urgent.pop_front();
      return chosen;
    end
    count = 0;
    foreach (net_pending[i])
      if (net_eligible(net_pending[i]))
        count++;
    if (count == 0)
      return null;
    pick = $urandom_range(count - 1, 0);
    foreach (net_pending[i])
      if (net_eligible(net_pending[i])) begin
        if (pick == 0) begin
          chosen = net_pending[i];
          net_pending.delete(i);
          return chosen;
        end
        pick--;
      end
    return null;
  endfunction

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 8; w++)
      value[32*w +: 32] = $urandom;
    return value;
  endfunction

  function automatic logic [255:0] net_beat(net_read response, int index);
    logic [55:0] where;
    if (response.page == null)
      return random_beat();
    if (response.status != STATUS_PACKET || index >= PACKET_BEATS || response.split >= SPLITS)
      return random_beat();
    where = store_index(response.node, response.key, response.split, index);
    if (!net_store.exists(where)) begin
      fail($sformatf("network has no beat %0d of split %0d of key %h at node %0d", index, response.split,
                     response.key, response.node));
      return random_beat();
    end
    return net_store[where];
  endfunction

  // CORE DOMAIN MONITORS

  // receive side of the read protocol, at the port
  bit rx_busy;
  read_page rx_page;
  rx_verdict_e rx_verdict;
  int rx_split;
  int rx_beat;

  function automatic void release_if_done(read_page page);
    if (page == null)
      return;
    if (page.slot < 0 || !page.finished())
      return;
    if (slot_owner[page.slot] != page)
      return;
    if (page.commands != SPLITS)
      fail($sformatf("slot %0d tag %h released after %0d read commands", page.slot, page.tag, page.commands));
    for (int s = 0; s < SPLITS; s++)
      if (page.cancel_due[s] && !page.cancel_seen[s] && !page.cancel_excused[s])
        fail($sformatf("slot %0d tag %h: no cancel for split %0d", page.slot, page.tag, s));
    slot_owner[page.slot] = null;
    slot_released_at[page.slot] = cycle;
    rd_open--;
  endfunction

  function automatic void monitor_net_rx();
    int slot;
    int split;
    read_page page;
    if (!(net_rx_valid && net_rx_ready))
      return;
    rx_accepted++;
    if (!rx_busy) begin
      slot = net_rx_slot;
      split = net_rx_split;
      page = slot_owner[slot];
      rx_page = page;
      rx_split = split;
      rx_beat = 0;
      if (page == null)
        rx_verdict = RX_STRAY;
      else
        rx_verdict = page.first_beat(split, net_rx_status, net_rx_last, cycle);
      if (rx_verdict == RX_STRAY) begin
        expected_strays++;
        stray_at = cycle;
      end
      if (page != null)
        if (page.answered_count == SPLITS && rx_verdict != RX_STRAY)
          answered_at[page.tag] = cycle;
      if (trace)
        $display("%0t cycle %0d: net_rx slot %0d split %0d status %0d -> %s%s", $realtime, cycle, slot, split,
                 net_rx_status, rx_verdict.name(), (page == null) ? "" : page.closed ? " (closed)" : "");
      if (net_rx_status == STATUS_PACKET)
        rx_busy = 1;
    end
    // A packet is short at an early last and long at a beat 15 without last, which is when its page fails.
    if (rx_busy) begin
      if (rx_verdict == RX_ADMIT)
        rx_page.admitted_beat(rx_split, rx_beat);
      if (rx_beat < PACKET_BEATS && (net_rx_last || rx_beat == PACKET_BEATS - 1)) begin
        if (rx_beat + 1 != PACKET_BEATS || !net_rx_last)
          expected_protocol_errors++;
        if (rx_verdict == RX_ADMIT) begin
          rx_page.admitted_end(rx_split, net_rx_last ? rx_beat + 1 : PACKET_BEATS + 1);
          if (rx_page.complete && rx_page.complete_at < 0)
            rx_page.complete_at = cycle;
        end
      end
      if (trace && net_rx_last)
        $display("%0t cycle %0d: net_rx packet of slot %0d split %0d ends after %0d beats", $realtime, cycle,
                 rx_page == null ? -1 : rx_page.slot, rx_split, rx_beat + 1);
      if (net_rx_last)
        rx_busy = 0;
      rx_beat++;
    end
    release_if_done(rx_page);
  endfunction

  longint cmd_offered_at;
  bit cmd_offered;

  function automatic void watch_net_cmd_offer();
    if (net_cmd_valid && !cmd_offered) begin
      cmd_offered = 1;
      cmd_offered_at = cycle;
    end
  endfunction

  function automatic void monitor_net_cmd();
    read_page page;
    int split;
    int slot;
    if (!(net_cmd_valid && net_cmd_ready))
      return;
    cmd_offered = 0;
    slot = net_cmd_slot;
    split = net_cmd_split;
    page = slot_owner[slot];
    if (trace)
      $display("%0t cycle %0d: net_cmd slot %0d split %0d cancel %b node %0d", $realtime, cycle, slot, split,
               net_cmd_cancel, net_cmd_node);
    if (!net_cmd_cancel) begin
      if (split == 0) begin
        if (page != null) begin
          fail($sformatf("read command for slot %0d, still held by tag %h", slot, page.tag));
          return;
        end
        page = null;
        foreach (rq_waiting[i])
          if (rq_waiting[i].key == net_cmd_key) begin
            page = rq_waiting[i];
            rq_waiting.delete(i);
            break;
          end
        if (page == null) begin
          fail($sformatf("read command for key %h that no accepted request holds", net_cmd_key));
          return;
        end
        if (!slot_choices.exists(page.tag) || !slot_choices[page.tag][slot])
          fail($sformatf("read tag %h took slot %0d, but only the slots of mask %h were the lowest free one between its request and its first command",
                         page.tag, slot, slot_choices.exists(page.tag) ? slot_choices[page.tag] : 32'h0));
        slot_choices.delete(page.tag);
        page.slot = slot;
        slot_owner[slot] = page;
        slot_taken_at[slot] = cycle;
      end else if (page == null) begin
        fail($sformatf("read command split %0d for free slot %0d", split, slot));
        return;
      end
      if (split != page.commands) begin
        fail($sformatf("slot %0d: read command for split %0d, expected split %0d", slot, split, page.commands));
        return;
      end
      if (net_cmd_key != page.key || net_cmd_node != page.node[split])
        fail($sformatf("slot %0d split %0d: command to node %0d key %h, expected node %0d key %h", slot, split,
                       net_cmd_node, net_cmd_key, page.node[split], page.key));
      page.commands++;
      net_command(page, split);
    end else begin
      if (page == null) begin
        fail($sformatf("cancel for free slot %0d split %0d", slot, split));
        return;
      end
      if (page.commands != SPLITS)
        fail($sformatf("slot %0d: cancel before all ten read commands", slot));
      if (split >= SPLITS || !page.cancel_due[split] || page.cancel_seen[split]) begin
        fail($sformatf("slot %0d tag %h: unexpected cancel for split %0d", slot, page.tag, split));
        return;
      end
      if (net_cmd_key != page.key || net_cmd_node != page.node[split])
        fail($sformatf("slot %0d cancel split %0d: node %0d key %h, expected node %0d key %h", slot, split,
                       net_cmd_node, net_cmd_key, page.node[split], page.key));
      // A cancel is issued only for a split that has not answered; the pins see the answer a few cycles early.
      if (page.answered[split] && cmd_offered_at - page.answer_cycle[split] > CANCEL_LATENCY)
        fail($sformatf("slot %0d: cancel for split %0d offered %0d cycles after the split answered", slot, split,
                       cmd_offered_at - page.answer_cycle[split]));
      page.cancel_seen[split] = 1;
      net_cancel(slot, split);
    end
  endfunction

  // Parity may pass a data beat that is ready only while every context is busy. The block chooses parity
  // some cycles ahead of net_tx (parity reads and the egress queue), so this is judged only in a phase
  // with net_tx always ready, and only once a data beat has waited priority_margin cycles beyond the
  // shortest delay seen.
  function automatic void check_data_priority(evict_page page);
    longint oldest;
    longint waiting;
    if (priority_margin == 0 || data_latency < 0 || tx_ready_streak < 4)
      return;
    if (busy_history[0] >= CONTEXTS || busy_history[1] >= CONTEXTS || busy_history[2] >= CONTEXTS)
      return;
    oldest = -1;
    foreach (ev_order[i]) begin
      waiting = ev_order[i].oldest_waiting_data();
      if (waiting >= 0 && (oldest < 0 || waiting < oldest))
        oldest = waiting;
    end
    if (oldest >= 0 && cycle - oldest > data_latency + priority_margin)
      fail($sformatf("key %h parity beat sent while a data beat has waited %0d cycles and %0d contexts are busy",
                     page.key, cycle - oldest, busy_history[0]));
  endfunction

  function automatic void watch_contexts();
    int busy;
    busy = 0;
    foreach (ev_order[i])
      if (ev_order[i].holds_context())
        busy++;
    busy_history[2] = busy_history[1];
    busy_history[1] = busy_history[0];
    busy_history[0] = busy;
    tx_ready_streak = net_tx_ready ? tx_ready_streak + 1 : 0;
  endfunction

  function automatic void monitor_net_tx();
    evict_page page;
    int split;
    int index;
    logic [255:0] expected;
    if (!(net_tx_valid && net_tx_ready))
      return;
    if (!ev_by_key.exists(net_tx_key)) begin
      fail($sformatf("net_tx beat for key %h, which no open page has", net_tx_key));
      return;
    end
    page = ev_by_key[net_tx_key];
    split = net_tx_split;
    if (!page.sends_packets() || page.record_seen) begin
      fail($sformatf("net_tx beat for key %h, which must send nothing more", net_tx_key));
      return;
    end
    if (split >= SPLITS) begin
      fail($sformatf("net_tx split %0d", split));
      return;
    end
    index = page.tx_beats[split];
    if (index >= PACKET_BEATS) begin
      fail($sformatf("key %h split %0d: a seventeenth beat", page.key, split));
      return;
    end
    if (split == SPLIT_Q && page.tx_beats[SPLIT_P] != PACKET_BEATS)
      fail($sformatf("key %h: Q beat %0d before P has ended", page.key, index));
    if (split < DATA_SPLITS && page.host_beats <= 16 * split + index)
      fail($sformatf("key %h split %0d beat %0d sent before the host gave it", page.key, split, index));
    if (split >= DATA_SPLITS && page.host_beats < PAGE_BEATS)
      fail($sformatf("key %h parity beat before the page was in", page.key));
    if (split < DATA_SPLITS)
      if (data_latency < 0 || cycle - page.accepted_at[16 * split + index] < data_latency)
        data_latency = cycle - page.accepted_at[16 * split + index];
    if (split >= DATA_SPLITS)
      check_data_priority(page);
    if (split >= DATA_SPLITS)
      foreach (ev_order[i]) begin
        if (ev_order[i] == page)
          break;
        if (ev_order[i].sends_packets() && ev_order[i].tx_beats[SPLIT_Q] != PACKET_BEATS) begin
          fail($sformatf("parity of key %h ahead of the parity of older key %h", page.key, ev_order[i].key));
          break;
        end
      end
    if (net_tx_node != page.node[split])
      fail($sformatf("key %h split %0d beat %0d to node %0d, expected %0d", page.key, split, index, net_tx_node,
                     page.node[split]));
    expected = page.data.split_beat(split, index);
    if (net_tx_data !== expected)
      fail($sformatf("key %h split %0d beat %0d: data %h, expected %h", page.key, split, index, net_tx_data, expected));
    if (net_tx_last !== (index == PACKET_BEATS - 1))
      fail($sformatf("key %h split %0d beat %0d: last %b", page.key, split, index, net_tx_last));
    net_store[store_index(net_tx_node, net_tx_key, split, index)] = net_tx_data;
    tx_accepted++;
    if (tx_packet_open && tx_open_packet != {net_tx_key, net_tx_split})
      tx_interleaved++;
    tx_packet_open = !net_tx_last;
    tx_open_packet = {net_tx_key, net_tx_split};
    if (page.tx_total == 0)
      page.first_tx_at = cycle;
    if (split == SPLIT_Q && index == PACKET_BEATS - 1)
      page.q_end_at = cycle;
    page.tx_beats[split]++;
    page.tx_total++;
  endfunction

  function automatic void monitor_host_rd();
    read_page page;
    logic [63:0] offset;
    int split;
    int index;
    logic [255:0] expected;
    if (!(host_rd_valid && host_rd_ready))
      return;
    if (!rd_by_tag.exists(host_rd_tag)) begin
      fail($sformatf("host_rd beat with tag %h, which no read has", host_rd_tag));
      return;
    end
    page = rd_by_tag[host_rd_tag];
    if (page.record_seen || page.slot < 0) begin
      fail($sformatf("host_rd beat for tag %h after its completion or without a slot", host_rd_tag));
      return;
    end
    offset = host_rd_addr - page.address;
    if (offset >= 64'd4096 || offset[4:0] != 0) begin
      fail($sformatf("tag %h: host_rd address %h outside page %h", host_rd_tag, host_rd_addr, page.address));
      return;
    end
    split = int'(offset[11:9]);
    index = int'(offset[8:5]);
    if (page.delivered[split][index]) begin
      fail($sformatf("tag %h split %0d beat %0d delivered twice", host_rd_tag, split, index));
      return;
    end
    if (!page.allowed[split][index]) begin
      unowned_rd_beats++;
      fail($sformatf("tag %h split %0d beat %0d on host_rd before it was received or rebuilt", host_rd_tag, split,
                     index));
      return;
    end
    if (page.admitted[split] && index > 0 && page.required[split][index - 1] && !page.delivered[split][index - 1])
      fail($sformatf("tag %h split %0d beat %0d ahead of beat %0d", host_rd_tag, split, index, index - 1));
    expected = page.expected_beat(split, index);
    if (expected !== page.data.split_beat(split, index))
      fail($sformatf("bench: rebuilt beat of split %0d differs from the page", split));
    if (host_rd_data !== expected)
      fail($sformatf("tag %h split %0d beat %0d (%s): data %h, expected %h", host_rd_tag, split, index,
                     page.admitted[split] ? "passed" : "rebuilt", host_rd_data, expected));
    page.delivered[split][index] = 1;
    page.delivered_count++;
    if (!page.admitted[split] && !rebuilt_first_at.exists(page.tag))
      rebuilt_first_at[page.tag] = cycle;
    if (!page.admitted[split])
      rebuilt_last_at[page.tag] = cycle;
    if (page.complete && !page.admitted[split])
      rebuilt_owner = (page.rebuilt_left() == 0) ? null : page;
  endfunction

  // Once a page's first rebuilt beat has been accepted, no rebuilt beat of another page may be offered
  // before that page's last one.
  read_page rebuilt_owner;

  function automatic void check_rebuilt_offer();
    read_page page;
    logic [63:0] offset;
    int split;
    if (!host_rd_valid || rebuilt_owner == null || !rd_by_tag.exists(host_rd_tag))
      return;
    page = rd_by_tag[host_rd_tag];
    offset = host_rd_addr - page.address;
    if (page == rebuilt_owner || offset >= 64'd4096)
      return;
    split = int'(offset[11:9]);
    if (!page.complete || page.admitted[split] || rebuilt_owner.rebuilt_left() == 0)
      return;
    fail($sformatf("tag %h: rebuilt beat of split %0d offered while %0d rebuilt beats of tag %h are still to come",
                   host_rd_tag, split, rebuilt_owner.rebuilt_left(), rebuilt_owner.tag));
    rebuilt_owner = null;
  endfunction

  // A completion may only be offered once everything that it follows has been accepted.
  function automatic void check_cp_offer();
    evict_page evicted;
    read_page page;
    if (!host_cp_valid)
      return;
    if (!host_cp_read) begin
      if (!ev_by_tag.exists(host_cp_tag))
        return;
      evicted = ev_by_tag[host_cp_tag];
      if (!evicted.record_offered)
        evicted.offered_at = cycle;
      evicted.record_offered = 1;
      if (!evicted.record_seen && evicted.host_beats != PAGE_BEATS)
        fail($sformatf("eviction completion for tag %h offered after %0d host beats", host_cp_tag,
                       evicted.host_beats));
      if (!evicted.record_seen && evicted.tx_total != evicted.expected_tx_total())
        fail($sformatf("eviction completion for tag %h offered after %0d of %0d net_tx beats", host_cp_tag,
                       evicted.tx_total, evicted.expected_tx_total()));
      return;
    end
    if (!rd_by_tag.exists(host_cp_tag))
      return;
    page = rd_by_tag[host_cp_tag];
    if (page.record_seen || !page.entry_valid || page.slot < 0)
      return;
    page.record_offered = 1;
    if (page.failed) begin
      if (page.required_missing() != 0)
        fail($sformatf("read tag %h: error record offered with %0d admitted beats not yet on host_rd (split %0d beat %0d)",
                       host_cp_tag, page.required_missing(), page.first_missing() / 16, page.first_missing() % 16));
    end else if (page.complete) begin
      if (page.delivered_count != PAGE_BEATS)
        fail($sformatf("read tag %h: completion offered after %0d of 128 beats", host_cp_tag, page.delivered_count));
    end else
      fail($sformatf("read tag %h: completion offered while the page is open (%0d admitted, %0d answered)",
                     host_cp_tag, page.admitted_count, page.answered_count));
  endfunction

  // good close to completion of read pages, for the measuring windows
  longint close_latency_max;
  longint close_latency_sum;
  int close_latency_count;

  function automatic void monitor_host_cp();
    evict_page evicted;
    read_page page;
    if (!(host_cp_valid && host_cp_ready))
      return;
    if (!host_cp_read) begin
      if (!ev_by_tag.exists(host_cp_tag)) begin
        fail($sformatf("eviction completion for tag %h, which no open page has", host_cp_tag));
        return;
      end
      evicted = ev_by_tag[host_cp_tag];
      if (evicted.record_seen) begin
        fail($sformatf("second eviction completion for tag %h", host_cp_tag));
        return;
      end
      if (evicted.host_beats != PAGE_BEATS)
        fail($sformatf("eviction completion for tag %h after %0d host beats", host_cp_tag, evicted.host_beats));
      if (evicted.tx_total != evicted.expected_tx_total())
        fail($sformatf("eviction completion for tag %h after %0d of %0d net_tx beats", host_cp_tag,
                       evicted.tx_total, evicted.expected_tx_total()));
      if (host_cp_error !== evicted.expected_error())
        fail($sformatf("eviction completion for tag %h: error %b, expected %b", host_cp_tag, host_cp_error,
                       evicted.expected_error()));
      evicted.record_seen = 1;
      ev_by_key.delete(evicted.key);
      foreach (ev_order[i])
        if (ev_order[i] == evicted) begin
          ev_order.delete(i);
          break;
        end
      ev_open--;
      ev_records++;
      return;
    end
    if (!rd_by_tag.exists(host_cp_tag)) begin
      fail($sformatf("read completion for tag %h, which no read has", host_cp_tag));
      return;
    end
    page = rd_by_tag[host_cp_tag];
    if (trace)
      $display("%0t cycle %0d: host_cp read tag %h slot %0d error %b, answered at %0d, first rebuilt beat at %0d",
               $realtime, cycle, host_cp_tag, page.slot, host_cp_error,
               answered_at.exists(host_cp_tag) ? answered_at[host_cp_tag] : -1,
               rebuilt_first_at.exists(host_cp_tag) ? rebuilt_first_at[host_cp_tag] : -1);
    if (page.record_seen) begin
      fail($sformatf("second read completion for tag %h", host_cp_tag));
      return;
    end
    page.record_seen = 1;
    page.record_error = host_cp_error;
    rd_records++;
    if (page.complete && page.complete_at >= 0) begin
      close_latency_max = (cycle - page.complete_at > close_latency_max) ? cycle - page.complete_at : close_latency_max;
      close_latency_sum += cycle - page.complete_at;
      close_latency_count++;
    end
    if (!page.entry_valid) begin
      if (host_cp_error !== 1'b1)
        fail($sformatf("read tag %h on an invalid entry completed without error", host_cp_tag));
      rd_open--;
      return;
    end
    if (page.slot < 0) begin
      fail($sformatf("read completion for tag %h before any read command", host_cp_tag));
      return;
    end
    if (page.failed) begin
      if (host_cp_error !== 1'b1)
        fail($sformatf("read tag %h failed but completed without error", host_cp_tag));
      if (page.required_missing() != 0)
        fail($sformatf("read tag %h: error record with %0d admitted beats not yet on host_rd (split %0d beat %0d)",
                       host_cp_tag, page.required_missing(), page.first_missing() / 16, page.first_missing() % 16));
    end else if (page.complete) begin
      if (host_cp_error !== 1'b0)
        fail($sformatf("read tag %h completed with error", host_cp_tag));
      if (page.delivered_count != PAGE_BEATS)
        fail($sformatf("read tag %h: completion after %0d of 128 beats", host_cp_tag, page.delivered_count));
    end else
      fail($sformatf("read tag %h: completion while the page is still open (%0d admitted, %0d answered)",
                     host_cp_tag, page.admitted_count, page.answered_count));
    release_if_done(page);
  endfunction

  function automatic void monitor_host_ev();
    evict_page page;
    int busy;
    if (!(host_ev_valid && host_ev_ready))
      return;
    page = ev_current;
    if (ev_index == 0) begin
      busy = 0;
      foreach (ev_order[i])
        if (!ev_order[i].record_offered)
          busy++;
      if (busy >= CONTEXTS)
        fail($sformatf("page key %h accepted at beat 0 while all eight contexts are busy", page.key));
      page.entry_valid = entry_ok(page.place);
      for (int s = 0; s < SPLITS; s++)
        page.node[s] = table_node[page.place][s];
      ev_by_key[page.key] = page;
      ev_by_tag[page.tag] = page;
      ev_order.push_back(page);
      ev_open++;
      ev_accepted_pages++;
      page_place[page.key] = page.place;
      if (page.framing_error)
        expected_framing_errors++;
    end
    page.accepted_at[ev_index] = cycle;
    page.host_beats++;
    ev_index++;
    if (ev_index == PAGE_BEATS) begin
      ev_current = null;
      ev_index = 0;
    end
  endfunction

  function automatic int held_slots();
    int count;
    count = rq_waiting.size();
    for (int k = 0; k < SLOTS; k++)
      if (slot_owner[k] != null)
        count++;
    return count;
  endfunction

  function automatic int offered_slots();
    int count;
    count = 0;
    for (int k = 0; k < SLOTS; k++)
      if (slot_owner[k] != null)
        if (slot_owner[k].record_offered && !slot_owner[k].record_seen)
          count++;
    return count;
  endfunction

  function automatic void monitor_host_rq();
    read_page page;
    if (!(host_rq_valid && host_rq_ready))
      return;
    page = rq_current;
    page.entry_valid = entry_ok(page.place);
    for (int s = 0; s < SPLITS; s++)
      page.node[s] = table_node[page.place][s];
    rd_by_tag[page.tag] = page;
    rd_open++;
    if (held_slots() >= SLOTS)
      fail($sformatf("read request tag %h accepted while all 32 slots are held (%0d of them with their completion offered and not yet accepted)",
                     page.tag, offered_slots()));
    if (page.entry_valid) begin
      rq_waiting.push_back(page);
      rq_taken_at[page.tag] = cycle;
      slot_choices[page.tag] = '0;
    end
    rq_current = null;
  endfunction

  // SLOT ALLOCATION
  // A request takes the lowest-numbered slot that was free in the cycle before the tracker took it.
  // The tracker takes a request at least one cycle after host_rq and offers its first command at
  // least ALLOCATION_TO_COMMAND cycles later. It sees a slot free three or four cycles after the
  // bench has released it, so a slot released within four cycles may count as free or held. Every
  // slot that may have been the lowest free one in some cycle of that window is allowed.
  localparam int RELEASE_SEEN_MIN = 3;
  localparam int RELEASE_SEEN_MAX = 4;
  localparam int ALLOCATION_TO_COMMAND = 3;
  localparam int CHOICE_DELAY = ALLOCATION_TO_COMMAND + 1;

  function automatic logic [SLOTS-1:0] lowest_free_slots();
    logic [SLOTS-1:0] choices;
    choices = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_owner[k] != null || cycle < slot_released_at[k] + RELEASE_SEEN_MIN)
        continue;
      choices[k] = 1;
      if (cycle >= slot_released_at[k] + RELEASE_SEEN_MAX)
        break;
    end
    return choices;
  endfunction

  // The choices of a cycle are added CHOICE_DELAY cycles later, up to the first offer of the command.
  function automatic void watch_slot_choices();
    longint seen;
    bit offered;
    lowest_history[cycle % 8] = lowest_free_slots();
    seen = cycle - CHOICE_DELAY;
    if (seen < 0)
      return;
    foreach (rq_waiting[i]) begin
      offered = net_cmd_valid && !net_cmd_cancel && net_cmd_split == 0 && net_cmd_key == rq_waiting[i].key &&
                cmd_offered_at < cycle;
      if (!offered && seen >= rq_taken_at[rq_waiting[i].tag])
        slot_choices[rq_waiting[i].tag] |= lowest_history[seen % 8];
    end
  endfunction

  // READ-RETURN LOSS MONITOR
  // Every cycle of a read measuring window in which net_rx takes no beat is counted by its first
  // cause below, from the ports and the network model. It only counts and never judges the design.
  typedef enum int {
    LOSS_QUEUE_FULL,        // ready low after host_rd back-pressure
    LOSS_TAG_READ,          // ready low after a one-beat status-0 response
    LOSS_READY_OTHER,
    LOSS_NET_DELAY,         // a response is in the network model's transit delay
    LOSS_CANCEL_WAIT,       // only responses held until their cancel are owed
    LOSS_COMMANDS,          // a request is taken and its read commands are not all out
    LOSS_NO_SLOT,           // all 32 slots held
    LOSS_HOST_RQ,           // a slot is free and host_rq_ready is low
    LOSS_NO_REQUEST,
    LOSS_CAUSES
  } loss_cause_e;

  // what the oldest held slot waits for
  typedef enum int {
    HELD_OPEN,              // not yet eight admissions
    HELD_SOLVER,            // complete, no rebuilt beat out yet
    HELD_REBUILT,           // rebuilt beats on their way to host_rd
    HELD_HOST_RD,           // passed beats on their way to host_rd
    HELD_ANSWERS,           // beats done, splits still owe their answer
    HELD_RECORD,            // completion not yet offered
    HELD_RECORD_OFFERED,    // completion offered, not accepted
    HELD_STATES
  } held_state_e;

  localparam string LOSS_NAMES [LOSS_CAUSES] = '{"ready_queue_full", "ready_tag_read", "ready_other",
                                                 "net_delay", "cancel_wait", "commands_pending", "no_free_slot",
                                                 "host_rq_held", "no_request"};
  localparam string HELD_NAMES [HELD_STATES] = '{"open", "solver", "rebuilt_out", "passed_out", "answers",
                                                 "record", "record_offered"};
  localparam int LOSS_LOOKBACK = 8;      // cycles in which a cause of low ready is still counted

  string loss_figure;
  bit loss_counting;
  longint loss_count [LOSS_CAUSES];
  longint loss_full [LOSS_CAUSES];      // of them, with all 32 slots held
  longint held_count [HELD_STATES];
  longint loss_total;
  longint last_rd_stall;
  longint last_one_beat;

  function automatic void clear_losses();
    for (int k = 0; k < LOSS_CAUSES; k++) begin
      loss_count[k] = 0;
      loss_full[k] = 0;
    end
    for (int k = 0; k < HELD_STATES; k++)
      held_count[k] = 0;
    loss_total = 0;
  endfunction

  function automatic held_state_e slot_wait(read_page page);
    if (page.record_offered)
      return HELD_RECORD_OFFERED;
    if (!page.complete && !page.failed)
      return HELD_OPEN;
    if (page.required_missing() != 0) begin
      if (page.failed || page.missing_x >= DATA_SPLITS)
        return HELD_HOST_RD;
      return rebuilt_first_at.exists(page.tag) ? HELD_REBUILT : HELD_SOLVER;
    end
    if (page.answered_count != SPLITS)
      return HELD_ANSWERS;
    return HELD_RECORD;
  endfunction

  function automatic read_page oldest_held();
    int oldest;
    oldest = -1;
    for (int k = 0; k < SLOTS; k++)
      if (slot_owner[k] != null)
        if (oldest < 0 || slot_taken_at[k] < slot_taken_at[oldest])
          oldest = k;
    return (oldest < 0) ? null : slot_owner[oldest];
  endfunction

  function automatic loss_cause_e loss_cause();
    bit delayed;
    bit commands_due;
    if (net_rx_valid) begin
      if (cycle - last_rd_stall <= LOSS_LOOKBACK)
        return LOSS_QUEUE_FULL;
      if (cycle - last_one_beat <= LOSS_LOOKBACK)
        return LOSS_TAG_READ;
      return LOSS_READY_OTHER;
    end
    if (net_pending.size() > 0) begin
      delayed = 0;
      foreach (net_pending[i])
        if (net_pending[i].ready_at > cycle && net_pending[i].ready_at != 64'h7fff_ffff_ffff_ffff)
          delayed = 1;
      return delayed ? LOSS_NET_DELAY : LOSS_CANCEL_WAIT;
    end
    commands_due = rq_waiting.size() > 0;
    for (int k = 0; k < SLOTS; k++)
      if (slot_owner[k] != null && slot_owner[k].commands < SPLITS)
        commands_due = 1;
    if (commands_due)
      return LOSS_COMMANDS;
    if (held_slots() >= SLOTS)
      return LOSS_NO_SLOT;
    if (host_rq_valid && !host_rq_ready)
      return LOSS_HOST_RQ;
    return LOSS_NO_REQUEST;
  endfunction

  // called once a cycle on the cycle's sampled values, before the monitors
  function automatic void watch_rx_loss();
    loss_cause_e cause;
    read_page oldest;
    if (loss_counting && !(net_rx_valid && net_rx_ready)) begin
      cause = loss_cause();
      loss_count[cause]++;
      if (held_slots() >= SLOTS)
        loss_full[cause]++;
      oldest = oldest_held();
      if (!net_rx_valid && oldest != null)
        held_count[slot_wait(oldest)]++;
      loss_total++;
    end
    if (host_rd_valid && !host_rd_ready)
      last_rd_stall = cycle;
    if (net_rx_valid && net_rx_ready && !rx_busy && net_rx_status == STATUS_PACKET && net_rx_last)
      last_one_beat = cycle;
  endfunction

  function automatic void report_losses();
    string line;
    line = $sformatf("note: %s lost %0d cycles:", loss_figure, loss_total);
    for (int k = 0; k < LOSS_CAUSES; k++)
      line = {line, $sformatf(" %s=%0d", LOSS_NAMES[k], loss_count[k])};
    $display("%s", line);
    line = $sformatf("note: %s lost cycles with all 32 slots held:", loss_figure);
    for (int k = 0; k < LOSS_CAUSES; k++)
      line = {line, $sformatf(" %s=%0d", LOSS_NAMES[k], loss_full[k])};
    $display("%s", line);
    line = $sformatf("note: %s oldest slot in cycles without net_rx_valid, %0d requests still queued at the end:",
                     loss_figure, rq_queue.size() + (rq_current != null));
    for (int k = 0; k < HELD_STATES; k++)
      line = {line, $sformatf(" %s=%0d", HELD_NAMES[k], held_count[k])};
    $display("%s", line);
  endfunction

  // CORE DOMAIN DRIVERS

  function automatic void drive_host_ev(bit moved);
    evict_page page;
    bit offer;
    if (host_ev_valid && !moved)
      return;
    if (ev_current == null)
      if (ev_queue.size() > 0) begin
        ev_current = ev_queue.pop_front();
        ev_index = 0;
      end
    page = ev_current;
    offer = (page != null) ? chance(ev_valid_percent) : 1'b0;
    if (!offer) begin
      host_ev_valid <= 0;
      host_ev_data <= random_beat();
      return;
    end
    host_ev_valid <= 1;
    host_ev_data <= page.data.beat[ev_index];
    host_ev_last <= page.last_on(ev_index);
    if (ev_index == 0 || !scramble_ev_header) begin
      host_ev_key <= page.key;
      host_ev_place <= 4'(entry_map[page.place]);
      host_ev_tag <= page.tag;
    end else begin
      host_ev_key <= {$urandom, $urandom};
      host_ev_place <= 4'($urandom);
      host_ev_tag <= 16'($urandom);
    end
  endfunction

  function automatic void drive_host_rq(bit moved);
    read_page page;
    bit offer;
    if (host_rq_valid && !moved)
      return;
    if (rq_current == null)
      if (rq_queue.size() > 0)
        rq_current = rq_queue.pop_front();
    page = rq_current;
    offer = (page != null) ? chance(rq_valid_percent) : 1'b0;
    if (!offer) begin
      host_rq_valid <= 0;
      return;
    end
    host_rq_valid <= 1;
    host_rq_addr <= page.address;
    host_rq_key <= page.key;
    host_rq_place <= 4'(entry_map[page.place]);
    host_rq_tag <= page.tag;
  endfunction

  function automatic void drive_net_rx(bit moved);
    net_read response;
    bit offer;
    if (moved) begin
      rx_index++;
      if (rx_index == rx_current.length) begin
        if (rx_current.page != null)
          net_ended[{rx_current.key, 4'(rx_current.split)}] = cycle;
        if (rx_current.plan == PLAN_DUPLICATE)
          if (rx_current.page != null)
            if (slot_owner[rx_current.slot] == rx_current.page && rx_current.page.answered_count < SPLITS)
              net_duplicate(rx_current);
        rx_current = null;
      end
    end
    if (net_rx_valid && !moved)
      return;
    if (rx_current == null) begin
      rx_current = net_next();
      rx_index = 0;
      if (rx_current != null)
        rx_current.started = 1;
    end
    response = rx_current;
    offer = (response != null) ? chance(rx_valid_percent) : 1'b0;
    if (!offer) begin
      net_rx_valid <= 0;
      return;
    end
    net_rx_valid <= 1;
    net_rx_data <= net_beat(response, rx_index);
    if (rx_index == 0 || !scramble_rx_header) begin
      net_rx_slot <= 5'(response.slot);
      net_rx_split <= 4'(response.split);
      net_rx_status <= response.status;
    end else begin
      net_rx_slot <= 5'($urandom);
      net_rx_split <= 4'($urandom);
      net_rx_status <= 2'($urandom);
    end
    if (response.status == STATUS_PACKET)
      net_rx_last <= (rx_index == response.length - 1);
    else
      net_rx_last <= 1'($urandom);
  endfunction

  // A receiver may also wait for valid before it raises ready.
  function automatic void drive_readies();
    net_tx_ready <= chance(tx_ready_percent) && (!ready_follows_valid || net_tx_valid);
    net_cmd_ready <= chance(cmd_ready_percent) && (!ready_follows_valid || net_cmd_valid);
    host_rd_ready <= chance(rd_ready_percent) && (!ready_follows_valid || host_rd_valid);
    host_cp_ready <= chance(cp_ready_percent) && (!ready_follows_valid || host_cp_valid);
  endfunction

  // RESET

  function automatic void flush_core();
    foreach (ev_by_key[key])
      ev_by_key[key].record_seen = 1;
    ev_by_key.delete();
    ev_order.delete();
    tx_packet_open = 0;
    if (ev_index != 0)
      ev_current = null;
    ev_index = 0;
    ev_open = 0;
    foreach (rd_by_tag[tag])
      if (!rd_by_tag[tag].record_seen)
        rd_by_tag[tag].record_seen = 1;
    rq_waiting.delete();
    for (int s = 0; s < SLOTS; s++) begin
      slot_owner[s] = null;
      slot_released_at[s] = cycle;
    end
    slot_choices.delete();
    rebuilt_owner = null;
    rd_open = 0;
    net_pending.delete();
    net_urgent.delete();
    rx_current = null;
    rx_index = 0;
    rx_busy = 0;
    cmd_offered = 0;
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < NODE_NUMBERS; n++)
        table_written[e][n] = 0;
    expected_protocol_errors = 0;
    expected_strays = 0;
    expected_framing_errors = 0;
    expected_status = 1;
    host_ev_valid <= 0;
    host_rq_valid <= 0;
    net_rx_valid <= 0;
  endfunction

  // Ready and valid outputs of the core domain must be low while its reset is asserted.
  function automatic void check_core_reset_outputs();
    if ({host_ev_ready, host_cp_valid, host_rq_ready, host_rd_valid, net_tx_valid, net_rx_ready, net_cmd_valid} !== 7'b0)
      fail($sformatf("core port active during core reset: ev_ready %b cp_valid %b rq_ready %b rd_valid %b tx_valid %b rx_ready %b cmd_valid %b",
                     host_ev_ready, host_cp_valid, host_rq_ready, host_rd_valid, net_tx_valid, net_rx_ready,
                     net_cmd_valid));
  endfunction

  // Core outputs must be known once the reset has acted, the payload of host_rd, net_tx and net_cmd only
  // while its valid is high. This only matters in a four-state simulator.
  function automatic void check_known_outputs();
    if ($isunknown({host_ev_ready, host_cp_valid, host_rq_ready, host_rd_valid, net_tx_valid, net_rx_ready,
                    net_cmd_valid}))
      fail("a valid or ready output of the core domain is unknown");
    if ($isunknown({host_cp_tag, host_cp_read, host_cp_error}))
      fail("host_cp fields unknown");
    if ($isunknown(net_tx_last))
      fail("net_tx_last unknown");
    if (net_cmd_valid && $isunknown({net_cmd_cancel, net_cmd_node, net_cmd_key, net_cmd_split, net_cmd_slot}))
      fail("net_cmd payload unknown while valid");
    if (host_rd_valid && $isunknown({host_rd_data, host_rd_addr, host_rd_tag}))
      fail("host_rd payload unknown while valid");
    if (net_tx_valid && $isunknown({net_tx_data, net_tx_node, net_tx_key, net_tx_split}))
      fail("net_tx payload unknown while valid");
  endfunction

  // core outputs other than the readies, by stream
  function automatic logic [1023:0] idle_outputs(int stream);
    case (stream)
      0: return 1024'({host_cp_valid, host_cp_tag, host_cp_read, host_cp_error});
      1: return 1024'({host_rd_valid, host_rd_data, host_rd_addr, host_rd_tag});
      2: return 1024'({net_tx_valid, net_tx_data, net_tx_node, net_tx_key, net_tx_split, net_tx_last});
      default: return 1024'({net_cmd_valid, net_cmd_cancel, net_cmd_node, net_cmd_key, net_cmd_split, net_cmd_slot});
    endcase
  endfunction

  task automatic check_idle_outputs(int count);
    logic [1023:0] held [4];
    string names [4];
    bit moved [4];
    names = '{"host_cp", "host_rd", "net_tx", "net_cmd"};
    for (int k = 0; k < 4; k++) begin
      held[k] = idle_outputs(k);
      moved[k] = 0;
    end
    repeat (count) begin
      @(negedge core_clk);
      for (int k = 0; k < 4; k++)
        if (!moved[k] && idle_outputs(k) !== held[k]) begin
          fail($sformatf("%s outputs moved while the block was idle after a core reset", names[k]));
          moved[k] = 1;
        end
    end
  endtask

  // CORE CLOCK EDGE

  always @(posedge core_clk) begin
    bit ev_moved;
    bit rq_moved;
    bit rx_moved;
    cycle <= cycle + 1;
    start_edges <= start_edges + 1;
    if (!core_rst_n) begin
      core_release_edges <= 0;
      if (!core_flushed)
        flush_core();
      else begin
        drive_host_ev(0);
        drive_host_rq(0);
      end
      core_flushed <= 1;
      if (start_edges >= 3)
        check_core_reset_outputs();
    end else begin
      core_flushed <= 0;
      if (core_release_edges < 2) begin
        core_release_edges <= core_release_edges + 1;
        check_core_reset_outputs();
      end
      check_known_outputs();
      if (net_rx_valid && !net_rx_ready && cycle - last_one_beat > LOSS_LOOKBACK)
        rx_ready_low++;
      ev_moved = host_ev_valid && host_ev_ready;
      rq_moved = host_rq_valid && host_rq_ready;
      rx_moved = net_rx_valid && net_rx_ready;
      watch_rx_loss();
      check_cp_offer();
      check_rebuilt_offer();
      watch_net_cmd_offer();
      watch_slot_choices();
      watch_contexts();
      monitor_host_ev();
      monitor_host_rq();
      monitor_net_cmd();
      monitor_net_rx();
      monitor_net_tx();
      monitor_host_rd();
      monitor_host_cp();
      drive_net_rx(rx_moved);
      drive_host_ev(ev_moved);
      drive_host_rq(rq_moved);
    end
    drive_readies();
  end

  // Ready inputs are changed again at the falling edge. The block's valid and ready outputs come from
  // registers, so they must not move until the next rising edge.
  bit mid_cycle_ready;
  logic [6:0] handshake_outputs;

  always @(negedge core_clk)
    if (mid_cycle_ready && core_rst_n) begin
      handshake_outputs = {host_ev_ready, host_cp_valid, host_rq_ready, host_rd_valid, net_tx_valid, net_rx_ready,
                           net_cmd_valid};
      drive_readies();
      #0.1;
      if (handshake_outputs !== {host_ev_ready, host_cp_valid, host_rq_ready, host_rd_valid, net_tx_valid,
                                 net_rx_ready, net_cmd_valid})
        fail("a valid or ready output changed with a ready input inside the cycle");
    end

  // RING MASTER

  longint ring_cycle;
  int ring_release_edges;
  int ring_owed;
  logic [63:0] ring_responses [$];
  bit ring_checking;
  int ring_start_edges;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_start_edges < 3)
      ring_start_edges <= ring_start_edges + 1;
    if (!ring_rst_n || ring_release_edges < 2) begin
      if (!ring_rst_n)
        ring_release_edges <= 0;
      else
        ring_release_edges <= ring_release_edges + 1;
      if (ring_checking && ring_start_edges >= 3 && ring_out_valid !== 1'b0)
        fail("ring_out_valid during ring reset");
      ring_owed <= 0;
    end else if (ring_checking && $isunknown({ring_out_valid, ring_out_data})) begin
      fail("ring_out_valid or ring_out_data unknown");
    end else if (ring_out_valid && ring_checking) begin
      if (trace)
        $display("%0t ring cycle %0d: response %h", $realtime, ring_cycle, ring_out_data);
      if (ring_owed == 0)
        fail($sformatf("ring response %h with no request owed", ring_out_data));
      else if (ring_out_data[63:56] != MASTER_ID || ring_out_data[55:48] != RING_ID)
        fail($sformatf("ring response %h: destination or source wrong", ring_out_data));
      ring_responses.push_back(ring_out_data);
      ring_owed <= ring_owed - 1;
    end
  end

  task automatic ring_send(logic [63:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = value;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {$urandom, $urandom};
  endtask

  // One request and its response. answered is 0 when none came within the allowed cycles.
  task automatic ring_transact(logic [2:0] op, logic [12:0] address, logic [31:0] data, output logic [2:0] opcode,
                               output logic [31:0] value, output bit answered);
    logic [63:0] response;
    ring_responses.delete();
    @(negedge ring_clk);
    ring_owed = ring_owed + 1;
    ring_in_valid = 1;
    ring_in_data = flit(RING_ID, MASTER_ID, op, address, data);
    if (trace)
      $display("%0t ring cycle %0d: request %h", $realtime, ring_cycle, ring_in_data);
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = {$urandom, $urandom};
    answered = 0;
    opcode = 0;
    value = 0;
    for (int k = 0; k < RING_RESPONSE_CYCLES; k++) begin
      if (ring_responses.size() > 0)
        break;
      @(negedge ring_clk);
    end
    if (ring_responses.size() > 0) begin
      response = ring_responses.pop_front();
      answered = 1;
      opcode = response[47:45];
      value = response[31:0];
    end
  endtask

  task automatic ring_expect(logic [2:0] op, logic [12:0] address, logic [31:0] data, logic [2:0] expected_opcode,
                             logic [31:0] expected_value, logic [31:0] mask);
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    ring_transact(op, address, data, opcode, value, answered);
    if (!answered)
      fail($sformatf("ring request op %0d address %h: no response within %0d ring cycles", op, address,
                     RING_RESPONSE_CYCLES));
    else if (opcode != expected_opcode)
      fail($sformatf("ring request op %0d address %h: response opcode %0d, expected %0d", op, address, opcode,
                     expected_opcode));
    else if (((value ^ expected_value) & mask) != 0)
      fail($sformatf("ring request op %0d address %h: data %h, expected %h under mask %h", op, address, value,
                     expected_value, mask));
  endtask

  task automatic write_node(int entry, int n, logic [7:0] node);
    ring_expect(OP_WRITE, node_address(entry, n), {24'h0, node}, OP_OK, 32'h0, 32'hffff_ffff);
    table_node[entry][n] = node;
    table_written[entry][n] = 1;
  endtask

  function automatic void pick_nodes(output logic [7:0] nodes [NODE_NUMBERS]);
    bit used [256];
    logic [7:0] node;
    for (int n = 0; n < NODE_NUMBERS; n++) begin
      do
        node = 8'($urandom_range(239, 0));
      while (used[node]);
      used[node] = 1;
      nodes[n] = node;
    end
  endfunction

  task automatic load_entry(int entry);
    logic [7:0] nodes [NODE_NUMBERS];
    pick_nodes(nodes);
    for (int n = 0; n < NODE_NUMBERS; n++)
      write_node(entry, n, nodes[n]);
  endtask

  task automatic load_entry_nodes(int entry, logic [7:0] nodes [NODE_NUMBERS]);
    for (int n = 0; n < NODE_NUMBERS; n++)
      write_node(entry, n, nodes[n]);
  endtask

  task automatic read_node_check(int entry, int n);
    if (table_written[entry][n])
      ring_expect(OP_READ, node_address(entry, n), 0, OP_OK, {23'h0, 1'b1, table_node[entry][n]}, 32'hffff_ffff);
    else
      ring_expect(OP_READ, node_address(entry, n), 0, OP_OK, 32'h0, 32'hffff_ffff);
  endtask

  task automatic check_registers();
    ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, {16'h0, entry_valid_bits()}, 32'hffff_ffff);
    ring_expect(OP_READ, REG_STATUS, 0, OP_OK, {31'h0, expected_status}, 32'hffff_ffff);
    expected_status = 0;
    ring_expect(OP_READ, REG_RX_PROTOCOL_ERRORS, 0, OP_OK, saturate(expected_protocol_errors), 32'hffff_ffff);
    ring_expect(OP_READ, REG_RX_STRAY_RESPONSES, 0, OP_OK, saturate(expected_strays), 32'hffff_ffff);
    ring_expect(OP_READ, REG_EV_FRAMING_ERRORS, 0, OP_OK, saturate(expected_framing_errors), 32'hffff_ffff);
  endtask

  // TEST HELPERS

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic evict_page queue_evict(page_data page, int place);
    evict_page item;
    // The tag is set after construction, since a call as a constructor argument was evaluated as 0.
    item = new(page, 4'(place), 16'h0);
    item.tag = new_tag();
    ev_queue.push_back(item);
    return item;
  endfunction

  function automatic read_page queue_read(page_data page, int place);
    read_page item;
    item = new();
    item.data = page;
    item.key = page.key;
    item.place = 4'(place);
    item.tag = new_tag();
    if (wrap_addresses)
      item.address = chance(30) ? (64'hffff_ffff_ffff_f000 + 64'($urandom_range(4095, 0))) : {$urandom, $urandom};
    else
      item.address = {$urandom, $urandom} & ~64'hfff;
    rq_queue.push_back(item);
    return item;
  endfunction

  // Written as single tests, since one long condition mixing handles and counts was evaluated wrongly.
  function automatic bit quiet();
    if (ev_queue.size() != 0 || ev_open != 0 || rq_queue.size() != 0 || rd_open != 0)
      return 0;
    if (net_pending.size() != 0 || net_urgent.size() != 0 || rx_busy)
      return 0;
    if (ev_current != null)
      return 0;
    if (rq_current != null)
      return 0;
    if (rx_current != null)
      return 0;
    return 1;
  endfunction

  task automatic wait_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("%s: not finished after %0d cycles (%0d pages to send, %0d evictions open, %0d reads queued, %0d reads open, %0d responses owed)",
                     what, limit, ev_queue.size() + (ev_current != null), ev_open, rq_queue.size() + (rq_current != null),
                     rd_open, net_pending.size() + net_urgent.size()));
    cycles(4);
  endtask

  task automatic set_streams(int percent);
    ev_valid_percent = percent;
    rq_valid_percent = percent;
    rx_valid_percent = percent;
    tx_ready_percent = percent;
    cmd_ready_percent = percent;
    rd_ready_percent = percent;
    cp_ready_percent = percent;
  endtask

  task automatic core_reset(real length_ns);
    @(negedge core_clk);
    core_rst_n = 0;
    #(length_ns);
    @(negedge core_clk);
    core_rst_n = 1;
  endtask

  task automatic ring_reset(real length_ns);
    @(negedge ring_clk);
    ring_rst_n = 0;
    #(length_ns);
    @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  // pages of a few entries, evicted and read back
  task automatic evict_and_read(int pages, int first_entry, int entries);
    page_data page;
    evict_page evicted [$];
    for (int i = 0; i < pages; i++) begin
      page = new_page();
      evicted.push_back(queue_evict(page, first_entry + i % entries));
    end
    wait_quiet(400 * pages + 2000, "evictions");
    foreach (evicted[i])
      void'(queue_read(evicted[i].data, evicted[i].place));
    wait_quiet(400 * pages + 2000, "reads");
  endtask

  `include "ece_tb_tests.svh"

  // WATCHDOG

  longint cycle_limit;

  always @(posedge core_clk)
    if (cycle_limit > 0 && cycle > cycle_limit && !bench_done) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test, cycle_limit));
      $finish;
    end

  // MAIN

  initial begin
    errors = 0;
    cycle = 0;
    start_edges = 0;
    core_release_edges = 0;
    core_flushed = 0;
    bench_done = 0;
    cycle_limit = 200000;
    ring_cycle = 0;
    ring_release_edges = 0;
    ring_owed = 0;
    ring_checking = 1;
    ring_start_edges = 0;
    ev_current = null;
    ev_index = 0;
    ev_open = 0;
    ev_records = 0;
    ev_accepted_pages = 0;
    rq_current = null;
    rd_open = 0;
    rd_records = 0;
    rx_current = null;
    rx_index = 0;
    rx_accepted = 0;
    rx_ready_low = 0;
    stray_at = -1;
    unowned_rd_beats = 0;
    rebuilt_owner = null;
    for (int g = 0; g < 8; g++)
      gate_open[g] = 0;
    tx_accepted = 0;
    tx_interleaved = 0;
    data_latency = -1;
    tx_ready_streak = 0;
    priority_margin = 0;
    for (int i = 0; i < 3; i++)
      busy_history[i] = 0;
    cmd_offered = 0;
    cmd_offered_at = 0;
    tx_packet_open = 0;
    tx_open_packet = 0;
    rx_busy = 0;
    loss_counting = 0;
    last_rd_stall = -100;
    last_one_beat = -100;
    clear_losses();
    for (int k = 0; k < SLOTS; k++) begin
      slot_taken_at[k] = 0;
      slot_released_at[k] = -100;
    end
    for (int n = 0; n < 256; n++)
      node_down[n] = 0;
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < NODE_NUMBERS; n++) begin
        table_node[e][n] = 0;
        table_written[e][n] = 0;
      end
    expected_protocol_errors = 0;
    expected_strays = 0;
    expected_framing_errors = 0;
    expected_status = 1;
    set_streams(100);
    net_delay_min = 0;
    net_delay_max = 8;
    late_cycles = 300;
    cancel_effect_percent = 50;
    scramble_ev_header = 0;
    scramble_rx_header = 0;
    wrap_addresses = 0;
    mid_cycle_ready = 0;
    ready_follows_valid = 0;

    core_rst_n = 0;
    ring_rst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    ring_id = RING_ID;
    host_ev_valid = 0;
    host_ev_data = 0;
    host_ev_last = 0;
    host_ev_key = 0;
    host_ev_place = 0;
    host_ev_tag = 0;
    host_cp_ready = 0;
    host_rq_valid = 0;
    host_rq_addr = 0;
    host_rq_key = 0;
    host_rq_place = 0;
    host_rq_tag = 0;
    host_rd_ready = 0;
    net_tx_ready = 0;
    net_rx_valid = 0;
    net_rx_data = 0;
    net_rx_slot = 0;
    net_rx_split = 0;
    net_rx_status = 0;
    net_rx_last = 0;
    net_cmd_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;

    seed = 1;
    trace = $test$plusargs("trace");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int e = 0; e < ENTRIES; e++)
      entry_map[e] = e;
    for (int e = ENTRIES - 1; e > 0; e--) begin
      int other;
      int kept;
      other = $urandom_range(e, 0);
      kept = entry_map[e];
      entry_map[e] = entry_map[other];
      entry_map[other] = kept;
    end
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);
    if (self_check() != 0)
      fail("reference model disagrees with the worked example of the code");

    prepare_test();

    // reset_min starts from a random state with both resets at their minimum
    if (test == "reset_min")
      fork
        begin
          #(CORE_RESET_MIN_NS);
          @(negedge core_clk);
          core_rst_n = 1;
        end
        begin
          #(RING_RESET_MIN_NS);
          @(negedge ring_clk);
          ring_rst_n = 1;
        end
      join
    else begin
      #(CORE_RESET_MIN_NS + 20.0);
      @(negedge ring_clk);
      ring_rst_n = 1;
      @(negedge core_clk);
      core_rst_n = 1;
    end
    repeat (4) @(posedge ring_clk);

    run_test();

    bench_done = 1;
    cycles(4);
    $display("summary: %0d cycles, %0d evictions and %0d reads completed, %0d net_rx beats", cycle, ev_records,
             rd_records, rx_accepted);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
