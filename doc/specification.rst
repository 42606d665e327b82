==============================
Bight-SYNC Block Specification
==============================

1. Design
=========

Bight-SYNC is the frame synchronizer and diversity combiner of a dual-antenna
DTMB receiver. It is one flat hardened block, ``bight_sync``, in IHP SG13G2
with about 84,000 logic cells (32,000 planned) and ten single-port SRAM macros, and its core
runs at 120.96 MHz. The front end on the north edge delivers two antenna
branches (A and B) as complex samples at 7.56 Msymbol/s. The block finds the PN
frame header of each branch and returns timing and frequency corrections to the
front end. It buffers both branches, estimates each branch's channel impulse
response twice per frame, removes the previous header's multipath tail from the
frame body and restores the body's cyclic tail. Bodies and responses go to the
transform block on the south edge. The transform returns every carrier of both
branches with its channel response, and the block combines the two branches by
maximum-ratio combining for the equalizer. A register ring node holds
configuration and status.

1.1 Units and data flow
-----------------------

The units, their clocks and their functions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - north_port
     - clk_q
     - Sample capture, correction outputs to the front end
   * - header_search
     - clk_root
     - Sign correlation against three PN references per branch, header lock,
       timing correction, frequency offset (CFO) of branch A by despreading
       its header
   * - frame_buffer
     - clk_h
     - Two circular buffers of four 1024x64 macros each, TDM access, half-rate
       read registers
   * - correlator_bank
     - clk_root
     - ``LANES`` complex correlator lanes with +/-1 chips in groups of eight,
       chip source, group broadcast registers
   * - response_store, tap_ranker
     - clk_root
     - Two 512x32 response memories (one per branch), list of the 32 strongest
       taps
   * - sidelobe_canceller
     - clk_root
     - PN595 sidelobe cancellation in both response memories, one context per
       branch
   * - tail_removal
     - clk_root
     - Restoration of the cyclic tail, spill coefficients, spill pass
   * - complex_mac
     - clk_root
     - One pipelined complex multiply-accumulate with 16 accumulators, shared
       by the combiner (priority) and the spill pass
   * - combiner
     - clk_h ports, clk_root core
     - Maximum-ratio combining, channel power, block-exponent normalizer
   * - frame_controller
     - clk_root
     - Pass schedule of every frame
   * - ring_node
     - clk_ring
     - Ring protocol, registers, crossings to and from the core
   * - clock_generator, reset_sync
     - all
     - Dividers, shift-mode bypass, reset release

A sample accepted by north_port goes to header_search as a 12-bit complex
value and to its branch's frame buffer as a 14-bit complex value. The
correlators use its two sign bits, and the CFO estimator uses the whole
branch A sample. Header events start the
frame work. Words leave the frame buffer through half-rate read registers at
the center of the block and are broadcast along the block to the lane groups.
Each group of eight lanes (the last group may be partial) has a clk_root
broadcast register that takes one sample of the word, so these registers are
the half-to-root crossing flops. The lanes write each estimate into the
branch's response memory, and tap_ranker lists the strongest taps while the
first estimate is written. In PN595 sidelobe_canceller instead removes the
sidelobes of the first estimate in the memory and then hands it to
tap_ranker. The lanes also rebuild the header's tail from the first
estimate. tail_removal uses the rebuilt tail to restore the body in the
buffer and uses the complex MAC to subtract the body's spill from the next
header, or in PN595 to subtract the header's own signal from the part of the
header that the body does not reach. The second estimate runs on the cleaned
header, and in PN595 the canceller adds it to the first as a correction. Bodies and second
estimates leave on ``fft_out``. Carriers return on ``fft_in``, cross into
clk_root for the complex MAC and leave on ``eq_*``.

1.2 Number formats
------------------

Samples and taps are two's complement complex values with separate I and Q
parts. Input samples have 12 bits and are sign-extended to 14 bits when
stored. Channel taps have 16 bits. In the formulas of this document ``>>>`` is
an arithmetic right shift (floor), and ``sat14`` and ``sat16`` clamp to
[-8192, 8191] and [-32768, 32767]. A chip bit b stands for the chip value +1
when b is 0 and -1 when b is 1. A chip value of 0 contributes nothing. Every
index into a buffer is taken modulo 8192 samples.

Each branch counts its accepted samples in a 13-bit index ``wr_index``
(modulo 8192), starting from 0 after reset. x(i) is the value stored for
sample index i.

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The block has four clock domains and forwards two of its clocks. The SDC
clock names equal the names below, and each forwarded clock is a generated
clock on its output port with the port's name.

.. list-table::
   :header-rows: 1
   :widths: 13 37 14 14 22

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Logic
   * - clk_root
     - Port on the west edge, 120.96 MHz from a chip clock pad
     - 8.2672
     - 0.2481
     - Header search, lanes, response memories, tail removal, complex MAC,
       combiner core, frame controller
   * - clk_h
     - Divide-by-2 of clk_root in clock_generator
     - 16.5344
     - 0.4961
     - Frame buffers and their control, south interface
   * - clk_q
     - Divide-by-4 of clk_root in clock_generator
     - 33.0688
     - 0.9921
     - North interface
   * - clk_ring
     - Port on the west edge, 25 MHz, asynchronous to all others
     - 40.000
     - 1.200
     - Ring node and registers
   * - clk_h_out
     - Forwarded clk_h on the south edge
     - 16.5344
     - 0.4961
     - Reference of the south interface
   * - clk_q_out
     - Forwarded clk_q on the north edge
     - 33.0688
     - 0.9921
     - Reference of the north interface

Hold uncertainty is 0.05 ns on every clock. clk_root, clk_h and clk_q form one
synchronous family. There are no false paths, clock groups or multicycle paths
among them, and every crossing between them is timed single-cycle at
clk_root's period. clk_ring crosses only through two-stage synchronizers and
toggle handshakes, and each such path is bounded by ``set_max_delay``.

2.2 Modes
---------

The block has two modes. In ``func`` the clocks run as in section 2.1. In
``shift`` the ``test_mode`` pin is 1, bypass muxes in clock_generator route
clk_root to the half and quarter trees, and clk_root and clk_ring both run at
25 MHz (40 ns, setup uncertainty 1.2 ns). Scan capture is not a mode of the
block.

2.3 Dividers
------------

clock_generator holds one two-bit down-counter ``cnt`` on clk_root ahead of its
tree. clk_h is ``cnt[0]`` and clk_q is ``cnt[1]``, each through a clock_mux. The
counter runs through the following states.

.. list-table::
   :header-rows: 1

   * - cnt
     - 00
     - 11
     - 10
     - 01
   * - clk_h
     - 0
     - 1
     - 0
     - 1
   * - clk_q
     - 0
     - 1
     - 1
     - 0

Both divided clocks therefore rise together on the clk_root edge that leaves
00, run at 50% duty, and clk_q changes only on rising edges of clk_h. The SDC
defines clk_h and clk_q with their rising edges on clk_root edge 1. clk_root
itself passes a copy of the bypass mux so that the three trees start with
equal delay.

The counter has no asynchronous clear. It is cleared to 00 synchronously while
the divider reset is active, and the divider reset is ``rst_n`` passed through
two clk_root flops without asynchronous clear. Every high and low phase of
clk_h and clk_q thus lasts at least one clk_root period, also when ``rst_n``
is asserted. The counter stays at 00 in reset, so clk_h and clk_q stop low.
After ``rst_n`` rises, the first clk_root edge that sees the divider reset
released takes the counter from 00 to 11, and clk_h and clk_q rise together on
that edge. With the release flops this is the third clk_root rising edge after
``rst_n`` rises. In ``shift`` the counter is not used.

Root-domain logic that needs the half-rate or quarter-rate phase (the
broadcast select, the combiner) takes it as ``phase`` from a second two-bit
down-counter on the root tree. It is cleared and released by the same divider
reset, so it equals ``cnt`` in every cycle. The divider itself is clocked
ahead of every tree, about 3 ns before the root registers at the slow corner,
and paths from it into root logic would otherwise need that much hold delay. A
root-domain flop that feeds a clk_h flop changes only on clk_root edges before
which ``cnt[0]`` is 1. A root-domain flop that feeds a clk_q flop changes only
on clk_root edges before which ``cnt`` is not 00. Paths from clk_h or clk_q to
clk_root and between clk_h and clk_q need no such rule. The rule gives each
root-to-divided path one clk_root period, as the SDC assumes, and it keeps RTL
simulation, where divided edges follow clk_root edges by delta cycles, equal
to the hardware.

2.4 Resets
----------

Both resets are active low, asserted asynchronously and released through a
two-flop reset synchronizer in each domain they reset. With ``test_mode`` at 1
each synchronizer passes its pin straight to the flops, because a pattern
shifted through a synchronizer would otherwise reset its domain in mid-shift.
The resets and their minimum lengths follow.

.. list-table::
   :header-rows: 1
   :widths: 14 26 18 42

   * - Reset
     - Domains
     - Minimum low time
     - Reason for the minimum
   * - rst_n
     - clk_root, clk_h and clk_q (the core), divider
     - 16 clk_root cycles (132 ns)
     - Three clk_root edges stop the divider, and the ring side must sample
       the core reset on at least three clk_ring edges (120 ns) through its
       two-stage synchronizer.
   * - ring_rst_n
     - clk_ring
     - 4 clk_ring cycles (160 ns)
     - Covers the two-stage synchronizers on both sides of every ring crossing
       that the reset clears.

Edges are counted from the rise of the reset pin, and edge 1 is the first
rising edge of the clock after it. Edge 1 of clk_h and clk_q is the clk_root
edge that raises both (section 2.3). The clk_root synchronizer is clocked like
the divider release flops, so root logic leaves reset on that edge too. Each
port accepts its first transfer on edge 3 of its clock, as listed below.
Outputs hold 0 while the logic behind them is in reset, and ``ring_out_data``
is 0 after a ring reset until the first output word.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Port
     - Clock
     - First accepting edge
   * - ``fe_a_*``, ``fe_b_*`` inputs (north)
     - clk_q_out
     - Edge 3 after ``rst_n`` rises
   * - ``fft_in_*`` (south)
     - clk_h_out
     - Edge 3 after ``rst_n`` rises
   * - ``ring_in_*`` (west)
     - clk_ring
     - Third clk_ring rising edge after ``ring_rst_n`` rises

A core reset alone (``rst_n``) clears the root, half and quarter domains. The
forwarded clocks stop low, the north and south outputs are 0, samples and
carriers are ignored, and a frame in progress is abandoned. After release the
sample counters restart at 0 and both branches search from the SEARCH state.
The SRAM contents are not cleared, but no frame reads them before two new
headers have been written. The ring node keeps its registers and answers every
request, and the register reads seen during a core reset are given in
Bight-SYNC Interface Specification, section 4.

A ring reset alone (``ring_rst_n``) returns the registers to their reset
values, holds ``ring_out_valid`` at 0 and ignores ``ring_in_*``. The core keeps
working with its last configuration while the ring is in reset. How the core's
configuration settles after either reset is given in Bight-SYNC Interface
Specification, section 3.2. Both resets together return every flop to its
reset state.

3. Header modes
===============

Every frame carries one header of H chips followed by a body of 3,780
symbols, and every header of a stream is the same chip sequence. The header
mode sets the frame length, the channel estimate and the CFO method, as
follows. hs is the index of the first sample of the estimated header
(header k+1 of section 4.4), and the round length is given in clk_root
cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 7 8 25 11 8 8 7 16

   * - Mode (code)
     - H
     - Frame F
     - Estimate kind and window start W0
     - Round length
     - Lags D
     - Valid Dv
     - Shift
     - CFO method
   * - PN420 (0)
     - 420
     - 4,200
     - Cyclic over L = 255 samples, W0 = hs + 82
     - 255
     - 256
     - 255
     - 4
     - Header windows, lag 83
   * - PN595 (1)
     - 595
     - 4,375
     - Linear over N = 256 samples, W0 = hs, with 255 early lags over
       the header's last 256 chips and the sidelobe cancellation of
       section 4.4
     - 256 + LANES - 1
     - 256
     - 256
     - 4
     - Header halves, refined by consecutive headers
   * - PN945 (2)
     - 945
     - 4,725
     - Cyclic over L = 511 samples, W0 = hs + 217
     - 511
     - 512
     - 511
     - 5
     - Header windows, lag 217

D lags are computed for every estimate and all D are stored. Lags at or
beyond the sequence period (lag 255 at PN420, lag 511 at PN945) would be a
copy of lag 0, so they store 0 and take no part in ranking, restoration or the
spill pass.

4. Arithmetic
=============

The arithmetic below is bit-exact. The reference model and the RTL follow it,
and the testbench compares against it value by value.

4.1 PN sequences
----------------

The headers are built from three m-sequences of bits a(n), n >= 0::

   m255:  a(n+8)  = a(n+4) ^ a(n+3) ^ a(n+2) ^ a(n)   a(0..7) = 0,0,0,0,0,0,0,1
   m511:  a(n+9)  = a(n+4) ^ a(n)                      a(0..8) = 0,...,0,1
   m1023: a(n+10) = a(n+3) ^ a(n)                      a(0..9) = 0,...,0,1

Their periods are 255, 511 and 1,023. The header chip table c_H[i], i in
[0, H), of each mode and the start ``pre`` of its m-sequence period are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 16 50 12 22

   * - Mode
     - Header chips
     - pre
     - Search reference q_m(k)
   * - PN420
     - c[i] = m255[(i - 82) mod 255]
     - 82
     - m255[k]
   * - PN595
     - c[i] = m1023[i]
     - 0
     - m1023[k]
   * - PN945
     - c[i] = m511[(i - 217) mod 511]
     - 217
     - m511[k]

The search reference uses k = 0..254 in every mode, as chip values.

4.2 Header search
-----------------

Each branch has its own correlators for the three modes, on clk_root. For
every accepted sample n (its ``wr_index``) the sign bits sI = (I < 0) and
sQ = (Q < 0) enter a delay line that holds the last 255 pairs. Positions that
no sample has filled since reset hold (0, 0). The correlations are::

   s(n)    = (1 - 2*sI(n)) + j*(1 - 2*sQ(n))
   C_m(n)  = sum_{k=0}^{254} q_m(k) * s(n - 254 + k)
   M_m(n)  = |Re C_m(n)| + |Im C_m(n)|

Each part of C_m(n) lies in [-255, 255]. THR is the THRESHOLD register
(reset value 200). Each branch runs the state machine below, in which every
index is taken modulo 8192, M(n) is M_m(n) of the recorded mode and "best" is
the first n with the largest M. P is the period of the mode's m-sequence, 255
in PN420 and 511 in PN945. A look at sample x is evaluated at x + 1 and takes
the best n in {x-1, x, x+1}.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - State
     - Evaluated at sample
     - Action
   * - SEARCH
     - Every sample n
     - Modes with M_m(n) >= THR are candidates. The largest M wins, and a tie
       goes to the lower mode code. Record pos = n and the mode, go to
       CONFIRM.
   * - CONFIRM
     - pos + P + 1, in PN420 only
     - Look at x = pos + P. If SEARCH would choose the recorded mode at the
       best n and M(n) is larger than M(pos), set pos = n. CONFIRM then
       starts again from the new pos.
   * -
     - pos + F - P + 1, in PN420 and PN945
     - Look at x = pos + F - P. If SEARCH would choose the recorded mode at
       the best n, and in PN420 M(n) is also larger than M(pos), set pos = n.
       CONFIRM then starts again from the new pos.
   * -
     - pos + F + 1
     - Take the best n in {pos+F-1, pos+F, pos+F+1} for M of the mode. If its
       M >= THR, set pos to it, go to LOCK and emit a header event. Else go to
       SEARCH.
   * - LOCK
     - e + 1, with e = pos + F
     - Take the best n in {e-1, e, e+1}. If its M >= THR (a hit), emit the
       timing correction err = best - e (also when 0), set pos = best and
       miss = 0. Else (a miss) set pos = e and miss = miss + 1, and at
       miss = 4 report lock lost and go to SEARCH. Every evaluation, hit or
       miss, emits a header event.

One step of the table is taken for each accepted sample, with the THRESHOLD
and CONTROL.enable in use at that moment, so SEARCH resumes with the sample
after the one at which CONFIRM failed or the lock was lost. The step's outcome
leaves on ``fe_a_timing``, ``fe_b_timing``, ``fe_lock`` and ``fe_mode``, and
reaches the status, within 8 clk_q_out cycles of the edge that captures the
sample.

A header event carries the mode and the header start, and it occurs at sample
pos + 1::

   hs = pos - 254 - pre

The header is complete once sample hs + H - 1 is written. The timing
correction is sent on ``fe_a_timing`` or ``fe_b_timing`` as a 4-bit
two's-complement value in {-1, 0, 1} samples, with its valid. CONTROL.enable
at 0 holds both branches in SEARCH.

The PN420 and PN945 headers end with the first 83 and 217 chips of the
reference again, so M has a lower peak P samples after the true one (near 166
and 434 on a clean channel). The PN420 prefix repeats the last 82 chips of the
reference, which gives a similar peak P samples before the true one. A search
that starts between two peaks can stop on a partial peak first. The look at
pos + F - P then meets the true peak of the next header, and the look at
pos + P the true peak of the same PN420 header. A look takes three samples
because a timing slip of one sample in the body before the next header would
otherwise put the true peak beside x, and the search would then lock on the
partial peak of that header, P samples late, and keep it. A move at
pos + F - P delays the first header event by one frame. At a true peak the
PN945 look falls on a body, but both PN420 looks fall on partial peaks, which
can reach THR, so the comparison with M(pos) keeps pos in place. PN945 does
without it, because the carrier phase can turn far enough between the two
peaks to put the partial one above the true one.

4.3 Frequency offset
--------------------

The CFO is estimated on branch A after each of its header events in CONFIRM
or LOCK, and it is sent on ``fe_cfo`` as a signed 16-bit value in units of
2^-20 turn per sample. A positive value means that the received phase
advances. The received header is despread with its own chips at the header
start hs of the event, which puts the located main path on one phase. Two
windows of the despread header are summed at full precision, and the phase
step between them gives the offset::

   y(i)    = c_H[i] * x(hs + i)
   Y_1     = sum_{i=a1}^{a2-1} y(i)
   Y_2     = sum_{i=b1}^{b2-1} y(i)
   theta_1 = angle(Re Y_1 >>> 1, Im Y_1 >>> 1)
   theta_2 = angle(Re Y_2 >>> 1, Im Y_2 >>> 1)
   phi     = signed16(theta_2 - theta_1)
   v       = (phi * K) >>> 16

x is the 12-bit received sample, c_H the header chip value of section 4.1,
and every part of Y_1 and Y_2 fits 21 bits. The windows and the scale K are
given by mode below. K is 2^20 / L rounded to an integer, where L is the lag
between the windows. In PN420 it is rounded to an even integer (12,634, not
12,633), because the estimator holds half of it in a 14-bit factor.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 10 10 22

   * - Mode
     - Window 1, [a1, a2)
     - Window 2, [b1, b2)
     - Lag L
     - K
     - Result
   * - PN420
     - [82, 337)
     - [165, 420)
     - 83
     - 12,634
     - cfo = v
   * - PN595
     - [0, 297)
     - [298, 595)
     - 298
     - 3,519
     - cfo_c = v
   * - PN945
     - [217, 728)
     - [434, 945)
     - 217
     - 4,832
     - cfo = v

In PN420 and PN945 each window is exactly one period of the m-sequence and
starts after the prefix, so an echo within the prefix adds only the
sequence's -1 sidelobe and does not bias the phase. Every header event, hit
or miss, gives a CFO in these modes.

PN595 has no cyclic extension. Only hits, the CONFIRM-to-LOCK event included,
give a CFO, and the coarse value
cfo_c is refined by the phase step between consecutive headers, which alone
is ambiguous beyond +/-864 Hz::

   if the previous header event of branch A was a hit in PN595:
       d_1   = signed16(theta_1 - theta_1_prev)
       d_2   = signed16(theta_2 - theta_2_prev)
       phi_f = signed16(d_1 + (signed16(d_2 - d_1) >>> 1))
       pred  = ((cfo_c * 4375) >>> 4) mod 2^16
       r     = signed16(phi_f - pred)
       cfo   = cfo_c + ((r * 240) >>> 16)
   else:
       cfo   = cfo_c

theta_1_prev and theta_2_prev are the window angles of the previous header
event. A first event (CONFIRM to LOCK) has no previous hit.

Because the header start is known only at the event, the estimator despreads
each header at the three starts that the tracker can select (section 4.2,
best of e-1, e, e+1) and keeps the sums of the one that the event names. A
miss selects e. The CFO is taken once sample hs + H - 1 is accepted, and a
header whose last sample never arrives gives no CFO.

The latency is counted on clk_q_out, from the edge that captures sample
hs + H - 1 on the north interface to the edge that raises ``fe_cfo_valid``.
Its bound is given below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Estimate
     - clk_q_out cycles
     - clk_root cycles
   * - PN420, PN945, PN595 without refinement
     - 100
     - 400
   * - PN595 refined
     - 109
     - 436

The angle of window 1 is taken while window 2 is still summed, so the latency
is one pass over the window sums (up to 15 clk_root cycles), one angle
(361 cycles), the scaling multiply (16 cycles) and the hand-over to clk_q
(4 cycles). The refinement adds two multiplies and four steps (36 cycles).
A later start adds 4 cycles, so the starts of peaks e-1, e and e+1 give
388, 392 and 396 cycles without refinement.

The accuracy of the estimate is specified on a channel set of 200 channels,
drawn with seeds 1 to 200 by the reference model's own check. Each channel
has a main path of gain 1 at delay 0 and five echoes at distinct delays from
3 to 39 samples, with exponentially decaying magnitudes (decay 20 samples),
a total echo power of 0.3 and uniform random phases. Branch A receives three
headers at 512 per part with two random QPSK bodies at 360 per part between
them, a random start phase, the offset and complex Gaussian noise of 24 per
part. The estimate of the second header event counts. At least 99% of the
channels must give it, and in PN595 at least 99% must be within 200 Hz of the
offset. Bias (mean error) and spread (standard deviation) over the channels
must stay within the limits below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - Mode
     - Offset (Hz)
     - Bias limit (Hz)
     - Spread limit (Hz)
   * - PN420
     - +400
     - 15
     - 50
   * - PN420
     - -1,728
     - 15
     - 90
   * - PN945
     - +400
     - 15
     - 25
   * - PN945
     - -1,728
     - 15
     - 50
   * - PN595
     - +1,728, -1,728, +1,000
     - 15
     - 10

The angle of (x, y), with x and y signed values of up to 20 bits, is computed
by 14 vectoring rotations on 24-bit signed x and y, which cannot overflow. The
result is a signed 16-bit value in units of 2^-16 turn::

   if x == 0 and y == 0: return 0
   a = 0
   if x < 0:
       x = -x
       y = -y
       a = 32768
   for i in 0..13:
       if y >= 0: (x, y, a) = (x + (y >>> i), y - (x >>> i), a + T[i])
       else:      (x, y, a) = (x - (y >>> i), y + (x >>> i), a - T[i])
   return signed16(a mod 65536)

The rotation angles T[i] in units of 2^-16 turn are given below.

=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==
i      0     1     2     3     4    5    6    7   8   9   10  11  12  13
T[i]   8192  4836  2555  1297  651  326  163  81  41  20  10  5   3   1
=====  ====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==  ==  ==

4.4 Channel estimate
--------------------

The work of frame k on a branch uses the start hs_k of header k and the start
hs_{k+1} of header k+1. Body k is the samples hs_k + H + n, n = 0..3779. The
estimate runs on header k+1 as it stands in the buffer, with W0, L, N, D, Dv
and the shift of section 3::

   cyclic:  acc(d) = sum_{t=0}^{L-1} x(W0 + t) * p((t - d) mod L),   p(k) = c_H[pre + k]
   linear:  acc(d) = sum_{k=0}^{N-1} x(W0 + d + k) * c_595[k]               0 <= d < D
            acc(d) = sum_{k=0}^{N-1} x(W0 + B + d + k) * c_595[B + k]       -E <= d < 0,  B = 595 - N = 339

   h(d) = sat16(acc(d) >>> shift)   for -E <= d < Dv
   h(d) = 0                          for Dv <= d < D

c_595 is the PN595 header table c_H. E is the number of early lags, 255 in
PN595 and 0 in PN420 and PN945. The early lags correlate the last N chips of
the header, so a path before lag 0 fills its window with its own chips, and a
later path carries body k into an early lag d only from lag d + 340 on, which
lies beyond the spread of 256 lags of a channel that has a path at d. h(d) is
stored at address d mod 512 of the branch's 512x32 response memory as
{Q[15:0], I[15:0]}, with I in bits 15:0, so the early lags -255..-1 of a PN595
estimate take addresses 257 to 511. Address 256 holds no lag of an estimate.

A cyclic estimate takes ceil(D / LANES) rounds, and round r computes lag
d = r*LANES + j on lane j (only d < D). A cyclic round broadcasts
x(W0 + t), t = 0..L-1, one sample a clk_root cycle, and lane j uses the chip
p((t - r*LANES - j) mod L). A linear first estimate takes ceil(E / LANES) early
rounds and then ceil(D / LANES) rounds of lags 0 and later, 20 rounds at 28
lanes, 16 at 32 and 14 at 40 (the second estimate of section 4.8 has rounds of
its own). Early round r computes d = r*LANES + j - E on
lane j (only d < 0), broadcasts x(W0 + B - E + r*LANES + t),
t = 0..N+LANES-2, and lane j uses c_595[B + t - j] when 0 <= t - j < N and 0
otherwise. Round r of the lags from 0 computes d = r*LANES + j (only d < D),
broadcasts x(W0 + r*LANES + t) and uses c_595[t - j] in the same way. Every
cyclic round reads the same window. A 511-sample round covers 256 words, and
the TDM slot rule lets one port fetch the window's first word again only one
clk_h cycle later, so each cyclic round has exactly one cycle with no
broadcast sample. The lanes count only broadcast cycles, so an estimate still
occupies them for rounds x L cycles.

The cyclic estimates see the m-sequence over whole periods, and a path adds
only the sequence's -1 sidelobe at the other lags. The linear estimate sees a
part of m1023, whose 256-chip correlation with its own shift by d = 1..255
reaches 36 against 256 at d = 0 (rms 14). A lone path therefore leaves a
sidelobe of up to 0.14 of its tap at every other lag, and the 255 sidelobes
together hold 0.76 of the path's power. These sidelobes are fixed by the
sequence, so every PN595 first estimate removes them after it is written, in passes
over the response memory that each cancel a batch of up to four paths::

   A(j)  = sum_{k=k0}^{k1} c_595[k + j] * c_595[k]    k0 = max(0, -j),  k1 = min(N, 595 - j) - 1
   Ae(j) = sum_{k=k0}^{k1} c_595[k + j] * c_595[k]    k0 = max(B, -j),  k1 = min(595, 595 - j) - 1
   S(d, q) = Ae(d - q) for d < 0,  A(d - q) for d >= 0,  and A(j) = 0 for j < -255
   mag(v) = max(|I|, |Q|) + (min(|I|, |Q|) >> 1)

   c = h,  picked = none,  lowered = no
   bound = none
   search pass over d = -255..255:
       p0 = the lag with the largest mag(c(d)), ties to the lower d
       top = mag(c(p0)),  end if top = 0
       stop = top >>> 4,  early = top >>> 3
       batch = {p0}
   apply passes n = 1..10, while the batch is not empty or the previous pass lowered the stop:
       range = d = -255..255 for n <= 2, d = -48..255 for n >= 3
       v(q) = c(q) for each q in the batch, as the previous pass left it
       c(d) = sat16(c(d) - sum_{q in batch, q != d} ((S(d, q) * v(q)) >>> 8))   every d in range, each part
       picked = picked + batch
       at the first batch with a member q < 0:
           p = that member,  bound = p + 339
       candidates = the d in range, not picked, with mag(c(d)) > 0, mag(c(d)) >= stop and d <= bound,
                    where d < 0 also needs mag(c(d)) >= early and every picked lag below d + 340
       if there is no candidate and lowered = no:
           stop = top >>> 5,  lowered = yes,  batch = none     (the next pass offers the taps again)
       else:
           T = the 4 candidates with the largest mag(c(d)), ties to the lower d
           batch = the members of T with mag(c(d)) >= (largest mag in T) >>> 2,
                   where a member d < 0 must be the largest in T,
                   and of the members d >= 0 only as many, largest first, as keep 32 or fewer
                   picked lags d >= 0
   c(d) = 0    for d = -48..-1
   c(d) = 0    for every d >= 0 that is not picked

mag here is the cancellation's own magnitude, which varies with the phase
within a factor of 1.12, against 1.41 for the |I| + |Q| of the ranking in
section 4.5. A(d - q) and Ae(d - q) are the correlation that a path at lag q
leaves at lag d, in units of 1/256 of its tap, Ae for the early lags' window.
A(0) = Ae(0) = 256, and the other values lie between -26 and 36 (A) and
between -34 and 36 (Ae). The products
are exact, each is shifted on its own, and the sum of a batch is subtracted
with one saturation. A pick takes c(q) as it stands and leaves its own tap
unchanged, while the other members of its batch and later batches change c(q)
by their own sidelobes, and the lags below -48 are no longer written once the
second apply pass ends. The result c at lags 0..255 replaces h in the
response memory, and it is the estimate that sections 4.5 to 4.8 use. It
holds at most 32 nonzero taps, so the ranked taps of section 4.5 hold every
one of them. A lone path whose received samples are exactly X times the chips
has h(p) = 16 X, so its sidelobes cancel exactly and every other tap ends at
0.

The first batch is the main tap alone, because its sidelobes reach 0.14 of it
and can exceed a weaker path. Later batches take up to four paths within a
factor of 4 of the strongest remaining, whose sidelobes on one another are
then at most 0.56 of the weaker path's magnitude, and the pass after a batch
cancels what remains of them. A batch value carries the sidelobes of paths
not yet picked, which the next passes remove from the other lags by the same
means. A mag within 1/4 of the largest also keeps a batch from taking the
sidelobe peaks of a much stronger path in the same pass.

The early lags hold a path that arrives before lag 0, such as a weaker first
path when the search locks on a later one. Its sidelobes reach every lag from
0 on, so it is picked and cancelled like any other path and then cleared,
because it lies outside the response. An early lag takes part at 1/8 of the
main tap or more, and only as the largest member of its batch, because the
sidelobes of its batch mates can lift an early lag without a path above that
stop. Body k reaches an early lag d through a path at d + 340 or later, so an
early lag is no candidate once such a lag has been picked. A weaker path
before lag 0 leaves sidelobes of at most 36/256 of its tap at lags 0..255.
Lags below -48 keep their last values in the memory, where nothing reads
them, since the response sent holds lags 0..255 only.

Beyond its 595 chips an early path at lag p carries body k+1 into the lags
from p + 340 on, which no pass removes, so once a first cancellation has
picked p, no lag after p + 339 is picked. The first two early picks (each
lag with its batch value) also join the own signal of section 4.7, and the
earlier of them sets the window start W2 of the second estimate (section
4.8).

A tap that is not picked holds only the sidelobes of weaker paths, noise and,
at lags below a path's delay, the correlation of body k through that path, so
it is cleared. The first estimate reads body k through every path, and the
stop of 1/16 of the main tap keeps most of that correlation from being
picked. A path of 0.1 of the main path's amplitude has a mag of at least
0.089 of the main tap's. The sidelobes of many weak paths on one another can
hold them all under that stop (30 echoes of 0.1 spaced 8 lags at turns of 90
degrees fall to about 0.065), so a pass that leaves no candidate lowers the
stop once to 1/32, and the next pass offers the taps again. Body k's
correlation that is picked at 1/16 or 1/32, and a first-estimate tap that is
wrong in value, are mended by the second estimate (section 4.8), which reads
a window that body k does not reach. The 32 picks at lags from 0 on are the
most that the own signal of section 4.7 holds.

The estimate has the following limits in PN595. Each was found on the
reference model with noiseless channels and one random body a channel, with
the header 3 dB above the body unless equal power is named.

* More than 32 paths. The first estimate keeps 32 taps, and each path that
  it leaves out returns in the correction with sidelobes of up to 0.14 of its
  size on every other lag. Of 40 channels of 40 echoes of 0.1 at random lags,
  8 leave the response under 20 dB from the channel (16.6 dB at worst), 3 of
  them with a path missing, and of 40 channels of 45 such echoes every one
  does (15.7 dB at worst), 13 with a path missing.
* A tail of weak echoes. An echo under about 0.07 of the main path that the
  first cancellation does not pick is cleared at 1/16. Case pn595_lead's
  channel (31 echoes of 0.12 down to 0.06 at lags 225 to 255) drawn at 40
  random turns leaves the response under 20 dB on 9 of 40 bodies (18.0 dB at
  worst), with no path of 0.1 missing, and the case itself reads 20.2 dB.
* Strong echoes late in the window at equal header and body power. Body k's
  correlation through a strong echo is picked at lags below it in the first
  estimate, and the correction removes it only down to the sidelobes of those
  picks. An echo of 1.0 at lag 200, 230 or 255 at four turns leaves the
  response under 20 dB in 2 of 12 cases (19.0 dB at worst), with no path
  missing, and three echoes of 0.6 at lags 215, 235 and 255 at random turns on
  10 of 40 bodies (16.3 dB at worst, 2 with a path missing). With the header
  3 dB above the body none of these fails.
* Taps at lags without a path below a strong echo. A main path and an echo of
  the same gain at lag 200 keep up to 3 such taps over 200 bodies, with every
  response 26.3 dB or more from the channel.
  The first estimate's picks of body k's correlation below such an echo also
  enter the restoration of section 4.6: case pn595_behind restores body A
  23.8 dB from its cyclic convolution, where the cancellation of commit
  86d7f10 gave 32.5 dB.
* More than two early paths. A third path before lag 0 is not in the own
  signal, so its sidelobes stay in the window.

4.5 Ranking and spill coefficients
----------------------------------

tap_ranker lists the 32 strongest taps of each first estimate, after the
sidelobe cancellation in PN595. In PN420 and PN945 the spill coefficients
are taken relative to the main tap, so the main path's phase and gain drop
out of the spill pass::

   mag(d) = |I(d)| + |Q(d)|                 for d < Dv
   rank 0..31 = the 32 largest mag(d), ties to the lower d
   d0 = d of rank 0 (main tap),  (I0, Q0) = h(d0),  P0 = I0^2 + Q0^2

   for each ranked tap i with delta_i = d_i - d0 > 0, (Ii, Qi) = h(d_i):
       u_re = Ii*I0 + Qi*Q0
       u_im = Qi*I0 - Ii*Q0
       g_i  = sign(u) * floor(|u| * 2^14 / P0)   for each part, clamped to [-32767, 32767]

Ranked taps with delta_i <= 0 take no part. A PN595 frame, which subtracts
the header's own signal (section 4.7), takes instead the 32 ranked taps as they
stand, h(d_i) with its lag d_i, and every one takes part, followed by the
first two early picks of section 4.4, those that the first cancellation made. If P0 of
a branch is 0, that branch has no spill pass in that frame. The MAIN_TAP
register of the branch shows d0.

4.6 Tail rebuild and restoration
--------------------------------

After the first estimate of a branch the lanes rebuild the header signal that
overlaps the start of body k and the start of header k+1::

   R(n) = sum_{d=0}^{D-1} h(d) * c_H[(n - d) mod H]    n = 0..D-1
   t(n) = sat16(R(n) >>> 4)

For d <= n the chip is header k+1's own chip n - d, and for d > n it is header
k's chip H + n - d. t(n) is thus header k+1's own signal at its sample n plus
header k's tail in body sample n. h is the first estimate, after its
sidelobe cancellation in PN595. Round r of the rebuild broadcasts h(d),
d = 0..D-1 (D cycles), and lane j computes n = r*LANES + j with the chip
c_H[(r*LANES + j - d) mod H].

Restoration adds header k+1 as received to the start of the body and subtracts
the rebuilt signal. This removes header k's tail and header k+1's own signal,
and it adds back the body's spill into header k+1, so the body becomes cyclic
as the transform requires::

   y(n) = sat14(x(hs_k + H + n) + x(hs_{k+1} + n) - t(n))     n = 0..S
   x(hs_k + H + n) = y(n)

   S      = min(Dv - 2, d_last)
   d_last = the largest lag d >= 0 with a nonzero tap after the first estimate's
            cancellation in PN595 (0 if none), and D - 1 in PN420 and PN945

Body samples n = S+1..Dv-2 are left as received. Beyond the last path of the
channel the body as received is already its cyclic convolution with the
channel, and header k+1 less its own rebuilt signal is zero, so restoring
these samples could only add the error of the estimate. A path that was
cleared (section 4.4) leaves its part of headers k and k+1 in the body. d_last
is known when the cancellation ends, before the rebuild starts.

Restoration uses the first estimate and reads header samples 0..Dv-2 whatever
S is, and it must read each header sample before the spill pass changes it.

4.7 Spill pass
--------------

In PN420 and PN945 the spill pass subtracts the end of body k, seen through
the ranked taps, from the start of header k+1, so that the second estimate
sees a clean header::

   s(n) = (sum over ranked i with delta_i > n of
           g_i * x(hs_k + H + 3780 + n - delta_i)) >>> 14           n = 0..Dv-2
   x(hs_{k+1} + n) = sat14(x(hs_{k+1} + n) - s(n))

The products are full complex products, the sum is exact and the shift
applies to each part. The source samples are body samples 3,270 to 3,779, so
no restored sample is read.

The pass runs in blocks b of 16 samples, n = 16b..16b+15 (the last block may be
shorter). Within a block it runs tap by tap in rank order, with one MAC cycle
per sample into 16 accumulators. A tap with delta_i <= 16b is skipped in block
b. Block b is written back only after restoration has read the header
samples that it holds. CONTROL.spill_enable at 0 skips the pass.

The source of that formula is body k as received, which carries every path.
With an echo of gain g it leaves g^2 times the spill in the header, the echo
of the echo, and for g near 1 the header is no cleaner than before. With many
echoes the echoes of echoes add. Every PN595 frame therefore leaves body k's
part of header k+1 alone and subtracts the header's own signal, rebuilt from
the ranked taps, from the 256 samples from the window start W2, which
neither body k nor body k+1 reaches through a picked path::

   W2   = min(q + 339, max(q + 256, d_last + 1))   q = the earlier of the first two early picks
   W2   = 255                                        without an early pick
   o(n) = sum over ranked i with d_i <= n of h(d_i) * 1024 * c_595[n - d_i]
          + sum over the early picks p of h(p) * 1024 * c_595[n - p]      n = W2..W2+255
   x(hs_{k+1} + n) = sat14(x(hs_{k+1} + n) - (o(n) >>> 14))

d_last is that of section 4.6. Body k reaches header sample n only through a
path after n, so not from d_last + 1 on, and body k+1 reaches it through a
path at q only from 595 + q on, after the window's last sample W2 + 255. Every
tap that the first cancellation keeps is ranked, so those samples then hold
only what the first estimate does not explain: its error, a path that it did
not pick, and noise.

The products and the sum are exact, as above. The pass runs in 16 blocks b
of 16 samples, n = W2 + 16b..W2 + 16b + 15, with the MAC's second operand a chip
of +-1024 in place of a body sample, so it reads no body sample. A tap with
d_i > W2 + 16b + 15 is skipped in block b, and a sample n < d_i of a block gets
nothing from tap i. The early picks take part in every block. Block b is
written back only after restoration has read header sample W2 + 16b + 15,
which matters only after an early pick, since restoration reads samples
0..254. The pass thus takes at most 16 x 34 x 16 + 16 x 16 = 8,960 cycles.

A timing correction of -1 at header k+1 gives hs_{k+1} = hs_k + H + 3779, so
header k+1 sample 0 and body sample 3,779 are one buffer location. The pass
then leaves that sample as received, and in PN420 and PN945 writes header
samples 1 to Dv-2 only.
The transform needs the body as received less header k's tail, and the tail
does not reach the end of the body, so body sample 3,779 is sent as received.
A cleaned value in the shared location would also reach the source reads of
later blocks, which the formula takes as received. No step of the schedule
orders the write-back of block 0 against the body send either. The write-back
normally comes first, but every combining burst delays it, so the value sent
would depend on the timing of combining. In PN595 the pass and the second
estimate start at W2, at least 1, and never meet that sample.

4.8 Second estimate
-------------------

In PN420 and PN945 the second estimate is the computation of section 4.4 on
the cleaned header k+1. The result overwrites the branch's response memory, it
is not ranked, and it is the response sent to the transform.

In PN595 the second estimate corrects the first. It correlates the one
window of 256 samples from the window start W2 of section 4.7 with the chips
that each lag sees there::

   delta(d) = sat16((sum_{t=0}^{255} x(hs + W2 + t) * c_595[W2 - d + t]) >>> 4)   d = 0..min(W2, 255)
   v(d)     = sat16(h1(d) + delta(d))                                         each part
   stop(d)  = top >>> 5   if h1(d) is not 0 and the first cancellation made no early pick
   stop(d)  = top >>> 4   otherwise
   h2(d)    = v(d) if mag(v(d)) > 0, mag(v(d)) >= stop(d) and (no early pick or d < W2), else 0

h1 is the first estimate after its cancellation, top the largest mag of its
search pass and mag that of section 4.4. Since the window holds only what h1
does not explain, delta is h1's error at each lag, and the sidelobes that the
window's chips leave are those of that error. A path that the first
cancellation did not pick returns in delta at its size. A lag that h1 holds
is kept down to 1/32, and any other lag only at 1/16, at which a path of 0.1
still stays (section 4.4). The lower stop would keep the sidelobes of h1's
error, which grows with a frequency offset (the window lies 255 samples after
the first estimate's) and with noise, and after an early pick the stop is
1/16 at every lag for the same reason. With CONTROL.spill_enable at 0 the
header is not cleaned, and delta is taken as 0.

ceil(256 / LANES) rounds compute it, from the round of the highest lags down
to lags 0..LANES-1. Every round broadcasts x(hs + W2 + t), t = 0..255, and
lane j of round r takes lag d = r*LANES + j with the chip c_595[W2 - d + t],
like a cyclic round with its own chip offset per lane. A round's first chips
are then those that the lanes passed on at the end of the round before, and
only the first round's depend on W2: the chip source loads them in LANES + 1
cycles, and the stream starts LANES + 4 cycles after the command. The lanes write delta(d) to address 256 + d of the response
memory, so h1 stays at address d. A lag after W2, which only an early pick
allows, leaves its lane's value unread. The canceller then forms h2 in one
merge pass over lags 0..255, which reads both addresses and writes h2 to
address d. The early lags of the memory are not read after the first
cancellation.

4.9 Combining
-------------

For each carrier the transform returns YA, HA, YB and HB, complex values with
16-bit parts. The combiner forms the exact maximum-ratio sum and the channel
power and normalizes both with one block exponent::

   Z = conj(HA)*YA + conj(HB)*YB
   P = |HA|^2 + |HB|^2
   m = max(|Re Z|, |Im Z|, P)
   s = max(0, bitlen(m) - 15)              bitlen(v) = bits of v, bitlen(0) = 0

   eq_i = Re Z >>> s     eq_q = Im Z >>> s     eq_power = P >> s     eq_exp = s

m is at most 2^32, so s is at most 18 and every result fits its 16-bit port
(``eq_power`` unsigned). The two products conj(H)*Y take two clk_root cycles
of the complex MAC (branch A, then B), which is one clk_h cycle a carrier.
CONTROL.combine_enable at 0 ignores ``fft_in`` and sends nothing.

5. Frame schedule
=================

5.1 Frame start
---------------

A header k+1 of a branch is the header of a header event whose branch already
had a header event in the same lock. Work on frame k starts when both branches
are locked in the same mode and header k+1 is complete in both. If the two
branches are locked in different modes, no work starts. A start that arrives
while frame work is busy is skipped and sets ERRORS.overrun. Frame work is busy
from its start until the last response value has been sent.

STATUS.mismatch is formed from the same lock states and header tracker modes
as the STATUS lock and mode fields. Every STATUS read therefore shows mismatch
as 1 exactly when both lock bits are 1 and the two mode fields differ, whether
or not a header k+1 is complete and whether or not frame work is busy.

5.2 Order of work
-----------------

One frame controller runs the lanes, the sidelobe canceller, the restoration
unit, the complex MAC and the sends in the order below. Each step starts as
soon as its resource is free and its inputs are ready, and it waits for
nothing else.

* Lanes in PN420 and PN945: first estimate A, rebuild A, first estimate B,
  rebuild B, second estimate A, second estimate B.
* Lanes in PN595: first estimate A, first estimate B, rebuild A, rebuild B,
  second estimate A, second estimate B.
* Sidelobe canceller (PN595 only): each branch cancels its first estimate,
  then merges its second estimate into it. A first cancellation ends with a
  ranking pass, which also writes the 0s of section 4.4. The merge of
  section 4.8 is one pass of its own, called the second cancellation below.
* Restoration: A, then B.
* Complex MAC: coefficients A and spill pass A, then coefficients B and spill
  pass B. Combining pre-empts the MAC at any time.
* Sends: body A, body B, response A, response B.

The canceller holds one context per branch and serves both response memories
on alternate clk_root cycles, so the cancellations of A and B run at the same
time. Each context reads a tap in its own cycle and writes it back five
cycles later, in the other context's cycle. The first estimate B is written
to memory B while memory A is cancelled.

The inputs that each step waits for, besides the previous step on its own
resource, are listed in the table below. A cancellation of the first
estimate is called the first cancellation of its branch.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Waits for
   * - First estimate B
     - PN420 and PN945: the copy of ranked list A by coefficients A.
       PN595: nothing
   * - Cancellation of an estimate
     - The lanes have written that estimate
   * - Ranking pass B
     - The copy of ranked list A by coefficients A
   * - Rebuild A
     - PN595: first cancellation A finished
   * - Rebuild B
     - Restoration A finished, and in PN595 first cancellation B finished
   * - Second estimate A
     - Spill pass A and restoration A finished
   * - Second estimate B
     - Spill pass B and restoration B finished
   * - Restoration of a branch
     - Starts with the rebuild of that branch and takes its results one round
       at a time
   * - Coefficients A
     - Ranking A finished, which in PN595 is the end of first cancellation A
   * - Spill pass of a branch
     - Coefficients of that branch finished and restoration of that branch
       started. A block is written back only after that restoration has read
       the header samples that it holds (section 4.7).
   * - Coefficients B
     - Spill pass A finished and ranking B finished
   * - Body A, body B
     - Restoration of that branch finished
   * - Response A
     - Both second estimates finished, and in PN595 both second
       cancellations finished

A coefficient run first copies the ranked list into the spill pass, in 32
reads of 3 cycles that use no MAC cycle, and only then starts its products.
The early pick of section 4.4 is not copied. The canceller holds it until the
branch's next first cancellation starts, which comes after the spill pass.
The ranking of the next first estimate replaces the ranked list, so it waits
for that copy and not for the products. In PN420 and PN945 that ranking runs
while estimate B is written, and in PN595 it is the ranking pass of first
cancellation B. No lane step before the second estimates, no cancellation, no
restoration and no body send waits for the complex MAC. A combining burst
therefore delays spill pass A and the work after it, while rebuild B,
restoration B and body B go on. Restoration B can then run at the same time as
spill pass A (section 6.2).

5.3 Cycle figures
-----------------

At LANES = 32 a PN945 frame needs the work below. The spill pass takes one MAC
cycle per sample for every tap and block in which the tap contributes, which is
ceil(delta_i / 16) blocks for tap i, and 16 cycles a block for the
read-modify-write of the block's eight header words. With 31 taps beyond the
main tap and 32 blocks its bound is 16 x 31 x 32 + 16 x 32 = 16,384 cycles.

.. list-table::
   :header-rows: 1
   :widths: 42 18 40

   * - Work
     - Resource
     - clk_root cycles
   * - First estimate, each branch (16 rounds of 511)
     - Lanes
     - 8,176
   * - Tail rebuild, each branch (16 rounds of 512)
     - Lanes
     - 8,192
   * - Second estimate, each branch
     - Lanes
     - 8,176
   * - Spill pass, each branch
     - Complex MAC, P0, P2
     - 16 x sum_i ceil(delta_i / 16) + 16 x 32, at most 16,384
   * - Combining, 3,780 carriers at 2 cycles a carrier
     - Complex MAC
     - 7,560
   * - Body send, each branch (3,780 clk_h cycles)
     - P1, ``fft_out``
     - 7,560
   * - Response send, both branches (2 x 512 clk_h cycles)
     - ``fft_out``
     - 2,048

Two paths can set the frame length. The MAC path is the first estimate A,
the first rebuild round of A (which releases the first spill blocks), spill
pass A with a full combining burst, spill pass B and the second estimate B::

   8,176 + 512 + 16,384 + 7,560 + 16,384 + 8,176 = 57,192 cycles

The lane path runs the lanes through the first estimates and rebuilds of both
branches before spill pass B can start, and the burst then falls in spill
pass B::

   max(8,176 + 512 + 16,384,  2 x 8,176 + 8,192) + 16,384 + 7,560 + 8,176

which is also 57,192 cycles at 32 lanes, and the longer of the two at 28
lanes (62,799 against 60,258). The lanes alone are busy for
4 x 8,176 + 2 x 8,192 = 49,088 cycles.

Restoration and the spill pass share P2, and a restoration write goes first
(section 6.2). Each of the at most Dv/2 restoration writes (255 at PN945) can
hold a spill write back by 4 clk_h cycles, so a spill pass that overlaps a
restoration takes up to 2,040 cycles more than its bound. The bounds above
also leave out the coefficient runs and pipeline fill, which took 1,123
cycles in run r27's workload frame, and 1,200 cycles are allowed for them.
At 28 lanes the lane path with restoration B's writes in spill pass B gives
62,799 + 2,040 + 1,200 = 66,039 cycles, 1,161 cycles within the budget of one
PN420 frame, 67,200 cycles. At 32 lanes either path, with the writes of one
restoration in each spill pass, gives 57,192 + 2 x 2,040 + 1,200 = 62,472.
PN420 frames have 256 lags and 16 spill blocks, and their MAC path is 28,280
cycles at 32 lanes. PN595 frames run all 32 ranked taps over at most 16
blocks, 16 x 32 x 16 + 16 x 16 = 8,448 cycles, and the cancellation below.

The lane count changes only the lane work, as follows.

.. list-table::
   :header-rows: 1

   * - LANES
     - Rounds
     - Estimate
     - Rebuild
     - Critical path
     - Lanes busy
   * - 28
     - 19
     - 9,709
     - 9,728
     - 62,799 (lane path)
     - 58,292
   * - 32
     - 16
     - 8,176
     - 8,192
     - 57,192
     - 49,088
   * - 40
     - 13
     - 6,643
     - 6,656
     - 54,126
     - 39,884

The sidelobe canceller sets the PN595 frame. A context reads one tap every two
cycles, so a wide pass issues its 511 reads (lags -255..255) over 1,022 cycles
and a narrow pass its 304 reads (lags -48..255) over 608. The last tap of a
pass reaches the batch registers five cycles after its read, the next batch
is decided in the context's following cycle, and the next pass reads its
first tap two cycles later. Every wide pass therefore takes 1,028 cycles and
every narrow pass 614. A first cancellation makes a search pass, at most two
wide apply passes and at most eight narrow ones, the pass of the lowered stop
among them. The ranking pass that ends a
first cancellation writes 0 to the early lags -48..-1, hands the 256 taps of
lags 0..255 to tap_ranker, a cleared tap as 0, and writes that 0 back to the
tap. tap_ranker takes a tap in one cycle when it ranks below the 32nd and in
six when it is inserted, so the pass takes at most 48 x 2 + 256 x 6 = 1,632
cycles and 1,646 with its start and drain. A first cancellation thus takes at
most C1 = 3 x 1,028 + 8 x 614 + 1,646 = 9,642 cycles. A PN595 coefficient run copies
the ranked list and forms P0 (section 4.7), and K = 1,550 cycles are allowed
for it.

A PN595 spill pass runs at most 34 taps (32 ranked and two early picks) over
16 blocks, S = 16 x 34 x 16 + 16 x 16 = 8,960 cycles. The second
cancellation is one merge pass, which reads two taps a lag in the branch's own
slots, M = 1,031 cycles with its drain. The PN595 frame is set by the MAC
path. It runs from first estimate A through first cancellation A,
coefficients A, spill pass A with the writes of restorations A and B and a
full combining burst, coefficients B, spill pass B, and second estimate B with
its merge::

   E + C1 + K + (S + 2 x 1,024 + 7,560) + K + S + E2 + M

Each 1,024 cycles are the hold of the at most 128 writes of one PN595
restoration. Restoration B runs after rebuild B, which falls inside spill
pass A. E is the first estimate of 511 lags, ceil(255 / LANES) +
ceil(256 / LANES) rounds of 256 + LANES - 1 cycles: 5,660 at 28 lanes, 5,130
at 30, 4,592 at 32 and 4,130 at 40. E2 is the second estimate of section 4.8,
ceil(256 / LANES) rounds of 256 cycles after a chip fill of LANES + 4 cycles:
2,592 at 28 lanes, 2,338 at 30, 2,084 at 32 and 1,836 at 40. Ranking B ends by
2 E + C1, which is earlier than coefficients B can start on this path, and
moving the burst to spill pass B gives the same sum. With 200 cycles allowed
for pipeline fill, the worst PN595 frame is 49,753 cycles at 28 lanes, 48,969
at 30, 48,177 at 32 and 47,467 at 40. After an early pick W2 can lie below
255, and the first blocks of spill pass A then wait for restoration A, which
ends with rebuild A at most 2,560 cycles after spill pass A starts (28 lanes).
The worst frame is then 52,313 cycles at 28 lanes, 14,887 cycles within the
budget of 67,200.

5.4 Measured figures
--------------------

The block measures its own throughput and shows it in registers.
frame_cycles counts clk_root cycles from the edge that accepts the last sample
of header k+1 (of the later branch) to the end of the last accumulate of the
last second estimate. In PN595 it counts to the end of the merge pass
(section 4.8) that finishes last, whose last write completes the responses.
estimate_cycles is the lane occupancy of one estimate,
the number of cycles in which a broadcast sample enters the lanes, from the
first to the last accumulate. The write of the last round's results overlaps
the next pass and is not counted. estimate_rounds is the number of rounds of
that estimate. The specification's limits are frame_cycles of at most 67,200
with one full combining burst inside the frame, and
16 x estimate_cycles / estimate_rounds of at most 8,200.

The figures of an estimate are taken together when its last result has been
written, and they hold until the next estimate ends. Both are 0 after reset
until the first estimate ends, and a read during an estimate returns the
figures of the one before it.

6. Frame buffer
===============

6.1 Layout
----------

Each branch has a circular buffer of four 1024x64 macros, 4,096 words of two
samples. Sample index s lives in word s >> 1 (modulo 4096) at half s & 1, and
word w lives in macro w mod 4 at row w >> 2. The word format is given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 13:0
     - I of the even sample (half 0)
   * - 27:14
     - Q of the even sample (half 0)
   * - 41:28
     - I of the odd sample (half 1)
   * - 55:42
     - Q of the odd sample (half 1)
   * - 63:56
     - Written 0

Incoming samples are packed in pairs. An even sample waits in a pair register
until the odd sample of its word arrives, and the word is then written whole.
The frame work reads no sample of header k+1 beyond index 727 (PN945), so a
sample still held at the frame start is never needed.

6.2 Access schedule
-------------------

Each branch's buffer has four ports with fixed roles.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Port
     - Kind
     - Users
   * - P0
     - Stream read
     - Lane broadcast of the estimates, spill pass reads of body samples and
       header words
   * - P1
     - Read
     - Restoration reads of body and header words, body send
   * - P2
     - Write, mask per half
     - Restored body samples, cleaned header samples
   * - P3
     - Write
     - Incoming sample words

The ports share the four macros by time division. A free-running counter on
clk_h, cleared by the core reset, gives the phase f = c mod 4 of clk_h cycle
c, and in that cycle port p owns macro (f + p) mod 4 and accesses no other.
Each macro has exactly one owner in every cycle, as the table shows, so no
macro is ever asked for two accesses in one clk_h cycle.

=====  =======  =======  =======  =======
f      Macro 0  Macro 1  Macro 2  Macro 3
=====  =======  =======  =======  =======
0      P0       P1       P2       P3
1      P3       P0       P1       P2
2      P2       P3       P0       P1
3      P1       P2       P3       P0
=====  =======  =======  =======  =======

A port reaches word w only in cycles with (f + p) mod 4 = w mod 4. Consecutive
words lie in consecutive macros and a port's macro advances by one every
cycle, so a stream of consecutive words runs at one word per clk_h cycle after
its first word has waited at most 3 cycles for its slot. An incoming word
waits in a two-entry queue for its slot, at most 3 cycles. A macro's read data
passes a four-way bank mux and is registered in the port's half-rate read
register at the next clk_h edge.

The passes use the ports as below.

.. list-table::
   :header-rows: 1
   :widths: 24 16 16 16 28

   * - Pass
     - P0
     - P1
     - P2
     - Rate needed
   * - First and second estimate
     - Window stream
     -
     -
     - 1 word per clk_h
   * - Restoration
     -
     - Body, header
     - Body
     - 3 accesses per 2 samples, paced by the rebuild
   * - Spill pass
     - Body tail, header
     -
     - Header
     - 1 word per clk_h
   * - Body send
     -
     - Body
     -
     - 1 word per 2 clk_h
   * - Incoming samples (P3)
     -
     -
     -
     - 1 word per 16 clk_h

Passes of the same branch that share a port never overlap in time, except
restoration and the spill pass on P2, which write different words (the start
of body k and the start of header k+1). Passes of different branches use
different buffers and can overlap, as restoration B and spill pass A do. The
spill pass reads on P0 of its own branch and the restoration on P1 of its own
branch.

tail_removal reaches P2 of both buffers through one write path, which carries
the branch of each write with its word address, half mask and data. A write
reaches only the buffer of its branch. The restoration and the spill pass
share the path by the following rule:

1. In a clk_root cycle in which the path holds no write and both have a write
   waiting, the restoration write is taken.
2. A write that has been taken holds the path, with its branch, address, mask
   and data unchanged, until its buffer grants it in the TDM slot of its word.

The two writers never address the same word, so the order between them does
not change any value.

6.3 Overwrite margin
--------------------

At PN945 body k and header k+1 occupy 4,725 of the 8,192 samples, so 3,467
further samples, 55,472 clk_root cycles, arrive after the frame start before
the next write reaches the first sample of body k. PN420 and PN595 leave
3,992 and 3,817 samples (63,872 and 61,072 cycles). Body sample s is
overwritten 16 s cycles after sample 0, so the reads that bind are those of
the first body samples: restoration's, which end with the branch's rebuild,
and the body send, which reads sample s 2 s cycles after its start. The spill
pass reads only body samples 3,270 to 3,779, which are overwritten 52,320
cycles after sample 0, and the early lags of a PN595 estimate read only
samples of header k+1. The frame start is set by the later branch, so the
earlier branch loses as many samples of margin as its header k+1 leads.

In PN420 and PN945 body B is sent after restoration B, which ends with
rebuild B once the lanes have run both first estimates and rebuilds (section
5.3), and body A ends before that. The send of body B then starts within the
cycles below with the 1,200 cycles of section 5.3 for the coefficient runs
and pipeline fill. In PN595 rebuild A waits for first cancellation A, and
restoration B ends before the send of body A does, so body B follows body A
at E + C1 + 2,560 + 7,560 cycles after the frame start (E and C1 of section
5.3, 2,560 for rebuild A). No coefficient run lies on that path, so 200
cycles are allowed for pipeline fill. The figures are those of 28 lanes, the
worst of 28 to 40. Body A's send starts at least one rebuild earlier, so
branch B's margin is the smaller. The lead is further kept below half a
frame, so that the headers k+1 of the two branches pair without doubt.

.. list-table::
   :header-rows: 1

   * - Mode
     - Margin (cycles)
     - Body B send start
     - Spare (samples)
     - Half frame (samples)
     - Largest lead N (samples)
   * - PN420
     - 63,872
     - 11,420
     - 3,278
     - 2,100
     - 2,099
   * - PN595
     - 61,072
     - 25,622
     - 2,215
     - 2,187
     - 2,187
   * - PN945
     - 55,472
     - 40,074
     - 962
     - 2,362
     - 962

Header k+1 of one branch may lead the other's by at most N samples.

7. Physical design
==================

7.1 Floorplan
-------------

The outline is 4:1, with the front end on the north long edge and the
transform block on the south long edge. Utilization counts standard cells and
macros over the core area, and it is 52% with the synthesized netlist. The
main sizes follow from the macro LEF sizes and the synthesized cell area of
the frozen RTL (commit ec8f12f, run r07), with synthesis buffers removed.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Quantity
     - Value
     - Derivation
   * - 1024x64 macros
     - 2.112 mm2
     - 8 x 784.48 um x 336.46 um
   * - 512x32 macros
     - 0.159 mm2
     - 2 x 416.64 um x 191.34 um
   * - Macro area
     - 2.271 mm2
     -
   * - Standard cells
     - 1.409 mm2
     - 62,993 cells after synthesis
   * - Core area
     - 7.059 mm2
     - (2.271 + 1.409) / 0.52
   * - Core outline
     - 5,320.3 um x 1,326.8 um
     - 4:1, rounded to the site and row grid
   * - Die outline
     - 5,340.7 um x 1,345.2 um
     - Core with 10.08 um and 7.56 um margins
   * - Rows
     - 351
     - 1,326.8 um / 3.78 um
   * - Macro rows
     - 2 x 336.46 um (89 rows each)
     - One row of frame buffers per branch
   * - Center band
     - about 654 um (173 rows)
     - Core height less both macro rows
   * - Opening in each macro row
     - about 2,182 um
     - Core width less 4 x 784.48 um

The plan estimated 0.62 mm2 of cells (32,000 cells). The synthesized block is
84,389 logic cells (run r34), over the ceiling of 64,000 cells that the limits
file names.

The outline is fixed at these figures from the freeze on. A later netlist is
placed in the same die, and its utilization at the floorplan is reported
against 52%.

Branch A's four frame buffers form the north row and branch B's the south
row, two at each end of a central opening. They are flush with the core edge
with their pin edges facing the center band (north row R0, south row MX). The
north opening holds the front-end pins, north_port, header_search and branch
A's response memory. The south opening holds the transform and equalizer pins,
the combiner and branch B's response memory. The center band holds the
half-rate read registers, frame_controller, tail_removal, complex_mac and
tap_ranker at the middle, with the lane groups along it to the west and east.
The clock generator, reset synchronizers, ring node and test control sit at
the west end beside their pins, and the ring output register sits at the east
end. Clock, reset, test and ring input pins are on the west edge and the ring
output pins on the east edge. The forwarded clocks sit beside their
interfaces, clk_q_out on the north edge and clk_h_out on the south edge.
Signals route on Metal1 to Metal5, and TopMetal2 belongs to the chip.

7.2 SRAM read paths
-------------------

The read paths at the slow corner (1.08 V, 125 C) use the access times of the
kit's SRAM models.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 14 34

   * - Path
     - Period less uncertainty (ns)
     - Access (ns)
     - Left (ns)
     - Use of the remainder
   * - 512x32 read, clk_root
     - 8.02
     - about 6.4
     - about 1.6
     - Setup of the read register at the macro pins, with no logic between
   * - 1024x64 read, clk_h
     - 16.04
     - 7.3
     - 8.7
     - 2.35 mm repeated wire, four-way bank mux and setup of the central read
       register, leaving about 5.7 ns

7.3 Clock tree
--------------

The clock enters on the west edge. A trunk of three ``sg13g2_buf_16`` at
900 um pitch carries it along the center band on Metal4 and Metal5, with
double width and double spacing, to the feed point at the middle of the
core. clock_generator is placed there: the two divider flops and the three
bypass muxes side by side. The root tree's source passes a copy of the bypass
mux, so the half and quarter trees start one divider flop delay (about 0.5 ns
at the slow corner) after the root tree. The half and quarter trees are
balanced with that delay in their path. In shift mode the bypass skips the
divider flop, so each bypass input takes one ``sg13g2_dlygate4sd1_1`` in its
place (0.12 ns fast and 0.28 ns slow, against the flop's 0.14 and 0.31 ns),
and the trees keep the functional mode's alignment.

Each synchronous tree is built by the flow from its mux output, as follows.

1. The registers of the tree are halved along the longer side of their box
   until every group holds at most eight within 60 um. Each group is driven
   by an ``sg13g2_buf_4`` leaf buffer at its centroid (``buf_8`` up to run
   r26, section 7.8).
2. Every clock gate drives its registers directly, at most six within 60 um
   of half perimeter and within 30 fF of load. The load is the sum of the
   clock pins and 0.205 fF/um over the rectilinear spanning tree of the
   group's centroid and its pins. The gate has a single strength, and at
   30 fF its typical table gives 131 ps of slew, under the 150 ps limit of a
   clock pin with room for the routed wire.
   A gate with more registers is copied once per group, and each copy is
   placed at its group's centroid. Gates and SRAM clock pins stand at the
   level of the leaf buffers, so a gated register passes one gate where
   another passes one leaf buffer.
3. The leaf level is split into groups of at most 8, 64, 512 and so on, with
   one ``sg13g2_buf_16`` at the centroid of each group. Each cut lies within
   an eighth of the equal-count cut, where the larger of the two boxes has the
   smallest half perimeter, so that cuts follow the gaps between clusters. A
   branch wider than 3 mm is halved first. Every branch of a tree then has
   the same number of levels, the fewest that the kit's fanout limit of 8
   allows.
4. A leaf buffer, clock gate or SRAM clock pin more than 300 um from its
   buffer moves to the nearest buffer of the same level that lies within half
   that distance, where that buffer, or its parent for one more copy, has
   room. The count-balanced cuts of step 3 can otherwise put a lone group with
   a branch far from it. Each buffer that changed is placed again at the
   centroid of its loads, and a buffer left with more than eight loads is
   split into copies beside it. A buffer placed again can leave another of
   its nodes far from it, so the step repeats until no node moves, at most
   eight times, and the flow stops if nodes still move. Every node that
   stays more than 300 um from its buffer is listed in the tree stage's log
   with its distance. Up to run r26 the step ran once, and it left
   half_tree_leaf_1934 1,043 um from its buffer.
5. The mux drives one buffer beside it, which drives the top of the tree.
6. A buffer of the last group level whose load stays within 100 fF at the
   slow corner becomes an ``sg13g2_buf_4`` (section 7.8). The load is the
   sum of its pins' capacitance and 0.205 fF/um (Metal3 at maximum RC) over
   the rectilinear spanning tree of the buffer and its loads. A buffer that
   drives an SRAM clock pin keeps the ``buf_16``. Up to run r26 every group
   level was ``buf_16``.

The ring tree is asynchronous to the others and is built by the stock tree
builder. The levels of the three synchronous trees are given below.

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf level
     - Buffer levels above it
   * - clk_root
     - 783 leaf buffers over 3,340 registers, 5,950 gates and SRAM pins
     - 5 (root, half of the block, three group levels)
   * - clk_h
     - 221 leaf buffers over 637 registers, 92 gates and SRAM pins
     - 4 (root, half of the block, two group levels)
   * - clk_q
     - 31 leaf buffers over 80 registers
     - 2 (root, one group level)

The trees are balanced on a global route. A subtree whose registers all
arrive more than 0.45 ns before the latest register of clk_root, clk_h and
clk_q gets delay cells ahead of its driving buffer, and an SRAM clock pin
may lead the registers by up to 0.5 ns, because the 512x32 read path
(section 7.2) needs it. Each forwarded clock's port buffer is fed by a tap
on a branch of its tree, chosen so that the pin sees the clock when the
interface registers do.

The crossings are balanced last, on the same route. For each pair of trees
the skew of every register path between them is measured, capture less
launch arrival. Where the worst crossing of a tree exceeds 0.45 ns, the
tree's mux output takes the chain of one or two delay cells that makes that
worst crossing smallest while the tree's latest register stays within its
insertion limit. The quarter tree is treated first and the root tree last,
so that a larger tree moves only for a crossing that the smaller ones
cannot mend. The subtree padding alone left the quarter tree of run r30
within 0.45 ns of the latest register, and its crossing into the half-rate
packer read 0.632 ns on the extraction.

The slow-corner budget of the latest clk_root register (a gated register) is
given below with the figures of closing runs r23 and r24, measured at
sign-off's maximum RC with the late derate, on the detailed route of run r23
before its ECO (``runs/reports/r23_clock_segments_slow.rpt``) and on the final
extraction of run r24 (``runs/reports/r24_clock_segments_slow.rpt``). Run r23
cut the levels at equal counts and run r24 where the larger box is smallest.
Each figure includes the wire that the stage drives.

.. list-table::
   :header-rows: 1

   * - Stage
     - Budget (ns)
     - Run r23 (ns)
     - Run r24 (ns)
   * - Port and trunk to the feed point, three ``buf_16`` over 2.7 mm
     - 0.65
     - 0.61
     - 0.61
   * - Bypass mux copy
     - 0.30
     - 0.27
     - 0.27
   * - Root buffer and the buffer of one half of the block
     - 0.55
     - 0.60
     - 0.61
   * - Three group levels
     - 0.85
     - 0.96
     - 0.79
   * - Clock gate copy with its registers
     - 0.30
     - 0.30
     - 0.29
   * - clk_root insertion
     - 2.65 (limit 2.7)
     - 2.74
     - 2.57
   * - clk_h insertion, with the divider flop (0.46 ns), a root, a half and
       two group levels, and the repeater of the wire repair to the western
       frame buffers
     - 3.0 (limit)
     - 2.64
     - 2.79

In run r24 the latest clk_h registers are the two stages of the half-rate
reset synchronizer. Their leaf buffer hangs on the branch of the two inner
western frame buffers, 950 um east of that branch's buffer, and the wire
repair's repeater and that wire add 0.32 ns. The next latest clk_h sink
arrives at 2.73 ns. In closing run r26, with the far-node moves of step 4,
clk_root reads 1.88 to 2.50 ns, its latest register a write staging register
of branch A's frame buffer, and clk_h 1.98 to 2.50 ns, its latest register on
a leaf of the combiner's delay line
(``runs/reports/r26_clock_segments_slow.rpt``). In closing run r27, with the
last group level and the leaves sized to their load, clk_root reads 1.868 to
2.555 ns (skew 0.483 ns), clk_h 1.981 to 2.552 ns and clk_q 1.838 to
2.209 ns, and the crossings reach 0.467 ns (clk_q to clk_h), by the project's
clock report on the final extraction at the slow corner.

Skew is at most 0.6 ns within each domain and between root, half and quarter
registers that exchange data. Clock gates with a test enable driven by
``scan_en`` stop idle lane groups, the complex MAC and the combiner core.
The divider flops stay ahead of every tree. Their only loads in the root
domain are the root-tree copy of the phase counter (section 2.3).

7.4 Power grid
--------------

Metal1 carries the cell rails. Metal5 straps run horizontally over the core
and across the Metal4 supply pins of every SRAM. TopMetal1 straps run
vertically and carry the block's VDD and VSS pins. The specification's static
IR-drop limit is 3% of the supply on each rail (36 mV at 1.2 V), measured from
the TopMetal1 pins to every cell and macro pin with the activity of the
workload run. The block is flat, so the whole 3% belongs to this one level,
and the chip's drop above the pins is the chip's.

7.5 Scan
--------

Full scan uses mux-D scan flops in eight chains, which the flow inserts and
stitches after placement. The RTL declares the scan ports and ties
``scan_out`` to 0. The chains are assigned to the clock trees as follows.

.. list-table::
   :header-rows: 1

   * - Chain (``scan_in`` and ``scan_out`` bit)
     - Clock tree
   * - 0 to 4
     - clk_root
   * - 5
     - clk_h
   * - 6
     - clk_q
   * - 7
     - clk_ring

No chain crosses trees or ends on the first stage of a synchronizer. In
``test_mode`` the SRAMs are disabled, the resets come straight from their
pins and the dividers are bypassed. The shift simulation holds both resets
high and flushes a 0011 pattern through every chain.

7.6 Lane count
--------------

``LANES`` is the block's only sizing parameter. Any value from 28 to 40 meets
the frame budget (section 5.3), and the value is chosen after the first
synthesis as the one that brings the cell count nearest to 32,000. The first
synthesis gave far more than 32,000 cells at every lane count in the range, so
the block uses 28 lanes. The figures of section 5.3 are given at 32 lanes for
comparison with the plan, and the table there gives the 28-lane case.

7.7 Parasitics and repair reserves
----------------------------------

Sign-off extracts the routed block once with the kit's nominal rules and cut
resistances. It times the slow corner with every capacitance scaled by 1.12
and the fast corner with every capacitance scaled by 0.88, and keeps the
nominal resistance. The flow's ECO passes and its final stage write their
corner copies the same way, through the capacitance unit of the nominal
SPEF, so the flow and sign-off time the same parasitics. On run r24's final
database the two timers agree to 0.1 ps at the ten worst endpoints of every
check, mode and corner (``runs/reports/r24_correlation.rpt``, ``make
correlation-report``). The copies of run r24, which scaled resistance with
capacitance by 1.11 and 0.89, read the slow corner's setup 0.012 ns above
sign-off, and the fast corner's hold 0.010 ns (functional) and 0.016 ns
(shift) above it.

Before routing, the stages estimate each wire from the kit's layer values
scaled by 1.11 at the slow corner and 0.89 at the fast corner, resistance and
capacitance alike, with the clock nets at Metal5's values. Against sign-off's
model that is 11% more resistance and 1% less capacitance at the slow corner,
and 11% less resistance and 1% more capacitance at the fast corner. The
estimates steer placement, the trees and the repairs before routing, and the
margins of those repairs allow for them. Every figure that is compared with
sign-off's is taken after extraction.

The ECO's reserves cover what the flow does not see while it repairs. A
resized cell or a new hold buffer is timed without the wires of the nets
that it changes, and each later pass routes its nets again, the nets under
the trunk rule included (finding K21). The reserves are derived from the
loss between each pass's own figure after its repair and sign-off's figure
on the final database, less the part that the parasitic model caused, as
given below.

The table below gives the two closing runs at the new and the old model.
Run r24's passes printed their figures to 10 ps, and run r26's to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - Reserve
     - Run r24: pass, sign-off, model part (ns)
     - Run r26: pass, sign-off (ns)
     - Loss from the route (ns)
   * - Setup at the slow corner, 0.12 ns
     - 0.13, 0.025, 0.012
     - 0.1217, 0.0800
     - 0.09 and 0.042
   * - Hold at the fast corner, 0.03 ns
     - 0.03, 0.021, 0.010
     - 0.0323, 0.0323
     - about 0 and 0
   * - Shift-mode hold at the fast corner, 0.03 ns
     - 0.03, 0.0007, 0.016
     - 0.0322, 0.0322
     - 0.013 and 0

The setup reserve is the larger route loss, 0.09 ns, with 0.03 ns left for
sign-off, so it stays at 0.12 ns. The hold reserves lose at most 0.013 ns to
the route, and a hold repair can stop 3 ps short on the nets that it splits
(run r21), so 0.03 ns leaves at least 0.014 ns at sign-off. The hold margin of 0.07 ns before routing is spent by
the change from the estimates to the extraction: the fast pass of the ECO
found 0.02 ns (run r24) and 0.0049 ns (run r26) of hold left after the
detailed route and the slow pass.

7.8 Power
---------

The block's power is specified on the testbench's workload run, a PN945 frame
with a full burst of combining, 1.923 ms long, at the typical corner in
functional mode. The specification's limit is 87.0 mW as sign-off reports
it. The flow estimates the same figure with ``make power-report``. It
simulates the workload on the database's own netlist without delays, counts
the toggles and the high time of every net, annotates every pin with them,
and reads the wires from the final extraction or, before routing, from a
global route of its own. Each clock net's switching power is shared out by
capacitance: the wire goes with the cell that drives it, and each pin with
the cell that it belongs to. A register's internal power is split by taking
its data pins to no toggles, and what stays is charged to its clock pin. On
the final database of closing run r26 the estimate reads 101.8 mW against
sign-off's 102.2 mW (``runs/reports/r26_power_6_final.rpt``).

The breakdown of run r26 by group is given below.

.. list-table::
   :header-rows: 1

   * - Group
     - Run r26 (mW)
   * - Tree buffers and the wires that they drive
     - 36.8
   * - Clock gates and their copies, with their clock pins and output wires
     - 17.8
   * - Register clock pins
     - 23.8
   * - Register data and logic
     - 16.9
   * - SRAM macros
     - 6.5
   * - Leakage
     - 0.04
   * - Total (sign-off 102.2)
     - 101.8

The clock network, the first three groups, draws 78.4 mW. Most of it runs on
every root cycle whatever the enables do. The 852 ``buf_16`` of the root
tree's last group level drive the gate copies and leaf buffers and take
24.4 mW, 14.9 mW of it their own internal power. The 5,948 copies of the
root tree's gates take 12.9 mW, and the 783 ``buf_8`` leaf buffers of the
ungated root registers 10.0 mW. The gated registers are idle most of the
time. Of the 13,269 registers behind the 200 gates, 9,677 sit behind an
enable with a duty under 0.05 on the workload, and 6,152 behind one under
0.01.

The plan sizes the two lowest tree levels by their load instead of the
trunk's strength. A last-level group buffer drives at most eight gate copies,
leaf buffers or SRAM clock pins, and it becomes a ``buf_4`` where its pins
and wire stay within 100 fF at the slow corner and no SRAM clock pin hangs
on it (section 7.3). A leaf buffer drives at most eight registers within
60 um (about 40 to 50 fF) and is a ``buf_4``. At 200 fF a ``buf_4`` gives
0.21 ns of slew at the typical corner against the 150 ps limit of a clock
pin, hence the load bound. The savings below are derived from the kit's
internal energy per transition (0.019, 0.039 and 0.078 pJ for ``buf_4``,
``buf_8`` and ``buf_16``) and input capacitance of each buffer, at
120.96 MHz and 1.2 V, for the case where every last-level buffer takes the
``buf_4``. Each one that keeps its ``buf_16`` gives back about 16 uW.

.. list-table::
   :header-rows: 1

   * - Change
     - Derivation
     - Saving (mW)
   * - Last group level ``buf_16`` to ``buf_4`` (root 852)
     - internal energy 0.25 of ``buf_16``: 0.75 x 14.9; input 13.3 fF less
       each, 2.3 uW a buffer on its parent's net
     - 11.2 + 2.0
   * - Ungated leaf buffers ``buf_8`` to ``buf_4`` (root 783)
     - internal energy 0.49 of ``buf_8``: 0.51 x 6.9; input 4.9 fF less
       each, 0.85 uW a buffer
     - 3.5 + 0.7
   * - Total
     -
     - about 17.4

The budget that follows is about 84.4 mW by the flow's estimate. Sign-off
read 0.4 mW more than the estimate on run r26, so the margin to the limit is
about 2.2 mW. The estimate does not annotate 9,565 of 353,145 pins, and on a
global route it has not been compared with an extraction, so each trial is
read against run r26's own estimate on a global route.

A ``buf_4`` adds 0.10 to 0.14 ns to its level at the slow corner against a
``buf_16`` (0.267 against 0.162 ns at 80 fF, 0.314 against 0.174 ns at
120 fF), and its slower edge adds 0.02 to 0.05 ns to the gate copy below it.
A leaf ``buf_4`` adds about 0.05 ns against a ``buf_8``. Every branch passes
one last-level buffer, so the level's delay moves most registers together,
but its spread over 30 to 100 fF (about 0.09 ns) adds to the skew. The leaf
change delays only the ungated registers, which arrive about 0.1 ns ahead of
the gated ones. From trial t28's global route (clk_root 2.606 ns, with
``buf_8`` on the last level) the plan comes to about 2.7 ns on the global
route and, with run r26's 0.09 ns from the global route to the routed
figure, about 2.62 ns routed, against 2.7 ns. A trial is taken on only at
2.68 ns or less on the global route, with crossings at 0.5 ns or less.
The launch of the enable paths of finding K29 passes a gate copy and its
capture does not, so those paths lose about 0.04 ns of run r26's 0.080 ns.

Two other changes were judged at the global route and are not taken.
Gates placed over their own leaf buffers stop the leaves with the gate and
removed two thirds of the copies, but the gated registers of a gate lie
scattered (3.1 registers a leaf within 60 um), so 2,536 gates, copies and
group buffers stood at one level and the root tree needed one more level:
clk_root read 2.805 ns at the slow corner on the global route against
run r26's 2.594 ns (trial t27b). Clock gates in the RTL for registers that
load at the sample rate or more rarely would cut the register clock pins of
the header search (5.7 mW) and the spill pass (5.5 mW), but they change the
netlist that the closing runs were built from, and they were not taken.

Closing run r27 is the first run of the plan. Its workload power is 84.1 mW
at sign-off and 83.7 mW by the flow's estimate, whose tree buffers draw
19.0 mW against run r26's 36.8 mW (``runs/reports/r27_power_6_final.rpt``).
Of the 898 last-level buffers, 860 took the ``buf_4`` and 38 kept the
``buf_16``, and the saving is 18.1 mW by the estimate against the 17.4 mW
derived above. The RTL of run r34 draws 92.72 mW, over the limit;
signoff/pending lists the miss with its cause.
