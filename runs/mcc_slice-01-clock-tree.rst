mcc_slice run 01: clock tree and hold repair
============================================

The placed slice (90.72 x 69.12 um, 2,585 scan flops, 31 clock gates, placed
setup slack +113.8 ps at SS) was taken through the clock tree with the tree
builder's repair left out and the repair run in ``cts_post.tcl`` after the SDC
is read again. The first tree used the hook as it stood: the SRAM clock pins
rejoined the nearest leaf that drives any sequential cell, and
``HOLD_SLACK_MARGIN`` was 15 ps.

What failed
-----------

Hold repair after the tree touched 1,019 endpoints and added 1,563 buffers
(the earlier hand-run tree had needed 1,887 and stopped at the buffer limit)::

    [INFO CTS-0901]  Latency 191.1 - 209.4 ps, skew 18.3 ps, largest slew at a register 38.4 ps
    [INFO FLW-0952] clock tree: u_landing.u_buffer_0.u_ram joins clknet_leaf_2_clk
    [INFO RSZ-0046] Found 1019 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1563 hold buffers.

Diagnosis
---------

We read the hold paths of the tree before any repair, sorted by the endpoint
pin and by slack at the fast corner:

.. list-table::
   :header-rows: 1

   * - endpoint pins
     - below 0 ps
     - 0 to 5 ps
     - 5 to 10 ps
     - 10 to 15 ps
   * - SI (scan chain)
     - 2
     - 11
     - 84
     - 325
   * - D
     - 288
     - 55
     - 3
     - 0
   * - SRAM ``wd_in``
     - 79
     - 93
     - 52
     - 27

Three causes show in these numbers.

1. The scan chains were not the problem. Neighbours in a chain mostly share a
   leaf buffer, and their SI paths meet hold by 5 to 15 ps on their own
   (clock to QN of about 17 ps at FF against 5 ps of hold and 8 ps of
   uncertainty). The 15 ps margin then asked for a buffer on some 420 SI pins.
2. The D endpoints below 0 are the input ports. Their minimum input delay of
   0 ps counts from the early arrival at the reference register, and the port
   registers are captured on the late-derated tree. The beat registers sit
   behind ``u_beat_gate``, whose branch arrives about 15 ps after the mean at
   SS. These need real hold buffers, about two on each port.
3. The SRAMs must see ``wd_in`` 50 ps after their clock. The hook chose a
   leaf that feeds clock gates (156 ps at SS, against 186 ps at the flop
   leaves). On a flop leaf 326 ``wd_in`` pins missed hold, by up to 21.5 ps at
   FF. One buffer further up the tree, none did (worst +8.7 ps), and the
   SRAM read path, which has 218 ps from clock to data, still kept over 400 ps
   of setup slack.

Fix
---

* ``HOLD_SLACK_MARGIN`` went from 15 to 5 ps.
* ``cts_post.tcl`` hangs each SRAM clock pin on the branch one buffer above
  the nearest leaf that drives flip-flops alone (``SRAM_CLOCK_LEAD_LEVELS``
  = 1). A leaf that feeds clock gates, and any gated leaf, is never chosen.
* The tree is set in ``CTS_ARGS``: BUFx12 at the root and in the tree,
  ``-max_skew 20``, ``-max_sink_slew 50`` and a non-default rule on half the
  levels.

.. list-table::
   :header-rows: 1

   * - after the tree and its repair
     - first tree
     - fixed
   * - hold endpoints repaired
     - 1,019
     - 365
   * - hold buffers
     - 1,563
     - 758
   * - setup slack, SS (ps)
     - +80.0
     - +82.6
   * - hold slack after repair (ps)
     - +15.0
     - +6.9
   * - utilization with macros
     - 76.4%
     - 75.3%

Other trees were tried from the same placement and dropped. A skew bound of
10 or 5 ps, BUFx16f beside BUFx12, and leaf clusters of 64 sinks left the gated
branches 20 to 30 ps behind the free ones at SS and cost 1,011 to 1,015 hold
buffers. ``-no_insertion_delay`` spread the registers over 94 ps.

Open points
-----------

The tree builder still reports the gated branches about 25 ps behind the free
leaves at SS, where its own model sees 18 ps of skew. Sign-off's port skew
stays within its bar of 50 ps (run 02). Adding the SRAM load one level up
moves the leaves below that branch by a few picoseconds, so the port skew can
rise from about 15 to about 30 ps with the placement.
