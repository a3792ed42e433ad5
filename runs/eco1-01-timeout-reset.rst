eco1 run 01: timeout resets to 32, in metal, on both steppings
================================================================

Release 1.1 changes the reset value of ``timeout`` from 16 to 32 in both of
its registers, ``u_cfg.timeout_q`` (staging) and ``u_cfg.timeout`` (relay
toward the pending table). Release 1.0 holds no spare cells, so the change has
to come from rewiring cells that are already there. The stage is ``make eco1
TOP_STEPPING=a`` (and ``b``), which runs ``flow/mcc_top/eco1.tcl`` on the
routed release 1.0 database (``6_final.odb`` of runs mcc_top-05 and
mcc_top-b-01) and then the flow's last stage into a folder of its own
(``a-eco1``, ``b-eco1``). The RTL and testbench change is ``eco/eco1.patch``.

What the netlists hold
----------------------

From 16 to 32 only bits 4 and 5 change (bit 4 from 1 to 0, bit 5 from 0 to 1).
We read the cones in front of the four flops in the synthesized netlist
(``build/top/synth/mcc_top.v``) and in both steppings' final netlists, which
hold the same gates under the same names (placement repair resized none of
them). Synthesis folded the synchronous reset into each bit's own gates:

.. list-table::
   :header-rows: 1

   * - flop
     - reset
     - its own gates
     - function
   * - ``u_cfg.timeout_q[4]``
     - 1
     - ``_40467_`` OA332x1, ``_40466_`` NOR2x1
     - (hold or not (wv1 and not reset) or d1) and (hold or wv1 or reset or d0) and (hold or e)
   * - ``u_cfg.timeout_q[5]``
     - 0
     - ``_40470_`` AO21x1, ``_40469_`` AO32x1, ``_40468_`` INVx1
     - (d1 and wv1 and not reset) or (d0 and not (wv1 or reset) and e) or hold
   * - ``u_cfg.timeout[4]``
     - 1
     - ``_40452_`` NAND2x1
     - staged bit or reset
   * - ``u_cfg.timeout[5]``
     - 0
     - ``_40453_`` NOR2x1
     - staged bit and not reset

Here d1 and d0 are the bit of the two return channels' port data registers
(``u_l2_ret_1.port_data_q``, ``u_l2_ret_0.port_data_q``), wv1 is channel 1's
configuration write, e is a write on either channel or the reset, and hold is
the flop's own value while e is low. The write and reset terms are shared by
all eight bits. Every
one of these gates feeds its own flop alone, and the shared terms reach both
bits alike, so each bit's gates are a complete register bit with its reset
value, apart from three kinds of input: the two channels' data bit and the
flop's own output (staging), or the staging flop (relay). We found no rewiring of
one bit's gates alone that changes its reset value and keeps its function (the
reset makes every term of bit 4's OA332 true, and bit 5's gates clear every
term with it), and the layout holds no spare gate. Exchanging the gates of
bits 4 and 5 gives both new values, since 32 has bit 5 set and bit 4 clear
exactly where 16 has them the other way round.

The first method, and why it was dropped
----------------------------------------

The first script kept each flop's gates and swapped the flops' roles: the
flops named for bit 4 took bit 5's data and held bit 5, and the loads of the
two relay outputs were exchanged (eight pins, six nets). It routed with 0
violations and timed as release 1.0 did, but sign-off's equivalence pairs
registers by name, and it failed::

   FAIL  equiv        5 of 6 items passed, 1471 s
           fail registers: 20 of 8381 registers' next states differ from the synthesised netlist: u_cfg.timeout[4], u_cfg.timeout[5], u_cfg.timeout_q[4], u_cfg.timeout_q[5], u_pending.ready_q[0] and 15 more

The equivalence proof of ``make top-equiv`` ended with no answer (exit 2)
after 791 s on the same layout. Renaming the flops would have made names match
but moved names between places. We changed the method instead, so that every
flop keeps its name, its bit and its loads.

The change
----------

``flow/mcc_top/eco1.tcl`` traces back from each flop's D pin to the gates that
feed it alone, finds each input that takes bit 4 or bit 5 of a register
(through buffers and inverters, with its polarity), and pairs bit 4's inputs
with bit 5's. It stops unless both sets pair up exactly and take bits of the
expected registers. Then it moves the D pins and the paired inputs, in both
registers, and reroutes only the nets whose pins moved
(``global_route -start_incremental``, ``odb::dbWire_destroy`` on each,
``-end_incremental``, ``detailed_route``). The same script, finding the cells
by query, made the same twelve moves on both steppings:

.. list-table::
   :header-rows: 1

   * - pin
     - release 1.0 net
     - release 1.1 net
   * - ``_40467_/A3`` (bit 4 gates, channel 1 data)
     - ``_16044_`` (d1 bit 4)
     - ``_16045_`` (d1 bit 5)
   * - ``_40470_/A1`` (bit 5 gates, channel 1 data)
     - ``_16045_``
     - ``_16044_``
   * - ``_40467_/B3`` (bit 4 gates, channel 0 data)
     - ``_16300_`` (d0 bit 4)
     - ``_16301_`` (d0 bit 5)
   * - ``_40469_/A1`` (bit 5 gates, channel 0 data)
     - ``_16301_``
     - ``_16300_``
   * - ``_40466_/A`` (bit 4 gates, hold)
     - ``_07270_`` (``timeout_q[4]``)
     - ``_07271_`` (``timeout_q[5]``)
   * - ``_40468_/A`` (bit 5 gates, hold)
     - ``_07271_``
     - ``_07270_``
   * - ``u_cfg.timeout_q[4]/D``
     - ``_22731_`` (bit 4 gates)
     - ``_22734_`` (bit 5 gates)
   * - ``u_cfg.timeout_q[5]/D``
     - ``_22734_``
     - ``_22731_``
   * - ``_40452_/A`` (relay bit 4 gate)
     - ``_07270_``
     - ``_07271_``
   * - ``_40453_/A`` (relay bit 5 gate)
     - ``_07271_``
     - ``_07270_``
   * - ``u_cfg.timeout[4]/D``
     - ``_22716_`` (NAND2)
     - ``_22717_`` (NOR2)
   * - ``u_cfg.timeout[5]/D``
     - ``_22717_``
     - ``_22716_``

The ten nets rerouted are ``_07270_``, ``_07271_``, ``_16044_``, ``_16045_``,
``_16300_``, ``_16301_``, ``_22716_``, ``_22717_``, ``_22731_`` and
``_22734_``. The router reported 0 violations on both steppings, in about 6 s
each. Comparing the DEFs of release 1.0 and 1.1, the components, pins and
special nets are identical and exactly these ten nets differ, in both steppings.
The two pictures below show stepping A's changed area (65 to 77 um by 87 to
102 um) with those ten nets' wires alone, before and after (``make
eco1-picture``); the other wires are left out of the picture.

.. image:: eco1-a-1.0.png
   :width: 45%
.. image:: eco1-a-1.1.png
   :width: 45%

Checks
------

Equivalence
~~~~~~~~~~~

Sign-off's equivalence and rtl checks of the ECO configuration compare the
ECO'd netlist with the patched RTL synthesized alone (``make eco1-synth``) and
with the patched RTL. On stepping A's ECO'd layout, before the release run::

   PASS  equiv        6 of 6 items passed, 105 s
           8381 of 8381 registers' next states proved equal to the synthesised netlist
   PASS  rtl          6 of 6 items passed, 201 s

The same checks of the same configuration on release 1.0's layout (``signoff
run signoff/mcc_top-eco1.toml -D layout=a --only equiv,rtl``) fail on the
reset value, and on nothing else::

   FAIL  equiv        5 of 6 items passed, 183 s
           fail registers: 4 of 8381 registers' next states differ from the synthesised netlist: u_cfg.timeout[4], u_cfg.timeout[5], u_cfg.timeout_q[4], u_cfg.timeout_q[5]
   FAIL  rtl          5 of 6 items passed, 285 s
           fail registers: 4 of 8381 registers' next states differ from the RTL: u_cfg.timeout[4], u_cfg.timeout[5], u_cfg.timeout_q[4], u_cfg.timeout_q[5]

``make eco1-top-equiv`` proves each ECO'd top equal to the patched RTL with
the project's equivalence flow (each slice compared at its pins), and ``make
eco1-equiv-bad`` shows release 1.0's top of stepping A failing that proof
(the proof finds a difference, at output ``l2_1_req_data[0]``).

Testbench
~~~~~~~~~

The patch brings the testbench to the new default in every check that reads
it: "defaults" and "defaults after reset" in the ``config`` run, "defaults
after both resets" in ``reset_both``, and a new "defaults after rst_n" in
``reset_core``. The last two did not read the reset value in release 1.0's
bench (a configuration packet had written 16 before them), so their last
trial now skips that packet. ``make eco1-bench`` passes all 12 runs on the
patched copy, and ``make eco1-bench-bad`` (in ``make checks-bad`` and CI) runs
the patched bench on release 1.0's RTL, where all three runs fail for the
timeout::

   BENCH FAIL: 5 errors, the first at edge 466: defaults: a lone copy issued 317 cycles after acceptance with timeout 32 (expected 620 to 656)
   BENCH FAIL: 1 errors, the first at edge 29527: defaults after rst_n: a lone copy issued 318 cycles after acceptance with timeout 32 (expected 620 to 656)
   BENCH FAIL: 1 errors, the first at edge 11807: defaults after both resets: a lone copy issued 320 cycles after acceptance with timeout 32 (expected 620 to 656)

Sign-off's bench, coverage and mutant checks on the patched copy (``--only
lock,design,bench,coverage,mutants`` on ``signoff/mcc_top-eco1.toml``) passed,
with the same single survivor as release 1.0 (``rtl/mcc_rotator.sv`` line 93,
see the README's open items) and no new one. The four-state runs and the
four-state reset check pass on the patched copy.

Sign-off and own checks
~~~~~~~~~~~~~~~~~~~~~~~

The release run of 1.1 (``make signoff SIGNOFF_RELEASE=1`` from a clean
checkout of commit a1a8024, ``runs/signoff-release-a1a8024.txt``) rebuilt
release 1.0's layouts byte for byte, made this ECO on both, and signed off
both ECO'd tops with the release bars (the ECO'd DEFs came out byte-identical
to those of the runs above)::

   PASS  frozen       7 of 7 items passed, 419 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mcc_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS mcc_top-b: 31 passed; not applicable: antenna, rebuilt, faults

Sign-off's frozen figures, the same on both steppings, against the goals set
from the plan before the run:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - stepping A
     - stepping B
   * - cells added, removed, resized, moved
     - 0 each
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 10
     - 10
     - 10

Sign-off's slack before (release 1.0's release run, commit fa3e2d8) and after
(release 1.1's), in ps. Only stepping A's hold moved, by at most 0.6 ps. Its
worst hold path after the ECO, at both corners, runs from a ``pt_in`` port
into the pass-through's east stage, far from the change; the whole layout was
extracted again, and we did not trace the difference further.

.. list-table::
   :header-rows: 1

   * - mode, check, corner
     - A, 1.0
     - A, 1.1
     - B, 1.0
     - B, 1.1
   * - func, setup, SS
     - +17.4
     - +17.4
     - +16.6
     - +16.6
   * - func, hold, SS
     - +40.4
     - +39.8
     - +31.9
     - +31.9
   * - func, setup, FF
     - +205.9
     - +205.7
     - +205.1
     - +205.1
   * - func, hold, FF
     - +10.9
     - +10.7
     - +8.3
     - +8.3
   * - shift, setup, SS
     - +4,824.6
     - +4,824.6
     - +4,827.9
     - +4,827.9
   * - shift, hold, SS
     - +40.4
     - +39.8
     - +31.9
     - +31.9
   * - shift, setup, FF
     - +4,896.5
     - +4,896.5
     - +4,900.0
     - +4,900.0
   * - shift, hold, FF
     - +10.9
     - +10.7
     - +8.3
     - +8.3

The project's own checks passed 7 of 7 on each ECO'd stepping (``make
eco1-checks``): scan shift through all 24 chains, SLVT 0%, slice utilization
49.3%, channels 10.37 um, boundary skew at most 14.9 ps (SS) and 8.6 ps (FF)
in stepping A and 22.8 and 11.2 ps in stepping B, flat timing +9.2 ps (SS) and
+9.3 ps (FF) in stepping A and +5.3 and +9.3 ps in stepping B in both modes,
and the four-state reset check on the patched RTL. These are release 1.0's
figures. The hand-off views of both ECO'd steppings were built and read back
(the same WNS and hold as release 1.0's), their LEF is byte-identical to
release 1.0's, and their pin orders equal those of release 1.0's layouts.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- Sign-off's DRC drew its default fifth of each top's windows; it does not say
  whether that draw took the changed area.
- Release 1.1 has no record rows of its own: the ECO configurations take
  release 1.0's names, and sign-off's record check compares their figures with
  release 1.0's rows (within 2%).
- Scan patterns are not part of the project: the chains were simulated to
  shift, not to capture the new reset value.
