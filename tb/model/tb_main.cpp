#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <sstream>

#include "tb.h"

int variant = 0;
int page_size = 4096;
bool planted_stream_error = false;
bool planted_receive_error = false;
uint64_t tolerate_until_ps = 0;

namespace {

// SCENARIO
struct Event {
  double at_us;
  std::string action;
  std::vector<std::string> args;
  bool done = false;
};

struct PhyConfig {
  double ppm = 0;
  bool clock_stopped = false;
  uint64_t restart_ps = 0;
  int error_frames = 0;   // frames sent once with RX_ER before their good copy
  int fcs_frames = 0;     // frames sent once with a bad FCS before their good copy
};

std::string case_name;
uint64_t seed = 1;
double limit_us = 2000;
double host_ppm = 0;
std::vector<std::unique_ptr<Connection>> connections;
std::vector<Event> events;
int raw_length = 64;

// A receive reset stops the heartbeat of the port's clock watchdog, so the port drops frames
// until rx_up returns 11.4 us after the reset. Raw frames of the peer wait for that.
const uint64_t RX_OUTAGE_PS = 12500000ull;
uint64_t rx_outage_until_ps[PORTS] = {};
std::deque<std::pair<int, Bytes>> deferred_raw;
PhyConfig phy[PORTS];
int expect_card_errors = 0;
int allow_card_errors = 0;
bool audit_off_by_one = false;  // planted fault of the audit check
bool planted_sdram = false;     // planted fault of the SDRAM tRCD check
bool planted_page_error = false;  // planted fault of the reference model's page compare
std::string expected_failure;
std::string link_test;
std::string last_reset;
bool close_abandoned = false;
double rate_mbps = 0;
bool expect_all_flood = false;
uint64_t sdram_retention_us = 0;
std::vector<Event> final_checks;  // register checks after the final audit
int expect_reloads = 0;
int reloads_seen = 0;
uint64_t programn_fell_ps = 0;
struct TableFlip {
  int ram, address, first, second;  // ram 0 buckets, 1 connection records; second -1 for one bit
};
std::deque<TableFlip> table_flips;
int phy_interrupt_low = 0;          // bit N drives phy_int_n[N] low
uint64_t phy_interrupt_until_ps[PORTS] = {};

Random *random_source;
HostLink *link;
Host *host;
Peer *peers[PORTS];

// RUN STATE
enum Phase { WAIT_LINK, SETUP, INSTALL, TRAFFIC, CLOSE, AUDIT, REPORT, FINISHED };
const char *phase_names[] = {"wait for the link", "setup", "install", "traffic", "close", "audit", "report",
                             "finished"};
Phase phase = WAIT_LINK;
int round_number = 0;
double traffic_start_us = -1;
bool board_reset = true;
uint64_t board_reset_until_ps = 1000000;
uint64_t stale_release_ps = 0;
bool host_clock_stopped = false;
uint64_t host_clock_restart_ps = 0;
uint64_t mem_reset_ps = 0;
uint64_t core_reset_ps = 0;  // last core reset request, soft or board, 0 for power-up
int card_errors_seen = 0;
std::deque<std::function<bool()>> steps;
std::vector<std::function<bool()>> watchers;  // polled beside the steps until they return true

uint64_t connection_key(int index, int direction) { return seed * 1000003ull + index * 7919ull + direction; }

void fatal_config(const std::string &text) {
  printf("ERROR scenario %s: %s\n", case_name.c_str(), text.c_str());
  check_fail("scenario file not understood");
}

double number(const std::string &text) {
  char *end = nullptr;
  double value = strtod(text.c_str(), &end);
  if (!end || *end) fatal_config("not a number: " + text);
  return value;
}

int status_code(const std::string &name) {
  static const std::map<std::string, int> codes = {
      {"ok", ST_OK}, {"no_slot", ST_NO_SLOT}, {"quota", ST_QUOTA}, {"busy", ST_BUSY}, {"bad_arg", ST_BAD_ARG},
      {"double_error", ST_DOUBLE_ERR}, {"mem_lost", ST_MEM_LOST}, {"host_error", ST_HOST_ERROR}};
  auto found = codes.find(name);
  if (found == codes.end()) fatal_config("unknown status " + name);
  return found == codes.end() ? 0 : found->second;
}

using StepQueue = std::deque<std::function<bool()>>;
bool plan_register_check(StepQueue &queue, const std::string &action, const std::vector<std::string> &a);

// RECEIVE ADMISSION, REFRESH WATCH AND IDLE RECORD CASES
int host_credits[3] = {};     // granted on the receive VCs, notices and completions, 0 for the default
int pair_ports = 0;           // bit N: the peer of port N sends full segments in pairs
bool refresh_reset_armed = false;
int refresh_reset_channel = 0, refresh_reset_parity = 0;
int refresh_count[CHANNELS] = {};  // REFRESH commands seen by each SDRAM since configuration

bool read_setting_line(const std::vector<std::string> &w) {
  if (w[0] == "host_credits" && w.size() == 4) {
    for (int i = 0; i < 3; i++) host_credits[i] = int(number(w[i + 1]));
  } else if (w[0] == "peer_pairs" && w.size() == 2) {
    pair_ports |= 1 << (int(number(w[1])) & 3);
  } else {
    return false;
  }
  return true;
}

void apply_settings() {
  for (int port = 0; port < PORTS; port++) peers[port]->send_pairs = (pair_ports >> port) & 1;
  if (!host_credits[0]) return;
  for (int vc = 0; vc < HostLink::VCS; vc++) link->set_capacity(vc, host_credits[vc < 4 ? 0 : vc - 3]);

  // The host grants its credits when a session starts, so its link starts a new one before training
  link->cold_reset();
}

void read_scenario(const std::string &path) {
  std::ifstream file(path);
  if (!file) {
    fatal_config("cannot open " + path);
    return;
  }
  std::string line;
  while (std::getline(file, line)) {
    auto hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    std::vector<std::string> w;
    for (std::string word; words >> word;) w.push_back(word);
    if (w.empty()) continue;

    const std::string &key = w[0];
    if (read_setting_line(w)) continue;
    if (key == "variant" && w.size() == 2) {
      if (w[1] != (variant ? "B" : "A")) fatal_config("case is for variant " + w[1]);
    } else if (key == "seed" && w.size() == 2) seed = uint64_t(number(w[1]));
    else if (key == "limit_us" && w.size() == 2) limit_us = number(w[1]);
    else if (key == "host_ppm" && w.size() == 2) host_ppm = number(w[1]);
    else if (key == "phy_ppm" && w.size() == 3) phy[int(number(w[1])) & 3].ppm = number(w[2]);
    else if (key == "raw_length" && w.size() == 2) raw_length = int(number(w[1]));
    else if (key == "sdram_retention_us" && w.size() == 2) sdram_retention_us = uint64_t(number(w[1]));
    else if (key == "expect_card_errors" && w.size() == 2) expect_card_errors = allow_card_errors = int(number(w[1]));
    else if (key == "allow_card_errors" && w.size() == 2) allow_card_errors = int(number(w[1]));
    else if (key == "plant" && w.size() == 2) {
      if (w[1] == "audit_off_by_one") audit_off_by_one = true;
      else if (w[1] == "peer_byte") planted_stream_error = true;
      else if (w[1] == "sdram_trcd") planted_sdram = true;
      else if (w[1] == "host_byte") planted_receive_error = true;
      else if (w[1] == "reference_byte") planted_reference_error = true;
      else if (w[1] == "reference_pages") planted_page_error = true;
      else if (w[1] == "reference_read") planted_read_error = true;
      else fatal_config("unknown planted fault " + w[1]);
    } else if (key == "link_test" && w.size() == 2) {
      link_test = w[1];
    } else if (key == "expect_failure" && w.size() >= 2) {
      for (size_t i = 1; i < w.size(); i++) expected_failure += (i > 1 ? " " : "") + w[i];
    } else if (key == "expect_all_flood" && w.size() == 2) {
      expect_all_flood = number(w[1]) != 0;
    } else if (key == "expect_reloads" && w.size() == 2) {
      expect_reloads = int(number(w[1]));
    } else if (key == "final" && w.size() >= 2) {
      Event e;
      e.at_us = 0;
      e.action = w[1];
      e.args.assign(w.begin() + 2, w.end());
      StepQueue trial;
      if (!plan_register_check(trial, e.action, e.args)) fatal_config("final check not understood: " + line);
      final_checks.push_back(e);
    } else if (key == "rate_mbps" && w.size() == 2) {
      rate_mbps = number(w[1]);
    } else if (key == "conns_one_bucket" && w.size() >= 4) {
      // Tuples aimed at one bucket pair of the connection table, the first ACCEPT of them fit
      int first = int(number(w[1])), count = int(number(w[2])), accept = int(number(w[3]));
      for (int n = 0; n < count; n++) {
        auto c = std::make_unique<Connection>();
        c->index = int(connections.size());
        c->conn = first + n;
        c->bucket_aimed = true;
        if (n >= accept) c->expect_status = ST_NO_SLOT;
        for (size_t i = 4; i + 1 < w.size(); i += 2) {
          if (w[i] == "port") c->port = int(number(w[i + 1]));
          else if (w[i] == "quota") c->quota = int(number(w[i + 1]));
          else if (w[i] == "recv") c->recv_bytes = uint64_t(number(w[i + 1]));
          else fatal_config("unknown field " + w[i]);
        }
        connections.push_back(std::move(c));
      }
    } else if ((key == "conn" && w.size() >= 2) || (key == "conns" && w.size() >= 3)) {
      bool bulk = key == "conns";
      int count = bulk ? int(number(w[2])) : 1;
      for (int n = 0; n < count; n++) {
      auto c = std::make_unique<Connection>();
      c->index = int(connections.size());
      c->conn = int(number(w[1])) + n;
      c->port = n % PORTS;
      for (size_t i = bulk ? 3 : 2; i + 1 < w.size(); i += 2) {
        const std::string &name = w[i], &value = w[i + 1];
        if (name == "port") c->port = value == "all" ? n % PORTS : int(number(value));
        else if (name == "send") c->send_bytes = uint64_t(number(value));
        else if (name == "recv") c->recv_bytes = uint64_t(number(value));
        else if (name == "mss") c->mss = int(number(value));
        else if (name == "quota") c->quota = int(number(value));
        else if (name == "peer_buffer") c->peer_buffer = uint32_t(number(value));
        else if (name == "host_buffer") c->host_buffer = uint32_t(number(value));
        else if (name == "snd_wscale") c->snd_wscale = int(number(value));
        else if (name == "rcv_wscale") c->rcv_wscale = int(number(value));
        else if (name == "drop") c->drop = number(value);
        else if (name == "dupack") c->duplicate_ack = number(value);
        else if (name == "reorder") c->reorder_ack = number(value);
        else if (name == "ackdelay_us") c->ack_delay_us = number(value);
        else if (name == "status") c->expect_status = status_code(value);
        else if (name == "round") c->round = int(number(value));
        else if (name == "late") c->late_original = number(value) != 0;
        else if (name == "options") c->tcp_options = number(value) != 0;
        else if (name == "deferred") c->deferred = number(value) != 0;
        else if (name == "after_error") {
          c->after_error = int(number(value));
          c->deferred = true;
        }
        else fatal_config("unknown connection field " + name);
      }
      connections.push_back(std::move(c));
      }
    } else if (key == "at" && w.size() >= 3) {
      Event e;
      e.at_us = number(w[1]);
      e.action = w[2];
      e.args.assign(w.begin() + 3, w.end());
      events.push_back(e);
    } else {
      fatal_config("line not understood: " + line);
    }
  }
}

Connection *connection(const std::string &text) {
  int conn = int(number(text));
  Connection *best = nullptr;
  for (auto &c : connections)
    if (c->conn == conn && c->round == round_number && !c->deferred) best = c.get();
  for (auto &c : connections)
    if (c->conn == conn && c->round == round_number && c->state == Connection::OPEN) best = c.get();
  for (auto &c : connections)
    if (!best && c->conn == conn) best = c.get();
  if (!best) fatal_config("no connection " + text);
  return best;
}

// Bucket of each table for a tuple, as the connection table section gives them
uint32_t table_crc(const Connection &c, uint32_t polynomial) {
  uint64_t high = (uint64_t(c.port & 3) << 32) | c.local_ip;
  uint64_t low = (uint64_t(c.remote_ip) << 32) | (uint64_t(c.local_port) << 16) | c.remote_port;
  uint32_t crc = 0;
  for (int bit = 97; bit >= 0; bit--) {
    uint32_t in = bit >= 64 ? uint32_t(high >> (bit - 64)) & 1 : uint32_t(low >> bit) & 1;
    uint32_t feedback = (crc >> 31) ^ in;
    crc <<= 1;
    if (feedback) crc ^= polynomial;
  }
  return crc;
}

void aim_at_bucket(Connection &c, Random &r) {
  uint32_t mask = variant ? 0x1FF : 0xFF;
  for (;;) {
    c.remote_port = uint16_t(r.next());
    c.remote_ip = 0x0A640000 | (r.next() & 0xFFFF);
    if ((table_crc(c, 0x04C11DB7) & mask) == 0x2A && (table_crc(c, 0x1EDC6F41) & mask) == 0x55) return;
  }
}

// Connection constants follow from the index and the seed, so a case only gives what it tests
void prepare(Connection &c) {
  Random r(connection_key(c.index, 3));
  c.local_ip = 0x0A000001 + (c.port << 8);
  c.remote_ip = 0x0A640000 + (c.port << 8) + 2 + c.index;
  c.local_port = uint16_t(20000 + c.index);
  c.remote_port = uint16_t(40000 + r.below(20000));
  c.remote_mac = 0x02AA00000000ull | (uint64_t(c.port) << 16) | uint32_t(c.index);
  c.snd_seq0 = uint32_t(r.next());
  c.rcv_seq0 = uint32_t(r.next());
  if (c.bucket_aimed) aim_at_bucket(c, r);
  c.send_key = connection_key(c.index, 1);
  c.recv_key = connection_key(c.index, 2);
  c.notice_una = c.snd_seq0;
  c.last_card_ack = c.rcv_seq0;
  c.send_limit = c.snd_seq0;
  c.peer_right_edge = c.snd_seq0 + ((std::min<uint32_t>(c.peer_buffer >> c.snd_wscale, 0xFFFF)) << c.snd_wscale);
  c.card_right_edge = c.rcv_seq0 + c.host_buffer;
}

uint64_t station_mac(int port) { return 0x020000C0FFEEull + (uint64_t(port) << 8); }

// STEPS OF THE HOST PROGRAM
std::function<bool()> register_step(uint16_t address, bool write, uint32_t data,
                                    std::function<void(uint32_t, int)> check) {
  auto state = std::make_shared<int>(0);
  return [=]() {
    if (*state == 0) {
      *state = 1;
      auto done = [=](uint32_t value, int status) {
        if (check) check(value, status);
        *state = 2;
      };
      if (write) host->reg_write(address, data, done);
      else host->reg_read(address, done);
    }
    return *state == 2;
  };
}

std::function<bool()> expect_register(uint16_t address, uint32_t mask, uint32_t value, const char *what) {
  return register_step(address, false, 0, [=](uint32_t got, int status) {
    CHECK(status == ST_OK, "%s: read of 0x%04x answered with status 0x%02x", what, address, status);
    CHECK((got & mask) == value, "%s: register 0x%04x is 0x%08x, expected 0x%08x under mask 0x%08x", what, address,
          got, value, mask);
  });
}

std::function<bool()> write_register(uint16_t address, uint32_t data, const char *what) {
  return register_step(address, true, data, [=](uint32_t, int status) {
    CHECK(status == ST_OK, "%s: write of 0x%04x answered with status 0x%02x", what, address, status);
  });
}

// Reads a register until the condition holds, at most for the given time
std::function<bool()> poll_register(uint16_t address, std::function<bool(uint32_t)> condition, double timeout_us,
                                    const char *what) {
  auto state = std::make_shared<int>(0);
  auto start = std::make_shared<double>(-1);
  return [=]() {
    if (*start < 0) *start = now_us();
    if (*state == 0) {
      *state = 1;
      host->reg_read(address, [=](uint32_t value, int status) {
        if (status == ST_OK && condition(value)) *state = 3;
        else if (now_us() - *start > timeout_us) {
          check_fail("%s: register 0x%04x still 0x%08x after %.0f us", what, address, value, timeout_us);
          *state = 3;
        } else {
          *state = 0;
        }
      });
    }
    return *state == 3;
  };
}

void plan_setup() {
  steps.push_back(expect_register(0x0000, 0xFFFFFFFF, 0x544F4501, "identification"));
  uint32_t variant_word = (uint32_t(variant ? 2048 : 1024) << 16) | (uint32_t(variant ? 10 : 12) << 8) | variant;
  steps.push_back(expect_register(0x0004, 0xFFFFFFFF, variant_word, "variant"));

  // A reset ends any MDIO frame, and a frame left running would still be busy here, well
  // inside the 28.4 us that it lasts
  steps.push_back(expect_register(0x9004, 0x80000000, 0, "MDIO idle after reset"));
  steps.push_back(write_register(0x9008, 0, "PHY reset release"));
  for (int port = 0; port < PORTS; port++) {
    uint16_t base = uint16_t(0x1000 + 0x100 * port);
    steps.push_back(write_register(base + 0x00, uint32_t(station_mac(port)), "station address"));
    steps.push_back(write_register(base + 0x04, uint32_t(station_mac(port) >> 32), "station address"));
    steps.push_back(expect_register(base + 0x04, 0xFFFF, uint32_t(station_mac(port) >> 32), "station address"));
  }
  steps.push_back(poll_register(0x0008, [](uint32_t v) { return ((v >> 8) & 0xF) == 0xF; }, 300, "receive clocks up"));
  steps.push_back([] {
    phase = INSTALL;
    return true;
  });
}

void in_background(StepQueue sequence) {
  auto queue = std::make_shared<StepQueue>(std::move(sequence));
  watchers.push_back([queue] {
    while (!queue->empty() && queue->front()()) queue->pop_front();
    return queue->empty();
  });
}

// An audit result comes at the end of the next full sweep pass, up to two passes after the request
void plan_audit_request(StepQueue &queue, int channel) {
  queue.push_back(write_register(uint16_t(0x2010 + 0x100 * channel), 1, "audit request"));
}

void plan_audit_result(StepQueue &queue, int channel, bool closed) {
  uint16_t base = uint16_t(0x2000 + 0x100 * channel);
  auto tallies = std::make_shared<std::vector<uint32_t>>(8);
  queue.push_back(poll_register(base + 0x10, [](uint32_t v) { return (v & 3) == 2; }, 4000, "audit result"));
  const uint16_t offsets[7] = {0x10, 0x14, 0x18, 0x1C, 0x00, 0x04, 0x08};
  for (int i = 0; i < 7; i++)
    queue.push_back(register_step(base + offsets[i], false, 0, [=](uint32_t value, int status) {
      CHECK(status == ST_OK, "audit of channel %d: read of 0x%04x answered 0x%02x", channel, base + offsets[i], status);
      (*tallies)[i] = value;
    }));
  queue.push_back([=] {
    uint32_t audit_free = (*tallies)[1] + (audit_off_by_one ? 1 : 0);
    uint32_t audited = audit_free + (*tallies)[2] + (*tallies)[3];
    uint32_t counted = (*tallies)[4] + (*tallies)[5] + (*tallies)[6];
    log_line("audit of channel %d: control 0x%x, audit %u free %u chained %u held, counters %u %u %u", channel,
             (*tallies)[0], audit_free, (*tallies)[2], (*tallies)[3], (*tallies)[4], (*tallies)[5], (*tallies)[6]);
    CHECK((*tallies)[0] & 4, "audit of channel %d reports unbalanced (control 0x%08x)", channel, (*tallies)[0]);
    CHECK(audited == PAGES, "audit of channel %d: free %u + chained %u + held %u = %u, not %d", channel, audit_free,
          (*tallies)[2], (*tallies)[3], audited, PAGES);
    CHECK(counted == PAGES, "channel %d: counters free %u + chained %u + held %u = %u, not %d", channel,
          (*tallies)[4], (*tallies)[5], (*tallies)[6], counted, PAGES);
    if (closed)
      CHECK(audit_free == PAGES && (*tallies)[4] == PAGES,
            "channel %d: %u pages free by audit, %u by counter after every connection closed", channel, audit_free,
            (*tallies)[4]);
    uint32_t moved = planted_page_error && closed ? 1 : 0;
    reference_pages(channel, (*tallies)[4] - moved, (*tallies)[5] + moved, (*tallies)[6], closed);
    return true;
  });
}

// An audit that meets an uncorrectable entry counts it in no state and reports unbalanced
void plan_unbalanced_audit(StepQueue &queue, int channel, uint32_t expected_sum) {
  uint16_t base = uint16_t(0x2000 + 0x100 * channel);
  auto tallies = std::make_shared<std::vector<uint32_t>>(4);
  plan_audit_request(queue, channel);
  queue.push_back(poll_register(base + 0x10, [](uint32_t v) { return (v & 3) == 2; }, 4000, "audit result"));
  for (int i = 0; i < 4; i++)
    queue.push_back(register_step(base + 0x10 + 4 * i, false, 0, [=](uint32_t value, int) { (*tallies)[i] = value; }));
  queue.push_back([=] {
    uint32_t sum = (*tallies)[1] + (*tallies)[2] + (*tallies)[3];
    log_line("audit of channel %d with a bad entry: control 0x%x, %u free %u chained %u held", channel, (*tallies)[0],
             (*tallies)[1], (*tallies)[2], (*tallies)[3]);
    CHECK(!((*tallies)[0] & 4), "audit of channel %d with a bad entry reports balanced", channel);
    CHECK(sum == expected_sum && (*tallies)[1] <= PAGES && (*tallies)[2] <= PAGES && (*tallies)[3] <= PAGES,
          "audit of channel %d with a bad entry: tallies %u + %u + %u = %u, expected %u", channel, (*tallies)[1],
          (*tallies)[2], (*tallies)[3], sum, expected_sum);
    return true;
  });
}

// CHECKS AND EVENTS OF THE ADMISSION, REFRESH WATCH AND IDLE RECORD CASES
bool plan_counter_check(StepQueue &queue, const std::string &action, const std::vector<std::string> &a) {
  if (action == "expect_offloaded" && (a.size() == 1 || a.size() == 2)) {
    int port = int(number(a[0])) & 3;
    uint64_t least = a.size() == 2 ? uint64_t(number(a[1])) : 0;
    auto room_drops = std::make_shared<uint32_t>(0);
    queue.push_back(register_step(uint16_t(0x700C + 0x100 * port), false, 0, [=](uint32_t value, int status) {
      CHECK(status == ST_OK, "read of ROOM_DROPS of port %d answered with status 0x%02x", port, status);
      *room_drops = value;
    }));
    queue.push_back(register_step(uint16_t(0x7000 + 0x100 * port), false, 0, [=](uint32_t value, int status) {
      const Peer &peer = *peers[port];
      CHECK(status == ST_OK, "read of OFFLOADED of port %d answered with status 0x%02x", port, status);
      log_line("port %d: OFFLOADED %u, ROOM_DROPS %u, the peer sent %llu segments of open flows and %llu loaded "
               "bursts", port, value, *room_drops, (unsigned long long)peer.offloaded_sent,
               (unsigned long long)peer.loaded_bursts);
      CHECK(value == peer.offloaded_sent, "port %d: OFFLOADED is %u, but the peer sent %llu segments of open flows",
            port, value, (unsigned long long)peer.offloaded_sent);
      CHECK(peer.loaded_bursts >= least,
            "port %d: %llu bursts of two full segments and a pure ACK under transmit load, the case needs %llu", port,
            (unsigned long long)peer.loaded_bursts, (unsigned long long)least);
    }));
  } else if (action == "expect_refresh_gap" && a.size() == 1) {
    // One refresh interval is 488 mem cycles (97.6 osc cycles), a refresh is never more than one
    // interval late, and the toggle takes up to two osc cycles more through its synchronizer.
    int channel = int(number(a[0])) & 1;
    uint16_t address = uint16_t(0x3018 + 0x100 * channel);
    queue.push_back(register_step(address, false, 0, [=](uint32_t value, int status) {
      CHECK(status == ST_OK, "read of LONGEST_GAP of channel %d answered with status 0x%02x", channel, status);
      log_line("SDRAM channel %d: LONGEST_GAP %u osc cycles, %d refreshes since configuration", channel, value,
               refresh_count[channel]);
      CHECK(value >= 96 && value <= 198,
            "SDRAM channel %d: LONGEST_GAP is %u osc cycles, expected 96 to 198 (one to two refresh intervals)",
            channel, value);
    }));
  } else {
    return false;
  }
  return true;
}

// Installs a slot while the card answers ST_BUSY, from the first double error counted on the channel
void install_after_error(Connection *c, int channel, double deadline_us) {
  struct Progress {
    bool counted = false, reading = false;
    double start_us = -1, first_us = -1, next_us = 0;
    int busy = 0;
  };
  auto progress = std::make_shared<Progress>();
  c->after_error = c->conn;
  uint16_t double_errors = uint16_t(0x2024 + 0x100 * channel);
  watchers.push_back([=] {
    Progress &p = *progress;
    if (p.start_us < 0) p.start_us = now_us();
    if (!p.counted) {
      if (now_us() > p.start_us + 4000) {
        check_fail("DOUBLE_ERRORS of channel %d still 0 after 4,000 us", channel);
        return true;
      }
      if (!p.reading) {
        p.reading = true;
        host->reg_read(double_errors, [=](uint32_t value, int status) {
          progress->reading = false;
          if (status != ST_OK || value == 0) return;
          progress->counted = true;
          log_line("DOUBLE_ERRORS of channel %d reads %u, connection %d is installed from now on", channel, value,
                   c->conn);
        });
      }
      return false;
    }

    if (c->state == Connection::INSTALLING) return false;
    if (c->state == Connection::OPEN) {
      log_line("connection %d installed %.1f us after the first try, %d ST_BUSY answers before", c->conn,
               now_us() - p.first_us, p.busy);
      return true;
    }
    if (c->state != Connection::WAITING) {
      check_fail("connection %d: install refused after %d ST_BUSY answers, expected ST_BUSY until the record is "
                 "reclaimed and then ST_OK", c->conn, p.busy);
      return true;
    }
    if (c->busy_seen) {
      p.busy++;
      c->busy_seen = false;
    }
    if (p.first_us >= 0 && now_us() > p.first_us + deadline_us) {
      check_fail("connection %d: still ST_BUSY %.0f us after the first install, %d tries", c->conn, deadline_us,
                 p.busy);
      return true;
    }
    if (now_us() < p.next_us) return false;
    if (p.first_us < 0) p.first_us = now_us();
    p.next_us = now_us() + 100;
    host->install(*c);
    return false;
  });
}

bool run_staged_event(Event &e) {
  const auto &a = e.args;
  if (e.action == "board_reset" && a.size() == 2 && (a[1] == "odd" || a[1] == "even")) {
    refresh_reset_channel = int(number(a[0])) & 1;
    refresh_reset_parity = a[1] == "odd" ? 1 : 0;
    refresh_reset_armed = true;

    // The traffic phase holds until the card starts a new link session, which clears the watchers
    watchers.push_back([] { return false; });
  } else if (e.action == "install_after_error" && a.size() == 3) {
    Connection *c = connection(a[0]);
    if (c) install_after_error(c, int(number(a[1])) & 1, number(a[2]));
  } else {
    return false;
  }
  return true;
}

// REGISTER CHECKS OF A CASE
uint32_t parse_word(const std::string &text) { return uint32_t(strtoul(text.c_str(), nullptr, 0)); }

int access_status(const std::string &name) {
  if (name == "ok") return ST_OK;
  if (name == "error") return ST_BAD_ARG;
  if (name == "timeout") return ST_REG_TIMEOUT;
  fatal_config("unknown access status " + name);
  return ST_OK;
}

// Returns false for an action that is not a register check
bool plan_register_check(StepQueue &queue, const std::string &action, const std::vector<std::string> &a) {
  if (plan_counter_check(queue, action, a)) return true;
  if (action == "expect_reg" && (a.size() == 2 || a.size() == 3)) {
    uint16_t address = uint16_t(parse_word(a[0]));
    uint32_t mask = a.size() == 3 ? parse_word(a[2]) : 0xFFFFFFFF;
    queue.push_back(expect_register(address, mask, parse_word(a[1]), "register check"));
  } else if (action == "expect_reg_range" && a.size() == 3) {
    uint16_t address = uint16_t(parse_word(a[0]));
    uint32_t low = parse_word(a[1]), high = parse_word(a[2]);
    queue.push_back(register_step(address, false, 0, [=](uint32_t value, int status) {
      CHECK(status == ST_OK, "read of 0x%04x answered with status 0x%02x", address, status);
      CHECK(value >= low && value <= high, "register 0x%04x is %u, expected %u to %u", address, value, low, high);
      log_line("register 0x%04x reads %u", address, value);
    }));
  } else if (action == "expect_access" && a.size() == 4 && (a[0] == "read" || a[0] == "write")) {
    bool write = a[0] == "write";
    uint16_t address = uint16_t(parse_word(a[1]));
    uint32_t data = parse_word(a[2]);
    int expected = access_status(a[3]);
    queue.push_back(register_step(address, write, data, [=](uint32_t, int status) {
      CHECK(status == expected, "%s of 0x%04x answered with status 0x%02x, expected 0x%02x", write ? "write" : "read",
            address, status, expected);
    }));
  } else if (action == "write_reg" && a.size() == 2) {
    queue.push_back(write_register(uint16_t(parse_word(a[0])), parse_word(a[1]), "register write"));
  } else if (action == "wait_reg" && (a.size() == 3 || a.size() == 4)) {
    uint16_t address = uint16_t(parse_word(a[0]));
    uint32_t value = parse_word(a[1]);
    uint32_t mask = a.size() == 4 ? parse_word(a[3]) : 0xFFFFFFFF;
    queue.push_back(poll_register(address, [=](uint32_t v) { return (v & mask) == value; }, number(a[2]),
                                  "register wait"));
  } else {
    return false;
  }
  return true;
}

void plan_audit(StepQueue &queue, int channel, bool closed) {
  plan_audit_request(queue, channel);
  plan_audit_result(queue, channel, closed);
}

// Waits until the host link has nothing queued or unacknowledged and then for the given time
std::function<bool()> wait_link_idle(double settle_us, double timeout_us) {
  auto start = std::make_shared<double>(-1), idle_since = std::make_shared<double>(-1);
  return [=]() {
    if (*start < 0) *start = now_us();
    if (!link->idle() || host->busy()) {
      *idle_since = -1;
      if (now_us() - *start <= timeout_us) return false;
      check_fail("host link not idle within %.0f us at the end of the run, FRAMES_IN cannot be checked", timeout_us);
      return true;
    }
    if (*idle_since < 0) *idle_since = now_us();
    return now_us() >= *idle_since + settle_us;
  };
}

// Host link counts at the card's last cold reset of its link
HostLink::Counts card_session_counts;

void plan_report() {
  for (const Event &e : final_checks) plan_register_check(steps, e.action, e.args);

  // FRAMES_IN counts every frame that the card accepted since its last cold reset. A frame that
  // the host saw acknowledged was accepted, and one that the host dropped unacknowledged at its
  // own cold reset may have been. The request frame may or may not be counted yet.
  steps.push_back(wait_link_idle(2, 200));
  auto acknowledged = std::make_shared<uint64_t>(0), abandoned = std::make_shared<uint64_t>(0);
  steps.push_back([=] {
    *acknowledged = link->counts.frames_acknowledged - card_session_counts.frames_acknowledged;
    *abandoned = link->counts.frames_abandoned - card_session_counts.frames_abandoned;
    return true;
  });
  static const char *names[] = {"frames in", "frames out", "CRC errors", "NAKs", "replays", "lock losses",
                                "retrains", "drops"};
  for (int i = 0; i < 8; i++)
    steps.push_back(register_step(uint16_t(0x6004 + 4 * i), false, 0, [=](uint32_t value, int status) {
      CHECK(status == ST_OK, "link counter read answered 0x%02x", status);
      log_line("card link counter %s: %u", names[i], value);
      if (i != 0) return;
      unsigned long long low = *acknowledged, high = *acknowledged + *abandoned + 1;
      log_line("host link: %llu frames acknowledged and %llu abandoned unacknowledged since the card's last cold "
               "reset, FRAMES_IN must lie from %llu to %llu", low, (unsigned long long)*abandoned, low, high);
      CHECK(status == ST_OK && value >= low && value <= high,
            "FRAMES_IN is %u, the host saw %llu frames acknowledged and %llu abandoned unacknowledged since the "
            "card's last cold reset, so it must lie from %llu to %llu", value, low, (unsigned long long)*abandoned,
            low, high);
    }));
  steps.push_back([] {
    phase = FINISHED;
    return true;
  });
}

// HOST LINK CASES
// Figures of the host link that a case asks for, measured on the pins and at the host and
// checked when the run ends.
struct TransmitPeriod {
  int length, first, last;
  double most_bytes;
};
std::vector<TransmitPeriod> transmit_periods;
std::map<int, std::vector<uint64_t>> transmit_ends[PORTS];  // end of each frame in byte times, by length
uint64_t transmit_bytes[PORTS] = {};

struct ArrivalRate {
  size_t first, last;
  double least_mfps;
};
std::vector<ArrivalRate> arrival_rates;

struct LinkExpectation {
  std::string field;
  uint64_t low, high;
};
std::vector<LinkExpectation> link_expectations;

// Called at the end of every frame on the transmit pins. Every byte time is either a frame byte
// or counted in idle, so the sum is an exact byte clock of the port.
void transmit_frame_timed(int port, size_t frame_bytes, int idle) {
  transmit_bytes[port] += idle + frame_bytes;
  if (frame_bytes >= 12) transmit_ends[port][int(frame_bytes) - 12].push_back(transmit_bytes[port]);
}

const uint64_t *link_count(const std::string &field) {
  static const std::map<std::string, uint64_t HostLink::Counts::*> fields = {
      {"frames_sent", &HostLink::Counts::frames_sent}, {"frames_replayed", &HostLink::Counts::frames_replayed},
      {"naks_received", &HostLink::Counts::naks_received}, {"far_retrains", &HostLink::Counts::far_retrains},
      {"lock_losses", &HostLink::Counts::lock_losses}, {"bad_headers_sent", &HostLink::Counts::bad_headers_sent},
      {"cold_sessions", &HostLink::Counts::cold_sessions}};
  auto found = fields.find(field);
  if (found == fields.end()) fatal_config("unknown host link count " + field);
  return found == fields.end() ? nullptr : &(link->counts.*(found->second));
}

Bytes raw_outbound(int port, int length, int fill) {
  Bytes frame;
  put48(frame, 0x02BB00000000ull | port);
  put48(frame, station_mac(port));
  put16(frame, RAW_ETHERTYPE);
  for (int i = 14; i < length; i++) frame.push_back(uint8_t(fill >= 0 ? fill : random_source->next()));
  return frame;
}

// COLD RESET OF THE HOST AFTER A FRAME
// The frame ahead of the INIT may reach its port whole or not at all, and never after a frame
// of the new session on that port.
struct FrameBeforeInit {
  enum State { NONE, PENDING, ARRIVED, ABSENT } state = NONE;
  Bytes frame;
  bool bad = false;  // sent with a bad CRC, so it must never arrive
};
FrameBeforeInit before_init[PORTS];

struct InitRound {
  int port, length, offset;
  bool bad;
  int crc_errors, naks, nak_words, stale_naks;  // expected counts of a round with a bad frame, -1 when not given
};
std::deque<InitRound> init_rounds;
int init_round_number = 0;
const int ROUND_FRAMES_PER_PORT = 2;
const int ROUND_SHORTEST = 1200, ROUND_LONGEST = 1460;

// Returns true for the frame ahead of the INIT, which the peer and the reference model never see
bool frame_before_init(int port, const Bytes &frame) {
  FrameBeforeInit &b = before_init[port];
  if (b.state == FrameBeforeInit::NONE) return false;
  bool same_start = frame.size() >= 18 && std::equal(b.frame.begin(), b.frame.begin() + 18, frame.begin());
  if (b.state == FrameBeforeInit::PENDING && frame == b.frame) {
    b.state = FrameBeforeInit::ARRIVED;
    if (b.bad) check_fail("port %d: the frame sent with a bad CRC before the INIT was delivered", port);
    else log_line("port %d: the frame sent before the INIT arrived whole", port);
    return true;
  }
  if (same_start) {
    const char *how = b.state == FrameBeforeInit::PENDING ? "changed or cut"
                      : b.state == FrameBeforeInit::ABSENT ? "after a frame of the new session"
                                                           : "twice";
    check_fail("port %d: the frame sent before the INIT arrived %s (%zu bytes, %zu sent)", port, how, frame.size(),
               b.frame.size());
    return true;
  }
  if (b.state == FrameBeforeInit::PENDING && frame.size() >= 14 && get16(&frame[12]) == RAW_ETHERTYPE) {
    b.state = FrameBeforeInit::ABSENT;
    log_line("port %d: a frame of the new session came first, the frame sent before the INIT was dropped", port);
  }
  return false;
}

int round_frames_pending() {
  int pending = 0;
  for (Peer *peer : peers) pending += int(peer->raw_pending());
  return pending;
}

// The card's NAK of the bad frame, if it makes one, may leave before the card has seen the INIT,
// arrive at the cold host ahead of the card's INIT of the new session, or follow that INIT
void check_bad_round(const InitRound &r, uint32_t crc_errors, uint32_t counted, uint64_t naks_at_start) {
  unsigned long long before = link->naks_at_init - naks_at_start;
  unsigned long long exchange = link->naks_at_running - link->naks_at_init;
  unsigned long long after = link->counts.naks_received - link->naks_at_running;
  unsigned long long words = before + exchange + after;
  log_line("round %d: INIT %d words after the CRC word of a bad frame, CRC_ERRORS counted %u, NAKS counted %u, NAK "
           "words at the host %llu (%llu before the INIT, %llu in the exchange, %llu after the card's INIT of the new "
           "session)", init_round_number, r.offset, crc_errors, counted, words, before, exchange, after);
  if (words > 0)
    log_line("round %d: the last NAK word named %d and arrived %.3f us after the INIT left", init_round_number,
             link->last_nak, (double(link->last_nak_ps) - double(link->init_ps)) * 1e-6);
  if (r.crc_errors >= 0)
    CHECK(crc_errors == uint32_t(r.crc_errors), "round %d (INIT %d words after the CRC word of a bad frame): "
          "CRC_ERRORS counted %u, expected %d", init_round_number, r.offset, crc_errors, r.crc_errors);
  if (r.naks >= 0)
    CHECK(counted == uint32_t(r.naks), "round %d (INIT %d words after the CRC word of a bad frame): NAKS counted %u, "
          "expected %d", init_round_number, r.offset, counted, r.naks);
  if (r.nak_words >= 0)
    CHECK(words == uint64_t(r.nak_words), "round %d (INIT %d words after the CRC word of a bad frame): the host "
          "received %llu NAK words, expected %d", init_round_number, r.offset, words, r.nak_words);
  if (r.stale_naks >= 0)
    CHECK(after == uint64_t(r.stale_naks), "round %d (INIT %d words after the CRC word of a bad frame): %llu NAK "
          "words after the card's INIT of the new session, expected %d", init_round_number, r.offset, after,
          r.stale_naks);
}

// Rounds run one at a time. Each waits for an idle link, sends its frame with the INIT behind it,
// waits for the new session and then sends two long raw frames to every port.
void run_init_rounds() {
  struct Progress {
    int step = 0;
    uint64_t since_ps = 0;
    int old_session = 0;
    uint64_t naks = 0, replayed = 0;
    // CRC_ERRORS and NAKS of the card, read before and after a round with a bad frame
    bool counters_asked = false, counters_read = false;
    uint32_t before[2] = {}, after[2] = {};
  };
  auto p = std::make_shared<Progress>();
  watchers.push_back([p] {
    if (init_rounds.empty()) return true;
    const InitRound &r = init_rounds.front();
    if (!p->since_ps) p->since_ps = now_ps;
    double waited_us = (now_ps - p->since_ps) * 1e-6;
    const int total = ROUND_FRAMES_PER_PORT * PORTS;
    int round = init_round_number + (p->step == 0 ? 1 : 0);
    auto stop = [round, &r](const char *what, double limit_us) {
      check_fail("round %d (INIT %d words after the CRC word): %s after %.0f us", round, r.offset, what, limit_us);
      init_rounds.clear();
      return true;
    };

    auto read_counters = [p](uint32_t *values) {
      p->counters_asked = true;
      p->counters_read = false;
      for (int i = 0; i < 2; i++)
        host->reg_read(uint16_t(0x600C + 4 * i), [p, values, i](uint32_t data, int status) {
          CHECK(status == ST_OK, "link counter read answered with status 0x%02x", status);
          values[i] = data;
          p->counters_read = i == 1;
        });
    };

    switch (p->step) {
      case 0:
        if (!link->running() || host->busy() || !link->idle()) {
          if (waited_us > 200) return stop("the link is still busy", 200);
          return false;
        }
        if (r.bad && !p->counters_asked) {
          read_counters(p->before);
          return false;
        }
        p->counters_asked = false;
        init_round_number++;
        p->old_session = link->far_session();
        p->naks = link->counts.naks_received;
        p->replayed = link->counts.frames_replayed;
        before_init[r.port] = {FrameBeforeInit::PENDING, raw_outbound(r.port, r.length, -1), r.bad};
        log_line("round %d: raw frame of %d bytes to port %d%s, then the host's INIT %d words after its CRC word",
                 init_round_number, r.length, r.port, r.bad ? " with a bad CRC" : "", r.offset);
        host->raw_then_cold_reset(r.port, before_init[r.port].frame, r.offset, r.bad);
        p->step = 1;
        p->since_ps = now_ps;
        return false;

      case 1:
        if (link->cold_reset_waiting()) {
          if (waited_us > 100) return stop("the frame ahead of the INIT has not left", 100);
          return false;
        }
        p->step = 2;
        p->since_ps = now_ps;
        return false;

      case 2: {
        if (!link->running()) {
          if (waited_us > 100) return stop("the INIT exchange has not ended", 100);
          return false;
        }
        int session = link->far_session();
        log_line("round %d: new session running after %.1f us, card session %d", init_round_number, waited_us,
                 session);
        CHECK(session == ((p->old_session + 1) & 0x3FF),
              "round %d: the card's session went from %d to %d, it must step by one at the host's INIT",
              init_round_number, p->old_session, session);
        for (int port = 0; port < PORTS; port++)
          for (int n = 0; n < ROUND_FRAMES_PER_PORT; n++) {
            int length = ROUND_SHORTEST + int(random_source->below(ROUND_LONGEST - ROUND_SHORTEST + 1));
            Bytes frame = raw_outbound(port, length, -1);
            host->send_raw(port, frame);
            peers[port]->expect_raw(frame);
          }
        p->step = 3;
        p->since_ps = now_ps;
        return false;
      }

      default: {
        int pending = round_frames_pending();
        unsigned long long naks = link->counts.naks_received - p->naks;
        unsigned long long replayed = link->counts.frames_replayed - p->replayed;
        if (pending > 0) {
          if (waited_us <= 300) return false;
          check_fail("round %d (INIT %d words after the CRC word): %d of %d frames of the new session reached their "
                     "ports in 300 us, the host got %llu NAKs and replayed %llu frames", round, r.offset,
                     total - pending, total, naks, replayed);
          init_rounds.clear();
          return true;
        }
        if (r.bad && !p->counters_asked) {
          read_counters(p->after);
          return false;
        }
        if (r.bad && !p->counters_read) return false;
        p->counters_asked = false;
        const FrameBeforeInit &b = before_init[r.port];
        log_line("round %d: INIT %d words after the CRC word, frame before it %s, %d of %d frames of the new session "
                 "delivered in %.1f us, %llu NAKs, %llu frames replayed", init_round_number, r.offset,
                 b.state == FrameBeforeInit::ARRIVED ? "delivered whole" : "dropped", total, total, waited_us, naks,
                 replayed);
        if (r.bad) check_bad_round(r, p->after[0] - p->before[0], p->after[1] - p->before[1], p->naks);
        init_rounds.pop_front();
        p->step = 0;
        p->since_ps = 0;
        return init_rounds.empty();
      }
    }
  });
}

// Returns false for an event that is not one of these
bool host_link_event(const Event &e) {
  const auto &a = e.args;
  auto arg = [&](size_t i) { return i < a.size() ? number(a[i]) : 0.0; };

  if (e.action == "payload_queue" && a.size() == 1) {
    host->payload_depth = int(arg(0));
  } else if (e.action == "raw_burst" && a.size() == 2) {
    int port = int(arg(0)) & 3;
    for (int n = 0; n < int(arg(1)); n++) {
      Bytes frame = raw_outbound(port, raw_length, -1);
      host->send_raw(port, frame);
      peers[port]->expect_raw(frame);
    }
  } else if (e.action == "raw_pattern" && a.size() == 3) {
    int port = int(arg(0)) & 3;
    Bytes frame = raw_outbound(port, int(arg(1)), int(parse_word(a[2])) & 0xFF);
    host->send_raw(port, frame);
    peers[port]->expect_raw(frame);
  } else if (e.action == "min_burst" && a.size() == 2) {
    // The frames of the peer's flood, queued all at once, so they leave with the least gap
    int port = int(arg(0)) & 3;
    for (int n = 0; n < int(arg(1)); n++) {
      Bytes frame;
      put48(frame, station_mac(port));
      put48(frame, 0x020000000000ull | (0xF0 + port));
      put16(frame, 0x0800);
      while (frame.size() < 60) frame.push_back(0);
      frame[14] = 0x46;
      peers[port]->send_raw(frame);
      peers[port]->flood_frames++;
    }

    // The audit's register traffic would share the outbound link with the burst, so the run
    // waits for every frame, or 300 us, before it closes
    uint64_t until_ps = now_ps + 300000000ull;
    watchers.push_back([until_ps] {
      uint64_t sent = 0;
      for (Peer *peer : peers) sent += peer->flood_frames;
      return host->flood_arrivals.size() >= sent || now_ps >= until_ps;
    });
  } else if (e.action == "link_bad_header" && (a.size() == 2 || a.size() == 3)) {
    static const std::map<std::string, HostLink::HeaderFault> faults = {
        {"check", HostLink::HEADER_CHECK}, {"vc", HostLink::HEADER_VC}, {"zero", HostLink::HEADER_ZERO},
        {"long", HostLink::HEADER_LONG}};
    auto found = faults.find(a[0]);
    if (found == faults.end()) fatal_config("unknown header fault " + a[0]);
    else link->bad_header(found->second, int(arg(1)), a.size() == 3 ? int(arg(2)) : -1);
  } else if (e.action == "descriptor_length" && a.size() == 2) {
    int length = int(arg(0)), slot = int(arg(1));
    Bytes body;
    put8(body, OP_CLOSE);
    put8(body, 0);
    put16(body, slot);
    body.resize(length, 0);
    host->send_descriptor_frame(body, length == 44, [length, slot](const uint8_t *cpl) {
      log_line("host: descriptor frame of %d bytes, close of slot %d, answered op 0x%02x status 0x%02x", length, slot,
               cpl[0], cpl[2]);
      CHECK(cpl[0] == CPL_CLOSE && get16(cpl + 4) == uint32_t(slot),
            "descriptor frame of 44 bytes closing slot %d answered with op 0x%02x for slot %u", slot, cpl[0],
            get16(cpl + 4));
    });
  } else if (e.action == "init_after_frame" && (a.size() == 3 || (a.size() % 2 == 0 && a[3] == "bad"))) {
    int length = int(arg(1)), offset = int(arg(2));
    if (length < 60 || length > 1460 || offset < 1)
      fatal_config("init_after_frame needs a frame of 60 to 1,460 bytes and an offset of at least 1");
    InitRound round = {int(arg(0)) & 3, length, offset, a.size() > 3, -1, -1, -1, -1};
    for (size_t i = 4; i + 1 < a.size(); i += 2) {
      if (a[i] == "crc_errors") round.crc_errors = int(arg(i + 1));
      else if (a[i] == "naks") round.naks = int(arg(i + 1));
      else if (a[i] == "nak_words") round.nak_words = int(arg(i + 1));
      else if (a[i] == "stale_naks") round.stale_naks = int(arg(i + 1));
      else fatal_config("unknown init_after_frame count " + a[i]);
    }
    for (auto &c : connections)
      if (c->state != Connection::WAITING && c->state != Connection::CLOSED && c->state != Connection::REFUSED)
        fatal_config("init_after_frame needs a run without open connections");
    if (init_rounds.empty()) run_init_rounds();
    init_rounds.push_back(round);
  } else if (e.action == "tx_period" && a.size() == 4) {
    transmit_periods.push_back({int(arg(0)), int(arg(1)), int(arg(2)), arg(3)});
  } else if (e.action == "host_rx_rate" && a.size() == 3) {
    arrival_rates.push_back({size_t(arg(0)), size_t(arg(1)), arg(2)});
  } else if (e.action == "link_expect" && a.size() == 3) {
    link_count(a[0]);
    link_expectations.push_back({a[0], uint64_t(arg(1)), uint64_t(arg(2))});
  } else {
    return false;
  }
  return true;
}

void check_host_link_figures() {
  for (const TransmitPeriod &p : transmit_periods)
    for (int port = 0; port < PORTS; port++) {
      const std::vector<uint64_t> &ends = transmit_ends[port][p.length];
      if (int(ends.size()) < p.last || p.last <= p.first) {
        check_fail("port %d: %zu frames of %d bytes on the transmit pins, the period needs frames %d to %d", port,
                   ends.size(), p.length, p.first, p.last);
        continue;
      }
      // Other frames between them (pure ACKs) keep the wire busy and are taken out by their own byte times
      int others = 0;
      uint64_t other_bytes = 0;
      for (const auto &length : transmit_ends[port])
        if (length.first != p.length)
          for (uint64_t end : length.second)
            if (end > ends[p.first - 1] && end < ends[p.last - 1]) {
              others++;
              other_bytes += length.first + 12 + 12;
            }
      double period = double(ends[p.last - 1] - ends[p.first - 1] - other_bytes) / (p.last - p.first);
      uint64_t longest = 0;
      for (int n = p.first; n < p.last; n++) longest = std::max(longest, ends[n] - ends[n - 1]);
      log_line("port %d: %d-byte frames %d to %d every %.1f byte times (%.3f us) without %d other frames, longest gap "
               "%llu", port, p.length, p.first, p.last, period, period * 0.008, others, (unsigned long long)longest);
      CHECK(period <= p.most_bytes,
            "port %d: %d-byte frames %d to %d leave every %.1f byte times (%.3f us) without %d other frames, line "
            "rate is one every %.0f (%.3f us)",
            port, p.length, p.first, p.last, period, period * 0.008, others, p.most_bytes, p.most_bytes * 0.008);
    }

  // Least-squares slope of arrival time over frame number, which the jitter of the outbound
  // assembly moves far less than it moves the end points
  for (const ArrivalRate &r : arrival_rates) {
    const std::vector<uint64_t> &times = host->flood_arrivals;
    if (times.size() < r.last || r.last <= r.first) {
      check_fail("%zu minimum frames reached the host, the receive rate needs frames %zu to %zu", times.size(),
                 r.first, r.last);
      continue;
    }
    double count = double(r.last - r.first + 1), mean_n = 0, mean_t = 0;
    for (size_t n = r.first; n <= r.last; n++) {
      mean_n += n / count;
      mean_t += (times[n - 1] - times[r.first - 1]) / count;
    }
    double covariance = 0, variance = 0;
    for (size_t n = r.first; n <= r.last; n++) {
      double dn = n - mean_n, dt = double(times[n - 1] - times[r.first - 1]) - mean_t;
      covariance += dn * dt;
      variance += dn * dn;
    }
    double mfps = covariance > 0 ? 1e6 * variance / covariance : 0;
    double span_us = (times[r.last - 1] - times[r.first - 1]) * 1e-6;
    log_line("host: minimum frames %zu to %zu arrive at %.3f Mframes/s over %.1f us, first frame at %.1f us, last at "
             "%.1f us", r.first, r.last, mfps, span_us, times.front() * 1e-6, times.back() * 1e-6);
    CHECK(mfps >= r.least_mfps, "host: minimum frames %zu to %zu arrive at %.3f Mframes/s, the requirement is %.3f",
          r.first, r.last, mfps, r.least_mfps);
  }

  for (const LinkExpectation &x : link_expectations) {
    uint64_t value = *link_count(x.field);
    log_line("host link: %s %llu", x.field.c_str(), (unsigned long long)value);
    CHECK(value >= x.low && value <= x.high, "host link: %s is %llu, expected %llu to %llu", x.field.c_str(),
          (unsigned long long)value, (unsigned long long)x.low, (unsigned long long)x.high);
  }
}

// EVENTS
void run_event(Event &e) {
  e.done = true;
  log_line("event: %s", e.action.c_str());
  const auto &a = e.args;
  auto arg = [&](size_t i) { return i < a.size() ? number(a[i]) : 0.0; };
  if (run_staged_event(e)) return;

  if (host_link_event(e)) return;
  if (e.action == "link_crc") link->corrupt_frames(int(arg(0)));
  else if (e.action == "link_bad_run") link->corrupt_run(int(arg(0)));
  else if (e.action == "link_header") link->corrupt_header(int(arg(0)));
  else if (e.action == "lose_acks") link->lose_acks(int(arg(0)));
  else if (e.action == "link_clock_stop") {
    host_clock_stopped = true;
    host_clock_restart_ps = now_ps + uint64_t(arg(0) * 1000);
  } else if (e.action == "phy_clock_stop") {
    int port = int(arg(0));
    phy[port].clock_stopped = true;
    phy[port].restart_ps = now_ps + uint64_t(arg(1) * 1e6);
    tolerate_until_ps = std::max<uint64_t>(tolerate_until_ps, phy[port].restart_ps + 20000000ull);
  } else if (e.action == "flood") {
    peers[int(arg(0))]->flood_until_ps = now_ps + uint64_t(arg(1) * 1e6);
  } else if (e.action == "rx_error") phy[int(arg(0))].error_frames += std::max(1, int(arg(1)));
  else if (e.action == "rx_fcs") phy[int(arg(0))].fcs_frames += std::max(1, int(arg(1)));
  else if (e.action == "stall_vc") {
    int vc = int(arg(0));
    link->set_stall(vc, true);
    events.push_back({e.at_us + arg(1), "unstall_vc", {a[0]}});
  } else if (e.action == "unstall_vc") link->set_stall(int(arg(0)), false);
  else if (e.action == "stall_recv") {
    Connection *c = connection(a[0]);
    if (c) c->recv_stalled = true;
    events.push_back({e.at_us + arg(1), "unstall_recv", {a[0]}});
  } else if (e.action == "unstall_recv") {
    Connection *c = connection(a[0]);
    if (c) c->recv_stalled = false;
  } else if (e.action == "peer_window") {
    Connection *c = connection(a[0]);
    if (c) {
      bool opens = uint32_t(arg(1)) > c->peer_window_cap;
      c->peer_window_cap = uint32_t(arg(1));
      if (opens && c->state == Connection::OPEN) peers[c->port]->window_update(*c);
    }
  } else if (e.action == "reset") {
    static const std::map<std::string, int> bits = {{"osc", 0}, {"core", 1}, {"mem", 2}, {"link", 3},
                                                    {"rx0", 4}, {"rx1", 5}, {"rx2", 6}, {"rx3", 7}};
    auto found = bits.find(a.empty() ? "" : a[0]);
    if (found == bits.end()) {
      fatal_config("unknown reset domain");
      return;
    }
    tolerate_until_ps = now_ps + 40000000ull;
    if (found->first == "mem") {
      mem_reset_ps = now_ps;
      for (Peer *p : peers) p->allow_ident_gap();
    }
    last_reset = found->first;
    if (found->first == "core") core_reset_ps = now_ps;
    if (found->first == "link" && link_test == "stale_controls") link->stale_controls = true;
    int rx_port = found->second - 4;
    if (rx_port < 0) {
      host->reg_write(0x000C, 1u << found->second, nullptr);
    } else {
      rx_outage_until_ps[rx_port] = UINT64_MAX;
      host->reg_write(0x000C, 1u << found->second,
                      [rx_port](uint32_t, int) { rx_outage_until_ps[rx_port] = now_ps + RX_OUTAGE_PS; });
    }
  } else if (e.action == "audit") {
    StepQueue sequence;
    plan_audit(sequence, int(arg(0)), false);
    in_background(std::move(sequence));
  } else if (e.action == "audit_bad") {
    StepQueue sequence;
    plan_unbalanced_audit(sequence, int(arg(0)), uint32_t(arg(1)));
    in_background(std::move(sequence));
  } else if (e.action == "expect_reg" || e.action == "expect_reg_range" || e.action == "expect_access" ||
             e.action == "write_reg" || e.action == "wait_reg") {
    StepQueue sequence;
    if (!plan_register_check(sequence, e.action, a)) fatal_config("register check not understood: " + e.action);
    in_background(std::move(sequence));
  } else if (e.action == "reload") {
    uint32_t key = parse_word(a.empty() ? "0" : a[0]);
    host->reg_write(0x0010, key, [](uint32_t, int status) {
      CHECK(status == ST_OK, "write of RELOAD answered with status 0x%02x", status);
    });
  } else if (e.action == "bad_options") {
    Connection *c = connection(a.empty() ? "" : a[0]);
    if (c && c->state == Connection::OPEN) peers[c->port]->send_bad_options(*c);
    else check_fail("bad_options: connection %s is not open", a.empty() ? "" : a[0].c_str());
  } else if (e.action == "table_flip" && (a.size() == 3 || a.size() == 4) && (a[0] == "bucket" || a[0] == "record")) {
    int second = a.size() == 4 ? int(arg(3)) : -1;
    table_flips.push_back({a[0] == "record" ? 1 : 0, int(parse_word(a[1])), int(arg(2)), second});
    if (a.size() == 4)
      for (auto &c : connections)
        if (a[0] == "record" ? c->conn == int(parse_word(a[1])) : c->bucket_aimed) c->error_planted = true;
  } else if (e.action == "phy_interrupt") {
    int port = int(arg(0)) & 3;
    phy_interrupt_low |= 1 << port;
    phy_interrupt_until_ps[port] = now_ps + uint64_t(arg(1) * 1e6);
  } else if (e.action == "read_reg") {
    uint16_t address = uint16_t(strtoul(a[0].c_str(), nullptr, 0));
    host->reg_read(address, [address](uint32_t value, int status) {
      log_line("register 0x%04x reads 0x%08x, status 0x%02x", address, value, status);
    });
  } else if (e.action == "mdio_check") {
    StepQueue sequence;
    auto idle = [](uint32_t v) { return !(v >> 31); };
    sequence.push_back(write_register(0x9000, (2u << 30) | (1u << 21) | (2u << 16), "MDIO read"));
    sequence.push_back(poll_register(0x9004, idle, 100, "MDIO read"));
    sequence.push_back(expect_register(0x9004, 0xFFFF, 0x0141, "MDIO read of PHY 1 register 2"));
    sequence.push_back(write_register(0x9000, (1u << 30) | (1u << 29) | (3u << 21) | (4u << 16) | 0xBEEF,
                                      "MDIO write"));
    sequence.push_back(poll_register(0x9004, idle, 100, "MDIO write"));
    sequence.push_back(write_register(0x9000, (2u << 30) | (1u << 29) | (3u << 21) | (4u << 16), "MDIO read"));
    sequence.push_back(poll_register(0x9004, idle, 100, "MDIO read"));
    sequence.push_back(expect_register(0x9004, 0xFFFF, 0xBEEF, "MDIO read back of PHY 3 register 4"));
    sequence.push_back(expect_register(0x900C, 0xF, 0, "PHY interrupts"));
    in_background(std::move(sequence));
  } else if (e.action == "inject") {
    uint16_t address = uint16_t(0x2030 + 0x100 * int(arg(0)));
    host->reg_write(address, uint32_t(strtoul(a[1].c_str(), nullptr, 0)), [address](uint32_t, int status) {
      CHECK(status == ST_OK, "write of 0x%04x answered with status 0x%02x", address, status);
    });
  } else if (e.action == "install") {
    Connection *c = connection(a[0]);
    if (c) host->install(*c);
  } else if (e.action == "reinstall") {
    // Close the open flow of the slot with its payload still queued, then install the deferred one
    int conn = int(arg(0));
    Connection *old = nullptr, *next = nullptr;
    for (auto &c : connections) {
      if (c->conn != conn) continue;
      if (c->state == Connection::OPEN && !c->deferred) old = c.get();
      if (c->deferred && c->state == Connection::WAITING) next = c.get();
    }
    if (!old || !next) {
      check_fail("reinstall %d: no open flow or no deferred flow", conn);
      return;
    }
    uint64_t after = uint64_t(arg(1));
    watchers.push_back([old, next, after] {
      if (old->host_sent < after) return false;
      old->early_close = true;
      old->abandoned = true;
      host->close(*old);
      watchers.push_back([old, next] {
        if (old->state != Connection::CLOSED) return false;
        host->install(*next);
        return true;
      });
      return true;
    });
  } else if (e.action == "close") {
    Connection *c = connection(a[0]);
    if (c && c->state == Connection::OPEN) {
      c->early_close = true;
      host->close(*c);
    } else {
      log_line("close of connection %s skipped, it is not open", a[0].c_str());
    }
  } else if (e.action == "raw") {
    int port = int(arg(0));
    for (int n = 0; n < std::max(1, int(arg(1))); n++) {
      Bytes frame;
      put48(frame, 0x02BB00000000ull | port);
      put48(frame, station_mac(port));
      put16(frame, RAW_ETHERTYPE);
      for (int i = 14; i < raw_length; i++) frame.push_back(uint8_t(random_source->next()));
      host->send_raw(port, frame);
      peers[port]->expect_raw(frame);
      Bytes inbound;
      put48(inbound, station_mac(port));
      put48(inbound, 0x02BB00000000ull | port);
      put16(inbound, RAW_ETHERTYPE);
      for (int i = 14; i < raw_length; i++) inbound.push_back(uint8_t(random_source->next()));
      while (inbound.size() < 60) inbound.push_back(0);
      if (now_ps < rx_outage_until_ps[port]) deferred_raw.push_back({port, inbound});
      else peers[port]->send_raw(inbound);
      host->raw_expected[port].push_back(inbound);
    }
  } else {
    fatal_config("unknown event " + e.action);
  }
}

// A core reset loses every connection of the card. After a cold reset of the link alone the
// connections stay installed but lost frames in flight, so the host closes them.
void cold_reset_seen() {
  CHECK(last_reset == "core" || last_reset == "link" || phase < INSTALL,
        "the card started a new link session without a core or link reset");
  card_session_counts = link->counts;
  log_line("%s reset seen: round %d connections are abandoned", last_reset.c_str(), round_number);
  host->forget_everything();
  steps.clear();
  watchers.clear();
  for (auto &c : connections)
    if (c->round == round_number && c->state != Connection::WAITING) {
      c->abandoned = true;
      c->early_close = true;
      host->old_generations[c->conn].push_back(c->gen);
    }
  if (last_reset == "core") {
    for (Peer *p : peers) p->reset_after_core_reset();
    std::vector<Connection *> lost;
    for (auto &c : connections)
      if (c->abandoned) lost.push_back(c.get());
    reference_core_reset(lost);
  }
  close_abandoned = last_reset == "link";
  if (phase >= INSTALL) round_number++;
  phase = WAIT_LINK;
}

bool traffic_done() {
  for (auto &c : connections) {
    if (c->round != round_number || c->abandoned) continue;
    if (c->state == Connection::REFUSED || c->state == Connection::FAILED || c->state == Connection::CLOSED) continue;
    if (c->state != Connection::OPEN) return false;
    uint32_t end = uint32_t(c->snd_seq0 + c->send_bytes);
    if (c->host_sent < c->send_bytes || c->peer_received < c->send_bytes || c->notice_una != end) return false;
    if (c->host_received < c->recv_bytes) return false;
  }
  for (int port = 0; port < PORTS; port++)
    if (!host->raw_expected[port].empty() || peers[port]->raw_pending()) return false;
  for (auto &e : events)
    if (!e.done) return false;
  return watchers.empty() && !host->busy();
}

void advance() {
  for (size_t i = 0; i < watchers.size();)
    if (watchers[i]()) watchers.erase(watchers.begin() + i);
    else i++;
  while (!steps.empty() && steps.front()()) steps.pop_front();
  if (!steps.empty()) return;

  switch (phase) {
    case WAIT_LINK:
      if (link->running()) {
        phase = SETUP;
        plan_setup();
      }
      break;

    case INSTALL: {
      bool waiting = false;
      if (close_abandoned) {
        for (auto &c : connections)
          if (c->abandoned && c->state == Connection::OPEN) host->close(*c);
        for (auto &c : connections)
          if (c->abandoned && c->state == Connection::CLOSING) waiting = true;
        if (waiting) break;
        close_abandoned = false;
      }
      for (auto &c : connections) {
        if (c->round != round_number) continue;
        if (c->state == Connection::WAITING && !c->deferred) host->install(*c);
        if (c->state == Connection::INSTALLING) waiting = true;
      }
      if (!waiting) {
        phase = TRAFFIC;
        if (traffic_start_us < 0) traffic_start_us = now_us();
        log_line("traffic starts");
      }
      break;
    }

    case TRAFFIC: {
      // A run whose streams stop moving for 400 us has stalled, and waiting for the limit adds nothing
      static uint64_t last_progress = 0, last_change_ps = 0;
      uint64_t progress = host->notices + host->frames_in;
      for (auto &c : connections) progress += c->host_sent + c->peer_received + c->host_received;
      bool waiting = !watchers.empty();
      for (auto &e : events) waiting |= !e.done;
      if (progress != last_progress || last_change_ps == 0 || waiting) {
        last_progress = progress;
        last_change_ps = now_ps;
      } else if (now_ps > last_change_ps + 400000000ull) {
        check_fail("traffic has not moved for 400 us");
        for (auto &c : connections)
          if (c->round == round_number && !c->abandoned)
            log_line("conn %d: state %d sent %llu/%llu una +%u limit +%u peer got %llu, host got %llu/%llu", c->conn,
                     int(c->state), (unsigned long long)c->host_sent, (unsigned long long)c->send_bytes,
                     c->notice_una - c->snd_seq0, c->send_limit - c->snd_seq0, (unsigned long long)c->peer_received,
                     (unsigned long long)c->host_received, (unsigned long long)c->recv_bytes);
        break;
      }
      for (auto &e : events)
        if (!e.done && now_us() >= traffic_start_us + e.at_us) run_event(e);
      for (auto frame = deferred_raw.begin(); frame != deferred_raw.end();)
        if (now_ps >= rx_outage_until_ps[frame->first]) {
          peers[frame->first]->send_raw(frame->second);
          frame = deferred_raw.erase(frame);
        } else {
          frame++;
        }
      if (traffic_done()) {
        log_line("traffic complete, closing");
        phase = CLOSE;
        for (auto &c : connections)
          if (c->state == Connection::OPEN && !c->abandoned) host->close(*c);
      }
      break;
    }

    case CLOSE: {
      bool open = false;
      for (auto &c : connections)
        if (c->state == Connection::CLOSING && !c->abandoned) open = true;
      if (!open) {
        phase = AUDIT;
        for (int channel = 0; channel < CHANNELS; channel++) plan_audit_request(steps, channel);
        for (int channel = 0; channel < CHANNELS; channel++) plan_audit_result(steps, channel, true);
        steps.push_back([] {
          phase = REPORT;
          plan_report();
          return true;
        });
      }
      break;
    }

    default:
      break;
  }
}

// ETHERNET FRAMING AT THE PHY
struct PhyWire {
  Bytes out;
  size_t out_index = 0;
  int gap = 0;
  int error_at = -1;
  Bytes repeat;
  Bytes in;
  bool receiving = false;
  bool error_seen = false;
  int idle = 0;
  bool any_frame = false;
};
PhyWire wire[PORTS];

void wrap(PhyWire &w, const Bytes &frame, bool bad_fcs) {
  w.out.assign(7, 0x55);
  w.out.push_back(0xD5);
  w.out.insert(w.out.end(), frame.begin(), frame.end());
  uint32_t fcs = ~crc32_ethernet(frame.data(), frame.size());
  if (bad_fcs) fcs ^= 0x00010000;
  for (int i = 0; i < 4; i++) w.out.push_back(uint8_t(fcs >> (8 * i)));
  w.out_index = 0;
}

void card_wire_frame(int port, PhyWire &w) {
  const Bytes &b = w.in;
  bool preamble = b.size() >= 8;
  for (int i = 0; i < 7 && preamble; i++) preamble = b[i] == 0x55;
  preamble = preamble && b[7] == 0xD5;
  bool fcs_good = b.size() >= 8 + 64 && crc32_ethernet(&b[8], b.size() - 8) == 0xDEBB20E3u;
  if (!preamble || !fcs_good || w.error_seen) {
    if (now_ps < tolerate_until_ps) {
      log_line("port %d: cut frame of %zu bytes during a reset", port, b.size());
      return;
    }
    CHECK(preamble, "port %d: transmit frame without 7 preamble bytes and SFD", port);
    CHECK(fcs_good, "port %d: transmit frame of %zu bytes with a bad FCS or under 64 bytes", port, b.size());
    CHECK(!w.error_seen, "port %d: TX_ER asserted in a frame", port);
    return;
  }
  Bytes frame(b.begin() + 8, b.end() - 4);
  if (frame_before_init(port, frame)) return;
  peers[port]->card_frame(frame);
  reference_frame(port, frame, peers[port]->last_connection, peers[port]->last_ident_excused);
}

// The link model's counterexamples, staged at the host end
void setup_link_test() {
  if (link_test.empty() || link_test == "stale_controls") return;
  if (link_test == "resume_at_new_session") {
    link->slow_init_seen = true;
    link->on_cold_running = [] {
      if (host_clock_restart_ps) return;
      log_line("link test: forwarded clock stopped as the host starts operation");
      host_clock_stopped = true;
      host_clock_restart_ps = now_ps + 2000000;
    };
  } else if (link_test == "stale_init_answer") {
    link->ignore_seen_inits = 1;
    link->cold_after_init_seen = 5;
  } else if (link_test == "stale_seen") {
    link->hold_init = true;
    watchers.push_back([] {
      if (!link->far_session_known()) return false;
      int old = link->far_session();
      log_line("link test: card session %d seen, board reset", old);
      link->stale_echo = old;
      link->strict_echo = true;
      link->hold_init = false;
      board_reset = true;
      board_reset_until_ps = now_ps + 2000000;
      core_reset_ps = now_ps;
      watchers.push_back([old] {
        if (!link->far_session_known() || link->far_session() == old) return false;
        stale_release_ps = now_ps + 30000000;
        watchers.push_back([] {
          if (now_ps < stale_release_ps) return false;
          log_line("link test: the host echoes the card's new session");
          link->stale_echo = -1;
          return true;
        });
        return true;
      });
      return true;
    });
  } else {
    fatal_config("unknown link test " + link_test);
  }
}

}  // namespace

// DPI ENTRY POINTS
extern "C" {

void tb_init(const char *path, int seed_override, int variant_index) {
  case_name = path;
  variant = variant_index;
  page_size = variant ? 1024 : 4096;
  read_scenario(path);
  if (seed_override > 0) seed = uint64_t(seed_override);
  random_source = new Random(seed);
  link = new HostLink();
  host = new Host(*link);
  reference_init(variant);
  for (int port = 0; port < PORTS; port++) {
    reference_station(port, station_mac(port));
    peers[port] = new Peer(port, *random_source);
    peers[port]->station_mac = station_mac(port);
    peers[port]->host = host;
  }
  for (auto &c : connections) {
    prepare(*c);
    host->conns.push_back(c.get());
    peers[c->port]->attach(c.get());
  }
  link->on_cold_reset = cold_reset_seen;
  setup_link_test();
  apply_settings();
  host->on_conn_error = [](Connection &c, int status) {
    card_errors_seen++;
    c.state = Connection::FAILED;
    CHECK(card_errors_seen <= allow_card_errors, "card closed connection %d with status 0x%02x", c.conn, status);

    // A flow waiting for this slot is installed at once, and again after the slot is freed
    for (auto &next : connections)
      if (next->after_error == c.conn && next->state == Connection::WAITING) {
        Connection *failed = &c, *waiting = next.get();
        host->install(*waiting);
        watchers.push_back([failed, waiting] {
          if (waiting->state != Connection::WAITING) return waiting->state != Connection::INSTALLING;
          if (failed->state != Connection::CLOSED) return false;
          host->install(*waiting);
          return true;
        });
      }
  };
  printf("case %s seed %llu variant %c\n", path, (unsigned long long)seed, variant ? 'B' : 'A');
}

static bool host_word_seen = false;

void tb_host_receive(long long raw, long long time_ps) {
  now_ps = uint64_t(time_ps);
  host_word_seen = true;
  link->receive_raw(uint64_t(raw) & HostLink::WORD_MASK, true);
}

long long tb_host_transmit(long long time_ps) {
  now_ps = uint64_t(time_ps);
  if (!host_word_seen) link->receive_raw(0, false);
  host_word_seen = false;
  host->tick();
  return (long long)link->transmit_word();
}

int tb_phy_rx(int port, long long time_ps) {
  now_ps = uint64_t(time_ps);
  PhyWire &w = wire[port];
  if (w.out_index < w.out.size()) {
    int byte = w.out[w.out_index];
    int error = int(w.out_index) == w.error_at ? 1 : 0;
    if (++w.out_index == w.out.size()) {
      w.out.clear();
      w.out_index = 0;
      w.gap = 0;
      w.error_at = -1;
    }
    return 0x200 | (error << 8) | byte;
  }
  if (++w.gap <= 12) return 0;

  Bytes frame;
  if (!w.repeat.empty()) {
    frame.swap(w.repeat);
    wrap(w, frame, false);
  } else if (peers[port]->next_frame(frame)) {
    if (phy[port].error_frames > 0) {
      phy[port].error_frames--;
      w.repeat = frame;
      wrap(w, frame, false);
      w.error_at = 30;
    } else if (phy[port].fcs_frames > 0) {
      phy[port].fcs_frames--;
      w.repeat = frame;
      wrap(w, frame, true);
    } else {
      wrap(w, frame, false);
    }
  } else {
    return 0;
  }
  return tb_phy_rx(port, time_ps);
}

void tb_phy_tx(int port, int enable, int error, int data, long long time_ps) {
  now_ps = uint64_t(time_ps);
  PhyWire &w = wire[port];
  if (enable) {
    if (!w.receiving) {
      if (w.any_frame && now_ps >= tolerate_until_ps)
        CHECK(w.idle >= 12, "port %d: %d idle bytes between transmit frames", port, w.idle);
      w.receiving = true;
      w.error_seen = false;
      w.in.clear();
    }
    w.in.push_back(uint8_t(data));
    if (error) w.error_seen = true;
  } else {
    if (w.receiving) {
      w.receiving = false;
      w.any_frame = true;
      card_wire_frame(port, w);
      transmit_frame_timed(port, w.in.size(), w.idle);
      w.idle = 0;
    }
    w.idle++;
  }
}

// Bit 0 board reset, bit 1 finish, bit 2 forwarded clock stopped, bits 8 to 11 receive clock stopped,
// bits 12 to 15 PHY interrupt asserted
int tb_control(long long time_ps) {
  now_ps = uint64_t(time_ps);
  int control = 0;
  if (board_reset && now_ps > board_reset_until_ps) {
    board_reset = false;
    log_line("board reset released");
  }
  if (board_reset) control |= 1;

  if (host_clock_stopped && now_ps >= host_clock_restart_ps) host_clock_stopped = false;
  if (host_clock_stopped) control |= 4;
  for (int port = 0; port < PORTS; port++) {
    if (phy[port].clock_stopped && now_ps >= phy[port].restart_ps) phy[port].clock_stopped = false;
    if (phy[port].clock_stopped) control |= 1 << (8 + port);
    if ((phy_interrupt_low >> port & 1) && now_ps >= phy_interrupt_until_ps[port]) phy_interrupt_low &= ~(1 << port);
  }
  control |= phy_interrupt_low << 12;

  // A run goes on for 50 us after its first error, to show what follows from it
  static uint64_t first_failure_ps = 0;
  if (failure_count() > 0 && !first_failure_ps) first_failure_ps = now_ps;
  if (phase != FINISHED && failure_count() == 0) advance();
  if (phase == FINISHED || failure_count() >= 20) control |= 2;
  if (first_failure_ps && now_ps > first_failure_ps + 50000000ull) control |= 2;
  if (!expected_failure.empty() && failure_count() > 0) control |= 2;
  if (now_us() >= limit_us && !(control & 2)) {
    check_fail("time limit of %.0f us reached in phase '%s'", limit_us, phase_names[phase]);
    for (auto &c : connections)
      if (c->round == round_number && !c->abandoned)
        log_line("conn %d: state %d sent %llu/%llu una 0x%08x limit 0x%08x peer got %llu, host got %llu/%llu",
                 c->conn, int(c->state), (unsigned long long)c->host_sent, (unsigned long long)c->send_bytes,
                 c->notice_una - c->snd_seq0, c->send_limit - c->snd_seq0, (unsigned long long)c->peer_received,
                 (unsigned long long)c->host_received, (unsigned long long)c->recv_bytes);
    control |= 2;
  }
  return control;
}

int tb_table_flip(int *ram, int *address, int *first, int *second) {
  if (table_flips.empty()) return 0;
  const TableFlip &flip = table_flips.front();
  *ram = flip.ram;
  *address = flip.address;
  *first = flip.first;
  *second = flip.second;
  log_line("%s word 0x%03x of the connection table: bit %d%s flipped", flip.ram ? "record" : "bucket", flip.address,
           flip.first, flip.second >= 0 ? " and another" : "");
  table_flips.pop_front();
  return 1;
}

int tb_phy_ppb(int port) { return int(phy[port].ppm * 1000); }
int tb_host_ppb() { return int(host_ppm * 1000); }
int tb_planted_sdram() { return planted_sdram ? 1 : 0; }
long long tb_mem_reset_ps() { return (long long)mem_reset_ps; }
long long tb_core_reset_ps() { return (long long)core_reset_ps; }
long long tb_sdram_retention_ps() { return (long long)(sdram_retention_us * 1000000ull); }

// PROGRAMN must stay high apart from one pulse of 255 core cycles for each reload key written.
// Edges before the link runs are not counted, because the reload timer is only set by the
// core reset once the core clock runs.
void tb_programn(int level, long long time_ps) {
  now_ps = uint64_t(time_ps);
  if (phase == WAIT_LINK && !link->running()) return;
  if (!level) {
    programn_fell_ps = now_ps;
    return;
  }
  if (!programn_fell_ps) return;
  double width_ns = (now_ps - programn_fell_ps) * 1e-3;
  reloads_seen++;
  log_line("PROGRAMN pulse of %.1f ns", width_ns);
  CHECK(width_ns > 254 * 1e3 / 90.0 && width_ns < 256 * 1e3 / 90.0,
        "PROGRAMN pulse of %.1f ns, expected 255 core cycles", width_ns);
  programn_fell_ps = 0;
}

// A case can ask for a board reset right after a refresh that leaves the count odd or even
void tb_sdram_refresh(int channel, int count, long long time_ps) {
  now_ps = uint64_t(time_ps);
  refresh_count[channel & 1] = count;
  if (!refresh_reset_armed || channel != refresh_reset_channel || (count & 1) != refresh_reset_parity) return;
  refresh_reset_armed = false;
  log_line("board reset after refresh %d of SDRAM channel %d, %d on channel %d", count, channel,
           refresh_count[channel ^ 1], channel ^ 1);
  board_reset = true;
  board_reset_until_ps = now_ps + 2000000;
  last_reset = "core";
  core_reset_ps = now_ps;
  mem_reset_ps = now_ps;

  // A frame cut by the reset ends at the PHY only when the host releases the PHYs again after the
  // link has trained, about 80 us later
  tolerate_until_ps = now_ps + 120000000ull;
}

void tb_model_error(const char *text, long long time_ps) {
  now_ps = uint64_t(time_ps);
  check_fail("%s", text);
}

void tb_model_note(const char *text, long long time_ps) {
  now_ps = uint64_t(time_ps);
  log_line("%s", text);
}

int tb_finish(long long time_ps) {
  now_ps = uint64_t(time_ps);
  log_line("host link: %s", link->describe().c_str());
  for (auto &c : connections)
    log_line("conn %d round %d: %llu bytes sent, %llu segments, %llu retransmitted, %llu dropped by the peer, "
             "%llu bytes received",
             c->conn, c->round, (unsigned long long)c->host_sent, (unsigned long long)c->card_segments,
             (unsigned long long)c->card_retransmits, (unsigned long long)c->dropped,
             (unsigned long long)c->host_received);
  for (int port = 0; port < PORTS; port++)
    log_line("port %d: %llu frames checked", port, (unsigned long long)peers[port]->frames_checked);
  reference_report();
  check_host_link_figures();
  CHECK(reloads_seen == expect_reloads && !programn_fell_ps, "%d PROGRAMN pulses%s, the case expects %d", reloads_seen,
        programn_fell_ps ? " and PROGRAMN still low" : "", expect_reloads);
  if (card_errors_seen < expect_card_errors)
    check_fail("card closed %d connections, the case expects %d", card_errors_seen, expect_card_errors);
  if (rate_mbps > 0)
    for (auto &c : connections) {
      double seconds = (c->last_segment_ps - c->first_segment_ps) * 1e-12;
      double rate = seconds > 0 ? c->send_bytes * 8 / seconds / 1e6 : 0;
      log_line("conn %d: %.1f Mb/s of payload on port %d", c->conn, rate, c->port);
      CHECK(rate >= rate_mbps, "conn %d: %.1f Mb/s of payload, the case needs %.1f", c->conn, rate, rate_mbps);
    }
  for (int port = 0; port < PORTS; port++)
    if (peers[port]->flood_frames) {
      log_line("port %d: %llu minimum frames sent to the card, %llu reached the host", port,
               (unsigned long long)peers[port]->flood_frames, (unsigned long long)host->flood_received[port]);
      if (expect_all_flood)
        CHECK(host->flood_received[port] == peers[port]->flood_frames,
              "port %d: %llu of %llu minimum frames reached the host", port,
              (unsigned long long)host->flood_received[port], (unsigned long long)peers[port]->flood_frames);
    }

  int failures = failure_count();
  bool passed = failures == 0;
  if (!expected_failure.empty()) {
    passed = false;
    for (const std::string &text : failure_messages)
      if (text.find(expected_failure) != std::string::npos) passed = true;
    printf("planted fault %s: '%s'\n", passed ? "caught" : "NOT caught", expected_failure.c_str());
  }
  printf("RESULT %s %s after %.1f us of simulated time, %d errors\n", passed ? "PASS" : "FAIL", case_name.c_str(),
         now_us(), failures);
  fflush(stdout);
  return passed ? 0 : 1;
}

}  // extern "C"
