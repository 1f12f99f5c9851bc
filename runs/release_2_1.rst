Release 2.1: the ID register by functional ECO
==============================================

Release 2.1 adds the read-only ``ID`` register at offset 0x018 to both released layouts, release 1.2's
``sswd`` and release 2.0's ``sswd42``, as a functional ECO on each routed database (specification,
Release 2.1). The frozen RTL, bench, model and flow scripts are unchanged. The RTL and bench changes are
the patches in ``eco/``, applied by ``make id-source`` to a copy, and the ECO is a scripted stage on the
released database (``make id-eco``). ``sswd`` reads 0x0004_1521 and ``sswd42`` 0x0008_2A21.

The logic
---------

The RTL patch makes word 6 a bus read. Away from word 6 every next state of the APB unit is as
released, and at word 6 only the read-data register and ``pslverr`` change. ``eco/id_delta.v`` states
that change as a function of nets that the released layout has: the word address behind its input
buffers, ``psel``, ``pwrite``, the inverted outputs of ``accepted``, ``read_request``, ``read_waiting``
and the read acknowledge synchronizer, ``rst_pclk``, and the released D-pin nets of the two registers.
Synthesis maps it to 25 RVT cells in each build: the decode of word 6 and its load condition, an AO21 for
each revision bit, an OR2 for each lane and cap bit that is 1 (bits 8, 10, 12 and 18 in ``sswd``; 9, 11,
13 and 19 in ``sswd42``) and an OA21 for ``pslverr``. The other read-data bits keep their released
nets. The equivalence check of each ECO netlist against a synthesis of the patched RTL proves the
delta, and the ``rtl`` check holds it to the patched RTL.

The ECO stage
-------------

``flow/id_eco.tcl`` opens the build's released ``final.odb``. It stops unless both the DEF on disk and
a DEF written from the open database have the released hash, and unless it finds the 32 read-data bits
and the other four registers of the APB unit by name, each with D, QN and CLK connected and without a Q
pin. It creates the delta's cells, moves each changed register's D pin to a new net, and places every
cell on the run of fillers nearest the mean of the released cells that it joins, removing only the
fillers under it. Each revision bit gets a tie cell of its own beside its AO21 and a tie cell of the
other value beside that, with its output unconnected. It then times the new paths at FF on placement
estimates and pads a new net with a delay cell beside its loads while a path through it holds under
20 ps, fills the sites left free, and takes the wires off the released nets whose pins changed.

``flow/id_eco_route.tcl`` then routes those nets and the new ones in a session of their own, in which
every other net's wiring is read as special wiring (``scripts/id_held_nets.py``), so that the router
cannot move it. Where violations are left, the held nets named beside them are routed as well in the
next round. ``scripts/id_join_nets.py`` puts the routed nets' wiring into the edited layout,
``flow/id_eco_join.tcl`` checks it (router rules, antennas, wiring) and saves the stage,
``flow/id_eco_timing.tcl`` stops if a new path holds under 10 ps at FF on an extraction, and the frozen
finish script fills, extracts and streams the layout into ``build/sswd-id`` or ``build/sswd42-id``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sswd``
     - ``sswd42``
   * - Cells added: delta / revision ties / delay cells
     - 25 / 16 / 0
     - 25 / 16 / 0
   * - Fillers removed / added again
     - 110 / 18
     - 115 / 27
   * - Farthest cell from its aim
     - 1.89 um
     - 1.82 um
   * - Registers whose D pin moved
     - 13
     - 13
   * - Nets routed: released nets with a changed pin / new nets / held nets that made way
     - 31 / 33 / 2
     - 31 / 33 / 0
   * - Route rounds, router violations at the end
     - 2, 0
     - 1, 0
   * - Worst new path at FF, placement estimate / routed and extracted
     - +28.3 / +27.8 ps
     - +35.8 / +38.0 ps
   * - Sign-off ``frozen``: cells_added, cells_removed, cells_resized, cells_moved
     - 33, 0, 0, 0
     - 33, 0, 0, 0
   * - Sign-off ``frozen``: nets_rerouted
     - 66
     - 64

The frozen check keeps ports, pins, pin order, outline, placement and the clock tree, and passed all
six items on both layouts. It counted no filler as removed, so its table lists no exception. Its
``nets_rerouted`` is the 33 new nets and the released nets whose wiring changed: the 31 with a changed
pin, and in ``sswd`` the two that made way (``u_apb._0357_`` and ``net182``).

Sign-off
--------

Both ECO layouts gave SIGNOFF PASS with 29 checks passed (antenna, rebuilt, levels and faults N/A with
the command's reasons, and the record N/A in these recording runs, which wrote the figures to
runs/signoff.csv). The worst setup and hold paths are the released ones, in units that the ECO does
not touch, and their slacks equal the released figures in every digit that the command prints. Released figures from
runs/signoff.csv and the README of release 2.0; ECO figures from the runs ``signoff-id`` and
``signoff-id-sswd42``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sswd`` released / ECO
     - ``sswd42`` released / ECO
   * - Setup slack, functional, SS
     - +44.99 / +44.99 ps
     - +70.84 / +70.84 ps
   * - Setup slack, shift, SS
     - +4,494.3 / +4,462.1 ps
     - +4,479.3 / +4,454.1 ps
   * - Hold slack, worst corner FF, both modes
     - +7.45 / +7.45 ps
     - +8.07 / +8.07 ps
   * - Cell area
     - 10,686.7 / 10,689.5 um2
     - 11,436.5 / 11,439.3 um2
   * - Wire length
     - 381,764 / 381,851 um
     - 421,911 / 422,010 um
   * - Power at the workload
     - 60.40 / 60.40 mW
     - 61.28 / 61.28 mW
   * - Static IR drop, VDD and VSS, released and ECO alike
     - 1.42 %, 0.96 %
     - 1.47 %, 0.99 %

One figure moves. In scan shift, where every clock runs at 10 ns, the worst setup path is the APB read
path from ``paddr`` into a read-data bit in both releases (``paddr[2]`` to ``prdata[9]`` in ``sswd``,
``paddr[2]`` to ``prdata[23]`` in ``sswd42``). On the ECO layouts it is a bit that the ECO fronts with
its OR2 (``paddr[2]`` to ``prdata[10]``, ``paddr[4]`` to ``prdata[19]``), and the gate's delay takes
32.2 and 25.2 ps off slacks of over 4.4 ns. The functional pclk paths gain the same gate against the
same budgets and stay far from the worst path, which is clk_samp's.

The new paths are far from both limits: at FF the worst holds +27.8 ps (``sswd``) and +38.0 ps
(``sswd42``) on the flow's extraction, from ``pwrite`` to ``pslverr``, and the worst setup through a
new net keeps over 3.1 ns at SS. The sign-off's DRC runs the kit's deck on a sample of 10 um windows;
in ``sswd``'s run one window covered (190.8, 76.4) to (200.0, 87.2) um, which holds the read-data
registers and most of the new cells, and it found nothing beyond a stock block's markers.

The own checks passed on both ECO layouts in both modes: the clock check at every corner (the figures
are the released ones, but for pclk's earliest register arrival, 0.5 ps later in ``sswd42``), the load
check on ``rec_clk``, scan shift through all 16 chains, the four-state reset check, the SLVT share
(5.41% and 3.80%, as released), the view check on the ECO's own views, and the equivalence of the
routed netlist with the patched RTL. The floorplan check judges its region bands on the released
placement, which the ECO layout keeps (sign-off's ``frozen`` placement item), and every other item on
the ECO's final database; on a routed database the bands also count the tree and repair cells, and
``sswd42``'s middle region reads 65.5% there, on the released layout as on the ECO's.

Runs
----

The runs in order, the failed ones included.

1. ``sswd``, first ECO. The script looked each unchanged output of the delta up by a glob match, and
   ``prdata_next[9]`` as a pattern does not match its own name, so all 20 read-data bits were moved to
   new nets and the eight unchanged ones were left without a driver. The router and finish passed.
   Sign-off's ``structure`` check failed (``8 undriven nets and pins``, the D pins of bits 11, 13 to
   17...), and the equivalence check rejected the netlist. Fixed with an exact match: 13 registers
   change.
2. Both builds, routing in the ECO session. The router ended with 0 violations, and sign-off's
   ``frozen`` passed (``nets_rerouted`` 1,327 in ``sswd``). The DEF showed that 1,264 nets that the
   ECO had not touched had new wiring all over the die: 1,102 with metal patches added, 162 with
   segments moved, 4 clk_log leaf nets among them. ``set_dont_touch`` on every other net gave the same
   DEF. Putting the released wiring back on those nets left 39 violations, 4 of them shorts, beside
   the new wires. Rejected: the router cleans patches everywhere and moves wires to make way.
3. Both builds, the ECO's nets routed alone. In ``sswd`` the first round left 9 violations on M2 at
   (194.5, 80.3) um, around the pins of the delta's OA331 and two held nets, and the join's check
   stopped (``id_eco_join: FAIL the joined layout breaks the router's rules``). With the held nets
   beside the violations routed again in a second round, ``sswd`` closed with 0 violations and
   ``sswd42`` closed in its first round. This is the release layout of each build.

Demonstrations on the release stage:

- Stop on a database that is not the release: ``make id-eco-stop`` runs the ECO of ``sswd`` on
  ``sswd42``'s released layout, which stops before any change::

      id_eco: FAIL build/sswd42/final/sswd.def has the hash 1e3c9c9d...b6f, not the released sswd
      layout's 167ce367...9f4
      id_eco_stop: PASS the ECO refused build/sswd42 for sswd

  The register search that follows the hash cannot fail on a released layout; it was not shown
  failing.
- Hold padding, never needed at the 20 ps aim: at an aim of 45 ps (``ID_HOLD_AIM``) the stage added
  two delay cells, on ``pslverr``'s new net and on read-data bit 18's, and the worst new path rose
  from +28.3 to +49.8 ps on placement estimates.
- The routed hold floor: at 40 ps (``ID_HOLD_FLOOR``) the timing stage of ``sswd42`` stopped
  (``id_eco_timing: FAIL a new path holds under 40 ps``, at +38.0 ps).

The release run
---------------

Release 2.1 is commit d39c837. ``make signoff`` in a fresh clone of it, with an empty build folder,
rebuilt both base builds, held them to the releases (``make release-check``), and applied, signed off
and checked both ECOs. The rebuilt layouts are the releases::

    release_check: PASS build/sswd/synth/sswd.v is release 1.2's (b0f621d2)
    release_check: PASS build/sswd/final/sswd.def is release 1.2's (167ce367)
    gds_digest: PASS the shapes match e9f4f2c2...
    release_check: PASS build/sswd42/synth/sswd.v is release 2.0's (572e428c)
    release_check: PASS build/sswd42/final/sswd.def is release 2.0's (1e3c9c9d)
    gds_digest: PASS the shapes match 87a8cc93...

The ECO layouts came out as the development runs' byte for byte (routed DEF ``4f9d7f4a...`` for
``sswd-id`` and ``575c0c63...`` for ``sswd42-id``), with the same ECO lines as run 3 above and both
stops shown. The four sign-off verdicts::

    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO runs pass 30 checks, the frozen check and the record of their figures among them. Every own
check passed on all four layouts: clock, SLVT share, scan shift, four-state reset, load on ``rec_clk``,
views, floorplan and pin order, and the equivalence of the routed netlist with its RTL (the patched
copy's for the ECO layouts).

The run took 236 minutes and make ended with status 0. A dry run of CI from a fresh clone of 9451d01
with an empty HOME passed 16 checks, the patched copy's lock, design, bench, coverage and mutant checks
of both builds among them, in about 13 minutes.
