const
  NCONN: 2;     -- connection c is served by port c
  NPAGE: 3;
  NSLOT: 2;
  PS: 2;        -- bytes a page
  LIFE: 3;      -- bytes connection 0 sends between install and close, connection 1 sends 1
  MAXQ: 2;      -- quota of connection 0, connection 1 gets one page
  WINDOW: 4;    -- bytes the host may have outstanding
  MAXAPP: 3;    -- append length, so an empty chain takes two pages
  MAXREAD: 2;
  ERRQ: 2;

type
  Conn: 0..NCONN-1;
  Port: 0..NCONN-1;
  Page: 0..NPAGE-1;
  Slot: 0..NSLOT-1;
  Seq: 0..LIFE+2*PS;
  Fill: 1..PS;
  Count: 0..NPAGE;
  Index: 0..NPAGE-1;
  Quota: 0..MAXQ;
  QuotaSum: 0..NCONN*MAXQ;
  AppLen: 1..MAXAPP;
  ReadLen: 1..MAXREAD;
  Need: 0..2;
  Extent: 0..1;

  PState: enum { P_FREE, P_CHAINED, P_HELD };
  CState: enum { C_IDLE, C_OPEN, C_BROKEN, C_CLOSING };
  RState: enum { R_NONE, R_SEARCH, R_CONN, R_FREE };
  EState: enum { E_NONE, E_INSTALLING, E_OPEN, E_ERROR, E_CLOSING };

  -- The fields are the true contents. bad means the stored word no longer decodes.
  Entry: record
    next: Page;
    state: PState;
    owner: Conn;
    bad: boolean;
  end;

  Chain: record
    state: CState;
    head: Page;
    hseq: Seq;
    tail: Page;
    fill: Fill;
    count: Count;
    quota: Quota;
    cidx: Index;
    cpage: Page;
  end;

  SlotRec: record
    busy: boolean;
    port: Port;
    conn: Conn;
    n: 1..2;
    page: array [Extent] of Page;
    held: array [Extent] of boolean;
  end;

  Request: record
    valid: boolean;
    seq: Seq;
    len: 1..MAXAPP;
  end;

  HostRead: record
    valid: boolean;
    sent: boolean;   -- read done already requested
  end;

var
  -- TABLES
  pte: array [Page] of Entry;
  chain: array [Conn] of Chain;
  slot: array [Slot] of SlotRec;

  -- FREE LIST AND COUNTERS
  free_head: Page;
  free_len: Count;
  free_cnt: Count;
  chained_cnt: Count;
  held_cnt: Count;
  quota_sum: QuotaSum;

  -- SWEEP
  ptr: Page;
  audit_req: boolean;
  audit_on: boolean;
  audit_bad: boolean;
  audit_page: Page;  -- bad entry that the audit counts in no state
  tally: array [PState] of Count;
  rebuild_pending: boolean;
  rebuild_on: boolean;
  owner_pending: boolean;
  owner_on: boolean;
  owner_skipped: boolean;
  owner_done: boolean;
  quota_acc: QuotaSum;
  search_on: boolean;

  -- REPAIR REGISTER
  repair: RState;
  repair_page: Page;
  repair_conn: Conn;
  repair_held: boolean;

  -- RECLAIM
  reclaim_on: boolean;
  reclaim_by_owner: boolean;
  reclaim_walked: boolean;

  -- PORTS
  append_req: array [Port] of Request;
  read_req: array [Port] of Request;
  done_req: array [Port] of record valid: boolean; slot: Slot; end;
  release_req: record valid: boolean; conn: Conn; ack: Seq; end;
  chain_req: record valid: boolean; install: boolean; conn: Conn; quota: Quota; end;
  append_wait: array [Port] of Need;          -- pages an append waits for
  blocked: array [0..5] of boolean;           -- pass ended on a busy repair register
  errq: array [0..ERRQ-1] of Conn;
  errn: 0..ERRQ;

  -- HOST SIDE
  host: array [Conn] of EState;
  una: array [Conn] of Seq;
  nxt: array [Conn] of Seq;
  hread: array [Slot] of HostRead;
  injected: boolean;
  lives: array [Conn] of 0..1;  -- installs left

-- SEQUENCE ARITHMETIC

-- Every connection starts at sequence 0 and sends LIFE bytes at most, so the
-- model needs no wrap.
function Add(a: Seq; n: 0..2*PS): Seq;
begin
  return a + n;
end;

function Diff(a: Seq; b: Seq): Seq;
begin
  assert a >= b "sequence difference below zero";
  return a - b;
end;

function Below(a: Seq; b: Seq): boolean;
begin
  return a < b;
end;

function Stored(c: Conn): 0..NPAGE*PS;
begin
  if chain[c].count = 0 then return 0; end;
  return (chain[c].count - 1) * PS + chain[c].fill;
end;

-- BLOCKED INDEX
const
  B_RELEASE: 0;
  B_READ: 1;    -- 1 and 2
  B_APPEND: 3;  -- 3 and 4
  B_CHAIN: 5;

-- SLOT QUERIES

function Holds(s: Slot; p: Page): boolean;
begin
  if !slot[s].busy then return false; end;
  for k: Extent do
    if k < slot[s].n & slot[s].page[k] = p then return true; end;
  end;
  return false;
end;

function HeldByRead(p: Page): boolean;
begin
  return exists s: Slot do Holds(s, p) end;
end;

function ConnReads(c: Conn): boolean;
begin
  return exists s: Slot do slot[s].busy & slot[s].conn = c end;
end;

-- REPAIR REGISTER

procedure SetRepair(r: RState; p: Page; c: Conn; held: boolean);
begin
  repair := r;
  repair_page := p;
  repair_conn := c;
  repair_held := held;
  search_on := false;
end;

procedure ClearRepair();
begin
  repair := R_NONE;
  undefine repair_page;
  undefine repair_conn;
  undefine repair_held;
  search_on := false;
end;

-- A walk met a bad entry of its own connection. False when the register is busy.
function LoadConn(c: Conn; p: Page): boolean;
begin
  if repair = R_NONE | (repair = R_SEARCH & repair_page = p) then
    SetRepair(R_CONN, p, c, false);
    return true;
  end;
  return false;
end;

function LoadFree(p: Page): boolean;
begin
  if repair = R_NONE | (repair = R_SEARCH & repair_page = p) then
    SetRepair(R_FREE, p, 0, false);
    return true;
  end;
  return false;
end;

-- Compare a page entry write with the suspect
procedure NoteWrite(p: Page);
begin
  if repair = R_SEARCH then
    if p = repair_page then
      ClearRepair();
    elsif pte[p].state = P_CHAINED & pte[p].next = repair_page then
      SetRepair(R_CONN, repair_page, pte[p].owner, false);
    end;
  end;
end;

-- Compare a chain record write with the suspect
procedure NoteChain(c: Conn);
begin
  if repair = R_SEARCH & chain[c].state != C_IDLE & chain[c].count > 0 then
    if chain[c].head = repair_page | chain[c].tail = repair_page | chain[c].cpage = repair_page then
      SetRepair(R_CONN, repair_page, c, false);
    end;
  end;
end;

-- Compare the free-list head and the slots with the suspect
procedure NoteRegisters();
begin
  if repair = R_SEARCH then
    if free_len > 0 & free_head = repair_page then
      SetRepair(R_FREE, repair_page, 0, false);
    else
      for s: Slot do
        for k: Extent do
          if repair = R_SEARCH & slot[s].busy & k < slot[s].n & slot[s].page[k] = repair_page then
            SetRepair(R_CONN, repair_page, slot[s].conn, slot[s].held[k]);
          end;
        end;
      end;
    end;
  end;
end;

-- STATE CHANGES

procedure Move(p: Page; src: PState; dst: PState);
begin
  assert pte[p].state = src "state change src a wrong state";
  switch src
    case P_FREE: free_cnt := free_cnt - 1;
    case P_CHAINED: chained_cnt := chained_cnt - 1;
    case P_HELD: held_cnt := held_cnt - 1;
  end;
  switch dst
    case P_FREE: free_cnt := free_cnt + 1;
    case P_CHAINED: chained_cnt := chained_cnt + 1;
    case P_HELD: held_cnt := held_cnt + 1;
  end;
  if audit_on & p < ptr & !(audit_bad & p = audit_page) then
    tally[src] := tally[src] - 1;
    tally[dst] := tally[dst] + 1;
  end;
  pte[p].state := dst;
end;

-- Write a page FREE, pushed or left for the rebuild sweep
procedure Free(p: Page; src: PState);
begin
  Move(p, src, P_FREE);
  undefine pte[p].owner;
  pte[p].bad := false;
  if rebuild_on & p >= ptr then
    pte[p].next := p;
  else
    if free_len = 0 then pte[p].next := p; else pte[p].next := free_head; end;
    free_head := p;
    free_len := free_len + 1;
  end;
  NoteWrite(p);
end;

-- A page leaves its chain
procedure Unchain(p: Page);
begin
  if HeldByRead(p) then
    Move(p, P_CHAINED, P_HELD);
    pte[p].next := p;
    pte[p].bad := false;
    for s: Slot do
      for k: Extent do
        if slot[s].busy & k < slot[s].n & slot[s].page[k] = p then slot[s].held[k] := true; end;
      end;
    end;
    NoteWrite(p);
  else
    Free(p, P_CHAINED);
  end;
end;

-- Free the head page of chain c. False when the pass had to end on a bad entry.
function FreeHead(c: Conn; b: 0..5): boolean;
var p: Page; n: Page;
begin
  p := chain[c].head;
  if pte[p].bad then
    if !LoadConn(c, p) then blocked[b] := true; end;
    return false;
  end;
  n := pte[p].next;
  Unchain(p);
  chain[c].count := chain[c].count - 1;
  chain[c].hseq := Add(chain[c].hseq, PS);
  if chain[c].count = 0 then
    undefine chain[c].head;
    undefine chain[c].tail;
    undefine chain[c].fill;
    undefine chain[c].cidx;
    undefine chain[c].cpage;
  else
    chain[c].head := n;
    if chain[c].cidx = 0 then chain[c].cpage := n; else chain[c].cidx := chain[c].cidx - 1; end;
  end;
  NoteChain(c);
  return true;
end;

-- Page at an index of a chain, found by following the links
function PageAt(c: Conn; i: Index): Page;
var q: Page;
begin
  q := chain[c].head;
  for k: 1..NPAGE-1 do
    if k <= i then q := pte[q].next; end;
  end;
  return q;
end;

-- ELIGIBILITY

function RepairBusy(): boolean;
begin
  return repair != R_NONE;
end;

-- A settled repair register takes the next pass
function RepairWaiting(): boolean;
begin
  return repair = R_CONN | repair = R_FREE;
end;

function CanRelease(): boolean;
begin
  return !RepairWaiting() & release_req.valid & !(blocked[B_RELEASE] & RepairBusy());
end;

function CanRead(pt: Port): boolean;
begin
  return !RepairWaiting() & read_req[pt].valid & !(blocked[B_READ + pt] & RepairBusy());
end;

function CanAppend(pt: Port): boolean;
begin
  return !RepairWaiting() & append_req[pt].valid & !(blocked[B_APPEND + pt] & RepairBusy())
         & free_len >= append_wait[pt];
end;

function CanChain(): boolean;
var c: Conn;
begin
  if RepairWaiting() | !chain_req.valid | (blocked[B_CHAIN] & RepairBusy()) then return false; end;
  if !reclaim_on then return true; end;
  c := chain_req.conn;
  if !reclaim_by_owner & !reclaim_walked then return true; end;
  if reclaim_by_owner & !owner_done then return false; end;
  return !ConnReads(c) & repair = R_NONE;
end;

function CanRepair(): boolean;
begin
  return (repair = R_CONN | repair = R_FREE) & errn < ERRQ;
end;

function Busy(): boolean;
begin
  return CanRelease() | CanChain() | CanRepair()
       | RepairWaiting()
       | (exists pt: Port do CanRead(pt) | CanAppend(pt) | done_req[pt].valid end);
end;

-- PASSES

ruleset pt: Port do
  rule "read done"
    !RepairWaiting() & done_req[pt].valid
  ==>
  var s: Slot; p: Page; other: boolean;
  begin
    s := done_req[pt].slot;
    done_req[pt].valid := false;
    undefine done_req[pt].slot;
    if slot[s].busy & slot[s].port = pt then
      for k: Extent do
        if k < slot[s].n then
          assert pte[slot[s].page[k]].state != P_FREE "page freed while its read was in flight";
        end;
      end;
      for k: Extent do
        if k < slot[s].n & slot[s].held[k] then
          p := slot[s].page[k];
          other := exists t: Slot do t != s & Holds(t, p) end;
          if !other then Free(p, P_HELD); end;
        end;
      end;
      slot[s].busy := false;
      undefine slot[s].port;
      undefine slot[s].conn;
      undefine slot[s].n;
      undefine slot[s].page;
      undefine slot[s].held;
      hread[s].valid := false;
      hread[s].sent := false;
    end;
    NoteRegisters();
  end;
end;

rule "release"
  CanRelease()
==>
var c: Conn; done: boolean;
begin
  blocked[B_RELEASE] := false;
  c := release_req.conn;
  done := true;
  if chain[c].state = C_OPEN & chain[c].count > 0
     & !Below(release_req.ack, Add(chain[c].hseq, PS))
     & (chain[c].count > 1 | chain[c].fill = PS) then
    done := false;
    if FreeHead(c, B_RELEASE) then end;
  end;
  if done then
    release_req.valid := false;
    undefine release_req.conn;
    undefine release_req.ack;
  end;
  NoteRegisters();
end;

ruleset pt: Port do
  rule "read"
    CanRead(pt)
  ==>
  var c: Conn; seq: Seq; len: ReadLen; t: Index; last: Index; s: Slot; free: boolean;
      p0: Page; p1: Page; answered: boolean;
  begin
    blocked[B_READ + pt] := false;
    c := pt;
    seq := read_req[pt].seq;
    len := read_req[pt].len;
    answered := true;
    if chain[c].state != C_OPEN then
    elsif Below(seq, chain[c].hseq) then
    elsif Diff(seq, chain[c].hseq) + len > Stored(c) then
    elsif !(exists u: Slot do !slot[u].busy end) then
    else
      t := Diff(seq, chain[c].hseq) / PS;
      last := (Diff(seq, chain[c].hseq) + len - 1) / PS;
      if t < chain[c].cidx then
        chain[c].cidx := 0;
        chain[c].cpage := chain[c].head;
      end;
      if t > chain[c].cidx then
        answered := false;
        p0 := chain[c].cpage;
        if pte[p0].bad then
          if !LoadConn(c, p0) then blocked[B_READ + pt] := true; end;
        else
          chain[c].cpage := pte[p0].next;
          chain[c].cidx := chain[c].cidx + 1;
          NoteChain(c);
        end;
      else
        p0 := chain[c].cpage;
        if last > t & pte[p0].bad then
          answered := false;
          if !LoadConn(c, p0) then blocked[B_READ + pt] := true; end;
        else
          free := false;
          for u: Slot do
            if !free & !slot[u].busy then s := u; free := true; end;
          end;
          slot[s].busy := true;
          slot[s].port := pt;
          slot[s].conn := c;
          slot[s].page[0] := p0;
          slot[s].held[0] := false;
          if last > t then
            p1 := pte[p0].next;
            slot[s].n := 2;
            slot[s].page[1] := p1;
            slot[s].held[1] := false;
            chain[c].cpage := p1;
            chain[c].cidx := last;
          else
            slot[s].n := 1;
          end;
          NoteChain(c);
          hread[s].valid := true;
          hread[s].sent := false;
          assert slot[s].page[0] = PageAt(c, t) "read registered on a page that does not hold its first byte";
          if last > t then
            assert slot[s].page[1] = PageAt(c, last) "read registered on a page that does not hold its last byte";
          end;
        end;
      end;
    end;
    if answered then
      read_req[pt].valid := false;
      undefine read_req[pt].seq;
      undefine read_req[pt].len;
    end;
    NoteRegisters();
  end;
end;

ruleset pt: Port do
  rule "append"
    CanAppend(pt)
  ==>
  var c: Conn; seq: Seq; len: AppLen; room: 0..PS; need: Need; p: array [0..1] of Page;
      head: Page; ok: boolean; answered: boolean; b: 0..MAXAPP; k: 0..2; off: 0..PS*3;
  begin
    blocked[B_APPEND + pt] := false;
    append_wait[pt] := 0;
    c := pt;
    seq := append_req[pt].seq;
    len := append_req[pt].len;
    answered := true;
    if chain[c].state != C_OPEN then
    elsif seq != Add(chain[c].hseq, Stored(c)) then
      -- ALLOC_BAD_SEQ, a request left over from an earlier install
    else
      if chain[c].count = 0 then room := 0; else room := PS - chain[c].fill; end;
      if len <= room then need := 0; else need := (len - room + PS - 1) / PS; end;
      if chain[c].count + need > chain[c].quota then
        -- ALLOC_QUOTA
      elsif free_len < need then
        answered := false;
        append_wait[pt] := need;
      else
        -- pop
        ok := true;
        if need > 0 then head := free_head; end;
        for i: 0..1 do
          if ok & i < need then
            p[i] := head;
            if pte[head].bad then
              ok := false;
              if !LoadFree(head) then blocked[B_APPEND + pt] := true; end;
            elsif free_len > i + 1 then
              head := pte[head].next;
            end;
          end;
        end;
        if !ok then
          answered := false;
        else
          if need > 0 then
            free_len := free_len - need;
            if free_len > 0 then free_head := head; else undefine free_head; end;
          end;
          for i: 0..1 do
            if i < need then
              Move(p[i], P_FREE, P_CHAINED);
              pte[p[i]].owner := c;
              pte[p[i]].bad := false;
              if i + 1 < need then pte[p[i]].next := p[i + 1]; else pte[p[i]].next := p[i]; end;
            end;
          end;
          if need > 0 & chain[c].count > 0 then
            pte[chain[c].tail].next := p[0];
            pte[chain[c].tail].bad := false;
            NoteWrite(chain[c].tail);
          end;
          for i: 0..1 do
            if i < need then NoteWrite(p[i]); end;
          end;

          if chain[c].count = 0 then
            chain[c].head := p[0];
            chain[c].cidx := 0;
            chain[c].cpage := p[0];
          end;
          if need > 0 then
            chain[c].tail := p[need - 1];
            chain[c].fill := len - room - (need - 1) * PS;
          else
            chain[c].fill := chain[c].fill + len;
          end;
          chain[c].count := chain[c].count + need;
          NoteChain(c);
          nxt[c] := Add(nxt[c], len);
        end;
      end;
    end;
    if answered then
      append_req[pt].valid := false;
      undefine append_req[pt].seq;
      undefine append_req[pt].len;
    end;
    NoteRegisters();
  end;
end;

procedure FinishReclaim(c: Conn);
begin
  assert !ConnReads(c) "reclaim answered with a read in flight";
  assert forall p: Page do pte[p].state = P_FREE | pte[p].owner != c end
    "reclaim answered with a page of the connection in use";
  quota_sum := quota_sum - chain[c].quota;
  chain[c].state := C_IDLE;
  undefine chain[c].head;
  undefine chain[c].hseq;
  undefine chain[c].tail;
  undefine chain[c].fill;
  undefine chain[c].count;
  undefine chain[c].quota;
  undefine chain[c].cidx;
  undefine chain[c].cpage;
  reclaim_on := false;
  reclaim_by_owner := false;
  reclaim_walked := false;
  owner_done := false;
  chain_req.valid := false;
  undefine chain_req.install;
  undefine chain_req.conn;
  undefine chain_req.quota;
  host[c] := E_NONE;
  undefine una[c];
  undefine nxt[c];
end;

rule "chain command"
  CanChain()
==>
var c: Conn;
begin
  blocked[B_CHAIN] := false;
  c := chain_req.conn;
  if !reclaim_on & chain_req.install then
    if chain[c].state = C_IDLE & chain_req.quota > 0 & quota_sum + chain_req.quota <= NPAGE then
      quota_sum := quota_sum + chain_req.quota;
      chain[c].state := C_OPEN;
      chain[c].hseq := 0;
      chain[c].count := 0;
      chain[c].quota := chain_req.quota;
      host[c] := E_OPEN;
      una[c] := 0;
      nxt[c] := 0;
    else
      host[c] := E_NONE;
    end;
    chain_req.valid := false;
    undefine chain_req.install;
    undefine chain_req.conn;
    undefine chain_req.quota;
  elsif !reclaim_on then
    switch chain[c].state
      case C_IDLE:
        FinishReclaim(c);
      case C_OPEN:
        chain[c].state := C_CLOSING;
        reclaim_on := true;
      case C_BROKEN:
        reclaim_on := true;
        reclaim_by_owner := true;
        owner_pending := true;
      case C_CLOSING:
        error "second reclaim of a closing connection";
    end;
  elsif chain[c].state = C_BROKEN & !reclaim_by_owner then
    reclaim_by_owner := true;
    owner_pending := true;
  elsif !reclaim_by_owner & chain[c].count > 0 then
    if FreeHead(c, B_CHAIN) then end;
  elsif !reclaim_by_owner then
    reclaim_walked := true;
    if !ConnReads(c) & repair = R_NONE then FinishReclaim(c); end;
  else
    FinishReclaim(c);
  end;
  NoteRegisters();
end;

rule "repair"
  CanRepair()
==>
var b: Page; c: Conn;
begin
  b := repair_page;
  if repair = R_FREE then
    assert pte[b].state = P_FREE "bad entry placed on the free list was in use";
    pte[b].next := b;
    pte[b].bad := false;
    free_len := 0;
    undefine free_head;
    rebuild_pending := true;
  else
    c := repair_conn;
    switch chain[c].state
      case C_IDLE:
        error "bad entry placed with an idle connection";
      case C_OPEN:
        chain[c].state := C_BROKEN;
        errq[errn] := c;
        errn := errn + 1;
      case C_CLOSING:
        chain[c].state := C_BROKEN;
      case C_BROKEN:
    end;
    assert pte[b].owner = c "bad entry placed with a wrong owner";
    if repair_held then
      assert pte[b].state = P_HELD "bad entry placed as held was not held";
      pte[b].next := b;
      pte[b].bad := false;
    else
      assert pte[b].state = P_CHAINED "bad entry placed as chained was not chained";
      pte[b].bad := false;
      Unchain(b);
    end;
  end;
  ClearRepair();
  NoteRegisters();
end;

function Counter(st: PState): Count;
begin
  if st = P_FREE then return free_cnt; end;
  if st = P_CHAINED then return chained_cnt; end;
  return held_cnt;
end;

procedure Wrap();
var n: 0..NPAGE+1;
begin
  if audit_on then
    if audit_bad then
      for st: PState do
        n := tally[st];
        if pte[audit_page].state = st then n := n + 1; end;
        assert n = Counter(st) "audit off by more than its bad entry";
      end;
    else
      for st: PState do
        assert tally[st] = Counter(st) "audit unbalanced";
      end;
    end;
    audit_on := false;
    audit_bad := false;
    undefine audit_page;
  end;
  if rebuild_on then
    rebuild_on := false;
    assert rebuild_pending | free_len = free_cnt "rebuild left a free page unlinked";
  end;
  if owner_on then
    owner_on := false;
    quota_sum := quota_acc;
    if owner_skipped then owner_pending := true; else owner_done := true; end;
  end;
  if search_on & repair = R_SEARCH then
    SetRepair(R_FREE, repair_page, 0, false);
  end;

  -- jobs of the next pass
  ptr := 0;
  if audit_req then
    audit_on := true;
    audit_bad := false;
    for st: PState do tally[st] := 0; end;
  end;
  if rebuild_pending then
    rebuild_pending := false;
    rebuild_on := true;
    free_len := 0;
    undefine free_head;
  end;
  if owner_pending then
    owner_pending := false;
    owner_on := true;
    owner_skipped := false;
    quota_acc := 0;
  else
    owner_skipped := false;
    quota_acc := 0;
  end;
  search_on := repair = R_SEARCH;
end;

rule "sweep"
  !Busy()
==>
var p: Page; b: Page;
begin
  p := ptr;
  if pte[p].bad then
    if repair = R_NONE then
      SetRepair(R_SEARCH, p, 0, false);
    elsif !(repair = R_SEARCH & repair_page = p) & owner_on then
      owner_skipped := true;
    end;
    -- one double error, so the audit meets at most one bad entry a pass
    if audit_on then
      audit_bad := true;
      audit_page := p;
    end;
  else
    if repair = R_SEARCH then
      b := repair_page;
      if pte[p].state = P_CHAINED & pte[p].next = b & p != b then
        SetRepair(R_CONN, b, pte[p].owner, false);
      end;
    end;
    if owner_on & pte[p].state = P_CHAINED & pte[p].owner = chain_req.conn then
      Unchain(p);
    end;
    if rebuild_on & pte[p].state = P_FREE then
      if free_len = 0 then pte[p].next := p; else pte[p].next := free_head; end;
      free_head := p;
      free_len := free_len + 1;
      NoteWrite(p);
    end;
    if audit_on then tally[pte[p].state] := tally[pte[p].state] + 1; end;
  end;

  if p < NCONN then
    if repair = R_SEARCH & chain[p].state != C_IDLE then
      if chain[p].count > 0 then
        b := repair_page;
        if chain[p].head = b | chain[p].tail = b | chain[p].cpage = b then
          SetRepair(R_CONN, b, p, false);
        end;
      end;
    end;
    if owner_on & chain[p].state != C_IDLE then quota_acc := quota_acc + chain[p].quota; end;
  end;
  NoteRegisters();

  if p = NPAGE - 1 then Wrap(); else ptr := ptr + 1; end;
end;

-- HOST AND BUILDERS

-- A builder has one allocator request waiting at a time
function PortIdle(c: Conn): boolean;
begin
  return !append_req[c].valid & !read_req[c].valid & !done_req[c].valid;
end;

ruleset c: Conn; len: AppLen do
  rule "host append"
    host[c] = E_OPEN & PortIdle(c) & Diff(nxt[c], una[c]) + len <= WINDOW
    & nxt[c] + len <= LIFE - 2 * c & (c = 0 | len = 1)
  ==>
  begin
    append_req[c].valid := true;
    append_req[c].seq := nxt[c];
    append_req[c].len := len;
  end;
end;

-- Only connection 0 reads, connection 1 shares the pages and the sweep
-- A read starts at the oldest byte or at the newest one
ruleset c: 0..0; newest: boolean do
  rule "builder read"
    host[c] = E_OPEN & PortIdle(c) & una[c] < nxt[c]
  ==>
  var start: 0..WINDOW-1;
  begin
    if newest then start := Diff(nxt[c], una[c]) - 1; else start := 0; end;
    read_req[c].valid := true;
    read_req[c].seq := Add(una[c], start);
    if start + MAXREAD <= Diff(nxt[c], una[c]) then
      read_req[c].len := MAXREAD;
    else
      read_req[c].len := Diff(nxt[c], una[c]) - start;
    end;
  end;
end;

ruleset s: Slot do
  rule "builder read done"
    hread[s].valid & !hread[s].sent & PortIdle(slot[s].port)
  ==>
  begin
    hread[s].sent := true;
    done_req[slot[s].port].valid := true;
    done_req[slot[s].port].slot := s;
  end;
end;

-- An ACK ends at a page boundary or at the last byte sent
ruleset c: Conn; step: 1..WINDOW do
  rule "ack release"
    host[c] = E_OPEN & !release_req.valid & step <= Diff(nxt[c], una[c])
    & ((una[c] + step) % PS = 0 | step = Diff(nxt[c], una[c]))
  ==>
  begin
    una[c] := Add(una[c], step);
    release_req.valid := true;
    release_req.conn := c;
    release_req.ack := una[c];
  end;
end;

ruleset c: Conn do
  rule "install"
    host[c] = E_NONE & !chain_req.valid & lives[c] > 0
  ==>
  begin
    lives[c] := lives[c] - 1;
    host[c] := E_INSTALLING;
    chain_req.valid := true;
    chain_req.install := true;
    chain_req.conn := c;
    chain_req.quota := MAXQ - c;
  end;
end;

-- The builder has no append or read waiting when its connection closes
ruleset c: Conn do
  rule "close"
    (host[c] = E_OPEN | host[c] = E_ERROR) & !chain_req.valid
    & !append_req[c].valid & !read_req[c].valid
  ==>
  begin
    host[c] := E_CLOSING;
    chain_req.valid := true;
    chain_req.install := false;
    chain_req.conn := c;
    undefine chain_req.quota;
  end;
end;

rule "error taken"
  errn > 0
==>
begin
  if host[errq[0]] = E_OPEN then host[errq[0]] := E_ERROR; end;
  if errn = 2 then errq[0] := errq[1]; end;
  undefine errq[errn - 1];
  errn := errn - 1;
end;

ruleset p: Page do
  rule "double error"
    !injected
  ==>
  begin
    injected := true;
    pte[p].bad := true;
  end;
end;

-- RESET

startstate
begin
  for p: Page do
    pte[p].state := P_FREE;
    pte[p].bad := false;
    if p = NPAGE - 1 then pte[p].next := p; else pte[p].next := p + 1; end;
    undefine pte[p].owner;
  end;
  for c: Conn do
    undefine chain[c];
    chain[c].state := C_IDLE;
    host[c] := E_NONE;
    undefine una[c];
    undefine nxt[c];
    lives[c] := 1;
  end;
  for s: Slot do
    undefine slot[s];
    slot[s].busy := false;
    hread[s].valid := false;
    hread[s].sent := false;
  end;
  free_head := 0;
  free_len := NPAGE;
  free_cnt := NPAGE;
  chained_cnt := 0;
  held_cnt := 0;
  quota_sum := 0;
  ptr := 0;
  audit_req := true;
  audit_on := false;
  audit_bad := false;
  undefine audit_page;
  for st: PState do tally[st] := 0; end;
  rebuild_pending := false;
  rebuild_on := false;
  owner_pending := false;
  owner_on := false;
  owner_skipped := false;
  owner_done := false;
  quota_acc := 0;
  search_on := false;
  ClearRepair();
  reclaim_on := false;
  reclaim_by_owner := false;
  reclaim_walked := false;
  for pt: Port do
    undefine append_req[pt];
    append_req[pt].valid := false;
    undefine read_req[pt];
    read_req[pt].valid := false;
    undefine done_req[pt];
    done_req[pt].valid := false;
    append_wait[pt] := 0;
  end;
  undefine release_req;
  release_req.valid := false;
  undefine chain_req;
  chain_req.valid := false;
  for i: 0..5 do blocked[i] := false; end;
  undefine errq;
  errn := 0;
  injected := false;
end;

-- OWNERSHIP

-- Every page in one state and in at most one list, the counters agree
function Consistent(): boolean;
var where: array [Page] of 0..NCONN+1;  -- 0 nowhere, 1 free list, 2 + c chain c
    q: Page; n: array [PState] of Count; held: boolean;
begin
  for p: Page do where[p] := 0; end;
  for st: PState do n[st] := 0; end;

  -- free list
  if free_len > free_cnt then return false; end;
  if free_len > 0 then
    q := free_head;
    for i: 1..NPAGE do
      if i <= free_len then
        if where[q] != 0 | pte[q].state != P_FREE then return false; end;
        where[q] := 1;
        q := pte[q].next;
      end;
    end;
  end;
  if !(rebuild_pending | rebuild_on) & free_len != free_cnt then return false; end;

  -- chains
  for c: Conn do
    if chain[c].state = C_OPEN | chain[c].state = C_CLOSING then
      if chain[c].count > chain[c].quota then return false; end;
      if chain[c].count > 0 then
        if chain[c].cidx >= chain[c].count then return false; end;
        q := chain[c].head;
        for i: 0..NPAGE-1 do
          if i < chain[c].count then
            if where[q] != 0 | pte[q].state != P_CHAINED | pte[q].owner != c then return false; end;
            where[q] := 2 + c;
            if i = chain[c].cidx & q != chain[c].cpage then return false; end;
            if i + 1 = chain[c].count then
              if q != chain[c].tail then return false; end;
            else
              q := pte[q].next;
            end;
          end;
        end;
      end;
    end;
  end;

  -- every page
  for p: Page do
    n[pte[p].state] := n[pte[p].state] + 1;
    held := exists s: Slot do exists k: Extent do
      slot[s].busy & k < slot[s].n & slot[s].page[k] = p & slot[s].held[k] end end;
    if (pte[p].state = P_HELD) != held then return false; end;
    if pte[p].state = P_CHAINED & chain[pte[p].owner].state != C_BROKEN & where[p] = 0 then
      return false;
    end;
  end;
  if n[P_FREE] != free_cnt | n[P_CHAINED] != chained_cnt | n[P_HELD] != held_cnt then
    return false;
  end;

  -- no page freed under a read
  for s: Slot do
    for k: Extent do
      if slot[s].busy & k < slot[s].n then
        if pte[slot[s].page[k]].state = P_FREE then return false; end;
      end;
    end;
  end;
  return true;
end;

function Quotas(): QuotaSum;
var n: QuotaSum;
begin
  n := 0;
  for c: Conn do
    if chain[c].state != C_IDLE then n := n + chain[c].quota; end;
  end;
  return n;
end;

invariant "counters add up"
  free_cnt + chained_cnt + held_cnt = NPAGE;

invariant "pages, lists and counters consistent"
  Consistent();

invariant "quota sum"
  quota_sum <= NPAGE & quota_sum = Quotas();

-- From every state the requests can drain and every page can come back
liveness "pipeline drains and every page returns"
  !release_req.valid & !chain_req.valid & repair = R_NONE
  & (forall pt: Port do !append_req[pt].valid & !read_req[pt].valid & !done_req[pt].valid end)
  & free_cnt = NPAGE & (forall p: Page do !pte[p].bad end);
