..
   -----------------------------------------------------------------------------
   runs.rst
   Table of flow runs
   -----------------------------------------------------------------------------

Runs
====

Every flow run that decided something is listed below, with the RTL commit it
used. Setup figures are clk_root at the slow corner, with 5% derates and the
specification's uncertainty, after detailed placement with ideal clocks and
placement parasitics unless the stage column says otherwise. Hold, global-route
overflow and DRC are not measured before the clock tree and routing, and are
marked as not run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Lanes
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area at the floorplan (mm2)
     - Record
   * - r01
     - e2bffbc
     - 32
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.47 at synthesis
     - r01_first_synthesis.rst
   * - r02
     - e2bffbc
     - 32
     - detailed placement
     - -1.17
     - -62
     - not run
     - not run
     - not run
     - 1.43
     - r02_first_placement.rst
   * - r03
     - 225f399
     - 28
     - detailed placement, area script
     - -8.86
     - -15,773
     - not run
     - not run
     - not run
     - 1.46
     - r02_first_placement.rst
   * - r03b
     - 225f399
     - 28
     - detailed placement, default script
     - -7.40
     - -11,106
     - not run
     - not run
     - not run
     - 1.54
     - r02_first_placement.rst
   * - r04
     - f9e16d4
     - 28
     - detailed placement
     - -9.44
     - -16,310
     - not run
     - not run
     - not run
     - 1.56
     - r04_pipelined_spill.rst
   * - r05
     - 38b83a7
     - 28
     - detailed placement
     - -8.40
     - -10,803
     - not run
     - not run
     - not run
     - 1.58
     - r05_mac_split.rst
   * - r06
     - 38b83a7
     - 28
     - detailed routing of the r05 placement, stopped in iteration 3
     - -3.44 after the tree, worst path repaired only
     - not read
     - 7,538 hold buffers at the fast corner
     - 0
     - 6,134 router violations after iteration 2
     - 1.58
     - r06_first_clock_tree.rst
   * - r07
     - ec8f12f
     - 28
     - detailed placement
     - -1.63
     - -205
     - not run
     - not run
     - not run
     - 1.41
     - r07_pipelined_units.rst
   * - r08
     - ec8f12f
     - 28
     - detailed routing of the r07 placement (6 iterations)
     - -5.47 after hold repair, slow corner, placement parasitics
     - not read
     - 12,086 functional and 5,976 shift hold buffers
     - 122 gcells after 5 passes
     - 506 router violations
     - 1.41
     - r08_first_gds.rst
   * - r09
     - 551265a
     - 28
     - GDS and full sign-off run
     - -0.22 placed; -0.60 at sign-off (slow, maximum RC)
     - -41 at sign-off
     - 8,258 buffers; -0.28 ns at sign-off on scan inputs
     - 0
     - 0 router violations, 93 antenna nets
     - 1.41
     - r09_balanced_trees.rst
   * - r10
     - 551265a
     - 28
     - clock trees and global route, trial of the clock distribution
     - -1.65 at global route
     - -71 at global route
     - -2.43 ns at global route (divider scan output, since fixed)
     - not read
     - not run
     - 1.41
     - r10_clock_distribution_trial.rst
   * - r11
     - 108d0f5
     - 28
     - global route, first look at the new distribution
     - -0.42 at global route
     - -0.5 at global route
     - 105 buffers
     - 0
     - not run
     - 1.41
     - r12_closure_runs.rst
   * - r12
     - 6a3e817
     - 28
     - detailed route; stopped in the ECO stage (DRT-1010)
     - -1.12 at global route
     - -178 at global route
     - 5,316 buffers
     - 0
     - 0 router violations, 0 antenna nets after routing
     - 1.41
     - r12_closure_runs.rst
   * - r13
     - 6a3e817
     - 28
     - detailed route, stopped (forwarded clock taps)
     - -1.00 at global route
     - -147 at global route
     - 5,276 buffers
     - 0
     - not run
     - 1.41
     - r12_closure_runs.rst
   * - r14
     - 6a3e817
     - 28
     - GDS; sign-off timing, electrical, antenna and routing checks
     - -0.76 at sign-off (slow, maximum RC)
     - -78 at sign-off
     - 1,082 buffers; -0.041 ns at sign-off on 38 scan inputs
     - 0
     - 0 router violations, 0 antenna nets, 1 short
     - 1.41
     - r12_closure_runs.rst
   * - r15
     - 6a3e817
     - 28
     - global route, rebuffer runs removed
     - -0.54 at global route
     - -30 at global route
     - 1,457 buffers
     - 0
     - not run
     - 1.41
     - r12_closure_runs.rst
   * - r16
     - 6a3e817
     - 28
     - global route, flow of commit cd867d9
     - -0.30 at global route
     - -6 at global route
     - 1,460 buffers
     - 0
     - not run
     - 1.41
     - r12_closure_runs.rst
   * - r17
     - 6a3e817
     - 28
     - GDS and full sign-off, ``make signoff`` from a clean clone of 6377e56
     - 0.020 at sign-off (slow, maximum RC)
     - 0 at sign-off
     - 1,460 buffers; -0.019 ns at sign-off on 5 scan data inputs (fast)
     - 0
     - 0 (sign-off DRC and router), 1 antenna net
     - 1.41
     - r17_closing_run.rst
   * - r18
     - 6a3e817
     - 28
     - GDS and full sign-off, ``make signoff`` from a clean clone of 8275fbb; the ECO in the chain left 33 clock nets open, so the GDS was built again from the detailed route (4620c92)
     - -0.154 at sign-off (slow, maximum RC), 1 endpoint
     - -0.154 at sign-off
     - 1,375 buffers; -0.005 ns at sign-off on 1 endpoint (fast)
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets
     - 1.41
     - r18_closing_run.rst
   * - r19
     - 566ec0b
     - 28
     - GDS and full sign-off, ``make signoff`` from a clean clone of 73ccbc5, GDS from the detailed route
     - 0.178 in the flow's final table; setup passes at sign-off in every mode and corner
     - 0 at sign-off
     - 1,450 buffers; -0.048 ns at sign-off on 21 endpoints (fast)
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets
     - 1.40
     - r19_closing_run.rst
   * - r20
     - 566ec0b
     - 28
     - ECO passes in the chain on run r19's detailed route (commit 038e737), final table; sign-off stopped
     - -2.236 in the flow's final table, 116 endpoints
     - -175 in the flow's final table
     - 1,532 buffers; 0.0052 ns at the fast corner (func)
     - 0
     - 0 router violations, 0 antenna nets
     - 1.40
     - r20_eco_in_chain.rst
   * - r21e
     - 566ec0b
     - 28
     - trial: ECO passes of commit f6cba54, then the fast pass of 57d199b, on run r19's detailed route; sign-off slack, electrical, routing and antenna checks
     - 0.141 at sign-off
     - 0 at sign-off
     - -0.0029 ns at sign-off on 1 endpoint (fast) before the delay cells, 0.0052 ns after
     - 0
     - 0 router violations, 0 antenna nets
     - 1.40
     - r21_closing_run.rst
   * - r21
     - 566ec0b
     - 28
     - GDS and full sign-off, ``make signoff`` from a clean clone of 7aa8755, ECO in the chain
     - 0.169 in the flow's final table; 0.141 at sign-off (slow), setup passes in every mode and corner
     - 0 at sign-off
     - 1,450 buffers before the ECO, 77 in the ECO and one ECO delay cell; 0.0052 ns at sign-off (fast), hold passes in every mode and corner
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets
     - 1.40
     - r21_closing_run.rst
   * - t22
     - 566ec0b
     - 28
     - trial: tree stages of commits 3de6b33 to 81bf883 on run r21's placement, judged on the global route (clock report on a global-route extraction)
     - -0.209 on the global route
     - -0.211 on the global route
     - 159 buffers before routing; clk_root 2.014 to 2.590 ns, clk_h 2.077 to 2.744 ns, clk_q 1.910 to 2.166 ns on the global route
     - 0
     - not run
     - 1.40
     - r22_closing_run.rst
   * - r22
     - 566ec0b
     - 28
     - GDS and full sign-off, ``make signoff`` from a clean clone of 81bf883, clock trees built by script
     - 0.106 in the flow's final table; 0.083 at sign-off (slow), setup passes in every mode and corner
     - 0 at sign-off
     - 305 buffers in the final netlist; 0.023 ns at sign-off (fast, func); -0.009 ns in shift mode at the fast corner on 8 endpoints
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets
     - 1.40
     - r22_closing_run.rst
   * - r22s2
     - 566ec0b
     - 28
     - trial: the ECO's shift-mode pass (commit f2bddb2, 0.07 ns reserve) and the final stage on run r22's ECO result; sign-off slack check
     - 0.131 in the flow's final table; 0.108 at sign-off
     - 0 at sign-off
     - 472 buffers; 0.0126 ns at sign-off, hold passes in every mode and corner (r22s with a 0.03 ns reserve: -0.0016 ns on 1 endpoint)
     - 0
     - 0 router violations, 0 antenna nets (DRC not run)
     - 1.40
     - r22_closing_run.rst
   * - r23
     - 566ec0b
     - 28
     - ECO's shift-mode pass, ``make signoff`` from a clean clone of c601b48 (restarted at 3a2063e); stopped on GRT-0116, then DRT-0352
     - -0.055 on the global route; 0.026 after the ECO's slow pass (maximum RC)
     - -0.057 on the global route
     - 295 buffers before the ECO, 20 in its fast pass; clk_root 1.948 to 2.742 ns after routing (limit 2.7)
     - 0
     - 0 router violations after the detailed route, 0 antenna nets
     - 1.40
     - r23_closing_run.rst
   * - r23p
     - 566ec0b
     - 28
     - trial: final stage, GDS and full sign-off on run r23's ECO fast pass result, without the shift-mode pass
     - -0.032 in the flow's final table; -0.053 at sign-off (slow, 75 gate enables)
     - -0.589 in the flow's final table
     - 0.0112 ns at sign-off (fast, func); -0.0059 ns in shift mode at the fast corner on 8 endpoints
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets
     - 1.40
     - r23_closing_run.rst
   * - s23
     - 566ec0b
     - 28
     - trial: the shift-mode pass with unchanged cells locked on run r23's fast pass result; stopped on DRT-0352 after the antenna repair
     - not run
     - not run
     - 112 buffers, 0.047 ns by the pass's figures
     - 282 nets routed again with overflow
     - 0 router violations before the antenna repair
     - 1.40
     - r23_closing_run.rst
   * - e23
     - 566ec0b
     - 28
     - trial: ECO slow and fast passes with cells locked and a 0.12 ns setup margin (commit e379b11) on run r23's route, final stage, sign-off slack check
     - 0.119 after the slow pass, 0.033 in the final table; 0.016 at sign-off
     - 0 at sign-off
     - 20 buffers in the fast pass; -0.0059 ns in shift mode at the fast corner on 9 endpoints
     - 0
     - 0 router violations, 0 antenna nets (DRC not run)
     - 1.40
     - r23_closing_run.rst
   * - e23s
     - 566ec0b
     - 28
     - trial: the shift-mode pass with a 0.03 ns reserve (commit f461dd1) on trial e23's fast pass, final stage, sign-off slack check
     - 0.033 in the final table; 0.016 at sign-off
     - 0 at sign-off
     - 17 buffers; 0.019 ns at sign-off, hold passes in every mode and corner
     - 0
     - 0 router violations, 0 antenna nets (DRC not run)
     - 1.40
     - r23_closing_run.rst
   * - r24
     - 566ec0b
     - 28
     - GDS and full sign-off run, ``make signoff`` from a clean clone of c659fec
     - -0.004 on the global route; 0.037 in the flow's final table; 0.025 at sign-off (slow, maximum RC)
     - -0.006 on the global route; 0 in the final table and at sign-off
     - 377 buffers before the ECO, 11 in it; 0.021 ns at sign-off (fast, func), 0.0007 ns in shift mode at the fast corner
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets; SIGNOFF OPEN, 28 passed, mutants open
     - 1.40
     - r24_closing_run.rst
   * - t25
     - 566ec0b
     - 28
     - trial: flow to the global route with the bypass delay cells fixed before placement (commit f4e73f7's settings)
     - -0.146 on the global route (21 endpoints)
     - -0.313 on the global route
     - not read
     - 0
     - not run
     - 1.40
     - r26_closing_run.rst
   * - t25b
     - 566ec0b
     - 28
     - trial: tree stage alone on run r24's scan-chain database with the far-node moves
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.40
     - r26_closing_run.rst
   * - r25
     - 566ec0b
     - 28
     - stopped in the detailed route, ``make signoff`` from a clean clone of f4e73f7
     - -0.472 on the global route (6 endpoints, repair stopped at -0.458 on mac/product_i[32])
     - -0.516 on the global route
     - 175 buffers before routing
     - 0
     - not run
     - 1.40
     - r26_closing_run.rst
   * - t26
     - 566ec0b
     - 28
     - trial: global route stage with a second setup repair on run r25's database
     - -0.015 on the global route (4 endpoints)
     - -0.033 on the global route
     - 8 buffers in the stage
     - 0
     - not run
     - 1.40
     - r26_closing_run.rst
   * - r26
     - 566ec0b
     - 28
     - GDS and full sign-off run, ``make signoff`` from a clean clone of b445140
     - -0.015 on the global route; 0.080 in the flow's final table and at sign-off (slow)
     - -0.033 on the global route; 0 in the final table and at sign-off
     - 175 buffers before the ECO, 8 in it; 0.032 ns at sign-off (fast, func and shift)
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets; SIGNOFF OPEN, 28 passed, mutants open; release run SIGNOFF FAIL (mutants, record)
     - 1.40
     - r26_closing_run.rst
   * - t27
     - 566ec0b
     - 28
     - trial: tree stage to the global route on run r26's scan-chain database, gates driving leaf buffers of their own
     - 0.010 on the global route
     - not read
     - not read
     - 0
     - not run
     - 1.40
     - r27_closing_run.rst
   * - t27b
     - 566ec0b
     - 28
     - trial: as t27 with buf_8 gate leaves, at most three a copy
     - 0.003 on the global route
     - not read
     - not read
     - 0
     - not run
     - 1.40
     - r27_closing_run.rst
   * - t28
     - 566ec0b
     - 28
     - trial: as r26 with the last group level buf_8, leaves buf_4 and the far-node move to a fixed point
     - 0.002 on the global route
     - not read
     - 232 buffers before routing
     - 0
     - not run
     - 1.40
     - r27_closing_run.rst
   * - t28b
     - 566ec0b
     - 28
     - trial: as t28 with the last group level buf_4; stopped in clock balancing when the machine was shut down
     - not reached
     - not reached
     - not reached
     - not reached
     - not run
     - 1.40
     - r27_closing_run.rst
   * - r27
     - 566ec0b
     - 28
     - GDS and full sign-off run, ``make signoff`` from a clean clone of c41b126, trees sized to their load
     - -0.001 on the global route; 0.084 in the flow's final table and at sign-off (slow)
     - -0.001 on the global route; 0 in the final table and at sign-off
     - 188 buffers before the ECO, 5 in it; 0.030 ns (func) and 0.024 ns (shift) at sign-off (fast)
     - 0
     - 0 (sign-off DRC and router), 0 antenna nets; SIGNOFF OPEN, 28 passed, mutants open
     - 1.40
     - r27_closing_run.rst
   * - t29
     - caf124d
     - 28
     - trial: flow to the global route on the mended RTL before the restoration span, stopped at the global route when the tap path was pipelined
     - -0.824 (47 endpoints, worst lanes/tap_kept)
     - -23.090
     - not read
     - not read
     - not run
     - 1.41
     - r28_layout_run.rst
   * - t30
     - 6c33851
     - 28
     - trial: flow of the same RTL with the tap word and floor decision registered apart, stopped in the tree stage when the search looks changed
     - -0.586 (34 endpoints)
     - -5.556
     - not read
     - not run
     - not run
     - 1.41
     - r28_layout_run.rst
   * - t31
     - d8ee040
     - 28
     - trial: the last-kept-lag count on the registered floor decision, build folder r28b, stopped in the detailed route when run r28's ECO closed without it
     - -0.041 at placement; -0.061 on the global route (18 endpoints)
     - -0.421 on the global route
     - 0.134 on the global route
     - 0
     - not run
     - 1.41
     - r28_layout_run.rst
   * - r28
     - 94ab3e4
     - 28
     - GDS, ``make gds`` from a clean clone of 94ab3e4; sign-off from a clone of a362ef3 (same RTL), DRC apart
     - -0.227 on the global route (19 endpoints); -0.029 in the flow's final table and at sign-off (slow, 1 endpoint)
     - -1.118 on the global route; -0.029 in the final table
     - 150 buffers in the tree stage, 27 on the global route; 0.042 ns in the final table (fast)
     - 0
     - 0 router violations; LVS clean; DRC clean in a second run of its own (14,959 s); SIGNOFF FAIL, 26 passed, slack and electrical failed (both pending)
     - 1.41
     - r28_layout_run.rst
   * - r29
     - 03137f8
     - 28
     - ECO slow pass, ``make gds`` from a clean clone of 03137f8 (the ECO script of 19a42d7); stopped in the ECO's fast pass
     - -0.041 at placement (8 endpoints); -0.061 on the global route (18 endpoints); -0.5655 on the detailed route; -0.521 after the ECO's slow pass (the pass itself read 0.0916)
     - -0.421 on the global route
     - 0.134 on the global route; 0.1461 in the ECO's slow pass
     - 0
     - 0 router violations; not run
     - 1.41
     - r29_layout_run.rst
   * - e29
     - 03137f8
     - 28
     - trial: ECO slow pass of commit 761cfcc on run r29's detailed route, build folder r29e
     - -0.043 after 10 driver buffers, 0.121 after sizing (the pass's own figures)
     - 0.0 after sizing
     - 0.1461
     - not read
     - not run
     - 1.41
     - r29_layout_run.rst
   * - r30
     - 03137f8
     - 28
     - GDS, ``make gds`` in a clean clone of 761cfcc on run r29's stages up to the detailed route; sign-off of every check but DRC from that clone
     - 0.121 after the ECO's slow pass (its own figure), 0.033 once extracted; 0.031 in the final table and at sign-off (slow)
     - 0.000 in the final table
     - 0.0313 at the fast corner after the ECO's fast and shift passes and at sign-off
     - 0
     - 0 router violations after every ECO pass; DRC 0 (own run, 23,449 s, density not checked)
     - 1.41
     - r30_layout_run.rst
   * - t32
     - 03137f8
     - 28
     - trial: tree stages of commits e906726 and 4d9817a on run r30's placement, judged on the hold repair's database (clock report on a global route, slew at the typical corner on the placement estimate)
     - -0.036 at the tree stage (placement estimate, 10 endpoints)
     - -0.093 at the tree stage
     - 0.070 at the tree stage (fast); clk_q 2.152 to 2.614 ns, worst crossing 0.331 ns on the global route (slow)
     - not run
     - not run
     - 1.41
     - t32_clock_tree_trial.rst
   * - r31
     - 5572ae8
     - 28
     - global route, ``make gds`` in a clean clone, stopped at the start of the detailed route
     - -0.217 at placement (3 endpoints); -0.809 at the global route (234 endpoints)
     - -0.399 at placement; -49.855 at the global route
     - 0.269 at the global route (slow)
     - 0
     - not run
     - 1.49 (53.24% utilization)
     - r31_layout_run.rst
   * - r32
     - 5572ae8, flow fbc9dad
     - 28
     - GDS, ``make gds`` in a clean clone; sign-off layout checks but DRC and LVS
     - -0.044 at placement (2 endpoints); -0.118 at the global route (31 endpoints); 0.127 after the ECO's slow pass (its own figure), -0.340 once extracted and at sign-off (24 clock-gate enables)
     - -0.044 at placement; -1.211 at the global route; -2.839 in the final table
     - 0.288 at the global route (slow); 0.030 after the ECO's fast pass; 0.004 at sign-off
     - 0
     - 0 router violations; DRC not run
     - 1.50 (53.42% utilization)
     - r32_layout_run.rst
   * - r33
     - 9ce6582
     - 28
     - GDS, ``make gds`` in a clean clone (RTL without the per-branch spill form)
     - -0.415 at placement (12 endpoints); -0.054 at the global route (31 endpoints); -0.481 on the detailed route; 0.146 after the ECO's slow pass (its own figure), -0.144 once extracted (35 clock-gate enables)
     - -0.653 at placement; -0.808 at the global route; -2.065 in the final table
     - 0.261 at the global route (slow); 0.0305 after the ECO's fast pass, 0.0303 after its shift pass
     - 0
     - 0 router violations after every ECO pass; DRC not run
     - 1.53 (53.84% utilization)
     - r33_layout_run.rst
   * - r34
     - a6b67c0 (ECO of 29622a6)
     - 28
     - GDS, ``make gds`` in a clean clone, sign-off
     - -1.433 at placement (19 endpoints); -0.365 at the global route (59 endpoints); -0.509 on the detailed route; -0.028 on the extraction after the slow pass's first round, 0.123 after its second; 0.116 in the final table and at sign-off
     - -2.366 at placement; -2.986 at the global route; 0.000 in the final table
     - 0.237 at the global route (slow); at sign-off 0.031 ns fast in functional mode and 0.031 ns fast in shift mode
     - 0
     - 0 router violations after every ECO round; DRC in a run of its own
     - 1.71 (56.44% utilization)
     - r34_layout_run.rst
   * - r35
     - 4ff9768
     - 28
     - ECO, ``make gds`` in a clean clone, stopped in the fast ECO pass
     - -1.847 at placement (16 endpoints); -2.047 at the global route (78 endpoints); -1.133 on the extraction after the slow pass's third round
     - not read
     - not read
     - 0
     - not read
     - 1.74 (56.77% utilization)
     - r35_layout_run.rst
   * - r36
     - db7e56d
     - 28
     - detailed route, ``make gds`` in a clean clone, stopped there
     - -0.220 at placement (14 endpoints); -0.504 at the global route (68 endpoints)
     - -0.888 at placement; -7.058 at the global route
     - 0.066 at the global route (clk_h)
     - 0
     - not run
     - 1.77 (57.21% utilization)
     - r36_layout_run.rst

Record r03_frame_cycles.rst covers the testbench runs that set the frame
length and the lane count.
