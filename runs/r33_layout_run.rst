..
   -----------------------------------------------------------------------------
   r33_layout_run.rst
   Layout run r33, PN595 early lags, 20 picks and own signal
   -----------------------------------------------------------------------------

r33 Layout run
==============

Run r33 is ``make gds`` in a clean clone of commit 9ce6582, with eight
threads. Its RTL has the 48 early lags, the 20 picks and the keep rule of the
PN595 cancellation and the own signal of the spill pass in every PN595 frame,
but not the per-branch choice between the own signal and the relative spill
that commit 9414484 added (design review, finding S9). The run therefore
judges the flow on the new canceller and is not the layout for sign-off.

.. image:: images/r33_routed.png

The picture shows Metal2 to Metal4 of the GDS (``make picture-routed``).

1. Synthesis, placement and global route
----------------------------------------

Synthesis gave 111,158 cells and 4,161,933 um2 with synthesis buffers
(4,143,328 um2 for commit c194499 without the spill pass change, 4,118,650 um2
in run r32). The floorplan check read::

   FAIL  utilization            53.84% (target 52% within 0.5)

which ``signoff/pending`` lists. Every other floorplan item passed. Placement
and global route read::

   placement     clk_root  setup_wns -0.415  setup_tns -0.653  failing  12
   global route  clk_root  setup_wns -0.054  setup_tns -0.808  failing  31  hold_wns 0.261

The worst placed endpoints were the reset release into the send queue's
entries (control/send/entry_data), which the clock stage's repair meets. The
global route has no overflow (Metal2 45.5%, Metal3 45.8% of their
resources). A trial placement of commit c194499 had shown the canceller's new
keep compare (s3_value to s4_kept) at -0.33 ns on the placement estimate
behind a string of 16 rebuffer cells, which the global route stage's removal
of rebuffer chains addresses; it is not among the worst endpoints here.

2. Function and mutants
-----------------------

The sign-off command's function checks read as follows.

.. list-table::
   :header-rows: 1

   * - Checks
     - Commit
     - Result
   * - design, bench
     - 3ae8104
     - 14 of 14, 16 of 16
   * - mutants
     - 3ae8104
     - 26 of 30, control 15 of 20
   * - design, bench, coverage, mutants (CI dry run, four jobs, beside this run)
     - 9ce6582
     - design, bench and coverage pass, mutants 24 of 30

On commit 3ae8104 the check proved mutant 0 (begin_mode of chip_source
without reset) equivalent and drew mutant 30 in its place, which the clocks
run caught. The survivors are 9, 15, 26 and 28, and in the control draw 90,
91, 95, 101 and 102. On commit 9ce6582, in the CI dry run and in a second run
beside it, mutant 0 was not decided within the check's proof limit of 20 s
of CPU time and counted as a survivor, and so was mutant 4 of that draw
(multiplying of cfo_estimator held at 1 in the logic of multiply_done), which
gave 24 of 30. The outcome of the mutant check therefore rests on that proof
limit. The survivors were worked through the RTL, and none can change a
port in legal operation:

- Mutant 0: begin_mode is read only with begin_pass, which is 0 through
  reset, and the first edge after release loads begin_mode with the
  registers that read it. Only scan_en opens the pass gate earlier.
- Mutant 4 of commit 9ce6582: multiply_bit equals 13 only while multiplying.
  A k-induction proof with SymbiYosys on a copy of cfo_estimator passed, and
  failed on a copy whose counter stops at 13. The mutant alone holds the
  unreachable state (idle, counter at 13) as a fixed point, so no induction
  on it closes.
- Mutant 9: the flipped bit lies in the default arm of spill_header_read
  (pairings 2 and 3), which a spill pass never meets, since it starts only
  after its restoration has started. A check in a copy of tail_removal saw
  pairings 0 and 1 only over all twelve runs.
- Mutant 15: every reader of smp_b_q takes it with smp_b_valid, which is
  reset and loads with it.
- Mutant 26: accumulator 7 of the complex MAC is written half a cycle early
  with the same sum, and the read at the next edge takes the forwarded sum.
- Mutant 28: search_enable is read only with the tracker's evaluate, which is
  0 for two cycles after release, by which time it holds cfg_enable again.

These reasons come from reading the RTL and from the simulations and the one
proof named, and are not proofs of the mutants themselves. In the control
draw, survivor 102 (the canceller's rank queue never writing its second
entry) dropped or doubled only taps that are 0 after the clear in every case
of the bench, and case pn595_close, with echoes one and two samples behind
the main path, now catches it in the pn595 run (54 mismatches from fft_out
value 7560 on the mutated RTL, pass on the RTL), and a CI dry run on commit
ac46f95 counted it caught: 26 of 30 and 16 of 20 there. Survivor 101 (the spill
pass's coefficient ring turning once more in the power step) leaves every
rank on the multiplier once and only rotates the order of the taps, which
changes no sum, and all twelve runs on the mutated RTL matched the RTL's
logs line for line; it is reasoned equivalent, not proved. Survivor 91
(pass_end taking out_valid) was not studied again.

The testbench's PN595 phases on commit 3ae8104 read, against the channel::

   pn595_paths      A 999.0 dB (one path, exact)   B 37.6 dB
   pn595_sidelobes  A 63.2 dB                      B 57.0 dB
   pn595_dense      A 34.4 dB (17 paths)           B 27.5 dB (21 paths)
   pn595_strong     A 23.5 dB                      B 38.2 dB
   pn595_early      A 63.2 dB                      B 66.7 dB

and the restore run compares case pn595_strong with the model bit for bit.

3. Detailed route, ECO and final timing
---------------------------------------

The detailed route ended with 0 violations in about 1.5 h. The ECO passes
read::

   slow   before  worst slack max -0.4813  min -0.0258   after  max 0.1457  min 0.0549  (120 nets routed again)
   fast   before  worst slack min -0.0847                after  min 0.0305              (204 nets)
   shift  before  worst slack min -0.0246                after  min 0.0303              (65 nets)

Each pass's router report holds 0 violations. Once extracted, the final table
reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.144     -2.065       35      0.233
   clk_h           2.517      0.000        0      0.193
   clk_q           2.693      0.000        0      0.493

against -0.340 ns on 24 endpoints in run r32. All 35 failing endpoints are
enables of clock gate copies (``gate_copy_4057/GATE`` at -0.14 ns), and the
worst paths start at ``clocks/phase_count[0]``, the half-rate phase that
root logic takes from the divider counter, which reaches them through a
three-level fanout tree. The canceller's best-tap compare of run r32 is no
longer among them. As in run r32, the slow pass judged its edits on
estimated wires (0.146 ns), about 0.29 ns better than the extraction. The
next layout must time gate enables at the gate's early clock in the ECO, or
drive the phase to the gate copies from a register of their own.

4. Not run
----------

DRC, LVS, the sign-off command's layout and timing checks, the own clock and
scan checks and the hand-off views were not run on this database, since its
RTL is not the current one.
