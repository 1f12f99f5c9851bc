Decoder
=======

The decoder (``u_decoder``, module ``sswd_decoder``, clk_dec) takes the 256 soft bits of each
codeword from the despreader, decodes the shortened rate-3/4 control-mode LDPC code of IEEE
802.11ad-2012 (21.6.3.2.3) with layered offset min-sum, and hands the 88 information bits to the
field unit. One base block (42 rows by 42 columns of the parity check matrix) is processed in
each clk_dec cycle by 42 lanes. Channel and posterior values live in six 64x64 two-port macros,
and the compressed check messages in four 32x46 two-port macros.

Code and bit order
------------------

The parity check matrix has 4 layers of 16 block columns with Z = 42 and 56 non-null blocks
(13, 14, 14 and 15 a layer). Bit k of the 672-bit codeword is lane k mod 42 of block column
k / 42. Columns 0 to 11 carry information and columns 12 to 15 parity. A short SSW codeword
carries 88 information bits (bits 0 to 87). Bits 88 to 503 are shortening zeros that are not
sent, so the 256 received soft bits are codeword bits 0 to 87 followed by bits 504 to 671. The
model's ``ldpc_code.encode`` and ``ldpc_code.syndrome_ok`` define the code for verification.

Arithmetic
----------

Every value below is an integer, and the model (``model/decoder.py``) follows it bit for bit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Rule
   * - Channel value
     - 9-bit two's complement
     - The 6-bit soft bit, sign-extended. A shortened bit is loaded as +128.
   * - Posterior P
     - 9-bit two's complement
     - Saturates at -256 and +255.
   * - Check message R
     - sign and 5-bit magnitude
     - Zero in the first iteration. Magnitude at most 30.
   * - Variable message Q
     - 9-bit two's complement
     - Q = sat(P - R_old), held in the layer buffer.
   * - Check input magnitude
     - 5 bits
     - min(\|Q\|, 31).
   * - New message
     - sign and 5-bit magnitude
     - Magnitude max(m - 1, 0), where m is the smallest input magnitude of the other blocks
       of the row, sign the product of their signs.
   * - New posterior
     - 9-bit two's complement
     - P = sat(Q + R_new).
   * - Hard decision
     - 1 bit
     - 1 when P is negative, so a posterior of 0 decides 0.

A positive value means that bit 0 is more likely, as for the soft bits. An offset of one is used
rather than a normalization because it costs only a saturating decrement of the two stored
minima, once a layer, where a normalization would need a multiplier in every lane.

Each check row keeps the smallest magnitude (min1), the second smallest (min2), the block
position of the smallest (index, 0 to 14), the product of the input signs and the 15 input signs.
Minima are updated with strict comparisons in block order, min2 starts at 31, and a block gets
min2 when it is the index and min1 otherwise. Ties therefore give every block the same magnitude,
and the result does not depend on the column order. Offset and floor are applied when the layer
ends, so the stored minima are already message magnitudes.

A shortened bit starts at +128 and takes part in at most four checks, so its posterior stays
between +8 and +248 and never saturates. Every Q it sends is at least +128 - 3 x 30 = +38, so its
check input is always +31 and it never lowers a minimum.

Decoding schedule
-----------------

The layers are processed in the order 0, 1, 2, 3. Within a layer the blocks are read in this
column order:

.. list-table::
   :header-rows: 1

   * - Layer
     - Column order
     - Blocks
   * - 0
     - 0 1 2 3 4 5 6 7 8 10 11 9 12
     - 13
   * - 1
     - 0 1 2 3 4 5 6 7 8 10 11 9 12 13
     - 14
   * - 2
     - 0 1 2 3 4 5 6 7 8 10 11 9 14 13
     - 14
   * - 3
     - 0 1 2 3 4 5 6 7 8 10 11 15 12 13 14
     - 15

The eleven columns that every layer contains come first, in the same order in every layer, and
each layer's own columns follow. A layer is read one block a cycle. Its new posteriors are
written back in the same order, the first four cycles after its last read. The next layer starts
two cycles after the last read of the previous one. The first block that the next layer reads is
then the block that the previous layer writes first, and its posterior arrives through the write
data register in the cycle in which the SRAM read data is used (the bypass). Columns that the
previous layer does not touch were written earlier and are read from the SRAM.

Posteriors are stored in the cyclic shift of the layer that wrote them last, so the read path
needs one shifter, which rotates by the difference between the new layer's shift and the stored
one (the channel values are stored unshifted). No shifter is needed on the write path.

The read path is registered at every step: the schedule entry is looked up two cycles before its
read, the old check messages of the 42 rows are expanded into a per-lane register one cycle before
the subtraction, and the SRAM read data passes only the bypass multiplexer, the shifter and the
saturating subtraction before the layer buffer. The bypass is selected by comparing the read
address with the address that the write data register will hold, one cycle early.

.. list-table::
   :header-rows: 1

   * - Figure (42 lanes)
     - Cycles
   * - Blocks an iteration
     - 56
   * - Turnaround an iteration (4 layers x 2)
     - 8
   * - Iteration
     - 64
   * - Last soft bit to first read
     - 5
   * - Last read of a layer to its first write
     - 4
   * - Last write of the final iteration to ``cw_valid_xl``
     - 4 or 5
   * - Decode time at 8 iterations (worst)
     - 537

The specification's budget is 560 cycles at eight iterations (448 block cycles, at most 96 of
turnaround and at most 16 for loading and output). The decode time is counted from the cycle in
which the last soft bit is on ``sb_soft_xd`` to the first cycle in which ``cw_valid_xl`` is high,
for a decoder that is idle when the last soft bit arrives. It is W + 9 or W + 10 cycles, where W is
the cycle of the final iteration's last write counted from the first read. W is
64 x (iterations - 1) + 79 at 42 lanes. The extra cycle is taken when the result waits for a
dec_phase 0 cycle. The model's ``decode_cycles`` gives the figure for both phases.

Stopping rule
-------------

While the final writes of an iteration are made (layer 3 for every column except column 9, layer
2 for column 9), their hard decisions are rotated into each layer's frame and accumulated into
168 syndrome bits. In the cycle after the iteration's last write the syndrome is tested. When all
168 checks hold, or when the iteration cap is reached, the decoder stops. ``cw_parity_ok_xl``
is therefore exact for the 88 bits that are output, and ``cw_iterations_xl`` is the number of
iterations run (1 to 8). The cap is taken from ``cfg_iter_cap`` at ``sb_first_xd``. The decoder
takes 0 as 1 and a value above the build's highest cap (8 at 42 lanes, 4 at 21) as that cap, while
``ITER_CAP`` reads back the value written.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Word
     - Address
   * - Posterior and channel values
     - 6 x 64x64 side by side, macro i holds lanes 7i to 7i + 6
     - 42 lanes x 9 bits (378 of 384)
     - slot (2 bits), column (4 bits)
   * - Check messages
     - 4 x 32x46 side by side
     - 6 rows x 30 bits (180 of 184)
     - layer (2 bits), row group (0 to 6)

A check-message row holds min1 (bits 4:0), min2 (9:5), index (13:10), sign product (14) and the
input signs of block positions 0 to 14 (29:15). Row group g holds rows 6g to 6g + 5, row 6g + i
in bits 30i + 29 to 30i. Storing the sign product saves the 15 exclusive-ORs a row that storing
message signs would cost. The messages of a layer are read into the prefetch register one row
group a cycle, in the nine to three cycles before the layer starts, and are moved into the
current-message register in the cycle before its first read. The new messages of a layer are
written from the snapshot register, one row group a cycle, in the first seven cycles of the
layer's writes. In the first iteration the old messages are taken as zero. The store is still read
then, and the words are discarded, which costs only power.

The layer buffer keeps Q of each block from its read to its write. It is a delay line of 16
stages of 378 bits that shifts in every cycle of a run, tapped at stage 13, 14 or 15 by layer,
behind one clock gate.

Column collector and slots
--------------------------

The soft bit port is registered before any other use. Clock gate enables are then never computed
from a crossing register in the cycle in which it loads, which keeps the gated and the ungated
registers of the collector in step in simulation as well.

A slot is the 16 column words of one codeword. There are four slots, used in turn. The collector
assembles 42 soft bits into its shift register and copies a completed column into its hold
register, which it writes to the filling slot in the first cycle that the decoder leaves the
write port free. It then still has 42 soft bits of time before the next column completes. The
columns arrive as 0, 1, 12, 13, 14 and 15, because the four soft bits of column 2 come between
columns 1 and 12 and are kept in a register of their own. The nine wholly shortened columns (3 to
11) and then column 2 (its four soft bits and 38 shortened lanes) are written with +128 in the
shortened lanes, in free cycles while the codeword arrives.

At 42 lanes the decoder never holds the write port for more than 28 cycles in a row, so soft
bits may arrive in every cycle. At 21 lanes a column takes two writes and the longest busy run is
56 cycles, so soft bits must be at least two cycles apart. A fill of 256 soft bits always leaves
enough free cycles for the shortened columns, which are therefore written before the last soft
bit.

.. list-table::
   :header-rows: 1

   * - Event
     - Action
   * - ``sb_first_xd`` with a free slot
     - The next slot in turn starts filling and the iteration cap is taken.
   * - ``sb_first_xd`` with no free slot
     - The codeword is dropped, its soft bits are ignored, and ``cw_dropped_xl`` is high for
       one clk_log cycle.
   * - ``sb_first_xd`` while filling
     - The partial codeword is discarded and the same slot fills again.
   * - ``sb_abort_xd``
     - The partial codeword is discarded and the slot stays free.
   * - ``sb_last_xd``
     - The codeword is queued with ``sb_snr_xd``. Its decode starts when the decoder is idle
       and the previous result has reached the output registers.

A slot is free again when its decode ends, because the output bits are taken from the final
writes and no slot is read out. All four slots are full only when codewords arrive faster than
one per decode, which the soft bit rate of the despreader excludes.

Outputs
-------

The output registers (``cw_*_xl``) load only at a clk_dec edge that ends a cycle with
dec_phase = 0, the edge between two clk_log edges, so each value is stable across the one clk_log
edge that takes it. ``cw_valid_xl`` and ``cw_dropped_xl`` are
high for exactly that cycle. ``cw_bits_xl``, ``cw_snr_xl``, ``cw_iterations_xl`` and
``cw_parity_ok_xl`` hold their values until the next codeword. A new decode does not start
until the previous result is in the output registers.

A reset (``rst``) frees every slot, stops a decode and clears the outputs. Every register of the
unit is reset synchronously or is qualified by one that is, so one clk_dec cycle of reset is
enough. Soft bits are ignored while it is asserted, and a soft bit in the first cycle after it
is taken normally. Clock gates are open during reset.

21 lanes
--------

With ``LANES`` = 21 a block takes two cycles. Lane a of half h holds row 2a + h, so the cyclic
shift of a block maps each output half to exactly one stored half, with a rotation modulo 21. A
posterior word holds 21 values (189 bits, 3 macros wide) and the store is two macros deep:
macros 0 to 2 hold half 0 and macros 3 to 5 half 1, each at address slot (2 bits), column (4
bits). The turnaround is 3, 3, 3 and 4 cycles after layers 0 to 3 (125 cycles an iteration), a
second bypass register covers a write in the read address cycle, and the iteration cap is
clamped to 4. W is 125 x (iterations - 1) + 153, so the decode time at 4 iterations is at most
538 cycles.

The sswd42 build
----------------

The derivative ``sswd42`` builds the decoder with 42 lanes and the full cap of
8. ``ITER_CAP`` resets to 8, and the decoder takes 0 as 1 and any value above
8 as 8. The schedule is the one above, so the decode time at 8 iterations is
W + 9 or W + 10 with W = 64 x 7 + 79 = 527.

.. list-table::
   :header-rows: 1

   * - Figure (sswd42)
     - Plan
     - Measured
     - Measured by
   * - Highest iteration cap
     - 8
     - 8; written caps of 5, 12 and 0 give 5, 8 and 1 iterations
     - top-level testbench, run ``config``
   * - Decode time at 8 iterations, worst
     - 537 cycles
     - 537 cycles (536 when the result needs no dec_phase wait)
     - decoder unit testbench at 42 lanes
   * - Longest decode of the workload's codewords at the cap
     - at most 560 cycles
     - 538 cycles, 5 of the 12 codewords at 8 iterations
     - top-level testbench, run ``workload``

The top-level figure is derived from the record latency with the largest
receiver and field unit latencies that the specification allows, so it can
read one cycle above the decoder's own time. 537 cycles also shows that the
layer loop has no register beyond the schedule above. One more register would
add a cycle to each of the 32 layer turnarounds of 8 iterations, 569 cycles
against the 560-cycle bound.

Timing and size
---------------

The unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C) with 5% derate on cells and
wires, 10% on the macros, and 68 ps of setup uncertainty (the clock's 50 ps and 18 ps for the scan
flip-flops that are swapped in later). These figures are estimates before placement, on
typical-only macro views.

.. list-table::
   :header-rows: 1

   * - Figure
     - 42 lanes
     - 21 lanes
   * - Cells (registers)
     - 37,700 (12,908)
     - 33,100 (12,594)
   * - Period met in synthesis
     - 1,534 ps (90% of 1,704)
     - 1,534 ps by the layout estimate, with the write path 33 ps short in the path report
   * - Latest path at 1,534 ps
     - bypass select, shifter and subtraction into the layer buffer
     - write step counter, buffer tap and addition into the write data register

About 11,000 of the cells are the inverters that the kit's flip-flop, whose only output is
inverted, needs to keep every register in its source polarity. The layer buffer alone holds
6,048 of the registers.
