==================
SSWD specification
==================

SSWD receives short SSW PPDUs from one antenna array of an 802.11ay mesh node,
decodes each control-mode codeword and hands one 64-bit record per frame to
the MAC. The modem carries four instances, one per array. The block is one
flat ASAP7 design, ``sswd``, with about 52,000 cells and 20 SRAM macros. This
document is the specification: data flow, clocks, resets, budgets, floorplan
and each unit. The ports, registers and formats are in the interface
specification.

Data flow
=========

Samples enter at the west edge and records leave at the east edge. The units
are placed in that order.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Job
     - Macros
   * - Front end
     - ``u_frontend``
     - clk_samp
     - Input registers, carrier-offset derotation of three samples a cycle
     - none
   * - Correlator
     - ``u_correlator``
     - clk_samp
     - Ga128/Gb128 Golay correlation three samples wide, detection, STF end,
       CEF timing, chip phase, carrier-offset estimate
     - one 64x64 and one 32x46 two-port
   * - Despreader
     - ``u_despreader``
     - clk_samp
     - Ga32 despreading, differential detection, soft bits, SNR
     - none
   * - Decoder
     - ``u_decoder``
     - clk_dec
     - Column collector, layered min-sum over 21 lanes, hard decisions
     - six 64x64 and four 32x46 two-port
   * - Field unit
     - ``u_field``
     - clk_log
     - Descrambling, header check, FCS, field extraction, sweep log, best
       sector, record port
     - eight 256x32 single-port
   * - APB
     - ``u_apb``
     - pclk
     - APB4 slave, configuration, handshakes to clk_log
     - none
   * - Clocks, resets
     - ``u_clocks``, ``u_resets``
     - all
     - Divider, bypass multiplexers, reset synchronizers
     - none

A short SSW PPDU is a control-mode PPDU (IEEE 802.11ad-2012, 21.4): a
6,400-chip STF, a 1,152-chip CEF, then one LDPC codeword of 256 transmitted
bits, each spread over 32 chips. At 1.76 Gchip/s it lasts 15,744 chips, or
8.945 us. The codeword carries the 40-bit control header and the 48-bit short
SSW packet.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
     - Sinks
   * - clk_samp
     - ``clk_samp`` port, west edge
     - 852 ps
     - 25 / 10 ps
     - front end, correlator, despreader, their two macros
   * - clk_dec
     - divide-by-2 of clk_samp
     - 1.704 ns
     - 50 / 10 ps
     - decoder and its ten macros
   * - clk_log
     - divide-by-4 of clk_samp
     - 3.408 ns
     - 100 / 10 ps
     - field unit and its eight macros
   * - rec_clk
     - clk_log forwarded to the east edge
     - 3.408 ns
     - 100 / 10 ps
     - the MAC's side of the record port
   * - pclk
     - ``pclk`` port, east edge
     - 10 ns
     - 300 / 10 ps
     - APB

One free-running 2-bit counter makes both divided clocks. It is clocked by the
root of the clk_samp tree, the output of clk_samp's bypass multiplexer, ahead of
every tree buffer. Its two flip-flops count down, so that clk_dec and clk_log
rise together every fourth clk_samp edge (the common edge). The counter has no
reset. All four of its states are legal, and a core reset must not stop
clk_dec, clk_log or ``rec_clk``: a stopped ``rec_clk`` would leave a record
valid through the reset and could cut the MAC's clock to a runt. The counter
is kept off the scan chains. Because the counter and the phase count below sit
on the same clock net, every simulator reads the counter's old state at an
edge, as the hardware does. With the counter on the port instead, a
zero-delay simulator runs the port's registers first and the tree's after
them, and the phase count came out one cycle off in some simulators.

Each clock passes through a bypass multiplexer (select ``test_mode``). In scan
shift the multiplexers give clk_samp to all three trees. clk_samp goes
through a multiplexer of the same kind, so that all three trees start from the
same cell. The generated clocks are defined on the multiplexer outputs.

The phase count ``samp_phase`` is 0 in the clk_samp cycle that begins at a
common edge, then 1, 2 and 3. clk_dec rises at the start of phases 0 and 2,
clk_log at the start of phase 0. In the clk_dec domain, ``dec_phase`` is 0 in
the cycle that begins at a clk_log edge.

Crossings among the synchronous clocks
--------------------------------------

Every path among clk_samp, clk_dec and clk_log is timed as an ordinary
single-cycle path in both directions. No false path and no multicycle path is
used among them. A register that a slower clock reads changes only at an edge
of its own clock that is not an edge of the reading clock, and holds its value
for the reading clock's whole period:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - The source register loads when
     - It holds for
   * - clk_samp
     - clk_dec
     - ``samp_phase[0]`` is 0
     - 2 clk_samp cycles
   * - clk_samp
     - clk_log
     - ``samp_phase`` is 0
     - 4 clk_samp cycles
   * - clk_dec
     - clk_log
     - ``dec_phase`` is 0
     - 2 clk_dec cycles

So each value is captured by exactly one edge of the slower clock, whatever
the divider's phase. The rule also keeps zero-delay simulation equal to the
hardware, because no data changes at the edge that captures it. A register of
a slower clock read by a faster one needs no rule: the faster side captures
its old value at the shared edge. These registers carry the suffix ``_xd``
(read by clk_dec) or ``_xl`` (read by clk_log).

The clk_samp tree is balanced to the divided trees, which start one flip-flop
later. Skew at the registers of every crossing stays within the
requirements' 80 ps at every corner; the clock check holds it, and every other
skew item, 10 ps inside, at 70 ps (the clock section of the back-end plan). The clock buffers are SLVT rather than the planned LVT, because with
LVT the clk_dec tree reached 424 ps against its 420 ps insertion limit
(``runs/clock_trees.rst``).

pclk is asynchronous. Its crossings are a configuration transfer and a read
handshake, each four-phase with two-flop synchronizers, described with the
APB unit.

Resets
======

``rst_n`` resets the three synchronous domains and ``presetn`` the APB domain.
Each is asserted asynchronously and released through a synchronizer in each
of its domains, two edges of that domain's clock after the input rises. The
copy of ``rst_n`` that the APB unit's pclk side reads (``core_rst_pclk``)
passes two more flops on pclk, because its loads are not reset by it and must
all see it change at one edge. It rises two pclk edges after ``rst_n`` falls
and falls four after ``rst_n`` rises. All other registers use a synchronous
reset, so they map to scan flip-flops. Clock gates are open while their
domain's reset is asserted, except those of the APB unit's configuration
hold, kept log word and returned read words, which no reset may change. In
scan shift the synchronizers are bypassed. What each reset does at the ports,
and its minimum length, is in the interface specification.

Budgets
=======

Decode time
-----------

The rate-3/4 code has 56 non-null blocks of 42x42. The decoder is built with
21 lanes (``LANES`` = 21, the lane count nearest the planned size at trial
synthesis), so one block takes two clk_dec cycles and the iteration cap is
clamped to 4. The 42-lane build, one block a cycle at a cap of 8, does the
same block work in the same time:

.. list-table::
   :header-rows: 1

   * - Part
     - clk_dec cycles
   * - 56 block steps an iteration, 448 in all (4 iterations of 112 cycles
       at 21 lanes, or 8 of 56 at 42)
     - 448
   * - turnaround, at most 96 in all
     - 96
   * - loading the slot and draining the hard decisions, at most
     - 16
   * - total, at most
     - 560 (955 ns)

The decoder section gives the schedule that the RTL uses and its worst case,
which is below this bound.

Record latency
--------------

A record must reach the MAC port within 2.0 us of the PPDU's last sample while
``rec_ready`` is high, so that the MAC can start feedback within the 3 us
SIFS. The budget, with the figures of the unit sections:

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
   * - despreader pipeline and the crossing to clk_dec
     - 30 ns
   * - decoding, at most 560 clk_dec cycles
     - 955 ns
   * - crossing to clk_log and the field unit, to the record port
     - 150 ns
   * - total
     - 1.135 us, leaving 0.865 us

Back-to-back PPDUs
------------------

A PPDU lasts 8.945 us and its codeword decodes in under 1 us, so the decoder
is idle most of the time. Four slots let one codeword fill while another
decodes and a third drains. Records are never lost while ``rec_ready`` stays
high, for any gap between PPDUs, including none.

.. include:: plan_receiver.rst

.. include:: plan_decoder.rst

.. include:: plan_field.rst

.. include:: plan_floorplan.rst

.. include:: plan_backend.rst

.. include:: plan_sswd42.rst

.. include:: plan_compact.rst

.. include:: plan_lp.rst

Test
====

There are two modes. In functional mode all clocks run at speed. In scan
shift mode ``test_mode`` and ``scan_en`` are 1, the bypass multiplexers pass
clk_samp at 100 MHz to all three trees, pclk runs at 100 MHz and the reset
synchronizers are bypassed. The kit's scan flip-flops are swapped in after the
floorplan and stitched by location after the first global placement, in 16
chains, each inside one clock tree, so that no chain needs a lockup latch.
The divider counter and the reset and handshake synchronizers stay off the
chains: the counter makes the clocks that shift the chains, a reset
synchronizer has an asynchronous clear that no scan flip-flop of the kit
offers, and a handshake synchronizer's first stage must not feed anything but
its second. Clock gates take their test enable from ``scan_en``.

Release 2.1
===========

Release 4.1 mends the APB unit and the field unit's read path in the RTL that
every build shares, and lays out all four builds again from the patched copy
(interface specification, *Resets* and *Reading the log*). Since then make
no longer rebuilds the layouts of releases 1.2 and 2.0, and the ECO of this
chapter, its sign-off configurations and its checks run at release 4.0's
commit 351e97f. The ID patch and ``make id-source`` below are still how every
build gets its ``ID`` register.

Both builds answer the same register map, and ``ITER_CAP`` reads back the
value written while the decoder clamps it, so software cannot tell whether it
runs on ``sswd`` (21 lanes, highest cap 4) or ``sswd42`` (42 lanes, highest
cap 8), nor on which layout revision. Release 2.1 adds the read-only ``ID``
register at offset 0x018, which reports the layout revision, the lane count
and the highest cap (interface specification, Register map). Both builds are
released, as release 1.2 (``sswd``) and release 2.0 (``sswd42``), so the
register is added by a functional ECO on each build's routed release
database, not by a new synthesis and layout. Chips that stay on release 1.2
or 2.0 keep their views.

Frozen design
-------------

The frozen RTL, model, testbench, cases and flow scripts stay as they are, so
make still rebuilds the synthesized netlists and routed DEFs of releases 1.2
and 2.0 byte for byte. The GDS holds its write times and is compared by its
shapes. The RTL change and the bench's new cases are patches in ``eco/``.
``make id-source`` copies the RTL, bench, cases and model into
``build/id-source``, applies the patches there and writes a design
description of each build that reads the copy. The RTL patch
(``eco/id_register_rtl.patch``) makes these changes:

- The top passes ``LANES`` to the APB unit, which derives the highest cap
  from it as the decoder does.
- The bus side decodes word 6 and puts the constant ``ID_VALUE`` in its read
  multiplexer, so that the read data register loads it.
- A read of word 6 is a bus read, as a read of ``CONFIG_STATUS`` is, and a
  write to it stays refused.

``make id-synth`` synthesizes the patched copy with the frozen synthesis
script. Sign-off proves the ECO netlist equal to that synthesis and to the
patched RTL.

ECO on the routed database
--------------------------

``flow/id_eco.tcl`` (make targets in ``flow/id_eco.mk``) runs on each build's
routed release database in these steps.

1. Stop unless the database's DEF is the release's (``sswd`` 167ce367...,
   ``sswd42`` 1e3c9c9d...) and the APB unit's read data and ``pslverr``
   registers are found as released.
2. Read the new logic from a netlist delta synthesized from the patch: the
   decode of word 6 and the read data logic in front of the read data
   register bits and the ``pslverr`` register.
3. Place each new cell in sites near the cells that it joins. Only the
   fillers under the new cells are removed, and the rest of each opened gap
   is filled again. Every released cell stays where it is.
4. Route only the nets that the ECO touches, and repair hold at FF on those
   nets only.
5. Write the ECO layout (database, DEF, netlist and GDS) to
   ``build/sswd-id`` or ``build/sswd42-id``.

The new logic is on pclk only. It lies on the paths from ``paddr``,
``psel``, ``pwrite`` and the APB unit's registers through the decode into the
read data and ``pslverr`` registers, which start at the 4.5 ns input budget.
At 100 MHz with 300 ps of setup uncertainty, 5.2 ns is left for the path and
the register's setup. The APB outputs still leave the same registers, so the
output budget is not affected. The ECO layouts' figures are in run record
*Release 2.1*.

Each ECO layout has a sign-off configuration of its own,
``signoff/sswd-id.toml`` and ``signoff/sswd42-id.toml``, which includes the
build's locked limits. Its ``[frozen]`` table starts from the released DEF
and keeps the ports, pins, pin order, outline, the placement of every
released cell and the clock tree. The frozen check does not count fillers,
as release 1.1's ECO showed (run record *Release 1.1: a driver of its own for
rec_clk*, Frozen check). If it counts them on these layouts, the removed
fillers are listed under the table's exceptions with that reason.

Revision tie cells
------------------

Each of the eight revision bits (``ID[7:0]``) enters the gate of its read
data bit from a tie cell of its own: a tie-high cell for a 1 and a tie-low
cell for a 0. A tie cell of the other value is placed beside it, with its
output unconnected. Release 2.1 reads 0x21, so bits 0 and 5 come from
tie-high cells and the other six from tie-low cells.

A later revision is then set by a metal-only change, with the cells, their
placement and the fill untouched:

1. Give the RTL patch in ``eco/`` the new revision value, so that the
   patched copy, its synthesis and the bench expect it.
2. For each revision bit whose value changes, move the gate's input from its
   tie cell's output to the output of the tie cell beside it, on the metal
   and via layers only.
3. Sign off the changed layout with a configuration whose ``[frozen]`` table
   starts from the release 2.1 ECO layout and keeps ``base_layers`` (the same
   cells in the same places, fill included), besides the ports, pins, pin
   order and outline.

Only the revision bits can be changed this way. The lane count and the
highest cap are fixed by the build.
