Release 1.2: clock trees rebuilt to a clock slew limit
======================================================

Release 1.2 is a new layout of the frozen netlist whose clock trees are built to a clock slew limit of
60 ps in both modes. The stages up to placement are those of release 1.1; the tree script, the
constraints' slew line and the own clock check change. This record gives the cause of each fault found in
the 1.1 trees, the fix, what differs before the tree, and a comparison of the two layouts.

Faults and causes
-----------------

- SRAM clock slew. Each SRAM was hung on its tree by a BUFx6f LVT leaf buffer placed beside its clock
  pins. The two-port register files have two clock pins of 25 fF each, so the buffer drove 51 fF and gave
  115 ps at its output and 88.5 ps at the pins at SS (61.0 ps at TT). Nothing judged SRAM clock slew.
- SRAM insertion and skew. The leaf buffer was fed from the input net of the nearest register leaf driver,
  whatever that net's arrival. With the slow edge on top, the delay-line SRAMs reached 349.5 ps at SS,
  0.5 ps inside clk_samp's 350 ps limit, and the clk_dec SRAMs spread from 304.3 to 394.5 ps, 90.2 ps of
  skew with the clk_dec registers.
- Tree root slew. The balancing of the three trees delays the earliest root by cells from a list that held
  the HB delay cells. An HB4xp67 in front of the clk_samp tree's BUFx24 root gave 115 ps at SS at that
  buffer's input. In all, 32 pins of the trees were over 60 ps at SS.
- SRAM nets by name. The script took each SRAM clock pin off its net and noted the net's name. It then
  renamed the clk_log root, which synthesis had named ``rec_clk``, and created a new net ``rec_clk`` for
  the port, so the sweep-log SRAMs were hung on the port's net in 1.0 (run record *Release 1.1: a driver
  of its own for rec_clk*). Release 1.1 moved them off by ECO, and the script kept the fault.
- Scan-shift output hold. The port budgets count from a reference register at the mean clock arrival.
  The sign-off's timer takes that register's early arrival for an output hold check, and in scan shift
  the register's early and late arrivals lie 15 to 29 ps apart. ``det_strobe`` passed sign-off at FF by
  7.0 ps, and was 7.5 ps short counted from the mean. The router's timer applies its own common-path
  credit to the same check and reported +21 ps, so its hold repair never saw the miss.

Fix
---

- Constraints. Both modes set ``set_max_transition 60 -clock_path [all_clocks]`` (backend plan, Clock
  slew and insertion margin). The tree builder takes its leaf aim from that limit: 46.2 ps at the registers, where it aimed at
  33.4 ps before.
- SRAM nets. The tree script keeps each SRAM clock net as an object from the moment it takes the pin off.
- SRAM leaves. Each SRAM gets a leaf buffer of its own beside its pins, sized from BUFx16f SLVT up until
  the slew at its pins is within 45 ps at SS: all twenty took BUFx16f, and one (``macro_clock_buffer_0``,
  the 128-deep delay line's) was raised to BUFx24 in the later pass over the trees. The feed is the
  net of the SRAM's tree, within 80 um, whose arrival plus 30 ps for the buffer comes nearest the mean of that tree's registers,
  with 0.3 ps a micron for the wire that the feed adds.
- ``rec_clk``. The script creates ``rec_clk_driver``, a BUFx24 SLVT, as a branch of the clk_log leaf net
  nearest the pin (``clknet_leaf_4_clk_log_root``), as the 1.1 ECO did, and nothing else hangs on the
  port's net.
- Tree slew. After the trees, each buffer and clock gate whose loads see more than 45 ps at SS is sized up
  its ladder (BUFx4f to BUFx24 SLVT, ICGx4 to ICGx8DC), and a net that the strongest cell cannot drive
  within that aim has its loads split over two BUFx16f buffers. On this layout 15 drivers were sized up and
  eight nets split. The balancing now takes only cells that keep every net at the root within 45 ps. It
  put a BUFx4 in front of the clk_samp tree's root buffer and then an HB4xp67 and an HB2xp67 ahead of it,
  each driving the next small cell of the chain, and one BUFx4 on clk_log; 1.1 had one HB4xp67 driving
  the root buffer.
- Port hold. After the tree's timing repair, the script delays ``det_strobe`` and the scan outputs on
  ``clk_samp`` until their output hold in scan shift at FF is 15 ps clear of the mean arrival of the
  shift clock's registers, counted by the script itself from the timer's arrivals. ``det_strobe`` took one
  HB2xp67 ahead of its port buffer (+18.2 ps at this stage); the scan outputs needed none.
- Clock check. ``make check-clocks`` now reads the slew at every pin of the clock network at each corner
  and mode against the constraints' limit, judges each SRAM clock pin as a sink of its domain (insertion
  10 ps inside the limit at SS, skew against the domain's registers), holds the registers to the same
  10 ps, and judges the output hold of ``det_strobe`` and the scan outputs from the mean.

What differs before the tree
----------------------------

The synthesized netlist is 1.1's byte for byte (sha256 ``b0f621d2...``) and so is the floorplan DEF. The
placement is not. Global placement is timing driven and runs a design repair between its iterations, and
the placement repair stage runs one more; both read the new clock-path slew limit. The repair at placement
inserted 114 buffers and resized 9 cells, where 1.1's inserted 106 and resized 6, and the placed DEF holds
63,148 components against 63,138, with cells moved throughout. No other input of those stages changed.

The clock check on the 1.1 layout
---------------------------------

The new check fails on the 1.1 layout in all six sessions, as it must (``scripts/check_clocks.tcl`` on
1.1's routed netlist and extraction, one session a mode and corner, as ``make check-clocks`` runs it)::

    clock slew tree buffer     2092 pins, worst  115.0 ps at macro_clock_buffer_0/Y, 32 over 60.0 ps FAIL
    clock slew SRAM clock pin    32 pins, worst   88.5 ps at u_correlator.u_delay128.u_macro/wclk, 24 over 60.0 ps FAIL
    check_clocks: clk_samp SRAM insertion 349.5 ps, limit 340.0 ps FAIL
    check_clocks: clk_dec SRAM clock pins 10, 304.3 to 394.5 ps, skew with the registers 90.2 ps, limit 80 ps FAIL
    check_clocks: FAIL, mode func, corner slow, 4 items over their limits
    check_clocks: FAIL, det_strobe output hold -7.5 ps from the mean arrival of u_field.u_check.frame_snr[13]$_DFF_P_/CLK (timer 7.0 ps)
    check_clocks: FAIL, mode shift, corner fast, 2 items over their limits

Before and after
----------------

Clock figures from the own clock check on each layout's flow extraction, functional mode at SS unless
stated; slack, power, IR and DRC from each layout's whole sign-off. Times in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Worst slew at SRAM clock pins, SS / TT / FF
     - 88.5 / 61.0 / 46.8
     - 39.2 / 32.4 / 29.7
   * - Worst slew at register clock pins, SS / TT / FF
     - 43.0 / 30.9 / 24.8
     - 47.1 / 34.7 / 28.9
   * - Worst slew at any pin of the trees, SS
     - 115.0 (32 pins over 60)
     - 52.1 (none over 60)
   * - clk_samp registers: insertion / skew
     - 314.8 / 6.3
     - 321.7 / 10.9
   * - clk_dec registers: insertion / skew
     - 369.2 / 28.8
     - 375.4 / 38.4
   * - clk_log registers: insertion / skew
     - 343.3 / 8.1
     - 357.9 / 27.1
   * - pclk registers: insertion / skew
     - 118.0 / 10.7
     - 147.2 / 20.7
   * - Worst skew at the registers of a crossing
     - 43.5
     - 44.9
   * - clk_samp SRAM pins: insertion / skew with the registers
     - 349.5 / 41.1
     - 327.7 / 16.9
   * - clk_dec SRAM pins: insertion / skew with the registers
     - 394.5 / 90.2
     - 381.8 / 44.8
   * - clk_log SRAM pins: insertion / skew with the registers
     - 395.2 / 60.0
     - 344.6 / 27.1
   * - Shift output hold at FF from the mean: ``det_strobe`` / worst scan output
     - -7.5 / +9.7
     - +17.4 / +9.7
   * - Setup slack, functional SS / TT / FF
     - +56.8 / +275.2 / +341.0
     - +45.0 / +274.9 / +320.2
   * - Setup slack, shift SS / TT / FF
     - +4,493.8 / +4,733.1 / +4,862.8
     - +4,494.3 / +4,731.0 / +4,859.6
   * - Hold slack, functional SS / TT / FF
     - +19.4 / +10.7 / +7.7
     - +18.8 / +10.3 / +7.5
   * - Hold slack, shift SS / TT / FF
     - +19.4 / +10.7 / +6.8
     - +18.8 / +10.3 / +7.5
   * - Cells driving the clock network
     - 1,129
     - 1,092
   * - Clock network power at the workload (estimate)
     - 4.20 mW
     - 3.98 mW
   * - Power at the workload (estimate)
     - 60.58 mW
     - 60.40 mW
   * - Utilization of the core
     - 59.86%
     - 59.96%
   * - DRC violations / stock markers not judged
     - 0 / 169,957
     - 0 / 169,222
   * - Static IR drop, VDD / VSS
     - 1.42% / 0.96%
     - 1.42% / 0.96%

The trees have fewer cells and 5% less power, because the leaves aim at 46.2 ps rather than 33.4 ps, and
their registers see slower edges (47.1 ps at SS against 43.0 ps) and more skew, all within the limits.
Every register and SRAM clock pin lies at least 12 ps inside its insertion limit at SS. The worst scan
output keeps the +9.7 ps of 1.1 (``scan_out[0]``); the tree script judged it from its placement estimate
and added no cell there. Setup slack at SS fell from +56.8 to +45.0 ps; the run record *Worst paths of
the signed-off layout* lists the worst paths of each clock. The load steps on
``rec_clk`` give the same picture as in 1.1 (integration notes, Views): no clk_log sink moves, the
sweep-log SRAMs stay at 344.6 ps at SS, the least record check is the output hold at FF with 100 fF,
+33.3 ps (1.1: +45.5 ps), and the slew at the pin is 41.6 ps at SS with 50 fF and 81.7 ps with 100 fF
(1.1: 43.3 and 85.1 ps), over the 33.4 ps aim above 25 fF at SS and 50 fF at FF.

The first build of the new tree script hung ``rec_clk_driver`` on the input net of the leaf driver
nearest the pin, as the 1.0 script fed its port buffer. On the new trees that net is a trunk
(``clknet_2_1__f_clk_log_root``), not a net that clocks registers, so the script now takes the leaf net
itself (``clknet_leaf_4_clk_log_root``), as the 1.1 ECO did. That moved the pin's edge later and cut the
output hold at FF with 100 fF from +43.5 to +33.3 ps; the figures here are from the second build.

Sign-off
--------

A whole sign-off of the development layout with ``--record`` gave::

    SIGNOFF PASS sswd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``, which the next run's ``record`` check compares against.

Clean run
---------

``make signoff`` ran once in a fresh clone of commit 3ce92f3 with an empty build folder. The synthesized
netlist, the routed DEF and the routed netlist equal those of the development run byte for byte, so every
figure above holds for it. The sign-off command gave::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks passed: the clock check in all six sessions, SLVT 5.41%, scan shift through all 16 chains
with no wrong bit, the four-state reset check with no unknown control output in 1,248 sampled cycles, and
the view check, with the functional SDC at +39.2 ps setup and +19.3 ps hold at SS on the flow's extraction
and the ``rec_clk`` arcs covering 10 to 100 fF. The equivalence checker proved the routed netlist equal to
the RTL after merging the 21 clock gate copies (``make equiv-final``). The timing reports regenerated the
worst-path record, the exception counts, the crossing table and the constraint tables. The load check
failed on the slew at the ``rec_clk`` pin alone, at 50 and 100 fF at SS and 100 fF at FF in both modes,
so the run ended with make's error status (exit code 2) for that open item.

Unchecked
---------

- The clock check reads the flow's extraction, one SPEF for every corner, not the sign-off's parasitics.
  A session on the sign-off's SS parasitics moved the latest arrivals by up to 6.3 ps (``pclk``) and the
  worst tree slew from 52.1 to 56.3 ps, still under 60 ps.
- The port-hold step in the tree script counts from its own placement estimate; the routed figures come
  from the clock check alone, and no later stage of the flow looks at them again.
- The slew at the ``rec_clk`` pin above 25 fF at SS and 50 fF at FF stays over the 33.4 ps aim
  (``signoff/pending``, ``rec_clk_slew``).
- The SRAM views remain typical-only, so the 10 ps margin at their clock pins is judged on those views.
