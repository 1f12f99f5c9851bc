# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, despreads the header and
payload, decodes the rate-3/4 LDPC codeword with a 21-lane layered min-sum
decoder at half rate, checks and parses the frame at quarter rate, logs each
sweep, and hands one 64-bit record per frame to the MAC. It is one flat ASAP7
block of 54,337 synthesized cells and 20 SRAM macros, on a die of
200.988 x 134.730 um.

![The signed-off block by unit, with the 20 SRAM macros named (make unit-picture; the routed view is doc/layout.png)](doc/layout_units.png)

## Targets and results

Signed off: the whole sign-off run of runs/signoff_pass.rst gave SIGNOFF
PASS on the third routed layout (flow of commit 565c1db, RTL frozen at
commit 7bbc91e, sign-off on the tree of commit b12d75c). The figures below
come from that run and runs/signoff.csv, and the project's own checks from the
clean rebuild of the same layout (runs/clean_rebuild.rst).

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +57 ps / +4.49 ns | sign-off `slack` |
| Hold slack, SS and FF, both modes | >= 0 | +7 ps (worst, shift at FF) | sign-off `slack` |
| Skew within a domain / at the registers of every crossing | <= 80 ps | 29 ps / 44 ps | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log (SS) | <= 350 / 420 / 420 ps | 315 / 369 / 343 ps | own clock check |
| SLVT share of cells | <= 25% | 5.0% | own check |
| Static IR drop per rail, fed from the chip's bumps | <= 2% (block's share 1.75%) | 1.42% VDD, 0.96% VSS | sign-off `ir`, feed points from scripts/power_sources.py |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 (port measure, upper bound) | bench workload |
| Back-to-back PPDUs, gap in the workload / records lost | <= 1 us / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6% / 98.9% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 86.7% (26 of 30) / 90% | sign-off `mutants` |
| Cells, synthesized | planned 52,000 | 54,337 | synthesis |
| Power at the workload | | 60.6 mW (macros 42.6 mW) | sign-off `power` |

## Status

Closed: every target above, and every check of the sign-off command that
applies (29 passed; frozen, antenna, rebuilt, levels and faults print N/A
with the command's reason). The pending list is empty. The RTL is frozen
(runs/rtl_freeze.rst), with the outline that the floorplan reached: a die of
200.988 x 134.730 um (27,079 um2) and 54,337 synthesized cells.

Open, and listed in the documents:

- Four mutants survive the bench: a compare bit that can never decide the
  detection, a clock-mux pin whose mutant keeps every rising edge, a
  configuration return phase whose mutant only starts the next transfer one
  pclk cycle earlier, and a decoder prefetch whose early reads are read again
  before use. No honest test was found for them.
- Margins are thin: hold slack is +7 ps and the clk_samp insertion delay is
  315 ps against 350 ps.
- The short SSW field layout and its 4-bit FCS rest on a public decode of the
  task group's example, and the scrambler seed loading follows the project's reading of the
  standard; neither was checked against the standard's own text.
- The macros have typical-only timing views and an assumed power, so timing
  into them, power and IR drop are estimates.

Two departures from the plan are deliberate and recorded: the clock-tree
buffers are SLVT rather than LVT, because with LVT clk_dec reached 424 ps
against its 420 ps insertion limit (runs/clock_trees.rst), and the decoder
runs 21 lanes with an iteration cap of 4, the lane count nearest the planned
size (runs/lanes.rst).

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off command is the project's sign-off: only its SIGNOFF PASS counts.

## Use

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD, Yosys, KLayout, Python 3 with NumPy and docutils, and the
synthesis, place-and-route, simulation and equivalence tools that
tools/README.rst lists with their versions and the steps they run.

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds the documents, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes and places the block, holds the
placement to the floorplan and scan targets, proves the placed netlist equal
to the RTL, and runs the early sign-off of the placed block in both modes.

`make signoff` rebuilds every result from a clean checkout to GDS and runs
the sign-off command and the project's own checks (clock skew and insertion
delay, SLVT share, scan shift, four-state reset). `make views` writes the
hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode).

## Documents

- doc/plan.rst: the specification, with the floorplan and clocking.
- doc/interface.rst: ports, registers, record and log formats, resets.
- doc/design_review.rst: the review of the plan.
- doc/integration.rst: notes for the chip integrator, with the crossings.
- runs/runs.rst: the run table and the record of each run that decided
  something.
