#include "search.hpp"

#include <algorithm>
#include <fstream>
#include <sstream>

#include "common.hpp"

namespace seedmodel {

namespace {

const char* const KIND_NAMES[STEP_KINDS] = {"exact_pair", "exact_single", "branch_pair", "branch_single",
                                            "walk_first", "walk_step", "walk_mark", "walk_sample"};
const char* const WALK_NAMES[STEP_KINDS - SEARCH_STEP_KINDS] = {"first", "step", "mark", "sample"};
const char* const SEARCH_NAMES[SEARCH_KINDS] = {"exact", "case_a", "case_b"};

uint16_t single_counts(int base) {
  return static_cast<uint16_t>((1u << base) | (1u << (4 + base)) | (1u << (8 + base)) | (1u << (12 + base)));
}

int symbol_words(uint32_t offset) { return static_cast<int>((offset + CODES_PER_WORD - 1) / CODES_PER_WORD); }

// Walk lookups
constexpr int MARK_BITS = 12;
int mark_word(uint32_t offset) { return 8 + static_cast<int>(offset) / MARK_BITS; }
int walk_symbol_words(uint32_t offset) { return static_cast<int>(offset / CODES_PER_WORD) + 1; }

uint16_t mark_counts(uint32_t offset) {
  uint16_t counts = 0xF0;
  for (int k = 8; k <= mark_word(offset); k++) counts |= static_cast<uint16_t>(1u << k);
  return counts;
}

}  // namespace

// LOOKUPS

void Searcher::lookup(StepKind kind, uint32_t row, uint16_t counts, int symbols, int target, Fetch& fetch) {
  int bank = static_cast<int>(row & 3);
  bool walking = kind >= SEARCH_STEP_KINDS;
  stats_.lookups[kind][bank]++;
  stats_.words[kind][bank] += __builtin_popcount(counts) + symbols;
  if (!walking) {
    stats_.search_lookups[search_]++;
    stats_.search_words[search_] += __builtin_popcount(counts) + symbols;
  }

  std::fill(std::begin(fetch.present), std::end(fetch.present), false);
  std::fill(std::begin(fetch.word), std::end(fetch.word), 0);

  // A damaged index can send a bound past n. The SRAM content there is undefined, and the model
  // reads it as zero.
  bool inside = row < index_.rows;
  if (!inside) stats_.lookups_beyond_rows++;
  const uint64_t* words = inside ? index_.row(row) : nullptr;
  for (int k = 0; k < COUNT_WORDS; k++) {
    if (!(counts >> k & 1)) continue;
    fetch.present[k] = true;
    if (inside) fetch.word[k] = words[k];
  }
  for (int w = 0; w < symbols; w++) {
    fetch.present[16 + w] = true;
    if (inside) fetch.word[16 + w] = words[16 + w];
  }

  if (trace_ && walking)
    std::fprintf(trace_, "%s walk %s row %u bank %d counts %04x symbols %d target %d rank %d\n", label_.c_str(),
                 WALK_NAMES[kind - SEARCH_STEP_KINDS], row, bank, counts, symbols, target, walk_rank_);
  else if (trace_)
    std::fprintf(trace_, "%s %s %s row %u bank %d counts %04x symbols %d target %d\n", label_.c_str(),
                 SEARCH_NAMES[search_], KIND_NAMES[kind], row, bank, counts, symbols, target);
}

// The bank returns the sample as one word with index 0, so the trace shows it as count word 0.
void Searcher::sample_lookup(uint32_t sample, Fetch& fetch) {
  int bank = static_cast<int>(sample & 3);
  uint32_t address = SAMPLE_BASE + sample / 4;
  stats_.lookups[WALK_SAMPLE][bank]++;
  stats_.words[WALK_SAMPLE][bank]++;

  std::fill(std::begin(fetch.present), std::end(fetch.present), false);
  std::fill(std::begin(fetch.word), std::end(fetch.word), 0);
  fetch.present[0] = true;

  // Beyond the loaded samples the SRAM content is undefined, and the model reads it as zero.
  if (sample < index_.samples.size()) fetch.word[0] = index_.samples[sample];
  else stats_.lookups_beyond_samples++;

  if (trace_)
    std::fprintf(trace_, "%s walk sample address %u bank %d counts 0001 symbols 0 target 0 rank %d\n",
                 label_.c_str(), address, bank, walk_rank_);
}

void Searcher::fetch_bounds(StepKind kind, Interval in, uint16_t counts, Fetch& low, Fetch& high) {
  uint32_t low_row = in.lo / ROW_POSITIONS;
  uint32_t high_row = in.hi / ROW_POSITIONS;
  uint32_t low_offset = in.lo % ROW_POSITIONS;
  uint32_t high_offset = in.hi % ROW_POSITIONS;
  stats_.steps[kind]++;

  if (low_row == high_row) {
    lookup(kind, low_row, counts, symbol_words(std::max(low_offset, high_offset)), 3, low);
    high = low;
  } else {
    lookup(kind, low_row, counts, symbol_words(low_offset), 1, low);
    lookup(kind, high_row, counts, symbol_words(high_offset), 2, high);
  }
}

// RANK

uint32_t Searcher::pair_rank(const Fetch& fetch, int pair, int offset) const {
  if (!fetch.present[pair]) throw Error("model fault: pair count word not fetched");
  uint32_t count = static_cast<uint32_t>(fetch.word[pair] & BOUND_MASK);
  for (int t = 0; t < offset; t++) {
    int w = 16 + t / CODES_PER_WORD;
    if (!fetch.present[w]) throw Error("model fault: symbol word not fetched");
    if (static_cast<int>((fetch.word[w] >> (5 * (t % CODES_PER_WORD))) & 31) == pair) count++;
  }
  return count & BOUND_MASK;
}

uint32_t Searcher::single_rank(const Fetch& fetch, int base, int offset) const {
  uint32_t count = 0;
  for (int first = 0; first < 4; first++) {
    int k = 4 * first + base;
    if (!fetch.present[k]) throw Error("model fault: single count word not fetched");
    count += static_cast<uint32_t>(fetch.word[k] & BOUND_MASK);
  }
  uint32_t low_aux = static_cast<uint32_t>(fetch.word[base] >> 24) & 0xFFF;
  uint32_t high_aux = static_cast<uint32_t>(fetch.word[4 + base] >> 24) & 0x3F;
  count += low_aux | (high_aux << 12);

  for (int t = 0; t < offset; t++) {
    int w = 16 + t / CODES_PER_WORD;
    if (!fetch.present[w]) throw Error("model fault: symbol word not fetched");
    int code = static_cast<int>((fetch.word[w] >> (5 * (t % CODES_PER_WORD))) & 31);
    if ((code < 16 && code % 4 == base) || code == CODE_SEP_BASE + base) count++;
  }
  return count & BOUND_MASK;
}

// STEPS

Interval Searcher::pair_step(StepKind kind, Interval in, int pair) {
  Fetch low, high;
  fetch_bounds(kind, in, static_cast<uint16_t>(1u << pair), low, high);
  Interval out;
  out.lo = (index_.c2[pair] + pair_rank(low, pair, in.lo % ROW_POSITIONS)) & BOUND_MASK;
  out.hi = (index_.c2[pair] + pair_rank(high, pair, in.hi % ROW_POSITIONS)) & BOUND_MASK;
  return out;
}

Interval Searcher::single_step(Interval in, int base) {
  Fetch low, high;
  fetch_bounds(EXACT_SINGLE, in, single_counts(base), low, high);
  Interval out;
  out.lo = (index_.c1[base] + single_rank(low, base, in.lo % ROW_POSITIONS)) & BOUND_MASK;
  out.hi = (index_.c1[base] + single_rank(high, base, in.hi % ROW_POSITIONS)) & BOUND_MASK;
  return out;
}

Interval Searcher::prefix(const uint8_t* pattern, int length) {
  int entry = 0;
  for (int i = length - PREFIX_BASES; i < length; i++) entry = entry * 4 + pattern[i];
  stats_.prefix_lookups++;
  stats_.searches[search_]++;
  return {index_.prefix_lo[entry], index_.prefix_hi[entry]};
}

Interval Searcher::exact_region(const uint8_t* pattern, int start, int end, Interval in) {
  Interval interval = in;
  int j = end;
  while (j - 1 >= start) {
    if (interval.empty()) return interval;
    interval = pair_step(EXACT_PAIR, interval, 4 * pattern[j - 1] + pattern[j]);
    j -= 2;
  }
  if (j == start && !interval.empty()) interval = single_step(interval, pattern[start]);
  return interval;
}

void Searcher::branch_region(const uint8_t* pattern, int end, Interval in, std::vector<Variant>& found) {
  Interval path = in;
  int j = end;

  // BRANCHING PAIR STEPS
  while (j - 1 >= 0 && !path.empty()) {
    int first = pattern[j - 1];
    int last = pattern[j];

    struct Candidate {
      int pair, position, base;
    };
    std::vector<Candidate> candidates;
    candidates.push_back({4 * first + last, -1, -1});
    for (int b = 0; b < 4; b++)
      if (b != first) candidates.push_back({4 * b + last, j - 1, b});
    for (int b = 0; b < 4; b++)
      if (b != last) candidates.push_back({4 * first + b, j, b});

    uint16_t counts = 0;
    for (const Candidate& candidate : candidates) counts |= static_cast<uint16_t>(1u << candidate.pair);

    Fetch low, high;
    fetch_bounds(BRANCH_PAIR, path, counts, low, high);

    Interval next_path;
    std::vector<std::pair<Candidate, Interval>> children;
    for (const Candidate& candidate : candidates) {
      Interval out;
      out.lo = (index_.c2[candidate.pair] + pair_rank(low, candidate.pair, path.lo % ROW_POSITIONS)) & BOUND_MASK;
      out.hi = (index_.c2[candidate.pair] + pair_rank(high, candidate.pair, path.hi % ROW_POSITIONS)) & BOUND_MASK;
      if (candidate.position < 0) next_path = out;
      else if (!out.empty()) children.push_back({candidate, out});
    }

    // Children finish the region with exact steps on the same boundaries.
    for (const auto& [candidate, interval] : children) {
      Interval child = exact_region(pattern, 0, j - 2, interval);
      if (!child.empty()) found.push_back({0, candidate.position, candidate.base, child});
    }

    path = next_path;
    j -= 2;
  }

  // BRANCHING SINGLE STEP
  if (j == 0 && !path.empty()) {
    Fetch low, high;
    fetch_bounds(BRANCH_SINGLE, path, 0xFFFF, low, high);
    for (int b = 0; b < 4; b++) {
      if (b == pattern[0]) continue;
      Interval out;
      out.lo = (index_.c1[b] + single_rank(low, b, path.lo % ROW_POSITIONS)) & BOUND_MASK;
      out.hi = (index_.c1[b] + single_rank(high, b, path.hi % ROW_POSITIONS)) & BOUND_MASK;
      if (!out.empty()) found.push_back({0, 0, b, out});
    }
  }
}

SeedResult Searcher::search(const uint8_t* seed, int length, bool mismatch) {
  SeedResult result;
  for (int i = 0; i < length; i++) {
    if (seed[i] > 3) {
      result.status = STATUS_AMBIGUOUS;
      return result;
    }
  }

  // EXACT
  search_ = SEARCH_EXACT;
  Interval exact = exact_region(seed, 0, length - 8, prefix(seed, length));
  if (!exact.empty()) {
    result.status = STATUS_EXACT;
    result.interval = exact;
    return result;
  }
  if (!mismatch) return result;

  int half = length / 2;

  // CASE A
  search_ = SEARCH_CASE_A;
  Interval start = exact_region(seed, half, length - 8, prefix(seed, length));
  std::vector<Variant> found;
  if (!start.empty()) branch_region(seed, half - 1, start, found);
  for (Variant& variant : found) {
    variant.search_case = CASE_A;
    result.variants.push_back(variant);
  }

  // CASE B
  search_ = SEARCH_CASE_B;
  uint8_t reverse[MAX_SEED];
  for (int i = 0; i < length; i++) reverse[i] = static_cast<uint8_t>(3 - seed[length - 1 - i]);
  start = exact_region(reverse, length - half, length - 8, prefix(reverse, length));
  found.clear();
  if (!start.empty()) branch_region(reverse, length - half - 1, start, found);
  for (Variant& variant : found) {
    variant.search_case = CASE_B;
    variant.position = length - 1 - variant.position;
    variant.base = 3 - variant.base;
    result.variants.push_back(variant);
  }

  std::sort(result.variants.begin(), result.variants.end(), [](const Variant& x, const Variant& y) {
    if (x.search_case != y.search_case) return x.search_case < y.search_case;
    if (x.position != y.position) return x.position < y.position;
    return x.base < y.base;
  });
  result.status = result.variants.empty() ? STATUS_NONE : STATUS_MISMATCH;
  return result;
}

// WALKS

namespace {

uint64_t fetched_word(const uint64_t* words, const bool* present, int w) {
  if (!present[w]) throw Error("model fault: walk word " + std::to_string(w) + " not fetched");
  return words[w];
}

}  // namespace

uint32_t Searcher::sample_number(const Fetch& fetch, uint32_t offset) const {
  uint32_t rank = 0;
  for (int c = 0; c < 4; c++)
    rank |= static_cast<uint32_t>((fetched_word(fetch.word, fetch.present, 4 + c) >> 30) & 0x3F) << (6 * c);

  uint32_t below = 0;
  for (int k = 8; k <= mark_word(offset); k++) {
    uint64_t marks = (fetched_word(fetch.word, fetch.present, k) >> 24) & 0xFFF;
    if (k == mark_word(offset)) marks &= (1u << (offset % MARK_BITS)) - 1;
    below += static_cast<uint32_t>(__builtin_popcountll(marks));
  }
  return rank + below;
}

Walk Searcher::walk(uint32_t index) {
  Walk walk;
  walk.index = index;
  uint32_t j = index;
  int base = 0;                 // base of the next step
  bool after_separator = false; // the last step was on a code 16 + c
  Fetch fetch;

  auto is_marked = [&](uint32_t offset) {
    return (fetched_word(fetch.word, fetch.present, mark_word(offset)) >> (24 + offset % MARK_BITS)) & 1;
  };
  auto finish = [&](uint32_t offset) {
    uint32_t sample = sample_number(fetch, offset);
    sample_lookup(sample, fetch);
    walk.position = static_cast<uint32_t>((fetched_word(fetch.word, fetch.present, 0) & BOUND_MASK) + walk.steps) &
                    BOUND_MASK;
    stats_.walk_steps[walk.steps]++;
    return walk;
  };
  auto fail = [&]() {
    walk.error = true;
    stats_.walk_errors++;
    return walk;
  };

  while (true) {
    uint32_t row = j / ROW_POSITIONS;
    uint32_t offset = j % ROW_POSITIONS;

    // A separator step lands on a segment start, which needs no code.
    if (after_separator) {
      lookup(WALK_MARK, row, mark_counts(offset), 0, 0, fetch);
      if (!is_marked(offset)) return fail();
      return finish(offset);
    }

    // MARK BEFORE CODE
    if (walk.steps == 0)
      lookup(WALK_FIRST, row, 0xFFFF, walk_symbol_words(offset), 0, fetch);
    else
      lookup(WALK_STEP, row, static_cast<uint16_t>(single_counts(base) | 1u << mark_word(offset)),
             walk_symbol_words(offset), 0, fetch);
    if (is_marked(offset)) {
      if (walk.steps > 0) lookup(WALK_MARK, row, mark_counts(offset), 0, 0, fetch);
      return finish(offset);
    }
    if (walk.steps == WALK_STEPS) return fail();

    // STEP
    int word = 16 + static_cast<int>(offset) / CODES_PER_WORD;
    int code = static_cast<int>((fetched_word(fetch.word, fetch.present, word) >> (5 * (offset % CODES_PER_WORD))) & 31);
    if (code >= CODE_SEP_FIRST) return fail();
    if (walk.steps == 0) base = code & 3;
    after_separator = code >= CODE_SEP_BASE;
    j = (index_.c1[base] + single_rank(fetch, base, static_cast<int>(offset))) & BOUND_MASK;
    base = code >> 2;
    walk.steps++;
  }
}

void Searcher::locate(SeedResult& result) {
  struct Span {
    int variant;
    Interval interval;
  };
  std::vector<Span> spans;
  Located kind = NOT_LOCATED;
  if (result.status == STATUS_EXACT) {
    if (result.interval.hi - result.interval.lo <= LOCATE_OCCURRENCES) {
      spans.push_back({-1, result.interval});
      kind = LOCATED_EXACT;
    }
  } else if (result.status == STATUS_MISMATCH) {
    uint64_t occurrences = 0;
    for (const Variant& variant : result.variants) occurrences += variant.interval.hi - variant.interval.lo;
    if (occurrences <= LOCATE_OCCURRENCES) {
      for (size_t v = 0; v < result.variants.size(); v++) spans.push_back({static_cast<int>(v), result.variants[v].interval});
      kind = LOCATED_MISMATCH;
    }
  }
  if (kind == NOT_LOCATED) return;

  bool error = false;
  for (const Span& span : spans) {
    for (uint32_t j = span.interval.lo; j < span.interval.hi; j++) {
      walk_rank_ = static_cast<int>(result.walks.size());
      Walk walk = this->walk(j);
      walk.rank = walk_rank_;
      walk.variant = span.variant;
      error |= walk.error;
      result.walks.push_back(walk);
    }
  }
  walk_rank_ = 0;

  if (error) result.status = STATUS_INDEX_ERROR;
  else result.located = kind;
}

// RECORDS

Record header_record(const SeedResult& result, int seed, int read, int following) {
  uint64_t lo = 0, hi = 0;
  if (result.status == STATUS_EXACT) {
    lo = result.interval.lo;
    hi = result.interval.hi;
  } else if (result.status == STATUS_MISMATCH) {
    lo = result.variants.size();
    if (result.located == LOCATED_MISMATCH) hi = result.walks.size();
  }
  Record record;
  record.low = (lo & BOUND_MASK) | ((hi & BOUND_MASK) << 24) | (static_cast<uint64_t>(seed & 0xFF) << 48) |
               (static_cast<uint64_t>(read & 0xFF) << 56);
  record.high = static_cast<uint8_t>((result.status & 7) | ((following & 7) << 3) | ((result.located & 3) << 6));
  return record;
}

Record variant_record(const Variant& variant) {
  Record record;
  record.low = (variant.interval.lo & BOUND_MASK) | (static_cast<uint64_t>(variant.interval.hi & BOUND_MASK) << 24) |
               (static_cast<uint64_t>(variant.position & 31) << 48) | (static_cast<uint64_t>(variant.base & 3) << 53) |
               (static_cast<uint64_t>(variant.search_case & 1) << 55);
  return record;
}

// Three positions in bits 23:0, 47:24 and 71:48.
Record exact_position_record(const uint32_t* positions, int count) {
  uint64_t fields[3] = {};
  for (int k = 0; k < count && k < 3; k++) fields[k] = positions[k] & BOUND_MASK;
  Record record;
  record.low = fields[0] | fields[1] << 24 | (fields[2] & 0xFFFF) << 48;
  record.high = static_cast<uint8_t>(fields[2] >> 16);
  return record;
}

// Walks first and first + 1, each a position with its variant's key in 32 bits.
Record mismatch_position_record(const SeedResult& result, size_t first) {
  Record record;
  for (size_t k = first; k < first + 2 && k < result.walks.size(); k++) {
    const Walk& walk = result.walks[k];
    const Variant& variant = result.variants[walk.variant];
    uint64_t field = (walk.position & BOUND_MASK) | static_cast<uint64_t>(variant.position & 31) << 24 |
                     static_cast<uint64_t>(variant.base & 3) << 29 | static_cast<uint64_t>(variant.search_case & 1) << 31;
    record.low |= field << (32 * (k - first));
  }
  return record;
}

std::vector<Record> seed_records(const SeedResult& result, int seed, int read, int budget) {
  std::vector<Record> records;
  size_t positions = result.walks.size();

  if (result.located == LOCATED_EXACT) {
    int following = static_cast<int>((positions + 2) / 3);
    records.push_back(header_record(result, seed, read, following));
    std::vector<uint32_t> values;
    for (const Walk& walk : result.walks) values.push_back(walk.position);
    for (size_t k = 0; k < positions; k += 3)
      records.push_back(exact_position_record(&values[k], static_cast<int>(std::min<size_t>(3, positions - k))));
  } else if (result.located == LOCATED_MISMATCH) {
    int following = static_cast<int>((positions + 1) / 2);
    records.push_back(header_record(result, seed, read, following));
    for (size_t k = 0; k < positions; k += 2) records.push_back(mismatch_position_record(result, k));
  } else if (result.status == STATUS_INDEX_ERROR) {
    records.push_back(header_record(result, seed, read, 0));
  } else {
    int following = std::min<int>(static_cast<int>(result.variants.size()), budget - 1);
    records.push_back(header_record(result, seed, read, following));
    for (int v = 0; v < following; v++) records.push_back(variant_record(result.variants[v]));
  }
  return records;
}

std::string record_hex(const Record& record) {
  char text[24];
  std::snprintf(text, sizeof text, "%02x%016llx", record.high, static_cast<unsigned long long>(record.low));
  return text;
}

// FRAMES

std::vector<size_t> frame_sizes(size_t records) {
  std::vector<size_t> sizes;
  for (size_t left = records; left > RECORDS_PER_FRAME; left -= RECORDS_PER_FRAME) sizes.push_back(RECORDS_PER_FRAME);
  sizes.push_back(records == 0 ? 0 : (records - 1) % RECORDS_PER_FRAME + 1);
  return sizes;
}

// SCRIPT

namespace {

struct Totals {
  uint64_t batches = 0;
  uint64_t reads = 0;
  uint64_t reads_seeded = 0;
  uint64_t seeds = 0;
  uint64_t status[4] = {};
  uint64_t variants = 0;
  uint64_t variants_sent = 0;
  uint64_t records = 0;
  uint64_t refused_writes = 0;

  // Batches with locate set
  uint64_t locate_batches = 0;
  uint64_t locate_reads = 0;
  uint64_t locate_seeds = 0;
  uint64_t located[3] = {};  // by located kind
  uint64_t located_positions = 0;
  uint64_t index_errors = 0;
};

struct ScriptError : Error {
  ScriptError(const std::string& path, size_t line, const std::string& message)
      : Error(path + ":" + std::to_string(line) + ": " + message) {}
};

int parse_value(const std::string& path, size_t line, std::istringstream& fields) {
  long value;
  std::string rest;
  if (!(fields >> value) || (fields >> rest)) throw ScriptError(path, line, "expected one decimal value");
  return static_cast<int>(std::max(-1L, std::min(value, 100000L)));
}

void write_stats(const std::string& path, const Totals& totals, const Stats& stats) {
  std::FILE* out = std::fopen(path.c_str(), "w");
  if (!out) throw Error("cannot write " + path);
  double reads = totals.reads ? static_cast<double>(totals.reads) : 1.0;

  std::fprintf(out, "batches %llu\n", static_cast<unsigned long long>(totals.batches));
  std::fprintf(out, "reads %llu\n", static_cast<unsigned long long>(totals.reads));
  std::fprintf(out, "reads_seeded %llu\n", static_cast<unsigned long long>(totals.reads_seeded));
  std::fprintf(out, "share_seeded %.6f\n", totals.reads_seeded / reads);
  std::fprintf(out, "seeds %llu\n", static_cast<unsigned long long>(totals.seeds));
  const char* status_names[4] = {"exact", "mismatch", "none", "ambiguous"};
  for (int s = 0; s < 4; s++)
    std::fprintf(out, "seeds_%s %llu\n", status_names[s], static_cast<unsigned long long>(totals.status[s]));
  std::fprintf(out, "variants_found %llu\n", static_cast<unsigned long long>(totals.variants));
  std::fprintf(out, "variants_sent %llu\n", static_cast<unsigned long long>(totals.variants_sent));
  std::fprintf(out, "records %llu\n", static_cast<unsigned long long>(totals.records));
  std::fprintf(out, "refused_writes %llu\n", static_cast<unsigned long long>(totals.refused_writes));
  std::fprintf(out, "prefix_lookups_per_read %.3f\n", stats.prefix_lookups / reads);
  std::fprintf(out, "lookups_beyond_rows %llu\n", static_cast<unsigned long long>(stats.lookups_beyond_rows));

  uint64_t all_lookups = 0, all_words = 0;
  uint64_t bank_lookups[4] = {}, bank_words[4] = {};
  for (int kind = 0; kind < SEARCH_STEP_KINDS; kind++) {
    uint64_t kind_lookups = 0, kind_words = 0;
    for (int bank = 0; bank < 4; bank++) {
      std::fprintf(out, "lookups %s bank%d %llu\n", KIND_NAMES[kind], bank,
                   static_cast<unsigned long long>(stats.lookups[kind][bank]));
      std::fprintf(out, "words %s bank%d %llu\n", KIND_NAMES[kind], bank,
                   static_cast<unsigned long long>(stats.words[kind][bank]));
      kind_lookups += stats.lookups[kind][bank];
      kind_words += stats.words[kind][bank];
      bank_lookups[bank] += stats.lookups[kind][bank];
      bank_words[bank] += stats.words[kind][bank];
    }
    std::fprintf(out, "steps_per_read %s %.3f\n", KIND_NAMES[kind], stats.steps[kind] / reads);
    std::fprintf(out, "lookups_per_read %s %.3f\n", KIND_NAMES[kind], kind_lookups / reads);
    std::fprintf(out, "words_per_read %s %.3f\n", KIND_NAMES[kind], kind_words / reads);
    all_lookups += kind_lookups;
    all_words += kind_words;
  }
  for (int bank = 0; bank < 4; bank++) {
    std::fprintf(out, "lookups_per_read bank%d %.3f\n", bank, bank_lookups[bank] / reads);
    std::fprintf(out, "words_per_read bank%d %.3f\n", bank, bank_words[bank] / reads);
  }
  for (int search = 0; search < SEARCH_KINDS; search++) {
    double count = stats.searches[search] ? static_cast<double>(stats.searches[search]) : 1.0;
    std::fprintf(out, "searches %s %llu\n", SEARCH_NAMES[search], static_cast<unsigned long long>(stats.searches[search]));
    std::fprintf(out, "lookups_per_search %s %.3f\n", SEARCH_NAMES[search], stats.search_lookups[search] / count);
    std::fprintf(out, "words_per_search %s %.3f\n", SEARCH_NAMES[search], stats.search_words[search] / count);
  }
  std::fprintf(out, "lookups_per_read all %.3f\n", all_lookups / reads);
  std::fprintf(out, "words_per_read all %.3f\n", all_words / reads);

  // LOCATE
  // Written only when a batch had locate set, so the file of a script without locate is unchanged.
  // Figures a read count every read of the script, as the search figures do.
  if (totals.locate_batches > 0) {
    double seeds = totals.locate_seeds ? static_cast<double>(totals.locate_seeds) : 1.0;
    std::fprintf(out, "locate_batches %llu\n", static_cast<unsigned long long>(totals.locate_batches));
    std::fprintf(out, "locate_reads %llu\n", static_cast<unsigned long long>(totals.locate_reads));
    std::fprintf(out, "locate_seeds %llu\n", static_cast<unsigned long long>(totals.locate_seeds));
    std::fprintf(out, "located_exact %llu\n", static_cast<unsigned long long>(totals.located[LOCATED_EXACT]));
    std::fprintf(out, "located_mismatch %llu\n", static_cast<unsigned long long>(totals.located[LOCATED_MISMATCH]));
    std::fprintf(out, "share_located_exact %.6f\n", totals.located[LOCATED_EXACT] / seeds);
    std::fprintf(out, "share_located_mismatch %.6f\n", totals.located[LOCATED_MISMATCH] / seeds);
    std::fprintf(out, "index_error_seeds %llu\n", static_cast<unsigned long long>(totals.index_errors));
    std::fprintf(out, "located_positions %llu\n", static_cast<unsigned long long>(totals.located_positions));
    std::fprintf(out, "located_positions_per_read %.3f\n", totals.located_positions / reads);

    uint64_t walks = 0, steps = 0;
    int largest = 0;
    for (int k = 0; k <= WALK_STEPS; k++) {
      std::fprintf(out, "walk_steps %d %llu\n", k, static_cast<unsigned long long>(stats.walk_steps[k]));
      walks += stats.walk_steps[k];
      steps += k * stats.walk_steps[k];
      if (stats.walk_steps[k]) largest = k;
    }
    std::fprintf(out, "walks %llu\n", static_cast<unsigned long long>(walks));
    std::fprintf(out, "walk_errors %llu\n", static_cast<unsigned long long>(stats.walk_errors));
    std::fprintf(out, "walk_steps_mean %.3f\n", walks ? static_cast<double>(steps) / walks : 0.0);
    std::fprintf(out, "walk_steps_max %d\n", largest);
    std::fprintf(out, "lookups_beyond_samples %llu\n", static_cast<unsigned long long>(stats.lookups_beyond_samples));

    uint64_t walk_lookups = 0, walk_words = 0;
    uint64_t walk_bank_lookups[4] = {}, walk_bank_words[4] = {};
    for (int kind = SEARCH_STEP_KINDS; kind < STEP_KINDS; kind++) {
      uint64_t kind_lookups = 0, kind_words = 0;
      for (int bank = 0; bank < 4; bank++) {
        std::fprintf(out, "lookups %s bank%d %llu\n", KIND_NAMES[kind], bank,
                     static_cast<unsigned long long>(stats.lookups[kind][bank]));
        std::fprintf(out, "words %s bank%d %llu\n", KIND_NAMES[kind], bank,
                     static_cast<unsigned long long>(stats.words[kind][bank]));
        kind_lookups += stats.lookups[kind][bank];
        kind_words += stats.words[kind][bank];
        walk_bank_lookups[bank] += stats.lookups[kind][bank];
        walk_bank_words[bank] += stats.words[kind][bank];
      }
      std::fprintf(out, "lookups_per_read %s %.3f\n", KIND_NAMES[kind], kind_lookups / reads);
      std::fprintf(out, "words_per_read %s %.3f\n", KIND_NAMES[kind], kind_words / reads);
      walk_lookups += kind_lookups;
      walk_words += kind_words;
    }
    double walk_count = walks + stats.walk_errors ? static_cast<double>(walks + stats.walk_errors) : 1.0;
    std::fprintf(out, "lookups_per_walk %.3f\n", walk_lookups / walk_count);
    std::fprintf(out, "words_per_walk %.3f\n", walk_words / walk_count);
    std::fprintf(out, "lookups_per_read walks %.3f\n", walk_lookups / reads);
    std::fprintf(out, "words_per_read walks %.3f\n", walk_words / reads);
    for (int bank = 0; bank < 4; bank++) {
      std::fprintf(out, "lookups_per_read with_walks bank%d %.3f\n", bank,
                   (bank_lookups[bank] + walk_bank_lookups[bank]) / reads);
      std::fprintf(out, "words_per_read with_walks bank%d %.3f\n", bank, (bank_words[bank] + walk_bank_words[bank]) / reads);
    }
    std::fprintf(out, "lookups_per_read with_walks %.3f\n", (all_lookups + walk_lookups) / reads);
    std::fprintf(out, "words_per_read with_walks %.3f\n", (all_words + walk_words) / reads);
  }
  if (std::ferror(out) || std::fclose(out) != 0) throw Error("write failed on " + path);
}

}  // namespace

void run_script(const Index& index, const std::string& script_path, const std::string& out_dir,
                const std::string& trace_path) {
  std::ifstream script(script_path);
  if (!script) throw Error("cannot open script " + script_path);

  std::string expected_path = out_dir + "/expected.txt";
  std::string seeds_path = out_dir + "/seeds.txt";
  std::string frames_path = out_dir + "/frames.txt";
  std::FILE* expected = std::fopen(expected_path.c_str(), "w");
  std::FILE* seeds = std::fopen(seeds_path.c_str(), "w");
  std::FILE* frames = std::fopen(frames_path.c_str(), "w");
  if (!expected || !seeds || !frames) throw Error("cannot write results into " + out_dir);
  std::FILE* trace = nullptr;
  if (!trace_path.empty()) {
    trace = std::fopen(trace_path.c_str(), "w");
    if (!trace) throw Error("cannot write " + trace_path);
  }

  Stats stats;
  Totals totals;
  Searcher searcher(index, stats);
  searcher.set_trace(trace);

  Settings registers;
  Settings latched;
  bool in_batch = false;
  std::vector<std::string> reads;

  std::string line;
  size_t line_number = 0;
  while (std::getline(script, line)) {
    line_number++;
    std::istringstream fields(line);
    std::string command;
    if (!(fields >> command) || command[0] == '#') continue;

    // REGISTER WRITES
    // A write between batch and end is refused as a script error, because a host sends the batch
    // frame at end and the model could not tell which batch the write precedes.
    if (command == "length" || command == "stride" || command == "budget" || command == "mismatch" ||
        command == "locate") {
      if (in_batch) throw ScriptError(script_path, line_number, command + " inside a batch");
      int value = parse_value(script_path, line_number, fields);
      bool accepted = true;
      bool locate_rule = false;
      if (command == "length") {
        accepted = value >= MIN_SEED && value <= MAX_SEED;
        if (accepted) registers.length = value;
      } else if (command == "stride") {
        accepted = value >= 1 && value <= 255;
        if (accepted) registers.stride = value;
      } else if (command == "budget") {
        accepted = value >= 1 && value <= 8;
        locate_rule = accepted && registers.locate && value < LOCATE_BUDGET;
        if (accepted && !locate_rule) registers.budget = value;
      } else if (command == "mismatch") {
        accepted = value == 0 || value == 1;
        if (accepted) registers.mismatch = value == 1;
      } else {
        accepted = value == 0 || value == 1;
        locate_rule = value == 1 && registers.budget < LOCATE_BUDGET;
        if (accepted && !locate_rule) registers.locate = value == 1;
      }
      if (!accepted) {
        totals.refused_writes++;
        std::fprintf(stderr, "%s:%zu: %s %d is out of range and is refused\n", script_path.c_str(), line_number,
                     command.c_str(), value);
      } else if (locate_rule) {
        totals.refused_writes++;
        std::fprintf(stderr, "%s:%zu: %s %d would leave locate set with B below 5 and is refused\n",
                     script_path.c_str(), line_number, command.c_str(), value);
      }
      continue;
    }

    // BATCHES
    if (command == "batch") {
      if (in_batch) throw ScriptError(script_path, line_number, "batch inside a batch");
      in_batch = true;
      latched = registers;
      reads.clear();
      continue;
    }
    if (command == "read") {
      if (!in_batch) throw ScriptError(script_path, line_number, "read outside a batch");
      std::string bases;
      fields >> bases;
      std::string rest;
      if (fields >> rest) throw ScriptError(script_path, line_number, "more than one field after read");
      if (bases.size() > MAX_READ) throw ScriptError(script_path, line_number, "read longer than 255 bases");
      if (bases.find_first_not_of("ACGTN") != std::string::npos)
        throw ScriptError(script_path, line_number, "read holds a letter other than A, C, G, T, N");
      if (reads.size() == MAX_READS_PER_BATCH)
        throw ScriptError(script_path, line_number, "more than 255 reads in a batch");
      reads.push_back(bases);
      continue;
    }
    if (command != "end") throw ScriptError(script_path, line_number, "unknown command '" + command + "'");
    if (!in_batch) throw ScriptError(script_path, line_number, "end outside a batch");
    in_batch = false;

    // SEARCH THE BATCH
    std::vector<Record> records;
    for (size_t r = 0; r < reads.size(); r++) {
      const std::string& bases = reads[r];
      int length = static_cast<int>(bases.size());
      int seed_count = length >= latched.length ? (length - latched.length) / latched.stride + 1 : 0;
      bool seeded = false;

      for (int s = 0; s < seed_count; s++) {
        uint8_t seed[MAX_SEED];
        for (int i = 0; i < latched.length; i++) {
          int code = base_code(bases[s * latched.stride + i]);
          seed[i] = static_cast<uint8_t>(code < 0 ? 4 : code);
        }
        if (trace) searcher.set_label(std::to_string(totals.batches) + " " + std::to_string(r) + " " + std::to_string(s));
        SeedResult result = searcher.search(seed, latched.length, latched.mismatch);
        Status searched = result.status;
        if (latched.locate) searcher.locate(result);

        std::vector<Record> seed_list = seed_records(result, s, static_cast<int>(r), latched.budget);
        records.insert(records.end(), seed_list.begin(), seed_list.end());

        std::fprintf(seeds, "seed %llu %zu %d %d %u %u %zu\n", static_cast<unsigned long long>(totals.batches), r, s,
                     result.status, result.interval.lo, result.interval.hi, result.variants.size());
        for (const Variant& variant : result.variants)
          std::fprintf(seeds, "variant %d %d %d %u %u\n", variant.search_case, variant.position, variant.base,
                       variant.interval.lo, variant.interval.hi);
        for (const Walk& walk : result.walks) {
          if (walk.error) std::fprintf(seeds, "position %d error %d\n", walk.rank, walk.steps);
          else std::fprintf(seeds, "position %d %u %d\n", walk.rank, walk.position, walk.steps);
        }

        totals.seeds++;
        totals.status[searched]++;
        totals.variants += result.variants.size();
        if (result.located == NOT_LOCATED && result.status != STATUS_INDEX_ERROR)
          totals.variants_sent += seed_list.size() - 1;
        if (searched == STATUS_EXACT || searched == STATUS_MISMATCH) seeded = true;
        if (latched.locate) {
          totals.locate_seeds++;
          totals.located[result.located]++;
          if (result.located != NOT_LOCATED) totals.located_positions += result.walks.size();
          if (result.status == STATUS_INDEX_ERROR) totals.index_errors++;
        }
      }
      totals.reads++;
      if (seeded) totals.reads_seeded++;
      if (latched.locate) totals.locate_reads++;
    }
    if (latched.locate) totals.locate_batches++;

    std::fprintf(expected, "batch %llu %zu\n", static_cast<unsigned long long>(totals.batches), records.size());
    for (const Record& record : records) std::fprintf(expected, "%s\n", record_hex(record).c_str());
    std::vector<size_t> sizes = frame_sizes(records.size());
    std::fprintf(frames, "batch %llu frames %zu", static_cast<unsigned long long>(totals.batches), sizes.size());
    for (size_t size : sizes) std::fprintf(frames, " %zu", size);
    std::fprintf(frames, "\n");
    totals.records += records.size();
    totals.batches++;
  }
  if (in_batch) throw ScriptError(script_path, line_number, "script ends inside a batch");

  bool failed = std::ferror(expected) || std::ferror(seeds) || std::ferror(frames);
  failed |= std::fclose(expected) != 0;
  failed |= std::fclose(seeds) != 0;
  failed |= std::fclose(frames) != 0;
  if (trace) failed |= std::fclose(trace) != 0;
  if (failed) throw Error("write failed in " + out_dir);

  write_stats(out_dir + "/stats.txt", totals, stats);
}

}  // namespace seedmodel
