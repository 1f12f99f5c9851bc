Surviving mutants 7, 91 and 9: decoder prefetch and configuration handshake
===========================================================================

The mutant check of the whole sign-off run that passed (run record "Whole
sign-off: SIGNOFF PASS") caught 26 of 30 mutants in the draw over all modules
and 18 of 20 in the control draw. This
record covers three of the survivors: 7 and 91 in the decoder's message
prefetch, and 9 in the configuration handshake of the APB unit. Mutants 7 and
91 are equivalent, and two proofs show it. Mutant 9 changes only when a queued
configuration transfer starts, by one pclk cycle, and a proof shows that the
handshake keeps every property of the interface specification with it. No
bench run can tell it apart without a latency bound that the specification
does not give.

Mutant 7: layer 1 prefetch window
---------------------------------

The mutant holds bit 2 of ``next_cycle`` at 1 in the first compare of the
prefetch window (``rtl/sswd_decoder_control.v`` line 380). At 21 lanes the
layer 1 window is ``next_cycle`` 21 to 27, so the widened compare also passes
at 17, 18 and 19, and the mutant reads row groups 4, 5 and 6 of layer 1
(addresses 12 to 14) eight cycles early. The window reads the same three
groups again at 25 to 27, the layer moves into the current-message register
at ``message_load`` when ``next_cycle`` is 30, and a run ends only at
``next_cycle`` 32 of the iteration after its last one, whatever the iteration
cap or the syndrome. So the later read always overwrites the early one before
use, in every schedule. The directed simulation ``prefetch-witness`` runs
both control units with a cap of 3: the mutant adds 12 reads, at 17 to 19 of
each of four iterations, and ``finish`` comes at 32.

There is one path by which an early word is used. A decoder reset inside the
window loads the group registers and the current-message register (their
clock gates open for ``rst``), and the old-message registers take that word
in the first two reset cycles, before ``message_zero`` rises. The design takes
stale words there too. With a reset at ``next_cycle`` 22 of the second
iteration, ``prefetch-witness`` finds two layer-buffer stages (6 and 7) that
may differ between the design and the mutant after the reset; the next run
shifts them out of the buffer before its first write.

The proof has two parts, both run by ``proof-prefetch`` in
``formal/decoder_apb/decoder_apb.mk``:

- ``prefetch_miter`` runs the control unit as designed and with the mutation
  from the same start of zeros on the same inputs. It proves that every
  output other than the four check-message read signals is equal in every
  cycle, that the mutant adds only reads of addresses 12 to 14, and that
  outside reset the old messages never come from a word that may differ.
  Monitors follow each word with the load conditions of the macro model, the
  group registers and the current-message register.
- ``prefetch_use`` takes that result, with the current-message register free
  to differ in reset, and proves that nothing that differs reaches a write of
  the check-message store or of the posterior store. Its monitors follow the
  old messages through the layer buffer, the row minima, the row signs and the
  snapshot, with the load conditions of ``sswd_decoder_check`` and
  ``sswd_decoder_datapath`` at 21 lanes.

The posterior store, the syndrome unit, the collector and the output
registers take only the control outputs, the write data and the inputs, so
the decoder's outputs are equal in every cycle. Both proofs assume that each
decoder reset lasts at least eight clk_dec cycles. The interface
specification (section Resets) gives ``rst_n`` a minimum of 30 ns, which holds
``rst_dec`` for more than 17 cycles.

::

    make proofs-decoder-apb DECODER_APB_JOBS=3
    decoder-apb-mutants: sswd_decoder_control_m7 changes 2 lines
    SBY 10:35:21 [prefetch_miter91] DONE (PASS, rc=0)
    SBY 10:35:58 [prefetch_use] DONE (PASS, rc=0)
    SBY 10:38:52 [prefetch_miter7] DONE (PASS, rc=0)
    PREFETCH WITNESS PASS
    proofs-decoder-apb: all proved

.. list-table::
   :header-rows: 1

   * - Task
     - Result
     - Wall time, two runs
   * - ``prefetch_miter7``: design against mutant 7
     - PASS
     - 239 s, 452 s
   * - ``prefetch_miter91``: design against mutant 91
     - PASS
     - 29 s, 138 s
   * - ``prefetch_use``: where a differing word can go
     - PASS
     - 65 s, 90 s
   * - ``prefetch_miter7_reach``, ``prefetch_use_reach``: covers
     - all reached, steps 29 to 37 and 8 to 9
     - 63 to 82 s, 1 to 2 s
   * - ``prefetch-witness``: directed simulation
     - PREFETCH WITNESS PASS
     - 15 s
   * - ``config_handshake_design``, ``config_handshake_mutant``
     - PASS, PASS
     - 14 to 15 s, 24 to 28 s
   * - ``config_handshake_design_cover``, ``config_handshake_mutant_cover``
     - all reached, steps 26 to 65
     - 10 to 11 s, 32 to 35 s

The whole target took 5 and 8 minutes on three cores in the two runs; the
search time of ``prefetch_miter7`` makes the difference.

The proofs run on ``abc pdr`` with ``aigsmt z3``. The covers reach the early
reads, a reset that loads them and the zeroed old messages that hide them,
and words that differ in the layer buffer after a reset. Each proof, and the
witness, was seen to fail on a bad input. A control unit that reads groups 4
to 6 early and drops their window reads (compare ``next_cycle < START1 -
7'd4``) fails the old-message assertion at step 165, in the second iteration,
when the read-address assertions are taken out of ``prefetch_miter``; with
them, the witness stops at the first read-address assertion (exit 1). With
the first reset only three cycles long, ``prefetch_use`` fails at step 35,
where row signs loaded in reset reach a snapshot write.

The sign-off's own proof of this mutant gave no answer within its time limit
(``proof7.log`` is empty), so the mutant stays a survivor in the sign-off
count. What it changes is the read pins of the check-message macros only.

Mutant 91: layer 0 prefetch window
----------------------------------

Mutant 91 of the control draw holds ``next_cycle >= PERIOD - 7'd8`` at 1
(line 392). The last branch of the window then passes in every cycle that no
other window takes, up to ``PERIOD - 2``, and the mutant reads layer 0 words
throughout the layers and gaps. Each group register is reloaded by the next
window before its ``message_load``; the read in the cycle before a layer
starts lands on the same edge as the move into the current-message register,
which takes the value from before that edge. ``prefetch_miter`` with
``MUTANT = 91`` proves it the same way (task ``miter91``, PASS), with the
mutant's extra reads limited to layer 0 addresses; ``prefetch_use`` is common
to both mutants.

Mutant 9: return phase of the configuration transfer
----------------------------------------------------

The mutant holds ``cfg_request & (cfg_done | core_rst_pclk)`` at 0
(``rtl/sswd_apb_bus.v`` line 156), so ``cfg_returning`` never sets. Its only
reader is ``cfg_load``, which also needs ``~cfg_acknowledge_seen``. A queued
transfer therefore still waits for the acknowledge to be seen low, and starts
in the first pclk cycle after that instead of the second. The sequence that
shows it is two configuration or command writes, the second one landing while
the first transfer is in flight. The second request rises one pclk cycle
earlier and the core takes the values 10 ns earlier, with ``CONFIG_STATUS.HELD``
and a core read queued behind the writes one cycle earlier too. A write that
lands in that very cycle misses the early transfer and goes with the next one,
about 60 ns later. Only times change at the ports, and whether two writes
travel in one transfer or in two: the core takes only written values, in the
order of the writes, and the last value always arrives. Read from the RTL,
the longest wait of a write is one whole transfer in both versions, the
mutant's one cycle shorter. The interface specification states that a value
reaches the core "about 40 ns" after its write and bounds no latency from
below, so no check of the specification can fail on this.

``proof-handshake`` checks the whole APB unit with its reset synchronizers,
as designed and with the mutation, with pclk and clk_log as free clocks, so
that every order of their edges is covered. The resets keep the minimum
lengths of the interface specification counted in edges: two clk_log edges
after the third pclk edge that follows the fall of ``rst_n``, and four after
the first pclk edge that follows the fall of ``presetn`` (release 4.1; the
first version counted three clk_log edges after the first pclk edge for
both). pclk is held to at most half the clk_log frequency, at any
phase (at least two clk_log edges per pclk cycle). Both versions prove:

- a transfer starts only when the clk_log side has finished the last one
  (its synchronizer stages and acknowledge low);
- the clk_log side takes each transfer once, with the hold register as it was
  loaded, and fires its commands from that hold;
- ``HELD`` at 1 means that the core's configuration copies equal the bus
  registers;
- as designed, a transfer starts in the first cycle after the acknowledge is
  seen low only right after a reset.

The covers reach a transfer that carries a written value, ``HELD`` after two
transfers and, with the mutant only, a transfer that starts in that first
cycle after two complete ones (step 65). Both proofs pass on ``abc pdr``::

    SBY 10:39:16 [config_handshake_design] DONE (PASS, rc=0)
    SBY 10:39:29 [config_handshake_mutant] DONE (PASS, rc=0)
    SBY 10:39:36 [config_handshake_mutant_cover] DONE (PASS, rc=0)

The proof was seen to fail on a bad input: with both guards removed (the
mutation and ``~cfg_acknowledge_seen`` taken out of ``cfg_load``), the first
property fails at step 44, where a new request rises while the clk_log side
still acknowledges. With only ``~cfg_acknowledge_seen`` removed, the proof
passes, so each of the two guards alone keeps the handshake.

The bench takes the pclk phase as a plusarg (``+pclk_phase_ns``, 3.137 ns by
default). The sign-off's mutated bench, rebuilt from its build command with
this bench, ran the six runs with APB traffic (``config``, ``rst_bus``,
``rst_core``, ``rst_both``, ``sweeps``, ``unreleased``) at eleven phases from
0 to 9.5 ns, without a mutant and with mutant 9, each as the sign-off repeats
a run, for example::

    bench +test=config +pclk_phase_ns=6.1 +period_ns=0.852 +signoff_mutant=9

.. list-table::
   :header-rows: 1

   * - Runs
     - Design
     - Mutant 9
   * - 6 runs x 11 pclk phases, 10 ns period
     - 66 BENCH PASS
     - 66 BENCH PASS

Other pclk periods were tried with the design alone and do not work with the
present cases: at 13.7, 27.1 and 41.3 ns, 8 of the 12 runs of ``config``,
``rst_bus``, ``rst_core`` and ``rst_both`` failed (``sweeps`` and
``unreleased`` passed), because the cases time
their APB writes against the sample stream for a 10 ns pclk (for example a
threshold that reaches the core after the PPDU it should govern). The bench
therefore keeps the 10 ns period.

Bench and sign-off check
------------------------

The bench change leaves every run as it was at the default phase. ``make
bench`` passed its 9 runs in 9.7 s. The sign-off command's function checks on
the tree with the change (``signoff run signoff/sswd.toml --only
design,bench,coverage,mutants``) passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off that passed
     - This check
   * - lines / branches covered
     - 99.6% / 98.9%
     - 99.57% / 98.90%
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20, the same verdict for every drawn mutant

Mutants 7 and 91 stay survivors in the sign-off count because the command's
own proof does not decide them within its time limit, and mutant 9 because it
is not equivalent cycle by cycle. The proofs above are the answer to them.

Both lane counts
----------------

The derivative sswd42 sets ``LANES`` to 42, and its mutant check leaves 7 and
91 as survivors with the same text as here. The decoder control takes the lane
count, so ``proof-prefetch`` and ``prefetch-witness`` now run at 21 and at 42
lanes. The tasks carry the lane count in their names (``miter7_21`` to
``use_reach_42``); the 21-lane tasks above were ``miter7``, ``miter91``,
``use``, ``miter7_reach`` and ``use_reach``. ``proof-handshake`` stays as it
was, because the APB unit and its reset synchronizers take no lane count and
read no define.

At 42 lanes a layer has 13 to 15 steps of one whole block, layer 1 starts at
``next_cycle`` 15 and an iteration takes 64 cycles. Mutant 7's widened compare
then passes at ``next_cycle`` 3 alone, so the mutant reads row group 4 of
layer 1 (address 12) early, once in each iteration, and the window reads it
again at 11. The harness takes these values from ``LANES``:

- ``prefetch_use`` follows a layer buffer of 15 x 42/``LANES`` + 1 stages,
  tapped at 13, 14 and 15 x 42/``LANES``, and one or two row halves, as
  ``sswd_decoder_datapath`` and ``sswd_decoder_check`` have them.
- ``prefetch_miter`` holds mutant 7's extra reads to the early row groups of
  the lane count: 4 to 6 at 21 lanes, 4 at 42.
- Its first cover asks for exactly those groups apart, before any reset after
  the first release. The old cover (groups 4 and 6 apart) was reached at 42
  lanes only through a reset that loads every group register from a differing
  read, so it no longer showed the early reads.
- ``prefetch_witness`` takes its expected figures by lane count. At 42 lanes a
  run of three iterations has 4 extra reads at ``next_cycle`` 3 and ends at
  ``next_cycle`` 19, and a reset at ``next_cycle`` 8 leaves group 4 apart and
  layer-buffer stages 6 and 7 apart, which the next run shifts out before its
  first write.

::

    make proofs-decoder-apb
    proof-prefetch: miter7_42 PASS
    proof-prefetch: miter91_42 PASS
    proof-prefetch: use_42 PASS
    proof-prefetch: miter7_reach_42 PASS
    proof-prefetch: use_reach_42 PASS
    prefetch-witness: 42 lanes
    run 1: 4 extra reads, finish at next_cycle 19
    reset at next_cycle 8: groups apart 0010000
    after reset: layer buffer apart 0000000011000000
    PREFETCH WITNESS PASS
    proofs-decoder-apb: all proved

.. list-table::
   :header-rows: 1

   * - Task
     - 21 lanes
     - 42 lanes
   * - ``miter7``: design against mutant 7
     - PASS
     - PASS
   * - ``miter91``: design against mutant 91
     - PASS
     - PASS
   * - ``use``: where a differing word can go
     - PASS
     - PASS
   * - ``miter7_reach``: covers
     - all reached, steps 29 to 37
     - all reached, steps 15 to 23
   * - ``use_reach``: covers
     - all reached, steps 8 to 9
     - all reached, steps 8 to 9
   * - ``prefetch-witness``
     - PREFETCH WITNESS PASS
     - PREFETCH WITNESS PASS

Each task was seen to fail on a bad input. The copies were made in the build
folder and are not kept.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Task
     - Result
   * - Mutant 7's early groups of 42 lanes (group 4 alone) expected at 21 lanes
     - ``miter7_21``
     - FAIL at step 29, extra-read assertion
   * - A control that reads layer 1's groups early and drops their window
       reads (``next_cycle < START1 - 7'd4``), with the read-address
       assertions taken out
     - ``miter7_21``, ``miter7_42``
     - FAIL at steps 165 and 90, old-message assertion
   * - A control whose layer 0 window drops groups 4 to 6 (``next_cycle <
       PERIOD - 7'd4``) as mutant 91, with the read-address assertions taken
       out
     - ``miter91_21``, ``miter91_42``
     - FAIL at steps 137 and 75, old-message assertion
   * - The 21-lane buffer (31 stages, taps 26, 28 and 30) at 42 lanes
     - ``use_42``
     - FAIL at step 29, posterior-write assertion
   * - The first reset three cycles long
     - ``use_21``, ``use_42``
     - FAIL at steps 35 and 22, snapshot assertion
   * - Mutant 91's control in place of mutant 7's
     - ``prefetch-witness``, both lane counts
     - stops at the extra-read assertion (exit 1); with the read-address
       assertions taken out, ``PREFETCH WITNESS FAIL`` with 589 and 274 errors

Taps that are too short are not caught. Taps one stage short at either lane
count, and the 42-lane buffer and row halves at 21 lanes, still pass, because
the words that a reset leaves apart pass a shorter tap before the first write.
``use`` can only fail on a buffer longer than the datapath's, so its taps must
follow ``sswd_decoder_datapath``, and a change of the layer buffer there needs
the same change in ``prefetch_use``.

With the two jobs that CI uses, ``make proofs-decoder-apb`` took 311 s with
both lane counts and 347 s with the 21-lane target alone, run one after the
other. In a run of the two side by side it took 530 s and 312 s. The 42-lane
tasks need about 90 s of one job together, and the second witness build about
15 s. The target's time is set by the PDR search of ``miter7_21``, which took
from 132 s to 474 s in these runs, so the added lane count is within that
spread.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Case
     - Finding
     - Covered by
   * - Mutants 7 and 91
     - Equivalent: the extra reads are read again before use, and a word
       taken in reset never reaches a write. Only the macros' read pins
       change.
     - ``proof-prefetch``
   * - Mutant 9
     - Not equivalent by the cycle, equivalent in function: the next queued
       transfer starts one pclk cycle earlier. ``cfg_returning`` and
       ``~cfg_acknowledge_seen`` guard the same return phase, so the flag
       costs a pclk cycle and guards nothing that the other term does not.
     - ``proof-handshake``
   * - ``presetn`` early in a transfer
     - ``cfg_load`` is not masked by ``rst_pclk``, so the hold register
       reloads in reset whenever the acknowledge is seen low. At the pclk of
       the specification the clk_log side has taken the transfer by then.
       With pclk as fast as clk_log the proof fails (design at step 29,
       mutant at step 25): ``presetn`` one cycle after a transfer starts, the
       hold reloads on the second pclk edge in reset and the clk_log side
       takes the reloaded hold on its next edge.
     - ``proof-handshake`` without its clock-ratio assumption
   * - First iteration of a run
     - The control reads the check-message store in the first iteration as
       in every other, where the specification (Decoder, Memories) says that
       it is not read. The words are discarded by ``message_zero``, so only
       power is lost.
     - ``proof-prefetch``
