..
   -----------------------------------------------------------------------------
   runs.rst
   Table of flow runs
   -----------------------------------------------------------------------------

Runs
====

Every flow run that decided something is listed below, with the RTL commit it
used. Setup figures are clk_root at the slow corner after detailed placement,
with 5% derates, the specification's uncertainty, ideal clocks and placement
parasitics. Hold, global-route overflow and DRC are not measured before the
clock tree and routing, and are marked as not run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Lanes
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area at the floorplan (mm2)
     - Record
   * - r01
     - e2bffbc
     - 32
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.47 at synthesis
     - r01_first_synthesis.rst
   * - r02
     - e2bffbc
     - 32
     - detailed placement
     - -1.17
     - -62
     - not run
     - not run
     - not run
     - 1.43
     - r02_first_placement.rst
   * - r03
     - 225f399
     - 28
     - detailed placement, area script
     - -8.86
     - -15,773
     - not run
     - not run
     - not run
     - 1.46
     - r02_first_placement.rst
   * - r03b
     - 225f399
     - 28
     - detailed placement, default script
     - -7.40
     - -11,106
     - not run
     - not run
     - not run
     - 1.54
     - r02_first_placement.rst
   * - r04
     - f9e16d4
     - 28
     - detailed placement
     - -9.44
     - -16,310
     - not run
     - not run
     - not run
     - 1.56
     - r04_pipelined_spill.rst
   * - r05
     - 38b83a7
     - 28
     - detailed placement
     - -8.40
     - -10,803
     - not run
     - not run
     - not run
     - 1.58
     - r05_mac_split.rst

Record r03_frame_cycles.rst covers the testbench runs that set the frame
length and the lane count.
