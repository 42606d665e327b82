..
   -----------------------------------------------------------------------------
   r05_mac_split.rst
   Placement after splitting the MAC accumulate
   -----------------------------------------------------------------------------

r05 Placement after splitting the MAC accumulate
================================================

Run r04 ended on the MAC accumulate, 17.1 ns of logic from the accumulator
select through the bank read, the bypass and the 40-bit add. Commit 38b83a7
splits the 16 accumulators into low and high halves. The low half of the
selected accumulator is read one stage early and added into the product sum,
and the high half takes the registered carry one stage later, so the external
latencies are unchanged. All twelve bench runs pass and the mutant bars hold
(28 of 30, 18 of 20). ``make place`` then printed::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 5460.185 1375.125 ) um
   [INFO IFP-0105] Number of instances:                  81996

   clock          wns_ns     tns_ns  failing
   clk_root       -8.399 -10802.541     4716
   clk_h           1.228      0.000        0
   clk_q           5.032      0.000        0

The figures before and after are below.

.. list-table::
   :header-rows: 1

   * - Measure
     - r04
     - r05
   * - clk_root WNS (ns)
     - -9.44
     - -8.40
   * - clk_root TNS (ns)
     - -16,310
     - -10,803
   * - failing endpoints
     - 5,977
     - 4,716
   * - utilization at the floorplan
     - 52.03%
     - 52.12%

The worst path now runs from ``lanes/pass_linear`` into a lane accumulator,
a pass-kind flag that fans out to every lane's accumulate input. It needs a
registered copy per lane group. A pipelined header search (write index
increment registered, correlator sums and tracker compares split) passed the
bench but drove its delay-line shift enable from one flop with 1,029 loads,
so it was not taken before a placement shows that repair_design buffers it.
The layout picture is ``runs/images/r05_placed.png``.
