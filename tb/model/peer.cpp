#include "tb.h"

static uint32_t relative(uint32_t a, uint32_t b) { return a - b; }

bool Peer::busy() const { return !acks_.empty() || !late_acks_.empty() || !raw_out_.empty(); }

uint16_t Peer::advertised_window(Connection &c) {
  uint32_t window = std::min(c.peer_buffer, c.peer_window_cap);
  uint32_t field = std::min<uint32_t>(window >> c.snd_wscale, 0xFFFF);
  uint32_t edge = uint32_t(c.snd_seq0 + c.peer_received) + (field << c.snd_wscale);
  if (seq_lt(c.peer_right_edge, edge)) c.peer_right_edge = edge;
  return uint16_t(field);
}

// SEGMENTS TO THE CARD
Bytes Peer::build_segment(Connection &c, uint64_t offset, int length, bool bad_options) {
  // Options alternate between NOP, NOP, timestamps and timestamps, NOP, EOL. A bad list has an
  // option of length 1, which the card must not walk past.
  Bytes options;
  if (c.tcp_options || bad_options) {
    Bytes timestamps = {8, 10};
    put32(timestamps, uint32_t(now_ps / 1000000));
    put32(timestamps, 0);
    if (bad_options) {
      options = {1, 8, 1, 0};
      options.insert(options.end(), timestamps.begin() + 2, timestamps.end());
    } else if (c.option_segments++ & 1) {
      options = timestamps;
      options.push_back(1);
      options.push_back(0);
    } else {
      options = {1, 1};
      options.insert(options.end(), timestamps.begin(), timestamps.end());
    }
  }
  int header = 20 + int(options.size());

  Bytes f;
  put48(f, station_mac);
  put48(f, c.remote_mac);
  put16(f, 0x0800);

  size_t ip = f.size();
  put8(f, 0x45);
  put8(f, 0);
  put16(f, 20 + header + length);
  put16(f, ident_out_++);
  put16(f, 0x4000);
  put8(f, 64);
  put8(f, 6);
  put16(f, 0);
  put32(f, c.remote_ip);
  put32(f, c.local_ip);
  uint16_t header_sum = ones_sum(&f[ip], 20);
  f[ip + 10] = uint8_t(~header_sum >> 8);
  f[ip + 11] = uint8_t(~header_sum);

  size_t tcp = f.size();
  put16(f, c.remote_port);
  put16(f, c.local_port);
  put32(f, uint32_t(c.rcv_seq0 + offset));
  put32(f, uint32_t(c.snd_seq0 + c.peer_received));
  put8(f, uint8_t((header / 4) << 4));
  put8(f, length > 0 ? 0x18 : 0x10);
  put16(f, advertised_window(c));
  put16(f, 0);
  put16(f, 0);
  f.insert(f.end(), options.begin(), options.end());
  for (int i = 0; i < length; i++) f.push_back(stream_byte(c.recv_key, offset + i));

  uint32_t pseudo = (c.remote_ip >> 16) + (c.remote_ip & 0xFFFF) + (c.local_ip >> 16) + (c.local_ip & 0xFFFF) + 6 +
                    uint32_t(header + length);
  uint16_t sum = ones_sum(&f[tcp], header + length, pseudo);
  f[tcp + 16] = uint8_t(~sum >> 8);
  f[tcp + 17] = uint8_t(~sum);
  while (f.size() < 60) f.push_back(0);
  return f;
}

void Peer::send_bad_options(Connection &c) {
  Bytes frame = build_segment(c, c.peer_nxt, 0, true);
  raw_out_.push_back(frame);
  host->raw_expected[port_].push_back(frame);
}

void Peer::queue_ack(Connection &c, bool immediate) {
  if (immediate) {
    acks_.push_back({now_ps, nullptr, build_segment(c, c.peer_nxt, 0)});
    return;
  }
  if (c.ack_owed) return;
  c.ack_owed = true;
  uint64_t due = now_ps + uint64_t(c.ack_delay_us * 1e6);
  acks_.push_back({due, &c, Bytes()});
}

bool Peer::next_frame(Bytes &frame) {
  raw_chosen_ = false;
  if (!choose_frame(frame)) {
    wire_idle_ = true;
    return false;
  }
  if (raw_chosen_) full_run_ = 0;
  else count_sent(frame);
  wire_idle_ = false;
  return true;
}

// OFFLOADED SEGMENTS AND BURSTS
Connection *Peer::segment_connection(const Bytes &f, int &payload_length) {
  if (f.size() < 54 || get16(&f[12]) != 0x0800 || f[23] != 6) return nullptr;
  const uint8_t *ip = &f[14];
  const uint8_t *tcp = ip + 4 * (ip[0] & 0xF);
  payload_length = int(get16(ip + 2)) - 4 * (ip[0] & 0xF) - 4 * (tcp[12] >> 4);
  for (Connection *c : conns_)
    if (get32(ip + 12) == c->remote_ip && get32(ip + 16) == c->local_ip && get16(tcp) == c->remote_port &&
        get16(tcp + 2) == c->local_port)
      return c;
  return nullptr;
}

// Every segment of an open flow must become one event of the card. A burst counts when two full
// segments and a short one leave back to back while the card holds at least ten segments of
// the port that have not reached the peer.
void Peer::count_sent(const Bytes &frame) {
  int payload_length = 0;
  Connection *c = segment_connection(frame, payload_length);
  if (!c || c->state != Connection::OPEN || c->abandoned) {
    full_run_ = 0;
    return;
  }
  offloaded_sent++;
  bool back_to_back = !wire_idle_;
  if (payload_length >= c->mss - (c->tcp_options ? 12 : 0)) {
    full_run_ = back_to_back ? full_run_ + 1 : 1;
    return;
  }
  if (payload_length == 0 && back_to_back && full_run_ >= 2) {
    uint64_t backlog = 0;
    for (Connection *other : conns_)
      if (other->state == Connection::OPEN && !other->abandoned && other->host_sent > other->peer_received)
        backlog += (other->host_sent - other->peer_received) / uint64_t(other->mss);
    if (backlog >= 10) loaded_bursts++;
  }
  full_run_ = 0;
}

bool Peer::choose_frame(Bytes &frame) {
  // The second full segment of a pair goes ahead of any ACK
  if (pair_open_) {
    pair_open_ = false;
    if (next_data(frame)) return true;
  }

  // ACKS, DUPLICATED OR REORDERED ON REQUEST
  if (!late_acks_.empty() && late_acks_.front().due_ps <= now_ps) {
    frame = std::move(late_acks_.front().frame);
    late_acks_.pop_front();
    return true;
  }
  if (!acks_.empty() && acks_.front().due_ps <= now_ps) {
    Pending ack = std::move(acks_.front());
    acks_.pop_front();
    if (ack.frame.empty()) {
      Connection &c = *ack.conn;
      c.ack_owed = false;
      if (c.abandoned || c.state != Connection::OPEN) return choose_frame(frame);
      ack.frame = build_segment(c, c.peer_nxt, 0);
      if (random_.chance(c.duplicate_ack)) acks_.push_front({now_ps, nullptr, ack.frame});
      if (late_acks_.empty() && c.peer_received < c.send_bytes && random_.chance(c.reorder_ack)) {
        late_acks_.push_back({now_ps + 5000000, nullptr, ack.frame});
        return choose_frame(frame);
      }
      if (!late_acks_.empty()) {
        acks_.push_front({now_ps, nullptr, std::move(late_acks_.front().frame)});
        late_acks_.pop_front();
      }
    }
    frame = std::move(ack.frame);
    return true;
  }

  // The card's RTO is at least 200 ms, longer than a run. When bytes that the host has handed over
  // have not arrived for 100 us, the peer sends three duplicate ACKs so that fast retransmit repairs
  // a loss that left no later segment to be acknowledged.
  for (Connection *c : conns_) {
    if (c->state != Connection::OPEN || c->abandoned || c->host_sent <= c->peer_received) continue;
    if (c->peer_window_cap < uint32_t(c->mss)) continue;
    uint64_t quiet = std::max({c->receive_progress_ps, c->nudge_ps, c->host_send_ps});
    if (now_ps < quiet + 100000000ull) continue;
    c->nudge_ps = now_ps;
    log_line("peer %d: connection %d waits at %llu, three duplicate ACKs", port_, c->conn,
             (unsigned long long)c->peer_received);
    for (int i = 0; i < 3; i++) queue_ack(*c, true);
  }

  if (!raw_out_.empty()) {
    frame = std::move(raw_out_.front());
    raw_out_.pop_front();
    raw_chosen_ = true;
    return true;
  }

  if (next_data(frame)) {
    pair_open_ = send_pairs && data_full_;
    return true;
  }

  if (now_ps < flood_until_ps) {
    frame.clear();
    put48(frame, station_mac);
    put48(frame, 0x020000000000ull | (0xF0 + port_));
    put16(frame, 0x0800);
    while (frame.size() < 60) frame.push_back(0);
    frame[14] = 0x46;  // IHL 6 goes to the host whole as a raw frame
    flood_frames++;
    return true;
  }
  return false;
}

// DATA WITHIN THE CARD'S WINDOW
bool Peer::next_data(Bytes &frame) {
  for (size_t i = 0; i < conns_.size(); i++) {
    Connection &c = *conns_[(next_conn_ + i) % conns_.size()];
    if (c.state != Connection::OPEN || c.abandoned) continue;
    if (c.peer_una < c.peer_nxt && now_ps - c.peer_progress_ps > 200000000ull) {
      log_line("peer %d: connection %d retransmits from %llu", port_, c.conn, (unsigned long long)c.peer_una);
      c.peer_nxt = c.peer_una;
      c.peer_progress_ps = now_ps;
    }
    if (c.peer_nxt >= c.recv_bytes) continue;
    int32_t room = int32_t(c.card_right_edge - uint32_t(c.rcv_seq0 + c.peer_nxt));
    if (room <= 0) continue;
    // Options take their room from the MSS, so a segment with options carries less payload.
    uint64_t most = uint64_t(c.mss - (c.tcp_options ? 12 : 0));
    int length = int(std::min<uint64_t>({most, c.recv_bytes - c.peer_nxt, uint64_t(room)}));
    frame = build_segment(c, c.peer_nxt, length);
    data_full_ = uint64_t(length) == most;
    c.peer_nxt += length;
    if (c.peer_nxt > c.peer_max) c.peer_max = c.peer_nxt;
    c.ack_owed = false;
    next_conn_ = (next_conn_ + i + 1) % conns_.size();
    return true;
  }
  return false;
}

// SEGMENTS FROM THE CARD
void Peer::card_frame(const Bytes &f) {
  frames_checked++;
  last_connection = nullptr;
  last_ident_excused = false;
  CHECK(f.size() >= 60, "port %d: frame of %zu bytes after the FCS, shorter than 60", port_, f.size());
  if (f.size() < 60) return;
  uint16_t type = uint16_t(get16(&f[12]));

  if (type == RAW_ETHERTYPE) {
    CHECK(!raw_expected_.empty(), "port %d: raw frame that the host did not send", port_);
    if (raw_expected_.empty()) return;
    Bytes expected = raw_expected_.front();
    raw_expected_.pop_front();
    while (expected.size() < 60) expected.push_back(0);
    CHECK(f == expected, "port %d: raw frame differs from the host's (%zu bytes, expected %zu)", port_, f.size(),
          expected.size());
    return;
  }

  CHECK(type == 0x0800, "port %d: frame with EtherType 0x%04x", port_, type);
  if (type != 0x0800) return;
  const uint8_t *ip = &f[14];
  uint32_t total = get16(ip + 2);
  CHECK(total >= 40 && 14 + total <= f.size(), "port %d: IPv4 total length %u in a frame of %zu bytes", port_,
        total, f.size());
  if (total < 40 || 14 + total > f.size()) return;
  for (size_t i = 14 + total; i < f.size(); i++)
    CHECK(f[i] == 0, "port %d: padding byte %zu is 0x%02x", port_, i, f[i]);
  CHECK(f.size() == std::max<size_t>(60, 14 + total), "port %d: frame of %zu bytes for total length %u", port_,
        f.size(), total);

  uint32_t source = get32(ip + 12), destination = get32(ip + 16);
  const uint8_t *tcp = ip + 20;
  uint16_t source_port = uint16_t(get16(tcp)), destination_port = uint16_t(get16(tcp + 2));
  Connection *found = nullptr;
  for (Connection *c : conns_)
    if (c->local_ip == source && c->remote_ip == destination && c->local_port == source_port &&
        c->remote_port == destination_port && c->state != Connection::WAITING)
      found = c;
  CHECK(found != nullptr, "port %d: segment %08x:%u to %08x:%u of no connection", port_, source, source_port,
        destination, destination_port);
  if (!found) return;
  Connection &c = *found;
  last_connection = found;


  // HEADERS
  CHECK(get48(&f[0]) == c.remote_mac, "conn %d: destination MAC %012llx", c.conn, (unsigned long long)get48(&f[0]));
  CHECK(get48(&f[6]) == station_mac, "conn %d: source MAC %012llx, station %012llx", c.conn,
        (unsigned long long)get48(&f[6]), (unsigned long long)station_mac);
  CHECK(ip[0] == 0x45 && ip[1] == 0, "conn %d: IPv4 version, IHL, DSCP 0x%02x%02x", c.conn, ip[0], ip[1]);
  uint16_t ident = uint16_t(get16(ip + 4));
  if (ident != ident_expected_ && (ident_gap_allowed_ || now_ps < tolerate_until_ps)) {
    log_line("port %d: identification %u after frames cut by a reset, %u expected", port_, ident, ident_expected_);
    ident_gap_allowed_ = false;
    last_ident_excused = true;
  } else
    CHECK(ident == ident_expected_, "conn %d: identification %u, expected %u", c.conn, ident, ident_expected_);
  ident_expected_ = uint16_t(ident + 1);
  CHECK(get16(ip + 6) == 0x4000, "conn %d: flags and fragment 0x%04x", c.conn, get16(ip + 6));
  CHECK(ip[8] == 64 && ip[9] == 6, "conn %d: TTL %u protocol %u", c.conn, ip[8], ip[9]);
  CHECK(ones_sum(ip, 20) == 0xFFFF, "conn %d: bad IPv4 header checksum", c.conn);
  CHECK((tcp[12] >> 4) == 5 && (tcp[12] & 0xF) == 0, "conn %d: TCP data offset byte 0x%02x", c.conn, tcp[12]);
  CHECK(tcp[13] == 0x10 || tcp[13] == 0x18, "conn %d: TCP flags 0x%02x", c.conn, tcp[13]);
  CHECK(get16(tcp + 18) == 0, "conn %d: urgent pointer %u", c.conn, get16(tcp + 18));
  int payload_length = int(total) - 40;
  uint32_t pseudo = (source >> 16) + (source & 0xFFFF) + (destination >> 16) + (destination & 0xFFFF) + 6 +
                    uint32_t(total - 20);
  CHECK(ones_sum(tcp, total - 20, pseudo) == 0xFFFF, "conn %d: bad TCP checksum (seq 0x%08x, %d bytes)", c.conn,
        get32(tcp + 4), payload_length);
  // The slot is free only after its last read, but a segment already handed to the MAC may still
  // wait behind one maximum frame and take another to leave, so it may trail the completion by 27 us
  CHECK(!(c.state == Connection::CLOSED && c.closed_ps && now_ps > c.closed_ps + 27000000ull),
        "port %d: segment of connection %d (seq 0x%08x, ident %u) %.1f us after its close completion", port_, c.conn,
        get32(tcp + 4), get16(ip + 4), (now_ps - c.closed_ps) * 1e-6);
  if (c.abandoned) return;
  check_segment(c, ip, payload_length);
}

void Peer::check_segment(Connection &c, const uint8_t *ip, int payload_length) {
  const uint8_t *tcp = ip + 20;
  uint32_t seq = get32(tcp + 4), ack = get32(tcp + 8);
  uint32_t window = get16(tcp + 14);

  // ACK AND WINDOW OF THE CARD'S RECEIVE SIDE
  uint32_t highest = uint32_t(c.rcv_seq0 + c.peer_max);
  CHECK(seq_le(ack, highest), "conn %d: ack 0x%08x beyond the peer's data 0x%08x", c.conn, ack, highest);
  CHECK(seq_le(c.last_card_ack, ack), "conn %d: ack went back from 0x%08x to 0x%08x", c.conn, c.last_card_ack, ack);
  uint32_t edge = ack + (window << c.rcv_wscale);
  CHECK(seq_le(edge, c.rcv_limit_sent), "conn %d: window edge 0x%08x beyond the receive limit 0x%08x", c.conn, edge,
        c.rcv_limit_sent);
  c.card_right_edge = edge;

  uint64_t acked = c.peer_una + relative(ack, uint32_t(c.rcv_seq0 + c.peer_una));
  if (seq_lt(uint32_t(c.rcv_seq0 + c.peer_una), ack) && acked <= c.peer_max) {
    c.peer_una = acked;
    if (c.peer_nxt < c.peer_una) c.peer_nxt = c.peer_una;
    c.peer_progress_ps = now_ps;
    c.card_duplicate_acks = 0;
  } else if (ack == uint32_t(c.rcv_seq0 + c.peer_una) && payload_length == 0 && c.peer_una < c.peer_nxt) {
    if (++c.card_duplicate_acks == 3) {
      c.peer_nxt = c.peer_una;
      c.peer_progress_ps = now_ps;
    }
  }
  c.last_card_ack = ack;
  if (payload_length == 0) return;

  // PAYLOAD AGAINST THE HOST'S STREAM
  c.card_segments++;
  int64_t offset = int64_t(c.peer_received) + int32_t(seq - uint32_t(c.snd_seq0 + c.peer_received));
  CHECK(offset >= 0 && uint64_t(offset) + payload_length <= c.host_sent,
        "conn %d: segment at offset %lld of %d bytes, the host has sent %llu", c.conn, (long long)offset,
        payload_length, (unsigned long long)c.host_sent);
  CHECK(seq_le(seq + payload_length, c.peer_right_edge),
        "conn %d: segment ends at 0x%08x beyond the peer's window edge 0x%08x", c.conn, seq + payload_length,
        c.peer_right_edge);
  CHECK(payload_length <= c.mss, "conn %d: segment of %d bytes, MSS %d", c.conn, payload_length, c.mss);
  if (offset < 0) return;
  int bad = 0, first_bad = -1;
  uint8_t first_expected = 0;
  for (int i = 0; i < payload_length; i++) {
    uint8_t expected = stream_byte(c.send_key, uint64_t(offset) + i);
    if (planted_stream_error && i == payload_length / 2) {
      expected ^= 0x01;
      planted_stream_error = false;
    }
    if (tcp[20 + i] != expected && bad++ == 0) {
      first_bad = i;
      first_expected = expected;
    }
  }
  CHECK(bad == 0,
        "conn %d: segment at offset %lld: %d of %d bytes differ from the host's stream, first at byte %d "
        "(0x%02x, expected 0x%02x)",
        c.conn, (long long)offset, bad, payload_length, first_bad, first_bad >= 0 ? tcp[20 + first_bad] : 0,
        first_expected);

  if (uint64_t(offset) < c.peer_received || (c.hole_open && uint64_t(offset) == c.peer_received))
    log_line("peer %d: connection %d retransmission at %lld, %d bytes", port_, c.conn, (long long)offset,
             payload_length);
  if (uint64_t(offset) < c.peer_received) {
    c.card_retransmits++;
    if (uint64_t(offset) + payload_length <= c.peer_received) {
      queue_ack(c, true);
      return;
    }
  }
  // The peer keeps bytes that arrive beyond a hole, as a TCP receiver does, and acknowledges the hole
  if (uint64_t(offset) > c.peer_received) {
    uint64_t &held_end = c.out_of_order[uint64_t(offset)];
    held_end = std::max<uint64_t>(held_end, uint64_t(offset) + payload_length);
    queue_ack(c, true);

    // The cumulative ACK follows the third duplicate at once, so it meets the retransmission
    // that the duplicates asked for
    if (c.late_original && c.hole_open && ++c.late_duplicates == 3) {
      c.late_duplicates = 0;
      advance_received(c, c.hole_end);
      queue_ack(c, true);
    }
    return;
  }

  uint64_t end = uint64_t(offset) + payload_length;
  if (!c.first_segment_ps) c.first_segment_ps = now_ps;
  c.last_segment_ps = now_ps;
  bool room_after = c.send_bytes >= end + 4ull * c.mss && c.peer_buffer >= 5u * c.mss &&
                    c.peer_window_cap >= 5u * c.mss && c.peer_received >= 12ull * c.mss;
  if (!c.hole_open && room_after && random_.chance(c.drop)) {
    c.hole_open = true;
    c.hole_end = end;
    c.dropped++;
    log_line("peer %d: connection %d drops the segment at %lld", port_, c.conn, (long long)offset);
    return;
  }
  advance_received(c, end);
  queue_ack(c, c.ack_delay_us <= 0);
}

void Peer::advance_received(Connection &c, uint64_t end) {
  if (end > c.peer_received) {
    c.peer_received = end;
    c.receive_progress_ps = now_ps;
  }
  while (!c.out_of_order.empty() && c.out_of_order.begin()->first <= c.peer_received) {
    c.peer_received = std::max(c.peer_received, c.out_of_order.begin()->second);
    c.out_of_order.erase(c.out_of_order.begin());
  }
  if (c.hole_open && c.peer_received >= c.hole_end) c.hole_open = false;
}
