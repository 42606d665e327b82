..
   -----------------------------------------------------------------------------
   r02_first_placement.rst
   First placement and the ABC script
   -----------------------------------------------------------------------------

r02 First placement and the ABC script
======================================

The first ``make place`` on the real RTL (32 lanes, RTL of e2bffbc) reached
detailed placement with every floorplan check passing. The floorplan stage
printed::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 5358.930 1349.815 ) um
   [INFO IFP-0102] Core area:                      7123454.150 um^2
   [INFO IFP-0104] Effective utilization:                0.520

The placed timing report at the slow corner (5% derates, the specification's
uncertainty, ideal clocks) read as follows.

.. code-block:: text

   clock          wns_ns     tns_ns  failing
   clk_root       -1.173    -61.743      217
   clk_h           3.208      0.000        0
   clk_q           5.034      0.000        0

The same flow at 28 lanes with the spill pass read-ahead (commit 225f399) gave
a far worse clk_root: -8.86 ns with ABC's area script and -7.40 ns with the
default script, for 6% more cell area and 80,414 instead of 85,067 cells. The
worst paths were about 20 logic levels plus chains of small buffers from
repair_design: spill_pass to the MAC operand registers, the header search
write index, tap_ranker, chip_source, restoration and the correlator partial
sums. The flow keeps the default script. Commit f9e16d4 pipelines the spill
pass operand path, which moves its unit-level worst path from -5.35 ns to
+3.87 ns. The other paths still need pipelining, and timing-driven global
placement aborted inside its rebuffering on this netlist, so global placement
runs routability-driven followed by repair_design.

The comparison of the two runs is below.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells
     - clk_root WNS (ns)
     - clk_root TNS (ns)
     - Failing endpoints
   * - RTL e2bffbc, area script
     - 32
     - 90,261 instances at floorplan
     - -1.17
     - -62
     - 217
   * - RTL 225f399, area script
     - 28
     - 85,067
     - -8.86
     - -15,773
     - 5,655
   * - RTL 225f399, default script
     - 28
     - 80,414
     - -7.40
     - -11,106
     - 4,355

Placed clk_root timing is not within the target of -0.41 ns. The miss stands
in signoff/pending as ``placed_setup_clk_root``.
