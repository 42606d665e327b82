..
   -----------------------------------------------------------------------------
   t32_clock_tree_trial.rst
   Trial t32, gate copies by load and crossing balance
   -----------------------------------------------------------------------------

t32 Clock tree trial
====================

Trial t32 reruns the tree stages of run r30 with commits e906726 and 4d9817a,
in a build folder that holds run r30's checkpoints and input stamps. Make
found the inputs of every stage up to the scan chains unchanged and ran
``make clock`` from the tree stage, on four cores. It is judged on the hold
repair's database with estimated parasitics, against run r30's database of
the same stage.

1. Causes
---------

Six clock pins of run r30 missed the 150 ps slew limit at the typical corner
at sign-off, all on ``gate_copy_147``, which clocks six write stage registers
of bank B. The group met the copy rule of six registers within 60 um of half
perimeter, but its spanning wire is 88 um long. With the pins that makes
36 fF, and the single-strength gate then reads 153.4 ps on the extraction
and 137.6 ps on the placement estimate. Neither the count nor the box bounds
the wire.

The clk_q to clk_h skew of 0.632 ns came from the balance stage. The subtree
padding compares every subtree with the latest register of the family and
pads only a shortfall of at least one delay step. The balance log read::

   balance pass 1: latest 2.656 ns, 0 delay cells added

The quarter tree read 2.077 to 2.305 ns on that route, 0.13 ns below the
window and so less than the smallest step of 0.35 ns, and it took no cell. Run r28's latest register read 2.940 ns, which
gave the quarter tree one cell. Its crossing into the packer read 0.496 ns
on the global route, and the estimate was 0.14 ns short of the extraction
on that path, because the half tree's last group level and gate copies read
0.115 ns slower once routed while the quarter tree read 0.02 ns faster.

2. Fixes
--------

A clock gate's group is now also held to 30 fF of pins and spanning wire
from its centroid (commit e906726). The placement made 72 more copies than
run r30's (5,954).

The balance stage now measures every crossing between the trees after the
SRAM pass, and a tree whose worst crossing exceeds the 0.45 ns window takes
one or two delay cells at its mux output (commit 4d9817a)::

   crossings of clk_q: worst 0.493 ns, 0.377 ns after sg13g2_dlygate4sd1_1 at its mux
   crossing delay cells 1

The clk_q to clk_h crossing spans 0.52 ns within itself, so no shift of the
whole tree brings its estimate under 0.26 ns.

3. Results
----------

The table below compares the hold repair's database of both runs. Clock
figures come from the project's clock report on a global route of the
database, clock-pin slew from the typical corner on the placement estimate,
and slack from the placement estimate of the shift repair's database, one
corner a session.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r30
     - Trial t32
   * - clk_root, slow (ns)
     - 2.000 to 2.656, skew 0.441
     - 1.984 to 2.663, skew 0.465
   * - clk_h, slow (ns)
     - 2.132 to 2.609, skew 0.248
     - 2.130 to 2.609, skew 0.249
   * - clk_q, slow (ns)
     - 1.876 to 2.308, skew 0.229
     - 2.152 to 2.614, skew 0.229
   * - Crossings, slow (ns)
     - clk_q to clk_h 0.496, clk_root to clk_q -0.450, clk_q to clk_root
       0.346
     - clk_q to clk_root -0.331, clk_root to clk_h -0.256, clk_q to clk_h
       -0.228
   * - Worst crossing, fast (ns)
     - 0.186 (clk_q to clk_h)
     - 0.143 (clk_q to clk_root)
   * - Worst register clock pin, typical (ps)
     - 137.6 (``gate_copy_147``), 24 pins over 135
     - 120.0 (``gate_copy_309``), 12 pins over 135
   * - Setup, slow (ns)
     - -0.038 WNS, -0.059 TNS, 5 endpoints
     - -0.036 WNS, -0.093 TNS, 10 endpoints
   * - Hold, fast (ns)
     - 0.072
     - 0.070
   * - Hold buffers
     - 288
     - 292

The 12 pins over 135 ps in both runs are the eight frame-buffer SRAM clock
pins and the four generator flops on the trunk, which the placement
estimate reads at 258 to 801 ps in both. Run r30's sign-off passed them on
the extraction, and the estimate's error on these nets was not studied.
The setup misses of both runs are gate copy enables and the spill pass's
stored data, which the global route stage repairs again.

4. Not run
----------

The global route, the detailed route and sign-off were not run, so the slew
and crossing figures are estimates. Shift mode and the clock-pair report
were not run. The new gate copies load their enable nets, and the setup
total at this stage is 0.034 ns worse over five more endpoints. Hold is
0.002 ns lower, both at the repair's 0.07 ns margin.
