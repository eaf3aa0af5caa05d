#include <cstdio>
#include <cstdlib>
#include <memory>
#include <stdexcept>
#include <string>

#include "host.hpp"
#include "verilated.h"
#include "verilated_cov.h"

using namespace tb;

namespace {

std::unique_ptr<Case> test_case;
std::unique_ptr<Scenario> scenario;
std::unique_ptr<Host> host;

}  // namespace

extern "C" {

int host_start(const char* case_dir, const char* script, const char* scenario_path) {
  try {
    test_case.reset(new Case);
    test_case->load(case_dir, script);
    scenario.reset(new Scenario);
    scenario->load(scenario_path);
    host.reset(new Host(*test_case, *scenario));
    std::printf("seedacc_tb: scenario %s, %zu batches, load by %s\n", scenario->name.c_str(),
                test_case->batches.size(), scenario->load_by_commands ? "commands" : "preload");
    return 0;
  } catch (const std::exception& error) {
    std::printf("seedacc_tb: %s\n", error.what());
    return 1;
  }
}

// The drivers start in the same time step as host_start, possibly before it.
int host_rx_cycle(long long now, char* rising, char* falling) {
  uint64_t time = static_cast<uint64_t>(now);
  if (!host) {
    *rising = *falling = 0;
    return 8000;
  }
  if (!host->rx_clock_running(time)) {
    host->step(time);
    *rising = *falling = 0;
    return 0;
  }
  uint8_t r = 0, f = 0;
  host->rx_cycle(time, r, f);
  *rising = static_cast<char>(r);
  *falling = static_cast<char>(f);
  return static_cast<int>(host->rx_period_ps(time));
}

void host_tx_cycle(long long now, char rising, char falling) {
  if (!host) return;
  host->tx_cycle(static_cast<uint64_t>(now), static_cast<uint8_t>(rising), static_cast<uint8_t>(falling));
}

void host_reset(long long now, int domain, int in_reset) {
  if (!host) return;
  host->reset_event(static_cast<uint64_t>(now), domain, in_reset != 0);
}

void host_note(long long now, const char* message) {
  (void)now;
  if (host) host->note(message);
}

void host_check(int ok, const char* what) { host->external_check(ok != 0, what); }

int host_finished() { return host && host->finished() ? 1 : 0; }

// The run ends here rather than at $finish, so that the result line is the last one printed. The
// coverage data is written first, since Verilator's own main never gets to it.
int host_report() {
  int errors = Verilated::threadContextp()->errorCount();
  host->external_check(errors == 0, std::to_string(errors) + " $error reports from the design or the models");
  int failures = host->report();
#if VM_COVERAGE
  Verilated::threadContextp()->coveragep()->write();
#endif
  std::fflush(nullptr);
  std::_Exit(failures == 0 ? 0 : 1);
}

int host_load_done() { return host && host->load_done() ? 1 : 0; }

int host_bank_words(int bank) { return test_case ? static_cast<int>(test_case->row_words[bank & 3].size()) : 0; }

long long host_bank_word(int bank, int address) {
  return static_cast<long long>(test_case->row_words[bank & 3][static_cast<size_t>(address)]);
}

int host_bank_samples(int bank) { return test_case ? static_cast<int>(test_case->sample_words[bank & 3].size()) : 0; }

long long host_bank_sample(int bank, int index) {
  return static_cast<long long>(test_case->sample_words[bank & 3][static_cast<size_t>(index)]);
}
}
