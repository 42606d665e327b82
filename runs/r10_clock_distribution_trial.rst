..
   -----------------------------------------------------------------------------
   r10_clock_distribution_trial.rst
   Designed clock distribution, trial on the r09 netlist
   -----------------------------------------------------------------------------

=======================================
Run r10: clock distribution trial
=======================================

1. Purpose
==========

Run r09's trees came from the tree builder's stock run with its delay chains removed and
subtrees padded from measured arrivals. This trial replaces that with a distribution built
by script and judges it at the tree stage. It used the synthesized netlist of run r09 (RTL
commit 551265a) and the flow of commits a9e2ca3 and 89863e9, stage by stage in a build folder
of its own. It is not a closure run, and nothing was routed in detail.

2. Where the time went in r09
=============================

``make report-clock-segments`` splits the clock path of the earliest and latest register of
each domain into cells and wires. The r09 table at the slow corner with the final extraction
is committed as ``runs/reports/r09_clock_segments_slow.rpt``. Its main lines are given below.

.. code-block:: text

   bypass mux    sg13g2_mux2_2     clocks\/root_mux\/mux_cell    0.863   1.103   0.240
   delay cell    sg13g2_dlygate4sd3_1  balance_delay27695      1.107   1.754   0.646
   delay cell    sg13g2_dlygate4sd2_1  balance_delay27696      1.754   2.134   0.380
   divider flop  sg13g2_sdfrbpq_1  clocks\/count\[0\]$_SDFF_PN0_  0.866   1.913   1.046
   bypass mux    sg13g2_mux2_2     clocks\/half_mux\/mux_cell    1.970   2.684   0.714

The divider flop sat 700 um from its mux and took 1.05 ns, the mux another 0.71 ns, so the
divided trees started 1.6 ns behind the root tree, and the root tree was padded by 1.0 ns
right after its mux to match them. A clock repair buffer on the pin net and a small tree
ahead of the root mux added 0.5 ns. Gated registers sat two to four buffer levels below
their gates, and their subtrees were the latest of each domain.

3. Changes
==========

The following changes were made to the flow, each for a cause in section 2.

* Stage ``clock_source`` places the generator cells side by side at the middle of the core
  and three buf_16 trunk buffers from the west pin, under the trunk rule and kept from repair.
* Clock gates with more than 32 registers or a spread over 150 um are copied once per register
  cluster (844 copies), and the tree builder builds on the mux outputs, the ring clock and the
  gate outputs alone, without level balancing.
* Electrical repair runs at both corners with 20% slew and load margins, and again on the
  global route, with the smallest buffer left out.
* Estimates take sign-off's maximum RC (1.11) at the slow corner and minimum RC (0.89) at the
  fast corner.

4. Results
==========

The table compares the trial with run r09 at the same stage (4_3, after balancing, slow
corner, placement estimates, ``make report-clocks``).

==========================  ================  ================
Figure                      r09               trial
==========================  ================  ================
clk_root earliest to latest 4.740 to 6.238    3.165 to 4.577
clk_h earliest to latest    4.627 to 6.095    3.295 to 4.366
clk_q earliest to latest    5.141 to 5.812    3.607 to 4.132
clk_root skew               0.977             1.069
root to half crossings      -0.982            -0.913
==========================  ================  ================

Insertion is 1.6 ns lower at this stage, and both trees still miss 2.7 and 3.0 ns. Skew is
not better, because the balancing pads every subtree to within 0.45 ns of the latest
register of the whole family, and the latest registers are still under a gate with two
levels below it. Copying gates down to 8 registers (2,521 copies) did not help (clk_root
3.275 to 4.797 ns), and with no tree below the gates the gate outputs broke the fanout limit.

On the global route the trial read clk_root setup -1.65 ns and hold -2.43 ns. The hold miss
was the divider flops' scan output, whose net was kept from repair, and clk_ring had no tree
because the tree builder took only the listed roots. Both are fixed in commit 89863e9 and not
yet run. The setup paths at global route were not read.

5. Not run
==========

Detailed routing, extraction, sign-off and the own checks were not run on this distribution.
The closing run from a clean checkout with the merged RTL was started and stopped during
synthesis. The placement estimates read about 1 ns higher than the extraction on r09, so the
insertion figures above do not predict the extracted ones.
