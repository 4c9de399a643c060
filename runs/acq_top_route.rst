.. ============================================================================
.. acq_top_route.rst : top from floorplan to sign-off at BEAMS 4
.. ============================================================================

====================================
Top from floorplan to sign-off
====================================

1. Runs
=======

The top was resynthesized after the reset synchronizers were given their
scan_mode override (23,175 cells, 8,327 registers, 686,569 um2 of cells after
the scan swap), and taken from its floorplan through the clock trees, timing
repair at the slow and fast corners, global and detailed routing, fill, GDS
and picture, with the partition held at its final views and GDS. Each layout
was built and judged by the following commands.

::

    make synth-top THREADS=8 -o build/acq_channel/views/inputs.sha256 \
         -o build/acq_channel/views/acq_channel.lef
    make final-top FLOW_THREADS=8 -o build/acq_channel/views/inputs.sha256 \
         -o build/acq_channel/views/acq_channel.lef -o build/acq_top/synth/acq_top.v
    signoff run signoff/acq_top.toml --only slack,electrical,clocks -j 4 --out ...
    signoff run signoff/acq_top.toml -j 8 --out build/acq_top/signoff

A layout takes about 70 s from the floorplan to the GDS (8 threads), of
which detailed routing takes about 10 s.

2. Floorplan and congestion
===========================

The last placement before this run overflowed the global route by 713
tracks, tightest at the east end of the strip.

::

    global route usage     28.26%  overflow H / V / total 6 / 9 / 713
    global route tightest  (4420.8, 1137.6) (4449.6, 1166.4) um: 114% of what
                           detailed routing can fill

The nets in the congested gcells were the result ports, the skid register
and the enable multiplexers of the result link. The east region held only
the instances named u_result_link.*, which are the link's flip-flops, so
the placer spread them over the whole column (y from 520 to 1,516 um). Their
multiplexers, which synthesis names by number, and the 137 output buffers
stayed at the corner where the strip meets the column (4,360 to 4,430 um,
y about 1,140 um). Every bus of the link turned there, and the result
ports then ran 1,100 um down to their pins at 0.96 um.

The floorplan was changed as follows.

- The east region now holds the output registers of the link, with the
  logic that feeds them alone (found by connectivity), at the south end of
  the column beside their pins (117 um of it, at 50% density). The skid
  register is free, so one 137-bit bus runs down the column.
- The result pins moved from 0.96 to 1.44 um, three Metal4 tracks, which
  sets the east column at 201.60 um. With the pins at 0.96 um the same
  region overflowed by 873 tracks (121% at 4,421, 144 um).
- The west column is derived from the wires of the 125 west pins beside the
  partition row, which climb it to the strip, on under a third of the
  vertical tracks of Metal2 and Metal4 (100 um), since the AHB-Lite buses
  fan out to every register of the column on the same tracks. At half of
  the tracks (62.88 um) the west corner overflowed by 2,973 tracks (442%).
- The north strip is what the 3:1 outline leaves above the partition row.

The placements that decided this are given in the following table.

=====  ==========================================================  =========  ==============================
Run    Floorplan                                                   Overflow   Tightest gcells
=====  ==========================================================  =========  ==============================
p0     previous netlist and floorplan                              713        (4420.8, 1137.6), 114%
p1     new netlist, previous floorplan                             71         (4420.8, 1123.2), 106%
p2     regions by connectivity, west column from cells (42 um)     19,913     (43.2, 1094.4), 590%
p4     whole link in the east region at 35%, west 103.20 um        1,297      (4478.4, 345.6), 110%
p5     output registers only at 50%, pins at 1.44 um               11         (129.6, 1137.6), 109%
p6     as p5, west column at half of its tracks (62.88 um)         2,973      (72.0, 1094.4), 442%
p8     as p5, result pins at 0.96 um                               873        (4420.8, 144.0), 121%
=====  ==========================================================  =========  ==============================

The outline is derived in the floorplan script as follows.

===============================  ================================================================
Item                             Value
===============================  ================================================================
West column                      125 pin wires x 0.48 um / 2 layers / 0.3 + 2.88 um = 103.20 um
East column                      136 x 1.44 um + 2 x 2.88 um = 201.60 um
Die width                        103.20 + 4 x 1,068.48 + 3 x 20.16 + 201.60 + 2 x 3.84 = 4,646.88 um
Die height                       408 rows of 3.78 um + 2 x 3.78 um = 1,549.80 um (3.00:1)
North strip                      1,549.80 - 2 x 3.78 - 7.56 - 1,115.10 = 419.58 um
Strip for the cells              255.11 um (686,569 um2 at 45% over the strip and the columns)
Strip for the wires along it     179.76 um (428 wires on half of the Metal3 and Metal5 tracks)
===============================  ================================================================

The strip cannot follow the top's cells down. The partitions were shaped for
a 400 um strip, and with their 1,115.10 um height the 3:1 outline leaves at
least 317 um above the row even with no columns. The strip is therefore
164 um taller than the top needs, and its cells stand at 32% of the top's
own area. A strip near 280 um needs a partition reshaped for it (about
1,013 x 1,180 um, a die of about 4,430 x 1,475 um, 6.5 mm2).

3. Clock trees and hold
=======================

The trees were built with sink clusters of 8 and the partitions' insertion
delays from their views. At the slow corner the partition clock pins are
reached at 1.78 to 1.85 ns (core_clk) and 1.49 to 1.50 ns (sample_clk),
and the top's registers at 3.31 and 2.40 ns, so each partition's own
registers (1.38 and 0.94 ns inside) are clocked within 0.1 ns of the top's.

The first layout missed hold at the fast corner on four receiver bits by
0.046 ns after extraction.

::

    Startpoint: rx0_data[22] (input port clocked by sample_clk)   after the tree
    Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by sample_clk)
     1.135 ^ u_run_bridge.sample_run[1]$_DFF_PP0_/CLK   (reference of the input delay)
     1.140 v u_channel0/rx_data[22] (acq_channel)       data arrival time
     0.874 ^ u_channel0/sample_clk (acq_channel)
     0.246   library hold time                          -0.030 slack (VIOLATED)

The receiver buses had no cell of the top between pin and partition, and
the input delay counts from the early arrival at the top's own sample
registers, so hold rested on the clock alone. Two fixes followed.

- Each partition's clock pin is hung one buffer higher in the tree, one
  step at a time, until every partition input on that clock meets the hold
  margin at the fast corner (sample_clk: one level for three partitions,
  three for u_channel3; core_clk needed none).
- Every port now meets a buffer of the top's own (below).

Hold repair on the global routes found 1,830 endpoints at -0.253 ns and
added 2,439 hold buffers (4.61% of cell area). The global routes price the
clock trunks along the strip 0.4 ns apart at the fast corner, where the
extraction and the placement estimate agree within 0.14 ns. The top now
repairs hold after the tree alone, with 0.03 ns more margin than the
partition, which took 721 hold cells (0.90%). With 0.07 ns more it took
2,490 cells (3.70%) for 0.01 ns more slack at the end, and with no extra
margin hold ended at +0.007 ns.

4. Sign-off findings between layouts
====================================

The partial sign-off runs found the following, each fixed in the next
layout.

- electrical, port_buffers: 101 ports meet logic with no buffer. Setup
  repair after the tree had taken out the input buffers of ahb_haddr[6:2],
  and the 96 receiver bits went straight into the partitions. The port
  buffers are now held through repair, and the receiver bits get their own
  buffers in one row piece kept in the south margin under each bus.
- electrical, capacitance and slew: transport_valid$_DFF_PP0_/Q 385.2 fF and
  u_detector.u_peak_tracker.peak_capture$_DFF_PP0_/Q 344.5 fF (limit 300 fF),
  and u_beam_bank.u_input.u_clock_gate.u_gate/GATE 2.617 ns (limit 2.507 ns)
  at the slow corner. The long enable nets along the strip came out of
  extraction 30% over their placement estimate. The top now repairs design
  limits on the global routes with 20% of each slew limit and 30% of each
  load limit in hand (97 buffers).

5. Antennas
===========

Before global routing the top puts 780 sg13g2_antennanp cells on the nets
that cross a partition's edge: one beside each partition input pin in the
nearest row above the partition, and one beside each gate of the top that a
partition output drives. The receiver bits reach the partitions over a few
microns of Metal4 and get none. The router's repair then added about 30
diodes and 140 jumpers, and check_antennas found no net.

6. Figures
==========

The figures of the layouts are given in the following table. Setup and hold
are the flow's worst at the slow and fast corners, by the placement
estimate after the tree and by the flow's extraction at the end; sign-off's
are from the partial runs.

==============================  ==========  ==========  ==========  ==========
Figure                          f1          f2          f3          f7
==============================  ==========  ==========  ==========  ==========
Setup after the tree (ns)       +1.360      +1.268      not kept    +1.070
Hold after the tree (ns)        -0.030      +0.007      not kept    +0.080
Hold cells (% of cell area)     1.00        1.00        4.61        0.90
Tracks overflow                 0           0           0           0
Reserve overflow                3           4           1           0
Router violations               0           0           0           0
Antenna nets                    0           0           0           0
Setup, extracted (ns)           +1.462      +1.147      +1.055      +1.059
Hold, extracted (ns)            -0.046      +0.052      +0.069      +0.034
Sign-off setup (ns)                         +1.021      +0.613      +0.497
Sign-off hold (ns)                          +0.048      +0.053      +0.034
Sign-off electrical                         FAIL        FAIL        PASS
Cell area, fill aside (um2)     796,914     798,392     801,662     772,573
==============================  ==========  ==========  ==========  ==========

Layout f1 had the new floorplan and the shared stages as they stood; f2
added the partition clock taps and diodes; f3 the port buffers; f7 the
hold and design repair described above.

7. Sign-off
===========

The whole sign-off of the last layout (f7) gave the following results.

::

    PASS  lock, design, size, placement, antenna, equiv, bench, parasitics,
          electrical, corners, grid, slack, routing, coverage, exceptions,
          constrained, clocks, sdc, rtl, macros, power, ir
    FAIL  structure    constant_output: ahb_hresp; unread_input: 14 inputs
    FAIL  crossings    unlisted/func: 147 crossings with no [[crossing]] entry
    FAIL  gatesim      12 of 24: every final-netlist test with seed1
    OPEN  mutants      test=window16 fails on the RTL as Yosys reads it
    ERROR lvs          inside/acq_channel: nothing shows that this macro is clean

DRC was still running 110 minutes in. Its back-end table (31 minutes),
the well rules and three of the six parts of the extra rules had found no
marker, and the front-end table and the other three parts had not ended.

Slack is +0.497 ns for setup (func, slow: u_sequencer.code_neg[30] to
u_channel3) and +0.034 ns for hold (fast). The strict copy of the kit's
antenna deck, which counts a diode only where its own metal joins it, found
no marker in the top's GDS (17 minutes).

The failures are of the configuration, the bench and the partition's run,
not of the layout.

- structure: HRESP is 0 by the specification, and haddr[1:0], htrans[0],
  hsize, hburst, hprot and hwdata[31] are unused by it. [[allow]] entries
  with these reasons pass (7 of 7 items).
- crossings: the reset ports, the handshake bits, the run request and
  acknowledge, and the two held buses have no entry. Four entries (reset,
  synchroniser, two qualified) pass (6 of 6 items).
- gatesim: with the seed1 power-up state, the assertion total_range in
  u_channel1's accumulator fails at 1 ns, at the first clock edge, before
  the reset has reached the partition. Seeds 2, 3 and all-ones pass every
  test but window16, which also fails on the RTL.
- lvs: the partition's own run (build/acq_channel/signoff) passed drc and
  lvs on the same GDS, but the top finds it only through a report key on
  the partition's macro entry.
- levels needs the partition's whole run to say PASS, which it does not yet
  (crossings, gatesim and mutants fail there). record needs the lead's row
  in runs/signoff.csv.

8. Resynthesis after the configuration-write change
===================================================

The RTL then changed (configuration writes no longer wait for the
crossing), and the top was synthesized again (23,113 cells, 8,327
registers) and laid out with the same scripts. Its placement overflowed by
295 tracks, tightest at 114% in (518.4, 0.0) to (547.2, 28.8) um, under
u_channel0. The receiver row piece there, 40 um wider than its bus at each
end, had drawn in 95 input buffers of the AHB-Lite ports, whose wires then
crossed the margin. The pieces now reach 15 um past their bus, which holds
its 24 buffers and little more. The next layout (f11) placed with 8 tracks
of overflow, tightest at 108% at the west corner, and routed with no
violation. Sign-off could not be run on it, because the project then held
two lists of open items (tb/pending and signoff/pending), which the command
refuses.

===============================  ==========  ==========
Figure                           f10         f11
===============================  ==========  ==========
Placement overflow               295         8
Hold cells (% of cell area)      1.48        0.46
Reserve overflow                 6           7
Router violations                0           0
Setup, extracted (ns)            +0.765      +0.719
Hold, extracted (ns)             -0.004      +0.026
Cell area, fill aside (um2)      780,785     769,888
===============================  ==========  ==========

9. Open items
==============

- The project's floorplan check fails on the eight top core chains: 8,015
  core flops give 1,002 a chain, over the limit of 1,000.
- The north strip stays 164 um taller than the top needs until the
  partition is reshaped for a shorter strip.
- IR drop was fed over every TopMetal1 strap, not at the chip's TopMetal2
  crossings.
- Flat timing across both levels was not run.
