#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "ethernet.hpp"

namespace tb {

// FRAME TYPES
enum FrameType : uint8_t {
  TYPE_COMMAND = 1,
  TYPE_BATCH = 2,
  TYPE_RESULT = 3,
  TYPE_HOST_ACK = 4,
  TYPE_STATUS = 5,
  TYPE_RESPONSE = 6,
};

enum Operation : uint16_t {
  OP_REGISTER_WRITE = 1,
  OP_REGISTER_READ = 2,
  OP_SRAM_WRITE = 3,
  OP_PREFIX_WRITE = 4,
  OP_FLASH_TRANSFER = 5,
};

// REGISTERS
enum Register : uint16_t {
  REG_ID = 0x000,
  REG_CONTROL = 0x004,
  REG_STATUS = 0x008,
  REG_SEED_LENGTH = 0x00C,
  REG_STRIDE = 0x010,
  REG_RECORD_BUDGET = 0x014,
  REG_SOFT_RESET = 0x018,
  REG_LOAD_COMPLETE = 0x01C,
  REG_REPLAY_TIMEOUT = 0x020,
  REG_PHY_MDIO = 0x024,
  REG_C2 = 0x040,
  REG_C1 = 0x080,
  REG_PREFIX_ADDR = 0x100,
  REG_PREFIX_LO = 0x104,
  REG_PREFIX_HI = 0x108,
  REG_SRAM_ADDR = 0x110,
  REG_SRAM_DATA_HI = 0x114,
  REG_SRAM_DATA_LO = 0x118,
  REG_READS_DONE = 0x200,
  REG_SEEDS_DONE = 0x204,
  REG_SEEDS_ABORTED = 0x208,
  REG_ERRORS = 0x20C,
  REG_RESENT = 0x210,
  REG_STRAY_WORDS = 0x214,
  REG_INDEX_ERRORS = 0x218,
};

constexpr uint32_t CONTROL_SEARCH = 1;
constexpr uint32_t CONTROL_MISMATCH = 2;
constexpr uint32_t CONTROL_LOCATE = 4;

constexpr uint32_t DEVICE_ID = 0x5EED0107;      // update image, bit 8 locate built in
constexpr uint32_t IMAGE_REVISION = 7;          // bits 7:0, raised with each update image
constexpr uint32_t STATUS_AT_RESET = 0x00000006;
constexpr int RECORDS_PER_FRAME = 160;
constexpr int BATCH_SLOTS = 8;
constexpr int HEADER_BYTES = 8;
constexpr uint32_t SAMPLE_BASE = 0x194000;     // sample region in every bank

struct Header {
  uint8_t type = 0;
  uint8_t flags = 0;
  uint16_t length = 0;
  uint16_t seq = 0;
  uint16_t aux = 0;
};

inline void put16(Bytes& out, uint32_t value) {
  out.push_back(value & 0xFF);
  out.push_back((value >> 8) & 0xFF);
}

inline void put24(Bytes& out, uint32_t value) {
  put16(out, value);
  out.push_back((value >> 16) & 0xFF);
}

inline void put32(Bytes& out, uint32_t value) {
  put16(out, value);
  put16(out, value >> 16);
}

inline uint32_t get16(const uint8_t* p) { return p[0] | p[1] << 8; }
inline uint32_t get32(const uint8_t* p) { return get16(p) | get16(p + 2) << 16; }

// Payload with its header; length covers the header and the body.
inline Bytes payload(uint8_t type, uint8_t flags, uint16_t seq, uint16_t aux, const Bytes& body) {
  Bytes out;
  out.push_back(type);
  out.push_back(flags);
  put16(out, HEADER_BYTES + body.size());
  put16(out, seq);
  put16(out, aux);
  out.insert(out.end(), body.begin(), body.end());
  return out;
}

// RECORDS
struct Record {
  uint8_t high = 0;   // bits 71:64
  uint64_t low = 0;   // bits 63:0

  bool operator==(const Record& other) const { return high == other.high && low == other.low; }
  bool operator!=(const Record& other) const { return !(*this == other); }

  uint32_t lo() const { return low & 0xFFFFFF; }
  uint32_t hi() const { return (low >> 24) & 0xFFFFFF; }
  int seed() const { return (low >> 48) & 0xFF; }
  int read() const { return (low >> 56) & 0xFF; }
  int status() const { return high & 7; }
  int following() const { return (high >> 3) & 7; }
  int located() const { return high >> 6; }     // header bits 71:70

  std::string hex() const {
    char text[24];
    std::snprintf(text, sizeof text, "%02x%016llx", high, static_cast<unsigned long long>(low));
    return text;
  }
};

constexpr int STATUS_EXACT = 0;
constexpr int STATUS_MISMATCH = 1;
constexpr int STATUS_NONE = 2;
constexpr int STATUS_AMBIGUOUS = 3;
constexpr int STATUS_ABORTED = 4;
constexpr int STATUS_INDEX_ERROR = 5;

constexpr int LOCATED_NONE = 0;
constexpr int LOCATED_EXACT = 1;
constexpr int LOCATED_MISMATCH = 2;
constexpr int LOCATE_MAX_POSITIONS = 8;
constexpr int LOCATE_MIN_BUDGET = 5;

}  // namespace tb
