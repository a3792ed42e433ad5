mcc_top run 00: first placement on the designed floorplan
=========================================================

The top was synthesized with the slice as a hardened block and placed on its
floorplan (``make top-place``, commit d766027). The slice's outline and pins
were real (90.72 x 69.12 um at that time); its timing views were stand-ins
made to the slice's port budgets, since the slice had no views yet. The
figures below therefore rest on estimated slice timing.

Spine height
------------

The plan gave the spine 60 um for about 1,740 signals at its densest
section. A trial global route at that height left 21,178 gcell edges short of
tracks. We sized the spine for the same signals at 65% of the M4 and M6
tracks instead of 80%, which gives 73.4 um, and the trial route then left
5,700 to 8,200 edges short, all of them around the pending table. The die
became 484.92 x 222.48 um in stepping A.

Placement fixes
---------------

- The floorplan's repair ran before any cells were barred and put 6,533 weak
  ``xp`` cells into the netlist. The cells are now barred before the
  floorplan.
- The macro placer's 10 um halo filled the 4 um port-buffer strips, so the
  halo is zero and the channels carry their own placement blockages.
- Port buffers were removed by timing-driven placement and setup repair. They
  are now inserted by script and held until after repair, and every core-port
  buffer ends up in its strip.
- The pending table with the lookup arbiter, the spine register and the
  pass-through stages get regions for global placement only. Kept through
  legalization, they pushed repair buffers up to 214 um away.

Timing
------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS at SS (ps)
   * - global placement
     - -105
   * - after the flow's sizing
     - -128
   * - after setup repair on the placed netlist
     - 0

The worst path before repair is the merge loop, from the lookup arbiter's
grant through the 16-way compare and the lowest-hit priority to the table's
ready and forced flags, about 23 gate levels.

Open after this run: the congestion around the pending table, and the clock
tree, routing and sign-off of the top.
