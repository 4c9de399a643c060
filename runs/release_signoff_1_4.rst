.. ============================================================================
.. release_signoff_1_4.rst : release 1.4's runs, sign-off excerpts
.. ============================================================================

==========================================
Release 1.4 sign-off runs, excerpts
==========================================

1 Runs
======

Release 1.4's whole runs were made at commit 32272a0 by make signoff-whole
with --record, in a clean worktree of that commit with an empty build,
the kit's extra DRC rules included. Its release run was make signoff with
the release flag in a fresh clone, at commit f3e2645, which differs from
32272a0 only in runs/ and doc/ (Release 1.4: 166.4 MHz speed grade,
section 7). The lines below are copied from the runs' logs without the
notes. The release run leaves out the extra DRC rules for a layout over
10,000 cells, by the sign-off command's own rule.

2 Whole runs
============

The checks of acq_channel in the whole run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 12 s
    PASS  structure    6 of 6 items passed, 12 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  antenna      1 of 1 items passed, 20 s
    PASS  crossings    4 of 4 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 33 s
    PASS  frozen       3 of 3 items passed, 59 s
    PASS  macros       7 of 7 items passed, 105 s
    PASS  bench        7 of 7 items passed, 170 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  corners      12 of 12 items passed, 177 s
    PASS  slack        36 of 36 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 188 s
    PASS  exceptions   3 of 3 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 209 s
    PASS  clocks       16 of 16 items passed, 209 s
    PASS  sdc          21 of 21 items passed, 209 s
    PASS  rtl          7 of 7 items passed, 210 s
    PASS  lvs          10 of 10 items passed, 248 s
    PASS  routing      6 of 6 items passed, 405 s
    PASS  gatesim      6 of 6 items passed, 459 s
    PASS  mutants      2 of 2 items passed, 526 s
    PASS  power        4 of 4 items passed, 534 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  drc          3 of 3 items passed, 697 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_channel: 30 passed; not applicable: rebuilt, levels, faults, record

The checks of acq_top in the whole run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 32 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  antenna      1 of 1 items passed, 138 s
    PASS  placement    3 of 3 items passed, 156 s
    PASS  bench        17 of 17 items passed, 156 s
    PASS  crossings    6 of 6 items passed, 180 s
    PASS  grid         7 of 7 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  corners      12 of 12 items passed, 208 s
    PASS  electrical   19 of 19 items passed, 209 s
    PASS  slack        42 of 42 items passed, 210 s
    PASS  frozen       3 of 3 items passed, 232 s
    PASS  clocks       22 of 22 items passed, 354 s
    PASS  constrained  19 of 19 items passed, 354 s
    PASS  exceptions   3 of 3 items passed, 355 s
    PASS  sdc          22 of 22 items passed, 356 s
    PASS  coverage     3 of 3 items passed, 360 s
    PASS  routing      6 of 6 items passed, 417 s
    PASS  macros       7 of 7 items passed, 507 s
    PASS  lvs          10 of 10 items passed, 665 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  gatesim      24 of 24 items passed, 805 s
    PASS  power        5 of 5 items passed, 1002 s
    PASS  ir           2 of 2 items passed, 1152 s
    PASS  mutants      2 of 2 items passed, 1323 s
    PASS  drc          3 of 3 items passed, 3815 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record

3 Release run
=============

The checks of acq_channel in the release run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  structure    6 of 6 items passed, 11 s
    PASS  placement    3 of 3 items passed, 14 s
    PASS  grid         7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 24 s
    PASS  crossings    4 of 4 items passed, 39 s
    PASS  parasitics   3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  corners      12 of 12 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 47 s
    PASS  slack        36 of 36 items passed, 48 s
    PASS  frozen       3 of 3 items passed, 69 s
    PASS  macros       7 of 7 items passed, 99 s
    PASS  rtl          7 of 7 items passed, 139 s
    PASS  constrained  19 of 19 items passed, 161 s
    PASS  clocks       16 of 16 items passed, 161 s
    PASS  exceptions   3 of 3 items passed, 161 s
    PASS  sdc          21 of 21 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 164 s
    PASS  lvs          10 of 10 items passed, 219 s
    PASS  drc          3 of 3 items passed, 230 s
    PASS  bench        7 of 7 items passed, 230 s
    PASS  routing      6 of 6 items passed, 249 s
    PASS  gatesim      6 of 6 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 270 s
    PASS  power        4 of 4 items passed, 340 s
    PASS  ir           2 of 2 items passed, 388 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_channel: 31 passed; not applicable: rebuilt, levels, faults

The checks of acq_top in the release run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    7 of 7 items passed, 27 s
    PASS  antenna      1 of 1 items passed, 51 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  crossings    6 of 6 items passed, 84 s
    PASS  bench        17 of 17 items passed, 94 s
    PASS  macros       7 of 7 items passed, 108 s
    PASS  parasitics   3 of 3 items passed, 167 s
    PASS  electrical   19 of 19 items passed, 170 s
    PASS  corners      12 of 12 items passed, 172 s
    PASS  slack        42 of 42 items passed, 181 s
    PASS  frozen       3 of 3 items passed, 249 s
    PASS  coverage     3 of 3 items passed, 250 s
    PASS  exceptions   3 of 3 items passed, 394 s
    PASS  clocks       22 of 22 items passed, 394 s
    PASS  constrained  19 of 19 items passed, 394 s
    PASS  sdc          22 of 22 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 424 s
    PASS  routing      6 of 6 items passed, 440 s
    PASS  gatesim      24 of 24 items passed, 491 s
    PASS  lvs          10 of 10 items passed, 567 s
    PASS  mutants      2 of 2 items passed, 699 s
    PASS  drc          3 of 3 items passed, 720 s
    PASS  power        5 of 5 items passed, 727 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 32 passed; not applicable: rebuilt, faults
