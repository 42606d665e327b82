..
   -----------------------------------------------------------------------------
   r36_layout_run.rst
   Layout of the PN595 correction RTL, stopped at detailed routing
   -----------------------------------------------------------------------------

Run r36
=======

Run r36 is ``make gds`` of commit db7e56d, the RTL of the PN595 second
estimate as a correction (block specification, sections 4.4, 4.7 and 4.8), in
a clean clone with eight threads. It reached the detailed route and was
stopped there at the end of the working session, so it has no ECO, GDS or
sign-off. The last finished layout stays run r34.

The canceller's products now take two stages (the high byte's product in one,
the low byte's carry in the next), and its table is read a cycle before the
memory. The product paths that set run r35's timing are gone from the worst
paths. The worst placement paths now run from the pick tracker's magnitudes to
the canceller's last pick, through the cap of 32 picks::

   Startpoint: lanes/u_canceller/g_branch[1].u_tracker/g_entry[0].stored_magnitude[2]$_SDFF_PP0_
   Endpoint: lanes/u_canceller/g_branch[1].last_pick[7]$_DFFE_PN0P_
             -0.22   slack (VIOLATED)

After the clock tree, the stage's setup repair took clk_root from -3.341 ns
(1,856 endpoints) to 0.001 ns. The global route has no overflow::

   Total          4325972       1431357           33.09%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - r34 (a6b67c0)
     - r35 (4ff9768)
     - r36 (db7e56d)
   * - Utilization at the floorplan
     - 56.44%
     - 56.77%
     - 57.21% (89,087 instances, 1,767,394 um2 of cells)
   * - Placement, clk_root setup WNS (failing)
     - -1.433 ns (19)
     - -1.847 ns (16)
     - -0.220 ns (14)
   * - Global route, clk_root setup WNS (failing), overflow
     - -0.365 ns (59), none
     - -2.047 ns (78), none
     - -0.504 ns (68), none
   * - Global route, hold WNS
     - 0.237 ns (slow)
     - not read
     - 0.066 ns (clk_h)

.. image:: images/r36_global_route.png

The picture shows the cells of the global route database (``make picture
PICTURE_STAGE=5_1_global_route``), with the ten SRAM macros in blue. The paths
of the global route and the congestion map were not read. The
figures rest on the SRAM macros' own timing models. Not run: the detailed
route to its end, the ECO, the GDS, sign-off and the project's own checks.
