Monocacy-MCC design review
==========================

The design review of the plan looked for three kinds of failure: in ordinary
operation, at the limits (with errors and mode changes), and against the
budgets. Each case below is a failing case worked through the plan, and each was
fixed in the plan. The *Monocacy-MCC specification* and the *Monocacy-MCC
interface* carry the fixes. Cases 15 and 16 were added later. Cases 17 and 18
come from the pipeline model and case 19 from the bench.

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

Answers from runs and tests
---------------------------

Every case is answered here with the run or test that gave the result. The
bench and the models were run at commit ab35f60. There ``make bench`` passed all
twelve runs of the design file in Verilator, and ``make model`` passed both
Murphi models, the message model with 1,289,804 states and the pipeline model
with 515,376. A bench run is named by its plusargs (``+test=merge +seed=2``),
and the bench binary runs one of them alone. The assertions named below are
compiled into every bench run, which fails on any of them. The models are small
(two cores or slices and two entries), so they check the rules and not the
sizes. Where a row says that a copy of a model failed, the copy had the
constants that the model's own comments name, and it stopped on the assertion
given. The top's figures are those of its signed-off layout (run mcc_top-05,
commit a8626fd), with records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - case
     - result
     - run or test
   * - 1
     - Passed. The ``merge`` run sends a partner after the first copy's entry
       has timed out and issued, which made a second fetch (the lone copy
       issued 78 cycles after acceptance, timeout 4). It then sends a partner
       in each cycle from 14 cycles before the entry issues to one cycle after:
       9 merged and 7 took a fetch of their own, and every copy was written in
       full, with the row, byte mask and data of each fill write checked. The
       assertion ``no_merge_into_issue`` (``rtl/mcc_pending.sv``) held in every
       run. The pipeline model passed, its invariant "every placed lookup sits
       in exactly one entry" included, and the message model's cover "a late
       partner gathers beside the issued entry of its key" was hit 56,864
       times.
     - bench ``merge`` (``+test=merge +seed=2``), ``make model``
   * - 2
     - Passed. The ``merge`` run merges a 256-byte and a 2048-byte copy in both
       orders, and eight copies of 256 to 2048 bytes in one cycle. Each tile
       made one fetch of 64 beats, and every fill write had the row, byte mask
       and data of its own copy. A row past a copy's end would start no
       outstanding copy in the reference model and fail the run. The message
       model passed with partners of 4 and 1 bytes at different offsets. Its
       cover "a merged fetch is longer than one of its copies" was hit 34,688
       times, and its assertions "byte outside the copy written" and "last beat
       before the copy's own beats" held.
     - bench ``merge`` (``+test=merge +seed=2``), ``make model``
   * - 3
     - Passed. The ``table_full`` run sends 48 copies (six for each core, each
       naming a partner that never asks for its tile) once with ``ref_rst_n``
       held and once with ``ref_clk`` stopped 100 cycles before. Both times the
       first copy of every core was requested within 40 cycles of its
       acceptance. With the time base running and a timeout of 200 periods,
       the full table forced out at least 16 of 32 lone copies within 600
       cycles, as the run requires. The message model passed rumur's deadlock
       check (``--deadlock-detection stuck``) from start states with the time
       base stopped and running, and its cover "a lookup waits on a full table"
       was hit 72,400 times.
     - bench ``table_full`` (``+test=table_full +seed=5``), ``make model``
   * - 4
     - Passed. The ``reset_core`` run asserts ``rst_n`` alone at every cycle
       offset of a merged transfer near its request (+8), last beat (+91) and
       last write (+166), at every fourth offset between them, and at six
       points of random traffic. After each reset every core presents a
       descriptor in the first cycle after the reset window, and a
       configuration packet arrives. The core and L2 agents fail a run if any
       ready, fill, done, request or credit output is high inside the window,
       or if a descriptor presented across the reset is not accepted within
       three cycles of its end. The testbench compares ``pt_out`` with
       ``pt_in`` of two edges earlier at every edge of every run, resets
       included. The ``reset_both`` run passed six overlaps of both resets in
       random traffic.
     - bench ``reset_core`` (``+test=reset_core +seed=8``) and
       ``reset_both`` (``+test=reset_both +seed=10``)
   * - 5
     - Passed. In the ``merge`` run core 5 sends a last copy of phase 3 whose
       tile is held back for 200 cycles, a second last copy of phase 3 and then
       one of phase 0. The reference model fails a run if a core has another
       descriptor accepted while one waits for the done of its phase, if a done
       comes for a phase with no complete barrier, or if a complete barrier has
       no done within 64 cycles. The assertion "phase N enqueued while blocked"
       (``rtl/mcc_phase_count.sv``) held in every run. The message model
       passed, with its cover "a descriptor is held for a phase in use" hit
       3,144 times.
     - bench ``merge`` (``+test=merge +seed=2``), ``make model``
   * - 6
     - Passed. The ``workload`` run gave ``l2_beats_per_kcycle`` 2000.0
       against the limit of 1900. The assertion ``one_channel``
       (``rtl/mcc_xbar_tap.sv``), that at most one channel matches a slice's
       record, held in every run. The reference model fails any fetch sent to
       a port that had 8 or more beats outstanding above the other over the 16
       edges before, and none did. Both models' invariant "a slice is the
       destination of at most one fetch in flight" held.
     - bench ``workload`` (``+test=workload +seed=1``), every bench run,
       ``make model``
   * - 7
     - Passed. In the ``broadcast`` run a tile for all eight cores, sent among
       unicast streams of cores 1, 3 and 6, was requested 256 cycles after its
       last copy was accepted in each of three rounds (the run's bound is 600).
       With every slice holding two landed tiles and reopening one at a time,
       the broadcast was requested 56 cycles after the last core got its
       credits back, and none of the 16 unicast copies accepted after it went
       first. The pipeline model passed its liveness "the table can always
       drain" and its assertion "oldest ready entry overtaken on its slices",
       which allows no overtaking, and its cover "a broadcast entry is ready
       and blocked" was hit 175,536 times.
     - bench ``broadcast`` (``+test=broadcast +seed=7``), ``make model``
   * - 8
     - Passed. In the ``merge`` run core 6 asks twice for one tile and core 7
       once after them. The tile made two fetches, the first within 40 cycles
       of core 7's acceptance, and core 7's copy was written once (a second
       landing would start no outstanding copy and fail the run). The pipeline
       model passed with its invariant "every placed lookup sits in exactly one
       entry", and its cover "two gathering entries share a key" was hit 60,048
       times. The message model's cover "one core holds two entries for one
       key" was hit 768 times.
     - bench ``merge`` (``+test=merge +seed=2``), ``make model``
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
   * - 10
     - Passed. The ``workload`` run gave the three figures over their stated
       windows: ``l2_beats_per_kcycle`` 2000.0 (pairs streaming 2048-byte
       tiles at an L2 latency of 40, over the middle three quarters of 6,144
       beats), ``lookups_per_kcycle`` 1000.0 (acceptances 32 to 96 of a burst
       of 128 lookups) and ``slice_beats_per_kcycle`` 1000.0 (one 64-beat tile
       back to back). The top's limits set their goals at 1900, 950 and 950.
     - bench ``workload`` (``+test=workload +seed=1``)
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
   * - 15
     - Passed. The ``reset_core`` run resets the block twice while L2 still
       owes beats of a merged 64-beat fetch (after 10 and after 40 of them
       have returned). The L2 agents drop what they owe, the first fetch after
       the reset took the same tag and port, and its beats reached only its own
       copies. After every reset of every run the L2 agents require all six
       return credits within 12 cycles of the window, and the core agents hand
       out their initial fill credits again. The message model passed with the
       L2 agents dropping their beats at reset, and a copy with
       ``L2_DROPS_BEATS_AT_RESET`` false failed on "tag outstanding twice".
     - bench ``reset_core`` (``+test=reset_core +seed=8``), ``make model``
   * - 16
     - Passed. In the ``config`` run core 4 has merging disabled and asks for
       a tile before and then after core 5, which names it as a partner. Each
       order made two fetches, each requested within 40 cycles of its copy's
       acceptance against a timeout of 100 periods. The assertion
       ``ready_matches_state`` (``rtl/mcc_pending.sv``) held in every run. The
       pipeline model, which toggles ``merge_enable`` of one core at any time,
       passed with its invariant "a no-merge entry holds only its own core",
       and its cover "a no-merge entry waits to issue" was hit 24,840 times.
     - bench ``config`` (``+test=config +seed=4``), ``make model``
   * - 17
     - Passed. In the ``broadcast`` run the broadcast waits for slices that
       reopen one at a time (case 7), and no later copy was requested before
       it. A further part checks that only the oldest blocked entry keeps
       others off its slices: with slice 0 busy and two entries waiting for
       it, a unicast copy for idle slice 1 was requested within 40 cycles, and
       the fetches carried the tags that the run expects. The pipeline model
       passed with the whole-mask rule, and a copy with ``RESERVE_WHOLE_MASK``
       false and ``OVERTAKE_LIMIT`` 2 failed on "oldest ready entry overtaken
       on its slices".
     - bench ``broadcast`` (``+test=broadcast +seed=7``), ``make model``
   * - 18
     - Passed. In the ``table_full`` run cores 0 and 5 in turn wait on a full
       table while the other seven cores press with unicast copies for 1500
       cycles. Each waiting copy was requested 34 cycles after its acceptance
       (the run's bound is 72), before any of the pressing copies. With the
       oldest entry ready but blocked on its slice, the waiting copy was
       requested 8 cycles after the beat that freed an entry. The assertion
       ``grant_held`` (``rtl/mcc_lookup_arb.sv``) held in every run. The
       pipeline model passed, and a copy with ``HOLD_GRANT`` false and
       ``PASS_LIMIT`` 2 failed on "waiting lookup passed by another slice".
     - bench ``table_full`` (``+test=table_full +seed=5``), ``make model``
   * - 19
     - Passed. The ``config`` run sets timeouts of 40 to 43 with merging off,
       then ends a ``rst_n`` at four phases of ``ref_clk``, which the run
       chooses so that the toggle is left at either value. Each time a lone
       copy issued 319, 312, 325 and 318 cycles after acceptance, inside the
       run's window of 300 to 336 cycles for the default timeout of 16, and a
       pair merged. In the ``reset_both`` run a lone copy after both resets
       issued after 324 cycles.
     - bench ``config`` (``+test=config +seed=4``), ``reset_both``
       (``+test=reset_both +seed=10``)
