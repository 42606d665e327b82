..
   -----------------------------------------------------------------------------
   r09_balanced_trees.rst
   Hand-balanced clock trees and the first full sign-off run
   -----------------------------------------------------------------------------

r09 Hand-balanced clock trees and the first full sign-off run
=============================================================

Run r09 took the RTL of commit 551265a (the frozen RTL with the root-tree
phase counter) from synthesis to a routed, filled GDS, and the whole sign-off
command was run on it. It is the first run with a final database. Its stages
were run one by one with the committed stage scripts in one build folder, some
of them again after a script changed, rather than by one ``make`` call from a
clean checkout.

Router crash
------------

The crash of run r08 was inside the router's database writer::

   [INFO DRT-0180] Post processing.
   Signal 11 received
    2# odb::dbWireEncoder::newPath(odb::dbTechLayer*, odb::dbWireType, odb::dbTechLayerRule*)
    3# drt::io::Writer::updateDbConn(odb::dbBlock*, odb::dbTech*, bool)

The trunk rule had layer rules for Metal4 and Metal5 only, and a trunk net's
pin access on Metal2 and Metal3 found none. With the missing layers added to
the rule, the r08 global route was routed again and written (506 violations,
as before), and its final netlist, parasitics and GDS were written by the
stages that follow. The rule is now made by ``create_ndr``, which covers every
routing layer.

Placement
---------

Placement had no timing repair. A sizing and buffering pass on the legal
placement took the frozen RTL from -1.63 ns to -0.02 ns on clk_root with 11
resized cells and 23 buffers. The lane controller's ``busy`` flag had driven a
1.5 ns NAND of size 1.

Clock trees
-----------

The tree builder's latency balancing inserted 669 delay buffers in chains of up
to 42, and reported 893 gated sinks with ``No paths found``. Its estimate of
the gated subtrees was about 2.5 ns too long, so every ungated register was
delayed by that much. A new stage, ``clock_balance``, removes the chains,
places a buffer beside the complex MAC and combiner gates (0.77 and 0.90 ns of
gate delay into long wires before), pads 45 early subtrees with delay cells
from measured arrivals, and gives both response memories a clock of their own
(branch B's had run 1.2 ns ahead of branch A's and missed setup on its enable
by 1.0 ns).

With the trees balanced, a second fault showed at global route: the divider
flops feed root logic with the half-rate phase, and they are clocked about 3 ns
before the root registers. Hold repair put six delay cells on ``count[0]``
and the complex MAC's operand select missed setup by 4.4 ns. Root logic now
takes its phase from a second counter on the root tree (commit 551265a).

The clock report on the repaired placement (``make report-clocks``, placement
parasitics) reads as follows.

.. code-block:: text

   corner  clock      earliest_ns  latest_ns  skew_ns   r08 skew_ns
   slow    clk_root         4.738      6.238    0.980         2.845
   slow    clk_h            4.627      6.095    0.975         0.639
   slow    clk_q            5.123      5.792    0.128         0.083
   fast    clk_root         2.551      3.604    0.774         1.289
   fast    clk_h            2.602      3.362    0.482         0.217

Repair and routing
------------------

Hold repair at the fast corner alone inserted 2,854 buffers and put four of
them, 2.4 ns in all, on control paths that had met setup, which then failed by
1.8 ns at global route. Hold is therefore repaired with both corners loaded
and setup guarded, which inserted 8,148 buffers. The same netlist timed at the
fast corner alone then missed hold on four scan inputs only (worst -1.05 ns),
which the shift-mode repair covers with 110 more buffers. Setup is repaired
once more on the global route.

The table compares the repair and routing with run r08.

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - Hold buffers
     - 18,062
     - 8,258
   * - Utilization after repair
     - 67%
     - 65%
   * - Global-route overflow
     - 122 gcells after 5 passes
     - 0 after 3 passes
   * - Antenna violations on the global route
     - not repaired
     - 265, then 0 after 146 diodes and 225 jumpers
   * - clk_root setup on the global route
     - not read
     - -0.35 ns, 3 endpoints
   * - Router violations
     - 506 after 6 iterations, then a crash
     - 0 after 16 iterations (49,755, 13,511, 12,078, 203, 12 and so on)
   * - Detailed routing time, 8 threads
     - 42 minutes
     - 36 minutes
   * - Antenna violations after detailed routing
     - 354 nets
     - 93 nets

The final stage's own table (nominal extraction, slow corner) gives clk_root
-0.16 ns on 21 endpoints, clk_h +0.31 ns and clk_q +1.30 ns.

Sign-off
--------

``signoff run`` in full on this database (both modes, slow, typical and fast
corners, 2 hours 24 minutes on 10 jobs, most of it DRC) ended with ``SIGNOFF
FAIL``: 22 checks passed (lock, design, size, placement, bench, structure,
equiv, grid, coverage, parasitics, corners, macros, exceptions, clocks,
constrained, routing, gatesim, power at 77.6 mW, ir, lvs, drc and goals),
mutants stayed open at 25 of 30, and frozen, rebuilt, levels, faults and record
had nothing to judge (the record's 18 figures were written to
``runs/signoff.csv``). DRC read the SRAMs as black boxes and did not check
density. It failed these:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 134 crossings with no [[crossing]] entry
   FAIL  electrical   4 of 19 items passed
         fail slew/func/slow_1p08V_125C: 17 pins over
         fail capacitance/func/slow_1p08V_125C: 142 pins over
         fail fanout/func/slow_1p08V_125C: 67 pins over; worst clkbuf_0_lanes/...result_high_clock/X 32
         fail capacitance/func/fast_1p32V_m40C: 54 pins over; worst .../macro/A_DOUT[9] 86.77 fF (at most 64)
   FAIL  slack        29 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.59523 ns; 171 of 36885 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.28437 ns ... to tail/u_spill_pass/cache[78]$_DFF_P_/SCD; 172 endpoints

The project's own checks on the final netlist and its extracted parasitics
(``make own-checks`` steps, run one by one on this database) gave these
figures:

.. code-block:: text

   scan shift    PASS  0011 through all eight chains (3,343, 3,346, 3,342, 3,342, 3,340, 805, 80, 170)
   reset edges   PASS  clk_h and clk_q rise together on root edge 3, as the SDC assumes
   four-state    PASS  no control output unknown after minimum-length resets
   clock pairs   slow: clk_root to clk_root setup -0.162 ns, hold -0.193 ns; every other pair passes
                 fast: clk_root to clk_root hold -0.296 ns, clk_h to clk_h hold -0.016 ns
   clock tree    slow: clk_root 3.883 to 5.209 ns (skew 0.902), clk_h 3.185 to 4.862 ns (1.340),
                       clk_q 3.622 to 4.061 ns, root to half 1.528 ns: FAIL
                 fast: clk_root 1.778 to 2.522 ns (0.551), clk_h 1.461 to 2.200 ns (0.584),
                       root to half 0.716 ns: FAIL
   utilization   PASS  52.11% at the floorplan, 64.58% routed

The causes, as far as they were read, are these:

- The fanout misses are clock nets. Removing whole delay chains put the loads
  of several chain ends on one tree buffer. Keeping a chain's last buffer where
  it drives more than one load avoids them.
- The capacitance and slew misses are routed nets that the placement estimate
  under-read, and the SRAM outputs have a far lower limit at the fast corner
  (64 fF) than the slow-corner repair sees.
- Setup is 0.43 ns worse than the flow's own table, because sign-off times the
  slow corner with 1.12 times the nominal RC.
- The hold misses are scan inputs, repaired with a 0.05 ns margin on placement
  parasitics.
- The antenna misses come from wires that detailed routing made, after the
  global route had been repaired to none.
- The crossings had no entries, and the scan ports had no budget in the
  configuration. Both are now listed, and ``--only crossings`` (9 of 9) and
  ``--only sdc`` pass on this database.

The rtl check (the final netlist against the RTL) differs on 2,086 registers'
next states, 24 SRAM inputs and two outputs, while equiv (final against
synthesized netlist) and gate simulation pass. Its cause was not found.

Follow-up attempt
-----------------

A second run from this run's clock tree kept the chain ends, limited the SRAM
outputs to 55 fF in the repair, widened the shift-mode hold margin to 0.3 ns
and repaired slew, capacitance and setup on the global route with a 0.2 ns
margin. Setup on the global route then started at -3.15 ns instead of
-1.83 ns, and repair left -2.56 ns, with chains of up to 40 buffers of size 1
on side paths (4.9 ns in one). The session that removed the chains ran out of
memory twice (26.7 GB) while a sign-off run shared the machine, so the run
was stopped and its flow changes were not kept.

An ECO stage on the routed database was also tried, for setup with extracted
parasitics and for the antennas. Every ``detailed_route`` on the written
database stops at its first iteration::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(36.835, 343.89) end=(36.96, 344.4), layer Metal2 on net net1070

The net's own wire is orthogonal in the database; it starts with an extended
point at the SRAM pin, and 3,226 nets carry such points (SRAM, port and some
clock pins). Removing the wires of every net on an SRAM did not help, because
port nets fail the same way. With the wires of all 3,070 such nets removed
as well, the router read the database, but its first iterations counted
1,431,961, 1,427,401 and 1,425,568 violations on wires that had been clean,
so the ECO was stopped. No ECO or post-route antenna round has run.
