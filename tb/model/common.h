#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

using Bytes = std::vector<uint8_t>;

// SIMULATION TIME AND REPORTING
extern uint64_t now_ps;

inline double now_us() { return now_ps * 1e-6; }

void check_fail(const char *format, ...) __attribute__((format(printf, 1, 2)));
void log_line(const char *format, ...) __attribute__((format(printf, 1, 2)));
int failure_count();
extern std::vector<std::string> failure_messages;

#define CHECK(condition, ...) \
  do { \
    if (!(condition)) check_fail(__VA_ARGS__); \
  } while (0)

// RANDOM NUMBERS
class Random {
 public:
  explicit Random(uint64_t seed = 1) : state_(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}
  uint64_t next() {
    uint64_t z = (state_ += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
  }
  uint32_t below(uint32_t n) { return n ? uint32_t(next() % n) : 0; }
  bool chance(double p) { return p > 0.0 && (next() >> 11) * (1.0 / 9007199254740992.0) < p; }

 private:
  uint64_t state_;
};

// Byte i of the stream named by key, the same on every call
inline uint8_t stream_byte(uint64_t key, uint64_t i) {
  uint64_t z = key * 0xD6E8FEB86659FD93ull + (i >> 3) * 0x9E3779B97F4A7C15ull;
  z = (z ^ (z >> 32)) * 0xD6E8FEB86659FD93ull;
  z = (z ^ (z >> 32)) * 0xD6E8FEB86659FD93ull;
  z ^= z >> 32;
  return uint8_t(z >> ((i & 7) * 8));
}

// CODES
uint32_t crc32_words(const std::vector<uint64_t> &words);   // host link frame CRC
uint8_t crc8_link(uint64_t word);                            // link word check over [47:8]
uint32_t crc32_ethernet(const uint8_t *data, size_t length);  // FCS, before complement
uint16_t ones_sum(const uint8_t *data, size_t length, uint32_t start = 0);

// FIELD PACKING, most significant byte first
inline void put8(Bytes &b, uint32_t v) { b.push_back(uint8_t(v)); }
inline void put16(Bytes &b, uint32_t v) { b.push_back(uint8_t(v >> 8)); b.push_back(uint8_t(v)); }
inline void put32(Bytes &b, uint32_t v) { put16(b, v >> 16); put16(b, v); }
inline void put48(Bytes &b, uint64_t v) { put16(b, uint32_t(v >> 32)); put32(b, uint32_t(v)); }
inline uint32_t get16(const uint8_t *p) { return (uint32_t(p[0]) << 8) | p[1]; }
inline uint32_t get32(const uint8_t *p) { return (get16(p) << 16) | get16(p + 2); }
inline uint64_t get48(const uint8_t *p) { return (uint64_t(get16(p)) << 32) | get32(p + 2); }

// Sequence comparison modulo 2^32
inline bool seq_lt(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }
inline bool seq_le(uint32_t a, uint32_t b) { return int32_t(a - b) <= 0; }
