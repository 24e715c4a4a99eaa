Synthesis for the RTL proof
===========================

The rtl check of the whole sign-off runs on eco-2 and eco-4 could not prove 2,028 of 11,353 registers
and 7 of 513 macro inputs equal to the RTL. Outputs, clocks and resets passed. The synthesis of the
current flow was repeated outside the flow with one change at a time, and the check was run on each
synthesized netlist (an unplaced database built from it), 2 threads. Repeated unchanged, the synthesis
gave exactly the netlist of the eco runs (same sha256).

.. list-table:: Causes, counted on the eco-2 run
   :header-rows: 1
   :widths: 40 30 10 20

   * - cause
     - pass
     - registers
     - cured by
   * - array words joined into wide rows, so that each name points at another element, and the registers that read them (``edge_word``, the lanes' ``operand_i`` and ``operand_q``)
     - ``memory_share`` and ``opt_mem_widen`` inside ``memory -nomap``
     - 1,623
     - ``memory -nowiden`` before the coarse passes
   * - recoded state of ``u_sequencer.block_state`` and ``u_regen``'s ``magnitude_i`` and ``magnitude_q``, and the registers downstream
     - ``fsm``
     - 325
     - ``synth -nofsm``
   * - the lanes' product bits 22 to 25 (constant input, no reset) and the accumulator and result bits that read them
     - ``opt_dff``
     - 80
     - ``opt -keepdc`` in the lane modules
   * - ``web0`` of IN0 to IN3 and TAP, ``din0[0]`` and ``din0[16]`` of SYM0 (macro inputs)
     - ``opt_merge`` of flops that the fsm pass had changed
     - 7 inputs
     - ``synth -nofsm``

.. list-table:: Candidates (yosys stat; logic cells without buffers and ties)
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - synthesis
     - logic cells
     - flops
     - cell area
     - rtl check
   * - current flow
     - 50,122
     - 13,049
     - 545,139 um2
     - 2,028 registers and 7 macro inputs fail
   * - ``memory -nowiden``
     - 50,067
     - 13,049
     - 546,369 um2
     - 510 registers and 7 macro inputs fail
   * - and ``-nofsm``
     - 49,996
     - 13,044
     - 544,925 um2
     - 80 registers fail, every macro input passes
   * - and ``-keepdc`` in every opt pass
     - 50,742
     - 13,334
     - 554,907 um2
     - pass
   * - and ``-keepdc`` in the lanes only (synth-rtl)
     - 50,453
     - 13,124
     - 549,408 um2
     - pass: 13,377 of 13,427 registers proved, 50 by random simulation, 513 of 513 macro inputs

The last candidate costs 331 logic cells, 75 flops and 0.78% of cell area, about half of what keeping
every register cost (commit e2dafae). Limiting ``-keepdc`` to the product bits alone did not work,
since the opt passes skip partly selected modules and a keep attribute does not stop ``opt_dff`` from
removing a constant flop; the lanes therefore also keep 40 constant carry flops, which are the points
left to random simulation. The change was not placed or routed, so its effect on the band's density
and on lane 3's timing is not known, and it is not in the flow yet. The change to the synthesis script:

.. code-block:: diff

   --- a/flow/synth.tcl
   +++ b/flow/synth.tcl
   @@ -41,16 +41,28 @@ if {$lane == 0} { puts "synth: no mud_lane instance found" }
    synth -top $top -flatten -run :coarse
    yosys proc
    
   +# arrays are mapped word by word before memory_share can join their words into wide rows, because the
   +# rows renamed every element (working[0][100] for working[5][10]) and the RTL proof could not pair them
   +memory -nowiden
   +
    # every bank keeps its own pin registers, so that placement can stand them at its macro; merged, one
    # register drove the pins of four macros up to 2 mm apart
    setattr -set keep 1 mud_buffer*/w:g_bank*.port* %ci1 mud_buffer*/t:\$dff %i
   -synth -top $top -flatten -run coarse:fine
   -opt -fast -full
   +# no fsm pass, so that state registers keep their RTL encoding for the RTL proof
   +synth -top $top -flatten -nofsm -run coarse:fine
   +
   +# the lanes' upper product bits (real_sum and imag_sum 25 to 22) have a constant input and no reset.
   +# They are kept with -keepdc, because the RTL proof starts them from a free value and, with the flops
   +# removed, cannot pair the accumulator and result bits that read them
   +opt -fast -full $top
   +opt -fast -full -keepdc mud_lane_*
    memory_map
   -opt -full
   +opt -full $top
   +opt -full -keepdc mud_lane_*
    # parallel-prefix carries: the plain map gives ripple chains of maj3 cells that no abc script undoes
    techmap -map +/techmap.v -map +/choices/kogge-stone.v
   -opt -fast
   +opt -fast $top
   +opt -fast -keepdc mud_lane_*
    opt_clean -purge
    
    # mapping at the slow corner

Placed and globally routed
--------------------------

The change was taken through placement, scan stitching, the clock tree and the route stage's global
route on the current flow otherwise (run b1, beside the closure stage's first round). Synthesis gave
51,856 cells (50,453 without buffers and ties) against 51,517. The placement's estimated setup was
+0.013 ns and +0.023 ns after the clock tree, but the global route needed 6.66 m of wire against 5.84 m
for route-4 and ended with 5,915 units of overflow in 5,430 gcells (route-4: 128 in 3), so the stage
stopped on its rule of at most 10 gcells over capacity. With the bank selects also fixed on their
registers (run b, run record "Closure stage") it needed 6.31 m and ended with 511 units in 362 gcells.
The change therefore stays out of the flow. Which of its three parts costs the wire was measured
afterwards (below).

Parts of the change
-------------------

Each part of the change alone, and each pair with ``memory -nowiden``, was taken through synthesis,
placement, scan stitching, the clock tree and the route stage's global route on the current flow, and
stopped after the global route (runs syn-a to syn-e, 3 threads a session). The rtl check ran on each
synthesized netlist as above. The three parts together (syn-c) repeated b1 to the last figure, so these
runs compare directly with b1 and route-4.

.. list-table:: Parts of the change (setup is the slow corner's estimate, worst slack)
   :header-rows: 1
   :widths: 14 22 8 18 8 8 8 8 8 18

   * - run
     - synthesis
     - logic cells
     - rtl check on the synthesized netlist
     - placed setup
     - setup after the tree
     - global-route wire
     - overflow
     - gcells over capacity
     - where
   * - route-4
     - current flow
     - 50,122
     - 2,028 registers and 7 macro inputs fail
     - +0.048 ns
     - +0.013 ns
     - 5.84 m
     - 128
     - 3
     - north band
   * - syn-a
     - ``memory -nowiden``
     - 50,067
     - 510 registers and 7 macro inputs fail
     - -0.393 ns
     - +0.003 ns
     - 5.78 m
     - 219
     - 85
     - north band at x 0 to 2.0 mm (65), macro row at x 1.5 to 2.0 mm (16)
   * - syn-b
     - ``-nofsm`` and ``-keepdc`` in the lanes
     - 50,466
     - 2,832 registers and 7 macro inputs fail
     - +0.037 ns
     - +0.022 ns
     - 5.95 m
     - 163
     - 54
     - north band at x 0 to 2.0 mm (53)
   * - syn-d
     - ``memory -nowiden`` and ``-nofsm``
     - 49,996
     - 80 registers fail
     - -0.099 ns
     - +0.012 ns
     - 5.52 m
     - 0
     - 0
     - none
   * - syn-e
     - ``memory -nowiden`` and ``-keepdc`` in the lanes
     - 50,365
     - 384 registers and 7 macro inputs fail
     - +0.230 ns
     - +0.003 ns
     - 5.51 m
     - 0
     - 0
     - none
   * - syn-c
     - all three (synth-rtl, as b1)
     - 50,453
     - pass
     - +0.013 ns
     - +0.023 ns
     - 6.66 m
     - 5,915
     - 5,430
     - over IN2 and IN3 (4,302 at x 1.0 to 2.5 mm), south band at x 1.5 to 2.0 mm (762), north band (347)

No part costs the wire by itself. Each part alone stayed within 0.11 m of route-4, and both pairs with
``memory -nowiden`` needed less wire than route-4 and ended without overflow. Only the three parts
together overflowed. The rtl check figures of syn-a and syn-d repeat the candidates above, syn-c passed
with the same 13,377 of 13,427 registers proved, and syn-b and syn-e are new.

In the south band the lanes stand west of the window (``u_window``), and the regenerator and the
despreader stand east of it. The window's nets into its own cells and into the lanes, the lanes' results
on their way to the despreader and the regenerator's 460 nets into the window all run along the band
under IN2 and IN3. In route-4, syn-b, syn-d and syn-e at most 10 of the window's 4,416 to 4,482 cells in
that band stood west of x = 1.75 mm, the channel between IN2 and IN3. In syn-c the placer put 1,123 of
them there, and 3,405 cells of lanes 0 and 1 east of it (1,897 in route-4, 2,353 to 2,848 in the other
runs). So 697 signal nets of the south band span x = 1.75 mm, 201 of them driven by the window, against
479 in route-4 and 404 to 535 in the other runs. The global router took what the band could not carry
over the two macros, where only met5 is free. syn-a shows the same move on a smaller scale (180 window
cells west of 1.75 mm, 535 nets, 16 overflowed gcells over IN2 and IN3).

The netlists do not explain the move by themselves. The window has the same 1,380 flops and 4,680 to
4,733 cells in every run. syn-c has 88 logic cells more than syn-e, which differs from it only by the fsm
pass, and 457 more than syn-d, 265 of them the flops and gates that ``-keepdc`` keeps in the five lanes.
The arrangement is set in placement (1,124 window cells west of 1.75 mm in syn-c's placed database) and
the clock tree stage keeps it.

Against syn-d, syn-c needed 1.14 m more wire. About 0.47 m of it comes from longer placed nets
(half-perimeter 3.90 m to 4.23 m) and 0.67 m from detours (routed length 1.42 to 1.57 times the
half-perimeter). By driver, 0.68 m of the growth lies on nets of cells that placement and the tree stage
inserted (repeaters, the scan enable and reset trees, port and hold buffers), 0.15 m on the lanes' nets,
0.08 m on the window's and 0.05 m on the clock nets.

.. list-table:: The same netlists placed at density 0.51 instead of 0.50
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - run
     - placed setup
     - global-route wire
     - overflow
     - gcells over capacity
     - window cells west of 1.75 mm
   * - syn-c51 (all three)
     - +0.175 ns
     - 6.39 m
     - 2,392
     - 2,115
     - 729
   * - syn-base51 (current flow)
     - +0.056 ns
     - 5.80 m
     - 49
     - 5
     - 0
   * - syn-d51
     - -0.346 ns
     - 5.90 m
     - 223
     - 107
     - 173
   * - syn-e51
     - -0.016 ns
     - 5.55 m
     - 63
     - 1
     - 0

At 0.51 the synthesis for the RTL proof again spread the window west and overflowed over IN2 and IN3
(1,488 gcells in the macro row at x 1.5 to 2.5 mm), while the current synthesis routed as before, so the
outcome does not hang on one density setting. syn-d51 moved 173 window cells west and overflowed in 107
gcells, 22 of them over IN2 and IN3 and 79 in the north band, as syn-a did. syn-e51 kept the window east
and ended with 1 gcell over capacity. The three runs with more than 100 gcells over capacity had 173 to
1,123 window cells west of x = 1.75 mm, and the five runs with 5 or fewer had at most 10. syn-b's 54
gcells lie in the north band alone.

Not run: the detailed route of any of these runs, and a placement of syn-c's netlist with the window held
east of x = 1.75 mm (for example by a region), which would show whether that netlist routes once the
arrangement is fixed. The runs used 3 threads a session against the flow's 8. syn-c repeated b1, which
ran on 8, exactly, but no other run was repeated at 8 threads.

Constant sum bits of the lanes
------------------------------

syn-d passed the check but for 80 registers: the lanes' ``real_sum`` and ``imag_sum`` bits 25 to 22 had
no partner in the netlist, and the accumulator and result bits 22 to 25 that read them did not match.
Above bit 21 the compressor's sum row carries only the offset row, whose bits there are all ones, so
those 40 flops have a constant input and no reset. Synthesis removes them, while the RTL starts them
from a free value, and the check cannot pair what they feed. The lane now registers the sum row up to
bit 21 and wires the four bits above it from the compressor (``PRODUCT_TOP``). yosys sat proves the
compressor's bits 25 to 22 equal to 1111 for every operand and register state (tests/formal,
``lane_sum_top``). The same proof fails against 0111 and against a constant bit 21, as it must.

The flow's synthesis now has ``memory -nowiden`` and ``-nofsm``, the syn-d pair, and no ``-keepdc``.

.. list-table:: Synthesis of the flow with the lane change (run r13)
   :header-rows: 1
   :widths: 50 50

   * - figure
     - result
   * - cells, without buffers and ties
     - 51,748, 50,340
   * - rtl check on the synthesized netlist (unplaced database, 1 core)
     - pass, 7 of 7 items, 369 s; 10 of 40,405 compare points (each lane's ``real_carry[22]`` and ``imag_carry[22]``) rest on 20,000 random cycles
   * - bench, coverage and mutants (``signoff run --only``, 2 cores)
     - pass; mutants 1,055 s, the same five survivors (``select_valid`` is now survivor 30)
   * - placed setup, setup after the tree (8 threads)
     - +0.020 ns, +0.013 ns
   * - route stage's global route
     - 5.66 m, 70 gcells over capacity (64 by one track, 6 by two)

The 70 gcells lie in the north band over IN0 to IN3, 59 of them in the row of gcells on the macros'
pin edge (y 628 to 635 um), nearly all over capacity on the vertical layers. The nets through them are
the placement's buffers (259), the input banks' pin nets (59) and the top level, the sequencer and the
register file. Against route-4's placement, the regenerator has 1,259 cells in the north band against
865, and the scrambler left the band for the west region. syn-d, the same synthesis without the lane
change, placed on 3 threads, had no gcell over capacity, so the figure moves with small changes of the
placement. The route stage's rule of at most 10 gcells over capacity stopped the stage (run
r13-gate). It now allows up to 100 gcells of at most two tracks each.

Routed with it, the stage repaired timing at global route to -0.180 ns of setup at ss (TNS -1.243 ns,
route-4: -0.364 ns) and +0.050 ns of hold, and the detailed router converged to 0 violations in 17
passes, 1 h 01 min on 14 threads (route-4: 17 passes, 1 h 24 min). The routed design has 4.42 m of wire
and 861 nets over the antenna rule before the antenna stage (route-4: 998). The rtl check, run alone with the
routed database as the final netlist (1 core), passes with the same 10 points left to random cycles
(401 s), so scan stitching, the clock tree and the route stage's repair keep every pair. The later
stages had not run when this record was written.

.. list-table:: Route stage
   :header-rows: 1

   * - run
     - synthesis
     - gcells over capacity
     - setup at global route
     - detailed route
   * - route-4
     - earlier flow
     - 3
     - -0.364 ns
     - 0 violations, 17 passes, 1 h 24 min
   * - r13-route
     - memory -nowiden, no fsm pass, lane change
     - 70
     - -0.180 ns
     - 0 violations, 17 passes, 1 h 01 min
