#include "generator.hpp"

#include <algorithm>
#include <fstream>

#include "common.hpp"

namespace seedmodel {

namespace {

char random_base(Random& random) { return base_letter(static_cast<int>(random.below(4))); }

char other_base(Random& random, char base) {
  int code = base_code(base);
  return base_letter((code + 1 + static_cast<int>(random.below(3))) & 3);
}

char complement(char letter) {
  int code = base_code(letter);
  return code < 0 ? 'N' : base_letter(3 - code);
}

std::string reverse_complement(const std::string& letters) {
  std::string out(letters.rbegin(), letters.rend());
  for (char& letter : out) letter = complement(letter);
  return out;
}

// Picks a sequence with weight proportional to its length, or -1 when none is long enough.
int pick_sequence(Random& random, const std::vector<Sequence>& sequences, size_t min_length) {
  uint64_t total = 0;
  for (const Sequence& sequence : sequences)
    if (sequence.letters.size() >= min_length) total += sequence.letters.size() - min_length + 1;
  if (total == 0) return -1;
  uint64_t pick = random.below(total);
  for (size_t s = 0; s < sequences.size(); s++) {
    size_t size = sequences[s].letters.size();
    if (size < min_length) continue;
    if (pick < size - min_length + 1) return static_cast<int>(s);
    pick -= size - min_length + 1;
  }
  return -1;
}

}  // namespace

// REFERENCE

std::vector<Sequence> generate_reference(const ReferenceOptions& options) {
  if (options.sequences < 1 || options.bases < static_cast<uint64_t>(options.sequences))
    throw Error("the reference needs at least one base per sequence");
  Random random(options.seed);

  // SEQUENCE LENGTHS
  std::vector<double> weights(options.sequences);
  double weight_sum = 0;
  for (double& weight : weights) {
    weight = 0.7 + 0.6 * random.unit();
    weight_sum += weight;
  }
  std::vector<Sequence> sequences(options.sequences);
  uint64_t assigned = 0;
  for (int s = 0; s < options.sequences; s++) {
    uint64_t length = std::max<uint64_t>(1, static_cast<uint64_t>(options.bases * weights[s] / weight_sum));
    if (s == options.sequences - 1) length = options.bases - assigned;
    assigned += length;
    sequences[s].name = "synthetic_" + std::to_string(s + 1) + " seed=" + std::to_string(options.seed);
    sequences[s].letters.resize(length);
    for (char& letter : sequences[s].letters) letter = random_base(random);
  }

  // REPEAT FAMILIES
  const size_t unit_lengths[] = {15, 24, 40, 150, 400, 1500, 6000};
  const double divergences[] = {0.005, 0.01, 0.03};
  int families = options.families >= 0 ? options.families : static_cast<int>(options.bases / 25000 + 6);
  for (int family = 0; family < families; family++) {
    size_t unit_length = unit_lengths[family % 7];
    std::string unit(unit_length, 'A');
    for (char& letter : unit) letter = random_base(random);

    int copies = 2 + static_cast<int>(random.below(6));
    for (int copy = 0; copy < copies; copy++) {
      int s = pick_sequence(random, sequences, unit_length);
      if (s < 0) break;
      std::string& letters = sequences[s].letters;
      size_t start = random.below(letters.size() - unit_length + 1);

      std::string text = random.chance(0.5) ? unit : reverse_complement(unit);
      if (random.chance(0.5)) {
        double rate = divergences[random.below(3)];
        for (char& letter : text)
          if (random.chance(rate)) letter = other_base(random, letter);
      }
      std::copy(text.begin(), text.end(), letters.begin() + start);
    }
  }

  // TANDEM REPEATS AND HOMOPOLYMERS
  int tandems = static_cast<int>(options.bases / 5000 + 2);
  for (int k = 0; k < tandems; k++) {
    size_t unit_length = 1 + random.below(6);
    std::string unit(unit_length, 'T');
    if (random.chance(0.75))
      for (char& letter : unit) letter = random_base(random);
    size_t total = 12 + random.below(69);
    int s = pick_sequence(random, sequences, total);
    if (s < 0) continue;
    std::string& letters = sequences[s].letters;
    size_t start = random.below(letters.size() - total + 1);
    for (size_t i = 0; i < total; i++) letters[start + i] = unit[i % unit_length];
  }

  // RUNS OF N, INSERTED SO THE BASE COUNT STAYS EXACT
  int n_runs = options.n_runs >= 0 ? options.n_runs : static_cast<int>(options.bases / 4000 + 4);
  std::vector<std::vector<std::pair<size_t, size_t>>> insertions(sequences.size());
  for (int k = 0; k < n_runs; k++) {
    int s = pick_sequence(random, sequences, 1);
    size_t position = random.below(sequences[s].letters.size() + 1);
    size_t length = random.chance(0.1) ? 50 + random.below(451) : 1 + random.below(20);
    insertions[s].push_back({position, length});
  }
  for (size_t s = 0; s < sequences.size(); s++) {
    std::sort(insertions[s].begin(), insertions[s].end());
    const std::string& old_letters = sequences[s].letters;
    std::string letters;
    size_t copied = 0;
    for (const auto& [position, length] : insertions[s]) {
      letters.append(old_letters, copied, position - copied);
      letters.append(length, 'N');
      copied = position;
    }
    letters.append(old_letters, copied, std::string::npos);
    sequences[s].letters = std::move(letters);
  }

  // FINAL T RUN
  // The run is a segment of its own, so n = 2 x (bases + segments) grows by 2 x (run + 1) and the
  // run length alone sets n mod 64.
  if (options.tail > 0) {
    uint64_t units = 0;
    for (const Segment& segment : find_segments(sequences)) units += segment.length + 1;
    uint64_t run = static_cast<uint64_t>(options.tail);
    while ((units + run + 1) % 32 != 0) run++;
    sequences.back().letters += 'N';
    sequences.back().letters.append(run, 'T');
  }
  return sequences;
}

// READS

void sample_reads(const std::vector<Sequence>& sequences, const ReadOptions& options, const std::string& path) {
  if (options.read_length < 0 || options.read_length > MAX_READ) throw Error("read length must be 0 to 255");
  if (options.batch_reads < 1 || options.batch_reads > MAX_READS_PER_BATCH)
    throw Error("reads per batch must be 1 to 255");
  Random random(options.seed);
  std::vector<std::string> reads;

  // READS AT SEGMENT STARTS, BOTH STRANDS
  std::vector<Segment> segments = find_segments(sequences);
  int starts = std::min<int>(options.segment_starts, static_cast<int>(segments.size()));
  for (int k = 0; k < starts; k++) {
    const Segment& segment = segments[k];
    const std::string& letters = sequences[segment.sequence].letters;
    for (size_t offset = 0; offset < 3 && offset < segment.length; offset++) {
      size_t begin = segment.start + offset;
      reads.push_back(letters.substr(begin, options.read_length));

      size_t end = segment.start + segment.length - offset;
      size_t first = end >= static_cast<size_t>(options.read_length) ? end - options.read_length : 0;
      reads.push_back(reverse_complement(letters.substr(first, end - first)));
    }
  }

  // READS AT SEGMENT ENDS, BOTH STRANDS
  int ends = std::min<int>(options.segment_ends, static_cast<int>(segments.size()));
  for (int k = static_cast<int>(segments.size()) - ends; k < static_cast<int>(segments.size()); k++) {
    const Segment& segment = segments[k];
    const std::string& letters = sequences[segment.sequence].letters;
    for (size_t offset = 0; offset < 3 && offset < segment.length; offset++) {
      size_t end = segment.start + segment.length - offset;
      size_t first = end >= static_cast<size_t>(options.read_length) ? end - options.read_length : 0;
      reads.push_back(letters.substr(first, end - first));

      size_t begin = segment.start + offset;
      reads.push_back(reverse_complement(letters.substr(begin, options.read_length)));
    }
  }

  // RANDOM READS
  for (int k = 0; k < options.reads; k++) {
    int s = pick_sequence(random, sequences, options.read_length);
    if (s < 0) throw Error("no sequence is as long as a read");
    const std::string& letters = sequences[s].letters;
    size_t start = random.below(letters.size() - options.read_length + 1);
    std::string read = letters.substr(start, options.read_length);
    if (random.chance(0.5)) read = reverse_complement(read);
    for (char& letter : read) {
      if (random.chance(options.n_rate)) letter = 'N';
      else if (letter != 'N' && random.chance(options.substitution_rate)) letter = other_base(random, letter);
    }
    reads.push_back(read);
  }

  std::ofstream out(path);
  if (!out) throw Error("cannot write " + path);
  out << "length " << options.length << "\n";
  out << "stride " << options.stride << "\n";
  out << "budget " << options.budget << "\n";
  out << "mismatch " << options.mismatch << "\n";
  if (options.locate >= 0) out << "locate " << options.locate << "\n";
  for (size_t first = 0; first < reads.size(); first += options.batch_reads) {
    out << "batch\n";
    for (size_t r = first; r < reads.size() && r < first + options.batch_reads; r++) out << "read " << reads[r] << "\n";
    out << "end\n";
  }
  if (!out) throw Error("write failed on " + path);
}

}  // namespace seedmodel
