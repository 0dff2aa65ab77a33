-- ------------------------------------------------------------------------------
-- messages.m    Replay-window mirror message model
-- ------------------------------------------------------------------------------

-- ==============================================================================
-- Sizes and rule switches
-- ==============================================================================

const
  ENTRIES            : 3;
  SEQS               : 16;
  HALF               : 8;
  LINK_WINDOW        : 3;
  WIRE_DEPTH         : 3;
  QUEUE_DEPTH        : 6;
  ERROR_BUDGET       : 2;
  RESET_BUDGET       : 1;
  STALE_LIMIT        : LINK_WINDOW + WIRE_DEPTH;
  READ_LAG           : 2;

  -- The design's 3 of 16 free entries scales to 0.56 of 3 and is rounded down,
  -- which only lets released flits wait longer.
  RESUME_FREE        : 0;

  -- mirror rules
  SERIAL_RELEASE     : true;
  CONFIRM_IN_STEP    : true;

  -- Set false for a read-out that never pauses and keeps up with line rate.
  READ_PAUSE         : true;

  -- retry controller
  ACCEPT_WITH_REPLAY : true;
  REPORT_EVERY_ERROR : true;

  -- Set true to let the next flit's first beat reach the mirror before the
  -- replay for a failed flit, as it can when the replay latency is not bounded.
  HEAD_BEFORE_REPLAY : false;

-- ==============================================================================
-- Types
-- ==============================================================================

type
  Seq        : 0..SEQS-1;
  Entry      : 0..ENTRIES-1;
  Pointer    : 0..2*ENTRIES-1;
  Count      : 0..ENTRIES;
  Direction  : enum { RX, TX };
  EntryState : enum { FREE, CAPTURING, OUTSTANDING, RELEASED };
  Capture    : enum { IDLE, WRITING, SKIPPING };
  Kind       : enum { HEAD, TAIL, ACCEPT, REPLAY };

  Message : record
    kind : Kind;
    seq  : Seq;
    good : boolean;
    late : boolean;
  end;

  Flit : record
    seq   : Seq;
    good  : boolean;
    whole : boolean;
  end;

  Slot : record
    state : EntryState;
    seq   : Seq;
    good  : boolean;
  end;

  Mirror : record
    slot     : array [Entry] of Slot;
    wp       : Pointer;
    rp       : Pointer;
    capture  : Capture;
    expected : Seq;
    waited   : 0..READ_LAG;
    in_step  : boolean;
  end;

  Queue : record
    item  : array [0..QUEUE_DEPTH-1] of Message;
    count : 0..QUEUE_DEPTH;
  end;

  Checker : record
    next_delivery : Seq;
    overflowed    : array [Seq] of boolean;
    acknowledged  : array [Seq] of boolean;
    settled       : boolean;
    unsettled     : 0..STALE_LIMIT+1;
  end;

-- ==============================================================================
-- State
-- ==============================================================================

var
  mirror   : array [Direction] of Mirror;
  queue    : array [Direction] of Queue;
  checker  : array [Direction] of Checker;
  active   : Direction;
  errors   : 0..ERROR_BUDGET;
  resets   : 0..RESET_BUDGET;
  in_reset : boolean;

  -- RX link partner and wire
  partner_next : Seq;
  partner_base : Seq;
  nak          : Seq;
  wire         : array [0..WIRE_DEPTH-1] of Flit;
  wire_count   : 0..WIRE_DEPTH;

  -- RX adapter
  adapter_expected : Seq;
  adapter_waiting  : boolean;
  accept_pending   : Seq;

  -- TX protocol layer and adapter
  tx_next : Seq;
  tx_base : Seq;

-- ==============================================================================
-- Functions
-- ==============================================================================

function distance(first : Seq; last : Seq) : 0..SEQS-1;
begin
  return (last + SEQS - first) % SEQS;
end;

function next_seq(s : Seq) : Seq;
begin
  return (s + 1) % SEQS;
end;

function quiet_end(d : Direction) : Seq;
begin
  if d = RX then
    return adapter_expected;
  endif;
  return tx_next;
end;

function entry_at(p : Pointer) : Entry;
begin
  return p % ENTRIES;
end;

function advance(p : Pointer; n : 0..2*ENTRIES) : Pointer;
begin
  return (p + n) % (2 * ENTRIES);
end;

function used(d : Direction) : Count;
begin
  return (mirror[d].wp + 2 * ENTRIES - mirror[d].rp) % (2 * ENTRIES);
end;

function read_ready(d : Direction) : boolean;
begin
  return used(d) > 0 & mirror[d].slot[entry_at(mirror[d].rp)].state = RELEASED;
end;

-- A released flit may wait for any number of messages while the pause is
-- allowed. Once the free entries fall to RESUME_FREE, the read-out runs at
-- line rate again and lags by at most READ_LAG messages from then on.

function pause_allowed(d : Direction) : boolean;
begin
  return READ_PAUSE & ENTRIES - used(d) > RESUME_FREE;
end;

function may_take(d : Direction) : boolean;
begin
  return mirror[d].waited < READ_LAG | pause_allowed(d);
end;

function released(d : Direction) : Count;
var n : Count;
begin
  n := 0;
  for k : 0..ENTRIES-1 do
    if k < used(d) then
      if mirror[d].slot[entry_at(advance(mirror[d].rp, k))].state = RELEASED then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure push(d : Direction; kind : Kind; s : Seq; good : boolean);
begin
  assert queue[d].count < QUEUE_DEPTH "queue depth too small";
  queue[d].item[queue[d].count].kind := kind;
  queue[d].item[queue[d].count].seq  := s;
  queue[d].item[queue[d].count].good := good;
  queue[d].item[queue[d].count].late := false;
  queue[d].count := queue[d].count + 1;
end;

procedure take(d : Direction; i : 0..QUEUE_DEPTH-1);
begin
  for j : 0..QUEUE_DEPTH-2 do
    if j >= i & j + 1 < queue[d].count then
      queue[d].item[j] := queue[d].item[j + 1];
    endif;
  endfor;
  queue[d].count := queue[d].count - 1;
  undefine queue[d].item[queue[d].count];
end;

procedure free_slot(d : Direction; e : Entry);
begin
  mirror[d].slot[e].state := FREE;
  undefine mirror[d].slot[e].seq;
  undefine mirror[d].slot[e].good;
end;

-- ==============================================================================
-- Mirror: capture
-- ==============================================================================

procedure mirror_head(d : Direction; s : Seq; good : boolean);
var e : Entry;
begin
  e := entry_at(mirror[d].wp);

  -- misframe, partial flit dropped
  if mirror[d].capture = WRITING then
    if d = RX then
      mirror[d].expected := mirror[d].slot[e].seq;
    endif;
    free_slot(d, e);
  endif;
  mirror[d].capture := IDLE;

  -- sequence check
  if d = RX then
    if !isundefined(mirror[d].expected) & s != mirror[d].expected then
      mirror[d].capture := SKIPPING;
      return;
    endif;
    mirror[d].expected := next_seq(s);
  endif;

  -- entry or overflow
  if used(d) < ENTRIES then
    assert mirror[d].slot[e].state = FREE "entry at wp not free";
    mirror[d].slot[e].state := CAPTURING;
    mirror[d].slot[e].seq   := s;
    mirror[d].slot[e].good  := good;
    mirror[d].capture := WRITING;
    checker[d].overflowed[s] := false;
  else
    mirror[d].capture := SKIPPING;
    checker[d].overflowed[s] := true;
  endif;
end;

procedure mirror_tail(d : Direction);
begin
  if mirror[d].capture = WRITING then
    mirror[d].slot[entry_at(mirror[d].wp)].state := OUTSTANDING;
    mirror[d].wp := advance(mirror[d].wp, 1);
  endif;
  mirror[d].capture := IDLE;
end;

procedure drop_from(d : Direction; k : Count);
begin
  for j : 0..ENTRIES-1 do
    if j >= k & j < used(d) then
      free_slot(d, entry_at(advance(mirror[d].rp, j)));
    endif;
  endfor;
  if mirror[d].capture = WRITING then
    free_slot(d, entry_at(mirror[d].wp));
    mirror[d].capture := SKIPPING;
  endif;
  mirror[d].wp := advance(mirror[d].rp, k);
end;

-- ==============================================================================
-- Mirror: release
-- ==============================================================================

procedure release_first(d : Direction; last : Count);
var e : Entry;
begin
  for k : 0..ENTRIES-1 do
    if k < last then
      e := entry_at(advance(mirror[d].rp, k));
      if mirror[d].slot[e].state = OUTSTANDING then
        mirror[d].slot[e].state := RELEASED;
      endif;
    endif;
  endfor;
end;

procedure mirror_accept(d : Direction; s : Seq);
var
  e     : Entry;
  match : boolean;
  last  : Count;
begin
  match := false;
  last := 0;
  for k : 0..ENTRIES-1 do
    if k < used(d) then
      e := entry_at(advance(mirror[d].rp, k));
      if mirror[d].slot[e].state = OUTSTANDING & mirror[d].slot[e].seq = s then
        match := true;
        last := k + 1;
      endif;
    endif;
  endfor;

  if SERIAL_RELEASE then
    last := 0;
    for k : 0..ENTRIES-1 do
      if k < used(d) then
        e := entry_at(advance(mirror[d].rp, k));
        if distance(mirror[d].slot[e].seq, s) < HALF then
          last := k + 1;
        endif;
      endif;
    endfor;
  endif;

  -- an accept must name a captured entry or a counted overflow
  if match then
    mirror[d].in_step := true;
    checker[d].settled := true;
  elsif !checker[d].overflowed[s] then
    if checker[d].settled then
      if mirror[d].capture = WRITING & mirror[d].slot[entry_at(mirror[d].wp)].seq = s then
        error "accept names the entry still capturing";
      endif;
      error "accept names no entry and no counted overflow";
    endif;
    checker[d].unsettled := checker[d].unsettled + 1;
    assert checker[d].unsettled <= STALE_LIMIT "mirror never gets in step after reset";
  endif;

  -- not yet in step after reset, start again from the next flit
  if !match & d = RX & CONFIRM_IN_STEP & !mirror[d].in_step then
    drop_from(d, released(d));
    undefine mirror[d].expected;
    return;
  endif;

  release_first(d, last);
end;

-- ==============================================================================
-- Mirror: RX replay
-- ==============================================================================

procedure mirror_replay(d : Direction; s : Seq);
var
  e     : Entry;
  found : boolean;
  at    : Count;
begin
  if d = TX then
    return;
  endif;

  found := false;
  at := 0;
  for k : 0..ENTRIES-1 do
    if k < used(d) then
      e := entry_at(advance(mirror[d].rp, k));
      if mirror[d].slot[e].seq = s then
        if mirror[d].slot[e].state = RELEASED then
          error "replay names a released entry";
        endif;
        found := true;
        at := k;
      endif;
    endif;
  endfor;
  if mirror[d].capture = WRITING & mirror[d].slot[entry_at(mirror[d].wp)].seq = s then
    found := true;
    at := used(d);
  endif;

  if found then
    drop_from(d, at);
    mirror[d].expected := s;
  elsif !isundefined(mirror[d].expected) & s = mirror[d].expected
        & (mirror[d].in_step | !CONFIRM_IN_STEP) then
    -- in step, nothing to do
  else
    drop_from(d, released(d));
    mirror[d].expected := s;
  endif;
end;

-- ==============================================================================
-- Mirror: read-out and checks on delivery
-- ==============================================================================

procedure deliver(d : Direction; s : Seq; good : boolean);
var n : Seq;
begin
  assert good "released flit is not the one the adapter accepted";
  assert checker[d].acknowledged[s] "released flit was never accepted";

  if !isundefined(checker[d].next_delivery) then
    n := checker[d].next_delivery;
    while n != s do
      assert checker[d].overflowed[n] "gap in delivered order";
      checker[d].overflowed[n] := false;
      n := next_seq(n);
    endwhile;
  endif;
  checker[d].next_delivery := next_seq(s);
end;

-- ==============================================================================
-- Limits on the link around a core reset
-- ==============================================================================

-- A core reset is taken only with no corrupted flit on its way, and no flit is
-- corrupted again until the RX mirror has matched an accept after the reset.

function no_bad_flit() : boolean;
begin
  return forall i : 0..WIRE_DEPTH-1 do i >= wire_count | wire[i].good endforall
       & forall i : 0..QUEUE_DEPTH-1 do
           i >= queue[RX].count | queue[RX].item[i].good
         endforall;
end;

function settled_link() : boolean;
begin
  return resets = 0 | mirror[RX].in_step;
end;

-- ==============================================================================
-- Rotation of sequence numbers and entries
-- ==============================================================================

-- The read-out renumbers the entries so that the read pointer is 0 again.
-- Nothing depends on which macro row holds a flit, so this is exact.

procedure rotate(d : Direction);
var old : array [Entry] of Slot;
begin
  old := mirror[d].slot;
  for k : Entry do
    mirror[d].slot[k] := old[entry_at(advance(mirror[d].rp, k))];
  endfor;
  mirror[d].wp := used(d);
  mirror[d].rp := 0;
end;

-- The rules that move the acknowledge point renumber every sequence number so
-- that it is 0 again. The mirror compares numbers only for equality and modular
-- distance, so this is exact and removes states that differ by an offset.

function shifted(s : Seq; base : Seq) : Seq;
begin
  return (s + SEQS - base) % SEQS;
end;

procedure normalize();
var
  d     : Direction;
  base  : Seq;
  flags : array [Seq] of boolean;
  marks : array [Seq] of boolean;
begin
  d := active;
  if d = RX then
    base := partner_base;
  else
    base := tx_base;
  endif;
  if base = 0 then
    return;
  endif;

  for e : Entry do
    if !isundefined(mirror[d].slot[e].seq) then
      mirror[d].slot[e].seq := shifted(mirror[d].slot[e].seq, base);
    endif;
  endfor;
  if !isundefined(mirror[d].expected) then
    mirror[d].expected := shifted(mirror[d].expected, base);
  endif;
  for i : 0..QUEUE_DEPTH-1 do
    if i < queue[d].count then
      queue[d].item[i].seq := shifted(queue[d].item[i].seq, base);
    endif;
  endfor;
  if !isundefined(checker[d].next_delivery) then
    checker[d].next_delivery := shifted(checker[d].next_delivery, base);
  endif;
  for n : Seq do
    flags[shifted(n, base)] := checker[d].overflowed[n];
    marks[shifted(n, base)] := checker[d].acknowledged[n];
  endfor;
  checker[d].overflowed := flags;
  checker[d].acknowledged := marks;

  if d = RX then
    for i : 0..WIRE_DEPTH-1 do
      if i < wire_count then
        wire[i].seq := shifted(wire[i].seq, base);
      endif;
    endfor;
    partner_next := shifted(partner_next, base);
    partner_base := 0;
    if !isundefined(nak) then
      nak := shifted(nak, base);
    endif;
    adapter_expected := shifted(adapter_expected, base);
    if !isundefined(accept_pending) then
      accept_pending := shifted(accept_pending, base);
    endif;
  else
    tx_next := shifted(tx_next, base);
    tx_base := 0;
  endif;

  -- numbers ahead of the accept point cannot be acknowledged yet
  for n : Seq do
    if distance(quiet_end(d), n) < HALF then
      checker[d].acknowledged[n] := false;
    endif;
  endfor;
end;

-- ==============================================================================
-- Start state
-- ==============================================================================

procedure reset_mirror(d : Direction);
begin
  for e : Entry do
    free_slot(d, e);
  endfor;
  mirror[d].wp := 0;
  mirror[d].rp := 0;
  mirror[d].capture := IDLE;
  mirror[d].waited := 0;
  mirror[d].in_step := false;
  undefine mirror[d].expected;
  undefine checker[d].next_delivery;
  for s : Seq do
    checker[d].overflowed[s] := false;
  endfor;
  checker[d].settled := false;
  checker[d].unsettled := 0;
end;

procedure start();
begin
  undefine mirror;
  undefine queue;
  undefine wire;
  for d : Direction do
    reset_mirror(d);
    queue[d].count := 0;
    for n : Seq do
      checker[d].acknowledged[n] := false;
    endfor;
  endfor;
  errors := 0;
  resets := 0;
  in_reset := false;
  partner_next := 0;
  partner_base := 0;
  undefine nak;
  wire_count := 0;
  adapter_expected := 0;
  adapter_waiting := false;
  undefine accept_pending;
  tx_next := 0;
  tx_base := 0;
end;

startstate "receive direction"
begin
  start();
  active := RX;
end;

startstate "transmit direction"
begin
  start();
  active := TX;
end;

-- ==============================================================================
-- RX link partner and wire
-- ==============================================================================

rule "partner sends"
  active = RX & wire_count < WIRE_DEPTH & distance(partner_base, partner_next) < LINK_WINDOW
==>
begin
  wire[wire_count].seq   := partner_next;
  wire[wire_count].good  := true;
  wire[wire_count].whole := true;
  wire_count := wire_count + 1;
  partner_next := next_seq(partner_next);
end;

rule "partner sees acknowledge"
  partner_base != adapter_expected & isundefined(accept_pending)
==>
begin
  if distance(partner_base, adapter_expected) > distance(partner_base, partner_next) then
    partner_next := adapter_expected;
  endif;
  partner_base := adapter_expected;
  normalize();
end;

rule "partner goes back"
  !isundefined(nak)
==>
begin
  if distance(partner_base, nak) <= distance(partner_base, partner_next) then
    partner_next := nak;
  endif;
  undefine nak;
end;

ruleset i : 0..WIRE_DEPTH-1 do
  rule "bit error in data"
    i < wire_count & errors < ERROR_BUDGET & wire[i].good & settled_link()
  ==>
  begin
    wire[i].good := false;
    errors := errors + 1;
  end;

  rule "flit cut short"
    i < wire_count & errors < ERROR_BUDGET & wire[i].good & settled_link()
  ==>
  begin
    wire[i].good := false;
    wire[i].whole := false;
    errors := errors + 1;
  end;

  ruleset offset : 1..SEQS-1 do
    rule "bit error in sequence byte"
      (offset >= SEQS - 2 | offset = HALF)
      & i < wire_count & errors < ERROR_BUDGET & wire[i].good & settled_link()
    ==>
    begin
      wire[i].seq := (wire[i].seq + offset) % SEQS;
      wire[i].good := false;
      errors := errors + 1;
    end;
  endruleset;
endruleset;

-- ==============================================================================
-- RX adapter and retry controller
-- ==============================================================================

rule "adapter forwards and checks a flit"
  wire_count > 0 & queue[RX].count + 4 <= QUEUE_DEPTH
==>
var f : Flit;
begin
  f := wire[0];
  for j : 0..WIRE_DEPTH-2 do
    wire[j] := wire[j + 1];
  endfor;
  undefine wire[WIRE_DEPTH-1];
  wire_count := wire_count - 1;

  push(RX, HEAD, f.seq, f.good);
  if f.whole then
    push(RX, TAIL, f.seq, f.good);
  endif;

  if f.good & f.seq = adapter_expected then
    accept_pending := f.seq;
    checker[RX].acknowledged[f.seq] := true;
    adapter_expected := next_seq(adapter_expected);
    adapter_waiting := false;
  elsif !f.good & (!adapter_waiting | REPORT_EVERY_ERROR) then
    adapter_waiting := true;
    nak := adapter_expected;
    if ACCEPT_WITH_REPLAY & !isundefined(accept_pending) then
      push(RX, ACCEPT, accept_pending, true);
      undefine accept_pending;
    endif;
    push(RX, REPLAY, adapter_expected, true);
  endif;
end;

rule "retry controller sends accept"
  !isundefined(accept_pending) & queue[RX].count < QUEUE_DEPTH
==>
begin
  push(RX, ACCEPT, accept_pending, true);
  undefine accept_pending;
end;

rule "retry controller times out"
  adapter_waiting & wire_count = 0 & isundefined(nak) & queue[RX].count < QUEUE_DEPTH
  & errors < ERROR_BUDGET
==>
begin
  errors := errors + 1;
  nak := adapter_expected;
  push(RX, REPLAY, adapter_expected, true);
end;

-- ==============================================================================
-- TX protocol layer, adapter and retry controller
-- ==============================================================================

rule "protocol layer sends"
  active = TX & distance(tx_base, tx_next) < LINK_WINDOW & queue[TX].count + 2 <= QUEUE_DEPTH
==>
begin
  push(TX, HEAD, tx_next, true);
  push(TX, TAIL, tx_next, true);
  tx_next := next_seq(tx_next);
end;

ruleset n : 1..LINK_WINDOW do
  rule "link partner acknowledges"
    n <= distance(tx_base, tx_next) & queue[TX].count < QUEUE_DEPTH
  ==>
  begin
    for k : 1..LINK_WINDOW do
      if k <= n then
        checker[TX].acknowledged[(tx_base + k - 1) % SEQS] := true;
      endif;
    endfor;
    tx_base := (tx_base + n) % SEQS;
    push(TX, ACCEPT, (tx_base + SEQS - 1) % SEQS, true);
    normalize();
  end;
endruleset;

rule "adapter replays west of the tap"
  active = TX & errors < ERROR_BUDGET & tx_base != tx_next & queue[TX].count < QUEUE_DEPTH
==>
begin
  errors := errors + 1;
  push(TX, REPLAY, tx_base, true);
end;

-- ==============================================================================
-- Mirror rules
-- ==============================================================================

procedure mirror_message(d : Direction; m : Message);
begin
  if read_ready(d) & !pause_allowed(d) then
    mirror[d].waited := mirror[d].waited + 1;
  endif;
  switch m.kind
    case HEAD:   mirror_head(d, m.seq, m.good);
    case TAIL:   mirror_tail(d);
    case ACCEPT: mirror_accept(d, m.seq);
    case REPLAY: mirror_replay(d, m.seq);
  endswitch;
  if pause_allowed(d) then
    mirror[d].waited := 0;
  endif;
end;

ruleset d : Direction do
  rule "mirror takes a message"
    queue[d].count > 0 & !in_reset & may_take(d)
  ==>
  var m : Message;
  begin
    m := queue[d].item[0];
    take(d, 0);
    mirror_message(d, m);
  end;

  ruleset i : 1..QUEUE_DEPTH-1 do
    rule "first beat overtakes retry messages"
      HEAD_BEFORE_REPLAY & !in_reset & may_take(d) & i < queue[d].count
      & queue[d].item[i].kind = HEAD
      & forall j : 0..QUEUE_DEPTH-1 do
          j >= i | ((queue[d].item[j].kind = ACCEPT | queue[d].item[j].kind = REPLAY)
                    & !queue[d].item[j].late)
        endforall
    ==>
    var m : Message;
    begin
      m := queue[d].item[i];
      take(d, i);
      for j : 0..QUEUE_DEPTH-2 do
        if j < i then
          queue[d].item[j].late := true;
        endif;
      endfor;
      mirror_message(d, m);
    end;
  endruleset;

  rule "mirror reads out a released flit"
    !in_reset & read_ready(d)
  ==>
  var e : Entry;
  begin
    e := entry_at(mirror[d].rp);
    deliver(d, mirror[d].slot[e].seq, mirror[d].slot[e].good);
    free_slot(d, e);
    mirror[d].rp := advance(mirror[d].rp, 1);
    mirror[d].waited := 0;
    rotate(d);
  end;

  rule "mirror ignores a message in reset"
    in_reset & queue[d].count > 0
  ==>
  begin
    take(d, 0);
  end;
endruleset;

rule "core reset"
  resets < RESET_BUDGET & !in_reset & no_bad_flit()
==>
begin
  resets := resets + 1;
  in_reset := true;
  for d : Direction do
    reset_mirror(d);
  endfor;
end;

rule "core reset ends"
  in_reset
==>
begin
  in_reset := false;
end;

-- ==============================================================================
-- Invariants
-- ==============================================================================

-- The ownership checks read each entry once, because they run in every state.

function owned(d : Direction) : boolean;
var
  n     : Count;
  state : EntryState;
begin
  n := used(d);
  for k : 0..ENTRIES-1 do
    state := mirror[d].slot[entry_at(advance(mirror[d].rp, k))].state;
    if k < n then
      if state != OUTSTANDING & state != RELEASED then
        return false;
      endif;
    elsif k = n & mirror[d].capture = WRITING then
      if state != CAPTURING then
        return false;
      endif;
    elsif state != FREE then
      return false;
    endif;
  endfor;
  return true;
end;

function released_first(d : Direction) : boolean;
var
  n          : Count;
  unaccepted : boolean;
  state      : EntryState;
begin
  n := used(d);
  unaccepted := false;
  for k : 0..ENTRIES-1 do
    if k < n then
      state := mirror[d].slot[entry_at(advance(mirror[d].rp, k))].state;
      if state = OUTSTANDING then
        unaccepted := true;
      elsif unaccepted then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function distinct(d : Direction) : boolean;
begin
  for j : 0..ENTRIES-2 do
    if mirror[d].slot[j].state != FREE then
      for k : 0..ENTRIES-1 do
        if k > j & mirror[d].slot[k].state != FREE
           & mirror[d].slot[j].seq = mirror[d].slot[k].seq then
          return false;
        endif;
      endfor;
    endif;
  endfor;
  return true;
end;

invariant "ownership: entries in use are captured, free ones are free"
  forall d : Direction do owned(d) endforall;

invariant "ownership: released entries precede outstanding ones"
  forall d : Direction do released_first(d) endforall;

invariant "ownership: sequence numbers in the window are distinct"
  forall d : Direction do distinct(d) endforall;

invariant "order: everything accepted is delivered once the link is quiet"
  forall d : Direction do
    (queue[d].count = 0 & !in_reset & checker[d].settled
      & (d = TX -> tx_base = tx_next)
      & (d = RX -> (wire_count = 0 & !adapter_waiting & isundefined(accept_pending)
                    & isundefined(nak) & partner_next = adapter_expected)))
    -> (forall e : Entry do
          mirror[d].slot[e].state = OUTSTANDING
          -> !checker[d].acknowledged[mirror[d].slot[e].seq]
        endforall
        & (used(d) = 0 & !isundefined(checker[d].next_delivery)
           -> forall s : Seq do
                distance(checker[d].next_delivery, s)
                  < distance(checker[d].next_delivery, quiet_end(d))
                -> checker[d].overflowed[s]
              endforall))
  endforall;
