Run records
===========

Each row is one run that decided something. WNS, TNS and hold are the
sign-off figures where a sign-off ran, otherwise the flow's own report at the
stage reached, at SS for setup and FF for hold. Area is the die, or the cell
area where no die was fixed yet. The records beside this file give the paths,
causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - mcc_slice-00 (sizing)
     - fd58c2c
     - mcc_slice
     - global placement, QUEUE_DEPTH 12, 16, 24
     - 0 (+23.7, +37.8, +9.75 slack)
     - 0
     - not run
     - not run
     - not run
     - 8,033 / 8,182 / 8,753 placed cells
   * - mcc_top-00 (placement)
     - d766027
     - mcc_top
     - placement, stand-in slice views
     - 0 (-128 before repair)
     - 0
     - not run
     - about 4% of the die in a trial global route
     - not run
     - 484.92 x 222.48 um
   * - mcc_slice-01 (clock tree)
     - 51e48a7
     - mcc_slice
     - clock tree with repair
     - +82.6 slack
     - 0
     - +6.9 (758 buffers)
     - not run
     - not run
     - 75.3% with macros
   * - mcc_slice-02 (route and sign-off)
     - 51e48a7
     - mcc_slice
     - full sign-off, 26 of 28 checks pass
     - +87.5 slack
     - 0
     - +8.7 (FF)
     - 1 gcell edge by 1 track after repair
     - 0
     - 90.72 x 67.50 um (6,124 um2), 1,542 um2 of cells
   * - mcc_slice-03 (sign-off)
     - 710efd6
     - mcc_slice
     - SIGNOFF PASS, 28 checks
     - +87.5 slack
     - 0
     - +8.7 (FF)
     - 1 gcell edge by 1 track after repair
     - 0
     - 90.72 x 67.50 um, 9,698 placed cells, 49.3% utilization
   * - mcc_top-01 (congestion)
     - e01abfc
     - mcc_top
     - placement and trial global route
     - +26, then +49 (flow)
     - 0
     - not run
     - 68,197 tracks, then 5
     - not run
     - 484.92 x 219.24 um
   * - mcc_top-02 (clock tree)
     - e01abfc
     - mcc_top
     - clock tree with repair
     - -92 with trees below the taps only, then +15.0 (flow)
     - 0
     - -89, then +15.0 (flow)
     - not run
     - not run
     - 811 clock buffers, 2,607 hold buffers
   * - mcc_top-03 (route)
     - e01abfc
     - mcc_top
     - GDS, sign-off timing checks
     - +16.7 slack
     - 0
     - +1.2 (FF); -422 in shift before its crossing bound
     - 15 gcell edges by 1 track, free tracks left
     - 0 router violations
     - 47,736 cells
   * - mcc_top-04 (sign-off)
     - 9c958fa
     - mcc_top
     - full sign-off (see the record)
     - +23.9 slack
     - 0
     - +9.5 (FF)
     - 9 gcell edges by 1 track, free tracks left
     - 0 router violations
     - 484.92 x 219.24 um, 49,625 cells
   * - checks-01 (own scripts)
     - 9c958fa
     - both
     - make checks on the routed levels
     - flat +11.4 slack (SS)
     - 0
     - flat +3.3 (FF)
     - n/a
     - n/a
     - boundary skew 36.8 ps at SS (limit 30)
   * - mcc_slice-04 (SRAM clock)
     - 995ad5f
     - mcc_slice
     - full sign-off, SIGNOFF PASS
     - +86.4 slack
     - 0
     - +7.2 (FF)
     - 1 gcell edge by 1 track; 1.1% of the die above 100% (tightest 108%)
     - 0 router violations, DRC 0
     - 90.72 x 67.50 um, 9,520 cells
   * - mcc_top-05 (boundary clock)
     - a8626fd
     - mcc_top
     - full sign-off, SIGNOFF PASS
     - +17.4 slack
     - 0
     - +10.9 (FF)
     - 11 gcell edges by 1 track; 0.1% of the die above 100%
     - 0 router violations, DRC 0
     - 484.92 x 219.24 um, 49,698 cells
   * - checks-02 (own scripts)
     - a8626fd
     - both
     - make checks on the routed levels of mcc_slice-04 and mcc_top-05
     - flat +9.2 slack (SS)
     - 0
     - flat +9.3 (FF)
     - n/a
     - n/a
     - boundary skew at most 14.9 ps at SS, 8.6 ps at FF (limit 30)
   * - mcc_top-b-01 (stepping B)
     - a0a4a5f
     - mcc_top-b
     - full sign-off, SIGNOFF PASS
     - +16.6 slack
     - 0
     - +8.3 (FF)
     - 8 gcell edges by 1 track; 0.1% of the die above 100%
     - 0 router violations, DRC 0 (194 of 968 windows)
     - 436.428 x 219.24 um, 48,506 cells
   * - checks-03 (stepping B)
     - 59840bf
     - both
     - make checks on mcc_slice-04 and mcc_top-b-01
     - flat +5.3 slack (SS)
     - 0
     - flat +9.3 (FF)
     - n/a
     - n/a
     - boundary skew at most 22.8 ps at SS, 11.2 ps at FF (limit 30)
   * - release-1.0 (clean checkout, release bars)
     - fa3e2d8
     - all: mcc_slice, mcc_top, mcc_top-b
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout: SIGNOFF PASS at
       every level, own checks 7 of 7 on each stepping, hand-off views built
       and checked (signoff-release-fa3e2d8.txt)
     - slice +86.4, A +17.4, B +16.6 slack (SS)
     - 0
     - slice +7.2, A +10.9, B +8.3 (FF)
     - layouts of mcc_slice-04, mcc_top-05, mcc_top-b-01, byte-identical
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 6,123.6 / 106,314 / 95,682 um2
   * - drc-01 (other DRC draws)
     - fa3e2d8, 51de502
     - all: mcc_slice, mcc_top, mcc_top-b
     - sign-off's DRC alone, seeds 1 to 3 on the slice and 1 and 2 on each top
       (drc-01-other-draws.rst)
     - n/a
     - n/a
     - n/a
     - layouts of the release run
     - 0 in every draw (36 of 70, 216 of 1,078, 194 of 968 windows each)
     - n/a
   * - eco1-01 (ECO 1, first method)
     - 9add10c
     - mcc_top, mcc_top-b
     - ECO stage, then sign-off's equiv, slack and electrical: flops' roles
       swapped, equiv FAIL on 20 registers (eco1-01-timeout-reset.rst)
     - A +17.4, B +16.6 slack (SS)
     - 0
     - A +10.7, B +8.3 (FF)
     - six nets rerouted, no cell changed
     - 0 router violations
     - release 1.0's outlines
   * - eco1-01 (ECO 1)
     - 7f56b5d
     - mcc_top, mcc_top-b
     - ECO stage: reset gates of timeout bits 4 and 5 exchanged; sign-off's
       equiv, rtl and frozen pass, own checks 7 of 7 on each stepping
       (eco1-01-timeout-reset.rst)
     - A +17.4, B +16.6 slack (SS), in release-1.1
     - 0
     - A +10.7, B +8.3 (FF), in release-1.1
     - ten nets rerouted, no cell added, removed, resized or moved
     - 0 router violations
     - release 1.0's outlines
   * - release-1.1 (clean checkout, release bars)
     - a1a8024
     - all: mcc_slice, mcc_top-eco1, mcc_top-b-eco1
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout: release 1.0's
       layouts rebuilt byte for byte, ECO 1 on both tops, SIGNOFF PASS at
       every level, own checks 7 of 7 on each ECO'd stepping, hand-off of both
       built and checked (signoff-release-a1a8024.txt)
     - slice +86.4, A +17.4, B +16.6 slack (SS)
     - 0
     - slice +7.2, A +10.7, B +8.3 (FF)
     - layouts of mcc_slice-04 and eco1-01
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 6,123.6 / 106,314 / 95,682 um2
   * - power-01 (analysis of release 1.1)
     - 0cee188
     - mcc_slice, mcc_top, mcc_top-b
     - release 1.1's layouts and sign-off reports read: power by class, the
       flow-added cells traced to their causes, the placement estimate of
       slack against sign-off's extraction; the plan and goals of release 1.2
       (power-01-analysis.rst)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 125,858 / 124,666 placed cells (block, A / B)
   * - mcc_slice-05 (recovery)
     - 0cee188
     - mcc_slice
     - routed, signed off with --record: SRAM clock gate, margins from the
       correlation, delay cells for hold, inputs-only port buffers
       (mcc_slice-05-recovery.rst)
     - +114.6 slack (SS)
     - 0
     - +1.4 (FF)
     - 0
     - 0 (36 of 70 windows)
     - 8,177 placed cells, 9.93 mW
   * - mcc_top-06 (recovery)
     - 0cee188
     - mcc_top, mcc_top-b
     - routed on the slice of mcc_slice-05, signed off with --record: hold
       margin from the correlation, delay cells for hold and at the data
       inputs' port buffers (mcc_top-06-recovery.rst)
     - A +33.9, B +41.2 slack (SS)
     - 0
     - A +6.1, B +6.9 (FF)
     - 0
     - 0 (216 of 1,078, 194 of 968 windows)
     - A 46,309 / B 45,950 placed cells; block 100.6 / 100.4 mW
   * - release-1.2 (clean checkout, release bars)
     - d0311cb
     - all: mcc_slice, mcc_top, mcc_top-b
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout: the layouts of
       mcc_slice-05 and mcc_top-06 rebuilt byte for byte, SIGNOFF PASS at
       every level with release 1.2's goals and records, own checks 7 of 7 on
       each stepping, hand-off of both built and checked, hand-off LEFs and
       pin orders equal to release 1.1's (signoff-release-d0311cb.txt)
     - slice +114.6, A +33.9, B +41.2 slack (SS)
     - 0
     - slice +1.4, A +6.1, B +6.9 (FF)
     - layouts of mcc_slice-05 and mcc_top-06
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 8,177 / 46,309 / 45,950 placed cells; block 100.6 / 100.4 mW
   * - speed-01 (release 1.2 timed at 909 ps)
     - a3c5fcf
     - mcc_slice, mcc_top, mcc_top-b, flat
     - release 1.2's release-run layouts timed at 909 ps by sign-off's slack
       check alone: failing endpoints by path class, depth, cell and wire
       delay, repair buffers by class; the plan and goals of release 1.3
       (speed-01-analysis.rst)
     - slice +23.6, A -57.1, B -49.8, flat -65.6 / -60.9
     - 459 (A) / 521 (B) failing endpoints
     - slice +1.4, A +6.1, B +6.9 (FF)
     - layouts of release 1.2
     - not run
     - 8,177 / 46,309 / 45,950 placed cells
   * - speed-02 (layouts at 909 ps)
     - 4bde088
     - mcc_slice, mcc_top, mcc_top-b
     - routed at 909 ps: SLVT swap after the tree, LVT clock gates, the L2
       request queues beside their ports, the ready inputs' registers toward
       the mean clock arrival (gates bounded by their registers after the
       recording run of the previous tops failed port skew); recording runs
       of the slice and both tops SIGNOFF PASS (28, 29, 29 checks; the tops'
       from commit b3984a3's checkout, rows in commit 557c17c)
       (speed-02-layouts.rst, signoff-record-4bde088.txt)
     - slice +38.8, A +9.4, B +8.7 (SS); flat A +6.3, B +7.2
     - 0
     - slice +4.8, A +3.3, B +4.0 (FF)
     - 0 (router)
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 8,111 / 47,716 / 48,556 placed cells; SLVT 0 / 1.8 / 3.4%; block
       106.75 / 106.37 mW at 1.1 GHz
   * - release-1.3 (clean checkout, release bars)
     - 557c17c
     - all: mcc_slice, mcc_top, mcc_top-b
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (2 h 5 min 33 s):
       the layouts of speed-02 rebuilt byte for byte, SIGNOFF PASS at every
       level (29, 30, 30 checks) with release 1.3's goals and records, own
       checks 7 of 7 on each stepping, hand-off of both built and checked,
       views-1.1 and the pin-move table pass (signoff-release-557c17c.txt)
     - slice +38.8, A +9.4, B +8.7 (SS); flat A +6.3, B +7.2
     - 0
     - slice +4.8, A +3.3, B +4.0 (FF)
     - layouts of speed-02
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 8,111 / 47,716 / 48,556 placed cells; block 106.75 / 106.37 mW at
       1.1 GHz
   * - mcc_top-07 (merge rule)
     - acde698
     - mcc_top, mcc_top-b (release 1.3's slice)
     - both tops rebuilt with the mended merge rule (RTL of 8bf4dcb) by
       release 1.3's flow, then a timing ECO on the routed database (A: 1
       SLVT swap and 48 hold cells; B: 40 SLVT swaps); recording runs of both
       tops SIGNOFF PASS (29 checks each) after a full run of the slice
       (mcc_top-07-merge-rule.rst, signoff-record-acde698.txt)
     - A +17.5, B +10.9 (SS); flat A +10.5, B +5.8
     - 0
     - A +3.8, B +6.4 (FF)
     - 0 (router)
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 8,111 / 46,857 / 46,570 placed cells; SLVT 0 / 1.9 / 1.6%; block
       107.17 / 106.63 mW at 1.1 GHz
   * - release-1.4 (clean checkout, release bars)
     - c52eabb
     - all: mcc_slice, mcc_top, mcc_top-b
     - make signoff SIGNOFF_RELEASE=1 from a clean checkout (1 h 26 min 36 s):
       the layouts of mcc_top-07 rebuilt byte for byte, SIGNOFF PASS at
       every level (29, 30, 30 checks) with release 1.3's goals and release
       1.4's records, own checks 7 of 7 on each stepping, hand-off of both
       built and checked, views-1.1 and the pin-move table pass
       (signoff-release-c52eabb.txt)
     - slice +38.8, A +17.5, B +10.9 (SS); flat A +10.5, B +5.8
     - 0
     - slice +4.8, A +3.8, B +6.4 (FF)
     - layouts of mcc_top-07
     - 0 (36 of 70, 216 of 1,078, 194 of 968 windows)
     - 8,111 / 46,857 / 46,570 placed cells; block 107.17 / 106.63 mW at
       1.1 GHz

Release checksums: ``release-1.0.md5`` holds the final DEFs of release 1.0's
release run (commit fa3e2d8), and ``release-1.1.md5`` those of release 1.1's
release run (commit a1a8024, ``signoff-release-a1a8024.txt``, "final DEFs,
md5": the slice and the two ECO'd tops). ``release-1.2.md5`` holds those of
release 1.2's release run (commit d0311cb, ``signoff-release-d0311cb.txt``,
"final DEFs, md5": the slice and both tops), for rebuilding it with ``make``
from a clean checkout of that commit. ``release-1.3.md5`` holds those of
release 1.3's release run (commit 557c17c, ``signoff-release-557c17c.txt``),
which equal the layouts of commit 4bde088 (run record speed-02), and
``release-1.4.md5`` those of release 1.4's release run (commit c52eabb,
``signoff-release-c52eabb.txt``), which equal the layouts of run record
mcc_top-07.
``release-1.1-views.md5`` holds the
checksums of release 1.1's hand-off LEFs (both tops and the slice) and pin
orders from the same run, under the paths where ``make handoff`` writes a
later release's, for ``make views-1.1``.
