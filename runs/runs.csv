run,record,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
place-1,Placement stalled in the resizer,global placement,,,,,,,46.4,timing-driven placement stopped in its first resizer pass after 25 min
place-2,Ripple carries from the ABC delay target,placement (scratch session),-15.453,-10639.7,,,,,,abc -D 10000; ripple maj3 chains in the transform; plain placement and repair_design
place-3,Placement stalled in the resizer,global placement,,,,,,,47.5,scan enable tree from the initial placement; timing-driven pass stopped after 20 min
place-4,Ripple carries from the ABC delay target,detailed placement,-5.260,-809.9,,,,751333,53.3,delay ABC script; stage failed its region rule measured after repair (south1 58.5%)
place-5,First placed timing,detailed placement,-6.677,-2069.5,,,,745341,53.1,newer RTL; regions 37 to 50% after global placement; 1256 slew and cap violators left
place-6,First placed timing,detailed placement,-5.218,-1157.7,,,,769836,54.6,region rule after global placement; scan enable tree on the placed flops; 102 slew and cap violators left
place-7,First placed timing,detailed placement,-2.285,-34.7,,,,769074,54.3,trees on every signal net above 64 loads; newer RTL; 105 SRAM pins over 0.15 ns; check and early pass
place-7b,First placed timing,detailed placement,-2.287,-35.0,,,,,,same netlist with a tree on scan enable only
place-8,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,745949,52.8,each bank's pin registers kept and fixed beside their macros; repair_timing -setup with 0.2 ns margin; worst slack +0.207; 422 SRAM inputs over 0.15 ns behind clkbuf_1 repeaters
place-9,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,748993,53.1,newer RTL; SRAM input drivers sized before legalization; worst slack +0.296; 68 SRAM inputs over 0.15 ns after legalization moved the mouth buffers; check and early pass
place-10,"Pin registers, SRAM input slew and setup repair",detailed placement,0.000,0.0,,,,749584,53.1,SRAM input drivers sized on the legal placement then legalized again; worst slack +0.296; one SRAM input over 0.15 ns (TAP csb1 0.23 ns)
backend-1,Back-end trial on an earlier placement,global route (not converged),-0.445,-6.94,-0.466,77658,,,,"place-5 flow database; stitch, clock tree and repair at ss and ff, global route stopped at iteration 42"
gr-1,Global route and the floorplan bands,global route (probe),,,,7970,,,46.0,place-10 database; 30 um channels; adjustments 0.2 0.35 0 0.1; unbuffered clock routed as a signal
gr-2,Global route and the floorplan bands,global route (probe),0.000,0.0,,5945,,,46.0,60 um channels; north 40.4 um; south 220.3 um; west 249.1 um; worst slack +0.184
gr-3,Global route and the floorplan bands,global route (probe),0.000,0.0,,10,,,43.9,60 um channels; north 40.0 um; south 247.9 um; west 150.2 um; below the 46% starting utilization
gr-4,Global route and the floorplan bands,global route (probe),0.000,0.0,,2270,,,45.9,60 um channels; north 40.2 um; south 234.0 um; west 150.2 um; worst slack +0.007
gr-5,Global route and the floorplan bands,global route (probe),0.000,0.0,,573,,,46.0,60 um channels; north 51.3 um; south 220.3 um; west 167.2 um; worst slack +0.119
gr-routability-1,Global route and the floorplan bands,global placement,,,,,,,46.0,gr-4 outline with the placer's routability passes; stopped on the 55% region rule (south0 55.0% and south8 55.8%)
place-11,Global route and the floorplan bands,detailed placement,0.000,0.0,,,,744954,52.9,gr-5 outline on the RTL of 05:55; worst slack +0.255
gr-6,Global route and the floorplan bands,global route (probe),,,,1439,,,,place-11; adjustments 0.2 0.35 0 0.1; all at x 1.75 to 2.25 mm
gr-7,Global route and the floorplan bands,global route (probe),,,,112,,,,place-11; adjustments 0.1 0.3 0 0.05
route-1,Global route and the floorplan bands,global route after the clock tree,,,,3100,,,,place-11 with its clock tree; adjustments 0.2 0.35 0 0.1; stopped before detailed routing
gr-8,Global route and the floorplan bands,global route (probe),,,,1397,,,,route-1's clock tree database; adjustments 0.1 0.3 0 0.05; clock on met1 to met4
gr-9,Global route and the floorplan bands,global route (probe),,,,1393,,,,route-1's clock tree database; adjustments 0.1 0.3 0 0.05; clock on met3 and met4
gr-screens,Global route and the floorplan bands,global route (probe),0.000,0.0,,3398,,,,place-11 netlist with blockage stripes over a third of the band under IN3 during global placement
gr-routability-2,Global route and the floorplan bands,global route (probe),-0.013,-0.013,,0,,,,"netlist of the RTL of 06:07 with named registers, with the placer's routability passes; adjustments 0.1 0.3 0 0.05; south8 57.3% after global placement"
place-12,,detailed placement,-0.086,-0.086,,,,752836,53.0,frozen RTL (4f89ee9); routability passes; south stretches up to 63.1% after repair
cts-1,,clock tree and repair,0.012,0.0,0.065,,,,,place-12; own tree; placement parasitics; setup and hold at ss and ff in one session
route-2,First routed design,detailed route (one pass),-1.053,-37.62,0.033,91,16968,799636,53.0,"signoff figures: 35,700 router markers, 1,604 LVS shorts, 225 antenna nets, IR drop 0.90%, power 113.3 mW"
gr-cal-1,Horizontal demand along the strip,global route (probe),,,,388,,,,"place-12 database; adjustments 0.3 0.3 0.05 0.05; overflow at x 1.0 to 2.0 mm"
gr-cal-2,Horizontal demand along the strip,global route (probe),,,,3339,,,,"cts-1 database; adjustments 0.3 0.3 0.05 0.05; met1 68.5%, met3 62.9%; overflow over IN2 and IN3"
gr-cal-3,Horizontal demand along the strip,global route (probe),,,,3055,,,,"cts-1 database; as gr-cal-2 with the clock on met1 to met4"
gr-cal-4,Horizontal demand along the strip,global route (probe),,,,24320,,,,"cts-1 database; adjustments 0.5 0.35 0.1 0.1"
place-n1,Horizontal demand along the strip,detailed placement,-0.991,-5.138,,72723,,801868,56.4,"classifier registers held in name order under RES0 and RES1, port buffers; overflow from a probe at 0.3 0.3 0.05 0.05; south-band crossing nets 549 mean, 1,041 most"
place-n2,Horizontal demand along the strip,global placement (failed),,,,,,,,"classifier kept as a module and fenced at 55%: GPL-0305"
place-n3,Horizontal demand along the strip,global placement (failed),,,,,,,,"classifier fenced at 42%: GPL-0301, 209% in the region"
cts-t1,Horizontal demand along the strip,clock tree and repair,0.027,0.0,0.148,3170,,,,"place-12 with each of the twelve trunks at its own height in the south band; overflow from a probe at 0.3 0.3 0.05 0.05 (3,339 with one shared height)"
place-s1,,global placement (stage stopped),,,,,,687513,48.4,"synthesis keeping every register (e2dafae, 50,744 cells), frozen outline: east of SYM1 61.4% after global placement at density 0.50, under IN2 and IN3 35%"
place-s2,,global placement (stage stopped),,,,,,687513,48.4,"as place-s1 at density 0.49: west region 66.4%, under IN3 27%"
place-13,,detailed placement,-0.080,-0.080,,,,751374,52.9,"CI at commit 3188b5f: frozen outline, port buffers, buffer trees split across their longer extent; east of SYM1 59.8% after global placement; starting utilization 46.2%"
gr-cal-5,Horizontal demand along the strip,global route (probe),,,,4884,,,,"place-13 database (current flow); adjustments 0.3 0.3 0.05 0.05; met1 66.4%, met3 58.1%; overflow over IN2 and IN3 (x 1.0 to 2.5 mm)"
gr-cal-6,Horizontal demand along the strip,global route (probe),,,,5058,,,,"place-13 flow without the port buffers; adjustments 0.3 0.3 0.05 0.05"
gr-cal-7,Horizontal demand along the strip,global route (probe),,,,7677,,,,"place-13 flow with the buffer trees split by turns along x and y; adjustments 0.3 0.3 0.05 0.05"
place-x1,Lane stretches and the density of the bands,global placement (stage stopped),,,,,,,,"each lane in an exclusive region of its own from x = 0.85 mm, channel blockages lifted during global placement; east of SYM1 61.0% against the 60% rule"
place-x2,Lane stretches and the density of the bands,detailed placement,0.000,0.000,,4546,,,53.3,"lanes in regions of their own from x = 1.2 mm; south-band crossing nets 388 mean, 579 most; overflow from a probe at 0.3 0.3 0.05 0.05"
cts-x2,Lane stretches and the density of the bands,clock tree and repair,0.013,0.0,0.150,9524,,,,"place-x2 with its tree; overflow from a probe at 0.3 0.3 0.05 0.05; a detailed-route calibration on it had 110,023 violations at 20% of its first pass and was stopped"
place-x3,Lane stretches and the density of the bands,global placement (stage stopped),,,,,,,,"lanes in regions of their own from x = 1.0 mm; east of SYM1 60.2% against the 60% rule"
place-x4,Lane stretches and the density of the bands,detailed placement,-0.271,,,,,,53.5,"lanes from x = 1.0 mm without the routability passes; south-band crossing nets 428 mean, 732 most; global-route probe stopped"
place-x5,Lane stretches and the density of the bands,detailed placement,-0.173,,,27809,,,54.4,"register-keeping synthesis (e2dafae) with -routability_max_density 0.58: every stretch within 58.9% after global placement, under IN2 and IN3 37%; crossing nets 439 mean, 827 most; overflow from a probe at 0.3 0.3 0.05 0.05"
cts-3,Lane stretches and the density of the bands,clock tree and repair,0.008,0.0,0.150,9393,,,,"current flow (place-13 netlist and placement, 452 hold buffers); overflow from a probe at 0.3 0.3 0.05 0.05; 205 units in 78 gcells at the route stage's 0.1 0.3 0 0.05"
place-c1,Lane stretches and the density of the bands,global placement (stage stopped),,,,,,,,"scratch RTL with the lane results handed from lane to lane (bench passed, same figures); 50,217 cells; east of SYM1 63.6% after global placement (over the 60% rule); crossing nets 415 mean, 665 most; not kept"
route-3,Lane stretches and the density of the bands,global route and repair (stopped),,,,205,,,,"current flow with the overflow stop lifted in a trial: incremental global route after repair ran over 40 min and was stopped; with a full second global route (81 gcells over) repair_antennas' incremental reroute ran over 35 min and was stopped; route stage left unchanged"
eco-1,Post-route repair on the first routed design,post-route repair (trial on route-2),-0.482,-3.074,0.047,,99709,,,"flow/eco.tcl run by hand on the route-2 database, each detailed route capped at one pass, 4 threads, 90 min; OpenROAD extraction; from -1.003 ns and TNS -30.74, 708 slew and 121 capacitance pins over to 137 and 36, antennas 225 to 37 nets; drc column is the router's own count (98,210 after route-2's first pass)"
gr-t1,Rail stacks and the met3 tracks,global route (probe),,,,0,,,,"cts-3 with one rail stack in four kept (scratch script), adjustments 0.1 0.3 0 0.05, 4 threads, no pin access; 205 units in 78 gcells with every stack"
gr-t2,Rail stacks and the met3 tracks,global route (probe),,,,6528,,,,"cts-3 with one rail stack in four kept, adjustments 0.3 0.3 0.05 0.05, 4 threads; 9,393 with every stack"
dr-t1,Rail stacks and the met3 tracks,detailed route (calibration stopped in its third pass),,,,108,56992,,,"cts-3 with one rail stack in four kept, global route 0.1 0.3 0 0.05 after pin access (one gcell over), 8 threads; router passes 80,122 then 56,992 violations (first routed design: 127,669 then about 1% fewer)"
place-14,Rail stacks and the met3 tracks,detailed placement,0.048,0.0,,,,,,"current flow on the grid with one rail stack in four (commit 17bccb5); south stretches 49.8% to 60.8% after repair"
cts-4,Rail stacks and the met3 tracks,clock tree and repair,0.013,0.0,0.145,,,,,"place-14 with its tree, placement parasitics"
route-4,Rail stacks and the met3 tracks,detailed route,-0.364,-0.364,0.071,128,0,,,"route stage of commit 0ad809c: global route 128 units in 3 gcells; detailed router 84,759 violations after its first pass, 0 after its 17th, 1 h 24 min on 14 threads; timing at global-route parasitics; 1,000 antenna nets left for the post-route stage"
eco-2,Rail stacks and the met3 tracks,post-route repair and incremental detailed route,-2.490,-18.565,0.055,,0,,,"make eco on route-4 (OpenROAD extraction, ss): from -0.804 ns and TNS -14.76 before repair; 731 nets rerouted, router 9,480 to 0 in 12 passes on 14 threads; 1,002 antenna nets not repaired; worst path inside lane 3's multiplier on long rerouted wires"
signoff-2,Rail stacks and the met3 tracks,whole sign-off run,-2.826,-25.88,,,,,,"signoff run on eco-2 (commit 40cb959), SIGNOFF FAIL in 2,648 s: routing, DRC and LVS pass (their pending rows removed), slack fails only setup at ss in func (41 endpoints), antenna 1,002 nets, electrical 337 slew and 50 capacitance pins at ss, sdc fails the scan ports' func delays, IR drop 0.96%"
eco-t1,Straight guides for the post-route stage,post-route repair and incremental global route,0.001,0.0,0.055,,,,,"trial v1: the post-route stage as in eco-2 on route-4, 4 threads, stopped after its incremental global route (GRT-0115, congestion); estimated after repair; 221 nets with guides over twice their half-perimeter plus 50 um (route-4: 132)"
eco-t2,Straight guides for the post-route stage,post-route repair and incremental global route,-0.115,-0.115,0.055,,,,,"trial v2: route stage's layers and adjustments set and repair_timing -skip_buffer_removal; 260 detoured nets"
eco-t3,Straight guides for the post-route stage,post-route repair and incremental global route,-0.115,-0.115,0.055,,,,,"trial v3: v2 with global_route -end_incremental -infinite_cap; the same guides as v2"
eco-t4,Straight guides for the post-route stage,detailed route (stopped),,,,,1787,,,"straight guides for all 805 unrouted nets of v1, 8 threads: 15,157 violations after the first pass, 1,787 after the ninth; stopped"
eco-3,Straight guides for the post-route stage,detailed route (stopped),,,,,453,,,"make eco with straight guides for 167 detoured nets, no macro test: 9,605 to 453 violations in 15 passes on 14 threads, then flat; 32 straight guides crossed an SRAM; stopped"
eco-4,Straight guides for the post-route stage,post-route repair and incremental detailed route,-0.267,-0.963,0.056,,0,,,"make eco on route-4 (OpenROAD extraction, ss): 731 nets rerouted, 135 of 167 detoured nets given straight guides (32 kept their global guides at macros); router 8,956 to 0 in 14 passes on 14 threads, 39 min; worst path SRAM IN3 dout1 to u_in_buf.near_data[25] (half cycle); 152 slew and 33 capacitance violations; 998 antenna nets"
synth-rtl,Synthesis for the RTL proof,synthesis,,,,,,549408,,"memory -nowiden, no fsm pass, -keepdc in the lanes: rtl check passes on the synthesized netlist (13,377 of 13,427 registers proved, 50 by random simulation, 513 of 513 macro inputs); +331 logic cells; not placed"
eco-4 signoff,Straight guides for the post-route stage,whole sign-off run,-0.422,-3.903,,,,,,"signoff run on eco-4 (finish by the committed stage from build/eco), SIGNOFF OPEN in 4,716 s: DRC passes; slack fails setup at ss in func only (23 endpoints), electrical 282 slew and 34 capacitance pins at ss, antenna 998 nets, rtl as before; routing, LVS, sdc, constrained, exceptions pass"
ant-t1,Antenna repair after detailed routing,antenna repair and incremental detailed route,-2.344,-18.117,0.056,,0,,,"trial of the antenna stage on eco-2, 6 threads: repair_antennas -allow_congestion, 3,515 diodes, 1,002 nets rerouted, router 30,064 to 0 in 16 passes (1 h 24 min); antenna nets 1,002 to 197"
ant-1,Antenna repair after detailed routing,antenna repair and incremental detailed route,-0.295,-1.296,0.057,,0,,,"make antenna on eco-4, 14 threads: 3,477 diodes on 998 nets, router 30,264 to 0 in 22 passes; antenna nets 998 to 214 (check_antennas); 186 slew and 38 capacitance violations"
ant-1 signoff,Antenna repair after detailed routing,whole sign-off run,-0.372,-4.271,0.101,,,791050,,"signoff run --record on ant-1 (the flow of commit 18e0a1f with the antenna stage), 2,616 s: SIGNOFF FAIL only on the stale record pending row (removed); DRC, LVS, routing, sdc pass; open: slack (29 endpoints at ss func), electrical 321 slew and 41 capacitance pins at ss, antenna 214 nets, rtl; runs/signoff.csv rewritten"
closure-t,Closure stage,repair trial on ant-1 (no route),-0.247,-0.639,0.101,,,,,"sign-off corner extraction (max and min RC rules with the kit's cut resistances) read ant-1 exactly as sign-off did (-0.372, -4.271, +0.101, 321 slew, 41 capacitance); repair_design with scan_en and test_mode held by case analysis left 110 slew and 19 capacitance pins; repair_timing stopped at -0.247 (estimated) with RSZ-0075 on the read-path repeaters"
b,Closure stage,route stage global route (stopped),,,,511,,,53.7,"synthesis for the RTL proof with select gates fixed on their registers in placement; place -0.278, CTS +0.121 (estimated); global route 6.31 m, 362 gcells over capacity; stopped by the stage's rule"
b1,Closure stage,route stage global route (stopped),,,,5915,,,54.0,"synthesis for the RTL proof with the current placement; place +0.013, CTS +0.023; global route 6.66 m, 5,430 gcells over capacity"
b2,Closure stage,route stage global route (stopped),,,,285,,,53.0,"current synthesis with select gates fixed on their registers; placed macro-read slack +1.87 (was +0.05), place -0.221, CTS -0.176; global route 6.05 m (route-4 5.84 m), 193 gcells over capacity, 159 of them at y 600 to 650 um in the north band; change not kept"
closure-1,Closure stage,closure round 1 on ant-1,-0.390,-0.543,0.084,,0,,,"1,099 diodes, 13 select gates moved, repair_design 114 buffers and 220 resized, 99 SRAM input drivers sized up, 1,388 nets rerouted (333 with straight guides), router 29,195 to 0 in 19 passes (1 h 03 min, 14 threads); antenna nets 214 to 131; 64 slew and 33 capacitance pins; the moved gates' nets were repaired on their old extracted wires"
closure-2,Closure stage,closure round 2 on closure-1,-2.197,-2.197,0.083,,0,,,"500 diodes, 2 select gates moved, repair_design 40 buffers and 12 resized, 20 SRAM drivers sized up, 153 nets rerouted (90 with straight guides, 10 kept), router 8,601 to 0 in 22 passes (44 min); antenna 131 to 43; one endpoint fails (u_classifier.power[2]): its split net crossed the macro row on a global-route detour, 1.06 pF; 54 slew and 22 capacitance pins"
closure-3,Closure stage,closure round 3 on closure-2,-1.205,-1.205,0.081,,0,,,"127 diodes; repair_design 15 buffers and 4 resized, 10 SRAM drivers sized up, 12 macro-pin repeaters moved to their pins, 8 cell outputs given a buf_8; 67 nets rerouted (35 detoured, all given straight or channel guides); router 4,112 to 0 in 22 passes (1 h 08 min); antenna 43 to 17; 44 slew and 7 capacitance pins; u_classifier.power[2] still fails"
closure-3 signoff,Closure stage,whole sign-off run,-1.205,-1.205,0.081,,,799354,,"signoff run --record on closure-3 (build/signoff/full6), 2,813 s: SIGNOFF OPEN; 24 pass incl. lock, DRC, LVS, routing, sdc, gatesim, mutants, IR (0.96%); open: slack (1 endpoint), electrical (44 slew and 7 capacitance pins at ss), antenna 17, clocks (pclk port skew 0.784 against 0.75, new), rtl; runs/signoff.csv rewritten"
closure-4,Closure stage,closure round 4 on closure-3 (stopped),,,,,,,,"31 diodes, 2 long nets on the failing path chained with 3 buf_8, 18 diodes moved back to their gates, 3 macro-pin repeaters moved; estimated +0.101 after repair; 91 nets rerouted; router 1,564 to 100 in 4 passes, then one worker ran alone for over 75 min at 100 violations in the fifth pass; stopped, no database kept"
closure-4b,Closure stage,closure round 4 on closure-3 again,-0.549,-0.549,0.079,,0,,,"stage of commit ec7e6c5 without its last two additions, CLOSURE_START=4: 51 cells that drove nothing removed with 218 diodes; 43 diodes and 8 buf_16 beside antenna pins; 1 select moved; classifier path chained with 6 buf_8 along an L and through the IN3/TAP channel; 2 pclk port registers moved to an earlier leaf; estimated +0.073 ns after repair; 104 nets rerouted; router 3,631 to 0 in 28 passes, 3 h 02 min on 14 threads (guides-tiles passes of 30, 25, 69 and 9 min with one worker alone); antenna nets 17 to 14; 40 slew and 1 capacitance pin at ss; setup misses on u_classifier.power[2] only"
closure-4b signoff,Closure stage,whole sign-off run,-0.549,-0.549,0.079,,,799075,,"signoff run --record on closure-4b (build/signoff/full7), 2,564 s: SIGNOFF FAIL only on the clocks pending row, whose miss is gone (pclk port skew 0.433 ns against 0.75; row removed); open: slack (1 endpoint), electrical (40 slew and 1 capacitance pin at ss), antenna 14, rtl; DRC, LVS, routing, IR (0.96%) pass; runs/signoff.csv rewritten"
closure-5,Closure stage,closure round 5 on closure-4b,0.021,0.000,0.078,,0,,,"stage of this commit before the antenna pass's fix, CLOSURE_START=5: u_classifier.power[2]_reg moved 1,959 um along its chain (1.617 ns earlier data) onto clock_leaf_676, 4 repeaters and 1 buffer removed with 6 diodes; 22 diodes and 4 buf_16 for 14 antenna nets; 1 select gate moved with 26 repeaters; 595 diodes moved back to their gates; repair_design 7 buffers, 3 resized; 184 nets rerouted (131 straight or channel guides); router 10,192 to 0 in 43 passes, 1 h 34 min on 14 threads; antenna nets 14 to 28; the antenna pass after the route stopped with DRT-0352 (repair without -allow_congestion) and the stage's last part ran alone on the round's database; stage extraction: +0.021 ns, hold +0.078, 23 slew and 1 capacitance pin at ss"
closure-5 signoff,Closure stage,whole sign-off run,0.021,0.000,0.078,,,799318,,"signoff run --record on closure-5 (build/signoff/full8), 2,547 s: SIGNOFF FAIL only on the slack pending row, whose miss is gone (setup +0.021 ns at ss in func, hold +0.078 at ff; row removed); 25 pass incl. lock, DRC, LVS, routing, clocks, sdc, gatesim, mutants, IR; open: electrical 23 slew and 1 capacitance pin at ss only, antenna 28 nets, rtl 2,028 registers; views rebuilt (871 s, views-check passes at ss, tt and ff); own checks on closure-5 by hand: scan shift 259 s, clock slew 448 s (worst 611 ps at ss), reset 16 s, targets 29 s, withdrawn on the GDS: pass"
closure-6,Closure stage,closure round 6 on closure-5,0.042,0.000,0.080,,0,,,"stage of this commit, CLOSURE_START=6: no register moved, no dead cell; 92 diodes and 14 buf_16 for 28 antenna nets (36 pins); net4807 chained with 2 buf_8 through the channel (1,260 um); 216 diodes moved back to their gates; repair_design 2 buffers, 2 resized, 1 SRAM driver sized up, 1 output buffered; 31 nets rerouted (43 detoured nets given straight guides); router 3,866 to 0 in 28 passes, 1 h 45 min on 14 threads; antenna nets 28 to 12; the antenna pass after the route (45 diodes, its route 2,092 to 96 in 7 passes) was stopped by hand and the stage's last part ran alone on the round's database; stage extraction: +0.042 ns, hold +0.080, 16 slew and 0 capacitance pins at ss"
closure-6 signoff,Closure stage,whole sign-off run,0.042,0.000,0.080,,,800029,,"signoff run --record on closure-6 (build/signoff/full9), 2,814 s: SIGNOFF OPEN, no check fails; 26 pass incl. lock, slack (setup +0.042 ns at ss in func, hold +0.080 at ff), DRC, LVS, routing, clocks, sdc, gatesim, mutants, IR; open: electrical 16 slew pins (SRAM address inputs) and 1 capacitance pin (IN3 dout1[1]) at ss only, antenna 12 nets, rtl 2,028 registers; views rebuilt (800 s, views-check passes at ss, tt and ff); own checks on closure-6 by hand: scan shift 286 s, clock slew 573 s (worst 606 ps at ss), reset 17 s, targets 33 s, withdrawn on the GDS: pass"
closure-7a,Closure stage,closure round 7 on closure-6 (its route),0.066,0.000,0.080,,0,,,"stage at the start of this round, CLOSURE_START=7: 25 SRAM address nets over 0.14 ns at ss lost 102 diodes (one moved beside each of 20 pins); 51 diodes and 7 buf_16 for 18 antenna nets; 8 stages ahead of SRAM input buffers sized up; 55 detoured and 25 SRAM nets on straight guides; router 3,946 to 0 in 10 passes (38 min 51 s, 14 threads); antenna 18 to 9; 7 slew and 1 capacitance pins at ss"
closure-7a signoff,Closure stage,whole sign-off run,0.066,0.000,0.080,,,800125,,"signoff run --record on closure-7a (build/signoff/full10), 2,885 s: SIGNOFF OPEN, no check fails; 26 pass; open: electrical (7 slew pins, worst SYM1 addr0[1] 0.179 ns, and IN1 dout1[6] 28.73 fF against 27.56), antenna 9 nets, rtl"
closure-7,Closure stage,session after round 7's route on closure-7a,0.066,0.000,0.080,,0,,,"stage of commit d5ccaf3 (CLOSURE_ROUND=7 CLOSURE_AFTER=1; its first attempt stopped with DRT-0310): 20 SRAM pin nets (14 address inputs over 0.14 ns, 6 data outputs over 97% of their load limit) lost 19 diodes and got straight guides and a wider spacing; antenna pass 1: 29 diodes, router 1,210 to 0 in 7 passes (27 min), antenna 8 to 4; pass 2: 17 diodes, 493 to 0 in 4 passes, antenna 2"
closure-7 signoff,Closure stage,whole sign-off run,0.066,0.000,0.080,,,800192,,"signoff run --record on closure-7 (build/signoff/full11), 2,451 s: SIGNOFF OPEN, no check fails; 26 pass; open: electrical (1 slew pin, IN1 addr0[2] 0.157 ns; 3 capacitance pins at ss, IN1 dout1[6] 33.2 fF against 27.56, and 2 at tt), antenna 2 nets, rtl"
closure-7b,Closure stage,session after round 7's route run again on closure-7,0.066,0.000,0.079,,0,,,"stage of this commit (CLOSURE_ROUND=7 CLOSURE_AFTER=1, 16 min): 14 SRAM pin nets (11 address inputs over 0.14 ns, 3 data outputs over 97% of their load limit) lost 4 diodes; the 3 outputs' buffers moved beside their pins and their onward nets got straight guides; antenna pass 1: 1 diode, router 509 to 0 in 9 passes, antenna 1; pass 2: 1 diode, antenna 1"
closure-7b signoff,Closure stage,whole sign-off run,0.066,0.000,0.079,,,800187,,"signoff run --record on closure-7b (build/signoff/full12), 2,247 s: SIGNOFF OPEN, no check fails; 26 pass; open: electrical (SYM0 addr0[3] 0.150037 ns against 0.15; _39270_/Y 137.66 fF against 137.34; ss only), antenna 1 net (SYM0 addr0[3], met4 ratio 5,221 against 4,373), rtl"
trim-a,Trim stage,trim stage on closure-7b (first form),0.066,0.000,0.080,,0,,,"net2069 cleared of 2 diodes, its sdfxtp_1 to sdfxtp_4, straight guides with met2 on the half nearest the pin; buf_8 halfway on _07097_ and, by a loop that read the worst load pin again, on in_word[21]; 21 min, router 34 to 0; net2069 0.1226 ns, antenna 0; in_word[21]'s first half 666 um for 268 um (152 fF), so _31254_/Y 1.53 ns and 0.159 pF, and SYM1 addr0[6] at the limit"
trim-b,Trim stage,trim stage on closure-7b (stopped),,,,,79,,,"5 SRAM inputs over 0.145 ns cleared and routed with met2 at the pin, both load pins split, straight guides for the split nets; router 576, 338, 174, 87, then 79 after a 30-minute one-worker pass; stopped"
trim-c,Trim stage,trim stage on closure-7b,0.066,0.000,0.080,,0,,,"near-limit threshold from the environment (0.145 ns), the first load pin only, split at the straight midpoint: 5 SRAM inputs (SYM0 addr0[3], addr0[4], SYM1 addr0[6], RES0 addr0[5], addr0[6]) lost 6 diodes, 2 sdfxtp_1 to sdfxtp_4, met2 on the half nearest each pin; buf_8 halfway on _07097_; 17 min, router 236, 93, 37, 0; antenna 0; the 5 pins 0.1253 to 0.1410 ns"
trim-d,Trim stage,trim stage on closure-7b (stopped),,,,,,,,"net2069 only and the first load pin; stopped once trim-c had converged"
syn-a,Synthesis for the RTL proof,route stage global route (stopped),,,,219,,,53.3,"memory -nowiden alone; place -0.393, CTS +0.003; global route 5.78 m, 85 gcells over capacity, north band and 16 over IN2 and IN3; rtl check on the synthesized netlist 510 registers and 7 macro inputs fail"
syn-b,Synthesis for the RTL proof,route stage global route (stopped),,,,163,,,53.5,"-nofsm and -keepdc in the lanes; place +0.037, CTS +0.022; global route 5.95 m, 54 gcells over capacity in the north band; rtl check 2,832 registers and 7 macro inputs fail"
syn-c,Synthesis for the RTL proof,route stage global route (stopped),,,,5915,,,54.0,"all three parts, repeats b1 exactly; place +0.013, CTS +0.023; global route 6.66 m, 5,430 gcells over capacity, 4,302 of them over IN2 and IN3; 1,123 window cells west of x 1.75 mm; rtl check passes"
syn-d,Synthesis for the RTL proof,route stage global route (stopped),,,,0,,,53.1,"memory -nowiden and -nofsm; place -0.099, CTS +0.012; global route 5.52 m, no overflow; rtl check 80 registers fail"
syn-e,Synthesis for the RTL proof,route stage global route (stopped),,,,0,,,53.3,"memory -nowiden and -keepdc in the lanes; place +0.230, CTS +0.003; global route 5.51 m, no overflow; rtl check 384 registers and 7 macro inputs fail"
syn-c51,Synthesis for the RTL proof,route stage global route (stopped),,,,2392,,,53.9,"syn-c netlist at placement density 0.51; place +0.175, CTS +0.063; global route 6.39 m, 2,115 gcells over capacity; 729 window cells west of x 1.75 mm"
syn-base51,Synthesis for the RTL proof,route stage global route (stopped),,,,49,,,53.0,"current netlist at placement density 0.51; place +0.056, CTS -0.000; global route 5.80 m, 5 gcells over capacity"
syn-d51,Synthesis for the RTL proof,route stage global route (stopped),,,,223,,,53.4,"syn-d netlist at density 0.51; place -0.346, CTS +0.002; global route 5.90 m, 107 gcells over capacity; 173 window cells west of x 1.75 mm"
syn-e51,Synthesis for the RTL proof,route stage global route (stopped),,,,63,,,53.3,"syn-e netlist at density 0.51; place -0.016, CTS +0.076; global route 5.55 m, 1 gcell over capacity"
trim-c signoff,Trim stage,whole sign-off run,0.066,0.000,0.079,,,800195,,"signoff run --record on trim-c (build/signoff/full13), 3,619 s: SIGNOFF FAIL only on the stale antenna pending row (no antenna net left); open: electrical (_31254_/Y 155.00 fF against 154.73 at ss, in func and shift), rtl; 26 pass"
trim-e,Trim stage,trim stage on closure-7b (not used),0.066,0.000,0.080,,0,,,"as trim-c, but the buffer load of each of the two load pins moved towards its driver (wire461 12.4 um, wire1585 12.9 um); 16 min, router to 0; 3 antenna nets (the moved buffers' onward nets and one more) and _39270_/Y 0.16 pF after its reroute"
trim-f,Trim stage,trim stage on closure-7b (not used),0.066,0.000,0.079,,0,,,"as trim-c, the worst load pin read again after each buffer and each buffer on the old wire (_07097_, in_word[21]); 18 min, router 299, 111, 58, 15, 15, 0; antenna 0; the second buffer and its net both named trim_split5175, so neither the flow nor sign-off read that net's parasitics (whole run build/signoff/full14 stopped: parasitics, power, IR, structure, crossings, equiv and gatesim stopped on the name; electrical and antenna clean only for that reason)"
trim-g,Trim stage,trim stage on closure-7b (not used),0.066,0.000,0.079,,0,,,"trim-f with the buffer and net names apart; 17 min, router as in trim-f; in_word[21]'s first half 655 um for 288 um (341 um met4), _31254_/Y over its load limit again in the flow"
trim-h,Trim stage,trim stage on closure-7b,0.066,0.000,0.080,,0,,,"stage of this commit: 5 SRAM inputs lose 6 diodes, 2 sdfxtp_1 to sdfxtp_4, met2 on the half nearest each pin (0.1253 to 0.1410 ns after); buf_8 on the old wire of _07097_ and in_word[21], each half guided along the old wire (71/63 and 77/65 fF); 12 min, router 269, 126, 38, 0; antenna 0"
trim-h signoff,Trim stage,whole sign-off run,0.066,0.000,0.080,,,800210,,"signoff run --record on trim-h (build/signoff/full15), 2,423 s: SIGNOFF FAIL only on the electrical pending row, under which no miss was left; 27 pass incl. slack, antenna (no net), DRC, LVS, routing, parasitics, power, IR, gatesim; open: rtl"
e15,Trim stage,sign-off parasitics electrical and antenna,,,,,,,,"signoff run --only parasitics,electrical,antenna on trim-h with the electrical and antenna pending rows removed (build/signoff/e15), 1,040 s: all three pass"
trim-h signoff 2,Trim stage,whole sign-off run,0.066,0.000,0.080,,,800210,,"signoff run --record -j 4 on trim-h with only the rtl pending row (build/signoff/full16, commit 814326b), 2,538 s: SIGNOFF OPEN, 28 pass, none fails, rtl open (2,028 of 11,353 registers and 7 of 513 macro inputs; 2,078 RTL and 1,856 netlist registers without a partner); runs/signoff.csv unchanged"
r13,Synthesis for the RTL proof,synthesis,,,,,,,,"memory -nowiden and no fsm pass, lanes without their constant sum-bit flops: 51,748 cells (50,340 without buffers and ties); rtl check on the synthesized netlist passes (7 of 7 items, 369 s, 10 of 40,405 points by random cycles); bench, coverage and mutants pass (survivor 29 renumbered 30)"
r13-gate,Synthesis for the RTL proof,route stage global route (stopped by its rule),0.013,,0.150,76,,,,"place +0.020, CTS +0.013 (8 threads); global route 5.66 m, 70 gcells over capacity (64 by one track, 6 by two), north band over IN0 to IN3; stopped on the rule of at most 10 gcells"
r13-route,Synthesis for the RTL proof,route stage,-0.180,-1.243,0.050,76,0,,,"route stage with the rule at 100 gcells of at most two tracks: global route as r13-gate (repeated exactly); setup at global route -0.180 ns; detailed route 0 violations in 17 passes, 1 h 01 min on 14 threads; 4.42 m; 861 antenna nets before the antenna stage"
r13-eco,Straight guides for the post-route stage,post-route stage,-1.564,-3.991,0.053,,0,,,"eco stage on r13-route: first route session stopped with DRT-1231 on u_sequencer.reserved[4]_reg/RESET_B, a second route in the same session stayed at 3,636 markers for 64 passes (stopped); with the route in sessions of its own the second session cleared that net's wire and routed to 0 markers in 11 passes (20 min); after it 151 slew and 23 capacitance pins (timer's counts), 870 antenna nets; worst path regen_step_reg to code_q_reg through a 2.1 mm net into the west region and 17 repeaters back (-1.564 ns at ss)"
r13-ant,Antenna repair after detailed routing,antenna stage,-1.585,-3.953,0.062,,0,,,"antenna stage on r13-eco: 2,853 diodes for 870 antenna nets, detailed route 0 markers in 19 passes, the stage about 1 h 20 min, 151 antenna nets after; 236 slew and 43 capacitance pins (timer's counts) on its extraction"
r13-closure,Closure stage,closure round 1 (stopped),,,,,,,,"closure stage on r13-ant: the first prune session stopped with signal 11 in the register move (a later search freed the failing paths' list); with the paths read out first it moved code_q_reg 1.77 mm and three u_classifier power bits 2.35 to 3.56 mm, removed 41 cells that drove nothing, listed 59 SRAM pin nets near their limits; round 1's repair and route were stopped by the end of the session"
p-scr1,Scrambler held beside its strobes (placement trials),route stage global route (stopped by its rule),-0.220,,,335,,,,"trial: the scrambler's 74 registers held in the south band at x 3.03 mm (mean of the chip strobe registers and the code loads) after the first placement, then global_placement again from the start; placed HPWL 3.36 m (r13: 3.26 m); global route 6.08 m, 335 gcells over capacity along the west half of the strip; not adopted"
p-scr2,Scrambler held beside its strobes (placement trials),route stage global route (stopped by its rule),0.005,,0.150,10695,,,,"trial: as p-scr1 with global_placement -incremental (GPL-0156: all cells placed, incremental mode skipped); placed HPWL 3.79 m, setup +0.017 placed and +0.005 after the tree; global route 7.18 m, 10,695 gcells over capacity; not adopted"
r13-closure2,Closure stage,closure round 1 (stopped),0.118,0.000,0.065,,,,,"stage of commit 138ce8c on r13-ant: register moves (code_q_reg 1.77 mm), -0.507 ns before repair; 821 diodes for 157 antenna nets, repair_design 97 buffers and 210 resized, +0.118 ns estimated after setup repair, 22 slew pins; 1,158 nets rerouted, 339 detoured and 55 SRAM pin nets on straight guides; the detailed route in the round's session stopped in its second pass with DRT-1231 on modulation[19]_reg/RESET_B"
r13-closure3,Closure stage,closure round 1 (stopped by the end of the session),,,,,73,,,"stage of commit 4c945dc (route in sessions of its own): route session 1 stopped on the same pin 14 min in; session 2 cleared its net and routed: 28,846 markers after pass 1, 5,642 after pass 4, 997 after pass 17 (about 3 h), 2,714 after pass 18, 232 after pass 23, 91 after pass 28 (about 4 h); 81 after pass 29 and 73 during pass 30, where the end of the session stopped it (about 4 h 27 min into the second session); no report of its markers"
trim-i,Trim stage,trim stage (whole in the flow) on closure-7b,0.066,0.000,0.080,,0,,,"openroad flow/trim.tcl of commit 9d23434 on closure-7b's database, its route in a session of its own on 8 threads: router 269, 126, 38, 0 with no stop; about 36 min; build/trim/dwina_mud.odb has trim-h's MD5 sum and its figures (SRAM address inputs 0.1253 to 0.1410 ns)"
r13-closure4,Closure stage,closure round 1 (stopped by the end of the session),,,,,48,,,"stage of commit 9d23434 on r13-ant, run by make signoff in the r13 build: round session as r13-closure3 line for line; route session 1 stopped on the same pin, session 2 repeats r13-closure3's counts (28,846 after pass 1, 997 after pass 17, 2,714 after 18, 416 after 19); markers after passes 5 and 10 (3,456 and 1,730) three fifths in the north band, worst at the channel mouths beside IN0 and between IN2 and IN3; 73, 71, 68, 65, 48, 48 after passes 30 to 35 (pass 31 alone 73 min on one thread), stopped in pass 36; nothing of round 1 kept"
closure-resume,Closure stage,closure round 7 antenna passes (scratch),0.066,0.000,0.080,,0,,,"stage of commit 80a2522 with CLOSURE_START=7 on closure-7b's database kept as round7_routed.odb with a test stamp: the stage took the kept route and ran both antenna passes in sessions of their own (pass 1: 8 SRAM pin nets routed again, router 224 to 0, 2 antenna nets after; pass 2: 7 diodes, router 80 to 0, 1 antenna net after); result +0.066/+0.080 ns, 2 slew pins in the timer's list; about 35 min"
rules-a,Block rules at frame restarts,bench (RTL before the repair),,,,,,,,"bench with the eleven new cases on the RTL of commit d59ba2d: each new case fails (tap stream refused for good in restart_short_set, restart_long_set, restart_short_block and frame_end_late; wrong words in restart_mid_block, restart_late_set, marked_twice, restart_first_block, edge_discarded and scramble_frame; SRAM model stop in edge_pause); old cases pass apart from marked_second (2 tap errors expected under the repaired rules)"
rules-b,Block rules at frame restarts,"bench, coverage, mutants",,,,,,,,"signoff run --only lock,design,bench,coverage,mutants -j 8 on commit 3ce4671's tree: bench 16 of 16, coverage 3 of 3, mutants 2 of 2 with survivors 0, 6, 92, 96, 99 and 111; 414 s for mutants"
r14,Block rules at frame restarts,synthesis,,,,,,,,"synthesis of the repaired RTL in make signoff (build /var/cache/dwina/r14): 51,888 cells, 50,463 without buffers and ties"
r14-place,Block rules at frame restarts,placement,0.057,0.000,,,,756324,53.2,"placement stage of the same make signoff, 8 threads: setup +0.057 ns at ss with ideal clocks after repair"
r14-cts,Block rules at frame restarts,clock tree,0.008,0.000,0.148,,,,,"clock-tree stage of the same make signoff: setup +0.008 ns, hold +0.148 ns in the stage's report"
r14-gr,Block rules at frame restarts,route stage global route (stopped by its rule),,,,69,,,,"route stage of the same make signoff: global route 5.62 m, 69 gcells over capacity (209 units), worst 4 tracks over in one at x 1.81 mm y 642 um, where the channel between IN2 and IN3 meets the north band; 35 of the 69 in the north band at x 1.75 to 2.0 mm, 14 in the south band there; stopped on the stage's rule of at most 100 gcells of at most two tracks"
r14-c1,Stream registers under their pins,route stage global route (scratch),-1.835,,0.007,261,,,,"soft blockages 100 um wide over five north-band channel mouths: placed -0.286 ns, tree +0.004 / +0.149 ns; 5.869 m, 261 gcells over by up to 2 tracks; the cluster moved onto IN3's top-edge pins (not kept)"
r14-c2,Stream registers under their pins,route stage global route (scratch),-1.796,,-0.041,0,,,,"138 stream registers held under their pins in global placement (flow/place.tcl): placed -0.123 ns, tree +0.011 / +0.150 ns; 5.628 m, no gcell over capacity; after the route stage's repair -0.245 ns on one classifier endpoint, hold +0.052 ns, no overflow"
r14-route,Stream registers under their pins,route stage (stopped),-0.245,,0.052,0,576,,,"make signoff of commit 711d7d9 in the r14 build, from r14-c2's tree: global route 0 gcells over capacity, repair -0.245 ns on one classifier endpoint, hold +0.052 ns; detailed route on 14 threads 84,403 markers after the first pass, 59,839, 55,325, 16,620, 6,806, 4,387, 3,066, 2,304, 1,839, 1,100, 748 and 576 after the twelfth (about 1 h 21 min), then stopped by the end of the session; the stage kept no routed database"
r14-route2,Stream registers under their pins,route stage,-0.245,,0.052,0,2,,,"make signoff of commit bf0ac82 (detailed route in bounded, resumable sessions) in the r14 build: global route and repair as r14-route (repeated exactly, 0 gcells over capacity, -0.245 ns, hold +0.052 ns); route session 1 from 84,250 markers after the first pass to 3 after pass 22 and the 25th (1 h 34 min); sessions 2 and 3 stopped within 4 min on pins without access (DRT-1231: u_scrambler.work_y[2]_reg/SET_B, then u_regs.status_input_error_count[14]_reg/RESET_B), each clearing the wires of the nets on the pins found so far; session 4 went on from session 1's database with both nets cleared and ended its 25 passes at 2 markers (met1 shorts in lane 3, left to the post-route stage's route); the stage about 2 h 20 min"
bench-r35,Block rules at frame restarts,bench,,,,,,,,"signoff run --only design,bench,coverage,mutants -j 2 on the tree of commit cb8da9d (cases marked_set_waits and scramble_after_mark added), niced beside the route stage's router on 14 threads: bench 38.89 s (2,395,150 simulated cycles, 2,310,018 before), lines 99.69% and branches 99.61%, mutants 30 of 30 and 16 of 20 in control logic, survivors 92, 96, 99, 111; 19 min 47 s"
bench-idle,Block rules at frame restarts,bench,,,,,,,,"signoff run --only design,bench -j 6 on the tree of commit c166a52 (same RTL, bench and cases as cb8da9d) with no other run on the machine: bench 16 of 16 items pass, rtl_simulation_s 22.37 (limit 40), the bench check 29 s"
r14-eco,Straight guides for the post-route stage,post-route stage,-1.114,-3.481,0.052,,0,,,"eco stage of make signoff (commit bf0ac82) on r14-route2: the route stage's database read -1.548 ns (TNS -31.864) with 728 slew and 141 capacitance pins on its extraction; repair to +0.003 ns estimated; 712 nets rerouted, 108 of 121 detoured nets on straight guides; route attempt 1 stopped on DRT-1231 at u_scrambler.work_y[2]_reg/SET_B (net core_rst_n_tree_1_15, the pin that also stopped the route stage's session 2), attempt 2 with that net cleared routed 7,957 markers to 0 in 33 passes; rerouted design -1.114 ns, TNS -3.481, hold +0.052 ns, 98 slew and 18 capacitance pins; the stage about 66 min"
r14-ant,Antenna repair after detailed routing,antenna stage,-0.680,-2.293,0.052,,0,,,"antenna stage of make signoff (commit 9a21276, route in sessions) on r14-eco: 905 nets over the rule, 3,194 diodes, 905 nets rerouted; route session 1 27,831 markers after the first pass to 4 after the 25th (about 50 min, 14 threads), session 2 from its database to 0 in 9 passes (9 min); 161 antenna nets after; stage extraction -0.680 ns, TNS -2.293, hold +0.052 ns, 216 slew and 37 capacitance pins; the stage about 60 min"
r14-close1,Closure stage,closure round 1,-0.360,-0.533,0.052,,17,,,"round 1 of make signoff's closure stage (commit 9a21276) on r14-ant: repair to +0.101 ns estimated, 1,173 nets rerouted; route sessions of 25 passes: 35,696 markers after pass 0 and 120 after pass 24 (session 1, about 1 h 35 min on 14 threads), then 60, 14 and 17 (sessions 2 to 4, about 2 h 35 min together); on the routed database's extraction -0.360 ns at ss, TNS -0.533, hold +0.052, 35 slew and 13 capacitance pins; 15 of the 17 markers were shorts of net5227 (wire5228 buf_16 to wire5227 buf_16, 1.2 mm) to IN2, whose global route with -allow_congestion ran 480 um over the bank on met1"
r14-close1a,Closure stage,closure round 1 session after the route (stopped),,,,,72,,,"the session after round 1's route (commit 9a21276): 31 SRAM pin nets cleared, 16 output buffers moved, 138 diodes; its route from 5,458 markers to 72 after 20 passes of its second session, 29 of them still net5227's shorts to IN2; stopped to take commit 395dcfe, whose session after the route gives the shorted net straight guides; round 1's kept route was restamped by hand with that commit's stage stamp (its round session now also guides such nets before the route, which round 1 ran without)"
pairing-bench,Block rules at frame restarts,bench,,,,,,,,"signoff run --only design,bench,coverage,mutants -j 4 on the tree of the frame pairing repair (RTL of commit c0d3fff, cases late_set_zero, paused_block_zero and set_zero_in_pause), beside the closure stage's router: all four pass; rtl_simulation_s 31.15; late_set_zero tap words refused in 3 cycles, marked_set_waits in 4; coverage lines 99.69%, branches 99.61%; mutants 30 of 30, 16 of 20 in control logic, survivors 92, 96, 99, 111. LANES = 7 (scratch copy): +test=framing passes, the other runs fail only on the five-lane latency figures"
r15,Block rules at frame restarts,synthesis,,,,,,,,"synthesis of make signoff on commit dd75f01 (frame pairing repair): 51,613 cells, 50,188 without buffers and ties (51,888 and 50,463 on the RTL before it)"
r15-place,Block rules at frame restarts,placement,0.013,,,,,,53.0,"placement stage of make signoff (commit dd75f01), niced beside r14's closure stage"
r15-cts,Block rules at frame restarts,clock tree,0.002,0.000,0.150,,,,,"clock tree stage of make signoff (commit dd75f01)"
r15-route,Block rules at frame restarts,route stage,-0.051,-0.068,0.096,0,0,,,"route stage of make signoff (commit dd75f01), 14 threads, niced beside r14's closure router: global route 0 gcells over capacity, setup -0.051 ns after its repair (r14-route2: -0.245); detailed route 0 markers in 12 passes of session 1, 57 min (r14-route2: 2 markers after four sessions, about 2 h 20 min)"
r14-close1b,Closure stage,closure round 1 session after the route (stopped),,,,,100,,,"make signoff CLOSURE_ROUNDS=1 on r14 with the macro guides (flow of commit 395dcfe): antenna pass 1's route 7, 1, 1 and 1 markers in four sessions (about 1 h 30 min), the one left a met4 short of net2566 and net4864 at IN1's north-west corner; antenna pass 2 added 49 diodes and its route stood at 100 markers after 6 passes, with no log line for 37 min in the seventh; stopped, with the trim, finish, GDS and sign-off stages not run, to give the cores to r15 on the current RTL"
r15-eco,Straight guides for the post-route stage,post-route stage,-0.457,-2.211,0.076,,0,,,"eco stage of make signoff on r15-route: the route stage's database read -1.177 ns (TNS -17.433) with 676 slew and 111 capacitance pins; repaired to -0.267 ns estimated, 650 nets rerouted, 1 net routed over a macro and 107 detours given straight guides. The stage of commit dd75f01 stopped in each of its three route attempts on a RESET_B pin without access (u_regen.convert_index[0]_reg, u_sequencer.set_full_before[0]_reg, spacing[236]_reg, all sdfrbp_1 in MX orientation with unchanged places and neighbours); in the route sessions of commit 82ae25d, sessions 1 to 3 stopped on the same pins and session 4 went on from session 3's pass 3 with the three nets cleared, to 0 markers in 10 passes; -0.457 ns at ss on its extraction, TNS -2.211, hold +0.076, 92 slew and 15 capacitance pins (r14-eco: -1.114 ns)"
r15-ant,Antenna repair after detailed routing,antenna stage,-0.316,-1.765,0.068,,0,,,"antenna stage of make signoff (commit 82ae25d) on r15-eco: 852 nets over the rule, 2,979 diodes, 0 nets routed over a macro; detailed route 0 markers in 11 passes of session 1 (about 25 min, 14 threads); 172 antenna nets after; -0.316 ns at ss, TNS -1.765, hold +0.068, 163 slew and 19 capacitance pins on its extraction (r14-ant: -0.680 ns, 161 antenna nets); the closure stage was starting at landing"
bench-idle2,Block rules at frame restarts,bench,,,,,,,,"signoff run --only design,bench -j 4 on the tree of commit 8a2a7ea (take-over and next-edge repairs, fourteen new cases) with the machine's two flow runs stopped for the measurement: bench 16 of 16 items pass, rtl_simulation_s 30.71 (limit 40); held to seven cores beside a router on the other eight, 42.77"
r16,Block rules at frame restarts,synthesis,,,,,,,,"synthesis of make signoff on the RTL of commit 6dff05e (take-over and next-edge repairs): 51,472 cells, 50,066 without buffers and ties (51,613 and 50,188 in r15)"
r16-place,Block rules at frame restarts,placement,-0.241,-0.241,,,,754391,53.1,"placement stage of make signoff (RTL of commit 6dff05e), 8 threads on eight cores beside r15's closure stage; the one failing endpoint is u_classifier.power[9]_reg, the classifier path of earlier runs (r15-place: +0.013)"
r16-cts,Block rules at frame restarts,clock tree,-0.015,-0.020,0.150,,,,,"clock tree stage of make signoff (RTL of commit 6dff05e) (r15-cts: +0.002)"
r16-route,Block rules at frame restarts,route stage,-0.228,-0.228,0.056,0,0,,,"route stage of make signoff (RTL of commit 6dff05e), 8 threads on eight cores beside r15's closure stage: global route 0 gcells over capacity, setup -0.228 ns after its repair (r15-route: -0.051); detailed route 0 markers in session 1, 66 min; 887 nets over the antenna rule after it"
