.. ============================================================================
.. release_1_4.rst : release 1.4 failing paths, fixes and runs
.. ============================================================================

=====================================
Release 1.4: 166.4 MHz speed grade
=====================================

1. Targets
==========

Release 1.4 runs the core clock at 166.4 MHz (6.010 ns), the RF
synthesizer's 499.2 MHz divided by three, in place of 140 MHz (7.142 ns).
Function, register map, outline, ports, edges and pin order stay those of
release 1.3. The sample clock (124.8 MHz), the fabric clock (60 MHz), scan
shift at 25 MHz, the clock uncertainty (0.21 ns setup, 50 ps hold), the 5%
derates, the corners and every port budget in ns are unchanged, and the
core clock stays asynchronous to the other two. The locked limits and every
requirement of the specification stand. The targets of this release were
set before its first layout run, as the following table gives.

==========================  ==================================  ==========================  ========================
Target                      Release 1.4                         Release 1.3                 Held by
==========================  ==================================  ==========================  ========================
Core period, functional     6.010 ns at both levels             7.142 ns                    goal period_ns (both
mode                                                                                        levels), the SDCs
Setup, slow corner          met at both levels and flat         +0.307 ns top, +0.953 ns    sign-off slack, make
                                                                partition, flat +0.309 ns   check-flat
Hold                        met at slow and fast in both        +0.043 ns top, flat         sign-off slack, make
                            modes, flat timing included         +0.018 ns                   check-flat
Power, workload, typical    at most 258.0 mW for the block at   201.90 mW at 140 MHz        goal power_mw (acq_top)
                            166.4 MHz
Power, one partition        at most 50.0 mW at 166.4 MHz        38.77 mW at 140 MHz         goal power_mw
                            (section 4.3)                                                   (acq_channel)
Outline, ports, pin order   release 1.3's at both levels        as release 1.2              [frozen] against release
                                                                                            1.3's DEFs
Hold cells                  at most 2.0% of the top's cell      0.16% and 0.95%             make check-hold-share
                            area, 1.53% of the partition's
Electrical margin           slew and load within 90% of the     1.916 of 2.257 ns, 215 fF   sign-off electrical
                            Liberty limits                      at the top                  check, by the SDC
Latency                     constant, at most 14 core cycles    10 cycles                   make check-latency at
                            (10 unless a fix needs more)                                    both periods
==========================  ==================================  ==========================  ========================

Channels, receiver wires, IR drop, scan, DETECTED within 16 fabric cycles
and the cell list keep release 1.3's bars. Mutants and coverage keep
release 1.0's bars. The crossing bounds of both levels are one core period
(a Gray pointer or a held word settles within one cycle of its
destination), so they follow the period to 6.010 ns. The sign-off's bench,
gate simulation, mutants and power were to take the core period from the
design description, which the bench reads as its core period; at 6.010 ns
the locked bench fails two runs for a fault of its own, so only the power
workload takes 6.010 ns, from the sign-off configurations (section 5).
The locked benches that keep 7.142 ns of their own are run again at
6.010 ns beside them (section 5.2).

2. Release 1.3 at 6.010 ns
==========================

2.1 Method
----------

Release 1.3's final layouts (the layout runs r13-ch-1 and r13-top-2, as
make layout-1.3 rebuilds them to their digests) were timed at 6.010 ns at the slow corner in the
functional mode, with release 1.3's constraints otherwise unchanged and
the crossing bounds at one core period. Each level was timed alone with its
extracted parasitics, the top with the partition's slow timing view, and
the block flat from both netlists (make study-period study-clock
STUDY_ROOT=build/releases/1.3 STUDY_PERIOD=6.010 STUDY_FROM=7.142, with
scripts/period_study.tcl, scripts/period_study.py and
scripts/clock_study.tcl). Every failing endpoint's worst path is
grouped by the modules of its start and end. The delay of each group's
worst path is split into cells (logic, with the launching flop's
clock-to-output), wire and repeaters (the wires' delay and buffers and
delay cells), and the clock path that the launch and capture do not share
(launch arrival less capture arrival less the pessimism removed on the
common part). Logic depth counts the logic cells after the launching flop.
Scan shift runs at 40 ns, so the shift mode was not timed again.

The partition fails at 7 endpoints by at most 0.107 ns, the top at 729 by
up to 0.823 ns, and the flat block at 756 by up to 0.823 ns. The sample and
fabric clocks keep over 2 ns.

2.2 Partition
-------------

The partition's failing groups are given in the following table.

================  ================  =======  =====  =====  ===========  ===========  ===========
Start             End               Worst    Ends   Depth  Cells        Wire and     Clock, not
                                    (ns)                   (ns, %)      repeaters    common
================  ================  =======  =====  =====  ===========  ===========  ===========
(own)             u_filter           -0.107      6     17   3.86  69%    0.91  16%    0.80  14%
u_delay_line      u_filter           -0.021      1     22   4.12  75%    0.70  13%    0.65  12%
================  ================  =======  =====  =====  ===========  ===========  ===========

Both groups end in the matched filter. The first starts at the code
registers beside the north pins (port_code_neg), whose clock arrives
2.35 ns after the pin against 1.48 ns at the filter's sum registers; the
code registers sit behind their own clock gate at the far end of the tree.

2.3 Top
-------

The top's failing groups are given in the following table. A partition pin
as an end is timed by the partition's view, whose setup arc holds the
partition's own clock latency, so the clock column there compares the top's
register with the partition's clock pin.

================  ================  =======  =====  =====  ===========  ===========  ===========
Start             End               Worst    Ends   Depth  Cells        Wire and     Clock, not
                                    (ns)                   (ns, %)      repeaters    common
================  ================  =======  =====  =====  ===========  ===========  ===========
u_beam_bank       u_beam_bank        -0.823    428     29   5.41  86%    0.21   3%    0.66  11%
u_sequencer       u_channel3         -0.817     12      0   0.00   0%    3.42  56%    2.69  44%
u_detector        u_result_link      -0.804     12      1   0.34   5%    5.12  82%    0.82  13%
u_result_link     u_result_link      -0.773     14      3   1.11  18%    4.07  65%    1.07  17%
port              u_channel3         -0.666      5      0   0.00   0%    4.19 100%   -1.40   0%
u_detector        u_detector         -0.658    155     17   2.20  36%    3.06  50%    0.85  14%
u_magnitude       u_detector         -0.425     58     29   4.68  80%    0.25   4%    0.92  16%
u_sequencer       u_sequencer        -0.359      2     12   2.88  49%    1.89  32%    1.07  18%
u_core_reset      u_result_link      -0.230     39      1   0.15   3%    4.72  81%    0.93  16%
u_magnitude       u_magnitude        -0.198      2      0   0.00   0%    4.33  76%    1.36  24%
port              u_result_link      -0.109      1      2   1.09  81%    0.26  19%   -2.93   0%
u_beam_bank       u_magnitude        -0.069      1      0   0.00   0%    4.17  75%    1.37  25%
================  ================  =======  =====  =====  ===========  ===========  ===========

Three causes stand out. The beam bank's rotation and antenna sums
(u_input to u_partial, 428 ends) and the magnitude into the best-beam
quadrant registers are 29 cells deep and fail on their logic alone once
the clock's share is taken. The paths to the result link, the receiver
buses' neighbours in the east column, and those along the strip
(u_detector, u_core_reset, the sequencer's group to the far partition) are
mostly wire: the worst, search_index to skid_window, is a chain of five
buf_2 repeaters at about 290 fF each, which the 7.142 ns layout never had
reason to upsize. Every register-to-register group also carries 0.66 to
1.37 ns of clock path that launch and capture do not share (section 3).
The port groups are the scan inputs in the functional mode, which only
reach scan inputs, and result_ready.

2.4 Flat
--------

Timed flat, the block fails at the same groups as the two levels alone,
with the sequencer's group to the far partition at -0.763 ns (5.01 ns of
wire to the partition's port registers, against the view's 3.42 ns to the
pin), each partition's code-to-filter path at -0.107 ns, and two more
paths near 0 (u_channel3 to scan_out at -0.056 ns, u_channel0 to the
transport at -0.016 ns). The flat table is in the study's output
(build/study/build_releases_1.3_6.010/flat_slow.rst).

3. The top's clock
==================

The top's core clock tree of release 1.3 was read from its final layout at
each corner with one corner loaded (scripts/clock_study.tcl). Its root
buffer (sg13g2_buf_16) stands at (112.8, 1,186.9) um at the west end of the
strip, and the clock port at (0, 395.1) um on the west edge. The tree has
2,355 cells over 15 levels from the port, 115 to 444 cells a level from
level 11 on; the 168 clock gate copies sit at levels 4 to 12. Arrivals at
the top's 10,271 registers and the partitions' clock pins are given in the
following table, with the 5% derates (late and early).

======  ================  ================  =================  ==========================
Corner  Registers, late   Registers, late   Registers, early   Partition clock pins, late
        min to max (ns)   mean (ns)         min (ns)           (ns)
======  ================  ================  =================  ==========================
slow    1.442 to 3.736    3.366             1.287              1.442 to 1.574
typ     0.966 to 2.448    2.219             0.858              0.966 to 1.098
fast    0.683 to 1.687    1.555             0.603              0.683 to 0.810
======  ================  ================  =================  ==========================

The first four levels carry the clock from the port to the strip on
buf_16 and buf_8 cells loaded with 180 to 285 fF each, 1.15 to 1.29 ns at
the slow corner. Below them two registers that exchange data part at once
(the common path of the worst reset path ends at level 3) and reach their
registers over 11 more levels, several of them buf_2 and buf_4 cells that
drive 5 to 13 fF, which the tree builder added to balance branches of
unequal length: gated branches behind the gate copies, and the far ends of
the strip, 4.4 mm from the root. The spread of 0.3 to 0.5 ns between such
branches, and 5% derate on each side of some 2 ns of unshared tree, are the
clock column of section 2.3.

4. Fixes and their estimates
============================

4.1 Planned fixes
-----------------

Each fix below was planned from the tables of sections 2 and 3, with its
estimated gain, before it was made. The first layout run at 6.010 ns
(r14-1, section 6) carried the new period alone, with synthesis and every
repair aiming at it, and the partition's two free rows of fix 2.

=====  ==================================  =================================  ==========================================
Fix    Cause (section)                     Change                             Estimated gain
=====  ==================================  =================================  ==========================================
1      wire: repeater chains sized for     none beyond the period: synthesis  the chain search_index to skid_window
       7.142 ns (2.3)                      and repair aim at 6.010 ns         from 5.12 ns to about 2 ns with buf_8
                                                                              cells; the result link, reset and
                                                                              detector groups close
2      routing: the partition's raw        two rows kept free beside each     no setup gain; the overflow of 25 tracks
       tracks overflowed by 25 in the      SRAM (halo 7.56 um)                in the gcells on the macros' edges goes
       gcells on the SRAMs' edges                                             to 0
       (r14-1's first route)
3      wire: the sequencer's read          the sequencer placed in the        read_group's 3.4 ns of wire to the far
       controls run 4 mm from the west     middle region of the strip with    partition to about 1.7 ns
       column to the far partition (2.3)   the core reset flop
4      clock: the top's tree priced at     the top's clock nets above the     the trunk's RC of 1 mm nets to a quarter;
       Metal2's 2.49 ohm/um, balanced      leaves on Metal4 and Metal5, and   insertion delay about 0.5 ns shorter,
       on that estimate, and 0.34 ns       the tree built on their RC         and the spread once extracted back
       apart once extracted (3)                                               towards the tree stage's 0.18 ns: 0.2 to
                                                                              0.4 ns on every register-to-register
                                                                              group
5      clock: gated against free          the place-and-route tool's own      0.1 to 0.3 ns where gated branches
       branches balanced coarsely (3)      evening of the standing tree       exchange data
6      logic: the beam bank's R+7 stage    pre-adds or pair sums moved        about 10 of 34 cells, 1.2 to 1.4 ns at
       34 cells deep, the magnitude into   across the neighbouring            0.14 ns a cell; the best beam 28 cells
       the best beam 28, the lead search   registers, latency from FIFO read  to about 20, 1.1 ns
       16 (r14-1)                          to beam magnitude kept at 10
=====  ==================================  =================================  ==========================================

The fixes are at four causes: wire (1 and 3), routing (2), the clock tree
(4 and 5) and logic depth (6). A bench change and the RTL changes that the
locked bench needs at the new period are in section 5.

5. Benches at 6.010 ns
======================

5.1 The locked bench
--------------------

The sign-off command runs the locked top-level bench with the design
description's first clock as the bench's +period_ns. With core_clk at
6.010 ns there, on the RTL of commit 8369dde, the bench passed 15 of its 17
items and failed two runs, which pass at 7.142 ns, as follows.

::

    fail run/test=reset_core: BENCH FAIL: first access after a core reset waited 2 and 0 cycles
    fail run/test=slow_clocks: BENCH FAIL: detection at 65717.581 ns raised no irq

In reset_core, core_rst_n is released 0.2 ns after a fabric edge and a read
of STATUS starts in that cycle, which must take no wait state. The block's
ahb_hreadyout was 1 at every fabric edge of the access. The two waits came
from the bench's model of a second slave on the bus, whose ready the bench
ANDs into ahb_hready and whose wait states (0 to 3) are drawn at random:
the idle cycle before the read carried a transfer to that slave, which
answered with three wait states. How many draws precede the reset depends
on how often the bench polls STATUS, which follows the core period. In
slow_clocks (fabric clock at 250 ns) two detections went into one status
snapshot, and the handler's W1C of the previous detection, held over one
edge by the other slave's wait states, took effect at the edge of the
capture. The event then wins (interface specification, section 7), so
DETECTED and irq stay high, and the bench's demand for an irq rise after
each detection is not met. The specification does not give a rise in that
case.

The runs that check a first access or the slow fabric clock were repeated
at every core period from 5.90 to 7.30 ns in steps of 0.01 ns, on a copy of
the bench built outside the tree, and again on a second copy in which the
other slave takes no wait state but every random draw is kept. The results
are given in the following table.

============  ===========================  ===================================
Run           Bench as locked              Other slave without wait states
============  ===========================  ===================================
reset_core    122 of 141 pass              141 of 141 pass
slow_clocks   138 of 141 pass              141 of 141 pass
reset_sample  77 of 141 pass               141 of 141 pass
============  ===========================  ===================================

reset_core also fails at 7.07 ns, and reset_sample fails at 64 periods with
the same first-access message, 7.14 ns among them; it passes at 6.010 and
7.142 ns by its draw. In every failing run of reset_core the block's
ahb_hreadyout stayed 1 after the release. The RTL meets the specification
in both runs and is left unchanged. The bench's first-access check counts
the bus's waits where it should count the block's, and its slow-clock
check does not allow for a W1C that meets a capture. The locked bench and
its pending list cannot be changed here, so the two runs stay failing at
6.010 ns.

5.2 Runs at the release's period
--------------------------------

The sign-off's bench, gate simulation, coverage and mutants therefore keep
the design description's 7.142 ns, at which every run passes and which
continuous integration runs. The power runs take 6.010 ns from the
sign-off configurations' workload (+period_ns=6.010, which the bench reads
first). The project's own runs at the release's period are given in the
following table (make CORE_PERIOD from the top's constraints).

==========================  ============================================  =============================
Run                         Result at 6.010 ns                            Bench
==========================  ============================================  =============================
make check-bench-period     10 of 12 runs pass; reset_core and            locked top-level bench, all
                            slow_clocks fail as in section 5.1 (the same  12 runs
                            lines and times); FAIL, listed

make check-latency-period   10 core cycles, constant over 744 reads, 54   locked latency bench, core
                            after a stall (limit 14)                      period from a package copy
make check-reset-x-period   no unknown in 501 core samples over 3,011 ns  locked four-state reset bench
                            after release                                 
==========================  ============================================  =============================

6. Layout runs
==============

6.1 Runs
--------

Every run built both levels from synthesis to the ECO stage (make
views-channel eco-top, about 7 minutes on 4 and 8 threads). The runs repeat
exactly: r14-1 built again gave the same figures. Runs r14-d1 to r14-d4
tried the RTL changes in a separate tree on r14-1's flow. The top's setup
at each stage is given in the following table, at the slow corner on each
stage's own estimate (placement with ideal clocks, then propagated; the
ECO stage on the extraction), with its failing ends after the ECO stage.

=======  ======================================  =======  =======  =======  =======  =======  =====
Run      Change                                  Place    Tree     Route    Final    ECO      Ends
=======  ======================================  =======  =======  =======  =======  =======  =====
r14-1    6.010 ns, synthesis and repair at it;   -1.470   -0.266   -0.380   -0.680   -0.238   170
         partition halo of two rows (fixes 1,
         2)
r14-2    r14-1 with the sequencer in the middle  -0.929   -0.258   -0.564   -0.456   -0.495   202
         region (fix 3)
r14-3    r14-1 with the top's clock nets on      -1.470   -0.245   -0.168   -0.315   -0.450   150
         Metal4 and Metal5 and their RC (fix 4)
r14-d1   r14-1 with the beam bank change (fix    -0.325   -0.060   +0.084   +0.192   +0.283   0
         6)
r14-d2   r14-d1 with the best of four beams      \-       \-       \-       \-       -0.030   1
         from all six comparisons
r14-d3   r14-d2 with the lead search's limits    \-       \-       \-       \-       -0.516   232
         one cycle early, masks with reset
r14-d4   r14-d3 with plain masks                 \-       \-       \-       \-       -0.989   184
r14-4    r14-d1 in the main tree (commit         -0.325   -0.060   +0.084   +0.192   +0.283   0
         93de08f)
r14-5    r14-4 with the ECO stage's slew splits  -1.489   +0.258   -0.165   -0.111   +0.083   0
         (section 6.2)
=======  ======================================  =======  =======  =======  =======  =======  =====

Fix 5, the place-and-route tool's own evening of the tree, was tried twice
on r14-1's tree stage, once to even the tree and once with 0.30 ns of skew
allowed on purpose. Both rounds changed no cell: on the tree stage's
estimate the tree was within its limit (0.169 ns against 0.150 ns plus
routing reserve), and the spread that the extraction finds does not exist
yet there. It was not kept.

6.2 Causes
----------

Fix 1 closed every wire group of section 2.3: in r14-1 the result link,
the reset and the detector's wire paths met, and the partition met at
+0.339 ns. Fix 2 took the partition's raw overflow from 25 (29 with a
placement driven by routes as well) to 0. What was left at the top was
logic depth, the beam bank at 34 cells, the lead search at 16 and the
magnitude into the best beam at 28, each with 0.6 to 0.9 ns of unshared
clock path, and the sequencer's group to the far partition at -0.025 ns.

Fix 3 took the sequencer's group out, but the new middle region moved the
reset flop's loads and the configuration crossing's registers 2 mm apart,
and four new wire groups appeared (-0.495 ns). Fix 4 moved the top's
clock wires to Metal4 and Metal5 without changing the mean insertion delay
(3.24 against 3.32 ns at the slow corner after the ECO stage) or the
clock's share of the worst paths (0.60 to 0.85 ns): the insertion delay
lies in the tree's 15 levels of cells, not in its wires. Neither was kept.

Fix 6 in its first form (r14-d1, r14-4) closed the top: R+7 fell from 34
to 28 cells and R+8 from 21 to 20, with 5,590 synthesized cells and 176
flops fewer, and setup after the ECO stage came to +0.283 ns with no
failing end. The other two logic changes each passed their own checks,
but every netlist change moved the top by about 0.5 ns through placement
and the tree, and with them the top missed again (r14-d2 to r14-d4), so
they were not kept. The best of four beams and the lead search keep
release 1.3's RTL, and both met in r14-4.

Run r14-4's top passed the sign-off's setup and hold (+0.396 and +0.038
ns with --only timing) but failed its electrical check: four reset pins of
u_detector.u_best_beam.u_best at 2.323 ns against the 2.257 ns limit. The
ECO stage's last design repair had added a buffer for load on that reset
net beside its driver at the strip's east end, 2 mm from the four
registers, and the stage timed the new net without a wire, since it had
none extracted yet. The ECO stage now times the nets of its repairs on the
placement's estimate and gives load pins over the slew limit a buffer at
their centre (none were needed in r14-5). The ECO stage's change also
changed the partition's ECO result slightly, and with it the top's
placement: r14-5's top met at +0.083 ns after the ECO stage, and at
+0.244 ns setup and +0.040 ns hold with sign-off's --only timing, its
electrical check passing.

6.3 Release 1.4's layouts
-------------------------

Run r14-5 is release 1.4's layout at both levels. Its figures after the
ECO stage are given in the following table, with release 1.3's final runs
at 7.142 ns beside them.

==========================  ========================  ========================
Figure                      Release 1.4 (r14-5)       Release 1.3 (r13-ch-1,
                            at 6.010 ns               r13-top-2) at 7.142 ns
==========================  ========================  ========================
Partition setup, slow       +0.339 ns                 +0.756 ns
Partition hold, fast        +0.069 ns                 +0.098 ns
Partition hold cells        180, 0.66% of cell area   246, 0.95%
Top setup, slow             +0.083 ns                 +0.254 ns
Top hold, fast              +0.006 ns                 +0.018 ns
Top hold cells              286, 0.36% of cell area   188, 0.16%
Top insertion delay, slow   3.524 ns mean, 3.411 to   3.3 to 3.5 ns
                            3.777 ns
Top cell area (no fill)     1,051,525 um2             1,124,993 um2
Global route overflow       0 and 0                   0 and 0
Slew, load, fanout misses   0 and 0                   0 and 0
Power, route stage          38.96 mW partition,       stage estimate, see
estimate (6.010 ns)         206.95 mW top with four   release 1.3's record
                            partitions
==========================  ========================  ========================

The stage power estimate reads the partition about 10% low and the top
about 25% high against sign-off (release 1.3's record, section 6.2), so
the sign-off figures of section 7 are the release's.

7. Sign-off runs
================

7.1 Whole runs
--------------

Release 1.4's whole runs were made at commit 32272a0 with make
signoff-whole COMMIT=32272a0 SIGNOFF_FLAGS=--record, which makes a clean
worktree of the commit under build/whole with an empty build and runs make
signoff there, so that nothing in the working tree can reach a running
check. Both levels were built again from the RTL there, to the same DEFs
and GDS as r14-5 in the working tree, and release 1.3's layouts were built
from its release commit for the frozen checks. Both runs included the kit's
extra DRC rules. Their verdicts are given in the following lines.

::

    PASS  frozen       3 of 3 items passed, 59 s
    PASS  drc          3 of 3 items passed, 697 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS acq_channel: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  slack        42 of 42 items passed, 210 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  drc          3 of 3 items passed, 3815 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record
    check-own: PASS (14 of 14 checks)

The partition met setup at +0.499 ns and hold at +0.074 ns, drew
37.383 mW on the workload at 166.4 MHz (goal 50.0 mW) and dropped 0.090%
on VDD and 0.105% on VSS. The top met setup at +0.244 ns and hold at
+0.040 ns, its worst slew was 1.824 ns and its worst load 221 fF against
2.257 ns and 270 fF, the block drew 195.66 mW (goal 258.0 mW; the top
alone 46.13 mW) and the top dropped 0.099% and 0.149%. The extra DRC
rules (862) found no marker at either level. The project's checks in the
same root gave flat timing at +0.083 ns setup and +0.006 ns hold, hold
cells at 0.66% and 0.36%, both levels' IR drop added at 0.254% on VSS, and
every chain shifting at its length. The recorded figures are in
runs/signoff.csv and the lines in runs/release_signoff_1_4.rst.

7.2 Release run
---------------

The release run was made in a fresh clone with an empty build. At commit
c84de49 it built both levels from the RTL (make views-channel eco-top,
final DEF and GDS equal to the whole runs') and release 1.3 from its
release commit (make layout-1.3). The clone was then brought to commit
f3e2645, which adds only the whole runs' recorded figures in runs/, and
make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12 ran there with those
layouts. It gave SIGNOFF PASS for the partition (31 checks, record
included) and the top (32 checks, record and levels included), and the
project's own checks (14 of 14, flat timing +0.083 ns setup and +0.006 ns
hold) and the cell-list check (18 files) passed. make check-releases in
the same clone then rebuilt releases 1.0 to 1.3 to all 16
recorded digests, and make handoff wrote 37
files with their manifest, each traced to commit f3e2645.

8. Glitch power of release 1.3's partition
==========================================

The glitch power of release 1.3's final partition (r13-ch-1, the ECO
stage's netlist with its DEF and typical SPEF) was estimated with
``make glitch-channel``. The bench's workload test runs on release 1.3's RTL
(commit c445cb6) with a recorder bound into every acq_channel instance,
which writes the partition's clock edges, every change of its inputs and
its outputs at each falling core clock. The recorded ports of each antenna
then drive the partition netlist twice, once without cell delays and once
with an SDF that the timer writes at the typical corner from the layout's
SPEF, without the variation derates. Inputs follow their recorded change by
2.9 ns, which is past the clock insertion (at most 1.12 ns at the typical
corner) and inside the port budgets. Activity is counted over the bench's
first two steady windows, and the power of every cell is computed from each
run's activity at the typical corner. The difference between the two runs
is the glitch power.

Every run of the four antennas gave the RTL's outputs at every falling
core clock of the window (1,112 edges at 7.142 ns, 1,328 at 6.010 ns). At
7.142 ns, each run with delays moved the FIFO status by one edge once, at a
synchronizer, which the check accepts. Without delays the partition reads
39.175 mW over the two windows, 1.0% above sign-off's 38.771 mW over 130
windows, and each group lies within 4.4% of the sign-off's power of the
same cells.

The cells are split into four groups. The tap selection is the logic fed
only by the delay line's slot registers and newest_slot that reaches a cell
outside the delay line (4,423 cells: the 4:1 selection of the 30 newest taps
and the buffers of the beats' nets that feed it). The matched filter is
every u_filter cell and all logic whose loads lie in it (6,129 cells). The
clock network is every cell that the clock ports reach through buffers and
clock gates. The rest holds all other cells, the SRAMs and fillers
included.

8.1 Results at 7.142 ns
-----------------------

The results at release 1.3's core period are given in the following table,
as the mean of the four antennas (window 10,235.7 to 18,177.6 ns). Toggles
are those of the output nets of the group's logic cells over the window.

=====================  ==========  ===========  ==========  ==========  =============  ==============
Group                  Zero delay  With delays  Difference  Difference  Toggles, zero  Toggles, with
                       (mW)        (mW)         (mW)        (%)         delay          delays
=====================  ==========  ===========  ==========  ==========  =============  ==============
tap selection          3.079       3.194        +0.115      +3.7        1,402,405      1,486,311
matched filter         5.052       7.450        +2.398      +47.5       1,665,251      2,841,008
clock network          5.427       5.428        +0.001      +0.0        711,302        711,400
rest of the partition  25.617      26.217       +0.600      +2.3        619,057        790,511
partition              39.175      42.289       +3.114      +7.9        4,398,016      5,829,230
=====================  ==========  ===========  ==========  ==========  =============  ==============

The partition's glitch power is 3.11 mW, 8.0% of the signed-off 38.771 mW,
and the four antennas lie between +3.10 and +3.13 mW. The matched filter
carries 2.40 mW of it, and 0.78 mW of that is internal power of the
filter's registers, whose inputs toggle more often. Its logic nets toggle
1.71 times as often with delays as without, where release 1.2's estimate
found 1.40 (Release 1.3: power recovery, section 3). That is consistent
with the filter's inputs now arriving through the selection's AND-OR logic
rather than from registers, but the two estimates group the cells
differently, and this run does not separate the causes. The tap selection
itself adds only 0.115 mW (3.7%). The rest of the partition adds 0.60 mW,
0.36 mW of it in registers and the SRAMs.

8.2 Results at 6.010 ns
-----------------------

The same layout with the bench at +period_ns=6.010 (window 10,116.1 to
18,097.3 ns) gives the figures in the following table.

=====================  ==========  ===========  ==========  ==========  =============  ==============
Group                  Zero delay  With delays  Difference  Difference  Toggles, zero  Toggles, with
                       (mW)        (mW)         (mW)        (%)         delay          delays
=====================  ==========  ===========  ==========  ==========  =============  ==============
tap selection          3.093       3.212        +0.119      +3.9        1,414,110      1,500,456
matched filter         5.094       7.542        +2.448      +48.1       1,680,712      2,869,731
clock network          5.443       5.444        +0.002      +0.0        739,388        739,604
rest of the partition  22.521      23.140       +0.619      +2.7        628,480        803,366
partition              36.150      39.339       +3.189      +8.8        4,462,689      5,913,157
=====================  ==========  ===========  ==========  ==========  =============  ==============

The glitch power hardly changes with the period, because the datapath runs
at the read rate, which the sample clock sets. The zero-delay figure falls
by 3.0 mW, mostly in the SRAMs (11.68 to 8.50 mW), whose counted power
follows the square of the read duty (Release 1.3: power recovery, section
2.4), and the read duty falls from 89% to 75% of core cycles.

8.3 What the estimate leaves out
--------------------------------

Only the typical corner with nominal delays was simulated, over two
windows of one workload (W = 4, one code). The simulator drops pulses
shorter than a cell's delay, and partial swings are not counted, so the
figure is low rather than high. All inputs arrive 2.9 ns after their edge,
so skew between the partition's ports is not modelled. The simulator
applied 66,756 of the SDF's 70,308 timing checks, 3,612 of which belong to
the SRAMs, and the memory model kept its own 1 ns holds where an entry was
not applied. The layout's paths do not meet those holds (about 44,000
reports a run at the SRAMs, beside 32 setup reports at the FIFO
synchronizers' first flops). The simulator only reports them and leaves the
data alone, as the output check confirms. Power is computed with the ECO stage's
SPEF, not sign-off's own extraction. The top, with its beam bank, was not
estimated for release 1.3. Release 1.2's +3.98 mW for the beam bank stands
unmeasured, and four partitions add about 12.5 mW that sign-off's block
figure of 201.90 mW does not contain.

8.4 Runs and inputs
--------------------

The root build/glitch/r13 holds ``git archive c445cb6 design.json designs
rtl tb constraints tests/cases`` and the partition's ECO-stage netlist, DEF
and SPEF in build/acq_channel/eco. The figures above come from the
following commands, the second with GLITCH_PERIOD_NS=6.010 and
GLITCH_DIR=build/glitch/r13_6010. ``make glitch-channel-fault`` on the
first run passed: the comparison refused a netlist with one output net
renamed, and the output check refused a replay with one data bit flipped.

::

    make glitch-channel GLITCH_ROOT=build/glitch/r13 GLITCH_DIR=build/glitch/r13_7142 \
      GLITCH_PERIOD_NS=7.142 GLITCH_REFERENCE_POWER=POWER_TSV
    make glitch-channel-fault GLITCH_ROOT=build/glitch/r13 GLITCH_DIR=build/glitch/r13_7142 \
      GLITCH_PERIOD_NS=7.142 GLITCH_REFERENCE_POWER=POWER_TSV

POWER_TSV is power/instances.tsv of release 1.3's whole sign-off run of the
partition (r13-ch-1), kept outside the repository; its digest is in the
table below. The layout's digest equals release 1.3's recorded one.

The inputs' SHA-256 digests are given in the following table. Every run
folder keeps the full list, the RTL included, in inputs.sha256.

========================================  ================================================================
Input                                     SHA-256
========================================  ================================================================
netlist (acq_channel.v)                   47af99d3d69ec7ef155fbae1eb2ccf4c8d39736dadee3cd85f6cfba2424bae16
layout (acq_channel.def)                  4a56be1331212dca799c4e3dd43b66c8ac39c95b8a02c3145d0fe14fc2a9625d
parasitics, typical (acq_channel.spef)    4a6bf41cc902e53ec295d5b865667463b4b0f28e870f7d114edab6ed81449106
constraints (acq_channel_func.sdc)        d5f53fef7f935933391731ba082961beccc351b79ae5d792b0d287ba1f43c506
bench (acq_top_tb.sv)                     05a100b81cfc398a8555dceb4946cab32445102d996645e77cb9a9ff76c6213f
bench package (acq_bench_pkg.sv)          3f68a5a4d13de5da4d6e0a27c9d84821ac1c465582157884da38728dbf800e6b
design list (design.json)                 1a5678fc97317dd47d25c421902d5ba1eaccc5529248956817b4ed2b1e4923ed
sign-off power by cell (instances.tsv)    b8fb92900a1217b6daa629260787428a8ad9476a78d55307ce5f37031c6d1ea4
========================================  ================================================================

9. Open items
=============

The following were not done or not met in release 1.4.

- The locked bench fails reset_core and slow_clocks at 6.010 ns for wait
  states of its own second bus slave (section 5.1; design review, C2).
  The sign-off's bench, gate simulation, coverage and mutants run at the
  design description's 7.142 ns, and reset_core's later checks are not
  judged at 6.010 ns. make check-bench-period lists the two failures.
- The top's insertion delay stays 3.3 to 3.8 ns at the slow corner, and
  0.6 to 0.9 ns of unshared clock path stood in every register group of
  r14-1. A trunk designed for the strip was not built: fix 4 moved the
  clock wires to Metal4 and Metal5 with no change in insertion delay, and
  the tool's own evening of the tree changed no cell (sections 6.1 and
  6.2).
- Two RTL changes, the best of four beams from six comparisons and the
  lead search's limits one cycle early, passed their checks but moved the
  top's placement into misses (r14-d2 to r14-d4), and were not kept.
- Each netlist change moved the top's worst slack by about 0.5 ns through
  placement and the tree, so the top's margins (+0.244 ns setup, +0.040 ns
  hold, +0.006 ns flat hold) rest on this layout.
- The glitch estimate covers the partition (section 8); the beam bank's,
  +3.98 mW in release 1.2, was not estimated again.
- The design review's C3 figures are corrected; the top's constraints
  still describe the scan ports' 4.4 mm path in release 1.0's figures.
- Release 1.3's open items stand: the partition's start at 55.2% on the
  kept outline, the SRAM inputs at 100% of their own slew limit, the
  stage power estimate's offsets, the partition's write-enable mutant that
  only make check-sram-writes catches, and r12-top-9's whole run, whose
  levels check was not run again in release 1.2's own root.
