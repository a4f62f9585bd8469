// East-edge port formatter for the network streams.
module net_port #(
  parameter int TX_CREDITS = 5
) (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_reset_n,
  input  logic         pins_reset_n,  // copy of core_reset_n placed beside the port registers

  // NETWORK PINS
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

  // EGRESS FROM enc_acc
  input  logic         tx_valid,
  input  logic [255:0] tx_data,
  input  logic [7:0]   tx_node,
  input  logic [39:0]  tx_key,
  input  logic [3:0]   tx_split,
  input  logic         tx_last,
  input  logic [2:0]   tx_context,
  output logic         tx_credit,
  output logic         tx_done,
  output logic [2:0]   tx_done_context,

  // READ SIDE
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [255:0] rx_data,
  output logic [4:0]   rx_slot,
  output logic [3:0]   rx_split,
  output logic [1:0]   rx_status,
  output logic         rx_last,
  output logic         rx_first_waiting,  // a first beat taken from the pins is not yet with the tracker
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic         cmd_cancel,
  input  logic [7:0]   cmd_node,
  input  logic [39:0]  cmd_key,
  input  logic [3:0]   cmd_split,
  input  logic [4:0]   cmd_slot
);

  localparam int TX_WIDTH = 256 + 8 + 40 + 4 + 1 + 3;
  localparam int COUNT_BITS = $clog2(TX_CREDITS + 1);

  logic clk;

  // Egress queue
  logic [TX_CREDITS-1:0][TX_WIDTH-1:0] queue;
  logic [TX_CREDITS-1:0]   queue_head;      // one-hot
  logic [TX_CREDITS-1:0]   queue_tail;      // one-hot
  logic [TX_WIDTH-1:0]     head_entry;
  logic [COUNT_BITS-1:0]   queue_count;
  logic [COUNT_BITS-1:0]   queue_count_kept;
  logic [COUNT_BITS-1:0]   queue_count_popped;
  logic                    queue_push;
  logic                    queue_pop;
  logic                    tx_out_valid;
  logic                    tx_load;
  logic [2:0]              tx_out_context;
  logic [2:0]              head_context;
  logic                    head_last;
  logic [3:0]              head_split;
  logic [39:0]             head_key;
  logic [7:0]              head_node;
  logic [255:0]            head_data;

  logic                    rx_in_ready;
  logic                    cmd_out_valid;

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (!core_reset_n | tx_valid | (queue_count != '0) | tx_out_valid | tx_done
                | net_rx_valid | rx_valid | cmd_valid | cmd_out_valid),
    .scan_en   (scan_en),
    .gated_clk (clk)
  );

  // EGRESS QUEUE
  // enc_acc issues a beat only against a credit, so the queue never overflows and the fold
  // pipeline never stalls.
  assign queue_push = tx_valid;
  assign tx_load = !tx_out_valid | net_tx_ready;
  assign queue_pop = tx_load & (queue_count != '0);
  assign queue_count_kept = queue_count + COUNT_BITS'(queue_push);
  assign queue_count_popped = queue_count_kept - 1'b1;

  // The pointers are one-hot because the depth is not a power of two
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      queue_head <= TX_CREDITS'(1);
      queue_tail <= TX_CREDITS'(1);
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= {queue_head[TX_CREDITS-2:0], queue_head[TX_CREDITS-1]};
      end
      if (queue_push) begin
        queue_tail <= {queue_tail[TX_CREDITS-2:0], queue_tail[TX_CREDITS-1]};
      end
      queue_count <= queue_pop ? queue_count_popped : queue_count_kept;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < TX_CREDITS; entry++) begin
      if (queue_push & queue_tail[entry]) begin
        queue[entry] <= {tx_context, tx_last, tx_split, tx_key, tx_node, tx_data};
      end
    end
  end

  always_comb begin
    head_entry = '0;
    for (int entry = 0; entry < TX_CREDITS; entry++) begin
      head_entry = head_entry | (queue[entry] & {TX_WIDTH{queue_head[entry]}});
    end
  end

  // EGRESS PINS
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tx_out_valid <= 1'b0;
      tx_credit <= 1'b0;
      tx_done <= 1'b0;
    end else begin
      if (tx_load) begin
        tx_out_valid <= queue_count != '0;
      end
      tx_credit <= queue_pop;
      tx_done <= net_tx_valid & net_tx_ready & (net_tx_split == 4'd9) & net_tx_last;
    end
  end

  assign {head_context, head_last, head_split, head_key, head_node, head_data} = head_entry;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      tx_out_context <= head_context;
      net_tx_split <= head_split;
      net_tx_key <= head_key;
      net_tx_node <= head_node;
      net_tx_data <= head_data;
    end
    tx_done_context <= tx_out_context;
  end

  // net_tx_last is reset so that no control pin is unknown after reset
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      net_tx_last <= 1'b0;
    end else if (queue_pop) begin
      net_tx_last <= head_last;
    end
  end

  assign net_tx_valid = tx_out_valid & pins_reset_n;

  // RESPONSE INPUT
  skid_buffer #(
    .WIDTH (256 + 5 + 4 + 2 + 1)
  ) u_response_buffer (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .in_valid  (net_rx_valid),
    .in_ready  (rx_in_ready),
    .in_data   ({net_rx_data, net_rx_slot, net_rx_split, net_rx_status, net_rx_last}),
    .out_valid (rx_valid),
    .out_ready (rx_ready),
    .out_data  ({rx_data, rx_slot, rx_split, rx_status, rx_last})
  );

  assign net_rx_ready = rx_in_ready & pins_reset_n;

  // FIRST BEATS IN THE BUFFER
  // The slot tracker judges a first beat when it takes it from the buffer. The packets are framed
  // here as the tracker frames them, at the buffer's input and at its output, and the first beats
  // between the two are counted, so that the tracker can hold back a change of slot ownership
  // until every first beat taken before it has been judged.
  logic       rx_in_fire;
  logic       rx_out_fire;
  logic       rx_in_packet;               // framing at the input: a packet's later beats follow
  logic       rx_out_packet;              // the same at the output
  logic [1:0] rx_first_count;

  assign rx_in_fire = net_rx_valid & rx_in_ready;
  assign rx_out_fire = rx_valid & rx_ready;
  assign rx_first_waiting = rx_first_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      rx_in_packet <= 1'b0;
      rx_out_packet <= 1'b0;
      rx_first_count <= 2'd0;
    end else begin
      if (rx_in_fire) begin
        rx_in_packet <= rx_in_packet ? !net_rx_last : ((net_rx_status == 2'd0) & !net_rx_last);
      end
      if (rx_out_fire) begin
        rx_out_packet <= rx_out_packet ? !rx_last : ((rx_status == 2'd0) & !rx_last);
      end
      rx_first_count <= rx_first_count + 2'(rx_in_fire & !rx_in_packet) - 2'(rx_out_fire & !rx_out_packet);
    end
  end

  // COMMAND OUTPUT
  skid_buffer #(
    .WIDTH      (1 + 8 + 40 + 4 + 5),
    .RESET_DATA (1'b1)
  ) u_command_buffer (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .in_valid  (cmd_valid),
    .in_ready  (cmd_ready),
    .in_data   ({cmd_cancel, cmd_node, cmd_key, cmd_split, cmd_slot}),
    .out_valid (cmd_out_valid),
    .out_ready (net_cmd_ready),
    .out_data  ({net_cmd_cancel, net_cmd_node, net_cmd_key, net_cmd_split, net_cmd_slot})
  );

  assign net_cmd_valid = cmd_out_valid & pins_reset_n;

endmodule
