// Top level of the seeding accelerator on the LFE5U-85F.
module seedacc_top
  import seed_pkg::*;
#(
  parameter int BATCH_STAGES  = 2,    // registers each way of every link, at least two
  parameter int GRANT_STAGES  = 2,
  parameter int SEED_STAGES   = 2,
  parameter int PREFIX_STAGES = 2,
  parameter int LOOKUP_STAGES = 2,
  parameter int RETURN_STAGES = 2,
  parameter int RECORD_STAGES = 2,
  parameter int RESULT_STAGES = 2,
  parameter int LOAD_STAGES   = 2
) (
  input  logic        clk25,
  input  logic        board_reset_n,

  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,

  output logic        sram0_clk,
  output logic [20:0] sram0_addr,
  inout  wire  [35:0] sram0_dq,
  output logic        sram0_ce_n,
  output logic        sram0_we_n,
  output logic        sram0_adv_ld_n,
  output logic        sram0_oe_n,

  output logic        sram1_clk,
  output logic [20:0] sram1_addr,
  inout  wire  [35:0] sram1_dq,
  output logic        sram1_ce_n,
  output logic        sram1_we_n,
  output logic        sram1_adv_ld_n,
  output logic        sram1_oe_n,

  output logic        sram2_clk,
  output logic [20:0] sram2_addr,
  inout  wire  [35:0] sram2_dq,
  output logic        sram2_ce_n,
  output logic        sram2_we_n,
  output logic        sram2_adv_ld_n,
  output logic        sram2_oe_n,

  output logic        sram3_clk,
  output logic [20:0] sram3_addr,
  inout  wire  [35:0] sram3_dq,
  output logic        sram3_ce_n,
  output logic        sram3_we_n,
  output logic        sram3_adv_ld_n,
  output logic        sram3_oe_n
);

  // LINK DEPTHS
  // A credit link's buffer covers its round trip of 2 x STAGES + 2 cycles with two entries spare.
  localparam int BATCH_DEPTH  = 2 * BATCH_STAGES + 4;
  localparam int GRANT_DEPTH  = 2 * GRANT_STAGES + 4;
  localparam int SEED_DEPTH   = 2 * SEED_STAGES + 4;
  localparam int PREFIX_DEPTH = 2 * PREFIX_STAGES + 4;
  localparam int LOOKUP_DEPTH = 2 * LOOKUP_STAGES + 4;
  localparam int RECORD_DEPTH = 2 * RECORD_STAGES + 4;
  localparam int RESULT_DEPTH = 2 * RESULT_STAGES + 4;
  localparam int LOAD_DEPTH   = 2 * LOAD_STAGES + 4;

  // CLOCKS AND RESETS
  logic       rx_clk, tx_clk, sram_clk, core_clk;
  logic       core_base_rst_n;

  // core_rst_n leaves its reset_sync on a core_clk edge, and rx_rst_n and tx_rst_n on a soft
  // reset fall and rise on an edge of their own clock, so a unit may use them as synchronous
  // resets as well as asynchronous ones.
  /* verilator lint_off SYNCASYNCNET */
  logic       core_rst_n, rx_rst_n, tx_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [3:0] sram_rst_n, sram_reset_pending, sram_reset_ready, sram_in_reset;
  logic       soft_reset_rx, soft_reset_tx, soft_reset_core;
  logic [3:0] soft_reset_sram;
  logic       rx_clock_lost;

  assign rx_clk = rgmii_rxc;

  clock_reset clocks (
    .clk25,
    .board_reset_n,
    .rx_clk,
    .tx_clk,
    .sram_clk,
    .core_clk,
    .soft_reset_rx,
    .soft_reset_tx,
    .soft_reset_core,
    .soft_reset_sram,
    .sram_reset_pending,
    .sram_reset_ready,
    .rx_rst_n,
    .tx_rst_n,
    .core_rst_n,
    .core_base_rst_n,
    .sram_rst_n,
    .rx_clock_lost,
    .sram_in_reset,
    .phy_reset_n
  );

  // HOST PORT
  logic                   batch_valid, batch_ready, batch_last, batch_mismatch, batch_locate;
  logic [7:0]             batch_data, batch_stride;
  logic [5:0]             batch_length;
  logic [3:0]             batch_budget;
  logic                   result_valid, result_ready, result_last;
  logic [7:0]             result_data;
  logic                   ack_valid, ack_resend;
  logic [15:0]            ack_seq, result_next, result_oldest;
  logic [31:0]            replay_timeout;
  // The mode is applied inside the host port.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                   search_mode;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][23:0]      c2;
  logic [3:0][23:0]       c1;
  logic                   prefix_wvalid;
  logic [PREFIX_W-1:0]    prefix_windex;
  logic [BOUND_W-1:0]     prefix_wlo, prefix_whi;
  logic                   load_valid, load_ready, load_idle;
  logic [1:0]             load_bank;
  logic [20:0]            load_address;
  logic [35:0]            load_data;
  logic                   engine_idle;
  logic                   host_read_done, host_result_resent;
  logic [LANES-1:0]       host_seed_done, host_seed_aborted, host_seed_index_error;
  logic [15:0]            host_result_next, host_result_oldest;

  logic [BANKS-1:0]       host_stray_word;         // from the bank ports through stray_stages

  host_port host (
    .rx_clk,
    .rx_rst_n,
    .tx_clk,
    .tx_rst_n,
    .core_clk,
    .core_rst_n,
    .core_base_rst_n,
    .rgmii_rx_ctl,
    .rgmii_rxd,
    .rgmii_txc,
    .rgmii_tx_ctl,
    .rgmii_txd,
    .phy_mdc,
    .phy_mdio,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso,
    .batch_valid,
    .batch_ready,
    .batch_data,
    .batch_last,
    .batch_length,
    .batch_stride,
    .batch_budget,
    .batch_mismatch,
    .batch_locate,
    .result_valid,
    .result_ready,
    .result_data,
    .result_last,
    .ack_valid,
    .ack_seq,
    .ack_resend,
    .result_next(host_result_next),
    .result_oldest(host_result_oldest),
    .replay_timeout,
    .search_mode,
    .c2,
    .c1,
    .prefix_wvalid,
    .prefix_windex,
    .prefix_wlo,
    .prefix_whi,
    .load_valid,
    .load_ready,
    .load_bank,
    .load_address,
    .load_data,
    .load_idle,
    .soft_reset_rx,
    .soft_reset_tx,
    .soft_reset_core,
    .soft_reset_sram,
    .sram_in_reset,
    .rx_clock_lost,
    .stray_word(host_stray_word),
    .engine_idle,
    .read_done(host_read_done),
    .seed_done(host_seed_done),
    .seed_aborted(host_seed_aborted),
    .seed_index_error(host_seed_index_error),
    .result_resent(host_result_resent)
  );

  // BATCH LINK
  logic                   batch_send, batch_link_idle;
  logic                   cutter_batch_valid, cutter_batch_ready, cutter_batch_last, cutter_batch_mismatch;
  logic                   cutter_batch_locate;
  logic [7:0]             cutter_batch_data, cutter_batch_stride;
  logic [5:0]             cutter_batch_length;
  logic [3:0]             cutter_batch_budget;

  assign batch_send = batch_valid && batch_ready;

  credit_link #(.WIDTH(29), .STAGES(BATCH_STAGES), .DEPTH(BATCH_DEPTH)) batch_link (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .send_valid(batch_send),
    .send_ready(batch_ready),
    .send_data({batch_locate, batch_mismatch, batch_budget, batch_stride, batch_length, batch_last, batch_data}),
    .credit_return(),
    .idle(batch_link_idle),
    .recv_valid(cutter_batch_valid),
    .recv_ready(cutter_batch_ready),
    .recv_data({cutter_batch_locate, cutter_batch_mismatch, cutter_batch_budget, cutter_batch_stride,
                cutter_batch_length, cutter_batch_last, cutter_batch_data})
  );

  // SEED CUTTER
  logic                   rsv_valid, rsv_ready, rsv_last, rsv_marker;
  logic [7:0]             rsv_seeds, rsv_read;
  logic [3:0]             rsv_budget;
  logic [15:0]            rsv_batch_seq;
  logic                   grant_valid;
  logic [SLOT_W-1:0]      grant_base;
  logic [TAG_W-1:0]       grant_tag;
  logic [LANES-1:0]       seed_valid, seed_ready;
  logic [2*MAX_SEED-1:0]  seed_forward, seed_reverse;
  logic [5:0]             seed_length;
  logic [3:0]             seed_budget;
  logic                   seed_mismatch, seed_locate;
  logic [SLOT_W-1:0]      seed_slot;
  logic [TAG_W-1:0]       seed_tag;
  logic [7:0]             seed_index, seed_read;
  logic                   cutter_idle;

  // Writer 4 of the collector is the cutter, lanes are writers 0 to 3.
  localparam int WRITERS = LANES + 1;
  localparam int CUTTER  = LANES;

  logic [WRITERS-1:0]                 rec_valid, rec_ready, rec_done;
  logic [WRITERS-1:0][SLOT_W-1:0]     rec_slot;
  logic [WRITERS-1:0][RECORD_W-1:0]   rec_data;
  logic [WRITERS-1:0][TAG_W-1:0]      rec_tag;

  seed_cutter cutter (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .batch_valid(cutter_batch_valid),
    .batch_ready(cutter_batch_ready),
    .batch_data(cutter_batch_data),
    .batch_last(cutter_batch_last),
    .batch_length(cutter_batch_length),
    .batch_stride(cutter_batch_stride),
    .batch_budget(cutter_batch_budget),
    .batch_mismatch(cutter_batch_mismatch),
    .batch_locate(cutter_batch_locate),
    .rsv_valid,
    .rsv_ready,
    .rsv_seeds,
    .rsv_budget,
    .rsv_batch_seq,
    .rsv_read,
    .rsv_last,
    .rsv_marker,
    .grant_valid,
    .grant_base,
    .grant_tag,
    .seed_valid,
    .seed_ready,
    .seed_forward,
    .seed_reverse,
    .seed_length,
    .seed_budget,
    .seed_mismatch,
    .seed_slot,
    .seed_tag,
    .seed_index,
    .seed_read,
    .seed_locate,
    .rec_valid(rec_valid[CUTTER]),
    .rec_ready(rec_ready[CUTTER]),
    .rec_slot(rec_slot[CUTTER]),
    .rec_data(rec_data[CUTTER]),
    .rec_tag(rec_tag[CUTTER]),
    .rec_done(rec_done[CUTTER]),
    .idle(cutter_idle)
  );

  // RESERVATION LINK AND GRANT PIPE
  logic                   reservation_link_idle, grant_pipe_idle;
  logic                   collector_rsv_valid, collector_rsv_ready, collector_rsv_last, collector_rsv_marker;
  logic [7:0]             collector_rsv_seeds, collector_rsv_read;
  logic [3:0]             collector_rsv_budget;
  logic [15:0]            collector_rsv_batch_seq;
  logic [SLOT_W-1:0]      collector_rsv_base;
  logic [TAG_W-1:0]       collector_rsv_tag;

  credit_link #(.WIDTH(38), .STAGES(GRANT_STAGES), .DEPTH(GRANT_DEPTH)) reservation_link (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .send_valid(rsv_valid),
    .send_ready(rsv_ready),
    .send_data({rsv_marker, rsv_last, rsv_read, rsv_batch_seq, rsv_budget, rsv_seeds}),
    .credit_return(),
    .idle(reservation_link_idle),
    .recv_valid(collector_rsv_valid),
    .recv_ready(collector_rsv_ready),
    .recv_data({collector_rsv_marker, collector_rsv_last, collector_rsv_read, collector_rsv_batch_seq,
                collector_rsv_budget, collector_rsv_seeds})
  );

  link_pipe #(.WIDTH(17), .STAGES(GRANT_STAGES)) grant_pipe (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .send_valid(collector_rsv_valid && collector_rsv_ready),
    .send_data({collector_rsv_tag, collector_rsv_base}),
    .recv_valid(grant_valid),
    .recv_data({grant_tag, grant_base}),
    .idle(grant_pipe_idle)
  );

  // SEED LINKS
  logic [LANES-1:0]                   lane_seed_valid, lane_seed_ready, seed_link_idle;
  logic [LANES-1:0][2*MAX_SEED-1:0]   lane_seed_forward, lane_seed_reverse;
  logic [LANES-1:0][5:0]              lane_seed_length;
  logic [LANES-1:0][3:0]              lane_seed_budget;
  logic [LANES-1:0]                   lane_seed_mismatch, lane_seed_locate;
  logic [LANES-1:0][SLOT_W-1:0]       lane_seed_slot;
  logic [LANES-1:0][TAG_W-1:0]        lane_seed_tag;
  logic [LANES-1:0][7:0]              lane_seed_index, lane_seed_read;

  for (genvar lane = 0; lane < LANES; lane++) begin : seed_links
    credit_link #(.WIDTH(173), .STAGES(SEED_STAGES), .DEPTH(SEED_DEPTH)) link (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(seed_valid[lane] && seed_ready[lane]),
      .send_ready(seed_ready[lane]),
      .send_data({seed_locate, seed_read, seed_index, seed_tag, seed_slot, seed_mismatch, seed_budget,
                  seed_length, seed_reverse, seed_forward}),
      .credit_return(),
      .idle(seed_link_idle[lane]),
      .recv_valid(lane_seed_valid[lane]),
      .recv_ready(lane_seed_ready[lane]),
      .recv_data({lane_seed_locate[lane], lane_seed_read[lane], lane_seed_index[lane], lane_seed_tag[lane],
                  lane_seed_slot[lane], lane_seed_mismatch[lane], lane_seed_budget[lane], lane_seed_length[lane],
                  lane_seed_reverse[lane], lane_seed_forward[lane]})
    );
  end

  // PREFIX TABLE
  logic [LANES-1:0]                 prefix_valid, prefix_ready, prefix_rvalid;
  logic [LANES-1:0][PREFIX_W-1:0]   prefix_index;
  logic [LANES-1:0][4:0]            prefix_id;
  logic [4:0]                       prefix_rid;
  logic [BOUND_W-1:0]               prefix_lo, prefix_hi;
  logic                             table_prefix_wvalid;
  logic [PREFIX_W-1:0]              table_prefix_windex;
  logic [BOUND_W-1:0]               table_prefix_wlo, table_prefix_whi;

  // Host writes reach the table through plain stages, in load mode only.
  stage_registers #(.WIDTH(1 + PREFIX_W + 2 * BOUND_W), .STAGES(PREFIX_STAGES)) prefix_write_stages (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({prefix_wvalid, prefix_windex, prefix_whi, prefix_wlo}),
    .q({table_prefix_wvalid, table_prefix_windex, table_prefix_whi, table_prefix_wlo})
  );

  prefix_table prefixes (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .prefix_valid,
    .prefix_ready,
    .prefix_index,
    .prefix_id,
    .prefix_rvalid,
    .prefix_rid,
    .prefix_lo,
    .prefix_hi,
    .prefix_wvalid(table_prefix_wvalid),
    .prefix_windex(table_prefix_windex),
    .prefix_wlo(table_prefix_wlo),
    .prefix_whi(table_prefix_whi)
  );

  // PREFIX LINKS
  logic [LANES-1:0]                 lane_prefix_valid, lane_prefix_ready, lane_prefix_rvalid;
  logic [LANES-1:0][PREFIX_W-1:0]   lane_prefix_index;
  logic [LANES-1:0][4:0]            lane_prefix_id, lane_prefix_rid;
  logic [LANES-1:0][BOUND_W-1:0]    lane_prefix_lo, lane_prefix_hi;
  logic [LANES-1:0]                 prefix_request_idle, prefix_response_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : prefix_request_links
    credit_link #(.WIDTH(5 + PREFIX_W), .STAGES(PREFIX_STAGES), .DEPTH(PREFIX_DEPTH)) link (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(lane_prefix_valid[lane] && lane_prefix_ready[lane]),
      .send_ready(lane_prefix_ready[lane]),
      .send_data({lane_prefix_id[lane], lane_prefix_index[lane]}),
      .credit_return(),
      .idle(prefix_request_idle[lane]),
      .recv_valid(prefix_valid[lane]),
      .recv_ready(prefix_ready[lane]),
      .recv_data({prefix_id[lane], prefix_index[lane]})
    );
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : prefix_response_pipes
    link_pipe #(.WIDTH(5 + 2 * BOUND_W), .STAGES(PREFIX_STAGES)) pipe (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(prefix_rvalid[lane]),
      .send_data({prefix_rid, prefix_hi, prefix_lo}),
      .recv_valid(lane_prefix_rvalid[lane]),
      .recv_data({lane_prefix_rid[lane], lane_prefix_hi[lane], lane_prefix_lo[lane]}),
      .idle(prefix_response_idle[lane])
    );
  end

  // REGISTER VALUES TO THE LANES
  logic [LANES-1:0][15:0][23:0]     lane_c2;
  logic [LANES-1:0][3:0][23:0]      lane_c1;

  for (genvar lane = 0; lane < LANES; lane++) begin : count_stages
    stage_registers #(.WIDTH(20 * 24), .STAGES(SEED_STAGES)) stages (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .d({c2, c1}),
      .q({lane_c2[lane], lane_c1[lane]})
    );
  end

  // SEARCH LANES
  logic [LANES-1:0][BANKS-1:0]      lookup_valid, lookup_credit;
  logic [LANES-1:0][42:0]           lookup_data;
  logic [LANES-1:0][BANKS-1:0]      lane_return_valid;
  logic [LANES-1:0][BANKS-1:0][49:0] lane_return_data;
  logic [LANES-1:0]                 lane_idle, seed_done, seed_aborted, seed_index_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    search_lane #(.LANE(lane), .LOOKUP_CREDITS(LOOKUP_DEPTH)) search (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .seed_valid(lane_seed_valid[lane]),
      .seed_ready(lane_seed_ready[lane]),
      .seed_forward(lane_seed_forward[lane]),
      .seed_reverse(lane_seed_reverse[lane]),
      .seed_length(lane_seed_length[lane]),
      .seed_budget(lane_seed_budget[lane]),
      .seed_mismatch(lane_seed_mismatch[lane]),
      .seed_locate(lane_seed_locate[lane]),
      .seed_slot(lane_seed_slot[lane]),
      .seed_tag(lane_seed_tag[lane]),
      .seed_index(lane_seed_index[lane]),
      .seed_read(lane_seed_read[lane]),
      .c2(lane_c2[lane]),
      .c1(lane_c1[lane]),
      .prefix_valid(lane_prefix_valid[lane]),
      .prefix_ready(lane_prefix_ready[lane]),
      .prefix_index(lane_prefix_index[lane]),
      .prefix_id(lane_prefix_id[lane]),
      .prefix_rvalid(lane_prefix_rvalid[lane]),
      .prefix_rid(lane_prefix_rid[lane]),
      .prefix_lo(lane_prefix_lo[lane]),
      .prefix_hi(lane_prefix_hi[lane]),
      .lookup_valid(lookup_valid[lane]),
      .lookup_data(lookup_data[lane]),
      .lookup_credit(lookup_credit[lane]),
      .return_valid(lane_return_valid[lane]),
      .return_data(lane_return_data[lane]),
      .rec_valid(rec_valid[lane]),
      .rec_ready(rec_ready[lane]),
      .rec_slot(rec_slot[lane]),
      .rec_data(rec_data[lane]),
      .rec_tag(rec_tag[lane]),
      .rec_done(rec_done[lane]),
      .idle(lane_idle[lane]),
      .seed_done(seed_done[lane]),
      .seed_aborted(seed_aborted[lane]),
      .seed_index_error(seed_index_error[lane])
    );
  end

  // LOOKUP LINKS
  // The lanes keep their own credit counts, so the links' send_ready is not used.
  logic [BANKS-1:0][LANES-1:0]        bank_lookup_valid, bank_lookup_ready, lookup_link_idle;
  logic [BANKS-1:0][LANES-1:0][42:0]  bank_lookup_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : lookup_links
    for (genvar lane = 0; lane < LANES; lane++) begin : from_lane
      credit_link #(.WIDTH(43), .STAGES(LOOKUP_STAGES), .DEPTH(LOOKUP_DEPTH)) link (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .send_valid(lookup_valid[lane][bank]),
        .send_ready(),
        .send_data(lookup_data[lane]),
        .credit_return(lookup_credit[lane][bank]),
        .idle(lookup_link_idle[bank][lane]),
        .recv_valid(bank_lookup_valid[bank][lane]),
        .recv_ready(bank_lookup_ready[bank][lane]),
        .recv_data(bank_lookup_data[bank][lane])
      );
    end
  end

  // RETURN PIPES
  logic [BANKS-1:0][LANES-1:0]      bank_return_valid, return_pipe_idle;
  logic [BANKS-1:0][49:0]           bank_return_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : return_pipes
    for (genvar lane = 0; lane < LANES; lane++) begin : to_lane
      link_pipe #(.WIDTH(50), .STAGES(RETURN_STAGES)) pipe (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .send_valid(bank_return_valid[bank][lane]),
        .send_data(bank_return_data[bank]),
        .recv_valid(lane_return_valid[lane][bank]),
        .recv_data(lane_return_data[lane][bank]),
        .idle(return_pipe_idle[bank][lane])
      );
    end
  end

  // LOAD LINKS
  // The host port's load stream is split by bank. Words sent into each link are counted here and
  // compared with the words that bank reports retired, so a word still in a link register is never
  // taken for written.
  logic [BANKS-1:0]                 load_send, load_link_ready, load_link_idle;
  logic [BANKS-1:0]                 bank_load_valid, bank_load_ready;
  logic [BANKS-1:0][56:0]           bank_load_data;
  logic [BANKS-1:0][15:0]           load_retired, retired_sent, retired_seen, words_sent;
  logic [BANKS-1:0]                 retired_valid, retired_pipe_idle;
  logic [BANKS-1:0][15:0]           retired_data;

  assign load_ready = load_link_ready[load_bank];

  for (genvar bank = 0; bank < BANKS; bank++) begin : load_links
    assign load_send[bank] = load_valid && load_bank == 2'(bank) && load_link_ready[bank];

    credit_link #(.WIDTH(57), .STAGES(LOAD_STAGES), .DEPTH(LOAD_DEPTH)) link (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(load_send[bank]),
      .send_ready(load_link_ready[bank]),
      .send_data({load_data, load_address}),
      .credit_return(),
      .idle(load_link_idle[bank]),
      .recv_valid(bank_load_valid[bank]),
      .recv_ready(bank_load_ready[bank]),
      .recv_data(bank_load_data[bank])
    );
  end

  // A retired count is sent only when it changes, so the pipe reads idle between changes.
  for (genvar bank = 0; bank < BANKS; bank++) begin : retired_pipes
    link_pipe #(.WIDTH(16), .STAGES(LOAD_STAGES)) pipe (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(load_retired[bank] != retired_sent[bank]),
      .send_data(load_retired[bank]),
      .recv_valid(retired_valid[bank]),
      .recv_data(retired_data[bank]),
      .idle(retired_pipe_idle[bank])
    );
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      retired_sent <= '0;
      retired_seen <= '0;
      words_sent   <= '0;
      load_idle    <= 1'b0;
    end else begin
      load_idle <= 1'b1;
      for (int bank = 0; bank < BANKS; bank++) begin
        retired_sent[bank] <= load_retired[bank];
        if (retired_valid[bank]) retired_seen[bank] <= retired_data[bank];
        if (load_send[bank])     words_sent[bank]   <= words_sent[bank] + 16'd1;
        if (words_sent[bank] != retired_seen[bank]) load_idle <= 1'b0;
      end
    end

  // BANK PATH
  logic [BANKS-1:0]         sram_clk_pad, sram_ce_n_pad, sram_we_n_pad, sram_adv_ld_n_pad, sram_oe_n_pad;
  logic [BANKS-1:0][20:0]   sram_addr_pad;
  logic [BANKS-1:0]         bank_idle;
  logic [BANKS-1:0]         stray_word;

  bank_path banks (
    .core_clk,
    .core_rst_n,
    .sram_clk,
    .sram_rst_n,
    .lookup_valid(bank_lookup_valid),
    .lookup_ready(bank_lookup_ready),
    .lookup_data(bank_lookup_data),
    .return_valid(bank_return_valid),
    .return_data(bank_return_data),
    .load_valid(bank_load_valid),
    .load_ready(bank_load_ready),
    .load_data(bank_load_data),
    .load_retired,
    .stray_word,
    .sram_reset_pending,
    .sram_reset_ready,
    .sram_clk_pad,
    .sram_addr_pad,
    .sram_ce_n_pad,
    .sram_we_n_pad,
    .sram_adv_ld_n_pad,
    .sram_oe_n_pad,
    .sram0_dq,
    .sram1_dq,
    .sram2_dq,
    .sram3_dq,
    .idle(bank_idle)
  );

  stage_registers #(.WIDTH(BANKS), .STAGES(LOAD_STAGES)) stray_stages (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(stray_word),
    .q(host_stray_word)
  );

  assign {sram3_clk, sram2_clk, sram1_clk, sram0_clk}                 = sram_clk_pad;
  assign {sram3_addr, sram2_addr, sram1_addr, sram0_addr}             = sram_addr_pad;
  assign {sram3_ce_n, sram2_ce_n, sram1_ce_n, sram0_ce_n}             = sram_ce_n_pad;
  assign {sram3_we_n, sram2_we_n, sram1_we_n, sram0_we_n}             = sram_we_n_pad;
  assign {sram3_adv_ld_n, sram2_adv_ld_n, sram1_adv_ld_n, sram0_adv_ld_n} = sram_adv_ld_n_pad;
  assign {sram3_oe_n, sram2_oe_n, sram1_oe_n, sram0_oe_n}             = sram_oe_n_pad;

  // RECORD LINKS
  logic [WRITERS-1:0]                 collector_rec_valid, collector_rec_ready, collector_rec_done;
  logic [WRITERS-1:0][SLOT_W-1:0]     collector_rec_slot;
  logic [WRITERS-1:0][RECORD_W-1:0]   collector_rec_data;
  logic [WRITERS-1:0][TAG_W-1:0]      collector_rec_tag;
  logic [WRITERS-1:0]                 record_link_idle;

  for (genvar writer = 0; writer < WRITERS; writer++) begin : record_links
    credit_link #(.WIDTH(RECORD_W + SLOT_W + TAG_W + 1), .STAGES(RECORD_STAGES), .DEPTH(RECORD_DEPTH)) link (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .send_valid(rec_valid[writer] && rec_ready[writer]),
      .send_ready(rec_ready[writer]),
      .send_data({rec_done[writer], rec_tag[writer], rec_slot[writer], rec_data[writer]}),
      .credit_return(),
      .idle(record_link_idle[writer]),
      .recv_valid(collector_rec_valid[writer]),
      .recv_ready(collector_rec_ready[writer]),
      .recv_data({collector_rec_done[writer], collector_rec_tag[writer], collector_rec_slot[writer],
                  collector_rec_data[writer]})
    );
  end

  // COLLECTOR
  logic                   collector_idle, read_done, result_resent;
  logic                   collector_result_valid, collector_result_ready, collector_result_last;
  logic [7:0]             collector_result_data;
  logic                   collector_ack_valid, collector_ack_resend;
  logic [15:0]            collector_ack_seq;
  logic [31:0]            collector_replay_timeout;

  collector #(.WRITERS(WRITERS)) results (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .rsv_valid(collector_rsv_valid),
    .rsv_ready(collector_rsv_ready),
    .rsv_seeds(collector_rsv_seeds),
    .rsv_budget(collector_rsv_budget),
    .rsv_batch_seq(collector_rsv_batch_seq),
    .rsv_read(collector_rsv_read),
    .rsv_last(collector_rsv_last),
    .rsv_marker(collector_rsv_marker),
    .rsv_base(collector_rsv_base),
    .rsv_tag(collector_rsv_tag),
    .rec_valid(collector_rec_valid),
    .rec_ready(collector_rec_ready),
    .rec_slot(collector_rec_slot),
    .rec_data(collector_rec_data),
    .rec_tag(collector_rec_tag),
    .rec_done(collector_rec_done),
    .result_valid(collector_result_valid),
    .result_ready(collector_result_ready),
    .result_data(collector_result_data),
    .result_last(collector_result_last),
    .ack_valid(collector_ack_valid),
    .ack_seq(collector_ack_seq),
    .ack_resend(collector_ack_resend),
    .result_next,
    .result_oldest,
    .replay_timeout(collector_replay_timeout),
    .result_resent,
    .read_done,
    .idle(collector_idle)
  );

  // RESULT LINK AND ACKNOWLEDGEMENT PIPE
  logic result_link_idle, ack_pipe_idle;

  credit_link #(.WIDTH(9), .STAGES(RESULT_STAGES), .DEPTH(RESULT_DEPTH)) result_link (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .send_valid(collector_result_valid && collector_result_ready),
    .send_ready(collector_result_ready),
    .send_data({collector_result_last, collector_result_data}),
    .credit_return(),
    .idle(result_link_idle),
    .recv_valid(result_valid),
    .recv_ready(result_ready),
    .recv_data({result_last, result_data})
  );

  link_pipe #(.WIDTH(17), .STAGES(RESULT_STAGES)) ack_pipe (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .send_valid(ack_valid),
    .send_data({ack_resend, ack_seq}),
    .recv_valid(collector_ack_valid),
    .recv_data({collector_ack_resend, collector_ack_seq}),
    .idle(ack_pipe_idle)
  );

  // VALUES AND COUNTER PULSES
  stage_registers #(.WIDTH(32), .STAGES(RESULT_STAGES)) timeout_stages (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(replay_timeout),
    .q(collector_replay_timeout)
  );

  stage_registers #(.WIDTH(34), .STAGES(RESULT_STAGES)) result_stages (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({read_done, result_resent, result_next, result_oldest}),
    .q({host_read_done, host_result_resent, host_result_next, host_result_oldest})
  );

  stage_registers #(.WIDTH(3 * LANES), .STAGES(RECORD_STAGES)) seed_count_stages (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({seed_done, seed_aborted, seed_index_error}),
    .q({host_seed_done, host_seed_aborted, host_seed_index_error})
  );

  // ENGINE STATE
  // The idle flags are gathered into one register per lane, one per bank and one for the front
  // units, and engine_idle is a register of those, so no idle path crosses the die in one cycle.
  // The flags reach engine_idle two cycles after they change, so a transfer into the engine holds
  // it low for two cycles. Every register resets low, because a unit may report busy for its
  // first cycles after reset.
  logic [LANES-1:0] lane_quiet;
  logic [BANKS-1:0] bank_quiet;
  logic             front_quiet, engine_entered, entered_before;
  logic [LANES-1:0] lane_links_idle;          // lookup and return links of the lane to every bank

  assign engine_entered = batch_send || (|load_send) || ack_valid;

  always_comb begin
    lane_links_idle = '1;
    for (int bank = 0; bank < BANKS; bank++)
      lane_links_idle &= lookup_link_idle[bank] & return_pipe_idle[bank];
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      lane_quiet     <= '0;
      bank_quiet     <= '0;
      front_quiet    <= 1'b0;
      entered_before <= 1'b0;
      engine_idle    <= 1'b0;
    end else begin
      lane_quiet     <= lane_idle & lane_links_idle & seed_link_idle & record_link_idle[LANES-1:0]
                        & prefix_request_idle & prefix_response_idle;
      bank_quiet     <= bank_idle & load_link_idle & retired_pipe_idle;
      front_quiet    <= cutter_idle && collector_idle && batch_link_idle && reservation_link_idle
                        && grant_pipe_idle && record_link_idle[CUTTER] && result_link_idle && ack_pipe_idle;
      entered_before <= engine_entered;
      engine_idle    <= (&lane_quiet) && (&bank_quiet) && front_quiet && !engine_entered && !entered_before;
    end

  // synthesis translate_off
  // The collector and the result link are left out, because a replay timeout starts a resend with
  // no transfer into the engine.
  logic units_idle, links_idle;

  assign units_idle = cutter_idle && (&lane_idle) && (&bank_idle);
  assign links_idle = batch_link_idle && reservation_link_idle && grant_pipe_idle && (&seed_link_idle)
                      && (&prefix_request_idle) && (&prefix_response_idle) && (&lookup_link_idle)
                      && (&return_pipe_idle) && (&record_link_idle) && ack_pipe_idle
                      && (&load_link_idle) && (&retired_pipe_idle);

  always_ff @(posedge core_clk)
    if (core_rst_n && engine_idle && !(units_idle && links_idle))
      $error("engine_idle is high while the cutter, a lane, a bank port or a link is busy");
  // synthesis translate_on
endmodule
