#include "tb.h"

Host::Host(HostLink &link) : link_(link) {
  link_.on_frame = [this](int vc, const Bytes &body) { frame(vc, body); };
}

void Host::forget_everything() {
  descriptor_queue_.clear();
  register_queue_.clear();
  pending_.clear();
  register_busy_ = false;
  for (auto &queue : raw_expected) queue.clear();
}

Connection *Host::find(int conn) {
  for (Connection *c : conns)
    if (c->conn == conn && !c->abandoned && c->state != Connection::WAITING &&
        c->state != Connection::CLOSED && c->state != Connection::REFUSED)
      return c;
  return nullptr;
}

// REGISTER ACCESS
void Host::reg_read(uint16_t address, std::function<void(uint32_t, int)> done) {
  Bytes body;
  put8(body, 0);
  put8(body, 0);
  put16(body, address);
  put32(body, 0);
  register_queue_.push_back({body, done});
}

void Host::reg_write(uint16_t address, uint32_t data, std::function<void(uint32_t, int)> done) {
  Bytes body;
  put8(body, 0);
  put8(body, 1);
  put16(body, address);
  put32(body, data);
  register_queue_.push_back({body, done});
}

// DESCRIPTORS
Bytes Host::descriptor(int op, int tag, const Connection &c) {
  Bytes d;
  put8(d, op);
  put8(d, tag);
  put16(d, c.conn);
  put8(d, op == OP_INSTALL ? 0 : c.gen);
  put8(d, c.port);
  put8(d, (c.snd_wscale << 4) | c.rcv_wscale);
  put16(d, c.mss);
  put16(d, c.quota);
  put32(d, c.local_ip);
  put32(d, c.remote_ip);
  put16(d, c.local_port);
  put16(d, c.remote_port);
  put48(d, c.remote_mac);
  put32(d, c.snd_seq0);
  put32(d, c.rcv_seq0);
  put16(d, std::min<uint32_t>(c.peer_buffer >> c.snd_wscale, 0xFFFF));
  put32(d, c.rcv_limit);
  put8(d, 0);
  return d;
}

// Descriptors wait for a free tag, so no two answers in flight share one
void Host::send_descriptor(int op, Connection &c, std::function<void(const uint8_t *)> done) {
  descriptor_queue_.push_back({op, &c, std::move(done)});
}

void Host::issue_descriptors() {
  while (!descriptor_queue_.empty() && pending_.size() < 100 && link_.queued(4) < 4) {
    int tag = next_desc_tag_;
    while (pending_.count(tag) || dropped_tags_.count(tag)) tag = tag == 0x7F ? 1 : tag + 1;
    next_desc_tag_ = tag == 0x7F ? 1 : tag + 1;
    Pending &next = descriptor_queue_.front();
    link_.send(4, descriptor(next.op, tag, *next.conn));
    pending_[tag] = std::move(next.done);
    descriptor_queue_.pop_front();
  }
}

// A descriptor frame of any length. Its tag stays out of use, so a late answer to a frame the
// card should have dropped cannot be taken for another descriptor's.
void Host::send_descriptor_frame(Bytes body, bool answered, std::function<void(const uint8_t *)> done) {
  int tag = next_desc_tag_;
  while (pending_.count(tag) || dropped_tags_.count(tag)) tag = tag == 0x7F ? 1 : tag + 1;
  next_desc_tag_ = tag == 0x7F ? 1 : tag + 1;
  if (body.size() > 1) body[1] = uint8_t(tag);
  if (answered) pending_[tag] = std::move(done);
  else dropped_tags_[tag] = body.size();
  log_line("host: descriptor frame of %zu bytes, tag 0x%02x", body.size(), tag);
  link_.send(4, body);
}

bool Host::stale_generation(int conn, int gen) {
  for (int old : old_generations[conn])
    if (old == gen) {
      stale++;
      return true;
    }
  return false;
}

void Host::install(Connection &c) {
  c.rcv_limit = c.rcv_seq0 + c.host_buffer;
  c.rcv_limit_sent = c.rcv_limit;
  c.state = Connection::INSTALLING;
  send_descriptor(OP_INSTALL, c, [this, &c](const uint8_t *cpl) {
    int status = cpl[2];
    CHECK(cpl[0] == CPL_INSTALL, "install of connection %d answered with op 0x%02x", c.conn, cpl[0]);
    if (status == ST_BUSY && c.after_error >= 0 && !c.busy_seen) {
      c.busy_seen = true;
      c.state = Connection::WAITING;
      log_line("host: install of connection %d refused while its slot is reclaimed", c.conn);
      return;
    }
    CHECK(status == c.expect_status, "install of connection %d: status 0x%02x, expected 0x%02x", c.conn,
          status, c.expect_status);
    if (status == ST_OK) {
      c.gen = cpl[3];
      c.state = Connection::OPEN;
      c.peer_progress_ps = now_ps;
      log_line("host: connection %d open on port %d, generation %d", c.conn, c.port, c.gen);
      reference_install(c);
      if (!c.early_notice.empty()) {
        Bytes body;
        body.swap(c.early_notice);
        apply_notice(c, body);
      }
    } else {
      c.state = Connection::REFUSED;
      log_line("host: install of connection %d refused with 0x%02x", c.conn, status);
    }
  });
}

void Host::close(Connection &c) {
  old_generations[c.conn].push_back(c.gen);
  c.state = Connection::CLOSING;
  send_descriptor(OP_CLOSE, c, [&c](const uint8_t *cpl) {
    CHECK(cpl[0] == CPL_CLOSE && cpl[2] == ST_OK, "close of connection %d answered op 0x%02x status 0x%02x",
          c.conn, cpl[0], cpl[2]);
    uint32_t snd_nxt = get32(cpl + 8), rcv_nxt = get32(cpl + 12);
    c.state = Connection::CLOSED;
    c.closed_ps = now_ps;
    log_line("host: connection %d closed", c.conn);
    reference_close(c);
    if (c.early_close) return;
    CHECK(snd_nxt == uint32_t(c.snd_seq0 + c.host_sent), "close of connection %d: snd_nxt 0x%08x, expected 0x%08x",
          c.conn, snd_nxt, uint32_t(c.snd_seq0 + c.host_sent));
    CHECK(rcv_nxt == uint32_t(c.rcv_seq0 + c.host_received),
          "close of connection %d: rcv_nxt 0x%08x, expected 0x%08x", c.conn, rcv_nxt,
          uint32_t(c.rcv_seq0 + c.host_received));
  });
}

void Host::set_receive_limit(Connection &c) {
  c.rcv_limit_sent = c.rcv_limit;
  send_descriptor(OP_RCV_LIMIT, c, [&c](const uint8_t *cpl) {
    CHECK(cpl[0] == CPL_RCV_LIMIT, "receive limit of connection %d answered with op 0x%02x", c.conn, cpl[0]);
  });
}

Bytes Host::raw_body(const Bytes &frame) {
  Bytes body;
  put16(body, RAW_CONN);
  put8(body, 0);
  put8(body, 0x02);
  put32(body, 0);
  body.insert(body.end(), frame.begin(), frame.end());
  return body;
}

void Host::send_raw(int port, const Bytes &frame) {
  reference_raw(port, frame);
  link_.send(port, raw_body(frame));
}

// The frame may be lost with the old session, so the reference model is not told of it. Nothing
// else may be in flight, because the cold reset drops what the link holds.
void Host::raw_then_cold_reset(int port, const Bytes &frame, int offset, bool bad_crc) {
  CHECK(!busy() && link_.idle(), "host: cold reset of the link with requests or frames in flight");
  link_.cold_reset_after_frame(port, raw_body(frame), offset, bad_crc);
}

// PAYLOAD
// Only a few frames of a port wait in the link, two unless the case asks for more, so the limit
// of a later notice applies.
void Host::send_payload(Connection &c) {
  if (c.state != Connection::OPEN || !c.have_limit || c.host_sent >= c.send_bytes) return;
  if (int(link_.queued(c.port)) >= payload_depth) return;
  uint64_t left = c.send_bytes - c.host_sent;
  int length = int(std::min<uint64_t>(left, c.mss));
  bool last = uint64_t(length) == left;
  uint32_t seq = uint32_t(c.snd_seq0 + c.host_sent);
  if (length == c.mss && !last) {
    if (seq_lt(c.send_limit, seq + c.mss)) return;
  } else if (seq_lt(c.send_limit, seq + length)) {
    return;
  }

  Bytes body;
  put16(body, c.conn);
  put8(body, c.gen);
  put8(body, last ? 0x01 : 0x00);
  put32(body, seq);
  for (int i = 0; i < length; i++) body.push_back(stream_byte(c.send_key, c.host_sent + i));
  log_line("host: payload conn %d +%llu, %d bytes%s", c.conn, (unsigned long long)c.host_sent, length,
           last ? ", last" : "");
  reference_payload(c, seq, &body[8], size_t(length));
  c.host_sent += length;
  c.host_send_ps = now_ps;
  link_.send(c.port, body);
}

void Host::tick() {
  if (!link_.running()) return;
  issue_descriptors();

  if (!register_busy_ && !register_queue_.empty()) {
    Request request = register_queue_.front();
    register_queue_.pop_front();
    int tag = next_register_tag_;
    next_register_tag_ = next_register_tag_ == 0xFF ? 0x80 : next_register_tag_ + 1;
    request.body[0] = uint8_t(tag);
    uint16_t address = uint16_t(get16(&request.body[2]));
    bool write = request.body[1] == 1;
    auto done = request.done;
    register_busy_ = true;
    pending_[tag] = [this, done, address, write](const uint8_t *cpl) {
      register_busy_ = false;
      CHECK(cpl[0] == (write ? CPL_REG_WRITE : CPL_REG_READ), "register 0x%04x answered with op 0x%02x", address,
            cpl[0]);
      if (done) done(get32(cpl + 8), cpl[2]);
    };
    link_.send(5, request.body);
  }

  for (Connection *c : conns) {
    send_payload(*c);
    if (c->state == Connection::OPEN && !c->recv_stalled &&
        seq_lt(c->rcv_limit_sent + c->host_buffer / 4, c->rcv_seq0 + uint32_t(c->host_received) + c->host_buffer)) {
      c->rcv_limit = c->rcv_seq0 + uint32_t(c->host_received) + c->host_buffer;
      set_receive_limit(*c);
    }
  }
}

// CARD TO HOST
void Host::frame(int vc, const Bytes &body) {
  if (vc < 4) receive(vc, body);
  else if (vc == 4) notice(body);
  else completion(body);
}

void Host::receive(int port, const Bytes &body) {
  frames_in++;
  CHECK(body.size() >= 8, "receive frame of %zu bytes on port %d", body.size(), port);
  if (body.size() < 8) return;
  int conn = get16(&body[0]);
  int gen = body[2];
  int flags = body[3];
  uint32_t seq = get32(&body[4]);
  int length = int(body.size()) - 8;

  if (flags & 0x02) {
    CHECK(conn == int(RAW_CONN), "raw receive frame with connection %d", conn);
    if (length >= 12 && get48(&body[8 + 6]) == (0x0200000000F0ull | uint64_t(port))) {
      flood_received[port]++;
      flood_arrivals.push_back(now_ps);
      return;
    }
    // Segments of flows that the card no longer holds come up raw and are expected
    if (length >= 54 && get16(&body[8 + 12]) == 0x0800 && body[8 + 23] == 6) {
      const uint8_t *ip = &body[8 + 14];
      for (Connection *c : conns)
        if (c->port == port && get32(ip + 12) == c->remote_ip && get32(ip + 16) == c->local_ip &&
            get16(ip + 20) == c->remote_port && get16(ip + 22) == c->local_port &&
            (c->abandoned || c->error_planted || c->state == Connection::FAILED ||
             c->state == Connection::CLOSED || c->state == Connection::CLOSING ||
             c->state == Connection::INSTALLING)) {
          stale++;
          return;
        }
    }
    CHECK(!raw_expected[port].empty(), "unexpected raw frame of %d bytes on port %d", length, port);
    if (raw_expected[port].empty()) return;
    Bytes expected = raw_expected[port].front();
    raw_expected[port].pop_front();
    Bytes got(body.begin() + 8, body.end());
    CHECK(got == expected, "raw frame on port %d differs (%zu bytes, expected %zu)", port, got.size(),
          expected.size());
    return;
  }

  Connection *c = find(conn);
  if ((!c || gen != c->gen) && stale_generation(conn, gen)) return;
  if (!c) {
    char head[64] = "";
    for (size_t i = 0; i < 16 && i < body.size(); i++) snprintf(head + 3 * i, 4, "%02x ", body[i]);
    check_fail("receive data for unknown connection %d on port %d, body of %zu bytes: %s", conn, port, body.size(),
               head);
  }
  if (!c) return;
  CHECK(c->port == port, "receive data of connection %d on port %d, installed on %d", conn, port, c->port);
  CHECK(gen == c->gen, "receive data of connection %d with generation %d, expected %d", conn, gen, c->gen);
  uint32_t expected_seq = uint32_t(c->rcv_seq0 + c->host_received);
  CHECK(seq == expected_seq, "receive data of connection %d at 0x%08x, expected 0x%08x", conn, seq, expected_seq);
  CHECK(seq_le(seq + length, c->rcv_limit_sent),
        "receive data of connection %d ends at 0x%08x beyond the receive limit 0x%08x", conn, seq + length,
        c->rcv_limit_sent);
  CHECK(c->host_received + length <= c->recv_bytes, "connection %d delivered %llu bytes of %llu", conn,
        (unsigned long long)(c->host_received + length), (unsigned long long)c->recv_bytes);
  if (seq != expected_seq) return;
  int bad = 0;
  for (int i = 0; i < length; i++) {
    uint8_t expected = stream_byte(c->recv_key, c->host_received + i);
    if (planted_receive_error && i == length / 2) {
      expected ^= 0x80;
      planted_receive_error = false;
    }
    if (body[8 + i] != expected) bad++;
  }
  CHECK(bad == 0, "receive data of connection %d at offset %llu: %d of %d bytes differ", conn,
        (unsigned long long)c->host_received, bad, length);
  c->host_received += length;
}

void Host::notice(const Bytes &body) {
  notices++;
  CHECK(body.size() == 12, "notice of %zu bytes", body.size());
  if (body.size() != 12) return;
  int conn = get16(&body[0]);
  int gen = body[2];
  Connection *c = find(conn);
  if (c && c->state == Connection::INSTALLING) {
    c->early_notice = body;
    return;
  }
  if ((!c || gen != c->gen) && stale_generation(conn, gen)) return;
  CHECK(c != nullptr, "notice for connection %d generation %d, which is not installed", conn, gen);
  if (c) apply_notice(*c, body);
}

void Host::apply_notice(Connection &connection, const Bytes &body) {
  Connection *c = &connection;
  int conn = c->conn;
  int gen = body[2];
  int kind = body[3];
  uint32_t una = get32(&body[4]);
  uint32_t limit = get32(&body[8]);
  CHECK(gen == c->gen, "notice of connection %d with generation %d, expected %d", conn, gen, c->gen);
  CHECK(kind == NOTICE_ACK || kind == NOTICE_WINDOW, "notice of connection %d with kind %d", conn, kind);
  if (kind != NOTICE_ACK) return;

  uint32_t sent_end = uint32_t(c->snd_seq0 + c->host_sent);
  CHECK(seq_le(una, sent_end), "notice of connection %d: snd_una 0x%08x beyond the bytes sent 0x%08x", conn, una,
        sent_end);
  CHECK(!c->have_limit || seq_le(c->notice_una, una), "notice of connection %d: snd_una went back to 0x%08x",
        conn, una);

  // The limit may never let the chain pass its quota
  uint32_t head_base = c->snd_seq0 + ((una - c->snd_seq0) & ~uint32_t(page_size - 1));
  uint64_t chain = uint32_t(limit - head_base);
  CHECK(chain <= uint64_t(c->quota) * page_size,
        "notice of connection %d: limit 0x%08x is %llu bytes past the head page, quota %d pages", conn, limit,
        (unsigned long long)chain, c->quota);
  CHECK(seq_le(limit, c->peer_right_edge),
        "notice of connection %d: limit 0x%08x beyond the peer's window edge 0x%08x", conn, limit,
        c->peer_right_edge);

  log_line("host: notice conn %d una +%u limit +%u", conn, una - c->snd_seq0, limit - c->snd_seq0);
  reference_acked(*c, una);
  c->notice_una = una;
  c->send_limit = limit;
  c->have_limit = true;
}

void Host::completion(const Bytes &body) {
  completions++;
  CHECK(body.size() == 16, "completion of %zu bytes", body.size());
  if (body.size() != 16) return;
  int op = body[0];
  int tag = body[1];
  if (op == CPL_CONN_ERROR) {
    int conn = get16(&body[4]);
    Connection *c = find(conn);
    CHECK(tag == 0, "CPL_CONN_ERROR with tag 0x%02x", tag);
    log_line("host: card closed connection %d with status 0x%02x", conn, body[2]);
    if (c) old_generations[conn].push_back(c->gen);
    if (c && on_conn_error) on_conn_error(*c, body[2]);
    else CHECK(false, "card closed connection %d with status 0x%02x", conn, body[2]);
    return;
  }
  // The card closes a failed connection on its own and frees the slot with tag 0
  if (op == CPL_CLOSE && tag == 0) {
    int conn = get16(&body[4]);
    for (Connection *c : conns)
      if (c->conn == conn && c->state == Connection::FAILED) {
        c->state = Connection::CLOSED;
        c->closed_ps = now_ps;
        log_line("host: slot of failed connection %d is free", conn);
        reference_close(*c);
        return;
      }
    CHECK(false, "CPL_CLOSE with tag 0 for connection %d that did not fail", conn);
    return;
  }
  auto dropped = dropped_tags_.find(tag);
  if (dropped != dropped_tags_.end()) {
    check_fail("descriptor frame of %zu bytes with tag 0x%02x was executed, completion op 0x%02x status 0x%02x",
               dropped->second, tag, op, body[2]);
    return;
  }
  auto found = pending_.find(tag);
  CHECK(found != pending_.end(), "completion op 0x%02x with unknown tag 0x%02x", op, tag);
  if (found == pending_.end()) return;
  auto done = found->second;
  pending_.erase(found);
  done(body.data());
}
