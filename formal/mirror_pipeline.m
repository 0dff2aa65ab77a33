-- ------------------------------------------------------------------------------
-- mirror_pipeline.m    Mirror control pipeline, one clk_adp cycle per rule
-- ------------------------------------------------------------------------------

-- ==============================================================================
-- Sizes and rule switches
-- ==============================================================================

const
  ENTRIES           : 3;
  SEQS              : 8;
  HALF              : 4;
  BEATS             : 8;
  FIRST_READ_LIMIT  : 4;

  -- Cycles from the adapter driving a flit's last beat on rx_in to it driving
  -- the accept for that flit. Zero is the fastest retry controller.
  ACCEPT_DELAY      : 0;

  -- mirror rules
  RELEASE_CAPTURING : true;
  SERIAL_RELEASE    : true;

-- ==============================================================================
-- Types
-- ==============================================================================

type
  Seq        : 0..SEQS-1;
  Entry      : 0..ENTRIES-1;
  Pointer    : 0..2*ENTRIES-1;
  Count      : 0..ENTRIES;
  Beat       : 0..BEATS-1;
  Phase      : 0..3;
  EntryState : enum { FREE, CAPTURING, OUTSTANDING, RELEASED, READING };
  Capture    : enum { IDLE, WRITING, SKIPPING };
  TapBeat    : enum { NONE, FIRST, NEXT };
  TapChoice  : 0..SEQS+1;
  PortChoice : 0..6;

-- ==============================================================================
-- State
-- ==============================================================================

var
  phase        : Phase;

  -- retry port registers on clk_h
  accept_valid : boolean;
  accept_seq   : Seq;
  replay_valid : boolean;
  replay_seq   : Seq;

  -- mirror tables
  state        : array [Entry] of EntryState;
  seq          : array [Entry] of Seq;
  wp           : Pointer;
  rp           : Pointer;
  expected     : Seq;
  capture      : Capture;
  taken        : Beat;
  early        : boolean;
  read_beat    : Beat;

  -- checker
  written      : array [Entry] of boolean;
  waiting      : 0..FIRST_READ_LIMIT+1;

-- ==============================================================================
-- Functions
-- ==============================================================================

function entry_at(p : Pointer) : Entry;
begin
  return p % ENTRIES;
end;

function advance(p : Pointer; n : 0..2*ENTRIES) : Pointer;
begin
  return (p + n) % (2 * ENTRIES);
end;

function used() : Count;
begin
  return (wp + 2 * ENTRIES - rp) % (2 * ENTRIES);
end;

function at(k : Count) : Entry;
begin
  return entry_at(advance(rp, k));
end;

function distance(first : Seq; last : Seq) : 0..SEQS-1;
begin
  return (last + SEQS - first) % SEQS;
end;

function next_seq(s : Seq) : Seq;
begin
  return (s + 1) % SEQS;
end;

function reading() : boolean;
begin
  return used() > 0 & state[at(0)] = READING;
end;

procedure free_entry(e : Entry);
begin
  state[e] := FREE;
  undefine seq[e];
  written[e] := false;
end;

-- ==============================================================================
-- Release
-- ==============================================================================

procedure release(s : Seq);
var
  last  : Count;
  match : boolean;
  e     : Entry;
begin
  last := 0;
  match := false;
  for k : 0..ENTRIES-1 do
    if k < used() then
      e := at(k);
      if state[e] = OUTSTANDING then
        if seq[e] = s then
          match := true;
          last := k + 1;
        elsif SERIAL_RELEASE & distance(seq[e], s) < HALF then
          last := k + 1;
        endif;
      endif;
    endif;
  endfor;

  -- entry whose last beat has not reached the tap yet
  if capture = WRITING & seq[entry_at(wp)] = s & !match then
    if RELEASE_CAPTURING then
      early := true;
      last := used();
    else
      error "accept names the entry still capturing";
    endif;
  endif;

  for k : 0..ENTRIES-1 do
    if k < last & state[at(k)] = OUTSTANDING then
      state[at(k)] := RELEASED;
    endif;
  endfor;
end;

-- ==============================================================================
-- RX replay
-- ==============================================================================

procedure drop_from(k : Count);
begin
  for j : 0..ENTRIES-1 do
    if j >= k & j < used() then
      free_entry(at(j));
    endif;
  endfor;
  if capture = WRITING then
    free_entry(entry_at(wp));
    capture := SKIPPING;
    if early then
      undefine waiting;
    endif;
    early := false;
  endif;
  wp := advance(rp, k);
end;

procedure replay(s : Seq);
var
  found : boolean;
  place : Count;
  kept  : Count;
begin
  found := false;
  place := 0;
  kept := 0;
  for k : 0..ENTRIES-1 do
    if k < used() then
      if state[at(k)] = OUTSTANDING & seq[at(k)] = s then
        found := true;
        place := k;
      endif;
      if state[at(k)] = RELEASED | state[at(k)] = READING then
        kept := k + 1;
      endif;
    endif;
  endfor;
  if capture = WRITING & seq[entry_at(wp)] = s then
    found := true;
    place := used();
  endif;

  if found then
    drop_from(place);
    expected := s;
  elsif !isundefined(expected) & s = expected then
    -- in step, nothing to do
  else
    drop_from(kept);
    expected := s;
  endif;
end;

-- ==============================================================================
-- Tap beat
-- ==============================================================================

procedure drop_partial();
begin
  if capture = WRITING then
    expected := seq[entry_at(wp)];
    free_entry(entry_at(wp));
    if early then
      undefine waiting;
    endif;
  endif;
  capture := IDLE;
  early := false;
  taken := 0;
end;

procedure tap(beat : TapBeat; s : Seq);
var e : Entry;
begin
  switch beat
  case NONE:
    if capture != IDLE then
      drop_partial();
    endif;

  case FIRST:
    if capture != IDLE then
      drop_partial();
    endif;
    taken := 1;
    if !isundefined(expected) & s != expected then
      capture := SKIPPING;
    else
      expected := next_seq(s);
      e := entry_at(wp);
      if used() < ENTRIES then
        assert state[e] = FREE "entry at wp in use";
        state[e] := CAPTURING;
        seq[e] := s;
        written[e] := false;
        capture := WRITING;
      else
        capture := SKIPPING;
      endif;
    endif;

  case NEXT:
    if capture != IDLE then
      if taken = BEATS - 1 then
        if capture = WRITING then
          e := entry_at(wp);
          written[e] := true;
          if early then
            state[e] := RELEASED;
          else
            state[e] := OUTSTANDING;
          endif;
          wp := advance(wp, 1);
        endif;
        capture := IDLE;
        early := false;
        taken := 0;
      else
        taken := taken + 1;
      endif;
    endif;
  endswitch;
end;

-- ==============================================================================
-- Read-out
-- ==============================================================================

-- The read of a flit starts only in a cycle that begins on a clk_h edge, that
-- is a cycle of phase 1 or 3, so the start is decided at the end of phase 0 or 2.

procedure read_out();
begin
  if reading() then
    if read_beat = BEATS - 1 then
      free_entry(at(0));
      rp := advance(rp, 1);
      undefine read_beat;
    else
      read_beat := read_beat + 1;
      return;
    endif;
  endif;

  if (phase = 0 | phase = 2) & used() > 0 & state[at(0)] = RELEASED then
    assert written[at(0)] "read of an entry not fully written";
    if !isundefined(waiting) then
      assert waiting + 1 <= FIRST_READ_LIMIT "first beat read too late after the accept";
      undefine waiting;
    endif;
    state[at(0)] := READING;
    read_beat := 0;
  endif;
end;

-- ==============================================================================
-- Rotation of sequence numbers
-- ==============================================================================

-- Numbers are kept relative to the expected number, which is exact because the
-- mirror only compares numbers for equality and distance.

procedure normalize();
var base : Seq;
begin
  if isundefined(expected) then
    return;
  endif;
  base := expected;
  for e : Entry do
    if !isundefined(seq[e]) then
      seq[e] := (seq[e] + SEQS - base) % SEQS;
    endif;
  endfor;
  if !isundefined(accept_seq) then
    accept_seq := (accept_seq + SEQS - base) % SEQS;
  endif;
  if !isundefined(replay_seq) then
    replay_seq := (replay_seq + SEQS - base) % SEQS;
  endif;
  expected := 0;
end;

-- The adapter window keeps every number on the tap within half the number
-- space ahead of the oldest entry. Without this, entries that are never
-- accepted meet their own numbers again after a wrap.

function in_window(s : Seq) : boolean;
begin
  return forall e : Entry do
           state[e] = FREE | distance(seq[e], s) < HALF
         endforall;
end;

-- ==============================================================================
-- Start state
-- ==============================================================================

startstate
begin
  phase := 0;
  accept_valid := false;
  undefine accept_seq;
  replay_valid := false;
  undefine replay_seq;
  for e : Entry do
    free_entry(e);
  endfor;
  wp := 0;
  rp := 0;
  undefine expected;
  capture := IDLE;
  taken := 0;
  early := false;
  undefine read_beat;
  undefine waiting;
end;

-- ==============================================================================
-- One clk_adp cycle
-- ==============================================================================

-- Each rule is one cycle with the tap beat and, at a clk_h edge, the values that
-- the retry controller drives. With the expected number at 0, accepts and
-- replays name the three numbers below it, the expected number, one number half
-- the space away, and replays also the number after the expected one.

function tap_beat(t : TapChoice) : TapBeat;
begin
  if t < SEQS then
    return FIRST;
  elsif t = SEQS then
    return NONE;
  endif;
  return NEXT;
end;

function port_value(c : PortChoice) : Seq;
begin
  switch c
  case 1: return HALF;
  case 2: return SEQS - 3;
  case 3: return SEQS - 2;
  case 4: return SEQS - 1;
  case 5: return 0;
  else return 1;
  endswitch;
end;

procedure cycle(t : TapChoice; accept : PortChoice; rewind : PortChoice);
var
  released_idle : boolean;
  beat          : TapBeat;
  s             : Seq;
begin
  beat := tap_beat(t);
  if t < SEQS then
    s := t;
  else
    s := 0;
  endif;

  released_idle := false;

  -- control takes the port one cycle after the clk_h edge
  if phase = 1 | phase = 3 then
    if accept_valid then
      released_idle := !reading()
                       & ((used() > 0 & state[at(0)] = OUTSTANDING) | used() = 0);
      release(accept_seq);
    endif;
    if replay_valid then
      replay(replay_seq);
    endif;
  endif;

  tap(beat, s);
  read_out();

  -- checker: edges since the clk_h edge that sampled the accept
  if !isundefined(waiting) then
    assert waiting < FIRST_READ_LIMIT "first beat read too late after the accept";
    waiting := waiting + 1;
  endif;
  if released_idle
     & ((used() > 0 & state[at(0)] = RELEASED) | (used() = 0 & early)) then
    waiting := 1;
  endif;

  -- clk_h edge loads the port registers
  if phase = 0 | phase = 2 then
    accept_valid := accept > 0;
    replay_valid := rewind > 0;
    if accept > 0 then
      accept_seq := port_value(accept);
    else
      undefine accept_seq;
    endif;
    if rewind > 0 then
      replay_seq := port_value(rewind);
    else
      undefine replay_seq;
    endif;
  else
    accept_valid := false;
    replay_valid := false;
    undefine accept_seq;
    undefine replay_seq;
  endif;

  phase := (phase + 1) % 4;
  normalize();
end;

function accept_allowed(t : TapChoice; accept : PortChoice) : boolean;
var value : Seq;
begin
  if accept = 0 then
    return true;
  endif;
  value := port_value(accept);
  if t < SEQS & value = t then
    return false;
  endif;
  if capture = WRITING & value = seq[entry_at(wp)] then
    return tap_beat(t) = NEXT & taken + 2 >= BEATS - 1 + ACCEPT_DELAY;
  endif;
  return true;
end;

ruleset t : TapChoice do
  rule "clk_adp cycle without clk_h edge"
    (phase = 1 | phase = 3) & (t >= SEQS | in_window(t))
  ==>
  begin
    cycle(t, 0, 0);
  end;

  ruleset accept : 0..5 do
    ruleset rewind : PortChoice do
      rule "clk_adp cycle ending on a clk_h edge"
        (phase = 0 | phase = 2) & (t >= SEQS | in_window(t)) & accept_allowed(t, accept)
      ==>
      begin
        cycle(t, accept, rewind);
      end;
    endruleset;
  endruleset;
endruleset;

-- ==============================================================================
-- Invariants
-- ==============================================================================

invariant "ownership: entries in use are captured, the rest free"
  forall k : 0..ENTRIES-1 do
    (k < used() -> (state[at(k)] = OUTSTANDING | state[at(k)] = RELEASED
                    | state[at(k)] = READING))
    & (k = used() & capture = WRITING -> state[at(k)] = CAPTURING)
    & ((k > used() | (k = used() & capture != WRITING)) -> state[at(k)] = FREE)
  endforall;

invariant "ownership: one entry read, oldest first, released before outstanding"
  forall k : 1..ENTRIES-1 do
    k < used()
    -> state[at(k)] != READING
       & (state[at(k)] = RELEASED -> state[at(k - 1)] != OUTSTANDING)
  endforall;

invariant "data: captured entries hold all their beats"
  forall k : 0..ENTRIES-1 do
    k < used() -> written[at(k)]
  endforall;

invariant "data: numbers compared by a replay are distinct"
  forall j : Entry do
    forall k : Entry do
      j != k
      & (state[j] = OUTSTANDING | state[j] = CAPTURING)
      & (state[k] = OUTSTANDING | state[k] = CAPTURING)
      -> seq[j] != seq[k]
    endforall
  endforall;

invariant "order: reads start on clk_h edges and run eight cycles"
  reading() -> !isundefined(read_beat) & (read_beat % 2 = 0 -> (phase = 1 | phase = 3));

invariant "deadlock: a released flit at the read pointer is read at the next clk_h edge"
  !reading() & used() > 0 & state[at(0)] = RELEASED -> (phase = 0 | phase = 2);
