.. ============================================================================
.. release.rst : releases of the acquisition front end
.. ============================================================================

============================
Quailfinch-ACQ release notes
============================

1 Release
=========

Release 1.0 is acq_top at BEAMS = 8 with its four acq_channel partitions,
on the approved subset of the IHP SG13G2 standard cells, at commit
8488965. Both levels were built from a fresh clone of commit adf88d0 with
an empty build folder and ended the sign-off command's release run with
SIGNOFF PASS. The clone was then brought to commit 8488965, which changes
only the top's view script (its LEF gives the supply straps across the
partitions as pins over their full height), and the hand-off was written
there. No sign-off step reads that script.

2 Release run
=============

The release run took the following steps in the fresh clone, in this
order.

========================================================  ==========================================================
Step                                                      Result
========================================================  ==========================================================
make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=14     SIGNOFF PASS acq_channel (30 checks pass), SIGNOFF PASS
(commit adf88d0)                                          acq_top (31 checks pass); make check-own PASS (7 of 7);
                                                          make check-cells PASS
make handoff (commit 8488965)                             37 files of both levels with their manifest; the approved
                                                          list derived again equals the build's; cell-list check
                                                          PASS on the 6 netlists, DEF and GDS delivered
========================================================  ==========================================================

make signoff synthesizes both levels, lays them out to GDS through the ECO
stage, writes the partition's views, writes the IR feed points, and runs
the sign-off command with --release on the partition and then on the top.
It then runs the project's own checks (make check-own: scan shift,
four-state reset, latency, hold share, channels, IR share and flat timing)
and the cell-list check on every netlist, DEF, ECO output and GDS that the
build made (make check-cells): 18 files, the synthesized, placed, final
and ECO netlists, DEFs and GDS of both levels, all with approved cells
only. The restricted-library script derives the
approved list from the kit's Liberty at the start of the build, and
synthesis and every layout stage read its dont-use list.

A release run of a layout over 10,000 cells leaves the kit's extra DRC
rules out by the sign-off command's own rule. They were checked on the same
layouts, byte for byte, in the top's whole run at commit a22214f (862
rules, no marker) and the partition's whole run at commit 543f4ac, both
recorded in runs/signoff.csv.

3 Figures
=========

The check lines of both release runs are in runs/release_signoff_1_0.rst. The
figures of the release runs are given in the following table.

=====================================  ==================  ==================
Figure                                 acq_channel         acq_top
=====================================  ==================  ==================
setup slack, slow corner               +1.471 ns           +0.234 ns
hold slack, fast corner                +0.107 ns           +0.124 ns
timed endpoints                        16,265              42,660
die                                    1,088.64 x          4,726.56 x
                                       1,099.98 um         1,576.26 um
die area (goal)                        1.197 mm2 (1.21)    7.450 mm2 (7.60)
cell area                              363,330 um2         1,148,737 um2
wire length                            0.936 m             4.745 m
power, workload, typical corner        61.0 mW             289 mW (block)
static IR drop, worst rail             0.106% (VSS)        0.155% (VSS)
DRC markers, kit's main deck           0 (590 rules)       0 (590 rules)
mutants caught, all and control        30 of 30, 19 of 20  27 of 30, 19 of 20
line and branch coverage               100%, 100%          99.55%, 99.23%
bench sample rate per antenna          499.25 Msps         499.25 Msps
=====================================  ==================  ==================

The project's own checks in the same run gave the following results:
every scan chain of both levels shifts at its length (37 at the top, 6 in a
partition); no unknown value after reset in four-state simulation; a
constant latency of 10 core cycles (at most 14); hold cells at 1.53% and
4.81% of cell area (under 8%); channels of 20.16 um (at most 25); IR drop
of both levels together 0.207% on VDD and 0.261% on VSS (3% a rail); and
flat timing with setup +0.216 ns and hold +0.038 ns in both modes.

4 Deliverables
==============

make handoff writes the deliverables of both levels to build/handoff, with
a manifest (build/handoff/manifest.tsv) that lists every file with its
size, its SHA-256 digest and the commit and run that made it. They are
given in the following table, where LEVEL is acq_channel or acq_top.

=================================================  ==========================================================
Path                                               Contents
=================================================  ==========================================================
LEVEL/LEVEL.gds                                    GDS of the ECO stage's layout, kit cells and SRAMs merged
LEVEL/LEVEL.def                                    placed and routed layout
LEVEL/LEVEL.lef                                    abstract with pins and obstructions
LEVEL/LEVEL_slow.lib, _typ.lib, _fast.lib          timing views, each written in a session of its own from
                                                   the functional SDC without driving cells
LEVEL/LEVEL.v                                      final netlist
LEVEL/LEVEL_slow.spef, _typ.spef, _fast.spef       parasitics of each extraction corner
LEVEL/constraints/                                 SDC of the func and shift modes with the files they source
checks/approved_cells.py, check_cells.py           the restricted-library script and the cell-list check
checks/approved_cells.txt, dont_use.txt,           the approved list derived again from the kit, equal to the
cell_verdicts.tsv                                  one that the build used
records/cell_check.log                             the cell-list check of every netlist, DEF and GDS delivered
records/origins.txt                                the build file that each delivered file was copied from
=================================================  ==========================================================

The integration notes (doc/integration.rst) describe how the chip uses
these views.

5 Open items and known limitations
==================================

The pending lists are empty, and nothing of the requirements stands open.
The limitations that the release carries, each with its figure, are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Surviving mutants at the top
     - 27 of 30 caught over all modules (bar 26) and 19 of 20 in control
       logic. result_window[15] held at 0 first shows after 32,768
       windows, far beyond a bench run's time. A missing reset of
       read_repeat in the AHB registers, an inverted rotated-back flag of a
       flag map and a partition's core reset held off in functional mode
       change nothing that the ports show (doc/verification.rst, section 6).
   * - Surviving mutant in the partition
     - 30 of 30 caught over all modules and 19 of 20 in control logic. The
       level term of the FIFO error held at 0 changes nothing at the ports,
       since an overflow raises the synchronized write error as well.
   * - Extra DRC rules
     - Not in the release run, by the sign-off command's rule for a release
       of over 10,000 cells. The same layouts passed them in the whole runs
       at commits 543f4ac and a22214f (862 rules, no marker).
   * - Density
     - Not checked by the sign-off runs. Fill for density is left to the
       chip, over the whole die.
   * - Equivalence
     - The proofs hold with scan_en and scan_mode at 0. In the partition 5
       of 12,779 compare points (u_filter.bias_low) and at the top 20 of
       31,584 rest on 20,000 random cycles and not on proof.
   * - Extraction corners
     - The kit's extraction rules are nominal only. The slow and fast
       parasitics are the nominal capacitance times 1.12 and 0.88, in
       sign-off and in the hand-off's SPEF.
   * - Power
     - 289 mW for the block from the workload's activity without cell
       delays, so glitch power is left out.
   * - Receiver wires in a channel
     - rx0_data[4] and rx0_data[7] run about 1.1 mm up and back down the
       channel between u_channel0 and u_channel1 on Metal4, because their
       input and hold buffers were placed in the north strip. rx0_data[4]
       is the top's worst sample_clk setup path, at +0.998 ns in the ECO
       stage of run top-b8-route-4. The channels hold no cells.

6 Release 1.1
=============

6.1 Change
----------

Release 1.1 adds an interrupt on detection, so that the anchor's firmware
learns of a detected preamble without polling RESULT_COUNT: CTRL[3]
IRQ_DETECT_ENABLE, STATUS[4] DETECTED (write 1 to clear), a third term of
irq, and the revision 0x02 in ID[15:8] (interface specification, sections
6.2, 6.4 and 7). It is an ECO of release 1.0's routed top. The partitions
are release 1.0's, untouched, and so are the pins, the outline and the
supply straps. The design review's fourth table holds the review of the
change (doc/design_review.rst, section 4), and the verification plan's
section 8 its bench.

The frozen RTL and scripts of release 1.0 are unchanged, so make signoff
still rebuilds release 1.0. The RTL and bench change is eco/irq.patch,
which make applies to a copy. eco/irq_change.tcl adds the change to
release 1.0's routed and signed-off top, and the ECO stage of release 1.0
then runs on it unchanged. runs/eco_irq.rst records the change, its
estimate, the layout runs, the new cells' places and a picture of them.
The release run below names the commit of release 1.1.

6.2 Sign-off runs
-----------------

The sign-off runs of release 1.1 are given in the following table.

========================================================  ==========================================================
Run                                                       Result
========================================================  ==========================================================
make signoff SIGNOFF_FLAGS=--release, fresh clone of      SIGNOFF PASS: partition 30 checks, top 32 checks (goals:
commit 62899a9 with an empty build, layouts r12-ch-6      die, setup +0.589 ns, power 287.07 mW); the kit's extra
and r12-top-9 rebuilt by it (DEFs equal byte for byte)    DRC rules not run (over 10,000 cells); check-own 9 of 9
                                                          and check-cells 18 files PASS; check-flat setup
                                                          +0.277 ns, hold +0.013 ns; hold cells 0.49% and 1.15%
make check-releases, same clone                           releases 1.0 and 1.1 rebuilt, all 8 digests equal
make signoff SIGNOFF_FLAGS=--release, fresh clone of      release 1.0 again: SIGNOFF PASS acq_channel (30 checks)
commit e95214e with an empty build                        and acq_top (31 checks); make check-own 7 of 7; make
                                                          check-cells on 18 files; figures equal to the README's
make signoff-irq SIGNOFF_FLAGS=--record, the same clone   the ECO's whole run: SIGNOFF PASS, 31 checks, DRC
                                                          with the kit's extra rules (9,062 s); recorded in
                                                          runs/signoff.csv
brought to commit 12dccdd
make signoff-irq SIGNOFF_FLAGS=--release, the same        the ECO's release run: SIGNOFF PASS, 32 checks
clone brought to commit 086ac73                           including lock, levels and record; DRC with the main
                                                          deck; make check-own-irq 7 of 7; make check-cells-irq
                                                          on the patched synthesis and the ECO's netlists, DEFs
                                                          and GDS
========================================================  ==========================================================

make signoff-irq builds the ECO's layout from release 1.0's top, which the
clone's make signoff had built, writes the IR feed points, runs the sign-off
command on signoff/acq_top_irq.toml, and then the project's own checks on
the ECO layout and the patched RTL (make check-own-irq) and the cell-list
check on the patched synthesis and the ECO's netlists, DEFs and GDS (make
check-cells-irq). The ECO's layout in the clone equals the one built in
the working tree byte for byte (its DEF and GDS).

6.3 Figures
-----------

The figures of release 1.1's top are given in the following table, with
release 1.0's for comparison.

=====================================  ==================  ==================
Figure                                 release 1.0         release 1.1
=====================================  ==================  ==================
setup slack, slow corner               +0.234 ns           +0.234 ns
hold slack, fast corner                +0.124 ns           +0.123 ns
timed endpoints                        42,660              42,684
cell area                              1,148,737 um2       1,149,236 um2
wire length                            4.745 m             4.758 m
power, workload, typical corner        289 mW (block)      289 mW (block)
static IR drop, worst rail             0.155% (VSS)        0.155% (VSS)
DRC markers, main deck and extra       0                   0
rules
mutants caught, all and control        27 of 30, 19 of 20  27 of 30, 19 of 20
line and branch coverage               99.55%, 99.23%      99.56%, 99.23%
bench sample rate per antenna          499.25 Msps         499.25 Msps
cells added, moved, removed, resized   none                21, 0, 0, 1
nets rerouted                          none                245 (bound 300)
=====================================  ==================  ==================

The release 1.1 figures are those of the whole run, which the release run
matched within the record check's 2%. The project's own checks in the
release run gave: every chain shifts at its new length (25,992 flops at the
top, 5 more than release 1.0); no unknown value after reset with the patched
RTL; a constant latency of 10 core cycles; hold cells at 4.81% of the top's
cell area; channels of 20.16 um; IR drop of both levels together 0.261% on
VSS; and flat timing with the four partitions in both modes, setup
+0.216 ns and hold +0.038 ns. The cell-list check passed on 6 files: the
patched synthesis, and the netlists and DEFs of the change and of the ECO
stage, and its GDS.

Release 1.1 is commit 086ac73 with the documents that follow it, which
change no file that a build reads. A release run of a layout over 10,000
cells leaves the kit's extra DRC rules out by the sign-off command's rule;
the whole run checked them on the same layout, byte for byte.

6.4 Deliverables
----------------

make handoff-irq writes release 1.1's deliverables to build/irq/handoff, in
the layout of section 4: the top's GDS, DEF, LEF, Liberty at three corners,
netlist, SPEF at three corners and SDC from the ECO's layout, release
1.0's partition beside them, the cell-list scripts and records, and the
manifest. The top's LEF has the pins and obstructions of release 1.0; the
antenna figures of ten AHB pins differ, since their nets were routed again.
Chip integration takes again the top's netlist, Liberty, SPEF, GDS and LEF
(integration notes, section 12).

6.5 Open items
--------------

Release 1.1 keeps release 1.0's open items and limitations (section 5)
and adds the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Bound on rerouted nets
     - The first bound, 100, counted only the nets whose pins change, and
       was missed in the trial runs (216 and 245 nets), since the detailed
       router also routes again the neighbours that it moves aside. The
       estimate was remade before the whole run and the bound is 300
       (runs/eco_irq.rst, section 2).
   * - Core reset width
     - A core_rst_n pulse under about 22 ns can change the status snapshot
       under the fabric's capture, as in release 1.0. The integration notes
       require at least 100 ns. The RTL is unchanged and the bench does not
       simulate a shorter pulse (design review, E3).
   * - Bench bounds
     - The bench allows 45 fabric cycles for DETECTED where the interface
       specification gives 16, and the two mutants of the new logic that
       survive (detect_event and detect_pending without reset) act only in
       a span that the specification leaves free (verification plan,
       section 8).
   * - Hand-made mutants
     - The sign-off command's draw of 30 mutants held none of the new
       logic. 21 of 23 hand-made mutants of it were caught, in runs outside
       the sign-off command.

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 is an area derivative of release 1.1: the same function,
register map and pins, on a die of 6.79 mm2 where release 1.1 had
7.45 mm2. Both levels are laid out again from the RTL. The main tree holds
release 1.1's RTL and bench, the interrupt rolled in, and the bench equals
the locked copy. The RTL adds a copy of the code masks beside each
partition, on a gated clock (RTL change table, runs/rtl_freeze.rst,
section 2). The derivation of the outline, the release's targets and its
layout runs are in runs/release_1_2.rst, and the design review's fifth
table holds the review of the derivation.

The faults that the layouts of releases 1.0 and 1.1 carry are fixed at
their cause, as the following table gives.

================================  ==========================================================
Fault of releases 1.0 and 1.1     Fix in release 1.2
================================  ==========================================================
six bits of rx0 leave the span    each bus's port buffers in an exclusive fence below their
of u_channel0, through the north  pins, and the margin row under its partition opened before
strip or under u_channel1         hold repair for its hold cells; make check-rx-wires passes
top hold cells at 4.81%           the ECO stage repairs only failing ends (margin just under
                                  0), and scan chains follow the clock nets within 200 um
                                  tiles: 0.64% in r12-top-7, 1.15% in r12-top-9 with the
                                  flat hold margins
code masks, the worst setup       a copy beside each partition; the top's worst setup path
paths at the top                  is now in the beam bank
partition logic clumped, its      density 0.58: FIFO by the receiver pins, delay line and
south-west quadrant empty         filter above it, outputs by the north pins
================================  ==========================================================

Releases 1.0 and 1.1 stay buildable from their release commits. make
layout-1.0 and make layout-1.1 archive commits adf88d0 and 086ac73 into
build/releases and build them there, and make check-releases compares
their final DEF and GDS with the digests recorded before the main tree
moved on (runs/release_digests.csv). In the working tree all eight files
matched.

7.2 Sign-off runs
-----------------

The sign-off runs of release 1.2 are given in the following table. Both
were whole runs with --record in the working tree, the kit's extra DRC
rules included, one after the other.

========================================================  ==========================================================
Run                                                       Result
========================================================  ==========================================================
signoff run signoff/acq_channel.toml --record, commit     SIGNOFF PASS, 29 checks; DRC in 1,376 s; goals pass
430b45c, layout r12-ch-6                                  (die, power)
signoff run signoff/acq_top.toml --record, commit         SIGNOFF PASS, 31 checks, levels and the frozen pins
fdd2559, layout r12-top-7                                 included; DRC in 8,043 s; goals pass (die, setup,
                                                          power)
make check-scan, check-reset-x, check-latency,            PASS: every chain shifts at its length (26,241 flops at
check-hold-share, check-channels, check-ir,               the top), no unknown after reset, 10 cycles of latency,
check-rx-wires, check-detect                              hold cells 0.64% and 0.49%, channels 20.16 um, IR drop
                                                          0.198% (VDD) with both levels, 96 receiver bits in
                                                          their partitions, DETECTED at 13 fabric cycles at worst
make check-flat                                           FAIL: setup +0.246 ns; hold -0.036 ns at the fast
                                                          corner in both modes, scan_in to the first flops of the
                                                          top's own chains
make check-cells                                          PASS on 18 files
make check-releases                                       releases 1.0 and 1.1 rebuilt, all 8 digests equal
========================================================  ==========================================================

The release run is the first row; the rows after it are the earlier whole
runs of release 1.2, on r12-top-7.

7.3 Figures
-----------

The figures of release 1.2's release run (r12-ch-6 and r12-top-9) are
given in the following table, with release 1.1's for comparison; placed
cells count the top DEF's components but fill and decap cells. Release 1.1's partition is release
1.0's.

=====================================  ======================  ======================
Figure                                 release 1.1             release 1.2
=====================================  ======================  ======================
die                                    4,726.56 x 1,576.26 um  4,511.52 x 1,504.44 um
                                       (7,450,287 um2)         (6,787,311 um2)
partition                              1,088.64 x 1,099.98 um  1,034.88 x 1,156.68 um
top's cells over its own area at the   38.7%                   53.3%
start
setup slack, slow corner, partition    +1.471 ns               +1.852 ns
setup slack, slow corner, top          +0.234 ns               +0.589 ns
hold slack, fast corner, partition     +0.107 ns               +0.057 ns
hold slack, fast corner, top           +0.123 ns               +0.044 ns
hold cells, partition                  1.53%                   0.49%
hold cells, top                        4.81%                   1.15%
power, workload, partition             61.03 mW                60.64 mW
power, workload, block                 289.16 mW               287.07 mW
wire length, partition                 0.936 m                 0.964 m
wire length, top                       4.758 m                 4.681 m
static IR drop, partition (VDD, VSS)   0.088%, 0.106%          0.091%, 0.079%
static IR drop, top (VDD, VSS)         0.119%, 0.155%          0.108%, 0.148%
placed cells, top                      55,713                  52,399
logic cells, block                     82,082                  82,369
mutants caught, top                    27 of 30, 19 of 20      27 of 30, 18 of 20
line and branch coverage, top          99.56%, 99.23%          99.56%, 99.24%
=====================================  ======================  ======================

7.4 Deliverables
----------------

make handoff wrote release 1.2's deliverables to build/handoff at commit
62899a9, in the release run's clone, in the layout of section 4: 37 files of both levels with their
manifest, every netlist, DEF and GDS passing the cell-list check. Chip
integration takes again the outline, the pin positions and the straps
(the LEF), and the netlist, Liberty, SPEF and GDS of both levels; the pin
order, the function and the register map are release 1.1's (integration
notes, section 13).

7.5 Open items
--------------

The open items of release 1.2 are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure and reason
   * - Extra DRC rules on r12-top-9
     - The release run leaves out the kit's extra DRC rules on a design of
       over 10,000 cells. They passed on r12-top-7 (8,043 s) and have not
       been run on r12-top-9, whose hold cells and scan enable buffers
       differ from it.
   * - Slew and load at the top
     - In r12-top-9 the worst slew is 2.489 ns (limit 2.507 ns), at the
       enable of u_magnitude.u_order's clock gate, and the worst load
       597 fF (limit 600 fF), since the ECO stage repairs without a
       margin. The scan enable tree's shape still comes from placement,
       where one buf_2 drives 1.5 mm of wire (run record, section 4).
   * - Hold share at the top
     - 1.15% in r12-top-9 against 0.64% in r12-top-7, within the goal of
       2.0%; 223 of the hold cells follow two gated clock trees that came
       out 0.21 ns apart at the fast corner, so the share follows how the
       tree builder balances the gated branches (run record, section 4).
   * - Density of the top
     - The top's cells start at 53.3% of its own area, against 38.7% in
       release 1.1, and the west column's own cells fill under 7% of it
       (design review, A2).
   * - Benches
     - The bench's weaknesses of section 6.5 stand. check-detect bounds
       DETECTED with about 3 cycles to spare, so a delay of up to 3 cycles
       would pass it.
   * - Earlier open items
     - Release 1.0's open items stand (section 5), but the receiver wires
       and the top's hold share, which release 1.2 fixes.

8 Release 1.3
=============

8.1 Change
----------

Release 1.3 is a power recovery of release 1.2 on the same outline, pins,
function, register map and latency. Release 1.2's power was first broken
down by group, by module and by kind at both levels, and each measure was
estimated from that breakdown before it was made (Release 1.3: power
recovery, sections 2 to 4). Two RTL changes in the partition carry the
saving: the delay line keeps its beats in place and clocks a quarter of
its flops on a read, and the SRAMs are no longer written on a window's
last symbol, whose sums are never read (RTL change table, runs/rtl_freeze.rst,
section 2). Each has an own test beside the locked bench (make
check-delay-line, make check-sram-writes), seen failing on a bad input.
The locked bench is release 1.2's and is not edited.

The faults of release 1.2's layout are fixed at their cause. The SDC of
both levels holds slew and load of data nets to 90% of the Liberty limits,
so that sign-off's electrical check holds that margin and every stage
repairs to it. The top's clock gates are copied to the clusters of their
registers, so that a gated bank no longer hangs on one subtree the length
of the die, and every stage reports the arrival spread of gated branches
that exchange data. The top's scan enable tree is built by location at
placement with the case analysis lifted, and kept from the tree stage's
repairs. The partition keeps release 1.2's 304 rows, and starts at 55.2%
on that outline. The review of these changes is the design review's sixth
table.

Release 1.2 stays buildable from its release commit: make layout-1.2
archives commit 62899a9 into build/releases/1.2 and builds it there, and
make check-releases compares the final DEF and GDS of releases 1.0, 1.1
and 1.2 with runs/release_digests.csv.

8.2 Sign-off runs
-----------------

The sign-off runs of release 1.3 are given in the following table. The
whole runs were made with --record in the working tree, the kit's extra
DRC rules included, one after the other.

========================================================  ==========================================================
Run                                                       Result
========================================================  ==========================================================
make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12,    SIGNOFF PASS acq_channel (31 checks), SIGNOFF PASS
fresh clone with an empty build, commit 1239d20, then     acq_top (32 checks); check-own 11 of 11 and check-cells
1bf7cfb (section 8.2)                                     (18 files) pass; the same DEFs as the whole runs
make check-releases, the same clone                       releases 1.0, 1.1 and 1.2 rebuilt, all 12 digests equal
signoff run signoff/acq_channel.toml --record, commit     SIGNOFF PASS, 30 checks; frozen outline, ports and pin
c445cb6, layout r13-ch-1                                  order pass; DRC in 818 s; goals pass (die, power
                                                          38.771 mW)
signoff run signoff/acq_top.toml --record, commit         SIGNOFF PASS, 31 checks, levels and frozen included; DRC
c445cb6, layout r13-top-2                                 in 4,136 s; goals pass (die, setup +0.307 ns, power
                                                          201.90 mW)
signoff run signoff/acq_top.toml --record, commit         30 checks pass with the extra DRC rules (862 rules, no
cc78808, release 1.2's r12-top-9                          marker); levels failed because the partition's RTL
                                                          changed in the working tree during the run
                                                          (runs/release_signoff_1_2.rst, section 2)
========================================================  ==========================================================

The release run was first made at commit 1239d20, which built both levels
from an empty build. Its top failed only the record check, since that
commit did not yet hold release 1.3's recorded top figures. The clone was
brought to commit 1bf7cfb, which changes runs/ and doc/ only, and make
signoff passed there with the same layouts. Its lines are in
runs/release_signoff_1_3.rst.

8.3 Figures
-----------

The figures of release 1.3's whole runs (r13-ch-1 and r13-top-2) are given
in the following table with release 1.2's (r12-ch-6 and r12-top-9). Power
is on the workload at the typical corner, in mW, and the parts are those of
scripts/power_breakdown.py (Release 1.3: power recovery, sections 2 and 6).

=====================================  ======================  ======================
Figure                                 release 1.2             release 1.3
=====================================  ======================  ======================
power, block                           287.07 mW               201.90 mW
power, partition                       60.64 mW                38.77 mW
power, top alone                       44.52 mW                46.82 mW
partition: registers                   31.80                   14.05
partition: SRAM macros                 16.62                   11.76
partition: clock network and gates     8.19                    5.25
partition: combinational logic         3.85                    7.55
partition: port buffers                0.18                    0.16
partition: delay line                  25.03                   7.78
partition: accumulator and SRAM bank   19.05                   14.32
partition: clock trees                 8.15                    5.19
partition: matched filter (with the    4.65                    7.38
tap selection in 1.3)
partition: sample FIFO                 2.55                    2.55
partition: port buffers and registers  1.20                    1.54
partition: internal, switching,        51.12, 9.52, 0.005      29.57, 9.20, 0.006
leakage
top: registers                         25.53                   25.68
top: clock network and gates           11.08                   12.87
top: combinational logic               7.82                    8.19
top: port buffers                      0.08                    0.07
top: beam bank                         13.12                   13.48
top: clock trees                       10.98                   12.30
top: detector                          7.22                    7.72
top: magnitude                         5.32                    5.41
top: transport                         3.81                    3.85
top: registers and sequencer           1.93                    1.91
top: result link                       1.84                    1.84
top: partition inputs, port buffers,   0.32                    0.30
code copies
top: internal, switching, leakage      30.61, 13.89, 0.015     31.92, 14.88, 0.015
setup slack, slow corner, partition    +1.852 ns               +0.953 ns
setup slack, slow corner, top          +0.589 ns               +0.307 ns
hold slack, fast corner, partition     +0.057 ns               +0.122 ns
hold slack, fast corner, top           +0.044 ns               +0.043 ns
flat timing, setup and hold            +0.277, +0.013 ns       +0.309, +0.018 ns
hold cells, partition                  0.49%                   0.95%
hold cells, top                        1.15%                   0.16%
worst slew, top (limit)                2.489 ns (2.507)        1.916 ns (2.257; 2.507
                                                               in the Liberty)
worst load, top (limit)                597 fF (600)            215 fF (270; 300 in
                                                               the Liberty)
worst load, partition (limit)          210 fF (300)            223 fF (270; 300)
cells, partition (logic)               10,449                  14,833
cells, block (logic)                   82,369                  99,637
placed cells, top                      52,399                  51,848
wire length, partition                 0.964 m                 1.376 m
wire length, top                       4.681 m                 5.091 m
static IR drop, partition (VDD, VSS)   0.091%, 0.079%          0.097%, 0.083%
static IR drop, top (VDD, VSS)         0.108%, 0.148%          0.127%, 0.158%
mutants caught, partition              30 of 30, 19 of 20      29 of 30, 19 of 20
mutants caught, top                    27 of 30, 18 of 20      27 of 30, 18 of 20
=====================================  ======================  ======================

The delay line's tap selection adds 4,384 logic cells to each partition,
so the block holds 99,637 logic cells against the specification's estimate
of about 80,000.

8.4 Deliverables
----------------

make handoff wrote release 1.3's deliverables to build/handoff at commit
1bf7cfb in the release run's clone, in the layout of section 4: 37 files of
both levels with their manifest, every netlist, DEF and GDS passing the
cell-list check. Chip integration takes again the netlist, Liberty, SPEF,
GDS and LEF of both levels; the outline, pin positions and order, supply
straps, function and register map are release 1.2's (integration notes,
section 14).

8.5 Open items
--------------

The open items of release 1.3 are listed in its run record (Release 1.3:
power recovery, section 7). In short: the top's insertion delay of 3.3 to
3.5 ns is not shortened, the gate copies raise the top's own power by
about 2.3 mW, the partition starts at 55.2% on release 1.2's outline, P2's
write enable mutant survives the locked bench (make check-sram-writes
catches it), the SRAM inputs keep 100% of their own slew limit, the flow's
stage power reads the partition 9.6% low and the top 25% high, and
r12-top-9's whole run ended with a levels failure that was not run again.
Release 1.2's open items on density (A2), the benches and the earlier
releases stand.

9 Release 1.4
=============

9.1 Change
----------

Release 1.4 is a speed grade of release 1.3: the core clock runs at
166.4 MHz (6.010 ns), the RF synthesizer's 499.2 MHz divided by three, on
release 1.3's outline, pins, function, register map and latency. Release
1.3's final layouts were first timed at 6.010 ns and their failing paths
grouped by module, with the shares of cells, wire and unshared clock
path, and each fix was estimated from that table before it was made
(Release 1.4: 166.4 MHz speed grade, sections 2 to 4). Synthesis and
repair at the new period closed every wire group and the partition. One
RTL change closed the top: the beam bank adds the pre-sums of its diagonal
weights ahead of its input register and registers its pair sums without
the bits that the weights keep at zero, 34 cells deep before and 28 after,
with 176 flops fewer and the latency unchanged at 10 cycles (make
check-beam-path). The partition keeps two rows free beside each SRAM,
where the new netlist overflowed the raw tracks, and the ECO stage splits
a routed net whose load pins its own repairs left over the slew limit. A
middle region for the sequencer and the top's clock wires on Metal4 and
Metal5 were tried and not kept. The crossing bounds and the partition's
port budgets follow the period. The review of the plan and of the beam
bank's change is the design review's seventh table.

At 6.010 ns the locked bench fails two runs for wait states of its own
second bus slave, on RTL that meets the specification (design review,
C2). The sign-off's bench, gate simulation, coverage and mutants therefore
keep the design description's 7.142 ns, the power workload runs at
6.010 ns, and make check-bench-period runs every bench run at 6.010 ns and
lists the two failures. Release 1.3 stays buildable from commit 1bf7cfb
(make layout-1.3), and make check-releases compares releases 1.0 to 1.3
with their recorded digests.

9.2 Sign-off runs
-----------------

The sign-off runs of release 1.4 are given in the following table. The
whole runs were made by make signoff-whole, in a clean worktree of the
commit with an empty build of its own, one level after the other, with
--record and the kit's extra DRC rules.

========================================================  ==========================================================
Run                                                       Result
========================================================  ==========================================================
make signoff-whole COMMIT=32272a0                         both levels built from the RTL (layout r14-5, the same
SIGNOFF_FLAGS=--record                                    DEFs as the working tree's); check-own 14 of 14 and
                                                          check-cells (18 files) pass
signoff run signoff/acq_channel.toml --record, in that    SIGNOFF PASS, 30 checks; period 6.010 ns, frozen
worktree                                                  outline, ports and pin order; DRC in 697 s; goals pass
                                                          (die, period, power 37.383 mW)
signoff run signoff/acq_top.toml --record, in that        SIGNOFF PASS, 31 checks, levels and frozen included; DRC
worktree                                                  in 3,815 s (862 rules, no marker); goals pass (period,
                                                          die, power 195.66 mW)
make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12,    SIGNOFF PASS acq_channel (31 checks), SIGNOFF PASS
fresh clone, layouts built at c84de49, sign-off at        acq_top (32 checks); check-own 14 of 14 and check-cells
f3e2645                                                   (18 files) pass; the same DEFs as the whole runs
make check-releases, the same clone                       releases 1.0 to 1.3 rebuilt, all 16 digests equal
========================================================  ==========================================================

9.3 Figures
-----------

The figures of release 1.4's whole runs are given in the following table
with release 1.3's (r13-ch-1 and r13-top-2). Release 1.4's power is on the
workload at 166.4 MHz and release 1.3's at 140 MHz, both at the typical
corner, in mW, with the parts of scripts/power_breakdown.py.

=====================================  ======================  ======================
Figure                                 release 1.3             release 1.4
=====================================  ======================  ======================
core period                            7.142 ns                6.010 ns
power, block                           201.90 mW               195.66 mW
power, partition                       38.77 mW                37.38 mW
power, top alone                       46.82 mW                46.13 mW
partition: registers                   14.05                   14.25
partition: SRAM macros                 11.76                   10.02
partition: clock network and gates     5.25                    5.29
partition: combinational logic         7.55                    7.61
partition: port buffers                0.16                    0.21
partition: delay line                  7.78                    7.98
partition: accumulator and SRAM bank   14.32                   12.66
partition: clock trees                 5.19                    5.23
partition: matched filter              7.38                    7.27
partition: sample FIFO                 2.55                    2.59
partition: port buffers and registers  1.54                    1.64
top: registers                         25.68                   26.70
top: clock network and gates           12.87                   12.14
top: combinational logic               8.19                    7.16
top: port buffers                      0.07                    0.12
top: beam bank                         13.48                   12.19
top: clock trees                       12.30                   11.48
top: detector                          7.72                    7.81
top: magnitude                         5.41                    5.35
top: transport                         3.85                    4.44
top: registers and sequencer           1.91                    2.16
top: result link                       1.84                    2.17
setup slack, slow corner, partition    +0.953 ns               +0.499 ns
setup slack, slow corner, top          +0.307 ns               +0.244 ns
hold slack, fast corner, partition     +0.122 ns               +0.074 ns
hold slack, fast corner, top           +0.043 ns               +0.040 ns
flat timing, setup and hold            +0.309, +0.018 ns       +0.083, +0.006 ns
insertion delay, slow corner           partition 1.51 ns, top  partition 1.51 ns, top
(sign-off's mean latency)              3.3 to 3.5 ns           3.32 ns (3.41 to 3.78
                                                               ns at the ECO stage)
hold cells, partition                  0.95%                   0.66%
hold cells, top                        0.16%                   0.36%
worst slew, top (limit)                1.916 ns (2.257)        1.824 ns (2.257)
worst load, top (limit)                215 fF (270)            221 fF (270)
cells, partition (logic)               14,833                  14,834
cells, block (logic)                   99,637                  95,577
cell area, top                         1,124,995 um2           1,051,525 um2
wire length, partition                 1.376 m                 1.412 m
wire length, top                       5.091 m                 4.573 m
static IR drop, partition (VDD, VSS)   0.097%, 0.083%          0.090%, 0.105%
static IR drop, top (VDD, VSS)         0.127%, 0.158%          0.099%, 0.149%
mutants caught, partition              29 of 30, 19 of 20      29 of 30, 19 of 20
mutants caught, top                    27 of 30, 18 of 20      27 of 30, 18 of 20
=====================================  ======================  ======================

The block's power falls at the higher clock because the read rate, which
the sample clock sets, carries most of it: the sequencer reads on 75% of
core cycles in place of 89%, and the SRAMs' counted power follows the read
duty (11.76 to 10.02 mW a partition), while the beam bank's change removes
176 flops and 5,590 synthesized cells. The flat timing reads the ECO
stage's extraction of both levels, where sign-off reads each level alone
with its own; it keeps +0.006 ns of hold at the fast corner.

9.4 Deliverables
----------------

make handoff wrote release 1.4's deliverables to build/handoff at commit
f3e2645 in the release run's clone, in the layout of section 4: 37 files
of both levels with their manifest, every one traced to that commit. Chip
integration takes again the netlist, Liberty, SPEF, SDC, GDS and LEF of
both levels; the outline, pin positions and order, supply straps, function
and register map are release 1.3's (integration notes, section 15).

9.5 Open items
--------------

The open items of release 1.4 are listed in its run record (Release 1.4:
166.4 MHz speed grade, section 9). In short: the locked bench fails two
runs at 6.010 ns for its own second slave, so the sign-off's bench, gate
simulation, coverage and mutants run at 7.142 ns until it is mended; the
top's insertion delay was not shortened; two RTL changes were tried and
not kept; the flat hold margin is 6 ps; and release 1.3's open items stand.

10 Release 1.5
==============

10.1 Change
-----------

Release 1.5 lays release 1.4 out again on the same outline, ports, pin
order, function, register map, RTL and clocks (Release 1.5: clock trunk,
spare cells and the bench at 166.4 MHz). The top's core clock runs on a
trunk designed for the strip: a port buffer at the strip's corner, a spine
of two segments to the strip's centre and a binary tree of three levels
along the strip, whose taps and gate taps feed the tree builder's trees,
with a separate run that feeds the partitions' clock pins along their
north edges (specification, section 10.2). The clock gate copies are split
down to single registers, the result link's registers that result_ready
reaches stand with its output registers beside the pins, and the ECO stage
swaps a tree-stage hold cell on a setup path for a buffer where hold stays
met. Both levels carry spare cells for a later metal-only ECO
(specification, section 10.6), listed in the hand-off. The top-level
bench was mended so that the sign-off's bench, gate simulation, coverage,
mutants and power run at 6.010 ns (design review, section 8). Strip
regions for the datapath were tried and not kept. Release 1.4 stays
buildable from commit f3e2645 (make layout-1.4), and make check-releases
compares releases 1.0 to 1.4 with their recorded digests.

10.2 Sign-off runs
------------------

The sign-off runs of release 1.5 are given in the following table. The
whole runs were made in a clean worktree of commit ae606e2 with an empty
build of its own (the release 1.4 root it compares with linked in from
the main build, whose digests check-releases confirms), one level after
the other, with --record and the kit's extra DRC rules.

========================================================  ==========================================================
Run                                                       Result
========================================================  ==========================================================
make signoff in a clean worktree of ae606e2,              both levels built from the RTL (layout r15-2, the same
SIGNOFF_FLAGS=--record                                    DEFs as the main build's and the release clone's)
signoff run signoff/acq_channel.toml --record, in that    SIGNOFF PASS, 30 checks; period 6.010 ns, frozen
worktree                                                  outline, ports and pin order; DRC in 1,185 s; goals pass
                                                          (period, setup, hold, power 37.90 mW)
signoff run signoff/acq_top.toml --record, in that        SIGNOFF PASS, 31 checks, levels and frozen included; DRC
worktree                                                  in 7,684 s (862 rules, no marker); goals pass (period,
                                                          setup, hold, die, power 201.5 mW)
make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=12,    SIGNOFF PASS acq_channel (31 checks), SIGNOFF PASS
fresh clone, layouts built at 0e7d299, sign-off at        acq_top (32 checks); check-own 15 of 15 and check-cells
634046d                                                   (18 files) pass; the same DEFs as the whole runs
make check-releases, the same clone                       releases 1.0 to 1.4 rebuilt, all 20 digests equal
make handoff, the same clone                              39 files with their manifest, the two spare cell tables among them
========================================================  ==========================================================

10.3 Figures
------------

The figures of release 1.5's whole runs are given in the following table
with release 1.4's (r14-ch-w and r14-top-w). Power is on the workload at
166.4 MHz at the typical corner, in mW, with the parts of
scripts/power_breakdown.py, and the clock figures are those of make
study-clock at the slow corner unless a corner is named.

=====================================  ======================  ======================
Figure                                 release 1.4             release 1.5
=====================================  ======================  ======================
setup slack, slow corner, partition    +0.499 ns               +0.515 ns
setup slack, slow corner, top          +0.244 ns               +0.398 ns
hold slack, fast corner, partition     +0.074 ns               +0.071 ns
hold slack, fast corner, top           +0.040 ns               +0.084 ns
flat timing, setup and hold            +0.083, +0.006 ns       +0.278, +0.085 ns
mean insertion, top registers          3.522 ns                2.433 ns
latest top register                    3.778 ns                2.962 ns
partition clock pins                   1.759 to 1.901 ns       0.541 to 1.487 ns
largest unshared clock branch of a     2.521 ns                1.630 ns
top register group
top register groups within 0.40 ns     18 of 108               21 of 112
clock cells at the top                 2,155, 15 levels        2,494, 14 levels
clock network, top, typical            9.13 mW                 12.00 mW
power, block                           195.66 mW               201.50 mW
power, partition                       37.38 mW                37.90 mW
power, top alone                       46.13 mW                49.90 mW
partition: registers                   14.25                   14.49
partition: SRAM macros                 10.02                   10.02
partition: clock network and gates     5.29                    5.70
partition: combinational logic         7.61                    7.51
top: registers                         26.70                   26.88
top: clock network and gates           12.14                   13.93
top: combinational logic               7.16                    9.00
top: beam bank                         12.19                   12.72
top: clock trees                       11.48                   13.07
top: detector                          7.81                    8.29
top: magnitude                         5.35                    5.37
top: transport                         4.44                    4.28
spare cells, partition                 none                    352 (22 clusters)
spare cells, top                       none                    448 (28 clusters)
hold cells, partition                  0.66%                   0.74%
hold cells, top                        0.36%                   0.90%
worst slew, top (limit)                1.824 ns (2.257)        1.759 ns (2.257)
worst load, top (limit)                221 fF (270)            215 fF (270)
cell area, partition                   407,779 um2             413,966 um2
cell area, top                         1,051,525 um2           1,090,681 um2
wire length, partition                 1.412 m                 1.419 m
wire length, top                       4.573 m                 4.504 m
static IR drop, partition (VDD, VSS)   0.090%, 0.105%          0.147%, 0.084%
static IR drop, top (VDD, VSS)         0.099%, 0.149%          0.114%, 0.216%
mutants caught, partition              29 of 30, 19 of 20      29 of 30, 19 of 20
mutants caught, top                    27 of 30, 18 of 20      27 of 30, 18 of 20
bench, gate simulation, coverage and   7.142 ns                6.010 ns
mutants at
=====================================  ======================  ======================

The top's setup rose by 0.154 ns and its hold by 0.044 ns, for 5.8 mW
more block power: 2.1 mW in the four partitions together and 3.8 mW at
the top alone, of which 1.8 mW in its clock network and gates and 1.8 mW
in its combinational logic and repair buffers. The unshared clock
path and the stability study miss their targets (Release 1.5: clock
trunk, spare cells and the bench at 166.4 MHz, sections 6.3 and 7).

11 Sequencer FLUSH and top layout after release 1.5
===================================================

11.1 Change
-----------

The main tree after release 1.5 keeps its outline, ports, pin order,
register map and partition, and changes the sequencer, the top's
floorplan and the top's flow. A sample reset in the first cycles of a
start could set FIFO_ERROR and raise irq without an overflow, because the
sequencer left FLUSH after one cycle and could start on FIFO flags
computed before a read issued just before the flush had landed. FLUSH now
lasts five cycles (specification, sections 3.2 and 7.3), so a restart
after a flush can come up to four core cycles later. The top's floorplan
places the sequencer's registers of each partition's FIFO flags above that
partition's flag pins (specification, section 10.1). The top-level bench
has a start_reset run, which make check-start-reset runs in check-own and
in continuous integration.

The top's flow raises its inputs' late budgets by 0.15 ns for flat
timing, feeds the clock gates from their trunk taps through one buffer a
cluster of eight, and sizes up the repeaters of runs from a port or a
partition pin that miss the ECO stage's margin (specification, sections
10.2 and 11; runs/flat_clock.rst). The sign-off constraints are unchanged.

11.2 Sign-off runs
------------------

The whole runs were made in a clean worktree of commit aa137bb with an
empty build, with --record and the kit's extra DRC rules, and built the
same DEF and GDS as the main build (layout run fc-6). Their results are
given in the following table.

==============  =====================================================================
Run             Result
==============  =====================================================================
acq_channel     SIGNOFF PASS, 30 checks: setup +0.515 ns, hold +0.071 ns, 37.90 mW
acq_top         SIGNOFF PASS, 31 checks, levels and frozen included: setup +0.367
                ns, hold +0.094 ns, block 201.03 mW (goal 258.0)
check-own       PASS, 16 of 16: flat setup +0.308 ns and hold +0.086 ns
check-cells     18 files, all approved
==============  =====================================================================

11.3 Figures
------------

The main figures are set beside release 1.5's in the following table.

=====================================  ======================  ======================
Figure                                 release 1.5             aa137bb
=====================================  ======================  ======================
setup slack, slow corner, top          +0.398 ns               +0.367 ns
hold slack, fast corner, top           +0.084 ns               +0.094 ns
flat timing, setup and hold            +0.278, +0.085 ns       +0.308, +0.086 ns
mean insertion, top registers          2.433 ns                2.302 ns
largest unshared clock path            1.630 ns                1.584 ns
clock network, top, typical            12.00 mW                12.90 mW
power, block                           201.50 mW               201.03 mW
hold cells, top                        0.90%                   0.73%
cell area, top                         1,090,681 um2           1,087,069 um2
stability study, under the main build  0.39 ns                 0.052 ns
mutants caught, top                    27 of 30, 18 of 20      27 of 30, 18 of 20
=====================================  ======================  ======================

The unshared clock path stays over 0.40 ns on 98 of the top's 119
register groups, and the clock network draws 0.90 mW more than release
1.5's. The main tree is not a release, and release 1.5 stays the current
release.
