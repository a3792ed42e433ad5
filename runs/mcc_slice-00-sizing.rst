mcc_slice run 00: sizing by queue depth
=======================================

The plan put a slice at about 21,000 placed cells, with the queue depth as
the sizing parameter. The first synthesis of the full RTL came out near a
third of that, so we placed the slice at three depths on one outline to see
how far the parameter moves it (``make slice-place`` with
``SLICE_PARAMETERS``, commit fd58c2c).

.. list-table::
   :header-rows: 1

   * - QUEUE_DEPTH
     - synthesized cells / registers
     - placed cells
     - placed worst slack (ps)
   * - 12
     - 6,793 / 2,185
     - 8,033
     - +23.7
   * - 16
     - 6,949 / 2,321
     - 8,182
     - +37.8
   * - 24
     - 7,478 / 2,585
     - 8,753
     - +9.75

The whole range moves the slice by 9%, so no legal depth comes near 21,000.
The bench then showed that a slice can never fill more than 20 slots: each
slot's copy sits in one of the 16 table entries, in one of the two lookup
registers ahead of the table, or in one of the two landing buffers. Slots 21 to
24 could never be used and left mutants that no test can reach. We set
``QUEUE_DEPTH`` to 20, the largest depth whose every slot serves, and
corrected the planned size in the specification to about 8,500 placed cells
a slice instead of padding the design. The placed slice at depth 20 has
9,698 cells including hold buffers and taps (run mcc_slice-02).
