// Search lane against the model's records, through lookup links and return pipes, with stalls, bank resets and walks.
`timescale 1ns/1ps
module lane_dev_tb;
  import seed_pkg::*;

  localparam int PREFIX_LATENCY = 3;

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  // DUT
  logic              seed_valid = 0, seed_ready, seed_mismatch = 0, seed_locate = 0;
  logic [63:0]       seed_forward = '0, seed_reverse = '0;
  logic [5:0]        seed_length = '0;
  logic [3:0]        seed_budget = '0;
  logic [10:0]       seed_slot = '0;
  logic [5:0]        seed_tag = '0;
  logic [7:0]        seed_index = '0, seed_read = '0;
  logic [15:0][23:0] c2 = '0;
  logic [3:0][23:0]  c1 = '0;
  logic              prefix_valid, prefix_ready = 0, prefix_rvalid = 0;
  logic [13:0]       prefix_index;
  logic [4:0]        prefix_id, prefix_rid = '0;
  logic [23:0]       prefix_lo = '0, prefix_hi = '0;
  logic [3:0]        lookup_valid, lookup_credit, link_credit;
  logic [42:0]       lookup_data;
  logic [3:0]        return_valid;
  logic [3:0][49:0]  return_data;
  logic              rec_valid, rec_ready = 0, rec_done;
  logic [10:0]       rec_slot;
  logic [71:0]       rec_data;
  logic [5:0]        rec_tag;
  logic              idle, seed_done, seed_aborted, seed_index_error;

  // LINKS
  localparam int LINK_STAGES  = 2;
  localparam int LOOKUP_DEPTH = 2 * LINK_STAGES + 4;

  logic [3:0]        bank_valid, bank_ready = '0, pipe_valid = '0;
  logic [3:0][42:0]  bank_data;
  logic [3:0][49:0]  pipe_data = '0;
  logic [3:0]        link_idle, pipe_idle;

  for (genvar b = 0; b < 4; b++) begin : links
    credit_link #(.WIDTH(43), .STAGES(LINK_STAGES), .DEPTH(LOOKUP_DEPTH)) lookup_link (
      .clk, .rst_n,
      .send_valid(lookup_valid[b]), .send_ready(), .send_data(lookup_data), .credit_return(link_credit[b]),
      .idle(link_idle[b]), .recv_valid(bank_valid[b]), .recv_ready(bank_ready[b]), .recv_data(bank_data[b])
    );
    link_pipe #(.WIDTH(50), .STAGES(LINK_STAGES)) return_pipe (
      .clk, .rst_n,
      .send_valid(pipe_valid[b]), .send_data(pipe_data[b]),
      .recv_valid(return_valid[b]), .recv_data(return_data[b]), .idle(pipe_idle[b])
    );
  end

  search_lane #(.LANE(0), .LOOKUP_CREDITS(LOOKUP_DEPTH)) dut (.*);

  // SETTINGS
  string case_dir, stimulus_path;
  int    stall = 30;          // percent of cycles a handshake is held off
  int    latency_max = 40;
  int    abort_at = 0;        // cycle of a bank reset, 0 for none
  int    abort_repeat = 1;    // bank resets, each abort_at cycles after the last
  int    abort_wait = 20000;  // cycles a bank reset may wait for its moment
  int    abort_bank = 1;
  int    corrupt = -1;        // seed whose expected header is altered, to see the check fail
  int    slow_bank = -1;      // a bank that answers every lookup after slow_latency cycles
  int    slow_latency = 400;
  int    pop_stall = -1;      // percent of cycles a bank pops nothing, the stall setting if negative
  bit    need_index_errors = 0, need_pairs = 0, need_mixed = 0, need_counts = 0, need_crowding = 0;
  int    passed = 0, failed = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    failed++;
  endtask

  // INDEX IMAGES
  longint unsigned bank_words [4][$];
  longint unsigned bank_samples [4][$];      // the sample region from 0x194000 on
  logic [23:0]     prefix_table_lo [16384], prefix_table_hi [16384];
  int              rows = 0;

  function automatic longint unsigned read_le(input int file, input int bytes);
    longint unsigned value = 0;
    for (int i = 0; i < bytes; i++) value |= longint'($fgetc(file) & 8'hFF) << (8 * i);
    return value;
  endfunction

  task automatic load_index();
    int file, key, value, count;
    string name;
    file = $fopen({case_dir, "/index/params.txt"}, "r");
    if (file == 0) $fatal(1, "cannot open %s/index/params.txt", case_dir);
    while (!$feof(file)) begin
      count = $fscanf(file, "%s", name);
      if (count != 1) break;
      if (name == "C2" || name == "C1") begin
        void'($fscanf(file, "%d %d", key, value));
        if (name == "C2") c2[key] = 24'(value);
        else c1[key] = 24'(value);
      end else begin
        void'($fscanf(file, "%d", value));
        if (name == "rows") rows = value;
      end
    end
    $fclose(file);
    if (rows == 0) $fatal(1, "params.txt has no rows line");

    for (int bank = 0; bank < 4; bank++) begin
      int words = ((rows - bank + 3) / 4) * ROW_WORDS;
      file = $fopen($sformatf("%s/index/bank%0d.bin", case_dir, bank), "rb");
      if (file == 0) $fatal(1, "cannot open bank image %0d", bank);
      for (int w = 0; w < words; w++) bank_words[bank].push_back(read_le(file, 8));
      if ($fseek(file, int'(SAMPLE_BASE) * 8, 0) == 0)
        while (1) begin
          longint unsigned value = read_le(file, 8);
          if ($feof(file)) break;
          bank_samples[bank].push_back(value);
        end
      $fclose(file);
    end

    file = $fopen({case_dir, "/index/prefix.bin"}, "rb");
    if (file == 0) $fatal(1, "cannot open prefix.bin");
    for (int e = 0; e < 16384; e++) begin
      prefix_table_lo[e] = 24'(read_le(file, 4));
      prefix_table_hi[e] = 24'(read_le(file, 4));
    end
    $fclose(file);
  endtask

  // SEEDS
  typedef struct {
    logic [63:0] forward, reverse;
    int          length, budget, mismatch, locate, index, read;
    logic [71:0] header;
    logic [71:0] records [$];          // the records that follow the header
    int          slot;
    bit          done;
  } seed_t;

  seed_t seeds [$];
  int    located_seeds = 0, index_error_seeds = 0;

  task automatic load_seeds();
    int file, count, following;
    string word;
    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus_path);
    while (1) begin
      seed_t seed;
      count = $fscanf(file, "%s %h %h %d %d %d %d %d %d %h %d", word, seed.forward, seed.reverse, seed.length,
                      seed.budget, seed.mismatch, seed.locate, seed.index, seed.read, seed.header, following);
      if (count <= 0) break;
      if (count != 11 || word != "seed") $fatal(1, "unparsed stimulus line %0d", seeds.size() + 1);
      for (int v = 0; v < following; v++) begin
        logic [71:0] record;
        if ($fscanf(file, "%h", record) != 1) $fatal(1, "short record list at seed %0d", seeds.size());
        seed.records.push_back(record);
      end
      if (seed.header[71:70] != 2'd0) located_seeds++;
      if (seed.header[66:64] == STATUS_INDEX_ERROR) index_error_seeds++;
      seeds.push_back(seed);
    end
    $fclose(file);
    if (seeds.size() == 0) $fatal(1, "no seeds in %s", stimulus_path);
  endtask

  // SEED DRIVER
  int next_seed = 0, next_slot = 0;
  int slot_owner [2048];

  initial foreach (slot_owner[s]) slot_owner[s] = -1;

  always @(posedge clk) begin
    if (seed_valid && seed_ready) begin
      seed_valid <= 0;
      next_seed  <= next_seed + 1;
    end
  end

  task automatic offer_seed();
    if (!seed_valid && next_seed < seeds.size()) begin
      automatic int s = next_seed;
      automatic bit free = 1;
      for (int k = 0; k < seeds[s].budget; k++)
        if (slot_owner[(next_slot + k) % 2048] != -1) free = 0;
      if (free) begin
        seeds[s].slot = next_slot;
        for (int k = 0; k < seeds[s].budget; k++) slot_owner[(next_slot + k) % 2048] = s;
        next_slot     = (next_slot + seeds[s].budget) % 2048;
        seed_valid    = 1;
        seed_forward  = seeds[s].forward;
        seed_reverse  = seeds[s].reverse;
        seed_length   = 6'(seeds[s].length);
        seed_budget   = 4'(seeds[s].budget);
        seed_mismatch = seeds[s].mismatch != 0;
        seed_locate   = seeds[s].locate != 0;
        seed_slot     = 11'(seeds[s].slot);
        seed_tag      = 6'(s % 64);
        seed_index    = 8'(seeds[s].index);
        seed_read     = 8'(seeds[s].read);
      end
    end
  endtask

  always @(negedge clk)
    if (rst_n && $urandom_range(99) >= stall) offer_seed();

  // PREFIX TABLE MODEL
  typedef struct {
    longint     due;
    logic [4:0] id;
    logic [13:0] index;
  } prefix_request_t;

  prefix_request_t prefix_pending [$];

  always @(negedge clk) prefix_ready = rst_n && $urandom_range(99) >= stall;

  always @(posedge clk) begin
    prefix_rvalid <= 0;
    if (prefix_valid && prefix_ready)
      prefix_pending.push_back('{due: cycle + PREFIX_LATENCY, id: prefix_id, index: prefix_index});
    if (prefix_pending.size() != 0 && prefix_pending[0].due <= cycle) begin
      automatic prefix_request_t request = prefix_pending.pop_front();
      prefix_rvalid <= 1;
      prefix_rid    <= request.id;
      prefix_lo     <= prefix_table_lo[request.index];
      prefix_hi     <= prefix_table_hi[request.index];
    end
  end

  // BANK MODEL
  // A bank answers every lookup it pops from its link with exactly one record, in the order it
  // popped them, one word a cycle into its own return pipe.
  typedef struct {
    longint      due;
    logic [3:0]  context_id;
    logic [3:0]  owner;            // context of the seed the record serves
    bit          walk;
    string       kind;             // of a walk record: first, step, mark or sample
    logic [1:0]  target;
    logic [35:0] words [$];
    logic [4:0]  indexes [$];
    bit          aborted;
  } record_t;

  record_t bank_pending [4][$];
  bit      bank_open [4] = '{1, 1, 1, 1};
  int      outstanding [16][2];        // lookups sent and records not yet wholly returned
  int      outstanding_bank [16][2];
  int      lookups_sent = 0, aborted_records = 0, abort_episodes = 0;
  bit      abort_flag [16];
  bit      hold_back [16][2];          // delay the next record of this context and target slot
  int      walk_lookups = 0, sample_lookups = 0, walk_aborted_records = 0;

  always @(negedge clk)
    for (int b = 0; b < 4; b++)
      bank_ready[b] = rst_n && bank_open[b] && $urandom_range(99) >= (pop_stall < 0 ? stall : pop_stall);

  // Credits held by each link, from the lane's sends and the credits it was given back
  int link_held [4] = '{0, 0, 0, 0};
  int credit_full_cycles = 0;

  always @(posedge clk)
    if (!rst_n) link_held = '{0, 0, 0, 0};
    else
      for (int b = 0; b < 4; b++) begin
        if (link_held[b] == LOOKUP_DEPTH) credit_full_cycles++;
        link_held[b] += int'(lookup_valid[b]) - int'(lookup_credit[b]);
        if (link_held[b] > LOOKUP_DEPTH) error($sformatf("lookup sent to bank %0d without a credit", b));
      end

  // Lookups as the lane sends them
  always @(posedge clk)
    if (rst_n && lookup_valid != '0) begin
      automatic int         bank = lookup_valid[0] ? 0 : lookup_valid[1] ? 1 : lookup_valid[2] ? 2 : 3;
      automatic logic [3:0] context_id = lookup_data[39:36];
      automatic logic [1:0] target = lookup_data[41:40];
      if ($countones(lookup_valid) != 1) error($sformatf("lookup sent on links %b at once", lookup_valid));
      if (dut.lookup_walk) begin
        if (target != 2'b01) error($sformatf("walk lookup of target %b", target));
        if (lookup_data[42] && lookup_data[35:19] != '0) error("sample lookup with row fields set");
        if (!lookup_data[42] && lookup_data[35:32] > 10) error($sformatf("walk lookup of %0d symbol words", lookup_data[35:32]));
        walk_lookups++;
        if (lookup_data[42]) sample_lookups++;
      end else begin
        if (lookup_data[42]) error("search lookup with the sample bit set");
        if (lookup_data[35:32] > 9) error($sformatf("lookup of %0d symbol words", lookup_data[35:32]));
        abort_flag[context_id] = 0;
      end
      for (int s = 0; s < 2; s++)
        if (target[s] && outstanding[context_id][s] != 0)
          // A reused context must never see a record of its previous seed.
          error($sformatf("context %0d sent a lookup while a record of target %0d is outstanding at bank %0d",
                          context_id, s, outstanding_bank[context_id][s]));
      for (int s = 0; s < 2; s++)
        if (target[s]) begin
          outstanding[context_id][s]++;
          outstanding_bank[context_id][s] = bank;
        end
      lookups_sent++;
    end

  // Walk marks of the lookups in each link, in order
  bit walk_sent [4][$];

  always @(posedge clk)
    if (rst_n)
      for (int b = 0; b < 4; b++)
        if (lookup_valid[b]) walk_sent[b].push_back(dut.lookup_walk);

  // Lookups as the banks pop them
  always @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (rst_n && bank_valid[b] && bank_ready[b]) begin
        automatic record_t     record;
        automatic int          row = {bank_data[b][15:0], 2'(b)};
        automatic int          base = bank_data[b][15:0] * ROW_WORDS;
        automatic logic [15:0] counts = bank_data[b][31:16];
        record.due        = cycle + (b == slow_bank ? slow_latency : $urandom_range(latency_max, 4));
        record.context_id = bank_data[b][39:36];
        record.target     = bank_data[b][41:40];
        record.owner      = record.context_id;
        record.walk       = walk_sent[b].size() != 0 ? walk_sent[b].pop_front() : 0;
        record.kind       = !record.walk ? "search" : bank_data[b][42] ? "sample" : counts == 16'hFFFF ? "first"
                            : counts[7:4] == 4'hF ? "mark" : "step";
        record.aborted    = 0;
        for (int s = 0; s < 2; s++)
          if (record.target[s] && hold_back[record.context_id][s]) begin
            hold_back[record.context_id][s] = 0;
            record.due = cycle + 400;
          end
        if (bank_data[b][42]) begin
          automatic int sample = bank_data[b][18:0];
          if (sample >= bank_samples[b].size()) error($sformatf("sample word %0d of bank %0d is not loaded", sample, b));
          record.words.push_back(sample < bank_samples[b].size() ? 36'(bank_samples[b][sample]) : '0);
          record.indexes.push_back(5'd0);
        end else begin
          for (int k = 0; k < 16; k++)
            if (counts[k]) begin
              record.words.push_back(row < rows ? 36'(bank_words[b][base + k]) : '0);
              record.indexes.push_back(5'(k));
            end
          for (int w = 0; w < bank_data[b][35:32]; w++) begin
            record.words.push_back(row < rows ? 36'(bank_words[b][base + 16 + w]) : '0);
            record.indexes.push_back(5'(16 + w));
          end
        end
        if (record.words.size() == 0) error("lookup of no word");
        bank_pending[b].push_back(record);
      end

  // RESERVATIONS
  // Seen at the lane's return queues through their ports. A record's words are reserved at most one
  // cycle after a pick that saw room, and the lookup follows its reservation by one cycle.
  logic [3:0] room_seen = '0;
  bit         send_due = 0;
  int         due_bank, due_words, reservations = 0, room_low_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && send_due) begin
      if (lookup_valid != 4'(1 << due_bank)
          || (lookup_data[42] ? 1 : $countones(lookup_data[31:16]) + int'(lookup_data[35:32])) != due_words)
        error($sformatf("reserved %0d words at bank %0d but sent lookup %b with %0d count and %0d symbol words",
                        due_words, due_bank, lookup_valid, $countones(lookup_data[31:16]), lookup_data[35:32]));
    end else if (rst_n && lookup_valid != '0) error("lookup sent without a reservation the cycle before");
    send_due <= 0;
    if (rst_n && dut.returns.reserve_valid) begin
      if (!room_seen[dut.returns.reserve_bank])
        error($sformatf("reserved at bank %0d although its room flag was low in the cycle before",
                        dut.returns.reserve_bank));
      send_due  <= 1;
      due_bank  <= dut.returns.reserve_bank;
      due_words <= dut.returns.reserve_words;
      reservations++;
    end
    room_seen <= dut.returns.room;
    if (rst_n && dut.returns.room != 4'hF) room_low_cycles++;
  end

  // LOOKUP QUEUES
  // Each bank's lookup queue is followed from the step engine's pushes (its plan cycle for the low
  // bound, the next cycle for the high bound) to the picks, which show as reservations one cycle
  // later. The followed queue must match the lane's queue head and empty flag in every cycle, the
  // reservation must be for the head's words, and the lookup sent next must be the head's.
  typedef struct {
    logic [3:0] context_id;
    bit         bound;
    bit         walk;
    bit         first;          // a walk's first step, which reads all sixteen count words
    int         words;
    bit         mixed;          // waited in its queue beside a lookup of the other kind
    bit         behind;         // a walk lookup that waited behind a search lookup
  } entry_t;

  entry_t     queues [4][$];
  int         free_now [4];                        // words free in the cycle, not reserved and not being reserved
  longint     last_pick_cycle [4];
  bit         last_pick_first [4];
  int         last_pick_free [4];
  int         first_pairs = 0, threshold_pairs = 0, fewest_free = 128, fewest_pair_free = 128, refused_at_fifty = 0;
  entry_t     reserved_records [4][$];             // reserved at each bank and not yet freed, in order
  int         owed [16];                           // lookups planned and records not yet freed
  logic [15:0] busy_before = '0;
  int         releases = 0, releases_after_abort = 0;
  entry_t     picked;
  bit         picked_valid = 0;
  logic [3:0] plan_context, planned_context;
  bit         plan_pushed = 0, second_pushed = 0, queues_broken = 0;
  bit         planned = 0, planned_second = 0;
  int         queue_checks = 0, mixed_cycles = 0, mixed_walks_sent = 0, mixed_searches_sent = 0;
  int         walks_behind_searches = 0, deepest [4] = '{0, 0, 0, 0}, crowded_walks = 0;
  int         hold_bank = -1, hold_at = 0, hold_for = 0;     // a bank whose credits are held for a time

  function automatic entry_t planned_entry(input logic [3:0] context_id, input bit bound, output int bank);
    entry_t      entry;
    logic [15:0] counts = dut.lookup_plan[context_id].counts;
    bit          sample = dut.lookup_plan[context_id].sample;
    entry.context_id = context_id;
    entry.bound      = bound;
    entry.walk       = dut.lookup_plan[context_id].walk;
    entry.first      = entry.walk && !sample && counts == 16'hFFFF;
    entry.mixed      = 0;
    entry.behind     = 0;
    bank             = bound ? dut.lookup_plan[context_id].row_high[1:0] : dut.lookup_plan[context_id].row_low[1:0];
    entry.words      = sample ? 1 : $countones(counts) + int'(bound ? dut.lookup_plan[context_id].symbols_high
                                                                    : dut.lookup_plan[context_id].symbols_low);
    return entry;
  endfunction

  task automatic queue_error(input string message);
    error(message);
    queues_broken = 1;
  endtask

  always @(posedge clk)
    if (!rst_n) begin
      foreach (queues[b]) queues[b].delete();
      foreach (reserved_records[b]) reserved_records[b].delete();
      owed            = '{default: 0};
      busy_before     = '0;
      free_now        = '{128, 128, 128, 128};
      last_pick_cycle = '{-10, -10, -10, -10};
      picked_valid  = 0;
      plan_pushed    = 0;
      second_pushed  = 0;
      planned        = 0;
      planned_second = 0;
    end else if (!queues_broken) begin
      // Send of the lookup reserved in the cycle before
      if (picked_valid) begin
        automatic logic [1:0] target = lookup_data[41:40];
        if (lookup_data[39:36] != picked.context_id || dut.lookup_walk != picked.walk
            || (picked.bound ? target != 2'b10 : !target[0]))
          queue_error($sformatf("sent context %0d target %b, the queue head was context %0d bound %0d", lookup_data[39:36],
                                target, picked.context_id, picked.bound));
        if (picked.mixed && picked.walk) mixed_walks_sent++;
        if (picked.behind) walks_behind_searches++;
        if (picked.mixed && !picked.walk) mixed_searches_sent++;
        picked_valid = 0;
      end

      // Pick of the cycle before
      if (dut.returns.reserve_valid) begin
        automatic int bank = dut.returns.reserve_bank;
        if (queues[bank].size() == 0) queue_error($sformatf("reserved at bank %0d with its queue empty", bank));
        else begin
          picked = queues[bank].pop_front();
          picked_valid = 1;
          reserved_records[bank].push_back(picked);
          if (picked.words != int'(dut.returns.reserve_words))
            queue_error($sformatf("reserved %0d words at bank %0d for a head of %0d", dut.returns.reserve_words, bank,
                                  picked.words));

          // Two first steps of 26 words picked at one bank in consecutive cycles
          if (last_pick_cycle[bank] == cycle - 2 && last_pick_first[bank] && picked.first && picked.words == 26) begin
            first_pairs++;
            if (last_pick_free[bank] <= 52) threshold_pairs++;
            if (last_pick_free[bank] < fewest_pair_free) fewest_pair_free = last_pick_free[bank];
          end
          last_pick_cycle[bank] = cycle - 1;
          last_pick_first[bank] = picked.first && picked.words == 26;
          last_pick_free[bank]  = free_now[bank];
        end
      end

      // Records freed from the return queues in the last cycle, and words free in this one
      for (int b = 0; b < 4; b++) begin
        automatic int freed = int'(dut.returns.space[b]) - free_now[b];
        if (freed != 0) begin
          if (reserved_records[b].size() == 0 || reserved_records[b][0].words != freed)
            queue_error($sformatf("bank %0d freed %0d words, its oldest reservation is for %0d", b, freed,
                                  reserved_records[b].size() == 0 ? 0 : reserved_records[b][0].words));
          else begin
            automatic entry_t freed_record = reserved_records[b].pop_front();
            owed[freed_record.context_id]--;
          end
        end
        free_now[b]  = int'(dut.returns.space[b])
                       - (dut.returns.reserve_valid && dut.returns.reserve_bank == 2'(b) ? int'(dut.returns.reserve_words) : 0);
        if (free_now[b] < fewest_free) fewest_free = free_now[b];
        if (free_now[b] < 0 || dut.returns.space[b] > 128)
          queue_error($sformatf("bank %0d reserved beyond its return queue: %0d words unreserved, %0d being reserved",
                                b, dut.returns.space[b], int'(dut.returns.space[b]) - free_now[b]));
      end

      // Release 1.0's room of 50 words would have let a record of 25 or 26 words be picked here
      // (case 1 of the walk model).
      for (int b = 0; b < 4; b++)
        if ((free_now[b] == 50 || free_now[b] == 51) && !dut.queue_empty[b] && dut.queue_head[b][4:0] >= 25
            && !dut.returns.room[b])
          refused_at_fifty++;

      // Pushes of the lookups planned two cycles before, since the lane registers each queue entry
      // before it writes it. A walk lookup is formed only from its context's last record,
      // so nothing may be owed to the context then (case 12 of the walk model).
      if (plan_pushed || second_pushed) begin
        automatic int bank;
        automatic entry_t entry = planned_entry(plan_context, second_pushed, bank);
        if (entry.walk && owed[plan_context] != 0)
          queue_error($sformatf("context %0d planned a walk lookup while it is owed %0d records", plan_context,
                                owed[plan_context]));
        if (bank == hold_bank && queues[bank].size() >= 15 && entry.walk) crowded_walks++;
        queues[bank].push_back(entry);
        if (queues[bank].size() > deepest[bank]) deepest[bank] = queues[bank].size();
        owed[plan_context]++;
        if (owed[plan_context] > 2) queue_error($sformatf("context %0d owed %0d records", plan_context, owed[plan_context]));
      end

      // A context frees only once every record it is owed has been freed from the return queues.
      for (int c = 0; c < 16; c++)
        if (busy_before[c] && !dut.busy[c]) begin
          releases++;
          if (dut.aborted[c]) releases_after_abort++;
          if (owed[c] != 0) queue_error($sformatf("context %0d freed while it is owed %0d records", c, owed[c]));
        end
      busy_before = dut.busy;

      // The followed queues against the lane's
      for (int b = 0; b < 4; b++) begin
        if (dut.queue_empty[b] != (queues[b].size() == 0))
          queue_error($sformatf("bank %0d queue empty flag %0d with %0d lookups followed", b, dut.queue_empty[b],
                                queues[b].size()));
        else if (queues[b].size() != 0
                 && dut.queue_head[b] != {queues[b][0].context_id, queues[b][0].bound, 5'(queues[b][0].words)})
          queue_error($sformatf("bank %0d queue head %h, followed head context %0d bound %0d of %0d words", b,
                                dut.queue_head[b], queues[b][0].context_id, queues[b][0].bound, queues[b][0].words));
        queue_checks++;
      end

      // A searching and a walking context waiting at one bank
      for (int b = 0; b < 4; b++) begin
        automatic bit walks = 0, searches = 0;
        foreach (queues[b][e]) begin
          if (queues[b][e].walk && searches) queues[b][e].behind = 1;
          if (queues[b][e].walk) walks = 1; else searches = 1;
        end
        if (walks && searches) begin
          mixed_cycles++;
          foreach (queues[b][e]) queues[b][e].mixed = 1;
        end
      end

      // Lookups planned in this cycle, pushed in the next
      plan_pushed    = planned;
      second_pushed  = planned_second;
      plan_context   = planned_context;
      planned        = dut.engine == dut.ENGINE_PLAN;
      planned_second = dut.engine == dut.ENGINE_SECOND;
      if (planned) planned_context = dut.context_id;
    end

  // CREDIT HOLD
  // With +credit_hold the links' credits reach the lane through counts of their own, one a cycle.
  // From the given cycle on, a bank gets a credit only while the lane holds none for it and its
  // queue head is a search lookup, so each queue stops with a walk lookup at its head once the
  // lane has spent its credits there. The banks go on answering what they popped. The hold ends in
  // the first cycle in which walk lookups wait at the heads of all four queues, or after 20,000
  // cycles. Each of those four walk lookups must then be the next one reserved at its bank, for
  // its own words, and sent in the cycle after.
  int          credit_hold_at = 0;
  bit          need_four_banks = 0;
  int          credits_kept [4] = '{0, 0, 0, 0};
  int          credits_given [4] = '{0, 0, 0, 0}, picks_seen [4] = '{0, 0, 0, 0};
  logic [3:0]  credit_give = '0;
  bit          credit_holding = 0, credit_hold_done = 0;
  longint      credit_hold_from;
  logic [9:0]  held_head [4];
  logic [3:0]  held_waiting = '0, held_sending = '0;
  int          four_bank_cycles = 0, four_bank_sends = 0, most_walk_heads = 0;
  longint      last_pick_seen = 0;

  always_comb
    if (credit_hold_at == 0 && hold_bank < 0) lookup_credit = link_credit;
    else                                      lookup_credit = credit_give;

  function automatic bit walk_at_head(input int b);
    return !dut.queue_empty[b] && !dut.queue_head[b][5] && dut.lookup_plan[dut.queue_head[b][9:6]].walk;
  endfunction

  // The lane's own credit count in this cycle: the credits given up to the last cycle less its
  // picks up to the last cycle, each of which shows as a reservation in the cycle after it.
  function automatic int lane_credits(input int b);
    return LOOKUP_DEPTH + credits_given[b] - picks_seen[b]
           - int'(dut.returns.reserve_valid && dut.returns.reserve_bank == 2'(b));
  endfunction

  always @(negedge clk)
    if (!rst_n || (credit_hold_at == 0 && hold_bank < 0)) credit_give = '0;
    else begin
      automatic int walk_heads = 0;
      for (int b = 0; b < 4; b++) walk_heads += int'(walk_at_head(b) && lane_credits(b) == 0);
      if (walk_heads > most_walk_heads) most_walk_heads = walk_heads;
      if (credit_hold_at != 0 && !credit_hold_done && cycle >= credit_hold_at) begin
        if (!credit_holding) credit_hold_from = cycle;
        credit_holding = 1;
        if (walk_heads == 4) begin
          for (int b = 0; b < 4; b++) held_head[b] = dut.queue_head[b];
          held_waiting     = '1;
          four_bank_cycles++;
          credit_holding   = 0;
          credit_hold_done = 1;
          $display("cycle %0d: walk lookups of contexts %0d %0d %0d %0d wait at the heads of all four banks", cycle,
                   held_head[0][9:6], held_head[1][9:6], held_head[2][9:6], held_head[3][9:6]);
        end else if (cycle > credit_hold_from + 20000) begin
          credit_holding   = 0;
          credit_hold_done = 1;
          $display("cycle %0d: credits held from cycle %0d, at most %0d banks with a walk lookup waiting", cycle,
                   credit_hold_from, most_walk_heads);
        end
      end
      for (int b = 0; b < 4; b++)
        credit_give[b] = credits_kept[b] != 0
                         && (!credit_holding || (lane_credits(b) == 0 && !dut.queue_empty[b] && !walk_at_head(b)));

      // Every context can come to wait behind the held banks while another bank has none waiting,
      // so after 100 cycles without a pick the held bank with the longest queue gets one credit.
      if (credit_holding && cycle > last_pick_seen + 100) begin
        automatic int longest = -1;
        for (int b = 0; b < 4; b++)
          if (credits_kept[b] != 0 && lane_credits(b) == 0 && walk_at_head(b)
              && (longest < 0 || queues[b].size() > queues[longest].size()))
            longest = b;
        if (longest >= 0) credit_give[longest] = 1;
        last_pick_seen = cycle;
      end

      // One bank's credits held for a time, so every context comes to wait in its queue (case 10
      // of the walk model)
      if (hold_bank >= 0 && cycle >= hold_at && cycle < hold_at + hold_for) credit_give[hold_bank] = 0;
    end

  // PICK
  // A bank can be picked in a cycle when its queue holds a lookup, its return queue has room and
  // the lane holds a credit for it. Some bank must then be picked, and while a bank can be picked
  // and waits, no other bank may be picked twice (case 8 of the walk model).
  logic [3:0] pickable_now = '0, pickable_last = '0;
  int         passed_over [4][4];
  int         contested_picks = 0;

  always @(negedge clk)
    if (!rst_n) begin
      pickable_now  = '0;
      pickable_last = '0;
    end else begin
      pickable_last = pickable_now;
      for (int b = 0; b < 4; b++)
        pickable_now[b] = !dut.queue_empty[b] && dut.returns.room[b] && lane_credits(b) > 0;
    end

  always @(posedge clk)
    if (!rst_n) foreach (passed_over[b, other]) passed_over[b][other] = 0;
    else if (!queues_broken) begin
      if (pickable_last != '0 && !dut.returns.reserve_valid)
        error($sformatf("banks %b could be picked and none was", pickable_last));
      if (dut.returns.reserve_valid)
        for (int b = 0; b < 4; b++) begin
          automatic int picked_bank = dut.returns.reserve_bank;
          if (b == picked_bank || !pickable_last[b]) foreach (passed_over[b][other]) passed_over[b][other] = 0;
          else begin
            contested_picks++;
            passed_over[b][picked_bank]++;
            if (passed_over[b][picked_bank] > 1)
              error($sformatf("bank %0d picked twice while bank %0d waited", picked_bank, b));
          end
        end
    end

  always @(posedge clk)
    if (!rst_n) begin
      credits_kept  = '{0, 0, 0, 0};
      credits_given = '{0, 0, 0, 0};
      picks_seen    = '{0, 0, 0, 0};
      held_waiting  = '0;
      held_sending  = '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        credits_kept[b]  += int'(link_credit[b]) - int'(lookup_credit[b]);
        credits_given[b] += int'(lookup_credit[b]);
        if (held_sending[b]) begin
          if (lookup_valid != 4'(1 << b) || lookup_data[39:36] != held_head[b][9:6] || !dut.lookup_walk)
            error($sformatf("walk lookup of context %0d held at bank %0d not sent after its reservation", held_head[b][9:6], b));
          else four_bank_sends++;
          held_sending[b] = 0;
        end
      end
      if (dut.returns.reserve_valid) begin
        automatic int b = dut.returns.reserve_bank;
        picks_seen[b]++;
        last_pick_seen = cycle;
        if (held_waiting != '0 && !held_waiting[b])
          error($sformatf("bank %0d picked before the walk lookups held at banks %b (case 11 of the walk model)", b,
                          held_waiting));
        if (held_waiting[b]) begin
          if (dut.returns.reserve_words != held_head[b][4:0])
            error($sformatf("bank %0d reserved %0d words, its held walk lookup needs %0d", b, dut.returns.reserve_words,
                            held_head[b][4:0]));
          held_waiting[b] = 0;
          held_sending[b] = 1;
        end
      end
    end

  // RETURN STREAMS
  // Words of a record may have gaps between them. A record cut by a bank reset is completed with
  // aborted words from cut_from on.
  bit      streaming [4];
  int      stream_word [4];
  int      cut_from [4] = '{-1, -1, -1, -1};
  record_t stream [4];

  task automatic retire(input record_t record);
    for (int s = 0; s < 2; s++)
      if (record.target[s] && outstanding[record.context_id][s] > 0) outstanding[record.context_id][s]--;
  endtask

  always @(posedge clk)
    for (int b = 0; b < 4; b++) begin
      pipe_valid[b] <= 0;
      if (rst_n) begin
        if (!streaming[b] && bank_pending[b].size() != 0 && bank_pending[b][0].due <= cycle
            && $urandom_range(99) >= stall) begin
          stream[b]      = bank_pending[b].pop_front();
          streaming[b]   = 1;
          stream_word[b] = 0;
        end
        if (streaming[b] && $urandom_range(99) >= stall / 3) begin
          automatic int  w    = stream_word[b];
          automatic bit  last = w == stream[b].words.size() - 1;
          automatic bit  dead = stream[b].aborted || (cut_from[b] >= 0 && w >= cut_from[b]);
          automatic logic [3:0] context_id = stream[b].context_id;
          automatic logic [3:0] owner = stream[b].owner;
          pipe_valid[b] <= 1;
          pipe_data[b]  <= {dead, last, w == 0, dead ? 5'd0 : stream[b].indexes[w], context_id, stream[b].target,
                            dead ? 36'd0 : stream[b].words[w]};
          if (dead && !abort_flag[owner]) begin
            abort_flag[owner] = 1;
            abort_episodes++;
          end
          stream_word[b]++;
          if (last) begin
            retire(stream[b]);
            if (dead) aborted_records++;
            if (dead && stream[b].walk) walk_aborted_records++;
            streaming[b] = 0;
            cut_from[b]  = -1;
          end
        end
      end
    end

  // BANK RESET
  // The reset waits for a moment of the chosen kind: a context with one record queued at the bank
  // and the other outstanding at another bank (split), a record of the bank half streamed (cut), a
  // walk record queued at the bank or streaming from it (walk), walk records of two contexts queued
  // or streaming there (walks), or a walk record streaming from it and cut after its first word
  // (walk_cut). Every lookup the bank has popped is then answered aborted, and lookups still in its
  // link are popped after it reopens and answered normally. Each context with a walk record at the
  // bank must end its seed aborted before it frees.
  string abort_mode = "split";
  int    split_contexts = 0, cut_records = 0;
  bit    reset_walkers [16];
  int    walkers_aborted = 0, walkers_freed = 0;

  function automatic bit split_context(input int c);
    for (int s = 0; s < 2; s++)
      if (outstanding[c][1 - s] != 0 && outstanding_bank[c][1 - s] != abort_bank) begin
        foreach (bank_pending[abort_bank][r])
          if (bank_pending[abort_bank][r].context_id == 4'(c) && bank_pending[abort_bank][r].target[s]) return 1;
        if (streaming[abort_bank] && stream[abort_bank].context_id == 4'(c) && stream[abort_bank].target[s]) return 1;
      end
    return 0;
  endfunction

  // Contexts with a walk record queued at the bank or streaming from it
  function automatic int walk_owners(output bit owners [16]);
    int count = 0;
    foreach (owners[c]) owners[c] = 0;
    foreach (bank_pending[abort_bank][r])
      if (bank_pending[abort_bank][r].walk) owners[bank_pending[abort_bank][r].owner] = 1;
    if (streaming[abort_bank] && stream[abort_bank].walk) owners[stream[abort_bank].owner] = 1;
    foreach (owners[c]) count += int'(owners[c]);
    return count;
  endfunction

  // A record of the given kind and length queued at the bank, not yet streaming
  function automatic bit queued_record(input string kind, input int words);
    foreach (bank_pending[abort_bank][r])
      if (bank_pending[abort_bank][r].kind == kind && bank_pending[abort_bank][r].words.size() == words) return 1;
    return 0;
  endfunction

  // A context with both bounds' records queued at the bank or streaming from it
  function automatic bit both_bounds(input int c);
    logic [1:0] targets = '0;
    foreach (bank_pending[abort_bank][r])
      if (bank_pending[abort_bank][r].context_id == 4'(c)) targets |= bank_pending[abort_bank][r].target;
    if (streaming[abort_bank] && stream[abort_bank].context_id == 4'(c)) targets |= stream[abort_bank].target;
    return targets == 2'b11 && outstanding[c][0] != 0 && outstanding[c][1] != 0
           && outstanding_bank[c][0] == abort_bank && outstanding_bank[c][1] == abort_bank;
  endfunction

  // A walk record of the given kind queued at the bank or streaming from it
  function automatic bit walk_record(input string kind);
    foreach (bank_pending[abort_bank][r]) if (bank_pending[abort_bank][r].kind == kind) return 1;
    return streaming[abort_bank] && stream[abort_bank].kind == kind;
  endfunction

  string walk_kinds [4] = '{"first", "step", "mark", "sample"};
  int    episode = 0;

  function automatic bit abort_moment();
    bit owners [16];
    if (abort_mode == "walks") return walk_owners(owners) >= 2;
    if (abort_mode == "walk") return walk_owners(owners) >= 1;
    if (abort_mode == "walk_kinds") return walk_record(walk_kinds[episode % 4]);
    if (abort_mode == "search25") return queued_record("search", 25);
    if (abort_mode == "first26") return queued_record("first", 26);
    if (abort_mode == "both") begin
      for (int c = 0; c < 16; c++) if (both_bounds(c)) return 1;
      return 0;
    end
    if (abort_mode == "walk_cut")
      return streaming[abort_bank] && stream[abort_bank].walk && stream_word[abort_bank] == 1
             && stream[abort_bank].words.size() >= 24;
    if (abort_mode == "cut")
      return streaming[abort_bank] && stream_word[abort_bank] > 0
             && stream_word[abort_bank] < stream[abort_bank].words.size() - 1;
    for (int c = 0; c < 16; c++)
      if (split_context(c)) return 1;
    return 0;
  endfunction

  // A walking context hit by the reset must see its aborted flag before it frees. A context with
  // both bounds at the bank frees only after both aborted records (case 4 of the walk model), and
  // a seed should then be waiting to take it.
  bit walker_aborted [16], both_contexts [16];
  int walk_kinds_aborted [4] = '{0, 0, 0, 0}, long_aborted = 0, both_freed = 0, both_reused = 0;

  always @(posedge clk)
    if (rst_n)
      for (int c = 0; c < 16; c++)
        if (both_contexts[c] && !dut.busy[c]) begin
          both_freed++;
          if (seed_valid) both_reused++;
          both_contexts[c] = 0;
        end

  always @(posedge clk)
    if (rst_n)
      for (int c = 0; c < 16; c++)
        if (reset_walkers[c]) begin
          if (dut.aborted[c] && !walker_aborted[c]) begin
            walker_aborted[c] = 1;
            walkers_aborted++;
          end
          if (!dut.busy[c]) begin
            if (!walker_aborted[c]) error($sformatf("context %0d walking at the bank reset freed without ending aborted", c));
            else walkers_freed++;
            reset_walkers[c] = 0;
          end
        end

  initial begin
    wait (rst_n);
    if (abort_at > 0) repeat (abort_repeat) begin
      int  waited = 0;
      bit  walkers [16];
      repeat (abort_at) @(posedge clk);
      @(negedge clk);
      while (!abort_moment() && waited < abort_wait) begin
        @(negedge clk);
        waited++;
      end
      if (!abort_moment()) error($sformatf("no %s moment for the bank reset", abort_mode));
      if (walk_owners(walkers) != 0) begin
        $display("cycle %0d: bank %0d reset with walk records of %0d contexts queued or streaming", cycle, abort_bank,
                 walk_owners(walkers));
        foreach (walkers[c]) if (walkers[c]) begin
          reset_walkers[c]  = 1;
          walker_aborted[c] = 0;
        end
      end
      if (abort_mode == "walk_kinds" && walk_record(walk_kinds[episode % 4])) begin
        walk_kinds_aborted[episode % 4]++;
        $display("cycle %0d: bank %0d reset with a walk %s record at it", cycle, abort_bank, walk_kinds[episode % 4]);
      end
      if (abort_mode == "search25" && queued_record("search", 25)) long_aborted++;
      if (abort_mode == "first26" && queued_record("first", 26)) long_aborted++;
      for (int c = 0; c < 16; c++)
        if (abort_mode == "both" && both_bounds(c)) begin
          both_contexts[c] = 1;
          $display("cycle %0d: bank %0d reset with both bounds of context %0d at it", cycle, abort_bank, c);
        end
      episode++;
      for (int c = 0; c < 16; c++)
        if (split_context(c)) begin
          split_contexts++;
          // Hold back the other record of a split context, queued at its bank or not yet popped,
          // so a context released too early gets reused while it is still outstanding.
          for (int s = 0; s < 2; s++)
            if (outstanding[c][s] != 0 && outstanding_bank[c][s] != abort_bank) begin
              automatic bit queued = 0;
              foreach (bank_pending[outstanding_bank[c][s]][r])
                if (bank_pending[outstanding_bank[c][s]][r].context_id == 4'(c)
                    && bank_pending[outstanding_bank[c][s]][r].target[s]) begin
                  bank_pending[outstanding_bank[c][s]][r].due = cycle + 400;
                  queued = 1;
                end
              if (!queued) hold_back[c][s] = 1;
            end
        end
      $display("cycle %0d: bank %0d reset with %0d records queued, %0d contexts also waiting on another bank",
               cycle, abort_bank, bank_pending[abort_bank].size(), split_contexts);
      bank_open[abort_bank] = 0;
      if (streaming[abort_bank]) begin
        cut_from[abort_bank] = stream_word[abort_bank];
        if (stream_word[abort_bank] > 0) begin
          cut_records++;
          $display("cycle %0d: record cut at word %0d of %0d by the bank reset", cycle, stream_word[abort_bank],
                   stream[abort_bank].words.size());
        end
      end
      foreach (bank_pending[abort_bank][r]) begin
        bank_pending[abort_bank][r].aborted = 1;
        bank_pending[abort_bank][r].due     = cycle;
        bank_pending[abort_bank][r].words   = '{36'd0};
        bank_pending[abort_bank][r].indexes = '{5'd0};
      end
      repeat (20) @(posedge clk);
      @(negedge clk);
      bank_open[abort_bank] = 1;
    end
  end

  // CORE RESET
  // A reset in mid-traffic loses the seeds in flight. The first seed after it is offered in the
  // first cycle out of reset.
  int reset_at = 0, lost = 0;

  always @(posedge clk)
    if (!rst_n && (seed_ready || lookup_valid != '0 || prefix_valid || rec_valid))
      error("handshake active in reset");

  initial begin
    wait (rst_n);
    if (reset_at > 0) begin
      repeat (reset_at) @(posedge clk);
      @(negedge clk);
      rst_n = 0;
      if (seed_valid) begin
        for (int k = 0; k < seeds[next_seed].budget; k++) slot_owner[(seeds[next_seed].slot + k) % 2048] = -1;
        seed_valid = 0;
      end
      for (int s = 0; s < next_seed; s++)
        if (!seeds[s].done) begin
          for (int k = 0; k < seeds[s].budget; k++) slot_owner[(seeds[s].slot + k) % 2048] = -1;
          seeds[s].done = 1;
          lost++;
        end
      for (int bank = 0; bank < 4; bank++) begin
        bank_pending[bank].delete();
        streaming[bank]  = 0;
        cut_from[bank]   = -1;
        pipe_valid[bank] = 0;
      end
      prefix_pending.delete();
      prefix_rvalid = 0;
      for (int c = 0; c < 16; c++) outstanding[c] = '{0, 0};
      for (int bank = 0; bank < 4; bank++) walk_sent[bank].delete();
      $display("cycle %0d: core reset, %0d seeds lost", cycle, lost);
      repeat (3) @(negedge clk);
      rst_n = 1;
      offer_seed();
    end
  end

  // RECORD CHECK
  logic [71:0] slot_data [2048];
  bit          slot_written [2048];
  int          headers = 0, aborted_headers = 0, done_pulses = 0, aborted_pulses = 0;
  int          located_headers = 0, index_error_headers = 0, index_error_pulses = 0;
  int          located_exact [9] = '{default: 0};     // located exact seeds passed, by positions
  int          located_mismatch = 0, located_variants = 0;
  longint      first_seed_cycle = -1, last_header_cycle = 0;

  always @(posedge clk)
    if (seed_valid && seed_ready && first_seed_cycle < 0) first_seed_cycle = cycle;

  always @(negedge clk) rec_ready = rst_n && $urandom_range(99) >= stall;

  // Each record leaves the step engine when rec_valid rises, from the engine's context and state of
  // the cycle before. Only an aborted header may leave while its context is still owed a record,
  // and an aborted seed must have written no position record (cases 5 and 7 of the walk model).
  bit          record_position, slot_position [2048];
  logic [3:0]  record_context, context_before;
  bit          rec_valid_before = 0, position_before, abort_before;
  int          owed_headers = 0, records_judged = 0;

  always @(posedge clk) begin
    if (rst_n && rec_valid && !rec_valid_before && !queues_broken) begin
      record_context  = context_before;
      record_position = position_before;
      records_judged++;
      if (!abort_before && owed[record_context] != 0)
        error($sformatf("context %0d wrote a record while it is owed %0d records", record_context, owed[record_context]));
      if (abort_before && owed[record_context] != 0) owed_headers++;
    end
    rec_valid_before = rec_valid;
    context_before   = dut.context_id;
    position_before  = dut.engine == dut.ENGINE_POSITION_WRITE;
    abort_before     = dut.engine == dut.ENGINE_ABORT;

    if (seed_done) done_pulses++;
    if (seed_aborted) aborted_pulses++;
    if (seed_index_error) index_error_pulses++;
    if (rec_valid && rec_ready) begin
      automatic int owner = slot_owner[rec_slot];
      if (owner < 0) error($sformatf("record to free slot %0d", rec_slot));
      else if (rec_tag != 6'(owner % 64)) error($sformatf("seed %0d written with tag %0d", owner, rec_tag));
      else if (!rec_done) begin
        slot_data[rec_slot]     = rec_data;
        slot_written[rec_slot]  = 1;
        slot_position[rec_slot] = record_position;
      end else if (rec_slot != 11'(seeds[owner].slot)) error($sformatf("seed %0d header in slot %0d", owner, rec_slot));
      else begin
        automatic seed_t seed = seeds[owner];
        automatic bit good = 1;
        automatic logic [71:0] expected = seed.header;
        headers++;
        if (owner == corrupt) expected[0] = !expected[0];
        if (rec_data[66:64] == STATUS_ABORTED) begin
          aborted_headers++;
          if (abort_at == 0) good = 0;
          for (int k = 1; k < seed.budget; k++)
            if (slot_written[(seed.slot + k) % 2048] && slot_position[(seed.slot + k) % 2048]) begin
              good = 0;
              $display("ERROR seed %0d: aborted with a position record in slot %0d", owner, (seed.slot + k) % 2048);
            end
          if (rec_data !== header_record('0, '0, 8'(seed.index), 8'(seed.read), STATUS_ABORTED, 3'd0)) good = 0;
          if (!good) $display("ERROR seed %0d: header %018h, expected %018h", owner, rec_data, expected);
        end else begin
          if (rec_data !== expected) begin
            good = 0;
            $display("ERROR seed %0d: header %018h, expected %018h", owner, rec_data, expected);
          end
          foreach (seed.records[v]) begin
            automatic int slot = (seed.slot + 1 + v) % 2048;
            if (!slot_written[slot] || slot_data[slot] !== seed.records[v]) begin
              good = 0;
              $display("ERROR seed %0d record %0d: %018h, expected %018h", owner, v + 1, slot_data[slot],
                       seed.records[v]);
            end
          end
          if (rec_data[71:70] != 2'd0) located_headers++;
          if (rec_data[66:64] == STATUS_INDEX_ERROR) index_error_headers++;
        end
        for (int k = 0; k < seed.budget; k++) begin
          slot_owner[(seed.slot + k) % 2048]   = -1;
          slot_written[(seed.slot + k) % 2048] = 0;
        end
        seeds[owner].done = 1;
        last_header_cycle = cycle;
        if (good && rec_data[71:70] == LOCATED_EXACT) located_exact[rec_data[47:24] - rec_data[23:0]]++;
        if (good && rec_data[71:70] == LOCATED_MISMATCH) begin
          located_mismatch++;
          if (rec_data[23:0] >= 2) located_variants++;
        end
        if (good) passed++; else failed++;
      end
    end
  end

  // MAIN
  initial begin
    longint limit;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "+case=DIR is required");
    if (!$value$plusargs("seeds=%s", stimulus_path)) $fatal(1, "+seeds=FILE is required");
    void'($value$plusargs("stall=%d", stall));
    void'($value$plusargs("latency=%d", latency_max));
    void'($value$plusargs("abort=%d", abort_at));
    void'($value$plusargs("abort_bank=%d", abort_bank));
    void'($value$plusargs("abort_repeat=%d", abort_repeat));
    void'($value$plusargs("abort_wait=%d", abort_wait));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("abort_mode=%s", abort_mode));
    void'($value$plusargs("reset=%d", reset_at));
    void'($value$plusargs("slow_bank=%d", slow_bank));
    void'($value$plusargs("slow_latency=%d", slow_latency));
    void'($value$plusargs("pop_stall=%d", pop_stall));
    need_index_errors  = $test$plusargs("index_errors");
    need_four_banks    = $test$plusargs("four_banks");
    need_pairs         = $test$plusargs("first_pairs");
    need_mixed         = $test$plusargs("mixed_queues");
    need_counts        = $test$plusargs("located_counts");
    need_crowding      = $test$plusargs("crowded");
    void'($value$plusargs("hold_bank=%d", hold_bank));
    void'($value$plusargs("hold_at=%d", hold_at));
    void'($value$plusargs("hold_for=%d", hold_for));
    void'($value$plusargs("credit_hold=%d", credit_hold_at));
    load_index();
    load_seeds();
    $display("%0d seeds, %0d rows, stall %0d%%, latency up to %0d, abort at %0d", seeds.size(), rows, stall,
             latency_max, abort_at);

    repeat (3) @(negedge clk);
    if (seed_ready || rec_valid || lookup_valid != '0 || prefix_valid) error("handshake active in reset");
    rst_n = 1;

    limit = 2000 + 4000 * longint'(seeds.size());
    while (cycle < limit && !(headers + lost == seeds.size() && idle)) @(posedge clk);
    repeat (10) @(posedge clk);

    if (headers + lost != seeds.size())
      error($sformatf("%0d of %0d headers after %0d cycles", headers, seeds.size() - lost, cycle));
    if (reset_at > 0 && lost == 0) error("core reset lost no seed, so it was not in mid-traffic");
    if (!idle) error("lane not idle at the end");
    if (done_pulses != headers) error($sformatf("%0d seed_done pulses for %0d headers", done_pulses, headers));
    if (aborted_pulses != aborted_headers)
      error($sformatf("%0d seed_aborted pulses for %0d aborted headers", aborted_pulses, aborted_headers));
    if (abort_at > 0 && aborted_headers == 0) error("bank reset aborted no seed");
    if (aborted_headers != abort_episodes)
      error($sformatf("%0d aborted headers for %0d seeds that were sent an aborted record", aborted_headers,
                      abort_episodes));
    if (abort_at > 0 && abort_mode == "split" && split_contexts == 0) error("no context waited on two banks at the reset");
    if (abort_at > 0 && abort_mode == "cut" && cut_records == 0) error("the bank reset cut no record");
    if (abort_at > 0 && abort_mode.substr(0, 3) == "walk" && (walk_aborted_records == 0 || walkers_freed == 0))
      error("the bank reset aborted no walk record of a walking context");
    if (abort_at > 0 && abort_mode == "walks" && walkers_freed < 2) error("the bank reset aborted walks of fewer than two contexts");
    if (abort_at > 0 && abort_mode == "walk_cut" && cut_records == 0) error("the bank reset cut no walk record");
    foreach (reset_walkers[c]) if (reset_walkers[c]) error($sformatf("context %0d walking at the bank reset never freed", c));
    if (abort_at > 0 && abort_mode == "walk_kinds")
      foreach (walk_kinds[k])
        if (walk_kinds_aborted[k] == 0) error($sformatf("no bank reset with a walk %s record at the bank", walk_kinds[k]));
    if (abort_at > 0 && (abort_mode == "search25" || abort_mode == "first26") && long_aborted == 0)
      error($sformatf("no %s record at the bank reset", abort_mode));
    if (abort_at > 0 && abort_mode == "both" && (both_freed == 0 || both_reused == 0))
      error($sformatf("%0d contexts with both bounds at the reset bank freed, %0d with a seed waiting", both_freed, both_reused));
    for (int b = 0; b < 4; b++)
      if (dut.returns.space[b] != 128) error($sformatf("bank %0d ends with %0d words unreserved", b, dut.returns.space[b]));
    if (need_crowding && (deepest[hold_bank] < 16 || crowded_walks == 0))
      error($sformatf("bank %0d queue held %0d lookups at most, %0d walk lookups joined it at 15 or more", hold_bank,
                      deepest[hold_bank], crowded_walks));
    if ((pop_stall >= 50 || slow_bank >= 0) && contested_picks == 0)
      error("no pick was made while another bank waited, so the round robin went unchecked");
    if (need_pairs && refused_at_fifty == 0) error("no pick was refused at 50 or 51 words free");
    if (need_four_banks && four_bank_cycles == 0)
      error($sformatf("no cycle with walk lookups waiting at all four banks (%0d at most)", most_walk_heads));
    if (need_four_banks && four_bank_sends != 4)
      error($sformatf("%0d of the four held walk lookups sent after their reservations", four_bank_sends));
    if (need_pairs && threshold_pairs == 0)
      error($sformatf("no two first steps of 26 words picked at one bank in consecutive cycles with 52 words free (%0d pairs, fewest %0d free)",
                      first_pairs, fewest_pair_free));
    if (need_mixed && (mixed_cycles == 0 || mixed_walks_sent == 0 || mixed_searches_sent == 0 || walks_behind_searches == 0))
      error($sformatf("%0d cycles with search and walk lookups in one queue, %0d and %0d of them sent, %0d walks behind a search",
                      mixed_cycles, mixed_searches_sent, mixed_walks_sent, walks_behind_searches));
    if (need_counts) begin
      for (int n = 2; n <= 8; n++)
        if (located_exact[n] == 0) error($sformatf("no located exact seed of %0d occurrences was checked", n));
      if (located_variants == 0) error("no located one-mismatch seed of two or more variants was checked");
    end
    for (int b = 0; b < 4; b++)
      if (queues[b].size() != 0 || reserved_records[b].size() != 0)
        error($sformatf("bank %0d still has %0d lookups queued and %0d records reserved", b, queues[b].size(),
                        reserved_records[b].size()));
    if (queue_checks == 0) error("the lookup queues were never followed");
    if (index_error_pulses != index_error_headers)
      error($sformatf("%0d seed_index_error pulses for %0d index error headers", index_error_pulses, index_error_headers));
    if (located_seeds > 0 && located_headers == 0) error("no located seed was checked");
    if (need_index_errors && index_error_headers == 0) error("no index error header was checked");
    if (link_idle != 4'hF || pipe_idle != 4'hF) error("a link or pipe still holds a transfer at the end");
    if (slow_bank >= 0 && room_low_cycles == 0) error("no return queue ran out of room, so the room rule went unchecked");
    if (pop_stall >= 50 && credit_full_cycles == 0) error("no link ran out of credits, so the credit count went unchecked");
    for (int c = 0; c < 16; c++)
      for (int s = 0; s < 2; s++)
        if (outstanding[c][s] != 0) error($sformatf("context %0d slot %0d still outstanding", c, s));
    $display("%0d cycles, %0d headers, %0d aborted, %0d lost to a core reset, %0d lookups, %0d aborted records",
             cycle, headers, aborted_headers, lost, lookups_sent, aborted_records);
    $display("%0d reservations, %0d cycles with a return queue short of room, %0d link-cycles out of credits",
             reservations, room_low_cycles, credit_full_cycles);
    $display("%0d located headers of %0d located seeds, %0d index errors, %0d walk lookups, %0d samples, %0d aborted walk records",
             located_headers, located_seeds, index_error_headers, walk_lookups, sample_lookups, walk_aborted_records);
    $display("%0d queue-cycles followed, %0d cycles with search and walk lookups in one queue, %0d and %0d of them sent",
             queue_checks, mixed_cycles, mixed_searches_sent, mixed_walks_sent);
    $display("%0d pairs of 26-word first steps at one bank, %0d with 52 or fewer words free, fewest %0d; fewest words free %0d",
             first_pairs, threshold_pairs, fewest_pair_free, fewest_free);
    $display("%0d contexts freed, %0d after an abort; %0d walking contexts at the bank reset aborted, %0d freed",
             releases, releases_after_abort, walkers_aborted, walkers_freed);
    $display("%0d picks with another bank waiting; %0d records judged by their context, %0d aborted headers while owed a record",
             contested_picks, records_judged, owed_headers);
    $display("%0d walk lookups sent behind a search lookup of their queue; deepest queues %0d %0d %0d %0d, %0d walk lookups joined a held queue of 15",
             walks_behind_searches, deepest[0], deepest[1], deepest[2], deepest[3], crowded_walks);
    $display("%0d cycles with 50 or 51 words free and a long record waiting; bank resets at walk first, step, mark and sample records %0d %0d %0d %0d; %0d long records aborted; %0d contexts with both bounds aborted freed, %0d to a waiting seed",
             refused_at_fifty, walk_kinds_aborted[0], walk_kinds_aborted[1], walk_kinds_aborted[2], walk_kinds_aborted[3],
             long_aborted, both_freed, both_reused);
    $display("located exact seeds by positions 1 to 8: %0d %0d %0d %0d %0d %0d %0d %0d; located one-mismatch %0d, %0d of 2 or more variants",
             located_exact[1], located_exact[2], located_exact[3], located_exact[4], located_exact[5], located_exact[6],
             located_exact[7], located_exact[8], located_mismatch, located_variants);
    if (credit_hold_at != 0)
      $display("%0d cycles with walk lookups waiting at all four banks, %0d of them sent", four_bank_cycles, four_bank_sends);
    $display("rate %0d seeds in %0d cycles", headers, last_header_cycle - first_seed_cycle);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "lane test failed");
    $finish(0);
  end
endmodule
