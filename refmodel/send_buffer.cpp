#include "refmodel.h"

#include <algorithm>

namespace refmodel {

uint32_t page_bytes(Variant variant) { return variant == Variant::A ? 4096 : 1024; }

uint32_t connections(Variant variant) { return variant == Variant::A ? 1024 : 2048; }

const char* status_name(AllocStatus status) {
  switch (status) {
    case AllocStatus::Ok: return "ALLOC_OK";
    case AllocStatus::BelowHead: return "ALLOC_BELOW_HEAD";
    case AllocStatus::BeyondTail: return "ALLOC_BEYOND_TAIL";
    case AllocStatus::Quota: return "ALLOC_QUOTA";
    case AllocStatus::BadSeq: return "ALLOC_BAD_SEQ";
    case AllocStatus::Closed: return "ALLOC_CLOSED";
    case AllocStatus::NoSlot: return "ALLOC_NO_SLOT";
    case AllocStatus::NoPage: return "no free page";
  }
  return "unknown";
}

SendBuffer::SendBuffer(Variant variant)
    : variant_(variant), page_bytes_(page_bytes(variant)), table_(kPages), memory_(kPages) {
  for (uint32_t page = 0; page < kPages; ++page) free_list_.push_back(page);
  counters_.free = kPages;
}

// PAGE TABLE
void SendBuffer::move(uint32_t page, PageState state) {
  Entry& entry = table_[page];
  switch (entry.state) {
    case PageState::Free: --counters_.free; break;
    case PageState::Chained: --counters_.chained; break;
    case PageState::Held: --counters_.held; break;
  }
  switch (state) {
    case PageState::Free: ++counters_.free; break;
    case PageState::Chained: ++counters_.chained; break;
    case PageState::Held: ++counters_.held; break;
  }
  entry.state = state;
}

uint32_t SendBuffer::pop_free() {
  uint32_t page = free_list_.front();
  free_list_.pop_front();
  return page;
}

void SendBuffer::push_free(uint32_t page) {
  Entry& entry = table_[page];
  move(page, PageState::Free);
  entry.next = kNone;
  free_list_.push_back(page);
}

void SendBuffer::unchain(uint32_t page) {
  Entry& entry = table_[page];
  entry.next = kNone;
  if (entry.readers > 0) {
    move(page, PageState::Held);
  } else {
    push_free(page);
  }
}

// Pages from the head page base up to and including the page of the last byte
uint32_t SendBuffer::pages_between(const Chain& chain, uint32_t head_seq, uint32_t tail_seq) const {
  uint32_t head_base = head_seq - ((head_seq - chain.snd_seq) % page_bytes_);
  uint32_t span = tail_seq - head_base;
  return (span + page_bytes_ - 1) / page_bytes_;
}

// INSTALL AND RECLAIM
bool SendBuffer::install(uint32_t conn, uint32_t snd_seq, uint32_t quota) {
  if (chains_.count(conn) != 0) return false;
  if (quota == 0 || quota_sum_ + quota > kPages) return false;

  Chain chain;
  chain.open = true;
  chain.snd_seq = snd_seq;
  chain.quota = quota;
  chain.head_seq = snd_seq;
  chain.tail_seq = snd_seq;
  chains_[conn] = chain;
  quota_sum_ += quota;
  return true;
}

void SendBuffer::reclaim(uint32_t conn) {
  auto found = chains_.find(conn);
  if (found == chains_.end() || !found->second.open) return;

  for (uint32_t page = 0; page < kPages; ++page) {
    if (table_[page].state == PageState::Chained && table_[page].owner == conn) unchain(page);
  }
  Chain& chain = found->second;
  chain.open = false;
  chain.reclaiming = true;
  chain.head = chain.tail = kNone;

  bool reading = std::any_of(slots_.begin(), slots_.end(), [&](const ReadSlot& slot) {
    return slot.busy && slot.conn == conn;
  });
  if (!reading) {
    quota_sum_ -= chain.quota;
    chains_.erase(found);
  }
}

bool SendBuffer::slot_free(uint32_t conn) const { return chains_.count(conn) == 0; }

bool SendBuffer::installed(uint32_t conn) const {
  auto found = chains_.find(conn);
  return found != chains_.end() && found->second.open;
}

uint32_t SendBuffer::chain_pages(uint32_t conn) const {
  const Chain& chain = chains_.at(conn);
  return pages_between(chain, chain.head_seq, chain.tail_seq);
}

uint32_t SendBuffer::head_seq(uint32_t conn) const { return chains_.at(conn).head_seq; }

uint32_t SendBuffer::tail_seq(uint32_t conn) const { return chains_.at(conn).tail_seq; }

uint32_t SendBuffer::head_base(uint32_t conn) const {
  const Chain& chain = chains_.at(conn);
  return chain.head_seq - ((chain.head_seq - chain.snd_seq) % page_bytes_);
}

// APPEND
AllocResult SendBuffer::append(uint32_t conn, uint32_t seq, const uint8_t* data, uint32_t length) {
  AllocResult result;
  auto found = chains_.find(conn);
  if (found == chains_.end() || !found->second.open) {
    result.status = AllocStatus::Closed;
    return result;
  }
  Chain& chain = found->second;
  if (seq != chain.tail_seq) {
    result.status = AllocStatus::BadSeq;
    return result;
  }
  if (pages_between(chain, chain.head_seq, chain.tail_seq + length) > chain.quota) {
    result.status = AllocStatus::Quota;
    return result;
  }

  uint32_t offset = (chain.tail_seq - chain.snd_seq) % page_bytes_;
  uint32_t new_pages = (offset + length + page_bytes_ - 1) / page_bytes_ - (offset != 0 ? 1 : 0);
  if (new_pages > free_list_.size()) {
    result.status = AllocStatus::NoPage;
    return result;
  }

  uint32_t done = 0;
  while (done < length) {
    if (offset == 0) {
      uint32_t page = pop_free();
      Entry& entry = table_[page];
      move(page, PageState::Chained);
      entry.owner = conn;
      entry.next = kNone;
      if (chain.tail == kNone) {
        chain.head = page;
      } else {
        table_[chain.tail].next = page;
      }
      chain.tail = page;
    }

    uint32_t part = std::min(length - done, page_bytes_ - offset);
    Bytes& memory = memory_[chain.tail];
    if (memory.empty()) memory.resize(page_bytes_);
    std::copy(data + done, data + done + part, memory.begin() + offset);
    result.extents.push_back(Extent{chain.tail, offset, part});

    done += part;
    chain.tail_seq += part;
    offset = (offset + part) % page_bytes_;
  }
  return result;
}

// RELEASE TO ACK
void SendBuffer::release(uint32_t conn, uint32_t ack) {
  auto found = chains_.find(conn);
  if (found == chains_.end() || !found->second.open) return;
  Chain& chain = found->second;
  if (seq_lt(ack, chain.head_seq) || seq_lt(chain.tail_seq, ack)) return;

  while (chain.head != kNone) {
    uint32_t base = chain.head_seq - ((chain.head_seq - chain.snd_seq) % page_bytes_);
    if (!seq_le(base + page_bytes_, ack)) break;

    uint32_t page = chain.head;
    chain.head = table_[page].next;
    if (chain.head == kNone) chain.tail = kNone;
    unchain(page);
    chain.head_seq = base + page_bytes_;
  }
  chain.head_seq = ack;
}

// READ
AllocResult SendBuffer::read(uint32_t conn, uint32_t seq, uint32_t length) {
  AllocResult result;
  auto found = chains_.find(conn);
  if (found == chains_.end() || !found->second.open) {
    result.status = AllocStatus::Closed;
    return result;
  }
  Chain& chain = found->second;
  if (seq_lt(seq, chain.head_seq)) {
    result.status = AllocStatus::BelowHead;
    return result;
  }
  if (length == 0 || seq_lt(chain.tail_seq, seq + length)) {
    result.status = AllocStatus::BeyondTail;
    return result;
  }
  auto free_slot = std::find_if(slots_.begin(), slots_.end(),
                                [](const ReadSlot& slot) { return !slot.busy; });
  if (free_slot == slots_.end()) {
    result.status = AllocStatus::NoSlot;
    return result;
  }

  uint32_t base = chain.head_seq - ((chain.head_seq - chain.snd_seq) % page_bytes_);
  uint32_t page = chain.head;
  for (uint32_t step = (seq - base) / page_bytes_; step > 0; --step) page = table_[page].next;

  uint32_t offset = (seq - chain.snd_seq) % page_bytes_;
  uint32_t done = 0;
  while (done < length) {
    uint32_t part = std::min(length - done, page_bytes_ - offset);
    result.extents.push_back(Extent{page, offset, part});
    ++table_[page].readers;
    free_slot->pages.push_back(page);
    done += part;
    offset = 0;
    if (done < length) page = table_[page].next;
  }

  free_slot->busy = true;
  free_slot->conn = conn;
  result.slot = static_cast<int>(free_slot - slots_.begin());
  return result;
}

void SendBuffer::read_done(int slot_index) {
  ReadSlot& slot = slots_.at(slot_index);
  if (!slot.busy) return;
  for (uint32_t page : slot.pages) {
    Entry& entry = table_[page];
    --entry.readers;
    if (entry.readers == 0 && entry.state == PageState::Held) push_free(page);
  }
  uint32_t conn = slot.conn;
  slot = ReadSlot();

  // A reclaim waits for the last read of its connection before the slot is free
  auto found = chains_.find(conn);
  if (found != chains_.end() && found->second.reclaiming) {
    bool reading = std::any_of(slots_.begin(), slots_.end(), [&](const ReadSlot& other) {
      return other.busy && other.conn == conn;
    });
    if (!reading) {
      quota_sum_ -= found->second.quota;
      chains_.erase(found);
    }
  }
}

Bytes SendBuffer::fetch(const std::vector<Extent>& extents) const {
  Bytes bytes;
  for (const Extent& extent : extents) {
    const Bytes& memory = memory_[extent.page];
    if (memory.empty()) {
      bytes.insert(bytes.end(), extent.length, 0);
    } else {
      bytes.insert(bytes.end(), memory.begin() + extent.offset,
                   memory.begin() + extent.offset + extent.length);
    }
  }
  return bytes;
}

// AUDIT
bool SendBuffer::audit(std::string* why) const {
  PageCounters census;
  for (uint32_t page = 0; page < kPages; ++page) {
    const Entry& entry = table_[page];
    switch (entry.state) {
      case PageState::Free: ++census.free; break;
      case PageState::Chained: ++census.chained; break;
      case PageState::Held: ++census.held; break;
    }
    if (entry.state == PageState::Free && entry.readers != 0) {
      if (why) *why = "free page " + std::to_string(page) + " has a read in flight";
      return false;
    }
    if (entry.state == PageState::Held && entry.readers == 0) {
      if (why) *why = "held page " + std::to_string(page) + " has no read in flight";
      return false;
    }
  }
  if (census.free != counters_.free || census.chained != counters_.chained ||
      census.held != counters_.held) {
    if (why) {
      *why = "census free " + std::to_string(census.free) + " chained " +
             std::to_string(census.chained) + " held " + std::to_string(census.held) +
             " against counters " + std::to_string(counters_.free) + " " +
             std::to_string(counters_.chained) + " " + std::to_string(counters_.held);
    }
    return false;
  }
  if (free_list_.size() != census.free) {
    if (why) *why = "free list holds " + std::to_string(free_list_.size()) + " pages";
    return false;
  }

  uint32_t linked = 0;
  for (const auto& item : chains_) {
    const Chain& chain = item.second;
    if (!chain.open) continue;
    uint32_t expected = pages_between(chain, chain.head_seq, chain.tail_seq);
    uint32_t walked = 0;
    for (uint32_t page = chain.head; page != kNone; page = table_[page].next) {
      if (table_[page].state != PageState::Chained || table_[page].owner != item.first ||
          walked > expected) {
        if (why) *why = "chain of connection " + std::to_string(item.first) + " is broken";
        return false;
      }
      ++walked;
    }
    if (walked != expected) {
      if (why) {
        *why = "chain of connection " + std::to_string(item.first) + " has " +
               std::to_string(walked) + " pages, its sequence span needs " +
               std::to_string(expected);
      }
      return false;
    }
    linked += walked;
  }
  uint32_t reclaimed = 0;
  for (const Entry& entry : table_) {
    auto found = chains_.find(entry.owner);
    if (entry.state == PageState::Chained && found != chains_.end() && !found->second.open) {
      ++reclaimed;
    }
  }
  if (linked + reclaimed != census.chained) {
    if (why) *why = std::to_string(census.chained - linked) + " chained pages in no chain";
    return false;
  }
  return true;
}

void SendBuffer::force_page_state(uint32_t page, PageState state) { table_[page].state = state; }

}  // namespace refmodel
