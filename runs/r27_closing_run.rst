..
   -----------------------------------------------------------------------------
   r27_closing_run.rst
   Closing run r27, the trees sized to their load
   -----------------------------------------------------------------------------

r27 Closing run
===============

Run r27 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
c41b126 (RTL 566ec0b, unchanged since release 1.0) with an empty build
folder and eight threads, pinned to eight cores. It is the first run of the
power plan (specification, section 7.8, and design review, section 7): leaf
buffers are ``buf_4`` in place of ``buf_8``, a last-level group buffer
becomes a ``buf_4`` where its load stays within 100 fF and no SRAM clock pin
hangs on it, the far-node move repeats to a fixed point, and the forwarded
clocks' taps are ``buf_16``. The ECO reads the SDC after its extraction
(design review K27). The flow took 2 h 48 min from the synthesis to the GDS
(run r26: 2 h 00 min). While it ran, the clock report and the power estimate
of its global route were made on a copy of that database, on the other seven
cores, and no other flow stage ran on the machine until the GDS was written.

1. Trials on run r26's placement
--------------------------------

Four trials ran the flow from run r26's scan-chain database to the global
route, before the power plan was read (design review, section 7). Their
placement is run r26's. The figures below come from the project's clock
report on each trial's global route at the slow corner
(``flow/report_clocks.tcl`` with ``PARASITICS=global_routing``). Their logs
and databases were lost with the build folder when the machine was replaced,
so no lines of the tools' own reports are kept, and no power estimate was
made of any of them.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Trial
     - Change from run r26
     - clk_root, slow (ns)
     - Other figures
   * - r26
     - none (same placement)
     - 2.026 to 2.594 (skew 0.347)
     - clk_h skew 0.372, crossings within 0.415
   * - t27
     - each gate drives leaf buffers of its own (``buf_4``, at most six
       registers within 120 um), copies only over 250 um
     - 2.014 to 2.851 (0.616)
     - 2,060 copies and 4,407 gate leaf buffers; WNS 0.010 ns
   * - t27b
     - as t27 with ``buf_8`` gate leaves, at most three a copy
     - 2.009 to 2.805 (0.577)
     - 2,536 nodes at the leaf level took one more group level; clk_h
       2.100 to 2.814 ns, clk_q to clk_h crossing 0.601 ns; WNS 0.003 ns
   * - t28
     - last group level ``buf_8``, ungated leaves ``buf_4``, far-node move
       to a fixed point
     - 2.026 to 2.606 (0.359)
     - clk_h 2.142 to 2.697 ns (0.324), clk_q 1.947 to 2.248 ns, crossings
       within 0.441 ns; WNS 0.002 ns; 232 hold buffers
   * - t28b
     - as t28 with the last group level ``buf_4``
     - not reached
     - stopped in clock balancing when the machine was shut down

Gating subtrees (t27, t27b) stops the tree below a gate with its enable and
cut the copies to a third, but a gate's registers lie scattered, about 3.1
registers a leaf within 60 um, so gates, copies and their leaf buffers stood
2,536 strong at one level. The root tree then needed one more group level,
and clk_root read 2.805 ns on the global route, where run r26 read 2.594 ns
and routed 2.501 ns. It was not taken further. In t28 the far-node move
reached its fixed point in two passes: half_tree_leaf_1934, 1,040 um from its
buffer after the first, stood 308 um from it after the second. The nodes
that stayed farther than 300 um were eight frame-buffer SRAM clock pins 729
to 730 um from the buffer that each macro pair shares at its midpoint, two
gate copies at 355 and 363 um, and three leaf buffers at 338 to 351 um, none
of which had a nearer buffer of its level with room. In t28 the global
route's first setup repair stopped at -0.327 ns and the second reached
0.002 ns, as in finding K26.

2. Flow
-------

The tree stage copied the 200 clock gates into 6,032, built 2,069 tree
buffers and split 3 (as in run r26), and then sized the last group level:

.. code-block:: text

   far-node pass 1: 5 moved
   far-node pass 2: 1 moved
   far-node pass 3: 0 moved
   far node stays: half_tree_leaf_1803 351 um from half_tree_2000, alone on it or with no nearer buffer that has room
   last group level: 860 buffers sized to sg13g2_buf_4, 38 kept

The far-node move on clk_h reached its fixed point in three passes, and the
nodes that stay over 300 um are those of trial t28 (section 1), among them
the eight frame-buffer SRAM pins at 729 to 730 um. The 38 buffers kept at
``buf_16`` drive an SRAM clock pin or more than 100 fF. The balancing added
no delay cell (latest register 2.700 ns on its own global route). Hold
repair before routing put in 175 buffers, the shift-mode repair 3 and the
global route stage 10 (run r26: 166, 1 and 8). The global route's setup
repair went from -0.681 ns to 0.002 ns in one call, ended with no overflow,
and its table at the slow corner reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.001     -0.001        1      0.090
   clk_h           2.724      0.000        0     -0.032
   clk_q           1.986      0.000        0      0.366

The run was judged on a copy of this database before its detailed route had
gone far (``runs/reports/r27_clocks_5_1_global_route.rpt`` and
``runs/reports/r27_power_5_1_global_route.rpt``). The flow's power estimate
read 84.9 mW, with the tree buffers at 20.1 mW. At the slow corner clk_root
read 1.997 to 2.656 ns (skew 0.442 ns), within the plan's bound of 2.68 ns,
and clk_h 2.116 to 2.705 ns. The worst crossing, clk_q to clk_h, read
0.517 ns, 0.017 ns over the plan's bound of 0.5 ns and inside the 0.6 ns
limit. In run r26 the crossings fell from 0.415 ns on the global route to
0.373 ns routed, so the run was taken on, and the final clock report settles
the crossing.

The detailed route started from 47,284 violations and ended with none, and
no net broke the antenna rule after its repair.

3. ECO
------

The ECO's three passes ran on the detailed route with the extraction at
sign-off's parasitics, and each routed its nets again with no router
violation and no antenna net. The figures are the passes' own, to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (ns)
     - Repair
     - After (ns)
     - Nets routed again
   * - slow, setup
     - -0.2024
     - 30 cells sized up, 1 pin swap
     - 0.1328
     - 113
   * - fast, hold
     - -0.0251
     - 4 hold buffers
     - 0.0305
     - 64
   * - fast, shift-mode hold
     - 0.0236
     - 1 hold buffer
     - 0.0305
     - 58

The slow pass started from a gate-copy enable, gate_copy_4670/GATE, as
finding P3 of the design review expected (run r26: -0.0723 ns). The final
table at the slow corner reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.084      0.000        0      0.174
   clk_h           2.686      0.000        0      0.162
   clk_q           2.369      0.000        0      0.306

4. Sign-off
-----------

The verdict lines of ``build/bight_sync/reports/signoff.log`` are given
below, without their notes.

.. code-block:: text

   PASS  lock, design, size, placement, structure, bench (16 of 16), antenna,
         coverage, equiv, grid, parasitics, electrical (19 of 19), corners,
         slack (36 of 36), macros, crossings, exceptions, constrained,
         clocks (28 of 28), sdc, power, routing, lvs, ir, rtl,
         gatesim (24 of 24), goals
   PASS  drc          3 of 3 items passed, 12723 s
   OPEN  mutants      1 of 2 items passed, 5823 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
         equivalent)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bight_sync (not signed off): 28 passed; open: mutants

The run ended in SIGNOFF OPEN with 28 checks passed and only the mutant score
open, the same draw and the same six survivors as run r26, with the proof of
mutant 0 again ending with an empty log. The block is still not signed off,
since only SIGNOFF PASS is sign-off. The workload power is 84.08 mW, of which
sign-off counts 39.0 mW in cells that drive a clock (run r26: 102.2 and
57.0 mW). The worst clock-pin slew is 136.16 ps at the typical corner. The
sign-off took 3 h 32 min, its DRC 3 h 32 min of it (run r26: 2 h 12 min),
and ``runs/signoff.csv`` now holds this run's record.

The table below gives the worst slack of sign-off's timing at each corner,
over every check type, with run r26's figures.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Run r26 setup and hold (ns)
   * - func, slow
     - 0.084
     - 0.162
     - 0.080, 0.088
   * - func, typical
     - 2.957
     - 0.087
     - 2.990, 0.068
   * - func, fast
     - 3.290
     - 0.030
     - 3.308, 0.032
   * - shift, slow
     - 5.913
     - 0.162
     - 5.758, 0.088
   * - shift, typical
     - 6.877
     - 0.087
     - 6.790, 0.068
   * - shift, fast
     - 7.427
     - 0.024
     - 7.377, 0.032

The cells as sign-off counts them stay at 63,264, 736 below the ceiling, and
the final database fills 63.90% of the core (run r26: 64.40%).

The flow's timing of the final database, set beside sign-off's by ``make
correlation-report`` on a copy of the build folder, agrees to 0.1 ps at the
ten worst endpoints of every check, mode and corner
(``runs/reports/r27_correlation.rpt``):

.. code-block:: text

   mode func, corner slow    setup worst  flow   0.0838  sign-off   0.0838
                             hold  worst  flow   0.1622  sign-off   0.1622
   mode func, corner fast    hold  worst  flow   0.0305  sign-off   0.0305
   mode shift, corner fast   hold  worst  flow   0.0236  sign-off   0.0236

The ECO's shift-mode pass read 0.0236 ns at mac/operand_negative_qr[0] (a
clk_h to clk_root path from combine/input_yb_i[1]), put in one hold buffer
and read 0.0305 ns after it, but the final extraction and sign-off read
0.0236 ns at the same endpoint, 0.0064 ns under the ECO's reserve. The
buffer is in the final database (193 hold buffers against 192 after the fast
pass), and the endpoint's data pin is still driven by the same cell. Why its
slack came back after the pass's routing was not found.

5. Power
--------

The flow's estimate was made with the scripts of ``make power-report`` on a
copy of the final database and its nominal extraction
(``runs/reports/r27_power_6_final.rpt``), on the same workload as run r26.
The table below sets it beside run r26's final database and run r27's
global route.

.. list-table::
   :header-rows: 1

   * - Group
     - Run r26, final (mW)
     - Run r27, global route (mW)
     - Run r27, final (mW)
   * - Tree buffers and the wires that they drive
     - 36.8
     - 20.1
     - 19.0
   * - Clock gates and their copies
     - 17.8
     - 17.7
     - 17.6
   * - Register clock pins
     - 23.8
     - 23.7
     - 23.7
   * - Register data and logic
     - 16.9
     - 16.9
     - 16.9
   * - SRAM macros
     - 6.5
     - 6.4
     - 6.5
   * - Leakage
     - 0.04
     - 0.04
     - 0.04
   * - Total
     - 101.8
     - 84.9
     - 83.7
   * - Clock network (first three groups)
     - 78.4
     - 61.5
     - 60.3

The tree buffers alone changed. The root tree's last group level went from
852 ``buf_16`` at 24.4 mW to 837 ``buf_4`` at 12.4 mW (15 of its buffers
stayed ``buf_16``), its ungated leaf buffers from 783 ``buf_8`` at 10.0 mW
to ``buf_4`` at 6.5 mW, and the 110 ``buf_16`` of the level above, which
now drive the smaller inputs, from 5.5 to 3.5 mW. The saving is 18.1 mW by
the estimate, where the plan derived 17.4 mW. The global route's estimate
read 1.2 mW above the final one.

6. What was not run
-------------------

- The clock segment report of run r27 was not made, so the budget table of
  the specification, section 7.3, has no column for it.
- The power estimate leaves 9,560 of 353,146 pins without an annotated
  activity, as on run r26, and its global route read 1.2 mW above the final
  database.
- The trials of section 1 ran before the plan's review, and their logs and
  databases are lost.
- The flow took 48 minutes longer than run r26's. The global route's
  reports ran on the other cores during the detailed route, and the cause was
  not looked into.
