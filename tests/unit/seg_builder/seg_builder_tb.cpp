#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vseg_builder.h"
#include "refmodel.h"
#include "verilated.h"

using refmodel::AllocResult;
using refmodel::AllocStatus;
using refmodel::Bytes;

namespace {

constexpr int kVariant = TB_VARIANT;
constexpr int kPort = TB_PORT;
constexpr uint32_t kPageBytes = kVariant == 0 ? 4096 : 1024;
constexpr uint32_t kConnections = kVariant == 0 ? 1024 : 2048;
constexpr uint32_t kMemoryBytes = refmodel::kPages * kPageBytes;
constexpr uint16_t kRegisterBase = 0x8000 + 0x100 * kPort;
const char* const kName = kVariant == 0 ? "seg_builder_a" : "seg_builder_b";

// TOE_PKG CODES
enum Kind { TX_NEW = 0, TX_HOLD = 1, TX_STORED = 2, TX_RETRANSMIT = 3, TX_ACK = 4 };

enum Status {
  ALLOC_OK = 0,
  ALLOC_BELOW_HEAD = 1,
  ALLOC_BEYOND_TAIL = 2,
  ALLOC_QUOTA = 3,
  ALLOC_BAD_SEQ = 4,
  ALLOC_CLOSED = 5,
  ALLOC_NO_SLOT = 6
};

int status_code(AllocStatus status) {
  switch (status) {
    case AllocStatus::Ok: return ALLOC_OK;
    case AllocStatus::BelowHead: return ALLOC_BELOW_HEAD;
    case AllocStatus::BeyondTail: return ALLOC_BEYOND_TAIL;
    case AllocStatus::Quota: return ALLOC_QUOTA;
    case AllocStatus::BadSeq: return ALLOC_BAD_SEQ;
    case AllocStatus::Closed: return ALLOC_CLOSED;
    case AllocStatus::NoSlot: return ALLOC_NO_SLOT;
    case AllocStatus::NoPage: return -1;
  }
  return -1;
}

// Builder counters by register offset divided by four
enum Counter {
  FRAMES_SENT,
  RETRANSMITS_SENT,
  RAW_SENT,
  STALE_DROPS,
  READ_REFUSED,
  SDRAM_ERRORS,
  BAD_INPUT,
  STORE_REFUSED,
  COUNTERS
};

const char* const kCounterNames[COUNTERS] = {"FRAMES_SENT",  "RETRANSMITS_SENT", "RAW_SENT",
                                             "STALE_DROPS",  "READ_REFUSED",     "SDRAM_ERRORS",
                                             "BAD_INPUT",    "STORE_REFUSED"};

// BIT FIELDS
struct Bits {
  uint32_t word[8] = {};

  uint64_t get(int lsb, int width) const {
    uint64_t value = 0;
    for (int i = 0; i < width; ++i) {
      int bit = lsb + i;
      if ((word[bit / 32] >> (bit % 32)) & 1u) value |= uint64_t(1) << i;
    }
    return value;
  }

  void put(int lsb, int width, uint64_t value) {
    for (int i = 0; i < width; ++i) {
      int bit = lsb + i;
      uint32_t mask = 1u << (bit % 32);
      if ((value >> i) & 1u) {
        word[bit / 32] |= mask;
      } else {
        word[bit / 32] &= ~mask;
      }
    }
  }

  bool operator==(const Bits& other) const {
    return std::equal(word, word + 8, other.word);
  }
};

template <std::size_t N>
Bits from_wide(const VlWide<N>& wide) {
  Bits bits;
  for (std::size_t i = 0; i < N; ++i) bits.word[i] = wide[i];
  return bits;
}

template <std::size_t N>
void to_wide(VlWide<N>& wide, const Bits& bits) {
  for (std::size_t i = 0; i < N; ++i) wide[i] = bits.word[i];
}

Bits from_quad(uint64_t value) {
  Bits bits;
  bits.word[0] = static_cast<uint32_t>(value);
  bits.word[1] = static_cast<uint32_t>(value >> 32);
  return bits;
}

uint64_t word_value(uint32_t data, int empty, bool last, bool error) {
  return (uint64_t(data) << 4) | (uint64_t(empty) << 2) | (uint64_t(last) << 1) | uint64_t(error);
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// TESTBENCH RECORDS
struct Connection {
  uint32_t conn = 0;
  uint8_t gen = 0;
  bool valid = true;
  refmodel::ConnectionInfo info;
  uint32_t host_next = 0;   // next byte the host sends
  uint32_t snd_una = 0;     // acknowledged by the peer model
  uint32_t stored_end = 0;  // end of the bytes confirmed by store events
};

struct HostFrame {
  uint32_t conn = 0;
  uint8_t gen = 0;
  uint32_t seq = 0;
  bool last = false;
  Bytes data;
};

struct StoreExpected {
  HostFrame frame;
  int status = ALLOC_OK;
  std::vector<refmodel::Extent> extents;
};

struct Request {
  int kind = TX_ACK;
  uint32_t conn = 0;
  uint8_t gen = 0;
  uint32_t seq = 0;
  uint32_t len = 0;
  uint32_t ack = 0;
  uint16_t window = 0;
  bool psh = false;
  Bits packed;

  bool wants_read = false;  // a read must reach the allocator
  bool read_seen = false;
  int slot = -1;
  bool mem_error = false;
  bool frame_expected = false;
  bool frame_seen = false;
  bool ok = false;
  bool retry = false;
};

using RequestPtr = std::shared_ptr<Request>;

struct WriteCommand {
  uint32_t addr = 0;
  uint32_t words = 0;
  uint32_t first_be = 0;
  uint32_t last_be = 0;
};

struct ReadCommand {
  uint32_t addr = 0;
  uint32_t words = 0;
  int slot = -1;
  RequestPtr request;
};

struct ReadWord {
  uint64_t due = 0;
  uint64_t value = 0;
  int slot = -1;
};

struct Answer {
  uint64_t due = 0;
  Bits rsp;
};

struct RegisterAccess {
  bool write = false;
  uint16_t offset = 0;
  bool expect_error = false;
  uint32_t expect_value = 0;
  std::string what;
};

// Per phase settings of the neighbour models
struct Mix {
  int host_frames = 40;
  double host_rate = 1.0;
  double raw_chance = 0, bad_chance = 0, stale_chance = 0;
  double request_chance = 0.3;
  double new_chance = 1.0;  // TX_NEW for a stored frame, else TX_HOLD
  double read_chance = 0, ack_request_chance = 0, stale_request_chance = 0;
  double below_head_chance = 0, peer_ack_chance = 0;
  double refuse_append_chance = 0, no_slot_chance = 0, closed_chance = 0, mem_error_chance = 0;
  double ready = 1.0;        // every ready and the MAC
  int max_latency = 2;       // allocator, lookup and SDRAM answers
  double edge_chance = 0.5;  // reads placed across a page edge
};

// First page edge above seq in the sequence space of a connection
uint32_t edge_after(uint32_t snd_seq, uint32_t seq) {
  return seq + (kPageBytes - ((seq - snd_seq) % kPageBytes));
}

const std::vector<std::string> kChecks = {"frames", "tx_done",   "store events", "allocator",
                                          "sdram",  "handshake", "reset",        "registers",
                                          "drained"};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_ = std::make_unique<Vseg_builder>();
    memory_.assign(kMemoryBytes, 0);
    byte_state_.assign(kMemoryBytes, 0);
    station_mac_ = {0x02, 0x00, 0x5e, 0x10, 0x20, uint8_t(0x30 + kPort)};
    build_connections();
  }

  void run();
  int passed() const { return passed_; }
  int failed() const { return failed_; }
  uint64_t cycles() const { return cycle_; }

 private:
  // RANDOM
  bool chance(double p) { return std::uniform_real_distribution<double>(0, 1)(random_) < p; }
  uint32_t pick(uint32_t low, uint32_t high) {
    return std::uniform_int_distribution<uint32_t>(low, high)(random_);
  }

  // LOG
  void fail(const std::string& check, const std::string& message) {
    if (errors_[check]++ < 5) {
      std::printf("  %s cycle %llu %s: %s\n", phase_.c_str(),
                  static_cast<unsigned long long>(cycle_), check.c_str(), message.c_str());
    }
  }

  void report(const std::string& check, const std::string& detail) {
    int count = errors_[check];
    if (count == 0) {
      std::printf("PASS %s %s %s%s\n", kName, phase_.c_str(), check.c_str(), detail.c_str());
      ++passed_;
    } else {
      std::printf("FAIL %s %s %s: %d errors%s\n", kName, phase_.c_str(), check.c_str(), count,
                  detail.c_str());
      ++failed_;
    }
  }

  void build_connections();
  void restart_models(bool bump_generations);
  void tick();
  void drive();
  void settle();
  void sample();
  void commit();

  // NEIGHBOUR MODELS
  void host_generate();
  void push_host_frame(uint32_t conn, uint8_t gen, uint8_t flags, uint32_t seq, const Bytes& data,
                       bool error);
  Bytes random_bytes(uint32_t length);
  Bits pack_info(uint32_t conn) const;
  Bits pack_alloc(int status, int slot, const std::vector<refmodel::Extent>& extents) const;
  Bits answer_append(uint64_t value);
  Bits answer_read(uint64_t value);
  void tcp_generate();
  void tcp_ack();
  RequestPtr make_request(int kind, const Connection& connection, uint32_t seq, uint32_t len);
  void queue_request(const RequestPtr& request);

  // CHECKERS
  void on_store(const Bits& event);
  void on_tx_done(const Bits& done);
  void on_frame(const Bytes& frame);
  void on_mem_request(uint64_t value);
  void on_mem_write(uint32_t data);
  void on_read_done(int slot);
  void hold_check(const char* name, bool valid, bool ready, const Bits& data, int index);

  // PHASES
  bool idle() const;
  void run_phase(const std::string& name, const Mix& mix, int reset_trigger);
  void drain(uint64_t limit);
  void read_counters();
  void enter_reset(int cycles);
  void phase_protocol();
  void finish_phase(const std::string& detail);

  Connection* connection_of(uint32_t conn) {
    for (Connection& connection : connections_) {
      if (connection.conn == conn) return &connection;
    }
    return nullptr;
  }

  std::unique_ptr<Vseg_builder> top_;
  std::mt19937 random_;
  uint64_t cycle_ = 0;
  std::string phase_;
  std::map<std::string, int> errors_;
  int passed_ = 0;
  int failed_ = 0;
  Mix mix_;
  bool in_reset_ = false;
  bool reset_checked_ = false;
  int reset_edge_ = 0;
  uint64_t reads_by_pages_[4] = {};
  uint64_t refusals_[8] = {};
  bool hold_tx_done_ = false;

  refmodel::Mac station_mac_{};
  std::vector<Connection> connections_;
  std::unique_ptr<refmodel::SendBuffer> allocator_;
  std::unique_ptr<refmodel::Checker> checker_;
  uint32_t expected_[COUNTERS] = {};

  // Host payload
  std::deque<uint64_t> host_words_;
  int host_frames_left_ = 0;
  std::deque<HostFrame> expected_appends_;
  bool payload_offered_ = false;
  bool host_in_frame_ = false;

  // Connection constants
  std::deque<std::pair<uint64_t, uint32_t>> lookups_;
  bool info_ready_ = false;

  // Allocator
  bool append_ready_ = false, read_ready_ = false, read_done_ready_ = false;
  std::deque<Answer> append_answers_, read_answers_;
  bool append_driving_ = false, read_driving_ = false;
  std::set<int> slots_;
  int refuse_next_append_ = -1;

  // Transport control
  std::deque<StoreExpected> expected_stores_;
  std::deque<StoreExpected> answers_due_;
  std::deque<RequestPtr> tx_queue_;
  std::deque<RequestPtr> pending_;
  bool store_ready_ = false, tx_done_ready_ = false;
  bool answer_new_after_failure_ = false;

  // SDRAM
  std::vector<uint8_t> memory_;
  std::vector<uint8_t> byte_state_;  // bit 0 open for the builder, bit 1 written
  std::deque<WriteCommand> expected_writes_;
  std::deque<ReadCommand> expected_reads_;
  WriteCommand active_write_;
  uint32_t write_words_done_ = 0;
  bool writing_ = false;
  std::deque<ReadWord> read_words_;
  bool mem_req_ready_ = false, wdata_ready_ = false;

  // MAC
  Bytes mac_frame_;
  std::deque<std::size_t> raw_lengths_;
  bool frame_ready_ = false;
  uint64_t frames_checked_ = 0;

  // Registers
  std::deque<RegisterAccess> register_script_;
  bool register_waiting_ = false;
  RegisterAccess register_current_;

  // Handshake stability, one entry per DUT source
  struct Held {
    bool pending = false;
    Bits data;
  };
  Held held_[9];

  // Transfers seen before the edge
  struct Sampled {
    bool payload = false, info = false, info_rsp = false, append = false, append_rsp = false;
    bool read = false, read_rsp = false, read_done = false, mem_req = false, mem_wdata = false;
    bool mem_rdata = false, store = false, tx_req = false, tx_done = false, frame = false;
    bool reg_rsp = false;
    uint64_t append_req = 0, read_req = 0, mem_req_value = 0, frame_value = 0;
    uint32_t mem_wdata_value = 0;
    int read_done_slot = 0;
    Bits store_value, tx_done_value, reg_rsp_value;
  } sampled_;
};

// SETUP
void Bench::build_connections() {
  const uint32_t numbers[2][6] = {{3, 200, 777, 1023, 512, 64}, {3, 1500, 2047, 1024, 700, 64}};
  const uint16_t mss[6] = {1460, 1460, 536, 1460, 1000, 1460};
  const uint32_t snd_seq[6] = {0x12345677, 0xFFFFF3A1, 0x00000000, 0x7FFFFE02, 0xA0B0C0D3,
                               0x55555555};
  for (int i = 0; i < 6; ++i) {
    Connection connection;
    connection.conn = numbers[kVariant][i];
    connection.gen = static_cast<uint8_t>(pick(0, 255));
    connection.valid = i != 5;
    refmodel::ConnectionInfo& info = connection.info;
    info.port = kPort;
    for (int b = 0; b < 6; ++b) info.remote_mac[b] = static_cast<uint8_t>(pick(0, 255));
    info.remote_mac[0] &= 0xFE;
    info.local_ip = 0x0A000001 + kPort;
    info.remote_ip = pick(0, 0xFFFFFFFF);
    info.local_port = static_cast<uint16_t>(pick(1024, 65535));
    info.remote_port = static_cast<uint16_t>(pick(1, 65535));
    info.mss = mss[i];
    info.snd_seq = snd_seq[i];
    info.quota = 2048;
    connections_.push_back(connection);
  }
}

void Bench::restart_models(bool bump_generations) {
  allocator_ = std::make_unique<refmodel::SendBuffer>(
      kVariant == 0 ? refmodel::Variant::A : refmodel::Variant::B);
  checker_ = std::make_unique<refmodel::Checker>(kVariant == 0 ? refmodel::Variant::A
                                                               : refmodel::Variant::B);
  checker_->set_station_mac(kPort, station_mac_);
  for (Connection& connection : connections_) {
    if (bump_generations) {
      connection.gen = static_cast<uint8_t>(connection.gen + 1);
      connection.info.snd_seq += pick(0, 100000);
    }
    connection.host_next = connection.snd_una = connection.stored_end = connection.info.snd_seq;
    if (!connection.valid) continue;
    allocator_->install(connection.conn, connection.info.snd_seq, connection.info.quota);
    checker_->install(connection.conn, connection.info);
  }
  std::fill(expected_, expected_ + COUNTERS, 0);

  host_words_.clear();
  host_in_frame_ = false;
  payload_offered_ = false;
  expected_appends_.clear();
  lookups_.clear();
  append_answers_.clear();
  read_answers_.clear();
  slots_.clear();
  refuse_next_append_ = -1;
  expected_stores_.clear();
  answers_due_.clear();
  tx_queue_.clear();
  pending_.clear();
  expected_writes_.clear();
  expected_reads_.clear();
  writing_ = false;
  read_words_.clear();
  mac_frame_.clear();
  raw_lengths_.clear();
  register_script_.clear();
  register_waiting_ = false;
  for (Held& held : held_) held.pending = false;
  std::fill(byte_state_.begin(), byte_state_.end(), 0);
}

// HOST PAYLOAD MODEL
Bytes Bench::random_bytes(uint32_t length) {
  Bytes bytes(length);
  for (uint8_t& byte : bytes) byte = static_cast<uint8_t>(random_());
  return bytes;
}

void Bench::push_host_frame(uint32_t conn, uint8_t gen, uint8_t flags, uint32_t seq,
                            const Bytes& data, bool error) {
  host_words_.push_back(word_value((conn << 16) | (uint32_t(gen) << 8) | flags, 0, false, false));
  host_words_.push_back(word_value(seq, 0, data.empty(), data.empty() && error));
  for (std::size_t at = 0; at < data.size(); at += 4) {
    uint32_t value = 0;
    int used = 0;
    for (int lane = 0; lane < 4; ++lane) {
      value <<= 8;
      if (at + lane < data.size()) {
        value |= data[at + lane];
        ++used;
      }
    }
    bool last = at + 4 >= data.size();
    host_words_.push_back(word_value(value, 4 - used, last, last && error));
  }
}

void Bench::host_generate() {
  if (host_frames_left_ == 0 || !host_words_.empty()) return;
  --host_frames_left_;
  std::vector<Connection*> valid;
  for (Connection& connection : connections_) {
    if (connection.valid) valid.push_back(&connection);
  }
  Connection& connection = *valid[pick(0, uint32_t(valid.size() - 1))];

  double roll = std::uniform_real_distribution<double>(0, 1)(random_);
  if (roll < mix_.raw_chance) {
    Bytes frame = random_bytes(pick(0, 3) == 0 ? pick(14, 59) : pick(60, 1514));
    checker_->host_raw_frame(kPort, frame);
    raw_lengths_.push_back(frame.size());
    push_host_frame(0xFFFF, 0, 0x02, 0, frame, false);
    return;
  }
  roll -= mix_.raw_chance;
  if (roll < mix_.bad_chance) {
    ++expected_[BAD_INPUT];
    switch (pick(0, 4)) {
      case 0:
        push_host_frame(connection.conn, connection.gen, 0, connection.host_next,
                        random_bytes(pick(1, connection.info.mss)), true);
        break;
      case 1:
        push_host_frame(connection.conn, connection.gen, 0, connection.host_next, Bytes(), false);
        break;
      case 2:
        push_host_frame(connection.conn, connection.gen, 0, connection.host_next,
                        random_bytes(pick(1461, 1600)), false);
        break;
      case 3:
        push_host_frame(0xFFFF, 0, 0x02, 0, random_bytes(pick(60, 1514)), true);
        break;
      default:
        push_host_frame(0xFFFF, 0, 0x02, 0, random_bytes(pick(2049, 2100)), false);
        break;
    }
    return;
  }
  roll -= mix_.bad_chance;
  if (roll < mix_.stale_chance) {
    ++expected_[STALE_DROPS];
    Bytes data = random_bytes(pick(1, 536));
    switch (pick(0, 2)) {
      case 0:
        push_host_frame(connection.conn, static_cast<uint8_t>(connection.gen + pick(1, 255)), 0,
                        connection.host_next, data, false);
        break;
      case 1:
        push_host_frame(connections_[5].conn, connections_[5].gen, 0, connections_[5].host_next,
                        data, false);
        break;
      default:
        push_host_frame(kConnections + pick(0, 1000), 0, 0, 0, data, false);
        break;
    }
    return;
  }

  HostFrame frame;
  frame.conn = connection.conn;
  frame.gen = connection.gen;
  frame.seq = connection.host_next;
  frame.last = chance(0.3);
  uint32_t length = chance(0.6) ? connection.info.mss : pick(1, connection.info.mss);
  frame.data = random_bytes(length);
  connection.host_next += length;
  push_host_frame(frame.conn, frame.gen, frame.last ? 0x01 : 0x00, frame.seq, frame.data, false);
  expected_appends_.push_back(frame);
}

// CONNECTION CONSTANTS MODEL
Bits Bench::pack_info(uint32_t conn) const {
  Bits bits;
  const Connection* connection = nullptr;
  for (const Connection& item : connections_) {
    if (item.conn == conn) connection = &item;
  }
  if (connection == nullptr) return bits;
  const refmodel::ConnectionInfo& info = connection->info;
  bits.put(165, 1, connection->valid);
  bits.put(157, 8, connection->gen);
  bits.put(155, 2, uint32_t(info.port));
  bits.put(123, 32, info.local_ip);
  bits.put(91, 32, info.remote_ip);
  bits.put(75, 16, info.local_port);
  bits.put(59, 16, info.remote_port);
  uint64_t mac = 0;
  for (uint8_t byte : info.remote_mac) mac = (mac << 8) | byte;
  bits.put(11, 48, mac);
  bits.put(0, 11, info.mss);
  return bits;
}

// ALLOCATOR MODEL
Bits Bench::pack_alloc(int status, int slot, const std::vector<refmodel::Extent>& extents) const {
  Bits bits;
  bits.put(122, 3, uint32_t(status));
  bits.put(119, 3, slot < 0 ? 0u : uint32_t(slot));
  bits.put(117, 2, uint32_t(extents.size()));
  for (std::size_t i = 0; i < extents.size(); ++i) {
    int base = 39 * int(i);
    bits.put(base + 25, 14, extents[i].page);
    bits.put(base + 13, 12, extents[i].offset);
    bits.put(base, 13, extents[i].length);
  }
  return bits;
}

Bits Bench::answer_append(uint64_t value) {
  uint32_t conn = uint32_t(value >> 51) & 0x7FF;
  uint32_t gen = uint32_t(value >> 43) & 0xFF;
  uint32_t seq = uint32_t(value >> 11);
  uint32_t len = uint32_t(value) & 0x7FF;
  Connection* connection = connection_of(conn);
  if (connection == nullptr || gen != connection->gen) {
    fail("allocator", "append_req gen " + hex(gen) + " for connection " + std::to_string(conn) +
                          ", expected " + (connection ? hex(connection->gen) : "none"));
  }
  if (expected_appends_.empty()) {
    fail("allocator", "append_req conn " + std::to_string(conn) + " seq " + hex(seq) +
                          " with no host frame waiting");
    return pack_alloc(ALLOC_CLOSED, 0, {});
  }
  HostFrame frame = expected_appends_.front();
  expected_appends_.pop_front();
  if (frame.conn != conn || frame.gen != gen || frame.seq != seq || frame.data.size() != len) {
    fail("allocator", "append_req conn " + std::to_string(conn) + " seq " + hex(seq) + " len " +
                          std::to_string(len) + ", expected conn " + std::to_string(frame.conn) +
                          " seq " + hex(frame.seq) + " len " + std::to_string(frame.data.size()));
  }

  StoreExpected store;
  store.frame = frame;
  if (refuse_next_append_ >= 0) {
    store.status = refuse_next_append_;
    refuse_next_append_ = -1;
  } else if (chance(mix_.refuse_append_chance)) {
    store.status = chance(0.5) ? ALLOC_CLOSED : ALLOC_QUOTA;
  } else {
    AllocResult result = allocator_->append(frame.conn, frame.seq, frame.data.data(),
                                            uint32_t(frame.data.size()));
    store.status = status_code(result.status);
    store.extents = result.extents;
    if (store.status < 0) {
      fail("allocator", "reference send buffer has no free page");
      store.status = ALLOC_QUOTA;
    }
  }

  Connection& owner = *connection_of(frame.conn);
  if (store.status == ALLOC_OK) {
    refmodel::CheckResult sent = checker_->host_sent(frame.conn, frame.seq, frame.data.data(),
                                                     frame.data.size());
    if (!sent.ok) fail("allocator", "reference model: " + sent.message);
    for (const refmodel::Extent& extent : store.extents) {
      uint32_t start = extent.page * kPageBytes + extent.offset;
      for (uint32_t i = 0; i < extent.length; ++i) {
        byte_state_[start + i] = 1;
        memory_[start + i] = static_cast<uint8_t>(0xA5 ^ i);
      }
      WriteCommand command;
      uint32_t shift = start % 4;
      uint32_t end_lane = (shift + extent.length - 1) % 4;
      command.addr = start / 4;
      command.words = (shift + extent.length + 3) / 4;
      command.first_be = 0xFu >> shift;
      command.last_be = (0xFu << (3 - end_lane)) & 0xFu;
      if (command.words == 1) {
        command.first_be &= command.last_be;
        command.last_be = command.first_be;
      }
      expected_writes_.push_back(command);
    }
  } else {
    ++expected_[STORE_REFUSED];
    owner.host_next = allocator_->tail_seq(frame.conn);
  }
  expected_stores_.push_back(store);
  return pack_alloc(store.status, 0, store.extents);
}

Bits Bench::answer_read(uint64_t value) {
  uint32_t conn = uint32_t(value >> 51) & 0x7FF;
  uint32_t gen = uint32_t(value >> 43) & 0xFF;
  uint32_t seq = uint32_t(value >> 11);
  uint32_t len = uint32_t(value) & 0x7FF;
  Connection* connection = connection_of(conn);
  if (connection == nullptr || gen != connection->gen) {
    fail("allocator", "read_req gen " + hex(gen) + " for connection " + std::to_string(conn) +
                          ", expected " + (connection ? hex(connection->gen) : "none"));
  }

  RequestPtr request;
  for (const RequestPtr& item : pending_) {
    if (item->wants_read && !item->read_seen) {
      request = item;
      break;
    }
  }
  if (!request) {
    fail("allocator", "read_req conn " + std::to_string(conn) + " seq " + hex(seq) +
                          " with no request waiting for a read");
    return pack_alloc(ALLOC_CLOSED, 0, {});
  }
  if (request->conn != conn || request->gen != gen || request->seq != seq || request->len != len) {
    fail("allocator", "read_req conn " + std::to_string(conn) + " seq " + hex(seq) + " len " +
                          std::to_string(len) + ", expected conn " +
                          std::to_string(request->conn) + " seq " + hex(request->seq) + " len " +
                          std::to_string(request->len));
  }
  request->read_seen = true;

  int status;
  AllocResult result;
  if (chance(mix_.no_slot_chance)) {
    status = ALLOC_NO_SLOT;
  } else if (chance(mix_.closed_chance)) {
    status = ALLOC_CLOSED;
  } else {
    result = allocator_->read(request->conn, request->seq, request->len);
    status = status_code(result.status);
  }

  if (status != ALLOC_OK) {
    ++refusals_[status];
    ++expected_[READ_REFUSED];
    request->ok = false;
    request->retry = status == ALLOC_NO_SLOT;
    request->frame_expected = false;
    return pack_alloc(status, 0, {});
  }

  ++reads_by_pages_[std::min<std::size_t>(result.extents.size(), 3)];
  request->slot = result.slot;
  request->ok = true;
  request->frame_expected = true;
  if (!slots_.insert(result.slot).second) fail("allocator", "slot granted twice");
  for (const refmodel::Extent& extent : result.extents) {
    uint32_t start = extent.page * kPageBytes + extent.offset;
    ReadCommand command;
    command.addr = start / 4;
    command.words = (start % 4 + extent.length + 3) / 4;
    command.slot = result.slot;
    command.request = request;
    expected_reads_.push_back(command);
  }
  return pack_alloc(ALLOC_OK, result.slot, result.extents);
}

void Bench::on_read_done(int slot) {
  if (slots_.count(slot) == 0) {
    fail("allocator", "read_done of slot " + std::to_string(slot) + ", which is not granted");
    return;
  }
  bool errored = false;
  for (const RequestPtr& request : pending_) {
    if (request->slot == slot && request->mem_error) errored = true;
  }
  bool reading = std::any_of(read_words_.begin(), read_words_.end(),
                             [&](const ReadWord& word) { return word.slot == slot; });
  bool unissued = std::any_of(expected_reads_.begin(), expected_reads_.end(),
                              [&](const ReadCommand& command) { return command.slot == slot; });
  if (!errored && (reading || unissued)) {
    fail("allocator", "read_done of slot " + std::to_string(slot) + " before its last word");
  }
  expected_reads_.erase(std::remove_if(expected_reads_.begin(), expected_reads_.end(),
                                       [&](const ReadCommand& command) {
                                         return command.slot == slot;
                                       }),
                        expected_reads_.end());
  slots_.erase(slot);
  allocator_->read_done(slot);
}

// TRANSPORT CONTROL MODEL
void Bench::queue_request(const RequestPtr& request) {
  Bits& bits = request->packed;
  bits.put(111, 3, uint32_t(request->kind));
  bits.put(100, 11, request->conn);
  bits.put(92, 8, request->gen);
  bits.put(60, 32, request->seq);
  bits.put(49, 11, request->len);
  bits.put(17, 32, request->ack);
  bits.put(1, 16, request->window);
  bits.put(0, 1, request->psh);
  tx_queue_.push_back(request);
}

RequestPtr Bench::make_request(int kind, const Connection& connection, uint32_t seq,
                               uint32_t len) {
  auto request = std::make_shared<Request>();
  request->kind = kind;
  request->conn = connection.conn;
  request->gen = connection.gen;
  request->seq = seq;
  request->len = len;
  request->ack = pick(0, 0xFFFFFFFF);
  request->window = static_cast<uint16_t>(pick(0, 65535));
  request->psh = chance(0.5);
  return request;
}

void Bench::tcp_generate() {
  if (tx_queue_.size() >= 2 || !chance(mix_.request_chance)) return;

  if (!answers_due_.empty() && chance(0.7)) {
    StoreExpected store = answers_due_.front();
    answers_due_.pop_front();
    const HostFrame& frame = store.frame;
    Connection& connection = *connection_of(frame.conn);
    bool stored = store.status == ALLOC_OK;
    bool send = stored ? chance(mix_.new_chance) : answer_new_after_failure_;
    RequestPtr request = make_request(send ? TX_NEW : TX_HOLD, connection, frame.seq,
                                      uint32_t(frame.data.size()));
    request->gen = frame.gen;
    if (send && stored) {
      request->ok = true;
      request->frame_expected = true;
    } else if (send) {
      ++expected_[BAD_INPUT];
    } else {
      request->ok = stored;
    }
    queue_request(request);
    return;
  }

  if (host_frames_left_ == 0) return;
  std::vector<Connection*> valid;
  for (Connection& connection : connections_) {
    if (connection.valid) valid.push_back(&connection);
  }
  Connection& connection = *valid[pick(0, uint32_t(valid.size() - 1))];
  double roll = std::uniform_real_distribution<double>(0, 1)(random_);

  if (roll < mix_.read_chance) {
    uint32_t stored = connection.stored_end - connection.snd_una;
    if (stored == 0) return;
    uint32_t len = std::min<uint32_t>(chance(0.5) ? connection.info.mss
                                                  : pick(1, connection.info.mss),
                                      stored);
    uint32_t seq = connection.snd_una + pick(0, stored - len);
    if (chance(mix_.edge_chance) && len > 1) {
      uint32_t edge = edge_after(connection.info.snd_seq, connection.snd_una + pick(0, stored - 1));
      uint32_t start = edge - pick(1, len - 1);
      if (refmodel::seq_le(connection.snd_una, start) &&
          refmodel::seq_le(start + len, connection.stored_end)) {
        seq = start;
      }
    }
    RequestPtr request =
        make_request(chance(0.5) ? TX_RETRANSMIT : TX_STORED, connection, seq, len);
    request->wants_read = true;
    queue_request(request);
    return;
  }
  roll -= mix_.read_chance;
  if (roll < mix_.ack_request_chance) {
    RequestPtr request = make_request(TX_ACK, connection, connection.snd_una, 0);
    request->ok = true;
    request->frame_expected = true;
    queue_request(request);
    return;
  }
  roll -= mix_.ack_request_chance;
  if (roll < mix_.stale_request_chance) {
    ++expected_[STALE_DROPS];
    int kind = int(pick(TX_STORED, TX_ACK));
    RequestPtr request;
    if (chance(0.5)) {
      request = make_request(kind, connection, connection.snd_una, kind == TX_ACK ? 0 : 100);
      request->gen = static_cast<uint8_t>(connection.gen + pick(1, 255));
    } else {
      request = make_request(kind, connections_[5], connections_[5].snd_una,
                             kind == TX_ACK ? 0 : 100);
    }
    queue_request(request);
    return;
  }
  roll -= mix_.stale_request_chance;
  if (roll < mix_.below_head_chance && connection.snd_una != connection.info.snd_seq) {
    uint32_t acked = connection.snd_una - connection.info.snd_seq;
    uint32_t back = pick(1, std::min<uint32_t>(acked, 3000));
    uint32_t len = std::min<uint32_t>(pick(1, connection.info.mss),
                                      connection.stored_end - (connection.snd_una - back));
    RequestPtr request = make_request(TX_RETRANSMIT, connection, connection.snd_una - back, len);
    request->wants_read = true;
    queue_request(request);
  }
}

// The peer acknowledges only bytes that no queued, pending or unanswered frame still names,
// because the reference checker fails a frame below its snd_una.
void Bench::tcp_ack() {
  if (!chance(mix_.peer_ack_chance)) return;
  Connection& connection = connections_[pick(0, 4)];
  uint32_t bound = connection.stored_end;
  auto lower = [&](const RequestPtr& request) {
    if (request->conn == connection.conn && refmodel::seq_lt(request->seq, bound)) {
      bound = request->seq;
    }
  };
  for (const RequestPtr& request : tx_queue_) lower(request);
  for (const RequestPtr& request : pending_) lower(request);
  for (const StoreExpected& store : answers_due_) {
    if (store.frame.conn == connection.conn && refmodel::seq_lt(store.frame.seq, bound)) {
      bound = store.frame.seq;
    }
  }
  if (!refmodel::seq_lt(connection.snd_una, bound)) return;
  uint32_t ack = connection.snd_una + pick(1, bound - connection.snd_una);
  allocator_->release(connection.conn, ack);
  checker_->peer_acked(connection.conn, ack);
  connection.snd_una = ack;
}

// CHECKERS
void Bench::on_store(const Bits& event) {
  uint32_t conn = uint32_t(event.get(55, 11));
  uint32_t gen = uint32_t(event.get(47, 8));
  uint32_t seq = uint32_t(event.get(15, 32));
  uint32_t len = uint32_t(event.get(4, 11));
  bool last = event.get(3, 1) != 0;
  int status = int(event.get(0, 3));
  if (expected_stores_.empty()) {
    fail("store events", "store event conn " + std::to_string(conn) + " seq " + hex(seq) +
                             " with no append answered");
    return;
  }
  StoreExpected store = expected_stores_.front();
  expected_stores_.pop_front();
  const HostFrame& frame = store.frame;
  if (conn != frame.conn || gen != frame.gen || seq != frame.seq || len != frame.data.size() ||
      last != frame.last || status != store.status) {
    fail("store events", "conn " + std::to_string(conn) + " gen " + hex(gen) + " seq " + hex(seq) +
                             " len " + std::to_string(len) + " last " + std::to_string(last) +
                             " status " + std::to_string(status) + ", expected conn " +
                             std::to_string(frame.conn) + " gen " + hex(frame.gen) + " seq " +
                             hex(frame.seq) + " len " + std::to_string(frame.data.size()) +
                             " last " + std::to_string(frame.last) + " status " +
                             std::to_string(store.status));
  }

  // Every byte of the frame must be in SDRAM before its store event
  uint32_t done = 0;
  int missing = 0;
  for (const refmodel::Extent& extent : store.extents) {
    uint32_t start = extent.page * kPageBytes + extent.offset;
    for (uint32_t i = 0; i < extent.length; ++i, ++done) {
      uint8_t state = byte_state_[start + i];
      if ((state & 2) == 0 || memory_[start + i] != frame.data[done]) {
        if (missing++ == 0) {
          fail("sdram", "store event of conn " + std::to_string(frame.conn) + " seq " +
                            hex(frame.seq) + ": byte " + std::to_string(done) + " at " +
                            hex(start + i) + (state & 2 ? " is " + hex(memory_[start + i]) +
                                                              ", expected " + hex(frame.data[done])
                                                        : " not written yet"));
        }
      }
      byte_state_[start + i] = 0;
    }
  }
  answers_due_.push_back(store);
  if (store.status == ALLOC_OK) connection_of(frame.conn)->stored_end = frame.seq + len;
}

void Bench::on_tx_done(const Bits& done) {
  int kind = int(done.get(64, 3));
  uint32_t conn = uint32_t(done.get(53, 11));
  uint32_t gen = uint32_t(done.get(45, 8));
  uint32_t seq = uint32_t(done.get(13, 32));
  uint32_t len = uint32_t(done.get(2, 11));
  bool ok = done.get(1, 1) != 0;
  bool retry = done.get(0, 1) != 0;
  if (pending_.empty()) {
    fail("tx_done", "tx_done kind " + std::to_string(kind) + " conn " + std::to_string(conn) +
                        " with no request pending");
    return;
  }
  RequestPtr request = pending_.front();
  pending_.pop_front();
  std::string expected = "kind " + std::to_string(request->kind) + " conn " +
                         std::to_string(request->conn) + " gen " + hex(request->gen) + " seq " +
                         hex(request->seq) + " len " + std::to_string(request->len) + " ok " +
                         std::to_string(request->ok) + " retry " + std::to_string(request->retry);
  std::string seen = "kind " + std::to_string(kind) + " conn " + std::to_string(conn) + " gen " +
                     hex(gen) + " seq " + hex(seq) + " len " + std::to_string(len) + " ok " +
                     std::to_string(ok) + " retry " + std::to_string(retry);
  if (seen != expected) fail("tx_done", "seen " + seen + ", expected " + expected);
  if (request->wants_read && !request->read_seen) {
    fail("allocator", "request " + expected + " ended without a read_req");
  }
  if (request->frame_expected && !request->frame_seen) {
    fail("tx_done", "tx_done before the frame of " + expected);
  }
}

void Bench::on_frame(const Bytes& frame) {
  ++frames_checked_;
  refmodel::CheckResult result = checker_->check_frame(kPort, frame.data(), frame.size());
  if (!result.ok) fail("frames", "frame of " + std::to_string(frame.size()) + " bytes: " +
                                     result.message);

  // Frames without the tuple of a connection are raw
  bool segment = frame.size() >= refmodel::kHeaderBytes && frame[12] == 0x08 && frame[13] == 0 &&
                 frame[14] == 0x45 && frame[23] == 6;
  uint32_t local_ip = segment ? (uint32_t(frame[26]) << 24 | frame[27] << 16 | frame[28] << 8 |
                                 frame[29])
                              : 0;
  bool ours = segment && local_ip == connections_[0].info.local_ip &&
              std::any_of(connections_.begin(), connections_.end(), [&](const Connection& c) {
                return (uint32_t(frame[36]) << 8 | frame[37]) == c.info.remote_port &&
                       (uint32_t(frame[34]) << 8 | frame[35]) == c.info.local_port;
              });
  if (!ours) {
    ++expected_[RAW_SENT];
    if (raw_lengths_.empty()) {
      fail("frames", "raw frame of " + std::to_string(frame.size()) + " bytes not sent by the host");
    } else {
      if (raw_lengths_.front() != frame.size()) {
        fail("frames", "raw frame of " + std::to_string(frame.size()) + " bytes, the host sent " +
                           std::to_string(raw_lengths_.front()));
      }
      raw_lengths_.pop_front();
    }
    return;
  }

  RequestPtr request;
  for (const RequestPtr& item : pending_) {
    if (item->frame_seen) continue;
    if (item->wants_read && !item->read_seen) break;
    if (item->frame_expected) {
      request = item;
      break;
    }
  }
  if (!request) {
    fail("frames", "segment of " + std::to_string(frame.size()) + " bytes with no request for it");
    return;
  }
  request->frame_seen = true;
  ++expected_[FRAMES_SENT];
  if (request->kind == TX_RETRANSMIT) ++expected_[RETRANSMITS_SENT];

  const Connection* connection = connection_of(request->conn);
  auto get32 = [&](int at) {
    return uint32_t(frame[at]) << 24 | uint32_t(frame[at + 1]) << 16 |
           uint32_t(frame[at + 2]) << 8 | frame[at + 3];
  };
  uint32_t total = uint32_t(frame[16]) << 8 | frame[17];
  uint32_t payload = total >= 40 ? total - 40 : 0;
  bool psh = (frame[47] & 0x08) != 0;
  uint16_t window = static_cast<uint16_t>(frame[48] << 8 | frame[49]);
  uint16_t local_port = static_cast<uint16_t>(frame[34] << 8 | frame[35]);
  uint16_t remote_port = static_cast<uint16_t>(frame[36] << 8 | frame[37]);
  std::string what = "segment for kind " + std::to_string(request->kind) + " conn " +
                     std::to_string(request->conn) + " seq " + hex(request->seq);
  if (local_port != connection->info.local_port || remote_port != connection->info.remote_port) {
    fail("frames", what + ": ports " + std::to_string(local_port) + ", " +
                       std::to_string(remote_port) + ", expected " +
                       std::to_string(connection->info.local_port) + ", " +
                       std::to_string(connection->info.remote_port));
  }
  if (get32(38) != request->seq) fail("frames", what + ": seq " + hex(get32(38)));
  if (get32(42) != request->ack) {
    fail("frames", what + ": ack " + hex(get32(42)) + ", expected " + hex(request->ack));
  }
  if (window != request->window) {
    fail("frames", what + ": window " + hex(window) + ", expected " + hex(request->window));
  }
  if (psh != request->psh) fail("frames", what + ": psh " + std::to_string(psh));
  if (payload != request->len) {
    fail("frames", what + ": payload " + std::to_string(payload) + " bytes, expected " +
                       std::to_string(request->len));
  }
}

void Bench::on_mem_request(uint64_t value) {
  bool write = (value >> 42) & 1u;
  uint32_t addr = uint32_t(value >> 18) & 0xFFFFFF;
  uint32_t words = uint32_t(value >> 8) & 0x3FF;
  uint32_t first_be = uint32_t(value >> 4) & 0xF;
  uint32_t last_be = uint32_t(value) & 0xF;
  std::string seen = std::string(write ? "write" : "read") + " addr " + hex(addr) + " words " +
                     std::to_string(words) + " be " + hex(first_be) + "/" + hex(last_be);

  if (write) {
    if (expected_writes_.empty()) {
      fail("sdram", seen + " with no extent to write");
    } else {
      WriteCommand command = expected_writes_.front();
      expected_writes_.pop_front();
      if (command.addr != addr || command.words != words || command.first_be != first_be ||
          command.last_be != last_be) {
        fail("sdram", seen + ", expected addr " + hex(command.addr) + " words " +
                          std::to_string(command.words) + " be " + hex(command.first_be) + "/" +
                          hex(command.last_be));
      }
    }
    active_write_ = WriteCommand{addr, words, first_be, last_be};
    write_words_done_ = 0;
    writing_ = words != 0;
    return;
  }

  // Reads left by an errored request may be skipped by the builder
  while (!expected_reads_.empty() && expected_reads_.front().request->mem_error &&
         (expected_reads_.front().addr != addr || expected_reads_.front().words != words)) {
    expected_reads_.pop_front();
  }
  int slot = -1;
  RequestPtr owner;
  if (expected_reads_.empty()) {
    fail("sdram", seen + " with no granted read");
  } else {
    ReadCommand command = expected_reads_.front();
    expected_reads_.pop_front();
    slot = command.slot;
    owner = command.request;
    if (command.addr != addr || command.words != words) {
      fail("sdram", seen + ", expected addr " + hex(command.addr) + " words " +
                        std::to_string(command.words));
    }
  }

  // Words from the first bad one on carry error, as after a mem reset
  uint32_t bad = words;
  if (owner && !owner->mem_error && chance(mix_.mem_error_chance)) {
    owner->mem_error = true;
    owner->ok = false;
    owner->retry = true;
    owner->frame_expected = false;
    ++expected_[SDRAM_ERRORS];
    bad = pick(0, words - 1);
  }
  uint64_t due = cycle_ + pick(2, uint32_t(mix_.max_latency) * 4 + 2);
  if (chance(0.05)) due += 300;
  for (uint32_t w = 0; w < words; ++w) {
    uint32_t at = ((addr + w) * 4) % kMemoryBytes;
    uint32_t data = uint32_t(memory_[at]) << 24 | uint32_t(memory_[at + 1]) << 16 |
                    uint32_t(memory_[at + 2]) << 8 | memory_[at + 3];
    read_words_.push_back(ReadWord{
        due, uint64_t(data) << 2 | uint64_t(w + 1 == words) << 1 | uint64_t(w >= bad), slot});
    due += pick(0, 2);
  }
}

void Bench::on_mem_write(uint32_t data) {
  if (!writing_) {
    fail("sdram", "write data word " + hex(data) + " outside a write command");
    return;
  }
  uint32_t lanes = 0xF;
  if (write_words_done_ == 0) lanes &= active_write_.first_be;
  if (write_words_done_ + 1 == active_write_.words) lanes &= active_write_.last_be;
  uint32_t addr = (active_write_.addr + write_words_done_) * 4;
  for (int lane = 0; lane < 4; ++lane) {
    if (((lanes >> (3 - lane)) & 1u) == 0) continue;
    uint32_t at = (addr + lane) % kMemoryBytes;
    if ((byte_state_[at] & 1) == 0) {
      fail("sdram", "write of byte " + hex(at) + " outside every open extent");
    }
    memory_[at] = static_cast<uint8_t>(data >> (24 - 8 * lane));
    byte_state_[at] |= 2;
  }
  if (++write_words_done_ == active_write_.words) writing_ = false;
}

// The data of a source must stay put from the cycle valid rises until the transfer.
void Bench::hold_check(const char* name, bool valid, bool ready, const Bits& data, int index) {
  Held& held = held_[index];
  if (held.pending && (!valid || !(data == held.data))) {
    fail("handshake", std::string(name) + (valid ? " data changed" : " valid dropped") +
                          " before its transfer");
  }
  held.pending = valid && !ready;
  held.data = data;
}

// CLOCK
void Bench::drive() {
  Vseg_builder& top = *top_;
  top.clk = 0;
  top.rst = in_reset_;
  uint64_t mac = 0;
  for (uint8_t byte : station_mac_) mac = (mac << 8) | byte;
  top.station_mac = mac;

  double ready = mix_.ready;
  payload_offered_ = !host_words_.empty() &&
                    (in_reset_ || payload_offered_ || chance(mix_.host_rate));
  top.payload_valid = payload_offered_;
  top.payload = host_words_.empty() ? 0 : host_words_.front();

  info_ready_ = !in_reset_ && chance(ready);
  top.info_ready = info_ready_;
  top.info_rsp_valid = 0;
  if (!in_reset_ && !lookups_.empty() && lookups_.front().first <= cycle_) {
    top.info_rsp_valid = 1;
    to_wide(top.info_rsp, pack_info(lookups_.front().second));
  }

  append_ready_ = !in_reset_ && chance(ready);
  read_ready_ = !in_reset_ && chance(ready);
  read_done_ready_ = !in_reset_ && chance(ready);
  top.append_ready = append_ready_;
  top.read_ready = read_ready_;
  top.read_done_ready = read_done_ready_;
  append_driving_ = !in_reset_ && !append_answers_.empty() && append_answers_.front().due <= cycle_;
  read_driving_ = !in_reset_ && !read_answers_.empty() && read_answers_.front().due <= cycle_;
  top.append_rsp_valid = append_driving_;
  top.read_rsp_valid = read_driving_;
  if (append_driving_) to_wide(top.append_rsp, append_answers_.front().rsp);
  if (read_driving_) to_wide(top.read_rsp, read_answers_.front().rsp);

  mem_req_ready_ = !in_reset_ && !writing_ && chance(ready);
  wdata_ready_ = !in_reset_ && writing_ && chance(ready);
  top.mem_req_ready = mem_req_ready_;
  top.mem_wdata_ready = wdata_ready_;
  bool word_due = !in_reset_ && !read_words_.empty() && read_words_.front().due <= cycle_;
  top.mem_rdata_valid = word_due;
  top.mem_rdata = word_due ? read_words_.front().value : 0;

  store_ready_ = !in_reset_ && chance(ready);
  tx_done_ready_ = !in_reset_ && !hold_tx_done_ && chance(ready);
  top.store_ready = store_ready_;
  top.tx_done_ready = tx_done_ready_;
  top.tx_req_valid = !tx_queue_.empty();
  if (!tx_queue_.empty()) to_wide(top.tx_req, tx_queue_.front()->packed);

  frame_ready_ = !in_reset_ && chance(ready);
  top.frame_ready = frame_ready_;

  top.reg_valid = 0;
  if (!in_reset_ && !register_waiting_ && !register_script_.empty()) {
    register_current_ = register_script_.front();
    register_script_.pop_front();
    register_waiting_ = true;
    top.reg_valid = 1;
    uint64_t request = uint64_t(register_current_.write) << 48 |
                       uint64_t(uint16_t(kRegisterBase + register_current_.offset)) << 32 |
                       (register_current_.write ? 0x12345678u : 0u);
    top.reg_req = request;
  }
  top.eval();
}

// Answers that the allocator gives in the cycle it takes the request
void Bench::settle() {
  Vseg_builder& top = *top_;
  if (in_reset_) return;
  bool changed = false;
  if (top.append_valid && append_ready_) {
    Bits rsp = answer_append(top.append_req);
    uint32_t delay = chance(0.5) ? 0 : pick(1, uint32_t(mix_.max_latency) * 4);
    if (delay == 0 && !append_driving_ && append_answers_.empty()) {
      append_answers_.push_back(Answer{cycle_, rsp});
      top.append_rsp_valid = 1;
      to_wide(top.append_rsp, rsp);
      append_driving_ = true;
      changed = true;
    } else {
      uint64_t due = cycle_ + std::max<uint32_t>(delay, 1);
      if (!append_answers_.empty()) due = std::max(due, append_answers_.back().due + 1);
      append_answers_.push_back(Answer{due, rsp});
    }
  }
  if (top.read_valid && read_ready_) {
    Bits rsp = answer_read(top.read_req);
    uint32_t delay = chance(0.5) ? 0 : pick(1, uint32_t(mix_.max_latency) * 8);
    if (delay == 0 && !read_driving_ && read_answers_.empty()) {
      read_answers_.push_back(Answer{cycle_, rsp});
      top.read_rsp_valid = 1;
      to_wide(top.read_rsp, rsp);
      read_driving_ = true;
      changed = true;
    } else {
      uint64_t due = cycle_ + std::max<uint32_t>(delay, 1);
      if (!read_answers_.empty()) due = std::max(due, read_answers_.back().due + 1);
      read_answers_.push_back(Answer{due, rsp});
    }
  }
  if (changed) top.eval();
}

void Bench::sample() {
  Vseg_builder& top = *top_;
  Sampled& edge = sampled_;
  edge = Sampled();

  if (in_reset_) {
    ++reset_edge_;
    bool any = top.payload_ready || top.info_valid || top.append_valid || top.read_valid ||
               top.read_done_valid || top.mem_req_valid || top.mem_wdata_valid ||
               top.mem_rdata_ready || top.store_valid || top.tx_req_ready || top.tx_done_valid ||
               top.frame_valid || top.reg_rsp_valid;
    if (any && reset_checked_) {
      std::string which;
      if (top.payload_ready) which += " payload_ready";
      if (top.info_valid) which += " info_valid";
      if (top.append_valid) which += " append_valid";
      if (top.read_valid) which += " read_valid";
      if (top.read_done_valid) which += " read_done_valid";
      if (top.mem_req_valid) which += " mem_req_valid";
      if (top.mem_wdata_valid) which += " mem_wdata_valid";
      if (top.mem_rdata_ready) which += " mem_rdata_ready";
      if (top.store_valid) which += " store_valid";
      if (top.tx_req_ready) which += " tx_req_ready";
      if (top.tx_done_valid) which += " tx_done_valid";
      if (top.frame_valid) which += " frame_valid";
      if (top.reg_rsp_valid) which += " reg_rsp_valid";
      fail("reset", "high at edge " + std::to_string(reset_edge_) + " of the reset:" + which);
    }
    return;
  }

  edge.payload = top.payload_valid && top.payload_ready;
  edge.info = top.info_valid && info_ready_;
  edge.info_rsp = top.info_rsp_valid;
  edge.append = top.append_valid && append_ready_;
  edge.append_rsp = top.append_rsp_valid;
  edge.append_req = top.append_req;
  edge.read = top.read_valid && read_ready_;
  edge.read_rsp = top.read_rsp_valid;
  edge.read_req = top.read_req;
  edge.read_done = top.read_done_valid && read_done_ready_;
  edge.read_done_slot = top.read_done_slot;
  edge.mem_req = top.mem_req_valid && mem_req_ready_;
  edge.mem_req_value = top.mem_req;
  edge.mem_wdata = top.mem_wdata_valid && wdata_ready_;
  edge.mem_wdata_value = top.mem_wdata;
  edge.mem_rdata = top.mem_rdata_valid && top.mem_rdata_ready;
  edge.store = top.store_valid && store_ready_;
  edge.store_value = from_wide(top.store);
  edge.tx_req = top.tx_req_valid && top.tx_req_ready;
  edge.tx_done = top.tx_done_valid && tx_done_ready_;
  edge.tx_done_value = from_wide(top.tx_done);
  edge.frame = top.frame_valid && frame_ready_;
  edge.frame_value = top.frame;
  edge.reg_rsp = top.reg_rsp_valid;
  edge.reg_rsp_value = from_quad(top.reg_rsp);

  if (reset_checked_) {
    Bits info;
    info.word[0] = top.info_conn;
    hold_check("info", top.info_valid, info_ready_, info, 0);
    hold_check("append", top.append_valid, append_ready_, from_quad(top.append_req), 1);
    hold_check("read", top.read_valid, read_ready_, from_quad(top.read_req), 2);
    Bits slot;
    slot.word[0] = top.read_done_slot;
    hold_check("read_done", top.read_done_valid, read_done_ready_, slot, 3);
    hold_check("mem_req", top.mem_req_valid, mem_req_ready_, from_quad(top.mem_req), 4);
    Bits wdata;
    wdata.word[0] = top.mem_wdata;
    hold_check("mem_wdata", top.mem_wdata_valid, wdata_ready_, wdata, 5);
    hold_check("store", top.store_valid, store_ready_, edge.store_value, 6);
    hold_check("tx_done", top.tx_done_valid, tx_done_ready_, edge.tx_done_value, 7);
    hold_check("frame", top.frame_valid, frame_ready_, from_quad(top.frame), 8);
  }
  if (top.mem_wdata_valid && !writing_ && wdata_ready_) {
    fail("sdram", "write data offered outside a write command");
  }
}

void Bench::commit() {
  Sampled& edge = sampled_;
  if (in_reset_) return;

  if (edge.payload) {
    host_in_frame_ = (host_words_.front() & 2u) == 0;
    host_words_.pop_front();
    payload_offered_ = false;
  }
  if (edge.info) {
    uint64_t due = cycle_ + pick(1, uint32_t(mix_.max_latency) * 3);
    if (!lookups_.empty()) due = std::max(due, lookups_.back().first + 1);
    lookups_.emplace_back(due, uint32_t(top_->info_conn));
  }
  if (edge.info_rsp) lookups_.pop_front();
  if (edge.append_rsp) append_answers_.pop_front();
  if (edge.read_rsp) read_answers_.pop_front();
  if (edge.read_done) on_read_done(edge.read_done_slot);
  if (edge.mem_req) on_mem_request(edge.mem_req_value);
  if (edge.mem_wdata) on_mem_write(edge.mem_wdata_value);
  if (edge.mem_rdata) read_words_.pop_front();
  if (edge.store) on_store(edge.store_value);
  if (edge.tx_req) {
    pending_.push_back(tx_queue_.front());
    tx_queue_.pop_front();
  }
  if (edge.tx_done) on_tx_done(edge.tx_done_value);
  if (edge.frame) {
    uint64_t word = edge.frame_value;
    uint32_t data = uint32_t(word >> 4);
    int empty = int(word >> 2) & 3;
    bool last = (word >> 1) & 1u;
    bool error = word & 1u;
    int bytes = last ? 4 - empty : 4;
    for (int lane = 0; lane < bytes; ++lane) {
      mac_frame_.push_back(static_cast<uint8_t>(data >> (24 - 8 * lane)));
    }
    if (last) {
      if (error) fail("frames", "frame of " + std::to_string(mac_frame_.size()) +
                                    " bytes ends with error set");
      on_frame(mac_frame_);
      mac_frame_.clear();
    }
  }

  // Register answers come exactly one cycle after the request
  if (edge.reg_rsp && (!register_waiting_ || top_->reg_valid)) {
    fail("registers", "reg_rsp_valid without a request in the cycle before");
  }
  if (register_waiting_ && !top_->reg_valid) {
    register_waiting_ = false;
    uint32_t value = uint32_t(edge.reg_rsp_value.get(1, 32));
    bool error = edge.reg_rsp_value.get(0, 1) != 0;
    if (!edge.reg_rsp) {
      fail("registers", register_current_.what + ": no answer in the cycle after the request");
    } else if (error != register_current_.expect_error ||
               (!error && value != register_current_.expect_value)) {
      fail("registers", register_current_.what + ": read " + hex(value) + " error " +
                            std::to_string(error) + ", expected " +
                            hex(register_current_.expect_value) + " error " +
                            std::to_string(register_current_.expect_error));
    }
  }
}

void Bench::tick() {
  if (!in_reset_) {
    host_generate();
    tcp_generate();
    tcp_ack();
  }
  drive();
  settle();
  sample();
  top_->clk = 1;
  top_->eval();
  commit();
  ++cycle_;
}

// PHASES
bool Bench::idle() const {
  return host_frames_left_ == 0 && host_words_.empty() && expected_appends_.empty() &&
         expected_stores_.empty() && answers_due_.empty() && tx_queue_.empty() &&
         pending_.empty() && slots_.empty() && !writing_ && read_words_.empty() &&
         expected_writes_.empty() && mac_frame_.empty() && lookups_.empty() &&
         append_answers_.empty() && read_answers_.empty();
}

void Bench::drain(uint64_t limit) {
  uint64_t start = cycle_;
  int quiet = 0;
  while (quiet < 40 && cycle_ - start < limit) {
    tick();
    quiet = idle() ? quiet + 1 : 0;
  }
  if (quiet < 40) {
    fail("drained", "not idle after " + std::to_string(limit) + " cycles: host words " +
                        std::to_string(host_words_.size()) + ", appends " +
                        std::to_string(expected_appends_.size()) + ", store events " +
                        std::to_string(expected_stores_.size()) + ", answers " +
                        std::to_string(answers_due_.size()) + ", requests queued " +
                        std::to_string(tx_queue_.size()) + ", pending " +
                        std::to_string(pending_.size()) + ", slots " +
                        std::to_string(slots_.size()) + ", writes " +
                        std::to_string(expected_writes_.size()) + ", read words " +
                        std::to_string(read_words_.size()));
  }
}

void Bench::read_counters() {
  // Counters may lag their events by nine cycles
  for (int i = 0; i < 16; ++i) tick();
  for (int i = 0; i < COUNTERS; ++i) {
    register_script_.push_back(RegisterAccess{false, uint16_t(4 * i), false, expected_[i],
                                              std::string(kCounterNames[i])});
  }
  register_script_.push_back(RegisterAccess{false, 0x20, true, 0, "read of offset 0x20"});
  register_script_.push_back(RegisterAccess{true, 0x00, true, 0, "write of FRAMES_SENT"});
  register_script_.push_back(RegisterAccess{false, 0xFC, true, 0, "read of offset 0xFC"});
  while (!register_script_.empty() || register_waiting_) tick();
  tick();
}

void Bench::enter_reset(int cycles) {
  in_reset_ = true;
  reset_edge_ = 0;
  restart_models(true);

  // The host and transport control hold an access through the reset
  Connection& connection = connections_[0];
  HostFrame frame;
  frame.conn = connection.conn;
  frame.gen = connection.gen;
  frame.seq = connection.host_next;
  frame.last = true;
  frame.data = random_bytes(pick(1, connection.info.mss));
  connection.host_next += uint32_t(frame.data.size());
  push_host_frame(frame.conn, frame.gen, 0x01, frame.seq, frame.data, false);
  expected_appends_.push_back(frame);
  RequestPtr request = make_request(TX_ACK, connection, connection.snd_una, 0);
  request->ok = true;
  request->frame_expected = true;
  queue_request(request);

  for (int i = 0; i < cycles; ++i) tick();
  in_reset_ = false;
  for (Held& held : held_) held.pending = false;
  register_script_.push_front(
      RegisterAccess{false, 0x00, false, 0, "FRAMES_SENT in the first cycle after reset"});
}

void Bench::finish_phase(const std::string& detail) {
  for (int slot : slots_) {
    fail("allocator", "read slot " + std::to_string(slot) + " never returned");
  }
  std::printf("  %s: reads of one, two and three pages %llu %llu %llu, refused reads "
              "BELOW_HEAD %llu CLOSED %llu NO_SLOT %llu\n",
              phase_.c_str(), static_cast<unsigned long long>(reads_by_pages_[1]),
              static_cast<unsigned long long>(reads_by_pages_[2]),
              static_cast<unsigned long long>(reads_by_pages_[3]),
              static_cast<unsigned long long>(refusals_[ALLOC_BELOW_HEAD]),
              static_cast<unsigned long long>(refusals_[ALLOC_CLOSED]),
              static_cast<unsigned long long>(refusals_[ALLOC_NO_SLOT]));
  std::printf("  %s: counters since the last reset", phase_.c_str());
  for (int i = 0; i < COUNTERS; ++i) std::printf(" %s %u", kCounterNames[i], expected_[i]);
  std::printf("\n");
  std::fill(reads_by_pages_, reads_by_pages_ + 4, 0);
  std::fill(refusals_, refusals_ + 8, 0);
  for (const std::string& check : kChecks) report(check, check == "frames" ? detail : "");
  errors_.clear();
}

void Bench::run_phase(const std::string& name, const Mix& mix, int reset_trigger) {
  phase_ = name;
  mix_ = mix;
  host_frames_left_ = mix.host_frames;
  uint64_t first_frame = frames_checked_;

  // Reset in the middle of a host frame (1) or with SDRAM read words in flight (2)
  if (reset_trigger > 0) {
    uint64_t start = cycle_;
    uint64_t earliest = start + pick(2000, 6000);
    while (cycle_ - start < 400000) {
      tick();
      if (cycle_ < earliest) continue;
      bool mid_frame = reset_trigger == 1 && host_in_frame_ && host_words_.size() > 4;
      bool reading = reset_trigger == 2 && !read_words_.empty() && !slots_.empty();
      if (mid_frame || reading) break;
    }
    host_frames_left_ = mix.host_frames / 2;
    enter_reset(int(pick(3, 12)));
  }

  drain(1500000);
  read_counters();
  finish_phase(" (" + std::to_string(frames_checked_ - first_frame) + " frames)");
}

// Requests that break the transmit protocol, sent while nothing else is in flight
void Bench::phase_protocol() {
  phase_ = "protocol";
  Mix mix;
  mix.request_chance = 0;
  mix_ = mix;
  Connection& connection = connections_[1];

  auto send_bad = [&](int kind, uint32_t len) {
    RequestPtr request = make_request(kind, connection, connection.snd_una, len);
    ++expected_[BAD_INPUT];
    queue_request(request);
    drain(20000);
  };
  send_bad(TX_NEW, 100);
  send_bad(TX_HOLD, 100);
  send_bad(TX_STORED, 0);
  send_bad(TX_RETRANSMIT, 1461);
  send_bad(5, 0);
  send_bad(7, 10);

  // A TX_NEW for a failed store, then one that does not match its frame
  answer_new_after_failure_ = true;
  refuse_next_append_ = ALLOC_QUOTA;
  mix_.request_chance = 1.0;
  host_frames_left_ = 1;
  mix_.raw_chance = mix_.bad_chance = mix_.stale_chance = 0;
  drain(20000);
  answer_new_after_failure_ = false;

  mix_.request_chance = 0;
  host_frames_left_ = 1;
  for (int i = 0; i < 20000 && answers_due_.empty(); ++i) tick();
  if (answers_due_.empty()) fail("store events", "no store event for the frame to mismatch");
  if (!answers_due_.empty()) {
    StoreExpected store = answers_due_.front();
    answers_due_.pop_front();
    Connection& owner = *connection_of(store.frame.conn);
    RequestPtr request = make_request(TX_NEW, owner, store.frame.seq,
                                      uint32_t(store.frame.data.size()) - 1);
    if (store.frame.data.size() == 1) request->seq += 1;
    ++expected_[BAD_INPUT];
    queue_request(request);
    drain(20000);

    // The bytes are stored, so a TX_STORED sends them
    if (store.status == ALLOC_OK) {
      RequestPtr stored = make_request(TX_STORED, owner, store.frame.seq,
                                       uint32_t(store.frame.data.size()));
      stored->wants_read = true;
      queue_request(stored);
      drain(20000);
    }
  }

  // Requests go on while 16 completions wait
  hold_tx_done_ = true;
  for (int i = 0; i < 16; ++i) {
    RequestPtr request = make_request(TX_ACK, connection, connection.snd_una, 0);
    request->ok = true;
    request->frame_expected = true;
    queue_request(request);
  }
  for (int i = 0; i < 5000 && !tx_queue_.empty(); ++i) tick();
  if (!tx_queue_.empty()) {
    fail("tx_done", std::to_string(tx_queue_.size()) +
                        " of 16 requests not taken while their completions wait");
  }
  hold_tx_done_ = false;
  drain(20000);

  read_counters();
  finish_phase("");
}

void Bench::run() {
  // Initial reset
  phase_ = "reset";
  mix_ = Mix();
  in_reset_ = true;
  restart_models(false);
  for (int i = 0; i < 8; ++i) {
    tick();
    reset_checked_ = true;
  }
  in_reset_ = false;

  Mix smoke;
  smoke.host_frames = 40;
  smoke.request_chance = 0.5;
  smoke.ack_request_chance = 0.02;
  run_phase("smoke", smoke, 0);

  Mix mixed;
  mixed.host_frames = 300;
  mixed.host_rate = 0.8;
  mixed.raw_chance = 0.08;
  mixed.bad_chance = 0.05;
  mixed.stale_chance = 0.05;
  mixed.request_chance = 0.3;
  mixed.new_chance = 0.6;
  mixed.read_chance = 0.35;
  mixed.ack_request_chance = 0.1;
  mixed.stale_request_chance = 0.05;
  mixed.below_head_chance = 0.05;
  mixed.peer_ack_chance = 0.01;
  mixed.refuse_append_chance = 0.03;
  mixed.no_slot_chance = 0.04;
  mixed.closed_chance = 0.03;
  mixed.mem_error_chance = 0.05;
  mixed.ready = 0.7;
  mixed.max_latency = 10;
  run_phase("mixed", mixed, 0);

  phase_protocol();

  run_phase("reset in a host frame", mixed, 1);
  run_phase("reset during a read", mixed, 2);
  run_phase("after reset", mixed, 0);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 1;
  if (const char* text = Verilated::commandArgsPlusMatch("seed=")) {
    if (*text) seed = uint32_t(std::strtoul(text + 6, nullptr, 10));
  }
  Bench bench(seed + kVariant);
  bench.run();
  std::printf("  %llu core cycles\n", static_cast<unsigned long long>(bench.cycles()));
  std::printf("DONE %s %d passed, %d failed\n", kName, bench.passed(), bench.failed());
  return bench.failed() == 0 ? 0 : 1;
}
