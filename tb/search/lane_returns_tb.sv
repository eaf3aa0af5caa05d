// Lane return queues testbench: reservations by room, records from four banks, merge order.
module lane_returns_tb #(
  parameter int ROOM_WORDS = 52
);
  localparam int QUEUE_WORDS = 128;
  localparam int MAX_WORDS   = 26;
  localparam int GRACE       = 4;              // cycles a whole record may wait before round robin is judged
  localparam int ROOM_LAG    = 3;              // cycles after a free before room must show it
  localparam int STARVED     = 4 * (MAX_WORDS + 1) + 16;
  localparam int START_DELAY = 5;              // cycles from a record's last word in to its first word out, at best

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // DUT
  logic [3:0]       return_valid = '0;
  logic [3:0][49:0] return_data = '0;
  logic             reserve_valid = 1'b0;
  logic [1:0]       reserve_bank = '0;
  logic [4:0]       reserve_words = '0;
  logic [3:0][4:0]  reserve_space;

  always_comb begin
    reserve_space = '0;
    if (reserve_valid) reserve_space[reserve_bank] = reserve_words;
  end
  logic [3:0]       room;
  logic             take_valid;
  logic [49:0]      take_data;
  logic [1:0]       take_bank;
  logic             idle;

  lane_returns #(.QUEUE_WORDS(QUEUE_WORDS), .ROOM_WORDS(ROOM_WORDS)) dut (.*);

  // CHECK COUNTS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  int    violations [string];
  string violation_kinds [] = '{"room", "room late", "overfull", "idle", "idle late", "order", "whole", "gap",
                                "round robin", "starved", "reset"};

  function automatic void violation(input string kind, input string what);
    violations[kind]++;
    if (violations[kind] <= 5) $display("FAIL at %0t: %s", $time, what);
  endfunction

  // RECORDS
  // Fields of a return word: word, target, context, index, first, last, aborted.
  function automatic logic [49:0] return_word(input logic [35:0] word, input int index, input bit first, input bit last,
                                              input bit aborted);
    return {aborted, last, first, 5'(index), 4'($urandom), 2'($urandom), word};
  endfunction

  // A record is a normal record of its reserved length, a one-word aborted record, or a record
  // cut by a bank reset and completed to its length with aborted words.
  int abort_chance = 5, cut_chance = 5;

  task automatic make_record(input int words, output logic [49:0] record [$]);
    int kind, cut;
    record.delete();
    kind = $urandom_range(99, 0);
    if (kind < abort_chance) begin
      record.push_back(return_word('0, 0, 1'b1, 1'b1, 1'b1));
      return;
    end
    cut = kind < abort_chance + cut_chance && words > 1 ? int'($urandom_range(words - 1, 1)) : words;
    for (int index = 0; index < words; index++)
      record.push_back(return_word(36'({$urandom, $urandom}), index, index == 0, index == words - 1, index >= cut));
  endtask

  // RESERVATIONS
  // A pick sees room in one cycle and reserves in the next, the latest the lane may, so two
  // reservations can rest on one room flag.
  int  pick_chance = 50;
  int  bank_weight [4] = '{1, 1, 1, 1};
  bit  pick_pending = 1'b0;
  int  pick_bank = 0, pick_words = 0;
  bit  stray = 1'b0, stray_pending = 1'b0;
  int  fixed_words = 0;                       // length of every reservation, 0 for random
  int  pick_budget = -1;                      // picks still allowed, -1 for no limit

  typedef struct {
    logic [49:0] words [$];
    int          ready_cycle;
  } record_t;

  record_t to_send [4][$];
  int      latency_min = 2, latency_max = 40;
  int      deliver_chance [4] = '{100, 100, 100, 100};
  int      cycle = 0, release_cycle = 0, assert_cycle = 0;
  int      sent_position [4] = '{0, 0, 0, 0};

  function automatic int weighted_bank(input logic [3:0] allowed);
    int total, draw;
    total = 0;
    for (int bank = 0; bank < 4; bank++) total += allowed[bank] ? bank_weight[bank] : 0;
    if (total == 0) return -1;
    draw = $urandom_range(total - 1, 0);
    for (int bank = 0; bank < 4; bank++) if (allowed[bank]) begin
      if (draw < bank_weight[bank]) return bank;
      draw -= bank_weight[bank];
    end
    return -1;
  endfunction

  always @(negedge clk) begin
    reserve_valid = 1'b0;
    return_valid  = '0;
    if (rst_n) begin
      // reserve for the pick of the last cycle
      if (pick_pending) begin
        record_t record;
        reserve_valid = 1'b1;
        reserve_bank  = 2'(pick_bank);
        reserve_words = 5'(pick_words);
        make_record(pick_words, record.words);
        record.ready_cycle = cycle + 1 + int'($urandom_range(latency_max, latency_min));
        to_send[pick_bank].push_back(record);
        pick_pending = 1'b0;
      end

      // pick
      if (pick_budget != 0 && $urandom_range(99, 0) < pick_chance) begin
        pick_bank = weighted_bank(room);
        if (pick_bank >= 0) begin
          pick_pending = 1'b1;
          if (pick_budget > 0) pick_budget--;
          pick_words   = fixed_words != 0 ? fixed_words
                       : $urandom_range(2, 0) == 0 ? MAX_WORDS : int'($urandom_range(MAX_WORDS, 1));
        end
      end

      // each bank sends the words of its records in issue order
      for (int bank = 0; bank < 4; bank++)
        if (to_send[bank].size() != 0 && to_send[bank][0].ready_cycle <= cycle
            && $urandom_range(99, 0) < deliver_chance[bank]) begin
          return_valid[bank] = 1'b1;
          return_data[bank]  = to_send[bank][0].words[sent_position[bank]];
          sent_position[bank]++;
          if (sent_position[bank] == to_send[bank][0].words.size()) begin
            void'(to_send[bank].pop_front());
            sent_position[bank] = 0;
          end
        end

      if (stray_pending) begin
        return_valid[3] = 1'b1;
        return_data[3]  = return_word(36'h5_0000_0001, 0, 1'b1, 1'b1, 1'b0);
        stray_pending = 1'b0;
      end
    end
  end

  // MODEL
  int          reserved [4];                // words reserved and not yet freed
  int          reserved_length [4][$];      // issue order
  logic [49:0] queued [4][$];               // words arrived and not yet taken
  int          whole_cycle [4][$];          // cycle of the last word of every whole record not yet started
  int          finish_cycle [4];            // cycle of the last take of the bank's last record
  int          served_while_waiting [4][4];
  int          free_cycle [4];
  int          idle_cycle = 0;
  int          first_reservation = -1;
  int          fairness_checks = 0;
  int          in_record = -1;              // bank of the record being taken
  int          fastest_start = -1;          // fewest cycles from a last word in to its record's first word out
  int          takes = 0, records_taken = 0, aborted_records = 0, cut_records = 0, max_queued = 0, max_reserved = 0;

  function automatic int waiting_start(input int bank);
    return whole_cycle[bank][0] > finish_cycle[bank] ? whole_cycle[bank][0] : finish_cycle[bank];
  endfunction

  task automatic clear_model();
    for (int bank = 0; bank < 4; bank++) begin
      reserved[bank] = 0;
      reserved_length[bank].delete();
      queued[bank].delete();
      whole_cycle[bank].delete();
      finish_cycle[bank] = cycle;
      free_cycle[bank] = cycle;
      for (int other = 0; other < 4; other++) served_while_waiting[bank][other] = 0;
    end
    in_record = -1;
    idle_cycle = cycle;
  endtask

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (cycle > assert_cycle + 1 && (take_valid || room != '0))
        violation("reset", $sformatf("take_valid %0d room %b in reset", take_valid, room));
      clear_model();
    end else if (cycle > release_cycle + 1) begin
      // Room and idle show the state left by the last edge. A record's last word has left its
      // queue once it shows on take_data, so its reservation may already be free.
      int held [4];
      for (int bank = 0; bank < 4; bank++) begin
        held[bank] = reserved[bank];
        if (take_valid && take_bank == 2'(bank) && take_data[48] && reserved_length[bank].size() != 0)
          held[bank] -= reserved_length[bank][0];
        if (room[bank] && QUEUE_WORDS - held[bank] < ROOM_WORDS)
          violation("room", $sformatf("room[%0d] with %0d words reserved", bank, held[bank]));
        if (!room[bank] && QUEUE_WORDS - reserved[bank] >= ROOM_WORDS && cycle - free_cycle[bank] > ROOM_LAG)
          violation("room late", $sformatf("room[%0d] low with %0d words reserved", bank, reserved[bank]));
      end
      if (idle && (held[0] + held[1] + held[2] + held[3] != 0))
        violation("idle", $sformatf("idle with %0d %0d %0d %0d words reserved", held[0], held[1], held[2], held[3]));
      if (idle && take_valid)
        violation("idle", $sformatf("idle with a word of bank %0d on take_data", take_bank));
      if (!idle && reserved[0] + reserved[1] + reserved[2] + reserved[3] == 0 && cycle - idle_cycle > 2)
        violation("idle late", "idle low with nothing reserved");
    end

    if (rst_n) begin
      // take
      if (take_valid) begin
        int          bank;
        logic [49:0] word;
        bank = int'(take_bank);
        if (in_record >= 0 && bank != in_record)
          violation("gap", $sformatf("bank %0d word taken inside a record of bank %0d", bank, in_record));
        if (queued[bank].size() == 0) violation("order", $sformatf("bank %0d word taken with nothing queued", bank));
        else begin
          word = queued[bank].pop_front();
          if (take_data != word) violation("order", $sformatf("bank %0d took %h, expected %h", bank, take_data, word));
          if (in_record < 0) begin
            // a record starts
            if (whole_cycle[bank].size() == 0) violation("whole", $sformatf("bank %0d record started before its last word", bank));
            else begin
              if (whole_cycle[bank][0] >= cycle)
                violation("whole", $sformatf("bank %0d record started in the cycle of its last word", bank));
              if (fastest_start < 0 || cycle - whole_cycle[bank][0] < fastest_start)
                fastest_start = cycle - whole_cycle[bank][0];
              void'(whole_cycle[bank].pop_front());
            end
            for (int other = 0; other < 4; other++) begin
              if (other != bank && whole_cycle[other].size() != 0 && cycle - waiting_start(other) >= GRACE) begin
                served_while_waiting[other][bank]++;
                fairness_checks++;
                if (served_while_waiting[other][bank] == 2)
                  violation("round robin", $sformatf("bank %0d served twice while bank %0d waited", bank, other));
              end
              served_while_waiting[bank][other] = 0;
            end
            in_record = bank;
          end
          if (word[48]) begin
            int length;
            length = reserved_length[bank].pop_front();
            reserved[bank] -= length;
            free_cycle[bank] = cycle;
            if (reserved[0] + reserved[1] + reserved[2] + reserved[3] == 0) idle_cycle = cycle;
            finish_cycle[bank] = cycle;
            in_record = -1;
            records_taken++;
            if (word[49] && word[47]) aborted_records++;
            else if (word[49]) cut_records++;
          end
          takes++;
        end
      end else if (in_record >= 0) violation("gap", $sformatf("gap inside a record of bank %0d", in_record));

      // arrivals
      for (int bank = 0; bank < 4; bank++) if (return_valid[bank]) begin
        queued[bank].push_back(return_data[bank]);
        if (return_data[bank][48]) whole_cycle[bank].push_back(cycle);
        if (queued[bank].size() > max_queued) max_queued = queued[bank].size();
      end

      // reservation
      if (reserve_valid) begin
        if (first_reservation < 0) first_reservation = cycle;
        reserved[reserve_bank] += int'(reserve_words);
        reserved_length[reserve_bank].push_back(int'(reserve_words));
        if (reserved[reserve_bank] > max_reserved) max_reserved = reserved[reserve_bank];
        if (reserved[reserve_bank] > QUEUE_WORDS)
          violation("overfull", $sformatf("bank %0d has %0d words reserved", reserve_bank, reserved[reserve_bank]));
      end

      for (int bank = 0; bank < 4; bank++)
        if (whole_cycle[bank].size() != 0 && cycle - waiting_start(bank) == STARVED)
          violation("starved", $sformatf("bank %0d record waited %0d cycles", bank, STARVED));
    end
  end

  // PROFILES
  task automatic profile();
    int shape;
    shape = $urandom_range(5, 0);
    pick_chance = $urandom_range(2, 0) == 0 ? 100 : int'($urandom_range(80, 5));
    bank_weight = '{1, 1, 1, 1};
    if (shape == 1) bank_weight[$urandom_range(3, 0)] = 20;
    if (shape == 2) begin
      bank_weight = '{0, 0, 0, 0};
      bank_weight[$urandom_range(3, 0)] = 1;
      bank_weight[$urandom_range(3, 0)] = 1;
    end
    for (int bank = 0; bank < 4; bank++)
      deliver_chance[bank] = shape == 3 ? 100 : $urandom_range(3, 0) == 0 ? int'($urandom_range(15, 2)) : int'($urandom_range(100, 30));
    latency_min = shape == 4 ? 100 : 2;
    latency_max = shape == 4 ? 300 : int'($urandom_range(60, 2));
    abort_chance = shape == 5 ? 40 : 5;
    cut_chance = shape == 5 ? 30 : 5;
  endtask

  task automatic drain(input int limit);
    int waited;
    pick_chance = 0;
    deliver_chance = '{100, 100, 100, 100};
    latency_min = 0;
    latency_max = 0;
    waited = 0;
    while (waited < limit && !(idle && !pick_pending && to_send[0].size() + to_send[1].size() + to_send[2].size()
                                                         + to_send[3].size() == 0 && !take_valid)) begin
      @(negedge clk);
      waited++;
    end
    repeat (5) @(negedge clk);
  endtask

  // One reservation picked by hand once the bank has room
  // One reservation picked by hand once the bank has room. The pick is made just after a falling
  // edge, so the pick stage reserves it at the next one.
  task automatic reserve_once(input int bank, input int words);
    @(negedge clk);
    #1;
    while (!room[bank]) begin
      @(negedge clk);
      #1;
    end
    pick_bank    = bank;
    pick_words   = words;
    pick_pending = 1'b1;
    repeat (3) @(negedge clk);
  endtask

  task automatic reset_engine(input int length);
    rst_n = 1'b0;
    assert_cycle = cycle;
    pick_pending = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      to_send[bank].delete();
      sent_position[bank] = 0;
    end
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;
  endtask

  // SEQUENCE
  initial begin
    int words_before;
    foreach (violation_kinds[kind]) violations[violation_kinds[kind]] = 0;
    stray = $test$plusargs("stray");
    pick_chance = 100;
    pick_budget = 1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    release_cycle = cycle;

    // a reservation picked in the first cycle after reset
    @(negedge clk);
    check(room == 4'hF, $sformatf("room %b in the first cycle after reset", room));
    @(negedge clk);
    pick_budget = -1;
    drain(500);
    check(records_taken == 1 && first_reservation == release_cycle + 3,
          $sformatf("%0d records, first reservation %0d cycles after reset", records_taken, first_reservation - release_cycle));

    if (stray) begin
      // A word into a queue with nothing reserved must be flagged by the queues.
      stray_pending = 1'b1;
      repeat (20) @(negedge clk);
      check(1'b0, "a word with no reservation was taken without an error");
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1);
    end

    // Two first walk steps of 26 words reserved at one bank in consecutive cycles on one room
    // flag, with exactly ROOM_WORDS free before the first. Bank 1 holds its records back until
    // both are reserved. The queue must end exactly full, never beyond.
    pick_chance = 0;
    deliver_chance[1] = 0;
    latency_min = 0;
    latency_max = 0;
    words_before = QUEUE_WORDS - ROOM_WORDS;
    while (words_before > 0) begin
      reserve_once(1, words_before > MAX_WORDS ? MAX_WORDS : words_before);
      words_before -= words_before > MAX_WORDS ? MAX_WORDS : words_before;
    end
    repeat (3) @(negedge clk);
    #1;
    check(room[1] && reserved[1] == QUEUE_WORDS - ROOM_WORDS,
          $sformatf("threshold: room %b with %0d words reserved at bank 1", room, reserved[1]));
    pick_bank    = 1;
    pick_words   = MAX_WORDS;
    pick_pending = 1'b1;
    @(negedge clk);
    #1;
    check(room[1], "threshold: room of bank 1 low for the second pick on its flag");
    pick_bank    = 1;
    pick_words   = MAX_WORDS;
    pick_pending = 1'b1;
    repeat (2) @(negedge clk);
    check(reserved[1] <= QUEUE_WORDS && violations["overfull"] == 0,
          $sformatf("threshold: two first steps on one room flag left %0d words reserved in %0d", reserved[1],
                    QUEUE_WORDS));
    $display("two %0d-word reservations on one room flag with %0d words free: %0d of %0d words reserved", MAX_WORDS,
             ROOM_WORDS, reserved[1], QUEUE_WORDS);
    drain(500);
    check(idle && reserved[1] == 0, "threshold: not idle after the release");

    // a one-word aborted record frees its whole reservation
    abort_chance = 100;
    cut_chance = 0;
    bank_weight = '{0, 0, 1, 0};
    fixed_words = MAX_WORDS;
    pick_chance = 100;
    latency_min = 50;
    latency_max = 50;
    repeat (6) @(negedge clk);
    pick_chance = 0;
    repeat (3) @(negedge clk);
    words_before = reserved[2];
    fixed_words = 0;
    drain(500);
    check(words_before >= 4 * MAX_WORDS - 20 && reserved[2] == 0 && room[2] && idle,
          $sformatf("aborted records: %0d words reserved before, %0d after, room %b", words_before, reserved[2], room));

    // fill every queue to its reservations, then release the banks at once
    abort_chance = 0;
    cut_chance = 0;
    bank_weight = '{1, 1, 1, 1};
    deliver_chance = '{0, 0, 0, 0};
    latency_min = 0;
    latency_max = 0;
    pick_chance = 100;
    repeat (100) @(negedge clk);
    check(room == '0 && reserved[0] > QUEUE_WORDS - ROOM_WORDS && reserved[3] > QUEUE_WORDS - ROOM_WORDS,
          $sformatf("fill: room %b, reserved %0d %0d %0d %0d", room, reserved[0], reserved[1], reserved[2], reserved[3]));
    pick_chance = 0;
    repeat (2) @(negedge clk);
    deliver_chance = '{100, 100, 100, 100};
    drain(2000);
    check(idle && room == 4'hF, "fill: not idle after the release");

    // random traffic
    abort_chance = 5;
    cut_chance = 5;
    repeat (100) begin
      profile();
      repeat ($urandom_range(1500, 200)) @(negedge clk);
    end
    drain(5000);
    check(idle, "not idle after the random traffic");

    // resets in mid-traffic
    repeat (6) begin
      profile();
      pick_chance = 60;
      repeat ($urandom_range(600, 100)) @(negedge clk);
      check(reserved[0] + reserved[1] + reserved[2] + reserved[3] != 0, "reset met an empty queue");
      reset_engine($urandom_range(3, 1));
      @(negedge clk);
      check(room == 4'hF, $sformatf("room %b in the first cycle after reset", room));
      repeat (30) @(negedge clk);
    end
    drain(5000);

    check(idle && room == 4'hF, "end: not idle");
    for (int bank = 0; bank < 4; bank++)
      check(queued[bank].size() == 0 && reserved[bank] == 0,
            $sformatf("end: bank %0d keeps %0d words, %0d reserved", bank, queued[bank].size(), reserved[bank]));
    check(records_taken > 3000 && aborted_records > 50 && cut_records > 50 && fairness_checks > 100,
          $sformatf("only %0d records, %0d aborted, %0d cut, %0d starts while another bank waited", records_taken,
                    aborted_records, cut_records, fairness_checks));
    check(fastest_start == START_DELAY,
          $sformatf("fastest record start %0d cycles after its last word, not %0d", fastest_start, START_DELAY));
    check(max_reserved >= QUEUE_WORDS - 3 && max_queued > QUEUE_WORDS - ROOM_WORDS,
          $sformatf("most words reserved %0d, queued %0d, of %0d", max_reserved, max_queued, QUEUE_WORDS));
    foreach (violations[kind]) check(violations[kind] == 0, $sformatf("%0d violations of %s", violations[kind], kind));
    $display("%0d records (%0d aborted, %0d cut), %0d words, most words queued %0d, most reserved %0d", records_taken,
             aborted_records, cut_records, takes, max_queued, max_reserved);
    $display("%0d record starts while another bank's whole record waited, fastest start %0d cycles after the last word",
             fairness_checks, fastest_start);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    repeat (2_000_000) @(negedge clk);
    $display("FAIL run did not finish");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end
endmodule
