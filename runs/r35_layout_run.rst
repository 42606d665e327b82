..
   -----------------------------------------------------------------------------
   r35_layout_run.rst
   Layout of the mended PN595 estimate and whole sign-off of run r34
   -----------------------------------------------------------------------------

Run r35 and the sign-off of run r34
===================================

Sign-off of run r34
-------------------

``make signoff`` ran whole from a clean clone of commit cb231d9 (the RTL of
a6b67c0 with the ECO of 29622a6), on run r34's database, whose stage stamps
matched, so no stage was rebuilt. The command ran every check in both modes at
both corners, DRC with the extra rules included, with ten jobs::

   PASS  drc          3 of 3 items passed, 11911 s
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS bight_sync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks then ran on the same database. The reset-edge,
four-state and scan shift checks passed (8 chains flushed). The clock tree
report failed at the slow corner and utilization failed, both listed in
``signoff/pending``::

   clk_root   18832   8   2.099   2.967   2.700   0.632   0.600  FAIL
   FAIL  utilization    56.44% at the floorplan, allowed 51 to 53%

Run r35
-------

Run r35 is ``make gds`` of commit 4ff9768, the mended PN595 estimate, in a
clean clone with eight threads, beside the sign-off run above. It had reached
the fast ECO pass when this was written and was stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - r34
     - r35
   * - Utilization at the floorplan
     - 56.44%
     - 56.77%
   * - Placement, clk_root setup WNS (failing)
     - -1.433 ns (19)
     - -1.847 ns (16)
   * - Global route, clk_root setup WNS (failing), overflow
     - -0.365 ns (59), none
     - -2.047 ns (78), none
   * - Slow ECO pass, extraction after its rounds
     - 0.123 ns
     - -1.133 ns

The worst paths at placement run from the canceller's table factors to its
products (``lanes/u_canceller/s1_factor[2][3]`` to ``s2_term_q[2][1]``,
-1.85 ns). The factor registers now select between two 1,024-entry tables,
and their offsets fan out to both. The paths of the global route were not
read. The layout does not close as it stands; the product stage needs a
register or a narrower table select.
