// Unit testbench of tcp_control with models of its neighbours.
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <optional>
#include <random>
#include <string>
#include <vector>

#include "Vtcp_control.h"
#include "Vtcp_control___024root.h"
#include "verilated.h"

namespace {

constexpr int kVariant = TB_VARIANT;
constexpr uint32_t kConnections = kVariant == 0 ? 1024 : 2048;
constexpr uint32_t kPageBytes = kVariant == 0 ? 4096 : 1024;
constexpr int kPorts = 4;
constexpr int kChannels = 2;
const char* const kName = kVariant == 0 ? "tcp_control_a" : "tcp_control_b";

// idle sweep of every record, with some slack
constexpr uint64_t kSweepCycles = 2 * kConnections + 200;

// TOE_PKG CODES
enum Op { OP_INSTALL = 1, OP_CLOSE = 2, OP_RCV_LIMIT = 3 };
enum CplOp { CPL_INSTALL = 1, CPL_CLOSE = 2, CPL_RCV_LIMIT = 3, CPL_CONN_ERROR = 0x20 };
enum Status {
  ST_OK = 0,
  ST_NO_SLOT = 1,
  ST_QUOTA = 2,
  ST_BUSY = 3,
  ST_BAD_ARG = 4,
  ST_STALE_GEN = 5,
  ST_DOUBLE_ERR = 0x10,
  ST_PEER_RESET = 0x11,
  ST_RETRY_LIMIT = 0x12,
  ST_MEM_LOST = 0x13,
  ST_HOST_ERROR = 0x14
};
enum Kind { TX_NEW = 0, TX_HOLD = 1, TX_STORED = 2, TX_RETRANSMIT = 3, TX_ACK = 4 };
enum AllocStatus { ALLOC_OK = 0, ALLOC_QUOTA = 3, ALLOC_BAD_SEQ = 4, ALLOC_CLOSED = 5, ALLOC_NO_SLOT = 6 };
enum Flag { FIN = 1, SYN = 2, RST = 4, PSH = 8, ACK = 16 };
enum ChainOp { CHAIN_INSTALL = 0, CHAIN_RECLAIM = 1 };
enum TableOp { TABLE_INSERT = 0, TABLE_REMOVE = 1 };
constexpr int NOTICE_ACK = 1;

const char* kind_name(int kind) {
  static const char* const names[] = {"TX_NEW", "TX_HOLD", "TX_STORED", "TX_RETRANSMIT", "TX_ACK"};
  return kind >= 0 && kind <= 4 ? names[kind] : "TX_?";
}

std::string hex(uint64_t value) {
  char text[24];
  std::snprintf(text, sizeof text, "0x%llx", static_cast<unsigned long long>(value));
  return text;
}

bool seq_lt(uint32_t a, uint32_t b) { return int32_t(a - b) < 0; }
bool seq_le(uint32_t a, uint32_t b) { return a == b || seq_lt(a, b); }
uint32_t seq_min(uint32_t a, uint32_t b) { return seq_lt(a, b) ? a : b; }

// BIT FIELDS
struct Bits {
  uint32_t word[16] = {};

  uint64_t get(int lsb, int width) const {
    uint64_t value = 0;
    for (int done = 0; done < width;) {
      int bit = lsb + done;
      int take = std::min(32 - bit % 32, width - done);
      uint64_t mask = take == 32 ? 0xffffffffull : (1ull << take) - 1;
      value |= ((word[bit / 32] >> (bit % 32)) & mask) << done;
      done += take;
    }
    return value;
  }

  void put(int lsb, int width, uint64_t value) {
    for (int done = 0; done < width;) {
      int bit = lsb + done;
      int take = std::min(32 - bit % 32, width - done);
      uint32_t mask = uint32_t((take == 32 ? 0xffffffffull : (1ull << take) - 1) << (bit % 32));
      word[bit / 32] = (word[bit / 32] & ~mask) | (uint32_t((value >> done) << (bit % 32)) & mask);
      done += take;
    }
  }

  Bits slice(int lsb, int width) const {
    Bits part;
    for (int done = 0; done < width; done += 64) {
      int take = std::min(64, width - done);
      part.put(done, take, get(lsb + done, take));
    }
    return part;
  }

  void place(int lsb, int width, const Bits& part) {
    for (int done = 0; done < width; done += 64) {
      int take = std::min(64, width - done);
      put(lsb + done, take, part.get(done, take));
    }
  }

  bool operator==(const Bits& other) const { return std::equal(word, word + 16, other.word); }
};

// Packed structs are written and read from their first (most significant) field down
struct Packer {
  Bits bits;
  int position;
  explicit Packer(int width) : position(width) {}
  Packer& put(int width, uint64_t value) {
    position -= width;
    bits.put(position, width, value);
    return *this;
  }
};

struct Unpacker {
  const Bits& bits;
  int position;
  Unpacker(const Bits& source, int lsb, int width) : bits(source), position(lsb + width) {}
  uint64_t get(int width) {
    position -= width;
    return bits.get(position, width);
  }
};

template <std::size_t N>
Bits port_bits(const VlWide<N>& wide) {
  Bits bits;
  for (std::size_t i = 0; i < N; ++i) bits.word[i] = wide[i];
  return bits;
}

Bits port_bits(uint64_t value) {
  Bits bits;
  bits.put(0, 64, value);
  return bits;
}

template <std::size_t N>
void set_port(VlWide<N>& wide, const Bits& bits) {
  for (std::size_t i = 0; i < N; ++i) wide[i] = bits.word[i];
}

template <class T>
void set_port(T& value, const Bits& bits) {
  value = static_cast<T>(bits.get(0, 8 * sizeof(T)));
}

// MESSAGES
constexpr int kDescWidth = 352;
constexpr int kCplWidth = 128;
constexpr int kNoticeWidth = 96;
constexpr int kTableCmdWidth = 179;
constexpr int kSegWidth = 116;
constexpr int kVerdictWidth = 24;
constexpr int kStoreWidth = 66;
constexpr int kTxReqWidth = 114;
constexpr int kTxDoneWidth = 67;
constexpr int kReleaseWidth = 51;
constexpr int kChainCmdWidth = 69;
constexpr int kChainRspWidth = 14;

struct Desc {
  uint32_t op = OP_INSTALL, tag = 0, conn = 0, gen = 0, port = 0, snd_wscale = 0, rcv_wscale = 0;
  uint32_t mss = 1460, quota = 64;
  uint32_t local_ip = 0x0a000001, remote_ip = 0x0a000002, local_port = 80, remote_port = 40000;
  uint64_t remote_mac = 0x020000000002ull;
  uint32_t snd_seq = 0, rcv_seq = 0, peer_window = 65535, rcv_limit = 0;

  Bits pack() const {
    Packer p(kDescWidth);
    p.put(8, op).put(8, tag).put(16, conn).put(8, gen).put(8, port).put(4, snd_wscale).put(4, rcv_wscale);
    p.put(16, mss).put(16, quota).put(32, local_ip).put(32, remote_ip).put(16, local_port);
    p.put(16, remote_port).put(48, remote_mac).put(32, snd_seq).put(32, rcv_seq).put(16, peer_window);
    p.put(32, rcv_limit).put(8, 0);
    return p.bits;
  }
};

struct Cpl {
  uint32_t op, tag, status, gen, conn, data0, data1;
  uint64_t cycle;

  static Cpl unpack(const Bits& bits, uint64_t cycle) {
    Unpacker u(bits, 0, kCplWidth);
    Cpl c;
    c.op = u.get(8);
    c.tag = u.get(8);
    c.status = u.get(8);
    c.gen = u.get(8);
    c.conn = u.get(16);
    u.get(16);
    c.data0 = u.get(32);
    c.data1 = u.get(32);
    c.cycle = cycle;
    return c;
  }
};

struct Notice {
  uint32_t conn, gen, kind, snd_una, limit;
  uint64_t cycle;
};

struct TableCmd {
  uint32_t op, conn, valid, gen, port, local_ip, remote_ip, local_port, remote_port, mss;
  uint64_t remote_mac, cycle;
};

struct SegEvent {
  uint32_t conn = 0, gen = 0, seq = 0, ack = 0, window = 65535, flags = ACK, len = 0;

  Bits pack() const {
    Packer p(kSegWidth);
    p.put(11, conn).put(8, gen).put(32, seq).put(32, ack).put(16, window).put(6, flags).put(11, len);
    return p.bits;
  }
};

struct Verdict {
  uint32_t deliver, skip, len, fin;
  SegEvent event;
  uint64_t cycle;
};

struct StoreEvent {
  uint32_t conn = 0, gen = 0, seq = 0, len = 0, last = 0, status = ALLOC_OK;

  Bits pack() const {
    Packer p(kStoreWidth);
    p.put(11, conn).put(8, gen).put(32, seq).put(11, len).put(1, last).put(3, status);
    return p.bits;
  }
};

struct TxReq {
  uint32_t kind, conn, gen, seq, len, ack, window, psh;
  int port;
  uint64_t cycle;
};

struct TxDone {
  uint32_t kind = 0, conn = 0, gen = 0, seq = 0, len = 0, ok = 1, retry = 0;
  uint64_t due = 0;

  Bits pack() const {
    Packer p(kTxDoneWidth);
    p.put(3, kind).put(11, conn).put(8, gen).put(32, seq).put(11, len).put(1, ok).put(1, retry);
    return p.bits;
  }
};

struct Release {
  uint32_t conn, gen, ack;
  int channel;
  uint64_t cycle;
};

struct ChainCmd {
  uint32_t op, conn, gen, seq, quota;
  int channel;
  uint64_t cycle;
};

struct ChainRsp {
  uint32_t op, conn, ok;
  uint64_t due;
};

struct TableRsp {
  uint32_t ok, conn;
  uint64_t due;
};

// Checks whether a source that the DUT drives keeps its valid and data until the transfer
struct StableWatch {
  bool held = false;
  Bits data;
  std::string name;
};

// TESTBENCH
struct Bench {
  std::unique_ptr<VerilatedContext> context;
  std::unique_ptr<Vtcp_control> top;
  uint64_t cycle = 0;
  bool in_reset = false;
  int reset_edges = 0;
  uint64_t reset_end_cycle = 0;
  std::vector<std::string> violations;
  bool trace = false;
  bool real_time = false;

  // host
  std::deque<Desc> descs;
  bool cpl_ready = true;
  bool notice_ready = true;
  std::vector<Cpl> cpls;
  std::vector<Notice> notices;
  uint64_t desc_taken_cycle = 0;

  // connection table
  bool table_ready = true;
  bool table_refuse_next = false;
  int table_delay = 3;
  std::deque<TableRsp> table_rsps;
  std::vector<TableCmd> table_cmds;
  std::deque<uint32_t> table_errors;

  // parsers
  std::deque<SegEvent> segs[kPorts];
  std::deque<SegEvent> awaiting_verdict[kPorts];
  std::vector<Verdict> verdicts;

  // builders
  std::deque<StoreEvent> stores[kPorts];
  std::deque<StoreEvent> awaiting_answer[kPorts];
  bool tx_req_ready[kPorts] = {true, true, true, true};
  std::vector<TxReq> requests;
  std::deque<TxDone> dones[kPorts];
  bool auto_done = true;
  int done_delay = 6;
  int retry_next_read[kPorts] = {};

  // allocators
  bool release_ready[kChannels] = {true, true};
  std::vector<Release> releases;
  std::vector<ChainCmd> chain_cmds;
  std::deque<ChainRsp> chain_rsps[kChannels];
  bool chain_refuse_next[kChannels] = {};
  uint64_t reclaim_delay = 4;
  std::deque<uint32_t> alloc_errors[kChannels];
  uint32_t refresh_lost_pulse = 0;

  // registers
  bool reg_pending = false;
  bool reg_write = false;
  uint32_t reg_addr = 0;
  std::vector<std::pair<uint64_t, uint64_t>> reg_answers;  // cycle, {error, rdata}

  StableWatch watch_cpl{false, {}, "cpl"}, watch_notice{false, {}, "notice"},
      watch_table{false, {}, "table_cmd"};
  StableWatch watch_release[kChannels], watch_chain[kChannels], watch_tx[kPorts];

  Bench() : context(new VerilatedContext), top(new Vtcp_control(context.get())) {
    for (int ch = 0; ch < kChannels; ++ch) {
      watch_release[ch].name = "release_req[" + std::to_string(ch) + "]";
      watch_chain[ch].name = "chain_cmd[" + std::to_string(ch) + "]";
    }
    for (int p = 0; p < kPorts; ++p) watch_tx[p].name = "tx_req[" + std::to_string(p) + "]";
  }

  void violation(const std::string& text) {
    if (violations.size() < 1000) violations.push_back("cycle " + std::to_string(cycle) + " " + text);
  }

  // DRIVE INPUTS
  void drive() {
    top->rst = in_reset;

    top->desc_valid = !in_reset && !descs.empty();
    if (!descs.empty()) set_port(top->desc, descs.front().pack());
    top->cpl_ready = cpl_ready;
    top->notice_ready = notice_ready;

    top->table_cmd_ready = table_ready;
    top->table_rsp_valid = 0;
    top->table_rsp = 0;
    if (!table_rsps.empty() && table_rsps.front().due <= cycle) {
      top->table_rsp_valid = 1;
      top->table_rsp = (table_rsps.front().ok << 11) | table_rsps.front().conn;
    }
    top->table_error_valid = !in_reset && !table_errors.empty();
    top->table_error_conn = table_errors.empty() ? 0 : table_errors.front();

    Bits seg_bits, store_bits, done_bits;
    uint32_t seg_valid = 0, store_valid = 0, done_valid = 0, req_ready = 0;
    for (int p = 0; p < kPorts; ++p) {
      if (!segs[p].empty()) {
        seg_valid |= 1u << p;
        seg_bits.place(p * kSegWidth, kSegWidth, segs[p].front().pack());
      }
      if (!stores[p].empty()) {
        store_valid |= 1u << p;
        store_bits.place(p * kStoreWidth, kStoreWidth, stores[p].front().pack());
      }
      if (!dones[p].empty() && dones[p].front().due <= cycle) {
        done_valid |= 1u << p;
        done_bits.place(p * kTxDoneWidth, kTxDoneWidth, dones[p].front().pack());
      }
      if (tx_req_ready[p]) req_ready |= 1u << p;
    }
    if (in_reset) seg_valid = store_valid = done_valid = 0;
    top->seg_valid = seg_valid;
    set_port(top->seg, seg_bits);
    top->store_valid = store_valid;
    set_port(top->store, store_bits);
    top->tx_done_valid = done_valid;
    set_port(top->tx_done, done_bits);
    top->tx_req_ready = req_ready;

    uint32_t rel_ready = 0, chain_ready = 0, rsp_valid = 0, error_valid = 0;
    Bits rsp_bits, error_bits;
    for (int ch = 0; ch < kChannels; ++ch) {
      if (release_ready[ch]) rel_ready |= 1u << ch;
      chain_ready |= 1u << ch;
      if (!chain_rsps[ch].empty() && chain_rsps[ch].front().due <= cycle) {
        rsp_valid |= 1u << ch;
        const ChainRsp& r = chain_rsps[ch].front();
        Packer pk(kChainRspWidth);
        pk.put(2, r.op).put(11, r.conn).put(1, r.ok);
        rsp_bits.put(ch * kChainRspWidth, kChainRspWidth, pk.bits.get(0, kChainRspWidth));
      }
      if (!alloc_errors[ch].empty()) {
        error_valid |= 1u << ch;
        error_bits.put(ch * 11, 11, alloc_errors[ch].front());
      }
    }
    if (in_reset) rsp_valid = error_valid = 0;
    top->release_ready = rel_ready;
    top->chain_cmd_ready = chain_ready;
    top->chain_rsp_valid = rsp_valid;
    set_port(top->chain_rsp, rsp_bits);
    top->alloc_error_valid = error_valid;
    set_port(top->alloc_error_conn, error_bits);
    top->refresh_lost = in_reset ? 0 : refresh_lost_pulse;

    top->reg_valid = reg_pending && !in_reset;
    top->reg_req = (uint64_t(reg_write) << 48) | (uint64_t(reg_addr & 0xffff) << 32);
  }

  // Data of a DUT source must stay stable from the first cycle of valid to the transfer
  void watch(StableWatch& w, bool valid, bool ready, const Bits& data) {
    if (in_reset) {
      w.held = false;
      return;
    }
    if (w.held) {
      if (!valid) violation(w.name + " valid dropped before its transfer");
      else if (!(w.data == data)) violation(w.name + " data changed before its transfer");
    }
    w.held = valid && !ready;
    w.data = data;
  }

  // SAMPLE OUTPUTS BEFORE THE EDGE
  void sample() {
    Vtcp_control& t = *top;

    // Every valid and ready is low from the first edge of reset, and no port is
    // open while the records are cleared
    std::string high;
    auto note = [&](bool level, const char* name) {
      if (level) high += std::string(high.empty() ? "" : ", ") + name;
    };
    if (in_reset && reset_edges > 0) {
      note(t.desc_ready, "desc_ready");
      note(t.cpl_valid, "cpl_valid");
      note(t.notice_valid, "notice_valid");
      note(t.table_cmd_valid, "table_cmd_valid");
      note(t.table_error_ready, "table_error_ready");
      note(t.seg_ready, "seg_ready");
      note(t.verdict_valid, "verdict_valid");
      note(t.store_ready, "store_ready");
      note(t.tx_req_valid, "tx_req_valid");
      note(t.tx_done_ready, "tx_done_ready");
      note(t.release_valid, "release_valid");
      note(t.chain_cmd_valid, "chain_cmd_valid");
      note(t.chain_rsp_ready, "chain_rsp_ready");
      note(t.alloc_error_ready, "alloc_error_ready");
      note(t.reg_rsp_valid, "reg_rsp_valid");
      if (!high.empty()) violation(high + " high in reset");
    }
    if (!in_reset && cycle < reset_end_cycle + kConnections) {
      note(t.desc_ready, "desc_ready");
      note(t.seg_ready, "seg_ready");
      note(t.store_ready, "store_ready");
      note(t.tx_done_ready, "tx_done_ready");
      note(t.table_error_ready, "table_error_ready");
      note(t.alloc_error_ready, "alloc_error_ready");
      if (!high.empty())
        violation(high + " high while the records are cleared, " + std::to_string(cycle - reset_end_cycle) +
                  " cycles after reset");
    }
    if (in_reset) return;

    // host
    if (t.desc_valid && t.desc_ready) {
      descs.pop_front();
      desc_taken_cycle = cycle;
    }
    Bits cpl_bits = port_bits(t.cpl);
    watch(watch_cpl, t.cpl_valid, t.cpl_ready, cpl_bits);
    if (t.cpl_valid && t.cpl_ready) {
      cpls.push_back(Cpl::unpack(cpl_bits, cycle));
      if (trace)
        std::printf("%llu cpl op %s status %s conn %u gen %u\n", static_cast<unsigned long long>(cycle),
                    hex(cpls.back().op).c_str(), hex(cpls.back().status).c_str(), cpls.back().conn, cpls.back().gen);
    }
    Bits notice_bits = port_bits(t.notice);
    watch(watch_notice, t.notice_valid, t.notice_ready, notice_bits);
    if (t.notice_valid && t.notice_ready) {
      Unpacker u(notice_bits, 0, kNoticeWidth);
      Notice n;
      n.conn = u.get(16);
      n.gen = u.get(8);
      n.kind = u.get(8);
      n.snd_una = u.get(32);
      n.limit = u.get(32);
      n.cycle = cycle;
      notices.push_back(n);
      if (trace)
        std::printf("%llu ms %u notice conn %u gen %u snd_una %s limit %s\n", static_cast<unsigned long long>(cycle),
                    now(), n.conn, n.gen, hex(n.snd_una).c_str(), hex(n.limit).c_str());
    }

    // connection table
    Bits table_bits = port_bits(t.table_cmd);
    watch(watch_table, t.table_cmd_valid, t.table_cmd_ready, table_bits);
    if (t.table_cmd_valid && t.table_cmd_ready) {
      Unpacker u(table_bits, 0, kTableCmdWidth);
      TableCmd c;
      c.op = u.get(2);
      c.conn = u.get(11);
      c.valid = u.get(1);
      c.gen = u.get(8);
      c.port = u.get(2);
      c.local_ip = u.get(32);
      c.remote_ip = u.get(32);
      c.local_port = u.get(16);
      c.remote_port = u.get(16);
      c.remote_mac = u.get(48);
      c.mss = u.get(11);
      c.cycle = cycle;
      table_cmds.push_back(c);
      bool ok = true;
      if (c.op == TABLE_INSERT && table_refuse_next) {
        ok = false;
        table_refuse_next = false;
      }
      uint64_t due = std::max<uint64_t>(cycle + table_delay, table_rsps.empty() ? 0 : table_rsps.back().due + 1);
      table_rsps.push_back({ok ? 1u : 0u, c.conn, due});
    }
    if (t.table_rsp_valid) table_rsps.pop_front();
    if (t.table_error_valid && t.table_error_ready) table_errors.pop_front();

    // parsers
    Bits verdict_bits = port_bits(t.verdict);
    for (int p = 0; p < kPorts; ++p) {
      if (((t.seg_valid >> p) & 1) && ((t.seg_ready >> p) & 1)) {
        awaiting_verdict[p].push_back(segs[p].front());
        segs[p].pop_front();
      }
      if ((t.verdict_valid >> p) & 1) {
        Unpacker u(verdict_bits, p * kVerdictWidth, kVerdictWidth);
        Verdict v;
        v.deliver = u.get(1);
        v.skip = u.get(11);
        v.len = u.get(11);
        v.fin = u.get(1);
        v.cycle = cycle;
        if (awaiting_verdict[p].empty()) {
          violation("verdict on port " + std::to_string(p) + " without a segment event");
        } else {
          v.event = awaiting_verdict[p].front();
          awaiting_verdict[p].pop_front();
        }
        verdicts.push_back(v);
      }
    }

    // builders
    Bits tx_bits = port_bits(t.tx_req);
    for (int p = 0; p < kPorts; ++p) {
      if (((t.store_valid >> p) & 1) && ((t.store_ready >> p) & 1)) {
        awaiting_answer[p].push_back(stores[p].front());
        stores[p].pop_front();
      }
      Bits one = tx_bits.slice(p * kTxReqWidth, kTxReqWidth);
      bool valid = (t.tx_req_valid >> p) & 1;
      watch(watch_tx[p], valid, tx_req_ready[p], one);
      if (valid && tx_req_ready[p]) {
        Unpacker u(one, 0, kTxReqWidth);
        TxReq r;
        r.kind = u.get(3);
        r.conn = u.get(11);
        r.gen = u.get(8);
        r.seq = u.get(32);
        r.len = u.get(11);
        r.ack = u.get(32);
        r.window = u.get(16);
        r.psh = u.get(1);
        r.port = p;
        r.cycle = cycle;
        requests.push_back(r);
        if (trace)
          std::printf("%llu ms %u port %d %s conn %u gen %u seq %s len %u ack %s window %u\n",
                      static_cast<unsigned long long>(cycle), now(), p, kind_name(r.kind), r.conn, r.gen,
                      hex(r.seq).c_str(), r.len, hex(r.ack).c_str(), r.window);
        if (r.kind == TX_NEW || r.kind == TX_HOLD) {
          if (awaiting_answer[p].empty()) {
            violation(std::string(kind_name(r.kind)) + " on port " + std::to_string(p) + " without a store event");
          } else {
            const StoreEvent& s = awaiting_answer[p].front();
            if (s.conn != r.conn || s.gen != r.gen || s.seq != r.seq || s.len != r.len)
              violation(std::string(kind_name(r.kind)) + " on port " + std::to_string(p) + " for conn " +
                        std::to_string(r.conn) + " seq " + hex(r.seq) + " len " + std::to_string(r.len) +
                        " answers store conn " + std::to_string(s.conn) + " seq " + hex(s.seq) + " len " +
                        std::to_string(s.len));
            if (r.kind == TX_NEW && s.status != ALLOC_OK) violation("TX_NEW for a failed store");
            awaiting_answer[p].pop_front();
          }
        }
        if (auto_done) {
          TxDone d;
          d.kind = r.kind;
          d.conn = r.conn;
          d.gen = r.gen;
          d.seq = r.seq;
          d.len = r.len;
          if ((r.kind == TX_STORED || r.kind == TX_RETRANSMIT) && retry_next_read[p] > 0) {
            --retry_next_read[p];
            d.ok = 0;
            d.retry = 1;
          }
          d.due = std::max<uint64_t>(cycle + done_delay, dones[p].empty() ? 0 : dones[p].back().due);
          dones[p].push_back(d);
        }
      }
      if (((t.tx_done_valid >> p) & 1) && ((t.tx_done_ready >> p) & 1)) dones[p].pop_front();
    }

    // allocators
    Bits release_bits = port_bits(t.release_req);
    Bits chain_bits = port_bits(t.chain_cmd);
    for (int ch = 0; ch < kChannels; ++ch) {
      Bits one_release = release_bits.slice(ch * kReleaseWidth, kReleaseWidth);
      bool valid = (t.release_valid >> ch) & 1;
      watch(watch_release[ch], valid, release_ready[ch], one_release);
      if (valid && release_ready[ch]) {
        Unpacker u(one_release, 0, kReleaseWidth);
        Release r;
        r.conn = u.get(11);
        r.gen = u.get(8);
        r.ack = u.get(32);
        r.channel = ch;
        r.cycle = cycle;
        releases.push_back(r);
      }

      Bits one_chain = chain_bits.slice(ch * kChainCmdWidth, kChainCmdWidth);
      valid = (t.chain_cmd_valid >> ch) & 1;
      watch(watch_chain[ch], valid, true, one_chain);
      if (valid) {
        Unpacker u(one_chain, 0, kChainCmdWidth);
        ChainCmd c;
        c.op = u.get(2);
        c.conn = u.get(11);
        c.gen = u.get(8);
        c.seq = u.get(32);
        c.quota = u.get(16);
        c.channel = ch;
        c.cycle = cycle;
        chain_cmds.push_back(c);
        bool ok = true;
        if (c.op == CHAIN_INSTALL && chain_refuse_next[ch]) {
          ok = false;
          chain_refuse_next[ch] = false;
        }
        uint64_t due = cycle + (c.op == CHAIN_RECLAIM ? reclaim_delay : 3);
        chain_rsps[ch].push_back({c.op, c.conn, ok ? 1u : 0u, due});
      }
      if (((t.chain_rsp_valid >> ch) & 1) && ((t.chain_rsp_ready >> ch) & 1)) chain_rsps[ch].pop_front();
      if (((t.alloc_error_valid >> ch) & 1) && ((t.alloc_error_ready >> ch) & 1)) alloc_errors[ch].pop_front();
    }

    if (t.reg_rsp_valid) reg_answers.push_back({cycle, t.reg_rsp});
    reg_pending = false;
    refresh_lost_pulse = 0;
  }

  void step() {
    drive();
    top->clk = 0;
    top->eval();
    sample();
    top->clk = 1;
    top->eval();
    ++cycle;
    if (in_reset) ++reset_edges;
  }

  void run(uint64_t cycles) {
    for (uint64_t i = 0; i < cycles; ++i) step();
  }

  bool run_until(const std::function<bool()>& done, uint64_t limit) {
    for (uint64_t i = 0; i < limit; ++i) {
      if (done()) return true;
      step();
    }
    return done();
  }

  // Models hold nothing over a reset of the unit
  void reset(int cycles) {
    in_reset = true;
    reset_edges = 0;
    descs.clear();
    table_rsps.clear();
    table_errors.clear();
    for (int p = 0; p < kPorts; ++p) {
      segs[p].clear();
      awaiting_verdict[p].clear();
      stores[p].clear();
      awaiting_answer[p].clear();
      dones[p].clear();
    }
    for (int ch = 0; ch < kChannels; ++ch) {
      chain_rsps[ch].clear();
      alloc_errors[ch].clear();
    }
    run(cycles);
    in_reset = false;
    reset_end_cycle = cycle;
  }

  // MILLISECOND CLOCK
  // The record compares deadlines with a 17-bit clock, so a jump well below 2^16 ms
  // looks to the unit like time that passed without events. With +real_time the
  // milliseconds pass on the unit's own 90,000-cycle divider instead.
  uint32_t now() const { return top->rootp->tcp_control__DOT__now; }
  void set_now(uint32_t value) { top->rootp->tcp_control__DOT__now = value & 0x1ffff; }
  void jump_ms(uint32_t ms) {
    if (real_time) {
      run(uint64_t(ms) * 90000);
      return;
    }
    set_now(now() + ms);
    run(kSweepCycles);
  }
};

// TEST RESULTS
struct Result {
  std::string name;
  std::string failure;
  int checks = 0;
};

Bench* bench = nullptr;
Result* current = nullptr;
size_t violation_mark = 0;
int passed = 0, failed = 0;

void expect(bool condition, const std::string& signal, uint64_t expected, uint64_t seen) {
  ++current->checks;
  if (!condition && current->failure.empty())
    current->failure = "cycle " + std::to_string(bench->cycle) + " " + signal + " expected " + hex(expected) +
                       " seen " + hex(seen);
}

void expect_eq(const std::string& signal, uint64_t expected, uint64_t seen) {
  expect(expected == seen, signal, expected, seen);
}

void fail(const std::string& text) {
  ++current->checks;
  if (current->failure.empty()) current->failure = "cycle " + std::to_string(bench->cycle) + " " + text;
}

std::string only_test;
uint32_t traffic_seed = 1 + kVariant;

// A comma-separated list of tests
bool skipped(const char* name) {
  return !only_test.empty() && ("," + only_test + ",").find("," + std::string(name) + ",") == std::string::npos;
}

void begin(Result& result, const char* name) {
  result.name = name;
  current = &result;
  violation_mark = bench->violations.size();
}

void finish(Result& result) {
  if (result.failure.empty() && bench->violations.size() > violation_mark)
    result.failure = bench->violations[violation_mark];
  if (result.failure.empty() && result.checks == 0) result.failure = "no check ran";
  if (result.failure.empty()) {
    std::printf("PASS %s %s (%d checks)\n", kName, result.name.c_str(), result.checks);
    ++passed;
  } else {
    std::printf("FAIL %s %s: %s\n", kName, result.name.c_str(), result.failure.c_str());
    ++failed;
  }
  std::fflush(stdout);
  violation_mark = bench->violations.size();
}

// TCP MODEL OF ONE CONNECTION
struct Flow {
  uint32_t conn = 0, port = 0, gen = 0, mss = 1460, quota = 64;
  uint32_t snd_wscale = 0, rcv_wscale = 0;
  uint32_t snd_seq = 0, snd_una = 0, snd_nxt = 0, snd_end = 0;
  uint32_t rcv_nxt = 0, rcv_limit = 0;
  uint32_t window_raw = 65535;
  uint64_t cwnd = 0, ssthresh = (1u << 26) - 1, ca_acked = 0;
  bool recovery = false;

  int channel() const { return port / 2; }
  uint64_t window() const { return uint64_t(window_raw) << snd_wscale; }

  uint32_t head_base() const { return snd_una - ((snd_una - snd_seq) % kPageBytes); }
  uint32_t quota_end() const { return head_base() + quota * kPageBytes; }
  uint32_t limit() const {
    return seq_min(snd_una + uint32_t(std::min<uint64_t>(window(), cwnd)), quota_end());
  }
  uint32_t advertised() const {
    uint64_t room = uint32_t(rcv_limit - rcv_nxt);
    room = std::min<uint64_t>(room, uint64_t(65535) << rcv_wscale);
    return uint32_t(room >> rcv_wscale);
  }

  // RFC 5681 in bytes with RFC 3465 counting in congestion avoidance
  void new_ack(uint32_t ack) {
    uint32_t acked = ack - snd_una;
    snd_una = ack;
    if (recovery) {
      cwnd = ssthresh;
      recovery = false;
      ca_acked = 0;
    } else if (cwnd < ssthresh) {
      cwnd += std::min(acked, mss);
    } else {
      ca_acked += acked;
      if (ca_acked >= cwnd) {
        ca_acked -= cwnd;
        cwnd += mss;
      }
    }
  }

  void fast_retransmit() {
    uint32_t flight = snd_nxt - snd_una;
    ssthresh = flight >= 4 * mss ? flight / 2 : 2 * mss;
    cwnd = ssthresh + 3 * mss;
    ca_acked = 0;
    recovery = true;
  }
};

Desc install_desc(const Flow& f, uint32_t tag) {
  Desc d;
  d.op = OP_INSTALL;
  d.tag = tag;
  d.conn = f.conn;
  d.port = f.port;
  d.snd_wscale = f.snd_wscale;
  d.rcv_wscale = f.rcv_wscale;
  d.mss = f.mss;
  d.quota = f.quota;
  d.local_ip = 0x0a000001 + f.port;
  d.remote_ip = 0xc0a80000 + f.conn;
  d.local_port = 80 + f.port;
  d.remote_port = 40000 + f.conn;
  d.remote_mac = 0x020000000000ull + f.conn;
  d.snd_seq = f.snd_seq;
  d.rcv_seq = f.rcv_nxt;
  d.peer_window = f.window_raw;
  d.rcv_limit = f.rcv_limit;
  return d;
}

// HELPERS OF THE TESTS
size_t cpl_mark() { return bench->cpls.size(); }

std::optional<Cpl> wait_cpl(size_t mark, uint64_t limit = 20000) {
  bench->run_until([&] { return bench->cpls.size() > mark; }, limit);
  if (bench->cpls.size() <= mark) {
    fail("no completion within " + std::to_string(limit) + " cycles");
    return std::nullopt;
  }
  return bench->cpls[mark];
}

// Installs a flow and fills in its generation and first window
bool install(Flow& f, uint32_t tag = 0x11) {
  size_t mark = cpl_mark();
  bench->descs.push_back(install_desc(f, tag));
  std::optional<Cpl> c = wait_cpl(mark);
  if (!c) return false;
  expect_eq("cpl.op", CPL_INSTALL, c->op);
  expect_eq("cpl.status", ST_OK, c->status);
  f.gen = c->gen;
  f.snd_una = f.snd_nxt = f.snd_end = f.snd_seq;
  f.cwnd = f.mss <= 1095 ? 4 * f.mss : 4380;
  f.ssthresh = (1u << 26) - 1;
  f.ca_acked = 0;
  f.recovery = false;
  return c->op == CPL_INSTALL && c->status == ST_OK;
}

std::optional<Cpl> close_flow(Flow& f, uint32_t tag = 0x22) {
  size_t mark = cpl_mark();
  Desc d;
  d.op = OP_CLOSE;
  d.tag = tag;
  d.conn = f.conn;
  d.gen = f.gen;
  bench->descs.push_back(d);
  return wait_cpl(mark, 200000);
}

std::optional<Cpl> rcv_limit_desc(const Flow& f, uint32_t limit, uint32_t gen, uint32_t tag = 0x33) {
  size_t mark = cpl_mark();
  Desc d;
  d.op = OP_RCV_LIMIT;
  d.tag = tag;
  d.conn = f.conn;
  d.gen = gen;
  d.rcv_limit = limit;
  bench->descs.push_back(d);
  return wait_cpl(mark);
}

// One store event and its answer, the TX_NEW or TX_HOLD for the frame
std::optional<TxReq> store(Flow& f, uint32_t len, bool last, uint32_t status = ALLOC_OK, int gen = -1) {
  StoreEvent s;
  s.conn = f.conn;
  s.gen = gen < 0 ? f.gen : uint32_t(gen);
  s.seq = f.snd_end;
  s.len = len;
  s.last = last;
  s.status = status;
  size_t mark = bench->requests.size();
  bench->stores[f.port].push_back(s);
  std::optional<TxReq> answer;
  bench->run_until(
      [&] {
        for (size_t i = mark; i < bench->requests.size(); ++i)
          if (bench->requests[i].kind <= TX_HOLD && bench->requests[i].port == int(f.port)) {
            answer = bench->requests[i];
            return true;
          }
        return false;
      },
      5000);
  if (!answer) {
    fail("no TX_NEW or TX_HOLD for the store at " + hex(s.seq));
    return std::nullopt;
  }
  if (status == ALLOC_OK && s.gen == f.gen) {
    f.snd_end += len;
    if (answer->kind == TX_NEW) f.snd_nxt = f.snd_end;
  }
  return answer;
}

void segment(const Flow& f, SegEvent e) {
  e.conn = f.conn;
  if (e.gen == 0) e.gen = f.gen;
  bench->segs[f.port].push_back(e);
}

// Sends an ACK from the peer and returns its verdict
std::optional<Verdict> peer_ack(const Flow& f, uint32_t ack, uint32_t window, uint32_t seq_offset = 0,
                                 uint32_t len = 0, uint32_t flags = ACK) {
  SegEvent e;
  e.seq = f.rcv_nxt + seq_offset;
  e.ack = ack;
  e.window = window;
  e.flags = flags;
  e.len = len;
  size_t mark = bench->verdicts.size();
  segment(f, e);
  bench->run_until([&] { return bench->verdicts.size() > mark; }, 5000);
  if (bench->verdicts.size() <= mark) {
    fail("no verdict for the segment at " + hex(e.seq));
    return std::nullopt;
  }
  return bench->verdicts[mark];
}

// Requests of one connection from a mark on, of the given kinds
std::vector<TxReq> requests_of(const Flow& f, size_t mark, std::initializer_list<int> kinds) {
  std::vector<TxReq> list;
  for (size_t i = mark; i < bench->requests.size(); ++i) {
    const TxReq& r = bench->requests[i];
    if (r.conn != f.conn) continue;
    if (std::find(kinds.begin(), kinds.end(), int(r.kind)) != kinds.end()) list.push_back(r);
  }
  return list;
}

std::vector<Notice> notices_of(const Flow& f, size_t mark) {
  std::vector<Notice> list;
  for (size_t i = mark; i < bench->notices.size(); ++i)
    if (bench->notices[i].conn == f.conn) list.push_back(bench->notices[i]);
  return list;
}

std::vector<Cpl> cpls_of(uint32_t conn, size_t mark) {
  std::vector<Cpl> list;
  for (size_t i = mark; i < bench->cpls.size(); ++i)
    if (bench->cpls[i].conn == conn) list.push_back(bench->cpls[i]);
  return list;
}

void expect_request(const std::string& what, const std::optional<TxReq>& r, uint32_t kind, uint32_t seq,
                    uint32_t len) {
  if (!r) {
    fail(what + ": no request");
    return;
  }
  expect_eq(what + " tx_req.kind", kind, r->kind);
  expect_eq(what + " tx_req.seq", seq, r->seq);
  expect_eq(what + " tx_req.len", len, r->len);
}

// Waits for the newest notice of a flow after a mark and checks it against the model
void expect_notice(const std::string& what, const Flow& f, size_t mark, uint64_t limit = 400) {
  bench->run(limit);
  std::vector<Notice> list = notices_of(f, mark);
  if (list.empty()) {
    fail(what + ": no notice");
    return;
  }
  const Notice& n = list.back();
  expect_eq(what + " notice.gen", f.gen, n.gen);
  expect_eq(what + " notice.kind", NOTICE_ACK, n.kind);
  expect_eq(what + " notice.snd_una", f.snd_una, n.snd_una);
  expect_eq(what + " notice.send_limit", f.limit(), n.limit);
}

// Sends whole MSS frames as the host may, up to the last limit, and returns the answers
void host_fill(Flow& f, uint32_t limit, std::vector<TxReq>* answers = nullptr) {
  while (seq_le(f.snd_end + f.mss, limit)) {
    std::optional<TxReq> a = store(f, f.mss, false);
    if (!a) return;
    if (answers) answers->push_back(*a);
  }
}

// Closes a flow whose timers would otherwise run on in later tests
void retire(Flow& f) {
  std::optional<Cpl> c = close_flow(f, 0x7e);
  if (c) expect_eq("cleanup close cpl.status", ST_OK, c->status);
}

// Lets every queued request and completion run out
void settle(uint64_t cycles = 600) { bench->run(cycles); }

// Connection numbers, in the upper half of the table in variant B
uint32_t conn_number(uint32_t index) { return (index * 37 + (kVariant ? 1024 : 0)) % kConnections; }

// Register access, answered within 64 cycles
std::optional<uint64_t> reg_access(uint32_t addr, bool write = false) {
  size_t mark = bench->reg_answers.size();
  bench->reg_pending = true;
  bench->reg_write = write;
  bench->reg_addr = addr;
  bench->run_until([&] { return bench->reg_answers.size() > mark; }, 64);
  if (bench->reg_answers.size() <= mark) {
    fail("no register answer for " + hex(addr));
    return std::nullopt;
  }
  return bench->reg_answers[mark].second;
}

uint32_t reg_read(uint32_t offset) {
  std::optional<uint64_t> answer = reg_access(0x4000 + offset);
  if (!answer) return 0xffffffff;
  expect_eq("reg_rsp.error at " + hex(0x4000 + offset), 0, *answer & 1);
  return uint32_t(*answer >> 1);
}

// Moves the millisecond clock on, first by a jump and then in steps with a sweep after
// each, until done. Returns the milliseconds from the call, or -1.
int64_t wait_ms(const std::function<bool()>& done, uint32_t first_jump, uint32_t max_ms, uint32_t step_ms = 1) {
  uint32_t start = bench->now();
  auto elapsed = [&] { return int64_t((bench->now() - start) & 0x1ffff); };
  if (done()) return 0;
  if (first_jump) {
    bench->jump_ms(first_jump);
    if (done()) return elapsed();
  }
  while (elapsed() < int64_t(max_ms)) {
    bench->jump_ms(step_ms);
    if (done()) return elapsed();
  }
  return -1;
}

void expect_ms(const std::string& what, int64_t expected, int64_t seen, int64_t slack) {
  ++current->checks;
  if ((seen < expected || seen > expected + slack) && current->failure.empty())
    current->failure = "cycle " + std::to_string(bench->cycle) + " " + what + " expected " +
                       std::to_string(expected) + " to " + std::to_string(expected + slack) + " ms seen " +
                       (seen < 0 ? std::string("none") : std::to_string(seen) + " ms");
}

// A close by the card, which removes, reclaims and then sends CPL_CLOSE with tag 0
void expect_card_close(const std::string& what, const Flow& f, size_t cpl_from, size_t table_from, size_t chain_from,
                       uint32_t status) {
  bench->run_until(
      [&] {
        for (const Cpl& c : cpls_of(f.conn, cpl_from))
          if (c.op == CPL_CLOSE) return true;
        return false;
      },
      60000);
  std::vector<Cpl> list = cpls_of(f.conn, cpl_from);
  if (list.size() < 2) {
    fail(what + ": " + std::to_string(list.size()) + " completions for conn " + std::to_string(f.conn) +
         ", expected CPL_CONN_ERROR and CPL_CLOSE");
    return;
  }
  expect_eq(what + " first cpl.op", CPL_CONN_ERROR, list[0].op);
  expect_eq(what + " cpl.status", status, list[0].status);
  expect_eq(what + " cpl.tag", 0, list[0].tag);
  expect_eq(what + " cpl.gen", f.gen, list[0].gen);
  expect_eq(what + " cpl.data0 (snd_nxt)", f.snd_nxt, list[0].data0);
  expect_eq(what + " cpl.data1 (rcv_nxt)", f.rcv_nxt, list[0].data1);
  expect_eq(what + " second cpl.op", CPL_CLOSE, list[1].op);
  expect_eq(what + " close cpl.status", ST_OK, list[1].status);
  expect_eq(what + " close cpl.tag", 0, list[1].tag);
  expect_eq(what + " close cpl.gen", f.gen, list[1].gen);

  uint64_t remove_cycle = 0, reclaim_cycle = 0;
  for (size_t i = table_from; i < bench->table_cmds.size(); ++i)
    if (bench->table_cmds[i].conn == f.conn && bench->table_cmds[i].op == TABLE_REMOVE)
      remove_cycle = bench->table_cmds[i].cycle;
  for (size_t i = chain_from; i < bench->chain_cmds.size(); ++i)
    if (bench->chain_cmds[i].conn == f.conn && bench->chain_cmds[i].op == CHAIN_RECLAIM) {
      reclaim_cycle = bench->chain_cmds[i].cycle;
      expect_eq(what + " reclaim channel", f.channel(), bench->chain_cmds[i].channel);
    }
  expect(remove_cycle > list[0].cycle, what + " TABLE_REMOVE after CPL_CONN_ERROR (cycle)", list[0].cycle,
         remove_cycle);
  expect(reclaim_cycle > remove_cycle, what + " CHAIN_RECLAIM after TABLE_REMOVE (cycle)", remove_cycle,
         reclaim_cycle);
  expect(list[1].cycle > reclaim_cycle + bench->reclaim_delay, what + " CPL_CLOSE after the reclaim answer (cycle)",
         reclaim_cycle + bench->reclaim_delay, list[1].cycle);
}

Flow make_flow(uint32_t index, uint32_t port, uint32_t mss = 1460, uint32_t quota = 64) {
  Flow f;
  f.conn = conn_number(index);
  f.port = port;
  f.mss = mss;
  f.quota = quota;
  f.snd_seq = 0x10000000u * (index % 15) + 0x1234 * index;
  f.rcv_nxt = 0x7fff0000u + 0x4321 * index;
  f.rcv_limit = f.rcv_nxt + 60000;
  return f;
}

// TESTS
void test_reset_first_cycle() {
  Result r;
  begin(r, "reset_first_cycle");
  bench->reset(6);

  // descriptor and register read from the first cycle after reset
  Flow f = make_flow(1, 0);
  size_t mark = cpl_mark();
  bench->descs.push_back(install_desc(f, 0x01));
  size_t reg_mark = bench->reg_answers.size();
  bench->reg_pending = true;
  bench->reg_write = false;
  bench->reg_addr = 0x4004;
  uint64_t issued = bench->cycle;
  std::optional<Cpl> c = wait_cpl(mark, 3 * kConnections);
  if (bench->reg_answers.size() <= reg_mark) {
    fail("no answer to the register read in the first cycle after reset");
  } else {
    expect_eq("reg_rsp cycle after the first-cycle read", issued + 1, bench->reg_answers[reg_mark].first);
    expect_eq("reg_rsp INSTALLS after reset", 0, bench->reg_answers[reg_mark].second);
  }
  expect(bench->desc_taken_cycle >= issued + kConnections, "desc taken only after the record clear (cycle)",
         issued + kConnections, bench->desc_taken_cycle);
  if (c) {
    expect_eq("cpl.op", CPL_INSTALL, c->op);
    expect_eq("cpl.status", ST_OK, c->status);
    expect_eq("cpl.gen", 1, c->gen);
    expect_eq("cpl.tag", 0x01, c->tag);
  }
  finish(r);
}

void test_install_fields() {
  Result r;
  begin(r, "install_fields");
  Flow f = make_flow(2, 2, 1200, 100);
  f.snd_wscale = 3;
  f.rcv_wscale = 5;
  size_t table_mark = bench->table_cmds.size(), chain_mark = bench->chain_cmds.size();
  size_t mark = cpl_mark();
  Desc d = install_desc(f, 0x9c);
  bench->descs.push_back(d);
  std::optional<Cpl> c = wait_cpl(mark);
  if (c) {
    expect_eq("cpl.op", CPL_INSTALL, c->op);
    expect_eq("cpl.status", ST_OK, c->status);
    expect_eq("cpl.tag", 0x9c, c->tag);
    expect_eq("cpl.conn", f.conn, c->conn);
    expect_eq("cpl.gen", 1, c->gen);
  }
  if (bench->table_cmds.size() != table_mark + 1) {
    fail("table commands for one install: " + std::to_string(bench->table_cmds.size() - table_mark));
  } else {
    const TableCmd& t = bench->table_cmds[table_mark];
    expect_eq("table_cmd.op", TABLE_INSERT, t.op);
    expect_eq("table_cmd.conn", f.conn, t.conn);
    expect_eq("table_cmd.info.valid", 1, t.valid);
    expect_eq("table_cmd.info.gen", 1, t.gen);
    expect_eq("table_cmd.info.tuple.port", f.port, t.port);
    expect_eq("table_cmd.info.tuple.local_ip", d.local_ip, t.local_ip);
    expect_eq("table_cmd.info.tuple.remote_ip", d.remote_ip, t.remote_ip);
    expect_eq("table_cmd.info.tuple.local_port", d.local_port, t.local_port);
    expect_eq("table_cmd.info.tuple.remote_port", d.remote_port, t.remote_port);
    expect_eq("table_cmd.info.remote_mac", d.remote_mac, t.remote_mac);
    expect_eq("table_cmd.info.mss", f.mss, t.mss);
  }
  if (bench->chain_cmds.size() != chain_mark + 1) {
    fail("chain commands for one install: " + std::to_string(bench->chain_cmds.size() - chain_mark));
  } else {
    const ChainCmd& k = bench->chain_cmds[chain_mark];
    expect_eq("chain_cmd channel", f.channel(), k.channel);
    expect_eq("chain_cmd.op", CHAIN_INSTALL, k.op);
    expect_eq("chain_cmd.conn", f.conn, k.conn);
    expect_eq("chain_cmd.seq", f.snd_seq, k.seq);
    expect_eq("chain_cmd.quota", f.quota, k.quota);
    expect_eq("chain_cmd.gen (the new generation)", 1, k.gen);
    if (bench->table_cmds.size() > table_mark)
      expect(k.cycle > bench->table_cmds[table_mark].cycle, "CHAIN_INSTALL after TABLE_INSERT (cycle)",
             bench->table_cmds[table_mark].cycle, k.cycle);
    if (c) expect(c->cycle > k.cycle, "CPL_INSTALL after CHAIN_INSTALL (cycle)", k.cycle, c->cycle);
  }
  finish(r);
}

void test_install_refusals() {
  Result r;
  begin(r, "install_refusals");
  Flow f = make_flow(3, 1);
  install(f);

  // busy slot
  size_t table_mark = bench->table_cmds.size();
  size_t mark = cpl_mark();
  bench->descs.push_back(install_desc(f, 0x40));
  std::optional<Cpl> c = wait_cpl(mark);
  if (c) {
    expect_eq("busy cpl.status", ST_BUSY, c->status);
    expect_eq("busy cpl.tag", 0x40, c->tag);
  }
  expect_eq("table commands for a busy slot", 0, bench->table_cmds.size() - table_mark);

  // arguments out of range
  Flow g = make_flow(4, 3);
  std::vector<std::pair<std::string, Desc>> bad;
  Desc base = install_desc(g, 0x41);
  Desc d = base;
  d.conn = kConnections;
  bad.push_back({"conn", d});
  d = base;
  d.port = 4;
  bad.push_back({"port", d});
  d = base;
  d.mss = 63;
  bad.push_back({"mss 63", d});
  d = base;
  d.mss = 1461;
  bad.push_back({"mss 1461", d});
  d = base;
  d.snd_wscale = 15;
  bad.push_back({"snd_wscale", d});
  d = base;
  d.rcv_wscale = 15;
  bad.push_back({"rcv_wscale", d});
  d = base;
  d.quota = 2;
  bad.push_back({"quota 2", d});
  d = base;
  d.quota = 16385;
  bad.push_back({"quota 16385", d});
  d = base;
  d.rcv_limit = d.rcv_seq - 1;
  bad.push_back({"rcv_limit below rcv_seq", d});
  for (auto& item : bad) {
    table_mark = bench->table_cmds.size();
    mark = cpl_mark();
    bench->descs.push_back(item.second);
    c = wait_cpl(mark);
    if (c) {
      expect_eq("cpl.status for " + item.first, ST_BAD_ARG, c->status);
      expect_eq("cpl.op for " + item.first, CPL_INSTALL, c->op);
    }
    expect_eq("table commands for a bad " + item.first, 0, bench->table_cmds.size() - table_mark);
  }

  // unknown opcode
  d = base;
  d.op = 7;
  d.tag = 0x42;
  mark = cpl_mark();
  bench->descs.push_back(d);
  c = wait_cpl(mark);
  if (c) {
    expect_eq("unknown op cpl.op", 7, c->op);
    expect_eq("unknown op cpl.status", ST_BAD_ARG, c->status);
    expect_eq("unknown op cpl.tag", 0x42, c->tag);
  }

  // no slot in the table
  size_t chain_mark = bench->chain_cmds.size();
  bench->table_refuse_next = true;
  mark = cpl_mark();
  bench->descs.push_back(install_desc(g, 0x43));
  c = wait_cpl(mark);
  if (c) expect_eq("no slot cpl.status", ST_NO_SLOT, c->status);
  expect_eq("chain commands after a refused insert", 0, bench->chain_cmds.size() - chain_mark);

  // quota refused by the allocator, so the insert is undone
  table_mark = bench->table_cmds.size();
  bench->chain_refuse_next[g.channel()] = true;
  mark = cpl_mark();
  bench->descs.push_back(install_desc(g, 0x44));
  c = wait_cpl(mark);
  if (c) expect_eq("quota cpl.status", ST_QUOTA, c->status);
  if (bench->table_cmds.size() != table_mark + 2) {
    fail("table commands for a quota refusal: " + std::to_string(bench->table_cmds.size() - table_mark));
  } else {
    expect_eq("undo table_cmd.op", TABLE_REMOVE, bench->table_cmds[table_mark + 1].op);
    expect_eq("undo table_cmd.conn", g.conn, bench->table_cmds[table_mark + 1].conn);
    if (c) expect(c->cycle > bench->table_cmds[table_mark + 1].cycle, "ST_QUOTA after the undo (cycle)",
                  bench->table_cmds[table_mark + 1].cycle, c->cycle);
  }

  // the refused slot is still free, and the limits of the ranges are accepted
  g.mss = 64;
  g.quota = 3;
  g.snd_wscale = 14;
  g.rcv_wscale = 14;
  g.rcv_limit = g.rcv_nxt;
  install(g);
  Flow h = make_flow(5, 0, 1460, 16384);
  install(h);
  finish(r);
}

void test_close_after_reclaim() {
  Result r;
  begin(r, "close_after_reclaim");
  Flow f = make_flow(6, 1);
  install(f);
  uint32_t first_gen = f.gen;
  store(f, f.mss, false);
  peer_ack(f, f.snd_una + f.mss, 65535);
  f.new_ack(f.snd_una + f.mss);
  std::optional<Verdict> v = peer_ack(f, f.snd_una, 65535, 0, 300);
  if (v) expect_eq("verdict.deliver", 1, v->deliver);
  f.rcv_nxt += 300;
  settle();

  // stale generation
  size_t table_mark = bench->table_cmds.size();
  Flow stale = f;
  stale.gen = (f.gen + 1) & 0xff;
  std::optional<Cpl> c = close_flow(stale, 0x50);
  if (c) {
    expect_eq("stale close cpl.op", CPL_CLOSE, c->op);
    expect_eq("stale close cpl.status", ST_STALE_GEN, c->status);
  }
  expect_eq("table commands for a stale close", 0, bench->table_cmds.size() - table_mark);

  // the close waits for the reclaim answer, and events meanwhile are dropped
  bench->reclaim_delay = 3000;
  size_t chain_mark = bench->chain_cmds.size();
  table_mark = bench->table_cmds.size();
  size_t mark = cpl_mark();
  Desc d;
  d.op = OP_CLOSE;
  d.tag = 0x5a;
  d.conn = f.conn;
  d.gen = f.gen;
  bench->descs.push_back(d);
  bench->descs.push_back(install_desc(f, 0x5b));
  bench->run_until([&] { return bench->chain_cmds.size() > chain_mark; }, 20000);
  std::optional<Verdict> dropped = peer_ack(f, f.snd_una, 65535, 0, 200);
  if (dropped) expect_eq("verdict.deliver while closing", 0, dropped->deliver);
  std::optional<TxReq> held = store(f, f.mss, false);
  if (held) expect_eq("answer to a store while closing", TX_HOLD, held->kind);
  f.snd_end = f.snd_nxt;
  bench->run_until([&] { return bench->cpls.size() >= mark + 2; }, 20000);
  bench->reclaim_delay = 4;
  if (bench->chain_cmds.size() <= chain_mark || bench->cpls.size() < mark + 2) {
    fail("close and reinstall did not complete");
    finish(r);
    return;
  }
  const ChainCmd& reclaim = bench->chain_cmds[chain_mark];
  expect_eq("chain_cmd.op", CHAIN_RECLAIM, reclaim.op);
  expect_eq("chain_cmd.conn", f.conn, reclaim.conn);
  expect_eq("chain_cmd channel", f.channel(), reclaim.channel);
  expect(bench->table_cmds.size() > table_mark && bench->table_cmds[table_mark].op == TABLE_REMOVE &&
             bench->table_cmds[table_mark].cycle < reclaim.cycle,
         "TABLE_REMOVE before CHAIN_RECLAIM", 1, 0);
  const Cpl& closed = bench->cpls[mark];
  expect_eq("cpl.op", CPL_CLOSE, closed.op);
  expect_eq("cpl.status", ST_OK, closed.status);
  expect_eq("cpl.tag", 0x5a, closed.tag);
  expect_eq("cpl.gen", first_gen, closed.gen);
  expect_eq("cpl.data0 (snd_nxt)", f.snd_nxt, closed.data0);
  expect_eq("cpl.data1 (rcv_nxt)", f.rcv_nxt, closed.data1);
  expect(closed.cycle > reclaim.cycle + 3000, "CPL_CLOSE after the reclaim answer (cycle)", reclaim.cycle + 3000,
         closed.cycle);
  for (size_t i = table_mark; i < bench->table_cmds.size(); ++i)
    if (bench->table_cmds[i].op == TABLE_INSERT && bench->table_cmds[i].conn == f.conn)
      expect(bench->table_cmds[i].cycle > reclaim.cycle + 3000, "TABLE_INSERT of the slot after the reclaim (cycle)",
             reclaim.cycle + 3000, bench->table_cmds[i].cycle);

  // the queued install takes the slot with the next generation
  const Cpl& reinstalled = bench->cpls[mark + 1];
  expect_eq("reinstall cpl.op", CPL_INSTALL, reinstalled.op);
  expect_eq("reinstall cpl.status", ST_OK, reinstalled.status);
  expect_eq("reinstall cpl.gen", (first_gen + 1) & 0xff, reinstalled.gen);
  f.gen = reinstalled.gen;
  c = close_flow(f);
  if (c) expect_eq("second close cpl.status", ST_OK, c->status);
  install(f);
  expect_eq("third install gen", (first_gen + 2) & 0xff, f.gen);
  finish(r);
}

void test_rcv_limit_desc() {
  Result r;
  begin(r, "rcv_limit_descriptor");
  Flow f = make_flow(7, 2);
  install(f);
  std::optional<Cpl> c = rcv_limit_desc(f, f.rcv_limit + 1000, f.gen);
  if (c) {
    expect_eq("forward cpl.op", CPL_RCV_LIMIT, c->op);
    expect_eq("forward cpl.status", ST_OK, c->status);
  }
  c = rcv_limit_desc(f, f.rcv_limit + 999, f.gen);
  if (c) expect_eq("backward cpl.status", ST_BAD_ARG, c->status);
  c = rcv_limit_desc(f, f.rcv_limit + 2000, (f.gen + 7) & 0xff);
  if (c) expect_eq("stale cpl.status", ST_STALE_GEN, c->status);
  Flow out = f;
  out.conn = kConnections;
  c = rcv_limit_desc(out, f.rcv_limit + 2000, f.gen);
  if (c) expect_eq("conn out of range cpl.status", ST_BAD_ARG, c->status);
  Flow unused = make_flow(8, 2);
  c = rcv_limit_desc(unused, unused.rcv_limit + 2000, 1);
  if (c) expect_eq("free slot cpl.status", ST_STALE_GEN, c->status);
  finish(r);
}

void test_send_rules() {
  Result r;
  begin(r, "send_rules");
  Flow f = make_flow(9, 0, 1000);
  install(f);
  uint32_t s = f.snd_seq;

  // whole MSS at snd_nxt within the window
  std::optional<TxReq> a = store(f, 1000, false);
  expect_request("whole MSS", a, TX_NEW, s, 1000);
  if (a) {
    expect_eq("TX_NEW gen", f.gen, a->gen);
    expect_eq("TX_NEW ack (rcv_nxt)", f.rcv_nxt, a->ack);
    expect_eq("TX_NEW window", f.advertised(), a->window);
  }

  // a last frame waits while data is in flight, then leaves as TX_STORED
  a = store(f, 500, true);
  expect_request("last frame with data in flight", a, TX_HOLD, s + 1000, 500);
  size_t mark = bench->requests.size();
  peer_ack(f, s + 1000, 65535);
  f.new_ack(s + 1000);
  settle();
  std::vector<TxReq> sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT, TX_NEW});
  expect_eq("requests after the ACK", 1, sent.size());
  if (!sent.empty()) expect_request("held last frame", sent[0], TX_STORED, s + 1000, 500);
  f.snd_nxt = s + 1500;
  peer_ack(f, s + 1500, 65535);
  f.new_ack(s + 1500);

  // a short frame that is not the last never leaves alone
  a = store(f, 1000, false);
  expect_request("whole MSS again", a, TX_NEW, s + 1500, 1000);
  a = store(f, 300, false);
  expect_request("short frame", a, TX_HOLD, s + 2500, 300);
  mark = bench->requests.size();
  peer_ack(f, s + 2500, 65535);
  f.new_ack(s + 2500);
  settle(2000);
  expect_eq("requests for a short frame with more to come", 0,
            requests_of(f, mark, {TX_STORED, TX_RETRANSMIT, TX_NEW}).size());

  // a frame behind held bytes is held, and one whole MSS of the stored bytes leaves
  mark = bench->requests.size();
  a = store(f, 700, false);
  expect_request("frame behind held bytes", a, TX_HOLD, s + 2800, 700);
  settle();
  sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT, TX_NEW});
  expect_eq("requests for 1,000 stored bytes", 1, sent.size());
  if (!sent.empty()) expect_request("stored MSS", sent[0], TX_STORED, s + 2500, 1000);
  f.snd_nxt = s + 3500;
  peer_ack(f, s + 3500, 2500);
  f.new_ack(s + 3500);
  f.window_raw = 2500;

  // the third frame passes the window edge and leaves when the window opens
  a = store(f, 1000, false);
  expect_request("first frame in a 2,500-byte window", a, TX_NEW, s + 3500, 1000);
  a = store(f, 1000, false);
  expect_request("second frame in a 2,500-byte window", a, TX_NEW, s + 4500, 1000);
  a = store(f, 1000, false);
  expect_request("third frame in a 2,500-byte window", a, TX_HOLD, s + 5500, 1000);
  mark = bench->requests.size();
  settle();
  expect_eq("requests beyond the window", 0, requests_of(f, mark, {TX_STORED, TX_RETRANSMIT}).size());
  peer_ack(f, s + 4500, 2500);
  f.new_ack(s + 4500);
  settle();
  sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT, TX_NEW});
  expect_eq("requests when the window opens", 1, sent.size());
  if (!sent.empty()) expect_request("frame within the opened window", sent[0], TX_STORED, s + 5500, 1000);
  finish(r);
}

void test_notice_limit() {
  Result r;
  begin(r, "notice_limit_r1");
  Flow f = make_flow(10, 3, 1460, 4);
  f.snd_seq = 0xffffe000u - 100;  // near the wrap, inside a page
  install(f);
  size_t release_mark = bench->releases.size();
  uint32_t last_limit = f.limit();
  int acks = 0;
  for (int round = 0; round < 10; ++round) {
    host_fill(f, f.limit());
    settle(200);
    uint32_t chain = f.snd_end - f.head_base();
    expect(chain <= f.quota * kPageBytes, "stored bytes from the head page base", f.quota * kPageBytes, chain);

    // the peer acknowledges one segment in every round, two in the even ones
    uint32_t step = f.mss * (round % 2 ? 1 : 2);
    if (seq_lt(f.snd_nxt, f.snd_una + step)) step = f.snd_nxt - f.snd_una;
    if (step == 0) {
      fail("nothing in flight in round " + std::to_string(round));
      break;
    }
    size_t mark = bench->notices.size();
    peer_ack(f, f.snd_una + step, 65535);
    f.new_ack(f.snd_una + step);
    ++acks;
    expect_notice("round " + std::to_string(round), f, mark);
    std::vector<Notice> list = notices_of(f, mark);
    for (const Notice& n : list) {
      expect(seq_le(last_limit, n.limit), "send_limit never moves back", last_limit, n.limit);
      last_limit = n.limit;
    }

    // the same ACK again grants nothing new
    mark = bench->notices.size();
    peer_ack(f, f.snd_una, 65535);
    settle(300);
    for (const Notice& n : notices_of(f, mark))
      expect_eq("send_limit of a repeated ACK", f.limit(), n.limit);
  }

  // one release for every new ACK, on the flow's channel with its generation
  std::vector<Release> list;
  for (size_t i = release_mark; i < bench->releases.size(); ++i)
    if (bench->releases[i].conn == f.conn) list.push_back(bench->releases[i]);
  expect_eq("releases for new ACKs", acks, list.size());
  for (const Release& rel : list) {
    expect_eq("release channel", f.channel(), rel.channel);
    expect_eq("release_req.gen", f.gen, rel.gen);
  }
  if (!list.empty()) expect_eq("last release_req.ack", f.snd_una, list.back().ack);
  finish(r);
}

void test_notice_after_release() {
  Result r;
  begin(r, "notice_after_release");
  Flow f = make_flow(11, 1, 1460, 8);
  install(f);
  host_fill(f, f.limit());
  settle(200);
  uint32_t old_limit = f.limit();

  // the allocator does not take the release, so the limit must not move yet
  bench->release_ready[f.channel()] = false;
  size_t mark = bench->notices.size();
  size_t release_mark = bench->releases.size();
  peer_ack(f, f.snd_una + f.mss, 65535);
  f.new_ack(f.snd_una + f.mss);
  bench->run(500);
  for (const Notice& n : notices_of(f, mark))
    expect(seq_le(n.limit, old_limit), "send_limit before the release is taken", old_limit, n.limit);
  bench->release_ready[f.channel()] = true;
  bench->run_until([&] { return bench->releases.size() > release_mark; }, 100);
  uint64_t taken = bench->releases.size() > release_mark ? bench->releases[release_mark].cycle : 0;
  expect(taken != 0, "release taken once ready", 1, 0);
  expect_notice("after the release", f, mark, 600);
  for (const Notice& n : notices_of(f, mark))
    if (seq_lt(old_limit, n.limit))
      expect(n.cycle > taken, "cycle of the first raised notice after the release at " + std::to_string(taken),
             taken + 1, n.cycle);
  finish(r);
}

// New ACKs on all four ports in the same cycle give notices a few cycles apart
void test_notices_back_to_back() {
  Result r;
  begin(r, "notices_back_to_back");
  Flow flows[kPorts];
  for (int p = 0; p < kPorts; ++p) {
    flows[p] = make_flow(60 + p, p, 1000 + 100 * p, 8 + p);
    install(flows[p]);
    host_fill(flows[p], flows[p].limit());
  }
  settle(300);
  size_t mark = bench->notices.size();
  for (int p = 0; p < kPorts; ++p) {
    Flow& f = flows[p];
    SegEvent e;
    e.seq = f.rcv_nxt;
    e.ack = f.snd_una + f.mss;
    e.window = 40000 + 1000 * p;
    segment(f, e);
    f.window_raw = e.window;
    f.new_ack(e.ack);
  }
  settle(600);

  // every notice in the order taken, then one at least for each connection
  for (size_t i = mark; i < bench->notices.size(); ++i) {
    const Notice& n = bench->notices[i];
    std::string at = " of the notice taken at cycle " + std::to_string(n.cycle);
    const Flow* owner = nullptr;
    for (const Flow& f : flows)
      if (f.conn == n.conn) owner = &f;
    if (!owner) {
      fail("notice for conn " + std::to_string(n.conn) + " at cycle " + std::to_string(n.cycle));
      continue;
    }
    expect_eq("notice.gen" + at, owner->gen, n.gen);
    expect_eq("notice.snd_una" + at, owner->snd_una, n.snd_una);
    expect_eq("notice.send_limit" + at, owner->limit(), n.limit);
  }
  for (const Flow& f : flows) {
    size_t count = notices_of(f, mark).size();
    expect(count > 0, "notices for conn " + std::to_string(f.conn), 1, count);
  }
  finish(r);
}

void test_congestion() {
  Result r;
  begin(r, "congestion_control");
  Flow f = make_flow(12, 2, 1000, 256);
  f.snd_wscale = 2;
  install(f);

  // slow start, one MSS an ACK
  for (int i = 0; i < 6; ++i) {
    host_fill(f, f.limit());
    settle(100);
    size_t mark = bench->notices.size();
    peer_ack(f, f.snd_una + f.mss, 65535);
    f.new_ack(f.snd_una + f.mss);
    expect_notice("slow start ACK " + std::to_string(i), f, mark);
  }
  host_fill(f, f.limit());
  settle(100);

  // three duplicate ACKs give one retransmission from snd_una
  uint32_t fast_before = reg_read(0x24), retransmits_before = reg_read(0x20);
  size_t mark = bench->requests.size();
  for (int i = 0; i < 3; ++i) peer_ack(f, f.snd_una, 65535);
  settle(300);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_RETRANSMIT, TX_STORED, TX_NEW});
  expect_eq("requests after three duplicate ACKs", 1, sent.size());
  if (!sent.empty()) expect_request("fast retransmit", sent[0], TX_RETRANSMIT, f.snd_una, f.mss);
  f.fast_retransmit();
  expect_eq("FAST_RETRANSMITS", fast_before + 1, reg_read(0x24));
  expect_eq("RETRANSMITS", retransmits_before + 1, reg_read(0x20));

  // a further duplicate ACK inflates cwnd and sends a notice
  size_t notice_mark = bench->notices.size();
  peer_ack(f, f.snd_una, 65535);
  f.cwnd += f.mss;
  expect_notice("fourth duplicate ACK", f, notice_mark);

  // the next new ACK ends the recovery, then congestion avoidance
  notice_mark = bench->notices.size();
  peer_ack(f, f.snd_una + f.mss, 65535);
  f.new_ack(f.snd_una + f.mss);
  expect_notice("ACK ending the recovery", f, notice_mark);
  uint64_t start_cwnd = f.cwnd;
  for (int i = 0; i < 24; ++i) {
    host_fill(f, f.limit());
    settle(100);
    notice_mark = bench->notices.size();
    uint32_t step = std::min<uint32_t>(f.mss, f.snd_nxt - f.snd_una);
    if (step == 0) break;
    peer_ack(f, f.snd_una + step, 65535);
    f.new_ack(f.snd_una + step);
    expect_notice("congestion avoidance ACK " + std::to_string(i), f, notice_mark);
  }
  expect(f.cwnd > start_cwnd, "cwnd grew in congestion avoidance (model)", start_cwnd, f.cwnd);
  finish(r);
}

void test_rto_retry_limit() {
  Result r;
  begin(r, "rto_backoff_retry_limit");
  Flow f = make_flow(13, 0);
  install(f);
  size_t cpl_from = cpl_mark(), table_from = bench->table_cmds.size(), chain_from = bench->chain_cmds.size();
  std::optional<TxReq> a = store(f, f.mss, false);
  expect_request("first transmission", a, TX_NEW, f.snd_seq, f.mss);
  bench->run(kSweepCycles);

  // expiries at 1, 2, 4, ... s apart up to 60 s, the eighth closes. Each interval is
  // taken between the milliseconds at which the sweeps saw the expiries, so it may be
  // one off either way.
  uint32_t rto_before = reg_read(0x28), retransmits_before = reg_read(0x20);
  int64_t period = 1000;
  uint32_t previous = bench->now();
  for (int expiry = 1; expiry <= 8; ++expiry) {
    size_t mark = bench->requests.size();
    size_t close_mark = cpl_mark();
    auto seen = [&] {
      return !requests_of(f, mark, {TX_RETRANSMIT}).empty() || !cpls_of(f.conn, close_mark).empty();
    };
    int64_t at = wait_ms(seen, uint32_t(period - 3), uint32_t(period + 10));
    if (at < 0) {
      expect_ms("expiry " + std::to_string(expiry) + " after", period, at, 1);
      break;
    }
    int64_t interval = int64_t((bench->now() - previous) & 0x1ffff);
    previous = bench->now();
    expect_ms("expiry " + std::to_string(expiry) + " after", period - 1, interval, 2);
    settle(100);
    if (expiry < 8) {
      std::vector<TxReq> sent = requests_of(f, mark, {TX_RETRANSMIT});
      if (sent.empty()) {
        fail("expiry " + std::to_string(expiry) + " closed the connection instead of retransmitting");
        break;
      }
      expect_request("retransmission " + std::to_string(expiry), sent[0], TX_RETRANSMIT, f.snd_una, f.mss);
    }
    period = std::min<int64_t>(period * 2, 60000);
  }
  expect_card_close("retry limit", f, cpl_from, table_from, chain_from, ST_RETRY_LIMIT);
  expect_eq("RETRANSMITS", retransmits_before + 7, reg_read(0x20));
  uint32_t expiries = reg_read(0x28) - rto_before;
  expect(expiries == 7 || expiries == 8, "RTO_EXPIRIES after seven retransmissions and the close", 7, expiries);
  finish(r);
}

void test_rto_sample() {
  Result r;
  begin(r, "rto_from_samples");

  // a 300 ms sample gives SRTT 300 and RTTVAR 150, so RTO = 300 + 4 x 150
  Flow f = make_flow(14, 3);
  install(f);
  store(f, f.mss, false);
  settle(100);
  bench->jump_ms(300);
  peer_ack(f, f.snd_una + f.mss, 65535);
  f.new_ack(f.snd_una + f.mss);
  bench->run(3 * kSweepCycles);
  // the timer starts at the next event of the record, at the latest one sweep later
  size_t mark = bench->requests.size();
  store(f, f.mss, false);
  bench->run(kSweepCycles);
  auto retransmitted = [&] { return !requests_of(f, mark, {TX_RETRANSMIT}).empty(); };
  int64_t at = wait_ms(retransmitted, 890, 1000);
  expect_ms("RTO after a 300 ms sample", 900, at, 6);

  // a sample below 1 ms gives the 200 ms minimum
  Flow g = make_flow(15, 1);
  install(g);
  store(g, g.mss, false);
  settle(100);
  peer_ack(g, g.snd_una + g.mss, 65535);
  g.new_ack(g.snd_una + g.mss);
  bench->run(3 * kSweepCycles);
  mark = bench->requests.size();
  store(g, g.mss, false);
  bench->run(kSweepCycles);
  auto retransmitted_g = [&] { return !requests_of(g, mark, {TX_RETRANSMIT}).empty(); };
  at = wait_ms(retransmitted_g, 190, 1100);
  expect_ms("RTO after a short sample", 200, at, 2);

  // a new ACK restarts the timer for the data still in flight
  Flow h = make_flow(21, 2);
  install(h);
  store(h, h.mss, false);
  settle(100);
  peer_ack(h, h.snd_una + h.mss, 65535);
  h.new_ack(h.snd_una + h.mss);
  bench->run(3 * kSweepCycles);
  store(h, h.mss, false);
  store(h, h.mss, false);
  settle(100);
  bench->jump_ms(150);
  mark = bench->requests.size();
  peer_ack(h, h.snd_una + h.mss, 65535);
  h.new_ack(h.snd_una + h.mss);
  auto retransmitted_h = [&] { return !requests_of(h, mark, {TX_RETRANSMIT}).empty(); };
  at = wait_ms(retransmitted_h, 190, 400);
  expect_ms("RTO restarted by a new ACK 150 ms after the send", 200, at, 2);
  retire(f);
  retire(g);
  retire(h);
  finish(r);
}

// RFC 6298 in the record's units, SRTT in eighths and RTTVAR in quarters of a millisecond.
// Fractions of a millisecond are dropped by the shifts, and both fields saturate.
struct RttModel {
  bool valid = false;
  uint32_t srtt8 = 0, rttvar4 = 0;

  void sample(uint32_t ms) {
    if (!valid) {
      srtt8 = ms << 3;
      rttvar4 = ms << 1;
      valid = true;
      return;
    }
    uint32_t srtt = srtt8 >> 3;
    uint32_t error = srtt > ms ? srtt - ms : ms - srtt;
    rttvar4 = std::min<uint32_t>(rttvar4 - (rttvar4 >> 2) + error, 4095);
    srtt8 = std::min<uint32_t>(srtt8 - (srtt8 >> 3) + ms, 16383);
  }

  uint32_t srtt() const { return srtt8 >> 3; }
  uint32_t rto() const {
    return valid ? std::max<uint32_t>(srtt() + std::max<uint32_t>(rttvar4, 1), 200) : 1000;
  }
};

// Moves the clock forward to the given phase of a modulus with nothing in flight. Steps stay
// far below the half range of the 17-bit deadline compares.
void move_clock_to(uint32_t phase, uint32_t modulus) {
  uint32_t distance = (phase - bench->now()) & (modulus - 1);
  while (distance > 0) {
    uint32_t step = std::min<uint32_t>(distance, 30000);
    bench->set_now(bench->now() + step);
    bench->run(kSweepCycles);
    distance -= step;
  }
}

// The unit's divider keeps running under the jumps, so a tick inside a timed segment or a
// measurement would add a millisecond. Each of them is started early enough in the
// 90,000-cycle period to end before the next tick.
uint64_t tick_cycle = 0;

void find_tick() {
  uint32_t start = bench->now();
  if (!bench->run_until([&] { return bench->now() != start; }, 100000)) fail("no millisecond tick in 100,000 cycles");
  tick_cycle = bench->cycle;
}

void before_tick(uint64_t cycles) {
  uint64_t left = 90000 - (bench->cycle - tick_cycle) % 90000;
  if (left < cycles) bench->run(left + 10);
}

// Times one segment from the given millisecond to its ACK
void timed_segment(Flow& f, uint32_t phase, uint32_t modulus, uint32_t sample_ms, const std::string& what) {
  before_tick(6 * kSweepCycles + 2000);
  move_clock_to(phase, modulus);
  uint32_t send = bench->now();
  expect_eq(what + " ms at the send", phase, send & (modulus - 1));
  std::optional<TxReq> a = store(f, f.mss, false);
  expect_request(what + " timed segment", a, TX_NEW, f.snd_nxt - f.mss, f.mss);
  settle(100);
  bench->set_now(send + sample_ms);
  peer_ack(f, f.snd_una + f.mss, 65535);
  expect_eq(what + " ms at the ACK", (send + sample_ms) & 0x1ffff, bench->now());
  f.new_ack(f.snd_una + f.mss);
  bench->run(2 * kSweepCycles);
}

// Sends one segment, waits for its RTO expiry and acknowledges the retransmission.
// Returns the milliseconds from the send to the expiry, or -1.
int64_t measure_rto(Flow& f, uint32_t expected, const std::string& what) {
  before_tick(6 * kSweepCycles + 2000);
  size_t mark = bench->requests.size();
  std::optional<TxReq> a = store(f, f.mss, false);
  expect_request(what + " probe segment", a, TX_NEW, f.snd_nxt - f.mss, f.mss);
  bench->run(kSweepCycles);
  auto retransmitted = [&] { return !requests_of(f, mark, {TX_RETRANSMIT}).empty(); };
  int64_t at = wait_ms(retransmitted, expected - 3, expected + 10);
  settle(100);
  if (at >= 0) {
    peer_ack(f, f.snd_una + f.mss, 65535);
    f.new_ack(f.snd_una + f.mss);
    bench->run(2 * kSweepCycles);
  }
  return at;
}

void test_rtt_wrap() {
  Result r;
  begin(r, "rtt_sample_across_wrap");
  find_tick();

  struct Case {
    uint32_t sample;
    std::vector<uint32_t> before;  // samples that set SRTT first
    uint32_t wrap_modulus;         // 2^17 for the wrap of the whole clock
  };
  std::vector<uint32_t> long_history = {900};
  long_history.insert(long_history.end(), 25, 2047);
  const Case cases[] = {
      {1, {0}, 4096},    {1, {100}, 4096},   {50, {10}, 4096},           {50, {300}, 4096},
      {300, {150}, 4096}, {300, {600}, 1u << 17}, {2000, {900}, 4096}, {2000, long_history, 4096},
  };

  // Each case runs once with the sample across a multiple of 4,096 ms and once within
  // one 4,096 ms period. Every other sample is taken at 100 ms into a period.
  uint32_t index = 70;
  for (const Case& c : cases) {
    RttModel model;
    for (uint32_t s : c.before) model.sample(s);
    std::string label = std::to_string(c.sample) + " ms sample with SRTT " + std::to_string(model.srtt());
    if (model.rto() <= c.sample) {
      fail(label + ": the RTO of " + std::to_string(model.rto()) + " ms expires before the ACK");
      continue;
    }
    model.sample(c.sample);
    uint32_t rto_after = model.rto();
    uint32_t follow = std::min<uint32_t>(rto_after - 20, 2000);
    RttModel followed = model;
    followed.sample(follow);

    int64_t seen[2][2] = {};
    for (int wrapped = 0; wrapped < 2; ++wrapped) {
      std::string what = label + (wrapped ? " across the wrap" : " within a period");
      Flow f = make_flow(index, index % 4);
      ++index;
      if (!install(f)) break;

      // history away from the wrap
      RttModel history;
      for (uint32_t s : c.before) {
        if (history.rto() <= s) fail(what + ": history sample " + std::to_string(s) + " beyond the RTO");
        timed_segment(f, 100, 4096, s, what);
        history.sample(s);
      }

      // the sample under test, centred on the wrap or early in a period
      if (wrapped)
        timed_segment(f, c.wrap_modulus - (c.sample + 1) / 2, c.wrap_modulus, c.sample, what);
      else
        timed_segment(f, 100, 4096, c.sample, what);
      seen[wrapped][0] = measure_rto(f, rto_after, what);
      expect_ms(what + ", RTO after it", rto_after, seen[wrapped][0], 0);

      // a later sample weighs SRTT and RTTVAR differently
      timed_segment(f, 100, 4096, follow, what);
      seen[wrapped][1] = measure_rto(f, followed.rto(), what);
      expect_ms(what + ", RTO after a further " + std::to_string(follow) + " ms sample", followed.rto(),
                seen[wrapped][1], 0);
      retire(f);
    }
    expect_eq(label + ", RTO across the wrap against within a period (ms)", uint64_t(seen[0][0]),
              uint64_t(seen[1][0]));
    expect_eq(label + ", RTO after the further sample, across the wrap against within a period (ms)",
              uint64_t(seen[0][1]), uint64_t(seen[1][1]));
  }
  finish(r);
}

void test_receive() {
  Result r;
  begin(r, "receive_path");
  Flow f = make_flow(16, 1, 1000);
  f.rcv_nxt = 0xfffffe00u;  // the receive sequence wraps in this test
  f.rcv_limit = f.rcv_nxt + 20000;
  install(f);
  uint32_t base = f.rcv_nxt;

  // a short segment in order is delivered and its ACK delayed
  size_t mark = bench->requests.size();
  std::optional<Verdict> v = peer_ack(f, f.snd_una, 65535, 0, 500);
  if (v) {
    expect_eq("in order verdict.deliver", 1, v->deliver);
    expect_eq("in order verdict.skip", 0, v->skip);
    expect_eq("in order verdict.len", 500, v->len);
    expect_eq("in order verdict.fin", 0, v->fin);
  }
  f.rcv_nxt = base + 500;
  settle(500);
  expect_eq("immediate ACKs for one short segment", 0, requests_of(f, mark, {TX_ACK}).size());

  // out of order, dropped with a duplicate ACK at once
  mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, 1000, 500);
  if (v) expect_eq("out of order verdict.deliver", 0, v->deliver);
  settle(200);
  std::vector<TxReq> acks = requests_of(f, mark, {TX_ACK});
  expect_eq("ACKs for an out of order segment", 1, acks.size());
  if (!acks.empty()) {
    expect_eq("duplicate ACK tx_req.ack", base + 500, acks[0].ack);
    expect_eq("duplicate ACK tx_req.seq", f.snd_nxt, acks[0].seq);
    expect_eq("duplicate ACK tx_req.window", f.advertised(), acks[0].window);
    expect_eq("duplicate ACK tx_req.gen", f.gen, acks[0].gen);
    expect_eq("duplicate ACK tx_req.len", 0, acks[0].len);
  }

  // overlap, the bytes already received are skipped
  v = peer_ack(f, f.snd_una, 65535, uint32_t(-200), 500);
  if (v) {
    expect_eq("overlap verdict.deliver", 1, v->deliver);
    expect_eq("overlap verdict.skip", 200, v->skip);
    expect_eq("overlap verdict.len", 300, v->len);
  }
  f.rcv_nxt = base + 800;

  // wholly below rcv_nxt, dropped with an ACK
  mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, uint32_t(-800), 300);
  if (v) expect_eq("old segment verdict.deliver", 0, v->deliver);
  settle(200);
  acks = requests_of(f, mark, {TX_ACK});
  expect_eq("ACKs for an old segment", 1, acks.size());
  if (!acks.empty()) expect_eq("old segment ACK tx_req.ack", base + 800, acks[0].ack);

  // FIN after the payload
  mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, 0, 200, ACK | FIN);
  if (v) {
    expect_eq("FIN verdict.deliver", 1, v->deliver);
    expect_eq("FIN verdict.len", 200, v->len);
    expect_eq("FIN verdict.fin", 1, v->fin);
  }
  f.rcv_nxt = base + 1001;
  settle(200);
  acks = requests_of(f, mark, {TX_ACK});
  expect_eq("ACKs for a FIN", 1, acks.size());
  if (!acks.empty()) expect_eq("FIN ACK tx_req.ack", base + 1001, acks[0].ack);

  // SYN is answered with an ACK, an ACK beyond snd_nxt too and its segment is dropped
  mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, 0, 0, ACK | SYN);
  settle(200);
  expect_eq("ACKs for a SYN", 1, requests_of(f, mark, {TX_ACK}).size());
  mark = bench->requests.size();
  size_t release_mark = bench->releases.size();
  v = peer_ack(f, f.snd_nxt + 5000, 65535, 0, 100);
  if (v) expect_eq("ACK beyond snd_nxt verdict.deliver", 0, v->deliver);
  settle(200);
  expect_eq("ACKs for an ACK beyond snd_nxt", 1, requests_of(f, mark, {TX_ACK}).size());
  expect_eq("releases for an ACK beyond snd_nxt", 0, bench->releases.size() - release_mark);
  finish(r);
}

void test_receive_limit() {
  Result r;
  begin(r, "receive_limit_s3");
  Flow f = make_flow(17, 2, 1000);
  f.rcv_limit = f.rcv_nxt + 1500;
  install(f);
  uint32_t base = f.rcv_nxt;
  std::optional<Verdict> v = peer_ack(f, f.snd_una, 65535, 0, 1000);
  if (v) expect_eq("first verdict.len", 1000, v->len);
  f.rcv_nxt = base + 1000;

  // cut at the limit with an immediate ACK that closes the window
  size_t mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, 0, 1000);
  if (v) {
    expect_eq("cut verdict.deliver", 1, v->deliver);
    expect_eq("cut verdict.len", 500, v->len);
  }
  f.rcv_nxt = base + 1500;
  settle(200);
  std::vector<TxReq> acks = requests_of(f, mark, {TX_ACK});
  expect_eq("ACKs for a segment past the limit", 1, acks.size());
  if (!acks.empty()) {
    expect_eq("cut ACK tx_req.ack", base + 1500, acks[0].ack);
    expect_eq("cut ACK tx_req.window", 0, acks[0].window);
  }

  // a segment at the limit is dropped
  mark = bench->requests.size();
  v = peer_ack(f, f.snd_una, 65535, 0, 100);
  if (v) expect_eq("at the limit verdict.deliver", 0, v->deliver);
  settle(200);
  expect_eq("ACKs for a segment at the limit", 1, requests_of(f, mark, {TX_ACK}).size());

  // a raise below one MSS sends nothing, one that opens an MSS sends a window update
  mark = bench->requests.size();
  rcv_limit_desc(f, base + 1900, f.gen);
  f.rcv_limit = base + 1900;
  settle(300);
  expect_eq("window updates for 400 bytes of room", 0, requests_of(f, mark, {TX_ACK}).size());
  rcv_limit_desc(f, base + 4500, f.gen);
  f.rcv_limit = base + 4500;
  settle(300);
  acks = requests_of(f, mark, {TX_ACK});
  expect_eq("window updates for 3,000 bytes of room", 1, acks.size());
  if (!acks.empty()) {
    expect_eq("window update tx_req.window", 3000, acks[0].window);
    expect_eq("window update tx_req.ack", base + 1500, acks[0].ack);
  }

  // scaled and saturated advertised windows
  Flow g = make_flow(18, 0, 1000);
  g.rcv_wscale = 3;
  g.rcv_limit = g.rcv_nxt + 100003;
  install(g);
  mark = bench->requests.size();
  peer_ack(g, g.snd_una, 65535, 0, 0, ACK | SYN);
  settle(200);
  acks = requests_of(g, mark, {TX_ACK});
  if (!acks.empty()) expect_eq("scaled tx_req.window", 100003 >> 3, acks[0].window);
  Flow h = make_flow(19, 3, 1000);
  h.rcv_limit = h.rcv_nxt + (1u << 30);
  install(h);
  mark = bench->requests.size();
  peer_ack(h, h.snd_una, 65535, 0, 0, ACK | SYN);
  settle(200);
  acks = requests_of(h, mark, {TX_ACK});
  if (!acks.empty()) expect_eq("saturated tx_req.window", 65535, acks[0].window);
  else fail("no ACK for a SYN");
  finish(r);
}

void test_delayed_ack() {
  Result r;
  begin(r, "delayed_ack_40ms");
  Flow f = make_flow(20, 0, 1000);
  install(f);

  // the second full segment is acknowledged at once
  size_t mark = bench->requests.size();
  peer_ack(f, f.snd_una, 65535, 0, 1000);
  f.rcv_nxt += 1000;
  settle(200);
  expect_eq("ACKs after one full segment", 0, requests_of(f, mark, {TX_ACK}).size());
  peer_ack(f, f.snd_una, 65535, 0, 1000);
  f.rcv_nxt += 1000;
  settle(200);
  std::vector<TxReq> acks = requests_of(f, mark, {TX_ACK});
  expect_eq("ACKs after two full segments", 1, acks.size());
  if (!acks.empty()) expect_eq("tx_req.ack", f.rcv_nxt, acks[0].ack);

  // the ACK of one short segment leaves 40 ms later on the real millisecond clock
  mark = bench->requests.size();
  peer_ack(f, f.snd_una, 65535, 0, 10);
  f.rcv_nxt += 10;
  uint64_t start = bench->cycle;
  bench->run_until([&] { return !requests_of(f, mark, {TX_ACK}).empty(); }, 42 * 90000);
  acks = requests_of(f, mark, {TX_ACK});
  if (acks.empty()) {
    fail("no delayed ACK within 42 ms");
  } else {
    uint64_t elapsed = acks[0].cycle - start;
    expect(elapsed >= 39 * 90000 && elapsed <= 40 * 90000 + 2 * kSweepCycles, "delayed ACK delay in cycles",
           40 * 90000, elapsed);
    expect_eq("delayed tx_req.ack", f.rcv_nxt, acks[0].ack);
  }
  finish(r);
}

// Fills the window, then the peer's last ACK shrinks the window while the host still
// sends what the previous limit allowed
void shrink_with_stored_bytes(Flow& f, uint32_t window) {
  host_fill(f, f.limit());
  settle(200);
  peer_ack(f, f.snd_una + f.mss, 65535);
  f.new_ack(f.snd_una + f.mss);
  uint32_t allowed = f.limit();
  peer_ack(f, f.snd_nxt, window);
  f.new_ack(f.snd_nxt);
  f.window_raw = window;
  std::vector<TxReq> answers;
  host_fill(f, allowed, &answers);
  for (const TxReq& a : answers) expect_eq("answer to a frame past the shrunk window", TX_HOLD, a.kind);

  // the persist timer starts at the next event of the record, at the latest one sweep later
  bench->run(kSweepCycles);
}

void test_persist_probe() {
  Result r;
  begin(r, "persist_760_window_nothing_stored_s1");
  Flow f = make_flow(22, 2);
  install(f);
  host_fill(f, f.limit());
  settle(200);
  size_t notice_mark = bench->notices.size();
  peer_ack(f, f.snd_nxt, 760);
  f.new_ack(f.snd_nxt);
  f.window_raw = 760;
  expect_notice("ACK with a 760-byte window", f, notice_mark);

  // the window update is lost and nothing is stored, so only the persist timer moves
  size_t mark = bench->requests.size();
  notice_mark = bench->notices.size();
  bench->run(kSweepCycles);
  auto probed = [&] { return !requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT}).empty(); };
  int64_t at = wait_ms(probed, 150, 1200, 10);
  expect(at >= 190 && at <= 1020, "persist expiry within one RTO (ms)", 1000, uint64_t(at));
  settle(300);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT});
  if (sent.empty()) {
    fail("no persist probe");
    finish(r);
    return;
  }
  expect_eq("probe tx_req.kind", TX_ACK, sent[0].kind);
  expect_eq("probe tx_req.seq", f.snd_una - 1, sent[0].seq);
  std::vector<Notice> lifted = notices_of(f, notice_mark);
  if (lifted.empty()) {
    fail("no notice with the lifted limit");
  } else {
    expect_eq("lifted notice.send_limit", seq_min(f.snd_nxt + f.mss, f.quota_end()), lifted.back().limit);
  }

  // the host hands over one segment, which leaves cut to the window
  mark = bench->requests.size();
  std::optional<TxReq> a = store(f, f.mss, false);
  expect_request("segment under the lifted limit", a, TX_HOLD, f.snd_nxt, f.mss);
  settle(300);
  sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT, TX_NEW});
  expect_eq("requests for the lifted segment", 1, sent.size());
  if (!sent.empty()) expect_request("segment cut to the window", sent[0], TX_STORED, f.snd_una, 760);
  f.snd_nxt = f.snd_una + 760;

  // the peer opens the window and the flow goes on
  mark = bench->requests.size();
  peer_ack(f, f.snd_nxt, 65535);
  f.new_ack(f.snd_nxt);
  f.window_raw = 65535;
  host_fill(f, f.limit());
  settle(400);
  sent = requests_of(f, mark, {TX_STORED, TX_NEW});
  expect(!sent.empty(), "requests after the window opens", 1, sent.size());
  if (!sent.empty()) expect_request("first segment after the window opens", sent[0], TX_STORED, f.snd_una, f.mss);
  retire(f);
  finish(r);
}

void test_persist_stored() {
  Result r;
  begin(r, "persist_760_window_bytes_stored_s1");
  Flow f = make_flow(23, 3);
  install(f);
  shrink_with_stored_bytes(f, 760);
  size_t mark = bench->requests.size();
  auto sent_any = [&] { return !requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT}).empty(); };
  int64_t at = wait_ms(sent_any, 150, 1200, 10);
  expect(at >= 190 && at <= 1020, "persist expiry within one RTO (ms)", 1000, uint64_t(at));
  settle(300);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT});
  if (!sent.empty()) expect_request("stored bytes cut to the window", sent[0], TX_STORED, f.snd_una, 760);
  else fail("nothing sent at the persist expiry");
  f.snd_nxt = f.snd_una + 760;

  mark = bench->requests.size();
  peer_ack(f, f.snd_nxt, 65535);
  f.new_ack(f.snd_nxt);
  settle(400);
  sent = requests_of(f, mark, {TX_STORED, TX_NEW});
  expect(!sent.empty(), "requests after the window opens", 1, sent.size());
  if (!sent.empty()) expect_request("first stored segment after the window opens", sent[0], TX_STORED, f.snd_una, f.mss);
  retire(f);
  finish(r);
}

void test_zero_window_probe() {
  Result r;
  begin(r, "persist_zero_window_probe");
  Flow f = make_flow(24, 0);
  install(f);
  shrink_with_stored_bytes(f, 0);
  size_t mark = bench->requests.size();
  auto sent_any = [&] { return !requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT}).empty(); };
  int64_t first = wait_ms(sent_any, 150, 1200, 10);
  expect(first >= 190 && first <= 1020, "first probe within one RTO (ms)", 1000, uint64_t(first));
  settle(300);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT});
  if (!sent.empty()) {
    expect_eq("probe tx_req.seq", f.snd_una, sent[0].seq);
    expect_eq("probe tx_req.len", 1, sent[0].len);
  } else {
    fail("no zero window probe");
  }

  // repeated with backoff, never counted as a retry
  uint32_t probes_before = reg_read(0x2c), rto_before = reg_read(0x28);
  mark = bench->requests.size();
  int64_t second = wait_ms(sent_any, 150, 2 * 1000 + 50, 10);
  expect(second >= 2 * 190 && second <= 2 * 1010 + 10, "second probe after a doubled period (ms)", 2 * first,
         uint64_t(second));
  sent = requests_of(f, mark, {TX_ACK, TX_STORED, TX_RETRANSMIT});
  if (!sent.empty()) {
    expect_eq("second probe tx_req.seq", f.snd_una, sent[0].seq);
    expect_eq("second probe tx_req.len", 1, sent[0].len);
  }
  expect_eq("PERSIST_PROBES", probes_before + 1, reg_read(0x2c));
  expect_eq("RTO_EXPIRIES during probes", rto_before, reg_read(0x28));
  retire(f);
  finish(r);
}

void test_stale_generation() {
  Result r;
  begin(r, "stale_generation_s2");
  Flow f = make_flow(25, 0);
  install(f);
  uint32_t old_gen = f.gen;
  store(f, f.mss, false);
  settle();
  std::optional<Cpl> c = close_flow(f);
  if (c) expect_eq("close cpl.status", ST_OK, c->status);
  f.snd_seq += 0x100000;
  f.rcv_nxt += 0x100000;
  f.rcv_limit = f.rcv_nxt + 60000;
  install(f);

  // a store event of the old flow is answered with its own generation and not applied
  std::optional<TxReq> a = store(f, f.mss, false, ALLOC_OK, int(old_gen));
  if (a) {
    expect_eq("stale store answer kind", TX_HOLD, a->kind);
    expect_eq("stale store answer gen", old_gen, a->gen);
  }
  a = store(f, f.mss, false);
  expect_request("first frame of the new flow", a, TX_NEW, f.snd_seq, f.mss);
  if (a) expect_eq("new flow TX_NEW gen", f.gen, a->gen);
  settle();

  // a completion with retry from the old flow posts nothing
  size_t mark = bench->requests.size();
  TxDone d;
  d.kind = TX_RETRANSMIT;
  d.conn = f.conn;
  d.gen = old_gen;
  d.seq = f.snd_seq;
  d.len = f.mss;
  d.ok = 0;
  d.retry = 1;
  d.due = bench->cycle;
  bench->dones[f.port].push_back(d);
  settle(1000);
  expect_eq("requests after a stale tx_done with retry", 0, requests_of(f, mark, {TX_RETRANSMIT, TX_STORED}).size());

  // an ACK of the old flow is not applied either
  size_t release_mark = bench->releases.size(), notice_mark = bench->notices.size();
  SegEvent e;
  e.gen = old_gen;
  e.seq = f.rcv_nxt;
  e.ack = f.snd_seq + f.mss;
  e.len = 100;
  segment(f, e);
  settle(400);
  expect_eq("releases for a stale ACK", 0, bench->releases.size() - release_mark);
  expect_eq("notices for a stale ACK", 0, notices_of(f, notice_mark).size());
  for (size_t i = 0; i < bench->verdicts.size(); ++i)
    if (bench->verdicts[i].event.gen == old_gen && bench->verdicts[i].event.conn == f.conn &&
        bench->verdicts[i].event.seq == f.rcv_nxt)
      expect_eq("stale segment verdict.deliver", 0, bench->verdicts[i].deliver);

  // the new flow's own ACK works
  std::optional<Verdict> v = peer_ack(f, f.snd_seq + f.mss, 65535);
  if (v) expect_eq("new flow verdict.deliver", 0, v->deliver);
  settle(200);
  expect_eq("releases for the new flow's ACK", 1, bench->releases.size() - release_mark);
  finish(r);
}

void test_retry_repost() {
  Result r;
  begin(r, "retry_repost");
  Flow f = make_flow(26, 3, 1000);
  install(f);
  store(f, 1000, false);
  std::optional<TxReq> a = store(f, 300, true);
  expect_request("held last frame", a, TX_HOLD, f.snd_seq + 1000, 300);

  // the read of the stored frame fails and is posted again
  bench->retry_next_read[f.port] = 1;
  size_t mark = bench->requests.size();
  peer_ack(f, f.snd_seq + 1000, 65535);
  f.new_ack(f.snd_seq + 1000);
  settle(400);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT});
  expect_eq("requests for a failed read", 2, sent.size());
  if (sent.size() >= 2) {
    expect_request("stored frame", sent[0], TX_STORED, f.snd_seq + 1000, 300);
    expect_request("posted again", sent[1], TX_RETRANSMIT, f.snd_seq + 1000, 300);
  }
  f.snd_nxt = f.snd_seq + 1300;

  // a failed read of bytes partly acknowledged meanwhile is trimmed to snd_una
  peer_ack(f, f.snd_seq + 1100, 65535);
  f.new_ack(f.snd_seq + 1100);
  settle(200);
  mark = bench->requests.size();
  TxDone d;
  d.kind = TX_RETRANSMIT;
  d.conn = f.conn;
  d.gen = f.gen;
  d.seq = f.snd_seq + 1000;
  d.len = 300;
  d.ok = 0;
  d.retry = 1;
  d.due = bench->cycle;
  bench->dones[f.port].push_back(d);
  settle(400);
  sent = requests_of(f, mark, {TX_STORED, TX_RETRANSMIT});
  expect_eq("requests for a failed read below snd_una", 1, sent.size());
  if (!sent.empty()) expect_request("trimmed repost", sent[0], TX_RETRANSMIT, f.snd_seq + 1100, 200);
  finish(r);
}

void test_peer_reset() {
  Result r;
  begin(r, "peer_reset");
  Flow f = make_flow(64, 2);
  install(f);
  store(f, f.mss, false);
  settle();
  size_t cpl_from = cpl_mark(), table_from = bench->table_cmds.size(), chain_from = bench->chain_cmds.size();
  std::optional<Verdict> v = peer_ack(f, f.snd_una, 65535, 0, 100, ACK | RST);
  if (v) expect_eq("RST verdict.deliver", 0, v->deliver);
  expect_card_close("RST", f, cpl_from, table_from, chain_from, ST_PEER_RESET);
  finish(r);
}

void test_double_errors() {
  Result r;
  begin(r, "double_error_isolation");
  Flow x = make_flow(27, 0), y = make_flow(28, 3), z = make_flow(29, 1);
  install(x);
  install(y);
  install(z);
  store(x, x.mss, false);
  store(y, y.mss, false);
  peer_ack(x, x.snd_una, 65535, 0, 100);
  x.rcv_nxt += 100;
  settle();

  // a table error closes only its connection
  size_t cpl_from = cpl_mark(), table_from = bench->table_cmds.size(), chain_from = bench->chain_cmds.size();
  bench->table_errors.push_back(x.conn);
  expect_card_close("table error", x, cpl_from, table_from, chain_from, ST_DOUBLE_ERR);
  expect_eq("completions of other connections", 0, cpls_of(y.conn, cpl_from).size() + cpls_of(z.conn, cpl_from).size());
  std::optional<TxReq> a = store(z, z.mss, false);
  expect_request("neighbour on the same channel", a, TX_NEW, z.snd_seq, z.mss);

  // an allocator error does the same on the other channel
  cpl_from = cpl_mark();
  table_from = bench->table_cmds.size();
  chain_from = bench->chain_cmds.size();
  bench->alloc_errors[y.channel()].push_back(y.conn);
  expect_card_close("allocator error", y, cpl_from, table_from, chain_from, ST_DOUBLE_ERR);
  expect_eq("completions of other connections", 0, cpls_of(z.conn, cpl_from).size());
  a = store(z, z.mss, false);
  expect_request("neighbour after the allocator error", a, TX_NEW, z.snd_seq + z.mss, z.mss);

  // an error for a free slot closes nothing
  cpl_from = cpl_mark();
  bench->alloc_errors[0].push_back(conn_number(30));
  settle(3000);
  expect_eq("completions for an error on a free slot", 0, bench->cpls.size() - cpl_from);
  finish(r);
}

void test_store_errors() {
  Result r;
  begin(r, "store_refused");
  Flow f = make_flow(31, 2);
  install(f);
  std::optional<TxReq> a = store(f, f.mss, false, ALLOC_NO_SLOT);
  expect_request("store refused without a close", a, TX_HOLD, f.snd_seq, f.mss);
  settle();
  a = store(f, f.mss, false);
  expect_request("next frame at the same sequence", a, TX_NEW, f.snd_seq, f.mss);
  size_t cpl_from = cpl_mark(), table_from = bench->table_cmds.size(), chain_from = bench->chain_cmds.size();
  a = store(f, f.mss, false, ALLOC_QUOTA);
  expect_request("store over the quota", a, TX_HOLD, f.snd_end, f.mss);
  expect_card_close("quota refusal", f, cpl_from, table_from, chain_from, ST_HOST_ERROR);
  finish(r);
}

void test_refresh_lost() {
  Result r;
  begin(r, "refresh_lost_channel");
  Flow a = make_flow(32, 0), b = make_flow(33, 1), c = make_flow(34, 2), d = make_flow(35, 1);
  install(a);
  install(b);
  install(c);
  install(d);
  store(a, a.mss, false);
  store(b, b.mss, false);
  store(c, c.mss, false);
  settle();
  peer_ack(b, b.snd_nxt, 65535);
  b.new_ack(b.snd_nxt);
  settle();

  // channel 0 lost its contents, where a has stored bytes, b has them all
  // acknowledged and d has none
  size_t cpl_from = cpl_mark(), table_from = bench->table_cmds.size(), chain_from = bench->chain_cmds.size();
  bench->refresh_lost_pulse = 1;
  bench->run(3 * kSweepCycles);
  expect_card_close("refresh lost", a, cpl_from, table_from, chain_from, ST_MEM_LOST);
  settle(2000);
  expect_eq("completions for connections without stored bytes", 0,
            cpls_of(b.conn, cpl_from).size() + cpls_of(d.conn, cpl_from).size());
  expect_eq("completions for the other channel", 0, cpls_of(c.conn, cpl_from).size());
  std::optional<TxReq> answer = store(b, b.mss, false);
  expect_request("connection without stored bytes goes on", answer, TX_NEW, b.snd_una, b.mss);
  finish(r);
}

void test_back_to_back_acks() {
  Result r;
  begin(r, "back_to_back_ack_and_timer_r6");
  Flow f = make_flow(36, 1, 536, 512);
  f.snd_wscale = 4;
  install(f);
  for (int i = 0; i < 4; ++i) {
    host_fill(f, f.limit());
    settle(100);
    peer_ack(f, f.snd_una + 2 * f.mss, 65535);
    f.new_ack(f.snd_una + 2 * f.mss);
    settle(100);
  }
  host_fill(f, f.limit());
  settle(300);
  bench->run(3 * kSweepCycles);

  // every ACK queued at once, so they issue as fast as the pipeline allows while the sweep runs
  size_t notice_mark = bench->notices.size(), release_mark = bench->releases.size();
  int count = 0;
  while (seq_lt(f.snd_una + f.mss, f.snd_nxt) && count < 12) {
    SegEvent e;
    e.seq = f.rcv_nxt;
    e.ack = f.snd_una + f.mss;
    e.window = 65535;
    segment(f, e);
    f.new_ack(f.snd_una + f.mss);
    ++count;
  }
  settle(600);
  expect_notice("after back-to-back ACKs", f, notice_mark, 10);
  uint32_t releases = 0;
  for (size_t i = release_mark; i < bench->releases.size(); ++i)
    if (bench->releases[i].conn == f.conn) ++releases;
  expect_eq("releases for back-to-back ACKs", count, releases);

  // the RTO restarted by the last ACK still runs for the data in flight
  size_t mark = bench->requests.size();
  auto retransmitted = [&] { return !requests_of(f, mark, {TX_RETRANSMIT}).empty(); };
  int64_t at = wait_ms(retransmitted, 190, 400);
  expect_ms("RTO after back-to-back ACKs", 200, at, 2);
  std::vector<TxReq> sent = requests_of(f, mark, {TX_RETRANSMIT});
  if (!sent.empty()) expect_request("retransmission", sent[0], TX_RETRANSMIT, f.snd_una, f.mss);
  retire(f);
  finish(r);
}

void test_reset_mid_traffic() {
  Result r;
  begin(r, "reset_mid_traffic");
  Flow f = make_flow(37, 0), g = make_flow(38, 2);
  install(f);
  install(g);
  host_fill(f, f.limit());
  for (int i = 0; i < 6; ++i) {
    SegEvent e;
    e.seq = g.rcv_nxt + 100 * i;
    e.ack = g.snd_una;
    e.len = 100;
    segment(g, e);
  }
  StoreEvent s;
  s.conn = g.conn;
  s.gen = g.gen;
  s.seq = g.snd_end;
  s.len = g.mss;
  bench->stores[g.port].push_back(s);
  bench->descs.push_back(install_desc(make_flow(39, 3), 0x70));
  bench->run(9);
  bench->reset(3);

  // a register read, an install of a used slot and a segment in the first cycle after reset
  bench->reg_pending = true;
  bench->reg_write = false;
  bench->reg_addr = 0x4000;
  uint64_t issued = bench->cycle;
  size_t reg_mark = bench->reg_answers.size();
  size_t mark = cpl_mark();
  bench->descs.push_back(install_desc(f, 0x71));
  SegEvent e;
  e.seq = g.rcv_nxt;
  e.ack = g.snd_una;
  e.len = 100;
  size_t verdict_mark = bench->verdicts.size();
  segment(g, e);
  std::optional<Cpl> c = wait_cpl(mark, 3 * kConnections);
  if (bench->reg_answers.size() > reg_mark) {
    expect_eq("reg_rsp cycle", issued + 1, bench->reg_answers[reg_mark].first);
    expect_eq("reg_rsp ACTIVE after reset", 0, bench->reg_answers[reg_mark].second);
  } else {
    fail("no register answer after reset");
  }
  if (c) {
    expect_eq("install after reset cpl.status", ST_OK, c->status);
    expect_eq("install after reset cpl.gen (records cleared)", 1, c->gen);
    expect_eq("install after reset cpl.tag", 0x71, c->tag);
  }
  bench->run_until([&] { return bench->verdicts.size() > verdict_mark; }, 2000);
  if (bench->verdicts.size() > verdict_mark)
    expect_eq("verdict.deliver for a connection cleared by reset", 0, bench->verdicts[verdict_mark].deliver);
  else
    fail("no verdict for the segment after reset");
  finish(r);
}

void test_registers() {
  Result r;
  begin(r, "registers");
  uint32_t installs = reg_read(0x04), busy = reg_read(0x18), bad = reg_read(0x1c);
  uint32_t no_slot = reg_read(0x10), quota = reg_read(0x14), closes = reg_read(0x08), active = reg_read(0x00);
  uint32_t errors = reg_read(0x0c);
  Flow f = make_flow(40, 1), g = make_flow(41, 2);
  install(f);
  install(g);
  bench->descs.push_back(install_desc(f, 1));
  Desc d = install_desc(make_flow(42, 0), 2);
  d.mss = 2000;
  bench->descs.push_back(d);
  bench->table_refuse_next = true;
  bench->descs.push_back(install_desc(make_flow(43, 0), 3));
  bench->chain_refuse_next[0] = true;
  bench->descs.push_back(install_desc(make_flow(44, 0), 4));
  settle(2000);
  close_flow(g);
  size_t mark = cpl_mark();
  bench->table_errors.push_back(f.conn);
  bench->run_until([&] { return bench->cpls.size() >= mark + 2; }, 20000);
  settle(100);
  expect_eq("INSTALLS", installs + 2, reg_read(0x04));
  expect_eq("REFUSED_BUSY", busy + 1, reg_read(0x18));
  expect_eq("REFUSED_BAD_ARG", bad + 1, reg_read(0x1c));
  expect_eq("REFUSED_NO_SLOT", no_slot + 1, reg_read(0x10));
  expect_eq("REFUSED_QUOTA", quota + 1, reg_read(0x14));
  expect_eq("CLOSES", closes + 2, reg_read(0x08));
  expect_eq("CONN_ERRORS", errors + 1, reg_read(0x0c));
  expect_eq("ACTIVE", active, reg_read(0x00));

  std::optional<uint64_t> answer = reg_access(0x4000, true);
  if (answer) expect_eq("reg_rsp.error for a write", 1, *answer & 1);
  answer = reg_access(0x4038);
  if (answer) expect_eq("reg_rsp.error for offset 0x38", 1, *answer & 1);
  answer = reg_access(0x4006);
  if (answer) expect_eq("reg_rsp.error for an unaligned offset", 1, *answer & 1);
  finish(r);
}

// Every segment event has had its verdict and every store event its answer
void test_answers_complete() {
  Result r;
  begin(r, "every_event_answered");
  settle(3000);
  for (int p = 0; p < kPorts; ++p) {
    expect_eq("segment events without a verdict on port " + std::to_string(p), 0, bench->awaiting_verdict[p].size());
    expect_eq("store events without an answer on port " + std::to_string(p), 0, bench->awaiting_answer[p].size());
    expect_eq("completions not taken on port " + std::to_string(p), 0, bench->dones[p].size());
  }
  finish(r);
}

// A closed loop on all four ports: the host sends only up to the limits of its notices,
// the allocator model refuses an append past the quota counted from the releases it has
// taken, and a slow peer drops segments and coalesces, delays, reorders and repeats its
// ACKs while every neighbour stalls at random.
void test_traffic() {
  Result r;
  begin(r, "traffic_with_stalls_r1");
  std::mt19937 random(traffic_seed);
  auto chance = [&](int percent) { return int(random() % 100) < percent; };

  struct Lane {
    Flow flow;
    uint32_t total = 0, host_limit = 0, alloc_head = 0, peer_next = 0, peer_acked = 0;
    uint64_t peer_last_ack = 0;
    bool last_sent = false;
    int quota_refusals = 0;
  };
  struct PendingAck {
    uint64_t due;
    int lane;
    uint32_t ack;
  };
  struct Arrival {
    uint64_t due;
    int lane;
    uint32_t seq, len;
  };
  Lane lanes[kPorts];
  const uint32_t quota_pages = kVariant == 0 ? 5 : 16;
  for (int p = 0; p < kPorts; ++p) {
    Lane& lane = lanes[p];
    lane.flow = make_flow(50 + p, p, p % 2 ? 536 : 1460, quota_pages);
    install(lane.flow);
    lane.total = 60000 + 1000 * p;
    lane.alloc_head = lane.flow.snd_seq;
    lane.peer_next = lane.flow.snd_seq;
    lane.peer_acked = lane.flow.snd_seq;
    lane.host_limit = lane.flow.limit();
  }
  size_t notice_from = bench->notices.size(), release_from = bench->releases.size();
  size_t request_from = bench->requests.size(), cpl_from = cpl_mark();
  std::vector<PendingAck> acks;
  std::vector<Arrival> arrivals;
  uint64_t limit_cycle = bench->cycle + 3000000;
  uint64_t acked_before = 0, progress_cycle = bench->cycle;
  auto set_now_ahead = [&](uint32_t ms) { bench->set_now(bench->now() + ms); };
  auto all_acked = [&] {
    for (const Lane& lane : lanes)
      if (lane.peer_acked != lane.flow.snd_seq + lane.total) return false;
    return true;
  };

  while (!all_acked() && bench->cycle < limit_cycle && current->failure.empty()) {
    for (int p = 0; p < kPorts; ++p) bench->tx_req_ready[p] = chance(75);
    bench->notice_ready = chance(70);
    for (int ch = 0; ch < kChannels; ++ch) bench->release_ready[ch] = chance(60);

    // notices and releases taken since the last cycle
    for (; notice_from < bench->notices.size(); ++notice_from) {
      const Notice& n = bench->notices[notice_from];
      for (Lane& lane : lanes) {
        if (n.conn != lane.flow.conn) continue;
        uint32_t head = n.snd_una - ((n.snd_una - lane.flow.snd_seq) % kPageBytes);
        expect(seq_le(n.limit, head + lane.flow.quota * kPageBytes),
               "notice.send_limit within the quota for conn " + std::to_string(n.conn) + " taken at cycle " +
                   std::to_string(n.cycle),
               head + lane.flow.quota * kPageBytes, n.limit);
        lane.host_limit = n.limit;
      }
    }
    for (; release_from < bench->releases.size(); ++release_from) {
      const Release& rel = bench->releases[release_from];
      for (Lane& lane : lanes)
        if (rel.conn == lane.flow.conn && seq_lt(lane.alloc_head, rel.ack)) lane.alloc_head = rel.ack;
    }

    // segments reach the peer, which answers some of them at once and the rest later
    for (; request_from < bench->requests.size(); ++request_from) {
      const TxReq& q = bench->requests[request_from];
      if (q.kind != TX_NEW && q.kind != TX_STORED && q.kind != TX_RETRANSMIT) continue;
      for (int p = 0; p < kPorts; ++p) {
        if (q.conn != lanes[p].flow.conn) continue;
        expect(seq_le(q.seq + q.len, lanes[p].flow.snd_end), "request within the stored bytes",
               lanes[p].flow.snd_end, q.seq + q.len);
        // segments keep their order on the wire, ACKs may not
        uint64_t due = bench->cycle + 20 + random() % 200;
        for (const Arrival& earlier : arrivals)
          if (earlier.lane == p) due = std::max(due, earlier.due);
        arrivals.push_back({due, p, q.seq, q.len});
      }
    }
    for (size_t i = 0; i < arrivals.size();) {
      if (arrivals[i].due > bench->cycle) {
        ++i;
        continue;
      }
      Lane& lane = lanes[arrivals[i].lane];
      if (chance(2)) {
        arrivals.erase(arrivals.begin() + i);
        continue;
      }
      bool out_of_order = seq_lt(lane.peer_next, arrivals[i].seq);
      if (seq_le(arrivals[i].seq, lane.peer_next) && seq_lt(lane.peer_next, arrivals[i].seq + arrivals[i].len))
        lane.peer_next = arrivals[i].seq + arrivals[i].len;
      if (out_of_order || chance(50)) {
        acks.push_back({bench->cycle + 50 + random() % 1500, arrivals[i].lane, lane.peer_next});
        if (chance(10)) acks.push_back({bench->cycle + 50 + random() % 1500, arrivals[i].lane, lane.peer_next});
        lane.peer_last_ack = bench->cycle;
      }
      arrivals.erase(arrivals.begin() + i);
    }
    for (int p = 0; p < kPorts; ++p) {
      Lane& lane = lanes[p];
      if (lane.peer_next != lane.peer_acked && bench->cycle > lane.peer_last_ack + 3000) {
        acks.push_back({bench->cycle + 10, p, lane.peer_next});
        lane.peer_last_ack = bench->cycle;
      }
    }
    for (size_t i = 0; i < acks.size();) {
      if (acks[i].due > bench->cycle || bench->segs[acks[i].lane].size() > 4) {
        ++i;
        continue;
      }
      Lane& lane = lanes[acks[i].lane];
      SegEvent e;
      e.conn = lane.flow.conn;
      e.gen = lane.flow.gen;
      e.seq = lane.flow.rcv_nxt;
      e.ack = acks[i].ack;
      e.window = 65535;
      bench->segs[acks[i].lane].push_back(e);
      if (seq_lt(lane.peer_acked, acks[i].ack)) lane.peer_acked = acks[i].ack;
      acks.erase(acks.begin() + i);
    }

    // the host sends what its last limit allows, and the allocator checks the quota
    for (int p = 0; p < kPorts; ++p) {
      Lane& lane = lanes[p];
      Flow& f = lane.flow;
      if (lane.last_sent || !bench->stores[p].empty() || bench->awaiting_answer[p].size() > 2) continue;
      uint32_t left = f.snd_seq + lane.total - f.snd_end;
      uint32_t len = std::min(left, f.mss);
      bool last = len == left;
      if (!(seq_le(f.snd_end + f.mss, lane.host_limit) || (last && seq_le(f.snd_end + len, lane.host_limit))))
        continue;
      StoreEvent s;
      s.conn = f.conn;
      s.gen = f.gen;
      s.seq = f.snd_end;
      s.len = len;
      s.last = last;
      uint32_t head = lane.alloc_head - ((lane.alloc_head - f.snd_seq) % kPageBytes);
      s.status = seq_le(s.seq + len, head + f.quota * kPageBytes) ? ALLOC_OK : ALLOC_QUOTA;
      if (s.status != ALLOC_OK) ++lane.quota_refusals;
      bench->stores[p].push_back(s);
      f.snd_end += len;
      lane.last_sent = last;
    }
    // a lost segment that no duplicate ACK recovers waits for the RTO
    uint64_t acked_now = 0;
    for (const Lane& lane : lanes) acked_now += lane.peer_acked;
    if (acked_now != acked_before) {
      acked_before = acked_now;
      progress_cycle = bench->cycle;
    } else if (bench->cycle > progress_cycle + 5000) {
      set_now_ahead(50);
      progress_cycle = bench->cycle;
    }
    bench->step();
  }
  for (int p = 0; p < kPorts; ++p) bench->tx_req_ready[p] = true;
  bench->notice_ready = true;
  bench->release_ready[0] = bench->release_ready[1] = true;
  settle(2000);

  for (int p = 0; p < kPorts; ++p) {
    const Lane& lane = lanes[p];
    expect_eq("appends past the quota on port " + std::to_string(p), 0, lane.quota_refusals);
    expect_eq("bytes acknowledged on port " + std::to_string(p), lane.total, lane.peer_acked - lane.flow.snd_seq);
  }
  expect_eq("completions during the traffic", 0, bench->cpls.size() - cpl_from);
  finish(r);
}

}  // namespace

int main(int argc, char** argv) {
  Bench b;
  bench = &b;
  b.context->commandArgs(argc, argv);
  b.top->clk = 0;
  const char* trace = b.context->commandArgsPlusMatch("trace");
  b.trace = trace && std::strlen(trace) > 0;
  const char* real_time = b.context->commandArgsPlusMatch("real_time");
  b.real_time = real_time && std::strlen(real_time) > 0;
  const char* seed = b.context->commandArgsPlusMatch("seed=");
  if (seed && std::strlen(seed) > 6) traffic_seed = uint32_t(std::strtoul(seed + 6, nullptr, 10));
  const char* only = b.context->commandArgsPlusMatch("only=");
  if (only && std::strlen(only) > 6) only_test = only + 6;

  // test_reset_first_cycle runs always, as it takes the unit out of its first reset
  test_reset_first_cycle();
  const std::pair<const char*, void (*)()> tests[] = {
      {"install_fields", test_install_fields},
      {"install_refusals", test_install_refusals},
      {"close_after_reclaim", test_close_after_reclaim},
      {"rcv_limit_descriptor", test_rcv_limit_desc},
      {"send_rules", test_send_rules},
      {"notice_limit_r1", test_notice_limit},
      {"notice_after_release", test_notice_after_release},
      {"notices_back_to_back", test_notices_back_to_back},
      {"congestion_control", test_congestion},
      {"receive_path", test_receive},
      {"receive_limit_s3", test_receive_limit},
      {"retry_repost", test_retry_repost},
      {"stale_generation_s2", test_stale_generation},
      {"store_refused", test_store_errors},
      {"peer_reset", test_peer_reset},
      {"double_error_isolation", test_double_errors},
      {"refresh_lost_channel", test_refresh_lost},
      {"traffic_with_stalls_r1", test_traffic},
      // the timer tests follow a reset, so no other connection runs its timers
      {"reset_mid_traffic", test_reset_mid_traffic},
      {"back_to_back_ack_and_timer_r6", test_back_to_back_acks},
      {"rto_from_samples", test_rto_sample},
      {"rtt_sample_across_wrap", test_rtt_wrap},
      {"persist_760_window_nothing_stored_s1", test_persist_probe},
      {"persist_760_window_bytes_stored_s1", test_persist_stored},
      {"persist_zero_window_probe", test_zero_window_probe},
      {"rto_backoff_retry_limit", test_rto_retry_limit},
      {"delayed_ack_40ms", test_delayed_ack},
      {"every_event_answered", test_answers_complete},
      {"registers", test_registers},
  };
  for (const auto& test : tests)
    if (!skipped(test.first)) test.second();

  std::printf("DONE %s %d passed, %d failed, %llu cycles\n", kName, passed, failed,
              static_cast<unsigned long long>(b.cycle));
  return failed == 0 ? 0 : 1;
}
