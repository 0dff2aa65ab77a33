-- ------------------------------------------------------------------------------
-- mirror_pipeline.m    Mirror control pipeline, one clk_adp cycle per rule
-- ------------------------------------------------------------------------------

-- ==============================================================================
-- Sizes and rule switches
-- ==============================================================================

const
  ENTRIES           : 6;
  SEQS              : 8;
  HALF              : 4;
  BEATS             : 8;
  FIRST_READ_LIMIT  : 4;

  -- Held at the design value, because the margin it buys is counted in cycles
  -- of read-out, not in a share of the mirror. Six entries leave room for a
  -- pause with two entries in use.
  RESUME_FREE       : 3;

  -- Cycles from the adapter driving a flit's last beat on rx_in to it driving
  -- the accept for that flit. Zero is the fastest retry controller.
  ACCEPT_DELAY      : 0;

  -- mirror rules
  RELEASE_CAPTURING : true;
  SERIAL_RELEASE    : true;

  -- Set true to count the cycles that the pause holds in the first-read limit,
  -- as the acknowledge-to-first-beat check did before the read-out could pause.
  LIMIT_IN_PAUSE    : false;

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

  -- read-out pause, decided at the edge before the pick edge
  pause        : boolean;

  -- checker
  written      : array [Entry] of boolean;
  waiting      : 0..FIRST_READ_LIMIT+1;

  -- checker: read-out of the same mirror without the pause
  ahead        : Count;
  shadow_beat  : Beat;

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

-- Nothing compares the number of a released entry again, so it is dropped.

procedure release_entry(e : Entry);
begin
  state[e] := RELEASED;
  undefine seq[e];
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
      release_entry(at(k));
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
        assert ahead = 0 "capture lost behind a pause";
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
            release_entry(e);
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
      assert ahead > 0 "read-out ahead of one that never pauses";
      ahead := ahead - 1;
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

-- The same read-out without the pause runs alongside. It reads the entries
-- below ahead early, and a capture that the mirror drops for want of an
-- entry while ahead is not zero is one that the pause cost.

procedure shadow_read_out();
begin
  if !isundefined(shadow_beat) then
    if shadow_beat = BEATS - 1 then
      ahead := ahead + 1;
      undefine shadow_beat;
    else
      shadow_beat := shadow_beat + 1;
      return;
    endif;
  endif;

  if (phase = 0 | phase = 2) & ahead < used() then
    if state[at(ahead)] = RELEASED then
      shadow_beat := 0;
    else
      assert state[at(ahead)] != READING "read-out ahead of one that never pauses";
    endif;
  endif;
end;

-- ==============================================================================
-- Rotation of sequence numbers and entries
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

-- Entries are kept with the read pointer at 0. Nothing depends on which
-- macro row holds a flit, so this is exact as well.

procedure rotate();
var
  old_state   : array [Entry] of EntryState;
  old_seq     : array [Entry] of Seq;
  old_written : array [Entry] of boolean;
  e           : Entry;
begin
  if rp = 0 then
    return;
  endif;
  old_state := state;
  old_seq := seq;
  old_written := written;
  for k : Entry do
    e := at(k);
    state[k] := old_state[e];
    written[k] := old_written[e];
    if isundefined(old_seq[e]) then
      undefine seq[k];
    else
      seq[k] := old_seq[e];
    endif;
  endfor;
  wp := used();
  rp := 0;
end;

-- The adapter window keeps every number on the tap within half the number
-- space ahead of the oldest entry that waits for its accept. Without this,
-- entries that are never accepted meet their own numbers again after a wrap.

function in_window(s : Seq) : boolean;
begin
  return forall e : Entry do
           (state[e] != OUTSTANDING & state[e] != CAPTURING)
           | distance(seq[e], s) < HALF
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
  pause := false;
  undefine waiting;
  ahead := 0;
  undefine shadow_beat;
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

procedure cycle(t : TapChoice; accept : PortChoice; rewind : PortChoice; hold : boolean);
var
  released_idle : boolean;
  held          : boolean;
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

  -- The pause is decided in the cycle that ends one edge before the pick edge
  -- and holds the read address side at that edge and the next three.
  if phase = 1 then
    pause := hold;
  endif;
  held := pause;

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
  shadow_read_out();
  if !held then
    read_out();
  endif;

  -- checker: edges since the clk_h edge that sampled the accept, less held ones
  if !isundefined(waiting) & (!held | LIMIT_IN_PAUSE) then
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
  rotate();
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

-- The pause needs more than four hits left in the frame, which the model
-- leaves free, and more than RESUME_FREE free entries. The entry being
-- captured counts as free.

function pause_allowed() : boolean;
begin
  return ENTRIES - used() > RESUME_FREE;
end;

ruleset t : TapChoice do
  rule "clk_adp cycle without clk_h edge"
    phase = 3 & (t >= SEQS | in_window(t))
  ==>
  begin
    cycle(t, 0, 0, false);
  end;

  ruleset hold : boolean do
    rule "clk_adp cycle before the pick edge"
      phase = 1 & (t >= SEQS | in_window(t)) & (!hold | pause_allowed())
    ==>
    begin
      cycle(t, 0, 0, hold);
    end;
  endruleset;

  ruleset accept : 0..5 do
    ruleset rewind : PortChoice do
      rule "clk_adp cycle ending on a clk_h edge"
        (phase = 0 | phase = 2) & (t >= SEQS | in_window(t)) & accept_allowed(t, accept)
      ==>
      begin
        cycle(t, accept, rewind, false);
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

-- A held address repeats in every phase of the pause, and the parity must be
-- right again in the first cycle that can advance.

invariant "order: reads start on clk_h edges and keep their beat parity"
  reading()
  -> !isundefined(read_beat)
     & ((pause & phase != 1) | (read_beat % 2 = 0 -> (phase = 1 | phase = 3)));

invariant "deadlock: a released flit at the read pointer is read at the next clk_h edge that the pause does not hold"
  !reading() & used() > 0 & state[at(0)] = RELEASED -> (phase = 0 | phase = 2 | pause);

invariant "pause: the read-out without the pause reads released entries only"
  ahead <= used()
  & forall k : 0..ENTRIES-1 do
      k < ahead -> (state[at(k)] = RELEASED | state[at(k)] = READING)
    endforall;
