.. ============================================================================
.. release_signoff_1_0.rst : release 1.0's release run, sign-off excerpts
.. ============================================================================

==========================================
Release 1.0 release run, sign-off excerpts
==========================================

1 Run
=====

These are the check lines that the sign-off command printed in the release
run of release 1.0 (doc/release.rst): make signoff with the release flag,
in a fresh clone of commit adf88d0 with an empty build folder, copied from
the run's log. The notes under each check are left out, and the
limitations that they name are listed in the release notes, section 5.

2 acq_channel
=============

The checks of acq_channel are given below.

::

    signoff 1.6d: acq_channel (block, ihp-sg13g2); logs in /var/cache/quailfinch/release_build/signoff/acq_channel
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 14 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 81 s
    PASS  crossings    4 of 4 items passed, 81 s
    PASS  electrical   19 of 19 items passed, 82 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  slack        36 of 36 items passed, 84 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  macros       7 of 7 items passed, 196 s
    PASS  bench        7 of 7 items passed, 197 s
    PASS  coverage     3 of 3 items passed, 228 s
    PASS  exceptions   3 of 3 items passed, 252 s
    PASS  constrained  19 of 19 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 252 s
    PASS  sdc          21 of 21 items passed, 253 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  gatesim      6 of 6 items passed, 394 s
    PASS  rtl          7 of 7 items passed, 412 s
    PASS  lvs          10 of 10 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 455 s
    PASS  drc          3 of 3 items passed, 461 s
    PASS  power        4 of 4 items passed, 636 s
    PASS  ir           2 of 2 items passed, 719 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 acq_top
=========

The checks of acq_top are given below.

::

    signoff 1.6d: acq_top (block, ihp-sg13g2); logs in /var/cache/quailfinch/release_build/signoff/acq_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  placement    3 of 3 items passed, 85 s
    PASS  antenna      1 of 1 items passed, 166 s
    PASS  bench        17 of 17 items passed, 181 s
    PASS  crossings    6 of 6 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 273 s
    PASS  grid         7 of 7 items passed, 304 s
    PASS  parasitics   3 of 3 items passed, 319 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  corners      12 of 12 items passed, 330 s
    PASS  slack        42 of 42 items passed, 331 s
    PASS  coverage     3 of 3 items passed, 345 s
    PASS  macros       7 of 7 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 747 s
    PASS  clocks       22 of 22 items passed, 774 s
    PASS  constrained  19 of 19 items passed, 778 s
    PASS  sdc          22 of 22 items passed, 790 s
    PASS  gatesim      24 of 24 items passed, 897 s
    PASS  routing      6 of 6 items passed, 898 s
    PASS  rtl          7 of 7 items passed, 1036 s
    PASS  mutants      2 of 2 items passed, 1132 s
    PASS  power        5 of 5 items passed, 1140 s
    PASS  ir           2 of 2 items passed, 1474 s
    PASS  lvs          10 of 10 items passed, 1691 s
    PASS  drc          3 of 3 items passed, 1899 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: frozen, rebuilt, faults
