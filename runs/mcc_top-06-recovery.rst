mcc_top run 06: power and area recovery of both tops
====================================================

Release 1.2's tops of both steppings, rebuilt on the slice of run mcc_slice-05
after the analysis of run power-01. Each attempt below was built from the same
synthesized netlist with ``make top-place top-cts`` (or from the saved
placement with ``make top-cts`` where only the repair changed) and judged by
the cells that the repair after the tree added; the last was routed with
``make top-route top-gds`` at commit 0cee188 for both steppings and signed off
in full with ``--record``. The top built on 4 threads came out byte-identical
to the one built on 6 (stepping A, compared by md5).

Attempts
--------

Stepping A, judged after the tree (cells that the repair added):

.. list-table::
   :header-rows: 1

   * - attempt
     - slice views
     - what changed
     - hold cells
     - placed cells
   * - release 1.1
     - release 1.1's
     - 
     - 6,129
     - 49,698 (routed)
   * - 0
     - attempt 2 of mcc_slice-05
     - release 1.1's settings
     - 5,458
     - 
   * - 1
     - the same
     - the placer keeps none of its timing-driven repair
       (``GPL_KEEP_OVERFLOW`` 0)
     - 
     - the repair after placement inserted 7,035 buffers for wire length and
       slew and 2,649 for timing, and missed setup; dropped
   * - 2
     - the same
     - hold margin 20 to 10 ps (run power-01)
     - 2,694
     - 46,799
   * - 3
     - the same
     - ``scan_en`` untimed in the flow's constraints
     - 2,694
     - 46,799, the same cells; dropped
   * - 4
     - attempt 4 of mcc_slice-05
     - the L2 return port registers' clock gates one level early
     - 2,670, against 2,700 without
     - dropped: 30 cells, for a move of the port registers away from the mean
       arrival, which failed sign-off's port skew in the slice (mcc_slice-05)
   * - 5
     - attempt 4 of mcc_slice-05
     - hold padding from the kit's delay cells
     - 2,700 (1.26 a failing endpoint)
     - 46,602
   * - 6
     - attempt 5 of mcc_slice-05 (release 1.2)
     - attempt 5; routed
     - 2,505
     - 48,286 (routed; 13,691 setup repair buffers against 11,665 in
       attempt 5)
   * - 7
     - the same
     - the port buffers of ``l2_*_ret_data`` and ``pt_in`` as delay cells
       (HB3)
     - 1,964
     - 
   * - 8 (release 1.2)
     - the same
     - and those of ``core*_req_desc``; routed
     - 1,450
     - 46,309 (stepping B: 45,950)

The count of setup repair buffers moves by up to 2,000 between placements
that differ only in the slice views (attempts 5 and 6) or the stepping: the
placer's timing-driven repair keeps them, and no setting of it was changed.

Before and after
----------------

Cells by origin (``scripts/cell_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - cells
     - A, release 1.1
     - A, release 1.2
     - B, release 1.1
     - B, release 1.2
   * - synthesized logic and registers
     - 25,446
     - 25,424
     - 25,667
     - 25,448
   * - hold cells
     - 6,129
     - 1,450
     - 5,383
     - 1,339
   * - setup repair buffers
     - 11,328
     - 12,771
     - 10,810
     - 12,582
   * - setup repair remapped gates
     - 1,066
     - 1,054
     - 839
     - 1,053
   * - slew, load and wire-length buffers
     - 553
     - 434
     - 704
     - 373
   * - port buffers (1,339 and 1,376 of them HB3 in release 1.2)
     - 4,331
     - 4,331
     - 4,330
     - 4,331
   * - clock tree
     - 837
     - 838
     - 765
     - 816
   * - scan port buffers
     - 8
     - 7
     - 8
     - 8
   * - placed cells, top
     - 49,698
     - 46,309
     - 48,506
     - 45,950
   * - placed cells, block (top + 8 x slice)
     - 125,858
     - 111,725
     - 124,666
     - 111,366

Power at TT on sign-off's workload, mW (``scripts/power_breakdown.py``; the
slices count with their own run, 13.50 mW in release 1.1 and 9.93 mW in
release 1.2):

.. list-table::
   :header-rows: 1

   * - class
     - A, release 1.1
     - A, release 1.2
     - B, release 1.1
     - B, release 1.2
   * - eight slices, each at its own run
     - 107.990
     - 79.416
     - 107.990
     - 79.416
   * - clock tree buffers and clock gates
     - 3.988
     - 3.926
     - 3.385
     - 3.670
   * - registers
     - 6.710
     - 6.706
     - 6.702
     - 6.667
   * - combinational logic
     - 1.156
     - 1.200
     - 1.218
     - 1.247
   * - setup repair buffers
     - 7.179
     - 7.639
     - 6.673
     - 7.717
   * - hold cells
     - 0.756
     - 0.078
     - 0.588
     - 0.049
   * - port buffers
     - 1.753
     - 1.263
     - 1.785
     - 1.264
   * - slew, load and wire-length buffers, scan port buffers
     - 0.407
     - 0.407
     - 0.602
     - 0.361
   * - block (``power_mw``)
     - 129.939
     - 100.634
     - 128.944
     - 100.392

The slices' SRAM clocks give 28.6 mW of the 29.3 mW saved in stepping A; the
top's own cells draw 21.2 mW against 21.9 mW (hold cells 0.7 mW less, port
buffers 0.5 mW less, setup repair buffers 0.5 mW more).

Timing at sign-off (ps):

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.1
     - A, release 1.2
     - B, release 1.1
     - B, release 1.2
   * - setup, func SS / TT / FF
     - +17.4 / n.r. / n.r.
     - +33.9 / +151.4 / +210.9
     - +16.6 / n.r. / n.r.
     - +41.2 / +151.7 / +208.5
   * - hold, func SS / TT / FF
     - n.r. / n.r. / +10.7
     - +25.8 / +16.2 / +6.1
     - n.r. / n.r. / +8.3
     - +27.3 / +15.7 / +6.9
   * - setup, shift SS / TT / FF
     - n.r.
     - +4875.0 / +4905.1 / +4922.3
     - n.r.
     - +4874.0 / +4904.3 / +4921.7
   * - hold, shift SS / TT / FF
     - n.r.
     - +25.8 / +16.2 / +6.1
     - n.r.
     - +27.3 / +15.7 / +6.9
   * - static IR drop, worst rail
     - 1.92%
     - 1.44%
     - 1.92%
     - 1.45%
   * - sign-off verdict
     - SIGNOFF PASS (release bars)
     - SIGNOFF PASS, 29 checks, recorded (no release bars)
     - SIGNOFF PASS (release bars)
     - SIGNOFF PASS, 29 checks, recorded (no release bars)

n.r.: not in release 1.1's records, which give the worst setup (SS) and hold
(FF) alone. DRC drew 216 of 1,078 windows (A) and 194 of 968 (B), 0
violations in each; a second draw (seed 1) of as many windows gave 0
violations on both, and a third (seed 2, on the release run's layouts) too.

Flat timing across the hierarchy and the boundary skew (``make checks``):

.. list-table::
   :header-rows: 1

   * - figure
     - A, release 1.1
     - A, release 1.2
     - B, release 1.1
     - B, release 1.2
   * - flat setup, func SS
     - +9.2
     - +25.4
     - +5.3
     - +30.1
   * - flat hold, func FF
     - +9.3
     - +7.6
     - +9.3
     - +7.7
   * - boundary skew at SS, worst slice
     - 14.9
     - 18.2
     - 22.8
     - 19.5

The pictures are ``runs/mcc_top.png`` and ``runs/mcc_top-b.png`` (``make
top-picture``).

Release run
-----------

``make signoff SIGNOFF_RELEASE=1`` from a clean checkout of commit d0311cb
(release 1.2's release run, ``runs/signoff-release-d0311cb.txt``) rebuilt
this run's final DEFs byte for byte (``runs/release-1.2.md5``) and signed
them off with the release bars: ``mcc_slice`` 29, ``mcc_top`` and
``mcc_top-b`` 30 checks passed, with the same figures as the recording runs
above and the record check against their rows passing.

Not checked
-----------

- The top's setup repair buffers (12,771 in stepping A) are the placer's
  repeaters on the spine; they were not reduced, and one attempt showed them
  needed.
- The core descriptor inputs are padded for hold twice, in the top's port
  buffer and in the slice's, since each level's budget starts at its own mean
  arrival; the budgets were not changed.
- Glitch power is not in sign-off's figure.
