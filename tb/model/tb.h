#pragma once

#include "common.h"
#include "link.h"

constexpr int PORTS = 4;
constexpr int CHANNELS = 2;
constexpr int PAGES = 16384;
constexpr uint32_t RAW_CONN = 0xFFFF;
constexpr uint16_t RAW_ETHERTYPE = 0x88B5;

// Descriptor and completion codes of the specification
enum { OP_INSTALL = 1, OP_CLOSE = 2, OP_RCV_LIMIT = 3 };
enum { CPL_INSTALL = 1, CPL_CLOSE = 2, CPL_RCV_LIMIT = 3, CPL_REG_READ = 0x10, CPL_REG_WRITE = 0x11,
       CPL_CONN_ERROR = 0x20 };
enum { ST_OK = 0, ST_NO_SLOT = 1, ST_QUOTA = 2, ST_BUSY = 3, ST_BAD_ARG = 4, ST_STALE_GEN = 5,
       ST_REG_TIMEOUT = 6, ST_DOUBLE_ERR = 0x10, ST_PEER_RESET = 0x11, ST_RETRY_LIMIT = 0x12,
       ST_MEM_LOST = 0x13, ST_HOST_ERROR = 0x14 };
enum { NOTICE_ACK = 1, NOTICE_WINDOW = 2 };

// One offloaded connection, seen by the host driver and by the peer of its port
struct Connection {
  int index = 0;
  int conn = 0;
  int port = 0;
  int gen = -1;
  int round = 0;                    // 0 before a core reset, 1 after
  bool abandoned = false;           // lost in a core reset, not checked for completion
  enum State { WAITING, INSTALLING, OPEN, CLOSING, CLOSED, REFUSED, FAILED } state = WAITING;
  int expect_status = ST_OK;        // install answer the case expects
  bool deferred = false;            // installed by an event, not at the start
  int after_error = -1;             // installed at once when that connection fails
  bool busy_seen = false;           // refused with ST_BUSY while the slot was reclaimed
  bool early_close = false;         // closed with data still in flight
  bool bucket_aimed = false;        // tuple chosen to share one bucket pair
  uint64_t closed_ps = 0;           // when the host got CPL_CLOSE

  // CONSTANTS OF THE INSTALL
  uint32_t local_ip = 0, remote_ip = 0;
  uint16_t local_port = 0, remote_port = 0;
  uint64_t remote_mac = 0;
  int mss = 1460;
  int quota = 16;
  int snd_wscale = 0, rcv_wscale = 0;
  uint32_t snd_seq0 = 0, rcv_seq0 = 0;
  uint64_t send_bytes = 0, recv_bytes = 0;
  uint32_t peer_buffer = 65535;     // bytes the peer can hold
  uint32_t host_buffer = 16384;     // bytes the host lets in ahead of what it has read
  uint64_t send_key = 0, recv_key = 0;

  // HOST SEND SIDE
  uint64_t host_sent = 0;
  uint32_t send_limit = 0;
  uint32_t notice_una = 0;
  bool have_limit = false;
  bool queued_frame = false;

  // HOST RECEIVE SIDE
  uint64_t host_received = 0;
  uint32_t rcv_limit = 0;
  uint32_t rcv_limit_sent = 0;
  bool recv_stalled = false;

  // PEER
  uint64_t peer_received = 0;       // in-order bytes from the card
  uint32_t peer_right_edge = 0;     // highest right edge the peer has advertised
  uint32_t peer_window_cap = 0xFFFFFFFF;
  double drop = 0, duplicate_ack = 0, reorder_ack = 0;
  double ack_delay_us = 0;
  bool hole_open = false;
  uint64_t hole_end = 0;
  uint32_t last_card_ack = 0;
  uint32_t card_right_edge = 0;
  uint64_t peer_una = 0, peer_nxt = 0, peer_max = 0;
  int card_duplicate_acks = 0;
  uint64_t peer_progress_ps = 0;
  bool ack_owed = false;
  uint64_t card_segments = 0, card_retransmits = 0, dropped = 0;
  bool late_original = false;       // a dropped segment is taken after three duplicate ACKs
  int late_duplicates = 0;
  uint64_t first_segment_ps = 0, last_segment_ps = 0;
  uint64_t receive_progress_ps = 0, nudge_ps = 0, host_send_ps = 0;
  Bytes early_notice;               // a notice that overtook the install completion
  std::map<uint64_t, uint64_t> out_of_order;  // start and end of bytes held beyond peer_received
  bool tcp_options = false;         // the peer's segments carry 12 bytes of options
  bool error_planted = false;       // a double error may close it, and its frames may reach the host raw
  uint64_t option_segments = 0;
};

class Host;

// TCP peer of one port, at the far end of the PHY
class Peer {
 public:
  Peer(int port, Random &random) : port_(port), random_(random) {}

  void attach(Connection *c) { conns_.push_back(c); }
  void reset_after_core_reset() { ident_expected_ = 0; }
  void allow_ident_gap() { ident_gap_allowed_ = true; }  // frames flushed by a reset never reach the wire
  void card_frame(const Bytes &frame);        // from the PHY, FCS removed
  bool next_frame(Bytes &frame);              // to the PHY, FCS not yet added
  void send_raw(const Bytes &frame) { raw_out_.push_back(frame); }
  void expect_raw(const Bytes &frame) { raw_expected_.push_back(frame); }
  size_t raw_pending() const { return raw_expected_.size(); }
  bool busy() const;
  void window_update(Connection &c) { queue_ack(c, true); }
  void send_bad_options(Connection &c);       // an ACK that must reach the host as a raw frame

  Host *host = nullptr;
  uint64_t station_mac = 0;
  uint64_t flood_until_ps = 0;  // minimum frames for no connection
  uint64_t flood_frames = 0;
  uint64_t frames_checked = 0;
  Connection *last_connection = nullptr;  // of the last frame from the card
  bool last_ident_excused = false;        // its identification gap was allowed

  // Segments of open flows sent to the card, and bursts of two full segments and a pure ACK
  uint64_t offloaded_sent = 0;
  uint64_t loaded_bursts = 0;
  bool send_pairs = false;                // full data segments leave in pairs, ACKs after them

 private:
  int port_;
  Random &random_;
  std::vector<Connection *> conns_;
  size_t next_conn_ = 0;
  uint16_t ident_expected_ = 0;
  bool ident_gap_allowed_ = false;
  uint16_t ident_out_ = 0;
  struct Pending {
    uint64_t due_ps;
    Connection *conn;  // set when the ACK is built as it leaves
    Bytes frame;
  };
  std::deque<Pending> acks_;
  std::deque<Pending> late_acks_;  // reordered, sent after the next ACK or when due
  std::deque<Bytes> raw_out_, raw_expected_;

  bool pair_open_ = false, data_full_ = false, raw_chosen_ = false, wire_idle_ = true;
  int full_run_ = 0;
  bool choose_frame(Bytes &frame);
  bool next_data(Bytes &frame);
  Connection *segment_connection(const Bytes &frame, int &payload_length);
  void count_sent(const Bytes &frame);

  void check_segment(Connection &c, const uint8_t *ip, int payload_length);
  Bytes build_segment(Connection &c, uint64_t offset, int length, bool bad_options = false);
  void queue_ack(Connection &c, bool immediate);
  void advance_received(Connection &c, uint64_t end);
  uint16_t advertised_window(Connection &c);
};

// Host driver over the host link
class Host {
 public:
  explicit Host(HostLink &link);

  void tick();
  void reg_read(uint16_t address, std::function<void(uint32_t data, int status)> done);
  void reg_write(uint16_t address, uint32_t data, std::function<void(uint32_t data, int status)> done);
  void install(Connection &c);
  void close(Connection &c);
  void send_raw(int port, const Bytes &frame);
  // INIT of a new session OFFSET words after the frame
  void raw_then_cold_reset(int port, const Bytes &frame, int offset, bool bad_crc = false);
  void set_receive_limit(Connection &c);
  bool busy() const { return !pending_.empty() || !register_queue_.empty() || !descriptor_queue_.empty(); }
  void forget_everything();

  std::vector<Connection *> conns;
  std::deque<Bytes> raw_expected[PORTS];
  std::function<void(Connection &c, int status)> on_conn_error;
  std::map<int, std::vector<int>> old_generations;  // of closed flows, by slot
  uint64_t stale = 0;
  bool stale_generation(int conn, int gen);
  uint64_t frames_in = 0, notices = 0, completions = 0;
  uint64_t flood_received[PORTS] = {};

  // HOST LINK CASES
  int payload_depth = 2;                    // payload frames of a port that may wait in the link
  std::vector<uint64_t> flood_arrivals;     // minimum frames, in order of arrival
  void send_descriptor_frame(Bytes body, bool answered, std::function<void(const uint8_t *)> done);

 private:
  HostLink &link_;
  struct Request {
    Bytes body;
    std::function<void(uint32_t, int)> done;
  };
  std::deque<Request> register_queue_;
  struct Pending {
    int op;
    Connection *conn;
    std::function<void(const uint8_t *)> done;
  };
  std::deque<Pending> descriptor_queue_;
  void send_descriptor(int op, Connection &c, std::function<void(const uint8_t *)> done);
  void issue_descriptors();
  std::map<int, std::function<void(const uint8_t *cpl)>> pending_;
  int next_register_tag_ = 0x80;
  int next_desc_tag_ = 1;
  bool register_busy_ = false;
  std::map<int, size_t> dropped_tags_;     // tags of descriptor frames the card must drop, with their length

  void frame(int vc, const Bytes &body);
  void receive(int port, const Bytes &body);
  void notice(const Bytes &body);
  void apply_notice(Connection &c, const Bytes &body);
  void completion(const Bytes &body);
  void send_payload(Connection &c);
  Connection *find(int conn);
  Bytes descriptor(int op, int tag, const Connection &c);
  static Bytes raw_body(const Bytes &frame);
};

extern int variant;
extern int page_size;
extern bool planted_receive_error;  // the host expects one wrong byte of receive data
extern bool planted_stream_error;   // the peer expects one wrong byte of the host's stream
extern uint64_t tolerate_until_ps;  // frames cut by a reset are expected until then
extern bool planted_reference_error;  // one payload byte of a frame is changed before the reference model sees it
extern bool planted_read_error;  // one retransmission is taken as read after its first page was released

// REFERENCE MODEL OF THE SEND BUFFER AND THE SEGMENTER
void reference_init(int variant_index);
void reference_station(int port, uint64_t mac);
void reference_install(const Connection &c);
void reference_close(const Connection &c);
void reference_core_reset(const std::vector<Connection *> &flows);
void reference_payload(const Connection &c, uint32_t seq, const uint8_t *data, size_t length);
void reference_raw(int port, const Bytes &frame);
void reference_acked(const Connection &c, uint32_t una);
void reference_frame(int port, const Bytes &frame, Connection *c, bool ident_excused);
void reference_pages(int channel, uint32_t free, uint32_t chained, uint32_t held, bool quiet);
void reference_report();
