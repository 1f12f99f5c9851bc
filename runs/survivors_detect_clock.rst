Surviving mutants 11 and 20: detection compare and clock bypass
===============================================================

The mutant check of the whole sign-off that passed drew 30 mutants, and four survived the bench.
This record covers two of them. Mutant 11 is proved equivalent. Mutant 20 keeps every rising clock edge
in hardware, but a zero-delay simulation tells it apart at ``rec_data`` during a core reset, so a bench
check can catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change, as the mutant check gives it
     - Before
     - After
   * - 11
     - ``rtl/sswd_correlator_detect.v:73``: ``u_correlator.u_detect.theta[4]`` inverted in
       ``{2'b0, lane_metric, 9'd0} > theta`` (``$gt``, pin B, bit 4 of 28)
     - survived, the check's own proof undecided
     - proved equivalent to the detection unit for every input sequence
   * - 20
     - ``rtl/sswd_clock_mux.v:17``: ``u_clocks.u_dec_mux.test_mode`` stuck at 1 at pin B2 of
       ``u_clocks.u_dec_mux.u_mux``
     - survived
     - same rising edges proved; told apart at ``rec_data`` inside a core reset in the runs
       ``rst_core`` and ``rst_both``, which check nothing there yet

The mutated copies are written by ``formal/mutate.py`` from the RTL and the mutant's text in
``formal/survivors.txt``. ``make proofs`` runs the four checks below and fails unless each one passes.
``make mutant-pair MUTANT=N`` builds the bench around the original and the mutant side by side and
fails when any run tells them apart at a port.

Mutant 11
---------

The left side of the compare has nine zero low bits. When its upper 19 bits equal those of
``theta``, it is not greater whatever ``theta[8:0]`` holds, so ``theta[4]`` never decides
``above``. The proof is an EQY run on ``sswd_correlator_detect`` against its mutated copy, with
registers and ports matched by name and each partition proved by SymbiYosys on smtbmc with z3 (the
compare is a subtraction). Matched registers make this a proof for every input sequence from any
common state. The per-lane wires are left unmatched, which cuts the partitions from 391 to 196 and
the time from 138 s to about 75 s::

    EQY 10:07:50 [detect] Successfully proved designs equivalent
    EQY 10:07:50 [detect] DONE (PASS, rc=0)

The unit has one instance, so the block cannot tell the mutant apart either. The side-by-side bench
agrees: all nine runs gave 0 mismatches.

Mutant 20
---------

With ``test_mode`` at 1 both multiplexers pass ``clk_samp``. With ``test_mode`` at 0 the mutated
``clk_dec`` is ``divide_by_2 | clk_samp``, which rises at the same ``clk_samp`` edges and stays high
for three ``clk_samp`` half periods of four. The following was proved with SymbiYosys (multiclock, smtbmc
with z3, k-induction) in a model where every input may change at each global step, ``test_mode``
holds its value, and both sides start from the same arbitrary state:

- ``clk_samp`` tree, ``clk_log``, ``samp_phase`` and ``dec_phase`` are equal, and ``clk_dec`` rises at
  the same steps on both sides.
- A kit clock gate on each ``clk_dec`` (the RTL wrapper around ``ICGx1``, whose latch follows the
  kit's state table) gives its rising edges at the same steps, for any enable and ``scan_en``, so the
  registers behind it, a register on ``clk_dec`` and a reset synchronizer on ``clk_dec`` hold equal
  values.
- ``clk_dec`` rises exactly at the ``clk_samp`` edges that end a cycle with ``samp_phase[0]`` = 1,
  ``clk_log`` exactly at those that end phase 3, ``samp_phase[1] ^ samp_phase[0]`` does not change at
  a ``clk_dec`` edge, and ``dec_phase`` is 1 before every ``clk_log`` edge.

Five cover points (gated edges in both modes, a reset, loaded registers) are reached, so the
assumptions leave real traces. ``formal/clock_structure.py`` backs the rest. Every sink of ``clk_dec``
is a rising-edge flip-flop, a rising-edge memory write, a kit clock gate or a macro clock pin, and the
three macro models act on rising edges of their clock pins only. Nothing uses ``clk_dec`` as data.

.. list-table::
   :header-rows: 1

   * - ``clk_dec`` sinks
     - RTL as Yosys reads it
     - Synthesized netlist
   * - rising-edge flip-flops, ungated / behind a gate
     - 221 / 851
     - 787 / 11,806
   * - rising-edge memory writes, ungated / behind a gate
     - 10 / 161
     - none (mapped to flip-flops)
   * - clock gates
     - 47
     - 47
   * - macro clock pins (``wclk`` and ``rclk`` of 10 macros)
     - 20
     - 20
   * - anything else
     - 0
     - 0

The same script lists the crossing sources. The only ``clk_samp`` registers read by ``clk_dec`` logic
are the six ``sb_*_xd`` registers and ``samp_phase`` (through ``dec_phase``), and the only ``clk_dec``
registers read by ``clk_log`` logic are the six ``cw_*_xl`` registers. Two more proofs show that the
``sb_*_xd`` registers change only at edges that end a cycle with ``samp_phase[0]`` = 0 or while
``rst`` is high, and the ``cw_*_xl`` registers only at edges that end a cycle with ``dec_phase`` = 0 or
while ``rst`` is high (the decoder's sub-units are cut points there).

In hardware, then, the mutant changes nothing while ``test_mode`` is static. A zero-delay simulation
orders things differently. The original ``clk_dec`` rises after the divider flip-flop updates, in the
same step as ``clk_log``. The mutated one rises with ``clk_samp``, before ``clk_log``, so at a common
edge the ``clk_log`` registers see the ``clk_dec`` registers already updated. The phase rule keeps the
``cw_*_xl`` registers still at those edges, except at the first ``clk_dec`` edge after ``rst_n``
falls, which clears them whatever ``dec_phase`` is. When that edge is a ``clk_log`` edge, the frame
registers of the field unit, whose gate is open in reset, take the cleared codeword in the mutant and
the old one in the original. The side-by-side bench shows it::

    rst_core       8 mismatches  PAIR at 11410.837 ns: rec_data original 0071048605332805 mutant 00000000836bb959, rst_n 0 presetn 1
    rst_both      24 mismatches  PAIR at 84243.205 ns: rec_data original 0071048b05332805 mutant 00000000836bb959, rst_n 0 presetn 0
    mutant-pair: mutant 20 told apart in 2 runs

The other seven runs gave 0 mismatches. In ``rst_core``, ``rst_n`` falls at 11405.599 ns (script line
15), 1.404 ns before a ``rec_clk`` rising edge, after a record that was taken at 10207.387 ns with
``rec_data`` 0af1048605332805. The run at script line 29 repeats it.

.. list-table::
   :header-rows: 1

   * - ``rec_clk`` edge after ``rst_n`` falls
     - Original (and hardware)
     - Mutant
   * - first, 11407.003 ns
     - 0071048605332805
     - 0071048605332805
   * - second, 11410.411 ns
     - 0071048605332805
     - 00000000836bb959
   * - third, 11413.819 ns
     - 00000000836bb959
     - 00000000836bb959

Bits 59:55 (sweep flags) clear at the first edge on both sides. Bits 54:0 keep the last record's
frame fields through the second edge in the original, and show the empty frame one edge early in the
mutant. A bench check that catches the mutant follows from this: after a record has been taken,
let ``rst_n`` fall strictly inside the two ``clk_samp`` periods (1.704 ns) before a ``rec_clk`` rising edge,
hold it for 30 ns, and expect ``rec_data[54:0]`` after the second ``rec_clk`` edge to equal the last
record's. When ``rst_n`` falls earlier in the ``clk_log`` cycle, the empty frame already shows at the
second edge on both sides. The interface specification says nothing of ``rec_data`` while ``rst_n``
is low, so that statement has to enter the specification before the bench may check it.

A change of ``test_mode`` while the clocks run also tells the two apart. A cover run finds two
traces. ``test_mode`` rising while ``clk_samp`` is high after an edge between ``clk_dec`` edges gives
the original an extra ``clk_dec`` rising edge, and ``test_mode`` falling in the same step as
``clk_samp`` rises gives the mutant one. The interface holds ``test_mode`` static in each mode, so no
run is proposed for these.

Checks seen to fail
-------------------

``make proofs SURVIVORS=formal/changing.txt`` runs the same proofs on two mutants that change the
units (``theta[9]`` inverted in the same compare, and ``test_mode_n`` stuck at 1 at pin A2 of the
same multiplexer). It failed as it must::

    EQY 10:09:39 [detect] DONE (FAIL, rc=2)
    SBY 10:09:41 [clocks_equal] DONE (FAIL, rc=2)
    proofs: FAIL, proof-detect proof-clocks

The crossing proofs failed on a copy of their wrappers with the phase condition inverted, and the
structure check failed on a copy of the RTL with one decoder ``always`` block on the falling edge
(``4 ungated: $dff pin CLK, flop fall (not allowed on clk_dec)``). Both copies were made by hand in the
build folder and are not kept.

Run time
--------

On two cores, ``make proofs`` took 1 min 55 s: ``proof-detect`` 77 s, ``proof-clocks`` 3 s,
``proof-crossing`` 2 s and ``clock-structure`` 33 s. ``make mutant-pair`` takes about 47 s for the
build and the nine runs.

Both lane counts
----------------

The derivative sswd42 sets ``LANES`` to 42. The detection unit (mutant 11,
numbered 12 in sswd42's draw), the clock unit and the despreader take no lane
count and read no define, so ``proof-detect``, ``proof-clocks`` and the
despreader task of ``proof-crossing`` hold for both builds as they are. The
decoder takes the lane count, and two checks now run at both:

- ``proof-crossing`` proves the decoder's phase rule at 21 and 42 lanes
  (tasks ``decoder21`` and ``decoder42``, before one task ``decoder`` at 21).
  Both pass by k-induction in about 2 s.
- ``clock-structure`` reads each build's RTL with the defines of its design
  description, and its own synthesized netlist (``build/sswd/synth/sswd.v``
  and ``build/sswd42/synth/sswd.v``). Before, it read the RTL without
  defines and the netlist of ``CONFIG``, so with ``CONFIG=sswd42`` it set the
  21-lane RTL against the 42-lane netlist. Both builds pass, and the crossing
  sources are the same 7 ``clk_samp`` and 6 ``clk_dec`` registers.

.. list-table::
   :header-rows: 1

   * - ``clk_dec`` sinks at 42 lanes
     - RTL as Yosys reads it
     - Synthesized netlist
   * - rising-edge flip-flops, ungated / behind a gate
     - 260 / 849
     - 913 / 11,994
   * - rising-edge memory writes, ungated / behind a gate
     - 10 / 146
     - none (mapped to flip-flops)
   * - clock gates
     - 30
     - 30
   * - macro clock pins (``wclk`` and ``rclk`` of 10 macros)
     - 20
     - 20
   * - anything else
     - 0
     - 0

The 42-lane decoder has 17 clock gates fewer than the 21-lane one, since its
rows have one half, with one row gate and 15 sign gates instead of two and 30.

Both checks were seen to fail at 42 lanes. The crossing wrapper with the phase
condition inverted failed ``decoder21`` and ``decoder42`` at step 1. A copy of
the RTL with the first register block of ``sswd_decoder_datapath`` on the
falling edge failed the structure check of sswd42 (``2 ungated: $dff pin CLK,
flop fall (not allowed on clk_dec)``). Both copies were made in the build
folder and are not kept.

The structure check walked every fan-in cell again for each of its output
bits, which took 73 s at 42 lanes. It now expands each cell once, and gives
the same reports for both builds in 24 s (sswd) and 32 s (sswd42). ``make
proofs`` took 117 s with both builds, against 83 s with the 21-lane build
alone; ``proof-detect`` varied from 32 s to 57 s between these runs.

Not checked
-----------

- The clock proof uses one instance of each kind of sink. That every ``clk_dec`` sink is of these
  kinds rests on the structure report, not on a proof of the whole block.
- The crossing proofs show the phase rule for the registers that the structure report lists, with the
  decoder's sub-units as free inputs. The ``pclk`` crossings are outside this record.
- The side-by-side bench starts both designs from zeros and drops the random start of ``rst_both``,
  because a random start gives each side its own divider phase.
- Outside reset the zero-delay order changes nothing, by the phase rule. Inside reset a one-cycle
  difference also reaches ``u_decoder.soft_value`` when a reset clears the ``sb_*_xd`` registers at a
  ``clk_dec`` edge. No port difference from it was seen in the nine runs, and none was proved absent.
