// Erasure-coding engine, one flat level.
module ece #(
  parameter int LANES = 32
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [7:0]   ring_id,

  // HOST, WEST EDGE
  input  logic         host_ev_valid,
  output logic         host_ev_ready,
  input  logic [255:0] host_ev_data,
  input  logic         host_ev_last,
  input  logic [39:0]  host_ev_key,
  input  logic [3:0]   host_ev_place,
  input  logic [15:0]  host_ev_tag,
  output logic         host_cp_valid,
  input  logic         host_cp_ready,
  output logic [15:0]  host_cp_tag,
  output logic         host_cp_read,
  output logic         host_cp_error,
  input  logic         host_rq_valid,
  output logic         host_rq_ready,
  input  logic [63:0]  host_rq_addr,
  input  logic [39:0]  host_rq_key,
  input  logic [3:0]   host_rq_place,
  input  logic [15:0]  host_rq_tag,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [255:0] host_rd_data,
  output logic [63:0]  host_rd_addr,
  output logic [15:0]  host_rd_tag,

  // NETWORK, EAST EDGE
  output logic         net_tx_valid,
  input  logic         net_tx_ready,
  output logic [255:0] net_tx_data,
  output logic [7:0]   net_tx_node,
  output logic [39:0]  net_tx_key,
  output logic [3:0]   net_tx_split,
  output logic         net_tx_last,
  input  logic         net_rx_valid,
  output logic         net_rx_ready,
  input  logic [255:0] net_rx_data,
  input  logic [4:0]   net_rx_slot,
  input  logic [3:0]   net_rx_split,
  input  logic [1:0]   net_rx_status,
  input  logic         net_rx_last,
  output logic         net_cmd_valid,
  input  logic         net_cmd_ready,
  output logic         net_cmd_cancel,
  output logic [7:0]   net_cmd_node,
  output logic [39:0]  net_cmd_key,
  output logic [3:0]   net_cmd_split,
  output logic [4:0]   net_cmd_slot,

  // RING, NORTH EDGE
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data
);

  // Depth of the egress queue in net_port, which covers the credit loop from enc_acc
  localparam int TX_CREDITS = 5;

  // RESETS
  // The ready and valid pins of each port group are held low by a copy of the core reset of their
  // own, one edge behind it, placed beside the port registers.
  logic core_reset_n;
  logic host_pins_reset_n;
  logic net_pins_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .test_mode   (test_mode),
    .reset_n     (core_reset_n)
  );

  reset_stage u_host_pins_reset (
    .clk            (core_clk),
    .raw_reset_n    (core_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (core_reset_n),
    .reset_n        (host_pins_reset_n)
  );

  reset_stage u_net_pins_reset (
    .clk            (core_clk),
    .raw_reset_n    (core_rst_n),
    .test_mode      (test_mode),
    .synced_reset_n (core_reset_n),
    .reset_n        (net_pins_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .raw_reset_n (ring_rst_n),
    .test_mode   (test_mode),
    .reset_n     (ring_reset_n)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // EVICTION SIDE
  logic          ev_valid;
  logic          ev_ready;
  logic [255:0]  ev_data;
  logic          ev_last;
  logic [39:0]   ev_key;
  logic [3:0]    ev_place;
  logic [15:0]   ev_tag;
  logic          ecp_valid;
  logic          ecp_ready;
  logic [15:0]   ecp_tag;
  logic          ecp_error;
  logic          tx_valid;
  logic [255:0]  tx_data;
  logic [7:0]    tx_node;
  logic [39:0]   tx_key;
  logic [3:0]    tx_split;
  logic          tx_last;
  logic [2:0]    tx_context;
  logic          tx_credit;
  logic          tx_done;
  logic [2:0]    tx_done_context;
  logic          ev_framing_error;

  // PORT FORMATTER AND RING NETS
  logic          rq_valid;
  logic [63:0]   rq_addr;
  logic [39:0]   rq_key;
  logic [3:0]    rq_place;
  logic [15:0]   rq_tag;
  logic          rx_valid;
  logic [255:0]  rx_data;
  logic [4:0]    rx_slot;
  logic [3:0]    rx_split;
  logic [1:0]    rx_status;
  logic          rx_last;
  logic          cmd_ready;
  logic          rd_ready;
  logic          rcp_ready;
  logic          rcp_sent;
  logic [1279:0] table_node;
  logic [15:0]   table_valid;

  // READ SIDE
  // Nets driven by the read side toward the port formatters and ring_if. The nets that the port
  // formatters and ring_if drive (rq_valid, rq_addr, rq_key, rq_place, rq_tag, rx_valid, rx_data,
  // rx_slot, rx_split, rx_status, rx_last, cmd_ready, rd_ready, rcp_ready, rcp_sent, table_node, table_valid)
  // are declared with those units.
  logic         rq_ready;
  logic [5:0]   rq_credit;
  logic         rx_ready;
  logic         cmd_valid;
  logic         cmd_cancel;
  logic [7:0]   cmd_node;
  logic [39:0]  cmd_key;
  logic [3:0]   cmd_split;
  logic [4:0]   cmd_slot;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic [63:0]  rd_addr;
  logic [15:0]  rd_tag;
  logic         rcp_valid;
  logic [15:0]  rcp_tag;
  logic         rcp_error;
  logic         rx_protocol_error;
  logic         rx_stray;

  // Between the read-side units
  logic         rx_hold;
  logic         rx_first_waiting;
  logic         access_valid;
  logic         access_fold;
  logic         access_bank;
  logic [7:0]   access_row;
  logic [3:0]   access_split;
  logic         access_handoff;
  logic [255:0] pass_data;
  logic         return_pending;
  logic         return_beat;
  logic         return_record;
  logic [4:0]   return_slot;
  logic [63:0]  return_addr;
  logic [15:0]  return_tag;
  logic         rebuild_valid;
  logic         rebuild_ready;
  logic [4:0]   rebuild_slot;
  logic [2:0]   rebuild_first;
  logic [3:0]   rebuild_second;
  logic [63:0]  rebuild_addr;
  logic [15:0]  rebuild_tag;
  logic         handoff_valid;
  logic         handoff_ready;
  logic [4:0]   handoff_slot;
  logic [2:0]   handoff_first;
  logic [3:0]   handoff_second;
  logic         handoff_row;
  logic [3:0]   handoff_beat;
  logic [63:0]  handoff_addr;
  logic         handoff_close;
  logic         handoff_good;
  logic         record_valid;
  logic [4:0]   record_slot;
  logic [1:0]   syndrome_request;
  logic [7:0]   syndrome_row0;
  logic [7:0]   syndrome_row1;
  logic [1:0]   syndrome_grant;
  logic [511:0] syndrome_data;

  slot_tracker u_slot_tracker (
    .core_clk          (core_clk),
    .scan_en           (scan_en),
    .core_reset_n      (core_reset_n),
    .rq_valid          (rq_valid),
    .rq_ready          (rq_ready),
    .rq_addr           (rq_addr),
    .rq_key            (rq_key),
    .rq_place          (rq_place),
    .rq_tag            (rq_tag),
    .rq_credit         (rq_credit),
    .rx_valid          (rx_valid),
    .rx_ready          (rx_ready),
    .rx_slot           (rx_slot),
    .rx_split          (rx_split),
    .rx_status         (rx_status),
    .rx_last           (rx_last),
    .rx_hold           (rx_hold),
    .rx_first_waiting  (rx_first_waiting),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_cancel        (cmd_cancel),
    .cmd_node          (cmd_node),
    .cmd_key           (cmd_key),
    .cmd_split         (cmd_split),
    .cmd_slot          (cmd_slot),
    .rcp_valid         (rcp_valid),
    .rcp_ready         (rcp_ready),
    .rcp_tag           (rcp_tag),
    .rcp_error         (rcp_error),
    .rcp_sent          (rcp_sent),
    .table_node        (table_node),
    .table_valid       (table_valid),
    .rx_protocol_error (rx_protocol_error),
    .rx_stray          (rx_stray),
    .access_valid      (access_valid),
    .access_fold       (access_fold),
    .access_bank       (access_bank),
    .access_row        (access_row),
    .access_split      (access_split),
    .access_handoff    (access_handoff),
    .return_pending    (return_pending),
    .return_beat       (return_beat),
    .return_record     (return_record),
    .return_slot       (return_slot),
    .return_addr       (return_addr),
    .return_tag        (return_tag),
    .rebuild_valid     (rebuild_valid),
    .rebuild_ready     (rebuild_ready),
    .rebuild_slot      (rebuild_slot),
    .rebuild_first     (rebuild_first),
    .rebuild_second    (rebuild_second),
    .rebuild_addr      (rebuild_addr),
    .rebuild_tag       (rebuild_tag),
    .handoff_valid     (handoff_valid),
    .handoff_ready     (handoff_ready),
    .handoff_slot      (handoff_slot),
    .handoff_first     (handoff_first),
    .handoff_second    (handoff_second),
    .handoff_row       (handoff_row),
    .handoff_beat      (handoff_beat),
    .handoff_addr      (handoff_addr),
    .handoff_close     (handoff_close),
    .handoff_good      (handoff_good),
    .record_valid      (record_valid),
    .record_slot       (record_slot)
  );

  dec_acc u_dec_acc (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .rx_valid         (rx_valid),
    .rx_data          (rx_data),
    .access_valid     (access_valid),
    .access_fold      (access_fold),
    .access_bank      (access_bank),
    .access_row       (access_row),
    .access_split     (access_split),
    .access_handoff   (access_handoff),
    .pass_data        (pass_data),
    .syndrome_request (syndrome_request),
    .syndrome_row0    (syndrome_row0),
    .syndrome_row1    (syndrome_row1),
    .syndrome_grant   (syndrome_grant),
    .syndrome_data    (syndrome_data)
  );

  solver u_solver (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .rx_valid         (rx_valid),
    .rx_hold          (rx_hold),
    .rx_ready         (rx_ready),
    .return_pending   (return_pending),
    .return_beat      (return_beat),
    .return_record    (return_record),
    .return_slot      (return_slot),
    .return_addr      (return_addr),
    .return_tag       (return_tag),
    .pass_data        (pass_data),
    .rebuild_valid    (rebuild_valid),
    .rebuild_ready    (rebuild_ready),
    .rebuild_slot     (rebuild_slot),
    .rebuild_first    (rebuild_first),
    .rebuild_second   (rebuild_second),
    .rebuild_addr     (rebuild_addr),
    .rebuild_tag      (rebuild_tag),
    .handoff_valid    (handoff_valid),
    .handoff_ready    (handoff_ready),
    .handoff_slot     (handoff_slot),
    .handoff_first    (handoff_first),
    .handoff_second   (handoff_second),
    .handoff_row      (handoff_row),
    .handoff_beat     (handoff_beat),
    .handoff_addr     (handoff_addr),
    .handoff_close    (handoff_close),
    .handoff_good     (handoff_good),
    .syndrome_request (syndrome_request),
    .syndrome_row0    (syndrome_row0),
    .syndrome_row1    (syndrome_row1),
    .syndrome_grant   (syndrome_grant),
    .syndrome_data    (syndrome_data),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_data          (rd_data),
    .rd_addr          (rd_addr),
    .rd_tag           (rd_tag),
    .record_valid     (record_valid),
    .record_slot      (record_slot)
  );

  host_port u_host_port (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .core_reset_n  (core_reset_n),
    .pins_reset_n  (host_pins_reset_n),
    .host_ev_valid (host_ev_valid),
    .host_ev_ready (host_ev_ready),
    .host_ev_data  (host_ev_data),
    .host_ev_last  (host_ev_last),
    .host_ev_key   (host_ev_key),
    .host_ev_place (host_ev_place),
    .host_ev_tag   (host_ev_tag),
    .host_cp_valid (host_cp_valid),
    .host_cp_ready (host_cp_ready),
    .host_cp_tag   (host_cp_tag),
    .host_cp_read  (host_cp_read),
    .host_cp_error (host_cp_error),
    .host_rq_valid (host_rq_valid),
    .host_rq_ready (host_rq_ready),
    .host_rq_addr  (host_rq_addr),
    .host_rq_key   (host_rq_key),
    .host_rq_place (host_rq_place),
    .host_rq_tag   (host_rq_tag),
    .host_rd_valid (host_rd_valid),
    .host_rd_ready (host_rd_ready),
    .host_rd_data  (host_rd_data),
    .host_rd_addr  (host_rd_addr),
    .host_rd_tag   (host_rd_tag),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_data       (ev_data),
    .ev_last       (ev_last),
    .ev_key        (ev_key),
    .ev_place      (ev_place),
    .ev_tag        (ev_tag),
    .ecp_valid     (ecp_valid),
    .ecp_ready     (ecp_ready),
    .ecp_tag       (ecp_tag),
    .ecp_error     (ecp_error),
    .rq_valid      (rq_valid),
    .rq_ready      (rq_ready),
    .rq_credit     (rq_credit),
    .rq_addr       (rq_addr),
    .rq_key        (rq_key),
    .rq_place      (rq_place),
    .rq_tag        (rq_tag),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_data       (rd_data),
    .rd_addr       (rd_addr),
    .rd_tag        (rd_tag),
    .rcp_valid     (rcp_valid),
    .rcp_ready     (rcp_ready),
    .rcp_tag       (rcp_tag),
    .rcp_error     (rcp_error),
    .rcp_sent      (rcp_sent)
  );

  net_port #(
    .TX_CREDITS (TX_CREDITS)
  ) u_net_port (
    .core_clk        (core_clk),
    .scan_en         (scan_en),
    .core_reset_n    (core_reset_n),
    .pins_reset_n    (net_pins_reset_n),
    .net_tx_valid    (net_tx_valid),
    .net_tx_ready    (net_tx_ready),
    .net_tx_data     (net_tx_data),
    .net_tx_node     (net_tx_node),
    .net_tx_key      (net_tx_key),
    .net_tx_split    (net_tx_split),
    .net_tx_last     (net_tx_last),
    .net_rx_valid    (net_rx_valid),
    .net_rx_ready    (net_rx_ready),
    .net_rx_data     (net_rx_data),
    .net_rx_slot     (net_rx_slot),
    .net_rx_split    (net_rx_split),
    .net_rx_status   (net_rx_status),
    .net_rx_last     (net_rx_last),
    .net_cmd_valid   (net_cmd_valid),
    .net_cmd_ready   (net_cmd_ready),
    .net_cmd_cancel  (net_cmd_cancel),
    .net_cmd_node    (net_cmd_node),
    .net_cmd_key     (net_cmd_key),
    .net_cmd_split   (net_cmd_split),
    .net_cmd_slot    (net_cmd_slot),
    .tx_valid        (tx_valid),
    .tx_data         (tx_data),
    .tx_node         (tx_node),
    .tx_key          (tx_key),
    .tx_split        (tx_split),
    .tx_last         (tx_last),
    .tx_context      (tx_context),
    .tx_credit       (tx_credit),
    .tx_done         (tx_done),
    .tx_done_context (tx_done_context),
    .rx_valid        (rx_valid),
    .rx_ready        (rx_ready),
    .rx_data         (rx_data),
    .rx_slot         (rx_slot),
    .rx_split        (rx_split),
    .rx_status       (rx_status),
    .rx_last         (rx_last),
    .rx_first_waiting (rx_first_waiting),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_cancel      (cmd_cancel),
    .cmd_node        (cmd_node),
    .cmd_key         (cmd_key),
    .cmd_split       (cmd_split),
    .cmd_slot        (cmd_slot)
  );

  enc_acc #(
    .TX_CREDITS (TX_CREDITS)
  ) u_enc_acc (
    .core_clk         (core_clk),
    .scan_en          (scan_en),
    .core_reset_n     (core_reset_n),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_data          (ev_data),
    .ev_last          (ev_last),
    .ev_key           (ev_key),
    .ev_place         (ev_place),
    .ev_tag           (ev_tag),
    .table_node       (table_node),
    .table_valid      (table_valid),
    .tx_valid         (tx_valid),
    .tx_data          (tx_data),
    .tx_node          (tx_node),
    .tx_key           (tx_key),
    .tx_split         (tx_split),
    .tx_last          (tx_last),
    .tx_context       (tx_context),
    .tx_credit        (tx_credit),
    .tx_done          (tx_done),
    .tx_done_context  (tx_done_context),
    .ecp_valid        (ecp_valid),
    .ecp_ready        (ecp_ready),
    .ecp_tag          (ecp_tag),
    .ecp_error        (ecp_error),
    .ev_framing_error (ev_framing_error)
  );

  ring_if u_ring_if (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .ring_id           (ring_id),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .table_node        (table_node),
    .table_valid       (table_valid),
    .rx_protocol_error (rx_protocol_error),
    .rx_stray          (rx_stray),
    .ev_framing_error  (ev_framing_error)
  );


endmodule
