..
   -----------------------------------------------------------------------------
   r32_layout_run.rst
   Layout run r32, sidelobe canceller with separate arithmetic mapping
   -----------------------------------------------------------------------------

r32 Layout run
==============

Run r32 is ``make gds`` in a clean clone of commit fbc9dad, which maps the
complex MAC and the sidelobe canceller in ABC runs of their own (run record
r31), with eight threads. It reached GDS. The RTL has since changed again
(the PN595 early lags, picks and spill pass), so the run is not signed off and
serves to judge the flow on the canceller's layout.

.. image:: images/r32_routed.png

The picture shows Metal2 to Metal4 of the GDS (``make picture-routed``). The
global route's placement is in ``images/r32_global_route.png``.

1. Placement and global route
-----------------------------

The floorplan check read 53.42% utilization (pending row
``own-floorplan-utilization``). Placement and global route read::

   placement     clk_root  setup_wns -0.044  setup_tns -0.044  failing   2
   global route  clk_root  setup_wns -0.118  setup_tns -1.211  failing  31  hold_wns 0.288

The global route has no overflow. Its repair reached 0.001 ns before the
rebuffer chains were removed and the cells legalized. The worst endpoints are
the enables of clock gate copies (``gate_copy_3940/GATE`` at -0.12 ns), which
trial t32's load rule added, then MAC accumulators and a canceller product at
-0.05 ns. The quarter tree took one delay cell at its mux, and its worst
crossing read 0.165 ns after it on the balance stage's estimate.

2. Function
-----------

A CI dry run of ``.ci/run`` on commit 86e027a, with an empty HOME and four
sign-off jobs beside this run, read ``2 passed, 0 failed`` in 2,262 s:
design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 26 of 30 and 17 of
20 control. Survivors 9, 15, 26, 28 and 94 are the mutations that run record
r30, section 3, shows unreachable at the ports (there numbered 8, 14, 25, 27
and 93). Survivor 90 clears a canceller context's picked list in every idle
cycle instead of at its start; the list is read only while the context issues
reads and is cleared at every start, so no port can show it (reasoned from
the RTL, not proved). Survivor 91 (``pass_end`` taking ``out_valid``) was
caught by the pn595 run's echo at lag 254 before the mend, which moved the
PN595 ranking into the canceller, and it has no catching test yet.

3. Detailed route, ECO and layout checks
----------------------------------------

The detailed route ended with 0 violations. The ECO passes read::

   slow   before  worst slack max -0.2697  min 0.2060   after  max 0.1273  (122 nets routed again)
   fast   before  worst slack min -0.0900                after  min 0.0301  (119 nets)
   shift  before  worst slack min  0.0179                after  min 0.0262  (55 nets)

Once extracted, the final table reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.340     -2.839       24      0.250

The slow pass judged its own edits on estimated wires and read 0.127 ns,
0.47 ns better than the extraction. All 24 failing endpoints are enables of
clock gates, the worst the copies of the canceller's best-tap gate
(``gate_copy_1714/GATE``). The path starts at the canceller's
``s5_value[0]``, runs through a 0.70 ns hold buffer that the hold repair put
on that register's output, 22 levels of the magnitude compare and a fanout
tree to eight gate copies, and meets a gate clock that arrives 0.5 ns before
the launching register's. The sign-off command's layout checks, run from the
clone with ``-D flow_build`` on this run's folder (``--only
clocks,electrical,slack,routing,antenna``), read::

   PASS  antenna      1 of 1 items passed, 99 s
   PASS  electrical   19 of 19 items passed, 583 s
   FAIL  slack        35 of 36 items passed, 585 s
           fail setup/func/slow_1p08V_125C: -0.34037 ns (at least 0), lanes/u_canceller/s5_value[0]$_DFF_P_/Q to gate_copy_1714/GATE; 24 of 44098 endpoints miss, by 2.843 ns in all
   PASS  routing      6 of 6 items passed, 650 s
   FAIL  clocks       28 of 29 items passed, 906 s
           fail pending/slew/*: nothing fails under the pending row bight_sync:clocks:slew/*: remove the row

The clock-pin slew of run r30 (153.42 ps at the typical corner) is met, so
the pending row goes. ``make own-clocks-slow`` passes every limit, and the
clk_q to clk_h crossing that missed in run r30 reads 0.208 ns::

   clock      sinks  leaf_max  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   clk_root   17334         8        1.955      2.643     2.700    0.473     0.600  pass
   clk_h        813         5        1.980      2.556     3.000    0.361     0.600  pass
   clk_q         80         5        2.042      2.359     3.000    0.089     0.600  pass
   clk_q     clk_h         126     0.208     0.600  pass

The tree stages of trial t32 therefore hold on a routed database, and both
clock rows leave the pending list.

4. Not run
----------

DRC, LVS, the testbench, mutant and gate-simulation checks, the fast-corner
clock report, scan shift and the hand-off views were not run on this
database. The canceller's compare-to-gate path is the cause to remove in the
next layout, in the RTL or by the ECO's handling of gate enables.
