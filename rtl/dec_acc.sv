// Decode syndrome accumulator folding admitted net_rx beats into two beat-interleaved banks.
module dec_acc
  import ece_pkg::*;
(
  input  logic         core_clk,
  input  logic         scan_en,
  input  logic         core_reset_n,

  input  logic         rx_valid,
  input  logic [255:0] rx_data,

  input  logic         access_valid,
  input  logic         access_fold,
  input  logic         access_bank,
  input  logic [7:0]   access_row,
  input  logic [3:0]   access_split,
  input  logic         access_handoff,

  output logic [255:0] pass_data,

  input  logic [1:0]   syndrome_request,
  input  logic [7:0]   syndrome_row0,
  input  logic [7:0]   syndrome_row1,
  output logic [1:0]   syndrome_grant,
  output logic [511:0] syndrome_data
);

  localparam int MACROS = LANES / 8;    // macros per bank

  logic         gated_clk;
  logic         s1_valid;                // a net_rx beat may sit in s1_data
  logic [255:0] s1_data;
  logic [127:0] contribution [MACROS];
  logic [127:0] s2_word [MACROS];         // {S1 bytes, S0 bytes} of lanes 8m..8m+7
  logic         s2_write;
  logic         s2_bank;
  logic [MACROS-1:0] fold_copy;           // fold and bank select of S2, one copy per macro pair
  logic [MACROS-1:0] bank_copy;
  logic [MACROS-1:0] handoff_copy;        // S2 holds a beat of a page handed off to the solver
  logic [7:0]   s2_row;
  logic         syndrome_bank;
  logic [1:0]   fold_read;
  logic [1:0]   write_back;
  logic [1:0]   bank_busy;
  logic [127:0] read_data [2][MACROS];
  logic [127:0] write_data [MACROS];
  logic [7:0]   bank_address [2];
  logic [7:0]   syndrome_row [2];

  // CLOCK GATE
  clock_gate u_clock_gate (
    .clk       (core_clk),
    .enable    (!core_reset_n || rx_valid || s1_valid || s2_write || (syndrome_request != 2'b00)),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // BEAT CAPTURE
  always_ff @(posedge gated_clk) begin
    s1_data <= rx_data;
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= rx_valid;
    end
  end

  // SYNDROME CONTRIBUTIONS
  // S0 takes data splits and P. S1 takes alpha^i times data split i, and Q as it is.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] data_byte;
      logic [7:0] scaled;
      data_byte = s1_data[8*lane +: 8];
      case (access_split[2:0])
        3'd0: scaled = data_byte;
        3'd1: scaled = gf_mul(data_byte, 8'h02);
        3'd2: scaled = gf_mul(data_byte, 8'h04);
        3'd3: scaled = gf_mul(data_byte, 8'h08);
        3'd4: scaled = gf_mul(data_byte, 8'h10);
        3'd5: scaled = gf_mul(data_byte, 8'h20);
        3'd6: scaled = gf_mul(data_byte, 8'h40);
        3'd7: scaled = gf_mul(data_byte, 8'h80);
      endcase
      if (access_split == SPLIT_Q) begin
        contribution[lane / 8][8*(lane % 8) +: 8] = 8'h00;
        contribution[lane / 8][64 + 8*(lane % 8) +: 8] = data_byte;
      end else if (access_split == SPLIT_P) begin
        contribution[lane / 8][8*(lane % 8) +: 8] = data_byte;
        contribution[lane / 8][64 + 8*(lane % 8) +: 8] = 8'h00;
      end else begin
        contribution[lane / 8][8*(lane % 8) +: 8] = data_byte;
        contribution[lane / 8][64 + 8*(lane % 8) +: 8] = scaled;
      end
    end
  end

  // S2 PIPELINE
  always_ff @(posedge gated_clk) begin
    s2_word <= contribution;
    s2_bank <= access_bank;
    fold_copy <= {MACROS{access_fold}};
    bank_copy <= {MACROS{access_bank}};
    handoff_copy <= {MACROS{access_valid && access_handoff}};
    s2_row <= access_row;
    syndrome_bank <= syndrome_grant[1];
  end

  always_ff @(posedge gated_clk) begin
    if (!core_reset_n) begin
      s2_write <= 1'b0;
    end else begin
      s2_write <= access_valid && !access_handoff;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pass_data[8*lane +: 8] = s2_word[lane / 8][8*(lane % 8) +: 8];
    end
  end

  // BANK SCHEDULE
  // A beat reads its bank in S1 and writes it back in S2. Solver reads take a bank only when
  // neither happens there, and at most one solver read is issued per cycle.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      fold_read[bank] = access_valid && access_fold && (access_bank == bank[0]);
      write_back[bank] = s2_write && (s2_bank == bank[0]);
      bank_busy[bank] = fold_read[bank] || write_back[bank];
    end
  end

  assign syndrome_grant[0] = syndrome_request[0] && !bank_busy[0];
  assign syndrome_grant[1] = syndrome_request[1] && !bank_busy[1] && !syndrome_grant[0];
  assign syndrome_row[0] = syndrome_row0;
  assign syndrome_row[1] = syndrome_row1;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (write_back[bank]) begin
        bank_address[bank] = s2_row;
      end else if (fold_read[bank]) begin
        bank_address[bank] = access_row;
      end else begin
        bank_address[bank] = syndrome_row[bank];
      end
    end
  end

  // FOLD
  // Read data, bank multiplexer, one XOR, write data: nothing else may sit in this loop. Each
  // macro pair has its own copy of the fold and bank selects to keep their fan-out small.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      logic [127:0] stored;
      stored = bank_copy[macro] ? read_data[1][macro] : read_data[0][macro];
      write_data[macro] = s2_word[macro] ^ (stored & {128{fold_copy[macro]}});
    end
  end

  // MACROS
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
      sram_dec u_sram (
        .clk        (gated_clk),
        .scan_en    (scan_en),
        .enable     (bank_busy[bank] || syndrome_grant[bank]),
        .write      (write_back[bank]),
        .address    (bank_address[bank]),
        .write_data (write_data[macro]),
        .read_data  (read_data[bank][macro])
      );
    end
  end

  // SOLVER READ DATA
  // A beat handed off to the solver skips its write-back, and the solver takes the fold's write
  // data instead. The tap leaves the loop after the XOR, so it adds nothing inside the loop.
  logic [127:0] solver_word [MACROS];

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      solver_word[macro] = handoff_copy[macro] ? write_data[macro] : read_data[syndrome_bank][macro];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      syndrome_data[8*lane +: 8] = solver_word[lane / 8][8*(lane % 8) +: 8];
      syndrome_data[256 + 8*lane +: 8] = solver_word[lane / 8][64 + 8*(lane % 8) +: 8];
    end
  end

  // CHECKS
  // Packets of one page place two beats of a row 16 beats apart, so a row is never read while
  // its own write-back is pending. A failure here means the bank schedule has been broken.
  row_read_before_write_back : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(access_valid && access_fold && s2_write && (access_bank == s2_bank) && (access_row == s2_row))
  );

  bank_collision : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(access_valid && access_fold && s2_write && (access_bank == s2_bank))
  );

  // A row granted in a handed-off beat's S1 would meet it on the solver's syndrome data.
  handoff_without_grant : assert property (
    @(posedge gated_clk) disable iff (!core_reset_n)
    !(access_valid && access_handoff && (syndrome_grant != 2'b00))
  );

endmodule
