// Clock generation and the reset of every clock domain.
module clock_reset #(
  parameter int RX_WATCHDOG_CYCLES  = 32,   // core cycles without an RXC edge before rx is reset
  parameter int SOFT_RESET_CYCLES   = 8,    // length of a soft reset, in cycles of the target clock
  parameter int SOFT_WAIT_CYCLES    = 64,   // longest wait of an sram soft reset for its bank
  parameter int PHY_RESET_CYCLES    = 1_000_000  // 10 ms of core_clk
) (
  input  logic       clk25,
  input  logic       board_reset_n,
  input  logic       rx_clk,

  output logic       tx_clk,
  output logic       sram_clk,
  output logic       core_clk,

  // soft reset pulses, core_clk
  input  logic       soft_reset_rx,
  input  logic       soft_reset_tx,
  input  logic       soft_reset_core,
  input  logic [3:0] soft_reset_sram,

  // sram soft reset handshake, sram_clk
  output logic [3:0] sram_reset_pending,
  input  logic [3:0] sram_reset_ready,

  output logic       rx_rst_n,
  output logic       tx_rst_n,
  output logic       core_rst_n,
  output logic       core_base_rst_n,      // board reset and PLL lock only
  output logic [3:0] sram_rst_n,

  // core_clk
  output logic       rx_clock_lost,
  output logic [3:0] sram_in_reset,

  output logic       phy_reset_n
);
  // PLL A: 25 MHz x 24 = 600 MHz VCO
  logic pll_a_lock, pll_b_lock;

  // The unused PLL outputs are left open on purpose.
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL A is held in the upper left corner, whose dedicated input is the clk25 ball, so the
  // SRAM clocks do not take the fabric jitter of a routed reference. nextpnr would otherwise give
  // that site to whichever PLL it places first.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(6),
    .FEEDBK_PATH("CLKOP"),
    .OUTDIVIDER_MUXA("DIVA"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(4),
    .CLKOP_CPHASE(3),
    .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("DISABLED"),
    .OUTDIVIDER_MUXC("DIVC"),
    .CLKOS2_ENABLE("ENABLED"),
    .CLKOS2_DIV(6),
    .CLKOS2_CPHASE(5),
    .CLKOS2_FPHASE(0),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .PLL_LOCK_MODE(0)
  ) pll_a (
    .CLKI(clk25),
    .CLKFB(sram_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(sram_clk),
    .CLKOS(),
    .CLKOS2(core_clk),
    .CLKOS3(),
    .LOCK(pll_a_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  // PLL B: 25 MHz x 25 = 625 MHz VCO
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1),
    .CLKFB_DIV(5),
    .FEEDBK_PATH("CLKOP"),
    .OUTDIVIDER_MUXA("DIVA"),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOP_DIV(5),
    .CLKOP_CPHASE(4),
    .CLKOP_FPHASE(0),
    .PLLRST_ENA("DISABLED"),
    .INTFB_WAKE("DISABLED"),
    .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .PLL_LOCK_MODE(0)
  ) pll_b (
    .CLKI(clk25),
    .CLKFB(tx_clk),
    .PHASESEL1(1'b0),
    .PHASESEL0(1'b0),
    .PHASEDIR(1'b0),
    .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0),
    .STDBY(1'b0),
    .PLLWAKESYNC(1'b0),
    .RST(1'b0),
    .ENCLKOP(1'b0),
    .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0),
    .ENCLKOS3(1'b0),
    .CLKOP(tx_clk),
    .CLKOS(),
    .CLKOS2(),
    .CLKOS3(),
    .LOCK(pll_b_lock),
    .INTLOCK(),
    .REFCLK(),
    .CLKINTFB()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // BASE RESETS
  // These follow only the board reset and the PLL lock. The soft reset logic runs on them, so a
  // soft reset never cuts its own timing short.
  logic pll_a_good;
  assign pll_a_good = board_reset_n & pll_a_lock;

  reset_sync core_base_sync (.clk(core_clk), .arst_n(pll_a_good), .rst_n(core_base_rst_n));

  // SOFT RESETS OF CORE, RX AND TX
  // Each pulse is held for SOFT_RESET_CYCLES core cycles, which covers at least four cycles of
  // rx_clk and tx_clk, and drives the asynchronous assertion directly from a register.
  localparam int SOFT_W = $clog2(SOFT_RESET_CYCLES + 1);

  logic [SOFT_W-1:0] core_soft_count, rx_soft_count, tx_soft_count;
  logic              core_soft_hold, rx_soft_hold, tx_soft_hold;

  always_ff @(posedge core_clk or negedge core_base_rst_n)
    if (!core_base_rst_n) begin
      core_soft_count <= '0;
      rx_soft_count   <= '0;
      tx_soft_count   <= '0;
      core_soft_hold  <= 1'b0;
      rx_soft_hold    <= 1'b0;
      tx_soft_hold    <= 1'b0;
    end else begin
      core_soft_count <= soft_reset_core ? SOFT_W'(SOFT_RESET_CYCLES)
                       : core_soft_count - SOFT_W'(core_soft_count != 0);
      rx_soft_count   <= soft_reset_rx ? SOFT_W'(SOFT_RESET_CYCLES)
                       : rx_soft_count - SOFT_W'(rx_soft_count != 0);
      tx_soft_count   <= soft_reset_tx ? SOFT_W'(SOFT_RESET_CYCLES)
                       : tx_soft_count - SOFT_W'(tx_soft_count != 0);
      core_soft_hold  <= soft_reset_core || core_soft_count > 1;
      rx_soft_hold    <= soft_reset_rx || rx_soft_count > 1;
      tx_soft_hold    <= soft_reset_tx || tx_soft_count > 1;
    end

  // RXC WATCHDOG
  // rx_clk divided by four toggles every 16 ns, slower than core_clk samples it, so no edge is
  // missed. Its counter needs no proper reset, because only its changes are used.
  logic [1:0] rx_divider;
  logic       rx_divider_at_core, rx_divider_seen;
  localparam int WATCHDOG_W = $clog2(RX_WATCHDOG_CYCLES + 1);
  logic [WATCHDOG_W-1:0] rx_quiet_cycles;

  always_ff @(posedge rx_clk or negedge board_reset_n)
    if (!board_reset_n) rx_divider <= '0;
    else                rx_divider <= rx_divider + 1'b1;

  sync_bit rx_divider_sync (.clk(core_clk), .rst_n(core_base_rst_n), .d(rx_divider[1]),
                            .q(rx_divider_at_core));

  always_ff @(posedge core_clk or negedge core_base_rst_n)
    if (!core_base_rst_n) begin
      rx_divider_seen <= 1'b0;
      rx_quiet_cycles <= '0;
      rx_clock_lost   <= 1'b1;
    end else begin
      rx_divider_seen <= rx_divider_at_core;
      if (rx_divider_at_core != rx_divider_seen) begin
        rx_quiet_cycles <= '0;
        rx_clock_lost   <= 1'b0;
      end else if (rx_quiet_cycles == WATCHDOG_W'(RX_WATCHDOG_CYCLES)) begin
        rx_clock_lost   <= 1'b1;
      end else begin
        rx_quiet_cycles <= rx_quiet_cycles + 1'b1;
      end
    end

  // SRAM SOFT RESETS
  // The request waits in the sram domain until the bank path reports that no write data phase
  // is outstanding, or until SOFT_WAIT_CYCLES have passed, so a stalled bank path cannot block it.
  localparam int WAIT_W = $clog2(SOFT_WAIT_CYCLES + 1);

  logic [3:0] sram_base_rst_n, sram_soft_assert;

  for (genvar bank = 0; bank < 4; bank++) begin : sram_domain
    logic              request, pending, asserting;
    logic [WAIT_W-1:0] wait_cycles;
    logic [SOFT_W-1:0] hold_cycles;

    reset_sync base_sync (.clk(sram_clk), .arst_n(pll_a_good), .rst_n(sram_base_rst_n[bank]));

    pulse_sync request_sync (
      .source_clk(core_clk),
      .source_rst_n(core_base_rst_n),
      .source_pulse(soft_reset_sram[bank]),
      .target_clk(sram_clk),
      .target_rst_n(sram_base_rst_n[bank]),
      .target_pulse(request)
    );

    always_ff @(posedge sram_clk or negedge sram_base_rst_n[bank])
      if (!sram_base_rst_n[bank]) begin
        pending     <= 1'b0;
        asserting   <= 1'b0;
        wait_cycles <= '0;
        hold_cycles <= '0;
      end else if (asserting) begin
        hold_cycles <= hold_cycles - 1'b1;
        asserting   <= hold_cycles != 1;
      end else if (pending) begin
        wait_cycles <= wait_cycles + 1'b1;
        if (sram_reset_ready[bank] || wait_cycles == WAIT_W'(SOFT_WAIT_CYCLES)) begin
          pending     <= 1'b0;
          asserting   <= 1'b1;
          hold_cycles <= SOFT_W'(SOFT_RESET_CYCLES);
        end
      end else if (request) begin
        pending     <= 1'b1;
        wait_cycles <= '0;
      end

    assign sram_reset_pending[bank] = pending;
    assign sram_soft_assert[bank]   = asserting;
  end

  // DOMAIN RESETS
  // A soft reset of rx or tx is taken to its own clock and clears the synchronizer on an edge,
  // so the domain reset falls from a register, as it rises. A register that the reset keeps,
  // such as a frame crossing's committed count, can then take the reset into its enable on a
  // timed path. A stopped RXC and an unlocked PLL still assert the reset at once.
  logic rx_soft_at_rx, tx_soft_at_tx;
  sync_bit rx_soft_sync (.clk(rx_clk), .rst_n(board_reset_n), .d(rx_soft_hold), .q(rx_soft_at_rx));
  sync_bit tx_soft_sync (.clk(tx_clk), .rst_n(board_reset_n), .d(tx_soft_hold), .q(tx_soft_at_tx));

  soft_reset_sync rx_sync (.clk(rx_clk), .arst_n(board_reset_n & ~rx_clock_lost), .clear(rx_soft_at_rx),
                           .rst_n(rx_rst_n));
  soft_reset_sync tx_sync (.clk(tx_clk), .arst_n(board_reset_n & pll_b_lock), .clear(tx_soft_at_tx),
                           .rst_n(tx_rst_n));
  reset_sync core_sync (.clk(core_clk), .arst_n(pll_a_good & ~core_soft_hold), .rst_n(core_rst_n));

  for (genvar bank = 0; bank < 4; bank++) begin : sram_reset
    reset_sync bank_sync (.clk(sram_clk), .arst_n(pll_a_good & ~sram_soft_assert[bank]),
                          .rst_n(sram_rst_n[bank]));
    sync_bit #(.RESET_VALUE(1'b1)) status_sync (.clk(core_clk), .rst_n(core_base_rst_n),
                                                .d(~sram_rst_n[bank]), .q(sram_in_reset[bank]));
  end

  // PHY RESET
  // The PHY is held in reset for PHY_RESET_CYCLES after the board reset and PLL lock (an assumed
  // 10 ms PHY figure), and is not touched by soft resets.
  localparam int PHY_W = $clog2(PHY_RESET_CYCLES + 1);
  logic [PHY_W-1:0] phy_reset_count;

  always_ff @(posedge core_clk or negedge core_base_rst_n)
    if (!core_base_rst_n) begin
      phy_reset_count <= '0;
      phy_reset_n     <= 1'b0;
    end else if (phy_reset_count != PHY_W'(PHY_RESET_CYCLES)) begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end else begin
      phy_reset_n     <= 1'b1;
    end
endmodule
