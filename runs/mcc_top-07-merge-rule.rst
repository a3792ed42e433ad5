mcc_top 07: both tops rebuilt with the mended merge rule
========================================================

The pending table now holds back an entry in the cycle after a lookup
allocated or merged into it (specification, "RTL change after release 1.3";
RTL of commit 8bf4dcb). Only ``mcc_pending`` changed, so the slice and its
views are release 1.3's: ``make slice-gds slice-views`` rebuilt them, and the
slice's DEF equals ``runs/release-1.3.md5`` byte for byte. Both tops were
synthesized again and laid out by release 1.3's flow, unchanged, at 909 ps.
All flow runs on 4 threads.

The change takes a term out of the merge loop's end: an entry that the
lookup writes has its readiness registered as 0, in place of the completion
test for the lookup's own outcome. Synthesis estimated the top at 26,111
cells with 8,381 registers, the clock of 909 ps met with 2 ps to spare.

Layouts
-------

Sign-off's slack check (``signoff run ... --only slack,electrical``, own
output folders) and the project's flat timing across the slices
(``make checks``) on the flow's layouts and on the final ones:

.. list-table::
   :header-rows: 1

   * - layout
     - setup, SS
     - hold, FF
     - flat timing, setup / hold
   * - A, the flow's (``a``)
     - +17.5 ps
     - -12.8 ps, ``l2_1_req_ready`` to ``u_l2_req_1.head_q[0]``; 6 endpoints
       miss at FF and 3 at TT, all behind the L2 ready inputs
     - not run (+9.7 / +4.8 ps with the hold cells alone)
   * - B, the flow's (``b``)
     - +3.5 ps, ``l2_1_req_ready`` to ``u_l2_req_1.out_data_q[22]``
     - +6.4 ps
     - -2.0 ps (the same path) / +6.9 ps
   * - A with the timing ECO (``a-eco``)
     - +17.5 ps
     - +3.8 ps
     - +10.5 / +4.8 ps
   * - B with the timing ECO (``b-eco``)
     - +10.9 ps
     - +6.4 ps
     - +5.8 / +6.9 ps

Both flow layouts routed with 0 violations (12 and 3 global-route edges over
their adjusted capacity, all with free tracks).

Causes
------

The registers behind ``l2_1_req_ready`` are clocked toward the mean arrival
and their data paths were made SLVT for setup, so both setup and hold are
tight there. In A, the flow's repair after the tree aims at 28 ps of hold on
them (18 ps of port hold uncertainty and the 10 ps margin). At ``head_q[0]``
that much delay would have broken setup, and the repair left the endpoint as
it was (-24.2 ps against its aim):

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Sign-off then found it at -12.8 ps, with 63.6 ps of setup slack at SS, so a
few picoseconds of hold delay fit. In B the same paths met sign-off's timing
by 3.5 ps, but flat timing, which reads the slices' routed netlists and the
mean clock arrival over their registers too, gave them 5.5 ps less (1.5 ps
less in release 1.3), and the project's flat-timing check failed.

The timing ECO
--------------

Both are mended by a scripted ECO on the routed database (``make top-eco``,
``flow/mcc_top/eco_timing.tcl``), run on both steppings
(``TOP_ECO_STEPPINGS``). It times the flow's final extraction with the
project's SDC, which gave A's failing endpoints within 0.5 ps of sign-off's
hold (the flow's own SDC reads 7 ps more optimistic there) and setup 2 to
7 ps below sign-off's.

- Setup: on each register input under 10 ps at SS, the LVT and RVT cells of
  its worst path become SLVT, nearest the register first, while hold through
  each swapped cell stays at 4 ps. The flavours share footprints and pins, so
  no wire changes. B: 49 endpoints, 40 cells swapped (``out_data_q[22]`` from
  -3.7 to +6.7 ps by the ECO's timing); A: 1 endpoint on the merge loop
  (``u_pending.issued_q[8]``, 9.7 to 16.2 ps), 1 cell.
- Hold: for each register input under 4 ps at FF it walks back along the
  worst hold path and puts a buffer or delay cell in front of the pin on it
  with the most setup slack through it, the smallest of
  ``TOP_ECO_HOLD_CELLS`` that lifts that path to 4 ps while setup stays at
  10 ps or more. The new cells alone are legalised, the changed nets are
  routed again, and a pass follows on a fresh extraction, since a new cell
  lightens the net that it leaves and brings other endpoints on it forward.

.. code-block:: text

   A: pass 1: endpoints below the target: 41
      pass 2: endpoints below the target: 5
      pass 3: endpoints below the target: 0
      cells added: 48
      [INFO DRT-0199]   Number of violations = 0.
   B: pass 1: endpoints below the target: 0

In A, 47 of the 48 cells are BUFx2_ASAP7_75t_L and one is
HB2xp67_ASAP7_75t_R (at ``head_q[0]``); 25 sit in front of L2 return data
registers (23 of port 1), 21 on the request queues' logic behind the ready
inputs (19 of port 1) and 2 in front of pass-through registers.

Two earlier versions were dropped. Without the later passes, ``head_q[2]``
was left at -0.9 ps at sign-off (it had 5.9 ps before the ECO, and a cell on
a neighbouring branch took load off its net). With a hold target of 3 ps,
``count_q[1]`` was left at +0.9 ps. A first cell in front of the register
input itself took up to 30 ps of setup from every path into it; the cell now
goes on the hold path's own branch where one has room.

Timing by class
---------------

Sign-off's extraction at SS (``make path-classes``) on the final layouts,
worst slack in ps:

.. list-table::
   :header-rows: 1

   * - class
     - A, release 1.3
     - A, now
     - B, release 1.3
     - B, now
   * - merge loop, the pending table's issue select
     - +30.7
     - +23.9
     - +34.8
     - +28.1
   * - merge loop into the pending table
     - +22.7
     - +17.5
     - +27.1
     - +21.5
   * - L2 request port paths
     - +9.4
     - +18.6
     - +8.7
     - +10.9 (+3.5 before the ECO)
   * - L2 return port paths
     - +25.5
     - +39.1
     - +34.3
     - +39.6

The merge loop lost 5 to 7 ps against release 1.3 in both steppings: its
worst path runs from ``u_pending.ready_q`` to ``u_lookup_arb.hold_valid_q``
(24 cells in A), through the issue choice and the hit select. The L2 request
ready paths moved with the placement, as before, and B's were lifted by the
ECO's SLVT swaps.

Cells
-----

``scripts/cell_breakdown.py`` on the final DEFs:

.. list-table::
   :header-rows: 1

   * - class
     - A, release 1.3
     - A, now
     - B, release 1.3
     - B, now
   * - placed cells
     - 47,716
     - 46,857
     - 48,556
     - 46,570
   * - setup repair buffers
     - 13,065
     - 12,141
     - 13,896
     - 12,279
   * - remapped gates
     - 1,421
     - 1,553
     - 1,487
     - 1,087
   * - hold buffers
     - 1,921
     - 2,186
     - 1,894
     - 2,096
   * - hold ECO cells
     - 0
     - 48
     - 0
     - 0
   * - clock tree
     - 840
     - 931
     - 809
     - 849

SLVT cells (``make checks``, ``check_slvt``): 1.9% of the top's cells in A
(1.8% in release 1.3) and 1.6% in B (3.4%).

Largest clock skew at a slice boundary (``make checks``, ``clock_report``,
SS): 27.1 ps in A (``u_slice_7``, from the reset pipe to the slice's
descriptor queue) and 28.5 ps in B (``u_slice_6``, from the slice's rotator
to the pending table's buffer release), against 10.5 and 19.6 ps in release
1.3 and the limit of 30 ps.

Pictures: ``mcc_top-07-mcc_top.png`` and ``mcc_top-07-mcc_top-b.png``
(``make top-picture``, the final layouts).

Sign-off
--------

Recording runs on the final layouts (``signoff run ... --record``, every
check, without the release bars; 7 threads each, side by side), after a full
run of the slice (``runs/signoff-record-acde698.txt``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold
     - power at TT
     - IR drop
     - DRC windows drawn, violations
   * - ``mcc_slice``
     - SIGNOFF PASS, 29 checks
     - +38.8 / +4.8 ps
     - 10.40 mW
     - 0.19%
     - 36 of 70, 0
   * - ``mcc_top``
     - SIGNOFF PASS, 29 checks
     - +17.5 / +3.8 ps
     - 107.17 mW (the top's own 23.99)
     - 1.50%
     - 216 of 1,078, 0
   * - ``mcc_top-b``
     - SIGNOFF PASS, 29 checks
     - +10.9 / +6.4 ps
     - 106.63 mW (the top's own 23.45)
     - 1.51%
     - 194 of 968, 0

Release 1.3's goals pass on both tops (power at most 108.6 and 108.4 mW,
placed cells at most 50,100 and 49,700, the workload's 2000, 1000 and 1000
a kilocycle, 909 ps). The mutant check's survivor is the known one in
``rtl/mcc_rotator.sv`` line 93.

Release run
-----------

``make signoff SIGNOFF_RELEASE=1 SIGNOFF_JOBS=7`` from a clean checkout of
commit c52eabb (build inputs of acde698, the records above), with an empty
HOME, ended ``make signoff: SIGNED OFF`` in 1 h 26 min 36 s
(``signoff-release-c52eabb.txt``): every level ``SIGNOFF PASS`` with the
release bars (29, 30 and 30 checks, nothing not run), the record check
matching the rows of the recording runs, and final DEFs equal to those of
this record (``release-1.4.md5``). A first release run, from a checkout in a
folder where sign-off found no specification lock, ended ``SIGNED OFF`` with
the same DEFs but its lock check not applicable at every level; it is not
counted, and the run was repeated from a checkout where the lock check ran
and passed.
