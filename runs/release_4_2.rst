Release 4.2: sswd_compact's clock slew on sign-off's parasitics
================================================================

Release 4.2 lays out ``sswd_compact`` again. On release 4.1's layout one clock pin was over the
constraints' 60 ps clock-path slew limit on sign-off's parasitics, at SS in both modes::

    sswd_compact:electrical:slew/func/SS: 1 pins over; worst clkbuf_leaf_1_u_decoder__13177_/A 0.06167 ns (at most 0.06)
    sswd_compact:electrical:slew/shift/SS: 1 pins over; worst clkbuf_leaf_1_u_decoder__13177_/A 0.06167 ns (at most 0.06)

Sign-off's ``electrical`` check passed that layout (13 of 13 items; its ``max_slew.rpt`` at func SS
lists the Liberty limit of 320 ps only), and the own clock check read 59.5 ps there on the flow's
extraction and passed it. This record covers the measurement, the changes, the check seen to fail on
release 4.1's layout and the runs. The layout stages ran on eight threads.

The failing pin
---------------

``make finish CONFIG=sswd_compact`` at 9c35fb9 rebuilt release 4.1's layout; its own clock check gave
the same worst tree pin, ``clkbuf_leaf_1_u_decoder__13177_/A`` at 59.5 ps at SS. The pin is the far
load of ``clknet_0_u_decoder__13177_``, a gated clk_dec net on which one ``BUFx12f`` drives three leaf
buffers of the check unit's sign registers: two 42 to 46 um south, read at 38 ps, and this one 51 um
north. The routed branch north runs about 80 um on M5 to M7, 20 um of it on M5, with a detour of
about 12 um west and back. The driver's output read 30.7 ps.

``sta`` read the slew of every clock pin of that layout, once with the flow's extraction
(``final/sswd.spef``) and once with sign-off's ``parasitics/SS.spef`` of a ``signoff run --only
electrical``, on the same netlist, constraints (func) and SS Liberty:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off's slew over the flow's, SS
     - ``sswd_compact`` 4.1
     - ``sswd`` 4.1
   * - Clock pins read (flow's slew over 20 ps)
     - 20,228 (13,572)
     - 20,202 (14,404)
   * - Mean ratio, flow's slew over 20 ps
     - 0.971
     - 0.972
   * - Largest ratio, flow's slew over 20 ps
     - 1.114 (``clkbuf_2_0_0_clk_log_root/A``, 34.1 against 38.0 ps)
     - 1.089 (``slew_split5816/A``)
   * - Largest ratio over 45 ps
     - 1.036
     - 1.071
   * - Worst pin
     - 59.5 against 61.7 ps
     - 52.6 against 55.0 ps (``slew_split5819/A``)

Changes
-------

- The own clock check (``scripts/check_clocks.tcl``) holds every clock pin 12% inside the SDC's
  limit, at 52.8 ps, at every mode and corner (commit 66fa660).
- The ECO stage (``flow/eco.tcl``), before its timing repairs, gives every clock net with loads over
  the same 52.8 ps at any scene a ``BUFx12f_ASAP7_75t_SL`` repeater for those loads, placed midway
  between the driver and them, with the driver net's routing rule and on M5 to M7. ``follow_edits
  -detailed`` places and routes the edit, and the design is extracted again (commit 66fa660).
- ``sswd_compact``'s revision is 0x32, so ``ID`` reads 0x0004_1532 (commit c15dc47).

Check seen to fail
------------------

The changed clock check, run on release 4.1's ``sswd_compact`` netlist and flow extraction (func, SS),
exits 1::

    check_clocks: clock slew limit 60.0 ps from constraints/func, held at 52.8 ps
    clock slew tree buffer            2054 pins, worst   59.5 ps at clkbuf_leaf_1_u_decoder__13177_/A, 1 over 52.8 ps FAIL
    check_clocks: FAIL, mode func, corner slow, 1 items over their limits

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pass
     - What changed and what it gave
   * - 1 (66fa660, revision 0x31)
     - Release 4.1's ``sswd_compact`` from its routed database through the new ECO stage: one
       repeater, ``clock_slew13448`` at (94.6, 77.6) um, took the pin to 17.9 ps. The edit's global
       route showed 29 edges over capacity, which the router's detailed pass cleared (0 violations);
       hold read -1.4 ps after the edit and the timing repair took it to +7.70 ps, setup +10.13 ps as
       before. Own clock checks at every mode and corner passed (worst tree pin 49.4 ps, clk_dec
       skew 35.5 ps, clk_samp to clk_dec crossing 40.3 ps); sign-off's ``electrical`` passed, 13 of
       13. ``sswd`` through the same stage: no clock load over the aim, no edit, its routed DEF
       byte for byte release 4.1's (sha256 ``194babe6...``); its own clock checks pass at 52.6 ps.
   * - 2 (c15dc47)
     - ``sswd_compact`` at revision 0x32 from synthesis: a new layout, on which the ECO stage gave
       one load a repeater, ``clkbuf_2_0__f_clk_log_root_split/A``, 57.0 ps before it and 24.9 ps
       after it. ``make signoff-run SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 28 passed, record written
       (commit c71c376). Setup at SS +104.9 ps, hold at FF +7.4 ps, power 60.40 mW. On sign-off's SS
       parasitics the worst clock pin reads 51.1 ps in both modes
       (``clkbuf_2_2__f_clk_samp_tree_root5219_split/A``).
   * - 3 (16ccbe9)
     - The release run: ``make signoff`` in a fresh clone with an empty build folder, all four builds
       in their lanes. 19 of 19 parts passed in 135 minutes. Each sign-off run gave SIGNOFF PASS with
       28 passed, the record check 22 of 22 against ``runs/signoff.csv``; the lock check was not
       applicable, with no locked copy to compare with in that clone, and passed 3 of 3 for
       each build when run apart in the project's checkout. Every own check passed on all four,
       ``compare-lp`` and ``make compare-lef CONFIG=sswd_lp`` too. The routed DEFs of ``sswd``,
       ``sswd42`` and ``sswd_lp`` are byte for byte release 4.1's (``194babe6...``,
       ``0f605362...``, ``6265ef80...``), and ``sswd_compact``'s is pass 2's (``61e6491b...``).
       Its regenerated worst-path and crossing tables are byte for byte pass 2's.

Between c15dc47 and 16ccbe9 the ECO stage came to read the limit from the constraints instead of
having it written in (the same 52.8 ps aim), and the power-by-unit table came to count the
repeaters (``clock_slew*``) in its clock network row: on pass 2's layout ``make power-units`` had
stopped with ``power_units: FAIL, clock_slew15483 (BUFx12f_ASAP7_75t_SL) drives a clock net but falls
in the row Other: repair, hold and port buffers, top-level gates``; with the change its 14 rows add
up to sign-off's 60.396 mW.

Weaknesses
----------

- Sign-off's ``electrical`` check does not hold the clock pins to the constraints' 60 ps clock-path
  limit: it passed release 4.1's layout with the pin at 61.67 ps. Only the own clock check holds that
  limit, on the flow's extraction, 12% inside it.
- The 12% rests on the two layouts compared above. A pin whose slew sign-off reads more than 1.136
  times the flow's could pass the check at 52.8 ps and still be over 60 ps on sign-off's parasitics;
  the release run's sign-off parasitics of ``sswd_compact`` were read for that (51.1 ps at worst), those
  of the other builds were not.
- The repeater adds a buffer level to its branch, placed at the midpoint of the driver and its loads,
  not on the routed wire; on pass 2's layout it moved no skew or insertion figure over its limit.
  Its routing after the edit went through the router's own ``follow_edits``, whose global route
  showed 20 edges over capacity on pass 2 (29 on pass 1) before the detailed route cleared them.
- The ``rec_clk`` load check still holds the slew at ``rec_clk`` to 60 ps on the flow's extraction,
  without the 12%: 54.7 ps for ``sswd_compact`` and 54.2 ps for ``sswd_lp`` at the 60 fF load limit at
  SS. Sign-off times ``rec_clk`` at the constraints' 10 fF only.
- The setup slack of ``sswd_compact`` moved from +16.3 ps to +104.9 ps with the new synthesis at
  revision 0x32; the cause was not traced.
