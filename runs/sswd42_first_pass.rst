sswd42 first full pass
======================

The first full pass takes the derivative from RTL to GDS with the released block's flow and its
clock-tree script, then runs the whole sign-off in both modes and every own check. It was built from
commit 3e0987b with ``make synth place finish views unit-picture clock-picture congestion-map
CONFIG=sswd42`` (15 minutes on eight threads), and signed off with ``make signoff-run CONFIG=sswd42
SIGNOFF_FLAGS=--record`` (14 minutes), which wrote the derivative's rows of ``runs/signoff.csv``.

Sign-off
--------

The sign-off command passed every check::

    PASS  slack        45 of 45 items passed, 231 s
    PASS  clocks       22 of 22 items passed, 570 s
    PASS  drc          3 of 3 items passed, 650 s
    PASS  ir           2 of 2 items passed, 813 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sswd42: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable in this run, because the run wrote the figures that the next one
compares with. The die-area goal was not yet in the configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - sswd42, first pass
     - sswd, release 1.2
   * - Setup slack, func, SS
     - +50.8 ps
     - +45.0 ps
   * - Hold slack, FF
     - +7.9 ps
     - +7.5 ps
   * - Cells after synthesis
     - 58,623
     - 54,337
   * - Utilization of the core after routing, taps included
     - 60.4%
     - 60.0%
   * - Wire length
     - 433,280 um
     - 381,764 um
   * - Power at the workload, TT
     - 61.37 mW
     - 60.40 mW
   * - Static IR drop, VDD / VSS
     - 1.47% / 0.95%
     - 1.42% / 0.96%
   * - Testbench: iterations run, decode at the cap, record latency
     - 8, 538 cycles, 941 ns
     - 4, 539 cycles, 943 ns
   * - Coverage lines / branches, mutants
     - 99.57% / 98.76%, 27 of 30 and 18 of 20
     - 99.57% / 98.90%, 27 of 30 and 18 of 20

The power at the workload is 1.6% over the released block's, on a workload that runs five of its
twelve codewords to the cap of 8 (release 1.2: one to the cap of 4). It was not broken down by unit
in this pass.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-floorplan``
     - pass: core 56.5% at placement, regions 50.5%, 62.1% and 53.7%, pins on their edges in
       release 1.2's order, 16 chains
   * - ``make check-clocks``
     - fail at SS in both modes, pass at TT and FF (below)
   * - ``make check-vt``
     - pass: SLVT 5.27% of the logic cells
   * - ``make check-scan``
     - pass: every chain shifts in the routed netlist
   * - ``make check-reset``
     - pass: four-state reset of the routed netlist
   * - ``make check-views``
     - fail: APB input hold in the slow and typical models (below); every other item passes
   * - ``make check-rec-clk``
     - fail: slew at the pin, as in release 1.2, and the sweep-log SRAM's insertion; the 60 ps clock
       slew limit holds up to 70.3 fF at SS and 101.0 fF at FF
   * - ``make equiv-final``
     - pass: the routed netlist is equivalent to the RTL at 42 lanes (22 clock-gate copies merged)

The first attempt of ``make check-views`` stopped at its first file: the view check's procedures
had not been given the build's view name when the views took it. After that fix the check ran as
above. The other checks ran unchanged.

Clock trees
-----------

The trees come from the released block's tree script with the 60 ps clock slew limit. The figures
are the clock check's, functional mode at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers, insertion (limit)
     - Skew
     - SRAM clock pins, insertion
   * - clk_samp
     - 290.5 ps (340 ps)
     - 6.9 ps
     - 312.2 to 316.6 ps
   * - clk_dec
     - 384.8 ps (410 ps)
     - 40.7 ps
     - 359.0 to 391.7 ps
   * - clk_log
     - 390.3 ps (410 ps)
     - 30.4 ps
     - 365.4 to **423.4 ps**

The worst clock slew is 52.4 ps at a tree buffer, 46.8 ps at a register and 39.6 ps at an SRAM pin,
all under 60 ps, with 1,064 clock cells (release 1.2: 1,092). Both divided trees' registers meet
410 ps, as the design review's finding D3 asks, with 20 ps left on clk_log, whose sinks now lie east
of a wider decoder band (release 1.2: 357.9 ps).

Misses
------

Each miss stands in ``signoff/pending`` under the heading ``sswd42:``, keyed ``sswd42_`` and the
check's name. The sign-off command takes a key of the form ``sswd42:NAME`` for one of its own checks
and stops with an error on any other, so the project's own rows carry no colon.

- One sweep-log SRAM, ``u_field.u_log.g_log[0]``, has its clock pin at 423.4 ps at SS (428.3 ps in
  shift), over 410 ps. The tree script fed its leaf buffer from a clk_log leaf net that its estimate
  put 29 ps past the aim, the best net within its 80 um reach of the north-east log bank. The other
  seven log SRAMs are within 2 ps of the aim at the script's estimate.
- The crossing from clk_log to clk_samp (69 registers) sees 85.1 ps of skew at SS in shift, over
  80 ps, and 79.2 ps in func. Release 1.2 has 43 to 49 ps. The latest clk_log register arrives
  32 ps later than in release 1.2.
- The ``rec_clk`` pin's slew passes the trees' 33.4 ps aim above 25 fF at SS, as in release 1.2.
- The slow and typical timing models ask for up to 15.6 ps more hold time from pclk at
  ``pwdata[10]``, ``pwdata[13]``, ``pwdata[14]`` and ``pwdata[15]`` than the flat block (at
  ``pwdata[10]`` at SS, 25.5 ps against 10.1 ps), over the view check's 8 ps plus 1%. The models
  are pessimistic there, so a chip that meets them meets the block. The fast models agree. The cause was not looked into in this pass.

Not run in this pass: the timing reports of ``make timing-reports``, which are kept for the released
block, and a release-mode sign-off.

Clean rebuild
-------------

``make signoff`` from a clean clone of commit 23472e1 rebuilt both builds one after the other. The
derivative's routed DEF equals this pass's byte for byte (sha256 ``b37074ad...``), and the sign-off
gave SIGNOFF PASS with 29 checks passed: the record check, comparing with the rows that this pass
wrote, and the goals with the die-area goal that the freeze added. The own checks gave the same
results and the same misses. The released block's routed DEF in that run equals release 1.2's
(``167ce367...``), with SIGNOFF PASS and 29 checks passed.
