Fixed outline
=============

The floorplan used to size the core from each netlist's cell area at 56%. The outline is now fixed at
the figures of RTL freeze, 200.988 x 134.730 um, which ``flow/settings.tcl`` holds, and the locked limits
bound the die area at 27,079.2 um2. The floorplan check gained the utilization of each region against a
band.

Same layout
-----------

The frozen netlist was taken from synthesis to the GDS with the new floorplan script, in a build folder
of its own (``make BUILD=build/outline finish``, 5.5 minutes on eight threads). The floorplan log gives
the same core as before::

    floorplan: cells after scan 9798.5 um2, macros 4958.2 um2
    floorplan: core 198.828 x 132.570 um, die 200.988 x 134.730 um, utilization 56.0%

The synthesized netlist, the floorplan DEF, the placed DEF and the final DEF, netlist and SPEF are byte
for byte those of the signed-off layout (``signoff_pass.rst``). The GDS differs only in the time stamps
of its library and cell records.

Region bands
------------

``make check-floorplan`` on the placed database::

    check_floorplan: PASS utilization: 56.5% of the core (band 55% to 60%, sized for 56%)
    check_floorplan: PASS outline: die 200.988 x 134.730 um (fixed at 200.988 x 134.730), aspect 1.492
    check_floorplan: PASS region_west: 50.4% of 1.1 to 52.8 um (band 45% to 65%)
    check_floorplan: PASS region_middle: 61.5% of 52.8 to 135.2 um (band 45% to 65%)
    check_floorplan: PASS region_east: 55.1% of 135.2 to 199.9 um (band 45% to 65%)

The bands hold at placement. The check was seen to fail on the routed database, whose clock trees, hold
buffers and ECO cells take the decoder's region past its band (``CHECK_DB=build/sswd/final.odb``)::

    check_floorplan: FAIL region_middle: 65.6% of 52.8 to 135.2 um (band 45% to 65%)
    check_floorplan: FAIL, 1 checks failed

That run also showed that the layer check could not read a routed net's wires, so it now walks each
wire by its decoder, layer by layer. On the routed database it passes (signals on M1 to M7).

Pin sides of bus ports
----------------------

The pin check matched each port against its edge's patterns with Tcl's ``string match``, where
``samp_i[*]`` is a bracket expression that matches only ``samp_i*``, so no bus port was checked. The
brackets are now escaped, and the check counts what it checked::

    check_floorplan: PASS pins: 232 signal pins, each on its edge

With ``samp_i[*]`` moved to the east edge's list in a scratch copy of the settings, it fails::

    check_floorplan: FAIL pins: samp_i[0] is not on the right edge; samp_i[10] is not on the right edge; ...
