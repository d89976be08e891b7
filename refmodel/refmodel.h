#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace refmodel {

// SIZES
constexpr uint32_t kPages = 16384;
constexpr int kPorts = 4;
constexpr int kChannels = 2;
constexpr int kReadSlots = 8;
constexpr int kHeaderBytes = 54;  // Ethernet 14, IPv4 20, TCP 20

enum class Variant { A, B };

uint32_t page_bytes(Variant variant);
uint32_t connections(Variant variant);

using Mac = std::array<uint8_t, 6>;
using Bytes = std::vector<uint8_t>;

// SEQUENCE ARITHMETIC
inline bool seq_lt(uint32_t a, uint32_t b) { return static_cast<int32_t>(a - b) < 0; }
inline bool seq_le(uint32_t a, uint32_t b) { return a == b || seq_lt(a, b); }

// SEND BUFFER
enum class PageState : uint8_t { Free, Chained, Held };

// NoPage has no code on the card. There the append waits until a read done
// frees a HELD page.
enum class AllocStatus { Ok, BelowHead, BeyondTail, Quota, BadSeq, Closed, NoSlot, NoPage };

const char* status_name(AllocStatus status);

struct Extent {
  uint32_t page;
  uint32_t offset;
  uint32_t length;
};

struct AllocResult {
  AllocStatus status = AllocStatus::Ok;
  int slot = -1;  // read only
  std::vector<Extent> extents;
};

struct PageCounters {
  uint32_t free = 0;
  uint32_t chained = 0;
  uint32_t held = 0;
};

// One channel: page table, free list, chains, reads in flight and the bytes.
class SendBuffer {
 public:
  explicit SendBuffer(Variant variant);

  // Refused when the slot is in use or still reclaiming, or when the quota
  // sum of the channel would pass 16,384 pages.
  bool install(uint32_t conn, uint32_t snd_seq, uint32_t quota);

  AllocResult append(uint32_t conn, uint32_t seq, const uint8_t* data, uint32_t length);
  void release(uint32_t conn, uint32_t ack);
  AllocResult read(uint32_t conn, uint32_t seq, uint32_t length);
  void read_done(int slot);
  Bytes fetch(const std::vector<Extent>& extents) const;

  // Every page of the connection goes FREE, or HELD under a read. The slot is
  // free again once slot_free() holds.
  void reclaim(uint32_t conn);
  bool slot_free(uint32_t conn) const;

  PageCounters counters() const { return counters_; }
  bool audit(std::string* why) const;
  uint32_t quota_sum() const { return quota_sum_; }
  uint32_t page_size() const { return page_bytes_; }
  bool installed(uint32_t conn) const;
  uint32_t chain_pages(uint32_t conn) const;
  uint32_t head_seq(uint32_t conn) const;
  uint32_t tail_seq(uint32_t conn) const;
  uint32_t head_base(uint32_t conn) const;
  PageState page_state(uint32_t page) const { return table_[page].state; }

  // Fault injection for the testbench, changes the table behind the counters.
  void force_page_state(uint32_t page, PageState state);

 private:
  struct Entry {
    PageState state = PageState::Free;
    uint32_t owner = 0;
    uint32_t next = kNone;
    uint32_t readers = 0;
  };

  struct Chain {
    bool open = false;
    bool reclaiming = false;
    uint32_t snd_seq = 0;
    uint32_t quota = 0;
    uint32_t head_seq = 0;
    uint32_t tail_seq = 0;
    uint32_t head = kNone;
    uint32_t tail = kNone;
  };

  struct ReadSlot {
    bool busy = false;
    uint32_t conn = 0;
    std::vector<uint32_t> pages;
  };

  static constexpr uint32_t kNone = 0xFFFFFFFFu;

  uint32_t pages_between(const Chain& chain, uint32_t head_seq, uint32_t tail_seq) const;
  uint32_t pop_free();
  void push_free(uint32_t page);
  void move(uint32_t page, PageState state);
  void unchain(uint32_t page);

  Variant variant_;
  uint32_t page_bytes_;
  std::vector<Entry> table_;
  std::vector<Bytes> memory_;
  std::deque<uint32_t> free_list_;
  std::map<uint32_t, Chain> chains_;
  std::array<ReadSlot, kReadSlots> slots_;
  PageCounters counters_;
  uint32_t quota_sum_ = 0;
};

// SEGMENTER
struct ConnectionInfo {
  int port = 0;
  Mac remote_mac{};
  uint32_t local_ip = 0;
  uint32_t remote_ip = 0;
  uint16_t local_port = 0;
  uint16_t remote_port = 0;
  uint16_t mss = 1460;
  uint32_t snd_seq = 0;
  uint32_t quota = 0;  // pages
};

struct SegmentFields {
  uint32_t seq = 0;
  uint32_t ack = 0;
  uint16_t window = 0;
  bool psh = false;
  uint16_t identification = 0;
};

uint16_t ones_complement_sum(const uint8_t* data, size_t length, uint32_t start = 0);
uint16_t ipv4_header_checksum(const uint8_t* header);
uint16_t tcp_checksum(uint32_t source_ip, uint32_t destination_ip, const uint8_t* segment,
                      size_t length);

Bytes build_frame(const Mac& station_mac, const ConnectionInfo& info, const SegmentFields& fields,
                  const uint8_t* payload, size_t length);

// Frames of the builders, with the identification counter of each port.
class Segmenter {
 public:
  Segmenter();
  void core_reset();
  void set_station_mac(int port, const Mac& mac) { station_mac_[port] = mac; }
  const Mac& station_mac(int port) const { return station_mac_[port]; }
  uint16_t next_identification(int port) const { return identification_[port]; }

  Bytes new_segment(const ConnectionInfo& info, uint32_t seq, uint32_t ack, uint16_t window,
                    bool psh, const uint8_t* payload, size_t length);

  // Registers a read, rebuilds the segment from the stored pages and completes
  // the read. Returns an empty frame when the read is refused.
  Bytes retransmission(SendBuffer& buffer, uint32_t conn, const ConnectionInfo& info, uint32_t seq,
                       uint32_t length, uint32_t ack, uint16_t window, bool psh,
                       AllocStatus* status);

 private:
  std::array<Mac, kPorts> station_mac_{};
  std::array<uint16_t, kPorts> identification_{};
};

// SEND LIMIT AND SEGMENT SIZE
uint32_t send_limit(uint32_t snd_una, uint32_t snd_wnd, uint32_t cwnd, uint32_t snd_seq,
                    uint32_t quota, uint32_t page_bytes);
bool host_may_send(uint32_t seq, uint32_t length, uint32_t mss, bool last, uint32_t limit);
bool tx_new_allowed(uint32_t seq, uint32_t length, uint32_t mss, bool last, uint32_t snd_una,
                    uint32_t snd_nxt, uint32_t window_end);

// CHECKER
struct CheckResult {
  bool ok = true;
  std::string message;
};

// The testbench reports what the host sent and what the peer acknowledged,
// and hands over every frame seen on a port's transmit pins without preamble
// and FCS. Padding is cut by the IPv4 total length.
class Checker {
 public:
  explicit Checker(Variant variant);

  void core_reset();
  void set_station_mac(int port, const Mac& mac);
  bool install(uint32_t conn, const ConnectionInfo& info);
  void close(uint32_t conn);

  CheckResult host_sent(uint32_t conn, uint32_t seq, const uint8_t* data, size_t length);
  void host_raw_frame(int port, const Bytes& frame);

  // Call when the card has taken the ACK. A segment built before that may
  // still lie below the new snd_una and fails the check.
  void peer_acked(uint32_t conn, uint32_t ack);

  CheckResult check_frame(int port, const uint8_t* frame, size_t length);

  // Exact only when no payload, ACK or read is in flight. The sum holds always.
  CheckResult compare_pages(int channel, const PageCounters& card) const;
  CheckResult check_page_sum(const PageCounters& card) const;

  const SendBuffer& buffer(int channel) const { return buffers_[channel]; }
  SendBuffer& buffer(int channel) { return buffers_[channel]; }
  uint32_t snd_una(uint32_t conn) const { return flows_.at(conn).snd_una; }
  uint32_t stored_end(uint32_t conn) const { return flows_.at(conn).stored_end; }
  uint32_t highest_sent(uint32_t conn) const { return flows_.at(conn).highest_sent; }
  uint64_t frames_checked() const { return frames_checked_; }

 private:
  struct Flow {
    ConnectionInfo info;
    uint32_t snd_una = 0;
    uint32_t stored_end = 0;
    uint32_t highest_sent = 0;  // end of the highest segment seen
    Bytes stream;  // bytes from snd_una to stored_end
  };

  CheckResult fail(const std::string& message) const { return CheckResult{false, message}; }
  int channel_of(uint32_t conn) const { return flows_.at(conn).info.port / 2; }

  Variant variant_;
  std::array<SendBuffer, kChannels> buffers_;
  std::array<Mac, kPorts> station_mac_{};
  std::array<uint16_t, kPorts> identification_{};
  std::map<uint32_t, Flow> flows_;
  std::array<std::deque<Bytes>, kPorts> raw_frames_;
  uint64_t frames_checked_ = 0;
};

}  // namespace refmodel
