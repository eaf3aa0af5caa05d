#include "index.hpp"

#include <algorithm>
#include <cerrno>
#include <cstring>
#include <fstream>
#include <sstream>
#include <sys/stat.h>

#include "common.hpp"
#include "suffix_array.hpp"

namespace seedmodel {

uint8_t pair_code(const std::vector<uint8_t>& symbols, uint32_t i) {
  uint32_t n = static_cast<uint32_t>(symbols.size());
  uint8_t last = symbols[(i + n - 1) % n];
  uint8_t first = symbols[(i + n - 2) % n];
  if (last == SEPARATOR) return CODE_SEP_FIRST;
  if (first == SEPARATOR) return static_cast<uint8_t>(CODE_SEP_BASE + last - BASE_A);
  return static_cast<uint8_t>(4 * (first - BASE_A) + (last - BASE_A));
}

bool is_sampled(uint32_t position, const std::vector<uint8_t>& segment_start) {
  return position % 16 == 0 || segment_start[position];
}

namespace {

// Compares the suffix at i with a 7-base pattern on their first 7 symbols.
int compare_prefix(const std::vector<uint8_t>& symbols, uint32_t i, const uint8_t* pattern) {
  for (int d = 0; d < PREFIX_BASES; d++) {
    uint8_t symbol = symbols[i + d];  // the text ends in a separator, so this stops in range
    if (symbol != pattern[d]) return symbol < pattern[d] ? -1 : 1;
  }
  return 0;
}

void fill_prefix_table(Index& index, const std::vector<uint8_t>& symbols, const std::vector<int32_t>& sa) {
  index.prefix_lo.assign(PREFIX_ENTRIES, 0);
  index.prefix_hi.assign(PREFIX_ENTRIES, 0);
  for (int entry = 0; entry < PREFIX_ENTRIES; entry++) {
    uint8_t pattern[PREFIX_BASES];
    for (int d = 0; d < PREFIX_BASES; d++)
      pattern[d] = static_cast<uint8_t>(BASE_A + ((entry >> (2 * (PREFIX_BASES - 1 - d))) & 3));

    auto below = [&](int32_t i, const uint8_t*) { return compare_prefix(symbols, i, pattern) < 0; };
    auto above = [&](const uint8_t*, int32_t i) { return compare_prefix(symbols, i, pattern) > 0; };
    auto first = std::lower_bound(sa.begin(), sa.end(), pattern, below);
    auto last = std::upper_bound(first, sa.end(), pattern, above);
    index.prefix_lo[entry] = static_cast<uint32_t>(first - sa.begin());
    index.prefix_hi[entry] = static_cast<uint32_t>(last - sa.begin());
  }
}

void fill_c_arrays(Index& index, const std::vector<uint8_t>& symbols) {
  uint64_t separators = 0;
  uint64_t single[4] = {};
  uint64_t pair[4][5] = {};  // second symbol 0 is the separator
  for (size_t i = 0; i < symbols.size(); i++) {
    if (symbols[i] == SEPARATOR) {
      separators++;
      continue;
    }
    single[symbols[i] - BASE_A]++;
    pair[symbols[i] - BASE_A][symbols[i + 1]]++;
  }

  uint64_t below = separators;
  for (int a = 0; a < 4; a++) {
    index.c1[a] = static_cast<uint32_t>(below);
    uint64_t within = below + pair[a][SEPARATOR];
    for (int b = 0; b < 4; b++) {
      index.c2[4 * a + b] = static_cast<uint32_t>(within);
      within += pair[a][BASE_A + b];
    }
    below += single[a];
  }
}

}  // namespace

Index build_index(const Text& text) {
  const std::vector<uint8_t>& symbols = text.symbols;
  uint32_t n = static_cast<uint32_t>(symbols.size());
  std::vector<int32_t> sa = suffix_array(symbols, 5);

  Index index;
  index.n = n;
  index.rows = n / ROW_POSITIONS + 1;
  index.words.assign(static_cast<size_t>(index.rows) * ROW_WORDS, 0);

  std::vector<uint8_t> segment_start(n, 0);
  for (uint32_t start : text.segment_starts) segment_start[start] = 1;

  // ROWS
  uint32_t occ[16] = {};
  uint32_t separator_count[4] = {};
  uint32_t rank = 0;
  for (uint32_t r = 0; r < index.rows; r++) {
    uint64_t* row = &index.words[static_cast<size_t>(r) * ROW_WORDS];

    uint8_t codes[70];
    uint64_t marks = 0;
    for (int t = 0; t < 70; t++) {
      uint64_t j = static_cast<uint64_t>(r) * ROW_POSITIONS + t;
      if (t >= ROW_POSITIONS || j >= n) {
        codes[t] = CODE_PAD;
        continue;
      }
      codes[t] = pair_code(symbols, sa[j]);
      if (is_sampled(sa[j], segment_start)) marks |= 1ull << t;
    }

    uint32_t aux[16] = {};
    for (int c = 0; c < 4; c++) {
      aux[c] = separator_count[c] & 0xFFF;
      aux[4 + c] = ((separator_count[c] >> 12) & 0x3F) | (((rank >> (6 * c)) & 0x3F) << 6);
    }
    for (int m = 0; m < 5; m++) aux[8 + m] = (marks >> (12 * m)) & 0xFFF;
    aux[13] = (marks >> 60) & 0xF;

    for (int k = 0; k < COUNT_WORDS; k++)
      row[k] = (static_cast<uint64_t>(aux[k]) << 24) | (occ[k] & BOUND_MASK);
    for (int t = 0; t < 70; t++)
      row[16 + t / CODES_PER_WORD] |= static_cast<uint64_t>(codes[t]) << (5 * (t % CODES_PER_WORD));

    for (int t = 0; t < ROW_POSITIONS; t++) {
      if (codes[t] < 16) occ[codes[t]]++;
      else if (codes[t] < CODE_SEP_FIRST) separator_count[codes[t] - CODE_SEP_BASE]++;
    }
    rank += static_cast<uint32_t>(__builtin_popcountll(marks));
  }

  // SAMPLES
  for (uint32_t j = 0; j < n; j++)
    if (is_sampled(sa[j], segment_start)) index.samples.push_back(static_cast<uint32_t>(sa[j]));

  fill_prefix_table(index, symbols, sa);
  fill_c_arrays(index, symbols);
  return index;
}

namespace {

void make_directory(const std::string& path) {
  if (mkdir(path.c_str(), 0777) != 0 && errno != EEXIST)
    throw Error("cannot create " + path + ": " + std::strerror(errno));
}

void put_le(std::FILE* file, uint64_t value, int bytes) {
  unsigned char buffer[8];
  for (int i = 0; i < bytes; i++) buffer[i] = static_cast<unsigned char>(value >> (8 * i));
  std::fwrite(buffer, 1, bytes, file);
}

uint64_t get_le(const unsigned char* bytes, int count) {
  uint64_t value = 0;
  for (int i = 0; i < count; i++) value |= static_cast<uint64_t>(bytes[i]) << (8 * i);
  return value;
}

std::vector<unsigned char> read_file(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw Error("cannot open " + path);
  return std::vector<unsigned char>(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

}  // namespace

void write_index(const Index& index, const std::string& case_dir) {
  make_directory(case_dir);
  std::string dir = case_dir + "/index";
  make_directory(dir);

  // BANK IMAGES
  for (int bank = 0; bank < BANKS; bank++) {
    uint32_t bank_rows = index.rows > static_cast<uint32_t>(bank) ? (index.rows - bank + 3) / 4 : 0;
    uint32_t bank_samples = index.samples.size() > static_cast<size_t>(bank)
                                ? static_cast<uint32_t>((index.samples.size() - bank + 3) / 4)
                                : 0;
    if (bank_rows * 26 > SAMPLE_BASE) throw Error("rows overrun the sample region");

    std::string path = dir + "/bank" + std::to_string(bank) + ".bin";
    std::FILE* file = std::fopen(path.c_str(), "wb");
    if (!file) throw Error("cannot write " + path);
    for (uint32_t k = 0; k < bank_rows; k++) {
      const uint64_t* row = index.row(4 * k + bank);
      for (int w = 0; w < ROW_WORDS; w++) put_le(file, row[w], 8);
    }

    // The gap below the sample region is skipped with a seek, so the file is sparse and the gap
    // reads as zero.
    if (bank_samples > 0) {
      std::fseek(file, static_cast<long>(SAMPLE_BASE) * 8, SEEK_SET);
      for (uint32_t k = 0; k < bank_samples; k++) put_le(file, index.samples[4 * k + bank], 8);
    }
    if (std::ferror(file) || std::fclose(file) != 0) throw Error("write failed on " + path);
  }

  // PREFIX TABLE
  std::string prefix_path = dir + "/prefix.bin";
  std::FILE* prefix = std::fopen(prefix_path.c_str(), "wb");
  if (!prefix) throw Error("cannot write " + prefix_path);
  for (int entry = 0; entry < PREFIX_ENTRIES; entry++) {
    put_le(prefix, index.prefix_lo[entry], 4);
    put_le(prefix, index.prefix_hi[entry], 4);
  }
  if (std::ferror(prefix) || std::fclose(prefix) != 0) throw Error("write failed on " + prefix_path);

  // PARAMETERS
  std::ofstream params(dir + "/params.txt");
  params << "n " << index.n << "\n";
  params << "rows " << index.rows << "\n";
  for (int k = 0; k < 16; k++) params << "C2 " << k << " " << index.c2[k] << "\n";
  for (int c = 0; c < 4; c++) params << "C1 " << c << " " << index.c1[c] << "\n";
  if (!params) throw Error("write failed on " + dir + "/params.txt");
}

Index load_index(const std::string& case_dir) {
  std::string dir = case_dir + "/index";
  Index index;

  // PARAMETERS
  std::ifstream params(dir + "/params.txt");
  if (!params) throw Error("cannot open " + dir + "/params.txt");
  std::string line;
  int seen = 0;
  while (std::getline(params, line)) {
    std::istringstream fields(line);
    std::string key;
    uint64_t first = 0, second = 0;
    if (!(fields >> key)) continue;
    if (key == "n" && fields >> first) {
      index.n = static_cast<uint32_t>(first);
    } else if (key == "rows" && fields >> first) {
      index.rows = static_cast<uint32_t>(first);
    } else if (key == "C2" && fields >> first >> second && first < 16) {
      index.c2[first] = static_cast<uint32_t>(second);
    } else if (key == "C1" && fields >> first >> second && first < 4) {
      index.c1[first] = static_cast<uint32_t>(second);
    } else {
      throw Error(dir + "/params.txt: cannot read line '" + line + "'");
    }
    seen++;
  }
  if (seen != 22) throw Error(dir + "/params.txt: expected 22 lines, found " + std::to_string(seen));
  if (index.rows != index.n / ROW_POSITIONS + 1) throw Error(dir + "/params.txt: rows does not match n");

  // ROWS AND SAMPLES FROM THE BANK IMAGES
  index.words.assign(static_cast<size_t>(index.rows) * ROW_WORDS, 0);
  std::vector<uint32_t> region[BANKS];
  for (int bank = 0; bank < BANKS; bank++) {
    std::vector<unsigned char> image = read_file(dir + "/bank" + std::to_string(bank) + ".bin");
    if (image.size() % 8 != 0) throw Error("bank image " + std::to_string(bank) + " is not whole words");
    size_t image_words = image.size() / 8;
    for (size_t address = SAMPLE_BASE; address < image_words; address++) {
      uint64_t word = get_le(&image[address * 8], 8);
      if (word > WORD_MASK) throw Error("bank image " + std::to_string(bank) + " holds a word wider than 36 bits");
      region[bank].push_back(static_cast<uint32_t>(word & BOUND_MASK));
    }
    for (uint32_t r = bank; r < index.rows; r += 4) {
      for (int w = 0; w < ROW_WORDS; w++) {
        size_t address = row_address(r, w);
        if (address >= image_words) throw Error("bank image " + std::to_string(bank) + " ends inside row " + std::to_string(r));
        uint64_t word = get_le(&image[address * 8], 8);
        if (word > WORD_MASK) throw Error("bank image " + std::to_string(bank) + " holds a word wider than 36 bits");
        index.words[static_cast<size_t>(r) * ROW_WORDS + w] = word;
      }
    }
  }

  // Sample s is in bank s mod 4. A bank whose region ends early leaves zero, as an unwritten word
  // would read in the model.
  size_t samples = 0;
  for (int bank = 0; bank < BANKS; bank++) samples += region[bank].size();
  index.samples.assign(samples, 0);
  for (size_t s = 0; s < samples; s++)
    if (s / 4 < region[s % 4].size()) index.samples[s] = region[s % 4][s / 4];

  // PREFIX TABLE
  std::vector<unsigned char> prefix = read_file(dir + "/prefix.bin");
  if (prefix.size() != static_cast<size_t>(PREFIX_ENTRIES) * 8) throw Error("prefix.bin has the wrong size");
  index.prefix_lo.resize(PREFIX_ENTRIES);
  index.prefix_hi.resize(PREFIX_ENTRIES);
  for (int entry = 0; entry < PREFIX_ENTRIES; entry++) {
    index.prefix_lo[entry] = static_cast<uint32_t>(get_le(&prefix[entry * 8], 4));
    index.prefix_hi[entry] = static_cast<uint32_t>(get_le(&prefix[entry * 8 + 4], 4));
  }
  return index;
}

}  // namespace seedmodel
