.. ============================================================================
.. flat_clock.rst : flat setup and unshared clock path after the FLUSH mend
.. ============================================================================

=======================================================
Flat setup and unshared clock path after the FLUSH mend
=======================================================

1. Failure
==========

The top's layout fm-2, which carries the FLUSH mend (runs/start_reset.rst),
met every sign-off goal but missed two figures that release 1.5 had given.
Flat timing across the hierarchy (make check-flat) gave setup +0.154 ns
against the target of +0.20 ns (release 1.5: +0.278 ns), and the largest
unshared clock path of a register group (make study-clock) grew from
1.630 to 1.771 ns.

2. Causes
=========

2.1 Flat setup
--------------

The worst flat path ran from scan_in[18] in func mode into u_channel3's
delay line, on five sg13g2_buf_2 repeaters across the strip. The top's own
timing, which reads the partition through its view, met it by +0.292 ns,
so neither the route stage nor the ECO stage, whose margin is 0.30 ns,
gave it more than a small push. The two readings differ in the reference
of the port budget and in the view, as the following lines of the same
path at the slow corner show (top's timing first, flat timing second).

::

    2.408 ^ u_beam_bank.u_beam.q[1035]$_DFF_P_/CLK     reference pin, top's registers
    2.511 ^ u_magnitude.u_order.q[494]$_DFF_P_/CLK     reference pin, both levels' registers
    0.080   library setup time                         view arc at u_channel3/scan_in[0]
    0.218   setup inside the partition, flat           1.120 ns in, 0.432 ns setup, 1.332 ns clock

The constraints count every port budget from the register nearest the
mean clock arrival. The top's own timing finds it over the top's
registers, and flat timing over both levels', of which the partitions'
arrive later. That moved every input 0.103 ns later in flat timing, and
the view's arc read this input 0.035 ns early at the slew that the buf_2
run gives. Over all 182 inputs the two readings of fm-2 differed by up to
0.145 ns, as given in the following table.

=============  ===============  ==========  ==========
Input          Worst end        Top (ns)    Flat (ns)
=============  ===============  ==========  ==========
scan_in[18]    u_channel3       +0.292      +0.154
result_ready   u_result_link    +0.458      +0.353
scan_in[20]    u_channel3       +0.637      +0.492
scan_in[22]    u_channel3       +0.722      +0.610
scan_in[21]    u_channel3       +0.834      +0.710
scan_in[12]    u_channel2       +0.895      +0.757
=============  ===============  ==========  ==========

2.2 Unshared clock path
-----------------------

The largest figure of fm-2, 1.771 ns, was the launch side of the group
u_beam_bank to u_result_link, whose three ends are scan inputs (SCD). Its
registers part at the trunk's root (clock_trunk_spine_2, 0.795 ns), and the
launch register hangs 1.771 ns below it: 0.64 ns of trunk to a column tap,
the tree builder's root and leaf buffers (0.48 ns) to the clock gate, the
gate (0.19 ns) and a gated tree of three levels (0.47 ns). Every gated
register of the top hangs as deep, and most of the top's registers are
gated, so any group whose worst path crosses the root reads 1.5 to 1.8 ns.

Only 22 of fm-2's 117 groups hold a functional path. The other 95 exist
only through the scan inputs of the chains, which are stitched by location after placement, so the count of groups follows
the placement (112 in release 1.5, 117 in fm-2, 119 in fc-6), and so does
the group that gives the largest figure. In fm-2 the largest functional
group was the beam bank's own, at 1.689 ns.

3. Attempts
===========

Every attempt is a top layout from the same partition (its DEF unchanged
since release 1.5), judged after the ECO stage by make check-flat and make
study-clock, as given in the following table (slow corner; clock power at
the typical corner).

=====  ===========================================  ========  ========  ==========  =======
Run    Change                                       ECO       Flat      Largest     Clock
                                                    setup     setup     unshared    power
=====  ===========================================  ========  ========  ==========  =======
fm-2   none (commit 654ad91)                        +0.263    +0.154    1.771 ns    12.40
fc-1   input budgets +0.15 ns in the flow           +0.218    +0.218    1.862 ns    13.00
fc-2   fc-1, sg13g2_buf_16 in the trees             +0.262    +0.213    1.705 ns    14.50
fc-3   fc-1, gate copies split at 200 um            +0.016    not run   not run     not run
fc-4   fc-1, gate feeds in the strip                +0.202    +0.169    1.680 ns    12.90
fc-5   fc-4, sg13g2_buf_16 in the trees             +0.178    +0.154    1.683 ns    14.30
fc-6   fc-4, column gate feeds, run repeaters       +0.306    +0.308    1.584 ns    12.90
fc-7   fc-6, input budgets +0.20 ns                 +0.214    +0.176    1.762 ns    12.00
=====  ===========================================  ========  ========  ==========  =======

The input allowance (fc-1) moved the flat worst path off the ports, onto
the detector's own logic at +0.218 ns, but left runs on buf_2 repeaters.
fc-4's flat worst path was scan_in[20] into u_channel3 at +0.169 ns, on
buf_2 and buf_4 repeaters of 0.65 to 0.88 ns a stage that setup repair
had not sized. Stronger tree buffers (fc-2, fc-5) cost 1.4 to 1.5 mW of
clock power and moved the flat worst path onto u_channel3's result sums
into g_transport[3], a partition output on two buf_2 repeaters. The finer
gate split (fc-3) ended the ECO stage at +0.016 ns and was dropped. A
larger allowance (fc-7, 0.20 ns, the largest gap that fc-6 shows below)
took the top's own setup to +0.214 ns and left u_channel3's result sums
into g_transport[3] as the flat worst path at +0.176 ns, so it was
dropped too.

4. Mend
=======

Three changes make fc-6, each in a commit of its own.

* The top's late input budgets carry 0.15 ns more in the layout flow
  (port_flat_allowance, commit 73d832b). Sign-off and synthesis read the
  constraints without it.
* Each gate tap of the trunk, and a new gate tap for each column's clock
  gates, drives an sg13g2_buf_8 beside every cluster of at most eight gate
  copies, and the tree builder does not build on these nets (commit
  1156e0f). A gate's clock then passes one cell where the tree builder put
  two, and every gated register hangs about 0.2 ns less below the root
  (specification, section 10.2).
* The ECO stage takes every repeater of a run from a port or a partition
  pin on a path under its setup margin to sg13g2_buf_8 or sg13g2_inv_8,
  before setup repair (commit aa137bb). In fc-6 it sized 5 cells.

The main build of commit aa137bb has the same DEF as fc-6 at both levels.
Its figures are given in the following table.

==============================================  ==============  ==============
Figure                                          fm-2            fc-6
==============================================  ==============  ==============
ECO stage setup, slow                           +0.263 ns       +0.306 ns
ECO stage hold, fast                            +0.078 ns       +0.074 ns
hold cells                                      0.92%           0.73%
flat setup, func mode, slow                     +0.154 ns       +0.308 ns
flat hold, fast                                 +0.088 ns       +0.086 ns
worst flat input                                scan_in[18],    scan_in[20],
                                                +0.154 ns       +0.356 ns
largest unshared clock path                     1.771 ns        1.584 ns
register groups over 0.40 ns                    94 of 117       98 of 119
functional groups over 0.40 ns                  19 of 22        20 of 22
mean insertion, top registers                   2.407 ns        2.302 ns
partition clock pins                            0.521 to 1.457  0.515 to 1.402
                                                ns              ns
latest register                                 2.670 ns        2.560 ns
core clock cells, gates counted                 2,488           2,454
clock network, typical                          12.40 mW        12.90 mW
trunk cells                                     37              77
==============================================  ==============  ==============

The flat worst path of fc-6 is u_sequencer.idle_flags[2] to
u_sequencer.group[6] (+0.308 ns), the same path and slack as the top's own
timing. Its largest unshared clock path is u_detector's own group, which
parts at the root: 1.584 ns on the launch side, 1.146 ns on the capture
side. In fc-6 the two readings of the inputs differ by up to 0.190 ns
(scan_in[14]), more than the allowance, since the top's registers now
arrive earlier against the partitions'. The ECO stage's margin of 0.30 ns
covers the rest: the worst flat input is scan_in[20] at +0.356 ns, where
the top's own timing reads +0.543 ns.

5. Studies
==========

make study-clock on the main build of aa137bb (run fc-6) gave the figures
of section 4. make study-stability on the same flow (run fc-st-1) laid out
release 1.4's r14-d2 best-beam change at +0.254 ns after the ECO stage,
0.052 ns under the main build's +0.306 ns (bound 0.15 ns).

6. Sign-off runs
================

make signoff-whole at commit aa137bb with --record and the kit's extra DRC
rules built both levels from the RTL in a clean worktree, to the same DEF
and GDS as the main build (fc-6), and passed as given in the following
table (runs fc-ch-w and fc-top-w).

==============  =====================================================================
Run             Result
==============  =====================================================================
acq_channel     SIGNOFF PASS, 30 checks: setup +0.515 ns, hold +0.071 ns, 37.90 mW
acq_top         SIGNOFF PASS, 31 checks, levels and frozen included: setup +0.367
                ns, hold +0.094 ns, block 201.03 mW (goal 258.0), IR drop 0.169%
                (VDD) and 0.218% (VSS), DRC with 862 rules in 4,268 s
check-own       PASS, 16 of 16: flat setup +0.308 ns and hold +0.086 ns, hold
                cells 0.73% at the top, start_reset 0 of 800 positions fail
check-cells     18 files, all approved
==============  =====================================================================

The sign-off lines of the top were::

    PASS  slack        42 of 42 items passed, 254 s
    PASS  drc          3 of 3 items passed, 4268 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS acq_top: 31 passed; not applicable: rebuilt, faults, record

Continuous integration (.ci/run in a clean clone, with HOME, PATH,
PDK_ROOT and PYTHON_EXE set) stopped at the partition's floorplan on
commit b34f19d, since the stage scripts read FLOW_HOME from the
environment. make now exports the
kit and flow paths (commit 9b8d2a6), and the run with only HOME and PATH
set then passed in 17 minutes.

7. Open
=======

* The unshared clock path is over 0.40 ns on 98 of the 119 register
  groups (20 of the 22 functional ones). The target of 0.40 ns needs the
  registers of each group under one node of the trunk (Release 1.5: clock
  trunk, spare cells and the bench at 166.4 MHz, section 6.3).
* The allowance of 0.15 ns is below the largest gap of fc-6's inputs
  (0.190 ns), and fc-7 with 0.20 ns gave a worse layout. The ECO stage's
  margin covers the difference in fc-6, which a later layout must check
  again with make check-flat.
* The view-based timing of a partition's outputs also reads some runs
  early against flat timing (fc-2 and fc-7, u_channel3's result sums into
  g_transport[3]). No allowance covers them; the run repeaters and the ECO
  margin did in fc-6.
* The clock network draws 12.90 mW at the typical corner, 0.50 mW more
  than fm-2's and 0.90 mW more than release 1.5's.
