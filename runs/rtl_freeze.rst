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
ddde294    BEAMS 4; skid register on the result link;          first synthesis counts (runs/synthesis.rst);
           34 scan chains                                      result_ready path at -0.96 ns in the first top
                                                               placement; core flops over 6 x 1,000
3159458    peak tracker lane choice in two steps; held peak    top placement at -0.39 ns, then -0.58 ns, on the
           copied from the running register                    peak tracker (runs/runs.csv, place-2 to place-4)
e641244    scan_mode on the top's reset synchronizer inputs    scan shift simulation: chains 24, 32 and 33
                                                               broken with the reset ports held low
345bf06    configuration writes without wait states            review finding P1: the bus could hang while the
                                                               core is held in reset
=========  ==================================================  ===============================================

Later RTL changes need a reason from a report, a review or a failing test,
and are recorded here.

2. Outline
==========

The outline is derived by the floorplan scripts from the netlists at the
freeze. The partition is sized at 52% starting utilization, counted as
standard cells plus macros over the core with every flop a scan flop, and
the top's outline is 3:1 with the long edge south. The figures are given in
the following table.

==============================  =====================================================================
Item                            Derivation and value
==============================  =====================================================================
Partition cells                 325,471 um2 with 3,916 scan flops, plus three SRAMs of 96,267 um2
Partition core at 52%           (325,471 + 288,800) / 0.52 = 1,181,290 um2
Partition outline               1,068.48 x 1,115.10 um: width on 14 TopMetal1 strap pitches of
                                77.76 um less the 20.16 um channel, height on whole rows
Partition utilization           52.2% as placed (review finding P9: the row rounding went the wrong
                                way; open, to be rounded so that it is at most 52%)
Channels                        20.16 um
West column                     125 pin wires x 0.48 um over two layers at a third of the tracks,
                                plus 2.88 um: 103.20 um
East column                     136 result pin pitches of 1.44 um plus 2 x 2.88 um: 201.60 um
Die width                       103.20 + 4 x 1,068.48 + 3 x 20.16 + 201.60 + 2 x 3.84 = 4,646.88 um
Die height                      408 rows of 3.78 um plus two margins of 3.78 um = 1,549.80 um (3.00:1)
North strip                     1,549.80 - 2 x 3.78 - 7.56 - 1,115.10 = 419.58 um
==============================  =====================================================================

The strip is about 164 um taller than the top's 686,569 um2 of cells need at
45% density, because the partitions were shaped for a 400 um strip at
BEAMS 8 and the 3:1 outline then fixes the height. A strip near 280 um needs
the partition reshaped for it (about 1,013 x 1,180 um, a die of about
4,430 x 1,475 um). That reshaping is left open with the rounding of P9.
