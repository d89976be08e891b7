#include "link.h"

#include <algorithm>
#include <cstring>

HostLink::HostLink(int session) : session_(session & 0x3FF) {
  memset(previous_nibble_, 0, sizeof previous_nibble_);
  memset(rotation_, 0, sizeof rotation_);
  memset(candidate_, 0, sizeof candidate_);
  for (int vc = 0; vc < VCS; vc++) {
    capacity_[vc] = vc < 4 ? 1024 : 256;
    stalled_[vc] = false;
  }
  reinitialise();
  mode_ = TRAINING;
}

uint64_t HostLink::control_word(int type, int vc, int seq, int value) {
  uint64_t word = (0xA5ull << 40) | (uint64_t(type & 0xF) << 36) | (uint64_t(vc & 0xF) << 32) |
                  (uint64_t(seq & 0xFFF) << 20) | (uint64_t(value & 0xFFF) << 8);
  return word | crc8_link(word);
}

uint64_t HostLink::init_word(bool reply) {
  int echo = stale_echo >= 0 ? stale_echo : far_session_;
  int value = (init_got_ ? (1 << 11) | echo : 0) | (reply ? 1 << 10 : 0);
  if (init_got_ && echo == far_session_) valid_seen_sent_ = true;
  if (init_got_ && !reply && cold_armed_) {
    cold_countdown_ = cold_after_init_seen;
    cold_armed_ = false;
  }
  return control_word(T_INIT, 0, session_, value);
}

// COLD RESET OF THE LINK LAYER
void HostLink::reinitialise() {
  cold_ = true;
  init_got_ = false;
  valid_seen_sent_ = false;
  send_init_ = init_reply_ = false;
  resume_got_ = resume_done_ = true;
  send_resume_ = resume_reply_ = false;
  nes_ = 0;
  ack_pending_ = nak_pending_ = nak_out_ = false;
  bad_run_ = 0;
  in_frame_ = false;
  next_seq_ = 0;
  counts.frames_abandoned += replay_.size();
  replay_.clear();
  send_index_ = 0;
  release_timer_ = 0;
  exchange_timer_ = 0;
  for (int vc = 0; vc < VCS; vc++) {
    far_limit_[vc] = 0;
    used_[vc] = 0;
    consumed_[vc] = 0;
    charged_[vc] = 0;
    granted_[vc] = uint16_t(capacity_[vc]);
    credit_pending_[vc] = false;
    credit_sent_[vc] = false;
    held_[vc].clear();
    send_queue_[vc].clear();
  }
  stale_words_.clear();
}

void HostLink::cold_reset() {
  log_line("host link: host cold reset, session %d", (session_ + 1) & 0x3FF);
  reinitialise();
  session_ = (session_ + 1) & 0x3FF;
  lose_lock("host cold reset");
  counts.lock_losses--;
}

// The lanes stay trained, so the exchange starts at once without TRAIN or READY words
void HostLink::cold_reset_trained() {
  log_line("host link: host cold reset with trained lanes, session %d", (session_ + 1) & 0x3FF);
  reinitialise();
  session_ = (session_ + 1) & 0x3FF;
  mode_ = COLD_EXCHANGE;
  exchange_timer_ = 0;
}

void HostLink::cold_reset_after_frame(int vc, Bytes body, int offset, bool bad_crc) {
  marked_body_ = std::move(body);
  marked_vc_ = vc;
  marked_offset_ = std::max(1, offset);
  marked_waiting_ = true;
  marked_bad_ = bad_crc;
}

void HostLink::abandon_marked(const char *why) {
  if (!marked_on_wire_ && init_gap_ == 0) return;
  check_fail("host link: %s between the frame ahead of the cold-reset INIT and the INIT", why);
  marked_on_wire_ = false;
  init_gap_ = 0;
}

void HostLink::enter_running() {
  cold_ = false;
  mode_ = RUNNING;
  naks_at_running = counts.naks_received;
  send_all_credits();
  log_line("host link: running after the cold exchange, session %d, card session %d", session_, far_session_);
  if (on_cold_running) on_cold_running();
}

void HostLink::send_all_credits() {
  for (int vc = 0; vc < VCS; vc++) credit_pending_[vc] = true;
  credit_timer_ = 0;
}

void HostLink::drop_owed_answers() {
  init_reply_ = resume_reply_ = false;
}

void HostLink::check_not_cold(const char *what) {
  CHECK(!((cold_ || strict_echo) && locked_ && init_got_ && !valid_seen_sent_),
        "host link: card sent %s in its cold exchange before an INIT echoing its session %d arrived", what,
        far_session_);
}

// PHYSICAL RECEIVE
void HostLink::receive_raw(uint64_t raw, bool clock_seen) {
  counts.words++;
  if (!clock_seen) {
    if (++stopped_words_ == 96 && locked_) lose_lock("forwarded clock stopped");
    return;
  }
  stopped_words_ = 0;

  uint8_t history[12];
  for (int k = 0; k < 12; k++) {
    uint8_t nibble = (raw >> (4 * k)) & 0xF;
    history[k] = uint8_t((previous_nibble_[k] << 4) | nibble);
    previous_nibble_[k] = nibble;
  }

  if (!locked_) {
    bool valid = true;
    int kind = -1;
    bool same = true;
    for (int k = 0; k < 12 && valid; k++) {
      int found = -1;
      for (int r = 0; r < 4; r++) {
        int nibble = (history[k] >> r) & 0xF;
        if (nibble == 0xC || nibble == 0xE) {
          found = r;
          if (kind < 0) kind = nibble;
          else if (kind != nibble) valid = false;
          break;
        }
      }
      if (found < 0) valid = false;
      else if (found != candidate_[k]) same = false;
      if (found >= 0) candidate_[k] = found;
    }
    if (!valid) lock_count_ = 0;
    else if (same && lock_count_ > 0) lock_count_++;
    else lock_count_ = 1;
    if (lock_count_ >= 64) {
      locked_ = true;
      memcpy(rotation_, candidate_, sizeof rotation_);
      since_pattern_ = 0;
      far_ready_run_ = 0;
      log_line("host link: receiver locked");
    }
    return;
  }

  uint64_t word = 0;
  for (int k = 0; k < 12; k++) word |= uint64_t((history[k] >> rotation_[k]) & 0xF) << (4 * k);
  decode(word);
}

void HostLink::lose_lock(const char *why) {
  counts.lock_losses++;
  log_line("host link: lock lost (%s)", why);
  abandon_marked(why);
  locked_ = false;
  lock_count_ = 0;
  in_frame_ = false;
  bad_run_ = 0;
  mode_ = TRAINING;
  ready_sent_ = 0;
  far_ready_run_ = 0;
  far_link_word_ = false;
  wire_.clear();
  wire_index_ = 0;
  drop_owed_answers();
  if (!cold_) resume_got_ = resume_done_ = false;
}

void HostLink::decode(uint64_t word) {
  bool pattern = word == TRAIN_WORD || word == READY_WORD;
  if (pattern) {
    if (mode_ == RUNNING && !in_frame_) {
      uint64_t gap = counts.words - last_sync_word_;
      if (gap > counts.sync_gap_max) counts.sync_gap_max = gap;
      CHECK(last_sync_word_ == 0 || gap <= 512, "host link: %llu words between sync words",
            (unsigned long long)gap);
    }
    last_sync_word_ = counts.words;
    since_pattern_ = 0;
  } else if (++since_pattern_ > 1024) {
    lose_lock("no sync word for 1,024 words");
    return;
  }

  if (in_frame_ && word != TRAIN_WORD) {
    frame_words_.push_back(word);
    if (--frame_words_left_ == 0) finish_frame();
    return;
  }
  in_frame_ = false;

  if (word == TRAIN_WORD) {
    far_ready_run_ = 0;
    far_link_word_ = false;
    if (mode_ != TRAINING) {
      counts.far_retrains++;
      log_line("host link: card retrains");
      abandon_marked("card retrains");
      mode_ = TRAINING;
      ready_sent_ = 0;
      wire_.clear();
      wire_index_ = 0;
      drop_owed_answers();
      if (!cold_) resume_got_ = resume_done_ = false;
    }
    return;
  }
  if (word == READY_WORD) {
    far_ready_run_++;
    return;
  }
  far_ready_run_ = 0;
  if ((word >> 40) == 0xA5) {
    far_link_word_ = true;
    receive_link_word(word);
  }
}

void HostLink::receive_link_word(uint64_t word) {
  int type = (word >> 36) & 0xF;
  int vc = (word >> 32) & 0xF;
  int seq = (word >> 20) & 0xFFF;
  int value = (word >> 8) & 0xFFF;
  bool good = crc8_link(word) == (word & 0xFF) && vc < VCS && type >= T_FRAME && type <= T_INIT;
  if (type == T_FRAME && (value == 0 || value > 1530)) good = false;

  if (!good) {
    counts.header_errors++;
    if (!cold_ && !nak_out_) nak_pending_ = nak_out_ = true;
    if (++bad_run_ >= 8) lose_lock("8 bad frames in a row");
    return;
  }

  switch (type) {
    case T_FRAME:
      in_frame_ = true;
      frame_header_ = word;
      frame_words_left_ = (value + 5) / 6 + 1;
      frame_words_.clear();
      break;

    case T_ACK:
    case T_NAK:
      if (type == T_NAK) {
        counts.naks_received++;
        last_nak = seq;
        last_nak_ps = now_ps;
      }
      check_not_cold(type == T_NAK ? "NAK" : "ACK");
      if (!cold_) release(seq, type == T_NAK, type == T_NAK ? "NAK" : "ACK");
      break;

    case T_CREDIT:
      check_not_cold("CREDIT");
      if (!cold_) far_limit_[vc] = uint16_t(value);
      break;

    case T_RESUME: {
      if (cold_) break;
      bool seen = value & 1, reply = value & 2;
      bool was_done = resume_done_;
      if (!resume_got_) {
        release(seq, true, "RESUME");
        resume_got_ = true;
        send_resume_ = true;
      } else {
        release(seq, !seen, "RESUME");
      }
      if (seen) resume_done_ = true;
      if (was_done && !reply) resume_reply_ = true;
      if (mode_ == RESUME_EXCHANGE && resume_done_) mode_ = RUNNING;
      break;
    }

    case T_INIT: {
      int session = seq & 0x3FF;
      bool seen = (value >> 11) & 1, reply = (value >> 10) & 1;
      int echo = value & 0x3FF;
      if (!cold_) {
        if (seen && session == far_session_) {
          if (!reply) init_reply_ = true;
          break;
        }
        counts.cold_sessions++;
        log_line("host link: card started session %d", session);
        CHECK(session == ((far_session_ + 1) & 0x3FF),
              "host link: card session %d follows session %d, the session number must step by one", session,
              far_session_);
        Mode was = mode_;
        reinitialise();
        session_ = (session_ + 1) & 0x3FF;
        mode_ = was == TRAINING ? TRAINING : COLD_EXCHANGE;
        if (on_cold_reset) on_cold_reset();
      }
      // The next INIT with seen set goes to a running card, which owes an answer to it
      if (seen && ignore_seen_inits > 0) {
        ignore_seen_inits--;
        cold_armed_ = cold_after_init_seen > 0;
        break;
      }
      CHECK(!seen || echo == session_ || !locked_,
            "host link: card INIT with seen set echoes session %d, the host's session is %d", echo, session_);
      if (init_got_ && session != far_session_)
        CHECK(session == ((far_session_ + 1) & 0x3FF),
              "host link: card session %d follows session %d, the session number must step by one", session,
              far_session_);
      if (!init_got_ || session != far_session_) {
        valid_seen_sent_ = false;
        if (!slow_init_seen) send_init_ = true;
      }
      far_session_ = session;
      init_got_ = true;
      if (seen && echo == session_ && mode_ == COLD_EXCHANGE) enter_running();
      break;
    }
  }
}

void HostLink::finish_frame() {
  in_frame_ = false;
  int vc = (frame_header_ >> 32) & 0xF;
  int seq = (frame_header_ >> 20) & 0xFFF;
  int length = (frame_header_ >> 8) & 0xFFF;

  std::vector<uint64_t> covered;
  covered.push_back(frame_header_);
  covered.insert(covered.end(), frame_words_.begin(), frame_words_.end() - 1);
  uint64_t crc_word = frame_words_.back();
  bool good = (crc_word & 0xFFFF) == 0 && uint32_t(crc_word >> 16) == crc32_words(covered);

  if (good) check_not_cold("a frame");
  if (cold_) return;
  if (!good) {
    counts.crc_errors++;
    if (seq == nes_ || !nak_out_) nak_pending_ = nak_out_ = true;
    if (++bad_run_ >= 8) lose_lock("8 bad frames in a row");
    return;
  }

  int distance = (seq - nes_) & 0xFFF;
  if (distance == 0) {
    bad_run_ = 0;
    nes_ = (nes_ + 1) & 0xFFF;
    nak_out_ = false;
    ack_pending_ = true;
    counts.frames_received++;

    int cost = (length + 3) / 4;
    CHECK(credit_sent_[vc], "host link: card sent a frame on VC %d before the host's CREDIT of this session", vc);
    charged_[vc] = uint16_t((charged_[vc] + cost) & 0xFFF);
    CHECK(((granted_[vc] - charged_[vc]) & 0xFFF) < 2048,
          "host link: card overran the credit limit of VC %d (limit %d, used %d)", vc, granted_[vc],
          charged_[vc]);

    Bytes body;
    body.reserve(length);
    for (int i = 0; i < length; i++) body.push_back(uint8_t(frame_words_[i / 6] >> (40 - 8 * (i % 6))));
    if (stalled_[vc] || !held_[vc].empty()) held_[vc].emplace_back(vc, std::move(body));
    else consume(vc, body);
  } else if (distance >= 2048) {
    counts.duplicates++;
    ack_pending_ = true;
  } else if (!nak_out_) {
    nak_pending_ = nak_out_ = true;
  }
}

void HostLink::consume(int vc, const Bytes &body) {
  consumed_[vc] = uint16_t((consumed_[vc] + (body.size() + 3) / 4) & 0xFFF);
  grant(vc);
  if (on_frame) on_frame(vc, body);
}

void HostLink::grant(int vc) {
  uint16_t limit = uint16_t((consumed_[vc] + capacity_[vc]) & 0xFFF);
  if (limit != granted_[vc]) {
    granted_[vc] = limit;
    credit_pending_[vc] = true;
  }
}

void HostLink::set_stall(int vc, bool stall) {
  stalled_[vc] = stall;
  while (!stall && !held_[vc].empty()) {
    Bytes body = std::move(held_[vc].front().second);
    held_[vc].pop_front();
    consume(vc, body);
  }
}

// TRANSMIT LINK LAYER
void HostLink::send(int vc, Bytes body) { send_queue_[vc].push_back(std::move(body)); }

bool HostLink::idle() const {
  if (!replay_.empty() || marked_waiting_) return false;
  for (int vc = 0; vc < VCS; vc++)
    if (!send_queue_[vc].empty()) return false;
  return true;
}

void HostLink::release(int n, bool replay, const char *what) {
  int oldest = replay_.empty() ? next_seq_ : replay_.front().seq;
  int offset = (n - oldest) & 0xFFF;
  if (offset > int(replay_.size())) {
    counts.bad_acks++;
    log_line("host link: %s %d outside %d..%d ignored", what, n, oldest, next_seq_);
    return;
  }
  for (int i = 0; i < offset; i++) replay_.pop_front();
  counts.frames_acknowledged += offset;
  send_index_ = send_index_ > size_t(offset) ? send_index_ - offset : 0;
  if (offset > 0) release_timer_ = 0;
  if (replay && send_index_ > 0) {
    send_index_ = 0;
    counts.frames_replayed += replay_.size();
  }
}

bool HostLink::fits(int vc, const Bytes &body) const {
  int cost = int(body.size() + 3) / 4;
  return replay_.size() < 64 && ((far_limit_[vc] - used_[vc]) & 0xFFF) >= cost;
}

void HostLink::append_frame(int vc, const Bytes &body) {
  Frame frame;
  frame.vc = vc;
  frame.seq = next_seq_;
  frame.words.push_back(control_word(T_FRAME, vc, next_seq_, int(body.size())));
  for (size_t at = 0; at < body.size(); at += 6) {
    uint64_t word = 0;
    for (size_t j = 0; j < 6; j++) word = (word << 8) | (at + j < body.size() ? body[at + j] : 0);
    frame.words.push_back(word);
  }
  frame.words.push_back(uint64_t(crc32_words(frame.words)) << 16);
  replay_.push_back(std::move(frame));
  used_[vc] = uint16_t((used_[vc] + (body.size() + 3) / 4) & 0xFFF);
  next_seq_ = (next_seq_ + 1) & 0xFFF;
  counts.frames_sent++;
}

bool HostLink::admit_frame() {
  for (int i = 0; i < VCS; i++) {
    int vc = (next_vc_ + i) % VCS;
    if (send_queue_[vc].empty() || !fits(vc, send_queue_[vc].front())) continue;
    append_frame(vc, send_queue_[vc].front());
    send_queue_[vc].pop_front();
    next_vc_ = (vc + 1) % VCS;
    return true;
  }
  return false;
}

void HostLink::start_operation() {
  exchange_timer_ = 0;
  if (cold_) {
    mode_ = COLD_EXCHANGE;
    send_init_ = !hold_init;
    log_line("host link: trained, cold exchange in session %d", session_);
    return;
  }
  mode_ = resume_done_ ? RUNNING : RESUME_EXCHANGE;
  send_resume_ = true;
  counts.resumes++;
  log_line("host link: trained, resume exchange");
  if (stale_controls) {
    stale_controls = false;
    stale_words_.push_back(control_word(T_ACK, 0, nes_, 0));
    stale_words_.push_back(control_word(T_NAK, 0, nes_, 0));
    for (int vc = 0; vc < VCS; vc++) stale_words_.push_back(control_word(T_CREDIT, vc, 0, 2047));
  }
}

uint64_t HostLink::transmit_word() {
  since_sync_++;
  if (wire_index_ < wire_.size()) {
    uint64_t word = wire_[wire_index_++];
    if (wire_index_ == wire_.size()) {
      wire_.clear();
      wire_index_ = 0;
      if (marked_on_wire_) init_gap_ = marked_offset_;
      marked_on_wire_ = false;
    }
    return word;
  }

  // Idle words up to the INIT, which no sync or control word may delay
  if (init_gap_ > 0) {
    if (--init_gap_ > 0) return 0;
    naks_at_init = counts.naks_received;
    init_ps = now_ps;
    cold_reset_trained();
    return init_word(false);
  }

  if (mode_ == TRAINING) {
    if (!locked_) {
      ready_sent_ = 0;
      return TRAIN_WORD;
    }
    since_sync_ = 0;
    if (++ready_sent_ >= 64 && (far_ready_run_ >= 64 || far_link_word_)) start_operation();
    return READY_WORD;
  }

  if (cold_countdown_ > 0 && --cold_countdown_ == 0) {
    cold_reset();
    return TRAIN_WORD;
  }
  if (!stale_words_.empty()) {
    uint64_t word = stale_words_.front();
    stale_words_.pop_front();
    return word;
  }
  if (since_sync_ >= 256) {
    since_sync_ = 0;
    return READY_WORD;
  }

  // COLD-RESET EXCHANGE
  if (cold_) {
    if (++exchange_timer_ >= 256) {
      exchange_timer_ = 0;
      send_init_ = !hold_init;
    }
    if (send_init_ && !hold_init) {
      send_init_ = false;
      return init_word(false);
    }
    return 0;
  }
  if (init_reply_) {
    init_reply_ = false;
    send_all_credits();
    return init_word(true);
  }

  // RESUME EXCHANGE
  if (mode_ == RESUME_EXCHANGE && !resume_done_ && ++exchange_timer_ >= 256) {
    exchange_timer_ = 0;
    send_resume_ = true;
  }
  if (send_resume_) {
    send_resume_ = false;
    send_all_credits();
    return control_word(T_RESUME, 0, nes_, resume_got_ ? 1 : 0);
  }
  if (resume_reply_) {
    resume_reply_ = false;
    send_all_credits();
    return control_word(T_RESUME, 0, nes_, 3);
  }
  if (mode_ == RESUME_EXCHANGE && !resume_got_) return 0;

  if (!replay_.empty() && send_index_ > 0 && ++release_timer_ >= 8192) {
    release_timer_ = 0;
    send_index_ = 0;
    counts.frames_replayed += replay_.size();
    log_line("host link: replay timer expired");
  }
  if (nak_pending_) {
    nak_pending_ = false;
    counts.naks_sent++;
    return control_word(T_NAK, 0, nes_, 0);
  }
  if (ack_pending_) {
    ack_pending_ = false;
    if (drop_acks_ > 0) drop_acks_--;
    else return control_word(T_ACK, 0, nes_, 0);
  }
  if (++credit_timer_ >= 4096) send_all_credits();
  for (int vc = 0; vc < VCS; vc++)
    if (credit_pending_[vc]) {
      credit_pending_[vc] = false;
      credit_sent_[vc] = true;
      return control_word(T_CREDIT, vc, 0, granted_[vc]);
    }

  // FRAMES
  bool frames_allowed = mode_ == RUNNING || (mode_ == RESUME_EXCHANGE && resume_got_);
  if (!frames_allowed) return 0;
  bool first = false, marked = false;
  if (send_index_ >= replay_.size() && marked_waiting_) {
    // The marked frame goes alone, so no other frame leaves until the INIT
    if (!fits(marked_vc_, marked_body_)) return 0;
    append_frame(marked_vc_, marked_body_);
    marked_waiting_ = false;
    first = marked = true;
    if (marked_bad_) corrupt_crc_++;
  } else if (send_index_ >= replay_.size()) {
    if (!admit_frame()) return 0;
    first = true;
  }

  Frame &frame = replay_[send_index_];
  send_index_++;
  wire_ = frame.words;
  if (corrupt_run_ > 0) {
    corrupt_run_--;
    wire_.back() ^= 1ull << 30;
    log_line("host link: frame %d sent with a bad CRC in a run", frame.seq);
  } else if (first && corrupt_crc_ > 0) {
    corrupt_crc_--;
    wire_.back() ^= 1ull << 30;
    log_line("host link: frame %d sent with a bad CRC", frame.seq);
  } else if (first && corrupt_header_ > 0) {
    corrupt_header_--;
    wire_.front() ^= 1ull;
    log_line("host link: frame %d sent with a bad header check", frame.seq);
  }
  bool fault_due = header_fault_seq_ >= 0 ? frame.seq == header_fault_seq_
                                          : first && (header_fault_vc_ < 0 || frame.vc == header_fault_vc_);
  if (header_fault_left_ > 0 && fault_due) {
    header_fault_seq_ = frame.seq;
    wire_.front() = faulty_header(wire_.front());
    counts.bad_headers_sent++;
    log_line("host link: frame %d on VC %d sent with header %012llx", frame.seq, frame.vc,
             (unsigned long long)wire_.front());
    if (--header_fault_left_ == 0) header_fault_seq_ = -1;
  }
  if (marked) {
    marked_on_wire_ = true;
    log_line("host link: frame %d on VC %d of %zu bytes%s, the INIT follows %d words after its CRC word", frame.seq,
             frame.vc, marked_body_.size(), marked_bad_ ? " with a bad CRC" : "", marked_offset_);
  }
  wire_index_ = 1;
  return wire_[0];
}

// HEADER FAULTS
void HostLink::bad_header(HeaderFault fault, int count, int vc) {
  header_fault_ = fault;
  header_fault_left_ = count;
  header_fault_vc_ = vc;
  header_fault_seq_ = -1;
}

// A field fault keeps the check right, so only the field itself can make the header bad
uint64_t HostLink::faulty_header(uint64_t header) {
  if (header_fault_ == HEADER_CHECK) return header ^ 1ull;
  int type = (header >> 36) & 0xF, vc = (header >> 32) & 0xF;
  int seq = (header >> 20) & 0xFFF, value = (header >> 8) & 0xFFF;
  if (header_fault_ == HEADER_VC) vc = VCS;
  else if (header_fault_ == HEADER_ZERO) value = 0;
  else value = 1469;
  return control_word(type, vc, seq, value);
}

std::string HostLink::describe() const {
  char text[512];
  snprintf(text, sizeof text,
           "sent %llu replayed %llu received %llu duplicates %llu crc_errors %llu header_errors %llu "
           "naks_sent %llu naks_received %llu lock_losses %llu card_retrains %llu cold %llu resumes %llu "
           "sync_gap_max %llu bad_headers_sent %llu acknowledged %llu abandoned %llu",
           (unsigned long long)counts.frames_sent, (unsigned long long)counts.frames_replayed,
           (unsigned long long)counts.frames_received, (unsigned long long)counts.duplicates,
           (unsigned long long)counts.crc_errors, (unsigned long long)counts.header_errors,
           (unsigned long long)counts.naks_sent, (unsigned long long)counts.naks_received,
           (unsigned long long)counts.lock_losses, (unsigned long long)counts.far_retrains,
           (unsigned long long)counts.cold_sessions, (unsigned long long)counts.resumes,
           (unsigned long long)counts.sync_gap_max, (unsigned long long)counts.bad_headers_sent,
           (unsigned long long)counts.frames_acknowledged, (unsigned long long)counts.frames_abandoned);
  return text;
}
