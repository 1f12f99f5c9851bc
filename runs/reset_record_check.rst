Record port in core reset: bench check and mutant 20
====================================================

Mutant 20 holds the test input of the clk_dec bypass multiplexer at 1. The run record "Surviving
mutants 11 and 20" shows that in zero-delay simulation it clears the frame fields of ``rec_data`` one
``rec_clk`` edge early when ``rst_n`` falls shortly before a common clock edge. The interface
specification (section Resets, row ``rst_n`` alone) now states what ``rec_data`` shows while ``rst_n``
is low. The top-level testbench checks that statement at every ``rst_n`` fall of every run, and the
mutant check now catches mutant 20 in ``rst_core``.

What the check enforces
-----------------------

The check is ``tb/sswd_tb_reset_record.sv``, part of every run of the bench. At each fall of
``rst_n`` after the first release it takes ``rec_data`` and the time, counts the ``rec_clk`` rising
edges while ``rst_n`` stays low, and judges the port at the falling edge after each of them.

.. list-table::
   :header-rows: 1

   * - ``rec_clk`` edge after the fall
     - Bits 59:55
     - Bits 54:0
   * - first
     - 0
     - value at the fall
   * - second
     - 0
     - value at the fall, when the first edge came 0.9 ns to 1.5 ns after the fall
   * - third and later
     - 0
     - the empty frame

The empty frame is computed by the bench from the frame format in the interface specification:
the descrambled bits of an all-zero codeword (seed 0), its HCS and FCS compared, and SNR, iterations
and parity at 0. It gives 0x000000836bb959, which is also what the reference model's field unit
returns for an all-zero codeword with those three at 0. The bench had no earlier source for it: the
stale-record check after ``rst_n`` rises only compares against the record held before the reset.

A fall at the same instant as a ``rec_clk`` edge, or a low time of fewer than three edges, fails the
run, because the check cannot judge it. Each run prints one line with its counts, and ``rst_core``
and ``rst_both`` fail when none of their falls lies inside the window::

    rst_core   record port in core reset: 15 rst_n falls checked, 4 inside the window of 900 to 1500 ps, 3 with a record that may be on its way, 0 showing it
    rst_both   record port in core reset: 40 rst_n falls checked, 8 inside the window of 900 to 1500 ps, 17 with a record that may be on its way, 6 showing it

The other seven runs have no core reset after the first release and print 0 falls.

A record on its way to the port
-------------------------------

The statement does not hold for the design when a decoded frame is on its way to the port as
``rst_n`` falls. In ``rst_both``, six of the falls that sweep a reset over the cycles from the
codeword's crossing into the field unit to the record's transfer show that frame at the port. With
the statement checked as written, the run fails there::

    84244.483 ns  ERROR rec_data 0071048b05332805: frame fields changed from 00000000836bb959 at rec_clk edge 2 after rst_n fell
    113750.947 ns  ERROR rec_data 0af1048b05332805: sweep flags not 0 at rec_clk edge 1 after rst_n fell
    113750.947 ns  ERROR rec_data 0af1048b05332805: frame fields changed from 00000000836bb959 at rec_clk edge 1 after rst_n fell

The RTL explains it. The record register's clock gate is open in reset, so it loads the record
built from the field unit's frame register at every ``clk_log`` edge, and the frame register loads
from the decoder's codeword registers in the same way. The sweep flags of that record are 0 only
when the frame register took no codeword in the cycle before. So at the first edge the port shows
the frame register's record, whole, and at the second the frame of the codeword registers; these
are the frame at the port only when no newer codeword has reached the field unit.

The check therefore accepts, at those two edges and only after a fall that follows a PPDU's last
sample by less than the 2.0 us record deadline with no record at the port since, a decoded frame
(iterations 1 to 8) in place of the held fields, and its sweep flags at the first edge. The empty
frame, which has 0 iterations, is never accepted there, so mutant 20 is still caught after such a
fall (``rst_core``, script line 29). Every such fall is counted and each edge that uses the
exception prints a note. The row ``rst_n`` alone of the specification now has a sentence for such a
frame, which also names a frame dropped because the port was full. No run resets the core while the
port holds a record and a newer one has been dropped, so that case is not exercised.

Falls inside the window
-----------------------

Fall-to-edge times are those of the first ``rec_clk`` edge after the fall, from ``make bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Script lines
     - Fall to first edge
     - ``rec_data`` at the fall
     - Record on its way
   * - ``rst_core``
     - 15
     - 1.404 ns
     - 0af1048605332805
     - no
   * - ``rst_core``
     - 29
     - 1.404 ns
     - 0ae3006005440809
     - possible, none shown
   * - ``rst_core``
     - 76, 84
     - 1.299 ns, 1.054 ns
     - empty frame
     - no
   * - ``rst_both``
     - 213, 216, 219, 231
     - 1.454 ns
     - empty frame
     - possible, none shown
   * - ``rst_both``
     - 235, 239, 247
     - 1.454 ns
     - empty frame
     - shown at the second edge (247 also at the first)
   * - ``rst_both``
     - 275
     - 1.454 ns
     - 0af1048605332805
     - no

No script had to change. The falls inside the window with a record at the port (``rst_core`` lines
15 and 29, ``rst_both`` line 275) are the ones that tell mutant 20 apart.

Sign-off result
---------------

``signoff run signoff/sswd.toml --only design,bench,coverage,mutants`` on five cores, 5 min 17 s::

    PASS  design       14 of 14 items passed, 27 s
    PASS  bench        13 of 13 items passed, 51 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  mutants      2 of 2 items passed, 315 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Whole sign-off that passed
     - With the check
   * - Lines / branches covered
     - 99.6% / 98.9%
     - 99.6% / 98.9%
   * - Mutants caught, all
     - 86.7% (26 of 30)
     - 90.0% (27 of 30)
   * - Mutants caught, control
     - 90.0% (18 of 20)
     - 90.0% (18 of 20)
   * - Mutant 20
     - survived
     - caught, ``test=rst_core``

The same 51 mutants were drawn, and no other verdict changed: survivors 7, 9, 11, 91 and 95 remain,
and 99 is still proved equivalent. With the check the nine runs of ``make bench`` took 8.4 s and
12.8 s in two repeats, against 13.8 s before.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - Mutant 20, bench built on ``formal/mutate.py``'s mutated design
     - ``rst_core`` fails at lines 15 and 29 (``rec_data 00000000836bb959: frame fields changed from
       0af1048605332805 at rec_clk edge 2 after rst_n fell``), ``rst_both`` at line 275; the
       mutant check catches it in ``rst_core``
   * - Window widened to 0 to 3.408 ns in a copy of the check
     - ``rst_core`` fails at line 52 (fall 2.034 ns before the edge), ``rst_both`` at five falls
       2.306 ns and 3.158 ns before it
   * - Scrambler preset off by one bit in a copy of the empty-frame function (000000ec52c3f8)
     - both runs fail from the third edge of every fall
   * - The statement as written, without the exception for a record on its way
     - ``rst_both`` fails at the six falls above; ``rst_core`` passes

The copies were built in the build folder and are not kept. The 42-lane bench (``make lanes42``)
passes with the check.

Not checked
-----------

- A fall while the port holds a record that ``rec_ready`` has not taken, with newer records dropped,
  is not in any run. The frame register then holds a dropped frame, which the RTL would show at the
  first edge.
- The check runs on the RTL in zero-delay simulation. The 0.9 ns to 1.5 ns window rests on the
  reset's assertion delay in the layout, which this bench does not see.
- The exception for a record on its way rests on the bench's reading of the RTL, not on the
  specification.
