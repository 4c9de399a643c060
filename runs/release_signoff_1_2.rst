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
