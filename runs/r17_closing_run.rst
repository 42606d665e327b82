..
   -----------------------------------------------------------------------------
   r17_closing_run.rst
   Closing run r17 by make signoff
   -----------------------------------------------------------------------------

r17 Closing run
===============

Run r17 is ``make signoff`` on a clean clone of commit 6377e56 (RTL 6a3e817)
with an empty build folder and eight threads. It rebuilt the block from
synthesis to GDS in 1 h 34 min, ran ``signoff run signoff/bight_sync.toml`` in
full (-j 8), and then the project's own checks. No other flow or sign-off run
shared the machine. Two probes of at most four threads ran beside it (tree
stage sessions on run r16's database, and detailed routes of up to 7.5 GB on
copies of run r14's database), and at least 16 GB of memory stayed free.

1. Flow
-------

The flow up to the global route repeats run r16 exactly, as the thread count
and the inputs are the same: -0.300 ns on 56 endpoints (TNS -6.3 ns) at the
global route with estimates at sign-off's maximum RC, no overflow, and 1,460
hold buffers (1,254 at the fast corner, 166 in the shift mode and 40 at the
slow corner on the global route). The detailed route was clean after 16
iterations (30 min), and its antenna rounds found 49, 5, 1 and 1 nets. The
third round placed 3 diodes and left one net, which the stage reports in
``5_2_antennas.rpt``. The final table at the maximum-RC extraction reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.040      0.000        0      0.022
   clk_h           2.774      0.000        0      0.090
   clk_q           2.442      0.000        0      0.363

The routed timing is 0.34 ns better than the global route's estimate, while
on run r14 the final table and sign-off read within 0.02 ns of each other.
Utilization is 65% with fill excluded, and the routed wire is 8.19 m.

2. Sign-off
-----------

The verdict lines of ``signoff run`` are given below with the failing items.
Every failing item except antenna, routing and record stood under a row of the
pending list.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), crossings, equiv,
         parasitics, corners, coverage, placement, grid, exceptions,
         constrained, clocks (28 of 28), sdc, macros, lvs, power, gatesim
         (24 of 24), rtl, ir
   OPEN  electrical   9 of 19 items passed
         fail slew/func/slow_1p08V_125C: 111 pins over; worst gate_copy_604/SCE
              3.204 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
              buffer/bank_a/gen_macro[2].memory/macro/A_DOUT[13] 64.56 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 20 pins over; worst clkbuf_0_clk_ring/X 32
              (at most 8), clkbuf_3_0_0_buffer/bank_a/clk_root_regs/X 16 (at most 8)
   OPEN  slack        32 of 36 items passed
         fail hold/func/fast_1p32V_m40C: -0.018791 ns (at least 0),
              tail/u_spill_pass/cache_value[0]$_DFF_P_/Q to
              tail/u_spill_pass/g_word[1].stored_word[31]$_DFF_P_/SCD; 5 of 37169
              endpoints miss, by 0.04053 ns in all
         fail hold/func/typ_1p20V_25C: -0.006618 ns, the same path, 1 endpoint
   FAIL  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: net29409 on Metal3 at
              gate_copy_591/GATE (ratio 209.60, at most 200.00)
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row bight_sync:routing
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 8474 s
   FAIL  record       17 of 20 items passed
         fail hold_slack_ns, power_mw, setup_slack_ns: recorded as run r09's
   SIGNOFF FAIL bight_sync (not signed off): 24 passed; failed: routing,
         antenna, record; open: mutants, slack, electrical

Setup passes in both modes at every corner, the first time on a routed
database of this block (worst 0.020 ns at the slow corner, ``lanes/u_tap_ranker/probe_span[1]`` to
``position[2]``). Static IR drop
is 0.12% on VDD, and the power on the workload is 87.0 mW (41.8 mW of it in the clock
network). The record check failed because ``runs/signoff.csv`` still held run
r09's setup, hold and power figures. They were renewed from this run's
database by ``signoff run --only slack,power --record``. The shift mode
repeats the functional mode's electrical and hold items.

3. Causes of the misses
-----------------------

Hold. The five endpoints at the fast corner are scan data inputs (SCD) of
flops in the spill pass, three correlator lanes and the tap ranker, at most
0.019 ns short and 0.041 ns in all. Hold was repaired at the
fast corner after the tree with a 0.05 ns margin on placement parasitics, and
the routed wires took up to 0.07 ns of it. This is the work of the ECO stage,
which is outside the chain to the GDS (section 5).

Slew. All 111 pins are scan enable inputs: 67 gate copies, 27 antenna diodes
on the same nets, and scan flops. One buf_2 (``fanout26931``) drives 63 pins.
The nets were repaired on the global route, and the diodes of the detailed
route's antenna rounds loaded them further. They are timed in the shift mode
at 25 MHz, where the slew costs no slack, but the limit applies.

Load. One frame buffer output drives 64.56 fF against the macro's 64 fF.

Fanout. All 20 clock pins come from the tree builder, which buffers a branch
only every 500 um: the clk_ring root drives 32 leaf buffers, and the
third-level buffers of the frame buffer register tree drive 16 each. A split
of every tree buffer over the limit into copies of its own type was tried
after this run from run r16's database to the end of the tree stages: no
clock driver exceeds 8 loads, and slow-corner insertion and skew rise by
0.03 ns. It is not in this run.

Antenna. The detailed route's three antenna rounds ended with one net over the
ratio, and the stage does not fail on it.

Routing. The supply short of run r14 is gone, so the pending row for it is
removed.

4. Own checks
-------------

``make signoff`` ran the project's own checks after the verdict. The reset
edges on the RTL, the four-state check, the scan shift through all eight
chains (17,500 flops), both clock-pair reports, the fast corner's clock report
and utilization (51.98% at the floorplan) pass. ``make own-clocks-slow`` fails
on four limits, as listed below with the fast corner beside it.

.. code-block:: text

   clock      sinks  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   slow, maximum RC
   clk_root   16443        2.091      3.208     2.700    0.883     0.600  FAIL
   clk_h        813        2.481      3.315     3.000    0.567     0.600  FAIL
   clk_q         80        2.533      2.894     3.000    0.089     0.600  pass
   fast, minimum RC
   clk_root   16443        0.874      1.359     2.700    0.390     0.600  pass
   clk_h        813        1.016      1.382     3.000    0.256     0.600  pass
   clk_q         80        1.065      1.225     3.000    0.045     0.600  pass

At the slow corner the crossings from clk_root to clk_h read 0.693 ns and from
clk_h to clk_root -0.712 ns against 0.6 ns, and the others pass. The clock-pair
report (``runs/reports/clock_pairs.rpt``) passes every pair at the slow corner
and every pair but clk_root to clk_root hold (-0.018 ns) at the fast corner.

5. Views, reports and the ECO
-----------------------------

``make views`` built the six views from the run's final database in 2.5 min,
and ``make abstract-test`` passed: the LEF matches the GDS (391 pins, 530
rectangles), and the abstract's interface slacks lie within 0.075 ns (setup)
and 0.152 ns (hold) of the flat block at the slow corner and within 0.032 and
0.063 ns at the fast corner, against 0.25 ns. The reset report passed 17 of 17
releases on the RTL and on the final netlist at both corners. The SDF of that
report was first written from the nominal extraction, where the fast corner's
forwarded clocks ran 0.15 ns after the timing model; ``flow/write_sdf.tcl`` now
reads the corner's own extraction, and the report was run again with it.

The ECO stage was tried on a copy of this run's routed database (trial
r17e), one corner a session. The slow pass found no setup miss, put 15 buffers
on 32 nets for 22 fanout and 10 load violations and one hold buffer, and routed
146 nets again. Its detailed route went from 825 to 144, 116 and 0 violations,
and its antenna round left no net over the ratio. The fast pass started at
-0.08 ns hold at minimum RC, put 2 buffers on 13 nets over the fanout limit and
109 hold buffers on 121 endpoints, and routed 812 nets again. Its detailed
route stopped in the third iteration:

.. code-block:: text

   [ERROR DRT-0206] checkConnectivity error.

The pins not reached were on clock nets (``clknet_0_clk_ring`` and the frame
buffer register tree), the nets whose fanout ``repair_design`` had split. The
stage now holds every clock net during ``repair_design``, since the tree stage
owns their fanout. The fast pass was started again with that change and was
cut off before it ended, so it left no result.

6. Before and after
-------------------

The table compares run r14 (sign-off's timing, electrical, antenna and routing
checks only) with this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r17
   * - Setup at sign-off, slow corner (ns)
     - -0.756 on 232 endpoints
     - 0.020, none miss
   * - Hold at sign-off, fast corner (ns)
     - -0.041 on 38 endpoints
     - -0.019 on 5 endpoints
   * - Slew, load and fanout pins over the limit
     - 65, 1, 21
     - 111, 1, 20
   * - Antenna nets at sign-off
     - 0
     - 1
   * - Supply shorts
     - 1
     - 0
   * - clk_root insertion, slow corner (ns)
     - 2.473 to 3.622
     - 2.091 to 3.208
   * - clk_root skew, slow corner (ns)
     - 0.874
     - 0.883
   * - Hold buffers
     - 1,082
     - 1,460

7. Not run
----------

``signoff run --release`` was not run. It runs every check again, DRC
included (about 2.5 h), and could not follow the full run within the time
available. With open rows it cannot pass.
