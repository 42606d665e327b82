..
   -----------------------------------------------------------------------------
   r06_first_clock_tree.rst
   First scan chains, clock trees and routing
   -----------------------------------------------------------------------------

r06 First scan chains, clock trees and routing
==============================================

The placed r05 database (RTL 38b83a7) was taken through the new stages from
scan stitching to detailed routing. It is the block's first pass past
placement. It was routed while clk_root still missed setup by several
nanoseconds, against the rule of routing only near timing closure, to find the
flow's faults before the RTL changes of the same session were placed.

Scan stitching put every one of the 16,997 scan flops on a chain of its tree,
with each synchronizer's first stage followed by its own second stage::

   chain  tree        flops
   0-4    root         3197  3194  3193  3193  3189
   5      half          781
   6      quarter        80
   7      ring          170

The first clock-tree build read clk_root insertion 6.6 ns and clk_h 11.8 ns at
the slow corner. The tree builder had put 349 delay buffers (37 in series) on
the clk_root input ahead of the divider flops, to match them to the root tree,
and placement repair had left three ``sg13g2_buf_1`` stages of 1 ns each
between the divider flop and the half-rate mux. The stage now removes the
delay buffers between the clk_root pin and the divider flops and feeds each
bypass mux straight from its flop. The second build, with a buffer about every
500 um instead of every 100 um, read as follows (``make report-clocks``, slow
corner, placement parasitics).

.. code-block:: text

   clock      sinks  earliest_ns  latest_ns  limit_ns  skew_ns
   clk_root   15964        2.476      3.994     2.700    1.242
   clk_h        789        3.784      4.756     3.000    0.545
   clk_q         80        3.819      4.318     3.000    0.094

   launch    capture     skew_ns
   clk_root  clk_h         1.623
   clk_h     clk_root     -1.403
   clk_q     clk_root     -1.284

Setup repair after the tree took the worst clk_root slack from -8.66 ns to
-3.44 ns, mostly by sizing up the gates that the placement repair had left at
their smallest size. Hold repair at the fast corner then inserted 7,538
buffers, most of them on the crossings between the root tree and the later
half-rate tree. Global routing had no overflow (33.6% of the derated
resources used, 11.5 m of wire).

Three faults of the flow showed in this run and are fixed in the scripts:

* The scan enable reached all 17,070 scan inputs on one net, because repair
  leaves a net under case analysis alone. Antenna repair on that net had not
  finished its first iteration after 25 minutes and was stopped, so this run
  was routed without antenna repair.
* ``find_timing_paths`` crashed the timer on the placed and routed block, so
  the timing table is built from ``report_checks`` and each stage writes its
  database before its reports.
* Placement repair built fan-out chains of ``sg13g2_buf_1`` at about 1 ns a
  stage. Repair now starts from ``sg13g2_buf_2``.

Detailed routing on six threads left 52,776 violations after its first
iteration and 6,134 after the second. It was stopped in the third iteration,
after 45 minutes, to give its cores to run r08, since this netlist's RTL had
been replaced by then.

What was not run: hold repair in shift mode, antenna repair, the end of
detailed routing and everything after it. No GDS was written from this run.
