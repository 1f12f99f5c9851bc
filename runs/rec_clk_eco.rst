Release 1.1: a driver of its own for rec_clk
=============================================

Release 1.0 clocks the eight sweep-log SRAMs from the net that drives the ``rec_clk`` port. Any load that
the chip puts on the pin therefore delays those macros' clock. This record measures the hazard on the 1.0
layout, describes the ECO that gives the port its own driver, and compares the two layouts. The scripts,
make targets and build folders named here are those of commit 095f27d, from which release 1.1 is rebuilt;
release 1.2 retired them from the head (run record *Release 1.2: clock trees rebuilt to a clock slew
limit*).

Cause
-----

The clock-tree script takes the macros' clock pins off their nets before the tree is built and notes each
net by name. It then renames the clk_log root, which synthesis had named ``rec_clk``, and creates a new
net ``rec_clk`` for the port. When the sweep-log SRAMs were hung back on the tree, their noted name found
the port's new net, which had no register leaf, so their eight leaf buffers were connected to the port net.
``rec_clk_buffer`` (BUFx6f) drove the pin and the eight buffers over a net that spans the east half of the
die. The frozen flow is left as it is, so the fix is an ECO on the routed 1.0 database.

Measure
-------

``scripts/rec_clk_load.tcl`` times a routed layout in one mode and corner per session, on the flow's
extraction, and steps the load on ``rec_clk`` through 10, 25, 50 and 100 fF. At each step it reads the
midway arrival of the rising edge at every clk_log sink (found by walking the tree from the clk_log bypass
multiplexer: 8 SRAM clock pins and 542 register clock pins), the slew at the pin, and the worst setup and
hold of ``rec_valid`` and ``rec_data`` and of ``rec_ready`` against ``rec_clk`` at its pin. The SPEF is
read again after each load, since OpenSTA passes a changed port load into an annotated net only then
(without it the 25 fF step read exactly as 10 fF). It judges the ECO's targets: no SRAM clock pin over
clk_log's 420 ps insertion limit, no clk_log sink moved by more than 1 ps from its 10 fF arrival, the
slew at the pin within 33.4 ps, the slew that the tree builder aims every leaf at (clock-tree stage log),
and every record slack positive. ``make check-rec-clk`` judges the ECO's layout; ``make rec-clk-before``
runs the same sessions on the 1.0 layout and records them without judging.

On the 1.0 layout the check fails at SS in both modes with 10 items and at FF with 7. At SS the SRAMs'
clock moves from 406.2 ps at 10 fF to 499.3 ps at 100 fF, over the 420 ps limit from 25 fF on, and the
slew at the pin is 101.5 ps at 10 fF already. The clk_log registers do not move, since none hangs on the
shared net. The output hold at the pin falls to +12.8 ps at FF with 100 fF.

ECO
---

``flow/rec_clk_eco.tcl`` (``make eco-rec-clk``) opens 1.0's final database and stops unless the port net
carries exactly ``rec_clk_buffer`` and the eight ``macro_clock_buffer`` inputs. It renames that net
``rec_clk_log_macros``, moves the port to a new net ``rec_clk``, and drives it from a new cell,
``rec_clk_driver``, whose input hangs on ``clknet_leaf_2_clk_log_root``, the clk_log leaf net that feeds
``rec_clk_buffer``.

- Driver. BUFx24 SLVT, the strongest buffer of the tree's list. Its slow table gives 62 ps of slew into
  92 fF from a 10 ps input, against 74 ps for BUFx16f.
- Where it hangs. At the port, behind ``rec_clk_buffer``, the driver would start from the shared net's
  slow edge (101.5 ps at SS on 1.0) and add a stage to the pin's arrival. The 1.0 figures show that the
  output hold at the pin is what a later edge costs: +12.8 ps at FF with 100 fF. As a branch on the leaf
  net, one stage from the same point as ``rec_clk_buffer``, the pin's edge comes earlier and the output
  hold at FF grows to +45.5 ps at 100 fF. This variant alone was built; the other was judged from the
  1.0 figures.
- Placement. The east edge is full of port buffers, so the script looks for the nearest run of fillers
  that fits the driver within 40 um and 30 rows of the pin. It found sixteen fillers in the row under the
  pin (``FILLER_286_3645`` to ``FILLER_286_3675``), removed them, and placed the driver at
  (197.964, 78.300) um with every other cell locked. ``ECO_FILLER_286_3645`` fills the site that is left.
- Routing. Only the three nets whose pins changed were routed again: the leaf net, the renamed SRAM net
  and the new port net. The router reported 0 violations and 0 antenna violations. The frozen finish
  script then filled, extracted and streamed the layout into ``build/sswd-eco``.

The RTL is not patched. ``rec_clk`` stays ``assign rec_clk = clk_log`` in the RTL, and the driver is a
clock-tree cell of the layout. A buffer in the RTL's clock wrapper would not survive the frozen tree
script, which takes the port off its net and drives it from the tree's east end, and it would not have
prevented the fault, which lies in how that script finds the macros' nets. The next layout needs the fix
in the tree script: note each macro's net as an object, not by name. Equivalence is therefore proved
against the frozen RTL (``make equiv-eco``).

Before and after
----------------

Functional mode. The shift mode gives the same SRAM arrivals within 0.2 ps, the same moves, slews and
hold slacks, and setup slacks 5.3 ns larger at its 10 ns period. Arrival in ps, moves from the 10 fF
arrival, worst slack of the four record checks.

.. list-table::
   :header-rows: 1

   * - Corner, load
     - SRAM clock, latest, 1.0 / 1.1
     - Largest move, 1.0 / 1.1
     - Slew at pin, 1.0 / 1.1
     - Output hold, 1.0 / 1.1
     - ``rec_ready`` hold, 1.0 / 1.1
   * - SS, 10 fF
     - 406.2 / 395.2
     - 0 / 0
     - 101.5 / 17.9
     - +115.4 / +143.6
     - +169.4 / +144.2
   * - SS, 25 fF
     - 423.5 / 395.2
     - 17.34 / 0.00
     - 133.5 / 26.6
     - +99.2 / +138.6
     - +183.9 / +148.7
   * - SS, 50 fF
     - 449.9 / 395.2
     - 43.71 / 0.00
     - 187.5 / 43.3
     - +73.6 / +130.9
     - +207.0 / +155.7
   * - SS, 100 fF
     - 499.3 / 395.2
     - 93.02 / 0.00
     - 296.4 / 85.1
     - +24.4 / +112.4
     - +251.4 / +172.5
   * - FF, 10 fF
     - 241.6 / 237.0
     - 0 / 0
     - 51.4 / 12.1
     - +59.2 / +67.6
     - +64.9 / +57.2
   * - FF, 25 fF
     - 249.6 / 237.0
     - 8.23 / 0.00
     - 67.8 / 18.8
     - +50.5 / +64.1
     - +72.7 / +60.3
   * - FF, 50 fF
     - 261.3 / 237.0
     - 20.15 / 0.00
     - 95.2 / 30.9
     - +37.5 / +58.9
     - +84.4 / +65.0
   * - FF, 100 fF
     - 283.6 / 237.0
     - 42.47 / 0.00
     - 150.5 / 62.4
     - +12.8 / +45.5
     - +106.6 / +77.2

The setup slacks of the record port stay above +892 ps in the functional mode at every step on both
layouts. The spread of the clk_log registers is 8.1 ps at SS on 1.1 against 7.5 ps on 1.0: the driver's
input adds its pin to the leaf net and moves the registers on that net by up to 0.6 ps, once, whatever the
load.

Against the ECO's targets, on the 1.1 layout:

- No clk_log sink moves over the range: 0.00 ps at SS and FF in both modes. Met.
- The SRAMs' clock stays at 395.2 ps at SS, under 420 ps, at every step. Met.
- Every record check has positive slack at every step, the smallest being the output hold at FF with
  100 fF, +45.5 ps. Met.
- The slew at the pin stays within 33.4 ps up to 25 fF at SS (26.6 ps) and up to 50 fF at FF (30.9 ps),
  and reaches 43.3 ps at SS with 50 fF and 85.1 ps at SS with 100 fF. Not met above those loads. No single
  cell of the kit meets it: BUFx24, the strongest buffer, already drives the pin, and its own table gives
  62 ps into 92 fF from an ideal edge. The item stays open in ``signoff/pending`` as ``rec_clk_slew``, and
  the integration notes give the figures.

Equivalence
-----------

``make equiv-eco`` proves the routed 1.1 netlist equal to the frozen RTL with the equivalence checker
(``tools/``). With the netlist as routed, the checker ended without an answer (exit 2) in four job
settings: the placed netlist's, the same with ``rst_n`` and ``presetn`` named as the reset (replace and
reset modes), and with clock gates read as enables. Each left 261 registers unpaired, the 21 copies that
the tree step makes of the large clock gates among them, and the search ran out after up to 40 minutes.
The checker's setting for copied gates applies only to registers paired one to one, which the clock
multiplexers rule out. The netlist step of the proof now merges each copy back into its original, after
tracing the clock, enable and test pins of both through buffers and inverters to the same net and
polarity, and stops on a copy that differs. All 21 copies merge; one copy's test pin comes through another
inverter of the same net. The checker then proved the netlist equal to the RTL in 16 seconds (exit 0),
with free registers, ``scan_en`` held at 0, the 20 macros compared at their pins and glitches not looked
for (``tools/README.rst``, Equivalence).

Bench change
------------

The first sign-off of the ECO failed ``gatesim`` on ``rst_core`` from seeds 1 and 2, with no rst_n fall
inside the 900 to 1500 ps window of the record check. The gate-level runs start from random states, and
the ECO's netlist puts the never-reset divider into another phase than 1.0's did for the same seeds. The
run's ten sweep falls drift by 245 ps a step against ``rec_clk`` and covered 2.45 ns of the 3.408 ns
cycle, so the window was reached only from some phases. The test is frozen with 1.0, so the change is
``eco/rec_clk_bench.patch``, applied by make to a copy of ``tb/``, ``model/`` and ``tests/cases/``:
fourteen sweep falls, which cover the cycle, and a range check on the 16-bit reset delay, which the first
try at fourteen falls overran (``rst_core: a reset delay of 68690 ps does not fit its 16-bit field``). The
ECO's sign-off reads its bench from the copy. Its gate-level ``rst_core`` runs then passed from all four
starts, with 19 falls checked and 2 to 4 inside the window.

Frozen check
------------

The ECO's sign-off configuration (``signoff/sswd-eco.toml``) starts ``[frozen]`` from 1.0's final DEF and
keeps ports, pins, pin order, outline, logic, placement and the clock tree. Each item found 0 changes::

    cells_added 1, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 3

The first configuration listed the driver and the seventeen fillers under ``except``. The check failed it:
``18 frozen.except names that match no change``. It does not count fillers, and an added buffer changes
neither the placement of the start's cells nor their clock tree, so the list was removed.

Clean run
---------

``make signoff`` ran once in a fresh clone of commit 8cbe9da with an empty build folder. It rebuilt the 1.0
layout, whose DEF equals release 1.0's byte for byte (the GDS differs only in the date stamps of its
library and structure records), applied the ECO, whose DEF and netlist equal those of the development run
above byte for byte, wrote the 1.1 views and ran both sign-offs. Sign-off on the 1.0 configuration::

    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and on the ECO's, with the figures of release 1.0 (setup +56.8 ps, hold +6.8 ps, IR 1.42%, 60.6 mW,
coverage 99.6% and 98.9%, mutants 27 of 30 and 18 of 20)::

    PASS  frozen       7 of 7 items passed, 306 s
    PASS  gatesim      18 of 18 items passed, 505 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sswd-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make check-rec-clk`` gave the figures of the table above and failed on the slew alone, three items in
each mode (50 and 100 fF at SS, 100 fF at FF). ``make rec-clk-before`` recorded the 1.0 figures of the
table. ``make equiv-eco`` passed. The own checks passed on the 1.1 layout: clock skew and insertion in
both modes at three corners (the SRAM clock pins at up to 349.5, 394.5 and 395.2 ps for clk_samp, clk_dec
and clk_log at SS), SLVT 5.03%, scan shift through all 16 chains with no wrong bit, the four-state reset
check with no unknown control output, and the view check. The timing reports wrote the same four files as
the development run byte for byte. The whole run took 70 minutes and ended with exit code 1, for the
load check's slew items alone.

Unchecked
---------

- The slew target above 25 fF at SS and 50 fF at FF, as stated.
- The hazard script reads the flow's extraction, not the sign-off's parasitics, and judges SS and FF only.
- The record port's timing at the pin is the script's own; the sign-off command times ports against the
  mean arrival at their registers, where the pin load does not enter.
- The variant with the driver behind ``rec_clk_buffer`` was not built.
- Nothing judges the slew at SRAM clock pins. A one-off timing session on the 1.0 layout read up to 88.5 ps
  at SS and 61.0 ps at TT at the delay-line macros' clock pins, behind their BUFx6f leaf buffers; the ECO
  did not touch them.
- The bench change exists only in the ECO's copy of the bench. The frozen tests still reach the record
  check's window from some divider phases only.
