// Design names probed by the reset checks of the top-level testbench, all kept in this file.
`ifndef RESET_PROBES_SVH
`define RESET_PROBES_SVH

`define PROBE_DUT seedacc_tb.dut

// CLOCKS
`define PROBE_RX_CLK    `PROBE_DUT.rx_clk
`define PROBE_TX_CLK    `PROBE_DUT.tx_clk
`define PROBE_CORE_CLK  `PROBE_DUT.core_clk
`define PROBE_SRAM_CLK  `PROBE_DUT.sram_clk

// DOMAIN RESETS
// Each domain reset leaves a reset_sync or soft_reset_sync. Its stage register is held at zero to
// lengthen a reset, and released to let the cell release the reset on its third edge as usual. A
// source has ended once the asynchronous input is high and the synchronous clear, if any, is low.
`define PROBE_RX_RST_N            `PROBE_DUT.rx_rst_n
`define PROBE_TX_RST_N            `PROBE_DUT.tx_rst_n
`define PROBE_CORE_RST_N          `PROBE_DUT.core_rst_n
`define PROBE_SRAM_RST_N(bank)    `PROBE_DUT.sram_rst_n[bank]
`define PROBE_TX_STAGE            `PROBE_DUT.clocks.tx_sync.stage
`define PROBE_TX_SOURCE           (`PROBE_DUT.clocks.tx_sync.arst_n && !`PROBE_DUT.clocks.tx_sync.clear)
`define PROBE_CORE_STAGE          `PROBE_DUT.clocks.core_sync.stage
`define PROBE_CORE_SOURCE         `PROBE_DUT.clocks.core_sync.arst_n
`define PROBE_SRAM_STAGE(bank)    `PROBE_DUT.clocks.sram_reset[bank].bank_sync.stage
`define PROBE_SRAM_SOURCE(bank)   `PROBE_DUT.clocks.sram_reset[bank].bank_sync.arst_n

// RESET SOURCES
`define PROBE_BOARD_RESET_N       `PROBE_DUT.board_reset_n
`define PROBE_RX_CLOCK_LOST       `PROBE_DUT.clocks.rx_clock_lost
`define PROBE_TX_PLL_LOCK         `PROBE_DUT.clocks.pll_b_lock
`define PROBE_SOFT_RESET_RX       `PROBE_DUT.clocks.soft_reset_rx     // one core cycle a request
`define PROBE_SOFT_RESET_TX       `PROBE_DUT.clocks.soft_reset_tx

// RECEIVE PATH
`define PROBE_RX_DV               `PROBE_DUT.host.rx_dv
`define PROBE_RX_FIFO             `PROBE_DUT.host.receive_fifo
`define PROBE_RX_WRITE_VALID      `PROBE_RX_FIFO.write_valid
`define PROBE_RX_WRITE_FIRST      `PROBE_RX_FIFO.write_first
`define PROBE_RX_WRITE_READY      `PROBE_RX_FIFO.write_ready
`define PROBE_RX_WRITE_DATA       `PROBE_RX_FIFO.write_data
`define PROBE_RX_WRITE_COMMIT     `PROBE_RX_FIFO.write_commit
`define PROBE_RX_WRITE_ABORT      `PROBE_RX_FIFO.write_abort
`define PROBE_RX_FLAGS_BYTE       9          // stored byte with the link number in bits 7:4
`define PROBE_RX_WRITE_OPEN       `PROBE_RX_FIFO.write_frame_rst_n
`define PROBE_RX_COMMITTED        `PROBE_RX_FIFO.committed
`define PROBE_RX_READ_COUNT       `PROBE_RX_FIFO.read_count
`define PROBE_HANDLER_DROPPED     `PROBE_DUT.host.handler.dropped
`define PROBE_LINK_NUMBER         `PROBE_DUT.host.handler.link_number

// TRANSMIT PATH
`define PROBE_TX_FIFO             `PROBE_DUT.host.transmit_fifo
`define PROBE_TX_FRAME_WAITING    `PROBE_TX_FIFO.valid_q
`define PROBE_TX_FRAME_VALID      `PROBE_TX_FIFO.frame_valid
`define PROBE_TX_MAC_STATE        `PROBE_DUT.host.transmit.state
`define PROBE_TX_MAC_IDLE         3'd0
`define PROBE_TX_MAC_RELEASE      `PROBE_DUT.host.transmit.release_frame
`define PROBE_TX_EN               `PROBE_DUT.host.transmit.tx_en

// BANK PATH
`define PROBE_BANK_SIDE(bank)         `PROBE_DUT.banks.bank_side[bank]
`define PROBE_LOOKUP_CROSSING(bank)   `PROBE_BANK_SIDE(bank).lookup_crossing
// A bank's lookups wait in the bank port's link buffers while the bank is closed, and the port
// pops one in the first cycle it sees the bank open again.
`define PROBE_LOOKUP_OPEN(bank)       `PROBE_BANK_SIDE(bank).port.flowing
`define PROBE_LOOKUP_VALID(bank)      (|`PROBE_BANK_SIDE(bank).port.lookup_valid)
`define PROBE_LOOKUP_READY(bank)      (|`PROBE_BANK_SIDE(bank).port.lookup_ready)
`define PROBE_REPLY_CROSSING(bank)    `PROBE_BANK_SIDE(bank).reply_crossing

`endif
