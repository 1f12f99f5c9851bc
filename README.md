# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, despreads the header and
payload, decodes the rate-3/4 LDPC codeword with a 21-lane layered min-sum
decoder at half rate, checks and parses the frame at quarter rate, logs each
sweep, and hands one 64-bit record per frame to the MAC. It is one flat ASAP7
block of 54,337 synthesized cells and 20 SRAM macros, on a die fixed at
200.988 x 134.730 um. The derivative `sswd42` builds the same RTL with the
planned 42-lane decoder and the full iteration cap of 8, on a die of its
own; it has had its first full pass and its RTL freeze, and is not signed
off yet.

![The signed-off block by unit, with the 20 SRAM macros named (make unit-picture; the routed view is doc/layout.png)](doc/layout_units.png)

## Release 1.2

Release 1.2 is a new layout of the frozen netlist, with the clock trees
rebuilt at their cause in the flow. Both modes' constraints now limit the
slew on clock paths to 60 ps, and the trees are built to meet it at SS: each
SRAM gets a leaf buffer sized for its two clock pins and fed near its tree's
mean arrival, every tree buffer and clock gate is sized for 45 ps at SS, and
the tree script holds each SRAM's clock net as an object and builds
`rec_clk_driver` itself, so no ECO is needed. `det_strobe` gets a delay cell
that gives it positive output hold in scan shift counted from the mean
arrival of the shift clock's registers, as the port budget is written. The
own clock check reads the slew at every pin of the clock network at every
corner and mode, judges each SRAM clock pin as a sink of its domain, holds
every register and SRAM pin 10 ps inside its insertion limit at SS, and
judges that output hold; on the 1.1 layout it fails in all six sessions.
The bench now sweeps `rst_n` over the whole clk_log cycle in the rst_core
run, which 1.1 did only in the ECO's copy of the bench. The synthesized
netlist and the floorplan are 1.1's; the placement differs, because its
timing-driven repair reads the new clock slew limit. The run record
*Release 1.2: clock trees rebuilt to a clock slew limit* (runs/) gives the
causes, the fixes and a before-and-after table.

`make signoff` from a clean checkout of commit 3ce92f3 rebuilt the
layout byte for byte against the development run and gave SIGNOFF PASS (29
checks passed, the record of the sign-off figures among them). The own
checks, the view check and the equivalence of the routed netlist with the
RTL passed. The load check failed on the slew at the `rec_clk` pin alone,
which stays open, so that run ended with make's error status. The commits
after 3ce92f3 add the run's figures, reports and pictures to the documents.
At the head, `make signoff` from a clean clone of 23472e1 rebuilt the same
layout byte for byte, with SIGNOFF PASS, and regenerated the same timing
tables.

The views come from the 1.2 layout, in build/sswd/views/: sswd.gds,
sswd.lef, a Liberty model for each mode and corner (sswd_func_slow.lib to
sswd_shift_fast.lib), sswd.v, sswd.spef, sswd.def, sswd_func.sdc and
sswd_shift.sdc. `make check-views` reads them back and holds each model to
the flat block, the `rec_clk` arc at 10 to 100 fF included, and
doc/integration.rst says how to use them.

![The routed clock trees of release 1.2 by tree, with the SRAM leaves and the rec_clk net in colours of their own (make clock-picture)](doc/layout_clocks.png)

## Derivative sswd42 (not signed off)

`sswd42` is the block with the decoder at 42 lanes, one block a clk_dec
cycle, and `ITER_CAP` up to 8. Units, ports, pin edges and pin order,
clocks, modes, constraints, macros and scan chains are those of `sswd`.
Its design description, designs/sswd42.json, defines `SSWD42`, which
rtl/sswd.v reads where it sets `LANES`; every make target takes
`CONFIG=sswd42` and builds into build/sswd42, and the sign-off
configuration is signoff/sswd42.toml. Without the define the head
synthesizes release 1.2's netlist byte for byte.

`make signoff` from a clean clone of commit 23472e1 rebuilt both builds
(about 110 minutes). `sswd` came out as release 1.2's routed DEF byte for
byte, with SIGNOFF PASS (29 checks passed, the record among them) and the
same own-check results as release 1.2. `sswd42` came out as its first full
pass byte for byte, with SIGNOFF PASS (29 checks passed, the die-area goal
and the record among them) and the same own-check misses.

The figures below come from the derivative's first full pass, built from
commit 3e0987b and rebuilt by that clean run (run records *sswd42 trial*,
*sswd42 first full pass* and *sswd42 RTL freeze*; the testbench in
*sswd42 testbench*).

| Item | sswd42 | sswd, release 1.2 |
|---|---|---|
| Cells at the first synthesis | 58,623 (decoder 37,418) | 54,337 |
| Die, fixed at the freeze | 205.092 x 137.430 um, 28,185.8 um2 | 200.988 x 134.730 um |
| Utilization at the first synthesis / after routing | 55.9% / 60.4% | 56.0% / 60.0% |
| Sign-off, clean run of 23472e1 | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| Setup slack SS / hold slack FF, functional | +50.8 / +7.9 ps | +45.0 / +7.5 ps |
| Layer loop at placement, SS, ideal clocks | +559.0 ps, no extra register | +533.4 ps |
| Iterations run / longest decode at the cap (workload) | 8 / 538 cycles, 5 of 12 codewords at the cap | 4 / 539 cycles |
| Insertion clk_samp / clk_dec / clk_log, registers (SS) | 290.5 / 384.8 / 390.3 ps | 322 / 375 / 358 ps |
| Insertion at the SRAM clock pins (SS), limit 340 / 410 / 410 ps | 316.6 / 391.7 / **423.4** ps | 327.7 / 381.8 / 344.6 ps |
| Static IR drop VDD / VSS | 1.47% / 0.95% | 1.42% / 0.96% |
| Power at the workload (estimate) | 61.37 mW | 60.40 mW |

Open on the derivative, each a row under `sswd42:` in signoff/pending
(keys `sswd42_...`): one
sweep-log SRAM's clock pin at 423.4 ps at SS (428.3 ps in shift) against
410 ps; the skew of the clk_log to clk_samp crossing, 85.1 ps in shift at
SS against 80 ps; the slew at the `rec_clk` pin, as in release 1.2; and
the slow and typical timing models' hold requirement from pclk at four
`pwdata` bits, up to 15.6 ps over the flat block's (pessimistic) against
the view check's 8 ps. Closure
and the derivative's release are still to come. Its views are written to
build/sswd42/views/ with `sswd42` in every file name; a chip takes one
build or the other, with a chip floorplan of its own (integration notes,
Views).

The global route's congestion map, which set the decoder channel's width,
is doc/layout_congestion_sswd42.png (release 1.2: doc/layout_congestion.png;
make congestion-map).

![The derivative sswd42 after its first full pass, by unit (make unit-picture CONFIG=sswd42)](doc/layout_units_sswd42.png)

## Releases 1.0 and 1.1

The head builds release 1.2 and the derivative. Each earlier release is rebuilt from its
own commit, in a worktree of its own with an empty build folder:

    git worktree add ../sswd-1.0 b58709f && make -C ../sswd-1.0 signoff SIGNOFF_FLAGS=--release
    git worktree add ../sswd-1.1 095f27d && make -C ../sswd-1.1 signoff

Release 1.0 is commit b58709f; its release run gave SIGNOFF PASS with
nothing open, and its integration notes close the block with 10 fF on
`rec_clk` (run record *Release 1.0*). Release 1.1 is the 1.0 layout with
`rec_clk_driver` added by ECO; at commit 095f27d `make signoff` rebuilds
1.0 byte for byte, applies the ECO and signs off both layouts, and needs
GNU patch for the bench copy (run record *Release 1.1: a driver of its own
for rec_clk*). Both commands are those of the runs that made the releases;
at the head they were read by make's dry run only.

## Targets and results

The figures below are release 1.2's, from `make signoff` in a clean
checkout of commit 3ce92f3 (run record *Release 1.2: clock trees rebuilt to
a clock slew limit*), with the flow's extraction for the own checks.

| Target | Limit | Measured | Judged by |
|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +45.0 ps / +4.49 ns | sign-off `slack` |
| Hold slack, SS and FF, functional / shift | >= 0 | +7.5 ps / +7.5 ps (both at FF) | sign-off `slack` |
| Clock slew at every pin of the trees, every corner and mode | <= 60 ps | 52.1 ps (a tree buffer input, SS); register pins 47.1 ps, SRAM pins 39.2 ps | own clock check |
| Skew within a domain / at the registers of every crossing | <= 80 ps | 38 ps / 49 ps | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log (SS), 10 ps inside | <= 340 / 410 / 410 ps | 322 / 375 / 358 ps | own clock check |
| Insertion delay at the SRAM clock pins (SS), 10 ps inside | <= 340 / 410 / 410 ps | 327.7 / 381.8 / 344.6 ps | own clock check |
| Skew of the SRAM clock pins with their domain's registers | <= 80 ps | 16.9 / 44.8 / 27.1 ps | own clock check |
| Shift output hold at FF from the mean arrival, `det_strobe` / scan outputs | >= 0 | +17.4 ps / +9.7 ps | own clock check |
| 10 to 100 fF on `rec_clk`: move of any clk_log register or SRAM clock (SS, FF, both modes) | <= 1 ps | 0.00 ps | own load check |
| 10 to 100 fF on `rec_clk`: record port setup and hold at the pin | > 0 | +33.3 ps least (output hold, FF, 100 fF) | own load check |
| 10 to 100 fF on `rec_clk`: slew at the pin | <= 33.4 ps (the trees' former aim) | 25.3 ps at 25 fF, 81.7 ps at 100 fF (SS): **open** | own load check |
| SLVT share of cells | <= 25% | 5.4% | own check |
| Static IR drop per rail, fed from the chip's bumps | <= 2% (block's share 1.75%) | 1.42% VDD, 0.96% VSS | sign-off `ir`, feed points from scripts/power_sources.py |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 (port measure, upper bound) | bench workload |
| Back-to-back PPDUs, gap in the workload / records lost | <= 1 us / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6% / 98.9% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 90% (27 of 30) / 90% (18 of 20) | sign-off `mutants` |
| Die area, outline fixed at RTL freeze | <= 27,079.2 um2 | 27,079.1 um2 | sign-off `goals` |
| Cells, synthesized | planned 52,000 | 54,337 | synthesis |
| Clock network: cells / power at the workload (estimate) | | 1,092 / 3.98 mW (1.1: 1,129 / 4.20 mW) | own clock check / sign-off `power` |
| Power at the workload (estimate) | | 60.4 mW (macros 42.6 mW) | sign-off `power` |

## Status

Release 1.2, `sswd`:

Closed: every target above but the slew at the `rec_clk` pin, and every
check of the sign-off command that applies (28 passed; frozen, antenna,
rebuilt, levels and faults print N/A with the command's reason).
signoff/pending holds one row for it, `rec_clk_slew`, a target of the
project's own load check, and four rows under `sswd42:` for the derivative
(section above). The RTL is frozen (runs/rtl_freeze.rst), and the floorplan
takes the outline of RTL freeze from fixed figures (runs/fixed_outline.rst).

Open, and listed in the documents:

- Five mutants survive the bench: 7, 9 and 11 of the whole draw and 91 and
  95 of the control draw. The project proves 7, 11, 91 and 95 equivalent
  (`make proofs`, `make proofs-decoder-apb`, `make proofs-correlator`), but
  the sign-off command's own proofs do not decide them in their time, so it
  still counts them. Mutant 9 starts a queued configuration transfer one pclk
  cycle early; a proof shows that the handshake keeps its order and content
  either way, and no specified behaviour tells the two apart. Design review,
  closure findings 16 to 19 and 25.
- Margins are thin: hold slack is +7.5 ps at FF in both modes, and setup
  slack at SS fell from +56.8 ps in 1.1 to +45.0 ps on the rebuilt trees.
- The slew at the `rec_clk` pin is over 33.4 ps above 25 fF at SS and 50 fF
  at FF (signoff/pending, `rec_clk_slew`; integration notes, Views), and
  above 70.8 fF at SS (102.0 fF at FF, measured by the load check's search
  step) it is over the constraints' own 60 ps clock slew limit, which
  sign-off judges at the 10 fF of the port budget.
- The clock check reads the flow's extraction, one SPEF for all corners;
  a session on the sign-off's SS parasitics moved the latest arrivals by up
  to 6.3 ps and the worst tree slew from 52.1 to 56.3 ps, 3.7 ps under the
  limit. The step that delays
  `det_strobe` counts from the placement estimate, and only the clock
  check looks at the routed figure.
- The trees' leaves now aim at 46.2 ps, which the tree builder takes from
  the 60 ps limit; against 1.1 the registers see slower edges (47.1 ps at
  SS against 43.0) and more skew (clk_log 27.1 ps against 8.1), within the
  limits.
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

It builds the documents and runs the proofs of the surviving mutants once,
and for each build, `sswd` and `sswd42` side by side, runs the sign-off
command's lock, design, bench, coverage and mutant checks, synthesizes and
places the block, holds the placement to the floorplan, pin-order and scan
targets, proves the placed netlist equal to the RTL and runs the early
sign-off of the placed block in both modes. It prints one line for each
check and the count of those that passed and failed, in about 20 minutes.

`make signoff` rebuilds both builds from a clean checkout, one after the
other: for each, GDS, the views and the pictures, the sign-off command, the
floorplan check, the load steps on `rec_clk`, the equivalence of the routed
netlist with the RTL and the project's own checks (clock slew, skew and
insertion delay with the SRAM pins and the shift output hold, SLVT share,
scan shift, four-state reset, the views read back), and for `sswd` the
timing reports (worst paths, exception counts and the crossing tables). It
takes about 110 minutes; `make signoff-config CONFIG=sswd42` does one
build. `make help` lists the other targets.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, constraints
  and exceptions, and a chapter on the derivative sswd42.
- doc/interface.rst: ports, registers, record and log formats, resets.
- doc/design_review.rst: the review of the plan and the closure findings.
- doc/integration.rst: notes for the chip integrator: views, clock quality,
  power and bumps, resets, test, and every crossing with its skew and slack.
- runs/runs.rst: the run table and the record of each run that decided
  something.
