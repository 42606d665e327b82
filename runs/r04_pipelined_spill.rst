..
   -----------------------------------------------------------------------------
   r04_pipelined_spill.rst
   Placement after pipelining the spill pass
   -----------------------------------------------------------------------------

r04 Placement after pipelining the spill pass
=============================================

Commit f9e16d4 registered the spill pass operands, the word-queue head and the
boundary cache read, and the flow was run again from synthesis to detailed
placement with ``make place``. The floorplan stage printed::

   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 5450.910 1372.810 ) um
   [INFO IFP-0102] Core area:                      7369595.654 um^2
   [INFO IFP-0105] Number of instances:                  81306

and every item of the floorplan check passed (utilization 52.03%, outline
4.002:1, macro orientation, keep-outs, pin sides, layers, scan flops,
supplies). The placed timing report read::

   clock          wns_ns     tns_ns  failing
   clk_root       -9.436 -16309.624     5977
   clk_h           1.223      0.000        0
   clk_q           5.203      0.000        0
   clk_h_out       7.419      0.000        0
   clk_q_out      17.360      0.000        0
   clk_ring       15.984      0.000        0

The spill pass path of r03 is gone, and the worst path is now the MAC
accumulate: from ``mac/product_acc_clear`` through a high-fanout select, the
accumulator read and the 40-bit add to ``mac/accumulator_i[6][39]``, 17.1 ns
of logic in an 8.27 ns period. The high-fanout nets are driven through chains
of ``sg13g2_buf_1`` from repair_design, which adds about 3 ns. Other failing
groups are the header search write index, the tap ranker, the chip source,
restoration and the correlator partial sums.

The next run needs, in this order: the MAC accumulator read and add split
over two stages with the bypass moved behind a register, the header search
write index and the correlator partial sums pipelined, and repair_design
allowed to use larger buffers, followed by repair_timing after placement.
The layout picture is ``runs/images/r04_placed.png``. Hold, the clock tree and
routing were not run.
