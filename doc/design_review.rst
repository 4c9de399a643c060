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
       reset. Configuration writes first waited while a transfer was
       pending. That wait was replaced by the fix of P1, in which writes
       never wait and a write during a transfer is sent again after it.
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
     - The strip is sized from the top's cells and the through wires. In the
       outline at BEAMS 8 it is 461.16 um high and the die is 4,726.56 x
       1,576.26 um (S2).
     - The floorplan's strip check, and top placement and routing. The
       overflow at the strip's east end was cured by placing the link's
       output registers beside their pins, and the top at BEAMS 8 routes
       with no overflow and no router violation (top-b8-route-1).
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
       settings alone move the count by half. BEAMS was set after the first
       synthesis to the count that brings the whole block nearest its
       80,000 cells (S1), and each level's planned size was corrected to its
       count. Only the settings' comment was corrected.
     - First-synthesis counts in the runs. The top has 40,318 cells at
       BEAMS 8 and the partition 10,842, so the block has 83,686.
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
     - restart_overflow (stop, restart and forced overflow), threshold
       (stop and start with another code) and slow_clocks (FIFOs drained
       after every burst of five reads)
   * - C3
     - An AHB write in the first cycle after fabric_rst_n rises is accepted,
       with ahb_hreadyout high, while the registers are still held by the
       reset synchronizer, and is lost.
     - serious
     - ahb_hreadyout is 0 in reset and until the registers have left it. The
       integration notes require the bus's common HREADY to include it.
     - reset_fabric, with a write in the first cycle after the reset ends

2 Changes after the first synthesis
===================================

The changes after the first synthesis (BEAMS 4, the result link's skid
register, the peak tracker's two steps, the 34 scan chains and shift-mode
reset holding, AHB wait states, the floorplan figures, the sample-reset
handling) were reviewed the same way, against the requirements and the
specification alone. The findings, named P1 to P9, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A configuration write that met a pending transfer waited for it.
       While the core is held in reset the transfer cannot finish, so the
       bus hangs for good, and a write elsewhere that would release the
       core's reset can never be made. With the core running, the wait still held the whole
       bus for up to about 20 fabric cycles.
     - moderate
     - Configuration writes are always accepted without wait states. The
       crossing sends a held copy of the registers, with no asynchronous
       reset, loaded when a transfer starts. A write while a transfer is
       pending marks the registers changed, and they are sent again after
       it, so the core ends with the last written values and never sees a
       torn mix within one transfer. CONFIG_PENDING reads 1 from the write
       until the core holds the values and the handshake is idle. This
       replaces the wait states of the R3 fix.
     - The register map in window16 (back-to-back configuration writes
       without wait states, CONFIG_PENDING), and reset_core, reset_sample
       and reset_fabric (writes during each reset)
   * - P2
     - A fabric reset while the core captures the configuration would tear
       the capture if the held data were the fabric's registers, which the
       reset clears.
     - moderate
     - None needed. The held copy of the configuration and the core's status
       snapshot have no asynchronous reset, so a reset of the sending domain
       leaves whole the data that the other domain captures. The
       specification now states it.
     - reset_fabric and reset_core, each with a reset during a configuration
       burst and the status snapshots under way
   * - P3
     - ahb_hreadyout falls with the asynchronous fabric reset. Because the
       bus's common HREADY must include it (C3), a fabric reset of this
       block alone puts an asynchronous edge on HREADY for every master
       and slave of the layer.
     - moderate
     - The integration notes require a fabric reset of this block alone to
       be asserted synchronously to fabric_clk while the block is not
       addressed, or together with a reset of the whole AHB layer.
     - No run. It is a rule for the chip's reset design, stated in the
       integration notes, section 4.
   * - P4
     - BEAMS = 4 drops the half-bin offset beams. At a phase step of pi/4
       between antennas the array gain falls by 3.7 dB, against 0.86 dB at
       worst with BEAMS = 8, and the beam resolution halves.
     - moderate
     - Fixed by S1. BEAMS is 8, whose half-bin offset beams bound the loss
       at 0.86 dB. The specification states it, so that it can be weighed in
       the ranging engine's design.
     - The specification, section 4.4. First-synthesis counts in the runs
       (40,318 cells at BEAMS 8).
   * - P5
     - The specification gave the north strip for BEAMS = 8 as about
       400 um, but 0.95 mm2 of cells at 45% density over the width of the
       die needs about 461 um.
     - minor
     - The figure is corrected in the specification, section 10.1.
     - The floorplan's strip check, which stops when the strip is below
       what the top's cells need at the strip density
   * - P6
     - The interface and the specification disagreed on a sample reset at
       a window's last read. One abandoned the window, the other let it
       complete.
     - moderate
     - Defined in both. A window whose last read is issued before the
       sequencer sees the synchronized run_acknowledge fall completes and
       gives a result. Otherwise it is abandoned. The acknowledge reaches
       the sequencer 2 to 3 core cycles after sample_rst_n asserts, so
       within that span the order is free. The FIFO storage has no reset,
       so the last reads of a completing window take the beats written
       before the reset.
     - reset_sample, with resets from 2 beats before to 60 beats after a
       window's last beat, accepting a result or none for the window at the
       boundary
   * - P7
     - A code change written as two registers while running can reach the
       core in two transfers with a window boundary between them. The
       restart then runs with the new CODE_POS and the old CODE_NEG.
     - minor
     - A rule for software in the interface specification. ENABLE is
       cleared before CODE_POS, CODE_NEG or WINDOW is changed, and set
       again after. A change while enabled is taken at a window boundary
       and may apply half a code for one restart.
     - threshold (stop, new code, start) keeps the rule. config_change
       writes code and length while enabled in one burst early in a
       window, so both transfers reach the core before the boundary.
   * - P8
     - The budget of at most 1.6 mm between the flops at the two ends of a
       partition port cannot hold from one top flop to all four partitions,
       which are up to 1,633 um from it.
     - minor
     - The budget is one registered stage per direction, over the wire
       length that the floorplan gives (up to about 2.2 mm), timed by the
       top's constraints. Timing is met at placement.
     - The top's setup and hold after placement and after routing, at the
       slow and fast corners
   * - P9
     - The partition starts at 52.2% utilization, above its 52% target,
       because the rounding to whole rows went the wrong way.
     - minor
     - Fixed. The partition's width is rounded to whole strap pitches first
       and its rows are then rounded up, so it starts at 51.9% (commit
       60b7275).
     - The partition floorplan's own check, which stops above 52%, and make
       floorplan-check on the placed partition (route-6)

3 Changes for BEAMS 8
=====================

The move to BEAMS 8, with the outline derived again, was reviewed the same
way, against the requirements and the specification alone. The findings,
named S1 to S8, are given in the following table, each with the check or
run that covers its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - BEAMS was set to 4 as the count nearest the top's estimate of 18,000
       cells alone. The requirements size the whole block at about 80,000
       cells, and at BEAMS 4 the block has 4 x 10,842 + 22,267 = 65,635
       cells at first synthesis, 18% under, with the 3.7 dB mid-bin loss of
       P4.
     - serious
     - BEAMS is 8 (commit f0dc129), the count nearest the block's size with
       83,686 cells at first synthesis (4.6% over, against 75,281 and 6%
       under at BEAMS 6). It is also the count that the requirements
       describe, and its worst loss is 0.86 dB. The top's planned size is
       corrected to its count of 40,318 cells.
     - First-synthesis counts in the runs (synth-beams-4 to synth-beams-12).
       The current RTL synthesizes to 40,393 top cells (40,027 without
       buffers and ties) with 10,323 flops.
   * - S2
     - The outline at RTL freeze was derived for the top at BEAMS 4. Its
       partitions were shaped for a 400 um strip and columns of 100.32 and
       141.60 um, where the top derives 103.20 and 201.60 um, so the 3:1
       outline set a 419.58 um strip that no derivation had held against
       the top at BEAMS 8 (971,771 um2 of cells with scan flops). The
       partition also started at 52.2% (P9).
     - serious
     - The partition is shaped for a planned 460 um strip and the columns
       that the top derives, its width rounded to whole strap pitches and
       its rows then rounded up, which gives 1,088.64 x 1,099.98 um at
       51.9%. The top is 4,726.56 x 1,576.26 um (3.00:1) with a 461.16 um
       strip, where its cells need 386.32 um at 45% and its 428 through
       wires 179.76 um. The margin between the receiver row pieces is
       blocked, since placement dropped logic there 1,100 um from its loads
       (-4.9 ns in top-b8-place-1).
     - The floorplan's strip and utilization checks. Runs top-b8-place-2
       (overflow 24 on the placement estimate), top-b8-route-1 (no
       overflow, no router violation, setup +0.402 ns) and route-6 (setup
       +1.641 ns, hold +0.047 ns).
   * - S3
     - At BEAMS 4 the top's core_clk flops took eight chains of 1,002 flops,
       over the 1,000 of the floorplan check, and at BEAMS 8 its 10,011 core
       flops would take eight chains of 1,252.
     - moderate
     - Eleven core_clk chains of 911 flops, the last of 901 (commit
       f0dc129). scan_in and scan_out are 37 bits, with [6m+5:6m] for
       partition m, [34:24] for the top's core chains, 35 for its sample
       chain (15 flops) and 36 for its fabric chain (297 flops).
     - The chain lengths of the top's placement, held by make
       floorplan-check-top, and the scan shift simulation through every
       chain (make check-scan)
   * - S4
     - The partition's bench kills 15 of 30 mutants, against a bar of 26.
       13 of the survivors sit in the matched filter's carry-save tree,
       whose upper bits only full-scale sums reach.
     - serious
     - Six full-scale cases from the reference model drive the samples to
       both ends of their range and the matched-filter and coherent sums to
       their extremes (commit 543f4ac). The partition's bench adds the
       sample-reset and overflow runs, and its mutants run in CI.
     - The mutants check of the partition's whole run at commit 543f4ac:
       30 of 30 caught, SIGNOFF PASS (runs/signoff.csv)
   * - S5
     - The sequencer's if/else-if chains left the acknowledge flag, the
       group and symbol counters, the window index and the first flag
       without a value on some branches. The top's equivalence reference
       then held five unknown constants, which let an unknown RTL value
       stand for any value.
     - moderate
     - Each of them takes an explicit next value with its held value as
       default (commit a6eef9f), so the reference has no unknown constant.
     - The top's equivalence job (make equiv-top) on the netlist of the
       current RTL
   * - S6
     - The top's sign-off configuration left the kit's extra DRC rules out
       of its runs, because they take over an hour on the die, so the top's
       DRC passed without them, where the requirements apply the kit's decks
       unchanged.
     - serious
     - The top's whole runs keep the extra rules, with the tools' time
       limits raised eight times. A release run of over 10,000 cells leaves
       them out by the sign-off command's own rule.
     - The top's whole run at commit a22214f: DRC with the extra rules, 862
       rules, no marker, in 10,103 s; SIGNOFF PASS
   * - S7
     - The routed top at BEAMS 8 misses hold by up to 0.056 ns on eight
       scan-shift links (transport registers after the magnitude bank), and
       the flow has no stage after routing to repair them without rebuilding
       the layout.
     - moderate
     - A scripted ECO stage on the routed database of each level, with its
       own build folder (commit 7023216), sizes, buffers and adds hold cells
       with incremental routing, and its netlist goes through the cell-list
       check and the equivalence proof. In top-b8-route-4 it repaired 352
       fast hold misses with 2,995 cells.
     - The ECO stage's run record, and hold at both corners in the top's
       whole sign-off run after it
   * - S8
     - An IR analysis fed over every TopMetal1 strap, as the partition's
       was (0.10% in route-5), assumes supply where the chip has none, since
       the chip feeds the grid only where its TopMetal2 rails cross. The
       top's figure (0.123% in top-route-11) also left out the partition's
       drop, which adds to it.
     - moderate
     - The top's analysis is fed only at the chip's TopMetal2 crossings, in
       the pattern that the integration notes state, and the partition's
       drop is added to the top's for the 3% limit (commit 7f4a771).
     - make check-ir on the whole runs at commits 543f4ac (partition) and
       a22214f (top): 0.207% on VDD
       and 0.261% on VSS for both levels together

4 Detection interrupt of release 1.1
====================================

The detection interrupt that release 1.1 adds as an ECO crosses the status
crossing, so it was reviewed as the plan was. The review had the
requirements, the specification, the interface specification and the RTL
patch, and worked cases through them in zero-delay simulations of the status
crossing, the registers and the configuration crossing at 140 and 60 MHz
with random clock phases. The detection event, its hold in the core, the
read-back of CTRL[3] and STATUS[4], the revision 0x02 and the one-cycle irq
held, and no detection was lost while both domains ran. The findings, with
their fixes, are given in the following table. None needed a change of the
RTL patch.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A detection placed in the cycle of a W1C write to DETECTED reaches
       the fabric 5.7 to 11.9 fabric cycles later, so the read behind the
       write returns 0 and the bit is set again afterwards. The text
       decided only the internal capture cycle, which no port shows.
     - moderate
     - The interface specification, section 7, states the outcome against
       the result's load onto the link: set again within 16 fabric cycles
       for a result loaded at most 4 cycles before the write, cleared for
       one over 16 cycles before, the order free in between.
     - Bench run window1, its W1C burst (verification plan, section 8)
   * - E2
     - Detections in consecutive windows cannot meet a busy crossing while
       both domains run, since results are at least 53 fabric cycles apart
       and a snapshot takes about 9, so the case could not be built from the
       text.
     - moderate
     - Section 6.4 says detections wait together only while the fabric is
       held in reset or its clock is slow or stopped, and gives the outcome:
       DETECTED set once within 20 fabric cycles, cleared for good by a W1C.
     - Bench run slow_clocks with the fabric at 250 ns (verification plan,
       section 8)
   * - E3
     - A core_rst_n pulse shorter than about 22 ns lets the core load a new
       snapshot while the fabric still captures the old one: 40 of 720
       simulated detections were lost, and pulses of 14.5 to 18.5 ns changed
       the snapshot inside the capture cycle. Release 1.0 has the same
       hazard for its counters and events.
     - moderate
     - core_rst_n must stay low for at least 100 ns, stated in the
       integration notes (section 5) and the specification (section 8). The
       RTL is unchanged, so that release 1.0 and 1.1 behave alike.
     - Not simulated in the bench, whose resets are longer; reset width is
       a rule for chip integration
   * - E4
     - The first STATUS read after a fabric reset returns 0x00000008
       (CONFIG_PENDING), while the register map gave 0 and the new text said
       that every STATUS bit returns to 0.
     - moderate
     - The register map gives STATUS a reset value of 0x8, and section 6.4
       names the bits that return to 0.
     - Bench run reset_fabric, its first access after the reset
   * - E5
     - A fabric reset in mid-traffic can capture a snapshot again after the
       reset, so a detection from 4 to 13 fabric cycles before the reset
       can set DETECTED both before and after it; the text did not decide
       this, and a detection held through the reset arrived 14.5 to 15.8
       cycles after release, not a few.
     - moderate
     - Section 6.4 gives the spans: no second delivery for a result loaded
       over 16 fabric cycles before the reset, delivery by 20 cycles after
       release for a later one, the order free in between.
     - Bench run reset_fabric
   * - E6
     - The figures "about 20" and "about 25 fabric cycles" were not bounds
       that a bench can check, and counted from an internal event. The
       worst case measured from the event to DETECTED was 11.9 cycles.
     - minor
     - Section 6.4 bounds DETECTED at 16 fabric cycles after the result's
       load onto the link.
     - The DETECTED model of every bench run, which allows 45 fabric
       cycles, looser than the bound (verification plan, section 8)
   * - E7
     - After a sample or core reset, the first access was said to return
       the registers unchanged, but STATUS and the counters can change then,
       from a window that completes despite a sample reset or from RUNNING.
     - minor
     - Section 6.4 limits the statement to CTRL to LEAD_SPAN and says that
       the snapshot copies follow the snapshots.
     - Bench runs reset_core and reset_sample, their first accesses after
       the reset
   * - E8
     - The specification's section 8 listed the event bits without the
       detection, and said that an event is cleared in the core only on the
       acknowledge, where the RTL clears it on the snapshot's load.
     - minor
     - Section 8 lists the detection and describes the hold as the RTL has
       it.
     - Review of the text only

5 Area derivative of release 1.2
================================

Release 1.2 shapes the partitions for a die of at most 6.8 mm2 and lays
out both levels again (run record of release 1.2, sections 1 to 3). The
derivation was reviewed before the layout runs that the record keeps. The
review had the requirements, the specification and integration notes of
release 1.1, the derivation, the settings and the floorplan, grid, tree,
scan and ECO scripts of both levels, and the code mask copy with its use in
the top. It recomputed the outline, the strip, the top's utilization, the
west pin spread, the TopMetal1 pitch and the TopMetal2 feed points, traced
the sequencer cycle by cycle from a start to the first accumulated read,
and read the outputs of one partition layout and two trial top layouts. It
ran the project's receiver-wire, hold-share and feed-point scripts on
copies of their DEF files, and no layout, sign-off or simulation. The code
mask copy was found correct: the masks change only on a start and reach the
partition's input register 3 cycles later, while the first read waits for
FIFOs that are empty at every start, and the fill symbol is never
accumulated or streamed. The outline, the strap pitch, the feed points and
the west pin order gave no fault. The findings, with their fixes, are
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - With the margin row open for 113 um under each bus and no fence,
       placement put 37 cells of other nets there (the irq output buffer,
       three reset port buffers, u_result_link.drop_event, 27 repair
       buffers), and the port buffer of rx3_data[23] was legalized to
       (4308.96, 136.08), east of u_channel3. The receiver-wire check failed
       on that layout (7.68 um outside, 150.7 um of wire).
     - serious
     - The open part under each bus is an exclusive fence, and the bus's
       port buffers are added to it below their own pins after they are
       inserted (flow/acq_top_place.tcl).
     - make check-rx-wires on every top layout (run record, section 4)
   * - A2
     - The strip check counts 1,851,900 um2 of own area at 55%, but region
       boxes and the removed edge row take 246,774 um2, most of it the west
       column, whose own cells fill 6.85%. Placement sees 58.9% and raises
       its density target to 0.59. A trial top ended at +0.048 ns of setup
       in the beam bank, against the goal of +0.234 ns.
     - moderate
     - Not changed: the die limit is a target of the release and the west
       column is kept for the pin wires. The top's setup is judged against
       its goal at sign-off, and a miss is listed with its cause.
     - Setup goal of the top's sign-off (run record, section 5)
   * - A3
     - The ECO stage's hold margin of 0.01 ns did not hold the 2.0% goal:
       in a trial top, 170 ends failed hold before repair and the stage
       added 1,363 cells (2.88% in all).
     - moderate
     - The repair pads every end that meets a margin of 0 or more
       narrowly. The ECO stage's margin is -0.001 ns, so that only failing
       ends are repaired, over the constraints' 50 ps: on the same layout
       it added 187 cells (1.66% in all).
     - make check-hold-share with the release's bars; hold at sign-off
   * - A4
     - Sign-off gained 0.03 ns of hold over the ECO stage at the top but
       only 0.013 ns in the partition, and flat timing of release 1.0 found
       the receiver inputs 0.098 ns shorter in hold than the top saw through
       the partition's timing view. A partition input left at the ECO
       stage's margin could fail flat timing.
     - moderate
     - The clock pins of the partitions keep the SRAMs' extra 0.10 ns of
       hold uncertainty in the tree and ECO stages' hold repair. Flat
       timing of top-7 still missed hold by 0.036 ns, on scan_in to the
       first flops of the top's own chains. From top-9 on, the partitions'
       clock pins and the clock pins of those first flops keep 0.15 ns of
       hold margin (flow/hold_margins.tcl), and flat timing passes with
       +0.013 ns (run record, section 4).
     - make check-flat, both modes, fast corner
   * - A5
     - Stitching each clock net's flops in one serpentine over the whole
       die gave the top's 11 core chains 547 mm of links, 198 of them over
       500 um and up to 4,860 um, against about 202 mm in release 1.0.
     - minor
     - Chains follow the clock nets only within tiles of 200 um, taken in
       a serpentine order, so a link between nets stays inside a tile or
       crosses to the next.
     - Chain runs printed by the scan stitch; make check-scan
   * - A6
     - The rule that keeps a synchronizer's first stage off a chain's end
       swapped only the last two flops, and the order holds adjacent first
       stages (three in a row in a partition chain).
     - minor
     - The last flop of the chain that is no first stage moves to its
       end.
     - The crossings check of sign-off
   * - A7
     - Figures of the derivation were not those of the release 1.2
       floorplan (the top's cells at 52.5% instead of 53.3%, the pins'
       span), and a wider west column is limited by the strip check, not by
       the die limit.
     - minor
     - The derivation takes its figures from the outline reports of the
       floorplans.
     - Run record of release 1.2, section 2

6 Power recovery of release 1.3
================================

Release 1.3 recovers power on release 1.2's outline (Release 1.3: power
recovery, sections 1, 2 and 4). Its changes were reviewed before its layout
runs. The review had the requirements, the specification, the interface
specification, the targets of release 1.3, the breakdown and estimate of
the run record (section 3 was not yet written), and the changes: the
accumulator without a write on a window's last symbol with section 4.3 of
the specification, the banked delay line, the partition kept at release
1.2's 304 rows, the electrical limits of the constraints, and the clock
gate copies and scan enable tree of the tree change. It recomputed the
estimate's savings and goals from the breakdown, and traced windows of 1
and 16 symbols, a restart, a stop, each reset alone and the first cycle
after it, scan shift and capture, and the FIFO crossing through both
partition changes. It compared the banked delay line cycle by cycle with
release 1.2's over three seeds of 200,000 cycles with random stalls,
bursts and resets of the new line alone, and found no difference in the
taps after 121 shifts (a planted fault, bank 3's oldest beat taken from
bank 2, gave 49,663 differences). It ran the sign-off's crossings check on
a trial partition layout of the banked delay line, its mutants check on
the RTL with both partition changes, and its equivalence, structure and
crossings checks on release 1.2's placed partition with its clock gates
split as the tree change splits them. It ran short scripts in the flow's
timer on release 1.2's databases and on the trial top layout of the tree
change, and compared the constraints' table of load limits with the
Liberty limit of every cell. It ran no layout, power analysis, flat timing
or whole sign-off. The power, setup and hold figures of the trial runs
were read from their reports, and the own tests beside the locked bench
were not read. The following were found correct. Without the last
symbol's write, no window length, restart, stop or reset reads a sum that
was not written in the same window, and a window of one symbol leaves the
SRAMs idle. The savings of 19.5 and 12.5 mW (44.6 mW at one symbol, 5.4
mW at sixteen), of 51 and 67 mW for two and four banks, and the partition
goal of 53.0 mW, which with a top of 46.0 mW makes the block's 258.0 mW,
come out of the breakdown as stated. The banked line's taps equal release
1.2's bit for bit once the fill symbol has passed, so the latency stays 10
cycles. Every bank gate's test enable is scan_en, a capture clocks at most
one bank, and the bank counter's start value does not matter after a
fill. The outline keeps its width from the die limit and its height from
the fixed row count. The constraints' load table matches the Liberty limit
of every approved cell at all three corners. Split clock gates pass the
equivalence, structure and crossings checks. The findings, with their
fixes, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The banked delay line writes each FIFO word into the first
       register of one of four banks (u_delay_line.g_slot[0] to [3].beat),
       but the partition's crossing entry for the FIFO memory still names
       u_delay_line.beat. The sign-off's crossings check on the trial
       partition layout fails with 1,536 crossings that no entry lists
       (u_fifo.memory[9][9] on sample_clk to u_delay_line.g_slot[3].beat[9]
       on core_clk), and the listed entry matches nothing.
     - moderate
     - The entry's destination names the banks
       (u_delay_line.g_slot[*].beat). Its reason stands, because a word
       still reaches a bank only on the common read strobe.
     - Crossings check of the partition's whole sign-off run
   * - B2
     - Sections 4.2 and 4.3 of the run record set the partition's
       estimate and goal from two banks (12.7 mW, +15,700 um2), but the
       delay line is built with four banks and four-way selects. Its
       trial partition starts at 361,900 um2 of cells (55.0% of the core)
       and ends at 403,405 um2, 45,388 um2 over r12-ch-6.
     - minor
     - The record gives four banks, their area and their estimate (18.2
       mW a partition), and states that the goals were set from two
       banks. The goal of 53.0 mW stands.
     - Power at placement and global route in the layout runs, and the
       partition's power goal at sign-off
   * - B3
     - The specification (section 10.4) and the gated register require
       every clock gate enable to be a flop output, but each bank gate
       takes the strobe ANDed with a decode of the bank counter. The
       latch in the gate keeps this safe, so only the stated rule is
       broken.
     - minor
     - The specification (section 10.4) names the exception and its
       reason: the gate's latch holds an enable of one gate of flop
       outputs through the high phase.
     - Gating setup and hold in the slack check of the partition's
       sign-off
   * - B4
     - The mutants check on the RTL with both partition changes catches
       29 of 30 (release 1.2: 30 of 30). The survivor is
       'add_write && !add_stream' stuck at 1 in the logic of
       u_accumulator.write_enable, which writes sums that are never read.
       No port shows such a write, so the locked bench cannot catch it.
       The bars (26 of 30, 14 of 20) still hold.
     - minor
     - None in the RTL. The run record lists the survivor with its
       reason. The SRAM access check beside the locked bench counts the
       writes of each window and catches this fault.
     - make check-sram-writes, and the mutants check at sign-off
   * - B5
     - Section 4.3 of the run record gives a block of about 220 to 225 mW
       (22 to 23% below release 1.2). Its own figures give 4 x (60.64 -
       12.75 - 4.88) + 44.52 = 216.6 mW as sign-off counts the SRAMs and
       223.6 mW by access energy, 22 to 25% below. Measure T2 and section
       4.2 refer to a section 5 that the record does not have.
     - minor
     - The range is corrected (about 218 to 225 mW with two banks), and
       T2 is given with its measured cost in section 4.2 of the record.
     - Run record of release 1.3, section 4
   * - B6
     - The banked delay line starts the partition at 55.0% (361,900 +
       288,800 um2 over 1,182,582 um2 of core), while the specification's
       budget table (section 11) still gives at most 52%. The floorplan
       now stops only above 62%, the top of the placed band, while
       release 1.2 and the trial both rose about 2 points by placement
       (51.9 to 53.8% and 55.0 to 57.2%). A netlist starting between
       about 60% and 62% passes the floorplan and fails the placed check.
     - minor
     - The specification (sections 10.1 and 11) states that release 1.3
       keeps release 1.2's 304 rows and starts at about 55%, and the
       floorplan stops above a start of 60%.
     - make floorplan-check in CI, and the outline report of the
       floorplan
   * - B7
     - The constraints set each load limit on the output pins of the
       cells present when they are read, and the flow's timer does not
       apply the cell-wide setting to a cell added later. On r12-ch-6's ECO database, an existing buf_2 is
       held to 540 fF, but a buf_2 added after the constraints were read
       is held to 600 fF, and so is a buf_8 sized down to buf_2. A buf_2
       sized up to buf_8 keeps 540 fF, where 2,160 fF holds. Sign-off
       reads the constraints on the final netlist and holds every buf_2
       to 540 fF. The ECO stage's design repair runs after its last read
       of the constraints and is not repeated (in r12-top-9 it added three
       buf_8 and sized one cell), so a cell that it adds or sizes with a
       load between 90% and 100% of the limit passes the flow and fails
       the electrical check.
     - moderate
     - The ECO stage reads the constraints again after its repairs and
       runs design repair once more (the 'limits' line of its summary;
       three cells added on the first layout of release 1.3).
     - The ECO stage's limit report after its last read of the
       constraints, and the electrical check at sign-off
   * - B8
     - The SRAM inputs keep their own Liberty slew limit (0.5952 ns at the
       slow corner, 0.476 ns at the typical one) at 100%, since the
       constraints cannot set a slew limit on pins. An address pin at 0.58
       ns passes sign-off with 2.5% of the limit in hand. Release 1.2's
       worst is 0.312 ns, so no layout fails now.
     - minor
     - None in the constraints, whose comment states the exception. The
       run record's target states it with its figure.
     - Electrical check at sign-off, at the SRAM's own limit
   * - B9
     - Measure T2 is listed as made with about 2 mW saved and a shorter
       clock path for the beam bank. In the first trial run of the tree
       change, the top's clock power rose from 11.08 to 12.58 mW and its
       own power from 44.52 to 45.14 mW, because the free clock now runs
       out to every gate copy. The insertion delay stayed at 3.43 ns, and
       setup at the ECO stage came to +0.256 ns (release 1.2: +0.273 ns).
       The hold cells fell from 1,132 to 257.
     - moderate
     - The record gives T2's measured cost and keeps it, at the top only,
       for the hold cells. A shorter clock path for the beam bank is
       still open (release notes, open items).
     - Power and setup of the top in the layout runs, and the top's
       setup and power goals at sign-off
   * - B10
     - The scan enable tree built at placement does not last. On the
       trial top, it held 1,629 buffers and no inverter at placement. The
       tree stage's setup repair removed 2,134 buffers, 358 of them from
       this tree, and the stage left it with 1,986 cells, 675 of them
       inverters (1.17 ns on the estimate). The ECO stage ended at 2.218 ns on the test enable of
       u_detector.u_peak_tracker.u_running's gate, which the tree builder
       had moved 1.5 mm, and 1.467 ns on a flop of u_magnitude. Holding
       the gates in place cures the first pin only.
     - minor
     - The tree's cells are kept from the tree stage's repairs
       (dont_touch until its hold repair ends). On the first layout of
       release 1.3 the tree's nets reach 0.463 ns at placement and after
       the ECO stage, on the placement estimate.
     - Scan enable lines of each stage's report, and the electrical check
       in shift mode at sign-off

7 Speed grade of release 1.4
============================

Release 1.4 runs the core clock at 166.4 MHz (6.010 ns) on release 1.3's
outline (Release 1.4: 166.4 MHz speed grade, sections 1 to 4). Its plan was
reviewed before the layout runs that carry its RTL changes. The review had
the requirements, the specification, the interface specification, the
integration notes, the failing-path tables of release 1.3 at 6.010 ns, the
planned fixes with their estimates, and the record of the locked bench's
runs at 6.010 ns with its period sweep. It worked through the RTL and the
constraints a window of 1 and of 16 symbols, a restart mid-window, a stop,
the sample FIFO at its read threshold with the core 1.33 times faster than
the beats, scan shift and capture, each reset alone with an access in the
first cycle after it, every crossing bound of one core period, the latency
of 10 cycles, DETECTED within 16 fabric cycles, the result link's budgets
and the SRAM read access at the new period. It read the bench's debug
traces of the two failing runs. It ran no simulation, layout or sign-off
of its own. The retiming of section 4 of the run record was reviewed as
planned, since its patch was not yet written, and the beam bank's change
was reviewed again once written, before the layout that carries it was
signed off. That second review compared the changed beam bank with
release 1.3's cycle by cycle at every BEAMS value from 4 to 12, with
random gaps in stream_valid, restarts, core resets in mid-stream and
inputs at full scale, 159,469 rows each, and with the test enable on for
30% of cycles at BEAMS 4, 6, 8 and 12, and found no difference. It checked
that I + Q and Q - I of two 12-bit values fit 13 bits, that every bit
that the pair sums drop is zero for every weight, that the pre-added sums
and the lanes load through one clock gate together, so that a stale sum
never reaches an output, and that the latency stays three register
stages. A bounded proof of the data path did not finish within 800 s and
is not relied on. It found no fault.

The following were found correct. The FIFO's threshold of 5 covers the
flag loop at any clock ratio, a word is read at least 5 core cycles (30 ns)
after its synchronized write pointer covers it, and the start loop of 6 to
7 core cycles (36.1 to 42.1 ns) leaves at most about 12 beats seen by the
write side against 16 entries. Every crossing bound of 6.010 ns is a
correct bound (the read Gray pointer's source now runs at 6.010 ns, so
its successive changes cannot overlap), and no logic assumes the core
slower than another clock. A restart whose write pointer wraps through 0
just before the stop may start the sequencer 2 to 3 cycles early, which
issues no read. Each reset alone keeps its margin: after a core reset the
block's ahb_hreadyout stays 1 and a new snapshot loads about 30 ns after
release, within the 100 ns minimum pulse. DETECTED sets within about 13.5
fabric cycles in the worst case (about 14 at 7.142 ns). The result
outputs keep about +0.49 ns inside the block against the 3.6 ns budget.
The SRAM read register keeps about +0.9 ns at the slow corner with the
macro clock 0.8 ns ahead, and about +0.1 ns without that lead, so the lead
must stay. The diagnosis of the bench's two failures is right: in
reset_core the bench's second slave holds ahb_hready low while
ahb_hreadyout is 1, and in slow_clocks the W1C and the capture meet at
66,938.532 ns, where the event wins as the interface specification
(section 7) gives. The findings, with their fixes, are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The partition's constraints set every core port to half of 6.010
       ns (3.005 ns in and out), but its sign-off configuration still
       asked for at least 3.571 ns, half of 7.142 ns. The sign-off's sdc
       check fails a port budget easier than the configured one, so the
       input and output delays of read_strobe, read_group, acc_*,
       fifo_flush, the code masks, fifo_ready, fifo_idle, fifo_error and
       stream_* would fail, and the integration notes still gave the
       partition's views as closed to 3.571 ns.
     - moderate
     - The configuration gives the partition's ports half of their
       clock's period (input_pct and output_pct of 50), as the
       constraints do, and the integration notes give 3.005 ns.
     - Sign-off sdc check of the partition (21 of 21 items on the
       layout of run r14-1), and the whole runs
   * - C2
     - At 6.010 ns the locked bench fails reset_core and slow_clocks on
       unchanged RTL, so no sign-off bench at the release's period
       passes. With the design descriptions at 7.142 ns, the sign-off's
       bench, gate simulation, coverage and mutants run at 7.142 ns and
       only the power workload at 6.010 ns, and at 6.010 ns reset_core
       stops at its first-access check, so its later checks (irq across a
       core reset, a detection after it) are not judged there. A retiming
       that moves the bench's random draws can fail reset_sample the same
       way, as the sweep shows at 64 of 141 periods.
     - moderate
     - None in the design: the RTL meets the specification in both runs.
       The bench's first-access check must count the block's waits
       (ahb_hreadyout low) rather than the bus's, its slow-clock check
       must accept irq held high through a capture that meets a W1C, and
       the design descriptions then return to 6.010 ns. Open until the
       locked bench is mended.
     - make check-bench-period (10 of 12 at 6.010 ns, listed), and the
       sign-off's bench at 7.142 ns
   * - C3
     - The documents still gave figures that are wrong at 6.010 ns:
       140 MHz, results 53 fabric cycles apart (124 core cycles are now
       745.2 ns, 44.7 fabric cycles), the reset ports bounded by 7.142 ns,
       reads on 89% of core cycles (now 75%), a start loop of 42.9 to
       50.0 ns, and the SRAM budget of 7.142 ns. The partition's
       constraints still claimed 1.6 ns of margin for the top's wire.
     - minor
     - Corrected in the documents and the constraints' comment of
       release 1.4.
     - Review of the documents at the release commit

8 Clock trunk, spare cells and bench of release 1.5
===================================================

Release 1.5 lays release 1.4 out again with a clock trunk at the top,
spare cells at both levels and the top-level bench mended for 6.010 ns
(Release 1.5: clock trunk, spare cells and the bench at 166.4 MHz,
sections 1 to 5). Its plan and its first layouts were reviewed by a
reviewer who had no part in them, with the requirements, the
specification, the interface specification, the plan, the trunk, tree,
gate, spare, placement, scan and hold scripts, the constraints, both
sign-off configurations, the bench's change with its three fault patches,
and the summaries of the layouts as they stood. The review worked through
the partitions' clock pins against their own insertion and their hold at
the fast corner, scan shift on the new tree, the gate copies and gate
taps, the spare cells in equivalence, scan, power, the cell list and fill,
and the mended bench against the interface specification. It started no
timing session, simulation or sign-off run of its own. The bench's three
changes against release 1.4's copy (git diff f3e2645 -- tb/acq_top_tb.sv)
are listed as D1 to D3, with their lines in release 1.4's and release
1.5's copies.

The following were found correct. Counting only the block's own
ahb_hreadyout still fails the fault that adds a wait after a core reset,
the record of irq held through a W1C still fails the fault in which a W1C
beats the captured event, and a drop or FIFO error that holds irq high
through a W1C is caught by the final irq check. The findings are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - D1
     - At 6.010 ns the first-access checks after a core, a sample and a
       fabric reset counted every edge at which the bus's ahb_hready was
       low. The bench ANDs its second slave's ready into ahb_hready, so
       reset_core failed with "first access after a core reset waited 2
       and 0 cycles" while the block's ahb_hreadyout stayed 1.
     - moderate
     - The bus master samples ahb_hreadyout beside ahb_hready and counts
       a wait only where ahb_hreadyout was low (lines 723, 747 and 842 to
       858, now 737, 762 and 869 to 888). The three first-access checks
       (1679 to 1684, 2314 to 2316, 2455 to 2459, now 1723 to 1728, 2367
       to 2369, 2508 to 2512) read these counts.
     - make check-bench-period, 12 of 12 at 6.010 ns; make
       check-bench-faults, core_reset_wait caught by reset_core
   * - D2
     - At 6.010 ns in slow_clocks a W1C of DETECTED took effect at the
       edge that captured a detection. The event wins (interface
       specification, section 7), so DETECTED and irq stay high, but the
       bench demanded an irq rise and failed with "detection at 65717.581
       ns raised no irq".
     - moderate
     - A W1C met while irq is high, with irq still high two falling edges
       later, is recorded as a hold (lines 682 to 687 and 789 to 797, now
       692 to 700 and 804 to 825). The slow-clock check counts a hold like
       a rise and still fails a detection with neither (2228 to 2280, now
       2272 to 2333).
     - make check-bench-faults, irq_dropped caught by slow_clocks
   * - D3
     - The bench allowed 45 fabric cycles from a detection to DETECTED and
       irq, where the interface specification (section 6.4) gives 16
       after the result's load and 20 after a fabric release.
     - minor
     - The bench's own bounds of 16 and 20 cycles replace the package's
       45 wherever it bounded DETECTED or irq (444 to 446, now 445 to
       456, and the uses listed in the bench's run record), irq with 17.5
       cycles, and a STATUS poll fails when a read begun after the bound
       misses DETECTED (new, 1054 to 1066).
     - make check-bench-faults: detected_late, DETECTED four cycles late,
       is not caught and stays a listed miss (section 8 of the
       verification plan)
   * - T1
     - The tree stage's step that hangs a partition's clock buffer higher
       for hold asks for a driver named clkbuf*. With the trunk, each
       partition's core_clk pin is driven by clock_partition_0 to 3, so
       the step left without a step or a message, while its comment said
       that it acted on both clocks.
     - minor
     - The step runs on the sample clock alone, and its comment says that
       the core inputs' hold is repaired with the partitions' own hold
       margin of 0.15 ns.
     - The tree stage's summary; sign-off hold at both levels and flat
   * - T2
     - The target of at most 0.40 ns of unshared clock path on the worst
       path of every top register group cannot be met by the trunk as
       planned. A tap's own tree with a gate is about 0.8 ns deep, and the
       top's worst path after the ECO stage parted at the trunk's root
       with 1.457 and 1.270 ns on its two sides.
     - moderate
     - None in this release. The target is kept, its misses are listed
       with the best figures in the run record, and what would meet it
       (each module's registers under one node of the trunk, by placement)
       is given there.
     - make study-clock on the final layouts
   * - T3
     - The specification stated partition pin arrivals of 0.6 to 1.25 ns
       and partition registers of 2.2 to 2.9 ns, about as late as the top.
       The layout gave 0.49 to 1.42 ns at the pins and a partition
       insertion of 1.68 ns, not 1.61, so the east partition's registers
       arrive at about 3.1 ns, after the top's latest register.
     - minor
     - The specification (section 10.2) gives the built figures. The east
       partition's floor of about 2.9 to 3.1 ns is stated as such.
     - make study-clock and make check-flat on the final layouts
   * - T4
     - The plan's estimate of the taps' arrival counted the tap twice:
       the taps are the tree's third level, and they were reached at
       1.39 ns, not the 1.7 ns from which the plan's register estimates
       were built.
     - minor
     - The run record's estimate (section 3) counts three levels with the
       taps among them.
     - None beyond the document
   * - T5
     - The specification (section 10.4) still said that all flops are
       scan flops, with 10,263 core flops at the top in chains of 933,
       where the placed top has 10,087 in eleven chains of 917, and each
       level carries spare flops outside every chain. Section 10.2 spoke
       of 252 gate copies where the layout has fewer.
     - minor
     - Both sections give release 1.5's figures, and the spare flops are
       named as non-scan flops outside the chains.
     - The placement stage's chain report and make floorplan-check
   * - T6
     - The bench takes the later of the load plus 16 cycles and the
       release plus 20 as the bound of DETECTED, so a detection loaded 2
       cycles after a fabric release may set DETECTED 18 cycles after its
       load and pass, where section 6.4 of the interface specification
       bounds it at 16. That section's fabric reset row can be read either
       way.
     - minor
     - Open. The bench of this release keeps the later bound, and the
       row is left to the next change of the bench or of the interface
       specification.
     - A fault patch that delays DETECTED only near a fabric release
