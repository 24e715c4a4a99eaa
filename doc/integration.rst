Dwina-MUD integration notes
===========================

``dwina_mud`` is a hard block in sky130hd that stands in the receiver strip between the front end and
the demapper. Samples and taps enter on its north edge, soft symbols leave on its south edge, and
software reaches it through APB3 at its west end. It is one flat level with nine
``sky130_sram_1kbyte_1rw1r_32x256_8`` macros in a row along its length. The function, registers and
resets are defined in the *Dwina-MUD specification* and the *Dwina-MUD interface*.

Outline
-------

The outline is a rectangle. Its length follows from the cell area at the starting utilization, and its
height from the macro row and the two bands beside it, as derived in the *Dwina-MUD specification*
(section Floorplan). The figures below are read from the layout database.

.. list-table:: Outline
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Size
   * - die
     - 4,994.68 x 690.88 um (7.2:1)
   * - core
     - 4,974.44 x 669.12 um, 246 rows of 2.72 um
   * - die margin
     - 10.12 um at the west and east ends, 10.88 um at the north and south edges
   * - south band, from the core edge to the macro row
     - 220.32 um
   * - macro row
     - 397.5 um, the height of one macro
   * - north band, from the macro row to the core edge
     - 51.3 um
   * - west region, west of the macro row
     - 176.42 um

The block needs a height of 690.88 um, which is the macro row, the two bands and the die margins. The
macro row is one macro high and cannot shrink. The south band holds the compute and the north band
the stream registers, write paths and port-1 address registers, and both carry the routing along the
strip that the macros block on met1 to met4. The height must be agreed with the front-end and demapper
neighbours, and that agreement is the open point of the outline.

Edges
-----

.. list-table:: Edges
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Contents, west to east or north to south
     - Layer
   * - north
     - sample stream centred on the channel between IN1 and IN2, then ``rst_n`` and ``clk`` in the
       channel between IN3 and TAP, then the tap stream centred on TAP
     - met2
   * - south
     - symbol stream centred under SYM0
     - met2
   * - west
     - APB3 with ``pclk`` and ``presetn`` at the north end, then ``irq``, ``test_mode``, ``scan_en``,
       ``scan_in`` and ``scan_out``, and the supply pins
     - met3, supplies on met5
   * - east
     - supply pins only
     - met5

The *Dwina-MUD pin order* lists every pin with its position, layer and direction. It is generated from
the final database of run trim-h, whose pins stand where the pin placement stage put them, as in
runs closure-7b, closure-5, closure-4b, closure-3, eco-4 and route-2, and it fails to generate if a signal pin lies
on the east edge or on no edge. The north and south orders are the ones that the front end and the
demapper must agree to.

The one-bit ``tuser`` fields of the two slave streams are declared ``[0:0]`` in the RTL, but synthesis
turns them into scalar ports, so the netlists and the layout name them ``s_axis_sample_tuser`` and
``s_axis_tap_tuser``.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, which also feeds the macros' ``vccd1`` and
``vssd1``. The grid has met1 rails, met4 straps across the bands and met5 straps along the whole length
over the macros, 3.2 um wide at a pitch of 27.2 um and alternating between the two nets. Each rail is
joined to every fourth met4 strap of its net, so that the via stacks leave the met3 tracks of the bands
open. The supply pins
are the ends of the met5 straps, 10 um deep, at the west and east ends of the die, and the chip grid
joins the block there alone.

met5 over the block is used by its own grid only, so the chip must route no signal and place no strap on
met5 across the block. Block signals use met1 to met4. The LEF abstract carries the block's own shapes
as obstructions rather than whole layers, and the macros obstruct met1 to met4 over nearly all of their
area.

The static IR-drop limit is 3% of each rail at the slow corner, with 3 mW added for each macro. The
block's analysis feeds its grid at the end pins only, so the drop in the chip grid up to those pins is not
in the block's figure and adds to it.

Clocks and resets
-----------------

.. list-table:: Clocks and resets at the boundary
   :header-rows: 1
   :widths: 14 40 46

   * - Port
     - Place
     - Use
   * - ``clk``
     - north edge, in the channel between IN3 and TAP, nearest the middle of the edge
     - core clock, 76.8 MHz, and 25 MHz in scan shift
   * - ``rst_n``
     - north edge, beside ``clk``
     - core reset, active low
   * - ``pclk``
     - west edge, the northernmost pin
     - APB clock, 40 MHz and asynchronous to ``clk``, and 25 MHz in scan shift
   * - ``presetn``
     - west edge, beside ``pclk``
     - APB reset, active low

The ``clk`` trunk runs from its pin down the channel beside TAP and along the south band. The two
clocks meet only in the synchronized crossings inside the block, so the chip needs no relation between
them.

The stream and APB ports are registered at the boundary. The budget of each stream, APB and scan port
is counted from the mean arrival of its clock at the block's port registers, with the external delays
and the time left inside the block given in the *Dwina-MUD specification* (section Clocking). For hold,
these ports assume a minimum external delay of 0 ns from the same reference. Inputs are timed as driven by a ``sky130_fd_sc_hd__buf_2`` and every port
with a load of 10 fF.

The clock latency from the ``clk`` and ``pclk`` pins to the port registers is contained in the setup,
hold and clock-to-output arcs of the hand-off Liberty models, one for each mode and corner. Chip timing
must take it from those models. No latency figure is given here, because it changes with every build
of the clock tree.

Both resets are asserted asynchronously and released through two-flop synchronizers on their own
clocks, so the chip can release them on any edge. Each must be held low for the minimum length given
in the *Dwina-MUD interface* (section Resets), with both clocks running.

Scan
----

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Input
     - Output
   * - 0 to 6
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[6]``
     - ``scan_out[0]`` to ``scan_out[6]``
   * - 7
     - ``pclk``
     - ``scan_in[7]``
     - ``scan_out[7]``

Every scan port is on the west edge, and every chain starts and ends at the west end. In shift,
``scan_en`` and ``test_mode`` are both high and the tester drives ``clk`` and ``pclk`` at 25 MHz. In
``test_mode`` the reset synchronizers are bypassed, so each reset port acts on its flops directly. In
functional operation the chip must hold ``scan_en`` and ``test_mode`` low, which the functional
constraints assume.

The chains are stitched by placement in the back-end flow and exist only in the netlists built from the
layout. The RTL holds ``scan_out`` low and leaves ``scan_in`` unused, so a chip simulation of the RTL
contains no chains.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the final routed database
(``build/final/dwina_mud.odb``) and its GDS. The views described here come from the routed
database of run trim-h, which is not signed off. Routing, DRC, LVS, antennas, slew and load limits
and setup and hold in every mode and corner pass on it. Only the RTL check is open, as the targets and
results table of the project README lists, since the netlist is not yet proved equal to the RTL for
about 2,000 registers.

In the functional mode the scan ports' setup checks are cut and only their hold arcs are modelled.

Each mode and corner is written in an OpenROAD session of its own, since with several corners loaded
every timing model takes the slow corner's clock-to-output. The functional session of a corner extracts
its SPEF with OpenRCX, the kit's rules for the corner's RC and the cut resistances of the kit's nominal
technology LEF, as the closure stage does, and the shift session reads it back. The run also checks every
view for the withdrawn 512x32 macro, and its logs go to ``build/views/logs``.

.. list-table:: Views in build/views
   :header-rows: 1
   :widths: 18 42 40

   * - View
     - File
     - Contents
   * - GDS
     - ``dwina_mud.gds``
     - copy of the final GDS, with the cell and SRAM layouts merged in (nine instances of
       ``sky130_sram_1kbyte_1rw1r_32x256_8``, each carrying its own layout)
   * - LEF
     - ``dwina_mud.lef``
     - abstract with the outline, the 217 signal pins, ``VPWR`` and ``VGND`` on met5 at both ends of
       the 49 straps, and obstructions on li1 and met1 to met5
   * - Liberty
     - ``dwina_mud_MODE_CORNER.lib``, for modes ``func`` and ``shift`` and corners ``ss_100C_1v60``,
       ``tt_025C_1v80`` and ``ff_n40C_1v95``
     - timing model on the extracted parasitics of the corner
   * - netlist
     - ``dwina_mud.v``
     - logical netlist without fill and tap cells
   * - powered netlist
     - ``dwina_mud_power.v``
     - netlist with supply connections, tap cells included
   * - SPEF
     - ``dwina_mud_CORNER.spef``, for each corner
     - parasitics extracted with the kit's rules, maximum RC at ss, nominal at tt, minimum at ff
   * - SDC
     - ``dwina_mud_func.sdc`` and ``dwina_mud_shift.sdc``
     - the constraints of each mode as timed at the slow corner

The obstructions of the LEF follow the routed shapes, merged where the space between them is narrower
than ten routing tracks, so met1 to met4 are obstructed over nearly the whole block. met5 is obstructed by
the 49 supply straps alone. Every pin is cut out of the obstructions of its layer, with the layer's
minimum spacing around it, so that the chip can reach it. The cells' wells are left out.

The Liberty models are written without the input driving cells, because the timing model would
otherwise count the clock port's driver into every arc. The SDC files carry the drivers again, and
their port delays refer to the register nearest the mean clock arrival, so they apply only to the block
timed flat with its SPEF.

Wrapper test
~~~~~~~~~~~~

``make views-check`` loads the LEF and the functional Liberty of one corner into a fresh OpenROAD
session, with a generated wrapper whose top ports connect to every pin of the block. It fails when a
view is missing, when the LEF and the Liberty disagree on a pin or its direction, or when a port that
the mode does not hold constant has no timed path. The wrapper takes the functional constraints of the
block at its own ports, with the clocks propagated through the model's clock tree paths.

The wrapper counts each port budget from the clock pin, while the block counts it from the mean clock
arrival at its registers. Setup slack at the wrapper is therefore larger than the block's by the mean
arrival for inputs and smaller by it for outputs, and hold slack moves the other way. The negative
hold slack of the inputs at the wrapper is that shift, because a minimum external delay of 0 ns from the
clock pin lies a whole mean arrival before the reference of the block's budget. The residual is what
remains after the shift. It is reported and does not fail the test. The figures below come from the
views of run trim-h, built and tested by hand with the recipes of the ``views`` and ``views-check``
rules (845 s in all while the sign-off command ran beside them: flow/views.tcl 188 s, each corner and
mode 60 to 168 s, the three checks included).
The tables are generated from the logs of that run by scripts/integration_tables.py, which fails when a
log or one of its figures is missing.

.. include:: integration_tables.rst

Limits of the views
~~~~~~~~~~~~~~~~~~~

The SRAM macro has only a typical Liberty view (tt, 1.8 V, 25 C). Every view at ss and ff times the
macros with that view under a 10% derate, so any timing that involves a macro at those corners is an
estimate, which the comment line of those Liberty files states.

The timing models hold each setup and hold constraint as a single value, taken with an ideal transition
at the input pin, and each port's wire inside the block is folded into that value. At the wrapper an
input therefore looks up to |ss input setup residual| ns better for setup and |ss input hold residual|
ns better for hold than in the block timed flat at ss (|tt input setup residual| and
|tt input hold residual| ns at tt, |ff input setup residual| and |ff input hold residual| ns at ff),
while outputs agree within |output residual| ns (run trim-h). Chip timing of the inputs must keep that margin until
the models are written with the drivers' transitions.

The LEF abstract carries no antenna data for its pins, so antenna repair at the chip level cannot see
the block's gates, and the nets that cross the block edge must be checked on the merged GDS.
