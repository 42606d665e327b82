..
   -----------------------------------------------------------------------------
   r20_eco_in_chain.rst
   Run r20, the ECO back in the chain on run r19's routed block
   -----------------------------------------------------------------------------

r20 ECO in the chain
====================

Run r20 is ``make signoff SIGNOFF_FLAGS=--record`` on a clone of commit
038e737, which routes every net under a non-default rule again in the ECO and
puts both ECO passes back in the chain to the GDS. Its build folder started as
a copy of run r19's, and the content stamps left every stage up to the
detailed route as it was, so the ECO passes ran on run r19's routed database
with eight threads. The sign-off was stopped in its first checks after the
final table below, and the chain was moved back to the detailed route (commit
22f028c). The run shared the machine with the sign-off and the release run of
run r19.

1. ECO passes
-------------

The slow pass read 0.18 ns of setup and 0.01 ns of hold at the maximum RC
before its repair. Its electrical repair found 22 fanout and 5 load violations
and put 28 buffers on 27 nets, timing repair then found no setup violation,
one hold buffer went in, 179 nets were routed again, and the detailed route
and its antenna rounds (6, 1 and 0 nets) ended clean. The fast pass found 4
fanout violations (4 buffers) and 84 hold violations (81 buffers), routed 768
nets again and ended clean with no antenna net. No detailed route stopped, so
routing the non-default-rule nets again from their guides held in the chain as
it had in trial r19e.

2. Final table
--------------

The final table at the maximum-RC extraction reads:

.. code-block:: text

   clock       setup_wns  setup_tns  failing   hold_wns
   clk_root       -2.236   -175.175      116      0.154
   clk_h           2.607      0.000        0      0.132
   clk_q           2.601      0.000        0      0.358

A timing run on the same database at the fast corner with the minimum-RC
extraction reads 0.0052 ns of hold in the functional mode, where run r19's
sign-off read -0.048 ns. The hold misses are therefore repaired, and setup is
lost. The worst path runs from ``clocks/phase_count[0]`` to the enable of a
clock gate copy (``gate_copy_517/GATE``) through eight ``sg13g2_buf_2`` fanout
buffers that the slow pass added (``fanout31723`` to ``fanout31751``), with
slews up to 0.92 ns.

3. Cause
--------

The ECO's electrical repair counts antenna diodes as loads, while sign-off
counts them as capacitance only. On run r19's routed database 32 signal nets
have more than 8 loads, and every one of them has 8 or fewer without its
diodes, so sign-off's fanout check passed on run r19. The repair buffered
those nets as fanout violations, and judged the new nets without parasitics
(``EST-0027``, wire load models), so setup repair saw no violation after it.
The fix is to keep the diodes out of the ECO's fanout count, or the fanout
repair out of the ECO, and to give the ECO's new nets estimated parasitics
before its timing repair. It has not been made.

4. Not run
----------

The sign-off was stopped before its timing, layout and deck checks, so run r20
has no verdict, and the own checks, views and reports were not run on it.
