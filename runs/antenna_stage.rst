Antenna repair after detailed routing
=====================================

Two earlier attempts left every antenna net unrepaired. Before detailed routing, the incremental global
route that ``repair_antennas`` runs for its diodes did not end in 20 to 35 minutes on one thread
(route-3, route-4). After detailed routing, the repair put in 3,515 diodes and the second
``detailed_route`` stopped at once with ``DRT-0352 Input route guides are congested``, because the
repair's own global route ended with congestion and marked the guides as congested.

``repair_antennas`` in this OpenROAD build takes ``-allow_congestion``, which writes the guides without
that mark. The antenna stage (flow/antenna.tcl, between the post-route stage and the finish) reads the
post-route database, repairs with ``sky130_fd_sc_hd__diode_2 -iterations 1 -allow_congestion``,
legalizes the diodes with every other cell locked (a diode can break the padding of a tie cell), stops
if any other cell moved, removes the wires of every net that gained a diode, and routes them again.

Trial on eco-2
--------------

A copy of the stage with 6 threads ran on eco-2 (ant-t1). The repair took 42 s, the detailed router
went from 30,064 violations to 0 in 16 passes (1 h 24 min), and by OpenROAD's extraction at ss:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - eco-2
     - after the stage
   * - antenna nets (check_antennas)
     - 1,002 (1,352 pins)
     - 197 (218 pins)
   * - diodes, nets rerouted
     - 0
     - 3,515, 1,002
   * - setup WNS, TNS
     - -2.490, -18.57 ns
     - -2.344, -18.12 ns
   * - hold WNS
     - +0.055 ns
     - +0.056 ns
   * - slew, capacitance violations
     - 182, 49
     - 258, 64

A diode adds 0.98 fF at ss, about 3.5 diodes a repaired net. The nets that remain break the side-area
rule at a required ratio of 400, which means the checker finds no diode on that gate at that layer;
185 of their 222 pins are on met3 (worst net2597, 8,008). A second round found 197 violations and put
in 1,034 more diodes in 42 s, but its detailed route was not run. ``repair_antennas`` also warned
``GRT-0243 Unable to repair antennas on net with diodes`` without naming the nets.

On eco-4
--------

``make antenna`` ran the stage on eco-4 with the detailed router pinned at 14 threads (run ant-1). The
repair put in 3,477 diodes on 998 nets in under a minute, the detailed router went from 30,264
violations to 0 in 22 passes (1 h 47 min beside other runs; it stayed near 40 for five passes before it cleared), and by OpenROAD's
extraction at ss:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - eco-4
     - ant-1
   * - antenna nets (check_antennas)
     - 998
     - 214
   * - detailed-route markers
     - 0
     - 0
   * - setup WNS, TNS
     - -0.267, -0.963 ns
     - -0.295, -1.296 ns
   * - hold WNS
     - +0.056 ns
     - +0.057 ns
   * - slew, capacitance violations
     - 152, 33
     - 186, 38

The stage repairs once. The nets left break the side-area rule as in the trial, and a second round
with its own detailed route is the next step; it was not run.

The stage's detailed route now runs in the bounded, resumable sessions of the closure stage (commit
9a21276), and the repaired database is kept with the stage's stamp. On the current RTL's layout (run
r14-ant) the repair placed 3,194 diodes on 905 nets. Route session 1 went from 27,831 markers after the
first pass to 4 after the 25th (about 50 min on 14 threads), and session 2 went on from its database to 0
in 9 passes (9 min). check_antennas then reported 161 nets over the rule, and the stage's extraction
read -0.680 ns (TNS -2.293) at ss with 216 slew and 37 capacitance pins, all left to the closure stage.
