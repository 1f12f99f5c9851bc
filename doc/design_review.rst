Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. A second
set of cases came from a later reading of the plan against the requirements.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Where the covering test is
not written yet, the row says so.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Dividers without a reset start unknown in a four-state simulation, so
       the divided clocks never toggle and ``rec_valid`` stays unknown. Two
       separate dividers can also power up a half period apart.
     - serious
     - One 2-bit counter gives both divided clocks and the clk_samp phase
       count, so their rising edges align in every state. The counter has no
       reset (second round, case 1). The four-state simulation seeds it,
       because in silicon every one of its four states is legal.
     - Four-state reset check of the final netlist (``make check-reset``);
       the assertion in the clock unit that each clk_log edge is a clk_dec
       and clk_samp edge; bench run ``rst_both`` from a random start state.
   * - 2
     - A sweep that ends only on CDOWN 0 merges two sweeps when the CDOWN 0
       frame is missed, and splits one when a corrupted frame decodes as
       CDOWN 0.
     - serious
     - Only frames with a good header check and FCS move a sweep boundary or
       the best sector. A sweep ends on a good CDOWN 0, before a good frame
       whose CDOWN does not fall or whose transmitter differs, after a
       silence timeout, or on an APB command.
     - Bench run ``sweeps`` (no CDOWN 0, a corrupted CDOWN 0, two
       transmitters, a timeout); field unit test case ``sweeps``.
   * - 3
     - Draining 1,024 log entries through two four-phase crossings takes
       about 90 us, so a short sweep can end while the drained bank is still
       held, and the third sweep had no defined outcome.
     - serious
     - The next sweep is not logged until the bank is released. Its frames
       are counted as unlogged and still get records. Sequential log reads
       are prefetched on the clk_log side.
     - Bench run ``unreleased``; field unit test case ``banks``, which fills
       a bank past 1,024 entries.
   * - 4
     - Configuration writes during a core reset stalled the bus, and an
       ``rst_n`` pulse after programming left the core on defaults while APB
       read back the programmed values.
     - serious
     - APB writes never wait on the core. The pclk side resends the whole
       configuration after a change, after the core leaves reset and after
       ``presetn``. A status bit shows that the core holds the current set.
     - Bench runs ``rst_core``, ``rst_bus`` and ``rst_both`` (writes during
       core reset, an ``rst_n`` pulse after programming, ``presetn`` alone,
       an access in the first cycle after each reset).
   * - 5
     - The decoder did not fit the middle third of the die nor the channel
       between its macro columns, and the columns left no room for halos.
     - serious
     - Region widths follow demand. Only the shifters and lane arithmetic sit
       in the channel. The check-message macros stand beside the columns.
       The layer buffer, collector and check-node state sit north and south.
       Partial blockages only, with the halo width stated.
     - Run record ``first_placement``: per-region utilization (receiver 50%,
       decoder 62.5%, field 42%), congestion map and placement picture.
   * - 6
     - The locked cell count of 104,000 lets the size check pass three times
       the planned 52,000 cells.
     - serious as read
     - Kept as a ceiling, because synthesis settings alone move the count by
       half. The planned size is held by the project's own count and the
       ``LANES`` choice.
     - Run record ``lanes``: total and per-unit cell counts at both lane
       counts, and the choice of 21 lanes.
   * - 7
     - Shadow registers that change only between PPDUs have no such moment
       in back-to-back traffic.
     - minor
     - Each consumer takes its own copy at its own boundary: the correlator
       while armed, the decoder at a codeword's start, the field unit per
       frame.
     - Bench run ``config``.
   * - 8
     - The sign-off power figure adds the assumed macro power to the
       macros' Liberty power, which already holds placeholder clock energy.
     - minor
     - Run-time Liberty copies of the macros without internal power; the
       per-master figures stay, so the IR figure is an upper estimate.
     - Sign-off power and IR checks on the routed block (see the run table).
   * - 9
     - The APB budget applied only in functional mode.
     - minor
     - The APB budget has no mode restriction.
     - Early sign-off of the placed block in both modes, in CI.
   * - 10
     - A one-cycle clk_dec strobe is caught by clk_log on only one of its two
       phases.
     - serious
     - A register read by a slower clock changes only at an edge that is not
       the reader's edge and holds for the reader's whole period.
     - Bench run ``workload``: PPDU starts at all twelve sample and divider
       phases, each codeword giving exactly one record; the decoder unit
       bench checks that its outputs change only after a dec_phase 0 cycle.
   * - 11
     - clk_log insertion delay comes near its 420 ps limit with RVT clock
       cells.
     - minor
     - LVT clock buffers.
     - Own clock check on the final layout (``make check-clocks``).

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 12
     - A core reset that clears the divider stops ``rec_clk``. A record
       accepted at the last edge before the reset can then be taken again at
       the first edge after it, while the field unit is still in reset, and
       the cut clock pulse can reach the MAC as a runt.
     - serious
     - The divider runs through ``rst_n``. The synchronous resets clear
       ``rec_valid`` on a running clock, and ``rec_clk`` never stops.
     - Bench run ``rst_core`` (``rst_n`` in mid-traffic with ``rec_ready``
       high); every run checks that ``rec_clk`` never stops and that each of
       its rising edges is a clk_samp edge.
   * - 13
     - A correlator that copies its configuration only when it re-arms never
       takes a lower threshold after a threshold that is too high.
     - serious
     - The correlator takes a new value at once while armed with nothing
       detected, and holds its copy only from a detection to the end of
       that PPDU.
     - Bench run ``config`` (a threshold no PPDU reaches, then a workable
       one with no PPDU in between); receiver unit test case ``config``.
   * - 14
     - With scan enable held at 1 in the shift mode constraints, capture
       paths are never timed. Bypassing the dividers removes the divider
       flop's delay, so a clk_log to clk_samp path that meets hold in
       functional mode can fail hold in capture.
     - serious
     - The shift mode constraints set ``test_mode`` only and leave
       ``scan_en`` free, so capture paths among the bypassed trees are timed
       and repaired at both corners.
     - Sign-off timing of the shift mode at the fast corner, on the routed
       block.
   * - 15
     - Shortening zeros loaded as the largest 6-bit channel value can be
       driven negative by three check messages and then vote for one.
     - serious
     - Shortened bits are loaded as +128 in the 9-bit posterior, so four
       messages of up to 31 neither saturate it nor bring an outgoing value
       below +31.
     - The decoder model and RTL load shortened bits as +128; the decoder
       unit bench compares every decode bit for bit with the model. No test
       drives check messages of -31 into a shortened column on purpose.

Closure findings
----------------

These cases came up while the signed-off layout was checked for hand-off:
from the mutants that survive the bench, from the timing reports of the
signed-off run, from the views and from the load at the ``rec_clk`` pin. Mutants are numbered as the sign-off's
mutant check draws them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 16
     - Mutants 7 and 91 widen the prefetch windows of the decoder's check
       messages for layers 1 and 0, so their row groups are read early.
     - none
     - Equivalent. The early words are read again in the normal window before
       the layer takes them, and a word taken in by a decoder reset is
       shifted out before the next write. Only the macros' read pins change.
       The sign-off's own proof gave no answer in its time, so both still
       count as survivors.
     - ``make proofs-decoder-apb`` (miters of the decoder control with and
       without each mutant, and a proof that the early word is never used,
       at 21 and 42 lanes); run record ``survivors_decoder_apb``.
   * - 17
     - Mutant 9 never sets ``cfg_returning``, so a queued configuration
       transfer starts one pclk cycle earlier, and a write that lands in that
       cycle goes with the next transfer.
     - none
     - Equivalent in function. The acknowledge guard alone keeps the
       four-phase order, and a one-cycle shift lies within the one-cycle
       uncertainty that the synchronizers give every transfer, so no
       specified behaviour separates the two. Still a survivor in the
       sign-off's count.
     - ``make proofs-decoder-apb`` (both designs keep the handshake's
       properties at any edge order with pclk at most half clk_log); bench
       runs at eleven pclk phases.
   * - 18
     - Mutant 11 inverts bit 4 of the threshold in the detection compare.
     - none
     - Equivalent. The compare's other side has nine zero low bits, so bits
       8:0 of the threshold never decide it.
     - ``make proofs`` (an equivalence run of the detection unit with and
       without the mutant); run record ``survivors_detect_clock``.
   * - 19
     - Mutant 20 holds the clk_dec bypass multiplexer's test input at 1. In
       hardware it keeps every rising edge of clk_dec. In zero-delay
       simulation clk_dec then rises before clk_log, and a core reset that
       falls just before a common edge shows the empty frame at ``rec_data``
       one edge early.
     - minor
     - The interface specification now states ``rec_data`` while ``rst_n``
       is low, including the window in which the frame fields hold through
       the second ``rec_clk`` edge.
     - Bench check of ``rec_data`` at every ``rst_n`` fall, which catches
       the mutant in run ``rst_core``; ``make proofs`` (same rising edges);
       run records ``survivors_detect_clock`` and ``reset_record_check``.
   * - 20
     - The configuration hold register reloads while ``presetn`` is low,
       since its load is not masked by the bus-side reset. With pclk as fast
       as clk_log the core could take the reloaded word.
     - minor
     - None in the frozen RTL. pclk is limited to 100 MHz, at most half the
       clk_log frequency, where the core always takes the transfer first
       (interface specification, Ports).
     - ``make proofs-decoder-apb`` (fails at equal frequencies, passes at
       half).
   * - 21
     - The register behind the despreader's output ``sb_snr_xd`` is named
       ``u_despreader.snr``, without the ``_xd`` suffix of the crossing rule,
       so it does not show as a crossing register in the layout's names.
     - minor
     - None in the frozen RTL. It loads in the same branch as the other
       despreader outputs, under the phase rule, and the crossing proof
       covers it as the source of ``sb_snr_xd``.
     - ``make proofs`` (crossing rule and structure report, for both
       builds).
   * - 22
     - In scan shift the output hold of ``det_strobe`` passes sign-off by
       6.8 ps from the early arrival of the port budget's reference
       register, but is about 7.7 ps short of its mean arrival.
     - minor
     - Closed in release 1.2. The tree script delays ``det_strobe`` and the
       scan outputs ahead of their port buffers until their shift hold at
       FF is clear of the mean arrival, and the clock check judges that
       hold from the mean: ``det_strobe`` +17.4 ps, the worst scan output
       +9.7 ps. The late-strobe instruction is withdrawn.
     - ``make check-clocks``; run record *Release 1.2: clock trees rebuilt
       to a clock slew limit*.
   * - 23
     - The net that drives the ``rec_clk`` port also clocks the eight
       sweep-log macros, so a load that the chip adds on ``rec_clk`` delays
       their clock.
     - minor
     - The integration notes ask for a buffer at the pin and state the 10 fF
       that the block was closed with.
     - Run record ``views``.
   * - 24
     - A core reset that falls while a decoded frame is on its way to the
       port shows that frame at ``rec_data``: its whole record with sweep
       flags at the first ``rec_clk`` edge and its fields at the second,
       because the record and frame registers keep loading in reset.
     - minor
     - The interface specification now allows such a frame, or one dropped
       because the port was full, in place of the held value at those
       edges. The empty frame is never allowed there.
     - Bench run ``rst_both`` (six falls show a frame on its way); no run
       covers a dropped frame. Run record ``reset_record_check``.
   * - 25
     - Mutant 95 of the control draw inverts the load condition of the
       correlator's pair pass flag.
     - none
     - Equivalent. Only the flag's load is inverted, and the flag is read
       only when the pair angle returns, 18 cycles after the load, when the
       mutant has loaded the same value. A stale pair product, which would
       matter, fails every bench run. The sign-off's own proof ran out of
       time, so it still counts as a survivor.
     - ``make proofs-correlator``; run record ``survivor_pair_product``.
   * - 26
     - A load at the ``rec_clk`` pin delays the sweep-log SRAMs' clock,
       because the released layout drives the port and their eight leaf
       buffers from one net. At SS their clock pins reach 423.5 ps with
       25 fF on the pin and 499.3 ps with 100 fF, over clk_log's 420 ps
       insertion limit, and the pin's slew is 101.5 ps at 10 fF.
     - high
     - Release 1.1 gives the port its own driver by ECO on the routed
       layout. Over 10 to 100 fF no clk_log sink moves, the SRAMs stay at
       395.2 ps and the record port keeps its slack at the pin. The slew
       at the pin stayed over the trees' 33.4 ps above 25 fF at SS, and
       was listed open. The clock check now holds SRAM clock pins to the
       insertion limit. Release 1.2 builds the driver in the tree script
       and holds each SRAM's net as an object there, which removes the
       cause; the sweep-log SRAMs sit at 344.6 ps at SS. Release 2.0 gives
       ``rec_clk`` a maximum load of 60 fF in the interface specification,
       the integration notes and every timing model, and the load check
       holds the pin's slew to the constraints' 60 ps up to it (48.4 ps
       at SS in ``sswd``), which closes the slew item.
     - ``make check-rec-clk``, ``make check-clocks``, ``make check-views``;
       run records ``rec_clk_eco``, *Release 1.2: clock trees rebuilt to a
       clock slew limit* and *A load limit for rec_clk*.
   * - 27
     - The SRAM clock pins get up to 88.5 ps of slew at SS behind BUFx6f
       leaf buffers that drive two 25 fF pins, the delay-line SRAMs sit
       0.5 ps inside clk_samp's insertion limit, and nothing judges clock
       slew.
     - high
     - Release 1.2. Both modes limit clock-path slew to 60 ps; the SRAM
       leaves are sized and fed for their load and their tree's mean; the
       trees are sized to 45 ps at SS; the clock check reads every clock
       pin and holds every sink 10 ps inside its insertion limit. Worst
       SRAM pin 39.2 ps, delay-line SRAMs at 327.7 ps.
     - ``make check-clocks``; run record *Release 1.2: clock trees rebuilt
       to a clock slew limit*.

Derivative sswd42
-----------------

The derivative's section of the plan was read by a reader who had only the requirements, the plan
and the derivative's limits. Its findings are numbered D1 to D5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - A cell setting of 118,000 lets the size check pass 177,000 cells, looser than ``sswd``'s
       156,000, though the requirements' 52,000 estimate was made for the 42-lane design.
     - serious
     - The derivative's setting is 104,000, twice the requirements' estimate, as for ``sswd``. The
       planned size is held by the first synthesis's own count, and the area by the die-area goal
       at the freeze. First synthesis: 58,623 cells (decoder 37,418), 12.7% over 52,000 and 0.3%
       under the trial's 58,776.
     - Run record *sswd42 trial*, First synthesis; sign-off ``size``.
   * - D2
     - A cap goal that reads the highest iterations figure of all runs passes on one noise
       codeword of a reset run while every workload codeword stops at 3 iterations, so the
       560-cycle goal never sees a decode at the cap and the power run sees a fraction of the
       decoder's activity at the cap.
     - serious
     - Both goals read the workload's run: the highest iterations field at least 8, and the longest
       decode of the workload's codewords that reached the cap at most 560 cycles. The workload
       mixes early-stopping codewords with five of twelve that run to the cap (538 cycles).
     - Sign-off ``bench`` and ``goals`` on ``sswd42``; run record *sswd42 testbench: workload at
       the full iteration cap, coverage and mutants*.
   * - D3
     - The plan budgeted only clk_dec's insertion, while the widened decoder band also lies between
       the root and every clk_log sink (field unit, record port, ``rec_clk``).
     - minor
     - Both divided trees and their SRAM clock pins are held to 410 ps at SS (420 ps less the 10 ps
       margin). On the first full pass the registers meet it (clk_dec 384.8 ps, clk_log 390.3 ps),
       and a sweep-log SRAM misses it at 423.4 ps; listed open.
     - ``make check-clocks CONFIG=sswd42``; run record *sswd42 first full pass*.
   * - D4
     - A register added to the layer loop to meet 1.704 ns adds one cycle to each of the 32 layer
       turnarounds of 8 iterations, 569 cycles against 560.
     - minor
     - The loop takes no extra register. The 42-way shift's extra stage is logic in the same
       cycle; the loop meets at placement with +559 ps at SS, so no change of structure or sizing
       was needed. The worst decode at 8 iterations is 537 cycles.
     - Decoder unit testbench at 42 lanes; ``place_layer_loop.rpt``; run record *sswd42 trial*,
       Placed timing.
   * - D5
     - The derivative's outline does not fit 1.x's die, and both builds' LEF and GDS hold a cell
       named ``sswd`` of different sizes.
     - minor
     - The integration notes state that the derivative needs its own chip floorplan and that a
       chip library holds one build or the other. The derivative's views are written to a folder
       of their own with ``sswd42`` in every file name.
     - ``make views CONFIG=sswd42`` and ``make check-views CONFIG=sswd42``.

Release 2.1
-----------

The release 2.1 change, an ``ID`` register at 0x018 added by ECO on both
released layouts, was read by a reader who had only the requirements, the
plan and the locked limits. Its findings are numbered E1 to E5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The plan promised an ``ID`` read with no wait state. A read in the
       first pclk cycle after ``presetn`` rises would then complete while the
       APB unit is still in its synchronized reset, returning 0 from a
       register held in reset or accepting a transfer while the logic behind
       the port is in reset.
     - serious as written
     - ``ID`` is read as the other *bus* registers are. A setup phase that
       falls in the APB unit's synchronized reset is taken in its access
       phase, and the read needs no handshake with the core.
     - Bench run ``id`` in both builds: an ``ID`` read in the first cycle
       after ``presetn``, in the first cycle after ``rst_n`` and during core
       reset.
   * - E2
     - The released layouts are filled, so the ECO has no free site, and
       removing fillers might count as a removed cell against a frozen
       placement.
     - minor
     - The ECO removes only the fillers under its new cells and fills the
       rest again. Release 1.1's ECO passed the frozen placement item this
       way, since the check does not count fillers. If it counts them here,
       they are listed under the frozen table's exceptions with that reason.
     - Sign-off ``frozen`` on both ECO layouts, with cells_added and
       cells_removed in run record *Release 2.1*.
   * - E3
     - The plan said that ``ITER_CAP`` values above 8 read as 8, while the
       interface specification has the register read back the value written
       and the decoder clamp it.
     - minor
     - The plan's decoder section (Stopping rule) now says what the
       specification says: the register reads back the value written, and
       the decoder takes a value above the build's highest cap as that cap.
     - Bench run ``id`` in both builds: ``ITER_CAP`` written with 12 reads
       back 12, and decodes stop at the build's highest cap (4 or 8).
   * - E4
     - A rebuilt GDS differs from the released one by its write times even
       when every shape matches.
     - minor
     - Identity byte for byte is claimed for the synthesized netlist and the
       routed DEF only. The GDS is compared by its shapes.
     - The release run of 2.1: netlist and DEF hashes of both base builds
       against releases 1.2 and 2.0 (DEF 167ce367... and 1e3c9c9d...), in
       run record *Release 2.1*.
   * - E5
     - The locked cell count of 104,000 lets the size check pass 156,000
       cells.
     - as in rows 6 and D1
     - Kept, for the reason given in row 6. The ECO adds only the new
       decode and read data logic to each build.
     - First synthesis of each build against the planned 52,000: 54,337
       cells for ``sswd`` and 58,623 for ``sswd42`` (run record *sswd42
       trial: first synthesis, outline, floorplan and placement*, First
       synthesis).

Release 3.0
-----------

The release 3.0 change, release 2.1's 21-lane function laid out again at 65%
starting utilization as the build ``sswd_compact``, was read by a reader who
had only the requirements, the plan and the locked limits. Its findings are
numbered C1 to C6.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The revision 0x21 is a constant in the RTL patch, the bench patch and
       the model. Built as first planned, ``sswd_compact`` reads 0x0004_1521,
       the same as ``sswd-id``. With the RTL constant edited to 0x30, the
       ``id`` run fails on the model's 0x21.
     - serious
     - The three take the revision from ``SSWD_REVISION`` (a define in the
       RTL and the bench, an environment variable for the model), 0x21
       unless it is set. The compact build's design description sets 0x30
       for all three, and its cases are in a folder of their own, where only
       the ``id`` run's script differs.
     - Bench run ``id`` on ``sswd_compact`` (0x0004_1530) and on both ECO
       builds (revision 0x21); ``make release-check-eco`` holding both
       ECO layouts' routed DEFs byte for byte (4f9d7f4a... and 575c0c63...) in
       the release run.
   * - C2
     - The requirements give the block a starting utilization of 56% with the
       outline fixed at RTL freeze. A 65% outline departs from that figure.
     - serious as written
     - Kept as a deliberate, stated departure toward the requirements' own
       aim of die cost. ``sswd`` and ``sswd42`` keep the 56% floorplan, every
       target holds for the compact build, and its outline is fixed once from
       its netlist before its first layout. The specification, the README
       and the integration notes state it.
     - Sign-off ``goals`` (die area) and every target on ``sswd_compact``;
       the outline derivation in the specification, chapter *sswd_compact
       (release 3.0)*, Outline (``scripts/derive_outline.py``).
   * - C3
     - A die goal of 23,400 um2 left 6.2 um2 over the 65% outline sized from
       release 1.2's netlist. The compact build lays out the patched netlist,
       and one more site column gives 23,400.5 um2.
     - minor
     - The outline is sized from this build's own netlist and written as
       fixed figures (die 186.678 x 125.280 um, 23,387.0 um2). The goal is
       23,450 um2, which leaves 0.3% for the netlist's area and the rounding.
     - Sign-off ``goals`` on ``sswd_compact``; the derivation in the
       specification, chapter *sswd_compact (release 3.0)*, Outline.
   * - C4
     - Locking ``tb/`` does not hold the bench patch and the model that write
       the ``id`` cases, and C1 changes both.
     - minor
     - The lock holds ``tb/``. The bench patch and the model change only
       where they read the revision, and that diff is shown in the run
       record.
     - Bench on all three 21-lane and 42-lane builds; the diff in run record
       *sswd_compact: outline, trial placements and closure*.
   * - C5
     - The plan quoted the decoder channel's usage (34% / 25% mean, 56% /
       45% at the 95th percentile) as the whole die's. With the released
       receiver share and log setback the channel narrows from 61.4 to
       about 50.8 um, and its worst gcell off the macros rises from 77.9% to
       about 94%.
     - minor
     - The figures are quoted as the channel's, with their source. The
       channel's width is set from a trial placement and its congestion map
       at global route, before detailed routing.
     - Congestion map of the trial placement (``make trial-route
       CONFIG=sswd_compact``) and of the final layout (``make congestion-map
       CONFIG=sswd_compact``), in run record *sswd_compact: outline, trial placements and closure*.
   * - C6
     - On the macro grid a posterior column is 88.5 um tall, which leaves
       about 30 um of rows north and south of it in a 123.1 um core. The
       layer buffer alone (6,048 scan flip-flops, about 2,200 um2) does not
       fit there.
     - minor
     - Planned: the layer buffer and the column collector at the channel's
       ends, counted when the channel's width is derived. Tried in trial 2
       and not kept: guided there, they pushed half of the check unit into
       the east band, raised the channel's vertical usage from 26% to 35%
       mean and halved clk_dec and clk_log setup on the global routes.
       Unguided, about half of the layer buffer lies in the east band beside
       the log banks and 28% at the channel's ends; the channel keeps
       50.8 um. A departure from the fix as planned.
     - Unit spread, region utilizations, congestion and timing of trials 1
       to 3 (``make trial-route``, ``scripts/unit_spread.py``), in run record
       *sswd_compact: outline, trial placements and closure*.

Release 4.0
-----------

The release 4.0 change, the correlator's datapath behind a clock gate from
the cycle that loads ``nco_step`` to the re-arm, as the build ``sswd_lp`` in
place of ``sswd_compact``, was read by a reader who had only the
requirements, the plan and the implemented design. Its findings are numbered
L1 to L5. The reader also recomputed the budget, 54.7% of the workload's time
gated and about 55.3 mW against the 56.5 mW goal, and found it sound.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Any confirmed PPDU. The control enters CEF_WAIT with ``cfo_start``
       and ``cfo_final`` set, and the angle engine needs 19 more cycles to
       load ``nco_step``. A gate that closes on entering CEF_WAIT holds back
       the engine's start, so ``nco_step`` stays 0, every frame is derotated
       wrongly and decoding fails at 5.5 MHz of offset. Closed one cycle
       later, the engine starts and freezes in its run. The run goes on after
       the re-arm, whose cancel the closed gate held back, and its
       ``pair_done`` in WARM corrupts the next PPDU's reference.
     - serious
     - The enable register is set on the cycle that loads ``nco_step``
       (``cfo_done`` with ``cfo_final``). That edge still reaches the
       engine, so the engine is idle whenever the gate closes.
     - Bench run ``workload`` on ``sswd_lp``, whose sweep has PPDUs at +5.5
       and -5.5 MHz (CDOWN 7 and 1); ``make lp-compare`` on every bench run,
       which must fail on a gate set on entering CEF_WAIT.
   * - L2
     - The energy block count runs from reset in blocks of 64 cycles. Gated
       through a PPDU of about 6,230 cycles, it would shift every later
       block boundary by about 20 cycles for good, so ``E``, the threshold
       product and ``passed`` differ at the next STF's rising edge. The
       energy window also reaches further back than WARM's 128 cycles.
     - serious
     - The whole energy path stays on the free clock: the sample squares,
       the block sum and its count, ``E``, the threshold copy and the
       product ``T x E``.
     - ``make lp-compare``, which compares the detect unit's outputs in
       every cycle of SEARCH, PEAK, TRACK and GA_CHECK, over the workload's
       second and later PPDUs; the receiver unit testbench in its ``lp``
       mode.
   * - L3
     - If the despreader is gated with ``ds_done``, its last soft bit is
       still pending and ``sb_last_xd`` is never sent, so the codeword never
       completes and its record is lost. The next PPDU's correlator then
       reads a stale ``ds_done`` in its first FRAME cycle and re-arms under
       the data.
     - serious if built so
     - The despreader is not gated in this build, since the budget is met
       without it (specification, chapter *sswd_lp*, Despreader). If it is
       gated later, its hand-off registers (the pending soft bit,
       ``ds_done``, ``sb_valid_xd``, ``sb_last_xd`` and the abort flags)
       stay on the free clock, or its gate closes only after the hand-off
       has ended.
     - Bench run ``workload`` (back-to-back PPDUs, no record lost) and
       ``make lp-compare``; sign-off ``power`` on ``sswd_lp``, which decides
       whether the despreader is gated, in run record *sswd_lp*.
   * - L4
     - With ``test_mode`` in the enable, case analysis holds ``test_mode``
       at 1 in shift timing and leaves the gated registers without a clock
       there, so CI fails on unconstrained endpoints. The enable's logic
       would also be untestable in capture.
     - medium
     - The gate's test input opens it on ``scan_en``, as for the decoder's
       gates. ``test_mode`` is not in the enable, and the enable register
       ``datapath_idle`` is a scan flip-flop.
     - CI's placement of ``sswd_lp``, which fails on an unconstrained
       endpoint, and its early sign-off in both modes; scan shift through
       all 16 chains (``make check-scan``); sign-off timing in shift.
   * - L5
     - The cycle-for-cycle port comparison fails on every ``ID`` read, since
       release 3.0 reads 0x0004_1530 and ``sswd_lp`` 0x0004_1540.
     - minor
     - Both builds are built at the same ``SSWD_REVISION`` for the
       comparison. The bench's ``id`` run checks each build's own value.
     - ``make lp-compare``, the ``id`` run included; bench run ``id`` on
       ``sswd_lp`` (0x0004_1540).

Release 4.1
-----------

Three faults between the APB port and the field unit were shown at the ports
of release 4.0's RTL, which every build shares. They are numbered A1 to A3.
Release 4.1 mends them in the RTL and lays out every build again.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A1
     - The MAC releases a drained sweep, and while nothing is drained it reads
       ``LOG[0]``, which keeps entry 1 of the released bank on the pclk side.
       A sweep end (``END_SWEEP``, a good frame with CDOWN 0 or the timeout)
       then swaps the banks, and a read of ``LOG[1]`` completes with no wait
       state and returns the released sweep's entry 1, a word of the bank
       now being written.
     - serious
     - The field unit marks a log word as kept only if it read it while a
       bank was drained, and the APB unit keeps no other. While a bank is
       drained, the window moves only by ``RELEASE`` or a core reset, and
       both discard the kept word (interface specification, *Reading the
       log*).
     - Bench run ``log_swap`` on every build, one case for each kind of
       swap; it fails on release 4.0's RTL in all three.
   * - A2
     - ``rst_n`` falls after a log or core register read's acknowledge has
       reached the pclk side and before the edge that completes the read.
       The returned words' clock gates open in a core reset, so both words
       reload, and the read ends OKAY with the next log entry, or with the
       register's value after the reset.
     - serious
     - The gates of the returned words open only on their reads, and the
       pclk side tests the abort before the completion. A read that meets
       the core reset ends with ``pslverr``, or OKAY with the word from
       before the reset when its acknowledge had completed it (interface
       specification, *APB side in a core reset*).
     - Bench run ``rst_read`` on every build: ``rst_n`` falls at offsets of
       2.5 ns or less across the whole handshake of a log read and of a
       ``FRAMES`` read; it fails on release 4.0's RTL.
   * - A3
     - ``core_rst_pclk`` asserted at once, asynchronously to pclk, into
       flip-flops that ``rst_n`` does not reset. With it reaching the
       ``pready`` logic 300 ps after the ``read_waiting`` logic, a waiting
       read lost ``read_waiting`` without ``pready``, and the bus hung until
       ``presetn``.
     - serious
     - The core reset's copy on pclk clears two flip-flops at once and
       passes a two-flop synchronizer on pclk (``sswd_reset_seen``), so it
       changes only at pclk edges: two edges after ``rst_n`` falls and four
       after it rises. The pclk side then drops its requests at the third
       edge, so ``rst_n``'s minimum length rises from 30 ns to 40 ns. The
       bus reset no longer opens the clock gates of the configuration hold
       and the kept word, which it does not reset.
     - ``make reset-crossing``: the reset runs with a check that the core
       reset on pclk changes only at a pclk edge, which fails on release
       4.0's RTL; the handshake proof with ``rst_n`` held to its new minimum
       (``make proof-handshake``); sign-off ``crossings``; bench runs
       ``rst_core_40ns`` and ``rst_both_40ns``.
