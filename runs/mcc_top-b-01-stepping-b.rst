mcc_top-b run 01: stepping B laid out and signed off
=====================================================

Stepping B is stepping A with the east strip cut off, 436.428 um wide in place
of 484.92 um. We built it from the same synthesized netlist and the slice
views of run mcc_slice-04, with the flow of commit a0a4a5f, which is stepping
A's flow of run mcc_top-05 unchanged (``make top-place top-gds
TOP_STEPPING=b``, 4.5 minutes on 4 threads). No setting differs between the
steppings but the outline. The floorplan scripts work out every position from
the outline, so the slices, the spine, the clock trunk and the north, south and
west pins come out where they are in stepping A.

Floorplan decisions
-------------------

* The die is stepping A's less the strip. Stepping A keeps the strip free of
  rows, so stepping B has the same rows, taps and end caps (5,493) and nothing
  to move.
* The ``pt_in`` pins move west with the edge and keep their order and pitch.
  The pass-through's east stage is guided to about 150 um from the east edge in
  either stepping, so it moves 48.5 um west with the edge (x = 283 to 288 um
  in place of 332 to 337 um). The ``pt_in`` wire from pin to stage stays about
  150 um long and the 500 ps ``pt_in`` budget holds with the same margin; the
  wire from the east to the west stage gets shorter (136 um in place of
  185 um). The bus keeps its two stages.
* The placer puts the ``pt_in`` port buffers in the spine at x = 371 to 403 um,
  on the way to the east stage, where stepping A has them at the strip's edge
  (x = 430 to 435 um). The 5 um east margin is left free.
* The M8 and M9 mesh keeps the bump grid. The VDD strap at x = 462.5 um and
  the VSS strap at x = 437.5 um fall in the strip, so the east 24 um (VDD) and
  49 um (VSS) are fed through M7 from the straps at 412.5 and 387.5 um.
  Stepping B's sign-off configuration has 126 feed points on VDD and 96 on
  VSS, against 140 and 108 in stepping A. The worst drop lies inside slices 1
  and 6 in both steppings, not at the east edge, and is the same to 0.01%.
* The clock trunk is sized on stepping B's width in both steppings and ends
  at column 3's tap. The clock balance gave one slice (u_slice_1) a BUFx2 in
  front of its clock pin, where stepping A's build gave two slices one::

     clock balance: u_slice_1 clock pin from 326 to 349 ps by BUFx2_ASAP7_75t_L, target 339 (347 boundary registers at 510 less 171)
     clock balance: u_slice_3 clock pin at 334 ps, target 340 (347 boundary registers at 511 less 171); BUFx2_ASAP7_75t_L would give 356, none kept

Comparison with stepping A
--------------------------

``make compare-steppings`` on the two routed tops::

   dies: A 484.920 x 219.240 um, B 436.428 x 219.240 um, strip 48.492 um
   pins compared: east 288, north 1620, south 1620, west 1069
   east pins: 288, from y 82.064 to 137.168 um, pitch 0.192 um, moved west by 48.492 um
   slices compared: 8
   strip: B's cells 207201, signal nets routed 52937, none past x = 436.428 um unless listed; A's cells in the strip: 0
   compare steppings: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - stepping A (mcc_top-05, checks-02)
     - stepping B (mcc_top-b-01, checks-03)
   * - die
     - 484.92 x 219.24 um, 106,314 um2
     - 436.428 x 219.24 um, 95,682 um2
   * - core (sign-off, rows)
     - 94,271 um2 (434.268 x 217.08 um)
     - 94,271 um2, the same rows
   * - cell area (sign-off)
     - 6,770 um2
     - 6,673 um2
   * - wire length (sign-off)
     - 746,491 um
     - 730,056 um
   * - global route
     - 11 gcell edges one track over (M2 4, M4 5, M6 2); tightest 111% at
       (228.0, 88.9) um, 0.1% of the die above 100%
     - 8 gcell edges one track over (M2 4, M4 2, M6 2); tightest 112% at
       (229.1, 87.8) um, 0.1% of the die above 100%
   * - router violations
     - 0
     - 0
   * - setup, func SS / shift SS
     - +17.4 / +4,824.6 ps
     - +16.6 / +4,827.9 ps
   * - setup, func FF / shift FF
     - +205.9 / +4,896.5 ps
     - +205.1 / +4,900.0 ps
   * - hold, func SS / shift SS
     - +40.4 / +40.4 ps
     - +31.9 / +31.9 ps
   * - hold, func FF / shift FF
     - +10.9 / +10.9 ps
     - +8.3 / +8.3 ps
   * - flat timing, setup SS (func / shift)
     - +9.2 / +4,823.3 ps
     - +5.3 / +4,826.8 ps
   * - flat timing, hold FF (func / shift)
     - +9.3 / +9.3 ps
     - +9.3 / +9.3 ps
   * - boundary skew, worst slice, SS / FF
     - 14.9 / 8.6 ps
     - 22.8 / 11.2 ps (u_slice_1, the one with a BUFx2)
   * - IR drop, VDD / VSS
     - 1.62% / 1.92%
     - 1.62% / 1.92%
   * - power at TT
     - 129.9 mW
     - 128.9 mW
   * - placed cells
     - 49,698
     - 48,506
   * - hold buffers
     - 6,129
     - 5,383

Stepping B is slightly tighter in setup (the flow's own final slack +5.3 ps
against +9.25 ps, the same merge-loop paths into the lookup arbiter) and needs
fewer hold and repair buffers, as its spine wires are shorter. The boundary
skew of u_slice_1 is the widest of either stepping, because the smallest delay
buffer overshoots its target by 10 ps; it stays inside the 30 ps limit.

Sign-off
--------

``signoff run signoff/mcc_top-b.toml -D stepping=b --out build/top/signoff_b
-j 5 --record`` on this layout, at commit a0a4a5f (2 hours 13 minutes):

.. code-block:: text

   PASS  lock  size  structure  design  equiv  grid  placement  rtl
         crossings  macros  parasitics  electrical  slack  corners  lvs
         power  coverage  bench  ir  routing  gatesim
   PASS  exceptions   3 of 3 items passed, 7211 s
   PASS  clocks       16 of 16 items passed, 7212 s
   PASS  constrained  19 of 19 items passed, 7213 s
   PASS  sdc          21 of 21 items passed, 7223 s
   PASS  mutants      2 of 2 items passed, 7594 s
   PASS  drc          3 of 3 items passed, 7682 s
         note: the deck ran on 194 of the die's 968 windows; --seed draws others
         note: 168181 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  levels  goals (5 of 5, the outline goal of 95,682.5 um2 among them)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcc_top-b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Other figures: clock skew 18.0 ps, port skew 9.4 ps, clock slew 26.4 ps,
insertion 499 ps at SS (523 ps in stepping A), IR drop 1.62% (VDD, at 126
feed points) and 1.92% (VSS, at 96), power 128.9 mW at TT, mutants 96.7%
(control 100%), DRC 0 on the 194 windows drawn with the default seed. The
sign-off DRC did not look at the other 774 windows.

Checks
------

``make checks TOP_STEPPING=b`` at commit 59840bf (1 minute 46 seconds): scan
shift through all 24 chains (1,291 cycles), SLVT 0%, slice utilization 49.3%,
channels 10.368 um, boundary skew, flat timing in both modes at SS and FF and
the four-state reset all pass (7 passed, 0 failed, 0 open)::

   flat timing mcc_top func slow: PASS worst setup slack 5.3 ps, u_pending.gen_entry[3].mask_q[4]$_DFF_P_/QN to u_lookup_arb.grant_q[4]$_DFF_P_/D
   flat timing mcc_top func fast: PASS worst hold slack 9.3 ps, u_slice_5/u_fill_port.fill_data_q[253]$_DFF_P_/QN to u_slice_5/u_phase_count.g_phase[0].delta_q[1]$_SDFF_PP0_/SI
   clock report mcc_top func slow: PASS u_slice_1 worst skew -22.8 ps (limit 30) over 790 register pairs, u_slice_1/u_desc_queue.lookup_valid_q$_SDFFE_PP0P_ to u_lookup_arb.grant_q[4]$_DFF_P_; 786 paths from or to ports
