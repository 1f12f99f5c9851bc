Views
-----

``make views`` writes the hand-off views from the final database:

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/sswd/views/``
   * - Layout
     - ``sswd.gds``
   * - Abstract
     - ``sswd.lef``
   * - Timing models, one a corner
     - ``sswd_slow.lib``, ``sswd_typical.lib``, ``sswd_fast.lib``
   * - Netlist
     - ``sswd.v``
   * - Parasitics
     - ``sswd.spef``
   * - Placed and routed design
     - ``sswd.def``
   * - Constraints, one a mode
     - ``sswd_func.sdc``, ``sswd_shift.sdc`` (from ``constraints/func.sdc``
       and ``constraints/shift.sdc``)

The timing models are written one corner a session, from constraints without
the driving-cell lines, so that a fast model never carries slow
clock-to-output delays.
