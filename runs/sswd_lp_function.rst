sswd_lp: function checks, surviving mutants and the receiver unit bench
=======================================================================

The function checks of the sign-off command were run on ``sswd_lp``'s own design description, which
reads the gated copy of the RTL, the bench and the model in ``id-source/lp`` at revision 0x40::

    signoff run signoff/sswd_lp.toml --only lock,design,bench,coverage,mutants

The run took 4 min 57 s on four cores and every check passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - 3 of 3 and 14 of 14 items
   * - bench
     - all 10 runs ``BENCH PASS``, ``id`` among them; record latency 943 ns, decode 539 cycles, PPDU
       gap 999 ns, records lost 0, 4 iterations, 1 record at the cap
   * - coverage
     - lines 99.57% (1,634 of 1,641), branches 98.91% (816 of 825)
   * - mutants
     - 27 of 30 over all modules, 18 of 20 in control logic with one proved equivalent by the check
       itself (99, ``y_valid`` stuck at 1 in the despreader)

Coverage and both mutant counts are those of ``sswd_compact``. The lines and branches left out are
all in the frozen RTL, and the gate's own lines (the enable register's set and clear) are reached.

The draw holds one mutant in the gate's enable logic, number 14 (``u_datapath_gate.enable`` stuck at
0, so the datapath is clocked only in reset). The bench catches it in ``rst_bus``. No mutant of the
enable register, its set condition or the gate's test input was drawn.

Survivors
---------

The five survivors are the frozen design's, at new line numbers where the gate patch moved them.
Two of them lie in modules that the patch changed, so they were proved again on the gated copy.
``make proofs-lp`` runs these proofs on ``id-source/lp/rtl`` and fails unless each one passes.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Disposition
   * - 7
     - ``sswd_decoder_control.v:380``, ``next_cycle[2]`` stuck at 1 in ``next_cycle >= START1 - 7'd8``
     - equivalent; the decoder control is the frozen file byte for byte, so ``proof-prefetch`` holds
   * - 91
     - ``sswd_decoder_control.v:392``, ``next_cycle >= PERIOD - 7'd8`` stuck at 1
     - equivalent, as for 7
   * - 9
     - ``sswd_apb_bus.v:173``, ``cfg_request & (cfg_done | core_rst_pclk)`` stuck at 0
     - equivalent in function, a queued transfer starts one pclk cycle earlier (run record
       *Surviving mutants 7, 91 and 9*); the handshake proof passes again on the APB unit with the
       ``ID`` register
   * - 11
     - ``sswd_correlator_detect.v:74``, ``theta[4]`` inverted in the threshold compare
     - equivalent; EQY proves it again on the detection unit with its gated registers
   * - 95
     - ``sswd_correlator_control.v:288``, ``op3 == 2'd1`` inverted in front of ``pair_pass``
     - equivalent; proved again with the control behind the datapath's clock gate

No survivor needs a change of the locked bench, so no row goes into signoff/pending.

Mutant 95 behind the gate
-------------------------

In ``sswd_lp`` the pair flag, the pair product pipeline and the angle engine run on the gated clock,
while ``op3`` and the state stay on the free one. The proof of the frozen control treats every
register as clocked in every cycle, so it does not cover this build. ``formal/lp/pair_pass_gated.sby``
runs the two tasks of that proof with the kit clock gate in the model, in multiclock mode. The gate
takes ``rst | ~datapath_idle`` from the control, as the correlator connects it, and ``scan_en`` is a
free input, so the gate may also open at any time. clk toggles at every solver step and every other
input may change at any step. Both tasks start from zeros.

.. list-table::
   :header-rows: 1

   * - Task
     - What it proves
     - Engine
     - Time
   * - ``shadow``
     - a flag loaded by the mutant's rule at the gated clock equals ``pair_pass`` at every
       ``pair_done``
     - PDR
     - 186 s
   * - ``miter``
     - the design and the mutant behind one gate on the design's enable, with the shadow's result
       assumed: every output equal at every step (``datapath_idle`` among them), every other register
       equal, the mutant's flag equal to the shadow
     - k-induction, depth 10 (5 cycles)
     - 45 s

SymbiYosys asks PDR for an anytime schedule, and its time-outs made the same shadow model take 88 s
in one run and 404 s in the next, and a third was stopped at 400 s. With ``-l`` that schedule is
off, and three runs took 196 s, 191 s and 186 s. The target fails before the proof runs if the correlator's gate enable is no longer
``rst | ~datapath_idle``::

    SBY 21:56:56 [pair_pass_gated_shadow] engine_0: Property proved.  Time =   185.84 sec
    SBY 21:56:56 [pair_pass_gated_shadow] DONE (PASS, rc=0)
    proofs-lp: proof-lp-pair-pass took 189 s

The whole target took 4 min 46 s and 4 min 32 s in two runs with two jobs on four cores.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - Detection mutant with ``theta[9]`` inverted, above the compare's nine zero bits
     - EQY fails on the three ``above`` partitions of 196, ``DONE (FAIL, rc=2)``
   * - Pair flag loaded with ``~pass3`` (``LP_PAIR_RULE``)
     - ``miter`` fails in its base case at step 3, at the mutant flag's compare with the shadow
   * - ``shadow`` with the shadow loaded inverted
     - fails at step 1,459 (about 730 cycles from zeros), so ``pair_done`` is reached under the
       model's assumptions; that trace does not close the gate
   * - The correlator's enable changed to ``~datapath_idle`` in a copy
     - ``proof-lp-pair-pass: the correlator's gate enable is not the one that the proof models``

Receiver unit bench
-------------------

``tests/unit/receiver_tb.sv`` compares the three lane metrics (``metric_p``) with the model in every
cycle after warm-up. The gated correlator holds them from the load of ``nco_step`` to the re-arm,
where the model goes on computing. With ``SSWD_GATED_CORRELATOR`` defined, the bench ties the
correlator's ``scan_en`` to 0 and compares the metrics only while the control is in SEARCH, PEAK,
TRACK or GA_CHECK. Every other value is compared as before, and without the define the bench is
unchanged. ``make receiver-unit`` builds and runs it on the frozen RTL and on the gated copy.

.. list-table::
   :header-rows: 1

   * - RTL and bench
     - Result
   * - frozen RTL
     - ``RECEIVER UNIT PASS``, 132,305 cycles, 11 detections, 10 frames, 1 abort
   * - gated copy, with the define
     - ``RECEIVER UNIT PASS``, the same counts; metrics compared in 64,613 cycles after warm-up and
       skipped in 65,644
   * - gated copy, every-cycle comparison (``RECEIVER_LP_DEFINES=``)
     - ``RECEIVER UNIT FAIL: 64833 mismatches``, the first at cycle 4,710 of ``clean``, where the held
       metrics leave the model's
   * - gated copy with the enable set on entering CEF_WAIT (design review, row L1)
     - ``RECEIVER UNIT FAIL: 84045 mismatches``; ``nco_step`` stays 0 from cycle 4,709 of ``cfo``

Both builds run in about 12 s together.

Not run or open
---------------

- A mutant that keeps the gate open (the enable register stuck at 0, its set condition stuck at 0,
  the enable stuck at 1 or the test input stuck at 1) changes no port and would survive the bench.
  None was drawn. Its equivalence rests on the refresh argument of the whole datapath within WARM,
  through both delay-line SRAMs, which no proof here covers; ``make lp-compare`` checks it on every
  bench run only.
- The proofs take the control's datapath inputs as free, so they do not depend on the detection
  unit. The pair proof models the gate's connection itself, which the grep above holds to the RTL.
- No trace of the pair proof's model was shown to reach a pair angle after the gate has closed and
  opened again. A PDR search for one (an assertion that no ``pair_done`` follows a closed gate) ran
  25 minutes without an answer and was stopped. The bench and ``make lp-compare`` reach that
  sequence on every PPDU after the first.
- The unit bench reads the control's state by hierarchy and takes codes 1 to 4 as SEARCH to
  GA_CHECK.
