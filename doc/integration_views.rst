Views
-----

``make views`` writes the hand-off views of the release 1.2 layout into ``build/sswd/views/``. Each timing model
covers one mode at one corner and was written in a session that held only that mode and corner.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Mode
     - Corner
   * - Layout
     - ``sswd.gds``
     - both
     -
   * - Abstract
     - ``sswd.lef``
     - both
     -
   * - Netlist, parasitics, placed and routed design
     - ``sswd.v``, ``sswd.spef``, ``sswd.def``
     - both
     - one extraction
   * - Constraints
     - ``sswd_func.sdc``
     - functional
     -
   * - Constraints
     - ``sswd_shift.sdc``
     - scan shift
     -
   * - Timing model
     - ``sswd_func_slow.lib``
     - functional
     - SS, 0.63 V, 100 C
   * - Timing model
     - ``sswd_func_typical.lib``
     - functional
     - TT, 0.70 V, 25 C
   * - Timing model
     - ``sswd_func_fast.lib``
     - functional
     - FF, 0.77 V, 0 C
   * - Timing model
     - ``sswd_shift_slow.lib``
     - scan shift
     - SS, 0.63 V, 100 C
   * - Timing model
     - ``sswd_shift_typical.lib``
     - scan shift
     - TT, 0.70 V, 25 C
   * - Timing model
     - ``sswd_shift_fast.lib``
     - scan shift
     - FF, 0.77 V, 0 C

The derivative ``sswd42`` has views of its own. ``make views CONFIG=sswd42`` writes those of the
derivative's release layout into ``build/sswd42/views/`` under the same names with ``sswd42`` in place of
``sswd`` (``sswd42.lef``, ``sswd42_func_slow.lib`` and so on), and its timing libraries are named the same
way. The cell in both builds' views is ``sswd``, with the same ports, but the derivative's die is
205.092 x 137.430 um against 200.988 x 134.730 um, and its pins sit at the same shares of the longer
edges. It is not a footprint drop-in, so the derivative needs a chip floorplan of its own. Keep each
build's views in a library of their own, and load one build or the other into any one chip. Its crossing
note is the section Crossings of sswd42 below. Its worst paths, exception counts and power by unit are in
run records *Worst paths of sswd42*, *Exception and crossing counts of sswd42* and *sswd42 hand-off*.
Release 2.0 signs both builds off from one commit (README); the derivative's closure runs are in run
record *sswd42 closure*.

The abstract blocks M1 to M9 over the whole outline, so nothing can be routed over the block. Signal pins
are on M4 on the west and east edges and on M5 on the south edge, and VDD and VSS are M9 stripes. The
abstract carries no antenna data. The SRAM macros have no layout in the kit and are empty in the GDS.

Constraints
~~~~~~~~~~~

Each SDC stands alone. It sources no file, and every port budget is written out. The budgets count from
the mean clock arrival at the registers, so each one names as ``-reference_pin`` the clock pin of the
register nearest that mean at the slow corner. These pins exist in the netlist only, so use the SDC with
``sswd.v`` and ``sswd.spef``, not with a timing model. The SDC sets no driving cell. The block was closed
with ``BUFx4_ASAP7_75t_R`` at every input, and in your design your own cells drive the pins.

.. list-table::
   :header-rows: 1

   * - Constraint
     - ``sswd_func.sdc``
     - ``sswd_shift.sdc``
   * - Clocks
     - ``clk_samp`` 852 ps and ``pclk`` 10 ns, on their ports
     - ``clk_samp`` 10 ns (the shift clock) and ``pclk`` 10 ns
   * - Generated clocks
     - ``clk_dec`` (clk_samp / 2) and ``clk_log`` (clk_samp / 4) on the outputs of
       ``u_clocks.u_dec_mux.u_mux`` and ``u_clocks.u_log_mux.u_mux``, and ``rec_clk``, which is clk_log
       forwarded to its port
     - ``rec_clk``, which is clk_samp forwarded to its port. The bypass multiplexers give clk_samp to all
       three trees.
   * - Setup / hold uncertainty
     - 25, 50, 100, 100 and 300 ps (clk_samp, clk_dec, clk_log, rec_clk, pclk) / 10 ps
     - 25, 100 and 300 ps (clk_samp, rec_clk, pclk) / 10 ps
   * - Case analysis
     - ``test_mode`` 0 and ``scan_en`` 0, so the dividers are in use and scan is off
     - ``test_mode`` 1, so the dividers and reset synchronizers are bypassed. ``scan_en`` stays free, so
       that shift and capture are both timed.
   * - Derates
     - 5% early and late on cells and nets, 10% on the SRAM macros, whose views are typical only
     - the same
   * - Clock slew
     - 60 ps on the clock paths of every clock (``set_max_transition -clock_path``)
     - the same
   * - Output load
     - 10 fF on every output
     - the same
   * - Port budgets (maximum delays, every minimum is 0)
     - ``samp_*`` 340 ps in and ``det_strobe`` 430 ps out on clk_samp. ``rec_ready`` 1.50 ns in and
       ``rec_valid``, ``rec_data`` 1.70 ns out on ``rec_clk`` at its pin. APB 4.5 ns in and out on pclk.
       Scan ports 30% of their chain's clock period (chains 0 to 3 on clk_samp, 4 to 13 on clk_dec, 14 on
       clk_log, 15 on pclk).
     - 3 ns (30% of the shift period) on every port but APB, which keeps 4.5 ns. ``scan_en``, ``rst_n``
       and ``presetn`` count from both clocks.
   * - Exceptions
     - ``set_max_delay 852 -ignore_clock_latency`` from ``rst_n`` and ``presetn``, with no hold check.
       Their assertion is asynchronous and must reach every synchronizer within one clk_samp period, and
       their release is synchronized in each domain. ``set_max_delay 3408 -ignore_clock_latency`` between
       pclk and clk_log both ways, with no hold check. The APB handshakes pass through two-flop
       synchronizers, and the data they qualify is held until the synchronized request arrives.
     - ``set_max_delay 10000 -ignore_clock_latency`` between clk_samp and pclk both ways, with no hold
       check, for the same handshakes

The SDC written by the flow keeps no comments, so the reasons above are the record. With the flow's
extraction at the slow corner it gives a worst setup slack of +39.2 ps (functional) and +4,484.1 ps
(shift), and a worst hold slack of +19.3 ps in both (view check of release 1.2, run record *Release 1.2:
clock trees rebuilt to a clock slew limit*).

Using the timing models
~~~~~~~~~~~~~~~~~~~~~~~

The cell is ``sswd``, with the netlist's ports, buses as buses, and the supply pins VDD and VSS. Every
port's arcs count from ``clk_samp`` or ``pclk``. Set up your timing as follows.

- Derate the instance like your own cells, 5% early and late. The model's delay arcs are nominal, while its
  setup and hold arcs already hold the block's derates, so apply no check derate to it.
- Add your own clock uncertainty. The models hold none.
- Name the forwarded clock on the instance pin. In the functional mode, with ``u_sswd`` as your instance::

      create_generated_clock -name rec_clk -source [get_ports clk_samp] -divide_by 4 [get_pins u_sswd/rec_clk]

  and in the shift mode ``-divide_by 1``. The functional model's ``rec_clk`` arc was measured by the views
  step, because the model writer gives a clock behind the divider flop no arc.
- In the functional mode, give the record port the multicycle paths of its divided relation. The model
  relates ``rec_valid``, ``rec_data`` and ``rec_ready`` to ``clk_samp``, but in the block they are launched
  and captured by clk_log registers, which change only at ``rec_clk`` edges, every fourth clk_samp edge.
  Without these lines your timer allows them one clk_samp period::

      set_multicycle_path 4 -setup -start -from [get_clocks clk_samp] -through [get_pins {u_sswd/rec_valid u_sswd/rec_data[*]}] -to [get_clocks rec_clk]
      set_multicycle_path 3 -hold -start -from [get_clocks clk_samp] -through [get_pins {u_sswd/rec_valid u_sswd/rec_data[*]}] -to [get_clocks rec_clk]
      set_multicycle_path 4 -setup -end -from [get_clocks rec_clk] -through [get_pins u_sswd/rec_ready] -to [get_clocks clk_samp]
      set_multicycle_path 3 -hold -end -from [get_clocks rec_clk] -through [get_pins u_sswd/rec_ready] -to [get_clocks clk_samp]

  The view check times the models with exactly these lines.
- Expect the record port to read worse with the model than in the flat block, by the common clock path
  credit of ``rec_clk`` and the registers behind the port, which a model cannot carry: 45.4 ps at SS and
  26.6 ps at FF in the functional mode, 43.1 and 24.8 ps in the shift mode, on setup and hold alike (view
  check of release 1.2, run record *Release 1.2: clock trees rebuilt to a clock slew limit*).
- ``rec_clk`` has a driver of its own, ``rec_clk_driver``, a BUFx24 SLVT beside the pin that the tree
  script builds, and the block's clocks do not depend on the load at the pin. The port is characterized
  for 10 to 100 fF beyond its own 0.15 fF, and may be loaded with at most 60 fF (below). The functional
  models' ``rec_clk`` arcs cover 0.5 to 160 fF and
  the shift models' 0 to 1,474 fF, and the view check holds them to the flat block at 10, 25, 50 and
  100 fF. Over that range no clk_log register or SRAM clock moves (0.00 ps at SS and FF in both modes),
  and the record port keeps positive setup and hold at the pin. The least of its checks is the output hold
  at FF with 100 fF, +33.3 ps (load check of release 1.2, run record *Release 1.2: clock trees rebuilt to
  a clock slew limit*). The edge at the pin moves with the load, from 340.2 ps at 10 fF to 370.3 ps at
  100 fF after the ``clk_samp`` edge at SS (late arc, view check of release 1.2).
- Keep the load on ``rec_clk`` within 60 fF, your wire and every input on it included (interface
  specification, Ports). Every model carries that limit as the ``max_capacitance`` of ``rec_clk``, so your
  timer's capacitance check flags a larger load. The figure is 60 fF plus the pin's own capacitance, which
  your timer counts into the net: 60.1534 fF in the models of ``sswd`` and 60.3080 fF in those of
  ``sswd42``. The arcs reach further, so a larger load still times, but the slew at the pin may then pass
  the 60 ps clock slew limit. If you need more load, put a buffer of your own near the pin (Clock quality).
- The slew at the ``rec_clk`` pin grows with the load, as the load check gives it on the release 1.2
  layout (run record *A load limit for rec_clk*):

  .. list-table::
     :header-rows: 1

     * - Load on ``rec_clk``
       - 10 fF
       - 25 fF
       - 50 fF
       - 60 fF
       - 100 fF
     * - Slew at SS (ps)
       - 17.0
       - 25.3
       - 41.6
       - 48.4
       - 81.7
     * - Slew at FF (ps)
       - 11.1
       - 17.6
       - 29.2
       - 33.9
       - 58.8

  The load check (``make check-rec-clk``) holds the slew to the 60 ps limit that both modes' constraints
  set on clock paths at every step up to 60 fF, and reports the step at 100 fF without judging it. The
  60 ps limit holds up to the loads below. The check finds each of them in its own session of one mode and
  corner, by setting the load, timing the pin again and halving the interval down to 0.1 fF. Another
  0.1 fF takes the pin over 60 ps. The functional and scan shift modes give the same figures.

  .. list-table::
     :header-rows: 1

     * - Build
       - Layout
       - 60 ps holds at SS up to
       - 60 ps holds at FF up to
     * - ``sswd``
       - release 1.2, commit 9026d8f
       - 70.8 fF
       - 102.0 fF
     * - ``sswd42``, the 42-lane derivative
       - first full pass, commit 3e0987b
       - 70.3 fF
       - 101.0 fF

- Time ``rst_n`` and ``presetn`` as asynchronous inputs in the functional mode. The models carry setup arcs
  on them against clk_samp and pclk, from the reset synchronizers, which the block's own constraints do
  not use. The view check does not compare them in that mode.
- Do not copy the block's ``-ignore_clock_latency`` bounds onto the model's pins. The model's arcs count
  the capturing clock's latency, which those bounds leave out, so the bound would read optimistic by the
  insertion delay of the capturing tree. This concerns ``scan_en``, ``rst_n`` and ``presetn`` in the shift
  mode, which reach both clocks.
- In the functional mode the scan ports carry no data. The models relate chains 4 to 14, which run on
  clk_dec and clk_log, to clk_samp, so leave these ports untimed in that mode.

Port timing
~~~~~~~~~~~

The figures below are the flat block's, in the functional mode, at each port's worst bit, with the clock
edge at the port, no clock uncertainty, no common path credit, no input slew and 10 fF on every output.
They come from the view check of release 1.2 (run record *Release 1.2: clock trees rebuilt to a clock slew
limit*), and the second ``rec_clk`` row has 100 fF on that pin. A setup or hold time is counted from the
clock edge at the clock port, and for the record port from the ``rec_clk`` edge at its pin. The timing
models agree with each figure within the tolerance below.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``samp_*``
     - setup / hold against clk_samp
     - -73.1 / 217.2
     - -76.7 / 170.6
     - -73.6 / 145.3
   * - ``det_strobe``
     - clock-to-output, latest / earliest
     - 470.2 / 392.5
     - 344.3 / 289.5
     - 275.3 / 233.1
   * - ``rec_clk``
     - edge after clk_samp, latest / earliest
     - 340.2 / 287.8
     - 256.5 / 217.9
     - 210.8 / 179.8
   * - ``rec_clk``, 100 fF
     - edge after clk_samp, latest / earliest
     - 370.3 / 315.0
     - 280.9 / 240.0
     - 231.9 / 198.8
   * - ``rec_ready``
     - setup / hold against rec_clk
     - 846.8 / -97.4
     - 563.6 / -58.6
     - 412.3 / -34.8
   * - ``rec_valid``, ``rec_data``
     - clock-to-output after rec_clk, latest / earliest
     - 270.5 / 93.6
     - 182.5 / 61.6
     - 133.5 / 42.8
   * - APB inputs
     - setup / hold against pclk
     - 590.1 / 40.2
     - 375.9 / 42.5
     - 259.1 / 46.2
   * - ``prdata``, ``pready``, ``pslverr``
     - clock-to-output, latest / earliest
     - 358.1 / 233.9
     - 249.4 / 169.6
     - 189.1 / 133.4

Checked agreement
~~~~~~~~~~~~~~~~~

``make check-views`` holds every model to the flat netlist and SPEF at its mode and corner, timed with the
same SDC in the same kind of session (the specification, Hand-off views). A model figure may differ from
the flat one by at most 8 ps plus 1% of the figure. The difference has three known sources.

- The models come from the place-and-route tool's timer, and the check times the flat block in OpenSTA,
  as sign-off does. On a few multi-input cells the two timers give different delays. The largest seen,
  on release 1.0, is the OA33x2 from A2 on the path of ``pwdata[12]``, 75.3 ps against 68.1 ps at SS,
  which was that port's whole 7.2 ps difference then. On release 1.2 the port differs by 7.0 ps at SS,
  and the cell's two delays were not measured again. 8 ps allows for a tenth of one cell of up to 80 ps
  on a port path.
- A model is a table in input slew and load, read between its index points. The share of 1% covers the
  interpolation. The clock-to-output times against clk_samp and pclk agreed within 0.7% on release 1.2.
- The OCV derate is applied to each stage in the block and to a whole arc in the model. One derate holds
  for every cell and net on the port paths, so the two agree. No port path passes through an SRAM, whose
  derate differs, since no path runs from an input to an SRAM pin or from an SRAM to an output.

The largest differences of the release 1.2 run (run record *Release 1.2: clock trees rebuilt to a clock slew
limit*), model less flat:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS
     - TT
     - FF
   * - functional
     - +7.0 ps (``pwdata[12]`` setup)
     - +4.6 ps (``pwdata[12]`` setup)
     - +3.4 ps (``pwdata[0]`` setup)
   * - scan shift
     - +7.0 ps (``pwdata[12]`` setup)
     - +4.6 ps (``pwdata[12]`` setup)
     - -3.7 ps (``rec_clk`` latest edge at 100 fF)

Next come ``pstrb[1]`` hold in the functional mode (+5.7 ps) and ``pwdata[0]`` and ``pwdata[1]`` setup
in both modes (+4.8 ps), all at SS. The ``rec_clk`` edge at 100 fF reads up to 4.6 ps earlier in the
models at every corner. A positive difference means that the model is the more pessimistic for a setup time, a hold time or a
latest clock-to-output. The check compares each table at one point, no input
slew and 10 fF (and the ``rec_clk`` edge at 10, 25, 50 and 100 fF). It reads the load limit of ``rec_clk`` back from every model, but neither the models' power and pulse-width data nor their other capacitances, nor the GDS beyond
its presence, nor the LEF's obstructions.
