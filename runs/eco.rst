.. ============================================================================
.. eco.rst : ECO stage on the routed levels
.. ============================================================================

=========
ECO stage
=========

1. Stage
========

The ECO stage (flow/eco.tcl) takes a level's final database, which is
routed and filled, and repairs what is left at sign-off's corners. It
extracts the layout, writes one SPEF a corner and times both corners with
the functional constraints. It then removes the fill and opens an
incremental global route, in which slew, load and fanout are repaired
first, setup at the slow corner next and hold at both corners last. Hold is
repaired as the clock tree stage repairs it, with the scan ports free and
0.10 ns in hand at the SRAM inputs. Every stage reads the dont-use list, so
sg13g2_dlygate4sd3_1 is the only delay cell that hold repair can take. The
cells that the repair has not changed are locked while the new ones are
legalized. Each net whose pins changed, or whose cells were sized or moved,
loses its wires. The incremental route is then closed, and antennas are
repaired on it before detailed routing of those nets. Fill and the supply
connections are placed again, and the stage writes the DEF, netlist and
database, extracts again, and reports. make merges the GDS and draws the
picture, as for the final stage.

The margins are those of the earlier stages: 0.05 ns of setup at the slow
corner and 0.05 ns of hold at both corners. An endpoint under its margin
counts as a miss. Setup and hold repair run only where there is a miss, so a
level without one passes through unchanged. For trials, the environment
variables FLOW_SETUP_MARGIN, FLOW_HOLD_MARGIN and FLOW_DESIGN_MARGINS (the
slew and load margins of the design repair) override them. The stage stops
on router violations, antenna nets, or hold cells at 8% of the cell area or
more, and leaves its outputs for a look.

The stage writes the following files to build/LEVEL/eco/.

=============================  ==============================================
File                           Content
=============================  ==============================================
LEVEL.odb, LEVEL.def, LEVEL.v  repaired and routed layout, and its netlist
LEVEL.gds, LEVEL.png           merged GDS and picture, written by make
LEVEL_slow.spef, _fast.spef    extraction after the ECO, one file a corner
summary.txt                    repairs, misses and slack before and after
before.txt                     stage timing report before the ECO
worst_setup_CORNER.txt         worst setup paths at each corner
worst_hold_CORNER.txt          worst hold paths at each corner
violations.rpt, antennas.rpt   router violations and antenna faults
=============================  ==============================================

The extraction rules hold one process model, so both SPEF files hold the
same extraction.

2. Runs
=======

The stage was run on copies of both levels' final layouts at BEAMS 4, with
4 threads for repair and detailed routing alike. Each level was run once at
the stage's own margins. The partition was also run with raised margins
(setup 1.75 ns, hold 0.07 ns, and 50% of each slew and load limit), and the
top with a setup margin of 0.85 ns and no hold margin. Each run was made as
follows.

::

    make eco-channel ROUTE_THREADS=4 -o build/acq_channel/final/acq_channel.odb \
         -o build/acq_channel/synth/acq_channel.v
    FLOW_SETUP_MARGIN=1.75 FLOW_HOLD_MARGIN=0.07 \
      FLOW_DESIGN_MARGINS="-slew_margin 50 -cap_margin 50" make eco-channel ...
    make eco-top ROUTE_THREADS=4 -o build/acq_top/final/acq_top.odb ...
    make equiv-channel-eco
    signoff run signoff/acq_channel.toml --only slack,electrical,routing,antenna,placement,equiv \
      -j 4 --out ...

For the sign-off runs, a copy of the configuration named the ECO's DEF and
GDS under [files].

3. Diagnosis and fixes
======================

**Hold padding.** The first version ran hold repair whatever the slack.
On the top with no hold margin and no hold miss, the repair still added 265
hold buffers, since it also pads endpoints that meet hold narrowly. Hold
repair now runs only where an endpoint misses its margin, and the same run
changed no hold cell. Where a miss exists, the padding remains: 14 missing
endpoints took 103 hold cells in the partition and 1,145 at the top.

**Setup on the partition.** Under the raised setup margin, nine of the ten
endpoints were SRAM read data (A_DOUT into u_memory.read_data) and one an
accumulator result register into stream_data. These paths run from a macro
pin or a register straight to a register or an output buffer, with no logic
between. The repair sized one cell, gained nothing and gave up
(RSZ-0062). The top's worst endpoint, u_result_link.drop_event, is a logic
path, and the repair sized nine cells on it for 81 ps.

**Pass-through.** A second run on the partition's ECO output found no miss,
changed nothing and routed nothing. Its DEF and netlist are the same bytes
as its input.

4. Figures
==========

The partition's figures are given in the following table. Slack is the
flow's extraction, in the functional mode. Misses are given before and
after the ECO, counted in the view in which they are repaired, and no run
had a hold miss at the slow corner.

==================================  ============  ============  =============
Figure                              Final         ECO           ECO, raised
==================================  ============  ============  =============
Setup misses, slow                  n/a           0 / 0         10 / 11
Hold misses, fast                   n/a           14 / 0        18 / 0
Slew and load misses at 50%         5 and 13      n/a           0
Cells sized / added                 n/a           17 / 103      36 / 197
Setup slack, slow (ns)              +1.688        +1.687        +1.690
Hold slack, slow (ns)               +0.152        +0.241        +0.297
Hold slack, fast (ns)               +0.034        +0.064        +0.116
Hold cells, share of area           115, 0.52%    230, 0.85%    313, 1.05%
Nets routed again                   n/a           230           447
Router violations                   0             0             0
Antenna nets                        0             0             0
Sign-off setup slack (ns)           +1.735        +1.736        +1.741
Sign-off hold slack (ns)            +0.055        +0.065        +0.121
Run time (s)                        n/a           11            16
==================================  ============  ============  =============

The sign-off runs passed placement, antenna, equiv, electrical, slack and
routing on all three layouts. Sign-off read setup about 50 ps better than
the flow, and hold 21 ps better on the final layout but only 1 to 5 ps
better on the ECO layouts. The raised run's lines were as follows.

::

    PASS  equiv        6 of 6 items passed, 13 s
    PASS  electrical   19 of 19 items passed, 56 s
    PASS  slack        36 of 36 items passed, 56 s
    PASS  routing      6 of 6 items passed, 66 s
    figures: ... setup_slack_ns=1.7407 hold_slack_ns=0.12067

The top's figures are given in the following table.

==================================  ============  ============  =============
Figure                              Final         ECO           ECO, setup
==================================  ============  ============  =============
Setup misses, slow                  n/a           0 / 0         1 / 1
Hold misses, fast                   n/a           14 / 0        0 / 0
Cells sized / added                 n/a           52 / 1,145    9 / 0
Setup slack, slow (ns)              +0.719        +0.713        +0.800
Hold slack, fast (ns)               +0.026        +0.106        +0.026
Hold cells, share of area           357, 0.46%    1,502, 1.90%  357, 0.46%
Nets routed again                   n/a           2,180         11
Router violations                   0             0             0
Antenna nets                        0             0             0
Run time (s)                        n/a           28            26
==================================  ============  ============  =============

Run times are wall times at 4 threads. They include the GDS merge and the
picture, except in the top's setup trial.

The top's 14 hold misses were all scan data pins (SCD) of chain links, into
the beam bank's input register, the peak tracker and the transport
registers. The antenna
repair added 27 bridges and one diode ahead of detailed routing.

Two runs of the raised partition trial at 4 threads gave the same DEF,
netlist, SPEF, database and GDS. The cell-list check passed the netlist,
DEF and GDS of every ECO run, and failed a copy of the netlist in which one
hold cell was changed to sg13g2_dlygate4sd1_1. The equivalence checker
proved both ECO netlists of the partition equal to the RTL in 6 s, and
found a copy with one NAND changed to a NOR not equivalent.

5. Open items
=============

- At the stage's own margins neither level passes through: the flow's
  extraction reads fast-corner hold under 0.05 ns in both final layouts, so
  the stage adds hold cells to each.
- The ECO outputs are not yet what sign-off reads. The switch would name
  build/LEVEL/eco/LEVEL.def and LEVEL.gds under [files] of each sign-off
  configuration, with an ECO configuration of its own that has a [frozen]
  table. The partition's views, the top's GDS merge and the hand-off would
  then take the partition's ECO layout, and the hand-off its SPEF.
- No whole sign-off, DRC deck, LVS or IR-drop run was made on an ECO
  layout, nor the stricter antenna deck, and no sign-off run at all on the
  top's.
- The top's ECO netlist has no equivalence target, as its final netlist has
  none.
- The diodes that the top puts on the nets across a partition's edge are
  not placed again. All 780 stayed on such nets in the top's run, but a net
  that the repair buffers there could leave its diode on the wrong side.
- A detailed route that stops on a pin without access (DRT-1231) is not
  retried. It was not seen in these runs.
