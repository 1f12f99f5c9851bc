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
    With LVT buffers the ``clk_dec`` tree ended 424 ps after the port, over its 420 ps limit. The tree
    builder takes its leaf aim from the constraints' clock slew limit (below): 46.2 ps at the registers.
11. Each SRAM is hung on its register tree by a leaf buffer of its own beside its clock pins. The script
    holds each SRAM's clock net as an object from the moment it takes the pin off, since the ``clk_log``
    root is renamed and ``rec_clk`` becomes a new net in between (in release 1.0 a lookup by name put the
    sweep-log SRAMs on the port's net). The buffer is sized from BUFx16f SLVT up until the slew at the
    macro's pins is within 45 ps at SS, and fed from the net of its tree, within 80 um, whose arrival plus
    30 ps comes nearest the mean arrival of the tree's registers. Feeds are taken from ungated nets only.
    The feed must arrive within 10 ps of that aim. Where no net within 80 um does, the script builds a
    leaf net for the SRAM: it tries the four nets of the tree within 160 um whose arrival with one delay
    cell comes nearest the aim, each by its wire alone and through each delay cell (BUFx2 to BUFx4,
    HB1 to HB4, BUFx4f and BUFx6f SLVT), the cell placed beside the SRAM or beside the net's driver, and
    keeps the pairing whose arrival at the buffer's input lies nearest the aim within 10 ps, with no more
    than 45 ps of slew. Where none does, the stage stops with an error that names the SRAM, its best feed
    and that feed's estimate. In the derivative's first full pass the script took a feed 29 ps past the
    aim for one sweep-log SRAM and went on; its clock pin came to 423.4 ps at SS.
12. ``rec_clk`` is driven by ``rec_clk_driver``, a BUFx24 SLVT beside the pin, hung as a branch on the
    ``clk_log`` leaf net nearest the pin, and nothing else hangs on the port's net. A feed behind a clock
    gate would stop ``rec_clk`` while that gate's registers are idle.
13. Every buffer and clock gate of the trees whose loads see more than 45 ps at SS is sized up its ladder
    (BUFx4f to BUFx24 SLVT, ICGx4 to ICGx8DC), and a net that the strongest cell cannot drive within that
    aim has its loads split between two BUFx16f buffers placed amid each half. This waits for the trees from
    the roots, which set the input slew of every gate.
14. The three synchronous trees are balanced at their registers. The mean arrival of each tree is measured
    at the slow corner over an even sample of about 600 registers, and cells are added at the root of the
    earliest tree until the means lie within 8 ps, each one only if every net at the root stays within
    45 ps. ``clk_samp`` has the tighter insertion limit, so it is raised no further than 350 ps less its own
    spread and a margin of 15 ps. The sample is drawn from a list that holds the SRAM clock pins too, since
    the timer does not mark the kit's SRAMs as macros; those pins are skipped. In the derivative's first
    pass the sample took a delay-line SRAM pin, 33 ps after the ``clk_samp`` registers, as the tree's
    spread, so ``clk_samp`` was held 30 ps low and its crossings reached 74 and 85 ps. Skipping them leaves
    release 1.2's sample, which held no SRAM pin, as it was.
15. An SRAM whose clock pins now pass its clock's insertion limit less the clock check's 10 ps margin
    (340 ps for ``clk_samp``, 410 ps for ``clk_dec`` and ``clk_log``, at the placement estimate, which
    read the derivative's delay-line SRAMs 5 ps later than the routed extraction) is fed again as in
    step 11, aimed so that its pins come to the mean of the tree's registers. Legalization can move a leaf buffer away from its SRAM, and step 13 can
    then split its net, both after the feed was chosen.

The constraints are then read again against the built tree, so that the port budgets count from the mean
register arrival, and setup and hold are repaired in all four scenes. Last, ``det_strobe`` and the scan
outputs on ``clk_samp`` get delay cells ahead of their port buffers until their output hold in scan shift at
FF is 15 ps clear of the mean arrival of the shift clock's registers. The script counts that hold itself,
because the router's timer takes the reference register's arrival with a common-path credit of its own and
reads these ports about 15 ps better than sign-off does. Last, where a clock gate's SE pin sees more than
240 ps at SS in scan shift, where ``scan_en`` switches (three quarters of the kit's 320 ps limit, since
routing adds to it), ``scan_en`` is repaired again: the clock-gate copies of step 8 hang loads far from the
``scan_en`` tree that step 7 built. In the derivative the copies of the layer buffer's gate ended with
324 ps at their SE pins at the tree stage's estimate, and sign-off read 322.4 ps against 320 ps; in
``sswd`` they see 130 ps and nothing is repaired.

Clock slew and insertion margin
-------------------------------

The kit's register clock pins are characterized for input slews of 5 to 320 ps, and the SRAM models for
9 to 227 ps, so neither bounds the slew of a tree, which lies at the low end of both ranges. The bound is
set by the edges the block hands to its sinks. The sign-off command holds register clock pins to 60 ps at
the typical corner, and on these trees the slews at SS are 1.1 to 1.35 times those at TT. Both modes'
constraints therefore set ``set_max_transition 60 -clock_path [all_clocks]``, and the trees are built to
meet it at every corner, SS included, which keeps every clock pin at 46 ps or less at TT. The tree builder reads that limit and aims its leaves
at 46.2 ps, where without it it aimed at 33.4 ps from the libraries' pace. The flow's own sizing aims every
net of the trees at 45 ps, 15 ps inside the limit, since in release 1.1 routing added about 10 ps to the
register pins over the tree builder's aim (33.4 ps aimed, 43.0 ps routed at SS).

The clock check and the ECO stage read the flow's extraction, and sign-off
extracts its own parasitics. On release 4.1's layout of ``sswd_compact``,
sign-off's SS parasitics put the slews of the clock pins at 0.97 times the
flow's on average and at up to 1.114 times at a single pin; its worst tree
buffer input read 61.7 ps there, over the limit, where the flow read 59.5 ps.
Both therefore hold every clock pin 12% inside the limit, at 52.8 ps at
every corner. The ECO stage (``flow/eco.tcl``) gives each clock net whose
loads exceed 52.8 ps at SS a repeater, a ``BUFx12f`` SLVT buffer that drives
those loads alone, placed midway between the driver and them, with the driver
net's routing rule and on M5 to M7. It places and routes the edit and times
the design again before the last timing repair, so that repair sees the
repeater's delay.

Every register and SRAM clock pin is held 10 ps inside its clock's insertion limit at SS (340 ps for
``clk_samp``, 410 ps for ``clk_dec`` and ``clk_log``). The SRAMs' timing views are typical only, and the
clock check reads the flow's extraction, where the sign-off reads its own parasitics. On the 1.2 layout
the sign-off's SS parasitics moved the latest register arrivals by up to 6.3 ps (``pclk``) and 2.9 ps
(``clk_log``) against the flow's; the margin covers that, and it equals the hold uncertainty that the
constraints reserve on every clock. In release 1.1 the delay-line SRAMs sat
0.5 ps inside the ``clk_samp`` limit.

Routing and finish
------------------

Signals are routed on M2 to M7 and clock trunks on M5 to M7. M1 carries the cell pins and rails, and M8
and M9 carry the power grid. ``flow/route.tcl`` stops after global routing if any overflow is left, and saves
``route_failed.odb`` for the congestion map, because detailed routing of an overflowed design does not
converge. After timing repair on the global routes and antenna checks, detailed routing runs, followed by
timing repair on extracted wires, which reroutes what it changes. ``flow/eco.tcl`` first gives clock
loads over 52.8 ps a repeater (Clock slew and insertion margin), then repeats that repair with
margins for what sign-off reads worse than the flow's extraction (5 ps setup, 10 ps hold), on sign-off's
parasitics when ``ECO_PARASITICS`` names the ``parasitics`` folder of a run (SS.spef, FF.spef).

``flow/finish.tcl`` fills the rows with filler cells of all three flavours. Decap cells are not used after
routing, since their M1 can break spacing to the wires. The database and DEF are written before extraction,
and the GDS is merged with the kit's cell layouts by KLayout (``flow/gds_merge.py``). The SRAM macros have
no layout in the kit and stay black boxes in the GDS.

Earlier releases
----------------

Release 1.1 added ``rec_clk_driver`` to the routed 1.0 layout by ECO, and its bench change lived in a patch
applied to a copy of the bench. The head builds neither: the tree script now creates the driver itself
and the bench holds the change. Each earlier release is rebuilt from its own commit (README, Releases).
Release 2.1 is again an ECO, which make runs on the routed databases of releases 1.2 and 2.0 that
the head rebuilds (chapter *Release 2.1*).

.. include:: plan_views.rst

Own checks
----------

Sign-off judges timing, layout and the decks. These scripts cover the targets that it does not measure.
Each fails when its figure is over the limit, and ``make backend-checks`` runs them all.

==========================  ======================================  ===============================================
Target                      Script and make target                  What it reads
==========================  ======================================  ===============================================
Clock slew at every pin,    ``scripts/check_clocks.tcl``,           final netlist, SPEF (``CHECK_SPEF``, default the
60 ps, 12% inside; skew     ``make check-clocks``                   flow's extraction; sign-off's may be given), the
within each domain and at                                           mode's SDC, the corner's Liberty
crossings,
70 ps; insertion 350 / 420
ps, 10 ps inside at SS;
shift output hold from the
mean arrival
SLVT share, 25%             ``scripts/check_vt_share.py``,          final DEF
                            ``make check-vt``
Scan shift through every    ``scripts/scan_chains.py``,             final netlist, cell Liberty
chain                       ``scripts/scan_shift_tb.sv``,
                            ``make check-scan``
No unknown control output   ``scripts/reset_check_tb.v``,           final netlist, the kit's cell models, the
after reset                 ``make check-reset``                    macro models in ``tb/macros``
Load steps of 10 to 100 fF  ``scripts/rec_clk_load.tcl``,           final netlist, the flow's extraction, the
on ``rec_clk``, with the    ``make check-rec-clk``                  mode's SDC, the corner's Liberty, the load
slew at the pin held to                                             limit (``flow/rec_clk_limit.tcl``)
60 ps up to the 60 fF load
limit
==========================  ======================================  ===============================================

The clock check runs once for each mode (func, shift) and corner (slow, typical, fast), one corner a
session. A register's arrival is the midpoint of its early and late arrival, and skew is the spread of these
over all registers of a domain, which is stricter than skew between registers joined by a path. The
registers of a crossing are the start and end points of the worst path to each endpoint of that clock
pair. The divider flops sit at the root and are no sinks of the tree. The check frees ``scan_en`` for the clock
paths, because the timer passes no rising edge through a kit clock gate whose SE is held at 1, and would
lose every gated register in shift mode; the clock network itself depends on ``test_mode`` alone. Insertion
delay is the latest register arrival from the ``clk_samp`` port, held 10 ps inside the limit at SS. Each
SRAM clock pin is a sink of its domain: its insertion is held to the same limit and margin, and the spread
of the domain's registers and SRAM pins together to the skew limit.

Every skew item (within each domain, at the registers of each crossing, and the SRAM pins against their
domain's registers) is held 10 ps inside the requirements' 80 ps, at 70 ps, at every corner, as the
insertion items are held inside theirs. The check reads the flow's extraction, and the sign-off's SS
parasitics moved the latest arrivals of release 1.2 by up to 6.3 ps against it, so an item that meets
80 ps by less than that on the flow's figures is not met. With 80 ps, the derivative's first full pass
passed its clk_log to clk_samp crossing in func at SS by 0.8 ps; with 70 ps it fails there and at its
clk_samp to clk_dec crossing (74.2 ps in shift), as run on that layout (``runs/sswd42_closure.rst``).

The clock slew limit is read from the mode's constraints, and the check fails if they set none. It holds
every pin 12% inside that limit, at 52.8 ps, because sign-off's parasitics read clock slews up to 11.4%
higher than the flow's extraction (Clock slew and insertion margin). Every pin
that the timer counts in the clock network is read at its worst rise or fall slew: the root and divider
cells, the tree buffers and clock gates, ``rec_clk_driver``, the register and SRAM clock pins and the clock
ports. The log gives the worst pin of each kind and the count of cells that drive the clock network.

Output hold of ``det_strobe`` and the scan outputs is judged from the mean arrival of the port budget's
reference register, as the budget is written: the sign-off's slack, less the difference between that
register's mean and early arrival. It is read before the divided trees get names of their own in scan
shift, and it must not be negative in any mode or corner.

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

Load on ``rec_clk``
~~~~~~~~~~~~~~~~~~~

The load check times the final layout in each mode at SS and FF, one session each, and steps the load on
``rec_clk`` through 10, 25, 50 and 100 fF and the load limit below. At each step it reads every clk_log
register and SRAM clock pin, the slew at the pin, and the setup and hold of the record port at the pin. The
SPEF is read again after each step, because the timer passes a new port load into an annotated net only
then. Over the whole range no clk_log sink may move by more than 1 ps from its arrival at 10 fF, no SRAM
clock pin may pass clk_log's 420 ps insertion limit, and every record port slack must be positive. The slew
at the pin is held to the clock slew limit of the mode's constraints at every step up to the load limit,
the limit itself included. Above the limit the slew is printed as not judged. Last, the check searches for
the load, to 0.1 fF, at which the slew at the pin reaches the clock slew limit. ``LOAD_LIMIT`` sets another
limit for a trial.

``rec_clk_driver`` is a BUFx24 SLVT, the strongest buffer of the kit. Its own slow table gives 62 ps into
92 fF, so no driver holds the pin to 60 ps over the port's whole 10 to 100 fF range. The block therefore
sets a maximum load of 60 fF on ``rec_clk``, beyond the pin's own capacitance. It is derived from the load
up to which the slew stays within 60 ps at SS, the binding corner, in both builds:

.. list-table::
   :header-rows: 1

   * - Build
     - Layout
     - Slew at 60 fF, SS / FF
     - 60 ps holds up to, SS / FF
   * - ``sswd``
     - release 1.2
     - 48.4 / 33.9 ps
     - 70.8 / 102.0 fF
   * - ``sswd42``
     - first full pass
     - 52.2 / 37.4 ps
     - 70.3 / 101.0 fF
   * - ``sswd42``
     - release 2.0
     - 48.2 / 33.8 ps
     - 71.2 / 102.7 fF

The limit lies 10.3 fF, or 15%, under the lower of the two loads. Near that load the slew at SS rises by
about 0.8 ps a femtofarad, so the margin is about 8 ps of slew. It covers the following.

- Extraction. The check reads the flow's extraction, and sign-off extracts again. On the first full pass of
  ``sswd42`` the pin holds 60 ps up to 70.0 fF with the sign-off's parasitics, 0.3 fF less.
- The next layout of ``sswd42``. Its driver may move a few micrometres and hang on another leaf net. The
  net from the driver to the pin holds 0.15 fF in ``sswd`` and 0.31 fF in ``sswd42``, so a move of a few
  micrometres adds well under 1 fF. The driver's input slew matters more, and the two layouts, whose leaves
  differ, hold 60 ps up to loads 0.5 fF apart. The derivative's release layout, with its clk_log tree
  rebuilt, holds 60 ps up to 71.2 fF, 0.9 fF more than its first pass.

A chip whose ``rec_clk`` loads come to more than 60 fF must put a buffer of its own near the pin and drive
them from it. That buffer belongs to the chip's ``rec_clk`` tree, and its delay counts in the chip's
balancing of ``rec_clk`` against its own timing derived from clk_log, since the record port's budgets count
from the edge at the pin.

The limit stands once, in ``flow/rec_clk_limit.tcl``. The views step writes it into every timing model as
the ``max_capacitance`` of ``rec_clk`` (Hand-off views), and the load check and the view check read it from
there.

Measured results
----------------

The figures below come from the clean sign-off run of release 1.2 (run record *Release 1.2: clock trees
rebuilt to a clock slew limit*), on the routed layout with the sign-off command's parasitics for the slack
and the drop and the flow's extraction for the own checks, at the slow corner unless a corner is named.

=====================================  ==================  ==============================================
Target                                 Limit               Measured
=====================================  ==================  ==============================================
Clock slew, every pin, every corner    60 ps               52.1 ps (tree, SS); 47.1 ps (register pin),
                                                           39.2 ps (SRAM pin)
Insertion delay, clk_samp              340 ps at SS        322 ps (functional), 321 ps (shift)
Insertion delay, clk_dec / clk_log     410 ps at SS        375 / 358 ps
SRAM clock pins, insertion             340 / 410 / 410 ps  327.7 / 381.8 / 344.6 ps (clk_samp, clk_dec,
                                                           clk_log)
Skew within a domain                   70 ps               38 ps (clk_dec), 45 ps with its SRAM pins
Skew at the registers of a crossing    70 ps               49 ps (clk_log to clk_samp, shift)
Shift output hold from the mean, FF    0                   +17.4 ps (``det_strobe``), +9.7 ps (scan)
SLVT share of cells                    25%                 5.4%
Setup slack (sign-off)                 0                   +45 ps (functional), +4.49 ns (shift)
Hold slack (sign-off)                  0                   +7.5 ps (functional and shift, FF)
Static IR drop (sign-off, from bumps)  2%                  1.42% VDD, 0.96% VSS
Scan shift, 16 chains                  every bit           17,950 flops, no wrong bit
Unknown control outputs after reset    none                none
Views read back, ``make check-views``  8 ps + 1%           every model within its tolerance
Load on ``rec_clk``, 10 to 100 fF      1 ps move, slack    no move, SRAM clock pins at 348.0 ps at most,
                                       > 0, SRAM pins      least slack +33.3 ps (output hold, FF, 100 fF)
                                       420 ps
Slew at ``rec_clk``, 10 to 60 fF       60 ps               48.4 ps at 60 fF (SS), 60 ps holds to 70.8 fF
                                                           (run record *A load limit for rec_clk*)
=====================================  ==================  ==============================================
