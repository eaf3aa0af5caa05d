// Turns lookups into single-word ZBT reads and load entries into writes for one bank.
module sram_controller
  import seed_pkg::*;
#(
  parameter int SPACE_W = 5
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  output logic               request_ready,
  input  logic [41:0]        request_data,           // {sample, words, symbols, counts, row group}

  input  logic               write_valid,
  output logic               write_ready,
  input  logic [56:0]        write_data,
  output logic [7:0]         retired_gray,

  output logic               reply_valid,
  input  logic [SPACE_W-1:0] reply_space,
  output logic [86:0]        reply_data,             // {paired, second word, first word}

  input  logic               reset_pending,
  output logic               reset_ready,

  output logic [20:0]        address,
  output logic               select_n,
  output logic               write_n,
  output logic [35:0]        write_word,
  output logic               drive,
  input  logic [35:0]        read_word
);
  // Cycles from the access register to read_word, set by the capture path in sram_io.
  localparam int READ_LATENCY = 5;

  // LOCAL RESETS
  // Each half of the controller takes its reset from a register of its own, placed with it, so
  // that the bank's reset is not one long route to every register. Assertion stays asynchronous
  // and release is one cycle later than the input, so neither crossing is read before it.
  (* keep *) logic issue_rst_n;
  (* keep *) logic reply_rst_n;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) issue_rst_n <= 1'b0;
    else        issue_rst_n <= 1'b1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) reply_rst_n <= 1'b0;
    else        reply_rst_n <= 1'b1;

  // CURRENT LOOKUP
  logic        current_valid;
  logic [15:0] current_mask;
  logic [3:0]  current_symbols;             // symbol words still to read
  logic [3:0]  current_symbol;              // next symbol word, counted from word 16
  logic [20:0] current_base;
  logic        current_first;
  logic [4:0]  current_left;                // words still to read, so the last needs no carry chain

  function automatic logic [3:0] lowest_bit(input logic [15:0] mask);
    logic [3:0] index;
    index = '0;
    for (int i = 15; i >= 0; i--) if (mask[i]) index = 4'(i);
    return index;
  endfunction

  logic [4:0]  word_index;
  logic [15:0] mask_after;
  logic [3:0]  symbols_after;
  logic        word_last;

  always_comb begin
    if (current_mask != 0) begin
      word_index    = {1'b0, lowest_bit(current_mask)};
      mask_after    = current_mask & (current_mask - 1'b1);
      symbols_after = current_symbols;
    end else begin
      word_index    = 5'd16 + 5'(current_symbol);
      mask_after    = '0;
      symbols_after = current_symbols - 1'b1;
    end
    word_last = current_left == 5'd1;
  end

  // ISSUE RULES
  // One idle cycle separates a read from a write in either order, so that neither the SRAM nor
  // the I/O cells drive dq while the other still does.
  logic issue_valid, issue_write, issue_gap, last_write;
  logic credit_ok;
  logic read_go, write_go;
  logic waiting_valid, advance;

  assign read_go  = current_valid && credit_ok && !reset_pending && (!last_write || issue_gap);
  // A write waits for the lookups already taken from the crossing but not for one still in it, so
  // the lookup crossing's compare stays off the write crossing's pop. Lookups and load writes
  // never meet, since each runs in its own mode and a mode change waits for the other to drain.
  assign write_go = issue_rst_n && !current_valid && !waiting_valid && write_valid &&
                    !reset_pending && (last_write || issue_gap);

  assign write_ready = write_go;

  // WAITING LOOKUP
  // A lookup waits in a register between the crossing and the current lookup, so that the
  // crossing's LUT-RAM read does not reach the row address adder.
  logic [41:0] waiting_data;

  assign advance       = waiting_valid && (!current_valid || (read_go && word_last));
  assign request_ready = issue_rst_n && (!waiting_valid || advance);

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n)       waiting_valid <= 1'b0;
    else if (request_ready) waiting_valid <= request_valid;

  always_ff @(posedge clk)
    if (request_ready) waiting_data <= request_data;

  // Row r of the bank is at (r div 4) x 26, built from shifts and adds.
  logic [15:0] group;
  logic [20:0] row_base;
  assign group    = waiting_data[15:0];
  assign row_base = {1'b0, group, 4'd0} + {2'b0, group, 3'd0} + {4'b0, group, 1'b0};

  // A sample lookup reads one word, at SAMPLE_BASE plus s div 4 from bits 18:0. Its mask is set
  // to count word 0 alone, which gives the word index 0 at that address.
  logic        sample;
  logic [20:0] lookup_base;
  assign sample      = waiting_data[41];
  assign lookup_base = sample ? SAMPLE_BASE + 21'(waiting_data[18:0]) : row_base;

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) begin
      current_valid   <= 1'b0;
      current_mask    <= '0;
      current_symbols <= '0;
      current_symbol  <= '0;
      current_base    <= '0;
      current_first   <= 1'b0;
      current_left    <= '0;
    end else if (advance) begin
      // a lookup with no word to read returns no record
      current_valid   <= waiting_data[40:36] != 0;
      current_mask    <= sample ? 16'h0001 : waiting_data[31:16];
      current_symbols <= waiting_data[35:32];
      current_symbol  <= '0;
      current_base    <= lookup_base;
      current_first   <= 1'b1;
      current_left    <= waiting_data[40:36];
    end else if (read_go) begin
      current_valid   <= !word_last;
      current_mask    <= mask_after;
      current_symbols <= symbols_after;
      current_symbol  <= current_symbol + 4'(current_mask == 0);
      current_first   <= 1'b0;
      current_left    <= current_left - 1'b1;
    end

  // SELECT STAGE
  logic [20:0] select_base;
  logic [4:0]  select_offset;
  logic        select_first, select_last;
  logic [35:0] select_data;

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) begin
      issue_valid <= 1'b0;
      issue_write <= 1'b0;
      issue_gap   <= 1'b1;
      last_write  <= 1'b0;
    end else begin
      issue_valid <= read_go || write_go;
      issue_write <= write_go;
      issue_gap   <= !(read_go || write_go);
      if (read_go || write_go) last_write <= write_go;
    end

  always_ff @(posedge clk)
    if (read_go) begin
      select_base   <= current_base;
      select_offset <= word_index;
      select_first  <= current_first;
      select_last   <= word_last;
    end else if (write_go) begin
      select_base   <= write_data[56:36];
      select_offset <= '0;
      select_data   <= write_data[35:0];
    end

  // ACCESS STAGE
  // These registers feed the output registers of the I/O cells directly.
  logic        access_valid, access_write;
  logic [35:0] access_data;
  logic [6:0]  access_word;                 // {last, first, index}

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_valid <= issue_valid;
      access_write <= issue_valid && issue_write;
    end

  always_ff @(posedge clk) begin
    address     <= select_base + 21'(select_offset);
    access_data <= select_data;
    access_word <= {select_last, select_first, select_offset};
  end

  assign select_n = !access_valid;
  assign write_n  = !access_write;

  // WRITE DATA PHASE
  // The address leaves the I/O cell one cycle after the access register, and its data two
  // cycles after that; the third stage covers the cycle in which the SRAM takes the data.
  logic [3:1]  write_stage;
  logic [35:0] write_hold;

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) write_stage <= '0;
    else        write_stage <= {write_stage[2:1], access_write};

  always_ff @(posedge clk) begin
    write_hold <= access_data;
    write_word <= write_hold;
  end

  assign drive = write_stage[2];

  logic [7:0] retired;
  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) begin
      retired      <= '0;
      retired_gray <= '0;
    end else if (write_stage[3]) begin
      retired      <= retired + 1'b1;
      retired_gray <= (retired + 1'b1) ^ ((retired + 1'b1) >> 1);
    end

  always_ff @(posedge clk or negedge issue_rst_n)
    if (!issue_rst_n) reset_ready <= 1'b0;
    else        reset_ready <= reset_pending && !write_go && !(issue_valid && issue_write) &&
                               !access_write && write_stage == 0;

  // READ TAGS
  // The bank port keeps the lane, context and target of every lookup, so a read carries only
  // its place in the record.
  logic [READ_LATENCY:1] tag_valid;
  logic [6:0]            word_pipe [READ_LATENCY:1];

  always_ff @(posedge clk or negedge reply_rst_n)
    if (!reply_rst_n) tag_valid <= '0;
    else        tag_valid <= {tag_valid[READ_LATENCY-1:1], access_valid && !access_write};

  always_ff @(posedge clk) begin
    word_pipe[1] <= access_word;
    for (int stage = 2; stage <= READ_LATENCY; stage++) word_pipe[stage] <= word_pipe[stage-1];
  end

  // PAIRING
  // A word waits one cycle for a partner, so the crossing mostly carries two words per entry.
  // The partner may start the next record, since the bank port routes every word on its own.
  logic [42:0] arriving, held;
  logic        held_valid, paired;

  assign arriving = {word_pipe[READ_LATENCY], read_word};
  assign paired   = held_valid && tag_valid[READ_LATENCY];

  assign reply_valid = held_valid;
  assign reply_data  = {paired, arriving, held};

  always_ff @(posedge clk or negedge reply_rst_n)
    if (!reply_rst_n) held_valid <= 1'b0;
    else        held_valid <= tag_valid[READ_LATENCY] && !paired;

  always_ff @(posedge clk)
    if (!paired) held <= arriving;

  // CREDIT
  // Every word in flight may need a whole entry of the crossing. The check is one cycle old, so
  // it keeps one entry more than that in hand. The count starts at 2 with that margin included,
  // which keeps an adder out of the compare.
  logic [SPACE_W-1:0] in_flight_margin;     // words in flight + 2
  logic [1:0]         pushed;

  assign pushed = held_valid ? 2'(1) + 2'(paired) : 2'd0;

  always_ff @(posedge clk or negedge reply_rst_n)
    if (!reply_rst_n) begin
      in_flight_margin <= SPACE_W'(2);
      credit_ok        <= 1'b0;
    end else begin
      in_flight_margin <= in_flight_margin + SPACE_W'(read_go) - SPACE_W'(pushed);
      credit_ok        <= in_flight_margin <= reply_space;
    end
endmodule
