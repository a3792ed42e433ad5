mcc_slice run 05: power and area recovery of the slice
======================================================

Release 1.2's slice, rehardened from the RTL of commit f517025 (release 1.1's,
with ECO 1 folded in) and the SRAM clock gate of the specification's RTL
change list, after the analysis of run power-01. Each attempt below was built
from the same synthesized netlist with ``make slice-place slice-gds`` (about
two minutes) and judged by sign-off's slack, electrical and clock checks
(``--only``) before the next; the last was signed off in full with
``--record`` at commit 0cee188 (flow) on the layout that ``make slice-place
slice-gds slice-views`` builds there.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - hold cells
     - placed cells
     - verdict
   * - release 1.1
     - 
     - 1,245
     - 9,520
     - signed off
   * - 1
     - SRAM clock gate in the RTL, joined to the tree at the flops' leaf level
       by the old rule (a buffer's place, one level above the leaf)
     - 1,793, and hold still missed
     - 
     - the gate (ICGx1, 80 ps) clocked the SRAM 46 ps after its write
       registers; the gate now takes the buffer's size (ICGx5) and place
   * - 2
     - margins from the correlation (hold 10 ps, no repair at global routing),
       SRAM gate two levels above the leaf, outputs without port buffers
     - 646
     - 8,604
     - slack, electrical and clocks pass (setup +115.0 ps, hold +6.6 ps)
   * - 3
     - the clock gates of the beat and descriptor registers one level early,
       SRAM gate at the root's branch
     - 267
     - 8,174
     - sign-off's clock check failed: 80 of 717 port registers more than
       50 ps from the mean at SS (``u_landing.beat_data_q[246]`` at 153 ps,
       mean 204 ps); the top's crossbar-to-beat boundary would have grown
       past the 30 ps skew limit as well. Dropped.
   * - 4
     - attempt 2 with the SRAM gate at the root's branch, and hold padding
       from the kit's delay cells (HB1 to HB4)
     - 485
     - 8,443
     - slack, electrical, clocks and power pass (setup +112.5 ps, hold
       +2.4 ps, 9.94 mW)
   * - 5 (release 1.2)
     - attempt 4, with the port buffers of ``beat_data`` and
       ``core_req_desc`` as delay cells (HB3)
     - 219
     - 8,177
     - signed off in full (below)

Two narrower steps were tried and dropped on the way: one buffer level less
below the beat registers' clock gate (622 hold cells; half the step of
attempt 3 did not reach the beat inputs' need), and only the descriptor
registers' gate one level early (614).

What each fix does
------------------

- **SRAM clock gate.** The RTL gate (``mcc_sram_64x256``) clocks the SRAM only
  in the cycles that it is enabled. The flow holds the gate's clock pin apart
  while the tree is built, as it held the SRAM's before, and then hangs it on
  the root's branch (``SRAM_CLOCK_LEAD_LEVELS`` 3) at the size ICGx5, beside
  the SRAM's clock pin (``cts_pre.tcl``, ``cts_post.tcl``). The SRAM is then
  clocked about 30 ps ahead of its write registers at FF, which covers its
  50 ps input hold with the registers' clock-to-output and inverter, and its
  read data leaves earlier.
- **Margins.** The repair after the tree aims at 10 ps of hold (release 1.1:
  5 ps and a second repair at global routing); release 1.1's routed slice lost
  at most 9.1 ps from the estimate to sign-off's extraction (run power-01).
  The two flops behind ``scan_in`` carry 30 ps of hold uncertainty in that
  repair: on attempt 2 the wire from ``scan_in[0]`` to its first flop lost
  23.4 ps, and the endpoint failed sign-off by 6.6 ps.
- **Delay cells.** Hold repair may take HB1 to HB4, which the barred small
  sizes (``*xp*``) keep out of every other step, so that an endpoint that needs
  25 ps gets one cell. The port buffers of ``beat_data`` and
  ``core_req_desc``, whose budgets start at the mean arrival with no minimum
  delay, become HB3 after the tree (``flow/common/port_delay_cells.tcl``), so
  that each bit's hold delay sits in its port buffer.
- **Port buffers on inputs only** (``BUFFER_PORTS_ARGS = -inputs``). Each
  output is driven by its register's own cell; the output budgets (500 and
  600 ps) leave room for it, and the electrical check passes at the ports.
  Without any port buffers (tried on the way) the inputs needed 1,810 hold
  cells.

Before and after
----------------

Cells by origin (``scripts/cell_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - cells
     - release 1.1
     - release 1.2
   * - synthesized logic and registers (with the SRAMs' clock gates)
     - 7,075
     - 7,042
   * - hold cells
     - 1,245
     - 219
   * - setup repair buffers
     - 277
     - 305
   * - setup repair remapped gates
     - 94
     - 94
   * - port buffers
     - 717 (351 in, 366 out)
     - 351 (inputs; 332 of them HB3)
   * - clock tree buffers (release 1.1: and the SRAMs' two clock buffers)
     - 110
     - 164
   * - scan port buffers
     - 2
     - 2
   * - placed cells
     - 9,520
     - 8,177

Power at TT on sign-off's workload, mW (``scripts/power_breakdown.py``):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1
     - release 1.2
   * - SRAM macros (Liberty view)
     - 5.673
     - 2.221
   * - SRAM allowance (2 x 2.5, locked)
     - 5.000
     - 5.000
   * - registers
     - 1.415
     - 1.425
   * - clock tree buffers and clock gates
     - 0.594
     - 0.645
   * - combinational logic
     - 0.525
     - 0.582
   * - hold, setup repair and port buffers
     - 0.293
     - 0.055
   * - slice (``power_mw``)
     - 13.499
     - 9.927

The SRAMs' clock pins now toggle in the cycles that access them; the rest of
the slice is within 0.1 mW of release 1.1.

Timing at sign-off (ns; both modes use the same clock tree):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup, func SS / TT / FF
     - +0.0864 / +0.1921 / +0.2333
     - +0.1146 / +0.1912 / +0.2334
   * - hold, func SS / TT / FF
     - +0.0244 / +0.0116 / +0.0072
     - +0.0174 / +0.0084 / +0.0014
   * - setup, shift SS / TT / FF
     - +6.745 / +6.823 / +6.866
     - +6.7433 / +6.8207 / +6.8606
   * - hold, shift SS / TT / FF
     - +0.0244 / +0.0116 / +0.0072
     - +0.0174 / +0.0084 / +0.0014

The worst hold endpoint is now an input port path (``beat_slot[1]`` to
``u_landing.beat_slot_q[1]``, +1.4 ps at FF), on the budget's zero minimum
delay; inside the top the same pin is driven by the crossbar's register, and
the flat timing of both steppings gives the block's worst hold as +7.6 ps
(make checks).

The full recording run ended ``SIGNOFF PASS mcc_slice: 28 passed`` (frozen,
antenna, rebuilt, levels, faults and record not applicable; record wrote 15
figures), with the goals ``placed_cells`` 8,177 (at most 8,200) and
``die_area_um2`` 6,123.6 (at most 6,124), static IR drop 0.23%, and DRC on 36
of the 70 windows with 0 violations (``runs/signoff-record-0cee188.txt``);
second and third draws (seeds 1 and 2) of 36 windows each also gave 0
violations.

The picture of the routed slice is ``runs/mcc_slice.png`` (``make
slice-picture``).

Release run
-----------

``make signoff SIGNOFF_RELEASE=1`` from a clean checkout of commit d0311cb
(release 1.2's release run, ``runs/signoff-release-d0311cb.txt``) rebuilt
this run's final DEFs byte for byte (``runs/release-1.2.md5``) and signed
them off with the release bars: ``mcc_slice`` 29, ``mcc_top`` and
``mcc_top-b`` 30 checks passed, with the same figures as the recording runs
above and the record check against their rows passing.

Clock tree size
---------------

The clock tree has 164 buffers against 110 in release 1.1, with the same
settings of the tree builder. ``make clock-tree-trace`` counts the routed
tree's buffers by subtree (the root, or the clock gate that a buffer hangs
below) and rebuilds the tree on the placed slice (``3_place.odb``) with the
flow's settings and hooks, as placed and with a group of registers and clock
gates first moved to their places in another placed slice: here release
1.1's, from the build of release 1.1's release run (its slice DEF matches
``runs/release-1.1.md5``). On release 1.2's layout (excerpt)::

   make clock-tree-trace TRACE_REF_ODB=<release 1.1 build>/slice/orfs/results/asap7/mcc_slice/base/3_place.odb TRACE_MATCH='^u_fill_port'

   clock tree census: 164 buffers and inverters below clk
   subtree                                          buffers  sinks  gates buffer_depth gate_level
   root                                                  25    342     29            5          -
   u_fill_port.u_fill_gate.u_icg                         14    310      0            3          2
   u_rotator.u_beat_gate.u_icg                           13    256      0            3          2
   u_rotator.u_rotated_gate.u_icg                        13    256      0            3          2
   u_landing.u_beat_gate.u_icg                           11    269      0            2          2
   ...
   clock tree rebuild: as placed
   clock tree rebuild: 164 clock buffers added
   ...
   clock tree rebuild: 319 registers and clock gates matching ^u_fill_port moved to their places in the reference; 0 matching ones have no place there
   clock tree rebuild: 113 clock buffers added
   clock tree census: 113 buffers and inverters below clk
   subtree                                          buffers  sinks  gates buffer_depth gate_level
   root                                                  28    342     27            5          -
   u_fill_port.u_fill_gate.u_icg                         10    310      0            2          2
   u_landing.u_beat_gate.u_icg                            8    269      0            2          2
   u_rotator.u_beat_gate.u_icg                            7    256      0            2          2
   u_rotator.u_residue_gate.u_icg                         7    248      0            2          2
   u_rotator.u_rotated_gate.u_icg                         7    256      0            2          2
   buffers by cell and name:
     BUFx12 clkbuf: 14
     BUFx12 clkbuf_leaf: 99

The rebuild as placed gives the routed tree's 164 buffers, so the trace
reproduces the flow. With every register and clock gate at its release 1.1
place (``TRACE_MATCH=.``) the tree has 106 buffers; with only the fill port's
319 moved back, 113, and the other gated subtrees shrink with it (the
rotator's from 13 to 7 buffers) although none of their registers moved. The
same census of release 1.1's routed slice (``CENSUS_ODB`` set to its
``6_final.odb``) gives 112: the tree's 110 and the two SRAM clock buffers of
release 1.1, with the fill port's subtree two buffers deep.

The cause is the fill port's placement: its registers drive the slice's
core-side outputs, which in release 1.2 have no port buffers, so that the
placer draws them toward their pins. Their subtree then takes a third buffer
level, and the tree builder, which balances the gated branches against each
other, deepens the rest with it (the root's 29 gates count the two SRAM gates,
which join the tree after it is built). The cost is in the power table above:
the clock tree and gates take 0.645 mW against 0.594 mW, 0.05 mW a slice, 0.4
mW in the block. It is not reduced in release 1.2; a placement bound holding
the fill port's registers near their gate, or a gate for each half of them,
are candidates for a later release, to be judged at the clock tree.

Not checked
-----------

- The slice's own logic cells (7,042) were not looked at for savings.
- Glitch power is not in sign-off's figure (activity from a run without cell
  delays).
- The SRAM view is typical only, so the SRAM's share of the power and every
  path through it are estimates, as before.
