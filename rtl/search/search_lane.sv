// Search lane: sixteen seed contexts stepped through backward search by one shared step engine.
module search_lane
  import seed_pkg::*;
#(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0,                               // every lane is alike, the number only names it
  /* verilator lint_on UNUSEDPARAM */
  parameter int LOOKUP_CREDITS = 8                      // DEPTH of each lookup link
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // SEED DISPATCH
  input  logic                        seed_valid,
  output logic                        seed_ready,
  input  logic [63:0]                 seed_forward,
  input  logic [63:0]                 seed_reverse,
  input  logic [5:0]                  seed_length,
  input  logic [3:0]                  seed_budget,
  input  logic                        seed_mismatch,
  input  logic                        seed_locate,
  input  logic [10:0]                 seed_slot,
  input  logic [5:0]                  seed_tag,
  input  logic [7:0]                  seed_index,
  input  logic [7:0]                  seed_read,
  input  logic [15:0][23:0]           c2,
  input  logic [3:0][23:0]            c1,

  // PREFIX TABLE
  output logic                        prefix_valid,
  input  logic                        prefix_ready,
  output logic [13:0]                 prefix_index,
  output logic [4:0]                  prefix_id,
  input  logic                        prefix_rvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]                  prefix_rid,       // bit 4 of this lane's ids is zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [23:0]                 prefix_lo,
  input  logic [23:0]                 prefix_hi,

  // LOOKUPS, one link per bank
  output logic [3:0]                  lookup_valid,     // at most one bit high, bit b sends on bank b's link
  output logic [42:0]                 lookup_data,      // bit 42 marks a sample lookup
  input  logic [3:0]                  lookup_credit,    // credit_return of bank b's link

  // RETURNS, one pipe per bank
  input  logic [3:0]                  return_valid,
  input  logic [3:0][49:0]            return_data,

  // RECORDS
  output logic                        rec_valid,
  input  logic                        rec_ready,
  output logic [10:0]                 rec_slot,
  output logic [71:0]                 rec_data,
  output logic [5:0]                  rec_tag,
  output logic                        rec_done,

  output logic                        idle,
  output logic                        seed_done,
  output logic                        seed_aborted,
  output logic                        seed_index_error
);

  localparam int CTX = CONTEXTS;

  typedef enum logic [2:0] {
    PHASE_EXACT, PHASE_A_EXACT, PHASE_A_BRANCH, PHASE_A_CHILD,
    PHASE_B_EXACT, PHASE_B_BRANCH, PHASE_B_CHILD, PHASE_WALK
  } phase_t;

  // Bit 0 marks a single-base step, bit 1 a branching step.
  localparam logic [1:0] EXACT_PAIR    = 2'd0;
  localparam logic [1:0] EXACT_SINGLE  = 2'd1;
  localparam logic [1:0] BRANCH_PAIR   = 2'd2;
  localparam logic [1:0] BRANCH_SINGLE = 2'd3;

  // Lookup kinds of a walk, held in the kind field
  localparam logic [1:0] WALK_FIRST  = 2'd0;
  localparam logic [1:0] WALK_STEP   = 2'd1;
  localparam logic [1:0] WALK_MARK   = 2'd2;
  localparam logic [1:0] WALK_SAMPLE = 2'd3;

  localparam logic [1:0] CASE_EXACT = 2'd0;
  localparam logic [1:0] CASE_A     = 2'd1;
  localparam logic [1:0] CASE_B     = 2'd2;

  // A walking context keeps its walk in the same fields: lo holds the suffix array index (the
  // sample number before a sample lookup), hi the low bound of the interval being walked, kind the
  // walk's lookup, children its steps, sub_base the base of its next step, sub_position the
  // occurrence within the interval, popped the position's rank in the seed and position the
  // variant.
  typedef struct packed {
    phase_t      phase;
    logic [6:0]  position;      // next step position, two's complement
    logic [23:0] lo;
    logic [23:0] hi;
    logic        empty;
    logic [6:0]  found;         // variants found so far
    logic [3:0]  occurrences;   // of the variants found, saturating, and the positions of a located seed
    logic [5:0]  children;      // children pushed in this case
    logic [5:0]  popped;
    logic [4:0]  sub_position;  // substitution of the current child, pattern coordinates
    logic [1:0]  sub_base;
    logic [1:0]  kind;          // kind of the step in flight
    logic [1:0]  step_first;    // pattern bases of the step in flight
    logic [1:0]  step_last;
  } search_t;

  typedef struct packed {
    logic [17:0] row_low;
    logic [17:0] row_high;
    logic [3:0]  symbols_low;
    logic [3:0]  symbols_high;
    logic [15:0] counts;
    logic        shared;        // one lookup serves both bounds
    logic        walk;          // a walk lookup, on the low bound's target
    logic        sample;
  } lookup_plan_t;

  // A walk's record carries its offset fields in the candidates, which single-base steps leave
  // unused.
  typedef struct packed {
    logic [5:0]      offset_low;
    logic [5:0]      offset_high;
    logic            single;
    logic            walk;
    logic [6:0][3:0] candidates;
  } rank_plan_t;

  typedef struct packed {
    logic [2:0] code_slot;      // offset mod 7
    logic [2:0] mark_group;     // offset div 12
    logic [3:0] mark_slot;      // offset mod 12
  } walk_fields_t;

  typedef struct packed {
    logic [23:0] lo;
    logic [23:0] hi;
    logic [6:0]  position;
    logic [4:0]  sub_position;
    logic [1:0]  sub_base;
  } child_t;

  typedef struct packed {
    logic [10:0] slot;
    logic [71:0] data;
    logic [5:0]  tag;
    logic        done;
  } record_t;

  // HELPERS
  function automatic logic [3:0] symbol_words(input logic [5:0] offset);
    symbol_words = '0;
    for (int k = 0; k < 10; k++)
      if (offset > 6'(7 * k)) symbol_words = 4'(k + 1);
  endfunction

  // Symbol word, code slot, mark group and mark slot of an offset
  function automatic logic [13:0] offset_fields(input logic [5:0] offset);
    offset_fields = '0;
    for (int value = 0; value < 64; value++)
      if (offset == 6'(value))
        offset_fields = {4'(value / CODES_PER_WORD), 3'(value % CODES_PER_WORD), 3'(value / 12), 4'(value % 12)};
  endfunction

  // Other bases in descending order
  function automatic logic [1:0] substitute(input logic [1:0] i, input logic [1:0] base);
    logic [1:0] value;
    value = 2'd3 - i;
    substitute = value <= base ? value - 2'd1 : value;
  endfunction

  // Phases of case B
  function automatic logic in_case_b(input phase_t phase);
    in_case_b = phase == PHASE_B_EXACT || phase == PHASE_B_BRANCH || phase == PHASE_B_CHILD;
  endfunction

  // Lowest set flag
  // A priority chain rather than the carry trick, which put a 16-bit carry chain into the free
  // context's choice.
  function automatic logic [3:0] lowest(input logic [CTX-1:0] flags);
    lowest = '0;
    for (int c = CTX - 1; c >= 0; c--)
      if (flags[c]) lowest = 4'(c);
  endfunction

  logic running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) running <= 1'b0;
    else        running <= 1'b1;

  // CONTEXT FLAGS
  logic [CTX-1:0]      busy, aborted, finished, abort_pending, prefix_wanted, generation;
  logic [CTX-1:0]      abort_ready;
  logic [CTX-1:0][1:0] prefix_case;
  logic [CTX-1:0][1:0] records_due;     // ranks still to come for the step
  logic [CTX-1:0][1:0] records_owed;    // records of lookups planned and not yet taken whole

  // SEED STORE
  typedef struct packed {
    logic [63:0] forward;
    logic [63:0] reverse;
    logic [5:0]  length;
    logic [3:0]  budget;
    logic        mismatch;
    logic        locate;
    logic [10:0] slot;
    logic [5:0]  tag;
    logic [7:0]  index;
    logic [7:0]  read;
  } seed_t;

  (* ram_style = "block" *)
  seed_t       seed_store [CTX];
  seed_t       seed_out;
  logic [13:0] prefix_forward [CTX];
  logic [13:0] prefix_reverse [CTX];

  logic           admit, free_any;
  logic [3:0]     admit_context;
  logic [CTX-1:0] busy_clear, free_next;

  // The free context is chosen a cycle ahead, from the contexts that will be free after this edge.
  always_comb begin
    free_next = ~busy | busy_clear;
    if (admit) free_next[admit_context] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      free_any      <= 1'b0;
      admit_context <= '0;
    end else begin
      free_any      <= |free_next;
      admit_context <= lowest(free_next);
    end

  // A seed from the cutter lands in a hold register and enters a context from there, so the
  // cutter's dispatch reaches only that register and not the context choice or the seed store.
  seed_t seed_hold;
  logic  hold_valid, seed_capture;

  assign seed_ready   = running && (!hold_valid || free_any);
  assign seed_capture = seed_valid && seed_ready;
  assign admit        = hold_valid && free_any;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) hold_valid <= 1'b0;
    else        hold_valid <= seed_capture || (hold_valid && !admit);

  seed_t seed_in;

  always_comb begin
    seed_in.forward  = seed_forward;
    seed_in.reverse  = seed_reverse;
    seed_in.length   = seed_length;
    seed_in.budget   = seed_budget;
    seed_in.mismatch = seed_mismatch;
    seed_in.locate   = seed_locate;
    seed_in.slot     = seed_slot;
    seed_in.tag      = seed_tag;
    seed_in.index    = seed_index;
    seed_in.read     = seed_read;
  end

  always_ff @(posedge clk)
    if (seed_capture) seed_hold <= seed_in;

  always_ff @(posedge clk)
    if (admit) begin
      seed_store[admit_context] <= seed_hold;
      // The last seven bases of a pattern are the complement of the first seven of the other
      // strand, read in the other order, so no shifter by the seed length is needed.
      prefix_forward[admit_context] <= ~seed_hold.reverse[13:0];
      prefix_reverse[admit_context] <= ~seed_hold.forward[13:0];
    end

  // PREFIX REQUESTS
  logic           prefix_load, prefix_choice_valid;
  logic [3:0]     prefix_context;
  logic [CTX-1:0] prefix_remaining;

  logic        prefix_spare_valid, prefix_free;
  logic [13:0] prefix_spare_index, prefix_next_index;
  logic [3:0]  prefix_spare_context;

  assign prefix_load = prefix_choice_valid && !prefix_spare_valid;

  always_comb begin
    prefix_remaining = prefix_wanted;
    if (prefix_load) prefix_remaining[prefix_context] = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prefix_choice_valid <= 1'b0;
      prefix_context      <= '0;
    end else begin
      prefix_choice_valid <= running && |prefix_remaining;
      prefix_context      <= lowest(prefix_remaining);
    end

  // Skid stage, so prefix_ready from the shared table only steers these registers.
  assign prefix_free       = !prefix_valid || prefix_ready;
  assign prefix_next_index = prefix_case[prefix_context] == CASE_B ? prefix_reverse[prefix_context]
                                                                    : prefix_forward[prefix_context];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      prefix_valid       <= 1'b0;
      prefix_spare_valid <= 1'b0;
    end else begin
      if (prefix_free) prefix_valid <= prefix_spare_valid || prefix_load;
      if (prefix_free) prefix_spare_valid <= 1'b0;
      else if (prefix_load) prefix_spare_valid <= 1'b1;
    end

  always_ff @(posedge clk)
    if (prefix_load && !prefix_free) begin
      prefix_spare_index   <= prefix_next_index;
      prefix_spare_context <= prefix_context;
    end

  always_ff @(posedge clk)
    if (prefix_free) begin
      prefix_index <= prefix_spare_valid ? prefix_spare_index : prefix_next_index;
      prefix_id    <= {1'b0, prefix_spare_valid ? prefix_spare_context : prefix_context};
    end

  // PREFIX RESPONSES
  logic [47:0] prefix_result [CTX];
  logic        prefix_done_pop, prefix_done_empty;
  logic [3:0]  prefix_done_context;

  always_ff @(posedge clk)
    if (prefix_rvalid) prefix_result[prefix_rid[3:0]] <= {prefix_hi, prefix_lo};

  lane_fifo #(.WIDTH(4), .DEPTH(CTX)) prefix_done_fifo (
    .clk, .rst_n,
    .push(prefix_rvalid), .push_data(prefix_rid[3:0]),
    .pop(prefix_done_pop), .head(prefix_done_context), .empty(prefix_done_empty)
  );

  // LOOKUP QUEUES
  // The step engine's lookups wait in a queue per bank. An entry is {context, bound, record words},
  // so the pick never reads a plan store. A bank's queue holds at most two entries of each context.
  logic                 queue_push;
  logic [1:0]           queue_push_bank;
  logic [9:0]           queue_push_entry;
  logic [3:0]           queue_pop, queue_empty;
  logic [3:0][9:0]      queue_head;

  for (genvar bank = 0; bank < BANKS; bank++) begin : queues
    lane_fifo #(.WIDTH(10), .DEPTH(2 * CTX)) queue (
      .clk, .rst_n,
      .push(queue_push && queue_push_bank == 2'(bank)), .push_data(queue_push_entry),
      .pop(queue_pop[bank]), .head(queue_head[bank]), .empty(queue_empty[bank])
    );
  end

  // LOOKUP CREDITS
  // The lane's count falls at the pick, two cycles before the send, so it never exceeds the
  // link's own count.
  localparam int CREDIT_W = $clog2(LOOKUP_CREDITS + 1);

  logic [3:0][CREDIT_W-1:0] credits;
  logic [3:0]               credit_held;     // the count after the last edge is nonzero
  logic [3:0]               bank_pop;

  // The flag is decided from the old count, so the pop reaches it through one gate and not
  // through the adder.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      credits     <= {BANKS{CREDIT_W'(LOOKUP_CREDITS)}};
      credit_held <= '0;
    end else
      for (int bank = 0; bank < BANKS; bank++) begin
        credits[bank]     <= credits[bank] - CREDIT_W'(bank_pop[bank]) + CREDIT_W'(lookup_credit[bank]);
        credit_held[bank] <= running && (lookup_credit[bank] || credits[bank] > CREDIT_W'(1)
                                         || (credits[bank] == CREDIT_W'(1) && !bank_pop[bank]));
      end

  // LOOKUP PICK
  // The pick sees only registers: queue empty flags, credit flags, the return queues' room flags
  // and its own round robin. The plan store is read a cycle later for the chosen entry.
  logic [3:0] returns_room;
  logic [3:0] issue_candidates;
  logic [1:0] issue_bank, last_bank;
  logic       issue_any;

  assign issue_candidates = ~queue_empty & credit_held & returns_room;

  always_comb begin
    issue_any  = 1'b0;
    issue_bank = last_bank;
    for (int step = 1; step <= BANKS; step++) begin
      logic [1:0] bank;
      bank = last_bank + 2'(step);
      if (!issue_any && issue_candidates[bank]) begin
        issue_any  = 1'b1;
        issue_bank = bank;
      end
    end
  end

  always_comb begin
    bank_pop = '0;
    if (issue_any) bank_pop[issue_bank] = 1'b1;
  end

  assign queue_pop = bank_pop;

  logic            pick_valid, pick_slot;
  logic [1:0]      pick_bank;
  logic [3:0][4:0] pick_space;       // the picked record's words at its bank, zero elsewhere
  logic [3:0]      pick_context;
  logic [4:0]      pick_words;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_valid <= 1'b0;
      last_bank  <= '0;
    end else begin
      pick_valid <= issue_any;
      if (issue_any) last_bank <= issue_bank;
    end

  // Each bank's reserved words come from a register of its own, so the return queue's space adder
  // has no bank decode in front of it.
  for (genvar bank = 0; bank < BANKS; bank++) begin : spaces
    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)             pick_space[bank] <= '0;
      else if (bank_pop[bank]) pick_space[bank] <= queue_head[bank][4:0];
      else                    pick_space[bank] <= '0;
  end

  always_ff @(posedge clk)
    {pick_context, pick_slot, pick_words} <= queue_head[issue_bank];
  assign pick_bank = last_bank;

  // LOOKUP OUTPUT
  // Every picked lookup is sent, aborted context or not, so each one is answered and counted.
  lookup_plan_t lookup_plan [CTX];
  lookup_plan_t pick_plan;
  logic [15:0]  pick_group;
  logic [1:0]   pick_target;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         lookup_walk;         // the lookup on the link is a walk's, for the testbench
  /* verilator lint_on UNUSEDSIGNAL */

  assign pick_plan   = lookup_plan[pick_context];
  assign pick_group  = pick_slot ? pick_plan.row_high[17:2] : pick_plan.row_low[17:2];
  assign pick_target = pick_slot ? 2'b10 : pick_plan.shared ? 2'b11 : 2'b01;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) lookup_valid <= '0;
    else        lookup_valid <= pick_valid ? 4'b0001 << pick_bank : 4'b0000;

  always_ff @(posedge clk) begin
    lookup_data <= {pick_plan.sample, pick_target, pick_context,
                    pick_slot ? pick_plan.symbols_high : pick_plan.symbols_low,
                    pick_plan.counts,
                    pick_group};
    lookup_walk <= pick_plan.walk;
  end

  // RETURN QUEUES
  logic        merged_valid, returns_idle;
  logic [49:0] merged_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  merged_bank;            // the record carries its own context and target
  /* verilator lint_on UNUSEDSIGNAL */

  // A first walk step at offset 63 reads 26 words, so room covers two such records.
  lane_returns #(.ROOM_WORDS(52)) returns (
    .clk, .rst_n,
    .return_valid, .return_data,
    .reserve_valid(pick_valid), .reserve_bank(pick_bank), .reserve_words(pick_words), .reserve_space(pick_space),
    .room(returns_room),
    .take_valid(merged_valid), .take_data(merged_data), .take_bank(merged_bank),
    .idle(returns_idle)
  );

  // RETURN INTAKE
  // Records come whole and back to back. A record is dropped from its first aborted word on, and
  // every word of a context already aborted is dropped, so the rank units never count them.
  rank_plan_t  rank_plan [CTX];
  logic        take_valid, take_first, take_last, take_aborted, take_walk;
  logic [35:0] take_word;
  logic [4:0]  take_index;
  logic [3:0]  take_context;
  logic [1:0]  take_target;
  logic        take_drop, record_drop;
  logic        inflight_push;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) take_valid <= 1'b0;
    else        take_valid <= merged_valid;

  always_ff @(posedge clk) begin
    take_word    <= merged_data[35:0];
    take_target  <= merged_data[37:36];
    take_context <= merged_data[41:38];
    take_index   <= merged_data[46:42];
    take_first   <= merged_data[47];
    take_last    <= merged_data[48];
    take_aborted <= merged_data[49];
  end

  // The merged word comes straight from block RAM, so the context's flag is read only after the
  // word is registered.
  rank_plan_t   take_plan;
  walk_fields_t take_fields;

  assign take_plan     = rank_plan[take_context];
  assign take_fields   = walk_fields_t'(take_plan.candidates);
  assign take_walk     = take_plan.walk;
  assign take_drop     = take_aborted || aborted[take_context] || (!take_first && record_drop);
  assign inflight_push = take_valid && take_last && !take_drop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) record_drop <= 1'b0;
    else if (take_valid) record_drop <= take_drop;

  // RANK FEED
  // Each rank unit gets its own copy of the word, loaded only with its own words. Shared copies let
  // synthesis merge the two units' decode, and the merged logic spans both units in placement.
  logic        feed_low, feed_high;
  logic        low_first, low_last, high_first, high_last;
  logic [35:0] low_word, high_word;
  logic [4:0]  low_index, high_index;
  logic [5:0]  low_offset, high_offset;
  logic        low_single, high_single;
  logic [6:0][3:0] low_candidates, high_candidates;
  logic [2:0]  low_code_slot, low_mark_group;
  logic [3:0]  low_mark_slot;
  logic [11:0] low_mark_mask;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      feed_low  <= 1'b0;
      feed_high <= 1'b0;
    end else begin
      feed_low  <= take_valid && take_target[0] && !take_drop;
      feed_high <= take_valid && take_target[1] && !take_drop;
    end

  always_ff @(posedge clk) begin
    if (take_valid && take_target[0]) begin
      low_word  <= take_word;
      low_index <= take_index;
      low_first <= take_first;
      low_last  <= take_last;
      low_offset     <= take_plan.offset_low;
      low_single     <= take_plan.single;
      low_candidates <= take_plan.candidates;
      low_code_slot  <= take_fields.code_slot;
      low_mark_group <= take_fields.mark_group;
      low_mark_slot  <= take_fields.mark_slot;
      for (int k = 0; k < 12; k++) low_mark_mask[k] <= 4'(k) < take_fields.mark_slot;
    end
    if (take_valid && take_target[1]) begin
      high_word  <= take_word;
      high_index <= take_index;
      high_first <= take_first;
      high_last  <= take_last;
      high_offset     <= take_plan.offset_high;
      high_single     <= take_plan.single;
      high_candidates <= take_plan.candidates;
    end
  end

  logic             rank_valid_low, rank_valid_high;
  logic [6:0][23:0] rank_low, rank_high;
  logic [23:0]      low_sample_rank;
  logic [5:0]       low_offset_code;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]      high_sample_rank;
  logic [5:0]       high_offset_code;
  /* verilator lint_on UNUSEDSIGNAL */

  // Walk records go to the low unit only.
  rank_unit #(.WALK(1)) low_rank (
    .clk, .rst_n,
    .word_valid(feed_low), .word(low_word), .word_index(low_index),
    .word_first(low_first), .word_last(low_last),
    .offset(low_offset), .single(low_single), .pair_candidates(low_candidates),
    .code_slot(low_code_slot), .mark_group(low_mark_group), .mark_slot(low_mark_slot), .mark_mask(low_mark_mask),
    .rank_valid(rank_valid_low), .rank(rank_low), .sample_rank(low_sample_rank), .offset_code(low_offset_code)
  );

  rank_unit #(.WALK(0)) high_rank (
    .clk, .rst_n,
    .word_valid(feed_high), .word(high_word), .word_index(high_index),
    .word_first(high_first), .word_last(high_last),
    .offset(high_offset), .single(high_single), .pair_candidates(high_candidates),
    .code_slot('0), .mark_group('0), .mark_slot('0), .mark_mask('0),
    .rank_valid(rank_valid_high), .rank(rank_high), .sample_rank(high_sample_rank), .offset_code(high_offset_code)
  );

  // RANK RESULTS
  logic [6:0][23:0] rank_low_store  [CTX];
  logic [6:0][23:0] rank_high_store [CTX];
  logic             inflight_empty, result_pulse, result_live, step_done_push;
  logic [5:0]       inflight_head;
  logic             result_low, result_high, result_generation, result_walk;
  logic [3:0]       result_context;
  logic [6:0][23:0] result_rank_low, result_rank_high;
  logic [23:0]      result_sample_rank;
  logic [5:0]       result_offset_code;

  lane_fifo #(.WIDTH(6), .DEPTH(2 * CTX)) inflight_fifo (
    .clk, .rst_n,
    .push(inflight_push), .push_data({take_walk, take_context, generation[take_context]}),
    .pop(result_pulse), .head(inflight_head), .empty(inflight_empty)
  );

  // The ranks are valid only in the cycle of their pulse, so they are captured before the context
  // is looked at.
  assign result_pulse = rank_valid_low || rank_valid_high;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      result_low  <= 1'b0;
      result_high <= 1'b0;
    end else begin
      result_low  <= rank_valid_low;
      result_high <= rank_valid_high;
    end

  always_ff @(posedge clk) begin
    result_walk       <= inflight_head[5];
    result_context    <= inflight_head[4:1];
    result_generation <= inflight_head[0];
    if (rank_valid_low) begin
      result_rank_low    <= rank_low;
      result_sample_rank <= low_sample_rank;
      result_offset_code <= low_offset_code;
    end
    if (rank_valid_high) result_rank_high <= rank_high;
  end

  assign result_live = (result_low || result_high) && busy[result_context] && !aborted[result_context]
                       && generation[result_context] == result_generation;

  // The step's last result joins the queue a cycle later, off the context flag reads.
  logic [3:0] step_done_context_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) step_done_push <= 1'b0;
    else        step_done_push <= result_live && records_due[result_context] == 2'd1;

  always_ff @(posedge clk)
    step_done_context_in <= result_context;

  // A walk record counts one base only, so candidate 6 is free for R and the top bits of
  // candidate 5, which holds at most 30 marks, for the mark and code at the offset.
  logic [6:0][23:0] result_store_low;

  always_comb begin
    result_store_low = result_rank_low;
    if (result_walk) begin
      result_store_low[6]        = result_sample_rank;
      result_store_low[5][23:18] = result_offset_code;
    end
  end

  // Ranks of a dropped result are stored as well. Such a result always precedes the first result
  // of the next seed in its context, which then overwrites it.
  always_ff @(posedge clk) begin
    if (result_low)  rank_low_store[result_context]  <= result_store_low;
    if (result_high) rank_high_store[result_context] <= result_rank_high;
  end

  logic       step_done_pop, step_done_empty;
  logic [3:0] step_done_context;

  lane_fifo #(.WIDTH(4), .DEPTH(CTX)) step_done_fifo (
    .clk, .rst_n,
    .push(step_done_push), .push_data(step_done_context_in),
    .pop(step_done_pop), .head(step_done_context), .empty(step_done_empty)
  );

  // RECORD OUTPUT
  logic    record_push, record_full, record_empty;
  record_t record_in;

  assign record_full  = rec_valid;
  assign record_empty = !rec_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rec_valid <= 1'b0;
    else if (record_push) rec_valid <= 1'b1;
    else if (rec_ready) rec_valid <= 1'b0;

  always_ff @(posedge clk)
    if (record_push) {rec_slot, rec_data, rec_tag, rec_done} <= record_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seed_done        <= 1'b0;
      seed_aborted     <= 1'b0;
      seed_index_error <= 1'b0;
    end else begin
      seed_done        <= rec_valid && rec_ready && rec_done;
      seed_aborted     <= rec_valid && rec_ready && rec_done && rec_data[66:64] == STATUS_ABORTED;
      seed_index_error <= rec_valid && rec_ready && rec_done && rec_data[66:64] == STATUS_INDEX_ERROR;
    end

  // STEP ENGINE
  typedef enum logic [4:0] {
    ENGINE_IDLE, ENGINE_LOAD, ENGINE_PREFIX, ENGINE_EMPTY, ENGINE_EVALUATE, ENGINE_ADVANCE,
    ENGINE_POP, ENGINE_POP_DATA, ENGINE_VARIANT, ENGINE_FINISH, ENGINE_ISSUE, ENGINE_PLAN,
    ENGINE_SECOND, ENGINE_ABORT, ENGINE_SETTLE, ENGINE_FETCH,
    ENGINE_WALK_SETUP, ENGINE_WALK_READ, ENGINE_WALK_HOLD, ENGINE_WALK_VARIANT, ENGINE_WALK_START,
    ENGINE_WALK_NEXT,
    ENGINE_POSITION_READ, ENGINE_POSITION_TAKE, ENGINE_POSITION_WRITE
  } engine_t;

  typedef enum logic [1:0] {SOURCE_ABORT, SOURCE_PREFIX, SOURCE_STEP} source_t;
  typedef enum logic [2:0] {FINISH_EXACT, FINISH_NONE, FINISH_CASES, FINISH_LOCATED, FINISH_INDEX} finish_t;

  search_t     search_store [CTX];
  engine_t     engine;
  source_t     source;
  finish_t     finish;
  logic [3:0]  context_id;
  search_t     work;
  logic [63:0] pattern;
  logic [5:0]  work_length, work_half, work_upper;
  logic [3:0]  work_budget;
  logic        work_mismatch, work_locate;
  logic [10:0] work_slot;
  logic [5:0]  work_tag;
  logic [7:0]  work_index, work_read;
  logic [1:0]  work_case;
  logic [47:0] work_prefix;
  search_t     stored;
  logic [6:0][23:0] stored_rank_low, stored_rank_high;

  // The seed store is block RAM and is read in the fetch cycle before the load.
  always_ff @(posedge clk)
    seed_out <= seed_store[context_id];

  assign stored           = search_store[context_id];
  assign stored_rank_low  = rank_low_store[context_id];
  assign stored_rank_high = rank_high_store[context_id];

  logic        engine_request, engine_finish, engine_abort_done, engine_issue, engine_writeback;
  logic [1:0]  engine_request_case;
  logic        event_request, event_finish, event_issue, event_writeback;
  logic [1:0]  event_request_case;
  logic [3:0]  event_context;

  assign abort_ready     = abort_pending;
  assign prefix_done_pop = engine == ENGINE_IDLE && !(|abort_ready) && !prefix_done_empty;
  assign step_done_pop   = engine == ENGINE_IDLE && !(|abort_ready) && prefix_done_empty && !step_done_empty;

  // Pattern and step geometry
  logic        case_b;
  logic [5:0]  region_start;
  logic        exact_like;

  assign case_b  = in_case_b(work.phase);
  assign exact_like = work.phase != PHASE_A_BRANCH && work.phase != PHASE_B_BRANCH;

  always_comb
    case (work.phase)
      PHASE_A_EXACT: region_start = work_half;
      PHASE_B_EXACT: region_start = work_upper;
      default:       region_start = '0;
    endcase

  // Locate
  logic        locate_now, walking, located_mismatch;
  logic [3:0]  span;                     // hi - lo of the work interval, saturating, two cycles late
  logic [23:0] width;
  logic [4:0]  variant_position;
  logic [1:0]  variant_base;
  logic [3:0]  position_index;
  logic [1:0]  position_fill;
  logic [2:0]  position_records;
  logic [71:0] position_record;
  logic [31:0] position_entry;

  // Every change of the interval passes through two cycles (settle or empty, then advance) before
  // a finish or a variant reads the span, so the subtraction and the saturation have a cycle each.
  always_ff @(posedge clk) begin
    width <= work.hi - work.lo;
    span  <= width[23:4] != '0 ? 4'd15 : width[3:0];
  end

  assign variant_position = case_b ? 5'(work_length - 6'd1) - work.sub_position : work.sub_position;
  assign variant_base     = case_b ? ~work.sub_base : work.sub_base;

  // Every variant is found by the time the finish is decided. The first eight are kept, and a
  // seed with more has more than eight occurrences.
  assign locate_now = work_locate && (finish == FINISH_EXACT ? span <= 4'd8
                                      : finish == FINISH_CASES && work.found != '0 && work.occurrences <= 4'd8);

  // An exact seed has no variant, and its interval is walked as entry 0 of the variant store.
  assign walking          = work.phase == PHASE_WALK;
  assign located_mismatch = work.found != '0;

  // WALK JUDGEMENT
  // A walk record is judged from the mark and code at its offset, stored with its ranks, and the
  // search's bound update then forms the next index, the sample number or the position.
  logic [5:0] walk_code;
  logic       walk_marked, walk_code_error, walk_error, walk_add, walk_small;
  logic [1:0] walk_base;                // base whose rank the step takes
  logic [2:0] walk_slot;                // rank that the adder takes
  logic [6:0] walk_marks;

  // The mark and code are registered as the context is loaded, so the judgement starts from
  // registers and not from the rank store's read.
  always_ff @(posedge clk)
    if (engine == ENGINE_LOAD) walk_code <= stored_rank_low[5][23:18];

  assign walk_marked     = walk_code[5];
  assign walk_code_error = walk_code[4] && walk_code[3:2] != 2'd0;
  assign walk_base       = work.kind == WALK_FIRST ? walk_code[1:0] : work.sub_base;
  assign walk_marks      = 7'(stored_rank_low[4][5:0]) + 7'(stored_rank_low[5][4:0]);

  always_comb begin
    walk_error = 1'b0;
    walk_add   = 1'b1;
    walk_small = 1'b1;
    walk_slot  = 3'd6;
    case (work.kind)
      WALK_SAMPLE: walk_slot = 3'd0;
      WALK_MARK:   walk_error = !walk_marked;
      default:
        if (walk_marked) walk_add = work.kind == WALK_FIRST;
        else begin
          walk_error = walk_code_error || (work.kind == WALK_STEP && work.children[3:0] == 4'd15);
          walk_small = 1'b0;
          walk_slot  = {1'b0, walk_base};
        end
    endcase
    if (walk_error) walk_add = 1'b0;
  end

  always_ff @(posedge clk)
    case (engine)
      ENGINE_LOAD: begin
        position_index   <= '0;
        position_fill    <= '0;
        position_records <= '0;
      end
      ENGINE_POSITION_TAKE: begin
        position_record <= located_mismatch ? {8'd0, position_entry, position_record[63:32]}
                                            : {position_entry[23:0], position_record[71:24]};
        position_index  <= position_index + 4'd1;
        position_fill   <= position_fill == (located_mismatch ? 2'd1 : 2'd2) ? 2'd0 : position_fill + 2'd1;
      end
      ENGINE_POSITION_WRITE: if (!record_full) position_records <= position_records + 3'd1;
      default: ;
    endcase

  // SEARCH STEP
  logic [1:0] base_last, base_first;
  assign base_last  = pattern[2 * work.position[4:0] +: 2];
  assign base_first = pattern[2 * (work.position[4:0] - 5'd1) +: 2];

  // The advance decision reads these a cycle late, so every change of the position or the phase
  // passes through a settle cycle before it.
  logic       before_start, at_start, at_zero;
  logic [1:0] next_first, next_last;

  always_ff @(posedge clk) begin
    before_start <= $signed(work.position) < $signed({1'b0, region_start});
    at_start     <= work.position[5:0] == region_start;
    at_zero      <= work.position == '0;
    next_first   <= base_first;
    next_last    <= base_last;
  end

  // Candidate evaluation
  logic [2:0]  evaluate_count, evaluate_total;
  logic        item_true;
  logic [2:0]  item_slot;
  logic [3:0]  item_code;
  logic [4:0]  item_position;
  logic [1:0]  item_base;
  logic        select_valid, select_true, select_single, select_small;
  logic [6:0]  select_small_value;
  logic [2:0]  select_slot;
  logic [3:0]  select_code;
  logic [4:0]  select_position;
  logic [1:0]  select_base;
  logic        stage0_valid, stage0_true, stage1_valid, stage1_true;
  logic [23:0] stage0_offset, stage0_low, stage0_high, stage1_lo, stage1_hi;
  logic [4:0]  stage0_position, stage1_position;
  logic [1:0]  stage0_base, stage1_base;
  logic [6:0]  next_position;
  logic        stage1_nonempty;

  assign evaluate_total = walking ? 3'(walk_add)
                          : work.kind == BRANCH_PAIR ? 3'd7 : work.kind == BRANCH_SINGLE ? 3'd4 : 3'd1;
  assign next_position  = work.position - (work.kind[0] ? 7'd1 : 7'd2);

  always_comb begin
    item_true     = 1'b0;
    item_slot     = evaluate_count;
    item_code     = {work.step_first, work.step_last};
    item_position = work.position[4:0];
    item_base     = work.step_last;
    case (work.kind)
      EXACT_PAIR: begin
        item_true = 1'b1;
        item_slot = 3'd0;
      end
      EXACT_SINGLE: begin
        item_true = 1'b1;
        item_slot = {1'b0, work.step_last};
      end
      BRANCH_PAIR:
        if (evaluate_count == 3'd0) item_true = 1'b1;
        else if (evaluate_count < 3'd4) begin
          item_base = substitute(2'(evaluate_count - 3'd1), work.step_last);
          item_code = {work.step_first, item_base};
        end else begin
          item_base     = substitute(2'(evaluate_count - 3'd4), work.step_first);
          item_code     = {item_base, work.step_last};
          item_position = work.position[4:0] - 5'd1;
        end
      default: begin
        item_base = 2'd3 - evaluate_count[1:0];
        item_slot = {1'b0, item_base};
        item_true = item_base == work.step_last;
      end
    endcase
    if (walking) begin
      item_true = 1'b1;
      item_slot = walk_slot;
      item_base = walk_base;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      select_valid <= 1'b0;
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
    end else begin
      select_valid <= engine == ENGINE_EVALUATE && evaluate_count < evaluate_total;
      stage0_valid <= select_valid;
      stage1_valid <= stage0_valid;
    end

  always_ff @(posedge clk) begin
    select_true     <= item_true;
    select_single   <= walking || work.kind[0];
    select_small    <= walking && walk_small;
    select_small_value <= work.kind == WALK_SAMPLE ? 7'(work.children[3:0]) : walk_marks;
    select_slot     <= item_slot;
    select_code     <= item_code;
    select_position <= item_position;
    select_base     <= item_base;
    stage0_true     <= select_true;
    stage0_offset   <= select_small ? 24'(select_small_value) : select_single ? c1[select_base] : c2[select_code];
    stage0_low      <= stored_rank_low[select_slot];
    stage0_high     <= stored_rank_high[select_slot];
    stage0_position <= select_position;
    stage0_base     <= select_base;
    stage1_true     <= stage0_true;
    stage1_lo       <= stage0_offset + stage0_low;
    stage1_hi       <= stage0_offset + stage0_high;
    stage1_position <= stage0_position;
    stage1_base     <= stage0_base;
  end

  assign stage1_nonempty = stage1_lo < stage1_hi;

  logic [2:0]  following;
  logic [10:0] variant_slot;
  logic        variant_sent;

  // Child store
  child_t     child_store [CTX * 64];
  child_t     child_out, child_held;
  logic       child_write;
  logic [9:0] child_read_address;

  assign child_write = stage1_valid && !stage1_true && stage1_nonempty;

  child_t child_in;

  always_comb begin
    child_in.lo           = stage1_lo;
    child_in.hi           = stage1_hi;
    child_in.position     = next_position;
    child_in.sub_position = stage1_position;
    child_in.sub_base     = stage1_base;
  end

  // The first eight variants of a seed go to entries 56 to 63, which children never reach, with
  // their low bound, their span in hi bits 3:0 and their key in the substitution fields. A located
  // exact seed writes its interval as entry 56, so every walk reads its interval from there.
  logic       variant_keep, variant_entry;
  logic [9:0] child_write_address;
  child_t     child_write_data;

  assign variant_entry = engine == ENGINE_VARIANT || engine == ENGINE_WALK_SETUP;
  assign variant_keep  = (engine == ENGINE_VARIANT && (!record_full || !variant_sent) && work.found < 7'd8)
                         || (engine == ENGINE_WALK_SETUP && !located_mismatch);

  always_comb begin
    child_write_address = {context_id, work.children};
    child_write_data    = child_in;
    if (variant_entry) begin
      child_write_address     = {context_id, 3'b111, work.found[2:0]};
      child_write_data.lo     = work.lo;
      child_write_data.hi[3:0] = span;
      {child_write_data.position[0], child_write_data.sub_base, child_write_data.sub_position}
        = variant_key(variant_position, variant_base, case_b);
    end
  end

  always_ff @(posedge clk)
    if (child_write || variant_keep) child_store[child_write_address] <= child_write_data;

  // Case A pops its children last in, first out and case B first in, first out. Together with the
  // push order (last base before first, bases descending) the variants come out in key order
  // without a sort.
  assign child_read_address = walking ? {context_id, 3'b111, work.position[2:0]}
                              : {context_id, case_b ? work.popped : work.children - work.popped - 6'd1};

  // The block RAM's output is registered once more before it is used, because its clock-to-output
  // delay leaves too little of the cycle for the working registers' choice. The read address is
  // steady for at least one cycle before each pop, so the held entry is the popped child.
  always_ff @(posedge clk) begin
    child_out  <= child_store[child_read_address];
    child_held <= child_out;
  end

  // Position records
  // Entries past the seed's positions read as zero, so the last record's unused fields are zero.
  (* ram_style = "block" *)
  logic [31:0] position_store [CTX * 8];     // {key, position} at {context, rank}
  logic [31:0] position_out;
  logic [6:0]  position_address;
  logic        position_write;

  assign position_write   = engine == ENGINE_WALK_NEXT && work.kind == WALK_SAMPLE;
  assign position_address = {context_id, position_index[2:0]};
  assign position_entry   = position_index < work.occurrences ? position_out : '0;

  always_ff @(posedge clk)
    if (position_write)
      position_store[{context_id, work.popped[2:0]}] <= {child_held.position[0], child_held.sub_base,
                                                         child_held.sub_position, work.lo};

  always_ff @(posedge clk)
    position_out <= position_store[position_address];


  // The walk's interval ends when its occurrence count reaches the span kept with the variant,
  // compared as the count moves.
  logic interval_done, variants_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic occurrence_start;               // for the testbench's walk latency
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (engine == ENGINE_WALK_VARIANT) interval_done <= 1'b0;
    else if (engine == ENGINE_WALK_NEXT)
      interval_done <= work.sub_position + 5'd1 == 5'(child_held.hi[3:0]);

  assign variants_done    = 7'(work.position[2:0]) + 7'd1 >= work.found;
  assign occurrence_start = engine == ENGINE_WALK_START && !interval_done;

  // Lookup planning
  logic [17:0] plan_row_low, plan_row_high;
  logic [3:0]  plan_symbols_low, plan_symbols_high;
  logic [15:0] plan_counts;
  logic [4:0]  plan_count_words;
  logic        plan_shared, plan_walk, plan_sample, plan_single;
  logic [6:0][3:0] plan_candidates;
  walk_fields_t plan_fields;

  // A walk lookup reads the symbol words through its offset, and a later step reads the mark
  // word of the offset beside the four count words of its base, unless it is one of them.
  logic [3:0]   walk_symbol_word;
  walk_fields_t walk_fields;
  logic [3:0]   walk_symbols;
  logic [15:0]  walk_counts;
  logic [4:0]   walk_count_words;

  assign {walk_symbol_word, walk_fields} = offset_fields(work.lo[5:0]);

  always_comb begin
    walk_symbols     = '0;
    walk_counts      = {13'd0, work.lo[20:18]};       // sample word address bits 18:16
    walk_count_words = 5'd1;
    case (work.kind)
      WALK_FIRST: begin
        walk_symbols     = walk_symbol_word + 4'd1;
        walk_counts      = 16'hFFFF;
        walk_count_words = 5'd16;
      end
      WALK_STEP: begin
        walk_symbols     = walk_symbol_word + 4'd1;
        walk_counts      = (16'h1111 << work.sub_base) | (16'h0100 << walk_fields.mark_group);
        walk_count_words = walk_fields.mark_group[1:0] == work.sub_base ? 5'd4 : 5'd5;
      end
      WALK_MARK: begin
        walk_counts      = 16'h00F0 | ((16'h0200 << walk_fields.mark_group) - 16'h0100);
        walk_count_words = 5'd5 + 5'(walk_fields.mark_group);
      end
      default: ;
    endcase
  end

  assign plan_single = plan_shared || plan_walk;

  always_ff @(posedge clk)
    if (engine == ENGINE_ISSUE) begin
      plan_row_low      <= walking && work.kind == WALK_SAMPLE ? work.lo[17:0] : work.lo[23:6];
      plan_row_high     <= work.hi[23:6];
      plan_shared       <= !walking && work.lo[23:6] == work.hi[23:6];
      plan_walk         <= walking;
      plan_sample       <= walking && work.kind == WALK_SAMPLE;
      plan_fields       <= walk_fields;
      plan_symbols_low  <= walking ? walk_symbols : symbol_words(work.lo[5:0]);
      plan_symbols_high <= symbol_words(work.hi[5:0]);
      case (work.kind)
        EXACT_PAIR: begin
          plan_counts      <= 16'd1 << {work.step_first, work.step_last};
          plan_count_words <= 5'd1;
        end
        EXACT_SINGLE: begin
          plan_counts      <= 16'h1111 << work.step_last;
          plan_count_words <= 5'd4;
        end
        BRANCH_PAIR: begin
          plan_counts      <= (16'h000F << {work.step_first, 2'b00}) | (16'h1111 << work.step_last);
          plan_count_words <= 5'd7;
        end
        default: begin
          plan_counts      <= 16'hFFFF;
          plan_count_words <= 5'd16;
        end
      endcase
      if (walking) begin
        plan_counts      <= walk_counts;
        plan_count_words <= walk_count_words;
      end
      plan_candidates[0] <= {work.step_first, work.step_last};
      for (int i = 0; i < 3; i++) begin
        plan_candidates[1 + i] <= {work.step_first, substitute(2'(i), work.step_last)};
        plan_candidates[4 + i] <= {substitute(2'(i), work.step_first), work.step_last};
      end
    end

  logic [3:0] shared_symbols, first_symbols;
  assign shared_symbols = plan_symbols_low > plan_symbols_high ? plan_symbols_low : plan_symbols_high;
  assign first_symbols  = plan_shared ? shared_symbols : plan_symbols_low;

  lookup_plan_t lookup_plan_in;
  rank_plan_t   rank_plan_in;

  always_comb begin
    lookup_plan_in.row_low      = plan_row_low;
    lookup_plan_in.row_high     = plan_row_high;
    lookup_plan_in.symbols_low  = first_symbols;
    lookup_plan_in.symbols_high = plan_symbols_high;
    lookup_plan_in.counts       = plan_counts;
    lookup_plan_in.shared       = plan_shared;
    lookup_plan_in.walk         = plan_walk;
    lookup_plan_in.sample       = plan_sample;
    rank_plan_in.offset_low     = work.lo[5:0];
    rank_plan_in.offset_high    = work.hi[5:0];
    rank_plan_in.single         = plan_walk || work.kind[0];
    rank_plan_in.walk           = plan_walk;
    rank_plan_in.candidates     = plan_walk ? 28'(plan_fields) : plan_candidates;
  end

  always_ff @(posedge clk)
    if (engine == ENGINE_PLAN) begin
      lookup_plan[context_id] <= lookup_plan_in;
      rank_plan[context_id]   <= rank_plan_in;
    end

  // The second bound's entry goes to its own bank's queue a cycle after the first.
  logic [3:0] push_symbols;

  // The entry is registered before it is written, so the record length's adder and the symbol
  // count's choice are not one path with the queue's LUT RAM write.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) queue_push <= 1'b0;
    else        queue_push <= engine == ENGINE_PLAN || engine == ENGINE_SECOND;

  always_ff @(posedge clk) begin
    queue_push_bank  <= engine == ENGINE_SECOND ? plan_row_high[1:0] : plan_row_low[1:0];
    queue_push_entry <= {context_id, engine == ENGINE_SECOND, plan_count_words + 5'(push_symbols)};
  end
  assign push_symbols     = engine == ENGINE_SECOND ? plan_symbols_high : first_symbols;

  // Records

  // These follow the variant count a cycle late. A variant or header record is never made in the
  // cycle after the count moves.
  // Position records use the same slot sum with their own count.
  always_ff @(posedge clk) begin
    following    <= work.found > 7'(work_budget - 4'd1) ? 3'(work_budget - 4'd1) : work.found[2:0];
    variant_slot <= work_slot + 11'd1 + (walking ? 11'(position_records) : 11'(work.found));
    variant_sent <= work.found < 7'(work_budget - 4'd1);
  end

  always_comb begin
    record_push = 1'b0;
    record_in.slot = work_slot;
    record_in.data = '0;
    record_in.tag  = work_tag;
    record_in.done = 1'b1;
    case (engine)
      ENGINE_VARIANT: begin
        record_push    = !record_full && variant_sent;
        record_in.slot = variant_slot;
        record_in.done = 1'b0;
        record_in.data = variant_record(work.lo, work.hi, variant_position, variant_base, case_b);
      end
      ENGINE_POSITION_WRITE: begin
        record_push    = !record_full;
        record_in.slot = variant_slot;
        record_in.done = 1'b0;
        record_in.data = position_record;
      end
      ENGINE_FINISH: begin
        record_push = !record_full && !locate_now;
        case (finish)
          FINISH_EXACT: record_in.data = header_record(work.lo, work.hi, work_index, work_read, STATUS_EXACT, 3'd0);
          FINISH_CASES:
            if (work.found != '0)
              record_in.data = header_record(24'(work.found), '0, work_index, work_read, STATUS_MISMATCH, following);
            else
              record_in.data = header_record('0, '0, work_index, work_read, STATUS_NONE, 3'd0);
          // A located exact seed ends its walks with its low bound in hi and its high bound in lo.
          FINISH_LOCATED:
            if (located_mismatch)
              record_in.data = located_header(24'(work.found), 24'(work.occurrences), work_index, work_read,
                                              STATUS_MISMATCH, position_records, LOCATED_MISMATCH);
            else
              record_in.data = located_header(work.hi, work.lo, work_index, work_read, STATUS_EXACT,
                                              position_records, LOCATED_EXACT);
          FINISH_INDEX: record_in.data = header_record('0, '0, work_index, work_read, STATUS_INDEX_ERROR, 3'd0);
          default: record_in.data = header_record('0, '0, work_index, work_read, STATUS_NONE, 3'd0);
        endcase
      end
      ENGINE_ABORT: begin
        record_push    = !record_full;
        record_in.data = header_record('0, '0, work_index, work_read, STATUS_ABORTED, 3'd0);
      end
      default: ;
    endcase
  end

  // Sequencer
  always_comb begin
    engine_request      = 1'b0;
    engine_request_case = CASE_A;
    engine_finish       = engine == ENGINE_FINISH && !record_full && !locate_now;
    engine_abort_done   = engine == ENGINE_ABORT && !record_full;
    engine_issue        = engine == ENGINE_PLAN;
    engine_writeback    = engine_finish || (engine == ENGINE_PLAN && plan_single) || engine == ENGINE_SECOND;
    if (engine == ENGINE_ADVANCE && exact_like && work.empty) begin
      if (work.phase == PHASE_EXACT && work_mismatch) engine_request = 1'b1;
      if (work.phase == PHASE_A_EXACT) begin
        engine_request      = 1'b1;
        engine_request_case = CASE_B;
      end
    end
    if (engine == ENGINE_POP && work.popped == work.children && !case_b) begin
      engine_request      = 1'b1;
      engine_request_case = CASE_B;
    end
    engine_writeback = engine_writeback || engine_request;
  end

  // The end of a session takes effect one cycle later, in the idle cycle before the next load.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      event_request   <= 1'b0;
      event_finish    <= 1'b0;
      event_issue     <= 1'b0;
      event_writeback <= 1'b0;
    end else begin
      event_request   <= engine_request;
      event_finish    <= engine_finish;
      event_issue     <= engine_issue;
      event_writeback <= engine_writeback;
    end

  always_ff @(posedge clk) begin
    event_request_case <= engine_request_case;
    event_context      <= context_id;
  end

  always_ff @(posedge clk)
    if (event_writeback) search_store[event_context] <= work;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      engine         <= ENGINE_IDLE;
      source         <= SOURCE_STEP;
      finish         <= FINISH_NONE;
      context_id     <= '0;
      evaluate_count <= '0;
    end else begin
      case (engine)
        ENGINE_IDLE:
          if (|abort_ready) begin
            context_id <= lowest(abort_ready);
            source     <= SOURCE_ABORT;
            engine     <= ENGINE_FETCH;
          end else if (!prefix_done_empty) begin
            context_id <= prefix_done_context;
            source     <= SOURCE_PREFIX;
            engine     <= ENGINE_FETCH;
          end else if (!step_done_empty) begin
            context_id <= step_done_context;
            source     <= SOURCE_STEP;
            engine     <= ENGINE_FETCH;
          end

        ENGINE_FETCH: engine <= ENGINE_LOAD;

        ENGINE_LOAD: begin
          evaluate_count <= '0;
          case (source)
            SOURCE_ABORT:  engine <= ENGINE_ABORT;
            SOURCE_PREFIX: engine <= ENGINE_PREFIX;
            default:       engine <= ENGINE_EVALUATE;
          endcase
        end

        ENGINE_PREFIX: engine <= ENGINE_EMPTY;
        ENGINE_EMPTY:  engine <= ENGINE_ADVANCE;

        ENGINE_EVALUATE:
          if (evaluate_count < evaluate_total) evaluate_count <= evaluate_count + 3'd1;
          else if (!select_valid && !stage0_valid && !stage1_valid) begin
            if (walking) engine <= ENGINE_WALK_NEXT;
            else         engine <= ENGINE_SETTLE;
          end

        ENGINE_ADVANCE:
          if (exact_like && work.empty) begin
            case (work.phase)
              PHASE_EXACT: begin
                finish <= FINISH_NONE;
                if (work_mismatch) engine <= ENGINE_IDLE;
                else               engine <= ENGINE_FINISH;
              end
              PHASE_A_EXACT: engine <= ENGINE_IDLE;
              PHASE_B_EXACT: begin
                finish <= FINISH_CASES;
                engine <= ENGINE_FINISH;
              end
              default: engine <= ENGINE_POP;
            endcase
          end else if (exact_like && before_start) begin
            case (work.phase)
              PHASE_EXACT: begin
                finish <= FINISH_EXACT;
                engine <= ENGINE_FINISH;
              end
              PHASE_A_EXACT, PHASE_B_EXACT: engine <= ENGINE_SETTLE;
              default: engine <= ENGINE_VARIANT;
            endcase
          end else if (!exact_like && (work.empty || work.position[6])) engine <= ENGINE_POP;
          else engine <= ENGINE_ISSUE;

        ENGINE_POP:
          if (work.popped != work.children) engine <= ENGINE_POP_DATA;
          else if (case_b) begin
            finish <= FINISH_CASES;
            engine <= ENGINE_FINISH;
          end else engine <= ENGINE_IDLE;

        ENGINE_POP_DATA: engine <= ENGINE_SETTLE;
        ENGINE_SETTLE:   engine <= ENGINE_ADVANCE;

        ENGINE_VARIANT: if (!record_full || !variant_sent) engine <= ENGINE_POP;

        ENGINE_FINISH:
          if (locate_now) engine <= ENGINE_WALK_SETUP;
          else if (!record_full) engine <= ENGINE_IDLE;

        ENGINE_ABORT: if (!record_full) engine <= ENGINE_IDLE;

        ENGINE_WALK_SETUP:   engine <= ENGINE_WALK_READ;
        ENGINE_WALK_READ:    engine <= ENGINE_WALK_HOLD;
        ENGINE_WALK_HOLD:    engine <= ENGINE_WALK_VARIANT;
        ENGINE_WALK_VARIANT: engine <= ENGINE_WALK_START;

        ENGINE_WALK_START:
          if (!interval_done) engine <= ENGINE_ISSUE;
          else if (!variants_done) engine <= ENGINE_WALK_READ;
          else begin
            finish <= FINISH_LOCATED;
            engine <= ENGINE_POSITION_READ;
          end

        ENGINE_WALK_NEXT:
          if (walk_error) begin
            finish <= FINISH_INDEX;
            engine <= ENGINE_FINISH;
          end else if (work.kind == WALK_SAMPLE) engine <= ENGINE_WALK_START;
          else engine <= ENGINE_ISSUE;

        ENGINE_POSITION_READ: engine <= ENGINE_POSITION_TAKE;

        ENGINE_POSITION_TAKE:
          if (position_fill == (located_mismatch ? 2'd1 : 2'd2)) engine <= ENGINE_POSITION_WRITE;
          else engine <= ENGINE_POSITION_READ;

        ENGINE_POSITION_WRITE:
          if (!record_full) begin
            if (position_index >= work.occurrences) engine <= ENGINE_FINISH;
            else engine <= ENGINE_POSITION_READ;
          end

        ENGINE_ISSUE:  engine <= ENGINE_PLAN;
        ENGINE_PLAN:   if (plan_single) engine <= ENGINE_IDLE;
                       else             engine <= ENGINE_SECOND;
        ENGINE_SECOND: engine <= ENGINE_IDLE;

        default: engine <= ENGINE_IDLE;
      endcase
    end

  // Working registers
  always_ff @(posedge clk)
    case (engine)
      ENGINE_LOAD: begin
        work           <= stored;
        pattern        <= (source == SOURCE_PREFIX ? prefix_case[context_id] == CASE_B
                                                   : in_case_b(stored.phase))
                          ? seed_out.reverse : seed_out.forward;
        work_length    <= seed_out.length;
        work_half      <= {1'b0, seed_out.length[5:1]};
        work_upper     <= seed_out.length - {1'b0, seed_out.length[5:1]};
        work_budget    <= seed_out.budget;
        work_mismatch  <= seed_out.mismatch;
        work_locate    <= seed_out.locate;
        work_slot      <= seed_out.slot;
        work_tag       <= seed_out.tag;
        work_index     <= seed_out.index;
        work_read      <= seed_out.read;
        work_case      <= prefix_case[context_id];
        work_prefix    <= prefix_result[context_id];
      end

      ENGINE_PREFIX: begin
        work.lo       <= work_prefix[23:0];
        work.hi       <= work_prefix[47:24];
        work.position <= 7'(work_length - 6'd8);
        work.children <= '0;
        work.popped   <= '0;
        case (work_case)
          CASE_EXACT: begin
            work.phase       <= PHASE_EXACT;
            work.found       <= '0;
            work.occurrences <= '0;
          end
          CASE_A:  work.phase <= PHASE_A_EXACT;
          default: work.phase <= PHASE_B_EXACT;
        endcase
      end

      ENGINE_EMPTY: work.empty <= !(work.lo < work.hi);

      ENGINE_EVALUATE: begin
        if (stage1_valid && stage1_true) begin
          work.lo <= stage1_lo;
          if (!walking) begin
            work.hi    <= stage1_hi;
            work.empty <= !stage1_nonempty;
          end
        end
        if (child_write) work.children <= work.children + 6'd1;
        if (evaluate_count == evaluate_total && !select_valid && !stage0_valid && !stage1_valid && !walking)
          work.position <= next_position;
      end

      ENGINE_ADVANCE: begin
        work.step_first <= next_first;
        work.step_last  <= next_last;
        if (exact_like && !work.empty && before_start) begin
          if (work.phase == PHASE_A_EXACT) work.phase <= PHASE_A_BRANCH;
          if (work.phase == PHASE_B_EXACT) work.phase <= PHASE_B_BRANCH;
        end else if (!(exact_like && work.empty) && !(!exact_like && work.position[6])) begin
          if (exact_like) work.kind <= at_start ? EXACT_SINGLE : EXACT_PAIR;
          else            work.kind <= at_zero ? BRANCH_SINGLE : BRANCH_PAIR;
        end
      end

      ENGINE_POP: if (work.popped != work.children) work.popped <= work.popped + 6'd1;

      ENGINE_POP_DATA: begin
        work.lo           <= child_held.lo;
        work.hi           <= child_held.hi;
        work.position     <= child_held.position;
        work.sub_position <= child_held.sub_position;
        work.sub_base     <= child_held.sub_base;
        work.empty        <= 1'b0;
        if (case_b) work.phase <= PHASE_B_CHILD;
        else        work.phase <= PHASE_A_CHILD;
      end

      ENGINE_VARIANT:
        if (!record_full || !variant_sent) begin
          work.found       <= work.found + 7'd1;
          work.occurrences <= 5'(work.occurrences) + 5'(span) > 5'd15 ? 4'd15 : work.occurrences + span;
        end

      ENGINE_WALK_SETUP: begin
        work.phase    <= PHASE_WALK;
        work.position <= '0;
        work.popped   <= '0;
        if (!located_mismatch) work.occurrences <= span;
      end

      ENGINE_WALK_VARIANT: begin
        work.hi           <= child_held.lo;
        work.sub_position <= '0;
      end

      ENGINE_WALK_START: begin
        work.lo       <= work.hi + 24'(work.sub_position);
        work.kind     <= WALK_FIRST;
        work.children <= '0;
        if (interval_done) work.position <= work.position + 7'd1;
      end

      ENGINE_WALK_NEXT:
        case (work.kind)
          WALK_SAMPLE: begin
            work.popped       <= work.popped + 6'd1;
            work.sub_position <= work.sub_position + 5'd1;
          end
          WALK_MARK: work.kind <= WALK_SAMPLE;
          default:
            if (walk_marked) work.kind <= work.kind == WALK_FIRST ? WALK_SAMPLE : WALK_MARK;
            else begin
              work.kind     <= walk_code[4] ? WALK_MARK : WALK_STEP;
              work.children <= work.children + 6'd1;
              work.sub_base <= walk_code[3:2];
            end
        endcase


      default: ;
    endcase

  // CONTEXT FLAG UPDATES
  always_comb
    for (int c = 0; c < CTX; c++)
      busy_clear[c] = busy[c] && finished[c] && records_owed[c] == 2'd0;

  // Records in
  logic [CTX-1:0][1:0] owed_next;

  always_comb
    for (int c = 0; c < CTX; c++) begin
      owed_next[c] = records_owed[c];
      if (take_valid && take_last && take_context == 4'(c)) owed_next[c] = owed_next[c] - 2'd1;
      if (event_issue && event_context == 4'(c)) owed_next[c] = owed_next[c] + (plan_single ? 2'd1 : 2'd2);
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy          <= '0;
      aborted       <= '0;
      finished      <= '0;
      abort_pending <= '0;
      prefix_wanted <= '0;
      generation    <= '0;
      prefix_case   <= '0;
      records_due   <= '0;
      records_owed  <= '0;
    end else begin
      records_owed <= owed_next;

      for (int c = 0; c < CTX; c++) begin
        // An aborted word ends the seed, and the context stays busy until every record is in.
        if (take_valid && take_aborted && take_context == 4'(c) && busy[c] && !aborted[c] && !finished[c]) begin
          aborted[c]       <= 1'b1;
          abort_pending[c] <= 1'b1;
        end

        // Rank results
        if (result_live && result_context == 4'(c))
          records_due[c] <= records_due[c] - 2'd1;

        // Step engine
        if (event_issue && event_context == 4'(c)) records_due[c] <= plan_single ? 2'd1 : 2'd2;
        if (event_request && event_context == 4'(c)) begin
          prefix_wanted[c] <= 1'b1;
          prefix_case[c]   <= event_request_case;
        end
        if (event_finish && event_context == 4'(c)) finished[c] <= 1'b1;
        if (engine_abort_done && context_id == 4'(c)) begin
          finished[c]      <= 1'b1;
          abort_pending[c] <= 1'b0;
        end
        if (prefix_load && prefix_context == 4'(c)) prefix_wanted[c] <= 1'b0;

        // Release and admission
        if (busy_clear[c]) busy[c] <= 1'b0;
        if (admit && admit_context == 4'(c)) begin
          busy[c]          <= 1'b1;
          aborted[c]       <= 1'b0;
          finished[c]      <= 1'b0;
          abort_pending[c] <= 1'b0;
          prefix_wanted[c] <= 1'b1;
          prefix_case[c]   <= CASE_EXACT;
          records_due[c]   <= '0;
          generation[c]    <= !generation[c];
        end
      end
    end

  assign idle = running && !hold_valid && !(|busy) && engine == ENGINE_IDLE && !step_done_push && !queue_push && record_empty && inflight_empty
                && !pick_valid && lookup_valid == '0 && returns_idle && !take_valid && !feed_low && !feed_high;

endmodule
