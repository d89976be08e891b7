#include "common.h"

#include <cstdarg>

uint64_t now_ps = 0;

static int failures = 0;
std::vector<std::string> failure_messages;

void check_fail(const char *format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  failures++;
  if (failure_messages.size() < 100) failure_messages.push_back(text);
  if (failures <= 20) printf("ERROR %.3f us: %s\n", now_us(), text);
  fflush(stdout);
}

void log_line(const char *format, ...) {
  char text[1024];
  va_list args;
  va_start(args, format);
  vsnprintf(text, sizeof text, format, args);
  va_end(args);
  printf("%10.3f us  %s\n", now_us(), text);
}

int failure_count() { return failures; }

// CODES
uint32_t crc32_words(const std::vector<uint64_t> &words) {
  uint32_t crc = 0xFFFFFFFFu;
  for (uint64_t word : words)
    for (int bit = 47; bit >= 0; bit--) {
      uint32_t feedback = ((crc >> 31) ^ uint32_t(word >> bit)) & 1;
      crc <<= 1;
      if (feedback) crc ^= 0x04C11DB7u;
    }
  return ~crc;
}

uint8_t crc8_link(uint64_t word) {
  uint8_t crc = 0;
  for (int bit = 47; bit >= 8; bit--) {
    uint8_t feedback = ((crc >> 7) ^ uint8_t(word >> bit)) & 1;
    crc = uint8_t(crc << 1);
    if (feedback) crc ^= 0x07;
  }
  return crc;
}

uint32_t crc32_ethernet(const uint8_t *data, size_t length) {
  static uint32_t table[256];
  static bool ready = false;
  if (!ready) {
    for (uint32_t i = 0; i < 256; i++) {
      uint32_t c = i;
      for (int k = 0; k < 8; k++) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      table[i] = c;
    }
    ready = true;
  }
  uint32_t crc = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; i++) crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
  return crc;
}

uint16_t ones_sum(const uint8_t *data, size_t length, uint32_t start) {
  uint32_t sum = start;
  for (size_t i = 0; i + 1 < length; i += 2) sum += (uint32_t(data[i]) << 8) | data[i + 1];
  if (length & 1) sum += uint32_t(data[length - 1]) << 8;
  while (sum >> 16) sum = (sum & 0xFFFF) + (sum >> 16);
  return uint16_t(sum);
}
