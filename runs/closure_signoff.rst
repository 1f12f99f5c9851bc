Closure sign-off from a clean checkout
======================================

``make signoff`` was run once in a fresh clone of commit c793d6a, with an empty build folder of its own.
That commit holds the fixed outline, the bench check of the record port in core reset, the proofs of the
surviving mutants and the timing reports. The command synthesized the frozen RTL, placed, built the clock
trees, routed, ran the ECO and the finish stage, wrote the views and the unit picture, ran the whole
sign-off, the project's own checks including the view check, and the timing reports. It took 46 minutes
and ended without an error.

The layout is the signed-off one of ``signoff_pass.rst``: the final DEF and netlist are byte for byte the
same, and so is the unit picture.

Sign-off
--------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 38 s
    PASS  size         2 of 2 items passed, 54 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  design       14 of 14 items passed, 76 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  bench        13 of 13 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 179 s
    PASS  crossings    8 of 8 items passed, 211 s
    PASS  macros       15 of 15 items passed, 222 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 243 s
    PASS  slack        45 of 45 items passed, 252 s
    PASS  corners      11 of 11 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 266 s
    PASS  lvs          7 of 7 items passed, 458 s
    PASS  power        4 of 4 items passed, 597 s
    PASS  gatesim      18 of 18 items passed, 601 s
    PASS  exceptions   3 of 3 items passed, 637 s
    PASS  sdc          21 of 21 items passed, 638 s
    PASS  constrained  19 of 19 items passed, 638 s
    PASS  clocks       22 of 22 items passed, 638 s
    PASS  mutants      2 of 2 items passed, 678 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  rtl          7 of 7 items passed, 760 s
    PASS  ir           2 of 2 items passed, 907 s
    PASS  routing      6 of 6 items passed, 958 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against ``signoff_pass.rst`` every figure is the same except the mutant score, which rose from 26 to 27 of
30 because the bench now checks the record port while ``rst_n`` is low (``reset_record_check.rst``). The
survivors are 7, 9 and 11 of the whole draw and 91 and 95 of the control draw. 7, 11, 91 and 95 are proved
equivalent by the project's proofs (``survivors_decoder_apb.rst``, ``survivors_detect_clock.rst``,
``survivor_pair_product.rst``), and 9 keeps every property of the handshake and moves a queued transfer by
one pclk cycle. The sign-off's own proofs did not decide them in their time, so it still counts them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS, functional / shift
     - +56.8 ps / +4,493.8 ps
   * - hold slack, functional / shift (both at FF)
     - +7.7 ps / +6.8 ps
   * - IR drop from the bumps, VDD / VSS
     - 1.42% / 0.96%
   * - DRC and router violations
     - 0 and 0
   * - power at the workload (macros)
     - 60.6 mW (42.6 mW)
   * - cells, taps and macros
     - 15,619 um2, 59.9% of the core
   * - lines / branches covered
     - 99.6% / 98.9%
   * - mutants caught, all / control
     - 90% (27 of 30) / 90% (18 of 20)
   * - record latency, decode cycles, gap, records lost
     - 943 ns, 539, 999 ns, 0

Own checks
----------

::

    pclk              181      107.3      118.0       10.7       80 ok
    clk_log           542      335.2      342.7        7.5       80 ok
    clk_log    insertion 342.7 ps, limit 420 ps ok
    clk_dec         12593      340.4      369.2       28.8       80 ok
    clk_dec    insertion 369.2 ps, limit 420 ps ok
    clk_samp         4652      308.4      314.8        6.3       80 ok
    clk_samp   insertion 314.8 ps, limit 350 ps ok
    crossing clk_samp -> clk_dec: 46 registers, skew 43.5 ps, limit 80 ps ok
    check_clocks: PASS, mode func, corner slow
    check_clocks: PASS, mode func, corner typical
    check_clocks: PASS, mode func, corner fast
    check_clocks: PASS, mode shift, corner slow
    check_clocks: PASS, mode shift, corner typical
    check_clocks: PASS, mode shift, corner fast
    check_vt_share: PASS, SLVT share 5.03% (limit 25%)
    scan_shift: 16 chains, longest 1260 flops, 2584 shift cycles
    reset_check: 0 of 1248 sampled cycles had an unknown control output
    check_views: PASS

The scan check found no wrong bit in any of the 16 chains. The view check read the six timing models, the
abstract and both constraint files back and held every model to the flat block within 8 ps and 1%.

Timing reports
--------------

``make timing-reports`` timed the layout again on this run's parasitics, one session a mode and corner, and
matched every worst slack of the sign-off within 1 ps::

    func SS setup: sign-off 56.824 ps, session 56.824 ps, ok
    func SS hold: sign-off 19.354 ps, session 19.354 ps, ok
    func TT setup: sign-off 275.216 ps, session 275.216 ps, ok
    func TT hold: sign-off 10.658 ps, session 10.658 ps, ok
    func FF setup: sign-off 341.006 ps, session 341.188 ps, ok
    func FF hold: sign-off 7.699 ps, session 7.699 ps, ok
    shift SS setup: sign-off 4493.783 ps, session 4493.783 ps, ok
    shift SS hold: sign-off 19.354 ps, session 19.354 ps, ok
    shift TT setup: sign-off 4733.062 ps, session 4733.062 ps, ok
    shift TT hold: sign-off 10.658 ps, session 10.658 ps, ok
    shift FF setup: sign-off 4862.782 ps, session 4862.782 ps, ok
    shift FF hold: sign-off 6.839 ps, session 6.839 ps, ok
    timing_tables: PASS, tables regenerated from ``make timing-reports`` on ``build/signoff-full``

It rewrote the exception and crossing tables of the specification and the integration notes, the worst
paths of ``worst_paths.rst`` and the counts of ``exceptions.rst`` with the same figures as before. Only
the line that names the sign-off folder changed.

Not run
-------

The sign-off command's own mutant proofs stay undecided for the five survivors, as before. The clean run
used the flow's default eight threads and the machine's other work, so its stage times are not a benchmark.
