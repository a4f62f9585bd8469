diff --git a/rtl/ece.sv b/rtl/ece.sv
index 97450c6..5391a0b 100644
--- a/rtl/ece.sv
+++ b/rtl/ece.sv
@@ -151,6 +151,10 @@ module ece #(
   logic          rd_ready;
   logic          rcp_ready;
   logic          rcp_sent;
+
+  // READ STATISTICS
+  logic [31:0]   splits_failed;
+  logic [31:0]   pages_failed;
   logic [1279:0] table_node;
   logic [15:0]   table_valid;
 
@@ -405,7 +409,8 @@ module ece #(
     .rcp_ready     (rcp_ready),
     .rcp_tag       (rcp_tag),
     .rcp_error     (rcp_error),
-    .rcp_sent      (rcp_sent)
+    .rcp_sent      (rcp_sent),
+    .pages_failed  (pages_failed)
   );
 
   net_port #(
@@ -459,7 +464,8 @@ module ece #(
     .cmd_node        (cmd_node),
     .cmd_key         (cmd_key),
     .cmd_split       (cmd_split),
-    .cmd_slot        (cmd_slot)
+    .cmd_slot        (cmd_slot),
+    .splits_failed   (splits_failed)
   );
 
   enc_acc #(
@@ -510,7 +516,9 @@ module ece #(
     .table_valid       (table_valid),
     .rx_protocol_error (rx_protocol_error),
     .rx_stray          (rx_stray),
-    .ev_framing_error  (ev_framing_error)
+    .ev_framing_error  (ev_framing_error),
+    .splits_failed     (splits_failed),
+    .pages_failed      (pages_failed)
   );
 
 
diff --git a/rtl/event_count.sv b/rtl/event_count.sv
new file mode 100644
index 0000000..ccbb1c0
--- /dev/null
+++ b/rtl/event_count.sv
@@ -0,0 +1,32 @@
+// Count of events, 32 bits, that wraps and is cleared by a reset.
+module event_count (
+  input  logic        clk,
+  input  logic        reset_n,
+  input  logic        event_valid,
+  output logic [31:0] count
+);
+
+  // The count steps in bytes, each enabled by the bytes below it, so that the increment is a few
+  // gates deep rather than a carry chain of 32.
+  logic [3:0] step;
+
+  always_comb begin
+    step[0] = event_valid;
+    for (int part = 1; part < 4; part++) begin
+      step[part] = step[part - 1] & (count[8 * part - 1 -: 8] == 8'hff);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
+      count <= 32'd0;
+    end else begin
+      for (int part = 0; part < 4; part++) begin
+        if (step[part]) begin
+          count[8 * part +: 8] <= count[8 * part +: 8] + 8'd1;
+        end
+      end
+    end
+  end
+
+endmodule
diff --git a/rtl/host_port.sv b/rtl/host_port.sv
index f932b9b..3a9de19 100644
--- a/rtl/host_port.sv
+++ b/rtl/host_port.sv
@@ -60,7 +60,10 @@ module host_port (
   output logic         rcp_ready,
   input  logic [15:0]  rcp_tag,
   input  logic         rcp_error,
-  output logic         rcp_sent
+  output logic         rcp_sent,
+
+  // READ STATISTICS
+  output logic [31:0]  pages_failed
 );
 
   localparam int EV_WIDTH = 256 + 1 + 40 + 4 + 16;
@@ -319,4 +322,23 @@ module host_port (
     end
   end
 
+  // FAILED READS
+  // Counted one edge after the record leaves, when rcp_sent holds the gate open.
+  logic read_failed;
+
+  always_ff @(posedge evict_clk) begin
+    if (!core_reset_n) begin
+      read_failed <= 1'b0;
+    end else begin
+      read_failed <= host_cp_valid & host_cp_ready & host_cp_read & host_cp_error;
+    end
+  end
+
+  event_count u_pages_failed (
+    .clk         (evict_clk),
+    .reset_n     (core_reset_n),
+    .event_valid (read_failed),
+    .count       (pages_failed)
+  );
+
 endmodule
diff --git a/rtl/net_port.sv b/rtl/net_port.sv
index df2d07b..c22ea98 100644
--- a/rtl/net_port.sv
+++ b/rtl/net_port.sv
@@ -56,7 +56,10 @@ module net_port #(
   input  logic [7:0]   cmd_node,
   input  logic [39:0]  cmd_key,
   input  logic [3:0]   cmd_split,
-  input  logic [4:0]   cmd_slot
+  input  logic [4:0]   cmd_slot,
+
+  // READ STATISTICS
+  output logic [31:0]  splits_failed
 );
 
   localparam int TX_WIDTH = 256 + 8 + 40 + 4 + 1 + 3;
@@ -177,12 +180,14 @@ module net_port #(
   assign net_tx_valid = tx_out_valid & pins_reset_n;
 
   // RESPONSE INPUT
+  // A beat is taken only while net_rx_ready is high at the pins, also in the cycle after the core
+  // reset ends, when the buffer is ready but the pins still hold ready low.
   skid_buffer #(
     .WIDTH (256 + 5 + 4 + 2 + 1)
   ) u_response_buffer (
     .clk       (clk),
     .reset_n   (core_reset_n),
-    .in_valid  (net_rx_valid),
+    .in_valid  (net_rx_valid & pins_reset_n),
     .in_ready  (rx_in_ready),
     .in_data   ({net_rx_data, net_rx_slot, net_rx_split, net_rx_status, net_rx_last}),
     .out_valid (rx_valid),
@@ -192,6 +197,35 @@ module net_port #(
 
   assign net_rx_ready = rx_in_ready & pins_reset_n;
 
+  // FAILED RESPONSES
+  // The pins see the beats in the order in which the slot tracker takes them, so a framing flag of
+  // their own finds each response's first beat. The count follows one edge later, while the beat
+  // still holds the gate open from the response buffer.
+  logic rx_pin_accept;
+  logic rx_pin_in_packet;
+  logic rx_failed;
+
+  assign rx_pin_accept = net_rx_valid & net_rx_ready;
+
+  always_ff @(posedge clk) begin
+    if (!core_reset_n) begin
+      rx_pin_in_packet <= 1'b0;
+      rx_failed <= 1'b0;
+    end else begin
+      if (rx_pin_accept) begin
+        rx_pin_in_packet <= rx_pin_in_packet ? !net_rx_last : ((net_rx_status == 2'd0) & !net_rx_last);
+      end
+      rx_failed <= rx_pin_accept & !rx_pin_in_packet & net_rx_status[1];
+    end
+  end
+
+  event_count u_splits_failed (
+    .clk         (clk),
+    .reset_n     (core_reset_n),
+    .event_valid (rx_failed),
+    .count       (splits_failed)
+  );
+
   // COMMAND OUTPUT
   skid_buffer #(
     .WIDTH      (1 + 8 + 40 + 4 + 5),
diff --git a/rtl/ring_if.sv b/rtl/ring_if.sv
index cbae554..f8e08ba 100644
--- a/rtl/ring_if.sv
+++ b/rtl/ring_if.sv
@@ -19,7 +19,9 @@ module ring_if (
   output logic [15:0]   table_valid,
   input  logic          rx_protocol_error,
   input  logic          rx_stray,
-  input  logic          ev_framing_error
+  input  logic          ev_framing_error,
+  input  logic [31:0]   splits_failed,
+  input  logic [31:0]   pages_failed
 );
 
   localparam logic [2:0] OPCODE_READ = 3'd1;
@@ -65,8 +67,8 @@ module ring_if (
   logic        request_sync;
   logic        handshake_ack;
   logic        do_access;
-  logic [15:0] held_read_data;     // read on the ring side while handshake_ack is high
-  logic [15:0] read_value;
+  logic [31:0] held_read_data;     // read on the ring side while handshake_ack is high
+  logic [31:0] read_value;
   logic [7:0]  selected_node;
   logic        selected_written;
   logic [15:0][9:0][7:0] node;
@@ -96,7 +98,7 @@ module ring_if (
   assign request_write = in_flit[15:13] == OPCODE_WRITE;
   assign request_address = in_flit[12:0];
   assign table_address = (request_address[12:8] == 5'd0) & (request_address[3:0] < 4'd10);
-  assign register_address = (request_address[12:3] == 10'h020) & (request_address[2:0] < 3'd5);
+  assign register_address = (request_address[12:3] == 10'h020) & (request_address[2:0] < 3'd7);
   assign address_ok = table_address | (register_address & !request_write);
 
   sync_2ff u_core_reset_sync (
@@ -125,7 +127,7 @@ module ring_if (
   assign final_ok = pending & handshake_request & ack_sync;
   assign final_valid = final_ok | (pending & !core_up);
   assign final_flit = {pending_source, ring_id, final_ok ? OPCODE_OK : OPCODE_ERROR, 4'd0, held_address,
-                       16'd0, final_ok ? held_read_data : 16'd0};
+                       final_ok ? held_read_data : 32'd0};
 
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
@@ -223,21 +225,23 @@ module ring_if (
 
   always_comb begin
     if (!held_address[8]) begin
-      read_value = {7'd0, selected_written, selected_node & {8{selected_written}}};
+      read_value = {23'd0, selected_written, selected_node & {8{selected_written}}};
     end else begin
       case (held_address[2:0])
-        3'd0: read_value = table_valid;
-        3'd1: read_value = {15'd0, reset_seen};
-        3'd2: read_value = protocol_errors;
-        3'd3: read_value = stray_responses;
-        default: read_value = framing_errors;
+        3'd0: read_value = {16'd0, table_valid};
+        3'd1: read_value = {31'd0, reset_seen};
+        3'd2: read_value = {16'd0, protocol_errors};
+        3'd3: read_value = {16'd0, stray_responses};
+        3'd5: read_value = splits_failed;
+        3'd6: read_value = pages_failed;
+        default: read_value = {16'd0, framing_errors};
       endcase
     end
   end
 
   always_ff @(posedge clk) begin
     if (do_access) begin
-      held_read_data <= held_write ? 16'd0 : read_value;
+      held_read_data <= held_write ? 32'd0 : read_value;
     end
   end
 
diff --git a/tb/ece_ref_pkg.sv b/tb/ece_ref_pkg.sv
index 44d56fc..143a13f 100644
--- a/tb/ece_ref_pkg.sv
+++ b/tb/ece_ref_pkg.sv
@@ -32,6 +32,8 @@ package ece_ref_pkg;
   localparam logic [12:0] REG_RX_PROTOCOL_ERRORS = 13'h102;
   localparam logic [12:0] REG_RX_STRAY_RESPONSES = 13'h103;
   localparam logic [12:0] REG_EV_FRAMING_ERRORS = 13'h104;
+  localparam logic [12:0] REG_RD_SPLITS_FAILED = 13'h105;
+  localparam logic [12:0] REG_RD_PAGES_FAILED = 13'h106;
 
   // GF(2^8) ARITHMETIC
 
@@ -460,6 +462,49 @@ package ece_ref_pkg;
     endfunction
   endclass
 
+  // READ STATISTICS
+
+  // RD_SPLITS_FAILED counts every response whose first beat is accepted on net_rx with status 2 or 3,
+  // stray or late ones too. RD_PAGES_FAILED counts read records accepted on host_cp with error. Both
+  // wrap at 2^32, and a core reset clears both.
+  class read_statistics;
+    logic [31:0] splits_failed;
+    logic [31:0] pages_failed;
+
+    function new();
+      clear();
+    endfunction
+
+    function void clear();
+      splits_failed = 32'd0;
+      pages_failed = 32'd0;
+    endfunction
+
+    function void response(logic [1:0] status);
+      if (status == STATUS_FAILED || status == STATUS_TAKEN_FAILED)
+        splits_failed = splits_failed + 32'd1;
+    endfunction
+
+    function void record(bit read, bit error);
+      if (read && error)
+        pages_failed = pages_failed + 32'd1;
+    endfunction
+
+    function logic [31:0] count(logic [12:0] address);
+      return (address == REG_RD_SPLITS_FAILED) ? splits_failed : pages_failed;
+    endfunction
+  endclass
+
+  function automatic bit statistic_register(logic [12:0] address);
+    return address == REG_RD_SPLITS_FAILED || address == REG_RD_PAGES_FAILED;
+  endfunction
+
+  // A read that was in flight while the count went from low to high returns one of the counts between,
+  // modulo 2^32.
+  function automatic bit count_between(logic [31:0] value, logic [31:0] low, logic [31:0] high);
+    return 32'(value - low) <= 32'(high - low);
+  endfunction
+
   // SELF CHECK
 
   // Field facts and the worked example of the code, lane 0.
@@ -520,6 +565,12 @@ package ece_ref_pkg;
             errors++;
     if (gf_mul(gf_inv(8'h53), 8'h53) != 8'h01)
       errors++;
+
+    // count bounds across the wrap
+    if (!count_between(32'h0, 32'hffff_ffff, 32'h1) || !count_between(32'h1, 32'hffff_ffff, 32'h1) ||
+        count_between(32'h2, 32'hffff_ffff, 32'h1) || count_between(32'hffff_fffe, 32'hffff_ffff, 32'h1) ||
+        !count_between(32'h7, 32'h7, 32'h7) || count_between(32'h8, 32'h7, 32'h7))
+      errors++;
     return errors;
   endfunction
 
diff --git a/tb/ece_tb.sv b/tb/ece_tb.sv
index 6200284..a89aa8f 100644
--- a/tb/ece_tb.sv
+++ b/tb/ece_tb.sv
@@ -213,6 +213,7 @@ module ece_tb;
   bit trace;
   bit scramble_rx_header;
   bit ready_follows_valid;
+  int rx_inner_status;               // status of packet beats after the first, or -1 for the packet's own
 
   function automatic bit chance(int percent);
     return $urandom_range(99, 0) < percent;
@@ -227,6 +228,7 @@ module ece_tb;
   int expected_strays;
   int expected_framing_errors;
   bit expected_status;
+  read_statistics statistics = new();
 
   function automatic bit entry_ok(int entry);
     for (int n = 0; n < NODE_NUMBERS; n++)
@@ -332,6 +334,7 @@ module ece_tb;
   net_read rx_current;
   int rx_index;
   longint rx_accepted;
+  longint rx_first_status [4];       // responses accepted, by status
   longint rx_ready_low;              // net_rx stalls, but for those just after a one-beat status-0 packet
   longint answered_at [logic [15:0]];
   longint rebuilt_first_at [logic [15:0]];
@@ -564,6 +567,8 @@ module ece_tb;
       rx_page = page;
       rx_split = split;
       rx_beat = 0;
+      statistics.response(net_rx_status);
+      rx_first_status[net_rx_status]++;
       if (page == null)
         rx_verdict = RX_STRAY;
       else
@@ -909,6 +914,7 @@ module ece_tb;
     read_page page;
     if (!(host_cp_valid && host_cp_ready))
       return;
+    statistics.record(host_cp_read, host_cp_error);
     if (!host_cp_read) begin
       if (!ev_by_tag.exists(host_cp_tag)) begin
         fail($sformatf("eviction completion for tag %h, which no open page has", host_cp_tag));
@@ -1341,6 +1347,8 @@ module ece_tb;
       net_rx_split <= 4'($urandom);
       net_rx_status <= 2'($urandom);
     end
+    if (rx_index != 0 && rx_inner_status >= 0)
+      net_rx_status <= 2'(rx_inner_status);
     if (response.status == STATUS_PACKET)
       net_rx_last <= (rx_index == response.length - 1);
     else
@@ -1391,6 +1399,7 @@ module ece_tb;
     expected_strays = 0;
     expected_framing_errors = 0;
     expected_status = 1;
+    statistics.clear();
     host_ev_valid <= 0;
     host_rq_valid <= 0;
     net_rx_valid <= 0;
@@ -1527,6 +1536,87 @@ module ece_tb;
   bit ring_checking;
   int ring_start_edges;
 
+  // READ STATISTICS ON THE RING
+  // A read of either count must return a value between the model's counts at the ring edge that took
+  // the request and at the edge that saw its response. Busy answers the newest request of an address,
+  // every other answer the oldest, since only the oldest can be pending.
+  typedef struct {
+    logic [12:0] address;
+    bit write;
+    logic [31:0] low;
+  } statistic_request_t;
+
+  statistic_request_t statistic_requests [$];
+  int statistic_reads;               // ok responses judged
+  int statistic_moved;               // of them, with the count moving while the read was in flight
+  int statistic_at_low;              // of those, the value at the request
+  int statistic_at_high;             // of those, the value at the response
+
+  function automatic string statistic_name(logic [12:0] address);
+    return (address == REG_RD_SPLITS_FAILED) ? "RD_SPLITS_FAILED" : "RD_PAGES_FAILED";
+  endfunction
+
+  function automatic void capture_statistic_request();
+    statistic_request_t request;
+    if (!ring_in_valid || ring_in_data[63:56] != RING_ID)
+      return;
+    if (ring_in_data[47:45] != OP_READ && ring_in_data[47:45] != OP_WRITE)
+      return;
+    if (!statistic_register(ring_in_data[44:32]))
+      return;
+    request.address = ring_in_data[44:32];
+    request.write = ring_in_data[47:45] == OP_WRITE;
+    request.low = statistics.count(request.address);
+    statistic_requests.push_back(request);
+  endfunction
+
+  function automatic void check_statistic_response(logic [63:0] response);
+    logic [12:0] address;
+    logic [2:0] opcode;
+    logic [31:0] value;
+    logic [31:0] high;
+    statistic_request_t request;
+    int index;
+    address = response[44:32];
+    opcode = response[47:45];
+    value = response[31:0];
+    if (!statistic_register(address))
+      return;
+    index = -1;
+    foreach (statistic_requests[i])
+      if (statistic_requests[i].address == address && (index < 0 || opcode == OP_BUSY))
+        index = i;
+    if (index < 0) begin
+      fail($sformatf("ring response %h names %s, but no request for it is outstanding", response,
+                     statistic_name(address)));
+      return;
+    end
+    request = statistic_requests[index];
+    statistic_requests.delete(index);
+    if (opcode != OP_OK) begin
+      if (value != 0)
+        fail($sformatf("ring response %h to a request of %s: opcode %0d with data %h", response,
+                       statistic_name(address), opcode, value));
+      return;
+    end
+    if (request.write) begin
+      fail($sformatf("write to %s answered ok", statistic_name(address)));
+      return;
+    end
+    high = statistics.count(address);
+    statistic_reads++;
+    if (high != request.low) begin
+      statistic_moved++;
+      if (value == request.low)
+        statistic_at_low++;
+      if (value == high)
+        statistic_at_high++;
+    end
+    if (!count_between(value, request.low, high))
+      fail($sformatf("%s read %0d, but the count was %0d at the request and %0d at the response",
+                     statistic_name(address), value, request.low, high));
+  endfunction
+
   always @(posedge ring_clk) begin
     ring_cycle <= ring_cycle + 1;
     if (ring_start_edges < 3)
@@ -1539,6 +1629,7 @@ module ece_tb;
       if (ring_checking && ring_start_edges >= 3 && ring_out_valid !== 1'b0)
         fail("ring_out_valid during ring reset");
       ring_owed <= 0;
+      statistic_requests.delete();
     end else if (ring_checking && $isunknown({ring_out_valid, ring_out_data})) begin
       fail("ring_out_valid or ring_out_data unknown");
     end else if (ring_out_valid && ring_checking) begin
@@ -1549,8 +1640,11 @@ module ece_tb;
       else if (ring_out_data[63:56] != MASTER_ID || ring_out_data[55:48] != RING_ID)
         fail($sformatf("ring response %h: destination or source wrong", ring_out_data));
       ring_responses.push_back(ring_out_data);
+      check_statistic_response(ring_out_data);
       ring_owed <= ring_owed - 1;
     end
+    if (ring_rst_n && ring_release_edges >= 2)
+      capture_statistic_request();
   end
 
   task automatic ring_send(logic [63:0] value);
@@ -1647,12 +1741,38 @@ module ece_tb;
   endtask
 
   task automatic check_registers();
+    logic [31:0] value;
     ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, {16'h0, entry_valid_bits()}, 32'hffff_ffff);
     ring_expect(OP_READ, REG_STATUS, 0, OP_OK, {31'h0, expected_status}, 32'hffff_ffff);
     expected_status = 0;
     ring_expect(OP_READ, REG_RX_PROTOCOL_ERRORS, 0, OP_OK, saturate(expected_protocol_errors), 32'hffff_ffff);
     ring_expect(OP_READ, REG_RX_STRAY_RESPONSES, 0, OP_OK, saturate(expected_strays), 32'hffff_ffff);
     ring_expect(OP_READ, REG_EV_FRAMING_ERRORS, 0, OP_OK, saturate(expected_framing_errors), 32'hffff_ffff);
+    read_statistic(REG_RD_SPLITS_FAILED, value);
+    read_statistic(REG_RD_PAGES_FAILED, value);
+  endtask
+
+  // One read of a count, which the ring monitor judges against the model.
+  task automatic read_statistic(logic [12:0] address, output logic [31:0] value);
+    logic [2:0] opcode;
+    bit answered;
+    int judged;
+    judged = statistic_reads;
+    ring_transact(OP_READ, address, 0, opcode, value, answered);
+    if (!answered)
+      fail($sformatf("read of %s: no response within %0d ring cycles", statistic_name(address), RING_RESPONSE_CYCLES));
+    else if (opcode != OP_OK)
+      fail($sformatf("read of %s: response opcode %0d, expected %0d", statistic_name(address), opcode, OP_OK));
+    else if (statistic_reads != judged + 1)
+      fail($sformatf("read of %s was not judged by the ring monitor", statistic_name(address)));
+  endtask
+
+  // The same, against the count that a directed case works out for itself.
+  task automatic expect_statistic(logic [12:0] address, logic [31:0] expected, string what);
+    logic [31:0] value;
+    read_statistic(address, value);
+    if (value != expected)
+      fail($sformatf("%s: %s is %0d, expected %0d", what, statistic_name(address), value, expected));
   endtask
 
   // TEST HELPERS
@@ -1740,6 +1860,24 @@ module ece_tb;
     ring_rst_n = 1;
   endtask
 
+  // stream and network settings at the start of a run
+  task automatic default_knobs();
+    for (int n = 0; n < 256; n++)
+      node_down[n] = 0;
+    set_streams(100);
+    net_delay_min = 0;
+    net_delay_max = 8;
+    late_cycles = 300;
+    cancel_effect_percent = 50;
+    priority_margin = 0;
+    scramble_ev_header = 0;
+    scramble_rx_header = 0;
+    rx_inner_status = -1;
+    wrap_addresses = 0;
+    mid_cycle_ready = 0;
+    ready_follows_valid = 0;
+  endtask
+
   // pages of a few entries, evicted and read back
   task automatic evict_and_read(int pages, int first_entry, int entries);
     page_data page;
@@ -1792,6 +1930,8 @@ module ece_tb;
     rx_current = null;
     rx_index = 0;
     rx_accepted = 0;
+    for (int k = 0; k < 4; k++)
+      rx_first_status[k] = 0;
     rx_ready_low = 0;
     rebuilt_owner = null;
     for (int g = 0; g < 8; g++)
@@ -1800,7 +1940,6 @@ module ece_tb;
     tx_interleaved = 0;
     data_latency = -1;
     tx_ready_streak = 0;
-    priority_margin = 0;
     for (int i = 0; i < 3; i++)
       busy_history[i] = 0;
     cmd_offered = 0;
@@ -1816,8 +1955,6 @@ module ece_tb;
       slot_taken_at[k] = 0;
       slot_released_at[k] = -100;
     end
-    for (int n = 0; n < 256; n++)
-      node_down[n] = 0;
     for (int e = 0; e < ENTRIES; e++)
       for (int n = 0; n < NODE_NUMBERS; n++) begin
         table_node[e][n] = 0;
@@ -1827,16 +1964,11 @@ module ece_tb;
     expected_strays = 0;
     expected_framing_errors = 0;
     expected_status = 1;
-    set_streams(100);
-    net_delay_min = 0;
-    net_delay_max = 8;
-    late_cycles = 300;
-    cancel_effect_percent = 50;
-    scramble_ev_header = 0;
-    scramble_rx_header = 0;
-    wrap_addresses = 0;
-    mid_cycle_ready = 0;
-    ready_follows_valid = 0;
+    statistic_reads = 0;
+    statistic_moved = 0;
+    statistic_at_low = 0;
+    statistic_at_high = 0;
+    default_knobs();
 
     core_rst_n = 0;
     ring_rst_n = 0;
@@ -1891,7 +2023,7 @@ module ece_tb;
     prepare_test();
 
     // reset_min starts from a random state with both resets at their minimum
-    if (test == "reset_min")
+    if (test_names[0] == "reset_min")
       fork
         begin
           #(CORE_RESET_MIN_NS);
@@ -1919,6 +2051,8 @@ module ece_tb;
     cycles(4);
     $display("summary: %0d cycles, %0d evictions and %0d reads completed, %0d net_rx beats", cycle, ev_records,
              rd_records, rx_accepted);
+    $display("note: %0d reads of the read statistics judged, %0d while a count moved (%0d gave the count at the request, %0d at the response)",
+             statistic_reads, statistic_moved, statistic_at_low, statistic_at_high);
     if (errors == 0)
       $display("BENCH PASS");
     else
diff --git a/tb/ece_tb_tests.svh b/tb/ece_tb_tests.svh
index c43ceaa..744552d 100644
--- a/tb/ece_tb_tests.svh
+++ b/tb/ece_tb_tests.svh
@@ -1529,11 +1529,14 @@
     for (int n = NODE_NUMBERS; n < 16; n++)
       ring_expect(OP_READ, node_address(2, n), 0, OP_BAD_ADDRESS, 0, 0);
     ring_expect(OP_WRITE, node_address(4, 12), 32'h55, OP_BAD_ADDRESS, 0, 0);
-    ring_expect(OP_READ, 13'h105, 0, OP_BAD_ADDRESS, 0, 0);
+    ring_expect(OP_READ, 13'h107, 0, OP_BAD_ADDRESS, 0, 32'hffff_ffff);
+    ring_expect(OP_WRITE, 13'h107, 32'h1, OP_BAD_ADDRESS, 0, 32'hffff_ffff);
     ring_expect(OP_READ, 13'h1fff, 0, OP_BAD_ADDRESS, 0, 0);
     ring_expect(OP_READ, 13'h0ff, 0, OP_BAD_ADDRESS, 0, 0);
-    for (int r = 0; r < 5; r++)
+    for (int r = 0; r < 7; r++)
       ring_expect(OP_WRITE, REG_ENTRY_VALID + 13'(r), 32'hffff_ffff, OP_BAD_ADDRESS, 0, 0);
+    read_statistic(REG_RD_SPLITS_FAILED, value);
+    read_statistic(REG_RD_PAGES_FAILED, value);
     ring_expect(OP_READ, REG_ENTRY_VALID, 0, OP_OK, {16'h0, entry_valid_bits()}, 32'hffff_ffff);
 
     // only the node number of a write is kept
@@ -2025,124 +2028,672 @@
     check_registers();
   endtask
 
+  // READ STATISTICS
+
+  task automatic expect_statistics(logic [31:0] splits, logic [31:0] pages, string what);
+    expect_statistic(REG_RD_SPLITS_FAILED, splits, what);
+    expect_statistic(REG_RD_PAGES_FAILED, pages, what);
+  endtask
+
+  // Three different splits of a page in one plan.
+  function automatic void plan_three(page_data page, int kind);
+    int picked [$];
+    int split;
+    while (picked.size() < 3) begin
+      split = $urandom_range(SPLITS - 1, 0);
+      if (!(split inside {picked}))
+        picked.push_back(split);
+    end
+    foreach (picked[i])
+      plan(page, picked[i], kind);
+  endfunction
+
+  // Reads of both counts, back to back, until the flag falls.
+  task automatic read_statistics_while(ref bit running);
+    logic [31:0] value;
+    int count;
+    count = 0;
+    while (running) begin
+      read_statistic(count[0] ? REG_RD_PAGES_FAILED : REG_RD_SPLITS_FAILED, value);
+      count++;
+    end
+  endtask
+
+  // A test that follows another in the same run starts from a core reset and the first settings.
+  task automatic start_afresh();
+    if (running_test == test_names[0])
+      return;
+    default_knobs();
+    close_gates();
+    core_reset(CORE_RESET_MIN_NS);
+    cycles(200);
+  endtask
+
+  // A sustained read run on ten healthy nodes, with cancels that sometimes take effect. Cancelled
+  // statuses are answers that do not count.
+  task automatic test_statistics_healthy();
+    bit running;
+    longint cancelled;
+    start_afresh();
+    load_entries(0, 4);
+    set_streams(100);
+    net_delay_max = 20;
+    cancel_effect_percent = 50;
+    cancelled = rx_first_status[STATUS_CANCELLED];
+    for (int i = 0; i < 8; i++)
+      void'(queue_evict(new_page(), i % 4));
+    queue_read_phase(0, 96);
+    running = 1;
+    fork
+      begin
+        wait_quiet(40000, "healthy reads");
+        running = 0;
+      end
+      read_statistics_while(running);
+    join
+    if (rx_first_status[STATUS_CANCELLED] == cancelled)
+      fail("healthy reads: no cancelled status came back, so the run did not show that they are left out");
+    expect_statistics(0, 0, "ten healthy nodes");
+    check_registers();
+  endtask
+
+  // Each kind of failure on its own, with the counts worked out from the plans. The network ignores
+  // cancels here, so every failed split answers failed exactly once.
+  task automatic test_statistics_failures();
+    logic [7:0] nodes [NODE_NUMBERS];
+    page_data page;
+    evict_page evicted;
+    logic [31:0] splits;
+    logic [31:0] pages;
+    int x;
+    int y;
+    int z;
+    start_afresh();
+
+    // nodes 240 and 241 hold data splits e and e + 4 of entry e
+    for (int e = 0; e < 4; e++) begin
+      pick_nodes(nodes);
+      nodes[e] = 240;
+      nodes[e + 4] = 241;
+      load_entry_nodes(e, nodes);
+    end
+    set_streams(100);
+    net_delay_max = 12;
+    cancel_effect_percent = 0;
+    splits = 0;
+    pages = 0;
+    expect_statistics(splits, pages, "after reset");
+
+    // one and two data nodes down
+    node_down[240] = 1;
+    for (int i = 0; i < 8; i++)
+      void'(queue_read(preloaded_page(i % 4), i % 4));
+    wait_quiet(8000, "one data node down");
+    splits += 8;
+    expect_statistics(splits, pages, "one data node down");
+    node_down[241] = 1;
+    for (int i = 0; i < 8; i++)
+      void'(queue_read(preloaded_page(i % 4), i % 4));
+    wait_quiet(8000, "two data nodes down");
+    splits += 16;
+    expect_statistics(splits, pages, "two data nodes down");
+    node_down[240] = 0;
+    node_down[241] = 0;
+
+    // P, then Q
+    for (int parity = SPLIT_P; parity <= SPLIT_Q; parity++) begin
+      for (int i = 0; i < 8; i++) begin
+        page = preloaded_page(i % 4);
+        plan(page, parity, PLAN_FAIL);
+        void'(queue_read(page, i % 4));
+      end
+      wait_quiet(8000, "a parity node failing");
+      splits += 8;
+      expect_statistics(splits, pages, (parity == SPLIT_P) ? "P failing" : "Q failing");
+    end
+
+    // three failures after seven admissions fail the page
+    for (int i = 0; i < 8; i++) begin
+      page = preloaded_page(i % 4);
+      plan_three(page, PLAN_FAIL_AFTER_SEVEN);
+      void'(queue_read(page, i % 4));
+    end
+    wait_quiet(8000, "three failures");
+    splits += 24;
+    pages += 8;
+    expect_statistics(splits, pages, "three failures");
+
+    // All ten fail. The page fails at its third, and the seven after it still count.
+    for (int i = 0; i < 4; i++) begin
+      page = preloaded_page(i % 4);
+      for (int s = 0; s < SPLITS; s++)
+        plan(page, s, PLAN_FAIL);
+      void'(queue_read(page, i % 4));
+    end
+    wait_quiet(8000, "all ten failed");
+    splits += 40;
+    pages += 4;
+    expect_statistics(splits, pages, "all ten failed");
+
+    // A short or long packet among the only eight that can be admitted fails the page with no failed
+    // status. The two held splits answer cancelled.
+    for (int i = 0; i < 8; i++) begin
+      page = preloaded_page(i % 4);
+      x = $urandom_range(SPLITS - 1, 0);
+      y = (x + 1 + $urandom_range(SPLITS - 2, 0)) % SPLITS;
+      do
+        z = $urandom_range(SPLITS - 1, 0);
+      while (z == x || z == y);
+      plan(page, x, PLAN_HOLD);
+      plan(page, y, PLAN_HOLD);
+      plan(page, z, i[0] ? PLAN_LONG : PLAN_SHORT);
+      void'(queue_read(page, i % 4));
+    end
+    wait_quiet(8000, "wrong-length packets");
+    pages += 8;
+    expect_statistics(splits, pages, "wrong-length packets");
+
+    // Reads on unloaded entries count. Eviction records with error, on an unloaded entry or badly
+    // framed, are not read records.
+    for (int i = 0; i < 6; i++)
+      void'(queue_read(new_page(), 12 + i % 4));
+    for (int i = 0; i < 3; i++)
+      void'(queue_evict(new_page(), 12 + i));
+    evicted = queue_evict(new_page(), 0);
+    evicted.set_last(60, -1);
+    wait_quiet(8000, "reads on unloaded entries");
+    pages += 6;
+    expect_statistics(splits, pages, "reads on unloaded entries");
+    check_registers();
+
+    // all of them together, with host_cp and host_rd held back at random
+    set_streams(70);
+    cancel_effect_percent = 50;
+    for (int i = 0; i < 24; i++) begin
+      page = preloaded_page(i % 4);
+      case (i % 6)
+        0: plan_three(page, PLAN_FAIL);
+        1: plan(page, $urandom_range(SPLITS - 1, 0), PLAN_FAIL);
+        2: plan(page, $urandom_range(SPLITS - 1, 0), (i % 12 == 2) ? PLAN_SHORT : PLAN_LONG);
+        3: plan_missing(page, $urandom_range(4, 0), $urandom_range(9, 5));
+        default: ;
+      endcase
+      void'(queue_read(page, (i % 8 == 5) ? 12 : i % 4));
+    end
+    wait_quiet(20000, "mixed failures");
+    set_streams(100);
+    check_registers();
+  endtask
+
+  // A one-beat response offered on net_rx from early in a core reset. It is withdrawn just before the
+  // reset ends, or kept up until it is taken as a stray of a free slot.
+  task automatic offer_through_reset(int slot, int split, logic [1:0] status, bit kept);
+    net_read response;
+    int waited;
+    fork
+      begin
+        @(negedge core_clk);
+        core_rst_n = 0;
+        repeat (2) @(negedge core_clk);
+        response = new;
+        response.page = null;
+        response.slot = slot;
+        response.split = split;
+        response.node = 0;
+        response.key = 0;
+        response.plan = PLAN_NORMAL;
+        response.gate = 0;
+        response.started = 1;
+        response.status = status;
+        response.length = 1;
+        response.ready_at = cycle;
+        if (kept) begin
+          rx_current = response;
+          rx_index = 0;
+        end
+        net_rx_valid = 1;
+        net_rx_slot = 5'(slot);
+        net_rx_split = 4'(split);
+        net_rx_status = status;
+        net_rx_last = 1;
+        #(CORE_RESET_MIN_NS + 300.0);
+        @(negedge core_clk);
+        if (!kept)
+          net_rx_valid = 0;
+        core_rst_n = 1;
+      end
+      begin
+        #(CORE_RESET_MIN_NS + 60.0);
+        ring_expect(OP_READ, REG_RD_SPLITS_FAILED, 0, OP_ERROR, 0, 32'hffff_ffff);
+      end
+    join
+    waited = 0;
+    while (kept && rx_current == response && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (rx_current == response)
+      fail("a response kept up across a core reset was not taken");
+    cycles(200);
+    expected_status = 1;
+  endtask
+
+  // Failed statuses that are not answers of an open page, and status beats inside packets.
+  task automatic test_statistics_stray();
+    page_data data;
+    read_page page;
+    logic [31:0] splits;
+    logic [31:0] previous;
+    int waited;
+    start_afresh();
+    load_entries(0, 2);
+    set_streams(100);
+    net_delay_max = 6;
+    cancel_effect_percent = 0;
+
+    // statuses for free slots, one of them for split 12, and a cancelled one that does not count
+    net_stray(3, 4, STATUS_FAILED);
+    net_stray(17, 0, STATUS_TAKEN_FAILED);
+    net_stray(30, 9, STATUS_CANCELLED);
+    net_stray(5, 12, STATUS_FAILED);
+    wait_quiet(2000, "statuses for free slots");
+    splits = 3;
+    expect_statistics(splits, 0, "statuses for free slots");
+    check_registers();
+
+    // A page whose P and Q answers wait behind gates holds its slot after it has closed and completed.
+    // Strays of an answered split and of split 12 on that slot count, then P's failed answer after
+    // the close counts, and Q's dropped packet does not.
+    close_gates();
+    data = preloaded_page(0);
+    plan(data, SPLIT_P, PLAN_FAIL);
+    net_gate[{data.key, 4'(SPLIT_P)}] = 1;
+    net_gate[{data.key, 4'(SPLIT_Q)}] = 2;
+    page = queue_read(data, 0);
+    waited = 0;
+    while (!(page.record_seen && !rx_busy && rx_current == null) && waited < 4000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!page.record_seen || !page.closed || page.answered_count != DATA_SPLITS)
+      fail($sformatf("gated parity: completion seen %b, closed %b, %0d answers", page.record_seen, page.closed,
+                     page.answered_count));
+    net_stray(page.slot, 3, STATUS_FAILED);
+    net_stray(page.slot, 12, STATUS_TAKEN_FAILED);
+    net_stray(page.slot, 5, STATUS_PACKET);
+    waited = 0;
+    while ((net_urgent.size() != 0 || rx_current != null || rx_busy) && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    cycles(8);
+    splits += 2;
+    expect_statistics(splits, 0, "strays on a closed page's slot");
+    gate_open[1] = 1;
+    waited = 0;
+    while (page.answered_count < SPLITS - 1 && waited < 800) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    cycles(8);
+    splits += 1;
+    expect_statistics(splits, 0, "a failed answer after the close");
+    gate_open[2] = 1;
+    wait_quiet(2000, "a closed page's last answers");
+    expect_statistics(splits, 0, "a dropped packet after the close");
+    check_registers();
+
+    // Status beats after the first beat of a packet belong to the packet.
+    for (int round = 0; round < 2; round++) begin
+      rx_inner_status = (round == 0) ? STATUS_FAILED : STATUS_TAKEN_FAILED;
+      for (int i = 0; i < 6; i++)
+        void'(queue_read(preloaded_page(i % 2), i % 2));
+      wait_quiet(4000, "failed status on beats inside packets");
+      expect_statistics(splits, 0, "failed status on beats inside packets");
+    end
+    rx_inner_status = -1;
+    check_registers();
+
+    // A failed status offered during a core reset is not taken, since net_rx_ready is low, and the
+    // network withdraws it with the reset. A ring read meanwhile gets error.
+    offer_through_reset(0, 2, STATUS_FAILED, 0);
+    expect_statistics(0, 0, "a failed status offered during a core reset");
+    check_registers();
+
+    // The same status kept up across the end of the reset is taken once, when ready rises.
+    offer_through_reset(0, 2, STATUS_TAKEN_FAILED, 1);
+    expect_statistics(1, 0, "a failed status offered across the end of a core reset");
+    check_registers();
+
+    // A failed status accepted just before a core reset is cleared with the count.
+    for (int lead = 0; lead < 4; lead++) begin
+      previous = statistics.splits_failed;
+      net_stray(7, 1, STATUS_FAILED);
+      waited = 0;
+      while (statistics.splits_failed == previous && waited < 200) begin
+        @(posedge core_clk);
+        waited++;
+      end
+      if (statistics.splits_failed == previous)
+        fail("a stray failed status before a core reset was not taken");
+      cycles(lead);
+      core_reset(CORE_RESET_MIN_NS);
+      cycles(200);
+      expected_status = 1;
+      expect_statistics(0, 0, $sformatf("a failed status %0d cycles before a core reset", lead));
+    end
+    check_registers();
+  endtask
+
+  // Reads while the counts move, back-to-back requests, bad addresses and the two resets.
+  task automatic test_statistics_ring();
+    read_page held;
+    logic [31:0] splits;
+    logic [31:0] pages;
+    logic [2:0] seen [$];
+    logic [12:0] first [4];
+    logic [12:0] second [4];
+    logic [2:0] second_op [4];
+    logic [12:0] above [8];
+    int spacings [3];
+    int moved;
+    int waited;
+    bit running;
+    start_afresh();
+    load_entries(0, 2);
+    set_streams(100);
+    net_delay_max = 6;
+
+    // An error record counts when host_cp takes it, not while it is offered.
+    cp_ready_percent = 0;
+    held = queue_read(new_page(), 12);
+    waited = 0;
+    while (!(host_cp_valid && host_cp_read && host_cp_tag == held.tag) && waited < 400) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (waited >= 400)
+      fail("the error record of a read on an unloaded entry was not offered");
+    cycles(100);
+    expect_statistics(0, 0, "an error record offered and held");
+    cp_ready_percent = 100;
+    wait_quiet(2000, "an error record let go");
+    expect_statistics(0, 1, "an error record taken");
+
+    // A failed status for a free slot every few cycles, and every other time a read on an unloaded
+    // entry, whose error record host_cp takes at random.
+    cp_ready_percent = 40;
+    moved = statistic_moved;
+    spacings = '{60, 25, 7};
+    foreach (spacings[k]) begin
+      running = 1;
+      fork
+        begin
+          for (int i = 0; i < 48; i++) begin
+            net_stray($urandom_range(SLOTS - 1, 0), $urandom_range(SPLITS - 1, 0),
+                      chance(50) ? STATUS_FAILED : STATUS_TAKEN_FAILED);
+            if (i % 2 == 0)
+              void'(queue_read(new_page(), 12 + i % 4));
+            cycles(spacings[k]);
+          end
+          wait_quiet(4000, "counts moving under ring reads");
+          running = 0;
+        end
+        read_statistics_while(running);
+      join
+    end
+    cp_ready_percent = 100;
+    if (statistic_moved - moved < 10)
+      fail($sformatf("only %0d ring reads were in flight while a count moved", statistic_moved - moved));
+    check_registers();
+
+    // Two requests in consecutive ring cycles: the first is answered, the second busy.
+    first = '{REG_RD_SPLITS_FAILED, REG_RD_PAGES_FAILED, REG_RD_SPLITS_FAILED, REG_RD_PAGES_FAILED};
+    second = '{REG_RD_PAGES_FAILED, REG_RD_SPLITS_FAILED, REG_RD_SPLITS_FAILED, 13'h107};
+    second_op = '{OP_READ, OP_READ, OP_WRITE, OP_READ};
+    for (int round = 0; round < 4; round++) begin
+      net_stray(9, 3, STATUS_FAILED);
+      void'(queue_read(new_page(), 13));
+      ring_responses.delete();
+      @(negedge ring_clk);
+      ring_owed = ring_owed + 2;
+      ring_in_valid = 1;
+      ring_in_data = flit(RING_ID, MASTER_ID, OP_READ, first[round], 0);
+      @(negedge ring_clk);
+      ring_in_data = flit(RING_ID, MASTER_ID, second_op[round], second[round], 32'h1);
+      @(negedge ring_clk);
+      ring_in_valid = 0;
+      repeat (RING_RESPONSE_CYCLES + 2) @(negedge ring_clk);
+      seen.delete();
+      foreach (ring_responses[i])
+        seen.push_back(ring_responses[i][47:45]);
+      if (seen.size() != 2 || !(OP_OK inside {seen}) || !(OP_BUSY inside {seen}))
+        fail($sformatf("back-to-back requests of the counts, round %0d: %0d responses", round, seen.size()));
+      foreach (ring_responses[i])
+        if (ring_responses[i][47:45] == OP_BUSY && (ring_responses[i][44:32] != second[round] || ring_responses[i][31:0] != 0))
+          fail($sformatf("back-to-back requests of the counts, round %0d: busy response %h", round, ring_responses[i]));
+        else if (ring_responses[i][47:45] == OP_OK && ring_responses[i][44:32] != first[round])
+          fail($sformatf("back-to-back requests of the counts, round %0d: ok response %h", round, ring_responses[i]));
+      ring_responses.delete();
+    end
+    wait_quiet(2000, "back-to-back requests");
+    check_registers();
+
+    // Writes to the counts and every access above them are bad addresses, and the counts stay.
+    splits = statistics.splits_failed;
+    pages = statistics.pages_failed;
+    if (splits == 0 || pages == 0)
+      fail("bad addresses: the counts are still 0, so a write could not show");
+    for (int k = 0; k < 4; k++)
+      ring_expect(OP_WRITE, (k < 2) ? REG_RD_SPLITS_FAILED : REG_RD_PAGES_FAILED, k[0] ? 32'hffff_ffff : 32'h0,
+                  OP_BAD_ADDRESS, 0, 32'hffff_ffff);
+    above = '{13'h107, 13'h108, 13'h10f, 13'h110, 13'h1ff, 13'h200, 13'h1000, 13'h1fff};
+    foreach (above[k]) begin
+      ring_expect(OP_READ, above[k], 0, OP_BAD_ADDRESS, 0, 32'hffff_ffff);
+      ring_expect(OP_WRITE, above[k], 32'h0, OP_BAD_ADDRESS, 0, 32'hffff_ffff);
+    end
+    expect_statistics(splits, pages, "writes to the counts");
+
+    // A ring reset alone leaves both counts, also with a read of one in flight.
+    for (int round = 0; round < 2; round++) begin
+      if (round == 1) begin
+        ring_responses.delete();
+        @(negedge ring_clk);
+        ring_owed = ring_owed + 1;
+        ring_in_valid = 1;
+        ring_in_data = flit(RING_ID, MASTER_ID, OP_READ, REG_RD_PAGES_FAILED, 0);
+        @(negedge ring_clk);
+        ring_in_valid = 0;
+        repeat ($urandom_range(3, 0)) @(negedge ring_clk);
+      end
+      ring_reset(RING_RESET_MIN_NS);
+      repeat (4) @(negedge ring_clk);
+      ring_responses.delete();
+      expect_statistics(splits, pages, "after a ring reset");
+    end
+
+    // a core reset alone clears both, and they count from 0 again
+    core_reset(CORE_RESET_MIN_NS);
+    cycles(200);
+    expected_status = 1;
+    expect_statistics(0, 0, "after a core reset");
+    net_stray(2, 2, STATUS_TAKEN_FAILED);
+    void'(queue_read(new_page(), 14));
+    wait_quiet(2000, "counts after a core reset");
+    expect_statistics(1, 1, "counting after a core reset");
+    check_registers();
+  endtask
+
   // DISPATCH
 
   task automatic prepare_test();
-    if (test == "table")
+    int from;
+    from = 0;
+    for (int i = 0; i <= test.len(); i++)
+      if (i == test.len() || test[i] == ",") begin
+        test_names.push_back(test.substr(from, i - 1));
+        from = i + 1;
+      end
+    cycle_limit = cycle_limit * test_names.size();
+    if (test_names[0] == "table")
       prepare_table();
   endtask
 
   // Each test runs in an initial block of its own, started by the main block after reset and
   // ended by setting test_done. The simulator then builds one routine per test rather than one for
-  // the whole bench, which it compiles much faster. An unknown name fails in the main block.
-  bit test_started = 0;
+  // the whole bench, which it compiles much faster. A run may name several tests separated by
+  // commas, which run one after the other. An unknown name fails in the main block.
+  string test_names [$];
+  string running_test = "";
+  event test_start;
   bit test_done = 0;
 
   function automatic bit known_test(string name);
-    return name inside {"workload", "evict", "read", "failures", "protocol", "core_reset", "ring_reset", "reset_min", "ring", "table", "backpressure", "protocol_model"};
+    return name inside {"workload", "evict", "read", "failures", "protocol", "core_reset", "ring_reset", "reset_min", "ring", "table", "backpressure", "protocol_model",
+                        "statistics_healthy", "statistics_failures", "statistics_stray", "statistics_ring"};
   endfunction
 
-  initial begin
-    wait (test_started);
-    if (test == "workload") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "workload") begin
       test_workload();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "evict") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "evict") begin
       test_evict();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "read") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "read") begin
       test_read();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "failures") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "failures") begin
       test_failures();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "protocol") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "protocol") begin
       test_protocol();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "core_reset") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "core_reset") begin
       test_core_reset();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "ring_reset") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "ring_reset") begin
       test_ring_reset();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "reset_min") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "reset_min") begin
       test_reset_min();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "ring") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "ring") begin
       test_ring();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "table") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "table") begin
       test_table();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "backpressure") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "backpressure") begin
       test_backpressure();
       test_done = 1;
     end
   end
 
-  initial begin
-    wait (test_started);
-    if (test == "protocol_model") begin
+  initial forever begin
+    @(test_start);
+    if (running_test == "protocol_model") begin
       test_protocol_model();
       test_done = 1;
     end
   end
 
+  initial forever begin
+    @(test_start);
+    if (running_test == "statistics_healthy") begin
+      test_statistics_healthy();
+      test_done = 1;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (running_test == "statistics_failures") begin
+      test_statistics_failures();
+      test_done = 1;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (running_test == "statistics_stray") begin
+      test_statistics_stray();
+      test_done = 1;
+    end
+  end
+
+  initial forever begin
+    @(test_start);
+    if (running_test == "statistics_ring") begin
+      test_statistics_ring();
+      test_done = 1;
+    end
+  end
+
   task automatic run_test();
-    if (!known_test(test)) begin
-      fail($sformatf("unknown test %s", test));
-      return;
+    foreach (test_names[i])
+      if (!known_test(test_names[i])) begin
+        fail($sformatf("unknown test %s", test_names[i]));
+        return;
+      end else if (i > 0 && test_names[i] inside {"table", "reset_min"}) begin
+        fail($sformatf("test %s must come first in a run", test_names[i]));
+        return;
+      end
+    foreach (test_names[i]) begin
+      test_done = 0;
+      running_test = test_names[i];
+      -> test_start;
+      wait (test_done);
     end
-    test_started = 1;
-    wait (test_done);
   endtask
