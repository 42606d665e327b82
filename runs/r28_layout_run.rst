..
   -----------------------------------------------------------------------------
   r28_layout_run.rst
   Layout run r28, the mended RTL
   -----------------------------------------------------------------------------

r28 Layout run
==============

Run r28 lays out the RTL that mends the defects of release 1.2 (Bight-SYNC
Release 1.2, section 8): the PN595 tap floor and restoration span, the search
looks of section 4.2 with their three-sample windows, the frame schedule in
which body B no longer waits for spill pass A, the status registers and the
ring node's behaviour across a ring reset. It is ``make gds`` on a clean
clone of commit 94ab3e4 with an empty build folder and eight threads, pinned
to eight cores, started at 19:03. Sign-off ran from a clone of a later commit
with the same RTL (section 4). Two trials on earlier states of the RTL came
before it, and a second run on a changed RTL ran beside it (section 3).

1. Trials at placement
----------------------

The first trial, t29, ran the RTL before the restoration span. Its placement
read -0.824 ns at clk_root with 47 failing endpoints, and the worst were the
32 bits of the rebuild's tap register, behind the response memory's read
register, the branch select, the magnitude, the floor compare and the clear
in one cycle::

   lanes/u_response_store/tap_branch_delay[1]  ->  lanes/tap_kept[24]
   data arrival time 8.48, required 7.66, slack -0.82 (VIOLATED)

The tap word and the floor decision are now registered apart and the clear
follows them, since the broadcast from that register had 4.5 ns to spare.
Trial t30 ran that RTL with the restoration span. Its placement read
-0.586 ns with 34 endpoints, on paths from the same select into the tap
ranker's magnitude register and into the last-kept-lag count. It was stopped
in the tree stage when the search looks changed.

2. Flow
-------

On run r28's placement the table read -0.940 ns (76 endpoints), most of it in
runs of up to 35 rebuffer cells that the placement repair strung inside the
tap ranker. The tree stage removes such runs, and the tree stage then ran as
in run r27: 6,003 gate copies for 204 clock gates, 885 last-level buffers
sized to ``buf_4`` and 37 kept, far-node passes of 1 and 10 moves to a fixed
point, and 150 hold buffers. The frame-buffer SRAM clock pins that stay far
from their buffer now reach 1,136 um (run r27: 730 um).

The global route has no overflow. Its setup repair went from -0.701 to
-0.136 ns and stopped (RSZ-0062), with the last-kept-lag count as the worst
endpoint, and the stage's table in a new session reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.227     -1.118       19      0.235
   clk_h           2.092      0.000        0      0.069
   clk_q           2.517      0.000        0      0.467

The detailed route ended with 0 violations and one antenna net after its
repair rounds. The ECO's slow pass read -0.1307 ns before and 0.1300 ns
after its repair, with 81 nets routed again.

3. Run beside it
----------------

The count of the last kept lag was then moved onto the registered floor
decision, and that RTL ran from a clean build on the other seven cores as
trial t31 (build folder r28b). Its tree stage stopped at first on a buffer of 11 loads whose
parent net already had 8, which the fanout split cannot take without a level
more. The split now hands the excess loads to the nearest sibling buffers of
that level with room, and the rerun moved 3 loads so. Its placement read
-0.041 ns and its global route -0.061 ns (18 endpoints) with no overflow.
Because run r28's ECO closed setup without the change, the RTL went back to
run r28's, and the trial's result is not used. The change of the tree stage
stays, since run r28's tree does not reach it.

4. Sign-off
-----------

The GDS was written at 21:12, 2 h 9 min after the synthesis started. The
sign-off command then ran from a clone of commit a362ef3, whose RTL equals
commit 94ab3e4's, on run r28's build folder, in two runs side by side:
``signoff run --only`` with every check but ``drc`` and ``--record``, with
eight jobs on eight cores, and ``signoff run --only drc`` with four jobs on
four cores. The first ended at 22:11 with this verdict::

   FAIL  electrical   15 of 19 items passed, 476 s
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
         buffer/bank_b/gen_macro[2].memory/macro/A_DOUT[5] 71.61 fF (at most 64)
   FAIL  slack        35 of 36 items passed, 485 s
         fail setup/func/slow_1p08V_125C: -0.0287 ns (at least 0),
         lanes/u_response_store/tap_branch_delay[1]$_DFF_P_/Q to
         lanes/res_last_lag[3]$_DFFE_PN0P_/D; 1 of 42525 endpoints miss
   SIGNOFF FAIL bight_sync (not signed off): 26 passed; failed: slack,
   electrical; not applicable: frozen, rebuilt, levels, faults, record;
   not run: drc

The electrical check fails the same pin at the typical corner (65.36 fF)
and in shift mode. The flow's final table reads the same setup figure,
-0.029 ns on one endpoint. Both misses stand in the pending list with their
causes. When this record was written the DRC run had finished four of its
six extra rule sets and the well rules, each log ending with 0 errors, and
the front-end rules were still running, so its verdict is not known here. The table below gives sign-off's worst slack by mode and
corner, against run r27.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Run r27 setup / hold (ns)
   * - func, slow
     - -0.0287
     - 0.1801
     - 0.0838 / 0.1622
   * - func, typical
     - 3.0231
     - 0.1198
     - 2.9566 / 0.0865
   * - func, fast
     - 3.4725
     - 0.0424
     - 3.2900 / 0.0305
   * - shift, slow
     - 5.8250
     - 0.2376
     - 5.9125 / 0.1622
   * - shift, typical
     - 6.7961
     - 0.1197
     - 6.8772 / 0.0865
   * - shift, fast
     - 7.3459
     - 0.0335
     - 7.4271 / 0.0236

Power on the workload is 85.25 mW (clock_power_mw 39.56), within 87.0 mW,
and the static IR drop 0.09% (1.05 mV). The clock-pin slew is 134.8 ps at
the typical corner. The bench passed 16 of 16 runs and gate simulation 24 of
24 items, coverage reads 99.2% of lines and 98.6% of branches, and the
mutant check caught 26 of 30 (mutants 0 and 3 proved equivalent and
replaced, survivors 8, 14, 25 and 27) and 18 of 20 in control logic, which
meets both bars. The size check counts 64,366 logic cells and 17,585
registers, 1,102 cells more than run r27 and 366 over the 64,000 that the
limits file names as the ceiling (the command's bar is 96,000). The
workload's frame takes 58,597 cycles (run r27: 61,381).

5. Own checks
-------------

``make own-checks`` ran in run r28's clone on four cores shared with the DRC
run. The scan shift simulation stopped at its 900 s time-out there, and it
passed when run again alone (``make own-scan-shift``: 8 chains flushed). The
reset-edge, four-state, clock-pair, clock and utilization checks passed. The
clock report at the slow corner gives clk_root 1.924 to 2.631 ns (skew
0.490), clk_h 1.997 to 2.660 ns (0.447) and clk_q 2.029 to 2.472 ns
(0.222), with crossings up to 0.367 ns (clk_h to clk_root). At the fast
corner the skews are 0.246, 0.238 and 0.120 ns and the crossings reach
0.183 ns. clk_root's latest arrival leaves 0.069 ns to the 2.7 ns limit.

6. Not run, and weak points
---------------------------

- DRC had not ended when this was written. A second DRC run of its own
  (``signoff run --only drc``, four jobs, from 23:23 the next night) passed
  in 14,959 s with the SRAM macros as black boxes and density not checked.
- The correlation report and the power breakdown were not made from this
  run. ``make views`` built its hand-off views after the sign-off, and
  ``make abstract-test`` passed on them (worst interface difference
  0.110 ns, slow hold on fft_out_q[14]; LEF and GDS match).
- The setup miss is on a path that the ECO's own estimate put at 0.130 ns
  before it routed 81 nets again, so the ECO's reserve of 0.12 ns did not
  cover the new wires on this path.
- The SRAM output over its load limit was not seen by any stage of the
  flow, which runs no electrical repair after routing.
- Frame-buffer SRAM clock pins stay up to 1,136 um from their buffer, 400 um
  more than in run r27, and clk_root's latest arrival is 0.076 ns later.
- The testbench runs took 80 s in all in the sign-off run (about 50 s on a
  quiet machine), against the command's note of 40 s.
- The configuration race across a ring reset cannot be reached in
  zero-delay simulation, so the testbench checks it at the ports only, and
  that check passes on the RTL before the mend too.
- No testbench run moves pos by a PN420 look, and with THRESHOLD near 0 the
  looks can keep moving pos so that CONFIRM does not end; the model and the
  RTL agree on both.
- While the ring is in reset the status bus follows the core, and it stands
  still for the ring's first copy only by two clk_ring cycles of margin.
