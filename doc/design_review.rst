.. ============================================================================
.. design_review.rst : review findings on the plan and their fixes
.. ============================================================================

=================================
Quailfinch-ACQ design review
=================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets, and again
after the first fixes. Every finding, with its fix and the test or run that
covers it, is given in the following table. R1 to R11 come from the first
review and C1 to C3 from the second. The last column names what covers each
finding in the design as it now stands. The bench runs are those of the
verification plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At a start about 11 beats reach a FIFO before the first common read
       takes effect (pointer synchronizer, flag and port flops, strobe flop).
       An 8-beat FIFO overflows, the partitions can lose different beats, and
       the antennas stay 4 samples apart.
     - serious
     - FIFOs of 16 beats. The start loop is derived in the specification, and
       a write to a full FIFO is a sticky error that abandons the window.
     - Every bench run ends with STATUS.FIFO_ERROR at 0, so no FIFO was
       written while full. workload holds this over 130 windows at the full
       rate, and restart_overflow forces the error on purpose.
   * - R2
     - In shift mode the flops that carry each reset to the partitions are
       scan flops, so chain data clears partition flops in the middle of a
       shift.
     - serious
     - The reset used by logic is rst_n or scan_mode, applied at every
       consumer after the last registered stage, and at the inputs of the
       top's three reset synchronizers.
     - The project's scan shift simulation (make check-scan), with the reset
       ports held low. It found the top's chains 24, 32 and 33 broken
       because the synchronizers took the raw port resets, and their inputs
       were then ORed with scan_mode. The partition's six chains pass.
   * - R3
     - Toggle crossings break across a reset of one domain. A fabric reset
       that leaves the toggle at its reset value stops nothing, a core reset
       does not get the configuration again, a receiver reset facing a sender
       at 1 counts a false drop and raises irq, and a second AHB write 16.7 ns
       after the first tears a field during the core's capture.
     - serious
     - Four-phase request and acknowledge crossings with held data, each end
       reset by its own domain. The configuration is sent again after a core
       reset, and configuration writes wait while a transfer is pending.
     - reset_core, reset_fabric, config_change and ready_low, checking
       state, counters and irq
   * - R4
     - With the peak at phase 3 and the first path at phase 491, a search for
       the first phase above the threshold returns 0 to 3, about 3.6 m late,
       because phase 0 is wherever the first read fell.
     - serious
     - The leading edge is searched backward from the peak, cyclically
       modulo 496, over LEAD_SPAN, in the window's flag map (two maps used
       alternately).
     - Model case wrap and bench run lead_wrap
   * - R5
     - With one-symbol windows, group 0 of the next window reaches the
       detector one cycle after the last group of the previous one, before
       the new threshold is formed.
     - serious
     - The best magnitudes are delayed by the threshold pipeline's depth
       before the compare. The latency to the magnitude is unchanged.
     - window1 (first path in group 0, back-to-back windows, threshold
       changes between them)
   * - R6
     - After a start the delay line and FIFOs hold old samples, so the first
       symbol correlates stale data. A length change in the middle of a
       window can run past 16 symbols and overflow 12 bits, and keeps a mean
       taken at the other length.
     - moderate
     - One fill symbol with accumulator and stream off after every start.
       Code and length are taken only at window boundaries, and a change
       restarts with the floor threshold.
     - config_change, restart_overflow and threshold against the model
   * - R7
     - A sample reset alone moves the write pointers to 0 while the read
       pointers stay, so the read side sees a false level until the core
       learns of the reset.
     - moderate
     - The plan cleared the read side from the sample reset, which C1 rules
       out. The run_acknowledge fall now reaches the sequencer at least one
       cycle before the false level, so it flushes first, and the read
       threshold covers the reads already issued.
     - reset_sample
   * - R8
     - A north strip of 185 um cannot hold the top at BEAMS = 8. About 5,200
       scan flops alone take 0.33 mm2, and the wires passing through take half
       its tracks.
     - serious
     - The strip is sized from the flop count and the through wires. In the
       current floorplan it is about 397 um high and the die is 4,584.00 x
       1,527.12 um, with BEAMS at 4.
     - First top placement. Its report reads 79% for cells and partitions
       over the core, and the global route's overflow lies at the east end,
       by the result link. Open until the top is routed.
   * - R9
     - The SRAM write-data hold is 0.91 to 1.03 ns at the slow corner, not
       0.85 ns, so a macro clock 0.5 ns early leaves B_DIN 0.1 to 0.25 ns
       short.
     - moderate
     - Macro clock about 0.8 ns early, with dlygate4sd3_1 on what remains,
       within the hold-buffer budget.
     - The partition's hold after the clock tree passed sign-off at the slow
       and fast corners, with the SRAM clocks tapped 0.81 to 0.87 ns early.
       Hold cells take 0.52% of the cell area.
   * - R10
     - The SRAM stack (three macros with pins on one edge) needs about 500 um
       with pin channels, not a third of the height, and covers the middle of
       the north edge where the clock pins were planned.
     - moderate
     - 500 um for the stack. The top-facing pins, clocks included, go on the
       free span of the north edge beside it.
     - Partition placement and routing, which closed with no router
       violation and no track overflow
   * - R11
     - The locked cell settings (32,000 and 36,000) are twice the estimates,
       so the size check admits three times the estimate.
     - serious as raised
     - Not adopted. The setting is a ceiling by intent, since synthesis
       settings alone move the count by half. BEAMS was set to 4 after the
       first synthesis, as the count nearest the top's planned 18,000 cells,
       and the partition's planned size was corrected to its count. Only the
       settings' comment was corrected.
     - First-synthesis counts in the runs. The top has about 22,300 cells at
       BEAMS = 4 and 40,300 at BEAMS = 8, and the partition 10,842.
   * - C1
     - The fix planned for R7 let the sample reset clear the core's FIFO
       read sides and sequencer asynchronously while the core runs. A read
       strobe already in the partitions' input flops is then taken by some
       read sides and not others, so the antennas come out of it a beat
       apart, and the clear meets the core flops' recovery and removal
       windows, which no constraint covers.
     - serious
     - Only a domain's own reset asserts asynchronously on its flops. A reset
       reaches other domains only through the level handshakes
       (run_acknowledge, configuration loaded, status snapshots).
     - reset_core, reset_sample and reset_fabric, each reset alone in
       mid-traffic with an access in the first cycle after it ends
   * - C2
     - A stop, restart or overflow left beats and pointers in the FIFOs, so
       the next run's first reads took old beats, differently in each
       partition. With writes stopped, a read threshold of 4 also lets the
       fifth read already issued take an entry that was never written.
     - serious
     - FLUSH holds the read pointers at 0 and sample_run = 0 clears the write
       pointers and errors. A start waits for all four fifo_idle flags for
       two cycles and run_acknowledge at 0. The read threshold is 5, from the
       five-cycle flag loop.
     - restart_overflow (stop, restart and forced overflow) and threshold
       (stop and start with another code)
   * - C3
     - An AHB write in the first cycle after fabric_rst_n rises is accepted,
       with ahb_hreadyout high, while the registers are still held by the
       reset synchronizer, and is lost.
     - serious
     - ahb_hreadyout is 0 in reset and until the registers have left it. The
       integration notes require the bus's common HREADY to include it.
     - reset_fabric, with a write in the first cycle after the reset ends
