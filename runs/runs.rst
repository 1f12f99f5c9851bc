Runs
====

One row for each run that decided something. Slack is at the slow corner in the functional mode; before
the clock tree it is with ideal clocks. Area is the cells, taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``power_grid_plan.rst``
     - placement repair, grid with M8 and M9 over the core, IR estimate 1.40%
     - +36.5
     - 0
     - -8.6
     - 0
     - not routed
     - 15,085
   * - ``power_grid.rst``
     - power grid (failed with M8 over the rows)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``early_shift.rst``
     - placement; early sign-off stopped in shift mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``first_placement.rst``
     - placement repair, early sign-off partial pass
     - -26.2
     - -55.4
     - -8.6
     - 0
     - not routed
     - 15,015
   * - ``placement_timing_repair.rst``
     - placement repair with setup repair
     - +36.3
     - 0
     - -8.6
     - 0
     - not routed
     - 15,059
   * - ``synthesis_settings.rst``
     - synthesis (effort, adder cells)
     - -60.8
     - -3,685
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``lanes.rst``
     - synthesis (lane count)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``first_signoff.rst``
     - routed, whole sign-off in both modes
     - +66
     - 0
     - +4 (FF)
     - 0
     - 4,536 (M7.W.2)
     - 15,638
   * - ``clock_trees.rst``
     - clock trees, five builds on one placement (last build)
     - -27.2 (estimated wires)
     - -27.2
     - -21.5
     - n/a
     - not routed
     - n/a
   * - ``clock_feeds.rst`` (second layout)
     - routed, sign-off with ``--only``
     - +27
     - 0
     - +7 (FF)
     - 0
     - 4,536 (M7.W.2)
     - 15,573
   * - ``clock_feeds.rst`` (third layout)
     - routed, whole sign-off with ``--record``
     - +57
     - 0
     - +7 (FF)
     - 0
     - 0
     - 15,619
   * - ``clean_rebuild.rst``
     - clean checkout to GDS and sign-off (``make signoff``)
     - +57
     - 0
     - +7 (FF)
     - 0
     - 0
     - 15,619
   * - ``signoff_pass.rst``
     - routed, whole sign-off: SIGNOFF PASS
     - +57
     - 0
     - +7 (FF)
     - 0
     - 0
     - 15,619
   * - ``fixed_outline.rst``
     - floorplan from the fixed outline, to GDS: the same layout byte for byte
     - +57
     - 0
     - +7 (FF)
     - 0
     - 0
     - 15,619
   * - ``worst_paths.rst``
     - routed layout timed again on sign-off's parasitics, both modes
     - +56.8 (func), +4,493.8 (shift)
     - 0
     - +7.7 (func FF), +6.8 (shift FF)
     - n/a
     - n/a
     - n/a
   * - ``views.rst``
     - hand-off views of the routed layout, each mode and corner, read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``survivors_detect_clock.rst``, ``survivors_decoder_apb.rst``
     - proofs and bench runs on the surviving mutants (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``reset_record_check.rst``
     - bench check of ``rec_data`` in core reset; mutant 20 caught, mutants 27 of 30 and 18 of 20 (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``survivor_pair_product.rst``
     - proof that control mutant 95 changes no output (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``closure_signoff.rst``
     - clean checkout to GDS, views, whole sign-off (SIGNOFF PASS), own checks and timing reports
     - +56.8 (func), +4,493.8 (shift)
     - 0
     - +7.7 (func FF), +6.8 (shift FF)
     - 0
     - 0
     - 15,619
   * - ``release_1_0.rst``
     - release 1.0: clean checkout to GDS and views, whole sign-off with ``--release`` (SIGNOFF PASS)
     - +56.8 (func), +4,493.8 (shift)
     - 0
     - +7.7 (func FF), +6.8 (shift FF)
     - 0
     - 0
     - 15,619
   * - ``rec_clk_eco.rst``
     - release 1.1: ECO on the 1.0 layout (one driver added, 3 nets rerouted), whole sign-off of both
       layouts, load steps on ``rec_clk``
     - +56.8 (func), +4,493.8 (shift)
     - 0
     - +7.7 (func FF), +6.8 (shift FF)
     - 0
     - 0
     - 15,619
   * - *Release 1.2: clock trees rebuilt to a clock slew limit*
     - release 1.2: trees rebuilt on the frozen netlist to a 60 ps clock slew limit, clean checkout to GDS and
       views, whole sign-off (SIGNOFF PASS), own checks, load steps on ``rec_clk``
     - +68.7 (func), +4,488.6 (shift)
     - 0
     - +7.6 (func FF), +7.6 (shift FF)
     - 0
     - 0
     - 15,662
   * - ``sswd42_bench.rst``
     - sswd42 testbench at 42 lanes: workload with 5 of 12 codewords at the cap of 8, goals met,
       coverage 99.6% / 98.8%, mutants 27 of 30 and 18 of 20 (no layout)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd42_trial.rst``
     - sswd42 first synthesis (58,623 cells), outline 205.092 x 137.430 um, floorplan with release
       1.2's pin order, placement repair; layer loop +559.0 ps
     - +38.4
     - 0
     - -8.6
     - 0
     - not routed
     - 15,666
   * - ``sswd42_first_pass.rst``
     - sswd42 routed and signed off in both modes, SIGNOFF PASS; clock check, view check and load
       check fail (four rows in ``signoff/pending``)
     - +50.8
     - 0
     - +7.9
     - 0
     - 0
     - 16,571
   * - ``sswd42_freeze.rst``
     - sswd42 RTL freeze at a9da072; die-area goal set
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``rec_clk_limit.rst``
     - 60 fF load limit on ``rec_clk`` in the models and the load check, on the layouts of ``sswd``
       (release 1.2) and ``sswd42`` (first full pass). Views rewritten, no layout stage run again
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd42_closure.rst``, run 1
     - sswd42: SRAM pins out of the balancing sample, clk_log reset synchronizer among its registers,
       SRAM feeds within 10 ps; stopped in the tree stage (no feed for g_log[0])
     - +24.4 (placed, clk_samp)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd42_closure.rst``, run 2
     - sswd42: as 1, leaf cell also beside the feeding driver; routed, clock check fails on the
       delay-line SRAMs (356.5 ps over 340 ps), crossings 31.1 to 41.8 ps
     - +33.4 (flow)
     - 0
     - +8.2 (flow)
     - 0
     - 0
     - n/a
   * - ``sswd42_closure.rst``, run 3
     - sswd42 trial: exclusive region over the decoder band at global placement; band filled to 81.1%,
       rejected at placement and after the trees
     - +44.5 (placed, clk_samp)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd42_closure.rst``, run 4
     - sswd42 trial: as 2 with the receiver guided into the west region; routed, clock check passes at
       func SS, delay-line SRAMs 0.6 ps inside 340 ps
     - +44.6 (flow)
     - 0
     - +8.3 (flow)
     - 0
     - 0
     - n/a
   * - ``sswd42_closure.rst``, run 5
     - sswd42: as 4 with SRAMs fed again over their bound; clock check passes everywhere; sign-off fails
       on 322.4 ps at two clock-gate SE pins (electrical) and on the record
     - +70.5
     - 0
     - +8.1
     - 0
     - 0
     - 11,434
   * - ``sswd42_closure.rst``, run 6
     - sswd42 release layout: as 5 with scan_en repaired again at the tree stage; SIGNOFF PASS, 28
       passed (record N/A in the recording run), every own check passes
     - +70.8
     - 0
     - +8.1
     - 0
     - 0
     - 11,437
   * - ``release_2_0.rst``, clean ``make signoff`` of 3553f61
     - both builds from a fresh clone: ``sswd`` release 1.2's DEF byte for byte, SIGNOFF PASS 29;
       ``sswd42`` run 6's DEF byte for byte, SIGNOFF PASS 29; every own check passes on both; 136 minutes
     - +45.0 / +70.8
     - 0
     - +7.5 / +8.1
     - 0
     - 0
     - 10,687 / 11,437
   * - ``release_2_1.rst``, run 1
     - sswd ECO: eight unchanged read-data bits moved to new nets without a driver (failed: sign-off
       structure, equivalence rejected)
     - +45.0
     - 0
     - +7.5
     - n/a
     - 0
     - 10,690
   * - ``release_2_1.rst``, run 2
     - both ECOs routed in the ECO session: frozen check passes on sswd, but the router changed the
       wiring of 1,264 untouched nets there (rejected; sswd42 not signed off)
     - +45.0 (sswd)
     - 0
     - +7.5 (sswd)
     - n/a
     - 0
     - 10,690 (sswd)
   * - ``release_2_1.rst``, run 3
     - both ECOs with the ECO's nets routed alone (sswd: 2 held nets made way in a second round);
       SIGNOFF PASS 29 on each, frozen check cells_added 33, nets_rerouted 66 / 64
     - +45.0 / +70.8
     - 0
     - +7.5 / +8.1
     - n/a
     - 0
     - 10,690 / 11,439
   * - ``release_2_1.rst``, clean ``make signoff`` of d39c837
     - both base builds from a fresh clone, releases 1.2 and 2.0 byte for byte (GDS by its shapes),
       SIGNOFF PASS 29 each; both ECO layouts as run 3 byte for byte, SIGNOFF PASS 30 each; every own
       check passes on all four
     - +45.0 / +70.8
     - 0
     - +7.5 / +8.1
     - 0
     - 0
     - 10,690 / 11,439 (ECO)
   * - ``worst_paths_sswd42.rst``
     - sswd42: the derivative's release layout timed again on its sign-off run's parasitics, both modes
     - +70.8 (func), +4,479.3 (shift)
     - 0
     - +8.1 (func FF), +8.1 (shift FF)
     - n/a
     - n/a
     - n/a
   * - ``sswd42_handoff.rst``
     - sswd42 hand-off from the derivative's release layout and its sign-off run: power by unit
       (61.28 mW, ``sswd`` 60.40 mW), crossing note, pictures, from the clean run of release 2.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``worst_paths_sswd_compact.rst``
     - sswd_compact: the routed layout of 12a6c44 timed again on its sign-off run's parasitics (SIGNOFF
       PASS, 28 checks), both modes
     - +94.5 (func), +4,429.5 (shift)
     - 0
     - +4.9 (func FF), +4.9 (shift FF)
     - n/a
     - n/a
     - n/a
   * - ``exceptions_sswd_compact.rst``
     - sswd_compact: what the 13 exceptions reach on the same layout (39,200 endpoints, 92,510 timed for
       setup) and the path ends of each crossing, every count as in ``sswd``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd_compact.rst``, trial 1
     - sswd_compact: first netlist, released receiver share and log setback, global route of the
       clock-tree stage with the route stage's repairs; channel 50.8 um, usage V 25.9% mean
     - +16.1
     - 0
     - +7.6
     - 0
     - not routed
     - n/a
   * - ``sswd_compact.rst``, trial 2
     - layer buffer and collector guided to the channel's ends: channel V usage 35.0% mean, clk_dec and
       clk_log setup halved; not kept
     - +26.1
     - 0
     - +7.7
     - 0
     - not routed
     - n/a
   * - ``sswd_compact.rst``, trial 3
     - corrected netlist, settings of trial 1; channel usage H 31.2% / V 25.6% mean
     - +108.1
     - 0
     - +7.7
     - 0
     - not routed
     - n/a
   * - ``sswd_compact.rst``, run 1
     - first full pass; sign-off FAIL on the cut revision define (rtl, gatesim)
     - +47.3
     - 0
     - +7.4
     - 0
     - 0
     - 10,703
   * - ``sswd_compact.rst``, run 4
     - corrected netlist; sign-off FAIL, electrical only: 574 ps of slew on a held test-mode select net
       (run 5: 527 ps on another)
     - +111.6
     - 0
     - +7.2
     - 0
     - 0
     - 10,716
   * - ``sswd_compact.rst``, run 7
     - held nets repaired with wires over 60 um cut: SIGNOFF PASS 28 (recording run)
     - +94.5
     - 0
     - +4.9
     - 0
     - 0
     - 10,753
   * - ``release_history.rst``, clean ``make signoff`` of 572d6eb
     - release 3.0: all five layouts side by side in 84 minutes, SIGNOFF PASS 29, 29, 29, 30, 30;
       releases 1.2, 2.0 and both 2.1 ECO layouts byte for byte; sswd_compact as run 7
     - +94.5 (sswd_compact)
     - 0
     - +4.9 (sswd_compact)
     - 0
     - 0
     - 10,753 (sswd_compact)
   * - ``sswd_lp_function.rst``
     - sswd_lp: function checks of the gated RTL, bench, coverage and mutants, survivors proved again
       (make proofs-lp), receiver unit bench in its lp mode
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``sswd_lp.rst``, pass 1
     - sswd_lp: first layout with sswd_compact's settings; sign-off 28 passed, record missing; power
       55.564 mW; SRAM clock pins 0 to 28.6 ps after their launching registers
     - +68.1
     - 0
     - +7.7
     - 0
     - 0
     - 10,823
   * - ``sswd_lp.rst``, pass 3
     - trial: split with a copy of the driver, SRAM feeds aimed at their launching registers with 46 ps
       for the leaf buffer; least SRAM write-data hold +21.3 ps at FF (flow's figures)
     - +25.6
     - 0
     - +7.6
     - 0
     - 0
     - n/a
   * - ``sswd_lp.rst``, pass 4
     - SIGNOFF PASS 28, power 55.226 mW; own clock check FAIL at the pclk port (75.1 ps), the root
       buffer's copy on the port net
     - +33.7
     - 0
     - +7.5
     - 0
     - 0
     - 10,670
   * - ``sswd_lp.rst``, pass 5
     - no copy where a port drives the input: SIGNOFF PASS 28 (recording run), power 55.222 mW, clk_dec
       skew 34.0 ps; the release layout
     - +28.0
     - 0
     - +7.5
     - 0
     - 0
     - 10,669
   * - ``worst_paths_sswd_lp.rst``
     - sswd_lp: the release layout (pass 5, clean ``make signoff`` of 351e97f) timed again on its
       sign-off run's parasitics (SIGNOFF PASS, 29 checks), both modes; its worst clk_samp endpoints
       against sswd_compact's; the gates' enables
     - +28.0 (func), +4,381.1 (shift)
     - 0
     - +7.5 (func FF), +7.5 (shift FF)
     - n/a
     - n/a
     - n/a
   * - ``exceptions_sswd_lp.rst``
     - sswd_lp: what the 13 exceptions reach on the release layout (39,236 endpoints, 92,539 timed for
       setup, as on 426cd91's), every difference from sswd_compact on the eight gates and the enable
       register
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_history.rst``, clean ``make signoff`` of 351e97f
     - release 4.0: all six layouts in four lanes in 114 minutes, 30 of 30 parts, SIGNOFF PASS 29, 29,
       29, 29, 30, 30; releases 1.2, 2.0, 3.0 and both 2.1 ECO layouts byte for byte; sswd_lp as pass 5
     - +28.0 (sswd_lp)
     - 0
     - +7.5 (sswd_lp)
     - 0
     - 0
     - 10,669 (sswd_lp)
   * - ``release_4_1.rst``, pass 1
     - all four builds from the mended RTL with release 4.0's scripts: placed; ``sswd_lp`` stopped in
       the clock-tree stage on log macro 0's feed (candidates timed with the leaf buffer on the root)
     - n/a
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
   * - ``release_4_1.rst``, pass 2
     - feeds timed without the leaf buffer: all four routed (flow's SS setup +44.5, +99.2, +72.1,
       +23.0 ps for ``sswd``, ``sswd42``, ``sswd_compact``, ``sswd_lp``); ``sswd`` SIGNOFF PASS; own
       checks failed on ``sswd`` (crossings 150.0 and 117.2 ps), ``sswd_compact`` (77.8 ps) and
       ``sswd42`` (record output hold -1.1 ps at 100 fF)
     - +44.5 (``sswd``)
     - 0
     - +9.3 (``sswd``)
     - 0
     - 0
     - n/a
   * - ``release_4_1.rst``, pass 3
     - clk_samp delayed ahead of its root buffer, record output hold repaired at 100 fF in the ECO
       stage, ``sswd_compact`` with ``sswd_lp``'s tree settings (checked in pass 4)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``release_4_1.rst``, pass 4
     - clean ``make signoff`` of 2af62e8: ``sswd`` SIGNOFF PASS 28 (recording run), every own check
       passing; ``sswd42``'s clk_samp insertion 354.4 ps and ``sswd_lp``'s pclk slew 63.8 ps failed
       their own checks; stopped before ``sswd_compact``'s sign-off
     - +72.6 (``sswd``)
     - 0
     - +7.5 (``sswd``)
     - 0
     - 0
     - 10,673 (``sswd``)
   * - ``release_4_1.rst``, pass 5
     - clean clone of 556285e: ``sswd_compact`` and ``sswd_lp`` SIGNOFF PASS 28 (recording runs), every
       own check passing; ``sswd42`` SIGNOFF PASS 28 with 86.5 ps of pclk slew in its own check
     - +16.3, +54.4
     - 0
     - +7.5, +7.4
     - 0
     - 0
     - 10,800, 10,675
   * - ``release_4_1.rst``, pass 6
     - ``sswd42`` with the synchronizer among the pclk registers: SIGNOFF FAIL, ``electrical`` (645 ps
       on the held ``test_mode`` net)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - ``release_4_1.rst``, pass 7
     - ``sswd42`` with the held-net repair (clean clone of 43f936a): SIGNOFF PASS 28 (recording run); own checks passed to the functional clock check at SS and TT, the rest still running at landing
     - +25.1
     - 0
     - +7.6
     - 0
     - 0
     - 11,387
   * - ``release_4_1.rst``, pass 8
     - release run, clean ``make signoff`` of 323737e: 19 of 19 parts in 82 minutes, SIGNOFF PASS 29 on
       all four with the record check, every own check passing, DEFs byte for byte
     - +72.6, +25.1, +16.3, +54.4
     - 0
     - +7.5, +7.6, +7.5, +7.4
     - 0
     - 0
     - 10,673, 11,387, 10,800, 10,675
   * - ``release_4_2.rst``, pass 1
     - release 4.1's ``sswd_compact`` through the ECO stage with the clock repeater: the pin over 60 ps
       on sign-off's parasitics to 17.9 ps, own clock checks passing, sign-off ``electrical`` 13 of 13
     - +10.1
     - 0
     - +7.7
     - 0
     - 0
     - n/a
   * - ``release_4_2.rst``, pass 2
     - ``sswd_compact`` at revision 0x32 from synthesis, one clock repeater; SIGNOFF PASS 28 (recording
       run), worst clock pin 51.1 ps on sign-off's SS parasitics
     - +104.9
     - 0
     - +7.4
     - 0
     - 0
     - 10,784
   * - ``release_4_2.rst``, pass 3
     - release run, clean ``make signoff`` of 16ccbe9: 19 of 19 parts in 135 minutes, SIGNOFF PASS 28
       on all four with the record check (lock not applicable in the clone, passed apart), every own
       check passing, three DEFs byte for byte release 4.1's
     - +72.6, +25.1, +104.9, +54.4
     - 0
     - +7.5, +7.6, +7.4, +7.4
     - 0
     - 0
     - 10,673, 11,387, 10,784, 10,675
