#include <chrono>
#include <cstdio>
#include <map>
#include <set>
#include <string>

#include "common.hpp"
#include "generator.hpp"
#include "index.hpp"
#include "reference.hpp"
#include "search.hpp"

using namespace seedmodel;

namespace {

const char* const USAGE =
    "usage: seedmodel reference --out FASTA [--bases N] [--sequences K] [--seed S] [--n-runs R] [--families F]\n"
    "                          [--tail T]\n"
    "       seedmodel index --reference FASTA --case DIR\n"
    "       seedmodel reads --reference FASTA --out SCRIPT [--reads N] [--read-length R] [--batch-reads K]\n"
    "                       [--seed S] [--substitutions P] [--n-rate P] [--segment-starts K]\n"
    "                       [--segment-ends K]\n"
    "                       [--length L] [--stride S] [--budget B] [--mismatch 0|1] [--locate 0|1]\n"
    "       seedmodel search --case DIR --script SCRIPT [--trace FILE]\n";

class Options {
 public:
  Options(int argc, char** argv, const std::set<std::string>& known) {
    for (int i = 2; i < argc; i++) {
      std::string key = argv[i];
      if (key.rfind("--", 0) != 0 || !known.count(key.substr(2)) || i + 1 >= argc)
        throw Error("bad option '" + key + "'\n" + USAGE);
      values_[key.substr(2)] = argv[++i];
    }
  }

  std::string text(const std::string& key) const {
    auto found = values_.find(key);
    if (found == values_.end()) throw Error("missing --" + key + "\n" + USAGE);
    return found->second;
  }

  std::string text(const std::string& key, const std::string& fallback) const {
    auto found = values_.find(key);
    return found == values_.end() ? fallback : found->second;
  }

  long long number(const std::string& key, long long fallback) const {
    auto found = values_.find(key);
    if (found == values_.end()) return fallback;
    size_t used = 0;
    long long value = std::stoll(found->second, &used);
    if (used != found->second.size()) throw Error("--" + key + " needs an integer");
    return value;
  }

  double real(const std::string& key, double fallback) const {
    auto found = values_.find(key);
    return found == values_.end() ? fallback : std::stod(found->second);
  }

 private:
  std::map<std::string, std::string> values_;
};

double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

int run(int argc, char** argv) {
  if (argc < 2) throw Error(USAGE);
  std::string command = argv[1];

  if (command == "reference") {
    Options options(argc, argv, {"out", "bases", "sequences", "seed", "n-runs", "families", "tail"});
    ReferenceOptions reference;
    reference.bases = options.number("bases", reference.bases);
    reference.sequences = static_cast<int>(options.number("sequences", reference.sequences));
    reference.seed = options.number("seed", reference.seed);
    reference.n_runs = static_cast<int>(options.number("n-runs", reference.n_runs));
    reference.families = static_cast<int>(options.number("families", reference.families));
    reference.tail = static_cast<int>(options.number("tail", reference.tail));
    write_fasta(options.text("out"), generate_reference(reference));
    return 0;
  }

  if (command == "index") {
    Options options(argc, argv, {"reference", "case"});
    auto start = std::chrono::steady_clock::now();
    Text text = build_text(read_fasta(options.text("reference")));
    Index index = build_index(text);
    double build_seconds = seconds_since(start);
    write_index(index, options.text("case"));
    std::printf("bases_per_strand %llu\n", static_cast<unsigned long long>(text.bases_per_strand));
    std::printf("segments_per_strand %llu\n", static_cast<unsigned long long>(text.segments_per_strand));
    std::printf("n %u\n", index.n);
    std::printf("rows %u\n", index.rows);
    std::printf("samples %zu\n", index.samples.size());
    for (int bank = 0; bank < 4; bank++) {
      uint32_t rows = index.rows > static_cast<uint32_t>(bank) ? (index.rows - bank + 3) / 4 : 0;
      size_t samples = index.samples.size() > static_cast<size_t>(bank) ? (index.samples.size() - bank + 3) / 4 : 0;
      std::printf("bank%d row_words %u sample_words %zu used %zu\n", bank, rows * 26, samples, rows * 26 + samples);
    }
    std::printf("build_seconds %.1f\n", build_seconds);
    std::printf("total_seconds %.1f\n", seconds_since(start));
    return 0;
  }

  if (command == "reads") {
    Options options(argc, argv, {"reference", "out", "reads", "read-length", "batch-reads", "seed", "substitutions",
                                 "n-rate", "segment-starts", "segment-ends", "length", "stride", "budget", "mismatch",
                                 "locate"});
    ReadOptions reads;
    reads.reads = static_cast<int>(options.number("reads", reads.reads));
    reads.read_length = static_cast<int>(options.number("read-length", reads.read_length));
    reads.batch_reads = static_cast<int>(options.number("batch-reads", reads.batch_reads));
    reads.seed = options.number("seed", reads.seed);
    reads.substitution_rate = options.real("substitutions", reads.substitution_rate);
    reads.n_rate = options.real("n-rate", reads.n_rate);
    reads.segment_starts = static_cast<int>(options.number("segment-starts", reads.segment_starts));
    reads.segment_ends = static_cast<int>(options.number("segment-ends", reads.segment_ends));
    reads.length = static_cast<int>(options.number("length", reads.length));
    reads.stride = static_cast<int>(options.number("stride", reads.stride));
    reads.budget = static_cast<int>(options.number("budget", reads.budget));
    reads.mismatch = static_cast<int>(options.number("mismatch", reads.mismatch));
    reads.locate = static_cast<int>(options.number("locate", reads.locate));
    sample_reads(read_fasta(options.text("reference")), reads, options.text("out"));
    return 0;
  }

  if (command == "search") {
    Options options(argc, argv, {"case", "script", "trace"});
    auto start = std::chrono::steady_clock::now();
    Index index = load_index(options.text("case"));
    run_script(index, options.text("script"), options.text("case"), options.text("trace", ""));
    std::printf("search_seconds %.1f\n", seconds_since(start));
    return 0;
  }

  throw Error(USAGE);
}

}  // namespace

int main(int argc, char** argv) {
  try {
    return run(argc, argv);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "seedmodel: %s\n", error.what());
    return 1;
  }
}
