Lane stretches and the density of the bands
===========================================

The record "Horizontal demand along the strip" found the south band a few tracks short under IN1 to
IN3, where the lanes and the window stand. This record traces the nets that cross that stretch to the
registers at their ends, tries three placements aimed at what the trace shows, and measures the current
flow's global route after its clock tree. Each placement was judged by the cut demand on the placed
database (``scripts/cut_demand.tcl``) and by a global route at 0.3, 0.3, 0.05 and 0.05 on met1 to met4
with 30 congestion iterations on 4 threads, as in the earlier record. The trial placements ran on 6
threads (the flow pins 8) from the flow's own pins database, and their scripts were not kept.

What crosses the lane stretch
-----------------------------

``scripts/cut_sources.tcl`` walks every signal net that crosses a given x of the south band back and
forward through combinational cells, at most eight deep, to the registers, macros and ports at its ends,
and names them without bit indices. Sorted into classes by those names, the place-13 database gives:

.. list-table:: Nets crossing the south band, place-13
   :header-rows: 1
   :widths: 50 25 25

   * - class
     - x = 1,500 um
     - x = 2,000 um
   * - inside one lane (both ends lane registers)
     - 253
     - 114
   * - lane results to the despreader's select registers
     - 90
     - 59
   * - window chains (shadow and working)
     -
     - 123
   * - sequencer to the window's load and push controls
     - 1
     - 74
   * - window operands to the lanes
     - 28
     - 48
   * - taps to the lanes
     - 24
     - 24
   * - input buffer reads and writes
     - 82
     - 50
   * - regenerator, classifier, ports, other
     - 72
     - 79
   * - total
     - 550
     - 571

At 1.5 mm two lanes overlap (lane 3 from 1,246 to 1,478 um and lane 0 from 1,529 to 1,787 um at their
10% and 90% points, with lane 2 reaching 1,196 um), so the nets inside lanes are 253 of 550. A lane
that stands alone in its stretch still has about 160 to 175 nets of its own across its middle, the
carry-save rows and the operand and coefficient fan-out of its multiplier.

Attempt: each lane in a stretch of its own
------------------------------------------

For global placement only, each lane's cells (2,227 each, kept apart by synthesis) were given an
exclusive region of the south band, 237.5 um long at 45% of the lane's cell area and 5 rows short of
the macro edge, so that the pin registers stay outside; lanes 4 to 0 run west to east. The regions were
removed before repair, so buffers and the tree join no group.

The global placer's regions count every hard placement blockage of the block as fixed area inside each
region: each lane's region of 49,100 um2 was given 193,307 um2 of fixed instances, which is the eight
channel blockages, so the target density became negative (GPL-0302) and the placer diverged (GPL-0305,
GPL-0307). The same count stopped the fenced classifier of the earlier record (GPL-0301, 209%). Since
the channels have no rows, their blockages were lifted while the placer ran and put back after it; the
regions then counted no fixed area and the placer converged.

.. list-table:: Lane stretches against the current flow
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - place-13
     - lanes from 1.2 mm (place-x2)
     - lanes from 0.85 and 1.0 mm (place-x1, place-x3)
   * - south band after global placement, east of SYM1
     - 59.8%
     - 58.9%
     - 61.0% and 60.2%, stage stopped at the 60% rule
   * - south-band crossing nets, mean and most
     - 394 and 600
     - 388 and 579
     -
   * - placed WNS at ss, ideal clocks
     - -0.080 ns
     - 0.000 ns (worst +0.010)
     -
   * - global-route overflow, placed database
     - 4,884
     - 4,546
     -
   * - global-route overflow after the tree
     - 9,393 (cts-3)
     - 9,524 (cts-x2)
     -

The lanes no longer overlap (inside-lane nets at 1.5 mm fall from 253 to 161), but the placer then
puts the window, the input buffer's read path and the lane results' select into the same stretch, and
the total crossing at 2.0 mm is unchanged (568 against 571); the lane results that reach the select
rise from 59 to 130 there, because four lanes now lie west of it. After the tree the overflow is the
same as without the regions. The regions were not kept.

Attempt: placement without the routability passes
-------------------------------------------------

With the lanes' regions from 1.0 mm and plain wirelength-driven placement at a density of 0.50 (run
place-x4), the band stayed within 47% to 51% after global placement, but the crossing rose to 428 on
average and 732 at most (x = 800 to 1,800 um, 580 to 650), because the lanes' neighbours packed into
the stretch west of them. The global-route probe was stopped, and the variant was dropped.

Attempt: the register-keeping synthesis with a density cap
----------------------------------------------------------

The synthesis that keeps every RTL register (commit e2dafae), which the rtl check passes, overfilled
the band's ends because the routability passes raise the target density to fit the cells that they
inflate. With ``-routability_max_density 0.58`` (run place-x5) the placer held every stretch within
58.9% after global placement, so the stage's 60% rule was met, but it did so by emptying the stretch
under IN2 and IN3 to 37%, and the nets that cross it grew to 700 to 827 (mean 439). The placed database
overflowed by 27,809 units, against 4,884 for place-13, with placed WNS -0.173 ns. Spreading the cells
of the hot stretch along the strip lengthens the nets that cross it, so a lower density there makes the
cut demand worse, not better.

Attempt: lane results handed from lane to lane
----------------------------------------------

In a scratch tree, each lane's result register was made to load either its own sum or, while the
despreader's serializer runs, the result of the next lane, so that lane 0's register feeds the select
and only 52 bits pass between neighbouring lanes. The bench passed with the same words and figures
(block latency 9,025 cycles, block cycles 8,705), and coverage and mutants passed. Synthesis gave
50,217 cells without buffers and ties (50,315 before). Its placement, on 6 threads, put 63.6% of the
stretch east of SYM1 after global placement, over the stage's 60% rule, and the crossing of the south
band rose to 415 on average and 665 at most (x = 1.9 mm), against 394 and 600, because nothing ordered the
lanes (lanes 1, 0, 2, 4 and 3 from west to east). With the lanes also held in order by regions during
global placement, exactly 52 result nets crossed each lane boundary and the lane stretch improved (471
on average from 1.2 to 2.4 mm, against 522), but the window moved west to 0.5 to 1.1 mm, the band's
most was 641 at x = 0.86 mm, and placed WNS was -0.353 ns. The change was not kept.

The current flow's route stage
------------------------------

The current flow (place-13 and its tree, run cts-3, worst setup +0.008 ns and hold +0.150 ns after the
tree with placement parasitics, 452 hold buffers) overflowed by 205 units in 78 gcells with the route
stage's own adjustments (0.1, 0.3, 0 and 0.05), where the first routed design had 91 units in one.
The route stage stops there, since it refuses more than ten gcells over capacity, so ``make signoff``
does not reach a routed database on the current flow.

With that stop lifted in a trial (run route-3), the steps after repair did not end. The incremental
global route after ``repair_design`` and ``repair_timing`` rerouted its dirty nets for more than 40
minutes (``GlobalRouter::endIncremental`` in ``FastRouteCore::mazeRouteMSMD``) and was stopped. A full
second global route with 50 congestion iterations in its place ended in about 11 minutes, with 81
gcells over capacity, but ``repair_antennas`` (1,689 violations, 805 jumpers, 5,120 diodes) then spent
more than 35 minutes in the same incremental reroute (``GlobalRouter::repairAntennas``) and was stopped
too. The route stage was left as it was, since neither change reached a routed database in this run; a
route stage that goes on past overflow needs a full reroute after each step that changes nets, and
antenna repair after detailed routing.

A detailed-route calibration was started on the global route of place-x2 after its tree at 0.3 (9,524
units) on 6 threads. Its first pass had 110,023 violations at 20% and was stopped once the placements
above had been judged, so no calibration of the adjustments against the detailed router was completed.

Conclusion
----------

Every placement tried so far moves the crossing between classes and leaves the most at 580 to 830
nets across the 220 um south band, against 324 met3 and 648 met1 tracks; after the tree the current
flow overflows by about 9,400 units at 0.3 on met1. Inside a lane, a stretch carries about 170 nets of
its own, and the traffic past the lanes (window, input buffer reads, lane results, taps, controls)
adds 350 to 400. A route that converges needs the most well under 500 at a met1 adjustment that the
detailed router can realize, which placement alone has not given. Handing the lane results from lane to
lane did not lower the most either. What remains is a floorplan with more of its free area outside the
bands, where both routing directions are free, for example the lanes and the window in a wider west
region, which the frozen outline allows only by narrowing the channels below the 60 um that the kit's
notes give for these macros, or by turning the macros, which moves their pins onto the channels.
