..
   -----------------------------------------------------------------------------
   r24_closing_run.rst
   Closing run r24, from a clean clone to the sign-off
   -----------------------------------------------------------------------------

r24 Closing run
===============

Run r24 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
c659fec (RTL 566ec0b) with an empty build folder and eight threads, pinned to
eight cores. No other flow stage ran on the machine until the GDS was
written. During the sign-off, the own checks, the views and a CI run used
copies and clones on the other cores. It is the first closing
run with the tree cuts by box size (commit f5d5f76), the ECO's locked
legalization and 0.12 ns setup margin (commit e379b11) and the shift-mode
pass's 0.03 ns reserve (commit f461dd1). The flow took 1 h 51 min from the
synthesis to the GDS. The synthesized netlist is byte for byte that of runs
r22 and r23.

The run ended in SIGNOFF OPEN with 28 checks passed and only the mutant
score open, which stands in ``signoff/pending``. Setup and hold pass in both
modes at every corner, and DRC, LVS, the clock checks and the electrical
limits pass. The project's own checks, which ``make signoff`` runs after the
sign-off, passed, and ``make signoff`` exited with 0.
The block is still not signed off, since only SIGNOFF PASS is sign-off.

1. Flow
-------

The tree stage copied the 200 clock gates into 6,032, as in run r23, and
built 2,069 tree buffers (run r23: 2,116). The balancing added no delay cell.
Hold repair before routing put in 283 buffers, the shift-mode repair 82 and the
global route stage 12 (run r23: 198, 73 and 24). The global route ended with
no overflow and this table at the maximum RC, the same figures as trial t23g:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.004     -0.006        2      0.146
   clk_h           2.966      0.000        0     -0.008
   clk_q           1.964      0.000        0      0.443

The detailed route started from 47,882 violations and ended with none, and
no net broke the antenna rule after its repair.

2. Clock trees after routing
----------------------------

The project's clock report on the detailed route, with the extraction of
the ECO's slow pass at the maximum RC, reads:

.. code-block:: text

   clock      sinks  leaf_max  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   clk_root   16443         7        1.898      2.534     2.700    0.428     0.600  pass
   clk_h        813         5        2.006      2.800     3.000    0.577     0.600  pass
   clk_q         80         5        1.872      2.137     3.000    0.062     0.600  pass

Run r23's trees read 1.948 to 2.742 ns on clk_root at the same point, so the
cuts by box size took 0.208 ns off the latest root register. Every crossing
lies within 0.458 ns. On the final database the report reads clk_root 1.890 to
2.567 ns (skew 0.470 ns) and clk_h 1.996 to 2.790 ns (skew 0.578 ns), with
every crossing within 0.453 ns.

The latest clk_h registers are the two stages of the half-rate reset
synchronizer at x = 1,980 um, 2.790 ns. The tree stage grouped them with the
clock pins of the two inner western frame buffers (x = 815 to 1,600 um), so
their level-4 buffer stands at x = 1,043 um, and the wire repair's repeater
and a 950 um wire lead back east to their leaf buffer (0.167 ns on that wire,
0.231 ns in the leaf buffer, ``runs/reports/r24_clock_segments_slow.rpt``).
The next latest clk_h sinks are the clock pins of the two westernmost frame
buffers (2.732 and 2.716 ns) and then the combiner's registers (2.615 ns).
The half-rate tree's skew is 0.022 ns inside its limit, and the two
synchronizer stages account for 0.058 ns of it.

3. ECO
------

The ECO's three passes ran on the detailed route with the flow's extraction
scaled by 1.11 at the slow corner and 0.89 at the fast corner. Each routed
its nets again with no router violation and no antenna net.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (ns)
     - Repair
     - After (ns)
     - Nets routed again
   * - slow, setup
     - -0.12 (319 endpoints)
     - 39 cells sized up, 1 pin swap, 1 hold buffer
     - 0.13
     - 128
   * - fast, hold
     - 0.02
     - 4 hold buffers (4 endpoints under the 0.03 ns reserve)
     - 0.03
     - 64
   * - fast, shift-mode hold
     - -0.00 (47 endpoints under 0.03 ns)
     - 6 hold buffers
     - 0.03
     - 112

The locked legalization kept the displacement to 214, 14 and 307 um in the
three passes (run r23's shift-mode pass: 2,044 um and 797 nets). The final
table at the maximum RC reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.037      0.000        0      0.168
   clk_h           2.783      0.000        0      0.080
   clk_q           2.329      0.000        0      0.324

As in trial e23, the later passes took about 0.09 ns of the slow pass's setup
margin.

4. Sign-off
-----------

The verdict lines of ``build/bight_sync/reports/signoff.log`` are given
below, without their notes.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), antenna, crossings,
         coverage, placement, equiv, grid, parasitics, electrical (19 of 19),
         corners, slack (36 of 36), exceptions, constrained, clocks (28 of 28),
         sdc, lvs, power, routing, ir, rtl, macros, gatesim (24 of 24), goals
   PASS  drc          3 of 3 items passed, 8591 s
   OPEN  mutants      1 of 2 items passed, 4365 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
         equivalent)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bight_sync (not signed off): 28 passed; open: mutants; not
         applicable: frozen, rebuilt, levels, faults, record

The survivors are mutants 0, 3, 8, 14, 25 and 27, as in runs r19, r21 and r22,
and the proof log of mutant 0 is empty again. The control score is 17 of 20.
The run's other figures are 63,264 logic cells and 17,500 registers, a cell
area of 2.279 mm2, 102.3 mW on the workload (57.1 mW of it in the clock
network), IR drop of 0.07% on VDD and 0.11% on VSS, clock-pin slew of
135.3 ps at worst, and coverage of 99.0% of lines and 98.3% of branches.
``runs/signoff.csv`` now holds this run's record.

The table below gives the worst slack of sign-off's timing at each corner,
over every check type.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - 0.025
     - 0.068
   * - func, typical
     - 2.980
     - 0.075
   * - func, fast
     - 3.300
     - 0.021
   * - shift, slow
     - 5.858
     - 0.166
   * - shift, typical
     - 6.844
     - 0.082
   * - shift, fast
     - 7.408
     - 0.0007

The worst shift-mode hold at the fast corner is
``buffer/bank_a/p0_rdata[10]`` to ``tail/u_spill_pass/g_word[2].stored_word[10]``,
a clk_h to clk_root path. The ECO's shift-mode pass left every endpoint at
0.03 ns or more by its own figures. The flow's timing of the final database
reads this path at 0.02 ns with the flow's fast copy of the extraction (as
commit 7f54877 writes it) and at 0.00 ns with sign-off's extraction, so the
routing after the pass took about 0.01 ns and the parasitics the rest. The flow scales resistance and
capacitance together by 0.89 at the fast corner, while sign-off scales only
the capacitance, by 0.88, and keeps the resistance nominal, so the flow's
clock wires are faster than sign-off's. The capture clock of this path runs
0.39 ns longer than the launch clock and is the more affected (design review
K23). The flow's fast copy of the final extraction that the run itself wrote
was at 0.80 of the nominal RC and read the path at 0.04 ns (section 5).

5. Own checks, views and reports
--------------------------------

``make own-checks`` ended with ``PASS own checks`` in the run itself and on a
copy of the run's build folder (the same database, GDS and SPEF): the reset edges
(17 of 17 releases), the four-state check, the scan flush of all eight
chains, the clock report at both corners, the clock pair reports and
utilization (52.01% at the floorplan, 64.46% on the final database).

The fast corner's copy of the final extraction that the run wrote was at 0.80
of the nominal RC instead of the flow's 0.89, because the final stage gave
``adjust_rc`` the ratio of the fast to the slow factor, and ``adjust_rc``
scales the extracted values and not the last adjusted ones (design review
K22). Commit 7f54877 gives the factor against the nominal extraction. The
final stage was run again with it on the copy, from the run's ECO database,
and wrote the same database and netlist byte for byte. ``make own-checks``,
``make views``, ``make abstract-test``, ``make clock-pair-report``, ``make
sdf`` and ``make reset-clocks-report`` were then run again, and every one
passed. The fast figures below come from that second pass, with the first
pass's in the last column.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns)
     - Slow skew (ns)
     - Fast corner (ns)
     - Fast skew (ns)
     - Fast at 0.80 RC (ns)
   * - clk_root
     - 1.890 to 2.567
     - 0.470
     - 0.841 to 1.160
     - 0.228
     - 0.796 to 1.086
   * - clk_h
     - 1.996 to 2.790
     - 0.578
     - 0.848 to 1.233
     - 0.294
     - 0.813 to 1.154
   * - clk_q
     - 1.857 to 2.130
     - 0.071
     - 0.827 to 0.960
     - 0.044
     - 0.785 to 0.908

Every clock pair meets setup and hold at both corners in functional mode.
The worst setup is 0.037 ns (slow, clk_root to clk_root, a clock gate
copy's enable) and the worst hold 0.031 ns (fast, clk_h to clk_h; 0.017 ns
from clk_root to clk_h in the first pass). The pair and reset reports in
``runs/reports/clock_pairs.rpt`` and ``runs/reports/reset_clocks.rpt`` come
from the second pass. The reset report passes on the RTL and on the final
netlist with the SDF of each corner.

``make views`` built the hand-off views from the run's database, and ``make
abstract-test`` passed: the LEF's pins, outline and obstructions match the
GDS, and the interface slacks of the timing models lie within 0.036 ns
(setup) and 0.084 ns (hold) of the flat block at the slow corner and within
0.016 and 0.035 ns at the fast corner, against 0.25 ns. The routed picture
is ``runs/images/r24_routed.png``, and excerpts of the logs and reports are
in ``runs/reports/r24_excerpts.txt``.

6. Not run and open
-------------------

The mutant score is open, with its cause in ``signoff/pending``. No release
was made from this run, and ``signoff run --release`` was not run on it.
Shift-mode hold at the fast corner passes by 0.0007 ns and the half-rate
tree's skew by 0.022 ns. The flow's fast-corner parasitics differ from
sign-off's (design review K23), which was found on this run and not changed,
because a change moves every stage and needs a closing run of its own. The
fix of the fast copy of the final extraction (commit 7f54877) was tried only
on a copy of this run's database, from the final stage on. DRC ran only in
sign-off. The ring and scan ports and the shift mode are not compared by the
abstract test.
