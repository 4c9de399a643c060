.. ============================================================================
.. synthesis.rst : first synthesis of both levels at full size
.. ============================================================================

================================
First synthesis of both levels
================================

1. Run
======

Both levels were synthesized flat from the full RTL on the approved cell
list, at the slow corner (1.08 V, 125 C), under the functional-mode
constraints of each level. The partition RTL was that of commit 87163af. The
top RTL was the working tree ahead of its first commit, with BEAMS at its
default of 8. The top read the partition as a black box, timed by the view
that the partition's first placement wrote. The runs were made by the
following commands.

::

    make lib
    make -B synth-channel synth-top synth-beams
    make equiv-channel equiv-channel-placed equiv-top
    make check-cells

The synthesis settings are described in the README of the tools folder.
Every netlist passed the cell-list check, and the three equivalence jobs
ended EQUIVALENT (exit 0).

2. Results by level
===================

The figures of both levels are given in the following table. Counts and
areas leave out the macros, which are the partition's three SRAMs (288,800
um2) and the top's four partition instances. Cells without buffers and ties
is the figure that the sign-off size check takes.

==========================================  ============  ==================
Figure                                      acq_channel   acq_top (BEAMS 8)
==========================================  ============  ==================
Cells, all                                  10,842        40,318
Buffers                                     391           286
Tie cells                                   2             2
Cells without buffers and ties              10,449        40,030
Planned cells                               16,000        18,000
Flip-flops                                  3,916         9,943
Clock gates                                 5             29
Cell area (um2)                             268,629       800,816
Slack by the layout estimate (ns)           +0.38         +0.10
Worst slack, ideal clocks, no repair (ns)   +0.91         -1.22
Total negative slack, same timing (ns)      0             -139.5
==========================================  ============  ==================

The flip-flops of each clock domain are counted in the following table.

============  ============  ========
Clock         acq_channel   acq_top
============  ============  ========
core_clk      3,485         9,631
sample_clk    431           15
fabric_clk                  297
============  ============  ========

Every flip-flop is ``sg13g2_dfrbpq_1`` or ``sg13g2_dfrbpq_2``, because
synthesis maps to no scan flip-flop. The swap to ``sg13g2_sdfrbpq_*`` after
the floorplan adds 14.5 um2 a flip-flop, about 57,000 um2 in the partition
(325,500 um2 of cells) and 146,000 um2 at the top (948,000 um2).

3. Beam count
=============

The top was synthesized at five beam counts by a parameter override on the
synthesis command line (``make synth-beams``), with the RTL unchanged. The
results are given in the following table, with the same exclusions as
above.

=====  ========  ============================  ==========  ==========  ===========  ===========
BEAMS  Cells     Cells without buffers, ties   Flip-flops  Area (um2)  Est. slack   Ideal slack
=====  ========  ============================  ==========  ==========  ===========  ===========
4      22,267    22,074                        7,947       538,019     +0.06        -1.38
6      31,913    31,670                        8,983       677,954     +0.03        -1.49
8      40,318    40,030                        9,943       800,816     +0.10        -1.22
10     63,678    63,321                        10,979      1,084,902   +0.10        -1.30
12     51,202    50,834                        11,939      992,684     +0.16        -1.40
=====  ========  ============================  ==========  ==========  ===========  ===========

Every beam count lies above the planned 18,000 cells, and BEAMS 4 comes
nearest, 24% over. The sign-off ceiling of 36,000 cells, with the size
check's allowance of 1.5 times, passes BEAMS 4, 6, 8 and 12 and fails
BEAMS 10. BEAMS 10 is larger than BEAMS 12 because most of its steering
weights (multiples of 36 degrees) are constants other than 0 and powers of
two, while at 12 (multiples of 30 degrees) many are 0, 128 or 256.

4. Findings
===========

The partition came out 32% under its estimate of 16,000 cells, with the
delay line's 2,904 flip-flops as three quarters of its registers.

Synthesis reports two slacks. The estimate of the layout (note FLOW-040)
counts the buffering and repair that the layout will do, and meets the clock
at every level and beam count. The timing of the netlist as written, with
ideal clocks and wires by fan-out alone, misses by up to 1.22 ns at the top.
Its worst paths are the partial sums of the beam bank and the scaled
threshold, as these lines of the report show.

::

    Endpoint u_beam_bank.u_partial.q[1318]$_DFF_P_/D, slack -1.2196
    Endpoint u_detector.u_threshold.scaled[14]$_DFF_P_/D, slack -1.0901

These paths are the first to watch after placement.

The top's reference holds five unknown constants in the sequencer's case
defaults (``u_sequencer.start``, ``issue`` and ``window_end``), so its
equivalence job lets an unknown RTL value stand for any value. A default
with a value in those cases would make the proof exact.

5. Not checked
==============

Hold is not timed by synthesis. The netlists hold no scan chains yet, so the
scan flip-flops' setup cost is not in the slacks. The SRAM is timed from its
slow Liberty alone. The equivalence of the placed partition used the netlist
of the first placement, made from the same partition RTL.
