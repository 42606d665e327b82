..
   -----------------------------------------------------------------------------
   r12_closure_runs.rst
   Closure runs r11 to r16 on the despread CFO RTL
   -----------------------------------------------------------------------------

r12 Closure runs r11 to r16
===========================

These runs took the RTL with the despread CFO estimate through the new clock
distribution, the ECO stage and the antenna repair within the first detailed
route. Each run started from a clean clone of the commit named in the table,
with eight threads. The figures are at the slow corner with the estimates or
extraction scaled to sign-off's maximum RC (1.11), unless the text says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - RTL
     - Purpose
     - Stage reached
   * - r11
     - 108d0f5 (flow of 35735a6 copied in)
     - CFO estimate before the register clean-up
     - first look at the global route of the new distribution
     - global route
   * - r12
     - 35735a6, pulled to b974b1a before the ECO
     - 6a3e817 (CFO, bench and register clean-up merged)
     - closing run by ``make signoff``
     - detailed route; stopped in the ECO stage
   * - r13
     - 9bd9cd0
     - 6a3e817
     - forwarded clock taps
     - stopped in detailed routing
   * - r14
     - cbd105f, stages to the tree reused from r13
     - 6a3e817
     - hold repair at one corner per session
     - GDS, sign-off's timing, electrical, antenna and routing checks
   * - r15
     - aa8ef77
     - 6a3e817
     - removal of rebuffer runs, tree slew limit, measured balance steps
     - global route
   * - r16
     - cd867d9
     - 6a3e817
     - the flow as it stands, with the trunk cells in their rows' orientation
     - global route

1. Global route
---------------

Run r11 met the tree stage within 0.1 ns, and read -0.78 ns before and -0.42 ns
after the repair on the global route (five endpoints). Run r12, with 33 fewer
CFO register bits and otherwise the same flow, read::

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS |  EnTNS | Viol | Worst
      0*|       0 |       0 |        0 | ... | -3.016 |  -95.8 | -423.2 |  780 | mac\\/read_i\\[2\\]$_DFF_P_/D
  final |       0 |     322 |      159 | ... | -0.971 |  -23.4 | -133.3 |  379 | mac\\/read_i\\[26\\]$_DFF_P_/D

The worst path runs from ``mac/product_i[0]`` through the 35-bit accumulate
add and its forward select into ``mac/read_i[32]``. It carries 22 logic cells
and 15 rebuffer cells (1.9 ns, in chains such as buf_2, buf_8, buf_1 in
series) left by earlier setup repair, and its launch clock arrives 0.46 ns
after its capture clock because the balance pass put delay cells at different
depths of the two branches. The ECO stage now lets setup repair remove buffers
on failing paths. The logic depth and the skew remain open.

2. Forwarded clocks
-------------------

After the tree of run r12, 2,160 endpoints missed hold by more than 0.3 ns,
led by the south inputs::

   Startpoint: fft_in_ha_i[1] (input port clocked by clk_h_out)
   Endpoint: combine/input_ha_i[1]$_DFF_P_
      1.774    1.774   clock network delay (propagated)
      ...
     -2.311   slack (VIOLATED)

clk_h_out was driven at the generator, 2.3 ns ahead of the south interface
registers' clock. Stage ``clock_balance`` now hangs a tap buffer for each
forwarded port on a branch of its own tree whose registers arrive nearest the
interface mean (clk_h_out 4.48 ns against a mean of 4.29 ns over 219
registers; clk_q_out against 3.996 ns over 78 registers). The worst south input
hold at the placement estimate became +0.29 ns.

3. Hold repair at one corner per session
----------------------------------------

Run r13 still added 5,265 hold buffers. Its tree stage, timed with both corners
in one session as hold repair did, showed 2,499 endpoints under -0.1 ns, while
the fast corner alone showed 260 under 0 ns and the slow corner alone 83. With
both corners loaded, the divided and forwarded clocks take the other corner's
latency (clk_h_out 1.89 ns at the slow corner, its fast figure). Functional
hold is now repaired at the fast corner alone, the slow corner's hold on the
global route, and the ECO times the slow corner alone. The counts follow.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - r12
     - r14
   * - functional hold stage
     - 5,305
     - 852
   * - shift hold stage
     - 11
     - 188
   * - global route, slow corner
     - none
     - 42

4. ECO stage and antennas
-------------------------

Within the first detailed route the antenna loop found 67 nets after routing in
run r12, then 10, 1 and 0, and 64, 6, 1 and 0 in run r14. Sign-off's antenna
check passes on run r14.

The ECO stage reads the routed database back. In run r12 its detailed route
stopped on wires that the first detailed route had written::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3331.2, 0.84) end=(3331.68, 14.4), layer Metal4 on net eq_i[9]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(3773.485, 343.89) end=(3773.28, 344.4), layer Metal3 on net net1307

The ends lie at SRAM and port pins. In run r14 the stage took 3,580 nets with
extended ends off their wires and marked them for the incremental global
route, and the detailed route then read 1,391,469 violations and was stopped.
The GDS is now built from the first detailed route, the ECO stage stays as
``make eco``, and the miss is listed as a fault of the router.

A trial on the r09 database had shown no DRT-1010: a detailed route after an
incremental global route with one net changed converged to no violations in
12.5 minutes. That database was routed in one detailed route without antenna
rounds.

5. Results
----------

The table gives the slow corner at sign-off's maximum RC. Global-route figures
are from the stage's own table after its repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r12
     - r14
     - r15
   * - clk_root setup at the global route (ns, TNS, endpoints)
     - not read
     - -1.120, -178.5, 517
     - -1.105, -212.8, 483
     - -0.535, -30.2, 183
   * - hold buffers
     - 8,258
     - 5,316
     - 1,082
     - 1,457
   * - setup at sign-off, func, slow (ns, endpoints)
     - -0.595, 171
     - not run
     - -0.756, 232
     - not run
   * - hold at sign-off, worst corner (ns, endpoints)
     - -0.28, up to 176
     - not run
     - -0.041, 38 scan inputs at the fast corner
     - not run
   * - antenna nets at sign-off
     - 93
     - 0 after routing (sign-off not run)
     - 0
     - not run
   * - electrical pins at sign-off
     - 280
     - not run
     - 65 slew, 1 load, 21 clock fanout
     - not run
   * - clk_root insertion, slow (ns)
     - 3.88 to 5.21
     - not run
     - 2.47 to 3.62
     - not run
   * - clk_root skew, slow (ns)
     - 0.90
     - not run
     - 0.87
     - not run
   * - routing check
     - pass
     - not run
     - 1 short
     - not run

Run r14's short lies under ``clock_trunk_0``, which ``clock_source`` had put at
R0 on a flipped row. The stage now takes each row's orientation. Its worst
setup path launches from a gated MAC register 0.37 ns after its capture
register, and its data path through the accumulate add takes 8.2 ns::

   3.4378 ^ mac/product_i[0]$_DFF_P_/CLK (sg13g2_sdfrbpq_2)
  11.6573   data arrival time
  11.3336 ^ mac/read_i[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
  -0.7559   slack (VIOLATED)

Run r15 adds the removal of rebuffer runs, a 1.0 ns slew limit at the tree and
the measured delay steps of the balance pass. Its global route reads -0.535 ns,
against -1.105 ns for r14, and was not routed. Run r16, from a clean clone of
the last flow commit, reads -0.300 ns on 56 endpoints (TNS -6.3 ns) at the
global route with no overflow and 1,460 hold buffers, and was not routed
either::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.300     -6.345       56      0.063
   clk_h           2.628      0.000        0      0.040
   clk_q           2.033      0.000        0      0.414 More excerpts are in
``runs/reports/r14_excerpts.txt`` and the routed picture in
``runs/images/r14_routed.png``.

6. Not run
----------

On run r14 sign-off's comparison of the final netlist with the RTL, its
equivalence with the synthesized netlist, the structure and the crossings were
run with ``--only`` and pass. DRC, LVS, power, IR drop, gate simulation and
mutants were not run on it, and neither were the
views, the abstract test and the netlist reset report. The closing
``make signoff`` of run r12 was stopped before its sign-off run, and no run of
this series is signed off.
