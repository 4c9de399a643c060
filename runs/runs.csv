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
