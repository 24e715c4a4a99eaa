Read and write of one SRAM word on the same edge
================================================

The specification leaves a port-1 read of the word that port 0 writes on the same edge undefined, and
the engine is specified never to do it. The simulation model of the macro (``tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv``)
now raises an error when it happens after time zero.

A copy of the model that printed every such collision was run with all twelve bench runs on the RTL
of 03:40. Collisions were printed only at time zero, before reset, where Verilator gives the select
flops random values, and none after, so the check is guarded by ``$time > 0``.

The check was then seen to fail once on a bad input: with ``tap_wr_en`` of ``mud_tap_in`` held at 1
in a copy of the RTL (a mutant that survived the bench before, because the stuck enable only rewrote
the last tap word with its own value), the workload run stopped with

.. code-block:: text

   %Error: sky130_sram_1kbyte_1rw1r_32x256_8.sv:58: Assertion failed in
   dwina_mud_tb.dut.u_tap_buf.g_bank[0].u_bank.u_macro: port 1 reads word 175 while port 0 writes it

The check covers the RTL simulation only. The gate-level simulations of the sign-off command use the
same model through ``[[macro]] model``.
