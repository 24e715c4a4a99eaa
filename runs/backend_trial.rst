Back-end trial on an earlier placement
======================================

The back-end stages of ``flow/backend.mk`` were tried on the placed database of 02:07 (place-5's
flow, before the pin-register and setup-repair changes), to find what the next stages need. Nothing
of this run is a result of the current placement.

Scan stitching built eight chains by placement, chains 0 to 6 on ``clk`` (1,869, 1,760, 1,742, 1,764,
1,742, 1,760 and 1,640 flops) and chain 7 on ``pclk`` (430), each starting and ending at the west
edge. No chain crossed a clock edge or domain, so no lockup latch was placed. The own scan shift
simulation flushed a pattern through every chain of the stitched netlist in Icarus:

.. code-block:: text

   SCAN SHIFT PASS: 8 chains, 12707 flops

The clock tree (trunk from the north pin down the IN3/TAP channel and along the south band, SRAM clock
pins hung on the register tree afterwards) and the repair after it gave, one corner a session:

.. table::

   ==============  =========  =========  ==========
   Mode, corner    WNS (ns)   TNS (ns)   Hold (ns)
   ==============  =========  =========  ==========
   func, ss        -0.445     -6.94      -0.466
   func, ff        +1.03                 -0.274
   shift, ss       +8.8                  -0.466
   shift, ff       +17.3                 -0.274
   ==============  =========  =========  ==========

The hold misses left are on input-port paths (``scan_in[0]`` into the first flop of chain 0, and
``pwdata``). 168 register clock pins of the lane and window trees were over 150 ps at tt.

Global routing did not converge. After three congestion iterations:

.. code-block:: text

   met1            360005        292225           81.17%            11 /  1 / 38588
   met2            258824        196907           76.08%             2 /  6 / 19359
   met3            322458        225998           70.09%             7 /  1 / 12846
   met4            175185         68359           39.02%             1 /  3 / 6865
   Total          1116472        783489           70.18%            21 / 11 / 77658

The overflow lies at x = 1.0 to 2.5 mm and 3.5 to 5.0 mm, over the macros, where nets between the
north band and the south band and along the row are forced across. The full run was stopped at
iteration 42 of 100. The 30 um channels and the north band carry less than the design needs, and met4
is only 39% used, so the next floorplan widens the channels (the kit's notes record 60 um between SRAMs
as routable) and moves traffic off the row. Detailed routing, fill and GDS were not run on a routed
layout.
