.. ============================================================================
.. bench_1_5.rst : the top-level bench mended for 6.010 ns
.. ============================================================================

==================================================
Release 1.5: the top-level bench at 166.4 MHz
==================================================

1. Cause
========

Release 1.5 runs the sign-off's bench, coverage and mutants at the
release's core period of 6.010 ns. In release 1.4 the design descriptions
kept core_clk at 7.142 ns, because at 6.010 ns the top-level bench failed
two runs on RTL that meets the specification (Release 1.4: 166.4 MHz speed
grade, section 5.1). make check-bench-period repeated both failures on
release 1.5's tree before any change:

::

    check-bench-period +test=reset_core: FAIL ([21400.221 ns] BENCH FAIL: first access after a core reset waited 2 and 0 cycles)
    check-bench-period +test=slow_clocks: FAIL ([77563.532 ns] BENCH FAIL: detection at 65717.581 ns raised no irq)
    check-bench-period: FAIL (10 of 12 runs at 6.010 ns; +test=reset_core +test=slow_clocks fail)

In reset_core the block's ahb_hreadyout stayed 1, and the two waits came
from the bench's model of a second slave, whose ready the bench ANDs into
ahb_hready. The first-access checks counted the bus's wait states where
they should count the block's. In slow_clocks a W1C of DETECTED took
effect at the edge that captured a detection. The event wins there, so
DETECTED and irq stay high (interface specification, section 7), while the
bench demanded an irq rise after each detection. A third fault of the
bench, listed in the verification plan (section 8), was its bound of 45
fabric cycles from a detection to DETECTED, where the interface
specification (section 6.4) gives 16.

The RTL was not changed. Of the benches only tb/acq_top_tb.sv changed, and
the bench package, the other benches and the test cases are release 1.4's.
With the bench mended, both design descriptions (design.json and
designs/acq_channel.json) give core_clk a period and target of 6.010 ns.

2. Changes to the bench
=======================

The three changes are given in the following table, with their lines in
release 1.4's copy of the bench (commit f3e2645) and in release 1.5's.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - Change
     - Release 1.4
     - Release 1.5
     - What it does
   * - 1 The block's own wait states
     - 723, 747, 842 to 858
     - 737, 762, 869 to 888
     - The bus master samples ahb_hreadyout beside ahb_hready and counts a
       wait state only where ahb_hreadyout was low. The first-access
       checks after a core, a sample and a fabric reset (1679 to 1684,
       2314 to 2316 and 2455 to 2459, now 1723 to 1728, 2367 to 2369 and
       2508 to 2512) read these counts and are otherwise unchanged. In the
       bench's bursts no transfer to the other slave lies between, so
       there the two counts are equal.
   * - 2 irq held high through a W1C
     - 682 to 687, 789 to 797, 2228 to 2280
     - 692 to 700, 804 to 825, 2272 to 2333
     - A W1C of DETECTED met while irq is high, after which irq is still
       high two falling edges later, is recorded as a hold. In slow_clocks
       a hold covers a detection in the same window as a rise, and a
       detection with neither still fails.
   * - 3 DETECTED within 16 fabric cycles
     - 444 to 446, 1023, 1037 to 1047, 1971 to 1973, 2027 to 2038, 2076
       to 2097, 2144, 2176, 2277, 2333, 2353, 2380, 2403, 2422, 2438,
       2463 to 2464
     - 445 to 456, 1054 to 1066, 1080 to 1091, 2016 to 2019, 2073 to
       2084, 2122 to 2141, 2188, 2220, 2323 to 2328, 2386, 2406, 2433,
       2456, 2475, 2491, 2516 to 2517
     - The bench's own bounds of 16 cycles after a detection's result and
       20 after the fabric's release replace the package's 45 wherever it
       bounded DETECTED or irq. irq is allowed 17.5 cycles, one for its
       register and half a cycle to the falling edge where it is sampled.
       A STATUS poll fails once a read begun after the bound misses
       DETECTED. The W1C burst of window1 is 16 writes long.

The package's 45 cycles remain in two waits for the absence or the end of
detections (detect_none and the drain loop of slow_clocks), where the
longer wait is the stricter one.

3. Faults
=========

make check-bench-faults (scripts/bench_faults.mk) applies each patch of
tests/bench_faults to a copy of rtl/, builds the bench as
check-bench-period does, runs the runs that the patch names at the design
description's core period, and passes only when each faulty copy prints a
BENCH FAIL line that matches the patch's pattern and the unpatched RTL
passes the same runs. Its results at 6.010 ns are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 36

   * - Patch
     - Fault
     - Run
     - Failing line
   * - core_reset_wait
     - a read waits one cycle while the resend that a core reset asks for
       is due
     - reset_core
     - [21666.877 ns] BENCH FAIL: first access after a core reset waited 0
       and 1 cycles
   * - irq_dropped
     - a W1C of DETECTED wins over a detection captured at the same edge
     - slow_clocks
     - [77563.532 ns] BENCH FAIL: detection at 65717.581 ns neither raised
       irq nor held it high
   * - detected_late
     - DETECTED set four fabric cycles after the capture of its snapshot
     - ready_low
     - none: the run passes, so the check fails (listed miss)

::

    check-bench-faults core_reset_wait: PASS (caught, unpatched RTL passes)
    check-bench-faults detected_late: FAIL (+test=ready_low on the faulty copy: no BENCH FAIL line, see build/checks/bench_faults/detected_late/fault_test_ready_low.log)
    check-bench-faults irq_dropped: PASS (caught, unpatched RTL passes)

irq_dropped also fails window1 ("W1C of DETECTED in every cycle: irq rose 0
times, high 0 cycles"). Its slow_clocks failure names the same detection as
release 1.4's failure, so that detection's capture met the W1C, and the
unchanged RTL now passes through a hold there.

detected_late passes all twelve runs at 6.010 ns and at 7.142 ns. A scratch
copy of the bench and the RTL, built outside the tree, printed the edge at
which each detection sets DETECTED and took the delay of the fault from a
run option. Without a delay, the twelve runs at 6.010 ns set DETECTED 3.6
to 12.3 fabric cycles after the result's load (median 7.6, 330
detections, leaving out slow_clocks and the detection held over a fabric
reset). Four cycles more breaks the bound of 16 only for the 11 detections
above 12 cycles, by at most 0.3 cycles, and no run fails on them. Delays
of 4, 5, 6, 7, 8 and 10 cycles were run, and the least delay that fails
each run is given in the following table.

============  =====  ==================================================================
Run           Delay  Failing line
============  =====  ==================================================================
ready_low     6      BENCH FAIL: timeout waiting for irq: detection after the W1C
reset_sample  8      BENCH FAIL: before a sample reset: irq low before the W1C of
                     DETECTED
slow_clocks   8      BENCH FAIL: detection at 57772.361 ns neither raised irq nor held
                     it high
window1       8      BENCH FAIL: W1C of DETECTED in every cycle: irq rose 1 times, high
                     3 cycles
other eight   none   (pass at every delay up to 10)
============  =====  ==================================================================

A DETECTED four cycles late therefore still meets the interface
specification for nearly every detection, and the bench, which times only
a few detections in each run, cannot show it. The patch stays as written,
and check-bench-faults fails on it until a run times enough detections at
the worst phase of the status snapshots.

make check-detect, which times every detection of its own bench at eight
clock phases, was run on the same faulty copy (the copy's RTL in place of
rtl/, with an output folder of its own). Its bench takes the bench
package's core period of 7.142 ns. All eight runs failed, as the first
line shows.

::

    check-detect: FAIL (9 of 177 detections over 16 fabric cycles, worst 17)

The check was also run on bad inputs, from a folder of patches given in
place of tests/bench_faults. It failed on each, as the following lines
show.

::

    check-bench-faults comment_only: FAIL (+test=window1 on the faulty copy: no BENCH FAIL line, see build/checks/bench_faults/comment_only/fault_test_window1.log)
    check-bench-faults empty: FAIL (patch does not apply, see build/checks/bench_faults/empty/patch.log)
    check-bench-faults stale: FAIL (patch does not apply, see build/checks/bench_faults/stale/patch.log)

comment_only rewords a comment of the register file, which changes no
logic, empty holds a header and no change, and stale is irq_dropped.patch
with a context line that the RTL does not hold.

4. Sign-off function runs
=========================

Both levels' function checks ran at 6.010 ns from the design descriptions,
each in its own output folder (build/bench15/top_function and
build/bench15/channel_function). The top's run gave the following lines.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 319 s
    PASS  coverage     3 of 3 items passed, 350 s
    PASS  mutants      2 of 2 items passed, 784 s
    SIGNOFF PARTIAL acq_top (not signed off): 5 passed; not run: gatesim, ...

The partition's run gave the following lines.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        7 of 7 items passed, 199 s
    PASS  mutants      2 of 2 items passed, 280 s
    SIGNOFF PARTIAL acq_channel (not signed off): 4 passed; not run: coverage, gatesim, ...

The figures of both runs are given in the following table against the
bars, which are unchanged since release 1.0, and against release 1.0's
release run.

=====================================  ===================  =========  ===================
Figure                                 Release 1.5 runs     Bar        Release 1.0
=====================================  ===================  =========  ===================
bench items, top                       17 of 17             all        17 of 17
line coverage, top                     99.58% (718 of 721)  90%        99.55%
branch coverage, top                   99.27% (273 of 275)  90%        99.23%
mutants caught, top, all               27 of 30             26 of 30   27 of 30
mutants caught, top, control           18 of 20             14 of 20   19 of 20
bench items, partition                 7 of 7               all        7 of 7
mutants caught, partition, all         29 of 30             26 of 30   30 of 30
mutants caught, partition, control     19 of 20             14 of 20   19 of 20
sample rate per antenna                499.25 Msps          499.2      499.25 Msps
=====================================  ===================  =========  ===================

The counts of mutants equal those of releases 1.3 and 1.4. The top's
survivors are result_window[15] held at 0, read_repeat without its reset,
a rotated-back flag of a flag map inverted, scan_mode inverted at a
partition's core reset distribution flop, and the sequencer's start held at
1 as the load condition of code_pos. The last is in control logic and is
not among the survivors that the verification plan explains (section 6).
It keeps code_pos equal to the configuration, so a change of CODE_POS alone
while running never restarts acquisition. No run changes CODE_POS alone
while enabled, so a run that does and expects the restart at the next
window boundary would catch it. That run was not added, since the bench
was to change only as section 2 gives. The partition's survivors are the
accumulator's write term stuck at 1 and the FIFO's level term, as in
release 1.3.

5. Own checks
=============

make check-bench-period runs all twelve runs of the bench at the release's
core period. Its results before and after the change are given in the
following table.

==================  =======================================  ==========
Run                 Before                                   After
==================  =======================================  ==========
reset_core          FAIL, first access waited 2 and 0        PASS
slow_clocks         FAIL, detection at 65717.581 ns raised   PASS
                    no irq
other ten runs      PASS                                     PASS
check               FAIL, 10 of 12                           PASS, 12
                                                             of 12
==================  =======================================  ==========

::

    check-bench-period: PASS (12 runs at 6.010 ns)

The same binary passed all twelve runs at 7.142 ns. The checks that read
the design description or the bench package passed as follows.

::

    check-latency: PASS (10 core cycles, constant over 744 reads, 33 after a stall; limit 14)
    check-latency: PASS (10 core cycles, constant over 744 reads, 54 after a stall; limit 14)
    check-reset-x: PASS (0 unknown in 445 core samples over 3178 ns after release, 820 streamed groups and a result checked)
    check-reset-x: PASS (0 unknown in 501 core samples over 3011 ns after release, 772 streamed groups and a result checked)

The first line of each pair is the check at the package's period
(check-latency, check-reset-x), the second at 6.010 ns
(check-latency-period, check-reset-x-period).

6. Not run and open
===================

Gate simulation, power and the layout checks were not run here. They
belong to the layout runs of release 1.5, whose power workload now takes
the design description's 6.010 ns like every other run, since the sign-off
configurations no longer add +period_ns to it. Coverage was not run on the
partition, whose function runs have not included it before either.

The following remain open:

* detected_late is a listed miss of check-bench-faults (section 3). The
  top-level bench fails DETECTED six fabric cycles late but not four, and
  check-detect, at 7.142 ns, is the check that shows four.
* The bench allows a core reset to lose a detection up to 30 fabric cycles
  old (CORE_RESET_LOSS_CYCLES of the bench package), where the interface
  specification (section 6.4) allows 16.
* On the slow fabric clock a lost detection can still be hidden by a later
  detection's irq rise or hold, since each window spans 17.5 fabric cycles
  of 250 ns.
* The top's control survivor of section 4 has no test.
