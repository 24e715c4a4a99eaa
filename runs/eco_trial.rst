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
them again incrementally, repairs antennas, routes again, and extracts once more. Each detailed route
was capped at one pass for this trial (``DRT_END_ITER`` of 1), since the route of route-2 is far from
converged; the stage sets no cap when ``make`` runs it. The round ran on 4 threads.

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

The repair added 63 buffers and 86 resizes for slew and capacitance, 18 buffers, 3 clones and 19
upsizes for setup (4 buffers removed), 8 hold buffers and 583 diodes; 197 cells were legalized and
523 nets lost their wires. After the first rerouting the router counted 99,709 violations, against
98,210 after the first pass of route-2, so the markers stay at the level of the unconverged route. The
marker report lists 20,481 distinct entries, with shorts and metal spacing each capped at 10,000 by the
report, and the second detailed route in the session repeats the first one's markers in its own count.
Antenna violations fell from 225 nets to 37 nets (53 pins). The worst path left runs from
``pass_start`` into ``code_q`` of the despreader, whose flop drives 0.155 pF at 1.42 ns of slew into a
chain of wire buffers.

The round took 90 minutes with both extractions, 30 minutes in the first detailed route and 50 in the
second (pin access alone about 12 minutes each). After the round, comments were moved and two lines
split in the script, and its first part was run again with the same figures; the committed script was
not run end to end as it stands. The figures are OpenROAD's, not sign-off's, and no ``signoff``
run was made on the result. The stage stands between route and finish in the flow; on the current flow
the route stage stops at its overflow rule (record "Lane stretches and the density of the bands"), so
``make`` does not reach it yet.
