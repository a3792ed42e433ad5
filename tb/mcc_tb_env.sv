// Shared state of the mcc_top testbench: stimulus, agent settings and reset timing
package mcc_tb_env;

  import mcc_ref_model::*;

  typedef struct {
    descriptor_t desc;
    longint      not_before;
  } descriptor_item_t;

  typedef struct {
    bit          is_config;
    logic [7:0]  timeout;
    logic [7:0]  merge_enable;
    logic [3:0]  tag;
    longint      not_before;
  } injected_beat_t;

  // Beats still owed to the block for one fetch
  class mcc_owed;
    mcc_fetch fetch;
    longint due;
    int indices[$];
  endclass

  class mcc_env;
    mcc_core_ref cores[CORES];
    mcc_fetch_ref fetches;
    mcc_random random;
    int unsigned seed;

    // rst_n is sampled low at the edges reset_first to reset_last
    longint reset_first;
    longint reset_last;

    // Stimulus
    descriptor_item_t to_send[CORES][$];
    injected_beat_t injected[PORTS][$];
    bit presenting[CORES];
    logic [13:0] next_row[CORES];

    // Core agents
    int credit_initial[CORES];
    int credit_delay_max[CORES];
    int credit_stall_percent[CORES];
    int valid_gap_percent[CORES];
    bit credit_junk;

    // L2 agents
    int latency_min[PORTS];
    int latency_max[PORTS];
    int ready_percent[PORTS];
    bit shuffle[PORTS];
    int gap_percent[PORTS];
    bit idle_junk;
    longint hold_until[longint];

    // What the L2 agents report
    int owed_fetches[PORTS];
    bit request_waiting[PORTS];
    int credits[PORTS];
    longint beat_edges[$];
    longint injected_edges[PORTS][$];

    // Observations
    longint accept_edges[$];
    longint last_progress;

    function new(int unsigned seed);
      this.seed = seed;
      random = new(seed);
      fetches = new();
      for (int c = 0; c < CORES; c++) begin
        cores[c] = new(c);
        next_row[c] = 14'(random.next());
        credit_initial[c] = FILL_CREDITS_MAX;
        credit_delay_max[c] = 0;
        credit_stall_percent[c] = 0;
        valid_gap_percent[c] = 0;
      end
      for (int p = 0; p < PORTS; p++) begin
        latency_min[p] = 40;
        latency_max[p] = 40;
        ready_percent[p] = 100;
        shuffle[p] = 0;
        gap_percent[p] = 0;
      end
      reset_first = 0;
      reset_last = 0;
    endfunction

    // From the first low sample to the last edge of the reset window
    function bit in_reset(longint at_edge);
      return at_edge >= reset_first && at_edge <= reset_last + 3;
    endfunction

    // Edges at which every output of the block must be low
    function bit in_window(longint at_edge);
      return at_edge >= reset_first + 4 && at_edge <= reset_last + 3;
    endfunction

    function longint window_end();
      return reset_last + 3;
    endfunction

    // L2 keeps back the beats of a tile until its hold ends
    function bit held(logic [34:0] tile, longint at_edge);
      return hold_until.exists(longint'(tile)) && hold_until[longint'(tile)] > at_edge;
    endfunction

    function void flush(longint at_edge);
      for (int c = 0; c < CORES; c++) begin
        cores[c].flush();
      end
      fetches.flush(at_edge);
    endfunction

    function bit quiet();
      for (int c = 0; c < CORES; c++) begin
        if (to_send[c].size() > 0 || presenting[c] || !cores[c].quiet()) begin
          return 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        if (owed_fetches[p] > 0 || request_waiting[p] || injected[p].size() > 0) begin
          return 0;
        end
      end
      for (int t = 0; t < TAGS; t++) begin
        if (fetches.tag_owner[t] != null) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function void report_open();
      for (int c = 0; c < CORES; c++) begin
        if (to_send[c].size() > 0 || presenting[c]) begin
          $display("  core %0d has %0d descriptors to send%s", c, to_send[c].size(),
                   presenting[c] ? " and one presented" : "");
        end
        cores[c].report_open();
      end
      for (int p = 0; p < PORTS; p++) begin
        $display("  port %0d: %0d fetches owed, %0d requests waiting, %0d credits held", p, owed_fetches[p],
                 int'(request_waiting[p]), credits[p]);
      end
      for (int t = 0; t < TAGS; t++) begin
        if (fetches.tag_owner[t] != null) begin
          $display("  outstanding %s, %0d beats returned", fetches.tag_owner[t].describe(),
                   fetches.tag_owner[t].returned);
        end
      end
    endfunction
  endclass

  mcc_env env;

endpackage
