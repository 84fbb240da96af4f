run,date,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,core area um2,note
place-1,2026-12-25,6a358c5,3_4 placement repair,-4.269,-926.375,-0.030,,,,first netlist with the outer decoder at 73k cells; reset net and outer ring paths unbuffered
place-2,2026-12-25,6a358c5,3_5 legal placement,+0.820,0.000,+0.030,,,8479744,read registers moved beside their macros; repair before legal placement; ideal clocks
ci-1,2026-12-25,c433d97,3_5 legal placement,+0.989,0.000,-0.486,,,8471847,clean checkout through .ci/run in 11 min 54 s; bench with mutants 472 s; hold with ideal clocks before any hold repair
synth-1,2026-12-25,before c2329a5,synthesis,-2.48,,,,,,first full synthesis: 119794 cells 13855 registers; outer decoder with two key-equation rings
lanes-16,2026-12-25,c433d97,synthesis,+0.05,,,,,,OUTER_LANES 16 for the count only: 123134 cells 20579 registers
cts-1,2026-12-25,after 54499a2,4_1 clock tree,-2.340,-10.660,+0.100,,,8471942,CTS_BUF_DISTANCE 100: 55 levels and 4.13 to 4.27 ns latency; chain end to scan_out untimed by case analysis
cts-3,2026-12-25,after 54499a2,4_1 clock tree,-0.673,-2.350,+0.100,,,8471942,no buffer distance: 14 levels and 2.9 to 3.0 ns; early macro branches lead 0.53 to 0.83 ns; layout estimate
grt-1,2026-12-25,after 54499a2,5_1 global route,-0.205,,+0.100,1036,,8471942,layer adjustments 0.65 0.5 0.15 0.15; 485 tracks over after repair
grt-2,2026-12-25,after 54499a2,5_1 global route,-0.180,,+0.150,12,,8471942,adjustments 0.3 0.3 0.1 0.1 set at global route; all 12 edges have free tracks
route-1,2026-12-25,after 54499a2,5_1 pin access,,,,,,8471942,DRT-0073: 1400 pins of macros 3 4 8 9 off the manufacturing grid
route-2,2026-12-25,after 54499a2,5_2 detailed route,,,,12,6224,8471942,back-to-back macro columns 0.02 um apart: Metal2 and Metal4 spacing
route-3,2026-12-25,after 54499a2,5_2 detailed route,,,,12,0,8471942,columns one site apart; routed in 19 to 60 s
se-1,2026-12-25,after 54499a2,6 final (slack electrical),+0.097,,-2.052,12,0,8471942,flow SDC without scan clocks: 1828 capture and 130 shift hold misses
se-2,2026-12-25,after 54499a2,6 final (slack electrical clocks),-0.065,-0.068,-0.092,15,0,8471942,scan clocks in the flow SDC; clocks passed; 6 DSP pad inputs at 0.49 ns slew
se-3,2026-12-25,after 54499a2,6 final (slack electrical),-0.065,-0.068,-0.048,15,0,8471942,ECO with fe delay cells; setup 2 endpoints at macro 0 address; scan_in[5] hold at fast
full-1,2026-12-25,after 54499a2,6 final and GDS (whole sign-off),-0.065,-0.068,,15,0,8471942,hold met in every mode and corner; stopped out of memory after 20 min beside a second timing run; drc lvs routing ir rtl gatesim not reached
ci-2,2026-12-25,332af15,3_5 legal placement,+1.069,0.000,+0.013,,,8471942,clean checkout through .ci/run in 11 min 14 s with coverage; flow SDC with scan clocks
xing-1,2026-12-26,after 10d8ca3,6 final (crossings),,,,,,8471942,related_clocks at top level: capture crossings between the scan clocks pass; bist_en entry matched nothing
se-5,2026-12-26,after 10d8ca3,6 final (slack electrical),-0.416,-1.769,+0.164,,0,8471942,full-1 layout with ECO on extracted wires; macro address paths -0.003; six scan_out outputs -0.416; pad slews pass on the pads' own Liberty
se-6,2026-12-26,after 10d8ca3,6 final (slack electrical),-0.416,-1.764,+0.164,,0,8471942,ECO leaves port paths to sign-off and repairs to 0.3 ns: register paths met; scan_out still -0.416
route-4,2026-12-26,0bfe248,6 final,+0.73,0.000,+0.16,,0,8473339,from the sources: status register by the scan_out pads and pad registers moved to their pads; ring 6 um apart; slacks from the ECO round's own extraction
se-7,2026-12-26,0bfe248,6 final (slack electrical),+0.073,0.000,+0.150,,0,8473339,route-4: every mode meets setup and hold at every corner; electrical passes
full-2,2026-12-26,0bfe248,6 final and GDS (whole sign-off),+0.073,0.000,+0.150,,0,8473339,26 checks pass; exceptions (one unmatched false path) routing (bond-pad ports counted above Metal5) drc (density M2.j and windows; NW.b1 between back-to-back macros) and record fail; 91 min
route-5,2026-12-26,4d3dad4,6 final and GDS,+0.78,0.000,+0.17,,0,8473339,back-to-back macros 2.4 um apart; bars in the fill: Metal2 37.4% with windows 26.1 to 54.9%; slacks from the ECO round's own extraction
se-8,2026-12-26,4d3dad4,6 final (slack electrical),+0.715,0.000,+0.147,,0,8473339,route-5: slack and electrical pass in every mode and corner
full-3,2026-12-26,4d3dad4,6 final and GDS (whole sign-off),+0.715,0.000,+0.147,,0,8473339,route-5 with --record: 28 checks pass with DRC density and LVS; routing open (bond-pad ports counted above Metal5; pending tool row); 83 min
own-1,2026-12-26,4d3dad4,6 final and GDS (own checks),,,,,,8473339,route-5: scan shift mbist four-state floorplan hold area 2.14% TM2.bR top layer clock trees pass; IR 0.20% VDD at 1.25 x 37.6 mW
ci-3,2026-12-26,e8b9338,3_4 placement repair,+1.076,0.000,-0.431,,,8473339,clean checkout through .ci/run in 15 min 5 s (exit 0); bench runs 45 s under load; hold with ideal clocks before any hold repair
dsp-1,2026-12-26,4d3dad4,6 final (DSP output drive),+4.941,,+2.300,,,8473339,route-5 with the 35 DSP pads swapped in the session: 16 mA keeps setup and hold margins; 4 mA misses setup at the DSP's levels; quiet line 0.91 V at fast on two I/O supply pairs (dsp_bounce open)
ports-1,2026-12-26,4d3dad4,6 final (port timing),+0.860,,+0.226,,,8473339,route-5: worst path of each interface in four modes; setup at slow and hold at fast on full-3's parasitics; within 0.003 ns of full-3 on 44 of 50 rows
handoff-1,2026-12-26,16c3191,6 final (hand-off views),,,,,,8473339,route-5: views written by corner and mode and read back by other tools; 720 arc values within 0.56% of flat timing; four bounded inputs not compared
ir-1,2026-12-26,4d3dad4,6 final (own IR check),,,,,,8473339,route-5: static drop of shift and workload (whole run and five windows) at 1.25 x 37.6 mW; worst VDD 0.51% at the window macro's VDD! pin in the drain window; VSS 0.27%; 22 min
antenna-1,2026-12-26,4d3dad4,6 final and GDS (strict antenna deck),,,,,0,8473339,route-5: strict copy of the kit's antenna deck: 0 markers in 31 rules (73 min); the test layout with a diode joined through Metal3 gives 6 markers and the kit's deck none
routing-2,2026-12-26,4d3dad4,6 final (sign-off routing only),,,,,0,8473339,route-5 with signoff 1.6d: 5 of 6 routing items pass; top_layer still counts the 70 bond-pad port pins on TopMetal2 (pending tool row kept); 51 min
route-6,2026-12-26,c9c9a8d,6 final,+0.43,0.000,+0.17,,0,8473339,16 mA DSP pads; first GDS stopped by the kernel for memory beside other runs; slacks from the ECO round's own extraction
se-9,2026-12-26,c9c9a8d,6 final (slack electrical),-0.255,-0.255,+0.162,,0,8473339,route-6: scan_en to buffer macro 1's A_BIST_MEN misses in capture at slow; the ECO round left input ports out of setup repair
route-7,2026-12-26,8fd1a98,6 final,+0.43,0.000,+0.17,,0,8473339,ECO round repairs scan_en setup too (two cells resized)
se-10,2026-12-26,8fd1a98,6 final (slack electrical),+0.249,0.000,+0.162,,0,8473339,route-7: slack and electrical pass in every mode and corner; capture +1.574
drc-1,2026-12-26,4d3dad4,6 final and GDS (sign-off drc with the extra rules),,,,,,8473339,route-5 with -D decks=extra: stopped after 95 min at 30 GB to leave the machine to the closure run; no result
full-4,2026-12-26,ac21c14,6 final and GDS (whole sign-off),+0.249,0.000,+0.162,,1,8473339,closure run: make signoff from a clean checkout with --record; route-7; 27 checks pass; drc fails on one M2Fil.h window (24.2% of 25%); routing open (tool row); 103 min
own-2,2026-12-26,ac21c14,6 final and GDS (own checks),,,,,,8473339,closure run: every own check on route-7 after full-4; IR 0.51% VDD at 1.25 x 38.1 mW; hold cells 3.63%; port timing met (DSP 7.809 of 14 ns); strict antennas 0 markers
handoff-2,2026-12-26,ac21c14,6 final (hand-off views),,,,,,8473339,closure checkout after full-4: make handoff and make check-handoff pass; 720 arc values within 0.26% of flat timing; four bounded inputs not compared
drc-2,2026-12-26,639fa26,6 final and GDS (sign-off drc),,,,,0,8473339,route-7 GDS rebuilt with 1.0 x 2.0 um Metal2 fill bars: drc passes 3 of 3 items (M2Fil.h window from 24.2% to 28.1%); 44 min
bist-1,2026-12-26,2acef05,RTL simulation (march during a decode),,,,,,,copy of the bench with marches at chosen points of a stream: a march in the outer pass of buffer 0 left outer_dec's job running and gave 1 to 53 wrong words in a block sent 200 cycles later; idle; ingest; readout; pass 2 and buffer 1 clean (design review F1)
routing-3,2026-12-26,2acef05,6 final (sign-off routing only),,,,,0,8473339,route-7 with signoff 1.6d: 5 of 6 routing items pass; top_layer again counts the 70 bond-pad port pins on TopMetal2 (pending tool row kept); 39 min
drc-3,2026-12-26,2acef05,6 final and GDS (sign-off drc with the extra rules),,,,,245,8473339,route-7 GDS with the Metal2 fill fix and -D decks=extra: 3 of 7 items pass; 245 filler spacing markers (M2Fil.b 160; M3Fil.b 48; M4Fil.b 27; M5Fil.b 10) and none of any other extra rule; 115 min
full-5,2026-12-26,31470c5,6 final and GDS (whole sign-off),+0.249,0.000,+0.162,,0,8473339,release run: make signoff from a clean checkout with --record; route-7 with the fill spacing fix; SIGNOFF OPEN: 28 checks pass; routing open (tool row); drc passes; 95 min
own-3,2026-12-26,31470c5,6 final and GDS (own checks),,,,,,8473339,release run: every own check on route-7 after full-5; figures equal to own-2; strict antennas 0 markers; 75 min
handoff-3,2026-12-26,31470c5,6 final (hand-off views),,,,,,8473339,release checkout after full-5: make handoff and make check-handoff pass; 720 arc values within 0.262% of flat timing; hand-off GDS identical to the judged GDS
mut-9,2026-12-26,27f8778,RTL simulation (mutation check; default draw),,,,,,,bench with capture runs with the scan clocks pulsed apart: 27 of 30 and 20 of 20; inner_p2 read valid stuck at 1 and ingest block_buf inverted caught by the mbist run; seeds 2 and 3 unchanged at 30 and 26 of 30 (mut-10 and mut-11; runs/mutants.rst)
drc-4,2026-12-26,31470c5,6 final and GDS (sign-off drc with the extra rules),,,,,0,8473339,release GDS of full-5 (SHA-256 0658c329...) with -D decks=extra: 3 of 3 items pass; 863 rules; 0 markers outside the kit's black boxes; 141 min beside the mutation runs
full-6,2026-12-26,6b1fb7b,6 final and GDS (whole sign-off),+0.249,0.000,+0.162,,0,8473339,release 1.1 run: make signoff from a clean checkout with --record; route-7 again (DEF identical; GDS identical but for date stamps); SIGNOFF OPEN: 28 checks pass; routing open (tool row); mutants 27 of 30 and 20 of 20; 100 min
own-4,2026-12-26,6b1fb7b,6 final and GDS (own checks),,,,,,8473339,release 1.1 run: every own check on route-7 after full-6; output equal to own-3 apart from times and paths; strict antennas 0 markers; 73 min
handoff-4,2026-12-26,6b1fb7b,6 final (hand-off views),,,,,,8473339,release 1.1 checkout after full-6: make handoff and make check-handoff pass; 720 arc values within 0.262% of flat timing; hand-off GDS identical to the judged GDS
eco-1,2026-12-27,bb6d2c0,ECO patch on route-7 (first RTL of the march clear),,,,,,8473339,3406 changed points; 23200 gates copied; global route stops (GRT-0232); the clear held 2281 data registers (runs/eco.rst)
eco-2,2026-12-27,491995d,ECO patch on route-7,,,,52718,,8473339,108 changed points; 4566 gates copied with structural reuse only; global route stops on congestion
eco-3,2026-12-27,491995d,ECO route and final,,,,0,0,8473339,546 gates copied with reuse by simulation of the synthesized netlist; final equivalence finds 8 registers differ (repair's inverter pairs)
eco-4,2026-12-27,491995d,ECO route and final,,,,0,0,8473339,538 gates copied with reuse by simulation of the layout netlist; final equivalence finds lost_pending differs (a false random match)
eco-5,2026-12-27,780c285,ECO route and final,,,,0,0,8473339,release 1.2 layout: 108 points; 571 gates copied; 372 start nets reused by proof; 243 swept; 1397 nets routed again; 0 antenna violations; layout netlist EQUIVALENT to the new netlist
so-eco-2,2026-12-27,a3a4d51,6 final (sign-off frozen slack electrical),+0.073,0.000,+0.130,,,8473339,eco-5 DEF (SHA-256 2b027188...); slack 78 of 78 and electrical 37 of 37 pass; frozen placement passes with 257 exceptions; frozen failed its listed item on 29 resized cells that did not move (list fixed in a3abc5c)
march-1,2026-12-27,d226ed6,RTL simulation (march parts on releases 1.1 and 1.2),,,,,,,tests/march_1_1/run.sh: MARCH_1_1 PASS in 4 min 12 s; on 1.1 the outer part fails by output and every part with a block in flight by assertions; all 7 parts pass on 1.2 (runs/march.rst)
full-7,2026-12-27,d226ed6,6 final and GDS (whole sign-off),+0.073,0.000,+0.130,,0,8473339,first whole sign-off of eco-5; killed by the machine's memory limit after 57 min while other runs shared it; 20 checks passed before; equiv ERROR: 5 of 13533 next states undecided (root_omega[3] and pair_gamma_low[2 3 5 6]); no report
eco-6,2026-12-27,383c045,ECO route and final,,,,0,0,8473339,eco-5 with the new cones of the five undecided registers copied: 765 gates copied; 311 swept; equiv passes (so-eqtry: 6 of 6); not adopted (so-eco-6)
so-eco-6,2026-12-27,383c045,6 final (sign-off frozen slack electrical),-4.512,-741.100,+0.132,,,8473339,eco-6: frozen passes; setup fails in 215 endpoints of the inner search (lambda[31] to root_odd[7]); 68 pins over the slew limit; a repair round on the routed wires left -2.233 ns
mut-13,2026-12-27,bc91ca5,RTL simulation (mutation check; default draw),,,,,,,CI from a clean checkout: 27 of 30 and 18 of 20; survivors 14 16 22 93 104 (runs/mutants.rst section 8)
mut-14,2026-12-27,d226ed6,RTL simulation (mutation check; seed 2),,,,,,,30 of 30 and 19 of 20; survivor 111
mut-15,2026-12-27,d226ed6,RTL simulation (mutation check; seed 3),,,,,,,26 of 30 and 20 of 20; survivors 10 20 22 24 as in mut-11
mut-16,2026-12-27,42457ad,RTL simulation (mutation check; default draw),,,,,,,early march part catches mutant 93; run on a loaded machine with 15 mutants ending as time-outs; score not used
handoff-5,2026-12-27,263820e,6 final (hand-off views),,,,,,8473339,eco-5: make handoff and make check-handoff pass; 720 arc values within 0.262% of flat timing; hand-off GDS identical to the ECO's chip GDS
full-8,2026-12-27,263820e,6 final and GDS (whole sign-off),+0.073,0.000,+0.130,,0,8473339,release 1.2 layout eco-5 in the working build with --record; SIGNOFF FAIL: 27 checks pass; rtl fails (5 readout registers reported different; 59 macro inputs undecided; one readout queue register unpaired); equiv open (tool row: 5 registers undecided); routing open (tool row); frozen; gatesim 24 of 24; drc; lvs pass; power 45.4 mW; mutants 27 of 30 and 19 of 20; 126 min
own-5,2026-12-27,263820e,6 final and GDS (own checks),,,,,,8473339,eco-5: scan shift; MBIST; four-state reset; floorplan and hold area (3.62%); top layer; clock trees; clock slew; TM2.bR; port timing; IR (0.51% VDD and 0.32% VSS) pass; strict antennas not run
so-rtl-1,2026-12-27,97317cb,6 final (sign-off rtl alone),,,,,,8473339,eco-5 with --only rtl and patience 4; PASS 7 of 7 in 1840 s; 343 of 43546 points rest on random runs; the same layout and RTL that failed rtl inside full-8
so-rtl-2,2026-12-27,97317cb,6 final (sign-off rtl alone),,,,,,8473339,so-rtl-1 with patience 8 in a copy of the checkout; PASS 7 of 7 in 1827 s with the same figures
eco-rtl-1,2026-12-27,c552f7f,6 final (ECO layout against the RTL),,,,,,8473339,make eco-rtl-equiv on eco-5: EQUIVALENT against the current RTL; the reference read warns that readout.sv line 479 reads out_rows past its end
eco-rtl-bad,2026-12-27,c552f7f,6 final (release 1.1 layout against the RTL),,,,,,8473339,make eco-rtl-equiv with release 1.1's layout in place of the ECO's: INCONCLUSIVE (exit 2); differs from some power-up state and no difference found after a reset; the target fails
eco-7,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,eco-6 with 167 isolation buffers at the start nets that the five restructured cones read; 765 gates copied; 311 swept; copies still at their loads
so-eco-7,2026-12-27,bb1e4d0,6 final (sign-off frozen slack electrical equiv),-0.293,-0.293,+0.129,,,8473339,eco-7: frozen and equiv pass; setup misses at root_omega[3] through an isolation buffer driving 175 fF; 3 pins over the slew limit
eco-8,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,eco-7 with the copied gates spread between drivers and loads in 50 passes; 20 start cells resized and 4 moved
so-eco-8,2026-12-27,bb1e4d0,6 final (sign-off frozen slack electrical equiv),-0.369,-0.369,+0.152,,,8473339,eco-8: frozen; equiv; electrical pass; setup misses at root_omega[3] (lambda[31] through seven start gates and thirteen copies of size 1)
eco-9,2026-12-27,bb1e4d0,ECO route,,,,15668,21970,8473339,the five cones copied whole to their registers: 2812 gates and 301 isolation buffers; global route overflow and over 20000 routing violations; stopped
eco-10a,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,eco-8 refusing start nets deeper than the new net in the five cones; so-eco-10a: setup -0.497 ns at root_omega[3]; equiv open on two registers
eco-10b,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,eco-8 refusing deeper start nets in every cone; so-eco-10b: setup -0.623 ns and 70 ends miss; hold -0.172 ns at dsp_valid
eco-11,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,eco-8 with the router's setup repair on the routed wires; every step taken back; DEF timing as eco-8 (so-eco-11: -0.369 ns); eco-12 at a lower price of area and eco-13 with start cells free sized nothing either
eco-14,2026-12-27,bb1e4d0,ECO route and final,,,,0,0,8473339,release 1.2 layout: eco-8 with the stage's own sizing on the routed wires; 19 new cells sized up; 60 nets routed again; 0 violations; EQUIVALENT to the new netlist; final DEF SHA-256 1c6dbced... in a separate folder and in the working build
so-eco-14,2026-12-27,bb1e4d0,6 final (sign-off slack electrical equiv),+0.076,0.000,+0.152,,,8473339,eco-14: equiv 6 of 6; slack 78 of 78; electrical 37 of 37
eco-rtl-2,2026-12-27,bb1e4d0,6 final (ECO layout against the RTL),,,,,,8473339,make eco-rtl-equiv on eco-14: EQUIVALENT; make eco-equiv on eco-14: EQUIVALENT
full-9,2026-12-27,34203f7,6 final and GDS (whole sign-off),+0.076,0.000,+0.152,,0,8473339,release 1.2 layout eco-14 in the working build with --record and patience 8; nothing beside it; SIGNOFF FAIL: 28 checks pass; rtl fails (one readout flag register lane_data[17] unpaired; 3 registers and 62 macro inputs behind it); routing open (tool row); frozen (963 added; 311 removed; 20 resized; 4 moved; 3097 nets); equiv; gatesim 24 of 24; drc; lvs pass; power 45.4 mW; mutants 27 of 30 and 19 of 20; 119 min
own-6,2026-12-27,34203f7,6 final and GDS (own checks),,,,,,8473339,eco-14: scan shift; MBIST; four-state reset; floorplan and hold area (3.62%); top layer; clock trees (core_clk 2.61 to 2.97 ns; skew 0.367 ns); TM2.bR; port timing (8 of 8); IR (0.51% VDD and 0.31% VSS) pass; clock slew not required; the first seven ran beside the GDS build and again after full-9; the strict antenna deck was stopped unfinished at the session's end
handoff-6,2026-12-27,34203f7,6 final (hand-off views),,,,,,8473339,eco-14: make handoff and make check-handoff pass; 720 arc values within 0.262% of flat timing
so-rtl-3,2026-12-27,d91beb3,6 final (sign-off rtl alone),,,,,,8473339,eco-14 with --only rtl at patience 4 and a trial [[retimed]] entry for the 16 flag bits of readout's queue; error after 1523 s: nothing behind the listed registers (win_wdata[24] to [26]) changed in the random cycles; the entry was withdrawn and not committed
routing-4,2026-12-27,d91beb3,6 final (sign-off routing only),,,,,,8473339,eco-14 with --only routing to try the top_layer tool row again; stopped after 27 min in the rules item to leave the machine to the release run; no result
full-10,2026-12-27,d91beb3,6 final and GDS (whole sign-off),+0.076,0.000,+0.152,,0,8473339,release 1.2 run: make signoff from a clean checkout with --record; start DEF equal to route-7 and ECO DEF equal to eco-14 byte for byte; GDS equal to full-9's but for date stamps; SIGNOFF OPEN: 28 checks pass; rtl open (tool row; the same unpaired flag register lane_data[17] and 3 registers and 62 macro inputs as full-9); routing open (tool row); frozen (963 added; 311 removed; 20 resized; 4 moved; 3097 nets); equiv 13533 of 13533; gatesim 24 of 24; runs/signoff.csv unchanged; 89 min
own-7,2026-12-27,d91beb3,6 final and GDS (own checks),,,,,,8473339,release 1.2 run: every own check on eco-14 after full-10; figures equal to own-6; strict antennas 0 markers in 31 rules; 49 min
handoff-7,2026-12-27,d91beb3,6 final (hand-off views),,,,,,8473339,release 1.2 checkout after full-10: make handoff and make check-handoff pass; 720 arc values within 0.262% of flat timing; hand-off GDS identical to the judged GDS
so-rtl-4,2026-12-27,d91beb3,6 final (sign-off rtl alone),,,,,,8473339,eco-14 with --only rtl at patience 4 beside eight then five busy loops and a four-job DRC run; second optimized reading after 10 min; fails as in full-10 (RTL lane_data[17] and layout lane_data[2][8] unpaired); 15 min
so-rtl-5,2026-12-27,d91beb3,6 final (sign-off rtl alone),,,,,,8473339,eco-14 with --only rtl at patience 4 beside a four-job DRC run with cores to spare; second reading after 9 min; the same failure; 878 s
so-rtl-6,2026-12-27,d91beb3,6 final (sign-off rtl alone),,,,,,8473339,eco-14 with --only rtl at patience 4 with nothing beside it; second reading after 9 min; the same failure; 907 s; the failure belongs to eco-14 and not to load
drc-5,2026-12-27,d91beb3,6 final and GDS (sign-off drc with the extra rules),,,,,,8473339,eco-14 GDS with -D decks=extra and four jobs; stopped after 31 min to leave the machine to so-rtl-6; no result
drc-6,2026-12-27,d91beb3,6 final and GDS (sign-off drc with the extra rules),,,,,,8473339,eco-14 GDS with -D decks=extra and eight jobs beside a CI run; stopped after 94 min at the session's end with one of the kit's extra decks (extra0) unfinished; no verdict
route-8,2026-12-28,82bf92d,6 final,,,,,0,8473339,layout from release 1.2's RTL with the chain ends timed on the scan clocks in flow.sdc; 2 min 25 s to the final database
se-11,2026-12-28,82bf92d,6 final (slack electrical),-0.423,-0.497,+0.162,,0,8473339,route-8: scan_in[4] to the DSP port flop dsp_data[23] misses its one-cycle bound in func and mbist; the routed round's blind delay cell behind the pad
route-9,2026-12-28,fb63142,6 final,,,,,0,8473339,hold delay of the routed round only behind pads with at most 0.5 ns of hold slack (three chain pads skipped); DSP-reset mends merged
se-12,2026-12-28,fb63142,6 final (slack electrical),+0.595,0.000,+0.155,,0,8473339,route-9: slack and electrical pass in every mode and corner
route-10,2026-12-28,4c7e471,6 final,,,,,0,8473339,every RTL mend merged: 100949 cells and 15883 flops after synthesis; flow's routed core_clk slack +0.89 ns
se-13,2026-12-28,4c7e471,6 final (slack electrical),+0.462,0.000,+0.141,,0,8473339,route-10: slack and electrical pass in every mode and corner
bench-1,2026-12-28,d9c9723,RTL (bench),,,,,,,merged RTL and the new bench parts: 15 of 17 items; mbist fails (march aims measured on release 1.2's decoder order); conceal_budget fails (8 empty dsp_clk cycles after word 6 of each block); the six other new parts pass; block_cycles 37494
part-1,2026-12-28,4c7e471,6 final (sign-off part),,,,,,8871600,route-10 with --only size placement structure equiv crossings clocks exceptions sdc constrained macros rtl: all pass; rtl 7 of 7 in 2850 s beside other runs; die 13831000 um2 from a core sized by the netlist
route-11,2026-12-28,be19032,6 final,,,,,0,8473339,every RTL mend with the concealment hold; outline fixed at 3652 um (utilization 56.5%); 0 routing violations; flow's routed core_clk slack +0.67 ns
se-14,2026-12-28,be19032,6 final (slack electrical size),+0.535,0.000,+0.161,,0,8473339,route-11: size slack and electrical pass in every mode and corner; synth_cells 100300
bench-2,2026-12-28,507aaf6,RTL (bench),,,,,,,every mend and the bench's in-run header references: lock design and bench pass; bench 17 of 17 in 116 s; block_cycles 37536; march header 5021; early header 5077; scan header 4978
tail-1,2026-12-28,ca92418,RTL (scratch bench),,,,,,,words leaving the DSP port after each block's block-done toggle at the nominal dsp_clk: 522 to 525 for 16-bit LPCM; 778 to 781 for 20- and 24-bit LPCM DSD and compressed (about 200 blocks of 13 cases; dsp_ready high and toggling); 5 to 12 with the DSP at 12 to 16 ns
reset-1,2026-12-28,ca92418,RTL (scratch bench),,,,,,,first byte taken after rst_n rises: the 4th rising fe_clk edge at all 51 release points (17 offsets against fe_clk by 3 core_clk phases); edges 1 and 2 lost without status; edge 3 dropped with block lost set
full-11,2026-12-28,e8106d2,6 final and GDS (whole sign-off),+0.535,0.000,+0.161,,0,8473339,release 1.3 run: make signoff from a clean checkout with --record; route-11 (DEF equal to the working build's); SIGNOFF FAIL: 25 checks pass; gatesim 23 of 24 (mbist on the final netlist with seeds 1 and 3: chain probe of 2400 shifts shorter than the 2649-flop chains); rtl fails (4909 of 11707 registers and 1410 macro inputs differ; cause not found); routing open (tool row); power 48.7 mW; 4 h 15 min beside other work
own-8,2026-12-28,e8106d2,6 final and GDS (own checks),,,,,,8473339,route-11: scan shift MBIST four-state reset top layer and strict antennas (0 markers in 31 rules) pass; IR at the slow corner passes (worst 0.59% VDD at the window macro); check-implementation fails on the 56.4% utilization (before the pending row)
handoff-8,2026-12-28,e8106d2,6 final (hand-off views),,,,,,8473339,route-11: make handoff passes; check-handoff fails on arcs alone (worst 1.107% at core_clk to scan_out[3]; gds lef liberty and sdc pass; the verdict line lists the parts run)
ci-4,2026-12-28,96fdb7c,CI (.ci/run),,,,,,,clean clone with an empty HOME: make ci passes in 1427 s
rtl-2,2026-12-28,251670c,6 final (sign-off part),,,,,,8473339,clean checkout of e8106d2 with full-11's build (RTL and route-11 DEF unchanged at 251670c): signoff run --only rtl alone on the machine; rtl 7 of 7 pass in 1860 s (348 of 50645 points on random cycles); full-11's rtl failure on the same files took 9638 s beside a CI run
arcs-0,2026-12-28,251670c,6 final (hand-off read-back),,,,,,8473339,route-11 views by hand: the typical view and the router's own flat timing both give 3.9355 ns at core_clk to scan_out[3] max fall; the open timer gives 3.9802 ns (inv_1 before the 4 mA pad: 0.174 against 0.217 ns); with that gate at drive 4: 3.8880 against 3.9103 ns
route-12,2026-12-28,251670c,6 final,,,,,0,,trial not committed: route-11's flow with the gates before output pads sized to drive 4 in the global placement hook (6 gates); placement and every later stage changed
se-15,2026-12-28,251670c,6 final (slack electrical),-0.305,-0.557,+0.158,,0,,route-12: setup misses at the slow corner in func and mbist (3 endpoints; buffer macro 7 rdata to the pass-2 syndrome registers); electrical passes; the trial is withdrawn
route-13,2026-12-28,4dff636,6 final,,,,,0,8473339,route-11's flow with the routed ECO round sizing the gates before output pads to drive 4 (scan_out 0 1 and 3); 0 routing violations; flow's routed slack +0.67 ns
se-16,2026-12-28,4dff636,6 final (slack electrical),+0.535,0.000,+0.161,,0,8473339,route-13: slack 78 of 78 and electrical 37 of 37 pass
arcs-1,2026-12-28,4dff636,6 final (hand-off read-back),,,,,,8473339,route-13 views by hand (flow/handoff.tcl at each corner) and checks/handoff_readback.py --only arcs: pass; worst 0.574% at typ core_clk to scan_out[3] max rise
gs-2,2026-12-28,251670c,6 final (sign-off part),,,,,,8473339,clean checkout of e8106d2 with full-11's build pulled to 251670c (chain probe of 4000 shifts; route-11 unchanged): signoff run --only gatesim beside other runs; 24 of 24 pass in 6768 s
rtl-3,2026-12-28,4dff636,6 final (sign-off part),,,,,,8473339,route-13 in the release run's checkout: signoff run --only rtl; stopped after 17 minutes unfinished, three minutes into the whole sign-off full-12, so that full-12 ran alone
full-12,2026-12-28,7144765,6 final and GDS (whole sign-off),+0.535,0.000,+0.161,,0,8473339,release 1.3 run: clean checkout of 4dff636 (fast-forwarded to 7144765 during the GDS fill) with make gds then make signoff --record alone on the machine; route-13 (DEF MD5 db83ecbb equal to the working build's); SIGNOFF OPEN: 27 checks pass; routing open on its tool row; rtl 7 of 7 in 6565 s (nothing failed under its pending row); gatesim 24 of 24; power 48.7 mW; sign-off 124 min
ci-5,2026-12-28,4dff636,CI (.ci/run),,,,,,,clean clone with an empty HOME: make ci passes in 1245 s
own-9,2026-12-28,7144765,6 final and GDS (own checks),,,,,,8473339,route-13 in the release run: every own check passes; floorplan with the utilization miss open on its row; hold cells 2.89%; scan shift 0 mismatches; MBIST 10248 cycles; four-state reset; IR at 1.08 V worst 0.59% VDD at the window macro; strict antennas 0 markers in 31 rules; make signoff exit 0 after 11396 s
handoff-9,2026-12-28,7144765,6 final (hand-off views),,,,,,8473339,route-13 in the release run: make handoff and check-handoff pass; GDS SHA-256 equal to full-12's; 720 arc values within 0.574% (typ core_clk to scan_out[3])
