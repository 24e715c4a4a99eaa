Straight guides for the post-route stage
========================================

The post-route stage of eco-2 estimated +0.001 ns of setup at ss after its repair, with Steiner
estimates on the nets that it changed and the route-4 extraction on the rest, and then read -2.490 ns
once the changed nets were routed and extracted. The whole sign-off run on eco-2 found the worst path
inside lane 3 with two cells driving 104 and 138 fF on one and two loads. The nets of that path,
measured on the two databases:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - net (driver in lane 3)
     - pins' bounding box
     - wire, route-4
     - wire, eco-2
   * - ``_3734_`` (xnor2, resized 1 to 2)
     - 111 um
     - 119 um
     - 607 um
   * - ``_3635_`` (xor2, resized 1 to 2)
     - 153 um
     - 187 um
     - 463 um
   * - ``load_slew1288`` (23 loads)
     - 460 um
     - 451 um
     - 950 um

The wires follow their guides. In eco-2 the guide of ``_3734_`` ran from y = 186 um down to the
die's south edge and back. The post-route stage routes its changed nets with an incremental global
route, and that route ended with ``GRT-0115 Global routing finished with congestion``. The incremental
router does not move the nets that it keeps, so the changed nets took every detour. Of the 805 nets
without a wire after the repair, 167 had guides more than one and a half times as long as a spanning
tree over their pins' gcells (9,853 gcells more than their trees, about 68 mm). In the whole design
221 nets had guides over twice their pins' half-perimeter plus 50 um, against 132 in route-4.

Trials
------

Each trial repeated the stage's repair on route-4 with 4 threads up to the end of the incremental
global route, and the guides were then measured.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - trial
     - nets detoured (over twice the half-perimeter + 50 um)
     - setup estimated after repair
   * - the stage as in eco-2 (v1)
     - 221
     - +0.001 ns
   * - route stage's layers and adjustments set, ``repair_timing -skip_buffer_removal`` (v2)
     - 260
     - -0.115 ns
   * - v2 with ``global_route -end_incremental -infinite_cap`` (v3)
     - 260, the same guides as v2
     - -0.115 ns

Neither the router's settings nor its capacity switch changes the detours, and keeping the buffers
that repair removes makes more nets. Marking drivers as moved without changing anything else (1,209
drivers, the route stage's settings) made no detours, so the detours come from the nets that the
repair adds and resizes in the congested lanes.

Fix
---

After the incremental global route, the stage compares each unrouted net's guides with a spanning tree
over its pins' gcells. Where the guides are over one and a half times the tree plus two gcells, it
replaces them with straight ones: an L for each edge of the tree, the horizontal run on met1 and met3
and the vertical run on met2 and met4, three gcells wide, with a via stack at each pin and bend. The
detailed router then makes the room by moving other nets. A net whose straight guides would cross a
macro keeps the global router's guides, because the macros' obstructions fill met1 to met4.

A first trial gave all 805 unrouted nets straight guides (8 threads, from the v1 database). Its
detailed router started at 15,157 violations, against 9,480 in eco-2, and fell to 1,787 after nine
passes. It was stopped there, because it converged more slowly than eco-2.

Run eco-3 used the rule above without the macro test. It straightened 167 nets, and its detailed
router went from 9,605 to 453 violations in 15 passes (14 threads) and then hardly moved (477, 458,
453). It was stopped. Of its straightened nets, 32 had guides that crossed an SRAM, which the router
cannot route through. With the macro test, 135 of the 167 detoured nets get straight guides and no
guide crosses a macro (checked on the v1 database).

Result
------

Run eco-4 (``make eco`` on route-4 with the macro test) straightened 135 nets, and its detailed router
went from 8,956 violations to 0 in 14 passes, 39 minutes on 14 threads. By OpenROAD's extraction at ss:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route-4
     - eco-2
     - eco-4
   * - setup WNS
     - -0.804 ns
     - -2.490 ns
     - -0.267 ns
   * - setup TNS
     - -14.76 ns
     - -18.57 ns
     - -0.963 ns
   * - hold WNS
     - +0.025 ns
     - +0.055 ns
     - +0.056 ns
   * - slew, capacitance violations
     - 778, 172
     - 182, 49
     - 152, 33
   * - antenna nets (check_antennas)
     - 1,000
     - 1,002
     - 998

The worst path left runs from the read port of IN3 (``dout1[25]``, on the falling edge) through ten
repeaters and a ``mux4_4`` that drives 0.21 pF to ``u_in_buf.near_data[25]``, a half-cycle path; the
next is inside lane 3 (``real_sum[14]``, -0.15 ns). The stage repairs once, so these were not repaired
again on the new wires.

The whole sign-off run on eco-4 (finished by the committed finish stage from build/eco) found setup at
ss in func -0.422 ns (23 of 26,503 endpoints, TNS -3.90 ns; IN2 ``dout1[30]`` to
``u_in_buf.near_data[30]``), 282 slew and 34 capacitance pins over at ss, and 998 antenna nets;
routing and LVS pass. The worst slew and load are on net4870, a 74 um net from a repair buffer
(``wire4871``) to IN1's ``addr1[4]`` that the global route took 2,476 um round the macro row. Its
straight guides were refused because the via stack at the SRAM pin reaches into the gcells at the
macro's edge, which the macro test counts as crossing. The test should look at the runs only, or shrink
the macros by two gcells; that and a second repair round on the stage's own wires are not yet done.

Route in a session of its own
-----------------------------

On the RTL-proof synthesis (run record "Synthesis for the RTL proof") the stage's detailed route
stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sequencer.reserved\[4\]_reg/RESET_B does not have access point

The register and its neighbours are exactly as the route stage left them, and the pin's access points
are in the database, so the stop could not be foreseen from the database. Caught in the stage's session,
the route was run again there with that pin's net cleared of its wire, and it stayed at 3,636 markers,
the count at which the first route had stopped, through 64 passes (stopped by hand). The stage now writes
its guided database and routes it in a new session. When a route session stops on pins without access,
the stage lists the nets on those pins, and the next session clears their wires before it routes (at
most three sessions). On the RTL-proof synthesis the second session routed (run r13-eco).

The stage then read -1.564 ns of setup at ss on its own extraction (TNS -3.99 ns), 151
slew and 23 capacitance pins over in the timer's counts, and 870 antenna nets. The worst path runs from
``regen_step_reg`` in the north band at x = 2.87 mm along that band to a buf_16 at 2.26 mm, whose net
reaches two gates 2.1 mm west in the west region (0.71 pF, 2.1 ns through the first nor2_1), and then
back east through 17 repeaters to ``code_q_reg`` in the south band at 3.19 mm. The gates in the west
region are the scrambler's next-state logic. The placer put 437 of the scrambler's 468 cells in the
west region, where route-4's placement had them all in the north band. Why it moved them has not been
read from the placement. The closure stage had not run on this design when this was written.
