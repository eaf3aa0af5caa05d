// Top-level testbench: the C++ host model on RGMII, four ZBT SRAM models and the configuration flash.
`timescale 1ps / 1ps

`ifndef TB_FLASH_CLOCK
`define TB_FLASH_CLOCK dut.host.flash_clock.MCLK
`endif
`ifndef TB_SRAM_DEPTH_LOG2
`define TB_SRAM_DEPTH_LOG2 21
`endif

module seedacc_tb;

  import "DPI-C" function int host_start(input string case_dir, input string script, input string scenario);
  import "DPI-C" function int host_rx_cycle(input longint now, output byte rising, output byte falling);
  import "DPI-C" function void host_tx_cycle(input longint now, input byte rising, input byte falling);
  import "DPI-C" function void host_reset(input longint now, input int domain, input int in_reset);
  import "DPI-C" function void host_note(input longint now, input string message);
  import "DPI-C" function void host_check(input int ok, input string what);
  import "DPI-C" function int host_finished();
  import "DPI-C" function int host_report();
  import "DPI-C" function int host_load_done();
  import "DPI-C" function int host_bank_words(input int bank);
  import "DPI-C" function longint host_bank_word(input int bank, input int address);
  import "DPI-C" function int host_bank_samples(input int bank);
  import "DPI-C" function longint host_bank_sample(input int bank, input int index);

  // BOARD CLOCK AND RESET
  logic clk25 = 1'b0;
  logic board_reset_n = 1'b0;

  always #20000 clk25 = ~clk25;
  initial #400000 board_reset_n = 1'b1;

  // DEVICE
  logic       rgmii_rxc = 1'b0, rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'd0;
  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;
  logic       phy_mdc, phy_reset_n;
  wire        phy_mdio;
  logic       flash_cs_n, flash_mosi;
  wire        flash_miso;

  logic [3:0]       sram_clk, sram_ce_n, sram_we_n, sram_adv_ld_n, sram_oe_n;
  logic [3:0][20:0] sram_addr;
  wire  [35:0]      sram0_dq, sram1_dq, sram2_dq, sram3_dq;

  pullup (phy_mdio);

  seedacc_top dut (
    .clk25, .board_reset_n,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .flash_cs_n, .flash_mosi, .flash_miso,
    .sram0_clk(sram_clk[0]), .sram0_addr(sram_addr[0]), .sram0_dq, .sram0_ce_n(sram_ce_n[0]),
    .sram0_we_n(sram_we_n[0]), .sram0_adv_ld_n(sram_adv_ld_n[0]), .sram0_oe_n(sram_oe_n[0]),
    .sram1_clk(sram_clk[1]), .sram1_addr(sram_addr[1]), .sram1_dq, .sram1_ce_n(sram_ce_n[1]),
    .sram1_we_n(sram_we_n[1]), .sram1_adv_ld_n(sram_adv_ld_n[1]), .sram1_oe_n(sram_oe_n[1]),
    .sram2_clk(sram_clk[2]), .sram2_addr(sram_addr[2]), .sram2_dq, .sram2_ce_n(sram_ce_n[2]),
    .sram2_we_n(sram_we_n[2]), .sram2_adv_ld_n(sram_adv_ld_n[2]), .sram2_oe_n(sram_oe_n[2]),
    .sram3_clk(sram_clk[3]), .sram3_addr(sram_addr[3]), .sram3_dq, .sram3_ce_n(sram_ce_n[3]),
    .sram3_we_n(sram_we_n[3]), .sram3_adv_ld_n(sram_adv_ld_n[3]), .sram3_oe_n(sram_oe_n[3])
  );

  // SRAM MODELS
  // Each bank sits behind the pad and trace delays of the SRAM timing budget, so the capture phase
  // of the device meets the data where the board would deliver it.
  sram_board #(.BANK(0), .DEPTH_LOG2(`TB_SRAM_DEPTH_LOG2)) board0 (
    .clk_pad(sram_clk[0]), .addr_pad(sram_addr[0]), .ce_n_pad(sram_ce_n[0]), .we_n_pad(sram_we_n[0]),
    .adv_ld_n_pad(sram_adv_ld_n[0]), .oe_n_pad(sram_oe_n[0]), .fpga_dq(sram0_dq));
  sram_board #(.BANK(1), .DEPTH_LOG2(`TB_SRAM_DEPTH_LOG2)) board1 (
    .clk_pad(sram_clk[1]), .addr_pad(sram_addr[1]), .ce_n_pad(sram_ce_n[1]), .we_n_pad(sram_we_n[1]),
    .adv_ld_n_pad(sram_adv_ld_n[1]), .oe_n_pad(sram_oe_n[1]), .fpga_dq(sram1_dq));
  sram_board #(.BANK(2), .DEPTH_LOG2(`TB_SRAM_DEPTH_LOG2)) board2 (
    .clk_pad(sram_clk[2]), .addr_pad(sram_addr[2]), .ce_n_pad(sram_ce_n[2]), .we_n_pad(sram_we_n[2]),
    .adv_ld_n_pad(sram_adv_ld_n[2]), .oe_n_pad(sram_oe_n[2]), .fpga_dq(sram2_dq));
  sram_board #(.BANK(3), .DEPTH_LOG2(`TB_SRAM_DEPTH_LOG2)) board3 (
    .clk_pad(sram_clk[3]), .addr_pad(sram_addr[3]), .ce_n_pad(sram_ce_n[3]), .we_n_pad(sram_we_n[3]),
    .adv_ld_n_pad(sram_adv_ld_n[3]), .oe_n_pad(sram_oe_n[3]), .fpga_dq(sram3_dq));

  // FLASH MODEL
  spi_flash flash (.sck(`TB_FLASH_CLOCK), .cs_n(flash_cs_n), .si(flash_mosi), .so(flash_miso));

  // RGMII RECEIVE
  // Data is launched a quarter period ahead of each edge, as a PHY in RGMII-ID mode centres it.
  initial begin : rx_drive
    byte rising, falling;
    int  period;
    forever begin
      period = host_rx_cycle($time, rising, falling);
      if (period == 0) begin
        rgmii_rxc = 1'b0;
        #8000;
      end else begin
        {rgmii_rx_ctl, rgmii_rxd} = rising[4:0];
        #(period / 4) rgmii_rxc = 1'b1;
        #(period / 4) {rgmii_rx_ctl, rgmii_rxd} = falling[4:0];
        #(period / 4) rgmii_rxc = 1'b0;
        #(period - 3 * (period / 4));
      end
    end
  end

  // RGMII TRANSMIT
  // The PHY delays the clock by 2 ns before it samples, so data launched with the edge is caught.
  byte tx_rising;

  always @(posedge rgmii_txc) begin
    #2000 tx_rising = {3'd0, rgmii_tx_ctl, rgmii_txd};
  end

  int tx_trace = 0;
  initial void'($value$plusargs("tx_trace=%d", tx_trace));

  always @(negedge rgmii_txc) begin
    #2000 host_tx_cycle($time, tx_rising, {3'd0, rgmii_tx_ctl, rgmii_txd});
    if (tx_trace > 0 && (tx_rising[4] || rgmii_tx_ctl)) begin
      tx_trace--;
      $display("tx %0t: rising %02h falling %02h", $time, tx_rising, {3'd0, rgmii_tx_ctl, rgmii_txd});
    end
  end

  // RESET PROBES
  // Every domain reset is reported to the host, and the first SRAM access after a bank reset is
  // timed, since the host cannot place it from outside.
  always @(dut.rx_rst_n)   host_reset($time, 0, int'(!dut.rx_rst_n));
  always @(dut.tx_rst_n)   host_reset($time, 1, int'(!dut.tx_rst_n));
  always @(dut.core_rst_n) host_reset($time, 2, int'(!dut.core_rst_n));

  for (genvar bank = 0; bank < 4; bank++) begin : bank_probe
    longint released = 0;
    bit     waiting = 1'b0;

    always @(dut.sram_rst_n[bank]) begin
      host_reset($time, 3 + bank, int'(!dut.sram_rst_n[bank]));
      if (dut.sram_rst_n[bank] === 1'b1) begin
        released = $time;
        waiting  = 1'b1;
      end
    end

    always @(posedge sram_clk[bank])
      if (waiting && sram_ce_n[bank] === 1'b0) begin
        waiting = 1'b0;
        host_note($time, $sformatf("sram%0d first access %0d ps after its reset ended", bank, $time - released));
      end
  end

  // RESET CHECKS
  // Only the RTL build compiles the reset checks, since their probes do not exist in a netlist.
`ifdef TB_RESET_CHECKS
  reset_release release_timing ();
  reset_edges   side_edges ();
`endif

  // TRANSPORT FIGURES
`ifdef TB_TRANSPORT_MONITOR
  transport_monitor transport ();
`endif

  // LOAD CHECK
  // Once the host has every load command taken, each row and sample word in the SRAM models must
  // equal the case image, which tells a load-path fault from a search fault.
  function automatic logic [35:0] bank_peek(input int bank, input int address);
    case (bank)
      0: return board0.sram.peek(address);
      1: return board1.sram.peek(address);
      2: return board2.sram.peek(address);
      default: return board3.sram.peek(address);
    endcase
  endfunction

  localparam int SAMPLE_BASE = 'h194000;

  bit load_checked = 1'b0;

  always #100000 if (!load_checked && host_load_done() != 0) begin : load_check
    int wrong;
    logic [35:0] want, have;
    load_checked = 1'b1;
    wrong = 0;
    for (int bank = 0; bank < 4; bank++)
      for (int address = 0; address < host_bank_words(bank); address++) begin
        want = 36'(host_bank_word(bank, address));
        have = bank_peek(bank, address);
        if (have !== want) begin
          wrong++;
          if (wrong <= 5)
            host_note($time, $sformatf("sram%0d word %06h holds %09h, image %09h", bank, address, have, want));
        end
      end
    for (int bank = 0; bank < 4; bank++)
      for (int index = 0; index < host_bank_samples(bank); index++) begin
        want = 36'(host_bank_sample(bank, index));
        have = bank_peek(bank, SAMPLE_BASE + index);
        if (have !== want) begin
          wrong++;
          if (wrong <= 5)
            host_note($time, $sformatf("sram%0d sample word %06h holds %09h, image %09h", bank, SAMPLE_BASE + index,
                                       have, want));
        end
      end
    host_check(int'(wrong == 0), $sformatf("SRAM contents after the load, %0d words differ from the image", wrong));
  end

  // RUN
  string case_dir, script, scenario;
  initial begin
    if (!$value$plusargs("case=%s", case_dir) || !$value$plusargs("script=%s", script) ||
        !$value$plusargs("scenario=%s", scenario)) begin
      $display("seedacc_tb: needs +case=DIR +script=FILE +scenario=FILE");
      $display("0 passed, 1 failed");
      $fatal(1);
    end
    if (host_start(case_dir, script, scenario) != 0) begin
      $display("0 passed, 1 failed");
      $fatal(1);
    end

    while (host_finished() == 0) #100000;

    host_check(int'(board0.sram.error_count + board1.sram.error_count + board2.sram.error_count +
                    board3.sram.error_count == 0),
               $sformatf("SRAM model protocol errors %0d %0d %0d %0d", board0.sram.error_count,
                         board1.sram.error_count, board2.sram.error_count, board3.sram.error_count));
    host_check(int'(flash.error_count == 0), $sformatf("flash model errors %0d", flash.error_count));
`ifdef TB_RESET_CHECKS
    release_timing.report();
    side_edges.report();
`endif
`ifdef TB_TRANSPORT_MONITOR
    transport.report();
`endif
    void'(host_report());
    $finish;
  end

endmodule

// One SRAM bank on the board: pad and trace delays between the device pins and a ZBT model. It
// lives in this file so that every build of the testbench picks it up.
module sram_board #(
  parameter int BANK          = 0,
  parameter int DEPTH_LOG2    = 21,
  parameter int CLOCK_DELAY   = 3240,       // ODDR and pad 2.49 ns, trace 0.75 ns (assumed)
  parameter int ADDRESS_DELAY = 3540,       // output register and pad 2.79 ns, trace 0.75 ns (assumed)
  parameter int RETURN_DELAY  = 1600        // trace 0.75 ns, input buffer 0.85 ns (assumed)
) (
  input  logic        clk_pad,
  input  logic [20:0] addr_pad,
  input  logic        ce_n_pad,
  input  logic        we_n_pad,
  input  logic        adv_ld_n_pad,
  input  logic        oe_n_pad,
  inout  wire  [35:0] fpga_dq
);
  wire         clk, ce_n, we_n, adv_ld_n, oe_n;
  wire  [20:0] addr;
  wire  [35:0] dq;

  // OUTPUTS
  assign #(CLOCK_DELAY) clk = clk_pad;
  assign #(ADDRESS_DELAY) {addr, ce_n, we_n, adv_ld_n, oe_n} =
      {addr_pad, ce_n_pad, we_n_pad, adv_ld_n_pad, oe_n_pad};

  // DATA, BOTH WAYS
  // The pins do not show which end drives, so the write data reaches the SRAM only in its own
  // write data phase, and the read data reaches the pins only while the SRAM drives. The paths are
  // continuous assignments, because a process that forks on the SRAM's drive does not settle in
  // the simulator's active region.
  wire  [35:0] to_sram, to_fpga;
  wire         to_fpga_on;
  logic        sram_on;
  logic [35:0] sram_value;

  assign #(ADDRESS_DELAY) to_sram = fpga_dq;

  assign sram_on    = !sram.oe_n && (sram.drive_valid || sram.drive_poison);
  assign sram_value = sram.drive_valid ? sram.data_out : sram.POISON;

  assign #(RETURN_DELAY) to_fpga_on = sram_on;
  assign #(RETURN_DELAY) to_fpga = sram_value;

  assign dq      = sram.write_2 ? to_sram : 'z;
  assign fpga_dq = to_fpga_on ? to_fpga : 'z;

  // The simulator resolves dq a step late when the board and the model both drive it, so the model
  // reads back its own poison and reports contention that is not there. The check stays on in the
  // bank testbench, and the read data reaches the pins from the model's own output here.
  zbt_sram #(.BANK(BANK), .DEPTH_LOG2(DEPTH_LOG2), .CONTENTION_CHECK(1'b0)) sram (
    .clk, .addr, .dq, .ce_n, .we_n, .adv_ld_n, .oe_n);
endmodule
