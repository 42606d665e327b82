..
   -----------------------------------------------------------------------------
   r08_first_gds.rst
   First routed GDS and full sign-off run
   -----------------------------------------------------------------------------

r08 First routed GDS and full sign-off run
==========================================

The run r07 placement (frozen RTL, commit ec8f12f) was taken through scan
stitching, clock trees, timing repair, routing and the final views. Its figures
follow, stage by stage.

Scan stitching placed all 17,766 scan flops on eight chains (five root chains
of 3,338 to 3,345 flops, 805 on the half-rate tree, 80 on the quarter-rate tree
and 170 on the ring tree).

The clock trees read as follows (``make report-clocks`` on the tree database,
placement parasitics).

.. code-block:: text

   corner  clock      sinks  earliest_ns  latest_ns  skew_ns
   slow    clk_root   16709        4.129      7.421    2.845
   slow    clk_h        813        4.607      5.736    0.639
   slow    clk_q         80        4.092      4.606    0.083
   fast    clk_root   16709        2.205      3.733    1.289
   fast    clk_h        813        2.458      2.936    0.217
   fast    clk_q         80        2.036      2.339    0.089

The root tree is 1.7 ns slower and twice as skewed as in run r06. The frozen RTL
puts many more registers behind clock gates, several of them nested (the MAC
accumulators behind the MAC gate, the ranker's ranks, the spill pass queue
entries), and the tree builder delays even the ungated registers with chains
of delay buffers toward the gated subtrees without balancing them. Setup
repair after the tree took clk_root to -1.55 ns. Hold repair at the fast corner
then needed 12,086 buffers in functional mode and 5,976 more in shift mode,
and left the worst setup slack at -5.47 ns. Utilization rose from 59% after
placement to 67%.

Global routing with reductions of 0.65 and 0.5 on Metal2 and Metal3 and the
trunk rule on every inner tree net did not converge in three rounds of 30
extra iterations (90 minutes). With the rule on the 166 nets of 400 um or more
and reductions of 0.4, 0.3 and 0.1 it still kept a small overflow after 30
iterations, so the route is now taken after five::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          790260        331385           41.93%             1 /  2 / 46
   Metal3         1046091        491813           47.01%             2 /  0 /  6
   Metal4         1150026        170778           14.85%             0 /  2 / 59
   Metal5         1339595        309528           23.11%             1 /  0 / 11
   Total          4325972       1303504           30.13%             4 /  4 / 122

Antenna repair then failed to legalize its diodes, because the filler cells
were already in every free site, so the fillers now go in after it.

Detailed routing on eight threads ran its six iterations in 40.5 minutes and
ended with 506 violations (60,549 after the first iteration, 18,701, 15,835,
674 and 506 after the last ones that were read). The session then crashed
in the router's post-processing, before the database was written. The stage
now writes its database ahead of the antenna check, and the route was run
again: it repeated the same counts (60,549, 18,701, 15,835, 674 and 506) in
42.4 minutes and crashed at the same step (``[INFO DRT-0180] Post
processing.`` followed by signal 11). The crash is inside detailed_route, so
no routed database, GDS or final netlist exists from this run. Likely causes to
try first are the trunk rule on 166 clock nets and the DRC report option.

What was not run in this record: antenna repair (off), timing at global route
(the report crashed the timer after the database was written), the final
views, the GDS and the whole sign-off run. The
function and logic groups of the sign-off command were run on this run's
synthesized netlist: design, size, bench (16 of 16) and coverage pass, gate
simulation passes its twelve runs on the synthesized netlist, and mutants is
open at 25 of 30 (control 18 of 20); equivalence, structure, rtl and crossings
need the final database and did not run.
