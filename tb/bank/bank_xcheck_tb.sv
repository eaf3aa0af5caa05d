// Four-state check that no control output of the bank path is unknown after reset.
`timescale 1ps / 1ps
module bank_xcheck_tb;
  logic core_clk = 0, sram_clk = 0;
  always #5000 core_clk = ~core_clk;
  always #3333 sram_clk = ~sram_clk;

  // DUT
  logic core_rst_n = 0;
  logic [3:0] sram_rst_n = '0;
  logic [3:0][3:0]       lookup_ready, return_valid;
  logic [3:0][3:0][42:0] lookup_data;
  logic [3:0][49:0]      return_data;
  logic [3:0]            load_ready, stray_word;
  logic [3:0][56:0]      load_data = '0;
  logic [3:0][15:0]      load_retired;
  logic [3:0] sram_reset_pending = '0, sram_reset_ready;
  logic [3:0] sram_clk_pad, sram_ce_n_pad, sram_we_n_pad, sram_adv_ld_n_pad, sram_oe_n_pad;
  logic [3:0][20:0] sram_addr_pad;
  wire  [35:0] sram0_dq, sram1_dq, sram2_dq, sram3_dq;
  logic [3:0] idle;

  // One lookup from lane 1 to bank 2 and one load word for bank 0, held until popped.
  logic [3:0][3:0] lookup_valid;
  logic [3:0]      load_valid;
  logic            lookup_sent = 0, load_sent = 0;

  always_comb begin
    lookup_valid = '0;
    lookup_valid[2][1] = core_rst_n && !lookup_sent;
    load_valid = '0;
    load_valid[0] = core_rst_n && !load_sent;
    lookup_data = '0;
    lookup_data[2][1] = {1'b0, 2'd1, 4'd3, 4'd2, 16'h0003, 16'd7};
  end

  always @(posedge core_clk) begin
    if (lookup_ready[2][1]) lookup_sent <= 1;
    if (load_ready[0])      load_sent <= 1;
  end

  bank_path dut (.*);

  // CHECKS
  int passed = 0, failed = 0;

  task automatic check_known(input string phase);
    logic [127:0] control;
    control = {lookup_ready, return_valid, load_ready, stray_word, idle, load_retired, sram_reset_ready,
               sram_ce_n_pad, sram_we_n_pad, sram_adv_ld_n_pad, sram_oe_n_pad};
    if ($isunknown(control)) begin
      failed++;
      if (failed <= 10) $display("ERROR at %0t: unknown control output %s: %b", $time, phase, control);
    end else begin
      passed++;
    end
  endtask

  initial begin
    repeat (10) @(posedge sram_clk);
    sram_rst_n = '1;
    repeat (5) @(posedge core_clk);
    core_rst_n = 1;
    repeat (20) @(posedge core_clk);
    repeat (200) begin
      @(negedge core_clk);
      check_known("after reset");
    end
    if (!lookup_sent || !load_sent) begin
      failed++;
      $display("ERROR: lookup or load word not taken after reset");
    end else passed++;

    // One bank reset alone
    sram_rst_n[2] = 0;
    repeat (20) @(posedge core_clk);
    sram_rst_n[2] = 1;
    repeat (100) begin
      @(negedge core_clk);
      check_known("after a bank reset");
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "four-state check failed");
    $finish;
  end
endmodule
