mcc_top 03: routing, GDS and the first timing sign-off
======================================================

The top was routed on the slice's routed views (``make top-route``, then
``make top-gds``, which merges the slice's GDS). Signals route on M2 to M7, and
the mesh on M8 and M9 carries only power. The stock flow's filler cells are
placed; the platform has no metal fill rules, so no metal fill was added, and
ASAP7 has no antenna rules (the router's antenna check found nothing).

Repair at global route
----------------------

The flow's repair at global route first buffered 13,446 nets, nearly every net
into or over a slice, against crosstalk that no limit asks for (area +1.8%). It
did so with and without the sign-off aim of the router, so the step is left out
(``SKIP_INCREMENTAL_REPAIR``); timing is repaired after the tree at both corners
instead. Global route then ended 15 to 20 gcell edges one track over the
adjusted capacity, all with free tracks, and detailed routing with no violation.

First sign-off of the timing
----------------------------

``make top-signoff-timing`` on the first routed layout (hold margin 15 ps):

.. code-block:: text

   FAIL  electrical  slew/func/SS: 4 pins over; worst output4382/Y 0.3698 ns (at most 0.32)
   FAIL  slack       hold/func/FF: -0.000322 ns, pt_in[64] to u_passthru.east_stage_q[64]
                     hold/shift/SS: -0.42248 ns, u_timebase.ref_toggle_q to
                     u_timebase.u_sync_toggle.stage1_q; 2 of 19633 endpoints miss

Setup met at every corner (func SS +22.6 ps, TT +86.7, FF +90.2 at the worst
path reported; shift +6.8 ns). Hold met in func at SS (+14.8 ps) and TT (+4.7).

Causes and fixes:

- The slew misses are the buffers of unused scan outputs (``scan_out[20]`` and
  ``[21]``), which drive the long wire to their pins. Port buffers are held
  through the placement's repair so that it cannot remove them, so they were
  never sized. ``cts_post.tcl`` now runs a design repair after the tree, once
  the holds are off.
- The shift-mode hold misses are the time base's crossing into ``clk``, which
  ``shift.sdc`` timed as a synchronous path between two trees 500 ps apart. The
  crossing now has the same exception in shift as in func: one ``clk`` period,
  no hold check.
- The func hold miss at FF (0.3 ps) lies between the flow's estimate and the
  extracted wires. The hold margin went from 15 to 20 ps, which adds about 1,400
  hold buffers (4,009 after the tree).

.. list-table::
   :header-rows: 1

   * - routed layout
     - setup WNS SS (ps)
     - hold WNS FF (ps)
     - slew misses
     - overflow (edges)
     - DRC
     - cells
   * - hold margin 15 ps, no design repair after the tree
     - +22.6
     - -0.3 (and -422 in shift)
     - 4
     - 20
     - 0
     - not counted
   * - hold margin 20 ps, design repair after the tree
     - +16.7
     - +1.2 (shift +1.2)
     - 2
     - 15
     - 0
     - 47,736 (0% SLVT)

On the second layout all 36 slack items pass. Two slews remain over the limit:

.. code-block:: text

   FAIL  electrical  slew/func/SS: 2 pins over; worst output4389/Y 0.3367 ns (at most 0.32),
                     output4388/Y 0.3349 ns (at most 0.32)

These are the port buffers of ``scan_out[5]`` and ``scan_out[6]``. The chains'
own output buffer, which the stitch puts at the pin, drives a second port buffer
that the placement inserts, and that one stands away from the pin. The next step
is to let only one of the two stand at each scan output.

Not run yet
-----------

The whole sign-off, with DRC, LVS, power and IR drop, has not run on the top,
and the clock check (latencies, skew at the port registers, clock slew at
typical) had not finished on either layout when this record was written.
