..
   -----------------------------------------------------------------------------
   r01_first_synthesis.rst
   First synthesis and the lane count
   -----------------------------------------------------------------------------

r01 First synthesis and the lane count
======================================

The full RTL of commit e2bffbc was synthesized by ``make synth`` at the default
``LANES = 32``. Each unit was also mapped on its own, which counts its own ABC
buffers, so the unit figures add up to more than the flat netlist. The counts
by unit are given below, at 32 lanes and at the 28 lanes that followed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, 32 lanes
     - Cells, 28 lanes
     - Plan
   * - correlator_bank (lanes, response_store, tap_ranker)
     - 34,245
     - 31,387
     - 16,500
   * - header_search
     - 16,428
     - 16,456
     - 4,000
   * - complex_mac
     - 15,879
     - 16,078
     - 4,100
   * - tail_removal
     - 10,720
     - 17,052
     - 1,200
   * - combiner
     - 5,891
     - 6,010
     - 2,000
   * - frame_controller
     - 4,529
     - 4,548
     - 600
   * - frame_buffer (eight macros)
     - 4,170
     - 4,170
     - 2,500
   * - ring_node
     - 1,525
     - 1,525
     - 1,000
   * - north_port
     - 306
     - 306
     - 400
   * - clock_generator and reset synchronizers
     - 37
     - 37
     - 100

The 28-lane column includes the spill pass read-ahead of commit 91c40bb, which
added about 1,770 flops to tail_removal. The flat netlist at 32 lanes held
93,167 cells with 15,446 flops, far above the planned 32,000, so no lane count
in the accepted range comes near the plan. The count rule then takes the
smallest, 28, which is set in commit 225f399 once the workload showed that it
keeps the frame within its budget (record r03).

The plan's unit estimates were low by two to twelve times. The main causes are
the kit's lack of a full-adder cell (every adder and multiplier is built from
two-input gates), the 16 complex 40-bit accumulators of the MAC, the
512-entry sign delay line and popcounts of header_search, the tap ranker's 32
stored entries, and the spill pass queues and boundary cache. The miss stands
in signoff/pending as ``cells_ceiling``.
