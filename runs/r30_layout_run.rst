..
   -----------------------------------------------------------------------------
   r30_layout_run.rst
   Layout run r30, driver buffers in the ECO
   -----------------------------------------------------------------------------

r30 Layout run
==============

Run r30 is ``make gds`` in a clean clone of commit 761cfcc on a build folder
that holds run r29's stages up to the detailed route, with their input
stamps, and eight threads pinned to eight cores. Make found the inputs of
every stage up to the detailed route unchanged, since only the ECO script
differs from commit 03137f8, and ran the ECO's three passes, the final stage
and the GDS from 02:49. Its RTL is that of run r29 (run record r29).

1. ECO
------

The slow pass read -0.5655 ns on run r29's detailed route. It buffered one
SRAM output over its capacitance limit and nine drivers slower than 0.8 ns
on paths under the setup margin, which brought the slack to -0.043 ns before
its sizing and 0.121 ns after it (8 cells resized, 2 pin swaps), and it
routed 97 nets again with 0 violations and no antenna left::

   eco: 1 drivers over their capacitance limit
   eco: 9 drivers over 0.8 ns of slew on paths under the setup margin
   eco: _165255_/X (sg13g2_xor2_1) takes a buffer before its 1 loads
   eco: 10 buffers beside drivers
   eco: after
   worst slack max 0.1210

Extracted again at the slow corner in a session of its own, the slow pass's
database reads 0.0334 ns, with the enables of the complex MAC's clock gates
from ``combine/issue_b`` as the worst paths (finding K29). The pass lost
0.088 ns to its routes, within the reserve of 0.12 ns, against 0.61 ns in
run r29.

The fast pass read -0.0079 ns of hold at the fast corner on the slow pass's
database and 0.0313 ns after its repair, with 78 nets routed again, and the
shift pass read 0.0278 ns and then 0.0313 ns. The final stage's table reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root        0.031      0.000        0      0.219
   clk_h           2.572      0.000        0      0.155
   clk_q           2.329      0.000        0      0.270

The GDS was written at 04:29.

2. Sign-off
-----------

The sign-off command ran from run r30's clone on its build folder with every
check but ``drc``, ``--record`` and ten jobs on ten cores, from 04:30. The
clone lies outside the project's usual folder, so the lock check found no
locked files to compare and read N/A. The slack and electrical checks
passed every item of their own and failed only on the two rows that the
clone's ``signoff/pending`` still held for run r28's misses::

   FAIL  electrical   19 of 20 items passed, 592 s
         fail pending/capacitance/*: nothing fails under the pending row
         bight_sync:electrical:capacitance/*: remove the row
   FAIL  slack        36 of 37 items passed, 745 s
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the
         pending row bight_sync:slack:setup/func/slow_1p08V_125C: remove the row

Both rows are removed. The table below gives sign-off's worst slack by mode
and corner, with the endpoint, against run r28.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Run r28 setup / hold (ns)
   * - func, slow
     - 0.0307 (``mac/gen_accumulator[15].u_accumulator_gate``, GATE)
     - 0.1552
     - -0.0287 / 0.1801
   * - func, typical
     - 2.9182
     - 0.0847
     - 3.0231 / 0.1198
   * - func, fast
     - 3.2550
     - 0.0313
     - 3.4725 / 0.0424
   * - shift, slow
     - 5.8607
     - 0.2196
     - 5.8250 / 0.2376
   * - shift, typical
     - 6.8156
     - 0.1030
     - 6.7961 / 0.1197
   * - shift, fast
     - 7.3732
     - 0.0313
     - 7.3459 / 0.0335

The clock check fails the clock-pin slew limit at the typical corner::

   FAIL  clocks       26 of 28 items passed, 1552 s
         fail slew/func/typ_1p20V_25C: 153.42 ps (at most 150),
         buffer/bank_b/stage_wdata[22]$_DFF_PN0_/CLK; 6 of 17585 pins over
         fail slew/shift/typ_1p20V_25C: the same pins

Run r28's tree met that limit at 134.8 ps. The tree of runs r29 and r30 was
built on a new placement, and the leaf at bank B's write stage drives pins
farther apart than before. The miss stands in ``signoff/pending``. When this
was written the design, size, placement, structure, bench (16 of 16),
antenna, crossings, equivalence, coverage, grid, parasitics, corners,
exceptions, constrained, sdc, power (within 87.0 mW, figure not read),
LVS (SRAM macros as black boxes), routing, macros, RTL comparison and IR
drop checks had passed too, and mutants and gate simulation were still
running. Their results, and the figures that ``--record`` writes to
``runs/signoff.csv``, are not part of this record.

3. Mutant survivors
-------------------

The testbench's pn595 run now adds an echo at lag 254 to branch B, which
keeps the ranking busy while a lane pass's last result waits, and so catches
mutant 90 of the control draw (``pass_end`` taking ``out_valid``), which
every run before had left. A CI dry run on commit ce579b0 (the RTL and
testbench of run r30) caught 26 of 30 mutants over all modules and 19 of 20
in control logic. The five that survive cannot reach a port by any legal
input, for these reasons.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output shows it
   * - 8, ``spill_header_read`` 10'h3ff read as 10'h3ef
     - The value is used only in the spill pass's compare against the
       block's last needed sample, which is at most 510, so 1007 and 1023
       give the same result.
   * - 14, ``north.smp_b_q`` without reset
     - It is read only with ``smp_b_valid``, and it loads on the clk_q edge
       that raises ``smp_b_valid``, so its value from before the first
       sample is never read.
   * - 25, clock of accumulator 7's gate inverted
     - The accumulator then writes half a cycle early, and its only reader
       takes the forwarded sum in the cycle of a write, so zero-delay
       simulation cannot see it. It is a timing change, which static timing
       covers.
   * - 27, ``search.search_enable`` without reset
     - The trackers read it only when ``evaluate`` is 1, which is 0 on the
       first edge after release, and by the next edge it equals
       ``cfg_enable`` again.
   * - 93, ``running`` of the CORDIC unit inverted in its own update
     - The unit gives a second, wrong ``done`` after an angle, which the
       estimator never reads, since it leaves the states that read it and
       each new angle starts afresh.

The reasons were worked out from the RTL and the specification and were not
proved by a tool. Mutant 25's reason leaves one case unchecked: a core reset
asserted in the second half of a writing cycle.

4. Own checks and views
-----------------------

``make own-checks`` ran in run r30's clone on four cores shared with the
sign-off and the DRC run. The reset-edge and four-state checks passed. The
scan shift simulation counted 17,585 scan flops, all on chains, and then
stopped at its 900 s time-out, as in run r28 under load, so it fails here
and must be run again alone. The clock-pair reports pass at both corners (worst
setup 0.031 ns at the slow corner and worst hold 0.031 ns at the fast
corner, both clk_root to clk_root). The clock report at the slow corner
fails one limit::

   clock      sinks  leaf_max  earliest_ns  latest_ns  limit_ns  skew_ns  limit_ns  result
   clk_root   16528         7        1.901      2.551     2.700    0.444     0.600  pass
   clk_h        813         5        2.019      2.566     3.000    0.330     0.600  pass
   clk_q         80         5        1.738      2.137     3.000    0.212     0.600  pass
   clk_q     clk_h         126     0.632     0.600  FAIL
   clk_q     clk_h     worst north/smp_b_q[2]/CLK -> buffer/bank_b/packer/write_pair[38]/CLK

The quarter tree arrives about 0.3 ns earlier than in run r28 (2.029 to
2.472 ns), and the skew across the clk_q to clk_h crossing reaches 0.632 ns
against the specification's 0.6 ns. The paths themselves meet setup and
hold at both corners. The miss stands in ``signoff/pending``. At the fast
corner every limit passes (skews 0.204, 0.167 and 0.102 ns, crossings up to
0.259 ns), and utilization at the floorplan is 52.23% (51 to 53% allowed).
The scan shift simulation, run again on two cores once the other own
checks had ended and beside the sign-off and DRC runs, stopped at its
time-out again, so it stands in ``signoff/pending`` until it runs on a quiet
machine. The hand-off views and the abstract test were not run.

5. Not run, and weak points
---------------------------

- The clk_q to clk_h skew at the slow corner misses the specification by
  0.032 ns (section 4), and six clock pins miss the slew limit by up to
  3.4 ps at the typical corner (section 2).

- DRC ran on run r30 in a run of its own (``signoff run --only drc -j 2``
  from run r30's clone, beside other runs) and passed in 23,449 s, 3 of 3
  items and 0 violations, with the SRAM macros as black boxes and density not
  checked::

     PASS  drc          3 of 3 items passed, 23449 s
             note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x32_c2_bm_bist (the kit's)
             note: density was not checked
- The ECO's fast and shift passes judge their hold buffers without
  parasitics on the new nets, as before.
- The slow pass's driver buffers are placed beside the driver. A long wire
  with one load still runs its full length behind the buffer.
- The coefficient divider's lower remainder bits lie at the bottom edge of
  the core, 340 um from the rest of the divider. The placement that put
  them there was not studied.
- The testbench runs took 62 s in all in this sign-off run, against the
  command's note of 40 s.
