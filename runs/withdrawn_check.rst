Withdrawn macro check on bad inputs
===================================

The check in ``scripts/check_withdrawn.tcl`` was run once on inputs that each carry the withdrawn
``sky130_sram_2kbyte_1rw1r_32x512_8`` and once on the clean kit copy and netlist, to see it fail and pass.
The bad inputs were made in a scratch folder: a copy of the kit copy with the withdrawn LEF added, a
netlist with the first SRAM instance changed to the withdrawn master, a database linked from that
netlist, and the kit's own GDS of the withdrawn macro.

.. code-block:: text

   withdrawn macro: .../kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef: view of the withdrawn macro
   withdrawn macro: .../dwina_mud.v: names sky130_sram_2kbyte_1rw1r_32x512_8
   withdrawn macro: .../dwina_mud.odb: master sky130_sram_2kbyte_1rw1r_32x512_8
   withdrawn macro: .../dwina_mud.odb: instance u_in_buf.g_bank\[0\].u_bank.u_macro
   withdrawn macro: .../gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds: names sky130_sram_2kbyte_1rw1r_32x512_8
   Error: check_withdrawn.tcl, 53 5 use(s) of the withdrawn macro sky130_sram_2kbyte_1rw1r_32x512_8

The command exited with status 1. Each bad input was reported, and the clean ``build/kit`` and
``build/synth/dwina_mud.v`` given in the same run were not. On the clean inputs alone it prints
``withdrawn macro: none in 2 checked path(s)`` and exits with 0.

.. table::

   ==========================  ==========  ==========
   Input                       Bad copy    Clean
   ==========================  ==========  ==========
   kit copy (folder)           fails       passes
   netlist                     fails       passes
   database                    fails       passes
   GDS                         fails       not built yet
   ==========================  ==========  ==========

The GDS of the block is not built by the flow yet, so only the kit's own GDS of the withdrawn macro was
given as a bad GDS. The make targets ``kit``, ``synth`` and ``check`` run the check on the kit copy, the
netlist and the placed database.
