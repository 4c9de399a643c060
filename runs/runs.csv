run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-1,acq_channel,synthesis,87163af,0.91,0.00,,,,268629,"10842 cells (10449 without buffers and ties), 3916 flops; ideal clocks, no repair"
synth-beams-4,acq_top,synthesis,87163af+top,-1.38,-36.76,,,,538019,"BEAMS 4: 22267 cells, 7947 flops"
synth-beams-6,acq_top,synthesis,87163af+top,-1.49,-126.48,,,,677954,"BEAMS 6: 31913 cells, 8983 flops"
synth-beams-8,acq_top,synthesis,87163af+top,-1.22,-139.47,,,,800816,"BEAMS 8: 40318 cells, 9943 flops"
synth-beams-10,acq_top,synthesis,87163af+top,-1.30,-324.58,,,,1084902,"BEAMS 10: 63678 cells, 10979 flops"
synth-beams-12,acq_top,synthesis,87163af+top,-1.40,-242.08,,,,992684,"BEAMS 12: 51202 cells, 11939 flops"
place-1,acq_channel,placement,42f23d4,0.972,0.00,,26,,325471,"54.0% of the core placed; ideal clocks; worst path SRAM read data to its register"
place-1,acq_top,placement,42f23d4,-0.960,-86.70,,203,,,"BEAMS 8 netlist; result_ready to 131 result register enables, peak tracker compare, beam bank partial sums"
place-2,acq_top,placement,ddde294,-0.387,-23.66,,341,,,"BEAMS 4 with the result link's skid register; peak tracker lane choice steering 100 bits"
place-3,acq_top,placement,ddde294+,-0.575,-10.96,,658,,,"lane choice in two steps; the running compare now selects two register banks"
place-4,acq_top,placement,3159458,0.495,0.00,,713,,,"held peak copied from the running register; overflow at the strip's east end"
route-1,acq_channel,signoff,f780ab8-,1.71,0.00,0.053,448,0,358823,"first routed layout; overflow over the held-back capacity; SRAM lead 0.67-0.95 ns"
route-2,acq_channel,signoff,f780ab8-,1.61,0.00,0.057,0,0,358409,"lower global-route reserve; stale placement congestion markers cleared"
route-3,acq_channel,signoff,f780ab8-,1.74,0.00,0.055,20,0,360166,"SRAM taps of two depths and three sizes, lead 0.81-0.87 ns; a net named like its instance failed parasitics and structure"
route-4,acq_channel,signoff,f780ab8,1.74,0.00,0.055,20,0,360166,"timing, routing, antennas, grid, power 61 mW, IR 0.10%, DRC and LVS pass; hold cells 0.52% of cell area"
top-place-0,acq_top,place,b473c80-,0.495,0.00,,713,,679885,"previous netlist and floorplan (strip 396.90 um, result pins 0.96 um); tightest (4420.8,1137.6) 114%: result link logic and port buffers at the strip's east corner"
top-place-1,acq_top,place,b473c80-,0.304,0.00,,71,,686569,"netlist after e641244 (23,175 cells, 8,327 registers), previous floorplan"
top-place-2,acq_top,place,b473c80-,,,,19913,,686569,regions by connectivity; west column from its cells (42.24 um): west corner 590%; rejected
top-place-4,acq_top,place,b473c80-,-0.069,-0.62,,1297,,686569,"west 103.20 um from its pin wires; whole result link in a 378 um east region at 35%: (4478.4,345.6) 110%"
top-place-5,acq_top,place,b473c80-,0.670,0.00,,11,,686569,"link output registers beside their pins (117 um at 50%), result pins 1.44 um; die 4646.88 x 1549.80, strip 419.58 um"
top-place-6,acq_top,place,b473c80-,0.268,0.00,,2973,,686569,as 5 with the west column at half its tracks (62.88 um): west corner 442%; rejected
top-place-8,acq_top,place,b473c80-,,,,873,,686569,as 5 with result pins at 0.96 um (east column 136.32 um): link region 121%; rejected
top-route-1,acq_top,final,b473c80-,1.462,0.00,-0.046,0,0,796914,flow extraction; 4 receiver bits miss hold at fast (rx straight into the partitions); router 0 violations
top-route-2,acq_top,signoff-partial,b473c80-,1.021,0.00,0.048,0,0,798392,partition clock taps and 780 partition diodes; slack and clocks pass; electrical fails port_buffers (101 ports)
top-route-3,acq_top,signoff-partial,b473c80-,0.613,0.00,0.053,0,0,801662,"receiver port buffers in the south margin, port buffers held; 2,439 hold buffers on global routes (4.61%); electrical fails load 385.2 fF and slew 2.617 ns on strip enables"
top-route-7,acq_top,cts,b473c80,1.070,0.00,0.080,,,767190,"estimate; no hold repair on global routes, 0.03 ns more hold margin after the tree: 721 hold cells, 0.90%"
top-route-7,acq_top,route,b473c80,0.697,0.00,,0,0,772573,"global-route estimate; design repair with 20% slew and 30% load in hand; 780 diodes; router 0 violations, 0 antenna nets"
top-route-7,acq_top,final,b473c80,1.059,0.00,0.034,,,772573,"flow extraction; fill 1.49 mm2 without decap; GDS with partition, cells and SRAM"
top-route-7,acq_top,signoff-partial,b473c80,0.497,0.00,0.034,0,,772573,"slack, electrical and clocks pass; worst setup code_neg[30] to u_channel3"
top-route-7,acq_top,signoff,b473c80,0.497,0.00,0.034,0,,772573,"whole run: structure, crossings (configuration), gatesim (seed1 power-up, window16 bench), mutants (bench), lvs (partition report not named) fail; levels needs the partition's PASS; drc back-end, wells and three extra parts 0 markers, the rest still running"
top-route-10,acq_top,final,345bf06,0.765,0.00,-0.004,295,0,780785,"netlist after 345bf06 (23,113 cells); receiver row pieces drew in 95 AHB-Lite input buffers (114% under u_channel0)"
top-route-11,acq_top,final,345bf06,0.719,0.00,0.026,8,0,769888,"receiver row pieces 15 um past their bus; 357 hold cells (0.46%); router 0 violations, 0 antenna nets; sign-off not run (tb/pending and signoff/pending both present)"
route-5,acq_channel,signoff,b99e241,1.735,0.00,0.055,0,0,360166,"whole run with the frozen RTL and the current bench, recorded in runs/signoff.csv: 27 checks pass; mutants 15 of 30 open; power 60.9 mW, IR drop 0.10% (1.2 mV), fed over every TopMetal1 strap"
top-route-11,acq_top,signoff,b99e241,0.393,0.00,0.003,8,0,769888,"whole run recorded in runs/signoff.csv: 27 checks pass (DRC without the extra rules, gatesim, LVS, IR drop 0.123%, power 277 mW); levels open on the partition's mutants"
route-6,acq_channel,final,60b7275,1.641,0.00,0.047,0,0,361379,"partition shaped for a 460 um strip: 1088.64 x 1099.98 um, 51.9% at the start; router 0 violations, 0 antenna nets"
top-b8-place-1,acq_top,place,f0dc129,-4.908,-73.70,,49,,,"BEAMS 8 (40,540 cells, 10,323 flops), die 4726.56 x 1576.26 um; before repair_timing; drop_event to drop_count through buffers that legalization dropped into the receiver rows 1,100 um south"
top-b8-place-2,acq_top,place,60b7275,-3.997,-35.38,,24,,,"south margin blocked between the receiver rows; worst path is a scan link from the core reset synchronizer, timed in the flow at the core period"
top-b8-route-1,acq_top,final,60b7275,0.402,0.00,-0.056,0,0,1119390,"1,153 hold cells after the tree (1.07%); eight scan-shift hold misses at the fast corner (transport registers after the magnitude bank) left for the ECO stage; router 0 violations, 0 antenna nets"
top-b8-route-2,acq_top,eco,7023216,0.179,0.00,0.059,0,0,1106189,"first ECO stage: 24 fast hold misses under 0.05 ns repaired with 1,266 cells (2.47%); sign-off timing still found 19 partition-to-transport hold misses (-0.023 ns): the flow's extraction had the vias at a ten-thousandth of the LEF's resistance"
top-b8-route-3,acq_top,eco,7023216+,0.151,0.00,0.084,0,0,1147436,"vias at the LEF's resistance in estimates and extraction: 2,425 hold cells after the tree and 3,176 in the ECO stage (6.00% in all); sign-off timing setup +0.208 ns, hold +0.106 ns, 42 of 42 slack items pass"
route-7,acq_channel,eco,7023216+,1.578,0.00,0.093,0,0,363330,"vias at the LEF's resistance; 376 hold cells (1.53%)"
route-8,acq_channel,eco,0a44362,1.433,0.00,0.094,0,0,363330,"rebuilt from an empty build: the same cells and area as route-7 (376 hold cells, 1.53%); router 0 violations, 0 antenna nets"
top-b8-route-4,acq_top,eco,0a44362,0.187,0.00,0.092,0,0,1148737,"rebuilt from an empty build with the flow of 3bbc4f9: 1,809 hold cells at the final stage and 2,995 added by the ECO stage for 352 fast hold misses, 4,835 in all (4.81%); router 0 violations, 0 antenna nets"
route-8,acq_channel,signoff,543f4ac,1.471,0.00,0.107,0,0,363330,"whole run recorded in runs/signoff.csv: SIGNOFF PASS, 29 checks pass (mutants 30 of 30, power 61.0 mW, IR drop 0.088% VDD and 0.106% VSS at the TopMetal2 crossings)"
top-b8-route-4,acq_top,signoff,a22214f,0.234,0.00,0.124,0,0,1148737,"whole run in a clean clone, recorded in runs/signoff.csv: SIGNOFF PASS, 29 checks pass; DRC with the kit's extra rules, 862 rules and no marker in 10,103 s; power 289 mW; IR drop 0.119% VDD and 0.155% VSS; lock not compared in that clone"
release-1.0,acq_channel,signoff,adf88d0,1.471,0.00,0.107,0,0,363330,"release run from a fresh clone with an empty build (make signoff SIGNOFF_FLAGS=--release): SIGNOFF PASS, 30 checks pass including lock and record; the layout equals route-8 byte for byte"
release-1.0,acq_top,signoff,adf88d0,0.234,0.00,0.124,0,0,1148737,"release run from the same clone: SIGNOFF PASS, 31 checks pass including lock, levels and record; DRC with the main deck (590 rules, no marker); make check-own 7 of 7 and make check-cells on 18 files pass; make handoff at 8488965 wrote 37 files"
irq-2,acq_top,eco,9ad01c3,0.180,0.00,0.093,0,0,1153296,"release 1.1 ECO, repair left to the ECO stage: 1 hold miss (0.013 ns) and 3 setup misses of the change made it add 367 hold cells and size 87 (390 cells added); not kept"
irq-5,acq_top,eco,70d1a4d,0.186,0.00,0.091,0,0,1149236,"release 1.1 ECO: 21 cells added (17 of the patch, 4 buffers), the ECO stage sized one buffer; sign-off's layout and timing checks pass (--only), 245 nets routed again"
irq-5,acq_top,signoff,12dccdd,0.234,0.00,0.123,0,0,1149236,"release 1.1 whole run in the fresh clone that rebuilt release 1.0, recorded in runs/signoff.csv: SIGNOFF PASS, 31 checks; DRC with the kit's extra rules in 9,062 s; frozen: 21 cells added, 0 moved, 0 removed, 1 resized, 245 nets rerouted; power 289 mW"
release-1.0,acq_channel,signoff,e95214e,1.471,0.00,0.107,0,0,363330,"release 1.0 again from a fresh clone with an empty build (make signoff SIGNOFF_FLAGS=--release): SIGNOFF PASS, 30 checks including lock and record"
release-1.0,acq_top,signoff,e95214e,0.234,0.00,0.124,0,0,1148737,"release 1.0 again from the same clone: SIGNOFF PASS, 31 checks; make check-own 7 of 7 and make check-cells on 18 files pass"
r12-ch-1,acq_channel,place,3d00f19+,0.972,0.00,,0,,,"release 1.2 outline, 1,034.88 x 1,156.68 um at 51.9%, density 0.60: logic clumped east of the FIFO, south-west empty; not kept"
r12-ch-2,acq_channel,place,3d00f19+,0.976,0.00,,86,,,"density 0.45: overflow at the west end of an SRAM pin channel (121%); not kept"
r12-ch-3,acq_channel,eco,3d00f19+,1.416,0.00,,0,0,364736,"density 0.50, ECO hold margin 0.05 ns: 464 hold cells (1.81%); power 61.66 mW with the later chain and margin fixes, over the goal of 61.03"
r12-ch-6,acq_channel,eco,1a6e262,1.683,0.00,0.043,0,0,358017,"density 0.58, chains by clock net within 200 um tiles, ECO hold margin -0.001 ns: 114 hold cells (0.49%); sign-off --only: setup +1.852 ns, hold +0.057 ns, 60.64 mW, IR drop 0.091%"
r12-top-1,acq_top,eco,3d00f19+,0.266,0.00,0.078,0,0,1121613,"die 4,511.52 x 1,504.44 um, chains by clock net over the die, ECO hold margin 0.01 ns: 1,835 hold cells (1.72%); rx3_data[23]'s port buffer east of u_channel3"
r12-top-2,acq_top,eco,3d00f19+,0.048,0.00,0.044,0,0,1154699,"receiver fences: receiver wires pass; the ECO stage added 1,363 hold cells for 211 ends (2.88%)"
r12-top-4,acq_top,eco,099f45e,0.106,0.00,0.010,0,0,1099276,"chains by clock net within 200 um tiles, ECO hold margin -0.001 ns, partition clock pins at the SRAMs' hold margin: 624 hold cells (0.57%); setup stops at the ECO margin of 0.10 ns"
r12-top-6,acq_top,eco,1a6e262,0.254,0.00,0.013,0,0,1140113,"tree stage setup margin 0.20 ns, ECO 0.25 ns, gated code mask copies: 1,456 hold cells (1.65%); sign-off --only: setup +0.575 ns, hold +0.035 ns"
r12-top-7,acq_top,eco,1a6e262,0.246,0.00,0.014,0,0,1108359,"as r12-top-6, synthesized against the final partition's views: 655 hold cells (0.64%); check-flat: setup +0.246 ns, hold -0.036 ns at fast on scan_in to the chain heads, receiver inputs +0.049 ns"
r12-top-8,acq_top,eco,fdd2559+,0.389,0.00,0.011,0,0,1106915,"trial root: 0.15 ns more hold margin on the partitions' clock pins and the top's chain heads; partition DEF equal to r12-ch-6; 667 hold cells (0.67%); check-flat passes (hold +0.011 ns); sign-off --only but lock and DRC fails electrical: one scan enable pin at 2.538 ns slew (limit 2.507); not in the flow"
r12-ch-6,acq_channel,signoff,430b45c,1.852,0.00,0.057,0,0,358017,"release 1.2 whole run with --record and the kit's extra DRC rules (1,376 s): SIGNOFF PASS, 29 checks; power 60.64 mW; IR drop 0.091% VDD, 0.079% VSS"
r12-top-7,acq_top,signoff,fdd2559,0.530,0.00,0.042,0,0,1108359,"release 1.2 whole run with --record and the kit's extra DRC rules (8,043 s): SIGNOFF PASS, 31 checks, goals (die, setup, power) and frozen pins pass; power 287.17 mW; IR drop 0.107% VDD, 0.116% VSS; check-flat hold -0.036 ns open"
r12-top-9,acq_top,eco,ceacb4f,0.273,0.00,0.013,0,0,1124168,"r12-top-8's hold margins in the flow, and the top's scan enable tree repaired with its case analysis lifted; partition DEF equal to r12-ch-6; 1132 hold cells (1.15%); check-flat: setup +0.277 ns, hold +0.013 ns; sign-off --only electrical, slack, frozen, crossings: PASS, setup +0.589 ns, hold +0.044 ns"
r12-release,both,signoff,62899a9,0.589,0.00,0.044,0,0,1124168,"make signoff SIGNOFF_FLAGS=--release in a fresh clone with an empty build: SIGNOFF PASS partition (30 checks) and top (32 checks) on r12-ch-6 and r12-top-9; power 287.07 mW; IR 0.108% VDD, 0.148% VSS; check-own and check-cells PASS; check-releases 8 of 8 digests equal; extra DRC rules not run"
r12-top-9,acq_top,signoff,cc78808,0.589,0.00,0.044,0,0,1124168,"whole run with --record and the kit's extra DRC rules (862 rules, no marker, 3,809 s): 30 checks pass; levels failed because release 1.3's partition RTL landed in the working tree during the run; power 287.075 mW recorded"
r13-ch-p2,acq_channel,eco,ffe0389,,,,0,0,361149,"no SRAM write on a window's last symbol alone: sign-off --only power 56.158 mW (SRAMs 16.621 to 11.763 mW); 250 hold cells (1.05%)"
r13-ch-p1,acq_channel,eco,cc78808+,1.296,0.00,0.068,0,0,401968,"the delay line in four banks alone, release 1.2's rows held: sign-off --only power 42.382 mW (delay line 25.03 to 7.80 mW, clock trees 8.17 to 4.90 mW); 157 hold cells (0.59%)"
r13-ch-1,acq_channel,eco,c35a02e,0.756,0.00,0.098,0,0,410143,"both RTL measures, 90% electrical limits, ECO design repair repeated: starts at 55.2% on release 1.2's outline; sign-off setup +0.953 ns, hold +0.122 ns, 38.771 mW; 246 hold cells (0.95%)"
r13-top-1,acq_top,eco,c35a02e,0.254,0.00,0.018,0,0,1124993,"gate copies at the top (168 gates), scan enable tree at placement, 90% limits; 188 hold cells (0.16%); sign-off setup +0.2347 ns (goal +0.234), a buf_2 repeater chain u_detector to u_result_link; top alone 46.815 mW, block 201.9 mW"
r13-top-2,acq_top,eco,99ed944,0.309,0.00,0.018,0,0,1124995,"ECO setup margin 0.30 ns: sign-off --only setup +0.307 ns, hold +0.043 ns, electrical pass (slew 76%, load 72% of Liberty); top alone 46.815 mW; check-own passes but check-ir (no top report)"
r13-ch-1,acq_channel,signoff,c445cb6,0.953,0.00,0.122,0,0,410143,"release 1.3 whole run with --record and the kit's extra DRC rules (818 s): SIGNOFF PASS, 30 checks, frozen outline, ports and pin order and the power goal pass; 38.771 mW; IR drop 0.097%"
r13-top-2,acq_top,signoff,c445cb6,0.307,0.00,0.043,0,0,1124995,"release 1.3 whole run with --record and the kit's extra DRC rules (862 rules, no marker, 4,136 s): SIGNOFF PASS, 31 checks, levels, frozen outline, ports and pin order and the goals pass (power 201.90 mW, setup +0.307 ns, die); IR drop 0.127% VDD, 0.158% VSS"
r14-1,acq_channel,eco,3f53a91,0.339,0.00,0.069,0,0,407779,"core clock at 6.010 ns, synthesis and repair at it, two rows free beside each SRAM (raw global route overflow 25 before); 180 hold cells (0.66%)"
r14-1,acq_top,eco,3f53a91,-0.238,-18.84,0.016,0,0,1141889,"core clock at 6.010 ns: 170 failing ends, the beam bank's R+7 (34 cells), the lead search, the magnitude into the best beam and the sequencer's group to the far partition; insertion 3.316 ns"
r14-2,acq_top,eco,6ba682f+,-0.495,-43.33,,0,0,,"sequencer and core reset flop in a middle region of 500 x 150 um: the far partition's group met, but the reset, configuration crossing and result link groups failed; not kept"
r14-3,acq_top,eco,6ba682f+,-0.450,-26.03,0.017,0,0,,"the top's clock nets above the leaves on Metal4 and Metal5, estimated at their RC: insertion 3.242 ns, clock share of the worst paths unchanged (0.60 to 0.85 ns); not kept"
r14-4,acq_top,eco,93de08f,0.283,0.00,0.014,0,0,1068344,"beam bank pre-adds ahead of R+6 and pair sums without their zero bits: 0 failing ends, 286 hold cells (0.34%), insertion 3.340 ns; sign-off --only timing: setup +0.396 ns, hold +0.038 ns, but 4 reset pins of u_detector.u_best_beam.u_best at 2.323 ns slew (limit 2.257); flat +0.269/+0.014 ns"
r14-5,acq_channel,eco,32272a0,0.339,0.00,0.069,0,0,407779,"release 1.4's partition: the ECO stage times its repairs' nets on the placement estimate; 180 hold cells (0.66%); sign-off --only timing setup +0.499 ns, hold +0.074 ns"
r14-5,acq_top,eco,32272a0,0.083,0.00,0.006,0,0,1051525,"release 1.4's top: ECO slew splits (none needed); 286 hold cells (0.36%), insertion 3.524 ns; sign-off --only timing setup +0.244 ns, hold +0.040 ns, electrical pass"
r14-ch-w,acq_channel,signoff,32272a0,0.499,0.00,0.074,0,0,407779,"release 1.4 whole run with --record and the kit's extra DRC rules (697 s), in a clean worktree (make signoff-whole): SIGNOFF PASS, 30 checks; period 6.010 ns, frozen outline, ports and pin order, goals (power 37.383 mW at 166.4 MHz); IR drop 0.090% VDD, 0.105% VSS"
r14-top-w,acq_top,signoff,32272a0,0.244,0.00,0.040,0,0,1051525,"release 1.4 whole run with --record and the kit's extra DRC rules (862 rules, no marker, 3,815 s), in the same clean worktree: SIGNOFF PASS, 31 checks, levels, frozen and goals (period 6.010 ns, power 195.66 mW at 166.4 MHz, die); IR drop 0.099% VDD, 0.149% VSS; mutants 27 of 30"
r15-t1,acq_top,cts,1ddd24f,-0.346,-21.49,0.080,,,1084142,"release 1.5 trial on release 1.4's placement, flow uncommitted: first trunk (port buffer, column and spine repeaters, four-level tree, 16 taps), partitions from a depth-1 node, gate copies split at 16; mean insertion 2.887 ns, 1.70% hold cells; the peak tracker's gates spread over the strip"
r15-t2,acq_top,cts,1ddd24f,-0.257,-0.51,0.063,,,1074934,"trial: taps are the tree's last buffers, east column taps, partitions from the root net, gate copies split at 8; mean insertion 2.762 ns, 0.81% hold cells; a gate of eight registers at both ends of the strip had seven gated levels"
r15-t3,acq_top,cts,1ddd24f,-7.335,-2072.56,0.080,,,,"trial: strip regions for the sequencer, beam bank, magnitude, detector and transports; the placer closes regions to other cells, so a free band was kept and the regions dropped after global placement; shared datapath logic pushed into the free band, beam bank to magnitude -7.3 ns; not kept"
r15-t4,acq_top,eco,1ddd24f,-0.451,-0.93,0.024,0,,,"trial: r15-t2 without regions, spine segments of 1,200 um, to the ECO stage; the peak tracker's stretched gated trees (insertion up to 4.3 ns) set the worst path, which the ECO stage could not mend"
r15-t5,acq_top,eco,1ddd24f,0.252,0.00,0.031,0,,,"trial: gate copies split down to single registers; final +0.244 ns, ECO +0.252 ns, mean insertion 2.709 ns, 0.79% hold cells"
r15-t6,acq_top,final,1ddd24f,0.187,0.00,0.026,0,,,"trial: r15-t5 with gate taps; mean insertion 2.637 ns at the final stage"
r15-t7,acq_top,eco,1ddd24f,0.277,0.00,0.023,0,,,"trial: three tree levels with gate taps; mean insertion 2.601 ns; flat +0.221 setup, +0.023 hold (make check-flat)"
r15-1,acq_top,eco,1ddd24f,0.271,0.00,0.084,0,0,,"both levels by make with spare cells and the top's ECO hold margin 0.035 ns, partitions from the root net: sign-off --only slack,electrical top +0.315/+0.101 ns, partition +0.515/+0.071 ns; flat setup +0.083 ns (result_ready, port budgets from the mean over both levels with the partitions 0.3 ns late); mean insertion 2.688 ns; clock network 14.3 mW typical"
r15-t9,acq_top,eco,c77f65e,0.207,0.00,0.086,0,,,"partition run along the partitions' north edges (pins at 0.49 to 1.42 ns); mean insertion 2.368 ns; sign-off --only slack top +0.287 ns, set by a tree-stage hold cell on result_ready (0.64 ns)"
r15-t10,acq_top,eco,c77f65e,0.245,0.00,0.045,0,0,,"ECO stage swaps tree-stage hold cells on setup paths for buffers where hold stays met (one swapped); sign-off --only slack top +0.400/+0.093 ns; flat +0.216/+0.086 ns; clock network 14.5 mW typical"
r15-t11,acq_top,eco,9d08262,0.296,0.00,0.043,0,0,,"trees below the taps on buf_2 to buf_8: clock network 13.0 mW typical, mean insertion 2.534 ns, 0.62% hold cells; kept"
r15-t12,acq_top,eco,9d08262,0.239,0.00,0.083,0,0,,"r15-t11 without gate taps: 12.7 mW, mean insertion 2.570 ns, 1.02% hold cells; not kept"
r15-2,acq_top,eco,ae606e2,0.296,0.00,0.035,0,0,,"release 1.5's final top: skid_valid and drop_event in the east region; mean insertion 2.434 ns (study-clock 2.433), 0.90% hold cells, one hold cell made a buffer; the same DEFs in the main build, the whole run's worktree and the release clone"
r15-st-1,acq_top,eco,9d08262,-0.324,-2.43,0.085,0,0,,"make study-stability: r15-t11's flow with r14-d2's best-beam change; result_ready into skid_valid and drop_event placed 2.8 mm west of the pin; 0.62 ns under the main build's +0.296 ns"
r15-st-2,acq_top,eco,ae606e2,-0.094,-0.09,0.087,0,0,,"make study-stability on the final flow: u_channel3 fifo_error to u_sequencer.error_flags[3] across 3.5 mm between the latest partition clock pin and an early tap; 0.39 ns under the main build; target of 0.15 ns missed"
r15-ch-w,acq_channel,signoff,ae606e2,0.515,0.00,0.071,0,0,413966,"release 1.5 whole run with --record and the kit's extra DRC rules (1,185 s), in a clean worktree: SIGNOFF PASS, 30 checks; period 6.010 ns, frozen against release 1.4's DEFs, goals (setup, hold, power 37.90 mW); IR drop 0.147% VDD, 0.084% VSS; 352 spare cells"
r15-top-w,acq_top,signoff,ae606e2,0.398,0.00,0.084,0,0,1090681,"release 1.5 whole run with --record and the kit's extra DRC rules (862 rules, no marker, 7,684 s): SIGNOFF PASS, 31 checks, levels, frozen and goals (setup, hold, period, die, power 201.5 mW); IR drop 0.114% VDD, 0.216% VSS; mutants 27 of 30; check-own 15 of 15 (flat +0.278/+0.085 ns)"
r15-rel,acq_top,signoff,634046d,0.398,0.00,0.084,0,0,1090681,"release 1.5 release run in a fresh clone (layouts at 0e7d299, the same DEFs): SIGNOFF PASS acq_channel 31 checks and acq_top 32 checks with the release flag; check-releases 20 of 20 digests; make handoff 39 files"
fm-1,acq_top,eco,ffcf6b2,0.073,0.00,0.089,0,0,,"FLUSH mend on release 1.5's flow: u_channel3 fifo_ready to u_sequencer.ready_flags[3], 3.22 ns in the partition and 2.2 mm on two buf_2 repeaters to the sequencer at x = 1.06 mm; 0.94% hold cells; not kept"
fm-2,acq_top,eco,654ad91,0.263,0.00,0.078,0,0,,"flag flops in a region above each partition's flag pins; worst path the peak tracker's candidate to running register; 0.92% hold cells; mean insertion 2.407 ns"
fm-2,acq_top,signoff-partial,654ad91,0.346,0.00,0.099,,,,"signoff run --only slack,electrical: both pass"
fm-st-1,acq_top,eco,647b4a0,0.134,0.00,,0,0,,"make study-stability on fm-2's flow: r14-d2's best-beam change 0.129 ns under the main build's +0.263 ns (bound 0.15 ns, met); worst path u_result_link.drop_event to drop_count[15]"
fm-ch-w1,acq_channel,signoff,647b4a0,0.515,0.00,0.071,0,0,413966,"whole run with --record in a clean worktree: SIGNOFF PASS, 30 checks, 37.90 mW; the partition's RTL, flow and layout are release 1.5's"
fm-top-w1,acq_top,signoff,647b4a0,,,,,,,"whole run stopped after the design check failed: 'bench/runs: 13 runs (at most 12)' with the short start_reset run listed in the design description"
fm-clk,acq_top,eco,654ad91,,,,,,,"make study-clock on fm-2: mean insertion 2.407 ns slow, partition pins 0.521 to 1.457 ns, 2,488 tree cells, clock network 12.40 mW typical; 94 of 117 register groups over 0.40 ns of unshared clock path, largest 1.771 ns (target missed)"
fm-ch-w2,acq_channel,signoff,87f3953,0.515,0.00,0.071,0,0,413966,"whole run with --record and the kit's extra DRC rules (729 s) in a clean worktree: SIGNOFF PASS, 30 checks, 37.90 mW; IR drop 0.147% VDD, 0.084% VSS; mutants 29 of 30 (19 of 20 control); the same DEF as release 1.5's"
fm-top-w2,acq_top,signoff,87f3953,0.346,0.00,0.099,0,0,1082371,"whole run with --record and the kit's extra DRC rules (862 rules, no marker, 3,938 s): SIGNOFF PASS, 31 checks, levels, frozen and goals (setup, hold, period, die, power 200.77 mW); IR drop 0.151% VDD, 0.224% VSS; mutants 27 of 30 (18 of 20); check-own 16 of 16 (flat +0.154/+0.088 ns, flat setup target of +0.20 ns missed); check-cells 18 files; same DEF and GDS as fm-2"
fc-1,acq_top,eco,73d832b,0.218,0.00,0.069,0,0,,"top inputs' late budgets 0.15 ns higher in the flow; check-flat +0.218 ns (the detector's own logic), study-clock largest unshared 1.862 ns, clock network 13.00 mW typical; 0.89% hold cells"
fc-2,acq_top,eco,73d832b,0.262,0.00,0.066,0,0,,"fc-1 with sg13g2_buf_16 among the tree builder's buffers (trial, not committed); check-flat +0.213 ns (u_channel3 result sums into g_transport[3]), largest unshared 1.705 ns, clock network 14.50 mW; 0.99% hold cells"
fc-3,acq_top,eco,73d832b,0.016,0.00,,0,0,,"fc-1 with gate copies split at 200 um (trial, not committed); dropped at the ECO stage, checks not run; 0.70% hold cells"
fc-4,acq_top,eco,73d832b,0.202,0.00,0.071,0,0,1082596,"fc-1 with gate feeds on the strip's gate taps only (trial); check-flat +0.169 ns (scan_in[20] into u_channel3 on buf_2 and buf_4 repeaters), largest unshared 1.680 ns (a column tap's gated register), clock network 12.90 mW; 0.99% hold cells"
fc-5,acq_top,eco,73d832b,0.178,0.00,,0,0,,"fc-4 with sg13g2_buf_16 among the tree builder's buffers (trial); check-flat +0.154 ns, largest unshared 1.683 ns, clock network 14.30 mW; 1.06% hold cells"
fc-6,acq_top,eco,aa137bb,0.306,0.00,0.074,0,0,1087069,"gate feeds on every gate tap and a gate tap for the column's gates, run repeaters sized up at the ECO stage (5 cells); check-flat +0.308/+0.086 ns, study-clock largest unshared 1.584 ns (98 of 119 groups over 0.40 ns), mean insertion 2.302 ns, clock network 12.90 mW; 0.73% hold cells; the same DEF as the main build of aa137bb"
fc-7,acq_top,eco,aa137bb,0.214,0.00,0.062,0,0,1078058,"fc-6 with the input allowance at 0.20 ns (trial, not committed); check-flat +0.176 ns (u_channel3 result sums into g_transport[3]), largest unshared 1.762 ns, clock network 12.00 mW; 0.74% hold cells; dropped"
fc-6,acq_top,signoff-partial,aa137bb,0.367,0.00,0.094,,,,"signoff run --only slack,electrical,clocks,sdc,constrained,exceptions,crossings,structure,placement on fc-6: all pass (power and ir need the partition's run)"
fc-st-1,acq_top,eco,aa137bb,0.254,0.00,,0,0,,"make study-stability on fc-6's flow: r14-d2's best-beam change 0.052 ns under the main build's +0.306 ns (bound 0.15 ns, met); worst path u_beam_bank.u_input.q[354] to u_partial.q[453]"
fc-ch-w,acq_channel,signoff,aa137bb,0.515,0.00,0.071,0,0,413966,"whole run with --record and the kit's extra DRC rules (640 s) in a clean worktree: SIGNOFF PASS, 30 checks, 37.90 mW; mutants 29 of 30 (19 of 20 control); the same DEF as release 1.5's"
fc-top-w,acq_top,signoff,aa137bb,0.367,0.00,0.094,0,0,1087069,"whole run with --record and the kit's extra DRC rules (862 rules, no marker, 4,268 s): SIGNOFF PASS, 31 checks, levels, frozen and goals (power 201.03 mW); IR drop 0.169% VDD, 0.218% VSS; slew 1.871 ns, load 223 fF; mutants 27 of 30 (18 of 20); check-own 16 of 16 (flat +0.308/+0.086 ns); check-cells 18 files; the same DEF and GDS as fc-6"
