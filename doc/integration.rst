Monocacy-MCC integration notes
==============================

Monocacy-MCC (``mcc_top``) is one hard block in each processing cluster. It sits
between the cluster's eight cores and its two L2 port agents, and a 288-bit bus
between the neighbouring clusters crosses it from east to west. The block is
built in ASAP7 at SS, 0.63 V, 100 C, for 1.1 GHz from release 1.3 (1.0 GHz up
to release 1.2). Stepping A is
484.92 x 219.24 um, and stepping B is 436.428 x 219.24 um.

The port-level contract is the *Monocacy-MCC interface*, and the budgets and
floorplan are in the *Monocacy-MCC specification*. This note collects what the
chip around the block must provide, and what it receives.

The block is delivered as release 1.4: release 1.3, the 1.1 GHz speed
grade, with one rule of the pending table mended, so that a partner whose
lookup comes in the cycle after its entry was written merges. Both tops are
rebuilt; the slice, the pins and the outlines are release 1.3's. Release 1.3
rebuilt release 1.2's function for a ``clk`` period of 909 ps, release 1.2
was the power and area recovery of release 1.1, and release 1.1 was release
1.0 with one late change made in metal (ECO 1: ``timeout`` resets to 32). The
sections "Release 1.1" to "Release 1.4" below list what changes for an
integrator.
Release 1.3 was signed off by ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit 557c17c (the release run of 1.3), which built the slice and
both tops, signed each off with the release bars, and built and checked the
hand-off views of both steppings; the figures in "Release 1.3" are that run's
or were measured on the same layouts. Release 1.2 was signed off the same way
from commit d0311cb, and the figures in "Release 1.2" are that run's. Unless a section says otherwise, the
figures elsewhere in this note are those of release 1.1, from the release run
of 1.1 on a clean checkout of commit a1a8024. That run rebuilt release 1.0's
layouts byte for byte (runs mcc_slice-04, mcc_top-05 and mcc_top-b-01),
applied ECO 1 to both tops (run eco1-01), signed off the slice and both ECO'd
tops with the release bars, and built and checked the hand-off views of both
ECO'd steppings. Where a figure names one of the release 1.0 runs, the ECO'd
layout gave the same figure.

What the neighbours must do
---------------------------

Cluster reset
~~~~~~~~~~~~~

``rst_n`` is the cluster reset. The L2 port agents that serve this cluster and
the fill ports of its eight cores must be reset by the same ``rst_n``. In reset
they drop all fetches and beats still owed to the block and restart their
credits from zero. Each core returns its initial fill credits only after the
block's reset window, which ends three edges after the last edge at which
``rst_n`` is sampled low. The block cannot tell an old beat from a new one, so
an agent that kept beats across the reset would have them written into the
buffers of new fetches with the same tags. The reset window and the minimum
lengths are given in the *Monocacy-MCC interface*, "Clocks and resets".

L2 port agents
~~~~~~~~~~~~~~

An agent sends a return beat only while it holds a credit. After the reset
window the block returns 6 credits on each channel, one a cycle, and then one
for each beat that leaves its return register. The block holds no beat back,
since nothing behind the return register stalls, so every beat leaves it one
cycle after the port register. The 6 credits bound how far the agent may send
ahead of the credit returns and cover the round trip, so the channel runs at one
beat a cycle if the agent sends a beat within 3 cycles of seeing a credit. Each
beat of a fetch must come back once, on the return channel of the port that took
its request, in any order. Configuration packets (``timeout`` and
``merge_enable``) arrive on the same channels and use credits like data beats.

Cores
~~~~~

A slice accepts at most one descriptor every two cycles. It keeps 20 copies in
its queue (``QUEUE_DEPTH``) and one more in its input register, so a core can
have up to 21 copies accepted and not complete. ``coreC_req_ready`` then stays
low until a copy completes. It is also low through the reset window, and it can
be high in the first cycle after the window.

A core may give its slice up to 15 fill credits. With 15 credits the fill port
keeps one write a cycle if the core returns each credit within 9 cycles of
seeing the write. Credits returned during the reset window are ignored. A core must
not reuse a barrier phase before its ``done``. The slice holds back such a
descriptor itself, but the core then stalls until the phase completes.

Pass-through bus
~~~~~~~~~~~~~~~~

The bus belongs to the neighbouring clusters, and this block only holds its two
flop stages. ``pt_out`` is the value of ``pt_in`` two ``clk`` edges earlier, in
every cycle and through ``rst_n``, since the stages have no reset. The stages
run on ``clk``, so the bus's source and sink must be on the same clock as this
block. The owner's paths get 500 ps outside the block at each end, into
``pt_in`` on the east edge and out of ``pt_out`` on the west edge.

Reference clock
~~~~~~~~~~~~~~~

``ref_clk`` is a free-running 50 MHz clock, asynchronous to ``clk``, and serves
only as the time base of the entry timers. ``ref_rst_n`` is synchronous to it.
While ``ref_rst_n`` is held, or once 64 ``clk`` cycles pass without a tick,
every timer counts as expired. The block then issues gathering entries without
waiting for partners, so merging suffers but nothing hangs.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - functional mode
     - scan shift
     - requirement
   * - ``clk``
     - 1.1 GHz (909 ps)
     - 100 MHz
     - shared with the cores, the L2 agents and the pass-through bus's owner
   * - ``ref_clk``
     - 50 MHz
     - 100 MHz
     - asynchronous to ``clk``
   * - ``rst_n``
     - active low, synchronous to ``clk``
     -
     - at least 4 ``clk`` cycles, the cluster reset
   * - ``ref_rst_n``
     - active low, synchronous to ``ref_clk``
     -
     - at least 2 ``ref_clk`` cycles
   * - ``scan_en``
     - 0
     - 1
     - held in each mode

The two resets may be asserted in any order and may overlap. In scan shift
``scan_en`` is 1, both clocks run at 100 MHz, and the 24 chains shift through
``scan_in[23:0]`` and ``scan_out[23:0]``. Chains 0 to 6 are the top's ``clk``
chains, chain 7 holds the ``ref_clk`` flops, and chains 8 + 2 *c* and 9 + 2 *c*
belong to slice *c*. Each chain holds at most about 2,000 flops. The scan flops
have only an inverted output, and the netlist shows the inversions along each
chain.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
   * - north
     - ``core0_*`` to ``core3_*``, each group over its slice
     - M5, mostly 0.192 um apart
   * - south
     - ``core4_*`` to ``core7_*``, each group over its slice
     - M5, mostly 0.192 um apart
   * - west
     - ``l2_0_*`` above the spine and ``l2_1_*`` below it, and ``pt_out``,
       ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n`` and ``scan_*`` within the
       spine's height
     - L2 ports on M4 and M6 in turn, ``pt_out`` on M6, the rest on M4
   * - east
     - ``pt_in``, each bit level with its ``pt_out`` bit
     - M6, every 0.192 um

The pin order file of each stepping (``mcc_top_pins.csv`` in its hand-off
folder) gives each pin's edge, order, layer and position. The block routes
signals on M1 to M7 and keeps M8 and M9 for its power mesh.

Only the ``pt_in`` pins differ between the steppings. The table below is
written by ``make pin-moves`` from the two pin order files that ``make
handoff`` wrote, and ``make compare-steppings`` checks the same on the routed
layouts.

.. include:: pin_moves.rst

Outline
-------

.. list-table::
   :header-rows: 1

   * - stepping
     - die
     - area
     - placed cells (top)
   * - A (``mcc_top``)
     - 484.92 x 219.24 um
     - 106,314 um\ :sup:`2`
     - 49,698 (run mcc_top-05)
   * - B (``mcc_top-b``)
     - 436.428 x 219.24 um
     - 95,682 um\ :sup:`2`
     - 48,506 (run mcc_top-b-01)

Both hold the same eight slices (90.72 x 67.50 um each, 9,520 placed cells and
two SRAMs, run mcc_slice-04) at the same positions. The core is inset 1.08 um
from the die on every side.

Power
-----

M8 and M9 carry the block's power mesh, with straps 1.6 um wide under the
bumps of each rail, 50 um apart. VDD bumps stand at x, y = 12.5 + 50 *i* um and
VSS bumps 25 um further in x and y. The chip must feed each rail at the pads
over these straps. Sign-off feeds the mesh at three points on the M9 strap
under each pad (the pad's middle and 6 um either way), which is how the
figures below were taken.

.. list-table::
   :header-rows: 1

   * - stepping
     - M9 straps, VDD
     - M9 straps, VSS
     - feed points
     - static drop, VDD / VSS
   * - A
     - x = 12.5 to 462.5 um
     - x = 37.5 to 437.5 um
     - 140 VDD, 108 VSS
     - 1.62% / 1.92% (run mcc_top-05)
   * - B
     - x = 12.5 to 412.5 um
     - x = 37.5 to 387.5 um
     - 126 VDD, 96 VSS
     - 1.62% / 1.92% (run mcc_top-b-01)

The drop is held to 2.5% of the supply in the top and 0.5% in the slices
(0.28%, run mcc_slice-04), and the chip's drop comes on top of that. The worst
points lie inside slices 1 and 6 in either stepping. The block draws 129.9 mW
(A) and 128.9 mW (B) at TT on the bench's workload, 108 mW of it in the eight
slices. These power figures are estimates, as the SRAM's view is typical only.

Clock
-----

``clk`` enters on the west edge at the spine's middle (M4). Port budgets count
from the mean clock arrival at the block's registers, so the chip's clock tree
must clock the registers on the other side of each port at that time. The
figures are the insertion delay from the ``clk`` pin, over the top's 8,379
registers, as the hand-off SDCs of release 1.1 give them (``make
eco1-handoff`` in the release run of 1.1, commit a1a8024, on the layouts
of run eco1-01; release 1.0's differ by less than 0.01 ps). Early and late are
the means with the 5% derate applied.

.. list-table::
   :header-rows: 1

   * - corner
     - stepping A, mean (early to late)
     - stepping B, mean (early to late)
   * - SS
     - 515.3 ps (482.1 to 548.5)
     - 496.6 ps (464.2 to 529.0)
   * - TT
     - 385.4 ps (361.0 to 409.9)
     - 372.9 ps (348.9 to 396.9)
   * - FF
     - 311.3 ps (291.8 to 330.8)
     - 302.3 ps (283.2 to 321.5)

Inside each slice the port registers lie 171.1 ps (SS), 127.5 ps (TT) and
102.9 ps (FF) after the slice's clock pin (the slice's ``.port_clock`` views),
and the top brings each slice clock pin to about 345 ps at SS so that the two
sides of each slice boundary agree within 30 ps. ``ref_clk`` reaches only two
registers, about 32 ps (SS) after its pin.

Port budgets
------------

Each port is timed with 400 ps (core ports), 550 ps (L2 ports and ``rst_n``) or
500 ps (pass-through) outside the block in the functional mode, and 2.5 ns on
the scan ports in scan shift. ``ref_rst_n`` has half a ``ref_clk`` period
(10 ns). Budgets count from the mean clock arrival above. The block assumes a
BUFx2_ASAP7_75t_R driver and a 4 fF load on each port, and buffers every port
inside. The neighbour's logic must fit the rest of the 909 ps cycle.

Hand-off views
--------------

``make handoff TOP_STEPPING=a`` and ``make handoff TOP_STEPPING=b`` build the
views of each stepping of the checkout into ``build/handoff/a`` and
``build/handoff/b`` (release 1.1's came from ``make eco1-handoff`` at commit
a1a8024). ``make signoff`` builds both once the tops are routed, checks them,
rebuilds the pin-move table below from their pin orders, and holds their LEFs
and pin orders to release 1.1's (``make views-1.1``).
Each timing view is written in a session with only its corner loaded, and from
the SDC without its port driver, which would otherwise be counted into every
arc.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - GDS
     - ``mcc_top.gds``, the top with the eight slices merged in
   * - LEF
     - ``mcc_top.lef``, and ``slice/mcc_slice.lef`` (90.72 x 67.50 um)
   * - Liberty
     - ``mcc_top_slow.lib``, ``_typical`` and ``_fast``, and the slice's in
       ``slice/``
   * - netlist
     - ``mcc_top.v`` and ``slice/mcc_slice.v``, final, with scan
   * - SPEF
     - ``mcc_top_slow.spef``, ``_typical`` and ``_fast``, and the slice's in
       ``slice/``; the kit's extraction rules hold one RC corner, so the three
       are one extraction under each corner's name (also as ``mcc_top.spef``),
       as sign-off's own extraction is at every corner
   * - SDC
     - ``mcc_top_MODE_CORNER.sdc`` for ``func`` and ``shift`` at ``slow``,
       ``typical`` and ``fast``
   * - pin order
     - ``mcc_top_pins.csv``
   * - slice clock
     - ``slice/mcc_slice_CORNER.port_clock``, the insertion delay of the
       slice's port registers

The SDCs are self-contained. Each port delay is written as a number from the
ideal clock edge, with the mean clock arrival of that layout and corner already
added (the early mean for input minimum and output maximum, the late mean for
input maximum and output minimum), and a comment gives the budget it came from.
They hold for their own stepping and corner only. ``make handoff`` reads each
stepping's views in a fresh session at SS and FF in each mode, with the kit's
cells, the netlist, the SPEF and the SDC alone, and fails on a file that can't
be read, a constraint that matches nothing or an unconstrained endpoint
(``make handoff-check``). It gave, in the release run of 1.1 (commit
a1a8024), the figures that release 1.0's views gave:

.. list-table::
   :header-rows: 1

   * - stepping, mode
     - WNS, SS
     - WNS, FF
     - worst hold, SS
     - worst hold, FF
   * - A, ``func``
     - 9.2 ps
     - 205.1 ps
     - 42.7 ps
     - 10.8 ps
   * - A, ``shift``
     - 4,823.3 ps
     - 4,895.9 ps
     - 42.7 ps
     - 10.8 ps
   * - B, ``func``
     - 5.3 ps
     - 204.3 ps
     - 33.9 ps
     - 9.5 ps
   * - B, ``shift``
     - 4,826.8 ps
     - 4,899.5 ps
     - 33.9 ps
     - 9.5 ps

These are flat figures of the top on the slices' timing views. Sign-off's own
figures differ by about a picosecond where its reference pin and the mean part
(stepping B's hold at FF is 8.3 ps there).

What is an estimate
-------------------

- The SRAM model is typical only. Timing through the SRAMs at SS and FF is
  derated by 10% in place of 5%, and the SRAM share of the power figures comes
  from that view.
- Sign-off's DRC ran the deck on 216 of stepping A's 1,078 windows, 194 of
  stepping B's 968 and 36 of the slice's 70 in each release run, with the
  command's default draw. Run drc-01 ran sign-off's DRC alone on release 1.0's
  layouts with three other draws of the slice and two of each top, all with 0
  violations. The windows that no draw took were not checked, and sign-off does
  not say whether the default draw took the small area that ECO 1 changed.
- The top is timed against the slice's timing views. Flat timing of the whole
  block with the slices' routed netlists (the project's own check) finds up to
  11 ps less setup slack at SS (+9.2 against +17.4 ps in stepping A, +5.3
  against +16.6 ps in stepping B, runs checks-02 and checks-03, and the same
  in both release runs), and the same
  hold at FF within 2 ps. Both are met.

Stepping B
----------

In stepping B the tensor-memory block east of this one takes a full-height
strip, 10% of stepping A's width (48.492 um), along the east edge. Stepping B is
stepping A with that strip cut off. The die becomes 436.428 um wide, and the
``pt_in`` pins move west with the edge by the strip's width, keeping their
order and pitch. The north, south and west pins keep their absolute positions,
and so do the slices and their core pins. The RTL and the synthesized netlist
are unchanged, and each stepping's routed netlist is proved equal to the RTL
(``make top-equiv``). No slice is rehardened, so both steppings use the same
slice views. The budgets above hold in both, and the pass-through keeps its two
cycles.

Release 1.1
-----------

Release 1.1 changes the reset value of ``timeout`` from 16 to 32 ``ref_clk``
periods, in both of its registers (*Monocacy-MCC interface*, "Configuration
packets"). An entry that gathers before software's first configuration packet
now waits up to 640 ns in place of 320 ns. ``merge_enable`` still resets to
0xFF, and the packet format, latencies, rates, ports, pins, outlines, budgets
and limits are those of release 1.0. For an integrator:

- Software that relies on the reset value sees a gathering time of 32 periods
  until it writes ``timeout``. A lone request issued before that write reaches
  its L2 port up to 320 ns later than in release 1.0.
- The change is in metal and vias alone. Every cell keeps its master and
  place, fill, taps and end caps too, so the base layers of the GDS are release
  1.0's. Twelve pins of the timeout registers' gates changed nets, and ten nets
  were rerouted (run eco1-01).
- The LEF abstract and the pin order are byte-identical to release 1.0's, in
  both steppings (``make eco1-handoff`` compares the pin order with the one
  that release 1.0's layout gives).
- The Liberty views, SDCs, SPEF, netlist and GDS are written again from the
  ECO'd layout. Clock arrivals moved by less than 0.01 ps, and the hand-off
  check gives release 1.0's figures (WNS and hold in the table above, to
  0.1 ps).
- The scan chains are unchanged (same cells, order and ports). A scan pattern
  that captures the timeout registers after reset expects 32 in place of 16.
- The hand-off views of release 1.1 come from a checkout of commit a1a8024:
  ``make eco1-handoff TOP_STEPPING=a`` or ``b`` writes them into
  ``build/handoff/a-eco1`` and ``build/handoff/b-eco1``. Later commits hold no
  ECO stage; their ``make handoff`` writes the views of the layouts that they
  build.

Release 1.2
-----------

Release 1.2 is the block's power and area recovery. Its function at every
port is release 1.1's, cycle for cycle: the RTL is release 1.1's with ECO 1
folded in and one change, a clock gate in front of each landing SRAM, proved
equal to release 1.1's RTL (*Monocacy-MCC specification*, "RTL changes after
release 1.1"). Both levels of both steppings were rebuilt. The figures below
are those of release 1.2's release run (commit d0311cb). For an integrator:

- **Outline and pins.** The hand-off LEFs of both tops and of the slice and
  the pin orders of both steppings are byte-identical to release 1.1's
  (``make views-1.1``, which ``make signoff`` runs after the hand-off steps).
  The pin-move table between the steppings is unchanged.
- **Power.** The block draws 100.6 mW (stepping A) and 100.4 mW
  (stepping B) at TT on sign-off's workload, against 129.9 and 128.9 mW; each
  slice draws 9.93 mW against 13.5 mW. Most of the saving is the SRAMs'
  clock pins, which now toggle only in the cycles that access them, so the
  SRAMs' current follows the traffic: a burst of beats or reads draws up to
  release 1.1's figure, and an idle block draws less than before. Static IR
  drop at the top is 1.44% (stepping A) against 1.92%, from the same feed
  points.
- **Clock insertion.** The mean clock arrival over the top's 8,379 registers,
  which the port budgets count from, moves (hand-off SDCs of release 1.2):

  .. list-table::
     :header-rows: 1

     * - corner
       - stepping A, release 1.2 (1.1)
       - stepping B, release 1.2 (1.1)
     * - SS
       - 496.2 ps (515.3)
       - 518.3 ps (496.6)
     * - TT
       - 371.2 ps (385.4)
       - 389.0 ps (372.9)
     * - FF
       - 300.2 ps (311.3)
       - 315.6 ps (302.3)

  Inside each slice the port registers now lie 191.7 ps (SS), 143.4 ps (TT)
  and 115.9 ps (FF) after the slice's clock pin, against 171.1, 127.5 and
  102.9 ps; the slice's tree has one level more. The top balances each slice
  clock pin to them, so the slice boundaries stay within 18.2 ps (A) and
  19.5 ps (B) at SS.
- **Timing views.** The Liberty views of both levels are written anew. The
  slice's ``beat_data`` and ``core_req_desc`` inputs enter through delay
  cells, so their setup arcs in the slice view are longer and their hold arcs
  shorter by the cells' delay; the top's L2 return, pass-through and core
  descriptor inputs likewise. The port budgets are unchanged, and the hand-off
  check gives setup +25.4 ps and hold +7.6 ps (stepping A),
  +30.1 ps and +8.0 ps (stepping B) in the functional mode.
- **Scan.** The chains keep their ports, count and clocks, but their order
  follows the new placement: patterns from release 1.1 must be generated
  again. Every flop is on a chain and all 24 chains shift (make checks).
- **Cells.** The block places 111,725 cells in stepping A and
  111,366 in stepping B, against 125,858 and 124,666; hold and port
  delay cells include the kit's HB1 to HB4 cells, which release 1.1 did not
  use.

Release 1.3
-----------

Release 1.3 is the block's 1.1 GHz speed grade: release 1.2's RTL (commit
2e4870b) and function, pins and outlines, with both levels of both steppings
rebuilt for a ``clk`` period of 909 ps at SS. Its layouts are built by commit
4bde088 (run record speed-02), and the release run of 1.3 from a clean
checkout of commit 557c17c (2 hours 5 minutes 33 seconds) rebuilt them byte for byte and signed off
every level with the release bars. The figures below are those of the
release run and its ``make handoff``, or of the recording runs on the same
layouts. For an integrator, against release 1.2:

- **Clock.** ``clk`` runs at 1.1 GHz (909 ps) at SS; the port budgets stay
  the specification's in picoseconds (core 400, L2 550, pass-through 500), so
  the block's side of each port path is 91 ps shorter. The crossing from
  ``ref_clk`` is bounded to one ``clk`` period, 909 ps. A timeout still lasts
  its count of ``ref_clk`` periods, which is 10% more ``clk`` cycles, and the
  timers expire after 64 ``clk`` cycles without a tick, 2.9 ``ref_clk``
  periods in place of 3.2 (*Monocacy-MCC interface*, "Timers").
- **Power.** The block draws 106.75 mW (stepping A) and 106.37 mW (B) at TT
  on sign-off's workload at 1.1 GHz, against 100.6 and 100.4 mW at 1.0 GHz;
  each slice 10.40 mW. Static IR drop at the top is 1.50% (A) and 1.51% (B).
- **SLVT cells.** The top holds SLVT cells on the paths that need them (1.8%
  of its cells in stepping A, 3.4% in B; none in the slice). Leakage at TT
  rises from 0.022 to 0.039 mW at the top of A, still a small share of its
  power (sign-off's power is taken at TT; leakage at SS was not measured).
  The LEF abstract of each top carries the SLVT implant
  layers (SLVTN, SLVTP) as an obstruction over its outline, beside the LVT
  and RVT ones it had; its pins, outline and every other line are release
  1.1's and 1.2's (``make views-1.1``). The slice's LEF is unchanged.
- **Clock insertion.** The mean clock arrival over the top's 8,379 registers
  (hand-off SDCs, midway between early and late), release 1.3 (1.2):
  stepping A 519.3 ps (496.2) at SS, 389.0 (371.2) at TT, 315.0 (300.2) at
  FF; stepping B 517.6 (518.3), 387.8 (389.0), 313.9 (315.6). Inside each
  slice the port registers lie 189.1, 141.1 and 113.5 ps after its clock pin
  (191.7, 143.4, 115.9). Clock gates are LVT (release 1.2: RVT).
- **Timing views.** The Liberty views of both levels are written anew from
  the 909 ps layouts. The hand-off check, which reads each top's
  self-contained SDC with the late mean for input maxima and output minima,
  gives setup +7.4 ps and hold -2.8 ps in stepping A (at
  ``l2_1_req_data[25]``, FF) and setup +4.7 ps and hold -7.4 ps in stepping B
  (at ``l2_0_req_data[31]``, FF) in the functional mode; sign-off's timing of
  the same layouts, which refers each budget to the register nearest the
  mean, gives setup +9.4 and hold +3.3 ps (A) and +8.7 and +4.0 ps (B). The L2
  request data outputs come from SLVT registers, whose clock-to-output at FF
  is shorter: an integrator who times the block by the hand-off SDC sees
  those hold figures at them.
- **Scan.** The chains keep their ports, count and clocks; their order
  follows the new placement, so patterns must be generated again.

Release 1.4
-----------

Release 1.4 is release 1.3 with one change to the pending table
(*Monocacy-MCC specification*, "RTL change after release 1.3"): an entry that
a lookup allocated or merged into at edge *e* does not issue at edge *e* + 1,
so a partner whose lookup comes in the cycle after the entry was allocated or
merged into merges, also when the first entry is complete at once. The slice is
release 1.3's, unchanged, and both tops are rebuilt at 909 ps with a timing ECO
on the routed database (run record mcc_top-07). The figures below are those of
release 1.4's release run and the project's checks on these layouts. For an integrator,
against release 1.3:

- **Function.** A lookup that allocates or merges into an entry that accepts
  merges holds that entry back for one cycle, so a fetch whose entry was
  complete at once is issued one cycle later than in release 1.3. An entry of
  a core with merging disabled still issues at once. The workload's
  throughput is unchanged (2000 L2 beats, 1000 lookups and 1000 slice beats
  a kilocycle).
- **Pins, outlines and views.** As in release 1.3, the pin orders and the
  slice's LEF equal release 1.1's byte for byte, and each top's LEF equals
  release 1.1's but for the SLVT implant obstruction (``make views-1.1``).
  The slice's views are release 1.3's.
- **Clock insertion.** The mean clock arrival over the top's registers
  (hand-off SDCs), release 1.4 (1.3): stepping A 545.1 ps (519.3) at SS,
  409.1 (389.0) at TT, 332.2 (315.0) at FF; stepping B 497.4 (517.6), 373.9
  (387.8), 303.8 (313.9). The slices' port registers keep their place behind
  the clock pin (189.1 ps at SS).
- **Timing views.** The hand-off check with each top's self-contained SDC
  gives setup +10.5 ps and hold -2.2 ps in stepping A (at
  ``core3_fill_row[1]``, FF) and setup +10.8 ps and hold +2.5 ps in stepping B
  (at ``l2_1_req_data[26]``, FF) in the functional mode; sign-off's timing of
  the same layouts gives setup +17.5 and hold +3.8 ps (A) and +10.9 and
  +6.4 ps (B).
- **Power.** The block draws 107.17 mW (stepping A) and 106.63 mW (B) at TT
  on sign-off's workload at 1.1 GHz (106.75 and 106.37 mW in release 1.3);
  each slice 10.40 mW. Static IR drop at the top is 1.50% (A) and 1.51% (B).
- **SLVT cells.** 1.9% of the top's cells in stepping A and 1.6% in B (1.8%
  and 3.4% in release 1.3).
- **Scan.** The chains keep their ports, count and clocks; their order
  follows the new placement, so patterns must be generated again.
