  // COMMON STEPS

  task automatic wait_records(bit reads, int target, int limit, string what);
    int waited;
    waited = 0;
    while ((reads ? rd_records : ev_records) < target && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if ((reads ? rd_records : ev_records) < target)
      fail($sformatf("%s: %0d of %0d completions after %0d cycles", what, reads ? rd_records : ev_records, target,
                     limit));
  endtask

  function automatic page_data preloaded_page(int place);
    page_data page;
    page = new_page();
    store_page(page, place);
    page_place[page.key] = place;
    return page;
  endfunction

  function automatic void plan(page_data page, int split, int kind);
    net_plan[{page.key, 4'(split)}] = kind;
  endfunction

  // Two splits of a page are not admitted, by one of the ways a split can go missing.
  function automatic void plan_missing(page_data page, int x, int y);
    int way;
    way = $urandom_range(3, 0);
    case (way)
      0: begin
        plan(page, x, PLAN_FAIL);
        plan(page, y, PLAN_FAIL);
      end
      1: begin
        plan(page, x, PLAN_HOLD);
        plan(page, y, PLAN_HOLD);
      end
      2: begin
        plan(page, x, PLAN_FAIL);
        plan(page, y, PLAN_LATE);
      end
      default: begin
        plan(page, x, PLAN_LATE);
        plan(page, y, PLAN_HOLD_PACKET);
      end
    endcase
  endfunction

  task automatic wait_commands(read_page page, int limit, string what);
    int waited;
    waited = 0;
    while (page.commands < SPLITS && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (page.commands < SPLITS)
      fail($sformatf("%s: tag %h has %0d of ten read commands after %0d cycles", what, page.tag, page.commands,
                     limit));
  endtask

  // Three random splits of the page, then two more and the other five, each group in its own plan.
  function automatic void plan_three_lost(page_data page, int lost_plan, int owed_plan, int other_plan);
    int order [SPLITS];
    for (int s = 0; s < SPLITS; s++)
      order[s] = s;
    for (int s = SPLITS - 1; s > 0; s--) begin
      int other;
      int kept;
      other = $urandom_range(s, 0);
      kept = order[s];
      order[s] = order[other];
      order[other] = kept;
    end
    for (int k = 0; k < SPLITS; k++)
      plan(page, order[k], (k < 3) ? lost_plan : (k < 5) ? owed_plan : other_plan);
  endfunction

  // the network owes nothing but responses held for a cancel, and net_rx is idle
  function automatic bit only_held_owed();
    if (rx_busy || rx_current != null || net_urgent.size() != 0)
      return 0;
    foreach (net_pending[i])
      if (net_pending[i].plan != PLAN_HOLD)
        return 0;
    return 1;
  endfunction

  // host_cp_ready high for exactly one cycle
  task automatic pulse_cp_ready();
    @(negedge core_clk);
    cp_ready_percent = 100;
    @(negedge core_clk);
    cp_ready_percent = 0;
  endtask

  task automatic load_entries(int first, int count);
    for (int e = first; e < first + count; e++)
      load_entry(e);
  endtask

  // HAND-OFF HELPERS

  // A read whose splits x and y are held until their cancel and whose closing packet, of the given
  // length, waits for its gate.
  function automatic read_page gated_read(int entry, int x, int y, int closing, int length, int gate);
    page_data page;
    page = preloaded_page(entry);
    plan(page, x, PLAN_HOLD);
    plan(page, y, PLAN_HOLD);
    plan(page, closing, PLAN_CLOSE);
    net_gate[{page.key, 4'(closing)}] = gate;
    net_length[{page.key, 4'(closing)}] = length;
    return queue_read(page, entry);
  endfunction

  function automatic void close_gates();
    for (int g = 0; g < 8; g++)
      gate_open[g] = 0;
  endfunction

  // count packets admitted and ended, and every beat that they pass on host_rd
  task automatic wait_admitted(read_page page, int count, string what);
    int waited;
    waited = 0;
    while (!(page.admitted_count == count && page.required_missing() == 0 && !(rx_busy && rx_page == page))
           && waited < 6000) begin
      @(posedge core_clk);
      waited++;
    end
    if (page.admitted_count != count || page.required_missing() != 0)
      fail($sformatf("%s: tag %h has %0d admissions and %0d passed beats owed after %0d cycles", what, page.tag,
                     page.admitted_count, page.required_missing(), waited));
  endtask

  task automatic wait_seven(read_page page, string what);
    wait_admitted(page, DATA_SPLITS - 1, what);
  endtask

  // The response of a page's split starts gap cycles after the last beat of another's.
  function automatic void follow(read_page page, int split, read_page other, int other_split, int gap);
    net_after[{page.key, 4'(split)}] = {other.key, 4'(other_split)};
    net_after_gap[{page.key, 4'(split)}] = gap;
  endfunction

  function automatic void gate(read_page page, int split, int number);
    net_gate[{page.key, 4'(split)}] = number;
  endfunction

  function automatic longint ended_at(read_page page, int split);
    return net_ended.exists({page.key, 4'(split)}) ? net_ended[{page.key, 4'(split)}] : -1;
  endfunction

  // Parity packets of four pages that start as soon as a given response has ended. Every beat of them
  // folds, so neither bank has a free cycle for row reads until they end, and host_rd stays free.
  read_page traffic [$];

  function automatic void queue_traffic(read_page page, int split);
    read_page other;
    traffic.delete();
    for (int t = 0; t < 4; t++) begin
      other = gated_read(t % 2, 6, 7, SPLIT_Q, PACKET_BEATS, 0);
      gate(other, 6, 5);
      gate(other, 7, 5);
      follow(other, SPLIT_P, page, split, 0);
      follow(other, SPLIT_Q, page, split, 0);
      net_plan[{other.key, 4'(SPLIT_Q)}] = PLAN_NORMAL;
      traffic.push_back(other);
    end
  endfunction

  task automatic wait_traffic_ready(string what);
    foreach (traffic[t])
      wait_admitted(traffic[t], DATA_SPLITS - 2, what);
  endtask

  // Waits for the end of the traffic and gives the cycle of its last beat.
  task automatic wait_traffic_end(string what, output longint last);
    int waited;
    last = 0;
    foreach (traffic[t]) begin
      waited = 0;
      while (!traffic[t].complete && !traffic[t].failed && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      for (int split = SPLIT_P; split <= SPLIT_Q; split++)
        if (ended_at(traffic[t], split) > last)
          last = ended_at(traffic[t], split);
    end
  endtask

  // The page's rebuilt beats all reached host_rd while the traffic ran, which only a hand-off allows.
  function automatic bit rebuilt_during(read_page page, longint last);
    return rebuilt_last_at.exists(page.tag) && rebuilt_last_at[page.tag] < last;
  endfunction

  // A page that closes while the block is idle must be taken by hand-off.
  task automatic handoff_expected(string what);
    read_page page;
    longint last;
    close_gates();
    page = gated_read(0, 2, 4, SPLIT_P, PACKET_BEATS, 1);
    gate(page, 2, 5);
    gate(page, 4, 5);
    queue_traffic(page, SPLIT_P);
    wait_seven(page, what);
    wait_traffic_ready(what);
    gate_open[1] = 1;
    wait_traffic_end(what, last);
    gate_open[5] = 1;
    wait_quiet(6000, what);
    check_good(page, what);
    foreach (traffic[t])
      check_good(traffic[t], what);
    if (!rebuilt_during(page, last))
      fail($sformatf("%s: a page closing on an idle solver with an empty buffer was not handed off (its rebuilt beats ended %0d cycles after its close, the traffic %0d)",
                     what, rebuilt_last_at.exists(page.tag) ? rebuilt_last_at[page.tag] - page.complete_at : -1,
                     last - page.complete_at));
  endtask

  task automatic wait_ended(read_page page, int split, string what);
    int waited;
    waited = 0;
    while (ended_at(page, split) < 0 && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    if (ended_at(page, split) < 0)
      fail($sformatf("%s: split %0d of tag %h has not ended after %0d cycles", what, split, page.tag, waited));
  endtask

  // The closing packet is let through and has ended, also the beats after beat 15 of a long one.
  // A few idle cycles follow, because a closing packet that starts within two cycles of the one
  // before finds the solver still holding that page and is never handed off.
  task automatic open_gate(int gate, read_page page, string what);
    int waited;
    gate_open[gate] = 1;
    waited = 0;
    while (!((page.complete || page.failed) && !(rx_busy && rx_page == page)) && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!page.complete && !page.failed)
      fail($sformatf("%s: the closing packet of tag %h has not ended after %0d cycles", what, page.tag, waited));
    cycles(4);
  endtask

  // A page that completed without error and gave all 128 beats.
  function automatic void check_good(read_page page, string what);
    if (!page.record_seen || page.record_error || page.delivered_count != PAGE_BEATS)
      fail($sformatf("%s: tag %h completion seen %b error %b, %0d beats on host_rd", what, page.tag, page.record_seen,
                     page.record_error, page.delivered_count));
  endfunction

  // A page that failed: an error completion and no beat on host_rd but the passed ones.
  function automatic void check_failed(read_page page, string what);
    int rebuilt;
    rebuilt = 0;
    for (int s = 0; s < DATA_SPLITS; s++)
      for (int k = 0; k < PACKET_BEATS; k++)
        if (page.delivered[s][k] && !page.required[s][k])
          rebuilt++;
    if (!page.failed || !page.record_seen || !page.record_error || rebuilt != 0 || page.required_missing() != 0)
      fail($sformatf("%s: tag %h failed %b, completion seen %b error %b, %0d beats not passed, %0d passed beats owed",
                     what, page.tag, page.failed, page.record_seen, page.record_error, rebuilt,
                     page.required_missing()));
  endfunction

  // READ RETURN WINDOWS

  localparam int WARM_COMPLETIONS = 2 * SLOTS;
  localparam int WINDOW_COMPLETIONS = 4 * SLOTS;
  localparam int READ_SUPPLY = WARM_COMPLETIONS + WINDOW_COMPLETIONS + SLOTS + 16;
  localparam int BURST_READS = 64;

  function automatic bit supply_empty();
    return rq_queue.size() == 0 && rq_current == null;
  endfunction

  // Cycles per accepted net_rx beat between two read completions. A sustained window prints the FIGURE
  // and fails when the bench runs out of requests before it ends, since the idle cycles that follow
  // would be charged to the block. A burst window only prints notes.
  task automatic measure_reads(int warm, int window, string figure, bit sustained);
    int base;
    int dry_at;
    longint start_cycle;
    longint start_beats;
    longint idle;
    longint stalled;
    real value;
    string label;
    label = sustained ? figure : {figure, "_from_idle"};
    close_latency_max = 0;
    close_latency_sum = 0;
    close_latency_count = 0;
    base = rd_records;
    dry_at = -1;
    start_cycle = cycle;
    while (rd_records < base + warm && cycle - start_cycle < (warm + SLOTS) * 400) begin
      @(posedge core_clk);
      if (sustained && dry_at < 0 && supply_empty())
        dry_at = rd_records - base;
    end
    if (rd_records < base + warm)
      fail($sformatf("%s: %0d of %0d warm-up completions after %0d cycles", label, rd_records - base, warm,
                     cycle - start_cycle));
    start_cycle = cycle;
    start_beats = rx_accepted;
    idle = 0;
    stalled = 0;
    clear_losses();
    loss_figure = label;
    loss_counting = 1;
    while (rd_records < base + warm + window && cycle - start_cycle < window * 400) begin
      @(posedge core_clk);
      if (sustained && dry_at < 0 && supply_empty())
        dry_at = rd_records - base;
      if (!net_rx_valid) begin
        idle++;
        if (trace && idle % 50 == 1) begin
          int owned;
          int answered;
          owned = 0;
          answered = 0;
          for (int k = 0; k < SLOTS; k++)
            if (slot_owner[k] != null) begin
              owned++;
              if (slot_owner[k].answered_count == SPLITS)
                answered++;
            end
          $display("idle at %0d: %0d pending, %0d slots held, %0d of them fully answered, %0d waiting for a slot, rq_ready %b, %0d queued",
                   cycle, net_pending.size(), owned, answered, rq_waiting.size(), host_rq_ready, rq_queue.size());
        end
      end else if (!net_rx_ready)
        stalled++;
    end
    loss_counting = 0;
    if (rd_records < base + warm + window) begin
      fail($sformatf("%s: window not finished", label));
      return;
    end
    value = real'(cycle - start_cycle) / real'(rx_accepted - start_beats);
    if (!sustained)
      $display("note: %s %0.3f, completions %0d to %0d of a %0d-read phase", label, value, warm, warm + window,
               BURST_READS);
    else if (dry_at >= 0)
      fail($sformatf("%s: the request queue emptied at completion %0d, before the window ended at completion %0d (%0.3f not reported)",
                     figure, dry_at, warm + window, value));
    else
      $display("FIGURE %s %0.3f", figure, value);
    $display("note: %s window of %0d cycles, %0d net_rx beats, %0d cycles stalled by net_rx_ready, %0d without net_rx_valid",
             label, cycle - start_cycle, rx_accepted - start_beats, stalled, idle);
    report_losses();
  endtask

  // The documents give no bound from a good close to the completion, so this is only reported.
  function automatic void report_close_latency(string figure);
    if (close_latency_count > 0)
      $display("note: %s phase, good close to completion of %0d pages: mean %0d cycles, longest %0d", figure,
               close_latency_count, close_latency_sum / close_latency_count, close_latency_max);
  endfunction

  // Reads of one kind from an idle block, planned by kind: 0 all ten return, 1 two splits held until
  // their cancel, 2 two data nodes down.
  task automatic queue_read_phase(int kind, int count);
    page_data page;
    for (int i = 0; i < count; i++) begin
      page = preloaded_page(i % 4);
      if (kind == 1) begin
        int x;
        int y;
        x = $urandom_range(SPLITS - 1, 0);
        do
          y = $urandom_range(SPLITS - 1, 0);
        while (y == x);
        plan(page, x, PLAN_HOLD);
        plan(page, y, PLAN_HOLD);
      end
      void'(queue_read(page, i % 4));
    end
  endtask

  // WORKLOAD

  task automatic test_workload();
    logic [7:0] nodes [NODE_NUMBERS];
    page_data page;
    page_data evicted [$];
    int base;
    longint start_cycle;
    longint start_beats;
    longint start_interleaved;
    longint idle;

    // nodes 240 and 241 hold data splits at a different position in each entry
    for (int e = 0; e < 4; e++) begin
      pick_nodes(nodes);
      nodes[e] = 240;
      nodes[e + 4] = 241;
      load_entry_nodes(e, nodes);
    end

    // Eviction at full rate, measured while host_ev is stalled by busy contexts. Pages on an unloaded
    // entry go first, so that their contexts must have been returned before the window.
    set_streams(100);
    for (int i = 0; i < 4; i++)
      void'(queue_evict(new_page(), 4 + i));
    for (int i = 0; i < 34; i++) begin
      page = new_page();
      evicted.push_back(page);
      void'(queue_evict(page, i % 4));
    end
    base = ev_accepted_pages + 4;
    while (ev_accepted_pages < base + 10 && cycle < 40000)
      @(posedge core_clk);
    start_cycle = cycle;
    start_beats = tx_accepted;
    start_interleaved = tx_interleaved;
    idle = 0;
    while (ev_accepted_pages < base + 26 && cycle - start_cycle < 20000) begin
      @(posedge core_clk);
      if (!net_tx_valid)
        idle++;
    end

    // Every context holds a page that is arriving or has parity to send, so data or parity is always
    // ready, and egress may idle in no cycle.
    if (idle != 0)
      fail($sformatf("evict_cycles_per_page: net_tx_valid low in %0d cycles of steady eviction", idle));
    $display("FIGURE evict_cycles_per_page %0.1f", real'(cycle - start_cycle) / 16.0);
    $display("note: evict_cycles_per_page window of %0d cycles, %0d net_tx beats, %0d of them interleaved",
             cycle - start_cycle, tx_accepted - start_beats, tx_interleaved - start_interleaved);
    wait_quiet(20000, "eviction");

    // Burst from idle, 10th to 40th completion of 64 reads, with the supply gone at about the 32nd.
    // The first phase reads back the evicted pages.
    net_delay_min = 0;
    net_delay_max = 6;
    cancel_effect_percent = 0;
    foreach (evicted[i])
      void'(queue_read(evicted[i], page_place[evicted[i].key]));
    for (int i = 0; i < BURST_READS - evicted.size(); i++)
      void'(queue_read(preloaded_page(i % 4), i % 4));
    measure_reads(10, 30, "read_cycles_per_beat", 0);
    wait_quiet(20000, "reads from idle, all returned");
    queue_read_phase(1, BURST_READS);
    measure_reads(10, 30, "read_cycles_per_beat_cancel", 0);
    wait_quiet(20000, "reads from idle, cancels");
    node_down[240] = 1;
    node_down[241] = 1;
    queue_read_phase(2, BURST_READS);
    measure_reads(10, 30, "read_cycles_per_beat_two_down", 0);
    wait_quiet(20000, "reads from idle, two down");
    node_down[240] = 0;
    node_down[241] = 0;

    // sustained read return
    queue_read_phase(0, READ_SUPPLY);
    measure_reads(WARM_COMPLETIONS, WINDOW_COMPLETIONS, "read_cycles_per_beat", 1);
    wait_quiet(20000, "sustained reads, all returned");
    report_close_latency("read_cycles_per_beat");
    queue_read_phase(1, READ_SUPPLY);
    measure_reads(WARM_COMPLETIONS, WINDOW_COMPLETIONS, "read_cycles_per_beat_cancel", 1);
    wait_quiet(20000, "sustained reads, cancels");
    report_close_latency("read_cycles_per_beat_cancel");
    node_down[240] = 1;
    node_down[241] = 1;
    queue_read_phase(2, READ_SUPPLY);
    measure_reads(WARM_COMPLETIONS, WINDOW_COMPLETIONS, "read_cycles_per_beat_two_down", 1);
    wait_quiet(20000, "sustained reads, two down");
    report_close_latency("read_cycles_per_beat_two_down");
    node_down[240] = 0;
    node_down[241] = 0;

    // mixed traffic for activity
    set_streams(85);
    cancel_effect_percent = 50;
    net_delay_max = 30;
    for (int i = 0; i < 12; i++) begin
      void'(queue_evict(new_page(), i % 4));
      page = preloaded_page(i % 4);
      if (i % 3 == 1)
        plan(page, i % SPLITS, PLAN_FAIL);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(20000, "mixed traffic");
    check_registers();
  endtask

  // EVICTION

  localparam int IDLE_FIRST_TX_CYCLES = 6;   // beat 0 on host_ev to the page's first net_tx beat
  localparam int IDLE_RECORD_CYCLES = 5;     // last Q beat on net_tx to the completion offered

  // one page on an idle block, every ready high
  task automatic idle_latency_case();
    evict_page page;
    longint first_tx;
    longint record;
    set_streams(100);
    page = queue_evict(new_page(), 0);
    wait_quiet(2000, "a page on an idle block");
    first_tx = (page.first_tx_at < 0) ? -1 : page.first_tx_at - page.accepted_at[0];
    record = (page.q_end_at < 0 || page.offered_at < 0) ? -1 : page.offered_at - page.q_end_at;
    $display("note: idle eviction latency: first net_tx beat %0d cycles after beat 0, completion %0d cycles after the last Q beat",
             first_tx, record);
    if (first_tx != IDLE_FIRST_TX_CYCLES)
      fail($sformatf("key %h on an idle block: first net_tx beat accepted %0d cycles after beat 0 on host_ev, expected %0d",
                     page.key, first_tx, IDLE_FIRST_TX_CYCLES));
    if (record != IDLE_RECORD_CYCLES)
      fail($sformatf("key %h on an idle block: completion offered %0d cycles after the last Q beat on net_tx, expected %0d",
                     page.key, record, IDLE_RECORD_CYCLES));
  endtask

  task automatic test_evict();
    page_data page;
    evict_page item;
    int place;
    load_entries(0, 6);
    for (int n = 0; n < 5; n++)
      write_node(9, n, 8'(100 + n));
    idle_latency_case();
    scramble_ev_header = 1;

    // full rate, then random handshakes
    for (int i = 0; i < 10; i++)
      void'(queue_evict(new_page(), i % 6));
    wait_quiet(8000, "evictions at full rate");
    set_streams(60);
    for (int i = 0; i < 24; i++) begin
      place = (i % 8 == 3) ? 9 : (i % 8 == 6) ? 12 : $urandom_range(5, 0);
      item = queue_evict(new_page(), place);
      case (i % 6)
        1: item.set_last(60, -1);
        4: item.set_last(-1, -1);
        5: if (i % 12 == 5)
             item.set_last(60, PAGE_BEATS - 1);
        default: ;
      endcase
    end
    wait_quiet(20000, "evictions with random handshakes");

    // net_tx stalled long enough to fill every context
    tx_ready_percent = 0;
    ev_valid_percent = 100;
    for (int i = 0; i < 12; i++)
      void'(queue_evict(new_page(), i % 6));
    cycles(1500);
    tx_ready_percent = 100;
    wait_quiet(8000, "evictions after a stall");

    // An entry rewritten under a page in flight: the page keeps the copy taken at its beat 0.
    set_streams(100);
    for (int round = 0; round < 2; round++) begin
      ev_valid_percent = 50;
      void'(queue_evict(new_page(), 1));
      while (ev_current == null || ev_index < 2)
        @(posedge core_clk);
      load_entry(1);
      ev_valid_percent = 100;
      for (int i = 0; i < 3; i++)
        void'(queue_evict(new_page(), 1));
      wait_quiet(4000, "evictions across a reload");
    end

    // Data before parity. Eight pages on an unloaded entry first fill every context while host_cp is held,
    // then bursts of four pages keep fewer than eight contexts busy, so parity must wait for data.
    scramble_ev_header = 0;
    set_streams(100);
    cp_ready_percent = 0;
    for (int i = 0; i < CONTEXTS; i++)
      void'(queue_evict(new_page(), 12));
    while (ev_queue.size() > 0 || ev_current != null)
      @(posedge core_clk);
    cycles(20);
    cp_ready_percent = 100;
    wait_quiet(4000, "pages on an unloaded entry");
    priority_margin = 16;
    for (int burst = 0; burst < 3; burst++) begin
      for (int i = 0; i < 4; i++)
        void'(queue_evict(new_page(), i));
      wait_quiet(4000, "a burst of four pages");
    end

    // An unloaded page behind six that hold parity, with net_tx stopped while it is consumed so that they
    // keep it. The next page still finds the unloaded page's context taken and gets the last one. That
    // context then neither receives nor holds parity, so the pages after it must still send data first.
    begin
      evict_page unloaded;
      for (int i = 0; i < CONTEXTS - 2; i++)
        void'(queue_evict(new_page(), i % 4));
      unloaded = queue_evict(new_page(), 12);
      for (int i = 0; i < 3; i++)
        void'(queue_evict(new_page(), i % 4));
      while (ev_current != unloaded)
        @(posedge core_clk);
      cycles(6);
      tx_ready_percent = 0;
      while (ev_current == unloaded && ev_index < PAGE_BEATS - 8)
        @(posedge core_clk);
      tx_ready_percent = 100;
      wait_quiet(8000, "an unloaded page among pages that hold parity");
    end
    priority_margin = 0;

    // Eight pages whose completions cannot be offered, because host_cp holds a read completion, keep
    // every context. A ninth page must wait at beat 0 until one of them has been offered.
    begin
      read_page blocking;
      evict_page held [$];
      evict_page ninth;
      int waited;
      int sent;
      set_streams(100);
      cp_ready_percent = 0;
      blocking = queue_read(preloaded_page(0), 0);
      waited = 0;
      while (!blocking.record_offered && waited < 4000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!blocking.record_offered)
        fail("ninth page: the read completion that holds host_cp was not offered");
      for (int i = 0; i < CONTEXTS; i++)
        held.push_back(queue_evict(new_page(), i % 6));
      ninth = queue_evict(new_page(), 1);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        sent = 0;
        foreach (held[i])
          if (held[i].tx_beats[SPLIT_Q] == PACKET_BEATS)
            sent++;
      end while (sent < CONTEXTS && waited < 8000);
      if (sent < CONTEXTS)
        fail($sformatf("ninth page: %0d of eight pages sent their Q packet within %0d cycles", sent, waited));
      cycles(200);
      if (ninth.host_beats != 0)
        fail($sformatf("ninth page key %h: %0d beats accepted while eight completions wait behind a read completion on host_cp",
                       ninth.key, ninth.host_beats));
      foreach (held[i])
        if (held[i].record_offered)
          fail($sformatf("key %h: eviction completion offered while host_cp holds a read completion", held[i].key));
      cp_ready_percent = 100;
      wait_quiet(8000, "a ninth page behind eight held completions");
    end

    // pages read back from the nodes that got them
    evict_and_read(6, 0, 6);
    check_registers();
    for (int n = 0; n < NODE_NUMBERS; n++)
      read_node_check(9, n);
  endtask

  // READ

  task automatic test_read();
    page_data page;
    page_data stored [$];
    load_entries(0, 4);
    set_streams(90);
    net_delay_max = 20;

    // every pair of missing splits, each by a random way
    for (int x = 0; x < SPLITS; x++)
      for (int y = x + 1; y < SPLITS; y++) begin
        page = preloaded_page((x + y) % 4);
        plan_missing(page, x, y);
        void'(queue_read(page, (x + y) % 4));
      end
    wait_quiet(40000, "reads of every missing pair");

    // every pair with a data split missing, one page at a time, so that each is handed off
    set_streams(100);
    for (int x = 0; x < DATA_SPLITS; x++)
      for (int y = x + 1; y < SPLITS; y++) begin
        page = preloaded_page(x % 4);
        plan(page, x, PLAN_HOLD);
        plan(page, y, PLAN_HOLD);
        void'(queue_read(page, x % 4));
        wait_quiet(2000, "a missing pair on an idle solver");
      end
    set_streams(90);

    // random order with cancels that may or may not take effect, and reads on unloaded entries between them
    set_streams(75);
    cancel_effect_percent = 50;
    for (int i = 0; i < 16; i++) begin
      void'(queue_read(preloaded_page(i % 4), i % 4));
      if (i % 3 == 1)
        void'(queue_read(preloaded_page(i % 4), 4 + $urandom_range(11, 0)));
    end
    wait_quiet(20000, "reads in random order");

    // two reads of one key, and page addresses that wrap
    wrap_addresses = 1;
    for (int i = 0; i < 4; i++) begin
      page = preloaded_page(i % 4);
      void'(queue_read(page, i % 4));
      void'(queue_read(page, i % 4));
    end
    wait_quiet(8000, "two reads of one key");
    wrap_addresses = 0;

    // A read on an unloaded entry names the lowest free slot without taking it, and the next read takes
    // that slot. host_cp is held so that the first read's completion waits inside the block behind two
    // others and leaves only after the second read has its slot. That slot must then stay held until the
    // second read's own completion has left, even once all ten splits have answered. Cancels take no
    // effect here, so that the last answer is a whole packet and the tracker stays clocked after it.
    set_streams(100);
    cp_ready_percent = 0;
    cancel_effect_percent = 0;
    begin
      evict_page blocking;
      read_page ahead;
      read_page unloaded;
      read_page held;
      read_page later;
      int waited;
      blocking = queue_evict(new_page(), 12);
      while (!blocking.record_offered)
        @(posedge core_clk);
      ahead = queue_read(preloaded_page(0), 4 + $urandom_range(11, 0));
      cycles(20);
      unloaded = queue_read(preloaded_page(1), 4 + $urandom_range(11, 0));
      held = queue_read(preloaded_page(2), 2);
      cycles(20);
      waited = 0;
      while (!ahead.record_seen && waited < 8) begin
        pulse_cp_ready();
        cycles(6);
        waited++;
      end
      wait_commands(held, 400, "read after an unloaded entry");
      cp_ready_percent = 100;
      waited = 0;
      while (!unloaded.record_seen && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      cp_ready_percent = 0;
      waited = 0;
      while (held.answered_count < SPLITS && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!ahead.record_seen || !unloaded.record_seen || held.answered_count < SPLITS || held.record_seen)
        fail($sformatf("read after an unloaded entry: completions seen %b %b %b, %0d splits answered",
                       ahead.record_seen, unloaded.record_seen, held.record_seen, held.answered_count));
      cycles(10);
      later = queue_read(preloaded_page(3), 3);
      wait_commands(later, 400, "read behind a held completion");
      if (later.slot == held.slot)
        fail($sformatf("read behind a held completion got slot %0d of tag %h", later.slot, held.tag));
      cycles(20);
      cp_ready_percent = 100;
      wait_quiet(4000, "read after an unloaded entry");
    end
    cancel_effect_percent = 50;

    // Every slot taken, then one freed while the block is otherwise idle. Thirty-one pages wait for three
    // splits that the network holds back, and the thirty-second completes. Its completion is held until
    // all its splits have answered, so that accepting it is the last event. The request behind them must
    // be taken within a few cycles of the slot being freed.
    set_streams(100);
    cp_ready_percent = 0;
    begin
      read_page last;
      read_page next;
      int waited;
      int free_slot;
      for (int i = 0; i < SLOTS - 1; i++) begin
        page = preloaded_page(i % 4);
        for (int s = 0; s < 3; s++)
          plan(page, s, PLAN_HOLD);
        void'(queue_read(page, i % 4));
      end
      last = queue_read(preloaded_page(0), 0);
      next = queue_read(preloaded_page(1), 1);
      waited = 0;
      while (!(last.record_offered && last.answered_count == SPLITS && only_held_owed()) && waited < 8000) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(20);
      cp_ready_percent = 100;
      waited = 0;
      while (!(last.finished() && slot_owner[last.slot] != last) && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      free_slot = last.slot;
      if (!last.finished())
        fail($sformatf("every slot taken: tag %h did not finish (%0d splits answered, completion offered %b)",
                       last.tag, last.answered_count, last.record_offered));
      waited = 0;
      while (!rd_by_tag.exists(next.tag) && waited < RELEASE_TO_REQUEST) begin
        @(posedge core_clk);
        waited++;
      end
      if (!rd_by_tag.exists(next.tag))
        fail($sformatf("every slot taken: slot %0d was freed, but host_rq_ready stayed low for %0d cycles (%0d slots held)",
                       free_slot, RELEASE_TO_REQUEST, held_slots()));
      foreach (net_pending[i])
        if (net_pending[i].plan == PLAN_HOLD)
          net_pending[i].ready_at = cycle;
      wait_quiet(20000, "every slot taken");
    end

    // Every slot held, then each one in turn freed alone: the request waiting behind must take
    // exactly that slot, within RELEASE_TO_REQUEST cycles of the release.
    set_streams(100);
    begin
      read_page held;
      read_page next;
      int slot;
      int waited;
      for (int i = 0; i < SLOTS; i++) begin
        page = preloaded_page(i % 4);
        for (int s = 0; s < 3; s++)
          plan(page, 3 + s, PLAN_HOLD);
        void'(queue_read(page, i % 4));
      end
      waited = 0;
      while (!(held_slots() == SLOTS && rq_queue.size() == 0 && rq_current == null && only_held_owed()) && waited < 8000) begin
        @(posedge core_clk);
        waited++;
      end
      for (int j = 0; j < SLOTS; j++) begin
        slot = (7 * j + 3) % SLOTS;
        held = slot_owner[slot];
        page = preloaded_page(j % 4);
        for (int s = 0; s < 3; s++)
          plan(page, 3 + s, PLAN_HOLD);
        next = queue_read(page, j % 4);
        if (held == null) begin
          fail($sformatf("each slot freed alone: slot %0d is not held", slot));
          break;
        end
        foreach (net_pending[i])
          if (net_pending[i].page == held && net_pending[i].plan == PLAN_HOLD)
            net_pending[i].ready_at = cycle;
        waited = 0;
        while (slot_owner[slot] == held && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        waited = 0;
        while (!rd_by_tag.exists(next.tag) && waited < RELEASE_TO_REQUEST) begin
          @(posedge core_clk);
          waited++;
        end
        if (!rd_by_tag.exists(next.tag)) begin
          fail($sformatf("each slot freed alone: slot %0d was freed, but host_rq_ready stayed low for %0d cycles",
                         slot, RELEASE_TO_REQUEST));
          break;
        end
        wait_commands(next, 400, "each slot freed alone");
        if (next.slot != slot)
          fail($sformatf("each slot freed alone: slot %0d was the only free one, and tag %h took slot %0d", slot,
                         next.tag, next.slot));
      end
      foreach (net_pending[i])
        if (net_pending[i].plan == PLAN_HOLD)
          net_pending[i].ready_at = cycle;
      wait_quiet(20000, "each slot freed alone");
    end

    // pages evicted through the block
    set_streams(100);
    evict_and_read(4, 0, 4);
    check_registers();
  endtask

  // FAILURES

  task automatic test_failures();
    page_data page;
    load_entries(0, 4);
    net_delay_max = 12;

    // seven data splits admitted, then D7, P and Q fail, with host_rd held back
    rd_ready_percent = 20;
    for (int i = 0; i < 6; i++) begin
      page = preloaded_page(i % 4);
      plan(page, 7, PLAN_FAIL_AFTER_SEVEN);
      plan(page, SPLIT_P, PLAN_FAIL_AFTER_SEVEN);
      plan(page, SPLIT_Q, PLAN_FAIL_AFTER_SEVEN);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(20000, "three failures after seven admissions");

    // all ten fail
    rd_ready_percent = 100;
    cancel_effect_percent = 50;
    for (int i = 0; i < 4; i++) begin
      page = preloaded_page(i % 4);
      for (int s = 0; s < SPLITS; s++)
        plan(page, s, PLAN_FAIL);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(10000, "all ten failed");

    // failures with held splits, so that cancels are owed when the page fails
    for (int i = 0; i < 6; i++) begin
      page = preloaded_page(i % 4);
      plan(page, i % 8, PLAN_FAIL);
      plan(page, (i + 3) % 10, PLAN_FAIL);
      plan(page, (i + 5) % 10, PLAN_FAIL);
      plan(page, (i + 7) % 10, PLAN_HOLD);
      plan(page, (i + 8) % 10, PLAN_HOLD_PACKET);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(10000, "failures with held splits");

    // random failures with random handshakes
    set_streams(70);
    for (int i = 0; i < 16; i++) begin
      page = preloaded_page(i % 4);
      for (int s = 0; s < SPLITS; s++)
        if ($urandom_range(99, 0) < 25)
          plan(page, s, PLAN_FAIL);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(20000, "random failures");
    set_streams(100);
    check_registers();

    // Three losses on a page in each of 31 slots, with two held splits owing cancels. The last slot's
    // read is left stuck on net_cmd, so every page fails while the engine is busy and its cancels wait
    // for the jobs of lower slots.
    begin
      read_page wave [$];
      read_page stuck;
      int waited;
      bit pending;
      late_cycles = 600;
      for (int i = 0; i < SLOTS - 1; i++) begin
        page = preloaded_page(i % 4);
        plan_three_lost(page, PLAN_LATE_FAIL, PLAN_HOLD, PLAN_LATE);
        wave.push_back(queue_read(page, i % 4));
      end
      foreach (wave[i])
        wait_commands(wave[i], 2000, "three losses in every slot");
      cmd_ready_percent = 0;
      stuck = queue_read(preloaded_page(0), 0);
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
        pending = 0;
        foreach (wave[i])
          if (!wave[i].failed || wave[i].answered_count < SPLITS - 2)
            pending = 1;
      end while (pending && waited < 8000);
      if (pending)
        fail("three losses in every slot: not every page failed while net_cmd was held");
      cycles(20);
      cmd_ready_percent = 100;
      wait_quiet(10000, "three losses in every slot");
      if (stuck.slot != SLOTS - 1)
        fail($sformatf("three losses in every slot: the read held on net_cmd had slot %0d", stuck.slot));
      late_cycles = 300;
    end
    check_registers();
  endtask

  // PROTOCOL ERRORS AND STRAY RESPONSES

  // Closing packets back to back: A's, which an idle solver takes by hand-off, then B's after gap
  // status beats of A's missing splits. The parity packets of four more pages follow at once. Their
  // beats all fold, so the banks have no free cycle for row reads, and B's rebuilt beats can reach
  // host_rd while they last only if B was handed off. Both ways are allowed, so the run only notes
  // which one it was.
  task automatic back_to_back_case(int gap);
    read_page first;
    read_page second;
    longint last;
    int statuses [2];
    string what;
    what = $sformatf("closing packets with %0d status beats between them", gap);
    close_gates();
    statuses = '{1, SPLIT_P};
    first = gated_read(0, 1, SPLIT_P, SPLIT_Q, PACKET_BEATS, 1);
    second = gated_read(1, 4, 6, SPLIT_P, PACKET_BEATS, 0);
    for (int k = 0; k < 2; k++)
      gate(first, statuses[k], 5);
    gate(second, 4, 5);
    gate(second, 6, 5);
    for (int k = 0; k < gap; k++) begin
      gate(first, statuses[k], 0);
      if (k == 0)
        follow(first, statuses[k], first, SPLIT_Q, 0);
      else
        follow(first, statuses[k], first, statuses[k - 1], 0);
    end
    if (gap == 0)
      follow(second, SPLIT_P, first, SPLIT_Q, 0);
    else
      follow(second, SPLIT_P, first, statuses[gap - 1], 0);
    queue_traffic(second, SPLIT_P);
    wait_seven(first, what);
    wait_seven(second, what);
    wait_traffic_ready(what);
    gate_open[1] = 1;
    wait_traffic_end(what, last);
    if (ended_at(second, SPLIT_P) - ended_at(first, SPLIT_Q) != PACKET_BEATS + gap)
      fail($sformatf("%s: the second closing packet ended %0d cycles after the first", what,
                     ended_at(second, SPLIT_P) - ended_at(first, SPLIT_Q)));
    gate_open[5] = 1;
    wait_quiet(6000, what);
    check_good(first, what);
    check_good(second, what);
    foreach (traffic[t])
      check_good(traffic[t], what);
    $display("note: %s: the second page's rebuilt beats ended %0d cycles after its close, the parity traffic %0d, so it was %s",
             what, rebuilt_last_at[second.tag] - second.complete_at, last - second.complete_at,
             rebuilt_during(second, last) ? "handed off" : "read back by row reads");
  endtask

  // A page O left to the rebuild offer, as below, and then a stream of six closing packets, the first
  // one cycle and the others two cycles after the one before, so that each meets the solver just as
  // it is free again. An offer waits for at most one hand-off, and
  // pages leave the buffer in the order in which the solver took them, so at most two of the six
  // pages may send rebuilt beats ahead of O: the one that passes the offer, and one that closes
  // before the tracker has raised the offer.
  task automatic offer_not_passed_case();
    read_page first;
    read_page offered;
    read_page stream [6];
    int ahead;
    string what;
    what = "rebuild offer among a stream of closing packets";
    close_gates();
    first = gated_read(0, 3, SPLIT_P, SPLIT_Q, PACKET_BEATS, 1);
    offered = gated_read(1, 0, 5, SPLIT_P, PACKET_BEATS, 0);
    follow(offered, SPLIT_P, first, SPLIT_Q, 0);
    gate(first, 3, 5);
    gate(first, SPLIT_P, 5);
    gate(offered, 0, 5);
    gate(offered, 5, 5);
    foreach (stream[k]) begin
      stream[k] = gated_read(k % 4, (k + 1) % DATA_SPLITS, SPLIT_P, SPLIT_Q, PACKET_BEATS, 0);
      gate(stream[k], (k + 1) % DATA_SPLITS, 5);
      gate(stream[k], SPLIT_P, 5);
      if (k == 0)
        follow(stream[k], SPLIT_Q, offered, SPLIT_P, 1);
      else
        follow(stream[k], SPLIT_Q, stream[k - 1], SPLIT_Q, 2);
    end
    wait_seven(first, what);
    wait_seven(offered, what);
    foreach (stream[k])
      wait_seven(stream[k], what);
    gate_open[1] = 1;
    while (!stream[5].complete && !stream[5].failed && cycle < cycle_limit)
      @(posedge core_clk);
    gate_open[5] = 1;
    wait_quiet(6000, what);
    check_good(first, what);
    check_good(offered, what);
    ahead = 0;
    foreach (stream[k]) begin
      check_good(stream[k], what);
      if (rebuilt_first_at.exists(stream[k].tag) && rebuilt_first_at.exists(offered.tag))
        if (rebuilt_first_at[stream[k].tag] < rebuilt_first_at[offered.tag])
          ahead++;
    end
    if (ahead > 2)
      fail($sformatf("%s: %0d of six later pages sent rebuilt beats ahead of the offered page", what, ahead));
    else
      $display("note: %s: %0d of six later pages sent rebuilt beats ahead of the offered page", what, ahead);
  endtask

  // A page O whose closing packet follows a handed-off page's at once, so that O is left to the
  // rebuild offer, and a page H whose closing packet of the given length starts gap cycles after O's.
  // Over the gaps the offer of O is taken after, with and before the hand-off offer of H, and from 18
  // cycles on H meets the solver just after O's last row read, while that row is still on its way to
  // the buffer.
  task automatic offer_then_handoff_case(int gap, int length, int closing);
    read_page first;
    read_page offered;
    read_page handed;
    string what;
    what = $sformatf("offer and hand-off, closing packet of split %0d and %0d beats %0d cycles behind", closing,
                     length, gap);
    close_gates();
    first = gated_read(0, 3, SPLIT_P, SPLIT_Q, PACKET_BEATS, 1);
    offered = gated_read(1, 0, 5, SPLIT_P, PACKET_BEATS, 0);
    handed = gated_read(2, 2, 7, closing, length, 0);
    follow(offered, SPLIT_P, first, SPLIT_Q, 0);
    follow(handed, closing, offered, SPLIT_P, gap);
    gate(first, 3, 5);
    gate(first, SPLIT_P, 5);
    gate(offered, 0, 5);
    gate(offered, 5, 5);
    gate(handed, 2, 5);
    gate(handed, 7, 5);
    wait_seven(first, what);
    wait_seven(offered, what);
    wait_seven(handed, what);
    gate_open[1] = 1;
    while (!handed.complete && !handed.failed && cycle < cycle_limit)
      @(posedge core_clk);
    gate_open[5] = 1;
    wait_quiet(6000, what);
    check_good(first, what);
    check_good(offered, what);
    if (length == PACKET_BEATS)
      check_good(handed, what);
    else
      check_failed(handed, what);
  endtask

  // STRAYS QUEUED BEHIND HOST_RD

  // A response is owned by what its slot held when net_rx took its first beat. Host_rd is held low in
  // these cases so that a stray is still queued inside the block when a new read takes its slot.
  localparam int HOLD_CYCLES = 300;

  task automatic check_stray_outcome(string what, int strays_before, int unowned_before);
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    if (unowned_rd_beats != unowned_before)
      fail($sformatf("%s: %0d host_rd beats carried a read's tag with no response of that read behind them", what,
                     unowned_rd_beats - unowned_before));
    ring_transact(OP_READ, REG_RX_STRAY_RESPONSES, 0, opcode, value, answered);
    if (!answered || opcode != OP_OK)
      fail($sformatf("%s: RX_STRAY_RESPONSES read answered %b with opcode %0d", what, answered, opcode));
    else if (value != 32'(saturate(expected_strays)))
      fail($sformatf("%s: RX_STRAY_RESPONSES %0d, expected %0d (%0d before the case)", what, value,
                     saturate(expected_strays), saturate(strays_before)));
  endtask

  // The stray was taken on net_rx before the read was accepted on host_rq, and host_rd was held low
  // from before the stray until after the read.
  function automatic bit stray_ahead(read_page page, int strays_before, longint fell_at);
    if (expected_strays != strays_before + 1 || stray_at < fell_at)
      return 0;
    if (!rq_taken_at.exists(page.tag))
      return 0;
    return rq_taken_at[page.tag] > stray_at && rq_taken_at[page.tag] < fell_at + HOLD_CYCLES;
  endfunction

  // The block may hold a read's commands until the responses queued ahead of it are judged, so only
  // the acceptance on host_rq is awaited while host_rd is held.
  task automatic wait_request(read_page page, int limit);
    int waited;
    waited = 0;
    while (!rq_taken_at.exists(page.tag) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
  endtask

  // A 16-beat stray for free slot 1 follows a packet of slot 0 from whose beat 14 host_rd is held low
  // for HOLD_CYCLES, and a read then takes slot 1.
  task automatic stray_free_slot_case();
    read_page first;
    read_page next;
    longint fell_at;
    int strays_before;
    int unowned_before;
    int waited;
    string what;
    what = "stray for free slot 1 queued behind host_rd when a read takes the slot";
    close_gates();
    strays_before = expected_strays;
    unowned_before = unowned_rd_beats;
    first = queue_read(preloaded_page(5), 5);
    for (int s = 1; s < SPLITS; s++)
      gate(first, s, 1);

    // Host_rd falls at beat 14 of split 0, so that the block is full when the stray arrives right
    // behind that packet. One beat later the stray is judged before the read takes the slot, and one
    // beat earlier net_rx does not take the stray while host_rd is low.
    waited = 0;
    while (!(rx_busy && rx_page == first && rx_split == 0 && rx_beat == 14) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    rd_ready_percent = 0;
    fell_at = cycle;
    net_stray(1, 5, STATUS_PACKET);
    waited = 0;
    while (expected_strays == strays_before && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end

    next = queue_read(preloaded_page(5), 5);
    wait_request(next, 200);
    while (cycle < fell_at + HOLD_CYCLES)
      @(negedge core_clk);
    rd_ready_percent = 100;
    wait_commands(next, 400, what);
    if (first.slot != 0 || next.slot != 1 || !stray_ahead(next, strays_before, fell_at))
      fail($sformatf("%s: not reached (slots %0d and %0d, %0d strays taken)", what, first.slot, next.slot,
                     expected_strays - strays_before));
    else
      $display("note: %s: stray taken %0d cycles before the read was accepted", what,
               rq_taken_at[next.tag] - stray_at);
    gate_open[1] = 1;
    wait_quiet(6000, what);
    check_good(first, what);
    check_good(next, what);
    check_stray_outcome(what, strays_before, unowned_before);
  endtask

  // A second packet for split 3 of a page on slot 0 whose completion waits on host_cp follows a data
  // packet of another page while host_rd is held. The completion is then taken, and a read takes slot 0.
  task automatic duplicate_reused_slot_case();
    read_page first;
    read_page other;
    read_page next;
    net_read copy;
    longint fell_at;
    int strays_before;
    int unowned_before;
    int waited;
    string what;
    what = "second answer of split 3 queued behind host_rd when its slot is freed and taken again";
    close_gates();
    strays_before = expected_strays;
    unowned_before = unowned_rd_beats;
    cp_ready_percent = 0;
    first = queue_read(preloaded_page(5), 5);
    other = queue_read(preloaded_page(5), 5);
    gate(other, 0, 3);
    for (int s = 1; s < SPLITS; s++)
      gate(other, s, 2);
    wait_commands(other, 400, what);
    waited = 0;
    while (!(first.answered_count == SPLITS && first.record_offered && !rx_busy && rx_current == null) &&
           waited < 4000) begin
      @(negedge core_clk);
      waited++;
    end

    // The other page's packet is longer than what the block can hold while host_rd is low, so
    // host_rd takes one beat in eight until net_rx has taken the first beat of the second answer.
    rd_ready_percent = 0;
    fell_at = cycle;
    repeat (2)
      @(negedge core_clk);
    gate_open[3] = 1;
    waited = 0;
    while (!(rx_current != null && rx_current.page == other) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    copy = new;
    copy.page = first;
    copy.slot = first.slot;
    copy.split = 3;
    copy.node = first.node[3];
    copy.key = first.key;
    copy.plan = PLAN_NORMAL;
    copy.gate = 0;
    copy.started = 0;
    copy.status = STATUS_PACKET;
    copy.length = PACKET_BEATS;
    copy.ready_at = cycle;
    net_urgent.push_back(copy);
    waited = 0;
    while (expected_strays == strays_before && waited < 400) begin
      rd_ready_percent = (waited % 8 == 7) ? 100 : 0;
      @(negedge core_clk);
      waited++;
    end
    rd_ready_percent = 0;

    // completion taken, slot 0 freed and taken again
    pulse_cp_ready();
    waited = 0;
    while (!first.record_seen && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    cycles(RELEASE_SEEN_MAX + 2);
    next = queue_read(preloaded_page(5), 5);
    wait_request(next, 200);
    while (cycle < fell_at + HOLD_CYCLES)
      @(negedge core_clk);
    rd_ready_percent = 100;
    cp_ready_percent = 100;
    wait_commands(next, 400, what);
    if (first.slot != 0 || other.slot != 1 || next.slot != 0 || !first.record_seen ||
        !stray_ahead(next, strays_before, fell_at))
      fail($sformatf("%s: not reached (slots %0d, %0d and %0d, completion taken %b, %0d strays taken)", what,
                     first.slot, other.slot, next.slot, first.record_seen, expected_strays - strays_before));
    else
      $display("note: %s: second answer taken %0d cycles before the read was accepted", what,
               rq_taken_at[next.tag] - stray_at);
    gate_open[2] = 1;
    wait_quiet(6000, what);
    check_good(first, what);
    check_good(other, what);
    check_good(next, what);
    check_stray_outcome(what, strays_before, unowned_before);
  endtask

  task automatic test_protocol();
    page_data page;
    page_data healthy;
    int split;
    load_entries(0, 4);
    net_delay_max = 4;

    // wrong length, then a healthy page that needs a rebuild
    for (int i = 0; i < 12; i++) begin
      page = preloaded_page(i % 4);
      split = (i % 3 == 0) ? SPLIT_P : (i % 3 == 1) ? $urandom_range(7, 0) : SPLIT_Q;
      plan(page, split, (i % 2 == 0) ? PLAN_SHORT : PLAN_LONG);
      void'(queue_read(page, i % 4));
      healthy = preloaded_page((i + 1) % 4);
      plan(healthy, (i + 2) % 8, PLAN_FAIL);
      plan(healthy, (i + 5) % 8, PLAN_FAIL);
      void'(queue_read(healthy, (i + 1) % 4));
      wait_quiet(4000, "wrong-length packet");
    end

    // the same with every slot turning over
    net_delay_max = 20;
    for (int i = 0; i < 40; i++) begin
      page = preloaded_page(i % 4);
      if (i % 4 == 0)
        plan(page, $urandom_range(SPLITS - 1, 0), (i % 8 == 0) ? PLAN_SHORT : PLAN_LONG);
      else
        plan_missing(page, $urandom_range(3, 0), $urandom_range(7, 4));
      void'(queue_read(page, i % 4));
    end
    wait_quiet(20000, "wrong-length packets among other pages");

    // a split answering twice
    for (int i = 0; i < 8; i++) begin
      page = preloaded_page(i % 4);
      plan(page, i % SPLITS, PLAN_DUPLICATE);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(8000, "splits answering twice");

    // responses for free slots
    for (int i = 0; i < 6; i++)
      net_stray($urandom_range(SLOTS - 1, 0), $urandom_range(SPLITS - 1, 0),
                (i % 3 == 0) ? STATUS_PACKET : 2'($urandom_range(3, 1)));
    wait_quiet(2000, "stray responses");
    check_registers();

    // the block goes on normally
    for (int i = 0; i < 8; i++) begin
      page = preloaded_page(i % 4);
      plan_missing(page, i % 8, 8 + i % 2);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(8000, "reads after protocol errors");
    check_registers();

    // closing packets in quick succession
    set_streams(100);
    net_delay_max = 6;
    cancel_effect_percent = 100;
    handoff_expected("idle block");
    for (int gap = 0; gap < 3; gap++)
      back_to_back_case(gap);
    offer_not_passed_case();
    begin
      int lengths [4];
      lengths = '{PACKET_BEATS, PACKET_BEATS - 1, 6, PACKET_BEATS + 1};
      for (int gap = 0; gap < 5; gap++)
        foreach (lengths[k]) begin
          offer_then_handoff_case(gap, lengths[k], SPLIT_Q);
          offer_then_handoff_case(gap, lengths[k], 4);
        end
      for (int gap = 6; gap <= 22; gap += (gap < 16) ? 4 : 1) begin
        offer_then_handoff_case(gap, PACKET_BEATS, SPLIT_Q);
        offer_then_handoff_case(gap, PACKET_BEATS + 1, 4);
      end
    end
    check_registers();

    // a stray queued behind host_rd while a read takes its slot
    set_streams(100);
    net_delay_min = 0;
    net_delay_max = 6;
    cancel_effect_percent = 100;
    load_entry(5);
    stray_free_slot_case();
    check_registers();
  endtask

  // CORE RESET ALONE

  // A core reset after beat `after` of a handed-off page's closing packet has been accepted, or, from
  // 16 on, after - 16 cycles after its last beat. Nothing of the page may follow, and the pages after
  // the reset must be rebuilt correctly.
  task automatic reset_in_handoff(int closing, int after);
    read_page page;
    read_page next [$];
    page_data data;
    int waited;
    string what;
    what = $sformatf("core reset %0d beats into a handed-off closing packet of split %0d", after, closing);
    load_entries(0, 1);
    set_streams(100);
    close_gates();
    page = gated_read(0, 2, 6, closing, PACKET_BEATS, 1);
    wait_seven(page, what);
    gate_open[1] = 1;
    waited = 0;
    if (after < PACKET_BEATS - 1)
      while (!(rx_busy && rx_page == page && rx_split == closing && rx_beat > after) && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
    else begin
      while (!page.complete && waited < 2000) begin
        @(posedge core_clk);
        waited++;
      end
      cycles(after - PACKET_BEATS);
    end
    if (waited >= 2000)
      fail($sformatf("%s: the closing packet did not reach that point", what));
    core_reset(CORE_RESET_MIN_NS);
    repeat (48) begin
      @(posedge core_clk);
      if (host_rd_valid !== 1'b0 || host_cp_valid !== 1'b0)
        fail($sformatf("%s: host_rd_valid %b host_cp_valid %b after the reset with nothing in flight", what,
                       host_rd_valid, host_cp_valid));
    end

    // the next pages reuse the slot, the contexts and the buffer
    load_entries(0, 1);
    for (int i = 0; i < 3; i++) begin
      data = preloaded_page(0);
      plan(data, 2 * i, PLAN_HOLD);
      plan(data, (i == 1) ? SPLIT_Q : 6, PLAN_HOLD);
      next.push_back(queue_read(data, 0));
    end
    wait_quiet(6000, what);
    foreach (next[i])
      check_good(next[i], what);
  endtask

  task automatic test_core_reset();
    page_data page;
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    int tries;
    for (int round = 0; round < 3; round++) begin
      load_entries(0, 4);
      set_streams(85);
      net_delay_max = 20;
      for (int i = 0; i < 30; i++) begin
        void'(queue_evict(new_page(), i % 4));
        page = preloaded_page(i % 4);
        if (i % 5 == 2)
          plan(page, i % SPLITS, PLAN_FAIL);
        void'(queue_read(page, i % 4));
      end
      cycles(600 + $urandom_range(800, 0));

      // pages still queued meet the block in the first cycle after the reset
      core_reset((round == 0) ? CORE_RESET_MIN_NS : CORE_RESET_MIN_NS + real'($urandom_range(200, 0)));
      fork
        begin
          ring_transact(OP_READ, REG_STATUS, 0, opcode, value, answered);
          if (!answered)
            fail("no ring response after a core reset");
          else if (opcode == OP_OK && value != 32'h1)
            fail($sformatf("STATUS %h just after a core reset", value));
          else if (opcode != OP_OK && opcode != OP_ERROR)
            fail($sformatf("ring opcode %0d just after a core reset", opcode));
          if (opcode == OP_OK)
            expected_status = 0;
        end
        wait_quiet(20000, "pages after a core reset");
      join
      tries = 0;
      do begin
        ring_transact(OP_READ, REG_ENTRY_VALID, 0, opcode, value, answered);
        tries++;
      end while (opcode == OP_ERROR && tries < 4);
      if (!answered || opcode != OP_OK || value != 0)
        fail($sformatf("ENTRY_VALID after a core reset: answered %b opcode %0d value %h", answered, opcode, value));
      check_registers();
    end

    // resets inside a hand-off
    cancel_effect_percent = 100;
    net_delay_max = 6;
    begin
      int points [8];
      points = '{0, 1, 7, 14, 16, 18, 21, 40};
      foreach (points[i])
        reset_in_handoff((i % 2 == 0) ? SPLIT_P : 3, points[i]);
    end
    expected_status = 1;
    check_registers();

    // healthy traffic after the last reset
    load_entries(0, 4);
    set_streams(100);
    evict_and_read(6, 0, 4);
    check_registers();

    // A reset with the block idle. Every unit's clock gate closes once the reset is released, so only the
    // ready outputs may move while no traffic comes.
    core_reset(CORE_RESET_MIN_NS);
    check_idle_outputs(64);
  endtask

  // RING RESET ALONE

  task automatic test_ring_reset();
    page_data page;
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    logic [7:0] node;
    load_entries(0, 4);
    for (int round = 0; round < 3; round++) begin
      set_streams(90);
      for (int i = 0; i < 16; i++) begin
        void'(queue_evict(new_page(), i % 4));
        void'(queue_read(preloaded_page(i % 4), i % 4));
      end
      cycles(200);

      // a write of entry 7 in flight when the ring side is reset
      node = 8'($urandom_range(199, 0));
      ring_responses.delete();
      @(negedge ring_clk);
      ring_owed = ring_owed + 1;
      ring_in_valid = 1;
      ring_in_data = flit(RING_ID, MASTER_ID, OP_WRITE, node_address(7, round), {24'h0, node});
      @(negedge ring_clk);
      ring_in_valid = 0;
      repeat ($urandom_range(8, 0)) @(negedge ring_clk);
      ring_reset((round == 0) ? RING_RESET_MIN_NS : RING_RESET_MIN_NS + real'($urandom_range(100, 0)));
      if (ring_responses.size() > 1 || (ring_responses.size() == 1 && ring_responses[0][47:45] != OP_OK))
        fail("ring write around a ring reset answered other than ok or not at all");

      // Flits at the two edges that release the synchronizer get no response, the next one does.
      ring_in_valid = 1;
      ring_in_data = flit(RING_ID, MASTER_ID, OP_READ, REG_STATUS, 0);
      @(negedge ring_clk);
      @(negedge ring_clk);
      ring_responses.delete();
      ring_owed = ring_owed + 1;
      ring_in_data = flit(RING_ID, MASTER_ID, OP_READ, REG_ENTRY_VALID, 0);
      @(negedge ring_clk);
      ring_in_valid = 0;
      repeat (RING_RESPONSE_CYCLES) @(negedge ring_clk);
      if (ring_responses.size() != 1)
        fail($sformatf("%0d ring responses to three flits around the end of a ring reset", ring_responses.size()));
      else if (ring_responses[0][47:45] != OP_OK || ring_responses[0][15:0] != entry_valid_bits())
        fail($sformatf("first flit after a ring reset answered %h", ring_responses[0]));
      ring_responses.delete();
      ring_transact(OP_READ, node_address(7, round), 0, opcode, value, answered);
      if (!answered || opcode != OP_OK)
        fail("node read after a ring reset not answered");
      else if (value[8]) begin
        if (value[7:0] != node)
          fail($sformatf("node register after a ring reset holds %h, neither old nor new", value));
        table_node[7][round] = node;
        table_written[7][round] = 1;
      end
      wait_quiet(20000, "traffic across a ring reset");
    end
    check_registers();
  endtask

  // MINIMUM RESET LENGTHS

  task automatic ring_probe_write(int entry, int n);
    logic [7:0] node;
    node = 8'($urandom_range(199, 0));
    write_node(entry, n, node);
    read_node_check(entry, n);
  endtask

  task automatic healthy_round(int entry);
    load_entry(entry);
    void'(queue_evict(new_page(), entry));
    void'(queue_read(preloaded_page(entry), entry));
    wait_quiet(4000, "a page and a read");
  endtask

  // A ring write whose transfer is cut by a reset, kind 0 core, 1 ring, 2 both.
  task automatic cut_transfer(int kind, int delay_core_cycles);
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    logic [7:0] node;
    int n;
    n = delay_core_cycles % NODE_NUMBERS;
    node = 8'($urandom_range(199, 0));
    fork
      ring_transact(OP_WRITE, node_address(15, n), {24'h0, node}, opcode, value, answered);
      begin
        @(posedge ring_in_valid);
        repeat (delay_core_cycles) @(posedge core_clk);
        case (kind)
          0: core_reset(CORE_RESET_MIN_NS);
          1: ring_reset(RING_RESET_MIN_NS);
          default: fork
            core_reset(CORE_RESET_MIN_NS);
            ring_reset(RING_RESET_MIN_NS);
          join
        endcase
      end
    join
    if (answered && kind == 0 && opcode != OP_OK && opcode != OP_ERROR)
      fail($sformatf("ring write cut by a core reset answered %0d", opcode));
    if (answered && kind != 0 && opcode != OP_OK && opcode != OP_ERROR)
      fail($sformatf("ring write cut by a ring reset answered %0d", opcode));
    cycles(80);
    if (kind != 1) begin
      // the core side was reset, so the table is empty and STATUS is set
      ring_expect(OP_READ, REG_STATUS, 0, OP_OK, 32'h1, 32'hffff_ffff);
      expected_status = 0;
      read_node_check(15, n);
    end else begin
      ring_transact(OP_READ, node_address(15, n), 0, opcode, value, answered);
      if (!answered || opcode != OP_OK)
        fail("node read after a cut transfer not answered");
      else if (value[8] && value[7:0] != node && table_written[15][n] && value[7:0] != table_node[15][n])
        fail($sformatf("node register after a cut transfer holds %h", value));
      else if (value[8]) begin
        table_node[15][n] = value[7:0];
        table_written[15][n] = 1;
      end
    end
    ring_probe_write(15, (n + 1) % NODE_NUMBERS);
  endtask

  task automatic test_reset_min();
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    longint start;
    int span;

    // the run began from a random state with both resets at their minimum
    ring_expect(OP_READ, REG_STATUS, 0, OP_OK, 32'h1, 32'hffff_ffff);
    expected_status = 0;
    healthy_round(0);

    // each reset alone and both together, in traffic
    for (int kind = 0; kind < 3; kind++) begin
      load_entries(1, 2);
      set_streams(90);
      for (int i = 0; i < 6; i++) begin
        void'(queue_evict(new_page(), 1 + i % 2));
        void'(queue_read(preloaded_page(1 + i % 2), 1 + i % 2));
      end
      cycles(300 + $urandom_range(300, 0));
      case (kind)
        0: core_reset(CORE_RESET_MIN_NS);
        1: ring_reset(RING_RESET_MIN_NS);
        default: fork
          core_reset(CORE_RESET_MIN_NS);
          begin
            #($urandom_range(20, 0) * 1.0);
            ring_reset(RING_RESET_MIN_NS);
          end
        join
      endcase
      wait_quiet(10000, "traffic across a minimum reset");
      cycles(40);
      if (kind != 1)
        expected_status = 1;
      check_registers();
      healthy_round(1);
    end

    // the length of one ring-to-core transfer, in core cycles
    load_entries(15, 1);
    start = cycle;
    ring_expect(OP_READ, REG_STATUS, 0, OP_OK, 32'h0, 32'hffff_ffff);
    span = int'(cycle - start) + 10;
    $display("note: one ring transfer took %0d core cycles", span - 10);

    // a reset starting in each cycle of a transfer
    for (int delay = 0; delay < span; delay++)
      cut_transfer(0, delay);
    for (int delay = 0; delay < span; delay += 3)
      cut_transfer(1, delay);
    for (int delay = 0; delay < span; delay += 5)
      cut_transfer(2, delay);
    healthy_round(2);
    check_registers();
  endtask

  // RING REQUESTS AND REGISTERS

  task automatic test_ring();
    logic [2:0] opcode;
    logic [31:0] value;
    bit answered;
    logic [2:0] seen [$];
    page_data page;

    // registers after reset
    ring_expect(OP_READ, REG_STATUS, 0, OP_OK, 32'h1, 32'hffff_ffff);
    ring_expect(OP_READ, REG_STATUS, 0, OP_OK, 32'h0, 32'hffff_ffff);
    expected_status = 0;
    ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, 32'h0, 32'hffff_ffff);

    // an entry becomes valid with its tenth node
    for (int n = 0; n < NODE_NUMBERS; n++) begin
      write_node(0, n, 8'(20 + 3 * n));
      ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, {16'h0, entry_valid_bits()}, 32'hffff_ffff);
    end
    for (int n = 0; n < NODE_NUMBERS; n++)
      read_node_check(0, n);
    read_node_check(3, 4);

    // bad addresses
    for (int n = NODE_NUMBERS; n < 16; n++)
      ring_expect(OP_READ, node_address(2, n), 0, OP_BAD_ADDRESS, 0, 0);
    ring_expect(OP_WRITE, node_address(4, 12), 32'h55, OP_BAD_ADDRESS, 0, 0);
    ring_expect(OP_READ, 13'h105, 0, OP_BAD_ADDRESS, 0, 0);
    ring_expect(OP_READ, 13'h1fff, 0, OP_BAD_ADDRESS, 0, 0);
    ring_expect(OP_READ, 13'h0ff, 0, OP_BAD_ADDRESS, 0, 0);
    for (int r = 0; r < 5; r++)
      ring_expect(OP_WRITE, REG_ENTRY_VALID + 13'(r), 32'hffff_ffff, OP_BAD_ADDRESS, 0, 0);
    ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, {16'h0, entry_valid_bits()}, 32'hffff_ffff);

    // only the node number of a write is kept
    ring_expect(OP_WRITE, node_address(0, 3), 32'hdead_be00 | 32'(8'h5c), OP_OK, 32'h0, 32'hffff_ffff);
    table_node[0][3] = 8'h5c;
    read_node_check(0, 3);

    // flits that are not requests to this instance
    ring_send(flit(RING_ID ^ 8'h01, MASTER_ID, OP_READ, REG_STATUS, 0));
    ring_send(flit(RING_ID, MASTER_ID, OP_OK, REG_STATUS, 0));
    ring_send(flit(RING_ID, MASTER_ID, 3'd0, REG_STATUS, 0));
    ring_send(flit(RING_ID, MASTER_ID, 3'd3, REG_STATUS, 0));
    ring_send(flit(8'hff, MASTER_ID, OP_WRITE, node_address(0, 0), 0));
    repeat (RING_RESPONSE_CYCLES + 4) @(posedge ring_clk);
    read_node_check(0, 0);

    // back-to-back requests, the second answered busy
    for (int round = 0; round < 4; round++) begin
      ring_responses.delete();
      @(negedge ring_clk);
      ring_owed = ring_owed + 2;
      ring_in_valid = 1;
      ring_in_data = flit(RING_ID, MASTER_ID, OP_READ, (round % 2) ? REG_ENTRY_VALID : node_address(0, 1), 0);
      if (round >= 2) begin
        @(negedge ring_clk);
        ring_in_valid = 0;
      end
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = flit(RING_ID, MASTER_ID, OP_WRITE, node_address(0, 2), 32'h77);
      @(negedge ring_clk);
      ring_in_valid = 0;
      repeat (RING_RESPONSE_CYCLES + 2) @(negedge ring_clk);
      seen.delete();
      foreach (ring_responses[i])
        seen.push_back(ring_responses[i][47:45]);
      if (seen.size() != 2 || !((seen[0] == OP_OK && seen[1] == OP_BUSY) || (seen[0] == OP_BUSY && seen[1] == OP_OK)))
        fail($sformatf("back-to-back ring requests: %0d responses", seen.size()));
      ring_responses.delete();
    end
    read_node_check(0, 2);

    // requests during a core reset get error
    fork
      core_reset(CORE_RESET_MIN_NS + 600.0);
      begin
        #(CORE_RESET_MIN_NS);
        ring_expect(OP_READ, REG_STATUS, 0, OP_ERROR, 0, 0);
        ring_expect(OP_WRITE, node_address(3, 3), 32'h9, OP_ERROR, 0, 0);
      end
    join
    cycles(200);
    expected_status = 1;
    check_registers();

    // a core reset in the middle of a table load leaves the entry invalid
    for (int n = 0; n < 6; n++)
      write_node(5, n, 8'(60 + n));
    core_reset(CORE_RESET_MIN_NS);
    cycles(200);
    for (int n = 6; n < NODE_NUMBERS; n++)
      write_node(5, n, 8'(60 + n));
    expected_status = 1;
    check_registers();
    for (int i = 0; i < 3; i++) begin
      void'(queue_evict(new_page(), 5));
      void'(queue_read(preloaded_page(0), 5));
    end
    wait_quiet(4000, "pages on a half-loaded entry");
    for (int n = 0; n < NODE_NUMBERS; n++)
      read_node_check(5, n);
    load_entry(5);
    evict_and_read(3, 5, 1);
    check_registers();

    // every node register of every entry, with a page on each entry
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < NODE_NUMBERS; n++)
        write_node(e, n, 8'(e * NODE_NUMBERS + n + 17));
    for (int e = 0; e < ENTRIES; e++)
      for (int n = 0; n < NODE_NUMBERS; n++)
        read_node_check(e, n);

    // The same on an emptied table with the complement values, from node 9 down. Each write is read
    // back together with the node whose number differs in bit 3, so that a written bit or a value bit
    // set by the wrong write shows.
    core_reset(CORE_RESET_MIN_NS);
    cycles(200);
    expected_status = 1;
    check_registers();
    for (int e = 0; e < ENTRIES; e++)
      for (int n = NODE_NUMBERS - 1; n >= 0; n--) begin
        write_node(e, n, ~8'(e * NODE_NUMBERS + n + 17));
        read_node_check(e, n);
        if ((n ^ 8) < NODE_NUMBERS)
          read_node_check(e, n ^ 8);
      end
    check_registers();
    for (int e = 0; e < ENTRIES; e++)
      void'(queue_evict(new_page(), e));
    wait_quiet(8000, "a page on every entry");
  endtask

  // PAGES BEFORE THE TABLE IS LOADED

  task automatic prepare_table();
    for (int i = 0; i < 3; i++) begin
      void'(queue_evict(new_page(), i));
      void'(queue_read(preloaded_page(i), i));
    end
  endtask

  task automatic test_table();
    wait_quiet(4000, "pages before the table is loaded");
    for (int i = 0; i < 4; i++) begin
      void'(queue_evict(new_page(), $urandom_range(15, 0)));
      void'(queue_read(preloaded_page(0), $urandom_range(15, 0)));
    end
    wait_quiet(4000, "more pages on invalid entries");
    check_registers();
    load_entry(0);
    evict_and_read(3, 0, 1);
    for (int i = 0; i < 3; i++) begin
      void'(queue_evict(new_page(), 1 + i));
      void'(queue_read(preloaded_page(0), 1 + i));
    end
    wait_quiet(4000, "pages on other entries");
    check_registers();
  endtask

  // BACK-PRESSURE

  // Pages closed by a parity packet while host_rd is held low. The first ones are handed off until
  // the buffer lacks room for another page, a page is then read back by the rebuild offer, and the
  // pages after it find all four contexts busy and the buffer full. Pages of one missing data split
  // give 16 rebuilt beats each, pages of two give 32. net_rx must not stall, since no beat waits for
  // host_rd.
  task automatic contexts_busy_case(bit pairs);
    read_page pages [$];
    longint ready_low;
    int count;
    int x;
    string what;
    what = pairs ? "contexts busy, two data splits missing" : "contexts busy, one data split missing";
    close_gates();
    set_streams(100);
    count = pairs ? 4 : 6;
    for (int i = 0; i < count; i++) begin
      x = (3 * i) % DATA_SPLITS;
      if (pairs)
        pages.push_back(gated_read(i % 4, x, (x + 1 + i) % DATA_SPLITS, SPLIT_Q, PACKET_BEATS, i + 1));
      else
        pages.push_back(gated_read(i % 4, x, i[0] ? SPLIT_P : SPLIT_Q, i[0] ? SPLIT_Q : SPLIT_P, PACKET_BEATS, i + 1));
    end
    foreach (pages[i])
      wait_seven(pages[i], what);
    rd_ready_percent = 0;
    ready_low = rx_ready_low;
    foreach (pages[i])
      open_gate(i + 1, pages[i], what);
    cycles(200);
    if (rx_ready_low != ready_low)
      fail($sformatf("%s: net_rx_ready low in %0d cycles with no beat owed to host_rd", what, rx_ready_low - ready_low));
    foreach (pages[i])
      if (pages[i].record_offered || !pages[i].complete)
        fail($sformatf("%s: tag %h complete %b, completion offered %b while host_rd is held", what, pages[i].tag,
                       pages[i].complete, pages[i].record_offered));
    rd_ready_percent = 100;
    wait_quiet(8000, what);
    foreach (pages[i])
      check_good(pages[i], what);
  endtask

  task automatic test_backpressure();
    page_data page;
    load_entries(0, 4);
    scramble_ev_header = 1;
    scramble_rx_header = 1;
    wrap_addresses = 1;
    mid_cycle_ready = 1;
    net_delay_max = 40;
    cancel_effect_percent = 50;
    for (int phase = 0; phase < 4; phase++) begin
      ev_valid_percent = $urandom_range(90, 20);
      rq_valid_percent = $urandom_range(90, 20);
      rx_valid_percent = $urandom_range(90, 20);
      tx_ready_percent = $urandom_range(90, 10);
      cmd_ready_percent = $urandom_range(90, 10);
      rd_ready_percent = $urandom_range(90, 10);
      cp_ready_percent = $urandom_range(90, 10);
      for (int i = 0; i < 8; i++) begin
        void'(queue_evict(new_page(), (i % 5 == 4) ? 4 + $urandom_range(11, 0) : i % 4));
        page = preloaded_page(i % 4);
        if (i % 3 == 0)
          plan_missing(page, $urandom_range(4, 0), $urandom_range(9, 5));
        void'(queue_read(page, (i % 5 == 2) ? 4 + $urandom_range(11, 0) : i % 4));
      end
      wait_quiet(30000, "traffic with back-pressure");
    end

    // receivers that raise ready only after they see valid
    set_streams(100);
    ready_follows_valid = 1;
    for (int i = 0; i < 6; i++) begin
      void'(queue_evict(new_page(), i % 4));
      page = preloaded_page(i % 4);
      if (i % 2 == 0)
        plan_missing(page, i % 8, 8 + i % 2);
      void'(queue_read(page, i % 4));
    end
    wait_quiet(20000, "receivers that wait for valid");
    ready_follows_valid = 0;

    // reads on unloaded entries while records wait on host_cp
    set_streams(100);
    cp_ready_percent = 15;
    net_delay_max = 10;
    for (int i = 0; i < 40; i++) begin
      page = preloaded_page(i % 4);
      if (i % 4 == 1)
        plan(page, 8, PLAN_FAIL);
      void'(queue_read(page, (i % 3 == 2) ? 4 + $urandom_range(11, 0) : i % 4));
    end
    wait_quiet(30000, "reads on unloaded entries among others");
    set_streams(100);
    net_delay_max = 6;
    cancel_effect_percent = 100;
    contexts_busy_case(0);
    contexts_busy_case(1);
    check_registers();
  endtask

  // PROTOCOL MODEL CASES

  // The closing packet of a page is of wrong length while two splits are still owed.
  task automatic closing_packet_case(bit long, bit owed_answer_early);
    page_data page;
    page_data follower;
    read_page first;
    read_page second;
    int protocol_before;
    page = preloaded_page(0);
    for (int s = 0; s < 7; s++)
      plan(page, s, PLAN_NORMAL);
    plan(page, SPLIT_P, long ? PLAN_CLOSE_LONG : PLAN_CLOSE_SHORT);
    if (owed_answer_early) begin
      plan(page, 7, PLAN_AFTER_CLOSE);
      plan(page, SPLIT_Q, PLAN_AFTER_CLOSE);
    end else begin
      plan(page, 7, PLAN_HOLD);
      plan(page, SPLIT_Q, PLAN_HOLD_PACKET);
    end
    protocol_before = expected_protocol_errors;
    first = queue_read(page, 0);
    wait_quiet(4000, "closing packet of wrong length");
    if (!first.failed || !first.record_error || first.delivered_count != 7 * PACKET_BEATS)
      fail($sformatf("closing packet case: failed %b error %b, %0d beats on host_rd", first.failed, first.record_error,
                     first.delivered_count));
    if (expected_protocol_errors != protocol_before + 1)
      fail("closing packet case: the wrong length was not seen");

    // the next page, on whichever slot is free, is healthy and needs a rebuild
    follower = preloaded_page(1);
    plan(follower, 7, PLAN_FAIL);
    plan(follower, SPLIT_Q, PLAN_FAIL);
    second = queue_read(follower, 1);
    wait_quiet(4000, "page after a closing packet of wrong length");
    if (second.record_error)
      fail("page after a closing packet of wrong length ended in error");
    if (trace)
      $display("note: closing packet case on slot %0d, next page on slot %0d", first.slot, second.slot);
  endtask

  // A page whose closing packet has the given length, in one of three settings: 0 an idle solver,
  // which takes it by hand-off, 1 the same behind another page's rebuilt beats that host_rd holds
  // back, 2 a buffer that two pages fill while host_rd is held low, so that no hand-off can be taken.
  // A page after it reuses the buffer.
  task automatic handoff_case(int x, int y, int closing, int length, int setting);
    read_page earlier;
    read_page filler;
    read_page tested;
    read_page follower;
    longint ready_low;
    int protocol_before;
    string what;
    what = $sformatf("closing packet of split %0d, %0d beats, missing %0d and %0d, %s", closing, length, x, y,
                     (setting == 0) ? "idle solver" : (setting == 1) ? "behind another page" : "full buffer");
    close_gates();
    protocol_before = expected_protocol_errors;
    if (setting == 1)
      earlier = gated_read(0, (x + 3) % DATA_SPLITS, SPLIT_Q, SPLIT_P, PACKET_BEATS, 1);
    if (setting == 2) begin
      earlier = gated_read(0, 0, 7, SPLIT_Q, PACKET_BEATS, 1);
      filler = gated_read(1, 1, 6, SPLIT_Q, PACKET_BEATS, 4);
    end
    tested = gated_read(1, x, y, closing, length, 2);
    follower = gated_read(0, (x + 1) % DATA_SPLITS, (x + 5) % DATA_SPLITS, SPLIT_Q, PACKET_BEATS, 3);
    if (setting != 0)
      wait_seven(earlier, what);
    if (setting == 2)
      wait_seven(filler, what);
    wait_seven(tested, what);
    wait_seven(follower, what);

    // A data closing packet needs host_rd, so host_rd is only slowed down for it.
    if (setting != 0) begin
      rd_ready_percent = (closing < DATA_SPLITS && length > 1) ? 25 : 0;
      open_gate(1, earlier, what);
    end
    if (setting == 2)
      open_gate(4, filler, what);
    ready_low = rx_ready_low;
    open_gate(2, tested, what);
    open_gate(3, follower, what);
    cycles(40);
    if (rd_ready_percent == 0 && rx_ready_low != ready_low)
      fail($sformatf("%s: net_rx_ready low in %0d cycles with no beat owed to host_rd", what, rx_ready_low - ready_low));
    rd_ready_percent = 100;
    wait_quiet(4000, what);

    if (length == PACKET_BEATS)
      check_good(tested, what);
    else
      check_failed(tested, what);
    if (expected_protocol_errors != protocol_before + (length != PACKET_BEATS))
      fail($sformatf("%s: %0d wrong lengths seen", what, expected_protocol_errors - protocol_before));
    check_good(follower, what);
    if (setting != 0)
      check_good(earlier, what);
    if (setting == 2)
      check_good(filler, what);
  endtask

  // A closing packet of the given length, followed at once by a data packet of another page, its
  // first or its seventh. A handed-off page's address and tag must not be taken from the metadata
  // reads of the packet behind it, and a one-beat data response keeps the metadata port for its tag.
  task automatic closing_then_data_case(int closing, int length, bit first);
    read_page tested;
    read_page next;
    string what;
    what = $sformatf("closing packet of split %0d, %0d beats, then the %s packet of another page", closing, length,
                     first ? "first" : "seventh");
    close_gates();
    tested = gated_read(0, 3, SPLIT_Q, closing, length, 1);
    next = gated_read(1, 2, 5, SPLIT_Q, PACKET_BEATS, 3);
    gate(tested, 3, 5);
    gate(tested, SPLIT_Q, 5);
    gate(next, 0, 0);
    follow(next, 0, tested, closing, 0);
    if (first)
      for (int s = 1; s < SPLITS; s++)
        if (s != 2 && s != 5 && s != SPLIT_Q)
          gate(next, s, 2);
    wait_seven(tested, what);
    if (!first)
      wait_admitted(next, DATA_SPLITS - 2, what);
    gate_open[1] = 1;
    wait_ended(next, 0, what);
    if (ended_at(next, 0) - ended_at(tested, closing) != PACKET_BEATS + (length == 1 && closing < DATA_SPLITS))
      fail($sformatf("%s: %0d cycles from the end of the closing packet to the end of the next one",
                     what, ended_at(next, 0) - ended_at(tested, closing)));
    gate_open[2] = 1;
    gate_open[5] = 1;
    wait_seven(next, what);
    open_gate(3, next, what);
    wait_quiet(4000, what);
    if (length == PACKET_BEATS)
      check_good(tested, what);
    else
      check_failed(tested, what);
    check_good(next, what);
  endtask

  // A page in slot 0 whose two missing splits fail early and whose closing packet, the tenth answer,
  // is 80 beats long. The page fails at beat 15 and its slot is freed while the rest of the packet
  // still arrives, and the next read must take slot 0 and complete, with none of the late beats
  // counted for either page.
  task automatic long_tail_reuse_case(int closing);
    read_page tested;
    read_page next;
    page_data data;
    int waited;
    string what;
    what = $sformatf("slot reused under the tail of an 80-beat closing packet of split %0d", closing);
    close_gates();
    data = preloaded_page(0);
    plan(data, 1, PLAN_FAIL);
    plan(data, 6, PLAN_FAIL);
    plan(data, closing, PLAN_CLOSE);
    net_gate[{data.key, 4'(closing)}] = 1;
    net_length[{data.key, 4'(closing)}] = 80;
    tested = queue_read(data, 0);
    waited = 0;
    while (!(tested.answered_count == SPLITS - 1 && tested.required_missing() == 0 && !(rx_busy && rx_page == tested))
           && waited < 4000) begin
      @(posedge core_clk);
      waited++;
    end
    gate_open[1] = 1;
    waited = 0;
    while (!tested.record_seen && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    cycles(RELEASE_SEEN_MAX + 2);
    next = queue_read(preloaded_page(1), 1);
    wait_commands(next, 400, what);
    if (tested.slot != 0 || next.slot != 0 || !(rx_busy && rx_page == tested))
      fail($sformatf("%s: not reached (slots %0d and %0d, old packet still arriving %b)", what, tested.slot,
                     next.slot, rx_busy && rx_page == tested));
    wait_quiet(4000, what);
    check_failed(tested, what);
    check_good(next, what);
  endtask

  task automatic test_protocol_model();
    page_data page;
    int lengths [7];
    load_entries(0, 2);

    // counterexample of the read protocol model, in four variants
    net_delay_max = 6;
    cancel_effect_percent = 100;
    for (int variant = 0; variant < 4; variant++)
      closing_packet_case(variant[0], variant[1]);
    check_registers();

    // Closing packets good, short or long, parity or data, with each kind of missing pair, taken by
    // hand-off or not. Only a parity or one-beat closing packet can arrive while host_rd is held.
    lengths = '{1, 2, 9, PACKET_BEATS - 1, PACKET_BEATS, PACKET_BEATS + 1, PACKET_BEATS + 4};
    for (int setting = 0; setting < 3; setting++)
      foreach (lengths[i]) begin
        handoff_case(2, 5, SPLIT_P, lengths[i], setting);
        handoff_case(i % DATA_SPLITS, SPLIT_P, SPLIT_Q, lengths[i], setting);
        if (setting != 2 || lengths[i] == 1)
          handoff_case(6, SPLIT_Q, (i + 1) % 6, lengths[i], setting);
      end
    for (int first = 0; first < 2; first++) begin
      closing_then_data_case(SPLIT_P, 2, first[0]);
      closing_then_data_case(SPLIT_P, PACKET_BEATS, first[0]);
      closing_then_data_case(0, 1, first[0]);
    end
    check_registers();

    // slot reuse under collisions
    net_delay_min = 0;
    net_delay_max = 40;
    cancel_effect_percent = 50;
    cp_ready_percent = 30;
    scramble_rx_header = 1;
    for (int i = 0; i < 80; i++) begin
      page = preloaded_page(i % 2);
      case (i % 5)
        0: plan_missing(page, $urandom_range(9, 0), 9 - i % 3);
        1: plan(page, $urandom_range(9, 0), PLAN_HOLD_PACKET);
        2: begin
          plan(page, $urandom_range(4, 0), PLAN_FAIL);
          plan(page, $urandom_range(9, 5), PLAN_FAIL);
          plan(page, 0, PLAN_FAIL);
        end
        3: if (i % 10 == 3)
             void'(queue_read(page, 2 + $urandom_range(13, 0)));
        default: ;
      endcase
      void'(queue_read(page, i % 2));
    end
    wait_quiet(40000, "slot reuse under collisions");
    cp_ready_percent = 100;
    check_registers();

    // Seventy drops of a held page with one data split missing and a long closing packet, which
    // leaves 15 rows, an odd number, in the buffer. Room that a drop failed to give back would add
    // up, and a hand-off on the idle block would then be refused. The pages after them need the
    // whole buffer.
    set_streams(100);
    net_delay_min = 0;
    net_delay_max = 6;
    cancel_effect_percent = 100;
    scramble_rx_header = 0;
    for (int i = 0; i < 70; i++) begin
      void'(gated_read(i % 2, i % DATA_SPLITS, SPLIT_P, SPLIT_Q, PACKET_BEATS + 1, 0));
      wait_quiet(2000, "drops of held pages");
    end
    handoff_expected("after seventy drops");
    load_entries(2, 2);
    contexts_busy_case(1);
    long_tail_reuse_case(SPLIT_P);
    long_tail_reuse_case(2);
    check_registers();

    // a second answer queued behind host_rd while its slot is freed and taken again
    set_streams(100);
    net_delay_min = 0;
    net_delay_max = 6;
    cancel_effect_percent = 100;
    load_entry(5);
    duplicate_reused_slot_case();
    check_registers();
  endtask

  // DISPATCH

  task automatic prepare_test();
    if (test == "table")
      prepare_table();
  endtask

  // Each test runs in an initial block of its own, started by the main block after reset and
  // ended by setting test_done. The simulator then builds one routine per test rather than one for
  // the whole bench, which it compiles much faster. An unknown name fails in the main block.
  bit test_started = 0;
  bit test_done = 0;

  function automatic bit known_test(string name);
    return name inside {"workload", "evict", "read", "failures", "protocol", "core_reset", "ring_reset", "reset_min", "ring", "table", "backpressure", "protocol_model"};
  endfunction

  initial begin
    wait (test_started);
    if (test == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "evict") begin
      test_evict();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "read") begin
      test_read();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "failures") begin
      test_failures();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "protocol") begin
      test_protocol();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "core_reset") begin
      test_core_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "ring_reset") begin
      test_ring_reset();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "reset_min") begin
      test_reset_min();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "ring") begin
      test_ring();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "table") begin
      test_table();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test == "protocol_model") begin
      test_protocol_model();
      test_done = 1;
    end
  end

  task automatic run_test();
    if (!known_test(test)) begin
      fail($sformatf("unknown test %s", test));
      return;
    end
    test_started = 1;
    wait (test_done);
  endtask
