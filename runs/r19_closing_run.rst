..
   -----------------------------------------------------------------------------
   r19_closing_run.rst
   Closing run r19 by make signoff, and ECO trial r19e
   -----------------------------------------------------------------------------

r19 Closing run
===============

Run r19 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
73ccbc5 (RTL 566ec0b) with an empty build folder and eight threads. It takes up
the causes of run r18's misses: the setup miss of the spill pass divider, the
slew of the scan enable nets, the fanout of the write-mask nets and the hold
miss at the fast corner. The ECO stays outside the chain, and the GDS is
built from the detailed route. The ECO trial r19e ran beside the flow with six
threads, and the ECO passes of run r20 and ``signoff run --release`` ran beside
the sign-off.

1. Changes from run r18
-----------------------

Each change answers one class of run r18's misses. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Miss in run r18
     - Cause and change
   * - Setup -0.154 ns, ``u_divider/saturate``
     - The divider's operand was a 33-bit mux on ``i_finished``, whose fanout
       took 3.0 ns of the path. The operand is now a register, loaded with
       the I part with the product and with the Q part when the I part is
       done (``rtl/spill_pass.sv``). The bench passed 16 of 16 on the change
       before the run.
   * - Slew, 127 scan enable pins at 3.198 ns
     - The tree stage copies a clock gate once per cluster, and each copy
       joined its gate's scan enable net, so one buf_2 drove 47 pins. The
       repair that skips nets under case analysis never saw them. The tree
       stage now repairs those nets with the mode pins free
       (``flow/mode_free_repair.tcl``, shared with the scan chain stage).
   * - Fanout, 11 pins at 13 loads
     - The placement repair left the frame buffers' write-mask pins at 13
       loads on one buffer. The placement repair stage now splits the macro
       pins of any non-clock net over 8 loads into groups of eight behind
       buffers of their own (28 nets and 56 buffers in this run).
   * - Hold -0.005 ns at the fast corner
     - The hold margin of the flow's repairs rose from 0.05 to 0.07 ns.

The first attempt, on commit 566ec0b, stopped in the tree stage: the
write-mask split had also split a clock net into frame buffer clock pins, and
the repair of the scan enable nets then put a slew buffer on it, which the
tree stage's buffer split refused (``clock net net29610 has no room for 8
copies of load_slew29611``). Commit 73ccbc5 leaves clock nets out of the split
and holds every net that timing traces a clock through during the repair, and
the run started again from an empty build folder.

2. Flow
-------

The tree stage copied 200 clock gates into 994, and its repair with the mode
pins free found 117 fanout and 18 slew violations (293 buffers). The global route
ended 17 min after the start with no overflow and reads -0.117 ns on 16
endpoints (TNS -0.91 ns), against -0.208 ns on 73 in run r18. The hold repairs
added 1,450 buffers (1,281 in the functional mode, 148 in the shift mode and 21
on the global route). The detailed route took 60 min, was clean after five
iterations, and its antenna rounds found 59, 4 and 0 nets. The final table at
the maximum-RC extraction reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.178      0.000        0      0.033
   clk_h           2.634      0.000        0      0.006
   clk_q           2.603      0.000        0      0.353

The routed picture is ``runs/images/r19_routed.png``, and excerpts of the
reports are in ``runs/reports/r19_excerpts.txt``.

3. Sign-off
-----------

The verdict lines of the closing run's sign-off are given below with the
failing items.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), antenna, crossings,
         coverage, equiv, placement, grid, parasitics, corners, macros,
         exceptions, constrained, clocks (28 of 28), sdc, power, routing,
         lvs, ir, rtl, gatesim (24 of 24), drc, goals
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row
              bight_sync:electrical: remove the row
   OPEN  slack        31 of 36 items passed
         fail hold/func/slow_1p08V_125C: -0.001412 ns, buffer/bank_a/
              stage_wdata[50] to gen_macro[2].memory/macro/A_DIN[50];
              1 of 37135 endpoints miss
         fail hold/func/typ_1p20V_25C: -0.010098 ns, tail/u_spill_pass/
              g_word[1].stored_word[18] to head_data[31] SCD; 3 endpoints
         fail hold/func/fast_1p32V_m40C: -0.047644 ns, the same path;
              21 of 37135 endpoints miss
         fail hold/shift/typ_1p20V_25C: -0.010129 ns; 3 of 36071 endpoints
         fail hold/shift/fast_1p32V_m40C: -0.047662 ns; 19 of 36071 endpoints
   OPEN  mutants      1 of 2 items passed
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved
              equivalent)
   SIGNOFF FAIL bight_sync (not signed off): 26 passed; failed: electrical;
         open: slack, mutants

Setup passes everywhere: 0.150 ns at the slow corner (``control/tail_branch``
to the enable of a clock gate copy), 3.09 ns typical and 3.36 ns fast. Every
electrical item passes (worst slew 0.40 ns against 0.60 ns, worst load 60.6 fF
against 64 fF, worst fanout 7), so the electrical row of the pending list has
nothing left under it and is removed. Static IR drop is 0.11% on VSS and 0.14%
on VDD, the power on the workload is 88.8 mW, and DRC (8,898 s) and LVS pass with
the SRAM macros as black boxes. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

Hold. The worst path runs from ``g_word[1].stored_word[18]`` of the spill pass
straight into the scan input of ``head_data[31]``, with no cell between. Its
launch clock leaves a clock gate copy at 1.14 ns, and its capture register
hangs on the root tree's register branch, which the balancing stage delays by
a 0.32 ns delay cell at the fast corner, so the capture clock arrives at
1.43 ns. The flow repaired hold against placement and global-route estimates
with a margin of 0.07 ns, which this skew at the fast corner exceeded. The
frame buffer data pin misses at the slow and fast corners come from the
macros' 0.42 ns hold time at the fast corner against a clk_h tree that
reaches the macros 0.22 ns after the clk_root stage registers.

Mutants. The draw is the same as in run r18. Mutant 0 (``begin_mode`` in
``chip_source`` without reset) was proved equivalent by the check in run r18,
which drew mutant 30 in its place and caught it. In run r19 the check proved
no mutant equivalent, in the closing run and in both release runs alike,
and counted it as a survivor. The runs shared the machine with other flow
runs, and why the proof no longer concludes was not found. The other survivors are
those of run r18.

4. Trial r19e: the ECO with the non-default-rule nets routed again
------------------------------------------------------------------

A detailed route on run r18's unchanged routed database started from 61
Metal4 spacing violations that the first route had not left, moved the wires
of 37 of the 79 nets under the ``clock_trunk`` rule and dropped the taper of
their pin vias. With the rule taken off those nets for the route and put back
after it, the route started from 10 violations and moved 8 nets, but wrote
every segment of the 79 at the default width. In both cases the DEF was
compared net by net with the DEF of the detailed route.

Trial r19e ran both ECO passes on run r18's detailed route with every
non-default-rule net routed again from its guides (166 nets in the slow pass,
202 in the fast pass), with six threads. Both detailed routes ended clean
with no antenna net, and the fast pass did not stop. On the final database
built from the fast pass, ``signoff run --only routing`` passes (no open net)
and ``--only slack`` passes hold at every corner in both modes. Setup reads
-0.80 ns on run r18's ``i_finished`` path, after the slow pass's repair had
put fanout buffers on 27 nets, judged without parasitics on their new nets
(``EST-0027``). Run r19 removes the causes of those buffers and the path
itself, so the ECO is put back in the chain after this run.

5. Own checks
-------------

``make signoff`` runs the project's own checks after the verdict. They were
also run on the same database while the DRC of the sign-off went on, with
make's ``-o`` on the final database so that nothing was rebuilt. Both gave
the same results, listed below, and ``make own-checks`` ended with ``FAIL own
checks: clocks-slow``.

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
     - every pair reported; at the fast corner hold misses on clk_root to
       clk_root (-0.046 ns) and clk_root to clk_h (-0.036 ns)
   * - ``own-clocks-slow``
     - fail
     - clk_root 2.170 to 3.256 ns (skew 0.843), clk_h 2.470 to 3.347 ns
       (0.612), clk_q 2.766 to 3.112 ns (0.051); crossings clk_root to
       clk_h 0.608 ns and clk_h to clk_root -0.751 ns
   * - ``own-clocks-fast``
     - pass
     - clk_root 0.911 to 1.391 ns (skew 0.381), clk_h 1.024 to 1.404 ns,
       clk_q 1.151 to 1.296 ns
   * - ``own-utilization``
     - pass
     - 52.01% at the floorplan, 64.83% on the final database

The pair reports pass because they only fail on a missing pair or an
unparsed line. Their misses are listed in the pending list (row
``clock_pairs``). The slow corner's trees are later than in run r18 at every
domain: the latest clk_root register moved from 3.199 to 3.256 ns, and clk_q,
which passed in run r18 (2.760 ns), now ends at 3.112 ns. The clock segment report
(``runs/reports/r19_clock_segments_slow.rpt``) shows the balancing stage's
delay cells on both paths: 0.769 ns at the head of the quarter-rate tree,
which pads it towards the root tree, and 0.381 ns on the root tree's latest
branch, whose registers sit under a clock gate copy fed from a tree leaf. The views, the abstract test,
the SDF, the reset report and the clock-pair report were built from this
run's final database (``make views``, ``abstract-test``, ``sdf``,
``reset-clocks-report`` and ``clock-pair-report``), and all passed.

6. Before and after
-------------------

The table compares the sign-off figures of runs r18 and r19.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r18
     - Run r19
   * - Global route, clk_root setup (maximum RC)
     - -0.208 ns, 73 endpoints
     - -0.117 ns, 16 endpoints
   * - Setup at sign-off, slow corner
     - -0.154 ns, 1 endpoint
     - 0.150 ns
   * - Hold at sign-off, fast corner
     - -0.005 ns, 1 endpoint
     - -0.048 ns, 21 endpoints
   * - Hold at sign-off, slow and typical corners
     - pass
     - -0.0014 ns (1) and -0.010 ns (3)
   * - Pins over the slew limit
     - 127
     - 0
   * - Pins over the fanout limit
     - 11
     - 0
   * - Hold buffers
     - 1,375
     - 1,450
   * - clk_root insertion, slow corner
     - 2.086 to 3.199 ns
     - 2.170 to 3.256 ns
   * - clk_q insertion, slow corner
     - 2.404 to 2.760 ns
     - 2.766 to 3.112 ns
   * - Power on the workload
     - 87.1 mW
     - 88.8 mW
   * - Mutants caught
     - 25 of 30
     - 24 of 30

7. Not run
----------

The ECO was not run on this run's database in the chain. ``signoff run
--release`` ran twice on the same database. At commit e943166 it ended in
SIGNOFF FAIL (27 passed; failed: slack, mutants, record), the record failing
because the closing run had not yet written its figures. At commit c31ab8b,
with those figures, it ended in SIGNOFF FAIL (28 passed; failed: mutants, slack). The
slow corner's clock insertion was not reworked in this run, and the hold misses
were not repaired.
