#pragma once

#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "../../model/index.hpp"
#include "ethernet.hpp"
#include "frames.hpp"

namespace tb {

// Device behaviour at its Ethernet port, written from the interface document and searching with
// the C++ model over whatever the host loaded. It lets the host model run without the RTL.
class LinkDevice {
 public:
  // Deliberate faults, to show that the host's checks catch them.
  enum Plant {
    PLANT_NONE, PLANT_RECORD, PLANT_ORDER, PLANT_FRAME_CUT, PLANT_LATCH, PLANT_ABORT, PLANT_WAIT_BIT,
    PLANT_REFUSED_COUNT, PLANT_INDEX_ERRORS, PLANT_LAYOUT, PLANT_GOLDEN, PLANT_TIMER_STOPPED,
    PLANT_TIMEOUT_FIRST, PLANT_TIMER_KEPT
  };

  LinkDevice(uint32_t rows, Plant plant);

  // Preload of the SRAM banks, as the testbench does with the SRAM models.
  void preload(int bank, uint32_t address, const std::vector<uint64_t>& words);

  void cycle(uint64_t now, uint8_t rx_rising, uint8_t rx_falling, uint8_t& tx_rising, uint8_t& tx_falling);

  // reset domains: 0 rx, 1 tx, 2 core, 3 + bank; the callback reports start and end
  struct ResetNote {
    int domain;
    bool in_reset;
  };
  std::vector<ResetNote> take_reset_notes();

  // RXC as the host drives it. A stop after RXC has run sets STATUS bit 5 until a STATUS read.
  void rx_clock(bool running);

 private:
  struct Batch {
    uint16_t seq;
    Bytes body;
    int reads;
    int length, stride, budget;
    bool mismatch, locate;
  };
  struct ResultFrame {
    uint16_t seq;
    Bytes payload;
    uint64_t first_sent = 0;
    bool sent = false;
  };

  void receive(const RgmiiReceiver::Received& frame);
  void take_sequenced(const uint8_t* payload, uint8_t type, uint16_t seq, uint16_t aux, const uint8_t* body,
                      size_t size);
  bool command(uint16_t seq, uint16_t aux, const uint8_t* body, size_t size);
  bool register_write(uint16_t address, uint32_t value);
  uint32_t register_read(uint16_t address);
  void process_batch(const Batch& taken);
  void send_status();
  void send(const Bytes& payload);
  void core_reset();
  void restart_timer();
  void engine(uint64_t now);
  bool drained() const { return buffered_.empty() && !busy_; }

  Plant plant_;
  uint32_t rows_;
  uint64_t now_ = 0;
  RgmiiReceiver receiver_;
  RgmiiSender sender_;
  Mac host_ = BROADCAST_MAC;

  // registers
  uint32_t control_ = 2, length_ = 20, stride_ = 10, budget_ = 4, replay_timeout_ = 500000;
  bool incomplete_ = true;
  uint32_t c2_[16] = {}, c1_[4] = {};
  uint32_t prefix_addr_ = 0, prefix_lo_ = 0, sram_addr_ = 0, sram_hi_ = 0;
  uint32_t reads_done_ = 0, seeds_done_ = 0, seeds_aborted_ = 0, resent_ = 0, index_errors_ = 0;
  uint32_t fcs_errors_ = 0, dropped_ = 0, malformed_ = 0, refused_ = 0;
  bool refused_since_read_ = false;
  bool rx_ran_ = false, rx_lost_ = false;
  uint32_t mdio_ = 0;

  // index
  std::map<uint32_t, uint64_t> banks_[4];
  std::vector<uint32_t> prefix_lo_table_, prefix_hi_table_;

  // link
  uint16_t expected_ = 0;
  uint16_t batch_limit_ = BATCH_SLOTS;
  bool link_start_ = true;
  uint8_t link_number_ = 0;
  bool command_waiting_ = false;
  uint16_t waiting_seq_ = 0;
  bool last_valid_ = false;          // last command taken, and the response kept for a repeat
  uint16_t last_seq_ = 0, last_op_ = 0;
  Bytes kept_response_;
  uint32_t waiting_control_ = 0;
  bool core_reset_after_ = false;
  uint64_t last_status_ = 0;
  std::deque<Bytes> control_frames_;

  // engine and replay ring
  std::deque<Batch> buffered_;
  bool busy_ = false;
  uint64_t busy_until_ = 0;
  Batch current_;
  uint16_t result_next_ = 0;
  std::deque<ResultFrame> ring_;
  size_t ring_bytes_ = 0;
  size_t resend_index_ = SIZE_MAX;
  bool timer_running_ = false;
  uint64_t timer_end_ = 0;
  bool timeout_pending_ = false;     // a time-out resend, which lets a new frame go first
  int abort_pending_ = 0;
  int batches_done_ = 0;

  // resets
  uint64_t rx_reset_until_ = 0;
  bool cut_pending_ = false;
  std::vector<ResetNote> notes_;
};

}  // namespace tb
