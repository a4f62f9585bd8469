-- Decode read-modify-write pipeline and rebuild path, one rule firing per core_clk cycle.
--
-- Scaling. Two slots carry whole pages, and a third page stands for the pages of the other slots.
-- It arrives complete with two data splits missing, in a cycle without a net_rx beat, and then
-- takes the offer register, the solver's row reads, a context and buffer room like any other page.
-- It is never handed off and never fails, and its rows are taken to hold complete folds. With it
-- both contexts can be busy while a page closes, and an offer can wait behind a hand-off, which two
-- slots alone never reach. A first draft with three whole slots had not finished after eight
-- million states and fifteen minutes, and a third page with one or two data splits missing took
-- 2.5 million states and three minutes.
--
-- The solver has two contexts against the block's four. The rebuild buffer holds six beats, one
-- and a half pages of two missing data splits against the block's two pages in 64 beats, so that
-- the buffer can lack room for a hand-off while a context is free (48 beats held in two of four
-- contexts in the block). The hand-off asks for room for a whole page, as the block asks for 32
-- beats. Four splits with two needed (two data, two parity). The tracker keeps counts of unanswered
-- splits and of admitted splits of each kind, since only the kind of a split matters to the
-- pipeline. It does not bound the responses of one kind, which allows some orders that four real
-- splits would not give. A packet is two beats, bank = beat and one row per bank and slot. A
-- one-beat packet puts its early last on bank 0 like a fifteen-beat one, and the third beat of a
-- long packet wraps onto bank 0 like the seventeenth. Syndrome data is abstract: a row holds how
-- many admitted packets it has folded and whether anything else has reached it since the page took
-- the slot. Rows reach the buffer two cycles after their syndromes, and the verdict on a handed-off
-- page's closing packet takes effect at t + 3 of its deciding beat, as in the block.
--
-- CORE_RESET adds a core reset in any cycle of a hand-off and leaves out the third page. A reset
-- reaches the idle state from anywhere, which voids the liveness property, so the model is checked
-- once without reset and once with it and without liveness.

-- SIZES
const
  SLOTS: 3;
  OTHER: 2;                     -- the page of the other slots
  CONTEXTS: 2;
  DATA: 2;
  PARITY: 2;
  NEED: 2;
  BEATS: 2;
  PAGE: 4;                      -- rebuilt beats of a page with two data splits missing
  BUFFER: 6;                    -- rebuild buffer, beats
  CORE_RESET: false;

type
  SlotId: 0..SLOTS-1;
  BankId: 0..BEATS-1;           -- one row per bank and slot
  BeatIndex: 0..BEATS;          -- saturates at the first beat past the packet
  Length: 1..BEATS+1;
  Count: 0..DATA+PARITY;
  Fill: 0..BUFFER;
  PageBeats: 0..PAGE;
  ContextIndex: 0..CONTEXTS-1;
  ContextCount: 0..CONTEXTS;
  Claim: 0..BUFFER+3*DATA;

  Phase: enum { FREE, OPEN, CLOSED, DONE, FAILED };
  Input: enum { IDLE, NEXT_BEAT, FIRST_BEAT, STATUS, OTHER_PAGE };
  HandoffState: enum { NO_HANDOFF, STREAMING, ENDED, CUT, RELEASING, DROPPING };

  Word: record
    folded: 0..NEED;
    clean: boolean;
  end;

  Slot: record
    phase: Phase;
    outstanding: Count;
    data_admitted: Count;
    parity_admitted: Count;
    handed: boolean;            -- taken by hand-off at its close
    pending: boolean;           -- complete, waiting for the offer register
    taken: array [BankId] of boolean;   -- the row's syndromes have gone to the solver
    rebuild_left: PageBeats;    -- rebuilt beats still owed to host_rd
    completed: boolean;         -- completion record raised
  end;

  -- packet on net_rx and the tracker decision
  Packet: record
    active: boolean;
    slot: SlotId;
    data: boolean;
    length: Length;
    next: BeatIndex;
    admitted: boolean;
    first: boolean;
  end;

  -- write-back stage, or the solver's syndrome input for a page handed off
  WriteBack: record
    valid: boolean;
    bank: BankId;
    slot: SlotId;
    value: Word;
    completes: boolean;
    handoff: boolean;
  end;

  Row: record
    valid: boolean;
    slot: SlotId;
    beats: 0..DATA;
  end;

  Handoff: record
    state: HandoffState;
    slot: SlotId;
  end;

var
  memory: array [SlotId] of array [BankId] of Word;
  tracker: array [SlotId] of Slot;
  net_rx: Packet;
  write_back: WriteBack;
  row_read: Row;                -- granted last cycle, its syndromes arrive in this one
  product: Row;                 -- written into the buffer at the end of this cycle
  solver_slot: SlotId;          -- page with rows still to read, undefined when none
  handoff: Handoff;
  offer: SlotId;                -- rebuild offer register, undefined when empty
  offer_passed: boolean;        -- a hand-off was taken ahead of the offer
  contexts: array [ContextIndex] of SlotId;   -- in take order, head first
  context_count: ContextCount;
  buffer_fill: array [SlotId] of Fill;

-- HELPERS
function admitted_count(s: SlotId): Count;
begin
  return tracker[s].data_admitted + tracker[s].parity_admitted;
end;

function missing_data(s: SlotId): 0..DATA;
begin
  return DATA - tracker[s].data_admitted;
end;

function waiting(s: SlotId): boolean;
begin
  return tracker[s].phase = DONE & tracker[s].pending;
end;

function buffer_total(): 0..SLOTS*BUFFER;
var n: 0..SLOTS*BUFFER;
begin
  n := 0;
  for s: SlotId do
    n := n + buffer_fill[s];
  endfor;
  return n;
end;

-- beats in the buffer and on their way to it
function buffer_claimed(): Claim;
var n: Claim;
begin
  n := buffer_total();
  if row_read.valid then n := n + row_read.beats; endif;
  if product.valid then n := n + product.beats; endif;
  if write_back.valid & write_back.handoff then n := n + missing_data(write_back.slot); endif;
  return n;
end;

function in_context(s: SlotId): boolean;
begin
  for c: ContextIndex do
    if c < context_count then
      if contexts[c] = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function held(s: SlotId): boolean;
begin
  return handoff.state != NO_HANDOFF & handoff.slot = s;
end;

function in_pipeline(s: SlotId): boolean;
begin
  return (row_read.valid & row_read.slot = s) | (product.valid & product.slot = s)
    | (write_back.valid & write_back.slot = s);
end;

procedure make_stale(s: SlotId);
begin
  for k: BankId do
    memory[s][k].folded := 0;
    memory[s][k].clean := false;
  endfor;
end;

procedure fail_page(s: SlotId);
begin
  if tracker[s].phase = OPEN | tracker[s].phase = CLOSED then
    tracker[s].phase := FAILED;
    make_stale(s);
    if held(s) then
      handoff.state := CUT;
    endif;
  endif;
end;

procedure take_context(s: SlotId);
begin
  assert context_count < CONTEXTS "page taken without a free context";
  contexts[context_count] := s;
  context_count := context_count + 1;
  tracker[s].rebuild_left := missing_data(s) * BEATS;
end;

procedure free_context(s: SlotId);
var found: boolean;
begin
  found := false;
  for c: ContextIndex do
    if c < context_count then
      if contexts[c] = s then found := true; endif;
      if found then
        if c + 1 < context_count then
          contexts[c] := contexts[c + 1];
        else
          undefine contexts[c];
        endif;
      endif;
    endif;
  endfor;
  assert found "context freed twice";
  context_count := context_count - 1;
end;

procedure clear_row(var row: Row);
begin
  row.valid := false;
  undefine row.slot;
  undefine row.beats;
end;

procedure clear_packet();
begin
  net_rx.active := false;
  undefine net_rx.slot;
  undefine net_rx.data;
  undefine net_rx.length;
  undefine net_rx.next;
  undefine net_rx.admitted;
  undefine net_rx.first;
end;

procedure clear_write_back();
begin
  write_back.valid := false;
  undefine write_back.bank;
  undefine write_back.slot;
  undefine write_back.value;
  undefine write_back.completes;
  undefine write_back.handoff;
end;

procedure open_slot(s: SlotId);
begin
  tracker[s].outstanding := DATA + PARITY;
  tracker[s].data_admitted := 0;
  tracker[s].parity_admitted := 0;
  tracker[s].handed := false;
  tracker[s].pending := false;
  for k: BankId do tracker[s].taken[k] := false; endfor;
  tracker[s].rebuild_left := 0;
  tracker[s].completed := false;
end;

procedure clear_slot(s: SlotId);
begin
  tracker[s].phase := FREE;
  undefine tracker[s].outstanding;
  undefine tracker[s].data_admitted;
  undefine tracker[s].parity_admitted;
  undefine tracker[s].handed;
  undefine tracker[s].pending;
  undefine tracker[s].taken;
  undefine tracker[s].rebuild_left;
  undefine tracker[s].completed;
  buffer_fill[s] := 0;
end;

procedure clear_all();
begin
  for s: SlotId do
    make_stale(s);
    clear_slot(s);
  endfor;
  clear_packet();
  clear_write_back();
  clear_row(row_read);
  clear_row(product);
  undefine solver_slot;
  handoff.state := NO_HANDOFF;
  undefine handoff.slot;
  undefine offer;
  offer_passed := false;
  undefine contexts;
  context_count := 0;
end;

-- A completed page with a data split missing goes to the offer register from its last
-- write-back, or waits for the engine while the register is full.
procedure offer_page(s: SlotId; load: boolean);
begin
  if load then
    offer := s;
  else
    tracker[s].pending := true;
  endif;
end;

-- ONE CYCLE
procedure cycle(input: Input; s: SlotId; data: boolean; length: Length; host_ready: boolean);
var used: array [BankId] of boolean;
var beat: BeatIndex;
var last: boolean;
var bank: BankId;
var pass_through: boolean;
var pass_slot: SlotId;
var next_write: WriteBack;
var next_row: Row;
var next_product: Row;
var offer_free: boolean;
var offer_before: boolean;
var idle_before: boolean;
var context_free: boolean;
var claimed: Claim;
var handoff_taken: boolean;
var picked: boolean;
var head: SlotId;
begin
  for k: BankId do used[k] := false; endfor;
  next_write.valid := false;
  clear_row(next_row);
  clear_row(next_product);
  pass_through := false;
  handoff_taken := false;

  -- registered state behind the solver's readies and the hand-off offer
  offer_free := isundefined(offer);
  offer_before := !offer_free;
  idle_before := isundefined(solver_slot) & handoff.state = NO_HANDOFF;
  context_free := context_count < CONTEXTS;
  claimed := buffer_claimed();

  -- verdict on the closing packet of a page handed off, applied at t + 3 of its deciding beat
  switch handoff.state
    case DROPPING:
      -- held beats dropped, with the row of beat 15 of a long packet still in the product stage
      buffer_fill[handoff.slot] := 0;
      if product.valid & product.slot = handoff.slot then clear_row(product); endif;
      free_context(handoff.slot);
      handoff.state := NO_HANDOFF;
      undefine handoff.slot;
    case RELEASING:
      handoff.state := NO_HANDOFF;
      undefine handoff.slot;
    case ENDED:
      handoff.state := RELEASING;
    case CUT:
      handoff.state := DROPPING;
  endswitch;

  -- write-back issued last cycle, or the folded word of a page handed off
  if write_back.valid then
    if write_back.handoff then
      assert tracker[write_back.slot].handed "write-back skipped for a page not handed off";
      assert write_back.value.folded = NEED & write_back.value.clean
        "hand-off row from incomplete syndromes";
      next_product.valid := true;
      next_product.slot := write_back.slot;
      next_product.beats := missing_data(write_back.slot);
    else
      used[write_back.bank] := true;
      if tracker[write_back.slot].phase = FAILED | tracker[write_back.slot].phase = FREE then
        make_stale(write_back.slot);
      else
        assert !tracker[write_back.slot].handed "page handed off writes back";
        memory[write_back.slot][write_back.bank] := write_back.value;
      endif;
      if write_back.completes & tracker[write_back.slot].phase = CLOSED then
        assert !tracker[write_back.slot].handed "page handed off completes at a write-back";
        for k: BankId do
          assert memory[write_back.slot][k].folded = NEED & memory[write_back.slot][k].clean
            "page completes on a wrong fold";
        endfor;
        tracker[write_back.slot].phase := DONE;
        if missing_data(write_back.slot) > 0 then
          offer_page(write_back.slot, offer_free);
          offer_free := false;
        endif;
      endif;
    endif;
  endif;

  -- the other slots' page arrives complete, its last write-back on bank 1
  if input = OTHER_PAGE then
    open_slot(OTHER);
    tracker[OTHER].phase := DONE;
    tracker[OTHER].outstanding := 0;
    tracker[OTHER].parity_admitted := NEED;
    used[1] := true;
    offer_page(OTHER, offer_free);
    offer_free := false;
  endif;

  -- syndromes of a row read last cycle
  if row_read.valid then
    assert !next_product.valid "hand-off row and read row meet at the syndrome register";
    next_product := row_read;
    clear_row(row_read);
  endif;

  -- net_rx beat
  if input = STATUS & host_ready then
    tracker[s].outstanding := tracker[s].outstanding - 1;
    if tracker[s].phase = OPEN & admitted_count(s) + tracker[s].outstanding < NEED then
      fail_page(s);
    endif;
  endif;

  if input = FIRST_BEAT & host_ready then
    tracker[s].outstanding := tracker[s].outstanding - 1;
    net_rx.active := true;
    net_rx.slot := s;
    net_rx.data := data;
    net_rx.length := length;
    net_rx.next := 0;
    net_rx.first := false;
    net_rx.admitted := tracker[s].phase = OPEN & admitted_count(s) < NEED;
    if net_rx.admitted then
      net_rx.first := admitted_count(s) = 0;
      if data then
        tracker[s].data_admitted := tracker[s].data_admitted + 1;
      else
        tracker[s].parity_admitted := tracker[s].parity_admitted + 1;
      endif;
      if admitted_count(s) = NEED then
        tracker[s].phase := CLOSED;

        -- hand-off offer of the closing packet's page
        if missing_data(s) > 0 & idle_before then
          cover "hand-off refused for want of a context" CORE_RESET | !context_free;
          cover "hand-off refused for want of room" context_free & claimed + PAGE > BUFFER;
        endif;
        if missing_data(s) > 0 & idle_before & context_free & claimed + PAGE <= BUFFER
           & !(offer_before & offer_passed) then
          cover "hand-off taken with a read row still on its way" next_product.valid | product.valid;
          cover "hand-off taken ahead of an offer" CORE_RESET | offer_before;
          handoff_taken := true;
          tracker[s].handed := true;
          take_context(s);
          handoff.state := STREAMING;
          handoff.slot := s;
          if offer_before then offer_passed := true; endif;
        endif;
      endif;
    endif;
    if tracker[s].phase = OPEN & admitted_count(s) + tracker[s].outstanding < NEED then
      fail_page(s);
    endif;
  endif;

  if (input = FIRST_BEAT | input = NEXT_BEAT) & host_ready then
    beat := net_rx.next;
    last := beat + 1 = net_rx.length;
    if net_rx.admitted & beat < BEATS then
      bank := beat;
      pass_through := net_rx.data;
      pass_slot := net_rx.slot;
      if !net_rx.first then
        -- read now, write back next cycle
        assert !used[bank] "bank used twice in a cycle";
        assert !(write_back.valid & write_back.slot = net_rx.slot & write_back.bank = bank)
          "row read while its write-back is pending";
        used[bank] := true;
        next_write.value.folded := memory[net_rx.slot][bank].folded + 1;
        next_write.value.clean := memory[net_rx.slot][bank].clean;
      else
        next_write.value.folded := 1;
        next_write.value.clean := true;
      endif;
      next_write.valid := true;
      next_write.bank := bank;
      next_write.slot := net_rx.slot;
      next_write.completes := false;
      next_write.handoff := held(net_rx.slot);

      if last & beat < BEATS - 1 then
        -- early last: the page fails and this beat has no bank access
        next_write.valid := false;
        fail_page(net_rx.slot);
      elsif beat = BEATS - 1 & !last then
        -- long packet: the page fails and later beats have no bank access
        fail_page(net_rx.slot);
        net_rx.admitted := false;
      elsif last then
        next_write.completes := true;
        if held(net_rx.slot) then
          tracker[net_rx.slot].phase := DONE;
          handoff.state := ENDED;
        endif;
      endif;

      if next_write.valid & next_write.handoff then
        assert !tracker[net_rx.slot].taken[bank] "row rebuilt twice";
        tracker[net_rx.slot].taken[bank] := true;
      endif;
    endif;

    if last then
      clear_packet();
    else
      net_rx.next := beat + 1;
    endif;
  endif;

  -- engine loads the lowest-numbered waiting page into the empty offer register
  if offer_free then
    for t: SlotId do
      if offer_free & waiting(t) then
        tracker[t].pending := false;
        offer := t;
        offer_free := false;
      endif;
    endfor;
  endif;

  -- solver takes the offer, unless a hand-off took the solver in this cycle
  if offer_before & idle_before & context_free & !handoff_taken then
    solver_slot := offer;
    take_context(offer);
    undefine offer;
    offer_passed := false;
  elsif !isundefined(solver_slot) then
    -- one row read a cycle, in a free bank cycle and with room for the row's beats
    picked := false;
    if claimed + missing_data(solver_slot) <= BUFFER then
      for k: BankId do
        if !picked & !used[k] & !tracker[solver_slot].taken[k] then
          picked := true;
          used[k] := true;
          if solver_slot != OTHER then
            assert memory[solver_slot][k].folded = NEED & memory[solver_slot][k].clean
              "solver reads a wrong fold";
          endif;
          assert !(write_back.valid & write_back.slot = solver_slot & write_back.bank = k)
            "solver reads a row whose write-back is pending";
          tracker[solver_slot].taken[k] := true;
          next_row.valid := true;
          next_row.slot := solver_slot;
          next_row.beats := missing_data(solver_slot);
        endif;
      endfor;
    endif;
    if forall k: BankId do tracker[solver_slot].taken[k] endforall then
      undefine solver_slot;
    endif;
  endif;

  -- host_rd: pass-through first, rebuilt beats of the head context in the cycles it leaves
  if pass_through then
    assert !tracker[pass_slot].completed "host_rd beat after the completion";
  elsif host_ready & context_count > 0 then
    head := contexts[0];
    if !held(head) & buffer_fill[head] > 0 then
      assert tracker[head].phase = DONE "rebuilt beat of a page that is not complete";
      assert !tracker[head].completed "host_rd beat after the completion";
      assert tracker[head].rebuild_left > 0 "rebuilt beat nobody owes";
      buffer_fill[head] := buffer_fill[head] - 1;
      tracker[head].rebuild_left := tracker[head].rebuild_left - 1;
      if tracker[head].rebuild_left = 0 then
        -- the record goes with the page's last rebuilt beat
        assert forall k: BankId do tracker[head].taken[k] endforall "record before every row was rebuilt";
        assert buffer_fill[head] = 0 & !in_pipeline(head) "record with rebuilt beats still to come";
        tracker[head].completed := true;
        free_context(head);
      endif;
    endif;
  endif;

  -- rows written into the buffer at the end of the cycle
  if product.valid then
    assert in_context(product.slot) "rebuilt beats of a page without a context";
    assert !exists t: SlotId do t != product.slot & held(t) & buffer_fill[t] > 0 endexists
      "rebuilt beats written behind a held page";
    buffer_fill[product.slot] := buffer_fill[product.slot] + product.beats;
    assert buffer_total() <= BUFFER "rebuild buffer overflow";
  endif;

  -- records of pages with nothing to rebuild, and of failed pages once their admitted beats are in
  for t: SlotId do
    if (tracker[t].phase = DONE & missing_data(t) = 0
        | tracker[t].phase = FAILED & !(net_rx.active & net_rx.slot = t & net_rx.admitted)) then
      tracker[t].completed := true;
    endif;
  endfor;

  product := next_product;
  row_read := next_row;
  if next_write.valid then
    write_back := next_write;
  else
    clear_write_back();
  endif;
end;

-- START
startstate
begin
  clear_all();
end;

-- HOST AND NETWORK BETWEEN CYCLES
-- host_rq takes the lowest-numbered free slot.
ruleset s: SlotId do
  rule "host_rq allocates slot"
    s != OTHER & tracker[s].phase = FREE
    & !exists t: SlotId do t < s & tracker[t].phase = FREE endexists
  ==>
  begin
    cover "slot reused while its old page's long packet goes on"
      net_rx.active & net_rx.slot = s & !net_rx.admitted;
    open_slot(s);
    tracker[s].phase := OPEN;
  end;

  -- The slot is freed three or more cycles after its completion is accepted, by which time the
  -- drop of a failed hand-off and its last write-back are over.
  rule "slot freed"
    (tracker[s].phase = DONE | tracker[s].phase = FAILED)
    & tracker[s].completed
    & tracker[s].outstanding = 0
    & !(net_rx.active & net_rx.slot = s & net_rx.admitted)
    & !held(s) & !in_pipeline(s)
  ==>
  begin
    assert !in_context(s) & buffer_fill[s] = 0 "slot freed with rebuilt beats in the solver";
    assert !tracker[s].pending & (isundefined(offer) | offer != s)
      & (isundefined(solver_slot) | solver_slot != s) "slot freed while offered to the solver";
    clear_slot(s);
    make_stale(s);
  end;
endruleset;

-- CORE RESET
-- Every unit starts again, and the network drops its reads. The syndrome rows keep their
-- contents, the skipped folds of a handed-off page included, and no later page may use them.
rule "core reset during a hand-off"
  CORE_RESET & handoff.state != NO_HANDOFF
==>
var rows: array [SlotId] of array [BankId] of Word;
begin
  rows := memory;
  clear_all();
  for s: SlotId do
    for k: BankId do
      memory[s][k].folded := rows[s][k].folded;
    endfor;
  endfor;
end;

-- CLOCK
-- One rule is one cycle: the network offers a beat or not, and host_rd is ready or not.
ruleset host_ready: boolean do
  rule "idle cycle"
    true
  ==>
  begin
    cycle(IDLE, 0, true, 1, host_ready);
  end;

  rule "next beat"
    net_rx.active
  ==>
  begin
    cycle(NEXT_BEAT, 0, true, 1, host_ready);
  end;

  rule "other slots' page complete"
    !CORE_RESET & tracker[OTHER].phase = FREE & !write_back.valid & !net_rx.active
  ==>
  begin
    cycle(OTHER_PAGE, OTHER, true, 1, host_ready);
  end;

  ruleset s: SlotId; data: boolean; length: Length do
    rule "first beat"
      s != OTHER & !net_rx.active & tracker[s].phase != FREE & tracker[s].outstanding > 0
    ==>
    begin
      cycle(FIRST_BEAT, s, data, length, host_ready);
    end;
  endruleset;

  ruleset s: SlotId do
    rule "status"
      s != OTHER & !net_rx.active & tracker[s].phase != FREE & tracker[s].outstanding > 0
    ==>
    begin
      cycle(STATUS, s, true, 1, host_ready);
    end;
  endruleset;
endruleset;

-- PROPERTIES
invariant "at most NEED admitted"
  forall s: SlotId do
    tracker[s].phase != FREE -> admitted_count(s) <= NEED
  endforall;

invariant "buffer within its size"
  buffer_claimed() <= BUFFER;

invariant "a held page is the newest in the buffer"
  handoff.state != NO_HANDOFF -> context_count > 0 & contexts[context_count - 1] = handoff.slot;

invariant "a page handed off is never offered"
  forall s: SlotId do
    tracker[s].phase != FREE -> (tracker[s].handed
      -> !tracker[s].pending & (isundefined(offer) | offer != s) & (isundefined(solver_slot) | solver_slot != s))
  endforall;

liveness "every page ends and every slot is freed"
  CORE_RESET
  | forall s: SlotId do tracker[s].phase = FREE endforall
    & !net_rx.active & !write_back.valid & !row_read.valid & !product.valid
    & context_count = 0 & handoff.state = NO_HANDOFF & isundefined(offer);

cover "two data splits rebuilt"
  exists s: SlotId do tracker[s].phase = DONE & buffer_fill[s] = PAGE endexists;

cover "page rebuilt by hand-off"
  handoff.state = RELEASING;

cover "hand-off dropped with beats held"
  handoff.state = DROPPING & buffer_fill[handoff.slot] > 0;

cover "closing packet not handed off with both contexts busy"
  CORE_RESET
  | context_count = CONTEXTS & net_rx.active & net_rx.admitted
    & tracker[net_rx.slot].phase = CLOSED & !tracker[net_rx.slot].handed & missing_data(net_rx.slot) > 0;

cover "offer waits behind a hand-off"
  CORE_RESET | offer_passed & handoff.state = STREAMING;

cover "held beats in the buffer, where a core reset may come"
  handoff.state = STREAMING & buffer_fill[handoff.slot] > 0;
