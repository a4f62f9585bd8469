// Slot tracker of the read path: slot state, admission, commands and completion records.
module slot_tracker
  import ece_pkg::*;
(
  input  logic          core_clk,
  input  logic          scan_en,
  input  logic          core_reset_n,

  input  logic          rq_valid,
  output logic          rq_ready,
  input  logic [63:0]   rq_addr,
  input  logic [39:0]   rq_key,
  input  logic [3:0]    rq_place,
  input  logic [15:0]   rq_tag,
  output logic [5:0]    rq_credit,

  input  logic          rx_valid,
  input  logic          rx_ready,
  input  logic [4:0]    rx_slot,
  input  logic [3:0]    rx_split,
  input  logic [1:0]    rx_status,
  input  logic          rx_last,
  output logic          rx_hold,
  input  logic          rx_first_waiting,  // net_port holds a first beat that is not yet judged

  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic          cmd_cancel,
  output logic [7:0]    cmd_node,
  output logic [39:0]   cmd_key,
  output logic [3:0]    cmd_split,
  output logic [4:0]    cmd_slot,

  output logic          rcp_valid,
  input  logic          rcp_ready,
  output logic [15:0]   rcp_tag,
  output logic          rcp_error,
  input  logic          rcp_sent,

  input  logic [1279:0] table_node,
  input  logic [15:0]   table_valid,

  output logic          rx_protocol_error,
  output logic          rx_stray,

  output logic          access_valid,
  output logic          access_fold,
  output logic          access_bank,
  output logic [7:0]    access_row,
  output logic [3:0]    access_split,
  output logic          access_handoff,    // the beat's folded word goes to the solver, not back

  output logic          return_pending,
  output logic          return_beat,
  output logic          return_record,
  output logic [4:0]    return_slot,
  output logic [63:0]   return_addr,
  output logic [15:0]   return_tag,

  output logic          rebuild_valid,
  input  logic          rebuild_ready,
  output logic [4:0]    rebuild_slot,
  output logic [2:0]    rebuild_first,
  output logic [3:0]    rebuild_second,
  output logic [63:0]   rebuild_addr,
  output logic [15:0]   rebuild_tag,

  output logic          handoff_valid,
  input  logic          handoff_ready,
  output logic [4:0]    handoff_slot,
  output logic [2:0]    handoff_first,
  output logic [3:0]    handoff_second,
  output logic          handoff_row,
  output logic [3:0]    handoff_beat,
  output logic [63:0]   handoff_addr,
  output logic          handoff_close,
  output logic          handoff_good,

  input  logic          record_valid,
  input  logic [4:0]    record_slot
);

  typedef enum logic [2:0] {
    IDLE,
    ALLOCATE,
    READ_ADDRESS,
    READ_INFO,
    WAIT_INFO,
    CANCEL,
    OFFER_REBUILD,
    OFFER_RECORD
  } engine_state_t;

  typedef enum logic [1:0] {
    JOB_CANCEL,
    JOB_REBUILD,
    JOB_RECORD
  } job_t;

  logic gated_clk;
  logic gate_enable;

  // SLOT STATE
  logic [SLOTS-1:0]  allocated;
  logic [SLOTS-1:0]  closed;              // eight splits admitted
  logic [SLOTS-1:0]  failed;
  logic [SLOTS-1:0]  cancel_pending;
  logic [SLOTS-1:0]  rebuild_pending;
  logic [SLOTS-1:0]  record_pending;
  logic [SLOTS-1:0]  record_done;
  logic [SLOTS-1:0]  release_due;
  logic [1:0]        release_settle;      // gated edges still owed to the slot choice and credit
  logic [SPLITS-1:0] answered [SLOTS];
  logic [SPLITS-1:0] admitted [SLOTS];
  logic [3:0]        admitted_count [SLOTS];
  logic [1:0]        lost_count [SLOTS];  // statuses while open

  // CURRENT PACKET
  logic        in_packet;
  logic [4:0]  packet_beat;               // index of the next beat, stops at 16
  logic [4:0]  packet_slot;
  logic [3:0]  packet_split;
  logic        packet_admitted;
  logic        packet_first;              // first admitted packet of its page
  logic        packet_closing;            // eighth admitted packet of its page
  logic        packet_all_data;           // no data split of the page is missing
  logic        packet_handoff;            // the page of this closing packet is with the solver
  logic [63:0] packet_addr;
  logic [15:0] packet_tag;

  // PIPELINE
  logic        s1_pass;
  logic        s1_record;
  logic        s1_rebuild;
  logic [4:0]  s1_slot;
  logic [2:0]  s1_split;
  logic [3:0]  s1_beat;
  logic        s2_pass;
  logic        s2_record;
  logic        s2_rebuild;
  logic [2:0]  s2_first;
  logic [3:0]  s2_second;
  logic [4:0]  s2_slot;
  logic [2:0]  s2_split;
  logic [3:0]  s2_beat;
  logic        s1_handoff_body;
  logic        s1_handoff_close;
  logic        s1_handoff_good;

  // METADATA PORT
  logic        meta_read_enable;
  logic [5:0]  meta_read_address;
  logic [63:0] meta_read_data;
  logic        meta_write_enable;
  logic [5:0]  meta_write_address;
  logic [63:0] meta_write_data;
  logic        packet_read;
  logic        tag_read;
  logic        address_load;
  logic        tag_load;
  logic        engine_read;
  logic        engine_address_load;

  // ENGINE
  engine_state_t state;
  job_t          job;
  logic [4:0]    engine_slot;
  logic [63:0]   engine_addr;
  logic [59:0]   engine_info;             // {key, place, tag}
  logic [3:0]    command_split;
  logic [SPLITS-1:0] cancel_left;
  logic [SPLITS-1:0] engine_answered;    // answered splits of engine_slot, kept current
  logic          info_write;
  logic          record_invalid;
  logic [2:0]    missing_first;
  logic [3:0]    missing_second;
  logic          rq_ready_next;
  logic          rq_open;                // the engine can take a request
  logic [3:0]    free_part [4];          // free slots of each group of eight
  logic          allocated_last;          // an allocation at the last edge
  logic [5:0]    free_sum;
  logic          taken;
  logic [1:0]    sent_count;              // records taken on rcp, not yet on host_cp
  logic [4:0]    sent_slot [2];
  logic          sent_invalid [2];
  logic          sent_head;
  logic          offer_free;
  logic          direct_load;
  logic          engine_load;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  assign gate_enable = !core_reset_n
                    || rx_valid
                    || rq_valid
                    || (state != IDLE)
                    || (rq_open != rq_ready_next)
                    || cmd_valid
                    || s1_pass || s1_record || s1_rebuild || access_valid
                    || s2_pass || s2_record || s2_rebuild
                    || handoff_valid || s1_handoff_body || s1_handoff_close || handoff_row || handoff_close
                    || tag_read || address_load || tag_load || engine_address_load
                    || rx_stray || rx_protocol_error || rx_hold
                    || record_valid
                    || rebuild_valid
                    || (sent_count != 2'd0)
                    || (cancel_pending != '0)
                    || (rebuild_pending != '0)
                    || (record_pending != '0)
                    || (release_due != '0)
                    || (release_settle != 2'd0);

  // HEADER
  // A first beat is judged against the state of its own slot. Every slot works out its own
  // answer, so the slot number only selects at the end. The later beats of a packet need only
  // what was decided at its first beat, because packets never interleave.
  logic             rx_accept;
  logic             first_beat;
  logic             split_valid;
  logic             status_beat;
  logic [SPLITS-1:0] split_select;        // rx_split, one-hot, none above 9
  logic [SLOTS-1:0] slot_select;          // rx_slot, one-hot
  logic [SLOTS-1:0] header_hit;
  logic [SLOTS-1:0] slot_answer;
  logic [SLOTS-1:0] slot_take;            // a packet on an open page, its beats go on
  logic [SLOTS-1:0] slot_admit;
  logic [SLOTS-1:0] slot_close;
  logic [SLOTS-1:0] slot_lose;
  logic [SLOTS-1:0] slot_fail;
  logic [SLOTS-1:0] slot_empty;           // no split admitted yet
  logic             header_take;
  logic             header_admit;
  logic             header_fail;
  logic             header_empty;
  logic [SPLITS-1:0] header_admitted;     // the slot's admitted splits with this one
  logic             header_all_data;

  assign rx_accept = rx_valid && rx_ready;
  assign first_beat = !in_packet;
  assign split_valid = rx_split <= SPLIT_Q;
  assign status_beat = rx_status != STATUS_DATA;
  assign split_select = SPLITS'(16'd1 << rx_split);
  assign slot_select = 32'd1 << rx_slot;

  // A one-beat packet is short: its beat goes to host_rd without a bank access, and it fails the
  // page instead of counting as an admission.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic open;
      logic lost_full;
      open = !closed[slot] && !failed[slot];
      lost_full = lost_count[slot] == 2'd2;
      header_hit[slot] = rx_accept && first_beat && slot_select[slot];
      slot_answer[slot] = header_hit[slot] && allocated[slot] && split_valid && ((answered[slot] & split_select) == '0);
      slot_lose[slot] = slot_answer[slot] && open && status_beat && !lost_full;
      slot_fail[slot] = slot_answer[slot] && open && (status_beat ? lost_full : rx_last);
      slot_take[slot] = slot_answer[slot] && open && !status_beat;
      slot_admit[slot] = slot_take[slot] && !rx_last;
      slot_close[slot] = slot_admit[slot] && (admitted_count[slot] == 4'd7);
      slot_empty[slot] = header_hit[slot] && (admitted_count[slot] == 4'd0);
    end
  end

  assign header_take = slot_take != '0;
  assign header_admit = slot_admit != '0;
  assign header_fail = slot_fail != '0;
  assign header_empty = slot_empty != '0;
  assign header_admitted = admitted[rx_slot] | split_select;
  assign header_all_data = header_admitted[DATA_SPLITS-1:0] == 8'hff;

  // BODY
  logic beyond;                           // beat 16 or later of a long packet
  logic body_access;
  logic body_early_last;
  logic body_long;
  logic body_fail;
  logic complete;
  logic length_error;

  assign beyond = packet_beat[4];
  assign body_access = packet_admitted && !beyond;
  assign body_early_last = rx_last && !beyond && (packet_beat != 5'd15);
  assign body_long = !rx_last && (packet_beat == 5'd15);
  assign body_fail = body_access && (body_early_last || body_long);
  assign complete = body_access && packet_closing && (packet_beat == 5'd15) && rx_last;
  assign length_error = first_beat ? (!status_beat && rx_last) : (body_early_last || body_long);

  // PACKET CONTEXT
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      in_packet <= 1'b0;
    end else if (rx_accept) begin
      in_packet <= first_beat ? (!status_beat && !rx_last) : !rx_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rx_accept) begin
      if (first_beat) begin
        packet_beat <= 5'd1;
        packet_slot <= rx_slot;
        packet_split <= rx_split;
        packet_admitted <= header_admit;
        packet_first <= header_empty;
        packet_closing <= slot_close != '0;
        packet_all_data <= header_all_data;
      end else if (!beyond) begin
        packet_beat <= packet_beat + 5'd1;
      end
    end
  end

  // COUNTER PULSES
  // A one-beat packet needs its tag read in the next cycle, so net_rx takes no beat then, which
  // could start a packet and claim the metadata port.
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      rx_stray <= 1'b0;
      rx_protocol_error <= 1'b0;
      rx_hold <= 1'b0;
    end else begin
      rx_stray <= rx_accept && first_beat && (slot_answer == '0);
      rx_protocol_error <= rx_accept && length_error;
      rx_hold <= rx_accept && first_beat && !status_beat && rx_last;
    end
  end

  // HAND-OFF
  // The page of a closing packet is offered in the packet's S1, when beat 0 reads its row. Once the
  // solver has taken it, every beat of the packet skips its write-back and the page is never offered
  // from the rebuild path.
  logic handoff_take;
  logic handoff_now;

  assign handoff_take = handoff_valid && handoff_ready;
  assign handoff_now = packet_handoff || handoff_take;
  assign access_handoff = handoff_take || s1_handoff_body;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      packet_handoff <= 1'b0;
    end else if (rx_accept && first_beat) begin
      packet_handoff <= 1'b0;
    end else if (handoff_take) begin
      packet_handoff <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    handoff_first <= lowest_clear_data(header_admitted[DATA_SPLITS-1:0]);
    handoff_second <= highest_clear(header_admitted);
  end

  // S1 AND S2
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      access_valid <= 1'b0;
      s1_pass <= 1'b0;
      s1_record <= 1'b0;
      s1_rebuild <= 1'b0;
      s2_pass <= 1'b0;
      s2_record <= 1'b0;
      s2_rebuild <= 1'b0;
      handoff_valid <= 1'b0;
      s1_handoff_body <= 1'b0;
      s1_handoff_close <= 1'b0;
      handoff_row <= 1'b0;
      handoff_close <= 1'b0;
    end else begin
      access_valid <= rx_accept && (first_beat ? header_admit : (body_access && !body_early_last));
      s1_pass <= rx_accept && (first_beat ? (header_take && !rx_split[3]) : (body_access && !packet_split[3]));
      s1_record <= rx_accept && (first_beat ? header_fail : (body_fail || (complete && packet_all_data)));
      s1_rebuild <= rx_accept && !first_beat && complete && !packet_all_data && !handoff_now;
      s2_pass <= s1_pass;
      s2_record <= s1_record;
      s2_rebuild <= s1_rebuild;
      handoff_valid <= rx_accept && first_beat && (slot_close != '0) && !header_all_data;
      s1_handoff_body <= rx_accept && !first_beat && body_access && handoff_now;
      s1_handoff_close <= rx_accept && !first_beat && handoff_now && (complete || body_fail);
      handoff_row <= access_valid && access_handoff;
      handoff_close <= s1_handoff_close;
    end
  end

  always_ff @(posedge gated_clk) begin
    s1_handoff_good <= complete;
    handoff_good <= s1_handoff_good;
  end

  always_ff @(posedge gated_clk) begin
    access_fold <= first_beat ? !header_empty : !packet_first;
    access_bank <= first_beat ? 1'b0 : packet_beat[0];
    access_row <= first_beat ? {rx_slot, 3'd0} : {packet_slot, packet_beat[3:1]};
    access_split <= first_beat ? rx_split : packet_split;
    s1_slot <= first_beat ? rx_slot : packet_slot;
    s1_split <= first_beat ? rx_split[2:0] : packet_split[2:0];
    s1_beat <= first_beat ? 4'd0 : packet_beat[3:0];
    s2_first <= lowest_clear_data(admitted[s1_slot][DATA_SPLITS-1:0]);
    s2_second <= highest_clear(admitted[s1_slot]);
    s2_slot <= s1_slot;
    s2_split <= s1_split;
    s2_beat <= s1_beat;
  end

  assign return_pending = s1_pass || s1_record;
  assign return_beat = s2_pass;
  assign return_record = s2_record;
  assign return_slot = s2_slot;
  assign return_addr = add_page_offset(packet_addr, {s2_split, s2_beat, 5'd0});
  assign return_tag = tag_load ? meta_read_data[15:0] : packet_tag;
  assign handoff_slot = s1_slot;
  assign handoff_beat = s2_beat;
  assign handoff_addr = packet_addr;

  // SLOT UPDATES
  logic        allocate;
  logic        allocate_valid;
  logic [4:0]  free_slot;                 // lowest free slot, chosen a cycle ahead
  logic [SLOTS-1:0] free_select;          // the same, one-hot
  logic        any_free;
  logic        job_start;
  logic [4:0]  job_slot;
  logic [SLOTS-1:0] job_select;           // the same, one-hot
  logic        job_any;
  job_t        job_next;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_due[slot] = allocated[slot] && (answered[slot] == '1) && record_done[slot];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (allocate && free_select[slot]) begin
        closed[slot] <= 1'b0;
        failed[slot] <= 1'b0;
        answered[slot] <= '0;
        admitted[slot] <= '0;
        admitted_count[slot] <= 4'd0;
        lost_count[slot] <= 2'd0;
        record_done[slot] <= 1'b0;
      end else if (slot_answer[slot]) begin
        answered[slot] <= answered[slot] | split_select;
        if (slot_admit[slot]) begin
          admitted[slot] <= admitted[slot] | split_select;
          admitted_count[slot] <= admitted_count[slot] + 4'd1;
        end
        if (slot_close[slot]) begin
          closed[slot] <= 1'b1;
        end
        if (slot_lose[slot]) begin
          lost_count[slot] <= lost_count[slot] + 2'd1;
        end
        if (slot_fail[slot]) begin
          failed[slot] <= 1'b1;
        end
      end else if (rx_accept && !first_beat && body_fail && (packet_slot == slot[4:0])) begin
        failed[slot] <= 1'b1;
      end
      if (rcp_sent && !sent_invalid[sent_head] && (sent_slot[sent_head] == slot[4:0])) begin
        record_done[slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      allocated <= '0;
      cancel_pending <= '0;
      rebuild_pending <= '0;
      record_pending <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (allocate_valid && free_select[slot]) begin
          allocated[slot] <= 1'b1;
        end else if (release_due[slot]) begin
          allocated[slot] <= 1'b0;
        end
        if (slot_close[slot] || slot_fail[slot]) begin
          cancel_pending[slot] <= 1'b1;
        end else if (rx_accept && !first_beat && body_fail && !packet_closing && (packet_slot == slot[4:0])) begin
          cancel_pending[slot] <= 1'b1;
        end else if (job_start && job_next == JOB_CANCEL && job_select[slot]) begin
          cancel_pending[slot] <= 1'b0;
        end
        if (s2_rebuild && !offer_free && (s2_slot == slot[4:0])) begin
          rebuild_pending[slot] <= 1'b1;
        end else if ((state == OFFER_REBUILD) && !engine_load && (engine_slot == slot[4:0])) begin
          rebuild_pending[slot] <= 1'b1;
        end else if (job_start && job_next == JOB_REBUILD && job_select[slot]) begin
          rebuild_pending[slot] <= 1'b0;
        end
        if (record_valid && (record_slot == slot[4:0])) begin
          record_pending[slot] <= 1'b1;
        end else if (job_start && job_next == JOB_RECORD && job_select[slot]) begin
          record_pending[slot] <= 1'b0;
        end
      end
    end
  end

  // METADATA
  sram_meta u_sram_meta (
    .clk           (gated_clk),
    .scan_en       (scan_en),
    .read_enable   (meta_read_enable),
    .read_address  (meta_read_address),
    .read_data     (meta_read_data),
    .write_enable  (meta_write_enable),
    .write_address (meta_write_address),
    .write_data    (meta_write_data)
  );

  // Packet headers own the read port in the cycle of a first beat and the cycle after it.
  assign packet_read = rx_accept && first_beat && !status_beat;
  assign engine_read = ((state == READ_ADDRESS) || (state == READ_INFO)) && !packet_read && !tag_read;
  assign meta_read_enable = packet_read || tag_read || engine_read;

  always_comb begin
    if (packet_read) begin
      meta_read_address = {rx_slot, 1'b0};
    end else if (tag_read) begin
      meta_read_address = {packet_slot, 1'b1};
    end else begin
      meta_read_address = {engine_slot, state == READ_INFO};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      tag_read <= 1'b0;
      address_load <= 1'b0;
      tag_load <= 1'b0;
      engine_address_load <= 1'b0;
    end else begin
      tag_read <= packet_read;
      address_load <= packet_read;
      tag_load <= tag_read;
      engine_address_load <= engine_read && (state == READ_ADDRESS);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (address_load) begin
      packet_addr <= meta_read_data;
    end
    if (tag_load) begin
      packet_tag <= meta_read_data[15:0];
    end
    if (engine_address_load) begin
      engine_addr <= meta_read_data;
    end
  end

  // Row 0 holds the host address, row 1 {key, place, tag}.
  assign meta_write_enable = allocate_valid || info_write;
  assign meta_write_address = {info_write ? engine_slot : free_slot, info_write};
  assign meta_write_data = info_write ? {4'd0, engine_info} : rq_addr;

  // SELECTION FUNCTIONS
  // Each bit looks at all lower bits at once, so that no chain runs through the 32 slots.
  function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] vector);
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest_one[slot] = vector[slot] && ((vector & ((32'd1 << slot) - 32'd1)) == '0);
    end
  endfunction

  function automatic logic [4:0] slot_number(input logic [SLOTS-1:0] select);
    slot_number = 5'd0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_number = slot_number | (slot[4:0] & {5{select[slot]}});
    end
  endfunction

  function automatic logic [3:0] lowest_clear(input logic [SPLITS-1:0] vector);
    lowest_clear = 4'd0;
    for (int split = SPLITS - 1; split >= 0; split--) begin
      if (!vector[split]) begin
        lowest_clear = split[3:0];
      end
    end
  endfunction

  function automatic logic [2:0] lowest_clear_data(input logic [DATA_SPLITS-1:0] vector);
    lowest_clear_data = 3'd0;
    for (int split = DATA_SPLITS - 1; split >= 0; split--) begin
      if (!vector[split]) begin
        lowest_clear_data = split[2:0];
      end
    end
  endfunction

  function automatic logic [3:0] highest_clear(input logic [SPLITS-1:0] vector);
    highest_clear = 4'd0;
    for (int split = 0; split < SPLITS; split++) begin
      if (!vector[split]) begin
        highest_clear = split[3:0];
      end
    end
  endfunction

  // FREE SLOT
  // Allocations are at least eleven cycles apart, so a slot found free in the cycle before is
  // still free when it is taken.
  always_ff @(posedge gated_clk) begin
    free_select <= lowest_one(~allocated);
    free_slot <= slot_number(lowest_one(~allocated));
  end

  // The choice and the credit follow a release one and two edges later, so the gate stays open
  // for two edges after it. Without that, a release into an idle block left the credit at 0.
  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      release_settle <= 2'd0;
    end else if (release_due != '0) begin
      release_settle <= 2'd2;
    end else if (release_settle != 2'd0) begin
      release_settle <= release_settle - 2'd1;
    end
  end

  assign any_free = allocated != '1;
  assign allocate = (state == IDLE) && rq_ready && rq_valid;

  // OWNERSHIP IN THE ORDER OF THE PINS
  // A first beat is judged against its slot when the tracker takes it, which can be many cycles
  // after net_rx took it while host_rd holds back pass-through beats. No slot is allocated while
  // such a beat waits, so that it is judged against the owner that its slot had when the pins took
  // it: a response for a free slot, or a duplicate of an answered split, stays stray also when its
  // slot is freed and allocated again meanwhile. A release alone only frees the slot, and a free
  // slot's beat is stray too.
  assign rq_ready = rq_open && !rx_first_waiting;
  assign allocate_valid = allocate && table_valid[rq_place];

  // CREDIT
  // rq_credit never exceeds the free slots of its own cycle. The count is made over two edges,
  // so it is taken from the free slots of two cycles before, less a request taken at either edge
  // (requests are taken at least two cycles apart); releases in between are left out.
  function automatic logic [3:0] free_in_group(input logic [7:0] group_allocated);
    free_in_group = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      free_in_group = free_in_group + {3'd0, !group_allocated[slot]};
    end
  endfunction

  always_ff @(posedge gated_clk) begin
    for (int group = 0; group < 4; group++) begin
      free_part[group] <= free_in_group(allocated[8*group +: 8]);
    end
    allocated_last <= allocate;
  end

  assign free_sum = {2'd0, free_part[0]} + {2'd0, free_part[1]} + {2'd0, free_part[2]} + {2'd0, free_part[3]};
  assign taken = allocate || allocated_last;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      rq_credit <= 6'd0;
    end else if (free_sum == 6'd0) begin
      rq_credit <= 6'd0;
    end else if (taken) begin
      rq_credit <= free_sum - 6'd1;
    end else begin
      rq_credit <= free_sum;
    end
  end

  // SENT RECORDS
  // A slot is freed only once its record has left on host_cp. The host port takes at most two
  // read records at a time and reports each one that leaves, in order.
  always_ff @(posedge gated_clk) begin
    if (state == OFFER_RECORD && rcp_ready) begin
      sent_slot[sent_head ^ sent_count[0]] <= engine_slot;
      sent_invalid[sent_head ^ sent_count[0]] <= record_invalid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      sent_count <= 2'd0;
      sent_head <= 1'b0;
    end else begin
      sent_count <= sent_count + {1'b0, state == OFFER_RECORD && rcp_ready} - {1'b0, rcp_sent};
      if (rcp_sent) begin
        sent_head <= !sent_head;
      end
    end
  end

  // JOBS
  // Records go before rebuilds because they return slots. A rebuild is started only while the
  // offer register is empty, so that the engine never waits on the solver.
  logic record_eligible;
  logic rebuild_eligible;

  assign record_eligible = (record_pending != '0) && (sent_count != 2'd2);
  assign rebuild_eligible = (rebuild_pending != '0) && !rebuild_valid;
  assign job_any = (cancel_pending != '0) || record_eligible || rebuild_eligible;
  assign job_start = (state == IDLE) && !allocate && job_any;

  always_comb begin
    if (cancel_pending != '0) begin
      job_next = JOB_CANCEL;
      job_select = lowest_one(cancel_pending);
    end else if (record_eligible) begin
      job_next = JOB_RECORD;
      job_select = lowest_one(record_pending);
    end else begin
      job_next = JOB_REBUILD;
      job_select = lowest_one(rebuild_pending);
    end
  end

  assign job_slot = slot_number(job_select);

  // COMMANDS
  logic       command_free;
  logic       command_issue;
  logic       command_cancel;
  logic [3:0] command_pick;
  logic [SPLITS-1:0] cancel_candidates;
  logic [127:0] entry_nodes;               // ten node numbers of the job's entry, padded to 16

  assign command_free = !cmd_valid || cmd_ready;
  assign cancel_candidates = cancel_left & ~engine_answered;

  // The answers of engine_slot are copied with the ones that arrive at the same edge, so that
  // a cancel never goes out for a split that has just answered. Any first beat of the slot with
  // a valid split answers it or finds it answered already, so the slot number alone decides.
  always_ff @(posedge gated_clk) begin
    engine_answered <= answered[engine_slot] | ((rx_accept && first_beat && (rx_slot == engine_slot)) ? split_select : 10'd0);
  end
  assign command_cancel = state == CANCEL;
  assign command_pick = command_cancel ? lowest_clear(~cancel_candidates) : command_split;
  assign command_issue = command_free
                      && (((state == ALLOCATE) && (command_split != 4'd10))
                       || (command_cancel && (cancel_candidates != '0)));

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      cmd_valid <= 1'b0;
    end else if (command_issue) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  // The entry's node numbers are taken when the engine takes a request or a job's metadata, so
  // that a command only selects among ten.
  always_ff @(posedge gated_clk) begin
    if (allocate) begin
      entry_nodes <= {48'd0, table_node[rq_place*80 +: 80]};
    end else if (state == WAIT_INFO) begin
      entry_nodes <= {48'd0, table_node[meta_read_data[19:16]*80 +: 80]};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (command_issue) begin
      cmd_cancel <= command_cancel;
      cmd_node <= entry_nodes[command_pick*8 +: 8];
      cmd_key <= engine_info[59:20];
      cmd_split <= command_pick;
      cmd_slot <= engine_slot;
    end
  end

  // ENGINE
  logic [2:0] first_missing;
  logic [3:0] second_missing;

  assign first_missing = lowest_clear_data(admitted[engine_slot][DATA_SPLITS-1:0]);
  assign second_missing = highest_clear(admitted[engine_slot]);

  always_comb begin
    rq_ready_next = 1'b0;
    if (state == IDLE && !allocate && !job_any) begin
      rq_ready_next = any_free && (sent_count != 2'd2);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      state <= IDLE;
      rq_open <= 1'b0;
    end else begin
      rq_open <= rq_ready_next;
      unique case (state)
        IDLE: begin
          if (allocate) begin
            state <= allocate_valid ? ALLOCATE : OFFER_RECORD;
          end else if (job_start) begin
            state <= (job_next == JOB_REBUILD) ? READ_ADDRESS : READ_INFO;
          end
        end
        ALLOCATE: begin
          if (command_split == 4'd10) begin
            state <= IDLE;
          end
        end
        READ_ADDRESS: begin
          if (engine_read) begin
            state <= READ_INFO;
          end
        end
        READ_INFO: begin
          if (engine_read) begin
            state <= WAIT_INFO;
          end
        end
        WAIT_INFO: begin
          if (job == JOB_CANCEL) begin
            state <= CANCEL;
          end else if (job == JOB_REBUILD) begin
            state <= OFFER_REBUILD;
          end else begin
            state <= OFFER_RECORD;
          end
        end
        CANCEL: begin
          if (cancel_candidates == '0) begin
            state <= IDLE;
          end
        end
        // A page whose offer finds the register taken waits for the next rebuild job.
        OFFER_REBUILD: begin
          state <= IDLE;
        end
        OFFER_RECORD: begin
          if (rcp_ready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    info_write <= allocate_valid;
    if (allocate) begin
      engine_slot <= free_slot;
      engine_info <= {rq_key, rq_place, rq_tag};
      command_split <= 4'd0;
      record_invalid <= !table_valid[rq_place];
      rcp_error <= 1'b1;
    end else if (job_start) begin
      engine_slot <= job_slot;
      job <= job_next;
      cancel_left <= '1;
      record_invalid <= 1'b0;
    end
    if (command_issue && !command_cancel) begin
      command_split <= command_split + 4'd1;
    end
    if (command_issue && command_cancel) begin
      cancel_left[command_pick] <= 1'b0;
    end
    if (state == WAIT_INFO) begin
      engine_info <= meta_read_data[59:0];
      missing_first <= first_missing;
      missing_second <= second_missing;
      rcp_error <= failed[engine_slot];
    end
  end

  assign rcp_valid = state == OFFER_RECORD;
  assign rcp_tag = engine_info[15:0];

  // REBUILD OFFER
  // A page goes to the offer register straight from its last write-back, with the address and
  // tag still held for its last packet. Only when the register is taken then does the engine
  // offer the page later from the metadata.
  assign offer_free = !rebuild_valid || rebuild_ready;
  assign direct_load = s2_rebuild && offer_free;
  assign engine_load = (state == OFFER_REBUILD) && offer_free && !s2_rebuild;

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      rebuild_valid <= 1'b0;
    end else if (direct_load || engine_load) begin
      rebuild_valid <= 1'b1;
    end else if (rebuild_ready) begin
      rebuild_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (direct_load) begin
      rebuild_slot <= s2_slot;
      rebuild_first <= s2_first;
      rebuild_second <= s2_second;
      rebuild_addr <= packet_addr;
      rebuild_tag <= packet_tag;
    end else if (engine_load) begin
      rebuild_slot <= engine_slot;
      rebuild_first <= missing_first;
      rebuild_second <= missing_second;
      rebuild_addr <= engine_addr;
      rebuild_tag <= engine_info[15:0];
    end
  end

  // CHECKS
  // The host port reports only records that it has taken, and holds at most two of them.
  sent_in_order : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(rcp_sent && (sent_count == 2'd0))
  );

  sent_room : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !((state == OFFER_RECORD) && rcp_ready && !rcp_sent && (sent_count == 2'd2))
  );

  // A page's record follows every beat that its admitted packets pass to host_rd. Beats after
  // beat 15 of a long packet are dropped and may still arrive.
  record_after_pass : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(record_valid && ((in_packet && packet_admitted && !beyond && (packet_slot == record_slot))
                    || (s1_pass && (s1_slot == record_slot))
                    || (s2_pass && (s2_slot == record_slot))))
  );

  handoff_closing_only : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(handoff_valid && (!access_valid || !packet_closing || packet_all_data))
  );

endmodule
