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
own (205.092 x 137.430 um, 58,623 cells). Release 2.0 signs off both
builds from one commit, and release 2.1 adds a read-only `ID` register to
both by a functional ECO on their released layouts.

![The signed-off block by unit, with the 20 SRAM macros named (make unit-picture; the routed view is doc/layout.png)](doc/layout_units.png)

## Release 2.1

Release 2.1 adds the read-only `ID` register at offset 0x018 to both
builds, so that software can tell which build and layout revision it runs
on. Both builds were released, so the register is added by a functional
ECO on each build's routed release database: release 1.2's layout of
`sswd` and release 2.0's of `sswd42`. The frozen RTL, bench, model and
flow scripts stay as they are, and `make signoff` still rebuilds both
released layouts byte for byte before it applies the ECOs.

| Build | ID reads | Revision (7:0) | Lanes (15:8) | Highest cap (19:16) |
|---|---|---|---|---|
| `sswd` | 0x0004_1521 | 0x21 | 21 | 4 |
| `sswd42` | 0x0008_2A21 | 0x21 | 42 | 8 |

- The RTL and bench changes are patches in eco/, which `make id-source`
  applies to a copy in build/id-source, with a design description for
  each build. The bench's new run `id` reads `ID` in traffic, in the first
  cycle after `presetn` and after `rst_n`, and while the core is in reset,
  writes it, reads the addresses beside it, and checks that `ITER_CAP`
  reads back 12 while decodes stop at the build's cap.
- `make id-eco` runs the ECO on the build's released database. It stops
  unless the database is the release (by the routed DEF's hash) and the
  APB unit's read path is found, and it adds 25 cells of logic derived
  from the RTL patch (eco/id_delta.v), each in filler sites beside the cells
  it joins. Each of the eight revision bits comes from a tie cell of its
  own, with a tie cell of the other value beside it, so that a later
  revision is a metal-only change (specification, Release 2.1). The ECO's
  nets are routed in a session of their own, with every other net's wiring
  held, and the new paths are timed for hold at FF.
- Each ECO layout has its own sign-off configuration
  (signoff/sswd-id.toml, signoff/sswd42-id.toml) with its build's locked
  limits and a `[frozen]` table that keeps ports, pins, pin order,
  outline, placement and clock tree. Its equivalence checks compare the
  ECO netlist with a synthesis of the patched RTL and with the patched
  RTL.
- The hand-off views of the ECO layouts are in build/sswd-id/views and
  build/sswd42-id/views; the integration notes say which views are current
  and how a metal-only revision is made.

Release 2.1 is commit d39c837. `make signoff` in a clean clone of it, with
an empty build folder, took 236 minutes and ended with status 0. It rebuilt
releases 1.2 and 2.0 byte for byte (netlist and DEF by hash, GDS by its
shapes) with SIGNOFF PASS, 29 checks each, and gave SIGNOFF PASS on both
ECO layouts, 30 checks each (the frozen check and the record among them),
with every own check passing on all four layouts. Later commits add
documents, records and pictures only.

The run record *Release 2.1: the ID register by functional ECO* (runs/)
gives the cells and nets, the frozen check's figures, the slack before and
after, and the runs that failed on the way.

![The ECO of sswd beside the APB unit at the east edge: new cells red, the read-data and pslverr registers grey, M2 to M5 pale (make id-picture, from the clean make signoff of d39c837; sswd42: doc/layout_id_eco_sswd42.png)](doc/layout_id_eco.png)

## Release 2.0

Release 2.0 is commit 3553f61. From it, `make signoff` in a clean checkout
builds `sswd` and `sswd42` to GDS, one after the other, and signs off
each. `sswd`'s synthesized netlist and routed DEF are release 1.2's byte
for byte: every flow change of 2.0 acts only where the derivative needs
it, and each was checked by rebuilding `sswd` (run record *sswd42
closure*). What 2.0 adds:

- `sswd42` closed at every target. The clk_log reset synchronizer now
  stands among the clk_log registers, where placement had put it at the
  reset pin and the clk_log tree had run a branch of its own across the
  die; the receiver's units are guided into the west region at placement,
  so the despreader keeps the region that the plan gives it; the tree
  script's balancing sample no longer takes SRAM pins for registers, feeds
  every SRAM within 10 ps of its aim or builds it a leaf net, and stops
  with an error naming the SRAM where none serves; `scan_en` is repaired
  again where the clock-gate copies leave its SE pins slow. The run record
  *sswd42 closure* gives the causes, every run with its figures before and
  after, failed ones included, and the failing demonstrations.
- The clock check holds every skew item 10 ps inside the requirements'
  80 ps, at 70 ps, as the insertion items already were.
- `rec_clk` has a maximum load of 60 fF in the interface specification,
  the integration notes and every timing model (`max_capacitance`); the
  load check holds the pin's slew to the constraints' 60 ps up to it in
  both builds (run record *A load limit for rec_clk*). The pin holds 60 ps
  up to 71.2 fF (`sswd42`) and 70.8 fF (`sswd`) at SS.
- The timing models are written with gate inputs on one net timed one at a
  time, as sign-off times them; the derivative's models had asked for up to
  15.6 ps more hold time at four `pwdata` bits than the flat block
  (tools/README.rst, Timing views).
- The derivative's hand-off: views in build/sswd42/views, its crossing
  note (integration notes), worst paths (run record *Worst paths of
  sswd42*), power at the workload by unit (run record *sswd42 hand-off*),
  and the pictures below.

`make signoff` from a clean clone of 3553f61, with an empty build folder,
took 136 minutes. `sswd` came out as release 1.2's netlist and routed DEF
byte for byte (167ce367...), with SIGNOFF PASS (29 checks passed, the
record of the sign-off figures among them); `sswd42` came out as its
closure run's routed DEF byte for byte (1e3c9c9d...), with SIGNOFF PASS
(29 checks passed, the die-area goal and the record among them). On both,
the floorplan, load, equivalence, clock, SLVT, scan, reset and view checks
passed, make ended with status 0, and the timing tables of `sswd` came out
as committed (run record *Release 2.0* holds the summary lines). The
commits after 3553f61 add that run's tables, pictures and figures to the
documents.

![The derivative sswd42 in its release layout, by unit (make unit-picture CONFIG=sswd42; routed view doc/layout_sswd42.png, clock trees doc/layout_clocks_sswd42.png)](doc/layout_units_sswd42.png)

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
so that run ended with make's error status; release 2.0 closes that item
with a load limit, on the same layout. The commits
after 3ce92f3 add the run's figures, reports and pictures to the documents.
At the head, `make signoff` from a clean clone of 23472e1 rebuilt the same
layout byte for byte, with SIGNOFF PASS, and regenerated the same timing
tables.

The views come from the 1.2 layout, in build/sswd/views/: sswd.gds,
sswd.lef, a Liberty model for each mode and corner (sswd_func_slow.lib to
sswd_shift_fast.lib), sswd.v, sswd.spef, sswd.def, sswd_func.sdc and
sswd_shift.sdc. `make check-views` reads them back and holds each model to
the flat block, the `rec_clk` arc at 10 to 100 fF and the 60 fF load
limit of each model included, and doc/integration.rst says how to use
them. Release 2.0 writes them again from the same layout, with the limit
and with gate inputs on one net timed one at a time.

![The routed clock trees of release 1.2 by tree, with the SRAM leaves and the rec_clk net in colours of their own (make clock-picture)](doc/layout_clocks.png)

## The derivative sswd42

`sswd42` is the block with the decoder at 42 lanes, one block a clk_dec
cycle, and `ITER_CAP` up to 8. Units, ports, pin edges and pin order,
clocks, modes, constraints, macros and scan chains are those of `sswd`.
Its design description, designs/sswd42.json, defines `SSWD42`, which
rtl/sswd.v reads where it sets `LANES`; every make target takes
`CONFIG=sswd42` and builds into build/sswd42, and the sign-off
configuration is signoff/sswd42.toml, whose locked limits carry the die
area as a goal. Without the define the head synthesizes release 1.2's
netlist byte for byte. Its RTL froze at a9da072 (run records *sswd42
trial*, *sswd42 first full pass*, *sswd42 RTL freeze*; the testbench in
*sswd42 testbench*). Its views are written to build/sswd42/views/ with
`sswd42` in every file name; a chip takes one build or the other, with a
chip floorplan of its own (integration notes, Views).

The global route's congestion map, which set the decoder channel's width,
is doc/layout_congestion_sswd42.png (release 1.2: doc/layout_congestion.png;
make congestion-map).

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

The figures below come from `make signoff` in a clean checkout of release
2.1, commit d39c837, with the flow's extraction for the own checks. `sswd`
and `sswd42` are releases 1.2 and 2.0 rebuilt byte for byte, so their
figures are those releases'. `sswd-id` and `sswd42-id` are their ECO
layouts; where an ECO figure equals its base's, the ECO column says so.

| Target | Limit | sswd | sswd42 | sswd-id | sswd42-id | Judged by |
|---|---|---|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +45.0 ps / +4.49 ns | +70.8 ps / +4.48 ns | +45.0 ps / +4.46 ns | +70.8 ps / +4.45 ns | sign-off `slack` |
| Hold slack, functional / shift (worst corner FF) | >= 0 | +7.5 / +7.5 ps | +8.1 / +8.1 ps | +7.5 / +7.5 ps | +8.1 / +8.1 ps | sign-off `slack` |
| Clock slew at every pin of the trees, every corner and mode | <= 60 ps | 52.1 ps (tree, SS); register pins 47.1, SRAM pins 39.2 ps | 48.1 ps (tree, SS); register pins 47.4, SRAM pins 40.3 ps | as sswd | as sswd42 | own clock check |
| Skew within a domain / at the registers of every crossing, 10 ps inside 80 ps | <= 70 ps | 38 / 49 ps | 43.5 / 38.0 ps | as sswd | as sswd42 | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log, registers (SS), 10 ps inside | <= 340 / 410 / 410 ps | 322 / 375 / 361 ps | 335.6 / 387.3 / 369.5 ps | as sswd | as sswd42 | own clock check |
| Insertion delay at the SRAM clock pins (SS), 10 ps inside | <= 340 / 410 / 410 ps | 327.7 / 381.8 / 348.0 ps | 328.7 / 384.3 / 374.6 ps | as sswd | as sswd42 | own clock check |
| Skew of the SRAM clock pins with their domain's registers | <= 70 ps | 16.9 / 44.8 / 27.1 ps | 16.3 / 43.5 / 17.4 ps | as sswd | as sswd42 | own clock check |
| Shift output hold at FF from the mean arrival, `det_strobe` / scan outputs | >= 0 | +17.4 / +9.7 ps | +41.7 / +23.6 ps | as sswd | as sswd42 | own clock check |
| 10 to 60 fF on `rec_clk` (the maximum load): slew at the pin, SS and FF, both modes | <= 60 ps | 48.4 ps at 60 fF (SS); 60 ps holds to 70.8 fF | 48.2 ps at 60 fF (SS); 60 ps holds to 71.2 fF | as sswd | as sswd42 | own load check |
| 10 to 100 fF on `rec_clk`: move of any clk_log register or SRAM clock / record port slack at the pin | <= 1 ps / > 0 | 0.00 ps / +33.3 ps least | 0.00 ps / +34.3 ps least | as sswd | as sswd42 | own load check |
| SLVT share of cells | <= 25% | 5.4% | 3.8% | 5.4% | 3.8% | own check |
| Static IR drop per rail, fed from the chip's bumps | <= 2% (block's share 1.75%) | 1.42% VDD, 0.96% VSS | 1.47% VDD, 0.99% VSS | 1.42% VDD, 0.96% VSS | 1.47% VDD, 0.99% VSS | sign-off `ir`, feed points from scripts/power_sources.py |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | 941 ns | 943 ns | 941 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 (cap 4) | 538 (cap 8, 5 of 12 codewords at the cap) | 539 (cap 4) | 538 (cap 8) | bench workload |
| Back-to-back PPDUs, gap in the workload / records lost | <= 1 us / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6% / 98.9% | 99.6% / 98.8% | 99.6% / 98.9% | 99.6% / 98.8% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 90% / 90% | 90% / 90% | 90% / 90% | 90% / 90% | sign-off `mutants` |
| Die area, outline fixed at RTL freeze | <= 27,079.2 / 28,185.8 um2 | 27,079.1 um2 | 28,185.8 um2 | 27,079.1 um2 | 28,185.8 um2 | sign-off `goals` |
| Cells, synthesized | planned 52,000 | 54,337 | 58,623 | 54,249 (patched RTL) | 58,549 (patched RTL) | synthesis |
| Clock network: cells / power at the workload (estimate) |  | 1,092 / 3.98 mW | 1,126 / 4.19 mW | as sswd | as sswd42 | own clock check / sign-off `power` |
| Power at the workload (estimate) |  | 60.4 mW (macros 42.6 mW) | 61.3 mW (macros 42.6 mW) | 60.4 mW | 61.3 mW | sign-off `power` |
| ID register, a read of 0x018 | interface specification | ends with `pslverr` | ends with `pslverr` | 0x0004_1521 | 0x0008_2A21 | bench run `id` |
| ECO: cells added / released cells moved or removed / nets rerouted | | | | 33 / 0 / 66 | 33 / 0 / 64 | sign-off `frozen` |

## Status

Release 2.1, the ECO layouts of both builds: both gave SIGNOFF PASS with 29
checks passed (antenna, rebuilt, levels and faults N/A with the command's
reasons), with the `frozen` check keeping ports, pins, pin order, outline,
placement and clock tree, and every own check passed on them in both modes.
Functional setup and hold slack are the released figures; in scan shift
the worst setup path is still the APB read path, and the ECO's gate in
front of a read-data bit takes 32 ps (`sswd`) and 25 ps (`sswd42`) off its
slack of about 4.5 ns. signoff/pending holds no row. Open for release 2.1, and listed in the run record *Release 2.1*:

- In `sswd`, two released nets beside the new cells (`u_apb._0357_` and
  `net182`) had to make way and were routed again; every other released
  net keeps its wiring.
- The ECO's stop on a missing read-path register was not shown failing: on
  a database with the released hash the registers are always there. The
  stop on a database that is not the release was shown (`make
  id-eco-stop`).
- Sign-off's DRC runs the kit's deck on a sample of windows. The windows
  of these runs covered most of the new cells, but not every one.
- The metal-only revision is a documented procedure with spare tie cells in
  place; no revision layout or configuration has been built.
- The worst-path and exception tables and the power by unit were not
  written again for the ECO layouts; their sign-off figures are the
  released ones (power 60.40 and 61.28 mW).
- The floorplan check judges its region bands on the released placement,
  which the ECO layouts keep; on a routed database they count the tree and
  repair cells, and `sswd42`'s middle region reads 65.5% there.

Release 2.0, both builds:

Closed: every target above, and every check of the sign-off command that
applies to each build (`sswd` 29 passed, `sswd42` 29 passed; frozen,
antenna, rebuilt, levels and faults print N/A with the command's reason).
signoff/pending holds no row. The RTL is frozen (runs/rtl_freeze.rst;
the derivative at a9da072), and each floorplan takes its outline from
fixed figures.

Open, and listed in the documents:

- Five mutants survive the bench in each build: 7, 9 and 11 of the whole
  draw and 91 and 95 of the control draw. The project proves 7, 11, 91 and
  95 equivalent at both lane counts (`make proofs`, `make
  proofs-decoder-apb`, `make proofs-correlator`), but the sign-off
  command's own proofs do not decide them in their time, so it still
  counts them. Mutant 9 starts a queued configuration transfer one pclk
  cycle early; a proof shows that the handshake keeps its order and
  content either way, and no specified behaviour tells the two apart.
  Design review, closure findings 16 to 19 and 25.
- Margins are thin in places: hold slack is +7.5 ps (`sswd`) and +8.1 ps
  (`sswd42`) at FF; `sswd42`'s clk_samp registers end 4.4 ps inside their
  340 ps bound at SS (3.2 ps on the sign-off's parasitics).
- The spread of `sswd42`'s eight sweep-log SRAM clock pins is 11.6 ps at
  SS, against 9.4 ps in release 1.2; every feed lies within 2.2 ps of its
  aim at the tree stage, and the routed feeds, wires and leaf buffers add
  the rest (run record *sswd42 closure*); it was not reduced.
- The clock check reads the flow's extraction; on the sign-off's SS
  parasitics the latest arrivals move by up to 6.3 ps (`sswd`, release
  1.2) and 3.2 ps (`sswd42`), inside the 10 ps margins.
- The sign-off command does not judge the load on `rec_clk`; the timing
  models carry the 60 fF limit and the project's load check holds it.
- `sswd`'s placer spreads the decoder's logic over the band between the
  log banks (22% of its cells), and `sswd42`'s decoder spreads there too
  (24%): a region holding the derivative's decoder to its band filled it
  to 81%, over its 65% bound, and was left out (run record *sswd42
  closure*). The receiver's units are guided in `sswd42` only, so that
  release 1.2's layout stays as it was.
- The derivative's congestion figures come from the project's own model of
  the router's guides, not from the router's usage report.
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
against its 420 ps insertion limit (runs/clock_trees.rst), and `sswd` runs
the decoder at 21 lanes with an iteration cap of 4, the lane count nearest
the planned size (runs/lanes.rst); `sswd42` is the planned 42-lane decoder.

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
command's lock, design, bench, coverage and mutant checks, on the frozen
design and on release 2.1's patched copy (`make id-source`), synthesizes and
places the block, holds the placement to the floorplan, pin-order and scan
targets, proves the placed netlist equal to the RTL and runs the early
sign-off of the placed block in both modes. It prints one line for each
check and the count of those that passed and failed, in about 15 minutes.

`make signoff` rebuilds both builds from a clean checkout, one after the
other: for each, GDS, the views and the pictures, the sign-off command, the
floorplan check, the load steps on `rec_clk`, the equivalence of the routed
netlist with the RTL and the project's own checks (clock slew, skew and
insertion delay with the SRAM pins and the shift output hold, SLVT share,
scan shift, four-state reset, the views read back), and the
timing reports (worst paths, exception counts and the crossing tables),
the routed picture and the workload power by unit, for each build. It
then holds both rebuilt layouts to releases 1.2 and 2.0 (`make
release-check`: netlist and DEF by hash, GDS by its shapes), and for each
build applies the release 2.1 ECO, shows its stop on the other build's
layout, writes the ECO layout's views, signs it off and runs the own checks
on it (`make id-signoff-config`). It took 236 minutes for release 2.1.
`make signoff-config CONFIG=sswd42` does one build without the ECO. `make
help` lists the other targets.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking, constraints
  and exceptions, and a chapter on the derivative sswd42.
- doc/interface.rst: ports, registers, record and log formats, resets.
- doc/design_review.rst: the review of the plan and the closure findings.
- doc/integration.rst: notes for the chip integrator: views, clock quality,
  power and bumps, resets, test, and every crossing with its skew and slack.
- runs/runs.rst: the run table and the record of each run that decided
  something.
