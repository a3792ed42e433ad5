mcc_slice run 03: SIGNOFF PASS
==============================

The slice's layout of run 02 was signed off again after two changes that
touch no logic. The RTL's assertions now wait for four reset edges in a row
before they check anything, because in gate-level runs the reset-pipeline
registers start random and the checks fired at the first edge (gate
simulation failed 0 of 24 runs). Synthesis of the new RTL gives a netlist
identical to the old one, so the layout stands. A run with ``--record`` then
wrote the slice's figures into ``runs/signoff.csv``, and the run below, on
the RTL of commit 710efd6 and the flow of commit 51e48a7, compared against
them (``signoff run signoff/mcc_slice.toml --out build/slice/signoff -j 6``,
11 minutes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 7 s
   PASS  grid         7 of 7 items passed, 9 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  parasitics   3 of 3 items passed, 57 s
   PASS  electrical   13 of 13 items passed, 57 s
   PASS  slack        36 of 36 items passed, 57 s
   PASS  corners      11 of 11 items passed, 57 s
   PASS  lvs          7 of 7 items passed, 60 s
   PASS  rtl          6 of 6 items passed, 62 s
   PASS  macros       7 of 7 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 63 s
   PASS  routing      6 of 6 items passed, 119 s
   PASS  crossings    2 of 2 items passed, 210 s
   PASS  exceptions   3 of 3 items passed, 271 s
   PASS  clocks       10 of 10 items passed, 271 s
   PASS  constrained  19 of 19 items passed, 271 s
   PASS  sdc          20 of 20 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 448 s
   PASS  bench        15 of 15 items passed, 484 s
   PASS  power        3 of 3 items passed, 513 s
   PASS  ir           2 of 2 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 618 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 654 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_l2_beats_per_kcycle=2000 bench_lookups_per_kcycle=1000 bench_slice_beats_per_kcycle=1000 synth_cells=7226 die_area_um2=6123.6 core_area_um2=6074.6 cell_area_um2=1541.7 wire_length_um=77461 power_mw=13.522 period_ns=1 setup_slack_ns=0.087548 hold_slack_ns=0.008748 timed_endpoints=11658 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS mcc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Antenna is not applicable because ASAP7 has no antenna rules; frozen, rebuilt,
goals and faults have no entries for the slice, and levels applies only at the
top. The SRAM's Liberty is typical only, so the slack of paths that touch it
and the SRAMs' share of power and IR drop are estimates.
