sswd_compact: outline, trial placements and closure
===================================================

Release 3.0 lays out release 2.1's 21-lane function again as the build ``sswd_compact``, in an outline
sized at 65% starting utilization (specification, sswd_compact). This record covers its synthesis, the
outline derived from it, the revision define, the trial placements that set the floorplan, and every
full pass to its sign-off, failed ones included. Each figure names the run that gave it; the runs were
made with ``make CONFIG=sswd_compact`` from the commits named below, on this machine.

Function and revision
---------------------

The compact build's design description, ``designs/sswd_compact.json``, reads the patched copy of
release 2.1 (``make id-source``) and sets ``SSWD_REVISION=48`` (0x30) for the RTL, the bench and the
model. Its bench reads ``build/id-source/compact/tests/cases``, where only the ``id`` run's script
differs from the 21-lane cases of ``sswd-id``: its 13 reads of ``ID`` expect 0x0004_1530.

The change to the patches and the model (commit d3ca6f5) is, in full, the three places that set the
revision, the prose above the first file of each patch, and the hunk headers that the added lines move::

    eco/id_register_rtl.patch, rtl/sswd_apb_bus.v
    -    localparam [7:0]  REVISION = 8'h21;
    +    // The revision comes from the define SSWD_REVISION, 8'h21 unless the
    +    // build's design description sets it
    +`ifndef SSWD_REVISION
    +`define SSWD_REVISION 8'h21
    +`endif
    +    localparam [7:0]  REVISION = `SSWD_REVISION;

    eco/id_register_bench.patch, tb/sswd_tb_body.sv
    -localparam logic [7:0]  LAYOUT_REVISION = 8'h21;
    +// The revision comes from the define SSWD_REVISION, 8'h21 unless the build's
    +// design description sets it
    +`ifndef SSWD_REVISION
    +`define SSWD_REVISION 8'h21
    +`endif
    +localparam logic [7:0]  LAYOUT_REVISION = `SSWD_REVISION;

    eco/id_register_bench.patch, model/sswd_model.py
    +import os
    -# iteration cap in 19:16
    -LAYOUT_REVISION = 0x21
    +# iteration cap in 19:16. The revision comes from the environment variable SSWD_REVISION, which
    +# make sets from the define of that name in the build's design description: 0x21 unless it is set.
    +LAYOUT_REVISION = int(os.environ.get("SSWD_REVISION", "0x21"), 0)

Both versions of the patches were applied to the frozen sources and the results compared: only those
three places differ. With the define unset, the patched model writes the same ``id`` cases for both ECO
builds as release 2.1's model, and the synthesized netlists of both patched copies are the same files as
before (sha256 ``91021ac9...`` and ``7a698db0...``). ``make id-source`` writes the ECO builds' cases with
``SSWD_REVISION`` unset, so that a value in the caller's environment cannot reach them.

Function checks (``signoff run signoff/sswd_compact.toml --only lock,design,bench,coverage,mutants``):
all pass; every bench run passes, ``id`` reading 0x0004_1530; lines 99.57% and branches 98.91%, as
``sswd-id``; mutants 27 of 30 and 18 of 20 (one proved equivalent), the survivors the frozen design's
five (7, 9, 11, 91, 95). The ``id`` run at 0x21 passes on both ECO builds' copies with the define unset.

Two bad inputs were run, each on the ``id`` run alone, and both fail: bench and cases at 0x30 against
RTL at 0x21 (``ID read 0x00041521, this build's value is 0x00041530``, 26 errors), and cases at 0x21
against bench and RTL at 0x30 (``APB read of 0x018 gave 0x00041530, expected 0x00041521``, 13 errors).
A weakness stays: the bench check compiles RTL and bench in one simulator call, where a define holds for
both, so a design description that set the revision in the bench's defines alone would pass the bench
while synthesis, which reads the top-level defines, wrote 0x21. The gate-level runs of a whole sign-off
and ``make id-source``'s check that the define is set would catch it; the design description sets 0x30
in both lists.

Synthesis and outline
---------------------

Synthesis with the frozen script and settings (``make synth CONFIG=sswd_compact``). The first synthesis
(commit 6139cad) handed the define to the RTL as ``SSWD_REVISION`` alone: the synthesis script split its
``name=value`` words at every ``=``, so the value was cut and the revision read 1. Sign-off's ``rtl``
check (three registers of ``prdata`` differ from the RTL) and ``gatesim`` (``ID read 0x00041501``) caught
it on the first full pass (run 1 below). The scripts now split at the first ``=`` (commit da70eb0);
defines without a value, as in every earlier build, read as before.

``scripts/derive_outline.py`` applies the outline rule to the synthesized netlist. Run on release 1.2's
netlist at 56% it gives ``sswd``'s outline exactly (200.988 x 134.730 um). On the compact build's
netlist at 65%::

    derive_outline: 54292 cells, 17950 flops swapped to scan, 10 kept plain, 20 macros
    derive_outline: cells after the scan swap 9787.6 um2, macros 4958.2 um2, together 14745.8 um2
    derive_outline: core at 65% and 1.50:1 22685.9 um2: 184.469 x 122.979 um, rounded up to 3417 sites by 456 rows
    derive_outline: core 184.518 x 123.120 um, utilization 64.91%
    derive_outline: die 186.678 x 125.280 um = 23387.0 um2 (margin 1.08 um)

The first, faulty netlist (54,353 cells, 9,787.8 um2 after the scan swap) gave the same outline, which
``flow/settings_sswd_compact.tcl`` holds as fixed figures. The die is 13.6% under ``sswd``'s
27,079.1 um2 and 63 um2 under the goal of 23,450 um2.

Trial placements
----------------

Each trial ran the flow to the clock-tree stage and ``make trial-route``, which routes that stage
globally, times the global routes before and after the route stage's own repairs, and draws the
congestion map; the unit spread is ``scripts/unit_spread.py`` on the placed DEF, the channel's ends being
the top and bottom 37 and 44 um of the channel between the posterior columns (x 59.6 to 110.3 um) and
the east band everything east of 120.9 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
     - Trial 3 (final)
   * - Netlist, settings
     - first synthesis; receiver 26%, log setback 12.96 um, receiver guided west
     - trial 1 with the layer buffer and collector guided to the channel's ends
     - corrected synthesis; settings of trial 1
   * - Regions west / middle / east at placement
     - 57.4 / 71.6 / 69.7%
     - 57.5 / 76.9 / 63.0%
     - 57.4 / 71.6 / 69.6%
   * - Layer buffer: channel's ends / channel middle / east band
     - 25.1 / 5.6 / 55.6%
     - 97.5 / 1.3 / 0.0%
     - 28.4 / 6.1 / 51.3%
   * - Check unit in the east band
     - 7.8%
     - 47.5%
     - 16.4%
   * - Channel usage H: mean / p95 / worst off the macros
     - 30.9 / 54.6 / 70.7%
     - 34.2 / 58.7 / 80.0%
     - 31.2 / 56.2 / 75.7%
   * - Channel usage V: mean / p95 / worst off the macros
     - 25.9 / 51.6 / 75.7%
     - 35.0 / 66.4 / 89.2%
     - 25.6 / 46.6 / 71.3%
   * - Gcells over 90% (die) / overflow
     - 2 / none
     - 0 / none
     - 6 / none
   * - Setup on global routes after repair, clk_samp / clk_dec / clk_log
     - +16.1 / +414.4 / +347.5 ps
     - +26.1 / +210.4 / +135.6 ps
     - +108.1 / +307.2 / +331.8 ps
   * - Hold on global routes after repair, worst
     - +7.6 ps
     - +7.7 ps
     - +7.7 ps

Release 1.2's channel, for comparison: H 34.3 / 56.3 / 75.9% and V 24.9 / 44.9 / 77.9% (run record
*sswd42 trial: first synthesis, outline, floorplan and placement*, Decoder channel). Before repair,
clk_samp read -320 ps on the global routes of trial 1 and -322 ps on trial 3: the sample inputs,
through the hold cells that the clock-tree stage added for FF; the route stage's repair on the global
routes clears them, as the after-repair figures show. The 6 gcells over 90% of trial 3
lie over macros, none in the channel.

The decisions:

- Channel width: 50.8 um, from the released receiver share (26%) and log setback (12.96 um). The
  plan's estimate for this width was a worst gcell near 94%; the trials read 71 to 76% off the macros
  and a channel mean at or under release 1.2's, so the channel was not widened.
- Layer buffer and collector: not guided. Guided to the channel's ends (trial 2, ``channel_end_guides``)
  they sat there, but pushed the check unit half into the east band, raised the channel's vertical usage
  from 26% to 35% mean and its worst gcell to 89%, added 17% to the die's horizontal demand, and halved
  clk_dec and clk_log setup on the global routes. Unguided, the placer puts about half of the layer
  buffer in the east band beside the log banks, where the field unit leaves room, and about 28% at the
  channel's ends. This departs from the plan, which planned both at the channel's ends (review row C6).
- Region bands: those of ``sswd`` moved up with the sized utilization: core 64% to 69%, each region
  54% to 74% (``sswd``: 55% to 60%, and 45% to 65% around 56%). Measured by the floorplan check on the
  final placement: core 65.6%, west 56.9%, middle 67.2%, east 70.2%.

Power grid
----------

The grid keeps its layers, widths and pitches: M9 straps 0.48 um on a 1.6 um pitch, M8 straps 0.12 um
along every row. Scaled by the power density (1.158), release 1.2's estimate of 1.40% becomes 1.62%,
inside the block's 1.75%; the bumps over the smaller die are 18 for VDD and 17 for VSS
(``scripts/power_sources.py``), against 20 each. Sign-off's IR check on the first full pass read 1.44%
on VDD and 1.43% on VSS, both at the posterior macro ``g_post[1]`` in the middle of the west column, so
the pitch stays. A finer pitch would add via stacks over the narrower channel.

Full passes
-----------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - first full pass, trial 1's layout (commit 6139cad with trial settings)
     - flow: setup +42.1 ps, hold +7.6 ps. Sign-off FAIL: ``rtl`` and ``gatesim`` on the cut define
       (above), ``record`` (no row yet); setup +47.3 ps, hold +7.4 ps, IR 1.44% / 1.43%, utilization
       69.6% after routing, 26 passed
   * - 2
     - corrected synthesis (da70eb0), trial 3's placement
     - stopped in the clock-tree stage: no feed within 10 ps of the aim for the north-east log macro
       ``g_log[0]``. Its one net of the tree within reach met the aim only through HB3 (L) at 53 ps of
       slew, over the 45 ps aim; HB2 reached 13 ps early
   * - 3
     - regular-threshold delay cells added to the feed's choice
     - the same stop: HB2, HB3 and HB4 (R) gave 61 to 70 ps of slew
   * - 4
     - ``feed_slew_aim`` 55 ps for SRAM feed nets (commit 30b9ad0); the cells of run 3 dropped
     - flow: setup +107.0 ps, hold +7.7 ps. Sign-off: setup +111.6 ps, hold +7.2 ps; FAIL,
       ``electrical`` only: 574 ps of slew at SS
       on 12 pins of the clock muxes' select, a net that placement repair had built in the east and
       that the clock-tree stage left 137 um long when it moved the muxes to the root; the flow's timer
       read 190 ps there, and repair leaves nets that case analysis holds
   * - 5
     - ``root_selects_on_port``: the muxes' select pins hung on the ``test_mode`` port's net
     - sign-off ``electrical`` FAIL: the muxes pass; 527 ps on a reset synchronizer's bypass select
       (``u_resets.u_core_seen_sync.u_bypass/B2``), another held net across the die
   * - 6
     - the held nets repaired with the cases lifted
     - the repair read no violation and changed nothing (no buffer, no resize); the routed slacks
       equalled run 5's
   * - 7
     - ``held_net_wire_length`` 60 um: the same call also cuts wires over 60 um (372 buffers in 349
       nets; commit 12a6c44)
     - SIGNOFF PASS, 28 passed (record not applicable in a recording run): setup +94.5 ps func SS, hold
       +4.9 ps FF into a posterior macro's write data, IR 1.44% / 1.43%
   * - 8
     - a hold margin of 15 ps in the ECO stage on the routed database (10 ps in ``sswd``)
     - the ECO's hold round put 1,715 hold cells in, brought the worst end (the same write-data pin,
       +7.3 ps on the flow's extraction) next to no nearer, and was undone; setup and hold as run 7.
       Dropped: the release keeps run 7's settings

Sign-off and hand-off
---------------------

The layout of run 7 is the release's: a rebuild from the committed settings gave the same routed DEF
(sha256 ``c2f1b0f6...``), and the release run, the clean ``make signoff`` of 572d6eb (release history,
Release 3.0), built it again: ``SIGNOFF PASS sswd_compact: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, the record of its figures among the 29. The figures
below are the release run's; ``sswd``'s are release 1.2's, from the same run.

.. list-table::
   :header-rows: 1

   * - Figure
     - sswd_compact
     - sswd
   * - Die
     - 23,387.0 um2
     - 27,079.1 um2
   * - Core utilization after placement / after routing
     - 65.6% / 69.8%
     - 56.5% / 59.96%
   * - Placed cells, cell area
     - 66,820, 10,753.0 um2
     - 65,937, 10,686.7 um2
   * - Hold cells in the routed layout
     - 7,594
     - 7,021
   * - Wire length, vias
     - 371,216 um, 639,305
     - 381,764 um, 634,869
   * - Setup, func SS / shift SS
     - +94.5 ps / +4,429.5 ps
     - +45.0 ps / +4,494.3 ps
   * - Hold, FF
     - +4.9 ps
     - +7.5 ps
   * - Static IR, VDD / VSS
     - 1.44% / 1.43%
     - 1.42% / 0.96%
   * - Power at the workload, clock network
     - 60.3 mW, 3.93 mW
     - 60.4 mW, 3.98 mW
   * - Insertion at the registers, clk_samp / clk_dec / clk_log (SS)
     - 328.0 / 384.7 / 351.9 ps
     - 322 / 375 / 361 ps
   * - Skew within a domain / at crossings, worst
     - 59.7 / 42.1 ps
     - 38 / 49 ps

Where they differ, and why:

- Utilization: the core was sized for 65% against 56%; clock-tree, hold and repair cells add 4.2 points
  after placement, against 3.4 in ``sswd``, with the held-net repair's 372 buffers among them.
- Hold cells: 573 more. The compact layout's wires are shorter, so short paths carry less wire delay,
  and the clock trees differ; the share of each cause was not measured.
- Setup: ``sswd``'s worst path, through the correlator's frequency-offset estimate, is not among the
  compact build's worst; its worst is in the correlator's control at +94.5 ps. The receiver region is 14%
  smaller in area, so its wires are shorter; the paths were not compared one by one.
- Hold: the worst end is a posterior SRAM's write-data pin in the east column, whose pins face the
  narrower channel; the ECO stage's hold repair could not move it (run 8). In ``sswd`` the divider's
  toggle was the worst end, at +7.5 ps, and is fifth here at +7.1 ps.
- IR: VSS rises from 0.96% to 1.43%: 17 VSS bumps land on the smaller die against 20, and the worst
  point is a posterior SRAM in the middle of the west column.
- Skew within clk_dec: 59.7 ps, against at most 38 ps in any domain of ``sswd``, within the 70 ps limit; the clk_dec SRAM clock pins spread
  by the same amount. Not traced further.

Own checks of the release layout, both modes: clock (slew, skew, insertion, crossings, shift output
hold), load on ``rec_clk``, floorplan and pin order, scan shift through all 16 chains, four-state reset,
SLVT share 4.6%, views (flat and model sessions), routed-netlist equivalence with the patched RTL: all
pass. The views are in ``build/sswd_compact/views``, each file named for the build.

Power at the workload by unit, as ``make power-units CONFIG=sswd_compact`` writes it from the sign-off
run (func, TT):

.. list-table::
   :header-rows: 1
   :widths: 34 9 9 9 9 9 9 7

   * - Unit
     - Instances
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Assumed (mW)
     - Total (mW)
     - Share
   * - Front end (``u_frontend``)
     - 2,942
     - 1.590
     - 0.564
     - 0.002
     -
     - 2.156
     - 3.6%
   * - Correlator (``u_correlator``)
     - 12,214
     - 7.507
     - 1.942
     - 0.009
     -
     - 9.458
     - 15.7%
   * - Correlator SRAMs
     - 2
     - 0.000
     - 0.039
     - 0.258
     - 6.000
     - 6.297
     - 10.4%
   * - Despreader (``u_despreader``)
     - 2,717
     - 0.647
     - 0.115
     - 0.004
     -
     - 0.765
     - 1.3%
   * - Decoder (``u_decoder``)
     - 32,956
     - 0.832
     - 0.065
     - 0.006
     -
     - 0.904
     - 1.5%
   * - Decoder SRAMs
     - 10
     - 0.000
     - 0.002
     - 1.289
     - 30.000
     - 31.291
     - 51.9%
   * - Field unit (``u_field``)
     - 2,167
     - 0.074
     - 0.001
     - 0.001
     -
     - 0.075
     - 0.1%
   * - Field unit SRAMs
     - 8
     - 0.000
     - 0.000
     - 1.031
     - 4.000
     - 5.031
     - 8.3%
   * - APB (``u_apb``)
     - 883
     - 0.011
     - 0.000
     - 0.000
     -
     - 0.011
     - 0.0%
   * - Clock dividers and bypass multiplexers (``u_clocks``)
     - 11
     - 0.015
     - 0.011
     - 0.000
     -
     - 0.027
     - 0.0%
   * - Reset synchronizers (``u_resets``)
     - 36
     - 0.006
     - 0.000
     - 0.000
     -
     - 0.006
     - 0.0%
   * - Clock network
     - 1,115
     - 1.324
     - 2.522
     - 0.074
     -
     - 3.919
     - 6.5%
   * - Other: repair, hold and port buffers, top-level gates
     - 11,779
     - 0.165
     - 0.237
     - 0.004
     -
     - 0.405
     - 0.7%
   * - Fill and tap cells
     - 142,315
     - 0.000
     - 0.000
     - 0.000
     -
     - 0.000
     - 0.0%
   * - Sum
     - 209,155
     - 12.171
     - 5.497
     - 2.678
     - 40.000
     - 60.346
     - 100.0%
   * - Sign-off total
     -
     -
     -
     -
     -
     - 60.346
     -

From the sign-off output ``build/signoff-full-sswd_compact`` of ``build/sswd_compact/final/sswd.def`` (sha256 ``c2f1b0f67c37``): activity of the run ``test=workload`` (116.3 us), mode func, corner TT.


Weaknesses
----------

- The layer buffer and collector are not at the channel's ends, as the plan has them (above).
- The decoder spreads 35.6% of its cell area outside the middle region, into the east band, against
  29.5% in ``sswd42``; the region bands allow it.
- The flow's timer reads a long held net's slew far under sign-off's (190 against 574 ps); the compact
  build cuts every wire over 60 um in one repair call, which the released builds do not.
- The north-east log macro's clock feed drives its leaf buffer at a slew over the tree's 45 ps aim
  (under the 60 ps limit).
