..
   -----------------------------------------------------------------------------
   release_1.1.rst
   Release note of Bight-SYNC 1.1
   -----------------------------------------------------------------------------

======================
Bight-SYNC Release 1.1
======================

1. Release
==========

Release 1.1 is the second hand-off of ``bight_sync`` to chip integration,
made from commit 0fde66f, which holds this note. Its layout and figures come from closing run r26, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b445140 (RTL
566ec0b) with an empty build folder and eight threads. The block is not
signed off. The closing run ended in SIGNOFF OPEN, with 28 checks passed and
only the mutant score open. ``signoff run --release`` on the same database,
run from a second clone of b445140 while the closing run's sign-off was still
going, ended in SIGNOFF FAIL with 28 checks passed and two failed: the mutant
score (24 of 30 against 26) and the record check, which compared the figures
with the record of run r24 because run r26 had not yet written its own, and
found 514 excepted endpoints against 518. The release commit differs from
b445140 in documents, run records and reports, and in the views, the final
stage's timing table and the correlation report, which read the SDC after
the parasitics (design review K27). The final stage writes the database
before it reads the SDC, so the change should leave the database as it is,
but the release commit was not rebuilt.

2. Changes since release 1.0
============================

Release 1.0 came from run r19, whose sign-off failed setup and hold and whose
trees missed the insertion and skew limits. The changes below were made
since, each with its run in the design review and the run records.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Trees built by the flow's own script with equal levels, cuts by box
       size, gate copies of at most six registers (runs r21 to r24)
     - clk_root insertion within 2.7 ns and skew within 0.6 ns at both
       corners from run r24 on
   * - ECO stage in the chain, with slow, fast and shift-mode passes, locked
       legalization and routing of every changed net (runs r20 to r24)
     - setup and hold met at sign-off in both modes at every corner from run
       r24 on
   * - Corner copies of the extraction as sign-off makes them, nominal
       resistance and capacitance at 1.12 and 0.88 (design review K22 and K23)
     - the flow's timing equals sign-off's on the same database
       (``runs/reports/r24_correlation.rpt``, ``runs/reports/r26_correlation.rpt``)
   * - Delay cell on each bypass input in place of the divider flop in shift
       mode (design review K24)
     - shift-mode hold repair before routing put in 1 buffer instead of 82;
       the worst shift-mode hold at sign-off rose from 0.0007 to 0.032 ns
   * - Tree nodes far from their buffer moved to a nearer buffer of the same
       level (design review K25)
     - clk_h skew at the slow corner fell from 0.578 to 0.305 ns, and the
       latest clk_h register from 2.790 to 2.497 ns
   * - Second setup repair on the global route (design review K26)
     - the global route closed at -0.015 ns where run r25 stopped at
       -0.472 ns

The RTL is unchanged since release 1.0 (566ec0b).

3. Contents
===========

The hand-off views are build products and are not committed. They are
rebuilt from the release commit by ``make signoff`` and ``make views``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Where
   * - Specification, interface, design review
     - Bight-SYNC Block Specification, Bight-SYNC Interface, Bight-SYNC
       Design Review
   * - Integration notes
     - Bight-SYNC Integration Notes
   * - GDS, LEF, Liberty (slow and fast), netlist, SPEF, SDC
     - ``make views``, in ``build/bight_sync/views/``
   * - Clock-pair slack report
     - ``runs/reports/clock_pairs.rpt`` (``make clock-pair-report``)
   * - Reset simulation report
     - ``runs/reports/reset_clocks.rpt`` (``make reset-clocks-report``)
   * - Flow and sign-off timing on the same database
     - ``runs/reports/r26_correlation.rpt`` (``make correlation-report``)
   * - Run record
     - ``runs/r26_closing_run.rst``, figures in ``runs/signoff.csv``

4. Figures
==========

The main figures of run r26 are given below against release 1.0. The
README's table gives every target against its figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Release 1.0 (run r19)
     - Release 1.1 (run r26)
   * - Setup, slow corner (func)
     - 0 ns
     - 0.150 ns
     - 0.080 ns
   * - Hold, fast corner (func, shift)
     - 0 ns
     - -0.048 ns on 21 endpoints (func)
     - 0.032 ns, 0.032 ns
   * - Clock insertion, slow corner
     - 2.7 ns root, 3.0 ns divided
     - 3.26, 3.35 and 3.11 ns
     - 2.50, 2.50 and 2.10 ns
   * - Clock skew, slow corner
     - 0.6 ns
     - missed on clk_root and clk_h
     - 0.42, 0.31 and 0.07 ns, crossings 0.37 ns
   * - Static IR drop
     - 3%
     - 0.14% (VDD), 0.11% (VSS)
     - 0.07% (VDD), 0.11% (VSS)
   * - Power on the workload
     -
     - 88.8 mW
     - 102.2 mW
   * - Frame work (PN945 workload)
     - 67,200 root cycles
     - 61,381
     - 61,381
   * - Cells, as sign-off counts them
     - 64,000
     - 63,264
     - 63,264
   * - Mutants caught
     - 26 of 30
     - 24 of 30
     - 24 of 30
   * - Abstract against the flat block
     - 0.25 ns
     - 0.149 ns
     - 0.095 ns

5. What was run
===============

The closing run rebuilt the block from an empty build folder, ran every
check of the sign-off in both modes at the slow, typical and fast corners
and then the project's own checks (reset edges, four-state, scan flush of the
eight chains, clock insertion and skew, clock pairs, utilization). From its
database, ``make views``, ``make abstract-test``, ``make clock-pair-report``,
``make sdf``, ``make reset-clocks-report`` and ``make correlation-report``
were run on a copy of the build folder, and all passed. The release run ran
every check again with the release bars. CI (``.ci/run`` with an empty
``HOME``) passed with 2 of 2 steps on commits b445140 and f238964. DRC ran only inside
the sign-off, with the SRAMs as black boxes and no density check, and the
release run left out the kit's extra rules.

6. Open items
=============

The items below keep the block from sign-off or are known limits of this
release.

- 24 of 30 drawn mutants are caught against a bar of 26. The survivors are
  given with their reasons in the pending list.
- The ECO reads its port budgets before its extraction (design review K27).
  It changes no figure of this release, whose port paths have 3.2 ns of
  setup and 0.03 ns of hold or more at the fast corner, and its fix needs a
  closing run of its own.
- The release run's record check compared the figures with run r24's
  record. The record of run r26 is committed with this release.

The neighbours must be balanced to the measured clock latencies of Bight-SYNC
Integration Notes, section 4.
