#include "refmodel.h"

#include <algorithm>

namespace refmodel {

namespace {

void put16(Bytes& frame, size_t at, uint16_t value) {
  frame[at] = static_cast<uint8_t>(value >> 8);
  frame[at + 1] = static_cast<uint8_t>(value);
}

void put32(Bytes& frame, size_t at, uint32_t value) {
  put16(frame, at, static_cast<uint16_t>(value >> 16));
  put16(frame, at + 2, static_cast<uint16_t>(value));
}

}  // namespace

// CHECKSUMS
uint16_t ones_complement_sum(const uint8_t* data, size_t length, uint32_t start) {
  uint32_t sum = start;
  for (size_t i = 0; i + 1 < length; i += 2) sum += (uint32_t(data[i]) << 8) | data[i + 1];
  if (length % 2 != 0) sum += uint32_t(data[length - 1]) << 8;
  while (sum > 0xFFFF) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<uint16_t>(sum);
}

uint16_t ipv4_header_checksum(const uint8_t* header) {
  uint8_t copy[20];
  std::copy(header, header + 20, copy);
  copy[10] = copy[11] = 0;
  return static_cast<uint16_t>(~ones_complement_sum(copy, 20));
}

uint16_t tcp_checksum(uint32_t source_ip, uint32_t destination_ip, const uint8_t* segment,
                      size_t length) {
  uint8_t pseudo[12] = {
      uint8_t(source_ip >> 24),      uint8_t(source_ip >> 16),      uint8_t(source_ip >> 8),
      uint8_t(source_ip),            uint8_t(destination_ip >> 24), uint8_t(destination_ip >> 16),
      uint8_t(destination_ip >> 8),  uint8_t(destination_ip),       0,
      6,                             uint8_t(length >> 8),          uint8_t(length)};
  uint32_t sum = ones_complement_sum(pseudo, sizeof pseudo);

  // The checksum field counts as zero
  sum += ones_complement_sum(segment, 16);
  if (length > 18) sum += ones_complement_sum(segment + 18, length - 18);
  while (sum > 0xFFFF) sum = (sum & 0xFFFF) + (sum >> 16);
  return static_cast<uint16_t>(~sum);
}

// FRAME LAYOUT
Bytes build_frame(const Mac& station_mac, const ConnectionInfo& info, const SegmentFields& fields,
                  const uint8_t* payload, size_t length) {
  Bytes frame(kHeaderBytes + length, 0);

  std::copy(info.remote_mac.begin(), info.remote_mac.end(), frame.begin());
  std::copy(station_mac.begin(), station_mac.end(), frame.begin() + 6);
  put16(frame, 12, 0x0800);

  frame[14] = 0x45;
  frame[15] = 0x00;
  put16(frame, 16, static_cast<uint16_t>(40 + length));
  put16(frame, 18, fields.identification);
  put16(frame, 20, 0x4000);
  frame[22] = 64;
  frame[23] = 6;
  put32(frame, 26, info.local_ip);
  put32(frame, 30, info.remote_ip);
  put16(frame, 24, ipv4_header_checksum(&frame[14]));

  put16(frame, 34, info.local_port);
  put16(frame, 36, info.remote_port);
  put32(frame, 38, fields.seq);
  put32(frame, 42, fields.ack);
  frame[46] = 0x50;
  frame[47] = fields.psh ? 0x18 : 0x10;
  put16(frame, 48, fields.window);
  std::copy(payload, payload + length, frame.begin() + kHeaderBytes);
  put16(frame, 50, tcp_checksum(info.local_ip, info.remote_ip, &frame[34], 20 + length));
  return frame;
}

// BUILDERS
Segmenter::Segmenter() { core_reset(); }

void Segmenter::core_reset() { identification_.fill(0); }

Bytes Segmenter::new_segment(const ConnectionInfo& info, uint32_t seq, uint32_t ack,
                             uint16_t window, bool psh, const uint8_t* payload, size_t length) {
  SegmentFields fields{seq, ack, window, psh, identification_[info.port]++};
  return build_frame(station_mac_[info.port], info, fields, payload, length);
}

Bytes Segmenter::retransmission(SendBuffer& buffer, uint32_t conn, const ConnectionInfo& info,
                                uint32_t seq, uint32_t length, uint32_t ack, uint16_t window,
                                bool psh, AllocStatus* status) {
  AllocResult read = buffer.read(conn, seq, length);
  if (status) *status = read.status;
  if (read.status != AllocStatus::Ok) return Bytes();

  Bytes payload = buffer.fetch(read.extents);
  buffer.read_done(read.slot);
  return new_segment(info, seq, ack, window, psh, payload.data(), payload.size());
}

// SEND LIMIT AND SEGMENT SIZE
uint32_t send_limit(uint32_t snd_una, uint32_t snd_wnd, uint32_t cwnd, uint32_t snd_seq,
                    uint32_t quota, uint32_t page_bytes) {
  uint32_t window_end = snd_una + std::min(snd_wnd, cwnd);
  uint32_t head_base = snd_una - ((snd_una - snd_seq) % page_bytes);
  uint32_t quota_end = head_base + quota * page_bytes;
  return seq_lt(window_end, quota_end) ? window_end : quota_end;
}

bool host_may_send(uint32_t seq, uint32_t length, uint32_t mss, bool last, uint32_t limit) {
  if (length == 0 || length > mss) return false;
  if (length < mss && !last) return false;
  return seq_le(seq + length, limit);
}

bool tx_new_allowed(uint32_t seq, uint32_t length, uint32_t mss, bool last, uint32_t snd_una,
                    uint32_t snd_nxt, uint32_t window_end) {
  if (seq != snd_nxt || !seq_le(seq + length, window_end)) return false;
  return length == mss || (last && snd_nxt == snd_una);
}

}  // namespace refmodel
