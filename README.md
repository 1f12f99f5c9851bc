# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, despreads the header and
payload, decodes the rate-3/4 LDPC codeword with a layered min-sum decoder at
half rate, checks and parses the frame at quarter rate, logs each sweep, and
hands one 64-bit record per frame to the MAC. It is one flat ASAP7 block with
20 SRAM macros, and the modem carries four instances.

The repository builds five layouts:

| Layout | Release | Decoder lanes / highest cap | Die (um) | `ID` reads |
|---|---|---|---|---|
| `sswd` | 1.2 | 21 / 4 | 200.988 x 134.730 | no `ID` register |
| `sswd42` | 2.0 | 42 / 8 | 205.092 x 137.430 | no `ID` register |
| `sswd-id` | 2.1, ECO on `sswd` | 21 / 4 | 200.988 x 134.730 | 0x0004_1521 |
| `sswd42-id` | 2.1, ECO on `sswd42` | 42 / 8 | 205.092 x 137.430 | 0x0008_2A21 |
| `sswd_compact` | 3.0, new layout of `sswd-id`'s function | 21 / 4 | 186.678 x 125.280 | 0x0004_1530 |

`sswd` and `sswd42` are sized for the requirements' starting utilization of
56%. The ECO layouts add a read-only `ID` register at APB offset 0x018 to
them, with every released cell left in place. `sswd_compact` lays out the
same RTL as `sswd-id` in a core sized for 65%, so its die is 13.6% smaller.
This is a deliberate departure from the requirements' 56%, for die cost.
`sswd` and `sswd42` keep the 56% floorplan, and every target of the
requirements applies to all builds (specification, chapter *sswd_compact
(release 3.0)*).

![The routed layout of sswd_compact, release 3.0 (make picture CONFIG=sswd_compact)](doc/layout_sswd_compact.png)

## Targets and results

Every column comes from `make signoff` in a clean clone of release 3.0,
commit 572d6eb, with the flow's extraction for the own checks.
`sswd` and `sswd42` are releases 1.2 and 2.0 rebuilt byte for byte, and the
ECO layouts are release 2.1's, their routed DEFs byte for byte.

| Target | Limit | sswd | sswd42 | sswd-id | sswd42-id | sswd_compact | Judged by |
|---|---|---|---|---|---|---|---|
| Setup slack, SS 0.63 V 100 C, 5% OCV, functional / shift | >= 0 | +45.0 ps / +4.49 ns | +70.8 ps / +4.48 ns | +45.0 ps / +4.46 ns | +70.8 ps / +4.45 ns | +94.5 ps / +4.43 ns | sign-off `slack` |
| Hold slack, functional / shift (worst corner FF) | >= 0 | +7.5 / +7.5 ps | +8.1 / +8.1 ps | +7.5 / +7.5 ps | +8.1 / +8.1 ps | +4.9 / +4.9 ps | sign-off `slack` |
| Clock slew at every pin of the trees, every corner and mode | <= 60 ps | 52.1 ps (tree, SS); register pins 47.1, SRAM pins 39.2 ps | 48.1 ps (tree, SS); register pins 47.4, SRAM pins 40.3 ps | as sswd | as sswd42 | 55.1 ps (tree, SS: an SRAM's feed); register pins 46.9, SRAM pins 40.4 ps | own clock check |
| Skew within a domain / at the registers of every crossing, 10 ps inside 80 ps | <= 70 ps | 38 / 49 ps | 43.5 / 38.0 ps | as sswd | as sswd42 | 59.7 / 42.1 ps | own clock check |
| Insertion delay clk_samp / clk_dec / clk_log, registers (SS), 10 ps inside | <= 340 / 410 / 410 ps | 322 / 375 / 361 ps | 335.6 / 387.3 / 369.5 ps | as sswd | as sswd42 | 328.0 / 384.7 / 351.9 ps | own clock check |
| Insertion delay at the SRAM clock pins (SS), 10 ps inside | <= 340 / 410 / 410 ps | 327.7 / 381.8 / 348.0 ps | 328.7 / 384.3 / 374.6 ps | as sswd | as sswd42 | 329.0 / 367.0 / 370.4 ps | own clock check |
| Skew of the SRAM clock pins with their domain's registers | <= 70 ps | 16.9 / 44.8 / 27.1 ps | 16.3 / 43.5 / 17.4 ps | as sswd | as sswd42 | 15.9 / 59.7 / 44.6 ps | own clock check |
| Shift output hold at FF from the mean arrival, `det_strobe` / scan outputs | >= 0 | +17.4 / +9.7 ps | +41.7 / +23.6 ps | as sswd | as sswd42 | +13.2 / +20.5 ps | own clock check |
| 10 to 60 fF on `rec_clk` (the maximum load): slew at the pin, SS and FF, both modes | <= 60 ps | 48.4 ps at 60 fF (SS); 60 ps holds to 70.8 fF | 48.2 ps at 60 fF (SS); 60 ps holds to 71.2 fF | as sswd | as sswd42 | 54.3 ps at 60 fF (SS); 60 ps holds to 67.7 fF | own load check |
| 10 to 100 fF on `rec_clk`: move of any clk_log register or SRAM clock / record port slack at the pin | <= 1 ps / > 0 | 0.00 ps / +33.3 ps least | 0.00 ps / +34.3 ps least | as sswd | as sswd42 | 0.00 ps / +4.2 ps least | own load check |
| SLVT share of cells | <= 25% | 5.4% | 3.8% | 5.4% | 3.8% | 4.6% | own check |
| Static IR drop per rail, fed from the chip's bumps | <= 2% (block's share 1.75%) | 1.42% VDD, 0.96% VSS | 1.47% VDD, 0.99% VSS | 1.42% VDD, 0.96% VSS | 1.47% VDD, 0.99% VSS | 1.44% VDD, 1.43% VSS | sign-off `ir`, feed points from scripts/power_sources.py |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | 941 ns | 943 ns | 941 ns | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 (cap 4) | 538 (cap 8, 5 of 12 codewords at the cap) | 539 (cap 4) | 538 (cap 8) | 539 (cap 4) | bench workload |
| Back-to-back PPDUs, gap in the workload / records lost | <= 1 us / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6% / 98.9% | 99.6% / 98.8% | 99.6% / 98.9% | 99.6% / 98.8% | 99.6% / 98.9% | sign-off `coverage` |
| Mutants caught, all / control | >= 85% / 70% | 90% / 90% | 90% / 90% | 90% / 90% | 90% / 90% | 90% / 90% | sign-off `mutants` |
| Die area, outline fixed | <= 27,079.2 / 28,185.8 / 23,450 um2 | 27,079.1 um2 | 28,185.8 um2 | 27,079.1 um2 | 28,185.8 um2 | 23,387.0 um2 | sign-off `goals` |
| Cells, synthesized | planned 52,000 | 54,337 | 58,623 | 54,249 (patched RTL) | 58,549 (patched RTL) | 54,292 (patched RTL) | synthesis |
| Clock network: cells / power at the workload (estimate) |  | 1,092 / 3.98 mW | 1,126 / 4.19 mW | as sswd | as sswd42 | 1,118 / 3.93 mW | own clock check / sign-off `power` |
| Power at the workload (estimate) |  | 60.4 mW (macros 42.6 mW) | 61.3 mW (macros 42.6 mW) | 60.4 mW | 61.3 mW | 60.3 mW (macros 42.6 mW) | sign-off `power` |
| ID register, a read of 0x018 | interface specification | ends with `pslverr` | ends with `pslverr` | 0x0004_1521 | 0x0008_2A21 | 0x0004_1530 | bench run `id` |
| ECO: cells added / released cells moved or removed / nets rerouted | | | | 33 / 0 / 66 | 33 / 0 / 64 | new layout | sign-off `frozen` |

## Status

Release 3.0 is signed off. The clean `make signoff` of 572d6eb took
84 minutes and ended with status 0. It rebuilt releases 1.2 and
2.0 byte for byte (netlist and DEF by hash, GDS by its shapes) and both 2.1
ECO layouts (routed DEF by hash), and gave SIGNOFF PASS on all five layouts:
`sswd`, `sswd42` and `sswd_compact` with 29 checks each, `sswd-id`
and `sswd42-id` with 30 each (their `frozen` check among them), the record
of each layout's figures included. Every own check passed on all five in both modes. signoff/pending
holds no row.

`sswd_compact` fills 65.6% of its core after placement and 69.8% after
routing (`sswd`: 56.5% and 59.96%). The decoder channel's global-route
usage is 31.0% / 25.6% mean and 56.0% / 46.5% at the 95th percentile (H /
V), its worst gcell off the macros 75.1%, none over 90% (make
congestion-map CONFIG=sswd_compact). It has 7,594 hold cells in the routed
layout against `sswd`'s 7,021 (run record *sswd_compact: outline, trial
placements and closure*).

Open, and listed in the documents:

- Five mutants survive the bench in the 21-lane and 42-lane builds (7, 9,
  11, 91 and 95). The project proves 7, 11, 91 and 95 equivalent (`make
  proofs`), but the sign-off command's own proofs do not decide them in
  their time. Mutant 9 starts a queued configuration transfer one pclk cycle
  early, and no specified behaviour tells the two apart (design review,
  closure findings 16 to 19 and 25).
- Hold margins at FF are thin: +7.5 ps (`sswd`), +8.1 ps (`sswd42`) and
  +4.9 ps (`sswd_compact`, into a posterior SRAM's write data, whose timing
  view is typical only). A hold margin of 15 ps in the compact build's ECO
  stage gained nothing and was dropped. `sswd42`'s clk_samp registers end
  4.4 ps inside their 340 ps bound at SS.
- `sswd_compact`'s record outputs hold 23.9 ps after `rec_clk` at FF with
  10 fF on the pin and 4.2 ps with 100 fF (`sswd`: 54.4 and 33.3 ps), from
  the project's load check; sign-off reads +23.6 ps.
- In `sswd_compact` the layer buffer and the collector are not at the ends
  of the decoder channel, as the plan had them: guided there in a trial,
  they raised the channel's congestion and halved the decoder's setup
  slack. About half of the layer buffer lies in the east band, and 34.9% of
  the decoder's cell area lies outside its region (routed layout). The flow's timer reads
  the slew of a long net that case analysis holds far under sign-off's, so
  the compact build cuts every wire over 60 um in one repair call; one SRAM
  clock feed there drives its leaf buffer at 55 ps, over the tree's 45 ps
  aim and under the 60 ps limit.
- The clock check reads the flow's extraction. On the sign-off's SS
  parasitics the latest arrivals move by up to 6.3 ps, inside the 10 ps
  margins. The sign-off command does not judge the load on `rec_clk`, so
  the project's load check holds it.
- The placer spreads 22% (`sswd`) and 24% (`sswd42`) of the decoder's cells
  into the band between the log banks. The congestion figures come from the
  project's own model of the router's guides. The spread of `sswd42`'s
  sweep-log SRAM clock pins is 11.6 ps at SS, against 9.4 ps in `sswd`
  (run record *sswd42 closure*).
- In `sswd-id`, two released nets beside the new cells made way and were
  routed again. The ECO's stop on a missing read-path register was not shown
  failing, sign-off's sampled DRC windows covered most of the new cells but
  not every one, and the metal-only revision is a documented procedure that
  has not been built. The worst-path and exception tables and the power by
  unit were not written again for the ECO layouts (run record *Release 2.1:
  the ID register by functional ECO*).
- The short SSW field layout and its FCS rest on a public decode of the task
  group's example, and the scrambler seed loading on the project's reading
  of the standard.
- The macros have typical-only timing views and an assumed power, so timing
  into them, power and IR drop are estimates. Every register file is counted
  at 3 mW, so the power is about 10 mW pessimistic.

Deliberate departures from the plan: the clock-tree buffers are SLVT rather
than LVT (run record *Clock trees on the full placement*), `sswd` runs the
decoder at 21 lanes with a cap of 4 (run record *Decoder lane count*), and
`sswd_compact` starts at 65% utilization instead of 56%. The block is flat,
so flat timing across a hierarchy does not apply. Only SIGNOFF PASS from the
sign-off command counts as signed off.

## Use

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD and its timer, Yosys with SymbiYosys and EQY, Z3, KLayout, Python 3
with NumPy and docutils, and the synthesis, place-and-route, simulation and
equivalence tools that tools/README.rst lists with their versions and the
steps they run.

    make ci                              the checks that CI runs through .ci/run
    make signoff                         every layout from a clean checkout, signed off and checked
    make signoff-config CONFIG=sswd42    one build, without the ECO
    make synth place CONFIG=sswd_compact the compact build through placement
    make trial-route CONFIG=sswd_compact global route of the clock-tree stage and its congestion map
    make release-check                   the rebuilt layouts against the releases
    make docs                            the documents, failing on any warning
    make help                            the other targets

`make ci` builds the documents, runs the proofs of the surviving mutants,
and for each of `sswd`, `sswd42` and `sswd_compact`, side by side, runs the
sign-off command's lock, design, bench, coverage and mutant checks (for the
first two on the frozen design and on release 2.1's patched copy, for the
compact build on its own description), synthesizes and places the block,
holds the placement to the floorplan, pin-order and scan targets, proves the
placed netlist equal to the RTL and runs the early sign-off in both modes,
in about 14 minutes (21 checks in 810 s in a dry run of 7c96e09 from a
fresh clone with an empty HOME).

`make signoff` builds `sswd`, `sswd42` and `sswd_compact` side by side, each
on five pinned cores at the eight layout threads of the releases, with their
views, pictures, own checks (clock, load on `rec_clk`, SLVT share, scan
shift, four-state reset, views, floorplan, routed-netlist equivalence) and
timing reports. It holds `sswd` and `sswd42` to releases 1.2 and 2.0, then
applies and checks the release 2.1 ECO of each and holds their routed DEFs
to release 2.1's. The five sign-off runs go one at a time. It logs each part
to build/signoff-logs and prints the verdicts and a table of the parts.

## Documents

- doc/plan.rst: the specification, with the floorplan, clocking,
  constraints and exceptions, and chapters on `sswd42`, release 2.1 and
  `sswd_compact`.
- doc/interface.rst: ports, registers (with `ID` by build), record and log
  formats, resets.
- doc/design_review.rst: the review of the plan and of each release, and the
  closure findings.
- doc/integration.rst: notes for the chip integrator: views, clock quality,
  power and bumps, resets, test, every crossing with its skew and slack, and
  which build a chip takes.
- doc/release_history.rst: releases 1.0 to 3.0, their commits, commands and
  run records.
- runs/runs.rst: the run table and the record of each run that decided
  something.
- tools/README.rst: the tools, their versions and the steps each one runs.
