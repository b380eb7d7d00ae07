run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_cell_area_um2,utilization_pct,placed_cells,note
p1,15520c4+,ptc_bank,global placement,-160.9,-13973.4,,,,1512,32.0,9376,reset port not registered in the bank
p1,6c49fc2+,ptc_miss,floorplan,,,,,,,,,MPL-0065 at 45 x 175 um (MSHR_DEPTH 32)
p1,6c49fc2+,ptc_miss,global placement,-61.3,-2568.9,,,,,,28972,scratch outline 80 x 175 um; MSHR_DEPTH 32
p1,6c49fc2+,ptc_top,global placement,116.1,0.0,,,,,,13891,placed views of p1 partitions
p2,613f445,ptc_bank,global placement,-13.2,-13.2,,,,1519,32.2,9457,62 x 175 um
p2,613f445,ptc_miss,global placement,-11.1,-51.1,,,,5417,48.8,35091,80 x 175 um; MSHR_DEPTH 48
p2,613f445,ptc_top,global placement,131.6,0.0,,,,,,13936,die 425 x 199.8 um; placed views of p2 partitions
r1,39f8c46,ptc_bank,GDS,-38.3,,-27.9,0,0,1733,37.5,12041,signoff FAIL: gatesim slack electrical; 62 x 175 um
r1,39f8c46,ptc_miss,GDS,-11.5,,-18.6,0,0,,56.0,42945,80 x 175 um; slack at global route; signoff run cut off by a machine stop
r2,66346f2,ptc_bank,clock tree,-65.8,-9779.0,-20.5,,,,,,54.8 x 175 um; 1869 hold buffers then DPL-0036; macro clocks 85 ps late
r2,a22aed8,ptc_bank,clock tree,-34.2,-9577.6,-25.8,,,,,,54.8 x 175 um; macro walk; DPL-0036 on 2 hold buffers in the packed north column
r2,af235b6,ptc_bank,global route,,,,4968 gcells,,,,,54.8 x 175 um at density 0.48; stopped after 79 extra rounds
r2,9717844,ptc_top,global route,-204.4,,-126.6,,,,,,trial against 4_cts views in its own work folder with CTS_BUF_DISTANCE=60 on the command line; tree met hold with 4095 buffers; timing read in a session of its own
r2,665850e,ptc_bank,GDS,-26.2,,-35.7,0,0,1663,36.0,11118,signoff FAIL only on the stale gatesim row (now OPEN: slack electrical); 62 x 175 um
r2,3923d04,ptc_miss,global route,-5.0,-7.8,-21.7,0,,,48.5,42096,89.2 x 175 um; slack at global route; detailed route clean in 3 h 10 min; finishing steps not completed
r2,20b4413,ptc_top,global route,-199.5,-72487.0,-151.8,0,,,,19319,die 434.2 x 198.968 um; global-route views; repair after global route skipped; detailed route stopped at 10220 violations after pass 0
r3,1da53df,ptc_miss,GDS,-34.2,,-15.1,0,0,,48.5,42096,finished from r2's routed database (3923d04); signoff FAIL on slack and electrical (structure passes with its [[allow]] entries); scan PASS; targets 8 pass
r3,a7989e7~,ptc_top,global route,-267.6,-35601.5,-266.3,0,,,,,final partition views; stock tree: gated branches by way of the die's middle and register branches round u_miss on M2/M3
r3,a7989e7~,ptc_top,global route,-322.5,-153377.9,-48.7,0,,,,,partition trunk with far sinks but no repeaters: 707 ps clock slew in the north channel
r3,a7989e7,ptc_top,global route,-285.1,-125723.8,-31.6,0,,,,,repeaters up a channel; 706 ps slew behind far clock gates; no repair after global route
r3,167e61d,ptc_top,global route,5.8,0.0,10.0,0,,,,,buffers behind far clock gates; repair after global route on the worst fifth; detailed route started
r3,b491cb1,ptc_top,GDS,-9.5,,-8.2,0,12,2596,,18192,detailed route 0 violations in 49 min; signoff FAIL: ir drc lvs slack clocks electrical levels; flat SS -34.2/-2.6 FF hold -10.0; insertion 638.0 ps; skew 320.7 ps
r4,00792eb,ptc_bank,global route,,,,4459 gcells,,,,,r2's arrangement at 54.8 x 175 um rebuilt (r4_edges); vertical overflow over the north half; stopped
r4,a393546~,ptc_bank,global route,,,,10029 gcells,,,,,macro columns back to back with outer logic columns (r4_inner); stopped
r4,a393546~,ptc_bank,global route,,,,785 gcells,,,,,upper macros flipped and entry selected beside each macro (r4_flip); 828 overflow after 13 rounds at 54.8 um
r4,a393546~,ptc_bank,global route,,,,1355 gcells,,,,,as r4_flip with fill and dispatch pins along the whole edge (r4_spread); stopped
r4,a393546,ptc_bank,global route,,,,2829 gcells,,,,,as r4_flip with a beat register copy per macro pair (r4_split); stopped
r4,4b43e69,ptc_bank,clock tree,,,,,,,,,beat copies held by placement regions (r4_regions); DPL-0036 at the dispatch end in the tree step
r4,fa8832f,ptc_bank,global route,,,,315 gcells,,,,,r4_flip's arrangement at 56 um (r4_f56); 516 overflow; stopped
r4,fa8832f,ptc_bank,global route,,,,34 gcells,,,,,r4_flip's arrangement at 58 um (r4_f58); 34 overflow after nine rounds; stopped
r4,fa8832f~,ptc_miss,global route,-32.0,-97622.9,-17.4,0,,,,,install choice registered; slew margin 15%; -5.6 setup and -7.4 hold in a session of its own; detailed route stopped at 2373 violations in its third pass
r4,fa8832f,ptc_bank,global route,-21.0,-10260.1,-34.7,0,,1772,44.0,13402,58 x 175 um with M5 adjustment 0.10 (r4_f58a); detailed route on ten threads
r4,fa8832f+eco,ptc_bank,global route,-162.5,-20956.4,-23.0,0,,2238,55.5,16775,final drop's quota bank at 58 x 175 um (r4_quota); tag clock-gate enables behind the victim walk
r4,0e8c1bc,ptc_bank,GDS,-71.5,,-27.1,0,0,1772,44.0,12111,58 x 175 um; detailed route 0 violations in 45 min on ten threads; signoff FAIL: clocks (65.6 ps slew on 2 pins); open: slack electrical goals
r5,0e8c1bc+eco,ptc_bank,ECO (not routed),1.7,,-33.3,,,,,,ECO session on r4's final database with extracted parasitics: three long nets split and sizing; estimate with split nets unannotated; detailed route of the ECO failed three ways (runs/r5_bank_eco.rst)
r5,4f399e7+eco,ptc_bank,global route,2.8,0.0,-36.5,0,,2169,53.8,15842,final drop's quota bank at 58 x 175 um (r5_quota); victim decided a cycle after FILL_ALLOC; hold on the dispatch inputs
r5,38bd9f0,ptc_top,global route,6.7,0.0,9.7,0,,2869,,27926,top trial (r5_trial) on bank r4 final and miss r4 global-route views; bank clock pins at 389 to 397 ps and top registers 351.5 to 676.0 ps at SS; qst_full slew repaired
r5,93a900b,ptc_miss,GDS,-15.1,-71.0,-12.7,0,0,6145,48.4,42183,"routed clean in 2 h 54 min on eight threads; signoff FAIL: electrical (stale pending row, removed) and record (figures recorded again); open: slack (output fil_data[141] -25.0 ps)"
r5,23dc1ae+eco,ptc_bank,GDS,,,,0,0,,,,"final drop's bank routed in variant quota, 0 violations; signoff --only frozen FAIL on pins and pin_order (pins placed afresh), outline holds"
r6,dada07d~,ptc_top,global route,1.6,0.0,7.4,0,,2829,,27365,far clock gates moved to their registers; core_clk top registers 431.1 to 605.5 ps at SS (r5 trial 546.9 to 676.0)
r7,d6c35fe,ptc_top,global route,8.2,0.0,10.0,0,,2831,,27334,far gates cloned per 20 um cluster and two buffers for registers on a far driver; M8/M9 at 10.8 um; core_clk top registers 434.3 to 528.4 ps
r7,d6c35fe,ptc_top,GDS,,,-0.3,0,0,,,,detailed route clean in 1 h 28 min on six threads; signoff: setup and IR (1.86% with the partitions at their own power) pass; open hold -0.3 ps (1 scan hop) and clock slew 66.3 ps; electrical slew 420 ps on 42 pins; flat: insertion 531.1 ps and skew 99.2 ps met; flat setup -68.7 ps (banks' own)
r6,f6fc1ae+eco,ptc_bank,global route,2.1,0.0,-36.1,0,,2177,54.0,15940,final drop's bank on the base's pin placement (variant quota)
r6,f6fc1ae+eco,ptc_miss,global route,-20.4,-42.4,-17.1,0,,6211,48.9,44900,final drop's miss partition on the base's pin placement (variant quota); detailed route stopped to free the cores
r6,b47782f,ptc_bank,ECO (global route),-7.5,-27.9,-76.1,,,,,,ECO stage on r4's final database (variant base_eco); figures with global-route parasitics on every net; detailed route on the kept guides stopped after 3 h 29 min at 11 violations
r6,f6fc1ae+eco,ptc_bank,GDS,,,,0,0,2177,54.0,,"final drop's bank on the base's pins routed clean in 2 h 35 min (restarted from global route after its first detailed route was stopped by mistake); signoff --only frozen,size,placement,routing,goals: frozen PASS (pins, pin order, outline), goals FAIL (die area as the base)"
r6,b47782f+eco,ptc_bank,function,,,,,,,,,"final drop's bank: lock N/A (export), design, bench, coverage PASS; mutants FAIL 83.3% (25 of 30, at least 85): four survivors change only qst_full"
r8,2e15a34,ptc_bank,signoff (slack),-71.5,,6.3,,,,,,"r4 database with the input minimums derived from flat timing (dispatch 40 ps, fil_data 15 ps): hold +6.3 ps at FF (-27 ps with 0 ps)"
r8,90cc614,ptc_bank,ECO (GDS),-45.6,-384.2,,0,,,,,"ECO stage on r4 with new cells legalized: detailed route 0 markers after pass 7 in 1 h 36 min on five threads; sign-off: hold, clock slew and signal slew pass; setup -45.6 ps at the tag clock-gate enables"
r8,f6fc1ae+eco,ptc_miss,GDS,-21.5,-221.4,-17.9,0,,,,,"final drop's miss partition routed from its r6 global route: 0 markers after pass 11 in 3 h 43 min on eight threads; sign-off: frozen pins fail (1 nm wider boxes), hold -17.9 ps at TT on dispatch inputs, slew 345.5 ps on 13 pins"
r8,078e40e+eco,ptc_top,GDS,7.5,,10.1,0,,,,,final drop's top on the drop's bank final view and the miss partition's global-route view (figures at global route): detailed route 0 markers in 1 h 13 min on six threads; sign-off: slack and frozen pass; LVS 4 shorts at u_miss's AXI pins and 56 scan-enable pins at 565.5 ps of slew
r9,d8d22a0,ptc_miss,ECO (global route),-22.4,-178.4,-16.6,,,,,,ECO stage on r5's final database with the delay-buffer step (14 of 362 short endpoints had 25 ps of setup room); figures with global-route parasitics; detailed route stopped in its second pass to give the top's ECO the cores
r9,5f8be76,ptc_bank,ECO (GDS),-45.4,,5.8,0,,,,,"final drop's bank ECO trial on its r6 database: 0 markers in 1 h 45 min on five threads; sign-off: hold passes, setup -45.4 ps (-32.6 before), 3 pins at 469 ps of slew, clock slew 104.8 ps (45 pins); not handed off"
r9,d8d22a0,ptc_top,GDS,18.8,,7.7,0,,,,,"base top from placement on the bank's ECO views (clusters of 12, slew margin 30%, hold margin 15 ps): detailed route 0 markers in 1 h 18 min on six threads; sign-off: slack passes, slew 358 ps on 2 pins, clock slew 61.7 ps on 8 pins; flat skew 116.3 ps at SS and 109.7 ps at FF"
r9,d8d22a0,ptc_top,GDS,29.3,,6.0,0,,,,,"final drop's top from placement on the drop's bank and miss final views (floorplan kept from r8): slack passes; LVS 7 shorts and 12 LEF differences at u_miss (the floorplan's early abstract), SE slew 367 ps on 11 pins, clock slew 88.1 ps on 11 pins"
r9,2808985,ptc_top,ECO (GDS),-117.1,,-3.4,0,,,,,"top ECO trial on the r9 database (leaf copies on gated branches, 8 delay buffers ahead of leaves before 450 ps, halfway splits): 0 markers in 32 min on twelve threads; sign-off: setup -117.1 ps, 27 pins up to 854 ps of slew, clock slew 60.3 ps on 3 pins; flat skew 113.5 ps at SS and 94.8 ps at FF, flat hold -21.0 ps; not handed off"
r10,e0ae008,ptc_top,ECO (GDS),19.2,,3.8,0,,,,,"r10a: ECO stage on the r9 top with the early-cell step on core_clk gates and buffers (13 delay buffers; earliest register 426.6 -> 448.0 ps) and split points moved out of partitions: 0 markers, route and finish 1 h 10 min on six threads; sign-off: slack clocks LVS pass; slew 348 ps on 3 pins; flat skew 93.4 ps at SS and 95.6 ps at FF"
r10,e0ae008,ptc_top,ECO (GDS),16.7,,3.1,0,0,,,,"r10b (handed off): r10a's stage with splits at the edge that halves the way round a partition and partition pins judged by their top driver (31 splits): 0 markers, route and finish 1 h 30 min on five threads; sign-off: every layout and timing check that ran passes, DRC and IR (1.86%) too; flat skew 88.5 ps at SS and 92.1 ps at FF; flat setup -42.5 ps (banks' own)"
r10,e0ae008,ptc_top,GDS,59.2,,11.5,0,0,,,,"final drop's top from its synthesis database on the final views: no overflow at global route (+9.5/+15.0 ps); 0 markers, route and finish 1 h 25 min on six threads; sign-off: LVS macros slew clock slew frozen DRC IR (1.86%) pass; flat skew 145.1 ps at SS"
r10,e0ae008,ptc_top,ECO (detailed route),,,,,,,,,"final drop's top ECO trial with the base's settings (452 ps floor, 5 ps hold room): 261 delay buffers, earliest register 421 ps (clkbuf_3_6_0_clk_regs kept for 0.1 ps of hold); stopped in detailed route, since flat skew could not close"
r10,e0ae008,ptc_top,ECO (GDS),,,-4.1,0,,,,,"final drop's top ECO trial (455 ps floor, hold room given up to the hold repair; 319 delay and 179 hold buffers): 0 markers; sign-off hold -4.1 ps at FF on 11 scan hops; flat skew 116.9 ps at SS and 105.2 ps at FF; not handed off"
r10,a6dd505+trial,ptc_bank,ECO (global route),,,,,,,,,"tag-gate clock trial in the ECO session only (SLVT gate, shorter gated branch, delay buffers ahead of the gate): enables closed only with the tag registers 20 to 55 ps later, or kept in place at -19.7 ps with 75 to 140 ps of register clock slew; not routed"
r11,b4158df,ptc_bank,global route,-13.7,-10325.9,-1.6,0,,,,,tag written a cycle after FILL_ALLOC from install key registers: the tag gate enables leave the worst paths; worst slot_valid[13] (flow's repair at global route)
r11,b4158df,ptc_bank,GDS,-48.6,,,0,,,,,"detailed route 0 markers in 47 min on ten threads; routed database before the ECO stage (by hand, not sign-off): in0_inv to slot_valid[13] with the slot state's leaves 50 to 85 ps before the input registers; tag gate enables +452 ps"
r11,b4158df,ptc_bank,ECO (GDS),-79.6,-2407.0,3.7,0,0,1835.3,,,"make eco-ptc_bank (1 h 55 min with the flow): ECO route 0 markers in 40 min; sign-off: setup -79.6 ps (73 endpoints; in0_inv's mask tree routed again at 158 ps), clock slew 98.9 ps on 2 pins (one leaf copy between two far registers), hold, DRC, LVS, IR, electrical pass; not handed off, since the pin placer moved 457 of the 468 pins that the top and the final drop were built on"
r11,b4158df,ptc_top,flat,-79.6,-9353.0,3.1,,,,,,flat timing of the r10 top after its ECO stage with the r11 bank's ECO database: setup is the bank's own; hold +19.1 ps at SS and +3.1 ps at FF; skew 89.9 ps at SS and 96.2 ps at FF
r11,b4158df+trial,ptc_bank,ECO (detailed route),,,,,,,,,"ECO with the early-cell step on the bank (floor 252 ps; two delay buffers each ahead of leaf_0, leaf_1, leaf_12 and the three leaf copies): stopped at 2 markers in stubborn-tile round 11 after 67 min on ten threads"
r11,b4158df+trial,ptc_bank,ECO (detailed route),,,,,,,,,as the trial before with one leaf copy for each cluster of far registers: stopped at 8 markers in stubborn-tile round 6 after 45 min on ten threads
r11b,656e65e,ptc_bank,global route,-35.7,-10354.7,10.0,0,,,,,"rebuilt from synthesis on the frozen r4 pins (make finish-ptc_bank, 45 min on ten threads): worst in0_key[25] at its input register after the flow's repair"
r11b,656e65e,ptc_bank,GDS,-58.7,-1199.0,8.2,0,,1755.7,,,"detailed route 0 markers in 30 min on ten threads; sign-off before the ECO stage (timing and layout checks): setup -58.7 ps (52 endpoints; in0_inv to slot_valid[22]), signal slew 334 ps on 7 pins, clock slew 94.2 ps on 8 pins (in0_key[25]), hold, LVS, equivalence, routing, macros pass; pins equal the r4 placement's (0 of 468 differ)"
r11b,656e65e,ptc_top,flat,-58.7,-4702.5,3.1,,,,,,flat timing of the r10 top after its ECO stage with the r11b bank (before its ECO stage): setup is the bank's own; hold +19.1 ps at SS and +3.1 ps at FF; skew 107.4 ps at SS and 105.3 ps at FF (the bank's latest register at 559.8 ps against the top's earliest at 452.4 ps)
r11b,656e65e,ptc_bank,ECO (detailed route),,,,,,,,,make eco-ptc_bank on r11b: ECO session with one leaf copy for each cluster of far registers (three for clkbuf_leaf_18) and ten split nets; stopped in detailed route at the end of the session
r11,b4158df,ptc_top,views,,,,,,,,,"make views-quota: every view of the final drop (bank r6, miss r8, top r10) in 5 min"
r12,83858a4,ptc_bank,global route,-1.4,,,0,,,,,victim's valid bit cleared with its tag write a cycle after FILL_ALLOC; victim choice from registers; slot-1 key check against the slot-0 INV beside the compare: slot_valid +144 ps and slot_filling +17 ps at global route; worst a fill-data port path
r12,83858a4,ptc_bank,GDS,-46.2,-691.4,7.1,0,0,,,,detailed route 0 markers in 37 min on ten threads; worst slot_filling[14] from in1_inv through the select of the slot-1 compare mask (flow's own timing of the routed database)
r12,83858a4,ptc_bank,ECO (GDS),-6.0,,-7.4,0,0,1716.8,,,make eco-ptc_bank with one pass: sign-off setup -6.0 ps on one port path and hold -7.4 ps at FF on 37 macro write data inputs (a leaf copy on the register tree's trunk moved the macro clocks 20 ps later once routed); clock and signal slew pass
r12,83858a4,ptc_top,flat,-15.1,-68.3,-6.8,,,,,,flat timing of the r10 top after its ECO stage with the one-pass r12 bank: setup only the miss partition's own; hold -6.8 ps at FF on the bank's write data; skew 80.1 ps at SS and 89.3 ps at FF
r12b,83858a4,ptc_bank,ECO (GDS),2.0,,-5.1,0,0,1725.3,,,second ECO pass by hand on the first pass's database (79 hold buffers at a 3 ps margin): hold -5.1 ps at FF on one write data input after the route
r12c,6bc4058,ptc_bank,ECO (GDS),5.1,,9.1,0,0,1743.6,,,"make eco-ptc_bank with two passes and a 10 ps hold margin (1 h 14 min on ten threads): whole sign-off run SIGNOFF OPEN, every check passes but the die area goal"
r12c,6bc4058,ptc_top,flat,-15.1,-68.3,3.1,,,,,,flat timing of the r10 top after its ECO stage with the r12c bank: setup only the miss partition's own; hold +3.1 ps at FF and +19.1 ps at SS; skew 76.2 ps at SS and 86.0 ps at FF; insertion 528.6 ps
r12c,6bc4058,ptc_top,GDS,,,,,,,,,sign-off of the r10 top on the r12c bank views (slack clocks lvs levels electrical macros): slack clocks LVS pass; 3 fill-bus nets at up to 440 ps of slew and the bank's LEF obstructions differ from the abstract the top was built on
r12,84fdf6f,ptc_bank_quota,GDS,-25.2,,5.9,0,0,2075.9,,,"final drop's bank with the two timing changes, routed on four threads without an ECO stage: setup -25.2 ps (8 endpoints, in1_inv to install_dropped through the compare mask select), hold +5.9 ps, clock slew 80.7 ps on 5 pins, port skew, electrical, frozen and LVS pass"
r12d,9118904,ptc_bank_quota,GDS,-34.6,-474.4,5.7,0,0,2141.8,,,"final drop's bank with the registered compare mask, from synthesis on four threads without an ECO stage: setup -34.6 ps (79 endpoints, own_quota to the tag gate enables), hold +5.7 ps, clock slew 82.9 ps on 11 pins; port skew, electrical, frozen, LVS pass"
r12d,9118904,ptc_top_quota,flat,-34.6,-727.3,3.1,,,,,,"flat timing of the drop's r10 top with the r12d bank and the r8 miss partition: setup the bank's own; hold +3.1 ps at FF; skew 154.6 ps at SS and 130.1 ps at FF (bank latest 557.8 ps, top earliest 403.3 ps)"
r12t,6bc4058,ptc_top,ECO,,,,,,,,,ECO pass of the r9 top on the r12c bank views started by hand in a variant of its own: stopped at once on a missing bank view folder for that variant and not run again
r13,85a1516,ptc_miss,global route,0.3,,10.0,0,,,,,AR queue head in a register; inputs from the top zone at 400 ps; fill registers and their buffers pulled to within 15 um of their pins (125 of 256 moved): setup +0.3 ps and hold +10.0 ps after the repair (-32.0 and -17.4 ps in r5)
r13,85a1516,ptc_miss,detailed route,,,,,18,,,,stopped at 18 markers after the eighth iteration (3 h 55 min on eight threads beside two other routes) when its pins were found moved from r5's (927 of 1052); pins frozen to r5's at 6b887af
r13,790272b,ptc_top,GDS,,,,0,0,,,,built again from synthesis on the r12c bank's views and the r5 miss partition's in 74 min on twelve threads; detailed route 0 markers
r13,b22a5ad,ptc_top,ECO (GDS),26.1,,-3.6,0,0,,,,"one ECO pass (108 clock delay buffers): sign-off hold -3.6 ps at FF on 23 scan hops into the completion buffer's staging; setup, clocks, electrical and LVS pass; flat setup -120.4 ps (scan_in[17] into u_bank3)"
r13,0e85db8,ptc_top,ECO (GDS),22.7,,3.0,0,0,,,,"second ECO pass (75 hold buffers): sign-off passes setup, hold, clocks, electrical, macros, LVS, IR, gatesim, bench and coverage; flat hold +3.0 ps at FF, skew 78.0 and 79.7 ps, setup -123.0 ps on scan_in[17] into u_bank3 through an unbuffered top wire; scan 24 chains pass"
r13,3daa89c,ptc_bank_quota,GDS,-47.2,-153.6,7.4,0,0,,,,"tag written a cycle later again, LRU touched on the match, mask select in a register of its own; routed on four threads without an ECO stage: setup -47.2 ps at the mask select net that detailed route stretched (+5.0 ps at global route); clock slew, electrical, frozen, DRC, LVS, IR, gatesim pass"
r13,3daa89c,ptc_bank_quota,ECO (GDS),-63.4,-595.0,,0,0,,,,one pass of the bank's ECO stage by hand on six threads: setup -63.4 ps (in0_masked to install_dropped) and 419 ps of slew on the select net; the second pass was stopped in detailed route at the session's end
r14,d33a523,ptc_top,RTL bench,,,,,,,,,"hit_latency after workload: 40 lone hits beside the other lane's misses leave at e + 8 (525 to 1,148 cycles at 39596ec); lines 99.8%, branches 99.1%, mutants 93.3% and 90.0% in control"
r14,60bdc9d,ptc_top,global placement,84.1,0.0,,,,,,,"by hand on the partitions' placed views at four threads, ideal clocks: arbiter +130.0 ps; the clock tree stage stopped at RSZ-0060 after 6,019 hold buffers against views without clock latency"
r14,60bdc9d,ptc_top,global route,5.9,0.0,15.0,,,,,,"judging run by hand at six threads on the r14 bank's final views and the miss partition's global-route views: arbiter +12.4 ps; no partition input pin above 320 ps (worst 228.4 ps, 472 above 150 ps); scan_out[6] 458.9 ps"
r14,60bdc9d,ptc_bank,GDS,,,,0,0,,,,"built again on a new machine at four threads, from clock tree synthesis after partition_clock.tcl changed; detailed route 0 markers after 8 iterations; RTL as r12c, ECO stage not run"
r14,60bdc9d,ptc_miss,global route,1.0,,9.8,,,,,41793,"frozen pins with the r13 fixes, eight threads, built again from clock tree synthesis after partition_clock.tcl changed"
r14,60bdc9d,ptc_top,global route,5.0,0.0,14.9,,,,,,"by hand at eight threads on the r14 bank's final views (before its ECO stage) and the r14 miss partition's final views: arbiter +36.8 ps; no partition input pin above 320 ps (worst 223.5 ps, 491 above 150 ps); scan_out[3] 421.9 ps"
r14,60bdc9d,ptc_miss,GDS,-26.1,,5.3,0,0,,,,"routed on its frozen pins with the r13 fixes; sign-off passes 27 checks, hold among them (+5.3 ps at FF; -12.7 ps in r5), and fails setup -26.1 ps (18 endpoints, u_ring.slot_complete into u_answer.pointer) and output setup -27.8 ps on fil_data (118 of 378 endpoints), and the record check (run not recorded)"
r14,60bdc9d,ptc_top,GDS,8.8,0.0,9.2,0,0,,,,"judging run by hand at eight threads on the r14 partitions' final databases (the bank before its ECO stage), no ECO stage: sign-off slack passes 42 of 42; electrical fails on qst_full[33] (366.9 ps) and [39] and scan_out[3] (357.1 ps), no partition input pin over 320 ps; flat at SS: setup -46.2 ps in the bank (closed by its ECO stage in r12c), hold +24.6 ps, skew 100.6 ps"
r15,648c757,ptc_bank,ECO (GDS),5.1,0.0,9.1,0,0,,,,"make eco-ptc_bank, both passes at eight threads on the r14 database (four threads): sign-off passes 27 checks, only the die area goal open (SIGNOFF OPEN)"
r15,648c757,ptc_bank_quota,GDS,-32.7,-118.7,6.9,0,0,2161.9,,,"built again from synthesis at four threads on the base's pins, no ECO stage: global route +5.0 ps after repair; sign-off fails setup on the compare mask's select (22 endpoints) and slew on two pins (325.2 ps), passes frozen, DRC, LVS, IR, gatesim and mutants"
r15,648c757,ptc_miss_quota,GDS,-19.0,-100.2,,0,0,,,,"built again from synthesis at eight threads on the base's pins: global route +5.1 ps and hold +10.0 ps after repair, detailed route 0 markers in 2 h 49 min; sign-off passes hold, slew and frozen pins, fails setup (15 endpoints) and fil_data output setup (-22.8 ps, 45 endpoints)"
r15,648c757,ptc_top,global route,8.6,0.0,15.0,,,,,,make BLOCK_VIEW_STAGE=6_final at eight threads on the r15 bank's ECO views and the r14 miss partition's final views
r15,648c757,ptc_top,GDS,15.6,0.0,9.4,0,0,,,,"routed and finished through make; the ECO stage's first pass was killed by the out-of-memory handler in detailed route; sign-off slack passes 42 of 42, electrical fails on place6434/A (379.5 ps); flat at SS: setup -26.1 ps (the miss partition's own), hold +24.6 ps (+1.8 ps at FF), skew 87.1 ps (78.7 ps at FF), no partition input pin over 320 ps"
r15,648c757,ptc_top_quota,GDS,14.2,0.0,-0.8,0,0,,,,"judging build on the drop's miss partition's global-route views, finished on its final views (make top-final-views): hold -0.8 ps at FF on miss_ready, slew 385.3 ps at scan_out[4], clock slew 61.7 ps at TT; flat: skew 138.8 ps at SS and 119.4 ps at FF (154.6 and 130.1 ps in r10), setup -29.6 ps (the bank's own), hold -11.8 ps at SS and -7.4 ps at FF"
r16,76a1d1d,ptc_top,global route,-23.4,-1986.4,15.0,0,,,,,"make BLOCK_VIEW_STAGE=6_final eco-ptc_top at eight threads from synthesis on the new dispatch rule, on the r15 bank's ECO views and the r14 miss partition: worst at the dispatch slots' clock gate enables"
r16,76a1d1d,ptc_top,GDS,-36.7,-182.2,7.7,0,0,,,,"routed in 62 min at eight threads beside the drop's top, 0 markers; the ECO stage's own timing on the extracted database: completion buffer write data behind a net at 388 ps of slew"
r16,76a1d1d,ptc_top,ECO (GDS),5.3,0.0,4.4,0,0,,,,"both ECO passes: sign-off's slack, clocks, electrical, routing and corners pass (not the whole run); flat at SS: setup -26.1 ps (the miss partition's own), hold +11.3 ps (+1.8 ps at FF), skew 97.3 ps (88.3 ps at FF), one bank input pin at 359.1 ps"
r16,76a1d1d,ptc_bank_quota,ECO,-53.6,-440.8,2.3,,,,,,"make FLOW_VARIANT=quota eco-ptc_bank on the r15 database: after the first pass, at the ECO's own timing; the second pass crashed in repair_timing (signal 11), so the drop keeps the bank's own database"
r16,76a1d1d,ptc_top_quota,GDS,-7.7,-38.3,,0,0,,,,"built again from synthesis with its pins copied from the r16 base top (frozen passes), no ECO stage: setup at a dispatch slot's clock gate enable, slew 337.7 ps at scan_out[3], hold passes; flat: skew 125.9 ps at SS (112.2 ps at FF), hold -22.7 ps at SS on scan_in[2], setup -29.6 ps (the bank's own)"
r17,549a3e3,ptc_top,global route,5.4,0.0,15.0,0,,,,,"make BLOCK_VIEW_STAGE=6_final eco-ptc_top at eight threads from synthesis on the slot data gates, the one-hot head select and the partition output buffers (380 nets), on the r15 bank's ECO views and the r14 miss partition: no endpoint under the 5 ps margin after the repair (-23.4 ps in r16)"
r17,549a3e3,ptc_top,GDS,-7.3,-14.5,8.0,0,0,,,,"routed in 43 min beside the drop's top, 0 markers; the ECO stage's own timing on the extracted database"
r17,549a3e3,ptc_top,ECO (GDS),-6.9,-6.9,-0.02,0,0,,,,"both ECO passes, sign-off's slack, clocks, electrical, routing and corners: setup at u_arbiter.slot1_data[2], hold at FF on one scan hop, slew 381.2 ps at scan_out[5], clocks pass; flat at SS: setup -26.1 ps (the miss partition's own), hold +20.1 ps (+4.2 ps at FF), shift hold +14.3 ps (-0.02 ps at FF), skew 136.1 ps (u_completion1.g_valid[155] at 388.6 ps, which the ECO stage could not delay), partition pin slews 297.3 ps in and 122.0 ps out"
r17,549a3e3,ptc_top_quota,GDS,-10.7,-21.0,11.3,0,0,,,,"built from synthesis with the base r17 top's pins (frozen passes), 383 partition output buffers, before the ECO stage: setup at two slot data inputs, slew 407.6 ps at scan_out[4], clock slew 65.0 ps at TT; flat: hold +35.3 ps (+6.7 ps at FF), shift hold -45.9 ps (-40.1 ps at FF) on scan_in[2], skew 126.7 ps, partition pin slews 297.3 ps in and 224.9 ps out; GRT +5.5 ps after the repair (-26.1 ps in r16)"
r17,9617966,ptc_top_quota,ECO (GDS),2.2,0.0,2.7,0,0,,,,"make FLOW_VARIANT=quota eco-ptc_top, both passes with a clock floor of 470 ps (214 and 10 delay buffers, 168 and 150 hold buffers); sign-off's slack, clocks, electrical, routing, corners and frozen: setup and hold met, clocks met, slew 407.6 ps at scan_out[4]; flat at SS: setup -29.5 ps (the bank's own), functional hold +5.1 ps (+2.7 ps at FF), shift hold -45.9 ps (-40.1 ps at FF) on scan_in[2], skew 108.1 ps (109.9 ps at FF)"
