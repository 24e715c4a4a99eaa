Closure stage
=============

The whole sign-off on ant-1 left setup at ss in func at -0.372 ns (29 endpoints, TNS -4.27 ns), 321
slew and 41 capacitance pins over at ss, and 214 antenna nets. The post-route and antenna stages
repaired on OpenROAD's nominal extraction (``rcx_patterns.rules`` for both corners), which read ant-1 at
-0.295 ns and 186 slew pins.

Parasitics of the sign-off corners
----------------------------------

flow/post_route.tcl now extracts each corner in a session of its own, both at once: the slow corner with
the kit's maximum RC rules (``rules.openrcx.sky130A.max.calibre``), the fast corner with its minimum ones,
and each cut layer with the resistance of the kit's nominal technology LEF (mcon 9.3, via 4.5, via2 3.41,
via3 3.41, via4 0.38 ohm), which the platform's technology LEF leaves out. On ant-1 this reads exactly
the sign-off run's figures: setup -0.372 ns, TNS -4.271 ns, hold +0.101 ns, 321 slew and 41 capacitance
pins at ss. The post-route, antenna and closure stages all use it.

Causes read from the paths
--------------------------

- The worst read path (IN3 dout1[30] to u_in_buf.near_data[30]) ran 3.7 mm: the bank-select mux4
  ``_31725_`` stood at (280, 642) um, at the west end of the north band, 1.1 mm west of its register at
  (1,322, 223) and 1.8 mm from bank 3's repeater chain, and the mux4 took 2.28 ns with 1.1 ns of input
  slew. The placer follows the select nets (32 mux loads each) to the select registers at the west end;
  the four data inputs pull the mux anywhere between the banks at no cost in wire length.
- The worst slew pins, the diodes of the scan enable tree's net ``scan_en_tree_3_1`` (2.37 ns), sit on a
  net that the case analysis of scan_en holds constant; a trial ``repair_design`` with the case analysis
  in place (321 to 110 slew pins) left them, and sign-off still checks them.
- The resizer leaves clkbuf_1 drivers on SRAM inputs that are held to 0.15 ns (TAP addr0[0] 0.58 ns at
  ss).

The stage
---------

flow/closure.tcl runs between the antenna stage and the finish, in rounds, each on the extraction of the
round before (CLOSURE_START restarts at a later round from the database that the round before wrote).
A round checks antennas and repairs them with diodes on the routed wires; starts the incremental global
route; moves a bank select that drives a failing macro-read register from more than 100 um onto the
register, with the buffers after it, and spreads the repeaters of its inputs from the macro pin to the
register (moved, since ``remove_buffers`` inside the incremental global route crashed in
``grt::GlobalRouter::removeNet``); estimates the moved cells' nets again
(``est::estimate_parasitic_net``), since an extracted net keeps its old wire in the timer; lifts the case
analysis of scan_en and test_mode and runs ``repair_design`` (10% margins); sizes the SRAM input drivers
up in steps; repairs what the resizer left (below); repairs setup (0.1 ns margin, no buffer removal, for
the same crash) and hold (0.05 ns); legalizes only new and changed cells; removes the wires of every net
whose pins changed or moved, and of the nets along paths that still fail; ends the incremental global
route; gives detoured nets straight guides; and routes them on 14 threads.

What the resizer leaves: the resizer estimates a routed net from its pins, so a net that the router took
round a macro looks short to it. A macro pin over its limit gets its repeater moved beside it; a cell
output over its load or slew limit gets a buf_8 beside it that takes its loads; and on each net over a
limit, a diode more than 30 um from every gate of its net moves to the nearest gate.

Straight guides in this stage may reach two gcells into a macro (one in the post-route stage), try the
other L of an edge, and then a path through the channel between two macros, by the channel that adds
the least length (flow/post_route.tcl). The post-route stage keeps the guides of eco-4: one L, horizontal
first, one gcell of margin.

The stage grew over the rounds, each run from the script as it then stood: round 1 had the antenna
repair, the select moves (the first repeater a share of the way from the macro pin), the repair and
straight guides with the other L; round 2 the same; round 3 added the estimates of moved nets, the
repair of what the resizer leaves without the diodes, the first repeater at the macro pin, the release of
failing paths and the channel paths; the stopped round 4 on closure-3 (closure-4) the diodes moved back to
their gates and straight repeater chains; the second round 4 on closure-3 (closure-4b)
the sessions, the removal, the antenna buffers, the chains along a clear path and the pclk register moves
below. The last two items below (every stray diode before the resizer, and cells aimed outside the macro
row) came from closure-4b's report after repair and have not run yet.

Since round 4 each round runs in OpenROAD sessions of its own, started by the stage's script: first a
session that removes the cells that drive nothing but diodes, with their diodes (again until none is
left) and the diodes that then stand over 30 um from every gate of their input nets, and numbers the
remaining diodes again from 1; then the round. The repair had left such cells behind; as far as the
nets show (this was read from the nets, not from the resizer's source), ``repair_design`` and
``repair_timing`` count diodes as loads, and when they move a net's gates to a new buffer, the old driver
keeps the diodes and its wire (closure-3: 51 such cells, among them a clkbuf_16 clone on the
classifier's failing net that pulled the net 0.7 mm further west, 2.44 ns of slew at its input). The
antenna repair then stopped with signal 11 (``grt::RepairAntennas::setDiodeLoc``), with the removal in
the round's session and in a session of its own alike: it names its diodes from the first free number,
so a gap in the names made it create a name that was taken; hence the renumbering. Nets left without
wires at the antenna repair came out of it with empty wires, which the detailed router refuses
(DRT-0310); hence the wires kept until the repair is done. The removal stays in a session of its own, so
that the round's global router and antenna repair read a database without the removed cells; whether
that is needed was not tested. The nets whose pins the removal changed keep their wires, and so their extracted load,
until the round's repair is done, and are then routed again with the round's own changes.

New in the round itself: a pin over the antenna rule on a net that already carried diodes before the
round gets a buf_16 beside its gate (its input's gate area is 9 to 12 times a register's data input), since
the nets left broke the side-area rule on met3 and met4 with diodes that the router had joined through a
higher layer; the repeater chain of a long net on a failing path follows an L clear of the macros, or the
channel between two macros, instead of the straight line across the macro row; a port register of pclk
whose clock arrives over 0.6 ns after the clock's mean moves to the nearest leaf within 200 um that
arrives no later than the mean plus 0.4 ns, two registers a leaf at most (the port registers are those that
a data port reaches through logic alone, or that reach a port so: 178, as sign-off counts them); every
diode over 30 um from all gates of its net (10 um from a macro pin) moves back beside its gate before the
resizer runs; and a cell aimed at a pin on the side of a macro, which stands in a channel without rows,
is aimed at the row just outside the macro row instead.

Round 1 (run closure-1, on ant-1)
---------------------------------

1,099 diodes on the 214 antenna nets; 13 select gates moved (443 to 2,373 um), 335 repeaters spread;
``repair_design`` resized 220 cells and put in 114 buffers; 99 SRAM input drivers sized up; setup repair
27 buffers, 35 resized, 2 clones, estimated +0.102 ns; 1,388 nets rerouted, of which 354 detoured and
333 got straight guides (21 kept their guides: straight ones would cross a macro). The detailed router
went from 29,195 to 0 violations in 19 passes (1 h 03 min, 14 threads, beside three placement and
global-route trials).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - figure (slow corner setup and slew, fast corner hold)
     - ant-1
     - closure-1
     - closure-2
     - closure-3
     - closure-4b
   * - setup WNS, TNS
     - -0.372, -4.271 ns
     - -0.390, -0.543 ns
     - -2.197, -2.197 ns
     - -1.205, -1.205 ns
     - -0.549, -0.549 ns
   * - hold WNS
     - +0.101 ns
     - +0.084 ns
     - +0.083 ns
     - +0.081 ns
     - +0.079 ns
   * - slew, capacitance pins
     - 321, 41
     - 64, 33
     - 54, 22
     - 44, 7
     - 40, 1
   * - antenna nets
     - 214
     - 131
     - 43
     - 17
     - 14
   * - detailed-route markers
     - 0
     - 0
     - 0
     - 0
     - 0

Round 1 repaired the moved gates' nets on their old extracted wires: their select nets, which now reach
the moved muxes across the bank row, came out at 1.91 ns of slew (``u_in_buf.g_data_select.select_bank[1]``),
and the worst setup path moved to the classifier (``u_classifier.power[2]``, -0.390 ns), whose last two
nets (net357, net356) run 1.1 and 1.4 ns of wire delay round the macro row; net356 is one of the 21 nets
whose straight guides would cross a macro. 131 antenna nets remain, 118 of their pins on met3 under the
side-area rule.

Round 2 (run closure-2, on closure-1)
-------------------------------------

On fresh extractions of closure-1: 500 diodes on the 131 antenna nets; 2 more select gates moved (831
and 843 um); ``repair_design`` found 69 slew and 85 capacitance pins, resized 12 cells and put in 40
buffers; 20 SRAM input drivers sized up; setup repair 3 buffers, 13 resized, 1 clone, estimated
+0.110 ns; 153 nets rerouted, 100 of them detoured and 90 given straight guides. The router went from
8,601 to 0 violations in 22 passes (44 min). Every endpoint but one met setup: the classifier path to
``u_classifier.power[2]`` (-2.197 ns), whose net from wire357 (north band, x = 2,539 um) to wire356
(south band, x = 1,357 um) the round's repair had split, and whose new net crossed the macro row, where
neither L of straight guides is clear, so it kept a global-route detour and came out at 1.06 pF.
Antenna nets fell from 131 to 43. The session stopped after its last extraction, since the stage's script
was edited while it ran and OpenROAD reads its main script as it goes; the database and both SPEF files
had been written.

Round 3 (run closure-3, on closure-2)
-------------------------------------

With the estimates of moved nets, the repair of what the resizer leaves, the first repeater at the
macro pin, the release of failing paths and the channel paths: 127 diodes on the 43 antenna nets; no
select moved; ``repair_design`` found 64 slew and 67 capacitance pins, resized 4 cells and put in 15
buffers; 10 SRAM input drivers sized up; 12 macro-pin repeaters moved beside their pins and 8 cell
outputs given a buf_8 (the nor2b_4 and o22ai_4 gates whose routed nets the resizer had judged short);
setup repair 6 resized, estimated +0.101 ns; 67 nets rerouted, 35 of them detoured and all 35 given
straight or channel guides. The router went from 4,112 to 0 violations in 22 passes (1 h 08 min; one
pass ran 25 min on a single thread at 74 violations). Setup fails on the same endpoint as in round 2,
by 1.205 ns: the classifier's logic at x = 3.9 mm in the north band drives u_classifier.power[2] at
x = 0.55 mm in the south band through four buf_16 repeaters whose routed nets run 1.2 mm (met1) and
2.6 mm (through the channel between IN3 and TAP), and the resizer, which estimates each net by its pins,
does not buffer them again; the register's own output paths have +3.8 ns. Antenna nets 43 to 17.

The whole sign-off on closure-3 (build/signoff/full6) found one check that no pending row covered:
the pclk port skew at ss, 0.784 ns against 0.75, with u_regs.chip_shift[1]_reg the latest as on ant-1
(0.708 ns). The tree's buffers are the route stage's, but the closure rounds' setup repair resized 88
flops on its leaves (mostly sdfxtp_1 to sdfxtp_2) and moved one, and put 4 diodes on leaf nets; which
change moved the leaf was not measured.

Round 4 (run closure-4, on closure-3, stopped)
----------------------------------------------

With the diodes moved back to their gates and repeater chains on long single-load nets of failing paths:
31 diodes on the 17 antenna nets; 2 nets of the classifier path chained with 3 buf_8; 18 diodes moved
back to their gates; 3 macro-pin repeaters moved; setup repair estimated +0.101 ns; 91 nets rerouted,
20 detoured and given straight guides. The router went from 1,564 to 100 violations in four passes,
and then one worker of the fifth pass ran alone on one thread for over 75 minutes at 100 violations,
so the run was stopped and no database kept. The committed stage therefore runs four rounds that have
not been run in one piece.

Trials on the placement and the synthesis
-----------------------------------------

Three placements were taken to the route stage's global route beside round 1 (each stopped by the stage's
rule of at most 10 gcells over capacity):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - global-route wire
     - overflow
     - gcells over
   * - route-4 (current flow)
     - 5.84 m
     - 128
     - 3
   * - b2: select gates fixed on their registers in placement
     - 6.05 m
     - 285
     - 193
   * - b1: the synthesis for the RTL proof
     - 6.66 m
     - 5,915
     - 5,430
   * - b: both
     - 6.31 m
     - 511
     - 362

Fixing the bank selects on their registers (b2) raised the placed read slack from +0.05 to +1.87 ns, but
put 96 mux4 cells and their four inputs each into the thin north band over the IN and TAP banks (159 of
the 193 gcells at y = 600 to 650 um), so the change was not kept; the closure stage moves only the
selects of failing reads. The synthesis for the RTL proof (memory -nowiden, no fsm pass, -keepdc in the
lanes) grew the global route's wire by 14% and its overflow 46-fold with the current placement (b1), so it
is not taken either; run record "Synthesis for the RTL proof".

Round 4 again (run closure-4b, on closure-3)
--------------------------------------------

With the committed stage of commit ec7e6c5 but for its last two additions, from closure-3
(``CLOSURE_START=4``):

- The first session removed 51 cells that drove nothing but diodes (3 xor2_1 from synthesis, 8 conb_1
  tie cells, 13 clkbuf_1 ``load_slew`` buffers, 27 ``rebuffer``/``clone`` cells of the closure rounds,
  among them ``clone5085``, whose input had 2.44 ns of slew on the classifier's failing net), with 218
  diodes; 38 nets changed their pins, and 4,331 of the 4,985 diodes were numbered again.
- The round's input read -1.177 ns, 41 slew and 7 capacitance pins (the changed nets still with their
  old wires), and 17 antenna nets (19 pins). 43 diodes went onto them, and 8 of the 19 pins, whose nets
  had carried diodes before (2 to 32 each), got a buf_16 beside their gate.
- One select gate moved (598 um onto ``u_in_buf.near_data[23]``); the three nets of the classifier path
  were chained with 6 buf_8: net357 along an L (1,195 um, 2), net5088 through the channel between IN3 and
  TAP (1,526 um, 3) and net355 along an L (821 um, 1); the two pclk port registers over 0.6 ns late moved
  to ``clock_leaf_1277`` (3.169 ns): ``u_regs.chip_shift[1]_reg`` from 3.600 ns (147 um) and
  ``u_regs.config_set[20]_reg`` from 3.599 ns (180 um), against a mean of 2.822 ns.
- ``repair_design`` found 46 slew and 45 capacitance pins, put in 5 buffers and resized 1 cell; 3 SRAM
  input drivers sized up; 18 diodes moved back to their gates, 3 macro-pin repeaters moved and 3 pins
  buffered. Setup was then -0.374 ns estimated; setup repair put in 3 buffers, resized 3 and swapped the
  pins of 2, for +0.073 ns estimated, hold +0.081 ns, capacitance 0 and 38 slew pins. 104 nets lost their
  wires, 52 of them detoured and all 52 got straight or channel guides.
- The detailed router (14 threads) went from 3,631 violations to 83 in 21 passes (28 min), and then ran
  the guides-tiles passes that it uses below 100 violations: 83 to 50 in 30 min, 50 to 24 in 25 min,
  24 to 23 in 69 min and 23 to 10 in 9 min, each with one worker running alone on one thread for nearly
  all of the pass, and a stubborn-tiles pass took the last 10 to 0: 28 passes, 3 h 02 min. Antenna nets
  17 to 14 (check_antennas).

The stage's extraction of the result (closure-4b): setup -0.549 ns on the same single endpoint, hold
+0.079 ns, 40 slew and 1 capacitance pin at ss. The classifier path is now a clean repeater chain: 11
buffers carry the data 3.4 mm from the north band at x = 3.9 mm, through the channel, to the register at
x = 0.55 mm in 3.7 ns, after 8.8 ns of the classifier's own logic and clock; what is left of the miss is
the distance itself. Its register's own output paths have +3.8 ns, so a later clock at the register (a
later leaf, as the pclk registers moved to an earlier one) or the register moved towards its data would
close it; neither has been tried.

What the round's report after repair showed, for the next round: of the 38 slew pins, 16 are SRAM
address and write-enable inputs at 0.15 to 0.19 ns against 0.15. These pins stand on the macros' sides,
up to 165 um into the 60 um channels, which hold no rows; a repeater aimed at the pin was legalized back
to where it stood, 41 um east of the channel (SYM1 addr0[6]: buf_16 at 0.141 ns with 77 fF, of which 64
fF is wire). Four are on net4807, 2.7 mm routed from the south band at x = 1,432 um to a mux2 and a nand2
in the north band at x = 2,234 um, which the resizer judges by its pins and leaves; and 19 are diodes of
net5049, which stand 1 mm from the net's only gate: ``repair_design`` had counted them as loads and put
them on a buffer of their own before ``repair_leftovers`` could move them. Hence the two last additions:
every stray diode moves beside its gate before the resizer runs, and a cell for a pin on a macro's side is
aimed at the row just outside the macro row, under or over the pin.

The detailed router's passes below 100 violations are now the limit of the stage: on this design they
ran one worker alone for 25 min (closure-3), over 75 min (closure-4, stopped) and 30, 25, 69 and 9 min
(closure-4b), two thirds of the stage's time. Which worker it is, and why, was not found: the router's log
at verbose level 1 does not name the worker's box. A trial that stops the router after 21 passes and
routes the nets of the remaining markers again was started on closure-4b's guided database and stopped
unfinished when the round converged.

The whole ``signoff run --record`` on closure-4b (build/signoff/full7, 2,564 s) gave SIGNOFF FAIL: its
only failing check was clocks, on the pending row for the pclk port skew, which is now 0.433 ns against
0.75 (the latest port register u_regs.config_set[20]_reg at 3.256 ns against a mean of 2.823; 0.784 on
closure-3), so the row was removed; ``signoff run --only clocks`` then passed (404 s). Open: setup
-0.549 ns on u_classifier.power[2] only, hold met (+0.079 ns at ff), 40 slew pins and 1 capacitance pin
at ss and none at tt or ff, 14 antenna nets, and the rtl check as before. DRC, LVS, routing, IR drop
(0.96%) and the other checks pass.

Round 5 (run closure-5, on closure-4b)
--------------------------------------

The stage of this commit, from closure-4b (``CLOSURE_START=5``), with two additions run for the first
time: a register that fails setup at the end of a long repeater chain moves along the chain, and every
stray diode moves beside its gate before the resizer runs.

- The first session extracted its input and moved ``u_classifier.power[2]_reg`` (-0.549 ns, +3.796 ns
  on its output paths) 1,959 um east, onto the chain at ``closure4_chain1_15122``, where the data arrives
  1.617 ns earlier; its clock pin went from ``clock_leaf_1045`` to ``clock_leaf_676`` of the same branch,
  11 um away. The four repeaters after the joint and a ``max_cap`` buffer then drove nothing and were
  removed with 6 diodes.
- The round's input read +0.050 ns, 41 slew pins and 14 antenna nets. 22 diodes went onto them and 4
  pins got a buf_16. In the log, the buf_16 on ``_31755_/A3`` comes just before the select gate
  ``_31755_`` was moved 538 um onto ``u_in_buf.near_data[0]``, with the 26 repeaters on its inputs
  spread; a path through it was then failing in the estimate. 595 diodes moved back to their gates.
- ``repair_design`` found 30 slew and 39 capacitance pins, put in 7 buffers and resized 3 cells; 3 SRAM
  input drivers were sized up. Setup repair gave +0.119 ns estimated, and 184 nets lost their wires (131
  with straight or channel guides).
- The detailed router went from 10,192 violations to 0 in 43 passes, 1 h 34 min on 14 threads; its
  guides-tiles passes below 100 violations took 20, 9, 6, 6 and 7 min. Antenna nets went from 14 to 28:
  among the new ones are six inputs of the moved select gate and the scan enable of the moved register.
- The first antenna pass after the route put in 92 diodes, and the router then stopped with DRT-0352
  (input route guides are congested): without ``-allow_congestion`` the antenna repair's incremental
  global route marks its guides congested, and the router refuses them. The round's database had been
  written before the pass, and the stage's last part was run on it alone (``CLOSURE_START=6`` with five
  rounds). The pass now runs the repair with ``-allow_congestion``.

.. list-table:: The stage's extraction at ss, closure-4b against closure-5
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
     - Antenna nets
   * - closure-4b
     - -0.549
     - +0.079
     - 40
     - 1
     - 14
   * - closure-5
     - +0.021
     - +0.078
     - 23
     - 1
     - 28

What is left on closure-5: four pins of net4807 (1.83 ns), the moved register's scan enable (1.62 ns,
whose leaf of the scan-enable tree stayed at the old place) and its output (1.53 ns, 346 fF against
342), and 17 SRAM address inputs at up to 0.19 ns against 0.15, as before. The chains now also serve a
net whose loads stand together and are over the slew limit, which takes net4807.

The whole ``signoff run --record`` on closure-5 (build/signoff/full8, 2,547 s) gave SIGNOFF FAIL: its
only failing check was slack, on the pending row for the setup miss, which is gone (setup +0.021 ns at
ss in func, hold +0.078 ns at ff), so the row was removed; ``signoff run --only slack`` then passed
(335 s). Open: 23 slew pins and 1 capacitance pin at ss and none at tt or ff, 28 antenna nets, and the
rtl check as before. DRC, LVS, routing, clocks, IR drop and the other checks pass.

Round 6 (run closure-6, on closure-5)
-------------------------------------

The stage of this commit, from closure-5 (``CLOSURE_START=6``):

- The first session found no failing register to move and no cell that drove nothing.
- The round's input read +0.021 ns and 28 antenna nets (36 pins). 92 diodes went onto them, and 14 pins
  whose nets had carried diodes before got a buf_16. net4807 was chained with 2 buf_8 through the channel
  (1,260 um to its 2 loads), and 216 diodes moved back to their gates.
- ``repair_design`` found 27 slew and 37 capacitance pins, put in 2 buffers and resized 2 cells; 1 SRAM
  input driver was sized up and 1 cell output (the moved register's) got a buf_8. Setup repair left
  +0.081 ns estimated, and 31 nets lost their wires (43 detoured nets got straight guides).
- The detailed router went from 3,866 violations to 0 in 28 passes, 1 h 45 min on 14 threads; the
  guides-tiles passes at 53 and 50 violations took 22 and 20 min with one worker. Antenna nets went from
  28 to 12.
- The antenna pass after the route put in 45 diodes, and its route went from 2,092 violations to 96 in 7
  passes (8 min), then ran a guides-tiles pass alone for 15 min. It was stopped by hand so that the
  whole sign-off could run on the round's database, which had been written before the pass; the stage's
  last part was run on it alone (``CLOSURE_START=7``).

.. list-table:: The stage's extraction at ss, closure-5 against closure-6
   :header-rows: 1

   * - Run
     - Setup (ns)
     - Hold (ns)
     - Slew pins
     - Capacitance pins
     - Antenna nets
   * - closure-5
     - +0.021
     - +0.078
     - 23
     - 1
     - 28
   * - closure-6
     - +0.042
     - +0.080
     - 16
     - 0
     - 12

The 16 slew pins left are SRAM address inputs at 0.15 to 0.18 ns against 0.15. On closure-5, IN2
addr0[6] stands 146 um down the channel between two macros; its buf_16 stands in the north band 185 um
away, with 60 fF of wire and 0.176 ns at its own input from a buf_4 that also drives 11 diodes, and
gives 0.125 ns at its output and 0.17 ns at the pin. A stronger stage ahead of that buffer, or rows in
the channels, are the remaining fixes; neither has been tried.

The whole ``signoff run --record`` on closure-6 (build/signoff/full9, 2,814 s) gave SIGNOFF OPEN: no
check fails, 26 pass (slack with setup +0.042 ns at ss and hold +0.080 ns at ff, DRC, LVS, routing,
clocks, IR drop and the rest), and three are open on the pending list: 16 slew pins at ss, all SRAM
address inputs, and 1 capacitance pin (IN3 dout1[1], 28.3 fF against 27.6), none at tt or ff; 12
antenna nets; and the rtl check as before.

Why the SRAM address inputs stay over their limit
-------------------------------------------------

Read on closure-6 with the sign-off run's slow-corner SPEF and OpenSTA (a session of the flow; figures
equal to sign-off's):

- The macro's Liberty measures slew between 10% and 90% of the swing, the cells' Liberty between 20% and
  80%, so OpenSTA reads a ramp at the macro pin as 4/3 of its reading at the cell output. IN2 addr0[6]:
  0.125 ns at its buf_16's output, 0.173 ns at the pin. To meet 0.15 ns at the pin, the buf_16 must give
  about 0.11 ns, which the kit's slow-corner table gives it for about 45 fF (0.107 ns at 50 fF with a sharp
  input).
- The failing nets carried 55 to 70 fF: 240 to 380 um of wire (Manhattan 190 to 240 um from the band to
  a pin 135 to 200 um into the channel), up to 11 diodes of earlier antenna repairs at 1 fF each, and the
  pin's 6.9 fF. On round 7's route (below), straight nets of 222 um still carried 44 to 53 fF of wire;
  in u_res_buf.g_bank[0] addr0[5], 37 of 48 fF was coupling to the neighbours in the channel.
- Trials on the closure-6 database with the sign-off parasitics: a stronger stage ahead of the buf_16
  (sdfxtp_4 for sdfxtp_1, buf_16 for buf_4) gained up to 0.006 ns (0.181 to 0.175); a clkbuf_16, bufbuf_16,
  bufbuf_8 or buf_12 in the buf_16's place was no better (0.151 to 0.262).

The IN3 dout1[1] load of 28.29 fF against 27.56 (closure-6) is 24.77 fF of wire, a buf_4 and a diode 16 um
past it. OpenSTA's ``report_check_types -max_capacitance`` did not list it in the stage's sessions, nor in a
session that read the sign-off run's database, Liberty and SPEF with the functional SDC; the sign-off
run lists it, and ``report_net`` gives the same figures in both. The stage therefore judges SRAM outputs
by the load that ``report_net`` gives against the macro's Liberty limit.

Round 7 (runs closure-7a and closure-7, on closure-6)
-----------------------------------------------------

Run from the stage as it stood at the start of this round (``CLOSURE_START=7``), with three differences
from the committed one: its first session listed an SRAM output only if ``report_check_types`` did (so
none); its round session removed the listed nets' wires after the antenna repair rather than before (the
repair put 11 diodes on net1932 for a wire that it then lost) and gave them no spacing rule; and the
round session began its own antenna repair after the route, which was stopped, since the session after
the route replaces it. closure-7a is the round's routed database, closure-7 the same after the session
after the route.

- The first session listed the 25 SRAM address nets over 0.14 ns at ss on its extraction, removed 102 of
  their diodes and moved one diode of each of 20 nets beside its pin.
- The round's input read +0.042 ns, 8 slew pins and 18 antenna nets (the 12 of closure-6 and nets that
  had lost their diodes); 51 diodes went onto them, and 7 pins got a buf_16. 8 stages ahead of SRAM input
  buffers were sized up, 2 macro-pin repeaters moved to their pins, setup repair swapped 3 pins
  (+0.094 ns estimated), and 78 nets lost their wires; 55 detoured nets and the 25 SRAM nets got straight
  guides.
- The detailed router went from 3,946 violations to 0 in 10 passes, 38 min 51 s on 14 threads. Antenna
  nets went from 18 to 9 (closure-7a).
- Extracted: setup +0.066 ns, hold +0.080 ns, 7 slew pins (worst SYM1 addr0[1] 0.179 ns, whose net had
  the 11 new diodes) and 1 capacitance pin (IN1 dout1[6], 28.73 fF against 27.56).

The whole ``signoff run --record`` on closure-7a (build/signoff/full10, 2,885 s) gave SIGNOFF OPEN: no
check fails, 26 pass; open are 7 slew pins and 1 capacitance pin at ss, 9 antenna nets and the rtl check.

The session after the route (its first attempt stopped with DRT-0310: the antenna repair had left the
cleared nets empty wires, which are now removed again before the router runs):

- On its extraction of closure-7a it listed 20 SRAM pin nets, 14 address inputs over 0.14 ns and 6 data
  outputs over 97% of their load limit, removed 19 diodes, moved 12 beside their pins, and gave the 20
  nets straight guides and the spacing rule (met1 0.35, met2 0.5, met3 0.5, met4 0.7 um).
- Antenna pass 1 put in 29 diodes; the router went from 1,210 violations to 0 in 7 passes (27 min), and
  antenna nets went from 8 to 4. Pass 2 put in 17 diodes; 493 violations to 0 in 4 passes, 2 antenna
  nets left.
- The stage's extraction after pass 1 read setup +0.066 ns, hold +0.080 ns, 3 slew pins (worst RES0
  addr0[6] 0.162 ns) and 3 capacitance pins. The address nets fell from 7 to 3 over the limit, but the
  data outputs rose: IN1 dout1[6] from 28.7 to 33.2 fF, 30.7 fF of it wire on a 95 um Manhattan path,
  and RES0 addr0[6] kept 50.8 fF of wire with the spacing rule (48.7 before). Whether the straight
  guides or the spacing rule lengthened the output nets was not read.

The whole ``signoff run --record`` on closure-7 (build/signoff/full11, 2,451 s) gave SIGNOFF OPEN: no
check fails, 26 pass (slack with setup +0.066 ns at ss in func and hold +0.080 ns at ff, DRC, LVS,
routing, clocks, IR drop and the rest); open are 1 slew pin at ss (IN1 addr0[2], 0.157 ns), 3
capacitance pins at ss (IN1 dout1[6] 33.2 fF, RES1 dout0[14] 32.0 fF, IN1 dout1[17] 29.9 fF against
27.56) and 2 of them at tt (30.5 and 30.0 fF), 2 antenna nets (cfg_chip_shift[0] at a mux2's input, ratio
1,309 against 400, and SYM0 addr0[3], 411 against 400), and the rtl check as before.

.. list-table:: Sign-off's electrical and antenna figures, closure-6 to closure-7
   :header-rows: 1

   * - Run
     - Slew pins (ss)
     - Capacitance pins (ss / tt)
     - Antenna nets
   * - closure-6
     - 16
     - 1 / 0
     - 12
   * - closure-7a
     - 7
     - 1 / 0
     - 9
   * - closure-7
     - 1
     - 3 / 2
     - 2

The session after the route, again (run closure-7b, on closure-7)
-----------------------------------------------------------------

The data outputs that closure-7 lengthened drive one buffer each, which stood 60 to 80 um from its pin
along the crowded row below the macro. The session after the route now moves such a buffer beside its
pin, as the round's repair does for pins over their limit, takes the spacing rule off the output net,
and routes the buffer's output net again on straight guides as well. It ran once more on closure-7 with
the stage of this commit (``CLOSURE_ROUND=7 CLOSURE_AFTER=1``, 16 min in all); the committed stage runs
this session once after each round, so a run of the whole stage does not repeat it.

- On its extraction it listed 14 SRAM pin nets (11 address inputs over 0.14 ns and the 3 data outputs),
  removed 4 diodes, moved 3 output buffers beside their pins and gave their 3 onward nets straight
  guides; 11 address nets kept the spacing rule.
- Antenna pass 1 put in 1 diode; the router went from 509 violations to 0 in 9 passes, and one antenna
  net was left (SYM0 addr0[3]); pass 2 put in 1 more diode, and the net stayed over the rule.
- The stage's extraction: setup +0.066 ns, hold +0.079 ns, 1 slew pin (SYM0 addr0[3], at the limit) and
  no capacitance pin.

The whole ``signoff run --record`` on closure-7b (build/signoff/full12, 2,247 s) gave SIGNOFF OPEN: no
check fails, 26 pass (setup +0.066 ns at ss in func, hold +0.079 ns at ff); open are 1 slew pin at ss
(SYM0 addr0[3], 0.150037 ns against 0.15), 1 capacitance pin at ss (the o21ai_4 ``_39270_``, 137.66 fF
against 137.34), none at tt or ff; 1 antenna net (the same address net, met4 ratio 5,221 against 4,373
with its diode); and the rtl check as before. The next steps that these figures point to, not tried: a
stronger stage ahead of that address pin's buf_16 and a size step on ``_39270_`` in place, with a
route of their nets, and for the antenna a layer change of the address net's last run rather than
diodes, each of which adds 1 fF to a pin at its slew limit.

.. list-table:: Sign-off's electrical and antenna figures after closure-7
   :header-rows: 1

   * - Run
     - Slew pins (ss)
     - Capacitance pins (ss / tt)
     - Antenna nets
   * - closure-7
     - 1
     - 3 / 2
     - 2
   * - closure-7b
     - 1
     - 1 / 0
     - 1

Resumed and shortened stage
---------------------------

The stage runs for hours and a session can end inside it. Each finished round now writes the stage's
stamp to build/closure/roundN.done, and a rerun with the same stamp starts after the last such round.
Before each round, the session that removes dead cells first judges the round's input on its fresh
extraction, and the stage ends there when that input has no setup, hold, slew, load or antenna miss.
Slew and load are counted with the test controls free, as the repair sees them. The judgement was run
by hand on two earlier results, one core, in a scratch folder:

.. list-table:: The stage's judgement of a round's input
   :header-rows: 1

   * - input
     - setup, hold
     - slew, load pins
     - antenna nets
     - outcome
   * - trim-h
     - +0.066 ns, +0.080 ns
     - 0, 0
     - 0
     - stage ends
   * - closure-7b
     - +0.066 ns, +0.079 ns
     - 1, 0
     - 1
     - round runs

Neither a resumed nor a shortened stage has run yet. The load count is the timer's, which missed two
load pins on closure-7b that its worst-pin report showed (run record "Trim stage"), and the trim stage
after the closure stage reads them pin by pin.

On the RTL-proof synthesis the stage judged the antenna stage's result (r13-ant) on its extraction:
setup -1.585 ns, hold +0.062 ns, 236 slew and 43 load pins over and 151 antenna nets, so round 1 ran.
Its first session stopped with signal 11 after the first register had moved. The move reads each
failing path's output slack with a search of its own, and a search frees the paths of the search
before, so the second failing path was read from freed memory. On closure-5 only one path failed, and
the move had never met a second. The failing paths are now read out before the first move. Run again,
the session moved four registers towards their data (``code_q_reg`` 1.77 mm, saving 2.54 ns, and
three of the classifier's ``power`` bits 2.35 to 3.56 mm), removed 41 cells that drove nothing and
listed 59 SRAM pin nets near their limits (run r13-closure, stopped in round 1 by the end of the
session).

Route sessions and kept routes
------------------------------

Rerun on r13-ant with the stage of commit 138ce8c (run r13-closure2), round 1 repaired the design from
-0.507 ns to +0.020 ns estimated with ``repair_design`` (97 buffers, 210 cells resized, 821 diodes for
157 antenna nets before it), and to +0.118 ns with setup repair, hold +0.065 ns and 22 slew pins, then
removed the wires of 1,158 nets and gave 339 detoured nets and 55 SRAM pin nets straight guides. Its
detailed route, in the round's own session, stopped in the second pass:

.. code-block:: text

   [ERROR DRT-1231] Pin modulation\[19\]_reg/RESET_B does not have access point

as the post-route stage's had (run record "Straight guides for the post-route stage"). The closure and
trim stages now route in sessions of their own, by flow/route_session.tcl: the round's session writes
its guided database and ends, the stage routes that database in a new session, and a session that stops
on pins without access is followed by one that first removes the wires of the nets on those pins (at most
three). The antenna passes after a round's route run one session each, and so does the trim stage's route.

Run again so (run r13-closure3, commit 4c945dc), the first route session stopped on the same pin 14
minutes in, and the second removed that pin's net's wire and routed: 28,846 markers after its first
pass, 5,642 after the fourth, 1,730 after the eleventh and 997 after the seventeenth, about three hours
after the first session started. From the fourth pass on, each pass used 3 to 7 cores on average of the
14 threads (the router's cpu time against its elapsed time), and in the thirteenth one worker ran alone
on one thread for over 15 minutes. The eighteenth pass rose to 2,714, and the passes after it fell to 232
after the 23rd and 91 after the 28th (about four hours), where this record was written with the route
still running. The
old netlist's round 1 (closure-1) had reached 0 in 19 passes and 63 minutes. Where the markers stand was
not read: the router writes its report only at its end. Route sessions now write the markers every fifth
pass (``-drc_report_iter_step 5``), and a round whose first route has finished keeps it
(``roundN_routed.odb``, with the stage's stamp in ``roundN.routed``), so that a rerun goes on with its
antenna passes. The resumption was first run on a mock of the stage's sessions (a stub for each
session, in tclsh). It then ran in the flow, in a scratch folder, on closure-7b's round 7 (run
closure-resume, ``CLOSURE_START=7`` with closure-7b's database as ``round7_routed.odb`` and a test stamp
in ``round7.routed`` and in the stage's stamp file, 8 and 14 threads, about 35 minutes). The stage
printed ``closure: round 7 already routed with this stage's inputs, its antenna passes follow``, and
each antenna pass ran in a session of its own with its route in another:

.. list-table::
   :header-rows: 1

   * - pass
     - session
     - router
     - antenna nets after the route
   * - 1
     - 8 SRAM pin nets near their limits, 5 diodes removed, 8 routed again with the wider spacing
     - 224 to 0
     - 2
   * - 2
     - 7 diodes
     - 80, 1, 1, 0
     - 1

The stage then saved and extracted its result: setup +0.066 ns, hold +0.080 ns, and the timer's
violator list holds 2 slew pins (``u_sym_buf.g_bank[1]`` addr0[5] and addr0[6], both at the 0.15 ns limit) and no load
pin. These are the kind of misses that the trim stage mends after it.

The end of the session stopped r13-closure3 in its thirtieth pass, at 81 markers after the 29th and 73
during the 30th, before the route had ended, so nothing was kept. Round 1 was run again with the stage
of commit 9d23434 (run r13-closure4). The round's session repeated r13-closure3 line for line (821
diodes, 1,158 nets rerouted, 339 and 55 nets on straight guides), the first route session stopped on
the same pin, and the second's marker counts repeat those of r13-closure3 (28,846, 10,597, 9,286,
5,642 after the first four passes). The router's reports after the fifth and tenth passes show where
the markers stand:

.. list-table:: Markers of round 1's route by place (north band above y = 628.7 um)
   :header-rows: 1

   * - after pass
     - markers
     - north band, x < 1 mm
     - north band, x 1.4 to 2 mm
     - south band
     - elsewhere
   * - 5
     - 3,456
     - 1,310
     - 787
     - 1,012
     - 347
   * - 10
     - 1,730
     - 590
     - 418
     - 439
     - 283

Three fifths of them lie in the 51 um north band over IN0 to IN3, where the route stage's global
route already had its 70 gcells over capacity, and most of the rest in the window's cluster of the
south band (x 1.6 to 1.85 mm). The worst 20 um windows lie where the north band meets the channels
beside the input banks, at y 620 to 640 um: x 0.18 mm (IN0's west edge), 0.72 mm (between IN0 and
IN1) and 1.8 mm (between IN2 and IN3). They hold the round's antenna buffers (``closure1_antenna*``, buf_16) and clusters of diodes of one net on
neighbouring sites (net4270: eight or more at x 177 to 182 um), beside the long north-band nets that feed
the SRAM address registers (``wire2770`` at x 1.09 mm drives the port0_addr[7] registers of IN0 and
IN1 at x 0.18 and 0.72 mm). North of y = 600 um, the round added 217 diodes and 70 buffers to the 788
diodes and 1,975 buffers that the antenna stage had left there. The route was left to run, since a
change to the stage's script restarts round 1.

Bounded route sessions and snapshots
------------------------------------

r13-closure4 was stopped by the end of its session in the 36th pass of its second route session, which
had run on one thread for over 30 minutes. Its counts after the 29th pass were 73, 71, 68, 65, 48 and 48
(passes 30 to 35), and the 31st pass alone took 73 minutes. Nothing of round 1 was kept, since a route
writes its database only when ``detailed_route`` returns. Below about a hundred markers OpenROAD's
detailed router switches from its parallel passes to its stubborn-tiles and then guides-tiles passes,
and those ran serially (cpu time equal to elapsed time).

Two trials on trim-h's guided database in a scratch folder (8 threads, not in the flow) showed a way out.
With ``set_debug_level DRT snapshot 1`` and ``detailed_route_debug -snapshot_dir DIR`` the router writes
``drt_iterN.odb`` after every pass (about 400 MB, a few seconds each) and its counts do not change (269,
126, 38, 0). A new session that read the snapshot of the first pass (269 markers) found 204, made no
progress in two passes, then went 132, 78, 17, 17 and 0: eight passes in 13 minutes, so a new session on
a routed database with markers goes on, and starts the router's schedule again from its parallel passes.

``route_in_sessions`` (flow/route_session.tcl) now ends each session after 25 passes, ahead of the
schedule's rip-up pass 26 (pass 18 of r13-closure3 rose from 997 to 2,714 markers) and of the serial passes
that began after pass 28, and while markers remain it routes again in a new session from the database
that the last one wrote, up to four sessions. A session that stops on pins without access (DRT-1231) is
followed by one that starts from the latest snapshot and clears the nets on those pins. Each session
keeps only its latest snapshot, in a folder beside the guided database with the MD5 sum of that database,
and a call on a guided database of the same sum goes on from the latest snapshot that a stopped run left.
The folder is removed once the route is written. A route that runs through repeats at a fixed thread
count, since its sessions end at fixed passes. A route resumed after an outside stop depends on where it
stopped, and its record must say so.

The mechanism was run only on the flow's own small example design (gcd, routed to global route by the
installed flow in a scratch folder, 4 threads), with flow/route_session.tcl unchanged and a scratch copy
of flow/corners.tcl that reads the database and its SDC, since the project's corner setup reads this
design's macro views. Results:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - sessions of 4 passes
     - session 1: 154, 112, 116, 20 markers; session 2 from its database: 27, 27, 27, 0; folder removed
   * - the same, three times
     - the same counts and the same MD5 sum of the routed database
   * - session process killed after its third snapshot, then called again
     - the call failed and named the snapshot; the next call went on from it: 123, 123, 123, 2, 0
   * - DRT-1231 (the router's error line given by a stand-in after three passes)
     - session 2 read the latest snapshot, removed the wires of the pin's net and routed to 0
   * - 2 passes in at most 2 sessions
     - accepted with 112 markers left, all in the router's report

DRT-1231 itself was not met on the example. The change alters the closure and trim stages' stamps, so
their next runs start over.

The route stage now routes in the same sessions, on its global route, which it keeps with the stage's
stamp so that a rerun after a stop goes straight to the detailed route (commit bf0ac82). Its first run on
this design (r14-route2, 14 threads) is the mechanism's first run on a real database:

.. list-table::
   :header-rows: 1

   * - session
     - outcome
   * - 1, from the global route
     - 84,250 markers after the first pass, 3 after the 22nd, 3 after the 25th (1 h 34 min)
   * - 2, from session 1's database
     - stopped after 3 min in its first pass, DRT-1231 on ``u_scrambler.work_y[2]_reg/SET_B``
   * - 3, the same database, that pin's net cleared
     - stopped after 4 min, DRT-1231 on ``u_regs.status_input_error_count[14]_reg/RESET_B``
   * - 4, the same database, both nets cleared
     - 24 markers after the first pass, 3 after the fourth, 2 after the 25th (20 min); accepted with 2 met1
       shorts in lane 3, which the post-route stage's route takes up

Each stop on a pin without access named one pin only, and the session limit counts those stops, so
three of the four sessions went on the two stops. The stage kept 2 markers that a fifth session might
have cleared.

Global routes over the macros
-----------------------------

Round 1 of the closure stage on the current RTL's layout (run r14-close1) repaired to +0.101 ns
estimated and rerouted 1,173 nets. Its route sessions ended at 120, 60, 14 and 17 markers, about four
hours in all, and 15 of the last 17 markers were shorts of one net to IN2::

    violation type: Short
        srcs: inst:u_in_buf.g_bank\[2\].u_bank.u_macro net:net5227
        bbox = (1283.9300, 274.0800) - (1284.2500, 274.3400) on Layer met1

net5227 joins two buf_16 repeaters 1.2 mm apart, south and north of the macro row. Its guides from the
round's incremental global route ran along y = 269 to 290 um on met1 from x = 1,297 to 1,766 um, inside
IN2 (231 to 629 um), whose obstructions fill met1 to met4. ``global_route -end_incremental
-allow_congestion`` lets a net take gcells with no capacity left, the macros' among them, and the
detailed router cannot leave its guides, so the short stayed from pass to pass. The session after the
route (r14-close1a) kept the net's wire, and its route stood at 72 markers, 29 of them net5227's, when
it was stopped.

flow/macro_guides.tcl gives a net with no pin on a macro whose guides reach more than one gcell into a
macro straight guides that reach at most one gcell into any, by the L paths and channel paths of the
straight guides of the post-route stage, and removes its wire. The closure stage applies it in the
round's session to the nets that the round reroutes, and after the round's route to the nets that the
router's report shows shorted to a macro; the post-route, antenna and trim stages apply it after their
incremental global routes. A first form that also took routed nets found nine nets with guides over a
macro on round 1's routed database, of which six got straight guides and three kept theirs for lack of a
clear path, but only net5227 was in the router's report, so the committed form takes a routed net only
when the report shows it shorted to a macro, and on that database it took net5227 alone.

.. list-table::
   :header-rows: 1

   * - route after round 1 (antenna pass 1)
     - markers after each session
   * - r14-close1a, net5227 kept
     - 5,458 after the first pass of session 2, 72 after its 20th (stopped)
   * - with the macro guides
     - 7, 1, 1, 1 (about 1 h 30 min); the one left is a met4 short of net2566 and net4864 at the
       north-west corner of IN1, also among round 1's 17

The trim stage now removes the wires of the nets in the closure stage's last router report before its
own route, so that the short that four sessions did not move is routed again from its guides.

Post-route stage in sessions
----------------------------

The post-route stage of the current RTL's layout (r15-eco) repaired to -0.267 ns estimated and rerouted
650 nets. Its own loop of three whole route attempts from the guided database stopped in each attempt
on a RESET_B pin without access (DRT-1231), each time another one: ``u_regen.convert_index[0]_reg``,
``u_sequencer.set_full_before[0]_reg`` and ``spacing[236]_reg``. All three are sdfrbp_1 cells in MX
orientation whose places and neighbours the repair did not change; why the router found no access point
for them was not traced. With the stage's route in the sessions of flow/route_session.tcl (commit
82ae25d), sessions 1 to 3 stopped on the same three pins, and session 4 went on from session 3's latest
pass with the three nets cleared and routed to 0 markers in 10 passes. The stage read -0.457 ns at ss on
its extraction (TNS -2.211 ns, hold +0.076 ns, 92 slew and 15 capacitance pins). A fourth such pin would
have ended the stage, since the stops count towards the four sessions.
