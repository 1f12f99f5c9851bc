Release 1.0
===========

Release 1.0 is commit b58709f. ``make signoff SIGNOFF_FLAGS=--release`` and then ``make views`` were run
once in a fresh clone of that commit, with an empty build folder of their own. The sign-off command ran
with ``--release``, which runs every check and admits nothing open. Both make calls ended with exit code 0
after 42 minutes in all::

    make signoff exit 0
    views: build/sswd/views holds sswd_func_slow.lib sswd_func_typical.lib sswd_func_fast.lib sswd_shift_slow.lib sswd_shift_typical.lib sswd_shift_fast.lib sswd.lef sswd_func.sdc sswd_shift.sdc sswd.gds sswd.v sswd.spef sswd.def
    make views exit 0

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  bench        13 of 13 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 158 s
    PASS  crossings    8 of 8 items passed, 172 s
    PASS  macros       15 of 15 items passed, 177 s
    PASS  parasitics   3 of 3 items passed, 197 s
    PASS  electrical   13 of 13 items passed, 198 s
    PASS  slack        45 of 45 items passed, 207 s
    PASS  corners      11 of 11 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 368 s
    PASS  gatesim      18 of 18 items passed, 492 s
    PASS  exceptions   3 of 3 items passed, 504 s
    PASS  clocks       22 of 22 items passed, 505 s
    PASS  constrained  19 of 19 items passed, 505 s
    PASS  sdc          21 of 21 items passed, 505 s
    PASS  power        4 of 4 items passed, 559 s
    PASS  drc          3 of 3 items passed, 579 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  rtl          7 of 7 items passed, 674 s
    PASS  routing      6 of 6 items passed, 777 s
    PASS  ir           2 of 2 items passed, 837 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release, with nothing left out. Every figure equals that of the closure run
(``closure_signoff.rst``) but the bench's simulation time.

Own checks and reports
----------------------

::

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
    timing_tables: PASS, tables regenerated from ``make timing-reports`` on ``build/signoff-full``

Same layout and views
---------------------

The final DEF, netlist, SPEF and GDS layout, the LEF, both SDC files and all six timing models are byte for
byte those of the closure run, and the timing reports rewrote the committed tables and the unit picture
unchanged. The views are build outputs and are not committed: ``make signoff`` or ``make finish views``
rebuilds them from the committed files.

What stays open
---------------

Nothing fails, so the pending list is empty. The open items of the README stand: five mutants that the
bench cannot catch (four proved equivalent by the project, one that moves a queued transfer by a pclk
cycle), thin hold margins, the ``rec_clk`` net that also clocks the log macros, the field layout and
scrambler seed taken from a public decode rather than the standard's text, and the estimates that rest on
the macros' typical-only views and assumed power.
