#include <memory>

#include "refmodel.h"
#include "runner.h"

using namespace refmodel;

namespace {

Bytes pattern(size_t length, uint32_t seed) {
  Bytes bytes(length);
  for (size_t i = 0; i < length; ++i) bytes[i] = static_cast<uint8_t>((seed + i) * 131 + (i >> 8));
  return bytes;
}

// Stores length bytes from seq in MSS pieces, returns the bytes
Bytes fill(SendBuffer& buffer, uint32_t conn, uint32_t seq, uint32_t length, uint32_t mss = 1460) {
  Bytes bytes = pattern(length, seq);
  for (uint32_t done = 0; done < length;) {
    uint32_t part = std::min(mss, length - done);
    EXPECT(buffer.append(conn, seq + done, bytes.data() + done, part).status == AllocStatus::Ok);
    done += part;
  }
  return bytes;
}

bool balanced(const SendBuffer& buffer) {
  PageCounters counters = buffer.counters();
  std::string why;
  return counters.free + counters.chained + counters.held == kPages && buffer.audit(&why);
}

}  // namespace

// NORMAL OPERATION
TEST(counters_start_balanced) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.counters().free == kPages);
  EXPECT(balanced(buffer));
  EXPECT(buffer.install(7, 1000, 4));
  EXPECT(buffer.chain_pages(7) == 0);
  EXPECT(balanced(buffer));
}

TEST(append_takes_page_when_tail_fills) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(1, 0, 4));
  Bytes bytes = pattern(4096, 1);

  AllocResult first = buffer.append(1, 0, bytes.data(), 1460);
  EXPECT(first.status == AllocStatus::Ok && first.extents.size() == 1);
  EXPECT(buffer.counters().chained == 1);

  buffer.append(1, 1460, bytes.data(), 1460);
  AllocResult third = buffer.append(1, 2920, bytes.data(), 1460);
  EXPECT(third.extents.size() == 2);
  EXPECT(third.extents[0].offset == 2920 && third.extents[0].length == 1176);
  EXPECT(third.extents[1].offset == 0 && third.extents[1].length == 284);
  EXPECT(buffer.counters().chained == 2);
  EXPECT(balanced(buffer));
}

TEST(page_edge_crossing_variant_a) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(3, 500, 8));
  Bytes bytes = fill(buffer, 3, 500, 3 * 4096);

  AllocResult read = buffer.read(3, 500 + 4096 - 100, 1460);
  EXPECT(read.status == AllocStatus::Ok);
  EXPECT(read.extents.size() == 2);
  EXPECT(read.extents[0].offset == 3996 && read.extents[0].length == 100);
  EXPECT(read.extents[1].offset == 0 && read.extents[1].length == 1360);
  Bytes stored = buffer.fetch(read.extents);
  EXPECT(stored == Bytes(bytes.begin() + 3996, bytes.begin() + 3996 + 1460));
  buffer.read_done(read.slot);
  EXPECT(balanced(buffer));
}

TEST(page_edge_crossing_variant_b) {
  SendBuffer buffer(Variant::B);
  EXPECT(buffer.install(1500, 0, 8));
  Bytes bytes = fill(buffer, 1500, 0, 4000, 1000);

  AllocResult read = buffer.read(1500, 1000, 1460);
  EXPECT(read.status == AllocStatus::Ok);
  EXPECT(read.extents.size() == 3);
  EXPECT(read.extents[0].offset == 1000 && read.extents[0].length == 24);
  EXPECT(read.extents[1].offset == 0 && read.extents[1].length == 1024);
  EXPECT(read.extents[2].offset == 0 && read.extents[2].length == 412);
  EXPECT(buffer.fetch(read.extents) == Bytes(bytes.begin() + 1000, bytes.begin() + 2460));
  buffer.read_done(read.slot);
  EXPECT(balanced(buffer));
}

TEST(release_frees_only_whole_pages) {
  SendBuffer buffer(Variant::B);
  EXPECT(buffer.install(2, 100, 8));
  fill(buffer, 2, 100, 3000);
  EXPECT(buffer.counters().chained == 3);

  buffer.release(2, 100 + 1023);
  EXPECT(buffer.counters().chained == 3);
  buffer.release(2, 100 + 1024);
  EXPECT(buffer.counters().chained == 2);
  EXPECT(buffer.head_base(2) == 100 + 1024);
  buffer.release(2, 100 + 3000);
  EXPECT(buffer.counters().chained == 1);
  EXPECT(buffer.read(2, 100 + 2047, 1).status == AllocStatus::BelowHead);
  EXPECT(balanced(buffer));
}

// READS IN FLIGHT
TEST(held_page_freed_by_last_read) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(4, 0, 4));
  fill(buffer, 4, 0, 5000);

  AllocResult first = buffer.read(4, 0, 1460);
  AllocResult second = buffer.read(4, 1460, 1460);
  EXPECT(first.status == AllocStatus::Ok && second.status == AllocStatus::Ok);

  buffer.release(4, 4096);
  PageCounters counters = buffer.counters();
  EXPECT(counters.held == 1 && counters.chained == 1);
  EXPECT(balanced(buffer));

  buffer.read_done(first.slot);
  EXPECT(buffer.counters().held == 1);
  buffer.read_done(second.slot);
  EXPECT(buffer.counters().held == 0);
  EXPECT(buffer.counters().free == kPages - 1);
  EXPECT(balanced(buffer));
}

TEST(read_refusals) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(5, 0, 4));
  fill(buffer, 5, 0, 3000);
  buffer.release(5, 1460);
  EXPECT(buffer.read(5, 0, 1460).status == AllocStatus::BelowHead);
  EXPECT(buffer.read(5, 2000, 1460).status == AllocStatus::BeyondTail);
  EXPECT(buffer.read(6, 0, 100).status == AllocStatus::Closed);
  EXPECT(buffer.read(5, 1460, 1540).status == AllocStatus::Ok);
}

TEST(read_slots_limit) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(5, 0, 4));
  fill(buffer, 5, 0, 3000);
  std::vector<int> slots;
  for (int i = 0; i < kReadSlots; ++i) {
    AllocResult read = buffer.read(5, 0, 100);
    EXPECT(read.status == AllocStatus::Ok);
    slots.push_back(read.slot);
  }
  EXPECT(buffer.read(5, 0, 100).status == AllocStatus::NoSlot);
  buffer.read_done(slots[3]);
  EXPECT(buffer.read(5, 0, 100).status == AllocStatus::Ok);
}

// QUOTAS
TEST(quota_refusal_counts_partial_pages) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(8, 0, 2));
  fill(buffer, 8, 0, 8192);
  buffer.release(8, 100);
  EXPECT(buffer.chain_pages(8) == 2);

  Bytes one = pattern(1, 0);
  EXPECT(buffer.append(8, 8192, one.data(), 1).status == AllocStatus::Quota);
  EXPECT(buffer.tail_seq(8) == 8192);

  buffer.release(8, 4096);
  EXPECT(buffer.append(8, 8192, one.data(), 1).status == AllocStatus::Ok);
  EXPECT(buffer.chain_pages(8) == 2);
  EXPECT(balanced(buffer));
}

TEST(quota_sum_refusal) {
  SendBuffer buffer(Variant::B);
  EXPECT(buffer.install(1, 0, 10000));
  EXPECT(buffer.install(2, 0, 6384));
  EXPECT(buffer.quota_sum() == kPages);
  EXPECT(!buffer.install(3, 0, 1));
  buffer.reclaim(2);
  EXPECT(buffer.install(3, 0, 6384));
  EXPECT(!buffer.install(4, 0, 1));
}

TEST(bad_sequence_and_closed_append) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(9, 50, 4));
  Bytes bytes = pattern(10, 0);
  EXPECT(buffer.append(9, 51, bytes.data(), 10).status == AllocStatus::BadSeq);
  EXPECT(buffer.append(10, 50, bytes.data(), 10).status == AllocStatus::Closed);
  EXPECT(buffer.counters().chained == 0);
}

// HELD pages lie outside every quota, so they can take the last free page.
TEST(held_pages_empty_the_free_list) {
  SendBuffer buffer(Variant::B);
  EXPECT(buffer.install(1, 0, 1));
  EXPECT(buffer.install(2, 0, kPages - 1));
  fill(buffer, 2, 0, (kPages - 1) * 1024, 1024);
  fill(buffer, 1, 0, 1024, 1024);
  EXPECT(buffer.counters().free == 0);

  AllocResult read = buffer.read(1, 0, 1024);
  buffer.release(1, 1024);
  EXPECT(buffer.counters().held == 1);

  Bytes bytes = pattern(10, 0);
  EXPECT(buffer.append(1, 1024, bytes.data(), 10).status == AllocStatus::NoPage);
  buffer.read_done(read.slot);
  EXPECT(buffer.append(1, 1024, bytes.data(), 10).status == AllocStatus::Ok);
  EXPECT(balanced(buffer));
}

// RECLAIM AND SLOT REUSE
TEST(reclaim_waits_for_reads) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(11, 0, 4));
  fill(buffer, 11, 0, 9000);
  AllocResult read = buffer.read(11, 4000, 1460);

  buffer.reclaim(11);
  PageCounters counters = buffer.counters();
  EXPECT(counters.chained == 0 && counters.held == 2);
  EXPECT(!buffer.slot_free(11));
  EXPECT(!buffer.install(11, 0, 4));
  EXPECT(buffer.quota_sum() == 4);
  EXPECT(balanced(buffer));

  buffer.read_done(read.slot);
  EXPECT(buffer.slot_free(11));
  EXPECT(buffer.quota_sum() == 0);
  EXPECT(buffer.counters().free == kPages);
  EXPECT(buffer.install(11, 77, 4));
}

// SEQUENCE WRAP
TEST(sequence_wrap) {
  SendBuffer buffer(Variant::B);
  uint32_t start = 0xFFFFFF00u;
  EXPECT(buffer.install(12, start, 4));
  Bytes bytes = fill(buffer, 12, start, 3000);
  EXPECT(buffer.tail_seq(12) == start + 3000);
  EXPECT(buffer.counters().chained == 3);

  AllocResult read = buffer.read(12, start + 1000, 1460);
  EXPECT(read.status == AllocStatus::Ok && read.extents.size() == 3);
  EXPECT(buffer.fetch(read.extents) == Bytes(bytes.begin() + 1000, bytes.begin() + 2460));
  buffer.read_done(read.slot);

  buffer.release(12, start + 2048);
  EXPECT(buffer.counters().chained == 1);
  EXPECT(buffer.head_base(12) == start + 2048);
  EXPECT(buffer.read(12, 0x10, 100).status == AllocStatus::BelowHead);
  EXPECT(balanced(buffer));
}

// AUDIT
TEST(audit_after_mixed_traffic) {
  SendBuffer buffer(Variant::B);
  uint32_t next[4] = {0, 0, 0, 0};
  uint32_t una[4] = {0, 0, 0, 0};
  for (uint32_t conn = 0; conn < 4; ++conn) EXPECT(buffer.install(conn, 0, 6));

  bool audits = true;
  std::vector<int> reads;
  Bytes bytes = pattern(1460, 3);
  for (uint32_t step = 0; step < 2000; ++step) {
    uint32_t conn = (step * 7) % 4;
    uint32_t choice = (step * 13 + conn) % 5;
    if (choice <= 1) {
      uint32_t length = 1 + (step * 37) % 1460;
      if (buffer.append(conn, next[conn], bytes.data(), length).status == AllocStatus::Ok) {
        next[conn] += length;
      }
    } else if (choice == 2 && next[conn] != una[conn]) {
      una[conn] += 1 + (step * 53) % (next[conn] - una[conn]);
      buffer.release(conn, una[conn]);
    } else if (choice == 3 && next[conn] != una[conn]) {
      uint32_t length = std::min<uint32_t>(1460, next[conn] - una[conn]);
      AllocResult read = buffer.read(conn, una[conn], length);
      if (read.status == AllocStatus::Ok) reads.push_back(read.slot);
    } else if (!reads.empty()) {
      buffer.read_done(reads.front());
      reads.erase(reads.begin());
    }
    audits = audits && balanced(buffer);
  }
  EXPECT(audits);
}

TEST(audit_fails_on_a_bad_table) {
  SendBuffer buffer(Variant::A);
  EXPECT(buffer.install(1, 0, 4));
  fill(buffer, 1, 0, 5000);
  std::string why;
  EXPECT(buffer.audit(&why));
  buffer.force_page_state(100, PageState::Chained);
  EXPECT(!buffer.audit(&why));
  EXPECT(!why.empty());
}
