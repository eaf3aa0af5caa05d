#pragma once

#include <array>
#include <cstdint>
#include <cstdio>
#include <string>
#include <vector>

#include "index.hpp"

namespace seedmodel {

// Search steps come first, walk lookups after them.
enum StepKind {
  EXACT_PAIR, EXACT_SINGLE, BRANCH_PAIR, BRANCH_SINGLE,
  WALK_FIRST, WALK_STEP, WALK_MARK, WALK_SAMPLE,
  STEP_KINDS
};
constexpr int SEARCH_STEP_KINDS = WALK_FIRST;
enum SearchCase { CASE_A = 0, CASE_B = 1 };
enum SearchKind { SEARCH_EXACT, SEARCH_CASE_A, SEARCH_CASE_B, SEARCH_KINDS };
enum Status {
  STATUS_EXACT = 0,
  STATUS_MISMATCH = 1,
  STATUS_NONE = 2,
  STATUS_AMBIGUOUS = 3,
  STATUS_INDEX_ERROR = 5
};
enum Located { NOT_LOCATED = 0, LOCATED_EXACT = 1, LOCATED_MISMATCH = 2 };

// Locate
constexpr uint64_t LOCATE_OCCURRENCES = 8;
constexpr int LOCATE_BUDGET = 5;  // smallest B while locate is set
constexpr int WALK_STEPS = 15;

struct Interval {
  uint32_t lo = 0;
  uint32_t hi = 0;
  bool empty() const { return lo >= hi; }
};

struct Variant {
  int search_case;
  int position;  // seed coordinates
  int base;      // seed orientation
  Interval interval;
};

// One walk of a located seed.
struct Walk {
  int rank = 0;           // 0 to 7, suffix array order, variants in key order
  int variant = -1;       // index into the variants, -1 for an exact seed
  uint32_t index = 0;     // suffix array index where the walk starts
  uint32_t position = 0;  // text position, 0 after an index error
  int steps = 0;
  bool error = false;
};

struct SeedResult {
  Status status = STATUS_NONE;
  Interval interval;               // exact interval, zero unless the status is exact
  std::vector<Variant> variants;   // every variant found, in key order
  Located located = NOT_LOCATED;   // header bits 71:70
  std::vector<Walk> walks;         // every walk of a seed that was located or ended in an index error
};

struct Stats {
  std::array<std::array<uint64_t, 4>, STEP_KINDS> lookups{};  // step kind x bank
  std::array<std::array<uint64_t, 4>, STEP_KINDS> words{};
  std::array<uint64_t, STEP_KINDS> steps{};
  std::array<uint64_t, SEARCH_KINDS> searches{};  // searches that reached their prefix lookup
  std::array<uint64_t, SEARCH_KINDS> search_lookups{};
  std::array<uint64_t, SEARCH_KINDS> search_words{};
  uint64_t prefix_lookups = 0;
  uint64_t lookups_beyond_rows = 0;
  std::array<uint64_t, WALK_STEPS + 1> walk_steps{};  // walks that ended with a position, by steps
  uint64_t walk_errors = 0;
  uint64_t lookups_beyond_samples = 0;
};

// Register values latched into a batch.
struct Settings {
  int length = 20;
  int stride = 10;
  int budget = 4;
  bool mismatch = true;
  bool locate = false;
};

class Searcher {
 public:
  Searcher(const Index& index, Stats& stats) : index_(index), stats_(stats) {}

  // Trace of every lookup, one line each, prefixed by label.
  void set_trace(std::FILE* trace) { trace_ = trace; }
  void set_label(const std::string& label) { label_ = label; }

  // Seed bases 0 to 3, or 4 for N.
  SeedResult search(const uint8_t* seed, int length, bool mismatch);

  // Walks every occurrence of a seed with at most eight, and sets its located kind or the index
  // error status.
  void locate(SeedResult& result);

 private:
  // Words of one lookup. A sample lookup fetches its one word as word 0.
  struct Fetch {
    uint64_t word[26];
    bool present[26];
  };

  Interval prefix(const uint8_t* pattern, int length);
  void lookup(StepKind kind, uint32_t row, uint16_t counts, int symbols, int target, Fetch& fetch);
  void sample_lookup(uint32_t sample, Fetch& fetch);
  void fetch_bounds(StepKind kind, Interval in, uint16_t counts, Fetch& low, Fetch& high);
  uint32_t pair_rank(const Fetch& fetch, int pair, int offset) const;
  uint32_t single_rank(const Fetch& fetch, int base, int offset) const;

  Interval pair_step(StepKind kind, Interval in, int pair);
  Interval single_step(Interval in, int base);
  Interval exact_region(const uint8_t* pattern, int start, int end, Interval in);
  void branch_region(const uint8_t* pattern, int end, Interval in, std::vector<Variant>& found);

  uint32_t sample_number(const Fetch& fetch, uint32_t offset) const;
  Walk walk(uint32_t index);

  const Index& index_;
  Stats& stats_;
  std::FILE* trace_ = nullptr;
  std::string label_;
  SearchKind search_ = SEARCH_EXACT;
  int walk_rank_ = 0;
};

struct Record {
  uint8_t high = 0;  // bits 71:64
  uint64_t low = 0;  // bits 63:0
};

Record header_record(const SeedResult& result, int seed, int read, int following);
Record variant_record(const Variant& variant);
Record exact_position_record(const uint32_t* positions, int count);
Record mismatch_position_record(const SeedResult& result, size_t first);
std::string record_hex(const Record& record);

// Header and following records of one seed at record budget B.
std::vector<Record> seed_records(const SeedResult& result, int seed, int read, int budget);

// Records in each result frame of a batch: 160 a frame, the remainder last, one empty frame for none.
std::vector<size_t> frame_sizes(size_t records);

// Runs a script against the index and writes expected.txt, frames.txt, seeds.txt and stats.txt
// into out_dir.
void run_script(const Index& index, const std::string& script_path, const std::string& out_dir,
                const std::string& trace_path);

}  // namespace seedmodel
