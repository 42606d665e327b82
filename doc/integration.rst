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

2. Views
========

``make views`` builds the hand-off views from the final database into
``build/bight_sync/views/``. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``bight_sync.gds``
     - Layout, with the kit's cell and SRAM layouts merged
   * - ``bight_sync.lef``
     - Abstract with pins, obstructions of the used layers and the
       TopMetal1 supply straps
   * - ``bight_sync_slow.lib``, ``bight_sync_fast.lib``
     - Timing models at 1.08 V, 125 C and at 1.32 V, -40 C, each written in
       an OpenROAD session with only its corner loaded
   * - ``bight_sync.v``
     - Final netlist with the scan chains, clock trees and repair buffers
   * - ``bight_sync.spef``
     - Parasitics extracted with the flow's IHP rules
   * - ``bight_sync.func.sdc``
     - Functional constraints as the flow read them

The models cover clk_root, clk_h and clk_q through their ports and the
forwarded clocks. The SRAM fast view of the kit is characterized at -55 C,
while the cells' fast view is at -40 C, and the flow pairs the two.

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

The clock trees of run r09 do not meet the specification's insertion targets.
The latencies measured at the registers with extracted parasitics are given
below, and the neighbours on clk_root must be balanced to them until the trees
are rebuilt.

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow corner (ns)
     - Fast corner (ns)
     - Target (ns)
   * - clk_root
     - 3.88 to 5.21
     - 1.78 to 2.52
     - 2.7
   * - clk_h
     - 3.19 to 4.86
     - 1.46 to 2.20
     - 3.0
   * - clk_q
     - 3.62 to 4.06
     - 1.59 to 1.81
     - 3.0

Each reset is asserted asynchronously and released inside the block. The
minimum reset lengths are given in Bight-SYNC Block Specification, section
2.4.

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
pins comes on top and is the chip's.
