// West-edge port formatter for the host streams.
module host_port (
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_reset_n,
  input  logic         pins_reset_n,  // copy of core_reset_n placed beside the port registers

  // HOST PINS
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

  // EVICTION SIDE
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [255:0] ev_data,
  output logic         ev_last,
  output logic [39:0]  ev_key,
  output logic [3:0]   ev_place,
  output logic [15:0]  ev_tag,
  input  logic         ecp_valid,
  output logic         ecp_ready,
  input  logic [15:0]  ecp_tag,
  input  logic         ecp_error,

  // READ SIDE
  output logic         rq_valid,
  input  logic         rq_ready,
  input  logic [5:0]   rq_credit,
  output logic [63:0]  rq_addr,
  output logic [39:0]  rq_key,
  output logic [3:0]   rq_place,
  output logic [15:0]  rq_tag,
  input  logic         rd_valid,
  output logic         rd_ready,
  input  logic [255:0] rd_data,
  input  logic [63:0]  rd_addr,
  input  logic [15:0]  rd_tag,
  input  logic         rcp_valid,
  output logic         rcp_ready,
  input  logic [15:0]  rcp_tag,
  input  logic         rcp_error,
  output logic         rcp_sent
);

  localparam int EV_WIDTH = 256 + 1 + 40 + 4 + 16;
  localparam int CONTEXTS = ece_pkg::CONTEXTS;

  logic evict_clk;
  logic read_clk;

  // Eviction input buffer
  logic                ev_ready_q;
  logic                ev_spare_valid;
  logic [EV_WIDTH-1:0] ev_pins;
  logic [EV_WIDTH-1:0] ev_main;
  logic [EV_WIDTH-1:0] ev_spare;
  logic                ev_fire;
  logic                ev_main_load;
  logic                ev_spare_next;
  logic [6:0]          ev_beat;          // next beat of the page at the pins
  logic [3:0]          ev_credits;       // contexts not yet claimed by a first beat
  logic [3:0]          ev_credits_kept;
  logic [3:0]          ev_credits_taken;
  logic                ev_credit_return;  // registered, one cycle after the record is offered
  logic [6:0]          ev_beat_step;
  logic                ev_ready_kept;
  logic                ev_ready_taken;

  // Read request input buffer
  logic                rq_ready_q;
  logic                rq_spare_valid;
  logic [123:0]        rq_pins;
  logic [123:0]        rq_main;
  logic [123:0]        rq_spare;
  logic                rq_fire;
  logic                rq_main_load;
  logic [1:0]          rq_held;
  logic                rq_ready_kept;
  logic                rq_ready_taken;

  // Read data output buffer
  logic                rd_out_valid;
  logic                rd_fire;
  logic [1:0]          rd_held;

  // Completion merge
  logic                evict_record_valid;
  logic [15:0]         evict_record_tag;
  logic                evict_record_error;
  logic                read_record_valid;
  logic [15:0]         read_record_tag;
  logic                read_record_error;
  logic [1:0]          read_record_ahead;  // rd beats that must leave before the record
  logic                cp_valid_q;
  logic                cp_load;
  logic                take_evict;
  logic                take_read;

  // CLOCK GATES
  // The eviction input and the completion output sit in the north half of the west edge, the read
  // request input and the read data output in the south half, and each half has a gate of its own.
  // A gate is clocked a whole subtree ahead of its registers while its enable comes from a pin
  // valid, so the shorter subtree of a half leaves that enable its setup time.
  clock_gate u_evict_gate (
    .clk       (core_clk),
    .enable    (!core_reset_n | host_ev_valid | ev_valid | ecp_valid | evict_record_valid | rcp_valid | read_record_valid
                | cp_valid_q | rcp_sent),
    .scan_en   (scan_en),
    .gated_clk (evict_clk)
  );

  clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (!core_reset_n | host_rq_valid | rq_valid | !rq_ready_q | rd_valid | rd_out_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  // PIN OUTPUTS
  // Every ready and valid pin is held low while the domain is in reset, also between the raw reset
  // and the next clock edge.
  assign host_ev_ready = ev_ready_q & pins_reset_n;
  assign host_cp_valid = cp_valid_q & pins_reset_n;

  // EVICTION INPUT
  assign ev_pins = {host_ev_last, host_ev_key, host_ev_place, host_ev_tag, host_ev_data};
  assign ev_fire = host_ev_valid & host_ev_ready;
  assign ev_main_load = !ev_valid | ev_ready;
  assign ev_spare_next = !ev_main_load & (ev_spare_valid | ev_fire);

  // The pin valid arrives late, so both outcomes are prepared and it selects between them last.
  // A first beat waits at the pins until a context is free.
  assign ev_beat_step = ev_beat + 7'd1;
  assign ev_credits_kept = ev_credits + 4'(ev_credit_return);
  assign ev_credits_taken = ev_credits_kept - 4'(ev_beat == 7'd0);
  assign ev_ready_kept = !(!ev_main_load & ev_spare_valid) & ((ev_beat != 7'd0) | (ev_credits_kept != 4'd0));
  assign ev_ready_taken = ev_main_load & ((ev_beat != 7'd127) | (ev_credits_taken != 4'd0));

  always_ff @(posedge evict_clk) begin
    if (!core_reset_n) begin
      ev_valid <= 1'b0;
      ev_spare_valid <= 1'b0;
      ev_ready_q <= 1'b1;
      ev_beat <= 7'd0;
      ev_credits <= 4'(CONTEXTS);
    end else begin
      if (ev_main_load) begin
        ev_valid <= ev_spare_valid | ev_fire;
      end
      ev_spare_valid <= ev_spare_next;
      ev_ready_q <= ev_fire ? ev_ready_taken : ev_ready_kept;
      ev_beat <= ev_fire ? ev_beat_step : ev_beat;
      ev_credits <= ev_fire ? ev_credits_taken : ev_credits_kept;
    end
  end

  always_ff @(posedge evict_clk) begin
    if (ev_main_load) begin
      ev_main <= ev_spare_valid ? ev_spare : ev_pins;
    end
    // The spare register follows the pins while it is empty, so its enable does not wait for the
    // pin valid.
    if (!ev_spare_valid) begin
      ev_spare <= ev_pins;
    end
  end

  assign {ev_last, ev_key, ev_place, ev_tag, ev_data} = ev_main;

  // READ REQUEST INPUT
  // A request is taken at the pins only when the slot tracker has a slot left for it, counting the
  // requests already held here. As for eviction, the late pin valid selects last.
  assign rq_pins = {host_rq_addr, host_rq_key, host_rq_place, host_rq_tag};
  assign host_rq_ready = rq_ready_q & pins_reset_n;
  assign rq_fire = host_rq_valid & host_rq_ready;
  assign rq_main_load = !rq_valid | rq_ready;
  assign rq_held = 2'(rq_valid) + 2'(rq_spare_valid);
  assign rq_ready_kept = !(!rq_main_load & rq_spare_valid) & (rq_credit > 6'(rq_held));
  assign rq_ready_taken = rq_main_load & (rq_credit > 6'(rq_held) + 6'd1);

  always_ff @(posedge read_clk) begin
    if (!core_reset_n) begin
      rq_valid <= 1'b0;
      rq_spare_valid <= 1'b0;
      rq_ready_q <= 1'b0;
    end else begin
      if (rq_main_load) begin
        rq_valid <= rq_spare_valid | rq_fire;
      end
      rq_spare_valid <= !rq_main_load & (rq_spare_valid | rq_fire);
      rq_ready_q <= rq_fire ? rq_ready_taken : rq_ready_kept;
    end
  end

  always_ff @(posedge read_clk) begin
    if (rq_main_load) begin
      rq_main <= rq_spare_valid ? rq_spare : rq_pins;
    end
    if (!rq_spare_valid) begin
      rq_spare <= rq_pins;
    end
  end

  assign {rq_addr, rq_key, rq_place, rq_tag} = rq_main;

  // READ DATA OUTPUT
  skid_buffer #(
    .WIDTH (256 + 64 + 16)
  ) u_read_buffer (
    .clk       (read_clk),
    .reset_n   (core_reset_n),
    .in_valid  (rd_valid),
    .in_ready  (rd_ready),
    .in_data   ({rd_data, rd_addr, rd_tag}),
    .out_valid (rd_out_valid),
    .out_ready (host_rd_ready),
    .out_data  ({host_rd_data, host_rd_addr, host_rd_tag})
  );

  assign host_rd_valid = rd_out_valid & pins_reset_n;
  assign rd_fire = host_rd_valid & host_rd_ready;
  assign rd_held = 2'(rd_out_valid) + 2'(!rd_ready);

  // COMPLETION INPUTS
  assign ecp_ready = !evict_record_valid;
  assign rcp_ready = !read_record_valid;

  always_ff @(posedge evict_clk) begin
    if (!core_reset_n) begin
      evict_record_valid <= 1'b0;
    end else if (take_evict) begin
      evict_record_valid <= 1'b0;
    end else if (ecp_valid) begin
      evict_record_valid <= 1'b1;
    end
  end

  always_ff @(posedge evict_clk) begin
    if (ecp_ready) begin
      evict_record_tag <= ecp_tag;
      evict_record_error <= ecp_error;
    end
  end

  // A read record must not pass the beats of its page, which all entered the read buffer before it.
  always_ff @(posedge evict_clk) begin
    if (!core_reset_n) begin
      read_record_valid <= 1'b0;
      read_record_ahead <= 2'd0;
    end else if (take_read) begin
      read_record_valid <= 1'b0;
    end else if (rcp_valid & rcp_ready) begin
      read_record_valid <= 1'b1;
      read_record_ahead <= rd_fire ? rd_held - 2'd1 : rd_held;
    end else if (rd_fire & (read_record_ahead != 2'd0)) begin
      read_record_ahead <= read_record_ahead - 2'd1;
    end
  end

  always_ff @(posedge evict_clk) begin
    if (rcp_ready) begin
      read_record_tag <= rcp_tag;
      read_record_error <= rcp_error;
    end
  end

  // COMPLETION OUTPUT
  assign cp_load = !cp_valid_q | host_cp_ready;
  assign take_evict = cp_load & evict_record_valid;
  assign take_read = cp_load & !evict_record_valid & read_record_valid & (read_record_ahead == 2'd0);

  always_ff @(posedge evict_clk) begin
    if (!core_reset_n) begin
      cp_valid_q <= 1'b0;
      rcp_sent <= 1'b0;
      ev_credit_return <= 1'b0;
    end else begin
      if (cp_load) begin
        cp_valid_q <= take_evict | take_read;
      end
      // The slot tracker frees a read slot only once its record has left on host_cp
      rcp_sent <= host_cp_valid & host_cp_ready & host_cp_read;
      // The context goes back to the pool once its record is offered on host_cp
      ev_credit_return <= take_evict;
    end
  end

  // The record fields are reset so that no host_cp pin is unknown after reset
  always_ff @(posedge evict_clk) begin
    if (!core_reset_n) begin
      host_cp_tag <= 16'd0;
      host_cp_read <= 1'b0;
      host_cp_error <= 1'b0;
    end else if (take_evict | take_read) begin
      host_cp_tag <= evict_record_valid ? evict_record_tag : read_record_tag;
      host_cp_read <= !evict_record_valid;
      host_cp_error <= evict_record_valid ? evict_record_error : read_record_error;
    end
  end

endmodule
