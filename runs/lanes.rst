Number of lanes from the first full synthesis
=============================================

The first RTL that elaborated was synthesized three times with ``flow/synth.tcl``, with the ``LANES``
parameter of ``dwina_mud`` set to 5, 6 and 7 through the ``LANES`` variable of the synthesis script
(``make lanes``). Cells are counted on the flattened netlist, every lane included, with buffers and
tie cells left out and the nine SRAM macros not counted.

.. table::

   =====  ============  ===================================  ==========
   LANES  Cells         Cells without buffers and ties       One lane
   =====  ============  ===================================  ==========
   5      53,532        51,937                               2,290
   6      55,833        54,204                               2,290
   7      58,612        56,891                               2,290
   =====  ============  ===================================  ==========

Five lanes give the count nearest 37,000, so ``LANES`` stays at 5, the default of the RTL, and the flow
overrides nothing.

Every count is well above the plan's estimate of about 37,600 for five lanes. A lane comes out at 2,290
cells, close to the estimate of 2,400, and the difference lies in the rest of the design (about 40,500
cells against 25,600 planned). The largest units in a hierarchical run of the same RTL were the
classifier (about 7,700 cells), the regenerator (7,000), the shared transform with its despreader
(about 9,300), the output FIFO (3,900) and the window (3,600). The netlist has about 12,700 flops,
which scan replacement turns into larger scan flops, so the outline grows in length at the starting
utilization of 46%. The count stays under the specification's ceiling of 74,000.

The counts were taken with the delay-oriented ABC script of the synthesis stage. Earlier runs with a
10 ns delay target in ABC gave 52,199 cells at five lanes on nearly the same RTL, and a run on RTL that
changed minutes later gave 67,128. Neither changed the choice. Not checked: whether the lane count
changes again when the RTL is trimmed toward the plan's estimate.
