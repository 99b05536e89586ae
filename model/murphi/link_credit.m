-- Credit and virtual cut-through link

const
  NUM_VCS: 2;
  NUM_CLASSES: 1;
  NUM_SOURCES: 2;
  LARGEST: 2;
  CAPACITY: 6;
  RESET_TOTAL: 6;
  RESET_RESERVED: 2;
  TAGS: 2;

  -- APB writes of the credit limits
  LIMIT_WRITES: false;

  -- Faults for showing that the checker finds them, all off in a clean run
  BROKEN_LIMIT_CHANGE: false;
  BROKEN_NO_HOLD: false;
  BROKEN_STRICT_ROOM: false;

type
  vc_t: 0..NUM_VCS-1;
  vc_or_none_t: 0..NUM_VCS;
  class_t: 0..NUM_CLASSES-1;
  source_t: 0..NUM_SOURCES-1;
  source_or_none_t: 0..NUM_SOURCES;
  length_t: 1..LARGEST;
  index_t: 0..LARGEST-1;
  count_t: 0..2*CAPACITY;
  limit_t: 0..CAPACITY+1;
  signed_t: -4*CAPACITY..4*CAPACITY;
  tag_t: 0..TAGS-1;
  bypass_t: 0..NUM_SOURCES-1;
  passed_t: 0..NUM_SOURCES;

  phase_t: enum {IDLE, WAITING, GRANTED};

  source_r: record
    phase: phase_t;
    length: length_t;
    class: class_t;
    bypass: bypass_t;
    passed: passed_t;
  end;

  flit_r: record
    vc: vc_t;
    source: source_t;
    tag: tag_t;
    index: index_t;
    length: length_t;
  end;

  frame_r: record
    open: boolean;
    source: source_t;
    tag: tag_t;
    next: index_t;
    length: length_t;
  end;

var
  -- inputs competing for the output
  source: array [source_t] of source_r;

  -- output port
  occ: array [vc_t] of count_t;
  total: limit_t;
  reserved: limit_t;
  pending: boolean;
  pending_total: limit_t;
  pending_reserved: limit_t;
  turn: array [class_t] of source_t;
  class_turn: class_t;
  busy: boolean;
  owner: source_t;
  owner_vc: vc_t;
  owner_length: length_t;
  next_index: index_t;
  grant_tag: array [vc_t] of tag_t;

  -- link, one message in flight each way
  flit_link_full: boolean;
  flit_link: flit_r;
  credit_link_full: boolean;
  credit_link: vc_t;

  -- downstream input buffer
  stored: array [vc_t] of count_t;
  frame: array [vc_t] of frame_r;
  expect_tag: array [vc_t] of tag_t;

-- VC classes
function class_of(v: vc_t): class_t;
begin
  if NUM_CLASSES = 1 then
    return 0;
  endif;
  if v < (NUM_VCS + 1) / 2 then
    return 0;
  endif;
  return NUM_CLASSES - 1;
end;

-- Room rule
function above(count: signed_t): signed_t;
begin
  if count > reserved then
    return count - reserved;
  endif;
  return 0;
end;

function shared_free(): signed_t;
var used: signed_t;
begin
  used := 0;
  for u: vc_t do
    used := used + above(occ[u]);
  endfor;
  return total - NUM_VCS * reserved - used;
end;

function room_rule(v: vc_t; length: length_t): boolean;
begin
  if occ[v] + length <= reserved then
    return true;
  endif;
  return above(occ[v] + length) - above(occ[v]) <= shared_free();
end;

-- Room test of the output
function has_room(v: vc_t; length: length_t): boolean;
begin
  if BROKEN_STRICT_ROOM then
    return occ[v] + length < reserved
      | above(occ[v] + length) - above(occ[v]) < shared_free();
  endif;
  return room_rule(v, length);
end;

-- Least occupied VC with room, lower number on a tie
function choose_vc(c: class_t; length: length_t): vc_or_none_t;
var best: vc_or_none_t;
begin
  best := NUM_VCS;
  for v: vc_t do
    if class_of(v) = c & has_room(v, length) then
      if best = NUM_VCS then
        best := v;
      elsif occ[v] < occ[best] then
        best := v;
      endif;
    endif;
  endfor;
  return best;
end;

-- Round-robin pick for one class
-- A request at the turn that lacks only room holds the turn, so that no
-- shorter packet of the class can take the room it waits for.
function pick(c: class_t): source_or_none_t;
var s: source_t;
begin
  for step: 0..NUM_SOURCES-1 do
    s := (turn[c] + step) % NUM_SOURCES;
    if source[s].phase = WAITING then
      if source[s].class = c then
        if choose_vc(c, source[s].length) < NUM_VCS then
          return s;
        endif;
        if !BROKEN_NO_HOLD then
          return NUM_SOURCES;
        endif;
      endif;
    endif;
  endfor;
  return NUM_SOURCES;
end;

function occupied(): signed_t;
var sum: signed_t;
begin
  sum := 0;
  for v: vc_t do
    sum := sum + occ[v];
  endfor;
  return sum;
end;

function held(): signed_t;
var sum: signed_t;
begin
  sum := 0;
  for v: vc_t do
    sum := sum + stored[v];
  endfor;
  return sum;
end;

-- Class order
-- The classes take turns when both have a grantable request, and a class
-- with nothing to grant never blocks the other.
function may_grant(c: class_t): boolean;
begin
  if busy | pick(c) = NUM_SOURCES then
    return false;
  endif;
  return class_turn = c | pick((c + 1) % NUM_CLASSES) = NUM_SOURCES;
end;

function all_counts_zero(): boolean;
begin
  return forall v: vc_t do occ[v] = 0 endforall;
end;

-- Grant whole packet
procedure grant(s: source_t);
var c: class_t;
var v: vc_or_none_t;
begin
  c := source[s].class;
  v := choose_vc(c, source[s].length);
  assert v < NUM_VCS "grant without a VC";
  assert class_of(v) = c "grant to a VC of the other class";

  -- count requests passed over
  for t: source_t do
    if t != s & source[t].phase = WAITING then
      if source[t].class = c then
        assert source[t].bypass < NUM_SOURCES - 1 "waiting request bypassed beyond one round";
        source[t].bypass := source[t].bypass + 1;
      elsif pick(source[t].class) = t then
        assert source[t].passed < NUM_SOURCES "grantable request passed by the other class beyond one round";
        source[t].passed := source[t].passed + 1;
      endif;
    endif;
  endfor;

  occ[v] := occ[v] + source[s].length;
  busy := true;
  owner := s;
  owner_vc := v;
  owner_length := source[s].length;
  next_index := 0;
  source[s].phase := GRANTED;
  undefine source[s].bypass;
  undefine source[s].passed;
  turn[c] := (s + 1) % NUM_SOURCES;
  class_turn := (c + 1) % NUM_CLASSES;
end;

procedure take_limits();
begin
  total := pending_total;
  reserved := pending_reserved;
  pending := false;
  undefine pending_total;
  undefine pending_reserved;
end;

-- Reset
startstate "reset"
begin
  for s: source_t do
    source[s].phase := IDLE;
    undefine source[s].length;
    undefine source[s].class;
    undefine source[s].bypass;
    undefine source[s].passed;
  endfor;

  for v: vc_t do
    occ[v] := 0;
    grant_tag[v] := 0;
    stored[v] := 0;
    frame[v].open := false;
    undefine frame[v].source;
    undefine frame[v].tag;
    undefine frame[v].next;
    undefine frame[v].length;
    expect_tag[v] := 0;
  endfor;

  for c: class_t do
    turn[c] := 0;
  endfor;
  class_turn := 0;

  total := RESET_TOTAL;
  reserved := RESET_RESERVED;
  pending := false;
  undefine pending_total;
  undefine pending_reserved;

  busy := false;
  undefine owner;
  undefine owner_vc;
  undefine owner_length;
  undefine next_index;

  flit_link_full := false;
  undefine flit_link;
  credit_link_full := false;
  undefine credit_link;
end;

-- Packet offered at an input
ruleset s: source_t; length: length_t; c: class_t do
  rule "offer packet"
    source[s].phase = IDLE
  ==>
  begin
    source[s].phase := WAITING;
    source[s].length := length;
    source[s].class := c;
    source[s].bypass := 0;
    source[s].passed := 0;
  end;
end;

-- Output grant
ruleset c: class_t do
  rule "grant"
    may_grant(c)
  ==>
  begin
    grant(pick(c));
  end;
end;

-- Output sends the next flit of the granted packet
rule "send flit"
  busy & !flit_link_full
==>
begin
  flit_link_full := true;
  flit_link.vc := owner_vc;
  flit_link.source := owner;
  flit_link.tag := grant_tag[owner_vc];
  flit_link.index := next_index;
  flit_link.length := owner_length;

  if next_index + 1 = owner_length then
    grant_tag[owner_vc] := (grant_tag[owner_vc] + 1) % TAGS;
    source[owner].phase := IDLE;
    undefine source[owner].length;
    undefine source[owner].class;
    busy := false;
    undefine owner;
    undefine owner_vc;
    undefine owner_length;
    undefine next_index;
  else
    next_index := next_index + 1;
  endif;
end;

-- Downstream stores a flit
rule "receive flit"
  flit_link_full
==>
var v: vc_t;
begin
  v := flit_link.vc;
  assert held() < CAPACITY "flit arrives at a full downstream buffer";

  -- check framing and packet order on the VC
  if !frame[v].open then
    assert flit_link.index = 0 "body flit where a head is due";
    assert flit_link.tag = expect_tag[v] "packet out of order on its VC";
    expect_tag[v] := (expect_tag[v] + 1) % TAGS;
    if flit_link.length > 1 then
      frame[v].open := true;
      frame[v].source := flit_link.source;
      frame[v].tag := flit_link.tag;
      frame[v].next := 1;
      frame[v].length := flit_link.length;
    endif;
  else
    assert flit_link.index != 0 "head inside an open packet";
    assert flit_link.source = frame[v].source & flit_link.tag = frame[v].tag "flits of two packets interleaved on a VC";
    assert flit_link.index = frame[v].next "flit out of order within its packet";
    if frame[v].next + 1 = frame[v].length then
      frame[v].open := false;
      undefine frame[v].source;
      undefine frame[v].tag;
      undefine frame[v].next;
      undefine frame[v].length;
    else
      frame[v].next := frame[v].next + 1;
    endif;
  endif;

  stored[v] := stored[v] + 1;
  flit_link_full := false;
  undefine flit_link;
end;

-- Downstream drains a flit and returns its credit
ruleset v: vc_t do
  rule "drain flit"
    stored[v] > 0 & !credit_link_full
  ==>
  begin
    stored[v] := stored[v] - 1;
    credit_link_full := true;
    credit_link := v;
  end;
end;

-- Output takes a credit
rule "receive credit"
  credit_link_full
==>
begin
  assert occ[credit_link] > 0 "credit for a VC whose count is 0";
  occ[credit_link] := occ[credit_link] - 1;
  credit_link_full := false;
  undefine credit_link;
end;

-- APB write of the limits
-- Only legal pairs are written here. The refusal of an illegal pair
-- is an APB matter and leaves the output unchanged.
ruleset new_total: 0..CAPACITY; new_reserved: LARGEST..CAPACITY do
  rule "write limits"
    LIMIT_WRITES & NUM_VCS * new_reserved <= new_total
  ==>
  begin
    pending := true;
    pending_total := new_total;
    pending_reserved := new_reserved;
  end;
end;

-- Output takes new limits
rule "take limits"
  pending & (all_counts_zero() | BROKEN_LIMIT_CHANGE)
==>
begin
  take_limits();
end;

-- Grant and take limits in one cycle
-- The grant is decided with the old limits from all-zero counts, and the
-- new limits apply from the next cycle with the granted length counted.
ruleset c: class_t do
  rule "grant and take limits"
    pending & all_counts_zero() & may_grant(c)
  ==>
  begin
    grant(pick(c));
    take_limits();
  end;
end;

-- Count equals flits and credits outstanding
invariant "count matches flits and credits"
  forall v: vc_t do
    occ[v] =
      (busy & owner_vc = v ? owner_length - next_index : 0)
      + (flit_link_full & flit_link.vc = v ? 1 : 0)
      + stored[v]
      + (credit_link_full & credit_link = v ? 1 : 0)
  endforall;

-- Ownership of downstream slots
invariant "counts within total"
  total <= CAPACITY & occupied() <= total;

invariant "flits within the downstream buffer"
  held() + (flit_link_full ? 1 : 0) <= CAPACITY;

-- Escape slots
invariant "reserved share of every VC kept"
  forall v: vc_t do
    occupied() - occ[v] + (occ[v] > reserved ? occ[v] : reserved) <= total
  endforall;

invariant "an empty VC has room for the largest packet"
  forall v: vc_t do
    occ[v] = 0 -> room_rule(v, LARGEST)
  endforall;

-- Deadlock freedom
liveness "everything delivered"
  forall s: source_t do source[s].phase = IDLE endforall
  & !busy & !flit_link_full & !credit_link_full
  & forall v: vc_t do occ[v] = 0 & stored[v] = 0 endforall;
