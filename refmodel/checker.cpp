#include "refmodel.h"

#include <algorithm>
#include <cstdio>

namespace refmodel {

namespace {

uint16_t get16(const uint8_t* at) { return static_cast<uint16_t>((at[0] << 8) | at[1]); }

uint32_t get32(const uint8_t* at) { return (uint32_t(get16(at)) << 16) | get16(at + 2); }

std::string hex(uint32_t value) {
  char text[16];
  std::snprintf(text, sizeof text, "0x%x", value);
  return text;
}

std::string mac_text(const uint8_t* mac) {
  char text[24];
  std::snprintf(text, sizeof text, "%02x:%02x:%02x:%02x:%02x:%02x", mac[0], mac[1], mac[2], mac[3],
                mac[4], mac[5]);
  return text;
}

}  // namespace

Checker::Checker(Variant variant)
    : variant_(variant), buffers_{SendBuffer(variant), SendBuffer(variant)} {}

void Checker::core_reset() { identification_.fill(0); }

void Checker::set_station_mac(int port, const Mac& mac) { station_mac_[port] = mac; }

// CONNECTIONS
bool Checker::install(uint32_t conn, const ConnectionInfo& info) {
  if (conn >= connections(variant_) || info.port < 0 || info.port >= kPorts) return false;
  if (flows_.count(conn) != 0) return false;
  if (!buffers_[info.port / 2].install(conn, info.snd_seq, info.quota)) return false;

  Flow flow;
  flow.info = info;
  flow.snd_una = flow.stored_end = flow.highest_sent = info.snd_seq;
  flows_[conn] = flow;
  return true;
}

void Checker::close(uint32_t conn) {
  auto found = flows_.find(conn);
  if (found == flows_.end()) return;
  buffers_[channel_of(conn)].reclaim(conn);
  flows_.erase(found);
}

CheckResult Checker::host_sent(uint32_t conn, uint32_t seq, const uint8_t* data, size_t length) {
  auto found = flows_.find(conn);
  if (found == flows_.end()) return fail("payload for connection " + std::to_string(conn) +
                                         ", which is not installed");
  Flow& flow = found->second;
  if (seq != flow.stored_end) {
    return fail("payload of connection " + std::to_string(conn) + " at " + hex(seq) +
                ", expected " + hex(flow.stored_end));
  }
  if (length == 0 || length > flow.info.mss) {
    return fail("payload frame of " + std::to_string(length) + " bytes against an MSS of " +
                std::to_string(flow.info.mss));
  }

  AllocResult stored =
      buffers_[channel_of(conn)].append(conn, seq, data, static_cast<uint32_t>(length));
  if (stored.status != AllocStatus::Ok) {
    return fail("payload of connection " + std::to_string(conn) + " at " + hex(seq) +
                " not stored: " + status_name(stored.status));
  }
  flow.stream.insert(flow.stream.end(), data, data + length);
  flow.stored_end += static_cast<uint32_t>(length);
  return CheckResult();
}

void Checker::host_raw_frame(int port, const Bytes& frame) { raw_frames_[port].push_back(frame); }

void Checker::peer_acked(uint32_t conn, uint32_t ack) {
  auto found = flows_.find(conn);
  if (found == flows_.end()) return;
  Flow& flow = found->second;
  if (!seq_lt(flow.snd_una, ack) || seq_lt(flow.stored_end, ack)) return;

  flow.stream.erase(flow.stream.begin(), flow.stream.begin() + (ack - flow.snd_una));
  flow.snd_una = ack;
  buffers_[channel_of(conn)].release(conn, ack);
}

// TRANSMITTED FRAMES
CheckResult Checker::check_frame(int port, const uint8_t* frame, size_t length) {
  ++frames_checked_;

  // Raw frames leave unchanged, padded by the MAC
  std::deque<Bytes>& raw = raw_frames_[port];
  if (!raw.empty() && length >= raw.front().size() &&
      std::equal(raw.front().begin(), raw.front().end(), frame)) {
    bool padding = std::all_of(frame + raw.front().size(), frame + length,
                               [](uint8_t byte) { return byte == 0; });
    if (padding && (length == raw.front().size() || length == 60)) {
      raw.pop_front();
      return CheckResult();
    }
  }

  // Ethernet and IPv4 framing
  if (length < kHeaderBytes) return fail("frame of " + std::to_string(length) + " bytes");
  if (get16(frame + 12) != 0x0800) return fail("EtherType " + hex(get16(frame + 12)));
  const uint8_t* ip = frame + 14;
  if (ip[0] != 0x45) return fail("IPv4 version and IHL " + hex(ip[0]));
  if (ip[1] != 0) return fail("DSCP and ECN " + hex(ip[1]));
  uint16_t total = get16(ip + 2);
  if (total < 40 || size_t(14) + total > length) {
    return fail("IPv4 total length " + std::to_string(total) + " in a frame of " +
                std::to_string(length) + " bytes");
  }
  if (size_t(14) + total < length && length > 60) {
    return fail("frame of " + std::to_string(length) + " bytes carries " +
                std::to_string(length - 14 - total) + " bytes past its IPv4 length");
  }
  uint32_t local_ip = get32(ip + 12);
  uint32_t remote_ip = get32(ip + 16);
  const uint8_t* tcp = ip + 20;
  uint16_t local_port = get16(tcp);
  uint16_t remote_port = get16(tcp + 2);

  // Connection by its tuple
  auto found = std::find_if(flows_.begin(), flows_.end(), [&](const auto& item) {
    const ConnectionInfo& info = item.second.info;
    return info.port == port && info.local_ip == local_ip && info.remote_ip == remote_ip &&
           info.local_port == local_port && info.remote_port == remote_port;
  });
  if (found == flows_.end()) {
    return fail("no connection on port " + std::to_string(port) + " for " + hex(local_ip) + ":" +
                std::to_string(local_port) + " to " + hex(remote_ip) + ":" +
                std::to_string(remote_port));
  }
  uint32_t conn = found->first;
  Flow& flow = found->second;
  const ConnectionInfo& info = flow.info;

  // Headers field by field
  uint16_t expected_id = identification_[port];
  identification_[port] = static_cast<uint16_t>(get16(ip + 4) + 1);

  if (!std::equal(info.remote_mac.begin(), info.remote_mac.end(), frame)) {
    return fail("destination MAC " + mac_text(frame) + ", expected " +
                mac_text(info.remote_mac.data()));
  }
  if (!std::equal(station_mac_[port].begin(), station_mac_[port].end(), frame + 6)) {
    return fail("source MAC " + mac_text(frame + 6) + ", expected " +
                mac_text(station_mac_[port].data()));
  }
  if (get16(ip + 4) != expected_id) {
    return fail("identification " + std::to_string(get16(ip + 4)) + " on port " +
                std::to_string(port) + ", expected " + std::to_string(expected_id));
  }
  if (get16(ip + 6) != 0x4000) return fail("flags and fragment " + hex(get16(ip + 6)));
  if (ip[8] != 64) return fail("TTL " + std::to_string(ip[8]));
  if (ip[9] != 6) return fail("protocol " + std::to_string(ip[9]));
  if (get16(ip + 10) != ipv4_header_checksum(ip)) {
    return fail("IPv4 header checksum " + hex(get16(ip + 10)) + ", expected " +
                hex(ipv4_header_checksum(ip)));
  }
  if (tcp[12] != 0x50) return fail("TCP data offset byte " + hex(tcp[12]));
  if ((tcp[13] & 0x10) == 0 || (tcp[13] & ~0x18) != 0) return fail("TCP flags " + hex(tcp[13]));
  if (get16(tcp + 18) != 0) return fail("urgent pointer " + hex(get16(tcp + 18)));
  size_t segment = total - 20;
  uint16_t expected_checksum = tcp_checksum(local_ip, remote_ip, tcp, segment);
  if (get16(tcp + 16) != expected_checksum) {
    return fail("TCP checksum " + hex(get16(tcp + 16)) + ", expected " + hex(expected_checksum));
  }

  // Sequence range and length
  uint32_t seq = get32(tcp + 4);
  uint32_t payload = static_cast<uint32_t>(segment - 20);
  if (payload > info.mss) {
    return fail("segment of " + std::to_string(payload) + " bytes against an MSS of " +
                std::to_string(info.mss));
  }
  if (payload == 0) {
    if (seq_lt(seq, flow.snd_una) || seq_lt(flow.stored_end, seq)) {
      return fail("pure ACK at " + hex(seq) + " outside [" + hex(flow.snd_una) + ", " +
                  hex(flow.stored_end) + "]");
    }
    return CheckResult();
  }
  if (seq_lt(seq, flow.snd_una) || seq_lt(flow.stored_end, seq + payload)) {
    return fail("segment [" + hex(seq) + ", " + hex(seq + payload) + ") outside the stored [" +
                hex(flow.snd_una) + ", " + hex(flow.stored_end) + ")");
  }

  // Payload against the host's stream
  const uint8_t* bytes = tcp + 20;
  uint32_t start = seq - flow.snd_una;
  auto differs = std::mismatch(bytes, bytes + payload, flow.stream.begin() + start);
  if (differs.first != bytes + payload) {
    uint32_t offset = static_cast<uint32_t>(differs.first - bytes);
    return fail("payload byte at " + hex(seq + offset) + " is " + hex(*differs.first) +
                ", the host sent " + hex(*differs.second));
  }

  // Whole frame rebuilt from the stored pages
  SendBuffer& buffer = buffers_[channel_of(conn)];
  AllocResult read = buffer.read(conn, seq, payload);
  if (read.status != AllocStatus::Ok) {
    return fail(std::string("model read of the segment refused: ") + status_name(read.status));
  }
  Bytes stored = buffer.fetch(read.extents);
  buffer.read_done(read.slot);
  SegmentFields fields{seq, get32(tcp + 8), get16(tcp + 14), (tcp[13] & 0x08) != 0, expected_id};
  Bytes expected = build_frame(station_mac_[port], info, fields, stored.data(), stored.size());
  auto frame_differs = std::mismatch(expected.begin(), expected.end(), frame);
  if (frame_differs.first != expected.end()) {
    return fail("frame byte " + std::to_string(frame_differs.first - expected.begin()) +
                " differs from the segment rebuilt from the stored pages");
  }

  if (seq_lt(flow.highest_sent, seq + payload)) flow.highest_sent = seq + payload;
  return CheckResult();
}

// PAGE COUNTERS
CheckResult Checker::check_page_sum(const PageCounters& card) const {
  uint64_t sum = uint64_t(card.free) + card.chained + card.held;
  if (sum != kPages) {
    return fail("free " + std::to_string(card.free) + " + chained " + std::to_string(card.chained) +
                " + held " + std::to_string(card.held) + " = " + std::to_string(sum));
  }
  return CheckResult();
}

CheckResult Checker::compare_pages(int channel, const PageCounters& card) const {
  CheckResult sum = check_page_sum(card);
  if (!sum.ok) return sum;
  PageCounters model = buffers_[channel].counters();
  if (card.free != model.free || card.chained != model.chained || card.held != model.held) {
    return fail("channel " + std::to_string(channel) + " card free " + std::to_string(card.free) +
                " chained " + std::to_string(card.chained) + " held " + std::to_string(card.held) +
                ", model " + std::to_string(model.free) + " " + std::to_string(model.chained) +
                " " + std::to_string(model.held));
  }
  return CheckResult();
}

}  // namespace refmodel
