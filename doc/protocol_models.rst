Monocacy-MCC protocol models
============================

The merge, issue, landing buffer, credit and phase completion rules of
Monocacy-MCC form a protocol between the cores, the slices, the pending table,
the L2 ports and the crossbar. We check it with two Murphi models in ``model/``.
The message model (``mcc_messages.m``) lets every unit act in any order and
checks what each one receives. The pipeline model (``mcc_pending_pipe.m``)
follows the pending table one clock edge at a time, with all its tables and
only the stalls and bypasses that the specification states. Both are cut to
the smallest size at which requests collide.

``make model`` generates each verifier with rumur (Debian package ``rumur``),
compiles it with ``cc -O2 -mcx16`` and runs it. The target installs nothing,
runs both models even when the first fails, and fails if either one reports an
error, a deadlock, a violated liveness property or a cover that was never hit.
``MODEL_THREADS`` sets the verifier's threads (4 by default). The models are not
part of CI.

Message model
-------------

Every unit is a group of rules, and the messages between units are explicit
state. A rule fires whenever its guard holds, so every order of arrival is
explored. The receiving rule asserts that its state expects the message, and
the core side checks at its ports what a core would see.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - message
     - from, to
     - checked on receipt
   * - descriptor
     - core, slice
     - held in the input register while its phase has had its last copy and no
       ``done``
   * - lookup (tile, phase, beats, partners, slot)
     - slice, table
     - merge into the lowest-index hit, allocation of the lowest free entry, or
       a wait that forces the oldest gathering entry
   * - issue with buffer reservation
     - table, crossbar taps and L2 request register
     - no busy slice, a free buffer in every destination, no tap record still
       held, no tag outstanding
   * - fetch request (tile, beats, tag)
     - table, L2 agent
     - the tag is not outstanding
   * - return beat (tag, index, data) and configuration packet
     - L2 agent, return channel
     - sent only with a credit, beats of a fetch in any order
   * - return credit
     - return channel, L2 agent
     - the block's initial credit after reset, then one for each beat or
       packet taken
   * - beat (buffer, slot, index, last)
     - crossbar, slice
     - the buffer is reserved, idle or filling with the same fetch, the copy is
       waiting for data, no beat lands twice, and the last beat comes after the
       copy's own beats
   * - last-beat free
     - return channel, table
     - the entry has issued and its slices are busy
   * - fill write (row, byte mask, data)
     - slice, core
     - sent with a credit, rows in order, no other copy's rows between them,
       mask and bytes exactly as the interface defines them
   * - fill credit
     - core, slice
     - the initial credit after reset, then one for each retired write
   * - buffer release
     - slice, table
     - the buffer was taken
   * - ``done`` (phase)
     - slice, core
     - the barrier's last copy was sent and every row of every copy of that
       barrier has been written, one ``done`` for each barrier
   * - ``rst_n``
     - cluster
     - the block, the cores and the L2 agents restart together

The workloads below give each of the two cores one or two descriptors. Every
workload is run with the time base running and with it stopped, and the first
three are also run with one ``rst_n`` at any point. A
beat holds two bytes and a tile four, so a copy of one to four bytes at byte
offset 0 or 1 needs one or two beats and one to three rows.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - workload
     - core 0
     - core 1
   * - partners of unequal length
     - tile A, 4 bytes at offset 1
     - tile A, 1 byte
   * - same core twice, then a partner
     - tile A, 2 bytes, then tile A, 3 bytes at offset 1
     - tile A, 4 bytes
   * - phase used again before its ``done``
     - tile A alone, then tile B, both last of phase 0
     - tile B
   * - table full
     - tile A, then tile B
     - tile B in phase 1, then tile A
   * - broadcast among unicast
     - tile B alone, then tile A in phase 1
     - tile B alone in phase 1, then tile A in phase 1
   * - merging disabled
     - as the first workload, with a configuration packet that clears
       ``merge_enable`` of core 1 at any point
     - as the first workload

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - property
     - how
   * - ownership
     - a landing buffer is written by one fetch at a time, a tag is never
       outstanding twice, no slice is the destination of two fetches in flight,
       and a buffer in use in a slice is reserved in the table
   * - data
     - every fill write carries exactly the bytes of its own copy, with the
       mask of the partial first and last rows
   * - order
     - the rows of one copy are not interleaved with another copy's, and
       ``done`` comes after the barrier's last write
   * - deadlock
     - no state is stuck, and from every state of a run without ``rst_n`` the
       workload can complete with one ``done`` for each barrier (rumur's
       liveness)
   * - reach
     - covers for a lookup waiting on a full table, two entries of one core for
       one key, a late partner beside the issued entry of its key, a merged
       fetch longer than one of its copies, a broadcast fetch in flight, two
       fetches in flight, a no-merge entry, a held descriptor, beats landing out
       of order and both buffers of a slice in use

The message model leaves out the following. It has one L2 port, one return
credit, one fill credit, two table entries and a queue depth of two. The port
choice is in the pipeline model. The fixed latencies of the return path become
ordered steps, and the slice lands one beat at a time behind the crossbar. A
buffer release and the free of an entry take effect in the step that sends
them. The timer is a free choice while the time base runs, and the time base
does not stop or restart within a run. Configuration takes effect at once, and
only one packet is sent. Rumur's liveness asks that completion stay reachable,
so it rules out deadlock and livelock but not starvation under an unfair
order, which the pipeline model checks instead. Runs with a reset are left out
of the liveness check, since a reset reaches completion from anywhere.

Pipeline model
--------------

One rule, ``clock``, computes a whole cycle from the registers at its start, as
the RTL does. The issue choice and the lookup both read that state, and the
lookup leaves out the entry that issues. The updates land together at the edge,
so the lookup of the next cycle sees every allocation and merge, and an entry
that a lookup allocated or merged into is not ready in that next cycle. Between edges
the environment sets the inputs in any combination: a slice loads its lookup
register, L2 takes a request, the last beat of a fetch passes the crossbar, a
slice releases a buffer, a timer expires, the time base stops or restarts, and
a configuration packet toggles ``merge_enable`` of core 1.

The model holds every entry's state, key, mask, expected set, no-merge flag,
timer expired flag, written flag (allocated or merged into at the last edge)
and age, the round-robin grant, the slices' busy bits and
buffer counts, the request register of each port and each port's beats
outstanding. Its stalls are the two the specification states, a lookup waiting
on a full table and an issue waiting on the port's request register. It has no
bypass beyond the one-cycle merge loop.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - property
     - how
   * - no double booking
     - every placed lookup sits in exactly one entry
   * - a late partner gets its own entry
     - the mask of an issued entry never changes, and a merge never targets the
       entry that issues in the same cycle
   * - no issue to a busy slice
     - at issue every destination is idle and has a free buffer, and a slice is
       the destination of one fetch in flight at most
   * - a partner in the next cycle merges
     - an entry that a lookup allocated or merged into at the last edge does not
       issue, whatever made it ready
   * - merging disabled
     - a no-merge entry holds its own core only and is ready at once
   * - starvation freedom
     - no entry other than the oldest ready entry issues to one of its slices,
       so the oldest ready entry waits only for fetches already in flight and
       for buffers already landed
   * - no deadlock
     - from every state the table can drain (rumur's liveness)
   * - reach
     - covers for a lookup waiting on a full table, two gathering entries with
       one key, a blocked no-merge entry, a blocked broadcast entry, a complete
       entry held back for a partner, a slice without a free buffer and both
       ports holding a request

The pipeline model leaves out the following. It has two slices, two entries,
two keys and two ports, and every fetch is one beat. Every lookup names the
other core as its partner. A lookup without partners behaves as one whose timer
expires before the next edge, which the timer rule already covers, and its entry
is held back for the cycle after its allocation in the same way.
``merge_enable`` changes for core 1 only, and configuration takes effect at
once. A version with three entries ran past five minutes (4.4 million states
after 337 s on one thread, unfinished) and was cut to two.

Results
-------

Both models pass. The times are from ``make model MODEL_THREADS=8``.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - message model
     - 1,289,804
     - 4,972,148
     - 76 to 82 s
   * - pipeline model
     - 805,680
     - 4,893,012
     - 30 to 33 s

We also seeded a fault into a copy of each model to make sure that its checks
can fail.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - seeded fault
     - first failure
   * - a lookup merges into every hit
     - one lookup in two entries (pipeline), a beat for a copy that has landed
       (messages)
   * - a lookup may merge into the entry that issues, or into an issued one
     - issue to a busy slice (pipeline), two fetches to one slice (messages)
   * - an entry written at the last edge may issue (pipeline model)
     - an entry issues in the cycle after a lookup wrote it
   * - issue ignores the busy bits
     - two fetches to one slice
   * - a lookup merges into a no-merge entry
     - a no-merge entry with two cores
   * - no forced issue, and no timer ever expires
     - liveness violated in both models
   * - the slice releases its buffer at the last beat
     - a buffer in use that the table counts as free
   * - ``done`` without waiting for the phase's copies
     - ``done`` before the barrier's last fill write
   * - no hold for a phase in use
     - deadlock, the second barrier never gets its ``done``
   * - the fetch keeps the first copy's beat count
     - last beat before the copy's own beats
   * - the crossbar keeps its records after the last beat
     - crossbar record still held at the next issue

Findings
--------

**A broadcast entry starves under the narrow reading of the issue rule.** The
Pending table section of *Monocacy-MCC interface* says that a younger entry may
not issue to a slice that the oldest ready but blocked entry waits for. If
"waits for" means only the slices that are busy or have no free buffer, the
pipeline model finds a broadcast entry overtaken without end. With the time
base stopped (every entry ready from the cycle after its last lookup):

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - step
     - what happens
   * - 1
     - Slice 0 sends three lookups for tile A. Two fetches for slice 0 issue,
       land and wait for its rotator, so both buffers of slice 0 are taken.
       The third lookup holds entry 0.
   * - 2
     - Slice 1 asks for tile A and merges into entry 0, which becomes a
       broadcast entry, ready but blocked on slice 0.
   * - 3
     - Slice 1 asks for tile A again and takes entry 1. Entry 0 waits only for
       slice 0, so entry 1 issues to slice 1. This repeats until both buffers
       of slice 1 are taken.
   * - 4
     - Slice 0 releases a buffer and asks for tile A. Entry 0 now waits only
       for slice 1, so the new entry issues to slice 0.

From step 4 the slices change roles, and entry 0 never finds both slices open
in one cycle. The fix is to keep younger entries off every slice in the mask of
the oldest ready but blocked entry. The pipeline model and the message model
use the fixed rule, and ``RESERVE_WHOLE_MASK`` in the pipeline model brings the
narrow reading back.

**A waiting lookup can starve if the grant moves on.** The interface says that a
lookup that finds the table full waits, but not what the round-robin arbiter
does meanwhile. If the grant passes to the next slice, the pipeline model finds
slice 0's lookup refused in the cycle in which an entry frees. The freed entry
goes to slice 1 in the next cycle, and the pattern repeats. We keep the grant on
the waiting lookup until it is placed, so no other lookup is taken in between
(``HOLD_GRANT`` in the pipeline model).

**The L2 agents must drop their owed beats at reset.** If an L2 agent keeps a
fetch through ``rst_n``, the message model issues the same tag again after the
reset while the agent still owes beats for it, and the tag is outstanding twice.
This is the rule of the Clocks and resets section of the interface, which makes
``rst_n`` the cluster reset. The model confirms that the rule is needed
(``L2_DROPS_BEATS_AT_RESET``).

The models also had to settle points that the documents leave open.

- An issue waits while the request register of the chosen port still holds a
  request that L2 has not taken. No entry issues in that cycle, and the other
  port is not tried. The RTL is simpler here: each port has a queue of eight
  requests, as many as can be in flight, so an issue never waits for a port.
  The model's single register covers the RTL's case and the harder one.
- If the oldest gathering entry is ready already, a full table forces nothing
  more, and the lookup waits for an entry to free.
- A forced entry counts as timed out, so it stays ready when the time base
  comes back. An entry that was ready only because the time base was absent is
  not ready again once ticks resume, until its own timer expires.
- A slice counts a copy in its phase when the copy leaves the input register,
  so a descriptor held for a phase in use is counted in the new barrier only.

Testbench tests
---------------

Each counterexample and each settled point becomes a test of the top-level
testbench. The last column names the bench run that holds it.

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - test
     - what it drives and checks
     - run
   * - broadcast among draining slices
     - With ``ref_rst_n`` held, the cores return fill credits so that the
       slices' buffers free one slice at a time, while unicast copies stream to
       every slice and all cores ask for tile W. Once every lookup of W has
       been made, no unicast copy accepted later for one of W's cores may be
       requested from L2 before W.
     - broadcast
   * - lookup waiting on a full table
     - The table is filled with gathering entries, one core's lookup waits, and
       the other cores keep sending descriptors for new tiles. The waiting
       copy must be requested from L2 within a bound set by the table size and
       the L2 latency, however long the other cores go on.
     - table_full
   * - reset during a fetch
     - ``rst_n`` is asserted while beats of a fetch are owed, and the L2 agent
       model drops them. The first fetch after reset reuses the tag and must
       land the new tile's bytes.
     - reset_core
   * - request register held
     - ``l2_P_req_ready`` is held low with ready entries waiting. No second
       request may issue to that port, and the first must stay unchanged until
       it is taken.
     - backpressure
   * - full table with a ready oldest entry
     - The oldest gathering entry is a no-merge entry when the table fills. The
       waiting lookup must be placed once an entry frees.
     - table_full
