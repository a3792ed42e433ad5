// Core agent: presents descriptors, checks fill writes and done pulses, returns fill credits
module mcc_core_agent #(
  parameter int CORE = 0
) (
  input  logic         clk,
  input  longint       cycle,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [95:0]  req_desc,
  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [31:0]  fill_mask,
  input  logic [13:0]  fill_row,
  output logic         fill_credit,
  input  logic         done_valid,
  input  logic [1:0]   done_phase
);

  import mcc_ref_model::*;
  import mcc_tb_env::*;

  mcc_random rng;
  int credits_held;
  longint credit_due[$];
  int initial_left;
  bit presenting;
  bit waiting_since_reset;
  descriptor_item_t item;

  initial begin
    req_valid = 1'b0;
    req_desc = '0;
    fill_credit = 1'b0;
    presenting = 0;
    waiting_since_reset = 0;
    credits_held = 0;
    initial_left = 0;
  end

  always @(posedge clk) begin
    mcc_core_ref model;
    mcc_copy copy;
    longint next_edge;
    bit give;
    int found;

    if (env != null) begin
      if (rng == null) begin
        rng = new(env.seed * 64 + CORE);
      end
      model = env.cores[CORE];
      next_edge = cycle + 1;
      now_edge = cycle;

      // Outputs at this edge
      if (cycle < 4) begin
      end else if (env.in_window(cycle)) begin
        if (req_ready !== 1'b0 || fill_valid !== 1'b0 || done_valid !== 1'b0) begin
          fail($sformatf("core %0d: ready %b, fill %b, done %b inside the reset window",
                         CORE, req_ready, fill_valid, done_valid));
        end
      end else if ($isunknown({req_ready, fill_valid, done_valid})) begin
        fail($sformatf("core %0d: ready %b, fill %b, done %b unknown", CORE, req_ready, fill_valid, done_valid));
      end else begin
        if (done_valid || fill_valid || (presenting && req_ready)) begin
          env.last_progress = cycle;
        end
        if (done_valid) begin
          if ($isunknown(done_phase)) begin
            fail($sformatf("core %0d: done phase unknown", CORE));
          end else begin
            model.done(int'(done_phase), cycle);
          end
        end
        if (fill_valid) begin
          if (credits_held <= 0) begin
            fail($sformatf("core %0d: fill write without a credit", CORE));
          end
          credits_held--;
          model.fill(fill_row, fill_mask, fill_data, cycle);
          credit_due.push_back(cycle + longint'(rng.range(0, env.credit_delay_max[CORE])));
        end
        if (presenting && req_ready) begin
          copy = model.accept(item.desc, cycle);
          env.fetches.note_copy(copy);
          env.accept_edges.push_back(cycle);
          presenting = 0;
        end
      end

      // Credits inside the reset window are ignored by the slice
      if (fill_credit && !env.in_window(cycle)) begin
        credits_held++;
      end
      if (cycle == env.reset_first + 3) begin
        credits_held = 0;
        credit_due.delete();
        initial_left = 0;
      end
      if (cycle == env.window_end()) begin
        initial_left = env.credit_initial[CORE];
        waiting_since_reset = presenting;
      end

      // A descriptor presented across the reset is accepted soon after the window
      if (waiting_since_reset && !presenting) begin
        waiting_since_reset = 0;
      end else if (waiting_since_reset && cycle > env.window_end() + 3) begin
        fail($sformatf("core %0d: no descriptor accepted in the three cycles after the reset window", CORE));
        waiting_since_reset = 0;
      end

      // Credit for the next edge
      give = 0;
      if (env.in_window(next_edge)) begin
        give = env.credit_junk && rng.chance(50);
      end else if (!env.in_reset(next_edge)) begin
        if (initial_left > 0) begin
          give = 1;
          initial_left--;
        end else if (!rng.chance(env.credit_stall_percent[CORE])) begin
          found = -1;
          foreach (credit_due[i]) begin
            if (found < 0 && credit_due[i] <= next_edge) begin
              found = i;
            end
          end
          if (found >= 0) begin
            credit_due.delete(found);
            give = 1;
          end
        end
      end
      fill_credit <= give;

      // Descriptor for the next edge
      if (!presenting && env.to_send[CORE].size() > 0 && env.to_send[CORE][0].not_before <= next_edge
          && !rng.chance(env.valid_gap_percent[CORE])) begin
        item = env.to_send[CORE].pop_front();
        presenting = 1;
      end
      env.presenting[CORE] = presenting;
      req_valid <= presenting;
      if (presenting) begin
        req_desc <= item.desc;
      end
    end
  end

endmodule
