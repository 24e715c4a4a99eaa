Post-route repair on the first routed design
============================================

The first routed design (route-2) left setup at ss 1.05 ns short and 819 slew pins over at sign-off,
with no repair after detailed routing. The post-route stage ``flow/eco.tcl`` was run once on the
database of route-2, outside ``make`` (run eco-1), to see what one round gains.

The stage extracts the routed wires with OpenROAD's extractor and the kit's nominal rules, in a session
of its own because extraction re-encodes the routed wires of the database it reads, and reads the SPEF
back for both corners. It then removes the filler, repairs slew, capacitance, setup and hold on those
parasitics (the scan enable freed as in the route stage), legalizes only the new and resized cells
with every other cell locked, removes the wires of the nets whose pins changed or moved (523), routes
them again incrementally, repairs antennas, routes again, and extracts once more. The detailed router
was capped at two passes for this trial (``DRT_END_ITER``), since the route of route-2 is far from
converged; the stage sets no cap when ``make`` runs it.

.. list-table:: One round on route-2, OpenROAD's own extraction, both corners in one session
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - routed (route-2)
     - repaired, changed nets estimated
     - rerouted and extracted
   * - setup WNS at ss
     - -1.003 ns
     - +0.006 ns
     - -0.482 ns
   * - setup TNS
     - -30.74 ns
     - 0
     - -3.07 ns
   * - hold worst
     - +0.035 ns
     - +0.050 ns
     - +0.047 ns
   * - slew pins over
     - 708
     - 81
     - 137
   * - capacitance pins over
     - 121
     - 33
     - 36

The router's marker report after the round lists 20,481 markers. The round took 87 minutes on 4
threads, most of it in the two capped detailed-route runs (before and after antenna repair), whose
internal violation counts stayed between 100,000 and 224,000 on this unconverged route. The paths that
miss after rerouting were not analysed. The figures are OpenROAD's, not sign-off's, and no ``signoff``
run was made on the result. The stage stands between route and finish in the flow; on the current flow
the route stage stops at its overflow rule (record "Lane stretches and the density of the bands"), so
``make`` does not reach it yet.
