Monocacy-MCC interface
======================

Monocacy-MCC (``mcc_top``) takes tile-copy descriptors from the eight cores of a
processing cluster, merges requests for the same tile and barrier phase into one
L2 fetch, and writes the returning data into the shared memory of every core that
asked for it. This document gives what is seen at the ports and in the
configuration registers, in enough detail to verify the block from its pins.
Cycle numbers count rising edges of ``clk``. A transfer on a valid/ready pair
happens at an edge where both are high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``clk``
     - in
     - 1.1 GHz (909 ps) from release 1.3, 1.0 GHz in releases 1.0 to 1.2. Every port but ``ref_clk`` and ``ref_rst_n`` is sampled and driven on its rising edge.
   * - ``ref_clk``
     - in
     - 50 MHz, asynchronous to ``clk``. Only used as the time base of the entry timers.
   * - ``rst_n``
     - in
     - Active low, synchronous to ``clk``. Resets every ``clk`` register except the pass-through stages.
   * - ``ref_rst_n``
     - in
     - Active low, synchronous to ``ref_clk``. Resets the time base only.

``rst_n`` passes through a reset pipeline of three registers before it reaches
any unit, and every unit of the top and of every slice sees the same depth. If
``rst_n`` is sampled low at edge *k*, every ``clk`` register of the block is
cleared at edge *k* + 3 (the slices' ready, fill valid and done outputs at edge
*k* + 2, and the time base's synchronizer not at all, so that it gives no false
tick when the reset ends), and it stays in reset through the edge three cycles
after the last edge at which ``rst_n`` is sampled low. We call the cycles in
which the internal reset is active the *reset window*. The reset window is
edges *k* + 3 to *m* + 3, for ``rst_n`` sampled low at edges *k* to *m*. During
the reset window every ready and credit output is low, every valid output is
low, and no input transfer is accepted. The L2 request valid and return credit
outputs are cleared at its first edge, so they can still be high at edge
*k* + 3. The L2 agents, reset by the same ``rst_n``, ignore them. A transfer accepted before the reset window and not yet
completed is discarded. The minimum length of ``rst_n`` is 4 cycles of ``clk``.
The first transfer can be accepted in the first cycle after the reset window.

``rst_n`` is the cluster reset. The L2 port agents that serve this cluster and
the eight cores' fill ports must be reset by the same reset. They discard every
fetch and beat still owed to the block and restart their credits from zero, and
each core returns its initial fill credits after the reset window ends. The block
cannot tell an old beat from a new one, so an L2 agent that kept beats from
before the reset would have them written into buffers of new fetches.

``ref_rst_n`` resets the ``ref_clk`` side of the time base. While it is asserted
no timer advances and every entry timer is taken as expired (see the pending
table rules). The minimum length of ``ref_rst_n`` is 2 cycles of ``ref_clk``.
``rst_n`` and ``ref_rst_n`` may be asserted in any order and overlap in any way.

The pass-through bus has no reset. It keeps its two-cycle latency through
``rst_n``.

Core ports
----------

Each core *c* (0 to 7) has the ports below. They stand over slice *c*: on the
north edge for cores 0 to 3 and on the south edge for cores 4 to 7.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``coreC_req_valid``
     - in
     - 1
     - descriptor valid
   * - ``coreC_req_ready``
     - out
     - 1
     - descriptor accepted at an edge where valid and ready are high
   * - ``coreC_req_desc``
     - in
     - 96
     - tile-copy descriptor
   * - ``coreC_fill_valid``
     - out
     - 1
     - one shared-memory row write
   * - ``coreC_fill_data``
     - out
     - 256
     - row data, byte *j* in bits 8 *j* + 7 to 8 *j*
   * - ``coreC_fill_mask``
     - out
     - 32
     - byte enables of the row
   * - ``coreC_fill_row``
     - out
     - 14
     - shared-memory row address
   * - ``coreC_fill_credit``
     - in
     - 1
     - one fill credit returned in each cycle it is high
   * - ``coreC_done_valid``
     - out
     - 1
     - one-cycle pulse: a barrier phase is complete
   * - ``coreC_done_phase``
     - out
     - 2
     - the phase that completed, valid with ``coreC_done_valid``

``coreC_req_ready`` is driven from a register and does not depend on
``coreC_req_valid`` or on the descriptor in the same cycle.

Descriptor
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 34:0
     - ``tile``
     - tile address in 32-byte beats (byte address bits 39:5)
   * - 45:35
     - ``length``
     - copy length in bytes minus one (1 to 2048 bytes)
   * - 59:46
     - ``row``
     - first destination row in the core's shared memory
   * - 64:60
     - ``byte``
     - first destination byte within that row
   * - 66:65
     - ``phase``
     - barrier phase of the copy
   * - 67
     - ``last``
     - this is the last copy of the phase
   * - 75:68
     - ``partners``
     - cores expected to ask for the same tile and phase (bit *c* for core *c*)
   * - 95:76
     - reserved
     - ignored. They are kept in the core's descriptor format for a longer
       tile address and are not routed into the block.

A copy reads ``length`` + 1 bytes starting at byte 0 of beat ``tile`` and writes
them into shared memory starting at byte ``byte`` of row ``row``. It therefore
needs ``(length >> 5) + 1`` beats from L2 and writes
``((byte + length) >> 5) + 1`` rows. Rows are numbered modulo 2^14. The
requester's own bit in ``partners`` is ignored.

Fill port
~~~~~~~~~

A fill write is one cycle with ``coreC_fill_valid`` high. The slice sends a write
only while it holds a credit, and each write uses one. The slice starts every
reset window with no credits. After the reset window the core returns its
initial credits, one a cycle, and then one for each write that it has retired.
A core may hold at most 15 credits unreturned at any time. Credits returned
during the reset window are ignored.

For a copy with first row *r*, first byte *b* and *n* = ``length`` + 1 bytes,
write *k* (from 0) goes to row *r* + *k*. Byte *j* of write *k* carries source
byte *s* = 32 *k* + *j* - *b* of the tile, and its mask bit is set exactly when
0 <= *s* < *n*. The data bytes with a clear mask bit are undefined. The writes
of one copy are sent in row order with no other copy's writes between them.
Copies of one core are written in the order in which their tiles finished
landing, which need not be the order of their descriptors.

Completion
~~~~~~~~~~

A phase *p* of core *c* completes when the descriptor with ``last`` = 1 for *p*
has been accepted and every byte of every accepted copy of *p* has been written.
``coreC_done_valid`` then pulses for one cycle with ``coreC_done_phase`` = *p*,
three cycles after the phase's last fill write: for a last write seen at edge
*w*, ``done`` is seen at edge *w* + 3. A phase with no
bytes beyond its last descriptor completes after that descriptor's own writes.
If two phases complete in the same cycle, their pulses come in consecutive
cycles, the lower phase number first.

A core must not reuse a phase before its completion. The slice enforces this.
A descriptor whose phase has seen its last copy and has not completed is
accepted into the slice's input register and held there, and
``coreC_req_ready`` stays low, until that phase's ``done`` pulse has been sent.
The held descriptor then belongs to the new use of the phase, and each barrier
gets exactly one ``done``.

Descriptor flow and rates
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice accepts at most one descriptor every two cycles. An accepted
descriptor waits in the slice's input register until it can take a queue slot,
and keeps the slot until the last fill write of its copy. There are
``QUEUE_DEPTH`` slots (20 in this build), so up to ``QUEUE_DEPTH`` + 1 copies
of one core can be accepted and not complete. A slice cannot use more than 20
slots, since each slot's copy is either in one of the 16 table entries, in one
of the two registers ahead of the table, or in one of its two landing buffers. Each accepted descriptor makes exactly one
lookup in the pending table, and a slice holds at most three descriptors that
have not yet made their lookup (its input register, its lookup register and the
top's lookup register). While every core has a descriptor waiting, the rate of
acceptances over all cores therefore equals the table's lookup rate.

L2 ports
--------

Each port *p* (0 and 1) has a request channel and a return channel.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``l2_P_req_valid``
     - out
     - 1
     - fetch request valid
   * - ``l2_P_req_ready``
     - in
     - 1
     - request accepted at an edge where valid and ready are high
   * - ``l2_P_req_data``
     - out
     - 64
     - fetch request
   * - ``l2_P_ret_valid``
     - in
     - 1
     - return beat valid; the L2 agent may send a beat only with a credit in hand
   * - ``l2_P_ret_hdr``
     - in
     - 40
     - beat header
   * - ``l2_P_ret_data``
     - in
     - 256
     - beat data, or a configuration packet
   * - ``l2_P_ret_credit``
     - out
     - 1
     - one return credit in each cycle it is high

Fetch request
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 34:0
     - ``tile``
     - tile address in beats
   * - 40:35
     - ``beats``
     - number of beats minus one (1 to 64 beats)
   * - 44:41
     - ``tag``
     - fetch tag, the pending-table entry index
   * - 63:45
     - zero
     - always driven low

``l2_P_req_valid`` stays high with the request unchanged until it is accepted.
A tag is never outstanding twice. It is outstanding from the edge at which its
fetch enters the port, at least one edge before its request is first valid,
until the last of its beats has been accepted on the return channel of the same
port.

Return beats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - header bits
     - field
     - meaning
   * - 3:0
     - ``tag``
     - tag of the fetch
   * - 9:4
     - ``index``
     - beat index within the tile, 0 to ``beats``
   * - 10
     - ``config``
     - the beat is a configuration packet, not data
   * - 39:11
     - reserved
     - ignored by this block

Every beat of a fetch comes back on the return channel of the port that took
its request, exactly once. The beats of one fetch may come in any order and
interleaved with other fetches' beats. The block counts a fetch's beats, and the
beat that completes the count is its last, whatever its index. A data beat whose
tag has no outstanding fetch on that channel is discarded, and its credit is
returned as usual.

The block grants 6 return credits on each channel. After the reset window it
returns all 6 on ``l2_P_ret_credit``, one a cycle from the cycle after edge
*m* + 4, and then one for each beat
that leaves its return register. A return beat is never held up by the slices or
by a configuration packet, so every beat leaves the return register one cycle
after the port register, and the credit for a beat accepted at edge *e* is
driven in the cycle after edge *e* + 2. Credits still owed are sent one a cycle,
so right after the reset window a credit can come a few cycles later than that.
The channel runs at one beat per cycle when the L2 agent sends a beat within 3
cycles of seeing a credit.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A beat with ``config`` = 1 writes both configuration registers. Its tag and
index are ignored, it uses a credit like any beat and it is never forwarded to a
slice.

.. list-table::
   :header-rows: 1

   * - register
     - data bits
     - reset, release 1.0
     - reset, releases 1.1 and 1.2
     - meaning
   * - ``timeout``
     - 7:0
     - 16
     - 32
     - gathering time of a pending entry, in ``ref_clk`` periods
   * - ``merge_enable``
     - 15:8
     - 0xFF
     - 0xFF
     - bit *c* lets core *c*'s requests merge

Release 1.1 resets ``timeout`` to 32, so that an entry that gathers before the
first configuration packet waits up to 640 ns, and partners of a barrier that
arrive up to about 30 ``ref_clk`` periods apart still merge before software has
written the register. Both of its registers (the staging register and the copy
toward the pending table) take the new value at reset. Nothing else differs
between the two releases at the ports. Release 1.2 keeps release 1.1's
function at every port, cycle for cycle: its one RTL change, a clock gate in
front of each landing SRAM, is proved equal to release 1.1's RTL.

Data bits 255:16 of a configuration packet are ignored. A packet accepted at
edge *e* governs every lookup and every issue decision from the cycle after edge
*e* + 3. Lookups made before then use the old values, so the result of a lookup
that is in flight when the packet arrives may follow either value. If both
channels deliver a packet at the same edge, channel 1's values are kept.

Pass-through bus
----------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``pt_in``
     - in
     - 288
     - east side, from the neighbouring cluster
   * - ``pt_out``
     - out
     - 288
     - west side, exactly the value of ``pt_in`` two edges earlier

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 24
     - chain inputs: 0 to 7 are the top's chains, 8 + 2 *c* + *k* is chain *k* of slice *c*
   * - ``scan_out``
     - out
     - 24
     - chain outputs, numbered as ``scan_in``

In functional mode ``scan_en`` is 0 and the scan inputs have no effect. Chains
shift on ``clk`` in the ``shift`` mode at 100 MHz.

Pending table
-------------

The table has 16 entries, each free, gathering or issued. A gathering entry
holds a key (tile and phase), the mask of cores merged into it, the set of
partners it still expects, its beat count, its timer and the slice slot of each
merged copy. Lookups come one per cycle at most, round robin over the slices.

Lookup. A lookup from core *c* hits an entry that is gathering, has the same
tile and phase, does not have bit *c* set in its mask, accepts merges, and is
not issued in that cycle. With ``merge_enable[c]`` set:

- with hits, the lookup merges into the lowest-index hit: bit *c* is set, its
  slot recorded, the beat count raised to the larger of the two and the expected
  set widened by the lookup's partners;
- with no hit, it takes the lowest-index free entry, with mask {*c*}, its timer
  at zero and its expected set made from its partners;
- with no hit and no free entry, the table is full. The lookup waits, and the
  oldest gathering entry is made ready to issue as if its timer had expired.
  While the lookup waits, the oldest gathering entry is forced, so entries are
  forced one after another in age order until an entry frees. If the oldest
  gathering entry is ready already, nothing more is forced.
  The waiting lookup keeps the table's lookup slot until it is placed, so it
  cannot be overtaken by other slices' lookups.

With ``merge_enable[c]`` clear the lookup does no compare. It takes a free entry
that accepts no merges and is ready to issue at once, or waits as above.

A lookup that allocates or merges at edge *e* is seen by the lookup at edge
*e* + 1. An entry that a lookup allocated or merged into at edge *e* does not
issue at edge *e* + 1, however it became ready, so a partner that arrives in the
next cycle merges.

Issue. A gathering entry is ready when every core in its expected set that has
``merge_enable`` set is in its mask, when its timer has expired, or when a full
table forced it, but not in the cycle after a lookup allocated or merged into it. An
entry that accepts no merges is ready at once. A ready entry
issues when every slice in its mask has a free landing buffer and is the
destination of no issued fetch. At most one entry issues a cycle, the oldest
that can. A younger entry may not issue to any slice in the mask of the oldest
ready entry that cannot issue, so a broadcast tile is not overtaken by unicast
tiles that take its slices one at a time. At issue each destination slice gets one of its free
landing buffers, and the request goes to the L2 port with fewer beats
outstanding (the beats of the fetches issued to the port, counted from issue,
less those accepted on its return channel before the previous edge), port 0 on
a tie. The entry is freed when its last beat has passed
the crossbar, and its tag may be issued again from the next cycle.

Timers. The time base makes one tick per ``ref_clk`` period. A gathering
entry's timer counts ticks from allocation and has expired once it reaches
``timeout``. While ``ref_rst_n`` is seen asserted, or when no tick has come for
64 cycles of ``clk``, every timer counts as expired. ``rst_n`` restarts the
count of 64 cycles. The timers count
``ref_clk`` periods, so a timeout lasts the same time at either speed grade and
takes 10% more ``clk`` cycles at 1.1 GHz: the reset value of 32 is 640 ns, 640
cycles at 1.0 GHz and 704 at 1.1 GHz. The 64 cycles without a tick span 64 ns,
3.2 ``ref_clk`` periods, at 1.0 GHz and 58.2 ns, 2.9 periods, at 1.1 GHz.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two cores ask for one tile and phase in the same cycle
     - both lookups reach the table in some order, and the first allocates. The
       second merges (one fetch with both mask bits) if its lookup comes in the
       next cycle or the entry is still gathering. If other lookups come between
       the two and the entry is ready at once (it expects no other core,
       ``timeout`` is 0 or the time base is absent), it can issue first. The
       second then takes its own entry and makes its own fetch, which waits for
       its timer if it expects the first core. Which core allocates is free.
   * - a partner whose lookup comes in the cycle after the lookup that
       allocated or last merged into the entry
     - merges (one fetch)
   * - the same core twice for one tile and phase
     - the second lookup finds its bit set and takes its own entry. Two fetches.
   * - the same core twice, then one partner
     - the partner merges into the lower-index of the two entries only
   * - a late partner after the entry issued
     - takes its own entry and makes its own fetch
   * - a partner in the cycle in which the entry issues (two or more cycles
       after the last lookup that allocated or merged into it)
     - takes its own entry and makes its own fetch. If the entry was ready but
       could not issue, the partner merges.
   * - merged copies of unequal length
     - the fetch carries the larger beat count in either order; each slice writes
       and counts only its own copy's bytes
   * - the table full
     - the lookup waits; the oldest gathering entry is forced to issue
   * - the table full with the time base stopped
     - as above; no timer is needed
   * - a core with merging disabled
     - its request never merges, never takes a partner and issues without waiting
   * - configuration packets on both channels in one cycle
     - channel 1's values are kept
   * - a configuration packet and a lookup
     - the lookup uses the new values only from the cycle after edge *e* + 3
   * - a tag reused while its old buffer drains
     - allowed; the old buffer belongs to the slice and the tag's crossbar
       records were cleared when its last beat passed
   * - two fetches for one slice
     - never in flight together; the second waits for the first to pass the crossbar
   * - a phase reused before completion
     - the descriptor waits in the slice's input register; ready stays low
   * - a beat whose tag has no outstanding fetch
     - discarded, credit returned
   * - ``rst_n`` in mid-transfer
     - everything accepted and not completed is discarded; see Clocks and resets
   * - ``ref_rst_n`` in mid-transfer
     - timers count as expired while it is seen; fetches in flight complete
