#include <set>

#include "refmodel.h"
#include "tb.h"

bool planted_reference_error = false;
bool planted_read_error = false;
extern int page_size;

namespace {

refmodel::Checker *checker = nullptr;

// A segment already handed to the MAC may wait behind one maximum frame and take another to leave
constexpr uint64_t kTrailPs = 27000000ull;

struct Closing {
  uint64_t due_ps;
  int key;
};
std::deque<Closing> closing;
std::map<int, uint64_t> notice_ps;  // last notice that moved snd_una, by key
std::set<int> lost;                 // flows that a core reset took from the card
uint64_t frames_excused = 0;

// SEND BUFFER READS
struct Read {
  int conn;
  int gen;
  uint32_t seq;
  bool held;  // sent from the host frame in the builder, so no read
  bool head_known;
  uint32_t head;  // first sequence of the chain's head page at the registration
  uint64_t registered_ps;
};
bool reads_observed = false;
std::map<int, Read> read_in_flight;                    // by port, the last read registered
std::map<std::pair<int, int>, Read> segments;          // by port and identification
std::map<std::pair<int, int>, uint32_t> chain_heads;  // by channel and slot

// A segment is known by the identification that its builder gave it, because a TX_NEW from the
// host frame may leave after a retransmission of the same bytes has registered its read
bool take_read(int port, const Connection &c, uint32_t start, int identification, Read &read) {
  auto found = segments.find({port, identification});
  if (found == segments.end()) return false;
  read = found->second;
  segments.erase(found);
  return read.conn == c.conn && read.gen == c.gen && read.seq == start;
}

// The checker knows a flow by the testbench's index, because a slot can be installed again
// while a segment of its old flow is still on its way to the pins
int key_of(const Connection &c) { return c.index; }

bool known(const Connection &c) { return checker->buffer(c.port / 2).installed(uint32_t(key_of(c))); }

refmodel::Mac mac_bytes(uint64_t mac) {
  refmodel::Mac bytes;
  for (int i = 0; i < 6; i++) bytes[i] = uint8_t(mac >> (8 * (5 - i)));
  return bytes;
}

void close_now(int key) {
  checker->close(uint32_t(key));
  notice_ps.erase(key);
}

// One payload byte flipped with a matching TCP checksum, as a card that stored a wrong byte would send
void plant_payload_error(Bytes &frame) {
  uint32_t total = get16(&frame[16]);
  frame[54 + (total - 40) / 2] ^= 0x04;
  uint16_t sum = refmodel::tcp_checksum(get32(&frame[26]), get32(&frame[30]), &frame[34], total - 20);
  frame[50] = uint8_t(sum >> 8);
  frame[51] = uint8_t(sum);
}

void close_due(uint64_t until_ps) {
  while (!closing.empty() && closing.front().due_ps <= until_ps) {
    close_now(closing.front().key);
    closing.pop_front();
  }
}

}  // namespace

// CONNECTIONS AND STREAMS
void reference_init(int variant_index) {
  checker = new refmodel::Checker(variant_index ? refmodel::Variant::B : refmodel::Variant::A);
}

void reference_station(int port, uint64_t mac) { checker->set_station_mac(port, mac_bytes(mac)); }

void reference_install(const Connection &c) {
  refmodel::ConnectionInfo info;
  info.port = c.port;
  info.remote_mac = mac_bytes(c.remote_mac);
  info.local_ip = c.local_ip;
  info.remote_ip = c.remote_ip;
  info.local_port = c.local_port;
  info.remote_port = c.remote_port;
  info.mss = uint16_t(c.mss);
  info.snd_seq = c.snd_seq0;
  info.quota = uint32_t(c.quota);
  if (checker->install(uint32_t(key_of(c)), info)) return;

  // Flows closed within the trailing time still hold quota in the model
  close_due(UINT64_MAX);
  CHECK(checker->install(uint32_t(key_of(c)), info),
        "reference model refuses the install of connection %d that the card accepted", c.conn);
}

void reference_close(const Connection &c) { closing.push_back({now_ps + kTrailPs, key_of(c)}); }

void reference_core_reset(const std::vector<Connection *> &flows) {
  checker->core_reset();
  for (const Connection *c : flows) {
    close_now(key_of(*c));
    lost.insert(key_of(*c));
  }
  read_in_flight.clear();
  segments.clear();
}

// The host goes on handing over payload of a flow lost in a core reset, which the card drops
void reference_payload(const Connection &c, uint32_t seq, const uint8_t *data, size_t length) {
  if (lost.count(key_of(c))) return;
  refmodel::CheckResult result = checker->host_sent(uint32_t(key_of(c)), seq, data, length);
  CHECK(result.ok, "reference model, connection %d: %s", c.conn, result.message.c_str());
}

void reference_raw(int port, const Bytes &frame) { checker->host_raw_frame(port, frame); }

void reference_acked(const Connection &c, uint32_t una) {
  if (!known(c)) return;
  if (una != checker->snd_una(uint32_t(key_of(c)))) notice_ps[key_of(c)] = now_ps;
  checker->peer_acked(uint32_t(key_of(c)), una);
}

// TRANSMITTED FRAMES
void reference_frame(int port, const Bytes &frame, Connection *c, bool ident_excused) {
  close_due(now_ps);
  Bytes copy = frame;
  if (planted_reference_error && c && copy.size() > 54 && get16(&copy[16]) > 40) {
    plant_payload_error(copy);
    planted_reference_error = false;
  }

  uint32_t start = get32(&frame[38]);
  bool payload = frame.size() > 54 && get16(&frame[16]) > 40;
  Read read{};
  bool read_found = c && payload && reads_observed && take_read(port, *c, start, get16(&frame[18]), read);

  refmodel::CheckResult result = checker->check_frame(port, copy.data(), copy.size());
  if (result.ok) return;

  bool below = result.message.find(" outside ") != std::string::npos && c && known(*c) &&
               seq_lt(start, checker->snd_una(uint32_t(key_of(*c))));
  bool below_una = false;
  std::string reason;
  if (below && !payload) {
    // A pure ACK has no read to match, so the trailing time of the notice still applies to one
    // handed to the MAC before the card took the ACK
    below_una = notice_ps.count(key_of(*c)) && now_ps <= notice_ps[key_of(*c)] + kTrailPs;
  } else if (below && reads_observed) {
    // A retransmission may repeat bytes below snd_una when its read was registered while its
    // first page was still the chain's head or later. The allocator holds every page of a
    // registered read until the read is done, so no byte of it comes from a released page.
    if (read_found && !read.held && planted_read_error) {
      read.head = start - (start - read.head) % uint32_t(page_size) + uint32_t(page_size);
      planted_read_error = false;
    }
    below_una = read_found && !read.held && read.head_known && !seq_lt(start, read.head);
    char text[120];
    if (!read_found)
      snprintf(text, sizeof text, "no registered read");
    else if (read.held)
      snprintf(text, sizeof text, "sent from its host frame, handed to the sender at %.1f us",
               read.registered_ps * 1e-6);
    else if (!read.head_known)
      snprintf(text, sizeof text, "read registered at %.1f us with no chain", read.registered_ps * 1e-6);
    else
      snprintf(text, sizeof text, "read registered at %.1f us when the chain head was 0x%08x",
               read.registered_ps * 1e-6, read.head);
    reason = text;
  } else if (below) {
    // Without the reads, the trailing time and the head page at departure are all there is
    uint32_t una = checker->snd_una(uint32_t(key_of(*c)));
    uint32_t head_page = c->snd_seq0 + (una - c->snd_seq0) / uint32_t(page_size) * uint32_t(page_size);
    below_una = (notice_ps.count(key_of(*c)) && now_ps <= notice_ps[key_of(*c)] + kTrailPs) ||
                !seq_lt(start, head_page);
  }
  std::string message = reason.empty() ? result.message : result.message + ", " + reason;

  bool identification = result.message.rfind("identification", 0) == 0 && ident_excused;
  if (below_una || identification || now_ps < tolerate_until_ps) {
    frames_excused++;
    log_line("reference model, port %d: %s (excused)", port, message.c_str());
    return;
  }
  check_fail("reference model, port %d: %s", port, message.c_str());
}

// PAGE COUNTERS
void reference_pages(int channel, uint32_t free, uint32_t chained, uint32_t held, bool quiet) {
  refmodel::PageCounters card{free, chained, held};
  if (quiet) close_due(UINT64_MAX);
  refmodel::CheckResult result = quiet ? checker->compare_pages(channel, card) : checker->check_page_sum(card);
  CHECK(result.ok, "reference model, channel %d pages: %s", channel, result.message.c_str());
}

void reference_report() {
  log_line("reference model: %llu frames checked, %llu excused", (unsigned long long)checker->frames_checked(),
           (unsigned long long)frames_excused);
}

// DPI ENTRY POINTS
extern "C" {

void tb_reads_observed() { reads_observed = true; }

void tb_read_registered(int port, int conn, int gen, int seq, long long time_ps) {
  auto head = chain_heads.find({port / 2, conn});
  bool head_known = head != chain_heads.end();
  read_in_flight[port] = {conn, gen, uint32_t(seq), false, head_known, head_known ? head->second : 0,
                          uint64_t(time_ps)};
}

// A builder has one read in flight, so a segment built from SDRAM takes the port's last read
void tb_segment_built(int port, int from_read, int conn, int gen, int seq, int identification, long long time_ps) {
  std::pair<int, int> key{port, identification};
  segments.erase(key);
  if (!from_read) {
    segments[key] = {conn, gen, uint32_t(seq), true, false, 0, uint64_t(time_ps)};
    return;
  }

  auto found = read_in_flight.find(port);
  if (found == read_in_flight.end()) return;
  const Read &read = found->second;
  if (read.conn == conn && read.gen == gen && read.seq == uint32_t(seq)) segments[key] = read;
  read_in_flight.erase(found);
}

// Kinds: 0 install at seq, 1 head page released, 2 chain gone
void tb_chain_head(int channel, int conn, int seq, int kind, long long) {
  std::pair<int, int> key{channel, conn};
  if (kind == 0) chain_heads[key] = uint32_t(seq);
  else if (kind == 2) chain_heads.erase(key);
  else if (chain_heads.count(key)) chain_heads[key] += uint32_t(page_size);
}

}  // extern "C"
