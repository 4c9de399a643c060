.. ============================================================================
.. acq_channel_route.rst : partition from clock tree to sign-off
.. ============================================================================

=====================================
Partition from clock tree to sign-off
=====================================

1. Runs
=======

The channel partition was taken from its placement (+0.97 ns on core_clk by
the placement estimate) through clock trees, timing repair at the slow and
fast corners, global and detailed routing, fill, GDS and timing views. Four
layouts were judged by the whole sign-off configuration, and the last one
again as the configuration gained its bench and entries. Each layout was
built and judged by the following commands.

::

    make views-channel
    make signoff-channel

The second target runs the whole sign-off on 8 cores into
build/acq_channel/signoff.

A layout takes about 35 s from placement to views (4 threads, 8 for
detailed routing, of which detailed routing takes 4 s). A whole sign-off
takes 10 to 13 minutes, 6 of them in DRC.

2. First layout
===============

The clock trees were built with sink clusters of 8, under the kit's fanout
limit of 8, and a skew bound of 0.15 ns. The six SRAM clock pins were taken
off core_clk before the tree was built and hung afterwards on a tap buffer
for each macro, on the tree net that brought them nearest to 0.8 ns ahead
of the mean register arrival (review case R9). Setup was repaired at the
slow corner and hold at both corners, with the scan ports free so that the
chains got hold repair too, and 0.10 ns more hold margin at the SRAM
inputs. Global routing held back 0.65, 0.50, 0.15 and 0.15 of Metal2 to
Metal5.

Timing and layout passed at every corner in both modes, as the following
lines of the sign-off report show.

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    FAIL  crossings    fail unlisted/func: 395 crossings with no [[crossing]] entry
    FAIL  equiv        fail registers: 3680 of 3916 registers' next states differ
    FAIL  rtl          fail outputs: 6 of 113 outputs differ from the RTL: scan_out[0] ...
    ERROR bench        the design's bench needs "top" and "files"
    ERROR record       runs/signoff.csv has no row for acq_channel

The remaining misses are of the configuration, not of the layout. The
crossings of the sample FIFO need their entries, equivalence needs the scan
that the layout inserts to be declared, and the partition's design file
names no bench, which the bench, coverage, mutants, gate simulation, power
and IR-drop checks all need.

3. Diagnosis and fixes
======================

**Overflow of the global route.** The first route exceeded the held-back
capacity by 448 tracks, though detailed routing then closed with no
violation. The congested gcells lie at the east ends of the channels between
the SRAMs and along the stack's east edge. Each channel holds about 255 tie
cells for the macro's constant pins (bit masks, BIST inputs, the unused
write data of port A), the read data registers and the write data
registers, and every wire of the macro's south edge leaves it eastward on
Metal3 and Metal5. The reserve was cut to 0.45, 0.10, 0.15 and 0.10, and
the route stage now measures overflow twice: against the tracks themselves,
which stops the flow before detailed routing, and against the reserve,
which is only reported. A first count was wrong, since the database still
held the congestion markers of the placement's estimate; these are now
removed before each route.

**SRAM clock lead.** A single tap buffer on the nearest tree net left the
macros 0.95, 0.67 and 0.95 ns ahead of the registers after extraction,
because the tree's first two levels are 0.4 ns apart. The tap now tries
each of three buffer sizes and a second buffer in series, and keeps the
choice nearest the aim. The macros are now 0.81, 0.82 and 0.87 ns ahead at
the slow corner (0.34 to 0.37 ns at the fast one), all three fed from the
tree's first net through two buffers.

**Names.** The third layout named the tap buffers' nets like their
instances (sram_clock_tap_0 for both). The parasitics file then held one
name twice, and sign-off failed parasitics (3 nets with partial parasitics)
and structure (the netlist reader refused the second definition). The nets
were renamed, and the final stage now stops on any net named like an
instance.

**Timing of the final stage.** The first final-stage report read hold
-0.23 ns at the slow corner, because the extraction had been written out but
not read back, so timing saw no wires. It now reads its own SPEF, and its
figures agree with sign-off's within 50 ps.

4. Figures
==========

The figures of the four layouts are given in the following table. Slack is
sign-off's worst over both modes and all corners, SRAM lead is by the
flow's extraction at the slow corner, and overflow counts tracks over the
held-back capacity.

========================  ==========  ==========  ==========  ==========
Figure                    1           2           3           4
========================  ==========  ==========  ==========  ==========
Setup slack (ns)          +1.712      +1.611      +1.735      +1.735
Hold slack (ns)           +0.053      +0.057      +0.055      +0.055
Global route overflow     448         0           20          20
Tracks overflow           not read    not read    0           0
Router violations         0           0           0           0
DRC markers               0           0           0           0
Antenna violations        0           0           0           0
Cell area (um2)           358,823     358,409     360,166     360,166
Wire length (um)          935,689     929,517     951,229     951,229
SRAM lead (ns)            0.67-0.95   0.64-0.95   0.81-0.87   0.81-0.87
Clock skew (ns)           0.175       0.286       0.179       0.179
Port skew (ns)            0.135       0.114       0.136       0.136
Failed checks             11          11          13          11
========================  ==========  ==========  ==========  ==========

In the last layout the hold cells (31 added, 84 sized into
sg13g2_dlygate4sd3_1) take 1,863 um2, 0.52% of the cell area, against the
specification's 8%. Hold at the SRAM inputs is +0.19 ns at the slow corner
and +0.08 ns at the fast one, and the read path from the macros has +1.69 ns
at the slow corner. The clock latency is 1.36 ns on core_clk and 0.94 ns on
sample_clk at the slow corner.

The cell-list check passed on the synthesized and final netlists, the final
DEF and the GDS.

5. Open items
=============

Once the partition's design file named the top's bench, a whole run on the
same layout passed power (61 mW on the workload) and IR drop (0.10%, 1.2
mV, fed over the 42 TopMetal1 pin shapes of each rail, against the
specification's 1.5% share of the partition). With the sample FIFO's
crossings and the inserted scan listed in a copy of the configuration, 26
checks passed and the run ended SIGNOFF FAIL on the following checks.

- gatesim: the workload stops at 1 ns, the first core_clk edge, from the
  all-ones start (and from one random start on the synthesized netlist), on
  the assertions of acq_sequencer.sv line 273 and acq_top.sv line 388. The
  top's reset stage flop powers up at 1, and the reset port, held at 0 from
  time 0, has no falling edge, so the flop clears only at that first edge,
  while the assertions already sample it as released. The partition's
  netlist only supplies the unequal stream_valid values that one of them
  reads. The bench passes on the RTL.
- mutants: 15 of 30 mutants caught (50%, at least 85%). Of the 15
  survivors, 13 lie in the matched filter (9 in the carry-save adders, 4 in
  the ternary terms), one in a code port register and one in the SRAM read
  data register. The control draw passed (85 to 90%).
- record: the run has no row in runs/signoff.csv yet.

The last whole run, on the final files and the configuration as it stands
without the crossing entries, passed 25 checks and failed crossings (395
unlisted crossings) besides these three.

Flat timing of the partition inside the top was not run.
