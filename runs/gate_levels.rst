..
   -----------------------------------------------------------------------------
   gate_levels.rst
   Clock gates brought to one level
   -----------------------------------------------------------------------------

Clock gates on one level
========================

1. Design
---------

Every clock gate is a ``clock_gate`` wrapper around the kit's latch-based
gate (sg13g2_slgcp_1), whose latch is open while its clock is low. Before this
change the 16 accumulator gates of the complex MAC were clocked by the
MAC gate's output, and the combiner's result gate by the core gate's output.
These registers sat behind two gates in series, which run r08 found as a
latency spread in the root tree.

Each of these 17 gates is now clocked by clk_root and takes the AND of its
own enable and its parent's (``active & write_select[k]`` in the MAC,
``core_active & phase[0] & normal_valid`` in the combiner). The parent latch
and the child latch both sampled their enables in the same low phase of
clk_root, so one latch on the AND opens on exactly the same edges. With
scan_en high both forms are open.

2. Gate levels
--------------

The level of a gate is 1 when its clock pin is driven by a clock mux of the
clock generator or by a clock port, and one more than its parent's when it is
driven by another gate. ``make report-gate-levels`` elaborates the RTL in
``RTL_DIR`` with Yosys, flattens it, follows each gate's clock pin to its
driver, and fails when any gate is above level 1, has no single driver, or is
clocked by other logic. The gates by unit are listed below, with generate
indices folded.

.. list-table::
   :header-rows: 1
   :widths: 18 50 8 12 12

   * - Unit
     - Gate instance
     - Count
     - Level before
     - Level after
   * - complex_mac
     - ``mac.u_clock_gate``
     - 1
     - 1
     - 1
   * - complex_mac
     - ``mac.gen_accumulator[*].u_accumulator_gate``
     - 16
     - 2
     - 1
   * - combiner
     - ``combine.u_clock_gate``
     - 1
     - 1
     - 1
   * - combiner
     - ``combine.u_result_gate``
     - 1
     - 2
     - 1
   * - tap_ranker
     - ``lanes.u_tap_ranker.g_rank[*].u_rank_gate``
     - 32
     - 1
     - 1
   * - tap_ranker
     - ``lanes.u_tap_ranker.g_slot[*].u_slot_gate``
     - 32
     - 1
     - 1
   * - spill_pass
     - ``tail.u_spill_pass.g_descriptor[*].u_descriptor_gate``
     - 4
     - 1
     - 1
   * - spill_pass
     - ``tail.u_spill_pass.g_word[*].u_word_gate``
     - 6
     - 1
     - 1
   * - spill_pass
     - ``tail.u_spill_pass.g_write[*].u_write_gate``
     - 4
     - 1
     - 1
   * - spill_pass
     - ``u_cache_clock_gate``, ``u_head_offer_gate``, ``u_head_write_gate``,
       ``u_next_offer_gate``, ``u_ring_clock_gate``
     - 5
     - 1
     - 1
   * - restoration
     - ``tail.u_restoration.g_queue[*].u_head_gate``, ``u_tail_gate``
     - 4
     - 1
     - 1
   * - buffer_send
     - ``control.send.gen_entry[*].u_entry_gate``
     - 4
     - 1
     - 1
   * - buffer_bank
     - ``buffer.bank_a.u_stage_gate``, ``buffer.bank_b.u_stage_gate``
     - 2
     - 1
     - 1
   * - buffer_packer
     - ``buffer.bank_*.packer.u_even_gate``, ``u_word_gate`` (clk_h)
     - 4
     - 1
     - 1
   * - chip_source
     - ``lanes.u_chip_source.u_pass_gate``,
       ``g_slice[*].u_step_gate``, ``g_slice[*].u_preload_gate``
     - 9
     - 1
     - 1
   * - correlator_bank
     - ``lanes.u_pass_gate``, ``lanes.u_out_gate``
     - 2
     - 1
     - 1
   * - lane_group
     - ``lanes.g_group[*].u_group.u_broadcast_gate``,
       ``u_result_low_gate``, ``u_result_high_gate``
     - 12
     - 1
     - 1
   * - correlator_lane
     - ``lanes.g_group[*].u_group.g_lane[*].u_lane.u_low_gate``,
       ``u_high_gate``
     - 56
     - 1
     - 1
   * - header_correlator
     - ``search.correlator_a.g_segment[*].u_line_gate`` (4),
       ``search.correlator_b.g_segment[*].u_line_gate`` (2)
     - 6
     - 1
     - 1
   * - Total
     - 
     - 201
     - 17 at level 2
     - 0 at level 2

The ranker's ranks and the spill pass queue entries, which run r08 counted
among the nested gates, each sat behind one gate before the change already.
Their gates were left as they were.

On the RTL before the change (commit 25c89e9) the report failed as follows::

   combiner             combine.u_result_gate                                            2  combine.u_clock_gate
   complex_mac          mac.gen_accumulator[0].u_accumulator_gate                        2  mac.u_clock_gate
   ...
   gates at level 1   184
   gates at level 2    17
   FAIL  17 of 201 clock gates are clocked by another gate

On the changed RTL it passes::

   gates at level 1   201
   PASS  201 clock gates, every one clocked by the tree

3. Function
-----------

The function group of the sign-off command (lock, design, bench, coverage and
mutants) was run on both RTL versions, with two jobs before and three after.
The results follow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Before
     - After
   * - bench
     - 16 of 16
     - 16 of 16
   * - coverage
     - 3 of 3
     - 3 of 3
   * - mutants, all
     - 25 of 30 (bar 26)
     - 25 of 30 (bar 26)
   * - mutants, control
     - 18 of 20 (bar 14)
     - 18 of 20 (bar 14)

Both runs gave the same counts and the same five survivors in the full draw,
and the workload printed the same figures (frame_cycles 61,381,
estimate_cycles 9,709). The survivor in the accumulator bank still
inverts the clock of accumulator 7's gate, which now comes from clk_root in
place of the MAC gate, and holds the same sum in zero-delay simulation. The
mutant bar stays open as before. The lock check found no locked copy to
compare in either run and was not applicable.

The command was the following, with ``--out`` in a folder of its own::

   signoff run signoff/bight_sync.toml --only lock,design,bench,coverage,mutants -j 3

4. Timing
---------

The combined enable adds one AND in front of each child latch, and the MAC's
``active`` now loads 17 gate latches in place of one. Each unit was
synthesized alone by ``make unit-timing``, and its gate enable pins were then
timed with ``report_checks -to`` on every GATE pin, in the same session setup
as that target (slow corner, no wires, ports unconstrained). This query is
not part of the flow. The worst gate enable slack is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Before
     - After
   * - complex_mac
     - 7.19 ns (product_valid to the MAC gate)
     - 6.66 ns (partial_valid to accumulator gate 10)
   * - combiner
     - 5.79 ns (issue_b to the core gate)
     - 5.79 ns (issue_b to the core gate)

The MAC requests from the combiner and the tail removal (``c_req``,
``t_req``) reach these latches only in the block. They already fed the MAC
gate, and the worst setup path of run r09 (issue_b in the combiner to the
MAC operands) starts at the same flop. In every reachable state a write
select implies ``product_valid`` and a valid normalizer output implies the
normalizer's busy flag, so the parent term can be narrowed to those local
flops if the block's timing needs it.

5. Not run
----------

No synthesis, placement, clock tree or routing has been run on this RTL, so
the root tree's latency spread, insertion, skew and hold buffer count are not
remeasured. Gate simulation, equivalence and the other sign-off groups were
not run. The level report reads the RTL, not the synthesized netlist.
