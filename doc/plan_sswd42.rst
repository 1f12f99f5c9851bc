Derivative sswd42
=================

``sswd42`` is the block with the decoder at the planned 42 lanes, one block a clk_dec cycle, and the
iteration cap at 8. Units, ports, pin edges and pin order, clocks, modes, constraints, the 20
macros and the 16 scan chains are those of ``sswd``. Only the decoder's lane arithmetic, the
outline and the layout differ. The decoder's figures at 42 lanes are in the decoder section (*The
sswd42 build*), and ``ITER_CAP`` in the interface specification.

The derivative is built from the same RTL. Its design description, ``designs/sswd42.json``, defines
``SSWD42`` for the RTL and the testbench, and ``rtl/sswd.v`` reads the define where it sets
``LANES``. Every make target takes ``CONFIG=sswd42`` and builds into ``build/sswd42``. Its sign-off
configuration is ``signoff/sswd42.toml``, with the derivative's own limits. The derivative is not
signed off yet: its first full pass is in the run records, and its open items are listed there.

A chip takes one build or the other. Both hold a cell named ``sswd``, with different outlines and
pin positions, so the derivative needs a chip floorplan of its own, and its views are kept apart
(integration notes, *Views*).

Size and outline
----------------

At its first synthesis the derivative has 58,623 cells (decoder 37,418), against the requirements'
52,000 and the trial's 58,776. The outline was sized as the released block's: the cells after the
scan swap plus the macros fill 56% of a 3:2 core of whole sites and rows.

.. list-table::
   :header-rows: 1

   * - Quantity
     - sswd42
     - sswd
   * - Cells at the first synthesis
     - 58,623
     - 54,337
   * - Standard cells after the scan swap
     - 10,374.7 um2
     - 9,798.5 um2
   * - Macros
     - 4,958.2 um2
     - 4,958.2 um2
   * - Core
     - 202.932 x 135.270 um
     - 198.828 x 132.570 um
   * - Die, fixed
     - 205.092 x 137.430 um (28,185.8 um2)
     - 200.988 x 134.730 um (27,079.1 um2)
   * - Utilization at the first synthesis
     - 55.9%
     - 56.0%

Floorplan
---------

The floorplan follows the data flow as in ``sswd``, and the same script places the macros by master
and unit. The receiver region keeps the released block's width of 51.7 um (``west_share`` 0.2547
of the wider core), and the field band keeps its width, so the extra core width goes to the
decoder's band, 52.8 to 139.3 um.

The channel between the two posterior columns is 65.5 um wide, against 61.4 um in ``sswd``. It
carries the 378-bit words through the 42-way cyclic shift. Its width was judged on the global
route's congestion map (``make congestion-map CONFIG=sswd42``): the mean usage in the channel is
34% horizontal and 27% vertical, as in ``sswd``, and no gcell off the macros passes 78% (run
record *sswd42 trial*).

The pins keep their edges and their order along each edge. ``flow/pin_order.txt``, written by
``scripts/pin_order.py`` from the released block's floorplan, gives each pin's share of its edge, and
the derivative's floorplan places each pin at that share on the nearest free track. The floorplan
check holds every edge to that order, and holds the regions to the same bands as ``sswd``.

The receiver's units (front end, correlator, despreader) are guided into the west region while the
placer spreads the cells: an exclusive region holds their cells inside it and every other cell
outside, and is removed after global placement, so that legalization, repair and the clock trees are
not bound by it (``placement_guides`` in ``flow/settings_sswd42.tcl``). Unguided, as in ``sswd``, the
despreader lay 87.6% in the decoder region, at the north edge of the decoder band between the
correlator and the decoder's input buffer, and the correlator 19.0%. Guided, the despreader keeps the
region that the plan gives it, placed ``clk_samp`` setup improves by 10 ps against the same scripts
unguided (+34.4 ps against +24.4 ps at SS), the regions are filled to 48.2%, 60.4% and 58.1% at placement (floorplan check), and the clk_dec tree ends 10 ps earlier.
The floorplan check holds each guided unit to at most 5% of its cell area outside its region. A
region that holds the decoder to its own band was tried and left out: the decoder's cells fill that
band to 81.1%, over its 65% bound, and leave the field band at 21.1% (counted as the placement repair
counts them; run record *sswd42 closure*). The decoder keeps spreading east between the log banks.

The clk_log reset synchronizer (``u_resets.u_log_sync``) stands among the clk_log registers in the
east (``synchronizer_domains`` in the settings), moved there with the cells that serve only it before
placement repair. Placed beside the reset pin in the west, as in ``sswd``, it took the clk_log tree
across the die to two flops, and the tree gained two levels and a branch of its own; its registers
came up to 32 ps later than in ``sswd`` at SS.

Timing and clocking
-------------------

The layer loop keeps its single cycle. Its worst path at placement, from a posterior macro through
the six 2:1 stages of the shift and the subtraction into the layer buffer, meets clk_dec at SS with
+455.3 ps in the release layout's placement (+559.0 ps in the first pass, before the guides). Every
clock meets at placement (clk_samp +34.4 ps).

The clock trees are built by the released block's tree script with the same 60 ps clock slew limit.
The widened die lies between the root and every clk_dec and clk_log sink, so both divided trees, and
their SRAM clock pins, are held to the 420 ps insertion limit less the 10 ps margin, 410 ps at SS.
The first full pass missed that limit at one sweep-log SRAM and the clock check's skew bound at two
crossings; the causes and the runs that closed them are in run record *sswd42 closure*. The release
layout measures, in the functional mode at SS from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, latest (limit)
     - SRAM clock pins
     - First pass
     - sswd, release 1.2
   * - clk_samp
     - 335.6 ps (340 ps)
     - 328.1 to 328.7 ps
     - 290.5 ps, SRAMs 316.6 ps
     - 322 ps, SRAMs 327.7 ps
   * - clk_dec
     - 387.3 ps (410 ps)
     - 366.2 to 384.3 ps
     - 384.8 ps, SRAMs 391.7 ps
     - 375 ps, SRAMs 381.8 ps
   * - clk_log
     - 364.8 ps (410 ps)
     - 358.3 to 369.9 ps
     - 390.3 ps, SRAMs 423.4 ps
     - 358 ps, SRAMs 344.6 ps

Skew at the registers of every crossing is 0.8 to 38.0 ps in both modes (first pass: up to 85.1 ps),
against the clock check's 70 ps. ``clk_samp`` ends closest to its bound, 4.4 ps inside 340 ps, since it
is balanced up to its cap so that its crossings into the later divided trees stay short.
