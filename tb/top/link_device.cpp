#include "link_device.hpp"

#include <algorithm>

#include "../../model/search.hpp"

namespace tb {

namespace {

constexpr uint64_t PS_PER_US = 1000000;
constexpr uint64_t CORE_PS = 10000;
constexpr size_t RING_BYTES = 36 * 1024;

int16_t distance(uint16_t a, uint16_t b) { return static_cast<int16_t>(a - b); }

}  // namespace

LinkDevice::LinkDevice(uint32_t rows, Plant plant) : plant_(plant), rows_(rows) {
  prefix_lo_table_.assign(16384, 0);
  prefix_hi_table_.assign(16384, 0);
}

void LinkDevice::preload(int bank, uint32_t address, const std::vector<uint64_t>& words) {
  for (size_t w = 0; w < words.size(); ++w) banks_[bank][address + static_cast<uint32_t>(w)] = words[w];
}

std::vector<LinkDevice::ResetNote> LinkDevice::take_reset_notes() {
  std::vector<ResetNote> notes;
  notes.swap(notes_);
  return notes;
}

// REGISTERS
bool LinkDevice::register_write(uint16_t address, uint32_t value) {
  bool search = control_ & 1;
  bool refused = false;
  bool locate_rule = false;
  switch (address) {
    case REG_CONTROL:
      if (plant_ == PLANT_GOLDEN) value &= ~CONTROL_LOCATE;
      if ((value & CONTROL_SEARCH) && incomplete_) refused = true;
      else if ((value & CONTROL_LOCATE) && budget_ < LOCATE_MIN_BUDGET) refused = locate_rule = true;
      else control_ = value & 7;
      break;
    case REG_SEED_LENGTH:
      if (value < 14 || value > 32) refused = true;
      else length_ = value;
      break;
    case REG_STRIDE:
      if (value < 1 || value > 255) refused = true;
      else stride_ = value;
      break;
    case REG_RECORD_BUDGET:
      if (value < 1 || value > 8) refused = true;
      else if ((control_ & CONTROL_LOCATE) && value < LOCATE_MIN_BUDGET) refused = locate_rule = true;
      else budget_ = value;
      break;
    case REG_SOFT_RESET:
      if (value & 1) {
        rx_reset_until_ = now_ + 100000;
        notes_.push_back({0, true});
      }
      if (value & 2) {
        cut_pending_ = true;
        notes_.push_back({1, true});
        notes_.push_back({1, false});
      }
      if (value & 4) core_reset_after_ = true;
      for (int bank = 0; bank < 4; ++bank)
        if (value & (0x10u << bank)) {
          if (busy_) abort_pending_ = 3;
          if (!search) incomplete_ = true;
          notes_.push_back({3 + bank, true});
          notes_.push_back({3 + bank, false});
        }
      break;
    case REG_LOAD_COMPLETE:
      if (!search && (value & 1)) incomplete_ = false;
      break;
    case REG_REPLAY_TIMEOUT:
      // A running timer keeps the value it was loaded with. Zero stops it at once, and any other
      // value starts a stopped timer.
      replay_timeout_ = value;
      if (value == 0 && plant_ != PLANT_TIMER_KEPT) timer_running_ = false;
      else if (!timer_running_ && !timeout_pending_ && resend_index_ == SIZE_MAX && plant_ != PLANT_TIMER_STOPPED)
        restart_timer();
      break;
    case REG_PHY_MDIO: mdio_ = (value >> 30 & 1) ? 0xFFFF : 0; break;
    case REG_PREFIX_ADDR:
      if (search) refused = true;
      else prefix_addr_ = value & 0x3FFF;
      break;
    case REG_PREFIX_LO:
      if (search) refused = true;
      else prefix_lo_ = value & 0xFFFFFF;
      break;
    case REG_PREFIX_HI:
      if (search) {
        refused = true;
      } else {
        prefix_lo_table_[prefix_addr_] = prefix_lo_;
        prefix_hi_table_[prefix_addr_] = value & 0xFFFFFF;
        prefix_addr_ = (prefix_addr_ + 1) & 0x3FFF;
      }
      break;
    case REG_SRAM_ADDR:
      if (search) refused = true;
      else sram_addr_ = value & 0x7FFFFF;
      break;
    case REG_SRAM_DATA_HI:
      if (search) refused = true;
      else sram_hi_ = value & 0xF;
      break;
    case REG_SRAM_DATA_LO:
      if (search) {
        refused = true;
      } else {
        banks_[sram_addr_ >> 21][sram_addr_ & 0x1FFFFF] = static_cast<uint64_t>(sram_hi_) << 32 | value;
        sram_addr_ = (sram_addr_ & 0x600000) | ((sram_addr_ + 1) & 0x1FFFFF);
      }
      break;
    default:
      if (address >= REG_C2 && address < REG_C2 + 64 && address % 4 == 0) {
        if (search) refused = true;
        else c2_[(address - REG_C2) / 4] = value & 0xFFFFFF;
      } else if (address >= REG_C1 && address < REG_C1 + 16 && address % 4 == 0) {
        if (search) refused = true;
        else c1_[(address - REG_C1) / 4] = value & 0xFFFFFF;
      }
  }
  if (refused && !(locate_rule && plant_ == PLANT_REFUSED_COUNT)) {
    refused_ = std::min<uint32_t>(refused_ + 1, 255);
    refused_since_read_ = true;
  }
  return !refused;
}

uint32_t LinkDevice::register_read(uint16_t address) {
  switch (address) {
    case REG_ID: return plant_ == PLANT_GOLDEN ? 0x5EED0001 : DEVICE_ID;
    case REG_CONTROL: return control_;
    case REG_STATUS:
      return (control_ & 1) | (incomplete_ ? 2u : 0u) | (drained() ? 4u : 0u) |
             (command_waiting_ && plant_ != PLANT_WAIT_BIT ? 8u : 0u) |
             (refused_since_read_ ? 16u : 0u) | (rx_lost_ ? 32u : 0u);
    case REG_SEED_LENGTH: return length_;
    case REG_STRIDE: return stride_;
    case REG_RECORD_BUDGET: return budget_;
    case REG_REPLAY_TIMEOUT: return replay_timeout_;
    case REG_PHY_MDIO: return mdio_;
    case REG_READS_DONE: return reads_done_;
    case REG_SEEDS_DONE: return seeds_done_;
    case REG_SEEDS_ABORTED: return seeds_aborted_;
    case REG_INDEX_ERRORS: return index_errors_ + (plant_ == PLANT_INDEX_ERRORS ? 1 : 0);
    case REG_ERRORS:
      refused_since_read_ = false;
      return fcs_errors_ | dropped_ << 8 | malformed_ << 16 | refused_ << 24;
    case REG_RESENT: return resent_;
    default:
      if (address >= REG_C2 && address < REG_C2 + 64) return c2_[(address - REG_C2) / 4];
      if (address >= REG_C1 && address < REG_C1 + 16) return c1_[(address - REG_C1) / 4];
      return 0;
  }
}

// FRAMES
void LinkDevice::send(const Bytes& payload) {
  control_frames_.push_back(payload);
}

void LinkDevice::send_status() {
  Bytes body;
  put16(body, result_next_);
  put16(body, ring_.empty() ? result_next_ : ring_.front().seq);
  put32(body, register_read(REG_STATUS));
  put32(body, fcs_errors_ | dropped_ << 8 | malformed_ << 16 | refused_ << 24);
  send(payload(TYPE_STATUS, (link_start_ ? 1 : 0) | link_number_ << 4, expected_, batch_limit_, body));
  last_status_ = now_;
}

void LinkDevice::receive(const RgmiiReceiver::Received& frame) {
  if (now_ < rx_reset_until_) return;
  if (!frame.fcs_ok || frame.transmit_error) {
    fcs_errors_ = std::min<uint32_t>(fcs_errors_ + 1, 255);
    return;
  }
  const Bytes& b = frame.bytes;
  if (b.size() < 18) return;
  Mac destination, source;
  std::copy(b.begin(), b.begin() + 6, destination.begin());
  std::copy(b.begin() + 6, b.begin() + 12, source.begin());
  if ((destination != DEVICE_MAC && destination != BROADCAST_MAC) || (b[12] << 8 | b[13]) != ETHERTYPE) return;
  const uint8_t* p = &b[14];
  size_t available = b.size() - 18;
  uint8_t type = available >= 8 ? p[0] : 0;
  uint16_t length = available >= 8 ? get16(p + 2) : 0;
  if (available < 8 || length < 8 || length > available || (type != TYPE_COMMAND && type != TYPE_BATCH &&
                                                            type != TYPE_HOST_ACK)) {
    malformed_ = std::min<uint32_t>(malformed_ + 1, 255);
    return;
  }
  host_ = source;
  uint16_t seq = get16(p + 4), aux = get16(p + 6);
  if ((p[1] >> 4) != link_number_) {
    dropped_ = std::min<uint32_t>(dropped_ + 1, 255);
    if (type != TYPE_HOST_ACK) send_status();
    return;
  }

  if (type == TYPE_HOST_ACK) {
    bool advanced = false;
    while (!ring_.empty() && distance(seq, ring_.front().seq) > 0) {
      ring_bytes_ -= ring_.front().payload.size();
      ring_.pop_front();
      advanced = true;
      if (resend_index_ != SIZE_MAX && resend_index_ > 0) --resend_index_;
    }
    if (advanced) restart_timer();
    if (aux & 1) {
      for (size_t i = 0; i < ring_.size(); ++i)
        if (ring_[i].seq == seq && ring_[i].sent) {
          resend_index_ = i;
          timeout_pending_ = false;
        }
    }
    return;
  }
  take_sequenced(p, type, seq, aux, p + 8, length - 8);
  send_status();
}

void LinkDevice::take_sequenced(const uint8_t* payload_bytes, uint8_t type, uint16_t seq, uint16_t aux,
                                const uint8_t* body, size_t size) {
  (void)payload_bytes;
  bool batch = type == TYPE_BATCH;
  if (!batch && seq != expected_ && last_valid_ && seq == last_seq_ && aux == last_op_) {
    if (!kept_response_.empty()) send(kept_response_);
    return;
  }
  if (seq != expected_ || command_waiting_ || (batch && !(control_ & 1)) ||
      (batch && distance(static_cast<uint16_t>(batches_done_ + buffered_.size() + (busy_ ? 1 : 0)), batch_limit_) >= 0)) {
    dropped_ = std::min<uint32_t>(dropped_ + 1, 255);
    return;
  }
  if (batch) {
    // Reads must not run past the body.
    size_t position = 0;
    for (int r = 0; r < aux; ++r) {
      if (position >= size) {
        malformed_ = std::min<uint32_t>(malformed_ + 1, 255);
        return;
      }
      position += 1 + (body[position] + 1) / 2;
    }
    if (position > size) {
      malformed_ = std::min<uint32_t>(malformed_ + 1, 255);
      return;
    }
  }
  ++expected_;
  link_start_ = false;
  if (batch) {
    Batch entry;
    entry.seq = seq;
    entry.body.assign(body, body + size);
    entry.reads = aux;
    entry.length = length_;
    entry.stride = stride_;
    entry.budget = budget_;
    entry.mismatch = control_ & CONTROL_MISMATCH;
    entry.locate = control_ & CONTROL_LOCATE;
    buffered_.push_back(entry);
    return;
  }
  last_valid_ = true;
  last_seq_ = seq;
  last_op_ = aux;
  kept_response_.clear();
  if (!command(seq, aux, body, size)) {
    command_waiting_ = true;
    waiting_seq_ = seq;
  }
}

bool LinkDevice::command(uint16_t seq, uint16_t aux, const uint8_t* body, size_t size) {
  switch (aux) {
    case OP_REGISTER_WRITE:
      for (size_t i = 0; i + 8 <= size; i += 8) {
        uint16_t address = get16(body + i);
        uint32_t value = get32(body + i + 4);
        if (address == REG_CONTROL && ((value ^ control_) & 1) && !drained()) {
          waiting_control_ = value;
          return false;
        }
        register_write(address, value);
      }
      return true;
    case OP_REGISTER_READ: {
      Bytes out;
      uint16_t address = get16(body);
      put16(out, address);
      put16(out, 0);
      put32(out, register_read(address));
      if (address == REG_STATUS) rx_lost_ = false;
      kept_response_ = payload(TYPE_RESPONSE, static_cast<uint8_t>(link_number_ << 4), seq, aux, out);
      send(kept_response_);
      return true;
    }
    case OP_SRAM_WRITE: {
      int bank = body[0] & 3;
      uint32_t count = get16(body + 2), start = get32(body + 4);
      register_write(REG_SRAM_ADDR, static_cast<uint32_t>(bank) << 21 | start);
      for (uint32_t w = 0; w < count && 8 + 5 * w + 5 <= size; ++w) {
        const uint8_t* word = body + 8 + 5 * w;
        register_write(REG_SRAM_DATA_HI, word[4]);
        register_write(REG_SRAM_DATA_LO, get32(word));
      }
      return true;
    }
    case OP_PREFIX_WRITE: {
      uint32_t first = get16(body), count = get16(body + 2);
      register_write(REG_PREFIX_ADDR, first);
      for (uint32_t e = 0; e < count && 4 + 6 * e + 6 <= size; ++e) {
        const uint8_t* entry = body + 4 + 6 * e;
        register_write(REG_PREFIX_LO, entry[0] | entry[1] << 8 | entry[2] << 16);
        register_write(REG_PREFIX_HI, entry[3] | entry[4] << 8 | entry[5] << 16);
      }
      return true;
    }
    case OP_FLASH_TRANSFER: {
      uint16_t writes = get16(body), reads = get16(body + 2);
      Bytes out;
      for (int i = 0; i < reads; ++i) {
        static const uint8_t id[3] = {0xEF, 0x40, 0x18};
        out.push_back(writes >= 1 && body[4] == 0x9F && i < 3 ? id[i] : 0xFF);
      }
      kept_response_ = payload(TYPE_RESPONSE, static_cast<uint8_t>(link_number_ << 4), seq, aux, out);
      send(kept_response_);
      return true;
    }
    default:
      return true;
  }
}

// ENGINE
void LinkDevice::process_batch(const Batch& taken) {
  Batch batch = taken;
  if (plant_ == PLANT_LATCH) {
    batch.length = length_;
    batch.stride = stride_;
    batch.budget = budget_;
    batch.mismatch = control_ & CONTROL_MISMATCH;
    batch.locate = control_ & CONTROL_LOCATE;
  }

  seedmodel::Index index;
  index.rows = rows_;
  index.words.assign(static_cast<size_t>(rows_) * 26, 0);
  for (uint32_t r = 0; r < rows_; ++r)
    for (int w = 0; w < 26; ++w) {
      auto found = banks_[r & 3].find((r / 4) * 26 + w);
      index.words[static_cast<size_t>(r) * 26 + w] = found == banks_[r & 3].end() ? 0xBADBADBADull : found->second;
    }
  // Samples: sample s is word s div 4 of bank s mod 4's region, which ends at its first unwritten word.
  std::vector<uint32_t> region[4];
  for (int bank = 0; bank < 4; ++bank)
    for (auto word = banks_[bank].find(SAMPLE_BASE); word != banks_[bank].end() &&
                                                     word->first == SAMPLE_BASE + region[bank].size();
         ++word)
      region[bank].push_back(static_cast<uint32_t>(word->second & 0xFFFFFF));
  size_t samples = region[0].size() + region[1].size() + region[2].size() + region[3].size();
  index.samples.assign(samples, 0);
  for (size_t sample = 0; sample < samples; ++sample)
    if (sample / 4 < region[sample % 4].size()) index.samples[sample] = region[sample % 4][sample / 4];

  index.prefix_lo = prefix_lo_table_;
  index.prefix_hi = prefix_hi_table_;
  for (int k = 0; k < 16; ++k) index.c2[k] = c2_[k];
  for (int c = 0; c < 4; ++c) index.c1[c] = c1_[c];
  seedmodel::Stats stats;
  seedmodel::Searcher searcher(index, stats);

  std::vector<Record> records;
  size_t position = 0;
  for (int r = 0; r < batch.reads; ++r) {
    int length = batch.body[position];
    std::vector<uint8_t> bases(length);
    for (int i = 0; i < length; ++i) {
      int code = (batch.body[position + 1 + i / 2] >> (4 * (i & 1))) & 0xF;
      bases[i] = static_cast<uint8_t>(code < 4 ? code : 4);
    }
    position += 1 + (length + 1) / 2;
    int seeds = length >= batch.length ? (length - batch.length) / batch.stride + 1 : 0;
    if (plant_ == PLANT_ABORT && batches_done_ == 2 && r == 0) abort_pending_ = 1;
    std::vector<Record> read_records;
    for (int s = 0; s < seeds; ++s) {
      seedmodel::SeedResult result;
      bool ambiguous = false;
      for (int i = 0; i < batch.length; ++i) ambiguous |= bases[s * batch.stride + i] == 4;
      if (ambiguous) result.status = seedmodel::STATUS_AMBIGUOUS;
      else {
        try {
          result = searcher.search(&bases[s * batch.stride], batch.length, batch.mismatch);
          if (batch.locate) searcher.locate(result);
        } catch (const std::exception&) {
          result.status = seedmodel::STATUS_NONE;
        }
      }
      ++seeds_done_;
      if (abort_pending_ > 0 && s == 1) {
        --abort_pending_;
        ++seeds_aborted_;
        Record header;
        header.low = static_cast<uint64_t>(s) << 48 | static_cast<uint64_t>(r) << 56;
        header.high = 4;
        read_records.push_back(header);
        continue;
      }
      if (result.status == seedmodel::STATUS_INDEX_ERROR) ++index_errors_;
      std::vector<seedmodel::Record> seed_list = seedmodel::seed_records(result, s, r, batch.budget);
      if (plant_ == PLANT_LAYOUT && result.located == seedmodel::LOCATED_EXACT && result.walks.size() % 3 != 0)
        seed_list.back().high = 0x80;   // a position in an unused field
      for (const seedmodel::Record& record : seed_list) read_records.push_back({record.high, record.low});
    }
    if (plant_ == PLANT_ORDER && batches_done_ == 1 && r == 1 && !records.empty()) {
      // Second read of the second batch goes ahead of the first.
      records.insert(records.begin(), read_records.begin(), read_records.end());
    } else {
      records.insert(records.end(), read_records.begin(), read_records.end());
    }
    ++reads_done_;
  }
  if (plant_ == PLANT_RECORD && batches_done_ == 0 && !records.empty()) records[records.size() / 2].low ^= 1;

  size_t per_frame = plant_ == PLANT_FRAME_CUT ? 100 : RECORDS_PER_FRAME;
  size_t start = 0;
  do {
    size_t count = std::min(records.size() - start, per_frame);
    Bytes body;
    put16(body, batch.seq);
    put16(body, 0);
    for (size_t i = start; i < start + count; ++i) {
      for (int k = 0; k < 8; ++k) body.push_back((records[i].low >> (8 * k)) & 0xFF);
      body.push_back(records[i].high);
    }
    ResultFrame frame;
    frame.seq = result_next_++;
    frame.payload = payload(TYPE_RESULT, static_cast<uint8_t>(link_number_ << 4), frame.seq, static_cast<uint16_t>(count), body);
    ring_bytes_ += frame.payload.size();
    ring_.push_back(frame);
    start += count;
  } while (start < records.size());
  ++batches_done_;
}

void LinkDevice::engine(uint64_t now) {
  if (busy_ && now >= busy_until_ && ring_bytes_ < RING_BYTES) {
    process_batch(current_);
    busy_ = false;
    ++batch_limit_;
    send_status();
  }
  if (!busy_ && !buffered_.empty()) {
    current_ = buffered_.front();
    buffered_.pop_front();
    busy_ = true;
    // About 20 us a read, so several batches are buffered at once.
    busy_until_ = now + static_cast<uint64_t>(current_.reads) * 20 * PS_PER_US / 10;
  }
  if (command_waiting_ && drained()) {
    register_write(REG_CONTROL, waiting_control_);
    command_waiting_ = false;
  }
  if (timer_running_ && replay_timeout_ != 0 && resend_index_ == SIZE_MAX && now >= timer_end_) {
    timer_running_ = false;
    timeout_pending_ = true;
  }
  if (core_reset_after_ && !command_waiting_ && control_frames_.empty()) core_reset();
  if (now - last_status_ >= 1000 * PS_PER_US) send_status();
}

void LinkDevice::rx_clock(bool running) {
  if (running) {
    rx_ran_ = true;
  } else if (rx_ran_) {
    rx_ran_ = false;
    rx_lost_ = true;
  }
}

void LinkDevice::core_reset() {
  core_reset_after_ = false;
  rx_ran_ = rx_lost_ = false;
  link_number_ = (link_number_ + 1) & 15;
  notes_.push_back({2, true});
  notes_.push_back({2, false});
  incomplete_ = true;
  control_ = 2;
  length_ = 20;
  stride_ = 10;
  budget_ = 4;
  replay_timeout_ = 500000;
  for (uint32_t& value : c2_) value = 0;
  for (uint32_t& value : c1_) value = 0;
  reads_done_ = seeds_done_ = seeds_aborted_ = resent_ = index_errors_ = 0;
  fcs_errors_ = dropped_ = malformed_ = refused_ = 0;
  expected_ = 0;
  last_valid_ = false;
  kept_response_.clear();
  batch_limit_ = BATCH_SLOTS;
  batches_done_ = 0;
  link_start_ = true;
  buffered_.clear();
  busy_ = false;
  result_next_ = 0;
  ring_.clear();
  ring_bytes_ = 0;
  resend_index_ = SIZE_MAX;
  timer_running_ = false;
  timeout_pending_ = false;
  send_status();
}

// The timer runs while a frame that was sent waits for its acknowledgement, and counts from the
// first such frame, from an acknowledgement that moves on, or from the end of a resend.
void LinkDevice::restart_timer() {
  timer_running_ = replay_timeout_ != 0 && !ring_.empty() && ring_.front().sent;
  timer_end_ = now_ + static_cast<uint64_t>(replay_timeout_) * CORE_PS;
}

void LinkDevice::cycle(uint64_t now, uint8_t rx_rising, uint8_t rx_falling, uint8_t& tx_rising,
                       uint8_t& tx_falling) {
  now_ = now;
  RgmiiReceiver::Received frame;
  if (receiver_.cycle(rx_rising, rx_falling, frame)) receive(frame);
  if (rx_reset_until_ != 0 && now >= rx_reset_until_) {
    rx_reset_until_ = 0;
    notes_.push_back({0, false});
  }
  engine(now);

  if (cut_pending_ && sender_.in_frame()) {
    sender_.cut();
    cut_pending_ = false;
  }
  if (sender_.idle()) {
    WireFrame out;
    bool have = false;
    if (!control_frames_.empty()) {
      out.bytes = ethernet_frame(host_, DEVICE_MAC, control_frames_.front());
      control_frames_.pop_front();
      have = true;
    } else {
      size_t fresh = 0;
      while (fresh < ring_.size() && ring_[fresh].sent) ++fresh;

      // A new frame goes ahead of a time-out resend, and a resend the host asked for goes first.
      if (timeout_pending_ && resend_index_ == SIZE_MAX && (fresh == ring_.size() || plant_ == PLANT_TIMEOUT_FIRST)) {
        timeout_pending_ = false;
        if (fresh > 0) resend_index_ = 0;
      }
      if (resend_index_ != SIZE_MAX && resend_index_ < fresh) {
        out.bytes = ethernet_frame(host_, DEVICE_MAC, ring_[resend_index_].payload);
        ++resent_;
        if (++resend_index_ >= fresh) {
          resend_index_ = SIZE_MAX;
          restart_timer();
        }
        have = true;
      } else if (fresh < ring_.size()) {
        resend_index_ = SIZE_MAX;
        ring_[fresh].sent = true;
        out.bytes = ethernet_frame(host_, DEVICE_MAC, ring_[fresh].payload);
        if (fresh == 0) restart_timer();
        have = true;
      } else {
        resend_index_ = SIZE_MAX;
      }
    }
    if (have) sender_.queue(out);
  }
  sender_.cycle(tx_rising, tx_falling);
}

}  // namespace tb
