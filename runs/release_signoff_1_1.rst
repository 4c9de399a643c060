.. ============================================================================
.. release_signoff_1_1.rst : release 1.1's release run, sign-off excerpts
.. ============================================================================

==========================================
Release 1.1 release run, sign-off excerpts
==========================================

1 Run
=====

These are the check lines of the ECO's release run of release 1.1
(doc/release.rst, section 6): make signoff-irq with the release flag, in
the fresh clone in which make signoff had rebuilt release 1.0, brought to
commit 086ac73, copied from the run's log without the notes.

::

    signoff 1.6d: acq_top_irq (block, ihp-sg13g2); logs in build/signoff/acq_top_irq
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 136 s
    PASS  placement    3 of 3 items passed, 160 s
    PASS  bench        17 of 17 items passed, 170 s
    PASS  grid         7 of 7 items passed, 197 s
    PASS  crossings    6 of 6 items passed, 208 s
    PASS  equiv        6 of 6 items passed, 210 s
    PASS  macros       7 of 7 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 256 s
    PASS  electrical   19 of 19 items passed, 260 s
    PASS  slack        42 of 42 items passed, 262 s
    PASS  corners      12 of 12 items passed, 266 s
    PASS  coverage     3 of 3 items passed, 342 s
    PASS  frozen       5 of 5 items passed, 403 s
    PASS  exceptions   3 of 3 items passed, 477 s
    PASS  clocks       22 of 22 items passed, 477 s
    PASS  constrained  19 of 19 items passed, 478 s
    PASS  sdc          22 of 22 items passed, 479 s
    PASS  gatesim      24 of 24 items passed, 638 s
    PASS  routing      6 of 6 items passed, 742 s
    PASS  power        5 of 5 items passed, 833 s
    PASS  rtl          7 of 7 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 960 s
    PASS  ir           2 of 2 items passed, 1087 s
    PASS  lvs          10 of 10 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1504 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top_irq: 32 passed; not applicable: rebuilt, faults
