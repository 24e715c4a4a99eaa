Stream registers under their pins
=================================

The route stage of run r14 (the repaired block rules, commit 3ce4671's RTL) stopped on its own rule
after the global route: 69 gcells over capacity, worst 4 tracks over, at x 1.81 mm and y 642 um, where
the 60 um channel between IN2 and IN3 meets the 51 um north band (r13-route: 70 gcells, worst 2).

.. code-block:: text

   global route: 69 gcells over capacity, at most 4 tracks over in one
   Error: route.tcl, 35 global route: 69 gcells over capacity, see build/route/reports/congestion.rpt

Cause
-----

The sample stream's pins lie at x 1.06 to 1.40 mm, but its boundary registers were placed at 2.12 to
2.38 mm, and ``in_wr_data`` and ``u_in_buf.write_data_q`` followed them to about 2.18 mm. The write
registers feed all four input banks (0.38 to 2.0 mm), so they cost no wirelength anywhere in that range,
and the placer let the chain drift east. The 33 stream bits then ran east past the IN2/IN3 mouth and the
write bus came back west across it, and the sequencer's frame logic (``set_index``, ``half_index``,
``block_frame``, ``event_index``, ``stream_new_frame``) was placed between the two, at the mouth. About
183 north-band nets crossed x = 1.8 mm against about 170 horizontal tracks in the band, while the cells
there stood at about 30% density, so the cause is wiring and not cell area. The tap stream's registers
stayed under its pins.

Blockages in the installed OpenROAD
-----------------------------------

Read on the pins database (global placer) and the placed database (detailed placer), on test regions:
the global placer blocks the sites of every blockage, soft or not (a 60 x 48.6 um region added
2,880 um2 of fixed area either way), and a blockage with a maximum density of 50% blocks half. The
detailed placer ignores soft blockages and empties hard ones, partial ones too. ``create_blockage``
drops ``-soft`` when given ``-max_density`` (ODB-1016).

Runs
----

Each run: the placement and tree stages, then the route stage's global route and rule in a scratch script
(8 threads, no detailed route).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup placed (ns)
     - setup after the tree
     - hold after the tree
     - gcells over (worst tracks)
     - wire (m)
     - setup at global route before repair
   * - r14
     - none
     - +0.057
     - +0.008
     - +0.148
     - 69 (4)
     - 5.623
     - -0.971
   * - r14-c1
     - soft blockages 100 um wide over five north-band mouths
     - -0.286
     - +0.004
     - +0.149
     - 261 (2)
     - 5.869
     - -1.835
   * - r14-c2
     - the 138 registers that take a stream bit through at most two gates held in the top rows under the
       pin during global placement
     - -0.123
     - +0.011
     - +0.150
     - 0 (0)
     - 5.628
     - -1.796

In r14-c1 the cluster moved onto IN3's top-edge data pins and the hot spot with it, which showed that
the mouth was not the cause. r14-c2 is kept (flow/place.tcl): the sample write chain stands at 1.1 to
1.4 mm, the nets across the north band at 1.8 mm fell from about 183 to 151, and the global route has no
gcell over capacity. Its worst placed path, ``u_classifier.energy_sum_row[15]`` to ``power[6]`` in the
north band at 3.4 to 4.8 mm, is far from the change; after the route stage's repair, run in the same
scratch script and stopped before the detailed route, setup was -0.245 ns on that one endpoint and hold
+0.052 ns, with no overflow after the incremental global route. `make check` (floorplan check) and
`make early` pass on r14-c2's placement.

Not run: the detailed route and the later stages on r14-c2. The margin is thin (151 to 167 crossing
nets against about 170 tracks at 1.7 to 1.8 mm), so more logic between the two streams could bring the
hot spot back.
