..
   -----------------------------------------------------------------------------
   r22_closing_run.rst
   Closing run r22 with the clock trees built by script
   -----------------------------------------------------------------------------

r22 Closing run
===============

Run r22 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty build folder and eight threads, pinned to eight cores. It is the fourth
distribution of the synchronous clock trees, after the tree builder's stock
trees (run r09), the designed trunk, generator and trees (runs r10 to r14) and
the same with balanced delay chains and split tree buffers (runs r16 to r21).
Trial t22 ran the new tree stages on a copy of run r21's placement beside it
and was judged on the global route before any detailed routing.

The clone started at commit 3de6b33. Commit 4ad3fe6 was pulled into it during
the scan chain stage, before the tree stage read any of its files. The detailed
route stopped at once with ``DRT-0222`` (below), and ``make signoff`` was
started again at commit 1bb4a32, and stopped in the shift repair stage of that
start, when trial t22 showed the balancing following a port buffer's wire. It
was started a third time at commit 81bf883 and ran to the end. The content
stamps kept the stages up to the scan chains, whose inputs none of these
commits changes, so the run equals one ``make signoff`` on commit 81bf883 (RTL
566ec0b). The synthesized netlist, the placement and the scan chains are byte
for byte those of run r21, and the figures of trial t22 on the global route
equal the run's.

1. Cause
--------

In run r21 the clk_root registers arrived at 2.186 to 3.276 ns at the slow
corner, clk_h at 2.485 to 3.362 ns and clk_q at 2.781 to 3.128 ns, against
2.7 and 3.0 ns. The clock segment report of that run and the trial's probes
gave three causes.

* The stock tree builder put seven buffer levels between the root mux and the
  clock gate copies, and two more below each copy, which drove up to 32
  registers. A gated register passed the gate (0.31 ns) and those two levels
  (0.34 ns) after the point where an ungated register met its leaf buffer.
* The balancing stage measured arrivals on the placement estimate, whose
  clock wire value from the kit has about four times Metal5's resistance.
  On run r21's trees the estimate read the latest register at 3.99 ns and the
  earliest at 2.85 ns, against 3.28 and 2.19 ns after routing, and the
  delay cells that it chose from those figures lay on the latest branches
  (0.38 ns on the root tree, 0.77 ns at the head of the quarter-rate tree).
* The estimate of the global route predicted the routed figures within
  0.1 ns (run r21: 2.191 to 3.250 ns on the global route).

2. Fix
------

Commit 3de6b33 builds the three synchronous trees in ``flow/clock_tree.tcl``
from their bypass muxes, as section 7.3 of Bight-SYNC Block Specification
describes: compact leaf groups of at most eight registers, gate copies of at
most six registers in place of leaf buffers, equal-count groups of eight above
them and one halving of any branch wider than 3 mm, so that every branch has
the same number of levels. The ring tree keeps the stock builder. Clock wires
are estimated with Metal5's values, and the balancing measures its arrivals on
a global route. Three further commits followed from what the trial and the run
showed.

* Commit 4ad3fe6 puts the trunk rule on the long tree nets before the
  arrivals are measured. Put on afterwards, its lower resistance took up to
  0.28 ns off the quarter-rate tree after its padding had been chosen.
* Commit 1bb4a32 keeps the forwarded clocks' port buffers out of the leaf
  groups. The ``clk_q_out`` buffer had formed a leaf group of its own, and when
  the balancing moved it to its tap, that leaf buffer was left without a load:

  .. code-block:: text

     [ERROR DRT-0222] Pin quarter_tree_leaf_1975/X is not visited by any guide

  The same commit clears the balancing's global-route guides before the
  database is written.
* Commit 81bf883 takes the port buffers off the mux outputs while the ring
  tree's long wire repair runs, and chooses the forwarded clock taps before
  the padding. Left on, the buffers took repeaters that stayed on the half and
  quarter muxes once the buffers had moved, the half mux then took 0.54 ns,
  the padding put 0.39 ns at the head of the root tree against that, and
  clk_root reached 2.944 ns on the global route.

3. Flow
-------

The tree stage copied the 200 clock gates into 4,790 and built 1,970 tree
buffers. The root tree has 783 leaf buffers over 3,340 registers beside 4,722
gates and SRAM clock pins, the half-rate tree 221 leaf buffers over 637
registers beside 78, and the quarter-rate tree 31 leaf buffers over 80
registers. The balancing found every subtree within its window and added no
delay cell. Hold repair before routing put in 159 buffers (run r21: 1,281),
the shift repair 113 (148) and the global route stage 6, so the final netlist
holds 305 hold buffers against run r21's 1,626.

On the global route clk_root missed setup by 0.209 ns on 3 endpoints (run r21:
-0.117 ns on 16). The detailed route ended clean after its iterations (46,676
violations after the first). The ECO's slow pass read -0.182 ns on 249
endpoints at the maximum RC, all enable pins of clock gate copies, and sized 11
cells and swapped the pins of one to reach 0.056 ns. It found no hold
violation. The fast pass put in 15 hold buffers and routed 183 nets again, and
both passes ended with no router violation and no antenna net. The final
table at the maximum-RC extraction reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.106      0.000        0      0.132
   clk_h           2.641      0.000        0      0.164
   clk_q           2.318      0.000        0      0.325

The routed picture is ``runs/images/r22_routed.png``, and excerpts of the
reports are in ``runs/reports/r22_excerpts.txt``.

4. Own checks
-------------

``make own-checks`` ran on a copy of the final database while the sign-off
went on, with make's ``-o`` on the final database so that nothing was rebuilt,
and ended with ``PASS own checks``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Check
     - Result
     - Figures
   * - ``own-reset-clocks``
     - pass
     - both divided clocks rise first on root edge 3 in 17 of 17 releases
   * - ``own-xprop``
     - pass
     - no control output unknown after reset
   * - ``own-scan-shift``
     - pass
     - eight chains of 3,289, 3,291, 3,289, 3,288, 3,288, 805, 80 and 170
       flops, 0011 flushed through each
   * - ``own-pairs-slow``, ``own-pairs-fast``
     - pass
     - every pair met at both corners; worst setup 0.106 ns (slow,
       clk_root to a clock gate copy's enable), worst hold 0.022 ns (fast,
       clk_root to an SRAM data pin)
   * - ``own-clocks-slow``
     - pass
     - clk_root 1.934 to 2.580 ns (skew 0.429), clk_h 2.004 to 2.638 ns
       (0.418), clk_q 1.828 to 2.075 ns (0.050); crossings within 0.465 ns
       (clk_q to clk_h)
   * - ``own-clocks-fast``
     - pass
     - clk_root 0.803 to 1.095 ns (skew 0.205), clk_h 0.823 to 1.091 ns,
       clk_q 0.774 to 0.885 ns; crossings within 0.172 ns
   * - ``own-utilization``
     - pass
     - 52.01% at the floorplan, 63.77% on the final database

The earliest figures are read on the early derate and the latest on the late
derate, as in run r21. The views, the abstract test (layout pass with 391
pins, slow 0.060 and 0.108 ns, fast 0.024 and 0.043 ns against 0.25 ns), the
SDF, the reset report (17 of 17 releases on the RTL and the netlist at both
corners) and the clock-pair report were built from the same copy, and all
passed.

5. Sign-off
-----------

The verdict lines of the closing run's sign-off are given below.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), antenna, crossings,
         equiv, coverage, placement, grid, parasitics, electrical (19 of 19),
         corners, power, ir, macros, lvs, exceptions, constrained, sdc,
         routing, rtl, gatesim (24 of 24), drc, goals
   FAIL  slack        35 of 36 items passed
         fail hold/shift/fast_1p32V_m40C: -0.009081 ns (at least 0),
              buffer/bank_a/p1_rdata[50]$_DFF_PN0_/Q to
              control/send/entry_data[106]$_DFF_PN0_/D; 8 of 39867 endpoints
              miss, by 0.03545 ns in all
   FAIL  clocks       26 of 28 items passed
         fail slew/func/typ_1p20V_25C: 187.67 ps (at most 150),
              lanes/u_tap_ranker/g_rank[30].stored_rank[13]$_DFF_P_/CLK;
              153 of 17500 pins over
         fail slew/shift/typ_1p20V_25C: the same
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
              equivalent)
   SIGNOFF FAIL bight_sync (not signed off): 26 passed; failed: slack,
         clocks; open: mutants; not applicable: frozen, rebuilt, levels,
         faults, record

Setup passes in both modes at every corner: 0.083 ns at the slow corner (an
enable of a clock gate copy), 2.98 ns typical and 3.30 ns fast, and 5.74 ns
in shift mode. Hold passes in functional mode at every corner (0.116 ns slow,
0.092 ns typical, 0.023 ns fast) and in shift mode at the slow and typical
corners (0.117 and 0.051 ns). It misses in shift mode at the fast corner on 8
clk_h to clk_root endpoints (section 6). Clock-pin slew at the typical corner
misses on the registers of 31 gate copies (section 6). No pin is over the
slew, load or fanout limit of the electrical check. Static IR drop is 0.08%
on each rail. LVS passes with the SRAM macros as black boxes. The mutant draw
and survivors are those of runs r19 and r21 (0, 3, 8, 14, 25 and 27), and the
proof log of mutant 0 is empty again. The control draw passes (17 of 20).
DRC passes (8,132 s) with the SRAM macros as black boxes and without the
density rules. The power on the workload is 96.2 mW (run r21: 88.8 mW), most of
the rise in the clock network (51.0 mW against 43.6 mW) with its 4,790 gate
copies. The run wrote its
figures to ``runs/signoff.csv`` (``--record``).

6. Trials after the run
-----------------------

The two misses of the sign-off were fixed in commit f2bddb2 and tried beside
the run's sign-off, each on a copy of one of the run's databases with the
run's thread count.

Shift-mode hold. In shift mode the dividers are bypassed, so clk_h and clk_q
lose the divider flop's 0.46 ns against clk_root. The clk_h to clk_root paths
through the frame buffers' read registers met hold in functional mode and
missed it in shift mode at the fast corner, and the ECO repaired functional
mode only. The missing path runs from ``buffer/bank_a/p1_rdata[50]`` (clock
at 0.802 ns) through two cells to ``control/send/entry_data[106]`` (clock at
1.157 ns through a gate copy). Trial r22s ran a third ECO pass, the fast corner
in shift mode, on the run's ECO result, then the final stage and sign-off's
slack check. With the functional passes' reserve of 0.03 ns it read 0.00 ns
before and 0.03 ns after its repair, and sign-off then found one endpoint
at -0.0016 ns (``buffer/bank_b/p1_rdata[5]`` to
``tail/u_restoration/g_queue[1].tail_word[5]``), the same shortfall of the
repair that run r21's fast pass showed. Trial r22s2 repeated the pass with a
reserve of 0.07 ns. It repaired 309 endpoints, routed 1,254 nets again with no
router violation or antenna net left, and took the final netlist from 305 to
472 hold buffers. Sign-off's slack check then passed in both modes at every
corner:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 273 s
   figures: period_ns=8.2672 setup_slack_ns=0.10786 hold_slack_ns=0.012607

Clock slew. A gate copy drives its registers directly, and the gate cell has
a single strength. At the typical corner, with the nominal extraction, the 31
copies over the limit each had four to six registers spread over 86 to 110 um
of half perimeter, and their 153 clock pins read 157 to 188 ps. Commit f2bddb2
also splits a copy's registers at 60 um of half perimeter. Trial t22b ran the
tree stages to the global route on a copy of the run's scan chain database.
The copies grew from 4,790 to 6,032. On a global-route estimate at the
typical corner 12 gate-driven clock pins read over 150 ps, against 549 for
the run's own trees on the same estimate (153 after routing), so the estimate
is pessimistic and the figure after routing is not known. On the global route
at the slow corner clk_root arrived at 2.036 to 2.676 ns, clk_h at 2.084 to
2.828 ns and clk_q at 1.907 to 2.160 ns, crossings within 0.572 ns (clk_q to
clk_h), and setup read -0.055 ns on 2 endpoints. The root tree's latest
register is 0.086 ns later than with the run's trees and lies 0.024 ns inside
the insertion limit, which the next closing run must confirm.

7. Before and after
-------------------

The table compares runs r21 and r22.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r21
     - Run r22
   * - clk_root insertion, slow corner
     - 2.186 to 3.276 ns (skew 0.846)
     - 1.934 to 2.580 ns (0.429)
   * - clk_h insertion, slow corner
     - 2.485 to 3.362 ns (0.610)
     - 2.004 to 2.638 ns (0.418)
   * - clk_q insertion, slow corner
     - 2.781 to 3.128 ns (0.051)
     - 1.828 to 2.075 ns (0.050)
   * - Worst crossing skew, slow corner
     - 0.754 ns (clk_h to clk_root)
     - 0.465 ns (clk_q to clk_h)
   * - Clock gate cells
     - 994
     - 4,790
   * - Balancing delay cells
     - 9
     - 0
   * - Hold buffers in the final netlist
     - 1,626 and one ECO delay cell
     - 305
   * - Setup in the flow's final table (maximum RC)
     - 0.169 ns
     - 0.106 ns
   * - Cell area on the final database (utilization)
     - 64.85%
     - 63.77%
   * - Setup at sign-off, slow corner (func)
     - 0.141 ns
     - 0.083 ns
   * - Hold at sign-off, fast corner
     - 0.0052 ns (func and shift)
     - 0.023 ns (func), -0.009 ns on 8 endpoints (shift)
   * - Clock-pin slew at the typical corner
     - within 150 ps
     - 187.67 ps on 153 of 17,500 pins
   * - Mutants caught
     - 24 of 30
     - 24 of 30
   * - Sign-off verdict
     - SIGNOFF OPEN, 28 passed (mutants open)
     - SIGNOFF FAIL, 26 passed (slack and clocks failed, mutants open)

8. Not run
----------

``signoff run --release`` was not run on this database, and release 1.0 stays
on run r19. The fixes of section 6 have not been through a closing run. The
shift-mode pass was tried on this run's database with sign-off's slack check
alone, and the gate copy limit only up to the global route, so the clock slew
and insertion of those trees after routing are not known. Trial t22 (section
1) ran on run r21's placement and was stopped in its ECO's slow pass once the
run had reached the same stage. The mutant survivors have no new test. The run's make
was started three times in the same clone, as described at the top, and its
own checks ran on a copy of the final database.
