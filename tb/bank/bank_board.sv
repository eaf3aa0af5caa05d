// One SRAM bank on the board: pad and trace delays around a ZBT model.
`timescale 1ps / 1ps
module bank_board #(
  parameter int BANK          = 0,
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
  input  logic [35:0] fpga_value,           // data output registers of the I/O cells
  input  logic        fpga_float,           // tristate register of the I/O cells
  inout  wire  [35:0] fpga_dq
);
  logic        sram_clk, ce_n, we_n, adv_ld_n, oe_n;
  logic [20:0] addr;
  wire  [35:0] sram_dq;

  // OUTPUTS
  board_delay #(CLOCK_DELAY)   clock_line (.a(clk_pad), .b(sram_clk));
  board_delay #(ADDRESS_DELAY) ce_line    (.a(ce_n_pad), .b(ce_n));
  board_delay #(ADDRESS_DELAY) we_line    (.a(we_n_pad), .b(we_n));
  board_delay #(ADDRESS_DELAY) adv_line   (.a(adv_ld_n_pad), .b(adv_ld_n));
  board_delay #(ADDRESS_DELAY) oe_line    (.a(oe_n_pad), .b(oe_n));
  for (genvar i = 0; i < 21; i++) begin : address_line
    board_delay #(ADDRESS_DELAY) line (.a(addr_pad[i]), .b(addr[i]));
  end

  // DATA, BOTH WAYS
  logic [35:0] to_sram, to_fpga, sram_value;
  logic        to_sram_on, to_fpga_on, sram_on;

  board_delay #(ADDRESS_DELAY) drive_line (.a(!fpga_float), .b(to_sram_on));
  board_delay #(RETURN_DELAY, "return_extra_ps") return_on (.a(sram_on), .b(to_fpga_on));
  for (genvar i = 0; i < 36; i++) begin : data_line
    board_delay #(ADDRESS_DELAY) out_line  (.a(fpga_value[i]), .b(to_sram[i]));
    board_delay #(RETURN_DELAY, "return_extra_ps") back_line (.a(sram_value[i]), .b(to_fpga[i]));
  end

  assign sram_on    = !sram.oe_n && (sram.drive_valid || sram.drive_poison);
  assign sram_value = sram.drive_valid ? sram.data_out : sram.POISON;
  assign sram_dq    = to_sram_on ? to_sram : 'z;
  assign fpga_dq    = to_fpga_on ? to_fpga : 'z;

  // Both ends driving at once is contention on the board.
  int unsigned contention;
  initial contention = 0;
  always @(to_sram_on, sram_on)
    if (to_sram_on && sram_on) contention++;

  // The model holds every word of the part, so a sample read decodes all 21 address bits.
  zbt_sram #(.BANK(BANK), .DEPTH_LOG2(21)) sram (
    .clk(sram_clk), .addr(addr), .dq(sram_dq), .ce_n(ce_n), .we_n(we_n), .adv_ld_n(adv_ld_n),
    .oe_n(oe_n));
endmodule
