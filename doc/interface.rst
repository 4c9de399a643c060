.. ============================================================================
.. interface.rst : ports, registers and protocols of acq_top
.. ============================================================================

===========================================
Quailfinch-ACQ interface specification
===========================================

1 Design
========

acq_top connects to four receivers on the south edge, to the ranging engine
through the result link at the east end of the south edge, and to the
AHB-Lite fabric, the clocks, the resets and the test controller on the west
edge. Every output comes from a flop. The arithmetic behind the results is
given in the specification.

2 Top ports
===========

The ports of acq_top are given in the following table, in declaration
order. The reset column gives the value while the port's domain is in reset.

==================  ===  =====  ==========  ======  ==============================================
Port                Dir  Width  Clock       Reset   Meaning
==================  ===  =====  ==========  ======  ==============================================
core_clk            in   1                          core clock, 140 to 166.4 MHz
sample_clk          in   1                          sample clock, 124.8 MHz, from the RF synthesizer
fabric_clk          in   1                          AHB-Lite clock, 60 MHz
core_rst_n          in   1      async               core domain reset, active low
sample_rst_n        in   1      async               sample domain reset, active low
fabric_rst_n        in   1      async               fabric domain reset, active low
rx0_data            in   24     sample_clk          receiver beat of antenna 0 (section 4)
rx1_data            in   24     sample_clk          receiver beat of antenna 1
rx2_data            in   24     sample_clk          receiver beat of antenna 2
rx3_data            in   24     sample_clk          receiver beat of antenna 3
result_valid        out  1      core_clk    0       result held on the link
result_ready        in   1      core_clk            ranging engine takes the result
result_detect       out  1      core_clk    0       peak at or above the threshold
result_lead         out  9      core_clk    0       leading-edge phase, 0 to 495
result_peak         out  9      core_clk    0       peak phase, 0 to 495
result_beam         out  4      core_clk    0       best beam at the peak, 0 to BEAMS-1
result_antenna      out  96     core_clk    0       four antennas' 12-bit I and Q sums at the peak
result_window       out  16     core_clk    0       window index since the last start
ahb_hsel            in   1      fabric_clk          slave select
ahb_hwrite          in   1      fabric_clk          write transfer
ahb_hready          in   1      fabric_clk          common HREADY of the bus
ahb_haddr           in   12     fabric_clk          byte address, bits [11:2] decoded
ahb_htrans          in   2      fabric_clk          transfer type
ahb_hsize           in   3      fabric_clk          not used
ahb_hburst          in   3      fabric_clk          not used
ahb_hprot           in   4      fabric_clk          not used
ahb_hwdata          in   32     fabric_clk          write data
ahb_hreadyout       out  1      fabric_clk  0       transfer done
ahb_hresp           out  1      fabric_clk  0       always 0 (OKAY)
ahb_hrdata          out  32     fabric_clk  0       read data
irq                 out  1      fabric_clk  0       interrupt, active high, level
scan_en             in   1                          scan shift enable
scan_mode           in   1                          scan mode
scan_in             in   37     shift mode          scan chain inputs (section 9)
scan_out            out  37     shift mode  0       scan chain outputs (section 9)
==================  ===  =====  ==========  ======  ==============================================

All clocks are mutually asynchronous. The port budgets are given in the
specification's budget section.

3 Pin order
===========

Pins are placed only on the south and west edges. On the south edge, from
west to east, the pins are:

* rx0_data, rx1_data, rx2_data and rx3_data, each centred on the middle of its
  own partition's south edge, with bits in ascending order from west to east,
* then, at the east end below the east column, result_valid, result_ready,
  result_detect, result_beam, result_lead, result_peak, result_window and
  result_antenna, each bus with bits in ascending order from west to east.

On the west edge, from south to north, the pins are core_clk, core_rst_n,
sample_clk, sample_rst_n, fabric_clk, fabric_rst_n, irq, ahb_hsel,
ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hready,
ahb_haddr, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata, scan_mode,
scan_en, scan_in and scan_out, each bus with bits in ascending order from
south to north.

4 Sample buses
==============

Each rx<m>_data carries one beat of four samples on every rising edge of
sample_clk. There is no valid signal. Sample k (k = 0 earliest) is
rx<m>_data[6k+5:6k], with I in bits [6k+2:6k] and Q in bits [6k+5:6k+3],
both 3-bit two's complement (-4 to 3). The four buses carry samples of the
same instants on each edge.

Beats are written into the FIFOs only while the sample path runs. The first
beat written is the one on the fifth or sixth rising edge of sample_clk
after the sequencer leaves STOPPED (two synchronizer flops, the run flop,
the distribution flop and the FIFO's own sample_run flop). Beats at other
times, and all beats while sample_rst_n is low, are ignored. The cycle in
which the sequencer leaves STOPPED is not seen at the ports, so the first
beat read after a start is not known there. Results are therefore compared
up to a whole-beat rotation of the phase (section 10).

A pause of sample_clk without a sample reset is not detected, and the beats
before and after it are read as one stream.

5 Result link
=============

The result link is a valid and ready handshake on core_clk. A result is
transferred on each rising edge where result_valid and result_ready are
both 1. While result_valid is 1 and the result has not been taken, every
result field is stable. result_ready may be held high, and its value while
result_valid is 0 has no effect. result_valid does not wait for
result_ready.

Each completed window gives one result. A finished result enters a
one-entry skid register and is loaded onto the link's output registers in
the next cycle, so result_valid rises in the cycle after the skid register
has taken the result. result_ready reaches only the valid flags, never the
enables of the wide output registers. Results are loaded at most 160 core
cycles after the cycle in which the sequencer issues the window's last read
(the window boundary).

A finished result is accepted when the link holds no untaken result, or when
the held result is taken in that same cycle. Otherwise the new result is
dropped. A dropped result does not count in RESULT_COUNT, adds one to
DROP_COUNT, and sends a drop event that sets STATUS.RESULT_DROP and, if
CTRL.IRQ_DROP_ENABLE is 1, the interrupt. result_window still counts the
dropped window, so the ranging engine sees a gap in it. Results finish at
least 124 core cycles apart, so the skid register never holds two.

The result fields are given in the following table.

==============  ======  ===================================================================
Field           Width   Value
==============  ======  ===================================================================
result_detect   1       1 when the peak's best magnitude is at or above the threshold
result_lead     9       leading-edge phase (the peak when nothing earlier is flagged)
result_peak     9       first phase with the largest best magnitude
result_beam     4       best beam at the peak
result_antenna  96      antenna m's I sum in [24m+11:24m], Q sum in [24m+23:24m+12], signed
result_window   16      index of the window since the last start, 0 for the first, wrapping
==============  ======  ===================================================================

While core_rst_n is low, result_valid and every result field are 0, and a
result held on the link or in the skid register is lost.

6 Registers
===========

6.1 Transfers
-------------

The registers are 32-bit words on fabric_clk, decoded from ahb_haddr[11:2].
A transfer is taken when ahb_hsel, ahb_hready and ahb_htrans[1] are all 1
(NONSEQ or SEQ). IDLE and BUSY transfers are answered with no wait state.
The address phase is registered. Write data are taken from ahb_hwdata in the
data phase, and the register changes at the end of its last data cycle. Read
data come from a register loaded at the end of the address phase.
ahb_hreadyout comes from a flop, so every wait state is decided one cycle
ahead, from the address phase.

ahb_hsize, ahb_hburst and ahb_hprot are not used. Every access acts as a
32-bit word access, so a narrower write writes all 32 bits of ahb_hwdata.
Software must use word accesses. ahb_hresp is always 0 (OKAY). Offsets not
in the register map read 0 and ignore writes.

ahb_hreadyout is 0 (wait state) only in the following cases:

* while the fabric domain is in reset, and until its registers have left
  reset, which is at most 5 fabric cycles after fabric_rst_n rises,
* for one cycle in the data phase of a read whose address phase follows a
  write to any offset (the address phase is the write's last data cycle),
  so that the read returns the new value.

Writes to the configuration registers (CTRL, CODE_POS, CODE_NEG, WINDOW,
THR_FLOOR, THR_SCALE, LEAD_SPAN) never wait, whether or not a configuration
transfer is pending and whether or not the core is in reset (section 6.3).

ahb_hreadyout falls asynchronously with fabric_rst_n. The integration
notes (section 4) state when a fabric reset of the block alone may be
asserted, so that this edge never meets a transfer on the bus.

6.2 Register map
----------------

The registers are given in the following table. Unlisted bits read 0 and
ignore writes.

======  ============  ======  =======  ===================================================================
Offset  Name          Access  Reset    Bits
======  ============  ======  =======  ===================================================================
0x000   ID            RO      fixed    [31:16] 0x5146, [15:8] revision 0x02, [7:0] BEAMS (0x51460208)
0x004   CTRL          RW      0        [0] ENABLE, [1] IRQ_FIFO_ENABLE, [2] IRQ_DROP_ENABLE,
                                       [3] IRQ_DETECT_ENABLE
0x008   CODE_POS      RW      0        [30:0] code element i is +1 where bit i is 1
0x00C   CODE_NEG      RW      0        [30:0] code element i is -1 where bit i is 1
0x010   WINDOW        RW      0        [3:0] LENGTH, the window's symbols minus one
0x014   THR_FLOOR     RW      0        [14:0] threshold floor
0x018   THR_SCALE     RW      0        [7:0] threshold scale, sixteenths of the mean
0x01C   LEAD_SPAN     RW      0        [8:0] leading-edge span in phases, values above 495 act as 495
0x020   STATUS        mixed   0x8      [0] RUNNING (RO), [1] FIFO_ERROR (W1C), [2] RESULT_DROP (W1C),
                                       [3] CONFIG_PENDING (RO), [4] DETECTED (W1C)
0x024   RESULT_COUNT  RO      0        [15:0] results loaded onto the link since the core reset, wrapping
0x028   DROP_COUNT    RO      0        [15:0] results dropped since the core reset, wrapping
======  ============  ======  =======  ===================================================================

The configuration registers (CTRL to LEAD_SPAN) read back the fabric's
values, which may not yet be those in use in the core. A code element whose
CODE_POS and CODE_NEG bits are both 1 is 0.

The STATUS bits are given in the following table.

==============  ======================================================================================
Bit             Meaning
==============  ======================================================================================
RUNNING         the sequencer is in START, FILL or RUN, as of the last status snapshot
FIFO_ERROR      set by a FIFO error event (one for each flush caused by a FIFO error), cleared by
                writing 1
RESULT_DROP     set by a drop event, cleared by writing 1
CONFIG_PENDING  1 from the end of a configuration write, or from the fabric's reset release, until the
                core holds the last written values and the handshake is idle. Also 1 while a resend to
                the core is due after a core reset, and so for as long as the core is held in reset.
DETECTED        set by a detection event, cleared by writing 1
==============  ======================================================================================

RUNNING, RESULT_COUNT and DROP_COUNT are copies from the core's status
snapshots, which also carry the events, so they lag the core by at most 16
fabric cycles while both domains run. After a fabric reset alone,
RESULT_COUNT and DROP_COUNT read 0 until the first snapshot arrives. A
fabric reset does not clear the core's counts. The first snapshot after the
reset can have been loaded before fabric_rst_n rose, or before it fell
where the reset interrupted its capture (section 6.4), and its counts are
as old as that load. The next snapshot brings the core's present counts.

A window that ends with result_detect = 1 sends a detection event, whether
its result is loaded onto the link or dropped. The event leaves the core one
cycle after the window's result enters the skid register, in the same cycle
as a drop event, and crosses to the fabric in the next status snapshot, like
the FIFO error and drop events (section 6.4). Firmware can therefore learn
of a detected preamble from DETECTED or the interrupt without polling
RESULT_COUNT. The result itself is read from the result link.

irq is registered. It is (FIFO_ERROR and IRQ_FIFO_ENABLE) or (RESULT_DROP
and IRQ_DROP_ENABLE) or (DETECTED and IRQ_DETECT_ENABLE), one fabric cycle
after any term changes. Enabling an interrupt while its STATUS bit is
already set raises irq one fabric cycle after the CTRL write takes effect.

Release 1.0 has revision 0x01 in ID, no IRQ_DETECT_ENABLE and no DETECTED,
and those bits read 0 there. Release 1.1 adds them.

6.3 Configuration transfer
--------------------------

After a write to a configuration register, after the fabric's reset
release, and after a core reset, the whole configuration is sent to the core
through a four-phase handshake. A transfer starts by loading a held copy of
every configuration register, and the core takes that copy, so the values
of one transfer always come from one cycle of the fabric's registers. While
the core domain runs, a transfer completes within 20 fabric cycles.

Configuration writes are accepted without wait states at any time. A write
while a transfer is pending changes the register at once and is carried by
the next transfer, which starts when the pending one has completed. The
core therefore ends with the last written values, and CONFIG_PENDING falls
once it holds them. While the core is in reset, the transfer completes only
after the core leaves reset, and CONFIG_PENDING stays 1 until then.

The core applies the values as the specification's sequencer section gives.
ENABLE = 0 stops acquisition at once. A change of CODE_POS, CODE_NEG or
WINDOW.LENGTH while running restarts acquisition at the next window
boundary. THR_FLOOR, THR_SCALE and LEAD_SPAN take effect for the window after
the next boundary, without a restart. Values that reach the core during the
fill symbol after a start apply from the second window. At a boundary the
core uses the last values it has captured. The result of the first window
after any start uses THR_FLOOR alone as its threshold.

Software must clear ENABLE before it changes CODE_POS, CODE_NEG or WINDOW,
and set ENABLE again after the change. The registers are written one at a
time, so while acquisition is enabled a new code can reach the core in two
transfers with a window boundary between them. A change while enabled is
still taken at a window boundary, but it may apply half a code (the new
CODE_POS with the old CODE_NEG, for example) for one restart, whose results
then come from the mixed code. THR_FLOOR, THR_SCALE and LEAD_SPAN may be
changed while enabled.

6.4 Status events
-----------------

The core sends status snapshots one after another, about 9 fabric cycles
apart while both domains run. An event (FIFO error, result drop, detection)
is held in the core from the cycle it occurs until a snapshot is loaded, and
that snapshot carries it. The fabric sets the STATUS bit in the cycle after
it captures the snapshot. A detection sets DETECTED at most 16 fabric cycles
after its result is loaded onto the link (result_valid rises), or after the
cycle in which a dropped result would have been loaded. A drop sets
RESULT_DROP within the same bound after that cycle, and a FIFO error sets
FIFO_ERROR at most 16 fabric cycles after the sequencer enters the flush
that it causes. No event is lost while both domains run.

Results finish at least 124 core cycles (745.2 ns, 44.7 fabric cycles) apart, so at
60 MHz each detection has reached DETECTED before the next window ends.
Detections wait together in the core only while the fabric is held in
reset or its clock is slower or stopped. They then share one snapshot and
set DETECTED once, within 20 fabric cycles after the fabric runs again. An
event that occurs after a snapshot is loaded waits for the next one, so a
W1C write never hides an event that its snapshot did not yet carry.

The effect of a reset of one domain alone on DETECTED, and on the other
sticky bits alike, is given in the following table.

======  ================================================================================
Reset   Effect on the sticky bits
======  ================================================================================
core    The STATUS bits keep their values. A detection whose result was loaded (or
        dropped) more than 16 fabric cycles before core_rst_n falls has set
        DETECTED. One closer to the reset may be lost, since the reset clears the
        request of a snapshot that the fabric has not yet seen, and the order is
        free. Acquisition starts again after the reset, and later detections set
        DETECTED. core_rst_n must stay low for at least 100 ns (integration notes,
        section 5).
sample  No effect. A window that completes despite the reset (section 3.2 of the
        specification) sends its events as usual.
fabric  CTRL, FIFO_ERROR, RESULT_DROP and DETECTED return to 0, and CONFIG_PENDING
        is 1 until the reset values reach the core. An access in the first cycle
        after the registers leave reset reads DETECTED = 0. The core keeps its
        held events, and a snapshot whose capture the reset interrupted is
        captured again after the fabric leaves reset. A detection whose result
        was loaded more than 16 fabric cycles before fabric_rst_n falls does not
        set DETECTED again. One loaded after fabric_rst_n falls sets it by 20
        fabric cycles after fabric_rst_n rises. For one loaded within the 16
        cycles before the fall the order is free, so it can be seen both before
        and after the reset.
======  ================================================================================

After a core reset alone or a sample reset alone, the fabric's registers
are not reset, and an access in the first cycle after the reset ends
returns the values of CTRL to LEAD_SPAN unchanged. STATUS, RESULT_COUNT and
DROP_COUNT follow the snapshots as usual, so they can change at any access.

7 Concurrent requests
=====================

Where two requests can meet on one register, bit or resource, the outcome is
given in the following table. Where it says the order is free, both outcomes
are correct and a testbench must accept either.

==================================================  ===============================================================
Requests that meet                                  Outcome
==================================================  ===============================================================
W1C write to a STATUS bit and an event setting      The event wins and the bit stays set, so irq stays set too.
that bit in the same cycle
W1C write of a STATUS bit that is already 0         No effect. Writes to RUNNING and CONFIG_PENDING are ignored.
Configuration write while CONFIG_PENDING is 1       Taken without a wait state. The register changes at once and
                                                    is sent in a transfer after the pending one.
Configuration write while core_rst_n is low         Taken without a wait state. CONFIG_PENDING stays 1, and the
                                                    core receives the last written values after it leaves reset.
                                                    The resend that the core reset starts can still hold the
                                                    values from before the write, so the first window after the
                                                    reset may use them; the written values apply from the second.
Two writes back to back to configuration            Neither waits. The core ends with the values of the second.
registers (the same or different ones)              Whether it holds those of the first alone for a while depends
                                                    on the cycle in which the first transfer loaded its held
                                                    copy, so the order is free.
Configuration write while the core captures a       The core captures the held copy, which the write does not
transfer                                            change. The write goes in the next transfer.
Read directly after a write                         One wait state. The read returns the value after the write,
                                                    for a W1C write to STATUS too.
Read of a configuration register while a transfer   Returns the fabric's register, the value just written.
is pending
Transfer while fabric_rst_n is low, or before the   Not taken. ahb_hreadyout is 0, and the bus's common HREADY
registers have left reset                           must include it (integration notes, section 4).
Write in the first cycle after fabric reset ends    Waits for the registers to leave reset and is kept. A
                                                    configuration write is sent after the transfer of the reset
                                                    values.
Fabric reset while the core captures a transfer     The core captures the whole held copy, which has no reset. The
                                                    reset values follow in a transfer of their own.
A result finishes in the cycle the held result is   The new result enters the skid register and is loaded in the
taken                                               next cycle. Nothing is dropped.
A result finishes while the held result is not      The new result is dropped and counted (section 5).
being taken
Stop (ENABLE = 0 reaching the core) and a           The window is abandoned and gives no result. A stop that
window's last read in the same cycle                arrives after the last read leaves the result to complete.
FIFO error and a window's last read in the same     The window is abandoned, as for a stop.
cycle
Sample reset near a window's last read              The window completes if its last read is issued before the
                                                    sequencer sees the synchronized run_acknowledge fall, 2 to 3
                                                    core cycles after sample_rst_n asserts, and is abandoned
                                                    otherwise. Within that span the order is free. The FIFO
                                                    storage has no reset, so a completing window reads the
                                                    beats written before the reset.
Configuration captured by the core in the cycle     The order is free. The values apply from the next window or
of a window boundary                                from the one after.
Core reset and a transfer on the result link in     The held result is lost. Whether the ranging engine took it
the same cycle                                      depends on result_valid at that edge, so the order is free.
Event in the core while the fabric is in reset      The core keeps the event until a snapshot holding it is
                                                    acknowledged, so the bit is set after the fabric leaves reset.
W1C write to DETECTED near a detection              A detection whose result was loaded at most 4 fabric cycles
                                                    before the write takes effect, or later, sets DETECTED again
                                                    by 16 fabric cycles after the write, though the read directly
                                                    behind the write may return 0. One loaded more than 16 fabric
                                                    cycles before is cleared. In between the order is free. A W1C
                                                    write that takes effect at the same edge as the captured
                                                    event loses to it, as for every STATUS bit. The same holds
                                                    for RESULT_DROP and FIFO_ERROR, counted from the cycles
                                                    of section 6.4.
Detections in consecutive windows while the         Only while the fabric is held in reset or its clock is slow
status crossing is busy                             or stopped (section 6.4). The detections share one snapshot
                                                    and set DETECTED once, within 20 fabric cycles after the
                                                    fabric runs again (section 6.4). A W1C write then clears it
                                                    for good.
IRQ_DETECT_ENABLE written to 1 while DETECTED is    irq rises one fabric cycle after the write takes effect and
already 1                                           stays until DETECTED is cleared or the enable is written 0.
SRAM read and write of one address                  Cannot happen. A group is written 3 cycles after its read and
                                                    read again 124 reads later (specification, Memories).
FIFO write and read of one entry                    Cannot happen. The read side reads only entries below the
                                                    synchronized write pointer, with the threshold of 5.
==================================================  ===============================================================

8 Partition ports
=================

The ports of acq_channel are given in the following table, in declaration
order. Every input except the clocks, resets, scan signals and rx_data is
registered at the port before use, and every output comes from a flop.

=============  ===  =====  ==========  ================================================================
Port           Dir  Width  Clock       Meaning
=============  ===  =====  ==========  ================================================================
core_clk       in   1                  core clock
sample_clk     in   1                  sample clock
core_rst_n     in   1      core_clk    core reset from the top's distribution flop
sample_rst_n   in   1      sample_clk  sample reset from the top's distribution flop
scan_en        in   1                  scan shift enable
scan_mode      in   1                  scan mode
scan_in        in   6                  chains 0 to 5, unread in RTL
rx_data        in   24     sample_clk  receiver beat, straight from the top's port
sample_run     in   1      sample_clk  FIFO write enable, which holds the write pointer and error at 0
read_strobe    in   1      core_clk    read one beat (common to the four partitions)
read_group     in   7      core_clk    group g (0 to 123) of this read, the SRAM address
acc_enable     in   1      core_clk    the read belongs to a window (0 during the fill symbol)
acc_first      in   1      core_clk    first symbol of the window, write without reading
acc_stream     in   1      core_clk    last symbol of the window, stream the sums out
fifo_flush     in   1      core_clk    while 1 the read pointer is held at 0
code_pos       in   31     core_clk    code, +1 elements (static while running)
code_neg       in   31     core_clk    code, -1 elements (static while running)
fifo_ready     out  1      core_clk    5 <= level <= 16
fifo_idle      out  1      core_clk    synchronized write pointer and read pointer both 0
fifo_error     out  1      core_clk    synchronized write error, or level > 16
stream_valid   out  1      core_clk    stream word valid (R+4)
stream_group   out  7      core_clk    group of the stream word (R+4)
stream_data    out  96     core_clk    lane k I in [24k+11:24k], Q in [24k+23:24k+12] (R+4)
scan_out       out  6                  chains 0 to 5, tied 0 in RTL
=============  ===  =====  ==========  ================================================================

rx_data is placed on the middle of the partition's south edge, with bits in
ascending order from west to east. Every other pin is on the free span of the
north edge beside the SRAM stack, in the order clocks and resets, control
inputs, code, status outputs, stream outputs and scan.

9 Scan ports
============

The scan chains are given in the following table. Top bits [6m+5:6m]
connect to partition m's scan_in[5:0] and scan_out[5:0]. Each chain is
clocked by one clock and holds at most about 1,000 flops.

===================  =========================================================
Bits                 Chains
===================  =========================================================
[6m+4:6m]            partition m's five core_clk chains (m = 0 to 3)
6m+5                 partition m's sample_clk chain
[34:24]              the top's eleven core_clk chains
35                   the top's sample_clk chain
36                   the top's fabric_clk chain
===================  =========================================================

In the RTL, scan_in is unread and scan_out is 0. The chains are stitched
after the first global placement. In shift mode (scan_mode and scan_en both
1), scan_mode holds every reset inactive at every consumer, including the
inputs of the top's three reset synchronizers, so a tester may hold the
reset ports low while it shifts.

The function is defined in func mode only. From the first shift cycle the
state and the outputs are undefined, and the RTL's assertions need not
hold, until every domain has been reset after scan_mode falls. Holding the
reset ports low through the shift, until scan_mode has fallen, gives these
resets.

10 Checking results at the ports
================================

The test cases of the specification give the results for offset 0, where the
first read of a start is beat 0 of the case's waveform. A testbench that
feeds the waveform from an arbitrary beat finds the offset b0 from the first
result's peak. The difference between the expected and the observed peak
must be a multiple of 4 (modulo 496), and the leading edge must move by the
same amount. Every other field, and every later result up to the next
restart, must then match exactly. A restart gives a new offset.
