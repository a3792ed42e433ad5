Monocacy-MCC integration notes
==============================

Monocacy-MCC (``mcc_top``) is one hard block in each processing cluster. It sits
between the cluster's eight cores and its two L2 port agents, and a 288-bit bus
between the neighbouring clusters crosses it from east to west. The block is
built in ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. Stepping A is
484.92 x 219.24 um, and stepping B is 436.428 x 219.24 um.

The port-level contract is the *Monocacy-MCC interface*, and the budgets and
floorplan are in the *Monocacy-MCC specification*. This note collects what the
chip around the block must provide, and what it receives.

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
keeps one write a cycle if the core returns each credit within about 12 cycles
of the write. Credits returned during the reset window are ignored. A core must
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
     - 1.0 GHz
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
   * - north
     - ``core0_*`` to ``core3_*``, each group over its slice
   * - south
     - ``core4_*`` to ``core7_*``, each group over its slice
   * - west
     - ``l2_0_*`` above the spine and ``l2_1_*`` below it, and ``pt_out``,
       ``clk``, ``ref_clk``, ``rst_n``, ``ref_rst_n`` and ``scan_*`` within the
       spine's height
   * - east
     - ``pt_in``, each bit level with its ``pt_out`` bit

The pin order file of each stepping gives each pin's edge, layer and position.
The block routes signals on M1 to M7.

Power
-----

M8 and M9 carry the block's power mesh, which the chip's bumps feed at points
along the M9 straps under each pad, with the bumps of each rail about 50 um
apart. By estimate the block draws about 140 mW, and its grid was planned for
160 mW. Its static IR drop is held to 2.5% of the supply in the top and 0.5% in
the slices, and the chip's drop comes on top of that.

Port budgets
------------

Each port is timed with 400 ps (core ports), 550 ps (L2 ports and ``rst_n``) or
500 ps (pass-through) outside the block in the functional mode, and 2.5 ns on
the scan ports in scan shift. ``ref_rst_n`` has half a ``ref_clk`` period
(10 ns). Budgets count from the mean clock arrival at the block's port
registers. The block assumes a BUFx2_ASAP7_75t_R driver and a 4 fF load on each
port. The neighbour's logic must fit the rest of the 1 ns cycle.

Hand-off views
--------------

``make handoff`` builds the views below from the routed layout of one stepping
(``TOP_STEPPING``, ``a`` unless set) into ``build/handoff/STEPPING``. Stepping
B's come the same way once it is laid out; until then only stepping A's exist.
Each timing view is written in a session with only its corner loaded, and from
the SDC without its port driver, which would otherwise be counted into every
arc.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the top with the eight slices merged in
   * - LEF
     - abstract of ``mcc_top``, and of ``mcc_slice`` (90.72 x 67.50 um)
   * - Liberty
     - timing views of each level at SS, TT and FF
   * - netlist
     - the final Verilog netlist of each level, with scan
   * - SPEF
     - extracted parasitics of each level
   * - SDC
     - one constraint set for each mode, ``func`` and ``shift``
   * - pin order
     - edge, order, layer and position of each top-level pin (CSV)
   * - slice views
     - the slice's LEF, timing views at SS, TT and FF, netlist, SPEF and GDS,
       and the mean insertion delay of its port registers at each corner

The SRAM model is typical only. Timing through the SRAMs in the SS and FF views,
and the SRAM share of the power figure, are therefore estimates.

Stepping B
----------

In stepping B the tensor-memory block east of this one takes a full-height
strip, 10% of stepping A's width (48.492 um), along the east edge. Stepping B is
stepping A with that strip cut off. The die becomes 436.428 um wide, and the
``pt_in`` pins move west with the edge by the strip's width, keeping their order
and pitch. The north, south and west pins keep their absolute positions, and so
do the slices and their core pins. The RTL is unchanged and the netlist is equivalent to
stepping A's. No slice is rehardened, so both steppings use the same slice
views. The budgets above hold in both, and the pass-through keeps its two
cycles.
