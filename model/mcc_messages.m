-- Messages between the cores, the slices, the pending table, the L2 ports
-- and the crossbar of Monocacy-MCC

const
  CORES: 2;
  ENTRIES: 2;
  TILES: 2;
  PHASES: 2;
  PORTS: 1;
  BUFFERS: 2;
  QUEUE_DEPTH: 2;
  BEATS: 2;
  BEAT_BYTES: 2;
  TILE_BYTES: 4;
  ROWS: 3;
  PROGRAM_LENGTH: 2;
  RETURN_CREDITS: 1;
  FILL_CREDITS: 1;
  SCENARIOS: 6;

  -- The L2 agents drop every beat they owe when rst_n is asserted. Set false
  -- to see a tag reissued after reset while the agent still owes its beats.
  L2_DROPS_BEATS_AT_RESET: true;

type
  core_t: 0..CORES-1;
  entry_t: 0..ENTRIES-1;
  entry_or_none_t: 0..ENTRIES;
  tile_t: 0..TILES-1;
  phase_t: 0..PHASES-1;
  port_t: 0..PORTS-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..QUEUE_DEPTH-1;
  slot_count_t: 0..QUEUE_DEPTH;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  byte_t: 0..BEAT_BYTES-1;
  length_t: 1..TILE_BYTES;
  row_t: 0..ROWS-1;
  row_count_t: 0..ROWS;
  data_t: 0..TILES*TILE_BYTES-1;
  index_t: 0..PROGRAM_LENGTH-1;
  index_count_t: 0..PROGRAM_LENGTH;
  scenario_t: 0..SCENARIOS-1;
  core_mask_t: array [core_t] of boolean;
  beat_data_t: array [byte_t] of data_t;
  byte_mask_t: array [byte_t] of boolean;

  descriptor_r: record
    tile: tile_t;
    length: length_t;
    offset: byte_t;
    phase: phase_t;
    last: boolean;
    partner: boolean;
  end;

  -- Core side, with what it has seen at its ports
  core_r: record
    sent: index_count_t;
    rows_seen: array [index_t] of row_count_t;
    writing: index_count_t;
    unretired: 0..FILL_CREDITS;
    initial_credits: 0..FILL_CREDITS;
    dones: array [phase_t] of index_count_t;
  end;

  copy_state_t: enum { WAITING, LANDING, LANDED };

  copy_r: record
    valid: boolean;
    index: index_t;
    state: copy_state_t;
  end;

  buffer_state_t: enum { IDLE, FILLING, FULL };

  landing_r: record
    state: buffer_state_t;
    slot: slot_t;
    tag: entry_t;
    written: array [beat_t] of boolean;
    data: array [beat_t] of beat_data_t;
  end;

  -- The slice port carries no tag. It rides along here for the ownership check.
  beat_message_r: record
    buffer: buffer_t;
    slot: slot_t;
    index: beat_t;
    last: boolean;
    data: beat_data_t;
    tag: entry_t;
  end;

  slice_r: record
    input_valid: boolean;
    input_index: index_t;
    queue: array [slot_t] of copy_r;
    landing: array [buffer_t] of landing_r;
    order: array [buffer_t] of buffer_t;
    order_count: 0..BUFFERS;
    row: row_t;
    credits: 0..FILL_CREDITS;
    open_copies: array [phase_t] of slot_count_t;
    last_seen: array [phase_t] of boolean;
    beat: beat_message_r;
    beat_valid: boolean;
  end;

  -- The lookup's tile, phase, beats and partners are those of descriptor index.
  lookup_r: record
    valid: boolean;
    slot: slot_t;
    index: index_t;
  end;

  entry_status_t: enum { FREE, GATHERING, ISSUED };

  entry_r: record
    status: entry_status_t;
    tile: tile_t;
    phase: phase_t;
    mask: core_mask_t;
    expected: core_mask_t;
    beats: 1..BEATS;
    no_merge: boolean;
    expired: boolean;
    rank: 0..ENTRIES-1;
    slots: array [core_t] of slot_t;
  end;

  tap_r: record
    valid: boolean;
    port: port_t;
    tag: entry_t;
    buffer: buffer_t;
    slot: slot_t;
  end;

  request_r: record
    valid: boolean;
    tile: tile_t;
    beats: 1..BEATS;
    tag: entry_t;
  end;

  count_r: record
    valid: boolean;
    port: port_t;
    remaining: beat_count_t;
  end;

  return_beat_r: record
    valid: boolean;
    config: boolean;
    tag: entry_t;
    index: beat_t;
    data: beat_data_t;
    merge_enable: core_mask_t;
  end;

  fetch_r: record
    valid: boolean;
    port: port_t;
    tile: tile_t;
    beats: 1..BEATS;
    sent: array [beat_t] of boolean;
  end;

var
  scenario: scenario_t;
  time_base_stopped: boolean;
  reset_armed: boolean;

  core: array [core_t] of core_r;
  slice: array [core_t] of slice_r;

  lookup: array [core_t] of lookup_r;
  table: array [entry_t] of entry_r;
  busy: array [core_t] of boolean;
  buffer_free: array [core_t] of array [buffer_t] of boolean;
  tap: array [core_t] of tap_r;
  request: array [port_t] of request_r;
  beat_count: array [entry_t] of count_r;
  merge_enable: core_mask_t;
  return_credits_owed: array [port_t] of 0..RETURN_CREDITS;
  return_fifo: array [port_t] of return_beat_r;

  l2_credits: array [port_t] of 0..RETURN_CREDITS;
  l2_fetch: array [entry_t] of fetch_r;
  l2_config_sent: boolean;

const
  NO_ENTRY: ENTRIES;

-- Workloads: descriptor i of core c in scenario s. A beat holds two bytes,
-- a tile four, and byte b of tile t holds the value 4t + b.

function descriptor(s: scenario_t; c: core_t; i: index_t): descriptor_r;
var
  d: descriptor_r;
begin
  d.tile := 0;
  d.length := 1;
  d.offset := 0;
  d.phase := 0;
  d.last := true;
  d.partner := true;

  -- partners with unequal lengths and offsets
  if s = 0 | s = 5 then
    if c = 0 then
      d.length := 4;
      d.offset := 1;
    else
      d.length := 1;
    end;
  end;

  -- one core twice for one tile, then its partner
  if s = 1 then
    if c = 0 & i = 0 then
      d.length := 2;
      d.last := false;
    elsif c = 0 then
      d.length := 3;
      d.offset := 1;
    else
      d.length := 4;
    end;
  end;

  -- the table fills, with keys that do not meet at once
  if s = 2 then
    if c = 0 & i = 0 then
      d.length := 2;
      d.last := false;
    elsif c = 0 then
      d.tile := 1;
      d.length := 2;
      d.offset := 1;
    elsif i = 0 then
      d.tile := 1;
      d.length := 3;
      d.phase := 1;
    else
      d.length := 2;
    end;
  end;

  -- unicast tiles on each slice, then a tile for both
  if s = 3 then
    if i = 0 then
      d.tile := 1;
      d.partner := false;
      d.phase := c;
      d.length := 4 - c;
      d.offset := c;
      d.last := c = 0;
    else
      d.phase := 1;
      d.length := 4 - 2 * c;
      d.offset := c;
    end;
  end;

  -- a phase used again before its completion
  if s = 4 then
    if c = 0 & i = 0 then
      d.length := 2;
      d.partner := false;
    elsif c = 0 then
      d.tile := 1;
      d.offset := 1;
    else
      d.tile := 1;
      d.length := 2;
    end;
  end;

  return d;
end;

function program_length(s: scenario_t; c: core_t): index_count_t;
begin
  if s = 0 | s = 5 then
    return 1;
  end;
  if (s = 1 | s = 4) & c = 1 then
    return 1;
  end;
  return 2;
end;

function config_allowed(s: scenario_t): boolean;
begin
  return s = 5;
end;

function reset_scenario(s: scenario_t): boolean;
begin
  return s = 0 | s = 1 | s = 4;
end;

function beats_of(d: descriptor_r): beat_count_t;
begin
  return (d.length - 1) / BEAT_BYTES + 1;
end;

function rows_of(d: descriptor_r): row_count_t;
begin
  return (d.offset + d.length - 1) / BEAT_BYTES + 1;
end;

function tile_byte(t: tile_t; b: 0..TILE_BYTES-1): data_t;
begin
  return t * TILE_BYTES + b;
end;

function other(c: core_t): core_t;
begin
  return CORES - 1 - c;
end;

-- Core checks at the ports

-- The core sees one fill write: row k of copy i, with its byte mask and data.
procedure core_sees_fill(c: core_t; i: index_t; k: row_t; mask: byte_mask_t; data: beat_data_t);
var
  d: descriptor_r;
  source: -BEAT_BYTES..ROWS*BEAT_BYTES;
begin
  d := descriptor(scenario, c, i);
  assert i < core[c].sent "fill write for a copy never sent";
  assert core[c].writing = PROGRAM_LENGTH | core[c].writing = i
    "fill writes of two copies interleaved";
  assert core[c].rows_seen[i] = k "fill rows out of order";
  assert k < rows_of(d) "fill write past the copy's last row";
  for j: byte_t do
    source := BEAT_BYTES * k + j - d.offset;
    if source >= 0 & source < d.length then
      assert mask[j] "byte of the copy left out of the mask";
      assert data[j] = tile_byte(d.tile, source) "wrong byte written";
    else
      assert !mask[j] "byte outside the copy written";
    end;
  end;
  core[c].rows_seen[i] := k + 1;
  if k + 1 = rows_of(d) then
    core[c].writing := PROGRAM_LENGTH;
  else
    core[c].writing := i;
  end;
  assert core[c].unretired < FILL_CREDITS "fill write without a credit";
  core[c].unretired := core[c].unretired + 1;
end;

-- Barrier u of phase p counts the copies after the u-th last copy of p.
function barrier_of(c: core_t; i: index_t): index_count_t;
var
  u: index_count_t;
  d: descriptor_r;
  earlier: descriptor_r;
begin
  u := 0;
  d := descriptor(scenario, c, i);
  for j: index_t do
    if j < i then
      earlier := descriptor(scenario, c, j);
      if earlier.phase = d.phase & earlier.last then
        u := u + 1;
      end;
    end;
  end;
  return u;
end;

function lasts_of(c: core_t; p: phase_t): index_count_t;
var
  n: index_count_t;
  d: descriptor_r;
begin
  n := 0;
  for i: index_t do
    if i < program_length(scenario, c) then
      d := descriptor(scenario, c, i);
      if d.phase = p & d.last then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function input_phase(c: core_t): phase_t;
var
  d: descriptor_r;
begin
  d := descriptor(scenario, c, slice[c].input_index);
  return d.phase;
end;

function copy_written(c: core_t; i: index_t): boolean;
var
  d: descriptor_r;
begin
  d := descriptor(scenario, c, i);
  return core[c].rows_seen[i] = rows_of(d);
end;

procedure core_sees_done(c: core_t; p: phase_t);
var
  u: index_count_t;
  d: descriptor_r;
  last_sent: boolean;
begin
  u := core[c].dones[p];
  assert u < lasts_of(c, p) "done for a barrier that has no last copy";
  last_sent := false;
  for i: index_t do
    if i < program_length(scenario, c) then
      d := descriptor(scenario, c, i);
      if d.phase = p & barrier_of(c, i) = u then
        assert i < core[c].sent "done before a copy of the barrier was sent";
        assert core[c].rows_seen[i] = rows_of(d) "done before the barrier's last fill write";
        if d.last then
          last_sent := true;
        end;
      end;
    end;
  end;
  assert last_sent "done before the barrier's last copy";
  core[c].dones[p] := u + 1;
end;

-- Resets

procedure clear_slice(c: core_t);
begin
  undefine slice[c];
  slice[c].input_valid := false;
  for q: slot_t do
    slice[c].queue[q].valid := false;
  end;
  for b: buffer_t do
    slice[c].landing[b].state := IDLE;
  end;
  slice[c].order_count := 0;
  slice[c].row := 0;
  slice[c].credits := 0;
  for p: phase_t do
    slice[c].open_copies[p] := 0;
    slice[c].last_seen[p] := false;
  end;
  slice[c].beat_valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine table[e];
  table[e].status := FREE;
end;

procedure cluster_reset();
begin
  for c: core_t do
    undefine core[c];
    core[c].sent := 0;
    for i: index_t do
      core[c].rows_seen[i] := 0;
    end;
    core[c].writing := PROGRAM_LENGTH;
    core[c].unretired := 0;
    core[c].initial_credits := FILL_CREDITS;
    for p: phase_t do
      core[c].dones[p] := 0;
    end;
    clear_slice(c);
    undefine lookup[c];
    lookup[c].valid := false;
    busy[c] := false;
    for b: buffer_t do
      buffer_free[c][b] := true;
    end;
    undefine tap[c];
    tap[c].valid := false;
    merge_enable[c] := true;
  end;
  for e: entry_t do
    clear_entry(e);
    undefine beat_count[e];
    beat_count[e].valid := false;
    if L2_DROPS_BEATS_AT_RESET then
      undefine l2_fetch[e];
      l2_fetch[e].valid := false;
    end;
  end;
  for p: port_t do
    undefine request[p];
    request[p].valid := false;
    undefine return_fifo[p];
    return_fifo[p].valid := false;
    return_credits_owed[p] := RETURN_CREDITS;
    l2_credits[p] := 0;
  end;
  l2_config_sent := false;
end;

-- Pending table functions

function live_count(): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].status != FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function is_ready(e: entry_t): boolean;
begin
  if table[e].status != GATHERING then
    return false;
  end;
  if table[e].no_merge | table[e].expired | time_base_stopped then
    return true;
  end;
  return forall c: core_t do
    (table[e].expected[c] & merge_enable[c]) -> table[e].mask[c]
  end;
end;

function slice_open(c: core_t): boolean;
begin
  return !busy[c] & exists b: buffer_t do buffer_free[c][b] end;
end;

function is_able(e: entry_t): boolean;
begin
  return forall c: core_t do table[e].mask[c] -> slice_open(c) end;
end;

function masks_meet(a: core_mask_t; b: core_mask_t): boolean;
begin
  return exists c: core_t do a[c] & b[c] end;
end;

-- The entry that issues next, oldest first, keeping off the whole mask of
-- the oldest ready entry that is blocked.
function issue_choice(): entry_or_none_t;
var
  blocked: entry_or_none_t;
  winner: entry_or_none_t;
begin
  blocked := NO_ENTRY;
  for e: entry_t do
    if is_ready(e) & !is_able(e) then
      if blocked = NO_ENTRY then
        blocked := e;
      elsif table[e].rank < table[blocked].rank then
        blocked := e;
      end;
    end;
  end;

  winner := NO_ENTRY;
  for e: entry_t do
    if is_ready(e) & is_able(e) then
      if blocked = NO_ENTRY | table[e].rank < table[blocked].rank
         | !masks_meet(table[e].mask, table[blocked].mask) then
        if winner = NO_ENTRY then
          winner := e;
        elsif table[e].rank < table[winner].rank then
          winner := e;
        end;
      end;
    end;
  end;
  return winner;
end;

function beats_outstanding(p: port_t): 0..ENTRIES*BEATS;
var
  n: 0..ENTRIES*BEATS;
begin
  n := 0;
  for e: entry_t do
    if beat_count[e].valid & beat_count[e].port = p then
      n := n + beat_count[e].remaining;
    end;
  end;
  return n;
end;

function chosen_port(): port_t;
var
  port: port_t;
begin
  port := 0;
  for p: port_t do
    if beats_outstanding(p) < beats_outstanding(port) then
      port := p;
    end;
  end;
  return port;
end;

function merge_target(c: core_t): entry_or_none_t;
var
  d: descriptor_r;
begin
  if !merge_enable[c] then
    return NO_ENTRY;
  end;
  d := descriptor(scenario, c, lookup[c].index);
  for e: entry_t do
    if table[e].status = GATHERING & !table[e].no_merge then
      if table[e].tile = d.tile & table[e].phase = d.phase & !table[e].mask[c] then
        return e;
      end;
    end;
  end;
  return NO_ENTRY;
end;

function free_entry(): entry_or_none_t;
begin
  for e: entry_t do
    if table[e].status = FREE then
      return e;
    end;
  end;
  return NO_ENTRY;
end;

function oldest_to_force(): entry_or_none_t;
var
  oldest: entry_or_none_t;
begin
  oldest := NO_ENTRY;
  for e: entry_t do
    if table[e].status = GATHERING then
      if oldest = NO_ENTRY then
        oldest := e;
      elsif table[e].rank < table[oldest].rank then
        oldest := e;
      end;
    end;
  end;
  -- forcing an entry that is already ready changes nothing
  if oldest != NO_ENTRY & (table[oldest].no_merge | table[oldest].expired) then
    return NO_ENTRY;
  end;
  return oldest;
end;

-- Cores

ruleset c: core_t do
  rule "core sends a descriptor"
    core[c].sent < program_length(scenario, c) & !slice[c].input_valid
  ==>
  begin
    slice[c].input_valid := true;
    slice[c].input_index := core[c].sent;
    core[c].sent := core[c].sent + 1;
  end;

  rule "core returns an initial fill credit"
    core[c].initial_credits > 0
  ==>
  begin
    core[c].initial_credits := core[c].initial_credits - 1;
    slice[c].credits := slice[c].credits + 1;
  end;

  rule "core retires a fill write"
    core[c].unretired > 0
  ==>
  begin
    core[c].unretired := core[c].unretired - 1;
    slice[c].credits := slice[c].credits + 1;
  end;
end;

-- Slices

function free_slot(c: core_t): slot_count_t;
begin
  for q: slot_t do
    if !slice[c].queue[q].valid then
      return q;
    end;
  end;
  return QUEUE_DEPTH;
end;

ruleset c: core_t do
  -- A descriptor for a phase that has had its last copy but no done waits here.
  rule "slice sends a lookup"
    slice[c].input_valid
    & !slice[c].last_seen[input_phase(c)]
    & free_slot(c) < QUEUE_DEPTH
    & !lookup[c].valid
  ==>
  var
    d: descriptor_r;
    q: slot_t;
  begin
    d := descriptor(scenario, c, slice[c].input_index);
    q := free_slot(c);
    slice[c].queue[q].valid := true;
    slice[c].queue[q].index := slice[c].input_index;
    slice[c].queue[q].state := WAITING;
    slice[c].open_copies[d.phase] := slice[c].open_copies[d.phase] + 1;
    if d.last then
      slice[c].last_seen[d.phase] := true;
    end;
    lookup[c].valid := true;
    lookup[c].slot := q;
    lookup[c].index := slice[c].input_index;
    slice[c].input_valid := false;
    undefine slice[c].input_index;
  end;

  rule "slice lands a beat"
    slice[c].beat_valid
  ==>
  var
    m: beat_message_r;
    d: descriptor_r;
  begin
    m := slice[c].beat;
    undefine slice[c].beat;
    slice[c].beat_valid := false;

    assert !buffer_free[c][m.buffer] "beat for a buffer that was not reserved";
    assert slice[c].queue[m.slot].valid "beat for an empty queue slot";
    assert slice[c].queue[m.slot].state != LANDED "beat for a copy that has landed";
    if slice[c].landing[m.buffer].state = IDLE then
      assert slice[c].queue[m.slot].state = WAITING "second fetch for one copy";
      assert forall b: buffer_t do slice[c].landing[b].state != FILLING end
        "two fetches landing in one slice";
      slice[c].landing[m.buffer].state := FILLING;
      slice[c].landing[m.buffer].slot := m.slot;
      slice[c].landing[m.buffer].tag := m.tag;
      for k: beat_t do
        slice[c].landing[m.buffer].written[k] := false;
      end;
      slice[c].queue[m.slot].state := LANDING;
    else
      assert slice[c].landing[m.buffer].state = FILLING "beat into a full buffer";
      assert slice[c].landing[m.buffer].slot = m.slot & slice[c].landing[m.buffer].tag = m.tag
        "buffer written by two fetches";
    end;
    assert !slice[c].landing[m.buffer].written[m.index] "beat landed twice";
    slice[c].landing[m.buffer].written[m.index] := true;
    slice[c].landing[m.buffer].data[m.index] := m.data;

    if m.last then
      d := descriptor(scenario, c, slice[c].queue[m.slot].index);
      for k: beat_t do
        if k < beats_of(d) then
          assert slice[c].landing[m.buffer].written[k] "last beat before the copy's own beats";
        end;
      end;
      slice[c].landing[m.buffer].state := FULL;
      slice[c].queue[m.slot].state := LANDED;
      slice[c].order[slice[c].order_count] := m.buffer;
      slice[c].order_count := slice[c].order_count + 1;
    end;
  end;

  rule "slice writes a row"
    slice[c].order_count > 0 & slice[c].credits > 0
  ==>
  var
    b: buffer_t;
    q: slot_t;
    i: index_t;
    d: descriptor_r;
    k: row_t;
    source: -BEAT_BYTES..ROWS*BEAT_BYTES;
    mask: byte_mask_t;
    data: beat_data_t;
  begin
    b := slice[c].order[0];
    assert slice[c].landing[b].state = FULL "rotator reads a buffer that is still landing";
    q := slice[c].landing[b].slot;
    i := slice[c].queue[q].index;
    d := descriptor(scenario, c, i);
    k := slice[c].row;

    for j: byte_t do
      source := BEAT_BYTES * k + j - d.offset;
      if source >= 0 & source < d.length then
        mask[j] := true;
        data[j] := slice[c].landing[b].data[source / BEAT_BYTES][source % BEAT_BYTES];
      else
        mask[j] := false;
        data[j] := 0;
      end;
    end;
    slice[c].credits := slice[c].credits - 1;
    core_sees_fill(c, i, k, mask, data);

    if k + 1 < rows_of(d) then
      slice[c].row := k + 1;
    else
      -- copy written: release its buffer and count it off the phase
      slice[c].row := 0;
      slice[c].open_copies[d.phase] := slice[c].open_copies[d.phase] - 1;
      undefine slice[c].queue[q];
      slice[c].queue[q].valid := false;
      undefine slice[c].landing[b];
      slice[c].landing[b].state := IDLE;
      assert !buffer_free[c][b] "release of a free buffer";
      buffer_free[c][b] := true;
      for n: 0..BUFFERS-2 do
        if n + 1 < slice[c].order_count then
          slice[c].order[n] := slice[c].order[n + 1];
        else
          undefine slice[c].order[n];
        end;
      end;
      undefine slice[c].order[BUFFERS - 1];
      slice[c].order_count := slice[c].order_count - 1;
    end;
  end;
end;

ruleset c: core_t; p: phase_t do
  rule "slice signals done"
    slice[c].last_seen[p] & slice[c].open_copies[p] = 0
  ==>
  begin
    core_sees_done(c, p);
    slice[c].last_seen[p] := false;
  end;
end;

-- Pending table

ruleset c: core_t do
  rule "table takes a lookup"
    lookup[c].valid
    & (merge_target(c) != NO_ENTRY | free_entry() != NO_ENTRY | oldest_to_force() != NO_ENTRY)
  ==>
  var
    d: descriptor_r;
    e: entry_or_none_t;
  begin
    d := descriptor(scenario, c, lookup[c].index);
    e := merge_target(c);
    if e != NO_ENTRY then
      table[e].mask[c] := true;
      table[e].slots[c] := lookup[c].slot;
      if beats_of(d) > table[e].beats then
        table[e].beats := beats_of(d);
      end;
      if d.partner then
        table[e].expected[other(c)] := true;
      end;
      undefine lookup[c];
      lookup[c].valid := false;
    elsif free_entry() != NO_ENTRY then
      e := free_entry();
      table[e].status := GATHERING;
      table[e].tile := d.tile;
      table[e].phase := d.phase;
      for k: core_t do
        table[e].mask[k] := k = c;
        table[e].expected[k] := k != c & d.partner;
      end;
      table[e].beats := beats_of(d);
      table[e].no_merge := !merge_enable[c];
      table[e].expired := false;
      table[e].rank := live_count() - 1;
      table[e].slots[c] := lookup[c].slot;
      undefine lookup[c];
      lookup[c].valid := false;
    else
      -- table full: the lookup waits and the oldest gathering entry is forced
      e := oldest_to_force();
      table[e].expired := true;
    end;
  end;
end;

rule "table issues a fetch"
  issue_choice() != NO_ENTRY & !request[chosen_port()].valid
==>
var
  e: entry_t;
  p: port_t;
  taken: buffer_t;
begin
  e := issue_choice();
  p := chosen_port();
  assert !beat_count[e].valid "tag issued while outstanding";
  for c: core_t do
    if table[e].mask[c] then
      assert !busy[c] "issue to a busy slice";
      taken := BUFFERS - 1;
      for b: buffer_t do
        if buffer_free[c][BUFFERS - 1 - b] then
          taken := BUFFERS - 1 - b;
        end;
      end;
      assert buffer_free[c][taken] "issue without a free landing buffer";
      buffer_free[c][taken] := false;
      busy[c] := true;
      assert !tap[c].valid "crossbar record still held";
      tap[c].valid := true;
      tap[c].port := p;
      tap[c].tag := e;
      tap[c].buffer := taken;
      tap[c].slot := table[e].slots[c];
    end;
  end;
  table[e].status := ISSUED;
  undefine table[e].expected;
  undefine table[e].no_merge;
  undefine table[e].expired;
  request[p].valid := true;
  request[p].tile := table[e].tile;
  request[p].beats := table[e].beats;
  request[p].tag := e;
  beat_count[e].valid := true;
  beat_count[e].port := p;
  beat_count[e].remaining := table[e].beats;
end;

-- The return channel frees the entry as the last beat passes the crossbar.
procedure free_entry_of(e: entry_t);
var
  rank: 0..ENTRIES-1;
begin
  assert table[e].status = ISSUED "free for an entry that has not issued";
  for c: core_t do
    if table[e].mask[c] then
      assert busy[c] "free for a slice that is not busy";
      busy[c] := false;
    end;
  end;
  rank := table[e].rank;
  clear_entry(e);
  for f: entry_t do
    if table[f].status != FREE & table[f].rank > rank then
      table[f].rank := table[f].rank - 1;
    end;
  end;
end;

ruleset e: entry_t do
  rule "timer expires"
    table[e].status = GATHERING & !time_base_stopped & !table[e].no_merge & !table[e].expired
  ==>
  begin
    table[e].expired := true;
  end;
end;

-- L2 return channels and crossbar

ruleset p: port_t do
  rule "block returns an initial credit"
    return_credits_owed[p] > 0
  ==>
  begin
    return_credits_owed[p] := return_credits_owed[p] - 1;
    l2_credits[p] := l2_credits[p] + 1;
  end;

  rule "return channel passes a beat"
    return_fifo[p].valid
    & (return_fifo[p].config | forall c: core_t do
        (tap[c].valid & tap[c].port = p & tap[c].tag = return_fifo[p].tag) -> !slice[c].beat_valid
      end)
  ==>
  var
    m: return_beat_r;
    t: entry_t;
    last: boolean;
    hits: 0..CORES;
  begin
    m := return_fifo[p];
    undefine return_fifo[p];
    return_fifo[p].valid := false;
    l2_credits[p] := l2_credits[p] + 1;

    if m.config then
      merge_enable := m.merge_enable;
    else
      -- a beat whose tag has no fetch outstanding here is dropped
      t := m.tag;
      if beat_count[t].valid & beat_count[t].port = p then
        beat_count[t].remaining := beat_count[t].remaining - 1;
        last := beat_count[t].remaining = 0;

        -- crossbar taps
        hits := 0;
        for c: core_t do
          if tap[c].valid & tap[c].port = p & tap[c].tag = t then
            hits := hits + 1;
            slice[c].beat.buffer := tap[c].buffer;
            slice[c].beat.slot := tap[c].slot;
            slice[c].beat.index := m.index;
            slice[c].beat.last := last;
            slice[c].beat.data := m.data;
            slice[c].beat.tag := t;
            slice[c].beat_valid := true;
            if last then
              undefine tap[c];
              tap[c].valid := false;
            end;
          end;
        end;
        assert hits > 0 "beat of an outstanding fetch reaches no slice";

        if last then
          undefine beat_count[t];
          beat_count[t].valid := false;
          free_entry_of(t);
        end;
      end;
    end;
  end;
end;

-- L2 agents

ruleset p: port_t do
  rule "L2 takes a request"
    request[p].valid
  ==>
  var
    t: entry_t;
  begin
    t := request[p].tag;
    assert !l2_fetch[t].valid "tag outstanding twice";
    l2_fetch[t].valid := true;
    l2_fetch[t].port := p;
    l2_fetch[t].tile := request[p].tile;
    l2_fetch[t].beats := request[p].beats;
    for k: beat_t do
      l2_fetch[t].sent[k] := false;
    end;
    undefine request[p];
    request[p].valid := false;
  end;

  rule "L2 sends a configuration packet"
    config_allowed(scenario) & !l2_config_sent & l2_credits[p] > 0 & !return_fifo[p].valid
  ==>
  begin
    l2_credits[p] := l2_credits[p] - 1;
    return_fifo[p].valid := true;
    return_fifo[p].config := true;
    return_fifo[p].merge_enable[0] := true;
    return_fifo[p].merge_enable[1] := false;
    l2_config_sent := true;
  end;
end;

-- Beats of one fetch come back in any order.
ruleset t: entry_t; k: beat_t do
  rule "L2 sends a beat"
    l2_fetch[t].valid
    & k < l2_fetch[t].beats
    & !l2_fetch[t].sent[k]
    & l2_credits[l2_fetch[t].port] > 0
    & !return_fifo[l2_fetch[t].port].valid
  ==>
  var
    p: port_t;
  begin
    p := l2_fetch[t].port;
    l2_credits[p] := l2_credits[p] - 1;
    return_fifo[p].valid := true;
    return_fifo[p].config := false;
    return_fifo[p].tag := t;
    return_fifo[p].index := k;
    for j: byte_t do
      return_fifo[p].data[j] := tile_byte(l2_fetch[t].tile, BEAT_BYTES * k + j);
    end;
    l2_fetch[t].sent[k] := true;
    if forall n: beat_t do n < l2_fetch[t].beats -> l2_fetch[t].sent[n] end then
      undefine l2_fetch[t];
      l2_fetch[t].valid := false;
    end;
  end;
end;

-- Cluster reset and start states

-- A run either sees one rst_n at a point of its choosing or none. Runs
-- without one carry the liveness check, since a reset reaches completion
-- from anywhere.
rule "cluster reset"
  reset_armed
==>
begin
  cluster_reset();
  reset_armed := false;
end;

ruleset s: scenario_t; stopped: boolean; armed: boolean do
  startstate "after reset"
  begin
    scenario := s;
    time_base_stopped := stopped;
    reset_armed := armed & reset_scenario(s);
    for e: entry_t do
      undefine l2_fetch[e];
      l2_fetch[e].valid := false;
    end;
    cluster_reset();
  end;
end;

-- Properties

function fetches_to(c: core_t): 0..ENTRIES;
var
  n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if table[e].status = ISSUED & table[e].mask[c] then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "a slice is the destination of at most one fetch in flight"
  forall c: core_t do fetches_to(c) <= 1 & busy[c] = (fetches_to(c) = 1) end;

invariant "a buffer in use in a slice is reserved in the table"
  forall c: core_t do
    forall b: buffer_t do
      slice[c].landing[b].state != IDLE -> !buffer_free[c][b]
    end
  end;

function complete(): boolean;
begin
  return forall c: core_t do
    core[c].sent = program_length(scenario, c)
    & (forall i: index_t do i < program_length(scenario, c) -> copy_written(c, i) end)
    & (forall p: phase_t do core[c].dones[p] = lasts_of(c, p) end)
  end;
end;

-- keeps the finished state from counting as a deadlock
rule "workload finished"
  complete()
==>
begin
end;

liveness "every copy completes and every barrier gets its done"
  complete();

function longer_fetch(e: entry_t): boolean;
var
  d: descriptor_r;
begin
  for c: core_t do
    if table[e].mask[c] then
      d := descriptor(scenario, c, slice[c].queue[table[e].slots[c]].index);
      if beats_of(d) < table[e].beats then
        return true;
      end;
    end;
  end;
  return false;
end;

cover "a lookup waits on a full table"
  exists c: core_t do
    lookup[c].valid & merge_target(c) = NO_ENTRY & free_entry() = NO_ENTRY
  end;

cover "one core holds two entries for one key"
  exists e: entry_t do exists f: entry_t do
    e < f & table[e].status = GATHERING & table[f].status = GATHERING
    & table[e].tile = table[f].tile & table[e].phase = table[f].phase
    & table[e].mask = table[f].mask
  end end;

cover "a late partner gathers beside the issued entry of its key"
  exists e: entry_t do exists f: entry_t do
    table[e].status = ISSUED & table[f].status = GATHERING
    & table[e].tile = table[f].tile & table[e].phase = table[f].phase
  end end;

cover "a merged fetch is longer than one of its copies"
  exists e: entry_t do table[e].status = ISSUED & longer_fetch(e) end;

cover "a broadcast fetch is in flight"
  exists e: entry_t do table[e].status = ISSUED & forall c: core_t do table[e].mask[c] end end;

cover "two fetches are in flight"
  forall e: entry_t do table[e].status = ISSUED end;

cover "a no-merge entry gathers"
  exists e: entry_t do table[e].status = GATHERING & table[e].no_merge end;

cover "a descriptor is held for a phase in use"
  exists c: core_t do slice[c].input_valid & slice[c].last_seen[input_phase(c)] end;

cover "beats of a fetch land out of order"
  exists c: core_t do exists b: buffer_t do
    slice[c].landing[b].state = FILLING & slice[c].landing[b].written[1] & !slice[c].landing[b].written[0]
  end end;

cover "both landing buffers of a slice are in use"
  exists c: core_t do forall b: buffer_t do slice[c].landing[b].state != IDLE end end;
