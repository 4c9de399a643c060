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
