#include "common.h"
#include "link.h"

// The host-link document gives these words as a check of both codes
int main() {
  std::vector<uint64_t> frame = {0xA515003008F6ull, 0x420060000000ull, 0x000000000000ull};
  struct Check {
    const char *what;
    uint64_t got, expected;
  } checks[] = {
      {"frame header check", crc8_link(0xA515003008F6ull), 0xF6},
      {"frame CRC word", uint64_t(crc32_words(frame)) << 16, 0x3AA18E9B0000ull},
      {"ACK 0x123 check", crc8_link(0xA5201230005Dull), 0x5D},
      {"CREDIT 64 on VC 4 check", crc8_link(0xA5440000401Aull), 0x1A},
  };
  int failed = 0, passed = 0;
  for (const Check &c : checks) {
    bool ok = c.got == c.expected;
    printf("%s: %s (0x%llx, expected 0x%llx)\n", c.what, ok ? "passed" : "FAILED", (unsigned long long)c.got,
           (unsigned long long)c.expected);
    ok ? passed++ : failed++;
  }

  // TWO HOST ENDS BACK TO BACK
  // Frames cross both ways through CRC errors, a cut wire and a lost ACK, and must arrive once
  // each and in order.
  HostLink left(0), right(5);
  Random random(5);
  uint64_t sent[2][HostLink::VCS] = {}, received[2][HostLink::VCS] = {};
  bool order_ok = true;
  bool after_cold = false;
  uint64_t received_at_cold = 0;
  left.on_frame = [&](int vc, const Bytes &body) {
    order_ok &= after_cold || get32(body.data()) == received[0][vc];
    received[0][vc]++;
  };
  right.on_frame = [&](int vc, const Bytes &body) {
    order_ok &= after_cold || get32(body.data()) == received[1][vc];
    received[1][vc]++;
  };
  std::deque<uint64_t> to_left(9, 0), to_right(13, 0);
  for (uint64_t word = 0; word < 500000; word++) {
    if (word == 400000) {
      // A cold reset loses frames in flight, so order is no longer checked
      after_cold = true;
      for (int vc = 0; vc < HostLink::VCS; vc++) received_at_cold += received[0][vc] + received[1][vc];
      right.cold_reset();
    }
    now_ps = word * 6667;
    for (int side = 0; side < 2; side++) {
      HostLink &end = side ? right : left;
      for (int vc = 0; vc < HostLink::VCS; vc++)
        if (end.queued(vc) < 2 && random.chance(0.01)) {
          Bytes body;
          put32(body, uint32_t(sent[1 - side][vc]++));
          body.resize(4 + random.below(vc < 4 ? 1400 : 40));
          end.send(vc, body);
        }
    }
    if (word == 100000) left.corrupt_frames(3);
    if (word == 150000) right.corrupt_header(2);
    if (word == 200000) right.lose_acks(5);
    bool cut = word >= 250000 && word < 252000;
    to_right.push_back(cut ? random.next() & HostLink::WORD_MASK : left.transmit_word());
    to_left.push_back(right.transmit_word());
    right.receive_raw(to_right.front(), true);
    left.receive_raw(to_left.front(), true);
    to_right.pop_front();
    to_left.pop_front();
  }
  for (int vc = 0; vc < HostLink::VCS; vc++)
    printf("vc %d: %llu/%llu and %llu/%llu frames\n", vc, (unsigned long long)received[1][vc],
           (unsigned long long)sent[1][vc], (unsigned long long)received[0][vc], (unsigned long long)sent[0][vc]);
  printf("left  %s\nright %s\n", left.describe().c_str(), right.describe().c_str());
  bool delivered = order_ok && left.running() && right.running() && failure_count() == 0;
  uint64_t total = 0;
  for (int vc = 0; vc < HostLink::VCS; vc++) total += received[0][vc] + received[1][vc];
  delivered &= total > received_at_cold + 1000 && left.counts.cold_sessions == 1;
  printf("link loopback: %s\n", delivered ? "passed" : "FAILED");
  delivered ? passed++ : failed++;

  // COLD RESET AFTER A FRAME
  // The INIT must leave exactly OFFSET words after the CRC word of the marked frame, with idle
  // words between, and both ends must then run a new session. The last round sends the marked
  // frame with a bad CRC, which the far end must count and never deliver.
  for (int round = 0; round < 4; round++) {
    int offset = round < 3 ? round + 1 : 2;
    bool bad = round == 3;
    HostLink near_end(1), far_end(7);
    int later_frames = 0, marked_frames = 0;
    far_end.on_frame = [&](int, const Bytes &body) {
      later_frames += body.size() == 1200;
      marked_frames += body.size() == 1468;
    };
    std::deque<uint64_t> to_far(5, 0), to_near(5, 0);
    std::vector<uint64_t> words;
    int failures_before = failure_count();
    bool running_before = false;
    for (uint64_t word = 0; word < 40000; word++) {
      now_ps = word * 6667;
      if (word == 10000) {
        running_before = near_end.running() && far_end.running() && near_end.idle();
        near_end.cold_reset_after_frame(1, Bytes(1468, 0x5A), offset, bad);
      }
      if (word == 20000)
        for (int vc = 0; vc < 4; vc++) near_end.send(vc, Bytes(1200, uint8_t(vc)));
      uint64_t out = near_end.transmit_word();
      if (word >= 10000) words.push_back(out);
      to_far.push_back(out);
      to_near.push_back(far_end.transmit_word());
      far_end.receive_raw(to_far.front(), true);
      near_end.receive_raw(to_near.front(), true);
      to_far.pop_front();
      to_near.pop_front();
    }

    size_t header = 0;
    while (header < words.size() && !((words[header] >> 32) == 0xA511 && ((words[header] >> 8) & 0xFFF) == 1468))
      header++;
    size_t crc = header + 1 + 245;
    bool placed = crc + offset < words.size();
    for (int gap = 1; placed && gap < offset; gap++) placed = words[crc + gap] == 0;
    uint64_t init = placed ? words[crc + offset] : 0;
    placed = placed && (init >> 36) == 0xA56 && ((init >> 8) & 0xFFF) == 0 && ((init >> 20) & 0x3FF) == 2;
    bool ok = running_before && placed && near_end.running() && far_end.running() && later_frames == 4 &&
              failure_count() == failures_before;
    if (bad) ok = ok && marked_frames == 0 && far_end.counts.crc_errors == 1;
    printf("INIT %d words after a %sframe: %s (INIT %012llx, %d of 4 later frames, %llu CRC errors)\n", offset,
           bad ? "bad " : "", ok ? "passed" : "FAILED", (unsigned long long)init, later_frames,
           (unsigned long long)far_end.counts.crc_errors);
    ok ? passed++ : failed++;
  }

  printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
