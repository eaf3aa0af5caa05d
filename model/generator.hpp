#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "reference.hpp"

namespace seedmodel {

struct ReferenceOptions {
  uint64_t seed = 1;
  uint64_t bases = 200000;  // per strand, N not counted
  int sequences = 4;
  int n_runs = -1;          // -1 scales with the size
  int families = -1;
  int tail = 0;             // final T run of at least this many bases, sized so 64 divides n
};

std::vector<Sequence> generate_reference(const ReferenceOptions& options);

struct ReadOptions {
  uint64_t seed = 1;
  int reads = 1000;
  int read_length = 150;
  int batch_reads = 200;
  double substitution_rate = 0.01;
  double n_rate = 0.001;
  int segment_starts = 0;  // segments that also get error-free reads at their first positions
  int segment_ends = 0;    // last segments that also get error-free reads at their last positions
  int length = 20;
  int stride = 10;
  int budget = 4;
  int mismatch = 1;
  int locate = -1;  // -1 writes no locate line
};

// Writes a search script with the register lines followed by the batches.
void sample_reads(const std::vector<Sequence>& sequences, const ReadOptions& options, const std::string& path);

}  // namespace seedmodel
