// Peak occupancies and lookup round trips of the links and queues between units.
`define TB_TRANSPORT_MONITOR

module transport_monitor;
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
  endfunction
endmodule
