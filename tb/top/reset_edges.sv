// Checks that rx and tx resets taken while their clock runs assert on a rising edge of that clock.
`timescale 1ps / 1ps

module reset_edges;
  import "DPI-C" function void host_note(input longint now, input string message);
  import "DPI-C" function void host_check(input int ok, input string what);

  localparam longint RX_RUNNING = 16000;   // ps after an RXC edge within which RXC counts as running
  localparam int     MESSAGES   = 5;       // falls off an edge reported one by one, per domain

  // CLOCK EDGES
  longint rx_edge = -1, tx_edge = -1;

  always @(posedge `PROBE_RX_CLK) rx_edge = $time;
  always @(posedge `PROBE_TX_CLK) tx_edge = $time;

  // SOFT RESET REQUESTS
  int rx_requests = 0, tx_requests = 0;

  always @(posedge `PROBE_CORE_CLK) begin
    if (`PROBE_SOFT_RESET_RX === 1'b1) rx_requests++;
    if (`PROBE_SOFT_RESET_TX === 1'b1) tx_requests++;
  end

  // FALLS
  // A fall that a clock edge causes comes later in the same time step than the edge, so the edge
  // has been recorded by then. The board reset, an RXC loss and an unlocked PLL assert
  // asynchronously, and falls while one of them is present are not checked.
  int rx_checked = 0, tx_checked = 0, rx_off_edge = 0, tx_off_edge = 0;

  function automatic bit on_edge(input string reset, input string clock, input longint edge_time, input int off_edge);
    if (edge_time == $time) return 1'b1;
    if (off_edge < MESSAGES)
      host_check(0, $sformatf("%s fell at %0.4f ms, %0d ps after the last rising edge of %s", reset,
                              $time / 1.0e9, $time - edge_time, clock));
    return 1'b0;
  endfunction

  always @(negedge `PROBE_RX_RST_N)
    if (`PROBE_BOARD_RESET_N === 1'b1 && `PROBE_RX_CLOCK_LOST === 1'b0 && rx_edge >= 0 &&
        $time - rx_edge <= RX_RUNNING) begin
      rx_checked++;
      if (!on_edge("rx_rst_n", "rx_clk", rx_edge, rx_off_edge)) rx_off_edge++;
    end

  always @(negedge `PROBE_TX_RST_N)
    if (`PROBE_BOARD_RESET_N === 1'b1 && `PROBE_TX_PLL_LOCK === 1'b1) begin
      tx_checked++;
      if (!on_edge("tx_rst_n", "tx_clk", tx_edge, tx_off_edge)) tx_off_edge++;
    end

  // END OF RUN
  // A run that requested a soft reset of a side must have checked at least one fall there.
  function automatic void report();
    string rx_counts, tx_counts;
    rx_counts = $sformatf("rx resets on an rx_clk edge: %0d soft resets requested, %0d falls checked, %0d off an edge",
                          rx_requests, rx_checked, rx_off_edge);
    tx_counts = $sformatf("tx resets on a tx_clk edge: %0d soft resets requested, %0d falls checked, %0d off an edge",
                          tx_requests, tx_checked, tx_off_edge);
    host_note($time, rx_counts);
    host_note($time, tx_counts);
    host_check(int'(rx_off_edge == 0 && (rx_requests == 0 || rx_checked > 0)), rx_counts);
    host_check(int'(tx_off_edge == 0 && (tx_requests == 0 || tx_checked > 0)), tx_counts);
  endfunction
endmodule
