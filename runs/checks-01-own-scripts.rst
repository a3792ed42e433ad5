Own sign-off scripts, first run on the routed levels
====================================================

``make checks`` ran the project's own scripts on the routed slice of run
mcc_slice-03 and the routed top of run mcc_top-04 (stepping A), with the
slice's SPEF read for each of its eight copies. It took 75 seconds on two
threads. Five checks passed and one failed.

.. code-block:: text

   PASS  scan_shift_sim
   PASS  check_slvt
   PASS  check_channels
   FAIL  clock_report: u_slice_0 worst skew 36.4 ps (limit 30) over 756 register pairs
   PASS  flat_timing
   PASS  xprop

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - scan shift simulation
     - 24 chains of the whole block, 1,291 shift cycles, every pattern out as
       shifted in; the slice's two chains hold 1,226 and 1,227 flops
   * - SLVT share
     - 0.0% at both levels (limit 25%)
   * - channels between slices
     - six channels, each 10.368 um wide (limit 12), no cells in them
   * - flat timing, func
     - setup +11.4 ps at SS (``u_lookup_arb.grant_q`` to ``u_pending.ready_q``),
       hold +3.3 ps at FF
   * - flat timing, shift
     - setup +4,808 ps at SS, hold +3.3 ps at FF
   * - boundary clock skew, FF
     - at most 17.3 ps at every boundary
   * - boundary clock skew, SS
     - 5 of 8 boundaries over 30 ps, worst 36.8 ps (``u_slice_6``)

The clock report takes, for every slice, the register pairs whose paths cross
the slice's pins and compares their clock arrivals, which is stricter than
sign-off's own test against the mean. At SS the top's registers beside a slice
arrive within 530 to 543 ps, and the slice's port registers within 517 to
569 ps. The slice's gated branches arrive about 25 ps after its free ones (run
mcc_slice-01), and the top balances each slice clock pin to the slice's mean
insertion delay, so the pairs at either end of the slice's spread are 31 to
37 ps apart. The fix is in the slice's tree: the port registers behind clock
gates need to arrive with the ungated ones, or the top's taps must balance to
the port registers rather than to the mean. It is listed in signoff/pending
until then.

Each script was also run on its bad case (``make checks-bad``): a chain with
one scan enable tied low, a DEF with 40% SLVT cells, a 14.3 um channel with a
buffer in it, an SDC with 800 ps of uncertainty, and a slice view with a
slowed clock tree. Each failed for its own reason.
