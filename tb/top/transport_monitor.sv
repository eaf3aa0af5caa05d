// Peak occupancies and lookup round trips of the links and queues between units.
`define TB_TRANSPORT_MONITOR

module transport_monitor;
  import "DPI-C" function void host_check(input int ok, input string what);

  localparam int LANES = 4;
  localparam int BANKS = 4;
  localparam int QUEUE_WORDS = 128;
  localparam int WRITERS = LANES + 1;

  int peak_reserved [LANES][BANKS];
  int peak_lookup_buffer, peak_seed_buffer, peak_record_buffer, peak_prefix_buffer, peak_load_buffer;
  int peak_completion, peak_ring_records, peak_ring_frames;
  int trip_max;
  longint trip_sum, trip_count;

  // LOOKUP ROUND TRIP
  // From the lookup leaving the lane to the first word of its record entering the lane's return
  // queue. Each bank answers one lane's lookups in order, so a queue of send times per lane and
  // bank pairs them.
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_watch
    for (genvar bank = 0; bank < BANKS; bank++) begin : bank_watch
      longint sent [$];

      always @(posedge seedacc_tb.dut.core_clk) begin
        automatic int reserved = QUEUE_WORDS - int'(seedacc_tb.dut.lanes[lane].search.returns.space[bank]);
        if (!seedacc_tb.dut.core_rst_n) sent.delete();
        else begin
          if (reserved > peak_reserved[lane][bank]) peak_reserved[lane][bank] = reserved;
          if (seedacc_tb.dut.lanes[lane].search.lookup_valid[bank]) sent.push_back($time);
          if (seedacc_tb.dut.lanes[lane].search.returns.return_valid[bank]
              && seedacc_tb.dut.lanes[lane].search.returns.return_data[bank][47] && sent.size() > 0) begin
            automatic int trip = int'(($time - sent.pop_front()) / 10000);
            trip_sum += trip;
            trip_count++;
            if (trip > trip_max) trip_max = trip;
          end
        end
      end
    end
  end

  // WALKS
  // A walk runs from the step engine's start of an occurrence to the position it writes, and a
  // context walks from its first occurrence to its header. Walks of a context that takes an
  // aborted record are counted apart. Each bank answers one lane's lookups in order, so a queue of
  // walk marks per lane and bank pairs the lookups with their records.
  int peak_walking;
  int walk_max, walk_drops;
  longint walk_sum, walk_count;
  int outstanding [LANES][BANKS];       // walk lookups sent and records not yet in

  for (genvar lane = 0; lane < LANES; lane++) begin : walk_watch
    longint started [16];
    bit     running [16];
    logic [15:0] in_walk;
    bit     walk_marks [BANKS][$];

    always @(posedge seedacc_tb.dut.core_clk) begin
      if (!seedacc_tb.dut.core_rst_n) begin
        running = '{default: 1'b0};
        in_walk = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
          walk_marks[bank].delete();
          outstanding[lane][bank] = 0;
        end
      end else begin
        automatic int context_id = int'(seedacc_tb.dut.lanes[lane].search.context_id);
        if (seedacc_tb.dut.lanes[lane].search.occurrence_start) begin
          in_walk[context_id] = 1'b1;
          if (!running[context_id]) begin
            running[context_id] = 1'b1;
            started[context_id] = $time;
          end
        end
        if (seedacc_tb.dut.lanes[lane].search.position_write && running[context_id]) begin
          automatic int cycles = int'(($time - started[context_id]) / 10000);
          running[context_id] = 1'b0;
          walk_sum += cycles;
          walk_count++;
          if (cycles > walk_max) walk_max = cycles;
        end
        for (int c = 0; c < 16; c++)
          if (!seedacc_tb.dut.lanes[lane].search.busy[c] || seedacc_tb.dut.lanes[lane].search.finished[c]
              || seedacc_tb.dut.lanes[lane].search.aborted[c]) begin
            if (running[c] && seedacc_tb.dut.lanes[lane].search.aborted[c]) walk_drops++;
            running[c] = 1'b0;
            in_walk[c] = 1'b0;
          end
        peak(peak_walking, $countones(in_walk));

        for (int bank = 0; bank < BANKS; bank++) begin
          if (seedacc_tb.dut.lanes[lane].search.lookup_valid[bank]) begin
            walk_marks[bank].push_back(seedacc_tb.dut.lanes[lane].search.lookup_walk);
            if (seedacc_tb.dut.lanes[lane].search.lookup_walk) outstanding[lane][bank]++;
          end
          if (seedacc_tb.dut.lanes[lane].search.returns.return_valid[bank]
              && seedacc_tb.dut.lanes[lane].search.returns.return_data[bank][48] && walk_marks[bank].size() > 0)
            if (walk_marks[bank].pop_front()) outstanding[lane][bank]--;
        end
      end
    end
  end

  // WALKS AT A BANK RESET
  // The counts are taken at every core edge, so the sum at a reset shows whether the reset came in
  // mid-walk.
  int bank_resets;
  int walks_at_reset [$];

  for (genvar bank = 0; bank < BANKS; bank++) begin : reset_watch
    always @(negedge seedacc_tb.dut.sram_rst_n[bank])
      if (seedacc_tb.dut.core_rst_n === 1'b1) begin
        automatic int count = 0;
        for (int lane = 0; lane < LANES; lane++) count += outstanding[lane][bank];
        bank_resets++;
        walks_at_reset.push_back(count);
      end
  end

  // A scenario with the line "walks_at_bank_reset" must have every bank reset come while walks
  // have lookups outstanding to that bank, and some walk ended by an aborted record.
  bit walks_required = 1'b0;

  initial begin
    string path, line, key;
    int    file;
    if ($value$plusargs("scenario=%s", path)) begin
      file = $fopen(path, "r");
      if (file != 0) begin
        while ($fgets(line, file) != 0)
          if ($sscanf(line, "%s", key) == 1 && key == "walks_at_bank_reset") walks_required = 1'b1;
        $fclose(file);
      end
    end
  end

  // LINK BUFFERS
  function automatic void peak(inout int value, input int sample);
    if (sample > value) value = sample;
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : lookup_watch
    for (genvar lane = 0; lane < LANES; lane++) begin : from_lane
      always @(posedge seedacc_tb.dut.core_clk)
        peak(peak_lookup_buffer, int'(seedacc_tb.dut.lookup_links[bank].from_lane[lane].link.held));
    end
    always @(posedge seedacc_tb.dut.core_clk)
      peak(peak_load_buffer, int'(seedacc_tb.dut.load_links[bank].link.held));
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_links
    always @(posedge seedacc_tb.dut.core_clk) begin
      peak(peak_seed_buffer, int'(seedacc_tb.dut.seed_links[lane].link.held));
      peak(peak_prefix_buffer, int'(seedacc_tb.dut.prefix_request_links[lane].link.held));
    end
  end

  for (genvar writer = 0; writer < WRITERS; writer++) begin : record_watch
    always @(posedge seedacc_tb.dut.core_clk)
      peak(peak_record_buffer, int'(seedacc_tb.dut.record_links[writer].link.held));
  end

  // COMPLETION BUFFER AND REPLAY RING
  always @(posedge seedacc_tb.dut.core_clk)
    if (seedacc_tb.dut.core_rst_n) begin
      peak(peak_completion, 2048 - int'(seedacc_tb.dut.results.buffer.free_slots));
      peak(peak_ring_records, 4096 - int'(seedacc_tb.dut.results.ring_free));
      peak(peak_ring_frames, 64 - int'(seedacc_tb.dut.results.frame_free));
    end

  // Called by the testbench before the host model ends the run, which skips final blocks.
  function automatic void report();
    int peak_queue = 0;
    for (int lane = 0; lane < LANES; lane++)
      for (int bank = 0; bank < BANKS; bank++) peak(peak_queue, peak_reserved[lane][bank]);
    $display("transport: lookup round trip mean %0d, max %0d core cycles over %0d lookups",
             trip_count == 0 ? 0 : int'(trip_sum / trip_count), trip_max, trip_count);
    $display("transport: peak return queue %0d of %0d words reserved", peak_queue, QUEUE_WORDS);
    $display("transport: peak link buffers: lookup %0d, seed %0d, prefix %0d, record %0d, load %0d",
             peak_lookup_buffer, peak_seed_buffer, peak_prefix_buffer, peak_record_buffer, peak_load_buffer);
    $display("transport: peak completion buffer %0d of 2048 records", peak_completion);
    $display("transport: peak replay ring %0d of 4096 records, %0d of 64 frames", peak_ring_records,
             peak_ring_frames);
    $display("transport: walk latency mean %0d, max %0d core cycles over %0d walks, %0d ended aborted",
             walk_count == 0 ? 0 : int'(walk_sum / walk_count), walk_max, walk_count, walk_drops);
    $display("transport: peak walking contexts %0d of 16 in one lane", peak_walking);
    if (bank_resets > 0) $display("transport: walks with a lookup outstanding at each bank reset: %p", walks_at_reset);
    if (walks_required) begin
      automatic int quiet = 0;
      foreach (walks_at_reset[i]) if (walks_at_reset[i] == 0) quiet++;
      host_check(int'(bank_resets > 0 && quiet == 0 && walk_drops > 0),
                 $sformatf("bank resets in mid-walk: %0d resets, %0d with no walk lookup outstanding to the bank, %0d walks ended aborted",
                           bank_resets, quiet, walk_drops));
    end
  endfunction
endmodule
