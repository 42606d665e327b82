..
   -----------------------------------------------------------------------------
   release_1.2.rst
   Release note of Bight-SYNC 1.2
   -----------------------------------------------------------------------------

======================
Bight-SYNC Release 1.2
======================

1. Release
==========

Release 1.2 is the third hand-off of ``bight_sync`` to chip integration,
made from the commit that holds this note, as listed in the README's
Releases table. Its layout and figures come from closing run r27, ``make
signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit c41b126 (RTL
566ec0b) with an empty build folder and eight threads. The block is not
signed off. The closing run ended in SIGNOFF OPEN, with 28 checks passed and only the mutant score open. The release run has not been run yet.

The release brings the workload power within the specification's 87.0 mW.
The function, the RTL, the floorplan and the outline are those of release
1.1.

2. Changes since release 1.1
============================

The changes below were made since release 1.1, each with its finding in the
design review and its run record.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Effect
   * - Leaf buffers of ungated registers ``buf_4`` in place of ``buf_8``,
       and a last-level group buffer ``buf_4`` where its load stays within
       100 fF and no SRAM clock pin hangs on it (design review K28, P1)
     - 18.1 mW less by the flow's estimate, 860 of 898 last-level buffers
       sized; clk_root's latest register 2.555 ns at the slow corner
       (release 1.1: 2.50 ns)
   * - Far-node move repeated to a fixed point (design review K25)
     - three passes on clk_h; the nodes left over 300 um from their buffer
       are listed, the farthest the eight frame-buffer SRAM clock pins at
       729 to 730 um, where each macro pair shares a buffer
   * - Forwarded clocks' taps always ``buf_16`` (design review P4)
     - ``clk_q_out`` and ``clk_h_out`` arrive at 1.90 and 2.30 ns at the
       slow corner (release 1.1: 1.92 and 2.27 ns)
   * - ECO reads the SDC after its extraction (design review K27)
     - the ECO's port budgets take sign-off's reference registers
   * - Workload power estimate by group, unit and clock gate (``make
       power-report``)
     - 83.7 mW by the estimate on the final database against sign-off's
       84.1 mW
   * - Releases named by commit in the README (design review K31)
     - no wording rests on a git tag

3. Power
========

The power on the workload by group is given below, by the flow's estimate on
each final database (``runs/r26_power.rst``, ``runs/r27_closing_run.rst``).

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1, run r26 (mW)
     - Release 1.2, run r27 (mW)
   * - Tree buffers and the wires that they drive
     - 36.8
     - 19.0
   * - Clock gates and their copies
     - 17.8
     - 17.6
   * - Register clock pins
     - 23.8
     - 23.7
   * - Register data and logic
     - 16.9
     - 16.9
   * - SRAM macros
     - 6.5
     - 6.5
   * - Leakage
     - 0.04
     - 0.04
   * - Total by the estimate
     - 101.8
     - 83.7
   * - Sign-off's power check
     - 102.2
     - 84.1
   * - Clock network by the estimate (first three groups)
     - 78.4
     - 60.3

The saving is all in the tree buffers. The gates and their copies, the
register clock pins and the data stand as in release 1.1.

4. Contents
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
     - ``runs/reports/r27_correlation.rpt`` (``make correlation-report``)
   * - Power by group, unit and clock gate
     - ``runs/reports/r27_power_6_final.rpt`` (``make power-report``)
   * - Run record
     - ``runs/r27_closing_run.rst``, figures in ``runs/signoff.csv``

5. Figures
==========

The main figures of run r27 are given below against release 1.1. The
README's table gives every target against its figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Limit
     - Release 1.1 (run r26)
     - Release 1.2 (run r27)
   * - Power on the workload, sign-off
     - 87.0 mW
     - 102.2 mW
     - 84.1 mW
   * - Setup, slow corner (func)
     - 0 ns
     - 0.080 ns
     - 0.084 ns
   * - Hold, fast corner (func, shift)
     - 0 ns
     - 0.032 ns, 0.032 ns
     - 0.030 ns, 0.024 ns
   * - Clock insertion, slow corner
     - 2.7 ns root, 3.0 ns divided
     - 2.50, 2.50 and 2.10 ns
     - 2.56, 2.55 and 2.21 ns
   * - Clock skew, slow corner
     - 0.6 ns
     - 0.42, 0.31 and 0.07 ns, crossings 0.37 ns
     - 0.48, 0.36 and 0.17 ns, crossings 0.47 ns
   * - Clock-pin slew, typical corner
     - 150 ps
     - 136.1 ps
     - 136.2 ps
   * - Static IR drop
     - 3%
     - 0.07% (VDD), 0.11% (VSS)
     - 0.06% (VDD), 0.10% (VSS)
   * - Frame work (PN945 workload)
     - 67,200 root cycles
     - 61,381
     - 61,381
   * - Cells, as sign-off counts them
     - 64,000
     - 63,264
     - 63,264
   * - Utilization, floorplan and final database
     - 52% at the floorplan
     - 52.01%, 64.40%
     - 52.01%, 63.90%
   * - Mutants caught
     - 26 of 30
     - 24 of 30
     - 24 of 30
   * - Abstract against the flat block
     - 0.25 ns
     - 0.095 ns
     - 0.099 ns

Hold in shift mode at the fast corner fell from 0.032 to 0.024 ns, under the
ECO's reserve of 0.03 ns, on one clk_h to clk_root endpoint whose repair in
the ECO's shift-mode pass did not hold through its routing. Skew and the
crossings grew by up to 0.1 ns, because a ``buf_4``'s delay varies more with
its load than a ``buf_16``'s.

6. What was run
===============

The closing run rebuilt the block from an empty build folder, ran every
check of the sign-off in both modes at the slow, typical and fast corners
and then began the project's own checks, which had not finished when this
note was written. The same own checks (reset edges, four-state, scan flush
of the eight chains, clock insertion and skew, clock pairs, utilization)
passed on a copy of its build folder. From its
database, ``make views``, ``make abstract-test``, ``make clock-pair-report``,
``make sdf``, ``make reset-clocks-report``, ``make correlation-report``, the
own checks and the power estimate were run on a copy of the build folder, and
all passed. CI (``.ci/run`` with an empty ``HOME``) passed with 2 of 2 steps
on commit 83e0aa9. DRC ran only inside the sign-off, with the SRAMs as black
boxes and no density check. The release run (``signoff run --release`` from
a clone of the commit that holds this run's record) has not been run.

7. Open items
=============

The items below keep the block from sign-off or are known limits of this
release.

- 24 of 30 drawn mutants are caught against a bar of 26. The draw and the
  survivors are those of release 1.1, and the survivors are given with their
  reasons in the pending list.
- The release run has not been run on this record. Run r27's build folder,
  which held the database, was lost with its machine before the run, and no
  rebuild of commit c41b126 was made.
- Shift-mode hold at the fast corner is 0.024 ns, under the ECO's reserve,
  and why the ECO's repair of that endpoint did not hold was not found.
- The power figure comes from a simulation without cell delays, so glitch
  power is not included, and 9,560 pins keep no annotated activity in the
  flow's estimate.

The neighbours must be balanced to the measured clock latencies of Bight-SYNC
Integration Notes, section 4.

8. Errata
=========

The defects below were found in the RTL of this release after it was made.
Each is mended in the specification, the reference model and the RTL of the
next layout run, and the testbench has a check that fails on this release's
RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Defect
     - Effect in release 1.2
   * - PN595 channel estimate
     - The linear estimate carries the partial-correlation sidelobes of
       m1023 at every lag, so restoration writes them into body samples 0 to
       254 (a body 9.2 dB from the transmitted one on a clean path) and the
       response carries them.
   * - PN945 and PN420 search
     - A search that starts after a header's peak locks on the repeated part
       of the header, 511 (PN945) or 255 (PN420) samples late, and stays
       there.
   * - Body B behind spill pass A
     - Rebuild B, restoration B and body B wait for spill pass A, so a
       combining burst delays body B and a long one lets the buffer
       overwrite it before it is sent.
   * - STATUS.mismatch and the estimate figures
     - mismatch changes only at a frame start, and ESTIMATE_CYCLES and
       ESTIMATE_ROUNDS show running counts during an estimate.
   * - Ring reset
     - Reads after a ring reset can return the snapshot from before it, and
       a ring reset just after a configuration launch can load a
       configuration that was never written.

