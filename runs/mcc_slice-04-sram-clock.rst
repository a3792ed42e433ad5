mcc_slice run 04: SRAM clock buffers, port registers level
===========================================================

Run at commit 995ad5f (flow) on the frozen RTL; the netlist and placement are
those of run 03, and the slice was rebuilt from the clock tree on
(``make slice-gds slice-views``, 55 s on 4 threads).

Failing figure
--------------

The top's boundary skew script (``make clock-report``, at commit a8e8f34 on
the layouts of runs mcc_slice-03 and mcc_top-04) failed at SS on five of eight
slice boundaries::

   clock report mcc_top func slow: u_slice_0 block side: 335 registers, insertion 532.5 ps mean, 523.0 to 568.9
   clock report mcc_top func slow: FAIL u_slice_0 worst skew 36.4 ps (limit 30) over 756 register pairs,
       u_xbar.gen_tap[0].u_tap.beat_valid$_DFF_P_ to u_slice_0/u_landing.beat_valid_q$_SDFF_PP0_
   clock report mcc_top func slow: FAIL u_slice_6 worst skew -36.8 ps (limit 30) over 766 register pairs,
       u_slice_6/u_rotator.release_buffer_q$_SDFF_PP0_ to u_pending.release_buffer_q[6]$_DFF_P_

Diagnosis
---------

The script's register pairs (``CLOCK_REPORT_PAIRS``) showed that the slice's
port registers fell into two groups at SS: about 2,500 data registers at 525
to 533 ps, and four one-bit flags per slice (``u_rotator.release_buffer_q``,
``u_rotator.release_valid_q``, ``u_landing.beat_valid_q`` and
``u_desc_queue.lookup_valid_q``) at 560 to 569 ps. No clock pin of the top can
sit within 30 ps of both groups and of the top's own spread.

The clock path of ``u_rotator.release_buffer_q`` in the routed slice runs
through ``clkbuf_leaf_1_clk``, ``clkbuf_2_0__f_clk`` and ``clkbuf_leaf_9_clk``.
The flow's hook hung both SRAM clock pins on ``clknet_2_0__f_clk``, one level
above the nearest flop leaf (flow log FLW-0952: ``u_landing.u_buffer_0.u_ram
joins clknet_2_0__f_clk, 12.8 um from its driver``). With the wires to the
SRAMs' pins that net carried 56.9 fF at a 73 ps slew, and the leaf buffer
below it took 45.6 ps, so every flop under that branch, the four flags among
them, clocked 35 ps after the rest at SS (15 ps at FF).

Fix
---

``cts_post.tcl`` now gives each SRAM clock pin a BUFx4 of its own
(``SRAM_CLOCK_BUFFER``), driven from one level higher, so that the SRAM is
still clocked about one buffer delay ahead of its write registers while its
pin and wire load no flop's branch. ``views.tcl`` now also writes the mean,
least and greatest insertion delay of the port registers at each corner
(``mcc_slice_CORNER.port_clock``), for the top's balance (run mcc_top-05).

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - port registers' insertion, SS, flat (``make clock-report``, block side)
     - 523.0 to 568.9 ps (u_slice_0)
     - 499.9 to 511.2 ps (u_slice_0)
   * - port registers' insertion, FF, flat
     - 315.6 to 336.1 ps (u_slice_0)
     - 304.5 to 309.2 ps (u_slice_0)
   * - port registers' insertion from the slice's clock pin (views)
     - not written
     - SS 163.2 to 174.4 ps (mean 171.1), TT 122.8 to 130.3, FF 98.1 to 106.3
   * - flow's final setup slack (SS)
     - +79.9 ps
     - +81.3 ps
   * - hold buffers after the tree
     - 927
     - 912
   * - router violations
     - 0
     - 0

Sign-off
--------

``signoff run signoff/mcc_slice.toml --out build/slice/signoff -j 6`` on this
layout ended ``SIGNOFF PASS mcc_slice: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, goals, faults`` (11 minutes). Main figures: setup
+86.4 ps (SS), hold +7.2 ps (FF, was +8.7), port skew 6.5 ps, clock skew
13.0 ps, clock slew 26.9 ps, IR drop 0.28% (1.97 mV), power 13.50 mW, placed
cells 9,520, cell area 1,523.6 um2, wire 77,262 um, DRC 0. A second run with
``--record`` wrote these figures into ``runs/signoff.csv``.
