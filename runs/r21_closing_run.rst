..
   -----------------------------------------------------------------------------
   r21_closing_run.rst
   Closing run r21 with the ECO in the chain, and trial r21e
   -----------------------------------------------------------------------------

r21 Closing run
===============

Run r21 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone with an
empty build folder and eight threads, pinned to eight cores. It puts both ECO
passes back in the chain to the GDS, with the fix of design review K15. The
clone started at commit f6cba54 and was stopped in the ECO's slow pass, after
the detailed route. ``make signoff`` was started again at commit 57d199b (the
ECO's delay cells, below), which ran the ECO passes, the final stage and the
GDS, and was stopped in the first minute of the sign-off to take commit
7aa8755 (pending list and documents) and started a third time. The content
stamps kept every stage whose inputs had not changed, and none of those
commits changes an input of the stages up to the detailed route, so the run
equals one ``make signoff`` on commit 7aa8755. The synthesized netlist and every database up to the
detailed route are byte for byte those of run r19 (MD5 compared for
``1_synth.v``, ``3_3_place.odb``, ``4_6_shift_repair.odb``,
``5_1_global_route.odb`` and ``5_2_detail_route.odb``). Trial r21e ran the ECO
passes on a copy of run r19's detailed route beside it, with the same thread
count on six cores, and the views and reports ran on a copy of the run's final
database while the sign-off went on.

1. Change from run r20
----------------------

Run r20 had both ECO passes in the chain. Its slow pass repaired fanout,
counting antenna diodes as loads (sign-off counts them as capacitance only),
and buffered 27 nets that it judged without parasitics (``EST-0027``), so
setup fell to -2.236 ns. Commit f6cba54 takes the electrical repair out of the
ECO, since the stages before it meet the limits and sign-off finds none over
on the routed block, and lets the setup repair size cells and swap pins but
not buffer. The hold repair still inserts buffers.

2. Trial r21e
-------------

Trial r21e ran both passes of commit f6cba54 on run r19's detailed route. The
slow pass found no setup violation and one hold violation (one buffer), and
routed 71 nets again. The fast pass found 81 hold violations and ended at
-0.002 ns on ``tail/u_spill_pass/cache[39]`` D, where the repair stopped with
``RSZ-0064`` (unable to repair all hold checks within margin) after trying
more buffers on the same endpoint. Both routes ended clean. Sign-off's slack
check on that database failed on that one endpoint alone:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.002891 ns (at least 0),
        tail/u_spill_pass/cache[11]$_DFF_P_/Q to
        tail/u_spill_pass/cache[39]$_DFF_P_/D; 1 of 37135 endpoints miss

The path runs straight from one register's Q to the next register's D with
0.007 ns of wire, and the capture clock arrives 0.31 ns later than the launch
clock. In a probe on the trial's final database, one buffer put in by hand
before a frame buffer data pin raised that pin's hold slack from 0.006 to
0.029 ns, while the block's worst hold fell from about -0.003 to -0.01 ns, because
the split net loses its extracted parasitics and its other loads then read
early. The repair meets the same effect at each buffer. Commit 57d199b therefore puts one delay cell
(``sg13g2_dlygate4sd1_1``) at the pin of each endpoint that the repair leaves
under 10 ps, where the endpoint's setup slack at the repaired corner is at
least 5 ns, and reads the timing for this only once. The fast pass of the same
commit placed one delay cell, at ``cache[39]`` D, and sign-off's slack check
then passed in both modes at every corner on that database. That database is
byte for byte the final database of run r21.

3. Flow
-------

The flow stages up to the detailed route are run r19's. The ECO's slow pass
read 0.18 ns of setup and 0.01 ns of hold at the maximum RC, found no setup
violation, put one hold buffer in, and routed 71 nets again (368, 21, 5 and 0
violations, no antenna net). The fast pass read -0.04 ns of hold at the
minimum RC, found 81 violations, put in hold buffers and one delay cell,
and routed 721 nets again, clean after five iterations. Its first antenna
check found 2 nets, the repair and route after it ended clean, and no antenna
net was left. The final netlist has 1,626 cells named as hold buffers against
1,549 in run r19's, so the two passes added 77, and the one delay cell
``eco_hold_031801``. The final table at the maximum-RC extraction reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.169      0.000        0      0.150
   clk_h           2.605      0.000        0      0.132
   clk_q           2.604      0.000        0      0.358

The routed picture is ``runs/images/r21_routed.png``, and excerpts of the
reports are in ``runs/reports/r21_excerpts.txt``.

4. Sign-off
-----------

The verdict lines of the closing run's sign-off are given below.

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench (16 of 16), antenna,
         grid, crossings, coverage, equiv, electrical (19 of 19),
         parasitics, slack (36 of 36), corners, macros, exceptions,
         constrained, clocks (28 of 28), sdc, power, routing, lvs, rtl, ir,
         gatesim (24 of 24), drc, goals
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
              equivalent)
   SIGNOFF OPEN bight_sync (not signed off): 28 passed; open: mutants;
         not applicable: frozen, rebuilt, levels, faults, record

Setup and hold pass in both modes at every corner. Setup is 0.141 ns at the
slow corner (``control/tail_branch`` to the enable of a clock gate copy), 3.09
ns typical and 3.36 ns fast. Hold is 0.128 ns slow, 0.072 ns typical and
0.0052 ns fast, the last on ``lanes/out_index[8]`` into the scan input of
``control/send/resp_rd_addr[5]``. No pin is over the slew, load or fanout
limit. Static IR drop is 0.11% on VSS and 0.14% on VDD, the power on the
workload is 88.8 mW, and DRC (7,492 s, 862 rules) and LVS pass with the SRAM
macros as black boxes. The control draw of the mutants passes (17 of 20). The
run wrote its figures to ``runs/signoff.csv`` (``--record``).

Mutants. The draw and the survivors are those of run r19 (0, 3, 8, 14, 25 and
27). The check runs each equivalence proof under a CPU limit of 20 s
(``prlimit --cpu=20``), and the proof log of mutant 0 is empty, which fits a
proof stopped at that limit. Mutant 0 was proved equivalent in run r18, before
the RTL change of run r19.

5. Own checks
-------------

``make signoff`` runs the project's own checks after the verdict. They were
also run on a copy of the final database while the DRC of the sign-off went
on, with make's ``-o`` on the final database so that nothing was rebuilt.
Both gave the same results, listed below, and ``make own-checks`` ended with
``FAIL own checks: clocks-slow``.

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
     - 17,500 scan flops, all on the eight chains, 0011 flushed through each
   * - ``own-pairs-slow``, ``own-pairs-fast``
     - pass
     - every pair met at both corners; worst hold 0.006 ns at the fast
       corner (clk_root to clk_h, a frame buffer data pin)
   * - ``own-clocks-slow``
     - fail
     - clk_root 2.186 to 3.276 ns (skew 0.846), clk_h 2.485 to 3.362 ns
       (0.610), clk_q 2.781 to 3.128 ns (0.051); crossing clk_h to
       clk_root -0.754 ns
   * - ``own-clocks-fast``
     - pass
     - clk_root 0.919 to 1.402 ns (skew 0.382), clk_h 1.032 to 1.413 ns,
       clk_q 1.159 to 1.305 ns
   * - ``own-utilization``
     - pass
     - 52.01% at the floorplan, 64.85% on the final database

The clock trees are those of run r19, and the slow corner's figures moved by
up to 0.02 ns with the ECO's routes. The clock segment report
(``runs/reports/r21_clock_segments_slow.rpt``) shows the same causes as in run
r19: the balancing stage's delay cells on the late paths (0.77 ns at the head
of the quarter-rate tree and 0.38 ns on the root tree's latest branch), and
the latest clk_root registers two tree levels under a clock gate copy fed from
a tree leaf. The views, the abstract test (layout pass with 391 pins, slow
0.074 and 0.150 ns, fast 0.032 and 0.063 ns against 0.25 ns), the SDF, the
reset report (17 of 17 releases on the RTL and the netlist at both corners)
and the clock-pair report were built from the same copy (``make views``,
``abstract-test``, ``sdf``, ``reset-clocks-report`` and
``clock-pair-report``), and all passed.

6. Before and after
-------------------

The table compares the sign-off figures of runs r19 and r21.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r19
     - Run r21
   * - Setup at sign-off, slow, typical and fast corners (func)
     - 0.150, 3.09 and 3.36 ns
     - 0.141, 3.09 and 3.36 ns
   * - Hold at sign-off, fast corner
     - -0.048 ns, 21 endpoints (func), 19 (shift)
     - 0.0052 ns (func and shift)
   * - Hold at sign-off, typical corner
     - -0.010 ns, 3 endpoints
     - 0.072 ns
   * - Hold at sign-off, slow corner
     - -0.0014 ns, 1 endpoint
     - 0.128 ns
   * - Hold buffers in the final netlist
     - 1,549
     - 1,626 and one ECO delay cell
   * - Pins over the slew, load or fanout limit
     - 0
     - 0
   * - Antenna nets
     - 0
     - 0
   * - Mutants caught
     - 24 of 30
     - 24 of 30
   * - Sign-off verdict
     - SIGNOFF FAIL, 26 passed (electrical on a stale row; slack and
       mutants open)
     - SIGNOFF OPEN, 28 passed (mutants open)

7. Not run
----------

``signoff run --release`` was not run on this database, and release 1.0
stays on run r19. The slow corner's clock insertion was not reworked in this
run, so ``own-clocks-slow`` still fails, and the mutant survivors have no new
test. The run's make was started three times in the same clone, as described at the
top, and its own checks ran after the verdict in the same clone.
