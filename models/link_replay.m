const
  SEQ_MOD    : 4;   -- sequence numbers on the wire
  WINDOW     : 2;   -- frames held in the replay buffer
  FRAMES     : 4;   -- frames offered by the sender in one session
  CREDITS    : 2;   -- receive buffer, one credit per frame
  DEPTH      : 3;   -- words in flight in each direction
  MAX_ERRORS : 2;
  MAX_LOSSES : 1;
  MAX_COLD   : 1;
  MAX_FAULTS : 2;   -- errors, lock losses and cold resets together

type
  EndId  : 0..1;    -- end 0 sends frames, end 1 receives them
  SeqT   : 0..SEQ_MOD-1;
  IndexT : 0..FRAMES;
  LimitT : 0..CREDITS+FRAMES;
  EpochT : 0..2*MAX_COLD;
  Kind   : enum { FRAME, BAD_FRAME, ACK, NAK, CREDIT, RESUME, INIT, TRAIN };
  Mode   : enum { COLD, RUN };

  Word : record
    kind  : Kind;
    seq   : SeqT;
    index : IndexT;   -- position in the session, for the order check only
    epoch : EpochT;   -- session of the sending end
    echo  : EpochT;   -- session of the far end that the sending end has seen
    limit : LimitT;
    seen  : boolean;
    reply : boolean;
  end;

  Lane : record
    count : 0..DEPTH;
    words : array [0..DEPTH-1] of Word;
  end;

  Side : record
    mode         : Mode;
    init_got     : boolean;
    init_seen    : boolean;
    init_reply   : boolean;
    resume_got   : boolean;
    resume_done  : boolean;
    resume_reply : boolean;
    rx_down      : boolean;
    epoch        : EpochT;   -- own session, stepped by every re-initialisation
    peer_epoch   : EpochT;

    -- sender side
    oldest : IndexT;
    next   : IndexT;
    send   : IndexT;
    used   : LimitT;
    limit  : LimitT;

    -- receiver side
    expected       : SeqT;
    accepted       : IndexT;
    buffered       : 0..CREDITS;
    freed          : 0..FRAMES;
    ack_pending    : boolean;
    nak_pending    : boolean;
    nak_out        : boolean;
    credit_pending : boolean;
  end;

var
  ends   : array [EndId] of Side;
  lanes  : array [EndId] of Lane;   -- lanes[d] carries words towards end d
  errors : 0..MAX_ERRORS;
  losses : 0..MAX_LOSSES;
  colds  : 0..MAX_COLD;
  faults : 0..MAX_FAULTS;
  finished_toggle : boolean;

-- LANES

procedure clear_lane(d: EndId);
begin
  lanes[d].count := 0;
  for i: 0..DEPTH-1 do
    undefine lanes[d].words[i];
  endfor;
end;

procedure push(d: EndId; w: Word);
begin
  if lanes[d].count < DEPTH then
    lanes[d].words[lanes[d].count] := w;
    lanes[d].count := lanes[d].count + 1;
  endif;
end;

-- A receiver that is retraining sees no words except the training pattern
procedure send(d: EndId; w: Word);
begin
  if !ends[d].rx_down then
    push(d, w);
  endif;
end;

procedure pop(d: EndId);
begin
  for i: 0..DEPTH-2 do
    if i + 1 < lanes[d].count then
      lanes[d].words[i] := lanes[d].words[i+1];
    endif;
  endfor;
  lanes[d].count := lanes[d].count - 1;
  undefine lanes[d].words[lanes[d].count];
end;

-- Words already on their way stay, except those that the lost receiver drops
procedure flush_keep_train(d: EndId);
var keep: boolean;
begin
  keep := false;
  for i: 0..DEPTH-1 do
    if i < lanes[d].count then
      if lanes[d].words[i].kind = TRAIN then keep := true; endif;
    endif;
  endfor;
  clear_lane(d);
  if keep then
    lanes[d].words[0].kind := TRAIN;
    lanes[d].count := 1;
  endif;
end;

function in_flight(d: EndId; k: Kind): boolean;
begin
  for i: 0..DEPTH-1 do
    if i < lanes[d].count then
      if lanes[d].words[i].kind = k then return true; endif;
    endif;
  endfor;
  return false;
end;

function control(k: Kind; s: SeqT; seen: boolean; reply: boolean): Word;
var w: Word;
begin
  undefine w;
  w.kind  := k;
  w.seq   := s;
  w.seen  := seen;
  w.reply := reply;
  return w;
end;

function init_word(e: EndId; reply: boolean): Word;
var w: Word;
begin
  w := control(INIT, 0, ends[e].init_got, reply);
  w.epoch := ends[e].epoch;
  if ends[e].init_got then
    w.echo := ends[e].peer_epoch;
  endif;
  return w;
end;

-- LINK STATE

procedure reinit(e: EndId);
begin
  ends[e].mode         := COLD;
  ends[e].init_got     := false;
  ends[e].init_seen    := false;
  ends[e].init_reply   := false;
  ends[e].resume_got   := true;
  ends[e].resume_done  := true;
  ends[e].resume_reply := false;
  ends[e].oldest       := 0;
  ends[e].next         := 0;
  ends[e].send         := 0;
  ends[e].used         := 0;
  ends[e].limit        := 0;
  ends[e].expected       := 0;
  ends[e].accepted       := 0;
  ends[e].buffered       := 0;
  ends[e].freed          := 0;
  ends[e].ack_pending    := false;
  ends[e].nak_pending    := false;
  ends[e].nak_out        := false;
  ends[e].credit_pending := false;
end;

procedure new_session(e: EndId);
begin
  reinit(e);
  ends[e].epoch := ends[e].epoch + 1;
end;

procedure enter_run(e: EndId);
begin
  ends[e].mode        := RUN;
  ends[e].resume_got  := true;
  ends[e].resume_done := true;
  if e = 1 then ends[e].credit_pending := true; endif;
end;

-- The physical layer of end e retrains, its link layer keeps its state
procedure lose_lock(e: EndId);
begin
  flush_keep_train(e);
  ends[e].rx_down    := true;
  ends[e].init_reply := false;
  if ends[e].mode = RUN then
    ends[e].resume_got   := false;
    ends[e].resume_done  := false;
    ends[e].resume_reply := false;
  endif;
  push(1 - e, control(TRAIN, 0, false, false));
end;

-- Release frames before n, and replay from n when asked
procedure release(n: SeqT; replay: boolean);
var offset: 0..SEQ_MOD-1;
var target: IndexT;
begin
  offset := (n + SEQ_MOD - (ends[0].oldest % SEQ_MOD)) % SEQ_MOD;
  if offset <= ends[0].next - ends[0].oldest then
    target := ends[0].oldest + offset;
    ends[0].oldest := target;
    if replay | ends[0].send < target then
      ends[0].send := target;
    endif;
  else
    error "acknowledgement outside the replay window";
  endif;
end;

-- RECEIVE

procedure receive_frame(w: Word);
var distance: 0..SEQ_MOD-1;
begin
  if ends[1].mode = RUN then
    distance := (w.seq + SEQ_MOD - ends[1].expected) % SEQ_MOD;
    if w.kind = FRAME & distance = 0 then
      assert ends[1].buffered < CREDITS "frame arrived without a credit";
      assert w.epoch = ends[1].peer_epoch "frame of a session the receiver has not joined";
      assert w.index = ends[1].accepted "frame out of order or repeated";
      ends[1].buffered    := ends[1].buffered + 1;
      ends[1].accepted    := ends[1].accepted + 1;
      ends[1].expected    := (ends[1].expected + 1) % SEQ_MOD;
      ends[1].ack_pending := true;
      ends[1].nak_out     := false;
    elsif distance = 0 then
      ends[1].nak_pending := true;
      ends[1].nak_out     := true;
    elsif distance < WINDOW then
      if !ends[1].nak_out then
        ends[1].nak_pending := true;
        ends[1].nak_out     := true;
      endif;
    elsif w.kind = FRAME then
      ends[1].ack_pending := true;
    endif;
  endif;
end;

procedure receive_init(e: EndId; w: Word);
begin
  if ends[e].mode = RUN & (!w.seen | w.epoch != ends[e].peer_epoch) then
    -- The far end was cold reset, so this end starts a new session too
    new_session(e);
  endif;
  if ends[e].mode = COLD then
    ends[e].init_got   := true;
    ends[e].peer_epoch := w.epoch;
    if w.seen then
      if w.echo = ends[e].epoch then ends[e].init_seen := true; endif;
    endif;
    if ends[e].init_seen then enter_run(e); endif;
  elsif !w.reply then
    ends[e].init_reply := true;
  endif;
end;

procedure receive_resume(e: EndId; w: Word);
begin
  if ends[e].mode = RUN then
    if !ends[e].resume_done then
      if e = 0 then release(w.seq, !ends[e].resume_got); endif;
      if e = 1 then ends[e].credit_pending := true; endif;
      ends[e].resume_got := true;
      if w.seen then ends[e].resume_done := true; endif;
    else
      -- The far end retrained while this end was still cold, so it is answered
      -- like any other RESUME
      if e = 0 then release(w.seq, !w.seen); endif;
      if !w.reply then ends[e].resume_reply := true; endif;
    endif;
  endif;
end;

procedure receive(e: EndId; w: Word);
begin
  switch w.kind
  case TRAIN:
    -- The far end retrains, so this end stops using the link until it resumes.
    -- An answer still owed to the far end is dropped, because it would answer a
    -- word from before a cold reset there.
    ends[e].init_reply := false;
    if ends[e].mode = RUN then
      ends[e].resume_got   := false;
      ends[e].resume_done  := false;
      ends[e].resume_reply := false;
    endif;
    flush_keep_train(1 - e);
    ends[1 - e].rx_down := false;
  case FRAME, BAD_FRAME:
    assert e = 1 "frame at the sending end";
    receive_frame(w);
  case ACK, NAK:
    assert e = 0 "acknowledgement at the receiving end";
    -- A word of the far end's old session can reach a cold end, which drops it
    if ends[e].mode = RUN then
      release(w.seq, w.kind = NAK);
    endif;
  case CREDIT:
    assert e = 0 "credit at the receiving end";
    if ends[e].mode = RUN then
      ends[e].limit := w.limit;
    endif;
  case INIT:
    receive_init(e, w);
  case RESUME:
    receive_resume(e, w);
  endswitch;
end;

-- START

startstate
begin
  for e: EndId do
    reinit(e);
    ends[e].rx_down    := false;
    ends[e].epoch      := 0;
    ends[e].peer_epoch := 0;
    clear_lane(e);
  endfor;
  errors := 0;
  losses := 0;
  colds  := 0;
  faults := 0;
  finished_toggle := false;
end;

-- RULES OF EITHER END

ruleset e: EndId do

  rule "receive"
    lanes[e].count > 0
  ==>
  var w: Word;
  begin
    w := lanes[e].words[0];
    pop(e);
    receive(e, w);
  end;

  rule "send INIT"
    ends[e].mode = COLD & !ends[e].rx_down & !in_flight(1 - e, INIT)
    & lanes[1 - e].count < DEPTH
  ==>
  begin
    send(1 - e, init_word(e, false));
  end;

  rule "answer INIT"
    ends[e].mode = RUN & ends[e].init_reply & !ends[e].rx_down
    & lanes[1 - e].count < DEPTH
  ==>
  begin
    ends[e].init_reply := false;
    send(1 - e, init_word(e, true));
    if e = 1 then ends[e].credit_pending := true; endif;
  end;

  rule "send RESUME"
    ends[e].mode = RUN & !ends[e].resume_done & !ends[e].rx_down
    & !in_flight(1 - e, RESUME) & lanes[1 - e].count < DEPTH
  ==>
  begin
    send(1 - e, control(RESUME, ends[e].expected, ends[e].resume_got, false));
    if e = 1 then ends[e].credit_pending := true; endif;
  end;

  rule "answer RESUME"
    ends[e].mode = RUN & ends[e].resume_reply & !ends[e].rx_down
    & lanes[1 - e].count < DEPTH
  ==>
  begin
    ends[e].resume_reply := false;
    send(1 - e, control(RESUME, ends[e].expected, true, true));
    if e = 1 then ends[e].credit_pending := true; endif;
  end;

  rule "lose lock"
    faults < MAX_FAULTS & losses < MAX_LOSSES & !ends[e].rx_down & lanes[1 - e].count < DEPTH
  ==>
  begin
    faults := faults + 1;
    losses := losses + 1;
    lose_lock(e);
  end;

  rule "cold reset"
    faults < MAX_FAULTS & colds < MAX_COLD & !ends[e].rx_down & lanes[1 - e].count < DEPTH
  ==>
  begin
    faults := faults + 1;
    colds := colds + 1;
    new_session(e);
    lose_lock(e);
  end;

endruleset;

-- SENDER

rule "assemble frame"
  ends[0].mode = RUN & ends[0].next < FRAMES
  & ends[0].next - ends[0].oldest < WINDOW & ends[0].used < ends[0].limit
==>
begin
  ends[0].used := ends[0].used + 1;
  ends[0].next := ends[0].next + 1;
end;

rule "send frame"
  ends[0].mode = RUN & ends[0].resume_got & !ends[0].rx_down
  & ends[0].send < ends[0].next & lanes[1].count < DEPTH
==>
var w: Word;
begin
  undefine w;
  w.kind  := FRAME;
  w.seq   := ends[0].send % SEQ_MOD;
  w.index := ends[0].send;
  w.epoch := ends[0].epoch;
  send(1, w);
  ends[0].send := ends[0].send + 1;
end;

-- The timer expires only when no word is on its way to the sender
rule "replay timer"
  ends[0].mode = RUN & ends[0].resume_got & ends[0].oldest < ends[0].send
  & lanes[0].count = 0
==>
begin
  ends[0].send := ends[0].oldest;
end;

-- RECEIVER

rule "send ACK"
  ends[1].mode = RUN & ends[1].resume_got & ends[1].ack_pending & !ends[1].rx_down
  & lanes[0].count < DEPTH
==>
begin
  ends[1].ack_pending := false;
  send(0, control(ACK, ends[1].expected, false, false));
end;

rule "send NAK"
  ends[1].mode = RUN & ends[1].resume_got & ends[1].nak_pending & !ends[1].rx_down
  & lanes[0].count < DEPTH
==>
begin
  ends[1].nak_pending := false;
  send(0, control(NAK, ends[1].expected, false, false));
end;

rule "send CREDIT"
  ends[1].mode = RUN & ends[1].resume_got & ends[1].credit_pending & !ends[1].rx_down
  & lanes[0].count < DEPTH
==>
var w: Word;
begin
  ends[1].credit_pending := false;
  undefine w;
  w.kind  := CREDIT;
  w.limit := CREDITS + ends[1].freed;
  send(0, w);
end;

rule "consume frame"
  ends[1].buffered > 0
==>
begin
  ends[1].buffered := ends[1].buffered - 1;
  ends[1].freed    := ends[1].freed + 1;
  ends[1].credit_pending := true;
end;

-- ERRORS

-- A word is corrupted as it reaches its receiver, which is the same as being
-- corrupted anywhere on the way
ruleset d: EndId do
  rule "corrupt word"
    faults < MAX_FAULTS & errors < MAX_ERRORS & lanes[d].count > 0
    & lanes[d].words[0].kind != TRAIN
  ==>
  begin
    faults := faults + 1;
    errors := errors + 1;
    if lanes[d].words[0].kind = FRAME then
      lanes[d].words[0].kind := BAD_FRAME;
      undefine lanes[d].words[0].index;
    else
      -- The periodic resend of the limits repairs a lost CREDIT word
      if lanes[d].words[0].kind = CREDIT then
        ends[1].credit_pending := true;
      endif;
      pop(d);
    endif;
  end;
endruleset;

-- END OF TRAFFIC

rule "finished"
  ends[0].mode = RUN & ends[1].mode = RUN & ends[0].oldest = FRAMES
  & ends[1].buffered = 0 & lanes[0].count = 0 & lanes[1].count = 0
==>
begin
  finished_toggle := !finished_toggle;
end;

-- PROPERTIES

invariant "credits never exceed the receive buffer"
  (ends[0].mode = RUN & ends[1].mode = RUN)
  -> ends[0].limit <= CREDITS + ends[1].freed;

invariant "used credits within the limit"
  ends[0].used <= ends[0].limit;

invariant "replay window in order"
  ends[0].oldest <= ends[0].send & ends[0].send <= ends[0].next
  & ends[0].next - ends[0].oldest <= WINDOW;
