#pragma once

#include "common.h"

// Host end of the host link, written from the card's host-link document.
class HostLink {
 public:
  static constexpr int VCS = 6;
  static constexpr uint64_t TRAIN_WORD = 0xCCCCCCCCCCCCull;
  static constexpr uint64_t READY_WORD = 0xEEEEEEEEEEEEull;
  static constexpr uint64_t WORD_MASK = 0xFFFFFFFFFFFFull;

  enum Type { T_FRAME = 1, T_ACK = 2, T_NAK = 3, T_CREDIT = 4, T_RESUME = 5, T_INIT = 6 };
  enum Mode { TRAINING, COLD_EXCHANGE, RESUME_EXCHANGE, RUNNING };

  explicit HostLink(int session = 0);

  // PHYSICAL SIDE, once per host word clock
  uint64_t transmit_word();
  void receive_raw(uint64_t raw, bool clock_seen);

  // LINK LAYER SERVICE
  void send(int vc, Bytes body);
  size_t queued(int vc) const { return send_queue_[vc].size(); }
  bool idle() const;                     // nothing queued, nothing unacknowledged
  bool running() const { return mode_ == RUNNING; }
  bool locked() const { return locked_; }
  bool cold() const { return cold_; }
  Mode mode() const { return mode_; }
  std::function<void(int vc, const Bytes &body)> on_frame;
  std::function<void()> on_cold_reset;   // the card started a new session
  std::function<void()> on_cold_running;  // this end left its cold-reset exchange

  // Outbound credits the host grants, in 4-byte credits per VC
  void set_capacity(int vc, int credits) { capacity_[vc] = credits; }
  void set_stall(int vc, bool stall);

  // FAULTS
  void corrupt_frames(int count) { corrupt_crc_ += count; }
  void corrupt_run(int count) { corrupt_run_ += count; }  // replays included
  void corrupt_header(int count) { corrupt_header_ += count; }
  void lose_acks(int count) { drop_acks_ += count; }
  enum HeaderFault { HEADER_CHECK, HEADER_VC, HEADER_ZERO, HEADER_LONG };
  void bad_header(HeaderFault fault, int count, int vc);  // next new frame, first copy and replays
  void cold_reset();                     // new session of this end, with a retrain

  // New session of this end with the lanes kept trained. Its INIT leaves exactly OFFSET words
  // after the CRC word of the given frame, with idle words between. A bad frame leaves with a
  // wrong CRC, as link_crc sends one.
  void cold_reset_after_frame(int vc, Bytes body, int offset, bool bad_crc = false);
  bool cold_reset_waiting() const { return marked_waiting_ || marked_on_wire_ || init_gap_ > 0; }
  uint64_t naks_at_init = 0;             // NAK words received when the INIT left
  uint64_t naks_at_running = 0;          // and when the last cold exchange ended
  uint64_t init_ps = 0;                  // time the INIT left
  int last_nak = -1;                     // number named by the last NAK word
  uint64_t last_nak_ps = 0;

  // Settings that stage the link model's counterexamples
  bool hold_init = false;                // send no INIT at all
  bool slow_init_seen = false;           // set seen only on the 256-word repeat
  bool stale_controls = false;           // old ACK, NAK and CREDIT words right after the next retrain
  int cold_after_init_seen = 0;          // cold reset this many words after an INIT with seen set
  int stale_echo = -1;                   // echo this session number instead of the card's
  int ignore_seen_inits = 0;             // the card's INITs with seen set that are taken as lost
  bool strict_echo = false;              // the card may not run before a true echo, even if the host runs
  int far_session() const { return far_session_; }
  bool far_session_known() const { return init_got_; }

  // COUNTS FOR THE REPORT
  struct Counts {
    uint64_t frames_sent = 0, frames_replayed = 0, frames_received = 0, duplicates = 0;
    uint64_t crc_errors = 0, header_errors = 0, naks_sent = 0, naks_received = 0;
    uint64_t lock_losses = 0, far_retrains = 0, cold_sessions = 0, resumes = 0;
    uint64_t bad_acks = 0, words = 0, sync_gap_max = 0, bad_headers_sent = 0;
    uint64_t frames_acknowledged = 0;  // released from the replay buffer by ACK, NAK or RESUME
    uint64_t frames_abandoned = 0;     // dropped from the replay buffer at a re-initialisation
  } counts;

  std::string describe() const;

 private:
  struct Frame {
    int vc;
    int seq;
    std::vector<uint64_t> words;
  };

  // PHYSICAL RECEIVE
  uint8_t previous_nibble_[12];
  int rotation_[12];
  int candidate_[12];
  bool locked_ = false;
  int lock_count_ = 0;
  int since_pattern_ = 0;
  int stopped_words_ = 0;
  int far_ready_run_ = 0;
  bool far_link_word_ = false;
  uint64_t last_sync_word_ = 0;

  void lose_lock(const char *why);
  void decode(uint64_t word);
  void receive_link_word(uint64_t word);
  void finish_frame();

  // LINK MODE
  Mode mode_ = TRAINING;
  bool cold_ = true;
  int session_ = 0;
  int far_session_ = 0;
  bool init_got_ = false;
  bool valid_seen_sent_ = false;   // an INIT with seen and the right echo left in this exchange
  bool resume_got_ = true, resume_done_ = true;
  bool send_init_ = false, init_reply_ = false;
  bool send_resume_ = false, resume_reply_ = false;
  int ready_sent_ = 0;
  int exchange_timer_ = 0;
  int credit_timer_ = 0;
  int cold_countdown_ = 0;
  bool cold_armed_ = false;
  void start_operation();
  void reinitialise();
  void enter_running();
  void drop_owed_answers();

  // RECEIVE LINK LAYER
  int nes_ = 0;
  bool ack_pending_ = false, nak_pending_ = false, nak_out_ = false;
  int bad_run_ = 0;
  bool in_frame_ = false;
  uint64_t frame_header_ = 0;
  int frame_words_left_ = 0;
  std::vector<uint64_t> frame_words_;
  uint16_t granted_[VCS], consumed_[VCS], charged_[VCS];
  int capacity_[VCS];
  bool stalled_[VCS];
  std::deque<std::pair<int, Bytes>> held_[VCS];
  bool credit_pending_[VCS];
  bool credit_sent_[VCS];           // a CREDIT word for the VC left in this session
  void consume(int vc, const Bytes &body);
  void grant(int vc);
  void send_all_credits();
  void check_not_cold(const char *what);

  // TRANSMIT LINK LAYER
  int next_seq_ = 0;
  std::deque<Frame> replay_;
  size_t send_index_ = 0;
  int release_timer_ = 0;
  uint16_t far_limit_[VCS], used_[VCS];
  std::deque<Bytes> send_queue_[VCS];
  int next_vc_ = 0;
  std::vector<uint64_t> wire_;
  size_t wire_index_ = 0;
  int since_sync_ = 0;
  int corrupt_crc_ = 0, corrupt_header_ = 0, drop_acks_ = 0, corrupt_run_ = 0;
  std::deque<uint64_t> stale_words_;
  HeaderFault header_fault_ = HEADER_CHECK;
  int header_fault_left_ = 0, header_fault_vc_ = -1, header_fault_seq_ = -1;

  // COLD RESET AFTER A FRAME
  Bytes marked_body_;
  int marked_vc_ = 0, marked_offset_ = 0;
  bool marked_waiting_ = false, marked_on_wire_ = false, marked_bad_ = false;
  int init_gap_ = 0;                     // words left until the INIT, the INIT included
  void cold_reset_trained();
  void abandon_marked(const char *why);

  void release(int n, bool replay, const char *what);
  bool fits(int vc, const Bytes &body) const;
  void append_frame(int vc, const Bytes &body);
  bool admit_frame();
  uint64_t control_word(int type, int vc, int seq, int value);
  uint64_t faulty_header(uint64_t header);
  uint64_t init_word(bool reply);
};
