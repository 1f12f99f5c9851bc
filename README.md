# SSWD

SSWD detects and decodes short SSW PPDUs for one antenna array of an 802.11ay
mesh node modem. It takes three complex samples a cycle at 1173.3 MHz, finds
the control-mode preamble with a Golay correlator, decodes the rate-3/4 LDPC
codeword at half rate, checks and logs the frame at quarter rate, and hands one
64-bit record per frame to the MAC. It is one flat ASAP7 block with 20 SRAM
macros, one of four in the modem.

![The routed layout of sswd_lp, release 4.1](doc/layout_sswd_lp.png)

## Targets and results

Release 4.2 lays out `sswd_compact` again, with a clock repeater where its
clock slew was over the limit on sign-off's parasitics, and keeps release
4.1's layouts of the other three builds. Every figure below comes from the
clean `make signoff` of 16ccbe9 (later commits change records, documents
and one comment only), which rebuilt `sswd`, `sswd42` and
`sswd_lp` byte for byte as release 4.1's layouts and passed all 19 parts in
135 minutes (release history, *Release 4.2*). Own clock checks hold
skew and insertion 10 ps, and clock slew 12%, inside the requirements'
limits.

| Target | Limit | sswd | sswd42 | sswd_compact | sswd_lp | Judged by |
|---|---|---|---|---|---|---|
| Release, revision (`ID`) | | 4.1, 0x0004_1522 | 4.1, 0x0008_2A22 | 4.2, 0x0004_1532 | 4.1, 0x0004_1541 | bench run `id` |
| Decoder lanes / highest cap | 21 to 42 | 21 / 4 | 42 / 8 | 21 / 4 | 21 / 4 | |
| Die, outline fixed (um) | | 200.988 x 134.730 | 205.092 x 137.430 | 186.678 x 125.280 | 186.678 x 125.280 | |
| Die area (um2) | 27,079.2 / 28,185.8 / 23,450 / 23,450 | 27,079.1 | 28,185.8 | 23,387.0 | 23,387.0 | sign-off `goals` |
| Setup slack at SS, functional / scan shift | >= 0 | +72.6 ps / +4.51 ns | +25.1 ps / +4.43 ns | +104.9 ps / +4.46 ns | +54.4 ps / +4.40 ns | sign-off `slack` |
| Hold slack at the worst corner (FF), both modes | >= 0 | +7.5 ps | +7.6 ps | +7.4 ps | +7.4 ps | sign-off `slack` |
| Clock slew at SS, tree / register / SRAM pins | <= 60 ps (own check 52.8) | 52.6 / 48.1 / 39.4 ps | 49.9 / 45.1 / 39.2 ps | 50.5 / 47.2 / 40.8 ps | 50.2 / 44.0 / 40.6 ps | own clock check |
| Skew within a domain / at a crossing's registers | <= 70 ps | 45.3 / 47.7 ps | 33.2 / 36.2 ps | 30.1 / 34.0 ps | 38.7 / 49.9 ps | own clock check |
| Insertion at the registers (SS), clk_samp / clk_dec / clk_log | <= 340 / 410 / 410 ps | 331.2 / 353.8 / 358.5 ps | 330.7 / 367.3 / 365.1 ps | 331.1 / 354.4 / 343.5 ps | 329.5 / 373.0 / 354.8 ps | own clock check |
| Insertion at the SRAM clock pins (SS) | <= 340 / 410 / 410 ps | 328.4 / 357.3 / 350.9 ps | 337.1 / 364.1 / 355.2 ps | 327.6 / 359.2 / 339.8 ps | 319.5 / 349.3 / 363.8 ps | own clock check |
| SRAM clock pins' skew to their domain's registers | <= 70 ps | 42.5 / 35.9 / 45.8 ps | 16.0 / 32.3 / 35.6 ps | 24.2 / 35.0 / 20.7 ps | 14.3 / 38.7 / 39.1 ps | own clock check |
| Shift output hold at FF, `det_strobe` / scan outputs | >= 0 | +19.2 / +21.0 ps | +18.3 / +32.1 ps | +16.5 / +23.4 ps | +14.1 / +29.7 ps | own clock check |
| `rec_clk` slew at 60 fF (SS), load where it reaches 60 ps | <= 60 ps | 48.2 ps, 71.3 fF | 49.1 ps, 75.6 fF | 54.7 ps, 66.9 fF | 54.2 ps, 68.0 fF | own load check |
| 10 to 100 fF on `rec_clk`: move of a clk_log clock / least record port slack | <= 1 ps / > 0 | 0.00 / +48.9 ps | 0.00 / +35.2 ps | 0.00 / +10.8 ps | 0.00 / +53.9 ps | own load check |
| SLVT share of cells | <= 25% | 4.48% | 3.35% | 4.70% | 4.44% | own check |
| Static IR drop, VDD / VSS | <= 2% (block 1.75%) | 1.44 / 0.96% | 1.46 / 0.99% | 1.44 / 1.43% | 1.43 / 1.42% | sign-off `ir` |
| Record latency after a PPDU's last sample | <= 2.0 us | 943 ns | 941 ns | 943 ns | 943 ns | bench workload |
| Decode cycles at the iteration cap | <= 560 | 539 | 538 | 539 | 539 | bench workload |
| Back-to-back PPDUs: workload gap / records lost | <= 1 us / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | 999 ns / 0 | bench workload |
| Lines / branches covered | >= 90% | 99.8 / 99.0% | 99.8 / 98.9% | 99.8 / 99.0% | 99.8 / 99.0% | sign-off `coverage` |
| Mutants caught, all / control | >= 85 / 70% | 90 / 90% | 90 / 90% | 90 / 90% | 90 / 90% | sign-off `mutants` |
| Cells after synthesis | planned 52,000 | 54,518 | 58,578 | 54,327 | 54,291 | synthesis |
| Clock network cells / power at the workload |  | 1097 / 3.97 mW | 1109 / 4.60 mW | 1049 / 3.94 mW | 1118 / 3.67 mW | own clock check / sign-off `power` |
| Power at the workload, estimate (macros 42.6 mW) | sswd_lp <= 56.5 mW | 60.4 mW | 61.4 mW | 60.4 mW | 55.4 mW | sign-off `power` |
| Sign-off checks passed, record included; lock run apart |  | 28 + lock | 28 + lock | 28 + lock | 28 + lock | sign-off |
| DRC markers beyond a stock block's | 0 | 0 | 0 | 0 | 0 | sign-off `drc` |

## Status

Release 4.2 is signed off for all four builds, and every own check passes on
each. In the clean `make signoff` of 16ccbe9, from a fresh clone with an
empty build folder, each build gave SIGNOFF PASS with 28 checks passed, the
record check comparing its figures with runs/signoff.csv; the lock check was
not applicable there, since that clone had no locked copy to compare with,
and run on its own in the project's checkout it passed 3 of 3 items for each
build; every own check
passed in both modes, as did the comparison of `sswd_lp`'s RTL with
`sswd_compact`'s and `make compare-lef`, which holds `sswd_lp`'s abstract
equal to `sswd_compact`'s. signoff/pending holds no row. On sign-off's SS
parasitics the worst clock pin of `sswd_compact` reads 51.1 ps in both modes,
under the constraints' 60 ps (run record *Release 4.2*). CI passed on the
landing of 9c35fb9 in 1,233 seconds. `sswd_compact` and `sswd_lp` start at
65% utilization instead of the requirements' 56%, for die cost
(specification, *sswd_compact (release 3.0)*, *Departure from the
requirements*).

## Open items

- Mutants 7, 9, 11, 91 and 95 survive the bench. The project proves all but 9 equivalent, and 9 differs in no specified behaviour (design review, *Closure findings*, rows 16 to 18 and 25). Mutant 29, in the new synchronizer's scan bypass, is caught only by the test-mode extra bench.
- The locked bench's reset runs hold `rst_n` for 30 ns, under the new minimum of 40 ns. The runs at 40 ns and the test-mode bench are extra benches, which sign-off counts for coverage and mutants only, and not at `--release`; `make reset-crossing` runs the 40 ns runs in CI and `make signoff`.
- The core reset's crossing is checked in zero-delay simulation and by sign-off's crossing structure; no run models a late or metastable capture.
- `sswd`'s core reset synchronizer on pclk stands at the `rst_n` pin on the west edge, about 180 um from the other pclk registers; its pclk tree passes the clock check (pclk at 133.2 to 143.3 ps at SS), and the other builds place it among those registers.
- In `sswd_lp` a mutant that holds the correlator's gate open would change no port; none was drawn, and no formal run proves it harmless, only `make lp-compare` on the bench runs (run record *sswd_lp: function checks, surviving mutants and the receiver unit bench*).
- `sswd_compact`'s layer buffer and collector are off the channel's ends, and the held nets' repair also cuts every wire over 60 um (run record *sswd_compact: outline, trial placements and closure*, *Weaknesses*).
- Sign-off's `electrical` check passed release 4.1's `sswd_compact` with a clock pin at 61.67 ps at SS against the constraints' 60 ps clock-path limit; only the project's clock check holds that limit, on the flow's extraction, 12% inside it. The 12% rests on the two layouts compared, where sign-off's slews were at most 1.114 and 1.089 times the flow's (run record *Release 4.2*, *Weaknesses*).
- The clock check reads the flow's extraction, which put release 1.2's latest arrivals up to 6.3 ps from sign-off's (specification, *Clock trees, routing and hand-off*, *Clock slew and insertion margin*).
- The `rec_clk` load check holds the port's slew to 60 ps on the flow's extraction, without the clock check's 12%: `sswd_compact` reads 54.7 ps and `sswd_lp` 54.2 ps at the 60 fF load limit (SS), which sign-off does not time.
- Only the project's load check judges the load on `rec_clk`, not sign-off (run record *A load limit for rec_clk*, *Open*).
- The decoder spreads east between the log banks, and the congestion map is the project's own model of the guides (specification, *sswd_compact (release 3.0)*, *Reason*).
- The field layout and the scrambler seed rest on a public decode, not the standard's text (run record *Release 1.0*, *What stays open*).
- The macros' timing views are typical only and their power assumed, about 10 mW high, so timing into them, power and IR drop are estimates (integration notes, *Power*).
- CI time on the CI host varies about the 20-minute aim: 1,614 seconds (27 minutes) on the landing of 323737e, 1,118 seconds (19 minutes) on the landing of ab5fe51, 1,233 seconds (21 minutes) on the landing of 9c35fb9; two dry runs of `.ci/run` on this machine, from a fresh clone of dede8d2 with an empty HOME, took 1,042 and 1,047 seconds, and one of f1ba03a took 1,880 seconds (28 of 28 passed).
- In the first of those dry runs, sign-off's `mutants` check of `sswd42` stopped with an error, `the bench did not start: prlimit: failed to execute .../mutants/bench1/test=functional.sh: Text file busy`: the sign-off command started a script that it had just written, in its own output folder, while it was still held open. The second dry run passed 28 of 28, as did CI on the last landing. When that race occurs, CI fails; no pending row lists it, since the check passed in every run that started its benches.
- The run records of earlier layouts keep their text around tables that each release run writes again; each says which layout its tables now hold.

## Use

tools/ lists the tools, their versions and the steps that each runs. The
project also needs the sign-off command `signoff` and Python 3 with NumPy and
docutils.

    make ci                              the checks that CI runs through .ci/run
    make signoff                         every layout from a clean checkout, signed off and checked
    make help                            the other targets

The release 2.1 ECO and the checks against releases 1.2 to 4.0 are no longer
part of the build; they run at release 4.0's commit 351e97f.

## Documents

In doc/ and runs/, built by `make docs`:

- *SSWD specification*, with a chapter on each build
- *SSWD interface*, the interface specification
- *Design review*
- *Integration notes*
- *Release history*
- *Runs*, the run table and records
