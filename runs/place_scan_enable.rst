Placement stalled in the resizer
================================

The first placement of the full design stopped making progress. Timing-driven global placement reached
its first timing pass and then sat in the resizer for over 25 minutes without a line of output:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 285, overflow: 0.628, keep resizer changes at: 1, HPWL: 2816942518
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |     54276

``repair_design`` on a plain global placement of the same database moved at about a thousand nets a
minute and then stalled in the same way after 47,000 nets. Stack samples of the stalled process were in
the parasitic estimate (the Steiner tree of one net, ``primDijkstra``) and in the slew seeding of an
input port whose load list was rebuilt on every call. The net with the largest fanout by far was
``scan_en``, which the scan stage connects to all 12,708 scan flops. Marking it dont-touch left the
seeding at the port, and a single buffer at the port left the 12,708-pin net behind it, so both of those
runs stalled again.

The placement stage now builds a scan enable tree on the placed flops: the loads are split in halves by
location until each group has at most 24 pins, a ``buf_8`` stands at each group's centre, and the
buffers are grouped the same way until the port drives a few pins (956, 64 and 4 buffers). With the
tree, ``repair_design`` on the same placement finished in 5.5 minutes.

Timing-driven global placement still stalled with the tree in place. It was built once from the initial
placement and the timing pass was moved late (overflow 0.25), and the pass again did not end in 20
minutes. Stack samples showed ``findCheckEdgeDelays`` summing the load of the ideal clock nets (6,014
pins on ``clk``) for every net that the resizer touched. Global placement is therefore wirelength
driven, and timing is left to ``repair_design`` and to the stages after the clock tree.

.. table::

   ==========================================  ====================  ==========================
   Step on the same database                   Before                After
   ==========================================  ====================  ==========================
   ``repair_design`` after global placement    stopped after 40 min  5.5 min
   nets of 1,000 or more pins                  ``scan_en`` (12,708)  clock nets only
   timing-driven global placement              stopped after 25 min  not used
   whole placement stage                       did not finish        8 min
   ==========================================  ====================  ==========================

Not tried: the timing-driven mode with the clock nets made ideal by other means, and a newer OpenROAD.
