#include "refmodel.h"
#include "runner.h"

using namespace refmodel;

namespace {

const Mac kStation = {0x02, 0x00, 0x00, 0x00, 0x00, 0x01};

ConnectionInfo hand_connection() {
  ConnectionInfo info;
  info.port = 0;
  info.remote_mac = {0x02, 0x00, 0x00, 0x00, 0x00, 0x02};
  info.local_ip = 0x0A000001;
  info.remote_ip = 0x0A000002;
  info.local_port = 5000;
  info.remote_port = 80;
  info.mss = 1460;
  info.quota = 8;
  return info;
}

Bytes pattern(size_t length) {
  Bytes bytes(length);
  for (size_t i = 0; i < length; ++i) bytes[i] = static_cast<uint8_t>(i * 7 + 3);
  return bytes;
}

}  // namespace

// KNOWN-GOOD FRAMES
// 10.0.0.1:5000 to 10.0.0.2:80, seq 0x01020304, ack 0x0a0b0c0d, window 0x2000,
// ACK and PSH, identification 0, payload "hello". IPv4 checksum 0x26c9, TCP 0x09fd.
TEST(checksums_of_hand_built_frame) {
  const Bytes hand = {
      0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x08, 0x00, 0x45,
      0x00, 0x00, 0x2d, 0x00, 0x00, 0x40, 0x00, 0x40, 0x06, 0x26, 0xc9, 0x0a, 0x00, 0x00, 0x01,
      0x0a, 0x00, 0x00, 0x02, 0x13, 0x88, 0x00, 0x50, 0x01, 0x02, 0x03, 0x04, 0x0a, 0x0b, 0x0c,
      0x0d, 0x50, 0x18, 0x20, 0x00, 0x09, 0xfd, 0x00, 0x00, 0x68, 0x65, 0x6c, 0x6c, 0x6f};
  const uint8_t hello[] = {'h', 'e', 'l', 'l', 'o'};
  SegmentFields fields{0x01020304, 0x0A0B0C0D, 0x2000, true, 0};
  Bytes built = build_frame(kStation, hand_connection(), fields, hello, sizeof hello);
  EXPECT(built == hand);
  EXPECT(ipv4_header_checksum(&hand[14]) == 0x26c9);
  EXPECT(tcp_checksum(0x0A000001, 0x0A000002, &hand[34], 25) == 0x09fd);
}

// Pure ACK, identification 0x1234, seq 0xfffffff0, ack 0x10, window 0xffff.
// IPv4 checksum 0x149a, TCP 0x87f9.
TEST(checksums_of_hand_built_pure_ack) {
  const Bytes hand = {
      0x02, 0x00, 0x00, 0x00, 0x00, 0x02, 0x02, 0x00, 0x00, 0x00, 0x00, 0x01, 0x08, 0x00,
      0x45, 0x00, 0x00, 0x28, 0x12, 0x34, 0x40, 0x00, 0x40, 0x06, 0x14, 0x9a, 0x0a, 0x00,
      0x00, 0x01, 0x0a, 0x00, 0x00, 0x02, 0x13, 0x88, 0x00, 0x50, 0xff, 0xff, 0xff, 0xf0,
      0x00, 0x00, 0x00, 0x10, 0x50, 0x10, 0xff, 0xff, 0x87, 0xf9, 0x00, 0x00};
  SegmentFields fields{0xFFFFFFF0u, 0x10, 0xFFFF, false, 0x1234};
  EXPECT(build_frame(kStation, hand_connection(), fields, nullptr, 0) == hand);
}

// Header from the usual worked example of the IPv4 checksum
TEST(ipv4_checksum_worked_example) {
  const uint8_t header[20] = {0x45, 0x00, 0x00, 0x73, 0x00, 0x00, 0x40, 0x00, 0x40, 0x11,
                              0xb8, 0x61, 0xc0, 0xa8, 0x00, 0x01, 0xc0, 0xa8, 0x00, 0xc7};
  EXPECT(ipv4_header_checksum(header) == 0xb861);
}

// SEGMENTER
TEST(identification_per_port_and_reset) {
  Segmenter segmenter;
  segmenter.set_station_mac(0, kStation);
  ConnectionInfo zero = hand_connection();
  ConnectionInfo two = hand_connection();
  two.port = 2;

  Bytes first = segmenter.new_segment(zero, 0, 0, 100, false, nullptr, 0);
  Bytes second = segmenter.new_segment(zero, 0, 0, 100, false, nullptr, 0);
  Bytes other = segmenter.new_segment(two, 0, 0, 100, false, nullptr, 0);
  EXPECT(first[18] == 0 && first[19] == 0);
  EXPECT(second[18] == 0 && second[19] == 1);
  EXPECT(other[18] == 0 && other[19] == 0);

  segmenter.core_reset();
  EXPECT(segmenter.next_identification(0) == 0);
}

TEST(identification_wraps) {
  Segmenter segmenter;
  ConnectionInfo info = hand_connection();
  for (int i = 0; i < 65535; ++i) segmenter.new_segment(info, 0, 0, 0, false, nullptr, 0);
  EXPECT(segmenter.next_identification(0) == 65535);
  segmenter.new_segment(info, 0, 0, 0, false, nullptr, 0);
  EXPECT(segmenter.next_identification(0) == 0);
}

void retransmission_matches(Variant variant, uint32_t snd_seq, uint32_t offset) {
  SendBuffer buffer(variant);
  ConnectionInfo info = hand_connection();
  info.snd_seq = snd_seq;
  EXPECT(buffer.install(21, snd_seq, 8));
  Bytes stream = pattern(4 * page_bytes(variant));
  for (uint32_t done = 0; done < stream.size(); done += 1460) {
    uint32_t part = std::min<uint32_t>(1460, static_cast<uint32_t>(stream.size()) - done);
    buffer.append(21, snd_seq + done, stream.data() + done, part);
  }

  Segmenter fresh;
  Segmenter rebuilt;
  fresh.set_station_mac(0, kStation);
  rebuilt.set_station_mac(0, kStation);
  uint32_t seq = snd_seq + offset;
  Bytes expected = fresh.new_segment(info, seq, 99, 512, true, stream.data() + offset, 1460);
  AllocStatus status;
  Bytes frame = rebuilt.retransmission(buffer, 21, info, seq, 1460, 99, 512, true, &status);
  EXPECT(status == AllocStatus::Ok);
  EXPECT(frame == expected);
  EXPECT(buffer.counters().held == 0);
}

TEST(retransmission_across_page_edge_variant_a) { retransmission_matches(Variant::A, 0, 4096 - 700); }

TEST(retransmission_across_two_edges_variant_b) { retransmission_matches(Variant::B, 0, 1000); }

TEST(retransmission_across_sequence_wrap) {
  retransmission_matches(Variant::B, 0xFFFFFC00u, 1000);
}

TEST(retransmission_refused_below_head) {
  SendBuffer buffer(Variant::A);
  Segmenter segmenter;
  ConnectionInfo info = hand_connection();
  EXPECT(buffer.install(1, 0, 4));
  Bytes stream = pattern(3000);
  buffer.append(1, 0, stream.data(), 1460);
  buffer.append(1, 1460, stream.data() + 1460, 1460);
  buffer.release(1, 1460);
  AllocStatus status;
  EXPECT(segmenter.retransmission(buffer, 1, info, 0, 1460, 0, 0, false, &status).empty());
  EXPECT(status == AllocStatus::BelowHead);
  EXPECT(segmenter.next_identification(0) == 0);
}

// SEND LIMIT
TEST(send_limit_window_bound) {
  EXPECT(send_limit(1000, 5000, 8000, 0, 100, 4096) == 6000);
  EXPECT(send_limit(1000, 5000, 3000, 0, 100, 4096) == 4000);
}

TEST(send_limit_quota_counts_partial_head) {
  // Head page base 4096, two pages of quota end at 12288
  EXPECT(send_limit(5000, 65535, 65535, 0, 2, 4096) == 12288);
  EXPECT(send_limit(5000, 65535, 65535, 100, 2, 4096) == 4196 + 8192);
  EXPECT(send_limit(5000, 65535, 65535, 0, 2, 1024) == 4096 + 2048);
}

TEST(send_limit_wraps) {
  uint32_t snd_seq = 0xFFFFF000u;
  uint32_t snd_una = 0xFFFFFF00u;
  EXPECT(send_limit(snd_una, 0x1000, 0x10000, snd_seq, 4, 4096) == 0x00000F00u);
  EXPECT(send_limit(snd_una, 0x100000, 0x100000, snd_seq, 2, 4096) == 0x00001000u);
}

TEST(host_sends_whole_mss_or_last) {
  EXPECT(host_may_send(0, 1460, 1460, false, 1460));
  EXPECT(!host_may_send(0, 1460, 1460, false, 1459));
  EXPECT(!host_may_send(0, 1000, 1460, false, 5000));
  EXPECT(host_may_send(0, 1000, 1460, true, 1000));
  EXPECT(!host_may_send(0, 1461, 1460, true, 5000));
  EXPECT(host_may_send(0xFFFFFFFFu, 1460, 1460, false, 1459));
}

// SENDER SILLY-WINDOW AVOIDANCE
TEST(short_segment_waits_while_data_in_flight) {
  EXPECT(tx_new_allowed(2920, 1460, 1460, false, 0, 2920, 4380));
  EXPECT(!tx_new_allowed(2920, 1460, 1460, false, 0, 2920, 4379));
  EXPECT(!tx_new_allowed(2920, 500, 1460, false, 0, 2920, 10000));
  EXPECT(!tx_new_allowed(2920, 500, 1460, true, 0, 2920, 10000));
  EXPECT(tx_new_allowed(2920, 500, 1460, true, 2920, 2920, 10000));
  EXPECT(!tx_new_allowed(1460, 1460, 1460, false, 0, 2920, 10000));
}
