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
of its domains, two edges of that domain's clock after the input rises. All
other registers use a synchronous reset, so they map to scan flip-flops.
Clock gates are open while their domain's reset is asserted. In scan shift
the synchronizers are bypassed. What each reset does at the ports, and its
minimum length, is in the interface specification.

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
