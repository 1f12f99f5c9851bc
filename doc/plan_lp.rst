sswd_lp
=======

``sswd_lp`` is release 4.0: ``sswd_compact`` with the correlator's datapath
behind a clock gate for the part of each PPDU in which its output is not read.
It has the same function at the ports, cycle for cycle, the same outline,
macros, pins and pin order, and the same register map, so a chip takes it in
place of ``sswd_compact`` without a change. Software can tell the two apart
only by ``ID``.

Reason
------

Release 3.0's ``sswd_compact`` draws 60.3 mW at the bench's workload
(sign-off ``power``, functional mode, TT). The figures by unit are those of
run record *sswd_compact: outline, trial placements and closure*, Sign-off
and hand-off, from ``make power-units CONFIG=sswd_compact``:

.. list-table::
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Clock gates in release 3.0
   * - Correlator (``u_correlator``)
     - 9.46 (7.51 internal, 1.94 switching)
     - none
   * - Clock network
     - 3.92
     -
   * - Front end (``u_frontend``)
     - 2.16
     - none
   * - Despreader (``u_despreader``)
     - 0.77
     - none
   * - Decoder logic (``u_decoder``)
     - 0.90
     - by its enables
   * - Field unit, APB, clocks, resets, repair and hold buffers
     - 0.52
     - field unit and APB by their enables
   * - Macros (20), assumed power and leakage
     - 42.6
     -
   * - Total
     - 60.3
     -

The macros' share is an assumed figure that no change of logic moves. Of the
17.7 mW of logic and clock, the correlator is more than half. Every clk_samp
register of the correlator, the front end and the despreader is clocked in
every cycle. From the cycle that loads ``nco_step`` in CEF_WAIT until the
re-arm after ``ds_done``, the correlator's control reads nothing of the Golay
stages, the detect unit's lane metrics or the carrier-offset datapath
(Receiver, *Frame timing* and *Carrier offset*). That span is about 5.3 us of
each 8.945 us PPDU. The workload carries 12 PPDUs in 116.3 us of activity, so
the datapath's output is unused for about 54.7% of the time.

Function
--------

The gate is a patch, ``lp/correlator_gate.patch``, which ``make id-source``
applies to a copy of release 3.0's patched RTL after the ``ID`` patch, in
``build/id-source/lp``. The frozen RTL, release 2.1's patches and
``sswd_compact``'s design description are not changed. The design
description ``designs/sswd_lp.json`` sets ``SSWD_REVISION=65`` for the RTL,
the bench and the model, so ``ID`` reads 0x0004_1541 (0x0004_1540 in release
4.0; interface specification, Register map). The revision's major field is 4
because release 4.0 made the netlist and the base layers new.

The locked testbench runs unchanged on ``sswd_lp`` and must pass every run.
It sees a wrong gate only where the gate changes a port, so two checks of the
project's own look at the datapath as well:

- ``make lp-compare`` runs every bench run of the design description on
  release 3.0's RTL and on ``sswd_lp``'s, both built at the same
  ``SSWD_REVISION``, and compares the port trace in every cycle. It also
  compares the datapath outputs that the control reads (``passed``,
  ``metric_p``, ``greater``, the ``gb`` and ``ga`` values, the product and
  the angle engine's result) in every cycle of SEARCH, PEAK, TRACK and
  GA_CHECK. It must fail on a deliberately wrong gate, such as one that closes
  on entering CEF_WAIT (design review, row L1).
- The receiver's unit testbench in its ``lp`` mode compares the lane metrics
  with the model in the states in which the control reads them, instead of in
  every cycle after warm-up. The frozen builds keep the unit testbench as it
  is.

What is gated
-------------

One clock gate (``u_datapath_gate``, behind ``sswd_clock_gate``) in the
correlator drives ``datapath_clk``. A gated register holds its value while the
gate is closed.

.. list-table::
   :header-rows: 1

   * - Unit
     - On the gated clock
     - On the free clock
   * - Golay stages (``sswd_correlator``)
     - Stages 1 to 5: delayed-branch history and sum and difference
       registers. Rounding registers ahead of the 32x46 memory. Both delay
       lines' address counters (``write6``, ``read_address6``, ``write7``,
       ``read_address7``) and output registers (``read6_q``, ``read7_q``).
       Stages 6 and 7: direct-branch, older-word, sum and difference
       registers
     - Both delay-line macros' write and read clock pins
   * - Detect unit (``u_detect``)
     - Squares and metric of the Gb correlation (``square_i``, ``square_q``,
       ``metric``), the ``gb`` and ``ga`` pipeline copies, ``passed``,
       ``metric_p``, ``greater``
     - The whole energy path: sample squares, block sum with its 64-cycle
       count, ``energy``, the threshold copy and the product ``theta``
   * - Carrier-offset datapath (``u_control``)
     - ``previous_i``, ``previous_q``, the peak capture (``x1_i``, ``x1_q``,
       ``y1_i``, ``y1_q``, ``pass1``, ``lane1``), the product pipeline
       (``low_*``, ``high_*``, ``real3``, ``imag3`` with their ``pass`` and
       ``lane`` copies), ``pair_re``, ``pair_im``, ``pair_pass``,
       ``reference``
     - The control: ``state``, its counters, ``op1`` to ``op3``,
       ``cfo_start``, ``cfo_final``, the product sum and pair count,
       ``det_strobe``, ``nco_step``, ``ds_start``, ``ds_lane`` and the enable
       register ``datapath_idle``
   * - Angle engine (``u_cfo``)
     - ``running``, ``count``, ``x``, ``y``, ``z``
     -

The energy path stays free because its block count runs from reset. Gated
through a PPDU of about 6,230 cycles, the count would shift every later block
boundary for good, and ``E`` would differ at the next STF (design review,
row L2). Its window also reaches further back than WARM's 128 cycles. The
front end and the despreader are not gated.

The delay lines' address counters stop with their data registers, so the
ring stays consistent. The macros' clock pins stay on ungated nets, as in
every build. While the gate is closed, a delay-line macro goes on rewriting
the word at the held write address with the held data and reading the held
read address, two words ahead, which changes nothing. When the gate opens, the
datapath goes on as if its clock had paused. The address counters then
differ from release 3.0's by the number of held edges, which changes the
word that holds a sample but not its delay.

Enable
------

The enable register ``datapath_idle`` is a scan flip-flop of the control with
a synchronous reset. The gate's enable is ``rst | ~datapath_idle``, with
``rst`` the clk_samp domain's reset, and the gate cell latches it while the
clock is low. No combinational path runs from ``fe_valid`` or ``ds_done`` to
the gate.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Control
     - Datapath clock
   * - -Ga128 confirmed (``op3`` = 2, the ``a_7`` metric passes)
     - Enters CEF_WAIT and starts the angle engine on the product sum
     - runs
   * - 19 cycles later, the angle engine's last cycle (``cfo_done`` with
       ``cfo_final``)
     - Loads ``nco_step`` and sets ``datapath_idle``
     - This edge reaches the datapath, so ``running`` falls. Every later
       edge is held
   * - CEF_WAIT and FRAME
     - Counts to ``ds_start`` and waits for ``ds_done``
     - held
   * - Re-arm (``ds_done`` in FRAME, or ``fe_valid`` = 0 in CEF_WAIT)
     - Goes to WARM, clears ``nco_step`` and ``datapath_idle``
     - This edge is held
   * - The 128 cycles of WARM
     - Counts ``warm`` from 128 to 255
     - Every edge reaches the datapath, the first at the end of the first
       WARM cycle
   * - First cycle of SEARCH
     - Reads ``passed``, ``metric_p``, ``greater`` and the ``gb`` values
     - Has had 128 edges

Because ``datapath_idle`` is set on the cycle in which the angle engine ends
its last run, the engine is idle whenever the gate closes (design review,
row L1). A re-arm before that cycle, after a false detection or a gap in
PEAK, TRACK or GA_CHECK, leaves the gate open throughout. Reset clears
``datapath_idle``, and the ``rst`` term opens the gate while reset is
asserted, so every synchronous reset of a gated register takes effect even
when reset comes while the gate is closed.

In scan shift the gate's test input, ``scan_en``, opens it, as for the
decoder's gates. ``test_mode`` is not part of the enable. Case analysis holds
it at 1 in shift timing, which would leave the gated registers without a
clock there, and the enable's logic would be untestable in capture (design
review, row L4). ``datapath_idle`` is on a scan chain, so capture tests the
enable's logic.

Why the ports cannot see the gate
---------------------------------

While the gate is closed, the control reads nothing of the datapath that
could change its course. ``op1`` to ``op3`` are 0, and ``cfo_done`` is 0 in
both builds, so no ``pair_done``, ``flip`` or load of ``nco_step`` follows.
The registers on the free clock therefore hold the same values in both
builds, and what matters is what the datapath holds when the control reads it
again, in the first cycle of SEARCH.

Here, new samples are the front-end outputs from the first WARM cycle on,
which both builds see alike, since the front end is not gated and
``nco_step`` is cleared at the re-arm in both. A store's depth is the number
of datapath clock edges after the gate opens until it holds only values
computed from new samples. A register that loads in every cycle has a depth
one greater than its input's. A Golay stage with a delay of ``3q + r``
samples keeps ``q + 1`` words of history, and each lane takes its delayed
value from the word of its own age, so a stage's outputs have the depth of
the oldest sample that any lane takes. A delay-line word is read back 20 edges (22-word ring) or 41
edges (43-word ring) after it is written, into the macro's read register, and
``read6_q`` or ``read7_q`` adds one more, which gives the 22 and 43 cycles of
the Receiver section. No gated store is a running sum. The correlator's
running sums, the energy block sum and the product sum, are on the free
clock.

.. list-table::
   :header-rows: 1

   * - Store
     - Unit
     - Depth (edges)
   * - Stage 1, history (1 word)
     - Golay stages
     - 1
   * - Stage 1, sum and difference (``a1``, ``b1``)
     - Golay stages
     - 2
   * - Stage 2, history (6 words)
     - Golay stages
     - 3 to 8
   * - Stage 2, sum and difference
     - Golay stages
     - 8
   * - Stage 3, history (2 words)
     - Golay stages
     - 9 to 10
   * - Stage 3, sum and difference
     - Golay stages
     - 11
   * - Stage 4, history (3 words)
     - Golay stages
     - 12 to 14
   * - Stage 4, sum and difference
     - Golay stages
     - 14
   * - Stage 5, history (11 words)
     - Golay stages
     - 15 to 25
   * - Stage 5, sum and difference
     - Golay stages
     - 26
   * - Rounding registers (``round_a_*``, ``round_b_*``)
     - Golay stages
     - 27
   * - 32x46 delay line, the 22 words of the ring
     - Golay stages
     - 49
   * - 32x46 delay line, the macro's read register
     - Golay stages
     - 48
   * - ``read6_q``
     - Golay stages
     - 49
   * - Stage 6, direct branch
     - Golay stages
     - 28
   * - Stage 6, older word
     - Golay stages
     - 50
   * - Stage 6, sum and difference (``a6``, ``b6``)
     - Golay stages
     - 50
   * - 64x64 delay line, the 43 words of the ring
     - Golay stages
     - 93
   * - 64x64 delay line, the macro's read register
     - Golay stages
     - 92
   * - ``read7_q``
     - Golay stages
     - 93
   * - Stage 7, direct branch
     - Golay stages
     - 51
   * - Stage 7, older word
     - Golay stages
     - 94
   * - Stage 7, sum and difference (``a7``, ``b7``)
     - Golay stages
     - 95
   * - ``square_i``, ``square_q``, ``gb_*_s``, ``ga_*_s``
     - Detect unit
     - 96
   * - ``metric``, ``gb_*_m``, ``ga_*_m``
     - Detect unit
     - 97
   * - ``passed``, ``metric_p``, ``greater``, ``gb_*_p``, ``ga_*_p``, which
       the control reads in SEARCH, PEAK, TRACK and GA_CHECK
     - Detect unit
     - 98
   * - ``previous_i``, ``previous_q``
     - Carrier-offset datapath
     - Reloaded in every SEARCH cycle, and read only at a tracked peak in
       TRACK
   * - ``x1_*``, ``y1_*``, ``pass1``, ``lane1``
     - Carrier-offset datapath
     - Reloaded at every tracked peak (``track_event``, TRACK or GA_CHECK)
   * - ``low_*``, ``high_*``, ``real3``, ``imag3``, their ``pass`` and
       ``lane`` copies
     - Carrier-offset datapath
     - Reloaded from ``x1`` and ``y1`` in every cycle, and read only when
       ``op3`` is 1 or 2, three cycles after the tracked peak that loaded
       ``x1``
   * - ``pair_re``, ``pair_im``, ``pair_pass``
     - Carrier-offset datapath
     - Reloaded when ``op3`` is 1, and read by the angle engine's start in
       the next cycle and at that run's ``pair_done``
   * - ``reference``
     - Carrier-offset datapath
     - Reloaded at the first ``pair_done`` after a re-arm (``pairs`` is 0,
       cleared at the re-arm), and read only while ``pairs`` is not 0
   * - ``running``, ``count``, ``x``, ``y``, ``z``
     - Angle engine
     - ``running`` is 0 whenever the gate is closed, so ``cfo_done`` stays 0
       until ``cfo_start`` begins a run, which reloads ``count``, ``x`` and
       ``y``. ``z`` is set in the run, and read only at its ``cfo_done``

The 32x46 macro's words 22 to 31 and the 64x64 macro's words 43 to 63 are
never written or read.

The longest path ends at the detect unit's outputs. From the front-end output
to ``metric_p`` there are 13 registers on the newest sample: one in each of
stages 1 to 5, the rounding register, two in each memory stage and three in
the detect unit. The seven delays add up to 2 + 16 + 4 + 8 + 32 + 64 + 128 =
254 samples, so lane 0's oldest sample lies 85 cycles behind its newest. The
depth is 13 + 85 = 98 edges, against the 128 edges of WARM, which leaves 30.
A coarser count, which takes each stage at its oldest history word and its
sum register, whichever lane uses that word, and each delay line at its full
22 or 43 cycles, gives 101 edges, also under 128.

In release 3.0 the angle engine's ``count`` is cleared by the re-arm. In
``sswd_lp`` that edge is held, so ``count`` keeps 18 from the last run until
the next start loads it, and ``running`` is 0 in both. Apart from ``count``
and the delay lines' address counters, every gated store holds the same
value in both builds from its depth on. The carrier-offset datapath holds the
same values throughout, since its inputs do not change in CEF_WAIT or FRAME.

Despreader
----------

The despreader is not gated in this build. It draws 0.77 mW in all and is
unused outside its frame, about 53% of the time, and the budget below is met
without it. Gating it would need its hand-off to the decoder (the pending
soft bit, ``ds_done``, ``sb_valid_xd``, ``sb_last_xd`` and the abort flags),
which outlives ``ds_done`` by up to four cycles, on the free clock (design
review, row L3). If the power at the workload misses the goal, the
despreader is the next part to gate.

Budget
------

The estimate follows release 3.0's figures:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - Release 3.0 at the workload
     - 60.3
   * - Correlator cells: 9.46 x 0.85 (registers behind the gate) x 0.547
       (time closed)
     - -4.4
   * - clk_samp leaf nets behind the gate
     - -0.6
   * - ``sswd_lp``, estimate
     - 55.3
   * - Goal (``power_mw`` in ``signoff/sswd_lp.limits.toml``)
     - 56.5

The 85% is the plan's share of the correlator's registers with the energy
path left free. The build's synthesized netlist (``make synth
CONFIG=sswd_lp``) has 3,162 of the correlator's 3,536 flip-flops behind the
gate (89%). Some of the gated logic still toggles while the gate is closed,
where an input is on the free clock. Stage 1's adders take the front-end
samples directly, and the lane comparisons take ``theta``. The 1.2 mW between the estimate and the goal is
left for such logic and for the estimate itself. The figure that counts is
the sign-off command's power at the workload, with the same assumed macro
power. Every other target of the requirements and every own check holds as
in ``sswd_compact``.

Layout and sign-off
-------------------

``flow/settings_sswd_lp.tcl`` takes ``sswd_compact``'s settings: the outline
(186.678 x 125.280 um), macro positions and orientations, pin edges,
positions and order, bands and tree settings. The netlist is new, so
placement, trees and routing are new. ``make compare-lef CONFIG=sswd_lp``
compares the two builds' LEF outlines and pin shapes. The gate is placed at
the correlator's branch of the clk_samp tree in the west region, where the
clock-gating check times its enable at the gate's clock pin, about 100 ps
into the tree. The trees keep release 1.2's method and every own limit.

``signoff/sswd_lp.toml`` includes the locked limits
``signoff/sswd_lp.limits.toml``, which are ``sswd_compact``'s with the power
goal above. It has no ``[frozen]`` table, since the layout is new. The run
record *sswd_lp* gives the build's figures.

Risks
-----

- A store read in SEARCH before WARM has refreshed it. The table above gives
  each depth, and ``make lp-compare`` compares every bench run.
- Hold at FF on the gated branch, whose clock starts after the gate.
- Mutants in the enable logic that no port can see, which the locked bench
  cannot catch.
