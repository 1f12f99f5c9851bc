Release 4.1: the APB unit's mends and four new layouts
======================================================

Release 4.1 mends three faults between the APB port and the field unit, which every build shares
(design review, *Release 4.1*, rows A1 to A3), and lays out ``sswd``, ``sswd42``, ``sswd_compact``
and ``sswd_lp`` again from the mended RTL. ``sswd`` and ``sswd42`` now build from the patched copy
with the ``ID`` register, as the other two do, so no build needs the release 2.1 ECO. This record
covers the mends, the checks that were seen to fail on release 4.0's RTL (264ab25), the layout
passes, failed ones included, and the release run. The layout stages ran on eight threads, four
builds side by side in lanes of cores 0-3, 4-7, 8-11 and 12-14.

The mends
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Fault
     - Mend (commits 50812fe and 79f5583)
   * - A1, a kept log word outlives a bank swap
     - ``sswd_field_log`` samples ``drained`` with each macro read and returns ``core_rd_kept`` with the
       word; ``sswd_apb_core`` passes it on beside the second word as ``read_kept``; the pclk side keeps
       the second word only when it is set.
   * - A2, a core reset rewrites a completing read
     - The clock gates of ``read_data_first`` and ``read_data_second`` open on ``first_done`` and
       ``second_done`` alone; the pclk side tests the abort before the completion, and loads
       ``prdata`` only on a completion without abort.
   * - A3, the core reset's assertion reaches the pclk side unsynchronized
     - ``sswd_reset_seen``: two flip-flops cleared by ``rst_n`` at once, then a two-flop synchronizer
       on pclk, with the scan bypass as in the other reset synchronizers. ``core_rst_pclk`` rises at
       the second pclk edge after ``rst_n`` falls and falls at the fourth after it rises. The bus
       reset no longer opens the gates of ``cfg_hold`` and the kept word.

The first version of A3 sampled ``rst_n`` into a plain two-flop synchronizer. The placement stage
stopped on it, since ``rst_n`` has no clock and the synchronizer's first stage was an endpoint
without a constraint::

    Error: place_repair.tcl, 125 place_repair: 1 unconstrained endpoints or unclocked registers, such as {u_resets.u_core_seen_sync.u_sync.stage1$_DFF_P_/D}

With the clear first, ``rst_n`` again reaches only asynchronous clears, as in every other reset
synchronizer, under the same 852 ps bound.

The other places where an asynchronously asserted reset is data to flip-flops that it does not
reset were read in the RTL. ``presetn`` opened the gates of ``cfg_hold`` and of the kept word, which
it does not reset; both are mended. In the core, ``rst_log``, ``rst_dec`` and ``rst_samp`` open 15
clock gates whose registers have no reset (decoder, field check, field log, record port, sweep
state). Those registers are reloaded before they are read after a reset, or, at the record port, are
read only while ``rec_valid`` is high, which the reset clears; no register outside the core reads
them across a reset. They are left as they are.

Function checks
---------------

Every check below was run on release 4.0's RTL (a worktree of 264ab25 with its ID patches and the
new bench patch) and on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Release 4.0's RTL
     - Mended RTL
   * - Bench run ``log_swap``
     - fails in all three kinds of swap, e.g. ``APB read of 0x1004 gave 0xd8130465, expected
       0xf8270486`` (CDOWN 19 for 39, after ``END_SWEEP``)
     - BENCH PASS on all four builds
   * - Bench run ``rst_read``
     - 49 errors: ``pslverr`` before the third pclk edge, and four wrong words, e.g. ``APB read of
       0x048 gave 0x00000000, expected 0x00000001``
     - BENCH PASS on all four builds
   * - ``make reset-crossing`` (the reset runs with the core reset on pclk checked to change only at
       a pclk edge)
     - fails, e.g. ``core_rst_pclk changed to 1 at 42343.237 ns, between pclk edges (last at
       42343.137 ns)``
     - passes
   * - Handshake proof (``make proof-handshake``)
     - not run
     - with ``rst_n`` held to the old minimum (the first pclk edge after the fall, then three clk_log
       edges) the proof fails: the clk_log side takes a transfer that the pclk side has dropped.
       Held for three pclk edges and then two clk_log edges, the interface specification's
       36.8 ns, it proves the design and mutant 9, and every cover is reached.

The proof's first version held ``rst_n`` for three clk_log edges after the third pclk edge, up to
40.2 ns in the worst alignment of the two clocks, over the specified 40 ns. The specification's
derivation needs two, since the clk_log side leaves reset through its own synchronizer at least one
clk_log period after ``rst_n`` rises. Held for two the proof passes (design, mutant 9 and the covers,
``make proof-handshake``), and so it covers ``rst_n`` up to 30 ns + 2 x 3.408 ns = 36.8 ns. Run once
each on a copy of the proof with the count lowered: with one clk_log edge the design still proves,
and with none it fails (the clk_log side takes a transfer that the pclk side has dropped, at step
24), so the proof depends on the count and the specification's two edges keep one in hand.

Sign-off's mutant draw on the mended RTL has mutant 29 in the new synchronizer's scan bypass
(``asserted`` inverted), which the bench did not catch. The test-mode bench (``tests/test_mode``,
an extra bench of every build) reads ``CONFIG_STATUS`` with ``test_mode`` high and each reset held,
and catches it. Survivors 7, 9, 11, 91 and 95 stay as before and are proved (``make proofs``,
``make proofs-decoder-apb``, ``make proofs-lp``).

Layout passes
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pass
     - What changed and what it gave
   * - 1 (deee391)
     - All four builds from the mended RTL with release 4.0's scripts and settings. Synthesis,
       floorplan and placement ran; ``sswd_lp`` stopped in the clock-tree stage on log macro 0: ``no
       feed within 10.0 ps of the aim ... best clk_log_root at 140.469 ps, aim 256.7 ps; no net of the
       tree within reach``. No clk_log tree net lay within 80 um of the SRAM's leaf buffer, so the
       first search hung it on the root, 171 um from the clk_log mux; build_feed then timed every
       candidate with that buffer still on the root, which put about 84 ps on the whole clk_log tree
       (clknet_1_0 at 280.5 ps against 196.9 ps without it), so no net seemed early enough.
   * - 2 (694025e)
     - build_feed takes the leaf buffer's input off before it times the candidates. All four builds
       routed. Flow figures (SS setup / FF hold): ``sswd`` +44.5 / +9.3 ps, ``sswd42`` +99.2 / +8.2
       ps, ``sswd_compact`` +72.1 / +8.1 ps, ``sswd_lp`` +23.0 / +7.6 ps. ``sswd`` signed off with
       ``--record`` (SIGNOFF PASS), but three own checks failed: ``sswd``'s clock check at two
       crossings (clk_samp to clk_dec 150.0 ps, clk_log to clk_samp 117.2 ps, limit 70 ps),
       ``sswd_compact``'s at one (clk_samp to clk_dec 77.8 ps), and ``sswd42``'s load check on
       ``rec_clk`` (the record outputs' hold at FF 20.5 ps at 10 fF and -1.1 ps at 100 fF, both
       modes).
   * - 3 (ebb061c, 5d120fb)
     - ``sswd``: the tree's first clk_samp buffer lay 61 um from the root buffer, no delay cell on
       that net kept the slew aim, and balancing stopped at its first round with clk_samp at 193.9 to
       233.2 ps against clk_dec's 329.2 to 363.3 ps. The delay cells are now also tried ahead of the
       root buffer. ``sswd_compact``: clk_dec ran to 402.4 ps while clk_samp is held under 317.1 ps;
       it now takes the two clock-tree fixes that release 4.0 set for ``sswd_lp`` alone, whose trees
       ended at 339.3 ps (clk_dec) and 326.5 ps (clk_samp) at the clock-tree stage. ``sswd42``: the ECO
       stage now times the record outputs with 100 fF on ``rec_clk`` and repairs hold where it is
       under 10 ps; on pass 2's routed ``sswd42`` it read 2.9 ps and repaired it to 28.3 ps.
   * - 4 (2af62e8)
     - The clean ``make signoff`` of 2af62e8, all four builds in four lanes, with ``--record``.
       ``sswd``: SIGNOFF PASS, 28 passed and ``record`` not applicable in a recording run, every own
       check passing in both modes (clk_samp balanced in four rounds, three of them ahead of the root
       buffer; crossings at most 47.7 ps). ``sswd42``: SIGNOFF PASS, 28 passed, but the own clock
       check failed at SS with clk_samp at 311.5 to 354.4 ps, the latest registers under a split
       buffer of the slew step 32 ps below their branch (``scripts/clock_trace.tcl``); the record
       outputs' hold at 100 fF was repaired from 2.9 to 28.3 ps. ``sswd_lp``: its own clock check
       failed at SS on 63.8 ps of slew at ``clkbuf_1_0__f_pclk/A``: the core reset synchronizer's
       cleared pair stood at the rst_n pin, 133 um from the rest of pclk's registers. Its sign-off
       and the build of ``sswd_compact`` were stopped, since both were to be laid out again.
   * - 5 (5c052cb)
     - ``sswd_compact`` and ``sswd_lp`` place that synchronizer among the pclk registers, and
       ``sswd42`` splits with a copy of the driver. In a clean clone: ``sswd_lp`` SIGNOFF PASS with
       every own check passing in both modes: setup +54.4 ps, hold +7.4 ps, power 55.4 mW against the 56.5 mW goal, pclk's registers at 87.3 to 90.0 ps at SS with the synchronizer among them; ``sswd42`` SIGNOFF PASS, clk_samp at most 336.3 ps, but
       its own clock check failed at SS on 86.5 ps at ``clkbuf_1_0__f_pclk/A``, the same branch out to
       the synchronizer; ``sswd_compact`` SIGNOFF PASS with every own check passing: the clk_samp to clk_dec crossing at 40.3 ps (77.8 ps in pass 2), clk_dec at most 368.0 ps, the worst tree slew 59.5 ps, setup +16.3 ps.
   * - 6 (6dd71f9)
     - ``sswd42`` places the synchronizer among the pclk registers as well. Sign-off: SIGNOFF FAIL, 27
       passed, ``electrical`` failed at SS and TT in both modes: ``4 pins over; worst rebuffer8463/A
       0.6452 ns (at most 0.32), u_resets.u_samp_sync.u_bypass/B2 0.6451 ns``, the held ``test_mode``
       net, which now also runs east to the moved synchronizer's bypass. Its own checks were stopped.
   * - 7 (43f936a)
     - ``sswd42`` repairs the held nets with wires cut at 60 um, as ``sswd_compact`` has since release
       3.0. SIGNOFF PASS, 28 passed: setup +25.1 ps at func SS, hold +7.6 ps at FF, clk_samp at most 330.7 ps and pclk at 87.6 to 89.5 ps at SS. The floorplan, ``rec_clk`` load, equivalence and functional clock checks at SS, TT and FF passed; its other own checks were still running when pass 7 landed (pass 8).
   * - 8 (323737e)
     - No change of design or scripts since 43f936a. The release run: ``make signoff`` in a fresh clone
       with an empty build folder, all four builds in their lanes. 19 of 19 parts passed in 82
       minutes, each routed DEF byte for byte its release layout (below), and each sign-off run
       SIGNOFF PASS with 29 passed, the record check now applied against ``runs/signoff.csv`` (22 of
       22 items). ``sswd42``'s own checks that pass 7 had left running all passed: the clock check
       in scan shift at FF (``det_strobe`` hold +18.3 ps from the mean, scan outputs +32.1 ps), SLVT
       share 3.35%, scan shift through 16 chains with no wrong bit, the reset check, the views check
       and ``make reset-crossing`` (5 of 5 runs).

Release layouts
---------------

The release layouts are ``sswd``'s of pass 4 (routed DEF sha256 ``194babe6...``), ``sswd_compact``'s
and ``sswd_lp``'s of pass 5 (``14bf65d0...`` and ``6265ef80...``) and ``sswd42``'s of pass 7
(``0f605362...``). Their figures are in the release history, *Release 4.1*. Each of those sign-offs ran
with ``--record`` and wrote its figures to ``runs/signoff.csv``; the release run of pass 8 rebuilt all
four byte for byte and applied the record check to them.

What the layout changes cost or gained, against release 4.0's layouts of the same builds:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``sswd``
     - ``sswd42``
     - ``sswd_compact``
     - ``sswd_lp``
   * - Setup at SS, functional (4.0 / 4.1)
     - +45.0 / +72.6 ps
     - +70.8 / +25.1 ps
     - +94.5 / +16.3 ps
     - +28.0 / +54.4 ps
   * - Worst skew at a crossing (4.0 / 4.1)
     - 49 / 47.7 ps
     - 38.0 / 36.2 ps
     - 42.1 / 40.3 ps
     - 37.7 / 49.9 ps
   * - Power at the workload (4.0 / 4.1)
     - 60.4 / 60.4 mW
     - 61.3 / 61.4 mW
     - 60.3 / 60.3 mW
     - 55.2 / 55.4 mW

CI on the landing of 323737e passed in 1,614 seconds, and on the landing of ab5fe51 in 1,118
seconds. Two dry runs of ``.ci/run`` from a fresh clone of
dede8d2 with an empty HOME took 1,042 and 1,047 seconds. The first failed 1 of 28 checks:
sign-off's ``mutants`` check of ``sswd42`` stopped with ``ERROR mutants 0 of 1 items passed`` and
``the bench did not start: prlimit: failed to execute
/work/ci42/build/signoff-function-sswd42/mutants/bench1/test=functional.sh: Text file busy``, a
script that the sign-off command had written in its own output folder and started while it was still
open. The second passed 28 of 28 (``ci: 28 passed, 0 failed in 1047 s``). Not run: the SRAM write-data
hold trace of release 4.0 on the new layouts.

