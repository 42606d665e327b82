..
   -----------------------------------------------------------------------------
   release_1.0.rst
   Release note of Bight-SYNC 1.0
   -----------------------------------------------------------------------------

======================
Bight-SYNC Release 1.0
======================

1. Release
==========

Release 1.0 is the first hand-off of ``bight_sync`` to chip integration,
made from commit 7a6d60c, which holds this note. Its layout and figures come from run r19, ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone of commit 73ccbc5 (RTL 566ec0b)
with eight threads. The block is not signed off. ``signoff run --release`` on
that run's database and commit c31ab8b ends in SIGNOFF FAIL, with 28 checks
passed and mutants and slack failed. An earlier release run at commit e943166, before the
closing run had written its figures to ``runs/signoff.csv``, also failed the
record check on two figures that it compared with run r18's. The release
commit differs from c31ab8b only in documents, run records and the wording
of the pending row on mutants.

2. Contents
===========

The repository holds the RTL, the testbench, the constraints by mode, the flow
scripts, the sign-off configuration and the documents listed below. The
hand-off views are build products and are not committed. They are rebuilt
from the release commit by ``make signoff`` and ``make views``.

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
   * - Run record
     - ``runs/r19_closing_run.rst``, figures in ``runs/signoff.csv``

3. Figures
==========

The main figures of run r19 are given below. The README's table gives every
target against its figure.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Run r19
   * - Setup, slow corner (func)
     - 0 ns
     - 0.150 ns
   * - Hold, fast corner (func)
     - 0 ns
     - -0.048 ns on 21 endpoints
   * - Clock insertion, slow corner
     - 2.7 ns root, 3.0 ns divided
     - 3.26 ns root, 3.35 ns half, 3.11 ns quarter (latest register)
   * - Electrical limits, antennas
     - none over
     - none over
   * - Static IR drop
     - 3%
     - 0.14% (VDD), 0.11% (VSS)
   * - Power on the workload
     -
     - 88.8 mW
   * - Frame work (PN945 workload)
     - 67,200 root cycles
     - 61,381
   * - Mutants caught
     - 26 of 30
     - 24 of 30
   * - Abstract against the flat block
     - 0.25 ns
     - 0.149 ns

4. Open items
=============

The items below keep the block from sign-off. Each stands in the pending list
with its figure and cause.

- Hold misses by 0.048 ns on 21 endpoints at the fast corner, by 0.010 ns
  on 3 at the typical corner and by 0.0014 ns on one at the slow corner,
  on scan data inputs of the spill pass and on frame buffer data pins. The
  ECO that repairs hold on the routed database stands outside the chain.
- The clock trees miss the insertion limits at the slow corner in every
  domain and the skew limit in the root and half-rate domains and across
  the root and half-rate crossings. They pass at the fast corner.
- 24 of 30 drawn mutants are caught against a bar of 26. The survivors are
  given with their reasons in the pending list.

The neighbours must be balanced to the measured clock latencies of Bight-SYNC
Integration Notes, section 4, and not to the specification's targets.

5. Changes since run r18
========================

Run r19 removed three classes of run r18's misses at their causes. The spill
pass divider takes its operand from a register, which ended the only setup
miss. The scan enable nets of the copied clock gates are repaired with the
mode pins free, which ended 127 slew misses. The frame buffers' write-mask
pins are split into groups of eight, which ended 11 fanout misses. The hold
margin of the flow's repairs rose to 0.07 ns, and the fast corner's hold
misses grew all the same, from one endpoint to 21 (section 4).
