sswd42 RTL freeze
=================

The derivative's RTL is frozen at commit a9da072, the commit that set the lane count by the
``SSWD42`` define. It is the RTL of release 1.2 with that define read where the top sets ``LANES``,
and nothing in ``rtl/`` has changed since. No run of the derivative called for an RTL change: the
testbench, coverage and mutants met their bars at 42 lanes (run record *sswd42 testbench: workload
at the full iteration cap, coverage and mutants*), the layer loop meets clk_dec at placement with
+559 ps and no extra register (run record *sswd42 trial*), and the first full pass met every
sign-off check, with its misses in the clock trees and the views (run record *sswd42 first full
pass*).

The outline is fixed with the freeze:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 205.092 x 137.430 um, 28,185.8 um2
   * - Core
     - 202.932 x 135.270 um, 27,450.6 um2
   * - Synthesized cells
     - 58,623 (18,284 flip-flops, 20 macros)
   * - Utilization at the first synthesis (cells after the scan swap and macros)
     - 55.9%
   * - Utilization of the routed layout, taps included
     - 60.4%

``flow/settings_sswd42.tcl`` holds the die, and ``signoff/sswd42.toml`` now holds its area as a goal
(``die_area_um2`` at most 28,185.8 um2), which the sign-off checks from the next run on. The
derivative's locked limits do not carry that goal, so it stands in the project's own configuration
of the derivative.

Later, for release 2.0: the derivative's locked limits now carry the same goal (``die_area_um2`` at
most 28,185.8 um2). ``signoff/sswd42.limits.toml`` was copied from them again and the project's own
copy of the goal was dropped from ``signoff/sswd42.toml``, so that the goal stands once.

From here on, a change to the derivative's RTL needs a reason from a report, a review or a failing
test, and must leave ``sswd``'s synthesized netlist as release 1.2's. Closure and the derivative's
release follow.
