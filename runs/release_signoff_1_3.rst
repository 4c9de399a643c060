.. ============================================================================
.. release_signoff_1_3.rst : release 1.3's release run, sign-off excerpts
.. ============================================================================

==========================================
Release 1.3 release run, sign-off excerpts
==========================================

1 Run
=====

The release run of release 1.3 was make signoff with the release flag in a
fresh clone with an empty build folder. It was first made at commit
1239d20: it built both levels from the RTL to r13-ch-1 and r13-top-2 (final
DEF and GDS equal byte for byte to the working tree's) and releases 1.0 to
1.2 (make check-releases, 12 digests equal), and gave SIGNOFF PASS for the
partition, but the top's record check failed, because that commit did not
yet hold the top's recorded figures of release 1.3 (power 201.9 mW against
287.07 recorded, setup +0.307 ns against +0.589 ns, wire length). The clone
was brought to commit 1bf7cfb, which changes only runs/ and doc/, and make
signoff was run again there with the same layouts. Its lines are given
below, copied from its log without the notes. The kit's extra DRC rules
are left out of a release run of a layout over 10,000 cells by the
sign-off command's own rule; the whole runs of release 1.3 ran them
(Release 1.3: power recovery, section 6).

2 acq_channel
=============

The checks of acq_channel are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  grid         7 of 7 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 32 s
    PASS  crossings    4 of 4 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 47 s
    PASS  frozen       3 of 3 items passed, 71 s
    PASS  bench        7 of 7 items passed, 146 s
    PASS  macros       7 of 7 items passed, 159 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  parasitics   3 of 3 items passed, 192 s
    PASS  corners      12 of 12 items passed, 192 s
    PASS  electrical   19 of 19 items passed, 192 s
    PASS  slack        36 of 36 items passed, 192 s
    PASS  drc          3 of 3 items passed, 208 s
    PASS  rtl          7 of 7 items passed, 209 s
    PASS  constrained  19 of 19 items passed, 234 s
    PASS  clocks       16 of 16 items passed, 234 s
    PASS  exceptions   3 of 3 items passed, 234 s
    PASS  sdc          21 of 21 items passed, 234 s
    PASS  routing      6 of 6 items passed, 236 s
    PASS  lvs          10 of 10 items passed, 260 s
    PASS  gatesim      6 of 6 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 275 s
    PASS  power        4 of 4 items passed, 379 s
    PASS  ir           2 of 2 items passed, 438 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_channel: 31 passed; not applicable: rebuilt, levels, faults

3 acq_top
=========

The checks of acq_top are given below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 35 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 67 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  bench        17 of 17 items passed, 117 s
    PASS  macros       7 of 7 items passed, 128 s
    PASS  crossings    6 of 6 items passed, 135 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 213 s
    PASS  corners      12 of 12 items passed, 214 s
    PASS  slack        42 of 42 items passed, 215 s
    PASS  frozen       3 of 3 items passed, 255 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  constrained  19 of 19 items passed, 390 s
    PASS  exceptions   3 of 3 items passed, 391 s
    PASS  clocks       22 of 22 items passed, 391 s
    PASS  sdc          22 of 22 items passed, 394 s
    PASS  routing      6 of 6 items passed, 446 s
    PASS  rtl          7 of 7 items passed, 501 s
    PASS  gatesim      24 of 24 items passed, 573 s
    PASS  lvs          10 of 10 items passed, 744 s
    PASS  drc          3 of 3 items passed, 824 s
    PASS  power        5 of 5 items passed, 834 s
    PASS  mutants      2 of 2 items passed, 842 s
    PASS  ir           2 of 2 items passed, 959 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS acq_top: 32 passed; not applicable: rebuilt, faults
    PASS build/acq_channel/synth/acq_channel.v: 15444 instances, all approved
    PASS build/acq_top/synth/acq_top.v: 40689 instances, all approved
    PASS build/acq_channel/place/acq_channel.v: 18841 instances, all approved
    PASS build/acq_channel/place/acq_channel.def: 18841 instances, all approved
    PASS build/acq_channel/final/acq_channel.v: 63395 instances, all approved
    PASS build/acq_channel/final/acq_channel.def: 63395 instances, all approved
    PASS build/acq_channel/final/acq_channel.gds: 45 cell references, all approved
    PASS build/acq_channel/eco/acq_channel.v: 63402 instances, all approved
    PASS build/acq_channel/eco/acq_channel.def: 63402 instances, all approved
    PASS build/acq_channel/eco/acq_channel.gds: 45 cell references, all approved
    PASS build/acq_top/place/acq_top.v: 47281 instances, all approved
    PASS build/acq_top/place/acq_top.def: 47281 instances, all approved
    PASS build/acq_top/final/acq_top.v: 127335 instances, all approved
    PASS build/acq_top/final/acq_top.def: 127335 instances, all approved
    PASS build/acq_top/final/acq_top.gds: 94 cell references, all approved
    PASS build/acq_top/eco/acq_top.v: 127325 instances, all approved
    PASS build/acq_top/eco/acq_top.def: 127325 instances, all approved
    PASS build/acq_top/eco/acq_top.gds: 94 cell references, all approved

4 Project checks
================

The project's own checks of the same run printed the following lines
(check-detect once for each of its 8 clock phases, shown once). The
cell-list check printed PASS for each of its 18 files (netlists, DEF and
GDS of both levels and the ECO outputs), and make signoff ended with
status 0.

::

    check-channels acq_top: PASS (widest channel 20.16 um, narrowest 7.56 um, limit 25 um)
    check-delay-line: PASS (158836 cycles of 744 tap bits equal the shift register, 151224 shifts, 21189 stalls of which 18550 single, longest stall 1994, longest burst 1602, 6 resets, 40000 cycles with test_enable high and the taps compared again after the refill)
    check-detect: PASS (177 detections, worst 13 fabric cycles)
    check-flat: PASS (worst setup 0.309 ns in func slow, worst hold 0.018 ns in func fast, extracted)
    check-hold-share acq_channel: PASS (0.95% of 410143 um2 in 246 hold cells, limit under 8%, goal at most 1.53%; build/acq_channel/eco/acq_channel.def)
    check-hold-share acq_top: PASS (0.16% of 1124995 um2 in 188 hold cells, limit under 8%, goal at most 2%; build/acq_top/eco/acq_top.def)
    check-ir: PASS (worst rail VSS 0.241 % of the supply, limit 1.5 % a level and 3 % a rail in all)
    check-latency: PASS (10 core cycles, constant over 744 reads, 33 after a stall; limit 14)
    check-own: PASS (11 of 11 checks)
    check-reset-x: PASS (0 unknown in 445 core samples over 3178 ns after release, 820 streamed groups and a result checked)
    check-rx-wires: PASS (96 bits within their partitions, no excursion, tolerance 2.88 um, acq_top)
    check-scan acq_channel: PASS (6 of 6 chains shift at their length, 3918 flops, resets held low)
    check-scan acq_top: PASS (37 of 37 chains shift at their length, 26249 flops, resets held low)
    check-sram-writes: PASS (window1: W 1, 16 windows, 0 writes and 0 reads a window at each of 12 macros, expected 0 each, latency 10 cycles over 2072 reads, 16 results checked; window16: W 16, 4 windows, 1860 writes and 1860 reads a window at each of 12 macros, expected 1860 each, latency 10 cycles over 496 reads, 4 results checked)
