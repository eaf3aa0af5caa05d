#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <tuple>
#include <vector>

#include "reference.hpp"

namespace {

struct InputError : std::runtime_error {
  explicit InputError(const std::string& message) : std::runtime_error(message) {}
};

int code_of(char letter) {
  switch (letter) {
    case 'A': return 0;
    case 'C': return 1;
    case 'G': return 2;
    case 'T': return 3;
    default: return -1;
  }
}

// SCRIPT

struct Batch {
  int length, stride, budget;
  bool mismatch, locate;
  std::vector<std::string> reads;
};

std::vector<Batch> read_script(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw InputError("cannot open script " + path);

  int length = 20, stride = 10, budget = 4;
  bool mismatch = true, locate = false;
  std::vector<Batch> batches;
  bool open = false;
  std::string line;
  size_t number = 0;
  while (std::getline(in, line)) {
    number++;
    std::istringstream fields(line);
    std::string word;
    if (!(fields >> word) || word[0] == '#') continue;
    std::string where = path + ":" + std::to_string(number) + ": ";

    if (word == "length" || word == "stride" || word == "budget" || word == "mismatch" || word == "locate") {
      long value;
      std::string rest;
      if (open || !(fields >> value) || (fields >> rest)) throw InputError(where + "bad register line");
      if (word == "length" && value >= 14 && value <= 32) length = static_cast<int>(value);
      if (word == "stride" && value >= 1 && value <= 255) stride = static_cast<int>(value);
      if (word == "budget" && value >= (locate ? 5 : 1) && value <= 8) budget = static_cast<int>(value);
      if (word == "mismatch" && (value == 0 || value == 1)) mismatch = value == 1;
      if (word == "locate" && (value == 0 || (value == 1 && budget >= 5))) locate = value == 1;
    } else if (word == "batch") {
      if (open) throw InputError(where + "batch inside a batch");
      open = true;
      batches.push_back({length, stride, budget, mismatch, locate, {}});
    } else if (word == "read") {
      std::string bases, rest;
      fields >> bases;
      if (!open || (fields >> rest) || bases.size() > 255 || bases.find_first_not_of("ACGTN") != std::string::npos)
        throw InputError(where + "bad read line");
      batches.back().reads.push_back(bases);
    } else if (word == "end") {
      if (!open) throw InputError(where + "end outside a batch");
      open = false;
    } else {
      throw InputError(where + "unknown line");
    }
  }
  if (open) throw InputError(path + " ends inside a batch");
  return batches;
}

// MODEL RESULTS

struct ModelVariant {
  int search_case, position, base;
  uint64_t lo, hi;
};

struct ModelPosition {
  int rank;
  bool error;
  uint64_t position;
  int steps;
};

struct ModelSeed {
  uint64_t batch, read, seed;
  int status;
  uint64_t lo, hi, found;
  std::vector<ModelVariant> variants;
  std::vector<ModelPosition> positions;
};

std::vector<ModelSeed> read_seeds(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw InputError("cannot open " + path);
  std::vector<ModelSeed> seeds;
  std::string line;
  size_t number = 0;
  while (std::getline(in, line)) {
    number++;
    std::istringstream fields(line);
    std::string word, rest;
    fields >> word;
    if (word == "seed") {
      ModelSeed seed;
      if (!(fields >> seed.batch >> seed.read >> seed.seed >> seed.status >> seed.lo >> seed.hi >> seed.found) ||
          (fields >> rest))
        throw InputError(path + ":" + std::to_string(number) + ": bad seed line");
      seeds.push_back(seed);
    } else if (word == "variant" && !seeds.empty()) {
      ModelVariant variant;
      if (!(fields >> variant.search_case >> variant.position >> variant.base >> variant.lo >> variant.hi) ||
          (fields >> rest))
        throw InputError(path + ":" + std::to_string(number) + ": bad variant line");
      seeds.back().variants.push_back(variant);
    } else if (word == "position" && !seeds.empty()) {
      ModelPosition position{0, false, 0, 0};
      std::string value;
      bool parsed = static_cast<bool>(fields >> position.rank >> value >> position.steps) && !(fields >> rest);
      position.error = value == "error";
      if (!parsed || value.empty() || (!position.error && value.find_first_not_of("0123456789") != std::string::npos))
        throw InputError(path + ":" + std::to_string(number) + ": bad position line");
      if (!position.error) position.position = std::stoull(value);
      seeds.back().positions.push_back(position);
    } else {
      throw InputError(path + ":" + std::to_string(number) + ": unknown line");
    }
  }
  return seeds;
}

// SORTED WINDOWS

using Key = unsigned __int128;

constexpr int POSITION_BITS = 24;
constexpr Key POSITION_MASK = (Key(1) << POSITION_BITS) - 1;

// The first L symbols of a suffix, three bits each and the first most significant, with the
// separator as zero, above the suffix's text position in the low 24 bits. Every symbol after a
// separator is zero too, because the separator alone already orders the suffix below any seed.
// At L = 32 a key takes 96 + 24 of the 128 bits.
class Windows {
 public:
  // One pass over both strands of every segment takes the window at every text position, the
  // separator after each segment included.
  Windows(const std::vector<std::string>& segments, int length) {
    Key position = 0;
    for (const std::string& segment : segments) {
      for (size_t i = 0; i <= segment.size(); i++) {
        Key key = 0;
        for (size_t d = 0; d < static_cast<size_t>(length); d++)
          key = key << 3 | static_cast<Key>(i + d < segment.size() ? code_of(segment[i + d]) + 1 : 0);
        keys_.push_back(key << POSITION_BITS | position++);
      }
    }
    std::sort(keys_.begin(), keys_.end());
  }

  // Suffixes that sort below the pattern, and those that start with it.
  std::pair<uint64_t, uint64_t> interval(const std::vector<int>& bases) const {
    Key key = 0;
    for (int base : bases) key = key << 3 | static_cast<Key>(base + 1);
    auto first = std::lower_bound(keys_.begin(), keys_.end(), key << POSITION_BITS);
    auto last = std::upper_bound(first, keys_.end(), key << POSITION_BITS | POSITION_MASK);
    return {static_cast<uint64_t>(first - keys_.begin()), static_cast<uint64_t>(last - keys_.begin())};
  }

  // Text positions of the windows lo to hi - 1, in text order within equal windows.
  std::vector<uint64_t> positions(uint64_t lo, uint64_t hi) const {
    std::vector<uint64_t> out;
    for (uint64_t k = lo; k < hi; k++) out.push_back(static_cast<uint64_t>(keys_[k] & POSITION_MASK));
    return out;
  }

  size_t size() const { return keys_.size(); }

 private:
  std::vector<Key> keys_;
};

// The text of both strands with a $ after every segment, as the model builds it.
std::string full_text(const std::vector<std::string>& segments) {
  std::string text;
  for (const std::string& segment : segments) text += segment + "$";
  return text;
}

// Suffix array order, by comparing the suffixes themselves. In ASCII $ sorts below every base, and
// std::string::compare puts a proper prefix first, as the text's order requires.
void suffix_order(const std::string& text, std::vector<uint64_t>& positions) {
  std::sort(positions.begin(), positions.end(),
            [&](uint64_t a, uint64_t b) { return text.compare(a, std::string::npos, text, b, std::string::npos) < 0; });
}

// Steps of a walk from p back to the nearest multiple of 16 or segment start.
int walk_steps(const std::string& text, uint64_t p) {
  uint64_t q = p;
  while (q % 16 != 0 && text[q - 1] != '$') q--;
  return static_cast<int>(p - q);
}

// Segments of both strands, split at every letter that is not a base.
std::vector<std::string> strand_segments(const std::vector<seedmodel::Sequence>& sequences) {
  std::vector<std::string> segments;
  for (const seedmodel::Sequence& sequence : sequences) {
    std::string current;
    for (char letter : sequence.letters + "N") {
      if (code_of(letter) >= 0) {
        current += letter;
      } else if (!current.empty()) {
        segments.push_back(current);
        current.clear();
      }
    }
  }
  // The reverse strand is the reverse complement of the whole forward strand, so its first segment
  // is the last forward one.
  size_t forward = segments.size();
  for (size_t k = forward; k-- > 0;) {
    std::string reverse(segments[k].rbegin(), segments[k].rend());
    for (char& letter : reverse) letter = "TGCA"[code_of(letter)];
    segments.push_back(reverse);
  }
  return segments;
}

std::vector<int> reverse_complement(const std::vector<int>& bases) {
  std::vector<int> out(bases.rbegin(), bases.rend());
  for (int& base : out) base = 3 - base;
  return out;
}

// CHECK

struct Tally {
  uint64_t passed = 0;
  uint64_t failed = 0;
  int shown = 0;

  void fault(const std::string& text) {
    if (shown++ < 20) std::printf("DIFFERS %s\n", text.c_str());
  }
};

struct Expected {
  int status;  // 0 exact, 1 one-mismatch, 2 none, 3 ambiguous
  uint64_t lo = 0;
  uint64_t hi = 0;  // zero unless exact, as in the model's seed lines
  std::vector<ModelVariant> variants;
  int located = 0;  // 1 exact, 2 one-mismatch
  std::vector<uint64_t> positions;  // suffix array order, variants in key order
};

struct SeedPlan {
  size_t batch, read, seed;
  std::vector<int> bases;  // -1 for N
};

std::string seed_name(const SeedPlan& plan) {
  std::string text = std::to_string(plan.batch) + "/" + std::to_string(plan.read) + "/" + std::to_string(plan.seed) + " ";
  for (int base : plan.bases) text += base < 0 ? 'N' : "ACGT"[base];
  return text;
}

std::string variant_text(const ModelVariant& variant) {
  return "(" + std::to_string(variant.search_case) + "," + std::to_string(variant.position) + "," +
         std::to_string(variant.base) + ") [" + std::to_string(variant.lo) + ", " + std::to_string(variant.hi) + ")";
}

int check(const std::string& reference, const std::string& script, const std::string& seeds_path,
          const std::string& expected_path) {
  std::vector<seedmodel::Sequence> sequences = seedmodel::read_fasta(reference);
  std::vector<Batch> batches = read_script(script);
  std::vector<ModelSeed> model = read_seeds(seeds_path);
  Tally tally;

  // SEEDS OF THE SCRIPT
  std::vector<SeedPlan> plans;
  for (size_t b = 0; b < batches.size(); b++) {
    const Batch& batch = batches[b];
    for (size_t r = 0; r < batch.reads.size(); r++) {
      const std::string& read = batch.reads[r];
      for (size_t start = 0, s = 0; start + batch.length <= read.size(); start += batch.stride, s++) {
        SeedPlan plan{b, r, s, {}};
        for (int i = 0; i < batch.length; i++) plan.bases.push_back(code_of(read[start + i]));
        plans.push_back(plan);
      }
    }
  }
  if (plans.size() != model.size()) {
    std::printf("DIFFERS the script has %zu seeds and the model reported %zu\n", plans.size(), model.size());
    std::printf("0 passed, 1 failed\n");
    return 1;
  }

  // WINDOWS OF EVERY SEED LENGTH
  std::vector<std::string> segments = strand_segments(sequences);
  std::string text_symbols = full_text(segments);
  uint64_t n = text_symbols.size();
  std::map<int, Windows> windows;
  for (const SeedPlan& plan : plans) {
    int length = static_cast<int>(plan.bases.size());
    if (!windows.count(length)) windows.emplace(length, Windows(segments, length));
  }

  // COMPARE EVERY SEED
  uint64_t variants_checked = 0;
  uint64_t patterns = 0;
  bool locate_seen = false;
  uint64_t located[3] = {};
  uint64_t positions_checked = 0;
  uint64_t mirrored = 0;
  for (size_t k = 0; k < plans.size(); k++) {
    const SeedPlan& plan = plans[k];
    const Batch& batch = batches[plan.batch];
    const ModelSeed& got = model[k];
    std::string name = seed_name(plan);

    // Variants are looked up only when the text does not hold the seed, so a model that calls a
    // seed exact wrongly fails on the seed's own interval.
    Expected want;
    if (std::count(plan.bases.begin(), plan.bases.end(), -1)) {
      want.status = 3;
    } else {
      const Windows& text = windows.at(batch.length);
      auto [lo, hi] = text.interval(plan.bases);
      patterns++;
      want.status = hi > lo ? 0 : 2;
      if (want.status == 0) {
        want.lo = lo;
        want.hi = hi;
      }
      if (want.status == 2 && batch.mismatch) {
        int half = batch.length / 2;
        for (int position = 0; position < batch.length; position++) {
          std::vector<int> variant = plan.bases;
          for (int base = 0; base < 4; base++) {
            if (base == plan.bases[position]) continue;
            variant[position] = base;
            bool case_b = position >= half;
            auto [lo, hi] = text.interval(case_b ? reverse_complement(variant) : variant);
            patterns++;
            if (hi > lo) want.variants.push_back({case_b, position, base, lo, hi});
          }
        }
        if (!want.variants.empty()) want.status = 1;
      }

      // LOCATED SEEDS
      // Positions come from the windows and are put in suffix array order by comparing the
      // suffixes. A case B position is that of the reverse complement, so the variant itself must
      // start at n - 1 - p - L on the other strand.
      locate_seen |= batch.locate;
      uint64_t occurrences = want.hi - want.lo;
      for (const ModelVariant& variant : want.variants) occurrences += variant.hi - variant.lo;
      if (batch.locate && (want.status == 0 || want.status == 1) && occurrences <= 8) {
        want.located = want.status == 0 ? 1 : 2;
        if (want.status == 0) {
          want.positions = text.positions(want.lo, want.hi);
          suffix_order(text_symbols, want.positions);
        }
        for (const ModelVariant& variant : want.variants) {
          std::vector<uint64_t> found = text.positions(variant.lo, variant.hi);
          suffix_order(text_symbols, found);
          for (uint64_t p : found) {
            if (variant.search_case == 1) {
              std::string seed_letters;
              for (int i = 0; i < batch.length; i++)
                seed_letters += "ACGT"[i == variant.position ? variant.base : plan.bases[i]];
              uint64_t mirror = n - 1 - p - batch.length;
              if (text_symbols.compare(mirror, batch.length, seed_letters) != 0) {
                tally.failed++;
                tally.fault(name + ": case B position " + std::to_string(p) + " has no variant at " + std::to_string(mirror));
              }
              mirrored++;
            }
            want.positions.push_back(p);
          }
        }
      }
    }

    std::string problem;
    if (got.batch != plan.batch || got.read != plan.read || got.seed != plan.seed) {
      problem = "model line is for seed " + std::to_string(got.batch) + "/" + std::to_string(got.read) + "/" +
                std::to_string(got.seed);
    } else if (got.status != want.status) {
      problem = "status " + std::to_string(got.status) + ", scan gives " + std::to_string(want.status) + " with [" +
                std::to_string(want.lo) + ", " + std::to_string(want.hi) + ")";
    } else if (got.lo != want.lo || got.hi != want.hi) {
      problem = "interval [" + std::to_string(got.lo) + ", " + std::to_string(got.hi) + "), scan gives [" +
                std::to_string(want.lo) + ", " + std::to_string(want.hi) + ")";
    } else if (got.found != got.variants.size() || got.variants.size() != want.variants.size()) {
      problem = std::to_string(got.variants.size()) + " variants (" + std::to_string(got.found) + " announced), scan finds " +
                std::to_string(want.variants.size());
    } else {
      for (size_t v = 0; v < want.variants.size() && problem.empty(); v++) {
        const ModelVariant& x = got.variants[v];
        const ModelVariant& y = want.variants[v];
        if (x.search_case != y.search_case || x.position != y.position || x.base != y.base || x.lo != y.lo ||
            x.hi != y.hi)
          problem = "variant " + std::to_string(v) + " is " + variant_text(x) + ", scan gives " + variant_text(y);
      }
    }
    if (problem.empty() && got.positions.size() != want.positions.size()) {
      problem = std::to_string(got.positions.size()) + " positions, scan gives " + std::to_string(want.positions.size()) +
                (want.located ? " (located)" : " (not located)");
    }
    for (size_t r = 0; r < want.positions.size() && problem.empty(); r++) {
      const ModelPosition& x = got.positions[r];
      uint64_t p = want.positions[r];
      if (x.rank != static_cast<int>(r) || x.error || x.position != p || x.steps != walk_steps(text_symbols, p))
        problem = "position " + std::to_string(r) + " is " + (x.error ? "an index error" : std::to_string(x.position)) +
                  " in " + std::to_string(x.steps) + " steps, scan gives " + std::to_string(p) + " in " +
                  std::to_string(walk_steps(text_symbols, p)) + " steps";
    }
    located[want.located]++;
    positions_checked += want.positions.size();
    variants_checked += want.variants.size();
    if (problem.empty()) {
      tally.passed++;
    } else {
      tally.failed++;
      tally.fault(name + ": " + problem);
    }
  }

  // RECORDS AGAINST THE SEED RESULTS
  if (!expected_path.empty()) {
    std::ifstream in(expected_path);
    if (!in) throw InputError("cannot open " + expected_path);
    size_t next = 0;
    for (size_t b = 0; b < batches.size(); b++) {
      std::string word, hex;
      size_t index = 0, count = 0;
      if (!(in >> word >> index >> count) || word != "batch" || index != b)
        throw InputError(expected_path + ": batch line " + std::to_string(b) + " missing");
      std::vector<std::string> records(count);
      for (std::string& record : records)
        if (!(in >> record) || record.size() != 18) throw InputError(expected_path + ": short batch " + std::to_string(b));

      std::vector<std::string> want;
      char text[24];
      for (; next < plans.size() && plans[next].batch == b; next++) {
        const ModelSeed& seed = model[next];
        uint64_t following = std::min<uint64_t>(seed.variants.size(), batches[b].budget - 1);
        uint64_t lo = seed.status == 0 ? seed.lo : seed.status == 1 ? seed.variants.size() : 0;
        uint64_t hi = seed.status == 0 ? seed.hi : 0;
        uint64_t kind = 0;
        uint64_t count = seed.positions.size();
        if (seed.status == 5) {
          following = 0;
        } else if (count > 0) {
          kind = seed.status == 0 ? 1 : 2;
          following = kind == 1 ? (count + 2) / 3 : (count + 1) / 2;
          if (kind == 2) hi = count;
        }
        std::snprintf(text, sizeof text, "%02x%02x%02x%06llx%06llx",
                      static_cast<unsigned>(seed.status | following << 3 | kind << 6), static_cast<unsigned>(seed.read),
                      static_cast<unsigned>(seed.seed), static_cast<unsigned long long>(hi),
                      static_cast<unsigned long long>(lo));
        want.push_back(text);

        // Position records, three a record for an exact seed and two with their keys otherwise
        auto position_at = [&](uint64_t r) { return r < count ? seed.positions[r].position : 0; };
        auto key_field = [&](uint64_t r) -> uint64_t {
          if (r >= count) return 0;
          uint64_t first = 0;
          for (const ModelVariant& variant : seed.variants) {
            if (r < first + variant.hi - variant.lo)
              return position_at(r) | static_cast<uint64_t>(variant.position) << 24 |
                     static_cast<uint64_t>(variant.base) << 29 | static_cast<uint64_t>(variant.search_case) << 31;
            first += variant.hi - variant.lo;
          }
          return 0;
        };
        for (uint64_t k = 0; kind == 1 && k < following; k++) {
          std::snprintf(text, sizeof text, "%06llx%06llx%06llx", static_cast<unsigned long long>(position_at(3 * k + 2)),
                        static_cast<unsigned long long>(position_at(3 * k + 1)),
                        static_cast<unsigned long long>(position_at(3 * k)));
          want.push_back(text);
        }
        for (uint64_t k = 0; kind == 2 && k < following; k++) {
          std::snprintf(text, sizeof text, "00%08llx%08llx", static_cast<unsigned long long>(key_field(2 * k + 1)),
                        static_cast<unsigned long long>(key_field(2 * k)));
          want.push_back(text);
        }
        if (kind != 0 || seed.status == 5) continue;

        for (uint64_t v = 0; v < following; v++) {
          const ModelVariant& variant = seed.variants[v];
          unsigned fields = static_cast<unsigned>(variant.position | variant.base << 5 | variant.search_case << 7);
          std::snprintf(text, sizeof text, "0000%02x%06llx%06llx", fields, static_cast<unsigned long long>(variant.hi),
                        static_cast<unsigned long long>(variant.lo));
          want.push_back(text);
        }
      }
      if (records == want) {
        tally.passed++;
      } else {
        tally.failed++;
        size_t first = 0;
        while (first < records.size() && first < want.size() && records[first] == want[first]) first++;
        tally.fault("expected.txt batch " + std::to_string(b) + " differs at record " + std::to_string(first) +
                    " (" + std::to_string(records.size()) + " records, seed results give " + std::to_string(want.size()) + ")");
      }
    }
  }

  size_t window_count = windows.empty() ? 0 : windows.begin()->second.size();
  std::printf("direct scan: %zu seeds, %llu variants, %llu patterns looked up in %zu sorted windows per length\n",
              plans.size(), static_cast<unsigned long long>(variants_checked), static_cast<unsigned long long>(patterns),
              window_count);
  if (locate_seen)
    std::printf("direct scan: %llu seeds located exact, %llu one-mismatch, %llu positions, %llu case B positions "
                "found as the variant on the other strand\n",
                static_cast<unsigned long long>(located[1]), static_cast<unsigned long long>(located[2]),
                static_cast<unsigned long long>(positions_checked), static_cast<unsigned long long>(mirrored));
  std::printf("direct scan %s\n", tally.failed ? "DIFFERS from the model" : "agrees with the model");
  std::printf("%llu passed, %llu failed\n", static_cast<unsigned long long>(tally.passed),
              static_cast<unsigned long long>(tally.failed));
  return tally.failed ? 1 : 0;
}

// DAMAGE

// Adds one to bits 23:0 of one word of a bank image.
void raise_word(const std::string& case_dir, unsigned bank, uint64_t address) {
  std::string path = case_dir + "/index/bank" + std::to_string(bank) + ".bin";
  std::fstream file(path, std::ios::in | std::ios::out | std::ios::binary);
  unsigned char bytes[8];
  if (!file.seekg(static_cast<std::streamoff>(address * 8)) || !file.read(reinterpret_cast<char*>(bytes), 8))
    throw InputError("cannot read " + path);
  uint64_t value = 0;
  for (int i = 7; i >= 0; i--) value = value << 8 | bytes[i];
  value = (value & ~0xFFFFFFull) | ((value + 1) & 0xFFFFFF);
  for (int i = 0; i < 8; i++) bytes[i] = static_cast<unsigned char>(value >> (8 * i));
  if (!file.seekp(static_cast<std::streamoff>(address * 8)) || !file.write(reinterpret_cast<char*>(bytes), 8))
    throw InputError("cannot write " + path);
}

// Adds one to the count word read by the last step of the first exact seed whose last lookup serves
// one bound alone, so exactly that bound moves and the seed's count must change.
int damage(const std::string& case_dir, const std::string& trace_path, const std::string& seeds_path) {
  std::map<std::string, int> status;
  for (const ModelSeed& seed : read_seeds(seeds_path))
    status[std::to_string(seed.batch) + " " + std::to_string(seed.read) + " " + std::to_string(seed.seed)] = seed.status;

  std::ifstream in(trace_path);
  if (!in) throw InputError("cannot open " + trace_path);
  std::string line, label, last;
  auto usable = [&](const std::string& candidate) {
    std::istringstream fields(candidate);
    std::string b, r, s, search, kind, word;
    unsigned row = 0, bank = 0, counts = 0, symbols = 0, target = 0;
    fields >> b >> r >> s >> search >> kind >> word >> row >> word >> bank >> word >> std::hex >> counts >> std::dec >>
        word >> symbols >> word >> target;
    auto seed = status.find(b + " " + r + " " + s);
    return fields && search == "exact" && seed != status.end() && seed->second == 0 && (target == 1 || target == 2);
  };

  while (true) {
    bool more = static_cast<bool>(std::getline(in, line));
    std::string this_label;
    std::istringstream head(line);
    std::string b, r, s;
    if (more && (head >> b >> r >> s)) this_label = b + " " + r + " " + s;
    if (!more || this_label != label) {
      if (!last.empty() && usable(last)) break;
      label = this_label;
      last.clear();
    }
    if (!more) throw InputError(trace_path + " has no exact seed whose last lookup serves one bound");
    if (line.find(" exact ") != std::string::npos) last = line;
  }

  std::istringstream fields(last);
  std::string b, r, s, search, kind, word;
  unsigned row = 0, bank = 0, counts = 0;
  fields >> b >> r >> s >> search >> kind >> word >> row >> word >> bank >> word >> std::hex >> counts;
  int k = __builtin_ctz(counts);
  uint64_t address = static_cast<uint64_t>(row / 4) * 26 + k;
  raise_word(case_dir, row % 4, address);
  std::printf("damaged count word %d of row %u (bank %u address %llu), last lookup of seed %s %s %s\n", k, row,
              row % 4, static_cast<unsigned long long>(address), b.c_str(), r.c_str(), s.c_str());
  return 0;
}

// Adds one to the sample read by the first walk in the trace, so that walk's position moves.
int damage_sample(const std::string& case_dir, const std::string& trace_path) {
  std::ifstream in(trace_path);
  if (!in) throw InputError("cannot open " + trace_path);
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream fields(line);
    std::string b, r, s, search, kind, word;
    unsigned address = 0, bank = 0;
    if (!(fields >> b >> r >> s >> search >> kind) || search != "walk" || kind != "sample") continue;
    if (!(fields >> word >> address >> word >> bank) || bank > 3) throw InputError("bad sample line '" + line + "'");
    raise_word(case_dir, bank, address);
    std::printf("damaged sample at bank %u address 0x%x, read by seed %s %s %s\n", bank, address, b.c_str(), r.c_str(),
                s.c_str());
    return 0;
  }
  throw InputError(trace_path + " has no walk");
}

const char* const USAGE =
    "usage: directscan check --reference FASTA --script SCRIPT --seeds SEEDS [--expected EXPECTED]\n"
    "       directscan damage --case DIR --trace TRACE --seeds SEEDS\n"
    "       directscan damage-sample --case DIR --trace TRACE\n";

}  // namespace

int main(int argc, char** argv) {
  try {
    if (argc < 2) throw InputError(USAGE);
    std::map<std::string, std::string> options;
    for (int i = 2; i + 1 < argc; i += 2) {
      std::string key = argv[i];
      if (key.rfind("--", 0) != 0) throw InputError(std::string("bad option ") + argv[i] + "\n" + USAGE);
      options[key.substr(2)] = argv[i + 1];
    }
    if (argc % 2 != 0) throw InputError(USAGE);
    auto need = [&](const char* key) {
      if (!options.count(key)) throw InputError(std::string("missing --") + key + "\n" + USAGE);
      return options[key];
    };

    std::string mode = argv[1];
    if (mode == "check")
      return check(need("reference"), need("script"), need("seeds"), options.count("expected") ? options["expected"] : "");
    if (mode == "damage") return damage(need("case"), need("trace"), need("seeds"));
    if (mode == "damage-sample") return damage_sample(need("case"), need("trace"));
    throw InputError(USAGE);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "directscan: %s\n", error.what());
    std::printf("0 passed, 1 failed\n");
    return 2;
  }
}
