.. ============================================================================
.. release_signoff_1_2.rst : release 1.2's release run, sign-off excerpts
.. ============================================================================

==========================================
Release 1.2 release run, sign-off excerpts
==========================================

1 Run
=====

The release run of release 1.2 was make signoff with the release flag, in
a fresh clone of commit 62899a9 with an empty build folder (release notes,
section 7). It rebuilt r12-ch-6 and r12-top-9 and ended with the lines
below, copied from its log. The per-check lines of that run were not kept
when it was recorded. The whole runs of release 1.2 with --record and the
kit's extra DRC rules give every check's line (Release 1.2: targets and
outline, section 5).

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

The kit's extra DRC rules are left out of a release run of a layout over
10,000 cells by the sign-off command's own rule. The whole run of the top
with them on r12-top-9 is in section 2.

2 Whole run of the top with the extra DRC rules
================================================

The top of release 1.2, r12-top-9, had its whole run with --record and the
kit's extra DRC rules at commit cc78808, with the partition's whole run of
the same commit before it (SIGNOFF PASS, 30 checks). It ended with the
following lines of its log (notes left out).

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  crossings    6 of 6 items passed, 196 s
    PASS  bench        17 of 17 items passed, 216 s
    PASS  frozen       2 of 2 items passed, 218 s
    PASS  placement    3 of 3 items passed, 219 s
    PASS  parasitics   3 of 3 items passed, 221 s
    PASS  electrical   19 of 19 items passed, 222 s
    PASS  corners      12 of 12 items passed, 224 s
    PASS  grid         7 of 7 items passed, 231 s
    PASS  slack        42 of 42 items passed, 243 s
    PASS  macros       7 of 7 items passed, 350 s
    PASS  clocks       22 of 22 items passed, 350 s
    PASS  constrained  19 of 19 items passed, 350 s
    PASS  exceptions   3 of 3 items passed, 352 s
    PASS  sdc          22 of 22 items passed, 355 s
    PASS  rtl          7 of 7 items passed, 399 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  routing      6 of 6 items passed, 511 s
    PASS  lvs          10 of 10 items passed, 630 s
    PASS  gatesim      24 of 24 items passed, 715 s
    PASS  power        5 of 5 items passed, 998 s
    PASS  ir           2 of 2 items passed, 1200 s
    PASS  mutants      2 of 2 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 3809 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL acq_top (not signed off): 30 passed; failed: levels; not applicable: rebuilt, faults, record

The extra rules ran with the rest of the deck, 862 rules in all, and found
no marker in 3,809 s, so release 1.2's top has no miss of them. The levels
check failed for a cause outside the layout. Release 1.3's first RTL
commits (ffe0389 and eafe231) changed the partition's RTL in the same
working tree while the DRC ran, and the levels check, which runs last,
found the partition's report older than its RTL:

::

    fail acq_channel: build/signoff/acq_channel/report.json says PASS, but changed since: rtl/acq_accumulator.sv, rtl/acq_channel.sv, rtl/acq_delay_line.sv

Every other check passed, the levels check with the same partition report
passed in the release run of 62899a9, and no file that the run had read
before then changed. A clean verdict needs the run again in release 1.2's
own root (make signoff-1.2 with --record), which was not made.
