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

  -- Link timing in clock edges, scaled down from the design
  -- The downstream keeps its ready low one edge longer than a grant takes to
  -- put its head on the pins. The quiet count covers the deadline of a
  -- discard credit and two edges more.
  HEAD_CYCLES: 1;
  LOW_CYCLES: 2;
  DISCARD_CYCLES: 1;
  QUIET_CYCLES: 3;

  -- APB writes of the credit limits
  LIMIT_WRITES: false;

  -- Scenarios that a clean run must reach
  COVERS: true;

  -- Faults for showing that the checker finds them, all off in a clean run
  BROKEN_LIMIT_CHANGE: false;
  BROKEN_NO_HOLD: false;
  BROKEN_STRICT_ROOM: false;
  BROKEN_HOLD_NEVER_SET: false;
  BROKEN_HOLD_EARLY_RELEASE: false;
  BROKEN_GRANT_WHILE_DOWN: false;
  BROKEN_CREDIT_WHILE_DOWN: false;
  BROKEN_COUNTS_KEPT: false;
  BROKEN_UP_NOT_IDLE: false;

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
  head_time_t: 0..HEAD_CYCLES;
  low_time_t: 0..LOW_CYCLES;
  discard_time_t: 0..DISCARD_CYCLES;
  quiet_t: 0..QUIET_CYCLES;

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
    counted: boolean;
  end;

  credit_r: record
    vc: vc_t;
    counted: boolean;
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
  owner_counted: boolean;
  next_index: index_t;
  head_time: head_time_t;
  grant_tag: array [vc_t] of tag_t;

  -- room holds, and the hold as the interface states it
  hold: array [class_t] of source_or_none_t;
  claim: array [class_t] of source_or_none_t;

  -- link state of the output
  link_up: boolean;
  quiet: quiet_t;

  -- link, one flit and one credit on the pins
  flit_link_full: boolean;
  flit_link: flit_r;
  credit_link_full: boolean;
  credit_link: credit_r;

  -- downstream input buffer
  rx_ready: boolean;
  low_time: low_time_t;
  stored: array [vc_t] of count_t;
  frame: array [vc_t] of frame_r;
  expect_tag: array [vc_t] of tag_t;
  discard_owed: boolean;
  discard_vc: vc_t;
  discard_time: discard_time_t;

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

-- Least occupied VC with room, lower number on a tie
function choose_vc(c: class_t; length: length_t): vc_or_none_t;
var best: vc_or_none_t;
var free: signed_t;
var room: boolean;
begin
  best := NUM_VCS;
  free := shared_free();
  for v: vc_t do
    if class_of(v) = c then
      if BROKEN_STRICT_ROOM then
        room := occ[v] + length < reserved | above(occ[v] + length) - above(occ[v]) < free;
      else
        room := occ[v] + length <= reserved | above(occ[v] + length) - above(occ[v]) <= free;
      endif;
      if room then
        if best = NUM_VCS then
          best := v;
        elsif occ[v] < occ[best] then
          best := v;
        endif;
      endif;
    endif;
  endfor;
  return best;
end;

function fits(s: source_t): boolean;
begin
  return choose_vc(source[s].class, source[s].length) < NUM_VCS;
end;

-- Round-robin pick for one class
-- While a hold names a packet, no other packet of the class is a candidate.
-- Without one, a request at the turn that lacks only room stops the class
-- until the hold is loaded at the next clock edge.
function pick(c: class_t): source_or_none_t;
var s: source_t;
begin
  if hold[c] < NUM_SOURCES then
    if fits(hold[c]) then
      return hold[c];
    endif;
    return NUM_SOURCES;
  endif;

  for step: 0..NUM_SOURCES-1 do
    s := (turn[c] + step) % NUM_SOURCES;
    if source[s].phase = WAITING then
      if source[s].class = c then
        if fits(s) then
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

-- Request at the turn of a class that lacks room
function lacking_turn(c: class_t): source_or_none_t;
var s: source_t;
begin
  for step: 0..NUM_SOURCES-1 do
    s := (turn[c] + step) % NUM_SOURCES;
    if source[s].phase = WAITING then
      if source[s].class = c then
        if fits(s) then
          return NUM_SOURCES;
        endif;
        return s;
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
-- with nothing to grant never blocks the other. A class with a hold goes
-- first while the other class has none.
function favoured_class(): class_t;
begin
  if NUM_CLASSES = 2 then
    if hold[0] < NUM_SOURCES & hold[NUM_CLASSES-1] = NUM_SOURCES then
      return 0;
    endif;
    if hold[0] = NUM_SOURCES & hold[NUM_CLASSES-1] < NUM_SOURCES then
      return NUM_CLASSES - 1;
    endif;
  endif;
  return class_turn;
end;

-- The allocator treats an output whose link is down as busy.
function may_grant(c: class_t): boolean;
begin
  if busy | !(link_up | BROKEN_GRANT_WHILE_DOWN) | pick(c) = NUM_SOURCES then
    return false;
  endif;
  return favoured_class() = c | pick((c + 1) % NUM_CLASSES) = NUM_SOURCES;
end;

function any_grant(): boolean;
begin
  if busy | !(link_up | BROKEN_GRANT_WHILE_DOWN) then
    return false;
  endif;
  return exists c: class_t do pick(c) < NUM_SOURCES endexists;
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
  assert room_rule(v, source[s].length) "grant beyond the room";
  assert claim[c] = NUM_SOURCES | claim[c] = s "held packet passed in its class";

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

  -- end the hold of the granted packet
  if hold[c] = s then
    hold[c] := NUM_SOURCES;
  endif;
  if claim[c] = s then
    claim[c] := NUM_SOURCES;
  endif;

  occ[v] := occ[v] + source[s].length;
  busy := true;
  owner := s;
  owner_vc := v;
  owner_length := source[s].length;
  owner_counted := true;
  next_index := 0;
  head_time := HEAD_CYCLES;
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
-- Both ends start in reset, so the link starts down.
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
    undefine expect_tag[v];
  endfor;

  for c: class_t do
    turn[c] := 0;
    hold[c] := NUM_SOURCES;
    claim[c] := NUM_SOURCES;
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
  undefine owner_counted;
  undefine next_index;
  undefine head_time;

  link_up := false;
  quiet := 0;

  flit_link_full := false;
  undefine flit_link;
  credit_link_full := false;
  undefine credit_link;

  rx_ready := false;
  low_time := 0;
  discard_owed := false;
  undefine discard_vc;
  undefine discard_time;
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
-- A packet in progress is finished on the pins when the link goes down, and
-- each of its flits restarts the quiet count.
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
  flit_link.counted := owner_counted;
  undefine head_time;
  if !link_up then
    quiet := QUIET_CYCLES;
  endif;

  if next_index + 1 = owner_length then
    grant_tag[owner_vc] := (grant_tag[owner_vc] + 1) % TAGS;
    source[owner].phase := IDLE;
    undefine source[owner].length;
    undefine source[owner].class;
    busy := false;
    undefine owner;
    undefine owner_vc;
    undefine owner_length;
    undefine owner_counted;
    undefine next_index;
  else
    next_index := next_index + 1;
  endif;
end;

-- Downstream takes or drops a flit
-- A flit offered while the ready is low is dropped with no credit. A body
-- flit where a head is due is discarded, and its credit is owed.
rule "receive flit"
  flit_link_full
==>
var v: vc_t;
begin
  v := flit_link.vc;

  if rx_ready then
    if !frame[v].open & flit_link.index != 0 then
      assert !flit_link.counted "body flit where a head is due";
      assert !discard_owed "second discard credit owed";
      discard_owed := true;
      discard_vc := v;
      discard_time := DISCARD_CYCLES;
    else
      assert held() < CAPACITY "flit arrives at a full downstream buffer";
      assert flit_link.counted "stored flit that the output does not count";

      -- check framing and packet order on the VC
      if !frame[v].open then
        if !isundefined(expect_tag[v]) then
          assert flit_link.tag = expect_tag[v] "packet out of order on its VC";
        endif;
        expect_tag[v] := (flit_link.tag + 1) % TAGS;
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
    endif;
  endif;

  flit_link_full := false;
  undefine flit_link;
end;

-- Downstream drains a flit and returns its credit
ruleset v: vc_t do
  rule "drain flit"
    stored[v] > 0 & !credit_link_full & !discard_owed
  ==>
  begin
    stored[v] := stored[v] - 1;
    credit_link_full := true;
    credit_link.vc := v;
    credit_link.counted := true;
  end;
end;

-- Downstream returns the credit of a discarded flit
rule "return discard credit"
  discard_owed & !credit_link_full
==>
begin
  credit_link_full := true;
  credit_link.vc := discard_vc;
  credit_link.counted := false;
  discard_owed := false;
  undefine discard_vc;
  undefine discard_time;
end;

-- Downstream resets, and its ready falls
-- The reset clears the buffer and every VC expects a head. A credit already
-- on the pins still reaches the output.
rule "downstream reset"
  rx_ready
==>
begin
  rx_ready := false;
  low_time := LOW_CYCLES;
  for v: vc_t do
    stored[v] := 0;
    frame[v].open := false;
    undefine frame[v].source;
    undefine frame[v].tag;
    undefine frame[v].next;
    undefine frame[v].length;
    undefine expect_tag[v];
  endfor;
  discard_owed := false;
  undefine discard_vc;
  undefine discard_time;
end;

-- Downstream raises its ready
rule "downstream ready"
  !rx_ready & low_time = 0
==>
begin
  rx_ready := true;
  undefine low_time;
end;

-- Clock edge
-- Flits cross the pins between two edges, and a credit on the pins is
-- registered at the edge together with the ready. The edge waits for a head
-- or a discard credit that is due and for every grant that can be made,
-- because the allocator grants in the cycle in which a request can go.
rule "clock edge"
  !flit_link_full
  & !(busy & next_index = 0 & head_time = 0)
  & !(discard_owed & discard_time = 0)
  & !any_grant()
==>
var lacking: source_or_none_t;
begin
  -- load the holds from the state before the edge
  for c: class_t do
    lacking := lacking_turn(c);
    if hold[c] < NUM_SOURCES then
      if BROKEN_HOLD_EARLY_RELEASE & fits(hold[c]) then
        hold[c] := NUM_SOURCES;
      endif;
    elsif !busy & link_up & lacking < NUM_SOURCES & !BROKEN_HOLD_NEVER_SET then
      hold[c] := lacking;
    endif;
    if claim[c] = NUM_SOURCES & !busy & link_up & lacking < NUM_SOURCES then
      claim[c] := lacking;
    endif;
  endfor;

  -- count down the timers
  if quiet > 0 then
    quiet := quiet - 1;
  endif;
  if busy & next_index = 0 then
    head_time := head_time - 1;
  endif;
  if !rx_ready & low_time > 0 then
    low_time := low_time - 1;
  endif;
  if discard_owed then
    discard_time := discard_time - 1;
  endif;

  -- register the ready and find the link state
  link_up := rx_ready & (link_up | (!busy | BROKEN_UP_NOT_IDLE) & quiet = 0);

  -- hold the counts at 0 on the limits while the link is down
  -- Nothing sent before the fall is counted any more.
  if !link_up then
    if !BROKEN_COUNTS_KEPT then
      for v: vc_t do
        occ[v] := 0;
      endfor;
      if pending then
        take_limits();
      endif;
    endif;
    if busy then
      owner_counted := false;
    endif;
    if credit_link_full then
      credit_link.counted := false;
    endif;
  endif;

  -- apply the registered credit
  if credit_link_full then
    if link_up | BROKEN_CREDIT_WHILE_DOWN then
      assert credit_link.counted "credit counted for a flit that the output does not count";
      assert occ[credit_link.vc] > 0 "credit for a VC whose count is 0";
      occ[credit_link.vc] := occ[credit_link.vc] - 1;
    endif;
    credit_link_full := false;
    undefine credit_link;
  endif;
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
  pending & (all_counts_zero() | !link_up | BROKEN_LIMIT_CHANGE)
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
-- The counts are compared only while both ends are up. From a reset of the
-- downstream until the next clock edge, the output still counts flits that
-- the downstream has lost.
invariant "count matches flits and credits"
  !(link_up & rx_ready)
  | forall v: vc_t do
      occ[v] =
        (busy & owner_vc = v & owner_counted ? owner_length - next_index : 0)
        + (flit_link_full & flit_link.vc = v & flit_link.counted ? 1 : 0)
        + stored[v]
        + (credit_link_full & credit_link.vc = v & credit_link.counted ? 1 : 0)
    endforall;

-- Ownership of downstream slots
invariant "counts within total"
  total <= CAPACITY & occupied() <= total;

invariant "flits within the downstream buffer"
  held() + (flit_link_full ? 1 : 0) <= CAPACITY;

-- Escape slots
function reserved_share_kept(): boolean;
var used: signed_t;
begin
  used := occupied();
  return forall v: vc_t do
    used - occ[v] + (occ[v] > reserved ? occ[v] : reserved) <= total
  endforall;
end;

invariant "reserved share of every VC kept"
  reserved_share_kept();

invariant "an empty VC has room for the largest packet"
  forall v: vc_t do
    occ[v] = 0 -> room_rule(v, LARGEST)
  endforall;

-- Holds name waiting packets
invariant "hold names a waiting packet of its class"
  forall c: class_t do
    (hold[c] < NUM_SOURCES -> source[hold[c]].phase = WAITING & source[hold[c]].class = c)
    & (claim[c] < NUM_SOURCES -> source[claim[c]].phase = WAITING & source[claim[c]].class = c)
  endforall;

-- Starvation and deadlock freedom
liveness "held packet granted"
  forall c: class_t do claim[c] = NUM_SOURCES endforall;

liveness "everything delivered"
  forall s: source_t do source[s].phase = IDLE endforall
  & link_up & !busy & !flit_link_full & !credit_link_full & !discard_owed
  & forall v: vc_t do occ[v] = 0 & stored[v] = 0 endforall;

-- Scenarios reached
cover "request waits behind a hold"
  !COVERS | exists c: class_t do
    hold[c] < NUM_SOURCES
    & exists s: source_t do s != hold[c] & source[s].phase = WAITING & source[s].class = c endexists
  endexists;

cover "held packet waits while the link is down"
  !COVERS | exists c: class_t do hold[c] < NUM_SOURCES endexists & !link_up;

cover "head dropped by a downstream in reset"
  !COVERS | flit_link_full & !rx_ready & flit_link.index = 0 & flit_link.counted;

cover "link down with a packet open"
  !COVERS | !link_up & busy & next_index > 0;

cover "credit of a discarded flit on the pins"
  !COVERS | credit_link_full & !credit_link.counted;
