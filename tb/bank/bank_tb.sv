// Random lookups from four lanes through lookup links, load writes and bank resets against four ZBT models.
`timescale 1ps / 1ps
module bank_tb;
  import seed_pkg::*;

  localparam int SRAM_HALF     = 3333;
  localparam int CORE_HALF     = 4990;      // a little off 100 MHz, so the clocks drift
  localparam int ROW_GROUPS    = 2500;      // row groups below the scratch area
  localparam int SCRATCH       = 65000;     // first word of the scratch area (groups 2500 to 2519)
  localparam int LOOKUP_STAGES = 2;
  localparam int RETURN_STAGES = 2;
  localparam int LOAD_STAGES   = 2;
  localparam int LINK_DEPTH    = 2 * LOOKUP_STAGES + 4;
  localparam logic [35:0] ALTERNATE = 36'hF_0F0F_0F0F;
  localparam int SAMPLES       = 319632;    // largest sample count of one bank

  // CLOCKS
  logic core_clk = 0, sram_clk = 0;
  always #CORE_HALF core_clk = ~core_clk;
  always #SRAM_HALF sram_clk = ~sram_clk;

  // DUT
  logic core_rst_n = 0;
  logic [3:0] sram_rst_n = '0;
  logic [3:0][3:0]       lookup_valid, lookup_ready;
  logic [3:0][3:0][42:0] lookup_data;
  logic [3:0][3:0]       return_valid;
  logic [3:0][49:0]      return_data;
  logic [3:0]            load_valid, load_ready;
  logic [3:0][56:0]      load_data;
  logic [3:0][15:0]      load_retired;
  logic [3:0]            stray_word;
  logic [3:0] sram_reset_pending = '0, sram_reset_ready;
  logic [3:0] sram_clk_pad, sram_ce_n_pad, sram_we_n_pad, sram_adv_ld_n_pad, sram_oe_n_pad;
  logic [3:0][20:0] sram_addr_pad;
  wire  [35:0] sram0_dq, sram1_dq, sram2_dq, sram3_dq;
  logic [3:0] idle;

  bank_path dut (.*);

  // LINKS
  // As at the top level: a credit link per lane and bank for lookups, a pipe per bank and lane
  // for returns, and a credit link per bank for load words.
  logic [3:0][3:0]       send_lookup = '0;             // [bank][lane]
  logic [3:0][42:0]      send_lookup_data;             // [lane]
  logic [3:0][3:0]       lookup_send_ready, lookup_link_idle;
  logic [3:0][3:0]       received_valid, return_pipe_idle;
  logic [3:0][3:0][49:0] received_data;
  logic [3:0]            send_load = '0, load_send_ready, load_link_idle;
  logic [56:0]           send_load_data;

  for (genvar bank = 0; bank < 4; bank++) begin : links
    for (genvar lane = 0; lane < 4; lane++) begin : lane_links
      /* verilator lint_off PINCONNECTEMPTY */
      credit_link #(.WIDTH(43), .STAGES(LOOKUP_STAGES), .DEPTH(LINK_DEPTH)) lookup_link (
        .clk(core_clk), .rst_n(core_rst_n),
        .send_valid(send_lookup[bank][lane]), .send_ready(lookup_send_ready[bank][lane]),
        .send_data(send_lookup_data[lane]), .credit_return(), .idle(lookup_link_idle[bank][lane]),
        .recv_valid(lookup_valid[bank][lane]), .recv_ready(lookup_ready[bank][lane]),
        .recv_data(lookup_data[bank][lane])
      );
      /* verilator lint_on PINCONNECTEMPTY */

      link_pipe #(.WIDTH(50), .STAGES(RETURN_STAGES)) return_pipe (
        .clk(core_clk), .rst_n(core_rst_n),
        .send_valid(return_valid[bank][lane]), .send_data(return_data[bank]),
        .recv_valid(received_valid[bank][lane]), .recv_data(received_data[bank][lane]),
        .idle(return_pipe_idle[bank][lane])
      );
    end

    /* verilator lint_off PINCONNECTEMPTY */
    credit_link #(.WIDTH(57), .STAGES(LOAD_STAGES), .DEPTH(2 * LOAD_STAGES + 4)) load_link (
      .clk(core_clk), .rst_n(core_rst_n),
      .send_valid(send_load[bank]), .send_ready(load_send_ready[bank]), .send_data(send_load_data),
      .credit_return(), .idle(load_link_idle[bank]),
      .recv_valid(load_valid[bank]), .recv_ready(load_ready[bank]), .recv_data(load_data[bank])
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // BOARD
  logic [3:0][35:0] fpga_value;
  logic [3:0]       fpga_float;

  for (genvar i = 0; i < 36; i++) begin : io_view
    assign fpga_value[0][i] = dut.pads0.data_pin[i].data_q;
    assign fpga_value[1][i] = dut.pads1.data_pin[i].data_q;
    assign fpga_value[2][i] = dut.pads2.data_pin[i].data_q;
    assign fpga_value[3][i] = dut.pads3.data_pin[i].data_q;
  end
  assign fpga_float = {dut.pads3.data_pin[0].float_q, dut.pads2.data_pin[0].float_q,
                       dut.pads1.data_pin[0].float_q, dut.pads0.data_pin[0].float_q};

  bank_board #(.BANK(0)) board0 (.clk_pad(sram_clk_pad[0]), .addr_pad(sram_addr_pad[0]),
    .ce_n_pad(sram_ce_n_pad[0]), .we_n_pad(sram_we_n_pad[0]), .adv_ld_n_pad(sram_adv_ld_n_pad[0]),
    .oe_n_pad(sram_oe_n_pad[0]), .fpga_value(fpga_value[0]), .fpga_float(fpga_float[0]), .fpga_dq(sram0_dq));
  bank_board #(.BANK(1)) board1 (.clk_pad(sram_clk_pad[1]), .addr_pad(sram_addr_pad[1]),
    .ce_n_pad(sram_ce_n_pad[1]), .we_n_pad(sram_we_n_pad[1]), .adv_ld_n_pad(sram_adv_ld_n_pad[1]),
    .oe_n_pad(sram_oe_n_pad[1]), .fpga_value(fpga_value[1]), .fpga_float(fpga_float[1]), .fpga_dq(sram1_dq));
  bank_board #(.BANK(2)) board2 (.clk_pad(sram_clk_pad[2]), .addr_pad(sram_addr_pad[2]),
    .ce_n_pad(sram_ce_n_pad[2]), .we_n_pad(sram_we_n_pad[2]), .adv_ld_n_pad(sram_adv_ld_n_pad[2]),
    .oe_n_pad(sram_oe_n_pad[2]), .fpga_value(fpga_value[2]), .fpga_float(fpga_float[2]), .fpga_dq(sram2_dq));
  bank_board #(.BANK(3)) board3 (.clk_pad(sram_clk_pad[3]), .addr_pad(sram_addr_pad[3]),
    .ce_n_pad(sram_ce_n_pad[3]), .we_n_pad(sram_we_n_pad[3]), .adv_ld_n_pad(sram_adv_ld_n_pad[3]),
    .oe_n_pad(sram_oe_n_pad[3]), .fpga_value(fpga_value[3]), .fpga_float(fpga_float[3]), .fpga_dq(sram3_dq));

  // RESULTS
  int unsigned passed = 0, failed = 0;

  // The first failure of every kind is printed even after many others, so that each check can
  // be seen to fire in the negative runs.
  // With +first_failure the run ends at its first failure, which the fault runs use.
  bit kinds_seen [string];
  bit first_failure = $test$plusargs("first_failure");

  function automatic void fail(input string kind, input string message);
    failed++;
    if (failed <= 20 || !kinds_seen.exists(kind)) $display("ERROR at %0t: [%s] %s", $time, kind, message);
    kinds_seen[kind] = 1;
    if (first_failure) begin
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "bank testbench stopped at its first failure");
    end
  endfunction

  function automatic void check(input bit condition, input string kind, input string message);
    if (condition) passed++;
    else           fail(kind, message);
  endfunction

  // MEMORY CONTENT
  // The images hold the low 36 bits of address x 0x9E3779B1 + bank x 0x5A5A5A5A5 + address x 4096.
  function automatic logic [35:0] image_word(input int bank, input int address);
    longint unsigned value;
    value = longint'(address) * 64'h9E37_79B1 + longint'(bank) * 64'h5_A5A5_A5A5 +
            (longint'(address) << 12);
    return value[35:0];
  endfunction

  logic [35:0] written [int];                 // key bank x 2^21 + address

  function automatic bit word_matches(input int bank, input int address, input logic [35:0] word);
    int key;
    key = bank * (1 << 21) + address;
    if (address >= SCRATCH)
      return word == image_word(bank, address) || word == (image_word(bank, address) ^ ALTERNATE);
    if (written.exists(key)) return word == written[key];
    return word == image_word(bank, address);
  endfunction

  // LOOKUP TRAFFIC
  // A sample lookup carries s div 4, the sample's word in its bank, in the low 19 bits of counts
  // and group.
  typedef struct packed {
    logic        sample;
    logic [15:0] group;
    logic [15:0] counts;
    logic [3:0]  symbols;
    logic [3:0]  context_id;
    logic [1:0]  target;
    longint      sent;                        // time the lookup entered its link
  } lookup_t;

  lookup_t expected [4][4][$];                // [lane][bank], in issue order
  logic [42:0] in_link [4][4][$];             // [lane][bank], sent and not yet popped by the bank
  bit      traffic = 0;
  int      group_low = 0, group_high = ROW_GROUPS - 1;
  int      full_rows = 0;                     // read every word of the row
  int      single_bank = -1;                  // every lookup to this bank when set
  int      send_percent = 33;
  int      limit = CONTEXTS;                  // lookups a lane keeps outstanding
  logic [3:0] context_next [4];

  function automatic int outstanding(input int lane);
    int total = 0;
    for (int bank = 0; bank < 4; bank++) total += expected[lane][bank].size();
    return total;
  endfunction

  // Samples are drawn from a generator of their own, so the phases without them draw the same
  // traffic as the fault runs expect. The first and last sample of a bank come now and then.
  int unsigned sample_state = 32'h2545_F491;
  int          sample_percent = 0;

  function automatic int unsigned sample_draw(input int unsigned range);
    sample_state ^= sample_state << 13;
    sample_state ^= sample_state >> 17;
    sample_state ^= sample_state << 5;
    return sample_state % range;
  endfunction

  function automatic lookup_t random_lookup(input int lane);
    lookup_t item;
    int shape, base_index;
    item = '0;
    item.group = 16'($urandom_range(group_high, group_low));
    shape = full_rows ? 3 : $urandom_range(4, 0);
    base_index = $urandom_range(3, 0);
    case (shape)
      0: item.counts = 16'(1) << $urandom_range(15, 0);
      1: item.counts = 16'h1111 << base_index;
      2: begin
        item.counts = '0;
        for (int i = 0; i < 7; i++) item.counts[$urandom_range(15, 0)] = 1'b1;
      end
      3: item.counts = 16'hFFFF;
      default: item.counts = 16'($urandom);
    endcase
    item.symbols = full_rows ? 4'd9 : 4'($urandom_range(9, 0));
    if (item.counts == 0 && item.symbols == 0) item.symbols = 4'd1;
    if (!full_rows && sample_draw(100) < sample_percent) begin
      int number;
      case (sample_draw(8))
        0:       number = 0;
        1:       number = SAMPLES - 1;
        default: number = int'(sample_draw(SAMPLES));
      endcase
      item.sample = 1'b1;
      {item.symbols, item.counts, item.group} = 36'(number);
    end
    item.context_id = context_next[lane];
    item.target = 2'($urandom_range(3, 1));
    item.sent = longint'($time);
    return item;
  endfunction

  function automatic logic [42:0] lookup_word(input lookup_t item);
    return {item.sample, item.target, item.context_id, item.symbols, item.counts, item.group};
  endfunction

  function automatic int sample_address(input lookup_t item);
    return int'(SAMPLE_BASE) + int'({item.counts[2:0], item.group});
  endfunction

  // Sample words are written into the models as their lookups are sent, each a 24-bit position
  // made up from its bank and address.
  function automatic logic [35:0] sample_word(input int bank, input int address);
    return {12'd0, 24'(address * 32'h9E3779B1 + bank * 32'h5A5A5A5)};
  endfunction

  function automatic void sram_poke(input int bank, input int address, input logic [35:0] word);
    case (bank)
      0: board0.sram.poke(address, word);
      1: board1.sram.poke(address, word);
      2: board2.sram.poke(address, word);
      default: board3.sram.poke(address, word);
    endcase
  endfunction

  // RESET PROBES
  // Lane 0 sends a lookup in the first core cycle its link allows after a reset is released, lane 1
  // in the first core cycle after the bank port has seen its bank reopen. Neither lane starts
  // other lookups meanwhile.
  bit         probe_armed [2], probe_open [2], probe_due [2];
  int         probe_bank [2];
  bit         probe_core = 0;                 // lane 0 waits for the core reset release
  lookup_t    probe_item [2];
  int         probes_presented = 0, probes_returned = 0;
  logic [3:0] open_before = '0, sram_reset_before = '0;
  bit         core_probe_waiting = 0;         // core reset seen since the core probe was armed
  logic [3:0] bank_seen_open, bank_in_reset = '0;
  longint     reset_start [4];                // last assertion of a reset that reached the bank

  assign bank_seen_open = {dut.bank_side[3].port.open, dut.bank_side[2].port.open,
                           dut.bank_side[1].port.open, dut.bank_side[0].port.open};

  // RECORD CHECKING
  // Records are checked per lane and bank, because the return pipes of one lane run side by side.
  bit      in_record [4][4], record_bad [4][4], record_aborted [4][4];
  int      position [4][4];
  lookup_t current [4][4];
  int      words_checked = 0, records_checked = 0, aborted_records = 0, cut_records = 0;
  int      sample_records = 0, sample_aborts = 0;
  int      strays = 0;

  function automatic int word_at(input lookup_t item, input int place);
    int seen = 0;
    if (item.sample) return 0;
    for (int k = 0; k < 16; k++)
      if (item.counts[k]) begin
        if (seen == place) return k;
        seen++;
      end
    return 16 + place - seen;
  endfunction

  function automatic int record_length(input lookup_t item);
    return item.sample ? 1 : $countones(item.counts) + int'(item.symbols);
  endfunction

  function automatic void word_error(input int lane, input int bank, input string kind, input string message);
    if (!record_bad[lane][bank]) fail(kind, $sformatf("lane %0d bank %0d: %s", lane, bank, message));
    record_bad[lane][bank] = 1;
  endfunction

  task automatic take_word(input int lane, input int bank, input logic [49:0] data);
    logic [35:0] word;
    logic [1:0]  target;
    logic [3:0]  context_id;
    logic [4:0]  index;
    logic        first, last, aborted;
    int          word_index, address;
    {aborted, last, first, index, context_id, target, word} = data;

    if (!in_record[lane][bank]) begin
      record_bad[lane][bank] = 0;
      record_aborted[lane][bank] = 0;
      if (!first) word_error(lane, bank, aborted ? "abort" : "flags", "record does not start with first");
      if (expected[lane][bank].size() == 0) begin
        word_error(lane, bank, "order", "record without a lookup");
        current[lane][bank] = '0;
        current[lane][bank].symbols = 4'd15;
      end else begin
        current[lane][bank] = expected[lane][bank].pop_front();
        // Contexts are numbered in issue order, so the first word shows a record out of order.
        if (context_id != current[lane][bank].context_id || target != current[lane][bank].target)
          word_error(lane, bank, "order", $sformatf("record for context %0d, expected %0d", context_id,
                     current[lane][bank].context_id));
      end
      in_record[lane][bank] = 1;
      position[lane][bank] = 0;
      if (aborted) begin
        aborted_records++;
        if (current[lane][bank].sample) sample_aborts++;
        if (!last) word_error(lane, bank, "abort", "aborted record of more than one word");
        if (index != 0 || word != 0) word_error(lane, bank, "abort", "aborted word not zero");
      end
    end else if (first) begin
      word_error(lane, bank, aborted ? "abort" : "flags", "first inside a record");
    end

    if (aborted) begin
      // Only a lookup sent before its bank's last reset began can be answered as aborted.
      if (!record_aborted[lane][bank] && current[lane][bank].sent > reset_start[bank])
        word_error(lane, bank, "abort", "aborted record for a lookup sent after the last reset began");
      if (!record_aborted[lane][bank] && position[lane][bank] != 0) cut_records++;
      record_aborted[lane][bank] = 1;
    end else begin
      if (record_aborted[lane][bank]) word_error(lane, bank, "abort", "normal word after an aborted one");
      word_index = word_at(current[lane][bank], position[lane][bank]);
      address = current[lane][bank].sample ? sample_address(current[lane][bank])
                                           : int'(current[lane][bank].group) * 26 + word_index;
      if (int'(index) != word_index)
        word_error(lane, bank, "word", $sformatf("index %0d, expected %0d", index, word_index));
      if (current[lane][bank].sample) begin
        if (word != sample_word(bank, address))
          word_error(lane, bank, "sample", $sformatf("sample at %06h read %09h, written %09h", address, word,
                     sample_word(bank, address)));
        sample_records++;
      end else if (!word_matches(bank, address, word)) begin
        word_error(lane, bank, "word", $sformatf("word %06h read %09h", address, word));
      end
    end
    if (context_id != current[lane][bank].context_id || target != current[lane][bank].target)
      word_error(lane, bank, "word", "context or target differs inside a record");
    if (last != (position[lane][bank] == record_length(current[lane][bank]) - 1 ||
                 (aborted && first)))
      word_error(lane, bank, aborted ? "abort" : "flags", "last flag misplaced");
    words_checked++;
    position[lane][bank]++;

    if (last) begin
      in_record[lane][bank] = 0;
      records_checked++;
      if (!record_bad[lane][bank]) passed++;
      if (lane < 2 && probe_open[lane] && current[lane][bank] == probe_item[lane] && bank == probe_bank[lane]) begin
        check(!record_bad[lane][bank] && !aborted, "probe",
              $sformatf("lane %0d: record of the reset probe is wrong", lane));
        probes_returned++;
        probe_open[lane] = 0;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      for (int lane = 0; lane < 4; lane++)
        for (int bank = 0; bank < 4; bank++) begin
          expected[lane][bank].delete();
          in_link[lane][bank].delete();
          in_record[lane][bank] = 0;
        end
    end else begin
      for (int bank = 0; bank < 4; bank++)
        for (int lane = 0; lane < 4; lane++)
          if (lookup_valid[bank][lane] && lookup_ready[bank][lane]) begin
            if (in_link[lane][bank].size() == 0)
              fail("link", $sformatf("bank %0d popped lane %0d's link with nothing sent", bank, lane));
            else if (in_link[lane][bank].pop_front() != lookup_data[bank][lane])
              fail("link", $sformatf("bank %0d popped lane %0d's lookup out of order", bank, lane));
          end

      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 4; lane++)
          if (received_valid[bank][lane]) take_word(lane, bank, received_data[bank][lane]);
        if (stray_word[bank]) begin
          strays++;
          fail("stray", $sformatf("bank %0d dropped a word with no lookup outstanding", bank));
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      if (!(sram_rst_n[bank] && core_rst_n) && !bank_in_reset[bank]) reset_start[bank] = longint'($time);
      bank_in_reset[bank] = !(sram_rst_n[bank] && core_rst_n);
    end
    if (probe_core && !core_rst_n) core_probe_waiting = 1;
  end

  // LANES
  // Lookups are driven on the falling edge, where the links' registered send_ready has settled.
  always @(negedge core_clk) begin
    send_lookup <= '0;
    for (int lane = 0; lane < 4; lane++) begin
      bit probe_fires, sending;
      int bank;
      lookup_t item;

      // A probe whose link has no credit in that cycle goes in the first cycle that it has one.
      probe_fires = 0;
      if (lane < 2 && probe_armed[lane]) begin
        if (lane == 0 ? (probe_core ? core_rst_n && core_probe_waiting
                                    : sram_rst_n[probe_bank[0]] && !sram_reset_before[probe_bank[0]])
                      : bank_seen_open[probe_bank[1]] && !open_before[probe_bank[1]])
          probe_due[lane] = 1;
        probe_fires = probe_due[lane];
      end

      sending = 0;
      if (probe_fires) begin
        bank = probe_bank[lane];
        sending = 1;
      end else begin
        bank = single_bank >= 0 ? single_bank : $urandom_range(3, 0);
        sending = core_rst_n && traffic && outstanding(lane) < limit && $urandom_range(99, 0) < send_percent &&
                  !(lane < 2 && (probe_armed[lane] || probe_open[lane]));
      end

      if (sending && !lookup_send_ready[bank][lane]) begin
        sending = 0;
        probe_fires = 0;
      end else if (probe_fires) begin
        probe_due[lane] = 0;
        if (lane == 0 && probe_core) begin
          probe_core = 0;
          core_probe_waiting = 0;
        end
      end

      if (sending) begin
        item = random_lookup(lane);
        if (item.sample) sram_poke(bank, sample_address(item), sample_word(bank, sample_address(item)));
        expected[lane][bank].push_back(item);
        in_link[lane][bank].push_back(lookup_word(item));
        context_next[lane] = context_next[lane] + 1'b1;
        send_lookup[bank][lane] <= 1'b1;
        send_lookup_data[lane]  <= lookup_word(item);
        if (probe_fires) begin
          probe_item[lane]  = item;
          probe_armed[lane] = 0;
          probe_open[lane]  = 1;
          probes_presented++;
        end
      end
    end
    open_before       = bank_seen_open;
    sram_reset_before = sram_rst_n;
  end

  // LOAD WRITES
  typedef struct packed {
    logic [1:0]  bank;
    logic [20:0] address;
    logic [35:0] data;
  } load_t;

  load_t load_queue [$];
  int    loads_sent = 0;
  int    load_words [4];                      // words sent into each bank's link, modulo 2^16

  always @(negedge core_clk) begin
    send_load <= '0;
    if (core_rst_n && load_queue.size() != 0 && load_send_ready[load_queue[0].bank]) begin
      load_t item;
      item = load_queue.pop_front();
      if (int'(item.address) < SCRATCH)
        written[int'(item.bank) * (1 << 21) + int'(item.address)] = item.data;
      loads_sent++;
      load_words[item.bank] = (load_words[item.bank] + 1) % 65536;
      send_load[item.bank] <= 1'b1;
      send_load_data       <= {item.data, item.address};
    end
  end

  function automatic bit loads_retired();
    for (int bank = 0; bank < 4; bank++)
      if (int'(load_retired[bank]) != load_words[bank]) return 0;
    return 1;
  endfunction

  // CROSSING BOUNDS
  // Neither the controller nor the bank port looks at a writing side's ready; their own room
  // counts must keep every crossing from overflowing.
  int unsigned overflows = 0;
  for (genvar bank = 0; bank < 4; bank++) begin : bound
    always @(posedge sram_clk)
      if (dut.bank_side[bank].reply_valid_sram && !dut.bank_side[bank].reply_crossing.write_ready) begin
        if (overflows == 0) fail("overflow", $sformatf("return crossing of bank %0d written while full", bank));
        overflows++;
      end

    always @(posedge core_clk)
      if (dut.bank_side[bank].bank_rst_n &&
          ((dut.bank_side[bank].request_valid && !dut.bank_side[bank].lookup_crossing.write_ready) ||
           (dut.bank_side[bank].write_valid && !dut.bank_side[bank].load_crossing.write_ready))) begin
        if (overflows == 0) fail("overflow", $sformatf("lookup or load crossing of bank %0d written while full", bank));
        overflows++;
      end
  end

  // PEAK OCCUPANCY
  int list_peak [4], reply_peak [4];
  for (genvar bank = 0; bank < 4; bank++) begin : peaks
    always @(posedge core_clk)
      if (int'(dut.bank_side[bank].port.list_count) > list_peak[bank])
        list_peak[bank] = int'(dut.bank_side[bank].port.list_count);

    always @(posedge sram_clk)
      if (dut.bank_side[bank].domain_rst_n && 16 - int'(dut.bank_side[bank].reply_space) > reply_peak[bank])
        reply_peak[bank] = 16 - int'(dut.bank_side[bank].reply_space);
  end

  // RESETS
  task automatic arm_probes(input int release_bank, input int open_bank, input bit core);
    probe_bank[0]  = release_bank;
    probe_bank[1]  = open_bank;
    probe_core     = core;
    probe_armed[0] = 1;
    probe_armed[1] = 1;
  endtask

  task automatic settle_probes(input string phase);
    int cycles = 0;
    while ((probe_armed[0] || probe_armed[1] || probe_open[0] || probe_open[1]) && cycles < 20000) begin
      @(posedge core_clk);
      cycles++;
    end
    check(cycles < 20000, "probe", $sformatf("reset probes of %s not returned", phase));
  endtask

  task automatic hard_reset(input int bank);
    arm_probes(bank, bank, 0);
    @(posedge sram_clk);
    sram_rst_n[bank] <= 1'b0;
    repeat (8) @(posedge sram_clk);
    sram_rst_n[bank] <= 1'b1;
  endtask

  // As in the clock and reset unit: wait for the bank, at most 64 cycles, then reset it.
  task automatic soft_reset(input int bank);
    int waited;
    arm_probes(bank, bank, 0);
    @(posedge sram_clk);
    sram_reset_pending[bank] <= 1'b1;
    waited = 0;
    do begin
      @(posedge sram_clk);
      waited++;
    end while (!sram_reset_ready[bank] && waited < 64);
    check(sram_reset_ready[bank], "reset", $sformatf("bank %0d never ready for its soft reset", bank));
    sram_reset_pending[bank] <= 1'b0;
    sram_rst_n[bank] <= 1'b0;
    repeat (8) @(posedge sram_clk);
    sram_rst_n[bank] <= 1'b1;
  endtask

  function automatic bit all_quiet();
    if (idle != 4'hF || lookup_link_idle != '1 || return_pipe_idle != '1 || load_link_idle != '1) return 0;
    if (load_queue.size() != 0) return 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (outstanding(lane) != 0) return 0;
      for (int bank = 0; bank < 4; bank++) if (in_record[lane][bank]) return 0;
    end
    return 1;
  endfunction

  task automatic drain(input string phase);
    int cycles = 0;
    $display("%0t: draining %s", $time, phase);
    traffic = 0;
    do begin
      @(posedge core_clk);
      cycles++;
    end while (!all_quiet() && cycles < 20000);
    check(cycles < 20000, "drain", $sformatf("%s did not drain", phase));
    cycles = 0;
    while (!loads_retired() && cycles < 200) begin
      @(posedge core_clk);
      cycles++;
    end
    check(loads_retired(), "retired", $sformatf("%s: retired counts %0d %0d %0d %0d, words sent %0d %0d %0d %0d",
          phase, load_retired[0], load_retired[1], load_retired[2], load_retired[3],
          load_words[0], load_words[1], load_words[2], load_words[3]));
  endtask

  task automatic run_traffic(input int cycles);
    traffic = 1;
    repeat (cycles) @(posedge core_clk);
  endtask

  // SEQUENCE
  initial begin
    int cycles;
    for (int lane = 0; lane < 4; lane++) context_next[lane] = 4'(lane);
    repeat (20) @(posedge sram_clk);
    sram_rst_n <= '1;
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (20) @(posedge core_clk);
    check(bank_seen_open == 4'hF, "reset", "banks closed after reset");

    // Random lookups with resets of single banks and of core in mid-traffic
    run_traffic(3000);
    hard_reset(2);
    run_traffic(2000);
    settle_probes("bank 2");
    soft_reset(1);
    run_traffic(2000);
    settle_probes("bank 1");
    send_percent = 90;
    run_traffic(1500);
    hard_reset(0);
    run_traffic(1500);
    settle_probes("bank 0");
    send_percent = 33;
    arm_probes(1, 2, 1);
    @(posedge core_clk);
    core_rst_n <= 1'b0;
    repeat (6) @(posedge core_clk);
    core_rst_n <= 1'b1;
    run_traffic(2000);
    settle_probes("core");
    drain("lookup traffic");

    // Every lane at full depth on one bank, long records, so the bank fills faster than it drains
    single_bank = 3;
    full_rows = 1;
    send_percent = 100;
    limit = 32;
    run_traffic(3000);
    hard_reset(3);
    run_traffic(2000);
    settle_probes("bank 3 at full depth");
    drain("one bank at full depth");
    single_bank = -1;
    full_rows = 0;
    send_percent = 33;
    limit = CONTEXTS;

    // Load writes to rows 0 to 99 of every bank, then read them back
    for (int i = 0; i < 600; i++) begin
      load_t item;
      item.bank    = 2'($urandom_range(3, 0));
      item.address = 21'($urandom_range(100 * 26 - 1, 0));
      item.data    = {4'($urandom), 32'($urandom)};
      load_queue.push_back(item);
    end
    cycles = 0;
    while (load_queue.size() != 0) begin
      @(posedge core_clk);
      cycles++;
      if (cycles == 20) check(!loads_retired(), "load", "every load word retired with writes outstanding");
    end
    drain("load writes");
    check(loads_sent == 600, "load", $sformatf("%0d of 600 load writes sent", loads_sent));
    group_low = 0;
    group_high = 99;
    full_rows = 1;
    run_traffic(4000);
    drain("readback");

    // A soft reset of bank 3 during a load; every scratch word then holds its old or new value
    for (int i = 0; i < 200; i++) begin
      load_t item;
      item.bank    = 2'd3;
      item.address = 21'(SCRATCH + $urandom_range(519, 0));
      item.data    = image_word(3, int'(item.address)) ^ ALTERNATE;
      load_queue.push_back(item);
    end
    wait (loads_sent >= 650);
    soft_reset(3);
    settle_probes("bank 3");
    drain("load with a reset");
    group_low = 2500;
    group_high = 2519;
    run_traffic(2000);
    drain("scratch readback");

    // Sample lookups among row lookups, through a hard reset of bank 1 and a soft reset of bank 2
    group_low = 0;
    group_high = ROW_GROUPS - 1;
    full_rows = 0;
    sample_percent = 40;
    send_percent = 90;
    run_traffic(2000);
    hard_reset(1);
    run_traffic(1500);
    settle_probes("bank 1 with samples");
    soft_reset(2);
    run_traffic(1500);
    settle_probes("bank 2 with samples");
    drain("samples");
    sample_percent = 0;
    send_percent = 33;

    // SUMMARY
    // The models' own protocol reports are checked in the log, because their contention check
    // gives false reports under Verilator; the board check above it stands in for it.
    check(board0.contention + board1.contention + board2.contention + board3.contention == 0,
          "contention", "dq driven from both ends");
    check(overflows == 0, "overflow", $sformatf("crossing written while full %0d times", overflows));
    check(records_checked > 2000, "records", $sformatf("only %0d records", records_checked));
    check(aborted_records > 0 && cut_records > 0, "abort",
          $sformatf("%0d aborted records, %0d of them cut, both must occur", aborted_records, cut_records));
    check(sample_records > 0 && sample_aborts > 0, "sample",
          $sformatf("%0d sample records with data and %0d aborted, both must occur", sample_records, sample_aborts));
    check(probes_presented == 16 && probes_returned == 16, "probe",
          $sformatf("%0d reset probes presented, %0d returned, of 16", probes_presented, probes_returned));
    $display("%0d records, %0d words checked; %0d aborted records, %0d cut; %0d stray words; reset probes %0d returned",
             records_checked, words_checked, aborted_records, cut_records, strays, probes_returned);
    $display("%0d sample records with data, %0d aborted", sample_records, sample_aborts);
    $display("peak outstanding lookups %0d %0d %0d %0d; peak return crossing entries %0d %0d %0d %0d of 16",
             list_peak[0], list_peak[1], list_peak[2], list_peak[3],
             reply_peak[0], reply_peak[1], reply_peak[2], reply_peak[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "bank testbench failed");
    $finish;
  end

  initial begin
    #(400_000_000);
    fail("time-out", "simulation ran past its limit");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "bank testbench timed out");
  end
endmodule
