Monocacy-MCC specification
==========================

Monocacy-MCC (``mcc_top``) sits in each processing cluster between the eight
cores and two L2 ports. Cores send tile-copy descriptors, and the top merges
requests for the same tile and barrier phase into one L2 fetch with a
destination mask. The returning beats fan out over a 2x8 crossbar to eight
slices. Each slice lands the tile in an SRAM buffer, rotates the bytes onto
shared-memory rows, writes them into its core's shared memory and reports when a
barrier phase is complete. A 288-bit bus that belongs to the neighbouring
clusters crosses the block through two flop stages.

The block is built in ASAP7 for 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V,
100 C) from release 1.3, its speed grade; releases 1.0 to 1.2 are built for
1.0 GHz.
What is seen at the ports and in the configuration registers, with the outcome
wherever requests meet, is specified in the *Monocacy-MCC interface* and is not
repeated here. This document gives the structure behind the ports and the
floorplan, clocking and budgets that the implementation follows.

Units
-----

The top level ``mcc_top`` holds the pending table, the L2 ports, the crossbar
and the pass-through stages. The slice ``mcc_slice`` holds everything that
serves one core. It is hardened once and placed eight times.

The slice units, in data-flow order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``mcc_desc_queue``
     - Accepts at most one descriptor every two cycles into its input
       register, sends one lookup to the top for each and keeps up to
       ``QUEUE_DEPTH`` copies, with the fields that landing and the rotator
       need. A descriptor moves into a slot and the lookup register only when
       the lookup register is already empty.
   * - ``mcc_landing``
     - Two ``mcc_sram_64x256`` buffers used in turn. Beats are written into one
       at their beat index while the rotator reads the other, so neither
       single-port SRAM has to read and write in one cycle. It takes one beat a
       cycle, lands all beats of a fetch and closes the buffer on the fetch's
       last beat. An idle buffer has its chip enable low.
   * - ``mcc_rotator``
     - Shifts the bytes of each beat onto 32-byte shared-memory rows, carries
       the residue into the next row and builds the byte mask of partial first
       and last rows. Only the bytes of this slice's copy are enabled. Two or
       three stages.
   * - ``mcc_fill_port``
     - Drives the fill writes from a register and counts the core's fill
       credits.
   * - ``mcc_phase_count``
     - One byte counter for each of the four phases, and the ``done`` pulse of a
       phase whose last copy has been accepted and whose bytes are all written.

The top units, from the west edge eastwards:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``mcc_reset_pipe``
     - Stages 1 and 2 of the reset pipeline.
   * - ``mcc_l2_ret`` (two)
     - Port register, header decode and return register of one return channel,
       with its 6 credits. It keeps the beat count of each fetch issued to its
       port, marks the fetch's last beat and tells the table to free the entry.
       Configuration packets go to ``mcc_cfg`` and do not reach the
       crossbar.
   * - ``mcc_cfg``
     - The ``timeout`` and ``merge_enable`` registers.
   * - ``mcc_l2_req`` (two)
     - Request register of one port, behind a queue of eight fetches. Eight is
       the most that can be issued at once, because a slice is the destination
       of one issued fetch at most, and the table does not wait for a port.
   * - ``mcc_timebase``
     - A toggle and a running flag in the ``ref_clk`` domain, and their
       synchronizers into ``clk``. It gives one tick per ``ref_clk`` period and
       flags the time base as absent. The toggle's synchronizer has no reset.
   * - ``mcc_xbar``
     - Carries both return channels east along the spine. The tap of each column
       holds, for each of its two slices, the channel, tag, landing buffer and
       slot of the fetch in flight to it, written at issue. A beat whose tag
       matches goes into the tap register with its buffer, slot and beat index.
       Masks in flight are disjoint, so at most one channel matches and the
       crossbar needs no arbitration.
   * - ``mcc_lookup_arb``
     - A lookup register for each slice, placed beside the table, and the
       round-robin choice of one lookup a cycle. A lookup that waits on a full
       table keeps the grant until it is placed.
   * - ``mcc_pending``
     - The 16-entry pending table in flops. It applies the lookup, merge, timer
       and issue rules of the *Monocacy-MCC interface*, reserves a landing
       buffer in each destination at issue and hands the fetch to the port with
       fewer beats outstanding (port 0 on a tie). The oldest ready entry that
       cannot issue keeps younger entries off every slice in its mask.
   * - ``mcc_passthru``
     - The two flop stages of the pass-through bus, without reset.

Synthesis gives a slice about 7,200 cells at the chosen queue depth, far fewer
than the 21,000 first estimated, and the top about 26,000, about 8,400 of them
flops (tap registers 2,150, pending table 2,000, request queues 800,
pass-through 576, and the port, return, spine and lookup registers). The
routed levels hold more, because the flow adds hold buffers, port buffers, the
clock tree and repair buffers. The table counts the placed cells of the routed
layouts as sign-off does (fill, taps, end caps and macros left out), by the
step that added them (``scripts/cell_breakdown.py`` on the final DEF), for
release 1.1 (runs mcc_slice-04, mcc_top-05, mcc_top-b-01) and release 1.2
(runs mcc_slice-05 and mcc_top-06).

.. list-table::
   :header-rows: 1

   * - placed cells
     - slice, 1.1
     - slice, 1.2
     - top A, 1.1
     - top A, 1.2
     - top B, 1.1
     - top B, 1.2
   * - synthesized logic and registers
     - 7,075
     - 7,042
     - 25,446
     - 25,424
     - 25,667
     - 25,448
   * - hold cells
     - 1,245
     - 219
     - 6,129
     - 1,450
     - 5,383
     - 1,339
   * - setup repair buffers and remapped gates
     - 371
     - 399
     - 12,394
     - 13,825
     - 11,649
     - 13,635
   * - slew, load and wire-length buffers
     - 0
     - 0
     - 553
     - 434
     - 704
     - 373
   * - port buffers
     - 717
     - 351
     - 4,331
     - 4,331
     - 4,330
     - 4,331
   * - clock tree
     - 110
     - 164
     - 837
     - 838
     - 765
     - 816
   * - scan port buffers
     - 2
     - 2
     - 8
     - 7
     - 8
     - 8
   * - placed cells
     - 9,520
     - 8,177
     - 49,698
     - 46,309
     - 48,506
     - 45,950
   * - taps and end caps, apart
     - 601
     - 601
     - 5,493
     - 5,493
     - 5,493
     - 5,493

In release 1.1 the top's 23,500 cells beyond its 26,191 synthesized ones were
mostly the flow's: 12,400 from setup repair (buffers on the long spine wires
and gates remapped on the merge loop), 6,100 from hold repair, 4,300 port
buffers, 840 clock buffers and 550 slew buffers, less about 750 synthesized
cells that repair removed or merged. With eight slices the block came to
125,858 placed cells in stepping A and 124,666 in stepping B. Release 1.2's
recovery (run power-01) cut the hold cells, at both levels, and the slice's
output port buffers: the block places 111,725 cells in stepping A and 111,366
in stepping B, with 16 SRAMs. The plan's 184,000 rested on a slice of 21,000
cells. Both counts lie well inside the specification's upper sizes for both
levels.

Clock gates, synchronizers and SRAMs stand behind wrappers: ``mcc_clock_gate``
(ICGx1_ASAP7_75t_R, with ``scan_en`` on its test enable), ``mcc_sync`` (two
flops) and ``mcc_sram_64x256`` (fakeram7_64x256, clocked through a clock gate of
its own that its enable opens, since release 1.2). ASAP7 has no scan flop with an
asynchronous reset, so all resets in the block are synchronous.

Queue depth
~~~~~~~~~~~

``QUEUE_DEPTH`` is the sizing parameter. It sets how many copies a slice keeps
outstanding, and this build uses 20. A slice cannot use more slots than that,
because each copy that holds a slot is in one of three places:

- one of the 16 pending-table entries,
- the slice's lookup register or the top's lookup register for the slice,
- one of the slice's two landing buffers.

One more accepted descriptor can wait in the input register without a slot, so
a core can have up to 21 copies accepted and not complete (*Monocacy-MCC
interface*, "Descriptor flow and rates"). A deeper queue would add cells that
are never used.

The depth moves the slice's size less than the plan assumed. Quick placements
of the slice gave the counts below (the run records). The 5-bit slot fields at
the slice boundary cover every depth up to 32.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - placed cells per slice
   * - 12
     - 8,033
   * - 16
     - 8,182
   * - 24
     - 8,753
   * - 20 (this build)
     - 9,698 routed, with hold buffers and taps

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 710efd6, with ``QUEUE_DEPTH`` 20. The slice
outline was then set so that its placed cells take 50% of the core outside the
two SRAM footprints (49.3% measured, 1,456 um2 of cells), which gives
90.72 x 67.50 um, and both levels were rebuilt on it. The top's die is
484.92 x 219.24 um in stepping A. After the freeze an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Releases
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - build inputs
     - ``timeout`` reset
     - ``merge_enable`` reset
     - layouts
   * - 1.0
     - commit fa3e2d8
     - 16
     - 0xFF
     - both steppings, built by the flow
   * - 1.1
     - commit a1a8024: release 1.0 and ECO 1
     - 32
     - 0xFF
     - release 1.0's, with ECO 1 in metal
   * - 1.2 (power and area recovery)
     - commit d0311cb: the RTL of 1.1 with ECO 1 folded in (commit f517025)
       and the changes listed under "RTL changes after release 1.1"
     - 32
     - 0xFF
     - both levels of both steppings rebuilt by the flow, with release 1.1's
       outlines and pins
   * - 1.3 (1.1 GHz speed grade)
     - commit 557c17c: release 1.2's RTL (commit 2e4870b), unchanged;
       constraints at 909 ps
     - 32
     - 0xFF
     - both levels of both steppings rebuilt by the flow at 909 ps, with
       release 1.2's outlines and pins
   * - 1.4 (merge rule mended)
     - commit acde698: release 1.3 with the change listed under "RTL change
       after release 1.3" (RTL of commit 8bf4dcb)
     - 32
     - 0xFF
     - release 1.3's slice; both tops rebuilt by the flow at 909 ps with a
       timing ECO on the routed database, with release 1.3's outlines and pins

Release 1.1 changed one thing: ``timeout`` resets to 32 ``ref_clk`` periods
(*Monocacy-MCC interface*, "Configuration packets"). It was made as an ECO on
the routed tops of release 1.0, so that release 1.0's RTL, testbench,
constraints and flow scripts stayed as they were; commit a1a8024 still builds
it (ECO stage ``make eco1``, patch ``eco/eco1.patch``, both only in that
commit and its neighbours). The change exchanged the reset gates of timeout
bits 4 and 5 between their flops: twelve pins moved and ten nets were
rerouted, and no cell was added, removed, resized or moved (run record
eco1-01).

Since commit f517025 the RTL and testbench hold ECO 1 themselves: ``timeout``
resets to 32 in ``rtl/mcc_cfg.sv``, and ``tb/`` is release 1.1's testbench,
which is also the locked one. Release 1.2 rebuilds both levels from that RTL
with the changes below.

RTL changes after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each change is made only where a power or timing report names its reason, and
is proved equal to release 1.1's RTL (commit f517025) by ``make rtl-equiv``:
the changed unit is synthesized with the SRAM's behavioural model, its memory
built from registers, and proved equal to the same unit at f517025. ``make
rtl-equiv-bad`` shows a wrong version of the change failing that proof.

.. list-table::
   :header-rows: 1

   * - change
     - report line behind it
     - proof
   * - ``mcc_sram_64x256``: the SRAM's clock runs through a clock gate of its
       own (``mcc_clock_gate``, test enable tied low), opened by the SRAM's
       enable, so that the macro is clocked only in the cycles that read or
       write it
     - release 1.1's slice power report (``power/instances.tsv``):
       ``u_landing.u_buffer_0.u_ram fakeram7_64x256`` 2.690 mW internal,
       2.833 mW in all, and the same for ``u_buffer_1``; the view's clock pin
       takes 1.345 pJ on each edge, while the workload enables the SRAM
       (``ce_in``) in 35.8% of the time (run record power-01)
     - ``make rtl-equiv``: ``mcc_sram_64x256`` equal to f517025's (eqcheck,
       with the fakeram model, memories as registers)

RTL change after release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes one rule of ``mcc_pending``: an entry that a lookup
allocates or merges into at edge *e* is not ready at edge *e* + 1, so that a
partner whose lookup comes in the next cycle merges even when the entry is
complete at once (*Monocacy-MCC interface*, "Pending table" and "Where
requests meet"). The table registers readiness as 0 for an entry that a
merging lookup allocates or that a lookup merges into, and forms it again from
the stored state in the next cycle. An entry that accepts no merges is still
ready at once. The testbench's ``merge`` run holds both cases (two cores in one
cycle naming no partners, and a partner that completes the expected set with a
third core in the same cycle).

Partition boundary
------------------

The slice is placed as ``u_slice_0`` to ``u_slice_7``, and slice *c* serves core
*c*. Its ports are below. Every output is driven from a register, and every
input goes to a register before any logic that leaves the slice, except the
clock, reset and scan pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - stage 2 of the top's reset pipeline. It resets ``core_req_ready``,
       ``core_fill_valid`` and ``core_done_valid``, and the slice adds stage 3
       for the rest.
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two scan chains
   * - ``core_req_valid``, ``core_req_ready``
     - in, out
     - 1
     - descriptor handshake, as ``coreC_req_*``
   * - ``core_req_desc``
     - in
     - 76
     - descriptor bits 75:0
   * - ``core_fill_valid``, ``core_fill_data``, ``core_fill_mask``,
       ``core_fill_row``
     - out
     - 1, 256, 32, 14
     - fill writes, as ``coreC_fill_*``
   * - ``core_fill_credit``
     - in
     - 1
     - fill credit
   * - ``core_done_valid``, ``core_done_phase``
     - out
     - 1, 2
     - completion
   * - ``lookup_valid``
     - out
     - 1
     - a lookup is offered to the top, held, with its fields unchanged, until
       the lookup moves
   * - ``lookup_ready``
     - in
     - 1
     - the top's lookup register for this slice is empty. A lookup moves at an
       edge where valid and ready are high. It does not enter the slice's
       enqueue decision.
   * - ``lookup_tile``, ``lookup_phase``
     - out
     - 35, 2
     - key of the lookup
   * - ``lookup_beats``
     - out
     - 6
     - beats of this copy minus one
   * - ``lookup_partners``
     - out
     - 8
     - partner mask from the descriptor
   * - ``lookup_slot``
     - out
     - 5
     - descriptor queue slot of the copy
   * - ``beat_valid``
     - in
     - 1
     - a return beat for this slice. There is no back pressure. The first beat
       of a fetch comes at least 3 cycles after the lookup of its copy moved,
       after the release of the buffer it lands in, and after the last beat of
       the slice's previous fetch.
   * - ``beat_data``
     - in
     - 256
     - beat data
   * - ``beat_buffer``
     - in
     - 1
     - landing buffer reserved for the fetch at issue
   * - ``beat_slot``
     - in
     - 5
     - queue slot of this slice's copy in the fetch
   * - ``beat_index``
     - in
     - 6
     - beat index, the landing buffer address
   * - ``beat_last``
     - in
     - 1
     - the fetch's last beat
   * - ``release_valid``
     - out
     - 1
     - one-cycle pulse: a landing buffer has been read out and is free
   * - ``release_buffer``
     - out
     - 1
     - which buffer

The top holds, for every slice, a free bit for each landing buffer and a busy
bit for a fetch in flight. Both buffers are free after reset. A buffer is taken
at issue and given back by ``release_valid``. The slice releases a buffer once
the fetch's last beat has landed in it and the rotator has read the beats of its
own copy.

Pipelines
---------

Merge loop
~~~~~~~~~~

A lookup is compared with all gathering entries, and the entry it merges into is
updated, in one cycle, so that a partner arriving in the next cycle merges. The
loop starts at the lookup register of ``mcc_lookup_arb`` and at the entry
registers, and ends at the entry registers. It is the hardest path of the block,
because it cannot be pipelined.

The issue choice of the same cycle enters the loop, because a lookup must not
merge into the entry that issues. It is computed from registered state alone.
An entry that the lookup allocates or merges into has its readiness registered
as 0, which takes a term out of the loop's end rather than adding one.
While it settles, the lookup finds its two lowest-index hits, and the issue
choice then only picks between them. The second hit is taken when the first is
the entry that issues. The lowest free entry is also picked from registered
state, for a lookup with no hit.

The budget at the slow corner is 1000 ps less 30 ps of uncertainty, about 80 ps
of clock to output and 20 ps of setup, which leaves 870 ps. The 5% derate takes
about 40 ps of that, and the wires inside the table (about 60 um across) about
50 ps, so about 780 ps remain. An LVT gate with a fanout of three takes about
30 ps at SS, so the loop has room for about 26 gate levels.

At 909 ps (release 1.3) about 690 ps remain, room for about 23 LVT gate levels,
and the loop's worst paths are 20 to 24 cells deep (run record speed-01). The
flow makes SLVT the cells on the paths that need it, after the clock tree
(``flow/common/slvt_swap.tcl``): an SLVT gate is about 15% faster at SS.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - branch of the loop
     - gate levels
   * - issue choice (ready entries, oldest ready entry, the whole mask it
       reserves when it cannot issue, oldest entry that can issue)
     - about 18
   * - key fan-out, 35-bit tile and 2-bit phase compare, two lowest hits
       (in parallel with the issue choice)
     - about 13
   * - pick between the two hits
     - 2
   * - entry update (mask bit, slot, beat count, expected set)
     - 3
   * - longest path
     - about 23

This leaves about three gate levels, about 90 ps. SLVT is kept for this loop if
the placed design falls short.

Slice enqueue
~~~~~~~~~~~~~

A descriptor leaves the slice's input register for a queue slot and the lookup
register in one cycle. The move also updates the phase counters. We let it
happen only when the lookup register is already empty, and not when a lookup
leaves it in the same cycle. ``lookup_ready`` comes from the top over the spine
and arrives late, and with it in the enqueue decision the path ran through about
20 gate levels to the slot, lookup and phase registers. While the top's lookup
register for the slice is free, the slice's register empties in the cycle after
it is loaded, which keeps pace with one acceptance every two cycles. A cycle is
lost only when a lookup had to wait for the top's register.

Return path
~~~~~~~~~~~

From the L2 return port to the write into every destination's landing buffer
takes at most 6 cycles without contention. Edges are counted from the edge at
which a beat is accepted into the L2 port register (edge 1).

.. list-table::
   :header-rows: 1

   * - edge
     - columns 1 to 3 (slices 1-3, 5-7)
     - column 0 (slices 0, 4)
   * - 1
     - port register
     - port register
   * - 2
     - header decode and return register
     - header decode and return register
   * - 3
     - spine register (x about 170 um)
     - column tap register
   * - 4
     - column tap register
     - slice input register
   * - 5
     - slice input register
     - SRAM write
   * - 6
     - SRAM write
     -

The plan had a six-entry return FIFO at edge 2. Nothing behind it ever stalls,
because a slice is the destination of one fetch at most and its landing buffer
takes a beat every cycle, so a single return register does the same work. Every
beat leaves it one cycle after the port register, and the credits only bound
how far the L2 agent may send ahead (see Credits).

Column 0 taps the bus ahead of the spine register, which stands at about
x = 170 um, west of the middle of column 1 where its tap meets the slice pins.
Every beat bit therefore crosses each section of the spine once. The longest
wire of any stage runs from the spine register to the tap of column 3, whose
slice pins are centred at about x = 385 um, so it is about 215 um. A buffered M4
wire of 270 um takes about 170 ps at SS, which leaves each stage more than half
the period for its logic.

The beat count of a fetch is written at issue into a table beside the return
channel of its port. The table counts the beats as they leave the port register
and marks the last one. The pending entry is freed, and the busy bits of its
slices cleared, in the cycle after the last beat is in the tap registers. No
mask is looked up on the return path, since the taps compare tags with the
records written at issue.

Reset pipeline
~~~~~~~~~~~~~~

``rst_n`` is registered at the west edge (stage 1), then once for each
destination in the spine (stage 2: one register for each slice and one for each
group of top units), and once more inside each slice and each top unit
(stage 3). Every ``clk`` register with a reset clears at the edge after stage 3
is low, except the three below. The pass-through stages have no reset.

Since all units see the same depth, the whole block enters and leaves reset in
one cycle, and no port accepts a transfer while the logic behind it is in reset.
The minimum length of ``rst_n``, 4 cycles of ``clk``, is the pipeline's three
stages and one cycle more in which the whole block holds reset. The bench
tests the resets at their minimum lengths.

The slice's core-facing outputs ``core_req_ready``, ``core_fill_valid`` and
``core_done_valid`` are reset by stage 2, the slice's ``rst_n`` pin, one edge
ahead of everything else. Ready is then low through the whole reset window and
already high in the first cycle after it. For example, with ``rst_n`` sampled
low at edges *k* to *m*, stage 3 holds the slice in reset at edges *k* + 3 to
*m* + 3. Ready is cleared from edge *k* + 2 and set again at edge *m* + 3, so a
descriptor can be accepted at edge *m* + 4. Reset by stage 3, ready would rise
one cycle later, and the first cycle after the window would refuse every
descriptor.

``ref_rst_n`` clears the toggle and the running flag of the time base at the
first ``ref_clk`` edge at which it is sampled low. The flag reaches ``clk``
through a two-stage synchronizer, which needs it steady for two ``clk`` edges
and one more for a metastable first stage. Held for the minimum of 2 ``ref_clk``
cycles, the flag stays low for 40 ns, so a ``ref_rst_n`` of minimum length is
always seen in ``clk`` whatever the phase of the two clocks.

The toggle's synchronizer and the register that detects its changes have no
reset, and they keep tracking the toggle through ``rst_n``. When ``rst_n``
cleared them, a toggle that was high at the end of the reset looked like a
change, and the false tick expired a timer one period early. The bench's
``config`` run found it. The running flag's synchronizer is reset by stage 3,
so the time base counts as absent until the flag has passed it again.

Credits
-------

Each L2 return channel has 6 credits. The block stores no beat on their account,
since every beat leaves the return register one cycle after the port register.
The credits bound how many beats the L2 agent may send ahead of the credit
returns, and their number is set by the round trip. A beat accepted at edge *e*
leaves the return register at edge *e* + 1, and its credit is driven in the
cycle after edge *e* + 2. The L2 agent sees it at edge *e* + 3 and, sending
within 3 cycles, has the next beat on that credit accepted by edge *e* + 6. Six
beats are then in the loop at one beat a cycle, so 6 credits keep the channel at
full rate, and fewer would leave gaps.

The fill credit counter of a slice holds up to 15, the most a core may have
unreturned. The slice registers a returned credit and counts it, and the write
that it allows then passes the rotator's three stages and the fill register. A
credit that the core returns *r* cycles after it sees a write can be used by a
write that reaches the core *r* + 6 cycles after that write, so with 15 credits
the fill port keeps one write a cycle if the core returns each credit within 9
cycles of seeing the write.

Sustained rates
---------------

A slice is the destination of one issued fetch at most, and it has two landing
buffers. With an L2 latency of *R* cycles from request to first beat and 64-beat
tiles, a fetch is in flight for about *R* + 70 cycles (the latency, 64 beats and
the landing pipeline), and a buffer is held for about *R* + 134 cycles (another
64 to drain it). A slice therefore takes a tile every max(*R* + 70,
(*R* + 134) / 2) cycles or so, which is *R* + 70 for any realistic latency. At
*R* = 40 that is a tile every 110 cycles, 0.58 beats a cycle for each slice.

The top accepts two beats a cycle, one on each return channel. When the eight
cores share tiles in pairs, four fetches are in flight, and at *R* = 40 their
demand is 4 x 64 / 110 = 2.3 beats a cycle against the two of supply, so the L2
ports are the limit. A broadcast tile takes all eight slices and crosses alone,
at one beat a cycle. The table takes one lookup a cycle, and a slice lands one
beat a cycle.

The bench's ``workload`` run prints three figures, which the limits hold to the
minimums below.

.. list-table::
   :header-rows: 1
   :widths: 22 48 10 10 10

   * - figure
     - traffic and window
     - bound
     - limit
     - measured
   * - ``l2_beats_per_kcycle``
     - return beats accepted at both L2 ports per 1000 cycles while the cores
       share 2 KB tiles in pairs, at *R* = 40 and with fill credits always
       available, taken from beat 1/8 to beat 7/8 of the streaming phase
     - 2000
     - 1900
     - 2000
   * - ``lookups_per_kcycle``
     - lookups per 1000 cycles in a burst in which all eight cores ask for the
       same 16 tiles (16 allocating and 112 merging lookups), counted at the
       core ports as below
     - 1000
     - 950
     - 1000
   * - ``slice_beats_per_kcycle``
     - beats landed in one slice while a 64-beat tile is returned back to
       back, 64,000 / (last beat edge - first beat edge + 1)
     - 1000
     - 950
     - 1000

The bench cannot see the table, so it counts acceptances at the core ports.
Every accepted descriptor makes one lookup and at most three per slice wait
ahead of the table, so while every core still presents, acceptances over all
cores follow lookups one for one (*Monocacy-MCC interface*, "Descriptor flow
and rates"). The figure is 64,000 divided by the cycles from the 32nd to the
96th acceptance of the burst, a window in which no core has yet sent all 16 of
its descriptors.

Clocks, modes and crossings
---------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - 1.1 GHz (909 ps) from release 1.3; 1.0 GHz (1000 ps) in releases 1.0
       to 1.2
     - 100 MHz
     - all logic but the time base's ``ref_clk`` side
   * - ``ref_clk``
     - 50 MHz (20 ns), asynchronous to ``clk``
     - 100 MHz
     - the toggle and running flag of the time base

The ``shift`` mode is scan shift with ``scan_en`` = 1. In ``func`` ``scan_en``
is 0. Both modes are timed at the slow and fast corners with 30 ps of setup and
8 ps of hold uncertainty and a 5% derate.

The only crossing is from ``ref_clk`` to ``clk``, through the time base's two
synchronizers. Each carries one flop output of the ``ref_clk`` domain into the
first stage of an ``mcc_sync``. The path is bounded by a maximum delay of one
``clk`` period with no hold check, rather than cut by clock groups, so that it
keeps a bound. Nothing crosses from ``clk`` to ``ref_clk``. ``rst_n`` is
synchronous to ``clk`` and ``ref_rst_n`` to ``ref_clk``, and each is timed as an
ordinary input of its clock.

The clock enters on the west edge at the spine's height. A trunk of three
repeaters runs east along the spine to the middle of the columns and splits in
a two-level H into one tap for each column, and the tree builder grows the
trees of the top's registers below the taps. Each slice's clock pin is brought
to the mean arrival at the top's registers on its boundary (those that launch
into its inputs or capture from its outputs) less the mean insertion delay of
the slice's own port registers, which the slice's views record for each corner
(171 ps at SS). A delay buffer in front of the pin does this where one comes
nearer than none; two slices take one (run mcc_top-05). Port registers on both
sides of every boundary then agree within 14.9 ps at SS and 8.6 ps at FF,
against 30 ps. Inside a slice the SRAM clock pins hang on the same tree as the
flops: each SRAM has a clock buffer of its own, driven from two levels above
the nearest leaf that drives flops alone. The SRAMs are then clocked about one
buffer delay ahead of the registers that feed them, which their data inputs
need for hold, and their pins do not load the branch of any flop (run
mcc_slice-04).

The insertion delay from the ``clk`` pin to the registers is about 520 ps at
SS (523 ps mean in run mcc_top-05, 393 ps at TT, 318 ps at FF). The slices set
it. The trunk and the column trees bring each slice clock pin to about 345 ps
at SS, and a slice takes another 171 ps from its clock pin to its port
registers, so the top's own registers are balanced to the same 520 ps, or the
slice boundaries would miss the 30 ps skew limit. The top's registers could be
clocked earlier only if the slices' trees were shorter. Because the port
budgets count from the mean clock arrival at the port registers, an integrator
must balance the chip's clock tree so that the registers of the neighbouring
blocks that talk to these ports are clocked at the same time as the block's
port registers, that is, about 520 ps (SS), 390 ps (TT) and 320 ps (FF) after
the edge at the ``clk`` pin. The integration notes give the figures for each
stepping.

Registers that load under an enable, such as queue slots, port and return
registers, pending entries and tap records, are gated through
``mcc_clock_gate``. Its test enable is ``scan_en``, so gated registers shift
too.

Floorplan
---------

The outline is a rectangle. The slices stand in two rows of four, each facing
its cores, with the spine between the rows. Stepping A keeps a strip along the
east edge empty for stepping B.

::

          0     36.3                                                         430.3    436.4 484.9
   219.2  +-----+----------------------------------------------------------------+----+---------+
          |     | north port buffers, cores 0 to 3                               |    |         |
   213.8  |     +-------------+  +-------------+  +-------------+  +-------------+    |         |
          |     | slice 0     |  | slice 1     |  | slice 2     |  | slice 3     |    |         |
          |     | R0          |ch| R0          |ch| R0          |ch| R0          |    |         |
   146.3  |     +-------------+  +-------------+  +-------------+  +-------------+    |         |
          |west | spine: return channels, taps, lookups, pending table,               |  east   |
          |strip| pass-through stages                                                 |  strip  |
          |     |                                                                     |         |
    72.9  |     +-------------+  +-------------+  +-------------+  +-------------+    |         |
          |     | slice 4     |  | slice 5     |  | slice 6     |  | slice 7     |    |         |
          |     | MX          |ch| MX          |ch| MX          |ch| MX          |    |         |
     5.4  |     +-------------+  +-------------+  +-------------+  +-------------+    |         |
          |     | south port buffers, cores 4 to 7                               |    |         |
       0  +-----+----------------------------------------------------------------+----+---------+

Coordinates are in microns, and the drawing is not to scale. The top's flow
works its outline out from the slice's abstract, so the die follows the slice
when the slice changes.

Slice
~~~~~

The slice holds two fakeram7_64x256 SRAMs of 33.25 x 46.8 um, 1,556 um\ :sup:`2`
each and 3,112 um\ :sup:`2` together, and about 8,500 placed standard cells.
After global placement, with taps and scan flops, the cells take 1,456
um\ :sup:`2`, about 0.17 um\ :sup:`2` a cell. The slice flow is given this area
and computes the outline from it.

The specification's utilization is the area of the placed standard cells (taps
included, fill and decap left out, after global placement with scan flops) over
the core area outside the two macro footprints. It is 50% at RTL freeze and is
measured by a project script.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - placed cells
     - 1,456 um\ :sup:`2`
   * - core outside the SRAMs at 50%
     - 2,912 um\ :sup:`2`
   * - core, adding the two SRAMs
     - 6,024 um\ :sup:`2`
   * - least width, two SRAMs with 2 um keep-outs and a 20 um middle channel
     - 90.5 um
   * - width, up to the 0.432 um grid of sites and M5 tracks
     - 90.72 um
   * - core height, 6,024 / 90.5, up to two rows
     - 66.96 um
   * - outline, with one row of margin at the north and south edges
     - 90.72 x 67.50 um
   * - utilization, 1,456 / (90.72 x 66.96 - 3,112)
     - 49.2% (49.3% measured by the floorplan check)
   * - sign-off ``utilisation_pct``, with the macros and the routed cells
     - 76.9% (run mcc_slice-03)

The width comes from the SRAMs, not from the area. At the aspect ratio that the
flow starts from (1.22) the core would be 86.9 um wide, too narrow for the two
SRAMs with their keep-outs and the middle channel, so the flow takes the least
width and gets the height from the area. Rounding up leaves the utilization a
little under 50%. The sign-off figure counts the macros and reads about three
quarters (76.9% on the routed slice, run mcc_slice-03). The slice is sized by
the specification's figure.

A slice rehardened after the freeze keeps the outline derived above, and its
placed cells are held to at most 56% of the core outside the SRAMs, measured
the same way. Release 1.2's rehardened slice, which places fewer cells, takes
48.2% after global placement (the floorplan check).

The SRAM pins are all on one M4 edge, so the two SRAMs stand on the side edges
facing each other (the west one MY, the east one R0), flush with the spine-side
edge. They take 66.5 um of the 90.72, and the 24.2 um between them holds the
write path up the middle from the beat pins, with a 6 um strip beside each SRAM
pin edge for about five hold buffers on each input. The queue, rotator and fill
port lie along the core-side edge with the core pins, in the 20 um band between
the SRAM keep-outs and that edge.

The spine-side pins (beats, lookup, buffer release, clock, reset and scan, 337
in all) are centred on the opposite edge, at one pin every two M5 tracks
(96 nm). With the tracks skipped at the M5 straps they take about 35 um, so they
reach about 5 um over the inner edge of each SRAM. That is allowed because the
SRAMs block M1 to M4 only. The 385 core-side pins, at one every four tracks,
take about 80 um of the core-side edge. Signals route on M1 to M6, and the
power pins are on M6.

Top
~~~

Slices 0 to 3 form the north row (R0, core pins on the north edge) and slices 4
to 7 the south row (MX, core pins on the south edge). They stand at a pitch of
101.088 um, a slice width and a plain channel of 10 um taken up to the 0.432 um
grid. The channels are then 10.368 um wide, within the 12 um allowed, and hold
no cells. The columns start at x = 36.288, 137.376, 238.464 and 339.552 um. The
core is inset from the die by 1.08 um on every side.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - region
     - size
     - contents
   * - west strip
     - 35 um wide, full height
     - the L2 ports with their return registers, header decode, beat-count
       tables and request units, the configuration, the time base and reset
       stage 1, and about 1,070 west pins on M4 and M6
   * - port-buffer strips
     - 4.32 um high, along the north and south edges over the slices
     - the core ports' buffers and taps, placed by script
   * - spine
     - 73.44 um high, between the rows (y = 74.52 to 147.96 um)
     - the two return channels, the spine register at about x = 170 um, the
       column taps, the lookup registers and the pending table in the middle
       (at about x = 233 um, level with the channel between columns 1 and 2),
       the pass-through stages about 150 um from each end, and reset stage 2
   * - east margin
     - 5.076 um, east of slices 3 and 7
     - the east port buffers of the spine, inside stepping B's core
   * - east strip
     - 10% of the width, 48.492 um, full height
     - in stepping A no rows, so no cells, taps or fill, only the power grid
       and the ``pt_in`` wires from the east pins to their buffers

The top routes signals on M1 to M7. M8 and M9 carry a power mesh fed from bumps
about 50 um apart on each rail, and the slices' M6 power pins are joined to it
through M7.

Spine
~~~~~

The densest section of the spine is just west of the pending table.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - signals crossing the section
     - count
   * - two return channels (256 data, tag, beat index, last and valid each)
     - 536
   * - pass-through bus
     - 288
   * - lookups of slices 0, 1, 4 and 5 (57 bits and ready each)
     - 232
   * - issue to the request units and the beat-count tables
     - about 100
   * - tap records for columns 0 and 1
     - about 50
   * - releases, frees, configuration, tick, reset and scan
     - about 110
   * - total
     - about 1,320

The review of the plan found that a spine register shared by all four columns,
east of column 0, made column 0's beats run east and back, so that one section
carried about 1,740 signals (*Monocacy-MCC design review*, case 11). With column
0 tapping ahead of the spine register that section is gone, but we still size
the spine for 1,740 signals.

The plan gave the spine 60 um, in which 1,740 signals take 80% of the M4 and M6
tracks. A trial global route of the top with that spine overflowed around the
pending table, on 21,178 gcell edges in all (the run records). We now size the
spine so that 1,740 signals take 65% of the tracks, which gives
1,740 / (0.65 x (1 / 0.048 + 1 / 0.064)) = 73.4 um, or 73.44 um rounded up to a
row.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch
     - tracks in 73.44 um
   * - M4
     - horizontal
     - 48 nm
     - 1,530
   * - M6
     - horizontal
     - 64 nm
     - 1,147
   * - both
     -
     -
     - 2,677

The beats go on M4 and the pass-through on M6, with the rest shared between
them. The planned 1,320 signals take 49% of the 2,677 tracks, and 1,740 take
65%. The rest is left for the power vias down to the cells in the spine, the
clock trunk and detours around the table. The trial route at 73.44 um still
overflowed, but only at the edges of the pending table's region, because the
region held the table's registers and not their compare logic. With the
table's logic in its region the global route fits, and 1,375 nets cross the
densest section just west of the table, 51% of the tracks (run mcc_top-01).

Die outline
~~~~~~~~~~~

The width is the core margins, the west strip, four slices with their three
channels and the east margin. That sum is stepping B's width, and it must be
90% of stepping A's so that the east strip is 10% of it. The height is the core
margins, the two port-buffer strips, two slice rows and the spine.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - step
     - figure
   * - west edge of column 0, 1.08 + 35 up to the 0.432 um grid
     - 36.288 um
   * - least width of stepping B, 36.288 + 3 x 101.088 + 90.72 + 5 + 1.08
     - 436.352 um
   * - width of stepping A, 436.352 / 0.9 up to ten sites (0.54 um)
     - 484.92 um
   * - width of stepping B, 0.9 x 484.92
     - 436.428 um
   * - height, 2 x 1.08 + 2 x 4.32 + 2 x 67.50 + 73.44
     - 219.24 um
   * - die of stepping A
     - 484.92 x 219.24 um, 0.106 mm\ :sup:`2`
   * - die of stepping B
     - 436.428 x 219.24 um, 0.096 mm\ :sup:`2`

Rounding stepping A up, and not stepping B, keeps the strip at exactly 10% of
the width. The plan's first estimate, 544.4 x 240 um, rested on a slice of
21,000 cells.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - core 0 to 3 ports, each over its slice
   * - south
     - core 4 to 7 ports, each over its slice
   * - west
     - L2 port 0 above the spine and port 1 below it, and ``pt_out``, the
       clocks, resets and scan ports within the spine's height
   * - east
     - ``pt_in``, each bit level with its ``pt_out`` bit

Stepping B
~~~~~~~~~~

In stepping B the tensor-memory block east of this one takes the east strip.
Stepping B cuts it off, and the die becomes 436.428 x 219.24 um
(0.096 mm\ :sup:`2`). The ``pt_in`` pins move west with the edge by the strip's
48.492 um and keep their order and pitch. The north, south and west pins, the
slices and their core pins stay at their absolute positions. The RTL and the
synthesized netlist are stepping A's, no slice is rehardened, and stepping B
uses stepping A's slice views. The top is placed and routed again inside the
narrower die with the same scripts (``make top-place top-gds
TOP_STEPPING=b``). Its sign-off configuration is ``signoff/mcc_top-b.toml``
(``mcc_top-b``), which shares every setting with stepping A's but the feed
points, and adds stepping B's outline as a goal on the die area.

Because stepping A already keeps the strip free of cells, little else changes.
We went through each part of the floorplan that the east edge touches.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - part
     - stepping A
     - stepping B
   * - ``pt_in`` pins
     - x = 484.92 um, y = 82.064 to 137.168 um, every 0.192 um on M6
     - x = 436.428 um, same y, layer and pitch
   * - ``pt_in`` port buffers
     - in the east margin (x = 430 to 435 um), as near the pins as the strip
       allows
     - in the spine (x = 371 to 403 um), where the placer puts them on the
       way to the east stage
   * - pass-through east stage
     - about 150 um from the east edge (x = 332 to 337 um)
     - about 150 um from the east edge (x = 283 to 288 um)
   * - ``pt_in`` wire, pin to east stage
     - about 150 um
     - about 150 um, so the 500 ps ``pt_in`` budget is unchanged
   * - east stage to west stage
     - about 185 um
     - about 136 um
   * - power mesh, M8 and M9
     - straps every 50 um under the bumps, VDD to x = 462.5 um, VSS to
       x = 437.5 um
     - VDD to x = 412.5 um, VSS to x = 387.5 um; the VDD strap at 462.5 um and
       the VSS strap at 437.5 um fall in the strip
   * - sign-off feed points
     - 140 on VDD, 108 on VSS
     - 126 on VDD, 96 on VSS (one column of pads fewer on each rail)
   * - clock trunk
     - ends at the tap of column 3 (x = 384.9 um)
     - the same, since the spine and trunk are sized on stepping B's width
   * - taps and end caps
     - 5,493, with no rows in the strip
     - 5,493, rows end at the new core edge

The pass-through keeps its two flop stages in both steppings. The east stage
follows the east edge, so the ``pt_in`` wire and its budget stay as they are,
and only the stage-to-stage wire gets shorter. The east VSS rail of stepping B
is fed from the straps at 387.5 um through M7, about 49 um away, and its drop
is given in the stepping B run record.

Stepping B's routed netlist differs from stepping A's only in buffers, sizes
and scan order. Sign-off proves each final netlist equal to the same
synthesized netlist (``equiv``) and to the RTL (``rtl``), so the two steppings
are equal in function. ``make top-equiv`` proves each routed top equal to the
RTL once more with the equivalence checker, with every slice compared at its
pins and ``scan_en`` held low (about 35 s for either stepping). A project script compares the two routed tops
(``make compare-steppings``, also run by ``make signoff``). It checks that
every north, south and west pin lies at the same position and on the same
layer, that every east pin lies at its stepping A position less the strip
width, that every slice is in place, and that no cell, pin or wire of stepping
B lies in the strip.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, with
BUFx2_ASAP7_75t_R as the driver and 4 fF as the load. Minimum delays are 0. The
specification's limits give the top's core, L2, pass-through and scan budgets.
The top's sign-off configuration adds entries for the ports that the limits
leave out, and the constraints of each mode set every port at least to these.

.. list-table::
   :header-rows: 1

   * - top ports
     - mode
     - input and output delay
     - from
   * - ``core*``
     - ``func``
     - 400 ps
     - limits
   * - ``l2_*``
     - ``func``
     - 550 ps
     - limits
   * - ``pt_*``
     - ``func``
     - 500 ps
     - limits
   * - ``scan_in*``, ``scan_out*``
     - ``shift``
     - 2.5 ns
     - limits
   * - ``rst_n``
     - ``func``, ``shift``
     - 550 ps, as the west ports beside it
     - configuration
   * - ``ref_rst_n``
     - ``func``
     - 10 ns, half the ``ref_clk`` period
     - configuration
   * - ``ref_rst_n``
     - ``shift``
     - 5 ns, half the 100 MHz period
     - configuration
   * - ``scan_in*``, ``scan_out*``
     - ``func``
     - 100 ps
     - configuration
   * - functional ports
     - ``shift``
     - their ``func`` budgets (the configuration asks for 400 ps at least)
     - configuration

``scan_en`` is held by case analysis in each mode and has no delay. The scan
ports carry nothing in ``func``, and we leave only a tenth of the period outside
them there, so that the chains of the far slices, which cross the die from the
west edge, close in that mode as well as in ``shift``.

The slice's budgets follow from the top's.

- A core-side pin is reached through the top's port buffer and a few microns of
  strip wire, about 40 ps at SS, and the slice's registers may be clocked up to
  30 ps apart from the top's mean. The slice gets the top's 400 ps plus 100 ps,
  which covers both and leaves 30 ps to spare.
- A spine-side pin is fed from, or feeds, a register of the top. The longest of
  these wires, the lookup and release wires of the outer columns, run about
  190 um to the table, within the 270 um planned for any stage. Sized for
  270 um, the top's part is about 80 ps from clock to output, 170 ps of buffered
  M4 and 30 ps of clock difference, 280 ps in all. The slice gets 600 ps
  outside, which leaves the top about 300 ps of margin and the slice 279 ps at
  909 ps after uncertainty for a pin, a short wire and a register.
- The scan pins carry nothing in ``func`` either. They get 500 ps there, which
  covers the top's 100 ps, up to about 500 um of buffered wire from the west
  edge (about 315 ps) and the clock difference.
- In ``shift`` the scan pins get the top's 2.5 ns plus 0.5 ns for that wire,
  and every functional pin keeps 600 ps.

.. list-table::
   :header-rows: 1

   * - slice pins
     - mode
     - input and output delay
   * - ``core_*``
     - ``func``
     - 500 ps
   * - ``lookup_*``, ``beat_*``, ``release_*``, ``rst_n``
     - ``func``
     - 600 ps
   * - ``scan_in``, ``scan_out``
     - ``func``
     - 500 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - 3.0 ns
   * - every other pin
     - ``shift``
     - 600 ps

Flat timing across the hierarchy is checked by a project script, since
sign-off times the top against the slice's views.

Power
-----

The figures below are estimates. The plan's figures for the standard cells are
scaled to the cell counts of the design as built, and the SRAM view is typical
only. The sign-off power figure, from the bench's ``workload`` run, replaces
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - part
     - power
   * - SRAM view, each
     - 2.7 to 3.7 mW
   * - SRAM allowance of the limits, each
     - 2.5 mW
   * - standard cells of a slice (about 8,500)
     - about 2.5 mW
   * - slice
     - about 14 mW
   * - eight slices
     - about 110 mW
   * - top (about 26,000 cells with the pass-through and the clock trunk)
     - about 30 mW
   * - block
     - about 140 mW

Sign-off's figures: 129.9 mW (stepping A) and 128.9 mW (stepping B) in release
1.1, with each SRAM's clock pin drawing 2.69 mW every cycle; release 1.2 clocks
each SRAM only in the cycles that access it (RTL change list above), and the
block draws 100.6 and 100.4 mW (run mcc_top-06).

At 140 mW the block draws about 1.3 W/mm\ :sup:`2` in stepping A and
1.4 W/mm\ :sup:`2` in stepping B. The power grid was planned for 160 mW and keeps
the difference as margin.

The static IR drop of each rail must stay within 3%. Because the drops of the
two levels add, the limit is shared out as 0.5% in the slice and 2.5% in the
top. The top is fed at points along the M9 straps under each pad, not at one
point per bump, because M9 is thin and a single point crowds the current near
it.

SLVT cells are at most 25% of the cells at each level, and LVT is unrestricted.
A project script counts the share.

Scan
----

The block is full scan in the ``shift`` mode. Each chain holds flops of one
clock domain only and at most about 2,000 flops. The top's flops, roughly
8,400, fill its seven ``clk`` chains to about 1,200 each, and the 2,600 or so
of a slice (2,585 in the placed slice of the run records) fill its two chains
to about 1,300.

.. list-table::
   :header-rows: 1

   * - level
     - chains
     - ``scan_in`` and ``scan_out`` bits
   * - top
     - 7 on ``clk`` and 1 on ``ref_clk``
     - 0 to 6 on ``clk``, 7 on ``ref_clk``
   * - slice *c*
     - 2 on ``clk``
     - 8 + 2 *c* and 9 + 2 *c*

Synthesis leaves plain flops. The flow swaps them for scan flops after the
floorplan and stitches the chains by location after a first global placement. No
chain ends on a synchronizer's first stage. SDFHx1 has only an inverted output,
so the chains invert, and the project's scan shift simulation allows for that.

Protocol models
---------------

The merge, issue, landing buffer, credit and phase completion rules are
model-checked in Murphi, in a model of the messages and a model of the pending
table's pipeline cycle by cycle. The models, what they leave out and their
counterexamples are described in *Monocacy-MCC protocol models*.

The pipeline model settled two points. A younger entry keeps off every slice in
the mask of the oldest ready entry that cannot issue, not only the slices that
entry is still short of, because the narrower rule lets unicast traffic starve a
broadcast entry. A lookup that waits on a full table keeps the table's lookup
slot until it is placed, because a grant that moves on lets other slices'
lookups take every entry that frees.
