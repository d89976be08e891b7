#include <cstdio>
#include <functional>

#include "refmodel.h"
#include "runner.h"

using namespace refmodel;

namespace {

const Mac kStation1 = {0x02, 0x10, 0x20, 0x30, 0x40, 0x51};

// A card stand-in that builds its frames with the segmenter
struct Bench {
  Checker checker{Variant::A};
  Segmenter card;
  ConnectionInfo info;
  Bytes stream;
  uint32_t conn = 5;

  explicit Bench(Variant variant = Variant::A, uint32_t snd_seq = 1000)
      : checker(variant) {
    info.port = 1;
    info.remote_mac = {0x02, 0xAA, 0xBB, 0xCC, 0xDD, 0xEE};
    info.local_ip = 0xC0A80101;
    info.remote_ip = 0xC0A80202;
    info.local_port = 40000;
    info.remote_port = 443;
    info.mss = 1460;
    info.snd_seq = snd_seq;
    info.quota = 6;
    checker.set_station_mac(1, kStation1);
    card.set_station_mac(1, kStation1);
    EXPECT(checker.install(conn, info));
  }

  void host_sends(uint32_t length) {
    uint32_t seq = info.snd_seq + static_cast<uint32_t>(stream.size());
    Bytes bytes(length);
    for (uint32_t i = 0; i < length; ++i) bytes[i] = static_cast<uint8_t>((seq + i) * 29 + 5);
    EXPECT(checker.host_sent(conn, seq, bytes.data(), length).ok);
    stream.insert(stream.end(), bytes.begin(), bytes.end());
  }

  Bytes segment(uint32_t seq, uint32_t length) {
    const uint8_t* payload = stream.data() + (seq - info.snd_seq);
    return card.new_segment(info, seq, 7777, 4096, false, payload, length);
  }

  CheckResult check(const Bytes& frame) { return checker.check_frame(1, frame.data(), frame.size()); }
};

void refresh_checksums(Bytes& frame) {
  uint8_t* ip = &frame[14];
  uint16_t header = ipv4_header_checksum(ip);
  ip[10] = static_cast<uint8_t>(header >> 8);
  ip[11] = static_cast<uint8_t>(header);
  size_t segment = ((ip[2] << 8) | ip[3]) - 20;
  uint32_t source = (ip[12] << 24) | (ip[13] << 16) | (ip[14] << 8) | ip[15];
  uint32_t destination = (ip[16] << 24) | (ip[17] << 16) | (ip[18] << 8) | ip[19];
  uint16_t tcp = tcp_checksum(source, destination, ip + 20, segment);
  ip[36] = static_cast<uint8_t>(tcp >> 8);
  ip[37] = static_cast<uint8_t>(tcp);
}

// The good frame passes, and the same frame with one fault fails naming it.
bool rejects(const std::function<void(Bytes&)>& fault, const std::string& message,
             bool keep_checksums = true) {
  Bench bench;
  bench.host_sends(1460);
  bench.host_sends(1460);
  Bench twin;
  twin.host_sends(1460);
  twin.host_sends(1460);

  Bytes good = bench.segment(1000, 1460);
  bool passes = bench.check(good).ok;

  Bytes bad = twin.segment(1000, 1460);
  fault(bad);
  if (keep_checksums) refresh_checksums(bad);
  CheckResult result = twin.check(bad);
  bool named = !result.ok && result.message.find(message) != std::string::npos;
  if (!named) std::printf("  got \"%s\"\n", result.message.c_str());
  return passes && named;
}

}  // namespace

// NORMAL OPERATION
TEST(checker_accepts_new_and_retransmitted_segments) {
  Bench bench;
  for (int i = 0; i < 6; ++i) bench.host_sends(1460);
  bool all = true;
  for (uint32_t i = 0; i < 6; ++i) all = all && bench.check(bench.segment(1000 + i * 1460, 1460)).ok;
  EXPECT(all);

  bench.checker.peer_acked(bench.conn, 1000 + 2000);
  EXPECT(bench.check(bench.segment(1000 + 2000, 1460)).ok);
  EXPECT(bench.check(bench.segment(1000 + 4096 - 10, 1460)).ok);
  EXPECT(bench.checker.highest_sent(bench.conn) == 1000 + 6 * 1460);
}

TEST(checker_variant_b_across_sequence_wrap) {
  Bench bench(Variant::B, 0xFFFFFA00u);
  for (int i = 0; i < 4; ++i) bench.host_sends(1460);
  bool all = true;
  for (uint32_t i = 0; i < 4; ++i) {
    all = all && bench.check(bench.segment(0xFFFFFA00u + i * 1460, 1460)).ok;
  }
  EXPECT(all);
  bench.checker.peer_acked(bench.conn, 0x100);
  EXPECT(bench.check(bench.segment(0x100, 1000)).ok);
  EXPECT(!bench.check(bench.segment(0xFFFFFA00u + 1460, 1460)).ok);
}

TEST(checker_accepts_pure_ack_and_raw_frame) {
  Bench bench;
  bench.host_sends(100);
  EXPECT(bench.check(bench.card.new_segment(bench.info, 1100, 1, 2, false, nullptr, 0)).ok);
  Bytes ack = bench.card.new_segment(bench.info, 1100, 1, 2, false, nullptr, 0);
  ack.resize(60, 0);
  EXPECT(bench.check(ack).ok);

  Bytes raw(42, 0x5A);
  bench.checker.host_raw_frame(1, raw);
  Bytes padded = raw;
  padded.resize(60, 0);
  EXPECT(bench.checker.check_frame(1, padded.data(), padded.size()).ok);
  EXPECT(!bench.checker.check_frame(1, padded.data(), padded.size()).ok);
}

TEST(checker_page_counters) {
  Bench bench;
  for (int i = 0; i < 4; ++i) bench.host_sends(1460);
  PageCounters card{kPages - 2, 2, 0};
  EXPECT(bench.checker.compare_pages(0, card).ok);
  bench.checker.peer_acked(bench.conn, 1000 + 4096);
  EXPECT(!bench.checker.compare_pages(0, card).ok);
  card = PageCounters{kPages - 1, 1, 0};
  EXPECT(bench.checker.compare_pages(0, card).ok);
  EXPECT(bench.checker.compare_pages(1, PageCounters{kPages, 0, 0}).ok);
}

TEST(checker_page_sum_fails) {
  Checker checker(Variant::B);
  EXPECT(checker.check_page_sum(PageCounters{kPages - 3, 2, 1}).ok);
  EXPECT(!checker.check_page_sum(PageCounters{kPages - 3, 2, 2}).ok);
}

// HOST REPORTS
TEST(host_payload_out_of_sequence_fails) {
  Bench bench;
  bench.host_sends(100);
  uint8_t byte = 0;
  EXPECT(!bench.checker.host_sent(bench.conn, 1000 + 99, &byte, 1).ok);
  EXPECT(!bench.checker.host_sent(bench.conn + 1, 1000, &byte, 1).ok);
}

TEST(host_payload_beyond_quota_fails) {
  Bench bench;
  for (int i = 0; i < 16; ++i) bench.host_sends(1460);
  Bytes more(1460, 1);
  uint32_t seq = 1000 + 16 * 1460;
  CheckResult result = bench.checker.host_sent(bench.conn, seq, more.data(), 1460);
  EXPECT(!result.ok && result.message.find("ALLOC_QUOTA") != std::string::npos);
}

TEST(host_payload_over_mss_fails) {
  Bench bench;
  Bytes big(1461, 1);
  EXPECT(!bench.checker.host_sent(bench.conn, 1000, big.data(), big.size()).ok);
}

// EACH FRAME CHECK FAILS ONCE
TEST(rejects_destination_mac) {
  EXPECT(rejects([](Bytes& f) { f[0] ^= 0x01; }, "destination MAC"));
}

TEST(rejects_source_mac) { EXPECT(rejects([](Bytes& f) { f[11] ^= 0x01; }, "source MAC")); }

TEST(rejects_ethertype) { EXPECT(rejects([](Bytes& f) { f[13] = 0xDD; }, "EtherType")); }

TEST(rejects_ip_version) { EXPECT(rejects([](Bytes& f) { f[14] = 0x46; }, "version")); }

TEST(rejects_dscp) { EXPECT(rejects([](Bytes& f) { f[15] = 0x10; }, "DSCP")); }

TEST(rejects_identification) {
  EXPECT(rejects([](Bytes& f) { f[19] = 1; }, "identification"));
}

TEST(rejects_missing_df) { EXPECT(rejects([](Bytes& f) { f[20] = 0x00; }, "flags and fragment")); }

TEST(rejects_ttl) { EXPECT(rejects([](Bytes& f) { f[22] = 63; }, "TTL")); }

TEST(rejects_ip_checksum) {
  EXPECT(rejects([](Bytes& f) { f[25] ^= 0x01; }, "IPv4 header checksum", false));
}

TEST(rejects_unknown_tuple) {
  EXPECT(rejects([](Bytes& f) { f[37] ^= 0x01; }, "no connection"));
}

TEST(rejects_data_offset) { EXPECT(rejects([](Bytes& f) { f[46] = 0x60; }, "data offset")); }

TEST(rejects_tcp_flags) { EXPECT(rejects([](Bytes& f) { f[47] |= 0x02; }, "TCP flags")); }

TEST(rejects_urgent_pointer) { EXPECT(rejects([](Bytes& f) { f[53] = 1; }, "urgent")); }

TEST(rejects_tcp_checksum) {
  EXPECT(rejects([](Bytes& f) { f[51] ^= 0x01; }, "TCP checksum", false));
}

TEST(rejects_payload_byte) {
  EXPECT(rejects([](Bytes& f) { f[kHeaderBytes + 700] ^= 0x40; }, "payload byte"));
}

TEST(rejects_truncated_frame) {
  EXPECT(rejects([](Bytes& f) { f.resize(f.size() - 1); }, "IPv4 total length", false));
}

TEST(rejects_bytes_past_ip_length) {
  EXPECT(rejects([](Bytes& f) { f.push_back(0); }, "past its IPv4 length", false));
}

TEST(rejects_segment_over_mss) {
  Bench bench;
  bench.info.mss = 1460;
  for (int i = 0; i < 3; ++i) bench.host_sends(1460);
  Bytes frame = bench.card.new_segment(bench.info, 1000, 0, 0, false, bench.stream.data(), 1461);
  CheckResult result = bench.check(frame);
  EXPECT(!result.ok && result.message.find("MSS") != std::string::npos);
}

TEST(rejects_segment_below_snd_una) {
  Bench bench;
  for (int i = 0; i < 3; ++i) bench.host_sends(1460);
  bench.checker.peer_acked(bench.conn, 1000 + 1460);
  CheckResult result = bench.check(bench.segment(1000, 1460));
  EXPECT(!result.ok && result.message.find("outside the stored") != std::string::npos);
}

TEST(rejects_segment_beyond_stored_end) {
  Bench bench;
  bench.host_sends(1460);
  bench.host_sends(500);
  Bytes frame = bench.card.new_segment(bench.info, 1000 + 1460, 0, 0, false, bench.stream.data(), 501);
  CheckResult result = bench.check(frame);
  EXPECT(!result.ok && result.message.find("outside the stored") != std::string::npos);
}

TEST(rejects_pure_ack_beyond_stored_end) {
  Bench bench;
  bench.host_sends(100);
  Bytes frame = bench.card.new_segment(bench.info, 1101, 0, 0, false, nullptr, 0);
  CheckResult result = bench.check(frame);
  EXPECT(!result.ok && result.message.find("pure ACK") != std::string::npos);
}

// SEND LIMIT OVER A RUN
// A slow peer acknowledges a little at a time and every notice is repeated. The
// chain never passes its quota and a repeated notice grants nothing new.
TEST(send_limit_keeps_chain_within_quota) {
  Bench bench(Variant::B, 0xFFFF0000u);
  uint32_t page = page_bytes(Variant::B);
  uint32_t una = bench.info.snd_seq;
  bool within = true;
  bool repeat_grants_nothing = true;

  for (int round = 0; round < 200; ++round) {
    uint32_t limit =
        send_limit(una, 64 * 1024, 64 * 1024, bench.info.snd_seq, bench.info.quota, page);
    uint32_t repeated =
        send_limit(una, 64 * 1024, 64 * 1024, bench.info.snd_seq, bench.info.quota, page);
    repeat_grants_nothing = repeat_grants_nothing && repeated == limit;

    uint32_t end = bench.info.snd_seq + static_cast<uint32_t>(bench.stream.size());
    while (host_may_send(end, 1460, 1460, false, limit)) {
      bench.host_sends(1460);
      end += 1460;
    }
    within = within && bench.checker.buffer(0).chain_pages(bench.conn) <= bench.info.quota;

    una += std::min<uint32_t>(700, end - una);
    bench.checker.peer_acked(bench.conn, una);
  }
  EXPECT(within);
  EXPECT(repeat_grants_nothing);
  EXPECT(una - bench.info.snd_seq == 200 * 700);
}

// RANDOM TRAFFIC
// Frames at random offsets and lengths, random ACKs and a start near the wrap.
void random_traffic(Variant variant, uint32_t seed) {
  uint32_t state = seed;
  auto next = [&state](uint32_t range) {
    state = state * 1664525u + 1013904223u;
    return (state >> 8) % range;
  };

  Bench bench(variant, 0xFFFFFFFFu - next(20000));
  bench.info.quota = 12;
  bench.checker.close(bench.conn);
  EXPECT(bench.checker.install(bench.conn, bench.info));

  uint32_t una = bench.info.snd_seq;
  bool frames_pass = true;
  bool audits = true;
  for (int step = 0; step < 3000; ++step) {
    uint32_t end = bench.info.snd_seq + static_cast<uint32_t>(bench.stream.size());
    uint32_t limit = send_limit(una, 1u << 20, 1u << 20, bench.info.snd_seq, bench.info.quota,
                                page_bytes(variant));
    uint32_t length = 1 + next(1460);
    if (next(3) == 0 && host_may_send(end, length, 1460, true, limit)) {
      bench.host_sends(length);
    } else if (end != una && next(4) == 0) {
      una += 1 + next(end - una);
      bench.checker.peer_acked(bench.conn, una);
    } else if (end != una) {
      uint32_t seq = una + next(end - una);
      uint32_t size = std::min<uint32_t>(1 + next(1460), end - seq);
      frames_pass = frames_pass && bench.check(bench.segment(seq, size)).ok;
    }
    std::string why;
    audits = audits && bench.checker.buffer(0).audit(&why);
  }
  EXPECT(frames_pass);
  EXPECT(audits);
  EXPECT(bench.checker.frames_checked() > 1000);
  EXPECT(seq_lt(0xFFFFFFFFu, una));
}

TEST(random_traffic_variant_a) { random_traffic(Variant::A, 1); }

TEST(random_traffic_variant_b) { random_traffic(Variant::B, 2); }
