Integration notes
=================

SSWD is a hard block with its own clock dividers, reset synchronizers and
power grid. You place four copies in the modem, one per antenna array. This
page says what you connect, what you must provide, and which views you get.
Figures that come from a layout name the run that made them.

.. include:: integration_views.rst

Release 2.1
-----------

Release 2.1 adds a read-only ``ID`` register at APB offset 0x018 to both
builds, by an ECO on each released layout (interface specification, Register
map). Take the views of the release that your chip uses:

.. list-table::
   :header-rows: 1

   * - Build
     - Release
     - Views
     - A read of 0x018
   * - ``sswd``
     - 2.1, release 1.2's layout with the ECO
     - ``build/sswd-id/views/``
     - 0x0004_1521
   * - ``sswd42``
     - 2.1, release 2.0's layout with the ECO
     - ``build/sswd42-id/views/``
     - 0x0008_2A21
   * - ``sswd``
     - 1.2
     - ``build/sswd/views/``
     - ends with ``pslverr`` high
   * - ``sswd42``
     - 2.0
     - ``build/sswd42/views/``
     - ends with ``pslverr`` high

The release 2.1 views are the current ones. The release 1.2 and 2.0 views
stay for chips that keep those releases. The ECO's sign-off holds the ports,
pins, pin order, outline, the placement of every released cell and the clock
tree to the released layout, so a chip floorplan made for release 1.2 takes
``sswd``'s release 2.1 views as they are, and one made for release 2.0 takes
``sswd42``'s. The new logic is on pclk only, on the paths from the APB inputs
into the APB unit's registers. The figures on this page are those of the
release layouts. The ECO layouts' figures are in run record *Release 2.1*.

Your software can read ``ID`` at any time after ``presetn``, also while the
core is in reset. Bits 15:8 give the decoder's lane count and bits 19:16 the
highest iteration cap that the decoder applies to ``ITER_CAP``. Bits 7:0
give the layout revision, 0x21 in both builds.

A later revision of either layout may be a metal-only change. Each revision
bit is driven by a tie cell of its own, with a spare tie cell of the other
value beside it, so the new revision value is set by rewiring bits to their
spare cells on the metal and via layers only. Such a revision keeps every
cell, its placement and the fill, so your chip keeps its base masks and
takes new metal and via masks from the revision's GDS, with the views of
that revision in place of release 2.1's. Its sign-off holds the base layers
to the release 2.1 layout. The specification, chapter *Release 2.1*, gives
the procedure.

Release 3.0: sswd_compact
-------------------------

``sswd_compact`` is the 21-lane block of release 2.1, with the same function
and register map as ``sswd-id``, laid out again in a smaller outline. It is a
new layout, not an ECO, so it has base masks of its own. Your chip takes one
21-lane build or the other, ``sswd-id`` or ``sswd_compact``, never both in
one library.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sswd_compact``
     - ``sswd-id``
   * - Die
     - 186.678 x 125.280 um (23,387.0 um2)
     - 200.988 x 134.730 um (27,079.1 um2)
   * - Core
     - 184.518 x 123.120 um
     - 198.828 x 132.570 um
   * - Starting utilization
     - 65%
     - 56%
   * - A read of ``ID`` (0x018)
     - 0x0004_1530
     - 0x0004_1521
   * - Views
     - ``build/sswd_compact/views/``
     - ``build/sswd-id/views/``

The requirements give the block a starting utilization of 56%, and ``sswd``
and ``sswd42`` keep it. ``sswd_compact`` departs from that figure on purpose,
to cut the die area of each of the modem's four instances by 13.6%, and it
meets every target of the requirements. Its outline was fixed from its own
synthesized netlist before its first layout (specification, chapter
*sswd_compact (release 3.0)*).

Every pin is on the same edge and in the same order along it as in ``sswd``,
on the same layer. Each pin sits at the same share of its edge
(``flow/pin_order.txt``), on the nearest free track, so its position scales
with the edge's length: a pin at 40% of the east edge is about 50.1 um from
the die's south-east corner instead of 53.9 um. The block is therefore not a
footprint drop-in for ``sswd``, and a chip floorplan made for ``sswd`` must be
changed for it. The ports, the clocks, the resets, the test mode, the port
budgets and the load limit of 60 fF on ``rec_clk`` are those of ``sswd``.

Your software tells the layouts apart by ``ID``: bits 15:8 and 19:16 read 21
lanes and a highest cap of 4 in both, and the revision in bits 7:0 reads 0x30,
since the base layers were laid out again (interface specification, Register
map).

The views are written under the same names as ``sswd``'s, with
``sswd_compact`` in place of ``sswd`` in every file name
(``sswd_compact.lef``, ``sswd_compact_func_slow.lib`` and so on). Keep them in
a library of their own.

The folder holds ``sswd_compact.gds``, ``.lef``, ``.v``, ``.spef`` and
``.def``, a Liberty model for each mode and corner
(``sswd_compact_func_slow.lib`` to ``sswd_compact_shift_fast.lib``) and the
constraints of each mode (``sswd_compact_func.sdc``, ``sswd_compact_shift.sdc``).
Inside them the cell is named ``sswd``, as in every build, which is why a
library holds one build or the other.

Run record *Worst paths of sswd_compact* gives the worst paths of every
clock, the hold paths and the paths between the bypassed trees in scan shift.
At SS the worst setup slack is +94.5 ps in the functional mode and 4,429.5 ps
in scan shift. The worst hold slack is +4.9 ps at FF in both modes, at a
write-data pin of a posterior SRAM, and it is an estimate, since the SRAM
views are typical only. Run record *Exception and crossing counts of
sswd_compact* gives what the 13 exceptions reach: 39,200 endpoints summed
over the path exceptions, with 92,510 endpoints timed for setup in the two
modes, exactly as in ``sswd``. The crossing note of ``sswd_compact`` is the
section Crossings of sswd_compact below.

At the bench's workload (functional mode, TT) the block draws 60.3 mW, against
``sswd``'s 60.4 mW: the macros 42.6 mW (decoder SRAMs 31.3, correlator SRAMs
6.3, log SRAMs 5.0), the correlator 9.5, the front end 2.2, the clock network
3.9, the despreader 0.8, the decoder's logic 0.9, and everything else under
0.5 mW; these are estimates, since the macros' power is assumed. The same
power on 13.6% less area is 16% denser. Fed from the chip's bumps (16 um pads
on a 25 um checkerboard centred on the die, each net's bumps 50 um apart: 18
for VDD and 17 for VSS over this die), the static drop is 1.44% on VDD and
1.43% on VSS, both at a posterior SRAM in the middle of the west column,
inside the block's 1.75% share of the 2% budget. The grid's straps keep
``sswd``'s widths and pitches.

Clock quality at SS on the release layout: the worst slew at a register clock
pin is 46.9 ps and at an SRAM clock pin 40.4 ps; the worst anywhere in the
trees is 55.1 ps, at the leaf buffer of the north-east log SRAM's feed, under
the 60 ps limit. Insertion at the registers is 328.0 / 384.7 / 351.9 ps for
clk_samp / clk_dec / clk_log (limits 340 / 410 / 410 ps) and at the SRAM
clock pins 329.0 / 367.0 / 370.4 ps. The skew within clk_dec is 59.7 ps
(``sswd``: 38.4 ps) and at the registers of any crossing at most 42.1 ps,
under 70 ps. The slew at ``rec_clk`` with 60 fF on the pin is 54.3 ps at SS, and the 60 ps limit holds to 67.7 fF.
In scan shift at FF, ``det_strobe`` holds 13.2 ps and the scan outputs at
least 20.5 ps from the mean arrival.

Release 4.0: sswd_lp
--------------------

``sswd_lp`` is ``sswd_compact`` with the correlator's datapath behind a clock
gate for the part of each PPDU in which the correlator's control reads
nothing of it, from the cycle that loads the carrier offset to the re-arm
(specification, chapter *sswd_lp*). It has the same function at the ports,
cycle for cycle, the same register map, and the same outline, macros, pins
and pin order. Your chip takes it in place of ``sswd_compact`` with no change
to the floorplan, the pin connections, the constraints or the software. It is
a new layout with base masks of its own, so a library holds one build or the
other.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sswd_lp``
     - ``sswd_compact``
   * - Die
     - 186.678 x 125.280 um, the same abstract
     - 186.678 x 125.280 um
   * - A read of ``ID`` (0x018)
     - 0x0004_1540
     - 0x0004_1530
   * - Power at the workload (functional mode, TT)
     - 55.2 mW
     - 60.3 mW
   * - Views
     - ``build/sswd_lp/views/``
     - ``build/sswd_compact/views/``

``make compare-lef CONFIG=sswd_lp`` compares the die size, the pin names and
every port shape of the two abstracts (obstructions are not compared). Run on
the views of this layout and on ``sswd_compact``'s, whose LEF is byte for
byte that of release 3.0's clean run, it reports::

    compare_lef: build/sswd_compact/views/sswd_compact.lef and build/sswd_lp/views/sswd_lp.lef: size 186.678 BY 125.28 against 186.678 BY 125.28, 234 and 234 pins, 922 port shapes in the first; 0 missing, 0 extra, 0 changed
    compare_lef: PASS

``ID`` reads 21 lanes in bits 15:8 and a highest cap of 4 in bits 19:16, as
in ``sswd_compact``. The revision in bits 7:0 reads 0x40, since the netlist
and the base layers are new (interface specification, Register map). Nothing
else at the ports differs.

The views are written under ``sswd_compact``'s names with ``sswd_lp`` in
place of ``sswd_compact`` in every file name: ``sswd_lp.gds``, ``.lef``,
``.v``, ``.spef`` and ``.def``, a Liberty model for each mode and corner
(``sswd_lp_func_slow.lib`` to ``sswd_lp_shift_fast.lib``) and the constraints
of each mode (``sswd_lp_func.sdc``, ``sswd_lp_shift.sdc``). Inside them the
cell is named ``sswd``, as in every build.

The figures below come from the release layout of ``sswd_lp`` from the clean
``make signoff`` of 351e97f (DEF sha256 ``86f367ae...``, the layout of pass 5
in its run record), its sign-off (SIGNOFF PASS, 29 checks passed) and the
reports and own checks of that run.

In scan shift ``scan_en`` opens the correlator's gate at its test input, so
every register behind it shifts with its chain at each shift clock, as behind
the decoder's gates. The gate is also open while the clk_samp domain's reset
is asserted, so a reset reaches every gated register, also when it comes
while the gate is closed. In capture, with ``scan_en`` at 0, the gate is
open while ``rst_n`` is low and otherwise follows the enable register
``datapath_idle``, which is on a scan chain, so the pattern that you load
decides whether the gated registers take the capture pulse. ``test_mode`` is
not part of the enable.

Run record *Worst paths of sswd_lp* gives the worst paths of every clock,
the hold paths and the paths between the bypassed trees in scan shift. At SS
the worst setup slack is +28.0 ps in the functional mode, in the despreader
(``mul_x[3]`` into ``product_low[11]``), and +4,381.1 ps in scan shift. The
worst hold slack is +7.5 ps at FF in both modes, the clock divider's own
toggle (``u_clocks.divide_by_2`` into itself). The posterior SRAMs' write
data, the least hold slack of ``sswd_compact`` at +4.9 ps, keeps at least
+20.3 ps at FF, an estimate since the SRAM views are typical only. The
datapath gates' enables meet setup by 324.1 ps at SS and hold by 129.2 ps at
FF (``make gate-check``). Run record *Exception and crossing counts of
sswd_lp* gives what the 13 exceptions reach: 39,236 endpoints summed over the
path exceptions, with 92,539 endpoints timed for setup in the two modes. The
endpoints added against ``sswd_compact`` are the pins of the eight gate cells
and of ``datapath_idle``. The crossing note of ``sswd_lp`` is the section
Crossings of sswd_lp below.

At the bench's workload the block draws 55.2 mW, 5.1 mW less than
``sswd_compact``, under the 56.5 mW goal of the build's sign-off limits.
These are estimates, since the macros' power is assumed. By unit, from
``make power-units`` on both sign-off runs (``sswd_compact`` from release
3.0's clean run):

.. list-table::
   :header-rows: 1

   * - Unit
     - ``sswd_lp`` (mW)
     - ``sswd_compact`` (mW)
   * - Correlator (``u_correlator``)
     - 4.871
     - 9.458
   * - Clock network
     - 3.615
     - 3.919
   * - Front end (``u_frontend``)
     - 2.140
     - 2.156
   * - Despreader (``u_despreader``)
     - 0.736
     - 0.765
   * - Decoder logic (``u_decoder``)
     - 0.906
     - 0.904
   * - Repair, hold and port buffers, top-level gates
     - 0.241
     - 0.405
   * - Field unit, APB, clocks and resets
     - 0.117
     - 0.119
   * - Macros (20), assumed power and leakage
     - 42.596
     - 42.619
   * - Total
     - 55.222
     - 60.346

``make power-gated CONFIG=sswd_lp`` splits the correlator and the clock
network into the part behind the gates and the free part. It traces the
registers behind the gates in the routed netlist, finds the same registers
by name in ``sswd_compact``, and places each logic cell of the correlator by
the registers that it feeds:

.. list-table::
   :header-rows: 1

   * - Part
     - ``sswd_lp`` (mW)
     - ``sswd_compact`` (mW)
   * - Correlator registers behind the gates (3,162)
     - 3.394
     - 7.204
   * - Correlator logic that feeds only those registers
     - 0.639
     - 1.366
   * - Correlator registers on the free clock (374 and 373)
     - 0.629
     - 0.630
   * - Other correlator logic
     - 0.209
     - 0.258
   * - Clock network behind the gates, the eight gates included
     - 1.168
     - 1.273
   * - Clock network, the rest
     - 2.447
     - 2.646

The gates are closed for 54.6% of the workload's clk_samp edges. They hold
3,162 of the correlator's 3,536 registers, 67.9% of the registers on
clk_samp. The gated registers' power falls by 3.81 mW and their logic's by
0.73 mW, so the correlator draws 4.59 mW less. The clock network draws
0.30 mW less, 0.105 mW of it behind the gates, where ``sswd_compact``'s row
counts only the 61 buffers whose sinks are all gated registers. Stage 1's
adders and the lane comparisons go on switching while the gate is closed,
since they take the front-end samples and ``theta`` from the free clock.

Fed from the same bumps as ``sswd_compact``, the static drop is 1.43% on VDD
(10.0 mV) and 1.42% on VSS (9.97 mV), both at the posterior SRAM
``u_decoder.g_post[1]`` (55.4, 65.8 um), inside the block's 1.75% share of
the 2% budget.

Clock quality at SS on this layout, from the own clock check of the release
run, which passes in both modes at SS, TT and FF: the worst slew at a
register clock pin is 44.9 ps, at an SRAM clock pin 40.5 ps, at a clock gate
43.8 ps and anywhere in the trees 50.9 ps, at the input of a decoder leaf
buffer (``clkbuf_leaf_7_u_decoder__13160_``). The ``pclk`` port drives one
root buffer, as in ``sswd_compact``, and sees 26.3 ps. The layout of 426cd91
had put a copy of that buffer on the port net, 75.1 ps at the pin and over
the 60 ps limit, and the clock-tree stage no longer copies a driver whose
input a port drives (run record *sswd_lp*, pass 5). In the functional mode
the insertion at the registers is 324.7 / 350.2 / 347.9 ps for clk_samp /
clk_dec / clk_log (limits 340 / 410 / 410 ps) and at the SRAM clock pins
319.2 / 344.5 / 364.2 ps. The skew within clk_dec is 34.0 ps
(``sswd_compact``: 59.7 ps), with its SRAM clock pins at 329.0 to 344.5 ps,
and at the registers of any crossing at most 37.7 ps (from clk_log into
clk_samp, in scan shift), under 70 ps. The slew at ``rec_clk`` with 60 fF on the pin is 49.0 ps at SS, and
the 60 ps limit holds to 76.0 fF in both modes. In scan shift at FF,
``det_strobe`` holds 14.6 ps and the scan outputs at least 30.5 ps from the
mean arrival.

Clocks
------

Drive ``clk_samp`` from the AFE sampling PLL at 1173.3 MHz on the west edge.
The block divides it by two and by four itself. ``rec_clk`` is the
divide-by-4 clock, forwarded on the east edge by a buffer of its own. Load it
with at most 60 fF beyond the pin, your wire and every input on it included
(interface specification, Ports). Sample ``rec_valid`` and ``rec_data`` on its
rising edge and return ``rec_ready`` on it. ``pclk`` is the
chip control bus clock at 100 MHz and may have any phase and frequency
relation to clk_samp. None of these clocks stops during a reset.

Clock quality
-------------

The constraints reserve an uncertainty on every clock, and your clocks must
stay inside it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Setup / hold uncertainty
     - What it must cover
   * - ``clk_samp``
     - 25 / 10 ps
     - Cycle-to-cycle jitter of the AFE PLL at the west pin
   * - clk_dec, clk_log
     - 50 / 10 ps and 100 / 10 ps
     - The divided clocks' jitter, which is clk_samp's over two and four
       periods
   * - ``rec_clk``
     - 100 / 10 ps
     - The MAC's sampling of the forwarded clock
   * - ``pclk``
     - 300 / 10 ps
     - Jitter of the control bus clock

The clock trees are built inside the block. Drive ``clk_samp`` with a slew
no worse than the constraints' driving cell (a BUFx4 of the kit) into the
pin, and keep its duty cycle near 50%, since the dividers and the tree are
timed at a 50% duty cycle. Both modes' constraints limit the slew on clock
paths to 60 ps, and every pin of the block's trees meets it at every corner:
at SS the worst register clock pin sees 47.1 ps and the worst SRAM clock pin
39.2 ps (release 1.2, same run record). The ``rec_clk`` pin itself meets it
up to its load limit of 60 fF in both modes, where it sees 48.4 ps at SS on
``sswd`` and 52.2 ps on ``sswd42``. It stays within 60 ps up to 70.8 fF at SS
on ``sswd`` and 70.3 fF on ``sswd42``, and beyond 100 fF at FF, so the limit
keeps at least 10.3 fF in hand (load check of the release 1.2 layout and of
the derivative's first full pass, run record *A load limit for rec_clk*). If your ``rec_clk`` loads come to more
than 60 fF, put a buffer of your own near the pin and drive them from it.
Its delay is then part of your ``rec_clk`` tree. The record port's budgets
count from the edge at the pin, so count that delay into the insertion of
your ``rec_clk`` tree when you balance it against your own clocks.

Power
-----

The block's supply pins are VDD and VSS on M9, one strap every 1.6 um across
the die. The static IR drop limit of 2% per rail covers the block and the chip
grid above it together, since their drops add.

.. list-table::
   :header-rows: 1

   * - Item
     - What the block assumes
   * - Bump array
     - 16 um bumps on a 25 um checkerboard centred on the die, VDD and VSS
       alternating, so that each net's bumps stand 50 um apart along x and y
       and land on the M9 straps under them
   * - Budget split
     - 1.75% of the supply for the block's own grid, from the bump's landing
       on M9 to the cells; 0.25% for the bump and its vias
   * - Block's drop
     - 1.42% on VDD and 0.96% on VSS at the workload (release 1.2 sign-off)
   * - Power at the workload
     - 60.4 mW, of which 42.6 mW is the macros' assumed power and 4.0 mW the
       clock trees' (same run)

The power is an estimate. The macros have typical-only timing views and
no power model of their own, so each is counted at an assumed power. The
requirements give 3 mW for a delay-line macro, 2 mW for a decoder macro and
0.5 mW for a sweep-log macro. The sign-off limits set the power by macro
type, and the delay lines and the decoder share both register-file types, so
every register file is counted at 3 mW. The figure is therefore about 10 mW
above the requirements' assumption, and the drop is pessimistic to match. If your bump array
differs, rerun the drop from your bump positions, because the M9 straps are
thin and most of the drop is where a bump's current spreads along them.

On the derivative ``sswd42`` the sign-off run of its release layout gives a
drop of 1.47% on VDD and 0.99% on VSS, and 61.3 mW at the workload, 0.9 mW
more than ``sswd``. The decoder's logic draws 1.2 mW of the total and the clock
network 4.2 mW. Run record *sswd42 hand-off* gives the power of each unit for
both builds.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and may be asserted
and released independently. The block synchronizes the release itself, and
the APB side also takes the assertion of ``rst_n`` through a synchronizer on
pclk, so it sees the core reset from the third pclk edge after ``rst_n``
falls to the fourth after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks during reset
   * - ``rst_n``
     - 40 ns
     - ``clk_samp`` and ``pclk`` running
   * - ``presetn``
     - 30 ns
     - ``pclk`` and ``clk_samp`` running

The minimum lengths come from the two handshakes between pclk and clk_log at
a 10 ns pclk (interface specification, Resets). With a slower pclk they are
four pclk periods for ``rst_n`` and three for ``presetn``. ``rec_clk`` keeps
running through both.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``clk_samp``
and ``pclk`` at 100 MHz. The bypass multiplexers then give ``clk_samp`` to all
three trees, and the reset synchronizers are bypassed, so the tester drives
``rst_n`` and ``presetn`` directly. In capture, hold ``test_mode`` at 1 and
``scan_en`` at 0 for the capture pulses. The kit's scan flip-flop has only an
inverted output, so every chain inverts at each stage.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock in shift
     - Flops a chain
   * - 0 to 3
     - ``clk_samp`` (clk_samp tree)
     - 1,162 or 1,163
   * - 4 to 13
     - ``clk_samp`` (clk_dec tree)
     - 1,259 or 1,260
   * - 14
     - ``clk_samp`` (clk_log tree)
     - 536
   * - 15
     - ``pclk``
     - 173

``scan_in[n]`` and ``scan_out[n]`` are on the south edge. A full load takes
1,260 shift cycles. The two divider flops are the only flops off the chains.

The scan outputs and ``det_strobe`` may be strobed from the launching edge as
the port budget is written. Counted from the mean clock arrival of the shift
clock's registers, their output hold in scan shift is at least +9.7 ps at
the fast corner (``scan_out[0]``; ``det_strobe`` +17.4 ps), from the clock
check of release 1.2 (run record *Release 1.2: clock trees rebuilt to a clock
slew limit*).

.. include:: integration_crossings.rst

.. include:: integration_crossings_sswd42.rst

.. include:: integration_crossings_sswd_compact.rst

.. include:: integration_crossings_sswd_lp.rst
