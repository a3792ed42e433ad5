mcc_top 02: clock trunk along the spine and slice balancing
==========================================================

The clock enters on the west edge at the spine's middle. ``cts_pre.tcl`` builds
our own trunk before the tree builder runs: three repeaters from the port to the
middle of the four columns (x = 233.3 um), a split there, one branch buffer a
column pitch to either side (132.2 and 334.3 um) and a tap at the middle of each
column (81.6, 182.7, 283.8 and 384.9 um), all on the spine's centre line in
BUFx12. Every clock sink moves to the tap of its column (473, 891, 244 and 209
sinks, the clock gates and slice clock pins among them). The taps are the same
distance from the split, so the trunk is balanced by construction.

First try: trees below the taps only
------------------------------------

With ``clock_tree_synthesis -clk_nets`` on the four tap nets, the 55 gated nets
and ``ref_clk``, the builder kept the trunk but did not balance the gated trees
against the plain ones:

.. list-table::
   :header-rows: 1

   * - sinks at SS
     - count
     - latency (ps)
   * - plain registers, columns 0 to 3
     - 1,754
     - 540 to 552
   * - registers behind clock gates
     - 6,625
     - 629 to 708
   * - slice clock pins (plus about 185 inside)
     - 8
     - 320 to 325

Setup repair ended at -92 ps and hold repair stopped at its buffer limit
(9,773 buffers, hold still -89 ps on scan inputs between gated and plain
registers). Moving each clock gate up its column's tree by measured arrival
brought the gates within reach but slowed the nets it loaded, and the spread
stayed at 524 to 661 ps. We dropped it.

Fix: the trunk held, the builder from the port
----------------------------------------------

The trunk's cells are now ``dont_touch`` and the builder runs from the clock
port without ``-clk_nets``. It keeps the trunk (it adds a root buffer at the
port and one buffer after the split), grows the column trees below the taps and
balances the gated trees and the slices' insertion delays against the plain
registers: 811 buffers, builder skew 23.7 ps, and all 8,379 registers between
544 and 564 ps at SS by our own count (131 ps apart by the builder's own
report with derates, over all paths and edges).

The builder balances each slice clock pin against the slice's longest clock
tree path, so the pins came out at 335 to 342 ps. The slice's own sign-off gives
192 ps as the mean arrival at its registers, and its Liberty view 185 ps as the
mean of its shortest and longest paths, so the slice's registers stood about 30
ps ahead of the top's mean (554 ps). ``clock_balance.tcl`` puts a buffer in front
of each slice clock pin and keeps the size, among BUFx2 to BUFx4, that comes
nearest to the top's mean less 185 ps: the pins now arrive at 368 to 370 ps
against a target of 368.

.. list-table::
   :header-rows: 1

   * - after the tree and repair
     - trees below the taps only
     - trunk held, builder from the port
   * - clock buffers
     - 132 below the taps, and the gated trees
     - 811, and 8 slice delay buffers
   * - register latency at SS (ps)
     - 540 to 708
     - 544 to 564
   * - setup WNS after repair (ps)
     - -92.4
     - +15.0
   * - hold WNS after repair (ps, 15 ps margin)
     - -89.0
     - +15.0
   * - hold buffers
     - 9,773 (limit reached)
     - 2,607

The remaining hold buffers are mostly on scan inputs, where neighbours in a
chain meet hold by less than the 15 ps margin. The sign-off run of the routed
layout (mcc_top-03) gives the latencies and skews at every corner.
