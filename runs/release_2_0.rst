Release 2.0
===========

Release 2.0 is commit 3553f61. This record gives the excerpts of its clean ``make signoff``: a fresh
clone of that commit with an empty build folder, both builds one after the other, 136 minutes in all,
make's exit status 0. ``sswd``'s synthesized netlist (sha256 ``b0f621d2...``) and routed DEF
(``167ce367...``) are release 1.2's byte for byte; ``sswd42``'s routed DEF (``1e3c9c9d...``) is its
closure run's (run record *sswd42 closure*, run 6). The figures of both builds stand in the README's
targets table; the derivative's hand-off is in run record *sswd42 hand-off*.

Sign-off of ``sswd``, the check lines of its summary (``build/signoff-full``)::

    signoff 1.6d: sswd (block, asap7); logs in /var/cache/sswd-clean20/signoff-full
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 60 s
    PASS  bench        13 of 13 items passed, 75 s
    PASS  grid         7 of 7 items passed, 75 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    8 of 8 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 205 s
    PASS  electrical   13 of 13 items passed, 206 s
    PASS  slack        45 of 45 items passed, 214 s
    PASS  corners      11 of 11 items passed, 215 s
    PASS  macros       15 of 15 items passed, 225 s
    PASS  coverage     3 of 3 items passed, 240 s
    PASS  lvs          7 of 7 items passed, 397 s
    PASS  power        4 of 4 items passed, 513 s
    PASS  mutants      2 of 2 items passed, 529 s
    PASS  gatesim      18 of 18 items passed, 535 s
    PASS  exceptions   3 of 3 items passed, 540 s
    PASS  clocks       22 of 22 items passed, 541 s
    PASS  constrained  19 of 19 items passed, 541 s
    PASS  sdc          21 of 21 items passed, 541 s
    PASS  drc          3 of 3 items passed, 629 s
    PASS  rtl          7 of 7 items passed, 720 s
    PASS  routing      6 of 6 items passed, 800 s
    PASS  ir           2 of 2 items passed, 801 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off of ``sswd42`` (``build/signoff-full-sswd42``)::

    signoff 1.6d: sswd42 (block, asap7); logs in /var/cache/sswd-clean20/signoff-full-sswd42
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 43 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  bench        13 of 13 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 167 s
    PASS  crossings    8 of 8 items passed, 198 s
    PASS  macros       15 of 15 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 230 s
    PASS  electrical   13 of 13 items passed, 288 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  slack        45 of 45 items passed, 302 s
    PASS  corners      11 of 11 items passed, 304 s
    PASS  mutants      2 of 2 items passed, 370 s
    PASS  lvs          7 of 7 items passed, 411 s
    PASS  power        4 of 4 items passed, 538 s
    PASS  gatesim      18 of 18 items passed, 561 s
    PASS  drc          3 of 3 items passed, 640 s
    PASS  exceptions   3 of 3 items passed, 652 s
    PASS  clocks       22 of 22 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 653 s
    PASS  sdc          21 of 21 items passed, 653 s
    PASS  rtl          7 of 7 items passed, 752 s
    PASS  routing      6 of 6 items passed, 788 s
    PASS  ir           2 of 2 items passed, 855 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks and generated reports, in the order that ``signoff-config`` runs them, first
for ``sswd``, then for ``sswd42``::

    power_units: PASS, 14 rows add up to the sign-off's 60.400 mW
    check_floorplan: PASS
    rec_clk_load: PASS, mode func, corner slow
    rec_clk_load: PASS, mode func, corner fast
    rec_clk_load: PASS, mode shift, corner slow
    rec_clk_load: PASS, mode shift, corner fast
    equiv: PASS
    check_clocks: PASS, mode func, corner slow
    check_clocks: PASS, mode func, corner typical
    check_clocks: PASS, mode func, corner fast
    check_clocks: PASS, mode shift, corner slow
    check_clocks: PASS, mode shift, corner typical
    check_clocks: PASS, mode shift, corner fast
    check_vt_share: PASS, SLVT share 5.41% (limit 25%)
    SCAN SHIFT PASS
    RESET CHECK PASS
    check_views: PASS
    timing_tables: PASS, tables regenerated from ``make timing-reports`` on ``build/signoff-full``

    power_units: PASS, 14 rows add up to the sign-off's 61.279 mW
    check_floorplan: PASS
    rec_clk_load: PASS, mode func, corner slow
    rec_clk_load: PASS, mode func, corner fast
    rec_clk_load: PASS, mode shift, corner slow
    rec_clk_load: PASS, mode shift, corner fast
    equiv: PASS
    check_clocks: PASS, mode func, corner slow
    check_clocks: PASS, mode func, corner typical
    check_clocks: PASS, mode func, corner fast
    check_clocks: PASS, mode shift, corner slow
    check_clocks: PASS, mode shift, corner typical
    check_clocks: PASS, mode shift, corner fast
    check_vt_share: PASS, SLVT share 3.80% (limit 25%)
    SCAN SHIFT PASS
    RESET CHECK PASS
    check_views: PASS
    timing_tables: PASS, tables regenerated from ``make timing-reports`` on ``build/signoff-full-sswd42``

The lines above were copied from the run's log; nothing else of the log is judged here.
