..
   -----------------------------------------------------------------------------
   integration.rst
   Integration notes for the chip team
   -----------------------------------------------------------------------------

==================================
Bight-SYNC Integration Notes
==================================

1. Block
========

Bight-SYNC is delivered as one flat hard block, ``bight_sync``, in IHP SG13G2.
It is placed between the front end on its north long edge and the transform
block on its south long edge. Its ports, registers and their behaviour are
given in Bight-SYNC Interface, and its clocking, floorplan and power grid in
Bight-SYNC Block Specification, section 7. The block is not signed off yet,
and the open items are listed in the repository's pending list.

The front end must deliver the two branches so that header k+1 of one
branch completes at most 962 samples before the other's in PN945, and at
most 2,099 and 2,187 samples before it in PN420 and PN595. A larger lead
lets the buffer overwrite the first samples of the leading branch's body
before they are sent (Bight-SYNC Block Specification, section 6.3).

2. Views
========

``make views`` builds the hand-off views from the final database into
``build/bight_sync/views/``. The figures in this document come from closing
run r27 (``make signoff`` from a clean checkout of commit c41b126). Its views
were built by ``make views`` of the same commit on a copy of that run's build
folder. Run r27's RTL has the defects of Bight-SYNC Release 1.2, section 8,
and the views of layout run r28, which mends them, passed the abstract test
(worst interface difference 0.110 ns) but are not yet described here. The
views are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - File
     - Target
     - Content
   * - ``bight_sync.gds``
     - ``make gds``, ``make views``
     - Layout, with the kit's cell and SRAM layouts merged
   * - ``bight_sync.lef``
     - ``make views``
     - Abstract with pins, obstructions of Metal1 to TopMetal1 over the
       whole outline and the TopMetal1 supply pins
   * - ``bight_sync_slow.lib``, ``bight_sync_fast.lib``
     - ``make views``
     - Timing models at 1.08 V, 125 C and at 1.32 V, -40 C, each written in
       an OpenROAD session with only its corner loaded
   * - ``bight_sync.v``
     - ``make views``
     - Final netlist with the scan chains, clock trees and repair buffers
   * - ``bight_sync.spef``
     - ``make views``
     - Parasitics extracted with the flow's IHP rules
   * - ``bight_sync.func.sdc``
     - ``make views``
     - Functional constraints, standing alone
   * - ``runs/reports/clock_pairs.rpt``
     - ``make clock-pair-report``
     - Worst setup and hold slack of every pair of clk_root, clk_h and clk_q
       at both corners, and the exceptions of the loaded constraints
   * - ``runs/reports/reset_clocks.rpt``
     - ``make reset-clocks-report``
     - Root edges on which clk_h_out and clk_q_out leave reset

The SRAM fast view of the kit is characterized at -55 C, while the cells'
fast view is at -40 C, and the flow pairs the two.

2.1 Timing model
----------------

The models are written by ``write_timing_model`` without derates and then
edited by the views stage. The tool relates checks only to clocks that have a
port among their pins, and it relates each forwarded port to itself. The
views stage therefore defines clk_h and clk_q on their forwarded ports as
well, moves every north and south arc by the forwarded pin's own arrival, and
gives ``clk_h_out`` and ``clk_q_out`` one ``rising_edge`` arc from
``clk_root``. OpenSTA drops every arc related to an output pin, so the two
forwarded pins are declared ``inout`` in the models. The arcs that the models
contain are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Related pin
     - Arcs
   * - ``fe_*`` inputs and outputs
     - ``clk_q_out``
     - setup, hold, rising_edge
   * - ``fft_*`` inputs, ``fft_out_*`` and ``eq_*`` outputs
     - ``clk_h_out``
     - setup, hold, rising_edge
   * - ``clk_q_out``, ``clk_h_out``
     - ``clk_root``
     - rising_edge (insertion of the forwarded clock)
   * - ``scan_in[4:0]``, ``scan_out[4:0]``, ``rst_n``
     - ``clk_root``
     - setup, hold, rising_edge
   * - ``ring_*``, ``scan_in[7]``, ``scan_out[7]``, ``ring_rst_n``
     - ``clk_ring``
     - setup, hold, rising_edge

The forwarded pins' arrivals from ``clk_root`` in run r27 at a 10 fF load and
without derates are given below. Each further 10 fF of load adds about
24 ps, which the interface arcs do not follow.

.. list-table::
   :header-rows: 1

   * - Pin
     - Slow corner (ns)
     - Fast corner (ns)
   * - ``clk_q_out``
     - 1.90
     - 0.85
   * - ``clk_h_out``
     - 2.30
     - 1.02

The chip defines the divided clocks on the block's pins from its own clk_root,
as follows. The model's arcs from ``clk_root`` then give their insertion
delay, and the neighbors' budgets are set against these clocks.

.. code-block:: tcl

   create_generated_clock -name clk_h_out -source [get_ports clk_root] -edges {1 3 5} [get_pins u_sync/clk_h_out]
   create_generated_clock -name clk_q_out -source [get_ports clk_root] -edges {1 5 9} [get_pins u_sync/clk_q_out]

Each model is written from the final stage's extraction at the flow's RC of
its corner (``6_final_max_rc.spef`` at slow, ``6_final_min_rc.spef`` at
fast), which scales resistance and capacitance by 1.11 and 0.89 where
sign-off scales the capacitance alone by 1.12 and 0.88. ``write_timing_model`` times the block without derates, while sign-off
applies 0.95 early and 1.05 late inside the block. The views stage therefore
takes the slack of every north and south port with those derates and without
them, and adds the difference to the port's setup and hold checks. The
difference includes the common-path credit inside the block. On the final
database of build pass7 it reached 0.52 ns (setup of ``fe_b_valid`` at the
slow corner, behind ten hold delay cells). Output arcs are delays and stay
nominal, because the chip's derate applies to them as it does to the block's
cells in sign-off. ``rst_n`` keeps its nominal checks.

The models are written with the constraints' driving cell (``sg13g2_buf_4``)
on every input, and ``write_timing_model`` counts that cell into the arcs of
its input. For the forwarded pins and the outputs this cancels, because every
arc is moved by the forwarded pin's arrival, which carries the same
``clk_root`` driver. Models written from run r22's final database with the
driving cells left out moved the input checks by 19 to 28 ps, and the
abstract test below then matched the flat block less closely on the inputs,
as shown in the next table (mean of abstract minus flat slack over the
179 north and south inputs). The outputs and the worst differences were
unchanged. The models therefore keep the driving cell.

.. list-table::
   :header-rows: 1

   * - Corner
     - Model
     - Mean setup difference (ns)
     - Mean hold difference (ns)
   * - slow
     - with driving cells
     - -0.009
     - 0.004
   * - slow
     - without driving cells
     - 0.012
     - -0.016
   * - fast
     - with driving cells
     - -0.003
     - 0.002
   * - fast
     - without driving cells
     - 0.003
     - -0.004

2.2 Abstract test
-----------------

``make abstract-test`` is the chip team's acceptance test of the abstract. It
runs the three parts listed below, and each must pass.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Part
     - Check
   * - layout
     - Every LEF pin rectangle lies on GDS pin shapes of its layer, and the
       net there carries a text of the pin's name and no other. The supply
       straps are traced through Metal5 and TopVia1 to their one text. Every
       GDS pin text has a LEF pin, SIZE equals the boundary (189/4), every GDS
       shape on Metal1 to TopMetal1 lies under an obstruction or a pin, and
       TopVia2 and TopMetal2 are empty.
   * - slow, fast
     - A test top reads the LEF and the corner's Liberty with the neighbours'
       budgets. Every north and south port's setup and hold slack must lie
       within 0.25 ns of the flat block's on the final database, timed with
       the same SPEF as the model.

Before the layout part compares the views, it runs on a copy of the LEF with
``clk_root`` moved 10 um north (``tests/cases/abstract/moved_pin.sed``) and
fails unless that copy is rejected with ``clk_root`` named.

The 0.25 ns tolerance covers a modelling limit. The chip derates each output
arc as one delay, while sign-off derates the clock and data paths inside the
block apart and credits their common path. The results on run r27 are given
below, on the views that ``make views`` built from its final database and the
final stage's corner extractions.

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Worst setup difference (ns)
     - Worst hold difference (ns)
   * - layout
     - pass, 391 pins, 530 rectangles
     -
     -
   * - slow
     - pass, 299 ports
     - 0.051 (``fft_out_i[14]``)
     - 0.099 (``fft_out_kind[1]``)
   * - fast
     - pass, 299 ports
     - 0.023 (``fft_out_i[13]``)
     - 0.042 (``fft_out_kind[1]``)

On the earlier build pass7, before the checks were moved by the derates, the
slow corner failed on 358 input checks, up to 0.52 ns optimistic, and the
fast corner passed with 0.22 ns. The table below shows ``fe_b_valid`` before
and after, both on the nominal extraction of that build.

.. list-table::
   :header-rows: 1

   * - Slack at the slow corner (ns)
     - Flat
     - Abstract, nominal checks
     - Abstract, moved checks
   * - Setup
     - 9.028
     - 9.545
     - 9.023
   * - Hold
     - 4.955
     - 5.371
     - 4.961

The flat side without derates reads 9.550 and 5.364 ns, so the whole
difference came from the derates. At the maximum RC the port reads 8.916
and 5.059 ns flat against 8.911 and 5.065 ns on the abstract.

The LEF obstructs Metal1 to TopMetal1 over the whole outline, and the
TopMetal1 obstruction also covers the VDD and VSS pins, which the chip
reaches from TopMetal2 through TopVia2. The ring and scan ports and the shift
mode are not compared.

2.3 Hand-off constraints
------------------------

``bight_sync.func.sdc`` is written by the views stage from the sign-off
constraints, which count the ring and scan budgets from the clock arrival at a
register near the mean of its tree. The hand-off file gives those arrivals as
numbers, so it needs no file of a tool's installation. Late slow-corner
arrivals are added to input maximum and output minimum delays, and early
fast-corner arrivals to input minimum and output maximum delays, so that no
budget is looser than sign-off's at either corner. The arrivals of run r27
are listed below, and the file's header lists them again with their
registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, late (ns)
     - Fast, early (ns)
   * - clk_ring
     - 1.0677
     - 0.4604
   * - clk_root
     - 2.3394
     - 0.9743

The reference register on clk_ring is ``ring/registers/copy_frames[14]`` at
the slow corner and the second stage of the ring reset synchronizer at the
fast corner. On clk_root it is a read register of the response store at both
corners. Only the
functional mode is handed off. The shift-mode constraints are those of the
repository, which still source the installation's helper.

3. Placement in the chip
========================

The table below gives the sides of the pins. Pin layers are Metal3 on the
west and east edges and Metal4 on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pins
   * - West
     - ``clk_root``, ``clk_ring``, ``rst_n``, ``ring_rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``ring_in_*``
   * - East
     - ``ring_out_*``
   * - North
     - ``fe_*`` and the forwarded ``clk_q_out``
   * - South
     - ``fft_*``, ``eq_*`` and the forwarded ``clk_h_out``

Signals use Metal1 to Metal5. The supply straps use Metal5 and TopMetal1,
and VDD and VSS are pins on the TopMetal1 straps, which the chip connects
from TopMetal2. TopMetal2 is free over the whole block.

4. Clocks and resets
====================

clk_root comes from the chip clock pad and clk_ring from its own source,
asynchronous to it. The block makes clk_h and clk_q itself and forwards them
on ``clk_h_out`` and ``clk_q_out``, so the neighbours time their interfaces
against those pins. The north and south budgets are given at the pins, and the
ring budgets from the mean clock arrival at the block's ring registers.

The clock trees of run r27 meet the specification's insertion and skew
targets at both corners. The latencies measured at the registers with the
final extraction at the flow's maximum and minimum RC (``make
own-clocks-slow`` and ``own-clocks-fast``, section 2.1) are given below. The neighbours on
clk_root are balanced to them.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns)
     - Fast corner (ns)
     - Target (ns)
   * - clk_root
     - 1.87 to 2.56
     - 0.89 to 1.19
     - 2.7
   * - clk_h
     - 1.98 to 2.55
     - 0.89 to 1.15
     - 3.0
   * - clk_q
     - 1.84 to 2.21
     - 0.85 to 1.03
     - 3.0

Each reset is asserted asynchronously and released inside the block. The
minimum reset lengths are given in Bight-SYNC Block Specification, section
2.4.

4.1 Divided clocks after reset
------------------------------

``rst_n`` reaches the divider only through two clk_root flops, and the
down-counter loads 00 while the second of them is low. After ``rst_n`` rises,
both counter bits rise together on the third clk_root rising edge. From there
``clk_h_out`` rises on every second clk_root edge and ``clk_q_out`` on every
fourth, which are edges {1 3 5} and {1 5 9} of the generated-clock definitions
counted from that common rise. Both forwarded clocks stop low from the third
clk_root edge after ``rst_n`` falls.

``make reset-clocks-report`` checks this on the RTL and on the final netlist
with the slow and fast SDF that ``make sdf`` writes from the routed database
and its parasitics. The bench releases the reset at power-up and 16 more
times. Each of those resets is asserted in one of the four counter states at
0.12, 0.37, 0.62 or 0.87 of the clk_root period and held for its minimum of
16 clk_root cycles. The state 11 is the cycle in which both divided clocks
rise. The bench fails when a forwarded clock first rises on another edge than
3, when the two first rises differ, when the later edges leave the SDC edges,
or when a high or low phase is more than 0.5 ns shorter than a clk_root
period.

Icarus cannot read the SDF that OpenSTA writes as it stands, so
``tests/checks/icarus_sdf.py`` rewrites a copy of the SDF and of the netlist
as listed below. Every entry that the rewrite leaves out is counted in the
report, and the run fails on any Icarus message about the SDF.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - SDF content
     - Rewrite and reason
   * - Escaped names holding a dot
     - The dot becomes ``@`` in both files, because Icarus splits a port path
       at every dot, escaped or not.
   * - ``COND`` entries
     - Dropped. Icarus ignores them, and the bitwise ``&`` in the conditions
       of some kit cells ends its parse of the whole file. The unconditional
       ``IOPATH`` that OpenSTA writes beside them stays.
   * - ``TIMINGCHECK`` entries
     - Dropped, because Icarus ignores them. The bench checks no setup or
       hold.
   * - ``INTERCONNECT`` from a bit of a vector port with several loads
     - All but the longest are dropped, because Icarus annotates only the
       last of them and rejects the others.
   * - ``INTERCONNECT`` to an antenna diode
     - Dropped, because the diode model has no logic to attach a delay to.
   * - Entries outside the fan-in cone of ``clk_h_out`` and ``clk_q_out``
     - Left out, because Icarus finds each entry's instance by a search
       through the whole flat top, and the full file would take about five
       hours per corner. No delay outside the cone can move an edge on those
       two ports. Scan data pins are not followed, since the bench holds
       ``scan_en`` low.

The results of run r27 are given below. The delay is the time from a
clk_root rising edge at the pin to the change of the forwarded clock.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Case
     - Releases passed
     - ``clk_h_out`` rises (root edges)
     - ``clk_q_out`` rises (root edges)
     - ``clk_h_out`` delay (ns)
     - ``clk_q_out`` delay (ns)
   * - RTL
     - 17 of 17
     - 3, 5, 7
     - 3, 7
     - 0
     - 0
   * - Netlist, slow
     - 17 of 17
     - 3, 5, 7
     - 3, 7
     - 2.289 to 2.297
     - 1.888 to 1.957
   * - Netlist, fast
     - 17 of 17
     - 3, 5, 7
     - 3, 7
     - 1.025 to 1.026
     - 0.839 to 0.878

Icarus annotated all 138 entries of the cone at each corner (76
``INTERCONNECT`` and 62 ``IOPATH`` entries over the 51 of 55 instances that
have delays), after 16 ``COND`` entries of the cone were dropped. Each SDF is written from the
corner's own extraction at sign-off's RC. The forwarded pins' arrivals in
section 2.1 (2.30, 1.90, 1.02 and 0.85 ns) lie within 0.03 ns of these
ranges.

The check was seen to fail on two bad inputs. With the clock-to-Q delay of
``clocks/count[0]`` raised by one clk_root period in the slow SDF,
``clk_h_out`` first rose on root edge 4, the two first rises differed, and the
run ended in the watchdog. With that counter bit's reset value changed to 1
in a copy of the netlist (run without SDF), ``clk_h_out`` first rose on root
edge 4 after every release and 289 misses were reported. The rewrite itself
fails when an instance of the cone has no delays in the SDF, as seen with the
counter bit's cell removed from a copy. Delays outside the cone, the
conditional delays and the timing checks are not simulated.

5. Test
=======

With ``test_mode`` at 1 the dividers are bypassed, the resets pass straight
from their pins, and the SRAMs are disabled. ``scan_en`` at 1 shifts the
eight chains from ``scan_in[k]`` to ``scan_out[k]`` at 25 MHz. Chains 0 to 4
run on clk_root, chain 5 on the half-rate tree, chain 6 on the quarter-rate
tree, all clocked from clk_root in test mode, and chain 7 on clk_ring. The
chain lengths of a build are in ``build/bight_sync/reports/4_1_scan_chains.rpt``.
Scan capture is not part of the block's test modes.

6. Power
========

The specification's static IR-drop limit of 3% belongs to this block alone,
measured from its TopMetal1 pins. The drop of the chip's grid above those
pins comes on top and is the chip's. On run r34 the static drop is 0.08% on
VDD and 0.10% on VSS at 92.72 mW, the power of the testbench's sustained
workload at the typical corner in functional mode, of which the clock trees
take 28.7 mW and the clock gate copies 13.3 mW. The
activity comes from a simulation without cell delays, so glitch power is not
included. The timing models carry no power tables, so the chip's power
analysis takes this figure or runs on the block's netlist and SPEF.

7. Open items
=============

The block is not signed off. Layout run r30 of the mended RTL meets setup,
hold and the electrical limits at sign-off in both modes at every corner,
and misses the clock-pin slew limit on six pins by up to 3.4 ps at the
typical corner and the clk_q to clk_h skew limit by 0.032 ns at the slow
corner.
Its DRC, and the checks of its sign-off run that had not ended when this
was written, are open, as is a full sign-off run of it. Its hand-off views
have not been built. The items below remain open.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - Thinnest margins
     - On run r30, setup at the slow corner passes by 0.031 ns on the
       enables of the complex MAC's clock gates, and hold at the fast corner
       by 0.031 ns in both modes. On run r28, clk_root's latest arrival at
       the slow corner is 2.631 ns against 2.7 ns; run r30's clock report
       had not ended when this was written.
   * - Reset simulation on the netlist
     - The netlist cases of ``make reset-clocks-report`` pass at both corners
       with the delays of the forwarded clocks' fan-in cone only (section
       4.1). The full SDF has not been annotated in any simulation.
   * - Release
     - Release 1.2 was made from run r27 without sign-off (Bight-SYNC
       Release 1.2). Its release run was not run, because run r27's
       database was lost with its machine, and its RTL has the defects of
       that note's section 8, which the RTL of run r28 mends.
