..
   -----------------------------------------------------------------------------
   r18_closing_run.rst
   Closing run r18 by make signoff, and the ECO in the chain
   -----------------------------------------------------------------------------

r18 Closing run
===============

Run r18 is ``make signoff`` on a clean clone of commit 8275fbb (RTL 6a3e817)
with an empty build folder and eight threads. It was the first run with the
ECO stage in the chain to the GDS and with the tree stage's split of clock
buffers over the fanout limit. The ECO's fast pass stopped, and its slow pass
was found to leave clock nets open, so the chain was moved back to the GDS of
the detailed route (commit 4620c92) and ``make signoff SIGNOFF_FLAGS=--record``
was run again in the same clone. The stages up to the detailed route were not
rebuilt, since their inputs did not change. No other flow run shared the
machine. Beside the sign-off ran the ECO trial r18e and its routing check,
probes of the routed wires on copies of its databases (eight threads or
fewer), and one CI run of 16 min.

1. Flow
-------

The flow ended the global route after 18 min and the detailed route 72 min
later. The global route reads -0.208 ns on 73 endpoints (TNS -4.39 ns) at
sign-off's maximum RC, with no overflow, and 1,375 hold buffers went in (1,176
at the fast corner, 184 in the shift mode and 15 on the global route). The
detailed route was clean after seven iterations, and its antenna rounds found
63, 6, 2 and 0 nets, so no net is over the ratio. The final table at the
maximum-RC extraction of the detailed route reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.103     -0.103        1      0.174
   clk_h           2.278      0.000        0      0.108
   clk_q           2.321      0.000        0      0.487

The one failing endpoint is ``tail/u_spill_pass/u_divider/saturate``, reached
from ``i_finished`` of the spill pass, whose loads lie up to 1.1 mm apart.

The tree stage split every tree buffer over 8 loads into copies: sign-off
finds no clock pin over the fanout limit (run r17: 20).

The routed picture is ``runs/images/r18_routed.png``, and short excerpts of the
final table, the worst paths, the clock report and the ECO's errors are in
``runs/reports/r18_excerpts.txt``.

2. The ECO in the chain
-----------------------

The slow pass read -0.10 ns setup and 0.11 ns hold at the maximum RC. With
the mode pins released from case analysis, ``repair_design`` found 2 slew, 122
fanout and 3 load violations and put 260 buffers on 124 nets. Setup repair then
took the worst endpoint from -0.157 to 0.086 ns by sizing two cells, 1,429 nets
were routed again, and the detailed route and its antenna rounds ended with no
violation and no antenna net.

The fast pass read -0.08 ns hold at the minimum RC, put 25 buffers on 24 nets
and 71 hold buffers on 83 endpoints, routed 797 nets again, and stopped in the
third iteration of its detailed route:

.. code-block:: text

   Error: clknet_5_16__leaf_net215_regs 5 pin not visited #guides = 27
   Error: clock_split_net_0 9 pin not visited #guides = 62
   [ERROR DRT-0206] checkConnectivity error.

The final database was then built from the slow pass (commit 365c69d), and the
sign-off run on it failed the routing and LVS checks:

.. code-block:: text

   FAIL  lvs      fail opens: 33 opens: clock_split_net_6 is in 2 pieces, ...
   FAIL  routing  fail opens: 33 of 101607 signal nets open: clock_split_net_6
                  (clkbuf_7_7_0_buffer/bank_a/clk_root_regs/A on Metal1 ...
                  does not reach clock_split_6/X) ...
                  fail rules/Min_Area/Metal4: 34 ...
                  fail rules/Min_Area/Metal5: 37 ...

So the slow pass left 33 clock nets open and 71 clock wires under the minimum
area, and the fast pass's router stopped on the same nets. The clock nets are
held during ``repair_design``, and a probe of the fast pass found that none of
the failing nets was among the nets it routed again and that no cell was
flipped in place. All 27 nets of the stop carry the ``clock_trunk``
non-default rule, which 79 nets of the block carry (section 3). The final table of the slow
pass read -0.846 ns on the same spill pass endpoint: a fanout buffer of the
ECO drives loads up to 1 mm away, and setup repair had judged its new nets
without parasitics (``EST-0027``, wire load models).

The sign-off run on the slow pass was stopped after these results, and the
chain was moved back to the GDS of the detailed route.

3. Trial r18e: the mode pins under case analysis
------------------------------------------------

The slow pass was run again by the present ``flow/eco.tcl`` (mode pins under
case analysis) on a copy of this run's detailed route, with eight threads. It
found 25 fanout and 2 load violations and put 18 buffers on 27 nets, and setup
repair took the same endpoint from -0.157 to 0.086 ns. It routed 87 nets
again. Its final table reads -0.839 ns on the same endpoint, so the setup loss
does not come from the released mode pins but from the ECO's own fanout
repair judged without parasitics.

``signoff run --only routing`` on the trial's final database fails the same
way, with 31 clock nets open (``clock_split_net_6``, ``clock_split_net_5`` and
the others of the slow pass) and 66 Metal4 and Metal5 minimum-area markers on
clock wires, although the trial routed only 87 nets again. The opens therefore
do not come from the repair.

The DEF of this run's detailed route was written before and after the stage's
keeping of the wires, its extraction and the return of the kept wires, and the
two files are the same. Between the detailed route and the trial's slow pass
223 nets changed their wires. They include every one of the 79 nets under
the ``clock_trunk`` non-default rule, besides the 87 nets that were routed
again and the nets of its antenna rounds. An incremental global
route with no change leaves the DEF the same too. A detailed route on the
unchanged database, after that incremental global route, began with 61
violations, ended clean, and changed the wires of 81 nets, every one of the
79 non-default-rule nets among them. So the stage's detailed route rewrites
the non-default-rule nets whether or not they were marked to be routed again,
and in the ECO passes some of them came out open. Whether the rewrite alone,
with no repair, leaves nets open was not checked, since that database was
written only as DEF.

4. Sign-off
-----------

The verdict lines of ``signoff run`` on the final database of the detailed
route are given below with the failing items.

.. code-block:: text

   PASS  lock, design, size, structure, placement, bench (16 of 16), grid,
         crossings, equiv, macros, parasitics, corners, coverage, exceptions,
         constrained, clocks (28 of 28), sdc, power, routing, ir, lvs, rtl,
         gatesim (24 of 24)
   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row
              bight_sync:antenna: remove the row
   OPEN  electrical   11 of 19 items passed
         fail slew/func/slow_1p08V_125C: 127 pins over; worst ANTENNA_221/A
              3.198 ns (at most 2.507), tail/u_spill_pass/u_ring_clock_gate/
              gate_cell/SCE 3.198 ns
         fail fanout/func/slow_1p08V_125C: 11 pins over; worst
              load_slew15764/X 13 (at most 8), load_slew16092/X 13
   OPEN  slack        34 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.1541 ns (at least 0),
              tail/u_spill_pass/i_finished$_DFFE_PN0P_/Q to
              tail/u_spill_pass/u_divider/saturate$_DFFE_PP_/D; 1 of 37176
              endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.004799 ns (at least 0),
              north/smp_b_valid$_DFF_PN0_/Q to
              buffer/bank_b/packer/valid_delay$_DFF_PN0_/D; 1 of 37169
              endpoints miss
   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
              equivalent)
   PASS  drc          3 of 3 items passed, 7122 s
   SIGNOFF FAIL bight_sync (not signed off): 25 passed; failed: antenna;
         open: mutants, slack, electrical

The electrical fanout items repeat at every corner and in both modes, and the
slew items in both modes. No net breaks the antenna ratio: the check failed
only on its pending row, which still named run r17's net. With the row removed
(commit 03675d7), ``signoff run --only antenna`` on this run's database
passes. Static IR drop is 0.13% on VSS and 0.09% on VDD, and the power on the
workload is 87.1 mW, 42.0 mW of it in the clock network. DRC (7,122 s) and LVS
pass with the SRAM macros as black boxes. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

Setup. The one failing endpoint is the saturation flag of the spill pass
divider, 0.154 ns short. The flag ``i_finished`` drives 202 fF (0.81 ns),
a buf_4 with 10 loads on 305 fF (0.67 ns), an inverter on 152 fF (0.42 ns) and
three buf_2 fanout buffers (1.11 ns), so 3.0 ns of the 7.8 ns data path go to
fanning out one control flag over loads up to 1.1 mm apart. The flow's own
final table reads it at -0.103 ns, and the global route read -0.208 ns at its
worst endpoint.

Hold. The one failing endpoint is a clk_q to clk_h input of the frame buffer
packer, 0.005 ns short at the fast corner, from ``north/smp_b_valid``.

Slew. All 127 pins are on scan enable nets, as in run r17. The flow's
``repair_design`` runs with ``scan_en`` under case analysis, and trial r18e
found no slew violation on these nets while the timing report before it
listed them. The ECO run with the mode pins released repaired them, but its
database had open clock nets (section 2).

Fanout. The 11 pins drive 13 loads each. They are outputs of ``load_slew``
buffers, which the flow's electrical repair inserts. No clock pin is over the limit, which the
tree stage's split of tree buffers achieved.

5. Own checks
-------------

``make signoff`` runs the project's own checks after the verdict. On the
final database of the detailed route, ``make own-clocks-slow`` fails and
``make own-clocks-fast`` passes, as listed below.

.. code-block:: text

   clock      sinks  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   slow, maximum RC
   clk_root   16443        2.086      3.199     2.700    0.880     0.600  FAIL
   clk_h        813        2.445      3.265     3.000    0.555     0.600  FAIL
   clk_q         80        2.404      2.760     3.000    0.096     0.600  pass
   fast, minimum RC
   clk_root   16443        0.874      1.357     2.700    0.387     0.600  pass
   clk_h        813        1.006      1.363     3.000    0.247     0.600  pass
   clk_q         80        1.003      1.162     3.000    0.050     0.600  pass

Every crossing between the domains now passes at the slow corner (at most
0.559 ns, clk_q to clk_h), where run r17 read 0.693 and -0.712 ns. The
clock-segment report (``runs/reports/r18_clock_segments_slow.rpt``) shows where
the latest clk_root register loses its time: the trunk reaches the generator
at 0.61 ns and the root mux output at 0.90 ns, a balance delay of 0.34 ns and
seven tree buffers follow, and the register hangs two levels under a clock
gate copy that is fed from the last of them, so it arrives at 3.199 ns. The
earliest register, an SRAM clock pin, is reached through six tree buffers of
the same tree at 2.319 ns, without the leaf buffer, the gate and its two
levels.

The clock-pair report (``runs/reports/clock_pairs.rpt``) misses clk_root to
clk_root setup at the slow corner (-0.103 ns) and clk_q to clk_h hold at the
fast corner (-0.009 ns), and passes every other pair. The scan shift through all eight chains
(17,500 flops), the four-state check, the reset edges on the RTL and
utilization (51.98% at the floorplan, 64.8% on the final database) pass. They
were run by hand on the final database while the sign-off's DRC went on, and
``make signoff`` ran them again after its verdict with the same results.

6. Before and after
-------------------

The table compares run r17 with this run's sign-off on the detailed route.

The table compares run r17 with this run's sign-off on the detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
     - r18
   * - Setup at the global route, slow corner (ns)
     - -0.300 on 56 endpoints
     - -0.208 on 73 endpoints
   * - Setup at sign-off, slow corner (ns)
     - 0.020, none miss
     - -0.154 on 1 endpoint
   * - Hold at sign-off, fast corner (ns)
     - -0.019 on 5 endpoints
     - -0.005 on 1 endpoint
   * - Slew, load and fanout pins over the limit
     - 111, 1, 20
     - 127, 0, 11
   * - Clock pins over the fanout limit
     - 20
     - 0
   * - Antenna nets at sign-off
     - 1
     - 0
   * - clk_root insertion, slow corner (ns)
     - 2.091 to 3.208
     - 2.086 to 3.199
   * - clk_root skew, slow corner (ns)
     - 0.883
     - 0.880
   * - Worst crossing skew, slow corner (ns)
     - 0.712
     - 0.559
   * - Hold buffers
     - 1,460
     - 1,375

7. Not run
----------

``signoff run --release`` was not run. The sign-off refuses a release run
that also writes the record, and a release run of its own could not follow
within the time available. With open rows it cannot pass.
