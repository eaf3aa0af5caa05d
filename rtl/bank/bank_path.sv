// Bank path: four SRAM banks, each with its own bank port, crossings, controller and pads.
module bank_path
  import seed_pkg::*;
(
  input  logic                   core_clk, core_rst_n, sram_clk,
  input  logic [3:0]             sram_rst_n,

  // LOOKUPS, [bank][lane]
  input  logic [3:0][3:0]        lookup_valid,
  output logic [3:0][3:0]        lookup_ready,
  input  logic [3:0][3:0][42:0]  lookup_data,

  // RETURNS, [bank][lane]
  output logic [3:0][3:0]        return_valid,
  output logic [3:0][49:0]       return_data,

  // LOAD WRITES
  input  logic [3:0]             load_valid,
  output logic [3:0]             load_ready,
  input  logic [3:0][56:0]       load_data,       // {data[35:0], address[20:0]}
  output logic [3:0][15:0]       load_retired,
  output logic [3:0]             stray_word,

  // SRAM RESETS AND PADS
  input  logic [3:0]             sram_reset_pending,
  output logic [3:0]             sram_reset_ready,
  output logic [3:0]             sram_clk_pad,
  output logic [3:0][20:0]       sram_addr_pad,
  output logic [3:0]             sram_ce_n_pad, sram_we_n_pad, sram_adv_ld_n_pad, sram_oe_n_pad,
  inout  wire  [35:0]            sram0_dq, sram1_dq, sram2_dq, sram3_dq,
  output logic [3:0]             idle
);
  localparam int REPLY_DEPTH_LOG2 = 4;

  logic [3:0][20:0] address;
  logic [3:0]       select_n, write_n, drive;
  logic [3:0][35:0] write_word, read_word;

  for (genvar bank = 0; bank < 4; bank++) begin : bank_side
    // RESET VIEWS
    // A reset of core or of the bank resets both sides of all three crossings and the controller
    // at once. The bank port sees the bank's reset through the core-side view.
    // The bank port also samples bank_rst_n as data, through two registers of its own.
    /* verilator lint_off SYNCASYNCNET */
    logic bank_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    logic domain_rst_n;
    logic core_here_rst_n;

    // The views take the core reset from a register of their own bank, which asserts with the
    // core reset and releases one core cycle after it. The core reset's synchronizer sits far from
    // most banks, and its route into a view was the longest core to sram path of a routed design.
    // Each bank keeps its copy, so synthesis must not merge the four.
    (* keep *) always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) core_here_rst_n <= 1'b0;
      else             core_here_rst_n <= 1'b1;

    reset_sync core_view (.clk(core_clk), .arst_n(core_here_rst_n & sram_rst_n[bank]), .rst_n(bank_rst_n));
    reset_sync sram_view (.clk(sram_clk), .arst_n(core_here_rst_n & sram_rst_n[bank]), .rst_n(domain_rst_n));

    // BANK PORT
    logic                        request_valid, request_valid_sram, request_ready_sram;
    logic [41:0]                 request_data, request_data_sram;
    logic [2:0]                  request_space, write_space;
    logic                        write_valid, write_valid_sram, write_ready_sram;
    logic [56:0]                 write_data, write_data_sram;
    logic [7:0]                  retired_gray;
    logic                        reply_valid, reply_ready, reply_valid_sram;
    logic [86:0]                 reply_data, reply_data_sram;
    logic [REPLY_DEPTH_LOG2:0]   reply_space;

    bank_port port (
      .clk(core_clk), .rst_n(core_rst_n), .bank_rst_n,
      .lookup_valid(lookup_valid[bank]), .lookup_ready(lookup_ready[bank]), .lookup_data(lookup_data[bank]),
      .return_valid(return_valid[bank]), .return_data(return_data[bank]),
      .load_valid(load_valid[bank]), .load_ready(load_ready[bank]), .load_data(load_data[bank]),
      .load_retired(load_retired[bank]), .stray_word(stray_word[bank]), .idle(idle[bank]),
      .request_valid, .request_data, .request_space,
      .write_valid, .write_data, .write_space, .retired_gray,
      .reply_valid, .reply_ready, .reply_data
    );

    // CROSSINGS
    // Every writer counts its own room, so no ready output of a writing side is used.
    /* verilator lint_off PINCONNECTEMPTY */
    bank_crossing #(.WIDTH(42), .DEPTH_LOG2(2)) lookup_crossing (
      .write_clk(core_clk), .write_rst_n(bank_rst_n), .write_valid(request_valid),
      .write_ready(), .write_data(request_data), .write_space(request_space),
      .read_clk(sram_clk), .read_rst_n(domain_rst_n), .read_valid(request_valid_sram),
      .read_ready(request_ready_sram), .read_data(request_data_sram)
    );

    bank_crossing #(.WIDTH(57), .DEPTH_LOG2(2)) load_crossing (
      .write_clk(core_clk), .write_rst_n(bank_rst_n), .write_valid(write_valid),
      .write_ready(), .write_data(write_data), .write_space(write_space),
      .read_clk(sram_clk), .read_rst_n(domain_rst_n), .read_valid(write_valid_sram),
      .read_ready(write_ready_sram), .read_data(write_data_sram)
    );

    bank_crossing #(.WIDTH(87), .DEPTH_LOG2(REPLY_DEPTH_LOG2)) reply_crossing (
      .write_clk(sram_clk), .write_rst_n(domain_rst_n), .write_valid(reply_valid_sram),
      .write_ready(), .write_data(reply_data_sram), .write_space(reply_space),
      .read_clk(core_clk), .read_rst_n(bank_rst_n), .read_valid(reply_valid),
      .read_ready(reply_ready), .read_data(reply_data)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // CONTROLLER
    sram_controller #(.SPACE_W(REPLY_DEPTH_LOG2 + 1)) controller (
      .clk(sram_clk), .rst_n(domain_rst_n),
      .request_valid(request_valid_sram), .request_ready(request_ready_sram), .request_data(request_data_sram),
      .write_valid(write_valid_sram), .write_ready(write_ready_sram), .write_data(write_data_sram),
      .retired_gray,
      .reply_valid(reply_valid_sram), .reply_space, .reply_data(reply_data_sram),
      .reset_pending(sram_reset_pending[bank]), .reset_ready(sram_reset_ready[bank]),
      .address(address[bank]), .select_n(select_n[bank]), .write_n(write_n[bank]),
      .write_word(write_word[bank]), .drive(drive[bank]), .read_word(read_word[bank])
    );
  end

  // PADS
  sram_io pads0 (
    .clk(sram_clk),
    .address(address[0]), .select_n(select_n[0]), .write_n(write_n[0]),
    .write_word(write_word[0]), .drive(drive[0]), .read_word(read_word[0]),
    .clk_pad(sram_clk_pad[0]), .addr_pad(sram_addr_pad[0]), .ce_n_pad(sram_ce_n_pad[0]),
    .we_n_pad(sram_we_n_pad[0]), .adv_ld_n_pad(sram_adv_ld_n_pad[0]), .oe_n_pad(sram_oe_n_pad[0]),
    .dq(sram0_dq)
  );

  sram_io pads1 (
    .clk(sram_clk),
    .address(address[1]), .select_n(select_n[1]), .write_n(write_n[1]),
    .write_word(write_word[1]), .drive(drive[1]), .read_word(read_word[1]),
    .clk_pad(sram_clk_pad[1]), .addr_pad(sram_addr_pad[1]), .ce_n_pad(sram_ce_n_pad[1]),
    .we_n_pad(sram_we_n_pad[1]), .adv_ld_n_pad(sram_adv_ld_n_pad[1]), .oe_n_pad(sram_oe_n_pad[1]),
    .dq(sram1_dq)
  );

  sram_io pads2 (
    .clk(sram_clk),
    .address(address[2]), .select_n(select_n[2]), .write_n(write_n[2]),
    .write_word(write_word[2]), .drive(drive[2]), .read_word(read_word[2]),
    .clk_pad(sram_clk_pad[2]), .addr_pad(sram_addr_pad[2]), .ce_n_pad(sram_ce_n_pad[2]),
    .we_n_pad(sram_we_n_pad[2]), .adv_ld_n_pad(sram_adv_ld_n_pad[2]), .oe_n_pad(sram_oe_n_pad[2]),
    .dq(sram2_dq)
  );

  sram_io pads3 (
    .clk(sram_clk),
    .address(address[3]), .select_n(select_n[3]), .write_n(write_n[3]),
    .write_word(write_word[3]), .drive(drive[3]), .read_word(read_word[3]),
    .clk_pad(sram_clk_pad[3]), .addr_pad(sram_addr_pad[3]), .ce_n_pad(sram_ce_n_pad[3]),
    .we_n_pad(sram_we_n_pad[3]), .adv_ld_n_pad(sram_adv_ld_n_pad[3]), .oe_n_pad(sram_oe_n_pad[3]),
    .dq(sram3_dq)
  );
endmodule
