// Self-checking testbench of the clocks and domain resets.
module clock_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  int failures = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  function automatic bit near(input realtime value, input realtime expected, input realtime margin);
    return value > expected - margin && value < expected + margin;
  endfunction

  // CLOCK SOURCES
  logic    clk25 = 1'b0, clk25_running = 1'b1;
  logic    rx_clk = 1'b0, rx_running = 1'b1;
  realtime rx_half_period = 4.0;

  always begin
    #20.0;
    if (clk25_running) clk25 = ~clk25;
  end

  always begin
    #(rx_half_period);
    if (rx_running) rx_clk = ~rx_clk;
  end

  // DEVICE UNDER TEST
  logic       board_reset_n = 1'b1;
  logic       soft_reset_rx = 1'b0, soft_reset_tx = 1'b0, soft_reset_core = 1'b0;
  logic [3:0] soft_reset_sram = '0, sram_reset_ready = '0;
  logic       tx_clk, sram_clk, core_clk;
  logic       rx_rst_n, tx_rst_n, core_rst_n, core_base_rst_n, rx_clock_lost, phy_reset_n;
  logic [3:0] sram_rst_n, sram_reset_pending, sram_in_reset;

  localparam int PHY_RESET_CYCLES = 500;

  clock_reset #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (.*);

  // CLOCK MEASUREMENT
  realtime tx_rise, sram_rise, core_rise;
  realtime tx_period, sram_period, core_period;
  always @(posedge tx_clk) begin
    tx_period = $realtime - tx_rise;
    tx_rise = $realtime;
  end
  always @(posedge sram_clk) begin
    sram_period = $realtime - sram_rise;
    sram_rise = $realtime;
  end
  always @(posedge core_clk) begin
    core_period = $realtime - core_rise;
    core_rise = $realtime;
  end

  // RESET PULSE LENGTHS
  // Each reset output is watched for how long it stays low, in cycles of its own clock.
  int rx_low_cycles, tx_low_cycles, core_low_cycles;
  int sram_low_cycles [4];
  always @(posedge rx_clk)   rx_low_cycles   = rx_rst_n   ? 0 : rx_low_cycles + 1;
  always @(posedge tx_clk)   tx_low_cycles   = tx_rst_n   ? 0 : tx_low_cycles + 1;
  always @(posedge core_clk) core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
  always @(posedge sram_clk)
    for (int bank = 0; bank < 4; bank++)
      sram_low_cycles[bank] = sram_rst_n[bank] ? 0 : sram_low_cycles[bank] + 1;

  // Count falling edges of every reset to see which domains a stimulus touched.
  int rx_falls, tx_falls, core_falls;
  int sram_falls [4];
  always @(negedge rx_rst_n)   rx_falls++;
  always @(negedge tx_rst_n)   tx_falls++;
  always @(negedge core_rst_n) core_falls++;
  for (genvar bank = 0; bank < 4; bank++) begin : fall_count
    always @(negedge sram_rst_n[bank]) sram_falls[bank]++;
  end

  function automatic string falls();
    return $sformatf("%0d%0d%0d%0d%0d%0d%0d", rx_falls, tx_falls, core_falls, sram_falls[0],
                     sram_falls[1], sram_falls[2], sram_falls[3]);
  endfunction

  task automatic clear_falls();
    rx_falls = 0;
    tx_falls = 0;
    core_falls = 0;
    for (int bank = 0; bank < 4; bank++) sram_falls[bank] = 0;
  endtask

  logic all_released;
  assign all_released = rx_rst_n && tx_rst_n && core_rst_n && (&sram_rst_n);

  // Domain numbers follow SOFT_RESET: 0 rx, 1 tx, 2 core, 4 to 7 sram banks.
  task automatic soft_pulse(input int domain);
    @(posedge core_clk);
    #0.5;
    {soft_reset_sram, soft_reset_core, soft_reset_tx, soft_reset_rx} = 7'(1 << (domain > 3 ? domain - 1 : domain));
    @(posedge core_clk);
    #0.5;
    {soft_reset_sram, soft_reset_core, soft_reset_tx, soft_reset_rx} = '0;
  endtask

  // SEQUENCE
  initial begin
    int longest;
    realtime released;

    // Power-up: the board reset falls after time zero, so that a four-state simulator sees the
    // edge that the global set/reset gives the device. Everything stays in reset until the board
    // reset ends and both PLLs lock.
    #10.0 board_reset_n = 1'b0;
    #20.0;
    check(!rx_rst_n && !tx_rst_n && !core_rst_n && sram_rst_n == 4'b0000,
          "every reset asserted at power-up");
    #500.0 board_reset_n = 1'b1;
    wait (core_rst_n);
    released = $realtime;
    wait (all_released);
    check($realtime < 4000.0, $sformatf("every reset released by 4 us (at %0.1f ns)", $realtime));
    check(!phy_reset_n, "PHY still in reset");

    repeat (20) @(posedge core_clk);
    #0.5;
    check(near(tx_period, 8.0, 0.002), $sformatf("tx_clk period %0.4f ns", tx_period));
    check(near(sram_period, 6.6667, 0.002), $sformatf("sram_clk period %0.4f ns", sram_period));
    check(near(core_period, 10.0, 0.002), $sformatf("core_clk period %0.4f ns", core_period));
    check(!rx_clock_lost, "rx clock seen");
    check(sram_in_reset == 4'b0000, "no bank reported in reset");

    // PHY reset after its count.
    wait (phy_reset_n);
    // One core cycle of slack, because the simulators order the release edge differently.
    check(near($realtime - released, (PHY_RESET_CYCLES + 1) * 10.0, 11.0),
          $sformatf("PHY reset released %0.1f ns after core", $realtime - released));

    // Soft reset of each domain alone.
    clear_falls();
    soft_pulse(0);
    wait (rx_rst_n === 1'b0);
    longest = 0;
    while (!rx_rst_n) begin
      @(posedge rx_clk or posedge rx_rst_n);
      longest = rx_low_cycles > longest ? rx_low_cycles : longest;
    end
    check(longest >= 4, $sformatf("rx soft reset held %0d rx cycles", longest));
    repeat (50) @(posedge core_clk);
    check(falls() == "1000000", {"rx soft reset touched only rx: ", falls()});

    clear_falls();
    soft_pulse(1);
    wait (tx_rst_n === 1'b0);
    longest = 0;
    while (!tx_rst_n) begin
      @(posedge tx_clk or posedge tx_rst_n);
      longest = tx_low_cycles > longest ? tx_low_cycles : longest;
    end
    check(longest >= 4, $sformatf("tx soft reset held %0d tx cycles", longest));
    repeat (50) @(posedge core_clk);
    check(falls() == "0100000", {"tx soft reset touched only tx: ", falls()});

    clear_falls();
    soft_pulse(2);
    wait (core_rst_n === 1'b0);
    longest = 0;
    while (!core_rst_n) begin
      @(posedge core_clk or posedge core_rst_n);
      longest = core_low_cycles > longest ? core_low_cycles : longest;
    end
    check(longest >= 4, $sformatf("core soft reset held %0d core cycles", longest));
    repeat (50) @(posedge core_clk);
    check(falls() == "0010000", {"core soft reset touched only core: ", falls()});
    check(phy_reset_n, "core soft reset leaves the PHY out of reset");
    check(core_base_rst_n, "core soft reset leaves the base core reset released");

    // An sram soft reset waits for its bank path, then holds for at least four cycles.
    for (int bank = 0; bank < 4; bank++) begin
      clear_falls();
      sram_reset_ready = '0;
      soft_pulse(4 + bank);
      wait (sram_reset_pending[bank]);
      repeat (10) @(posedge sram_clk);
      check(sram_rst_n[bank], $sformatf("bank %0d waits while its bank path is busy", bank));
      #0.5 sram_reset_ready[bank] = 1'b1;
      wait (!sram_rst_n[bank]);
      check(!sram_reset_pending[bank], $sformatf("bank %0d pending clears", bank));
      longest = 0;
      while (!sram_rst_n[bank]) begin
        @(posedge sram_clk or posedge sram_rst_n[bank]);
        longest = sram_low_cycles[bank] > longest ? sram_low_cycles[bank] : longest;
      end
      check(longest >= 4, $sformatf("bank %0d soft reset held %0d cycles", bank, longest));
      repeat (50) @(posedge core_clk);
      check(falls() == $sformatf("000%0d%0d%0d%0d", bank == 0, bank == 1, bank == 2, bank == 3),
            $sformatf("bank %0d soft reset touched only its bank: %s", bank, falls()));
    end

    // A bank path that never answers cannot block the reset.
    sram_reset_ready = '0;
    soft_pulse(6);
    fork
      begin
        wait (!sram_rst_n[2]);
        check(1'b1, "bank 2 reset without its bank path");
      end
      begin
        #2000.0;
        check(1'b0, "bank 2 reset waited past its limit");
      end
    join_any
    disable fork;
    wait (sram_rst_n[2]);
    repeat (10) @(posedge core_clk);

    // Status of a bank in reset reaches core_clk.
    sram_reset_ready = '1;
    soft_pulse(5);
    wait (!sram_rst_n[1]);
    repeat (3) @(posedge core_clk);
    #0.5 check(sram_in_reset == 4'b0010, $sformatf("STATUS sees bank 1 in reset (%b)", sram_in_reset));
    wait (sram_rst_n[1]);
    repeat (4) @(posedge core_clk);

    // A slow RXC (100 Mb/s, 25 MHz) is not taken as lost.
    clear_falls();
    rx_half_period = 20.0;
    repeat (2000) @(posedge core_clk);
    check(falls() == "0000000", {"25 MHz RXC keeps rx out of reset: ", falls()});
    rx_half_period = 4.0;

    // Loss of RXC resets rx alone, and its return releases it.
    clear_falls();
    rx_running = 1'b0;
    repeat (40) @(posedge core_clk);
    #0.5 check(!rx_rst_n && rx_clock_lost, "rx reset while RXC is stopped");
    check(tx_rst_n && core_rst_n && &sram_rst_n, "other domains run while RXC is stopped");
    rx_running = 1'b1;
    repeat (20) @(posedge core_clk);
    check(rx_rst_n, "rx reset released when RXC returns");
    check(falls() == "1000000", {"RXC loss touched only rx: ", falls()});

    // The board reset asserts every reset at once, with no clock edge needed.
    @(posedge core_clk);
    #1.0 board_reset_n = 1'b0;
    #0.1 check(!rx_rst_n && !tx_rst_n && !core_rst_n && sram_rst_n == 4'b0000 && !phy_reset_n,
               "board reset asserts every reset asynchronously");
    #200.0 board_reset_n = 1'b1;
    wait (all_released);

    // Loss of the oscillator drops both locks, and every domain is held.
    #1.0 clk25_running = 1'b0;
    #300.0;
    check(!tx_rst_n && !core_rst_n && sram_rst_n == 4'b0000 && !rx_rst_n,
          "every domain in reset after the oscillator stops");
    clk25_running = 1'b1;
    fork
      wait (all_released);
      #10_000.0;
    join_any
    disable fork;
    check(all_released, "every domain released after the oscillator returns");

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) $fatal(1);
    $finish;
  end

  initial begin
    #200_000.0;
    $display("time-out after %0d checks", checks);
    $display("%0d passed, %0d failed", checks - failures, failures + 1);
    $fatal(1);
  end
endmodule
