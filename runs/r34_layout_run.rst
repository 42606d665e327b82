..
   -----------------------------------------------------------------------------
   r34_layout_run.rst
   Layout run r34, ECO in rounds on the batched canceller
   -----------------------------------------------------------------------------

r34 Layout run
==============

Run r34 is ``make gds`` in a clean clone with eight threads: the stages up to
the detailed route on commit a6b67c0, and the ECO, final and GDS stages on
commit 29622a6, which changes only ``flow/eco.tcl``. Its RTL is the current
one, with the PN595 cancellation in batches of four picks.

.. image:: images/r34_routed.png

The picture shows Metal2 to Metal4 of the GDS (``make picture-routed``).

1. Cause
--------

A ``make signoff`` of commit a6b67c0 had failed on two slack items::

   setup/func/slow_1p08V_125C: -0.031374 ns, control/restore_started[1] to gate_copy_5225/GATE
   hold/shift/fast_1p32V_m40C: -0.010792 ns, combine/input_ha_i[15] to combine/square_i[15]

Each ECO pass repaired on the extraction of the route before it and then
judged its own edits on estimated wires, and no pass timed its own route.
In this run the slow pass's first round read 0.1205 ns of setup slack by its
own figures, and the extraction of its route read -0.0280 ns, the figure of
the failed sign-off. The shift pass's first round read 0.0302 ns of hold,
and its route -0.0046 ns.

2. Fix
------

``flow/eco.tcl`` now works in rounds. Each round extracts the pass's routed
wires, repairs and routes again, and a further round follows while the
extraction reads under half the pass's margin (0.06 ns of setup at the slow
corner, 0.015 ns of hold), with at most three rounds of edits. The ECO's
buffer names carry the pass, so that no round or pass reuses one.

The table below gives each round's worst slack, read on the extraction of
the route before it and after its edits by the pass's own figures.

.. list-table::
   :header-rows: 1

   * - Pass, round
     - Before (extraction, ns)
     - After (own figures, ns)
     - Nets routed again
   * - slow 1
     - setup -0.5087, hold 0.0515
     - setup 0.1205
     - 139
   * - slow 2
     - setup -0.0280, hold 0.0497
     - setup 0.1233
     - 82
   * - slow 3
     - setup 0.1227, hold 0.0496
     - target met, no edits
     - 0
   * - fast 1
     - hold -0.0890
     - hold 0.0303
     - 120
   * - fast 2
     - hold 0.0180
     - target met, no edits
     - 0
   * - shift 1
     - hold -0.0549
     - hold 0.0302
     - 128
   * - shift 2
     - hold -0.0046
     - hold 0.0308
     - 66
   * - shift 3
     - hold 0.0308
     - target met, no edits
     - 0

Every route of every round ended with 0 violations. The second rounds'
own figures agree with the next extraction within 1 ps, since their edits
are few and lie on nets that were already extracted.

3. Flow figures
---------------

Synthesis gave 127,240 cells. The floorplan check read 56.44% of
utilization, which ``signoff/pending`` lists. Placement and global route
read::

   placement     clk_root  setup_wns -1.433  setup_tns -2.366  failing  19
   global route  clk_root  setup_wns -0.365  setup_tns -2.986  failing  59  hold_wns 0.237

The global route has no overflow. Its worst endpoints are clock gate enables
(``tail/u_spill_pass/u_head_offer_gate`` at -0.316 ns and its copies) and
the canceller's pick queue (``lanes/u_canceller/g_queue[2].stored``). The
final table, on the final extraction at the slow corner in functional mode,
reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.116      0.000        0      0.223
   clk_h           1.454      0.000        0      0.154
   clk_q           2.243      0.000        0      0.398

The flow took 124 min to the detailed route and 96 min for the ECO, final
and GDS stages.

4. Sign-off
-----------

The sign-off command ran from run r34's clone on its build folder in two
runs with ``--record``: the function checks and the size check with four
jobs beside the ECO, and every other check but ``drc`` with ten jobs on the
final database. DRC runs in a run of its own with four jobs. The clone lies
outside the project's usual folder, so the lock check read N/A. The function
run read::

   PASS  bench        16 of 16 items passed, 273 s
   PASS  coverage     3 of 3 items passed, 290 s
   PASS  mutants      26 of 30 (2 others proved equivalent), control 17 of 20
   PASS  size         2 of 2 items passed, 21 s
   figures: ... synth_cells=1.2724e+05

and the layout and timing run (77 min)::

   PASS  structure    6 of 6      PASS  equiv        6 of 6
   PASS  placement    3 of 3      PASS  grid         7 of 7
   PASS  antenna      1 of 1      PASS  electrical  19 of 19
   PASS  parasitics   3 of 3      PASS  slack       36 of 36
   PASS  corners     12 of 12     PASS  crossings    9 of 9
   PASS  exceptions   3 of 3      PASS  constrained 19 of 19
   PASS  clocks      28 of 28     PASS  sdc         21 of 21
   PASS  lvs         11 of 11     PASS  rtl          6 of 6
   PASS  macros      11 of 11     PASS  ir           2 of 2
   PASS  routing      6 of 6      PASS  gatesim     24 of 24
   ERROR goals        5 of 7 items passed
         error bench_frame_cycles: this run measured no figure bench_frame_cycles
   SIGNOFF FAIL bight_sync (not signed off): 21 passed; failed: goals

The goals check failed only because this run left out the bench, whose
figures two goals read. The function run measured them (58,597 frame
cycles, 9,709 estimate cycles in 19 rounds) but did not run the goals
check. The record of the two runs renews ``runs/signoff.csv``::

   synth_cells=1.2724e+05 cell_area_um2=2.6588e+06 power_mw=92.721
   setup_slack_ns=0.11633 hold_slack_ns=0.030766 wire_length_um=1.0007e+07

The table below gives sign-off's worst slack by mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
   * - func, slow
     - 0.1163 (``gate_copy_4033``, GATE)
     - 0.1537
   * - func, typical
     - 2.8807
     - 0.0821
   * - func, fast
     - 3.2339
     - 0.0308
   * - shift, slow
     - 5.8071
     - 0.2020
   * - shift, typical
     - 6.7988
     - 0.0886
   * - shift, fast
     - 7.3666
     - 0.0308

Workload power is 92.72 mW at the typical corner, the figure of the failed
sign-off, against the specification's 87.0 mW. Of it 28.7 mW is in the
clock trees, 13.3 mW in the clock gate copies and 2.8 mW in the PN595
sidelobe canceller, summed by instance from the power check's table. The
miss is listed in ``signoff/pending``. The static IR drop is 0.08% on VDD
and 0.10% on VSS.

5. Not run
----------

The DRC run had not finished when this was written. No single run of the
sign-off command holds every check, so the goals check has not passed on
this database. The project's own checks (clock pairs, clock tree, scan
shift, utilization report) and the hand-off views were not run on it.
