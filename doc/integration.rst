.. ============================================================================
.. integration.rst : notes for placing acq_top in the chip
.. ============================================================================

=====================================
Quailfinch-ACQ integration notes
=====================================

1 Design
========

acq_top is a hard block of about 4.6 x 1.5 mm (first estimate, fixed at RTL
freeze), 3:1 with the long edge south. The four receivers abut its south
edge, antenna 0 at the west, and the ranging engine takes the result link at
the east end of the same edge across a channel. The AHB-Lite fabric, the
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
asynchronous. Each may be asserted at any time, alone or with the others,
with or without its clock running. Each is released through a two-flop
synchronizer, so a domain leaves reset a few of its own clock cycles after
the port rises, and its clock must run for that.

A reset of one domain does not disturb the others, and the effect of each
reset alone is given in the specification. A fabric reset returns the
registers to their reset values, so acquisition stays stopped until software
writes the configuration and ENABLE again.

4 AHB-Lite
==========

The block is an AHB-Lite slave with a 12-bit address window of 32-bit
registers. Software must use word accesses, since ahb_hsize, ahb_hburst and
ahb_hprot are not used. ahb_hresp is always OKAY.

ahb_hreadyout is 0 while fabric_rst_n is low and for a few fabric cycles
after it rises, until the registers have left reset. This departs from the
usual AHB-Lite practice of a slave driving HREADYOUT high in reset, and is
deliberate. A write taken in that interval would be lost. The interconnect
must therefore include ahb_hreadyout in the bus's common HREADY while the
block's fabric reset is asserted and until ahb_hreadyout rises, and not only
while the block is selected in a data phase. Where the block's fabric reset
is the bus reset, this costs nothing.

A write to a configuration register waits while an earlier configuration
transfer is still on its way to the core. This takes at most 20 fabric
cycles while the core runs. While core_rst_n is held low, such a write waits
until the core leaves reset, so software should not write the configuration
twice in a row while the core domain is held in reset. A read directly after
a write takes one wait state. No other access waits.

irq is a level interrupt on fabric_clk, set by a FIFO error or a dropped
result when enabled in CTRL, and cleared by writing 1 to the STATUS bit.

5 Result link
=============

The result link is a valid and ready interface on core_clk. Its outputs come
straight from flops beside the pins, with an output delay budget of 3.6 ns,
and result_ready has an input delay budget of 3.6 ns, so the ranging engine
must register both ends across the channel.

The latency from the FIFO read to the beam magnitude is a constant 10 core
cycles, and one result leaves per window. A result that finds the previous
one still held is dropped and counted, so the ranging engine should keep
result_ready high or take each result within one window. The result timing
is given in the interface specification.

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
pattern are given in the following table. The values marked pending are set
by the power grid script and the first IR-drop run.

================================  ====================================================
Item                              Assumption
================================  ====================================================
TopMetal2 rail direction          horizontal, crossing every TopMetal1 strap
TopMetal2 rail pitch              pending (from the first IR-drop run)
TopMetal1 strap pitch             a whole fraction of the partition pitch, pending
TopMetal1 strap width and offset  pending (from the power grid script)
================================  ====================================================

The chip must place TopMetal2 rails at the assumed pitch or closer, or have
the block's IR drop analysed again with the real rails.

8 Scan
======

The block is full scan with 32 chains, each of about 1,000 flops at most and
each on one clock. scan_in[6m+5:6m] and scan_out[6m+5:6m] serve partition m
(five core_clk chains and one sample_clk chain). Bits 24 to 29 are the top's
core_clk chains, bit 30 its sample_clk chain and bit 31 its fabric_clk
chain. The chains have no lockup latches, so the tester shifts each clock
domain's chains on that domain's clock.

In shift mode, scan_mode and scan_en are both 1. scan_mode holds every
internal reset inactive, so chain data never resets flops. The clock gates
have their test enable on scan_en, so every gated flop shifts. scan_in and
scan_out are timed with 10 ns input and output delays at 40 ns.
