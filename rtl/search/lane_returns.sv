// Return queues of one lane, one per bank, merged a whole record at a time into the lane's intake.
module lane_returns #(
  parameter int QUEUE_WORDS = 128,
  parameter int ROOM_WORDS  = 50
) (
  input  logic              clk,
  // rst_n leaves its reset_sync on a clk edge, so the assertions below may sample it.
  /* verilator lint_off SYNCASYNCNET */
  input  logic              rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [3:0]        return_valid,
  input  logic [3:0][49:0]  return_data,
  input  logic              reserve_valid,
  input  logic [1:0]        reserve_bank,
  input  logic [4:0]        reserve_words,
  input  logic [3:0][4:0]   reserve_space,      // reserve_words at reserve_bank, zero elsewhere
  output logic [3:0]        room,
  output logic              take_valid,
  output logic [49:0]       take_data,
  output logic [1:0]        take_bank,
  output logic              idle
);
  localparam int ADDRESS_W = $clog2(QUEUE_WORDS);
  localparam int SPACE_W   = $clog2(QUEUE_WORDS + 1);
  localparam int RECORDS   = 32;                        // reservations a queue can hold
  localparam int LAST_BIT  = 48;

  // MERGE STATE
  logic                 active, starting;
  logic [1:0]           current, choice;
  logic [4:0]           remaining;
  logic                 choice_valid;
  logic [3:0]           whole_empty, reserved_empty;
  logic [3:0][4:0]      whole_head, reserved_head;
  logic [3:0]           whole_pop, free_now;
  logic                 read_enable, finishing;
  logic [3:0][SPACE_W-1:0] space;
  logic [3:0][49:0]     read_words, held_words;

  // QUEUES
  for (genvar bank = 0; bank < 4; bank++) begin : queues
    (* ram_style = "block" *)
    logic [49:0]          memory [QUEUE_WORDS];
    logic [ADDRESS_W-1:0] write_address, read_address;
    logic [4:0]           words_in;                    // words of the record being written
    logic [SPACE_W-1:0]   space_next;
    logic                 reserve_here, read_here;

    assign reserve_here = reserve_valid && reserve_bank == 2'(bank);
    assign read_here    = read_enable && current == 2'(bank);

    always_ff @(posedge clk)
      if (return_valid[bank]) memory[write_address] <= return_data[bank];

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        write_address <= '0;
        read_address  <= '0;
        words_in      <= '0;
      end else begin
        if (return_valid[bank]) begin
          write_address <= write_address + 1'b1;
          words_in      <= return_data[bank][LAST_BIT] ? 5'd0 : words_in + 5'd1;
        end
        if (read_here) read_address <= read_address + 1'b1;
      end

    // Lengths of the records wholly arrived, and of the reservations in issue order
    lane_fifo #(.WIDTH(5), .DEPTH(RECORDS)) whole_lengths (
      .clk, .rst_n,
      .push(return_valid[bank] && return_data[bank][LAST_BIT]), .push_data(words_in + 5'd1),
      .pop(whole_pop[bank]), .head(whole_head[bank]), .empty(whole_empty[bank])
    );

    lane_fifo #(.WIDTH(5), .DEPTH(RECORDS)) reserved_lengths (
      .clk, .rst_n,
      .push(reserve_here), .push_data(reserve_words),
      .pop(free_now[bank]), .head(reserved_head[bank]), .empty(reserved_empty[bank])
    );

    // Space not reserved
    // A record's words are freed two cycles after its last word is read, so room never rises
    // before that word shows on take_data, and the read counter and the reservation queue stay
    // out of the room flag's cycle.
    logic [4:0] freeing, freed;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        freeing <= '0;
        freed   <= '0;
      end else begin
        freeing <= free_now[bank] ? reserved_head[bank] : 5'd0;
        freed   <= freeing;
      end

    // The lane gives each bank's reserved words from a register of its own, so the adder has no
    // bank decode in front of it.
    assign space_next = space[bank] - SPACE_W'(reserve_space[bank]) + SPACE_W'(freed);

    // A lane has at most two lookups of each context outstanding at a bank, so the reservation
    // queue, one entry for each, never fills.
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n) begin
        space[bank] <= SPACE_W'(QUEUE_WORDS);
        room[bank]  <= 1'b0;
      end else begin
        space[bank] <= space_next;
        room[bank]  <= space_next >= SPACE_W'(ROOM_WORDS);
      end

    // The block RAM output is registered beside its queue before the merge, because the block
    // RAM's clock-to-output delay leaves too little of the cycle for the mux into take_data.
    always_ff @(posedge clk)
      if (read_here) read_words[bank] <= memory[read_address];

    always_ff @(posedge clk)
      held_words[bank] <= read_words[bank];

    // synthesis translate_off
    int held;

    always_ff @(posedge clk)
      if (!rst_n) held <= 0;
      else        held <= held + int'(reserve_here) - int'(free_now[bank]);

    always_ff @(posedge clk)
      if (rst_n) begin
        if (return_valid[bank] && reserved_empty[bank])
          $error("lane_returns: a word arrived for bank %0d with nothing reserved", bank);
        if (return_valid[bank] && !return_data[bank][LAST_BIT] && words_in == 5'd25)
          $error("lane_returns: a record of bank %0d is longer than 26 words", bank);
        if (reserve_here && space[bank] < SPACE_W'(reserve_words))
          $error("lane_returns: bank %0d reserved beyond its queue", bank);
        if (reserve_space[bank] != (reserve_here ? reserve_words : 5'd0))
          $error("lane_returns: bank %0d reserved space differs from the reservation", bank);
        if (reserve_here && held >= RECORDS)
          $error("lane_returns: bank %0d reserved beyond its reservation queue", bank);
        if (whole_pop[bank] && !(free_now[bank]) && whole_head[bank] > reserved_head[bank])
          $error("lane_returns: a record of bank %0d is longer than its reservation", bank);
      end
    // synthesis translate_on
  end

  // MERGE
  // A record starts only once it is whole in its queue, so its words then follow without gaps.
  always_comb begin
    choice_valid = 1'b0;
    choice       = current;
    for (int step = 1; step <= 4; step++) begin
      logic [1:0] bank;
      bank = current + 2'(step);
      if (!choice_valid && !whole_empty[bank]) begin
        choice_valid = 1'b1;
        choice       = bank;
      end
    end
  end

  assign finishing   = active && remaining == 5'd1;
  assign starting    = choice_valid && (!active || finishing);
  assign read_enable = active;

  always_comb begin
    whole_pop = '0;
    free_now  = '0;
    if (starting)  whole_pop[choice] = 1'b1;
    if (finishing) free_now[current] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active    <= 1'b0;
      current   <= '0;
      remaining <= '0;
    end else if (starting) begin
      active    <= 1'b1;
      current   <= choice;
      remaining <= whole_head[choice];
    end else if (active) begin
      active    <= !finishing;
      remaining <= remaining - 5'd1;
    end

  // OUTPUT
  logic [1:0] read_bank, held_bank;
  logic       read_valid, held_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_valid <= 1'b0;
      held_valid <= 1'b0;
      take_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      held_valid <= read_valid;
      take_valid <= held_valid;
    end

  always_ff @(posedge clk) begin
    if (read_enable) read_bank <= current;
    held_bank <= read_bank;
  end

  always_ff @(posedge clk) begin
    take_data <= held_words[held_bank];
    take_bank <= held_bank;
  end

  // IDLE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) idle <= 1'b0;
    else        idle <= &reserved_empty && !reserve_valid && !active && !read_enable && !read_valid && !held_valid;
endmodule
