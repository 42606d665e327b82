..
   -----------------------------------------------------------------------------
   r07_pipelined_units.rst
   Placement after pipelining every failing unit
   -----------------------------------------------------------------------------

r07 Placement after pipelining every failing unit
=================================================

Run r05 failed clk_root by 8.40 ns on paths in the lanes, the header search,
the tail removal and the complex MAC, and the flat netlist held 81,996 cells
against the specification's ceiling of 64,000. Each of those units was reworked
against ``make unit-timing``, which synthesizes one unit alone and times it at
the slow corner without wires, with an aim of +3.5 ns of unit-level slack and
no logic between a flop and a net that crosses the die. The changes are in
commits f7047d1 (header search), 03adc99 (complex MAC, combiner, frame
buffer), d9e0b45 (lanes and chip source) and 7dc084d (tail removal, spill
pass, tap ranker). The main causes and fixes follow.

* One lane capture flop drove 1,416 loads across the die, because synthesis
  merged the per-group copies. Each group now has its own kept flops for every
  control, and the 26-bit lane accumulate is split into two one-cycle loops.
* The header search shifted its sign delay lines through an enable mux on
  every bit. The lines now sit behind one clock gate per 128 samples, and the
  CORDIC angle is bit-serial.
* The complex MAC summed each product twice. It now uses Booth rows with a
  carry-save tree and clock-gated accumulators.
* The spill pass read its boundary cache through a counter mux with 235 loads.
  It now uses one-hot pointers, and one coefficient divider serves both parts.

The unit figures are given below (cells from the units mapped apart, worst
unit-level clk_root slack).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, r05
     - Cells, r07
     - Slack before (ns)
     - Slack after (ns)
   * - correlator_bank (lanes, ranker, response store)
     - 36,456
     - 30,811
     - -27.29
     - +1.11 (SRAM read), +3.13 (lanes)
   * - header_search
     - 15,121
     - 10,192
     - -0.33
     - +3.61
   * - tail_removal
     - 15,134
     - 12,036
     - -5.17
     - +3.49
   * - complex_mac
     - 16,940
     - 8,690
     - -1.85
     - +3.31
   * - combiner
     - 6,034
     - 5,112
     - +1.08
     - +3.70
   * - frame_controller
     - 4,092
     - 3,528
     - +2.79
     - +3.84

The bench passes 16 of 16 on the merged RTL (commit ec8f12f), with
frame_cycles 61,381 and estimate_cycles 9,709 in 19 rounds (8,176 at 16).
``make place`` on that RTL printed::

   instances          63003
   die                5340.65 x 1345.24 um
   core               5320.32 x 1326.78 um
   utilization        52.13 %

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -1.630   -204.795      575     -0.257
   clk_h           2.998      0.000        0      0.068
   clk_q           5.571      0.000        0      0.435

The figures before and after are below.

.. list-table::
   :header-rows: 1

   * - Measure
     - r05
     - r07
   * - Cells after synthesis, buffers removed
     - 81,996
     - 62,993
   * - clk_root WNS after placement (ns)
     - -8.40
     - -1.63
   * - clk_root TNS (ns)
     - -10,803
     - -205
   * - Failing endpoints
     - 4,716
     - 575

The worst placed paths are now the root reset's recovery paths, from the
reset synchronizer through its buffer tree to the frame controller's send
queue. Placed timing is still outside the target of -0.41 ns.

A region that held the clock generator beside the west clock pins, as the
specification's floorplan describes, was tried on the same RTL and taken out
again. With the bypass muxes there, the tree builder cloned the quarter-rate
mux next to its sinks (the clone carries no generated clock), and with only
the root mux there, it balanced the ungated registers to the nested clock-gate
subtrees with up to 45 delay buffers in series. The root tree then read 5.5 to
11.4 ns at the slow corner, against 2.5 to 4.0 ns with the clock generator
placed with its loads.

RTL freeze is declared at commit ec8f12f with this run's figures: 1,408,989
um2 of standard cells (62,993 cells after synthesis, buffers removed),
2,271,009 um2 of macros, a core of 5,320.3 x 1,326.8 um and a die of 5,340.7
x 1,345.2 um. The outline is held by goals in the sign-off configuration.
