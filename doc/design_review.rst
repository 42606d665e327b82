========================
Bight-SYNC Design Review
========================

1. Findings on the plan
=======================

The plan was reviewed before design work against the statement of work alone.
Every finding was shown with a concrete failing case, checked against the
plan and the kit, and fixed in the plan unless the table gives a reason for
none. Testbench runs are named by their ``+test`` argument. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A two-bit up-counter released from 00 raises clk_h on clk_root edge 1
       and clk_q on edge 2, where clk_h falls. Every clk_h to clk_q path then
       has 8.27 ns in silicon against 16.53 ns in the SDC.
     - High
     - Down-counter 00, 11, 10, 01 with clk_h on bit 0 and clk_q on bit 1.
       Root logic takes its phase from the same counter.
     - ``+test=clocks`` and the reset simulation
   * - R2
     - A spill pass that sums 32 scattered taps per header sample needs two
       unrelated body samples per clk_h cycle from one read path. With 32
       isolated taps it makes one MAC per clk_h, 32,768 cycles a branch, and
       the frame reaches about 90,000 cycles.
     - High
     - Tap by tap over blocks of 16 header samples, with 16 accumulators in
       the complex MAC.
     - ``+test=workload`` (frame_cycles at most 67,200)
   * - R3
     - In shift mode a 0 shifted into a reset synchronizer's last stage resets
       its domain in mid-shift and clears every chain of that domain.
     - High
     - With test_mode at 1 the reset synchronizers pass the pin to the flops,
       and the shift run holds both resets high.
     - Scan shift simulation of a 0011 pattern through every chain
   * - R4
     - The spill pass changes header k+1 in place, and restoration must read
       it as received. Started after the first estimate, it overwrote the
       samples before the same branch's rebuild, so every restored sample
       lost the spill.
     - Medium
     - Lane order first estimate A, rebuild A, first estimate B, rebuild B,
       then both second estimates, and each spill block waits for its
       restoration.
     - ``+test=restore``, ``+test=workload``
   * - R5
     - Matching the whole divider (flop and mux, about 0.7 ns) on the root
       path gave 2.4 to 3.0 ns of clk_root insertion against the limit of
       2.7 ns, and a 0.35 ns offset between trees in shift mode.
     - Medium
     - The root path matches only the bypass mux, the divided trees run
       about 0.4 ns later within their 3.0 ns, and a stage budget is set.
     - Clock report of the first clock-tree build at every corner
   * - R6
     - The unit estimates added to 33,400 cells at 32 lanes, so the sizing
       rule would pick 29 lanes and a partial lane group. The complex MAC
       needs about 4,100 cells, because the kit has no full-adder cell.
     - Medium
     - Estimates rebalanced to about 32,400 cells. Lane groups may be
       partial, an estimate takes ceil(512 / LANES) rounds, and the 28-lane
       frame is stated.
     - Cell count by unit at the first synthesis, and ``+test=workload`` at
       the chosen lane count
   * - R7
     - Every header was treated as PN945. PN420's m-sequence has 255 chips,
       so 511-chip rounds read 91 samples past the header. PN595 has no
       cyclic extension, so it has neither a CFO source nor a cyclic round.
     - Medium
     - Round length, lags and CFO method are specified by mode. PN420 uses
       255-chip rounds, and PN595 a linear correlation no longer than a PN945
       round.
     - ``+test=pn420``, ``+test=pn595``, ``+test=workload``
   * - R8
     - 511-chip rounds restarting on word boundaries took 512 cycles each, and
       with pipeline fill and the last write the estimate reached about
       8,230 cycles against 8,200.
     - Medium
     - A prefetch register holds the window's first word, so a round takes
       511 cycles. The last write overlaps the next pass, and estimate_cycles
       counts lane occupancy.
       As built, the frame buffer's TDM slots leave one cycle without a
       broadcast sample in each round, so an estimate spans 8,191 cycles
       while the lanes are occupied for 8,176. The prefetch input of the
       lane groups is tied off, and its select logic is left over.
     - ``+test=workload`` (estimate_cycles)
   * - R9
     - At PN945 the buffer overwrites the first sample of body k 55,472
       cycles after the frame start, while the frame's work runs longer. A
       late read of the body's start would return the next frame's samples.
     - Low
     - Body k is fully read before 55,472 cycles.
     - Testbench assertion in every run that no buffer word is overwritten
       before its last read
   * - R10
     - The clocks belong on the west edge, but the forwarded clk_q_out and
       clk_h_out sit on the north and south edges.
     - Low
     - None. The rule covers clock inputs, and a forwarded clock must reach
       its neighbor. The forwarded clocks keep clock names outside the data
       prefixes.
     - Floorplan check of pin sides

The budget check also lowered the 1024x64 read margin on clk_h from about
8 ns to about 5.7 ns once the wire and the bank mux were counted, which still
fits.

2. Findings of the second reading
=================================

A second reading of the changed plan worked the frame arithmetic through
sample by sample and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Cyclic-tail restoration added header k+1 as received to the body, and
       with it header k+1's own PN signal, which the rebuild did not remove.
     - High
     - The rebuild uses header k+1 chips for taps 0 to n and header k chips
       beyond, as c_H[(n - d) mod H], and restoration subtracts it from body
       plus header.
     - ``+test=restore``
   * - C2
     - The spill pass multiplied absolute taps by received samples, which
       already carry the main path, so the main path's phase and gain
       corrupted the spill.
     - High
     - g = h_i conj(h_0) / abs(h_0)^2 with delays taken from the main tap.
     - ``+test=workload`` (main tap with an arbitrary phase)
   * - C3
     - Lag 511 of a PN945 estimate is a false copy of lag 0, because the
       sequence period is 511.
     - Medium
     - Lags at or beyond the sequence period store 0 and are excluded from
       ranking, restoration and the spill pass.
     - ``+test=workload``
   * - C4
     - PN595 CFO from consecutive headers alone is ambiguous beyond +/-864
       Hz.
     - Medium
     - A coarse estimate from the two header halves is refined by the phase
       between consecutive headers.
     - ``+test=pn595`` at 1,728 Hz. The case for 1,000 Hz is generated
       but has no run of its own. The coarse estimate of the plan resolved
       1,728 Hz on only 40 to 55% of random channels, and finding F1 of
       section 5 replaces it.
   * - C5
     - Asserting rst_n could clear the divider asynchronously and send a runt
       pulse on the forwarded clocks.
     - Medium
     - The divider is cleared synchronously from rst_n through two flops
       without asynchronous clear.
     - ``+test=clocks``

3. Testbench runs
=================

The self-checking testbench has the runs below, each named by its ``+test``
argument.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Run
     - Content
   * - workload
     - PN945 frames with 32 isolated strongest taps and one full combining
       burst inside the frame, branch B four samples behind branch A,
       reporting frame_cycles, estimate_cycles, estimate_rounds and the lane
       count, and in every case run body B judged to start right after body A
       or once the lanes have done both branches' first estimates and rebuilds
   * - pn420
     - PN420 frames, channel, timing and CFO against the model
   * - slip
     - PN420 frames with timing corrections of +1 on branch A and -1 on
       branch B at one header, with the spill pass on, then a PN945 stream
       whose first sample is chip 600 of a header, judged by the CFO latency
       and value against the transmitted headers
   * - pn595
     - PN595 frames, CFO at 1,728 Hz, then one clean path on branch A and a
       noiseless five-echo channel on branch B, with bodies and responses
       judged in dB against the transmitted frames
   * - restore
     - Channel longer than the spill window, tail removal and restoration,
       with the input ending two samples after the last header sample
   * - reset_core
     - Core reset alone in mid-traffic, ring answering
   * - reset_ring
     - Ring reset alone in mid-traffic, core working on
   * - reset_both
     - Both resets together from a random state, at their minimum lengths
   * - reset_crossing
     - Each reset in every cycle of a transfer between clk_ring and the core,
       and sixteen ring resets stepped one root cycle apart around a CONTROL
       launch, with combining probed during each
   * - first_access
     - A transfer at every port in the first cycle after each reset ends
   * - ring
     - Every register, ring forwarding and the ERRORS set-wins case, the
       estimate figures read back to back in the first two frames, reads on
       every edge after two ring resets, and STATUS with branch A locked in
       PN420 and branch B in PN945
   * - clocks
     - Divider sequence, common rising edges after reset, no runt pulses

4. Open findings
================

The findings below came from the testbench, the reference model and the flow
runs after the RTL was written. Each one that is still open stands in the
pending list.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Case
     - Severity
     - Status
   * - A -1 timing slip puts body sample 3,779 and header k+1 sample 0 on one
       buffer location. The spill pass cleaned that location in place, and the
       RTL then sent the cleaned value as the last body sample and read it
       back as a spill source in later blocks, while the model used the
       received value (first difference at fft_out value 7,559).
     - Medium
     - Fixed in the specification, the model and the RTL. The spill pass
       leaves the shared sample as received, so the body send and every
       source read see one value in any order. ``+test=slip`` runs with the
       spill pass on.
   * - The CFO of a header is sent about 400 root cycles after the header's
       last sample (about 850 in PN595), since the angle unit is bit-serial.
     - Low
     - Bounded in the specification, finding F3 of section 5, and checked
       by the testbench.
   * - The PN420 and PN945 CFO from sign products over the cyclic extension
       reads about 65 to 70% of a 400 Hz offset in the reference model.
     - Medium
     - Fixed, finding F2 of section 5.
   * - The clock generator cannot sit beside the west pins as the floorplan
       places it. Held there, the tree builder clones the quarter-rate mux
       next to its far sinks, and the clone carries no generated clock (run
       r07).
     - Medium
     - The clock generator is placed with its loads. The divided trees then
       start about 2 mm into the block, and the clock report misses the
       insertion and skew targets (runs r06 and r08).
   * - Nested clock gates (MAC accumulators behind the MAC gate, combiner
       results behind the core gate) gave the root tree a latency spread of
       3.3 ns at the slow corner, which hold repair answered with about
       18,000 buffers (run r08).
     - High
     - Fixed. In the RTL every gate is clocked by the tree and takes its
       parent's enable in an AND. ``make report-gate-levels`` counts 201
       gates, all on level 1, where 17 were on level 2 before (run record
       "Clock gates on one level", section 2). Since run r22 the trees are
       built by the flow with every gate copy at the leaf level (finding
       K16), the root tree spreads 0.43 ns at the slow corner, and the final
       netlist holds 305 hold buffers.
   * - The divider flops are clocked ahead of every tree, and root logic read
       the phase from them, 3 ns before the root registers (run r09). Hold
       repair put six delay cells on the divider output, and setup then
       failed by 4.4 ns at global route.
     - High
     - Fixed in the RTL. Root logic takes the phase from a second counter on
       the root tree, released by the same divider reset.

5. Findings on the CFO estimator
================================

The CFO path was changed after the RTL freeze, and the changed design was
worked through on the channel set of the specification, section 4.3 (200
channels, seeds 1 to 200). Figures come from ``python3 model/check_model.py
cfo_set``, run on the model before and after the change. The findings are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - PN595 at +1,728 Hz. The coarse value from two 128-chip sign
       correlations picked the right 1,728 Hz branch on 96 of 200 channels
       (-1,728 Hz: 100, +1,000 Hz: 137), so the refined value left the
       receiver one ambiguity step off.
     - High
     - The header is despread with its own chips on the located main path
       and summed at full precision in halves [0, 297) and [298, 595). The
       refinement uses the window angles of consecutive hits. All 200
       channels resolve at each offset, with a bias of -4.7 to -2.5 Hz and a
       spread of 0.9 to 1.6 Hz.
     - ``cfo_set`` in the model check, ``+test=pn595`` (seed 1 by rule)
   * - F2
     - PN420 at +400 Hz read a bias of -104.5 Hz and a spread of 222.1 Hz,
       and PN945 -114.7 Hz and 192.1 Hz, because the sign products over the
       cyclic extension are hard-limited.
     - Medium
     - Two windows of one sequence period each on the despread header, lag
       83 (PN420) and 217 (PN945). Bias -5.1 Hz and spread 36.4 Hz (PN420),
       -3.8 Hz and 13.7 Hz (PN945). At -1,728 Hz the spread grows to
       71.3 Hz and 36.6 Hz, because the offset turns the echoes' sidelobes
       within a window. The limits hold for echoes within the prefix only.
     - ``cfo_set``, ``+test=pn420``, ``+test=slip``, ``+test=workload``,
       ``+test=restore`` (RTL against the model)
   * - F3
     - No latency was specified for the CFO, and the RTL sent it about 400
       and 850 root cycles after the last header sample.
     - Low
     - Bounded at 400 root cycles (436 for a refined PN595 value). Window 1
       is angled while window 2 is summed, so one angle and one multiply
       follow the last sample. A latency probe on the RTL in the pn420 and
       pn595 cases read 392 and 396 cycles, and 428 for the refined value.
     - Every testbench run that gives a CFO counts the clk_q_out cycles
       from the capture of sample hs+H-1 to the rise of fe_cfo_valid. The
       runs read 98 to 99 cycles, and 107 for the refined PN595 value.
   * - F4
     - PN420 at -1,728 Hz, seed 88. A search metric of exactly 200 at a
       partial header (sample 110) starts a CONFIRM that fails, so the lock
       comes one frame late and the second header event has no estimate.
     - Low
     - None in the CFO path. It is a header search behaviour and counts
       against the 99% rate of the channel set.
     - ``cfo_set`` lists the seed


6. Findings of the closure runs
===============================

Run r09 was routed and signed off in full, and its records, constraints and flow
scripts were read against the specification's targets. The findings below came
from that reading and from the runs that followed it (r10 to r24). Each row
names the change and the check that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The final netlist's comparison with the RTL failed on 2,086
       registers' next states (run r09). The RTL held registers that
       synthesis ties to a constant or merges with another (bit 4 of the
       tap ranker's probe equal to bit 3 of its mask, sign copies, bank
       slot copies, constant pass bits), and the check treats a register
       without a partner as a free input.
     - Medium
     - 169 register bits were removed from the RTL, function unchanged.
     - The rtl check passes on the routed netlist of run r14.
   * - K2
     - clk_h_out was driven from the clock generator and left the block
       2.3 ns ahead of the south interface registers, so every south input
       missed hold by up to 2.31 ns and hold repair added 5,305 buffers
       (run r12).
     - High
     - Each forwarded clock port is fed by a tap on its own tree at the
       interface registers' mean arrival (stage ``clock_balance``).
     - Input hold of the south and north ports at sign-off passes in run
       r14. Hold repair also timed both corners in one session, where the
       divided and forwarded clocks take the other corner's latency, so it
       is now run at one corner per session: 1,082 hold buffers in r14
       against 5,316 in r12.
   * - K3
     - The tree builder's stock trees and hand padding gave clk_root 3.88 to
       5.21 ns of insertion and 0.90 ns of skew at the slow corner (run
       r09), against 2.7 and 0.6 ns.
     - High
     - Trunk from the west pin, clock generator at the middle of the core,
       every gate on one level and copied per register cluster (runs r10
       to r12). Insertion and skew still miss their limits.
     - ``make own-clocks-slow`` and ``own-clocks-fast``, listed in the
       pending list.
   * - K4
     - The flow's final table read -0.16 ns at the nominal extraction where
       sign-off read -0.595 ns at its maximum RC (run r09).
     - Medium
     - Estimates are scaled to sign-off's maximum and minimum RC, and the
       ECO stage and the final table read the extraction scaled the same
       way.
     - The final table read -0.775 ns and sign-off -0.756 ns on run r14.
   * - K5
     - 93 nets broke the antenna rule after detailed routing (run r09),
       and a detailed route on a routed database read back was believed to
       stop with DRT-1010.
     - Medium
     - Antenna repair and routing repeat within the first detailed route.
       The ECO's DRT-1010 came from its own extraction, which rewrites every
       routed wire from the driver so that a pin end after a bend reads as
       a diagonal, and not from the read-back. The ECO now keeps the
       router's wires through the extraction and routes again only the nets
       whose cells or pins changed (1,619 to 0 violations on a copy of run
       r14's database, where the old script left 1.39 million).
     - The antenna check of sign-off passes on run r14. The ECO on run
       r17's database (r17e) is recorded in the run r17 record.
   * - K6
     - 280 pins broke electrical limits (run r09): fanout on clock pins where
       delay chains were removed, SRAM outputs at the fast corner and long
       write data nets at the slow corner.
     - Medium
     - Electrical repair at both corners with 20% margins after placement
       and the tree, on the global route without the smallest buffer, and
       in the ECO stage at the extracted RC.
     - The electrical check of sign-off, run r14: 65 slew, 1 load and 21
       clock fanout pins remain, listed in the pending list.
   * - K7
     - The scan enable nets to the clock gate copies were repaired on the
       global route, and the antenna diodes of the detailed route then
       loaded them further. One buf_2 drives 63 pins, and 67 gate copies
       see 3.2 ns of slew at their scan enable against 2.507 ns (run r17).
     - Low
     - None yet. The nets are timed only in the shift mode at 25 MHz, and
       the driver must be resized on the routed database. The flow's
       ``repair_design`` leaves them while ``scan_en`` is under case
       analysis (trial r18e).
     - The electrical check of sign-off, listed in the pending list (127
       pins on run r18).
   * - K8
     - The antenna rounds of the detailed route stop after three rounds,
       and one clock gate input (``gate_copy_591``, Metal3, ratio 209.6
       against 200) was left over the ratio after its third round (run
       r17).
     - Low
     - None yet. The stage reports the net in ``5_2_antennas.rpt`` but
       does not fail on it.
     - The antenna check of sign-off. On run r18 the rounds found 63, 6, 2
       and 0 nets, and the check passes.
   * - K9
     - The clock fanout misses were thought to come from the removal of
       delay chains (finding K6). On runs r14 to r17 all clock pins over
       the limit come from the tree builder, which buffers a branch only
       every 500 um: the clk_ring root drives 32 leaf buffers and eight
       third-level buffers of the register tree drive 16 each.
     - Medium
     - The tree stage splits every tree buffer over the limit into copies
       of its own type, each driving a group of nearby loads (after run
       r17). Tried from the r16 database to the end of the tree stages, no
       clock driver exceeds 8 loads, with 0.03 ns more slow-corner
       insertion and skew.
     - The fanout check of sign-off on run r18 finds no clock pin over the
       limit.
   * - K10
     - The netlist reset simulation read its SDF from the nominal
       extraction, so at the fast corner the forwarded clocks left 0.15 ns
       later than the timing model says (run r17).
     - Low
     - The SDF is written from the corner's own extraction at sign-off's
       RC, as the timing models are.
     - ``make reset-clocks-report`` on run r17. The models' forwarded
       arrivals lie within 0.02 ns of the simulated delays at both corners.
   * - K11
     - The ECO's slow pass left 33 clock nets open and 71 clock wires under
       the Metal4 and Metal5 minimum area, and its fast pass's detailed
       route stopped on the same nets with DRT-0206 (run r18). All 27 nets
       of that stop carry the ``clock_trunk`` non-default rule. A slow pass
       that routed only 87 nets again (trial r18e) changed the wires of all
       79 nets under that rule and left 31 of them open, while the wires
       that the stage keeps through its extraction and puts back came out
       unchanged (the DEF of the detailed route, written before and after,
       is the same). The stage's incremental routes therefore rewrite the
       non-default-rule nets. The ECO's fanout buffers were also judged
       without parasitics on their new nets and cost 0.85 ns of setup once
       routed.
     - High
     - The ECO stands outside the chain to the GDS again, and the GDS is
       built from the detailed route. An incremental global route with no
       change leaves the DEF unchanged. A detailed route on the unchanged
       database starts from 61 Metal4 spacing violations that the first
       route did not leave, moves the wires of 37 of the 79
       non-default-rule nets and drops the taper of the pin vias on all 79.
       With the rule taken off those nets for the route and put back after
       it, the route starts from 10 violations and moves the wires of 8
       nets, but it writes every segment of the 79 as tapered, that is at
       the default width. Neither keeps the trunks as they were routed. Trial
       r19e routes every non-default-rule net again from its guides in both
       passes: on run r18's database both detailed routes ended clean, no
       net is open and hold passes at every corner, but setup lost 0.80 ns
       to the slow pass's fanout buffers, so the ECO stays outside the
       chain.
     - The routing and LVS checks of sign-off on the slow pass's database
       of run r18, trial r18e, and the routing and slack checks on trial
       r19e.
   * - K12
     - The tree stage copies each clock gate once per cluster of registers,
       and every copy joins its gate's scan enable net. One ``buf_2`` then
       drove 47 pins, and 127 scan enable pins were over the slew limit at
       3.198 ns (run r18). The repairs after the tree hold ``scan_en`` under
       case analysis and skip those nets.
     - Medium
     - The tree stage repairs the copies' nets with the mode pins free,
       holding every clock net, right after the copies are placed.
     - Sign-off's electrical check on run r19: no pin over the slew limit.
   * - K13
     - Placement repair left the frame buffers' write-mask pins at 13 loads
       on one buffer, over the kit's fanout limit of 8 (run r18, 11 pins).
     - Low
     - The placement repair stage splits the macro pins of every non-clock
       net over 8 loads into groups of eight behind buffers of their own.
       Clock nets are left to the tree stage, since a first version split a
       frame buffer clock net and stopped the tree stage.
     - Sign-off's electrical check on run r19: no pin over the fanout
       limit.
   * - K14
     - The spill pass divider read its operand through a 33-bit mux on
       ``i_finished``, whose fanout over loads up to 1.1 mm apart took
       3.0 ns of the 7.8 ns path, and setup missed by 0.154 ns (run r18).
     - Medium
     - The operand is a register, loaded with the I part with the product
       and with the Q part when the I part is done, so the divider reads
       the same values on the cycles it starts.
     - The bench (16 of 16) and the equivalence and RTL checks of run r19;
       setup passes at sign-off.
   * - K15
     - The ECO's electrical repair counts antenna diodes as loads, while
       sign-off counts them as capacitance only. On run r19's routed
       database 32 signal nets have more than 8 loads only through their
       diodes. With the ECO in the chain (run r20) the slow pass buffered 22
       nets for fanout, judged the new nets without parasitics, and setup
       fell from 0.178 to -2.236 ns on 116 endpoints.
     - High
     - The ECO runs no electrical repair, since the stages before it meet
       the limits and sign-off finds none over on the routed block. Setup is
       repaired by sizing and pin swaps only, and hold by buffers, with one
       delay cell at each endpoint that the hold repair leaves under 10 ps.
       Both passes are in the chain to the GDS again.
     - Trial r21e on run r19's detailed route (fast corner hold -0.003 ns
       on one endpoint before the delay cells) and closing run r21.
   * - K16
     - The clock trees of run r21 missed the insertion limits at the slow
       corner (clk_root 2.186 to 3.276 ns, clk_h 2.485 to 3.362 ns). The
       stock tree builder put seven buffer levels above the clock gate
       copies and two more below each copy, and the balancing chose its
       delay cells on placement estimates that use the kit's clock wire
       value, about four times Metal5's resistance. Those read the trees 0.3
       to 0.7 ns later than after routing, and the cells put on the latest
       branches added 0.38 and 0.77 ns.
     - High
     - The synchronous trees are built by the flow from their muxes with
       equal-count groups of at most eight, so that every branch has the same
       number of levels, and each clock gate copy drives at most six
       registers in place of a leaf buffer. Clock wires are estimated with
       Metal5's values, and the balancing measures arrivals on a global
       route.
     - The project's clock report on trial t22's global route and on the
       final database of closing run r22 (clk_root 1.934 to 2.580 ns,
       clk_h 2.004 to 2.638 ns, clk_q 1.828 to 2.075 ns, crossings within
       0.465 ns).
   * - K17
     - In shift mode the dividers are bypassed, so clk_h and clk_q lose the
       divider flop's 0.46 ns against clk_root. With the trees of run r22,
       clk_h to clk_root paths that met hold in functional mode missed it in
       shift mode at the fast corner, by up to 0.009 ns on 8 endpoints, and
       the ECO repaired hold in functional mode only.
     - Medium
     - A third ECO pass repairs the fast corner's hold in shift mode on the
       result of the fast pass, with a reserve of 0.07 ns.
     - Trials r22s and r22s2 on run r22's database (sign-off's slack
       check). Closing run r23 stopped in this pass (finding K20). Without
       it, trial r23p missed by 0.0059 ns on 8 endpoints, and with a 0.03 ns
       reserve trial e23s passed (0.019 ns). Closing run r24: sign-off's
       shift-mode hold at the fast corner 0.0007 ns.
   * - K18
     - A clock gate copy drives its registers directly, and the gate cell
       has one strength. In run r22 the 31 copies whose registers spanned 86
       to 110 um in half perimeter drove 153 clock pins at up to 188 ps at
       the typical corner, against sign-off's 150 ps.
     - Medium
     - The tree stage keeps each copy's registers within 60 um of half
       perimeter as well as six registers, which took the copies from
       4,790 to 6,032.
     - Trial t22b on the global route (12 gate-driven clock pins over
       150 ps on that estimate, against 549 for run r22's trees on the same
       estimate and 153 after routing). Sign-off's clock check passed 28 of
       28 on trial r23p, the routed trees of run r23.
   * - K19
     - With the copies of finding K18, clk_root reached 2.742 ns at the
       slow corner after routing in run r23, against 2.7 ns (2.676 ns on the
       global route). The tree stage cuts each level at equal counts, and
       some cuts fell across gaps between clusters: one level-4 buffer sat
       at the north edge with three of its loads 330 um south, and one
       level-5 buffer drove a leaf buffer 300 um from its other seven loads.
       Those two groups were 0.15 ns later than any other column of the core.
     - High
     - Each level is cut within an eighth of the equal count, where the
       larger of the two boxes has the smallest half perimeter. On the
       global route of the same placement clk_root then reads 2.008 to
       2.567 ns (skew 0.341 ns) and clk_h 2.078 to 2.731 ns.
     - Trial t23g (runs/r23_closing_run.rst, section 5). Closing run r24,
       the project's clock report on the final database: clk_root 1.890
       to 2.567 ns, clk_h 1.996 to 2.790 ns (skew 0.578 ns), crossings
       within 0.453 ns.
   * - K20
     - The ECO's shift-mode pass put 112 hold buffers in the middle of the
       block, where the clock generator, the trunk nets and the 58 nets under
       the trunk rule (routed again in every pass) meet. Legalization moved
       their neighbors, the incremental global route of 797 nets stopped on
       congestion (GRT-0116), and with overflow allowed the detailed route
       refused the guides (DRT-0352). With the unchanged cells locked, 282
       nets were routed clean, and the route after the antenna repair
       stopped on DRT-0352 again.
     - High
     - Unchanged cells are locked while the ECO legalizes, and the
       shift-mode pass keeps a reserve of 0.03 ns, so it put in 17 buffers
       and 93 nets were routed again, clean.
     - Closing run r23, trials s23 and e23s (sign-off's slack check passed
       in both modes at every corner). Closing run r24: the three passes
       put in 1, 4 and 6 buffers and routed 128, 64 and 112 nets again,
       with no router violation.
   * - K21
     - The ECO's fast pass routes its nets again after the slow pass, and
       the nets under the trunk rule with them, so the clocks and wires of
       the slow pass's repair change. In run r23 the slow corner's setup
       fell from 0.026 to -0.032 ns by the flow's figures (-0.053 ns at
       sign-off, 75 clock gate enables).
     - Medium
     - The ECO's setup margin is 0.12 ns. From 0.119 ns the fast pass took
       setup to 0.033 ns, and sign-off read 0.016 ns.
     - Trial e23. Closing run r24: 0.13 ns after the slow pass, 0.037 ns
       in the final table, 0.025 ns at sign-off.
   * - K22
     - The final stage wrote its fast-corner copy of the extraction with the
       ratio of the fast to the slow factor, but ``adjust_rc`` scales the
       extracted values and not the last adjusted ones. The copy of run r24
       was at 0.80 of the nominal RC instead of 0.89, and the own fast
       reports, the fast timing model and the fast SDF were read from it.
       On run r24's worst shift-mode hold path it read 0.04 ns, where
       sign-off read 0.0007 ns.
     - Medium
     - The fast factor is given against the nominal extraction, and the
       views stage reruns when either copy changes.
     - Run r24's final stage run again on its ECO database with the fix
       (database and netlist unchanged), own checks, views and the abstract
       test run again (runs/r24_closing_run.rst, section 5).
   * - K23
     - The flow scaled resistance and capacitance together by 1.11 and
       0.89, while sign-off keeps the nominal extraction's resistance and
       scales every capacitance by 1.12 and 0.88. At the fast corner the
       flow's wires were therefore faster than sign-off's, most on the long
       clock paths into a capture register. On run r24's final database the
       flow read setup at the slow corner 0.012 ns above sign-off and hold at
       the fast corner 0.010 ns (functional) and 0.016 ns (shift) above it,
       so the ECO's 0.03 ns reserve in shift mode was nearly all spent by
       the difference (sign-off: 0.0007 ns).
     - Medium
     - The ECO passes and the final stage write their corner copies as
       sign-off does, nominal extraction with the SPEF's capacitance unit at
       1.12 or 0.88. The copies are then the same as sign-off's, and the two
       timers agree to 0.1 ps at the ten worst endpoints of every check,
       mode and corner. The estimates before routing keep 1.11 and 0.89
       (specification, section 7.7).
     - Run r24's database with the new copies (runs/reports/r24_correlation.rpt).
       Closing run r26: the same agreement (runs/reports/r26_correlation.rpt),
       setup 0.080 ns at the slow corner in the flow's final table and at
       sign-off.
   * - K24
     - The half and quarter trees are balanced against the root tree with
       the divider flop's clock to output in their path. In shift mode the
       bypass skips the flop, so clk_h and clk_q reached their registers
       0.14 ns (fast) to 0.31 ns (slow) before clk_root. Run r24's worst
       shift-mode hold at the fast corner was a clk_h to clk_root crossing,
       buffer/bank_a/p0_rdata[10] to the spill pass's stored_word[10], with
       the launch at 0.745 ns and the capture at 1.135 ns through a gated
       branch of the root tree, and a data path of 0.32 ns (0.0007 ns).
     - Medium
     - Each bypass input takes one sg13g2_dlygate4sd1_1 (0.12 ns fast,
       0.28 ns slow) in place of the divider flop, so shift mode keeps the
       functional alignment of the trees. The cell is placed beside its mux
       after placement.
     - Closing run r26: the shift-mode repair before routing put in 1 hold
       buffer (run r24: 82). The launch of the same path arrives at
       0.831 ns and its capture at 1.114 ns, and the path reads 0.1215 ns.
       Sign-off's worst shift-mode hold at the fast corner is 0.032 ns, the
       ECO's reserve.
   * - K25
     - The tree's count-balanced cuts put a lone group with a branch far from
       it. In run r24 the half-rate reset synchronizer's leaf buffer
       (x = 1,988 um) hung on the branch of the two inner western frame
       buffers, 950 um east of its buffer, and three leaf buffers of the
       combiner's delay line hung 780 to 810 um from the eastern frame
       buffers' branch. The synchronizer's registers were the latest of clk_h
       (2.790 ns, skew 0.578 ns against 0.6 ns).
     - Medium
     - A node more than 300 um from its buffer moves to the nearest buffer of
       the same level within half that distance, where there is room, and
       the buffers that changed are placed again (specification, section
       7.3). On run r24's placement five leaf buffers moved, the
       synchronizer's from 1,177 um to 159 um (trial t25b).
     - Closing run r26, the project's clock report at the slow corner on the
       final extraction: clk_h 1.978 to 2.497 ns (skew 0.305 ns, run r24:
       0.578 ns), clk_root skew 0.416 ns (0.470), crossings within 0.373 ns
       (0.453). Weakness left: the moves and the new placement are done in
       one pass, and the buffer of the one delay-line leaf that stayed moved
       east with the frame buffers' pins, to 1,043 um from it; that leaf
       holds the latest clk_h register (2.497 ns). The move now repeats
       until no node moves. In closing run r27 it took three passes on
       clk_h, and the nodes that stay over 300 um are listed in the tree
       stage's log: the eight frame-buffer SRAM clock pins at 729 to 730 um
       from the buffer that each macro pair shares, two gate copies at 355
       and 363 um and three leaf buffers at 338 to 351 um.
   * - K26
     - The global route stage's setup repair can stop on one endpoint of a
       deep arithmetic cone. In run r25, whose placement equals run r24's,
       it started from the same -0.905 ns and stopped after 369 moves with
       mac/product_i[32] at -0.458 ns (RSZ-0062), where run r24's repair
       had reached 0.003 ns. A path of 24 gates and a long wire with the
       launch clock 0.29 ns after the capture clock leaves the ECO's sizing
       too little to recover.
     - High
     - A second repair call starts afresh from the repaired state. On run
       r25's database it closed the endpoint with two buffers and one pin
       swap, and the global route's table read -0.015 ns on 4 endpoints
       (trial t26). Run r25 was stopped in its detailed route.
     - Trial t26 and closing run r26.
   * - K27
     - Port budgets take their reference register, one near the mean clock
       arrival of the port registers, when the SDC is read. The ECO, the
       final stage and the views read the SDC before the extraction, so the
       register was chosen on unannotated arrivals. On run r26's final
       database the functional mode's scan port paths at the fast corner
       read 0.076 ns apart from sign-off's, all other endpoints agreeing.
     - Low
     - The views, the final stage's table and the correlation report read
       the SDC after the parasitics, and then agree with sign-off on every
       endpoint. The ECO still reads it first, because a change there moves
       the database and needs a closing run of its own. Its port paths have
       3.2 ns of setup and 0.03 ns of hold or more at the fast corner. The
       ECO now reads the SDC after its extraction as well.
     - Run r26's database, views and correlation report run again with the
       fix (runs/r26_closing_run.rst, section 6). Closing run r27 ran the
       ECO with the SDC after its extraction, and the flow's final table
       equals sign-off's at every check, mode and corner
       (runs/reports/r27_correlation.rpt). The ECO's own port figures were
       not compared endpoint by endpoint.
   * - K28
     - The gate copies of finding K18, each driving at most six registers,
       keep the whole tree above them switching on every root cycle, while
       the registers behind them are idle most of the time. Workload power
       rose from 87.1 mW (run r18) and 88.8 mW (run r21) to 96.2 mW with
       4,790 copies (run r22) and about 102 mW with 6,032 copies (runs r23
       to r26), against the specification's 87.0 mW. On run r26's final
       database the 852 ``buf_16`` of the root tree's last group level draw
       24.4 mW, the copies 12.9 mW and the 783 ``buf_8`` leaf buffers
       10.0 mW (runs/r26_power.rst).
     - High
     - The last group level and the ungated leaf buffers are sized to their
       load, ``buf_4`` in both (specification, sections 7.3 and 7.8).
       Gating subtrees in place of leaves removed two thirds of the copies
       but added a root level and read clk_root at 2.805 ns on the global
       route (trial t27b), so it is not taken.
     - Closing run r27: 84.1 mW at sign-off, 83.7 mW by the flow's
       estimate, with the tree buffers at 19.0 mW against 36.8 mW
       (runs/r27_closing_run.rst, section 5).
   * - K29
     - The enables of the gate copies reach them through two buffer trees.
       On run r26 the ten worst setup paths at sign-off run from
       combine/issue_b to copies of the complex MAC's gates (0.080 to
       0.100 ns), with about 6.8 ns of the 8.27 ns period in the enable's
       fanout trees. Every copy added for skew lengthens them.
     - Medium
     - None in release 1.2: the sizing keeps the copies and their enables
       as in run r26. Fewer copies, or an enable registered near its gates,
       would shorten the paths.
     - Closing run r27: setup 0.084 ns at sign-off at the slow corner,
       its worst endpoint the enable of gate_copy_3868, launched by the
       phase counter. The enable paths keep their fanout trees.
   * - K30
     - The release run of release 1.1 started during run r26's sign-off,
       before run r26 had written its record, and compared the record with
       run r24's, so it failed on a record that was not the release's.
     - Low
     - The release run starts only after the closing run's record is
       committed, from a clone of that commit, on the closing run's
       database (README, section on releases).
     - The release run of release 1.2 (open).
   * - K31
     - Releases 1.0 and 1.1 were named by git tags, which do not reach the
       landed repository, and the README and the release note of 1.1 said
       that it was tagged.
     - Low
     - The README's Releases table names each release by its commit, run
       and verdicts, and each release note names its commit.
     - README and release notes 1.0 and 1.1 as committed.
   * - K32
     - The repair at the global route holds capacitance to 20% under the
       limits on estimated wires, and one routed SRAM output of run r28
       (buffer/bank_b/gen_macro[2].memory/macro/A_DOUT[5], one load) came
       out at 71.6 fF against 64 fF at the slow corner. The ECO ran no
       electrical repair, so sign-off failed on that pin in both modes.
     - Medium
     - The ECO's slow pass reads the capacitance violators on its own
       extraction and puts one buffer beside each such driver, which takes
       all its loads. The general repair stays out of the ECO (K15).
     - Trial e28 on run r28's detailed route (the pin buffered, none over
       after the pass) and layout run r29.
   * - K33
     - The ECO's setup repair drops the extracted parasitics of each net
       that it changes, and with no estimate behind them those nets read as
       wire-load nets. In run r29 the slow pass read 0.092 ns after sizing on
       the coefficient divider, whose xor2_1 drove 140 fF at 2.3 ns of slew,
       and its routed result read -0.521 ns, though the new wires added only
       16 fF.
     - High
     - The slow pass estimates changed nets from the placement, and puts one
       buffer beside every driver slower than 0.8 ns on a path under the
       setup margin, as for the capacitance patch (K32).
     - Trial e29 and layout run r30: 0.033 ns after the slow pass's routes,
       0.031 ns at sign-off.

7. Findings on the power plan
=============================

The power plan of the specification, sections 7.3 and 7.8, was read once
against the statement of work before its first run, by a reader who had not
written it, from the specification, the tree and balance scripts, run r26's
power breakdown and records, and the kit's Liberty tables. Trials t27, t27b
and t28 had been run on run r26's placement before that reading. The reading
stopped at three serious and two minor findings. Each row below names the
fix taken into the plan and the run that settles it.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - P1
     - The first plan made every last-level buffer with eight nodes or fewer
       a ``buf_4``, however far apart the nodes lay. In trial t28 eight
       frame-buffer SRAM clock pins stood 729 to 730 um from the buffer that
       they share, about 1,460 um of wire and 200 to 250 fF. A ``buf_4``
       gives 0.214 ns of slew at 200 fF at the typical corner against the
       150 ps limit, and no later stage repairs a clock net's slew.
     - High
     - The last-level buffer is sized after the far-node moves and the
       fanout split, by its pins and the spanning tree of its wire: a
       ``buf_4`` within 100 fF, the ``buf_16`` above it and on every net
       with an SRAM clock pin.
     - Closing run r27: 860 of 898 last-level buffers sized, 38 kept, and
       sign-off's electrical check passed 19 of 19 items, clock-pin slew
       included.
   * - P2
     - The plan's 0.09 ns for a ``buf_4`` on the last level is short. At the
       slow corner it is 0.267 and 0.314 ns at 80 and 120 fF against 0.162
       and 0.174 ns for a ``buf_16``, and its slower edge adds 0.02 to
       0.05 ns to the gate copy below it. From trial t28's 2.606 ns the
       global route comes to about 2.71 ns, and the crossings to about
       0.54 ns from 0.441 ns.
     - High
     - The budget is given over the load spread (specification, section
       7.8), the load bound of P1 keeps the heavy groups at ``buf_16``, and
       a run is taken on past the global route only at 2.68 ns or less on
       clk_root and 0.5 ns or less at the crossings.
     - Closing run r27. On its global route clk_root read 2.656 ns and the
       worst crossing 0.517 ns, 0.017 ns over the bound, and the run was
       taken on because the crossings of run r26 fell by 0.04 ns from the
       global route to the routed figure. On the final extraction clk_root
       reads 1.868 to 2.555 ns and the crossings reach 0.467 ns at the slow
       corner (runs/r27_closing_run.rst).
   * - P3
     - Finding K29 says that the sizing leaves the gate-copy enable paths as
       in run r26. Their launch passes a copy of combine/u_clock_gate and
       their capture does not, so the slower edge and the derate on the
       larger unshared delay take about 0.04 ns of run r26's 0.080 ns.
     - High
     - None before the run: the global route's setup repair and the ECO
       take these paths first. An enable registered near its gates is the
       fix if they miss.
     - Closing run r27: the ECO's slow pass started from -0.2024 ns on
       gate_copy_4670/GATE (run r26: -0.0723 ns) and reached 0.1328 ns, and
       sign-off's setup at the slow corner is 0.084 ns (run r26: 0.080 ns),
       its worst endpoint a gate copy's enable.
   * - P4
     - The forwarded clock's tap took the master of the first load on its
       branch, which the plan makes a ``buf_4`` on clk_q. As a ``buf_4``
       the tap would drive the 1.3 mm to the clk_q port buffer in about
       0.42 ns at the slow corner against 0.20 ns, after the north
       interface's registers.
     - Medium
     - The tap is always a ``buf_16``.
     - Closing run r27: ``clk_q_out`` arrives at 1.90 ns and ``clk_h_out``
       at 2.30 ns at the slow corner (run r26: 1.92 and 2.27 ns), and
       sign-off's clock and slack checks pass.
   * - P5
     - The plan's 2.6 mW margin is the flow's, and the limit is sign-off's.
       Sign-off read 0.4 mW more on run r26, so the margin is 2.2 mW. The
       specification's 87.0 mW is not among the locked limits, so
       sign-off's power check passes at any figure.
     - Medium
     - The margin is stated as 2.2 mW. The limit is held by the project:
       until sign-off's figure is at most 87.0 mW a power row stands in the
       pending list with its figure.
     - Closing run r27: 84.1 mW at sign-off, 83.7 mW by the flow's
       estimate, so the row was taken out of the pending list.

8. Findings on the mends of the search, PN595 estimate and schedule
===================================================================

Three changes of the architecture were read once against the statement of
work by a reader who had not made them, from the specification and the
reference model: the PN595 tap floor (sections 4.4 to 4.8), the search
look-back (section 4.2) and the frame schedule in which rebuild B,
restoration B and body B no longer wait for spill pass A (sections 5.2, 5.3
and 6.2). The restoration span of section 4.6 was added after that reading
and was not part of it. The reading recomputed the sidelobe figure, the
floor's margin, the peak values of the search and the cycle figures, and
reported the six findings below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - M1
     - PN945 with the first sample 600 samples into a header and a timing
       slip of +1 or -1 in the first body. SEARCH stops on the partial peak,
       the look-back at pos + F - P falls one sample beside the true peak
       (M = 14 against 510), and CONFIRM locks on the partial peak of the
       next header, 511 samples late, in 40 of 40 seeds.
     - High
     - Each look takes the best of the three samples around its sample, as
       CONFIRM's own evaluation does (section 4.2).
     - Testbench run slip, whose PN945 phase starts at chip 600 with slips
       of +1 and -1 in the first body.
   * - M2
     - At 28 lanes with the burst in spill pass B, spill pass B starts when
       ranking B ends (29,146 cycles), after spill pass A, and the frame
       comes to 62,799 cycles, not the 60,258 of the MAC path.
     - Medium
     - Section 5.3 gives both paths and the 28-lane row the lane path.
     - Workload run, frame_cycles.
   * - M3
     - PN595 with the five-echo channel of 0.3 echo power: two to four
       paths fall under the floor and their share of header k+1 stays in
       all 255 restored samples, so restoration made body samples 0 to 254
       worse than as received in 38 of 40 channels.
     - Medium
     - Restoration in PN595 ends at the last kept lag (section 4.6), so the
       body beyond the channel stays as received. The five-echo channel with
       noise was not worked again after that change.
     - Testbench run pn595, noiseless five-echo channel on branch B.
   * - M4
     - A main path 1 at 35 degrees and an echo of 0.40 at 190 degrees and
       lag 28. The main path's own sidelobe at lag 28 takes the echo under
       the floor, although section 4.5 implied that every echo above 0.35 is
       resolved.
     - Low
     - Section 4.5 gives the range as about 0.18 to 0.5 of the main path.
     - None; a statement of the floor's limit.
   * - M5
     - A restoration write that goes first on P2 can hold a spill write back
       by 4 clk_h cycles, so 255 restoration writes add up to 2,040 cycles
       to a spill pass, which section 5.3 did not count.
     - Low
     - Section 5.3 adds the term, 66,039 cycles at 28 lanes against 67,200.
     - Workload run, frame_cycles.
   * - M6
     - Branch B completes header k+1 1,039 samples before branch A at
       28 lanes, and its body's first sample is overwritten before body B is
       sent. No limit on the lead between the branches was given.
     - Low
     - Section 6.3 derives the largest lead (962 samples at PN945, half a
       frame in PN420 and PN595), counted from the binding reads of the
       first body samples.
     - None in the testbench; the workload's branches lie four samples
       apart.

9. Findings on the PN595 sidelobe cancellation
==============================================

The sidelobe cancellation that replaced the PN595 tap floor (sections 4.4 to
4.6 and 4.8) was read once against the statement of work by a reader who had
not made it, from the specification and the reference model, with the
cancellation's first form: one stop at 1/64 of the main tap and no clearing of
the taps that were not picked. The reading worked the cases below through the
model, at noise 24 per part where a noise level is named, against the tap
floor on the same samples. The fixes were then made in the specification and
the model, and the figures after them come from the same cases (20 channels
each) run on the model as committed. The canceller's place in the schedule
(sections 5.2 to 5.4) was written after the reading and was not part of it,
apart from the reading's own bound of the frame. Finding S8 comes from the
block's synthesis.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - Main path 1 at lag 0 and an echo of 0.5 at lag 120. Below lag 120 the
       first estimate correlates body k through the echo, up to 4% of the
       main tap's mag against the stop of 1/64, so 14 of 16 picks fell on
       lags without a path. Response 22.4 dB from the channel against 33.0
       dB with the floor, and restored samples 0 to 254 worse than with the
       floor.
     - High
     - The first estimate stops at 1/16 of the main tap, and every tap that
       is not picked is cleared. Response 39.5 dB (median, random echo
       phase, noise 24) against 33.0 dB with the floor.
     - Model cases of the reading. No testbench run has an echo past lag
       45 with the cancellation.
   * - S2
     - Two paths of equal strength at lags 0 and 200. mag favours the
       rotated path, so the main tap fell on lag 200 in 36 of 40 channels,
       the spill pass had no taps, and the second estimate kept body k.
       Response 8.0 dB against 19.4 dB with the floor.
     - High
     - Mended by the own signal of section 4.7 (section 10 of this
       review), which takes every ranked tap, those before the main tap
       too.
     - Testbench case pn595_strong, branch B, and model check
       ``path_cases``.
   * - S3
     - A weaker first path (0.5 at lag 0, 1.0 at lag 20). The search locks
       on the later path, the earlier one lies before lag 0, and its
       sidelobes cannot be cancelled. All 16 picks went to them. Response
       6.6 dB against 26.7 dB with the floor.
     - High
     - Mended by the early lags of section 4.4 (sections 10 and 11 of this
       review), which cancel a path up to 255 lags before lag 0.
     - Testbench case pn595_early and model check ``path_cases``.
   * - S4
     - A lone path with noise 24: the 255 taps that hold only noise put the
       response 23.3 dB from the channel, against 49.8 dB with the floor.
     - Medium
     - Taps that are not picked are cleared. 52.2 dB (median).
     - Model cases of the reading.
   * - S5
     - frame_cycles ended at the last accumulate of the last second
       estimate, before its cancellation.
     - Low
     - frame_cycles ends with the last cancellation (section 5.4).
     - Workload and PN595 runs, frame_cycles.
   * - S6
     - Two equal paths at lags 0 and 28 leave residues of up to 2.4% of a
       path after their picks, which took 11 more picks at lags 3 to 248,
       so S was 248 instead of 28.
     - Low
     - The first estimate's stop of 1/16 lies above these residues.
       Section 4.4 states the limit.
     - None.
   * - S7
     - A channel of 40 paths over 200 lags: the 16 picks end at a median
       lag of 88, and the tails of the paths beyond stay in the body.
     - Low
     - Narrowed by the batches of section 4.4 (section 11 of this review).
       Section 4.4 lists what remains.
     - Testbench cases pn595_dense (17 and 21 paths) and pn595_many (31
       paths on each branch).
   * - S8
     - The canceller (sidelobe_canceller, two contexts, 16 picks each) maps
       to 5,409 cells and 88,453 um2 in the block's synthesis, and the block
       grows by 79,553 um2 net of the floor's logic. At the frozen outline,
       whose die area is a locked limit, utilization at the floorplan comes
       to 53.24% against the statement of work's 52% (the floorplan check
       allows 0.5), and to 53.42% once the MAC and the canceller are mapped
       apart (run r32).
     - Medium
     - None in this change. A canceller with one context and one multiplier
       used on alternate cycles would save an estimated 25,000 to
       35,000 um2, which is not enough alone. The miss is listed in
       signoff/pending with its figure.
     - Floorplan check.

The reading also recomputed the figures that it found sound: A(j) from -26
to 36 and 0.763 of a path's power in its sidelobes, a product of at most 22
bits, no saturation in 300 channels with a main path near full scale, the
exact cancellation of a lone path at lag 0 for every gain tried, and a frame
of about 57,000 cycles at 28 lanes with 16 picks on every estimate and the
allowances of section 5.3.

With the fixes, ``python3 model/check_model.py echo_set`` runs 200 channels of
section 4.3's draw (main path 1, five echoes at 3 to 39, decay 20, echo power
0.3, seeds 1 to 200) without noise through the model and judges branch A's
response sent against the channel and its restored body, whole, against its
cyclic convolution with the channel. The same check on the tap floor's
arithmetic, over seeds 1 to 40, fails on all three counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tap floor (seeds 1 to 40)
     - Cancellation (seeds 1 to 200)
     - Limit
   * - Response from the channel, median (worst)
     - 12.2 dB (8.0 dB)
     - 41.5 dB (34.5 dB)
     - 20 dB in the median
   * - Restored body, gain over the body as received, median (worst)
     - 5.6 dB (0.7 dB)
     - 29.1 dB (7.4 dB)
     - 10 dB in the median
   * - Channels with every path of 0.1 or more at its lag
     - 0 of 40
     - 200 of 200
     - every channel

10. Findings on the early lags, 20 picks and the own signal
===========================================================

The change of sections 4.4 to 4.8 that adds 48 early lags, 20 picks with the
keep rule and the own signal of section 4.7 was read once, from the
specification and the reference model, by a reader who had not made it. The
reading worked the cases below through the model, noiseless unless stated,
with header and body at equal power where no header gain is named, against
the arithmetic of the previous release of these sections on the same
samples. It did not read the RTL or run the testbench. The own signal was
then used in every PN595 frame, and the choice of section 4.7 between it and
the relative formula followed from finding S9.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S9
     - One echo of 0.5 at lag 230 or 255, four phases and six seeds. The
       own signal copied the first estimate's error on lag 0 (0.060 of the
       main tap for an echo of 0.7 at lag 230) into the second estimate at
       about 230/256 of its size, and 6 of 24 responses at lag 230 and 14 of
       24 at lag 255 fell under 20 dB (worst 17.9 dB), against none with the
       previous arithmetic.
     - High
     - Each branch chooses the own signal only when its ranked echoes hold
       5/16 of the main tap's power (section 4.7). The model check reads
       23.3 dB or more on every phase at lags 200, 230 and 255. Echoes of
       0.6 or more beyond lag 200 miss 20 dB with either form, and section
       4.4 lists it.
     - Model check ``far_echo``, which fails on the own signal alone
       (19.4 dB).
   * - S10
     - 34 echoes of 0.12 every 7 lags: 12.0 to 12.7 dB, 7 to 10 paths
       missing. With 40 picks 2 or 3 paths still miss, because the own
       signal holds only the 32 ranked taps.
     - Medium
     - Narrowed by the batches of up to four picks a pass (section 11 of
       this review). Section 4.4 lists what remains.
     - Testbench case pn595_many.
   * - S11
     - A path before lag -48 (gain 0.5 at lag -49): 35 taps at lags
       without a path, 10.8 dB, against 15 with the previous arithmetic,
       because after the 20th pick the keep rule keeps the sidelobes above
       the stop.
     - Medium
     - Mended by the wide early lags of section 4.4 (section 11 of this
       review). A keep threshold of twice the stop had left 25 false taps
       for a path of 0.8 and lost paths of the 22-echo case.
     - Testbench case pn595_far and model check ``path_cases``.
   * - S12
     - The frame bound of section 5.3 left out restoration B's writes,
       which fall inside spill pass A, and 30 lanes, not 28, gives the
       longest PN595 frame.
     - Low
     - Section 5.3 adds the second 1,024 cycles: 63,522 cycles at 30 lanes.
     - PN595 runs, frame_cycles (not the worst frame).
   * - S13
     - A frequency offset of 1,728 Hz with noise 24 (section 4.3's channel,
       40 seeds): false taps median 13 and up to 27, against 10 before,
       response median 18.0 dB with a fitted gain against 18.5 dB.
     - Low
     - None. The front end corrects the offset before the estimate that
       matters.
     - None.
   * - S14
     - Sections 4.8 and 6.3 named body samples 3,732 to 3,779 as the early
       lags' reads, which a timing correction shifts by one.
     - Low
     - The text names the samples before hs_{k+1} (255 of them since
       section 11 of this review).
     - None.

The reading found sound, by the same model: PN420 and PN945 outputs equal
to the previous arithmetic on 15 cases; one clean path exact for five gains
and two phases; early paths at lags -20 to -48 of gain 0.13 to 0.8 with no
false tap; equal paths at lags 0 and 1 to 60 and three equal paths, 39 to
53 dB; noise 24 without offset 39.5 dB in the median; and every cycle figure
of sections 5.3 and 6.3 but S12.


11. Findings on the batched cancellation and the wide early lags
=================================================================

The change of sections 4.4 to 4.8, 5.3 and 6.3 that extends the PN595
estimate to lags -255..255, cancels sidelobes in batches of up to four picks
a pass, adds the first early pick to the own signal and chooses the spill form
by echo power against its power-weighted lag was read once, from the
specification and the reference model, by a reader who had not made it. The
reading worked the cases below through the model, noiseless unless stated,
at equal header and body power where stated (the testbench cases put the
header 3 dB above the body), and compared with the model of the previous
change on the same samples. It did not read the RTL or run the testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S15
     - An early path of 0.7 at lag -200 or -255, or 0.5 at -255, with the
       main path at 0 and equal power: beyond its 595 chips the early path
       carries body k+1 into lags 340 + p and later, and the responses are
       18.9, 15.5 and 23.8 dB from the channel with 2 to 10 taps at lags
       without a path. With body k+1 set to zero they are 56.0 and 59.0 dB.
     - High
     - Fixed by the change of section 12: after a first early pick at p,
       no lag after p + 255 is picked or kept unless picked before, in both
       cancellations, since a channel of 256 lags has no path there.
     - Testbench case pn595_level (0.7 and 0.5 at lag -255, equal power).
   * - S16
     - Two paths of 1.0 at lags 0 and 120, noise 24, equal power, seeds 1 to
       60: 42 of 118 branches pick an early lag without a path, which joins
       the own signal and holds the second stop at 1/16. Five branches fall
       below 20 dB (worst 17.7 dB), against none before.
     - Medium
     - Fixed by the change of section 12: the early lags correlate the
       header's last 256 chips, which body k reaches only from paths 340
       lags later. The same case picks no early lag in 60 bodies, worst
       25.2 dB.
     - Section 4.4's limits.
   * - S17
     - A batch takes a tap that only the sidelobes of other members lift
       above the floor: 0.3 at -150, 1.0 at 0, 0.3j at 30 and 0.2 at 105,
       equal power, takes lag 219 without a path, keeps it, and d_last
       becomes 219 (31.0 dB). With noise 24 and 1,728 Hz one branch fell from
       29.2 to 21.2 dB.
     - Medium
     - None. Applying the stop to picks at the end cost 3 of 20 random
       30-echo branches. Section 4.4 lists the limit.
     - None.
   * - S18
     - 30 echoes of 0.1 at lags 5, 13, ..., 237 turned by 90 i degrees at
       equal power: 12.2 dB with 47 false taps (12.9 dB before); the own
       signal alone gives 18.3 dB. 30 echoes at random lags lose a path in
       2 of 20 branches. A path that the first estimate misses is erased
       from header k+1 by the own signal.
     - High
     - Fixed in part by the change of section 12: the cancellation's
       magnitude varies by 1.12 with the phase, and every PN595 frame
       writes the own signal. Section 4.4 lists what is still missed.
     - Testbench cases pn595_many and pn595_echoes.
   * - S19
     - An early path below 1/4 of the main tap's mag: 0.3 at -255 with the
       main path turned by 45 degrees gives 19.9 dB and 6 false taps,
       outside the figures first given in section 4.4.
     - Medium
     - Fixed by the change of section 12: lags before 0 take part at 1/8
       of the main tap over the whole range, and their window holds no
       body k.
     - Testbench case pn595_weak (0.25 at lag -150).
   * - S20
     - Noise 24 and 1,728 Hz, section 4.3's channels, seeds 1 to 150: the
       median is 17.1 to 17.5 dB with a fitted gain and the worst 14.6 to
       13.4 dB, and every branch takes the own signal (15 of 300 before).
       The noiseless echo set's worst falls from 34.5 to 27.2 dB.
     - Low
     - None. No limit is broken.
     - Model check ``echo_set``.
   * - S21
     - Section 5.3 gave no coefficient-run allowance K and no PN595 frame
       figure, and claimed that ranking B always ends before spill pass A.
     - Low
     - Section 5.3 gives K = 1,550 and the PN595 frame at 28 lanes.
     - PN595 runs, frame_cycles (not the worst frame).
   * - S22
     - Section 4.4 cleared every lag below 0, while the passes clear only
       lags -48..-1.
     - Low
     - Section 4.4 corrected. Nothing reads the lags below -48.
     - None.
   * - S23
     - The spill choice truncates each side by 16 bits. Case pn595_many's
       branch B at 1/16 of the header amplitude takes the formula where the
       exact comparison takes the own signal, and any P0 below 65,536 makes
       the spread 0.
     - Low
     - Removed with the choice by the change of section 12.
     - None.

Two more findings came after the reading. S24 comes from the block's
synthesis and S25 from the testbench case of the largest lead.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S24
     - The canceller with four table lookups and eight products a cycle,
       the batch values in registers and a list of 33 picked lags per
       branch maps to 20,673 cells and 287,677 um2 at the typical corner,
       against 6,527 cells and 107,812 um2 with 20 single picks, and
       utilization at the floorplan rises to 56.44% against the statement
       of work's 52%.
     - Medium
     - None in this change. Batches of two picks, or two lookups a cycle
       with passes twice as long, would halve the products and tables but
       not fit the PN595 lead of section 6.3 with 37 picks. The miss is
       listed in signoff/pending with its figure.
     - Floorplan check.
   * - S25
     - A branch A header one frame earlier than in the case of the largest
       lead: the frame controller paired it with branch B's next header,
       2,188 samples apart, while the model drops a pending header more
       than half a frame from the other branch's and pairs them otherwise.
     - Low
     - None. Section 6.3 keeps the lead below half a frame, so the pairing
       beyond it is outside the specification. The case was built within
       it.
     - None.

The reading found sound: the cycle figures of sections 5.3 and 6.3 as then
corrected (wide and narrow passes of 1,028 and 614 cycles, C1 of 9,642 and C2
of 8,610, and the largest PN595 lead of 2,187 samples); the sidelobe table against its formula for j = -255..510 (values
-26 to 36); PN420 and PN945 outputs bit-identical to the previous model on
five cases; early paths of 0.15 to 0.25 at lags -48 and -49 (44 to 78 dB, no
false tap); no saturation short of clipped input; and the model checks
``path_cases``, ``far_echo``, ``noiseless`` and ``echo_set``.

12. Findings on the early lags over the header's end and the channel bound
==========================================================================

The change of sections 3, 4.4, 4.5, 4.7, 4.8, 5.3 and 6.3 takes the PN595
early lags from the header's last 256 chips with a sidelobe table of their
own, ranks and stops the cancellation on max(|I|, |Q|) + min(|I|, |Q|) / 2,
lets lags before 0 take part at 1/8 of the main tap over the whole range,
bounds the channel to 256 lags after the first early pick, keeps the second
stop at 1/32 in every frame and writes the own signal in every PN595 frame.
The change was read once, from the specification and the reference model, by
a reader who had not made it. The reading recomputed the cycle figures,
checked the table Ae against its formula and worked the cases below through
the model against the model of the previous change on the same samples,
noiseless unless stated, with the header 3 dB above the body unless equal
power is named. It did not read the RTL or run the testbench. The fixes were
then made in the specification, the model and the RTL, and the figures after
them come from the model as committed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S26
     - A main path of 1.0 at lag 0 and echoes of 0.6 at 215, 235 and 255:
       20 of 120 branches pick lag -1 or -239 without a path, and the
       channel bound then deletes the echo at 255 or all three (2.8 to
       6.4 dB). Lag -1 is lifted by the echoes' sidelobes while in their
       batch, and lags up to q - 340 carry body k through a path at q.
     - High
     - An early lag joins a batch only as its largest member, and is no
       candidate once a lag 340 or more after it is picked. On 40 bodies
       at both powers no early lag is picked and no path is lost.
     - Section 4.4's limits (the same channel still falls under 20 dB).
   * - S27
     - The bound at p + 255 cuts lags that body k+1 does not reach: a path
       of 0.125 at -255 with echoes 1 and 2 lags after the main path gives
       8.7 dB with both echoes deleted (spread 257).
     - Medium
     - Bound at p + 339, the last lag that body k+1 does not reach.
     - Testbench cases pn595_weak and pn595_level.
   * - S28
     - The cancellation's mag max + min/2 lets more of body k's correlation
       below strong paths pass the stop: an echo of 0.9 at lag 230 fails 20
       of 40 branches against 6, and 5 echoes of 0.4 at equal power 57
       against 36.
     - Medium
     - None. |I| + |Q| or a higher first stop recover these channels but
       lose paths of 0.1 again (31 echoes fail 28 to 41 of 80 branches
       against 2). Section 4.4 lists the trade.
     - Section 4.4's limits.
   * - S29
     - With 1,728 Hz and noise 24, an early path of 0.3 or 0.5 at -30 and
       two echoes: the second estimate at 1/32 keeps a median of 5 to 9 taps
       at lags without a path (20.1 dB median with a fitted gain, was
       38.6 dB).
     - Low
     - The second estimate stops at 1/16 after a first early pick, as
       before the change.
     - Testbench case pn595_weak.
   * - S30
     - A path of 0.10 to 0.135 before lag 0 with two echoes leaves one tap
       at a lag without a path in 47 of 416 branches (28.1 to 37 dB),
       against 10 before, by the mechanism of S17.
     - Low
     - None. Section 4.4 lists the mechanism.
     - None.
   * - S31
     - Section 4.4's limit figures were incomplete: 30 echoes of 0.1 turned
       by 90 i degrees and 31 random echoes at equal power also fail.
     - Low
     - Section 4.4 gives both with their figures.
     - None.

The reading found sound: E of 5,660, 5,130, 4,592 and 4,130 cycles at 28,
30, 32 and 40 lanes and the PN595 frame of 59,888 cycles at 28 lanes; body
B's send from 25,622 cycles with 2,215 samples of spare; the table Ae
against its formula for j = -510..254 (values -34 to 36); the early lags'
reads of header samples 84 to 593; that body k reaches an early lag d only
through paths at d + 340 or later; PN420 and PN945 outputs bit-identical to
the previous model on five cases and 47 random ones; and the model checks.

13. Findings on the PN595 second estimate as a correction
=========================================================

The change of sections 4.4, 4.5, 4.7, 4.8 and 5.2 makes the PN595 second
estimate a correction of the first. The spill pass subtracts the header's own
signal from 256 header samples that body k does not reach, the lanes
correlate that window, and the canceller adds the result to the first
estimate. The first cancellation picks at most 32 lags from 0 on, lowers its
stop once to 1/32 and keeps only its picks. The change was read once, from the
specification and the reference model, by a reader who had not made it. The
reading worked the cases below through the model against the model of commit
86d7f10 on single-branch streams with one random body each, noiseless unless
stated, with the header 3 dB above the body unless equal power is named. It did
not read the RTL or the cycle figures of section 5.3. The fixes were then made
in the specification and the model, and the figures after them come from the
model as committed.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 27 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S32
     - Two paths before lag 0 (0.5 at -100 and 0.4 at -200, 0.4 at -30 and
       0.4j at -20, 0.3 at -5 and -3, 0.5 at -50 and -150, main path 1.0):
       only the first early pick joined the own signal, so the second
       stayed whole in the window, and when the later path was picked first
       body k+1 reached the window through the earlier one. 10.0 to 17.0 dB
       with 15 to 51 taps at lags without a path, against 50 to 81 dB with
       none before.
     - High
     - The first two early picks join the own signal, and the earlier one
       sets W2. 50.8 to 71.3 dB with no such tap. A third early path is
       listed in section 4.4.
     - Section 4.4's limits.
   * - S33
     - A frequency offset turns the first estimate by the 255 samples
       between its window and the correction's, so the correction reads an
       error of about 0.36 of every tap at 1,728 Hz, whose sidelobes pass
       the stop of 1/32. A main path alone at 1,728 Hz with noise 24 kept 38
       to 47 taps at lags without a path (12 dB), against 8 to 11 before.
     - Medium
     - A lag that the first estimate does not hold is kept only at 1/16. 5
       to 7 such taps at 18.2 to 20.1 dB.
     - Case pn595 (1,728 Hz, noise 24) compared with the model.
   * - S34
     - An early path with noise: 0.3 at -30, 1.0 at 0 and 0.3j at 40 with
       noise 180 gave 13.1 to 15.5 dB with 23 to 37 taps at lags without a
       path, against 30 to 38 dB with none before; the second estimate had
       stopped at 1/16 after an early pick.
     - Medium
     - Every lag is kept at 1/16 after an early pick. 31.8 to 33.5 dB with
       none; at noise 240, 17.7 to 20.4 dB with 2 to 4.
     - Testbench cases pn595_weak and pn595_level.
   * - S35
     - A channel a little wider than 256 lags behind an early path lost its
       last echo, since the merge cleared every lag from p + 256 while the
       first cancellation picks to p + 339: 0.25 at -150 with 0.3 at 106 gave
       10.8 dB with lag 106 missing.
     - Medium
     - W2 = min(q + 339, max(q + 256, d_last + 1)). 59.8 to 64.8 dB.
     - None.
   * - S36
     - Section 5.2 gave the spill write-back rule of the cyclic modes for
       PN595, which let restoration read cleaned samples when W2 lies below
       255.
     - Low
     - Sections 4.7 and 5.2 state that a block waits for restoration's
       read of the samples that it holds.
     - None.
   * - S37
     - Sections 4.4, 4.7 and 4.8 said that address 256 is not written, that
       the PN595 window starts at hs, and that neither body reaches the
       correction's window whatever the early paths.
     - Low
     - The text states what holds.
     - None.

The reading found sound: PN420 and PN945 outputs and bodies bit-identical to
the previous model on the workload, pn420, slip and restore cases; one early
path at either header power (0.25 at -150, 0.7 and 0.5 at -255, 0.3 and 0.5 at
-30, 0.15 at -5, 0.5 at -1) from 68 dB to exact with no tap at a lag without a
path; W2 at its ends (1 after a pick at -255, 255 after a pick at -1); no
false early pick over 420 random channels of 1 to 5 echoes; 31 echoes of 0.1
in four layouts at 29 to 43 dB, against 19.7 to 30.4 dB; the cap and the
lowered stop; saturation; CONTROL.spill_enable at 0; the window's geometry
with one early pick; the expected files against the model; and the model
checks.
