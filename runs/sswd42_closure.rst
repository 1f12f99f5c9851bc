sswd42 closure
==============

The derivative's first full pass (run record *sswd42 first full pass*, commit 3e0987b) gave SIGNOFF
PASS with four misses of the project's own checks. This record gives the runs that closed them, in
order, failed ones included, each with its figures before and after. The RTL stays frozen at a9da072:
no run here changed it, and the synthesized netlist of each build is the one of the first pass.
Unless said otherwise, figures are at SS from the flow's extraction, and placed timing is with scan
flops, ideal clocks, OCV and uncertainty (``place_repair`` log).

Causes found on the first pass
------------------------------

Read from the first pass's clock-tree database with the tree script's own estimate:

- **The clk_log tree.** The clk_log reset synchronizer (``u_resets.u_log_sync``, two flops) was
  placed at the reset pin in the west, 190 um from every other clk_log sink. The tree builder then
  centred its first levels between the two groups: the root's first buffer drove a 100 um wire to a
  buffer at x = 111 um, whose net fed both the far west and the east and was split twice by the slew
  step, and the west branch took five levels to two flops. The clk_log registers came 32 ps later than
  in ``sswd`` at their latest (390.3 ps against 357.9 ps), and the tree's mean was 375.8 ps at the
  balancing step against 323.2 ps in ``sswd``. The same synchronizer stands in the west in ``sswd``,
  where the tree served it from one leaf without a branch of its own.
- **The balancing sample.** The balancing step measures each tree over an even sample of about 600
  register clock pins. The list it draws from holds the SRAM clock pins too, since the timer's
  ``is_macro`` does not mark the kit's SRAMs. The derivative's sample took the 128-word delay line's
  read clock, 33 ps after the clk_samp registers, as the clk_samp tree's spread, and held clk_samp
  under 302.3 ps instead of about 327 ps. clk_samp then ended at 283.6 to 290.5 ps while clk_log
  ended at 359.9 to 390.3 ps: the crossings from clk_log to clk_samp (85.1 ps in shift) and from
  clk_samp to clk_dec (74.2 ps) followed. Release 1.2's sample held no SRAM pin.
- **The log SRAM g_log[0].** It was fed from a clk_log leaf net 29 ps past its aim, the best that the
  tree script found within 80 um, because the nets that the slew step had split lay further away.
- **The despreader and the decoder.** Unguided, the despreader lay 87.6% in the decoder region and
  the decoder 29.5% in the east band; the clk_dec tree's mean was 363.6 ps at the balancing step
  (``sswd`` 351.9 ps).

Failing demonstrations on the first pass
----------------------------------------

- **Clock check at 70 ps.** ``scripts/check_clocks.tcl`` with every skew item held 10 ps inside 80 ps,
  run on the first pass's routed netlist and extraction (shift, SS): FAIL on three items, the clk_log
  SRAM insertion (428.3 ps over 410 ps), the crossing from clk_samp to clk_dec (74.2 ps over 70 ps)
  and from clk_log to clk_samp (85.1 ps over 70 ps).
- **Tree script stop.** ``scripts/cts_feed_stop.tcl`` runs the tree script on the first pass's
  placement with the leaf builder given no reach. The stage stops at the first SRAM out of its aim:
  ``cts: no feed within 10.0 ps of the aim for u_decoder.g_check\[0\].u_msg.u_macro: best
  clknet_5_0__f__006_ at 315.6935 ps, aim 326.5 ps; no net of the tree within reach``, exit status 1.
  That SRAM, 10.8 ps early in the first pass, comes before g_log[0] in the script's order; the stop
  is the same one that g_log[0] (338.1 ps against 308.8 ps) would have met.
- **Floorplan check, guided units.** ``scripts/check_floorplan.tcl`` with the derivative's guides, on
  the first pass's placement: FAIL ``guide_u_correlator`` (386.4 of 2,088.4 um2 outside the west
  region, 18.5%) and ``guide_u_despreader`` (336.4 of 383.3 um2, 87.8%); ``guide_u_frontend`` passes.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Placement (clk_samp / clk_dec / clk_log setup; west / middle / east use)
     - After the trees (means at the balancing step)
     - Routed clock check, SS
     - Verdict
   * - First pass, 3e0987b
     - (reference)
     - +38.4 / +508.1 / +322.2 ps; 50.5 / 62.1 / 53.7% (floorplan check)
     - clk_samp 293.4, clk_dec 363.6, clk_log 375.8 ps; clk_samp held under 302.3 ps
     - FAIL: g_log[0] 423.4 / 428.3 ps; crossings 79.2 / 85.1 ps (clk_log to clk_samp), 73.0 / 74.2 ps
       (clk_samp to clk_dec), func / shift
     - open
   * - 1
     - SRAM pins out of the sample; clk_log reset synchronizer among its registers; SRAM feeds within
       10 ps of the aim, else a leaf net through one delay cell placed beside the SRAM
     - +24.4 / +506.5 / +380.3 ps; 50.3 / 63.3 / 39.6% (the placement-repair log's own count, not the
       floorplan check's)
     - stopped: no feed within 10 ps for g_log[0] (best 296.5 ps, aim 269.3 ps; a leaf from
       clknet_leaf_0 at 241.9 ps reached 257.5 ps by its wire, the delay cells overshot to 284 ps and
       more)
     - not routed
     - script changed
   * - 2
     - as 1, the leaf's delay cell also tried beside the feeding net's driver, BUFx4f and BUFx6f added
     - as 1
     - clk_samp 327.7, clk_dec 368.9, clk_log 372.0 ps; g_log[0] on a leaf through BUFx6f beside it
       (276.6 ps, aim 269.3 ps)
     - func: crossings 31.1 / 37.9 / 41.8 / 7.7 ps; FAIL clk_samp SRAM insertion 356.5 ps over
       340 ps (both delay-line leaf buffers legalized to x = 40.8 um, east of the macros, and their
       nets split by the slew step after the feed was chosen); setup +33.4 ps, hold +8.2 ps (flow)
     - SRAM miss
   * - 3, trial
     - as 1, with an exclusive region over the decoder band for the decoder's cells during global
       placement (what ``placement_guides {middle {u_decoder}}`` now does; the trial ran it from a
       copy of the placement script)
     - +44.5 / +436.1 / +269.9 ps; 39.9 / 81.1 / 21.1% (the placement-repair log's own count)
     - clk_samp 218.5, clk_dec 346.6, clk_log 311.4 ps: the balancing step found no cell for clk_samp
       within the slew aim and stopped at its first round
     - not routed
     - rejected: the decoder does not fit its band (81.1% against the 65% bound)
   * - 4, trial
     - as 2, with the receiver's units guided into the west region during global placement
     - +34.4 / +455.3 / +394.5 ps; 48.2 / 60.4 / 58.1% (floorplan check)
     - clk_samp 330.2, clk_dec 359.4, clk_log 361.1 ps; every log SRAM fed within 4 ps directly
     - func PASS: crossings 34.5 / 12.7 / 31.9 / 1.1 ps; clk_samp SRAM pins 339.4 ps (0.6 ps inside
       340 ps); setup +44.6 ps, hold +8.3 ps (flow)
     - taken
   * - 5
     - as 4, with SRAMs fed again where their pins pass the insertion limit less the margin after
       balancing; the guide and the synchronizer move in the derivative's settings
     - as 4
     - as 4; both delay-line SRAMs fed again (344.8 / 344.6 ps at the estimate), now at the registers'
       mean through a BUFx6f beside them
     - PASS in both modes at all three corners; sign-off (``build/signoff-g42``, DEF ``2e026261...``):
       SIGNOFF FAIL, 27 passed, failed ``electrical`` (322.4 ps of slew at the SE pins of two copies of
       the layer buffer's clock gate, over 320 ps, both modes at SS) and ``record`` (figures moved from
       the first pass's record)
     - scan_en miss
   * - 6
     - as 5, with ``scan_en`` repaired again at the end of the tree stage where a clock gate's SE pin
       passes 240 ps in scan shift; the re-feed bound set to the clock check's (limit less 10 ps)
     - as 4
     - SE pins 324.0 ps at the estimate, 199.9 ps after the repair; means as 4
     - PASS in both modes at all three corners (below); sign-off ``--record``
       (``build/signoff-h42``, DEF ``1e3c9c9d...``): SIGNOFF PASS, 28 passed (record N/A in a
       recording run)
     - release layout

Run 5 used a re-feed bound of the limit less 15 ps; the committed script uses the clock check's 10 ps.
Both fed the same two SRAMs to the same aim, and the committed script rebuilt run 5's routed DEF byte
for byte (``2e026261...``) in a worktree of its own before run 6. Each change to the tree, placement
and placement-repair scripts was checked against ``sswd``: its rebuild from the changed scripts gave
release 1.2's routed DEF byte for byte (``167ce367...``) after runs 5 and 6, since none of the new
steps acts there. Its sample holds no SRAM pin, its settings name no guide and no synchronizer, every
SRAM feed lies within 10 ps of its aim (8.1 ps at most), its delay-line SRAM pins stand at 335.5 ps at
the estimate, under 340 ps, and its SE pins at 130 ps. A first placement of the scan_en repair, right
after the clock-gate copies, acted in ``sswd`` too (492.6 ps there before the trees) and moved its
clk_dec tree by 17 ps; that run was stopped and the repair moved to the end of the stage.

Release layout
--------------

The release layout is run 6's. The clean ``make signoff`` of release 2.0 (commit 3553f61, a fresh clone
with an empty build folder, 136 minutes for both builds) rebuilt it byte for byte (DEF ``1e3c9c9d...``)
and gave SIGNOFF PASS, 29 passed (the record of the figures and the die-area goal among them), with
every own check passing and the same figures as below; it rebuilt ``sswd`` as release 1.2 byte for
byte, SIGNOFF PASS, 29 passed, every own check passing. Clock
check, SS, from the flow's extraction and, as for release 1.2, once more on the sign-off's own SS
parasitics (``build/signoff-h42/parasitics/SS.spef``):

.. list-table::
   :header-rows: 1

   * - Item (limit)
     - func, flow
     - func, sign-off SPEF
     - shift, flow
     - shift, sign-off SPEF
     - First pass, func / shift
   * - Registers clk_samp / clk_dec / clk_log, latest (340 / 410 / 410 ps)
     - 335.6 / 387.3 / 364.8
     - 336.8 / 387.0 / 366.2
     - 334.6 / 384.6 / 369.5
     - 335.8 / 384.7 / 370.8
     - 290.5 / 384.8 / 390.3; 289.5 / 385.0 / 395.2
   * - SRAM clock pins clk_samp / clk_dec / clk_log, latest (340 / 410 / 410 ps)
     - 328.7 / 384.3 / 369.9
     - 330.2 / 385.0 / 373.1
     - 327.7 / 381.5 / 374.6
     - 329.2 / 382.6 / 377.7
     - 316.6 / 391.7 / 423.4; 315.6 / 391.9 / 428.3
   * - Sweep-log SRAM pins, spread of the eight
     - 11.6 (358.3 to 369.9)
     - 12.6
     - 11.6
     - 12.6
     - 58.0 (365.4 to 423.4); release 1.2: 9.4
   * - Skew within clk_samp / clk_dec / clk_log (70 ps)
     - 16.3 / 43.5 / 12.4
     - 16.9 / 43.7 / 12.6
     - 16.3 / 43.5 / 12.4
     - 16.9 / 43.7 / 12.6
     - 6.9 / 40.7 / 30.4
   * - SRAM pins with their domain's registers (70 ps)
     - 16.3 / 43.5 / 17.4
     - 16.9 / 43.7 / 19.5
     - 16.3 / 43.5 / 17.4
     - 16.9 / 43.7 / 19.5
     - 33.0 / 47.5 / 63.5
   * - Crossings clk_samp to clk_dec / clk_dec to clk_log / clk_log to clk_samp / clk_log to clk_dec
       (70 ps)
     - 34.5 / 12.4 / 32.3 / 0.8
     - 34.4 / 13.7 / 32.4 / 1.6
     - 32.8 / 19.8 / 38.0 / 7.8
     - 33.0 / 20.7 / 38.0 / 8.5
     - 73.0 / 39.6 / 79.2 / 11.7; 74.2 / 44.3 / 85.1 / 16.4
   * - Worst clock slew: tree buffer / register pin / SRAM pin (60 ps)
     - 48.1 / 47.4 / 40.3
     - 49.3 / 45.1 / 40.5
     - 48.1 / 47.4 / 40.3
     - 49.3 / 45.1 / 40.5
     - 52.4 / 46.8 / 39.6

Every item passes in both modes at SS, TT and FF on the flow's extraction, and at SS on the sign-off's
parasitics. The sign-off's SS parasitics move the latest arrivals by up to 3.2 ps (a sweep-log SRAM
pin, 369.9 to 373.1 ps in func) and the worst tree slew by 1.2 ps, inside the 10 ps margins. The
``clk_samp`` registers end 4.4 ps inside their 340 ps bound (3.2 ps on the sign-off's parasitics), the
least margin of the clock check: ``clk_samp`` is balanced up to its cap so that its crossings into the
later divided trees stay short.

The spread of the eight sweep-log SRAM pins is 11.6 ps against release 1.2's 9.4 ps: 2.2 ps more,
though every feed lies within 2.2 ps of its aim at the tree stage's estimate (284.1 to 286.3 ps). Read
afterwards on the routed netlist and extraction at SS (functional), the eight feeding nets' drivers
switch at 328.0 to 333.0 ps, 5.0 ps apart where the estimate had 2.2 ps; the wires to the leaf buffers
add 3.1 to 7.0 ps, and the leaf buffers with their pin wires 27.2 to 30.6 ps. g_log[3] and g_log[7],
whose feeds switch first and whose wires are shortest, are the two earliest (360.0 and 358.3 ps); the
other six lie within 4.1 ps (365.8 to 369.9 ps). No change was made for it.

Sign-off of the release layout (``build/signoff-h42``): setup +70.8 ps at SS and hold +8.1 ps at FF,
functional, against the first pass's +50.8 and +7.9 ps. The worst setup path now runs inside the
despreader (``u_despreader.product_low[0]`` to ``u_despreader.w[22]``, 23 cells, +70.8 ps in the
timing reports); the guide keeps the despreader's cells together in the west region, and the guide
alone raised placed clk_samp setup from +24.4 to +34.4 ps (runs 2 and 4, same scripts otherwise).
Hold is set by the flow's hold repair, which aims 10 to 15 ps over zero at every corner; it moved by
0.2 ps. Power at the workload 61.28 mW (first pass 61.37 mW), wire length 421,911 um (433,280 um),
static IR drop 1.47% at most, utilization after routing 60.3%.

Own checks on the release layout, from the flow's extraction: floorplan and pin order PASS (regions
48.2%, 60.4%, 58.1%; guided units 0.0% outside), SLVT share 3.80%, scan shift through all 16 chains
PASS, four-state reset PASS, equivalence of the routed netlist with the RTL PASS (one scan output that
a hold buffer drives is cut from its removed port first; the equivalence step failed to parse the
netlist before that), load check PASS in both modes at SS and FF (slew at the pin 48.2 ps at the 60 fF
limit at SS, 60 ps held up to 71.2 fF; no clk_log sink moves; least record port slack +34.3 ps, output
hold at FF with 100 fF), view check PASS.

The view check's APB hold item
------------------------------

The first pass's slow and typical models asked for up to 15.6 ps more hold time from pclk at
``pwdata[10]``, ``[13]``, ``[14]`` and ``[15]`` than the flat block. The path of ``pwdata[10]`` to
``u_apb.u_bus.det_threshold[10]`` at SS, functional, was compared piece by piece between the views
session and the sign-off's timer on the same netlist, parasitics and constraints (no input driving
cell, no port delay):

.. list-table::
   :header-rows: 1

   * - Piece
     - Flat block (ps)
     - Views session (ps)
   * - Hold buffer HB2xp67, fall
     - 40.20
     - 40.20
   * - Input buffer HB1xp67, fall (slew)
     - 41.06 (39.11)
     - 41.06 (39.09)
   * - AO32 ``u_apb._1289_`` A2 to Y, fall (slew)
     - 40.96 (13.70)
     - 26.03 (11.76)
   * - Clock at the register, through the configuration clock gate
     - 126.10
     - 126.07
   * - Library hold time
     - 6.71
     - 7.28
   * - Hold requirement at the port
     - 10.06
     - 25.52

Both timers pick the same endpoint and clock path, and no exception or common-path credit differs.
The gap lies in one arc: the AO32 gate has its A2 and A3 pins on the same ``pwdata`` net, and the views
session's timer, by default, times inputs on one net as one joint edge, which took 14.9 ps off the
gate's early fall ("inputs that switch together" in its delay report); the sign-off's timer times each
arc from the Liberty tables. In ``sswd`` the same bits enter AO32 pin B1, which shares no net, so its
views passed. The views sessions now time shared-net inputs one at a time (tools/README.rst, Timing
views). On the first pass's layout the models then agree with the flat block: ``pwdata[10]`` at SS
10.02 ps against 10.06 ps, and the worst APB input difference fell from 15.63 to 4.83 ps; the view check
passed there, on run 5's layout and on the release layout. The model writer itself computes what its
own session times; no fault of it was found.

Not done
--------

- The fence over the decoder band (run 3) was judged at placement and after the trees only; it was not
  routed.
- The balancing step stops at the first tree for which no delay cell fits (run 3): it does not go on to
  the next tree. Runs 4 to 6 did not meet that case.
- The extra spread of the sweep-log SRAM pins after routing (above) was traced to its pieces but not
  reduced.
- The flow's own repair runs with the router timer's default for gate inputs that share a net, which
  times them as one joint edge; the views sessions now time them one at a time, as sign-off does. On the
  first pass the difference moved the block's worst slacks by under 1 ps.
