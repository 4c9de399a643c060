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
Top cells over own area         987,961 um2 with the interrupt and the code mask copies, scan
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
Partition logic clumped, its    placement density of 0.60 for   placement density of 0.58: the receiver pins
south-west quadrant empty       cells at about 38% of the free  draw the FIFO south, the stack's pin channels the
                                area                            accumulator, and the north pins the outputs
                                                                (section 4 gives the densities tried)
==============================  ==============================  ================================================

The partition views are written one corner a session, as in release 1.1,
so the fast view carries the fast clock-to-output.

4. Layout runs
==============

The layout runs of release 1.2 are given in the following table, in the
order in which they were made. The partition runs and the first two top
runs came before the review of section 3's fixes (design review, section
5), and their findings led to the fixes of the later runs. Setup is the
slow corner's worst on core_clk at the ECO stage, which times the
extraction as sign-off does, and hold cells are counted as the project's
hold-share check counts them. Every run routed with no router violation
and no antenna net.

==========  ======================================================  =========  =========  ========================
Run         Change and finding                                      Setup      Hold       Outcome
                                                                               cells
==========  ======================================================  =========  =========  ========================
ch-1        partition at density 0.60                               (placed)   (placed)   logic clumped east of the
                                                                                          FIFO, south-west empty
ch-2        density 0.45                                            (placed)   (placed)   overflow 86 at the west
                                                                                          end of an SRAM channel
ch-3        density 0.50                                            +1.416 ns  1.81%      61.66 mW on the workload,
                                                                                          over the goal
ch-4        chains by clock net, ECO hold margin 0.01 ns            +1.580 ns  0.66%
ch-5        density 0.55, 0.58 and 0.60 in trial roots              +1.683 ns  0.49%      61.31, 60.64 and
                                                                    (0.58)     (0.58)     60.87 mW; 0.58 kept
top-1       release 1.2's outline, chains by clock net over the     +0.266 ns  1.72%      rx3_data[23]'s port
            die, ECO hold margin 0.01 ns                                                  buffer east of u_channel3
top-2       receiver fences                                         +0.048 ns  2.88%      the ECO stage added 1,363
                                                                                          cells for 211 ends
top-2a      top-2's final layout, the trees evened out on the       (undone)   (undone)   core_clk skew 1.30 to
            routed layout before repair                                                   1.89 ns, the round undone
top-2b      top-2's final layout, ECO hold margin -0.001 ns         +0.047 ns  1.66%      187 cells for 171 ends
top-4       chains by net within 200 um tiles, ECO margin -0.001    +0.106 ns  0.57%      setup stops at the ECO
            ns, partition clock pins at the SRAMs' margin                                 stage's margin of 0.10 ns
top-4a      useful skew of 0.3 ns in the tree                       +0.106 ns  0.57%      no change: the tree keeps
                                                                                          its reserve for routing
top-4b      top-4's final layout, ECO setup margin 0.25 ns          +0.248 ns  0.57%      796 cells sized, 810
                                                                                          added
top-4c      tree stage setup margin 0.20 ns, ECO 0.25 ns            +0.220 ns  0.56%      67 cells sized
top-5       as top-4c in the flow                                   +0.277 ns  1.42%      top's own power 45.56 mW
                                                                                          (release 1.1 45.00)
top-6       code mask copies on a gated clock, partition at 0.58    +0.254 ns  1.65%      synthesized against the
                                                                                          0.50 partition's views
top-7       as top-6, synthesized against the 0.58 partition's      +0.246 ns  0.64%      sign-off's whole run;
            views                                                                         flat hold -0.036 ns
top-8       0.15 ns more hold margin on the partitions' pins and    +0.389 ns  0.67%      flat timing passes; one
            the top's chain heads (trial root)                                            scan enable pin 1% over
                                                                                          its slew limit
top-9       top-8's margins, and the top's scan enable tree         +0.273 ns  1.15%      flat timing passes;
            repaired with its case analysis lifted                                        layout of the release run
==========  ======================================================  =========  =========  ========================

The receiver bits of top-1 showed why a fence is needed: with the margin
row open for 113 um under each bus, placement put 37 cells of other nets
there, and legalization moved rx3_data[23]'s port buffer out. In top-2 the
fences kept the buses' port buffers below their pins, and the
receiver-wire check has passed on every top since.

The hold cells of top-2 came from functional paths into gated branches of
the beam bank, the detector and the magnitude stage, whose trees come out
of routing up to 0.3 ns later than the ungated registers at the slow
corner, where the tree stage's estimate had them within 0.1 ns. Evening
the trees out on the routed layout made the skew worse and was undone
(top-2a). The ECO stage's repair, however, padded every end under its
margin: at -0.001 ns it added 187 cells where it had added 1,363 at
0.01 ns (top-2b). With the chains by clock net over the whole die, the
shift links took 16 hold cells where release 1.1 had about 2,900, but the
top's core chains grew to 547 mm of links (design review, finding A5).
Within tiles of 200 um they took 107 in top-6.

Setup then stopped at the ECO stage's margin (top-4). Its worst paths run
from the beam bank's input register to its partial sums, two gated
branches whose clocks split near the root, where 5% of on-chip variation
on about 3.9 ns of insertion delay costs about 0.4 ns. The tree kept no
room for useful skew under its 0.15 ns limit (top-4a). Repair to a larger
margin at the ECO stage alone resized and added over 1,600 cells (top-4b),
while repair to 0.20 ns in the tree stage, where placement can still move,
left the ECO stage 67 cells to size (top-4c).

Top-6 was made with make eco-top views-channel, which synthesized the top
before the partition's views of its new density were written, so its
netlist read the views of the 0.50 partition. make handoff then synthesized
it again and laid out top-7 with the same scripts. Top-7 is the layout of
the whole sign-off runs.

The worst paths of top-6 at the ECO stage are given in the following
table, slow corner for setup and fast corner for hold. Sign-off's timing of
the same layouts (--only slack, electrical and clocks at the top, slack,
power and IR drop in the partition) found the top's setup at +0.575 ns and
its hold at +0.035 ns, and the partition's at +1.852 ns and +0.057 ns. In
the scan shift mode it found the same hold slack at every corner, and over
4.6 ns of setup.

=========  ======  ==========================================================  ==========
Level      Check   Path                                                        Slack
=========  ======  ==========================================================  ==========
top        setup   u_beam_bank.u_partial.q[529] to u_beam_bank.u_beam.q[222]   +0.254 ns
top        hold    u_magnitude.u_order.q[999] to g_transport[0].u_data.q[12]   +0.013 ns
partition  setup   u_accumulator.result_group[1] to stream_group[1]            +1.683 ns
partition  hold    rx_data[4] to u_fifo.rx_beat[4]                             +0.043 ns
=========  ======  ==========================================================  ==========

Global routing of top-6 ended with no overflow, 30 gcells over the reserve
kept for the detailed router, and the partition's with neither. At
placement the top's tightest spot was at the west end of the strip
(100.8, 1180.8), 107% of what detailed routing can fill, beside the west
pins, with 0.3% of the die over 100%.

Flat timing of top-7 with the four partitions (make check-flat) met setup
(+0.246 ns) and missed hold by 0.036 ns at the fast corner in both modes,
on the paths from scan_in to the first flop of the top's own chains. Flat
timing counts the port delays from the mean clock arrival over the flops
of both levels, where the top's flow and sign-off count from the top's own
flops, and that moves the scan inputs' reference by about 0.05 ns. The
receiver inputs, which keep 0.10 ns more hold margin in the flow, met it
by 0.049 ns. A trial that gave the first flop of each of the top's chains
the same margin (a copy of top-7 from placement on, four threads in
routing) met the scan inputs by 0.073 ns but left the receiver inputs at
-0.004 ns. In flat timing the receiver ports count from a flop inside a
partition, whose clock reaches partition 3 about 0.18 ns after partition 1
at the slow corner, so the margin that the top keeps on the partitions'
pins was too small for the farthest partition.

Run top-8 tried the fix in a root of its own, built through make with the
flow's thread counts: the tree and ECO stages' hold repair kept 0.15 ns
more hold margin (hold uncertainty) on the partitions' clock pins and on
the clock pin of the first flop of each of the top's own chains, found
from each scan_in port through its port buffers, while the SRAMs kept
their 0.10 ns. The partition's DEF came out equal to r12-ch-6's byte for
byte, so the partition's recorded run would still hold. The top gave 667
hold cells (0.67%), +0.389 ns of setup at the ECO stage and a flat timing
that passes (setup +0.388 ns, hold +0.011 ns, receiver inputs +0.091 ns,
scan inputs +0.109 ns). Sign-off with --only, every check but lock and
DRC, then failed electrical on one pin, the scan enable of
u_beam_bank.u_input.q[325], at a slew of 2.538 ns against 2.507 ns at the
slow corner. A second trial on the same layout gave the ECO stage's design
repair a slew margin of 10%, and the pin still came out at 2.537 ns. The
stages repair slew under the functional constraints, in which scan_en is
held at 0 by case analysis, so its net is constant and its slew is never
repaired, while sign-off times the slew of that net in both modes. Top-7
met the limit only because its scan enable tree happened to be strong
enough.

Run top-9 (commit ceacb4f, make views-channel, then make eco-top) put both
into the flow. The hold margins of top-8 are in flow/hold_margins.tcl, and
at the top the placement, global-route and ECO stages lift the case
analysis of scan_en and scan_mode around port buffering and design repair,
and set it again afterwards (scan_free_repair in flow/settings.tcl), so
that the scan enable tree is repaired for slew too. The partition keeps its
tree, which met the limit in its own sign-off, and its DEF came out equal
to r12-ch-6's byte for byte. After the ECO stage the scan enable tree of
top-9 has 2,133 buffers for 10,620 pins, against 1,782 in top-8: the
repairs on the routes added fanout buffers along its branches. Its shape
still comes from placement, where the timing-driven placer repairs under
the functional constraints, and in both layouts one buf_2 drives 1.5 mm of
wire to u_beam_bank.u_input.q[325]. In top-9 that pin's slew is below
the level's worst, given next; the added buffers upstream are the
difference seen, and the pin's slew was not traced further. Sign-off with --only
electrical, slack, frozen and crossings passed: 19 of 19 electrical items,
setup +0.589 ns and hold +0.044 ns. Its worst slew is 2.489 ns at the
enable of u_magnitude.u_order's clock gate and its worst load 597 fF, each
within 1% of its limit (2.507 ns, 600 fF), since the ECO stage repairs
without a margin. Flat timing passed with setup
+0.277 ns and hold +0.013 ns in both modes, and the hold share and
receiver-wire checks passed.

Top-9 has 1,132 hold cells (1.15%), against top-8's 667, within the goal of
2.0%. 223 of them follow registers of u_magnitude.u_order into
u_magnitude.u_magnitude: the two registers sit on gated clocks whose trees
the tree builder balanced apart, and at the fast corner the second reaches
its flops 0.21 ns after the first (1.633 ns against 1.425 ns for
u_magnitude.u_order.q[1290] to u_magnitude.u_magnitude.q[842], which then
meets hold by 0.296 ns through one delay cell). In top-8 those two trees
came out within the margin, so the share of hold cells follows how the tree
builder balances the gated branches, and is not held down by the flow.

The top's pictures in doc/images are of top-9: acq_top.png, written by its
ECO stage, and acq_top_modules.png, each placed cell coloured by its module
(make picture-modules-top). The partition's are of r12-ch-6.

5. Sign-off runs
================

The whole runs of both levels, with --record and the kit's extra DRC
rules, ended as the following lines of their logs give (notes left out).
The partition's ran at commit 430b45c on r12-ch-6, the top's at commit
fdd2559 on r12-top-7.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 2 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  antenna      1 of 1 items passed, 27 s
    PASS  grid         7 of 7 items passed, 33 s
    PASS  crossings    4 of 4 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  placement    3 of 3 items passed, 190 s
    PASS  coverage     3 of 3 items passed, 267 s
    PASS  macros       7 of 7 items passed, 267 s
    PASS  rtl          7 of 7 items passed, 308 s
    PASS  lvs          10 of 10 items passed, 443 s
    PASS  bench        7 of 7 items passed, 608 s
    PASS  parasitics   3 of 3 items passed, 640 s
    PASS  electrical   19 of 19 items passed, 640 s
    PASS  corners      12 of 12 items passed, 641 s
    PASS  slack        36 of 36 items passed, 641 s
    PASS  routing      6 of 6 items passed, 676 s
    PASS  constrained  19 of 19 items passed, 774 s
    PASS  clocks       16 of 16 items passed, 774 s
    PASS  exceptions   3 of 3 items passed, 774 s
    PASS  sdc          21 of 21 items passed, 774 s
    PASS  power        4 of 4 items passed, 797 s
    PASS  ir           2 of 2 items passed, 929 s
    PASS  gatesim      6 of 6 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  drc          3 of 3 items passed, 1376 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  placement    3 of 3 items passed, 198 s
    PASS  crossings    6 of 6 items passed, 203 s
    PASS  grid         7 of 7 items passed, 259 s
    PASS  antenna      1 of 1 items passed, 259 s
    PASS  frozen       2 of 2 items passed, 354 s
    PASS  macros       7 of 7 items passed, 459 s
    PASS  bench        17 of 17 items passed, 517 s
    PASS  equiv        6 of 6 items passed, 526 s
    PASS  parasitics   3 of 3 items passed, 531 s
    PASS  electrical   19 of 19 items passed, 539 s
    PASS  corners      12 of 12 items passed, 544 s
    PASS  slack        42 of 42 items passed, 545 s
    PASS  rtl          7 of 7 items passed, 613 s
    PASS  routing      6 of 6 items passed, 685 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  constrained  19 of 19 items passed, 719 s
    PASS  exceptions   3 of 3 items passed, 719 s
    PASS  clocks       22 of 22 items passed, 719 s
    PASS  sdc          22 of 22 items passed, 720 s
    PASS  power        5 of 5 items passed, 874 s
    PASS  lvs          10 of 10 items passed, 1118 s
    PASS  gatesim      24 of 24 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1155 s
    PASS  mutants      2 of 2 items passed, 1595 s
    PASS  drc          3 of 3 items passed, 8043 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record

The top's first whole run stopped at its crossings check: the
configuration did not list the status snapshot's event bit into
u_ahb_regs.detected_flag, which release 1.1's own configuration had
listed. The entry was mended (commit fdd2559) and the run made again.

The release run, make signoff with the release flag in a fresh clone of
commit 62899a9 with an empty build, rebuilt r12-ch-6 and r12-top-9 (final
DEFs equal byte for byte to the working tree's) and ended with the
following lines of its log (the kit's extra DRC rules are not run in a
release of over 10,000 cells):

::

    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS acq_top: 32 passed; not applicable: rebuilt, faults
    check-channels acq_top: PASS (widest channel 20.16 um, narrowest 7.56 um, limit 25 um)
    check-detect: PASS (177 detections, worst 13 fabric cycles)  [printed once for each of 8 clock phases]
    check-flat: PASS (worst setup 0.277 ns in func slow, worst hold 0.013 ns in func fast, extracted)
    check-hold-share acq_channel: PASS (0.49% of 358017 um2 in 114 hold cells, limit under 8%, goal at most 1.53%; build/acq_channel/eco/acq_channel.def)
    check-hold-share acq_top: PASS (1.15% of 1124168 um2 in 1132 hold cells, limit under 8%, goal at most 2%; build/acq_top/eco/acq_top.def)
    check-ir: PASS (worst rail VSS 0.227 % of the supply, limit 1.5 % a level and 3 % a rail in all)
    check-latency: PASS (10 core cycles, constant over 744 reads, 33 after a stall; limit 14)
    check-own: PASS (9 of 9 checks)
    check-reset-x: PASS (0 unknown in 445 core samples over 3178 ns after release, 820 streamed groups and a result checked)
    check-rx-wires: PASS (96 bits within their partitions, no excursion, tolerance 2.88 um, acq_top)
    check-scan acq_channel: PASS (6 of 6 chains shift at their length, 3916 flops, resets held low)
    check-scan acq_top: PASS (37 of 37 chains shift at their length, 26241 flops, resets held low)
