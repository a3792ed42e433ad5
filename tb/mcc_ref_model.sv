// Transaction-level reference model of mcc_top, as seen at its ports
package mcc_ref_model;

  localparam int CORES = 8;
  localparam int PORTS = 2;
  localparam int PHASES = 4;
  localparam int TAGS = 16;
  localparam int QUEUE_DEPTH = 20;
  localparam int ENTRIES = 16;
  localparam int AHEAD_OF_TABLE = 3;
  localparam int RETURN_CREDITS = 6;
  localparam int FILL_CREDITS_MAX = 15;

  // A complete phase must see its done pulse within this many cycles.
  localparam int DONE_BOUND = 64;

  // The port rule is judged only where one port leads by PORT_MARGIN beats
  // over the last PORT_WINDOW edges, because the block counts its beats a few
  // cycles away from the pins.
  localparam int PORT_WINDOW = 16;
  localparam int PORT_MARGIN = 8;

  typedef struct packed {
    logic [19:0] reserved;
    logic [7:0]  partners;
    logic        last;
    logic [1:0]  phase;
    logic [4:0]  first_byte;
    logic [13:0] row;
    logic [10:0] length;
    logic [34:0] tile;
  } descriptor_t;

  typedef struct packed {
    logic [18:0] zero;
    logic [3:0]  tag;
    logic [5:0]  beats;
    logic [34:0] tile;
  } fetch_request_t;

  typedef struct packed {
    logic [28:0] reserved;
    logic        is_config;
    logic [5:0]  index;
    logic [3:0]  tag;
  } beat_header_t;

  // Error reporting
  int error_count;
  int error_limit = 20;
  string first_error;
  longint now_edge;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR edge %0d: %s", now_edge, message);
    if (error_count == 1) begin
      first_error = $sformatf("edge %0d: %s", now_edge, message);
    end
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: stopped after %0d errors, the first at %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  // Beat i of tile t carries a fixed hash of (t, i)
  function automatic logic [255:0] beat_data(logic [34:0] tile, int index);
    logic [255:0] data;
    logic [63:0] seed;
    seed = ({29'd0, tile} * 64'h9E3779B97F4A7C15) ^ (64'(index) << 48) ^ 64'h5BD1E9955BD1E995;
    for (int word = 0; word < 4; word++) begin
      data[64*word +: 64] = mix64(seed + 64'(word) * 64'hD1B54A32D192ED03);
    end
    return data;
  endfunction

  function automatic int popcount8(logic [7:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 8; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Own generator, so that every simulator draws the same stimulus
  class mcc_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = mix64(64'(seed) + 64'h2545F4914F6CDD1D);
      if (state == 0) begin
        state = 64'h1;
      end
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      logic [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [255:0] wide();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) begin
        value[32*i +: 32] = next();
      end
      return value;
    endfunction
  endclass

  class mcc_barrier;
    int phase;
    int pending;
    bit closed;
    bit reported;
    longint last_write_edge;

    function new(int phase);
      this.phase = phase;
      last_write_edge = -1;
    endfunction

    function bit complete();
      return closed && pending == 0;
    endfunction
  endclass

  class mcc_copy;
    int id;
    int core;
    descriptor_t desc;
    int bytes;
    int beats;
    int rows;
    longint accept_edge;
    int writes;
    longint first_write_edge;
    longint last_write_edge;
    bit assigned;
    bit checked;
    mcc_barrier barrier;

    function new(int id, int core, descriptor_t desc, longint at_edge);
      this.id = id;
      this.core = core;
      this.desc = desc;
      bytes = int'(desc.length) + 1;
      beats = (int'(desc.length) >> 5) + 1;
      rows = ((int'(desc.first_byte) + int'(desc.length)) >> 5) + 1;
      accept_edge = at_edge;
      first_write_edge = -1;
      last_write_edge = -1;
    endfunction

    function logic [13:0] row_of(int write);
      return desc.row + 14'(write);
    endfunction

    function logic [31:0] mask_of(int write);
      logic [31:0] mask;
      int source;
      for (int j = 0; j < 32; j++) begin
        source = 32 * write + j - int'(desc.first_byte);
        mask[j] = source >= 0 && source < bytes;
      end
      return mask;
    endfunction

    // Row byte j is byte 32 + j - b of the pair {beat k, beat k-1}
    function logic [255:0] data_of(int write);
      logic [511:0] pair;
      pair = '0;
      if (write > 0) begin
        pair[255:0] = beat_data(desc.tile, write - 1);
      end
      if (write < beats) begin
        pair[511:256] = beat_data(desc.tile, write);
      end
      pair = pair >> (8 * (32 - int'(desc.first_byte)));
      return pair[255:0];
    endfunction

    function string describe();
      return $sformatf("copy %0d of core %0d (tile %h, %0d bytes, row %h, byte %0d, phase %0d%s)",
                       id, core, desc.tile, bytes, desc.row, desc.first_byte, desc.phase,
                       desc.last ? ", last" : "");
    endfunction
  endclass

  function automatic logic [255:0] byte_enables(logic [31:0] mask);
    logic [255:0] enables;
    for (int j = 0; j < 32; j++) begin
      enables[8*j +: 8] = {8{mask[j]}};
    end
    return enables;
  endfunction

  // Fill writes and done pulses of one core
  class mcc_core_ref;
    int core;
    mcc_copy outstanding[$];
    mcc_copy current;
    mcc_barrier barriers[PHASES][$];
    longint last_accept_edge;
    bit waiting;
    int waiting_phase;
    int next_id;
    int accepted;
    int written_copies;
    int writes;
    int dones;
    longint last_progress_edge;

    function new(int core);
      this.core = core;
      flush();
    endfunction

    function void flush();
      outstanding.delete();
      current = null;
      for (int p = 0; p < PHASES; p++) begin
        barriers[p].delete();
      end
      last_accept_edge = -100;
      waiting = 0;
    endfunction

    function mcc_copy accept(descriptor_t desc, longint at_edge);
      mcc_copy copy;
      mcc_barrier barrier;
      int phase;
      phase = int'(desc.phase);
      if (at_edge - last_accept_edge < 2) begin
        fail($sformatf("core %0d accepted descriptors at edges %0d and %0d, but the slice takes at most one every two cycles",
                       core, last_accept_edge, at_edge));
      end
      if (waiting) begin
        fail($sformatf("core %0d accepted a descriptor while one waits for the done of phase %0d",
                       core, waiting_phase));
      end
      // QUEUE_DEPTH slots, and one more descriptor waiting in the input register
      if (outstanding.size() >= QUEUE_DEPTH + 1) begin
        fail($sformatf("core %0d accepted a descriptor with %0d copies outstanding", core, outstanding.size()));
      end
      last_accept_edge = at_edge;
      copy = new(next_id, core, desc, at_edge);
      next_id++;
      accepted++;

      // Barrier of the copy
      if (barriers[phase].size() > 0 && !barriers[phase][$].closed) begin
        barrier = barriers[phase][$];
      end else begin
        if (barriers[phase].size() > 0) begin
          waiting = 1;
          waiting_phase = phase;
        end
        barrier = new(phase);
        barriers[phase].push_back(barrier);
      end
      barrier.pending++;
      if (desc.last) begin
        barrier.closed = 1;
      end
      copy.barrier = barrier;
      outstanding.push_back(copy);
      last_progress_edge = at_edge;
      return copy;
    endfunction

    function void fill(logic [13:0] row, logic [31:0] mask, logic [255:0] data, longint at_edge);
      logic [31:0] expected_mask;
      logic [255:0] expected_data;
      logic [255:0] enables;
      int write;
      int found;

      // A new copy starts at the first row of one outstanding copy
      if (current == null) begin
        found = -1;
        foreach (outstanding[i]) begin
          if (found < 0 && outstanding[i].writes == 0 && outstanding[i].desc.row == row) begin
            found = i;
          end
        end
        if (found < 0) begin
          fail($sformatf("core %0d: fill write to row %h (mask %h) starts no outstanding copy", core, row, mask));
          return;
        end
        current = outstanding[found];
        current.first_write_edge = at_edge;
      end

      write = current.writes;
      expected_mask = current.mask_of(write);
      expected_data = current.data_of(write);
      enables = byte_enables(expected_mask);
      if (row !== current.row_of(write)) begin
        fail($sformatf("core %0d: write %0d of %s went to row %h, expected %h",
                       core, write, current.describe(), row, current.row_of(write)));
      end else if (mask !== expected_mask) begin
        fail($sformatf("core %0d: write %0d of %s has mask %h, expected %h",
                       core, write, current.describe(), mask, expected_mask));
      end else if (((data ^ expected_data) & enables) !== '0) begin
        fail($sformatf("core %0d: write %0d of %s has data %h, expected %h under mask %h",
                       core, write, current.describe(), data, expected_data, expected_mask));
      end
      writes++;
      current.writes++;
      last_progress_edge = at_edge;
      if (current.writes == current.rows) begin
        current.last_write_edge = at_edge;
        current.barrier.pending--;
        current.barrier.last_write_edge = at_edge;
        foreach (outstanding[i]) begin
          if (outstanding[i] == current) begin
            outstanding.delete(i);
            break;
          end
        end
        written_copies++;
        current = null;
      end
    endfunction

    function void done(int phase, longint at_edge);
      mcc_barrier barrier;
      if (barriers[phase].size() == 0 || !barriers[phase][0].complete()) begin
        fail($sformatf("core %0d: done for phase %0d, which has no complete barrier", core, phase));
        return;
      end
      barrier = barriers[phase][0];
      if (barrier.last_write_edge >= at_edge) begin
        fail($sformatf("core %0d: done for phase %0d at the edge of its last write", core, phase));
      end
      barriers[phase].pop_front();
      dones++;
      last_progress_edge = at_edge;
      if (waiting && waiting_phase == phase) begin
        waiting = 0;
      end
    endfunction

    function void check_bounds(longint at_edge);
      mcc_barrier barrier;
      for (int p = 0; p < PHASES; p++) begin
        if (barriers[p].size() > 0) begin
          barrier = barriers[p][0];
          if (barrier.complete() && !barrier.reported && at_edge - barrier.last_write_edge > DONE_BOUND) begin
            barrier.reported = 1;
            fail($sformatf("core %0d: phase %0d completed at edge %0d and has no done after %0d cycles",
                           core, p, barrier.last_write_edge, DONE_BOUND));
          end
        end
      end
    endfunction

    function bit quiet();
      if (outstanding.size() > 0 || current != null) begin
        return 0;
      end
      for (int p = 0; p < PHASES; p++) begin
        for (int i = 0; i < barriers[p].size(); i++) begin
          if (barriers[p][i].closed || barriers[p][i].pending > 0) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function void report_open();
      foreach (outstanding[i]) begin
        $display("  core %0d still owes %s, %0d of %0d writes done",
                 core, outstanding[i].describe(), outstanding[i].writes, outstanding[i].rows);
      end
      for (int p = 0; p < PHASES; p++) begin
        for (int i = 0; i < barriers[p].size(); i++) begin
          $display("  core %0d phase %0d barrier: %0d copies pending, closed %0d", core, p,
                   barriers[p][i].pending, barriers[p][i].closed);
        end
      end
    endfunction
  endclass

  class mcc_fetch;
    int id;
    int port;
    logic [34:0] tile;
    int beats;
    int tag;
    longint request_edge;
    longint accept_edge;
    int returned;
    longint first_beat_edge;
    longint last_beat_edge;
    int slice;
    bit complete;

    function string describe();
      return $sformatf("fetch %0d (tile %h, %0d beats, tag %0d, port %0d)", id, tile, beats, tag, port);
    endfunction
  endclass

  class mcc_tile;
    mcc_copy copies[$];
    mcc_fetch fetches[$];
  endclass

  // Fetches at the L2 request ports and the merge outcomes that they show
  class mcc_fetch_ref;
    mcc_fetch tag_owner[TAGS];
    int outstanding_beats[PORTS];
    int history[PORTS][64];
    bit stalled[PORTS][64];
    longint epoch_edge;
    mcc_fetch in_flight[CORES];
    mcc_tile tiles[longint];
    mcc_fetch fetches[$];
    int next_id;

    function new();
      flush(0);
    endfunction

    function void flush(longint at_edge);
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[t] = null;
      end
      for (int p = 0; p < PORTS; p++) begin
        outstanding_beats[p] = 0;
        for (int i = 0; i < 64; i++) begin
          history[p][i] = 0;
          stalled[p][i] = 0;
        end
      end
      for (int c = 0; c < CORES; c++) begin
        in_flight[c] = null;
      end
      tiles.delete();
      fetches.delete();
      epoch_edge = at_edge;
    endfunction

    function mcc_tile tile_entry(logic [34:0] tile);
      longint key;
      key = longint'(tile);
      if (!tiles.exists(key)) begin
        tiles[key] = new();
      end
      return tiles[key];
    endfunction

    function void note_copy(mcc_copy copy);
      mcc_tile entry;
      entry = tile_entry(copy.desc.tile);
      entry.copies.push_back(copy);
    endfunction

    function mcc_fetch request(int port, fetch_request_t fields, longint at_edge);
      mcc_fetch fetch;
      mcc_tile entry;
      int other;
      int matched;
      int requester;
      int requesters;
      bit leads;
      bit idle;

      fetch = new();
      fetch.id = next_id;
      next_id++;
      fetch.port = port;
      fetch.tile = fields.tile;
      fetch.beats = int'(fields.beats) + 1;
      fetch.tag = int'(fields.tag);
      fetch.request_edge = at_edge;
      fetch.first_beat_edge = -1;
      fetch.last_beat_edge = -1;
      fetch.slice = -1;

      if (fields.zero !== '0) begin
        fail($sformatf("port %0d: request %h drives its bits 63:45", port, fields));
      end
      if (tag_owner[fetch.tag] != null) begin
        fail($sformatf("port %0d: %s reuses the tag of outstanding %s",
                       port, fetch.describe(), tag_owner[fetch.tag].describe()));
      end
      tag_owner[fetch.tag] = fetch;

      // Some copy of the tile that no fetch has accounted for asks for exactly these beats
      entry = tile_entry(fields.tile);
      matched = -1;
      foreach (entry.copies[i]) begin
        if (matched < 0 && !entry.copies[i].assigned && entry.copies[i].beats == fetch.beats) begin
          matched = i;
        end
      end
      if (matched < 0) begin
        fail($sformatf("port %0d: %s matches the beat count of no requested copy", port, fetch.describe()));
      end else begin
        entry.copies[matched].assigned = 1;
      end

      // A tile asked for by one core only goes to that slice
      requesters = 0;
      requester = -1;
      for (int c = 0; c < CORES; c++) begin
        foreach (entry.copies[i]) begin
          if (entry.copies[i].core == c) begin
            requester = c;
            requesters++;
            break;
          end
        end
      end
      if (requesters == 1) begin
        fetch.slice = requester;
        if (in_flight[requester] != null) begin
          fail($sformatf("port %0d: %s for slice %0d while %s is in flight to it",
                         port, fetch.describe(), requester, in_flight[requester].describe()));
        end
        in_flight[requester] = fetch;
      end

      // Port with fewer beats outstanding, port 0 on a tie. A request held up at
      // either port can hide others queued behind it, so such windows are not judged.
      other = 1 - port;
      leads = at_edge - PORT_WINDOW > epoch_edge;
      idle = leads;
      for (longint s = at_edge - PORT_WINDOW; s < at_edge; s++) begin
        if (history[port][s % 64] < history[other][s % 64] + PORT_MARGIN) begin
          leads = 0;
        end
        if (history[port][s % 64] != 0 || history[other][s % 64] != 0) begin
          idle = 0;
        end
        if (stalled[port][s % 64] || stalled[other][s % 64]) begin
          leads = 0;
          idle = 0;
        end
      end
      if (leads) begin
        fail($sformatf("%s went to port %0d, which had %0d beats outstanding against %0d",
                       fetch.describe(), port, history[port][(at_edge - 1) % 64], history[other][(at_edge - 1) % 64]));
      end
      if (idle && port != 0) begin
        fail($sformatf("%s went to port 1 while both ports were idle", fetch.describe()));
      end

      outstanding_beats[port] += fetch.beats;
      entry.fetches.push_back(fetch);
      fetches.push_back(fetch);
      return fetch;
    endfunction

    function void beat(mcc_fetch fetch, longint at_edge);
      fetch.returned++;
      outstanding_beats[fetch.port]--;
      if (fetch.first_beat_edge < 0) begin
        fetch.first_beat_edge = at_edge;
      end
      if (fetch.returned == fetch.beats) begin
        fetch.last_beat_edge = at_edge;
        fetch.complete = 1;
        if (tag_owner[fetch.tag] == fetch) begin
          tag_owner[fetch.tag] = null;
        end
        if (fetch.slice >= 0 && in_flight[fetch.slice] == fetch) begin
          in_flight[fetch.slice] = null;
        end
      end
    endfunction

    function void end_edge(int port, longint at_edge, bit waiting);
      history[port][at_edge % 64] = outstanding_beats[port];
      stalled[port][at_edge % 64] = waiting;
    endfunction

    function int count(logic [34:0] tile);
      longint key;
      key = longint'(tile);
      if (!tiles.exists(key)) begin
        return 0;
      end
      return tiles[key].fetches.size();
    endfunction

    function mcc_fetch find(logic [34:0] tile, int index);
      longint key;
      key = longint'(tile);
      if (!tiles.exists(key) || tiles[key].fetches.size() <= index) begin
        return null;
      end
      return tiles[key].fetches[index];
    endfunction

    // Every copy was covered by a fetch of its tile with at least its beats
    function void check_epoch();
      mcc_tile entry;
      int widest;
      foreach (tiles[key]) begin
        entry = tiles[key];
        widest = 0;
        foreach (entry.fetches[i]) begin
          if (!entry.fetches[i].complete) begin
            fail($sformatf("%s never returned all its beats", entry.fetches[i].describe()));
          end
          if (entry.fetches[i].beats > widest) begin
            widest = entry.fetches[i].beats;
          end
        end
        foreach (entry.copies[i]) begin
          if (!entry.copies[i].checked && entry.copies[i].beats > widest) begin
            fail($sformatf("%s was never fetched with its %0d beats", entry.copies[i].describe(),
                           entry.copies[i].beats));
          end
          entry.copies[i].checked = 1;
        end
      end
    endfunction
  endclass

endpackage
