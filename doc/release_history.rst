Release history
===============

Each release of SSWD is one commit. From it, ``make signoff`` in a clean
checkout with an empty build folder rebuilds the release's layouts to GDS and
signs them off. Up to release 4.0 a later release rebuilt the layouts that it
kept byte for byte, so a chip that stayed on an earlier layout kept its
views. Release 4.1 mends the RTL that every layout shares and keeps none of
the earlier layouts; they are rebuilt at their own commits. Release 4.2 keeps
release 4.1's layouts of ``sswd``, ``sswd42`` and ``sswd_lp``, which it
rebuilds byte for byte, and lays out ``sswd_compact`` again.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Layouts
     - Release run
   * - 1.0
     - b58709f
     - ``sswd``
     - SIGNOFF PASS, 29 checks, 42 minutes with the views
   * - 1.1
     - 095f27d
     - ``sswd``, with ``rec_clk_driver`` by ECO
     - SIGNOFF PASS on both layouts (29 and 30 checks), 70 minutes
   * - 1.2
     - 3ce92f3
     - ``sswd``, clock trees rebuilt
     - SIGNOFF PASS, 29 checks
   * - 2.0
     - 3553f61
     - ``sswd``, ``sswd42``
     - SIGNOFF PASS, 29 checks each, 136 minutes
   * - 2.1
     - d39c837
     - ``sswd``, ``sswd42``, ``sswd-id``, ``sswd42-id``
     - SIGNOFF PASS, 29, 29, 30 and 30 checks, 236 minutes
   * - 3.0
     - 572d6eb
     - the four layouts of 2.1 and ``sswd_compact``
     - SIGNOFF PASS on all five (29, 29, 29, 30 and 30 checks), 84 minutes with the five layouts side by side
   * - 4.0
     - 351e97f
     - the five layouts of 3.0 and ``sswd_lp``
     - SIGNOFF PASS on all six (29, 29, 29, 29, 30 and 30 checks), 114 minutes
   * - 4.1
     - 43f936a
     - ``sswd``, ``sswd42``, ``sswd_compact`` and ``sswd_lp``, all laid out again
     - SIGNOFF PASS on all four (29 checks each), clean ``make signoff`` of 323737e, 82 minutes
   * - 4.2
     - 16ccbe9
     - ``sswd_compact`` laid out again; 4.1's ``sswd``, ``sswd42`` and ``sswd_lp``
     - SIGNOFF PASS on all four (28 checks each, the lock check run apart), clean ``make signoff`` of 16ccbe9, 135 minutes

The run records named below are in ``runs/``, listed with every other run in
*Runs*.

Release 1.0
-----------

Release 1.0 is the first signed-off layout of the block: the 21-lane decoder
with an iteration cap of 4, 54,337 synthesized cells and 20 SRAM macros on a
die of 200.988 x 134.730 um, fixed at RTL freeze. Its release run called the
sign-off command with ``--release``, which runs every check and admits
nothing open, and then wrote the views. It passed 29 checks, and the
integration notes of that commit close the block with 10 fF on ``rec_clk``.

To rebuild it, use a worktree of its own::

    git worktree add ../sswd-1.0 b58709f && make -C ../sswd-1.0 signoff SIGNOFF_FLAGS=--release

Run records: *Release 1.0*, *Closure sign-off from a clean checkout*,
*Whole sign-off: SIGNOFF PASS* and *RTL freeze*.

Release 1.1
-----------

In release 1.0 the eight sweep-log SRAMs are clocked from the net that drives
the ``rec_clk`` port, so any load that the chip puts on the pin delays their
clock. Release 1.1 gives the port a driver of its own, ``rec_clk_driver``, by
an ECO on the routed 1.0 database. At commit 095f27d, ``make signoff``
rebuilds 1.0 byte for byte, applies the ECO and signs off both layouts. The
bench change lives in a patched copy of the bench, which needs GNU patch. The
clean run, of 8cbe9da, gave SIGNOFF PASS with 29 checks on 1.0 and 30 on the
ECO layout. It ended with make's error status, for the load check's slew
items at 50 and 100 fF alone. The commits up to 095f27d add its figures to
the documents.

::

    git worktree add ../sswd-1.1 095f27d && make -C ../sswd-1.1 signoff

Run record: *Release 1.1: a driver of its own for rec_clk*.

The commands for 1.0 and 1.1 are those of the runs that made the releases.
At later heads they were read by make's dry run only.

Release 1.2
-----------

Release 1.2 is a new layout of the frozen netlist, with the clock trees
rebuilt in the flow. Both modes' constraints limit the slew on clock
paths to 60 ps, and the trees are built to meet that limit at SS. Each SRAM
has a leaf buffer sized for its two clock pins, and the tree script builds
``rec_clk_driver`` itself, so no ECO is needed. ``det_strobe`` gets a delay
cell for positive output hold in scan shift. The clock check reads the slew
at every pin of the clock network at every corner and mode, and fails on the
1.1 layout in all six sessions. The synthesized netlist and the floorplan are
those of 1.1. The placement differs, because its repair reads the new slew
limit.

``make signoff`` in a clean checkout of 3ce92f3 gave SIGNOFF PASS with 29
checks. The load check failed on the slew at the ``rec_clk`` pin alone, and
release 2.0 closed that item with a load limit on the same layout. A clean
run of 23472e1 rebuilt the same layout byte for byte. The routed DEF of
release 1.2 has the hash 167ce367..., and the synthesized netlist b0f621d2....

Run records: *Release 1.2: clock trees rebuilt to a clock slew limit* and
*A load limit for rec_clk*.

Release 2.0
-----------

Release 2.0 adds the derivative ``sswd42``: the planned 42-lane decoder with
the full iteration cap of 8, built from the same RTL with the define
``SSWD42`` (any make target with ``CONFIG=sswd42``), on a die of its own of
205.092 x 137.430 um. Its RTL froze at a9da072. What release 2.0 changed to
close it:

- The clk_log reset synchronizer stands among the clk_log registers. Placed
  at the reset pin, it had given the clk_log tree a branch of its own across
  the die.
- The receiver's units are guided into the west region at placement, in
  ``sswd42`` only, so that release 1.2's layout stays as it was.
- The tree script's balancing sample no longer takes SRAM pins for
  registers, and it feeds every SRAM within 10 ps of its aim or builds it a
  leaf net. ``scan_en`` is repaired again where the clock-gate copies leave
  its SE pins slow.
- ``rec_clk`` has a maximum load of 60 fF in the interface specification and
  every timing model, and the load check holds the pin's slew to 60 ps up to
  it in both builds.
- The clock check holds every skew item at 70 ps, 10 ps inside the
  requirements.
- The timing models are written with the gate inputs on one net timed one at
  a time, as sign-off times them.

Every flow change acts only where the derivative needs it, and each was
checked by rebuilding ``sswd``.

``make signoff`` in a clean clone of 3553f61 built both layouts one after
the other in 136 minutes. ``sswd`` came out as release 1.2's netlist and
routed DEF byte for byte, and ``sswd42`` as its closure run's routed DEF
(1e3c9c9d...). Both gave SIGNOFF PASS with 29 checks, and every own check
passed on both.

Run records: *Release 2.0*, *sswd42 trial: first synthesis, outline,
floorplan and placement*, *sswd42 first full pass*, *sswd42 RTL freeze*,
*sswd42 testbench: workload at the full iteration cap, coverage and mutants*,
*sswd42 closure*, *sswd42 hand-off*, *Worst paths of sswd42* and *Exception
and crossing counts of sswd42*.

Release 2.1
-----------

Release 2.1 adds the read-only ``ID`` register at offset 0x018, so that
software can tell the build and the layout revision. Both builds were
released, so the register is added by a functional ECO on each released
routed database, and the frozen RTL, bench, model and flow stay as they
are. The RTL and bench changes are patches in ``eco/`` that ``make
id-source`` applies to a copy in ``build/id-source``. ``make id-eco`` places
25 cells of logic and 8 pairs of revision tie cells in filler sites beside
the APB unit's read path, and routes only the nets that it touches. The two
ECO layouts are ``sswd-id`` (0x0004_1521) and ``sswd42-id`` (0x0008_2A21),
each with a sign-off configuration whose ``[frozen]`` table keeps ports,
pins, pin order, outline, placement and clock tree.

``make signoff`` in a clean clone of d39c837 took 236 minutes. It rebuilt
releases 1.2 and 2.0 byte for byte, held them to the releases (``make
release-check``), and then applied, signed off and checked both ECOs. The
ECO layouts came out with the routed DEF hashes 4f9d7f4a... (``sswd-id``)
and 575c0c63... (``sswd42-id``). The four verdicts::

    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42-id: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO layouts pass 30 checks, with the frozen check and the record among
them. The development runs of the ECO, which wrote the figures to
``runs/signoff.csv``, passed 29, since the record check does not apply in a
recording run. Every own check passed on all four layouts.

Run record: *Release 2.1: the ID register by functional ECO*.

Release 3.0
-----------

Release 3.0 adds a fifth layout, ``sswd_compact``. It is release 2.1's
21-lane function, the patched copy in ``build/id-source``, laid out again as
a new build in a smaller outline sized at 65% starting utilization instead
of 56%. Its die is 186.678 x 125.280 um (23,387.0 um2), 13.6% less than
``sswd``'s 27,079.1 um2, against a die-area goal of 23,450 um2 in its locked
limits. It is a new layout, not an ECO, and a chip takes it in place of
``sswd-id``. ``ID`` reads 0x0004_1530, because a new layout of the base
layers moves the revision's major field to 3. The specification, chapter
*sswd_compact (release 3.0)*, gives the reason and the derivation, and
states the departure from the requirements' 56%.

The release adds:

- The RTL patch, the bench patch and the model read the layout revision from
  the define ``SSWD_REVISION``, which defaults to 0x21. The patched copies of
  both ECO builds still synthesize to the netlists of release 2.1.
- ``designs/sswd_compact.json`` sets the revision to 0x30 for the RTL, the
  bench and the model, and reads its 21-lane cases from a folder of its own,
  ``build/id-source/compact/tests/cases``, where only the ``id`` run's
  script differs.
- ``scripts/derive_outline.py`` sizes the outline from the build's
  synthesized netlist, and ``flow/settings_sswd_compact.tcl`` holds it as
  fixed figures with the build's floorplan bands and clock-tree settings.
  The same script gives ``sswd``'s outline exactly from release 1.2's
  netlist.
- ``make trial-route`` routes the clock-tree stage globally, times the
  global routes before and after the route stage's repairs and draws the
  congestion map, to judge a floorplan before detailed routing.
- ``make signoff`` builds the three base layouts side by side and runs the
  five sign-off runs one at a time; ``make release-check-eco`` holds both
  ECO layouts' routed DEFs to release 2.1's.
- The synthesis scripts read a define with a value whole (the first
  compact netlist had taken its revision as 1).

Commands::

    make signoff
    make signoff-config CONFIG=sswd_compact
    make trial-route CONFIG=sswd_compact
    make release-check release-check-eco

The clean ``make signoff`` of 572d6eb took 84 minutes and ended
with status 0:

::

    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release_check: PASS build/sswd/synth/sswd.v is release 1.2's (b0f621d2)
    release_check: PASS build/sswd/final/sswd.def is release 1.2's (167ce367)
    gds_digest: PASS the shapes match e9f4f2c2...
    release_check: PASS build/sswd42/synth/sswd.v is release 2.0's (572e428c)
    release_check: PASS build/sswd42/final/sswd.def is release 2.0's (1e3c9c9d)
    gds_digest: PASS the shapes match 87a8cc93...
    release_check: PASS build/sswd-id/final/sswd.def is release 2.1's (4f9d7f4a)
    release_check: PASS build/sswd42-id/final/sswd.def is release 2.1's (575c0c63)
    signoff: 23 of 23 parts passed in 84 min

The sign-off runs took 15, 23, 35, 17 and 33 minutes one at a time, each
beside the other builds' checks and reports; every own check passed on all
five layouts in both modes. ``sswd_compact``'s routed DEF equals the one
that its run record closed (``c2f1b0f6...``).

``sswd_compact``: die 23,387.0 um2 (goal 23,450 um2), 65.6% of the core after
placement and 69.8% after routing; decoder channel usage 31.0% / 25.6% mean
and 56.0% / 46.5% at the 95th percentile (H / V), worst gcell off the macros
75.1%, none over 90%; setup +94.5 ps (func SS), hold +4.9 ps (FF), static IR
1.44% / 1.43%, 60.3 mW at the workload.

Run records: *sswd_compact: outline, trial placements and closure*, *Worst
paths of sswd_compact*, *Exception and crossing counts of sswd_compact*.

Release 4.0
-----------

Release 4.0 adds a sixth layout, ``sswd_lp``: ``sswd_compact`` with the
correlator's datapath behind a clock gate while its output is unused, from
the cycle that loads ``nco_step`` in CEF_WAIT to the re-arm. A chip takes it
in place of ``sswd_compact`` without a change: the outline, macros, pins and
pin order are ``sswd_compact``'s, and the two abstracts compare equal in
outline and pins. ``ID`` reads 0x0004_1540. Its power at the workload is
55.2 mW against ``sswd_compact``'s 60.3 mW and the goal of 56.5 mW in its
locked limits. The specification, chapter *sswd_lp*, gives the gated set,
the enable, the budget and the depth of every store that the control reads.

The release adds:

- ``lp/correlator_gate.patch``, applied by ``make id-source`` after the ID
  patch to a copy of release 3.0's RTL in ``build/id-source/lp``, with
  ``designs/sswd_lp.json`` at revision 0x40. The frozen RTL, release 2.1's
  patches and ``sswd_compact``'s description are unchanged.
- ``make lp-compare``: every bench run on release 3.0's RTL and on
  ``sswd_lp``'s at one revision, the port trace in every cycle and the
  correlator's datapath where its control reads it; ``make
  lp-compare-wrong-gate`` shows it failing on two wrong gates.
- ``make receiver-unit``: the receiver's unit bench on both RTLs, the lane
  metrics of the gated copy compared in the states in which the control
  reads them; ``make proofs-lp``: the surviving mutants proved again on the
  gated RTL.
- Clock-tree fixes of two findings of release 3.0, set only for
  ``sswd_lp``: the slew step splits a net with a copy of its driver, and each
  SRAM's feed aims at its launching registers with 46 ps for its leaf buffer
  (run record *sswd_lp*). ``sswd_compact`` rebuilds byte for byte.
- ``make compare-lef``, ``make gate-check`` and ``make power-gated``: the
  abstract against ``sswd_compact``'s, the clock-gating check at the gates'
  enables, and the power with the correlator and clock network split into
  gated and free parts.
- ``make signoff`` builds the four base layouts in four lanes, compares the
  gated RTL and the abstracts, and runs the six sign-off runs one at a time;
  ``make release-check`` holds ``sswd_compact`` to release 3.0 as well.

Commands::

    make signoff
    make signoff-config CONFIG=sswd_lp
    make lp-compare receiver-unit proofs-lp
    make release-check release-check-eco

The clean ``make signoff`` of 351e97f took 114 minutes and ended with
status 0:

::

    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42-id: 30 passed; not applicable: antenna, rebuilt, levels, faults
    release_check: PASS build/sswd/synth/sswd.v is release 1.2's (b0f621d2)
    release_check: PASS build/sswd/final/sswd.def is release 1.2's (167ce367)
    gds_digest: PASS the shapes match e9f4f2c2...
    release_check: PASS build/sswd42/synth/sswd.v is release 2.0's (572e428c)
    release_check: PASS build/sswd42/final/sswd.def is release 2.0's (1e3c9c9d)
    gds_digest: PASS the shapes match 87a8cc93...
    release_check: PASS build/sswd_compact/synth/sswd.v is release 3.0's (dd0c7e03)
    release_check: PASS build/sswd_compact/final/sswd.def is release 3.0's (c2f1b0f6)
    gds_digest: PASS the shapes match cf941fe3...
    release_check: PASS build/sswd-id/final/sswd.def is release 2.1's (4f9d7f4a)
    release_check: PASS build/sswd42-id/final/sswd.def is release 2.1's (575c0c63)
    signoff: 30 of 30 parts passed in 114 min

The four base builds ran in lanes of four, four, four and three cores, the
six sign-off runs one at a time (17, 42, 24, 53, 35 and 18 minutes from each
part's start, waits for the lock included); the comparison of the gated RTL
(``compare-lp``) and the abstracts (``lef-lp``) passed, and every own check
passed on all six layouts in both modes. ``sswd_lp``'s routed DEF equals the
one that its run record closed (``86f367ae...``).

``sswd_lp``: power at the workload 55.2 mW (goal 56.5 mW; ``sswd_compact``
60.3 mW), the correlator 4.87 mW against 9.46 mW and the clock network 3.62
mW against 3.92 mW; setup +28.0 ps (func SS), hold +7.5 ps (FF), the gates'
enables +330.3 ps setup at SS; clk_dec skew 34.0 ps (``sswd_compact`` 59.7
ps), least write-data hold into a posterior SRAM +20.3 ps (+4.9 ps); static
IR 1.43% / 1.42%; 53,942 cells after synthesis; 3,162 of the 4,655 clk_samp
registers (68%) behind the gates.

Run records: *sswd_lp: the gated correlator, its layouts and the two clock
findings of release 3.0*, *sswd_lp: function checks, surviving mutants and the
receiver unit bench*, *Worst paths of sswd_lp*, *Exception and crossing counts
of sswd_lp*.

CI (``.ci/run`` from a fresh clone of 1174c42 with an empty ``HOME``): 29
checks passed, 0 failed, in 1,485 s, 25 minutes in all, with the four builds
side by side on lanes of four, four, four and three cores; the builds' checks
took 1,374 s, the function checks about 520 to 550 s a build. That is 5
minutes over the 20 minutes aimed at; no check of any build was moved to the
release run.

Release 4.1
-----------

Release 4.1 mends three faults between the APB port and the field unit, which
every build shares (design review, *Release 4.1*), and lays out all four
builds again. A kept log word is discarded when the log window can move, a
core reset no longer rewrites a read that is completing, and the core reset
reaches the pclk side through a synchronizer, so ``rst_n``'s minimum length
rises from 30 ns to 40 ns and ``CONFIG_STATUS.CORE_RESET`` follows it by two
pclk edges after the fall and four after the rise (interface specification,
*Resets*). ``sswd`` and ``sswd42`` now build from the patched copy with the
``ID`` register, as the other two builds do, so no build needs the release
2.1 ECO: ``ID`` reads 0x0004_1522, 0x0008_2A22, 0x0004_1531 and 0x0004_1541.
Every earlier layout has the faults, so a chip takes release 4.1's views of
its build.

The release adds:

- The mends in ``rtl/`` (``sswd_apb_bus``, ``sswd_apb_core``,
  ``sswd_field_log`` and the new ``sswd_reset_seen``), with the ID patch
  rebased on them and the crossing entries' reasons written for them.
- Bench runs ``log_swap`` and ``rst_read`` (``eco/log_read_bench.patch``),
  the runs ``rst_core_40ns`` and ``rst_both_40ns`` with ``rst_n`` at its new
  minimum and a test-mode bench of the reset bypass, both as extra benches of
  each build, and ``make reset-crossing``, which runs the reset runs with a
  check that the core reset on pclk changes only at a pclk edge. Each was
  seen to fail on release 4.0's RTL.
- Clock-tree and ECO changes found on the new layouts (run record *Release
  4.1*): SRAM feeds timed without their leaf buffer, clk_samp delayed ahead
  of its root buffer where its root net cannot take a delay cell, the record
  outputs' hold repaired for 100 fF on ``rec_clk``, the split with a copy of
  the driver for ``sswd42`` and ``sswd_compact`` as well, and the core
  reset's synchronizer on pclk placed among the pclk registers in every build
  but ``sswd``.
- ``make signoff`` with the four builds and 19 parts. The release 2.1 ECO and
  the checks against earlier releases (``make release-check``) leave the
  build and run at 351e97f.

Four clean clones rebuilt the layouts, with their own build folders, the layout
stages on eight threads pinned to lanes of four, four, four and three cores:

- ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 2af62e8 built
  all four builds. ``sswd``'s layout is the release layout: SIGNOFF PASS with
  28 passed and the record not applicable in a recording run, every own check
  passing in both modes (89 minutes of checks on the loaded machine), its
  reports regenerated. ``compare-lp`` passed. ``sswd42`` and ``sswd_lp``
  failed own clock checks there (run record *Release 4.1*, pass 4), and the
  run was stopped before ``sswd_compact``'s sign-off.
- In a clean clone of 556285e, ``make signoff-build``, ``signoff-run
  SIGNOFF_FLAGS=--record``, ``signoff-checks`` and ``signoff-reports`` for
  ``sswd_compact`` and ``sswd_lp``, one sign-off run at a time, then ``make
  compare-lef CONFIG=sswd_lp`` (PASS: 234 and 234 pins, 0 changed).
- The same parts for ``sswd42`` in a clean clone of 43f936a: SIGNOFF PASS,
  28 passed.

Between 2af62e8 and 43f936a only the settings of ``sswd42`` and
``sswd_compact``, the timing tables' script and documents changed, and after
43f936a only records and documents. The release run is a clean ``make
signoff`` of 323737e in a fresh clone with an empty build folder: 19 of 19
parts passed in 82 minutes, and each of the four routed DEFs is byte for byte
the one of the runs above (sha256 ``194babe6...``, ``0f605362...``,
``14bf65d0...``, ``6265ef80...``). Every sign-off run compared its figures
with ``runs/signoff.csv`` and passed the record check::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS sswd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd42: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sswd_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check passed in that run on all four builds, ``compare-lp`` and
``make compare-lef CONFIG=sswd_lp`` too, and the timing tables of ``sswd42``
were written again from its release layout.

Release 4.1's layouts, from that run's sign-off runs and own checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sswd``
     - ``sswd42``
     - ``sswd_compact``
     - ``sswd_lp``
   * - SIGNOFF PASS, checks passed
     - 29
     - 29
     - 29
     - 29
   * - Setup at SS, functional / shift
     - +72.6 ps / +4,512.8 ps
     - +25.1 ps / +4,425.4 ps
     - +16.3 ps / +4,450.4 ps
     - +54.4 ps / +4,399.2 ps
   * - Hold at FF
     - +7.5 ps
     - +7.6 ps
     - +7.5 ps
     - +7.4 ps
   * - Power at the workload
     - 60.4 mW
     - 61.4 mW
     - 60.3 mW
     - 55.4 mW
   * - Static IR, VDD / VSS
     - 1.44 / 0.96%
     - 1.46 / 0.99%
     - 1.44 / 1.43%
     - 1.43 / 1.42%
   * - Insertion at SS, clk_samp / clk_dec / clk_log
     - 331.2 / 353.8 / 358.5 ps
     - 330.7 / 367.3 / 365.1 ps
     - 332.6 / 368.0 / 358.0 ps
     - 329.5 / 373.0 / 354.8 ps
   * - Worst skew in a domain / at a crossing
     - 45.3 / 47.7 ps
     - 33.2 / 36.2 ps
     - 35.3 / 40.3 ps
     - 38.7 / 49.9 ps
   * - Worst clock slew at SS
     - 52.6 ps
     - 49.9 ps
     - 59.5 ps
     - 50.2 ps
   * - Least record port slack, 10 to 100 fF on ``rec_clk``
     - +48.9 ps
     - +35.2 ps
     - +13.8 ps
     - +53.9 ps
   * - Cells after synthesis
     - 54,518
     - 58,578
     - 54,310
     - 54,291

Every build passes its function checks at its own revision: the 12 bench
runs, coverage 99.8% of lines and 99.0% of branches, mutants 90% and 90%
(survivors 7, 9, 11, 91 and 95, as before; mutant 29 caught by the test-mode
bench).

Run record: *Release 4.1: the APB unit's mends and four new layouts*.

Release 4.2
-----------

Release 4.2 lays out ``sswd_compact`` again. On release 4.1's layout one
clock pin, ``clkbuf_leaf_1_u_decoder__13177_/A``, read 61.67 ps at SS on
sign-off's parasitics, over the constraints' 60 ps clock-path limit, where
the flow's extraction read 59.5 ps; sign-off's ``electrical`` check and the
own clock check passed it. Sign-off's SS slews of that layout's clock pins
were at most 1.114 times the flow's. The release changes:

- the own clock check holds every clock pin 12% inside the limit, at
  52.8 ps;
- the ECO stage gives every clock net with loads over 52.8 ps a repeater for
  those loads, placed and routed before the last timing repair
  (specification, *Clock trees, routing and hand-off*, *Clock slew and
  insertion margin*);
- ``sswd_compact``'s revision is 0x32, so ``ID`` reads 0x0004_1532.

On the other three builds the ECO stage finds no load over 52.8 ps, and
their layouts are release 4.1's. ``sswd_compact`` was synthesized again at
the new revision and laid out from its netlist with release 4.1's outline,
pins and settings; its ECO stage gave one load a repeater
(``clkbuf_2_0__f_clk_log_root_split/A``, 57.0 ps before it, 24.9 ps after
it). Its abstract stays equal to ``sswd_lp``'s (``make compare-lef``).

The release run is a clean ``make signoff`` of 16ccbe9 in a fresh clone with
an empty build folder: 19 of 19 parts passed in 135 minutes, each sign-off
run compared its figures with ``runs/signoff.csv`` and passed the record
check, and the routed DEFs of ``sswd``, ``sswd42`` and ``sswd_lp`` are byte
for byte release 4.1's (sha256 ``194babe6...``, ``0f605362...``,
``6265ef80...``; ``sswd_compact`` ``61e6491b...``). Each run passed 28
checks; the lock check was not applicable in that clone, which had no locked
copy to compare with, and ``signoff run --only lock`` in the project's
checkout passed 3 of 3 items for each build. ``sswd_compact``'s figures, release 4.1's and release 4.2's:

.. list-table::
   :header-rows: 1

   * - Figure
     - 4.1
     - 4.2
   * - SIGNOFF PASS, checks passed
     - 29
     - 28 and lock
   * - Setup at SS, functional / shift
     - +16.3 ps / +4,450.4 ps
     - +104.9 ps / +4,460.7 ps
   * - Hold at FF
     - +7.5 ps
     - +7.4 ps
   * - Power at the workload
     - 60.3 mW
     - 60.4 mW
   * - Static IR, VDD / VSS
     - 1.44 / 1.43%
     - 1.44 / 1.43%
   * - Worst clock slew at SS, flow's extraction / sign-off's
     - 59.5 / 61.7 ps
     - 50.5 / 51.1 ps
   * - Insertion at SS, clk_samp / clk_dec / clk_log
     - 332.6 / 368.0 / 358.0 ps
     - 331.1 / 354.4 / 343.5 ps
   * - Worst skew in a domain / at a crossing
     - 35.3 / 40.3 ps
     - 30.1 / 34.0 ps
   * - Least record port slack, 10 to 100 fF on ``rec_clk``
     - +13.8 ps
     - +10.8 ps
   * - Cells after synthesis
     - 54,310
     - 54,327

Every build passes its function checks at its own revision: the 12 bench
runs, coverage 99.8% of lines and 99.0% of branches, mutants 90% and 90%
(survivors 7, 9, 11, 91 and 95, as before; mutant 29 caught by the test-mode
bench).

Run record: *Release 4.2: sswd_compact's clock slew on sign-off's parasitics*.
