..
   -----------------------------------------------------------------------------
   r03_frame_cycles.rst
   Frame length against the PN420 frame budget
   -----------------------------------------------------------------------------

r03 Frame length against the PN420 frame budget
===============================================

Once fft_out matched the reference model (commit 9a512ad), the workload run of
the testbench (PN945, a 32-path channel and one full combining burst of 3,780
carriers inside the window) printed::

   FIGURE frame_cycles 67656
   FIGURE estimate_cycles 8176
   FIGURE estimate_rounds 16
   FIGURE lanes 32

This was over the budget of 67,200 root cycles. Stage counters in a debug
bench showed that spill pass B took 21,778 cycles for 13,952 MAC operations.
It lost about 4,760 cycles waiting for frame buffer words at the start of each
tap pass, about 2,040 in write-back (66 cycles a block instead of 16) and
about 870 in one idle cycle a tap pass.

Commit 91c40bb made the spill pass read ahead across tap boundaries, cache
the boundary sample of odd-aligned passes so that every pass needs eight words,
and overlap write-back with the next block. The figures before and after are
below.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - spill pass A, with the burst
     - 28,240
     - 21,562
   * - spill pass B
     - 21,778
     - 14,302
   * - frame_cycles, 32 lanes
     - 67,656
     - 55,248
   * - frame_cycles, 28 lanes (commit 225f399)
     - not run
     - 60,936
   * - estimate, 28 lanes (19 rounds)
     - not run
     - 9,709, or 8,176 scaled to 16 rounds

At 28 lanes both throughput goals are met with 6,264 cycles of margin.
