sswd_lp: the gated correlator, its layouts and the two clock findings of release 3.0
=====================================================================================

Release 4.0 builds ``sswd_lp``: ``sswd_compact`` with the correlator's datapath behind a clock gate
while its output is unused (specification, chapter sswd_lp). This record covers the gate's function
checks, every layout pass to the release layout, failed ones included, and the two findings of release
3.0 that this release set out to trace: the clk_dec skew of 59.7 ps within the domain and the
+4.9 ps hold at FF into a posterior SRAM's write data. Each figure names the run that gave it; the runs
were made with ``make CONFIG=sswd_lp`` from the commits named below, on this machine, the layout stages
on eight threads.

Function
--------

The gate is ``lp/correlator_gate.patch``, applied by ``make id-source`` after the ID patch to a copy of
release 3.0's RTL in ``build/id-source/lp``; ``designs/sswd_lp.json`` sets ``SSWD_REVISION=64`` (0x40)
for the RTL, the bench and the model. A register of the control, ``datapath_idle``, closes the gate on
the cycle that loads ``nco_step`` and opens it at the re-arm; the enable is ``rst | ~datapath_idle``,
and the gate's test input is ``scan_en``.

- Locked bench, every run of the design description (``signoff run signoff/sswd_lp.toml --only
  lock,design,bench,coverage,mutants``): all pass, ``id`` reading 0x0004_1540.
- Comparison with release 3.0's RTL (``make lp-compare``): all 10 bench runs give the same port trace
  and the same datapath values in SEARCH, PEAK, TRACK and GA_CHECK over 1,211,311 clk_samp cycles;
  the datapath is held in 55% of the workload's cycles. Two wrong gates fail it in 10 of 10 runs
  (``make lp-compare-wrong-gate``): the enable set on entering CEF_WAIT (``nco_step`` 0, records
  differ) and the energy path gated (``theta`` differs in SEARCH while every port trace stays equal and
  the locked bench passes).
- Receiver unit bench (``make receiver-unit``): passes on the frozen RTL, comparing lane metrics in
  every cycle after warm-up, and on the gated copy, comparing them in 64,613 cycles of the states in
  which the control reads them and skipping 65,644. The gated copy fails the every-cycle comparison
  (64,833 mismatches).
- Surviving mutants: proved on the gated RTL by ``make proofs-lp`` (``formal/lp``), as listed in the
  review table; a changed gate enable stops the pair proof before it runs.

Abstract against sswd_compact's
-------------------------------

``make compare-lef CONFIG=sswd_lp`` (``scripts/compare_lef.py``) holds the build's LEF to
``sswd_compact``'s: the macro's name, class, origin and size, and every pin's name, direction, use and
port shapes; obstructions are not compared. On release 3.0's LEF against a copy with the ``clk_samp``
pin moved by 0.72 um along the west edge it fails::

    compare_lef: pin clk_samp: ('INPUT', 'SIGNAL', (('M4', 'RECT', (0.0, 73.824, 0.084, 73.848)),)) against ('INPUT', 'SIGNAL', (('M4', 'RECT', (0.0, 74.544, 0.084, 74.568)),))
    compare_lef: build/sswd_compact/views/sswd_compact.lef and /var/cache/lp-dev/moved_pin.lef: size 186.678 BY 125.28 against 186.678 BY 125.28, 234 and 234 pins, 922 port shapes in the first; 0 missing, 0 extra, 1 changed
    compare_lef: FAIL

and it fails on ``sswd``'s LEF (another outline, 234 pins changed). On release 3.0's LEF against
itself from another build folder it passes.

Layout passes
-------------

Every pass takes ``sswd_compact``'s settings (``flow/settings_sswd_lp.tcl`` sources them), so the
outline, macros, pins, bands and tree method are release 3.0's. Synthesis gives 53,942 cells (release
3.0: 54,292); 3,162 of the correlator's 3,536 registers sit behind the gate, which the clock-tree
stage splits over eight copies of about 395 registers each, in the west region.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pass
     - What changed and what it gave
   * - 1 (63b84f3)
     - First layout with ``sswd_compact``'s settings, 8.4 minutes from synthesis to GDS. Sign-off: 28
       passed, ``record`` failed (no row yet in ``runs/signoff.csv``); power at the workload 55.564 mW,
       setup +68.1 ps, hold +7.7 ps. The gates' enables meet setup by 307.9 ps and hold by 243.7 ps
       at SS (``scripts/gate_check.tcl``). clk_dec at SS (late arrivals, ``scripts/clock_trace.tcl``):
       registers 349.9 to 389.0 ps, SRAM clock pins 374.7 to 393.2 ps, 16.5 ps after the registers'
       mean of 368.1 ps on average; the pins stand 0.0 to 28.6 ps after the registers that launch
       their data. The least hold into an SRAM's write data, at FF, +10.7 ps (``g_post[3]``).
   * - 2 (trial)
     - The slew step splits a net with a copy of its driver instead of a buffer below it, and each
       SRAM's feed aims at its launching registers. Stopped in the clock-tree stage: a net with one
       load left the copy's half empty (division by zero). A net with one load now keeps the buffer
       below it.
   * - 3 (trial)
     - As 2, with the SRAM leaf buffer's allowance at 46 ps instead of 30. clk_dec registers 341.8 to
       379.7 ps at SS, SRAM pins 357.2 to 373.2 ps, from 14.0 ps before to 2.3 ps after their
       launching registers; the least hold into an SRAM's write data +21.3 ps at FF. The flow's setup
       fell from +61.6 to +25.6 ps, on a long despreader path (``mul_y`` to ``product_low``), not on an
       SRAM path.
   * - 4 (a806c31)
     - Pass 3's settings in the build folder. SIGNOFF PASS, 28 passed (recorded in
       ``runs/signoff.csv`` by 426cd91): power 55.226 mW, setup +33.7 ps, hold +7.5 ps. The own clock
       check failed at SS in both modes: the copy of pclk's root buffer put a second BUFx24 input on
       the pclk port net, 75.1 ps of slew at the port and 80.0 ps at the buffer's input against the 60
       ps limit. clk_dec's skew 34.1 ps, its SRAM pins 328.2 to 343.1 ps (mean arrivals); floorplan,
       ``rec_clk`` load (49.0 ps at 60 fF, the limit holding to 76.0 fF), routed-netlist equivalence
       and the LEF compare with ``sswd_compact`` passed. The commit of pass 5's script while these
       checks ran made the later checks of that run rebuild the layout from the clock-tree stage, so
       its SLVT, scan, reset and view results belong to neither pass alone and are not counted here;
       the release run repeats every check.
   * - 5 (d817a60)
     - No copy of a driver whose input a port drives: pclk's root keeps the buffers below it. The own
       clock check passes at SS in both modes: pclk 26.3 ps, clk_dec skew 34.0 ps, clk_samp 12.9 ps,
       insertion 324.7 / 350.2 ps at the clk_samp / clk_dec registers. Flow setup +20.1 ps, hold +7.7
       ps. Sign-off with ``--record`` (the row of ``runs/signoff.csv``): SIGNOFF PASS, 28 passed and
       ``record`` not applicable in a recording run; power at the workload 55.222 mW, setup +28.0 ps,
       hold +7.5 ps. This is the release layout: the clean ``make signoff`` of 351e97f rebuilt it
       byte for byte (DEF sha256 ``86f367ae...``) and gave SIGNOFF PASS with 29 passed.

The two findings of release 3.0
-------------------------------

Both were traced with ``scripts/clock_trace.tcl`` on release 3.0's layout (the routed ``sswd_compact``
of 572d6eb) and on pass 1 of this build, at SS and FF in the functional mode.

*The clk_dec skew of 59.7 ps.* On release 3.0's layout the clk_dec registers' late arrivals run from
353.9 to 416.8 ps at SS, and the SRAM clock pins from 387.9 to 398.0 ps, inside that range: the SRAM
pins do not set the domain's skew, so "spread by the same amount" in the clock check's line is the
registers' skew, which the SRAM line repeats. The latest 366 registers hang below
``slew_split6184`` and ``slew_split6185``, buffers that the slew step had inserted under the root
buffer of one copy of the layer buffer's clock gate (``clkbuf_0_u_decoder__13159__copy8``), a level
of about 27 ps that no other branch has. Fix: the slew step splits such a net between its driver and a
copy of the driver fed from the same inputs, so the split adds no level (``slew_split_clone``, set for
``sswd_lp``); not where a port drives the driver's input (pass 4). Gain: clk_dec skew 34.0 ps (pass 5)
against 59.7 ps.

*The +4.9 ps hold into a posterior SRAM's write data.* The path runs from
``u_decoder.u_datapath.memory_wdata`` through an inverter and a hold cell to ``g_post[3]``'s
``wdata_in``. At FF the launching register's clock arrives at 199.2 ps and the SRAM's write clock at
237.9 ps on release 3.0's layout: the SRAM clock pin is late against the registers that launch its
data. On pass 1 the same pins stood 0 to 28.6 ps after their launching registers at SS, 16.5 ps after
the tree's mean on average, though every feed had met its aim at the clock-tree stage: the aim takes
the tree's mean less 30 ps for the SRAM's leaf buffer, and once routed that buffer with its wire takes
36 to 46 ps at SS. Fix: each SRAM's feed aims at the mean arrival of its own launching registers
(``sram_launch_aim``) with 46 ps for the leaf buffer (``macro_buffer_delay``). Gain: the SRAM pins
stand 14.0 ps before to 2.3 ps after their launching registers, and the least write-data hold at FF
went from +10.7 ps (pass 1) to +21.3 ps (pass 3).

So the two findings do not share one late SRAM pin: the skew came from the slew step's extra level
under one gate copy, the write-data hold from the SRAM feeds' aim. Both are steps that the clock-tree
stage takes after the tree builder, and both fixes stay in that stage, set only for ``sswd_lp``;
``sswd_compact`` rebuilds byte for byte with the changed script (``make release-check``). The block's
least hold slack is no longer at an SRAM: on the release layout it is +7.5 ps at FF, on the divider's
own toggle, and the least hold into a posterior SRAM's write data is +20.3 ps (run record *Worst
paths of sswd_lp*).
