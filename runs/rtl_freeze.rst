.. ============================================================================
.. rtl_freeze.rst : RTL freeze and the outline derived from it
.. ============================================================================

=========================
RTL freeze and outline
=========================

1. Freeze
=========

The RTL is frozen at commit 345bf06 (configuration writes without waits),
at BEAMS 4. The last changes before it were each called for by a report, a
review or a failing check, as the following table gives.

=========  ==================================================  ===============================================
Commit     Change                                              Reason
=========  ==================================================  ===============================================
ddde294    BEAMS 4; skid register on the result link;          first synthesis counts (First synthesis of both
           34 scan chains                                      levels, section 3); result_ready path at
                                                               -0.96 ns in the first top placement; core flops
                                                               over 6 x 1,000
3159458    peak tracker lane choice in two steps; held peak    top placement at -0.39 ns, then -0.58 ns, on the
           copied from the running register                    peak tracker (run table, place-2 to place-4)
e641244    scan_mode on the top's reset synchronizer inputs    scan shift simulation: chains 24, 32 and 33
                                                               broken with the reset ports held low
345bf06    configuration writes without wait states            review finding P1: the bus could hang while the
                                                               core is held in reset
=========  ==================================================  ===============================================

Later RTL changes need a reason from a report, a review or a failing test,
and are recorded in section 2.

2. Changes after freeze
=======================

The RTL changes after the freeze are given in the following table. The
first two follow findings of the review of the move to BEAMS 8 (design
review, section 3), the next three are release 1.2's, the next two release
1.3's and the last release 1.4's. Each of releases 1.3 and 1.4 keeps the
latency from FIFO read to beam magnitude at 10 core cycles (make
check-latency, and make check-latency-period at 6.010 ns).

=========  ==================================================  ===============================================
Commit     Change                                              Reason
=========  ==================================================  ===============================================
a6eef9f    sequencer's acknowledge flag, group and symbol      review finding S5, five unknown constants in
           counters, window index and first flag take          the top's equivalence reference (First
           explicit next values, the held value by default     synthesis of both levels, section 4)
f0dc129    BEAMS 8 as the RTL's default; eleven core_clk       review finding S1, the whole block nearest its
           chains at the top, scan_in and scan_out of 37 bits  80,000 cells at BEAMS 8 (83,686 at first
                                                               synthesis, against 65,635 at BEAMS 4); review
                                                               finding S3, eight core chains of 1,002 flops
                                                               over the limit of 1,000
3d00f19    release 1.1's detection interrupt rolled into the   release 1.2 builds release 1.1's function from
           main tree: ID 0x51460208, CTRL[3], STATUS[4], the   the RTL; the ECO's patch, applied in place
           status crossing's event bit                         (release notes, section 6)
bfe9f6b    a register copy of the code masks beside each       the code masks from u_sequencer were the top's
           partition (acq_code_copy, u_code_copy0 to           worst setup paths in release 1.0 and 1.1
           u_code_copy3), 248 flops                            (code_neg[30] to u_channel3, +0.234 ns at
                                                               sign-off); the masks change only on leaving
                                                               STOPPED, and the fill symbol after every start
                                                               hides the extra cycle
(release   the copies on a gated clock, loaded by the          the top's own power on the workload rose from
1.2)       sequencer's code_load flag a cycle after each       45.00 to 45.56 mW with the 248 copies clocked
           start                                               every cycle (power check of trial top-5)
(release   no SRAM write on a window's last symbol             release 1.2's breakdown: the SRAMs draw 16.62
1.3)       (acq_accumulator: write_enable on add_write and     mW of a partition's 60.64, and the last
           not add_stream); the sums of the last symbol are    symbol's writes are never read; 4.9 mW a
           streamed and never read again                       partition as sign-off counts, 3.1 mW by access
                                                               energy, at W = 4 (Release 1.3: power recovery,
                                                               section 4); make check-sram-writes
(release   the delay line's beats held in place: 30 segments   release 1.2's breakdown: the delay line is
1.3)       of four slots and the oldest beat, one slot of      25.03 mW of a partition's 60.64, its 2,904
           every segment written a read on its own clock       flops all clocked on every read while the
           gate, the taps selected from the newest slot        filter reads 31 beats; estimated -18.2 mW a
           (acq_delay_line, a reset input for the slot index)  partition, measured -18.26 mW on a trial
                                                               layout (Release 1.3: power recovery, section
                                                               4); make check-delay-line
93de08f    the beam bank's I + Q and Q - I of antennas 1 and   u_beam_bank to u_beam_bank (u_input to
           3 added ahead of the input register (R+6), 208      u_partial) 34 cells deep, -0.237 ns at 6.010 ns
           flops; the pair sums registered without the low     after the ECO stage, 117 ends (Release 1.4:
           bits that the weights keep at zero, 384 flops       166.4 MHz speed grade, section 6); make
           fewer (acq_beam_bank)                               check-beam-path
=========  ==================================================  ===============================================

At BEAMS 8 and 6.010 ns the current RTL synthesizes to 36,522 top cells
(36,245 without buffers and ties) and 10,401 flops, of which 10,087 are on
core_clk. The eleven core chains hold 917 flops each.

3. Outline
==========

The outline is derived by the floorplan scripts of the two levels from
their netlists, and was derived again for BEAMS 8 (commit 60b7275). The
partition is sized at 52% starting utilization, counted as standard cells
plus macros over the core with every flop a scan flop. It is shaped for
the top's row as planned, with a north strip of 460 um and the columns that
the top derives. The top's outline is 3:1 with the long edge south, and its
strip is what the outline leaves above the partition row. The figures are
given in the following table.

==============================  =====================================================================
Item                            Derivation and value
==============================  =====================================================================
Partition cells                 325,471 um2 with 3,916 scan flops, plus three SRAMs of 96,267 um2
Partition core at 52%           (325,471 + 288,800) / 0.52 = 1,181,290 um2
Planned row                     west column 103.20 um, east column 201.60 um, channels 20.16 um,
                                north strip 460.00 um, south margin 7.56 um
Partition shape                 row of four partitions, channels and columns at three times the
                                top's height, with that core area: about 1,087.67 x 1,099.42 um
Partition width                 partition and channel on 14 TopMetal1 strap pitches of whole sites,
                                1,108.80 / 14 = 79.20 um, so 1,088.64 um
Partition height                1,181,290 / 1,082.88 / 3.78 = 288.6, rounded up to 289 rows, plus
                                two insets of 3.78 um: 1,099.98 um (1.197 mm2)
Partition utilization           614,271 / (1,082.88 x 1,092.42) = 51.9% at the start
West column                     124 pin wires x 0.48 um over two layers at 30% of the tracks, plus
                                2.88 um, on whole sites: 102.24 um (its cells alone need 25.89 um)
East column                     136 result pin pitches of 1.44 um plus 2 x 2.88 um: 201.60 um
Die width                       102.24 + 4 x 1,088.64 + 3 x 20.16 + 201.60 + 2 x 3.84 = 4,726.56 um
Die height                      415 rows of 3.78 um plus two insets of 3.78 um = 1,576.26 um
                                (3.00:1, 7.45 mm2)
North strip                     1,576.26 - 2 x 3.78 - 7.56 - 1,099.98 = 461.16 um
Strip for the top's cells       971,771 um2 at 45%, less the columns, over the core width: 386.32 um
Strip for through wires         428 wires on half of the Metal3 and Metal5 tracks: 179.76 um
Top cells over own area         38.7% at the start
==============================  =====================================================================

The outline before and after the new derivation is compared in the
following table.

==============================  ==========================  ==========================
Figure                          At RTL freeze (BEAMS 4)     Derived again (BEAMS 8)
==============================  ==========================  ==========================
Partition                       1,068.48 x 1,115.10 um      1,088.64 x 1,099.98 um
Partition utilization           52.2%                       51.9%
Strap pitch                     77.76 um                    79.20 um
Top cells with scan flops       686,569 um2                 971,771 um2
Die                             4,646.88 x 1,549.80 um      4,726.56 x 1,576.26 um
North strip                     419.58 um                   461.16 um
==============================  ==========================  ==========================

The strip is 75 um taller than the top's cells need at 45% density, and
more than twice what the through wires need. Both die areas are within the
outline goals of the locked limits, 1,210,000 um2 for a partition and
7,600,000 um2 for the top.

The first placement of this outline (run top-b8-place-1) missed setup
by 4.9 ns before timing repair, because global placement drew logic
into the south margin, which legalization then dropped into the
receiver row pieces 1,100 um from its loads. The margin between the
row pieces is now blocked, and the next placement (top-b8-place-2)
overflowed global routing by 24 tracks on the placement estimate. The
routed top (top-b8-route-1) has no overflow and no router violation,
with +0.402 ns of setup at the final stage. Hold is missed by up to
0.056 ns on eight scan-shift links, which are left to the ECO stage.
The partition at this outline (route-6) routes with +1.641 ns of setup
and +0.047 ns of hold. The run table holds no sign-off run of this
outline yet.
