.. ============================================================================
.. integration.rst : notes for placing acq_top in the chip
.. ============================================================================

=====================================
Quailfinch-ACQ integration notes
=====================================

1 Design
========

acq_top is a hard block, 3:1 with the long edge south, built with
BEAMS = 8. The four receivers abut its south edge, antenna 0 at the west,
and the ranging engine takes the result link at the east end of the same
edge across a channel. The AHB-Lite fabric, the clocks, the resets, the
interrupt and the scan ports enter on the west edge. The north and east
edges carry no pins. Signals use Metal1 to Metal5, the block's grid uses
Metal1, Metal5 and TopMetal1, and TopMetal2 belongs to the chip.

The outline is given in the following table, as the floorplans of both
levels derive it (specification, section 10.1).

================================  ============================================================
Item                              Value
================================  ============================================================
Die                               4,511.52 x 1,504.44 um (6.79 mm2), 3.00:1
Partition (four, in a row)        1,034.88 x 1,156.68 um (1.197 mm2)
Channel between partitions        20.16 um
Partition pitch                   1,055.04 um (partition width plus 20.16 um)
Partition m, south-west corner    x = 106.08 + m x 1,055.04 um, y = 11.34 um
Core inset from the die edge      3.84 um east and west, 3.78 um south and north
================================  ============================================================

The block is delivered as the hand-off of section 11.

2 Pins
======

Signal pins stand only on the south and west edges, on the die boundary, as
rectangles of 0.20 x 0.72 um on the south edge and 0.72 x 0.20 um on the
west edge. The chip connects to them on the same layer from outside the
die. The pins of each edge, which the top's floorplan places and no later
stage moves, are given in the following table, in the order in which they
are placed, each bus with its bits in ascending order. Their meanings and
bit fields are given in the interface specification, sections 2 to 5.

=====  ==============================================  ========  ================  ==================================
Edge   Pins, west to east or south to north            Layer     Pitch             First pin centre
=====  ==============================================  ========  ================  ==================================
South  rx0_data[23:0]                                  Metal4    1.44 um           x = 607.20 um, the bus below
                                                                                   partition 0's rx_data pins
South  rx1_data, rx2_data, rx3_data, likewise          Metal4    1.44 um           x = 1,662.24, 2,717.28 and
                                                                                   3,772.32 um, each bus below
                                                                                   partition 1, 2 or 3
South  result_valid, result_ready, result_detect,      Metal4    1.44 um           x = 4,308.96 um, the run of 137
       result_beam[3:0], result_lead[8:0],                                         pins (to x = 4,504.80 um)
       result_peak[8:0], result_window[15:0],                                      centred under the east column
       result_antenna[95:0]
West   core_clk, core_rst_n, sample_clk,               Metal3    6.30 um           y = 395.22 um, the run of 176
       sample_rst_n, fabric_clk, fabric_rst_n, irq,                                pins ending at y = 1,497.72 um,
                                                                                   near the north end
       ahb_hsel, ahb_htrans[1:0], ahb_hwrite,
       ahb_hsize[2:0], ahb_hburst[2:0],
       ahb_hprot[3:0], ahb_hready, ahb_haddr[11:0],
       ahb_hwdata[31:0], ahb_hreadyout, ahb_hresp,
       ahb_hrdata[31:0], scan_mode, scan_en,
       scan_in[36:0], scan_out[36:0]
=====  ==============================================  ========  ================  ==================================

Each receiver bus lies directly below its partition's own rx_data pins, in
the middle of the partition's south edge, so the receiver that abuts a
partition meets its bus in the same order, bit 0 at the west. The result
link keeps three Metal4 tracks a pin, two of them free between neighbours,
for the ranging engine's wires across the channel. The 176 west pins take
the upper part of the west edge at a pitch of 15 Metal3 tracks, so that at
most 124 of them, as many wires as the west column's tracks carry to the
north strip, stand beside the partition row (123 do). The edge below the
first pin carries none.

3 Port budgets
==============

Every delay counts from the mean arrival of the port's clock at the block's
own registers, the reference that the block's SDC sets for each clock, so
the chip meets a budget against the clock as it arrives at the block's
registers, whose insertion delay section 4 gives. The budgets of the
functional mode are given in the following table.

=====================================  ===========  ========  ========  ======  ================
Ports                                  Clock        Max       Min       Load    Driver
=====================================  ===========  ========  ========  ======  ================
rx<m>_data (inputs)                    sample_clk   3.2 ns    0.0 ns            sg13g2_buf_2
result_* outputs                       core_clk     3.6 ns    0.0 ns    40 fF
result_ready (input)                   core_clk     3.6 ns    0.0 ns            sg13g2_buf_2
ahb_* inputs                           fabric_clk   7.5 ns    0.0 ns            sg13g2_buf_2
ahb_hreadyout, ahb_hresp, ahb_hrdata,  fabric_clk   7.5 ns    0.0 ns    20 fF
irq
scan_in, scan_out (held still)         chain clock  0.5 ns    0.0 ns    20 fF   sg13g2_buf_2
core_rst_n, sample_rst_n,              none         6.010 ns  none              sg13g2_buf_2
fabric_rst_n
core_clk, sample_clk, fabric_clk                                                sg13g2_buf_8
=====================================  ===========  ========  ========  ======  ================

The reset ports have no clock. Each is bounded by 6.010 ns from the port to
its reset synchronizer, with the clock latency left out, and has no hold
check.

In scan shift every clock runs at 40 ns, and every port is timed against
the clock of its interface or of its chain with 10.0 ns maximum and 0.0 ns
minimum delay, the tester's strobe at a quarter of the period. Setup
uncertainty is 0.21 ns and hold uncertainty 0.05 ns in both modes, with 5%
on-chip variation.

The minimum delays of 0.0 ns mean that the block meets hold at its ports
with no help from outside: an input may change at the clock edge as seen
at the block's registers, and an output does not change before that edge.
make check-flat times the hold slack left at the ports, from each group of
inputs and to each group of outputs at the fast corner in both modes, with
both levels' netlists and extracted parasitics. Its figures for release
1.2 are given in the release notes for release 1.2. Of all the ports, the
receiver buses are the closest to hold, because they run from their port
buffers straight into the partitions' input registers (u_fifo.rx_beat).

4 Clocks
========

core_clk may run at any frequency from 140 to 166.4 MHz, and the block is
timed at 166.4 MHz (6.010 ns), the RF synthesizer's 499.2 MHz divided by
three. core_clk, sample_clk (124.8 MHz, 8.012 ns, from the RF synthesizer)
and fabric_clk (60 MHz, 16.666 ns) are asynchronous to each other, and the
block needs no phase relation between them. Every crossing is synchronized
inside the block. The chip's constraints must treat the three as
asynchronous groups and must not time paths between them. In scan shift all
three run at 25 MHz.

Each clock enters on the west edge and has its root buffer (sg13g2_buf_16)
in the west column. Its tree is built with clusters of at most 8 sinks, the
kit's fanout limit, and a skew bound of 0.15 ns, and runs along the north
strip to the top's registers and to one tap above each partition's clock
pin on the free span of the partition's north edge. Inside a partition its
own tree continues, and its SRAM clock pins lead its registers by about
0.8 ns. The top's tree is balanced against the partitions' insertion delay
from their timing views. A partition's clock tap is hung up to three levels
higher where the hold of that partition's inputs needs it. Clock gates are
sg13g2_slgcp_1 with their test enable on scan_en.

The insertion delay of each clock runs from its port to the top's own
registers (10,263 on core_clk, 15 on sample_clk and 299 on fabric_clk,
clock gates left out). The Liberty view carries it, so the chip's tree can
be balanced against that view. The mean and range of the rising-edge
arrival at the slow and fast corners, on the extracted parasitics of the
ECO stage, are given for release 1.2 in the release notes for release 1.2.
sample_clk must be the clock that launches the receiver buses, or a copy
with known skew, because the receiver abuts with a 3.2 ns budget.

5 Resets
========

The three resets (core_rst_n, sample_rst_n, fabric_rst_n) are active low and
asynchronous. Each is released through a two-flop synchronizer, so a domain
leaves reset a few of its own clock cycles after the port rises, and its
clock must run for that. core_rst_n and sample_rst_n may be asserted at any
time, alone or with the others, with or without their clocks running.
core_rst_n must stay low for at least 100 ns, because a shorter pulse can
change the core's status snapshot while the fabric captures it
(specification, section 8). A
reset of one domain does not disturb the others, and the effect of each
reset alone is given in the specification, section 7.3. A fabric reset
returns the registers to their reset values, so acquisition stays stopped
until software writes the configuration and ENABLE again.

ahb_hreadyout comes from a flop. It is 0 while fabric_rst_n is low and for
at most 5 fabric cycles after it rises, until the registers have left
reset. This departs from the usual AHB-Lite practice of a slave driving
HREADYOUT high in reset, and is deliberate, because a write taken in that
interval would be lost. The interconnect must therefore include
ahb_hreadyout in the bus's common HREADY while the block's fabric reset is
asserted and until ahb_hreadyout rises, and not only while the block is
selected in a data phase. Where the block's fabric reset is the bus reset,
this costs nothing.

Because ahb_hreadyout then reaches every master and slave of the layer, its
fall with an asynchronous reset would put an asynchronous edge on the
common HREADY. A fabric reset of this block alone must therefore be
asserted synchronously to fabric_clk while the block is not addressed, or
together with a reset of the whole AHB layer. Its release needs no such
care, since ahb_hreadyout rises from a flop on fabric_clk.

6 Interfaces
============

The block is an AHB-Lite slave with a 12-bit address window of 32-bit
registers. Software must use word accesses, since ahb_hsize, ahb_hburst and
ahb_hprot are not used, and ahb_hresp is always OKAY. Configuration writes
never wait. A read whose address phase follows a write takes one wait
state, and no other access waits. Software must clear ENABLE around a
change of CODE_POS, CODE_NEG or WINDOW, as the interface specification
(section 6.3) gives. irq is a level interrupt on fabric_clk, set by a FIFO
error, a dropped result or a detection, each when enabled in CTRL, and
cleared by writing 1 to the STATUS bit.

The result link is a valid and ready interface on core_clk. Its outputs
come from flops beside the pins and result_ready reaches only the link's
valid flags, so the ranging engine must register both ends across the
channel. One result leaves per window, at most 160 core cycles after the
sequencer issues the window's last read, and the latency from the FIFO read
to the beam magnitude is a constant 10 core cycles. A result that finds the
previous one still held is dropped and counted, so the ranging engine
should keep result_ready high or take each result within one window.

Each rx<m>_data carries four samples of 3-bit I and Q on every sample_clk
edge, with no valid signal. The four buses must carry samples of the same
instants on each edge, since the block does not align the antennas itself.

7 Supplies
==========

The block has one supply pair, VDD and VSS at 1.2 V. Its supply pins are
the vertical TopMetal1 straps of its grid, which run over the whole height
of the die, and the LEF gives each strap as a pin shape over that height.
The partitions sit on the strap pitch, so the pattern runs on across the
whole block. The block draws no TopMetal2. The straps are given in the
following table.

================================  ============================================================
Item                              Value
================================  ============================================================
TopMetal1 strap width             3.00 um
TopMetal1 strap pitch             75.36 um (partition pitch / 14) from VDD to VDD, VSS
                                  halfway between
First VDD strap                   centred 10.00 um east of the west edge of partition 0's
                                  core (x = 118.96 um), the pattern continued at the same
                                  pitch across the die
Straps across the die             60 VDD (x = 43.60 to 4,489.84 um) and 59 VSS
                                  (x = 81.28 to 4,452.16 um)
================================  ============================================================

The block expects the chip's TopMetal2 rails in the pattern of the
following table, in the block's coordinates. Both levels' IR analyses are
fed only where these rails cross the straps of their own net, and the
chip must provide at least these rails, each joined to every strap of its
net that it crosses.

================================  ============================================================
Item                              Value
================================  ============================================================
Direction                         horizontal, crossing every TopMetal1 strap
Width                             20.00 um
Pitch                             100.00 um for each supply
VDD rail centres                  25.00 um + k x 100.00 um above the block's south edge
VSS rail centres                  75.00 um + k x 100.00 um above the block's south edge
Crossing                          one column of TopVia2 along the strap, 10 cuts of 0.90 um
================================  ============================================================

Over the die this gives 15 VDD rails (y = 25.00 to 1,425.00 um) and 15 VSS
rails (y = 75.00 to 1,475.00 um), which cross the straps at 900 VDD feed
points on 60 straps and 885 VSS feed points on 59 straps. Over each
partition, 12 VDD and 11 VSS rails cross its 14 straps of each net at 168
and 154 feed points.

The rails are sized for an estimate of the block's current of about 0.55 W
or 0.46 A at 1.2 V, near twice the block's power goal of 289.16 mW on the
workload. That is about 0.5 mA a crossing. A rail that carried all of its
share from one end would take 31 mA, a tenth of the 320 mA that
TopMetal2's DC limit of 16 mA/um allows at 20 um. The width stays under
the 30 um at which the kit requires slits, and the rails take 40% of
TopMetal2 over the block, within its density window of 25% to 70%. A rail
wider than 5 um needs 5 um of space to any TopMetal2 wire that runs beside
it for more than 50 um. A rail fed at both ends drops about 12 mV (1.0%)
along the block's width, which belongs to the chip's own share of the
supply.

The static IR-drop limit is 3% a rail for the block, shared as 1.5% in a
partition and 1.5% at the top. The partition's run is fed at the crossings
that fall on its own straps where the top places it, because its straps
are reached only there. make ir-sources writes the feed points of both
levels from the layout, and make check-ir adds the two levels' drops by
rail. The drops of release 1.2's layouts at the workload's power are given
in the release notes for release 1.2. The chip must place TopMetal2 rails
at this pattern or closer, or have the block's IR drop analysed again with
the real rails.

8 Routing
=========

The chip must not route over the block on Metal1 to TopMetal1. The block's
LEF closes every layer that the block uses over the whole die, TopMetal1
included, where only the supply straps stand. TopMetal2 is open to the
chip, apart from the rails of section 7 and the spacing to them. The
receivers abut the south edge, and the result link's wires leave it at its
east end. Inside the block the channels between partitions carry no logic,
and no top wire crosses a partition. No receiver wire leaves its
partition's span or rises above the partition's north edge.

9 Scan
======

The block is full scan with 37 chains on scan_in[36:0] and scan_out[36:0],
each on one clock. The chains are given in the following table.

===========  ==========  ================================  ==========================
Bits         Clock       Chains                            Flops
===========  ==========  ================================  ==========================
[6m+4:6m]    core_clk    partition m's five core chains    697 each
6m+5         sample_clk  partition m's sample chain        431
[34:24]      core_clk    the top's eleven core chains      933 each
35           sample_clk  the top's sample chain            15
36           fabric_clk  the top's fabric chain            299
===========  ==========  ================================  ==========================

Shift needs scan_mode and scan_en both 1. scan_mode holds every reset
inactive at every consumer, the inputs of the three reset synchronizers
included, so chain data never resets flops and the tester may hold the
reset ports low. The clock gates take their test enable from scan_en, so
every gated flop shifts. The chains have no lockup latches, so the tester
shifts each clock domain's chains on that domain's clock, at 40 ns, with
inputs applied within 10 ns of the rising edge and outputs strobed in the
last 10 ns of the period. A full load takes as many cycles as the longest
chain, 933. Only shift is a signed-off test mode. A capture cycle,
with scan_en at 0 and scan_mode still 1, is not timed by the block's
sign-off.

10 Partition views
==================

The partition acq_channel is hardened once and placed four times. Its views
can be reused where the same RTL is placed again. Its LEF closes Metal1 to
Metal5 over the whole partition and leaves TopMetal1 open apart from its
supply pins, since the level above must draw its own straps over them, on
the same pitch and offset, from its south edge to its north edge. Its
Liberty views are written one corner a session, from its constraints
without port drivers. Its pins, all on Metal4 at 1.44 um, are rx_data in the
middle of the south edge and every other pin on the free span of the north
edge beside the SRAM stack. The budgets that its views were closed to are
given in the following table.

=================  ======  ===========  ===========  ========================================
Ports              Mode    Input        Output       Note
=================  ======  ===========  ===========  ========================================
rx_data            func    3.5 ns                    the top's 3.2 ns and 0.3 ns of wire
core_clk ports     func    3.005 ns     3.005 ns     half a core period each side
sample_clk ports   func    4.006 ns     4.006 ns     half a sample period each side
every port         shift   20.0 ns      20.0 ns      half the shift period
=================  ======  ===========  ===========  ========================================

Every minimum delay is 0.0 ns, and every delay counts from the mean clock
arrival at the partition's own registers.

Its IR share of 1.5% holds only where the rails of section 7 cross its
straps as they do in this block, with the partition's south edge
11.34 um above the block's.

11 Hand-off
===========

make handoff writes build/handoff from the layout of each level that
sign-off judges. For each level it holds the GDS, the DEF, the LEF, Liberty
views at the slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C) corners, the final netlist, SPEF at the slow, typical and fast
extraction corners, and the SDC of each mode (func, shift) with the files
that they source. The kit's extraction rules are nominal
only, so the slow and fast SPEF have the capacitance scaled by 1.12 and
0.88, as sign-off's maximum and minimum RC corners are. The SDC also sources
/opt/signoff/sdc.tcl, which is installed with the sign-off command and is
not delivered. The hand-off also holds the restricted-library script
(approved_cells.py) and the cell-list check (check_cells.py). The list is
derived afresh from the kit and must equal the one that the layout used,
and every netlist, DEF and GDS of the hand-off is checked against it.
manifest.tsv lists every file with its size, sha256, and the commit and run
that made it.

12 Release 1.1
==============

Release 1.1 adds the detection interrupt (CTRL[3] IRQ_DETECT_ENABLE,
STATUS[4] DETECTED, a third irq term and the revision 0x02 in ID, interface
specification, sections 6.2 and 6.4) as an ECO of the top. Nothing at the
pins changes: the ports, the pin shapes and their order, the outline and
the supply straps are those of release 1.0, as the ECO's sign-off shows
(its frozen check), and the LEF's pins and obstructions are unchanged. The
antenna figures of ten AHB pins in the LEF differ, since their nets were
routed again around the new cells. The partitions are release 1.0's,
untouched.

Chip integration must therefore take again the top's netlist, Liberty
views, SPEF and GDS, and the LEF for its antenna figures. make handoff-irq
writes them to build/irq/handoff in the layout of the hand-off above, with
release 1.0's partition beside them. Firmware that reads ID sees revision
0x02, and may enable the detection interrupt in CTRL[3].

13 Release 1.2
==============

Release 1.2 is an area derivative of release 1.1. Its function and
register map are release 1.1's, detection interrupt included (ID
0x51460208), and so are its ports and their order along each edge, which
the top's sign-off compares with release 1.1's. Both levels are laid out
again from the RTL on the smaller outline of section 1. The RTL adds a
copy of the code masks beside each partition, which changes nothing at the
pins. The figures that move are given in the following table, with those
of releases 1.0 and 1.1 for comparison.

================================  ==============================  ==============================
Figure                            Releases 1.0 and 1.1            Release 1.2
================================  ==============================  ==============================
Die                               4,726.56 x 1,576.26 um          4,511.52 x 1,504.44 um
                                  (7.45 mm2)                      (6.79 mm2)
Partition                         1,088.64 x 1,099.98 um          1,034.88 x 1,156.68 um
Partition pitch                   1,108.80 um                     1,055.04 um
First pin of rx0 to rx3           x = 634.08, 1,742.88,           x = 607.20, 1,662.24,
                                  2,851.68 and 3,960.48 um        2,717.28 and 3,772.32 um
Result pins                       x = 4,524.00 to 4,719.84 um     x = 4,308.96 to 4,504.80 um
West pins                         8.82 um from y = 8.40 um        6.30 um from y = 395.22 um
TopMetal1 strap pitch             79.20 um                        75.36 um
First VDD and VSS strap           x = 39.76 and 79.36 um          x = 43.60 and 81.28 um
================================  ==============================  ==============================

Chip integration must therefore take again the outline, the pin positions
and the supply straps, which the LEF holds, and the netlist, Liberty
views, SPEF and GDS of both levels. make handoff writes them as section 11
gives. The chip's TopMetal2 rails keep the pattern of section 7 in the
block's coordinates, which gives each supply 15 rails over the lower die.
Firmware sees the same ID and registers as in release 1.1. The timing, IR
drop and power figures of release 1.2 are given in the release notes for
release 1.2. make layout-1.0 and make layout-1.1 rebuild the earlier
releases from their release commits, each in a folder of its own under
build/releases.

14 Release 1.3
==============

Release 1.3 is a power recovery of release 1.2. Its outline, ports, pin
order along each edge, function, register map (ID 0x51460208) and latency
are release 1.2's, and the sign-off of both levels compares outline, ports
and pin order with release 1.2's final DEFs. Inside the partition the
delay line keeps its beats in place and the SRAMs are no longer written on
a window's last symbol. The top's clock gates are copied to the clusters
of their registers. Nothing of this is seen at the pins. The constraints
of both levels now hold slew and load to 90% of the Liberty limits, so the
hand-off SDC carries those limits too.

Chip integration must take again the netlist, the Liberty views, the SPEF
and the GDS of both levels, which make handoff writes as section 11 gives.
The partition's LEF keeps every pin shape and the outline of release 1.2,
but its antenna figures change with the new layout, so the LEF of both
levels is taken again as well. The chip's TopMetal2 rails, the supply
straps and the pin positions are release 1.2's. The power and timing
figures of release 1.3 are given in the release notes for release 1.3.
make layout-1.2 rebuilds release 1.2 from its release commit.

15 Release 1.4
==============

Release 1.4 is a speed grade of release 1.3: core_clk runs at 166.4 MHz
(6.010 ns), which the chip takes from its RF synthesizer's 499.2 MHz
divided by three, in place of 140 MHz. The core clock stays asynchronous
to sample_clk and fabric_clk, which are unchanged, and the chip's
constraints must keep the three as asynchronous groups. The outline,
ports, pin order along each edge, function and register map (ID
0x51460208) are release 1.3's, and the sign-off of both levels compares
outline, ports and pin order with release 1.3's final DEFs.

The latency from the FIFO read to the beam magnitude stays 10 core cycles,
which is 60.10 ns at 6.010 ns (71.42 ns at 140 MHz), or 7.50 periods of
sample_clk. A ranging engine that subtracts the latency in core cycles
needs no change; one that subtracts it in ns must take 60.10 ns. Results
are at least 124 core cycles apart, 745.2 ns or 44.7 fabric cycles.

The result link keeps its budgets of 3.6 ns outside the block for the
outputs and for result_ready, so the block's own share of a period falls
from 3.54 to 2.41 ns and the chip's wire and the ranging engine's flops
keep the same 3.6 ns. On release 1.4's final top (layout run r14-5, the
ECO stage's extraction at the slow corner) the result outputs meet their
budget with +1.199 ns and result_ready with +0.376 ns. The reset ports are
bounded by 6.010 ns to their synchronizers, and the partitions' core ports
by half of 6.010 ns (section 10).

Chip integration must take again the netlist, the Liberty views, the SPEF,
the SDC, the LEF and the GDS of both levels, which make handoff writes as
section 11 gives: the SDC's core period and crossing bounds are 6.010 ns,
the Liberty views' arcs and the layout follow the new timing closure, and
the top's beam bank holds 176 flops fewer. The chip's clock tree and its
timing must be closed at 166.4 MHz. The pin shapes, the chip's TopMetal2
rails and the supply straps are release 1.3's. make layout-1.3 rebuilds
release 1.3 from its release commit.

16 Release 1.5
==============

Release 1.5 is release 1.4 laid out again with a clock trunk at the top,
spare cells at both levels and the sign-off's bench at 6.010 ns. The
outline, ports, pin order along each edge, function, register map (ID
0x51460208), latency of 10 core cycles, clocks and port budgets are
release 1.4's, and the sign-off of both levels compares outline, ports
and pin order with release 1.4's final DEFs.

The top's core clock enters at core_clk on the west edge, climbs the west
column beside the partition row on the port's own wire to a buffer at the
strip's south-west corner, and runs on a trunk of sg13g2_buf_16 to the
strip's centre and from there as a binary tree of three levels along the
strip, whose eight taps and eight gate taps feed the tree builder's trees
(specification, section 10.2). A separate run from beside the port buffer
feeds the four partitions' clock pins along their north edges. The chip's
clock must reach core_clk as before; the block's insertion is given in
the following table, at the three corners of release 1.5's final top
(make study-clock, with the 5% derates, late arrivals), against release
1.4's.

==================================  ===========  ===========  ===========  ===============
Arrival after core_clk (ns)         Slow         Typical      Fast         Release 1.4,
                                                                           slow
==================================  ===========  ===========  ===========  ===============
Top registers, mean                 2.433        1.602        1.123        3.522
Top registers, latest               2.962        1.959        1.385        3.778
u_channel0 clock pin                0.541        0.361        0.260        1.901
u_channel1 clock pin                0.856        0.590        0.434        1.759
u_channel2 clock pin                1.213        0.851        0.635        1.773
u_channel3 clock pin                1.487        1.040        0.775        1.856
==================================  ===========  ===========  ===========  ===============

A partition's registers arrive 1.68 ns after its clock pin at the slow
corner and 0.71 ns at the fast corner, so the partitions' registers now
arrive between about 2.2 and 3.2 ns at the slow corner, around the top's
own. The port budgets count from the mean arrival at the block's
registers as before, so the chip's input and output delays of section 3
keep their meaning, and the block's own share of each is timed on the
new tree. The clock network takes 12.0 mW at the typical corner (9.13 mW
in release 1.4), of the block's 201.5 mW on the workload (195.66 mW).

Each level carries spare cells for a metal-only ECO (specification,
section 10.6): 22 clusters in each partition and 28 at the top, each of
13 cells and three tie cells, all on the approved list, with every input
tied low. The hand-off lists every spare cell with its cell, location and
orientation (acq_channel_spare_cells.csv and acq_top_spare_cells.csv). A
later metal-only ECO changes only metal and via layers, so the chip's
base layers of the block stay those of release 1.5.

Chip integration must take again the netlist, the Liberty views, the
SPEF, the LEF and the GDS of both levels, which make handoff writes: the
views' clock arcs and the top's insertion follow the new trunk, and the
netlists hold the spare cells. The SDC is release 1.4's but for comments.
The chip's clock tree and its timing must be closed again against the
new views. The pin shapes, the chip's TopMetal2 rails and the supply
straps are release 1.4's. make layout-1.4 rebuilds release 1.4 from its
release commit.
