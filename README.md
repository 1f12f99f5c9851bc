# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, despreads the header and
payload, decodes the rate-3/4 LDPC codeword with a 21-lane layered min-sum
decoder at half rate, checks and parses the frame at quarter rate, logs each
sweep, and hands one 64-bit record per frame to the MAC. It is one flat ASAP7
block of 54,337 synthesized cells and 20 SRAM macros, on a die fixed at
200.988 x 134.730 um.

![The signed-off block by unit, with the 20 SRAM macros named (make unit-picture; the routed view is doc/layout.png)](doc/layout_units.png)

## Release 1.0

Release 1.0 is commit b58709f. `make signoff SIGNOFF_FLAGS=--release` and
`make views` were run once from a clean checkout of that commit
(runs/release_1_0.rst). The sign-off command, in its release mode, gave
SIGNOFF PASS with nothing open, and the own checks, the view check and the
timing reports passed, on the same layout and views as the closure run. The
commits after it add the run's record, this section, the documents' links
to that record and the tools page, and build that page with the documents;
nothing that the layout, the views or the checks read changed.

Signed off is every target in the table below. What stays open, and why, is
listed under Status.

To build the views, run `make signoff` (or `make place finish views`) and
take them from build/sswd/views/: sswd.gds, sswd.lef, a Liberty model for
each mode and corner (sswd_func_slow.lib to sswd_shift_fast.lib), sswd.v,
sswd.spef, sswd.def, sswd_func.sdc and sswd_shift.sdc. `make check-views`
reads them back and holds each model to the flat block, and
doc/integration.rst says how to use them.

## Targets and results

Signed off: `make signoff` from a clean checkout of commit c793d6a rebuilt the
signed-off layout byte for byte and gave SIGNOFF PASS, with every own check,
the view check and the timing reports passing (runs/closure_signoff.rst). The
figures below come from that run; the release run gave the same.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +56.8 ps / +4.49 ns | sign-off `slack` |
| Hold slack, SS and FF, functional / shift | >= 0 | +7.7 ps / +6.8 ps (both at FF) | sign-off `slack` |
| Skew within a domain / at the registers of every crossing | <= 80 ps | 29 ps / 44 ps | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log (SS) | <= 350 / 420 / 420 ps | 315 / 369 / 343 ps | own clock check |
| SLVT share of cells | <= 25% | 5.0% | own check |
| Static IR drop per rail, fed from the chip's bumps | <= 2% (block's share 1.75%) | 1.42% VDD, 0.96% VSS | sign-off `ir`, feed points from scripts/power_sources.py |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 (port measure, upper bound) | bench workload |
| Back-to-back PPDUs, gap in the workload / records lost | <= 1 us / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6% / 98.9% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 90% (27 of 30) / 90% (18 of 20) | sign-off `mutants` |
| Die area, outline fixed at RTL freeze | <= 27,079.2 um2 | 27,079.1 um2 | sign-off `goals` |
| Cells, synthesized | planned 52,000 | 54,337 | synthesis |
| Power at the workload (estimate) | | 60.6 mW (macros 42.6 mW) | sign-off `power` |

## Status

Closed: every target above, and every check of the sign-off command that
applies (29 passed; frozen, antenna, rebuilt, levels and faults print N/A
with the command's reason). The pending list is empty. The RTL is frozen
(runs/rtl_freeze.rst), and the floorplan takes the outline of RTL freeze
from fixed figures (runs/fixed_outline.rst).

Open, and listed in the documents:

- Five mutants survive the bench: 7, 9 and 11 of the whole draw and 91 and
  95 of the control draw. The project proves 7, 11, 91 and 95 equivalent
  (`make proofs`, `make proofs-decoder-apb`, `make proofs-correlator`), but
  the sign-off command's own proofs do not decide them in their time, so it
  still counts them. Mutant 9 starts a queued configuration transfer one pclk
  cycle early; a proof shows that the handshake keeps its order and content
  either way, and no specified behaviour tells the two apart. Design review,
  closure findings 16 to 19 and 25.
- Margins are thin: hold slack is +6.8 ps, and in scan shift the output hold
  of `det_strobe` is about 7.7 ps short when counted from the reference
  register's mean arrival rather than its early one, so the tester must
  strobe late in the cycle (integration notes, Test).
- The net that drives `rec_clk` also clocks the eight sweep-log macros, so a
  load that the chip adds there delays their clock; the block was closed at
  10 fF (integration notes, Views).
- The placer spreads the decoder's logic over the band between the log banks
  (22% of its cells); there are no fences (specification, Floorplan).
- The short SSW field layout and its 4-bit FCS rest on a public decode of the
  task group's example, and the scrambler seed loading follows the project's
  reading of the standard; neither was checked against the standard's own
  text.
- The macros have typical-only timing views and an assumed power, so timing
  into them, power and IR drop are estimates. The sign-off limits count
  every register file at 3 mW, where the requirements give 2 mW for the
  decoder's macros, so the power is about 10 mW pessimistic.

Two departures from the plan are deliberate and recorded: the clock-tree
buffers are SLVT rather than LVT, because with LVT clk_dec reached 424 ps
against its 420 ps insertion limit (runs/clock_trees.rst), and the decoder
runs 21 lanes with an iteration cap of 4, the lane count nearest the planned
size (runs/lanes.rst).

The block is flat, so flat timing across a hierarchy does not apply. The
sign-off command is the project's sign-off: only its SIGNOFF PASS counts.

## Use

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD and its timer, Yosys with SymbiYosys and EQY, Z3, KLayout, Python 3
with NumPy and docutils, and the synthesis, place-and-route, simulation and
equivalence tools that tools/README.rst lists with their versions and the
steps they run.

The test command, which CI runs through `.ci/run`, is:

    make ci

It builds the documents, runs the sign-off command's lock, design, bench,
coverage and mutant checks, synthesizes and places the block, holds the
placement to the floorplan and scan targets, proves the placed netlist equal
to the RTL, runs the early sign-off of the placed block in both modes, and
runs the proofs of the surviving mutants. It prints one line for each check
and the count of those that passed and failed, in about 20 minutes.

`make signoff` rebuilds every result from a clean checkout to GDS, writes the
views and the unit picture, runs the sign-off command, the project's own
checks (clock skew and insertion delay, SLVT share, scan shift, four-state
reset, the views read back) and the timing reports (worst paths, exception
counts and the crossing tables), in about 50 minutes. `make help` lists the
other targets.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, constraints
  and exceptions.
- doc/interface.rst: ports, registers, record and log formats, resets.
- doc/design_review.rst: the review of the plan and the closure findings.
- doc/integration.rst: notes for the chip integrator: views, clock quality,
  power and bumps, resets, test, and every crossing with its skew and slack.
- runs/runs.rst: the run table and the record of each run that decided
  something.
