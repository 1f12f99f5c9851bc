Floorplan
=========

The block is a flat rectangle, 3:2 wide, with samples entering at the west edge and records leaving at the
east edge. The units are placed in that order, and the macros stand where their data flows. The floorplan
is built by ``flow/floorplan.tcl`` from the synthesized netlist, with its sizes and margins in
``flow/settings.tcl``, and ``flow/pdn.tcl`` adds the power grid. Both scripts find the macros by master and
unit, so the same scripts serve any netlist of the design. The figures below come from the run recorded in
``runs/placement_timing_repair.rst``, and the region utilizations from ``runs/fixed_outline.rst``, on the
same placement.

Die size
--------

The outline was derived once, at the first synthesis of the frozen RTL, and is fixed from then on. The
core was sized so that the standard cells after the scan swap, plus the macros, fill 56% of it: the cell
area of the synthesized netlist, with every plain flip-flop counted at the area of the scan flip-flop that
replaces it, plus the macro area, divided by 0.56. The core width and height were rounded to whole sites
(0.054 um) and rows (0.27 um) at a ratio of 3:2, and a margin of 1.08 um separates the core from the die
edge, for the pins. ``flow/settings.tcl`` holds the resulting die as fixed figures, and
``flow/floorplan.tcl`` builds the core from them, so a later netlist changes the utilization, not the
outline. The floorplan script stops if the core is not a whole number of sites and rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells after the scan swap
     - 9,798.5 um2 (54,337 cells, 17,970 flip-flops)
   * - Macros (7 x 64x64, 5 x 32x46, 8 x 256x32)
     - 4,958.2 um2
   * - Core, at 56%
     - 198.828 x 132.570 um (26,358.6 um2)
   * - Die, fixed
     - 200.988 x 134.730 um (27,079.1 um2)

Clock tree buffers, hold buffers and timing repair come on top of the 56%. At the end of placement
the cells and macros fill 56.5% of the core, taps not counted, and 59.9% after routing and the ECO.

Regions
-------

The regions follow demand, not equal thirds. The receiver (front end, correlator, despreader) takes the
west 26% of the core width. The field unit's log banks are set back 12.96 um from the east edge, and the
decoder takes everything between the receiver and the channel west of the log banks, about 82 um. The
field unit and the APB were planned for the east band between the two log banks, next to their pins.

The regions fix where the macros stand. The cells are placed without fences, and the placer spreads
them where the wires are shortest. In the signed-off layout the field unit and the APB sit at the east
edge between the banks, and the decoder's logic fills the rest of that band: 7,278 of its 32,561 named
cells (22%) lie east of the decoder region. The despreader lies mostly in the middle region (1,544 of
its cells, 744 in the west region and 485 in the east), next to the decoder's input, and 1,343 of the
correlator's cells lie in the middle region. These counts come from ``make unit-picture``
(``flow/unit_picture.py``), which draws doc/layout_units.png from the final DEF.

.. list-table::
   :header-rows: 1

   * - Region
     - x range (um)
     - Units
   * - West
     - 1.1 to 52.8
     - front end, correlator with its two delay-line macros, despreader
   * - Middle
     - 52.8 to 135.1
     - decoder with its ten macros
   * - East
     - 135.1 to 199.9
     - field unit with its eight log macros, APB, record port

Macros
------

Every macro pin lies on the west edge of the macro on M4, so a macro is placed either R0 (pins west) or
MY (pins east). A macro's lower edge stands on every eighth row counted from the fourth, where the rows
and the M4 tracks both meet its pins. Macros that stand back to back or on top of each other are 0.54 um
apart.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place
     - Orientation
   * - Delay lines (``u_correlator``, 64x64 and 32x46)
     - North edge of the west region, side by side, 8.64 um apart
     - 64x64 MY, 32x46 R0, pins facing each other above the correlator
   * - Posterior store (``u_decoder``, six 64x64)
     - Two columns of three, centred vertically, at the west and east edges of the decoder region
     - West column MY, east column R0, pins facing the channel
   * - Check messages (``u_decoder``, four 32x46)
     - Back-to-back pairs in the middle of the channel, level with the top and the bottom of the columns
     - R0 and MY, pins toward the columns
   * - Sweep log (``u_field``, eight 256x32)
     - Two banks of four, top-right and bottom-right corners, 12.96 um from the east edge of the core
     - Each bank R0, MY, R0, MY: two back-to-back pairs, pins outward, 8.64 um between the pairs

The decoder channel is 61 um wide. The shifters and the per-lane arithmetic sit in it. The layer buffer,
the column collector and the check-node state sit in the bands north and south of the columns.

Halos and blockages
-------------------

Every macro has a halo of 2.16 um on each side, in which the rows are cut and no cell is placed. The
pin channels between macros whose pins face each other (the delay-line pair and the middle of each log
bank) are 8.64 um wide. Their 4.32 um of rows get a partial blockage that limits the cell density to
50%, kept 0.54 um clear of the end caps. The decoder channel gets no blockage. Taps are placed by
``tapcell`` at a distance of 25 um, with an end cap at each end of every row.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``clk_samp``, ``rst_n``, ``samp_valid``, ``samp_i``, ``samp_q``, ``det_strobe``
   * - East
     - ``rec_clk``, ``rec_valid``, ``rec_data``, ``rec_ready``, ``pclk``, ``presetn`` and the APB
   * - South
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Horizontal pins are on M4 and vertical pins on M5, placed for the shortest wires within their edge, 2.16 um
clear of the corners.

The derivative ``sswd42`` keeps this order: each of its pins sits at the share of its edge that the same pin
has in ``sswd`` (``flow/pin_order.txt``), on the nearest free track.

Power grid
----------

The grid is VDD and VSS on M1, M2, M8 and M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
   * - M1, M2
     - Rails along the rows, 0.018 um wide
   * - M8
     - Horizontal straps along the middle of every row, 0.12 um wide, the nets taking turns row by row.
       They stop 0.2 um short of each macro.
   * - M9
     - Vertical straps over the whole die, 0.48 um wide, one of each net every 1.6 um. They are the block's
       supply pins.

The rails join the M9 straps by via stacks from M2 to M9, the M8 straps join every M9 strap of their net
that they cross, and each macro's M4 supply pins join the M9 straps that cross it. Every via array keeps
a cut pitch of 0.114 um, because pdngen's default arrays break the V6 and V8 spacing rules of the kit.

The M8 straps sit between the rails because the grid builder drops any via stack that passes a grid
shape, of either net, on one of its intermediate layers. A strap over a rail would therefore cut that
rail off from M9. Centred in the row, a strap of 0.12 um keeps the spacing to the stacks of both rails.
The M9 straps stay below 0.5 um, where the spacing rule is 0.04 um, and their pitch is set by the macros:
most of the static drop is where a macro's current enters the grid, through the straps that cross it.
The rail stacks are limited to three columns of cuts, so that they block about a third of the vertical
tracks on M3, M5 and M7 and their M7 pads stay under the kit's maximum width of 0.64 um.

The chip's bumps feed the block from above, through V9 onto the M9 straps under each bump. The grid was
sized for 16 um bumps on a 25 um checkerboard, each net's bumps 50 um apart. Since the drops of the chip
and the block add, the block takes 1.75% of the supply and leaves 0.25% to the bump and its vias. The
estimate at the specification's macro powers is a drop of 1.40% on VDD and 0.95% on VSS, and at most
1.65% with a more pessimistic cell activity or with the bump array shifted by half its pitch
(``runs/power_grid_plan.rst``).

Routing layers
--------------

Signals are routed on M1 to M7, with cell pins on M1. M8 and M9 carry only the grid.

Scan chains
-----------

After the floorplan every plain flip-flop is replaced by the scan flip-flop of the same drive and flavour
(``flow/scan_swap.tcl``). The two-flop synchronizers, the reset synchronizers and the divider counter are
left off the chains. After global placement ``flow/scan_stitch.tcl`` stitches 16 chains, each inside one
clock tree, so that no chain needs a lockup latch. A tree's flip-flops are split into vertical strips of
equal count, and each strip is stitched as a U: up its west half from the south edge and down its east
half, so that both ends lie near the scan pins.

.. list-table::
   :header-rows: 1

   * - Chains
     - Tree
     - Flip-flops per chain
   * - 0 to 3
     - clk_samp
     - 1,162 or 1,163
   * - 4 to 13
     - clk_dec
     - 1,259 or 1,260
   * - 14
     - clk_log
     - 536
   * - 15
     - pclk
     - 173

The kit's scan flip-flop has only an inverted output, so every chain inverts at each stage.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed database. It fails when the die
differs from the fixed outline, the utilization of the core or of a region leaves its band, a macro is
turned or off its tracks, a cell lies in a halo, a full blockage or one in the decoder channel exists, a
pin is on the wrong edge or, in the derivative, out of ``flow/pin_order.txt``'s order or a unit that the
build guides into a region has more than 5% of its cell area outside it, a signal pin or
wire is above M7 or a supply pin is not on M9, or a chain leaves
its tree, differs in length from the others of its tree, misses its ports or ends on a synchronizer's
first stage.

The bands hold at placement, taps not counted, and a cell counts in the region where its centre lies.

.. list-table::
   :header-rows: 1

   * - Area
     - Band
     - At placement
   * - Core
     - 55% to 60%
     - 56.5%
   * - West region (receiver)
     - 45% to 65%
     - 50.4%
   * - Middle region (decoder)
     - 45% to 65%
     - 61.5%
   * - East region (field unit, APB)
     - 45% to 65%
     - 55.1%

The core band allows one point below the sizing target and four points of placement repair above it. A
region above 65% would leave less than three points under the placer's target density of 68% for the
repair that follows, and a region below 45% has lost logic to a neighbour. The clock trees, hold buffers
and the ECO add cells after placement, so the bands are not applied to the routed database, where the
middle region reaches 65.6%.
