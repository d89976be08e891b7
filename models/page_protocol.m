-- SIZES
const
  CONNS          : 2;
  PAGES          : 2;
  PAGE_BYTES     : 2;
  MSS            : 2;
  STREAM         : 3;  -- bytes sent by a flow of the first connection
  SHORT_STREAM   : 2;  -- bytes sent by a flow of the second, in whole pages
  READ_SLOTS     : 2;
  MAX_QUOTA      : 2;
  LAST_GEN       : 2;  -- installs per slot, first connection
  SHORT_LAST_GEN : 2;

-- DESIGN DECISIONS
-- Each one set to false gives the counterexample recorded for it.
  GEN_IN_APPEND         : true;
  GEN_IN_READ           : true;
  GEN_IN_RELEASE        : true;
  NOTICE_AFTER_RELEASE  : true;
  APPEND_WAITS_FOR_PAGE : true;

type
  Conn     : 0..CONNS - 1;
  Page     : scalarset(PAGES);
  Slot     : scalarset(READ_SLOTS);
  Seq      : 0..STREAM;
  Len      : 1..MSS;
  Gen      : 0..LAST_GEN;
  Count    : 0..PAGES;
  Quota    : 1..MAX_QUOTA;
  FlowPage : 0..(STREAM - 1) / PAGE_BYTES;
  Bound    : 0..STREAM + MAX_QUOTA * PAGE_BYTES;

  PageState : enum { FREE, CHAINED, HELD };

  PageEntry : record
    state     : PageState;
    owner     : Conn;
    next      : Page;      -- undefined at the tail
    flow_gen  : Gen;       -- ghost, flow whose bytes the page holds
    flow_page : FlowPage;  -- ghost, page index within that flow
  end;

  ChainState : enum { CHAIN_IDLE, CHAIN_OPEN, CHAIN_RECLAIM };

  Chain : record
    state    : ChainState;
    gen      : Gen;
    quota    : Quota;
    head_seq : Seq;
    tail_seq : Seq;
    head     : Page;
    tail     : Page;
  end;

  ReadStatus : enum { IN_FLIGHT, FAILED };

  ReadSlot : record
    valid  : boolean;
    conn   : Conn;
    gen    : Gen;
    seq    : Seq;
    len    : Len;
    status : ReadStatus;
    pages  : array [Page] of boolean;
  end;

  Frame : record
    gen : Gen;
    seq : Seq;
    len : Len;
  end;

  ManagerState : enum { CLOSED, OPEN, CLOSING };

  Manager : record
    state   : ManagerState;
    gen     : Gen;
    snd_una : Seq;
    snd_nxt : Seq;
    stored  : Seq;
  end;

  HostState : enum { HOST_IDLE, HOST_OPEN, HOST_CLOSING };

  Host : record
    state : HostState;
    sent  : Seq;
  end;

  Release : record
    valid : boolean;
    conn  : Conn;
    gen   : Gen;
    ack   : Seq;
  end;

var
  -- ALLOCATOR
  pages           : array [Page] of PageEntry;
  count           : array [PageState] of Count;
  chains          : array [Conn] of Chain;
  slots           : array [Slot] of ReadSlot;
  reclaim_request : array [Conn] of boolean;

  -- TRANSPORT CONTROL AND HOST
  managers : array [Conn] of Manager;
  hosts    : array [Conn] of Host;

  -- CHANNELS
  -- A channel holds one message that has passed the builder's generation
  -- check and waits for the allocator. It is empty while its gen is undefined.
  payload  : array [Conn] of Frame;
  requests : array [Conn] of Frame;
  release  : Release;

-- PAGE TABLE
function Reading(p : Page) : boolean;
begin
  return exists s : Slot do slots[s].valid & slots[s].pages[p] end;
end;

procedure MovePage(p : Page; target : PageState);
begin
  if target = FREE then
    assert !Reading(p) "page freed with a read in flight";
  end;

  count[pages[p].state] := count[pages[p].state] - 1;
  count[target] := count[target] + 1;
  pages[p].state := target;

  if target != CHAINED then
    undefine pages[p].next;
  end;
  if target = FREE then
    undefine pages[p].owner;
    undefine pages[p].flow_gen;
    undefine pages[p].flow_page;
  end;
end;

-- A page leaving a chain goes HELD while a read still needs it.
procedure UnchainPage(p : Page);
begin
  if Reading(p) then
    MovePage(p, HELD);
  else
    MovePage(p, FREE);
  end;
end;

function ChainPages(head_seq : Seq; tail_seq : Bound) : Bound;
begin
  return (tail_seq + PAGE_BYTES - 1) / PAGE_BYTES - head_seq / PAGE_BYTES;
end;

function WalkTo(c : Conn; flow_page : FlowPage) : Page;
var
  p : Page;
begin
  p := chains[c].head;
  for k : 0..(STREAM - 1) / PAGE_BYTES do
    if k >= chains[c].head_seq / PAGE_BYTES & k < flow_page then
      p := pages[p].next;
    end;
  end;
  return p;
end;

function QuotaSum() : 0..CONNS * MAX_QUOTA;
var
  sum : 0..CONNS * MAX_QUOTA;
begin
  sum := 0;
  for c : Conn do
    if chains[c].state != CHAIN_IDLE then
      sum := sum + chains[c].quota;
    end;
  end;
  return sum;
end;

-- HOST VIEW
-- The limit the host last received in a notice, its quota term only. The
-- window term can only lower it, so leaving it out admits more behaviour.
function HostLimit(c : Conn) : Bound;
var
  una : Seq;
begin
  if NOTICE_AFTER_RELEASE then
    una := chains[c].head_seq;
  else
    una := managers[c].snd_una;
  end;
  return una / PAGE_BYTES * PAGE_BYTES + chains[c].quota * PAGE_BYTES;
end;

function Drained() : boolean;
begin
  return !release.valid
       & (forall c : Conn do
            isundefined(payload[c].gen) & isundefined(requests[c].gen)
            & !reclaim_request[c] & chains[c].state != CHAIN_RECLAIM
          end)
       & (forall s : Slot do !slots[s].valid end);
end;

-- CLOSE
-- The host close and a double error in the chain take the same path.
procedure CloseConnection(c : Conn);
begin
  managers[c].state := CLOSING;
  undefine managers[c].snd_una;
  undefine managers[c].snd_nxt;
  undefine managers[c].stored;
  hosts[c].state := HOST_CLOSING;
  undefine hosts[c].sent;
  reclaim_request[c] := true;
end;

startstate
begin
  for p : Page do
    pages[p].state := FREE;
    undefine pages[p].owner;
    undefine pages[p].next;
    undefine pages[p].flow_gen;
    undefine pages[p].flow_page;
  end;
  count[FREE] := PAGES;
  count[CHAINED] := 0;
  count[HELD] := 0;

  for c : Conn do
    chains[c].state := CHAIN_IDLE;
    undefine chains[c].gen;
    undefine chains[c].quota;
    undefine chains[c].head_seq;
    undefine chains[c].tail_seq;
    undefine chains[c].head;
    undefine chains[c].tail;
    reclaim_request[c] := false;

    managers[c].state := CLOSED;
    managers[c].gen := 0;
    undefine managers[c].snd_una;
    undefine managers[c].snd_nxt;
    undefine managers[c].stored;
    hosts[c].state := HOST_IDLE;
    undefine hosts[c].sent;

    undefine payload[c];
    undefine requests[c];
  end;

  for s : Slot do
    slots[s].valid := false;
    undefine slots[s].conn;
    undefine slots[s].gen;
    undefine slots[s].seq;
    undefine slots[s].len;
    undefine slots[s].status;
    for p : Page do
      slots[s].pages[p] := false;
    end;
  end;

  release.valid := false;
  undefine release.conn;
  undefine release.gen;
  undefine release.ack;
end;

-- CONNECTION ROLES
-- The first connection runs the whole protocol. The second one sends a single
-- page a flow, so it mainly competes for pages, read slots and the release
-- channel.
function StreamEnd(c : Conn) : Seq;
begin
  return (c = 0) ? STREAM : SHORT_STREAM;
end;

function LastGen(c : Conn) : Gen;
begin
  return (c = 0) ? LAST_GEN : SHORT_LAST_GEN;
end;

function MinLength(c : Conn) : Len;
begin
  return (c = 0) ? 1 : MSS;
end;

-- HOST
ruleset c : Conn; quota : Quota do
  rule "install"
    hosts[c].state = HOST_IDLE & managers[c].state = CLOSED
    & managers[c].gen < LastGen(c) & QuotaSum() + quota <= PAGES
  ==>
  begin
    managers[c].state := OPEN;
    managers[c].gen := managers[c].gen + 1;
    managers[c].snd_una := 0;
    managers[c].snd_nxt := 0;
    managers[c].stored := 0;
    hosts[c].state := HOST_OPEN;
    hosts[c].sent := 0;

    chains[c].state := CHAIN_OPEN;
    chains[c].gen := managers[c].gen;
    chains[c].quota := quota;
    chains[c].head_seq := 0;
    chains[c].tail_seq := 0;
  end;
end;

ruleset c : Conn; len : Len do
  rule "host sends payload"
    hosts[c].state = HOST_OPEN & isundefined(payload[c].gen)
    & len >= MinLength(c) & hosts[c].sent + len <= StreamEnd(c)
    & hosts[c].sent + len <= HostLimit(c)
  ==>
  begin
    payload[c].gen := managers[c].gen;
    payload[c].seq := hosts[c].sent;
    payload[c].len := len;
    hosts[c].sent := hosts[c].sent + len;
  end;
end;

ruleset c : Conn do
  rule "host closes"
    hosts[c].state = HOST_OPEN
  ==>
  begin
    CloseConnection(c);
  end;
end;

-- PEER AND SCHEDULER
ruleset c : Conn; ack : Seq do
  rule "peer acknowledges"
    managers[c].state = OPEN & !release.valid
    & ack > managers[c].snd_una & ack <= managers[c].snd_nxt
  ==>
  begin
    managers[c].snd_una := ack;
    release.valid := true;
    release.conn := c;
    release.gen := managers[c].gen;
    release.ack := ack;
  end;
end;

-- A retransmission from snd_una, or the first transmission of stored bytes at
-- snd_nxt, each of up to one MSS.
function ReadLength(c : Conn; seq : Seq) : Seq;
var
  limit : Seq;
begin
  if seq < managers[c].snd_nxt then
    limit := managers[c].snd_nxt;
  else
    limit := managers[c].stored;
  end;
  if limit - seq > MSS then
    return MSS;
  end;
  return limit - seq;
end;

ruleset c : Conn; from_una : boolean do
  rule "scheduler posts read"
    managers[c].state = OPEN & isundefined(requests[c].gen)
    & (from_una -> managers[c].snd_una < managers[c].snd_nxt)
    & (!from_una -> managers[c].snd_nxt < managers[c].stored)
  ==>
  var
    seq : Seq;
  begin
    if from_una then
      seq := managers[c].snd_una;
    else
      seq := managers[c].snd_nxt;
    end;
    requests[c].gen := managers[c].gen;
    requests[c].seq := seq;
    requests[c].len := ReadLength(c, seq);
  end;
end;

-- ALLOCATOR: APPEND
function AppendAccepted(c : Conn) : boolean;
begin
  return chains[c].state = CHAIN_OPEN
       & (!GEN_IN_APPEND | chains[c].gen = payload[c].gen);
end;

function AppendNeedsPage(c : Conn) : boolean;
begin
  return (chains[c].tail_seq + payload[c].len + PAGE_BYTES - 1) / PAGE_BYTES
       > (chains[c].tail_seq + PAGE_BYTES - 1) / PAGE_BYTES;
end;

-- Store event for an accepted append, with the TX_NEW or TX_HOLD answer.
procedure StoreEvent(c : Conn; send_now : boolean);
begin
  if managers[c].state = OPEN & managers[c].gen = payload[c].gen then
    managers[c].stored := payload[c].seq + payload[c].len;
    if send_now & payload[c].seq = managers[c].snd_nxt then
      managers[c].snd_nxt := payload[c].seq + payload[c].len;
    end;
  end;
  undefine payload[c];
end;

procedure CheckAppend(c : Conn);
begin
  assert payload[c].gen = chains[c].gen "payload of another flow stored in the chain";
  assert payload[c].seq = chains[c].tail_seq "append out of sequence";
  assert ChainPages(chains[c].head_seq, chains[c].tail_seq + payload[c].len) <= chains[c].quota
    "append refused for quota although the host kept to its limit";
  if chains[c].tail_seq % PAGE_BYTES != 0 then
    assert pages[chains[c].tail].flow_gen = payload[c].gen
      "payload stored in another flow's page";
  end;
end;

ruleset c : Conn do
  rule "append refused"
    !isundefined(payload[c].gen) & !AppendAccepted(c)
  ==>
  begin
    undefine payload[c];
  end;
end;

ruleset c : Conn; send_now : boolean do
  rule "append into tail page"
    !isundefined(payload[c].gen) & AppendAccepted(c) & !AppendNeedsPage(c)
  ==>
  begin
    CheckAppend(c);
    chains[c].tail_seq := chains[c].tail_seq + payload[c].len;
    StoreEvent(c, send_now);
  end;
end;

ruleset c : Conn; p : Page; send_now : boolean do
  rule "append with new page"
    !isundefined(payload[c].gen) & AppendAccepted(c) & AppendNeedsPage(c)
    & pages[p].state = FREE
  ==>
  begin
    CheckAppend(c);
    MovePage(p, CHAINED);
    pages[p].owner := c;
    pages[p].flow_gen := chains[c].gen;
    pages[p].flow_page := (chains[c].tail_seq + PAGE_BYTES - 1) / PAGE_BYTES;
    if isundefined(chains[c].tail) then
      chains[c].head := p;
    else
      pages[chains[c].tail].next := p;
    end;
    chains[c].tail := p;
    chains[c].tail_seq := chains[c].tail_seq + payload[c].len;
    StoreEvent(c, send_now);
  end;
end;

ruleset c : Conn do
  rule "append finds no free page"
    !APPEND_WAITS_FOR_PAGE & !isundefined(payload[c].gen) & AppendAccepted(c)
    & AppendNeedsPage(c) & count[FREE] = 0
  ==>
  begin
    error "free list empty at append";
  end;
end;

-- ALLOCATOR: RELEASE TO ACK
rule "release"
  release.valid
==>
var
  c : Conn;
  p : Page;
begin
  c := release.conn;
  if chains[c].state = CHAIN_OPEN & (!GEN_IN_RELEASE | chains[c].gen = release.gen) then
    assert release.ack <= chains[c].tail_seq "acknowledgement beyond the stored end";
    assert release.ack >= chains[c].head_seq "acknowledgement below the head";

    while !isundefined(chains[c].head)
        & (chains[c].head_seq / PAGE_BYTES + 1) * PAGE_BYTES <= release.ack do
      p := chains[c].head;
      assert pages[p].flow_page = chains[c].head_seq / PAGE_BYTES "head page out of place";
      if chains[c].tail = p then
        undefine chains[c].head;
        undefine chains[c].tail;
      else
        chains[c].head := pages[p].next;
      end;
      UnchainPage(p);
      chains[c].head_seq := (chains[c].head_seq / PAGE_BYTES + 1) * PAGE_BYTES;
    end;
    chains[c].head_seq := release.ack;
  end;

  release.valid := false;
  undefine release.conn;
  undefine release.gen;
  undefine release.ack;
end;

-- ALLOCATOR: READ
-- Check against the head, walk and register are one operation.
function ReadAccepted(c : Conn) : boolean;
begin
  return chains[c].state = CHAIN_OPEN
       & (!GEN_IN_READ | chains[c].gen = requests[c].gen)
       & requests[c].seq >= chains[c].head_seq;
end;

ruleset c : Conn do
  rule "read refused"
    !isundefined(requests[c].gen) & !ReadAccepted(c)
  ==>
  begin
    undefine requests[c];
  end;
end;

ruleset c : Conn; s : Slot do
  rule "read registered"
    !isundefined(requests[c].gen) & ReadAccepted(c) & !slots[s].valid
  ==>
  var
    first : FlowPage;
    last  : FlowPage;
    p     : Page;
  begin
    alias request : requests[c] do
      assert request.seq + request.len <= chains[c].tail_seq "read beyond the stored end";
      first := request.seq / PAGE_BYTES;
      last := (request.seq + request.len - 1) / PAGE_BYTES;

      p := WalkTo(c, first);
      for k : 0..(STREAM - 1) / PAGE_BYTES do
        if k >= first & k <= last then
          assert pages[p].state = CHAINED & pages[p].owner = c "read walked off its chain";
          assert pages[p].flow_gen = request.gen & pages[p].flow_page = k
            "read served from another flow's page";
          slots[s].pages[p] := true;
          if k < last then
            p := pages[p].next;
          end;
        end;
      end;

      slots[s].valid := true;
      slots[s].conn := c;
      slots[s].gen := request.gen;
      slots[s].seq := request.seq;
      slots[s].len := request.len;
      slots[s].status := IN_FLIGHT;
    end;
    undefine requests[c];
  end;
end;

-- SDRAM
-- The core side keeps the command queue, so only reads in flight see the reset.
rule "mem reset"
  exists s : Slot do slots[s].valid & slots[s].status = IN_FLIGHT end
==>
begin
  for s : Slot do
    if slots[s].valid & slots[s].status = IN_FLIGHT then
      slots[s].status := FAILED;
    end;
  end;
end;

-- ALLOCATOR: READ DONE
-- The SDRAM read and its read done are one step here.
ruleset s : Slot do
  rule "read done"
    slots[s].valid
  ==>
  var
    c : Conn;
  begin
    c := slots[s].conn;
    if slots[s].status = IN_FLIGHT then
      for p : Page do
        if slots[s].pages[p] then
          assert pages[p].state != FREE & pages[p].owner = c
               & pages[p].flow_gen = slots[s].gen "page reused under a read";
        end;
      end;

      if managers[c].state = OPEN & managers[c].gen = slots[s].gen
         & slots[s].seq <= managers[c].snd_nxt
         & slots[s].seq + slots[s].len > managers[c].snd_nxt then
        managers[c].snd_nxt := slots[s].seq + slots[s].len;
      end;
    end;

    slots[s].valid := false;
    undefine slots[s].conn;
    undefine slots[s].gen;
    undefine slots[s].seq;
    undefine slots[s].len;
    undefine slots[s].status;
    for p : Page do
      if slots[s].pages[p] then
        slots[s].pages[p] := false;
        if pages[p].state = HELD & !Reading(p) then
          MovePage(p, FREE);
        end;
      end;
    end;
  end;
end;

-- ALLOCATOR: RECLAIM
ruleset c : Conn do
  rule "double error"
    chains[c].state = CHAIN_OPEN & managers[c].state = OPEN
  ==>
  begin
    CloseConnection(c);
  end;

  rule "reclaim sweeps"
    reclaim_request[c]
  ==>
  begin
    reclaim_request[c] := false;
    chains[c].state := CHAIN_RECLAIM;
    undefine chains[c].head_seq;
    undefine chains[c].tail_seq;
    undefine chains[c].head;
    undefine chains[c].tail;
    for p : Page do
      if pages[p].state = CHAINED & pages[p].owner = c then
        UnchainPage(p);
      end;
    end;
  end;
end;

-- The slot is freed only when the sweep is over and its last read has completed.
ruleset c : Conn do
  rule "reclaim completes"
    chains[c].state = CHAIN_RECLAIM
    & !(exists s : Slot do slots[s].valid & slots[s].conn = c end)
  ==>
  begin
    chains[c].state := CHAIN_IDLE;
    undefine chains[c].gen;
    undefine chains[c].quota;
    managers[c].state := CLOSED;
    hosts[c].state := HOST_IDLE;
  end;
end;

-- New flows reuse the generations once everything has drained, so that the
-- state graph has no end state.
rule "generations restart"
  Drained() & forall c : Conn do managers[c].state = CLOSED & managers[c].gen = LastGen(c) end
==>
begin
  for c : Conn do
    managers[c].gen := 0;
  end;
end;

-- OWNERSHIP
function CountState(state : PageState) : Count;
var
  n : Count;
begin
  n := 0;
  for p : Page do
    if pages[p].state = state then
      n := n + 1;
    end;
  end;
  return n;
end;

function ChainHolds(c : Conn; q : Page) : boolean;
var
  p : Page;
  n : Bound;
begin
  if chains[c].state != CHAIN_OPEN | isundefined(chains[c].head) then
    return false;
  end;
  n := ChainPages(chains[c].head_seq, chains[c].tail_seq);
  p := chains[c].head;
  for i : 1..PAGES do
    if i <= n then
      if p = q then
        return true;
      end;
      if i < n then
        if isundefined(pages[p].next) then
          return false;
        end;
        p := pages[p].next;
      end;
    end;
  end;
  return false;
end;

function ChainWellFormed(c : Conn) : boolean;
var
  p : Page;
  n : Bound;
  first : FlowPage;
begin
  n := ChainPages(chains[c].head_seq, chains[c].tail_seq);
  if n > chains[c].quota then
    return false;
  end;
  if n = 0 then
    return isundefined(chains[c].head) & isundefined(chains[c].tail);
  end;

  if isundefined(chains[c].head) then
    return false;
  end;
  first := chains[c].head_seq / PAGE_BYTES;
  p := chains[c].head;
  for i : 1..PAGES do
    if i <= n then
      if pages[p].state != CHAINED | pages[p].owner != c
         | pages[p].flow_gen != chains[c].gen | pages[p].flow_page != first + i - 1 then
        return false;
      end;
      if i < n then
        if isundefined(pages[p].next) then
          return false;
        end;
        p := pages[p].next;
      end;
    end;
  end;
  return p = chains[c].tail & isundefined(pages[p].next);
end;

function ChainsHolding(q : Page) : 0..CONNS;
var
  n : 0..CONNS;
begin
  n := 0;
  for c : Conn do
    if ChainHolds(c, q) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- REGISTER BUS AUDIT
-- At message level the sweep is one step. Its interleaving with the pipeline
-- belongs to the allocator pipeline model.
rule "audit"
  true
==>
begin
  for state : PageState do
    assert count[state] = CountState(state) "audit disagrees with the counters";
  end;
end;

invariant "counters match the page table"
  count[FREE] = CountState(FREE) & count[CHAINED] = CountState(CHAINED)
  & count[HELD] = CountState(HELD)
  & count[FREE] + count[CHAINED] + count[HELD] = PAGES;

invariant "every page in exactly one state"
  forall p : Page do
    (pages[p].state = FREE -> !Reading(p) & ChainsHolding(p) = 0)
    & (pages[p].state = HELD -> Reading(p) & ChainsHolding(p) = 0)
    & (pages[p].state = CHAINED ->
         chains[pages[p].owner].state = CHAIN_OPEN & ChainsHolding(p) = 1
         & ChainHolds(pages[p].owner, p))
  end;

invariant "chains well formed and within quota"
  forall c : Conn do
    chains[c].state = CHAIN_OPEN -> ChainWellFormed(c)
  end;

invariant "quota sum within the channel"
  QuotaSum() <= PAGES;

invariant "every byte from snd_una to snd_nxt stored"
  forall c : Conn do
    managers[c].state = OPEN ->
      chains[c].state = CHAIN_OPEN & chains[c].gen = managers[c].gen
      & chains[c].head_seq <= managers[c].snd_una
      & managers[c].snd_una <= managers[c].snd_nxt
      & managers[c].snd_nxt <= managers[c].stored
      & managers[c].stored <= chains[c].tail_seq
  end;

invariant "a new flow owns no page of an old one"
  forall p : Page do
    pages[p].state != FREE ->
      (managers[pages[p].owner].state = OPEN -> pages[p].flow_gen = managers[pages[p].owner].gen)
      & managers[pages[p].owner].state != CLOSED
  end;

invariant "no read of a freed slot"
  forall s : Slot do
    slots[s].valid -> managers[slots[s].conn].state != CLOSED
  end;

-- COVERAGE
-- A cover that is never hit fails the run, so the properties cannot pass on a
-- model that never reaches the cases they are about.
cover "both connections open"
  forall c : Conn do managers[c].state = OPEN end;

cover "slot reused by a second flow"
  exists c : Conn do managers[c].state = OPEN & managers[c].gen = 2 end;

cover "head page partly acknowledged"
  exists c : Conn do
    chains[c].state = CHAIN_OPEN & !isundefined(chains[c].head)
    & chains[c].head_seq % PAGE_BYTES != 0
  end;

cover "stored bytes not yet sent"
  exists c : Conn do
    managers[c].state = OPEN & managers[c].snd_nxt < managers[c].stored
  end;

cover "read across a page edge"
  exists s : Slot do
    slots[s].valid & slots[s].seq / PAGE_BYTES != (slots[s].seq + slots[s].len - 1) / PAGE_BYTES
  end;

cover "page held under a read"
  exists p : Page do pages[p].state = HELD end;

cover "read failed by a mem reset"
  exists s : Slot do slots[s].valid & slots[s].status = FAILED end;

cover "append waits for a free page"
  exists c : Conn do
    !isundefined(payload[c].gen) & AppendAccepted(c) & AppendNeedsPage(c) & count[FREE] = 0
  end;

cover "reclaim waits for a read"
  exists c : Conn do
    chains[c].state = CHAIN_RECLAIM & exists s : Slot do slots[s].valid & slots[s].conn = c end
  end;

cover "old flow's payload queued for the new flow's slot"
  exists c : Conn do
    !isundefined(payload[c].gen) & chains[c].state = CHAIN_OPEN & chains[c].gen != payload[c].gen
  end;

cover "old flow's read queued for the new flow's slot"
  exists c : Conn do
    !isundefined(requests[c].gen) & chains[c].state = CHAIN_OPEN & chains[c].gen != requests[c].gen
  end;

cover "old flow's release queued for the new flow's slot"
  release.valid & chains[release.conn].state = CHAIN_OPEN
  & chains[release.conn].gen != release.gen;

-- PROGRESS
liveness "every queued message and read drains"
  Drained();
