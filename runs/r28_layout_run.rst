..
   -----------------------------------------------------------------------------
   r28_layout_run.rst
   Layout run r28, the mended RTL
   -----------------------------------------------------------------------------

r28 Layout run
==============

Run r28 lays out the RTL that mends the defects of release 1.2 (Bight-SYNC
Release 1.2, section 8): the PN595 tap floor and restoration span, the search
looks of section 4.2 with their three-sample windows, the frame schedule in
which body B no longer waits for spill pass A, the status registers and the
ring node's behaviour across a ring reset. It is ``make gds`` on a clean
clone of commit 94ab3e4 with an empty build folder and eight threads, pinned
to eight cores, started at 19:03. Sign-off ran from a clone of a later commit
with the same RTL (section 4). Two trials on earlier states of the RTL came
before it, and a second run on a changed RTL ran beside it (section 3).

1. Trials at placement
----------------------

The first trial, t29, ran the RTL before the restoration span. Its placement
read -0.824 ns at clk_root with 47 failing endpoints, and the worst were the
32 bits of the rebuild's tap register, behind the response memory's read
register, the branch select, the magnitude, the floor compare and the clear
in one cycle::

   lanes/u_response_store/tap_branch_delay[1]  ->  lanes/tap_kept[24]
   data arrival time 8.48, required 7.66, slack -0.82 (VIOLATED)

The tap word and the floor decision are now registered apart and the clear
follows them, since the broadcast from that register had 4.5 ns to spare.
Trial t30 ran that RTL with the restoration span. Its placement read
-0.586 ns with 34 endpoints, on paths from the same select into the tap
ranker's magnitude register and into the last-kept-lag count. It was stopped
in the tree stage when the search looks changed.

2. Flow
-------

On run r28's placement the table read -0.940 ns (76 endpoints), most of it in
runs of up to 35 rebuffer cells that the placement repair strung inside the
tap ranker. The tree stage removes such runs, and the tree stage then ran as
in run r27: 6,003 gate copies for 204 clock gates, 885 last-level buffers
sized to ``buf_4`` and 37 kept, far-node passes of 1 and 10 moves to a fixed
point, and 150 hold buffers. The frame-buffer SRAM clock pins that stay far
from their buffer now reach 1,136 um (run r27: 730 um).

The global route has no overflow. Its setup repair went from -0.701 to
-0.136 ns and stopped (RSZ-0062), with the last-kept-lag count as the worst
endpoint, and the stage's table in a new session reads::

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -0.227     -1.118       19      0.235
   clk_h           2.092      0.000        0      0.069
   clk_q           2.517      0.000        0      0.467

The detailed route ended with 0 violations and one antenna net after its
repair rounds. The ECO's slow pass read -0.1307 ns before and 0.1300 ns
after its repair, with 81 nets routed again.

3. Run beside it
----------------

The count of the last kept lag was then moved onto the registered floor
decision, and that RTL ran from a clean build on the other seven cores as
trial t31 (build folder r28b). Its tree stage stopped at first on a buffer of 11 loads whose
parent net already had 8, which the fanout split cannot take without a level
more. The split now hands the excess loads to the nearest sibling buffers of
that level with room, and the rerun moved 3 loads so. Its placement read
-0.041 ns and its global route -0.061 ns (18 endpoints) with no overflow.
Because run r28's ECO closed setup without the change, the RTL went back to
run r28's, and the trial's result is not used. The change of the tree stage
stays, since run r28's tree does not reach it.
