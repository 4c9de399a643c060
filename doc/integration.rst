.. ============================================================================
.. integration.rst : notes for placing acq_top in the chip
.. ============================================================================

=====================================
Quailfinch-ACQ integration notes
=====================================

1 Design
========

acq_top is a hard block of 4,646.88 x 1,549.80 um, 3:1 with the long edge
south, as fixed at RTL freeze. The four receivers abut its
south edge, antenna 0 at the west, and the ranging engine takes the result
link at the east end of the same edge across a channel. The AHB-Lite fabric, the
clocks, the resets, the interrupt and the scan ports enter on the west edge.
Signals use Metal1 to Metal5, the block's grid uses Metal5 and TopMetal1,
and TopMetal2 belongs to the chip.

The block is delivered as GDS, LEF, Liberty timing views, a netlist, SPEF and
SDC for each level.

2 Clocks
========

core_clk (140 MHz), sample_clk (124.8 MHz, from the RF synthesizer) and
fabric_clk (60 MHz) are asynchronous to each other, and the block needs no
phase or frequency relation between them. Every crossing is synchronized
inside the block. The chip's constraints must treat the three as
asynchronous groups and must not time paths between them.

The clock roots are in the block's west column, and the block's own trees
reach the partitions. The Liberty view gives each clock's insertion delay
to the port registers, so the chip's tree can be balanced against it.
sample_clk must be the clock that launches the receiver buses, or a copy
with known skew, because the receiver abuts with a 3.2 ns input delay.

In scan shift all three clocks run at 25 MHz.

3 Resets
========

The three resets (core_rst_n, sample_rst_n, fabric_rst_n) are active low and
asynchronous. core_rst_n and sample_rst_n may be asserted at any time, alone
or with the others, with or without their clocks running. fabric_rst_n may
be asserted with the whole AHB layer in reset at any time, and alone only as
section 4 gives. Each is released through a two-flop synchronizer, so a
domain leaves reset a few of its own clock cycles after the port rises, and
its clock must run for that.

A reset of one domain does not disturb the others, and the effect of each
reset alone is given in the specification. A fabric reset returns the
registers to their reset values, so acquisition stays stopped until software
writes the configuration and ENABLE again.

4 AHB-Lite
==========

The block is an AHB-Lite slave with a 12-bit address window of 32-bit
registers. Software must use word accesses, since ahb_hsize, ahb_hburst and
ahb_hprot are not used. ahb_hresp is always OKAY.

ahb_hreadyout comes from a flop. It is 0 while fabric_rst_n is low and for
at most 5 fabric cycles after it rises, until the registers have left
reset. This departs from the usual AHB-Lite practice of a slave driving
HREADYOUT high in reset, and is deliberate. A write taken in that interval
would be lost. The interconnect must therefore include ahb_hreadyout in the
bus's common HREADY while the block's fabric reset is asserted and until
ahb_hreadyout rises, and not only while the block is selected in a data
phase. Where the block's fabric reset is the bus reset, this costs nothing.

Because ahb_hreadyout then reaches every master and slave of the layer, its
fall with an asynchronous reset would put an asynchronous edge on the
common HREADY. A fabric reset of this block alone must therefore be
asserted synchronously to fabric_clk while the block is not addressed, or
together with a reset of the whole AHB layer. Its release needs no such
care, since ahb_hreadyout rises from a flop on fabric_clk.

Configuration writes never wait, whether or not a transfer to the core is
pending and whether or not the core is in reset. STATUS.CONFIG_PENDING shows
when the core holds the last written values. Software must clear ENABLE
around a change of CODE_POS, CODE_NEG or WINDOW, as the interface
specification (section 6.3) gives. A read whose address phase follows a
write takes one wait state and returns the new value. No other access
waits.

irq is a level interrupt on fabric_clk, set by a FIFO error or a dropped
result when enabled in CTRL, and cleared by writing 1 to the STATUS bit.

5 Result link
=============

The result link is a valid and ready interface on core_clk. Its outputs come
straight from flops beside the pins, with an output delay budget of 3.6 ns,
and result_ready has an input delay budget of 3.6 ns, so the ranging engine
must register both ends across the channel. result_ready reaches only the
link's valid flags, since a finished result waits one cycle in a skid
register before it is loaded onto the output registers.

The latency from the FIFO read to the beam magnitude is a constant 10 core
cycles, and one result leaves per window, at most 160 core cycles after the
window's last read. A result that finds the previous one still held is
dropped and counted, so the ranging engine should keep result_ready high or
take each result within one window. The result timing is given in the
interface specification.

The block is built with BEAMS = 4. The array gain that this gives up
between beams, against BEAMS = 8, is stated in the specification,
section 4.4.

6 Receiver buses
================

Each rx<m>_data carries four samples of 3-bit I and Q on every sample_clk
edge, with no valid signal, and enters its own partition at the middle of
that partition's south edge. The input delay budget is 3.2 ns. The four
buses must carry samples of the same instants on each edge, since the block
does not align the antennas itself.

7 Power
=======

The block's supply pins are the vertical TopMetal1 straps of its grid,
exposed on a fixed pitch and offset. The partitions sit on that pitch, so
the pattern runs on across the whole block and the chip's TopMetal2 rails
can land on any strap. The block draws no TopMetal2.

The static IR-drop limit is 3% per rail for the block, shared as 1.5% in a
partition and 1.5% at the top. Both analyses feed the grid where the
chip's TopMetal2 rails cross the straps. The assumed rails and the strap
pattern are given in the following table. The strap figures are those of
the power grid scripts. The rail pitch is pending until the first IR-drop
run with assumed rails.

================================  ============================================================
Item                              Value
================================  ============================================================
TopMetal2 rail direction          horizontal, crossing every TopMetal1 strap
TopMetal2 rail pitch              pending (from the first IR-drop run)
TopMetal1 strap pitch             77.76 um from VDD to VDD, VSS halfway, 14 pitches in the
                                  partition pitch of 1,088.64 um
TopMetal1 strap width             3.00 um
TopMetal1 strap offset            first VDD strap centred 10.00 um from the west edge of a
                                  partition's core, continued at the same pitch across the top
================================  ============================================================

A vectorless estimate of the partition at 20% activity (50 mW at the typical
corner, fed over every TopMetal1 strap) gave 0.42% drop on VDD and 0.46% on
VSS. It is an estimate, and the analysis with the workload's activity has
not yet been run.

The chip must place TopMetal2 rails at the assumed pitch or closer, or have
the block's IR drop analysed again with the real rails.

8 Scan
======

The block is full scan with 34 chains on scan_in[33:0] and scan_out[33:0],
each of about 1,000 flops at most and each on one clock. scan_in[6m+5:6m]
and scan_out[6m+5:6m] serve partition m, with five core_clk chains on
[6m+4:6m] and one sample_clk chain on 6m+5. Bits [31:24] are the top's eight
core_clk chains, bit 32 its sample_clk chain and bit 33 its fabric_clk
chain. The chains have no lockup latches, so the tester shifts each clock
domain's chains on that domain's clock.

In shift mode, scan_mode and scan_en are both 1. scan_mode holds every
reset inactive at every consumer, the inputs of the three reset
synchronizers included, so chain data never resets flops and the tester may
hold the reset ports low. The clock gates have their test enable on
scan_en, so every gated flop shifts. scan_in and scan_out are timed with
10 ns input and output delays at 40 ns.
