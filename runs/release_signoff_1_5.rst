.. ============================================================================
.. release_signoff_1_5.rst : release 1.5's runs, sign-off excerpts
.. ============================================================================

==========================================
Release 1.5 sign-off runs, excerpts
==========================================

1 Runs
======

Release 1.5's whole runs were made at commit ae606e2 by make signoff with
--record, in a clean worktree of that commit with an empty build, the
kit's extra DRC rules included. Its release run was make signoff with the
release flag in a fresh clone, whose layouts were built at commit 0e7d299
(the same DEFs) and signed off at a later commit that differs from
ae606e2 in docs, runs, scripts outside the flow and a comment of the
top's constraints (Release 1.5: clock trunk, spare cells and the bench at
166.4 MHz, section 8). The lines below are copied from the runs' logs
without the notes. The release run leaves out the extra DRC rules for a
layout over 10,000 cells, by the sign-off command's own rule.

2 Whole runs
============

The checks of acq_channel in the whole run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 27 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  crossings    4 of 4 items passed, 60 s
    PASS  parasitics   3 of 3 items passed, 65 s
    PASS  corners      12 of 12 items passed, 66 s
    PASS  electrical   19 of 19 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 68 s
    PASS  slack        36 of 36 items passed, 68 s
    PASS  macros       7 of 7 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  constrained  19 of 19 items passed, 115 s
    PASS  sdc          21 of 21 items passed, 119 s
    PASS  frozen       3 of 3 items passed, 120 s
    PASS  bench        7 of 7 items passed, 176 s
    PASS  coverage     3 of 3 items passed, 201 s
    PASS  rtl          7 of 7 items passed, 243 s
    PASS  lvs          10 of 10 items passed, 363 s
    PASS  routing      6 of 6 items passed, 409 s
    PASS  gatesim      6 of 6 items passed, 452 s
    PASS  mutants      2 of 2 items passed, 493 s
    PASS  power        4 of 4 items passed, 674 s
    PASS  ir           2 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1185 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_channel: 30 passed; not applicable: rebuilt, levels, faults, record

The checks of acq_top in the whole run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  antenna      1 of 1 items passed, 132 s
    PASS  placement    3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  bench        17 of 17 items passed, 213 s
    PASS  grid         7 of 7 items passed, 232 s
    PASS  macros       7 of 7 items passed, 258 s
    PASS  crossings    6 of 6 items passed, 259 s
    PASS  parasitics   3 of 3 items passed, 331 s
    PASS  electrical   19 of 19 items passed, 339 s
    PASS  slack        42 of 42 items passed, 345 s
    PASS  corners      12 of 12 items passed, 345 s
    PASS  coverage     3 of 3 items passed, 435 s
    PASS  frozen       3 of 3 items passed, 521 s
    PASS  constrained  19 of 19 items passed, 850 s
    PASS  exceptions   3 of 3 items passed, 850 s
    PASS  clocks       22 of 22 items passed, 854 s
    PASS  sdc          22 of 22 items passed, 856 s
    PASS  routing      6 of 6 items passed, 994 s
    PASS  gatesim      24 of 24 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1105 s
    PASS  power        5 of 5 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  lvs          10 of 10 items passed, 1407 s
    PASS  ir           2 of 2 items passed, 1439 s
    PASS  drc          3 of 3 items passed, 7684 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record

The project's own checks in the same worktree ended as follows.

::

    check-own: PASS (15 of 15 checks)
    check-flat: PASS (worst setup 0.278 ns in func slow, worst hold 0.085 ns in func fast, extracted)
    check-bench-period: PASS (12 runs at 6.010 ns)

3 Release run
=============

The checks of acq_channel in the release run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 3 s
    PASS  placement    3 of 3 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  grid         7 of 7 items passed, 37 s
    PASS  crossings    4 of 4 items passed, 58 s
    PASS  parasitics   3 of 3 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 73 s
    PASS  corners      12 of 12 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  slack        36 of 36 items passed, 75 s
    PASS  frozen       3 of 3 items passed, 126 s
    PASS  macros       7 of 7 items passed, 175 s
    PASS  rtl          7 of 7 items passed, 273 s
    PASS  bench        7 of 7 items passed, 288 s
    PASS  routing      6 of 6 items passed, 362 s
    PASS  coverage     3 of 3 items passed, 367 s
    PASS  exceptions   3 of 3 items passed, 426 s
    PASS  constrained  19 of 19 items passed, 427 s
    PASS  clocks       16 of 16 items passed, 427 s
    PASS  sdc          21 of 21 items passed, 427 s
    PASS  mutants      2 of 2 items passed, 485 s
    PASS  drc          3 of 3 items passed, 496 s
    PASS  lvs          10 of 10 items passed, 535 s
    PASS  gatesim      6 of 6 items passed, 573 s
    PASS  power        4 of 4 items passed, 598 s
    PASS  ir           2 of 2 items passed, 668 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_channel: 31 passed; not applicable: rebuilt, levels, faults

The checks of acq_top in the release run are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  placement    3 of 3 items passed, 144 s
    PASS  equiv        6 of 6 items passed, 160 s
    PASS  grid         7 of 7 items passed, 175 s
    PASS  bench        17 of 17 items passed, 191 s
    PASS  macros       7 of 7 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 256 s
    PASS  crossings    6 of 6 items passed, 269 s
    PASS  parasitics   3 of 3 items passed, 341 s
    PASS  electrical   19 of 19 items passed, 345 s
    PASS  corners      12 of 12 items passed, 346 s
    PASS  slack        42 of 42 items passed, 356 s
    PASS  frozen       3 of 3 items passed, 517 s
    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  clocks       22 of 22 items passed, 782 s
    PASS  sdc          22 of 22 items passed, 783 s
    PASS  gatesim      24 of 24 items passed, 846 s
    PASS  routing      6 of 6 items passed, 856 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  power        5 of 5 items passed, 1057 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1279 s
    PASS  lvs          10 of 10 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1463 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 32 passed; not applicable: rebuilt, faults

make check-releases in the same clone rebuilt releases 1.0 to 1.4 from
their release commits and found all 20 recorded digests equal.
