Monocacy-MCC design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. Each hunted one kind of failure:
ordinary operation, limits with errors and mode changes, or budgets. A fault
counted only when it was shown with a failing case worked through the plan step
by step. Every case below was fixed in the plan, and the *Monocacy-MCC
specification* and the *Monocacy-MCC interface* carry the fixes. Cases 15 and 16
were added after the first round. Cases 17 and 18 come from the pipeline model
and case 19 from the bench.

A bench run named below is one of the runs of the top-level testbench, and
``make model`` runs the two Murphi models.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - case
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Core 0's entry times out and issues with mask {0}. Core 1 asks for the
       same tile 10 cycles later, hits the issued entry and sets its bit, but
       gets no buffer and no beats. Its phase hangs, or it writes a buffer that
       was not reserved. A merge in the cycle of the timer's expiry does the
       same.
     - high
     - Entries are free, gathering or issued. A lookup is compared only with
       gathering entries, leaving out the one that issues in that cycle.
     - the bench's ``merge`` run (late partner after a timeout, a partner in
       each cycle around the expiry), the pipeline model in ``make model``
   * - 2
     - Core 0 asks for 256 bytes of a tile and core 1 for 2048 bytes of it. The
       merged fetch carries 8 beats and slice 1 waits forever, or slice 0
       writes shared memory past the end of its copy.
     - high
     - A merge raises the beat count to the larger length. Each slice lands the
       whole fetch, writes and counts only its own bytes, and ends landing on
       the fetch's last beat.
     - the bench's ``merge`` run, unequal lengths in both orders, with rows
       and byte masks checked
   * - 3
     - The table fills with gathering entries whose partners queue behind a
       lookup that cannot allocate. With ``ref_rst_n`` held or ``ref_clk``
       stopped no timer expires, and every core stalls.
     - high
     - A lookup that finds the table full forces the oldest gathering entry to
       issue. While the time base is absent (in reset, or no tick for 64 cycles)
       all timers count as expired.
     - the bench's ``table_full`` run, with ``ref_rst_n`` held and with
       ``ref_clk`` stopped, the message model's deadlock check in
       ``make model``
   * - 4
     - With the reset pipelined by distance, slice 3 keeps ``core3_req_ready``
       high for two cycles after the top's lookup register is in reset, and a
       descriptor is lost. The reset also clears the pass-through flops and
       drives zeros on ``pt_out``.
     - high
     - One reset pipeline depth to all units, so the whole block enters and
       leaves reset in one stated cycle. The pass-through stages have no reset.
     - the bench's ``reset_core`` run (``rst_n`` alone at every cycle offset
       of a transfer and in mid-traffic, an access in the first cycle after
       reset) and ``reset_both`` run, with the pass-through data checked
       through every reset of every run
   * - 5
     - Core 0 ends phase 0 while copy A is still gathering, then ends phase 0
       again with copy B. One counter sees both, raises one ``done``, and the
       core waits forever for the second one.
     - high
     - The slice holds ``coreC_req_ready`` low for a descriptor whose phase has
       seen its last copy and has not completed. The interface states the rule.
     - the bench's ``merge`` run (a phase reused before its ``done``),
       checking the stall and one ``done`` per barrier
   * - 6
     - With the L2 port chosen by an address bit, both return FIFOs settle into
       the same order of slices and one channel always waits, giving about
       1,050 beats per 1000 cycles against the limit of 1900.
     - high
     - A slice is the destination of one issued fetch at most, so masks in
       flight are disjoint and the crossbar never arbitrates. A fetch goes to
       the port with fewer beats outstanding.
     - the figure ``l2_beats_per_kcycle`` of the bench's ``workload`` run
       (2000 against the limit of 1900), and the crossbar taps' assertion,
       checked in every run, that at most one channel matches a slice
   * - 7
     - Slices 1 to 7 stream unicast tiles while all cores want tile W. W needs
       all slices free at once and does not issue (28,000 cycles in a cycle
       model).
     - high
     - Entries issue in age order, and a younger entry may not take a slice
       that the oldest blocked entry waits for.
     - the bench's ``broadcast`` run (broadcast among unicast streams,
       bounded wait), liveness of the pipeline model in ``make model``
   * - 8
     - Core 0 asks twice for tile T, and the second copy takes an entry of its
       own. Core 1's single request hits both entries and merges into both, so
       T lands twice and core 1 completes early.
     - high
     - A lookup merges into the lowest-index gathering hit whose bit for that
       core is clear, and into that one only.
     - the bench's ``merge`` run (the same core twice, then one partner), the
       pipeline model with two entries of one key in ``make model``
   * - 9
     - The return path's second stage, at the west edge, needs each beat's mask
       from the table about 250 um away, about 480 um of wire in one cycle.
     - medium
     - The return path looks up no mask. The taps compare tags with records
       written at issue, and the beat-count table stands beside the return
       channel.
     - placed timing of the top's return path, the return-latency assertion
       in every run, and the latency of each column in the bench's ``timing``
       run
   * - 10
     - Holding a buffer from issue to drain gives a slice at most
       128 / (*R* + 139) beats a cycle. The slice and lookup figures as first
       defined had no valid window, or could not be met.
     - medium
     - The specification states the sustained bounds, and the three figures are
       defined over stated windows and traffic (pairs streaming at *R* = 40, a
       burst of 128 lookups, one 64-beat tile back to back).
     - the three figures of the bench's ``workload`` run and their goals in
       the limits
   * - 11
     - A spine register shared by all columns and placed east of column 0 makes
       column 0's beats double back, so about 1,740 signals cross one section
       of the spine instead of 1,300.
     - medium
     - Column 0 taps the bus ahead of the spine register, which stands at about
       x = 170 um, so every beat bit crosses each section once. The spine is
       sized for 1,740 signals all the same, on 65% of the M4 and M6 tracks
       (73.44 um), since a trial global route with the planned 60 um
       overflowed.
     - the global route of the top and its overflow in the run records
   * - 12
     - At 1.5 to 1.7 W/mm\ :sup:`2`, with one source point per bump, the top
       reads 2.5 to 2.9% of drop, over a 2.0% share. The SRAM view's power
       is 2.7 to 3.7 mW, and the limits' 2.5 mW comes on top of it.
     - medium
     - The shares are 0.5% in the slice and 2.5% in the top. The top is fed at
       points along the M9 straps under each pad. Idle buffers have their chip
       enable low, and the power budget is about 160 mW.
     - the sign-off IR check at both levels, the power figure in the README
   * - 13
     - The plan's 50% utilization (cells over the core less the macros) reads
       about two thirds in the sign-off figure, which counts the macros. Sizing
       by the wrong one moves the die by about 12%.
     - medium
     - The specification's utilization is the placed cells (taps in, fill and
       decap out, after global placement with scan) over the core area less the
       macro footprints, measured by a project script.
     - the floorplan check script in CI, the run records
   * - 14
     - In stepping B, slices 3 and 7 end on the new east edge, with no
       room for the east port buffers.
     - low
     - A 5 um margin east of the slices stays inside stepping B's outline.
     - the stepping B strip and kept-pin comparison script
   * - 15
     - The block is reset by ``rst_n`` in mid-traffic while the L2 agents keep
       the beats they still owe. Old beats then match new fetches that reuse
       their tags, and the cores' fill credits held before the reset are lost.
     - high
     - ``rst_n`` is the cluster reset and also resets the L2 port agents and the
       cores' fill ports. They discard the beats they owe and restart their
       credits from zero, and each core returns its initial credits after the
       reset window.
     - the bench's ``reset_core`` run, reset in mid-traffic with the L2
       agents dropping the beats they owe
   * - 16
     - A core with merging disabled could still merge into a gathering entry of
       an enabled core, and an entry that named it as a partner would wait for
       it until its timer expired.
     - medium
     - A lookup from a core with ``merge_enable`` clear does no compare. It
       takes an entry that accepts no merges and is ready at once. Only partners
       with merging enabled are waited for.
     - the bench's ``config`` run (merging disabled, before and after an
       enabled partner), the pipeline model in ``make model``
   * - 17
     - Read narrowly, the fix of case 7 keeps a younger entry off only the
       slices that the oldest blocked entry is still short of. In the pipeline
       model entry 0 holds tile A for slices 0 and 1 and waits for a buffer of
       slice 0. Younger unicast entries issue to slice 1 until its buffers are
       taken, then slice 0 frees a buffer and a new unicast entry takes it. The
       two slices trade places without end, and entry 0 never finds both open
       in one cycle.
     - high
     - A younger entry may not issue to any slice in the mask of the oldest
       ready entry that cannot issue.
     - the bench's ``broadcast`` run, the pipeline model in ``make model``
       (the narrow rule brings the trace back)
   * - 18
     - A lookup finds the table full and waits. If the round-robin grant moves
       on, the waiting lookup is refused in the cycle in which an entry frees,
       the next slice's lookup takes that entry, and the pattern repeats, so
       one core never gets an entry.
     - high
     - A lookup that waits on a full table keeps the table's lookup slot until
       it is placed.
     - the pipeline model in ``make model``, the bench's ``table_full`` run
   * - 19
     - ``rst_n`` cleared the time base's toggle synchronizer and its change
       detector while the ``ref_clk`` side ran on. A toggle that was high at
       the end of the reset then looked like a change, and the false tick
       expired a gathering timer one ``ref_clk`` period early.
     - medium
     - The toggle's synchronizer and change detector have no reset and keep
       tracking the toggle through ``rst_n``.
     - the bench's ``config`` run (defaults after a ``rst_n`` that ends at
       several phases of ``ref_clk``, with the toggle at either value)

Answers from the runs
---------------------

The rows whose "covered by" names a run are answered here, each with the run
that gave the figure (records in ``runs/``). The top's figures are those of
its signed-off layout (run mcc_top-05, commit a8626fd).

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - case
     - result
     - run
   * - 9
     - The return path meets timing with room at every stage. Worst setup
       slack at SS, placed (placement parasitics, ideal clocks) and routed
       (flat, extracted): port register to return register +191.5 /
       +196.7 ps; return register to the spine register and column 0's taps
       +410.4 / +352.5 ps; spine register to the taps +188.2 / +99.4 ps (a
       tap's clock gate enable); taps to the slice input registers, routed
       only, +398.5 ps. The six-cycle bound holds by assertion in every bench
       run.
     - ``make review-paths`` on run mcc_top-05
   * - merge loop (specification, "Merge loop")
     - Worst setup slack at SS of the paths into the pending entries: +48.9 ps
       placed and +12.4 ps routed (flat), ``u_pending.slice_open_q[4]`` to the
       clock gate enable of entry 12's payload. The loop's worst paths end at
       the entries' clock gate enables, which the clock reaches ahead of the
       flops, so they have less of the cycle; routing took about 17 ps from
       them in an earlier layout, which set the top's setup margin of 20 ps
       in the repair after the tree. Flat timing's worst path of the whole
       block, +9.2 ps, is the loop's branch into ``u_lookup_arb.after_last_q``.
       The design uses no SLVT cell (0% at both levels).
     - ``make review-paths``, ``make checks`` on run mcc_top-05
   * - 11
     - The spine's densest section outside the table (x = 198 um) is crossed
       by 1,375 nets, 51% of its 1,530 M4 and 1,147 M6 tracks (run
       mcc_top-01, whose record has the congestion map before and after the
       table's region). The final top's global route ends with 11 gcell edges
       one track over the adjusted capacity (4 on M2, 5 on M4, 2 on M6), 0.1%
       of the die above 100% of what detailed routing can fill (tightest 111%,
       in the table), and detailed routing with no violation.
     - mcc_top-01 (tracks, map), mcc_top-05 (final route)
   * - 12
     - Static IR drop, fed at points along the M9 straps under each pad: slice
       0.28% (share 0.5%), top 1.62% on VDD and 1.92% on VSS (share 2.5%).
       Power at TT, sign-off's figure: slice 13.50 mW (10.67 mW of it the
       SRAMs' views and the limits' 2.5 mW each); the whole block 129.9 mW,
       108.0 mW of it the eight slices, under the plan's 160 mW.
     - mcc_slice-04, mcc_top-05 (sign-off's ir and power checks)
   * - 13
     - Utilization as the specification defines it is 49.3% on the slice
       (8,917 cells, 1,460 um2 after global placement with scan); sign-off's
       figure, which counts the SRAMs, reads 76.6%.
     - ``make checks`` (utilization), mcc_slice-04
   * - 14
     - Stepping B is laid out in its 436.428 um die. Slices 3 and 7 end 6.08
       um inside the new east edge (the 5 um margin and the core margin), and
       the 288 ``pt_in`` port buffers have room: the placer puts them in the
       spine at x = 371 to 403 um, on the way to the pass-through's east stage,
       and the top routes with no violation. The comparison with stepping A
       passes: 1,620 north, 1,620 south and 1,069 west pins in place, the 288
       east pins 48.492 um further west at the same pitch (0.192 um), every
       slice in place, and no cell, pin or wire in the strip.
     - mcc_top-b-01, ``make compare-steppings``
