sswd42 trial: first synthesis, outline, floorplan and placement
===============================================================

The derivative ``sswd42`` is the block with the decoder at 42 lanes and the iteration cap at 8. It is
built from the same RTL as ``sswd``: ``designs/sswd42.json`` defines ``SSWD42``, which ``rtl/sswd.v``
reads where it sets ``LANES``, and ``make CONFIG=sswd42`` builds into ``build/sswd42``. This record
covers the first synthesis, the outline sized from it, the floorplan and the placed timing, all from
the flow at commit 3e0987b (synthesis, floorplan and placement scripts) with the layer-loop report
added to the placement repair afterwards.

The released build is unchanged. With the define absent, synthesis of the head writes the netlist of
release 1.2 byte for byte (sha256 ``b0f621d2...``, the same file as the clean run of 3ce92f3), so the
define reaches nothing else.

First synthesis
---------------

Synthesis at the slow corner, with the same script and settings as ``sswd`` (``make synth
CONFIG=sswd42``). The trial figures are those of the lane study (run record *Decoder lane count*).

.. list-table::
   :header-rows: 1

   * - Unit
     - sswd42 cells
     - sswd cells
     - sswd42 flip-flops
   * - Front end
     - 2,978
     - 2,977
     - 724
   * - Correlator
     - 12,191
     - 12,274
     - 3,535
   * - Despreader
     - 2,823
     - 2,860
     - 389
   * - Decoder
     - 37,418
     - 33,090
     - 12,904
   * - Field unit
     - 2,234
     - 2,194
     - 417
   * - APB
     - 908
     - 874
     - 300
   * - Clocks, resets, top
     - 71
     - 68
     - 15
   * - Total
     - 58,623
     - 54,337
     - 18,284

The derivative has 58,623 cells, 12.7% over the requirements' 52,000 and 0.3% under the trial's
58,776 (decoder 37,418 against 37,558). All of the growth is in the decoder (4,328 cells): the lane
arithmetic and the shifter double, while the layer buffer and the check-message store do not depend
on the lane count (314 more flip-flops, from the wider datapath registers). The other units differ
by less than 2%, which is synthesis placing its effort differently. The worst path after synthesis is
in the despreader at -72 ps on clk_samp (``sswd``: -61 ps), which placement repair closes as it does
for ``sswd``.

Outline
-------

The outline was sized as release 1.0's was: the standard cells with every plain flip-flop counted at
its scan twin's area, plus the macros, fill 56% of a 3:2 core whose sides are whole sites and rows,
with the height rounded up to a row and the width to the nearest site at 1.5 times it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - sswd42
     - sswd
   * - Standard cells after the scan swap
     - 10,374.7 um2
     - 9,798.5 um2
   * - Macros
     - 4,958.2 um2
     - 4,958.2 um2
   * - Core at 56%
     - 202.932 x 135.270 um (27,450.6 um2)
     - 198.828 x 132.570 um (26,358.6 um2)
   * - Die
     - 205.092 x 137.430 um (28,185.8 um2)
     - 200.988 x 134.730 um (27,079.1 um2)
   * - Utilization at the first synthesis
     - 55.9%
     - 56.0%

The die is 4.1% larger than the released block's. ``flow/settings_sswd42.tcl`` holds it as fixed
figures, and the floorplan script stops if the core is not whole sites and rows.

Floorplan
---------

The floorplan script is the released block's, with the derivative's settings. It finds the macros by
master and unit and places them in the same west-to-east order: delay lines at the receiver's north
edge, the posterior macros in two facing columns of three, the check-message macros at both ends of
the channel between the columns, and the log banks in the north-east and south-east corners. The
receiver keeps the released block's width (51.7 um), and the field band its width from the log
banks, so the whole 4.1 um of extra core width goes to the decoder's band (52.8 to 139.3 um, against
52.8 to 135.2 um).

The pins keep their edges and their order. ``scripts/pin_order.py`` writes each pin's edge and share
of its edge from the released block's floorplan (``flow/pin_order.txt``), and the derivative's
floorplan places each pin at that share on the nearest free track. The floorplan check compares the
order on every edge. On the first floorplan of the derivative, which let the pin placer choose, it
failed on all three edges::

    check_floorplan: FAIL pin_order: left edge: 40 of 40 pins, first out of order at samp_i[7]; right edge:
      158 of 158 pins, first out of order at rec_data[31]; bottom edge: 34 of 34 pins, first out of order at scan_in[4]

With the file it passes, and the placed clk_samp slack rose from +26.6 to +38.4 ps.

Decoder channel
---------------

The channel between the posterior columns carries the 378-bit words through the 42-way shift, twice
the 21-lane shifter's wires. Its width was judged on the derivative's own global route, with the map
of ``make congestion-map`` (``doc/layout_congestion_sswd42.png``). The map counts one track per net
and layer on each gcell edge that a route guide crosses, against the tracks that macros, blockages
and the power grid leave free. That is the script's own model of the guides, not the router's
figure, so the comparison between the builds counts more than the absolute percentages. The
released block's figures come from ``make congestion-map`` in the
clean run of commit 23472e1, which rebuilt release 1.2's layout byte for byte.

.. list-table::
   :header-rows: 1

   * - Channel
     - sswd42
     - sswd (1.2)
   * - Size
     - 65.5 x 88.5 um
     - 61.4 x 88.5 um
   * - Horizontal usage, mean / 95th percentile / worst off the macros
     - 33.8% / 58.4% / 77.2%
     - 34.3% / 56.3% / 75.9%
   * - Vertical usage, mean / 95th percentile / worst
     - 27.0% / 47.7% / 76.5%
     - 24.9% / 44.9% / 77.9%
   * - Gcells over 90% / over 100%
     - 0 / 0
     - 1 / 0

The extra wires went mainly to the vertical layers M3, M5 and M7 (demand up about 13 to 15%) and
to M2, against 6.7% more channel area. The channel's vertical demand is 27.4% of its capacity
against 25.3% in the released block. Since vertical capacity grows with the width and vertical
demand does not, holding the released block's level would take about 71 um (65.5 x 27.4 / 25.3).
The released channel was not near a limit either, and at 65.5 um no gcell off the macros passes
78% in either direction. The only gcells near capacity lie
over the check-message macros and one posterior macro, where M6 is the one horizontal layer and is
full at 8 of 9 tracks in both builds. The channel therefore stays at the width that the extra core
width gives, 65.5 um. The global route had no overflow and the router finished with no violation.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Region (floorplan check, at placement)
     - sswd42
     - Band
   * - Core
     - 56.5%
     - 55 to 60%
   * - West (receiver)
     - 50.5%
     - 45 to 65%
   * - Middle (decoder)
     - 62.1%
     - 45 to 65%
   * - East (field unit and APB)
     - 53.7%
     - 45 to 65%

The bands are those of ``sswd``; the middle region takes the decoder's extra cells at 62.1%. The
unit picture (``doc/layout_units_sswd42.png``) gives each unit's cell area outside its region on the
routed layout:

.. list-table::
   :header-rows: 1

   * - Unit
     - Outside its region, sswd42
     - sswd (1.2)
   * - Front end
     - 0.0%
     - 0.0%
   * - Correlator
     - 19.0%
     - 9.3%
   * - Despreader
     - 87.6%
     - 74.4%
   * - Decoder
     - 29.5%
     - 29.3%
   * - Field unit
     - 0.1%
     - 0.2%
   * - APB
     - 0.1%
     - 9.2%

Two units lie more than a fifth outside their regions, as in the released block. The despreader sits
at the north edge of the decoder band, next to the delay lines, between the correlator that starts it
and the decoder's input buffer that it fills. The decoder spreads 29.5%
of its area east into the rows between the log banks, which the field unit and the APB leave
two-thirds empty, since there are no fences and the placer spreads to its density target. Neither
sets the timing: the worst placed paths of clk_samp and clk_dec lie in the correlator's offset
estimator and in the decoder's control.

Placed timing
-------------

At the slow corner with ideal clocks, scan flip-flops, clock gates, the constraints' derates and the
clock uncertainty, every clock meets at placement (``make place CONFIG=sswd42``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup slack, sswd42
     - sswd (1.2)
   * - clk_samp (852 ps)
     - +38.4 ps
     - +35.9 ps
   * - clk_dec (1,704 ps)
     - +508.1 ps
     - +510.0 ps
   * - clk_log (3,408 ps)
     - +322.2 ps
     - +317.4 ps

The placement repair now reports the layer loop on its own (``place_layer_loop.rpt``); the figures
below come from the same commands run on this pass's placed database. The worst path runs from a
posterior macro's read data (240 ps) through the six 2:1 stages of the 42-way shift (278 ps), a
select (62 ps) and the subtraction's ripple of full adders (415 ps) into the layer buffer, and meets
with +559.0 ps (``sswd``: +533.4 ps). The extra shifter stage is logic in the same cycle, as the
plan asks, and needed no change of structure or sizing.

Not covered here: timing after the clock trees and routing, which the first full pass records
(run record *sswd42 first full pass*).
