-- Input buffer manager pipeline

const
  SLOTS: 4;
  NUM_VCS: 2;
  LONGEST: 2;
  DESTS: 2;
  TAGS: 4;

  -- Move the look-ahead up when the head is read rather than at the grant
  SHIFT_AT_HEAD_READ: true;

  -- Faults for showing that the checker finds them, all off in a clean run
  BROKEN_EARLY_FREE: false;
  BROKEN_NO_POP_BYPASS: false;
  BROKEN_NO_FREE_NEXT_BYPASS: false;
  BROKEN_NO_APPEND_BYPASS: false;
  BROKEN_NO_LOOKAHEAD_BYPASS: false;
  BROKEN_CUT_MARKS_READ_SLOT: false;
  BROKEN_NO_RELEASE: false;

type
  slot_t: scalarset(SLOTS);
  count_t: 0..SLOTS;
  sum_t: -2*SLOTS..2*SLOTS;
  vc_t: 0..NUM_VCS-1;
  vc_or_none_t: 0..NUM_VCS;
  length_t: 1..LONGEST;
  left_t: 0..LONGEST;
  due_t: 0..LONGEST-1;
  dest_t: 0..DESTS-1;
  tag_t: 0..TAGS-1;
  depth_t: 0..1;

  -- Marks of an arriving flit: as framed, a tail before the length, a head where a body is due,
  -- or a head where a body is due that also carries a tail before its own length
  mark_t: enum { MARKS_GOOD, EARLY_TAIL, MISSING_TAIL, MISSING_AND_EARLY_TAIL };

  route_r: record
    dest: dest_t;
    length: length_t;
  end;

  -- SRAM word, with the route fields only on a head
  word_r: record
    vc: vc_t;
    tag: tag_t;
    head: boolean;
    dest: dest_t;
    length: length_t;
  end;

  ahead_r: record
    valid: boolean;
    slot: slot_t;
    route: route_r;
  end;

var
  -- payload SRAM and flop tables
  word: array [slot_t] of word_r;
  next: array [slot_t] of slot_t;
  route: array [slot_t] of route_r;

  -- Each waiting head keeps the head slot of the packet behind it. A refill of the
  -- look-ahead then takes one lookup instead of a walk along the flits.
  link: array [slot_t] of slot_t;

  -- last stored flit of a packet that ended early
  short_end: array [slot_t] of boolean;

  -- VC lists
  vc_head: array [vc_t] of slot_t;
  vc_tail: array [vc_t] of slot_t;
  vc_count: array [vc_t] of count_t;

  -- free list and the slot read in the last cycle
  free_head: slot_t;
  free_tail: slot_t;
  free_count: count_t;
  freeing: boolean;
  freeing_slot: slot_t;

  -- slots owed to stored heads
  owed: count_t;

  -- look-ahead of the next two packets of each VC
  ahead: array [vc_t] of array [depth_t] of ahead_r;
  waiting: array [vc_t] of count_t;
  newest: array [vc_t] of slot_t;

  -- upstream framing
  due: array [vc_t] of due_t;
  dropping: array [vc_t] of boolean;
  write_tag: array [vc_t] of tag_t;

  -- reader
  granted: boolean;
  grant_vc: vc_t;
  grant_route: route_r;
  grant_left: left_t;
  read_tag: array [vc_t] of tag_t;

  -- the granted packet has no stored flit left, and the reads that remain are fillers
  filling: array [vc_t] of boolean;

-- Helpers
function as_count(b: boolean): count_t;
begin
  if b then
    return 1;
  endif;
  return 0;
end;

function step_tag(t: tag_t): tag_t;
begin
  return (t + 1) % TAGS;
end;

-- Reader state
function reading(): boolean;
begin
  return granted & (vc_count[grant_vc] > 0 | filling[grant_vc]);
end;

function can_grant(): boolean;
begin
  return !granted | (grant_left = 1 & reading());
end;

-- Head of the granted packet still to be read
function head_unread(): boolean;
begin
  return grant_left = grant_route.length;
end;

-- Packet offered to the allocator by VC v
function offered(v: vc_t): boolean;
begin
  if SHIFT_AT_HEAD_READ & reading() & grant_vc = v & head_unread() then
    return ahead[v][1].valid;
  endif;
  return ahead[v][0].valid;
end;

-- Flits of the granted packet still in the list of v, once it has left the look-ahead
-- A packet that ended early stops at its marked slot.
function granted_stored(v: vc_t): count_t;
var
  slot: slot_t;
  found: count_t;
  ended: boolean;
begin
  if granted & grant_vc = v & !(SHIFT_AT_HEAD_READ & head_unread()) & !filling[v] then
    found := 0;
    ended := false;
    if vc_count[v] > 0 then
      slot := vc_head[v];
    endif;
    for i: 1..SLOTS do
      if i <= vc_count[v] & found < grant_left & !ended then
        found := found + 1;
        ended := short_end[slot];
        if i < vc_count[v] then
          slot := next[slot];
        endif;
      endif;
    endfor;
    return found;
  endif;
  return 0;
end;

-- Undefine idle fields
procedure tidy();
var
  in_list: array [slot_t] of boolean;
  has_next: array [slot_t] of boolean;
  keep_route: array [slot_t] of boolean;
  keep_link: array [slot_t] of boolean;
  slot: slot_t;
  skip: count_t;
  heads: count_t;
begin
  for s: slot_t do
    in_list[s] := false;
    has_next[s] := false;
    keep_route[s] := false;
    keep_link[s] := false;
  endfor;

  -- mark the VC lists
  for v: vc_t do
    if vc_count[v] > 0 then
      slot := vc_head[v];
      skip := granted_stored(v);
      heads := 0;
      for i: 1..SLOTS do
        if i <= vc_count[v] then
          in_list[slot] := true;
          if i > skip & word[slot].head then
            heads := heads + 1;
            keep_route[slot] := true;
            keep_link[slot] := heads < waiting[v];
          endif;
          if i < vc_count[v] then
            has_next[slot] := true;
            slot := next[slot];
          endif;
        endif;
      endfor;
    else
      undefine vc_head[v];
      undefine vc_tail[v];
    endif;
  endfor;

  -- mark the free list
  if free_count > 0 then
    slot := free_head;
    for i: 1..SLOTS do
      if i < free_count then
        has_next[slot] := true;
        slot := next[slot];
      endif;
    endfor;
  else
    undefine free_head;
    undefine free_tail;
  endif;

  -- clear the rest
  for s: slot_t do
    if !in_list[s] then
      undefine word[s];
      undefine short_end[s];
    endif;
    if !has_next[s] then
      undefine next[s];
    endif;
    if !keep_route[s] then
      undefine route[s];
    endif;
    if !keep_link[s] then
      undefine link[s];
    endif;
  endfor;

  for v: vc_t do
    for d: depth_t do
      if !ahead[v][d].valid then
        undefine ahead[v][d].slot;
        undefine ahead[v][d].route;
      endif;
    endfor;
    if waiting[v] = 0 then
      undefine newest[v];
    endif;
  endfor;

  -- Rebase the tags so that the next read of each VC expects 0. Lists that
  -- differ only by their tag offset then give one state.
  for s: slot_t do
    if in_list[s] then
      word[s].tag := (word[s].tag + TAGS - read_tag[word[s].vc]) % TAGS;
    endif;
  endfor;
  for v: vc_t do
    write_tag[v] := (write_tag[v] + TAGS - read_tag[v]) % TAGS;
    read_tag[v] := 0;
  endfor;

  if !freeing then
    undefine freeing_slot;
  endif;
  if !granted then
    undefine grant_vc;
    undefine grant_route;
    undefine grant_left;
  endif;
end;

-- Move the look-ahead of v up by one packet
procedure shift(v: vc_t; arriving: boolean);
var
  third: slot_t;
begin
  ahead[v][0] := ahead[v][1];
  if waiting[v] >= 3 then
    cover "look-ahead refilled through the link table" true;
    third := link[ahead[v][1].slot];
    ahead[v][1].valid := true;
    ahead[v][1].slot := third;
    ahead[v][1].route := route[third];
  elsif BROKEN_NO_LOOKAHEAD_BYPASS & waiting[v] = 2 & arriving then
    third := link[ahead[v][1].slot];
    ahead[v][1].slot := third;
    ahead[v][1].route := route[third];
  else
    ahead[v][1].valid := false;
  endif;
  waiting[v] := waiting[v] - 1;
end;

startstate "reset"
var
  first: boolean;
begin
  undefine word;
  undefine next;
  undefine route;
  undefine link;
  undefine short_end;
  undefine vc_head;
  undefine vc_tail;
  undefine ahead;
  undefine newest;
  for v: vc_t do
    vc_count[v] := 0;
    waiting[v] := 0;
    due[v] := 0;
    dropping[v] := false;
    write_tag[v] := 0;
    read_tag[v] := 0;
    filling[v] := false;
    for d: depth_t do
      ahead[v][d].valid := false;
    endfor;
  endfor;

  -- chain every slot into the free list
  first := true;
  for s: slot_t do
    if first then
      free_head := s;
      first := false;
    else
      next[free_tail] := s;
    endif;
    free_tail := s;
  endfor;
  free_count := SLOTS;
  freeing := false;
  undefine freeing_slot;
  owed := 0;

  granted := false;
  undefine grant_vc;
  undefine grant_route;
  undefine grant_left;
end;

-- One clock cycle: an optional arriving flit and an optional grant
-- A flit with an early tail carries a tail mark before its packet's length. A flit with a
-- missing tail carries a head mark where a body flit is due, and is then judged as a head.
ruleset arrival: vc_or_none_t; dest: dest_t; length: length_t; mark: mark_t; grant: vc_or_none_t do
  rule "cycle"
    -- Body flits carry no route, so each is explored with one value of dest and length.
    (arrival = NUM_VCS
     | (mark = MARKS_GOOD & (due[arrival] = 0 | (dest = 0 & length = 1)))
     | (mark = EARLY_TAIL & due[arrival] = 0 & length > 1)
     | (mark = EARLY_TAIL & due[arrival] > 1 & !dropping[arrival] & dest = 0 & length = 1)
     | (mark = MISSING_TAIL & due[arrival] > 0)
     | (mark = MISSING_AND_EARLY_TAIL & due[arrival] > 0 & length > 1))
    & (grant = NUM_VCS | (can_grant() & offered(grant)))
  ==>
  var
    read: boolean;
    read_vc: vc_t;
    read_slot: slot_t;
    pushing: boolean;
    push_slot: slot_t;
    storing: boolean;
    is_head: boolean;
    write_slot: slot_t;
    took_push: boolean;
    room: sum_t;
    new_head: slot_t;
    head_read: boolean;
    shifted: vc_or_none_t;
    position: count_t;
    filler: boolean;
    read_end: boolean;
    short: boolean;
    cut_drained: boolean;
    cut_stored: boolean;
  begin
    -- read a filler, or the head slot of the granted VC
    filler := reading() & filling[grant_vc];
    read := reading() & !filler;
    head_read := read & head_unread();
    read_end := false;
    if filler then
      assert !head_unread() "filler read as a head";
      cover "filler read" true;
    endif;
    if read then
      read_vc := grant_vc;
      read_slot := vc_head[read_vc];
      assert word[read_slot].vc = read_vc "word of another VC read";
      assert word[read_slot].tag = read_tag[read_vc] "flit read out of order";
      assert word[read_slot].head = (grant_left = grant_route.length) "packet read out of frame";
      if word[read_slot].head then
        assert word[read_slot].dest = grant_route.dest
          & word[read_slot].length = grant_route.length "granted route differs from head flit";
      endif;
      read_tag[read_vc] := step_tag(read_tag[read_vc]);
      read_end := short_end[read_slot];
      assert !(read_end & grant_left = 1) "packet that ended early has no filler";
    endif;

    -- pick the slot to push
    if BROKEN_EARLY_FREE then
      pushing := read;
      if read then
        push_slot := read_slot;
      endif;
    else
      pushing := freeing;
      if freeing then
        push_slot := freeing_slot;
      endif;
    endif;

    -- end the open packet of a head mark where a body flit is due
    -- Its last stored flit is marked, unless it is read in this cycle or already gone, and
    -- then the granted packet fills from the next cycle.
    room := free_count + as_count(pushing) - owed;
    cut_drained := false;
    cut_stored := false;
    if arrival != NUM_VCS & (mark = MISSING_TAIL | mark = MISSING_AND_EARLY_TAIL) then
      if !dropping[arrival] then
        if !BROKEN_NO_RELEASE then
          owed := owed - due[arrival];
        endif;
        cut_drained := vc_count[arrival] = 0
          | (!BROKEN_CUT_MARKS_READ_SLOT & vc_count[arrival] = 1 & read & read_vc = arrival);
        cut_stored := !cut_drained;
        cover "packet cut after its last stored flit was read" cut_drained;
        cover "packet cut with its last flit stored" cut_stored;
      endif;
      due[arrival] := 0;
      dropping[arrival] := false;
    endif;

    -- frame and admit the arriving flit
    -- The admission counts the slots still owed to a packet cut in this cycle.
    storing := false;
    is_head := false;
    short := false;
    if arrival != NUM_VCS then
      if due[arrival] = 0 then
        is_head := true;
        storing := length <= room;
        dropping[arrival] := !storing;
        due[arrival] := length - 1;
        short := storing & (mark = EARLY_TAIL | mark = MISSING_AND_EARLY_TAIL);
        cover "packet cut by a head that ends early itself" short & mark = MISSING_AND_EARLY_TAIL;
        cover "packet dropped" !storing;
      else
        due[arrival] := due[arrival] - 1;
        storing := !dropping[arrival];
        short := storing & mark = EARLY_TAIL;
      endif;
    endif;
    if cut_stored then
      short_end[vc_tail[arrival]] := true;
    endif;

    -- pop a free slot
    took_push := false;
    if storing then
      if free_count = 0 then
        assert pushing & !BROKEN_NO_POP_BYPASS "accepted flit found no free slot";
        write_slot := push_slot;
        took_push := true;
        cover "pop takes the slot being freed" true;
      else
        write_slot := free_head;
      endif;
      if read then
        assert write_slot != read_slot "slot read and written in one cycle";
      endif;
    endif;

    -- update the free list
    if storing & !took_push then
      if free_count = 1 then
        if pushing then
          if BROKEN_NO_FREE_NEXT_BYPASS then
            free_head := next[free_head];
          else
            free_head := push_slot;
          endif;
          cover "free head follows the slot being freed" true;
        endif;
      else
        free_head := next[free_head];
      endif;
      free_count := free_count - 1;
    endif;
    if pushing & !took_push then
      if free_count = 0 then
        free_head := push_slot;
      else
        next[free_tail] := push_slot;
      endif;
      free_tail := push_slot;
      free_count := free_count + 1;
    endif;

    -- remove the read slot from its VC
    if read then
      if vc_count[read_vc] = 1 then
        if storing & arrival = read_vc then
          if BROKEN_NO_APPEND_BYPASS then
            new_head := next[read_slot];
          else
            new_head := write_slot;
          endif;
          cover "append to a VC whose only flit is read" true;
        endif;
      else
        new_head := next[read_slot];
      endif;
    endif;

    -- append the written slot to its VC
    if storing then
      if vc_count[arrival] = 0 then
        vc_head[arrival] := write_slot;
      else
        next[vc_tail[arrival]] := write_slot;
      endif;
      vc_tail[arrival] := write_slot;
      vc_count[arrival] := vc_count[arrival] + 1;
      word[write_slot].vc := arrival;
      word[write_slot].tag := write_tag[arrival];
      word[write_slot].head := is_head;
      if is_head then
        word[write_slot].dest := dest;
        word[write_slot].length := length;
      endif;
      short_end[write_slot] := short;
      write_tag[arrival] := step_tag(write_tag[arrival]);
    endif;

    -- commit the read
    if read then
      if vc_count[read_vc] > 1 | (storing & arrival = read_vc) then
        vc_head[read_vc] := new_head;
      endif;
      vc_count[read_vc] := vc_count[read_vc] - 1;
    endif;
    if read | filler then
      grant_left := grant_left - 1;
      if grant_left = 0 then
        filling[grant_vc] := false;
        granted := false;
      endif;
    endif;

    -- fill after the read of a marked slot, or at once after a cut of a packet already read
    if read & read_end then
      filling[read_vc] := true;
      cover "read of the last stored flit of a short packet" true;
    endif;
    if cut_drained then
      filling[arrival] := true;
    endif;

    -- hold the read slot for one cycle
    if BROKEN_EARLY_FREE then
      freeing := false;
    else
      freeing := read;
      if read then
        freeing_slot := read_slot;
      endif;
    endif;

    -- count owed slots, and give back those of a packet that ends at this flit
    if storing then
      if is_head then
        route[write_slot].dest := dest;
        route[write_slot].length := length;
        owed := owed + length - 1;
      else
        owed := owed - 1;
      endif;
      if short then
        -- A body flit can end its packet early only in packets of 3 flits or more.
        cover "early tail on a head" is_head;
        cover "early tail on a body flit" !is_head | LONGEST < 3;
        if !BROKEN_NO_RELEASE then
          owed := owed - due[arrival];
        endif;
        due[arrival] := 0;
      endif;
    endif;

    -- move the look-ahead up at the head read
    shifted := NUM_VCS;
    if SHIFT_AT_HEAD_READ & head_read then
      shifted := read_vc;
      shift(read_vc, storing & is_head & arrival = read_vc);
    endif;

    -- grant the oldest ungranted packet of a VC
    if grant != NUM_VCS then
      if read & read_vc = grant then
        cover "grant in the tail cycle of the same VC" true;
      endif;
      granted := true;
      grant_vc := grant;
      grant_route := ahead[grant][0].route;
      grant_left := grant_route.length;
      if !SHIFT_AT_HEAD_READ then
        shifted := grant;
        shift(grant, storing & is_head & arrival = grant);
      endif;
    endif;

    -- record an arriving head
    if storing & is_head then
      position := waiting[arrival];
      if position > 0 then
        link[newest[arrival]] := write_slot;
      endif;
      newest[arrival] := write_slot;
      if shifted = arrival & position = 1 then
        cover "look-ahead takes the arriving head" true;
      endif;
      if position <= 1 & !(BROKEN_NO_LOOKAHEAD_BYPASS & shifted = arrival & position = 1) then
        ahead[arrival][position].valid := true;
        ahead[arrival][position].slot := write_slot;
        ahead[arrival][position].route.dest := dest;
        ahead[arrival][position].route.length := length;
      endif;
      waiting[arrival] := position + 1;
    endif;

    tidy();
  end;
endruleset;

-- Ownership
function owners_ok(): boolean;
var
  owners: array [slot_t] of 0..3*SLOTS+1;
  slot: slot_t;
begin
  for s: slot_t do
    owners[s] := 0;
  endfor;

  -- count the VC lists
  for v: vc_t do
    if vc_count[v] > 0 then
      slot := vc_head[v];
      for i: 1..SLOTS do
        if i <= vc_count[v] then
          owners[slot] := owners[slot] + 1;
          if i = vc_count[v] then
            if slot != vc_tail[v] then
              return false;
            endif;
          else
            slot := next[slot];
          endif;
        endif;
      endfor;
    endif;
  endfor;

  -- count the free list
  if free_count > 0 then
    slot := free_head;
    for i: 1..SLOTS do
      if i <= free_count then
        owners[slot] := owners[slot] + 1;
        if i = free_count then
          if slot != free_tail then
            return false;
          endif;
        else
          slot := next[slot];
        endif;
      endif;
    endfor;
  endif;

  if freeing then
    owners[freeing_slot] := owners[freeing_slot] + 1;
  endif;

  for s: slot_t do
    if owners[s] != 1 then
      return false;
    endif;
  endfor;
  return true;
end;

-- Stored flits of one VC against its framing and tags
function frames_ok(v: vc_t): boolean;
var
  slot: slot_t;
  tag: tag_t;
  left: left_t;
  head_due: boolean;
begin
  left := 0;
  head_due := true;
  if granted & grant_vc = v & !filling[v] then
    left := grant_left;
    head_due := grant_left = grant_route.length;
  endif;
  tag := read_tag[v];
  if vc_count[v] > 0 then
    slot := vc_head[v];
  endif;

  for i: 1..SLOTS do
    if i <= vc_count[v] then
      if word[slot].vc != v | word[slot].tag != tag then
        return false;
      endif;
      if left = 0 then
        head_due := true;
      endif;
      if word[slot].head != head_due then
        return false;
      endif;
      if head_due then
        if granted & grant_vc = v & left > 0 then
          if word[slot].length != grant_route.length
             | word[slot].dest != grant_route.dest then
            return false;
          endif;
        else
          left := word[slot].length;
        endif;
      endif;
      head_due := false;
      left := left - 1;
      if short_end[slot] then
        if left = 0 then
          return false;
        endif;
        left := 0;
      endif;
      tag := step_tag(tag);
      if i < vc_count[v] then
        slot := next[slot];
      endif;
    endif;
  endfor;

  if dropping[v] then
    return left = 0;
  endif;
  return left = due[v];
end;

-- Look-ahead of one VC against the stored heads
function ahead_ok(v: vc_t): boolean;
var
  slot: slot_t;
  skip: count_t;
  heads: count_t;
  found: array [depth_t] of slot_t;
begin
  skip := granted_stored(v);
  heads := 0;
  undefine found;
  if vc_count[v] > 0 then
    slot := vc_head[v];
  endif;

  for i: 1..SLOTS do
    if i <= vc_count[v] then
      if i > skip & word[slot].head then
        if heads <= 1 then
          found[heads] := slot;
        endif;
        heads := heads + 1;
      endif;
      if i < vc_count[v] then
        slot := next[slot];
      endif;
    endif;
  endfor;

  if heads != waiting[v] then
    return false;
  endif;
  for d: depth_t do
    if ahead[v][d].valid != (d < heads) then
      return false;
    endif;
    if d < heads then
      if ahead[v][d].slot != found[d]
         | ahead[v][d].route.dest != word[found[d]].dest
         | ahead[v][d].route.length != word[found[d]].length
         | route[found[d]].dest != word[found[d]].dest
         | route[found[d]].length != word[found[d]].length then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Slots owed to open packets
function owed_ok(): boolean;
var
  sum: sum_t;
begin
  sum := 0;
  for v: vc_t do
    if !dropping[v] then
      sum := sum + due[v];
    endif;
  endfor;
  return sum = owed & free_count + as_count(freeing) >= owed;
end;

invariant "every slot has exactly one owner"
  owners_ok();

invariant "stored flits keep their VC, order and framing"
  forall v: vc_t do
    frames_ok(v)
  endforall;

invariant "look-ahead holds the next two packets of each VC"
  forall v: vc_t do
    ahead_ok(v)
  endforall;

invariant "owed slots match the open packets"
  owed_ok();

invariant "only the granted packet fills, and never at its head"
  forall v: vc_t do
    filling[v] -> (granted & grant_vc = v & !head_unread())
  endforall;

liveness "every stored flit can be read"
  !granted & forall v: vc_t do vc_count[v] = 0 endforall;
