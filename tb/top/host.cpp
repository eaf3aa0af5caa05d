#include "host.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>

namespace tb {

namespace {

constexpr uint64_t PS_PER_US = 1000000;
constexpr uint64_t CORE_BYTE_PS = 10000;        // one byte a core cycle into the transmit crossing
constexpr uint64_t MAX_COPY_PS = 1526 * CORE_BYTE_PS;
constexpr uint64_t TRANSIT_PS = 5 * PS_PER_US;
constexpr uint64_t MAX_WIRE_PS = 1526 * 8000;   // a result frame is seen once it has arrived whole
constexpr uint32_t FLASH_ID = 0xEF4018;   // assumed 16 MB part, JEDEC manufacturer and device

int16_t distance(uint16_t a, uint16_t b) { return static_cast<int16_t>(a - b); }

double ms(uint64_t ps) { return ps / 1e9; }

std::string hex32(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%08x", value);
  return text;
}

// Position fields of a located seed's record
uint32_t exact_position(const Record& record, int slot) {
  if (slot == 0) return record.lo();
  if (slot == 1) return record.hi();
  return static_cast<uint32_t>(record.low >> 48) | static_cast<uint32_t>(record.high) << 16;
}

uint32_t mismatch_field(const Record& record, int slot) {
  return static_cast<uint32_t>(slot == 0 ? record.low : record.low >> 32);
}

// Record bits hold a key as case, base, position from the top; it sorts as case, position, base.
int key_order(uint32_t bits) {
  return static_cast<int>((bits >> 7 & 1) << 7 | (bits & 31) << 2 | (bits >> 5 & 3));
}

std::string key_text(uint32_t key) {
  char text[48];
  std::snprintf(text, sizeof text, "case %u, position %u, base %u", key >> 7 & 1, key & 31, key >> 5 & 3);
  return text;
}

// Field text of a record; located is the format its header announces.
std::string describe(const Record& record, bool header, int located) {
  char text[200];
  if (header)
    std::snprintf(text, sizeof text, "%s (status %d, read %d, seed %d, following %d, located %d, lo %u, hi %u)",
                  record.hex().c_str(), record.status(), record.read(), record.seed(), record.following(),
                  record.located(), record.lo(), record.hi());
  else if (located == LOCATED_EXACT)
    std::snprintf(text, sizeof text, "%s (positions %u, %u, %u)", record.hex().c_str(), exact_position(record, 0),
                  exact_position(record, 1), exact_position(record, 2));
  else if (located == LOCATED_MISMATCH)
    std::snprintf(text, sizeof text, "%s (position %u at %s; position %u at %s)", record.hex().c_str(),
                  mismatch_field(record, 0) & 0xFFFFFF, key_text(mismatch_field(record, 0) >> 24).c_str(),
                  mismatch_field(record, 1) & 0xFFFFFF, key_text(mismatch_field(record, 1) >> 24).c_str());
  else
    std::snprintf(text, sizeof text, "%s (case %d, position %d, base %d, lo %u, hi %u)", record.hex().c_str(),
                  static_cast<int>((record.low >> 55) & 1), static_cast<int>((record.low >> 48) & 31),
                  static_cast<int>((record.low >> 53) & 3), record.lo(), record.hi());
  return text;
}

const char* kind_name(uint8_t type) {
  switch (type) {
    case TYPE_COMMAND: return "command";
    case TYPE_BATCH: return "batch";
    case TYPE_RESULT: return "result";
    case TYPE_HOST_ACK: return "ack";
    case TYPE_STATUS: return "status";
    case TYPE_RESPONSE: return "response";
    default: return "unknown";
  }
}

}  // namespace

Host::Host(const Case& test_case, const Scenario& scenario) : case_(test_case), scenario_(scenario) {
  trace_ = std::getenv("TB_TRACE") != nullptr;
  batch_state_.assign(case_.batches.size(), 0);
  build_program();
}

// CHECKS
void Host::check(bool ok, const std::string& what) {
  if (ok) {
    ++passed_;
    return;
  }
  fail(what);
}

void Host::external_check(bool ok, const std::string& what) { check(ok, what); }

void Host::fail(const std::string& what) {
  failures_.push_back(what);
  std::printf("FAIL at %.3f ms: %s\n", ms(now_), what.c_str());
}

void Host::note(const std::string& message) { std::printf("%.3f ms: %s\n", ms(now_), message.c_str()); }

bool Host::fault(bool host_side, const std::string& kind, std::string& action) {
  auto& counts = host_side ? host_counts_ : device_counts_;
  int index = counts[kind]++;
  for (Fault& f : scenario_.faults) {
    if (f.used || f.host_side != host_side || f.kind != kind || f.count != index) continue;
    f.used = true;
    action = f.action;
    note(std::string(host_side ? "host" : "device") + " " + kind + " " + std::to_string(index) + ": " + action);
    return true;
  }
  return false;
}

// RX CLOCK
uint32_t Host::rx_period_ps(uint64_t now) {
  // The offset sweeps from -drift to +drift and back, so the rx side runs both faster and slower
  // than the local 125 MHz.
  double phase = 2.0 * M_PI * static_cast<double>(now) / (scenario_.drift_period_us * PS_PER_US);
  rx_offset_ppm_ = scenario_.drift_ppm * std::sin(phase);
  rx_fraction_ += 8000.0 * (1.0 + rx_offset_ppm_ * 1e-6);
  uint32_t period = static_cast<uint32_t>(rx_fraction_);
  rx_fraction_ -= period;
  return period;
}

// LINK: SENDING
void Host::queue(Outgoing item) {
  item.seq = next_seq_++;
  if (item.type == TYPE_BATCH) item.batch_number = batches_numbered_++;

  // Writes take effect in sequence order, so the mirror sees them in the order they are queued.
  if (item.type == TYPE_COMMAND && item.aux == OP_REGISTER_WRITE) {
    item.refused = 0;
    for (size_t i = 0; i + 8 <= item.body.size(); i += 8)
      if (!device_.write(static_cast<uint16_t>(get16(&item.body[i])), get32(&item.body[i + 4]))) ++item.refused;
  }
  unconfirmed_.push_back(std::move(item));
}

void Host::queue_register_write(uint16_t address, uint32_t value, const std::string& label) {
  Outgoing item;
  item.aux = OP_REGISTER_WRITE;
  put16(item.body, address);
  put16(item.body, 0);
  put32(item.body, value);
  item.label = label;
  queue(std::move(item));
}

void Host::queue_register_read(uint16_t address, const std::string& label, std::function<void(uint32_t)> check_value) {
  Outgoing item;
  item.aux = OP_REGISTER_READ;
  put16(item.body, address);
  put16(item.body, 0);
  item.label = label;
  item.on_response = [this, address, label, check_value](const Header& header, const uint8_t* body) {
    if (header.aux != OP_REGISTER_READ || header.length < HEADER_BYTES + 8 || get16(body) != address) {
      fail("response to " + label + " does not match its command");
      return;
    }
    uint32_t value = get32(body + 4);
    if (address == REG_STATUS && (value >> 5 & 1)) {
      check(rxc_stops_ > 0, "STATUS bit 5 (RXC lost) set with no RXC stop, " + hex32(value));
      ++rxc_lost_reads_;
    }
    check_value(value);
  };
  queue(std::move(item));
}

// Locate needs B of at least 5, so B is raised before locate is set and lowered after it is cleared.
void Host::queue_settings(const Settings& settings, bool force) {
  bool write_all = force || !settings_known_;
  const Settings& device = device_.settings;
  if (write_all || settings.length != device.length)
    queue_register_write(REG_SEED_LENGTH, settings.length, "seed length");
  if (write_all || settings.stride != device.stride) queue_register_write(REG_STRIDE, settings.stride, "stride");

  uint32_t control = CONTROL_SEARCH | (settings.mismatch ? CONTROL_MISMATCH : 0) |
                     (settings.locate ? CONTROL_LOCATE : 0);
  bool write_budget = write_all || settings.budget != device.budget;
  bool write_control = write_all || settings.mismatch != device.mismatch || settings.locate != device.locate ||
                       !device_.search;
  if (write_budget && settings.locate) queue_register_write(REG_RECORD_BUDGET, settings.budget, "record budget");
  if (write_control) queue_register_write(REG_CONTROL, control, "control");
  if (write_budget && !settings.locate) queue_register_write(REG_RECORD_BUDGET, settings.budget, "record budget");
  if (device_.settings != settings) fail("the device's registers cannot reach the settings of a batch");
  settings_known_ = true;
}

void Host::queue_batch(int batch) {
  const ScriptBatch& script = case_.batches[batch];
  queue_settings(script.settings, false);

  Outgoing item;
  item.type = TYPE_BATCH;
  item.aux = static_cast<uint16_t>(script.reads.size());
  item.batch = batch;
  item.label = "batch " + std::to_string(batch);
  for (const std::string& read : script.reads) {
    item.body.push_back(static_cast<uint8_t>(read.size()));
    for (size_t i = 0; i < read.size(); i += 2) {
      int low = base_index(read[i]);
      int high = i + 1 < read.size() ? base_index(read[i + 1]) : 0;
      item.body.push_back(static_cast<uint8_t>(low | high << 4));
    }
  }
  if (item.body.size() + HEADER_BYTES > MAX_PAYLOAD) {
    fail("batch " + std::to_string(batch) + " does not fit in one frame");
    return;
  }

  // Expected records, one group per seed
  InFlight flight;
  flight.batch = batch;
  size_t position = 0;
  bool ok = true;
  for (size_t r = 0; r < script.reads.size() && ok; ++r) {
    int seeds = script.settings.seeds(static_cast<int>(script.reads[r].size()));
    for (int s = 0; s < seeds; ++s) {
      if (position >= script.expected.size()) {
        ok = false;
        break;
      }
      SeedExpect expect;
      expect.read = static_cast<int>(r);
      expect.seed = s;
      const Record& header = script.expected[position];
      if (header.read() != static_cast<int>(r) || header.seed() != s) ok = false;
      expect.records.assign(script.expected.begin() + position,
                            script.expected.begin() + std::min(script.expected.size(), position + 1 + header.following()));
      position += 1 + header.following();
      flight.seeds.push_back(std::move(expect));
    }
  }
  if (!ok || position != script.expected.size()) {
    fail("expected records of batch " + std::to_string(batch) + " do not follow its reads and settings");
    return;
  }

  queue(std::move(item));
  flight.seq = unconfirmed_.back().seq;
  in_flight_.push_back(std::move(flight));
}

void Host::queue_load(bool complete) {
  if (scenario_.load_by_commands) {
    int words_per_frame = scenario_.sram_words_per_frame;
    for (int bank = 0; bank < 4; ++bank) {
      const std::vector<uint64_t>& words = case_.row_words[bank];
      for (size_t start = 0; start < words.size(); start += words_per_frame) {
        size_t count = std::min(words.size() - start, static_cast<size_t>(words_per_frame));
        Outgoing item;
        item.aux = OP_SRAM_WRITE;
        item.body.push_back(static_cast<uint8_t>(bank));
        item.body.push_back(0);
        put16(item.body, static_cast<uint32_t>(count));
        put32(item.body, static_cast<uint32_t>(start));
        for (size_t w = start; w < start + count; ++w) {
          put32(item.body, static_cast<uint32_t>(words[w]));
          item.body.push_back(static_cast<uint8_t>(words[w] >> 32));
        }
        item.label = "sram write bank " + std::to_string(bank) + " at " + std::to_string(start);
        queue(std::move(item));
      }

      // Samples
      const std::vector<uint64_t>& samples = case_.sample_words[bank];
      for (size_t start = 0; start < samples.size(); start += words_per_frame) {
        size_t count = std::min(samples.size() - start, static_cast<size_t>(words_per_frame));
        Outgoing item;
        item.aux = OP_SRAM_WRITE;
        item.body.push_back(static_cast<uint8_t>(bank));
        item.body.push_back(0);
        put16(item.body, static_cast<uint32_t>(count));
        put32(item.body, static_cast<uint32_t>(SAMPLE_BASE + start));
        for (size_t w = start; w < start + count; ++w) {
          put32(item.body, static_cast<uint32_t>(samples[w]));
          item.body.push_back(0);
        }
        item.label = "sample write bank " + std::to_string(bank) + " at " + std::to_string(start);
        queue(std::move(item));
      }
    }
  }

  int entries_per_frame = scenario_.prefix_entries_per_frame;
  for (int first = 0; first < 16384; first += entries_per_frame) {
    int count = std::min(16384 - first, entries_per_frame);
    Outgoing item;
    item.aux = OP_PREFIX_WRITE;
    put16(item.body, first);
    put16(item.body, count);
    for (int e = first; e < first + count; ++e) {
      put24(item.body, case_.prefix_lo[e]);
      put24(item.body, case_.prefix_hi[e]);
    }
    item.label = "prefix write at " + std::to_string(first);
    queue(std::move(item));
  }

  Outgoing arrays;
  arrays.aux = OP_REGISTER_WRITE;
  for (int k = 0; k < 16; ++k) {
    put16(arrays.body, REG_C2 + 4 * k);
    put16(arrays.body, 0);
    put32(arrays.body, case_.c2[k]);
  }
  for (int c = 0; c < 4; ++c) {
    put16(arrays.body, REG_C1 + 4 * c);
    put16(arrays.body, 0);
    put32(arrays.body, case_.c1[c]);
  }
  arrays.label = "C2 and C1";
  queue(std::move(arrays));

  queue_register_write(REG_REPLAY_TIMEOUT, scenario_.replay_timeout, "replay timeout");
  if (complete) queue_register_write(REG_LOAD_COMPLETE, 1, "load complete");
}

// An acknowledgement covers only the frames whose delay is up, whatever sends it, so a resend
// request asks again for frames the host already holds. Those come back as duplicates.
void Host::send_ack(AckKind kind) {
  bool resend = kind == ACK_RESEND_GAP || kind == ACK_RESEND_IDLE;
  uint16_t seq = ack_ready_;
  if (scenario_.resend_acknowledges_all && kind != ACK_DELAYED) seq = result_expected_;
  Bytes body;
  unsequenced_.push_back({kind, payload(TYPE_HOST_ACK, 0, seq, resend ? 1 : 0, body)});
  if (resend) last_resend_request_ = now_;
}

// Judged as the acknowledgement leaves the host. The newest frame it newly covers arrived last,
// so that frame alone decides whether it is early.
void Host::count_ack(AckKind kind, uint16_t seq) {
  ++acks_sent_[kind];
  int16_t step = distance(seq, ack_sent_);
  if (step < 0) {
    if (++acks_lowered_ <= 3)
      fail("acknowledgement " + std::to_string(seq) + " below " + std::to_string(ack_sent_) + ", already sent");
    return;
  }
  if (step == 0) return;

  while (!arrivals_.empty() && distance(arrivals_.front().first, ack_sent_) < 0) arrivals_.pop_front();
  uint16_t newest = static_cast<uint16_t>(seq - 1);
  bool on_time = false;
  for (const auto& [frame, arrival] : arrivals_)
    if (frame == newest) on_time = now_ >= arrival + static_cast<uint64_t>(scenario_.ack_delay_us * PS_PER_US);
  if (!on_time) ++acks_early_[kind];
  ack_sent_ = seq;
  replay_marks_["ack"] = now_;
}

bool Host::take_frame(uint64_t now, WireFrame& out) {
  now_ = now;
  Bytes bytes;
  std::string kind;
  Outgoing* item = nullptr;

  Outgoing repeated;
  if (!unsequenced_.empty()) {
    bytes = unsequenced_.front().second;
    count_ack(unsequenced_.front().first, static_cast<uint16_t>(get16(&bytes[4])));
    unsequenced_.pop_front();
    kind = "ack";
  } else if (!repeats_.empty()) {
    // A repeat carries the sequence number it was taken with, and the device answers it from
    // the response it kept.
    auto found = awaiting_response_.find(repeats_.front());
    repeats_.pop_front();
    if (found == awaiting_response_.end()) return false;
    repeated = found->second;
    item = &repeated;
    ++repeats_sent_;
    bytes = payload(item->type, 0, item->seq, item->aux, item->body);
    kind = kind_name(item->type);
  } else {
    size_t index = 0;
    while (index < unconfirmed_.size() && unconfirmed_[index].sent) ++index;
    if (index >= unconfirmed_.size() || index >= static_cast<size_t>(scenario_.window)) return false;
    item = &unconfirmed_[index];
    // The device keeps the response of its last command only, so no command follows an answered
    // one until its answer is in.
    if (item->type == TYPE_COMMAND)
      for (const auto& awaiting : awaiting_response_)
        if (distance(awaiting.first, item->seq) < 0) return false;
    if (item->type == TYPE_BATCH) {
      if (distance(static_cast<uint16_t>(item->batch_number), batch_limit_) >= 0) return false;
      if (first_batch_time_ == 0) first_batch_time_ = now;
    }
    if (item->on_response && !item->ever_sent) awaiting_response_[item->seq] = *item;
    if (!item->ever_sent && item->type == TYPE_COMMAND && item->aux == OP_REGISTER_WRITE &&
        get16(item->body.data()) == REG_REPLAY_TIMEOUT)
      replay_marks_["write"] = now;
    item->sent = true;
    item->ever_sent = true;
    item->sent_time = now;
    bytes = payload(item->type, 0, item->seq, item->aux, item->body);
    kind = kind_name(item->type);
  }

  bytes[1] = static_cast<uint8_t>(link_number_ << 4);

  if (trace_)
    std::printf("%.4f ms: send %s seq %u%s\n", ms(now), kind.c_str(), item ? item->seq : 0,
                item == &repeated ? " as a repeat" : item && item->ever_sent && item->sent_time != now ? " again" : "");

  std::string action;
  out = WireFrame();
  out.label = item ? item->label : "ack";
  if (fault(true, kind, action)) {
    if (action == "drop") return false;
    if (action == "bad_fcs") {
      out.bad_fcs = true;
      ++bad_fcs_since_restart_;
    }
    if (action == "rx_error") {
      out.transmit_error = true;
      fcs_count_exact_ = false;
    }
    if (action == "truncate") {
      // Cut to 20 payload bytes and padded to the minimum frame with a good FCS, so the length
      // field runs past the payload and the frame is malformed.
      if (bytes.size() > 46) {
        bytes.resize(20);
        ++truncated_since_restart_;
      }
    }
  }
  out.bytes = ethernet_frame(DEVICE_MAC, host_mac_, bytes);
  return true;
}

// LINK: RECEIVING
void Host::frame_from_device(uint64_t now, const RgmiiReceiver::Received& frame) {
  now_ = now;
  if (!frame.fcs_ok || frame.transmit_error) {
    ++bad_frames_received_;
    if (bad_frames_received_ <= 3) {
      std::string head;
      char text[4];
      for (size_t i = 0; i < frame.bytes.size() && i < 24; ++i) {
        std::snprintf(text, sizeof text, "%02x", frame.bytes[i]);
        head += text;
      }
      note("bad frame from the device: " + std::to_string(frame.bytes.size()) + " bytes, preamble " +
           (frame.preamble_ok ? "good" : "bad") + ", FCS " + (frame.fcs_ok ? "good" : "bad") + ", TX_ER " +
           (frame.transmit_error ? "set" : "clear") + ", starts " + head);
    }
    if (cuts_allowed_ > 0) --cuts_allowed_;
    else fail("frame from the device with a bad FCS, preamble or TX_ER");
    return;
  }
  if (frame.gap_before < MIN_GAP_BYTES && !gap_failed_) {
    gap_failed_ = true;
    fail("inter-frame gap of " + std::to_string(frame.gap_before) + " cycles from the device");
  }
  const Bytes& b = frame.bytes;
  if (b.size() < 64) {
    fail("frame from the device shorter than 64 bytes");
    return;
  }
  Mac destination, source;
  std::copy(b.begin(), b.begin() + 6, destination.begin());
  std::copy(b.begin() + 6, b.begin() + 12, source.begin());
  if (source != DEVICE_MAC || (destination != host_mac_ && destination != BROADCAST_MAC) ||
      (b[12] << 8 | b[13]) != ETHERTYPE) {
    fail("frame from the device with addresses " + mac_text(destination) + " " + mac_text(source));
    return;
  }
  const uint8_t* p = &b[14];
  size_t available = b.size() - 18;
  Header header;
  header.type = p[0];
  header.flags = p[1];
  header.length = get16(p + 2);
  header.seq = get16(p + 4);
  header.aux = get16(p + 6);
  if (header.length < HEADER_BYTES || header.length > available) {
    fail("frame from the device with length field " + std::to_string(header.length));
    return;
  }

  std::string action;
  if (fault(false, kind_name(header.type), action)) return;
  if (header.type != TYPE_STATUS && (header.flags >> 4) != link_number_) {
    ++stale_frames_;
    return;
  }

  const uint8_t* body = p + HEADER_BYTES;
  size_t size = header.length - HEADER_BYTES;
  frame_bytes_ = b.size() + 8;
  frame_start_ = now - std::min<uint64_t>(now, frame_bytes_ * 8000);
  if (trace_)
    std::printf("%.4f ms: received %s seq %u aux %u flags %02x\n", ms(now), kind_name(header.type), header.seq,
                header.aux, header.flags);
  switch (header.type) {
    case TYPE_STATUS: handle_status(now, header, body, size); break;
    case TYPE_RESULT: handle_result(now, header, body, size); break;
    case TYPE_RESPONSE: handle_response(header, body, size); break;
    default: fail("frame of type " + std::to_string(header.type) + " from the device");
  }
}

void Host::handle_status(uint64_t now, const Header& header, const uint8_t* body, size_t size) {
  if (size < 12) {
    fail("status frame body of " + std::to_string(size) + " bytes");
    return;
  }
  if (status_seen_ && now - last_status_time_ > longest_status_gap_ && !reset_since_status_)
    longest_status_gap_ = now - last_status_time_;
  status_seen_ = true;
  reset_since_status_ = false;
  last_status_time_ = now;
  if (now < lose_status_until_) {
    ++statuses_lost_;
    return;
  }
  last_status_register_ = get32(body + 4);
  if (last_status_register_ & 8) mode_wait_seen_ = true;
  last_errors_register_ = get32(body + 8);

  // A new link number means a core reset: the host restarts its side at sequence 0.
  uint8_t number = header.flags >> 4;
  if (!link_number_known_) {
    link_number_known_ = true;
    check(number == 0, "link number " + std::to_string(number) + " in the first status frame after power-up");
    link_number_ = number;
  } else if (number != link_number_) {
    if (!core_reset_requested_)
      fail("link number changed from " + std::to_string(link_number_) + " to " + std::to_string(number) +
           " without a core reset");
    link_number_ = number;
    restart_link(now);
    return;
  } else if ((header.flags & 1) && !restart_pending_ &&
             header.seq != (unconfirmed_.empty() ? next_seq_ : unconfirmed_.front().seq)) {
    // Restart flag with a number other than ours: the device came back with the same link number.
    if (!core_reset_requested_) fail("restart flag with expected sequence " + std::to_string(header.seq) +
                                     " without a core reset");
    restart_link(now);
    return;
  }

  uint16_t expected = header.seq;
  if (distance(expected, next_seq_) > 0) {
    fail("device expects sequence " + std::to_string(expected) + " beyond the last sent, " +
         std::to_string(next_seq_ - 1));
    return;
  }
  while (!unconfirmed_.empty() && distance(expected, unconfirmed_.front().seq) > 0) {
    Outgoing& item = unconfirmed_.front();
    if (!item.ever_sent) fail("device took " + item.label + " before it was sent");
    if (item.type == TYPE_BATCH) {
      for (InFlight& flight : in_flight_)
        if (flight.batch == item.batch) flight.taken = true;
    }
    refused_since_restart_ += item.refused;
    auto awaiting = awaiting_response_.find(item.seq);
    if (awaiting != awaiting_response_.end() && awaiting->second.taken_time == 0)
      awaiting->second.taken_time = now;
    unconfirmed_.pop_front();
    last_advance_ = now;
  }
  device_expected_ = expected;

  // The oldest frame has been on the wire long enough to be answered, so it was dropped (a command
  // waits, or the frame was lost): go back to it at once rather than at the retry timer.
  if (!unconfirmed_.empty() && unconfirmed_.front().sent) {
    const Outgoing& front = unconfirmed_.front();
    uint64_t wire_ps = (front.body.size() + HEADER_BYTES + 26) * 8000;
    if (now > front.sent_time + wire_ps + 10 * PS_PER_US && now > last_go_back_ + 5 * PS_PER_US) {
      for (Outgoing& item : unconfirmed_) item.sent = false;
      last_go_back_ = now;
      ++go_back_;
    }
  }

  if (distance(header.aux, batch_limit_) < 0 && !restart_pending_)
    fail("batch limit fell from " + std::to_string(batch_limit_) + " to " + std::to_string(header.aux));
  batch_limit_ = header.aux;
}

void Host::handle_response(const Header& header, const uint8_t* body, size_t size) {
  auto found = awaiting_response_.find(header.seq);
  if (found == awaiting_response_.end()) return;  // a second answer to a resent command
  Outgoing item = found->second;
  awaiting_response_.erase(found);
  (void)size;
  item.on_response(header, body);
}

void Host::handle_result(uint64_t now, const Header& header, const uint8_t* body, size_t size) {
  int count = header.aux;
  if (size != 4 + 9 * static_cast<size_t>(count)) {
    fail("result frame " + std::to_string(header.seq) + " holds " + std::to_string(size) + " bytes for " +
         std::to_string(count) + " records");
    return;
  }
  int16_t ahead = distance(header.seq, result_expected_);
  ++result_arrivals_;
  if (ahead < 0) {
    ++duplicate_frames_;
    resent_frame(header.seq);
    send_ack(ACK_DUPLICATE);
    return;
  }
  if (ahead > 0) {
    if (now - last_resend_request_ > 20 * PS_PER_US) send_ack(ACK_RESEND_GAP);
    return;
  }
  if (restart_pending_) return;

  uint16_t batch_seq = get16(body);
  InFlight* flight = nullptr;
  for (InFlight& candidate : in_flight_)
    if (!candidate.done()) {
      flight = &candidate;
      break;
    }
  if (!flight || flight->seq != batch_seq) {
    fail("result frame " + std::to_string(header.seq) + " for batch sequence " + std::to_string(batch_seq) +
         ", expected " + (flight ? std::to_string(flight->seq) : std::string("none")));
    ++result_expected_;
    return;
  }
  if (count > RECORDS_PER_FRAME) fail("result frame with " + std::to_string(count) + " records");
  if (count == 0 && !flight->seeds.empty()) fail("empty result frame for a batch with seeds");

  ++result_frames_;
  ++flight->frames;
  last_result_time_ = now;
  if (!resend_runs_.empty()) resend_runs_.back().ended = true;
  if (ack_sent_ == header.seq) replay_marks_["frame"] = frame_start_;
  for (int i = 0; i < count; ++i) {
    const uint8_t* r = body + 4 + 9 * i;
    Record record;
    for (int k = 7; k >= 0; --k) record.low = record.low << 8 | r[k];
    record.high = r[8];
    consume_record(*flight, record);
  }
  if (count < RECORDS_PER_FRAME && !flight->done() && !flight->failed) {
    flight->failed = true;
    fail("batch " + std::to_string(flight->batch) + " ended its frames after " + std::to_string(flight->next_seed) +
         " of " + std::to_string(flight->seeds.size()) + " seeds");
  }

  arrivals_.push_back({result_expected_, now});
  ++result_expected_;
  if (ack_every_ == 0 || ++frames_toward_ack_ % ack_every_ == 0)
    acks_due_.push_back({now + static_cast<uint64_t>(scenario_.ack_delay_us * PS_PER_US), result_expected_});

  while (!in_flight_.empty() && (in_flight_.front().done() || in_flight_.front().failed)) {
    InFlight& done = in_flight_.front();
    if (done.failed && !done.done()) break;
    batch_state_[done.batch] = done.failed ? 2 : 1;
    check(!done.failed, "batch " + std::to_string(done.batch) + " results");
    reads_compared_ += case_.batches[done.batch].reads.size();
    reads_since_restart_ += case_.batches[done.batch].reads.size();
    aborted_since_restart_ += done.aborted;
    aborted_total_ += done.aborted;
    index_errors_since_restart_ += done.index_errors;
    index_errors_total_ += done.index_errors;
    last_batch_time_ = now;
    in_flight_.pop_front();
  }
}

void Host::consume_record(InFlight& flight, const Record& record) {
  if (flight.next_seed >= flight.seeds.size()) {
    if (!flight.failed) fail("batch " + std::to_string(flight.batch) + " has a record beyond its last seed");
    flight.failed = true;
    return;
  }
  flight.partial.push_back(record);
  if (flight.partial.size() == 1u + flight.partial.front().following()) finish_seed(flight);
}

void Host::finish_seed(InFlight& flight) {
  const SeedExpect& expect = flight.seeds[flight.next_seed];
  const Record& header = flight.partial.front();
  bool match = flight.partial == expect.records;
  bool aborted = header.status() == STATUS_ABORTED && header.following() == 0 && header.lo() == 0 &&
                 header.hi() == 0 && header.located() == 0 && header.read() == expect.read &&
                 header.seed() == expect.seed;
  if (!match && aborted && scenario_.allow_aborted) {
    ++flight.aborted;
  } else if (!match) {
    flight.failed = true;
    if (mismatches_printed_ < 12) {
      ++mismatches_printed_;
      std::printf("MISMATCH batch %d read %d seed %d\n", flight.batch, expect.read, expect.seed);
      for (size_t i = 0; i < std::max(expect.records.size(), flight.partial.size()); ++i) {
        std::string want =
            i < expect.records.size() ? describe(expect.records[i], i == 0, expect.records[0].located()) : "-";
        std::string got = i < flight.partial.size() ? describe(flight.partial[i], i == 0, header.located()) : "-";
        std::printf("  expected %s\n  received %s\n", want.c_str(), got.c_str());
      }
    }
  }

  // Header fields alone, whether or not the records match the model
  ++seeds_checked_;
  std::string error = layout_error(flight, flight.partial);
  if (!error.empty() && ++layout_errors_ <= 12)
    std::printf("LAYOUT batch %d read %d seed %d: %s\n", flight.batch, expect.read, expect.seed, error.c_str());
  if (header.status() == STATUS_INDEX_ERROR) ++flight.index_errors;
  if (header.located() == LOCATED_EXACT) {
    ++located_exact_;
    positions_ += header.hi() - header.lo();
  } else if (header.located() == LOCATED_MISMATCH) {
    ++located_mismatch_;
    positions_ += header.hi();
  }

  flight.partial.clear();
  ++flight.next_seed;
}

// The records of one seed, checked against the header's own fields and the batch's settings: the
// number of records, the number of positions, zero in every field that holds nothing, key order
// and positions below n.
std::string Host::layout_error(const InFlight& flight, const std::vector<Record>& records) const {
  const Settings& settings = case_.batches[flight.batch].settings;
  const Record& header = records.front();
  int status = header.status(), located = header.located(), following = header.following();
  int half = settings.length / 2;
  auto text = [](const char* format, long a, long b = 0) {
    char buffer[160];
    std::snprintf(buffer, sizeof buffer, format, a, b);
    return std::string(buffer);
  };

  if (following > settings.budget - 1) return text("%ld records follow at B = %ld", following, settings.budget);
  if (located != LOCATED_NONE && !settings.locate) return text("located %ld with locate clear", located);

  int positions = 0;
  if (status == STATUS_EXACT) {
    uint32_t occurrences = header.hi() - header.lo();
    if (header.hi() <= header.lo()) return "exact header with an empty interval";
    if (located == LOCATED_NONE) {
      if (following != 0) return text("unlocated exact header with %ld records following", following);
      if (settings.locate && occurrences <= LOCATE_MAX_POSITIONS)
        return text("exact seed of %ld occurrences not located", occurrences);
      return "";
    }
    if (located != LOCATED_EXACT) return text("exact header with located %ld", located);
    positions = static_cast<int>(occurrences);
    if (positions > LOCATE_MAX_POSITIONS) return text("located exact seed of %ld occurrences", positions);
    if (following != (positions + 2) / 3)
      return text("%ld exact positions in %ld records", positions, following);
  } else if (status == STATUS_MISMATCH) {
    int found = static_cast<int>(header.lo());
    if (found < 1 || found > 3 * settings.length) return text("one-mismatch header with %ld variants", found);
    if (located == LOCATED_NONE) {
      if (header.hi() != 0) return text("unlocated one-mismatch header with hi %ld", header.hi());
      if (following != std::min(found, settings.budget - 1))
        return text("%ld variant records for %ld variants", following, found);
      uint32_t occurrences = 0;
      int previous = -1;
      for (int k = 1; k <= following; ++k) {
        const Record& variant = records[k];
        int key = key_order(static_cast<uint32_t>(variant.low >> 48 & 0xFF));
        int position = key >> 2 & 31;
        bool case_b = key >> 7;
        if (variant.high != 0 || (variant.low >> 56) != 0) return "variant record with reserved bits set";
        if (key <= previous) return "variant records out of key order";
        if (position >= settings.length || case_b != (position >= half))
          return text("variant at seed position %ld in case %ld", position, case_b);
        if (variant.hi() <= variant.lo()) return "variant with an empty interval";
        previous = key;
        occurrences += variant.hi() - variant.lo();
      }
      if (settings.locate && found <= following && occurrences <= LOCATE_MAX_POSITIONS)
        return text("one-mismatch seed of %ld occurrences not located", occurrences);
      return "";
    }
    if (located != LOCATED_MISMATCH) return text("one-mismatch header with located %ld", located);
    positions = static_cast<int>(header.hi());
    if (positions < 1 || positions > LOCATE_MAX_POSITIONS || found > positions)
      return text("located one-mismatch seed of %ld positions for %ld variants", positions, found);
    if (following != (positions + 1) / 2) return text("%ld positions in %ld records", positions, following);
  } else {
    if (status > STATUS_INDEX_ERROR) return text("status %ld", status);
    if (header.lo() != 0 || header.hi() != 0 || following != 0 || located != LOCATED_NONE)
      return text("status %ld header with lo, hi, following or located set", status);
    return "";
  }

  // Position records
  int per_record = located == LOCATED_EXACT ? 3 : 2;
  std::vector<uint32_t> seen;
  int previous_key = -1, keys = 0;
  for (int k = 0; k < positions; ++k) {
    const Record& record = records[1 + k / per_record];
    uint32_t position;
    if (located == LOCATED_EXACT) {
      position = exact_position(record, k % per_record);
      if (std::find(seen.begin(), seen.end(), position) != seen.end())
        return text("exact position %ld twice", position);
      seen.push_back(position);
    } else {
      uint32_t field = mismatch_field(record, k % per_record);
      int key = key_order(field >> 24);
      int seed_position = key >> 2 & 31;
      bool case_b = key >> 7;
      position = field & 0xFFFFFF;
      if (record.high != 0) return "one-mismatch position record with bits 71:64 set";
      if (key < previous_key) return "one-mismatch positions out of key order";
      if (seed_position >= settings.length || case_b != (seed_position >= half))
        return text("position key at seed position %ld in case %ld", seed_position, case_b);
      keys += key != previous_key;
      previous_key = key;
    }
    if (position >= case_.n) return text("position %ld at or beyond n = %ld", position, case_.n);
  }
  if (located == LOCATED_MISMATCH && keys != static_cast<int>(header.lo()))
    return text("%ld variant keys among the positions, %ld variants found", keys, header.lo());

  // Unused fields of the last record
  const Record& last = records.back();
  for (int slot = positions % per_record; slot != 0 && slot < per_record; ++slot) {
    uint32_t value = located == LOCATED_EXACT ? exact_position(last, slot) : mismatch_field(last, slot);
    if (value != 0) return text("unused field %ld of the last record holds %ld", slot, value);
  }
  return "";
}

// RESETS
void Host::restart_link(uint64_t now) {
  ++restarts_;
  note("link restart");
  core_reset_requested_ = false;
  restart_pending_ = true;

  // Batches taken but not answered go again first, then every frame not yet taken, in order.
  restart_items_.clear();
  for (const InFlight& flight : in_flight_)
    if (flight.taken) {
      Outgoing item;
      item.type = TYPE_BATCH;
      item.batch = flight.batch;
      restart_items_.push_back(item);
    }
  // A core soft reset not yet seen confirmed has plainly been taken, so it is not sent again.
  for (const Outgoing& item : unconfirmed_) {
    bool core_reset = item.aux == OP_REGISTER_WRITE && item.body.size() == 8 &&
                      get16(item.body.data()) == REG_SOFT_RESET && (get32(item.body.data() + 4) & 4);
    if (!core_reset) restart_items_.push_back(item);
  }
  in_flight_.clear();
  unconfirmed_.clear();
  unsequenced_.clear();
  awaiting_response_.clear();
  repeats_.clear();
  acks_due_.clear();
  arrivals_.clear();
  ack_ready_ = 0;
  ack_sent_ = 0;
  next_seq_ = 0;
  device_expected_ = 0;
  batches_numbered_ = 0;
  batch_limit_ = BATCH_SLOTS;
  result_expected_ = 0;
  settings_known_ = false;
  restart_settings_ = device_.settings;
  device_ = Registers();
  refused_since_restart_ = 0;
  reads_since_restart_ = 0;
  aborted_since_restart_ = 0;
  index_errors_since_restart_ = 0;
  bad_fcs_since_restart_ = 0;
  truncated_since_restart_ = 0;
  last_advance_ = now;
  last_result_time_ = now;

  // The registers may have returned to their reset values, so the mode decides what is written.
  queue_register_read(REG_STATUS, "status after the core reset", [this](uint32_t value) {
    restart_status_ = value;
    restart_answered_ = true;
  });
  restart_answered_ = false;
}

void Host::reset_event(uint64_t now, int domain, bool in_reset) {
  now_ = now;
  reset_since_status_ = true;
  if (in_reset) {
    ++reset_count_[domain];
    if (domain == DOMAIN_RX) rx_in_reset_ = true;
    // A reset of tx, or of core behind it, after the start can cut the frame on the wire.
    if ((domain == DOMAIN_TX || domain == DOMAIN_CORE) && status_seen_) ++cuts_allowed_;
    return;
  }
  release_time_[domain] = now;
  if (domain == DOMAIN_RX) {
    rx_in_reset_ = false;
    if (send_on_rx_release_) {
      // Resend from the oldest unconfirmed frame, starting on the first rx edge after release.
      sender_.cut();
      for (Outgoing& item : unconfirmed_) item.sent = false;
      if (unconfirmed_.empty()) queue_register_read(REG_ID, "ID after rx reset", [this](uint32_t value) {
          check(value == DEVICE_ID, "ID read in the first frame after the rx reset, " + hex32(value));
        });
      sender_.start_now();
      rx_release_frame_ = true;
    }
  }
}

// TIMERS
void Host::timers(uint64_t now) {
  // One acknowledgement for every frame whose delay is up
  bool due = false;
  while (!acks_due_.empty() && !hold_acks_ && acks_due_.front().first <= now) {
    ack_ready_ = acks_due_.front().second;
    last_due_time_ = acks_due_.front().first;
    acks_due_.pop_front();
    due = true;
  }
  if (due) send_ack(ACK_DELAYED);

  if (!unconfirmed_.empty() && unconfirmed_.front().sent &&
      now - unconfirmed_.front().sent_time > static_cast<uint64_t>(scenario_.retry_us * PS_PER_US)) {
    for (Outgoing& item : unconfirmed_) item.sent = false;
    last_go_back_ = now;
    ++go_back_;
  }

  // A command taken without its response in twice the retry time is sent again as it was.
  uint64_t response_timeout = static_cast<uint64_t>(2 * scenario_.retry_us * PS_PER_US);
  for (auto& [seq, awaiting] : awaiting_response_) {
    uint64_t since = std::max(awaiting.taken_time, awaiting.repeat_time);
    if (awaiting.taken_time == 0 || now - since <= response_timeout) continue;
    if (std::find(repeats_.begin(), repeats_.end(), seq) == repeats_.end()) repeats_.push_back(seq);
    awaiting.repeat_time = now;
    note("no response to " + awaiting.label + ", command repeated");
  }

  // While the host still owes acknowledgements the device can be waiting for ring room, so the
  // quiet time before a resend request counts from the last frame that fell due.
  bool waiting = false;
  for (const InFlight& flight : in_flight_) waiting |= flight.taken;
  uint64_t quiet_since = std::max(last_result_time_, last_due_time_);
  if (waiting && !hold_acks_ && acks_due_.empty() && now - quiet_since > 500 * PS_PER_US &&
      now - last_resend_request_ > 500 * PS_PER_US)
    send_ack(ACK_RESEND_IDLE);

  if (restart_pending_ && restart_answered_) {
    restart_pending_ = false;
    bool search = restart_status_ & 1;
    note("status after the core reset " + hex32(restart_status_));
    device_.search = search;
    device_.incomplete = restart_status_ & 2;
    if (!load_done_) {
      // A restart in the middle of the load starts the load again.
      restart_items_.clear();
      queue_load(true);
    } else if (!search) {
      Outgoing arrays;
      arrays.aux = OP_REGISTER_WRITE;
      for (int k = 0; k < 16; ++k) {
        put16(arrays.body, REG_C2 + 4 * k);
        put16(arrays.body, 0);
        put32(arrays.body, case_.c2[k]);
      }
      for (int c = 0; c < 4; ++c) {
        put16(arrays.body, REG_C1 + 4 * c);
        put16(arrays.body, 0);
        put32(arrays.body, case_.c1[c]);
      }
      arrays.label = "C2 and C1 after the core reset";
      queue(std::move(arrays));
      if (restart_status_ & 2) queue_register_write(REG_LOAD_COMPLETE, 1, "load complete after the core reset");
    }
    queue_register_write(REG_REPLAY_TIMEOUT, scenario_.replay_timeout, "replay timeout");
    Settings before = restart_settings_;
    settings_known_ = false;
    for (Outgoing& item : restart_items_) {
      if (item.type == TYPE_BATCH) {
        queue_batch(item.batch);
        continue;
      }
      item.sent = item.ever_sent = false;
      queue(item);
    }
    if (!settings_known_) queue_settings(before, true);
    restart_items_.clear();
  }

  if (ms(now) > scenario_.limit_ms && !finished_) {
    fail("time limit of " + std::to_string(scenario_.limit_ms) + " ms reached in step '" + current_step_ + "' with " +
         std::to_string(in_flight_.size()) + " batches outstanding, " + std::to_string(unconfirmed_.size()) +
         " frames unconfirmed, device expects " + std::to_string(device_expected_) + ", batch limit " +
         std::to_string(batch_limit_));
    finished_ = true;
  }
}

// REPLAY TIMER
// A pass starts at the oldest unacknowledged frame and ends with the newest frame sent. The
// device ends a frame when its last byte enters the transmit crossing, which is about when the
// frame starts on the wire, so that is where the pass ends for the device's timer.
void Host::resent_frame(uint16_t seq) {
  if (resend_runs_.empty() || resend_runs_.back().ended) {
    ResendRun run;
    run.start = frame_start_;
    run.first_bytes = frame_bytes_;
    resend_runs_.push_back(run);
  }
  ResendRun& run = resend_runs_.back();
  run.frames.push_back(seq);
  if (seq == static_cast<uint16_t>(result_expected_ - 1)) {
    run.ended = true;
    replay_marks_["resend"] = frame_start_;
  }
}

// The first pass that starts after the named mark must start the timeout after it, or with
// lower_bound clear no later. A frame reaches the wire only once all of it is in the transmit
// crossing, so the copy time of the first frame is allowed on top, and TRANSIT_PS covers the host
// frame that set the mark.
void Host::add_resend_check(const Action& action, bool lower_bound) {
  std::string label = std::string(lower_bound ? "resend " : "resend by ") +
                      std::to_string(static_cast<long>(action.value)) + " us after the " + action.target;
  add(label, [this, action, lower_bound, label]() {
    // The mark is taken once, since the pass being waited for moves the resend mark itself.
    if (resend_from_ < 0) {
      auto mark = replay_marks_.find(action.target);
      if (mark == replay_marks_.end()) {
        fail("no " + action.target + " seen to time a resend from");
        return true;
      }
      resend_from_ = static_cast<int64_t>(mark->second);
    }
    uint64_t from = static_cast<uint64_t>(resend_from_);
    uint64_t timeout = static_cast<uint64_t>(action.value * PS_PER_US);
    const ResendRun* run = nullptr;
    for (const ResendRun& candidate : resend_runs_)
      if (candidate.start >= from) {
        run = &candidate;
        break;
      }
    if (!run) {
      if (now_ <= from + timeout + MAX_COPY_PS + TRANSIT_PS + MAX_WIRE_PS) return false;
      resend_from_ = -1;
      fail(std::string("no resend began ") + (lower_bound ? "" : "within ") +
           std::to_string(static_cast<long>(action.value)) + " us " + (lower_bound ? "after" : "of") + " the " +
           action.target + " (waited " + std::to_string((now_ - from) / PS_PER_US) + " us), oldest unacknowledged frame " +
           std::to_string(ack_sent_) + ", newest " + std::to_string(static_cast<uint16_t>(result_expected_ - 1)));
      return true;
    }
    if (!run->ended) return false;
    resend_from_ = -1;

    double delay_us = (static_cast<double>(run->start) - static_cast<double>(from)) / PS_PER_US;
    uint64_t copy = run->first_bytes * CORE_BYTE_PS;
    char text[200];
    std::snprintf(text, sizeof text, "resend of frames %u to %u began %.1f us after the %s, expected %s%.0f us "
                  "and %.1f us more for the frame's copy and the transit",
                  run->frames.front(), run->frames.back(), delay_us, action.target.c_str(),
                  lower_bound ? "" : "at most ", action.value, (copy + TRANSIT_PS) / 1e6);
    note(text);
    bool early = lower_bound && run->start + 2 * PS_PER_US < from + timeout;
    bool late = run->start > from + timeout + copy + TRANSIT_PS;
    check(!early && !late, text);

    bool whole = run->frames.front() == ack_sent_ &&
                 run->frames.back() == static_cast<uint16_t>(result_expected_ - 1);
    for (size_t i = 1; i < run->frames.size(); ++i)
      whole = whole && run->frames[i] == static_cast<uint16_t>(run->frames[i - 1] + 1);
    check(whole, label + ": frames " + std::to_string(run->frames.front()) + " to " +
                     std::to_string(run->frames.back()) + " resent in " + std::to_string(run->frames.size()) +
                     ", expected " + std::to_string(ack_sent_) + " to " +
                     std::to_string(static_cast<uint16_t>(result_expected_ - 1)) + " in order");
    return true;
  });
}

// PROGRAM
void Host::add(const std::string& label, Step step) { program_.push_back({label, std::move(step)}); }

bool Host::results_done() const { return in_flight_.empty() && !restart_pending_ && unconfirmed_.empty(); }

void Host::add_action(const Action& action) {
  const std::string& verb = action.verb;
  if (verb == "reset") {
    add("reset " + action.target, [this, action]() {
      uint32_t bits = 0;
      if (action.target == "rx") bits = 1;
      else if (action.target == "tx") bits = 2;
      else if (action.target == "core") bits = 4;
      else if (action.target.rfind("sram", 0) == 0 && action.target.size() == 5)
        bits = 0x10u << (action.target[4] - '0');
      if (bits == 0 || bits > 0x80) {
        fail("unknown reset target '" + action.target + "'");
        return true;
      }
      if (bits == 4) core_reset_requested_ = true;
      if (bits == 1 || bits == 2) fcs_count_exact_ = false;
      queue_register_write(REG_SOFT_RESET, bits, "soft reset " + action.target);
      return true;
    });
  } else if (verb == "rxc_stop") {
    add("rxc stop", [this, action]() {
      rxc_stop_until_ = now_ + static_cast<uint64_t>(action.value * PS_PER_US);
      ++rxc_stops_;
      fcs_count_exact_ = false;
      return true;
    });
  } else if (verb == "mode_cycle") {
    add("mode cycle", [this]() {
      uint32_t enables = device_.control() & ~CONTROL_SEARCH;
      queue_register_write(REG_CONTROL, enables, "mode load");
      queue_register_read(REG_STATUS, "status in load mode", [this](uint32_t value) {
        check((value & 1) == 0 && (value & 6) == 4, "status after the waiting change to load mode, " + hex32(value));
      });
      queue_register_write(REG_CONTROL, CONTROL_SEARCH | enables, "mode search");
      queue_register_read(REG_STATUS, "status in search mode", [this](uint32_t value) {
        check((value & 3) == 1, "status after the change back to search mode, " + hex32(value));
      });
      return true;
    });
  } else if (verb == "check_rxc_lost") {
    // STATUS bit 5 is set by an RXC loss after RXC has run and cleared by the STATUS read that
    // samples it. Every STATUS response is counted (queue_register_read), so after the traffic
    // exactly one read must have seen the bit for the one stop, and a read now must see it clear.
    add("wait for results", [this]() { return results_done() && awaiting_response_.empty(); });
    add("read rxc lost", [this]() {
      queue_register_read(REG_STATUS, "status after the rxc stop", [this](uint32_t value) {
        check((value >> 5 & 1) == 0, "STATUS bit 5 (RXC lost) still set after an earlier read saw it, " + hex32(value));
      });
      return true;
    });
    add("rxc lost counted", [this]() {
      if (!awaiting_response_.empty() || !unconfirmed_.empty()) return false;
      check(rxc_stops_ == 1 && rxc_lost_reads_ == 1,
            "STATUS reads with bit 5 (RXC lost) set: " + std::to_string(rxc_lost_reads_) + " for " +
                std::to_string(rxc_stops_) + " RXC stop, one expected");
      return true;
    });
  } else if (verb == "check_registers") {
    // The settings registers read back as the host's writes left them, refused ones included.
    add("wait for results", [this]() { return results_done(); });
    add("read registers", [this]() {
      Registers expected = device_;
      queue_register_read(REG_ID, "ID at the end", [this](uint32_t value) {
        check(value == DEVICE_ID, "ID " + hex32(value) + " at the end, expected " + hex32(DEVICE_ID));
        check((value >> 8 & 1) == 1, "ID " + hex32(value) + " without the locate feature bit");
        check((value & 0xFF) == IMAGE_REVISION, "ID " + hex32(value) + " is not image revision " + std::to_string(IMAGE_REVISION));
      });
      queue_register_read(REG_CONTROL, "control", [this, expected](uint32_t value) {
        check(value == expected.control(), "CONTROL " + hex32(value) + ", expected " + hex32(expected.control()));
      });
      queue_register_read(REG_RECORD_BUDGET, "record budget", [this, expected](uint32_t value) {
        check(value == static_cast<uint32_t>(expected.settings.budget),
              "RECORD_BUDGET " + std::to_string(value) + ", expected " + std::to_string(expected.settings.budget));
      });
      queue_register_read(REG_SEED_LENGTH, "seed length", [this, expected](uint32_t value) {
        check(value == static_cast<uint32_t>(expected.settings.length),
              "SEED_LENGTH " + std::to_string(value) + ", expected " + std::to_string(expected.settings.length));
      });
      queue_register_read(REG_STRIDE, "stride", [this, expected](uint32_t value) {
        check(value == static_cast<uint32_t>(expected.settings.stride),
              "STRIDE " + std::to_string(value) + ", expected " + std::to_string(expected.settings.stride));
      });
      return true;
    });
    add("registers answered", [this]() { return awaiting_response_.empty() && unconfirmed_.empty(); });
  } else if (verb == "check_mode_wait") {
    add("mode change seen waiting", [this]() {
      check(mode_wait_seen_, "STATUS bit 3 (mode change waiting) in a status frame while the ring was full");
      return true;
    });
  } else if (verb == "hold_acks") {
    add("hold acks", [this]() { return hold_acks_ = true; });
  } else if (verb == "release_acks") {
    add("release acks", [this]() {
      hold_acks_ = false;
      return true;
    });
  } else if (verb == "wait_us") {
    add("wait", [this, action]() {
      if (wait_until_ == 0) wait_until_ = now_ + static_cast<uint64_t>(action.value * PS_PER_US);
      if (now_ < wait_until_) return false;
      wait_until_ = 0;
      return true;
    });
  } else if (verb == "wait_results") {
    add("wait for results", [this]() { return results_done(); });
  } else if (verb == "ack_every") {
    add("acknowledge every " + std::to_string(static_cast<int>(action.value)), [this, action]() {
      ack_every_ = static_cast<int>(action.value);
      frames_toward_ack_ = 0;
      return true;
    });
  } else if (verb == "acknowledge") {
    // An acknowledgement sent now, outside the held ones, which it overtakes.
    add("acknowledge", [this, action]() {
      uint16_t seq = static_cast<uint16_t>(action.value);
      ack_ready_ = seq;
      while (!acks_due_.empty() && distance(acks_due_.front().second, seq) <= 0) acks_due_.pop_front();
      send_ack(ACK_DELAYED);
      return true;
    });
    add("acknowledgement sent", [this]() { return unsequenced_.empty(); });
  } else if (verb == "set_replay_timeout") {
    add("replay timeout", [this, action]() {
      scenario_.replay_timeout = static_cast<uint32_t>(action.value);
      queue_register_write(REG_REPLAY_TIMEOUT, scenario_.replay_timeout,
                           "replay timeout " + std::to_string(scenario_.replay_timeout));
      return true;
    });
    add("replay timeout taken", [this]() { return unconfirmed_.empty(); });
  } else if (verb == "resend_after" || verb == "resend_within") {
    add_resend_check(action, verb == "resend_after");
  } else if (verb == "expect_quiet") {
    add("quiet", [this, action]() {
      if (wait_until_ == 0) {
        wait_until_ = now_ + static_cast<uint64_t>(action.value * PS_PER_US);
        quiet_arrivals_ = result_arrivals_;
      }
      if (now_ < wait_until_) return false;
      wait_until_ = 0;
      check(result_arrivals_ == quiet_arrivals_, std::to_string(result_arrivals_ - quiet_arrivals_) +
                                                     " result frames in " + std::to_string(static_cast<long>(action.value)) +
                                                     " us that should be quiet");
      return true;
    });
  } else if (verb == "check_resent") {
    add("wait for results", [this]() { return results_done(); });
    add("read resent", [this]() {
      int duplicates = duplicate_frames_;
      check(duplicates > 0, "no result frame was resent");
      queue_register_read(REG_RESENT, "resent", [this, duplicates](uint32_t value) {
        check(value >= static_cast<uint32_t>(duplicates),
              "RESENT " + std::to_string(value) + ", resent frames received " + std::to_string(duplicates));
      });
      return true;
    });
    add("resent answered", [this]() { return awaiting_response_.empty() && unconfirmed_.empty(); });
  } else if (verb == "lose_status") {
    add("lose status frames", [this, action]() {
      lose_status_until_ = now_ + static_cast<uint64_t>(action.value * 1000 * PS_PER_US);
      return true;
    });
  } else if (verb == "mdio_read") {
    // No PHY answers on the testbench's MDIO line, so its pull-up reads as all ones.
    add("mdio read", [this]() {
      queue_register_write(REG_PHY_MDIO, 1u << 30 | 1u << 21 | 2u << 16, "mdio read of PHY 1 register 2");
      mdio_polls_ = 0;
      mdio_done_ = false;
      return true;
    });
    add("mdio poll", [this]() {
      if (mdio_done_) return true;
      if (!awaiting_response_.empty() || !unconfirmed_.empty()) return false;
      if (++mdio_polls_ > 40) {
        fail("PHY_MDIO still busy after 40 polls");
        return true;
      }
      queue_register_read(REG_PHY_MDIO, "mdio poll", [this](uint32_t value) {
        if (value >> 31) return;
        mdio_done_ = true;
        check((value & 0xFFFF) == 0xFFFF, "PHY_MDIO read data " + hex32(value) + " from an idle bus");
      });
      return false;
    });
  } else if (verb == "send_on_rx_release") {
    add("send on rx release", [this]() { return send_on_rx_release_ = true; });
  } else if (verb == "check_counters") {
    add("wait for results", [this]() { return results_done(); });
    add("read counters", [this]() {
      uint64_t reads = reads_since_restart_;
      uint64_t aborted = aborted_since_restart_;
      uint64_t index_errors = index_errors_since_restart_;
      int refused = refused_since_restart_;
      int fcs = bad_fcs_since_restart_;
      int truncated = truncated_since_restart_;
      bool fcs_exact = fcs_count_exact_;
      queue_register_read(REG_READS_DONE, "reads done", [this, reads](uint32_t value) {
        check(value == static_cast<uint32_t>(reads),
              "READS_DONE " + std::to_string(value) + ", reads answered " + std::to_string(reads));
      });
      queue_register_read(REG_SEEDS_ABORTED, "seeds aborted", [this, aborted](uint32_t value) {
        check(value == static_cast<uint32_t>(aborted),
              "SEEDS_ABORTED " + std::to_string(value) + ", aborted headers " + std::to_string(aborted));
      });
      queue_register_read(REG_INDEX_ERRORS, "index errors", [this, index_errors](uint32_t value) {
        check(value == static_cast<uint32_t>(index_errors),
              "INDEX_ERRORS " + std::to_string(value) + ", index error headers " + std::to_string(index_errors));
      });
      queue_register_read(REG_ERRORS, "errors", [this, fcs, truncated, fcs_exact, refused](uint32_t value) {
        uint32_t fcs_field = value & 0xFF, malformed = (value >> 16) & 0xFF, refusals = value >> 24;
        check(refusals == static_cast<uint32_t>(std::min(refused, 255)),
              "ERRORS refused field " + std::to_string(refusals) + ", refused writes sent " + std::to_string(refused));
        if (fcs_exact)
          check(fcs_field == static_cast<uint32_t>(std::min(fcs, 255)),
                "ERRORS FCS field " + std::to_string(fcs_field) + ", bad frames sent " + std::to_string(fcs));
        else
          check(fcs_field >= static_cast<uint32_t>(std::min(fcs, 255)),
                "ERRORS FCS field " + std::to_string(fcs_field) + ", at least " + std::to_string(fcs) + " expected");
        check(malformed == static_cast<uint32_t>(std::min(truncated, 255)),
              "ERRORS malformed field " + std::to_string(malformed) + ", truncated frames sent " +
                  std::to_string(truncated));
      });
      return true;
    });
    add("counters answered", [this]() { return awaiting_response_.empty() && unconfirmed_.empty(); });
  }
}

void Host::build_program() {
  add("start", [this]() { return now_ >= 10 * PS_PER_US; });

  add("identify", [this]() {
    queue_register_read(REG_ID, "ID", [this](uint32_t value) { check(value == DEVICE_ID, "ID " + hex32(value)); });
    queue_register_read(REG_STATUS, "status at reset", [this](uint32_t value) {
      check(value == STATUS_AT_RESET, "STATUS at reset " + hex32(value) + ", expected " + hex32(STATUS_AT_RESET));
    });
    if (scenario_.check_flash) {
      Outgoing item;
      item.aux = OP_FLASH_TRANSFER;
      put16(item.body, 1);
      put16(item.body, 3);
      item.body.push_back(0x9F);
      item.label = "flash identification";
      item.on_response = [this](const Header& header, const uint8_t* body) {
        bool ok = header.aux == OP_FLASH_TRANSFER && header.length == HEADER_BYTES + 3;
        uint32_t id = ok ? (body[0] << 16 | body[1] << 8 | body[2]) : 0;
        check(ok && id == FLASH_ID, "flash identification " + hex32(id) + ", expected " + hex32(FLASH_ID));
      };
      queue(std::move(item));
    }
    return true;
  });

  if (!scenario_.load_reset.empty()) {
    // A reset in load mode must leave index incomplete set and search refused until a full reload.
    add("load before the reset", [this]() {
      queue_load(false);
      return true;
    });
    Action reset;
    reset.verb = "reset";
    reset.target = scenario_.load_reset;
    add_action(reset);
    add("refused search", [this]() {
      queue_register_write(REG_LOAD_COMPLETE, 0, "load complete written as zero");
      queue_register_read(REG_STATUS, "status after the reset in load mode", [this](uint32_t value) {
        check((value & 3) == 2, "STATUS after a reset in load mode " + hex32(value) + ", index incomplete expected");
      });
      queue_register_write(REG_CONTROL, 3, "search mode with index incomplete");
      queue_register_read(REG_STATUS, "status after the refused mode write", [this](uint32_t value) {
        check((value & 1) == 0 && (value & 0x10), "STATUS after the refused mode write " + hex32(value));
      });
      return true;
    });
    add("refusal answered", [this]() { return unconfirmed_.empty() && awaiting_response_.empty(); });
  }
  add("load", [this]() {
    queue_load(true);
    return true;
  });
  add("load taken", [this]() { return load_done_ = unconfirmed_.empty() && !restart_pending_; });
  add("search mode", [this]() {
    queue_register_read(REG_STATUS, "status after load", [this](uint32_t value) {
      check((value & 2) == 0, "STATUS after LOAD_COMPLETE " + hex32(value) + " still reports index incomplete");
    });
    return true;
  });

  for (const ScriptItem& item : case_.items) {
    if (item.is_batch) {
      auto actions = scenario_.before_batch.find(item.batch);
      if (actions != scenario_.before_batch.end())
        for (const Action& action : actions->second) add_action(action);
      int batch = item.batch;
      add("batch " + std::to_string(batch), [this, batch]() {
        queue_batch(batch);
        return true;
      });
    } else {
      ScriptItem write = item;
      add(item.text, [this, write]() {
        queue_register_write(write.address, write.value, write.text);
        return true;
      });
    }
  }

  for (const Action& action : scenario_.at_end) add_action(action);
  add("final results", [this]() { return results_done() && awaiting_response_.empty(); });
}

void Host::run_program(uint64_t now) {
  while (!program_.empty() && !finished_) {
    if (current_step_ != program_.front().first) {
      current_step_ = program_.front().first;
      step_start_ = now;
    }
    if (!program_.front().second()) return;
    program_.pop_front();
  }
  if (program_.empty() && results_done() && awaiting_response_.empty()) finished_ = true;
}

void Host::step(uint64_t now) {
  now_ = now;
  timers(now);
  run_program(now);
}

// RGMII
void Host::rx_cycle(uint64_t now, uint8_t& rising, uint8_t& falling) {
  step(now);
  if (sender_.idle()) {
    WireFrame frame;
    if (take_frame(now, frame)) sender_.queue(frame);
  }
  sender_.cycle(rising, falling);
  if (rx_release_frame_ && sender_.in_frame()) {
    auto found = release_time_.find(DOMAIN_RX);
    if (found != release_time_.end())
      note("first frame after the rx reset starts " + std::to_string((now - found->second) / 1000) +
           " ns after release");
    rx_release_frame_ = false;
  }
  ++rx_cycles_;
}

void Host::tx_cycle(uint64_t now, uint8_t rising, uint8_t falling) {
  RgmiiReceiver::Received frame;
  if (receiver_.cycle(rising, falling, frame)) frame_from_device(now, frame);
}

// REPORT
int Host::report() {
  check(longest_status_gap_ <= 1100 * PS_PER_US,
        "longest gap between status frames " + std::to_string(ms(longest_status_gap_)) + " ms");
  check(in_flight_.empty(), std::to_string(in_flight_.size()) + " batches never answered in full");
  check(layout_errors_ == 0, "records of " + std::to_string(layout_errors_) + " of " +
                                 std::to_string(seeds_checked_) + " seeds do not follow from their headers");

  int matched = 0, failed = 0, waiting = 0;
  for (int state : batch_state_) {
    matched += state == 1;
    failed += state == 2;
    waiting += state == 0;
  }
  std::printf("scenario %s\n", scenario_.name.c_str());
  std::printf("batches matched %d, failed %d, not answered %d\n", matched, failed, waiting);
  std::printf("reads compared %llu, result frames %d, duplicates %d, go-back resends %d, link restarts %d\n",
              static_cast<unsigned long long>(reads_compared_), result_frames_, duplicate_frames_, go_back_,
              restarts_);
  std::printf("seeds aborted %llu, index errors %llu\n", static_cast<unsigned long long>(aborted_total_),
              static_cast<unsigned long long>(index_errors_total_));
  std::printf("located seeds %llu exact, %llu one-mismatch, %llu positions\n",
              static_cast<unsigned long long>(located_exact_), static_cast<unsigned long long>(located_mismatch_),
              static_cast<unsigned long long>(positions_));
  std::printf("status frames lost on purpose %d, bad frames from the device %d, frames of an old link %d\n",
              statuses_lost_, bad_frames_received_, stale_frames_);
  std::printf("commands repeated for a lost response %d\n", repeats_sent_);
  double rate = 0;
  if (last_batch_time_ > first_batch_time_ && reads_compared_ > 0) {
    double seconds = (last_batch_time_ - first_batch_time_) / 1e12;
    rate = reads_compared_ / seconds;
    std::printf("read rate %.0f reads/s over %.3f ms simulated (%llu reads)\n", rate, seconds * 1e3,
                static_cast<unsigned long long>(reads_compared_));
  }
  // Every acknowledging message by kind, with those that covered a frame before its delay was up
  std::printf("acknowledgements: delay %.0f us, ack %d sent %d early, duplicate_ack %d sent %d early, "
              "gap_resend %d sent %d early, idle_resend %d sent %d early, %d lowered\n",
              scenario_.ack_delay_us, acks_sent_[ACK_DELAYED], acks_early_[ACK_DELAYED], acks_sent_[ACK_DUPLICATE],
              acks_early_[ACK_DUPLICATE], acks_sent_[ACK_RESEND_GAP], acks_early_[ACK_RESEND_GAP],
              acks_sent_[ACK_RESEND_IDLE], acks_early_[ACK_RESEND_IDLE], acks_lowered_);
  if (scenario_.min_read_rate > 0)
    check(rate >= scenario_.min_read_rate, "read rate " + std::to_string(static_cast<long>(rate)) +
                                               " reads/s, at least " +
                                               std::to_string(static_cast<long>(scenario_.min_read_rate)) + " required");
  for (const std::string& failure : failures_) std::printf("failed: %s\n", failure.c_str());
  std::printf("%d passed, %zu failed\n", passed_, failures_.size());
  return static_cast<int>(failures_.size());
}

}  // namespace tb
