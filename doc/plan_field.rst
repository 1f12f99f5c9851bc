Field unit and APB
==================

The field unit (``u_field``, clk_log) turns each decoded codeword into a
record and a log entry and keeps the sweep state. The APB unit (``u_apb``)
holds the configuration on pclk and carries it, the commands and the register
and log reads across to clk_log. The frame fields, the record and log formats,
the sweep rules and the register map are in the interface specification. This
section describes how the two units implement them.

Field unit datapath
-------------------

The decoder holds each codeword for exactly one clk_log cycle, so the field
unit works on it in that cycle and keeps only what it needs. Frames arrive at
least one PPDU (8.9 us) apart, but the pipeline takes one codeword every
cycle, so no spacing is assumed.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registers loaded at its end
   * - c (``cw_valid_xl``)
     - Descramble the 83 scrambled bits, compute the HCS over bits 0 to 23
       and the four kept FCS bits over bits 40 to 83, compare both, and
       extract the record fields
     - frame register (56 bits, gated clock)
   * - c + 1
     - Apply the sweep rules, choose the log bank and entry, compare the SNR
       with the sweep's best, build the record and the log entry, and update
       the counters
     - sweep state, best sector, counters, the log macro inputs (written at
       this edge), record register
   * - c + 2
     - ``rec_valid`` high with the record at the port
     -

The descrambler sequence is a linear function of the four seed bits, and both
checks are XOR trees over the descrambled bits, so cycle c is about twelve XOR
levels deep. Cycle c + 1 holds an 11-bit magnitude compare and a 9-bit
equality compare in front of the bank choice and the macro enables.

The record latency of the unit is two clk_log cycles (6.8 ns) from the cycle in
which the decoder presents the codeword, against its share of 150 ns. The
decoder's crossing register is counted in the decoder's budget.

The eight ``sswd_ram256x32`` macros are ``u_log_bank0_ram0`` to ``_ram3`` and
``u_log_bank1_ram0`` to ``_ram3``. Entry n of a bank is word n mod 256 of macro
n / 256. Each macro's enable and address are chosen in the cycle of the
request: a write of the write bank from the sweep logic, or a read of the
drained bank from ``core_rd_req``. The two never meet on one macro while the
drained bank holds a sweep. A read of a bank that is not drained can meet the
first write after a swap; the write then wins and the read returns the
macro's previous output.

``core_rd_req`` is answered in the second cycle after it, for registers and
log entries alike. The read data for a log entry is taken from the macro
selected by the registered address and held in ``core_rd_data`` with a
one-cycle ``core_rd_ack``.

Sweep state machine
-------------------

The sweep state is a set of flags rather than an encoded state, because the
bank states and the sweep state change independently.

.. list-table::
   :header-rows: 1

   * - Register
     - Meaning
   * - ``sweep_open``
     - a good frame has opened the current sweep
   * - ``last_cdown``, ``last_transmitter``
     - of the last good frame of the open sweep
   * - ``write_bank``, ``write_count``
     - bank that takes entries, and entries written in it (0 to 1,024)
   * - ``logging``
     - frames of the open or next sweep are logged
   * - ``drained``, ``drain_count``
     - the other bank holds a completed sweep that the MAC has not released
   * - ``pending``
     - the write bank holds a completed sweep that waits for a release
   * - ``release_waiting``, ``end_waiting``
     - a command that arrived together with a frame, kept for the next cycle
   * - ``tick_count``, ``silence``
     - 8-bit prescaler, and ticks since the last good frame (saturating)

In a cycle with a frame, the unit applies in order: an end before a good frame
that breaks the CDOWN order or changes transmitter, the log write, the best
sector and boundary update, and an end after a good frame with CDOWN 0. In a
cycle without a frame it applies a release first and then an end command or
the timeout. A command that arrives together with a frame waits for the next
cycle without one.

An end of an open sweep copies the best sector to ``BEST``, counts the sweep
and clears ``sweep_open``. If the sweep was logged and the other bank is not
drained, the banks swap: ``drained`` is set with the sweep's entry count, the
write bank changes and its count restarts at 0. If the sweep was logged and the
other bank is drained, ``pending`` is set and ``logging`` cleared. If the sweep
was not logged and nothing is pending, ``logging`` is set again.

A release clears ``drained``. If a sweep is pending, the banks swap at once and
``pending`` clears. ``logging`` is set at once if no sweep is open, and
otherwise at the end of the open sweep.

Both end rules that depend on a frame use only good frames, so a corrupted
frame that decodes CDOWN 0 or a wrong transmitter moves nothing.

APB side
--------

The pclk side holds ``DET_THRESHOLD``, ``RX_ENABLE``, ``ITER_CAP``,
``SWEEP_TIMEOUT``, two command bits and a ``dirty`` flag. The APB outputs are
registered, so each transfer is decided at the setup edge: a write completes
with no wait state, a read of a *bus* register or of the kept log entry
returns with no wait state, and a read of a *core* register or a log entry
starts a read handshake and waits. Release 2.1 adds ``ID``, a constant that a
read of word 6 loads into the read-data register like any *bus* register
(chapter Release 2.1).

Two four-phase handshakes cross to clk_log, each with one ``sswd_sync`` per
direction:

.. list-table::
   :header-rows: 1

   * - Handshake
     - pclk side sends
     - clk_log side returns
   * - configuration
     - 39-bit hold register (configuration and commands), request
     - acknowledge; the configuration copies load and the command pulses
       fire in the cycle the request is first seen
   * - read
     - 11-bit word address, request
     - acknowledge with two 32-bit words (the addressed one and, for the log
       window, the next) and the kept flag of the second

The hold register and the address are loaded at the pclk edge at which the
request rises and do not change until the acknowledge has fallen again, so
the clk_log side samples stable data. The returned words are likewise stable
while the acknowledge is high. Their clock gates open only for their reads, so
a core reset does not rewrite them, and a read that completes during it
returns the words read before it. A configuration transfer starts whenever
``dirty`` is set, the previous transfer has finished and the core is out of
reset. ``dirty`` is set by every write of a configuration register or
``COMMAND``, by ``presetn`` and for as long as ``core_rst_pclk`` is high. A
read handshake starts only when ``dirty`` is clear and no configuration
transfer waits for its acknowledge, which gives reads their order after
writes.

The field unit marks the second word of a log read as kept (``core_rd_kept``)
when a bank was drained at its macro read, and the pclk side keeps the word
only with that mark. While a bank is drained, the log window moves only by
``RELEASE`` or a core reset, which both discard the kept word. While nothing
is drained, a sweep end can swap the window in any cycle, so a word read then
is not kept.

``core_rst_pclk`` is ``rst_n`` as the pclk side sees it (``sswd_reset_seen``).
``rst_n`` clears two flops at once, and their level passes a two-flop
synchronizer, so ``core_rst_pclk`` changes only at pclk edges, two after
``rst_n`` falls and four after it rises. Its loads on pclk are not reset by
it, and they all see it change at the same edge. When ``core_rst_pclk`` rises,
the pclk side drops both requests, discards the commands and the kept word,
ends a waiting read with ``pslverr`` and refuses new *core* reads until
``core_rst_pclk`` falls. The abort is tested before the completion, so a read
completes only if its acknowledge is seen while ``core_rst_pclk`` is still
low. ``rst_log`` resets the clk_log side, including the configuration
copies. The clk_log side only follows the request levels, so ``presetn``
reaches it as a falling request and it needs no reset of its own
from the bus side, and the core keeps its configuration through ``presetn``. Note that a reset from the bus side
would replay a request that the stopped pclk side had not yet dropped. The
hold register is meant to load only with a new transfer, because the clk_log
side may be sampling it when ``presetn`` falls. Its load is not masked by
``rst_pclk``, however, so it reloads while ``presetn`` is low. This is safe
while pclk runs at no more than half the clk_log frequency, because the
clk_log side has then taken the transfer before the reload. At equal
frequencies the core could take the reloaded word, which is why pclk is
limited to 100 MHz (interface specification, Ports).

A command reaches the field unit 11 to 12 clk_log cycles (about 40 ns) after
the APB write starts, or about 30 cycles when it queues behind a transfer that
is still returning to zero. A whole transfer, with its return to zero, takes
about 60 ns. A log read with the two-word return takes about 90 ns, and the
following read of the next entry completes with no wait state.

Size and timing
---------------

Each unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C, RVT
cells only) with the clock uncertainty of the specification, 5% OCV on cells
and nets and 10% on the macros, and the port budgets of the record and APB
ports. The other unit boundaries were given 300 ps. The figures have no wires
or clock tree and rest on the typical-only macro view, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (plan)
     - Cells
     - Flip-flops
     - Clock gates
     - Worst setup slack
   * - field unit
     - 3,500
     - 2,037
     - 409
     - 4
     - 1,138 ps (``rec_ready`` to the drop counter); 1,590 ps register to
       register; 1,730 ps into the macros
   * - APB
     - 1,500
     - 897
     - 299
     - 7
     - 2,688 ps on clk_log; 4,608 ps on pclk (``paddr`` to ``prdata``)

The deepest logic is the check in cycle c, 1.52 ns from the codeword register
to the FCS flag, which leaves 1.8 ns for wires and skew.

Unit test
---------

The unit testbench drives ``u_field`` and ``u_apb`` together through the
block's own reset synchronizers, with pclk asynchronous to clk_log. Its cases
are written by the case generator from the field unit model, which gives each
record with its exact port cycle and every expected register and log value.
The bench checks every record's cycle and contents, every APB response, the
wait states of reads that must have none, the core's configuration copies and
the number of commands that reach the core.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - ``sweeps``
     - a full sweep with its best sector, bad HCS, bad FCS and parity, a
       corrupted CDOWN 0, a sweep without CDOWN 0, a repeated CDOWN, two
       transmitters, the timeout, the end command, a dropped codeword, a read
       queued behind two writes, refused addresses
   * - ``banks``
     - sweeps against an unreleased bank (the third sweep unlogged), a release
       inside an unlogged sweep, the kept entry after a release, a sweep of
       1,031 frames three cycles apart, and the drain of all 1,024 entries
   * - ``ready``
     - ``rec_ready`` low over three records, a record taken in the cycle the
       next one arrives, codewords in consecutive cycles, ``rec_ready``
       toggling every cycle
   * - ``resets``
     - writes during a long core reset, ``rst_n`` and ``presetn`` at their
       minimum length alone and together, each reset under a read and in
       every third cycle of a configuration transfer, an access in the first
       pclk cycle after each reset
   * - ``collide``
     - commands in the cycle of a frame, a release and an end together, a
       frame in the cycle of the timeout, a command with no open sweep

Every case passes at pclk phases of 0, 1,234, 3,100, 5,000 and 7,777 ps and
with pclk periods of 10 ns and 9.973 ns, in the four-state simulator, and
from four random start states of both units. The bench judges no output
before the first reset has acted. Each check was seen to fail on a
mutated copy of the RTL (for example CDOWN compared with greater instead of
greater or equal, the release applied in a frame cycle, the kept entry not
dropped at a release, the dirty flag not set in core reset).

The configuration, hold, read data, returned word, kept entry, frame, best
sector and record registers load rarely and sit behind ``sswd_clock_gate``
instances. The enables of the configuration, read data, frame, best sector
and record gates are ORed with their domain's reset. Those of the hold
register, the returned words and the kept entry are not, because these
registers have no reset: clk_log may be sampling the hold when ``presetn``
falls, the kept entry is dropped by its valid flag, and a read that completes
in a core reset returns the words from before it. Every crossing into clk_log
from pclk passes through ``sswd_sync`` on its request or acknowledge, and the
data it qualifies is stable while that handshake signal is high, so the data
paths between pclk and clk_log registers are constrained with a maximum delay
of one clk_log period and no hold check.
