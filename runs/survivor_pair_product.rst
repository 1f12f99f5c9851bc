Surviving mutant 95: pair pass flag in the correlator control
=============================================================

The mutant check of the whole sign-off run that passed left mutant 95 in the control draw. It is
equivalent to the correlator control, and two proofs show it, so no bench case can catch it. The
bench does catch a wrong pair product, which the mutant's text may suggest at first reading.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as the mutant check gives it
     - Before
     - After
   * - 95
     - ``rtl/sswd_correlator_control.v:286``: ``op3 == 2'd1`` inverted as the condition of
       ``if (op3 == 2'd1) begin``, in the logic of ``u_correlator.u_control.pair_pass``
     - survived, the check's own proof undecided
     - proved equivalent for every input sequence from a start of zeros (``make proofs-correlator``)

What the mutant changes
-----------------------

The condition guards three registers (``pair_re``, ``pair_im``, ``pair_pass``), but the mutant
check splits the block by register and inverts only the copy in front of ``pair_pass``. In its
mutated netlist the select of the ``pair_pass`` multiplexer is XORed with the mutant's enable, and
the other two take the original compare::

    assign _07260_ = _00739_ ^ _07320_[95];
    assign _06518_ = _07260_ ? _04398_ : _04393_;     // pair_pass <= pass3 or hold
    assign _06519_ = _00739_ ? _04376_ : _04392_;     // pair_re
    assign _06520_ = _00739_ ? _04403_ : _04394_;     // pair_im

With the mutant, ``pair_pass`` follows ``pass3`` in every cycle and holds only in the cycle in which
the design loads it.

Why it is equivalent
--------------------

The design reads ``pair_pass`` only when the angle engine returns a pair angle (``pair_done``): in
the sign-change test, in the false-detection test and when ``missed`` is loaded. The pair's angle run
starts in the cycle after the load and ends 18 cycles later. ``pass3`` follows ``pass1``, which is
loaded only at a tracked peak, tracked peaks are at least 85 cycles apart, and a re-arm clears the
product pipeline and cancels the angle engine. So at every ``pair_done`` the mutant's flag has
reloaded the same ``pass3`` that the design loaded.

The flags can differ for much longer than one cycle. When a re-arm comes within three cycles of a
tracked peak, ``pass1`` is already loaded but the re-arm clears the pipeline before the load of
``pair_pass``, so the mutant's flag takes the new value and the design's keeps the old one until the
next pair. The first form of the proof, which allowed a difference in one cycle only, failed on
exactly this trace at cycle 374. No ``pair_done`` comes before the next load, so nothing reads the difference.

The proof
---------

``formal/correlator/pair_pass.sby`` holds two tasks, both from a start of zeros (the mutant check's
own start), with every input of the unit free:

.. list-table::
   :header-rows: 1

   * - Task
     - What it proves
     - Engine
     - Time
   * - ``shadow``
     - In a copy of the correlator control with a shadow flag loaded by the mutant's rule from the
       design's own ``op3`` and ``pass3``, the shadow equals ``pair_pass`` at every ``pair_done``
     - PDR
     - 2.5 to 8 s
   * - ``miter``
     - The design and the mutant side by side, with the same inputs: every output equal in every
       cycle, every other register equal, and the mutant's flag equal to the shadow. It assumes the
       ``shadow`` task's result
     - k-induction, depth 4
     - 1 s

The assumption in ``miter`` is the property that ``shadow`` proves on every trace of the design, so
together they show that the mutant changes no output. ``correlator-mutants`` writes the mutant from
the RTL and fails unless exactly the module name and the ``pair_pass`` load change. The whole target
runs in about 5 s::

    SBY 11:18:34 [pair_pass_miter] summary: successful proof by k-induction.
    SBY 11:18:34 [pair_pass_miter] DONE (PASS, rc=0)
    SBY 11:18:38 [pair_pass_shadow] engine_0: Property proved.  Time =     3.76 sec
    SBY 11:18:38 [pair_pass_shadow] DONE (PASS, rc=0)
    proofs-correlator: all proved

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - All three pair registers inverted (a stale pair product), as the mutant in ``proofs-correlator``
     - ``miter`` fails in induction at the register compare, ``DONE (UNKNOWN, rc=4)``, and the target
       exits with an error
   * - The same stale product in the bench (all nine runs)
     - every run ``BENCH FAIL``, for example ``workload: detection 1 in stream cycle 5165, the
       model's in 4994``
   * - ``shadow`` with the flag inverted at the load
     - fails at cycle 378, which also shows that ``pair_done`` is reached from a start of zeros
   * - ``shadow`` from an arbitrary start instead of zeros
     - fails at cycle 0, since the timing argument holds only for reachable states

Both lane counts
----------------

The derivative sswd42 draws the same mutant, also as number 95. The
correlator control and the offset unit take no lane count and read no define,
so ``proofs-correlator`` holds for both builds without a change.

Not run
-------

The sign-off's function check was not rerun, because no bench, case or design file changed. Its
own proof of mutant 95 ran out of time before, so its count stays as in the last function check
(27 of 30 over all modules, 18 of 20 in the control draw). A single PDR run of the miter without
the assumption was stopped undecided three times: with the outputs compared alone after 10 minutes,
and with the register compares added, as one assertion or one a register, after 14 and 11 minutes.
