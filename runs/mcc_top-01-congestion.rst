mcc_top 01: global-route congestion at the pending table
=========================================================

The placed top met setup at SS, but a global route of the placed design
overflowed in two bands, each about 20 um wide and as tall as the spine, one on
either side of the pending table. The router's summary on the placement from the
slice's routed views (slice 90.72 x 67.5 um, die 484.92 x 219.24 um):

.. code-block:: text

   M2   1614225  350269  21.70%   9 / 0 / 22064
   M4   1394394  439863  31.55%   8 / 0 / 24902
   M6    849725  235482  27.71%   6 / 0 / 20126
   Total                          23 / 7 / 68197

About 5% of the die asked for more tracks than detailed routing can fill, up to
330% of them.

Diagnosis
---------

The overflow was horizontal, on M2, M4 and M6, and sat at x = 200 to 220 and
240 to 260 um, exactly at the west and east edges of the table's placement
region (219.7 to 246.8 um). We counted the nets crossing vertical cuts through
the spine in the route guides: 1,864 at the middle of the table, but 3,566 at
its west edge and 4,021 at its east edge, where about 1,900 of the crossings
belonged to nets into or out of ``u_pending`` cells.

Synthesis names only the registers after their unit. The region therefore held
the table's 2,734 registers (1,041 um2) and none of its compare and merge logic
(8,724 unnamed cells, 1,308 um2), which the placer spread 50 um either side of
the region. Every compare then ran out of the region and back. Cell density was
not the cause (0.56 at most in the spine), and the lookup buses from the eight
slices added only about 230 crossings at each side, as planned.

Fix
---

``place_units.tcl`` now puts the fan-in cone of the table's and the lookup
arbiter's registers (back to the nearest registers, ports and blocks) into the
table's region, 12,039 cells in all, and sizes the region for a density of 0.40
(``TABLE_DENSITY``), about 65 um wide. ``PLACE_DENSITY`` went from 0.55 to 0.50,
since the table was the only place where the target density bound. M4 to M7,
which carry no cell pins in the top, get a layer adjustment of 0.15 at global
route (``grt_pre.tcl``); M2 and M3 keep the platform's 0.25.

.. list-table::
   :header-rows: 1

   * - placement
     - adjustment
     - overflow (tracks)
     - gcell edges over
     - placed WNS (ps)
   * - registers only in the region
     - 0.25
     - 68,197
     - 30,876
     - +26
   * - table logic in the region, density 0.45
     - 0.25
     - 73
     - 72
     - +52
   * - same
     - 0.25 / 0.15
     - 9
     - 9
     - +52
   * - table logic, density 0.40, ``PLACE_DENSITY`` 0.50
     - 0.25 / 0.15
     - 5
     - 5
     - +49

The flow's own global route, after the clock tree and hold repair, ends with 20
gcell edges one track over the adjusted capacity, all of them with free tracks,
in the middle of the table (tightest 108% at 228, 88 um). Detailed routing
finished with no violation. ``runs/mcc_top_congestion.png`` shows the map before
(upper) and after (lower).

Spine tracks
------------

The densest section outside the table is just west of it (x = 198 um): 1,375
nets cross there, 513 on M2, 564 on M4 and 298 on M6. The spine is 73.44 um tall,
which gives 1,530 M4 and 1,147 M6 tracks, so the crossing takes 51% of the M4
and M6 tracks if it were all on them (M4 37%, M6 26% as routed). The spine was
sized for 1,740 signals at 65%. Inside the table's region 2,015 nets cross the
middle, most of them the table's own.

Not done
--------

The 20 edges over the adjusted capacity were not driven to zero. A table
density of 0.35, or a hold margin below 15 ps (2,600 hold buffers, many of them
in the table), are the next steps if a later change crowds the table again.
