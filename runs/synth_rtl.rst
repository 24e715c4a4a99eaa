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
The change therefore stays out of the flow; which of its three parts (memory -nowiden, no fsm pass,
-keepdc) costs the wire was not measured.
