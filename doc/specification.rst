.. ============================================================================
.. specification.rst : specification of the acquisition front end
.. ============================================================================

==================================================
Quailfinch-ACQ acquisition front end specification
==================================================

1 Design
========

Quailfinch-ACQ acquires HRP UWB preambles on four antennas and estimates the
angle of arrival of the strongest path. Each antenna delivers 3-bit I and Q
samples at 499.2 Msps, four samples on each 124.8 MHz beat. The block
correlates the samples with a programmable length-31 ternary code at a
spreading of 16 (496 chips a symbol), sums the correlations coherently over
windows of 1 to 16 symbols, and combines the four antennas in BEAMS fixed
steering directions. For every window it reports the code phase of the
strongest path (peak), the earliest phase above the threshold before it
(leading edge), the best beam and the four antenna sums at the peak.

The preamble codes are those of IEEE Std 802.15.4-2020, IEEE Standard for
Low-Rate Wireless Networks, as amended by IEEE Std 802.15.4z-2020, clause 15
(HRP UWB PHY), synchronization header preamble. The block does not hold a
code table. The code is written through the CODE_POS and CODE_NEG registers,
so any ternary sequence of length 31 can be used. The test cases use eight
length-31 ternary sequences with sixteen non-zero elements and perfect
periodic autocorrelation, typed in for the tests. They are not a quotation
of the standard's table.

The block is implemented in IHP SG13G2 on the approved cell list of
section 9. It has two levels, as the following table gives. The first
synthesis counts every cell except the macros, with every register kept
and before the swap to scan flops.

=========  ===========  =========  =============  ========================  =====================================
Level      Module       Instances  Planned cells  First synthesis           Macros
=========  ===========  =========  =============  ========================  =====================================
Top        acq_top      1          40,318         40,318 (9,943 flops)      four acq_channel
Partition  acq_channel  4          10,842         10,842 (3,916 flops)      three RM_IHPSG13_2P_256x32_c2_bm_bist
=========  ===========  =========  =============  ========================  =====================================

The requirements size the whole block at about 80,000 cells, with 16,000
cells per partition and 18,000 at the top as estimates of the levels. The
planned size of each level is the count of its first synthesis, at
BEAMS = 8 for the top. The function was neither padded nor cut to meet any
of these figures. The synthesis of the current RTL, with the detection
interrupt and the code mask copies of section 10.1, gives the top 40,695
cells (40,359 without buffers and ties) with 10,577 flops, of which 10,263
are on core_clk, 15 on sample_clk and 299 on fabric_clk.

The partitions are the instances u_channel0 to u_channel3. Antenna m is
u_channel<m> and its receiver bus is rx<m>_data, with antenna 0 at the west.

The top has one parameter, BEAMS (legal 4 to 12). It sets the number of
steering directions and is the sizing parameter of the block. It was set
after the first synthesis to the count that brings the whole block, four
partitions of 10,842 cells and the top, nearest its 80,000 cells. The
counts at each beam count are given in the following table.

=====  =========  ===========  ===============
BEAMS  Top cells  Block cells  Against 80,000
=====  =========  ===========  ===============
4      22,267     65,635       18% under
6      31,913     75,281       6% under
8      40,318     83,686       4.6% over
10     63,678     107,046      34% over
12     51,202     94,570       18% over
=====  =========  ===========  ===============

BEAMS is therefore 8, which is also the RTL's default. It is the count that
the requirements describe, a four-point spatial DFT and its half-bin offset,
and its cost in array gain is given in section 4.4. The partition has no
parameter.

The RTL modules are listed by level in the following table. Every module
has its own file, named after the module.

=========  ==================================================================================
Level      Modules
=========  ==================================================================================
Common     acq_sync, acq_reset_stage, acq_clock_gate
Partition  acq_channel, acq_sample_fifo, acq_delay_line, acq_matched_filter, acq_ternary_sum,
           acq_carry_save, acq_accumulator, acq_sram_bank
Top        acq_top, acq_reset_sync, acq_run_bridge, acq_sequencer, acq_beam_bank,
           acq_beam_weights (generated package), acq_magnitude, acq_detector, acq_best_beam,
           acq_first_max, acq_threshold, acq_peak_tracker, acq_lead_search, acq_flag_map,
           acq_result_link, acq_ahb_regs, acq_config_cdc, acq_status_cdc,
           acq_handshake_sender, acq_handshake_receiver, acq_gated_register, acq_code_copy
=========  ==================================================================================

The ports, registers and protocols are specified in the interface
specification. This document covers the function, its arithmetic, the
clocks and resets, and the physical plan.

2 Operation
===========

2.1 Sample flow
---------------

A receiver beat arrives on every rising edge of sample_clk. Each partition
registers its beat at the pins and writes it into an asynchronous FIFO of 16
beats while the sample path runs. The sequencer in the top reads all four
FIFOs in the same core cycle with one common read strobe. Each read moves one
beat (four samples) into the partition's delay line and produces the matched
filter outputs of four code phases.

The 496 phases of a symbol are read as 124 groups of four. Phase p = 4g + k
belongs to group g (0 to 123) and lane k (0 to 3). Phase 0 is wherever the
first read after a start fell, so phases have no fixed relation to the code.

After every start, the sequencer reads one fill symbol (124 reads) with the
accumulator and the stream off, so that the 484-sample delay line holds only
new samples. Windows of W symbols then follow back to back. On the last
symbol of a window the partitions stream their sums to the top, where the
beam bank and the detector form the window's result.

2.2 Pipeline
------------

The pipeline from the FIFO read to the beam magnitude is given in the
following table. Cycle R is the core cycle in which the partition's input
flop holds the read strobe. The FIFO read takes effect at the end of R.

======  ==========================================================================  =========
Cycle   Stage                                                                       Level
======  ==========================================================================  =========
R       partition input flops hold the strobe, the group and the accumulator flags  partition
R+1     FIFO output register (head of the delay line), SRAM port A read issued      partition
R+2     ternary terms and first carry-save levels, four lanes, I and Q              partition
R+3     matched filter sums (8 bits), SRAM read data registered at the macro        partition
R+4     coherent sums (4 lanes x 12-bit I and Q), SRAM port B write, stream_data    partition
R+5     transport register in the north strip                                       top
R+6     top input register, I + Q and Q - I of antennas 1 and 3 added before it     top
R+7     steering weights applied, pair sums registered above their zero bits        top
R+8     beam sums re16 and im16 (16 bits)                                           top
R+9     absolute values, larger and smaller                                         top
R+10    beam magnitude                                                              top
======  ==========================================================================  =========

The latency from the FIFO read to the beam magnitude is 10 core cycles. It
is constant because the valid flags travel with the data and nothing
stalls. The bound is 14 cycles, so 4 cycles are held in reserve for timing
repair.

The detector follows the magnitude stage. Its stages are given in the
following table, in order. They add to the time until the result, within
the bound of section 4.8, and not to the latency to the magnitude.

=====  ==========================================================================================
Step   Detector stage
=====  ==========================================================================================
1      best beam of each phase and its magnitude, in two registered steps (the best of each
       four beams, then the best of those)
2      window sum of the best magnitudes
3      delay of the best magnitudes by four cycles, the depth of the threshold pipeline (group
       sum, window sum, product and maximum)
4      compare with the window's threshold, flag written into the window's map
5      peak tracking, in which the lane with the largest best magnitude is chosen in two
       registered steps (within each pair of lanes, then between the pairs), a running register
       keeps the window's peak, and the held peak is copied from it one cycle after the
       window's last group
6      leading-edge search in the flag map after the window's last phase
7      result written into the result link's skid register and loaded onto the link's output
       registers in the next cycle
=====  ==========================================================================================

The four antenna sums travel beside the magnitudes in delay registers, so
they can be captured at the peak. The split of the lane choice and the copy
of the held peak lengthen only the detector. The latency to the magnitude
stays 10 cycles, which the project's latency check measured as constant.

2.3 Result rate
---------------

The beats arrive at 124.8 MHz, so the sequencer reads on 75% of core
cycles at 166.4 MHz and on 89% at 140 MHz, and the sustained sample rate is
499.2 Msps on every antenna. A symbol lasts 124 beats (993.6 ns), so a
window of W symbols gives one result every W x 993.6 ns.

3 Sequencer
===========

3.1 States
----------

The sequencer in the top controls the sample path, the reads and the
windows. Its states are given in the following table.

=======  ===========  ==========  ===================================================================
State    run_request  fifo_flush  Reads
=======  ===========  ==========  ===================================================================
STOPPED  0            1           none
START    1            0           none until the first read, which enters FILL
FILL     1            0           124 reads with acc_enable = 0 (the fill symbol)
RUN      1            0           windows of W symbols, read_group 0 to 123, acc_enable = 1
FLUSH    0            1           none
=======  ===========  ==========  ===================================================================

A read strobe is issued in START, FILL and RUN whenever all four fifo_ready
flags (registered at the top's inputs) are 1. In RUN, acc_first is 1 on the
reads of symbol 0 of a window and acc_stream on the reads of symbol W-1. With
W = 1 both are 1.

STOPPED moves to START when ENABLE is 1 in the core's configuration, the
synchronized run_acknowledge is 0, no fifo_error flag is 1, and all four
fifo_idle flags have been 1 for two consecutive cycles. START moves to FILL
with the first read and FILL moves to RUN after its 124th read.

3.2 Restart rules
-----------------

The sequencer enters FLUSH at once from START, FILL or RUN on any of the
following events:

* ENABLE becomes 0.
* Any fifo_error is 1.
* The synchronized run_acknowledge falls after it had risen (a sample reset).
* At a window boundary, the captured CODE_POS, CODE_NEG or WINDOW.LENGTH
  differs bit for bit from the active one, so rewriting a 0 element from 00
  to 11 also restarts.

A window boundary is the cycle in which the last read of a window is issued.
A window whose last read has not been issued when FLUSH is entered is
abandoned and gives no result. A window whose last read has been issued
completes and gives its result.

A sample reset enters FLUSH when the sequencer sees the synchronized
run_acknowledge fall, 2 to 3 core cycles after sample_rst_n asserts. A
window whose last read is issued before that completes. Within that span
the order is free, so a window whose last read falls there may or may not
give a result.

FLUSH lasts five cycles and then moves to STOPPED. A read issued before
FLUSH moves the FIFOs' read pointers by the end of FLUSH's first cycle, and
the registered fifo_flush clears them at the end of the second, together
with a read issued in the cycle that enters FLUSH. The fifo_idle and
fifo_error flags computed from the cleared pointers reach the top's input
flops by the end of the fourth cycle and the idle check's second flop by
the end of the fifth, so the start check in STOPPED reads only flags
computed after the flush. With ENABLE still 1, the sequencer starts again
from STOPPED. Every start reads a fill symbol, restarts result_window at 0
and uses the floor threshold for its first window.

Code and window length become active only when leaving STOPPED. A change of
either while running takes effect through the restart above. THR_FLOOR,
THR_SCALE and LEAD_SPAN are taken when leaving STOPPED, for the first window,
and then without a restart at every window boundary, for the window that
follows. A change that reaches the core during the fill symbol therefore
applies from the second window. At a boundary the core uses the last
configuration it has captured.

The registers reach the core in whole transfers, but a code written as
CODE_POS and then CODE_NEG can take two transfers with a window boundary
between them, and the restart then uses half of the new code. The
interface specification (section 6.3) therefore has software clear ENABLE
around a change of the code or the window length.

4 Arithmetic
============

All arithmetic is on integers. Shifts of signed values are arithmetic, so
x >> n is the floor of x / 2^n. The reference model in model/ is bit-exact
with this section.

4.1 Samples
-----------

Sample k of a beat (k = 0 earliest) is rx_data[6k+5:6k]. Its I value is bits
[6k+2:6k] and its Q value bits [6k+5:6k+3], both 3-bit two's complement
(-4 to 3). Samples are numbered n in read order, so the beat read at read
time t holds samples 4t to 4t+3.

4.2 Matched filter
------------------

The code is given by two 31-bit masks. Element i (0 to 30) of the code is

* +1 where code_pos[i] = 1 and code_neg[i] = 0,
* -1 where code_neg[i] = 1 and code_pos[i] = 0,
* 0 otherwise.

Element 0 is the oldest tap, so a code received in time order gives the
peak. For lane k of the beat read at time t, the filter output of each rail
(I and Q separately) is

::

   y_k(t) = sum over i = 0..30 of element(i) * x[4t + k - 480 + 16 i]

The taps are 16 samples apart and span 481 samples, held by the FIFO output
register and 120 older beats (484 samples). Since the magnitude of y is at most 31 x 4 =
124, y fits 8 bits signed.

The taps are the beats of a read and of every fourth read before it, so
the beats do not move once written. The line is held as 30 segments of
four slots and an oldest beat. Each read writes one slot of every segment,
slot s of segment j from slot s of segment j-1 (segment 0 from the FIFO
output register), and the slots are taken in the order 0, 1, 3, 2, one
clock gate a slot. The oldest beat takes the slot that the last segment
loses. Each tap is the newest slot of its segment, selected by the slot
index, which resets with the core reset. Only a quarter of the line's
flops are clocked on a read, and the fill symbol after every start fills
every slot, so the taps are those of a shift register of 121 beats.

A path received with delay d samples from the start of the code peaks at
phase (d + 480) mod 496.

4.3 Coherent accumulator
------------------------

A window has W = WINDOW.LENGTH + 1 symbols, numbered s = 0 to W-1, each of
124 reads. For every phase p and rail,

::

   acc(p) = (s == 0 ? 0 : acc_old(p)) + y(p)

The matched filter output is sign-extended to 12 bits. The sum is at most
16 x 124 = 1,984 in magnitude, so 12 bits never overflow. The sum is written
back to the SRAM at address g on every symbol but the last. On symbol 0 the
SRAM is not read. On symbol W-1 the sums are streamed to the top
(stream_valid at R+4) and not written, because the next window starts again
at symbol 0 without reading them. A window of one symbol therefore neither
reads nor writes the SRAM. During the fill symbol nothing is written or
streamed.

The streamed word of a group holds lane k's I in bits [24k+11:24k] and its Q
in bits [24k+23:24k+12].

4.4 Steering weights
--------------------

Beam b (0 to BEAMS-1) steers antenna m (0 to 3) with the weight
w(b, m) = exp(-j 2 pi b m / BEAMS). With i = (b m) mod BEAMS, the weights are
the integers

::

   C(b, m) = round_half_away_from_zero(256 cos(2 pi i / BEAMS))
   S(b, m) = round_half_away_from_zero(256 sin(2 pi i / BEAMS))

so that w = (C - jS) / 256. The values fit 10 bits signed (-256 to 256).
At BEAMS = 8 the even beams form the four-point spatial DFT and the odd
beams its half-bin offset.

The tables for BEAMS 4 to 12 are generated by model/beam_weights.py into the
package acq_beam_weights (functions cos_weight and sin_weight, each taking
BEAMS and the index i), so the RTL and the model use the same values. The
values at BEAMS = 8 are given in the following table.

=====  ======  ======
i      C       S
=====  ======  ======
0      256     0
1      181     181
2      0       256
3      -181    181
4      -256    0
5      -181    -181
6      0       -256
7      181     -181
=====  ======  ======

The even beams take only the even indices, whose weights are 0 or plus or
minus 256, so their sums need no multiplication. On the odd beams,
antennas 1 and 3 take odd indices, where C and S are both plus or minus
181, so each of these antennas needs one constant product of 181 with I + Q
and one with Q - I. Beams b and b + 2 differ only by quarter and half turns of
each antenna, so the beam bank forms the turned antenna values once for the
even beams and once for the odd beams, and takes every beam from them by
sign changes and by exchanging the real and imaginary parts.

The sums I + Q and Q - I are formed ahead of the beam bank's input register
(R+6), which carries no other logic, so R+7 holds only the products and the
pair sums. Weights of 0 and plus or minus 256 leave the low 8 bits of a pair
sum at zero. Those bits are not registered, and R+8 adds only the bits that
can be nonzero.

The beams lie pi/4 apart in phase step between antennas. A path whose step
falls halfway between two beams (pi/8) sees an array gain at most 0.86 dB
below that of a path on a beam. This is stated so that it can be weighed in
the design of the ranging engine.

4.5 Beam sums and magnitude
---------------------------

For each phase and beam, with I_m and Q_m the 12-bit sums of antenna m,

::

   Re   = sum over m of (C I_m + S Q_m)
   Im   = sum over m of (C Q_m - S I_m)
   re16 = (Re + 128) >> 8
   im16 = (Im + 128) >> 8
   a    = |re16|
   c    = |im16|
   mag  = max(a, c) + (min(a, c) >> 1)

The rounding adds one half and takes the floor, so a half rounds upward for
either sign. For example, Re = -384 gives re16 = -1 and Re = -385 gives -2.
re16 and im16 fit 16 bits signed and mag is below 2^15.

4.6 Detector
------------

The best beam of phase p is the beam with the largest mag, and the lowest
beam index among equal magnitudes. Its magnitude is best_mag(p).

The window sum is the sum of best_mag(p) over the 496 phases. It is below
2^24.

The threshold of window n is

::

   threshold(n) = THR_FLOOR                                       for the first window after a start
   threshold(n) = max(THR_FLOOR, (sum(n-1) * THR_SCALE) >> 13)    otherwise

where sum(n-1) is the previous window's sum. The mean is taken as sum / 512,
so THR_SCALE is in sixteenths of that mean. The threshold is below 2^19 and
must be compared at that width (or saturated at 2^15 or above), since
best_mag can reach 2^15 - 1. THR_FLOOR and THR_SCALE are those applied at
the boundary before window n.

A phase is flagged when best_mag(p) >= threshold(n). The flags of each window
are kept in one of two 496-bit maps, used alternately, so a window's search
can run while the next window is compared.

Because windows follow back to back, group 0 of window n+1 can reach the
detector one cycle after group 123 of window n, before threshold(n+1) is
formed. The best magnitudes are therefore delayed by the threshold
pipeline's depth before the compare, so every phase of window n+1 is
compared with threshold(n+1). This delay comes after the magnitude and does
not change the latency of section 2.2.

4.7 Peak and leading edge
-------------------------

The peak is the first phase (lowest p) with the largest best_mag. The result
fields at the peak are given in the following table.

==============  ===========================================================================
Field           Value
==============  ===========================================================================
result_peak     the peak phase
result_detect   the flag of the peak phase
result_beam     best beam at the peak (0 to BEAMS - 1, in 4 bits)
result_antenna  antenna m's sums at the peak, I_m in [24m+11:24m] and Q_m in [24m+23:24m+12]
result_lead     leading edge, below
result_window   index of the window since the last start, 0 for the first, modulo 2^16
==============  ===========================================================================

The leading edge is searched cyclically, since phase 0 has no relation to
the code. With the span L = min(LEAD_SPAN, 495), the phases
q_i = (peak - L + i) mod 496 are scanned for i = 0 to L. The leading edge is
the first q_i whose flag is 1. If none is flagged, it is the peak.

For example, with the peak at phase 3, a flagged first path at phase 491
and L = 20, the scan runs 479 to 495 and then 0 to 3, and the leading edge is
491. A search that did not wrap would return 3. With LEAD_SPAN of 495 or
more, the scan starts at peak + 1 and covers every phase.

The search has to finish within 124 core cycles, the shortest time between
two windows' last groups.

4.8 Results
-----------

Every completed window gives one result, whether or not it detects. The
result is loaded onto the result link at most 160 core cycles after the
cycle in which the sequencer issues the window's last read (the window
boundary), and the testbench checks this bound for every result.
The last group's flags are written about 20 cycles after its read, and the
search reads eight phases a cycle, so it takes 62 cycles. The finished
result then waits one cycle in the result link's skid register before it is
loaded, and the rest is margin. A result that finds the link holding an
untaken result is dropped and counted, as the interface specification
states.

4.9 Ties
--------

Ties are resolved by the rules in the following table.

================================  ==============================================
Tie                               Outcome
================================  ==============================================
equal mag in two beams            the lower beam index is the best beam
equal best_mag at two phases      the lower phase is the peak
two flagged phases in the span    the first in scan order is the leading edge
================================  ==============================================

A peak tie makes the result depend on where phase 0 fell, so the model
refuses to write a test case with one (section 12).

5 Sample FIFO
=============

5.1 Structure
-------------

Each partition has one FIFO of 16 beats of 24 bits (acq_sample_fifo). Its
pointers are 5-bit binary counters with Gray-coded copies, which cross into
the other domain through an acq_sync per bit.

The write side runs on sample_clk. rx_data is registered at the pins and
written into the FIFO when the registered sample_run is 1. The FIFO is full
when wptr - rptr_sync = 16. A write to a full FIFO does not happen and sets a
sticky error in the sample domain. While the registered sample_run is 0,
nothing is written and the write pointer and the error are held at 0.

The FIFO storage has no reset. Its pointers, flags and error reset with
their own domains. An entry is read only below the synchronized write
pointer, so it has always been written, and the reads of a window that
completes after a sample reset take the beats written before it.

The read side runs on core_clk. The level is wptr_sync - rptr modulo 32.
When the registered read_strobe is 1, the head register takes mem[rptr] at
the end of R and rptr increments. While the registered fifo_flush is 1,
rptr is held at 0. The read side drives three registered flags, given in the
following table.

==========  ==============================================================
Flag        Value
==========  ==============================================================
fifo_ready  5 <= level <= 16
fifo_idle   wptr_sync = 0 and rptr = 0
fifo_error  synchronized sticky write error, or level > 16
==========  ==============================================================

5.2 Read threshold
------------------

The sequencer decides a read on fifo_ready flags that are five cycles old.
The loop is the sequencer's strobe flop, the partition's input flop, the
read at the end of R, the flag flop and the top's input flop. When the
sequencer decides, up to four earlier reads are not yet seen in the flag it
reads, and the current read is the fifth. If writes stop (a stop, a restart
or a sample reset), five reads can follow the last flag that showed the
level, so the threshold is 5. A threshold of 4 would read one beat past the
last written one.

Writes only raise the level and the synchronized write pointer only lags, so
the flag never shows more beats than are there.

5.3 Start loop
--------------

At a start the FIFOs fill before the first read takes effect. The steps of
this loop are given in the following table, counted from the write of the
fifth beat, which first makes the level reach the threshold.

======================================================  ==================
Step                                                    Core cycles
======================================================  ==================
write pointer through the two-flop synchronizer         1 to 2
fifo_ready flag flop                                    1
top input flop                                          1
sequencer strobe flop                                   1
partition input flop (cycle R)                          1
read takes effect at the end of R                       1
total                                                   6 to 7
======================================================  ==================

Six to seven core cycles are 36.1 to 42.1 ns, or 4.5 to 5.3 sample periods,
so about 10 beats are in the FIFO when the first read takes effect. After that the reads outpace the writes and the level falls
back towards the threshold. The write side sees the read pointer one to two
sample cycles late, so it counts at most 13 beats. The 16 entries therefore
leave a margin of three beats, where 8 entries would overflow at every start.

All four FIFOs receive sample_run over registered paths of equal depth, so
they are written on the same beats, and the common read keeps the antennas
aligned. The testbench asserts that no FIFO is ever written while full.

6 Memories
==========

Each partition holds its coherent sums in three two-port 256x32 SRAMs
(RM_IHPSG13_2P_256x32_c2_bm_bist) behind the wrapper acq_sram_bank. The 96-bit
word of group g is split so that macro j holds bits [32j+31:32j], at address
g. Port A reads and port B writes. A_DLY and B_DLY are tied to 1, the BIST
inputs to 0 and the bit masks to all ones. Addresses 124 to 255 are not used.

Group g is read at R+1 and written at R+4 of the same read. The next read of
group g comes 124 reads later, so no bypass is needed. In a cycle where a
read and a write meet, the write is for group g-3 (modulo 124) and the read
for group g, so the two ports never address one word in the same cycle.

The slow-corner read access is about 5.3 ns of the 6.010 ns period, so the
read data goes straight into a register beside the macro. The macro clock
pins are tapped about 0.8 ns ahead of the register leaves, which the 0.48 ns
enable setup allows. This covers most of the input hold (about 0.85 ns on the
address, 0.91 to 1.03 ns on the write data), and dlygate4sd3_1 cells on the
write data cover the rest. In release 1.0's partition (run route-8) the
macros were 0.77 to 0.89 ns ahead at the slow corner and 0.32 to 0.35 ns at
the fast one, and the SRAM paths met setup and hold at both corners. These
figures rest on the kit's Liberty views of the macro.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The block has three clocks, all mutually asynchronous, as the following
table gives. The SDC clock names equal the port names. No clock is divided
or generated inside the block.

==========  =========  ==========  ======================================================
Clock       Frequency  Period      Domain
==========  =========  ==========  ======================================================
core_clk    166.4 MHz  6.010 ns    FIFO read sides, delay lines, matched filters,
                                   accumulators, sequencer, beam bank, detector, result link
sample_clk  124.8 MHz  8.012 ns    FIFO write sides, sample run bridge
fabric_clk  60 MHz     16.666 ns   AHB-Lite registers, interrupt
==========  =========  ==========  ======================================================

core_clk may run at any frequency from 140 to 166.4 MHz. The table gives
the frequency at which the constraints time it.

The modes are func (scan_mode = 0, scan_en = 0) and shift (scan_mode = 1,
scan_en = 1). In shift mode all three clocks run at 25 MHz (40 ns).

7.2 Reset distribution
----------------------

Each domain has its own active-low asynchronous reset port (core_rst_n,
sample_rst_n, fabric_rst_n). In the top's west column, each port goes
through an acq_reset_sync (two flops, asynchronous assertion, synchronous
release). Its output drives one distribution flop per partition, whose output
is that partition's core_rst_n or sample_rst_n pin, so all four partitions
leave reset in the same cycle. It also drives one retiming flop for the
top's own logic of that domain. Each partition retimes each of its two
resets once more. The fabric domain exists only in the top.

The synchronizer, distribution and retiming flops are ordinary scan flops.
In shift mode scan_mode holds every reset inactive at every consumer, so
chain data never resets a flop. The reset used by logic is rst_n | scan_mode,
applied after the last registered stage. Each distribution and retiming flop
(acq_reset_stage) applies the same OR to its own reset input. The tester may
hold the reset ports low during the shift, so the input of each of the top's
three reset synchronizers is its port reset ORed with scan_mode.

7.3 Reset of one domain alone
-----------------------------

Only a domain's own reset asserts asynchronously on its flops. No reset of
one domain ever clears a flop of another domain. The other domains learn of
a reset through the level handshakes of section 8, and each end of a
crossing is reset only by its own domain's reset. The effect of each reset
alone is given in the following table.

======  ================================================================================
Reset   Effect
======  ================================================================================
core    All core logic resets and a pending result is lost (result_valid = 0).
        run_request falls, so the sample side stops writing and clears its pointers.
        The core's configuration-loaded flag is 0, so the fabric sends its registers
        again. Acquisition restarts with a fill symbol and the floor threshold, and
        RESULT_COUNT and DROP_COUNT restart at 0.
sample  The FIFO write sides and the sample run bridge reset. The core sees
        run_acknowledge fall 2 to 3 core cycles later and flushes. The current
        window is abandoned unless its last read was issued before that
        (section 3.2). Acquisition starts again once the sample side runs.
fabric  The registers return to their reset values (ENABLE = 0), which are sent to
        the core, so it stops and abandons the current window. A result already on
        the link stays until it is taken. ahb_hreadyout is 0 until the registers
        have left reset. The held copy of a transfer under way has no reset, so
        the core captures it whole (section 8).
======  ================================================================================

A sample reset also moves the write pointers to 0 while the read pointers
stay, so the read side would see a false level. This cannot cause a read of
an unwritten entry. The run_acknowledge flop resets with the write side, and
its fall reaches the sequencer through one two-flop synchronizer, 2 to 3
core cycles after sample_rst_n asserts. The false level needs a
synchronizer, the fifo_ready flop and the top's input flop, so it arrives
at least one cycle later, when the sequencer is already in FLUSH. A read
issued just before FLUSH can move a read pointer away from the reset write
pointer in FLUSH's first cycle, and its false level reaches the top's input
flops in the third. FLUSH outlasts it (section 3.2), so the level never
reaches START, FILL or RUN, where it would record a FIFO error.
The reads decided before are covered by the read threshold of section 5.2.
The RTL must keep the acknowledge path shorter than the ready path.

No port accepts a transfer while the logic behind it is in reset. The
outcome at each port is given in the interface specification.

8 Clock-domain crossings
========================

Every crossing uses one of the schemes in the following table. Level
crossings go through acq_sync (two flops). The request and acknowledge
crossings are four-phase level handshakes whose data is held by the sender
from the request until the acknowledge.

===================  ================  ============================================  =====================================
Signals              From, to          Scheme                                        Notes
===================  ================  ============================================  =====================================
FIFO write pointer   sample, core      Gray code, acq_sync per bit                   FIFO data read only behind it
FIFO read pointer    core, sample      Gray code, acq_sync per bit
FIFO write error     sample, core      acq_sync (sticky level)
run_request          core, sample      acq_sync, then sample_run flop and a          equal depth to all partitions
                                       distribution flop per partition
run_acknowledge      sample, core      acq_sync                                      copy of the distributed sample_run
configuration        fabric, core      held bus, four-phase request, acknowledge     ENABLE, codes, length, floor, scale,
                                                                                     span
configuration        core, fabric      acq_sync                                      resend after a core reset
loaded
status snapshot      core, fabric      held bus, four-phase request, acknowledge     RUNNING, events, counters
reset ports          port, domain      acq_reset_sync                                section 7.2
===================  ================  ============================================  =====================================

The fabric sends the configuration when its registers have changed (a write
to a configuration register, or the release of its reset, after which it
always sends the reset values) and the handshake is idle. A transfer starts
by loading a held copy of all the configuration registers, and the request
rises in the next cycle. The core captures the held copy on the synchronized
request and raises the acknowledge. The fabric drops the request on the
synchronized acknowledge and the core then drops the acknowledge. The held
copy changes only when the next transfer starts, so the core never captures
a mix torn within one transfer. When the synchronized configuration-loaded
flag reads 0 while the handshake is idle, the fabric sends again, so a core
reset alone receives the configuration.

Configuration writes are accepted without wait states at any time. A write
while a transfer is pending updates the register and marks the registers
changed, and they are sent again once the handshake is idle. The core
therefore ends with the last written values. CONFIG_PENDING is 1 from the
write until the core holds the values and the handshake is idle.

The held copy of the configuration and the core's status snapshot have no
asynchronous reset. A reset of the sending domain while the other domain
captures clears the request but leaves the captured data whole. A fabric
reset in the middle of the core's capture therefore gives the core the
whole held copy, never a mix with the reset values, and a core reset does
not tear the fabric's capture of a snapshot. The reset values follow in a
transfer of their own after the fabric leaves reset.

The core sends status snapshots one after another. An event bit (FIFO error,
result drop, detection) is held in the core until a snapshot is loaded, and
the snapshot keeps it until the next load, which follows the acknowledge,
so no event is lost across the crossing while both domains run. The fabric
sets its sticky bits from the event bits and never by comparing counters.

A core reset loads a new snapshot about 5 core cycles after it ends. The
fabric can still be capturing the old one up to 3 fabric cycles (50 ns)
after core_rst_n fell, so a shorter reset pulse could change the snapshot
under the capture. core_rst_n must therefore stay low for at least 100 ns,
which the integration notes state for the chip.

9 Approved cells
================

The product may use only a subset of the SG13G2 standard cells. A script
derives the list from the kit's Liberty files and excludes the following
cells:

* combinational cells of four or more inputs, and four-way multiplexers,
* flip-flops with both asynchronous set and reset,
* tristate and bus-keeper cells,
* every delay cell but the longest,
* drive-1 buffers and inverters.

Inputs are counted on combinational cells only. Flip-flops, latches and clock
gates follow the flip-flop rule, since full scan needs the scan flops and
the gate has a test enable. Filler, decap, tap and tie cells stay as shipped.
The list is expected to drop a22oi_1, a221oi_1, and4, nand4_1, nor4, or4,
mux4_1, sdfbbp_1, ebufn, einvn, sighold, dlygate4sd1_1, dlygate4sd2_1, buf_1
and inv_1, and to keep dlygate4sd3_1 as the only delay cell.

Synthesis, repair, the clock tree and every ECO use only listed cells. A
check reads every netlist and GDS and fails on any other cell.

10 Physical plan
================

10.1 Floorplan
--------------

The die is 3:1 with the long edge south. The four partitions stand in a row
along the south edge, antenna 0 at the west, with channels of 20.16 um (the
limit is 25 um) that carry no top logic. The top's own logic stands in the
regions of the following table, whose sizes are those of the outline that
the floorplan scripts derive from the netlists at BEAMS = 8 and the die
limit of 6,800,000 um2.

=============  ==================================  =============================================================
Region         Size                                Contents
=============  ==================================  =============================================================
Partition      1,034.88 x 1,156.68 um (each)       SRAM stack in the north-west corner, FIFO by the receiver
                                                   pins at the south edge, delay line and matched filter above
                                                   it, accumulator in the stack's pin channels, outputs by the
                                                   top-facing pins on the north edge
Channel        20.16 um wide (three)               no cells
North strip    full width x 332.64 um              stream transport registers, sequencer, beam bank, detector,
                                                   the core reset's retiming flop at the middle
Code copies    88.04 um x 24 rows (four)           each partition's copy of the code masks (62 flops and a clock
                                                   gate), in the strip just above the partition's code pins
Flag flops     39.84 um x 3 rows (four)            the sequencer's fifo_ready, fifo_idle and fifo_error flops of
                                                   the partition, east of its code copy
West column    102.24 um wide                      reset synchronizers, AHB registers, fabric reset retiming
                                                   flop, clock roots, scan ports
East column    201.60 um wide                      result link output registers and the logic that feeds them
                                                   alone, result pins at the east end of the south edge
South margin   two rows (7.56 um) below the row    each receiver bus's port buffers in a fence below its pins,
                                                   and its hold cells and antenna diodes in the rest of the
                                                   lower row under its partition
Die            4,511.52 x 1,504.44 um (6.79 mm2)   3.00:1
=============  ==================================  =============================================================

The routed partition of release 1.3 (run r13-ch-1) is shown in the
following pictures,
the layout on the left and each placed cell coloured by its module on the
right (make picture-modules-channel). The SRAM stack stands in the
north-west corner and the top-facing pins on the north edge's free span.
The FIFO stands by the receiver pins at the south, the delay line and the
matched filter above it, the accumulator in the stack's pin channels and
the output registers by the north pins.

.. image:: images/acq_channel.png
   :width: 320
   :alt: routed channel partition

.. image:: images/acq_channel_modules.png
   :width: 320
   :alt: placed cells of the channel partition coloured by module

A partition is sized at a starting utilization of 52% at most, counted as
standard cells and macros over the core, on the netlist with scan flops as
it enters floorplanning. Its cells take 325,471 um2 with scan flops and its
three SRAMs 288,800 um2, so the core needs (325,471 + 288,800) / 0.52 =
1,181,290 um2.

The partition is as wide as the die limit allows. Its row of four
partitions, three channels, the two columns and a core inset of 3.84 um at
each side must give a 3:1 die of at most 6,800,000 um2, and a partition
and a channel must hold exactly 14 TopMetal1 strap pitches of whole sites,
so the width moves in steps of 14 sites (6.72 um). At 157 steps a
partition and a channel span 1,055.04 um, which gives a partition
1,034.88 um wide and a strap pitch of 75.36 um. The next step (158 steps,
a partition 1,041.60 um wide) gives a die of 4,538.40 x 1,512.00 um, or
6,862,061 um2, over the limit. The height is the number of whole rows that
holds the core at 52%, 1,181,290 / 1,029.12 / 3.78 = 303.7, rounded up to
304 rows, plus two insets of 3.78 um. The result is 1,034.88 x 1,156.68 um
(1,197,025 um2), with a core of 1,029.12 x 1,149.12 um and a starting
utilization of 614,271 / (1,029.12 x 1,149.12) = 51.9%.

Release 1.3 keeps this outline, and its floorplan takes the 304 rows as
fixed. Its delay line adds the tap selection, so the partition starts at
about 55% on the same core. A later netlist may start at up to 60%, which
leaves about two points for the cells that the tree and the repairs add
within the placed band's 62%.

The SRAM stack needs about 500 um of the height with its pin channels. The
macros are oriented so that each pin edge faces its accumulator logic, and
the top-facing pins, clocks included, use the free span of the north edge
beside the stack. The partition's logic is placed at a density of 0.58.
The receiver pins then draw the FIFO to the south edge, with the delay line
and the matched filter above it, the stack's pin channels draw the
accumulator, and the north pins draw the outputs.

The die width is the sum of the two columns, the four partitions, the
three channels and the insets, 102.24 + 4 x 1,034.88 + 3 x 20.16 + 201.60 +
2 x 3.84 = 4,511.52 um. The height is a third of the width on whole rows,
396 rows of 3.78 um plus two insets of 3.78 um, or 1,504.44 um (3.00:1,
6,787,311 um2). The partition row starts at x = 3.84 + 102.24 = 106.08 um
and y = 3.78 + 7.56 = 11.34 um, above the south margin of two rows, and the
north strip takes what remains above it, 1,504.44 - 2 x 3.78 - 7.56 -
1,156.68 = 332.64 um.

The west column is 102.24 um wide, because the wires of the west pins
beside the partition row climb it to the strip on under a third of the
Metal2 and Metal4 tracks, and that width holds 124 of them (its cells alone
need 24.94 um at 35%, and a column of 62.88 um overflowed global routing by
2,973 tracks). The 176 west pins are therefore spread over the upper part
of the edge, at a pitch of 6.30 um (15 Metal3 tracks) from y = 395.22 um
to 1,497.72 um, so that only 123 of them stand beside the partition row.
Spread over the whole edge, more would stand there, and a column wide
enough for their wires would leave a die whose strip is under what the
top's cells need.

The east column is 201.60 um wide, because it holds the 137 result pins at
1.44 um, three Metal4 tracks (at 0.96 um the link region overflowed by 873
tracks), with the link's output registers beside them.

The strip that the top needs is the larger of two figures. The top's
987,961 um2 of cells with scan flops, at 55% over the strip and the
columns, need 320.29 um. The 428 wires that run along the strip at its
busiest cut (the streams of two partitions, the inputs common to all four
and the result bus) need 179.76 um on half of the horizontal tracks of
Metal3 and Metal5. The strip of 332.64 um holds both, and the top's cells
start at 53.3% of its own area, the core less the partition row and the
margin under it (1,851,900 um2). The floorplan script stops when the strip
is below what the top needs.

The margin below the partition row keeps only the lower row under each
partition, for that partition's receiver bus. Global placement would see
the rest of the margin as free core and draw logic into it, which
legalization would then drop far from its loads, so the margin between the
partitions' spans is blocked. Under each partition, the part of the lower
row below the bus, from 40 um west of its first pin to 40 um east of its
last, is an exclusive fence, and the bus's 24 port buffers are placed in it
below their own pins. The rest of the row is blocked during placement and
opened before hold repair, so that the bus's hold cells and antenna diodes
stand beside it. No receiver wire leaves its partition's span or rises
above its north edge, which make check-rx-wires checks on every top layout.

Each partition's copy of the code masks (acq_code_copy) is placed in a
region of 24 rows over the 88.04 um span of the partition's code pins, in
the strip a row above them, so that the masks reach the partition over a
short wire rather than across the strip from the sequencer. The copies are
on a gated clock and load the masks when the sequencer's code_load flag is
1, a cycle after each start. The masks change only at a start, and the
extra cycles are hidden because the first read waits for FIFOs that are
empty at every start and the fill symbol is never accumulated or streamed.

The sequencer's registers of each partition's three FIFO flags (the top's
input flops of section 5.2) are placed in a region of three rows and 39.84
um just east of that partition's code copy, above its flag pins. A flag
leaves a partition about 3.2 ns after the partition's clock pin at the slow
corner, which leaves too little of the 6.010 ns cycle for the 3.5 mm
between the east partition and the sequencer, while the flop's own output
has a whole cycle to reach the sequencer.

The die limit of 6,800,000 um2 is a goal of release 1.2, under the locked
limits' outline goal of 7,600,000 um2 for the top, and the partition's
1,197,025 um2 is within its goal of 1,210,000 um2. Each floorplan script
writes the figures of this section to an outline report. The timing, IR
drop and power of the layouts at this outline are given in the release
notes for release 1.2.

Signals route on Metal1 to Metal5. Only Metal5 crosses an SRAM and no top
wire crosses a partition, so the streams leave each partition from its
north edge into the strip.

10.2 Clock plan
---------------

The clock roots sit in the west column. Clock gates are sg13g2_slgcp_1
behind acq_clock_gate. Inside a partition the clock tree uses sink clusters
of at most 8, the kit's fanout limit, and a skew bound of 0.15 ns. The SRAM
clock pins are taken off the tree and fed from its first net through two
buffers, so that they lead the register leaves by about 0.8 ns (section 6).
A partition's core clock reaches its registers 1.61 ns after its pin at the
slow corner (release 1.4's partition, 0.70 ns at the fast corner).

The top's core clock runs on a trunk designed for the strip, and the tree
builder works only below the trunk's taps. Up to release 1.4 the top's
tree was the tree builder's own, from a root at the west end of the strip:
15 levels and 2,155 cells, 3.52 ns of mean insertion delay at the slow
corner, and registers that exchange data parted as early as the third
level (Release 1.5: clock trunk, spare cells and the bench at 166.4 MHz,
section 2). The trunk is built of the following parts, all of
sg13g2_buf_16 but the gate feeds, by flow/acq_top_trunk.tcl, which finds
the strip, the partitions, the port and the sinks by query.

==============  ==================================================  =======================================
Part            Placement                                           Drives
==============  ==================================================  =======================================
Port buffer     one row above the partition row, 40 um inside the   the spine; the port's own wire climbs
                west column                                         the column beside the partition row,
                                                                    which has no rows
Spine           up to the strip's middle height (1,334.34 um) and   two segments of about 1,190 um, the
                east to the strip's centre (2,255.76 um)            last ending at the tree's root
Tree            a binary tree along the spine, three levels, one    wires of 1,126, 563 and 281 um
                buffer for each branch at its node
Taps            the tree's eight last buffers, and a twin of each   the tree builder's trees of the top's
                for the clock gates                                 registers; a twin drives gate feeds
Column taps     at the tree's last node above a column, one for     the column's registers below the
                each 400 um band of the column's registers, and a   strip; the gate tap drives gate feeds
                gate tap for the column's clock gates
Gate feeds      sg13g2_buf_8, one at the centre of each cluster of  the cluster's gate copies, with no tree
                at most eight gate copies of a gate tap             builder's cells between
Partition run   from beside the port buffer along the partitions'   a buffer one row above each
                north edges, a repeater at each partition's pin     partition's clock pin, which drives the
                                                                    pin alone
==============  ==================================================  =======================================

The strip is 4,503.84 um long, so a binary tree along it gives every
register the same path of trunk to its tap: 2,375 um of spine, then 1,126,
563 and 281 um. Along the strip's middle, no register lies more than
166 um above or below the spine. A repeated wire on sg13g2_buf_16 was
timed at the slow corner on the placement estimate before the trunk was
built: at a spacing of 300, 500, 700 and 1,000 um it took 0.43, 0.30,
0.26 and 0.23 ns a millimetre, so the cell's own delay dominates and
segments are made long, up to 1,200 um. Twice the width and spacing
(the non-default rule clock_trunk, on every trunk net but the taps')
took a 1 mm segment from 0.23 to 0.19 ns. The router takes the trunk on
the signal layers as it chooses, mostly Metal3 to Metal5 along its runs.

Three levels were chosen over four: the fourth level added a stage of about
0.15 ns, and the tree builder's trees below sixteen taps were no shallower
than below eight. Below the taps the tree builder uses sg13g2_buf_2 to
sg13g2_buf_8. Given sg13g2_buf_16 as well, it took 700 of them, for 0.17 ns
less insertion and 1.5 mW more clock power. The taps have twins for the
clock gates, because most of the top's registers are behind one of its
gate copies. A twin drives one sg13g2_buf_8 beside each cluster of at most
eight gates, and the tree builder does not build on these nets, so a
gate's clock passes one cell between its tap and the gate where the tree
builder's tree put a root and a leaf buffer. Every register behind a gate
then hangs about 0.2 ns less below the tree's root, the node at which the
registers of the two halves of the strip part. The gated registers still
arrive later than the registers that a tap feeds without a gate, behind
the gate and its gated tree. The gate copies are split at placement down
to single registers wherever a gate's registers spread over more than
400 um, since a gate whose eight registers stood at both ends of the strip
had a gated tree of seven levels.

A partition's registers arrive 1.68 ns after its clock pin at the slow
corner (0.71 ns at the fast corner), so its pin is fed as early as the
trunk allows, by a run of its own that starts beside the port buffer and
runs along the partitions' north edges with a repeater at each pin, 781 um
to the first pin and 1,055 um between pins. In release 1.5's layout the
pins are reached 0.52, 0.82, 1.15 and 1.44 ns after the port at the slow
corner, and the partitions' registers at about 2.2, 2.5, 2.8 and 3.1 ns,
around the top's own mean of 2.53 ns. This matters beyond the crossings.
The block's port budgets count from the mean arrival over the registers
of both levels, of which the partitions hold more than half, so a
partition later than the top takes its lateness from every port path of
the top. Fed from the tree's root instead, as first built, the pins were
reached at 1.37 to 1.46 ns, the partitions' registers at about 3.0 ns
against the top's 2.69 ns, and the flat block's result_ready input met by
only +0.083 ns. The east partition lies 3,950 um from the port's buffer,
and no run reaches it much earlier than about 1.2 ns, which sets the floor
of the registers that exchange data with it at about 2.9 ns.

Every trunk cell is dont_touch, so that no repair sizes, moves or removes
it. The tree builder gets the register taps' nets, the gated nets and the
sample and fabric clocks' port nets, and builds on no other net. The gates' own
copies and the hold and setup repairs come after it as before.

10.3 Power grid
---------------

The grid uses Metal1 followpins, horizontal Metal5 straps (over each SRAM
onto its Metal4 supply pins) and vertical TopMetal1 straps. Each partition
exposes its TopMetal1 straps as supply pins on a fixed pitch and offset. The
partition pitch (partition plus channel, 1,055.04 um) holds 14 strap
pitches, so the top continues the same pattern across the die and the chip's
TopMetal2 can land on any strap. TopMetal2 belongs to the chip and is never
drawn. The grid's figures are given in the following table.

=========================  ======================================================================
Item                       Value
=========================  ======================================================================
TopMetal1 straps           3.00 um wide, VDD every 75.36 um, VSS halfway between, the first VDD
                           strap centred 10.00 um from the west edge of a partition's core
Metal5 straps over SRAMs   2.00 um wide at a pitch of 20.00 um
Metal1 followpins          0.44 um wide
=========================  ======================================================================

Static IR drop is limited to 3% per rail. The partition's drop and the top's
drop add, so the limit is shared as 1.5% in a partition and 1.5% at the top,
and the partition's drop is added to the top's for the 3%. The top's
analysis feeds its grid only where the chip's TopMetal2 rails cross its
TopMetal1 straps, in the pattern that the integration notes state.

10.4 Scan and clock gating
--------------------------

All flops of the design are scan flops. The spare flops (section 10.6)
are not, and join no chain. Chains never mix clocks, so no lockup latches are
needed, and no chain ends on the first stage of a synchronizer. Each chain
holds at most 1,000 flops, the limit of the floorplan check. The top has 37
chains, on scan_in[36:0] and scan_out[36:0], assigned as the following
table gives, with the flop counts of release 1.5's placed netlists.

==========  ==========  ==========================  =========================  ===================================
Level       Clock       Chain (scan_in, scan_out)   Top ports                  Flops
==========  ==========  ==========================  =========================  ===================================
Partition   core_clk    0 to 4                      [6m+4:6m] for partition m  3,487, four chains of 698 and one
                                                                               of 695
Partition   sample_clk  5                           6m+5 for partition m       431
Top         core_clk    24 to 34                    [34:24]                    10,087, eleven chains of 917
Top         sample_clk  35                          35                         15
Top         fabric_clk  36                          36                         299
==========  ==========  ==========================  =========================  ===================================

The flow stitches the chains after the first global placement, by
location, in a serpentine of horizontal bands 40 um high. Within tiles of
200 um, taken in a serpentine order, the flops of one clock net follow each
other, so that a shift link joins two gated branches, or a branch and the
free clock, only where such a run ends. In the RTL every partition ties its
scan_out to 0, the top drives its own scan_out[36:24] with 0, and scan_in
is unread. In shift mode scan_mode holds every reset inactive at every
consumer, the top's three reset synchronizers included (section 7.2).

The clock gates have their test enable on scan_en. They gate the delay line
and matched filter on the registered read strobe, the accumulator and
stream registers on their valid flags, the beam bank on the stream valid
flag, the code mask copies on the sequencer's code_load flag, and register
banks on their write enables. Every enable is a flop output in the gated
clock's own domain, or one gate of such flop outputs (the delay line's slot
enables, the shift strobe and a decode of the slot index), which the gate's
latch holds through the high phase of the clock.

10.5 Known risks
----------------

The requirements name four risks of the physical design. The figures that
closed them in release 1.0 are given in the following table, from the
layouts of runs route-8 (partition) and top-b8-route-4 (top), both built at
commit 0a44362. Setup is timed at the slow corner and hold at the fast
corner, on the extracted parasitics of the ECO stage. Every figure of this
section is release 1.0's. Release 1.2 lays both levels out again on the
outline of section 10.1, and its figures are given in the release notes
for release 1.2.

=====================================  ===================================================  ===================
Risk                                   Closing figures                                      Run
=====================================  ===================================================  ===================
Ternary adder trees beside the SRAM    +1.712 ns into the trees, +1.433 ns worst in the     route-8
strips                                 partition, no global-route track over capacity
Four streams converging on the strip   10 core cycles from FIFO read to beam magnitude,     make check-latency,
within the latency bound               constant (bound 14), +1.958 ns from partition to     top-b8-route-4
                                       strip, +0.187 ns worst at the top
Result link to the south edge through  +0.646 ns inside the link, +1.618 ns at its          top-b8-route-4
capped channels                        outputs, no wire in a channel
Hold repair without the short delay    hold cells at 1.53% of cell area in the partition    route-8,
cells                                  and 4.81% at the top (limit 8%)                      top-b8-route-4
=====================================  ===================================================  ===================

A partition has eight adder trees, one for each rail (four lanes, I and Q),
and each sums 31 three-bit terms. A tree has eight levels of 3:2 carry-save
adders and an 8-bit carry-propagate adder. Five levels lie between the delay
line and the stage register (cycle R+2 of section 2.2), and the other three,
with the bias and the adder, between the stage register and the sum register
(R+3). Without four-input cells the compressors are built of
two- and three-input cells, and the longest path into the stage register
passes 20 cells after the code register. The partition's worst path and the
worst paths of the trees in run route-8 are given in the following table.

===============================  ==================  =============================================  ==========
Path                             Start               End                                            Slack
===============================  ==================  =============================================  ==========
worst of the partition           input code_neg[14]  port_code_neg[14]                              +1.433 ns
code register into a tree        port_code_pos[1]    u_filter.g_rail[1].u_sum.stage_sum_first[1]    +1.712 ns
delay line into a tree           u_delay_line.       u_filter.g_rail[3].u_sum.stage_sum_first[2]    +2.423 ns
                                 beat[4][11]
stage register to sum register   u_filter.           u_filter.g_rail[1].u_sum.sum[7]                +2.435 ns
                                 bias_low[2]
===============================  ==================  =============================================  ==========

The first row is from the ECO stage's report of the worst paths and the
others were timed on the same layout and parasitics. The trees' wires are
tightest where they meet the SRAM stack. The route stage of run route-8
needs no global-route track over capacity, and 13 tracks over the reserve
kept for pin access, all on gcell edges with free tracks. Its tightest area,
(676.8, 748.8) to (705.6, 777.6) um at the east end of the pin channel
between SRAMs 0 and 1, is at 116% of what detailed routing can fill. Its
congestion report lists ten gcells along the stack's east edge, each at most
two tracks over the reserve, whose nets are those of the trees, the delay
line and the SRAM read data. Usage is highest on Metal2, at 20.52% of the
capacity left by the reserve. Detailed routing ends with no violation, and
the ECO stage reports no congestion.

The latency from FIFO read to beam magnitude is 10 core cycles, constant
over 744 reads of which 33 follow a stall, against the bound of 14
(make check-latency on the RTL of commit 0a44362). Each stream reaches the
beam bank through the transport register and the input register of
section 2.2 (R+5 and R+6), with no stage added for the distance, so four
cycles of the bound stay unused. The stream paths and the top's worst path
in run top-b8-route-4 are given in the following table.

=======================================  ======================================================  ==========
Path                                     Worst start and end                                     Slack
=======================================  ======================================================  ==========
partition to transport register, setup   u_channel0/stream_data[55] to g_transport[0].u_data.q   +1.958 ns
transport register to beam bank input    g_transport[3].u_data.q[14] to u_beam_bank.u_input.q    +3.794 ns
partition to transport register, hold    u_channel0 to g_transport[0].u_data.q[85]               +0.184 ns
read strobe to the partitions            to u_channel3/read_strobe                               +0.579 ns
worst of the top                         u_sequencer.code_pos[26] to u_channel3/code_pos[26]     +0.187 ns
=======================================  ======================================================  ==========

The last row is from the ECO stage's report of the worst paths and the
others were timed on the same layout and parasitics. The top's worst path
is not a stream but a code bit on its way from the sequencer to the
farthest partition. In release 1.2 the code masks therefore reach each
partition from a copy beside it (section 10.1).

The result link takes none of the 20.16 um channels between the partitions.
Its output registers stand at the south end of the east column
(section 10.1), and the 137 nets of its pins stay inside that column, below
y = 138.18 um, on 18,268 um of wire (14,628 um on Metal4, 2,881 um on
Metal2, 665 um on Metal3 and 95 um on Metal5). None of the 1,009 nets of the
link's cells and ports has wire in a channel or over a partition. The link's
timing in run top-b8-route-4 is given in the following table.

=============================================  ==========  ==========
Path                                           Check       Slack
=============================================  ==========  ==========
skid register to output registers, along the   setup       +0.646 ns
strip and down the east column (skid_lead[3]
to result_lead[3])
output registers to result_* (result_lead[0])  setup       +1.618 ns
output registers to result_*                   hold        +0.275 ns
result_ready to the link's flags               setup       +0.794 ns
result_ready to the link's flags               hold        +0.259 ns
=============================================  ==========  ==========

The approved list keeps sg13g2_dlygate4sd3_1 as the only delay cell
(section 9), so hold is repaired with it and with buffers, and neither
level's DEF holds sg13g2_dlygate4sd1_1 or sg13g2_dlygate4sd2_1. Hold cells
are counted as the ECO stage counts them, as every delay cell and every
buffer that hold repair added. They are given by master in the following
table, from the DEF and summary of each level's ECO stage.

=========  ==============  =============  ======  ======  ======  ===========  ======
Level      Run             dlygate4sd3_1  buf_2   buf_4   Cells   Area         Share
=========  ==============  =============  ======  ======  ======  ===========  ======
Partition  route-8         298            78      0       376     5,574 um2    1.53%
Top        top-b8-route-4  1,543          3,250   42      4,835   55,290 um2   4.81%
=========  ==============  =============  ======  ======  ======  ===========  ======

Both levels stay under the limit of 8% of cell area, with hold at the fast
corner of +0.094 ns in the partition and +0.092 ns at the top.

10.6 Spare cells
----------------

Both levels carry clusters of spare cells for a metal-only ECO. A cluster
holds the cells of the following table, every one on the approved list,
with three sg13g2_tielo cells that tie every input low, at most eight
loads to a tie cell. Every output is left open.

===============  =====  ========================================================
Cell             Count  Reason
===============  =====  ========================================================
sg13g2_inv_2     2      inverts an enable, a select or a reset
sg13g2_inv_4     1      inverts a net with several loads
sg13g2_buf_2     1      repeats a net or delays a short path
sg13g2_buf_8     1      drives a net that the ECO lengthens or fans out
sg13g2_nand2_1   1      with the inverters, builds any small function
sg13g2_nor2_1    1      with the inverters, builds any small function
sg13g2_and2_1    1      qualifies a signal with an enable
sg13g2_or2_1     1      merges two conditions or requests
sg13g2_xor2_1    1      flips a polarity, or adds a parity or compare bit
sg13g2_mux2_1    1      selects between an old and a new source
sg13g2_dfrbp_1   1      adds a state or pipeline bit with reset
sg13g2_slgcp_1   1      gates a clock with a test enable, as the design's gates do
===============  =====  ========================================================

The clusters are added at placement, after the scan chains are stitched,
so no spare flop joins a chain, and before repair. They stand on a grid of
200 um in the partition and 190 um at the top, centred on the core. A grid
point on a macro, a partition, a placement blockage or a region gets no
cluster, so the top's clusters stand along the north strip and in the east
column, and none in the west column or the south rows. A free point gets
its cluster on whole rows at most 50 um away.

The flop is held in reset with its data input low, and the clock gate
stays closed. The flop's clock pin is on core_clk, because a flop whose
clock pin is tied off is an unclocked register to the timer, which the
constraint checks fail. Every spare cell but the flop, and every tie net,
is dont_touch, so that no repair sizes, buffers or removes them. The flops
stay free for the tree builder, which moves their clock pins onto its
leaf nets. Fill stands around the spares, and the hand-off lists every
spare cell with its cell, location and orientation.

A metal-only ECO first clears dont_touch on the spare cells and tie nets
that it uses, moves each input that it needs from its tie net to the new
net, and connects the output. The cells stay where they are, so only the
metal and via layers change, and the touched nets are routed again
incrementally. The equivalence check compares registers without pairing
them one to one, so the spare flops, which drive nothing, do not make it
fail.

11 Budgets
==========

The timing budgets at the slow corner, with 5% OCV and 0.21 ns setup
uncertainty, are given in the following table.

===============================  ==========================  ======================================================
Path                             Budget                      Plan
===============================  ==========================  ======================================================
rx<m>_data to FIFO input         8.012 - 3.2 ns              first flop within 100 um of the pins
FIFO read to beam magnitude      14 core cycles              10, constant
SRAM read data                   6.010 ns                    5.3 ns access, macro clock 0.8 ns early, register at
                                                             the macro
partition to top and back        1 core cycle                one registered stage per direction, over the wire
                                                             length of the floorplan, timed by the top's
                                                             constraints, code masks from a copy beside each
                                                             partition
result link                      3.6 ns out, 3.6 ns in       output flops beside the pins, result_ready only to the
                                                             valid flags
AHB-Lite                         7.5 ns in, 7.5 ns out       address phase registered, read data from a register
scan shift                       40 ns, 10 ns in and out     chains ordered by placement
===============================  ==========================  ======================================================

A partition port has one register in the top and one in the partition.
The code masks come from the partition's copy in the strip above its code
pins (section 10.1). Every other input common to all four partitions
leaves one top flop, whose wire to the farthest partition spans much of
the row, so no fixed distance can be promised. In release 1.0's placed top
(run top-b8-place-2) the farthest partition pin was about 3.1 mm from the
read strobe's flop, in Manhattan distance. The wire is the one the
floorplan gives, and the path is timed by the top's constraints and met at
placement.

The top is laid out against the partition's timing views, and the block
is also timed flat (make check-flat). Flat timing counts the port budgets
from the mean clock arrival over the registers of both levels, the top's
own timing over the top's registers alone. The flat mean was 0.10 ns later
at the slow corner in the main tree's layout fm-2, and flat timing found
the top's input paths 0.10 to 0.15 ns shorter than the top's own timing
did. The layout flow therefore adds 0.15 ns (port_flat_allowance) to the
late budget of every input of the top, which sign-off and synthesis leave
out. A run that leaves a port or a partition pin across the top is wire
dominated, and the ECO stage takes every repeater on such a run that misses
its setup margin to sg13g2_buf_8 or sg13g2_inv_8.

The other budgets are given in the following table.

=================================  ======================================================================
Quantity                           Budget
=================================  ======================================================================
hold buffers                       under 8% of cell area at each level, with the goals of release 1.2 of
                                   at most 1.53% in the partition and 2.0% at the top
static IR drop                     1.5% in a partition, 1.5% at the top, 3% together
partition starting utilization     at most 52% when the outline is derived (51.9% at release 1.2);
                                   at most 60% on release 1.2's outline (about 55% at release 1.3)
channel between partitions         25 um at most, 20.16 um in the floorplan
result latency                     one result per window, loaded within 160 core cycles of the window
                                   boundary
=================================  ======================================================================

12 Reference model and test cases
=================================

The reference model in model/ is bit-exact with section 4. It runs the
sequence of a start at offset 0 (one fill symbol, then windows back to back)
on a waveform that repeats every window, and gives each window's result.
model/beam_weights.py writes the weight package, model/cases.py writes every
test case, and model/test_model.py checks the model against hand-computed
values.

A test case is one file of hexadecimal numbers, one to a line, read with
$readmemh into 128-bit words. The lines are given in the following table.

================  ==================================================================
Line              Content
================  ==================================================================
0                 CODE_POS
1                 CODE_NEG
2                 WINDOW.LENGTH (W - 1)
3                 THR_FLOOR
4                 THR_SCALE
5                 LEAD_SPAN
6                 P, the number of beats in the waveform's period (W x 124)
7                 E, the number of result entries
8 to 8 + 4P - 1   waveform, antenna m and beat j at line 8 + mP + j (24-bit beat)
then 8 per entry  detect, lead, peak, beam, antenna (96 bits), window sum,
                  threshold, best_mag at the peak
================  ==================================================================

The waveform repeats with period P on every antenna. Entry 0 is the first
window after a start (floor threshold) and entry 1 every later window. The
results are for offset 0, where the first read of a start (the first beat of
the fill symbol) is waveform beat 0. If the first read is beat b0, the peak
and the leading edge both move to (phase - 4 b0) mod 496 and every other
field is unchanged, because a window covers exactly one period. The model
refuses to write a case in which another phase has the peak's best_mag.

Each antenna's waveform is the code at spreading 16 (element i at chip 16i
of the 496-chip symbol) through a multipath channel, turned by a phase step
per antenna for the angle of arrival, with Gaussian noise, rounded and
clipped to -4 to 3. The cases are generated for BEAMS = 8, the value in use,
and the generator checks each case's intended results at that count. They
are rewritten with model/cases.py --beams N if BEAMS changes.
