# Dwina-MUD

Dwina-MUD is the HSDPA multicode detector and interference canceller of a handset receiver. It takes
512-chip blocks of received samples at two samples a chip, equalizes them with a 32-tap chip-level
equalizer on five complex MAC lanes, descrambles and despreads all sixteen SF16 codes with a 16-point
Hadamard transform, decides which codes are active and whether each carries QPSK, 16QAM or 64QAM,
regenerates the active codes through the 16-tap channel estimate, subtracts them from the stored
samples, and equalizes and despreads the residual a second time. Soft symbols leave on an AXI4-Stream
to the demapper, and an APB3 register file configures the block. It is one flat level, `dwina_mud`,
in sky130hd at 76.8 MHz, with its buffers in nine `sky130_sram_1kbyte_1rw1r_32x256_8` macros, because
the memory release withdraws the 512x32 macro that the first architecture used.

![routed layout](runs/route.png)

The picture is the metal of the GDS of the current flow's final design (run trim-h, west to the
left; the macro row is IN0 to IN3, TAP, RES0, RES1, SYM0 and SYM1, with met5 supply straps along the
length).

## Targets and results

Figures marked trim-h come from the whole `signoff run --record` on the current final design
(build/signoff/full16, the same figures as full15): route-4 and eco-4 (flow of commit 18e0a1f), one round of the antenna stage as
run ant-1 (commit 3f12a9a), and seven rounds of the closure stage, each run from flow/closure.tcl as it
then stood: closure-1 to closure-3, closure-4b (the stage of commit ec7e6c5 without its last two
additions), closure-5 (the stage of commit 8ecb678 before its antenna pass's fix), closure-6 (the stage
of commit 4dbb787, whose antenna pass after the route was stopped by hand), and round 7, whose route
(closure-7a, whole run build/signoff/full10) came from the stage as it stood at the start of that round
and whose session after the route (closure-7) from the stage of commit d5ccaf3, and that session run
once more (closure-7b) from the stage of commit 37b7e5b (run record "Closure stage"), followed by the
trim stage of this commit (trim-h, run record "Trim stage"). The committed closure script has not been
run in one piece, and it runs the session after the route once a round. closure-7b marks the whole run
on closure-7b (build/signoff/full12, commit 37b7e5b), closure-7 the whole run on closure-7
(build/signoff/full11, commit 1bdbd46), closure-6 the whole run on closure-6
(build/signoff/full9, commit 4dbb787), closure-5 the one on closure-5
(build/signoff/full8, commit 8ecb678), closure-4b the one on closure-4b (commit dcf340c), closure-3 the
one on closure-3 (commit 4ea684a), ant-1 the one on ant-1 (commit 3f12a9a), eco-4 the one on eco-4,
eco-2 the run on the same route before the straight guides (commit 40cb959, run record "Rail stacks and
the met3 tracks"), and route-2 the first whole run on the first routed design (run record "First routed
design"), all on the frozen RTL.

| target | specification | result |
|---|---|---|
| core clock at ss, routed, extracted, OCV | 13.0208 ns | met, an estimate for every path through a macro (see below the table): setup +0.066 ns at ss in func, every endpoint (trim-h; +0.066 on closure-7b and closure-7); closure-6: +0.042 ns; closure-5: +0.021 ns, after u_classifier.power[2]_reg moved 1.96 mm along its repeater chain; closure-4b: -0.549 ns on that endpoint; closure-3: -1.205 ns on the same endpoint; ant-1: -0.372 ns (29 endpoints, TNS -4.27 ns); eco-4: -0.422 ns; eco-2: -2.826 ns; route-2: -1.053 ns (108 endpoints) |
| hold at every corner | not negative | met, an estimate for every path through a macro (see below the table), at every corner and mode (+0.080 ns at ff, trim-h; met on closure-7b, closure-7, closure-6, closure-5, closure-4b, closure-3, ant-1, eco-4, eco-2); route-2: +0.033 ns at ff, +0.094 at tt, +0.260 at ss |
| APB clock, scan shift | 25 ns, 40 ns | met (shift setup +13.1 ns at ss) |
| withdrawn 512x32 macro | none in netlist, database, GDS, LEF | none in the synthesized and final netlists, final database and GDS |
| buffer read latency | 4 cycles | 4 in every configuration (`make -f tb/tb.mk buffer_tb`) |
| block latency, block cycles | at most 10,240 | 9,025 and 8,705 (bench `+test=workload`) |
| cell count | about 37,000 | 50,066 without buffers and ties (L = 5, synthesis of run r16, current RTL); 50,188 before the take-over and next-edge repairs (r15), 50,463 before the frame pairing repair (r14), 50,340 before the block-rule repair (r13); trim-h's netlist: 50,315 |
| starting utilization | 46% | 46.3% in the floorplan check of CI on the current netlist (commit 711d7d9); 46.2% on place-13 (commit 3188b5f); 46.0% in the first whole run |
| outline | rectangle at least 4:1, die at most 3.47 mm2 | die 4,994.68 x 690.88 um (3.451 mm2), 7.2:1, frozen in the floorplan |
| signal layers | met1 to met4 | met1 to met4, met5 supplies only (`scripts/check_targets.tcl`) |
| static IR drop | at most 3% per rail | 0.96% (15.3 mV) with one rail stack in four (eco-2); 0.90% (14.4 mV) with every stack (route-2), fed at the met5 supply pins |
| global-route overflow | none | none at the route stage's global route of the current RTL (r15, 0 detailed-route markers after it), and none on the RTL before the frame pairing repair with the stream registers held under their pins (r14-c2, run record "Stream registers under their pins"); 69 gcells before that change (r14), 70 gcells, 64 by one track and 6 by two, in the north band over IN0 to IN3 (r13-route, synthesis of run r13); 91 units, one listed gcell (route-2); 128 units in 3 gcells with the thinned rail stacks (route-4, earlier synthesis), 205 units in 78 gcells before (cts-3) |
| routing, DRC, LVS, antennas | clean | routing, DRC (density not checked by the command), LVS and antennas pass (trim-h): no antenna net after the trim stage; closure-7b had 1 antenna net after the antenna stage, seven closure rounds and a second session after the last round's route (2 on closure-7; 998 before the antenna stage, 214 after it, 17 on closure-3, 14 on closure-4b, 28 on closure-5, 12 on closure-6, 9 on closure-7a); route-2 had 35,700 router markers, 16,968 DRC results and 1,604 shorts |
| bench, all twelve runs | at most 40 s | 30.7 s at commit 8a2a7ea (the current bench and RTL) with the machine's flow runs stopped for the measurement (run bench-idle2, `signoff run --only design,bench -j 4`); 42.8 s held to seven cores beside a router on the other eight, and 45.2 s under a load average of about 15, so a check beside a flow run can exceed the limit; 22.4 s at commit c166a52 on an idle machine (run bench-idle), before the seventeen cases of the frame pairing, take-over and next-edge repairs |
| scan shift, every chain | flushes | eight chains, 13,049 flops, on the final netlist of trim-h (the scan-shift recipe run by hand, 237 s, scan isolation proof included); first routed design: 140 s |
| clock-tree slew, every corner and mode | within each cell's limit | none over on trim-h; worst 605 ps at ss, 385 ps at tt, 265 ps at ff, on pclk's clock_leaf_1280 (the clock-slew recipe run by hand, 477 s); first routed design: 601 ps at ss on clk |

Every arc through an SRAM macro is timed with the only Liberty view that the kit has for it (tt, 1.8 V,
25 C) under a 10% derate, and the final layout (trim-h) drives the macros' address inputs at 0.125 to 0.141 ns,
beyond the 0.04 ns range of that view's tables, so the setup and hold figures of paths through a macro
are estimates.


## Status

The RTL was frozen at commit 4f89ee9. A later RTL change needs a reason from a report, a review or a
failing test. Six have been made since. Commit 5d25839 computes the transform's prefix carries as
whole vectors, because that function took half of the bench's simulation time; yosys sat proves the
new function equal to the old one. The lanes no longer register the four bits of their sum row above
bit 21, which are constant ones, because the RTL check could not pair those flops and what they feed
(run record "Synthesis for the RTL proof"); yosys sat proves the bits constant (`make formal`). Commit
3ce4671 repairs the block rules at frame restarts, the reads of next-edge words that are being written,
the refusal after a next block discarded after a start, and the reload of the scrambling code by the
first block started in a frame, because eleven testbench cases failed on the RTL before it (run record
"Block rules at frame restarts", design review R27 to R38). Commit c0d3fff pairs the two streams'
frames in the order in which they start instead of within 11,240 cycles, because three cases whose
marks lie further apart failed (same run record, section "Frame marks far apart", design review R42 to
R44). Commit 1ccefd2 lets a second frame mark take over the latest pair by the specification's rules,
and commit 6dff05e lets a block waiting idle take a next block cut just after its chip 15 as its next
edge, because fourteen cases failed on the RTL before them (same run record, sections "Take-over by the
specification's rules" and "Next edge of a block cut after its chip 15", design review R45 and R46).

No layout of the current RTL is finished. Every layout figure below and in the table of targets is of
trim-h, which was built from the RTL before commit 3ce4671 and so contains neither the repaired block
rules nor the frame pairing repair. `make signoff` on the current tree rebuilds every stage from the
current RTL. Its run on commit dd75f01 and later (r15) placed the design (setup +0.013 ns), built the tree
(+0.002 ns, hold +0.150 ns), and routed it with no gcell over capacity, -0.051 ns after the global
route's repair and 0 detailed-route markers in one session of 12 passes (57 min), with the stream
registers held under their pins (commit 711d7d9, run record "Stream registers under their pins"). Its
post-route stage stopped on pins without access in each of its three attempts, and in the same bounded,
resumable sessions as the other stages (commit 82ae25d) it routed to 0 markers and read -0.457 ns at ss
on its extraction (TNS -2.211 ns, hold +0.076 ns, 92 slew and 15 capacitance pins, run r15-eco). Its
antenna stage routed 2,979 diodes to 0 markers in one session and left 172 nets over the antenna rule,
-0.316 ns (TNS -1.765 ns), hold +0.068 ns, 163 slew and 19 capacitance pins for the closure stage (run
r15-ant). The closure, trim, finish and GDS stages and the sign-off run on r15 have not run. r15 is also
not the final layout, since its RTL breaks the specification's frame pairing on six directed inputs
(design review R45).

The run before it (r14, on the RTL of commit 3ce4671 without the frame pairing repair) went through the
route, post-route and antenna stages and the first closure round (runs r14-route2 to r14-close1b). Round
1 reached +0.101 ns estimated and -0.360 ns on its routed extraction (TNS -0.533 ns, hold +0.052 ns, 35
slew and 13 capacitance pins), and its route took four hours, most of it on one net whose incremental
global route ran over IN2; the post-route, antenna, closure and trim stages now give such nets straight
guides clear of the macros (commit 395dcfe, run record "Closure stage", section "Global routes over the
macros"). r14 was stopped in the closure stage's second antenna pass, so it has no finished layout either.

The design is not signed off. The whole `signoff run --record` on the current final design (trim-h,
build/signoff/full16, 4 cores, commit 814326b) gives SIGNOFF OPEN in 2,538 s: 28 checks pass, none
fails, and the RTL check is open on its pending row. Its figures equal those of the run before it
(full15, which failed only on a pending row with no miss left under it). Setup and
hold pass in every mode and corner (setup +0.066 ns at ss in func, hold +0.080 ns at ff). The only
open check is the RTL check, which cannot pair about 2,000 registers that the synthesis of trim-h merged
or renamed (run record "Synthesis for the RTL proof"). The flow's synthesis now keeps array words
(`memory -nowiden`) and state encodings (no fsm pass), and with the lane change above the check passes on
its synthesized netlist (run r13, 369 s) and on the routed database of its route stage (401 s). That netlist is not yet laid out to the end, so every layout
figure in this README is of trim-h, which was built from the earlier synthesis as described above.
The new netlist's route stage (run r13-route) routed it with 0 detailed-route violations in 17
passes (1 h 01 min on 14 threads, 4.42 m of wire, setup -0.180 ns at global route). Its post-route
stage (r13-eco) routed with 0 markers once its route ran in a session of its own (run record "Straight
guides for the post-route stage") and read -1.564 ns of setup at ss on its extraction, on a path that
crosses the strip twice. Its antenna stage (r13-ant) left 151 of 870 antenna nets with 0 markers. In
the closure stage's round 1, the register move took that path's register 1.77 mm towards its data and
the repair reached +0.118 ns estimated, but the round's detailed route stopped on a pin without access
point, and routed in sessions of its own it stood at 997 markers after 17 passes and 73 in its 30th,
where the end of a session stopped it. Run again (r13-closure4), it repeated those counts through the 26 passes compared,
and three fifths of its markers lie in the north band, worst where the band meets the channels beside
the input banks, among the round's antenna buffers and diode clusters (run record "Closure stage",
section "Route sessions and kept routes"). On the earlier netlist's databases, the trim stage ran whole
in the flow with its route in a session of its own and gave trim-h's database bit for bit (trim-i), and
the closure stage went on from a kept route with its two antenna passes (closure-resume). Holding the scrambler beside its
strobes in placement instead raised the global route's overflow to 335 gcells or more (run record
"Scrambler held beside its strobes"). The closure and trim stages have not yet run on the new netlist to
the end. The level is flat, so no timing across a
hierarchy applies.

No release run has been made. `make signoff` from a clean checkout runs the whole flow, which by the
recorded stage times takes over 14 hours (route stage 3.5 h, antenna stage 2 h, each closure round 1.5
to 3 h), and no figure here comes from such a run. The closure stage keeps each finished round
(build/closure/roundN.done holds the stage's stamp), so a `make` stopped inside the stage goes on from
the next round, and the stage ends before a round whose input leaves no setup, hold, slew, load or
antenna miss.

The closure stage (run record "Closure stage") repairs on the parasitics of the sign-off corners, which
the flow now extracts as sign-off does and which read ant-1 exactly as sign-off had. Its cause-level fix
is for the half-cycle reads from the input banks, whose bank-select muxes the placer had put at the west
end, up to 2.4 mm from their registers: the stage moves a select that feeds a failing read onto its
register. Over three rounds on ant-1 it took setup from 29 failing endpoints (TNS -4.27 ns) to one, slew
pins at ss from 321 to 44 and antenna nets from 214 to 17. A fourth round (closure-4b) first removes
the cells that repair had left driving only diodes (51, with a clkbuf_16 on the failing classifier net),
chains the classifier path's three nets along an L or through the channel, buffers the antenna pins that
diodes did not mend and moves the two late pclk port registers to an earlier leaf: setup -0.549 ns on the
same endpoint, the pclk port skew back within its limit, 40 slew and 1 capacitance pin at ss and 14
antenna nets. Its detailed router took 3 h 02 min, two thirds of it in passes below 100 violations that
ran one worker alone for up to 69 min. A fifth round (closure-5) moved the failing register
u_classifier.power[2]_reg 1.96 mm along its repeater chain towards its data, where the data arrives
1.6 ns earlier, onto a leaf of its own clock branch there (its output paths had 3.8 ns to spare): setup
+0.021 ns, 23 slew and 1 capacitance pin at ss, but 28 antenna nets, since the nets that it rerouted
brought new ones. Its router took 1 h 34 min. A sixth round (closure-6) mended most of those antennas with 92 diodes and
14 buffers and chained the 2.7 mm net4807: setup +0.042 ns, 16 slew pins at ss, all SRAM address inputs,
and 12 antenna nets; its router took 1 h 45 min, and the antenna repair after it was stopped in its
route. The SRAM pins read slew between 10% and 90% of the swing, the cells between 20% and 80%, so a
buf_16 must hand an address pin 0.11 ns, about 45 fF of load, while the address nets 135 to 200 um
into the channels carried 55 to 70 fF of detoured wire, mostly coupling, and up to 11 diodes. A seventh
round (closure-7a) cleared those nets of their diodes and routed them again on straight guides: 7 slew
pins and 1 capacitance pin at ss, 9 antenna nets, router 39 min. A session after its route (closure-7)
judged the SRAM pins again, routed 20 of them with a wider spacing and ran two antenna repairs: 1 slew
pin, 2 antenna nets, but 3 capacitance pins at ss and 2 at tt, since the same treatment lengthened the
data output nets (IN1 dout1[6] 100 to 126 um, 33.2 fF against 27.56). Run once more with the data
outputs' buffers moved beside their pins (closure-7b), the session left no SRAM load over, 1 slew pin
at the limit, 1 cell output 0.3 fF over and 1 antenna net. The trim stage (run record "Trim stage")
then mended these cell by cell on the closure stage's extraction: the five SRAM address inputs within
0.005 ns of their limit lost their diodes and were routed again with met2 on the half nearest the pin,
which joins the gate only at met3, so that the met4 run's side area counts together with the driver's
diffusion, and which carries less coupling beside the macro edge than met4 does (SYM0 addr0[3]: 0.150 to 0.135 ns, and within the
antenna rule with no diode), and the two outputs over their load limit got a buf_8 on their old wire,
each half guided along it. The timer's violator list and count in the flow's sessions leave out load
pins that its worst-pin report shows violated, which is why the closure rounds never saw those two
pins. Fixing the selects on their registers at
placement instead (run b2) raised the placed read slack from +0.05 to +1.87 ns but also the route stage's
global-route overflow from 3 to 193 gcells in the thin north band, so it is not kept.

The post-route stage of eco-2 had rerouted its changed nets along the incremental global route, which
sent them round the congested lanes (a 111 um net came out 607 um long), and setup fell from +0.001 ns
estimated to -2.49 ns. The stage now gives a rerouted net that the global route took over one and a
half times its spanning tree straight guides, where they cross no macro, and the detailed router makes
the room (eco-4: 135 nets, 8,956 violations to 0 in 14 passes).

The records "Horizontal demand along the strip" and "Lane stretches and the density of the bands"
measured the traffic along the strip (446 nets on average across the 220 um south band) and tried five
placements against it, none of which lowered the peak. The cause that they missed is in the power grid
(run record "Rail stacks and the met3 tracks"): pdngen joined every rail to every met4 strap with a
via stack whose met3 pad closes the two met3 tracks beside the rail, so a quarter of the bands' met3
tracks were shut at each of the 366 straps, and wires that the global route put on met3 fell to met1 in
the detailed route. The grid stage now keeps the stack of one strap in four on each rail, staggered
(design review R23 to R26). On the current flow the route stage's global route then has 3 gcells over
capacity (78 before), and the detailed router converges to 0 violations in 17 passes, 1 h 24 min on
14 threads (run route-4, commit 0ad809c), where the first routed design's router did not converge.
Antenna repair moved from before detailed routing, where its incremental global route did not end, to
a stage of its own after the post-route stage (run record "Antenna repair after detailed routing").

Since the first whole run the SDC gives the scan ports the tester's 11 ns budget in shift only, as the
limits now ask. In func their setup checks are cut by a written false path and their hold checks stay
(the scan_out[5] miss of 0.131 ns was against the old func budget). The false path is in
signoff/func_scan.sdc, which sign-off reads after the functional constraints (it cuts nothing before the chains are stitched, where the ports reach no register); the flow's stages time
the scan ports in func with 0 ns external delays, the stricter case, and were not rebuilt for it. `make scan-shift` proves the cut for
scan_in: with scan_en and test_mode tied low and the ties propagated through the cell models, scan_in
drives no cell of the final netlist, and tied high it reaches the eight chain heads (eco-2 netlist, 3 min;
it fails with scan_en tied high in func). For scan_out the cut rests on the specification, since the
tester samples it only in shift. `signoff run --only sdc,constrained,exceptions` on eco-2 passes with it. The placement stage buffers every switching port at its pin; no routed database has these
changes yet.

Own checks on the final layout of trim-h, run by hand in the order of the final-checks rule (the
rule itself would first rebuild the stages whose scripts changed since): the scan shift simulation
(237 s), the clock-slew readout at every corner and mode (477 s), the four-state reset simulation
(17 s), the target check (30 s) and the withdrawn-macro check of the GDS pass. The views were rebuilt on
trim-h by the recipes of the views and views-check rules (845 s), views-check passes at ss, tt and ff,
and doc/integration.rst describes them. The floorplan check of `make check` reads the placed
database and was not rerun.

Known weaknesses: the three mutation survivors change nothing at the ports, which tests/formal proves
(`make formal`, 16 s), so the bench has no test for them. Survivor 99 (`u_despread.u_fht.out_valid`
without its reset) and `u_despread.select_valid` without its reset are compared with the original flops
at every edge out of reset. Survivors 93 and 96 (the tap input's set rules and the sample input's
edge flag), and 111 of an earlier draw, are proved by induction on the stream inputs and the sequencer, with the engine's replies free, so
the rest of the top level is not in those proofs (run record "Mutation survivors");
a tap frame start counted one cycle late passes every bench case, since the cases keep every decision
at least 200 cycles from its limit, and no case offers a marked tap word 0 while `s_axis_tap_tready` is
already low (run record "Block rules at frame restarts"); a spurious mark on one tap set can hold
`s_axis_tap_tready` low for up to a frame, after which the sets sent after it pair with the next frame's
blocks (design review R39); the 1,000-cycle limit falling within three cycles after a cut of the next
half gives a block no next chips where the specification gives it one or two (design review R47, not
simulated); the sequencer's frame record cannot hold two states of the specification's pairing rules,
each needing a sample frame that pairs with none while blocks and sets of two older frames are stored
(design review R48, not simulated); after a set that is never sent, a set sent one block early is used
without a tap error (design review R41); after a spurious `tlast` in block 74
with the taps ahead, the next frame's block 0 reuses the previous set (design review R38); and the
bench's 2b check ends 67 cycles inside its bound (run record "Mutation survivors"); 16QAM and 64QAM are told apart poorly by the fourth moment of 32 symbols (34.7% and 41.1%
misclassification at 24 dB, Dwina-MUD specification, section Modulation misclassification); the
neighbours have not agreed the block's height (design review R19).

## Use

The tools the project needs are installed on the build machine: `signoff` (the project's sign-off
command), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sky130A
PDK in `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the buffer unit bench, the mutation-survivor proofs, the flow through placement, the own checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, taps, grid, pins and placement, each with a checkpoint under build/ |
| `make route` | scan stitching, clock tree and routing after placement |
| `make eco` | the post-route repair on the parasitics of the sign-off corners, with an incremental detailed route in the sessions of flow/route_session.tcl; rerouted nets that the global route sent on detours get straight guides (run record "Straight guides for the post-route stage") |
| `make antenna` | antenna repair on the routed design: diodes by `repair_antennas -allow_congestion`, legalized with every other cell locked, and the nets that gained one routed again (nets whose global route crosses a macro get straight guides, as in the post-route, closure and trim stages) (run record "Antenna repair after detailed routing") |
| `make closure` | repair rounds on the parasitics of the sign-off corners (maximum and minimum RC rules with the kit's cut resistances), each in OpenROAD sessions of its own: removal of cells that drive nothing, antenna diodes and buffers, registers at the end of long repeater chains on failing paths moved along the chain, bank selects of failing reads moved onto their registers, repeater chains on long nets of failing paths and on long nets whose gathered loads are over the slew limit, late pclk port registers moved to earlier leaves, stray diodes moved to their gates, SRAM pin nets near their limits cleared of diodes and routed again on straight guides with a wider spacing (the buffer of a data output moved beside its pin), slew, load, setup and hold repair, an incremental detailed route after each round, and a session after it that judges the SRAM pin nets again on a fresh extraction and runs up to two antenna repairs with their routes; every detailed route runs in sessions of its own (flow/route_session.tcl) of at most 25 passes, up to four, each going on from the last one's database and clearing the nets of pins that a stopped route found no access point for, with the router's database after each pass kept so that a stopped route goes on from it, and a round's finished first route is kept for a rerun (run record "Closure stage"); `CLOSURE_ROUNDS=N` (7 unless set) ends the stage after round N, and a later run with a larger number goes on after the last round done |
| `make trim` | the last slew, load and antenna misses mended cell by cell on the closure stage's extraction: SRAM address inputs within 0.005 ns of their limit or over the antenna rule lose their diodes, get a stronger stage ahead of their buf_16 and a route with met2 on the half nearest the pin, and outputs over their load limit get a buf_8 on their old wire, with an incremental detailed route in sessions of its own as in the closure stage (run record "Trim stage") |
| `make gds` | fill, the final database, DEF and netlist, and the GDS streamed by KLayout |
| `make views` | the hand-off views in build/views: GDS, LEF abstract, Liberty and SPEF for each corner, netlists, SDC for each mode |
| `make signoff` | everything from a clean checkout to GDS and views, then `signoff run signoff/dwina_mud.toml` and every own check; it takes hours and runs outside CI |
| `make formal` | the sby proofs in tests/formal |
| `make check` | withdrawn-macro check and the floorplan and scan rules on the placed database |
| `make early` | `signoff run --early` on the placed database |
| `make final-checks` | the own checks on the final layout: scan shift through every chain, clock-tree slew at every corner and mode, four-state reset simulation, withdrawn macro, targets |
| `python3 scripts/integration_tables.py RUN` | writes the port-slack and clock-arrival tables of the integration notes from the logs of `make views` and `make views-check` |
| `python3 model/gen_cases.py --check tests/cases` | regenerates the model's cases and compares them |

`.ci/run` calls `make ci` with an empty HOME. A stage is redone when the content of its inputs
changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | top-level testbench, buffer unit bench, SRAM simulation model |
| model/ | bit-exact Python model, case generator, misclassification measurement |
| tests/cases/ | cases written by model/gen_cases.py |
| doc/ | specification, interface, design review, integration notes, pin order |
| flow/ | Yosys and OpenROAD scripts by stage, constraints in flow/sdc |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits, pending misses |
| runs/ | run table, run records, layout picture |
