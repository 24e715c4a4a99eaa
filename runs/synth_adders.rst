Ripple carries from the ABC delay target
========================================

The first placed design missed timing by 15.5 ns (``wns max -15.453``). Its worst path ran from the
despreader's ``collect_full`` through a buffer chain and a 22-bit sum of the transform to
``u_despread.u_fht.butterfly[87]``, and the sum had become a chain of fourteen ``maj3_1`` cells of about
1.05 ns each at ss:

.. code-block:: text

   2    0.022    0.314    1.141   11.208 v _31386_/X (sky130_fd_sc_hd__maj3_1)
   2    0.024    0.321    1.121   12.329 v _31389_/X (sky130_fd_sc_hd__maj3_1)
   ...
   2    0.019    0.281    1.066   23.831 v _31414_/X (sky130_fd_sc_hd__maj3_1)

Yosys maps every sum to a Brent-Kung carry tree, and ABC rebuilt it. The synthesis stage called
``abc -D 10000``, and with a delay target ABC recovers area on every cone that it judges inside the
target by its own model, which has no wires, and a ripple chain is the smallest adder. The stage now
runs its own ABC script (``flow/abc_delay.script``): structural choices, delay mapping with ``&nf`` and
no target, then buffering and gate sizing. Synthesized alone, the transform and a lane gave:

.. table::

   =================================  ============  ============  ==============================
   Unit, slow corner, no wires        Cells before  Cells after   Longest register path
   =================================  ============  ============  ==============================
   ``mud_fht`` (first version)        3,050         3,565         13.43 ns to 4.31 ns
   whole design, five lanes           52,171        51,396        see the placed runs
   =================================  ============  ============  ==============================

Runs with ``-D 3000``, ``5000`` and ``10000`` gave the same netlist, so the target itself was not the
lever, only the area recovery behind it. A parallel-prefix techmap (``+/choices/kogge-stone.v`` in place of
the plain ``techmap``) was tried with the new script on the current transform and lane, and both netlists
were identical to those without it (4,594 and 2,220 cells, 3.70 and 8.89 ns), because the script
restructures the logic anyway. It is therefore not used. Placed timing before and after the script
change is in the run table; the before figure comes from a placement without the region rule of the
later runs.
