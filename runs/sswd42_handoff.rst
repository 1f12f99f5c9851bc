sswd42 hand-off
===============

This record gathers what the derivative hands to chip integration beside its views: the power of each
unit at the workload, the worst paths, the exception counts and the crossing note, and the pictures. All
of it comes from the clean ``make signoff`` of release 2.0 (commit 3553f61), which rebuilt the
derivative's release layout (``build/sswd42/final``, DEF sha256 ``1e3c9c9d...``, run 6 of run record
*sswd42 closure*) and signed it off: SIGNOFF PASS, 29 checks passed, output folder
``build/signoff-full-sswd42``. The tables below are what that run's ``make power-units`` printed.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
     - Made by
   * - Views (GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC)
     - ``build/sswd42/views/``, integration notes, Views
     - ``make views CONFIG=sswd42``
   * - Crossing note, every crossing with its skew and slack in both modes
     - integration notes, Crossings of sswd42
     - ``make timing-reports CONFIG=sswd42``
   * - Worst paths of every clock, hold, scan shift trees
     - run record ``worst_paths_sswd42``
     - the same
   * - Exception and crossing counts
     - run record ``exceptions_sswd42``
     - the same
   * - Power at the workload by unit
     - below
     - ``make power-units CONFIG=sswd42``
   * - Pictures: routed layout, units, clock trees
     - ``doc/layout_sswd42.png``, ``doc/layout_units_sswd42.png``, ``doc/layout_clocks_sswd42.png``
     - ``make picture``, ``unit-picture`` and ``clock-picture`` with ``CONFIG=sswd42``

Power at the workload by unit
-----------------------------

The sign-off's power check takes the activity of the testbench's workload run (``test=workload``,
116.3 us of back-to-back short SSW PPDUs, 5 of whose codewords decode at the cap of 8 iterations), and
computes the power in the functional mode at the TT corner, its default. It writes the power of each
instance into ``power/instances.tsv`` and adds each SRAM macro's assumed power from the sign-off limits
(3 mW for each register file, 0.5 mW for each sweep-log macro), since the macros have no power model.
``scripts/power_units.py`` (``make power-units``) sums that file by unit:

- each RTL unit by its instance prefix, with its SRAM macros (cells ``fake*``) in a row of their own,
  which holds the Liberty figures and the assumed power
- the clock network: the tree builder's buffers (``clkbuf_*``), the tree script's cells
  (``clk_samp_port*``, ``clk_samp_tree_root*``, ``clock_match*``, ``*_balance*``, ``slew_split*``,
  ``macro_feed*``, ``macro_clock_buffer_*``, ``rec_clk_driver``) and every clock gate (cells ``ICG*``),
  wherever the gate stands in the RTL
- everything else that draws power in one row: repair, hold and port buffers, and the few gates of the
  top module
- fill and tap cells, which draw none

The script counts every instance once, and fails when the rows do not add up to the sign-off's total,
or the SRAM rows to its macro figure, within 0.01 mW. It also reads the DEF that the sign-off read,
checks that its sha256 is still the one in ``report.json``, and fails when a cell that drives a net
marked as a clock net falls outside the clock network and ``u_clocks``. The clock network agrees with
the sign-off's own clock figure, which groups by its own rule, within 6 uW on both builds (4.185 mW on
``sswd42``, 3.982 mW on ``sswd``).

``make power-units CONFIG=sswd42``, in the clean run, gave:

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 7

   * - Unit
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Assumed (mW)
     - Total (mW)
     - Share
   * - Front end (``u_frontend``)
     - 2,917
     - 1.649
     - 0.605
     - 0.002
     -
     - 2.256
     - 3.7%
   * - Correlator (``u_correlator``)
     - 12,095
     - 7.570
     - 2.010
     - 0.012
     -
     - 9.591
     - 15.7%
   * - Correlator SRAMs
     - 2
     - 0.000
     - 0.038
     - 0.258
     - 6.000
     - 6.296
     - 10.3%
   * - Despreader (``u_despreader``)
     - 2,672
     - 0.647
     - 0.125
     - 0.004
     -
     - 0.776
     - 1.3%
   * - Decoder (``u_decoder``)
     - 37,139
     - 1.088
     - 0.126
     - 0.005
     -
     - 1.220
     - 2.0%
   * - Decoder SRAMs
     - 10
     - 0.000
     - 0.004
     - 1.289
     - 30.000
     - 31.293
     - 51.1%
   * - Field unit (``u_field``)
     - 2,208
     - 0.074
     - 0.001
     - 0.000
     -
     - 0.075
     - 0.1%
   * - Field unit SRAMs
     - 8
     - 0.000
     - 0.000
     - 1.031
     - 4.000
     - 5.031
     - 8.2%
   * - APB (``u_apb``)
     - 895
     - 0.011
     - 0.000
     - 0.000
     -
     - 0.011
     - 0.0%
   * - Clock dividers and bypass multiplexers (``u_clocks``)
     - 11
     - 0.015
     - 0.007
     - 0.000
     -
     - 0.022
     - 0.0%
   * - Reset synchronizers (``u_resets``)
     - 35
     - 0.006
     - 0.000
     - 0.000
     -
     - 0.006
     - 0.0%
   * - Clock network
     - 1,123
     - 1.512
     - 2.591
     - 0.076
     -
     - 4.179
     - 6.8%
   * - Other: repair, hold and port buffers, top-level gates
     - 12,781
     - 0.243
     - 0.277
     - 0.002
     -
     - 0.522
     - 0.9%
   * - Fill and tap cells
     - 283,231
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.0%
   * - Sum
     - 355,127
     - 12.815
     - 5.784
     - 2.681
     - 40.000
     - 61.279
     - 100.0%
   * - Sign-off total
     -
     -
     -
     -
     -
     - 61.279
     -

From the sign-off output ``build/signoff-full-sswd42`` of ``build/sswd42/final/sswd.def`` (sha256 ``1e3c9c9d1f20``): activity of the run ``test=workload`` (116.3 us), mode func, corner TT.

The released block on its own workload run (the same testbench at 21 lanes and a cap of 4), from the
same clean run's sign-off of ``sswd`` (release 1.2's layout byte for byte, SIGNOFF PASS; ``make
power-units``):

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 7

   * - Unit
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Assumed (mW)
     - Total (mW)
     - Share
   * - Front end (``u_frontend``)
     - 2,923
     - 1.625
     - 0.541
     - 0.004
     -
     - 2.170
     - 3.6%
   * - Correlator (``u_correlator``)
     - 12,278
     - 7.562
     - 1.943
     - 0.011
     -
     - 9.516
     - 15.8%
   * - Correlator SRAMs
     - 2
     - 0.000
     - 0.027
     - 0.258
     - 6.000
     - 6.285
     - 10.4%
   * - Despreader (``u_despreader``)
     - 2,760
     - 0.648
     - 0.126
     - 0.004
     -
     - 0.777
     - 1.3%
   * - Decoder (``u_decoder``)
     - 32,616
     - 0.830
     - 0.062
     - 0.007
     -
     - 0.899
     - 1.5%
   * - Decoder SRAMs
     - 10
     - 0.000
     - 0.003
     - 1.289
     - 30.000
     - 31.292
     - 51.8%
   * - Field unit (``u_field``)
     - 2,170
     - 0.074
     - 0.001
     - 0.000
     -
     - 0.075
     - 0.1%
   * - Field unit SRAMs
     - 8
     - 0.000
     - 0.000
     - 1.031
     - 4.000
     - 5.031
     - 8.3%
   * - APB (``u_apb``)
     - 864
     - 0.011
     - 0.000
     - 0.000
     -
     - 0.011
     - 0.0%
   * - Clock dividers and bypass multiplexers (``u_clocks``)
     - 10
     - 0.015
     - 0.006
     - 0.000
     -
     - 0.022
     - 0.0%
   * - Reset synchronizers (``u_resets``)
     - 33
     - 0.006
     - 0.000
     - 0.000
     -
     - 0.006
     - 0.0%
   * - Clock network
     - 1,089
     - 1.365
     - 2.538
     - 0.073
     -
     - 3.976
     - 6.6%
   * - Other: repair, hold and port buffers, top-level gates
     - 11,194
     - 0.105
     - 0.232
     - 0.005
     -
     - 0.341
     - 0.6%
   * - Fill and tap cells
     - 269,294
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.0%
   * - Sum
     - 335,251
     - 12.241
     - 5.478
     - 2.681
     - 40.000
     - 60.400
     - 100.0%
   * - Sign-off total
     -
     -
     -
     -
     -
     - 60.400
     -

From the sign-off output ``build/signoff-full`` of ``build/sswd/final/sswd.def`` (sha256 ``167ce3670b5c``): activity of the run ``test=workload`` (116.3 us), mode func, corner TT.

The derivative draws 0.88 mW more. The decoder's logic gives 0.32 mW of it (1.22 mW against 0.90 mW,
with 37,139 cells against 32,616), the clock network 0.20 mW, the repair and hold buffers 0.18 mW, and
the front end and the correlator 0.16 mW together. The SRAM rows are the same within 0.02 mW, and their
assumed 40 mW is two thirds of either total.

Every figure here is an estimate. The activity comes from a simulation without cell delays, so glitch
power is left out, and the SRAM rows rest on the assumed power, not on a model of the macros.

What was run
------------

The first rows were run during development on run 5's layout (``build/signoff-g42``, DEF
``2e026261...``, before the ``scan_en`` repair); the last row is the clean run that the tables above
come from.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make power-units CONFIG=sswd42 POWER_SIGNOFF=build/signoff-g42``
     - PASS, 355,162 instances in 14 rows, 61.2712 mW against the sign-off's 61.2712 mW
   * - ``make power-units POWER_SIGNOFF=build/signoff-rec12b``
     - PASS, 335,251 instances in 14 rows, 60.4004 mW against 60.4004 mW
   * - ``scripts/power_units.py`` on a copy of ``build/signoff-g42`` whose ``instances.tsv`` lacks its
       last 1,000 lines
     - FAIL, ``sum 59.5489 mW against the sign-off's 61.2712 mW``, ``the units do not add up to the
       sign-off's power within 0.01 mW``
   * - the same with the file cut after 9,000,000 bytes, in the middle of a line
     - FAIL, ``line 177600: unreadable power figures for FILLER_384_171``
   * - ``scripts/power_units.py`` on ``build/signoff-full-sswd42``, the first full pass, whose DEF has
       since been replaced
     - FAIL, ``build/sswd42/final/sswd.def changed since the sign-off read it``
   * - ``make timing-reports CONFIG=sswd42`` on ``build/signoff-g42`` (run record ``worst_paths_sswd42``)
     - PASS, every worst slack within 0.22 ps of the sign-off's, tables written, 10 minutes 39 seconds
   * - ``make timing-reports`` for ``sswd`` with the new output names, in a copy of the checkout whose
       ``build/signoff-full`` was the release 1.2 sign-off output and ``build/sswd/final/sswd.v`` the 1.2
       netlist
     - PASS, the four files of ``sswd`` written byte for byte as committed, 9 minutes 53 seconds
   * - ``make picture``, ``unit-picture`` and ``clock-picture`` with ``CONFIG=sswd42`` and the layout's
       files given to make with ``-o``, so that no stage runs
     - the three pictures drawn from the release layout
   * - ``flow/layout_picture.py`` on the release 1.2 GDS in ``build/sswd``
     - ``doc/layout.png`` byte for byte as committed

The clean ``make signoff`` of commit 3553f61 ran ``picture``, ``power-units`` and ``timing-reports`` for
both builds: ``power_units: PASS, 14 rows add up to the sign-off's 61.279 mW`` (``sswd42``) and
``60.400 mW`` (``sswd``); the timing tables of ``sswd`` came out byte for byte as committed, and those
of ``sswd42`` as committed after that run.
