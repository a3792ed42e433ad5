`timescale 1ns/1ps

// Self-checking testbench of mcc_top
module mcc_tb;

  import mcc_ref_model::*;
  import mcc_tb_env::*;

  // Clocks and resets
  real clk_period_ns;
  real ref_period_ns;
  real ref_offset_ns;
  real ref_ratio;
  logic clk;
  logic ref_clk;
  bit ref_clk_running;
  logic rst_n;
  logic ref_rst_n;
  longint cycle;
  longint max_cycles;
  string test_name;

  // Core ports
  logic         core_req_valid   [CORES];
  logic         core_req_ready   [CORES];
  logic [95:0]  core_req_desc    [CORES];
  logic         core_fill_valid  [CORES];
  logic [255:0] core_fill_data   [CORES];
  logic [31:0]  core_fill_mask   [CORES];
  logic [13:0]  core_fill_row    [CORES];
  logic         core_fill_credit [CORES];
  logic         core_done_valid  [CORES];
  logic [1:0]   core_done_phase  [CORES];

  // L2 ports
  logic         l2_req_valid  [PORTS];
  logic         l2_req_ready  [PORTS];
  logic [63:0]  l2_req_data   [PORTS];
  logic         l2_ret_valid  [PORTS];
  logic [39:0]  l2_ret_hdr    [PORTS];
  logic [255:0] l2_ret_data   [PORTS];
  logic         l2_ret_credit [PORTS];

  // Pass-through and scan
  logic [287:0] pt_in;
  logic [287:0] pt_out;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

`define MCC_CORE_PORTS(c) \
    .core``c``_req_valid   (core_req_valid[c]), \
    .core``c``_req_ready   (core_req_ready[c]), \
    .core``c``_req_desc    (core_req_desc[c]), \
    .core``c``_fill_valid  (core_fill_valid[c]), \
    .core``c``_fill_data   (core_fill_data[c]), \
    .core``c``_fill_mask   (core_fill_mask[c]), \
    .core``c``_fill_row    (core_fill_row[c]), \
    .core``c``_fill_credit (core_fill_credit[c]), \
    .core``c``_done_valid  (core_done_valid[c]), \
    .core``c``_done_phase  (core_done_phase[c])

`define MCC_L2_PORTS(p) \
    .l2_``p``_req_valid  (l2_req_valid[p]), \
    .l2_``p``_req_ready  (l2_req_ready[p]), \
    .l2_``p``_req_data   (l2_req_data[p]), \
    .l2_``p``_ret_valid  (l2_ret_valid[p]), \
    .l2_``p``_ret_hdr    (l2_ret_hdr[p]), \
    .l2_``p``_ret_data   (l2_ret_data[p]), \
    .l2_``p``_ret_credit (l2_ret_credit[p])

  mcc_top dut (
    .clk       (clk),
    .ref_clk   (ref_clk),
    .rst_n     (rst_n),
    .ref_rst_n (ref_rst_n),
    `MCC_CORE_PORTS(0),
    `MCC_CORE_PORTS(1),
    `MCC_CORE_PORTS(2),
    `MCC_CORE_PORTS(3),
    `MCC_CORE_PORTS(4),
    `MCC_CORE_PORTS(5),
    `MCC_CORE_PORTS(6),
    `MCC_CORE_PORTS(7),
    `MCC_L2_PORTS(0),
    `MCC_L2_PORTS(1),
    .pt_in     (pt_in),
    .pt_out    (pt_out),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

`undef MCC_CORE_PORTS
`undef MCC_L2_PORTS

  // Agents
  for (genvar c = 0; c < CORES; c++) begin : g_core
    mcc_core_agent #(.CORE(c)) u_agent (
      .clk         (clk),
      .cycle       (cycle),
      .req_valid   (core_req_valid[c]),
      .req_ready   (core_req_ready[c]),
      .req_desc    (core_req_desc[c]),
      .fill_valid  (core_fill_valid[c]),
      .fill_data   (core_fill_data[c]),
      .fill_mask   (core_fill_mask[c]),
      .fill_row    (core_fill_row[c]),
      .fill_credit (core_fill_credit[c]),
      .done_valid  (core_done_valid[c]),
      .done_phase  (core_done_phase[c])
    );
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_l2
    mcc_l2_agent #(.PORT(p)) u_agent (
      .clk        (clk),
      .cycle      (cycle),
      .req_valid  (l2_req_valid[p]),
      .req_ready  (l2_req_ready[p]),
      .req_data   (l2_req_data[p]),
      .ret_valid  (l2_ret_valid[p]),
      .ret_hdr    (l2_ret_hdr[p]),
      .ret_data   (l2_ret_data[p]),
      .ret_credit (l2_ret_credit[p])
    );
  end

  // Clock generation
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ref_clk = 1'b0;
    #(ref_offset_ns);
    forever begin
      #(ref_period_ns / 2.0);
      if (ref_clk_running) begin
        ref_clk = ~ref_clk;
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Both resets are driven here and not from the test program: a nonblocking
  // assignment made by a resumed initial block reaches the design at the same
  // edge in the simulator that sign-off uses.
  bit ref_reset_request;

  always @(posedge clk) begin
    if (env != null) begin
      rst_n <= !(cycle + 1 >= env.reset_first && cycle + 1 <= env.reset_last);
      ref_rst_n <= !ref_reset_request;
    end
  end

  // Pass-through: pt_out is pt_in of two edges earlier, through every reset
  mcc_random pt_random;
  logic [287:0] pt_previous;
  logic [287:0] pt_before_previous;
  int pt_edges;

  always @(posedge clk) begin
    if (env != null) begin
      if (pt_random == null) begin
        pt_random = new(env.seed * 64 + 48);
      end
      if (pt_edges >= 2 && pt_out !== pt_before_previous) begin
        now_edge = cycle;
        fail($sformatf("pt_out %h, expected %h", pt_out, pt_before_previous));
      end
      pt_before_previous = pt_previous;
      pt_previous = pt_in;
      pt_edges++;
      pt_in <= {pt_random.next(), pt_random.wide()};
      scan_in <= 24'(pt_random.next());
    end
  end

  // The longest quiet spell of a passing test is the default gathering
  // timeout of 32 ref_clk periods, about 650 cycles.
  localparam longint STALL_LIMIT = 2500;

  // Reset flush, done deadlines and the watchdogs
  always @(negedge clk) begin
    if (env != null) begin
      now_edge = cycle - 1;
      if (cycle - 1 == env.reset_first + 3) begin
        env.flush(cycle - 1);
      end
      for (int c = 0; c < CORES; c++) begin
        env.cores[c].check_bounds(cycle - 1);
      end
      if (cycle > max_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, max_cycles));
        env.report_open();
        finish_run();
      end
      if (cycle - env.last_progress > STALL_LIMIT && !env.quiet()) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles with work outstanding", STALL_LIMIT));
        env.report_open();
        finish_run();
      end
    end
  end

  // Test support
  int unsigned seed;
  longint tile_counter;

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, the first at %s", error_count, first_error);
    end
    $finish;
  endfunction

  task automatic step(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [34:0] new_tile();
    tile_counter++;
    return {8'(env.random.next()), 27'(tile_counter << 6)};
  endfunction

  function automatic int rows_of(int bytes, int first_byte);
    return ((first_byte + bytes - 1) >> 5) + 1;
  endfunction

  function automatic descriptor_t make_desc(int core, logic [34:0] tile, int bytes, int first_byte, int phase,
                                            bit last, logic [7:0] partners);
    descriptor_t desc;
    desc.reserved = 20'(env.random.next());
    desc.partners = partners;
    desc.last = last;
    desc.phase = 2'(phase);
    desc.first_byte = 5'(first_byte);
    desc.row = env.next_row[core];
    desc.length = 11'(bytes - 1);
    desc.tile = tile;
    env.next_row[core] += 14'(rows_of(bytes, first_byte) + env.random.range(0, 2));
    return desc;
  endfunction

  function automatic void send(int core, descriptor_t desc, longint not_before = 0);
    descriptor_item_t item;
    item.desc = desc;
    item.not_before = not_before;
    env.to_send[core].push_back(item);
  endfunction

  // A copy presented so that it is accepted two cycles after a ref_clk edge
  task automatic aligned_send(int core, descriptor_t desc);
    @(posedge ref_clk);
    @(posedge clk);
    send(core, desc, cycle + 2);
    while (env.to_send[core].size() > 0 || env.presenting[core]) begin
      @(posedge clk);
    end
  endtask

  function automatic int random_bytes();
    case (env.random.range(0, 5))
      0: return env.random.range(1, 32);
      1: return env.random.range(33, 256);
      2: return 2048;
      3: return 32 * env.random.range(1, 64);
      default: return env.random.range(1, 2048);
    endcase
  endfunction

  task automatic wait_quiet(string label, int limit = 20000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 24) begin
      @(posedge clk);
      calm = env.quiet() ? calm + 1 : 0;
      if (cycle - start > limit) begin
        now_edge = cycle;
        fail($sformatf("%s: traffic not finished after %0d cycles", label, limit));
        env.report_open();
        finish_run();
      end
    end
    env.fetches.check_epoch();
  endtask

  task automatic wait_fetches(logic [34:0] tile, int count, string label, int limit = 5000);
    longint start;
    start = cycle;
    while (env.fetches.count(tile) < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        now_edge = cycle;
        fail($sformatf("%s: tile %h made %0d fetches in %0d cycles, expected %0d",
                       label, tile, env.fetches.count(tile), limit, count));
        env.report_open();
        finish_run();
      end
    end
  endtask

  function automatic void expect_fetches(logic [34:0] tile, int count, string label);
    if (env.fetches.count(tile) != count) begin
      fail($sformatf("%s: tile %h made %0d fetches, expected %0d", label, tile, env.fetches.count(tile), count));
    end
  endfunction

  function automatic void expect_beats(logic [34:0] tile, int beats, string label);
    mcc_fetch fetch;
    for (int i = 0; i < env.fetches.count(tile); i++) begin
      fetch = env.fetches.find(tile, i);
      if (fetch.beats != beats) begin
        fail($sformatf("%s: %s, expected %0d beats", label, fetch.describe(), beats));
      end
    end
  endfunction

  function automatic mcc_copy copy_of(logic [34:0] tile, int core, int index = 0);
    mcc_tile entry;
    int seen;
    seen = 0;
    if (!env.fetches.tiles.exists(longint'(tile))) begin
      return null;
    end
    entry = env.fetches.tiles[longint'(tile)];
    foreach (entry.copies[i]) begin
      if (entry.copies[i].core == core) begin
        if (seen == index) begin
          return entry.copies[i];
        end
        seen++;
      end
    end
    return null;
  endfunction

  // Cycles from a copy's acceptance to the request of a fetch of its tile
  function automatic longint issue_wait(logic [34:0] tile, int core, int fetch_index = 0);
    mcc_copy copy;
    mcc_fetch fetch;
    copy = copy_of(tile, core);
    fetch = env.fetches.find(tile, fetch_index);
    if (copy == null || fetch == null) begin
      fail($sformatf("no copy of core %0d or no fetch %0d for tile %h", core, fetch_index, tile));
      return -1;
    end
    return fetch.request_edge - copy.accept_edge;
  endfunction

  // A gathering entry expires between timeout - 1 and timeout ref_clk periods
  // after allocation. The lower bound leaves out the few cycles from acceptance
  // to allocation, and the upper one allows 0.8 of a period for them and for
  // the tick synchronizer and the issue pipeline, so that one tick too many or
  // too few is seen at most phases of ref_clk.
  function automatic void expect_timeout_wait(logic [34:0] tile, int core, int timeout, string label);
    longint waited;
    real low;
    real high;
    waited = issue_wait(tile, core);
    low = (timeout - 1) * ref_ratio;
    high = (timeout + 0.8) * ref_ratio;
    if (timeout == 0) begin
      low = 0.0;
    end
    $display("%s: lone copy issued %0d cycles after acceptance, timeout %0d", label, waited, timeout);
    if (real'(waited) < low || real'(waited) > high) begin
      fail($sformatf("%s: a lone copy issued %0d cycles after acceptance with timeout %0d (expected %0.0f to %0.0f)",
                     label, waited, timeout, low, high));
    end
  endfunction

  function automatic void expect_prompt(logic [34:0] tile, int core, int limit, string label, int fetch_index = 0);
    longint waited;
    waited = issue_wait(tile, core, fetch_index);
    if (waited > limit) begin
      fail($sformatf("%s: tile %h issued %0d cycles after the acceptance of core %0d, expected at most %0d",
                     label, tile, waited, core, limit));
    end
  endfunction

  function automatic void hold_tile(logic [34:0] tile);
    env.hold_until[longint'(tile)] = 64'h7FFF_FFFF_FFFF_FFFF;
  endfunction

  function automatic void release_tile(logic [34:0] tile);
    env.hold_until[longint'(tile)] = cycle;
  endfunction

  // Every descriptor queued for these cores is accepted, and `settle` cycles
  // more let its lookup reach a table that is not full
  task automatic wait_accepted(logic [7:0] cores, string label, int settle = 40, int limit = 2000);
    longint start;
    bit open;
    start = cycle;
    do begin
      @(posedge clk);
      open = 0;
      for (int c = 0; c < CORES; c++) begin
        if (cores[c] && (env.to_send[c].size() > 0 || env.presenting[c])) begin
          open = 1;
        end
      end
      if (open && cycle - start > limit) begin
        now_edge = cycle;
        fail($sformatf("%s: descriptors of cores %b not accepted after %0d cycles", label, cores, limit));
        env.report_open();
        finish_run();
      end
    end while (open);
    step(settle);
  endtask

  // The first fetch of a tile has returned all its beats
  task automatic wait_returned(logic [34:0] tile, string label, int limit = 5000);
    longint start;
    mcc_fetch fetch;
    start = cycle;
    wait_fetches(tile, 1, label, limit);
    fetch = env.fetches.find(tile, 0);
    while (!fetch.complete) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        now_edge = cycle;
        fail($sformatf("%s: %s not returned after %0d cycles", label, fetch.describe(), limit));
        env.report_open();
        finish_run();
      end
    end
  endtask

  function automatic void expect_tag(logic [34:0] tile, int tag, string label);
    mcc_fetch fetch;
    fetch = env.fetches.find(tile, 0);
    if (fetch == null) begin
      fail($sformatf("%s: tile %h has no fetch", label, tile));
    end else if (fetch.tag != tag) begin
      fail($sformatf("%s: %s, expected tag %0d", label, fetch.describe(), tag));
    end
  endfunction

  // Configuration packets, on one channel or on both at one edge
  task automatic configure(int port, int timeout, logic [7:0] merge_enable, output longint at_edge);
    injected_beat_t item;
    int seen;
    item.is_config = 1;
    item.timeout = 8'(timeout);
    item.merge_enable = merge_enable;
    item.tag = 4'(env.random.next());
    item.not_before = cycle + 1;
    seen = env.injected_edges[port].size();
    env.injected[port].push_back(item);
    while (env.injected_edges[port].size() == seen) begin
      @(posedge clk);
    end
    at_edge = env.injected_edges[port][$];
  endtask

  task automatic configure_both(int timeout0, logic [7:0] merge0, int timeout1, logic [7:0] merge1,
                                output longint at_edge);
    injected_beat_t item;
    int seen0;
    int seen1;
    item.is_config = 1;
    item.not_before = cycle + 4;
    seen0 = env.injected_edges[0].size();
    seen1 = env.injected_edges[1].size();
    item.timeout = 8'(timeout0);
    item.merge_enable = merge0;
    item.tag = 4'(env.random.next());
    env.injected[0].push_back(item);
    item.timeout = 8'(timeout1);
    item.merge_enable = merge1;
    item.tag = 4'(env.random.next());
    env.injected[1].push_back(item);
    while (env.injected_edges[0].size() == seen0 || env.injected_edges[1].size() == seen1) begin
      @(posedge clk);
    end
    at_edge = env.injected_edges[1][$];
    if (env.injected_edges[0][$] != at_edge) begin
      fail($sformatf("packets went out at edges %0d and %0d, not together", env.injected_edges[0][$], at_edge));
    end
  endtask

  task automatic stray_beat(int port, int tag);
    injected_beat_t item;
    item.is_config = 0;
    item.timeout = 0;
    item.merge_enable = 0;
    item.tag = 4'(tag);
    item.not_before = cycle + 1;
    env.injected[port].push_back(item);
  endtask

  // rst_n sampled low at exactly `length` edges; returns at the last of them
  task automatic reset_pulse(int length);
    env.reset_first = cycle + 2;
    env.reset_last = cycle + 1 + length;
    while (cycle < env.reset_last) begin
      @(posedge clk);
    end
  endtask

  // ref_rst_n sampled low at exactly `periods` ref_clk edges. It changes in
  // the clk cycle `offset` after a ref_clk edge, so that a sweep of the
  // offset asserts it in each cycle of the tick transfer.
  task automatic ref_reset_pulse(int periods, int offset);
    @(posedge ref_clk);
    repeat (offset) @(posedge clk);
    ref_reset_request = 1;
    @(posedge ref_clk);
    repeat (periods - 1) @(posedge ref_clk);
    repeat (offset) @(posedge clk);
    ref_reset_request = 0;
    step(2);
  endtask

  function automatic void set_l2(int latency_min, int latency_max, int ready_percent, bit shuffle, int gap_percent);
    for (int p = 0; p < PORTS; p++) begin
      env.latency_min[p] = latency_min;
      env.latency_max[p] = latency_max;
      env.ready_percent[p] = ready_percent;
      env.shuffle[p] = shuffle;
      env.gap_percent[p] = gap_percent;
    end
  endfunction

  function automatic void set_cores(int initial_credits, int delay_max, int stall_percent, int gap_percent);
    for (int c = 0; c < CORES; c++) begin
      env.credit_initial[c] = initial_credits;
      env.credit_delay_max[c] = delay_max;
      env.credit_stall_percent[c] = stall_percent;
      env.valid_gap_percent[c] = gap_percent;
    end
  endfunction

  function automatic void randomize_agents();
    for (int c = 0; c < CORES; c++) begin
      env.credit_initial[c] = env.random.range(1, FILL_CREDITS_MAX);
      env.credit_delay_max[c] = env.random.range(0, 24);
      env.credit_stall_percent[c] = env.random.range(0, 40);
      env.valid_gap_percent[c] = env.random.range(0, 50);
    end
    for (int p = 0; p < PORTS; p++) begin
      env.latency_min[p] = env.random.range(1, 40);
      env.latency_max[p] = env.latency_min[p] + env.random.range(0, 120);
      env.ready_percent[p] = env.random.range(30, 100);
      env.shuffle[p] = env.random.chance(60);
      env.gap_percent[p] = env.random.range(0, 30);
    end
    env.idle_junk = 1;
  endfunction

  // Random traffic
  logic [34:0] pool_tile[8];
  int pool_phase[8];
  bit open_phase[CORES][PHASES];

  task automatic refresh_pool();
    for (int i = 0; i < 8; i++) begin
      pool_tile[i] = new_tile();
      pool_phase[i] = env.random.range(0, PHASES - 1);
    end
  endtask

  function automatic void random_descriptor(int core, int pool_percent);
    logic [34:0] tile;
    int phase;
    int slot;
    logic [7:0] partners;
    bit last;
    if (env.random.chance(pool_percent)) begin
      slot = env.random.range(0, 7);
      tile = pool_tile[slot];
      phase = pool_phase[slot];
      partners = 8'(env.random.next());
    end else begin
      tile = new_tile();
      phase = env.random.range(0, PHASES - 1);
      partners = env.random.chance(70) ? 8'h00 : 8'(env.random.next());
    end
    last = env.random.chance(35);
    open_phase[core][phase] = !last;
    send(core, make_desc(core, tile, random_bytes(), env.random.range(0, 31), phase, last, partners));
  endfunction

  task automatic random_traffic(int duration, int pool_percent, int depth = 3);
    longint stop;
    stop = cycle + duration;
    refresh_pool();
    while (cycle < stop) begin
      for (int c = 0; c < CORES; c++) begin
        if (env.to_send[c].size() < depth) begin
          random_descriptor(c, pool_percent);
        end
      end
      if (cycle % 256 == 0) begin
        refresh_pool();
      end
      @(posedge clk);
    end
  endtask

  // Every open barrier gets a last copy, so that each phase completes
  task automatic close_barriers();
    for (int c = 0; c < CORES; c++) begin
      for (int p = 0; p < PHASES; p++) begin
        if (open_phase[c][p]) begin
          send(c, make_desc(c, new_tile(), env.random.range(1, 64), env.random.range(0, 31), p, 1, 8'h00));
          open_phase[c][p] = 0;
        end
      end
    end
  endtask

  task automatic forget_open_barriers();
    for (int c = 0; c < CORES; c++) begin
      for (int p = 0; p < PHASES; p++) begin
        open_phase[c][p] = 0;
      end
    end
  endtask

  // Workload: streaming pairs, a merge burst and one back-to-back tile
  task automatic test_workload();
    logic [34:0] tile;
    logic [34:0] burst[16];
    int first;
    int total;
    int low;
    int high;
    int accepts_before;
    int burst_accepts;
    real rate;
    mcc_fetch fetch;
    longint start;

    // Pairs of cores share 2 KB tiles, L2 latency 40, fill credits always free
    set_l2(40, 40, 100, 0, 0);
    set_cores(FILL_CREDITS_MAX, 0, 0, 0);
    first = env.beat_edges.size();
    for (int i = 0; i < 24; i++) begin
      for (int pair = 0; pair < 4; pair++) begin
        tile = new_tile();
        for (int side = 0; side < 2; side++) begin
          send(2 * pair + side, make_desc(2 * pair + side, tile, 2048, env.random.range(0, 31), (i / 8) % PHASES,
                                          (i % 8) == 7, 8'(1 << (2 * pair + 1 - side))));
        end
      end
    end
    wait_quiet("streaming pairs");
    total = env.beat_edges.size() - first;
    low = first + total / 8;
    high = first + (total * 7) / 8;
    rate = real'(high - low) * 1000.0 / real'(env.beat_edges[high] - env.beat_edges[low]);
    $display("streaming: %0d beats, steady window from edge %0d to %0d", total, env.beat_edges[low],
             env.beat_edges[high]);
    $display("FIGURE l2_beats_per_kcycle %0.1f", rate);

    // Eight cores ask for the same 16 tiles: 16 allocating and 112 merging lookups
    for (int i = 0; i < 16; i++) begin
      burst[i] = new_tile();
    end
    accepts_before = env.accept_edges.size();
    start = cycle + 4;
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 16; i++) begin
        send(c, make_desc(c, burst[i], 64, env.random.range(0, 31), 1, i == 15, 8'hFF), start);
      end
    end
    wait_quiet("merge burst");
    for (int i = 0; i < 16; i++) begin
      expect_fetches(burst[i], 1, "merge burst");
      expect_beats(burst[i], 2, "merge burst");
    end

    // Lookups are not visible at the ports. Every accepted descriptor makes
    // exactly one lookup and at most three per slice wait ahead of the table,
    // so while every core still presents, acceptances over all cores count
    // lookups. The window runs from the 32nd to the 96th acceptance, when no
    // core has yet sent all of its 16 descriptors.
    for (int c = 0; c < CORES; c++) begin
      burst_accepts = 0;
      for (int i = 0; i < 16; i++) begin
        if (copy_of(burst[i], c).accept_edge <= env.accept_edges[accepts_before + 95]) begin
          burst_accepts++;
        end
      end
      if (burst_accepts < 9 || burst_accepts > 15) begin
        fail($sformatf("merge burst: core %0d had %0d of the first 96 acceptances, not a round-robin share",
                       c, burst_accepts));
      end
    end
    rate = 64000.0 / real'(env.accept_edges[accepts_before + 95] - env.accept_edges[accepts_before + 31]);
    $display("merge burst: acceptances 32 to 96 at edges %0d and %0d", env.accept_edges[accepts_before + 31],
             env.accept_edges[accepts_before + 95]);
    $display("FIGURE lookups_per_kcycle %0.1f", rate);

    // One unicast 64-beat tile, sent one beat a cycle while the agent holds credits
    tile = new_tile();
    send(3, make_desc(3, tile, 2048, 0, 2, 1, 8'h00));
    wait_quiet("single tile");
    fetch = env.fetches.find(tile, 0);
    rate = 64000.0 / real'(fetch.last_beat_edge - fetch.first_beat_edge + 1);
    $display("single tile: beats from edge %0d to %0d", fetch.first_beat_edge, fetch.last_beat_edge);
    $display("FIGURE slice_beats_per_kcycle %0.1f", rate);
  endtask

  // Merge outcomes of the pending table, one row of the interface at a time
  task automatic test_merge();
    logic [34:0] tile;
    logic [34:0] second;
    longint at_edge;
    longint start;
    longint expiry;
    int pair;
    int timeout;
    int merged;
    int separate;
    mcc_copy copy;
    mcc_fetch fetch;

    set_l2(20, 20, 100, 0, 0);
    timeout = 4;
    configure(0, timeout, 8'hFF, at_edge);
    step(8);

    // Two cores in one cycle
    tile = new_tile();
    start = cycle + 3;
    send(0, make_desc(0, tile, 512, 3, 0, 1, 8'h02), start);
    send(1, make_desc(1, tile, 512, 17, 0, 1, 8'h01), start);
    wait_quiet("same cycle");
    expect_fetches(tile, 1, "same cycle");
    expect_prompt(tile, 0, 40, "same cycle");

    // A partner one cycle later
    tile = new_tile();
    start = cycle + 3;
    send(2, make_desc(2, tile, 96, 0, 1, 1, 8'h08), start);
    send(3, make_desc(3, tile, 96, 31, 1, 1, 8'h04), start + 1);
    wait_quiet("next cycle");
    expect_fetches(tile, 1, "next cycle");
    expect_prompt(tile, 2, 40, "next cycle");
    if (copy_of(tile, 3).accept_edge - copy_of(tile, 2).accept_edge != 1) begin
      $display("note: next-cycle partner accepted %0d cycles after the first",
               copy_of(tile, 3).accept_edge - copy_of(tile, 2).accept_edge);
    end

    // Two cores in one cycle, naming no partners
    for (int trial = 0; trial < CORES; trial++) begin
      tile = new_tile();
      start = cycle + 3;
      send(trial, make_desc(trial, tile, 300, 0, 3, 1, 8'h00), start);
      send((trial + 3) % CORES, make_desc((trial + 3) % CORES, tile, 300, 7, 3, 1, 8'h00), start);
      wait_quiet("same cycle, no partners");
      expect_fetches(tile, 1, "same cycle, no partners");
    end

    // A partner completes the expected set, and a third core asks with it
    for (int trial = 0; trial < CORES; trial++) begin
      tile = new_tile();
      send(trial, make_desc(trial, tile, 256, 0, 3, 1, 8'(1 << ((trial + 1) % CORES))));
      step(12);
      start = cycle + 3;
      send((trial + 1) % CORES, make_desc((trial + 1) % CORES, tile, 256, 5, 3, 1, 8'h00), start);
      send((trial + 2) % CORES, make_desc((trial + 2) % CORES, tile, 256, 9, 3, 1, 8'h00), start);
      wait_quiet("completing partner and a third core");
      expect_fetches(tile, 1, "completing partner and a third core");
    end

    // All eight cores in one cycle, lengths differing
    tile = new_tile();
    start = cycle + 3;
    for (int c = 0; c < CORES; c++) begin
      send(c, make_desc(c, tile, 256 * (c + 1), 4 * c, 2, 1, 8'hFF), start);
    end
    wait_quiet("eight cores");
    expect_fetches(tile, 1, "eight cores");
    expect_beats(tile, 64, "eight cores");

    // The same core twice takes two entries
    tile = new_tile();
    send(4, make_desc(4, tile, 200, 5, 1, 0, 8'h20));
    send(4, make_desc(4, tile, 200, 9, 1, 1, 8'h20));
    wait_quiet("same core twice");
    expect_fetches(tile, 2, "same core twice");

    // One tile in two phases is two keys, and two fetches
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      tile = new_tile();
      start = cycle + 3;
      send(2 * bit_index, make_desc(2 * bit_index, tile, 256, 0, 1 << bit_index, 1, 8'(1 << (2 * bit_index + 1))),
           start);
      send(2 * bit_index + 1, make_desc(2 * bit_index + 1, tile, 256, 6, 0, 1, 8'(1 << (2 * bit_index))), start);
      wait_quiet("one tile in two phases");
      expect_fetches(tile, 2, "one tile in two phases");
    end

    // The same core twice, then one partner, which merges into one entry only
    tile = new_tile();
    send(6, make_desc(6, tile, 1024, 0, 2, 0, 8'h80));
    send(6, make_desc(6, tile, 1024, 1, 2, 1, 8'h80));
    step(12);
    send(7, make_desc(7, tile, 1024, 2, 2, 1, 8'h40));
    wait_quiet("same core twice and a partner");
    expect_fetches(tile, 2, "same core twice and a partner");
    copy = copy_of(tile, 7);
    fetch = env.fetches.find(tile, 0);
    if (fetch != null && copy != null && fetch.request_edge - copy.accept_edge > 40) begin
      fail($sformatf("same core twice and a partner: first fetch %0d cycles after the partner",
                     fetch.request_edge - copy.accept_edge));
    end

    // A late partner after the entry issued makes its own fetch
    tile = new_tile();
    send(0, make_desc(0, tile, 700, 6, 3, 1, 8'h02));
    wait_fetches(tile, 1, "late partner");
    send(1, make_desc(1, tile, 700, 12, 3, 1, 8'h01));
    wait_quiet("late partner");
    expect_fetches(tile, 2, "late partner");
    expect_timeout_wait(tile, 0, timeout, "late partner");

    // A partner in each cycle around the one in which the entry expires and
    // issues. Each first copy is accepted at the same phase of ref_clk, so the
    // entry issues at the same distance from it in every trial.
    timeout = 2;
    configure(1, timeout, 8'hFF, at_edge);
    step(8);
    tile = new_tile();
    aligned_send(0, make_desc(0, tile, 64, 0, 0, 1, 8'h02));
    wait_quiet("expiry calibration");
    expiry = issue_wait(tile, 0);
    merged = 0;
    separate = 0;
    for (int offset = int'(expiry) - 14; offset <= int'(expiry) + 1; offset++) begin
      pair = (offset & 3) * 2;
      tile = new_tile();
      aligned_send(pair, make_desc(pair, tile, 64, 0, 0, 1, 8'(1 << (pair + 1))));
      send(pair + 1, make_desc(pair + 1, tile, 64, 8, 0, 1, 8'(1 << pair)), copy_of(tile, pair).accept_edge + offset);
      wait_quiet("partner at expiry");
      case (env.fetches.count(tile))
        1: merged++;
        2: begin
          separate++;
          if (issue_wait(tile, pair) != expiry) begin
            $display("note: partner at expiry: entry issued after %0d cycles, calibrated %0d", issue_wait(tile, pair),
                     expiry);
          end
        end
        default: fail($sformatf("partner at expiry: tile %h made %0d fetches", tile, env.fetches.count(tile)));
      endcase
    end
    $display("partner at expiry: issue %0d cycles after acceptance, %0d merged, %0d separate", expiry, merged,
             separate);

    // A merge widens the expected set by the partners of the merging copy
    timeout = 4;
    configure(0, timeout, 8'hFF, at_edge);
    step(8);
    tile = new_tile();
    start = cycle + 3;
    send(4, make_desc(4, tile, 128, 0, 1, 1, 8'h20), start);
    send(5, make_desc(5, tile, 128, 1, 1, 1, 8'h50), start + 1);
    send(6, make_desc(6, tile, 128, 2, 1, 1, 8'h30), start + 30);
    wait_quiet("expected set widened");
    expect_fetches(tile, 1, "expected set widened");

    // An expired entry that cannot issue still takes its partner
    tile = new_tile();
    second = new_tile();
    env.hold_until[longint'(tile)] = cycle + 400;
    send(0, make_desc(0, tile, 2048, 0, 1, 1, 8'h00));
    wait_fetches(tile, 1, "expired and blocked");
    send(0, make_desc(0, second, 300, 3, 2, 1, 8'h02));
    step(int'(ref_ratio * (timeout + 2)) + 20);
    send(1, make_desc(1, second, 300, 30, 2, 1, 8'h01));
    wait_quiet("expired and blocked");
    expect_fetches(second, 1, "expired and blocked");

    // Merged copies of unequal length, in both orders
    for (int order = 0; order < 2; order++) begin
      tile = new_tile();
      start = cycle + 3;
      send(2, make_desc(2, tile, order == 0 ? 256 : 2048, 7, 3, 1, 8'h08), start);
      send(3, make_desc(3, tile, order == 0 ? 2048 : 256, 19, 3, 1, 8'h04), start + 2);
      wait_quiet("unequal lengths");
      expect_fetches(tile, 1, "unequal lengths");
      expect_beats(tile, 64, "unequal lengths");
    end

    // A phase reused before its done waits in the slice
    tile = new_tile();
    env.hold_until[longint'(tile)] = cycle + 200;
    send(5, make_desc(5, tile, 2048, 0, 3, 1, 8'h00));
    send(5, make_desc(5, new_tile(), 100, 1, 3, 1, 8'h00));
    send(5, make_desc(5, new_tile(), 100, 2, 0, 1, 8'h00));
    wait_quiet("phase reuse");

    // Two fetches for one slice are never in flight together
    tile = new_tile();
    second = new_tile();
    send(6, make_desc(6, tile, 2048, 0, 0, 0, 8'h00));
    send(6, make_desc(6, second, 2048, 0, 0, 1, 8'h00));
    wait_quiet("one slice");
    if (env.fetches.find(second, 0).request_edge <= env.fetches.find(tile, 0).last_beat_edge) begin
      fail("one slice: the second fetch was requested before the first returned");
    end

    // The requester's own bit in partners is ignored
    tile = new_tile();
    send(3, make_desc(3, tile, 64, 0, 2, 1, 8'h08));
    wait_quiet("own partner bit");
    expect_prompt(tile, 3, 40, "own partner bit");

    // Beats with no outstanding fetch are dropped and their credits returned
    for (int i = 0; i < 6; i++) begin
      stray_beat(i % 2, env.random.range(0, TAGS - 1));
    end
    wait_quiet("stray beats");

    // A beat whose tag is outstanding only on the other channel is dropped too
    tile = new_tile();
    env.hold_until[longint'(tile)] = cycle + 200;
    send(2, make_desc(2, tile, 2048, 4, 1, 1, 8'h00));
    wait_fetches(tile, 1, "stray on the other channel");
    fetch = env.fetches.find(tile, 0);
    for (int i = 0; i < 3; i++) begin
      stray_beat(1 - fetch.port, fetch.tag);
    end
    wait_quiet("stray on the other channel");
  endtask

  // Fixed latencies seen at the ports
  task automatic test_timing();
    logic [34:0] tile;
    longint latency[CORES][3];
    longint column0;
    longint others;
    int accepted;
    mcc_copy copy;
    mcc_fetch fetch;
    string line;

    set_l2(10, 10, 100, 0, 0);

    // An idle block sends its first fetch to port 0, a second to port 1
    tile = new_tile();
    send(0, make_desc(0, tile, 2048, 0, 0, 1, 8'h00));
    send(1, make_desc(1, new_tile(), 2048, 0, 0, 1, 8'h00), cycle + 34);
    wait_quiet("port choice");
    if (env.fetches.find(tile, 0).port != 0) begin
      fail("port choice: the first fetch of an idle block went to port 1");
    end

    // One-beat unicast copies, one at a time: from the beat at the port to the first fill write
    for (int trial = 0; trial < 3; trial++) begin
      for (int c = 0; c < CORES; c++) begin
        tile = new_tile();
        send(c, make_desc(c, tile, 32, 0, trial, 1, 8'h00));
        wait_quiet("return latency");
        copy = copy_of(tile, c);
        fetch = env.fetches.find(tile, 0);
        latency[c][trial] = copy.first_write_edge - fetch.last_beat_edge;
      end
    end
    line = "return latency from the L2 beat to the first fill write:";
    for (int c = 0; c < CORES; c++) begin
      line = {line, $sformatf(" %0d", latency[c][0])};
      for (int trial = 1; trial < 3; trial++) begin
        if (latency[c][trial] != latency[c][0]) begin
          fail($sformatf("core %0d: return latency %0d, then %0d", c, latency[c][0], latency[c][trial]));
        end
      end
    end
    $display("%s", line);

    // Column 0 (slices 0 and 4) skips the spine register
    column0 = latency[0][0];
    others = latency[1][0];
    for (int c = 0; c < CORES; c++) begin
      if ((c % 4 == 0) && latency[c][0] != column0) begin
        fail($sformatf("core %0d: return latency %0d differs from core 0's %0d", c, latency[c][0], column0));
      end
      if ((c % 4 != 0) && latency[c][0] != others) begin
        fail($sformatf("core %0d: return latency %0d differs from core 1's %0d", c, latency[c][0], others));
      end
    end
    if (others != column0 + 1) begin
      fail($sformatf("return latency of columns 1 to 3 is %0d, of column 0 %0d: expected one cycle more", others,
                     column0));
    end

    // Rows wrap modulo 2^14
    env.next_row[6] = 14'h3FF0;
    send(6, make_desc(6, new_tile(), 2048, 21, 2, 1, 8'h00));
    wait_quiet("row wrap");

    // While its first fetch is held back, one core fills every table entry and
    // then the three registers ahead of the table, unless its queue is full
    // first. QUEUE_DEPTH + 1 is then out of reach when it exceeds 19.
    set_l2(4, 4, 100, 0, 0);
    for (int c = 0; c < CORES; c++) begin
      accepted = env.cores[c].accepted;
      for (int i = 0; i < QUEUE_DEPTH + 2; i++) begin
        tile = new_tile();
        if (i == 0) begin
          env.hold_until[longint'(tile)] = cycle + 150;
        end
        send(c, make_desc(c, tile, env.random.range(1, 1024), env.random.range(0, 31), i % PHASES,
                          i >= QUEUE_DEPTH + 2 - PHASES, 8'h00));
      end
      step(120);
      accepted = env.cores[c].accepted - accepted;
      if (accepted < ENTRIES || accepted > ENTRIES + AHEAD_OF_TABLE || accepted > QUEUE_DEPTH + 1) begin
        fail($sformatf("queue depth: core %0d accepted %0d copies while none could complete, expected %0d to %0d",
                       c, accepted, ENTRIES,
                       QUEUE_DEPTH + 1 < ENTRIES + AHEAD_OF_TABLE ? QUEUE_DEPTH + 1 : ENTRIES + AHEAD_OF_TABLE));
      end
      wait_quiet("queue depth");
    end
    $display("queue depth: %0d copies accepted while none could complete", accepted);
    set_l2(10, 10, 100, 0, 0);

    // Every slot in use: two landed tiles that the rotator cannot drain for
    // want of credits, sixteen copies in the table, one in each lookup
    // register, and one more descriptor in the input register. The second
    // round must find again every slot that the first one freed.
    for (int round = 0; round < 2; round++) begin
      env.credit_stall_percent[5] = 100;
      accepted = env.cores[5].accepted;
      for (int i = 0; i < 2; i++) begin
        tile = new_tile();
        send(5, make_desc(5, tile, 2048, 0, 3, 0, 8'h00));
        wait_returned(tile, "every slot");
      end
      for (int i = 0; i < QUEUE_DEPTH + 4; i++) begin
        send(5, make_desc(5, new_tile(), 32, env.random.range(0, 31), 3, 0, 8'h00));
      end
      open_phase[5][3] = 1;
      step(200);
      accepted = env.cores[5].accepted - accepted;
      $display("every slot: core 5 accepted %0d copies in round %0d", accepted, round);
      if (accepted != QUEUE_DEPTH + 1) begin
        fail($sformatf("every slot: core 5 accepted %0d copies with every slot in use, expected %0d", accepted,
                       QUEUE_DEPTH + 1));
      end
      env.credit_stall_percent[5] = 0;
      close_barriers();
      wait_quiet("every slot");
    end

    // Fill credit starvation: one credit for a long copy
    env.credit_initial[2] = 1;
    env.credit_delay_max[2] = 3;
    reset_pulse(4);
    forget_open_barriers();
    send(2, make_desc(2, new_tile(), 2048, 13, 0, 1, 8'h00), env.window_end() + 1);
    wait_quiet("one fill credit");
    env.credit_initial[2] = FILL_CREDITS_MAX;
    env.credit_delay_max[2] = 0;
  endtask

  // Configuration packets
  task automatic test_config();
    logic [34:0] lone;
    logic [34:0] pair;
    logic [34:0] tile;
    longint at_edge;
    int merged;

    set_l2(10, 10, 100, 0, 0);

    // Defaults after reset: timeout 32, every core merges
    lone = new_tile();
    pair = new_tile();
    send(0, make_desc(0, lone, 64, 0, 0, 1, 8'h02));
    send(2, make_desc(2, pair, 64, 0, 0, 1, 8'h08));
    send(3, make_desc(3, pair, 64, 0, 0, 1, 8'h04));
    wait_quiet("defaults");
    expect_timeout_wait(lone, 0, 32, "defaults");
    expect_fetches(pair, 1, "defaults");

    // Both channels at one edge: channel 1 wins
    configure_both(60, 8'h00, 2, 8'hFF, at_edge);
    lone = new_tile();
    pair = new_tile();
    send(0, make_desc(0, lone, 64, 0, 0, 1, 8'h02), at_edge + 4);
    send(2, make_desc(2, pair, 64, 0, 0, 1, 8'h08), at_edge + 4);
    send(3, make_desc(3, pair, 64, 0, 0, 1, 8'h04), at_edge + 6);
    wait_quiet("both channels");
    expect_timeout_wait(lone, 0, 2, "both channels");
    expect_fetches(pair, 1, "both channels");

    configure_both(2, 8'hFF, 30, 8'h7F, at_edge);
    lone = new_tile();
    pair = new_tile();
    send(0, make_desc(0, lone, 64, 0, 0, 1, 8'h02), at_edge + 4);
    send(6, make_desc(6, pair, 64, 0, 0, 1, 8'h80), at_edge + 4);
    send(7, make_desc(7, pair, 64, 0, 0, 1, 8'h40), at_edge + 5);
    wait_quiet("both channels, reversed");
    expect_timeout_wait(lone, 0, 30, "both channels, reversed");
    expect_fetches(pair, 2, "both channels, reversed");
    expect_prompt(pair, 6, 40, "both channels, reversed", 0);
    expect_prompt(pair, 7, 40, "both channels, reversed", 1);

    // A core with merging disabled, before and after an enabled partner
    configure(0, 100, 8'hEF, at_edge);
    for (int order = 0; order < 2; order++) begin
      tile = new_tile();
      send(order == 0 ? 4 : 5, make_desc(order == 0 ? 4 : 5, tile, 512, 0, 1, 1, order == 0 ? 8'h20 : 8'h10),
           at_edge + 4);
      send(order == 0 ? 5 : 4, make_desc(order == 0 ? 5 : 4, tile, 512, 3, 1, 1, order == 0 ? 8'h10 : 8'h20),
           at_edge + 5);
      wait_quiet("merging disabled");
      expect_fetches(tile, 2, "merging disabled");
      expect_prompt(tile, 4, 40, "merging disabled", order);
      expect_prompt(tile, 5, 40, "merging disabled", 1 - order);
      at_edge = cycle;
    end

    // Timeout 0 expires at allocation
    configure(1, 0, 8'hFF, at_edge);
    lone = new_tile();
    send(1, make_desc(1, lone, 64, 0, 0, 1, 8'h01), at_edge + 4);
    wait_quiet("timeout 0");
    expect_prompt(lone, 1, 40, "timeout 0");

    // A packet that arrives with lookups may meet them with either value
    configure(0, 8, 8'hFF, at_edge);
    merged = 0;
    for (int offset = -6; offset <= 6; offset++) begin
      tile = new_tile();
      send(2, make_desc(2, tile, 128, 0, 2, 1, 8'h08), cycle + 12 + offset);
      send(3, make_desc(3, tile, 128, 5, 2, 1, 8'h04), cycle + 12 + offset);
      configure(offset & 1, 8, (offset & 2) != 0 ? 8'hFB : 8'hFF, at_edge);
      wait_quiet("packet with a lookup");
      if (env.fetches.count(tile) == 1) begin
        merged++;
      end else if (env.fetches.count(tile) != 2) begin
        fail($sformatf("packet with a lookup: %0d fetches", env.fetches.count(tile)));
      end
    end
    $display("packet with a lookup: %0d of 13 merged", merged);

    // Default values again after rst_n, which ends at several phases of
    // ref_clk and with its toggle at either value
    for (int trial = 0; trial < 4; trial++) begin
      configure(trial % 2, 40 + trial, 8'h00, at_edge);
      repeat (1 + trial % 2) @(posedge ref_clk);
      step(7 * trial);
      reset_pulse(4);
      lone = new_tile();
      pair = new_tile();
      send(0, make_desc(0, lone, 64, 0, 0, 1, 8'h02), env.window_end() + 1);
      send(2, make_desc(2, pair, 64, 0, 0, 1, 8'h08), env.window_end() + 1);
      send(3, make_desc(3, pair, 64, 9, 0, 1, 8'h04), env.window_end() + 3);
      wait_quiet("defaults after reset");
      expect_timeout_wait(lone, 0, 32, "defaults after reset");
      expect_fetches(pair, 1, "defaults after reset");
    end
  endtask

  // Full table with and without a time base
  task automatic test_table_full();
    logic [34:0] tile[CORES][6];
    longint at_edge;
    longint start;
    int early;

    set_l2(120, 120, 100, 0, 0);

    // ref_rst_n held: every timer counts as expired, so nothing waits for partners
    ref_reset_request = 1;
    repeat (3) @(posedge ref_clk);
    @(posedge clk);
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 6; i++) begin
        tile[c][i] = new_tile();
        send(c, make_desc(c, tile[c][i], 256, i, i % PHASES, 1, 8'(1 << ((c + 1) % CORES))));
      end
    end
    wait_quiet("full table under ref_rst_n");
    for (int c = 0; c < CORES; c++) begin
      expect_prompt(tile[c][0], c, 40, "full table under ref_rst_n");
    end
    ref_reset_request = 0;
    repeat (3) @(posedge ref_clk);

    // ref_clk stopped: no tick for 64 cycles also expires every timer
    @(negedge ref_clk);
    ref_clk_running = 0;
    step(100);
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 6; i++) begin
        tile[c][i] = new_tile();
        send(c, make_desc(c, tile[c][i], 256, i, i % PHASES, 1, 8'(1 << ((c + 3) % CORES))));
      end
    end
    wait_quiet("full table with ref_clk stopped");
    for (int c = 0; c < CORES; c++) begin
      expect_prompt(tile[c][0], c, 40, "full table with ref_clk stopped");
    end
    ref_clk_running = 1;
    step(100);

    // Time base running and a long timeout: the full table forces the oldest entry out
    set_l2(10, 10, 100, 0, 0);
    configure(0, 200, 8'hFF, at_edge);
    start = at_edge + 4;
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 4; i++) begin
        tile[c][i] = new_tile();
        send(c, make_desc(c, tile[c][i], 32, i, i, 1, 8'(1 << ((c + 5) % CORES))), start);
      end
    end
    step(600);
    early = 0;
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 4; i++) begin
        early += env.fetches.count(tile[c][i]);
      end
    end
    if (early < 16) begin
      fail($sformatf("full table: only %0d of 32 lone copies issued before their timeout", early));
    end
    configure(1, 1, 8'hFF, at_edge);
    wait_quiet("full table with a long timeout");

    waiting_lookup(0, 1500);
    waiting_lookup(5, 1500);
    full_with_ready_oldest();
  endtask

  // A lookup that finds the table full keeps the table's lookup slot until it
  // is placed, so other cores cannot overtake it however long they press. The
  // table is filled with entries that wait for the waiter, which then asks
  // for a tile of its own. Once its lookup waits at the table the other cores
  // press with unicast copies. The waiting lookup forces the oldest entry out,
  // whose slice is idle, and takes that entry when the fetch has returned, so
  // none of the later copies may be requested before it.
  task automatic waiting_lookup(int waiter, int duration);
    logic [34:0] tile;
    logic [34:0] pressed[$];
    logic [7:0] others;
    longint at_edge;
    longint start;
    longint accepted;
    longint waited;
    longint bound;
    int core;
    mcc_copy copy;
    mcc_fetch fetch;
    mcc_fetch other;

    set_l2(20, 20, 100, 0, 0);
    configure(0, 255, 8'hFF, at_edge);
    step(8);
    others = ~8'(1 << waiter);

    core = waiter;
    for (int i = 0; i < ENTRIES; i++) begin
      core = (core + 1) % CORES;
      if (core == waiter) begin
        core = (core + 1) % CORES;
      end
      send(core, make_desc(core, new_tile(), 32, 0, 1, 0, 8'(1 << waiter)));
      open_phase[core][1] = 1;
    end
    wait_accepted(others, "waiting lookup");

    tile = new_tile();
    send(waiter, make_desc(waiter, tile, 32, 0, 1, 0, 8'h00));
    open_phase[waiter][1] = 1;
    wait_accepted(8'(1 << waiter), "waiting lookup", 8);
    accepted = copy_of(tile, waiter).accept_edge;
    start = cycle;
    while (cycle < start + duration) begin
      for (int c = 0; c < CORES; c++) begin
        if (others[c] && env.to_send[c].size() == 0) begin
          pressed.push_back(new_tile());
          send(c, make_desc(c, pressed[$], 32, 0, 1, 0, 8'h00));
        end
      end
      @(posedge clk);
    end

    bound = 2 * (env.latency_max[0] + 16);
    wait_fetches(tile, 1, "waiting lookup", 1);
    fetch = env.fetches.find(tile, 0);
    waited = fetch.request_edge - accepted;
    $display("waiting lookup: core %0d requested %0d cycles after acceptance, bound %0d", waiter, waited, bound);
    if (waited > bound) begin
      fail($sformatf("waiting lookup: core %0d waited %0d cycles on a full table, bound %0d", waiter, waited, bound));
    end
    foreach (pressed[i]) begin
      other = env.fetches.find(pressed[i], 0);
      for (int c = 0; c < CORES; c++) begin
        copy = copy_of(pressed[i], c);
        if (copy != null && other != null && other.request_edge < fetch.request_edge) begin
          fail($sformatf("waiting lookup: %s of core %0d, accepted %0d cycles after the waiting copy, was requested before it",
                         other.describe(), c, copy.accept_edge - accepted));
        end
      end
    end

    configure(1, 1, 8'hFF, at_edge);
    close_barriers();
    wait_quiet("waiting lookup");
  endtask

  // When the table fills, its oldest gathering entry is a no-merge copy that
  // is ready already and blocked on its busy slice. The full table forces
  // nothing more, and the waiting lookup takes the first entry that frees.
  task automatic full_with_ready_oldest();
    logic [34:0] held;
    logic [34:0] lone;
    logic [34:0] tile;
    logic [34:0] filler[ENTRIES - 2];
    longint at_edge;
    longint freed;
    int core;

    set_l2(20, 20, 100, 0, 0);
    configure(0, 255, 8'hDF, at_edge);
    step(8);

    // Entry 0 keeps slice 5 busy, entry 1 is core 5's no-merge copy behind it
    held = new_tile();
    hold_tile(held);
    send(5, make_desc(5, held, 2048, 0, 2, 0, 8'h00));
    wait_fetches(held, 1, "ready oldest");
    lone = new_tile();
    send(5, make_desc(5, lone, 32, 0, 2, 0, 8'h40));
    open_phase[5][2] = 1;
    wait_accepted(8'h20, "ready oldest");
    expect_tag(held, 0, "ready oldest");

    // Entries 2 to 15 wait for core 7, which never asks for their tiles
    core = 0;
    for (int i = 0; i < ENTRIES - 2; i++) begin
      filler[i] = new_tile();
      send(core, make_desc(core, filler[i], 32, 0, 2, 0, 8'h80));
      open_phase[core][2] = 1;
      core = core == 4 ? 6 : core == 6 ? 0 : core + 1;
    end
    wait_accepted(8'h5F, "ready oldest");

    tile = new_tile();
    send(7, make_desc(7, tile, 32, 0, 2, 0, 8'h00));
    open_phase[7][2] = 1;
    wait_accepted(8'h80, "ready oldest", 200);
    for (int i = 0; i < ENTRIES - 2; i++) begin
      expect_fetches(filler[i], 0, "ready oldest, a gathering entry forced");
    end
    expect_fetches(lone, 0, "ready oldest, issue to a busy slice");
    expect_fetches(tile, 0, "ready oldest, lookup placed in a full table");

    release_tile(held);
    wait_returned(held, "ready oldest");
    freed = env.fetches.find(held, 0).last_beat_edge;
    wait_fetches(tile, 1, "ready oldest", 60);
    $display("ready oldest: waiting copy requested %0d cycles after the last beat that freed an entry",
             env.fetches.find(tile, 0).request_edge - freed);
    if (env.fetches.find(tile, 0).request_edge - freed > 40) begin
      fail($sformatf("ready oldest: waiting copy requested %0d cycles after an entry freed",
                     env.fetches.find(tile, 0).request_edge - freed));
    end
    expect_tag(tile, 0, "ready oldest");
    for (int i = 0; i < ENTRIES - 2; i++) begin
      expect_fetches(filler[i], 0, "ready oldest, a gathering entry forced");
    end

    configure(1, 1, 8'hFF, at_edge);
    close_barriers();
    wait_quiet("ready oldest");
  endtask

  // L2 holds the request register of port 0. The request stays unchanged
  // until it is taken, and the table goes on issuing to port 1, which has
  // fewer beats outstanding. Then both ports hold their requests.
  task automatic request_held();
    logic [34:0] first;
    logic [34:0] second;
    logic [34:0] tile;
    longint held_from;
    mcc_fetch fetch;

    set_l2(10, 10, 100, 0, 0);
    set_cores(FILL_CREDITS_MAX, 0, 0, 0);
    env.ready_percent[0] = 0;
    first = new_tile();
    send(0, make_desc(0, first, 2048, 0, 0, 0, 8'h00));
    open_phase[0][0] = 1;
    wait_fetches(first, 1, "request held");
    held_from = env.fetches.find(first, 0).request_edge;
    if (env.fetches.find(first, 0).port != 0) begin
      fail("request held: the first fetch of an idle block went to port 1");
    end

    second = new_tile();
    send(1, make_desc(1, second, 32, 0, 0, 0, 8'h00));
    open_phase[1][0] = 1;
    wait_returned(second, "request held, fetch on the other port", 200);
    expect_prompt(second, 1, 40, "request held, fetch on the other port");
    if (env.fetches.find(second, 0).port != 1) begin
      fail("request held: a fetch went to the held port with more beats outstanding");
    end

    // Ready entries for every other slice pile up behind the held request
    for (int c = 2; c < CORES; c++) begin
      tile = new_tile();
      send(c, make_desc(c, tile, 32 * env.random.range(1, 64), env.random.range(0, 31), 0, 0, 8'h00));
      open_phase[c][0] = 1;
    end
    step(300);
    foreach (env.fetches.fetches[i]) begin
      fetch = env.fetches.fetches[i];
      if (fetch.port == 0 && fetch.request_edge > held_from) begin
        fail($sformatf("request held: %s appeared while port 0 held %s", fetch.describe(),
                       env.fetches.find(first, 0).describe()));
      end
    end
    if (!env.request_waiting[0]) begin
      fail("request held: port 0 dropped its request");
    end

    // Both ports held
    env.ready_percent[0] = 100;
    step(40);
    env.ready_percent[0] = 0;
    env.ready_percent[1] = 0;
    for (int c = 0; c < CORES; c++) begin
      send(c, make_desc(c, new_tile(), 32 * env.random.range(1, 64), env.random.range(0, 31), 0, 0, 8'h00));
    end
    step(300);
    set_l2(10, 10, 100, 0, 0);
    close_barriers();
    wait_quiet("request held");
  endtask

  // Fill and L2 back pressure with random traffic
  task automatic test_backpressure();
    logic [34:0] tile;
    longint at_edge;

    request_held();

    randomize_agents();
    configure(0, env.random.range(1, 6), 8'hFF, at_edge);
    random_traffic(5000, 40);
    close_barriers();
    wait_quiet("back pressure");

    // One slow core keeps its old buffer while tags come round again
    set_l2(5, 30, 80, 1, 10);
    env.credit_initial[0] = 2;
    env.credit_delay_max[0] = 4;
    reset_pulse(4);
    forget_open_barriers();
    for (int i = 0; i < 4; i++) begin
      send(0, make_desc(0, new_tile(), 2048, i, i, 1, 8'h00), env.window_end() + 1);
    end
    random_traffic(1500, 20);
    close_barriers();
    wait_quiet("slow drain", 40000);
  endtask

  // Unicast streams keep up to `depth` copies of each core in flight
  task automatic stream_unicast(int duration, logic [7:0] cores, int depth);
    longint stop;
    stop = cycle + duration;
    while (cycle < stop) begin
      for (int c = 0; c < CORES; c++) begin
        if (cores[c] && env.to_send[c].size() + int'(env.presenting[c]) + env.cores[c].outstanding.size() < depth) begin
          send(c, make_desc(c, new_tile(), 2048, env.random.range(0, 31), 1, 0, 8'h00));
          open_phase[c][1] = 1;
        end
      end
      @(posedge clk);
    end
  endtask

  // A broadcast tile among unicast streams is issued within a bounded wait
  task automatic test_broadcast();
    logic [34:0] tile;
    longint at_edge;
    longint last_accept;
    longint waited;
    mcc_copy copy;
    mcc_fetch fetch;

    // Three streams stay below the bandwidth of the ports, so that the wait
    // comes from the issue order alone. Without the age rule the broadcast
    // would wait for a moment at which all three slices are free together.
    set_l2(40, 40, 100, 0, 0);
    configure(0, 255, 8'hFF, at_edge);
    for (int round = 0; round < 3; round++) begin
      tile = new_tile();
      fork
        stream_unicast(2500, 8'h4A, 3);
        begin
          step(300);
          for (int c = 0; c < CORES; c++) begin
            send(c, make_desc(c, tile, 1024, env.random.range(0, 31), 0, 1, 8'hFF));
          end
        end
      join
      close_barriers();
      wait_quiet("broadcast");
      expect_fetches(tile, 1, "broadcast");
      last_accept = 0;
      for (int c = 0; c < CORES; c++) begin
        copy = copy_of(tile, c);
        if (copy.accept_edge > last_accept) begin
          last_accept = copy.accept_edge;
        end
      end
      fetch = env.fetches.find(tile, 0);
      waited = fetch.request_edge - last_accept;
      $display("broadcast %0d: issued %0d cycles after its last copy was accepted", round, waited);
      if (waited > 600) begin
        fail($sformatf("broadcast waited %0d cycles among unicast streams", waited));
      end
    end

    broadcast_draining();
    blocked_second();
  endtask

  // Broadcast among slices whose buffers free one at a time. With ref_rst_n
  // held every entry is ready at once. Every slice first holds two landed
  // tiles that its rotator cannot drain for want of fill credits, then all
  // cores ask for one tile and for more unicast copies behind it. The credits
  // come back one core at a time, so the slices open one by one. The tile is
  // the oldest ready entry, so no later copy may take a slice before it.
  task automatic broadcast_draining();
    logic [34:0] wide;
    logic [34:0] landed[CORES][2];
    logic [34:0] later[CORES][2];
    longint opened;
    mcc_fetch fetch;
    mcc_fetch other;

    set_l2(20, 20, 100, 0, 0);
    set_cores(FILL_CREDITS_MAX, 0, 0, 0);
    ref_reset_request = 1;
    repeat (3) @(posedge ref_clk);
    step(4);

    for (int c = 0; c < CORES; c++) begin
      env.credit_stall_percent[c] = 100;
      for (int i = 0; i < 2; i++) begin
        landed[c][i] = new_tile();
        send(c, make_desc(c, landed[c][i], 2048, 0, 3, 0, 8'h00));
      end
      open_phase[c][3] = 1;
    end
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 2; i++) begin
        wait_returned(landed[c][i], "draining slices");
      end
    end
    step(20);

    wide = new_tile();
    for (int c = 0; c < CORES; c++) begin
      send(c, make_desc(c, wide, 1024, env.random.range(0, 31), 3, 0, 8'hFF));
    end
    wait_accepted(8'hFF, "draining slices");
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 2; i++) begin
        later[c][i] = new_tile();
        send(c, make_desc(c, later[c][i], 256, env.random.range(0, 31), 3, 0, 8'h00));
      end
    end
    wait_accepted(8'hFF, "draining slices");
    expect_fetches(wide, 0, "draining slices, issue with no free buffer");

    for (int c = 0; c < CORES; c++) begin
      env.credit_stall_percent[c] = 0;
      opened = cycle;
      step(150);
    end
    wait_fetches(wide, 1, "draining slices", 300);
    fetch = env.fetches.find(wide, 0);
    for (int c = 0; c < CORES; c++) begin
      for (int i = 0; i < 2; i++) begin
        other = env.fetches.find(later[c][i], 0);
        if (other != null && other.request_edge < fetch.request_edge) begin
          fail($sformatf("draining slices: %s of core %0d was requested before the broadcast %s",
                         other.describe(), c, fetch.describe()));
        end
      end
    end
    $display("draining slices: broadcast requested %0d cycles after the last core got its credits back",
             fetch.request_edge - opened);

    ref_reset_request = 0;
    repeat (3) @(posedge ref_clk);
    close_barriers();
    wait_quiet("draining slices");
    expect_fetches(wide, 1, "draining slices");
    expect_beats(wide, 32, "draining slices");
  endtask

  // Only the oldest ready entry that cannot issue keeps others off its slices.
  // Entry 14 is a copy for slice 0, which is busy. Entry 12, allocated after
  // it, merges cores 0 and 1 and is blocked on slice 0 too. A later unicast
  // copy for idle slice 1 must still issue at once. The tags show the entries.
  task automatic blocked_second();
    logic [34:0] held;
    logic [34:0] refill;
    logic [34:0] oldest;
    logic [34:0] merged;
    logic [34:0] lone;
    longint at_edge;

    set_l2(20, 20, 100, 0, 0);
    configure(0, 255, 8'hFF, at_edge);
    step(8);

    held = new_tile();
    hold_tile(held);
    send(0, make_desc(0, held, 2048, 0, 2, 0, 8'h00));
    wait_fetches(held, 1, "second blocked");

    // Entries 1 to 11 and 13 wait for core 2, which never asks for their tiles
    for (int i = 0; i < 11; i++) begin
      send(3 + i % 5, make_desc(3 + i % 5, new_tile(), 32, 0, 2, 0, 8'h04));
    end
    wait_accepted(8'hF8, "second blocked");
    refill = new_tile();
    hold_tile(refill);
    send(2, make_desc(2, refill, 64, 0, 2, 0, 8'h00));
    wait_fetches(refill, 1, "second blocked");
    send(4, make_desc(4, new_tile(), 32, 0, 2, 0, 8'h04));
    wait_accepted(8'h10, "second blocked");

    oldest = new_tile();
    send(0, make_desc(0, oldest, 32, 0, 2, 0, 8'h00));
    wait_accepted(8'h01, "second blocked");

    release_tile(refill);
    wait_returned(refill, "second blocked");
    step(20);
    merged = new_tile();
    send(0, make_desc(0, merged, 32, 3, 2, 0, 8'h02));
    send(1, make_desc(1, merged, 32, 5, 2, 0, 8'h01));
    wait_accepted(8'h03, "second blocked");

    lone = new_tile();
    send(1, make_desc(1, lone, 32, 0, 2, 0, 8'h00));
    wait_fetches(lone, 1, "second blocked", 200);
    expect_prompt(lone, 1, 40, "second blocked");
    expect_tag(held, 0, "second blocked");
    expect_tag(refill, 12, "second blocked");
    expect_tag(lone, 15, "second blocked");
    expect_fetches(oldest, 0, "second blocked, issue to a busy slice");
    expect_fetches(merged, 0, "second blocked, issue to a busy slice");

    release_tile(held);
    wait_fetches(merged, 1, "second blocked");
    expect_tag(oldest, 14, "second blocked");
    expect_tag(merged, 12, "second blocked");
    configure(1, 1, 8'hFF, at_edge);
    for (int c = 0; c < CORES; c++) begin
      open_phase[c][2] = 1;
    end
    close_barriers();
    wait_quiet("second blocked");
  endtask

  // rst_n alone: at each offset of a copy, in mid-traffic, then an access right after
  task automatic after_reset_access(int credits, bit with_packet = 1);
    for (int c = 0; c < CORES; c++) begin
      env.credit_initial[c] = credits;
    end
    forget_open_barriers();
    for (int c = 0; c < CORES; c++) begin
      send(c, make_desc(c, new_tile(), env.random.range(1, 96), env.random.range(0, 31), c % PHASES, 1, 8'h00),
           env.window_end() + 1);
    end
    // The packet writes the reset values, so a reset whose defaults are
    // checked afterwards goes without it.
    if (with_packet) begin
      env.injected[0].push_back('{1, 8'd32, 8'hFF, 4'd0, env.window_end() + 1});
    end
  endtask

  // rst_n while L2 still owes beats of a fetch. The L2 agent drops them, and
  // the first fetch after reset takes the same tag from the empty table and
  // the same port. Its beats must land the new tile in its own destinations
  // only, and none of the old fetch's slices may see them.
  task automatic reset_during_fetch();
    logic [34:0] tile;
    logic [34:0] next;
    logic [7:0] cores;
    mcc_fetch fetch;
    int tag;
    int port;

    set_l2(20, 20, 100, 0, 0);
    for (int trial = 0; trial < 2; trial++) begin
      tile = new_tile();
      send(3, make_desc(3, tile, 2048, 7, 0, 1, 8'h10));
      send(4, make_desc(4, tile, 1024, 0, 0, 1, 8'h08));
      wait_fetches(tile, 1, "reset during a fetch");
      fetch = env.fetches.find(tile, 0);
      tag = fetch.tag;
      port = fetch.port;
      while (fetch.returned < 10 + 30 * trial) begin
        @(posedge clk);
      end
      reset_pulse(4);
      forget_open_barriers();

      next = new_tile();
      cores = trial == 0 ? 8'h60 : 8'h10;
      for (int c = 0; c < CORES; c++) begin
        if (cores[c]) begin
          send(c, make_desc(c, next, 2048 >> c % 2, 11 * c % 32, 1, 1, cores & ~8'(1 << c)), env.window_end() + 1);
        end
      end
      wait_quiet("reset during a fetch");
      expect_tag(next, tag, "reset during a fetch");
      if (env.fetches.find(next, 0).port != port) begin
        fail($sformatf("reset during a fetch: %s went to port %0d, the old fetch to port %0d",
                       env.fetches.find(next, 0).describe(), env.fetches.find(next, 0).port, port));
      end
    end
  endtask

  // Three copies of one tile, merged, for the reset sweep
  task automatic sweep_copies(output logic [34:0] tile);
    longint start;
    tile = new_tile();
    start = cycle + 2;
    send(0, make_desc(0, tile, 2048, 5, 0, 1, 8'h06), start);
    send(1, make_desc(1, tile, 2048, 9, 0, 1, 8'h05), start);
    send(2, make_desc(2, tile, 1024, 0, 0, 1, 8'h03), start);
    while (copy_of(tile, 0) == null) begin
      @(posedge clk);
    end
  endtask

  task automatic test_reset_core();
    logic [34:0] tile;
    logic [34:0] lone;
    mcc_copy copy;
    mcc_fetch fetch;
    longint accepted;
    int request;
    int last_beat;
    int last_write;
    int offset;
    bit near;

    reset_during_fetch();

    set_l2(20, 20, 100, 0, 0);
    env.credit_junk = 1;

    // Edges of each transfer of the copies, counted from the acceptance
    sweep_copies(tile);
    accepted = copy_of(tile, 0).accept_edge;
    wait_quiet("reset sweep calibration");
    fetch = env.fetches.find(tile, 0);
    request = int'(fetch.request_edge - accepted);
    last_beat = int'(fetch.last_beat_edge - accepted);
    last_write = 0;
    for (int c = 0; c < 3; c++) begin
      copy = copy_of(tile, c);
      if (copy.last_write_edge - accepted > last_write) begin
        last_write = int'(copy.last_write_edge - accepted);
      end
    end
    $display("reset sweep: request at +%0d, last beat at +%0d, last write at +%0d", request, last_beat, last_write);

    // rst_n at every offset near a transfer, and at every fourth one between them
    offset = 0;
    while (offset <= last_write + 8) begin
      near = offset <= request + 6 || (offset >= last_beat - 4 && offset <= last_beat + 16) || offset >= last_write - 4;
      if (near || offset % 4 == 0) begin
        sweep_copies(tile);
        step(offset);
        reset_pulse(4);
        after_reset_access(env.random.range(1, FILL_CREDITS_MAX));
        wait_quiet("reset at an offset");
      end
      offset++;
    end

    // Mid-traffic, from random states
    for (int trial = 0; trial < 6; trial++) begin
      randomize_agents();
      random_traffic(env.random.range(50, 400), 50);
      reset_pulse(trial == 5 ? 9 : 4);
      after_reset_access(env.random.range(1, 4), trial < 5);
      wait_quiet("reset in mid-traffic");
    end

    // Defaults after rst_n in mid-traffic
    set_l2(10, 10, 100, 0, 0);
    set_cores(FILL_CREDITS_MAX, 0, 0, 0);
    lone = new_tile();
    send(5, make_desc(5, lone, 64, 0, 0, 1, 8'h40));
    wait_quiet("defaults after rst_n");
    expect_timeout_wait(lone, 5, 32, "defaults after rst_n");
  endtask

  // ref_rst_n alone, in each cycle of the tick transfer and in mid-traffic
  task automatic test_reset_ref();
    logic [34:0] lone;
    logic [34:0] tile;
    longint at_edge;
    longint start;

    set_l2(10, 10, 100, 0, 0);
    configure(0, 3, 8'hFF, at_edge);
    step(8);
    for (int offset = 0; offset < 8; offset++) begin

      // While ref_rst_n is seen every timer counts as expired
      fork
        ref_reset_pulse(2, offset);
        begin
          @(negedge ref_rst_n);
          @(posedge ref_clk);
          step(4);
          lone = new_tile();
          send(offset % CORES, make_desc(offset % CORES, lone, 64, 0, 0, 1, 8'(1 << ((offset + 1) % CORES))));
        end
      join
      wait_quiet("ref_rst_n in a tick transfer");
      expect_prompt(lone, offset % CORES, 24, "ref_rst_n in a tick transfer");

      // Afterwards the time base counts again
      repeat (2) @(posedge ref_clk);
      step(1);
      lone = new_tile();
      send(offset % CORES, make_desc(offset % CORES, lone, 64, 0, 0, 1, 8'(1 << ((offset + 1) % CORES))));
      wait_quiet("time base after ref_rst_n");
      expect_timeout_wait(lone, offset % CORES, 3, "time base after ref_rst_n");
    end

    // A lookup in the first cycle after ref_rst_n ends may see either state of the time base
    for (int offset = 0; offset < 4; offset++) begin
      fork
        ref_reset_pulse(2, offset);
        begin
          @(negedge ref_rst_n);
          @(posedge ref_rst_n);
          for (int c = 0; c < CORES; c++) begin
            send(c, make_desc(c, new_tile(), 64, c, 1, 1, 8'(1 << ((c + 2) % CORES))));
          end
        end
      join
      wait_quiet("access after ref_rst_n");
    end

    // Mid-traffic: fetches in flight complete
    randomize_agents();
    for (int trial = 0; trial < 4; trial++) begin
      fork
        random_traffic(600, 50);
        begin
          step(env.random.range(50, 300));
          ref_reset_pulse(2, env.random.range(0, 17));
        end
      join
    end
    close_barriers();
    wait_quiet("ref_rst_n in mid-traffic");

    // ref_clk stopped and started again in mid-traffic
    fork
      random_traffic(800, 50);
      begin
        step(200);
        ref_clk_running = 0;
        step(300);
        ref_clk_running = 1;
      end
    join
    close_barriers();
    wait_quiet("ref_clk stopped in mid-traffic");
  endtask

  // Both resets, overlapping in every order, from random states
  task automatic test_reset_both();
    logic [34:0] lone;
    longint at_edge;

    for (int trial = 0; trial < 6; trial++) begin
      randomize_agents();
      if (env.random.chance(50)) begin
        configure(trial % 2, env.random.range(0, 9), 8'(env.random.next()), at_edge);
      end
      random_traffic(env.random.range(100, 500), 50);
      fork
        begin
          step(trial % 3 == 1 ? env.random.range(0, 30) : 0);
          reset_pulse(4);
          after_reset_access(env.random.range(1, FILL_CREDITS_MAX), trial < 5);
        end
        begin
          step(trial % 3 == 2 ? env.random.range(0, 3) : 0);
          ref_reset_pulse(2, env.random.range(0, 17));
        end
      join
      close_barriers();
      wait_quiet("both resets");
    end

    // After both resets the configuration is back at its defaults
    set_l2(10, 10, 100, 0, 0);
    set_cores(FILL_CREDITS_MAX, 0, 0, 0);
    step(100);
    lone = new_tile();
    send(3, make_desc(3, lone, 64, 0, 0, 1, 8'h10));
    wait_quiet("defaults after both resets");
    expect_timeout_wait(lone, 3, 32, "defaults after both resets");
  endtask

  // Random traffic with packets, stray beats and pauses of the time base
  task automatic test_random();
    longint at_edge;

    for (int round = 0; round < 4; round++) begin
      randomize_agents();
      configure(round % 2, env.random.range(0, 8), env.random.chance(70) ? 8'hFF : 8'(env.random.next()), at_edge);
      fork
        random_traffic(2000, 40);
        begin
          step(env.random.range(100, 1000));
          configure(env.random.range(0, 1), env.random.range(0, 8), 8'(env.random.next()), at_edge);
          if (env.random.chance(50)) begin
            ref_clk_running = 0;
            step(env.random.range(10, 200));
            ref_clk_running = 1;
          end
        end
      join
      close_barriers();
      wait_quiet("random traffic");
      for (int i = 0; i < 3; i++) begin
        stray_beat(env.random.range(0, 1), env.random.range(0, TAGS - 1));
      end
      wait_quiet("stray beats");
    end
  endtask

  // Short four-state run: traffic, a reset in mid-traffic, traffic again
  task automatic test_xprop();
    randomize_agents();
    random_traffic(400, 40);
    reset_pulse(4);
    after_reset_access(4);
    random_traffic(300, 40);
    close_barriers();
    wait_quiet("xprop");
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0;
    end
    if (!$value$plusargs("ref_period_ns=%f", ref_period_ns)) begin
      ref_period_ns = 20.0;
    end
    if (!$value$plusargs("ref_offset_ns=%f", ref_offset_ns)) begin
      ref_offset_ns = 0.37 + real'(seed % 19) + real'(seed % 7) * 0.09;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 60000;
    end
    ref_ratio = ref_period_ns / clk_period_ns;
    env = new(seed);
    cycle = 0;
    ref_clk_running = 1;
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    pt_in = '0;
    pt_edges = 0;
    tile_counter = 0;
    forget_open_barriers();
    $display("test %s, seed %0d, clk %0.3f ns, ref_clk %0.3f ns from %0.3f ns", test_name, seed, clk_period_ns,
             ref_period_ns, ref_offset_ns);

    // Power-on reset of both domains
    env.reset_first = 0;
    env.reset_last = 7;
    ref_reset_request = 1;
    repeat (3) @(posedge ref_clk);
    ref_reset_request = 0;
    while (cycle <= env.window_end() || cycle < 100) begin
      @(posedge clk);
    end

    case (test_name)
      "workload": test_workload();
      "merge": test_merge();
      "timing": test_timing();
      "config": test_config();
      "table_full": test_table_full();
      "backpressure": test_backpressure();
      "broadcast": test_broadcast();
      "reset_core": test_reset_core();
      "reset_ref": test_reset_ref();
      "reset_both": test_reset_both();
      "random": test_random();
      "xprop": test_xprop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_quiet("end of test");
    for (int p = 0; p < PORTS; p++) begin
      if (env.credits[p] != RETURN_CREDITS) begin
        fail($sformatf("port %0d holds %0d credits at the end, expected %0d", p, env.credits[p], RETURN_CREDITS));
      end
    end
    $display("%0d cycles", cycle);
    finish_run();
  end

endmodule
