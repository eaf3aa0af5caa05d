// Random rows and offsets through the rank units with and without walk terms, checked against a direct count.
`timescale 1ns/1ps
module rank_tb;
  import seed_pkg::*;

  localparam int LATENCY = 4;

  logic clk = 0, rst_n = 0;
  always #5 clk = ~clk;

  logic               word_valid = 0, word_first = 0, word_last = 0, single = 0;
  logic [35:0]        word = '0;
  logic [4:0]         word_index = '0;
  logic [5:0]         offset = '0;
  logic [6:0][3:0]    pair_candidates = '0;
  logic [2:0]         code_slot = '0, mark_group = '0;
  logic [3:0]         mark_slot = '0;
  logic [11:0]        mark_mask = '0;
  logic [23:0]        sample_rank, plain_sample_rank;
  logic [5:0]         offset_code, plain_offset_code;
  logic               rank_valid, plain_valid;
  logic [6:0][23:0]   rank, plain_rank;

  rank_unit #(.WALK(1)) dut (.*);

  rank_unit #(.WALK(0)) plain (
    .clk, .rst_n, .word_valid, .word, .word_index, .word_first, .word_last, .offset, .single, .pair_candidates,
    .code_slot, .mark_group, .mark_slot, .mark_mask,
    .rank_valid(plain_valid), .rank(plain_rank), .sample_rank(plain_sample_rank), .offset_code(plain_offset_code)
  );

  // STEP KINDS
  typedef enum int {EXACT_PAIR, EXACT_SINGLE, BRANCH_PAIR, BRANCH_SINGLE,
                    WALK_FIRST, WALK_STEP, WALK_MARK, WALK_SAMPLE} kind_t;

  // EXPECTED RESULTS
  typedef struct {
    logic [6:0]  checked;             // by the walk unit
    logic [6:0]  plain_checked;       // by the unit without walk terms
    logic [23:0] expected [7];
    logic [3:0]  walk_checked;        // sample rank, marks below the offset, mark bit, code
    logic [23:0] expected_sample_rank, expected_marks;
    logic [5:0]  expected_code;
    kind_t       kind;
    int          step_offset;
  } pending_t;

  pending_t pending [$];
  longint   last_cycles [$];
  longint   cycle = 0;
  int       passed = 0, failed = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && word_valid && word_last) last_cycles.push_back(cycle);
  end

  always @(posedge clk) begin
    if (rst_n && rank_valid) begin
      if (pending.size() == 0 || last_cycles.size() == 0) begin
        $display("ERROR cycle %0d: rank_valid without a record", cycle);
        failed++;
      end else begin
        automatic pending_t entry = pending.pop_front();
        automatic longint last_cycle = last_cycles.pop_front();
        automatic bit good = cycle - last_cycle == LATENCY && plain_valid;
        if (!good)
          $display("ERROR rank_valid %0d cycles after word_last, expected %0d", cycle - last_cycle, LATENCY);
        for (int i = 0; i < 7; i++) begin
          if (entry.checked[i] && rank[i] !== entry.expected[i]) begin
            $display("ERROR kind %s offset %0d candidate %0d: rank %0d, expected %0d",
                     entry.kind.name(), entry.step_offset, i, rank[i], entry.expected[i]);
            good = 0;
          end
          if (entry.plain_checked[i] && plain_rank[i] !== entry.expected[i]) begin
            $display("ERROR kind %s offset %0d candidate %0d without walk terms: rank %0d, expected %0d",
                     entry.kind.name(), entry.step_offset, i, plain_rank[i], entry.expected[i]);
            good = 0;
          end
        end
        if (entry.walk_checked[0] && sample_rank !== entry.expected_sample_rank) begin
          $display("ERROR kind %s offset %0d: sample rank %0d, expected %0d", entry.kind.name(), entry.step_offset,
                   sample_rank, entry.expected_sample_rank);
          good = 0;
        end
        if (entry.walk_checked[1] && rank[4] + rank[5] !== entry.expected_marks) begin
          $display("ERROR kind %s offset %0d: %0d + %0d marks below the offset, expected %0d", entry.kind.name(),
                   entry.step_offset, rank[4], rank[5], entry.expected_marks);
          good = 0;
        end
        if (entry.walk_checked[2] && offset_code[5] !== entry.expected_code[5]) begin
          $display("ERROR kind %s offset %0d: mark bit %0d, expected %0d", entry.kind.name(), entry.step_offset,
                   offset_code[5], entry.expected_code[5]);
          good = 0;
        end
        if (entry.walk_checked[3] && offset_code[4:0] !== entry.expected_code[4:0]) begin
          $display("ERROR kind %s offset %0d: code %0d, expected %0d", entry.kind.name(), entry.step_offset,
                   offset_code[4:0], entry.expected_code[4:0]);
          good = 0;
        end
        if (good) passed++; else failed++;
      end
    end
    if (rst_n && plain_valid && !rank_valid) begin
      $display("ERROR cycle %0d: the unit without walk terms pulsed alone", cycle);
      failed++;
    end
  end

  // ROW
  logic [35:0] row [26];
  logic [4:0]  codes [70];

  function automatic logic [4:0] random_code(input int flavour);
    int pick = $urandom_range(0, 99);
    case (flavour)
      0: return (pick < 80) ? 5'($urandom_range(0, 15)) : (pick < 95) ? 5'($urandom_range(16, 20)) : CODE_PAD;
      1: return 5'($urandom_range(0, 3));
      default: return (pick < 50) ? 5'(16 + $urandom_range(0, 3)) : 5'(4 * $urandom_range(0, 3) + $urandom_range(0, 3));
    endcase
  endfunction

  task automatic make_row(input int valid_codes);
    int flavour = $urandom_range(0, 5);
    for (int k = 0; k < 16; k++) row[k] = {12'($urandom()), 24'($urandom())};
    for (int t = 0; t < 70; t++) codes[t] = (t < valid_codes) ? random_code(flavour > 2 ? 0 : flavour) : CODE_PAD;
    for (int w = 0; w < 10; w++) begin
      row[16 + w] = '0;
      for (int j = 0; j < 7; j++) row[16 + w][5*j +: 5] = codes[7*w + j];
    end
  endtask

  // DIRECT COUNT
  function automatic logic [23:0] pair_rank(input int x, input int position);
    logic [23:0] total = row[x][23:0];
    for (int t = 0; t < position; t++) if (codes[t] == 5'(x)) total++;
    return total;
  endfunction

  function automatic logic [23:0] single_rank(input int c, input int position);
    logic [23:0] total = {6'd0, row[4 + c][29:24], row[c][35:24]};
    for (int f = 0; f < 4; f++) total += row[4*f + c][23:0];
    for (int t = 0; t < position; t++)
      if ((codes[t] < 16 && codes[t] % 4 == 5'(c)) || codes[t] == 5'(16 + c)) total++;
    return total;
  endfunction

  // Sample rank R from words 4 to 7 and mark vector M from words 8 to 13
  function automatic logic [23:0] row_sample_rank();
    logic [23:0] total = '0;
    for (int c = 0; c < 4; c++) total[6*c +: 6] = row[4 + c][35:30];
    return total;
  endfunction

  function automatic bit mark(input int t);
    return row[8 + t / 12][24 + t % 12];
  endfunction

  function automatic logic [23:0] marks_below(input int position);
    logic [23:0] total = '0;
    for (int t = 0; t < position; t++) total += 24'(mark(t));
    return total;
  endfunction

  // STREAM
  // Stimulus changes on the falling edge, so the unit samples it cleanly on the rising edge.
  task automatic send_word(input int index, input bit first, input bit last, input int gap_chance,
                           input logic [5:0] step_offset, input bit step_single, input logic [6:0][3:0] candidates);
    while ($urandom_range(0, 99) < gap_chance) begin
      @(negedge clk);
      word_valid = 0;
      word       = {4'($urandom()), 32'($urandom())};
      word_index = 5'($urandom());
      word_first = 1'($urandom());
      word_last  = 1'($urandom());
    end
    @(negedge clk);
    word_valid      = 1;
    word            = row[index];
    word_index      = 5'(index);
    word_first      = first;
    word_last       = last;
    offset          = first ? step_offset : 6'($urandom());
    single          = first ? step_single : 1'($urandom());
    pair_candidates = first ? candidates : {$urandom(), $urandom()};
    code_slot       = first ? 3'(step_offset % 7) : 3'($urandom());
    mark_group      = first ? 3'(step_offset / 12) : 3'($urandom());
    mark_slot       = first ? 4'(step_offset % 12) : 4'($urandom());
    mark_mask       = first ? 12'((1 << (step_offset % 12)) - 1) : 12'($urandom());
  endtask

  task automatic run_record();
    kind_t       kind = kind_t'($urandom_range(0, 7));
    int          step_offset = $urandom_range(0, 9) == 0 ? 63 * $urandom_range(0, 1) : $urandom_range(0, 63);
    int          served = ($urandom_range(0, 1) == 1) ? $urandom_range(step_offset, 63) : step_offset;
    int          symbol_words = (served + 6) / 7;
    int          base_a = $urandom_range(0, 3), base_b = $urandom_range(0, 3);
    int          gap_chance = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(1, 60);
    logic [15:0] counts = '0;
    logic [6:0][3:0] candidates;
    pending_t    entry;
    int          words [$];
    int          total;

    make_row($urandom_range(0, 3) == 0 ? $urandom_range(0, 64) : 64);

    for (int i = 0; i < 7; i++) candidates[i] = 4'($urandom());
    entry.kind = kind;
    entry.step_offset = step_offset;
    entry.checked = '0;
    entry.walk_checked = '0;
    case (kind)
      WALK_FIRST: begin
        counts = '1;
        symbol_words = step_offset / 7 + 1;
        entry.checked = 7'b0001111;
        entry.walk_checked = 4'b1111;
      end
      WALK_STEP: begin
        for (int f = 0; f < 4; f++) counts[4*f + base_b] = 1;
        counts[8 + step_offset / 12] = 1;
        symbol_words = step_offset / 7 + 1;
        entry.checked[base_b] = 1;
        entry.walk_checked = 4'b1100;
      end
      WALK_MARK: begin
        for (int m = 0; m <= step_offset / 12; m++) counts[8 + m] = 1;
        counts[7:4] = '1;
        symbol_words = 0;
        entry.walk_checked = 4'b0111;
      end
      WALK_SAMPLE: begin
        counts[0] = 1;
        symbol_words = 0;
        row[0] = {12'd0, 24'($urandom())};
        entry.checked[0] = 1;
      end
      EXACT_PAIR: begin
        candidates[0] = 4'(4 * base_a + base_b);
        counts[candidates[0]] = 1;
        entry.checked[0] = 1;
      end
      BRANCH_PAIR: begin
        candidates[0] = 4'(4 * base_a + base_b);
        for (int d = 1; d < 4; d++) begin
          candidates[d]     = 4'(4 * ((base_a + d) % 4) + base_b);
          candidates[3 + d] = 4'(4 * base_a + (base_b + d) % 4);
        end
        for (int i = 0; i < 7; i++) counts[candidates[i]] = 1;
        entry.checked = '1;
      end
      EXACT_SINGLE: begin
        for (int f = 0; f < 4; f++) counts[4*f + base_b] = 1;
        entry.checked[base_b] = 1;
      end
      BRANCH_SINGLE: begin
        counts = '1;
        entry.checked = 7'b0001111;
      end
    endcase

    for (int i = 0; i < 7; i++)
      entry.expected[i] = (kind == EXACT_PAIR || kind == BRANCH_PAIR) ? pair_rank(candidates[i], step_offset)
                                                                     : single_rank(i % 4, step_offset);
    entry.expected_sample_rank = row_sample_rank();
    entry.expected_marks       = marks_below(step_offset);
    entry.expected_code        = {mark(step_offset), codes[step_offset]};
    if (kind == WALK_SAMPLE) entry.expected[0] = row[0][23:0];
    entry.plain_checked = kind >= WALK_FIRST ? entry.checked & 7'b0001111 : entry.checked;

    for (int k = 0; k < 16; k++) if (counts[k]) words.push_back(k);
    for (int w = 0; w < symbol_words; w++) words.push_back(16 + w);

    pending.push_back(entry);
    total = words.size();
    foreach (words[n])
      send_word(words[n], n == 0, n == total - 1, gap_chance, 6'(step_offset),
                kind != EXACT_PAIR && kind != BRANCH_PAIR, candidates);
  endtask

  // MAIN
  initial begin
    int records = 20000;
    void'($value$plusargs("records=%d", records));
    repeat (3) @(negedge clk);
    rst_n = 1;
    repeat (2) @(negedge clk);

    for (int r = 0; r < records; r++) run_record();
    @(negedge clk);
    word_valid = 0;
    repeat (LATENCY + 4) @(negedge clk);

    if (pending.size() != 0) begin
      $display("ERROR %0d records without rank_valid", pending.size());
      failed += pending.size();
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed != records) $fatal(1, "rank unit test failed");
    $finish(0);
  end
endmodule
