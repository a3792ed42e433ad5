DRC on other draws of windows
=============================

Sign-off's DRC runs the flow's KLayout deck for ASAP7 on a draw of the die's
10 um windows: 36 of the slice's 70, 216 of stepping A's 1,078 and 194 of
stepping B's 968 in each run. The release run (commit fa3e2d8) used the command's default draw. To check
more of each layout, sign-off's DRC alone was run again, at commits fa3e2d8
(slice) and 51de502 (tops), on the same routed layouts (those of runs mcc_slice-04, mcc_top-05 and
mcc_top-b-01, which the release run rebuilt byte for byte) with other draws,
each in a folder of its own:

.. code-block:: text

   signoff run signoff/mcc_slice.toml --only drc --seed N --out build/slice/drc-seedN -j 3
   signoff run signoff/mcc_top.toml -D stepping=a -D slice_views=build/slice/abstract \
       --only drc --seed N --out build/top/drc-seedN -j 7
   signoff run signoff/mcc_top-b.toml -D stepping=b -D slice_views=build/slice/abstract \
       --only drc --seed N --out build/top-b-drc-seedN -j 7

Each run ends ``SIGNOFF PARTIAL`` (only drc ran), which is no sign-off; the
release run's verdicts stand. The stock markers are those of the rules that
stock blocks break too, which sign-off counts and does not judge; their count
differs from draw to draw, which shows that each draw took other windows.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - windows
     - DRC violations
     - stock markers
     - deck time (threads)
   * - mcc_slice
     - default (release run)
     - 36 of 70
     - 0
     - 14,966
     - 803 s (6, beside other checks)
   * - mcc_slice
     - seed 1
     - 36 of 70
     - 0
     - 14,878
     - 690 s (3)
   * - mcc_slice
     - seed 2
     - 36 of 70
     - 0
     - 14,927
     - 673 s (3)
   * - mcc_slice
     - seed 3
     - 36 of 70
     - 0
     - 14,180
     - 776 s (3)
   * - mcc_top (A)
     - default (release run)
     - 216 of 1,078
     - 0
     - 181,343
     - 6,941 s (6, beside other checks)
   * - mcc_top (A)
     - seed 1
     - 216 of 1,078
     - 0
     - 176,455
     - 3,044 s (7)
   * - mcc_top (A)
     - seed 2
     - 216 of 1,078
     - 0
     - 178,838
     - 2,996 s (7)
   * - mcc_top-b (B)
     - default (release run)
     - 194 of 968
     - 0
     - 168,181
     - 6,401 s (6, beside other checks)
   * - mcc_top-b (B)
     - seed 1
     - 194 of 968
     - 0
     - 164,950
     - 2,789 s (7)
   * - mcc_top-b (B)
     - seed 2
     - 194 of 968
     - 0
     - 165,051
     - 2,782 s (7)

Every draw passed with 0 violations. Sign-off does not report which windows
two draws share, so the union of the windows checked is not claimed: at each
level the windows that no draw took were not checked, and no level is called
DRC clean beyond the windows drawn.
