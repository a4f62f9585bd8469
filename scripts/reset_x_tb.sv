// Checks that no output of the block is unknown after a reset from an unknown state.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_HALF_PERIOD = 0.4715;  // 1.06 GHz
  localparam real RING_HALF_PERIOD = 5.0;     // 100 MHz
  localparam real RESET_LENGTH = 50.0;        // shortest reset of either domain, five ring_clk periods
  localparam real WATCH_TIME = 300.0;

  // PORTS
  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [7:0]   ring_id = 8'h5a;
  logic         host_ev_valid = 1'b0;
  logic         host_ev_ready;
  logic [255:0] host_ev_data = '0;
  logic         host_ev_last = 1'b0;
  logic [39:0]  host_ev_key = '0;
  logic [3:0]   host_ev_place = '0;
  logic [15:0]  host_ev_tag = '0;
  logic         host_cp_valid;
  logic         host_cp_ready = 1'b1;
  logic [15:0]  host_cp_tag;
  logic         host_cp_read;
  logic         host_cp_error;
  logic         host_rq_valid = 1'b0;
  logic         host_rq_ready;
  logic [63:0]  host_rq_addr = '0;
  logic [39:0]  host_rq_key = '0;
  logic [3:0]   host_rq_place = '0;
  logic [15:0]  host_rq_tag = '0;
  logic         host_rd_valid;
  logic         host_rd_ready = 1'b1;
  logic [255:0] host_rd_data;
  logic [63:0]  host_rd_addr;
  logic [15:0]  host_rd_tag;
  logic         net_tx_valid;
  logic         net_tx_ready = 1'b1;
  logic [255:0] net_tx_data;
  logic [7:0]   net_tx_node;
  logic [39:0]  net_tx_key;
  logic [3:0]   net_tx_split;
  logic         net_tx_last;
  logic         net_rx_valid = 1'b0;
  logic         net_rx_ready;
  logic [255:0] net_rx_data = '0;
  logic [4:0]   net_rx_slot = '0;
  logic [3:0]   net_rx_split = '0;
  logic [1:0]   net_rx_status = '0;
  logic         net_rx_last = 1'b0;
  logic         net_cmd_valid;
  logic         net_cmd_ready = 1'b1;
  logic         net_cmd_cancel;
  logic [7:0]   net_cmd_node;
  logic [39:0]  net_cmd_key;
  logic [3:0]   net_cmd_split;
  logic [4:0]   net_cmd_slot;
  logic         ring_in_valid = 1'b0;
  logic [63:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;

  ece dut (.*);

  // CLOCKS
  // The ring clock starts a fraction of a core period late, so that the two are not aligned.
  always #(CORE_HALF_PERIOD) core_clk = !core_clk;

  initial begin
    #(0.3);
    forever #(RING_HALF_PERIOD) ring_clk = !ring_clk;
  end

  // WATCHED OUTPUTS
  // The payload of host_rd, net_tx and net_cmd may be unknown while its valid is low (Wiarton-ECE
  // interfaces, section Resets at the ports). Every other output must be known at every sample.
  localparam int OUTPUTS = 26;
  string names [OUTPUTS] = '{
    "host_ev_ready", "host_rq_ready", "host_cp_valid", "host_cp_tag", "host_cp_read", "host_cp_error",
    "host_rd_valid", "host_rd_data", "host_rd_addr", "host_rd_tag",
    "net_tx_valid", "net_tx_data", "net_tx_node", "net_tx_key", "net_tx_split", "net_tx_last",
    "net_rx_ready", "net_cmd_valid", "net_cmd_cancel", "net_cmd_node", "net_cmd_key", "net_cmd_split",
    "net_cmd_slot", "ring_out_valid", "ring_out_data", "scan_out"
  };
  logic [OUTPUTS-1:0] unknown;
  logic rd_offered;
  logic tx_offered;
  logic cmd_offered;

  assign rd_offered = host_rd_valid !== 1'b0;
  assign tx_offered = net_tx_valid !== 1'b0;
  assign cmd_offered = net_cmd_valid !== 1'b0;

  always_comb begin
    unknown[0] = $isunknown(host_ev_ready);
    unknown[1] = $isunknown(host_rq_ready);
    unknown[2] = $isunknown(host_cp_valid);
    unknown[3] = $isunknown(host_cp_tag);
    unknown[4] = $isunknown(host_cp_read);
    unknown[5] = $isunknown(host_cp_error);
    unknown[6] = $isunknown(host_rd_valid);
    unknown[7] = rd_offered && $isunknown(host_rd_data);
    unknown[8] = rd_offered && $isunknown(host_rd_addr);
    unknown[9] = rd_offered && $isunknown(host_rd_tag);
    unknown[10] = $isunknown(net_tx_valid);
    unknown[11] = tx_offered && $isunknown(net_tx_data);
    unknown[12] = tx_offered && $isunknown(net_tx_node);
    unknown[13] = tx_offered && $isunknown(net_tx_key);
    unknown[14] = tx_offered && $isunknown(net_tx_split);
    unknown[15] = $isunknown(net_tx_last);
    unknown[16] = $isunknown(net_rx_ready);
    unknown[17] = $isunknown(net_cmd_valid);
    unknown[18] = cmd_offered && $isunknown(net_cmd_cancel);
    unknown[19] = cmd_offered && $isunknown(net_cmd_node);
    unknown[20] = cmd_offered && $isunknown(net_cmd_key);
    unknown[21] = cmd_offered && $isunknown(net_cmd_split);
    unknown[22] = cmd_offered && $isunknown(net_cmd_slot);
    unknown[23] = $isunknown(ring_out_valid);
    unknown[24] = $isunknown(ring_out_data);
    unknown[25] = $isunknown(scan_out);
  end

  // Each output is sampled at every falling edge of either clock once the resets are released.
  bit watching;
  logic [OUTPUTS-1:0] ever_unknown = '0;
  realtime first_seen [OUTPUTS];
  int samples;

  task automatic sample();
    if (!watching) begin
      return;
    end
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown[i] && !ever_unknown[i]) begin
        ever_unknown[i] = 1'b1;
        first_seen[i] = $realtime;
      end
    end
  endtask

  always @(negedge core_clk) sample();
  always @(negedge ring_clk) sample();

  // VERDICT
  initial begin
    string listing;
    int count;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_TIME);
    watching = 1'b0;

    listing = "";
    count = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (ever_unknown[i]) begin
        count++;
        listing = {listing, $sformatf(" %s (from %.3f ns)", names[i], first_seen[i])};
      end
    end
    if (samples == 0) begin
      $display("FAIL reset_x: no sample taken");
      $fatal(1);
    end
    if (count) begin
      $display("FAIL reset_x: %0d of %0d outputs unknown after a %.0f ns reset:%s", count, OUTPUTS, RESET_LENGTH, listing);
      $fatal(1);
    end
    $display("PASS reset_x: 0 of %0d outputs unknown in %0d samples over %.0f ns after a %.0f ns reset",
             OUTPUTS, samples, WATCH_TIME, RESET_LENGTH);
    $finish;
  end

endmodule
