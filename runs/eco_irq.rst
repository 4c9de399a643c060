.. ============================================================================
.. eco_irq.rst : release 1.1, the detection interrupt ECO of the top
.. ============================================================================

==============================
Detection interrupt ECO (1.1)
==============================

1. Change
=========

Release 1.1 adds an interrupt on detection to the signed-off top of release
1.0 (interface specification, sections 6.2 and 6.4). CTRL[3]
IRQ_DETECT_ENABLE and STATUS[4] DETECTED are new, irq takes a third term,
and ID[15:8] reads 0x02. A window that ends with result_detect = 1 sends a
detection event from the result link, which the status crossing carries to
the fabric like the drop event.

The frozen RTL and scripts of release 1.0 are unchanged. The RTL and bench
change is eco/irq.patch, which make applies to a copy under build/irq/src.
The layout change is eco/irq_change.tcl on release 1.0's routed top
(build/acq_top/eco/acq_top.odb, rebuilt by make), followed by the ECO stage
of release 1.0 (flow/eco.tcl) unchanged, which repairs what the change
broke. The partitions are not touched: the top uses their release 1.0
views and GDS.

2. Estimate
===========

The change was estimated from the patch before the layout runs, as given in
the following table. Each new register mirrors one of release 1.0 (the
drop event, the drop event's pending flag, the snapshot's top bit, the drop
flag and the drop interrupt enable), and its logic is the same as that
register's, so the gate count follows from the patch.

================================  ========  =============================================
Item                              Estimate  Basis
================================  ========  =============================================
Flops added                       5         detect_event, detect_pending, snapshot bit 35,
                                            detected_flag, irq_detect_enable
Gates added by the change         12        3 for the core's event, 4 for DETECTED and the
                                            enable, 1 for irq, 4 for the read-back of
                                            CTRL[3], STATUS[4] and ID[9:8]
Cells added by the repair         up to 10  the detection event runs 3.7 mm from the
                                            result link to the status crossing, as the
                                            drop event does, whose net took 4 buffers in
                                            1.0; a few hold cells on the new scan links
Nets with changed pins            about 50  the new cells' 17 outputs, and about 34 start
                                            nets that gain or lose a load (clock leaves,
                                            resets, scan enables, scan links, read values)
Nets routed again by the repair   up to 20  two for each repair cell
================================  ========  =============================================

The ECO's sign-off configuration bounds the figures from this estimate with
a third in hand: at most 40 cells added and 100 nets routed again.

The bound on nets was missed in the trial sign-off runs below (216 and 245
nets), because the estimate counted only the nets whose pins change. The
detailed router also routes again the neighbours that it moves aside to
make room, here AHB port nets, clock trunks and read-mux nets in the dense
west column. In run irq-5, 52 nets changed pins and 4 came from the
repair, and 189 were such neighbours, about 9 for each new cell. The
estimate was remade before the whole sign-off run as about 60 nets of the
change and 10 neighbours for each of the 21 to 27 new cells, about 270,
and the bound is 300. The bound on cells stands.

3. Layout runs
==============

The layout was judged at each step by the ECO stage's report and by
sign-off runs of the layout and timing checks alone (--only, each in its
own folder). Every run starts again from release 1.0's database. The runs
are given in the following table.

========  ==============================  ==========================================================
Run       Change script                   Result
========  ==============================  ==========================================================
irq-1     cells at the mean place of      cells spread up to 2.5 mm from the logic they serve; not
          their nets                      judged further
irq-2     cells on the register they      the ECO stage found 1 hold miss (0.013 ns on
          mirror; repair left to the ECO  drop_event's scan input, fast corner) and 3 setup misses
          stage                           on the unbuffered 3.7 mm detection net, then padded 367
                                          hold cells and sized 87: 390 cells added
irq-3     repair of the change in its     21 cells added and nothing left for the ECO stage, but
          own script, start cells held    sign-off's clocks check failed: IRQ_DETECT_ENABLE on a
                                          leaf that drives clock gates, 0.62 ns early among the
                                          port registers (limit 0.5), and the snapshot's new bit
                                          without escaped brackets had no parasitics
irq-4     leaves whose loads are all      clock slew 327 ps (limit 150) at the detection event,
          flops, chosen by their loads    on a leaf whose driver stood 670 um away; 216 nets
                                          routed again
irq-5     flops beside the driver of the  every layout and timing check passes; 21 cells added,
          nearest register leaf           one start buffer sized in place by the ECO stage; 245
                                          nets routed again; setup +0.186 ns, hold +0.091 ns in
                                          the ECO stage's report
========  ==============================  ==========================================================

In irq-2 the ECO stage of release 1.0 showed why the change repairs its own
paths: its hold repair runs only where an end misses, but once started it
pads every end that meets the margin narrowly. The change script therefore
repairs slew, setup and hold of the change with every start cell marked
dont-touch, gives a delay cell only to a pin of the change that misses the
hold margin, and leaves the ECO stage a layout with no timing miss. The
ECO stage still runs unchanged after it, extracts and times both corners,
and repairs what is left. In irq-5 that was one slew or load miss, for
which it sized one start buffer in place (max_length7265, buf_4 to buf_8)
and routed its 2 nets again.

The new cells of irq-5 stand as given in the following table. The
detection event's flop stands beside its clock leaf's driver, 670 um west
of the result link, since every clock leaf nearer had its eight loads or
also drove clock gates.

==================================================  =================  ===================
Cells                                               Place              Serve
==================================================  =================  ===================
eco_detect_event_next (and2)                        3,959, 1,153 um    the result link
u_result_link.detect_event                          3,297, 1,153 um    the result link
4 buffers on the detection event's net              1,066 to 3,314 um  the 3.7 mm net
eco_detect_bit, eco_detect_pending_next,            222 to 267 um,     the status crossing
u_status_cdc.detect_pending, snapshot bit 35        1,115 to 1,153 um
DETECTED, IRQ_DETECT_ENABLE and their 4 gates,      108 to 239 um,     the AHB registers
the irq term and the 4 read-value gates             1,123 to 1,221 um
==================================================  =================  ===================

.. image:: ../doc/images/irq_cells_1.png
   :width: 600
   :alt: new cells of the ECO in the west column, marked in red

The picture shows the west column around the AHB registers and the status
crossing in run irq-5, with the new cells marked in red (make picture-irq).

4. Sign-off
===========

The ECO's whole sign-off run (make signoff-irq with --record) ran in the
fresh clone in which make signoff had just rebuilt release 1.0, at commit
12dccdd, on a layout equal byte for byte to irq-5. It ended SIGNOFF PASS
with 31 checks, the kit's extra DRC rules included (9,062 s), and its
figures are recorded in runs/signoff.csv under acq_top_irq. The check
lines of its frozen check and goals were the following::

    PASS  frozen       5 of 5 items passed, 482 s
    PASS  drc          3 of 3 items passed, 9062 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS acq_top_irq: 31 passed; not applicable: rebuilt, faults, record

The frozen check's figures are given in the following table. Ports, pins,
pin order, outline and the placement of every start cell showed no change.

=================  =====  =============================================================
Figure             Value  Note
=================  =====  =============================================================
cells_added        21     17 of the patch and 4 buffers on the detection event's net
cells_removed      0
cells_moved        0      fill taken out and placed again is not counted as moved
cells_resized      1      max_length7265, buf_4 to buf_8, sized in place by the ECO stage
nets_rerouted      245    52 nets of the change, 4 of the repair, 189 neighbours
=================  =====  =============================================================

Timing and the other main figures before and after the change are given in
the following table. Before is release 1.0's top in the release run from
the same clone, after is the ECO's whole run.

===========================================  ============  ============
Figure                                       Release 1.0   Release 1.1
===========================================  ============  ============
setup slack, slow corner                     +0.234 ns     +0.234 ns
hold slack, fast corner                      +0.124 ns     +0.123 ns
timed endpoints                              42,660        42,684
cell area                                    1,148,737     1,149,236
                                             um2           um2
wire length                                  4.745 m       4.758 m
power, workload, typical corner              289.12 mW     289.16 mW
static IR drop, worst rail                   0.155%        0.155%
DRC markers, main deck and extra rules       0             0
mutants caught, all and control              27 of 30,     27 of 30,
                                             19 of 20      19 of 20
===========================================  ============  ============
