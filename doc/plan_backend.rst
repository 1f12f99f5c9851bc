Clock trees, routing and hand-off
=================================

The back end takes the placed database with its scan chains and builds the clock trees, routes the block,
repairs the last violations, fills the rows and writes the GDS and the hand-off views. Each stage is one Tcl
script in ``flow/`` that reads the previous stage's database and saves its own under ``build/sswd/``, and
``flow/backend.mk`` drives them. The tools that run each step are listed in ``tools/README.rst``.

============  ====================  ==========================================================
Stage         Script                Saved database
============  ====================  ==========================================================
Clock trees   ``flow/cts.tcl``      ``cts.odb``
Routing       ``flow/route.tcl``    ``global_route.odb``, ``detailed_route.odb``, ``route.odb``
ECO           ``flow/eco.tcl``      ``eco.odb``
Finish        ``flow/finish.tcl``   ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
                                    ``final.gds``
Views         ``flow/views.tcl``    ``views/sswd.lef``, ``views/sswd_MODE_CORNER.lib``,
                                    ``views/sswd_MODE.sdc``
============  ====================  ==========================================================

Every stage times the functional mode at the slow (SS, 0.63 V, 100 C) and fast (FF) corners and the scan
shift mode at both corners, so that hold repair also covers the chains, which the functional mode holds off
by case analysis (``flow/scenes.tcl``). Stages run on eight threads pinned to their own cores
(``BACKEND_CPUS``).

.. include:: plan_constraints.rst

Clock structure
---------------

The clock network follows the plan's root. One 2-bit counter (``u_clocks.divide_by_2`` and
``u_clocks.divide_by_4``) is clocked by the output of the ``clk_samp`` bypass multiplexer, ahead of every
tree buffer, and three bypass multiplexers (``u_clocks.u_samp_mux.u_mux``, ``u_dec_mux.u_mux`` and
``u_log_mux.u_mux``, all AO22x2) select the functional or the test clock. The generated clocks ``clk_dec``
and ``clk_log`` are defined on the multiplexer outputs. ``flow/cts.tcl`` builds the network in these steps.

1. Every data input gets a buffer at its port, and so does every output that a flop or gate drives directly,
   since sign-off wants a buffer at each switching port. The repairs that follow are told to keep them.
2. The root cells (divider flops, the inverters that synthesis put behind their QN outputs, the three
   multiplexers and their select inverters) are placed beside the ``clk_samp`` pin. The multiplexers are made
   LVT and the divider path SLVT, because every divided tree carries the divider's delay. Loads of the
   divider nets that lie off the clock path, such as the phase counter, get a buffer of their own.
3. The ``clk_samp`` port gets a buffer at its pin, so the port drives one cell.
4. The ``clk_samp`` multiplexer output drives only the two divider flops and one buffer, behind which the
   ``clk_samp`` tree is built. The divider therefore stays at the root of that tree.
5. The test branch from the port into the ``clk_dec`` and ``clk_log`` multiplexers gets delay cells that match
   the ``clk_samp`` multiplexer and the divider's clock-to-output time, so that each tree starts alike in
   the functional and the shift mode. The cells are chosen by measuring the arrival at both inputs of the
   ``clk_dec`` multiplexer at the slow corner.
6. The SRAM clock pins are taken off their nets before the tree is built. The tree builder would otherwise
   give the macros a tree of their own, clocked well ahead of the registers. ``rec_clk`` is taken off the
   ``clk_log`` root.
7. ``scan_en`` gets a buffer tree. Case analysis holds it in both modes, so repair leaves it alone unless it
   is asked to buffer such ports.
8. Clock gates that drive more than 400 registers are copied, each copy with the same inputs and a group of
   nearby registers found by halving the group along its longer side. One gate of the decoder's layer
   buffer drives about 6,000 flops, and its tree alone would take four levels.
9. The trees behind the clock gates are built first, on ICGx4 gates. The trees from the three multiplexer
   outputs and the ``pclk`` port are built next and take each gate as a sink with the delay of its own tree,
   so gated and free branches are balanced. Built in one pass, the gated branches came about 120 ps later
   than the free ones.
10. All trees use SLVT buffers (BUFx4f to BUFx24), bounded by a skew of 30 ps, with the trunks on M5 to M7.
    With LVT buffers the ``clk_dec`` tree ended 424 ps after the port, over its 420 ps limit. The clock
    buffers are under 1% of the cells.
11. Each SRAM is hung on its register tree by a leaf buffer of its own, fed from the same net as the nearest
    leaf buffer of that tree, so it is clocked with its registers. ``rec_clk`` is driven by a leaf buffer at
    the east edge, fed from the ``clk_log`` tree in the same way, so the forwarded clock leaves the block at
    about the arrival of the record registers. Both feeds are taken from ungated nets only, because
    ``rec_clk`` fed behind a clock gate would stop while that gate's registers are idle. In the 1.0 layout
    the sweep-log SRAMs' buffers ended on the port's net instead, because the script finds each SRAM's
    net by a name that the port's new net takes over. Release 1.1 mends this by ECO (below).
12. The three synchronous trees are balanced at their registers. The mean arrival of each tree is measured
    at the slow corner over an even sample of about 600 registers, and delay cells are added at the root of
    the earliest tree until the means lie within 8 ps. ``clk_samp`` has the tighter insertion limit, so it
    is raised no further than 350 ps less its own spread and a margin of 15 ps.

The constraints are then read again against the built tree, so that the port budgets count from the mean
register arrival, and setup and hold are repaired in all four scenes.

Routing and finish
------------------

Signals are routed on M2 to M7 and clock trunks on M5 to M7. M1 carries the cell pins and rails, and M8
and M9 carry the power grid. ``flow/route.tcl`` stops after global routing if any overflow is left, and saves
``route_failed.odb`` for the congestion map, because detailed routing of an overflowed design does not
converge. After timing repair on the global routes and antenna checks, detailed routing runs, followed by
timing repair on extracted wires, which reroutes what it changes. ``flow/eco.tcl`` repeats that repair with
margins for what sign-off reads worse than the flow's extraction (5 ps setup, 10 ps hold), on sign-off's
parasitics when ``ECO_PARASITICS`` names the ``parasitics`` folder of a run (SS.spef, FF.spef).

``flow/finish.tcl`` fills the rows with filler cells of all three flavours. Decap cells are not used after
routing, since their M1 can break spacing to the wires. The database and DEF are written before extraction,
and the GDS is merged with the kit's cell layouts by KLayout (``flow/gds_merge.py``). The SRAM macros have
no layout in the kit and stay black boxes in the GDS.

Release 1.1 ECO
---------------

Release 1.1 is the 1.0 layout with one cell added: ``rec_clk_driver``, a BUFx24 SLVT that drives the
``rec_clk`` port alone. The frozen flow still rebuilds the 1.0 database, and ``flow/rec_clk_eco.tcl``
(``make eco-rec-clk``) edits that database. It renames the net that 1.0 shares between the port and the
eight sweep-log SRAM leaf buffers to ``rec_clk_log_macros``, gives the port a new net, and hangs the driver
on the clk_log leaf net that feeds ``rec_clk_buffer``, one stage from the same point. The driver takes the
nearest run of fillers beside the pin that fits it, with every other cell locked, and only the three nets
whose pins changed are routed again. The frozen ``flow/finish.tcl`` then fills, extracts and streams the
result into ``build/sswd-eco/``, which the checks, views and reports read (``LAYOUT``).

The ECO changes no RTL. Its bench change, which the gate-level runs of its netlist needed, is a patch in
``eco/`` that make applies to a copy of the bench (``make eco-source``), and the ECO has its own sign-off
configuration, ``signoff/sswd-eco.toml``, with the same locked limits and a ``[frozen]`` table that starts
from the 1.0 DEF. Its own targets, judged by ``scripts/rec_clk_load.tcl`` (``make check-rec-clk``) at SS
and FF in both modes with 10, 25, 50 and 100 fF on ``rec_clk``, are: no clk_log register or SRAM clock
pin moves by more than 1 ps over the range, no SRAM clock pin exceeds 420 ps, the slew at the pin stays
within the 33.4 ps that the tree builder aims its leaves at, and every record check at the pin has
positive slack. The run record ``rec_clk_eco`` gives the figures before and after.

.. include:: plan_views.rst

Own checks
----------

Sign-off judges timing, layout and the decks. These scripts cover the targets that it does not measure.
Each fails when its figure is over the limit, and ``make backend-checks`` runs them all.

==========================  ======================================  ===============================================
Target                      Script and make target                  What it reads
==========================  ======================================  ===============================================
Skew within each domain     ``scripts/check_clocks.tcl``,           final netlist, SPEF (``CHECK_SPEF``, default the
and at crossings, 80 ps;    ``make check-clocks``                   flow's extraction; sign-off's may be given), the
insertion 350 / 420 ps                                              mode's SDC, the corner's Liberty
SLVT share, 25%             ``scripts/check_vt_share.py``,          final DEF
                            ``make check-vt``
Scan shift through every    ``scripts/scan_chains.py``,             final netlist, cell Liberty
chain                       ``scripts/scan_shift_tb.sv``,
                            ``make check-scan``
No unknown control output   ``scripts/reset_check_tb.v``,           final netlist, the kit's cell models, the
after reset                 ``make check-reset``                    macro models in ``tb/macros``
ECO targets under 10 to     ``scripts/rec_clk_load.tcl``,           final netlist, the flow's extraction, the
100 fF on ``rec_clk``       ``make check-rec-clk``                  mode's SDC, the corner's Liberty
==========================  ======================================  ===============================================

The clock check runs once for each mode (func, shift) and corner (slow, typical, fast), one corner a
session. A register's arrival is the midpoint of its early and late arrival, and skew is the spread of these
over all registers of a domain, which is stricter than skew between registers joined by a path. The
registers of a crossing are the start and end points of the worst path to each endpoint of that clock
pair. The divider flops sit at the root and are no sinks of the tree. The check frees ``scan_en`` for the clock
paths, because the timer passes no rising edge through a kit clock gate whose SE is held at 1, and would
lose every gated register in shift mode; the clock network itself depends on ``test_mode`` alone. Insertion
delay is the latest register arrival from the ``clk_samp`` port. SRAM clock pins are sinks of their tree
too: from release 1.1 the latest of them is held to the same insertion limit, and reported beside the
registers' mean.

The SLVT share counts logic cells of the final DEF by their flavour suffix, without taps, fillers, decaps
and macros.

The scan check traces each of the 16 chains in the routed netlist from ``scan_out`` back to ``scan_in``
through scan flops, buffers and inverters, and fails on a chain that ends elsewhere or on a scan flop that
no chain reaches. The bench then shifts a different pseudo-random pattern into every chain at 100 MHz with
``test_mode`` and ``scan_en`` high, and compares every bit that leaves each ``scan_out`` with the bit sent
the chain's length earlier, inverted where the chain inverts (the kit's scan flops have only QN). The cell
models are built from the kit's Liberty, and the clock gates get a model of their own.

The reset check runs the final netlist in four states from X with the kit's cell models and no delays. The
divider counter has no reset by design, so the bench seeds it to zero by forcing its D inputs over the first
edge; every one of its four states is legal. Both resets are held for 256 ``clk_samp`` cycles and released,
and from the 32nd cycle on ``det_strobe``, ``rec_clk``, ``rec_valid``, ``pready`` and ``pslverr`` must never be
unknown. Unknown bits of ``rec_data`` and ``prdata`` are counted and reported but not judged, since they are
data qualified by ``rec_valid`` and ``pready``.

The SDC sets no slew limit on clock paths, so no clock-slew check of the project's own is run.

Measured results
----------------

The figures below come from the clean sign-off run of the closure (``runs/closure_signoff.rst``), on the
routed layout with the sign-off command's parasitics for the slack and the drop and the flow's extraction
for the own checks, at the slow corner unless a corner is named. The release run
(``runs/release_1_0.rst``) rebuilt the same layout and gave the same figures, and so did the clean run of
release 1.1 on its layout (``runs/rec_clk_eco.rst``), with the SRAM clock pins and the load on
``rec_clk`` judged as well.

=====================================  ==================  ==============================================
Target                                 Limit               Measured
=====================================  ==================  ==============================================
Insertion delay, clk_samp              350 ps              315 ps (functional), 314 ps (shift)
Insertion delay, clk_dec / clk_log     420 ps              369 / 343 ps
Skew within a domain                   80 ps               29 ps (clk_dec), 11 ps (pclk)
Skew at the registers of a crossing    80 ps               44 ps (clk_samp to clk_dec)
SLVT share of cells                    25%                 5.0%
Setup slack (sign-off)                 0                   +57 ps (functional), +4.49 ns (shift)
Hold slack (sign-off)                  0                   +7.7 ps (functional, FF), +6.8 ps (shift, FF)
Static IR drop (sign-off, from bumps)  2%                  1.42% VDD, 0.96% VSS
Scan shift, 16 chains                  every bit           17,950 flops, no wrong bit
Unknown control outputs after reset    none                none
Views read back, ``make check-views``  8 ps + 1%           every model within its tolerance
SRAM clock pins, 1.1                   350 / 420 / 420 ps  349.5 / 394.5 / 395.2 ps (clk_samp, clk_dec,
                                                           clk_log)
Load on ``rec_clk``, 10 to 100 fF,     1 ps move, slack    no move, least slack +45.5 ps; slew 85.1 ps at
1.1                                    > 0, slew 33.4 ps   100 fF, over the aim above 25 fF (open)
=====================================  ==================  ==============================================
