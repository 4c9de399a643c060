.. ============================================================================
.. verification.rst : test plan of the acquisition front end
.. ============================================================================

==================================
Quailfinch-ACQ verification plan
==================================

1 Design
========

The block is verified at the top level by one self-checking testbench,
written from the specification and the interface specification by someone
other than the RTL's author. The partitions are tested where they stand,
inside acq_top. The testbench drives the four receiver buses from the test
cases, drives the AHB-Lite port as a bus master, and takes results from the
result link. It runs in the simulator and in Verilator, since the sign-off
command runs it there, and each run is one bench run named below.

The expected results come from the reference model in model/, which is
bit-exact with the specification's arithmetic. The model writes every test
case under tests/cases/, and the testbench reads the cases with $readmemh.

2 Testbench
===========

2.1 Stimulus
------------

For a case, the testbench writes CODE_POS, CODE_NEG, WINDOW, THR_FLOOR,
THR_SCALE and LEAD_SPAN, then sets CTRL.ENABLE. It plays the case's
waveform on the four buses without a gap, beat j of antenna m on rx<m>_data,
repeating every P beats, from reset to the end of the run.

2.2 Result checks
-----------------

The first result after each start is compared with the case's entry 0 and
every later result with entry 1. The first read of a start falls on a beat
b0 that the ports do not show, so the testbench finds b0 from the first
result's peak as the interface specification describes, and then requires
every field of every result up to the next restart to match exactly.
result_window must count 0, 1, 2 and so on from each start, with gaps only
where results were dropped.

2.3 Assertions
--------------

The testbench holds the following properties in every run:

* No FIFO is written while full, except in the phase of restart_overflow that
  forces an overflow.
* No FIFO is read while empty.
* The four partitions read in the same cycles and write the same beats.
* The latency from the FIFO read to the beam magnitude is 10 core cycles.
* Result fields do not change while result_valid is 1 and the result is not
  taken.
* ahb_hresp is 0, and no port accepts a transfer while its domain is in
  reset.
* RESULT_COUNT and DROP_COUNT, read over AHB, agree with the results seen and
  the drops expected.

The FIFO, read and latency properties look inside the design by
hierarchical names, which the RTL keeps stable.

3 Bench runs
============

The bench runs, the cases they use and what they cover are given in the
following table. Findings refer to the design review.

.. list-table::
   :header-rows: 1
   :widths: 15 15 55 15

   * - Run
     - Cases
     - Covers
     - Findings
   * - workload
     - workload
     - Sustained acquisition with result_ready high for many windows. Prints
       FIGURE sample_rate_msps, the sustained rate per antenna, which must
       reach 499.2, and writes the switching activity for the power analysis.
     - R1
   * - window1
     - window1
     - Back-to-back one-symbol windows with the first path in group 0. At
       offset 0 the leading edge is 0 with the floor threshold and 1 with the
       scaled one, so a stale threshold in group 0 shows.
     - R1, R5
   * - window16
     - window16
     - The longest window and a weak signal, with the sums near their
       largest values.
     - R1
   * - reset_core
     - threshold
     - core_rst_n alone in the middle of a window with a result held on the
       link. result_valid is 0 in reset, the configuration comes back without
       software, acquisition restarts with a fill symbol, the first window
       uses the floor, and result_ready is driven in the first cycle after the
       reset ends.
     - R3, R6, C1
   * - reset_sample
     - workload
     - sample_rst_n alone in the middle of a window. The window is abandoned
       without a result, no unwritten entry is read, the core's state and
       counts are kept, and acquisition restarts once the sample side runs,
       with a beat in the first cycle after the reset ends.
     - R7, C1
   * - reset_fabric
     - change_a
     - fabric_rst_n alone in mid-traffic. The registers and STATUS return to
       their reset values, ENABLE = 0 stops the core, a held result stays
       until taken, ahb_hreadyout is 0 until the registers leave reset, and a
       write in the first cycle after the reset ends takes effect.
     - R3, C1, C3
   * - ready_low
     - nodetect
     - result_ready held low over several windows and then released. Drops
       are counted, RESULT_DROP and irq are set and cleared by W1C, the held
       fields stay stable, and a result finishing in the cycle the held one
       is taken is loaded.
     - R3
   * - config_change
     - change_a, change_b
     - Code and length changed while running restart at the window boundary
       with the floor threshold. Back-to-back configuration writes wait and
       arrive in order, a read after a write returns the new value, and a
       change of THR_FLOOR or THR_SCALE applies at the next window without a
       restart.
     - R3, R6
   * - lead_wrap
     - wrap
     - Peak at phase 3 and first path at 491 (offset 0) with LEAD_SPAN 20, so
       the leading edge is found across the phase wrap.
     - R4
   * - restart_overflow
     - workload
     - ENABLE cleared and set in the middle of a window, and an overflow forced
       by stopping core_clk for more than 16 sample cycles. FIFO_ERROR and
       irq are set, the FIFOs are flushed, acquisition restarts by itself,
       and the first results after each restart match the case.
     - R1, R6, C2
   * - scan shift
     - none
     - Shift simulation through every chain at both levels, with patterns that
       would show a reset in the middle of the shift.
     - R2
   * - four-state reset
     - none
     - Short four-state simulation in which no control output is unknown
       after reset.
     -

4 Test cases
============

The cases are written for BEAMS = 8. Their intended results at offset 0 are
given in the following table, as detect, peak, leading edge and beam for
entry 0 and for entry 1. The case generator checks these values every time
it writes the cases.

=========  ==  =====  =====  ====  ===============  ===============  ==========================================
Case       W   Floor  Scale  Span  Entry 0          Entry 1          Purpose
=========  ==  =====  =====  ====  ===============  ===============  ==========================================
workload   4   150    80     32    1, 201, 196, 2   1, 201, 196, 2   clear detection
window1    1   20     58     24    1, 3, 0, 6       1, 3, 1, 6       first path and peak in group 0
window16   16  200    48     40    1, 306, 300, 3   1, 306, 300, 3   weak signal over 16 symbols
wrap       2   90     40     20    1, 3, 491, 1     1, 3, 491, 1     first path before the phase wrap
nodetect   4   20000  0      64    0, 171, 171, 7   0, 171, 171, 7   noise only under a high floor
change_a   3   100    48     16    1, 100, 96, 5    1, 100, 96, 5    configuration before a change
change_b   6   150    64     48    1, 350, 341, 7   1, 350, 341, 7   configuration after a change
threshold  4   60     64     32    1, 432, 416, 4   1, 432, 427, 4   scaled mean decides (152 against 60)
=========  ==  =====  =====  ====  ===============  ===============  ==========================================

change_a and change_b use different codes and window lengths. In threshold,
the scaled mean lifts the threshold above a weak path at phase 420 and the
noise before it, so the leading edge moves from 416 to 427 after the first
window.

5 Project scripts
=================

The project's own checks are given in the following table. Each must be
seen to fail once on a bad input before it is relied on, and its run record
says how.

====================================  ==================================================================
Check                                 Purpose
====================================  ==================================================================
python3 model/test_model.py           model against hand-computed values (weights, rounding, magnitude,
                                      cyclic search, ties, beat fields, code autocorrelation)
python3 model/cases.py                rewrites every case and refuses one whose intent or peak fails
python3 model/acq_model.py CASES      recomputes every entry of the given case files from their waveform
python3 model/beam_weights.py         rewrites rtl/acq_beam_weights.sv
scan shift simulation                 every chain at both levels (R2)
four-state reset simulation           no unknown control output after reset
flat timing                           timing across the hierarchy with the partitions' parasitics
cell-list check                       no cell outside the approved list in any netlist or GDS
floorplan and scan check              utilization, keep-outs, pin sides, macro orientation, chains,
                                      routing layers
latency check                         the constant 10-cycle latency to the magnitude
hold-buffer share                     under 8% of cell area at each level
====================================  ==================================================================

The model's self-test was seen to fail when one expected rounding value was
changed (round_shift(-385) expected as -1 instead of -2), and passes with
the correct value.

6 Mutants and coverage
======================

The sign-off command runs mutants from the first landing whose testbench
passes, and the runs that let a mutant survive get better checks then.
Coverage is collected from RTL freeze on. Their figures are recorded in
runs/ as the runs are made.

7 Status
========

The model, its self-test and the case files have been run and pass. The
bench runs, the project scripts other than the model's and the mutant and
coverage runs are recorded in runs/ as they are made.
