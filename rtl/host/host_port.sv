// Host port: RGMII MAC, link protocol, register map, batch buffer, MDIO and flash.
module host_port
  import seed_pkg::*;
(
  input  logic              rx_clk,
  input  logic              rx_rst_n,
  input  logic              tx_clk,
  input  logic              tx_rst_n,
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              core_base_rst_n,     // board reset and PLL lock only

  input  logic              rgmii_rx_ctl,
  input  logic [3:0]        rgmii_rxd,
  output logic              rgmii_txc,
  output logic              rgmii_tx_ctl,
  output logic [3:0]        rgmii_txd,
  output logic              phy_mdc,
  inout  wire               phy_mdio,
  output logic              flash_cs_n,
  output logic              flash_mosi,
  input  logic              flash_miso,

  output logic              batch_valid,
  input  logic              batch_ready,
  output logic [7:0]        batch_data,
  output logic              batch_last,
  output logic [5:0]        batch_length,
  output logic [7:0]        batch_stride,
  output logic [3:0]        batch_budget,
  output logic              batch_mismatch,
  output logic              batch_locate,

  input  logic              result_valid,
  output logic              result_ready,
  input  logic [7:0]        result_data,
  input  logic              result_last,
  output logic              ack_valid,
  output logic [15:0]       ack_seq,
  output logic              ack_resend,
  input  logic [15:0]       result_next,
  input  logic [15:0]       result_oldest,
  output logic [31:0]       replay_timeout,

  output logic              search_mode,
  output logic [15:0][23:0] c2,
  output logic [3:0][23:0]  c1,
  output logic              prefix_wvalid,
  output logic [13:0]       prefix_windex,
  output logic [23:0]       prefix_wlo,
  output logic [23:0]       prefix_whi,
  output logic              load_valid,
  input  logic              load_ready,
  output logic [1:0]        load_bank,
  output logic [20:0]       load_address,
  output logic [35:0]       load_data,
  input  logic              load_idle,

  output logic              soft_reset_rx,
  output logic              soft_reset_tx,
  output logic              soft_reset_core,
  output logic [3:0]        soft_reset_sram,
  input  logic [3:0]        sram_in_reset,
  input  logic              rx_clock_lost,
  input  logic [3:0]        stray_word,          // record word dropped by a bank port, per bank
  input  logic              engine_idle,
  input  logic              read_done,
  input  logic [3:0]        seed_done,
  input  logic [3:0]        seed_aborted,
  input  logic [3:0]        seed_index_error,
  input  logic              result_resent
);
  // CORE INPUTS
  // Status inputs from the engine and the bank path are registered here, so their long routes end
  // at a flip-flop. engine_idle is also cleared for the cycle after a transfer into the engine, as
  // it is at its source, so the extra cycle cannot show a stale idle.
  logic       engine_idle_seen, load_idle_seen, read_done_seen, result_resent_seen, rx_clock_lost_seen;
  logic [3:0] sram_in_reset_seen, seed_done_seen, seed_aborted_seen, index_error_seen, stray_word_seen;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      engine_idle_seen   <= 1'b1;
      load_idle_seen     <= 1'b1;
      sram_in_reset_seen <= '0;
      read_done_seen     <= 1'b0;
      seed_done_seen     <= '0;
      seed_aborted_seen  <= '0;
      index_error_seen   <= '0;
      result_resent_seen <= 1'b0;
      rx_clock_lost_seen <= 1'b1;
      stray_word_seen    <= '0;
    end else begin
      engine_idle_seen   <= engine_idle && !(batch_valid && batch_ready) && !(load_valid && load_ready) && !ack_valid;
      load_idle_seen     <= load_idle;
      sram_in_reset_seen <= sram_in_reset;
      read_done_seen     <= read_done;
      seed_done_seen     <= seed_done;
      seed_aborted_seen  <= seed_aborted;
      index_error_seen   <= seed_index_error;
      result_resent_seen <= result_resent;
      rx_clock_lost_seen <= rx_clock_lost;
      stray_word_seen    <= stray_word;
    end

  // RGMII
  logic       rx_dv, rx_er, tx_en;
  logic [7:0] rx_byte, tx_byte;

  rgmii_io pins (
    .rx_clk, .rgmii_rx_ctl, .rgmii_rxd, .rx_dv, .rx_er, .rx_byte,
    .tx_clk, .tx_en, .tx_byte, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // RECEIVE
  logic       rx_write_valid, rx_write_first, rx_write_commit, rx_write_abort, rx_fcs_error;
  logic [7:0] rx_write_data;

  rx_mac receive (
    .clk(rx_clk), .rst_n(rx_rst_n), .rx_dv, .rx_er, .rx_byte,
    .write_valid(rx_write_valid), .write_first(rx_write_first), .write_data(rx_write_data),
    .write_commit(rx_write_commit), .write_abort(rx_write_abort), .fcs_error(rx_fcs_error)
  );

  // The toggle is reset with the counter that it feeds, not with rx, because an rx reset that
  // returned a set toggle to zero would count as an error.
  logic fcs_source_rst_n, fcs_error;
  reset_sync fcs_source_reset (.clk(rx_clk), .arst_n(core_rst_n), .rst_n(fcs_source_rst_n));

  pulse_sync fcs_error_sync (
    .source_clk(rx_clk), .source_rst_n(fcs_source_rst_n), .source_pulse(rx_fcs_error),
    .target_clk(core_clk), .target_rst_n(core_rst_n), .target_pulse(fcs_error)
  );

  logic        rx_frame_valid, rx_byte_valid, rx_byte_ready, rx_seek, rx_release;
  logic [11:0] rx_frame_length, rx_seek_offset;
  logic [7:0]  rx_byte_data;

  frame_fifo #(.ADDRESS_W(12), .TRIM(4)) receive_fifo (
    .clear_n(core_rst_n),
    .write_clk(rx_clk), .write_rst_n(rx_rst_n),
    .write_valid(rx_write_valid), .write_first(rx_write_first), .write_data(rx_write_data),
    // The MAC cannot hold the PHY back, so a byte without room marks its frame as lost inside
    // the FIFO instead.
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready(),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_commit(rx_write_commit), .write_abort(rx_write_abort),
    .read_clk(core_clk), .read_rst_n(core_rst_n),
    .frame_valid(rx_frame_valid), .frame_length(rx_frame_length),
    .byte_valid(rx_byte_valid), .byte_data(rx_byte_data), .byte_ready(rx_byte_ready),
    .seek(rx_seek), .seek_offset(rx_seek_offset), .release_frame(rx_release)
  );

  // LINK
  logic [47:0] peer_mac;
  logic [15:0] expected_seq, command_op, command_seq, batch_limit;
  logic [3:0]  link_number;
  logic        link_start, status_request, dropped, malformed;
  logic [10:0] fill_offset, taken_length;
  logic [7:0]  fill_data;
  logic        batch_write, batch_take, batch_full, batch_empty, limit_grew;
  logic        command_write, command_start, command_busy, command_waiting, core_reset_pending;
  logic        response_kept, response_repeat, waiting_reset;
  logic [7:0]  waiting_reset_data;

  frame_handler handler (
    .clk(core_clk), .rst_n(core_rst_n),
    .frame_valid(rx_frame_valid), .frame_length(rx_frame_length),
    .byte_valid(rx_byte_valid), .byte_data(rx_byte_data), .byte_ready(rx_byte_ready),
    .seek(rx_seek), .seek_offset(rx_seek_offset), .release_frame(rx_release),
    .peer_mac, .expected_seq, .link_number, .search_mode, .result_next, .result_oldest,
    .link_start, .status_request, .dropped, .malformed,
    .ack_valid, .ack_seq, .ack_resend,
    .fill_offset, .fill_data, .batch_write, .batch_take, .batch_full,
    .command_write, .command_start, .command_op, .command_seq, .taken_length,
    .command_busy(command_busy || core_reset_pending),
    .command_waiting(command_waiting || core_reset_pending),
    .response_kept, .response_repeat, .waiting_reset, .waiting_reset_data
  );

  // REGISTERS
  logic        reg_write_valid, reg_write_ready, reg_read_valid, mode_waiting, flash_refused;
  logic        load_done;
  logic [15:0] reg_address;
  logic [31:0] reg_write_data, reg_read_data, status_value, errors_value;
  logic        mismatch_enable, locate_enable;
  logic [5:0]  seed_length;
  logic [7:0]  stride;
  logic [3:0]  budget;
  logic        mdio_start, mdio_read, mdio_busy, mdio_finishing;
  logic [4:0]  mdio_phy, mdio_register;
  logic [15:0] mdio_write_data, mdio_read_data;

  host_registers registers (
    .clk(core_clk), .rst_n(core_rst_n),
    .write_valid(reg_write_valid), .write_ready(reg_write_ready), .address(reg_address),
    .write_data(reg_write_data), .read_valid(reg_read_valid), .read_data(reg_read_data),
    .command_active(command_busy),
    .search_mode, .mismatch_enable, .locate_enable, .seed_length, .stride, .budget, .replay_timeout, .c2, .c1,
    .prefix_wvalid, .prefix_windex, .prefix_wlo, .prefix_whi,
    .load_valid, .load_ready, .load_bank, .load_address, .load_data, .load_idle(load_idle_seen), .load_done,
    .soft_reset_rx, .soft_reset_tx, .soft_reset_core, .soft_reset_sram, .core_reset_pending,
    .waiting_reset, .waiting_reset_data,
    .sram_in_reset(sram_in_reset_seen), .rx_clock_lost(rx_clock_lost_seen),
    .engine_idle(engine_idle_seen), .batch_empty,
    .read_done(read_done_seen), .seed_done(seed_done_seen), .seed_aborted(seed_aborted_seen),
    .index_error(index_error_seen),
    .result_resent(result_resent_seen), .fcs_error, .dropped, .malformed, .flash_refused,
    .stray_word(stray_word_seen),
    .status_value, .errors_value, .mode_waiting,
    .mdio_start, .mdio_read, .mdio_phy, .mdio_register, .mdio_write_data, .mdio_busy, .mdio_finishing,
    .mdio_read_data
  );

  // BATCHES
  batch_buffer batches (
    .clk(core_clk), .rst_n(core_rst_n),
    .write_enable(batch_write), .write_offset(fill_offset), .write_data(fill_data),
    .take(batch_take), .take_length(taken_length),
    .seed_length, .stride, .budget, .mismatch(mismatch_enable), .locate(locate_enable),
    .full(batch_full), .empty(batch_empty), .batch_limit, .limit_grew,
    .batch_valid, .batch_ready, .batch_data, .batch_last,
    .batch_length, .batch_stride, .batch_budget, .batch_mismatch, .batch_locate
  );

  // COMMANDS
  logic       response_valid, response_ready, response_last, flash_sck;
  logic [7:0] response_data;

  command_unit commands (
    .clk(core_clk), .rst_n(core_rst_n),
    .fill_write(command_write), .fill_offset, .fill_data,
    .start(command_start), .op(command_op), .seq(command_seq), .length(taken_length), .link_number,
    .repeat_response(response_repeat), .busy(command_busy), .waiting(command_waiting), .response_kept,
    .reg_write_valid, .reg_write_ready, .reg_read_valid, .reg_address, .reg_write_data,
    .reg_read_data, .mode_waiting, .load_done,
    .response_valid, .response_ready, .response_data, .response_last,
    .flash_refused, .flash_cs_n, .flash_clock(flash_sck), .flash_mosi, .flash_miso
  );

  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  // MDIO
  // A management frame cannot be cut on the wire, so a core reset lets the frame in progress
  // finish.
  logic mdio_out, mdio_drive, mdio_pin, mdio_in;

  mdio_master management (
    .clk(core_clk), .rst_n(core_base_rst_n),
    .start(mdio_start), .read(mdio_read), .phy(mdio_phy), .register_address(mdio_register),
    .write_data(mdio_write_data), .busy(mdio_busy), .finishing(mdio_finishing), .read_data(mdio_read_data),
    .mdc(phy_mdc), .mdio_out, .mdio_drive, .mdio_in
  );

  assign phy_mdio = mdio_drive ? mdio_out : 1'bz;
  assign mdio_pin = phy_mdio;
  sync_bit #(.RESET_VALUE(1'b1)) mdio_sync (.clk(core_clk), .rst_n(core_base_rst_n), .d(mdio_pin), .q(mdio_in));

  // TRANSMIT
  logic       tx_write_valid, tx_write_first, tx_write_ready, tx_write_commit;
  logic [7:0] tx_write_data;

  tx_framer framer (
    .clk(core_clk), .rst_n(core_rst_n), .peer_mac,
    .status_request(status_request || limit_grew), .link_start, .link_number, .expected_seq, .batch_limit,
    .result_next, .result_oldest, .status_value, .errors_value,
    .response_valid, .response_ready, .response_data, .response_last,
    .result_valid, .result_ready, .result_data, .result_last,
    .write_valid(tx_write_valid), .write_first(tx_write_first), .write_data(tx_write_data),
    .write_ready(tx_write_ready), .write_commit(tx_write_commit)
  );

  logic        tx_frame_valid, tx_byte_valid, tx_byte_ready, tx_release;
  logic [10:0] tx_frame_length;
  logic [7:0]  tx_byte_data;

  frame_fifo #(.ADDRESS_W(11), .TRIM(0)) transmit_fifo (
    .clear_n(core_rst_n),
    .write_clk(core_clk), .write_rst_n(core_rst_n),
    .write_valid(tx_write_valid), .write_first(tx_write_first), .write_data(tx_write_data),
    .write_ready(tx_write_ready), .write_commit(tx_write_commit), .write_abort(1'b0),
    .read_clk(tx_clk), .read_rst_n(tx_rst_n),
    .frame_valid(tx_frame_valid), .frame_length(tx_frame_length),
    .byte_valid(tx_byte_valid), .byte_data(tx_byte_data), .byte_ready(tx_byte_ready),
    .seek(1'b0), .seek_offset('0), .release_frame(tx_release)
  );

  // A core reset empties the FIFO under the MAC, so it resets the MAC as well and cuts the frame
  // on the wire. The MAC leaves either reset in the same cycle as the FIFO's read side.
  logic core_rst_at_tx;
  reset_sync transmit_core_reset (.clk(tx_clk), .arst_n(core_rst_n), .rst_n(core_rst_at_tx));

  wire tx_mac_rst_n = tx_rst_n & core_rst_at_tx;

  tx_mac transmit (
    .clk(tx_clk), .rst_n(tx_mac_rst_n),
    .frame_valid(tx_frame_valid), .frame_length(tx_frame_length),
    .byte_valid(tx_byte_valid), .byte_data(tx_byte_data), .byte_ready(tx_byte_ready),
    .release_frame(tx_release), .tx_en, .tx_byte
  );
endmodule
