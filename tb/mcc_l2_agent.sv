// L2 port agent: takes fetch requests, returns their beats against credits, injects packets
module mcc_l2_agent #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  longint       cycle,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_data,
  output logic         ret_valid,
  output logic [39:0]  ret_hdr,
  output logic [255:0] ret_data,
  input  logic         ret_credit
);

  import mcc_ref_model::*;
  import mcc_tb_env::*;

  mcc_random rng;
  mcc_owed owed[$];
  mcc_fetch waiting;
  logic [63:0] waiting_data;
  int credits;
  longint credits_total;
  longint beats_total;
  longint beats_history[8];
  bit caught_up;

  bit sending;
  bit sending_injected;
  mcc_owed sending_owed;

  initial begin
    req_ready = 1'b0;
    ret_valid = 1'b0;
    ret_hdr = '0;
    ret_data = '0;
    sending = 0;
    for (int i = 0; i < 8; i++) begin
      beats_history[i] = 0;
    end
  end

  function automatic void restart();
    owed.delete();
    waiting = null;
    credits = 0;
    credits_total = 0;
    beats_total = 0;
    caught_up = 0;
    sending = 0;
    for (int i = 0; i < 8; i++) begin
      beats_history[i] = 0;
    end
  endfunction

  always @(posedge clk) begin
    longint next_edge;
    longint expected;
    mcc_owed entry;
    injected_beat_t item;
    beat_header_t header;
    logic [255:0] data;
    int pick;
    int slot;
    int due_count;

    if (env != null && rng == null) begin
      rng = new(env.seed * 64 + 32 + PORT);
    end
    if (env != null && cycle >= 4) begin
      now_edge = cycle;
      next_edge = cycle + 1;

      // The agent shares the cluster reset and drops all it owes
      if (env.in_reset(cycle)) begin
        if (env.in_window(cycle) && (req_valid !== 1'b0 || ret_credit !== 1'b0)) begin
          fail($sformatf("port %0d: request valid %b, credit %b inside the reset window", PORT, req_valid, ret_credit));
        end
        restart();
      end else if ($isunknown({req_valid, ret_credit})) begin
        fail($sformatf("port %0d: request valid %b, credit %b unknown", PORT, req_valid, ret_credit));
      end else begin

        if (sending || req_valid) begin
          env.last_progress = cycle;
        end

        // Beat accepted at this edge
        if (sending) begin
          beats_total++;
          if (sending_injected) begin
            env.injected_edges[PORT].push_back(cycle);
          end else begin
            env.fetches.beat(sending_owed.fetch, cycle);
            env.beat_edges.push_back(cycle);
          end
        end
        beats_history[cycle % 8] = beats_total;

        // The credit of a beat accepted at edge e comes at edge e + 3
        if (ret_credit) begin
          credits++;
          credits_total++;
        end
        if (cycle == env.window_end() + 12 && credits_total < RETURN_CREDITS) begin
          fail($sformatf("port %0d: %0d of the 6 credits returned 12 cycles after the reset window", PORT,
                         credits_total));
        end
        expected = RETURN_CREDITS + beats_history[(cycle - 3) % 8];
        if (credits_total > expected) begin
          fail($sformatf("port %0d: %0d credits returned, but 6 and %0d beats allow only %0d",
                         PORT, credits_total, expected - RETURN_CREDITS, expected));
          caught_up = 1;
          credits_total = expected;
        end else if (credits_total == expected) begin
          caught_up = 1;
        end else if (caught_up) begin
          fail($sformatf("port %0d: no credit for the beat accepted at edge %0d", PORT, cycle - 3));
          credits_total = expected;
        end

        // Request channel
        if (req_valid && $isunknown(req_data)) begin
          fail($sformatf("port %0d: request data %h unknown", PORT, req_data));
        end else if (req_valid) begin
          if (waiting == null) begin
            waiting = env.fetches.request(PORT, req_data, cycle);
            waiting_data = req_data;
          end else if (req_data !== waiting_data) begin
            fail($sformatf("port %0d: request changed from %h to %h before acceptance", PORT, waiting_data, req_data));
          end
          if (req_ready) begin
            entry = new();
            entry.fetch = waiting;
            entry.fetch.accept_edge = cycle;
            entry.due = cycle + longint'(rng.range(env.latency_min[PORT], env.latency_max[PORT]));
            for (int i = 0; i < waiting.beats; i++) begin
              if (env.shuffle[PORT]) begin
                entry.indices.insert(rng.range(0, entry.indices.size()), i);
              end else begin
                entry.indices.push_back(i);
              end
            end
            owed.push_back(entry);
            waiting = null;
          end
        end else if (waiting != null) begin
          fail($sformatf("port %0d: request valid dropped before acceptance", PORT));
          waiting = null;
        end
      end

      env.fetches.end_edge(PORT, cycle, waiting != null);
      env.owed_fetches[PORT] = owed.size();
      env.request_waiting[PORT] = waiting != null;
      env.credits[PORT] = credits;

      // Drive the next edge
      sending = 0;
      header = beat_header_t'(40'(rng.next()) << 11);
      data = env.idle_junk ? rng.wide() : ret_data;
      if (!env.in_reset(next_edge) && credits > 0) begin
        if (env.injected[PORT].size() > 0 && env.injected[PORT][0].not_before <= next_edge) begin
          item = env.injected[PORT].pop_front();
          header.is_config = item.is_config;
          header.tag = item.tag;
          header.index = 6'(rng.next());
          data = rng.wide();
          if (item.is_config) begin
            data[15:0] = {item.merge_enable, item.timeout};
          end
          sending = 1;
          sending_injected = 1;
        end else if (!rng.chance(env.gap_percent[PORT])) begin
          pick = -1;
          due_count = 0;
          foreach (owed[i]) begin
            if (owed[i].due <= next_edge && !env.held(owed[i].fetch.tile, next_edge)) begin
              due_count++;
              if (pick < 0) begin
                pick = i;
              end
            end
          end
          if (env.shuffle[PORT] && due_count > 1) begin
            slot = rng.range(0, due_count - 1);
            foreach (owed[i]) begin
              if (owed[i].due <= next_edge && !env.held(owed[i].fetch.tile, next_edge)) begin
                if (slot == 0) begin
                  pick = i;
                end
                slot--;
              end
            end
          end
          if (pick >= 0) begin
            sending_owed = owed[pick];
            header.is_config = 1'b0;
            header.tag = 4'(sending_owed.fetch.tag);
            header.index = 6'(sending_owed.indices[0]);
            data = beat_data(sending_owed.fetch.tile, sending_owed.indices[0]);
            void'(sending_owed.indices.pop_front());
            if (sending_owed.indices.size() == 0) begin
              owed.delete(pick);
            end
            sending = 1;
            sending_injected = 0;
          end
        end
        if (sending) begin
          credits--;
        end
      end
      if (!env.idle_junk && !sending) begin
        header = ret_hdr;
      end
      ret_valid <= sending;
      ret_hdr <= header;
      ret_data <= data;
      req_ready <= !env.in_reset(next_edge) && rng.chance(env.ready_percent[PORT]);
    end
  end

endmodule
