Pin registers, SRAM input slew and setup repair
===============================================

Placed timing stopped at -2.285 ns in place-7, and 105 SRAM inputs stayed above their 0.15 ns slew
limit. The two had one cause in common: the registers that belong beside each macro were placed far
from it. The worst slew pin of that run, read back from the database, was driven from the west region,
half a millimetre from its macro, by one register that served all four input banks:

.. code-block:: text

     4    0.177    0.785    1.266    1.266 ^ _68066_/Q (sky130_fd_sc_hd__sdfxtp_4)
     1    0.031    0.575    0.761    2.028 ^ load_slew3962/X (sky130_fd_sc_hd__clkbuf_1)
                   0.766    0.003    2.031 ^ u_in_buf.g_bank[1].u_bank.u_macro/addr0[6]

Every bank of a buffer registers the same write address and data, so synthesis merged those registers
across the banks, and one register drove the pins of four macros up to 2 mm apart. The TAP read path
had the same fault on the data side. Its stage-3 register was placed where its loads pulled it, and the
macro's half cycle went into twenty repair buffers (``dout1[24]`` to ``near_data[24]``, -0.683 ns).

Three changes followed. Synthesis marks each bank's pin registers with ``keep`` before the first merge,
so every bank keeps its own. The placement stage finds the registers that drive a macro input (directly
or through one inverter) and those whose data input a macro output reaches through at most three
gates, and fixes each beside its pins, in the band that the pins face, while global placement runs.
Side pins in a channel get their register at the channel mouth. There were 534 such registers. After
``repair_design`` the stage runs ``repair_timing -setup`` with a 0.2 ns margin, then detailed placement.

The next run (place-8) met setup, but 422 SRAM inputs were now over the limit, every one behind a
repeater that the resizer had put next to the pin:

.. code-block:: text

     2    0.006    0.116    0.660    0.660 ^ _63829_/Q (sky130_fd_sc_hd__sdfxtp_1)
     1    0.009    0.184    0.261    0.921 ^ wire3005/X (sky130_fd_sc_hd__clkbuf_1)
                   0.245    0.000    0.921 ^ u_in_buf.g_bank[1].u_bank.u_macro/din0[8]

The register alone would have met the limit. The resizer judges a repeater by its drive resistance
and wire capacitance only, which misses the own transition of a ``clkbuf_1`` at ss. A second
``repair_design`` on that database found 448 slew violations, added another ``clkbuf_1`` to 438 nets
and left 419. The stage now sizes the driver of every SRAM input that is above 0.135 ns in three steps
(``buf_4``, ``buf_8``, ``buf_16``, or the inverter of the same size). In place-9 this ran before
legalization, which then moved the mouth buffers and left 68 pins over. In place-10 it runs on the
legal placement after ``repair_timing``, followed by a second detailed placement (at most 19 um of
movement), and one pin is left: the TAP ``csb1`` at 0.23 ns. Its inverter is already an ``inv_16``,
but the read enable register in front of it also drives two other loads on 0.113 pF and reaches the
inverter at 1.47 ns. The enable registers are not covered by the ``keep`` yet.

The channels stay hard blockages without rows. Every side pin lies at most 171 um from a channel
mouth, and after sizing the buffer there meets the limit, so no pin needs a cell inside a channel. The
floorplan and its check are unchanged.

.. table::

   ======================================  ==========  =========  ========  ==========  =============
   Run                                     WNS (ns)    TNS (ns)   Failing   SRAM pins   Cell area
                                                                            over limit  (um2)
   ======================================  ==========  =========  ========  ==========  =============
   place-7, merged pin registers           -2.285      -34.7      42        105         769,074
   place-8, pin registers, repair_timing   0.000       0.0        0         422         745,949
   place-9, sizing before legalization     0.000       0.0        0         68          748,993
   place-10, sizing after legalization     0.000       0.0        0         1           749,584
   ======================================  ==========  =========  ========  ==========  =============

Place-9 and place-10 ran on newer RTL, on which only six endpoints failed before ``repair_timing``.
The worst setup slack of place-10 is +0.296 ns, and four endpoints lie below 0.5 ns:

.. code-block:: text

   0.296  u_despread.transform_load[1]  ->  u_despread.transform_out_i[64]
   0.296  u_despread.transform_load[1]  ->  u_despread.u_fht.work[0][306]

The slowest macro read (output pin to its stage-3 register) has 1.75 ns of slack. Utilization after
global placement was 47.9%, with the regions between 30% and 52%. After repair the south band reads
51% to 60% in its stretches, a little below place-7. Twelve standard-cell pins on one select net are
up to 0.02 ns over the cells' own 1.5 ns limit. ``make check`` and ``signoff run --early`` pass on
place-9 and place-10, and ``make ci`` from an empty build folder took 15 min 48 s.

Not checked: hold, shift-mode timing, congestion at the channel mouths (global routing is not part of
this stage), and the clock tree's effect on the margin. SRAM figures rest on the macro's typical-only
model with a 10% derate, so the read-path slack is an estimate.
