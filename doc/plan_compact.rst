sswd_compact (release 3.0)
==========================

``sswd_compact`` is release 2.1's 21-lane block, the ``sswd-id`` function, laid
out again as a new build in a smaller outline. Its core is sized for 65%
starting utilization instead of 56%, which gives a die of 186.678 x 125.280 um
against ``sswd``'s 200.988 x 134.730 um. It is a new layout of the block, not
an ECO, and a chip takes it in place of ``sswd-id``. Units, ports, pin edges
and the order of pins along each edge, clocks, modes, constraints, the 20
macros and their masters, the 16 scan chains, every limit but the outline, and
every own check with its margin are those of ``sswd``.

Reason
------

The modem carries four instances of the block, so its area counts four times
in the die cost. Release 1.2's layout of ``sswd`` has more room than it needs.

.. list-table::
   :header-rows: 1

   * - Figure of release 1.2's ``sswd``
     - Value
     - Source
   * - Utilization of the core at placement, taps not counted
     - 56.5%
     - run record *Fixed outline*, Region bands
   * - Utilization of the core after routing
     - 59.96%
     - run record *Release 1.2: clock trees rebuilt to a clock slew limit*,
       Before and after
   * - Decoder channel global-route usage, horizontal / vertical, mean
     - 34.3% / 24.9%
     - run record *sswd42 trial: first synthesis, outline, floorplan and
       placement*, Decoder channel
   * - The same, 95th percentile
     - 56.3% / 44.9%
     - same
   * - The same, worst gcell off the macros
     - 75.9% / 77.9%
     - same
   * - Gcells over 90% / over 100%
     - 1 / 0
     - same

The usage figures are those of the 61.4 x 88.5 um channel between the
posterior columns, where the decoder's shifter buses run. They come from
``make congestion-map`` in the clean run of 23472e1, which rebuilt release
1.2's layout byte for byte. The map counts the route guides against the tracks
that macros, blockages and the grid leave free, so it is the project's own
model of the global route, not the router's figure. The 56.5% was measured on
the placement of release 1.0. Release 1.2's placement holds 10 components more,
and no utilization of it at placement is recorded. The east band between the log banks holds the field unit, the APB and 22% of
the decoder's cells, which the placer spread there.

Departure from the requirements
-------------------------------

The requirements give the block a starting utilization of 56%, kept high for
die cost, with the outline fixed at RTL freeze. ``sswd_compact`` departs from
the 56% on purpose, toward the same aim of die cost. ``sswd`` and ``sswd42``
keep the 56% floorplan. Every target of the requirements holds for all builds,
``sswd_compact`` included. Its outline is fixed once, from its own synthesized
netlist, before its first layout, and does not change after it. The README and
the integration notes state the departure as well (design review, row C2).

Function
--------

The build lays out the RTL of release 2.1: the frozen RTL with the ``ID``
patch of ``eco/`` applied to the copy in ``build/id-source``, at 21 lanes with
a highest iteration cap of 4. It is synthesized with the frozen synthesis
settings.

The RTL patch and the bench patch take the layout revision from the define
``SSWD_REVISION``, and the model from the environment variable of that name,
which make sets from the build's design description. Both default to 0x21. No
other line of the patches or the model changes, so both ECO builds of release
2.1 still read 0x21 and still come out byte for byte. The design description ``designs/sswd_compact.json`` sets the
revision to 0x30 (``SSWD_REVISION=48``) for the RTL, the bench and the model,
so ``ID`` reads 0x0004_1530. The major field of the revision moves to 3
because the base layers are laid out again (interface specification,
Register map). The build's bench reads its cases from
``build/id-source/compact/tests/cases``. ``make id-source`` writes that folder
with the model at revision 0x30, and only the ``id`` run's script differs from
the 21-lane cases of the ECO build.

The sign-off configuration ``signoff/sswd_compact.toml`` includes the locked
limits ``signoff/sswd_compact.limits.toml``: ``sswd``'s limits with the
die-area goal of 23,450 um2. It has no ``[frozen]`` table, since the layout is
new. The ``equiv`` check compares the routed netlist with the patched RTL.

Outline
-------

The core is sized by the rule of ``sswd`` (Floorplan, Die size) at 65%. The
standard cells, each plain flip-flop that goes on a chain counted at the area
of its scan flip-flop, plus the macros, fill 65% of a 3:2 core. The width and
height are rounded up to whole sites (0.054 um) and rows (0.27 um), and a
margin of 1.08 um for the pins separates the core from the die edge.
``scripts/derive_outline.py`` applies the rule to a synthesized netlist. It
gives ``sswd``'s outline exactly from release 1.2's netlist, and it was run
once on this build's netlist before its first layout.
``flow/settings_sswd_compact.tcl`` holds the result as fixed figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - sswd_compact
     - sswd (release 1.2)
   * - Synthesized cells
     - 54,353 (decoder 33,154)
     - 54,337
   * - Flip-flops
     - 17,970, of which 10 are kept plain
     - 17,970
   * - Standard cells after the scan swap
     - 9,787.8 um2
     - 9,797.7 um2
   * - Macros (7 x 64x64, 5 x 32x46, 8 x 256x32)
     - 4,958.2 um2
     - 4,958.2 um2
   * - Starting utilization
     - 65%
     - 56%
   * - Core at that utilization, 3:2
     - 22,686.2 um2, 184.470 x 122.980 um
     - 26,349.8 um2, 198.808 x 132.539 um
   * - Sites by rows
     - 3,417 by 456
     - 3,682 by 491
   * - Core
     - 184.518 x 123.120 um (64.91%)
     - 198.828 x 132.570 um (56.0%)
   * - Die, fixed
     - 186.678 x 125.280 um (23,387.0 um2)
     - 200.988 x 134.730 um (27,079.1 um2)
   * - Die-area limit
     - 23,450 um2 (goal)
     - 27,079.2 um2

The flip-flops kept plain are the synchronizers and the divider counter. The
die is 13.6% smaller than ``sswd``'s. The goal leaves 63 um2, 0.3%, over the
die, for the rounding and for the patched netlist's area. Clock-tree, hold and
repair cells come on top of the 65%. In ``sswd`` they took the core from 56.5%
at placement to 59.96% after routing, so the compact core is expected near 69%
after routing.

Floorplan
---------

The floorplan is derived again from the data flow for the new outline. It is
not a scaled copy of ``sswd``'s. The same scripts build it, finding the macros
by master and unit and the pins by name, with the build's figures in
``flow/settings_sswd_compact.tcl``.

- The units keep their west-to-east order: delay lines and correlator,
  despreader, decoder, field unit and APB.
- The receiver region takes 26% of the core width, 48.0 um, against 51.7 um in
  ``sswd``. As in ``sswd42``, the receiver's units are guided into it while the
  placer spreads the cells.
- The decoder stands between its two posterior columns of three 64x64 macros,
  pins facing the channel, with the four check-message macros in back-to-back
  pairs in the channel. On the macro grid a column is 88.5 um tall, which
  leaves about 30 um of rows north and south of it together in the 123.12 um
  core, against 39.8 um in ``sswd``.
- The layer buffer (6,048 scan flip-flops, about 2,200 um2) does not fit those
  rows. It and the column collector are placed at the channel's north and
  south ends, and their area is counted when the channel's width is derived
  (design review, row C6).
- The sweep-log banks keep their corners and their 12.96 um setback from the
  east edge. The field unit and the APB stand in the east band between them,
  next to their pins, with the clk_log reset synchronizer among the clk_log
  registers, as in ``sswd42``.
- Every pin keeps its edge and its order along the edge. Each pin sits at the
  share of its edge that it has in ``sswd`` (``flow/pin_order.txt``), on the
  nearest free track. The east edge then carries 158 pins on M4 over 123.12 um
  of core height instead of 132.57 um, and the south edge 34 pins on M5.

Channel width and region bands
------------------------------

With the receiver at 26% and the log setback at 12.96 um, the channel between
the posterior columns narrows from 61.4 um to about 50.8 um. Its vertical
capacity shrinks with its width while the vertical demand stays, so its usage
rises by about 61.4 / 50.8 = 1.21, and the worst gcell off the macros, 77.9% in ``sswd``, would come
to about 94% (design review, row C5). The channel's width is therefore set
from a trial placement and its global route, before any detailed routing.
``make trial-route CONFIG=sswd_compact`` routes the clock-tree stage globally,
reports the worst setup slack of each clock on the global routes, and draws
the congestion map in ``build/sswd_compact/trial``. The unit picture and the
floorplan check's region utilizations of the same placement show where the
layer buffer and the collector went.

.. LEAD: trial placement(s): channel width chosen, with the receiver share and log setback that give it, and the reason.

.. LEAD: trial global route: channel usage H / V mean, 95th percentile and worst gcell off the macros, gcells over 90% / 100%, overflow, against sswd's figures above.

.. LEAD: trial placement: region utilizations (west, middle, east) and the share of the layer buffer and collector at the channel's ends, from the unit picture.

.. LEAD: the core and region bands of the floorplan check for sswd_compact (table: area, band, at placement), with their reason; sswd's core band of 55% to 60% was set for 56%.

In ``sswd`` the core band runs from one point below the sizing target to four
points above it, for placement repair, and a region's upper bound stays three
points under the placer's target density of 68% (Floorplan, Checks). At 65%
those bounds no longer leave room for each other, so the compact build's bands
are set from the trial placement and written here with their reason.

Power grid
----------

The grid keeps its layers and shapes: rails on M1 and M2, M8 straps along the
rows, and VDD and VSS straps on M9 over the whole die as the supply pins. The
same power in 13.6% less area raises the power density by 16% (27,079.1 /
23,387.0 = 1.158). The chip's bumps stand on a fixed pitch, so the smaller die
also lands fewer of them, roughly in proportion to its area. The static IR
drop must stay within 2% per rail, with 1.75% for the block's own grid. The
M9 strap pitch is therefore derived again from an estimate of the drop on the
trial placement.

.. LEAD: M9 (and M8 if changed) strap pitch and width for sswd_compact, and the IR estimate on the trial placement against 1.75%, with the bump positions used (scripts/power_sources.py).

Risks
-----

- Congestion in the narrower decoder channel, from the shifter buses among the
  six posterior macros.
- Density of the three-wide correlator adders in the smaller west region.
- Hold at FF, with shorter wires and more hold cells in a fuller core.
- The clk_samp tree, which must still match the dividers' extra stage.
- Pin density on the east edge.
