..
   -----------------------------------------------------------------------------
   r23_closing_run.rst
   Closing run r23, stopped in the ECO's shift-mode pass
   -----------------------------------------------------------------------------

r23 Closing run
===============

Run r23 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty build folder and eight threads, pinned to eight cores, on commit c601b48
(RTL 566ec0b). It is the first closing run with the ECO's shift-mode pass and
with clock gate copies held to 60 um of half perimeter (commit f2bddb2). It did
not reach the sign-off. The shift-mode pass stopped twice, first on the
incremental global route and, after commit 3a2063e let that route finish with
overflow, on the detailed route's guides. The stages up to the ECO's fast pass
are complete, and the synthesized netlist, placement and scan chains are byte
for byte those of run r22. Trial r23p then ran the final stage and the whole
sign-off on the fast pass's result, without the shift-mode pass.

1. Flow
-------

The tree stage copied the 200 clock gates into 6,032 (run r22: 4,790). The
root tree has 783 leaf buffers over 3,340 registers beside 5,950 gates and
SRAM clock pins, the half-rate tree 221 leaf buffers over 637 registers beside
92, and the quarter-rate tree 31 leaf buffers over 80 registers, with 2,116 tree
buffers in all. The balancing added no delay cell. Hold repair before routing
put in 198 buffers, the shift repair 73 and the global route stage 24. On the
global route clk_root missed setup by 0.055 ns on 2 endpoints, the same figure
as trial t22b. The detailed route ended with no violation (48,822 after the
first iteration) and no antenna net.

The ECO's slow pass read -0.14 ns at the maximum RC and reached 0.026 ns with
10 resized cells and one pin swap. The fast pass repaired 17 hold endpoints
with 20 buffers and routed 197 nets again. The shift-mode pass found 269
endpoints under its 0.07 ns reserve at the fast corner (worst 0.008 ns) and put
in 112 hold buffers, which raised the worst to 0.047 ns. The legalizer then
moved neighbors of the new buffers by 2,044 um in all, so 797 nets went to the
incremental global route, which stopped:

.. code-block:: text

   eco: 797 nets routed again
   [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` (commit 3a2063e) the same pass ran again from the
ECO's start, and the detailed route refused the guides:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.

2. Clock trees after routing
----------------------------

The project's clock report was run on the detailed route's database with the
slow pass's extraction at the maximum RC. It fails on the insertion of
clk_root:

.. code-block:: text

   clock      sinks  leaf_max  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   clk_root   16443         7        1.948      2.742     2.700    0.581     0.600  FAIL
   clk_h        813         5        1.996      2.643     3.000    0.430     0.600  pass
   clk_q         80         5        1.849      2.107     3.000    0.056     0.600  pass

Every crossing lies within 0.496 ns. The latest clk_root registers
(``buffer/bank_a/stage_wdata[27]``, 2.742 ns, and ``buffer/bank_b/stage_wdata[1]``,
2.673 ns) hang on two groups of the west half beside the middle of the block,
where every other 500 um column of the core stays under 2.59 ns. Their paths
pass slower stages at each level than the earliest register's: the group's
level-4 buffer stands at the north edge among eight buffers, with three of
its loads 330 um south of it, and its level-5 buffer drives one leaf buffer
300 um north of the other seven loads. The tree stage cuts each level at equal
counts, and these cuts fell across the gaps between clusters. On the global
route the same trees read 2.676 ns, so routing added 0.066 ns to the latest
register, against -0.010 ns in run r22. After the ECO's slow and fast passes,
which route the 58 nets under the trunk rule again, the same report reads
clk_root at 1.938 to 2.697 ns on trial r23p's final database and 1.938 to
2.699 ns on trial e23s's, so the limit was met there by 0.003 and 0.001 ns.

3. Trial r23p: sign-off without the shift-mode pass
---------------------------------------------------

Trial r23p copied the fast pass's database to the ECO's result, and ran the
final stage, the GDS and ``signoff run`` on a copy of the build folder with the
same thread count. The flow's final table at the maximum RC reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.032     -0.589       42      0.217
   clk_h           2.738      0.000        0      0.157
   clk_q           2.200      0.000        0      0.399

The verdict lines of the trial's sign-off are given below.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), placement, antenna,
         crossings, equiv, coverage, grid, electrical (19 of 19), parasitics,
         corners, constrained, exceptions, clocks (28 of 28), sdc, power, lvs,
         macros, ir, routing, rtl, gatesim (24 of 24), drc, goals
   FAIL  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.053471 ns (at least 0),
              combine/issue_b$_DFF_PN0_/Q to gate_copy_3792/GATE;
              75 of 42180 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.005901 ns (at least 0),
              buffer/bank_a/p1_rdata[47]$_DFF_PN0_/Q to
              control/send/entry_data[47]$_DFF_PN0_/D; 8 of 41109 endpoints miss
   OPEN  mutants      1 of 2 items passed (24 of 30, survivors 0, 3, 8, 14,
         25 and 27; control 17 of 20)
   FAIL  record       17 of 20 items passed
         fail cell_area_um2: 2.2795e+06, recorded as 2.2308e+06
         fail power_mw: 103.43, recorded as 96.17
         fail timed_endpoints: 88662, recorded as 86178
   SIGNOFF FAIL bight_sync (not signed off): 27 passed; failed: slack,
         record; open: mutants

Clock-pin slew passes at every corner (136.8 ps at worst at the typical
corner, against 187.67 ps on 153 pins in run r22), so the 60 um limit on the
gate copies' registers fixed that miss. DRC passed in 8,346 s, LVS with the
SRAM macros as black boxes, and IR drop is 0.09% on each rail. The power on
the workload is 103.4 mW, 58.2 mW of it in the clock network with its 6,032
gate copies (run r22: 96.2 and 51.0 mW). The record check compares the
figures with ``runs/signoff.csv``, which holds run r22's, and the trees moved
three of them. The setup miss is a clock gate copy's enable, launched from a
late root register in the west half (2.36 ns) and captured at an early gate in
the east half (1.80 ns). The ECO's slow pass had left it at 0.026 ns, and the
fast pass's routing took it to -0.032 ns by the flow's figures (section 4).
The shift-mode hold miss is that of run r22, left because the trial has no
shift-mode pass.

``make own-checks`` ran on a copy of the trial's final database and ended
with ``PASS own checks``: the reset edges (17 of 17 releases), the four-state
check, the scan flush of all eight chains, the clock report at both corners
(slow: clk_root 1.938 to 2.697 ns, skew 0.548 ns; clk_h 1.981 to 2.635 ns;
clk_q 1.846 to 2.102 ns; fast: clk_root 0.803 to 1.138 ns), the clock pair
reports and utilization (52.01% at the floorplan, 64.46% on the final
database). The slow pair report shows the clk_root to clk_root setup miss of
-0.032 ns, which the pair report lists and does not fail on.

4. Trials on the ECO
--------------------

Trial s23 ran the shift-mode pass on the fast pass's database with the
unchanged cells locked during legalization, as commit e379b11 now does. Only
the new buffers moved (1,126 um in all), 282 nets went to the incremental
route, and the detailed route accepted its guides and ended clean after its
iterations. One net then broke the antenna rule, and the detailed route after
the antenna repair stopped on DRT-0352 again. The congestion lies in the
middle of the block, where the clock generator's muxes and the trunk nets
meet the 112 new buffers, and where every ECO pass routes the 58 nets under
the trunk rule again.

Trial e23 ran the ECO's slow and fast passes again on the run's detailed
route, with the unchanged cells locked and the setup margin raised from 0.02
to 0.12 ns (commit e379b11), then the final stage and sign-off's slack check.
The slow pass sized 37 cells and reached 0.119 ns, and the fast pass put in
20 hold buffers and routed 99 nets again (run r23: 197). Setup fell to
0.033 ns in the final table again, so the fast pass's routing costs the slow
corner about 0.06 to 0.09 ns, and sign-off read 0.016 ns. Trial e23s then ran
the shift-mode pass on trial e23's fast pass with a reserve of 0.03 ns instead
of 0.07 (commit f461dd1). It put in 17 hold buffers, routed 93 nets again with
no router violation or antenna net, and sign-off's slack check passed in both
modes at every corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 274 s
   figures: period_ns=8.2672 setup_slack_ns=0.015789 hold_slack_ns=0.019289

The table below gives the worst slack of sign-off's timing at each corner, over
every check type, for trials r23p and e23s.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Trial r23p setup (ns)
     - Trial r23p hold (ns)
     - Trial e23s setup (ns)
     - Trial e23s hold (ns)
   * - func, slow
     - -0.054
     - 0.152
     - 0.016
     - 0.139
   * - func, typical
     - 2.976
     - 0.084
     - 2.975
     - 0.084
   * - func, fast
     - 3.310
     - 0.011
     - 3.309
     - 0.023
   * - shift, slow
     - 5.612
     - 0.189
     - 5.612
     - 0.195
   * - shift, typical
     - 6.710
     - 0.066
     - 6.710
     - 0.084
   * - shift, fast
     - 7.333
     - -0.006
     - 7.333
     - 0.019

Trials e23 and e23s ran no DRC on their results, and the shift-mode reserve of 0.03 ns
left one endpoint at -0.0016 ns on run r22's database (trial r22s), so the
next closing run must confirm it.

5. Trials on the clock trees
----------------------------

The tree stages were run again from the run's scan chain database with
changes to the tree stage, each judged on the project's clock report on a
global-route extraction at the slow corner, as the balancing measures it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Tree stage
     - clk_root (ns)
     - clk_h (ns)
     - Result
   * - run r23 (trial t22b)
     - 2.036 to 2.676
     - 2.084 to 2.828
     - latest root register 0.024 ns inside the limit
   * - gate copies to 70 um
     - 2.015 to 2.880
     - 2.057 to 2.745
     - other cuts, later groups
   * - each buffer at the point of its group's box nearest its driver
     - 1.836 to 2.716
     - 1.965 to 2.732
     - root skew 0.679 ns, two delay cells, a repeater on one half
   * - one root buffer per half at the mux, quarters below
     - 1.931 to 2.728
     - 2.059 to 2.734
     - a repeater on the west half's arm
   * - late gate copies and leaf buffers moved to an earlier buffer of their level within 200 um
     - 2.036 to 2.653
     - 2.061 to 2.751
     - 29 and 3 moves, the latest group has no free neighbor
   * - cuts at the smallest sum of box perimeters within an eighth of the equal count
     - 1.897 to 2.592
     - 2.070 to 2.887
     - root 0.084 ns earlier, clk_h skew 0.593 ns
   * - cuts where the larger box is smallest within an eighth of the equal count (trial t23g)
     - 2.008 to 2.567
     - 2.078 to 2.731
     - root skew 0.341 ns, crossings within 0.393 ns

Cutting by the sum of the box perimeters removed the late groups of the root
tree, but the half-rate tree's skew rose to within 0.007 ns of its limit, and
the ring tree's long wire repair put a repeater on one arm of the root tree.
Cutting where the larger box is smallest (trial t23g) gave every 500 um column
of the core its latest root register between 2.40 and 2.57 ns, with no
repeater on the root tree, and commit f5d5f76 puts it in the tree stage.
Holding the tree nets from the ring tree's wire repair stopped that repair
with RSZ-3006, so it was left out. Trial t23g then ran the
stages after the tree to the global route: the hold repairs put in 283, 82 and
12 buffers (run r23: 198, 73 and 24), the global route ended with no
overflow, and its table reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.004     -0.006        2      0.146
   clk_h           2.966      0.000        0     -0.008
   clk_q           1.964      0.000        0      0.443

Run r23's global route read -0.055 ns of setup on clk_root at the same point.
The trial was not routed in detail.

6. Not run
----------

The closing run reached neither the final stage nor the sign-off, and
``runs/signoff.csv`` keeps run r22's record. The own checks ran on trial r23p's
database only. Trial r23p is a sign-off of a database that skips a stage of
the flow, and trials e23 and e23s ran sign-off's slack check alone, so their
figures close nothing. The views and the abstract test were not built from
any of them. Trial t23g stopped at the global route, so the new trees have not
been routed in detail. The mutant survivors have no new test.
