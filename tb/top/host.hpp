#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

#include "ethernet.hpp"
#include "frames.hpp"

namespace tb {

// Batch base code: 0 A, 1 C, 2 G, 3 T, 15 N.
inline int base_index(char base) {
  switch (base) {
    case 'A': return 0;
    case 'C': return 1;
    case 'G': return 2;
    case 'T': return 3;
    default: return 15;
  }
}

// CASE FROM THE MODEL
struct Settings {
  int length = 20;
  int stride = 10;
  int budget = 4;
  bool mismatch = true;
  bool locate = false;

  bool operator==(const Settings& o) const {
    return length == o.length && stride == o.stride && budget == o.budget && mismatch == o.mismatch &&
           locate == o.locate;
  }
  bool operator!=(const Settings& o) const { return !(*this == o); }
  int seeds(int read_length) const {
    return read_length >= length ? (read_length - length) / stride + 1 : 0;
  }
};

// The device's registers as the host's writes leave them, with the refusal rules of the register
// map, so the host knows which writes count as refused.
struct Registers {
  Settings settings;
  bool search = false;
  bool incomplete = true;

  uint32_t control() const {
    return (search ? CONTROL_SEARCH : 0) | (settings.mismatch ? CONTROL_MISMATCH : 0) |
           (settings.locate ? CONTROL_LOCATE : 0);
  }
  bool write(uint16_t address, uint32_t value);   // false when the device refuses it
};

struct ScriptBatch {
  std::vector<std::string> reads;
  Settings settings;
  std::vector<Record> expected;
};

struct ScriptItem {
  bool is_batch = false;
  int batch = -1;
  uint16_t address = 0;     // register write
  uint32_t value = 0;
  std::string text;
};

struct Case {
  std::vector<ScriptItem> items;
  std::vector<ScriptBatch> batches;
  uint32_t n = 0;
  uint32_t rows = 0;
  uint32_t c2[16] = {};
  uint32_t c1[4] = {};
  std::vector<uint32_t> prefix_lo, prefix_hi;
  std::vector<uint64_t> row_words[4];   // row words of each bank, from address 0
  std::vector<uint64_t> sample_words[4];  // from SAMPLE_BASE
  std::string index_dir;

  void load(const std::string& case_dir, const std::string& script_path);
};

// SCENARIO
struct Fault {
  bool host_side = true;    // host to device, or device to host
  std::string kind;         // batch, command, ack, result, status, response, any
  int count = 0;            // which one of that kind, from 0
  std::string action;       // drop, bad_fcs, rx_error, truncate
  bool used = false;
};

struct Action {
  std::string verb;
  std::string target;
  double value = 0;
};

struct Scenario {
  std::string name = "unnamed";
  std::string case_name;
  std::string load_reset;          // domain reset in the middle of the load
  bool load_by_commands = true;
  double drift_ppm = 100;
  double drift_period_us = 50;     // one sweep of the rx clock offset
  double ack_delay_us = 0;
  double retry_us = 60;
  double limit_ms = 50;            // simulated time before the run counts as hung
  double min_read_rate = 0;        // reads per simulated second, 0 for no bound
  uint32_t replay_timeout = 20000; // core cycles
  int window = 6;
  int sram_words_per_frame = 290;
  int prefix_entries_per_frame = 240;
  bool allow_aborted = false;
  bool check_flash = true;
  bool resend_acknowledges_all = false;  // planted host fault: resends cover every frame held
  std::vector<Fault> faults;
  std::map<int, std::vector<Action>> before_batch;
  std::vector<Action> at_end;

  void load(const std::string& path);
};

enum Domain { DOMAIN_RX = 0, DOMAIN_TX = 1, DOMAIN_CORE = 2, DOMAIN_SRAM0 = 3 };

// Host messages that carry an acknowledgement
enum AckKind { ACK_DELAYED, ACK_DUPLICATE, ACK_RESEND_GAP, ACK_RESEND_IDLE, ACK_KINDS };

// HOST
class Host {
 public:
  Host(const Case& test_case, const Scenario& scenario);

  // Clock of the rx side, with drift and stops: the period of the cycle that starts at now.
  uint32_t rx_period_ps(uint64_t now);
  bool rx_clock_running(uint64_t now) const { return now >= rxc_stop_until_; }

  // Nibbles for one rx cycle: bit 4 is RX_CTL, bits 3:0 RXD.
  void rx_cycle(uint64_t now, uint8_t& rising, uint8_t& falling);
  void tx_cycle(uint64_t now, uint8_t rising, uint8_t falling);
  void reset_event(uint64_t now, int domain, bool in_reset);

  // Frame level, for a harness without RGMII.
  bool take_frame(uint64_t now, WireFrame& out);
  void frame_from_device(uint64_t now, const RgmiiReceiver::Received& frame);
  void step(uint64_t now);

  bool finished() const { return finished_; }
  void external_check(bool ok, const std::string& what);
  void note(const std::string& message);
  int report();

  uint64_t reads_compared() const { return reads_compared_; }
  bool load_done() const { return load_done_; }

 private:
  struct Outgoing {
    uint8_t type = TYPE_COMMAND;
    uint16_t aux = 0;
    Bytes body;
    int batch = -1;                 // script batch
    int batch_number = -1;          // counted from the link start
    uint16_t seq = 0;
    bool sent = false;
    bool ever_sent = false;
    uint64_t sent_time = 0;
    uint64_t taken_time = 0;        // answered command, when a status frame showed it taken
    uint64_t repeat_time = 0;
    int refused = 0;                // register writes the device will refuse
    std::string label;
    std::function<void(const Header&, const uint8_t*)> on_response;
  };

  // Result frames the device sent again in one pass, oldest first
  struct ResendRun {
    uint64_t start = 0;             // wire start of the first frame
    size_t first_bytes = 0;         // length of the first frame on the wire
    std::vector<uint16_t> frames;
    bool ended = false;
  };

  struct SeedExpect {
    int read = 0, seed = 0;
    std::vector<Record> records;
  };

  struct InFlight {
    int batch = -1;
    uint16_t seq = 0;
    bool taken = false;
    std::vector<SeedExpect> seeds;
    size_t next_seed = 0;           // seed being received
    std::vector<Record> partial;    // records of the seed being received
    int frames = 0;
    bool failed = false;
    int aborted = 0;
    int index_errors = 0;
    bool done() const { return next_seed == seeds.size() && frames > 0; }
  };

  // LINK
  void queue(Outgoing item);
  void queue_register_write(uint16_t address, uint32_t value, const std::string& label);
  void queue_register_read(uint16_t address, const std::string& label,
                           std::function<void(uint32_t)> check);
  void queue_batch(int batch);
  void queue_settings(const Settings& settings, bool force);
  void queue_load(bool complete);
  void send_ack(AckKind kind);
  void count_ack(AckKind kind, uint16_t seq);
  void handle_status(uint64_t now, const Header& header, const uint8_t* body, size_t size);
  void handle_result(uint64_t now, const Header& header, const uint8_t* body, size_t size);
  void handle_response(const Header& header, const uint8_t* body, size_t size);
  void consume_record(InFlight& flight, const Record& record);
  void finish_seed(InFlight& flight);
  std::string layout_error(const InFlight& flight, const std::vector<Record>& records) const;
  void restart_link(uint64_t now);
  void timers(uint64_t now);
  void resent_frame(uint16_t seq);
  void add_resend_check(const Action& action, bool lower_bound);

  // PROGRAM
  using Step = std::function<bool()>;
  void build_program();
  void add(const std::string& label, Step step);
  void add_action(const Action& action);
  void run_program(uint64_t now);
  bool results_done() const;

  void check(bool ok, const std::string& what);
  void fail(const std::string& what);
  bool fault(bool host_side, const std::string& kind, std::string& action);

  const Case& case_;
  Scenario scenario_;
  Mac host_mac_ = {0x02, 0x00, 0x00, 0x00, 0x00, 0x10};

  RgmiiSender sender_;
  RgmiiReceiver receiver_;
  uint64_t now_ = 0;

  // sequenced frames not yet known to be taken, oldest first
  std::deque<Outgoing> unconfirmed_;
  std::deque<std::pair<AckKind, Bytes>> unsequenced_;   // acknowledgements and their kind
  std::map<uint16_t, Outgoing> awaiting_response_;
  std::deque<uint16_t> repeats_;    // taken commands whose response is sent for again
  int repeats_sent_ = 0;
  uint16_t next_seq_ = 0;
  uint16_t device_expected_ = 0;
  uint16_t batch_limit_ = BATCH_SLOTS;
  int batches_numbered_ = 0;
  uint64_t last_advance_ = 0;
  Registers device_;
  bool settings_known_ = false;
  int refused_since_restart_ = 0;
  uint8_t link_number_ = 0;
  bool link_number_known_ = false;
  int stale_frames_ = 0;
  bool core_reset_requested_ = false;
  int restarts_ = 0;

  // results
  std::deque<InFlight> in_flight_;
  uint16_t result_expected_ = 0;
  std::deque<std::pair<uint64_t, uint16_t>> acks_due_;
  std::deque<std::pair<uint16_t, uint64_t>> arrivals_;   // result frames not yet acknowledged
  uint16_t ack_ready_ = 0;    // next result number, counting only frames whose delay is up
  uint16_t ack_sent_ = 0;     // highest number acknowledged on this link
  int acks_sent_[ACK_KINDS] = {};
  int acks_early_[ACK_KINDS] = {};
  int acks_lowered_ = 0;
  bool hold_acks_ = false;
  int ack_every_ = 0;         // acknowledge only every nth new result frame, 0 for each
  int frames_toward_ack_ = 0;
  uint64_t last_resend_request_ = 0;
  uint64_t last_result_time_ = 0;
  uint64_t last_due_time_ = 0;
  std::vector<int> batch_state_;          // 0 waiting, 1 matched, 2 failed
  uint64_t reads_compared_ = 0;
  uint64_t reads_since_restart_ = 0;
  uint64_t aborted_since_restart_ = 0;
  uint64_t aborted_total_ = 0;
  uint64_t index_errors_since_restart_ = 0;
  uint64_t index_errors_total_ = 0;
  uint64_t seeds_checked_ = 0;
  uint64_t located_exact_ = 0, located_mismatch_ = 0, positions_ = 0;
  int layout_errors_ = 0;
  uint64_t first_batch_time_ = 0;
  uint64_t last_batch_time_ = 0;
  int result_frames_ = 0;
  int duplicate_frames_ = 0;

  // replay timer, as the host sees its restarts: "frame", "resend", "ack" and "write"
  std::map<std::string, uint64_t> replay_marks_;
  std::vector<ResendRun> resend_runs_;
  int64_t resend_from_ = -1;            // mark of the resend check in progress
  uint64_t frame_start_ = 0;            // wire start of the frame being handled
  size_t frame_bytes_ = 0;
  int result_arrivals_ = 0;             // new and resent
  int quiet_arrivals_ = -1;
  int mismatches_printed_ = 0;

  // status
  uint64_t last_status_time_ = 0;
  uint64_t longest_status_gap_ = 0;
  uint32_t last_status_register_ = 0;
  uint32_t last_errors_register_ = 0;
  bool status_seen_ = false;
  bool mode_wait_seen_ = false;
  uint64_t lose_status_until_ = 0;
  int statuses_lost_ = 0;

  // faults
  std::map<std::string, int> host_counts_, device_counts_;
  int bad_fcs_since_restart_ = 0;
  int bad_frames_received_ = 0;
  int truncated_since_restart_ = 0;
  bool fcs_count_exact_ = true;
  bool gap_failed_ = false;
  int go_back_ = 0;
  uint64_t last_go_back_ = 0;

  // clocks and resets
  double rx_offset_ppm_ = 0;
  uint64_t rxc_stop_until_ = 0;
  int rxc_stops_ = 0;       // RXC stops made by the scenario
  int rxc_lost_reads_ = 0;  // STATUS reads answered with bit 5 (RXC lost) set
  uint64_t rx_cycles_ = 0;
  std::map<int, uint64_t> release_time_;
  std::map<int, int> reset_count_;
  bool send_on_rx_release_ = false;
  bool rx_in_reset_ = false;
  bool rx_release_frame_ = false;
  int cuts_allowed_ = 0;
  bool reset_since_status_ = false;
  double rx_fraction_ = 0;

  // link restart after a core reset
  bool restart_pending_ = false;
  bool restart_answered_ = false;
  bool load_done_ = false;
  uint32_t restart_status_ = 0;
  Settings restart_settings_;
  std::vector<Outgoing> restart_items_;

  // program
  std::deque<std::pair<std::string, Step>> program_;
  std::string current_step_;
  uint64_t step_start_ = 0;
  uint64_t wait_until_ = 0;
  int mdio_polls_ = 0;
  bool mdio_done_ = false;
  bool finished_ = false;
  bool trace_ = false;
  int passed_ = 0;
  std::vector<std::string> failures_;
};

}  // namespace tb
