speed 02: the layouts at 909 ps
===============================

This run carries out the plan of run record speed-01 on both levels of both
steppings at 909 ps, with the goals of commit 098d753. Each idea was judged at
the tree step (the flow's estimate after its repair) before routing; the
layouts that route are timed by sign-off's timing alone first (``signoff run
... --only slack,electrical`` with its own output folder). The slice and the
tops of commit 386b95d then went to the recording runs (``signoff run ...
--record``, every check, without the release bars); the final tops of commit
4bde088 have had sign-off's slack, electrical, power, IR and DRC checks
alone so far (DRC: 216 of 1,078 windows in A and 194 of 968 in B, the default
draw, 0 violations in them; 49 and 46 minutes on 5 threads). All flow runs on 4 threads.

Steps
-----

On release 1.2's slice views (a scratch checkout, top of stepping A; the
flow's estimate after the tree step's repair, which aims at 20 ps):

.. list-table::
   :header-rows: 1

   * - step
     - worst setup after the tree, before repair
     - after the SLVT swap
     - after repair (estimate)
     - what limited it
   * - SDC at 909 ps and the SLVT swap alone
     - -89.5 ps
     - -60.5 ps (1,721 cells swapped)
     - -52.9 ps, 523 ends below the margin
     - the L2 request ready paths: the swap ran out of cells on them (the
       entry clock gates' enable, -53.0 ps, 148 ps of cells); the merge loop
       -38.1, its issue select -35.5 (the repair's own threshold swaps gave
       back 1,040 of the swapped cells where it found slack)
   * - and the L2 request queues beside their ports
     - -74.9 ps
     - -31.6 ps (1,769)
     - -11.3 ps
     - the ready paths into ``count_q`` and ``out_data_q`` (-9.5 ps),
       captured about 25 ps ahead of the mean clock arrival; merge loop
       +9.6, issue select +12.6
   * - and the registers behind the ready inputs toward the mean arrival,
       never past it
     - -81.8 ps
     - -31.6 ps (1,758)
     - -21.5 ps
     - only the entry clock gates moved (477 to 486 ps, to 520 to 539); every
       buffer took the registers at 542 to 544 ps past the mean of 556
   * - the same, up to 24 ps past the mean
     - -61.8 ps
     - +0.4 ps (1,664)
     - +11.2 ps, all classes
     - the ready paths, 26 endpoints under the margin

On the slice built at 909 ps and its views (``make`` in this checkout):

.. list-table::
   :header-rows: 1

   * - layout
     - after the tree, before repair / after the swap / after repair (estimate)
     - sign-off timing (setup SS / hold FF)
     - what was changed next
   * - slice
     - +36.3 ps, no endpoint below the margin (0 swaps)
     - +39.8 / +2.4 ps; with LVT clock gates +38.8 / +4.8 ps
     - none
   * - top A, clock gates RVT as synthesized
     - -45.7 / -26.5 / -20.2 ps
     - not run
     - the L2 return port's clock gate: ``l2_0_ret_valid`` to its enable,
       captured at a gate whose enable setup is 60 ps at SS in RVT (46 in
       LVT, 39 in SLVT): every clock gate made LVT before the tree, and the
       swap scores a failing endpoint's own gate or register for its setup
   * - top A, LVT clock gates
     - -80.7 / -1.6 / -0.6 ps
     - **+1.8 / +1.6 ps**
     - none
   * - top B, LVT clock gates
     - -62.0 / +1.4 / below the margin at 93 ends
     - +12.6 / **-4.7 ps**
     - five pass-through east stage registers missed hold at FF: their
       ``pt_in`` paths lost 25 ps from the flow's estimate to the extraction.
       Their registers take 28 ps of hold uncertainty in the repair after
       the tree in stepping B (``PASS_HOLD_UNCERTAINTY``); stepping A keeps
       18, and its DEF came out byte-identical
   * - top B, pass-through hold uncertainty 28 ps
     - as above
     - **+15.3 / +3.8 ps**
     - none; ``make slack-correlation ANALYSIS_LEVEL=top TOP_STEPPING=b
       CORR_CORNER=FF`` on this layout against the recording run's FF
       extraction: the data inputs' hold lost up to 28.1 ps from the
       estimate (22.8 at the 99th percentile), the most at
       ``u_passthru.east_stage_q[101]``, which the 28 ps cover
   * - the recording runs of these layouts (commit 386b95d)
     - 
     - the slice: ``SIGNOFF PASS`` (28 checks); top B: ``clocks`` failed,
       ``port_skew/func/SS``: ``u_l2_req_1.gen_queue[3].entry_q[38]`` at
       587.7 ps against a mean of 524.7, 63 ps past it where sign-off allows
       5% of the period (45.5 ps), 3 of 1,241 port registers over; top A's
       extraction put its entry registers 65.3 ps past the mean
     - the queues' entry clock gates had been delayed by 65 ps (the flow's
       estimate had them 10 ps short of the mean), and their registers stand
       a subtree below them: ``clock_ports.tcl`` now delays a gate only as
       far as its registers stay within the limit past the mean. Both tops'
       recording runs were stopped there, before their mutant, DRC and
       record checks ended; the slice's recording stands
   * - tops with the gates' registers bounded (commit 4bde088)
     - A -80.7 / +5.0 / +5.0 ps; B -57.6 / +0.1 ps, no gate delayed
     - **A +9.4 / +3.3 ps, B +8.7 / +4.0 ps**; every register of either
       top within 17 ps of the mean arrival at SS, TT and FF (sign-off's
       clock arrivals from the same runs)
     - none

Results
-------

Each level's layout as built by commit 4bde088 (the slice at commit 67676fc's
flow, which the later commits do not change). A clean clone of 4bde088 built
the same three DEFs byte for byte with ``make slice-place slice-gds
slice-views``, ``make top-synth`` and ``make top-place top-gds`` for each
stepping on 4 threads (the steps of ``make signoff``): slice eb7df8f5...,
top A 833afe7d..., top B 255b925d... (md5 of ``6_final.def``).

.. list-table:: setup and hold, worst slack in ps, sign-off's timing (both modes; shift mode has more)
   :header-rows: 1

   * - level
     - release 1.2 at 1,000 ps
     - release 1.2 at 909 ps
     - now, setup SS
     - now, hold FF
   * - ``mcc_slice``
     - +114.6 / +1.4
     - +23.6 / +1.4
     - +38.8
     - +4.8
   * - ``mcc_top`` (A)
     - +33.9 / +6.1
     - -57.1 / +6.1
     - +9.4
     - +3.3
   * - ``mcc_top-b`` (B)
     - +41.2 / +6.9
     - -49.8 / +6.9
     - +8.7
     - +4.0
   * - flat, A (``make checks``)
     - +25.4 / +7.6
     - -65.6 / +7.6
     - +6.3
     - +6.2
   * - flat, B
     - +30.1 / +7.7
     - -60.9 / +7.7
     - +7.2
     - +4.1

.. list-table:: slack by path class at the top, worst in ps (sign-off's extraction, SS)
   :header-rows: 1

   * - class
     - A, release 1.2 at 909 ps
     - A, now
     - B, release 1.2 at 909 ps
     - B, now
   * - merge loop, the pending table's issue select
     - -57.1
     - +30.7
     - -47.8
     - +34.8
   * - merge loop into the pending table
     - -54.2
     - +22.7
     - -49.8
     - +27.1
   * - L2 request port paths
     - -48.7
     - +9.4
     - -47.4
     - +8.7
   * - L2 return port paths
     - +13.3
     - +25.5
     - +19.5
     - +34.3
   * - pass-through stages
     - +55.8
     - +81.3
     - +43.9
     - +82.4
   * - crossbar spine and tap stages
     - +63.2
     - +88.7
     - +73.6
     - +97.1

.. list-table:: SLVT share, placed cells and setup repair buffers
   :header-rows: 1

   * - figure
     - slice, release 1.2
     - slice, now
     - top A, release 1.2
     - top A, now
     - top B, release 1.2
     - top B, now
   * - SLVT cells (``check_slvt``)
     - 0 (0%)
     - 0 (0%)
     - 0 (0%)
     - 867 (1.8%)
     - 0 (0%)
     - 1,667 (3.4%)
   * - placed cells
     - 8,177
     - 8,111
     - 46,309
     - 47,716
     - 45,950
     - 48,556
   * - of them: synthesized
     - 7,042
     - 7,005
     - 25,424
     - 25,576
     - 25,448
     - 25,594
   * - setup repair buffers
     - 305
     - 367
     - 12,771
     - 13,065
     - 12,582
     - 13,896
   * - remapped gates
     - 94
     - 74
     - 1,054
     - 1,421
     - 1,053
     - 1,487
   * - hold buffers
     - 219
     - 200
     - 1,450
     - 1,921
     - 1,339
     - 1,894
   * - clock tree buffers
     - 164
     - 112
     - 838
     - 840
     - 816
     - 809

The block's placed cells: A 47,716 + 8 x 8,111 = 112,604 (goal at most
117,311; release 1.2 111,725), B 48,556 + 64,888 = 113,444 (at most 116,934;
release 1.2 111,366).

Setup repair buffers by class at the top, now (A / B): crossbar spine and
taps 6,307 / 6,608, pass-through 2,350 / 1,923, merge loop 1,458 / 1,473,
lookup collection 885 / 1,928, L2 return 777 / 551, L2 request 572 / 630,
the table's other paths 384 / 404, its issue select 149 / 179, scan, reset
and other 183 / 200. The merge loop holds 340 fewer than in release 1.2 at
1,000 ps in A; the spine's repeaters are still the repair's, 6,307 against
6,227, and move between placements as before (stepping B's lookup
collection took 1,928 against A's 885).

The slice's clock tree holds 112 buffers again (164 in release 1.2): the
slice synthesized at 909 ps came out with its gated subtrees one level
shallower.

Boundary clock skew at the slices (``make checks``): at most 10.5 ps (A) and
19.6 ps (B) at SS, within 30.

Power at TT on sign-off's workload at 1.1 GHz (sign-off's power and IR
checks alone on these layouts; the slice's from its recording run): slice
10.40 mW (9.93 at 1.0 GHz), of which the SRAMs' allowance 5.00, SRAM
Liberty power 2.41, registers 1.59, logic 0.69, clock tree 0.62; top A
106.75 mW (goal at most 108.6), of which the eight slices 83.20 and the
top's own 23.54: setup repair buffers 8.52, registers 7.44, clock tree 4.22,
port buffers 1.39, logic 1.31; top B 106.37 mW (at most 108.4), the top's
own 23.17. Outside the SRAMs' allowance, the block's power is 66.75 mW (A)
and 66.37 mW (B) at 1.1 GHz against 60.6 and 60.4 at 1.0 GHz: 1.10 times.
Leakage at TT is 0.039 mW at the top of A (0.022 in release 1.2), with
the SLVT cells. Static IR drop: slice 0.19%, top 1.50% (A) and 1.51% (B),
VSS the worse rail.

Other steps on these layouts: both tops proved equal to the RTL (``make
top-equiv``, EQUIVALENT), the stepping comparison passes, the pin-move table
is unchanged, and the hand-off views of both steppings were built and read
back (``make handoff``, ``handoff-check``). ``make views-1.1``: the pin orders
and the slice's LEF equal release 1.1's byte for byte; each top's LEF equals
release 1.1's but for the SLVT implant obstruction that an abstract of a
block with SLVT cells carries (``LAYER SLVTN`` and ``SLVTP`` over the
outline, four lines). The hand-off check reads each top's self-contained SDC
with its conservative bound (the late mean arrival for input maxima and
output minima) and gives setup +7.4 ps and hold -2.8 ps in stepping A (at
``l2_1_req_data[25]``, FF) and setup +4.7 ps and hold -7.4 ps in stepping B
(at ``l2_0_req_data[31]``, FF; -0.4 ps at SS): the L2 request data outputs,
whose registers the swap made SLVT for their ready paths, so that their
clock-to-output is shorter at FF. Sign-off's timing of the same outputs,
which refers each budget to the register nearest the mean, has positive
hold; an integrator who times the block by the hand-off SDC sees those
figures.

Pictures: ``speed-02-mcc_top.png``, ``speed-02-mcc_top-b.png`` and
``speed-02-mcc_slice.png`` in ``runs/``.

Not checked here
----------------

- The recording runs of the final tops ran later, from the checkout of
  commit b3984a3 (records and documents only changed since 4bde088), side by
  side on 7 threads each: ``mcc_top`` and ``mcc_top-b`` each ended ``SIGNOFF
  PASS`` (29 checks; clocks, mutants, gate-level simulation, LVS, DRC's
  default windows and the goals among them) in 1 h 56 min and 1 h 59 min,
  with the figures above, now release 1.3's rows in ``runs/signoff.csv``
  (commit 557c17c; excerpts in ``runs/signoff-record-4bde088.txt``). The
  mutant survivor at the top is the one of releases 1.0 to 1.2
  (``rtl/mcc_rotator.sv`` line 93).
  The release run of 1.3 from a clean checkout of commit 557c17c then
  rebuilt these layouts byte for byte and signed off every level with the
  release bars (``runs/signoff-release-557c17c.txt``).
- The windows of the DRC deck that sign-off did not draw. A second draw
  (``--seed 1``) on these layouts took 36 windows of the slice, 216 of top A
  and 194 of top B, each with 0 violations (8 min 39 s, 62 min 12 s and
  59 min 1 s); sign-off does not say which windows the draws share.
- The margins at the top stay thin (setup +8.7 ps in B, hold +3.3 ps in A).
  The flow is deterministic at a fixed thread count, so a rebuild gives the
  same layouts (above), but any change to the top's inputs moves them.
