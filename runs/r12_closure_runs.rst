..
   -----------------------------------------------------------------------------
   r12_closure_runs.rst
   Closure runs r11 to r14 on the despread CFO RTL
   -----------------------------------------------------------------------------

r12 Closure runs r11 to r14
===========================

These runs took the RTL with the despread CFO estimate through the new clock
distribution, the ECO stage and the antenna repair within the first detailed
route. Each run started from a clean clone of the commit named in the table,
with eight threads. The figures are at the slow corner with the estimates or
extraction scaled to sign-off's maximum RC (1.11), unless the text says
otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - RTL
     - Purpose
     - Stage reached
   * - r11
     - 108d0f5 (flow of 35735a6 copied in)
     - CFO estimate before the register clean-up
     - first look at the global route of the new distribution
     - global route
   * - r12
     - 35735a6, pulled to b974b1a before the ECO
     - 6a3e817 (CFO, bench and register clean-up merged)
     - closing run by ``make signoff``
     - see section 5
   * - r13
     - 9bd9cd0
     - 6a3e817
     - forwarded clock taps
     - stopped in detailed routing
   * - r14
     - cbd105f, stages to the tree reused from r13
     - 6a3e817
     - hold repair at one corner per session
     - see section 5

1. Global route
---------------

Run r11 met the tree stage within 0.1 ns, and read -0.78 ns before and -0.42 ns
after the repair on the global route (five endpoints). Run r12, with 33 fewer
CFO register bits and otherwise the same flow, read::

   Iter | Removed | Resized | Inserted | ... |   WNS  |  StTNS |  EnTNS | Viol | Worst
      0*|       0 |       0 |        0 | ... | -3.016 |  -95.8 | -423.2 |  780 | mac\\/read_i\\[2\\]$_DFF_P_/D
  final |       0 |     322 |      159 | ... | -0.971 |  -23.4 | -133.3 |  379 | mac\\/read_i\\[26\\]$_DFF_P_/D

The worst path runs from ``mac/product_i[0]`` through the 35-bit accumulate
add and its forward select into ``mac/read_i[32]``. It carries 22 logic cells
and 15 rebuffer cells (1.9 ns, in chains such as buf_2, buf_8, buf_1 in
series) left by earlier setup repair, and its launch clock arrives 0.46 ns
after its capture clock because the balance pass put delay cells at different
depths of the two branches. The ECO stage now lets setup repair remove buffers
on failing paths. The logic depth and the skew remain open.

2. Forwarded clocks
-------------------

After the tree of run r12, 2,160 endpoints missed hold by more than 0.3 ns,
led by the south inputs::

   Startpoint: fft_in_ha_i[1] (input port clocked by clk_h_out)
   Endpoint: combine/input_ha_i[1]$_DFF_P_
      1.774    1.774   clock network delay (propagated)
      ...
     -2.311   slack (VIOLATED)

clk_h_out was driven at the generator, 2.3 ns ahead of the south interface
registers' clock. Stage ``clock_balance`` now hangs a tap buffer for each
forwarded port on a branch of its own tree whose registers arrive nearest the
interface mean (clk_h_out 4.48 ns against a mean of 4.29 ns over 219
registers; clk_q_out against 3.996 ns over 78 registers). The worst south input
hold at the placement estimate became +0.29 ns.

3. Hold repair at one corner per session
----------------------------------------

Run r13 still added 5,265 hold buffers. Its tree stage, timed with both corners
in one session as hold repair did, showed 2,499 endpoints under -0.1 ns, while
the fast corner alone showed 260 under 0 ns and the slow corner alone 83. With
both corners loaded, the divided and forwarded clocks take the other corner's
latency (clk_h_out 1.89 ns at the slow corner, its fast figure). Functional
hold is now repaired at the fast corner alone, the slow corner's hold on the
global route, and the ECO times the slow corner alone. The counts follow.

.. list-table::
   :header-rows: 1

   * - Hold buffers
     - r12
     - r14
   * - functional hold stage
     - 5,305
     - 852
   * - shift hold stage
     - 11
     - 188
   * - global route, slow corner
     - none
     - 42

4. ECO stage and antennas
-------------------------

Within the first detailed route of run r12 the antenna loop found 67 nets
after routing, then 10 and 1, and 0 after its third round. The ECO stage of
run r12 first stopped on a call that the stage no longer makes, and then in
its detailed route on DRT-1010 ("Unsupported non-orthogonal wire") at SRAM and
port pins, on the ends that the router had extended into off-grid pins. Those
nets now lose their wires and are marked for the incremental global route by
reconnecting one pin, so that they get guides.

5. Results
----------

To be completed from the runs' reports.
