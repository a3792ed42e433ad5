mcc_top run 05: slice clock pins balanced on the boundary registers
====================================================================

Run at commit 83f7ecc (flow) on the frozen RTL, with the slice views of run
mcc_slice-04. The top was synthesized again against those views and rebuilt
from placement (``make top-place top-gds``, 4.5 minutes on 4 threads), then
from the clock tree twice as the balance and the setup margin below changed
(``make top-cts top-route top-gds``, about 3 minutes each).

Failing figures
---------------

With the slice of run mcc_slice-04, whose port registers now span 11 ps at SS,
the old balance still failed three boundaries at SS (``make clock-report``)::

   clock report mcc_top func slow: FAIL u_slice_3 worst skew 31.8 ps (limit 30), u_reset_pipe.slice_stage2_q[3]$_DFF_P_ to u_slice_3/u_fill_port.fill_valid_q$_SDFF_PP0_
   clock report mcc_top func slow: FAIL u_slice_5 worst skew 32.0 ps (limit 30)
   clock report mcc_top func slow: FAIL u_slice_7 worst skew 32.1 ps (limit 30)

Diagnosis
---------

The register pairs of the clock report showed every slice's registers later
than the top's registers on its boundary, by 8 to 25 ps. Two things made it:

* ``clock_balance.tcl`` brought each slice clock pin to the mean arrival of
  all the top's registers less the slice's whole-tree insertion from its
  timing view. The top's registers on the slice boundaries arrive about 20 ps
  before the top's mean, so the target was late for them.
* It always kept a delay buffer once it had tried one. Six slice pins were
  9 ps early without a buffer and 14 to 16 ps late with the smallest one
  (``clock balance: u_slice_3 clock pin from 345 to 370 ps by
  BUFx2_ASAP7_75t_L, target 354``).

Fix
---

The balance now takes, for each slice, the mean arrival of the top's
registers that launch into its inputs or capture from its outputs, less the
mean insertion delay of the slice's port registers that the slice's views
record (171.1 ps at SS). It keeps no buffer where none comes nearer. Two
slices (0 and 4, the ends of the trunk's west branch) take a BUFx2, the
others none::

   clock balance: u_slice_0 clock pin from 326 to 350 ps by BUFx2_ASAP7_75t_L, target 348 (347 boundary registers at 520 less 171)
   clock balance: u_slice_2 clock pin at 342 ps, target 348 (347 boundary registers at 519 less 171); BUFx2_ASAP7_75t_L would give 365, none kept

The first layout with the new balance missed setup on the merge loop after
routing, in the flow's report and in flat timing alike::

   flat timing mcc_top func slow: FAIL worst setup slack -5.8 ps, u_pending.slice_open_q[7]$_DFF_P_/QN to u_pending.gen_entry[5].u_payload_gate.u_icg/ENA

The repair after the tree had met that path on the placement estimate, and
routing took about 17 ps from it. ``SETUP_SLACK_MARGIN`` is now 20 ps for the
top's repair after the tree.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 04 (a8e8f34)
     - run 05
   * - boundary skew, SS (``make clock-report``)
     - 27 to 37 ps, 5 of 8 over 30
     - 7.6 to 16.4 ps
   * - boundary skew, FF
     - at most 17.3 ps
     - 3.8 to 10.1 ps
   * - flat timing, setup SS / hold FF (``make flat-timing``)
     - +11.4 / +3.3 ps
     - +18.6 / +4.7 ps
   * - flow's final setup slack (SS)
     - +11.4 ps
     - +18.6 ps
   * - global route
     - 9 gcell edges by 1 track
     - 5 gcell edges by 1 track (M2 1, M6 4); tightest 105%, 0.0% of the
       die above 100%
   * - router violations
     - 0
     - 0

``make checks`` on these layouts: scan shift, SLVT, utilization, channels,
boundary skew, flat timing and the four-state reset run all pass (7 passed, 0
failed, 0 open; 1 minute 43 seconds).

First full sign-off
-------------------

``signoff run signoff/mcc_top.toml --out build/top/signoff -j 10 --record``
on this layout, at commit 83f7ecc (1 hour 56 minutes, beside a slice run):

.. code-block:: text

   PASS  lock  design  bench  coverage  mutants  gatesim  size  equiv  rtl
         structure  crossings  placement  macros  grid  routing  power  ir
         drc  lvs  corners  parasitics  slack  clocks (16 of 16, 6941 s)
         electrical  constrained  exceptions  levels  goals
   FAIL  sdc          19 of 21 items passed, 6954 s
         fail input_delay/func: ref_rst_n: [-0.02832, 9.972] ns against the mean clock arrival at SS (min at most 0, max at least 10)
         fail input_delay/shift: ref_rst_n: [-0.02832, 4.972] ns against the mean clock arrival at SS (min at most 0, max at least 5)
   SIGNOFF FAIL mcc_top (not signed off): 28 passed; failed: sdc

This was the first run in which the top's clock check, and the sdc,
constrained and exceptions checks that wait for it, finished; they had not in
run mcc_top-04. Main figures: setup +29.9 ps (func SS), hold +4.6 ps (func FF,
``u_lookup_arb.grant_q[3]`` to ``u_pending.gen_entry[9].slot_q[2]``), clock
skew 18.6 ps, port skew 8.3 ps, clock slew 24.1 ps, insertion 504 ps, IR drop
1.64% (VDD) and 1.91% (VSS), power 129.4 mW, 50,230 placed cells, DRC 0.

The SDC timed ``ref_rst_n`` from the ideal ``ref_clk`` edge, so against the
mean arrival at its registers (28 ps at SS) its budget fell 28 ps short of the
specification's. Every other port is timed from the mean arrival
(``at_mean_arrival``); ``ref_rst_n`` now is too (commit a8626fd). The figures
that the run wrote into ``runs/signoff.csv`` were dropped, since the layout
changed with the SDC.

Rebuilt on the new SDC
----------------------

The timing-driven placement reads the SDC, so the top was rebuilt from
synthesis (``make top-place top-gds``, commit a8626fd). The layout is not the
same: the top's registers on the slice boundaries arrive at about 536 ps
against 520 in the layout above, and two slices again take a BUFx2 in front of
their clock pin. ``make checks`` on it: 7 passed, 0 failed, 0 open; flat
timing +9.2 ps setup (SS, ``u_pending.slice_open_q[4]`` to
``u_lookup_arb.after_last_q[4]``) and +9.3 ps hold (FF); boundary skew at most
14.9 ps at SS and 8.6 ps at FF. The flow's final setup slack is +9.25 ps.
A second build of both levels from a clean checkout of the same commit
(``make signoff``, see below) gave byte-identical final DEFs of the slice and
the top, so the flow repeats exactly at its fixed thread count, and the change
of layout came from the SDC.

Sign-off of the final layout
----------------------------

``signoff run signoff/mcc_top.toml --out build/top/signoff -j 8 --record`` at
commit a8626fd (1 hour 38 minutes, beside ``make signoff``):

.. code-block:: text

   PASS  size  structure  design  placement  crossings  equiv  rtl  bench
         parasitics  electrical  corners  slack  grid  coverage  macros  lvs
         routing  gatesim  power  ir  mutants
   PASS  drc          3 of 3 items passed, 3792 s
         note: the deck ran on 216 of the die's 1078 windows; --seed draws others
         note: 181343 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 5844 s
   PASS  clocks       16 of 16 items passed, 5845 s
   PASS  constrained  19 of 19 items passed, 5846 s
   PASS  sdc          21 of 21 items passed, 5855 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup slack (ps)
     - hold slack (ps)
   * - func SS
     - +17.4
     - +40.4
   * - func TT
     - +144.8
     - +21.4
   * - func FF
     - +205.9
     - +10.9
   * - shift SS
     - +4,824.6
     - +40.4
   * - shift FF
     - +4,896.5
     - +10.9

Other figures: clock skew 18.0 ps, port skew 7.3 ps, clock slew 25.1 ps,
insertion 523 ps, IR drop 1.62% (VDD) and 1.92% (VSS) against the top's
share of 2.5%, power 129.9 mW at TT (108.0 mW of it the eight slices), 49,698
placed cells, cell area 6,770 um2, wire 746,491 um, router violations 0, DRC
0 on the windows drawn. The mutant survivor of this draw is again the
rotator's ``reads_done_q`` (``rtl/mcc_rotator.sv`` line 93), which changes
only fill bytes whose mask bit is clear, which the interface leaves undefined.
The top's global route ended with 11 gcell edges one track over (4 on M2, 5
on M4, 2 on M6), tightest 111% in the table, 0.1% of the die above 100%.
