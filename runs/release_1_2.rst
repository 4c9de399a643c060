.. ============================================================================
.. release_1_2.rst : release 1.2 targets, outline and layout runs
.. ============================================================================

====================================
Release 1.2: targets and outline
====================================

1. Targets
==========

Release 1.2 is an area derivative of release 1.1. The function and the
register map are release 1.1's, and both levels are laid out again from
the RTL. The locked limits and every requirement of the specification
stand. The targets of this release are set before its first layout run, as
the following table gives, and each stands as a goal of a sign-off
configuration or as a bar of one of the project's checks.

==========================  ==================================  ==========================  ========================
Target                      Release 1.2                         Release 1.1                 Held by
==========================  ==================================  ==========================  ========================
Die                         at most 6,800,000 um2, 3:1,         7,450,290 um2               goal core_area_um2 and
                            long edge south                                                 die outline (acq_top)
Partition                   same netlist, at most 52% at the    1,088.64 x 1,099.98 um      goal core_area_um2
                            start, at most 1,210,000 um2                                    (acq_channel)
Channels                    at most 25 um                       20.16 um                    make check-channels
Hold cells, top             at most 2.0% of cell area           4.81%                       make check-hold-share
Hold cells, partition       at most 1.53% of cell area          1.53%                       make check-hold-share
Setup, top, slow corner     at least +0.234 ns                  +0.234 ns                   goal (acq_top)
Power, workload             at most 289.16 mW for the block,    289.16 and 61.03 mW         goals (both levels)
                            61.03 mW a partition
Pins                        release 1.1's ports, edges and      south, west and east end    [frozen] ports and
                            pin order                           as specified                pin_order (acq_top)
Receiver wires              every bit from its pin to its own   6 bits of rx0 leave the     make check-rx-wires
                            partition, within its span and      span of u_channel0
                            below its north edge
==========================  ==================================  ==========================  ========================

A goal missed after three different, well-founded attempts stays listed as
pending with its best figure and its cause, and the release goes on.

2. Outline
==========

The outline is derived by the floorplan scripts of both levels from the
netlists, the settings and the die limit. The partition is the widest
whose row, with the channels and the two columns, gives a 3:1 die within
6,800,000 um2, with partition and channel on a whole number of TopMetal1
strap pitches. Its height is then the number of whole rows that holds the
netlist at 52%. The north strip is what the die leaves above the row. The
figures are given in the following table.

==============================  =====================================================================
Item                            Derivation and value
==============================  =====================================================================
Partition cells                 325,471 um2 with 3,916 scan flops, plus three SRAMs of 96,267 um2
                                (the netlist of release 1.0)
Partition core at 52%           (325,471 + 288,800) / 0.52 = 1,181,290 um2
Row                             west column 102.24 um, east column 201.60 um, three channels of
                                20.16 um, insets of 3.84 um, south margin 7.56 um
Partition width                 partition and channel on 14 strap pitches of whole sites (6.72 um a
                                step): 157 steps give 1,034.88 um, the widest within the die limit
Partition height                1,181,290 / 1,029.12 / 3.78 = 303.7, rounded up to 304 rows, plus
                                two insets of 3.78 um: 1,156.68 um (1,197,025 um2)
Partition utilization           614,271 / (1,029.12 x 1,149.12) = 51.9% at the start
Strap pitch                     (1,034.88 + 20.16) / 14 = 75.36 um
Die width                       102.24 + 4 x 1,034.88 + 3 x 20.16 + 201.60 + 2 x 3.84 = 4,511.52 um
Die height                      396 rows of 3.78 um plus two insets: 1,504.44 um (3.00:1)
Die area                        6,787,311 um2 (release 1.1: 7,450,290 um2)
North strip                     1,504.44 - 2 x 3.78 - 7.56 - 1,156.68 = 332.64 um
Top's own area                  die core less the partition row and channels: 1,851,900 um2
Top cells over own area         987,758 um2 with the interrupt and the code mask copies, scan
                                flops in: 53.3% at the start (971,771 um2 of release 1.0's
                                netlist would be 52.5%)
==============================  =====================================================================

The next wider partition (158 steps, 1,041.60 x 1,149.12 um) gives a die of
4,538.40 x 1,512.00 um, 6,862,061 um2, over the limit.

The west column keeps release 1.1's width. In release 1.1 the west pins
were spread over the whole edge, and the column was sized for the wires of
the pins beside the partition row, which climb it to the strip (124 wires
on under a third of the vertical tracks of Metal2 and Metal4). With the
lower strip, an even spread would put 137 pins beside the row and need a
column of 112.80 um. The die would still be within the limit at 156 steps
(6,728,775 um2), but its strip of 317.52 um would be under the 318.11 um
that the top's cells need at 55%. The 176 west pins are therefore spread
over the upper part of the edge at a pitch of 6.30 um (15 Metal3 tracks),
from y = 395.22 um to 1,497.72 um, in the same order, which leaves 123 of
them beside the row. The column's own cells need 24.94 um of it at 35%.

A die of 6.8 mm2 leaves the top's cells at about half of its own area,
where release 1.1 had 38.7%. The strip check of the top's floorplan takes
the strip and the columns at up to 55% at the start.

3. Faults fixed at their cause
==============================

The faults that the layouts of releases 1.0 and 1.1 carry, and the fix of
each, are given in the following table.

==============================  ==============================  ================================================
Fault                           Cause                           Fix
==============================  ==============================  ================================================
Six bits of rx0 leave the       the receiver row piece under    the margin's lower row spans each partition; the
span of u_channel0 (bits 0, 3,  each bus held its 24 port       part under the bus (40 um past it on each side)
4 and 7 through the north       buffers and little more, so     is an exclusive fence that takes the bus's port
strip, 22 and 23 under          two port buffers, three hold    buffers, the rest is blocked during placement
u_channel1)                     cells and an antenna diode      and opened before hold repair, so that the hold
                                were legalized to the nearest   cells and antenna diodes of the bus stand beside
                                free site far away              it; make check-rx-wires holds every bit to its
                                                                span
Top hold cells 4.81%            2,995 cells from the ECO        the ECO stage repairs hold at a margin just
                                stage for 352 ends under its    under 0 over the constraints' 50 ps of
                                0.05 ns margin: the repair      uncertainty, so that it repairs only the ends
                                pads every end that meets a     that fail; the inputs of SRAMs and partitions
                                margin of 0 or more narrowly    keep 0.10 ns more
                                scan-shift links (about 2,900   scan chains follow the clock nets within tiles
                                of the 4,835 cells end at a     of 200 um: inside a tile the flops of one clock
                                scan input) between flops of    net follow each other, so a link crosses between
                                different gated branches        branches only where a run ends
Worst top setup paths: the      one register in the sequencer   a register copy of the masks beside each
code masks from u_sequencer     drives all four partitions      partition (RTL change table, runs/rtl_freeze.rst,
to u_channel3                   across the strip                section 2), placed in a region above the
                                                                partition's code pins
Partition logic clumped, its    placement density of 0.60 for   placement density of 0.50: the receiver pins
south-west quadrant empty       cells at about 38% of the free  draw the FIFO south, the stack's pin channels the
                                area                            accumulator, and the north pins the outputs
==============================  ==============================  ================================================

The partition views are written one corner a session, as in release 1.1,
so the fast view carries the fast clock-to-output.
