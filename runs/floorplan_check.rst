Floorplan and scan check on a bad database
==========================================

``scripts/check_floorplan.tcl`` holds a placed database and the flow's settings to the floorplan and scan
targets. It was run on two bad databases before the design's own run, to see it fail.

The first was a placed database in which the tap buffer's macro had been turned from MX to R0 in a
scratch session. The check named the orientation, the top edge that left the 6.9 um grid, the channel
that lost its blockage cover and the tap cells that now stood in that channel, and exited with 1:

.. code-block:: text

   floorplan check: u_tap_buf.g_bank\[0\].u_bank.u_macro is R0, planned MX
   floorplan check: u_tap_buf.g_bank\[0\].u_bank.u_macro top edge at 977.900 um, not 0.8 um above a multiple of 6.9 um
   floorplan check: channel 5 has no hard placement blockage
   floorplan check: TAP_TAPCELL_ROW_211_11845 stands in channel 5
   Error: check_floorplan.tcl, 145 floorplan check: 16 fault(s)

The second was the floorplan database itself, given as both the placed and the starting database. It
has no pins, no scan flops and no taps yet, and the check reported every port without a pin, every plain
flop and a starting utilization far from 46%.

.. table::

   ======================================  ===========  ========
   Database                                Faults       Result
   ======================================  ===========  ========
   placed, TAP macro turned to R0          16           fails
   floorplan stage (no pins, no scan)      over 1,000   fails
   placed, as built by the flow            0            passes
   ======================================  ===========  ========

Chains are not stitched yet, so the check does not trace them. It reads no routing, so the routing-layer
rule is held on the flow's ``set_routing_layers`` settings and on any signal wire present on met5.
