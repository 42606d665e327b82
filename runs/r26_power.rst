..
   -----------------------------------------------------------------------------
   r26_power.rst
   Power breakdown of closing run r26
   -----------------------------------------------------------------------------

r26 Power breakdown
===================

Closing run r26 drew 102.2 mW on the workload by sign-off's power check, of
which sign-off counts 57.0 mW in cells that drive a clock. Runs r18 and r21
drew 87.1 and 88.8 mW. The breakdown below was made on run r26's final
database with ``make power-report POWER_STAGE=6_final`` and is kept in
``runs/reports/r26_power_6_final.rpt``.

1. Method
---------

``flow/activity/run_workload.sh`` writes the database's netlist, flattens it
with Yosys into one module with every net of the database kept by name, adds
a toggle and high-time counter to every net (``flow/activity/probe.py``), and
runs the testbench's workload on it with Verilator. The run passed the bench
as on the RTL (frame_cycles 61,381, estimate_cycles 9,709) and took 1.92 ms of
simulated time. ``flow/report_power.tcl`` then reads the cells at the typical
corner, the database, its nominal extraction and the functional SDC,
annotates every pin of every net with its toggle rate and duty, and sums
each instance's power by group, by unit and by clock gate.

Verilator's own SAIF trace was tried first and could not be used. With the
bench traced, Verilator 5.046 stopped with an internal error in its
localization step at a fork of the bench, with or without that step's
optimization, and with the bench's files left out of the trace nothing below
the bench was traced. A netlist built as 110,000 cell instances took over
30 GB to build, which is why the netlist is flattened first.

2. Result
---------

The estimate agrees with sign-off within 0.4%, as the table below shows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow estimate (mW)
     - Sign-off (mW)
   * - Total
     - 101.8
     - 102.2
   * - SRAM macros
     - 6.45
     - 6.43
   * - Leakage
     - 0.038
     - 0.038

The groups are the following.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Tree buffers and the wires that they drive
     - 36.8
   * - Clock gates and their copies, their clock pins and output wires
     - 17.8
   * - Register clock pins
     - 23.8
   * - Register data and logic
     - 16.9
   * - SRAM macros
     - 6.5
   * - Leakage
     - 0.04

The ten largest contributors follow.

.. list-table::
   :header-rows: 1

   * - Contributor
     - Cells
     - Internal (mW)
     - Total (mW)
   * - Root tree, last group level, ``buf_16``
     - 852
     - 14.9
     - 24.4
   * - Root tree, clock gate copies, ``slgcp_1``
     - 5,948
     - 12.1
     - 12.9
   * - Data and logic of cells outside the units (repair, hold and enable
       buffers, tie cells)
     - 
     - 
     - 10.7
   * - Root tree, leaf buffers of ungated registers, ``buf_8``
     - 783
     - 6.9
     - 10.0
   * - Frame buffer SRAM macros
     - 8
     - 
     - 5.9
   * - Register clock pins of the header search
     - 2,486
     - 5.7
     - 5.7
   * - Root tree, second last group level, ``buf_16``
     - 110
     - 2.0
     - 5.5
   * - Register clock pins of the tail removal and spill pass
     - 4,590
     - 5.5
     - 5.5
   * - Register clock pins of the correlator lanes
     - 6,055
     - 4.9
     - 4.9
   * - Data and logic of the correlator lanes
     - 
     - 
     - 2.1

The report also lists every clock gate with its registers, its cells (the gate
and its copies), its enable's duty on the workload and the power of its
cells. Of the 13,269 gated registers, 9,677 sit behind an enable with a duty
under 0.05 and 6,152 behind one under 0.01, while 2,454 sit behind the lane
gates, whose duty is 0.25 to 0.27. The gates run idle almost all the time,
and their copies and the tree level above them draw 37 mW on every root
cycle.

3. What is not covered
----------------------

- 9,565 of the 353,145 pins keep no annotated activity: the timer does not
  take a user activity on them, and takes a propagated one instead. The
  cause was not found. The pins sit on nets such as the buffered read data
  of the response memories.
- Clock gates that share one enable net (the two stage gates of the frame
  buffers, the four lane-group broadcast gates and the two segment gates of
  each header correlator) form one row of the gate table, since their
  copies cannot be told apart.
- The unit ``clock_tree`` holds the tree buffers and the switching of every
  pin on their nets, the gates' and registers' clock pins included, so the
  group columns of a unit hold only what its own cells drive.
- Before routing the estimate takes the wires from a global route at the
  kit's nominal layer values, which was not compared with an extraction.
