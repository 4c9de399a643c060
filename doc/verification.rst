.. ============================================================================
.. verification.rst : test plan of the acquisition front end
.. ============================================================================

==================================
Quailfinch-ACQ verification plan
==================================

1 Design
========

The block is verified at the top level by one self-checking testbench,
written from the specification and the interface specification, apart
from the RTL. The partitions are tested where they stand,
inside acq_top. The testbench drives the four receiver buses from the test
cases, drives the AHB-Lite port as a bus master, and takes results from the
result link. It looks only at the ports. The sign-off command runs it on the
RTL and on the netlists, one bench run at a time, as named in section 3.

The expected results come from the reference model in model/, which is
bit-exact with the specification's arithmetic. The model writes every test
case under tests/cases/, and the testbench reads the cases with $readmemh.

Beside the testbench, the project's own checks cover what neither the
testbench nor the sign-off command measures (section 5). The testbench and
the benches of the reset and latency checks share one declaration of
acq_top's port signals and instance, with scan_in and scan_out at their 37
bits.

2 Testbench
===========

2.1 Stimulus
------------

For a case, the testbench writes CODE_POS, CODE_NEG, WINDOW, THR_FLOOR,
THR_SCALE and LEAD_SPAN and then CTRL, with ENABLE and both interrupt
enables, as one burst of back-to-back transfers. No configuration write may
wait, and the registers must read back the burst's values. Between its
own transfers the master drives IDLE, BUSY or transfers to another slave,
and it gives ahb_hsize, ahb_hburst and ahb_hprot random values. The block is
the only slave, so ahb_hready is ahb_hreadyout.

The case's waveform is played on the four buses without a gap, beat j of
antenna m on rx<m>_data, repeating every P beats, from reset to the end of
the run. A run can make the playback jump to another beat or to a second
case, to place a first path or a peak in group 0.

2.2 Checks in every run
-----------------------

The first result after each start is compared with the case's entry 0 and
every later result with entry 1. The first read of a start falls on a beat
b0 that the ports do not show, so the testbench finds b0 from the first
result's peak as the interface specification describes. The checks made in
every run are the following:

* Every field of every result matches the case after the rotation by b0,
  wherever the window's samples come from one playback of the start's case.
  result_detect and result_lead are checked wherever the window's threshold
  is one whose flags the case gives.
* result_window counts 0, 1, 2 and so on from each start, with gaps only
  where results were dropped.
* Every result is loaded within 160 core cycles of its window's last read,
  counted as at most 160 core cycles and a full FIFO after the window's last
  beat.
* Result fields do not change while result_valid is 1 and the result is not
  taken, and result_valid does not fall before the result is taken.
* result_valid and every result field are 0 while core_rst_n is low.
* ahb_hreadyout is 0 while fabric_rst_n is low, and ahb_hresp is always 0.
* irq rises only where the run expects it. Where a run clears its STATUS
  bit or sets its enable, irq must follow one fabric cycle later.
* ID reads 0x514601 in bits [31:8], and its BEAMS is 8, the count for which
  the cases are written.
* At the end of the run CONFIG_PENDING clears, STATUS shows RUNNING without
  FIFO_ERROR or RESULT_DROP, RESULT_COUNT and DROP_COUNT agree with the
  results seen and the drops made, and irq is 0. A FIFO written while full
  would set FIFO_ERROR, so this shows that no FIFO overflowed.

The RTL holds assertions of its own, which are checked wherever the
simulator evaluates them. They require that the four partitions stream in
the same cycles with the same group, that the matched filter and coherent
sums stay in range, that the two SRAM ports never address one word in the
same cycle, that the beam bank sees its groups in order, that a flag map is
never written while it is searched, and that the read group stays within 0
to 123.

3 Bench runs
============

The bench runs, the cases they use and what they cover are given in the
following table. Findings refer to the design review. The run is chosen by
the plusarg +test=NAME, and threshold runs with +seed=3.

.. list-table::
   :header-rows: 1
   :widths: 15 15 55 15

   * - Run
     - Cases
     - Covers
     - Findings
   * - workload
     - workload, full_positive, full_negative, full_lane0 to full_lane3
     - Sustained acquisition with result_ready high over 130 windows. Prints
       FIGURE sample_rate_msps, the sustained rate per antenna, which must
       reach 499.2 and lie within 0.02% of the beat rate, and the times that
       bound the switching activity for the power analysis. Then the floor
       and scale are stepped around the peak's best magnitude, so
       result_detect shows the magnitude and the window sum. Last, the six
       full-scale cases of section 4 run one after another, each started
       from a stop, with two windows checked in each.
     - R1
   * - window1
     - window1
     - Back-to-back one-symbol windows. The playback is turned so that the
       first path lies in group 0, and THR_SCALE and THR_FLOOR are changed
       between such windows. At offset 0 the leading edge is 0 with the
       floor threshold and 1 with the scaled one, so a stale threshold in
       group 0 shows.
     - R1, R5
   * - window16
     - window16
     - The register map is tested first, with the reset values, every
       read-write bit, writes to read-only and unmapped offsets ignored,
       decoding of ahb_haddr[11:2] only, and a read after a write with one
       wait state and the new value. Two configuration writes back to back
       take no wait state, and CONFIG_PENDING is 1 from the write until the
       core holds the values. Then the longest window with a weak signal
       runs, with the sums near their largest values.
     - R1, P1
   * - reset_core
     - window1
     - core_rst_n alone with a result held on the link and a configuration
       burst under way. The result is lost, the outputs are 0 in reset,
       result_ready changes in the last cycle of the reset, the counters
       restart at 0, the configuration comes back without software, and
       acquisition restarts with a fill symbol and the floor. A
       configuration write during a second core reset takes no wait state, CONFIG_PENDING stays 1 for as long as the
       reset lasts, and the written value reaches the core after the
       release.
     - R3, R6, C1, P1, P2
   * - reset_sample
     - window1
     - sample_rst_n alone, four times, near a window's last beats and in its
       middle, for 3 to 40 sample cycles, with a configuration burst under
       way. A window whose last read comes before the sequencer sees the
       reset gives its result, any other is abandoned, and the bench
       accepts either near the boundary. No error or drop is recorded, and
       acquisition restarts by itself once the sample side runs, with a
       beat in the first cycle after the reset ends. A fifth reset comes in
       the middle of a window with the sample clock stopped, since a reset
       must act without its clock. The write sides then reset at once, so
       the core flushes and starts again, and 40 fabric cycles later STATUS
       must show RUNNING without FIFO_ERROR while the clock is still
       stopped. The reset is released before the clock runs again, and
       acquisition restarts once it does.
     - R7, C1, P1, P6
   * - reset_fabric
     - workload
     - fabric_rst_n alone, first short, with a result held on the link and a
       configuration burst under way. A write in the first cycle after the
       reset waits until the registers leave reset, at most 5 fabric cycles,
       and is kept and sent after the reset values. The registers and STATUS
       read their reset values, ENABLE = 0 stops the core, and the held
       result stays until taken. Then a long reset comes while the core drops results.
       The drops are counted, RESULT_DROP is set once the fabric leaves
       reset, and irq rises only when IRQ_DROP_ENABLE is written again.
     - R3, C1, C3, P1, P2
   * - ready_low
     - window1
     - result_ready held low over four windows with the drop interrupt
       enabled and then over two with it disabled. Drops are counted,
       result_window skips exactly the dropped windows, RESULT_DROP and irq
       are set and cleared by W1C, and the held fields stay stable. Then
       result_ready is random while each result is taken before the next.
     - R3
   * - config_change
     - change_a, change_b
     - THR_SCALE, THR_FLOOR and LEAD_SPAN (500, above 495) change at window
       boundaries without a restart. Then code and length change in the
       middle of a window in a back-to-back burst early enough that its
       transfers reach the core before the boundary. No write waits, the
       window under way completes, acquisition restarts with the floor
       threshold, and the registers read back the new values.
     - R3, R6, P7
   * - lead_wrap
     - wrap
     - The playback is turned so that the peak lies in group 0, and the
       leading edge is found before the phase wrap with LEAD_SPAN 20.
     - R4
   * - restart_overflow
     - window1
     - ENABLE is cleared and set again. No result comes while stopped, and
       the first windows after the restart hold no stale samples. Then an
       overflow is forced by slowing the core clock to a 9 ns period, so
       the reads fall behind the beats. FIFO_ERROR and irq are set, the
       FIFOs are flushed, and acquisition restarts by itself once the core
       clock is back.
     - R1, R6, C2
   * - threshold
     - threshold, nodetect
     - Random result_ready. The scaled mean lifts the threshold above a weak
       path after the first window. Then a stop and a start with another
       code and no signal, where nothing is detected.
     - R6, C2, P7
   * - slow_clocks
     - window1
     - The sample clock runs at a 12 ns period, where the FIFOs hover at the
       read threshold, and then at 100 ns, where each burst of five reads
       empties them. The fifth read then takes the beat just written, so a
       level misjudged by one beat would read an old entry. The fabric
       clock is locked at three core periods, where a crossing pulse one
       core cycle long would never be sampled. A threshold change on that
       slow fabric clock ends the run.
     - C2
   * - start_reset
     - window1
     - With CTRL = 0x3, sample_rst_n is held low for 300 ns, starting at
       0.5 ns steps over the first 200 ns after an ENABLE write that follows
       1 us stopped, and over the first 200 ns after the release of a 600 ns
       core reset. 1.5 us after the sample reset ends, STATUS must show
       RUNNING without FIFO_ERROR and irq must be 0. Plusargs set the span
       and step. The sign-off command takes at most twelve runs, so this
       run is not in the design description, and make check-start-reset
       runs it in continuous integration and in check-own.
     - R7

The twelve runs pass in the sign-off command's bench check of the top at
BEAMS = 8 (lock, design and bench), on the RTL with the sequencer's counters
written with explicit next values. The workload run printed FIGURE
sample_rate_msps 499.25. The partition's bench check runs workload,
reset_sample and restart_overflow, which hold the full-scale cases, the
sample resets and the overflow.

4 Test cases
============

The cases are generated for BEAMS = 8. Their intended results at offset 0
are given in the following table, as detect, peak, leading edge and beam
for entry 0 and for entry 1. The case generator checks these values every
time it writes the cases.

=============  ==  =====  =====  ====  ===============  ===============  ==========================================
Case           W   Floor  Scale  Span  Entry 0          Entry 1          Purpose
=============  ==  =====  =====  ====  ===============  ===============  ==========================================
workload       4   150    80     32    1, 201, 196, 2   1, 201, 196, 2   clear detection
window1        1   20     58     24    1, 3, 0, 6       1, 3, 1, 6       first path and peak in group 0
window16       16  200    48     40    1, 306, 300, 3   1, 306, 300, 3   weak signal over 16 symbols
wrap           2   90     40     20    1, 3, 491, 1     1, 3, 491, 1     first path before the phase wrap
nodetect       4   20000  0      64    0, 171, 171, 7   0, 171, 171, 7   noise only under a high floor
change_a       3   100    48     16    1, 100, 96, 5    1, 100, 96, 5    configuration before a change
change_b       6   150    64     48    1, 350, 341, 7   1, 350, 341, 7   configuration after a change
threshold      4   60     64     32    1, 432, 416, 4   1, 432, 427, 4   scaled mean decides (152 against 60)
full_positive  16  11904  206    30    1, 0, 468, 0     0, 0, 0, 0       sums of +1,984, threshold above 2^17
full_negative  16  11904  52     30    1, 3, 471, 0     0, 3, 3, 0       sums of -1,984, threshold above 2^15
full_lane0     16  2000   128    40    1, 100, 100, 2   1, 100, 100, 2   full-scale terms, peak in lane 0
full_lane1     16  2000   128    40    1, 217, 217, 4   1, 217, 217, 4   full-scale terms, peak in lane 1
full_lane2     16  2000   128    40    1, 334, 334, 6   1, 334, 334, 6   full-scale terms, peak in lane 2
full_lane3     16  2000   128    40    1, 451, 451, 0   1, 451, 451, 0   full-scale terms, peak in lane 3
=============  ==  =====  =====  ====  ===============  ===============  ==========================================

change_a and change_b use different codes and window lengths. In threshold,
the scaled mean lifts the threshold above a weak path at phase 420 and the
noise before it, so the leading edge moves from 416 to 427 after the first
window.

In the six full-scale cases every sample is -4 or 3. In full_positive the
code is -1 at every element and every beat is the same. Lane 0 holds -4 on I
and Q at every antenna, so each rail sums to 16 x 124 = 1,984 and the
magnitude is 11,904, the largest that the beam bank can give at BEAMS = 8.
The other lanes hold 3 on some rails (-1,488) and give smaller magnitudes.
The first window's threshold is the floor, equal to that magnitude, so lane
0 is flagged at equality. The second window's threshold is 131,461, which is
389 above 2^17, so nothing is flagged, while a compare narrower than 18 bits
would flag lane 0. full_negative is the same with the code +1 at every
element, the -4 samples in lane 3 (sums of -1,984) and a second threshold of
33,184, which is 416 above 2^15.

Every phase of a lane has the same sums in these two cases, so the peak is
the lowest phase of the strongest lane by the rule for equal best
magnitudes, whatever beat the first read takes. The model writes a case
with a tie at the peak only where every beat of the waveform is the same.
The testbench learns no first-read beat from such a start, so it checks
their fields but not their loading times.

The four full_lane cases use a length-31 m-sequence with every element
non-zero, and full_lane3 writes element 8 with both its CODE_POS and
CODE_NEG bits set, which makes it 0. In every symbol of the window each tap
of the peak phase adds to its rail's sign with probability 0.8 and
subtracts otherwise, so the sums at the peak (about 1,000 in magnitude)
come from sixteen different sets of terms. The peak lies in a different
lane in each case, and the antennas' signs step by 90, 180, 270 and 0
degrees (beams 2, 4, 6 and 0).

5 Project checks
================

The project's own checks are given in the following table. Each fails when
it cannot run, prints one verdict line with its figure, and must be seen to
fail once on a bad input before it is relied on.

=================================  ====================================================================
Check                              Purpose
=================================  ====================================================================
python3 model/test_model.py        model against hand-computed values (weights, rounding, magnitude,
                                   half-bin beam, full-scale sums and magnitude, threshold above
                                   2^17, cyclic search, ties, beat fields, code autocorrelation)
python3 model/cases.py             rewrites every case and refuses one whose intent or peak fails
python3 model/acq_model.py CASES   recomputes every entry of the given case files from their waveform
python3 model/beam_weights.py      rewrites rtl/acq_beam_weights.sv
make check-scan                    shift through every chain of the placed partition and the placed
                                   top, with the reset ports held low (R2)
make check-reset-x                 four-state simulation in which no control output is unknown after
                                   reset
make check-latency                 the latency from FIFO read to beam magnitude, constant and within
                                   14 core cycles, also after stalls of the sample clock
make check-start-reset             the start_reset run over both sweeps of 400 positions at the
                                   release's core period. make check-start-reset-fault runs it with
                                   release 1.5's sequencer, which must fail.
make check-hold-share              hold cells under 8% of the cell area in each level's final layout
make check-channels                channels between the placed partitions, and the south margin, at
                                   most 25 um
make check-ir                      each level's static IR drop within 1.5% and the sum within 3%
make check-flat                    the top and its partitions timed as one netlist, both modes, slow
                                   and fast corners, with the final layouts' parasitics
make check-cells                   no cell outside the approved list in any netlist, DEF or GDS
make floorplan-check               the placed partition against the floorplan and scan targets
                                   (utilization, keep-outs, pin sides, macro orientation, chains,
                                   routing layers), and floorplan-check-top for the placed top
=================================  ====================================================================

The results so far are given in the following table.

=================  ============================================================================
Check              Result
=================  ============================================================================
model self-test    passes (23 tests). It was seen to fail when one expected rounding value
                   was changed (round_shift(-385) expected as -1 instead of -2), and when the
                   full-scale magnitude was expected as 11,903.
check-scan         the partition's six chains shift at their lengths (3,916 flops). At the top
                   the run found chains 24, 32 and 33 broken, because the three reset
                   synchronizers took the raw port resets. Their inputs now take scan_mode
                   too, and the run is to be repeated on a top placed from that RTL.
check-reset-x      passes at BEAMS = 8 (no unknown in 445 core samples, with a result). It was
                   seen to fail with core_rst_n left unknown (2,846 unknown samples).
check-latency      passes at BEAMS = 8 with 10 core cycles, constant over 744 reads, 33 of
                   them after a stall. It was seen to fail with a limit of 9 cycles.
check-channels     passes with 20.16 um between partitions
check-cells        passes on both synthesized netlists and on the partition's final netlist,
                   DEF and GDS
check-hold-share   not yet run, since it needs the top's final layout too. In the routed
                   partition the hold cells take 0.52% of the cell area.
check-ir           not yet run, since neither level has an IR-drop result from sign-off
check-flat         not yet run on final layouts, since the top is not routed
floorplan-check    runs in continuous integration on the placed partition
=================  ============================================================================

6 Coverage and mutants
======================

The sign-off command measures code coverage of the bench runs and runs
mutants of the RTL against them. The figures at BEAMS = 8 come from the
function checks of each level (lock, design, bench, coverage at the top,
and mutants) and are given in the following table.

===========  ==================================  ======================================
Level        Coverage                            Mutants caught (bar)
===========  ==================================  ======================================
Top          99.31% of lines (721 of 726),       27 of 30 over all modules (26), 18 of
             98.93% of branches (277 of 280)     20 in control logic (14)
Partition    not run                             29 of 30 over its modules (26), 19 of
                                                 20 in control logic (14)
===========  ==================================  ======================================

Both rows come from the whole runs of each level at commit 87f3953, on the
current bench.

The lines not covered are the default item of the AHB register decode, a
stop of the sequencer in START before the first read, which only the
start_reset run makes, and the default item of the sequencer's state case,
which no state reaches.

The partition's fifteen former survivors lay in the matched filter's
carry-save tree, the code port and the SRAM read data, and needed full
scale on the lanes that the workload's peak does not use. The full-scale
cases catch all of them. In the workload run four of them fail first in a
full-scale case and the other ten at the workload's scale step, where the
window sum's threshold lands exactly on the peak's best magnitude at
BEAMS = 8. With the full-scale starts moved ahead of the workload's
windows, in a copy of the bench, each of the fifteen fails in a full-scale
case.

The top's five survivors and the reason why no run of the bench shows them
are given in the following table. The last two are in control logic.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - result_window[15] held at 0 in the result link
     - The bit first rises after 32,768 windows, about 33 ms of simulated
       time even with one-symbol windows. No register sets the window
       index, which restarts at 0 with every start. The workload run
       simulates 797 us in 3 to 7 s, so such a run would take two to five
       minutes against the budget of 6 s a run.
   * - read_repeat in the AHB registers without its reset
     - It loses only its asynchronous reset. Its input is 0 while the
       registers are in reset, because no transfer is accepted there, and
       the registers leave reset only through the synchronizer and the
       retiming flop of the fabric domain, whose release needs fabric clock
       edges. The flop therefore holds 0 at every release, with or without
       its reset.
   * - A rotated-back flag of a flag map inverted
     - Such flags are never read. A search reads each group once, at the
       end of its ring, and a flag rotated back reaches that end only after
       all 62 rotations, when the search is over. Every window then writes
       all 124 groups of its map, which pushes out every flag rotated back,
       before that map is searched again.
   * - scan_mode inverted at partition 2's core reset distribution flop
     - That partition then never sees a core reset in functional mode, and
       nothing at the ports shows it. One cycle after the reset asserts,
       its port registers hold the sequencer's reset values (no read,
       flush), so its read pointer returns to 0 and its pipeline empties
       within five cycles. Any restart comes later, since it waits for the
       fabric's resend of ENABLE and for the sample side to stop. The
       stream words that the partition sends after the release are not
       used, because the top takes the stream's valid flag and group from
       partition 0. A core reset shorter than a core cycle in the middle of
       a stream shows the mutant only through the RTL's assertion that the
       four partitions stream in the same cycles, and the sign-off
       command's mutants run without assertions.
   * - The sequencer's start held at 1 as the load condition of code_pos
     - code_pos then follows the configuration, so a change of CODE_POS
       alone while running never restarts acquisition. No run changes
       CODE_POS alone while enabled. A run that does and expects the
       restart at the next window boundary would catch it, and none has
       been added, so the survivor is a listed miss.

The partition's sample reset retiming flop held released survived the four
resets of reset_sample with the clock running, because the stopped
sample_run then clears the write side one or two sample cycles later. The
fifth reset of that run, with the sample clock stopped, catches it. The
write side then keeps its pointer, the FIFO never reads idle, and STATUS
shows RUNNING at 0 where it must be 1.

The partition's survivor in control logic and the reason why no legal run
at the ports can show it are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Survivor
     - Reason
   * - The level term of fifo_error (level above 16) held at 0
     - Writes stop at a full FIFO and reads stay below the synchronized write
       pointer, so the level rises above 16 only when one pointer has
       returned to 0 and the other not yet. The read pointer returns first
       in FLUSH, in STOPPED and after a core reset. The write pointer returns
       first in a sample reset, which the sequencer sees through
       run_acknowledge at least one cycle before the level, and a read
       issued just before the flush gives its level within FLUSH, which
       lasts until the flags of the cleared read pointers have arrived
       (specification, sections 3.2 and 7.3). The sequencer therefore sees
       the term only outside START, FILL and RUN, where a FIFO error records
       no event, and the term falls in the cycle in which fifo_idle rises,
       so it never delays a start. An overflow raises
       the synchronized write error while the level stays at 16 or below.
       The term could act alone only if the core missed the fall of
       run_acknowledge, with the core clock stopped through a whole sample
       reset, for which the specification states no outcome.

7 Runs on the layouts
=====================

In the release run (doc/release.rst) the sign-off command ran the bench on
the netlists of both levels (gate simulation) and the power and IR-drop
analyses with the workload's activity, and the project's checks of
section 5 ran on the final layouts of both levels. Every one of them
passed.

8 Release 1.1
=============

Release 1.1 adds the detection interrupt as an ECO (interface
specification, sections 6.2 and 6.4). Its bench is the bench above with the
changes of eco/irq.patch, which make applies to a copy of tb/ beside the
patched RTL, and the sign-off configuration signoff/acq_top_irq.toml runs
it. The sign-off command allows at most twelve runs, and the bench already
has twelve, so the new cases are added as phases of the existing runs.
Sections 1 to 7 describe the bench of release 1.0, which is unchanged in
tb/.

Every run of the patched bench keeps a model of DETECTED from what the
ports show: each result with result_detect = 1 taken from the link, each
dropped window whose case detects, each W1C write and each reset. The
model gives 1, 0 or either, where the interface specification leaves the
order free, and the end of each run compares STATUS with it and clears the
bit. ID must read 0x514602 in bits [31:8], and the register-map test and
every configuration read-back cover CTRL[3]. The cases of the change are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 60 25

   * - Run
     - Phase added
     - Case
   * - window1
     - 45 W1C writes of DETECTED back to back from just after a detection,
       so that the snapshot is captured in a cycle with a W1C. irq must
       rise once and stay high for one cycle, and no write may wait.
     - detection against a W1C write (review E1)
   * - ready_low
     - Dropped results set DETECTED while the link still holds the old
       result, with irq low while no interrupt is enabled. A W1C of bit 4
       leaves RESULT_DROP set and one of bits 1 and 2 leaves DETECTED set.
       IRQ_DETECT_ENABLE written while DETECTED is set raises irq one
       fabric cycle after the write, irq stays across windows, and falls
       when the enable is written 0 or one cycle after a W1C. A handler
       clears DETECTED on every irq, and the irq rises must equal the
       detections on the link and in dropped windows (6 = 4 + 2). Windows
       without a detection, loaded or dropped, leave DETECTED at 0.
     - the enable written while set; a dropped result; the reference count
   * - slow_clocks
     - The fabric runs at a 250 ns period, so a snapshot's round trip
       outlasts a window, and a handler clears DETECTED on each irq. Each
       detection must be followed by an irq rise, there must be no more
       rises than detections, and fewer here, which shows that detections
       shared a snapshot (11 detections gave 6 rises). The last detection
       before a stop must still raise irq.
     - detections while the crossing is busy (review E2)
   * - reset_core
     - A core reset just after a detection, with DETECTED set. DETECTED,
       CTRL and irq keep their values, the first access after the reset
       takes no wait state and reads them, and a detection after the
       restart sets DETECTED again. The status read after the reset
       requires DETECTED still 1.
     - core reset alone; first access after it (review E7)
   * - reset_sample
     - A sample reset 20 beats after a window's last beat, whose result
       must still come and set DETECTED, then a second in the middle of a
       window with DETECTED set, which leaves it and irq unchanged. The
       first access after each reset takes no wait state and reads the old
       values.
     - sample reset alone; first access after it (review E7)
   * - reset_fabric
     - A fabric reset on the fabric edge just after a detection, before its
       snapshot can cross. irq is 0 in the reset, the first access waits 1
       to 5 cycles and reads STATUS and CTRL as the map gives, the
       detection held in the core then sets DETECTED, and IRQ_DETECT_ENABLE
       written again raises irq one cycle later.
     - fabric reset alone; first access after it (review E4, E5)
   * - restart_overflow
     - A W1C of DETECTED must leave FIFO_ERROR set.
     - W1C of one bit alone

The patched bench passed 17 of 17 bench items in a sign-off run of the
configuration's design and bench checks, every run printing BENCH PASS
(0.1 to 3.5 s each), and again with random initial values under three
seeds. Its coverage was 99.56% of lines and 99.23% of branches, and 27 of
30 mutants (bar 85%) and 19 of 20 in control logic (bar 70%) were caught,
the same survivors as in release 1.0 (section 6). The command's draw held
no mutant of the new logic, so 23 mutants of it were made by hand in a
scratch copy of the RTL: the ID revision, the read-back of CTRL[3] and
STATUS[4], the clear of DETECTED, the irq term, detect_event,
detect_pending, the snapshot's bit 35 and their resets. 21 of the 23 were
caught. The two survivors are detect_pending and detect_event without
their reset. They keep an event from just before a core reset, for which
the interface specification leaves the order free, so no port can show
them.

The bench's weaknesses are the following:

* Up to release 1.4 the bench allowed 45 fabric cycles for an event to
  reach DETECTED. Release 1.5's bench holds DETECTED to 16 fabric cycles
  after a detection's result and irq to 17.5, as the interface
  specification gives (section 12), but it times only the detections that
  it waits for, a few a run. Without a fault DETECTED is set 3.6 to 12.3
  cycles after the result's load at 6.010 ns, so a DETECTED four or five
  cycles late passes every run, and six cycles late is the least that a
  run (ready_low) fails. On the slow fabric clock a lost detection could
  still be hidden by a later one's irq rise or hold, and only the last
  detection of the slow_clocks phase is checked alone.
* A core_rst_n pulse shorter than 100 ns, which the integration notes
  forbid (review E3), is not simulated.
* release 1.0's reset_fabric run asserts fabric_rst_n two cycles into a
  configuration burst to the block, while the integration notes (section
  5) require a fabric reset of the block alone to come while it is not
  addressed. The run passes, and its outcome is the one the specification
  gives, but it tests a use that the chip must not make. The new phase of
  release 1.1 follows the rule.

9 Release 1.2
=============

In release 1.2 the main tree's bench is release 1.1's, tb/ with the bench
changes of section 8 applied, and it is held equal to the locked copy. The
bench is not edited. What it checks too loosely has an own check beside
it, each seen to fail on a bad input. The checks that release 1.2 adds are
given in the following table.

=================================  ====================================================================
Check                              Purpose and result
=================================  ====================================================================
make check-detect                  tests/detect/acq_detect_tb.sv: back-to-back one-symbol windows that
                                   all detect, with rounds in which result_ready is held low until two
                                   detections are dropped, and windows that do not detect. Every
                                   detection, loaded or dropped, must set DETECTED within 16 fabric
                                   cycles of its result's load (interface specification, section 6.4),
                                   none may be missed and DETECTED may not rise without one. Eight runs
                                   at different phases of the clocks each gave 177 detections, the
                                   worst at 13 fabric cycles. make check-detect-fault holds the event
                                   back 16 core cycles in a copy of the RTL and fails (66 of 177 over
                                   16, worst 20); with the event tied to 0 all 177 fail.
make check-rx-wires                every receiver bit followed on the routed top DEF from its pin
                                   through its buffers to its own partition's pin, every wire, via and
                                   cell of it within that partition's span and below its north edge.
                                   It fails on releases 1.0 and 1.1 (six bits of rx0) and on hand-made
                                   faults (a bit into the wrong partition or pin, a missing net, a jog
                                   past the edge).
make check-hold-share              now also holds each level to release 1.2's goal, 2.0% at the top and
                                   1.53% in the partition; it fails on release 1.1's top (4.81%).
=================================  ====================================================================

The RTL of release 1.2 adds a copy of the code masks beside each
partition. The copies load a cycle after each start, and the fill symbol
hides that, so the bench sees the same ports. check-detect measures the
bound of 16 cycles with about 3 cycles of margin, so a change that delayed
DETECTED by one to three cycles would still pass it (holds of 4 and 8
core cycles passed, with worst cases of 14 and 16). Metastability, which
can add a cycle at each synchronizer, is not simulated.

10 Release 1.3
==============

Release 1.3 keeps release 1.2's bench, held equal to the locked copy, and
adds an own check beside it for each RTL change, each seen to fail on a bad
input, as the following table gives.

=================================  ====================================================================
Check                              Purpose and result
=================================  ====================================================================
make check-delay-line              tests/power/acq_delay_line_tb.sv: the delay line against a
                                   121-beat shift register in the bench, all 744 tap bits compared on
                                   every cycle once 121 shifts have filled it, over bursts, the
                                   workload's 89% duty, stalls of 1 cycle to 2,000 cycles, six resets
                                   between clock edges, and a scan phase with test_enable high after
                                   which the taps must come right once the line is filled again.
                                   158,836 cycles compared, no difference. make
                                   check-delay-line-fault takes tap 17 one beat late after a
                                   one-cycle stall in a copy of the RTL, and the bench fails (14,450
                                   cycles differ).
make check-sram-writes             tests/power/acq_sram_writes_tb.sv: the locked cases of windows of
                                   1 and 16 symbols through the top, counting the read and write
                                   accesses of each of the 12 SRAMs in each window, each matched to
                                   the read that caused it: 124 x (W - 1) of each a window, none at
                                   W = 1, 1,860 at W = 16, with every result checked against the case
                                   and the latency at 10 core cycles at both windows. make
                                   check-sram-writes-fault runs it on release 1.2's RTL, which writes
                                   124 x W a window, and the bench fails.
=================================  ====================================================================

The mutant check of the partition draws the new write term of the
accumulator stuck at 1 (survivor 19), which writes sums that are never
read and shows at no port, so the locked bench cannot catch it;
check-sram-writes catches it. The latency part of check-sram-writes was not
seen to fail on a bad input, only its access counts and results.

11 Release 1.4
==============

Release 1.4 runs the core clock at 6.010 ns. The bench stays equal to the
locked copy, which takes its core period from +period_ns. At 6.010 ns it
fails two runs for wait states of its own second bus slave (design review,
section 7, C2), so the sign-off's bench, gate simulation, coverage and
mutants keep the design description's 7.142 ns, and the power workload
alone runs at 6.010 ns. The own checks of the following table run the
locked benches at the release's period, read from the top's constraints,
and check the one RTL change of the release.

=================================  ====================================================================
Check                              Purpose and result
=================================  ====================================================================
make check-bench-period            every run of the locked top-level bench at the release's core
                                   period: 10 of 12 pass at 6.010 ns, and reset_core and slow_clocks
                                   fail as the sign-off's bench does there. It is a listed miss and
                                   is not part of check-own.
make check-latency-period          the locked latency bench with a copy of its package at the
                                   release's period: 10 core cycles, constant over 744 reads, 54
                                   after a stall
make check-reset-x-period          the locked four-state reset bench at the release's period: no
                                   unknown in 501 core samples over 3,011 ns after release
make check-beam-path               tests/pipeline/acq_beam_path_tb.sv: the beam bank, magnitude and
                                   detector against release 1.3's copies, renamed, cycle by cycle:
                                   74,398 beam rows, 74,396 magnitude rows, 74,394 best-beam rows and
                                   598 results equal, 227 detections, 3 resets. make
                                   check-beam-path-fault drops the pair terms' low bits in a copy,
                                   and the bench fails.
make glitch-channel                the glitch power estimate of a partition layout (run record of
                                   release 1.4, section 8); make glitch-channel-fault renames one
                                   output net and flips one replayed bit, and both are refused
=================================  ====================================================================

check-beam-path runs at BEAMS 8 with the test enable low. The review of
the beam bank's change compared it at BEAMS 4 to 12 and with the test
enable on, with benches that are not part of the project.

12 Release 1.5
==============

Release 1.5's top-level bench is release 1.4's with three changes, and no
other file of tb/ or tests/cases/ changes (design review, section 8, D1 to
D3, and the bench's run record). The design descriptions give the core
clock as 6.010 ns, so the sign-off's bench, gate simulation, coverage,
mutants and power run at the release's period. The own checks of the
following table cover the changes.

=================================  ====================================================================
Check                              Purpose and result
=================================  ====================================================================
make check-bench-period            every run of the top-level bench at the core period of the top's
                                   constraints: 12 of 12 pass at 6.010 ns. It is part of check-own.
make check-bench-faults            the bench on three faulty copies of the RTL at the design
                                   description's period: a wait on the first access after a core
                                   reset (caught by reset_core), a W1C that wins over a captured
                                   detection (caught by slow_clocks) and DETECTED four fabric cycles
                                   late (not caught, a listed miss). It fails while one is not
                                   caught, and is not part of check-own.
=================================  ====================================================================

The whole runs of release 1.5 at 6.010 ns (commit ae606e2) gave coverage of
99.58% of lines (718 of 721) and 99.27% of branches (273 of 275) against
bars of 90%, and 27 of 30 mutants killed at the top (18 of 20 in control
logic, bar 14) and 29 of 30 in the partition (19 of 20). The top's control
survivors include the sequencer's start held at 1 as the load condition of
code_pos, which a run that changes CODE_POS alone while enabled would
catch. The bench still lets a core reset lose a detection up to 30 fabric
cycles old, where the interface specification allows 16. The spare flops of
release 1.5 are no scan flops and join no chain, and the scan shift check
(make check-scan) flushes the chains as before.


13 Sequencer FLUSH after release 1.5
====================================

FLUSH lasts five cycles (specification, section 3.2), so that a start
never reads FIFO flags computed before the flush. The top-level bench's
start_reset run and the checks of the following table cover the change.

=================================  ====================================================================
Check                              Purpose and result
=================================  ====================================================================
make check-start-reset             start_reset over both sweeps of 400 positions at 6.010 ns: 0 of
                                   800 fail. It is part of check-own and of continuous integration.
make check-start-reset-fault       the same sweep with the sequencer of commit ac8a571: 13 of 400
                                   positions after the ENABLE write and 8 of 400 after the core
                                   reset read FIFO_ERROR with irq at 1, so it fails as it must. It
                                   is not part of check-own.
=================================  ====================================================================

The whole runs at commit 87f3953 gave the coverage and mutants of section
6. The sweeps use the bench's default clock phases only, and the
start_reset run is not among the sign-off's bench runs, which the command
limits to twelve, so gate simulation and mutants do not run it.
