..
   -----------------------------------------------------------------------------
   r32_layout_run.rst
   Layout run r32, sidelobe canceller with separate arithmetic mapping
   -----------------------------------------------------------------------------

r32 Layout run
==============

Run r32 is ``make gds`` in a clean clone of commit fbc9dad, which maps the
complex MAC and the sidelobe canceller in ABC runs of their own (run record
r31), with eight threads. It had reached the detailed route when this was
written, and the detailed route, ECO, GDS and sign-off were not run to an end.

.. image:: images/r32_global_route.png

The picture shows the global route's placement (``flow/picture.tcl`` on
``5_1_global_route.odb``).

1. Placement and global route
-----------------------------

The floorplan check read 53.42% utilization (pending row
``own-floorplan-utilization``). Placement and global route read::

   placement     clk_root  setup_wns -0.044  setup_tns -0.044  failing   2
   global route  clk_root  setup_wns -0.118  setup_tns -1.211  failing  31  hold_wns 0.288

The global route has no overflow. Its repair reached 0.001 ns before the
rebuffer chains were removed and the cells legalized. The worst endpoints are
the enables of clock gate copies (``gate_copy_3940/GATE`` at -0.12 ns), which
trial t32's load rule added, then MAC accumulators and a canceller product at
-0.05 ns. The quarter tree took one delay cell at its mux, and its worst
crossing read 0.165 ns after it on the balance stage's estimate.

2. Function
-----------

A CI dry run of ``.ci/run`` on commit 86e027a, with an empty HOME and four
sign-off jobs beside this run, read ``2 passed, 0 failed`` in 2,262 s:
design 14 of 14, bench 16 of 16, coverage 3 of 3, mutants 26 of 30 and 17 of
20 control. Survivors 9, 15, 26, 28 and 94 are the mutations that run record
r30, section 3, shows unreachable at the ports (there numbered 8, 14, 25, 27
and 93). Survivor 90 clears a canceller context's picked list in every idle
cycle instead of at its start; the list is read only while the context issues
reads and is cleared at every start, so no port can show it (reasoned from
the RTL, not proved). Survivor 91 (``pass_end`` taking ``out_valid``) was
caught by the pn595 run's echo at lag 254 before the mend, which moved the
PN595 ranking into the canceller, and it has no catching test yet.

3. Not run
----------

The detailed route to its end, the ECO passes, GDS, the project's own checks
and the sign-off command's layout checks, DRC included.
