#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

#include "common.hpp"
#include "generator.hpp"
#include "index.hpp"
#include "reference.hpp"
#include "search.hpp"
#include "suffix_array.hpp"

using namespace seedmodel;

namespace {

int passed = 0;
int failed = 0;

void report(bool ok, const std::string& name, const std::string& detail = "") {
  if (ok) {
    passed++;
    std::printf("PASS %s\n", name.c_str());
  } else {
    failed++;
    std::printf("FAIL %s %s\n", name.c_str(), detail.c_str());
  }
}

// NAIVE SUFFIX ORDER

std::vector<int32_t> naive_suffix_array(const std::vector<uint8_t>& symbols) {
  std::vector<int32_t> sa(symbols.size());
  for (size_t i = 0; i < sa.size(); i++) sa[i] = static_cast<int32_t>(i);
  std::sort(sa.begin(), sa.end(), [&](int32_t a, int32_t b) {
    return std::lexicographical_compare(symbols.begin() + a, symbols.end(), symbols.begin() + b, symbols.end());
  });
  return sa;
}

// Symbol d places before i, reading the text cyclically.
uint8_t before(const std::vector<uint8_t>& symbols, size_t i, size_t d) {
  return i >= d ? symbols[i - d] : symbols[symbols.size() + i - d];
}

// NAIVE INDEX IMAGES

struct NaiveImages {
  std::vector<std::vector<uint64_t>> banks;
  std::vector<uint32_t> prefix;  // lo, hi per entry
  std::string params;
};

NaiveImages naive_images(const std::vector<uint8_t>& symbols) {
  size_t n = symbols.size();
  std::vector<int32_t> sa = naive_suffix_array(symbols);

  auto segment_start = [&](size_t p) { return symbols[p] != SEPARATOR && (p == 0 || symbols[p - 1] == SEPARATOR); };
  auto sampled = [&](size_t p) { return p % 16 == 0 || segment_start(p); };
  auto code = [&](size_t j) -> uint64_t {
    uint8_t last = before(symbols, sa[j], 1);
    uint8_t first = before(symbols, sa[j], 2);
    if (last == SEPARATOR) return 20;
    if (first == SEPARATOR) return 16 + last - 1;
    return 4 * (first - 1) + (last - 1);
  };

  size_t rows = n / 64 + 1;
  std::vector<uint32_t> samples;
  for (size_t j = 0; j < n; j++)
    if (sampled(sa[j])) samples.push_back(static_cast<uint32_t>(sa[j]));

  NaiveImages images;
  images.banks.resize(4);
  for (size_t b = 0; b < 4; b++) {
    size_t bank_rows = 0, bank_samples = 0;
    for (size_t r = b; r < rows; r += 4) bank_rows++;
    for (size_t s = b; s < samples.size(); s += 4) bank_samples++;
    size_t size = bank_samples ? 0x194000 + bank_samples : bank_rows * 26;
    images.banks[b].assign(size, 0);
  }

  std::vector<uint64_t> occ(16, 0), separators(4, 0);
  uint64_t rank = 0;
  for (size_t r = 0; r < rows; r++) {
    uint64_t marks = 0;
    for (size_t t = 0; t < 64 && 64 * r + t < n; t++)
      if (sampled(sa[64 * r + t])) marks |= 1ull << t;

    uint64_t aux[16] = {};
    for (int c = 0; c < 4; c++) {
      aux[c] = separators[c] % 4096;
      aux[4 + c] = separators[c] / 4096 + 64 * ((rank >> (6 * c)) % 64);
    }
    for (int m = 0; m < 5; m++) aux[8 + m] = (marks >> (12 * m)) % 4096;
    aux[13] = marks >> 60;

    std::vector<uint64_t>& bank = images.banks[r % 4];
    size_t base = (r / 4) * 26;
    for (int k = 0; k < 16; k++) bank[base + k] = aux[k] * (1ull << 24) + occ[k];
    for (size_t t = 0; t < 70; t++) {
      uint64_t value = (t < 64 && 64 * r + t < n) ? code(64 * r + t) : 31;
      bank[base + 16 + t / 7] += value << (5 * (t % 7));
    }

    for (size_t t = 0; t < 64 && 64 * r + t < n; t++) {
      uint64_t value = code(64 * r + t);
      if (value < 16) occ[value]++;
      else if (value < 20) separators[value - 16]++;
    }
    rank += __builtin_popcountll(marks);
  }
  for (size_t s = 0; s < samples.size(); s++) images.banks[s % 4][0x194000 + s / 4] = samples[s];

  // Prefix table: suffixes below a 7-mer are counted from a histogram of 7-symbol keys in base 5.
  std::vector<uint64_t> below(78126, 0);
  for (size_t i = 0; i < n; i++) {
    size_t key = 0;
    for (size_t d = 0; d < 7; d++) key = key * 5 + (i + d < n ? symbols[i + d] : 0);
    below[key + 1]++;
  }
  for (size_t k = 1; k < below.size(); k++) below[k] += below[k - 1];
  images.prefix.resize(2 * 16384);
  for (size_t e = 0; e < 16384; e++) {
    size_t key = 0;
    for (int d = 6; d >= 0; d--) key = key * 5 + ((e >> (2 * d)) & 3) + 1;
    images.prefix[2 * e] = static_cast<uint32_t>(below[key]);
    images.prefix[2 * e + 1] = static_cast<uint32_t>(below[key + 1]);
  }

  // C arrays by counting suffixes whose leading symbols sort below
  std::ostringstream params;
  params << "n " << n << "\nrows " << rows << "\n";
  for (int a = 1; a <= 4; a++) {
    for (int b = 1; b <= 4; b++) {
      size_t count = 0;
      for (size_t i = 0; i < n; i++) {
        int first = symbols[i];
        int second = i + 1 < n ? symbols[i + 1] : -1;
        if (first < a || (first == a && second < b)) count++;
      }
      params << "C2 " << 4 * (a - 1) + (b - 1) << " " << count << "\n";
    }
  }
  for (int c = 1; c <= 4; c++) {
    size_t count = 0;
    for (size_t i = 0; i < n; i++)
      if (symbols[i] < c) count++;
    params << "C1 " << c - 1 << " " << count << "\n";
  }
  images.params = params.str();
  return images;
}

std::vector<unsigned char> slurp(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) return {};
  return std::vector<unsigned char>(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

std::string describe(size_t bank, size_t address) {
  if (address >= 0x194000) return "sample " + std::to_string(4 * (address - 0x194000) + bank);
  return "row " + std::to_string(4 * (address / 26) + bank) + " word " + std::to_string(address % 26);
}

// Compares a case directory's index with the naive images, returns the differences found.
std::vector<std::string> compare_case(const std::vector<uint8_t>& symbols, const std::string& case_dir) {
  NaiveImages images = naive_images(symbols);
  std::vector<std::string> faults;

  for (size_t b = 0; b < 4; b++) {
    std::string path = case_dir + "/index/bank" + std::to_string(b) + ".bin";
    std::vector<unsigned char> file = slurp(path);
    if (file.size() != images.banks[b].size() * 8) {
      faults.push_back(path + " holds " + std::to_string(file.size()) + " bytes, expected " +
                       std::to_string(images.banks[b].size() * 8));
      continue;
    }
    for (size_t a = 0; a < images.banks[b].size(); a++) {
      uint64_t word = 0;
      for (int i = 0; i < 8; i++) word |= static_cast<uint64_t>(file[8 * a + i]) << (8 * i);
      if (word != images.banks[b][a] && faults.size() < 20) {
        char text[160];
        std::snprintf(text, sizeof text, "bank %zu address 0x%zx (%s) is %09llx, expected %09llx", b, a,
                      describe(b, a).c_str(), static_cast<unsigned long long>(word),
                      static_cast<unsigned long long>(images.banks[b][a]));
        faults.push_back(text);
      }
    }
  }

  std::vector<unsigned char> prefix = slurp(case_dir + "/index/prefix.bin");
  if (prefix.size() != 16384 * 8) {
    faults.push_back("prefix.bin has " + std::to_string(prefix.size()) + " bytes");
  } else {
    for (size_t k = 0; k < 2 * 16384; k++) {
      uint32_t value = prefix[4 * k] | prefix[4 * k + 1] << 8 | prefix[4 * k + 2] << 16 |
                       static_cast<uint32_t>(prefix[4 * k + 3]) << 24;
      if (value != images.prefix[k] && faults.size() < 40)
        faults.push_back("prefix entry " + std::to_string(k / 2) + (k % 2 ? " hi " : " lo ") + std::to_string(value) +
                         ", expected " + std::to_string(images.prefix[k]));
    }
  }

  std::vector<unsigned char> params = slurp(case_dir + "/index/params.txt");
  if (std::string(params.begin(), params.end()) != images.params) faults.push_back("params.txt differs");
  return faults;
}

// NAIVE SEARCH

struct NaiveText {
  std::vector<uint8_t> symbols;
  std::vector<int32_t> sa;

  // Interval of suffixes that start with the pattern (bases 0 to 3).
  Interval find(const std::vector<int>& pattern) const {
    auto compare = [&](int32_t i) {
      for (size_t d = 0; d < pattern.size(); d++) {
        int symbol = i + d < symbols.size() ? symbols[i + d] : -1;
        if (symbol != pattern[d] + 1) return symbol < pattern[d] + 1 ? -1 : 1;
      }
      return 0;
    };
    auto first = std::partition_point(sa.begin(), sa.end(), [&](int32_t i) { return compare(i) < 0; });
    auto last = std::partition_point(first, sa.end(), [&](int32_t i) { return compare(i) == 0; });
    return {static_cast<uint32_t>(first - sa.begin()), static_cast<uint32_t>(last - sa.begin())};
  }
};

std::vector<int> reverse_complement(const std::vector<int>& pattern) {
  std::vector<int> out(pattern.rbegin(), pattern.rend());
  for (int& base : out) base = 3 - base;
  return out;
}

std::string text_of(const std::vector<int>& pattern) {
  std::string out;
  for (int base : pattern) out += base_letter(base);
  return out;
}

// Compares the model's search with the naive suffix array on seeds drawn from the text.
void search_against_naive(const std::string& name, const std::vector<Sequence>& sequences, uint64_t seed, int trials) {
  Text text = build_text(sequences);
  Index index = build_index(text);
  NaiveText naive{text.symbols, naive_suffix_array(text.symbols)};
  Stats stats;
  Searcher searcher(index, stats);
  Random random(seed);
  size_t n = text.symbols.size();

  int mismatches = 0;
  std::string first_fault;
  for (int trial = 0; trial < trials; trial++) {
    int length = static_cast<int>(random.range(MIN_SEED, MAX_SEED));
    std::vector<int> pattern(length);

    // Most seeds are copied from the text and then changed at 0 to 2 places; some are taken at
    // segment starts and some are random.
    size_t start = random.below(n);
    if (random.chance(0.2)) start = text.segment_starts[random.below(text.segment_starts.size())];
    for (int i = 0; i < length; i++) {
      uint8_t symbol = text.symbols[(start + i) % n];
      pattern[i] = symbol == SEPARATOR ? static_cast<int>(random.below(4)) : symbol - 1;
    }
    if (random.chance(0.1))
      for (int& base : pattern) base = static_cast<int>(random.below(4));
    int changes = static_cast<int>(random.below(3));
    for (int c = 0; c < changes; c++) {
      int position = static_cast<int>(random.below(length));
      pattern[position] = (pattern[position] + 1 + static_cast<int>(random.below(3))) & 3;
    }

    std::vector<uint8_t> seed_bases(pattern.begin(), pattern.end());
    SeedResult result = searcher.search(seed_bases.data(), length, true);

    // Expected result
    SeedResult expected;
    Interval exact = naive.find(pattern);
    if (!exact.empty()) {
      expected.status = STATUS_EXACT;
      expected.interval = exact;
    } else {
      int half = length / 2;
      for (int position = 0; position < length; position++) {
        for (int base = 0; base < 4; base++) {
          if (base == pattern[position]) continue;
          std::vector<int> variant = pattern;
          variant[position] = base;
          bool case_b = position >= half;
          Interval found = naive.find(case_b ? reverse_complement(variant) : variant);
          if (!found.empty()) expected.variants.push_back({case_b ? 1 : 0, position, base, found});
        }
      }
      std::sort(expected.variants.begin(), expected.variants.end(), [](const Variant& x, const Variant& y) {
        return std::make_tuple(x.search_case, x.position, x.base) < std::make_tuple(y.search_case, y.position, y.base);
      });
      expected.status = expected.variants.empty() ? STATUS_NONE : STATUS_MISMATCH;
    }

    bool same = result.status == expected.status && result.interval.lo == expected.interval.lo &&
                result.interval.hi == expected.interval.hi && result.variants.size() == expected.variants.size();
    for (size_t v = 0; same && v < result.variants.size(); v++) {
      const Variant& x = result.variants[v];
      const Variant& y = expected.variants[v];
      same = x.search_case == y.search_case && x.position == y.position && x.base == y.base &&
             x.interval.lo == y.interval.lo && x.interval.hi == y.interval.hi;
    }
    if (!same) {
      if (mismatches == 0)
        first_fault = text_of(pattern) + " status " + std::to_string(result.status) + " expected " +
                      std::to_string(expected.status) + ", variants " + std::to_string(result.variants.size()) +
                      " expected " + std::to_string(expected.variants.size());
      mismatches++;
    }
  }
  report(mismatches == 0, name, std::to_string(mismatches) + " seeds differ, first " + first_fault);
}

// REFERENCES FOR THE UNIT TESTS

std::vector<Sequence> small_generated(uint64_t seed, uint64_t bases, int sequences) {
  ReferenceOptions options;
  options.seed = seed;
  options.bases = bases;
  options.sequences = sequences;
  return generate_reference(options);
}

// Segments of a few dozen bases, long enough for seeds, so walks often end at a segment start.
std::vector<Sequence> fragments(uint64_t seed) {
  ReferenceOptions options;
  options.seed = seed;
  options.bases = 6000;
  options.sequences = 2;
  options.n_runs = 200;
  return generate_reference(options);
}

// One sequence of short segments, so codes 16 to 20 and X(c) are frequent.
std::vector<Sequence> short_segments(uint64_t seed) {
  Random random(seed);
  std::string letters;
  for (int k = 0; k < 300; k++) {
    size_t length = 1 + random.below(12);
    for (size_t i = 0; i < length; i++) letters += base_letter(static_cast<int>(random.below(4)));
    letters += std::string(1 + random.below(3), 'N');
  }
  return {{"short_segments", letters}};
}

// Runs of T at the segment ends, with n = 2 x (bases + segments) a multiple of 64.
std::vector<Sequence> tail_runs() {
  Random random(11);
  std::string first, second;
  for (int i = 0; i < 300; i++) first += base_letter(static_cast<int>(random.below(4)));
  first += std::string(40, 'T');
  for (int i = 0; i < 250; i++) second += base_letter(static_cast<int>(random.below(4)));
  second += std::string(48, 'T');
  return {{"tail_a", first}, {"tail_b", second}};
}

// TESTS

// Runs one test, so that an exception fails it alone and the remaining tests still run.
void guarded(const std::function<void()>& test) {
  try {
    test();
  } catch (const std::exception& error) {
    report(false, "exception", error.what());
  }
}

void test_suffix_array() {
  Random random(3);
  int wrong = 0;
  for (int trial = 0; trial < 2000; trial++) {
    size_t n = 1 + random.below(400);
    int alphabet = 1 + static_cast<int>(random.below(5));
    std::vector<uint8_t> symbols(n);
    int period = 1 + static_cast<int>(random.below(5));
    bool periodic = random.chance(0.3);
    for (size_t i = 0; i < n; i++)
      symbols[i] = static_cast<uint8_t>(periodic ? (i % period) % alphabet : random.below(alphabet));
    if (suffix_array(symbols, 5) != naive_suffix_array(symbols)) wrong++;
  }
  report(wrong == 0, "suffix_array_random", std::to_string(wrong) + " of 2000 texts sorted wrongly");
}

void test_images(const std::string& name, const std::vector<Sequence>& sequences, const std::string& work) {
  Text text = build_text(sequences);
  std::string case_dir = work + "/" + name;
  write_index(build_index(text), case_dir);
  std::vector<std::string> faults = compare_case(text.symbols, case_dir);
  report(faults.empty(), "images_" + name, faults.empty() ? "" : faults[0]);

  // The search must see the same index after a round trip through the files.
  Index loaded = load_index(case_dir);
  Index built = build_index(text);
  bool same = loaded.words == built.words && loaded.samples == built.samples && loaded.prefix_lo == built.prefix_lo &&
              loaded.prefix_hi == built.prefix_hi && loaded.c1 == built.c1 && loaded.c2 == built.c2;
  report(same, "load_" + name);
}

void test_records() {
  SeedResult exact;
  exact.status = STATUS_EXACT;
  exact.interval = {0x123456, 0xABCDEF};
  std::string header = record_hex(header_record(exact, 0x12, 0x34, 5));
  report(header == "283412abcdef123456", "record_header_fields", header);

  SeedResult mismatch;
  mismatch.status = STATUS_MISMATCH;
  mismatch.variants.resize(96, Variant{0, 0, 0, {}});
  std::string counted = record_hex(header_record(mismatch, 241, 254, 7));
  report(counted == "39fef1000000000060", "record_header_count", counted);

  std::string variant = record_hex(variant_record({1, 31, 2, {1, 2}}));
  report(variant == "0000df000002000001", "record_variant_fields", variant);
}

void expect_refused(const std::string& name, const std::vector<Sequence>& sequences, const std::string& words) {
  try {
    build_text(sequences);
    report(false, name, "accepted");
  } catch (const Error& error) {
    report(std::string(error.what()).find(words) != std::string::npos, name, error.what());
  }
}

void expect_accepted(const std::string& name, const std::vector<Sequence>& sequences) {
  try {
    build_text(sequences);
    report(true, name);
  } catch (const Error& error) {
    report(false, name, error.what());
  }
}

void test_limits() {
  expect_accepted("limit_bases_at", {{"a", std::string(8000000, 'A')}});
  expect_refused("limit_bases_over", {{"a", std::string(7999999, 'A')}, {"b", "NNAC"}}, "8,000,000");

  std::string at, over;
  for (int k = 0; k < 131071; k++) at += "CN";
  over = at + "G";
  expect_accepted("limit_segments_at", {{"a", at}});
  expect_refused("limit_segments_over", {{"a", over}}, "131,071");
  expect_refused("limit_empty", {{"a", "NNNN"}}, "no base");
}


// LOOKUP PLANS

// Predicts every lookup of a seed from the Lookups table, with each step's input interval taken
// from the naive suffix array instead of from the model's own rank computation.
class LookupPlanner {
 public:
  LookupPlanner(const NaiveText& naive, const std::string& label) : naive_(naive), label_(label) {}

  std::vector<std::string> lines;

  void seed(const std::vector<int>& seed, bool mismatch) {
    int length = static_cast<int>(seed.size());
    search_ = "exact";
    if (exact(seed, 0, length - 8) || !mismatch) return;

    int half = length / 2;
    search_ = "case_a";
    exact(seed, half, length - 8);
    if (!suffix(seed, half).empty()) branch(seed, half - 1);

    std::vector<int> reverse = reverse_complement(seed);
    search_ = "case_b";
    exact(reverse, length - half, length - 8);
    if (!suffix(reverse, length - half).empty()) branch(reverse, length - half - 1);
  }

 private:
  Interval suffix(const std::vector<int>& pattern, int from) const {
    return naive_.find(std::vector<int>(pattern.begin() + from, pattern.end()));
  }

  void add(const char* kind, uint32_t row, unsigned counts, uint32_t offset, int target) {
    char text[200];
    std::snprintf(text, sizeof text, "%s %s %s row %u bank %u counts %04x symbols %u target %d", label_.c_str(), search_,
                  kind, row, row % 4, counts, (offset + 6) / 7, target);
    lines.push_back(text);
  }

  void step(const char* kind, Interval in, unsigned counts) {
    if (in.lo / 64 == in.hi / 64) {
      add(kind, in.lo / 64, counts, std::max(in.lo % 64, in.hi % 64), 3);
    } else {
      add(kind, in.lo / 64, counts, in.lo % 64, 1);
      add(kind, in.hi / 64, counts, in.hi % 64, 2);
    }
  }

  // Region [start, end] after pattern[end + 1..] has matched; true when the whole suffix matches.
  bool exact(const std::vector<int>& pattern, int start, int end) {
    int j = end;
    for (; j - 1 >= start; j -= 2) {
      Interval in = suffix(pattern, j + 1);
      if (in.empty()) return false;
      step("exact_pair", in, 1u << (4 * pattern[j - 1] + pattern[j]));
    }
    if (j == start) {
      Interval in = suffix(pattern, start + 1);
      if (in.empty()) return false;
      int c = pattern[start];
      step("exact_single", in, 1u << c | 1u << (4 + c) | 1u << (8 + c) | 1u << (12 + c));
    }
    return !suffix(pattern, start).empty();
  }

  void branch(const std::vector<int>& pattern, int end) {
    int j = end;
    for (; j - 1 >= 0; j -= 2) {
      Interval in = suffix(pattern, j + 1);
      if (in.empty()) return;
      unsigned counts = 0;
      for (int b = 0; b < 4; b++) counts |= 1u << (4 * b + pattern[j]) | 1u << (4 * pattern[j - 1] + b);
      step("branch_pair", in, counts);
      for (int position : {j - 1, j}) {
        for (int b = 0; b < 4; b++) {
          if (b == pattern[position]) continue;
          std::vector<int> child = pattern;
          child[position] = b;
          if (!suffix(child, j - 1).empty()) exact(child, 0, j - 2);
        }
      }
    }
    if (j == 0) {
      Interval in = suffix(pattern, 1);
      if (!in.empty()) step("branch_single", in, 0xFFFF);
    }
  }

  const NaiveText& naive_;
  std::string label_;
  const char* search_ = "exact";
};

std::vector<std::string> read_lines(const std::string& path) {
  std::ifstream in(path);
  std::vector<std::string> lines;
  for (std::string line; std::getline(in, line);) lines.push_back(line);
  return lines;
}

// Compares the model's lookup trace with the predicted plan, seed by seed, as unordered sets.
void lookup_plans(const std::string& name, const std::vector<Sequence>& sequences, uint64_t seed, int trials,
                  const std::string& work) {
  Text text = build_text(sequences);
  Index index = build_index(text);
  NaiveText naive{text.symbols, naive_suffix_array(text.symbols)};
  Random random(seed);
  size_t n = text.symbols.size();
  std::string trace_path = work + "/" + name + ".trace";

  int wrong = 0;
  uint64_t lookups = 0;
  std::string first_fault;
  for (int trial = 0; trial < trials; trial++) {
    int length = static_cast<int>(random.range(MIN_SEED, MAX_SEED));
    std::vector<int> pattern(length);
    size_t start = random.below(n);
    for (int i = 0; i < length; i++) {
      uint8_t symbol = text.symbols[(start + i) % n];
      pattern[i] = symbol == SEPARATOR ? static_cast<int>(random.below(4)) : symbol - 1;
    }
    int changes = static_cast<int>(random.below(3));
    for (int c = 0; c < changes; c++) {
      int position = static_cast<int>(random.below(length));
      pattern[position] = (pattern[position] + 1 + static_cast<int>(random.below(3))) & 3;
    }
    bool mismatch = !random.chance(0.1);

    std::FILE* trace = std::fopen(trace_path.c_str(), "w");
    if (!trace) throw Error("cannot write " + trace_path);
    Stats stats;
    Searcher searcher(index, stats);
    searcher.set_trace(trace);
    searcher.set_label("t");
    std::vector<uint8_t> bases(pattern.begin(), pattern.end());
    searcher.search(bases.data(), length, mismatch);
    std::fclose(trace);

    std::vector<std::string> got = read_lines(trace_path);
    LookupPlanner planner(naive, "t");
    planner.seed(pattern, mismatch);
    std::vector<std::string> want = planner.lines;
    std::sort(got.begin(), got.end());
    std::sort(want.begin(), want.end());
    lookups += got.size();
    if (got != want) {
      if (wrong == 0)
        first_fault = text_of(pattern) + ": " + std::to_string(got.size()) + " lookups, plan has " +
                      std::to_string(want.size());
      wrong++;
    }
  }
  report(wrong == 0 && lookups > 0, name,
         std::to_string(wrong) + " seeds differ of " + std::to_string(trials) + ", first " + first_fault);
}

// SCRIPTS

std::string run_small_script(const Index& index, const std::string& work, const std::string& name,
                             const std::string& script) {
  std::string dir = work + "/" + name;
  std::string command = "mkdir -p '" + dir + "'";
  if (std::system(command.c_str()) != 0) throw Error("cannot create " + dir);
  std::ofstream(dir + "/script.txt") << script;
  run_script(index, dir + "/script.txt", dir, "");
  std::vector<unsigned char> expected = slurp(dir + "/expected.txt");
  return std::string(expected.begin(), expected.end());
}

int count_lines(const std::string& text, const std::string& prefix) {
  int count = 0;
  std::istringstream lines(text);
  for (std::string line; std::getline(lines, line);)
    if (line.rfind(prefix, 0) == 0) count++;
  return count;
}

void test_scripts(const std::string& work) {
  Index index = build_index(build_text(tail_runs()));
  std::string run_t(40, 'T');

  // Values are latched at batch, and refused writes leave the register as it was.
  std::string latched = run_small_script(index, work, "script_latch",
                                         "length 20\nstride 10\nbatch\nread " + run_t + "\nend\n"
                                         "length 14\nstride 1\nlength 33\nstride 0\nbatch\nread " + run_t + "\nend\n");
  report(latched.find("batch 0 3\n") != std::string::npos && latched.find("batch 1 27\n") != std::string::npos,
         "script_latch_per_batch", latched.substr(0, 200));

  // A batch without reads still has its line, and a read shorter than L has no record.
  std::string empty = run_small_script(index, work, "script_empty", "batch\nend\nbatch\nread ACGT\nread\nend\n");
  report(empty == "batch 0 0\nbatch 1 0\n", "script_empty_batches", empty);

  // B = 1 sends headers only, with the number of variants still counted in the header.
  std::string seed = run_t.substr(0, 9) + "G" + run_t.substr(0, 10);
  std::string budget = run_small_script(index, work, "script_budget",
                                        "length 20\nbudget 1\nbatch\nread " + seed + "\nend\n"
                                        "budget 8\nbatch\nread " + seed + "\nend\n"
                                        "mismatch 0\nbatch\nread " + seed + "\nend\n");
  report(count_lines(budget, "batch 0 1") == 1 && count_lines(budget, "01") == 1 && count_lines(budget, "batch 2 1") == 1 &&
             count_lines(budget, "02") == 1,
         "script_budget_and_mismatch", budget);

  // A register write between batch and end is a script error.
  bool refused = false;
  try {
    run_small_script(index, work, "script_inside", "batch\nlength 14\nread " + run_t + "\nend\n");
  } catch (const Error&) {
    refused = true;
  }
  report(refused, "script_write_inside_batch_refused");
}

void test_frames() {
  auto text = [](const std::vector<size_t>& sizes) {
    std::string out;
    for (size_t size : sizes) out += std::to_string(size) + " ";
    return out;
  };
  std::string got = text(frame_sizes(0)) + "| " + text(frame_sizes(1)) + "| " + text(frame_sizes(160)) + "| " +
                    text(frame_sizes(161)) + "| " + text(frame_sizes(320)) + "| " + text(frame_sizes(1936));
  report(got == "0 | 1 | 160 | 160 1 | 160 160 | 160 160 160 160 160 160 160 160 160 160 160 160 16 ", "frame_sizes", got);
}

void test_tail_option() {
  int wrong = 0;
  std::string detail;
  for (int k = 0; k < 8; k++) {
    ReferenceOptions options;
    options.seed = 9 + k;
    options.bases = 5000 + 37 * k;
    options.sequences = 1 + k % 3;
    options.tail = 20 + k;
    std::vector<Sequence> sequences = generate_reference(options);
    size_t n = build_text(sequences).symbols.size();
    const std::string& last = sequences.back().letters;
    size_t run = last.size() - last.find_last_not_of('T') - 1;
    if (n % 64 != 0 || run < static_cast<size_t>(options.tail) || run >= static_cast<size_t>(options.tail) + 32) {
      wrong++;
      detail = "n " + std::to_string(n) + ", run " + std::to_string(run);
    }
  }
  report(wrong == 0, "reference_tail_n_multiple_of_64", detail);
}


// LOCATE

// Naive walk facts of a text: suffix array, its inverse and the sample rank at every index.
struct NaiveWalks {
  std::vector<uint8_t> symbols;
  std::vector<int32_t> sa;
  std::vector<uint32_t> inverse;
  std::vector<uint32_t> samples_before;  // sampled positions among SA[0] to SA[j - 1]

  explicit NaiveWalks(const std::vector<uint8_t>& text) : symbols(text), sa(naive_suffix_array(text)) {
    inverse.resize(sa.size());
    samples_before.resize(sa.size() + 1, 0);
    for (size_t j = 0; j < sa.size(); j++) {
      inverse[sa[j]] = static_cast<uint32_t>(j);
      samples_before[j + 1] = samples_before[j] + (sampled(sa[j]) ? 1 : 0);
    }
  }

  bool segment_start(size_t p) const { return symbols[p] != SEPARATOR && before(symbols, p, 1) == SEPARATOR; }
  bool sampled(size_t p) const { return p % 16 == 0 || segment_start(p); }

  // Steps back from p to the nearest sampled position.
  int steps(size_t p) const {
    int k = 0;
    while (!sampled(p - k)) k++;
    return k;
  }
};

// Predicts the lookups of one walk from the Walk lookups table.
void plan_walk(const NaiveWalks& naive, uint32_t index, int rank, std::vector<std::string>& lines) {
  auto add = [&](const char* kind, uint32_t j, unsigned counts, int symbols) {
    char text[200];
    std::snprintf(text, sizeof text, "t walk %s row %u bank %u counts %04x symbols %d target 0 rank %d", kind, j / 64,
                  (j / 64) % 4, counts, symbols, rank);
    lines.push_back(text);
  };
  auto marks = [](uint32_t j) {
    unsigned counts = 0xF0;
    for (unsigned k = 8; k <= 8 + (j % 64) / 12; k++) counts |= 1u << k;
    return counts;
  };
  auto sample = [&](uint32_t j) {
    uint32_t s = naive.samples_before[j];
    char text[200];
    std::snprintf(text, sizeof text, "t walk sample address %u bank %u counts 0001 symbols 0 target 0 rank %d",
                  0x194000 + s / 4, s % 4, rank);
    lines.push_back(text);
  };

  size_t q = naive.sa[index];
  add("first", index, 0xFFFF, (index % 64) / 7 + 1);
  if (naive.sampled(q)) return sample(index);
  for (int k = 1;; k++) {
    if (before(naive.symbols, q, 2) == SEPARATOR) {
      uint32_t j = naive.inverse[q - 1];
      add("mark", j, marks(j), 0);
      return sample(j);
    }
    int base = before(naive.symbols, q, 2) - 1;
    q--;
    uint32_t j = naive.inverse[q];
    add("step", j, 1u << base | 1u << (4 + base) | 1u << (8 + base) | 1u << (12 + base) | 1u << (8 + (j % 64) / 12),
        (j % 64) / 7 + 1);
    if (naive.sampled(q)) {
      add("mark", j, marks(j), 0);
      return sample(j);
    }
  }
}

// Locates one seed with a trace and returns the walk lines of the trace.
std::vector<std::string> locate_traced(const Index& index, const std::vector<int>& pattern, const std::string& path,
                                       SeedResult& result) {
  std::FILE* trace = std::fopen(path.c_str(), "w");
  if (!trace) throw Error("cannot write " + path);
  Stats stats;
  Searcher searcher(index, stats);
  searcher.set_label("t");
  std::vector<uint8_t> bases(pattern.begin(), pattern.end());
  result = searcher.search(bases.data(), static_cast<int>(pattern.size()), true);
  searcher.set_trace(trace);
  searcher.locate(result);
  std::fclose(trace);
  return read_lines(path);
}

// Compares positions, steps and every walk lookup with the naive suffix array on seeds drawn from
// the text, changed at 0 to 2 places.
void locate_against_naive(const std::string& name, const std::vector<Sequence>& sequences, uint64_t seed, int trials,
                          const std::string& work) {
  Text text = build_text(sequences);
  Index index = build_index(text);
  NaiveWalks naive(text.symbols);
  NaiveText finder{text.symbols, naive.sa};
  Random random(seed);
  size_t n = text.symbols.size();
  std::string trace_path = work + "/" + name + ".trace";

  int wrong = 0;
  uint64_t located[3] = {};
  uint64_t lookups = 0;
  std::string first_fault;
  for (int trial = 0; trial < trials; trial++) {
    int length = static_cast<int>(random.range(MIN_SEED, MAX_SEED));
    std::vector<int> pattern(length);
    size_t start = random.below(n);
    if (random.chance(0.3)) start = text.segment_starts[random.below(text.segment_starts.size())] + random.below(3);
    for (int i = 0; i < length; i++) {
      uint8_t symbol = text.symbols[(start + i) % n];
      pattern[i] = symbol == SEPARATOR ? static_cast<int>(random.below(4)) : symbol - 1;
    }
    int changes = static_cast<int>(random.below(3));
    for (int c = 0; c < changes; c++) {
      int position = static_cast<int>(random.below(length));
      pattern[position] = (pattern[position] + 1 + static_cast<int>(random.below(3))) & 3;
    }

    // Expected walks in suffix array order, variants in key order
    std::vector<std::pair<int, uint32_t>> starts;  // variant, suffix array index
    Located kind = NOT_LOCATED;
    Interval exact = finder.find(pattern);
    if (!exact.empty()) {
      if (exact.hi - exact.lo <= 8) kind = LOCATED_EXACT;
      for (uint32_t j = exact.lo; j < exact.hi; j++) starts.push_back({-1, j});
    } else {
      int half = length / 2, variant = 0;
      std::vector<std::tuple<int, int, int>> keys;
      for (int position = 0; position < length; position++)
        for (int base = 0; base < 4; base++)
          if (base != pattern[position]) keys.push_back({position >= half, position, base});
      std::sort(keys.begin(), keys.end());
      for (const auto& [search_case, position, base] : keys) {
        std::vector<int> changed = pattern;
        changed[position] = base;
        Interval found = finder.find(search_case ? reverse_complement(changed) : changed);
        if (found.empty()) continue;
        for (uint32_t j = found.lo; j < found.hi; j++) starts.push_back({variant, j});
        variant++;
      }
      if (!starts.empty() && starts.size() <= 8) kind = LOCATED_MISMATCH;
    }
    if (kind == NOT_LOCATED) starts.clear();

    std::vector<std::string> want;
    for (size_t r = 0; r < starts.size(); r++) plan_walk(naive, starts[r].second, static_cast<int>(r), want);

    SeedResult result;
    std::vector<std::string> got = locate_traced(index, pattern, trace_path, result);
    lookups += got.size();
    located[kind]++;

    std::string problem;
    if (result.located != kind || result.walks.size() != starts.size()) {
      problem = "located " + std::to_string(result.located) + " with " + std::to_string(result.walks.size()) +
                " walks, naive " + std::to_string(kind) + " with " + std::to_string(starts.size());
    } else {
      for (size_t r = 0; r < starts.size() && problem.empty(); r++) {
        const Walk& walk = result.walks[r];
        uint32_t position = naive.sa[starts[r].second];
        if (walk.error || walk.position != position || walk.steps != naive.steps(position) ||
            walk.variant != starts[r].first)
          problem = "walk " + std::to_string(r) + " gives " + std::to_string(walk.position) + " in " +
                    std::to_string(walk.steps) + " steps, naive " + std::to_string(position) + " in " +
                    std::to_string(naive.steps(position));
      }
      if (problem.empty() && got != want)
        problem = std::to_string(got.size()) + " walk lookups, plan has " + std::to_string(want.size());
    }
    if (!problem.empty()) {
      if (wrong == 0) first_fault = text_of(pattern) + ": " + problem;
      wrong++;
    }
  }
  report(wrong == 0 && located[LOCATED_EXACT] > 0 && located[LOCATED_MISMATCH] > 0, name,
         std::to_string(wrong) + " seeds differ of " + std::to_string(trials) + " (" +
             std::to_string(located[LOCATED_EXACT]) + " exact and " + std::to_string(located[LOCATED_MISMATCH]) +
             " one-mismatch located, " + std::to_string(lookups) + " walk lookups), first " + first_fault);
}

// Two sequences of random bases, so the second segment starts at 38, which is not a multiple of 16.
std::vector<Sequence> two_segments() {
  Random random(61);
  std::string first, second;
  for (int i = 0; i < 37; i++) first += base_letter(static_cast<int>(random.below(4)));
  for (int i = 0; i < 120; i++) second += base_letter(static_cast<int>(random.below(4)));
  return {{"first", first + "NNN" + second}};
}

std::vector<int> text_pattern(const Text& text, size_t start, int length) {
  std::vector<int> pattern;
  for (int i = 0; i < length; i++) pattern.push_back(text.symbols.at(start + i) - 1);
  return pattern;
}

std::string walk_kinds(const std::vector<std::string>& lines) {
  std::string kinds;
  for (const std::string& line : lines) {
    std::istringstream fields(line);
    std::string label, walk, kind;
    fields >> label >> walk >> kind;
    kinds += (kinds.empty() ? "" : " ") + kind;
  }
  return kinds;
}

// A seed at text position start must be located with one walk of the given steps and lookup kinds.
void expect_walk(const std::string& name, const Index& index, const Text& text, size_t start, int steps,
                 const std::string& kinds, const std::string& work) {
  SeedResult result;
  std::vector<std::string> lines = locate_traced(index, text_pattern(text, start, 20), work + "/" + name + ".trace", result);
  std::string got = walk_kinds(lines);
  bool ok = result.located == LOCATED_EXACT && result.walks.size() == 1 && !result.walks[0].error &&
            result.walks[0].position == start && result.walks[0].steps == steps && got == kinds;
  std::string detail = "located " + std::to_string(result.located) + ", walks " + std::to_string(result.walks.size());
  if (!result.walks.empty())
    detail += ", position " + std::to_string(result.walks[0].position) + " in " + std::to_string(result.walks[0].steps) +
              " steps" + (result.walks[0].error ? " with an index error" : "");
  report(ok, name, detail + ", lookups " + got);
}

void test_walks(const std::string& work) {
  Text text = build_text(two_segments());
  Index index = build_index(text);

  // A code 16 + c on a later step lands on the segment start at 38.
  expect_walk("locate_segment_start_not_16", index, text, 41, 3, "first step step mark sample", work);

  // Position 1 has code 16 + T[0] and steps onto position 0.
  expect_walk("locate_text_position_1", index, text, 1, 1, "first mark sample", work);

  // 63 back to 48 is the longest walk.
  expect_walk("locate_fifteen_steps", index, text, 63, 15,
              "first step step step step step step step step step step step step step step step mark sample", work);

  // A marked first position
  expect_walk("locate_marked_first", index, text, 64, 0, "first sample", work);
}

// Clears the mark of text position p in a copy of the index.
Index without_mark(const Index& index, const NaiveWalks& naive, size_t p) {
  Index damaged = index;
  uint32_t j = naive.inverse[p];
  uint32_t offset = j % 64;
  damaged.words[static_cast<size_t>(j / 64) * 26 + 8 + offset / 12] &= ~(1ull << (24 + offset % 12));
  return damaged;
}

void expect_index_error(const std::string& name, const Index& index, const Text& text, size_t start, int steps,
                        const std::string& work) {
  SeedResult result;
  locate_traced(index, text_pattern(text, start, 20), work + "/" + name + ".trace", result);
  std::vector<Record> records = seed_records(result, 3, 7, 5);
  std::string header = records.empty() ? "" : record_hex(records[0]);
  bool ok = result.status == STATUS_INDEX_ERROR && result.located == NOT_LOCATED && result.walks.size() == 1 &&
            result.walks[0].error && result.walks[0].steps == steps && records.size() == 1 &&
            header == "050703000000000000";
  report(ok, name,
         "status " + std::to_string(result.status) + ", walks " + std::to_string(result.walks.size()) +
             (result.walks.empty() ? "" : ", steps " + std::to_string(result.walks[0].steps)) + ", header " + header);
}

void test_damaged_walks(const std::string& work) {
  Text text = build_text(two_segments());
  Index index = build_index(text);
  NaiveWalks naive(text.symbols);

  // Without the mark at 48 the walk from 63 would need a sixteenth step.
  expect_index_error("locate_damaged_mark_16", without_mark(index, naive, 48), text, 63, 15, work);

  // Without the mark at the segment start 38, a walk from 38 meets an unmarked code 20 and a walk
  // from 41 arrives there through a code 16 + c.
  Index unmarked_start = without_mark(index, naive, 38);
  expect_index_error("locate_damaged_unmarked_code_20", unmarked_start, text, 38, 0, work);
  expect_index_error("locate_damaged_after_separator", unmarked_start, text, 41, 3, work);
}

// Random bases with one 20-mer planted eight times and another planted nine times.
std::vector<Sequence> planted_repeats(std::string& eight, std::string& nine) {
  Random random(71);
  auto bases = [&](int count) {
    std::string out;
    for (int i = 0; i < count; i++) out += base_letter(static_cast<int>(random.below(4)));
    return out;
  };
  eight = bases(20);
  nine = bases(20);
  std::string letters = bases(50);
  for (int k = 0; k < 9; k++) letters += (k < 8 ? eight + bases(30) : "") + nine + bases(30);
  return {{"repeats", letters}};
}

// Writes a case for the direct scan: the planted repeats, and a seed whose five one-substitution
// variants occur once each. Once locate is cleared, B shows in that seed's variant records, so a
// budget write wrongly taken while locate was set would change them.
void write_repeats_case(const std::string& work) {
  std::string eight, nine;
  std::vector<Sequence> sequences = planted_repeats(eight, nine);
  Random random(72);
  auto bases = [&](int count) {
    std::string out;
    for (int i = 0; i < count; i++) out += base_letter(static_cast<int>(random.below(4)));
    return out;
  };
  auto changed = [](std::string letters, int position) {
    letters[position] = base_letter(base_code(letters[position]) + 1);
    return letters;
  };
  auto reverse = [](const std::string& letters) {
    std::string out;
    for (auto letter = letters.rbegin(); letter != letters.rend(); ++letter) out += base_letter(3 - base_code(*letter));
    return out;
  };
  std::string seed = bases(20);
  std::string family = bases(30);
  for (int position : {1, 5, 9, 14, 18}) family += changed(seed, position) + bases(30);
  sequences.push_back({"family", family});

  std::string dir = work + "/repeats";
  std::string command = "mkdir -p '" + dir + "'";
  if (std::system(command.c_str()) != 0) throw Error("cannot create " + dir);
  write_fasta(dir + "/reference.fa", sequences);
  std::ofstream script(dir + "/script.txt");
  script << "length 20\nstride 10\nbudget 5\nmismatch 1\nlocate 1\nbatch\n";
  for (const std::string& read : {eight, nine, changed(eight, 2), changed(eight, 15), changed(nine, 3), seed,
                                  reverse(eight), reverse(seed), reverse(changed(nine, 12))})
    script << "read " << read << "\n";
  script << "end\nbudget 4\nlocate 0\nbatch\nread " << seed << "\nread " << eight << "\nend\n";
  if (!script) throw Error("cannot write " + dir + "/script.txt");
  report(true, "repeats_case_written");
}

void test_occurrence_limit(const std::string& work) {
  std::string eight, nine;
  Text text = build_text(planted_repeats(eight, nine));
  Index index = build_index(text);
  auto pattern = [](const std::string& letters) {
    std::vector<int> out;
    for (char letter : letters) out.push_back(base_code(letter));
    return out;
  };
  auto header = [](const SeedResult& result, int budget) {
    std::vector<Record> records = seed_records(result, 0, 0, budget);
    return std::to_string(records.size()) + " records, header " + record_hex(records[0]);
  };

  // Exact seeds: 8 positions in a header and three records, 9 as in release 1.0
  SeedResult result;
  locate_traced(index, pattern(eight), work + "/eight.trace", result);
  std::vector<Record> records = seed_records(result, 0, 0, 5);
  bool ok = result.located == LOCATED_EXACT && result.interval.hi - result.interval.lo == 8 && records.size() == 4 &&
            (records[0].high >> 6) == 1 && ((records[0].high >> 3) & 7) == 3 && records[3].high == 0 &&
            (records[3].low >> 48) == 0;
  report(ok, "locate_exact_eight", header(result, 5));

  locate_traced(index, pattern(nine), work + "/nine.trace", result);
  ok = result.status == STATUS_EXACT && result.located == NOT_LOCATED && result.walks.empty() &&
       result.interval.hi - result.interval.lo == 9 && seed_records(result, 0, 0, 5).size() == 1 &&
       seed_records(result, 0, 0, 5)[0].high == 0;
  report(ok, "locate_exact_nine", header(result, 5));

  // One-mismatch seeds whose single variant has 8 or 9 occurrences
  std::string changed = eight;
  changed[2] = changed[2] == 'A' ? 'C' : 'A';
  locate_traced(index, pattern(changed), work + "/eight_variant.trace", result);
  records = seed_records(result, 0, 0, 5);
  ok = result.located == LOCATED_MISMATCH && result.variants.size() == 1 && result.walks.size() == 8 &&
       records.size() == 5 && ((records[0].low >> 24) & BOUND_MASK) == 8 && (records[0].low & BOUND_MASK) == 1 &&
       (records[0].high >> 6) == 2 && ((records[0].high >> 3) & 7) == 4;
  report(ok, "locate_mismatch_eight", header(result, 5));

  changed = nine;
  changed[17] = changed[17] == 'A' ? 'C' : 'A';
  locate_traced(index, pattern(changed), work + "/nine_variant.trace", result);
  records = seed_records(result, 0, 0, 5);
  ok = result.status == STATUS_MISMATCH && result.located == NOT_LOCATED && result.variants.size() == 1 &&
       result.variants[0].search_case == CASE_B && records.size() == 2 && (records[0].high >> 6) == 0;
  report(ok, "locate_mismatch_nine", header(result, 5));
}

void test_locate_records() {
  uint32_t positions[3] = {0xFFFFFF, 0x000001, 0xABCDEF};
  std::string exact = record_hex(exact_position_record(positions, 3));
  report(exact == "abcdef000001ffffff", "record_exact_positions", exact);
  std::string partial = record_hex(exact_position_record(positions, 1));
  report(partial == "000000000000ffffff", "record_exact_positions_unused_zero", partial);

  SeedResult result;
  result.status = STATUS_MISMATCH;
  result.located = LOCATED_MISMATCH;
  result.variants = {{CASE_A, 31, 3, {5, 6}}, {CASE_B, 17, 1, {9, 11}}};
  result.walks.resize(3);
  for (int k = 0; k < 3; k++) {
    result.walks[k].rank = k;
    result.walks[k].variant = k == 0 ? 0 : 1;
    result.walks[k].position = 0xFFFFFE - k;
  }
  std::vector<Record> records = seed_records(result, 2, 1, 5);
  std::string text;
  for (const Record& record : records) text += record_hex(record) + " ";
  report(text == "910102000003000002 00b1fffffd7ffffffe 0000000000b1fffffc ", "record_mismatch_positions", text);
}

void test_locate_script(const std::string& work) {
  std::string eight, nine;
  Index index = build_index(build_text(planted_repeats(eight, nine)));
  std::string read = "read " + eight + "\n";

  // Refused: locate 1 at B = 4, B = 4 with locate set, and locate 2. B = 4 is accepted again
  // once locate is clear.
  std::string expected = run_small_script(index, work, "script_locate",
                                          "length 20\nlocate 1\nbatch\n" + read + "end\n"
                                          "budget 5\nlocate 1\nbudget 4\nlocate 2\nbatch\n" + read + "end\n"
                                          "locate 0\nbudget 4\nbatch\n" + read + "end\n");
  std::vector<unsigned char> stats_bytes = slurp(work + "/script_locate/stats.txt");
  std::string stats(stats_bytes.begin(), stats_bytes.end());
  bool refused = stats.find("refused_writes 3\n") != std::string::npos;
  bool batches = expected.find("batch 0 1\n") != std::string::npos &&
                 expected.find("batch 1 4\n") != std::string::npos && expected.find("batch 2 1\n") != std::string::npos;
  bool located = count_lines(expected, "58") == 1 && stats.find("located_exact 1\n") != std::string::npos &&
                 stats.find("locate_batches 1\n") != std::string::npos;
  report(refused && batches && located, "script_locate_refused_writes", expected.substr(0, 120));
}

}  // namespace

int main(int argc, char** argv) {
  try {
    // Check of a case directory against a naive build of its reference
    if (argc == 4 && std::string(argv[1]) == "check-index") {
      Text text = build_text(read_fasta(argv[2]));
      std::vector<std::string> faults = compare_case(text.symbols, argv[3]);
      for (const std::string& fault : faults) std::printf("%s\n", fault.c_str());
      std::printf("index check of %s: %s\n", argv[3], faults.empty() ? "agrees" : "DIFFERS");
      return faults.empty() ? 0 : 1;
    }
    if (argc != 2) {
      std::fprintf(stderr, "usage: model_tests WORKDIR | model_tests check-index FASTA CASE\n");
      return 2;
    }
    std::string work = argv[1];

    guarded([&] { test_suffix_array(); });
    guarded([&] { test_records(); });
    guarded([&] { test_limits(); });

    guarded([&] { test_images("generated", small_generated(21, 20000, 3), work); });
    guarded([&] { test_images("short_segments", short_segments(5), work); });
    guarded([&] { report(build_text(tail_runs()).symbols.size() % 64 == 0, "tail_runs_n_multiple_of_64"); });
    guarded([&] { test_images("tail_runs", tail_runs(), work); });
    guarded([&] { test_images("one_base", {{"one", "NGN"}}, work); });

    guarded([&] { search_against_naive("search_generated", small_generated(22, 30000, 4), 101, 3000); });
    guarded([&] { search_against_naive("search_short_segments", short_segments(6), 102, 2000); });
    guarded([&] { search_against_naive("search_tail_runs", tail_runs(), 103, 2000); });

    guarded([&] { lookup_plans("lookups_generated", small_generated(23, 20000, 3), 104, 1500, work); });
    guarded([&] { lookup_plans("lookups_short_segments", short_segments(7), 105, 1000, work); });
    guarded([&] { lookup_plans("lookups_tail_runs", tail_runs(), 106, 1000, work); });
    guarded([&] { test_scripts(work); });
    guarded([&] { test_tail_option(); });
    guarded([&] { test_frames(); });

    guarded([&] { test_locate_records(); });
    guarded([&] { test_walks(work); });
    guarded([&] { test_damaged_walks(work); });
    guarded([&] { test_occurrence_limit(work); });
    guarded([&] { write_repeats_case(work); });
    guarded([&] { test_locate_script(work); });
    guarded([&] { locate_against_naive("locate_generated", small_generated(24, 20000, 3), 107, 1500, work); });
    guarded([&] { locate_against_naive("locate_fragments", fragments(25), 108, 1500, work); });
    guarded([&] { locate_against_naive("locate_tail_runs", tail_runs(), 109, 800, work); });
  } catch (const std::exception& error) {
    std::printf("FAIL exception %s\n", error.what());
    failed++;
  }
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
