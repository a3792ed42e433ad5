speed 02: the layouts at 909 ps
===============================

This run carries out the plan of run record speed-01 on both levels of both
steppings at 909 ps, with the goals of commit 098d753. Each idea was judged at
the tree step (the flow's estimate after its repair) before routing; the
layouts that route are signed off by sign-off's timing alone first
(``signoff run ... --only slack,electrical`` with its own output folder), then
by the recording runs (``signoff run ... --record``, every check, without the
release bars). All runs on 4 threads for each flow run.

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
     - none

Results
-------

Each level's layout as built by commit 386b95d (the slice at commit 67676fc's
flow, which the later commits do not change).

.. list-table:: setup and hold, worst slack in ps, sign-off's timing (both modes; shift mode has more)
   :header-rows: 1

   * - level
     - release 1.2 at 1,000 ps
     - release 1.2 at 909 ps
     - at 909 ps, setup SS
     - at 909 ps, hold FF
   * - ``mcc_slice``
     - +114.6 / +1.4
     - +23.6 / +1.4
     - +38.8
     - +4.8
   * - ``mcc_top`` (A)
     - +33.9 / +6.1
     - -57.1 / +6.1
     - +1.8
     - +1.6
   * - ``mcc_top-b`` (B)
     - +41.2 / +6.9
     - -49.8 / +6.9
     - +15.3
     - +3.8
   * - flat, A (``make checks``)
     - +25.4 / +7.6
     - -65.6 / +7.6
     - +4.7
     - +4.7
   * - flat, B
     - +30.1 / +7.7
     - -60.9 / +7.7
     - +18.5
     - +2.6

.. list-table:: slack by path class at the top, worst in ps (sign-off's extraction, SS)
   :header-rows: 1

   * - class
     - A, release 1.2 at 909 ps
     - A, now
     - B, release 1.2 at 909 ps
     - B, now
   * - merge loop, the pending table's issue select
     - -57.1
     - +28.0
     - -47.8
     - +51.3
   * - merge loop into the pending table
     - -54.2
     - +10.4
     - -49.8
     - +25.6
   * - L2 request port paths
     - -48.7
     - +1.8
     - -47.4
     - +15.3
   * - L2 return port paths
     - +13.3
     - +31.4
     - +19.5
     - +27.0
   * - pass-through stages
     - +55.8
     - +85.5
     - +43.9
     - +74.5
   * - crossbar spine and tap stages
     - +63.2
     - above +100
     - +73.6
     - above +100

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
     - 1,141 (2.4%)
     - 0 (0%)
     - 655 (1.4%)
   * - placed cells
     - 8,177
     - 8,111
     - 46,309
     - 47,141
     - 45,950
     - 48,239
   * - of them: synthesized
     - 7,042
     - 7,005
     - 25,424
     - 25,723
     - 25,448
     - 25,201
   * - setup repair buffers
     - 305
     - 367
     - 12,771
     - 12,551
     - 12,582
     - 13,143
   * - remapped gates
     - 94
     - 74
     - 1,054
     - 1,274
     - 1,053
     - 2,014
   * - hold buffers
     - 219
     - 200
     - 1,450
     - 1,851
     - 1,339
     - 2,196
   * - clock tree buffers
     - 164
     - 112
     - 838
     - 842
     - 816
     - 814

The block's placed cells: A 47,141 + 8 x 8,111 = 112,029 (goal at most
117,311; release 1.2 111,725), B 48,239 + 64,888 = 113,127 (at most 116,934;
release 1.2 111,366).

Setup repair buffers by class at the top, now (A / B): crossbar spine and
taps 6,306 / 6,421, pass-through 1,945 / 1,958, merge loop 1,550 / 1,384,
lookup collection 858 / 1,006, L2 return 583 / 868, L2 request 575 / 674,
the table's other paths 386 / 451, its issue select 161 / 184, scan, reset
and other 187 / 197. The merge loop holds 250 fewer than in release 1.2 at
1,000 ps in A, and the pass-through 390 fewer; the spine's repeaters are
still the placer's, 6,306 against 6,227.

The slice's clock tree holds 112 buffers again (164 in release 1.2): the
slice synthesized at 909 ps places its fill port's output registers
differently, and its gated subtrees came out one level shallower.

Boundary clock skew at the slices (``make checks``): at most 13.7 ps (A) and
17.0 ps (B) at SS, within 30.

Other steps on these layouts: both tops proved equal to the RTL (``make
top-equiv``, EQUIVALENT), the stepping comparison passes, the pin-move table
is unchanged, and the hand-off views of both steppings were built and read
back (``make handoff``, ``handoff-check``). ``make views-1.1``: the pin orders
and the slice's LEF equal release 1.1's byte for byte; each top's LEF equals
release 1.1's but for the SLVT implant obstruction that an abstract of a
block with SLVT cells carries (``LAYER SLVTN`` and ``SLVTP`` over the
outline, four lines). The hand-off check reads the top's self-contained SDC
at FF with its conservative bound (the late mean arrival for an output's
minimum) and gives -3.4 ps of hold at ``l2_1_req_data[6]`` in stepping A,
where sign-off's timing of the same output gives +37.3 ps; an integrator
who times the block by the hand-off SDC sees that figure.

Pictures: ``speed-02-mcc_top.png``, ``speed-02-mcc_top-b.png`` and
``speed-02-mcc_slice.png`` in ``runs/``.

Not checked here
----------------

- The recording runs' figures are in the next section once they end; until
  then nothing but sign-off's timing and electrical checks, the project's own
  checks and the steps above ran on the tops.
- The windows of the DRC deck that sign-off did not draw.
- The margins at the top are thin: setup +1.8 ps and hold +1.6 ps in A. The
  flow is deterministic at a fixed thread count, so a rebuild gives the same
  layout, but any change to the top's inputs moves these figures.
