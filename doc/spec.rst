Monocacy-MCC specification
==========================

.. This file is being written. The sections below fix the partition boundary
   and the pipeline, which the RTL of both levels follows.

Partition boundary
------------------

``mcc_slice`` is hardened once and placed eight times as ``u_slice_0`` to
``u_slice_7``. Slice *c* serves core *c*. Its ports are below. Every output is
driven from a register, and every input goes to a register before any logic
that leaves the slice, except the clock, reset and scan pins.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - stage 2 of the top's reset pipeline; the slice adds stage 3
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the slice's two scan chains
   * - ``core_req_valid``, ``core_req_ready``
     - in, out
     - 1
     - descriptor handshake, as ``coreC_req_*``
   * - ``core_req_desc``
     - in
     - 76
     - descriptor bits 75:0
   * - ``core_fill_valid``, ``core_fill_data``, ``core_fill_mask``, ``core_fill_row``
     - out
     - 1, 256, 32, 14
     - fill writes, as ``coreC_fill_*``
   * - ``core_fill_credit``
     - in
     - 1
     - fill credit
   * - ``core_done_valid``, ``core_done_phase``
     - out
     - 1, 2
     - completion
   * - ``lookup_valid``
     - out
     - 1
     - a lookup is offered to the top
   * - ``lookup_ready``
     - in
     - 1
     - the top's lookup register for this slice is empty; a lookup moves at an
       edge where valid and ready are high
   * - ``lookup_tile``, ``lookup_phase``
     - out
     - 35, 2
     - key of the lookup
   * - ``lookup_beats``
     - out
     - 6
     - beats of this copy minus one
   * - ``lookup_partners``
     - out
     - 8
     - partner mask from the descriptor
   * - ``lookup_slot``
     - out
     - 5
     - descriptor queue slot of the copy
   * - ``beat_valid``
     - in
     - 1
     - a return beat for this slice; there is no back pressure
   * - ``beat_data``
     - in
     - 256
     - beat data
   * - ``beat_buffer``
     - in
     - 1
     - landing buffer reserved for the fetch at issue
   * - ``beat_slot``
     - in
     - 5
     - queue slot of this slice's copy in the fetch
   * - ``beat_index``
     - in
     - 6
     - beat index, the landing buffer address
   * - ``beat_last``
     - in
     - 1
     - the fetch's last beat
   * - ``release_valid``
     - out
     - 1
     - one-cycle pulse: a landing buffer has been read out and is free
   * - ``release_buffer``
     - out
     - 1
     - which buffer

The top holds, for every slice, a free bit for each landing buffer and a busy
bit for a fetch in flight. Both buffers are free after reset. A buffer is taken
at issue and given back by ``release_valid``. The slice releases a buffer once
the fetch's last beat has landed in it and the rotator has read the beats of its
own copy.

Reset pipeline
--------------

``rst_n`` is registered at the west edge (stage 1), then once for each
destination in the spine (stage 2: one register for each slice and one for each
group of top units), and once more inside each slice and each top unit
(stage 3). Every ``clk`` register with a reset clears at the edge after stage 3
is low. The pass-through stages have no reset.

Return path
-----------

Edges are counted from the edge at which a beat is accepted into the L2 port
register (edge 1).

.. list-table::
   :header-rows: 1

   * - edge
     - columns 1 to 3 (slices 1-3, 5-7)
     - column 0 (slices 0, 4)
   * - 1
     - port register
     - port register
   * - 2
     - return FIFO and header decode
     - return FIFO and header decode
   * - 3
     - spine register (x about 170 um)
     - column tap register
   * - 4
     - column tap register
     - slice input register
   * - 5
     - slice input register
     - SRAM write
   * - 6
     - SRAM write
     -

The beat count of a fetch is written into a table beside the return channel of
its port at issue. The table counts the beats as they leave the FIFO and marks
the last one. The pending entry is freed, and the busy bits of its slices
cleared, in the cycle after the last beat is in the tap registers.
