// Rank of one bound, accumulated from the words of one returned row record.
module rank_unit
  import seed_pkg::*;
#(
  parameter bit WALK = 0                            // walk results on single-base steps
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    word_valid,
  input  logic [WORD_W-1:0]       word,
  input  logic [4:0]              word_index,
  input  logic                    word_first,
  input  logic                    word_last,
  input  logic [5:0]              offset,           // sampled with word_first
  input  logic                    single,           // sampled with word_first
  input  logic [6:0][3:0]         pair_candidates,  // sampled with word_first
  input  logic [2:0]              code_slot,        // offset mod 7, sampled with word_first
  input  logic [2:0]              mark_group,       // offset div 12, sampled with word_first
  input  logic [3:0]              mark_slot,        // offset mod 12, sampled with word_first
  input  logic [11:0]             mark_mask,        // bits below mark_slot set, sampled with word_first

  output logic                    rank_valid,       // pulse 4 cycles after the word_last transfer
  output logic [6:0][BOUND_W-1:0] rank,             // held from rank_valid until the next record's words arrive
  output logic [BOUND_W-1:0]      sample_rank,      // R, held like rank
  output logic [5:0]              offset_code       // {mark bit, code} at the offset, held like rank
);

  localparam int CANDIDATES = 7;

  // INPUT REGISTERS
  logic              in_valid, in_first, in_last;
  logic [WORD_W-1:0] in_word;
  logic [4:0]        in_index;
  logic [5:0]        step_offset;
  logic [6:0]        position_mask;       // codes below the offset in the word
  logic              step_single;
  logic [6:0][3:0]   step_candidates;
  logic [2:0]        step_code_slot, step_mark_group;
  logic [3:0]        step_mark_slot;
  logic [11:0]       step_marks;          // mark bits below the offset in its own mark word

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) in_valid <= 1'b0;
    else        in_valid <= word_valid;

  // The mask is formed from the input word's index, so the offset compare is a stage ahead of the
  // code compares. Codes 64 to 69 lie past every offset, so the 7-bit sum never wraps into a
  // counted position.
  logic [5:0] mask_offset, symbol_base;
  logic       word_symbol;

  assign mask_offset = word_first ? offset : step_offset;
  assign word_symbol = word_index[4] && word_index < 5'd26;

  always_comb begin
    symbol_base = '0;
    for (int w = 0; w < 10; w++)
      if (word_index[3:0] == 4'(w)) symbol_base = 6'(7 * w);
  end

  always_ff @(posedge clk) begin
    in_word  <= word;
    in_index <= word_index;
    for (int j = 0; j < CODES_PER_WORD; j++)
      position_mask[j] <= word_symbol && ({1'b0, symbol_base} + 7'(j) < {1'b0, mask_offset});
    in_first <= word_first;
    in_last  <= word_last;
    if (word_valid && word_first) begin
      step_offset     <= offset;
      step_single     <= single;
      step_candidates <= pair_candidates;
      step_code_slot  <= code_slot;
      step_mark_group <= mark_group;
      step_mark_slot  <= mark_slot;
      step_marks      <= mark_mask;
    end
  end

  // DECODE
  logic is_count, is_symbol;
  assign is_count  = !in_index[4];
  assign is_symbol = in_index[4] && in_index < 5'd26;

  // Separator correction of single-base steps: X(c) bits 11:0 in word c, bits 17:12 in word 4 + c.
  logic [BOUND_W-1:0] auxiliary_term;
  always_comb begin
    auxiliary_term = '0;
    if (step_single && in_index[4:2] == 3'd0) auxiliary_term = {12'd0, in_word[35:24]};
    if (step_single && in_index[4:2] == 3'd1) auxiliary_term = {6'd0, in_word[29:24], 12'd0};
  end

  // Walk terms
  // Words 4 to 7 carry R in bits 35:30, words 8 to 13 the mark vector M in bits 35:24 and the last
  // symbol word of a walk step the code at the offset. The mark bits below the offset go to the
  // popcounts of candidates 4 (bits 6:0 of a word) and 5 (bits 11:7), which single-base steps
  // leave unused. Words 14 and 15 have a group above every offset, so they count nothing.
  logic        walk_rank_word, walk_code_word, walk_mark_word, walk_marks_before, walk_marks_here;
  logic [11:0] walk_marks;

  assign walk_rank_word    = WALK && step_single && is_count && in_index[3:2] == 2'd1;
  assign walk_mark_word    = WALK && step_single && is_count && in_index[3];
  assign walk_code_word    = WALK && step_single && is_symbol && in_last;
  assign walk_marks_before = walk_mark_word && in_index[2:0] < step_mark_group;
  assign walk_marks_here   = walk_mark_word && in_index[2:0] == step_mark_group;

  always_comb
    for (int k = 0; k < 12; k++)
      walk_marks[k] = in_word[24 + k] && (walk_marks_before || (walk_marks_here && step_marks[k]));

  logic [4:0] code_at_slot;
  always_comb
    case (step_code_slot)
      3'd0: code_at_slot = in_word[4:0];
      3'd1: code_at_slot = in_word[9:5];
      3'd2: code_at_slot = in_word[14:10];
      3'd3: code_at_slot = in_word[19:15];
      3'd4: code_at_slot = in_word[24:20];
      3'd5: code_at_slot = in_word[29:25];
      default: code_at_slot = in_word[34:30];
    endcase

  logic [CANDIDATES-1:0]                     code_select;
  logic [CANDIDATES-1:0][CODES_PER_WORD-1:0] code_hit;

  always_comb
    for (int i = 0; i < CANDIDATES; i++) begin
      logic [CODES_PER_WORD-1:0] candidate_hit;

      if (step_single)
        code_select[i] = is_count && i < 4 && in_index[1:0] == 2'(i);
      else
        code_select[i] = is_count && in_index[3:0] == step_candidates[i];

      for (int j = 0; j < CODES_PER_WORD; j++) begin
        logic [4:0] code;
        logic       hit;
        code = in_word[5*j +: 5];
        if (step_single)
          hit = i < 4 && code[1:0] == 2'(i) && (!code[4] || code[3:2] == 2'd0);
        else
          hit = code == {1'b0, step_candidates[i]};
        candidate_hit[j] = hit && position_mask[j];
      end
      code_hit[i] = candidate_hit;
      if (i == 4) code_hit[i] = code_hit[i] | walk_marks[6:0];
      if (i == 5) code_hit[i] = code_hit[i] | {2'b00, walk_marks[11:7]};
    end

  // MATCH REGISTERS
  logic                                      match_valid, match_first, match_last, match_count;
  logic [BOUND_W-1:0]                        match_word;
  logic [CANDIDATES-1:0]                     match_select;
  logic [CANDIDATES-1:0][CODES_PER_WORD-1:0] match_hit;
  logic                                      match_marks, match_rank_word, match_code_word, match_mark_here;
  logic [5:0]                                match_rank_bits;
  logic [1:0]                                match_rank_field;
  logic [4:0]                                match_code;
  logic                                      match_mark;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) match_valid <= 1'b0;
    else        match_valid <= in_valid;

  always_ff @(posedge clk) begin
    match_first  <= in_first;
    match_last   <= in_last;
    match_count  <= is_count;
    match_word   <= in_word[BOUND_W-1:0] + auxiliary_term;
    match_select <= code_select;
    match_hit    <= code_hit;
    match_marks      <= walk_mark_word;
    match_rank_word  <= walk_rank_word;
    match_rank_bits  <= in_word[35:30];
    match_rank_field <= in_index[1:0];
    match_code_word  <= walk_code_word;
    match_code       <= code_at_slot;
    match_mark_here  <= walk_marks_here;
    match_mark       <= in_word[24 + step_mark_slot];
  end

  // TERMS
  logic                                   term_valid, term_first, term_last;
  logic [CANDIDATES-1:0][BOUND_W-1:0]     term;
  logic                                   term_rank_word, term_code_word, term_mark_here;
  logic [5:0]                             term_rank_bits;
  logic [1:0]                             term_rank_field;
  logic [4:0]                             term_code;
  logic                                   term_mark;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) term_valid <= 1'b0;
    else        term_valid <= match_valid;

  always_ff @(posedge clk) begin
    term_first <= match_first;
    term_last  <= match_last;
    for (int i = 0; i < CANDIDATES; i++)
      if (match_count && !(i >= 4 && i < 6 && match_marks))
        term[i] <= match_select[i] ? match_word : '0;
      else
        term[i] <= BOUND_W'($countones(match_hit[i]));
    term_rank_word  <= match_rank_word;
    term_rank_bits  <= match_rank_bits;
    term_rank_field <= match_rank_field;
    term_code_word  <= match_code_word;
    term_code       <= match_code;
    term_mark_here  <= match_mark_here;
    term_mark       <= match_mark;
  end

  // ACCUMULATE
  always_ff @(posedge clk)
    if (term_valid)
      for (int i = 0; i < CANDIDATES; i++)
        rank[i] <= (term_first ? '0 : rank[i]) + term[i];

  always_ff @(posedge clk)
    if (term_valid) begin
      for (int c = 0; c < 4; c++)
        if (term_rank_word && term_rank_field == 2'(c)) sample_rank[6*c +: 6] <= term_rank_bits;
      if (term_code_word) offset_code[4:0] <= term_code;
      if (term_mark_here) offset_code[5] <= term_mark;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) rank_valid <= 1'b0;
    else        rank_valid <= term_valid && term_last;

endmodule
