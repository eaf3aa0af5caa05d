#include <cstdio>
#include <cstring>
#include <stdexcept>
#include <string>

#include "host.hpp"
#include "link_device.hpp"

using namespace tb;

int main(int argc, char** argv) {
  if (argc < 4) {
    std::fprintf(stderr, "usage: host_selftest CASE_DIR SCRIPT SCENARIO [record|order|frame_cut|latch|abort|wait_bit|\n"
                 "       refused_count|index_errors|layout|golden|timer_stopped|timeout_first|ack_2ms|early_resend]\n");
    return 2;
  }
  try {
    Case test_case;
    test_case.load(argv[1], argv[2]);
    Scenario scenario;
    scenario.load(argv[3]);

    // Host options: the rate runs' 2 ms acknowledgements, alone or with resends that cover every
    // frame held, which the acknowledgement counts must catch.
    LinkDevice::Plant plant = LinkDevice::PLANT_NONE;
    if (argc > 4) {
      std::string name = argv[4];
      bool host_option = name == "ack_2ms" || name == "early_resend";
      if (host_option) {
        scenario.ack_delay_us = 2000;
        scenario.replay_timeout = 500000;
        scenario.limit_ms += 20;
        scenario.resend_acknowledges_all = name == "early_resend";
      } else if (name == "record") plant = LinkDevice::PLANT_RECORD;
      else if (name == "order") plant = LinkDevice::PLANT_ORDER;
      else if (name == "frame_cut") plant = LinkDevice::PLANT_FRAME_CUT;
      else if (name == "latch") plant = LinkDevice::PLANT_LATCH;
      else if (name == "abort") plant = LinkDevice::PLANT_ABORT;
      else if (name == "wait_bit") plant = LinkDevice::PLANT_WAIT_BIT;
      else if (name == "refused_count") plant = LinkDevice::PLANT_REFUSED_COUNT;
      else if (name == "index_errors") plant = LinkDevice::PLANT_INDEX_ERRORS;
      else if (name == "layout") plant = LinkDevice::PLANT_LAYOUT;
      else if (name == "golden") plant = LinkDevice::PLANT_GOLDEN;
      else if (name == "timer_stopped") plant = LinkDevice::PLANT_TIMER_STOPPED;
      else if (name == "timeout_first") plant = LinkDevice::PLANT_TIMEOUT_FIRST;
      else if (name == "timer_kept") plant = LinkDevice::PLANT_TIMER_KEPT;
      else throw std::runtime_error("unknown planted fault " + name);
      std::printf("%s: %s\n", host_option ? "host option" : "planted device fault", name.c_str());
    }

    Host host(test_case, scenario);
    LinkDevice device(test_case.rows, plant);
    if (!scenario.load_by_commands)
      for (int bank = 0; bank < 4; ++bank) {
        device.preload(bank, 0, test_case.row_words[bank]);
        device.preload(bank, SAMPLE_BASE, test_case.sample_words[bank]);
      }

    uint64_t now = 0;
    uint8_t tx_rising = 0, tx_falling = 0;
    while (!host.finished()) {
      now += 8000;
      uint8_t rising = 0, falling = 0;
      bool rx_running = host.rx_clock_running(now);
      if (rx_running) host.rx_cycle(now, rising, falling);
      else host.step(now);
      device.rx_clock(rx_running);
      device.cycle(now, rising, falling, tx_rising, tx_falling);
      // A tx reset cuts the frame on the wire in the cycle it is written, so the host must hear
      // of the reset before it sees the cut frame end.
      for (const LinkDevice::ResetNote& note : device.take_reset_notes())
        host.reset_event(now, note.domain, note.in_reset);
      host.tx_cycle(now, tx_rising, tx_falling);
    }
    return host.report() == 0 ? 0 : 1;
  } catch (const std::exception& error) {
    std::printf("host_selftest: %s\n0 passed, 1 failed\n", error.what());
    return 1;
  }
}
