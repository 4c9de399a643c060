.. ============================================================================
.. release.rst : releases 1.0 and 1.1 of the acquisition front end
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

The check lines of both release runs are in runs/release_signoff.rst. The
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
