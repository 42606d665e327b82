..
   -----------------------------------------------------------------------------
   r29_layout_run.rst
   Layout run r29, the registered floor decision
   -----------------------------------------------------------------------------

r29 Layout run
==============

Run r29 lays out the RTL of run r28 with the last kept lag counted on the
registered floor decision (commit 03137f8), which mends run r28's setup miss
on ``lanes/res_last_lag``. It is ``make gds`` on a clean clone of 03137f8
with an empty build folder and eight threads, pinned to eight cores, started
at 23:23. The ECO script of commit 19a42d7, which buffers each driver over
its capacitance limit, was taken into the clone before the run reached its
ECO stage. No stage before the ECO reads the files that changed, so their
input stamps are those of commit 03137f8. The run was stopped in the ECO's
fast pass, and its detailed route became the start of run r30.

1. Placement and routing
------------------------

The RTL equals that of trial t31, and the stages repeat its figures. The
placement reads -0.041 ns at clk_root (8 endpoints) and the global route
-0.061 ns (18 endpoints) with no overflow. The count of the last kept lag
no longer appears among the worst endpoints. The worst endpoint of the
global route's repair is now the coefficient divider of the spill pass::

   0*    | -0.771 | -12.7 | -83.6 | 681 | tail/u_spill_pass/u_divider/remainder[21]/D
   final | -0.258 |  -0.4 |  -0.3 |   1 | tail/u_spill_pass/u_divider/remainder[21]/D
   (second repair) final | 0.001 | 0.0 | 0.0 | 0 | lanes/g_group[3].u_group/g_lane[0].u_lane/carry_i/D

The detailed route took 1 h 55 min on cores shared with a DRC run and a
trial, and ended with 0 violations and one antenna net.

2. ECO slow pass
----------------

The slow pass read -0.5655 ns on the detailed route, on the same divider
endpoint. It buffered one frame-buffer SRAM output over its capacitance
limit (``buffer/bank_b/gen_macro[1].memory/macro/A_DOUT[15]``), and its
sizing and pin swaps then read 0.0916 ns (18 cells resized, 14 swapped,
RSZ-0062). It routed 119 nets again. The pass's database, extracted again at
the slow corner in a session of its own, reads -0.521 ns on that endpoint::

   _165255_/X (sg13g2_xor2_1)   fanout 1   0.180 pF   slew 2.300   delay 1.789
   tail/u_spill_pass/u_divider/remainder[21]/D   arrival 10.400   required 9.879
   slack -0.521 (VIOLATED)

The xor2_1 sits with the divider's lower remainder bits at the bottom edge
of the core (y = 64 um) and drives one gate 340 um north of it. The net's
extracted load is 140 fF on the detailed route and 156 fF after the pass's
route, so the new wires added 16 fF. The sizing read 0.66 ns of gain because
a net that the repair changes loses its extracted parasitics and, with no
estimate behind it (EST-0027), reads as a wire-load net of almost no load.
At the xor2_1's delay slope of about 10 ns/pF the new wires account for
about 0.16 ns of the loss from 0.092 to -0.521 ns, and that error for the
other 0.45 ns. Run r28's loss of 0.16 ns on ``lanes/res_last_lag[3]`` after
its slow pass may have the same cause, which was not checked.

3. Fix
------

The ECO's slow pass (commit 761cfcc) now puts one buffer beside every
driver over its capacitance limit and beside every driver on a path under
the setup margin whose slew exceeds 0.8 ns, taking all its loads, and it
estimates the nets that its repair changes from the placement. Trial e29
ran that pass on run r29's detailed route in a build folder of its own: it
buffered 10 drivers (the SRAM output, the xor2_1, a nand2_1, an o21ai_1 and
six buf_1 and buf_2 fanout buffers), read -0.043 ns before its sizing and
0.121 ns after it (8 cells resized, 2 swapped), and wrote no EST-0027
warning. Run r30 takes run r29's stages up to the detailed route and runs
the ECO with this change.

4. Not run
----------

The ECO's fast and shift passes, the final stage, the GDS and the sign-off
were not run on run r29.
