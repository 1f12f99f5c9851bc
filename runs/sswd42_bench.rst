sswd42 testbench: workload at the full iteration cap, coverage and mutants
==========================================================================

The derivative ``sswd42`` runs the decoder with 42 lanes and an iteration cap of 8. Its sign-off
configuration holds two goals on the workload's run: the highest iterations field of its records
must be at least 8, and the longest decode of its codewords that reached the cap at most 560
clk_dec cycles. This record covers the testbench built for those goals, the workload that feeds
them, and the coverage and mutant checks of the derivative.

The testbench is the one of ``sswd``, built with the define ``SSWD42`` that the derivative's design
description passes. With it the bench reads its cases from ``tests/cases42`` and takes 8 as the
highest cap, against 4 without it. ``model/make_cases.py`` writes both case folders from the
reference model (``make cases``), so every record of every run is checked against the model at
the build's lane count. ``tests/cases`` is unchanged byte for byte, except that the cases of the
old 42-lane bench (``tests/lanes42``, ``make lanes42``) are gone with that bench. Its content is
covered by the derivative's runs: the full cap and back-to-back PPDUs in ``workload``, and a cap
of 5 in ``config``, which also writes 12 (taken as 8) and 0 (taken as 1).

Workload
--------

The workload is the sweep of twelve back-to-back PPDUs of ``sswd``, with the same gaps (the
longest 999 ns). At 42 lanes five of the PPDUs get a lower SNR in their data part, so that five
codewords run to the cap: two converge in the eighth iteration and three never converge. The
others stop after 1 to 5 iterations. Each run of the bench prints the three new figures, and a
figure run fails when no timed record ran to the cap.

.. list-table::
   :header-rows: 1

   * - CDOWN
     - 11
     - 10
     - 9
     - 8
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - Data SNR (dB)
     - clean
     - -14.0
     - clean
     - -13.0
     - -13.5
     - -14.5
     - clean
     - -14.0
     - -14.5
     - -13.5
     - -15.0
     - clean
   * - Iterations, sswd42
     - 1
     - 8, fails
     - 1
     - 5
     - 8, fails
     - 8
     - 1
     - 8
     - 4
     - 3
     - 8, fails
     - 1

So 5 of the 12 codewords (42%) decode at 8 iterations. By the model's decode times (537 cycles at
the cap, 2,685 in all, against 1,199 for the other seven) about 69% of the decoder's busy cycles in
the power run are decodes at the cap. The iterations are the model's, and the bench matches every
record bit for bit. The ``sswd`` workload is unchanged (one codeword of 12 at its cap of 4).

Results
-------

``signoff run signoff/sswd42.toml --only lock,design,bench`` passed (lock, design and bench, 37 s
in all). A run with ``--only bench,goals`` gave the goals::

    pass bench_max_record_latency_ns: 941 (at most 2000)
    pass bench_max_decode_cycles: 538 (at most 560)
    pass bench_ppdu_gap_ns: 999 (at most 1000)
    pass bench_max_records_lost: 0 (at most 0)
    pass bench_iterations_run: 8 (at least 8)
    pass bench_decode_cycles_at_cap: 538 (at most 560)

The workload log shows the count::

    FIGURE iterations_run 8
    FIGURE decode_cycles_at_cap 538
    FIGURE records_at_cap 5
    116296.684 ns  5 of 12 timed records ran to the iteration cap

The bench's decode time is derived from the record latency with the largest receiver and field
unit latencies of the specification, so it reads 538 where the decoder takes 537. The decoder unit
testbench (``make -f tests/unit/decoder.mk decoder-unit``) measures the decoder alone and now holds
the worst case at the full cap to the plan's figure::

    worst decode cycles at 8 iterations 537 (plan 537, limit 560), 7 and 3 timed codewords at dec_phase 0 and 1
    worst decode cycles at 4 iterations 538 (plan 538, limit 560), 11 and 4 timed codewords at dec_phase 0 and 1

537 cycles means that the layer loop has no register beyond the plan's schedule. One more would
give 569.

.. list-table::
   :header-rows: 1

   * - Figure
     - sswd
     - sswd42
   * - Bench runs, simulation time of all nine (``make bench``)
     - 7.5 s
     - 6.7 s
   * - ``bench_iterations_run``
     - 4
     - 8
   * - ``bench_decode_cycles_at_cap``
     - 539
     - 538
   * - Workload codewords at the cap
     - 1 of 12
     - 5 of 12
   * - Record latency, longest
     - 943 ns
     - 941 ns
   * - Decode time at the full cap, unit testbench
     - 538
     - 537
   * - Lines / branches covered
     - 99.6% / 98.9%
     - 99.6% (1,620 of 1,627) / 98.8% (797 of 807)
   * - Mutants caught, all
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control
     - 18 of 20, 1 proved equivalent
     - 18 of 20, 1 proved equivalent

The ``sswd`` figures are from the same bench with the changes of this record
(``--only design,bench`` and ``--only coverage,mutants``). Its coverage and mutant figures are as
before, so the new lines of the bench cost nothing there. Coverage and mutants took 3 min 37 s for
``sswd42`` and 3 min 34 s for ``sswd``.

Surviving mutants
-----------------

The derivative's draw leaves the same five survivors as that of ``sswd``, by text (numbers 7, 9,
12, 91 and 95; in ``sswd`` the detection compare is number 11). No bench case can catch them, and
each is answered by a proof. The project's proofs were run again on the head.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 7, 91
     - decoder message prefetch window widened (``rtl/sswd_decoder_control.v`` lines 380 and 392)
     - ``prefetch_miter`` proved both at 42 lanes (PASS in 55 s and 116 s of process time, cover
       reached). ``prefetch_use`` proved at 42 lanes in a copy whose layer buffer taps are 13, 14
       and 15, the 42-lane stages, rather than 26, 28 and 30.
   * - 9
     - configuration request returning (``rtl/sswd_apb_bus.v`` line 156)
     - ``make proof-handshake``, PASS. The change is only the start of a queued transfer by one pclk
       cycle, and the specification gives no latency bound that a bench could hold it to.
   * - 12
     - detection compare, ``theta[4]`` (``rtl/sswd_correlator_detect.v`` line 73)
     - ``make proof-detect``, PASS (equivalent)
   * - 95
     - pair pass condition (``rtl/sswd_correlator_control.v`` line 286)
     - ``make proofs-correlator``, PASS (equivalent)

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Bench built with ``SSWD42`` against a copy of the RTL at 21 lanes
     - ``workload`` fails: records differ from the model (iterations field 4 for 8), ``FIGURE
       iterations_run 4``, and ``no timed record ran to the iteration cap``
   * - Decoder unit vectors with every cap of 8 or more lowered to 7, in a copy
     - ``ERROR: no timed codeword ran to 8 iterations on one dec_phase`` and ``worst decode time at
       8 iterations is 0 cycles, the plan's is 537``

The copies were built in the build folder and are not kept.

Not run
-------

- The gate-level runs of the bench (``gatesim``), power and every layout check: the derivative has
  no netlist yet.
- The 42-lane ``prefetch_use`` proof is a one-off copy with the taps changed. ``formal/decoder_apb``
  still proves it at 21 lanes only.
- The cap that the bench judges a record against is the one written on the bus when the PPDU
  started. The figure runs write no ``ITER_CAP``, so it is exact there, but in a run that writes the
  cap during a PPDU's preamble it would be off.
