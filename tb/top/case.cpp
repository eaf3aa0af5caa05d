#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "host.hpp"

namespace tb {

namespace {

struct CaseError : std::runtime_error {
  CaseError(const std::string& path, size_t line, const std::string& message)
      : std::runtime_error(path + ":" + std::to_string(line) + ": " + message) {}
};

std::vector<uint8_t> read_file(const std::string& path) {
  std::ifstream in(path, std::ios::binary);
  if (!in) throw std::runtime_error("cannot open " + path);
  return std::vector<uint8_t>(std::istreambuf_iterator<char>(in), std::istreambuf_iterator<char>());
}

uint64_t get_le(const uint8_t* p, int bytes) {
  uint64_t value = 0;
  for (int i = bytes - 1; i >= 0; --i) value = value << 8 | p[i];
  return value;
}

Record parse_record(const std::string& text, const std::string& path, size_t line) {
  if (text.size() != 18 || text.find_first_not_of("0123456789abcdef") != std::string::npos)
    throw CaseError(path, line, "record is not 18 hex digits: '" + text + "'");
  Record record;
  record.high = static_cast<uint8_t>(std::stoul(text.substr(0, 2), nullptr, 16));
  record.low = std::stoull(text.substr(2), nullptr, 16);
  return record;
}

}  // namespace

// REGISTER RULES
bool Registers::write(uint16_t address, uint32_t value) {
  switch (address) {
    case REG_SEED_LENGTH:
      if (value < 14 || value > 32) return false;
      settings.length = static_cast<int>(value);
      return true;
    case REG_STRIDE:
      if (value < 1 || value > 255) return false;
      settings.stride = static_cast<int>(value);
      return true;
    case REG_RECORD_BUDGET:
      if (value < 1 || value > 8) return false;
      if (settings.locate && value < LOCATE_MIN_BUDGET) return false;
      settings.budget = static_cast<int>(value);
      return true;
    case REG_CONTROL:
      if ((value & CONTROL_SEARCH) && incomplete) return false;
      if ((value & CONTROL_LOCATE) && settings.budget < LOCATE_MIN_BUDGET) return false;
      search = value & CONTROL_SEARCH;
      settings.mismatch = value & CONTROL_MISMATCH;
      settings.locate = value & CONTROL_LOCATE;
      return true;
    case REG_LOAD_COMPLETE:
      if (!search && (value & 1)) incomplete = false;
      return true;
    case REG_SOFT_RESET:
      if (!search && (value & 0xF0)) incomplete = true;
      return true;
    default:
      if (address >= REG_C2 && address < REG_C1 + 16) return !search;
      if (address >= REG_PREFIX_ADDR && address <= REG_SRAM_DATA_LO) return !search;
      return true;
  }
}

// CASE
void Case::load(const std::string& case_dir, const std::string& script_path) {
  index_dir = case_dir + "/index";

  // Index parameters
  {
    std::string path = index_dir + "/params.txt";
    std::ifstream params(path);
    if (!params) throw std::runtime_error("cannot open " + path);
    std::string line;
    size_t number = 0;
    int seen = 0;
    while (std::getline(params, line)) {
      ++number;
      std::istringstream fields(line);
      std::string key;
      uint64_t first = 0, second = 0;
      if (!(fields >> key)) continue;
      if (key == "n" && fields >> first) n = static_cast<uint32_t>(first);
      else if (key == "rows" && fields >> first) rows = static_cast<uint32_t>(first);
      else if (key == "C2" && fields >> first >> second && first < 16) c2[first] = second;
      else if (key == "C1" && fields >> first >> second && first < 4) c1[first] = second;
      else throw CaseError(path, number, "cannot read '" + line + "'");
      ++seen;
    }
    if (seen != 22) throw std::runtime_error(path + ": expected 22 lines");
  }

  // Prefix table
  {
    std::vector<uint8_t> data = read_file(index_dir + "/prefix.bin");
    if (data.size() != 16384 * 8) throw std::runtime_error(index_dir + "/prefix.bin has the wrong size");
    prefix_lo.resize(16384);
    prefix_hi.resize(16384);
    for (int e = 0; e < 16384; ++e) {
      prefix_lo[e] = static_cast<uint32_t>(get_le(&data[8 * e], 4));
      prefix_hi[e] = static_cast<uint32_t>(get_le(&data[8 * e + 4], 4));
    }
  }

  // Row words of every bank, which the host loads with SRAM write commands
  for (int bank = 0; bank < 4; ++bank) {
    std::string path = index_dir + "/bank" + std::to_string(bank) + ".bin";
    std::ifstream in(path, std::ios::binary);
    if (!in) throw std::runtime_error("cannot open " + path);
    uint32_t bank_rows = rows > static_cast<uint32_t>(bank) ? (rows - bank + 3) / 4 : 0;
    std::vector<uint8_t> data(static_cast<size_t>(bank_rows) * 26 * 8);
    if (!in.read(reinterpret_cast<char*>(data.data()), data.size()))
      throw std::runtime_error(path + " holds fewer rows than params.txt says");
    row_words[bank].resize(data.size() / 8);
    for (size_t w = 0; w < row_words[bank].size(); ++w) {
      row_words[bank][w] = get_le(&data[8 * w], 8);
      if (row_words[bank][w] >> 36) throw std::runtime_error(path + ": word above 36 bits");
    }

    // Samples, after the sparse gap
    in.clear();
    in.seekg(0, std::ios::end);
    std::streamoff size = in.tellg();
    std::streamoff start = static_cast<std::streamoff>(SAMPLE_BASE) * 8;
    if (size > start) {
      std::vector<uint8_t> samples(static_cast<size_t>(size - start));
      in.seekg(start);
      if (samples.size() % 8 != 0 || !in.read(reinterpret_cast<char*>(samples.data()), samples.size()))
        throw std::runtime_error(path + ": cannot read its sample words");
      sample_words[bank].resize(samples.size() / 8);
      for (size_t w = 0; w < sample_words[bank].size(); ++w) {
        sample_words[bank][w] = get_le(&samples[8 * w], 8);
        if (sample_words[bank][w] >> 24) throw std::runtime_error(path + ": sample word above 24 bits");
      }
    }
  }

  // Script, with the model's rule that a write the device refuses leaves the register as it was
  {
    std::ifstream script(script_path);
    if (!script) throw std::runtime_error("cannot open " + script_path);
    Registers registers;
    registers.search = true;
    registers.incomplete = false;
    bool in_batch = false;
    ScriptBatch batch;
    std::string line;
    size_t number = 0;
    while (std::getline(script, line)) {
      ++number;
      std::istringstream fields(line);
      std::string command;
      if (!(fields >> command) || command[0] == '#') continue;
      if (command == "length" || command == "stride" || command == "budget" || command == "mismatch" ||
          command == "locate") {
        long value;
        std::string rest;
        if (!(fields >> value) || (fields >> rest)) throw CaseError(script_path, number, "expected one value");
        ScriptItem item;
        item.text = line;
        item.value = static_cast<uint32_t>(value);
        if (command == "length") {
          item.address = REG_SEED_LENGTH;
        } else if (command == "stride") {
          item.address = REG_STRIDE;
        } else if (command == "budget") {
          item.address = REG_RECORD_BUDGET;
        } else {
          // CONTROL carries the mode and both enables, so only 0 and 1 can be sent, and the other
          // enable goes with the value the script has left it at.
          if (value != 0 && value != 1) continue;
          uint32_t control = registers.control();
          uint32_t bit = command == "mismatch" ? CONTROL_MISMATCH : CONTROL_LOCATE;
          item.address = REG_CONTROL;
          item.value = (value ? control | bit : control & ~bit) | CONTROL_SEARCH;
        }
        registers.write(item.address, item.value);
        items.push_back(item);
      } else if (command == "batch") {
        if (in_batch) throw CaseError(script_path, number, "batch inside a batch");
        in_batch = true;
        batch = ScriptBatch();
        batch.settings = registers.settings;
      } else if (command == "read") {
        if (!in_batch) throw CaseError(script_path, number, "read outside a batch");
        std::string bases, rest;
        fields >> bases;
        if (fields >> rest) throw CaseError(script_path, number, "more than one field after read");
        if (bases.size() > 255 || bases.find_first_not_of("ACGTN") != std::string::npos)
          throw CaseError(script_path, number, "bad read");
        batch.reads.push_back(bases);
      } else if (command == "end") {
        if (!in_batch) throw CaseError(script_path, number, "end outside a batch");
        in_batch = false;
        ScriptItem item;
        item.is_batch = true;
        item.batch = static_cast<int>(batches.size());
        item.text = "batch " + std::to_string(item.batch);
        items.push_back(item);
        batches.push_back(batch);
      } else {
        throw CaseError(script_path, number, "unknown command '" + command + "'");
      }
    }
    if (in_batch) throw std::runtime_error(script_path + ": ends inside a batch");
  }

  // Expected records, one block per batch
  {
    std::string path = case_dir + "/expected.txt";
    std::ifstream expected(path);
    if (!expected) throw std::runtime_error("cannot open " + path);
    std::string line;
    size_t number = 0;
    int current = -1;
    size_t remaining = 0;
    while (std::getline(expected, line)) {
      ++number;
      std::istringstream fields(line);
      std::string word;
      if (!(fields >> word)) continue;
      if (word == "batch") {
        if (remaining != 0) throw CaseError(path, number, "previous batch is short");
        int index;
        size_t count;
        if (!(fields >> index >> count) || index != current + 1)
          throw CaseError(path, number, "bad batch line");
        if (index >= static_cast<int>(batches.size()))
          throw CaseError(path, number, "more batches than the script");
        current = index;
        remaining = count;
        continue;
      }
      if (current < 0 || remaining == 0) throw CaseError(path, number, "record outside a batch");
      batches[current].expected.push_back(parse_record(word, path, number));
      --remaining;
    }
    if (remaining != 0 || current + 1 != static_cast<int>(batches.size()))
      throw std::runtime_error(path + ": does not cover every batch of the script");
  }
}

// SCENARIO
void Scenario::load(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot open " + path);
  static const char* verbs[] = {"reset", "rxc_stop", "mode_cycle", "hold_acks", "release_acks",
                                "wait_us", "wait_results", "lose_status", "send_on_rx_release",
                                "check_counters", "mdio_read", "check_mode_wait", "check_rxc_lost",
                                "check_registers", "ack_every", "acknowledge", "set_replay_timeout",
                                "resend_after", "resend_within", "expect_quiet", "check_resent"};
  std::string line;
  size_t number = 0;
  while (std::getline(in, line)) {
    ++number;
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key) || key[0] == '#') continue;
    bool ok = true;
    if (key == "name") ok = static_cast<bool>(fields >> name);
    else if (key == "case") ok = static_cast<bool>(fields >> case_name);
    else if (key == "load_reset") ok = static_cast<bool>(fields >> load_reset);
    else if (key == "load") {
      std::string how;
      ok = static_cast<bool>(fields >> how) && (how == "commands" || how == "preload");
      load_by_commands = how == "commands";
    }
    else if (key == "drift_ppm") ok = static_cast<bool>(fields >> drift_ppm);
    else if (key == "drift_period_us") ok = static_cast<bool>(fields >> drift_period_us);
    else if (key == "ack_delay_us") ok = static_cast<bool>(fields >> ack_delay_us);
    else if (key == "retry_us") ok = static_cast<bool>(fields >> retry_us);
    else if (key == "limit_ms") ok = static_cast<bool>(fields >> limit_ms);
    else if (key == "min_read_rate") ok = static_cast<bool>(fields >> min_read_rate) && min_read_rate > 0;
    else if (key == "replay_timeout") ok = static_cast<bool>(fields >> replay_timeout);
    else if (key == "window") ok = static_cast<bool>(fields >> window) && window > 0;
    else if (key == "allow_aborted") allow_aborted = true;
    // Read by the testbench itself, which holds and releases the domain resets.
    else if (key == "timed_release") ok = !(fields >> key);
    else if (key == "walks_at_bank_reset") ok = !(fields >> key);
    else if (key == "no_flash") check_flash = false;
    else if (key == "resend_acknowledges_all") resend_acknowledges_all = true;
    else if (key == "fault") {
      Fault fault;
      std::string side;
      ok = static_cast<bool>(fields >> side >> fault.kind >> fault.count >> fault.action) &&
           (side == "host" || side == "device") &&
           (fault.action == "drop" || fault.action == "bad_fcs" || fault.action == "rx_error" ||
            fault.action == "truncate");
      fault.host_side = side == "host";
      faults.push_back(fault);
    } else if (key == "before_batch" || key == "at_end") {
      int batch = -1;
      if (key == "before_batch") ok = static_cast<bool>(fields >> batch);
      Action action;
      ok = ok && static_cast<bool>(fields >> action.verb);
      std::string word;
      while (ok && fields >> word) {
        char* end = nullptr;
        double value = std::strtod(word.c_str(), &end);
        if (end && *end == 0) action.value = value;
        else action.target = word;
      }
      bool known = false;
      for (const char* verb : verbs) known |= action.verb == verb;
      ok = ok && known;
      if (key == "at_end") at_end.push_back(action);
      else before_batch[batch].push_back(action);
    } else {
      ok = false;
    }
    if (!ok) throw CaseError(path, number, "cannot read '" + line + "'");
  }
}

}  // namespace tb
