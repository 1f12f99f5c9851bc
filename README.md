# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, decodes the rate-3/4 LDPC
codeword at half rate, checks and logs the frame at quarter rate, and hands one
64-bit record per frame to the MAC. It is one flat ASAP7 block with 20 SRAM
macros, one of four in the modem.

![The routed layout of sswd_lp, release 4.0](doc/layout_sswd_lp.png)

## Targets and results

The figures come from `make signoff` in a clean clone of release 4.0, commit
351e97f, with the flow's extraction for the own checks; it rebuilt the layouts
of releases 1.2 to 3.0 byte for byte. Every target of the requirements applies
to every build. Own clock checks hold skew and insertion 10 ps inside the
requirements' limits.

| Target | Limit | sswd | sswd42 | sswd_compact | sswd_lp | Judged by |
|---|---|---|---|---|---|---|
| Release, base / ECO | | 1.2 / 2.1 | 2.0 / 2.1 | 3.0 | 4.0 | |
| Decoder lanes / highest cap | 21 to 42 | 21 / 4 | 42 / 8 | 21 / 4 | 21 / 4 | |
| Die, outline fixed (um) | | 200.988 x 134.730 | 205.092 x 137.430 | 186.678 x 125.280 | 186.678 x 125.280 | |
| Die area (um2) | 27,079.2 / 28,185.8 / 23,450 / 23,450 | 27,079.1 | 28,185.8 | 23,387.0 | 23,387.0 | sign-off `goals` |
| Setup slack at SS, functional | >= 0 | +45.0 ps | +70.8 ps | +94.5 ps | +28.0 ps | sign-off `slack` |
| Setup slack at SS, scan shift, base / ECO | >= 0 | +4.49 / +4.46 ns | +4.48 / +4.45 ns | +4.43 ns | +4.38 ns | sign-off `slack` |
| Hold slack at the worst corner (FF), both modes | >= 0 | +7.5 ps | +8.1 ps | +4.9 ps | +7.5 ps | sign-off `slack` |
| Clock slew at SS, tree / register / SRAM pins | <= 60 ps | 52.1 / 47.1 / 39.2 ps | 48.1 / 47.4 / 40.3 ps | 55.1 / 46.9 / 40.4 ps | 50.9 / 44.9 / 40.5 ps | own clock check |
| Skew within a domain / at a crossing's registers | <= 70 ps | 38 / 49 ps | 43.5 / 38.0 ps | 59.7 / 42.1 ps | 34.0 / 37.7 ps | own clock check |
| Insertion at the registers (SS), clk_samp / clk_dec / clk_log | <= 340 / 410 / 410 ps | 322 / 375 / 361 ps | 335.6 / 387.3 / 369.5 ps | 328.0 / 384.7 / 351.9 ps | 324.7 / 350.2 / 347.9 ps | own clock check |
| Insertion at the SRAM clock pins (SS) | <= 340 / 410 / 410 ps | 327.7 / 381.8 / 348.0 ps | 328.7 / 384.3 / 374.6 ps | 329.0 / 367.0 / 370.4 ps | 319.2 / 344.5 / 364.2 ps | own clock check |
| SRAM clock pins' skew to their domain's registers | <= 70 ps | 16.9 / 44.8 / 27.1 ps | 16.3 / 43.5 / 17.4 ps | 15.9 / 59.7 / 44.6 ps | 12.9 / 34.0 / 57.1 ps | own clock check |
| Shift output hold at FF, `det_strobe` / scan outputs | >= 0 | +17.4 / +9.7 ps | +41.7 / +23.6 ps | +13.2 / +20.5 ps | +14.6 / +30.5 ps | own clock check |
| `rec_clk` slew at 60 fF (SS), load where it reaches 60 ps | <= 60 ps | 48.4 ps, 70.8 fF | 48.2 ps, 71.2 fF | 54.3 ps, 67.7 fF | 49.0 ps, 76.0 fF | own load check |
| 10 to 100 fF on `rec_clk`: move of a clk_log clock / least record port slack | <= 1 ps / > 0 | 0.00 / +33.3 ps | 0.00 / +34.3 ps | 0.00 / +4.2 ps | 0.00 / +35.6 ps | own load check |
| SLVT share of cells | <= 25% | 5.4% | 3.8% | 4.6% | 3.1% | own check |
| Static IR drop, VDD / VSS | <= 2% (block 1.75%) | 1.42 / 0.96% | 1.47 / 0.99% | 1.44 / 1.43% | 1.43 / 1.42% | sign-off `ir` |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | 941 ns | 943 ns | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 | 538 | 539 | 539 | bench workload |
| Back-to-back PPDUs: workload gap / records lost | <= 1 us / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | bench workload |
| DRC markers beyond a stock block's | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |
| Lines / branches covered | >= 90% | 99.6 / 98.9% | 99.6 / 98.8% | 99.6 / 98.9% | 99.6 / 98.9% | sign-off `coverage` |
| Mutants caught, all / control | >= 85 / 70% | 90 / 90% | 90 / 90% | 90 / 90% | 90 / 90% | sign-off `mutants` |
| Cells after synthesis, base / ECO | planned 52,000 | 54,337 / 54,249 | 58,623 / 58,549 | 54,292 | 53,942 | synthesis |
| Clock network cells / power at the workload | | 1,092 / 3.98 mW | 1,126 / 4.19 mW | 1,118 / 3.93 mW | 1,101 / 3.62 mW | own clock check / sign-off `power` |
| Power at the workload, estimate (macros 42.6 mW) | sswd_lp <= 56.5 mW | 60.4 mW | 61.3 mW | 60.3 mW | 55.2 mW | sign-off `power` |
| A read of `ID` (0x018), base / ECO | interface specification | `pslverr` / 0x0004_1521 | `pslverr` / 0x0008_2A21 | 0x0004_1530 | 0x0004_1540 | bench run `id` |
| ECO: cells added / released cells moved or removed / nets rerouted | | 33 / 0 / 66 | 33 / 0 / 64 | new layout | new layout | sign-off `frozen` |

The columns `sswd` and `sswd42` also hold their release 2.1 ECO layouts
`sswd-id` and `sswd42-id`, the same in every figure but the rows marked
base / ECO.

## Status

Release 4.0 is signed off. The clean `make signoff` of 351e97f took 114
minutes, passed 30 of 30 parts, rebuilt releases 1.2, 2.0, 3.0 and both 2.1
ECO layouts byte for byte, passed the comparison of `sswd_lp`'s RTL with
release 3.0's and its abstract against `sswd_compact`'s, and gave SIGNOFF PASS
on all six layouts, with every own check passing in both modes (release
history, *Release 4.0*). signoff/pending holds no row. `sswd_compact` and
`sswd_lp` start at 65% utilization instead of the requirements' 56%, for die
cost (specification, *sswd_compact (release 3.0)*, *Departure from the
requirements*).

## Open items

- Mutants 7, 9, 11, 91 and 95 survive the bench. The project proves all but 9 equivalent, and 9 differs in no specified behaviour (design review, *Closure findings*, rows 16 to 18 and 25).
- `sswd_compact` holds +4.9 ps at FF into a posterior SRAM's write data (typical-only view) and has 59.7 ps of skew in clk_dec; the causes were found and fixed in `sswd_lp` only, and release 3.0's layout stays as released (run record *sswd_lp: the gated correlator, its layouts and the two clock findings of release 3.0*).
- In `sswd_lp` a mutant that holds the correlator's gate open would change no port; none was drawn, and no formal run proves it harmless, only `make lp-compare` on the bench runs (run record *sswd_lp: function checks, surviving mutants and the receiver unit bench*).
- `sswd_lp`'s setup slack at SS is +28.0 ps against `sswd_compact`'s +94.5 ps, on a longer despreader path of its own netlist, and its clock network saved 0.3 mW where the budget counted 0.6 mW (run record *Worst paths of sswd_lp*; integration notes, *Release 4.0: sswd_lp*).
- `sswd_compact`'s record outputs hold +23.6 ps at FF, against `sswd`'s +53.9 ps (integration notes, *Crossings of sswd_compact*).
- `sswd_compact`'s layer buffer and collector are off the channel's ends, the held nets' repair also cuts every wire over 60 um, and one SRAM feed is over the tree's slew aim (run record *sswd_compact: outline, trial placements and closure*, *Weaknesses*).
- `sswd42`'s clk_samp registers end 4.4 ps inside their bound, and its sweep-log SRAM clock pins spread 11.6 ps against 9.4 ps (run record *sswd42 closure*, *Release layout*).
- The clock check reads the flow's extraction, which put release 1.2's latest arrivals up to 6.3 ps from sign-off's (specification, *Clock trees, routing and hand-off*, *Clock slew and insertion margin*).
- Only the project's load check judges the load on `rec_clk`, not sign-off (run record *A load limit for rec_clk*, *Open*).
- The decoder spreads east between the log banks, and the congestion map is the project's own model of the guides (specification, *sswd_compact (release 3.0)*, *Reason*).
- In the ECO layouts the stop on a missing read-path register was not shown failing and sampled DRC missed some new cells (run record *Release 2.1: the ID register by functional ECO*). The metal-only revision has not been built (specification, *Release 2.1*, *Revision tie cells*).
- The field layout and the scrambler seed rest on a public decode, not the standard's text (run record *Release 1.0*, *What stays open*).
- The macros' timing views are typical only and their power assumed, about 10 mW high, so timing into them, power and IR drop are estimates (integration notes, *Power*).

## Use

tools/ lists the tools, their versions and the steps that each runs. The
project also needs the sign-off command `signoff` and Python 3 with NumPy and
docutils.

    make ci                              the checks that CI runs through .ci/run
    make signoff                         every layout from a clean checkout, signed off and checked
    make help                            the other targets

## Documents

In doc/ and runs/, built by `make docs`:

- *SSWD specification*, with a chapter on each build
- *SSWD interface*, the interface specification
- *Design review*
- *Integration notes*
- *Release history*
- *Runs*, the run table and records
