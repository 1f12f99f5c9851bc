A load limit for rec_clk
========================

The load check held the slew at the ``rec_clk`` pin to 33.4 ps over the whole 10 to 100 fF range. That
figure was the tree builder's leaf aim before release 1.2, which replaced it with the constraints' 60 ps
clock slew limit (``set_max_transition -clock_path``). No driver of the kit meets either bound at 100 fF,
since ``rec_clk_driver`` is already a BUFx24, the strongest buffer, and its own slow table gives 62 ps into
92 fF. The check therefore failed on every layout, and both builds carried the miss as an open row. This
run sets a maximum load on the pin, puts it into the timing models, and judges the slew against the
constraints' limit up to that load. The scripts are those of commit 86ea07a, on the layouts in
``build/sswd`` (release 1.2) and ``build/sswd42`` (the derivative's first full pass).

Limit
-----

The limit is 60 fF beyond the pin's own capacitance, as the plan derives it (Clock trees, routing and
hand-off, Load on ``rec_clk``). The pin holds 60 ps at SS up to 70.8 fF on ``sswd`` and 70.3 fF on
``sswd42``, and 60 fF keeps 10.3 fF, or 15%, under the lower one. At SS the slew rises by about 0.8 ps a
femtofarad there. The margin covers the difference between the flow's extraction and the sign-off's, and
the next layout of ``sswd42``. The sign-off's own parasitics of the first full pass of ``sswd42``
(``build/signoff-full-sswd42/parasitics/SS.spef``, same DEF) give 52.3 ps at 60 fF and hold 60 ps up to
70.0 fF, against 52.2 ps and 70.3 fF with the flow's. The net from the driver to the pin holds 0.15 fF on
``sswd`` and 0.31 fF on ``sswd42``, so a driver moved by a few micrometres adds well under 1 fF.

The figure stands in ``flow/rec_clk_limit.tcl``. The views step writes it into each model as the
``max_capacitance`` of ``rec_clk``, with the pin's capacitance added because a top's timer counts the pin
into the net. A trial with a copy of the slow functional model in OpenSTA showed that: with
``max_capacitance`` at 60, a load of 59.9 fF on the wrapper's pin read 60.05 fF and failed the check.

What was run
------------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - The load check's four sessions with ``scripts/rec_clk_load.tcl`` of commit f5eef82, before this
       change, on ``sswd``
     - FAIL in all four sessions (slew over 33.4 ps)
   * - ``make views`` and ``make views CONFIG=sswd42``
     - 12 models rewritten, each differing from the one before only in the ``max_capacitance`` line of
       ``rec_clk`` (1474.56006 before, 60.1534 on ``sswd`` and 60.3080 on ``sswd42`` after)
   * - ``make check-rec-clk``
     - PASS in all four sessions
   * - ``make check-rec-clk CONFIG=sswd42``
     - FAIL at SS in both modes on the insertion item alone, PASS at FF
   * - ``make check-rec-clk LOAD_LIMIT=90``, on ``sswd``
     - FAIL at SS in both modes on the slew at 90 fF, as intended
   * - ``make check-views``
     - PASS
   * - ``make check-views CONFIG=sswd42``
     - FAIL on the APB hold item alone, as before this change
   * - ``make check-views VIEW_DIR=build/h1-recclk/views-bad``
     - FAIL on the load limit of two models, as intended

Every make call here was given the final GDS as an old file (``-o``), so none of them ran a layout stage.
The final netlist and SPEF of both builds, which the checks read, kept their checksums, and no file that the
stages' stamps hash was changed. The output folders of the load checks and the bad views lie under
``build/h1-recclk``.

Load check
----------

The slew at the pin, in ps, functional mode. The shift mode gives the same slews to 0.1 ps. Before this
change the check judged every step against 33.4 ps. After it, the steps up to the limit are judged against
the 60 ps read from the mode's constraints, and the step at 100 fF is printed as not judged.

.. list-table::
   :header-rows: 1

   * - Build, corner
     - 10 fF
     - 25 fF
     - 50 fF
     - 60 fF
     - 100 fF
     - 60 ps holds up to
     - Slew item before / after
   * - ``sswd``, SS
     - 17.0
     - 25.3
     - 41.6
     - 48.4
     - 81.7
     - 70.8 fF
     - FAIL at 50 and 100 fF / PASS
   * - ``sswd``, FF
     - 11.1
     - 17.6
     - 29.2
     - 33.9
     - 58.8
     - 102.0 fF
     - FAIL at 100 fF / PASS
   * - ``sswd42``, SS
     - 17.1
     - 25.5
     - 44.6
     - 52.2
     - 82.3
     - 70.3 fF
     - FAIL at 50 and 100 fF / PASS
   * - ``sswd42``, FF
     - 11.1
     - 17.8
     - 31.9
     - 37.4
     - 59.4
     - 101.0 fF
     - FAIL at 100 fF / PASS

The other items are judged over 10 to 100 fF as before, and their figures did not change. No clk_log
register or SRAM clock pin moves with the load (0.00 ps). The least record port slack is the output hold
at FF with 100 fF, +33.3 ps on ``sswd`` and +38.1 ps on ``sswd42``. The sweep-log SRAMs' clock pins reach
344.6 ps (functional) and 348.0 ps (shift) at SS on ``sswd``, under clk_log's 420 ps. On ``sswd42`` one of
them, ``u_field.u_log.g_log[0]``, is at 423.4 ps (functional) and 428.3 ps (shift) at SS, so the
insertion item fails at every step there::

    60     365.4     423.4     359.9     390.3     30.4     0.00     52.2     1390.2    113.2     955.3     209.2
    rec_clk_load: FAIL at 60 fF an SRAM clock pin is at 423.4 ps, over 420 ps
    rec_clk_load: slew at rec_clk from 10 to 60 fF at most 52.2 ps (60 fF), limit 60.0 ps
    rec_clk_load: slew limit 60.0 ps holds to 70.3 fF (59.99 ps there, 60.06 ps at 70.4 fF)
    rec_clk_load: load limit 60 fF, 10.3 fF under that load
    rec_clk_load: FAIL, mode func, corner slow, 5 items

That miss belongs to the clk_log tree of the first full pass (run record *sswd42 first full pass*), not to
the load on the pin, and is left to the tree script of the next layout.

With the limit raised to 90 fF by ``LOAD_LIMIT``, the check steps through 90 fF and fails there at SS::

    rec_clk_load: load limit 90 fF from LOAD_LIMIT, in place of the specification's 60.0 fF
    90     335.2     344.6     330.8     357.9     27.1     0.00     74.5     1400.4    95.3      973.6     162.2
    rec_clk_load: FAIL at 90 fF the slew at rec_clk is 74.5 ps, over 60.0 ps
    rec_clk_load: at 100 fF the slew at rec_clk is 81.7 ps, not judged: the load is over the 90 fF limit
    rec_clk_load: load limit 90 fF, 19.2 fF over that load
    rec_clk_load: FAIL, mode func, corner slow, 1 items

At FF the pin holds 53.4 ps at 90 fF and those sessions pass.

View check
----------

Each model session now reads the ``max_capacitance`` of ``rec_clk`` back, takes the pin's capacitance off,
converts it by the model's capacitance unit, and compares it with ``flow/rec_clk_limit.tcl``. On the new
views all twelve models read 60.0000 fF. For the failing case the check ran on a copy of the ``sswd``
views in ``build/h1-recclk/views-bad``, in which the slow functional model was the one written before this
change and the fast functional model had the line removed::

    check_views: FAIL rec_clk load limit func slow: max_capacitance 1474.4067 fF beyond the pin, 60.0 fF wanted
    check_views: FAIL rec_clk load limit func fast: no max_capacitance on rec_clk, 60.0 fF wanted

Every other item of that run passed. On ``sswd42`` the view check still fails on the hold of
``pwdata[10]`` and ``pwdata[13]`` to ``pwdata[15]`` against pclk at SS and TT in both modes (model up to
15.6 ps above the flat block, 8.1 ps allowed), as on the first full pass. That item is not touched here.

Open
----

- ``sswd42``: the insertion of ``u_field.u_log.g_log[0]`` at SS (above), and the APB hold item of the view
  check. Both come from the first full pass.
- The sign-off command does not judge the load on ``rec_clk``. Only the models carry the limit, and the
  chip's timer enforces it.
- The limit was not checked against the sign-off's parasitics of ``sswd``, whose last sign-off extraction
  is of an earlier DEF of the same release.
