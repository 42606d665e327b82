..
   -----------------------------------------------------------------------------
   r26_closing_run.rst
   Closing run r26, from a clean clone to the sign-off
   -----------------------------------------------------------------------------

r26 Closing run
===============

Run r26 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
b445140 (RTL 566ec0b) with an empty build folder and eight threads, pinned to
eight cores. No other flow stage ran on the machine until the GDS was
written. During the sign-off, ``signoff run --release`` on the same database
ran from a second clone of b445140, and a CI run and the own reports used
clones and copies, all on the other cores. It is the first closing run with
the corner copies of the extraction at sign-off's parasitics (design review
K23), the shift-mode delay cells on the bypass inputs (K24), the tree nodes
moved to a nearer buffer (K25) and the second setup repair on the global
route (K26). The flow took 2 h 00 min from the synthesis to the GDS.

The run ended in SIGNOFF OPEN with 28 checks passed and only the mutant
score open, which stands in ``signoff/pending``. Setup and hold pass in both
modes at every corner, and DRC, LVS, the clock checks and the electrical
limits pass. The project's own checks, which ``make signoff`` runs after the
sign-off, passed, and ``make signoff`` exited with 0. The sign-off took
2 h 25 min. The block is still not signed off, since only SIGNOFF PASS is
sign-off.

1. Trials and the stopped run r25
---------------------------------

Trial t25 ran the flow to the global route with the bypass delay cells
placed as fixed cells before global placement. They changed the whole
placement, and the global route read -0.146 ns at the slow corner, so the
cells were moved into the tree stage, after placement. Trial t25b ran the
tree stage alone on run r24's scan-chain database. Five leaf buffers of the
half-rate tree moved, among them the half-rate reset synchronizer's, from
1,177 um to 159 um from its buffer, and three of the combiner's delay line,
from about 790 um to under 90 um.

Run r25 was the first closing attempt at commit f4e73f7. Its synthesized
netlist and its database up to global placement are byte for byte those of
run r24. The global route stage's setup repair started from the same
-0.905 ns and stopped after 369 moves with this line (run r24 reached
0.003 ns from -0.906 ns):

.. code-block:: text

   final |  0 |  38 |  36 |  0 |  31 | +0.0% |  -0.458 |  -2.3 |  -0.5 |  1 | mac\/product_i\[32\]$_DFF_P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path runs through 24 gates of the complex MAC's multiplier and a long wire
into the product register, and its launch clock arrives 0.29 ns after its
capture clock, as in run r24. The ECO repairs setup by sizing alone, so run
r25 was stopped in its detailed route. Trial t26 ran the global route stage
on run r25's database with a second repair call, which closed the endpoint
with two buffers and one pin swap (design review K26). Run r26's database is
the same as run r25's up to the global route.

2. Flow
-------

The tree stage copied the 200 clock gates into 6,032 and built 2,069 tree
buffers, as in run r24, and the fanout split added 3 copies (run r24: 1).
The moves of trial t25b recurred. The balancing added no delay cell. Hold
repair before routing put in 166 buffers, the shift-mode repair 1 and the
global route stage 8 (run r24: 283, 82 and 12). The global route ended with no
overflow and this table at the slow corner:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.015     -0.033        4      0.186
   clk_h           2.711      0.000        0     -0.022
   clk_q           1.977      0.000        0      0.435

The detailed route started from 46,762 violations and ended with none, and
no net broke the antenna rule after its repair.

3. ECO
------

The ECO's three passes ran on the detailed route with the extraction at
sign-off's parasitics. Each routed its nets again with no router violation
and no antenna net. The figures are the passes' own, to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Pass
     - Before (ns)
     - Repair
     - After (ns)
     - Nets routed again
   * - slow, setup
     - -0.0723
     - 19 cells sized up, 1 pin swap
     - 0.1217
     - 93
   * - fast, hold
     - 0.0049
     - 4 hold buffers
     - 0.0323
     - 63
   * - fast, shift-mode hold
     - 0.0147
     - 4 hold buffers
     - 0.0322
     - 63

The final table at the slow corner reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.080      0.000        0      0.088
   clk_h           2.825      0.000        0      0.179
   clk_q           2.359      0.000        0      0.318

The later passes took 0.042 ns of the slow pass's setup margin (run r24:
about 0.09 ns).

4. Sign-off
-----------

The verdict lines of ``build/bight_sync/reports/signoff.log`` are given
below, without their notes.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), crossings, equiv,
         coverage, antenna, placement, parasitics, electrical (19 of 19),
         slack (36 of 36), corners, exceptions, constrained, clocks (28 of 28),
         sdc, grid, power, routing, macros, lvs, rtl, ir, gatesim (24 of 24),
         goals
   PASS  drc          3 of 3 items passed, 7927 s
   OPEN  mutants      1 of 2 items passed, 4266 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
         equivalent)
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN bight_sync (not signed off): 28 passed; open: mutants; not
         applicable: frozen, rebuilt, levels, faults, record

The survivors are mutants 0, 3, 8, 14, 25 and 27, as in runs r19 to r24, and
the control score is 17 of 20. The run's other figures are 63,264 logic
cells and 17,500 registers as sign-off counts them (run r24: the same), 103,670
placed cells (run r24: 103,877), a cell area of 2.275 mm2, 102.2 mW on the
workload (57.0 mW of it in the clock network), IR drop of 0.07% on VDD and
0.11% on VSS, clock-pin slew of 136.1 ps at worst, and coverage of 99.0% of
lines and 98.3% of branches. ``runs/signoff.csv`` now holds this run's
record.

The changes of this run add 2 bypass delay cells, 2 tree buffers of the
fanout split and 2 buffers of the second setup repair on the global route,
and they took 202 hold buffers out before routing and 3 in the ECO. The count
that the specification's ceiling applies to stays at 63,264, 736 below
64,000.

The table below gives the worst slack of sign-off's timing at each corner,
over every check type, with run r24's figures.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
     - Run r24 setup and hold (ns)
   * - func, slow
     - 0.080
     - 0.088
     - 0.025, 0.068
   * - func, typical
     - 2.990
     - 0.068
     - 2.980, 0.075
   * - func, fast
     - 3.308
     - 0.032
     - 3.300, 0.021
   * - shift, slow
     - 5.758
     - 0.088
     - 5.858, 0.166
   * - shift, typical
     - 6.790
     - 0.068
     - 6.844, 0.082
   * - shift, fast
     - 7.377
     - 0.032
     - 7.408, 0.0007

The ten worst setup endpoints at the slow corner are all of one class: the
enable pins of copies of the complex MAC's accumulator clock gates
(``gate_copy_3395`` and nine more, 0.080 to 0.100 ns), launched by the
combiner's ``combine/issue_b``, which hands the MAC from the spill pass to
combining. The path crosses two fanout trees that bring the enable to every
gate copy (about 6.8 ns of the 8.27 ns period). Run r24's ten worst were the
same class. The worst hold at the fast corner is the ECO's reserve in both
modes. Run r24's worst shift-mode path, ``buffer/bank_a/p0_rdata[10]`` to
``tail/u_spill_pass/g_word[2].stored_word[10]``, now launches at 0.831 ns
and captures at 1.114 ns (run r24: 0.745 and 1.135 ns) and reads 0.1215 ns.

5. Flow against sign-off
------------------------

``make correlation-report RUN=r26`` sets the flow's timing of the final
database, at the final stage's corner copies, beside sign-off's facts for the
same database (``runs/reports/r26_correlation.rpt``). At the first reading
(commit b445140's order, SDC before parasitics) every endpoint agreed except
the functional mode's scan port paths at the fast corner, which read 0.0757 ns
apart, because the port budgets take their reference register when the SDC
is read (design review K27). With the SDC read after the parasitics (commit
f238964) all 88 rows agree to 0.1 ps, and the worst figures are:

.. code-block:: text

   mode func, corner slow:   setup 0.0800  hold 0.0879
   mode func, corner fast:   setup 3.3083  hold 0.0323
   mode shift, corner slow:  setup 5.7580  hold 0.0882
   mode shift, corner fast:  setup 7.3766  hold 0.0322

The same report on run r24's database with the new copies agrees to 0.1 ps
as well (``runs/reports/r24_correlation.rpt``). With run r24's own copies,
which scaled resistance with capacitance, the flow read 0.0369 ns of setup
against 0.0249 ns, and 0.0165 ns of shift-mode hold against 0.0007 ns.

6. Own checks, views and reports
--------------------------------

The own checks at the end of ``make signoff`` passed: reset edges on the RTL
(17 releases), the four-state check, the scan flush of the eight chains, the
clock insertion and skew report and the clock pairs at both corners, and
utilization (52.01% at the floorplan).

The project's clock report on the final extraction reads at the slow
corner:

.. code-block:: text

   clock      sinks  leaf_max  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   clk_root   16443         7        1.879      2.501     2.700    0.416     0.600  pass
   clk_h        813         5        1.978      2.497     3.000    0.305     0.600  pass
   clk_q         80         5        1.836      2.104     3.000    0.069     0.600  pass

   launch    capture     paths   skew_ns  limit_ns  result
   clk_root  clk_h        1927    -0.218     0.600  pass
   clk_root  clk_q          50    -0.317     0.600  pass
   clk_h     clk_root     4897     0.216     0.600  pass
   clk_q     clk_root      143     0.258     0.600  pass
   clk_q     clk_h         126     0.373     0.600  pass

At the fast corner clk_root reads 0.865 to 1.179 ns, clk_h 0.861 to 1.135 ns
and clk_q 0.847 to 0.989 ns. In shift mode at the fast corner clk_h starts at
0.787 ns and the worst crossing is clk_h to clk_root at 0.265 ns. The latest
clk_h register is ``combine/delay_valid`` (run r24: the half-rate reset
synchronizer, 2.790 ns). Its leaf buffer, ``half_tree_leaf_1934``, is the one
node of the combiner's delay line that did not move: no buffer of its level
with room lay within half of its 570 um. Its buffer then lost the three other
leaf buffers and was placed again at the centroid of what was left, the
eastern frame buffers' clock pins and this leaf, which took it to 1,043 um
from the leaf. The move and the placement are done in one pass, so a node
that stays is not judged again after its buffer moves. It is listed as a
weakness of finding K25.

On a copy of the build folder, ``make views`` (with commit f238964),
``make abstract-test``, ``make clock-pair-report``, ``make sdf``, ``make
reset-clocks-report`` and ``make correlation-report`` passed. The abstract
lies within 0.047 and 0.095 ns of the flat block at the slow corner and 0.022
and 0.042 ns at the fast corner (limit 0.25 ns). The clock pairs met at both
corners, worst setup 0.080 ns (slow, clk_root to clk_root) and worst hold
0.032 ns (fast, clk_root to clk_root). The reset report's 17 releases passed on
the RTL and on the netlist at both corners. The routed picture is
``runs/images/r26_routed.png``.

7. Release run
--------------

``signoff run signoff/bight_sync.toml --release -D
flow_build=<run r26's build folder>`` ran from a second clone of b445140 on
five other cores, from the GDS on. Its verdict was:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 4655 s
   FAIL  record       19 of 20 items passed, 0 s
           fail excepted_endpoints: 514, recorded as 518 (within 0.02)
   SIGNOFF FAIL bight_sync (not signed off): 28 passed; failed: mutants,
         record; not applicable: frozen, rebuilt, levels, faults

The record check compared the figures with run r24's record, because this
run had not yet written its own. Its DRC took 1,891 s and left out the kit's
extra rules, as the command does for a release of over 10,000 cells.

8. Not run and open
-------------------

The mutant score is open, with its cause in ``signoff/pending``. The ECO
reads the SDC before its extraction (design review K27), which was found on
this run and not changed, because a change there moves the database. The
release run was not repeated after the record was written. The final stage
with the SDC after the parasitics (commit f238964) was not run on this
database, so the final table above is that of commit b445140. DRC ran only in
sign-off. The ring and scan ports and the shift mode are not compared by the
abstract test.
