#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "Vpage_alloc.h"
#include "Vpage_alloc___024root.h"
#include "refmodel.h"
#include "verilated.h"

namespace {

constexpr int kVariant = TB_VARIANT;
constexpr uint32_t kShift = kVariant == 0 ? 12 : 10;
constexpr uint32_t kPageBytes = 1u << kShift;
constexpr uint32_t kConnections = kVariant == 0 ? 1024 : 2048;
constexpr uint32_t kPages = 16384;
constexpr uint32_t kMaxLength = 2047;
constexpr int kEntryCode = kVariant == 0 ? 32 : 34;
const char* const kName = kVariant == 0 ? "page_alloc_a" : "page_alloc_b";

// TOE_PKG CODES
enum Status {
  ALLOC_OK = 0,
  ALLOC_BELOW_HEAD = 1,
  ALLOC_BEYOND_TAIL = 2,
  ALLOC_QUOTA = 3,
  ALLOC_BAD_SEQ = 4,
  ALLOC_CLOSED = 5,
  ALLOC_NO_SLOT = 6
};

const char* status_name(int status) {
  static const char* const names[] = {"ALLOC_OK",     "ALLOC_BELOW_HEAD", "ALLOC_BEYOND_TAIL",
                                      "ALLOC_QUOTA",  "ALLOC_BAD_SEQ",    "ALLOC_CLOSED",
                                      "ALLOC_NO_SLOT", "code 7"};
  return (status >= 0 && status < 8) ? names[status] : "no answer";
}

int status_code(refmodel::AllocStatus status) {
  switch (status) {
    case refmodel::AllocStatus::Ok: return ALLOC_OK;
    case refmodel::AllocStatus::BelowHead: return ALLOC_BELOW_HEAD;
    case refmodel::AllocStatus::BeyondTail: return ALLOC_BEYOND_TAIL;
    case refmodel::AllocStatus::Quota: return ALLOC_QUOTA;
    case refmodel::AllocStatus::BadSeq: return ALLOC_BAD_SEQ;
    case refmodel::AllocStatus::Closed: return ALLOC_CLOSED;
    case refmodel::AllocStatus::NoSlot: return ALLOC_NO_SLOT;
    case refmodel::AllocStatus::NoPage: return -2;
  }
  return -2;
}

enum ChainOp { CHAIN_INSTALL = 0, CHAIN_RECLAIM = 1 };

// Register offsets
enum Register : uint16_t {
  REG_FREE = 0x00,
  REG_CHAINED = 0x04,
  REG_HELD = 0x08,
  REG_QUOTA_SUM = 0x0C,
  REG_AUDIT_CONTROL = 0x10,
  REG_AUDIT_FREE = 0x14,
  REG_AUDIT_CHAINED = 0x18,
  REG_AUDIT_HELD = 0x1C,
  REG_SINGLE_ERRORS = 0x20,
  REG_DOUBLE_ERRORS = 0x24,
  REG_FREE_LINKED = 0x28,
  REG_STATUS = 0x2C,
  REG_INJECT = 0x30
};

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

  uint64_t low() const { return uint64_t(word[0]) | (uint64_t(word[1]) << 32); }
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

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

// Field positions of the packed request and answer types
constexpr int kRequestBits = 62;  // append_req_t and read_req_t
constexpr int kAnswerBits = 125;  // alloc_rsp_t
constexpr int kExtentBits = 39;

// TESTBENCH RECORDS
enum class Kind { Append, Read, Done, Release, Install, Reclaim, Register };

struct Extent {
  uint32_t page = 0;
  uint32_t offset = 0;
  uint32_t length = 0;
};

struct Op {
  Kind kind = Kind::Append;
  int port = 0;
  uint32_t conn = 0;
  uint32_t gen = 0;
  uint32_t seq = 0;
  uint32_t len = 0;
  int slot = 0;
  uint32_t quota = 0;
  bool write = false;  // register access
  uint16_t offset = 0;
  uint32_t wdata = 0;

  bool issued = false;    // register request sent
  bool accepted = false;  // ready seen, the transfer happens at the next edge
  bool answered = false;
  uint64_t presented = 0;  // posted by the testbench
  uint64_t shown = 0;      // first cycle at the port
  uint64_t answered_at = 0;
  int status = -1;
  int answer_slot = -1;
  std::vector<Extent> extents;
  bool ok = false;
  bool applied = false;  // release already applied to the model
  uint32_t rdata = 0;
  bool error = false;
  std::function<void(Op&)> done;  // called when answered
};

using OpPtr = std::shared_ptr<Op>;

// Shadow of a connection as the allocator must see it
struct Flow {
  bool open = false;
  bool reclaiming = false;
  uint32_t gen = 0;
  uint32_t snd_seq = 0;
  uint32_t quota = 0;
  uint32_t tail = 0;  // next byte to append
  uint32_t ack = 0;   // highest ACK released
  int port = 0;
  int appends = 0;    // outstanding at the ports
  int reads = 0;
  int releases = 0;
  bool suspect = false;  // a double error was put into its chain
};

struct ReadSlot {
  bool busy = false;
  int port = 0;
  int model_slot = -1;
  uint32_t conn = 0;
  uint64_t due = 0;
  bool done_queued = false;
};

class Bench {
 public:
  explicit Bench(uint32_t seed) : random_(seed) {
    top_ = std::make_unique<Vpage_alloc>();
    zeros_.assign(kMaxLength, 0);
  }

  void run_all();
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
  void fail(const std::string& message) {
    if (errors_++ < 8) {
      std::printf("  %s cycle %llu: %s\n", case_.c_str(), static_cast<unsigned long long>(cycle_),
                  message.c_str());
    }
  }

  void expect(bool condition, const std::string& message) {
    if (!condition) fail(message);
  }

  void expect_equal(uint64_t seen, uint64_t expected, const std::string& what) {
    if (seen != expected) {
      fail(what + " expected " + std::to_string(expected) + " seen " + std::to_string(seen));
    }
  }

  void expect_status(int seen, int expected, const std::string& what) {
    if (seen != expected) fail(what + " expected " + status_name(expected) + " seen " + status_name(seen));
  }

  void begin(const std::string& name) {
    case_ = name;
    errors_ = 0;
    notes_.clear();
  }

  void note(const std::string& text) { notes_ += (notes_.empty() ? " (" : ", ") + text; }

  void finish() {
    std::string detail = notes_.empty() ? "" : notes_ + ")";
    if (errors_ == 0) {
      std::printf("PASS %s %s%s\n", kName, case_.c_str(), detail.c_str());
      ++passed_;
    } else {
      std::printf("FAIL %s %s: %d errors%s\n", kName, case_.c_str(), errors_, detail.c_str());
      ++failed_;
    }
    std::fflush(stdout);
  }

  // CLOCK
  void tick();
  void drive();
  void sample();
  void take_answers();
  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) tick();
  }
  bool run_until(const std::function<bool()>& condition, uint64_t limit) {
    for (uint64_t i = 0; i < limit; ++i) {
      if (condition()) return true;
      tick();
    }
    return condition();
  }
  void reset(int cycles, bool wait_init);
  void clear_ports();

  // INTERNAL VIEW
  uint32_t free_count() const { return top_->rootp->page_alloc__DOT__free_count; }
  uint32_t chained_count() const { return top_->rootp->page_alloc__DOT__chained_count; }
  uint32_t held_count() const { return top_->rootp->page_alloc__DOT__held_count; }
  uint32_t sweep_page() const { return top_->rootp->page_alloc__DOT__sweep_page; }

  // REQUESTS
  OpPtr make(Kind kind) {
    auto op = std::make_shared<Op>();
    op->kind = kind;
    return op;
  }
  OpPtr post_append(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len);
  OpPtr post_read(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len);
  OpPtr post_done(int port, int slot);
  OpPtr post_release(uint32_t conn, uint32_t gen, uint32_t ack);
  OpPtr post_install(uint32_t conn, uint32_t gen, uint32_t seq, uint32_t quota);
  OpPtr post_reclaim(uint32_t conn);
  OpPtr post_register(bool write, uint16_t offset, uint32_t wdata);
  bool wait(const OpPtr& op, uint64_t limit, const std::string& what);
  static uint64_t latency(const OpPtr& op) { return op->answered ? op->answered_at - op->shown : 0; }

  OpPtr append(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len);
  OpPtr read(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len, uint64_t limit = 4000);
  void done(int port, int slot);
  void release(uint32_t conn, uint32_t gen, uint32_t ack);
  bool install(uint32_t conn, uint32_t gen, uint32_t seq, uint32_t quota);
  bool reclaim(uint32_t conn, uint64_t limit = 800000);
  uint32_t reg_read(uint16_t offset);
  bool reg_access(bool write, uint16_t offset, uint32_t wdata, uint32_t* rdata);
  void reg_write(uint16_t offset, uint32_t value) { reg_access(true, offset, value, nullptr); }
  void inject_entry(uint32_t page, int bit_a, int bit_b);
  void inject_chain(uint32_t conn, int bit_a, int bit_b);
  bool audit(uint32_t* counted_free, uint32_t* counted_chained, uint32_t* counted_held,
             uint64_t limit = 1500000);
  void wait_sweeps(int passes);
  OpPtr advance(int port, uint32_t conn, uint32_t target);
  uint32_t fill(int port, uint32_t conn, uint32_t pages);

  // MODEL
  void restart_model() {
    model_ = std::make_unique<refmodel::SendBuffer>(kVariant == 0 ? refmodel::Variant::A
                                                                  : refmodel::Variant::B);
    flows_.clear();
    model_page_.clear();
    card_page_.clear();
    for (ReadSlot& slot : slots_) slot = ReadSlot();
  }
  void on_answer(Op& op);
  void check_extents(const Op& op, const std::vector<refmodel::Extent>& expected, bool append);
  void compare_model(const std::string& where);
  bool quiet() const;
  Flow& flow(uint32_t conn) { return flows_[conn]; }

  // CASES
  void case_reset();
  void case_registers();
  void case_install_quota_sum();
  void case_append_edges();
  void case_read_checks();
  void case_release_after_read();
  void case_cursor();
  void case_reclaim_with_reads();
  void case_stale_append();
  void case_stale_read();
  void case_stale_release();
  void case_notice_before_release();
  void case_full_size();
  void case_double_error_walk();
  void case_double_error_sweep();
  void case_double_error_read();
  void case_free_list_error();
  void case_chain_record_error();
  void case_single_errors();
  void case_error_queue();
  void case_audit_bad_entry();
  void case_repair_overtaken();
  void case_traffic(bool with_reset);

  void traffic_step();
  bool traffic_page_error();
  void on_error(uint32_t conn);

  std::unique_ptr<Vpage_alloc> top_;
  std::mt19937 random_;
  uint64_t cycle_ = 0;
  std::string case_;
  std::string notes_;
  int errors_ = 0;
  int passed_ = 0;
  int failed_ = 0;
  std::vector<uint8_t> zeros_;

  // Port queues, the front is presented
  std::deque<OpPtr> append_q_[2], read_q_[2], done_q_[2], release_q_, chain_q_, register_q_;
  std::deque<OpPtr> chain_waiting_;  // accepted, answer not yet seen
  bool present_append_[2] = {true, true};
  bool present_read_[2] = {true, true};
  bool present_release_ = true;
  bool chain_rsp_ready_ = true;
  bool error_ready_ = true;
  bool reset_ = false;
  std::vector<uint32_t> errors_seen_;
  uint64_t error_cycle_ = 0;

  // Model and shadow state
  bool model_on_ = false;
  std::unique_ptr<refmodel::SendBuffer> model_;
  std::map<uint32_t, Flow> flows_;
  std::map<uint32_t, uint32_t> model_page_;  // model page to card page
  std::map<uint32_t, uint32_t> card_page_;   // card page to model page
  ReadSlot slots_[8];
  uint64_t compares_ = 0;

  // Traffic
  struct Mix {
    double append = 0.008, read = 0.006, release = 0.006, reclaim = 0.0005, stale = 0.02, bad = 0.02;
    int done_delay = 60;
  } mix_;
  std::vector<uint32_t> traffic_conns_;
  uint64_t traffic_counts_[8] = {};
  uint32_t suspect_page_ = 0;
  uint32_t suspect_conn_ = 0;
  bool rebuild_window_ = false;  // appends may wait for the rebuild to link pages
  uint64_t rebuild_closed_at_ = 0;
  uint64_t worst_append_ = 0, worst_done_ = 0;
};

// CLOCK
void Bench::drive() {
  top_->rst = reset_;

  Bits append_bits, read_bits;
  uint8_t append_valid = 0, read_valid = 0, done_valid = 0, done_slot = 0;
  for (int i = 0; i < 2; ++i) {
    if (!append_q_[i].empty() && present_append_[i]) {
      Op& op = *append_q_[i].front();
      if (op.shown == 0) op.shown = cycle_;
      append_valid |= 1 << i;
      append_bits.put(i * kRequestBits + 51, 11, op.conn);
      append_bits.put(i * kRequestBits + 43, 8, op.gen);
      append_bits.put(i * kRequestBits + 11, 32, op.seq);
      append_bits.put(i * kRequestBits, 11, op.len);
    }
    if (!read_q_[i].empty() && present_read_[i]) {
      Op& op = *read_q_[i].front();
      if (op.shown == 0) op.shown = cycle_;
      read_valid |= 1 << i;
      read_bits.put(i * kRequestBits + 51, 11, op.conn);
      read_bits.put(i * kRequestBits + 43, 8, op.gen);
      read_bits.put(i * kRequestBits + 11, 32, op.seq);
      read_bits.put(i * kRequestBits, 11, op.len);
    }
    if (!done_q_[i].empty()) {
      if (done_q_[i].front()->shown == 0) done_q_[i].front()->shown = cycle_;
      done_valid |= 1 << i;
      done_slot |= (done_q_[i].front()->slot & 7) << (3 * i);
    }
  }
  top_->append_valid = append_valid;
  to_wide(top_->append_req, append_bits);
  top_->read_valid = read_valid;
  to_wide(top_->read_req, read_bits);
  top_->read_done_valid = done_valid;
  top_->read_done_slot = done_slot;

  top_->release_valid = 0;
  if (!release_q_.empty() && present_release_) {
    Op& op = *release_q_.front();
    if (op.shown == 0) op.shown = cycle_;
    top_->release_valid = 1;
    top_->release_req = (uint64_t(op.conn) << 40) | (uint64_t(op.gen & 0xff) << 32) | op.seq;
  }

  top_->chain_cmd_valid = 0;
  if (!chain_q_.empty()) {
    Op& op = *chain_q_.front();
    if (op.shown == 0) op.shown = cycle_;
    Bits bits;
    bits.put(67, 2, op.kind == Kind::Install ? CHAIN_INSTALL : CHAIN_RECLAIM);
    bits.put(56, 11, op.conn);
    bits.put(48, 8, op.gen);
    bits.put(16, 32, op.seq);
    bits.put(0, 16, op.quota);
    top_->chain_cmd_valid = 1;
    to_wide(top_->chain_cmd, bits);
  }
  top_->chain_rsp_ready = chain_rsp_ready_;
  top_->error_ready = error_ready_;

  // One register access at a time, as the bus master runs them
  top_->reg_valid = 0;
  if (!register_q_.empty() && !register_q_.front()->issued) {
    Op& op = *register_q_.front();
    op.issued = true;
    op.presented = cycle_;
    top_->reg_valid = 1;
    top_->reg_req = (uint64_t(op.write) << 48) | (uint64_t(op.offset) << 32) | op.wdata;
  }
}

void Bench::tick() {
  drive();
  top_->clk = 0;
  top_->eval();
  take_answers();
  top_->clk = 1;
  top_->eval();
  ++cycle_;

  // Transfers of the edge just taken
  auto drop_accepted = [](std::deque<OpPtr>& queue) {
    if (!queue.empty() && queue.front()->accepted) queue.pop_front();
  };
  for (int i = 0; i < 2; ++i) {
    drop_accepted(append_q_[i]);
    drop_accepted(read_q_[i]);
    drop_accepted(done_q_[i]);
  }
  drop_accepted(release_q_);
  drop_accepted(chain_q_);

  sample();
}

// Answers with a ready of their own transfer at this edge
void Bench::take_answers() {
  if (reset_) return;
  if (top_->chain_rsp_valid && top_->chain_rsp_ready) {
    uint32_t rsp = top_->chain_rsp;
    int rsp_op = (rsp >> 12) & 3;
    uint32_t rsp_conn = (rsp >> 1) & 0x7ff;
    bool ok = rsp & 1;
    if (chain_waiting_.empty()) {
      fail("chain_rsp without a command, op " + std::to_string(rsp_op) + " conn " + std::to_string(rsp_conn));
    } else {
      OpPtr op = chain_waiting_.front();
      chain_waiting_.pop_front();
      int expected_op = op->kind == Kind::Install ? CHAIN_INSTALL : CHAIN_RECLAIM;
      if (rsp_op != expected_op || rsp_conn != op->conn) {
        fail("chain_rsp op " + std::to_string(rsp_op) + " conn " + std::to_string(rsp_conn) +
             ", expected op " + std::to_string(expected_op) + " conn " + std::to_string(op->conn));
      }
      op->ok = ok;
      op->answered = true;
      op->answered_at = cycle_;
      on_answer(*op);
    }
  }

  if (top_->error_valid && top_->error_ready) {
    errors_seen_.push_back(top_->error_conn);
    error_cycle_ = cycle_;
  }

}

void Bench::sample() {
  if (reset_) {
    bool any = top_->append_ready || top_->append_rsp_valid || top_->read_ready ||
               top_->read_rsp_valid || top_->read_done_ready || top_->release_ready ||
               top_->chain_cmd_ready || top_->chain_rsp_valid || top_->error_valid ||
               top_->reg_rsp_valid;
    if (any) {
      fail("a ready or valid is high in reset (append_ready " + std::to_string(top_->append_ready) +
           " read_ready " + std::to_string(top_->read_ready) + " release_ready " +
           std::to_string(top_->release_ready) + " chain_cmd_ready " +
           std::to_string(top_->chain_cmd_ready) + " chain_rsp_valid " +
           std::to_string(top_->chain_rsp_valid) + " error_valid " +
           std::to_string(top_->error_valid) + " reg_rsp_valid " +
           std::to_string(top_->reg_rsp_valid) + ")");
    }
    return;
  }

  // Counters add up at every cycle
  uint32_t sum = free_count() + chained_count() + held_count();
  if (sum != kPages) {
    fail("free_count + chained_count + held_count is " + std::to_string(sum) + " (free " +
         std::to_string(free_count()) + " chained " + std::to_string(chained_count()) + " held " +
         std::to_string(held_count()) + ")");
  }

  Bits append_rsp = from_wide(top_->append_rsp);
  Bits read_rsp = from_wide(top_->read_rsp);
  auto parse = [](const Bits& bits, int index, Op& op) {
    int base = index * kAnswerBits;
    op.status = static_cast<int>(bits.get(base + 122, 3));
    op.answer_slot = static_cast<int>(bits.get(base + 119, 3));
    int count = static_cast<int>(bits.get(base + 117, 2));
    op.extents.clear();
    for (int e = 0; e < count && e < 3; ++e) {
      int at = base + e * kExtentBits;
      op.extents.push_back(Extent{static_cast<uint32_t>(bits.get(at + 25, 14)),
                                  static_cast<uint32_t>(bits.get(at + 13, 12)),
                                  static_cast<uint32_t>(bits.get(at, 13))});
    }
  };

  for (int i = 0; i < 2; ++i) {
    bool ready = (top_->append_ready >> i) & 1;
    bool answer = (top_->append_rsp_valid >> i) & 1;
    if (ready != answer) fail("append_ready and append_rsp_valid differ on port " + std::to_string(i));
    if (ready) {
      if (append_q_[i].empty() || !present_append_[i]) {
        fail("append_ready on port " + std::to_string(i) + " without a request");
      } else {
        Op& op = *append_q_[i].front();
        op.accepted = op.answered = true;
        op.answered_at = cycle_;
        parse(append_rsp, i, op);
        on_answer(op);
      }
    }

    ready = (top_->read_ready >> i) & 1;
    answer = (top_->read_rsp_valid >> i) & 1;
    if (ready != answer) fail("read_ready and read_rsp_valid differ on port " + std::to_string(i));
    if (ready) {
      if (read_q_[i].empty() || !present_read_[i]) {
        fail("read_ready on port " + std::to_string(i) + " without a request");
      } else {
        Op& op = *read_q_[i].front();
        op.accepted = op.answered = true;
        op.answered_at = cycle_;
        parse(read_rsp, i, op);
        on_answer(op);
      }
    }

    if ((top_->read_done_ready >> i) & 1) {
      if (done_q_[i].empty()) {
        fail("read_done_ready on port " + std::to_string(i) + " without a request");
      } else {
        Op& op = *done_q_[i].front();
        op.accepted = op.answered = true;
        op.answered_at = cycle_;
        on_answer(op);
      }
    }
  }

  if (top_->release_ready) {
    if (release_q_.empty() || !present_release_) {
      fail("release_ready without a request");
    } else {
      Op& op = *release_q_.front();
      op.accepted = op.answered = true;
      op.answered_at = cycle_;
      on_answer(op);
    }
  }

  if (top_->chain_cmd_ready) {
    if (chain_q_.empty()) {
      fail("chain_cmd_ready without a command");
    } else {
      OpPtr op = chain_q_.front();
      op->accepted = true;
      chain_waiting_.push_back(op);
      if (op->kind == Kind::Reclaim && model_on_) {
        model_->reclaim(op->conn);
        Flow& f = flow(op->conn);
        if (f.open) f.reclaiming = true;
      }
    }
  }

  if (top_->reg_rsp_valid) {
    if (register_q_.empty() || !register_q_.front()->issued) {
      fail("reg_rsp_valid without a request");
    } else {
      OpPtr op = register_q_.front();
      register_q_.pop_front();
      uint64_t rsp = top_->reg_rsp;
      op->rdata = static_cast<uint32_t>(rsp >> 1);
      op->error = rsp & 1;
      op->answered = true;
      op->answered_at = cycle_;
      if (op->done) op->done(*op);
    }
  } else if (!register_q_.empty() && register_q_.front()->issued &&
             cycle_ - register_q_.front()->presented > 64) {
    fail("register access at " + hex(register_q_.front()->offset) + " not answered in 64 cycles");
    register_q_.pop_front();
  }
}

void Bench::clear_ports() {
  for (int i = 0; i < 2; ++i) {
    append_q_[i].clear();
    read_q_[i].clear();
    done_q_[i].clear();
    present_append_[i] = present_read_[i] = true;
  }
  release_q_.clear();
  chain_q_.clear();
  chain_waiting_.clear();
  register_q_.clear();
  present_release_ = true;
  chain_rsp_ready_ = true;
  error_ready_ = true;
  errors_seen_.clear();
}

// The testbench's requesters are reset with the allocator, so their queues empty
void Bench::reset(int cycles, bool wait_init) {
  reset_ = true;
  clear_ports();
  run(cycles);
  reset_ = false;
  restart_model();
  if (wait_init) run(kPages + 16);
}

// REQUESTS
OpPtr Bench::post_append(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len) {
  if (len == 0 || len > kMaxLength) fail("testbench append of " + std::to_string(len) + " bytes");
  OpPtr op = make(Kind::Append);
  op->port = port;
  op->conn = conn;
  op->gen = gen & 0xff;
  op->seq = seq;
  op->len = len;
  op->presented = cycle_;
  append_q_[port].push_back(op);
  return op;
}

OpPtr Bench::post_read(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len) {
  OpPtr op = make(Kind::Read);
  op->port = port;
  op->conn = conn;
  op->gen = gen & 0xff;
  op->seq = seq;
  op->len = len;
  op->presented = cycle_;
  read_q_[port].push_back(op);
  return op;
}

OpPtr Bench::post_done(int port, int slot) {
  OpPtr op = make(Kind::Done);
  op->port = port;
  op->slot = slot;
  op->presented = cycle_;
  done_q_[port].push_back(op);
  return op;
}

OpPtr Bench::post_release(uint32_t conn, uint32_t gen, uint32_t ack) {
  OpPtr op = make(Kind::Release);
  op->conn = conn;
  op->gen = gen & 0xff;
  op->seq = ack;
  op->presented = cycle_;
  release_q_.push_back(op);
  return op;
}

OpPtr Bench::post_install(uint32_t conn, uint32_t gen, uint32_t seq, uint32_t quota) {
  OpPtr op = make(Kind::Install);
  op->conn = conn;
  op->gen = gen & 0xff;
  op->seq = seq;
  op->quota = quota;
  op->presented = cycle_;
  chain_q_.push_back(op);
  return op;
}

OpPtr Bench::post_reclaim(uint32_t conn) {
  OpPtr op = make(Kind::Reclaim);
  op->conn = conn;
  op->presented = cycle_;
  chain_q_.push_back(op);
  return op;
}

OpPtr Bench::post_register(bool write, uint16_t offset, uint32_t wdata) {
  OpPtr op = make(Kind::Register);
  op->write = write;
  op->offset = offset;
  op->wdata = wdata;
  register_q_.push_back(op);
  return op;
}

bool Bench::wait(const OpPtr& op, uint64_t limit, const std::string& what) {
  bool answered = run_until([&] { return op->answered; }, limit);
  if (!answered) fail(what + " not answered within " + std::to_string(limit) + " cycles");
  return answered;
}

OpPtr Bench::append(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len) {
  OpPtr op = post_append(port, conn, gen, seq, len);
  wait(op, 4000, "append of connection " + std::to_string(conn));
  return op;
}

OpPtr Bench::read(int port, uint32_t conn, uint32_t gen, uint32_t seq, uint32_t len, uint64_t limit) {
  OpPtr op = post_read(port, conn, gen, seq, len);
  wait(op, limit, "read of connection " + std::to_string(conn));
  return op;
}

void Bench::done(int port, int slot) {
  OpPtr op = post_done(port, slot);
  wait(op, 4000, "read done of slot " + std::to_string(slot));
}

void Bench::release(uint32_t conn, uint32_t gen, uint32_t ack) {
  OpPtr op = post_release(conn, gen, ack);
  wait(op, 200000, "release of connection " + std::to_string(conn));
}

bool Bench::install(uint32_t conn, uint32_t gen, uint32_t seq, uint32_t quota) {
  OpPtr op = post_install(conn, gen, seq, quota);
  wait(op, 4000, "install of connection " + std::to_string(conn));
  return op->ok;
}

bool Bench::reclaim(uint32_t conn, uint64_t limit) {
  OpPtr op = post_reclaim(conn);
  return wait(op, limit, "reclaim of connection " + std::to_string(conn));
}

bool Bench::reg_access(bool write, uint16_t offset, uint32_t wdata, uint32_t* rdata) {
  OpPtr op = post_register(write, offset, wdata);
  run_until([&] { return op->answered; }, 200);
  if (!op->answered) return true;
  if (rdata) *rdata = op->rdata;
  return op->error;
}

uint32_t Bench::reg_read(uint16_t offset) {
  uint32_t value = 0;
  if (reg_access(false, offset, 0, &value)) fail("register " + hex(offset) + " answered with error");
  return value;
}

void Bench::inject_entry(uint32_t page, int bit_a, int bit_b) {
  reg_write(REG_INJECT, (uint32_t(bit_b) << 24) | (uint32_t(bit_a) << 16) | page);
  run(24);
}

void Bench::inject_chain(uint32_t conn, int bit_a, int bit_b) {
  reg_write(REG_INJECT, 0x80000000u | (uint32_t(bit_b) << 24) | (uint32_t(bit_a) << 16) | conn);
  run(24);
}

bool Bench::audit(uint32_t* counted_free, uint32_t* counted_chained, uint32_t* counted_held,
                  uint64_t limit) {
  reg_write(REG_AUDIT_CONTROL, 1);
  uint64_t start = cycle_;
  uint32_t control = 1;
  while ((control & 1) && cycle_ - start < limit) {
    run(512);
    control = reg_read(REG_AUDIT_CONTROL);
  }
  if (control & 1) {
    fail("audit not finished within " + std::to_string(limit) + " cycles");
    return false;
  }
  expect(control & 2, "AUDIT_CONTROL result valid bit clear after the audit");
  *counted_free = reg_read(REG_AUDIT_FREE);
  *counted_chained = reg_read(REG_AUDIT_CHAINED);
  *counted_held = reg_read(REG_AUDIT_HELD);
  return (control >> 2) & 1;
}

void Bench::wait_sweeps(int passes) {
  for (int i = 0; i < passes; ++i) {
    run_until([&] { return sweep_page() == kPages - 1; }, 2000000);
    run_until([&] { return sweep_page() == 0; }, 2000000);
  }
}

// Appends pieces of at most 2,047 bytes up to the target sequence
OpPtr Bench::advance(int port, uint32_t conn, uint32_t target) {
  Flow& f = flow(conn);
  OpPtr last;
  while (f.tail != target && errors_ == 0) {
    uint32_t length = std::min<uint32_t>(kMaxLength, target - f.tail);
    last = append(port, conn, f.gen, f.tail, length);
    if (last->status != ALLOC_OK) break;
    f.tail = last->seq + last->len;
  }
  return last;
}

// Fills the tail page and the pages asked for after it
uint32_t Bench::fill(int port, uint32_t conn, uint32_t pages) {
  Flow& f = flow(conn);
  uint32_t used = (f.tail - f.snd_seq) % kPageBytes;
  uint32_t target = f.tail + pages * kPageBytes - used;
  advance(port, conn, target);
  return f.tail;
}

// MODEL
bool Bench::quiet() const {
  for (int i = 0; i < 2; ++i) {
    if (!append_q_[i].empty() || !read_q_[i].empty() || !done_q_[i].empty()) return false;
  }
  return release_q_.empty() && chain_q_.empty() && chain_waiting_.empty();
}

void Bench::check_extents(const Op& op, const std::vector<refmodel::Extent>& expected, bool append) {
  std::string what = std::string(append ? "append" : "read") + " of connection " +
                     std::to_string(op.conn) + " at " + hex(op.seq) + " length " + std::to_string(op.len);
  if (op.extents.size() != expected.size()) {
    fail(what + ": " + std::to_string(op.extents.size()) + " extents, expected " +
         std::to_string(expected.size()));
    return;
  }
  for (std::size_t e = 0; e < expected.size(); ++e) {
    const Extent& seen = op.extents[e];
    const refmodel::Extent& want = expected[e];
    if (seen.offset != want.offset || seen.length != want.length) {
      fail(what + ": extent " + std::to_string(e) + " offset " + std::to_string(seen.offset) +
           " length " + std::to_string(seen.length) + ", expected offset " +
           std::to_string(want.offset) + " length " + std::to_string(want.length));
      continue;
    }
    bool new_page = append && want.offset == 0;
    if (new_page) {
      // A page handed out must not be live in the model under its old mapping
      auto old = card_page_.find(seen.page);
      if (old != card_page_.end() && old->second != want.page &&
          model_->page_state(old->second) != refmodel::PageState::Free) {
        fail(what + ": page " + std::to_string(seen.page) + " handed out while it is still " +
             (model_->page_state(old->second) == refmodel::PageState::Held ? "HELD" : "CHAINED"));
      }
      auto previous = model_page_.find(want.page);
      if (previous != model_page_.end()) {
        auto back = card_page_.find(previous->second);
        if (back != card_page_.end() && back->second == want.page) card_page_.erase(back);
      }
      model_page_[want.page] = seen.page;
      card_page_[seen.page] = want.page;
    } else {
      auto mapped = model_page_.find(want.page);
      if (mapped == model_page_.end() || mapped->second != seen.page) {
        fail(what + ": extent " + std::to_string(e) + " names page " + std::to_string(seen.page) +
             ", expected page " +
             (mapped == model_page_.end() ? std::string("unknown") : std::to_string(mapped->second)));
      }
    }
  }
}

void Bench::on_answer(Op& op) {
  if (op.done) op.done(op);
  uint64_t latency = op.answered_at - op.shown;
  bool stalled = rebuild_window_ || (op.presented <= rebuild_closed_at_ && rebuild_closed_at_ != 0);
  if (op.kind == Kind::Append && !stalled) worst_append_ = std::max(worst_append_, latency);
  if (op.kind == Kind::Done) worst_done_ = std::max(worst_done_, latency);
  if (!model_on_) return;

  switch (op.kind) {
    case Kind::Append: {
      Flow& f = flow(op.conn);
      --f.appends;
      if (f.suspect) return;
      bool live = f.open && !f.reclaiming && f.gen == op.gen;
      if (!live) {
        if (op.status != ALLOC_CLOSED) {
          fail("stale append of connection " + std::to_string(op.conn) + " generation " +
               std::to_string(op.gen) + " answered " + status_name(op.status) + ", expected ALLOC_CLOSED");
        }
        ++traffic_counts_[ALLOC_CLOSED];
        return;
      }
      refmodel::AllocResult result = model_->append(op.conn, op.seq, zeros_.data(), op.len);
      int expected = status_code(result.status);
      if (expected == -2) {
        fail("append of connection " + std::to_string(op.conn) + " answered " + status_name(op.status) +
             " while the free list is empty, it must wait");
        return;
      }
      ++traffic_counts_[op.status & 7];
      if (op.status != expected) {
        fail("append of connection " + std::to_string(op.conn) + " at " + hex(op.seq) + " length " +
             std::to_string(op.len) + " answered " + status_name(op.status) + ", expected " +
             status_name(expected));
        return;
      }
      if (expected == ALLOC_OK) {
        check_extents(op, result.extents, true);
        f.tail = op.seq + op.len;
      }
      break;
    }

    case Kind::Read: {
      Flow& f = flow(op.conn);
      --f.reads;
      if (f.suspect) {
        expect_equal(op.status, ALLOC_CLOSED, "read that walked into the bad page");
        return;
      }
      bool live = f.open && !f.reclaiming && f.gen == op.gen;
      if (!live) {
        if (op.status != ALLOC_CLOSED) {
          fail("stale read of connection " + std::to_string(op.conn) + " answered " +
               status_name(op.status) + ", expected ALLOC_CLOSED");
        }
        ++traffic_counts_[ALLOC_CLOSED];
        return;
      }
      refmodel::AllocResult result = model_->read(op.conn, op.seq, op.len);
      int expected = status_code(result.status);
      ++traffic_counts_[op.status & 7];
      if (op.status != expected) {
        fail("read of connection " + std::to_string(op.conn) + " at " + hex(op.seq) + " length " +
             std::to_string(op.len) + " answered " + status_name(op.status) + ", expected " +
             status_name(expected));
        if (result.status == refmodel::AllocStatus::Ok) model_->read_done(result.slot);
        return;
      }
      if (expected == ALLOC_OK) {
        check_extents(op, result.extents, false);
        ReadSlot& slot = slots_[op.answer_slot];
        if (slot.busy) fail("read answered with slot " + std::to_string(op.answer_slot) + ", which is busy");
        slot = ReadSlot();
        slot.busy = true;
        slot.port = op.port;
        slot.model_slot = result.slot;
        slot.conn = op.conn;
        slot.due = cycle_ + pick(1, mix_.done_delay);
      }
      break;
    }

    case Kind::Done: {
      ReadSlot& slot = slots_[op.slot];
      if (slot.busy && slot.port == op.port) {
        model_->read_done(slot.model_slot);
        slot = ReadSlot();
      }
      break;
    }

    case Kind::Release: {
      Flow& f = flow(op.conn);
      --f.releases;
      if (!op.applied && f.open && !f.reclaiming && f.gen == op.gen) {
        model_->release(op.conn, op.seq);
        if (refmodel::seq_lt(f.ack, op.seq)) f.ack = op.seq;
      }
      break;
    }

    case Kind::Install: {
      bool expected = model_->install(op.conn, op.seq, op.quota);
      if (op.ok != expected) {
        fail("install of connection " + std::to_string(op.conn) + " quota " + std::to_string(op.quota) +
             " answered ok " + std::to_string(op.ok) + ", expected " + std::to_string(expected) +
             " (quota sum " + std::to_string(model_->quota_sum()) + ")");
      }
      if (op.ok && expected) {
        Flow& f = flow(op.conn);
        f.open = true;
        f.reclaiming = false;
        f.gen = op.gen;
        f.snd_seq = f.tail = f.ack = op.seq;
        f.quota = op.quota;
      }
      break;
    }

    case Kind::Reclaim: {
      if (!model_->slot_free(op.conn)) {
        fail("reclaim of connection " + std::to_string(op.conn) +
             " answered while a read of it is in flight");
      }
      for (const ReadSlot& slot : slots_) {
        if (slot.busy && slot.conn == op.conn) {
          fail("reclaim of connection " + std::to_string(op.conn) + " answered with a busy slot");
        }
      }
      Flow& f = flow(op.conn);
      f.open = false;
      f.reclaiming = false;
      break;
    }

    default: break;
  }
}

void Bench::compare_model(const std::string& where) {
  refmodel::PageCounters want = model_->counters();
  uint32_t card_free = reg_read(REG_FREE);
  uint32_t card_chained = reg_read(REG_CHAINED);
  uint32_t card_held = reg_read(REG_HELD);
  uint32_t quota_sum = reg_read(REG_QUOTA_SUM);
  uint32_t linked = reg_read(REG_FREE_LINKED);
  if (card_free != want.free || card_chained != want.chained || card_held != want.held) {
    fail(where + ": FREE " + std::to_string(card_free) + " CHAINED " + std::to_string(card_chained) +
         " HELD " + std::to_string(card_held) + ", model " + std::to_string(want.free) + " " +
         std::to_string(want.chained) + " " + std::to_string(want.held));
  }
  expect_equal(quota_sum, model_->quota_sum(), where + ": QUOTA_SUM");
  if ((reg_read(REG_STATUS) & 1) == 0) expect_equal(linked, card_free, where + ": FREE_LINKED against FREE");
  std::string why;
  expect(model_->audit(&why), where + ": model audit " + why);
  ++compares_;
}

// CASES

// Reset, initialization and first access
void Bench::case_reset() {
  begin("reset_and_first_access");
  reset_ = true;
  post_install(5, 1, 0, 4);
  post_append(0, 5, 1, 0, 100);
  post_read(1, 5, 1, 0, 10);
  post_release(5, 1, 0);
  post_done(0, 3);
  run(6);
  reset_ = false;

  // Requests held through the reset
  OpPtr reg = post_register(false, REG_FREE, 0);
  uint64_t released = cycle_;
  uint64_t first_ready = 0;
  run_until([&] {
    bool any = top_->append_ready || top_->read_ready || top_->read_done_ready ||
               top_->release_ready || top_->chain_cmd_ready;
    if (any && first_ready == 0) first_ready = cycle_;
    return first_ready != 0;
  }, kPages + 200);
  expect(reg->answered, "register read in the first cycle after reset not answered");
  expect_equal(reg->rdata, kPages, "FREE read in the first cycle after reset");
  expect(first_ready != 0, "no request taken after the initialization");
  uint64_t init = first_ready - released;
  expect(init >= kPages, "a request was taken " + std::to_string(init) +
                             " cycles after reset, during the 16,384-cycle initialization");
  note("first ready " + std::to_string(init) + " cycles after reset");
  run(400);
  clear_ports();
  run(50);
  expect_equal(reg_read(REG_FREE), kPages, "FREE after initialization");
  expect_equal(reg_read(REG_FREE_LINKED), kPages, "FREE_LINKED after initialization");
  expect_equal(reg_read(REG_CHAINED), 0, "CHAINED after initialization");
  expect_equal(reg_read(REG_QUOTA_SUM), 4, "QUOTA_SUM after the first install");

  // Reset during initialization
  reset(3, false);
  run(5000);
  reset_ = true;
  OpPtr early = post_install(9, 1, 0, 2);
  run(2);
  reset_ = false;
  uint64_t second_release = cycle_;
  wait(early, kPages + 100, "install presented through a reset during the initialization");
  expect(early->answered_at - second_release >= kPages, "install answered before the initialization ended");
  expect(early->ok, "install after the second reset refused");
  expect_equal(reg_read(REG_FREE_LINKED), kPages, "FREE_LINKED after the second initialization");
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah) && af == kPages, "audit after the second initialization");
  finish();
}

void Bench::case_registers() {
  begin("registers");
  reset(3, true);
  uint32_t value = 0;
  const uint16_t readable[] = {REG_FREE,         REG_CHAINED,       REG_HELD,          REG_QUOTA_SUM,
                               REG_AUDIT_CONTROL, REG_AUDIT_FREE,   REG_AUDIT_CHAINED, REG_AUDIT_HELD,
                               REG_SINGLE_ERRORS, REG_DOUBLE_ERRORS, REG_FREE_LINKED,  REG_STATUS};
  // The audit tallies keep the last result, which AUDIT_CONTROL marks not valid after reset
  const uint32_t initial[] = {kPages, 0, 0, 0, 0, 0, 0, 0, 0, 0, kPages, 0};
  for (int i = 0; i < 12; ++i) {
    bool error = reg_access(false, readable[i], 0, &value);
    expect(!error, "read of " + hex(readable[i]) + " answered with error");
    bool tally = readable[i] >= REG_AUDIT_FREE && readable[i] <= REG_AUDIT_HELD;
    if (!tally) expect_equal(value, initial[i], "register " + hex(readable[i]) + " after reset");
  }

  // Error answers
  expect(reg_access(false, 0x34, 0, &value), "read of undecoded offset 0x34 answered without error");
  expect(reg_access(false, 0xFC, 0, &value), "read of undecoded offset 0xfc answered without error");
  expect(reg_access(true, 0x40, 1, &value), "write to undecoded offset 0x40 answered without error");
  const uint16_t read_only[] = {REG_FREE, REG_CHAINED, REG_HELD, REG_QUOTA_SUM, REG_AUDIT_FREE,
                                REG_FREE_LINKED, REG_STATUS};
  for (uint16_t offset : read_only) {
    bool error = reg_access(true, offset, 0x55, &value);
    expect(error, "write to read-only register " + hex(offset) + " answered without error");
  }
  expect_equal(reg_read(REG_FREE), kPages, "FREE after a write to it");

  // Error counters cleared by a write
  install(7, 1, 0, 2);
  flow(7) = Flow{true, false, 1, 0, 2, 0, 0};
  uint32_t page = append(0, 7, 1, 0, 10)->extents.at(0).page;
  inject_entry(page, 2, 63);  // one stored bit, the second index lies beyond the word
  wait_sweeps(1);
  run(200);
  uint32_t singles = reg_read(REG_SINGLE_ERRORS);
  expect(singles >= 1, "SINGLE_ERRORS is 0 after a single error was swept");
  reg_write(REG_SINGLE_ERRORS, 0xFFFFFFFF);
  expect_equal(reg_read(REG_SINGLE_ERRORS), 0, "SINGLE_ERRORS after a write");
  reg_write(REG_DOUBLE_ERRORS, 0x1);
  expect_equal(reg_read(REG_DOUBLE_ERRORS), 0, "DOUBLE_ERRORS after a write");

  // Busy slots in STATUS
  OpPtr r = read(1, 7, 1, 0, 10);
  expect(r->status == ALLOC_OK, std::string("read for STATUS answered ") + status_name(r->status));
  uint32_t status = reg_read(REG_STATUS);
  expect_equal((status >> 8) & 0xff, 1u << r->answer_slot, "STATUS bits 15:8 with one read in flight");
  done(1, r->answer_slot);
  expect_equal((reg_read(REG_STATUS) >> 8) & 0xff, 0, "STATUS bits 15:8 after the read done");
  finish();
}

// R2 quota sum
void Bench::case_install_quota_sum() {
  begin("install_and_quota_sum");
  reset(3, true);
  model_on_ = true;
  expect(!install(1, 1, 0, 0), "install with quota 0 accepted");
  expect(!install(1, 1, 0, kPages + 1), "install with quota 16,385 accepted");
  expect(install(1, 1, 0, 10000), "install with quota 10,000 refused");
  expect(!install(1, 2, 0, 1), "install into an open record accepted");
  expect(install(kConnections - 1, 1, 0x1000, 6383), "install up to a quota sum of 16,383 refused");
  expect(!install(3, 1, 0, 2), "install that passes 16,384 by one page accepted");
  expect(install(3, 1, 0, 1), "install that reaches 16,384 exactly refused");
  expect_equal(reg_read(REG_QUOTA_SUM), kPages, "QUOTA_SUM at the limit");
  expect(!install(4, 1, 0, 1), "install past a full quota sum accepted");

  // Reclaim of an idle record
  OpPtr idle = post_reclaim(9);
  wait(idle, 100, "reclaim of an idle record");
  expect(idle->answered_at - idle->presented < 40,
         "reclaim of an idle record took " + std::to_string(idle->answered_at - idle->presented) + " cycles");

  // Quota returned by the reclaim
  reclaim(3);
  expect_equal(reg_read(REG_QUOTA_SUM), kPages - 1, "QUOTA_SUM after a reclaim");
  expect(install(4, 1, 0, 1), "install into the freed quota refused");

  // Answer held by chain_rsp_ready
  reclaim(4);
  chain_rsp_ready_ = false;
  OpPtr held = post_install(4, 2, 0, 1);
  OpPtr next = post_reclaim(9);
  run(300);
  expect(held->accepted && !next->accepted, "chain command taken while an answer waits for chain_rsp_ready");
  expect(top_->chain_rsp_valid, "chain_rsp_valid dropped before chain_rsp_ready");
  chain_rsp_ready_ = true;
  wait(next, 200, "install after chain_rsp_ready");
  expect(held->ok && next->ok, "install or reclaim behind chain_rsp_ready refused");
  compare_model("after the installs");
  model_on_ = false;
  finish();
}

// Page edges and quota
void Bench::case_append_edges() {
  begin("append_edges_and_quota");
  reset(3, true);
  model_on_ = true;
  uint32_t conn = 17, gen = 3;
  uint32_t start = 0xFFFFFFFFu - kPageBytes - 100;  // the chain wraps the sequence space
  install(conn, gen, start, 3);
  Flow& f = flow(conn);

  OpPtr a = append(0, conn, gen, start, 100);
  expect(a->status == ALLOC_OK && a->extents.size() == 1 && a->extents[0].offset == 0,
         "first append not a single extent at offset 0");
  a = advance(1, conn, start + kPageBytes);
  expect(a && a->extents.size() == 1 && a->extents[0].offset + a->extents[0].length == kPageBytes,
         "append that ends on the page edge");
  a = append(0, conn, gen, start + kPageBytes, 1);
  expect(a->extents.size() == 1 && a->extents[0].offset == 0, "append at a page edge takes a new page");

  // Across the edge
  advance(0, conn, start + 2 * kPageBytes - 5);
  a = append(1, conn, gen, f.tail, 100);
  expect(a->status == ALLOC_OK && a->extents.size() == 2 && a->extents[0].length == 5 &&
             a->extents[1].offset == 0 && a->extents[1].length == 95,
         "append across a page edge not cut at the edge");
  uint32_t tail = f.tail;

  // Wrong sequence and generation
  expect_status(append(0, conn, gen, tail + 1, 10)->status, ALLOC_BAD_SEQ, "append past the tail");
  expect_status(append(0, conn, gen, tail - 1, 10)->status, ALLOC_BAD_SEQ, "append below the tail");
  expect_status(append(0, conn, gen + 1, tail, 10)->status, ALLOC_CLOSED, "append with another generation");
  expect_status(append(0, 18, gen, 0, 10)->status, ALLOC_CLOSED, "append to an idle record");

  // Quota with a partial head page
  release(conn, gen, start + 50);
  advance(0, conn, start + 3 * kPageBytes);
  expect_equal(f.tail, start + 3 * kPageBytes, "appends up to the quota");
  expect_status(append(1, conn, gen, f.tail, 1)->status, ALLOC_QUOTA,
               "append one byte past the quota with a partial head page");
  release(conn, gen, start + kPageBytes);
  expect_status(append(1, conn, gen, f.tail, 1)->status, ALLOC_OK, "append after the head page was released");
  if (kVariant == 1) {
    // Two new pages in one append
    append(1, conn, gen, f.tail, 1);
    release(conn, gen, start + 2 * kPageBytes);
    expect_status(append(0, conn, gen, f.tail, kMaxLength)->status, ALLOC_QUOTA,
                 "append needing two pages with one left in the quota");
    release(conn, gen, start + 3 * kPageBytes);
    a = append(0, conn, gen, f.tail, kMaxLength);
    expect(a->status == ALLOC_OK && a->extents.size() == 3, "append of 2,047 bytes into three pages");
  }
  compare_model("after the appends");
  reclaim(conn);
  compare_model("after the reclaim");
  model_on_ = false;
  finish();
}

void Bench::case_read_checks() {
  begin("read_checks_and_slots");
  reset(3, true);
  model_on_ = true;
  uint32_t conn = kConnections - 1, gen = 200;
  uint32_t start = 1000;
  install(conn, gen, start, 8);
  fill(0, conn, 4);
  uint32_t tail = flow(conn).tail;

  // Extents across the edges
  OpPtr r = read(0, conn, gen, start + kPageBytes - 10, 20);
  expect(r->status == ALLOC_OK && r->extents.size() == 2, "read across a page edge not two extents");
  done(0, r->answer_slot);
  if (kVariant == 1) {
    r = read(1, conn, gen, start + kPageBytes - 10, 1460);
    expect(r->status == ALLOC_OK && r->extents.size() == 3, "B read of 1,460 bytes over three pages");
    done(1, r->answer_slot);
  }

  r = read(0, conn, gen, tail - 10, 11);
  expect_status(r->status, ALLOC_BEYOND_TAIL, "read one byte beyond the tail");
  r = read(0, conn, gen, tail - 10, 10);
  expect_status(r->status, ALLOC_OK, "read that ends at the tail");
  done(0, r->answer_slot);
  r = read(0, conn, gen + 1, start, 10);
  expect_status(r->status, ALLOC_CLOSED, "read with another generation");
  release(conn, gen, start + kPageBytes);
  r = read(1, conn, gen, start + kPageBytes - 1, 2);
  expect_status(r->status, ALLOC_BELOW_HEAD, "read below the head page");
  r = read(1, conn, gen, start + kPageBytes, 2);
  expect_status(r->status, ALLOC_OK, "read at the head page start");
  done(1, r->answer_slot);

  // Eight slots, then ALLOC_NO_SLOT
  std::vector<OpPtr> held;
  for (int i = 0; i < 8; ++i) {
    held.push_back(read(i & 1, conn, gen, start + kPageBytes + 100 * i, 50));
    expect_status(held.back()->status, ALLOC_OK, "read " + std::to_string(i) + " of eight");
  }
  r = read(0, conn, gen, start + kPageBytes, 10);
  expect_status(r->status, ALLOC_NO_SLOT, "ninth read");

  // Foreign and idle read dones
  int slot0 = held[0]->answer_slot;
  done(1, slot0);
  expect_equal((reg_read(REG_STATUS) >> 8) & 0xff, 0xff, "busy slots after a read done from the other port");
  for (OpPtr& op : held) done(op->port, op->answer_slot);
  done(0, slot0);
  expect_equal((reg_read(REG_STATUS) >> 8) & 0xff, 0, "busy slots after every read done");
  compare_model("after the reads");

  // The reference model checks a read against the ACK and the card against the head
  // page start, so this read runs without the model
  model_on_ = false;
  release(conn, gen, start + kPageBytes + 500);
  r = read(0, conn, gen, start + kPageBytes + 10, 100);
  expect_status(r->status, ALLOC_OK, "read below the ACK within the head page");
  done(0, r->answer_slot);
  finish();
}

// R3 release right after a read
void Bench::case_release_after_read() {
  begin("r3_release_after_read");
  reset(3, true);
  uint32_t conn = 40, gen = 1;
  int held_runs = 0, below_runs = 0;
  for (int offset = -4; offset <= 24; ++offset) {
    uint32_t start = 0x10000 * (offset + 10);
    if (!install(conn, gen, start, 4)) fail("install refused");
    flow(conn) = Flow{true, false, gen, start, 4, start, start};
    fill(0, conn, 3);
    run(pick(0, 7));

    uint32_t free_before = free_count();
    OpPtr rd, rel;
    if (offset < 0) {
      rel = post_release(conn, gen, start + kPageBytes);
      run(-offset);
      rd = post_read(offset & 1, conn, gen, start + kPageBytes - 100, 200);
    } else {
      rd = post_read(offset & 1, conn, gen, start + kPageBytes - 100, 200);
      run(offset);
      rel = post_release(conn, gen, start + kPageBytes);
    }
    wait(rd, 2000, "read");
    wait(rel, 2000, "release");
    run(20);
    if (rd->status == ALLOC_OK) {
      ++held_runs;
      expect_equal(held_count(), 1,
                   "HELD after the release of a page under a read (offset " + std::to_string(offset) + ")");
      expect_equal(free_count(), free_before, "FREE before the read done");
      // HELD page never handed out
      uint32_t head_page = rd->extents[0].page;
      OpPtr a = append(1, conn, gen, flow(conn).tail, 10);
      for (const Extent& e : a->extents) expect(e.page != head_page, "append took the HELD page");
      flow(conn).tail += 10;
      done(offset & 1, rd->answer_slot);
      run(5);
      expect_equal(held_count(), 0, "HELD after the last read done");
    } else {
      ++below_runs;
      expect_status(rd->status, ALLOC_BELOW_HEAD, "read overtaken by the release");
      expect_equal(held_count(), 0, "HELD when the release went first");
    }
    reclaim(conn);
    expect_equal(free_count(), kPages, "FREE after the reclaim");
    gen = (gen + 1) & 0xff;
  }

  // Two reads on one page
  install(conn, gen, 0, 4);
  flow(conn) = Flow{true, false, gen, 0, 4, 0, 0};
  fill(0, conn, 2);
  OpPtr first = read(0, conn, gen, 10, 100);
  OpPtr second = read(1, conn, gen, 200, 100);
  release(conn, gen, kPageBytes);
  expect_equal(held_count(), 1, "HELD with two reads on the released page");
  done(0, first->answer_slot);
  run(4);
  expect_equal(held_count(), 1, "HELD after the first of two read dones");
  done(1, second->answer_slot);
  run(4);
  expect_equal(held_count(), 0, "HELD after the second read done");
  reclaim(conn);
  expect_equal(free_count(), kPages, "FREE at the end");
  note(std::to_string(held_runs) + " reads held their page, " + std::to_string(below_runs) +
       " overtaken by the release");
  finish();
}

// S4 read cursor
void Bench::case_cursor() {
  begin("s4_read_cursor");
  reset(3, true);
  model_on_ = true;
  uint32_t conn = 300, gen = 9;
  uint32_t pages = 1100;
  install(conn, gen, 0x7FFFF000u, pages + 2);
  install(301, 1, 0, 16);
  fill(0, conn, pages);

  // Long walk with other traffic
  uint32_t far = flow(conn).snd_seq + 1024 * kPageBytes + 7;
  OpPtr walk = post_read(0, conn, gen, far, 1460);
  uint64_t worst_other = 0;
  uint32_t other_tail = 0;
  int others = 0;
  while (!walk->answered && cycle_ - walk->presented < 40000) {
    OpPtr a = post_append(1, 301, 1, other_tail, 100);
    if (!wait(a, 1000, "append during a long walk")) break;
    other_tail += 100;
    if (other_tail > 15 * kPageBytes) other_tail = 0, reclaim(301), install(301, 1, 0, 16);
    worst_other = std::max(worst_other, latency(a));
    ++others;
    run(pick(0, 30));
  }
  wait(walk, 40000, "read 1,024 pages from the cursor");
  uint64_t walk_cycles = latency(walk);
  expect(walk->status == ALLOC_OK, std::string("far read answered ") + status_name(walk->status));
  expect(worst_other <= 167, "a request waited " + std::to_string(worst_other) +
                                 " cycles behind the walk, the bound is 167");
  done(0, walk->answer_slot);

  // Long walk alone
  OpPtr head = read(0, conn, gen, flow(conn).snd_seq, 10);
  done(0, head->answer_slot);
  OpPtr alone = read(0, conn, gen, far, 1460, 40000);
  uint64_t alone_cycles = latency(alone);
  expect(alone_cycles <= 1024 * 13 + 100,
         "a walk of 1,024 pages alone took " + std::to_string(alone_cycles) + " cycles");
  done(0, alone->answer_slot);

  // Sequential reads from there
  uint64_t worst = 0;
  uint32_t seq = far + 1460;
  for (int i = 0; i < 40; ++i) {
    OpPtr r = read(i & 1, conn, gen, seq, 1460);
    worst = std::max(worst, latency(r));
    expect(r->status == ALLOC_OK, "sequential read refused");
    done(i & 1, r->answer_slot);
    seq += 1460;
  }
  expect(worst <= 40, "a sequential read took " + std::to_string(worst) + " cycles, more than one hop");

  // Reads after a release
  release(conn, gen, flow(conn).snd_seq + 20 * kPageBytes);
  uint64_t after_release = 0;
  for (int i = 0; i < 10; ++i) {
    OpPtr r = read(0, conn, gen, seq, 1000);
    after_release = std::max(after_release, latency(r));
    done(0, r->answer_slot);
    seq += 1000;
  }
  expect(after_release <= 40,
         "a sequential read after a release took " + std::to_string(after_release) + " cycles");
  compare_model("after the walks");
  note("far read " + std::to_string(walk_cycles) + " cycles with traffic and " + std::to_string(alone_cycles) +
       " alone, other requests at most " +
       std::to_string(worst_other) + " (" + std::to_string(others) + "), sequential reads at most " +
       std::to_string(worst) + ", after a release " + std::to_string(after_release));
  model_on_ = false;
  finish();
}

// R10 reclaim with reads in flight
void Bench::case_reclaim_with_reads() {
  begin("r10_reclaim_waits_for_reads");
  reset(3, true);
  model_on_ = true;
  uint32_t conn = 21, gen = 4;
  install(conn, gen, 0, 6);
  install(22, 1, 0, 4);
  fill(0, conn, 5);
  fill(1, 22, 2);
  OpPtr r1 = read(0, conn, gen, 100, 1000);
  OpPtr r2 = read(1, conn, gen, 3 * kPageBytes + 5, 1460);
  OpPtr r3 = read(1, 22, 1, 0, 100);
  OpPtr rc = post_reclaim(conn);
  run(2000);
  expect(!rc->answered, "reclaim answered with two reads in flight");
  expect(held_count() >= 2, "pages under the reads are not HELD during the reclaim");

  // Chain command behind the reclaim
  OpPtr next = post_install(23, 1, 0, 1);
  run(300);
  expect(!next->accepted && !next->answered, "chain command taken while a reclaim is unanswered");
  OpPtr stale = append(0, conn, gen, flow(conn).tail, 10);
  expect_status(stale->status, ALLOC_CLOSED, "append during the reclaim");
  done(0, r1->answer_slot);
  run(300);
  expect(!rc->answered, "reclaim answered with one read in flight");
  done(1, r2->answer_slot);
  wait(rc, 2000, "reclaim after the last read done");
  uint32_t free_at_answer = free_count();
  wait(next, 200, "install after the reclaim");
  done(1, r3->answer_slot);
  expect_equal(free_at_answer, kPages - 2, "FREE at the reclaim answer");
  expect(install(conn, gen + 1, 5000, 3), "install into the reclaimed slot refused");
  compare_model("after the reclaim");
  model_on_ = false;
  finish();
}

// tests/cases/alloc_stale_append.txt and page_stale_append.txt
void Bench::case_stale_append() {
  begin("case_alloc_stale_append");
  reset(3, true);
  model_on_ = true;
  install(0, 1, 0, 2);
  append(0, 0, 1, 0, 1);
  uint32_t chained = chained_count();
  present_append_[0] = false;
  OpPtr old = post_append(0, 0, 1, 1, 1);
  run(30);
  reclaim(0);
  install(0, 2, 0, 2);
  present_append_[0] = true;
  wait(old, 1000, "held append");
  expect_status(old->status, ALLOC_CLOSED, "append of generation 1 after the reinstall");
  expect_equal(chained_count(), chained - 1, "CHAINED after the stale append");
  expect_status(append(0, 0, 2, 1, 1)->status, ALLOC_BAD_SEQ, "append at sequence 1 of generation 2");
  expect_status(append(0, 0, 2, 0, 1)->status, ALLOC_OK, "append at sequence 0 of generation 2");
  compare_model("after the stale append");
  finish();

  begin("case_page_stale_append");
  reset(3, true);
  install(5, 1, 0, 2);
  append(0, 5, 1, 0, 1460);
  present_append_[0] = false;
  old = post_append(0, 5, 1, 1460, 1460);
  reclaim(5);
  install(5, 2, 0x55555, 1);
  present_append_[0] = true;
  wait(old, 1000, "held append");
  expect_status(old->status, ALLOC_CLOSED, "append of flow 1 after flow 2 was installed");
  OpPtr fresh = append(1, 5, 2, 0x55555, 1000);
  expect(fresh->status == ALLOC_OK && !fresh->extents.empty() && fresh->extents[0].offset == 0,
         "first append of flow 2 does not start its own page");
  compare_model("after flow 2");
  model_on_ = false;
  finish();
}

// tests/cases/page_stale_read.txt
void Bench::case_stale_read() {
  begin("case_page_stale_read");
  reset(3, true);
  model_on_ = true;
  install(9, 1, 0, 2);
  fill(0, 9, 1);
  present_read_[1] = false;
  OpPtr old = post_read(1, 9, 1, 0, 1460);
  reclaim(9);
  install(9, 2, 0, 2);
  append(0, 9, 2, 0, 1460);
  append(0, 9, 2, 1460, 1460);
  present_read_[1] = true;
  wait(old, 1000, "held read");
  expect_status(old->status, ALLOC_CLOSED, "read of flow 1 after flow 2 stored bytes");
  expect_equal((reg_read(REG_STATUS) >> 8) & 0xff, 0, "busy read slots after the stale read");
  compare_model("after the stale read");
  model_on_ = false;
  finish();
}

// tests/cases/page_stale_release.txt
void Bench::case_stale_release() {
  begin("case_page_stale_release");
  reset(3, true);
  model_on_ = true;
  install(3, 1, 0, 3);
  advance(0, 3, 2 * kPageBytes + 100);
  present_release_ = false;
  OpPtr old = post_release(3, 1, kPageBytes + 10);
  reclaim(3);
  install(3, 2, 10, 2);
  advance(0, 3, 10 + kPageBytes + 100);
  uint32_t chained = chained_count();
  present_release_ = true;
  wait(old, 1000, "held release");
  run(20);
  expect_equal(chained_count(), chained, "CHAINED after a stale release");
  OpPtr r = read(0, 3, 2, 10, 100);
  expect_status(r->status, ALLOC_OK, "read of flow 2 from its snd_seq");
  done(0, r->answer_slot);
  compare_model("after the stale release");
  model_on_ = false;
  finish();
}

// tests/cases/page_notice_before_release.txt
void Bench::case_notice_before_release() {
  begin("case_page_notice_before_release");
  reset(3, true);
  model_on_ = true;
  install(1, 1, 0, 1);
  fill(0, 1, 1);
  expect_status(append(0, 1, 1, kPageBytes, 100)->status, ALLOC_QUOTA,
               "append into the next page before the release");
  present_release_ = false;
  OpPtr rel = post_release(1, 1, kPageBytes);
  run(200);
  present_release_ = true;
  wait(rel, 1000, "release");
  expect_status(append(0, 1, 1, kPageBytes, 100)->status, ALLOC_OK, "append after the release was taken");
  compare_model("after the release");
  model_on_ = false;
  finish();
}

// R2 at full size, then tests/cases/page_held_exhausts_free.txt
void Bench::case_full_size() {
  begin("full_size_every_connection_at_quota");
  reset(3, true);
  model_on_ = true;
  uint32_t quota = kPages / kConnections;
  for (uint32_t conn = 0; conn < kConnections; ++conn) {
    OpPtr op = post_install(conn, conn + 1, conn * 0x01000000u + 0x123, quota);
    if (conn % 64 == 63) run_until([&] { return op->answered; }, 200000);
  }
  run_until([&] { return quiet(); }, 200000);
  expect_equal(reg_read(REG_QUOTA_SUM), kPages, "QUOTA_SUM with every connection installed");
  expect(!install(0, 77, 0, 1), "install into a full channel accepted");

  // Every chain filled from both ports, all but 100 bytes of its last page
  uint64_t start = cycle_;
  for (uint32_t conn = 0; conn < kConnections; ++conn) {
    Flow& f = flow(conn);
    f.port = conn & 1;
  }
  std::vector<uint32_t> order(kConnections);
  for (uint32_t i = 0; i < kConnections; ++i) order[i] = i;
  std::size_t next = 0;
  while (errors_ == 0) {
    bool busy = false;
    for (int port = 0; port < 2; ++port) {
      if (!append_q_[port].empty()) {
        busy = true;
        continue;
      }
      while (next < order.size()) {
        Flow& f = flow(order[next]);
        uint32_t end = f.snd_seq + quota * kPageBytes - 100;
        if (f.tail == end) {
          ++next;
          continue;
        }
        uint32_t length = std::min<uint32_t>(kMaxLength, end - f.tail);
        if (f.appends == 0) {
          ++f.appends;
          post_append(port, order[next], f.gen, f.tail, length);
          busy = true;
        }
        break;
      }
    }
    if (!busy && next >= order.size()) break;
    tick();
  }
  run_until([&] { return quiet(); }, 10000);

  // Partial head pages, so every chain holds its quota with fewer bytes
  for (uint32_t conn = 0; conn < kConnections; ++conn) {
    OpPtr op = post_release(conn, flow(conn).gen, flow(conn).snd_seq + 100);
    if (conn % 64 == 63) run_until([&] { return op->answered; }, 200000);
  }
  run_until([&] { return quiet(); }, 200000);
  expect_equal(reg_read(REG_FREE), 0, "FREE with every chain at its quota");
  expect_equal(reg_read(REG_CHAINED), kPages, "CHAINED with every chain at its quota");
  OpPtr over = append(0, 5, flow(5).gen, flow(5).tail, 101);
  expect_status(over->status, ALLOC_QUOTA, "append into a new page with partial head and tail pages");
  OpPtr last = append(1, 5, flow(5).gen, flow(5).tail, 100);
  expect_status(last->status, ALLOC_OK, "append that fills the tail page at quota");
  compare_model("every chain at quota");
  uint32_t af = 0, ac = 0, ah = 0;
  bool balanced = audit(&af, &ac, &ah);
  expect(balanced, "audit with every page chained not balanced");
  expect(af == 0 && ac == kPages && ah == 0,
         "audit counted " + std::to_string(af) + " " + std::to_string(ac) + " " + std::to_string(ah));
  note("filled in " + std::to_string(cycle_ - start) + " cycles");
  finish();

  // HELD pages empty the free list
  begin("case_page_held_exhausts_free");
  uint32_t a = 10, b = 11;
  OpPtr ra = read(0, a, flow(a).gen, flow(a).snd_seq + 200, 100);
  OpPtr rb = read(1, b, flow(b).gen, flow(b).snd_seq + 200, 100);
  release(a, flow(a).gen, flow(a).snd_seq + kPageBytes);
  release(b, flow(b).gen, flow(b).snd_seq + kPageBytes);
  expect_equal(held_count(), 2, "HELD after the releases");
  expect_equal(free_count(), 0, "FREE with two pages HELD");
  OpPtr waiting = post_append(0, a, flow(a).gen, flow(a).tail, 200);
  ++flow(a).appends;
  run(600);
  expect(!waiting->answered,
         std::string("append with no free page answered ") + status_name(waiting->status));
  OpPtr other = read(1, 12, flow(12).gen, flow(12).snd_seq + 101, 10);
  expect_status(other->status, ALLOC_OK, "read while an append waits");
  done(1, other->answer_slot);
  expect(!waiting->answered, "append answered before a page was freed");
  done(0, ra->answer_slot);
  wait(waiting, 500, "waiting append after the read done");
  expect_status(waiting->status, ALLOC_OK, "append after the read done");
  if (waiting->status == ALLOC_OK && !waiting->extents.empty()) {
    expect_equal(waiting->extents.back().page, ra->extents[0].page, "page of the waiting append");
  }
  done(1, rb->answer_slot);
  run(20);
  compare_model("after the held pages");
  balanced = audit(&af, &ac, &ah);
  expect(balanced && af + ac + ah == kPages, "audit after the held pages not balanced");
  model_on_ = false;
  finish();
}

// S6 middle page error met by a walk
void Bench::case_double_error_walk() {
  begin("s6_double_error_middle_page_walk");
  reset(3, true);
  uint32_t conn = 7, gen = 1, other = 8;
  install(conn, gen, 0, 4);
  install(other, 1, 0, 4);
  flow(conn) = Flow{true, false, gen, 0, 4, 0, 0};
  flow(other) = Flow{true, false, 1, 0, 4, 0, 0};
  fill(0, conn, 3);
  fill(1, other, 3);
  OpPtr map = read(0, conn, gen, kPageBytes - 1, 2);
  done(0, map->answer_slot);
  OpPtr map2 = read(0, conn, gen, 2 * kPageBytes, 1);
  done(0, map2->answer_slot);
  uint32_t p2 = map->extents[1].page;
  uint32_t p3 = map2->extents[0].page;
  inject_entry(p2, 0, 20);

  // A release over P1 and P2 walks into the bad entry
  release(conn, gen, 2 * kPageBytes);
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 5000);
  expect(reported, "no error_conn after the walk met the bad entry");
  if (reported) expect_equal(errors_seen_[0], conn, "error_conn");
  expect_status(append(1, conn, gen, 3 * kPageBytes, 1)->status, ALLOC_CLOSED, "append to the broken chain");
  OpPtr r = read(1, other, 1, kPageBytes + 3, 100);
  expect_status(r->status, ALLOC_OK, "read of the other connection");
  done(1, r->answer_slot);
  expect(reclaim(conn), "reclaim of the broken chain");
  expect_equal(free_count(), kPages - 3, "FREE after the reclaim, only the other chain left");
  expect_equal(reg_read(REG_FREE_LINKED), kPages - 3, "FREE_LINKED after the reclaim");
  expect(reg_read(REG_DOUBLE_ERRORS) >= 1, "DOUBLE_ERRORS not counted");
  expect_equal(errors_seen_.size(), 1, "error reports");
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah), "audit after the repair not balanced");
  expect_equal(ac, 3, "AUDIT_CHAINED after the repair");
  expect(install(conn, gen + 1, 0, 4), "install after the reclaim refused");
  note("bad page " + std::to_string(p2) + " between " + std::to_string(map->extents[0].page) + " and " +
       std::to_string(p3));
  finish();
}

// S6 bad page under a read, and two bad pages met at once
void Bench::case_double_error_read() {
  begin("s6_bad_page_under_a_read");
  reset(3, true);
  uint32_t conn = 70;
  install(conn, 1, 0, 4);
  install(71, 1, 0, 4);
  flow(conn) = Flow{true, false, 1, 0, 4, 0, 0};
  flow(71) = Flow{true, false, 1, 0, 4, 0, 0};
  fill(0, conn, 3);
  fill(1, 71, 3);
  OpPtr held = read(0, conn, 1, kPageBytes + 10, 10);
  uint32_t middle = held->extents.at(0).page;
  inject_entry(middle, 2, 13);
  release(conn, 1, 2 * kPageBytes);
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 5000);
  expect(reported && errors_seen_[0] == conn, "owner of the bad page under a read not reported");
  run(20);
  expect_equal(held_count(), 1, "HELD after the repair of a page under a read");
  OpPtr rc = post_reclaim(conn);
  run(120000);
  expect(!rc->answered, "reclaim answered while the read holds the bad page");
  done(0, held->answer_slot);
  wait(rc, 300000, "reclaim after the read done");
  expect_equal(free_count(), kPages - 3, "FREE after the reclaim");
  expect_equal(held_count(), 0, "HELD after the reclaim");
  expect_equal(reg_read(REG_FREE_LINKED), kPages - 3, "FREE_LINKED after the reclaim");
  finish();

  begin("s6_two_bad_pages_at_once");
  reset(3, true);
  const uint32_t owners[2] = {80, 81};
  uint32_t bad[2] = {};
  for (int i = 0; i < 2; ++i) {
    install(owners[i], 1, 0, 4);
    flow(owners[i]) = Flow{true, false, 1, 0, 4, 0, 0};
    fill(i, owners[i], 3);
    OpPtr map = read(i, owners[i], 1, kPageBytes, 1);
    done(i, map->answer_slot);
    bad[i] = map->extents.at(0).page;
  }
  install(82, 1, 0, 2);
  flow(82) = Flow{true, false, 1, 0, 2, 0, 0};
  fill(0, 82, 1);
  // The sweep opens a referrer search for the first, and a read meets the second meanwhile
  inject_entry(bad[0], 0, 5);
  bool search = run_until([&] { return (reg_read(REG_STATUS) & 2) != 0; }, 400000);
  expect(search, "no referrer search after a bad middle page");
  inject_entry(bad[1], 0, 5);
  OpPtr second = post_read(1, owners[1], 1, 2 * kPageBytes, 10);
  run(2000);
  expect(!second->answered && (reg_read(REG_STATUS) & 2),
         "read into a second bad page answered while the search was open");
  if (!wait(second, 400000, "read into the second bad page")) {
    fail("STATUS " + hex(reg_read(REG_STATUS)) + ", sweep pointer at page " + std::to_string(sweep_page()) +
         ", DOUBLE_ERRORS " + std::to_string(reg_read(REG_DOUBLE_ERRORS)));
  }
  expect_status(second->status, ALLOC_CLOSED, "read into the second bad page");
  run_until([&] { return errors_seen_.size() >= 2; }, 5000);
  std::vector<uint32_t> seen = errors_seen_;
  std::sort(seen.begin(), seen.end());
  expect(seen == std::vector<uint32_t>(owners, owners + 2), "both owners not reported once each");
  reclaim(owners[0]);
  reclaim(owners[1]);
  expect_equal(free_count(), kPages - 1, "FREE after both reclaims");
  OpPtr keep = read(0, 82, 1, 5, 10);
  expect_status(keep->status, ALLOC_OK, "read of the untouched connection");
  done(0, keep->answer_slot);
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah) && ac == 1, "audit after two repairs");
  finish();
}

// S6 middle page error met by the sweep
void Bench::case_double_error_sweep() {
  begin("s6_double_error_found_by_sweep");
  reset(3, true);
  uint32_t conn = 30, gen = 2;
  install(conn, gen, 0, 6);
  install(31, 1, 0, 2);
  flow(conn) = Flow{true, false, gen, 0, 6, 0, 0};
  flow(31) = Flow{true, false, 1, 0, 2, 0, 0};
  fill(0, conn, 5);
  fill(1, 31, 1);
  OpPtr map = read(0, conn, gen, 2 * kPageBytes, 1);
  done(0, map->answer_slot);
  uint32_t middle = map->extents[0].page;
  inject_entry(middle, 5, 18);
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 800000);
  expect(reported, "sweep did not report the owner of the bad middle page");
  if (reported) expect_equal(errors_seen_[0], conn, "error_conn from the referrer search");
  uint64_t found = cycle_;
  expect(reclaim(conn), "reclaim by owner");
  expect_equal(free_count(), kPages - 1, "FREE after the reclaim by owner");
  expect_equal(reg_read(REG_FREE_LINKED), kPages - 1, "FREE_LINKED after the reclaim by owner");
  expect_equal(reg_read(REG_QUOTA_SUM), 2, "QUOTA_SUM after the reclaim by owner");
  OpPtr r = read(1, 31, 1, 10, 10);
  expect_status(r->status, ALLOC_OK, "read of the untouched connection");
  done(1, r->answer_slot);
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah), "audit after the repair not balanced");
  note("owner reported after " + std::to_string(found) + " cycles of the case");
  finish();
}

// Free-list link error and rebuild
void Bench::case_free_list_error() {
  begin("double_error_free_list_rebuild");
  reset(3, true);
  install(50, 1, 0, 4);
  install(51, 1, 0, 4);
  flow(50) = Flow{true, false, 1, 0, 4, 0, 0};
  flow(51) = Flow{true, false, 1, 0, 4, 0, 0};
  fill(0, 50, 1);
  append(0, 50, 1, kPageBytes, 100);
  flow(50).tail = kPageBytes + 100;
  OpPtr probe = append(1, 51, 1, 0, 1);
  flow(51).tail = 1;
  advance(1, 51, kPageBytes - 10);
  uint32_t head = probe->extents.at(0).page + 1;  // the list is linked in page order after reset
  inject_entry(head, 1, 9);
  OpPtr pop = post_append(1, 51, 1, kPageBytes - 10, 100);  // needs the bad free head
  run(300);
  uint32_t status = reg_read(REG_STATUS);
  expect(status & 1, "STATUS shows no rebuild after a bad free-list link");
  OpPtr r = read(0, 50, 1, 100, 100);
  expect(r->status == ALLOC_OK && latency(r) < 200,
         "read during the rebuild took " + std::to_string(latency(r)) + " cycles");
  done(0, r->answer_slot);
  release(50, 1, kPageBytes);
  OpPtr fill_tail = append(0, 50, 1, flow(50).tail, 10);
  expect(fill_tail->status == ALLOC_OK && latency(fill_tail) < 200,
         "append within the tail page stalled during the rebuild");
  flow(50).tail += 10;
  wait(pop, 800000, "append needing a page during the rebuild");
  expect_status(pop->status, ALLOC_OK, "append after the rebuild");
  bool done_rebuild = run_until([&] { return (reg_read(REG_STATUS) & 1) == 0; }, 800000);
  expect(done_rebuild, "rebuild never ended");
  expect_equal(reg_read(REG_FREE_LINKED), free_count(), "FREE_LINKED after the rebuild");
  expect(errors_seen_.empty(), "a free page error reported a connection");
  reclaim(50);
  reclaim(51);
  expect_equal(free_count(), kPages, "FREE after both reclaims");
  expect_equal(reg_read(REG_FREE_LINKED), kPages, "FREE_LINKED after both reclaims");
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah), "audit after the rebuild not balanced");
  note("append waited " + std::to_string(pop->answered_at - pop->presented) + " cycles");
  finish();
}

// R10 chain record error, then install
void Bench::case_chain_record_error() {
  begin("r10_chain_record_error_then_install");
  reset(3, true);
  uint32_t conn = kConnections - 2;
  install(conn, 5, 0, 5);
  install(2, 1, 0, 3);
  flow(conn) = Flow{true, false, 5, 0, 5, 0, 0};
  flow(2) = Flow{true, false, 1, 0, 3, 0, 0};
  fill(0, conn, 4);
  fill(1, 2, 2);
  OpPtr r = read(0, conn, 5, 10, 10);
  inject_chain(conn, 3, 40);
  OpPtr touch = append(0, conn, 5, flow(conn).tail, 10);
  expect_status(touch->status, ALLOC_CLOSED, "append to a lost chain record");
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 400000);
  expect(reported && errors_seen_[0] == conn, "chain record error not reported for its connection");
  expect(!install(conn, 6, 0, 2), "install at once after the error accepted");
  OpPtr rc = post_reclaim(conn);
  run(2000);
  expect(!rc->answered, "reclaim answered with a read in flight");
  done(0, r->answer_slot);
  wait(rc, 800000, "reclaim by owner");
  expect_equal(free_count(), kPages - 2, "FREE after the reclaim by owner");
  expect_equal(reg_read(REG_QUOTA_SUM), 3, "QUOTA_SUM rebuilt by the owner pass");
  expect(install(conn, 6, 0, 2), "install after the reclaim answer refused");
  OpPtr a = append(1, conn, 6, 0, 1);
  expect_status(a->status, ALLOC_OK, "append of the new flow");
  OpPtr keep = read(1, 2, 1, 0, 100);
  expect_status(keep->status, ALLOC_OK, "read of the other connection");
  done(1, keep->answer_slot);
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah), "audit after the chain record error not balanced");
  finish();
}

// Error queue held by error_ready
void Bench::case_error_queue() {
  begin("double_errors_behind_error_ready");
  reset(3, true);
  const uint32_t conns[4] = {100, 101, 102, 103};
  for (uint32_t conn : conns) {
    install(conn, 1, 0, 2);
    flow(conn) = Flow{true, false, 1, 0, 2, 0, 0};
    fill(conn & 1, conn, 1);
  }
  install(200, 1, 0, 2);
  error_ready_ = false;
  for (uint32_t conn : conns) inject_chain(conn, 1, 2);
  run_until([&] { return reg_read(REG_DOUBLE_ERRORS) >= 3; }, 200000);
  run(1000);

  // Three reports fill the queue to its limit, and then no pass issues
  OpPtr stalled = post_append(0, 200, 1, 0, 10);
  run(2000);
  expect(!stalled->answered, "append answered while the error queue holds three connections");
  error_ready_ = true;
  wait(stalled, 400000, "append after error_ready");
  run_until([&] { return errors_seen_.size() >= 4; }, 400000);
  std::vector<uint32_t> seen = errors_seen_;
  std::sort(seen.begin(), seen.end());
  expect(seen == std::vector<uint32_t>(conns, conns + 4),
         "error_conn reports " + std::to_string(errors_seen_.size()) +
             ", expected connections 100 to 103 once each");
  for (uint32_t conn : conns) reclaim(conn);
  expect_equal(free_count(), kPages - 1, "FREE after the reclaims");
  expect_equal(reg_read(REG_QUOTA_SUM), 2, "QUOTA_SUM after the reclaims");
  finish();
}

// Single errors
void Bench::case_single_errors() {
  begin("single_errors_corrected_and_scrubbed");
  reset(3, true);
  install(60, 1, 0, 4);
  flow(60) = Flow{true, false, 1, 0, 4, 0, 0};
  fill(0, 60, 2);
  OpPtr map = read(0, 60, 1, 0, 10);
  done(0, map->answer_slot);
  uint32_t page = map->extents[0].page;
  inject_entry(page, kEntryCode - 1, 63);  // overall parity bit, the second index lies beyond the word
  OpPtr r = read(0, 60, 1, 5, 3000);
  expect_status(r->status, ALLOC_OK, "read over a corrected entry");
  done(0, r->answer_slot);

  // INJECT always flips two bits of a chain record, so this single error goes into
  // the RAM contents directly
  auto& chains = top_->rootp->page_alloc__DOT__u_chains__DOT__memory;
  chains[60][1] ^= 1u << 3;
  wait_sweeps(2);
  run(100);
  uint32_t singles = reg_read(REG_SINGLE_ERRORS);
  expect(singles >= 2, "SINGLE_ERRORS " + std::to_string(singles) + " after two single errors");
  expect_equal(reg_read(REG_DOUBLE_ERRORS), 0, "DOUBLE_ERRORS after single errors");
  wait_sweeps(1);
  expect_equal(reg_read(REG_SINGLE_ERRORS), singles, "SINGLE_ERRORS after a clean sweep");
  expect(errors_seen_.empty(), "a single error closed a connection");
  OpPtr a = append(1, 60, 1, flow(60).tail, 10);
  expect_status(a->status, ALLOC_OK, "append after the corrected chain record");
  note("SINGLE_ERRORS " + std::to_string(singles));
  finish();

  // INJECT with equal bit numbers
  begin("single_error_inject_equal_bits");
  reg_write(REG_SINGLE_ERRORS, 0);
  inject_entry(page, 4, 4);
  wait_sweeps(1);
  run(100);
  uint32_t counted = reg_read(REG_SINGLE_ERRORS);
  expect(counted >= 1, "SINGLE_ERRORS after INJECT with equal bit numbers and a sweep expected at least 1 seen " +
                           std::to_string(counted));
  finish();
}

// tests/cases/alloc_audit_bad_entry.txt
void Bench::case_audit_bad_entry() {
  begin("case_alloc_audit_bad_entry");
  reset(3, true);
  install(1, 1, 0, 1);
  OpPtr a = append(1, 1, 1, 0, 1);
  uint32_t page = a->extents[0].page;
  reg_write(REG_AUDIT_CONTROL, 1);
  inject_entry(page, 0, 7);
  run_until([&] { return sweep_page() == 0; }, 400000);
  run_until([&] { return sweep_page() > page + 2; }, 400000);
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 2000);
  expect(reported && errors_seen_[0] == 1, "connection 1 not reported for its bad page");
  reclaim(1);
  uint32_t control = 1;
  for (int i = 0; i < 2000 && (control & 1); ++i) {
    run(256);
    control = reg_read(REG_AUDIT_CONTROL);
  }
  expect((control & 2) && !(control & 4),
         "AUDIT_CONTROL " + hex(control) + ", expected valid and unbalanced");
  uint32_t af = reg_read(REG_AUDIT_FREE), ac = reg_read(REG_AUDIT_CHAINED), ah = reg_read(REG_AUDIT_HELD);
  expect(af <= kPages && ac <= kPages && ah <= kPages, "an audit tally wrapped");
  expect_equal(af + ac + ah, kPages - 1, "audit tallies with one bad entry");
  bool balanced = audit(&af, &ac, &ah);
  expect(balanced, "second audit not balanced");
  expect_equal(reg_read(REG_FREE), kPages, "FREE after the reclaim");
  finish();
}

// tests/cases/alloc_repair_overtaken.txt
void Bench::case_repair_overtaken() {
  begin("case_alloc_repair_overtaken");
  reset(3, true);
  install(0, 1, 0, 2);
  OpPtr a = append(0, 0, 1, 0, 1);
  uint32_t page = a->extents[0].page;
  inject_entry(page, 2, 11);
  run_until([&] { return sweep_page() == page + 1; }, 400000);
  OpPtr late = post_append(0, 0, 1, 1, 1);
  OpPtr rel = post_release(0, 1, 2);
  wait(late, 2000, "append after the sweep step");
  wait(rel, 2000, "release after the sweep step");
  bool reported = run_until([&] { return !errors_seen_.empty(); }, 2000);
  expect(reported && errors_seen_[0] == 0, "connection 0 not reported");
  expect(errors_seen_.empty() || error_cycle_ <= late->answered_at,
         "error reported at cycle " + std::to_string(error_cycle_) + " after the append answer at " +
             std::to_string(late->answered_at));
  expect_status(late->status, ALLOC_CLOSED, "append after the repair");
  expect_equal(reg_read(REG_FREE), kPages, "FREE after the repair");
  expect_equal(reg_read(REG_FREE_LINKED), kPages, "FREE_LINKED after the repair, P on the list once");
  reclaim(0);
  expect_equal(reg_read(REG_FREE), kPages, "FREE after the reclaim");
  uint32_t af = 0, ac = 0, ah = 0;
  expect(audit(&af, &ac, &ah), "audit after the repair not balanced");
  expect(install(0, 2, 0, 2) && append(0, 0, 2, 0, 2000)->status == ALLOC_OK,
         "new flow in slot 0 after the repair");
  finish();
}

// RANDOM TRAFFIC
void Bench::traffic_step() {
  // Read dones after their SDRAM time
  for (int s = 0; s < 8; ++s) {
    ReadSlot& slot = slots_[s];
    if (slot.busy && !slot.done_queued && cycle_ >= slot.due) {
      slot.done_queued = true;
      post_done(slot.port, s);
    }
  }
  uint32_t conn = traffic_conns_[pick(0, traffic_conns_.size() - 1)];
  Flow& f = flow(conn);
  if (f.suspect) return;
  bool closing = f.reclaiming || !f.open;
  uint32_t gen = chance(mix_.stale) ? f.gen + 1 : f.gen;

  // Appends and reads of a connection never overlap its release
  if (chance(mix_.append) && append_q_[f.port].size() < 2 && f.appends == 0 && f.releases == 0) {
    uint32_t length = chance(0.3) ? kMaxLength : pick(1, 1460);
    uint32_t seq = chance(mix_.bad) ? f.tail + pick(1, 50) : f.tail;
    ++f.appends;
    post_append(f.port, conn, gen, seq, length);
  }

  // Reads of a connection come from its own port only, as in the card
  if (chance(mix_.read) && f.releases == 0 && !closing && read_q_[f.port].size() < 2) {
    uint32_t stored = f.tail - f.ack;
    if (stored > 0) {
      uint32_t offset = pick(0, stored - 1);
      uint32_t length = std::min<uint32_t>(pick(1, 1460), stored - offset);
      uint32_t seq = f.ack + offset;
      if (chance(mix_.bad)) length += pick(1, 100);
      if (chance(mix_.bad)) seq = f.ack - (f.ack - f.snd_seq) % kPageBytes - pick(1, 100);
      ++f.reads;
      post_read(f.port, conn, gen, seq, length);
    }
  }

  if (chance(mix_.release) && f.appends == 0 && f.reads == 0 && f.releases == 0 && !closing &&
      release_q_.size() < 2) {
    uint32_t ack = f.ack + pick(0, f.tail - f.ack);
    ++f.releases;
    OpPtr op = post_release(conn, gen, ack);

    // The card frees pages pass by pass before it takes the release, and another
    // connection may get them at once, so the model frees them when the release is presented
    if (gen == f.gen) {
      model_->release(conn, ack);
      f.ack = ack;
    }
    op->applied = true;
  }

  bool idle = f.appends == 0 && f.reads == 0 && f.releases == 0 && chain_q_.empty() &&
              chain_waiting_.empty();
  if (chance(mix_.reclaim) && f.open && !f.reclaiming && idle) post_reclaim(conn);
  if (!f.open && !f.reclaiming && idle && chance(0.05)) {
    post_install(conn, f.gen + 1, random_(), f.quota)->done = [this](Op& op) {
      if (op.ok) flow(op.conn).port = pick(0, 1);
    };
  }
}

// Middle page error under traffic
bool Bench::traffic_page_error() {
  for (uint32_t conn : traffic_conns_) {
    Flow& f = flow(conn);
    uint32_t head_base = f.ack - (f.ack - f.snd_seq) % kPageBytes;
    bool quiet_flow = f.appends == 0 && f.reads == 0 && f.releases == 0 && !f.suspect;
    if (!f.open || f.reclaiming || !quiet_flow || f.tail - head_base < 3 * kPageBytes) continue;
    bool busy_slot = false;
    for (const ReadSlot& slot : slots_) busy_slot = busy_slot || (slot.busy && slot.conn == conn);
    if (busy_slot) continue;

    OpPtr map = read(f.port, conn, f.gen, head_base + kPageBytes + 1, 1);
    if (map->status != ALLOC_OK) continue;
    done(f.port, map->answer_slot);
    suspect_page_ = map->extents[0].page;
    suspect_conn_ = conn;
    inject_entry(suspect_page_, 3, 15);
    f.suspect = true;
    ++f.reads;
    post_read(f.port, conn, f.gen, head_base + 2 * kPageBytes, 1);
    note("double error in page " + std::to_string(suspect_page_) + " of connection " + std::to_string(conn));
    return true;
  }
  return false;
}

void Bench::on_error(uint32_t conn) {
  if (!model_on_) return;
  Flow& f = flow(conn);
  if (!f.suspect || f.reclaiming) {
    fail("error_conn " + std::to_string(conn) + " for a connection without a bad entry");
    return;
  }

  // The connection manager answers with a reclaim
  model_->reclaim(conn);
  f.reclaiming = true;
  post_reclaim(conn)->done = [this](Op& op) { flow(op.conn).suspect = false; };
}

void Bench::case_traffic(bool with_reset) {
  begin(with_reset ? "reset_mid_traffic" : "r11_s6_random_traffic_against_model");
  reset(3, true);
  model_on_ = true;

  // Every connection of the variant, quotas short of the channel so HELD pages never empty it
  uint32_t quota_before = 0;
  uint32_t average = (kPages * 3 / 4) / kConnections;
  traffic_conns_.clear();
  for (uint32_t conn = 0; conn < kConnections; ++conn) {
    uint32_t seq = (conn % 5 == 0) ? 0xFFFFFFFFu - pick(0, 3 * kPageBytes) : random_();
    uint32_t quota = (conn & 1) ? 2 * average - quota_before : pick(2, 2 * average - 2);
    quota_before = quota;
    post_install(conn, pick(0, 255), seq, quota);
    flow(conn).port = conn & 1;
    if (conn % 32 == 31) run_until([&] { return chain_q_.empty(); }, 100000);
  }
  run_until([&] { return quiet(); }, 100000);
  for (uint32_t i = 0; i < 24; ++i) traffic_conns_.push_back(pick(0, kConnections - 1));
  traffic_conns_.push_back(0);
  traffic_conns_.push_back(kConnections - 1);

  const Mix light = mix_;
  Mix heavy = mix_;
  heavy.append = 0.06;
  heavy.read = 0.05;
  heavy.release = 0.04;
  uint64_t audit_pending_since = 0;
  bool audit_pending = false;
  uint32_t audits_balanced = 0;
  bool page_error_done = false, free_error_done = false;
  bool bad_live = false, rebuild_seen = false;
  uint64_t bad_cleared = 0;
  uint32_t audits_unbalanced = 0, sweep_passes = 0, held_compares = 0;
  int rounds = with_reset ? 2 : 100;
  for (uint64_t& count : traffic_counts_) count = 0;
  worst_append_ = worst_done_ = 0;
  rebuild_window_ = false;
  rebuild_closed_at_ = 0;
  for (int round = 0; round < rounds && errors_ < 8; ++round) {
    bool heavy_round = round % 4 == 1;
    mix_ = heavy_round ? heavy : light;
    uint64_t stop = cycle_ + (heavy_round ? 8000 : 20000);
    if (!audit_pending) {
      post_register(true, REG_AUDIT_CONTROL, 1);
      audit_pending = true;
      audit_pending_since = cycle_;
    }
    if (!with_reset && round >= 10 && !page_error_done) {
      page_error_done = traffic_page_error();
      bad_live = page_error_done;
    }
    if (!with_reset && round == 30) {
      // The last page of the free list after reset, linked from a free entry only
      inject_entry(kPages - 1, 6, 12);
      free_error_done = bad_live = rebuild_window_ = true;
    }
    uint64_t reset_at = with_reset && round == 1 ? cycle_ + pick(1000, 7000) : 0;
    while (cycle_ < stop) {
      traffic_step();
      uint32_t before = sweep_page();
      tick();
      if (sweep_page() < before) ++sweep_passes;

      // An audit that overlaps a bad entry reports unbalanced, so its result is not counted
      if ((bad_live || rebuild_window_) && cycle_ % 1024 == 512 && register_q_.empty()) {
        post_register(false, REG_STATUS, 0)->done = [&](Op& op) {
          if (op.rdata & 1) rebuild_seen = true;
          if (rebuild_window_ && rebuild_seen && !(op.rdata & 1)) {
            rebuild_window_ = false;
            rebuild_closed_at_ = cycle_;
          }
          if ((op.rdata & 0xA) == 0 && !flow(suspect_conn_).suspect) {
            bad_live = false;
            bad_cleared = cycle_;
          }
        };
      }
      while (!errors_seen_.empty()) {
        on_error(errors_seen_.front());
        errors_seen_.erase(errors_seen_.begin());
      }
      if (audit_pending && cycle_ % 1024 == 0 && register_q_.empty()) {
        post_register(false, REG_AUDIT_CONTROL, 0)->done = [&](Op& op) {
          if (op.rdata & 1) return;
          audit_pending = false;
          if (op.rdata & 4) {
            ++audits_balanced;
          } else if (bad_live || audit_pending_since <= bad_cleared) {
            ++audits_unbalanced;
          } else {
            fail("audit under traffic not balanced, AUDIT_CONTROL " + hex(op.rdata));
          }
        };
      }
      if (reset_at != 0 && cycle_ == reset_at) {
        // Reset mid-traffic, checked from its first edge
        note("reset at cycle " + std::to_string(cycle_));
        model_on_ = false;
        reset_ = true;
        run(1);
        clear_ports();
        run(4);
        reset_ = false;
        OpPtr first_reg = post_register(false, REG_QUOTA_SUM, 0);
        OpPtr first_install = post_install(traffic_conns_[0], 1, 0, 1);
        tick();
        expect(first_reg->answered, "register access in the first cycle after reset not answered");
        expect_equal(first_reg->rdata, 0, "QUOTA_SUM in the first cycle after reset");
        wait(first_install, kPages + 100, "install presented in the first cycle after reset");
        expect(first_install->ok, "install after reset refused, the record survived the reset");
        expect(first_install->answered_at - first_install->presented >= kPages,
               "install answered during the initialization");
        expect_equal(reg_read(REG_FREE), kPages, "FREE after reset");
        expect_equal(reg_read(REG_FREE_LINKED), kPages, "FREE_LINKED after reset");
        expect_equal(reg_read(REG_QUOTA_SUM), 1, "QUOTA_SUM after reset and one install");
        uint32_t af = 0, ac = 0, ah = 0;
        expect(audit(&af, &ac, &ah), "audit after reset not balanced");
        expect_equal(ac, 0, "AUDIT_CHAINED after reset");
        restart_model();
        model_on_ = false;
        finish();
        return;
      }
    }

    // Drain all but the read dones, have the peer acknowledge every byte of the
    // connections under a read, and compare with the reads still holding their pages
    auto settled = [&] {
      for (int i = 0; i < 2; ++i) {
        if (!append_q_[i].empty() || !read_q_[i].empty() || !done_q_[i].empty()) return false;
      }
      return release_q_.empty() && chain_q_.empty() && chain_waiting_.empty();
    };
    auto settle = [&] {
      uint64_t settle_start = cycle_;
      while (!settled() && cycle_ - settle_start < 20000) {
        tick();
        while (!errors_seen_.empty()) {
          on_error(errors_seen_.front());
          errors_seen_.erase(errors_seen_.begin());
        }
      }
      return settled();
    };
    if (settle()) {
      for (int s = 0; s < 8; ++s) {
        if (!slots_[s].busy || slots_[s].done_queued) continue;
        Flow& f = flow(slots_[s].conn);
        if (!f.open || f.reclaiming || f.suspect || f.releases) continue;
        ++f.releases;
        post_release(slots_[s].conn, f.gen, f.tail)->applied = true;
        model_->release(slots_[s].conn, f.tail);
        f.ack = f.tail;
      }
      if (settle()) {
        run_until([&] { return register_q_.empty(); }, 200);
        compare_model("round " + std::to_string(round) + " with reads in flight");
        held_compares += model_->counters().held != 0;
      }
    }

    // Drain and compare
    uint64_t drain_start = cycle_;
    while (!quiet() && cycle_ - drain_start < 600000) {
      for (int s = 0; s < 8; ++s) {
        if (slots_[s].busy && !slots_[s].done_queued) {
          slots_[s].done_queued = true;
          post_done(slots_[s].port, s);
        }
      }
      tick();
      while (!errors_seen_.empty()) {
        on_error(errors_seen_.front());
        errors_seen_.erase(errors_seen_.begin());
      }
    }
    if (!quiet()) {
      std::string left;
      for (int i = 0; i < 2; ++i) {
        for (const OpPtr& op : append_q_[i]) left += " append of " + std::to_string(op->conn);
        for (const OpPtr& op : read_q_[i]) left += " read of " + std::to_string(op->conn);
        for (const OpPtr& op : done_q_[i]) left += " read done of slot " + std::to_string(op->slot);
      }
      for (const OpPtr& op : release_q_) left += " release of " + std::to_string(op->conn);
      for (const OpPtr& op : chain_q_) left += " chain command for " + std::to_string(op->conn);
      for (const OpPtr& op : chain_waiting_) left += " reclaim of " + std::to_string(op->conn);
      fail("traffic did not drain:" + left + ", STATUS " + hex(reg_read(REG_STATUS)));
    }
    run_until([&] { return register_q_.empty(); }, 200);
    for (const auto& item : flows_) {
      if (item.second.suspect) {
        fail("connection " + std::to_string(item.first) + " with a bad page never reported");
      }
    }
    compare_model("round " + std::to_string(round));
    if (audit_pending && cycle_ - audit_pending_since > 1500000) {
      fail("audit under traffic did not finish");
      audit_pending = false;
    }
  }
  mix_ = light;
  run_until([&] { return !audit_pending; }, 1500000);
  run_until([&] { return register_q_.empty(); }, 200);
  expect(audits_balanced >= 3, "only " + std::to_string(audits_balanced) + " audits finished under traffic");
  expect(page_error_done, "no connection had three pages for the double error");
  expect(free_error_done && reg_read(REG_DOUBLE_ERRORS) >= 2, "double errors not counted");
  expect(rebuild_seen, "no free-list rebuild seen after the free page error");
  expect(held_compares >= 10, "only " + std::to_string(held_compares) + " compares with HELD pages");

  // A request waits at most 167 cycles, then takes its own pass
  expect(worst_append_ <= 167 + 19, "an append took " + std::to_string(worst_append_) + " cycles");
  expect(worst_done_ <= 167 + 11, "a read done took " + std::to_string(worst_done_) + " cycles");

  // Audit at rest
  uint32_t af = 0, ac = 0, ah = 0;
  bool balanced = audit(&af, &ac, &ah);
  refmodel::PageCounters want = model_->counters();
  expect(balanced, "audit at rest not balanced");
  expect(af == want.free && ac == want.chained && ah == want.held,
         "audit at rest " + std::to_string(af) + " " + std::to_string(ac) + " " + std::to_string(ah) +
             ", model " + std::to_string(want.free) + " " + std::to_string(want.chained) + " " +
             std::to_string(want.held));
  expect_equal(reg_read(REG_FREE_LINKED), want.free, "FREE_LINKED at rest");
  note(std::to_string(traffic_counts_[ALLOC_OK]) + " ok, " + std::to_string(traffic_counts_[ALLOC_BAD_SEQ]) +
       " bad seq, " + std::to_string(traffic_counts_[ALLOC_QUOTA]) + " quota, " +
       std::to_string(traffic_counts_[ALLOC_BELOW_HEAD]) + " below head, " +
       std::to_string(traffic_counts_[ALLOC_BEYOND_TAIL]) + " beyond tail, " +
       std::to_string(traffic_counts_[ALLOC_CLOSED]) + " closed, " + std::to_string(audits_balanced) +
       " audits balanced under traffic and " + std::to_string(audits_unbalanced) + " over a bad entry, " +
       std::to_string(sweep_passes) + " sweep passes, " + std::to_string(compares_) +
       " model compares (" + std::to_string(held_compares) + " with HELD pages), appends answered within " +
       std::to_string(worst_append_) +
       " cycles, read dones within " + std::to_string(worst_done_));
  model_on_ = false;
  finish();
}

void Bench::run_all() {
  case_reset();
  case_registers();
  case_install_quota_sum();
  case_append_edges();
  case_read_checks();
  case_release_after_read();
  case_cursor();
  case_reclaim_with_reads();
  case_stale_append();
  case_stale_read();
  case_stale_release();
  case_notice_before_release();
  case_double_error_walk();
  case_double_error_sweep();
  case_double_error_read();
  case_free_list_error();
  case_chain_record_error();
  case_single_errors();
  case_error_queue();
  case_audit_bad_entry();
  case_repair_overtaken();
  case_full_size();
  case_traffic(false);
  case_traffic(true);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  uint32_t seed = 12345;
  if (const char* text = std::getenv("SEED")) seed = static_cast<uint32_t>(std::strtoul(text, nullptr, 0));
  Bench bench(seed);
  bench.run_all();
  std::printf("DONE %s %d passed, %d failed, %llu cycles\n", kName, bench.passed(), bench.failed(),
              static_cast<unsigned long long>(bench.cycles()));
  return bench.failed() == 0 ? 0 : 1;
}
