.. ============================================================================
.. release_1_3.rst : release 1.3 power breakdown, estimate and runs
.. ============================================================================

=====================================
Release 1.3: power recovery
=====================================

1. Targets
==========

Release 1.3 is a power recovery of release 1.2 on the same outline, pins,
function, register map and latency. The locked limits and every requirement
of the specification stand. The targets of this release were set before its
first layout run, as the following table gives, and each stands as a goal
of a sign-off configuration or as a bar of one of the project's checks.

==========================  ==================================  ==========================  ========================
Target                      Release 1.3                         Release 1.2                 Held by
==========================  ==================================  ==========================  ========================
Power, workload, typical    at most 258.0 mW for the block      287.07 mW                   goal power_mw (acq_top)
Power, one partition        at most 53.0 mW (section 4.3)       60.64 mW                    goal power_mw
                                                                                            (acq_channel)
Outline                     die 4,511.52 x 1,504.44 um,         as release 1.3              [frozen] outline (both
                            partition 1,034.88 x 1,156.68 um                                levels)
Pins                        release 1.2's ports, edges and      as release 1.3              [frozen] ports and
                            pin order at both levels                                        pin_order (both levels)
Setup, top, slow corner     at least +0.234 ns                  +0.589 ns                   goal (acq_top)
Hold                        met at every corner in both modes,  +0.044 ns, flat +0.013 ns   sign-off slack,
                            flat timing included                                            make check-flat
Hold cells                  at most 2.0% of the top's cell      1.15% and 0.49%             make check-hold-share
                            area, 1.53% of the partition's
Electrical margin           slew and load of data nets within   2.489 of 2.507 ns, 597 of   sign-off electrical
                            90% of the Liberty limits           600 fF at the top           check, by the SDC
Latency                     10 core cycles, constant            10 cycles                   make check-latency
Gated branches              arrival spread of branches that     not recorded                each layout run's tree
                            exchange data, recorded                                         stage report
==========================  ==================================  ==========================  ========================

Channels, receiver wires, IR drop, scan, DETECTED within 16 fabric cycles
and the cell list keep release 1.2's bars. Mutants and coverage keep
release 1.0's bars. A goal missed after three different, well-founded
attempts stays listed as pending with its best figure and its cause.

2. Power of release 1.2
=======================

2.1 Run and method
------------------

Release 1.2's power is taken from the whole sign-off runs of its final
layouts, r12-ch-6 and r12-top-9, on release 1.3's first commits (run table,
rows r12-ch-6 and r12-top-9 of 2026-12-22). The sign-off command runs the
bench's workload test on the final netlist without cell delays, counts the
activity of the steady windows (10,232 to 526,849 ns) and reports power at
the typical corner with extracted parasitics. Each partition counts at the
top with its own run's figure.

The workload runs windows of 4 symbols (WINDOW.LENGTH 3) with the code
CODE_POS 0x04742E20 and CODE_NEG 0x12084081 (ten +1 and six -1 elements),
130 windows in steady RUN with result_ready high. The FIFOs are read on
124.8 / 140 = 89.1% of core cycles, and the partitions stream on one read
in four.

The tables below are printed by scripts/power_breakdown.py from the run's
per-instance table (power/instances.tsv) and the final netlist. A cell that
synthesis or repair left without a module prefix counts with the module of
the nearest named cell that it drives. The groups follow the cells: clock
buffers and clock gates, flip-flops, SRAM macros, port buffers, and the
rest as combinational logic. At the top, partition inputs are the top's
cells that drive only the partitions' pins. Each table adds up to the
sign-off's figure to within 0.001 mW (a part under 1 uW is left out), and its groups agree with the sign-off's own split (clock
8.186 mW and sequential 31.751 mW in the partition) to within 0.2%.

2.2 Partition
-------------

The partition's 60.639 mW are split by group in the following table.

=========================  =========  =========  =========  =========  =========
Group (mW)                  Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
registers                     29.171      2.629     0.0028     31.803      52.4%
SRAM macros                   16.608      0.013     0.0005     16.621      27.4%
clock network and gates        3.758      4.427     0.0003      8.186      13.5%
combinational logic            1.508      2.342     0.0014      3.851       6.4%
port buffers                   0.072      0.106     0.0000      0.178       0.3%
sum                           51.117      9.517     0.0050     60.639     100.0%
=========================  =========  =========  =========  =========  =========

The same power is split by module in the following table.

===========================  =========  =========  =========  =========  =========
Module (mW)                   Internal  Switching    Leakage      Total      Share
===========================  =========  =========  =========  =========  =========
delay line                      22.994      2.032     0.0023     25.028      41.3%
accumulator and SRAM bank       18.467      0.581     0.0008     19.049      31.4%
clock trees                      3.738      4.412     0.0003      8.150      13.4%
matched filter                   2.989      1.662     0.0009      4.651       7.7%
sample FIFO                      2.280      0.271     0.0005      2.552       4.2%
port buffers                     0.170      0.554     0.0001      0.723       1.2%
port registers                   0.468      0.006     0.0001      0.474       0.8%
resets                           0.012      0.000     0.0000      0.012       0.0%
sum                             51.117      9.517     0.0050     60.639     100.0%
===========================  =========  =========  =========  =========  =========

The delay line's 2,904 flip-flops (121 beats of 24 bits) are 41% of the
partition. All of them are clocked on every read, so their internal power,
68.6 fJ a flop and read with the data, is most of it. Of the clock trees,
4.94 mW lie below the delay line's gate. The three SRAMs draw 5.54 mW each.

2.3 Top
-------

The top's own 44.519 mW are split by group and by module in the following
two tables. The four partitions add 4 x 60.639 = 242.556 mW, for a block of
287.075 mW (84.5% in the partitions).

=========================  =========  =========  =========  =========  =========
Group (mW)                  Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
registers                     23.367      2.159     0.0075     25.533      57.4%
clock network and gates        5.064      6.019     0.0012     11.084      24.9%
combinational logic            2.129      5.684     0.0059      7.819      17.6%
port buffers                   0.054      0.029     0.0001      0.083       0.2%
sum                           30.614     13.890     0.0147     44.519     100.0%
=========================  =========  =========  =========  =========  =========

=========================  =========  =========  =========  =========  =========
Module (mW)                 Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
beam bank                      9.441      3.670     0.0055     13.117      29.5%
clock trees                    4.977      5.998     0.0012     10.976      24.7%
detector                       6.058      1.157     0.0033      7.218      16.2%
magnitude                      4.639      0.678     0.0028      5.319      11.9%
transport                      1.665      2.142     0.0003      3.807       8.6%
registers and sequencer        1.882      0.043     0.0007      1.926       4.3%
result link                    1.835      0.003     0.0004      1.838       4.1%
partition inputs               0.050      0.145     0.0000      0.195       0.4%
port buffers                   0.057      0.055     0.0001      0.112       0.3%
code copies                    0.010      0.000     0.0002      0.010       0.0%
sum                           30.614     13.890     0.0147     44.519     100.0%
=========================  =========  =========  =========  =========  =========

The top's clock trees hold 2,181 buffers for 10,577 flip-flops, and reach
the registers 3.3 to 3.9 ns after the clock pin at the slow corner. The
beam bank, magnitude and detector registers already load only for streamed
groups, one read in four on the workload.

2.4 What the figure leaves out
------------------------------

Glitch power is not in the figure, because the workload is simulated
without cell delays (section 3).

The SRAMs' figure counts each access from the probabilities of the macro's
enable pins taken one by one. A read needs A_MEN and A_REN, which are one
net, so it counts with the square of its duty (0.669 squared), and a write
with the square of 0.891. Counted by the Liberty's access energies (26.01 pJ
a read and 33.45 pJ a write at the typical corner), the same accesses would
draw 6.8 mW a macro in place of 5.54 mW. A measure that lowers an enable's
duty therefore lowers the signed-off figure by more than the energy that it
saves, and both are given in section 4.

Shift-mode power and the power of other windows are not measured. The
partition's datapath runs at the read rate for every window length, while
the top's datapath runs at the stream rate, four times the workload's at
one symbol and a quarter of it at sixteen.

3. Glitch power
===============

Glitch power was estimated for the matched filter and the beam bank by gate
simulation of release 1.2's final netlists, once with the delays of the
layout (an SDF written by the timer at the typical corner from the typical
SPEF, without the variation derates) and once without delays, over two
steady windows of the workload (10,232 to 18,174 ns). The ports of each
partition, and the partitions' outputs at the top, were recorded from the
RTL's workload run and replayed 3.5 ns after each clock edge. The
zero-delay runs match the RTL's outputs, and their power is within 3% of
the sign-off's. Power was then computed from each run's activity at the
typical corner, and the difference is the glitch power. The results are
given in the following table.

=============================  ============  ===========  ===========  ==========
Block                          Toggle ratio  Zero delay   With delays  Glitch
=============================  ============  ===========  ===========  ==========
Matched filter, one partition  1.40          5.62 mW      6.96 mW      +1.34 mW
Matched filter, four                                                   +5.36 mW
Beam bank                      1.70          15.80 mW     19.78 mW     +3.98 mW
=============================  ============  ===========  ===========  ==========

The toggle ratio is that of the logic nets, with delays against without.
Together the two blocks add about 9.3 mW, 3.3% of release 1.2's figure, and
about 38% of it lands on register inputs as internal power. The simulator
drops pulses shorter than a cell's delay and partial swings are not
counted, so the figure is low rather than high. Cells whose outputs also
feed other modules are left out of both runs, and only one corner and two
windows were simulated. The recording and replay harness of this estimate
is not kept in the repository. None of release 1.3's measures changes the
matched filter's or the beam bank's logic. The delay line's tap selection
of release 1.3 stands in front of the filter and changes its select on
every read, and its glitch power was not estimated.

4. Measures and their estimates
===============================

4.1 Candidates
--------------

Each candidate measure was estimated from the tables of section 2 before it
was made, as the following table gives. The savings are for the block on
the workload (W = 4), with W = 1 and W = 16 where they differ. A flop
clocked with unchanged data costs 43.5 fJ a cycle in the partition's table
(the 62 code port registers, 0.378 mW at 140 MHz), and a delay line flop
68.6 fJ a read with its data. The SRAM savings are given both as the
sign-off counts them and by access energy (section 2.4).

====  ===========================================  =================  ===============  ==============  ==========
No.   Measure                                      Block saving       Other windows    Area            Made
====  ===========================================  =================  ===============  ==============  ==========
P1    Delay line in banks written in turn, taps    49 mW (two         the same         +14,300 um2 a   yes, four
      through a multiplexer, one gate a bank       banks), 73 mW                       partition (two  banks
                                                   (four)                              banks),
                                                                                       +42,800 (four)
P2    No SRAM write on a window's last symbol      19.5 mW counted,   W = 1: 44.6      none            yes
                                                   12.5 mW by         mW counted;
                                                   energy             W = 16: 5.4
P3    Narrow SRAM word on the first write and      8.3 mW             W = 1: none      +900 um2 a      no
      the second read                                                                  partition
P4    FIFO storage on four gated clocks            7.4 mW             the same         +380 um2 a      no
                                                                                       partition
T1    Top's window-end registers on gated clocks   about 5 mW         the same         -5,000 um2      no
      (result link, sequencer, detector, search)
T2    Top's clock gates copied to their register   about -0.6 mW      the same         +1,100 um2      yes
      clusters (section 4.2)                       (a cost)
P5    Partition code registers on a gated clock    2.4 mW             the same         +100 um2 a      no
                                                                                       partition
T3    Antenna sums in a ring buffer at the top     3.5 mW             W = 1: 14 mW     +97,000 um2     no
P6    Gray-coded samples in the delay line         8.7 mW, data       the same         +7,200 um2 a    no
                                                   dependent                           partition
T4    AHB configuration registers on a gated       0.5 mW             the same         small           no
      fabric clock
====  ===========================================  =================  ===============  ==============  ==========

Several measures that suggest themselves are in release 1.2 already: the
SRAM is not read on a window's first symbol, the delay line and the matched
filter are gated on the registered read strobe (so they stand still when
stopped, in a stall or below the FIFO's read threshold), and 9,635 of the
top's 10,577 flops (beam bank, magnitude, detector, transport and code
copies) load only for streamed groups. Operand isolation has little left
to give for that reason: the wide datapaths see static inputs between
streams.

4.2 Measures made
-----------------

P1 holds the beats of the delay line in place. The taps at a read are the
beats of that read and of every fourth read before it, so a line of B banks
(bank b holding the beats of reads congruent to b modulo B) shifts only the
bank that a read writes, on that bank's own clock gate, and takes the taps
from the bank written last through a B:1 selection. With four banks the
flops clocked a read fall from 2,904 to 744. The estimate, from the flops'
7.90 uW each, the delay line's clock branch (4.95 mW for 426 buffers) and a
fit of the internal power of the partition's 1,096 two-input muxes against
their pin activity (7.63 fJ a select transition, 5.42 fJ an output
transition), is given in the following table.

=========================================  ========  ===========  ===========  ==========
Part of a partition (mW)                   Release   Four banks   Two banks    Four banks
                                           1.2       (estimate)   (estimate)   (measured)
=========================================  ========  ===========  ===========  ==========
delay line flops                           24.875    6.42         13.36        7.036
delay line clock branch and gates          4.949     1.30         2.51         1.869
tap selection and the tap nets             0.04      3.96         1.64         2.571
change of the partition                              -18.2        -12.3        -18.26
=========================================  ========  ===========  ===========  ==========

Four banks were made, for about 6 mW more a partition than two, at about
+42,800 um2 (+12%) against +14,300 um2. The measured column is a trial
partition of the new delay line alone on release 1.2's outline (401,968
um2 of cells, setup +1.296 ns, hold +0.068 ns). Synthesis builds the
selection as AND-OR logic of 4,195 cells. The fill symbol after every
start fills every bank, so the taps are bit for bit those of release 1.2
for every window, code, stall pattern and restart, and the latency stays
10 cycles. The slot index resets with the core reset, and scan reaches
every flop through the gates' test enable. The partition then starts at
55.0% on release 1.2's outline, over the 52% that sized the outline, and
its floorplan now holds release 1.2's rows and a start of at most 60%
(specification, section 11).

P2 drops the SRAM writes of a window's last symbol. Those sums are streamed
to the top and never read: the next window starts with a first symbol that
does not read, and every start begins with a fill symbol. The outputs are
therefore bit for bit those of release 1.2 for every window length, and a
window of one symbol leaves the SRAMs idle. The specification's section 4.3
states the new rule.

P2 was measured alone on a trial partition: 56.158 mW against 60.639 mW,
with the SRAMs at 11.763 mW against 16.621 mW (-4.86 mW, the counted
estimate 4.88 mW).

T2 fixes the hold fault of section 5 at its cause and is not a saving. The
top's large gated banks (beam bank, magnitude, detector, transport) spread
their registers along 3.6 mm of the strip, so each gate drove a subtree of
250 to 300 buffers along the die, and registers of two banks that sit
together split near the root. A gate whose registers span more than 400 um
is copied to each cluster of them. On a trial top this cut the hold cells
from 1,132 to 257 and the routed clock wire by 14%, and raised the top's
clock power from 11.08 to 12.58 mW (the top's own power from 44.52 to 45.14
mW), because the free clock now runs out to every copy. The partition's
gates are not copied, since copies there cost 1.15 mW a partition and no
hold was to be mended.

P3 to P6 and T1, T3 and T4 are not made, because P1 and P2 meet the goal
with margin (section 4.3) and each of them adds its own risk for a few
milliwatts: P3 and P6 add partition area, P4 and T1 add gated branches that
exchange data with free ones, and T3 adds 97,000 um2 at the top.

4.3 Goals
---------

The goals were set from the estimate with two banks, before P1 was made.
With P1 at two banks (12.3 mW a partition) and P2 (4.9 mW counted, 3.1 mW by
energy), a partition comes to about 43.4 to 45.2 mW. With the top unchanged
at 44.5 mW, the block comes to about 218 to 225 mW, 22 to 24% below release
1.2. The block's goal of 258.0 mW stands. The partition's goal is 53.0 mW,
so that four partitions (212.0 mW) and a top of up to 46.0 mW meet the
block's goal. This leaves room for the estimate's error in the partition
and for the buffers that the electrical margins and T2 add at the top.

5. Layout runs
==============

5.1 Faults of release 1.2's layout
----------------------------------

The faults that release 1.2's layout carries were traced to their causes
before the layout runs, as the following table gives.

================================  ==========================================================
Fault of release 1.2              Cause and fix in release 1.3
================================  ==========================================================
slew 2.489 of 2.507 ns and load   the ECO stage repaired to the Liberty limits with no margin;
597 of 600 fF at the top          the SDC of both levels now holds data nets to 90% of them
                                  (2.2567 ns, and 90% of each output's load limit, set on each
                                  cell in use and its pins), so sign-off's electrical check
                                  holds the margin, and the ECO stage repeats its design repair
                                  after reading the constraints again (design review, B7)
hold cells following the tree     each large gated bank of the top (beam bank, magnitude,
builder's balance of gated        detector, transport) spread its registers along 3.6 mm of the
branches (223 of 1,132 from       strip, so each gate drove a subtree of 250 to 300 buffers
u_magnitude.u_order into          along the die, and registers of two banks that sit together
u_magnitude.u_magnitude)          split near the root; a gate whose registers span over 400 um
                                  is copied to each cluster (flow/clock_gates.tcl), and every
                                  stage reports the arrival spread of gated branches that
                                  exchange data (gated_branches.txt and two summary lines)
worst setup paths through gated   the same die-long subtrees; the copies let neighbouring
branches that split near the      registers share their tree down to the copies, but the
root                              insertion delay stays 3.3 to 3.5 ns at the slow corner (open)
scan enable tree shaped by        the top's scan_en and scan_mode trees are built by location
placement under the functional    at placement with the case analysis lifted
constraints                       (flow/scan_enable.tcl), kept from the tree stage's repairs,
                                  and the tree builder holds the clock gates in place, since it
                                  moved one 1.5 mm from its test enable's leaf
================================  ==========================================================

5.2 Runs
--------

The layout runs of release 1.3 are given in the following table. Power is
the sign-off's, with --only, on the final layout; the partition and the
top alone are given, and the block is four partitions and the top. Setup
and hold are the sign-off's at the slow and fast corners.

===========  =========  ==============================================  =========  ========  ========  ==========
Run          Commit     Change                                          Power      Setup     Hold      Hold cells
===========  =========  ==============================================  =========  ========  ========  ==========
r12-ch-6     62899a9    release 1.2's partition                         60.64 mW   +1.852    +0.057    0.49%
r13-ch-p2    ffe0389    no SRAM write on a window's last symbol alone   56.16 mW   n/a       n/a       1.05%
r13-ch-p1    (trial)    the delay line in banks alone, on release       42.38 mW   +1.296    +0.068    0.59%
                        1.2's rows
r13-ch-1     c35a02e    both RTL measures, the SDC's margins, the       38.77 mW   +0.953    +0.122    0.95%
                        flow of section 5.1
r12-top-9    62899a9    release 1.2's top                               44.52 mW   +0.589    +0.044    1.15%
r13-top-1    c35a02e    the SDC's margins, gate copies, scan enable     46.82 mW   +0.2347   +0.043    0.16%
                        tree, with r13-ch-1's views
r13-top-2    99ed944    ECO setup margin 0.30 ns (was 0.25)             46.82 mW   +0.307    +0.043    0.16%
===========  =========  ==============================================  =========  ========  ========  ==========

r13-top-1 met the setup goal of +0.234 ns by 0.7 ps. Its worst path runs
from u_detector.search_index[5] to u_result_link.skid_window[5] through
five buf_2 repeaters at about 290 fF each, and sign-off read it 0.02 ns
worse than the ECO stage's extraction (+0.254 ns), where release 1.2's
runs had found sign-off up to 0.05 ns better. The ECO stage's setup margin
was raised to 0.30 ns, and r13-top-2 ends at +0.307 ns with the same path.
The partition's DEF is the same in r13-ch-1 and at r13-top-2's commit.
The ECO's setup repair left the top's power at 46.815 mW.

The final layouts are r13-ch-1 and r13-top-2 (commit c445cb6 rebuilds
them byte for byte). Their stage reports give the figures in the
following table, against release 1.2's from the same reports. The stage
power is the flow's own estimate (flow/report_power.tcl): on release 1.2's
final layouts it read the partition 9.6% under sign-off and the top alone
25% over, so it compares runs with each other only.

======================================  ==================  ==================
Figure                                  Release 1.2         Release 1.3
======================================  ==================  ==================
partition power at placement            40.96 mW            35.32 mW
partition power at global route         54.98 mW            40.45 mW
block power at placement                205.77 mW           183.96 mW
block power at global route             275.34 mW           219.77 mW
partition cell area at the ECO stage    358,017 um2         410,143 um2
partition global-route overflow         0                   0 (54 over the
                                                            reserve)
top global-route overflow               0                   0 (137 over the
                                                            reserve)
top clock buffers (2/4/8/16)            2,181 (262, 1,143,  2,276 (205, 1,041,
                                        615, 161), 35       731, 299), 168
                                        gates               gates
top gated branch spread, fast, final    -0.153 ns           -0.130 ns
partition gated branch spread, fast     not reported        +0.130 ns
top hold cells (tree stage, final)      1,064, 1,132        144, 188
worst slew of a data pin, top           2.489 ns (99% of    1.916 ns (76%)
                                        2.507)
worst load against its limit, top       597 of 600 fF       215 of 270 fF
                                                            (72% of 300)
worst slew, partition (SRAM input)      0.312 of 0.595 ns   0.305 of 0.595 ns
worst load, partition                   210 of 300 fF       223 of 270 fF
======================================  ==================  ==================

The worst paths of r13-top-2 at sign-off, by mode and corner, are given in
the following table.

=====  ======  =====  ==========  ==========================================================
Mode   Corner  Check  Slack (ns)  Path
=====  ======  =====  ==========  ==========================================================
func   slow    setup  +0.307      u_detector.search_index[5] to u_result_link.skid_window[5]
func   fast    hold   +0.043      u_detector.u_peak_tracker.u_running.q[113] to
                                  u_detector.u_peak_tracker.u_peak.q[113]
shift  slow    setup  +5.429      u_run_bridge.run_acknowledge to
                                  u_sequencer.u_acknowledge_sync.meta
shift  fast    hold   +0.043      as func
=====  ======  =====  ==========  ==========================================================

The top's clock gate copies raise its clock power from 11.08 to 12.87 mW
and its own power from 44.52 to 46.82 mW, 0.82 mW over the allowance of
46.0 mW that section 4.3 left for the top. The block's goal of 258.0 mW is
met by 56 mW, and the top's allowance is not a goal of its own.
The partition's scan enable tree was not rebuilt, and its delay line's
four slot gates are balanced against the filter's by the tree builder
alone (spread +0.130 ns at the fast corner at the ECO stage).

The pictures of the final layouts are doc/images/acq_top.png and
doc/images/acq_channel.png, with their cells by module in
acq_top_modules.png and acq_channel_modules.png.

6. Sign-off runs
================

6.1 Whole runs
--------------

The final layouts had whole runs of the sign-off command with --record and
the kit's extra DRC rules, one after the other in the working tree at
commit c445cb6: the partition's on r13-ch-1 and then the top's on
r13-top-2. They ended with the following lines of their logs (notes left
out).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  crossings    4 of 4 items passed, 40 s
    PASS  frozen       3 of 3 items passed, 66 s
    PASS  parasitics   3 of 3 items passed, 116 s
    PASS  corners      12 of 12 items passed, 116 s
    PASS  electrical   19 of 19 items passed, 116 s
    PASS  slack        36 of 36 items passed, 116 s
    PASS  macros       7 of 7 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 157 s
    PASS  constrained  19 of 19 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  sdc          21 of 21 items passed, 157 s
    PASS  lvs          10 of 10 items passed, 214 s
    PASS  routing      6 of 6 items passed, 265 s
    PASS  bench        7 of 7 items passed, 269 s
    PASS  coverage     3 of 3 items passed, 341 s
    PASS  rtl          7 of 7 items passed, 379 s
    PASS  gatesim      6 of 6 items passed, 394 s
    PASS  mutants      2 of 2 items passed, 480 s
    PASS  power        4 of 4 items passed, 523 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  drc          3 of 3 items passed, 818 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_channel: 30 passed; not applicable: rebuilt, levels, faults, record

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  grid         7 of 7 items passed, 194 s
    PASS  bench        17 of 17 items passed, 196 s
    PASS  placement    3 of 3 items passed, 196 s
    PASS  antenna      1 of 1 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 228 s
    PASS  electrical   19 of 19 items passed, 230 s
    PASS  crossings    6 of 6 items passed, 230 s
    PASS  corners      12 of 12 items passed, 231 s
    PASS  slack        42 of 42 items passed, 236 s
    PASS  frozen       3 of 3 items passed, 240 s
    PASS  macros       7 of 7 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 287 s
    PASS  clocks       22 of 22 items passed, 386 s
    PASS  constrained  19 of 19 items passed, 388 s
    PASS  exceptions   3 of 3 items passed, 388 s
    PASS  sdc          22 of 22 items passed, 389 s
    PASS  routing      6 of 6 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 545 s
    PASS  lvs          10 of 10 items passed, 673 s
    PASS  gatesim      24 of 24 items passed, 798 s
    PASS  power        5 of 5 items passed, 884 s
    PASS  ir           2 of 2 items passed, 1033 s
    PASS  mutants      2 of 2 items passed, 1196 s
    PASS  drc          3 of 3 items passed, 4136 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record

The kit's extra rules ran with the rest of the deck in both, and found no
marker. The frozen checks found no change of ports, pin order or outline
against release 1.2's DEFs at either level, and every goal of section 1
held: the partition at 38.771 mW (goal 53.0), the block at 201.90 mW (goal
258.0), the top's setup at +0.307 ns (goal +0.234) and its die at
6,787,311 um2.

The partition's mutant check caught 29 of 30 and 19 of 20. Its new
survivor is P2's write enable stuck at 1 (design review, B4), and the
control survivor is release 1.2's FIFO level term. The top's caught 27 of
30 and 18 of 20, the same survivors as release 1.2.

6.2 Power of release 1.3
------------------------

Release 1.3's power, from the same runs and by the same method as section
2, is given in the following tables. The tap selection of the delay line
counts with the matched filter, which its cells drive.

The partition's 38.771 mW are split by group and by module in the
following two tables.

=========================  =========  =========  =========  =========  =========
Group (mW)                  Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
registers                     12.681      1.362     0.0029     14.046      36.2%
SRAM macros                   11.750      0.014     0.0005     11.764      30.3%
combinational logic            2.641      4.909     0.0021      7.552      19.5%
clock network and gates        2.430      2.816     0.0004      5.247      13.5%
port buffers                   0.065      0.096     0.0000      0.161       0.4%
sum                           29.568      9.197     0.0059     38.771     100.0%
=========================  =========  =========  =========  =========  =========

===========================  =========  =========  =========  =========  =========
Module (mW)                   Internal  Switching    Leakage      Total      Share
===========================  =========  =========  =========  =========  =========
accumulator and SRAM bank       13.643      0.671     0.0008     14.315      36.9%
delay line                       6.691      1.090     0.0024      7.784      20.1%
matched filter                   3.834      3.541     0.0016      7.376      19.0%
clock trees                      2.393      2.796     0.0004      5.189      13.4%
sample FIFO                      2.302      0.249     0.0005      2.551       6.6%
port buffers                     0.222      0.845     0.0001      1.067       2.8%
port registers                   0.471      0.004     0.0001      0.475       1.2%
resets                           0.012      0.001     0.0000      0.013       0.0%
sum                             29.568      9.197     0.0059     38.771     100.0%
===========================  =========  =========  =========  =========  =========

The top's own 46.815 mW are split by group and by module in the following
two tables. The four partitions add 4 x 38.771 = 155.083 mW, for a block of
201.898 mW.

=========================  =========  =========  =========  =========  =========
Group (mW)                  Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
registers                     23.257      2.412     0.0073     25.676      54.8%
clock network and gates        6.542      6.328     0.0015     12.872      27.5%
combinational logic            2.069      6.118     0.0059      8.193      17.5%
port buffers                   0.054      0.019     0.0001      0.074       0.2%
sum                           31.923     14.878     0.0148     46.815     100.0%
=========================  =========  =========  =========  =========  =========

=========================  =========  =========  =========  =========  =========
Module (mW)                 Internal  Switching    Leakage      Total      Share
=========================  =========  =========  =========  =========  =========
beam bank                      9.546      3.929     0.0055     13.481      28.8%
clock trees                    6.105      6.190     0.0014     12.296      26.3%
detector                       6.170      1.547     0.0032      7.721      16.5%
magnitude                      4.611      0.797     0.0027      5.412      11.6%
transport                      1.699      2.155     0.0004      3.854       8.2%
registers and sequencer        1.873      0.039     0.0007      1.913       4.1%
result link                    1.828      0.009     0.0005      1.838       3.9%
partition inputs               0.020      0.151     0.0001      0.172       0.4%
port buffers                   0.059      0.060     0.0001      0.118       0.3%
code copies                    0.011      0.000     0.0002      0.011       0.0%
sum                           31.923     14.878     0.0148     46.815     100.0%
=========================  =========  =========  =========  =========  =========

The partition falls from 60.639 to 38.771 mW (-36.1%) and the block from
287.075 to 201.898 mW (-29.7%). The delay line (25.03 to 7.78 mW) and the
SRAMs (16.62 to 11.76 mW) carry the saving, with the partition's clock
trees (8.15 to 5.19 mW). The matched filter rises from 4.65 to 7.38 mW
with the tap selection in front of it. The top alone rises from 44.519 to
46.815 mW, mostly in its clock trees (10.98 to 12.30 mW), which the gate
copies lengthen.

7. Open items
=============

The items that release 1.3 leaves open, and the weaknesses found on the
way, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Insertion delay at the top
     - The top's registers are still reached 3.3 to 3.5 ns after the clock
       pin at the slow corner, so 5% of variation still costs about
       0.35 ns on paths whose clocks split near the root. The gate copies
       let registers that sit together share their tree, but a shallower
       trunk was not tried.
   * - Top's own power
     - 46.82 mW, 2.30 mW over release 1.2's, of which 1.79 mW is clock
       power that the gate copies add. The block's goal holds by 56 mW.
   * - Partition start utilization
     - 55.2% on release 1.2's outline, over the 52% that sized it; the
       floorplan stops above 60%, and the partition places at about 57%.
   * - Cells
     - The tap selection adds 4,384 logic cells to each partition (14,833
       against 10,449), so the block holds 99,637 logic cells against the
       specification's estimate of about 80,000.
   * - Mutant of the SRAM write
     - 'add_write && !add_stream' stuck at 1 writes sums that are never
       read, which no port shows, so the locked bench cannot catch it
       (design review, B4). make check-sram-writes catches it; the
       sign-off's mutants check does not run that bench at a release.
   * - SRAM input slew
     - The SRAM's inputs keep their own Liberty slew limit at 100%
       (0.5952 ns at the slow corner), because the constraints cannot set
       a slew limit on pins; the worst is 0.305 ns.
   * - Stage power estimate
     - The flow's power at placement and global route reads release 1.2's
       final partition 9.6% under sign-off and its top alone 25% over,
       because the two timers count a flop's clock-pin energy differently
       and propagated activity overstates the adder trees. It compares runs
       with each other only.
   * - Glitch estimate
     - The recording and replay harness of section 3 is not kept in the
       repository, and only two windows at one corner were simulated.
   * - r12-top-9's whole run
     - The kit's extra rules passed, but the run's levels check failed
       because the partition's RTL changed in the working tree during the
       run; the run was not made again in release 1.2's own root.
