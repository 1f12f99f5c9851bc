sswd_compact (release 3.0)
==========================

``sswd_compact`` is release 2.1's 21-lane block, the ``sswd-id`` function, laid
out again as a new build in a smaller outline. Its core is sized for 65%
starting utilization instead of 56%, which gives a die of 186.678 x 125.280 um
against ``sswd``'s 200.988 x 134.730 um. It is a new layout of the block, not
an ECO, and a chip takes it in place of ``sswd`` (release 2.1's ``sswd-id``). Units, ports, pin edges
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
which make sets from the build's design description. Both default to 0x22,
the revision of ``sswd`` and ``sswd42`` in release 4.1. The design description
``designs/sswd_compact.json`` sets the revision to 0x32 (``SSWD_REVISION=50``)
for the RTL, the bench and the model, so ``ID`` reads 0x0004_1532 (0x30 in
release 3.0, 0x31 in release 4.1). The major field of the revision is 3 because release 3.0 laid
out the base layers again (interface specification, Register map). The
build's bench reads its cases from ``build/id-source/compact/tests/cases``.
``make id-source`` writes that folder with the model at the build's revision,
and only the ``id`` run's script differs from the 21-lane cases of ``sswd``.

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
gives ``sswd``'s outline exactly from release 1.2's netlist. It was run on
this build's first netlist before its first layout, and again on the netlist
of the corrected synthesis, whose revision define the first had cut (run
record *sswd_compact: outline, trial placements and closure*); both give the
same outline.
``flow/settings_sswd_compact.tcl`` holds the result as fixed figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - sswd_compact
     - sswd (release 1.2)
   * - Synthesized cells
     - 54,292
     - 54,337
   * - Flip-flops
     - 17,970, of which 10 are kept plain
     - 17,970
   * - Standard cells after the scan swap
     - 9,787.6 um2
     - 9,797.7 um2
   * - Macros (7 x 64x64, 5 x 32x46, 8 x 256x32)
     - 4,958.2 um2
     - 4,958.2 um2
   * - Starting utilization
     - 65%
     - 56%
   * - Core at that utilization, 3:2
     - 22,685.9 um2, 184.469 x 122.979 um
     - 26,349.9 um2, 198.809 x 132.539 um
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
  rows. The plan put it and the column collector at the channel's north and
  south ends and counted their area when deriving the channel's width
  (design review, row C6). The trials below placed them there and found it
  worse; the layout leaves them unguided, and the placer puts about half of
  the layer buffer in the east band beside the log banks.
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

Three trial placements were judged this way (run record *sswd_compact:
outline, trial placements and closure*, Trial placements). Trial 1 and trial
3 (the corrected netlist) keep the released receiver share and log setback;
trial 2 guides the layer buffer and the collector to the channel's ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2 (guided)
     - Trial 3 (final)
     - ``sswd``, release 1.2
   * - Channel width
     - 50.8 um
     - 50.8 um
     - 61.4 um
   * - Channel usage H: mean / 95th percentile / worst off the macros
     - 34.2 / 58.7 / 80.0%
     - 31.2 / 56.2 / 75.7%
     - 34.3 / 56.3 / 75.9%
   * - Channel usage V: mean / 95th percentile / worst off the macros
     - 35.0 / 66.4 / 89.2%
     - 25.6 / 46.6 / 71.3%
     - 24.9 / 44.9 / 77.9%
   * - Gcells of the channel over 90% / overflow
     - 0 / none
     - 0 / none
     - 1 / none
   * - Setup on the global routes after repair, clk_samp / clk_dec / clk_log
     - +26.1 / +210.4 / +135.6 ps
     - +108.1 / +307.2 / +331.8 ps
     -
   * - Regions west / middle / east at placement
     - 57.5 / 76.9 / 63.0%
     - 57.4 / 71.6 / 69.6%
     - 50.3 / 62.4 / 41.9%
   * - Layer buffer at the channel's ends / in the east band
     - 97.5 / 0.0%
     - 28.4 / 51.3%
     -

The channel keeps the width that the released receiver share (26%) and log
setback (12.96 um) give, 50.8 um. The estimate of a worst gcell near 94% did
not come about: the trials read 71 to 76% off the macros, and the channel's
means stay at release 1.2's, because the placer moves about half of the
layer buffer and 40% of the rest of the decoder's logic into the east band,
which the field unit leaves nearly empty. Guiding the layer buffer and the
collector to the channel's ends, as planned, pushed half of the check unit
east instead, raised the channel's vertical usage from 26% to 35% mean and
its worst gcell to 89%, and halved clk_dec and clk_log setup on the global
routes, so the layout leaves them unguided. This departs from row C6 of the
design review, which planned them at the channel's ends.

The floorplan check's bands move up with the sized utilization and keep
``sswd``'s distances from it: the core from one point under to four over
(64% to 69% around 65%), each region from 11 under to 9 over (54% to 74%).

.. list-table::
   :header-rows: 1

   * - Area
     - Band
     - Final placement
   * - Core
     - 64% to 69%
     - 65.6%
   * - West region (receiver)
     - 54% to 74%
     - 56.9%
   * - Middle region (decoder)
     - 54% to 74%
     - 67.2%
   * - East region (field unit, APB)
     - 54% to 74%
     - 70.2%

In ``sswd`` a region's upper bound of 65% stood three points under the
placer's target density of 68% (Floorplan, Checks). At a sizing of 65% that
relation cannot hold: the east region reads 70.2% at placement, where the
placer packs the decoder's spill beside the log banks. The bands therefore
keep their distance from the sized utilization instead.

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

The straps keep their pitch: M9 0.48 um on 1.6 um, M8 0.12 um along every
row. Release 1.2's estimate of 1.40% on VDD (Floorplan, Power grid), scaled by the
power density, gives 1.62%, inside the block's 1.75%. The bumps over the
smaller die number 18 for VDD and 17 for VSS (``scripts/power_sources.py``,
from the build's DEF), against 20 each. Sign-off's IR check on the first
full pass of the compact layout read 1.44% on VDD and 1.43% on VSS, both at
the posterior macro ``g_post[1]`` in the middle of the west column, inside
the 1.75%, so the pitch stays. A finer pitch would add via stacks, each of
which blocks vertical tracks on M3, M5 and M7, over the narrower channel.

Risks
-----

- Congestion in the narrower decoder channel, from the shifter buses among the
  six posterior macros.
- Density of the three-wide correlator adders in the smaller west region.
- Hold at FF, with shorter wires and more hold cells in a fuller core.
- The clk_samp tree, which must still match the dividers' extra stage.
- Pin density on the east edge.
