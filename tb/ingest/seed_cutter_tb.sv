// Seed cutter testbench against a reference model of seeds, reservations, grants and ambiguous headers.
module seed_cutter_tb;
  import seed_pkg::*;

  localparam int MAX_BATCHES   = 200;
  localparam int MAX_READS     = 4000;
  localparam int MAX_SEEDS     = 60000;
  localparam int TIME_LIMIT    = 2_000_000;
  localparam int GRANT_STAGES  = 3;
  localparam int SEED_STAGES   = 2;
  localparam int RECORD_STAGES = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = !clk;

  // DUT
  logic              batch_valid = 1'b0, batch_ready, batch_last = 1'b0;
  logic [7:0]        batch_data = '0;
  logic [5:0]        batch_length = '0;
  logic [7:0]        batch_stride = '0;
  logic [3:0]        batch_budget = '0;
  logic              batch_mismatch = 1'b0;
  logic              batch_locate = 1'b0;
  logic              rsv_valid, rsv_ready;
  logic [7:0]        rsv_seeds, rsv_read;
  logic [3:0]        rsv_budget;
  logic [15:0]       rsv_batch_seq;
  logic              rsv_last, rsv_marker;
  logic              grant_valid;
  logic [10:0]       grant_base;
  logic [5:0]        grant_tag;
  logic [3:0]        seed_valid, seed_ready;
  logic [63:0]       seed_forward, seed_reverse;
  logic [5:0]        seed_length;
  logic [3:0]        seed_budget;
  logic              seed_mismatch, seed_locate;
  logic [10:0]       seed_slot;
  logic [5:0]        seed_tag;
  logic [7:0]        seed_index, seed_read;
  logic              rec_valid, rec_ready, rec_done;
  logic [10:0]       rec_slot;
  logic [71:0]       rec_data;
  logic [5:0]        rec_tag;
  logic              idle;

  seed_cutter dut (.*);

  // LINKS
  // The reservation, seed and record streams run through credit links and the grants through a
  // pipe, each with a buffer of 2 x STAGES + 4 entries.
  logic        rsv_pop_valid, rsv_pop = 1'b0, rsv_link_ready, rsv_withheld = 1'b0;
  logic [37:0] rsv_pop_data;
  logic        grant_send = 1'b0;
  logic [16:0] grant_send_data = '0;
  logic [3:0]  lane_valid, lane_pop = '0;
  logic        rsv_link_idle, rec_link_idle, grant_pipe_idle;
  logic [3:0]  seed_link_idle;
  logic        rec_pop_valid, rec_pop = 1'b0;
  logic        rsv_credit, rec_credit;

  credit_link #(.WIDTH(38), .STAGES(GRANT_STAGES), .DEPTH(2 * GRANT_STAGES + 4)) reservation_link (
    .clk, .rst_n,
    .send_valid(rsv_valid), .send_ready(rsv_link_ready),
    .send_data({rsv_marker, rsv_last, rsv_read, rsv_batch_seq, rsv_budget, rsv_seeds}),
    .credit_return(rsv_credit), .idle(rsv_link_idle),
    .recv_valid(rsv_pop_valid), .recv_ready(rsv_pop), .recv_data(rsv_pop_data)
  );

  link_pipe #(.WIDTH(17), .STAGES(GRANT_STAGES)) grant_pipe (
    .clk, .rst_n,
    .send_valid(grant_send), .send_data(grant_send_data),
    .recv_valid(grant_valid), .recv_data({grant_tag, grant_base}), .idle(grant_pipe_idle)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : seed_links
    logic         unused_credit;
    logic [172:0] unused_data;
    credit_link #(.WIDTH(173), .STAGES(SEED_STAGES), .DEPTH(2 * SEED_STAGES + 4)) link (
      .clk, .rst_n,
      .send_valid(seed_valid[lane]), .send_ready(seed_ready[lane]),
      .send_data({seed_locate, seed_read, seed_index, seed_tag, seed_slot, seed_mismatch, seed_budget, seed_length,
                  seed_reverse, seed_forward}),
      .credit_return(unused_credit), .idle(seed_link_idle[lane]),
      .recv_valid(lane_valid[lane]), .recv_ready(lane_pop[lane]), .recv_data(unused_data)
    );
  end

  logic [89:0] unused_record;

  credit_link #(.WIDTH(90), .STAGES(RECORD_STAGES), .DEPTH(2 * RECORD_STAGES + 4)) record_link (
    .clk, .rst_n,
    .send_valid(rec_valid && rec_ready), .send_ready(rec_ready),
    .send_data({rec_done, rec_tag, rec_slot, rec_data}),
    .credit_return(rec_credit), .idle(rec_link_idle),
    .recv_valid(rec_pop_valid), .recv_ready(rec_pop), .recv_data(unused_record)
  );

  wire links_idle = rsv_link_idle && &seed_link_idle && rec_link_idle && grant_pipe_idle;

  // With one reservation awaiting its grant at a time the reservation link never runs out of
  // credits, so its ready is withheld now and then to see that the cutter waits for it.
  assign rsv_ready = rsv_link_ready && !rsv_withheld;

  // CHECK COUNTS
  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // REFERENCE MODEL
  int          batch_count = 0, read_count = 0, seed_count = 0;
  int          batch_length_of [MAX_BATCHES];
  int          batch_stride_of [MAX_BATCHES];
  int          batch_budget_of [MAX_BATCHES];
  bit          batch_mismatch_of [MAX_BATCHES];
  bit          batch_locate_of [MAX_BATCHES];
  int          batch_seq_of [MAX_BATCHES];
  int          batch_reads [MAX_BATCHES];
  int          batch_first_read [MAX_BATCHES];
  logic [7:0]  stream [$];                  // every batch, back to back
  int          batch_start [MAX_BATCHES];
  int          batch_size [MAX_BATCHES];

  int          read_batch [MAX_READS];
  int          read_seeds [MAX_READS];
  int          read_first_seed [MAX_READS];

  logic [63:0] seed_forward_of [MAX_SEEDS];
  logic [63:0] seed_reverse_of [MAX_SEEDS];
  bit          seed_ambiguous [MAX_SEEDS];

  // Base codes: 0 to 3 are A, C, G, T and every other nibble is N.
  task automatic add_read(input int batch, input int length, input int n_percent);
    logic [3:0] codes [$];
    int         length_setting, stride, seeds;
    length_setting = batch_length_of[batch];
    stride         = batch_stride_of[batch];
    for (int base = 0; base < length; base++)
      codes.push_back($urandom_range(99, 0) < n_percent ? 4'($urandom_range(15, 4)) : 4'($urandom_range(3, 0)));

    stream.push_back(8'(length));
    for (int base = 0; base < length; base += 2)
      stream.push_back({base + 1 < length ? codes[base + 1] : 4'($urandom_range(15, 0)), codes[base]});

    seeds = length < length_setting ? 0 : (length - length_setting) / stride + 1;
    read_batch[read_count]      = batch;
    read_seeds[read_count]      = seeds;
    read_first_seed[read_count] = seed_count;
    for (int seed = 0; seed < seeds; seed++) begin
      logic [63:0] forward, reverse;
      bit          ambiguous;
      forward   = '0;
      reverse   = '0;
      ambiguous = 1'b0;
      for (int position = 0; position < length_setting; position++) begin
        logic [3:0] code;
        code = codes[seed * stride + position];
        if (code > 4'd3) ambiguous = 1'b1;
        forward[2 * position +: 2]                        = code[1:0];
        reverse[2 * (length_setting - 1 - position) +: 2] = ~code[1:0];
      end
      seed_forward_of[seed_count] = forward;
      seed_reverse_of[seed_count] = reverse;
      seed_ambiguous[seed_count]  = ambiguous;
      seed_count++;
    end
    read_count++;
  endtask

  task automatic new_batch(input int length_setting, input int stride, input int budget, input bit mismatch,
                           input int reads);
    int batch;
    batch = batch_count++;
    batch_length_of[batch]   = length_setting;
    batch_stride_of[batch]   = stride;
    batch_budget_of[batch]   = budget;
    batch_mismatch_of[batch] = mismatch;
    batch_locate_of[batch]   = batch % 3 != 0;
    batch_seq_of[batch]      = (batch * 977 + 65500) % 65536;
    batch_reads[batch]       = reads;
    batch_first_read[batch]  = read_count;
    batch_start[batch]       = stream.size();
    stream.push_back(TYPE_BATCH);
    stream.push_back(8'd0);
    stream.push_back(8'd0);
    stream.push_back(8'd0);
    stream.push_back(8'(batch_seq_of[batch]));
    stream.push_back(8'(batch_seq_of[batch] >> 8));
    stream.push_back(8'(reads));
    stream.push_back(8'(reads >> 8));
  endtask

  // The payload length field is filled in once the reads are known.
  task automatic close_batch(input int batch);
    batch_size[batch] = stream.size() - batch_start[batch];
    stream[batch_start[batch] + 2] = 8'(batch_size[batch]);
    stream[batch_start[batch] + 3] = 8'(batch_size[batch] >> 8);
  endtask

  task automatic build_batches();
    // largest read: 255 bases, L = 14, stride 1, B = 8
    new_batch(14, 1, 8, 1'b1, 1); add_read(0, 255, 0); close_batch(0);
    // empty batch, then one with reads shorter than L and of length 0 and L
    new_batch(20, 10, 4, 1'b0, 0); close_batch(1);
    new_batch(20, 10, 4, 1'b0, 5);
    add_read(2, 19, 0); add_read(2, 0, 0); add_read(2, 1, 0); add_read(2, 20, 0); add_read(2, 13, 0);
    close_batch(2);
    // rated point with N bases, longest seed, widest stride, odd lengths
    new_batch(20, 10, 4, 1'b1, 6);
    for (int read = 0; read < 6; read++) add_read(3, 150, 3);
    close_batch(3);
    new_batch(32, 255, 2, 1'b0, 3); add_read(4, 255, 0); add_read(4, 31, 0); add_read(4, 32, 5); close_batch(4);
    new_batch(15, 3, 1, 1'b1, 4); for (int read = 0; read < 4; read++) add_read(5, 40 + read, 10); close_batch(5);
    new_batch(21, 7, 3, 1'b0, 1); add_read(6, 255, 40); close_batch(6);
    // random settings
    while (batch_count < 60) begin
      int batch, reads;
      reads = $urandom_range(0, 4) == 0 ? 0 : int'($urandom_range(20, 1));
      new_batch($urandom_range(32, 14), $urandom_range(0, 3) == 0 ? int'($urandom_range(255, 1)) : int'($urandom_range(12, 1)),
                $urandom_range(8, 1), 1'($urandom_range(1, 0)), reads);
      batch = batch_count - 1;
      for (int read = 0; read < reads; read++)
        add_read(batch, $urandom_range(0, 5) == 0 ? int'($urandom_range(255, 0)) : int'($urandom_range(160, 100)),
                 $urandom_range(0, 3) == 0 ? 5 : 0);
      close_batch(batch);
    end
    // a full batch of 255 reads
    new_batch(14, 1, 1, 1'b0, 255);
    for (int read = 0; read < 255; read++) add_read(batch_count - 1, $urandom_range(30, 0), 2);
    close_batch(batch_count - 1);
  endtask

  // In directed mode the model checks stand aside and the transfers are only collected.
  bit          directed = 1'b0;
  logic [12:0] directed_reservations [$];  // marker, budget, seeds
  logic [63:0] directed_seeds [$];

  // BATCH STREAM
  // Stimulus changes at the falling edge, so nothing races the rising edge where the cutter samples.
  bit stream_done = 1'b0;

  initial begin
    wait (rst_n);
    for (int batch = 0; batch < batch_count; batch++) begin
      for (int index = 0; index < batch_size[batch]; index++) begin
        while ($urandom_range(4, 0) == 0) begin
          batch_valid = 1'b0;
          @(negedge clk);
        end
        batch_valid    = 1'b1;
        batch_data     = stream[batch_start[batch] + index];
        batch_last     = index == batch_size[batch] - 1;
        batch_length   = 6'(batch_length_of[batch]);
        batch_stride   = 8'(batch_stride_of[batch]);
        batch_budget   = 4'(batch_budget_of[batch]);
        batch_mismatch = batch_mismatch_of[batch];
        batch_locate   = batch_locate_of[batch];
        #1;
        while (!batch_ready) begin
          @(negedge clk);
          #1;
        end
        @(negedge clk);
      end
      batch_valid = 1'b0;
      // settings change between batches and must not reach the batch in progress
      batch_length = 6'($urandom_range(32, 14));
      batch_stride = 8'($urandom_range(255, 1));
      batch_budget = 4'($urandom_range(8, 1));
      batch_locate = !batch_locate;
    end
    stream_done = 1'b1;
  end

  // COLLECTOR AND LANES
  // The collector pops reservations at random, now and then holds off for a while, and grants
  // each in the cycle of its pop with a base and tag of its own choosing. Lanes pop their seed
  // links at rates that change from time to time.
  int collector_chance = 33, collector_hold = 0;
  int lane_chance [4] = '{25, 25, 25, 25};
  bit draining = 1'b0;                     // every lane pops, so the links empty

  always @(negedge clk) begin
    rsv_withheld = $urandom_range(3, 0) == 0;
    rsv_pop = rsv_pop_valid && collector_hold == 0 && $urandom_range(99, 0) < collector_chance;
    if (collector_hold > 0) collector_hold--;
    else if ($urandom_range(999, 0) == 0) collector_hold = $urandom_range(300, 20);
    if ($urandom_range(499, 0) == 0) collector_chance = $urandom_range(2, 0) == 0 ? 5 : $urandom_range(1, 0) == 0 ? 33 : 100;
    grant_send      = rsv_pop;
    grant_send_data = rsv_pop ? 17'($urandom) : '0;
    rec_pop = rec_pop_valid && $urandom_range(1, 0) == 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_pop[lane] = lane_valid[lane] && (draining || $urandom_range(99, 0) < lane_chance[lane]);
      if ($urandom_range(499, 0) == 0)
        lane_chance[lane] = $urandom_range(2, 0) == 0 ? 0 : $urandom_range(1, 0) == 0 ? 100 : int'($urandom_range(60, 5));
    end
  end

  // RESERVATIONS AND GRANTS
  // Grants arrive in reservation order. Neither the next reservation nor a seed of the read may
  // go in the cycle in which its grant arrives, since the grant has not yet been taken.
  int reserved = 0, granted = 0, expected_batch = 0, expected_read_in_batch = 0;
  int read_base [MAX_READS];
  int read_tag [MAX_READS];
  int markers = 0, reservations = 0, grants = 0, longest_grant_wait = 0, reservation_cycle = 0;
  int awaiting [$];                 // read of every reservation not yet granted, -1 for a marker
  int cycle = 0;
  int granted_before = 0;
  int marker_grant_cycle = -100, marker_waits = 0;   // reservations sent just after a marker's grant
  int lane_seeds [4] = '{0, 0, 0, 0};

  // Both seed paths must see the seeds of every read in order, so a single pointer walks the model.
  int  next_seed = 0, dispatched = 0, ambiguous_headers = 0, locate_seeds = 0;
  bit  corrupt = 1'b0;

  always @(posedge clk) begin
    bit owed;
    cycle++;
    if (!rst_n) awaiting.delete();
    else begin
      owed = awaiting.size() != 0;
      granted_before = granted;
      if (grant_valid) begin
        check(awaiting.size() != 0, "grant with no reservation sent");
        if (awaiting.size() != 0) begin
          int read;
          read = awaiting.pop_front();
          if (read < 0) marker_grant_cycle = cycle;
          if (read >= 0) begin
            read_base[read] = int'(grant_base);
            read_tag[read]  = int'(grant_tag);
            granted = read + 1;
          end
        end
        if (cycle - reservation_cycle > longest_grant_wait) longest_grant_wait = cycle - reservation_cycle;
        grants++;
      end

      if (rsv_valid) begin
        check(rsv_ready, "reservation sent without a credit on its link");
        check(!owed, "reservation sent before the grant of the last had arrived");
        if (cycle - marker_grant_cycle <= 2) marker_waits++;
        reservation_cycle = cycle;
        reservations++;
      end

      if (directed) begin
        if (rsv_valid && rsv_ready) begin
          directed_reservations.push_back({rsv_marker, rsv_budget, rsv_seeds});
          awaiting.push_back(-1);
        end
      end else if (rsv_valid && rsv_ready) begin
        int batch;
        batch = expected_batch;
        check(int'(rsv_batch_seq) == batch_seq_of[batch], $sformatf("reservation batch seq %h in batch %0d", rsv_batch_seq, batch));
        check(int'(rsv_budget) == batch_budget_of[batch], $sformatf("reservation budget %0d in batch %0d", rsv_budget, batch));
        if (batch_reads[batch] == 0) begin
          check(rsv_marker && rsv_last && rsv_seeds == 8'd0, $sformatf("batch %0d needs a marker reservation", batch));
          markers++;
          expected_batch++;
          awaiting.push_back(-1);
        end else begin
          int read;
          read = batch_first_read[batch] + expected_read_in_batch;
          check(!rsv_marker, $sformatf("marker in batch %0d with reads", batch));
          check(int'(rsv_read) == expected_read_in_batch, $sformatf("reservation read %0d, expected %0d", rsv_read, expected_read_in_batch));
          check(int'(rsv_seeds) == read_seeds[read], $sformatf("read %0d reserved %0d seeds, expected %0d", read, rsv_seeds, read_seeds[read]));
          check(rsv_last == (expected_read_in_batch == batch_reads[batch] - 1), $sformatf("read %0d last flag", read));
          reserved = read + 1;
          awaiting.push_back(read);
          expected_read_in_batch++;
          if (expected_read_in_batch == batch_reads[batch]) begin
            expected_read_in_batch = 0;
            expected_batch++;
          end
        end
      end

      seed_monitor();
    end
  end

  // SEEDS AND AMBIGUOUS HEADERS
  function automatic int owner_read(input int seed);
    int read;
    read = 0;
    while (read + 1 < read_count && read_first_seed[read + 1] <= seed) read++;
    return read;
  endfunction

  task automatic seed_monitor();
    logic [3:0] lowest;
    if (directed) begin
      if (|(seed_valid & seed_ready)) directed_seeds.push_back(seed_forward);
      return;
    end
    lowest = seed_ready & (~seed_ready + 4'd1);
    if (|seed_valid)
      check(seed_valid == lowest, $sformatf("seed_valid %b with seed_ready %b, expected the lowest lane with a credit",
                                            seed_valid, seed_ready));
    if (rec_valid) check(!(|seed_valid), "header and dispatch offered together");

    if (|(seed_valid & seed_ready) || (rec_valid && rec_ready)) begin
      int read, batch, index;
      logic [63:0] expected_forward;
      read  = owner_read(next_seed);
      batch = read_batch[read];
      index = next_seed - read_first_seed[read];
      expected_forward = seed_forward_of[next_seed];
      if (corrupt && next_seed == 100) expected_forward[5] = !expected_forward[5];
      check(next_seed < seed_count && read < granted_before, $sformatf("seed %0d sent before the grant of read %0d", next_seed, read));
      check(int'(rec_valid) == int'(seed_ambiguous[next_seed]), $sformatf("seed %0d ambiguity", next_seed));
      if (rec_valid) begin
        check(rec_slot == 11'((read_base[read] + index * batch_budget_of[batch]) % 2048) && rec_tag == 6'(read_tag[read]) && rec_done,
              $sformatf("ambiguous seed %0d slot %0d tag %0d", next_seed, rec_slot, rec_tag));
        check(rec_data == header_record(24'd0, 24'd0, 8'(index), 8'(read - batch_first_read[batch]), STATUS_AMBIGUOUS, 3'd0),
              $sformatf("ambiguous header of seed %0d: %h", next_seed, rec_data));
        ambiguous_headers++;
      end else begin
        check(seed_forward == expected_forward, $sformatf("seed %0d forward %h, expected %h", next_seed, seed_forward, expected_forward));
        check(seed_reverse == seed_reverse_of[next_seed], $sformatf("seed %0d reverse %h, expected %h", next_seed, seed_reverse, seed_reverse_of[next_seed]));
        check(int'(seed_length) == batch_length_of[batch] && int'(seed_budget) == batch_budget_of[batch]
              && seed_mismatch == batch_mismatch_of[batch], $sformatf("seed %0d settings", next_seed));
        check(seed_locate == batch_locate_of[batch], $sformatf("seed %0d locate %b, its batch was taken with %b",
              next_seed, seed_locate, batch_locate_of[batch]));
        locate_seeds += int'(seed_locate);
        check(seed_slot == 11'((read_base[read] + index * batch_budget_of[batch]) % 2048) && seed_tag == 6'(read_tag[read]),
              $sformatf("seed %0d slot %0d tag %0d", next_seed, seed_slot, seed_tag));
        check(int'(seed_index) == index && int'(seed_read) == read - batch_first_read[batch],
              $sformatf("seed %0d index %0d read %0d", next_seed, seed_index, seed_read));
        dispatched++;
        for (int lane = 0; lane < 4; lane++) lane_seeds[lane] += int'(seed_valid[lane]);
      end
      next_seed++;
    end
  endtask

  // SEQUENCE
  initial begin
    int cycles;
    if ($test$plusargs("corrupt")) corrupt = 1'b1;
    build_batches();
    $display("%0d batches, %0d reads, %0d seeds", batch_count, read_count, seed_count);
    $fflush;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    cycles = 0;
    while (!(stream_done && next_seed == seed_count && expected_batch == batch_count && idle) && cycles < TIME_LIMIT) begin
      @(negedge clk);
      cycles++;
    end
    draining = 1'b1;
    repeat (100) @(negedge clk);

    check(cycles < TIME_LIMIT, $sformatf("run hung: %0d of %0d seeds, %0d of %0d batches", next_seed, seed_count, expected_batch, batch_count));
    check(next_seed == seed_count, "seed count");
    check(reserved == read_count && granted == read_count && grants == reservations,
          $sformatf("%0d of %0d reads reserved, %0d granted, %0d grants for %0d reservations", reserved, read_count, granted,
                    grants, reservations));
    check(links_idle, "links not idle at the end");
    check(markers == 1 + count_empty_random(), $sformatf("%0d marker reservations", markers));
    check(read_seeds[0] == 242, "largest read has 242 seeds in the model");
    check(idle, "cutter not idle at the end");
    marker_test();
    reset_test();
    check(locate_seeds > 0 && locate_seeds < dispatched, $sformatf("%0d of %0d seeds with locate set, both values must occur",
          locate_seeds, dispatched));
    $display("seeds dispatched %0d (lanes %0d %0d %0d %0d, %0d with locate), ambiguous headers %0d, markers %0d, cycles %0d",
             dispatched, lane_seeds[0], lane_seeds[1], lane_seeds[2], lane_seeds[3], locate_seeds, ambiguous_headers, markers,
             cycles);
    $display("longest wait for a grant %0d cycles, %0d reservations sent within two cycles of a marker's grant",
             longest_grant_wait, marker_waits);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  // GRANT OF A MARKER
  // The collector holds back the grant of an empty batch's marker while the next batch arrives,
  // so the cutter must not reserve for that batch's read until the grant comes.
  task automatic marker_test();
    int empty, full, waited;
    directed = 1'b1;
    directed_reservations.delete();
    directed_seeds.delete();
    empty = batch_count;
    new_batch(20, 10, 4, 1'b0, 0); close_batch(empty);
    full = batch_count;
    new_batch(20, 10, 4, 1'b0, 1); add_read(full, 60, 0); close_batch(full);

    collector_hold = 300;
    @(negedge clk);
    fork
      begin
        send_bytes(empty, 0, batch_size[empty]);
        send_bytes(full, 0, batch_size[full]);
      end
    join_none
    while (collector_hold > 10) @(negedge clk);
    check(directed_reservations.size() == 1 && directed_reservations[0][12] && directed_seeds.size() == 0,
          $sformatf("%0d reservations and %0d seeds sent while the marker's grant was held", directed_reservations.size(),
                    directed_seeds.size()));

    waited = 0;
    while (!(idle && directed_seeds.size() == read_seeds[read_count - 1]) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(directed_reservations.size() == 2 && directed_seeds.size() == 5,
          $sformatf("after the marker's grant: %0d reservations, %0d seeds", directed_reservations.size(), directed_seeds.size()));
    directed_reservations.delete();
    directed_seeds.delete();
  endtask

  // RESET IN MID-TRAFFIC
  // A reset in the middle of a read must leave no transfer offered while it is asserted, and a
  // batch whose first byte is offered in the first cycle after it must be cut from scratch.
  task automatic send_bytes(input int batch, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      batch_valid    = 1'b1;
      batch_data     = stream[batch_start[batch] + index];
      batch_last     = index == batch_size[batch] - 1;
      batch_length   = 6'(batch_length_of[batch]);
      batch_stride   = 8'(batch_stride_of[batch]);
      batch_budget   = 4'(batch_budget_of[batch]);
      batch_mismatch = batch_mismatch_of[batch];
      batch_locate   = batch_locate_of[batch];
      #1;
      while (!batch_ready) begin
        @(negedge clk);
        #1;
      end
      @(negedge clk);
    end
    batch_valid = 1'b0;
  endtask

  task automatic reset_test();
    int  cut, clean, cycles;
    bit  quiet, same;

    directed = 1'b1;
    cut = batch_count;
    new_batch(20, 10, 4, 1'b0, 1); add_read(cut, 150, 0); close_batch(cut);
    clean = batch_count;
    new_batch(14, 5, 2, 1'b1, 1); add_read(clean, 30, 0); close_batch(clean);

    @(negedge clk);
    send_bytes(cut, 0, 40);
    check(directed_reservations.size() == 1 && directed_seeds.size() != 0, "reset did not hit a read in progress");

    rst_n = 1'b0;
    batch_valid    = 1'b1;
    batch_data     = stream[batch_start[clean]];
    batch_last     = 1'b0;
    batch_length   = 6'(batch_length_of[clean]);
    batch_stride   = 8'(batch_stride_of[clean]);
    batch_budget   = 4'(batch_budget_of[clean]);
    batch_mismatch = batch_mismatch_of[clean];
    batch_locate   = batch_locate_of[clean];
    quiet = 1'b1;
    repeat (3) begin
      #1;
      quiet &= !batch_ready && !rsv_valid && seed_valid == '0 && !rec_valid;
      @(negedge clk);
    end
    check(quiet, "a port offered or took a transfer during reset");
    rst_n = 1'b1;
    directed_reservations.delete();
    directed_seeds.delete();
    send_bytes(clean, 0, batch_size[clean]);

    cycles = 0;
    while (!(idle && directed_seeds.size() == read_seeds[read_count - 1]) && cycles < 2000) begin
      @(negedge clk);
      cycles++;
    end
    check(directed_reservations.size() == 1 && directed_reservations[0] == {1'b0, 4'd2, 8'd4},
          $sformatf("reservations after reset: %0d", directed_reservations.size()));
    same = directed_seeds.size() == 4;
    for (int seed = 0; same && seed < 4; seed++)
      same = directed_seeds[seed] == seed_forward_of[read_first_seed[read_count - 1] + seed];
    check(same, $sformatf("seeds after reset differ (%0d seeds)", directed_seeds.size()));
    check(idle, "cutter not idle after the batch that followed the reset");
  endtask

  function automatic int count_empty_random();
    int empty;
    empty = 0;
    for (int batch = 2; batch < batch_count; batch++) empty += int'(batch_reads[batch] == 0);
    return empty;
  endfunction

endmodule
