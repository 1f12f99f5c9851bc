Hand-off views
--------------

``make views`` writes what the chip integrator receives from the final database: the GDS, a LEF abstract,
the routed netlist with its SPEF and DEF, one SDC for each mode and one Liberty timing model for each mode
(func, shift) at each corner (slow, typical, fast). ``flow/views.mk`` holds the rules and ``flow/views.tcl``
the session. The views are written from the layout in ``LAYOUT``, by default the flow's build of release
1.2 in ``build/sswd``, and go to ``build/sswd/views/`` unless ``VIEW_DIR`` names another folder. The logs
and working copies go beside it in ``VIEW_DIR_work``.

Each model is written in a session of its own, with only its mode and its corner loaded. With several
corners loaded, the fast model took the slow corner's clock-to-output times, which would hide hold misses
at the top. The sessions read copies of ``constraints/func.sdc`` and ``constraints/shift.sdc`` without the
``set_driving_cell`` lines, because the model writer counts the driver of the clock port into every arc.
The slow session of each mode also writes that mode's SDC, and the functional one the LEF.

The model writer leaves two faults that ``flow/views.tcl`` mends before it saves a model:

- In the functional mode ``rec_clk`` leaves the divider flop, and the writer gives a clock output behind a
  register no arc, so a top could not place the forwarded clock's edges. The script measures the arc from
  the ``clk_samp`` edge that starts each ``rec_clk`` edge, at six ``clk_samp`` slews and seven loads, at
  nominal delay like the writer's own arcs, and adds it as a late and an early ``rising_edge`` arc. Its load
  axis runs from 0.5 to 160 fF beyond the pin and counts the pin's own capacitance (0.15 fF in the
  models of release 1.2, 34.2 fF in 1.0, whose port net also fed the sweep-log SRAMs), as the writer
  does, because a top's timer adds the pin to the net.
- In the shift mode the writer labels every corner with the typical conditions, although it times the right
  corner. The script copies ``nom_process``, ``nom_temperature``, ``nom_voltage`` and the VDD voltage from
  the kit's Liberty of the corner into every model.

The script also sets the ``max_capacitance`` of ``rec_clk`` in every model to the load limit of
``flow/rec_clk_limit.tcl`` (Load on ``rec_clk``), in place of the 1,474 fF that the writer takes from the
driver's own table. A top's timer counts the pin's own capacitance into the net, so the figure written is
the limit plus that capacitance, in the model's capacitance unit: 60.1534 fF in the models of ``sswd`` and
60.3080 fF in those of ``sswd42``.

The SDC is written by ``write_sdc`` and holds the port budgets resolved. The committed constraints
compute them from the mean register arrival of the built tree with procedures of the sign-off command.
The written file names the chosen register as a ``-reference_pin`` instead, so it sources no file.

View check
~~~~~~~~~~

``make check-views`` reads the views back in fresh OpenSTA sessions (``scripts/check_views.tcl``) and
builds nothing, so that a missing view fails it. It runs in four parts:

1. Abstract: every view must be present. Each SDC must source no file, name no path of the build machine
   and hold every clock, case analysis and exception of the constraints it was written from. Every port of
   the netlist must be in the LEF with its direction, on the edge and layer where ``flow/settings.tcl``
   places it. The supplies must be on M9 only, and the outline must equal the DEF's die.
2. Constraints: each mode's SDC reads alone with the netlist and SPEF at the slow corner without a message.
3. Flat: the netlist and SPEF are timed at each mode and corner with the mode's SDC, in which every port
   delay is replaced by a delay of 0 from the port clock that it counts from, with no clock uncertainty,
   no path exceptions and no clock reconvergence credit. A model carries none of these, and a top adds its
   own uncertainty.
4. Model: each model, in a wrapper of the same ports, is timed in the same way. Its pins must match the
   netlist's ports in name, direction and bus width, and its header the kit's conditions. The
   ``max_capacitance`` of ``rec_clk``, less the pin's own capacitance, must equal the load limit of
   ``flow/rec_clk_limit.tcl`` within 0.001 fF, and the check fails where it is missing. Clocks and
   derates on inner pins and kit cells are left out, since the model holds them. In the functional mode
   ``rec_clk`` is named on the wrapper's pin as ``clk_samp`` divided by 4, with multicycle paths of 4 for
   setup and 3 for hold between ``clk_samp`` and ``rec_clk``, as a top must set them.

From the slack at each port the check takes the setup and hold time of each input, the latest and
earliest clock-to-output time of each output, against each clock that its delays count from, and the
edge of ``rec_clk`` after ``clk_samp``, at 10 fF and again with 10, 25, 50 and 100 fF on ``rec_clk``. The
flat session reads the SPEF again after each load, and both sessions set the forwarded clock again,
because the timer keeps a generated clock's edge at its own pin until then. Each model's ``rec_clk`` arcs
must also be characterized over the whole range, from at most 10 fF to at least 100 fF beyond the pin. A setup time or latest clock-to-output is the period less the
slack, a hold time the negative slack. Each model figure must lie within the tolerance that the
integration notes give (Views, Checked agreement) of the flat figure. Each group of ports (``samp_*``,
``det_strobe``, ``rec_ready``, ``rec_valid`` with ``rec_data``, ``rec_clk``, the APB inputs, the APB
outputs, the scan ports, and in the shift mode ``scan_en`` with the resets) must have figures of both
kinds in every mode that times it, and every timed port must fall in a group. The check's first runs are
in the run record *Hand-off views and their check*, and its run on release 1.2 in the run record
*Release 1.2: clock trees rebuilt to a clock slew limit*.
