-- Pending table of mcc_top, one clock edge per firing of rule "clock"

const
  SLICES: 2;
  ENTRIES: 2;
  KEYS: 2;
  PORTS: 2;
  BUFFERS: 2;

  -- A younger entry keeps off every slice in the mask of the oldest ready
  -- but blocked entry. Keeping off only the slices that entry is still short
  -- of starves a broadcast entry (set false, with OVERTAKE_LIMIT 2, to see it).
  RESERVE_WHOLE_MASK: true;
  OVERTAKE_LIMIT: 0;

  -- A lookup that finds the table full keeps the grant until it is placed.
  -- Passing the grant on lets the other slice take every entry that frees
  -- (set false, with PASS_LIMIT 2, to see it).
  HOLD_GRANT: true;
  PASS_LIMIT: 0;

type
  slice_t: 0..SLICES-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  slice_or_none_t: 0..SLICES;
  key_t: 0..KEYS-1;
  port_t: 0..PORTS-1;
  buffer_count_t: 0..BUFFERS;
  rank_t: 0..ENTRIES-1;
  count_t: 0..ENTRIES;
  mask_t: array [slice_t] of boolean;

  -- REQUESTED: held in the port's request register
  -- FETCHING: taken by L2, beats still owed
  -- PASSED: last beat is in the tap registers, entry frees at the next edge
  status_t: enum { FREE, GATHERING, REQUESTED, FETCHING, PASSED };

  entry_r: record
    status: status_t;
    key: key_t;
    mask: mask_t;
    expected: mask_t;
    no_merge: boolean;
    expired: boolean;
    written: boolean;
    rank: rank_t;
    port: port_t;
    issued_mask: mask_t;
    overtaken: 0..OVERTAKE_LIMIT;
  end;

  lookup_r: record
    valid: boolean;
    key: key_t;
    partners: mask_t;
  end;

  request_r: record
    valid: boolean;
    tag: entry_t;
  end;

var
  table: array [entry_t] of entry_r;
  lookup: array [slice_t] of lookup_r;
  grant: slice_t;
  grant_held: boolean;
  busy: array [slice_t] of boolean;
  draining: array [slice_t] of buffer_count_t;
  request: array [port_t] of request_r;
  merge_enable: mask_t;
  time_base_stopped: boolean;
  placed: array [slice_t] of count_t;
  refused: array [slice_t] of boolean;
  passed_by: array [slice_t] of 0..PASS_LIMIT;

const
  NO_ENTRY: ENTRIES;
  NO_SLICE: SLICES;

-- Entry predicates

function is_live(e: entry_t): boolean;
begin
  return table[e].status != FREE;
end;

function is_issued(e: entry_t): boolean;
begin
  return table[e].status = REQUESTED | table[e].status = FETCHING | table[e].status = PASSED;
end;

function is_ready(e: entry_t): boolean;
begin
  if table[e].status != GATHERING then
    return false;
  end;
  -- allocated or merged into at the last edge: a partner may still merge
  if table[e].written then
    return false;
  end;
  if table[e].no_merge | table[e].expired | time_base_stopped then
    return true;
  end;
  return forall c: slice_t do
    (table[e].expected[c] & merge_enable[c]) -> table[e].mask[c]
  end;
end;

-- A busy slice has one buffer landing, and draining buffers wait for the rotator.
function free_buffers(s: slice_t): buffer_count_t;
begin
  if busy[s] then
    return BUFFERS - 1 - draining[s];
  end;
  return BUFFERS - draining[s];
end;

function has_free_buffer(s: slice_t): boolean;
begin
  return free_buffers(s) > 0;
end;

function slice_open(s: slice_t): boolean;
begin
  return !busy[s] & has_free_buffer(s);
end;

function is_able(e: entry_t): boolean;
begin
  return forall s: slice_t do table[e].mask[s] -> slice_open(s) end;
end;

function older(a: entry_t; b: entry_t): boolean;
begin
  return table[a].rank < table[b].rank;
end;

function live_count(): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if is_live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function beats_outstanding(p: port_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if (table[e].status = REQUESTED | table[e].status = FETCHING) & table[e].port = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function masks_meet(a: mask_t; b: mask_t): boolean;
begin
  return exists s: slice_t do a[s] & b[s] end;
end;

function holders_of(e: entry_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for s: slice_t do
    if table[e].mask[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_entry(e: entry_t);
begin
  undefine table[e];
  table[e].status := FREE;
  table[e].overtaken := 0;
end;

procedure clear_lookup(s: slice_t);
begin
  undefine lookup[s];
  lookup[s].valid := false;
end;

-- One clock cycle

rule "clock"
  true
==>
var
  ready: array [entry_t] of boolean;
  able: array [entry_t] of boolean;
  oldest_ready: entry_or_none_t;
  blocked: entry_or_none_t;
  reserved: mask_t;
  winner: entry_or_none_t;
  port: port_t;
  chosen: slice_or_none_t;
  candidate: slice_t;
  target: entry_or_none_t;
  free_entry: entry_or_none_t;
  forced: entry_or_none_t;
  passed: array [entry_t] of boolean;
  held: array [entry_t] of boolean;
  allocated: boolean;
  old_rank: array [entry_t] of rank_t;
  younger: count_t;
begin
  -- state at the start of the cycle
  for e: entry_t do
    ready[e] := is_ready(e);
    able[e] := false;
    if ready[e] then
      able[e] := is_able(e);
    end;
    passed[e] := table[e].status = PASSED;
    held[e] := false;
    if table[e].status = GATHERING then
      held[e] := table[e].written;
      table[e].written := false;
    end;
  end;

  oldest_ready := NO_ENTRY;
  blocked := NO_ENTRY;
  for e: entry_t do
    if ready[e] then
      if oldest_ready = NO_ENTRY then
        oldest_ready := e;
      elsif older(e, oldest_ready) then
        oldest_ready := e;
      end;
      if !able[e] then
        if blocked = NO_ENTRY then
          blocked := e;
        elsif older(e, blocked) then
          blocked := e;
        end;
      end;
    end;
  end;

  -- slices held for the oldest blocked entry
  for s: slice_t do
    reserved[s] := false;
    if blocked != NO_ENTRY then
      if RESERVE_WHOLE_MASK then
        reserved[s] := table[blocked].mask[s];
      else
        reserved[s] := table[blocked].mask[s] & !slice_open(s);
      end;
    end;
  end;

  -- issue choice, oldest first
  winner := NO_ENTRY;
  for e: entry_t do
    if ready[e] & able[e] then
      if blocked = NO_ENTRY | older(e, blocked) | !masks_meet(table[e].mask, reserved) then
        if winner = NO_ENTRY then
          winner := e;
        elsif older(e, winner) then
          winner := e;
        end;
      end;
    end;
  end;

  port := 0;
  for p: port_t do
    if beats_outstanding(p) < beats_outstanding(port) then
      port := p;
    end;
  end;
  if request[port].valid then
    winner := NO_ENTRY;
  end;

  -- overtaking of the oldest ready entry
  for e: entry_t do
    if !ready[e] then
      table[e].overtaken := 0;
    end;
  end;
  if winner != NO_ENTRY & oldest_ready != NO_ENTRY & winner != oldest_ready then
    if masks_meet(table[winner].mask, table[oldest_ready].mask) then
      assert table[oldest_ready].overtaken < OVERTAKE_LIMIT
        "oldest ready entry overtaken on its slices";
      table[oldest_ready].overtaken := table[oldest_ready].overtaken + 1;
    end;
  end;

  -- lookup arbitration, held while the granted lookup waits
  chosen := NO_SLICE;
  if grant_held then
    assert lookup[grant].valid "held grant without a lookup";
    chosen := grant;
  else
    for step: 0..SLICES-1 do
      candidate := (grant + step) % SLICES;
      if chosen = NO_SLICE & lookup[candidate].valid then
        chosen := candidate;
      end;
    end;
  end;

  -- compare, merge or allocate
  forced := NO_ENTRY;
  allocated := false;
  if chosen != NO_SLICE then
    target := NO_ENTRY;
    if merge_enable[chosen] then
      for e: entry_t do
        if target = NO_ENTRY & e != winner & table[e].status = GATHERING & !table[e].no_merge then
          if table[e].key = lookup[chosen].key & !table[e].mask[chosen] then
            target := e;
          end;
        end;
      end;
    end;

    free_entry := NO_ENTRY;
    for e: entry_t do
      if free_entry = NO_ENTRY & table[e].status = FREE then
        free_entry := e;
      end;
    end;

    if target != NO_ENTRY then
      assert table[target].status = GATHERING & target != winner "merge into an entry that is not gathering";
      table[target].mask[chosen] := true;
      table[target].written := true;
      for s: slice_t do
        if s != chosen & lookup[chosen].partners[s] then
          table[target].expected[s] := true;
        end;
      end;
      placed[chosen] := placed[chosen] + 1;
      clear_lookup(chosen);
      grant_held := false;
      grant := (chosen + 1) % SLICES;
      refused[chosen] := false;
      passed_by[chosen] := 0;
    elsif free_entry != NO_ENTRY then
      table[free_entry].status := GATHERING;
      table[free_entry].key := lookup[chosen].key;
      for s: slice_t do
        table[free_entry].mask[s] := s = chosen;
        table[free_entry].expected[s] := s != chosen & lookup[chosen].partners[s];
      end;
      table[free_entry].no_merge := !merge_enable[chosen];
      table[free_entry].expired := false;
      table[free_entry].written := merge_enable[chosen];
      -- a no-merge entry is ready at once and never compared
      if !merge_enable[chosen] then
        undefine table[free_entry].key;
        undefine table[free_entry].expected;
        undefine table[free_entry].expired;
      end;
      allocated := true;
      table[free_entry].overtaken := 0;
      placed[chosen] := placed[chosen] + 1;
      clear_lookup(chosen);
      grant_held := false;
      grant := (chosen + 1) % SLICES;
      refused[chosen] := false;
      passed_by[chosen] := 0;
      for s: slice_t do
        if refused[s] then
          assert passed_by[s] < PASS_LIMIT "waiting lookup passed by another slice";
          passed_by[s] := passed_by[s] + 1;
        end;
      end;
    else
      for e: entry_t do
        if table[e].status = GATHERING & e != winner then
          if forced = NO_ENTRY then
            forced := e;
          elsif older(e, forced) then
            forced := e;
          end;
        end;
      end;
      if forced != NO_ENTRY & !table[forced].no_merge then
        table[forced].expired := true;
      end;
      refused[chosen] := true;
      if HOLD_GRANT then
        grant_held := true;
        grant := chosen;
      else
        grant := (chosen + 1) % SLICES;
      end;
    end;
  else
    free_entry := NO_ENTRY;
    target := NO_ENTRY;
  end;

  -- issue
  if winner != NO_ENTRY then
    assert !held[winner] "an entry issues in the cycle after a lookup wrote it";
    for s: slice_t do
      if table[winner].mask[s] then
        assert !busy[s] "issue to a busy slice";
        assert has_free_buffer(s) "issue to a slice without a free buffer";
        busy[s] := true;
      end;
    end;
    table[winner].status := REQUESTED;
    table[winner].port := port;
    table[winner].issued_mask := table[winner].mask;
    undefine table[winner].key;
    undefine table[winner].no_merge;
    undefine table[winner].expected;
    undefine table[winner].expired;
    undefine table[winner].written;
    table[winner].overtaken := 0;
    request[port].valid := true;
    request[port].tag := winner;
  end;

  -- last beat passed at the previous edge: free the entry and its slices
  for e: entry_t do
    old_rank[e] := 0;
    if is_live(e) & !(allocated & e = free_entry) then
      old_rank[e] := table[e].rank;
    end;
  end;
  for e: entry_t do
    if passed[e] then
      for s: slice_t do
        if table[e].mask[s] then
          busy[s] := false;
          draining[s] := draining[s] + 1;
          placed[s] := placed[s] - 1;
        end;
      end;
      clear_entry(e);
    end;
  end;

  -- age order closes up, and a new entry is the youngest
  for e: entry_t do
    if is_live(e) & !(allocated & e = free_entry) then
      younger := 0;
      for f: entry_t do
        if is_live(f) & !(allocated & f = free_entry) & old_rank[f] < old_rank[e] then
          younger := younger + 1;
        end;
      end;
      table[e].rank := younger;
    end;
  end;
  if allocated then
    table[free_entry].rank := live_count() - 1;
  end;
end;

-- Environment between edges

-- Every lookup names the other core as its partner. A lookup without partners
-- behaves as one whose timer expires before the next edge, which the timer
-- rule already covers: its entry is still held back for the cycle after it.
ruleset s: slice_t; k: key_t do
  rule "slice offers a lookup"
    !lookup[s].valid
  ==>
  begin
    lookup[s].valid := true;
    lookup[s].key := k;
    for t: slice_t do
      lookup[s].partners[t] := t != s;
    end;
  end;
end;

ruleset p: port_t do
  rule "L2 takes the request"
    request[p].valid
  ==>
  begin
    assert table[request[p].tag].status = REQUESTED "request register out of step";
    table[request[p].tag].status := FETCHING;
    undefine request[p];
    request[p].valid := false;
  end;
end;

ruleset e: entry_t do
  rule "last beat passes the crossbar"
    table[e].status = FETCHING
  ==>
  begin
    table[e].status := PASSED;
  end;

  rule "timer expires"
    table[e].status = GATHERING & !time_base_stopped & !table[e].no_merge & !table[e].expired
  ==>
  begin
    table[e].expired := true;
  end;
end;

ruleset s: slice_t do
  rule "slice releases a buffer"
    draining[s] > 0
  ==>
  begin
    draining[s] := draining[s] - 1;
  end;
end;

rule "time base stops or restarts"
  true
==>
begin
  time_base_stopped := !time_base_stopped;
end;

rule "configuration packet toggles merge_enable of core 1"
  true
==>
begin
  merge_enable[1] := !merge_enable[1];
end;

startstate "after reset"
begin
  for e: entry_t do
    clear_entry(e);
  end;
  for s: slice_t do
    clear_lookup(s);
    busy[s] := false;
    draining[s] := 0;
    merge_enable[s] := true;
    placed[s] := 0;
    refused[s] := false;
    passed_by[s] := 0;
  end;
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
  end;
  grant := 0;
  grant_held := false;
  time_base_stopped := false;
end;

-- Properties

function holders(s: slice_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if is_live(e) & table[e].mask[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

function fetches_to(s: slice_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for e: entry_t do
    if is_issued(e) & table[e].mask[s] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every placed lookup sits in exactly one entry"
  forall s: slice_t do placed[s] = holders(s) end;

invariant "an issued mask never changes"
  forall e: entry_t do is_issued(e) -> table[e].mask = table[e].issued_mask end;

invariant "a slice is the destination of at most one fetch in flight"
  forall s: slice_t do
    fetches_to(s) <= 1 & busy[s] = (fetches_to(s) = 1)
  end;

invariant "a slice never holds more buffers than it has"
  forall s: slice_t do draining[s] + (busy[s] ? 1 : 0) <= BUFFERS end;

invariant "a no-merge entry holds only its own core"
  forall e: entry_t do
    (table[e].status = GATHERING & table[e].no_merge) -> holders_of(e) = 1
  end;

invariant "age order is a permutation of the live entries"
  forall e: entry_t do
    is_live(e) -> (table[e].rank < live_count()
                   & forall f: entry_t do (is_live(f) & f != e) -> table[f].rank != table[e].rank end)
  end;

liveness "the table can always drain"
  forall e: entry_t do table[e].status = FREE end;

cover "a lookup waits on a full table"
  grant_held;

cover "two gathering entries share a key"
  exists e: entry_t do exists f: entry_t do
    e < f & table[e].status = GATHERING & table[f].status = GATHERING
    & !table[e].no_merge & !table[f].no_merge & table[e].key = table[f].key
  end end;

cover "a no-merge entry waits to issue"
  exists e: entry_t do table[e].status = GATHERING & table[e].no_merge & !is_able(e) end;

cover "a broadcast entry is ready and blocked"
  exists e: entry_t do is_ready(e) & holders_of(e) = SLICES & !is_able(e) end;

cover "a complete entry is held back for a partner"
  exists e: entry_t do
    table[e].status = GATHERING & table[e].written & !table[e].no_merge
    & (table[e].expired | time_base_stopped
       | forall c: slice_t do (table[e].expected[c] & merge_enable[c]) -> table[e].mask[c] end)
  end;

cover "a slice has no free buffer"
  exists s: slice_t do !has_free_buffer(s) end;

cover "both ports hold a request"
  forall p: port_t do request[p].valid end;
