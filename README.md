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

## Release 1.1

Release 1.1 is the 1.0 layout with one cell added by ECO: `rec_clk_driver`,
a BUFx24 beside the `rec_clk` pin that drives the port alone. In 1.0 the
port's net also clocked the eight sweep-log SRAMs, so a load on the pin
delayed their clock: at SS they reached 423.5 ps with 25 fF and 499.3 ps
with 100 fF, over clk_log's 420 ps insertion limit. The RTL and the frozen
flow are unchanged and rebuild 1.0 byte for byte; `flow/rec_clk_eco.tcl`
edits the routed 1.0 database, and a bench change that the ECO's gate-level
runs needed is a patch in eco/ applied to a copy of the bench
(runs/rec_clk_eco.rst).

Over 10 to 100 fF on `rec_clk`, no clk_log register or SRAM clock moves
(0.00 ps at SS and FF in both modes), the SRAMs stay at 395.2 ps at SS, and
the record port keeps positive setup and hold at the pin (the least is the
output hold at FF with 100 fF, +45.5 ps). The slew at the pin exceeds the
33.4 ps that the trees are built to above 25 fF at SS and 50 fF at FF (85.1
ps at SS with 100 fF); no cell of the kit drives 100 fF that fast, and the
item stays in signoff/pending as `rec_clk_slew`.

`make signoff` from a clean checkout of commit 8cbe9da rebuilt 1.0 (its DEF
byte for byte), applied the ECO and gave SIGNOFF PASS on both layouts: 29
checks passed on 1.0 and 30 on 1.1, whose frozen check found nothing
changed but the one cell added. The equivalence checker proved the 1.1
netlist equal to the RTL, and the own checks and the view check passed on
1.1. The load check failed on the slew alone, so that run ended with exit
code 1 for that open item. The commits after 8cbe9da add the run's figures
to the documents and the README.

The views come from the 1.1 layout, in build/sswd-eco/views/: sswd.gds,
sswd.lef, a Liberty model for each mode and corner (sswd_func_slow.lib to
sswd_shift_fast.lib), sswd.v, sswd.spef, sswd.def, sswd_func.sdc and
sswd_shift.sdc. `make check-views` reads them back and holds each model to
the flat block, the `rec_clk` arc at 10 to 100 fF included, and
doc/integration.rst says how to use them.

## Release 1.0

Release 1.0 is commit b58709f. `make signoff SIGNOFF_FLAGS=--release` and
`make views` were run once from a clean checkout of that commit
(runs/release_1_0.rst). The sign-off command, in its release mode, gave
SIGNOFF PASS with nothing open, and the own checks, the view check and the
timing reports passed, on the same layout and views as the closure run
(runs/closure_signoff.rst). Its figures equal those in the table below but
for the SRAM clock rows, which the clock check did not judge then, and the
`rec_clk` load rows, which it failed: at SS its sweep-log SRAMs reach
423.5 ps with 25 fF on the pin. Its integration notes closed the block
with 10 fF on `rec_clk`. The 1.0 views are written by
`make views LAYOUT=build/sswd` into build/sswd/views/.

## Targets and results

The figures below are release 1.1's, from `make signoff` in a clean checkout
of commit 8cbe9da (runs/rec_clk_eco.rst). The sign-off command passed both
layouts; every own check passed but the load check's slew item, which is
open.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +56.8 ps / +4.49 ns | sign-off `slack` |
| Hold slack, SS and FF, functional / shift | >= 0 | +7.7 ps / +6.8 ps (both at FF) | sign-off `slack` |
| Skew within a domain / at the registers of every crossing | <= 80 ps | 29 ps / 44 ps | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log (SS) | <= 350 / 420 / 420 ps | 315 / 369 / 343 ps | own clock check |
| Insertion delay at the SRAM clock pins, clk_samp / clk_dec / clk_log (SS) | <= 350 / 420 / 420 ps | 349.5 / 394.5 / 395.2 ps | own clock check |
| 10 to 100 fF on `rec_clk`: move of any clk_log register or SRAM clock (SS, FF, both modes) | <= 1 ps | 0.00 ps | own load check |
| 10 to 100 fF on `rec_clk`: record port setup and hold at the pin | > 0 | +45.5 ps least (output hold, FF, 100 fF) | own load check |
| 10 to 100 fF on `rec_clk`: slew at the pin | <= 33.4 ps (the trees' aim) | 26.6 ps at 25 fF, 85.1 ps at 100 fF (SS): **open** | own load check |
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

Closed: every target above but the slew at the `rec_clk` pin, and every
check of the sign-off command that applies, on both layouts (29 passed on
1.0 and 30 on 1.1; antenna, rebuilt, levels and faults print N/A with the
command's reason, and frozen on 1.0). signoff/pending holds one row,
`rec_clk_slew`, a target of the project's own load check. The RTL is frozen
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
- The slew at the `rec_clk` pin is over the trees' 33.4 ps above 25 fF at SS
  and 50 fF at FF (signoff/pending, `rec_clk_slew`; integration notes,
  Views).
- The SRAM clock pins get slower edges than the registers: a one-off timing
  session on the 1.0 layout read up to 88.5 ps of slew at SS and 61.0 ps at
  TT at the delay-line macros' clock pins, behind their BUFx6f leaf
  buffers, against the trees' 33.4 ps aim and the sign-off's 60 ps bar at
  TT, which it applies to register clock pins. No check judges SRAM clock
  slew. The delay-line macros' insertion delay, 349.5 ps at SS, leaves
  0.5 ps to clk_samp's limit.
- The 1.1 bench change (eco/rec_clk_bench.patch) lives only in the ECO's
  copy of the bench; the frozen tests of 1.0 still let rst_core reach the
  record check's window only from some divider phases. The next layout also
  needs the tree script to note each SRAM's net as an object rather than by
  name, which is how the sweep-log SRAMs ended on the port's net in 1.0.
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
with NumPy and docutils, GNU patch (for the ECO's bench copy), and the synthesis, place-and-route, simulation and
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

`make signoff` rebuilds release 1.0 from a clean checkout to GDS, applies the
ECO of release 1.1, writes the views and the unit picture of 1.1, runs the
sign-off command on both layouts, the load check on 1.1 (and on 1.0,
recorded only), the equivalence of the 1.1 netlist with the RTL, the
project's own checks on 1.1 (clock skew and insertion delay, SLVT share,
scan shift, four-state reset, the views read back) and the timing reports
(worst paths, exception counts and the crossing tables), in about 70
minutes. `make help` lists the other targets.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, constraints
  and exceptions.
- doc/interface.rst: ports, registers, record and log formats, resets.
- doc/design_review.rst: the review of the plan and the closure findings.
- doc/integration.rst: notes for the chip integrator: views, clock quality,
  power and bumps, resets, test, and every crossing with its skew and slack.
- runs/runs.rst: the run table and the record of each run that decided
  something.
