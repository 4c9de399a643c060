.. ============================================================================
.. release_1_5.rst : release 1.5 clock trunk, spare cells and runs
.. ============================================================================

==============================================================
Release 1.5: clock trunk, spare cells and the bench at 166.4 MHz
==============================================================

1. Targets
==========

Release 1.5 lays release 1.4 out again with a clock trunk designed for the
top's strip, spare cells at both levels for a later metal-only ECO, and
the sign-off's bench at the release's core period. Outline, ports, edges,
pin order, function, register map and RTL stay release 1.4's. The core
clock stays 6.010 ns, and every clock, uncertainty, derate, corner and
port budget in ns is unchanged. The locked limits and every requirement of
the specification stand. The targets of this release are given in the
following table. They were set in the sign-off configurations and the
project's checks after the trunk's trials on the tree stage (section 6.1)
and before the first layout run of both levels (r15-1).

==========================  ==================================  ==========================  ========================
Target                      Release 1.5                         Release 1.4                 Held by
==========================  ==================================  ==========================  ========================
Core period                 6.010 ns at both levels             6.010 ns                    goal period_ns
Setup, slow corner          at least +0.30 ns at each level,    +0.244 ns top, +0.499 ns    goal setup_slack_ns,
                            flat at least +0.20 ns              partition, flat +0.083 ns   make check-flat
Hold                        at least +0.030 ns at slow and      +0.040 ns top, +0.074 ns    goal hold_slack_ns,
                            fast in both modes, each level and  partition, flat +0.006 ns   make check-flat
                            flat
Top insertion delay         mean at most 2.7 ns at the slow     3.52 ns                     make study-clock
                            corner, or the partitions' floor
Unshared clock path         at most 0.40 ns on the worst path   up to 2.52 ns               make study-clock
                            of every top register group
Stability                   release 1.4's RTL with r14-d2's     r14-d1 +0.283 ns against    make study-stability
                            change within 0.15 ns of release    r14-d2 -0.030 ns
                            1.5's top setup after the ECO stage
Bench                       the sign-off's bench, gate          7.142 ns                    design description,
                            simulation, coverage and mutants                                sign-off
                            at 6.010 ns, at release 1.0's bars
Power, workload             block at most 258.0 mW, partition   195.66 mW, 37.38 mW         goal power_mw
                            at most 50.0 mW at 166.4 MHz
Outline, ports, pin order   release 1.4's at both levels        release 1.3's               [frozen] against release
                                                                                            1.4's DEFs
Hold cells                  at most 2.0% of the top's cell      0.36% and 0.66%             make check-hold-share
                            area, 1.53% of the partition's
Electrical margin           slew and load within 90% of the     1.824 of 2.257 ns, 221 fF   sign-off electrical
                            Liberty limits                                                  check, by the SDC
Spare cells                 1 to 2% of each level's cells on a  none                        placement stage report
                            grid of about 200 um
==========================  ==================================  ==========================  ========================

Channels, receiver wires, IR drop, scan, a latency of 10 core cycles,
DETECTED within 16 fabric cycles and the cell list keep their bars.

2. Release 1.4's top clock
==========================

Release 1.4's final layouts, rebuilt from its release commit (make
layout-1.4, the digests in runs/release_digests.csv), were read by make
study-clock STUDY_ROOT=build/releases/1.4, one corner a session, with the
partition's timing view of the same corner. The core clock's arrivals at
the top's 10,095 registers and at the partitions' clock pins, with the 5%
derates, are given in the following table with the clock network's power
(the tree's cells and wires, and the gate copies, at the clocks' own
activity).

======  ================  ============  ===========  ======================  ==================
Corner  Registers, late   Late mean     Early min    Partition clock pins,   Clock network
        min to max (ns)   (ns)          (ns)         late (ns)               power (mW)
======  ================  ============  ===========  ======================  ==================
slow    1.474 to 3.778    3.522         1.314        1.759 to 1.901          7.42
typ     1.043 to 2.483    2.290         0.926        \-                      9.13
fast    0.781 to 1.730    1.583         0.692        \-                      11.10
======  ================  ============  ===========  ======================  ==================

The tree has 2,155 cells over 15 levels from the port. Its root
(sg13g2_buf_16) stands at (121.4, 1,183.1) um, and the first four levels
are single buf_8 cells up the west column and along the strip. The cells
by level and drive are the following, with the 181 clock gate copies
counted at the level where they stand.

=====  =====  ======  ======  ======  =======  ======  ==============
Level  Cells  buf_2   buf_4   buf_8   buf_16   Gates   Register sinks
=====  =====  ======  ======  ======  =======  ======  ==============
0-3    4      \-      \-      3       1        \-      \-
4-10   60     5       6       21      26       5       8
11     89     8       15      23      7        36      \-
12     168    16      9       16      36       91      \-
13     314    28      106     47      96       37      \-
14     972    131     698     104     39       \-      394
15     548    39      438     67      4        \-      5,917
=====  =====  ======  ======  ======  =======  ======  ==============

Every core-clock setup path was grouped by the modules of its start and
end (scripts/clock_paths.py), and the clock path that launch and capture
do not share was taken on each group's worst path, from their last common
pin to each register. Of 108 groups between the top's own registers, 90
had more than 0.40 ns of it on one side. The detector's own group (5,604
ends, +0.083 ns at 6.010 ns) parted at clkbuf_3_0_0_core_clk, the third
level, with 2.52 ns on the launch side and 1.99 ns on the capture side;
the magnitude's own group 2.42 and 1.98 ns; the beam bank into the
magnitude 1.56 and 1.35 ns. The 21 groups that cross a partition pin
part at the same level, the partition's side reaching its pin after 0.2
to 0.7 ns. The full table is in build/study/*/clock_paths_slow.rst of that
run.

3. The trunk
============

The trunk's design is derived in the specification (section 10.2). It was
estimated on release 1.4's placement before it was built, by a chain of
eight sg13g2_buf_16 along the strip on the placement estimate: 0.43, 0.30,
0.26 and 0.23 ns a millimetre at a spacing of 300, 500, 700 and 1,000 um,
and 0.19 ns at 1,000 um with twice the width and spacing. The port's own
wire to the strip's corner and its buffer take about 0.47 ns, two spine
segments about 0.45 ns, and the tree's three levels, the last of them the
taps, about 0.5 ns, so the taps were expected at about 1.4 to 1.5 ns.
Below them the tree builder's trees of 50 to 700 sinks take three or four
levels, about 0.5 ns, so the top's registers without a gate were expected
at about 2.0 ns and those behind a gate at about 2.4 to 2.6 ns. The
partitions' pins, first fed from the tree's root net, were expected at
about 1.35 ns and their registers 1.61 ns later, about 2.95 ns. The
unshared clock path of a group whose registers share a tap is the tap's
own tree, about 0.5 ns, and more with a gate (about 0.8 ns), and of a
group across taps the whole trunk below their common node, up to about
1.8 ns across the root. The target of 0.40 ns can therefore be met only
by groups whose registers share a tap's tree below its first level. The
target was kept as set, and its misses are listed (section 6.3).

4. The strip's placement
========================

Release 1.4's top placed the beam bank in the east half and down the east
column, the magnitude at the middle and the detector at both ends of the
strip (doc/images/acq_top_modules.png of release 1.4). The data runs from
each partition's transport registers to the beam bank, the magnitude, the
detector and the result link in the east column. Regions in that order
were derived from the modules' areas with the logic that serves each
alone, read on the placed netlist: the beam bank 349,972 um2, the
magnitude 222,366, the detector 268,861, the sequencer with the bus
crossings 39,351 and each transport 7,000 um2, against about 180 um2 a
micron of strip at the strip density. The spans, as shares of the strip
from the west column, were 0 to 0.15 for the sequencer, 0.05 to 0.55 for
the beam bank, 0.40 to 0.80 for the magnitude and 0.65 to 1.00 for the
detector with the east column's upper part, and each transport over its
partition. Each was estimated to shorten the detector's and the
magnitude's widest gated nets from 2.5 mm to under 1.5 mm, and the
detector's path to the result link by about 2 mm.

The placer closes a region to every cell that is not its member, so the
first try (t3 in section 6.1), with the regions covering the strip, left
the cells that serve several modules 1,714 um2 of rows and stopped. With
a fifth of the strip's height left free and the regions dropped after the
global step, placement ran, but the beam bank's paths into the magnitude
missed by 7.3 ns at the tree stage: their logic, which serves both, was
pushed into the free band away from its registers. The regions were not
kept. The gate copies' split (section 6.1) removed the long gated nets
that the regions were to shorten.

5. Spare cells and the bench
============================

5.1 Spare cells
---------------

Spare cells are described in the specification (section 10.6). Each
cluster holds 13 spare cells and three tie cells. The partition takes 22
clusters on a 200 um grid (352 cells, 1.99% of its 17,701 cells placed
before them; three grid points fall on the SRAMs), and the top takes its
clusters on a 190 um grid along the north strip and in the east column.
The spare flops are clocked by core_clk and held in reset, so they add
clock sinks (22 a partition) and no timed path. Their leakage and clock
pin power add about 0.08 mW a partition at placement.

5.2 The bench
-------------

The top-level bench's three changes, their lines against release 1.4's
copy and the fault runs are in the bench's own run record (Release 1.5:
the top-level bench at 166.4 MHz) and in the design review's eighth table
(D1 to D3). make check-bench-period passes all 12 runs at 6.010 ns, and
make check-bench-faults catches the extra wait after a core reset and the
W1C that wins over a captured detection. It does not catch DETECTED four
fabric cycles late, which stays within the 16-cycle bound for all but 11
of 330 detections, by at most 0.3 cycles, and is a listed miss.

6. Layout runs
==============

6.1 Runs
--------

The trunk was tried on the tree stage of the top first, then to the ECO
stage, each trial in the main build with the partition of the moment,
before the flow was committed. Runs r15-t1 to r15-t7 built the top from
its placement or its tree stage; r15-1 built both levels by make, with
spare cells. The top's setup at each stage is given in the following
table, at the slow corner on each stage's own estimate (the ECO stage on
its extraction), with the mean insertion delay of the core clock at the
top's registers at the last stage reached.

=========  ===========================================  =======  =======  =======  =======  =========
Run        Change                                       Tree     Route    Final    ECO      Insertion
                                                                                            (ns)
=========  ===========================================  =======  =======  =======  =======  =========
r15-t1     first trunk: column and spine repeaters,     -0.346   \-       \-       \-       2.887
           four levels, 16 taps, partitions from a
           depth-1 node
r15-t2     taps as the tree's last buffers, east        -0.257   \-       \-       \-       2.762
           column taps, partitions from the root,
           gate copies split at 8 registers
r15-t3     strip regions (section 4)                    -7.335   \-       \-       \-       \-
r15-t4     r15-t2 to the ECO stage                      -0.257   \-       -0.279   -0.451   2.736
r15-t5     gate copies split down to single registers   +0.109   +0.057   +0.244   +0.252   2.709
r15-t6     r15-t5 with gate taps                        +0.114   +0.069   +0.187   \-       2.637
r15-t7     three tree levels                            +0.217   +0.151   +0.097   +0.277   2.601
r15-1      both levels by make, spare cells, the        +0.142   +0.202   -0.176   +0.271   2.689
           top's ECO hold margin 0.035 ns
r15-t9     partition run along the partitions' edges    +0.154   +0.065   +0.190   +0.207   2.368
r15-t10    hold cells on setup paths made buffers       \-       \-       \-       +0.245   2.369
r15-t11    trees below the taps on buf_2 to buf_8       +0.155   +0.249   -0.014   +0.296   2.535
r15-t12    r15-t11 without gate taps                    +0.088   +0.134   +0.097   +0.239   2.571
=========  ===========================================  =======  =======  =======  =======  =========

Runs r15-t9 to r15-t12 were made on committed flows (c77f65e for r15-t9
and r15-t10, 9d08262 for r15-t11, and 9d08262 with the gate taps off for
r15-t12). The runs repeat exactly at the same thread counts.

6.2 Causes
----------

The first trunk (r15-t1) gave every tap an independent tree. Most of the
top's registers sit behind one of its clock gate copies, and the copies
were split only where a gate kept 16 registers or more, so a gate with
eight registers at both ends of the strip (the peak tracker's running and
peak registers) had a gated tree of seven levels and reached its far
registers 1.4 ns after its near ones. Its paths set the worst slack until
the split went down to single registers (r15-t5), which took the top from
-0.451 to +0.252 ns after the ECO stage. The port buffer had been placed
in the west column beside the partition row, which has no rows, so
legalisation moved it to the strip's corner and a second buffer stood
160 um above it; the port buffer now stands at the corner by design
(r15-t2).

A fourth tree level (r15-t1 to r15-t6) added a stage of about 0.15 ns
without making the trees below the taps shallower, and three levels
(r15-t7) took the mean insertion from 2.64 to 2.60 ns. Gate taps gave a
gate's clock its own shallow tree; they made little difference to the
mean insertion (r15-t6) but without them the ECO stage ended 0.057 ns
lower with 0.4 points more hold cells (r15-t12).

In r15-1 the partitions' clock pins were fed from the tree's root net, at
1.37 to 1.46 ns, and the partitions' registers arrived at about 3.0 ns,
0.3 ns after the top's mean. The block's port budgets count from the mean
over both levels, so flat timing of result_ready into the result link
met by only +0.083 ns while the top alone met by +0.315 ns. The four long
feed wires also loaded the root net, whose buffer took 0.49 ns. The
partition run of r15-t9 feeds the pins at 0.49 to 1.42 ns and unloads the
root, so the top's mean insertion fell to 2.37 ns. Its sign-off slack was
then set by one delay cell of 0.64 ns that the tree stage had put on
result_ready, on the placement's estimate, where the extraction found
+0.063 ns of hold without it. The ECO stage now swaps such cells for a
buffer where hold stays met (r15-t10), and the top's sign-off setup rose
from +0.287 to +0.400 ns. The tree builder then sized its trees below the
taps with 700 sg13g2_buf_16, and the clock network took 14.5 mW at the
typical corner against release 1.4's 9.13 mW. Without buf_16 (r15-t11)
it took 13.0 mW for 0.17 ns more insertion, and the ECO stage ended
+0.051 ns higher.

6.3 The top's clock after release 1.5
-------------------------------------

Release 1.5's final top (layout r15-2, the main tree at commit ae606e2,
make study-clock on its ECO stage) is set beside release 1.4's in the
following table, at the slow corner with the 5% derates unless a corner
is named. The clock network's power is that of the tree's cells and
wires and of the gate copies at the clocks' own activity.

=======================================  ===============  ===============
Figure                                   Release 1.4      Release 1.5
=======================================  ===============  ===============
Mean insertion, slow                     3.522 ns         2.433 ns
Mean insertion, typical and fast         2.290, 1.583 ns  1.602, 1.123 ns
Latest register, slow                    3.778 ns         2.962 ns
Partition clock pins, slow               1.759 to 1.901   0.541 to 1.487
                                         ns               ns
Levels from the port, gates counted      15               14
Tree cells, gate copies included         2,155            2,494
Clock network, slow, typical and fast    7.42, 9.13,      9.63, 12.00,
                                         11.10 mW         14.70 mW
Register groups within 0.40 ns of        18 of 108        21 of 112
unshared clock path
Largest unshared branch of a register    2.521 ns         1.630 ns
group
=======================================  ===============  ===============

The trunk holds 37 sg13g2_buf_16 and the tree builder's trees 2,302
cells of buf_2 to buf_8 below them, with 248 clock gate copies in the
top's netlist beside its 28 spare clock gates. The mean insertion meets the target of at
most 2.7 ns. The clock network's power rose by 2.9 mW at the typical
corner: the trunk's 37 strong buffers and their wires at twice the width,
the gate taps, 67 more gate copies from the finer split, and the trees'
sg13g2_buf_8 where release 1.4's tree used sg13g2_buf_4.

The unshared clock path stays over 0.40 ns on 91 of the 112 register
groups. The target was missed after three attempts, each at a different
cause. Fewer tree levels (four to three, r15-t7) shortened the trunk below
every common node by one stage; gate taps (r15-t6, r15-t11) took a gate's
own clock off its tap's register tree; and the strip regions (r15-t3)
were to keep each module under one node of the trunk, and failed because
the placer closes a region to every other cell. The best figure is 1.630
ns on one side (u_result_link's own group, across the trunk's root, and
1.579 ns in the detector's), with 0.86 ns in the beam bank's own group
and 0.97 ns in the magnitude's, whose worst paths share a gate tap's
tree. What limits it is the depth of a tap's tree with a gate behind it
(about 0.8 ns at the slow corner) and modules that straddle a node of
the trunk. Meeting it would need each module's registers placed under
one node of the trunk, by a placement that bounds modules without closing
the region to the logic they share, and a tap's tree of two levels with
the gates at its root.

7. Stability
============

make study-stability lays out the committed tree with release 1.4's
run r14-d2 change, the best of four beams from all six comparisons at
once (scripts/study_first_max.patch, which gives the same value and
index as the committed module for all 4,096 inputs at a width of 3 bits),
in a root of its own with release 1.5's flow. Its top's setup after the
ECO stage is set beside the main build's in the following table.

=========================  ==========================  ==============  ============  ==========
Flow                       Worst path of the study     Study (ns)      Main (ns)     Difference
=========================  ==========================  ==============  ============  ==========
commit 9d08262             result_ready to             -0.324          +0.296        0.620
                           u_result_link.drop_event
commit ae606e2             u_channel3 fifo_error to    -0.094          +0.296        0.390
                           u_sequencer.error_flags[3]
=========================  ==========================  ==============  ============  ==========

The target of at most 0.15 ns is missed. In the first study the result
link's skid_valid and drop_event registers were placed 2.8 mm west of the
result link's pins, near the status crossing that drop_event's counter
feeds, and result_ready's 2.41 ns inside the block went to a chain of
inverters. Those registers now join the east region beside the pins
(commit ae606e2), which took the study from -0.324 to -0.094 ns and left
the main build's top at +0.296 ns. The second study's worst path runs
from the east partition's fifo_error across 3.5 mm of strip to the
sequencer's error flag at the west end, between the latest partition
clock pin (1.49 ns) and an early tap, on buf_2 and buf_4 repeaters, and
the ECO stage's hold pads took it from -0.009 to -0.094 ns. Meeting the
target would need the sequencer's per-partition status registers placed
by their partitions, or one more register stage on those flags, which
changes the RTL that this release keeps.

8. Sign-off runs
================

The whole runs were made at commit ae606e2 in a clean worktree with an
empty build, with --record and the kit's extra DRC rules, one level after
the other (runs/release_signoff_1_5.rst gives their lines).

========================  ===========================================================================
Run                       Result
========================  ===========================================================================
acq_channel, whole        SIGNOFF PASS, 30 checks: setup +0.515 ns, hold +0.071 ns, 37.90 mW (goal
                          50.0), IR drop 0.147% VDD and 0.084% VSS, DRC with 862 rules in 1,185 s
acq_top, whole            SIGNOFF PASS, 31 checks, levels and frozen included: setup +0.398 ns,
                          hold +0.084 ns, block 201.5 mW (goal 258.0), worst slew 1.759 of 2.257 ns,
                          worst load 215 of 270 fF, IR drop 0.114% VDD and 0.216% VSS, mutants 27
                          of 30, DRC with 862 rules in 7,684 s and no marker
check-own, whole          PASS, 15 of 15: flat setup +0.278 ns and hold +0.085 ns, hold cells 0.74%
                          and 0.90%, both levels' IR drop worst rail VSS 0.299%, 37 top chains of
                          26,073 flops, the bench at 6.010 ns 12 of 12; check-cells 18 files
release, acq_channel      SIGNOFF PASS, 31 checks with lock and record, in a fresh clone (layouts
                          built at 0e7d299, sign-off at 634046d), the same DEFs and figures
release, acq_top          SIGNOFF PASS, 32 checks with lock, levels and record, the same figures
release, own checks       check-own 15 of 15, check-cells 18 files; make check-releases 20 of 20
                          digests of releases 1.0 to 1.4; make handoff 39 files with their manifest, the two spare cell tables among them
========================  ===========================================================================

The targets of section 1 are met but for the unshared clock path (section
6.3) and the stability study (section 7), and make check-bench-faults
fails on its third fault (section 5.2).

9. Open items
=============

The following stay open after release 1.5.

* The unshared clock path of the top's register groups is over 0.40 ns on
  91 of 112 groups (section 6.3), after three attempts at different
  causes. The best figure and what would meet it are given there.
* The stability study ends 0.39 ns under the top's setup, where 0.15 ns
  was the bound (section 7), after two attempts. Its worst path is the
  east partition's status flag into the sequencer at the west end.
* make check-bench-faults does not catch DETECTED four fabric cycles late
  (section 5.2), and the bench's bound of DETECTED after a fabric release
  is the later of two bounds (design review, T6).
* The clock network takes 12.00 mW at the typical corner against release
  1.4's 9.13 mW (section 6.3).
* The corner table of the studies' Liberty (scripts/corner_libraries.tcl)
  repeats the flow settings' table, since the studies run in the timer
  without the flow's settings.
* The beam bank's glitch power was not estimated again, and release 1.4's
  other open items stand.

No locked limit misstates the requirements, and no item needed a 'tool:'
row.
