mcc_slice run 02: routing, hand-off views and the first full sign-off
=====================================================================

This run took the slice from the netlist with ``QUEUE_DEPTH`` 20 through the
whole flow: ``make slice-place slice-gds slice-views``, then
``make slice-signoff``. The clock tree and its repair are those of run 01.

Outline
-------

The smaller queue left the placed cells at 46.8% of the free core, under the
specification's 50% with its 2 point margin, and the floorplan check failed.
``SLICE_CELL_AREA`` went from 1,536 to 1,456 um\ :sup:`2` (the figure that the
check prints), which makes the slice 90.72 x 67.50 um instead of
90.72 x 69.12 um. The width is still set by the two SRAMs and the middle
channel. The check then read 49.3%.

Port buffer on the scan outputs
-------------------------------

The first routed slice failed one item of the electrical check::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The scan outputs are tied low until the chains are stitched, so the port
buffering of the floorplan leaves them bare, and the stitch joined the last
flop straight to the port. The stitch now gives each scan output a BUFx2 of
its own at the port (``SCAN_PORT_BUFFER``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - global route overflow (first pass, after repair)
     - 0, then 1 gcell edge over by 1 track with free tracks left
   * - router violations
     - 0
   * - hold buffers (after the tree, at global route)
     - 927, 487
   * - setup slack, flow's final report (ps)
     - +79.9
   * - design area with the SRAMs (um\ :sup:`2`)
     - 4,671 (77%)

Sign-off
--------

``signoff run signoff/mcc_slice.toml --out build/slice/signoff -j 8`` took
11.6 minutes and ended with 26 checks passed and two failed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  gatesim      0 of 24 items passed
    ERROR record       0 of 1 items passed
    figures: ... setup_slack_ns=0.087548 hold_slack_ns=0.008748 power_mw=13.522 ...

.. list-table::
   :header-rows: 1

   * - corner (func)
     - setup slack (ps)
     - hold slack (ps)
   * - SS
     - +87.5
     - +35.9
   * - TT
     - +191.0
     - +20.2
   * - FF
     - +231.8
     - +8.7

Shift mode has the same hold slacks and over 6.7 ns of setup slack. The port
registers lie up to 37.8 ps from the mean clock arrival (bar 50 ps), the
registers spread over 51.5 ps, and the largest clock slew at TT is 26.4 ps
(limit 60 ps). The static drop is 0.24% against the slice's share of 0.5%.
The port skew has grown from 14.5 ps on the first routed layout, and it is the
figure to watch when the tree or the SRAM clock changes.

Both failures are outside the layout. Every gate-level run stops at its first
edge on an assertion of ``mcc_lookup_arb`` (in the top's RTL, which the slice's
bench simulates around it), on the synthesized netlist as well as on the final
one: the assertion is enabled by ``reset_n_q``, which a random start can set
before ``rst_n`` is sampled. The record check needs a row of
``runs/signoff.csv``, written by a run with ``--record``. Both are listed in
``signoff/pending``.

DRC ran on 36 of the 70 windows that the check draws. The SRAMs have no GDS
and are taken as their LEF pins by DRC and LVS, and their power is the limits'
allowance, so IR drop and power are estimates.
