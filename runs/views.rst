Hand-off views and their check
==============================

The views step wrote one Liberty model a corner in the functional mode only. This record covers the new
step, which writes a model for each mode at each corner, and ``make check-views``, which reads the views
back and holds each model to the flat block. Both ran on the final layout in ``build/sswd/final``, whose
GDS the whole sign-off that passed read (same SHA-256), on two cores with two threads, into
``build/v/views``::

    make views VIEW_DIR=build/v/views VIEW_CPUS=7-8 PNR_THREADS=2 -o build/sswd/final/sswd.gds
    make check-views VIEW_DIR=build/v/views VIEW_CPUS=7-8

The ``-o`` keeps make from rebuilding the layout that the views are read from.

Findings
--------

The first runs of the check found three faults of the views and two of the check itself.

- The functional models had no arc on ``rec_clk``. In the functional mode the forwarded clock leaves the
  divider flop, and the model writer gives a clock behind a register no arc, so the model session found no
  edge at the pin while the flat block had it 357.7 ps after ``clk_samp`` at SS. ``flow/views.tcl`` now
  measures that arc over six ``clk_samp`` slews and seven loads and adds it to each functional model.
- The first measured arc read 26.9 ps late at SS::

      check_views: FAIL rec_clk from clk_samp, func slow: rec_clk latest edge from arrival: flat 357.71 ps,
          model 384.61 ps, off by +26.90 ps, allowed 11.58 ps

  The model gives ``rec_clk`` a pin capacitance of 34.2 fF, the block's own load on that net (the clock
  buffers of the eight sweep-log SRAMs and the wire), and a top's timer adds it to the net. The arc's load
  axis now counts it, as the writer's own tables do, and the difference fell to -2.95 ps.
- The shift models carried the typical conditions at every corner. They were timed at the right corner, but
  their headers said 25 C and 0.70 V. From the run on the first set of views (``build/v/views_first``)::

      check_views: FAIL conditions shift slow: model nom_process 1.0 nom_temperature 25.0 nom_voltage 0.7
          VDD 0.7, kit nom_process 1.0 nom_temperature 100.0 nom_voltage 0.63 VDD 0.63
      check_views: FAIL conditions shift fast: model nom_process 1.0 nom_temperature 25.0 nom_voltage 0.7
          VDD 0.7, kit nom_process 1.0 nom_temperature 0.0 nom_voltage 0.77 VDD 0.77

  ``flow/views.tcl`` now copies the conditions from the kit's Liberty of the corner.
- A first version of the check kept the SDC's path exceptions. In the shift mode it read the model up to
  310 ps optimistic at SS, on ``scan_en`` and ``rst_n`` into pclk registers. The block bounds
  those crossings with ``set_max_delay -ignore_clock_latency``, while a model's arcs count the capturing
  clock's latency. The check now drops the exceptions in both sessions, and the integration notes tell the
  integrator not to carry such bounds onto the model's pins.
- The check itself reported ``paddr[0]`` and ``paddr[1]`` as timed in the flat block but not in the model.
  OpenSTA gives a slack of 0 at an input whose net has no load, and these two bits are unused (APB word
  addresses). The check now skips ports without a load and ports that case analysis holds.

The remaining differences come from the two timers. ``pwdata[12]`` setup is 7.2 ps more pessimistic in the
model at SS, and all of it is one cell: the OA33x2 ``u_apb._1065_`` from A2 takes 75.29 ps in the
place-and-route tool's timer, which wrote the model, and 68.12 ps in OpenSTA at the same slew and load.
The flat block timed in the place-and-route tool gives the model's figure. The tolerance of 8 ps and 1% is
derived from this in the integration notes (Views, Checked agreement).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item, SS
     - First views
     - Final views
   * - ``rec_clk`` latest edge, functional model against flat (357.7 ps)
     - no arc, then +26.9 ps
     - +1.3 ps
   * - ``rec_clk`` earliest edge, functional model against flat (304.7 ps)
     - no arc, then +20.3 ps
     - -2.95 ps
   * - Shift models' conditions
     - 25 C, 0.70 V at every corner
     - the kit's at each corner
   * - Models per mode and corner
     - 3, functional only
     - 6

Failing on bad inputs
---------------------

Each bad input is a folder of links to the final views in which one file is replaced. The replacements
were made from the final views by a short script:

- ``missing``: ``sswd_func_typical.lib`` removed.
- ``bad_lef``: the ``det_strobe`` pin moved from the west edge to the east edge (its ``RECT`` from
  x = 0 to 0.084 to x = 200.904 to 200.988).
- ``bad_port``: the ``samp_valid`` pin group removed from ``sswd_shift_fast.lib``.
- ``bad_arc``: every value of the late ``cell_rise`` and ``cell_fall`` tables of ``det_strobe`` in
  ``sswd_func_slow.lib`` raised by 20 ps.

Each ran as ``make check-views VIEW_DIR=build/v/NAME VIEW_CPUS=7-8`` and failed (make exit 2)::

    missing   check_views: FAIL missing: build/v/missing/sswd_func_typical.lib
    bad_lef   check_views: FAIL lef sides: det_strobe on M4 at 200.904 78.624, not on the west edge on M4
    bad_port  check_views: FAIL pins shift fast: samp_valid is not in the model
    bad_arc   check_views: FAIL det_strobe clock-to-output, func slow: det_strobe latest output from clk_samp:
                  flat 407.91 ps, model 431.63 ps, off by +23.73 ps, allowed 12.08 ps

The first two stop in the abstract part within a second. The other two run every session and fail at the
end, after 5 min 18 s and 5 min 17 s. A model whose pins differ from the netlist is not timed, so
``bad_port`` ends that model's session at the pin check.

Passing run
-----------

From an empty ``build/v/views``, ``make views`` took 1 min 50 s (six sessions of 15 to 20 s) and
``make check-views`` 5 min 4 s on two shared cores: 86 items passed, none failed. The check's lines at SS::

    check_views: PASS lef sides: 232 pins on their edges, M4 west and east, M5 south
    check_views: PASS times func: worst setup slack 51.08 ps, hold 19.79 ps at the slow corner with the
        hand-off SDC and the flow's extraction
    check_views: flat func slow: 44.4 ps of common clock path credit on the ports timed against rec_clk,
        which a model cannot give
    check_views: PASS rec_valid and rec_data clock-to-output, against clk_samp and rec_clk, func slow:
        260 figures, worst difference +4.91 ps (rec_valid latest output)
    check_views: PASS APB inputs against pclk, func slow: 64 figures, worst difference +7.23 ps
        (pwdata[12] setup)
    check_views: PASS

The largest difference, model less flat, of each group:

.. list-table::
   :header-rows: 1

   * - Group
     - func SS
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ``samp_*`` setup and hold (74)
     - +2.21
     - +1.85
     - +1.37
     - +2.25
     - +1.83
     - +1.39
   * - ``det_strobe`` (2)
     - +2.73
     - +2.27
     - +1.53
     - +2.76
     - +2.24
     - +1.55
   * - ``rec_ready``, against clk_samp and rec_clk (4)
     - +4.19
     - +3.33
     - +2.45
     - +1.46
     - +1.16
     - +0.72
   * - ``rec_valid``, ``rec_data``, against clk_samp and rec_clk (260)
     - +4.91
     - +3.86
     - +2.71
     - +2.17
     - +1.67
     - +0.83
   * - ``rec_clk`` edge (2)
     - -2.95
     - -2.01
     - -1.45
     - -2.45
     - -1.71
     - -1.19
   * - APB inputs (64)
     - +7.23
     - +4.74
     - +3.49
     - +7.23
     - +4.74
     - +3.49
   * - APB outputs (68)
     - +0.56
     - +0.29
     - +0.24
     - +0.56
     - +0.29
     - +0.24
   * - Scan ports (64)
     - +2.46
     - +2.23
     - +1.56
     - +2.49
     - +2.03
     - +1.38
   * - ``scan_en``, ``rst_n``, ``presetn`` (12, shift only)
     -
     -
     -
     - +6.42
     - +3.36
     - +1.36

Figures in ps; the number of figures compared in each mode and corner is in parentheses. The common clock
path credit on the record port was 44.4, 32.3 and 25.6 ps in the functional mode and 42.6, 30.8 and
23.8 ps in the shift mode, at SS, TT and FF.

Not checked
-----------

The check compares each model at one point of its tables (no input slew, 10 fF and the pin's own load), so
the rest of each table, the forwarded clock's table included, is not compared. It does not read the
models' power, input capacitance and pulse-width data, the LEF's obstructions and pin sizes, or the GDS
beyond its presence. The reset arcs of the functional models are not compared, since the block's own
constraints bound those inputs by a maximum delay that a model cannot hold. The SDC's port budgets are
checked to read and to time the flat block, not against the interface specification.
