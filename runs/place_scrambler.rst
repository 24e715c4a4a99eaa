Scrambler held beside its strobes (placement trials)
====================================================

Runs p-scr1 and p-scr2, 2026-12-27, in a clone of the flow at commit 138ce8c with the RTL-proof
synthesis (run r13) and its floorplan, scan, taps, grid and pins copied in; 8 threads as in the flow.
Neither trial was adopted.

Cause
-----

The post-route stage of the RTL-proof synthesis read -1.564 ns of setup at ss on a path from
``regen_step_reg`` (north band, x = 2.87 mm) through the scrambler's next-state logic in the west region
to ``code_q_reg`` (south band, x = 3.19 mm) (run record "Straight guides for the post-route stage", run
r13-eco). Read from the placed database of r13 (cells by RTL module, each gate given to the nearest
register that it feeds): all 72 of the scrambler's state registers stand in the west region (mean x 71
um), beside ``scramble_init`` and the register file's ``cfg_scramble_init``. The scrambler exchanges
three signals a chip with the rest (the chip strobe ``despread_step | regen_step`` and the two code bits)
and one 18-bit bus a frame (``init``), so a placement by wirelength pulls the whole scrambler to the
register file. In route-4's placement its registers stood in the north band at a mean x of 1.08 mm.

Change tried
------------

flow/place.tcl, after its global placement: the 72 state registers and the two code registers are set
in a block of 10 columns in the band nearer to the mean place of the two strobe registers and the code
bits' loads (20 cells; x = 3.03 mm, y = 130 um, south band), held FIRM, and placed again around them. The
patch of the second trial is runs/place_scrambler.patch; the first differs only in its second placement,
which was not incremental.

Results
-------

.. list-table:: Route stage's global route (route stage's rule: at most 100 gcells, 2 tracks)
   :header-rows: 1

   * - run
     - second placement
     - placed HPWL
     - setup after placement
     - global-route wire
     - gcells over capacity
   * - r13 (flow)
     - none
     - 3.26 m
     - +0.020 ns
     - 5.66 m
     - 70, at most 2 tracks
   * - p-scr1
     - ``global_placement`` again from the start
     - 3.36 m
     - -0.220 ns (a half-cycle read from IN1)
     - 6.08 m
     - 335, at most 3 tracks
   * - p-scr2
     - ``global_placement -incremental``
     - 3.79 m
     - +0.017 ns
     - 7.18 m
     - 10,695, at most 6 tracks

The route stage stopped on its rule in both trials. In p-scr1 the gcells over capacity lie along the
whole west half of the strip (the channels of the macro row from x = 0 to 1.75 mm and the south band at
1.5 to 1.75 mm), not near the scrambler's new place, so the second placement from the start gave a
different and worse placement of everything else. In p-scr2 the placer reported that every cell was
placed already and skipped its incremental mode (GPL-0156), and its Nesterov passes from the placed
state spread the design to 16% more wire.

Outcome
-------

The flow keeps its single placement. The closure stage's register move (run record "Closure stage")
moves ``code_q_reg`` 1.77 mm towards its data in round 1 on the same design (r13-closure), after which
its session read -0.507 ns before repair and +0.118 ns estimated after it.
