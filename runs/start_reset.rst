.. ============================================================================
.. start_reset.rst : sample reset at a start, FLUSH mend and layout
.. ============================================================================

====================================
Sample reset at a start (FLUSH mend)
====================================

1. Failure
==========

Release 1.5's top could report a FIFO overflow that did not happen. With
CTRL = 0x3 (ENABLE and IRQ_FIFO_ENABLE), a 300 ns sample reset that starts
120 to 200 ns after an ENABLE write, or after a core reset's release, read
STATUS 0x03 (RUNNING and FIFO_ERROR) with irq at 1 on about one position in
fifteen. Acquisition recovered after one more flush. A sample reset alone
must leave the sticky bits alone (interface specification, section 6.4),
and FIFO_ERROR is set only by a flush that a FIFO error causes (section
6.2).

2. Cause
========

The core edges around the failure are given in the following table, with E
the edge at which the sequencer enters FLUSH.

=====  ==============================================  ===============================================
Edge   Sequencer                                       Partition FIFO
=====  ==============================================  ===============================================
E-2    START, all four ready flags 1: a read is        read pointer 0, synchronized write pointer
       issued                                          already 0 from the sample reset
E-1    run_acknowledge seen to fall: abandon
E      FLUSH                                           the read strobe reaches the input flop
E+1    STOPPED (FLUSH lasted one cycle)                read pointer 0 to 1; fifo_idle loads 1, computed
                                                       from the pointer before the read
E+2    the idle flags have read 1 for two cycles:      fifo_error loads level 0 - 1 = 31 > 16; the
       START                                           flush clears the read pointer
E+3    error_flags 1 in START: fifo_error_event
=====  ==============================================  ===============================================

The sequencer left FLUSH after one cycle, although a read issued the cycle
before the abandon moves the read pointer only at the end of FLUSH's first
cycle. The restart check accepted idle flags computed before that read,
and the false level of the read reached the sequencer in START. The comment
on FLUSH, which placed the last read at the end of that cycle, was two
cycles off.

3. Mend and test
================

FLUSH now lasts five cycles (commit ffcf6b2, three flops). The flush clears
the read pointers at the end of its second cycle, after every read issued
before it, and the flags computed from the cleared pointers reach the
restart check's two flops by the end of the fifth, so a start reads no
flag computed before the flush (specification, sections 3.2 and 7.3). The
count is the same for every way into FLUSH (stop, FIFO error, sample reset,
a code or length change at a window boundary).

The top-level bench's start_reset run (commit 73be0ea) sweeps the sample
reset in 0.5 ns steps over the first 200 ns after an ENABLE write and after
a core reset's release, and reads STATUS 1.5 us after each pulse. make
check-start-reset runs both sweeps in check-own and in continuous
integration. A short run of it in the design description was refused by
the sign-off command's design check, which takes at most twelve bench runs,
and was taken out again (commit 87f3953). make check-start-reset-fault
runs the sweep on the RTL with the sequencer of ac8a571, which failed as
follows.

::

    [935163.669 ns] sample reset 149.0 ns after the ENABLE write: STATUS 00000013, irq 1
    [1261217.293 ns] sweep after the ENABLE write: 13 of 400 positions fail (0.0 to 199.5 ns, step 0.50 ns)
    [1954906.211 ns] sample reset 136.5 ns after the core reset: STATUS 00000013, irq 1
    [2287376.245 ns] sweep after the core reset: 8 of 400 positions fail (0.0 to 199.5 ns, step 0.50 ns)
    check-start-reset: FAIL (sample reset at a start: 13 and 8 of 400 positions fail after the ENABLE write and the core reset, see build/checks/start_reset/old.log)

STATUS bit 4 (DETECTED) in those lines was left set by earlier detections.
The results before and after the mend are given in the following table.

=============================  ====================  ====================
Run                            Sequencer of ac8a571  Sequencer of ffcf6b2
=============================  ====================  ====================
sweep after the ENABLE write   13 of 400 fail        0 of 400 fail
sweep after the core reset     8 of 400 fail         0 of 400 fail
both at a 7.142 ns core        14 and 17 fail        0 and 0 fail
the twelve earlier bench runs  pass                  pass
=============================  ====================  ====================

Only the bench's default clock phases were swept.

4. Layout
=========

The top was laid out again from its RTL. The partition's RTL, flow and
layout are unchanged. The runs are given in the following table (ECO
stage, slow corner setup and fast corner hold).

==========  =======  ==========  =========  ===============================================
Run         Commit   Setup (ns)  Hold (ns)  Note
==========  =======  ==========  =========  ===============================================
fm-1        ffcf6b2  +0.073      +0.089     release 1.5's flow; worst path u_channel3
                                            fifo_ready to u_sequencer.ready_flags[3]
fm-2        654ad91  +0.263      +0.078     the flag flops by their partitions' pins
==========  =======  ==========  =========  ===============================================

In fm-1 the worst path left the east partition 3.22 ns after its clock pin
at the slow corner and then crossed 2.2 mm of strip to the sequencer,
placed at x = 1.06 mm, on two buf_2 repeaters (slew 1.24 ns).

::

    1.502 ^ u_channel3/core_clk (acq_channel)
    4.726 ^ u_channel3/fifo_ready (acq_channel)
    5.520 ^ rebuffer3566/X (sg13g2_buf_2)
    6.584 ^ rebuffer3567/X (sg13g2_buf_2)
    6.952 ^ u_sequencer.ready_flags[3]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
    0.073   slack (MET)

Release 1.5's stability study ended on the same class of path (the east
partition's fifo_error into u_sequencer.error_flags[3]). The floorplan now
places each partition's three flag flops in a region of three rows above
its flag pins (specification, section 10.1), so the partition's late
output has a short wire and the flop's own output has a whole cycle for the
strip. In fm-2 the worst path at the ECO stage is the peak tracker's
candidate to running register (+0.263 ns), and the sign-off command's slack
and electrical groups on fm-2 gave setup +0.346 ns and hold +0.099 ns
(SIGNOFF PARTIAL, both groups pass).

5. Studies
==========

make study-stability on fm-2's flow (commit 647b4a0, run fm-st-1) laid out
release 1.4's r14-d2 best-beam change at +0.134 ns after the ECO stage,
0.129 ns under the main build's +0.263 ns, within the bound of 0.15 ns that
release 1.5 missed at 0.39 ns. Its worst path is now u_result_link's
drop_event to drop_count[15].

make study-clock on fm-2 (run fm-clk) is set beside release 1.5's in the
following table (slow corner unless named).

====================================  ===================  ===================
Figure                                release 1.5 (r15-2)  fm-2
====================================  ===================  ===================
mean insertion, top registers         2.433 ns             2.407 ns
partition clock pins                  0.541 to 1.487 ns    0.521 to 1.457 ns
clock network, typical corner         12.00 mW             12.40 mW
register groups over 0.40 ns of       91 of 112, largest   94 of 117, largest
unshared clock path                   1.630 ns             1.771 ns
====================================  ===================  ===================

6. Sign-off runs
================

make signoff-whole at commit 647b4a0 passed the partition (SIGNOFF PASS,
30 checks) and failed the top's design check, which takes at most twelve
bench runs, with the short start_reset run listed (run fm-top-w1)::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

The run was stopped there. make signoff-whole at commit 87f3953 with
--record and the kit's extra DRC rules built both levels from the RTL in a
clean worktree, to the same DEF and GDS as the main build (fm-2), and
passed as given in the following table (runs fm-ch-w2 and fm-top-w2).

==============  =====================================================================
Run             Result
==============  =====================================================================
acq_channel     SIGNOFF PASS, 30 checks: setup +0.515 ns, hold +0.071 ns, 37.90 mW,
                IR drop 0.147% VDD and 0.084% VSS, DRC in 729 s
acq_top         SIGNOFF PASS, 31 checks, levels and frozen included: setup +0.346
                ns, hold +0.099 ns, block 200.77 mW (goal 258.0), worst slew 1.936
                of 2.257 ns, worst load 209 of 270 fF, IR drop 0.151% VDD and
                0.224% VSS, mutants 27 of 30 (18 of 20 in control logic), coverage
                99.31% of lines and 98.93% of branches, 862 DRC rules in 3,938 s
check-own       PASS, 16 of 16: flat setup +0.154 ns and hold +0.088 ns, hold cells
                0.74% and 0.92%, check-start-reset 0 of 800 positions fail
check-cells     18 files, all approved
==============  =====================================================================

::

    PASS  slack        42 of 42 items passed, 225 s
    PASS  drc          3 of 3 items passed, 3938 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record
    check-flat: PASS (worst setup 0.154 ns in func slow, worst hold 0.088 ns in func fast, extracted)
    check-start-reset: PASS (0 of 800 positions fail at 6.010 ns)
    check-own: PASS (16 of 16 checks)

7. Open
=======

* Flat setup is +0.154 ns against release 1.5's target of +0.20 ns (+0.278
  ns in release 1.5). The worst flat path is scan_in[18] in func mode
  into u_channel3's delay line, which crosses the strip from the west edge
  on five buf_2 repeaters of 0.44 to 0.81 ns each. The top's own timing
  reads that path through the partition's view at no less than +0.263 ns,
  so neither the route stage nor the ECO stage repairs it. Stronger
  repeaters on the scan inputs of the east partitions, or a repair against
  flat timing, were not tried here. Layout run fc-6 mends it
  (runs/flat_clock.rst).
* The unshared clock path stays over 0.40 ns on 94 of 117 groups.
* Only the bench's default clock phases were swept, and check-start-reset
  is not among the sign-off's bench runs, so gate simulation and mutants
  do not run it.
* The top's control survivors include the sequencer's start held at 1 as
  the load condition of code_pos, which a run that changes CODE_POS alone
  while enabled would catch. No such run was added.
