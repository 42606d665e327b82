==================================
Bight-SYNC Interface Specification
==================================

1. Ports
========

1.1 Port list
-------------

Bight-SYNC has the ports below. Port names begin with their interface's
prefix, and every port is a scalar or a packed vector. Outputs on clk_q_out and
clk_h_out come straight from flops of the clk_q and clk_h domains, and inputs
on those clocks are captured by flops of the same domains, so each interface
sees its own clock at the boundary. The budgets are the specification's and
hold at the pin. Every input is driven by sg13g2_buf_4, and every output
drives 10 fF (ring outputs 20 fF).

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 11 34 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - clk_root
     - in
     - 1
     -
     - Core clock, 120.96 MHz, west edge
     -
   * - clk_ring
     - in
     - 1
     -
     - Ring clock, 25 MHz, west edge
     -
   * - rst_n
     - in
     - 1
     - async
     - Core reset, active low, west edge
     -
   * - ring_rst_n
     - in
     - 1
     - async
     - Ring reset, active low, west edge
     -
   * - test_mode
     - in
     - 1
     - static
     - 1 selects shift mode, west edge
     -
   * - scan_en
     - in
     - 1
     -
     - Scan shift enable, west edge
     -
   * - scan_in
     - in
     - 8
     -
     - Scan chain inputs, west edge
     -
   * - scan_out
     - out
     - 8
     -
     - Scan chain outputs, west edge
     -
   * - clk_q_out
     - out
     - 1
     -
     - Forwarded clk_q, north edge
     -
   * - fe_a_i, fe_a_q, fe_b_i, fe_b_q
     - in
     - 12 each
     - clk_q_out
     - Samples of branches A and B, north edge
     - Valid 14.9 ns after the edge
   * - fe_a_valid, fe_b_valid
     - in
     - 1 each
     - clk_q_out
     - Sample valid, high for one cycle, at most once in any 4 consecutive
       cycles per branch
     - Valid 14.9 ns after the edge
   * - fe_a_timing, fe_b_timing
     - out
     - 4 each
     - clk_q_out
     - Timing correction in samples, two's complement, -1, 0 or +1
     - Required 13.2 ns before the next edge
   * - fe_a_timing_valid, fe_b_timing_valid
     - out
     - 1 each
     - clk_q_out
     - Timing correction valid, one cycle
     - Required 13.2 ns before the next edge
   * - fe_cfo
     - out
     - 16
     - clk_q_out
     - CFO of branch A, two's complement, 2^-20 turn per sample
     - Required 13.2 ns before the next edge
   * - fe_cfo_valid
     - out
     - 1
     - clk_q_out
     - CFO valid, one cycle
     - Required 13.2 ns before the next edge
   * - fe_lock
     - out
     - 1
     - clk_q_out
     - Both branches locked in one mode
     - Required 13.2 ns before the next edge
   * - fe_mode
     - out
     - 2
     - clk_q_out
     - Header mode of branch A, meaningful while fe_lock is 1
     - Required 13.2 ns before the next edge
   * - clk_h_out
     - out
     - 1
     -
     - Forwarded clk_h, south edge
     -
   * - fft_out_valid
     - out
     - 1
     - clk_h_out
     - Value valid
     - Output delay 7.4 ns
   * - fft_out_first
     - out
     - 1
     - clk_h_out
     - First value of a block
     - Output delay 7.4 ns
   * - fft_out_kind
     - out
     - 2
     - clk_h_out
     - Block kind (section 1.3)
     - Output delay 7.4 ns
   * - fft_out_i, fft_out_q
     - out
     - 16 each
     - clk_h_out
     - Body sample or channel tap
     - Output delay 7.4 ns
   * - fft_in_valid
     - in
     - 1
     - clk_h_out
     - Carrier valid, at most one carrier a cycle
     - Input delay 8.3 ns
   * - fft_in_ya_i, fft_in_ya_q, fft_in_ha_i, fft_in_ha_q, fft_in_yb_i,
       fft_in_yb_q, fft_in_hb_i, fft_in_hb_q
     - in
     - 16 each
     - clk_h_out
     - Carrier values YA, YB and channel responses HA, HB
     - Input delay 8.3 ns
   * - eq_valid
     - out
     - 1
     - clk_h_out
     - Combined carrier valid
     - Output delay 7.4 ns
   * - eq_i, eq_q
     - out
     - 16 each
     - clk_h_out
     - Combined carrier, two's complement
     - Output delay 7.4 ns
   * - eq_power
     - out
     - 16
     - clk_h_out
     - Combined channel power, unsigned
     - Output delay 7.4 ns
   * - eq_exp
     - out
     - 5
     - clk_h_out
     - Block exponent s
     - Output delay 7.4 ns
   * - ring_in_valid
     - in
     - 1
     - clk_ring
     - Ring word valid, west edge
     - 16 ns from the mean clock arrival
   * - ring_in_data
     - in
     - 32
     - clk_ring
     - Ring word, west edge
     - 16 ns from the mean clock arrival
   * - ring_out_valid
     - out
     - 1
     - clk_ring
     - Ring word valid, east edge
     - 16 ns from the mean clock arrival
   * - ring_out_data
     - out
     - 32
     - clk_ring
     - Ring word, east edge, holds its last value while not valid
     - 16 ns from the mean clock arrival
   * - VDD, VSS
     - inout
     - 1 each
     -
     - Supplies on TopMetal1
     -

``scan_out`` is tied to 0 in the RTL and is driven by the chains that the flow
inserts. The port reset behaviour and the first accepting edge after each
reset are given in Bight-SYNC Block Specification, section 2.4.

1.2 North interface
-------------------

The front end presents a sample of a branch with its valid high for one
clk_q_out cycle. The two branches are independent, and each sample is
accepted in the cycle in which its valid is high. A header event with a hit
in LOCK raises the branch's timing valid for one cycle with the correction, and
every CFO estimate raises ``fe_cfo_valid`` for one cycle. The values follow
Bight-SYNC Block Specification, sections 4.2 and 4.3.

1.3 South interface
-------------------

``fft_out`` carries one value per clk_h_out cycle without back-pressure, in
blocks of the kinds below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - fft_out_kind
     - Block
     - Values
   * - 0
     - Body A
     - 3,780 restored body samples, body index 0 to 3,779, sign-extended from
       14 bits
   * - 1
     - Body B
     - As body A
   * - 2
     - Response A
     - D taps h(0) to h(D-1) of the second estimate, including the stored
       zeros
   * - 3
     - Response B
     - As response A

``fft_out_first`` is 1 on the first value of every block. A frame sends body
A, body B, response A and response B in that order, and a block never starts
before the previous one ends. Blocks are sent back to back where their data
is ready, and gaps inside or between blocks carry ``fft_out_valid`` at 0.

``fft_in`` carries at most one carrier per clk_h_out cycle. Each carrier is
combined as given in Bight-SYNC Block Specification, section 4.9. The latency
is fixed at 6 clk_h cycles for every carrier. The results and ``eq_valid`` of
a carrier whose ``fft_in_valid`` is sampled at clk_h_out rising edge E are
launched by edge E + 6, within the specification's limit of 8 cycles.
Carriers leave in the order they arrive. While CONTROL.combine_enable is 0,
carriers are ignored and ``eq_valid`` stays 0.

2. Ring packets
===============

A ring word is one 32-bit value on ``ring_in_data`` or ``ring_out_data`` with
its valid. Its fields are given below.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Values
   * - 31:30
     - op
     - 0 read request, 1 write request, 2 read response, 3 write acknowledge
   * - 29:24
     - node
     - Node address, 0x21 for Bight-SYNC
   * - 23:16
     - address
     - Register address
   * - 15:0
     - data
     - Write data, read data or acknowledged value

Every valid input word produces exactly one output word, and a word without
valid produces none (``ring_out_valid`` is 0). The output word is registered
on the clk_ring edge that samples the input word, so the node adds one
clk_ring cycle. The output for each input is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Input word
     - Output word
   * - Read request, node 0x21
     - op 2, same node and address, data is the register value (0 for an
       unused address)
   * - Write request, node 0x21
     - The register is written. op 3, same node and address, data is the value
       that the register holds after the write (0 for an unused address).
   * - Any other word
     - Forwarded unchanged

3. Registers
============

3.1 Register map
----------------

The registers are 16 bits wide. Bits outside the listed fields read 0 and
ignore writes. A write to a read-only register or to an unused address changes
nothing and is acknowledged with the value that a read would return.

.. list-table::
   :header-rows: 1
   :widths: 8 20 8 10 54

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0xB5C1
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x0007
     - [0] enable, [1] combine_enable, [2] spill_enable
   * - 0x02
     - THRESHOLD
     - RW
     - 0x00C8
     - [8:0] detection threshold THR
   * - 0x03
     - STATUS
     - RO
     - 0x0000
     - [0] lock A, [1] lock B, [3:2] mode A, [5:4] mode B, [6] frame busy,
       [7] mismatch, [8] core in reset
   * - 0x04
     - ERRORS
     - W1C
     - 0x0000
     - [0] overrun, [1] lock lost A, [2] lock lost B
   * - 0x05
     - FRAMES
     - RO
     - 0x0000
     - Frames completed, wraps at 16 bits
   * - 0x06
     - CFO
     - RO
     - 0x0000
     - Last CFO value sent on fe_cfo
   * - 0x07
     - LANES
     - RO
     - LANES
     - Lane count of the build
   * - 0x08
     - FRAME_CYCLES_LO
     - RO
     - 0x0000
     - Last frame_cycles, bits 15:0
   * - 0x09
     - FRAME_CYCLES_HI
     - RO
     - 0x0000
     - Last frame_cycles, bits 31:16
   * - 0x0A
     - ESTIMATE_CYCLES
     - RO
     - 0x0000
     - estimate_cycles of the last estimate
   * - 0x0B
     - ESTIMATE_ROUNDS
     - RO
     - 0x0000
     - estimate_rounds of the last estimate
   * - 0x0C
     - MAIN_TAP_A
     - RO
     - 0x0000
     - [9:0] main tap d0 of branch A
   * - 0x0D
     - MAIN_TAP_B
     - RO
     - 0x0000
     - [9:0] main tap d0 of branch B

STATUS lock bits are 1 while the branch is in LOCK, and a mode field shows
the branch's header mode while its lock bit is 1 and reads 0 otherwise. Frame busy is 1 while frame work is busy
(Bight-SYNC Block Specification, section 5.1), and mismatch is 1 while both
branches are locked in different modes. ERRORS bits are set by the events of
sections 4.2 and 5.1 of that document and cleared by writing 1. An event sets
its bit within 14 clk_ring cycles of the clk_q_out edge that captures the
sample at which it occurs (sample e + 1 for lock lost, and for overrun the last
sample of header k+1 in the later branch). A ring reset clears ERRORS. Every
event whose sample is captured on or after the first accepting edge after the
ring reset sets its bit, and an earlier one may be lost. A frame is
completed, and FRAMES counts it, when its last response value has been sent.
The figures in 0x08 to 0x0B are defined in section 5.4 of that document.

3.2 Crossings
-------------

The ring registers live in the clk_ring domain. CONTROL and THRESHOLD reach
the core through a toggle handshake with two-stage synchronizers, and the core
applies a written value within 8 clk_ring cycles of its write acknowledge.
After either reset ends, the core takes the current CONTROL and THRESHOLD
values within 8 clk_ring cycles, so the configuration in use always settles to
the value that a read returns. Until then the configuration in use may be the
reset values or any value that CONTROL and THRESHOLD held before or during the
reset. While the ring is in reset the core keeps its last configuration.

The core publishes its status to the ring domain continuously as a snapshot
with a toggle handshake, and a read returns the last snapshot, at most 16
clk_ring cycles old. After a ring reset, status registers read 0 until the
first snapshot, which arrives within 16 clk_ring cycles of the first accepting
edge. STATUS bit 8 shows a core reset throughout. FRAME_CYCLES_LO and
FRAME_CYCLES_HI are not latched together. Software reads HI, LO and HI again,
and repeats when the two HI values differ.

A changed configuration field takes effect as follows. enable at 0 sends both
branches to SEARCH without setting the lock-lost bits, and a frame already
started runs to its end. Whether a header event already emitted still gives
its CFO is free. THRESHOLD applies from the next comparison.
spill_enable is read when a spill pass starts. combine_enable applies to each
carrier as it is sampled.

4. Requests that meet
=====================

The cases in which two requests can meet on one address or resource, or meet
a reset, have the outcomes below. Where the order is free, either order gives
the same values.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write of 1 to an ERRORS bit and a hardware set of the same bit in
       one clk_ring cycle
     - The set wins. The bit stays 1, and the acknowledge shows 1.
   * - Ring write of 1 to one ERRORS bit and a hardware set of another
     - Both take effect.
   * - Ring read or write of a status register and a snapshot update in one
       clk_ring cycle
     - The order is free. The read or acknowledge returns the old or the new
       snapshot, never a mix within one register.
   * - Combining and the spill pass (or a coefficient run) request the complex
       MAC in one clk_root cycle
     - Combining wins. The spill pass stalls with its operands held and
       resumes after the burst, with unchanged values. The combining latency
       stays 6 clk_h cycles.
   * - An incoming sample write and a pass read on one frame buffer macro
     - They fall in different TDM slots (Bight-SYNC Block Specification,
       section 6.2). The write waits at most 3 clk_h cycles in its two-entry
       queue. Both values are unchanged, and the two never address the same
       word (section 6.3 of that document).
   * - Restoration and spill pass writes on P2 of one branch
     - They address different words, and their order is free.
   * - The body send's read of body sample 3,779 and the spill pass
       write-back of header k+1 sample 0, when a timing correction of -1 puts
       both on one buffer location
     - The spill pass leaves that sample as received (Bight-SYNC Block
       Specification, section 4.7). The order is free, and ``fft_out``
       carries the sample as received.
   * - A frame start while frame work is busy
     - The start is skipped and ERRORS.overrun is set. The running frame is
       unchanged.
   * - Ring access during a core reset
     - The ring node answers every request. STATUS reads 0x0100. ERRORS,
       FRAMES, CFO, FRAME_CYCLES_LO and _HI, ESTIMATE_CYCLES, ESTIMATE_ROUNDS
       and MAIN_TAP_A and _B read 0, and the core reset clears ERRORS. ID,
       LANES, CONTROL and THRESHOLD read as usual.
   * - CONTROL or THRESHOLD write during a core reset
     - The write is acknowledged and held in the ring register. The core
       applies it within 8 clk_ring cycles after its reset ends.
   * - Any ring word during a ring reset
     - Not accepted and not answered. A configuration write is lost, and the
       core keeps its last configuration until the ring reset ends and then
       takes the reset values.
   * - Either reset in any cycle of a transfer between clk_ring and the core
     - Apart from the values that the reset itself gives (the rows above and
       section 3.2), the receiving side holds the complete old or the complete
       new value, never a mix. A ring reset just after a CONTROL or THRESHOLD
       write leaves the core with the configuration from before the write or
       with the written one.
   * - A transfer at a port in the first cycle after a reset ends
     - The first accepting edge of Bight-SYNC Block Specification, section
       2.4, applies. A transfer before that edge is ignored, and one on it is
       accepted.
