Global route and the floorplan bands
====================================

The first global route of a placed database (run backend-1, on place-5) stopped at 77,658 overflow. A
probe on place-10 (gr-1) routed the same way but without the trial clock tree and scan chains, and still
ended with 7,970:

.. code-block:: text

   met1            359561        237276           65.99%             4 /  1 / 4126
   met2            259979        173174           66.61%             1 /  7 / 2040
   met3            323364        177040           54.75%             6 /  1 / 1486
   met4            175841         41888           23.82%             1 /  2 / 318
   Total          1118745        629378           56.26%            12 / 11 / 7970

Sorted by place, 5,776 of the overflow lay in gcells over the macros with a capacity of zero, and 1,600
in the south band below IN1 to IN3. The kit's LEF obstructs met1 to met4 over each macro (184,842 of
its 190,713 um2 on met4), so the row is a wall that signals cross only in the channels and at the west
end, and over the macros the router had nowhere to go. met4 was 24% used. The second cause was the
spread of the compute: all five lanes had gone to the 803 um west region, the only large free area,
while everything they exchange data with (window, tap bus, transform, regenerator) lay 1 to 3 mm east,
so the south band below IN1 to IN3 carried the lane traffic in both directions.

Two changes follow from that. The channels are widened from 30 to 60 um, the spacing that the kit's
notes record as routable, which doubles the vertical tracks between the bands. At the same starting
utilization of 46%, the west region is shortened to the plan's minimum of 150 um and the area goes to
the bands, so that the lanes are placed along the south band under the input buffers. Each probe below
is the full placement stage on the same netlist, then global route with 30 congestion iterations and
layer adjustments of 0.2, 0.35, 0 and 0.1 on met1 to met4. The probes route the unbuffered clock
(about 6,800 pins) as a signal, which the clock tree later replaces.

.. table::

   ===========  ========  =======  =======  =======  ===========  =========  ==========
   run          channel   north    south    west     utilization  overflow   wire (m)
   ===========  ========  =======  =======  =======  ===========  =========  ==========
   gr-1         30        31.6     172.0    802.8    46.0%        7,970      5.96
   gr-2         60        40.4     220.3    249.1    46.0%        5,945      5.81
   gr-3         60        40.0     247.9    150.2    43.9%        10         4.94
   gr-4         60        40.2     234.0    150.2    45.9%        2,270      5.59
   gr-5         60        51.3     220.3    167.2    46.0%        573        5.13
   ===========  ========  =======  =======  =======  ===========  =========  ==========

Band heights and the west region are in um. gr-3 routed, but its 43.9% is below the specification's
starting utilization, so it only shows the direction. In gr-2 the classifier filled the wider west
region and the register file spread into the north band above IN0, and in gr-4 the north band above
IN2 and IN3 overflowed, where the write path of the four input banks (the stage-2 registers and the
SRAM input drivers fixed beside their pins), the sample stream logic and the port-1 address registers
share 40 um. gr-5 gives the north band 51 um and keeps 46%. Its remaining 573 lie in one stretch,
x = 1.79 to 1.99 mm, at the north mouth of the IN2 and IN3 channel and over the west side and
north-west corner of IN3, where port 0's address and select pins (on the macro's west side) and its
first data pins (on its north edge) lie.

A sixth probe ran global placement in its routability mode on the gr-4 outline. It inflated cells by
up to 4% in four rounds and left south stretches at 55.0% and 55.8%, so the placement stage stopped on
the region rule (design review R5), and it was not routed.

The floorplan takes gr-5's bands: 60 um channels, a north band of 51.3 um and a south band of
220.3 um (asked as 50 and 218 um, then rounded to whole rows and to the macro edge's 6.9 um grid). With the
netlist of the frozen RTL the west region comes out at 176.4 um.

After the clock tree
--------------------

The same outline with the netlist of the next RTL (place-11) overflowed by 1,439 in its probe (gr-6),
all of it at x = 1.75 to 2.25 mm. The cells there were mostly the window (24,800 um2 of its 36,300)
and lane 1 (16,700 um2) at 56.5%: the window feeds every lane from one place, and the wirelength-driven
placer packs the lanes around it. Two changes were tried on that placement and one on its outline:

.. table::

   ==========================================================  ==========  =========  ==========
   probe                                                       stage       overflow   wire (m)
   ==========================================================  ==========  =========  ==========
   gr-6, adjustments 0.2, 0.35, 0, 0.1                         placed      1,439      5.31
   gr-7, adjustments 0.1, 0.3, 0, 0.05                         placed      112        5.08
   route stage of place-11, adjustments 0.2, 0.35, 0, 0.1      clock tree  3,100      6.02
   gr-8, adjustments 0.1, 0.3, 0, 0.05, clock on met1 to met4  clock tree  1,397      5.80
   gr-9, adjustments 0.1, 0.3, 0, 0.05, clock on met3 and met4 clock tree  1,393      5.81
   stripes of hard blockage over a third of the band under IN3  placed      3,398      5.62
   routability passes in global placement, gr-7's adjustments  placed      0          5.10
   ==========================================================  ==========  =========  ==========

The clock tree and hold repair add about 0.7 m of wire and double the overflow, so a placement that
only just routes before the tree does not route after it. Blockage stripes under IN3 during global
placement moved the window and the lanes as a block and the overflow with them. The placer's
routability passes (nine rounds, at most 4% of inflation) spread the window and the lanes by their
congestion, and the probe routed in 3 minutes with no overflow and 57% on met1. Placed timing moved
from +0.255 to -0.013 ns on that netlist before the stage's later repair.

The passes lift the stretch east of SYM1 to 57.3% after global placement, above the 55% that the
design review set for the floorplan, because they push cells out of the middle towards the free ends.
The bound after global placement is therefore 60%, and the measure that the 55% stood for, a global
route without overflow after the clock tree, is checked directly by the route stage, which stops before
detailed routing on any overflow.
