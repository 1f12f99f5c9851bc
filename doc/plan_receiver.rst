Receiver
========

The receiver finds short SSW PPDUs in the sample stream and turns each one into 256 soft bits for
the decoder. It is three units on clk_samp: the front end (``u_frontend``) registers the samples and
removes the carrier offset, the correlator (``u_correlator``) detects the STF and times the frame, and
the despreader (``u_despreader``) despreads the header and data and hands the soft bits across to
clk_dec. A short SSW PPDU is a control-mode PPDU (IEEE 802.11ad-2012, 21.4): an STF of 48 Gb128
followed by -Gb128 and -Ga128, a CEF of 1152 chips, and 256 differentially encoded bits each spread
by Ga32, all rotated by pi/2 from chip to chip. The Golay sequences are those of IEEE 802.11ad-2012,
21.11, and the model in ``model/golay.py`` generates them from the standard's delay and weight
vectors.

The model ``model/receiver.py`` is exact to the bit and to the cycle for every register named here,
so where this section and the model could be read two ways, the model decides.

Conventions
-----------

Cycle ``c`` is the clk_samp cycle whose ending edge samples the ports. Each cycle carries three
samples, lane 0 the earliest, so sample ``t = 3c + l`` sits in lane ``l``. There are two samples a
chip, and the receiver does not know the chip phase until it has found the STF. All values are two's
complement unless called unsigned. A right shift of a signed value is arithmetic (it rounds towards
minus infinity). "round(v, n)" means ``(v + 2^(n-1)) >> n`` for n > 0, and round(v, 0) = v.

Signals among the three units
-----------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Width
     - Meaning
   * - ``fe_valid``
     - front end, correlator and despreader
     - 1
     - The three samples of this cycle came from a cycle with ``samp_valid`` = 1
   * - ``fe_i``, ``fe_q``
     - front end, correlator and despreader
     - 21, 21
     - Derotated samples, 7 bits a lane, lane ``l`` in bits ``7l+6:7l``, zero when ``fe_valid`` = 0
   * - ``nco_step``
     - correlator, front end
     - 8
     - Phase step a sample, in units of 2 pi / 65536
   * - ``ds_start``, ``ds_lane``
     - correlator, despreader
     - 1, 2
     - First sample of the CEF's last 32 chips is in lane ``ds_lane`` of the front-end output this cycle
   * - ``ds_done``
     - despreader, correlator
     - 1
     - The frame has ended, normally or by abort

Front end
---------

The ports are registered first (``samp_valid``, ``samp_i``, ``samp_q``). A numerically controlled
oscillator then gives every sample a 16-bit phase ``P`` (a full turn is 65536), and the sample is
multiplied by ``exp(-j 2 pi P / 65536)``.

The phase advances by ``nco_step`` a sample, so by ``3 nco_step`` a cycle. The 16-bit accumulator is
split into two 8-bit halves with a registered carry between them, and the high half is used one cycle
after the low half, which makes the sum exact. Lane 0 takes the accumulator's phase, and lanes 1 and
2 add ``nco_step`` and ``2 nco_step`` to it, again split into two 8-bit halves. The step the lanes use
is the one that advances the accumulator in the same cycle, so the phase is continuous across the
lanes and cycles. Only the top six bits of each lane phase are used. The upper two bits select a
quarter turn ``k`` and the lower four bits ``f`` index a table of ``round(64 cos(2 pi f / 64))`` and
``round(64 sin(2 pi f / 64))``:

.. list-table::
   :header-rows: 1

   * - f
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - cos
     - 64
     - 64
     - 63
     - 61
     - 59
     - 56
     - 53
     - 49
     - 45
     - 41
     - 36
     - 30
     - 24
     - 19
     - 12
     - 6
   * - sin
     - 0
     - 6
     - 12
     - 19
     - 24
     - 30
     - 36
     - 41
     - 45
     - 49
     - 53
     - 56
     - 59
     - 61
     - 63
     - 64

With the 6-bit input ``(I, Q)`` the derotated sample is ``re = round(I cos + Q sin, 6)`` and
``im = round(Q cos - I sin, 6)``, and it is then multiplied by ``(-j)^k``. The result lies in -45..45
and is carried in 7 bits. The partial products (of the table value's low four and high three bits),
the products and the sums have a pipeline stage each. An invalid cycle
leaves the front end as zero samples with ``fe_valid`` = 0, so the correlator sees a gap as silence.

The front end's output is 7 cycles after the ports: samples taken at the end of cycle ``c`` leave the
front end in cycle ``c + 7``. A value of ``nco_step`` that first appears in cycle ``c`` sets the lane
phases of the samples taken at the end of cycle ``c + 2`` and later. ``nco_step`` is 0 after reset and after every re-arm, so the search runs without
correction. The accumulator is 0 after reset, and a re-arm keeps its phase.

Golay correlator
----------------

The correlator computes the Ga128 and Gb128 correlations at every sample, which covers both chip
phases. It is the standard's recursion run as a filter with the delays doubled, because there are two
samples a chip. Stage ``k`` forms, for each sample ``t``,

``a_k(t) = W_k a_(k-1)(t) + j^(D_k) b_(k-1)(t - 2 D_k)`` and
``b_k(t) = W_k a_(k-1)(t) - j^(D_k) b_(k-1)(t - 2 D_k)``,

with ``a_0 = b_0`` the front-end sample. ``a_7`` is the Ga128 correlation and ``b_7`` the Gb128
correlation of the 128 samples at one chip phase ending at ``t``. The factor ``j^(D_k)`` undoes the
pi/2 rotation, since a chip delay of ``D_k`` turns the rotated sequence by ``j^(D_k)``. It is a swap
and a negation in stage 1, a negation in stage 3 and nothing in the others. The peak phase then
carries a factor ``j^(-m)`` of the chip index, which is the same for peaks 128 chips apart, so it
does not disturb the carrier estimate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay (chips, samples)
     - W
     - Rotation
     - Input bits
     - Output bits
     - Delay held in
   * - 1
     - 1, 2
     - -1
     - j
     - 7
     - 8
     - flip-flops
   * - 2
     - 8, 16
     - -1
     - 1
     - 8
     - 9
     - flip-flops
   * - 3
     - 2, 4
     - -1
     - -1
     - 9
     - 10
     - flip-flops
   * - 4
     - 4, 8
     - -1
     - 1
     - 10
     - 11
     - flip-flops
   * - 5
     - 16, 32
     - +1
     - 1
     - 11
     - 12
     - flip-flops
   * - 6
     - 32, 64
     - -1
     - 1
     - 7
     - 8
     - 22 words of the 32x46 memory
   * - 7
     - 64, 128
     - -1
     - 1
     - 8
     - 9
     - 43 words of the 64x64 memory

Ahead of stage 6 both outputs of stage 5 (-1440..1440) are rounded to 7 bits with ``round(v, 4)``
and saturated to -63..63. Saturation needs a 32-chip partial correlation above 1008, which only a
coherent signal near the converter's full scale reaches, and the shift of 4 rather than 5 keeps the
rounding noise small against the noise of a weak input, which keeps the false-alarm rate of the
normalized threshold close to that of an exact correlator. Stage 6 stores its delayed branch, three
complex 7-bit values (42 bits), in one word of the 32x46 memory each cycle. Its output, -126..126,
needs no rounding ahead of stage 7, which stores three complex 8-bit values (48 bits, upper 16 bits
zero) in the 64x64 memory. Each memory is a circular buffer written every cycle at one address and
read every cycle two addresses ahead. Its output is registered once before the stage's adders, so
that the macro's clock-to-output time has a cycle of its own, and the word that reaches the adders is
22 (or 43) cycles old. A delay of ``3q + r`` samples takes some lanes from the word
of ``q`` cycles ago and the others from the word before it, which is kept in a register. The direct
branch of each memory stage is delayed one cycle to line up with the read. The Gb128 peak of a clean
STF is ``|b_7| = 8 A`` for a sample magnitude ``A`` below saturation.

Detection
---------

The detection metric is ``M(t) = |b_7(t)|^2``, an unsigned 17-bit value. It is normalized by the
signal energy. The front-end samples' energy ``|x|^2`` is summed over blocks of 64 cycles, and
``E = max(1, floor(max(B, S) / 256))``, where ``B`` is the last complete block and ``S`` the running
sum of the current block, so the first block of a burst raises ``E`` at once. The block count runs
from reset. With ``T`` the correlator's copy of ``cfg_det_threshold`` (unsigned 16 bits), sample
``t`` passes when

``512 M(t) > T E``.

For a clean STF ``M / E`` is 85.3, so ``T = 43690 rho`` detects at a normalized correlation ``rho``
(for example 4096 for 0.094). On noise alone ``rho`` averages 1/128. The product ``T E`` is formed
every cycle in two pipeline stages.

The correlator copies ``cfg_det_threshold`` into ``T`` in every cycle of WARM and SEARCH, while it
is armed and has detected nothing, so a new value decides detection from the fourth cycle after it appears. From the
cycle after a detection to the re-arm at the end of that PPDU (or its abandonment) ``T`` holds. While
``cfg_rx_enable`` is 0 no new detection is made, and a PPDU already found is completed.

Frame timing
------------

The correlator's control works on the metric stage, 13 cycles after the front-end output of the
same samples. Its states are:

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves for
   * - WARM
     - Waits 256 cycles after reset, while the pipeline and the memories fill, and 128 cycles after
       a re-arm, while the last PPDU's samples leave the correlator
     - SEARCH
   * - SEARCH
     - Copies the threshold. Detects when any lane passes, ``fe_valid`` = 1 and ``cfg_rx_enable`` = 1
     - PEAK
   * - PEAK
     - Takes the largest ``M`` over 86 cycles (258 samples) from the detection, the earliest on a tie
     - TRACK
   * - TRACK
     - Reads ``b_7`` every 256 samples at the peak position, sums the phase steps, looks for the
       sign change of the STF's last Gb128
     - GA_CHECK, or WARM on a false detection
   * - GA_CHECK
     - Tests ``a_7`` 256 samples after the sign change (the -Ga128) against the threshold
     - CEF_WAIT, with ``det_strobe`` high for one cycle, or WARM on a false detection
   * - CEF_WAIT
     - Counts to the CEF's last 32 chips and starts the despreader
     - FRAME
   * - FRAME
     - Waits for ``ds_done``
     - WARM

The peak's sample ``t_p`` fixes both the chip phase and the chip timing, since the Gb128 correlation
peaks at the sample of the last chip at the better phase. Samples ``t_p + 256 n`` are then the STF's
later peaks. Samples of the chosen phase are ``t_p + 2m``. When the window holds two peak positions,
the later one becomes ``t_p`` only if its metric is larger, and the correlation 256 samples before
the first tracked peak is kept either way.

At each tracked peak the correlator forms ``p = b_7(t) conj(b_7(t - 256))`` with four 9 x 9
multipliers over three cycles, and the angle engine (below) turns ``p`` into a 10-bit angle in 19
more cycles. The first pair's angle is the reference. A later pair whose angle differs from the
reference by a quarter turn or more (the top two bits of the 10-bit difference differ), and whose
peak passes, marks the STF's last Gb128, because the sign change adds a half turn to the phase
step. The front end runs without correction through the whole STF, so the test holds at every
carrier offset the angle can express. Two tracked peaks in a row that fail, or 56 tracked peaks
without the sign change, the first included, are taken as a false detection. A false detection in
TRACK re-arms when the failing pair's angle is ready, 22 cycles after its peak. A PPDU found at its
48th Gb128 has no reference for the sign change and is given up this way. After the sign change at
sample ``t_f`` the correlator reads ``a_7(t_f + 256)`` and squares it with the same multipliers. If
``512 |a_7|^2 > T E`` holds the frame goes on, otherwise the detection was false.

The CEF starts at ``t_f + 258`` and the data at ``t_f + 2562``. The despreader starts with the last
32 chips of the CEF, at sample ``t_f + 2498``, and ``ds_start`` is timed so that this sample is in
lane ``ds_lane`` of the front-end output in that cycle.

The correlator re-arms (goes back through WARM to SEARCH and sets ``nco_step`` to 0) on a false
detection, at ``ds_done``, and on any cycle with ``fe_valid`` = 0 in PEAK, TRACK, GA_CHECK or
CEF_WAIT. A false detection sends nothing to the decoder.

Carrier offset
--------------

The products ``p`` of the tracked pairs up to and including the sign change, at most the first
four, are summed, the product at the sign change negated, into 20 bits a component. The sum is
turned into an angle once the -Ga128 is confirmed. The angle engine, used for each pair and for the
sum, scales both components down by one bit at a time, in eight cycles, until both fit in 12 bits,
turns the vector by a half turn if its real part is negative, and runs eight CORDIC vectoring
iterations with the angles 128, 76, 40, 20, 10, 5, 3 and 1 (units of 2 pi / 1024). Each iteration
turns the vector towards the real axis by the sign of its imaginary part ``y``, and a ``y`` of 0 is
turned as a positive one. The angle ``z`` of the sum (10 bits, signed) is the phase step over 256
samples, and

``nco_step = min(127, (z + 2) >> 2)``

in units of 2 pi / 65536 a sample (53.7 kHz). The range is -6.9 to +6.8 MHz, beyond which the step
over 256 samples passes a half turn. Towards the ends of the range the uncorrected STF loses up to
4 dB of correlation, since its phase turns by up to a half turn over a Gb128. ``nco_step`` takes its
new value 19 cycles after ``det_strobe`` rises, early in the CEF and well before the despreader
starts.

Despreader
----------

From ``ds_start`` the despreader takes the samples of the chosen phase, two chips in a cycle whose
first chip is in lane 0 (lanes 0 and 2) and one chip otherwise. Chip ``i`` (``i`` = 0 at the
reference) is turned by ``(-j)^i`` to undo the pi/2 rotation, since the data starts on a chip index
divisible by four, and multiplied by the code. The first 32 chips are the CEF's last 32 chips, whose
code is ``-Gb128`` chips 96 to 127, and the 256 data symbols use Ga32. A symbol ``y_k`` is the sum
of its 32 chips, 12 bits a component. Symbol 0 is the reference.

The differential detector forms ``z_k = Re(y_k conj(y_(k-1)))`` and ``w_k = Im(y_k conj(y_(k-1)))``
with one 12 x 12 multiplier, so the reference gives bit 0 its phase. The encoding it inverts is
that of ``model/golay.py``: symbol ``k`` is ``b_k Ga32`` with ``b_k = b_(k-1)`` for a 0 and
``-b_(k-1)`` for a 1, and ``b_(-1) = +1``.

The soft bits are scaled by the reference energy ``R = |y_0|^2``. With ``s = max(0, bits(R) - 5)``,
where ``bits`` is the position of the highest one, soft bit ``k - 1`` is
``clamp(round(z_k, s), -31, 31)``, so a symbol as strong as the reference gives 16 to 31. A positive
value means that a 0 is more likely, and -32 is never produced. Bits leave in transmission order.

The frame's SNR measure adds the magnitudes of the soft bits and of the quadrature values
``q_k = clamp(round(w_k, s), -31, 31)`` over the frame, ``S_z = sum |soft|`` and ``S_w = sum |q|``
(13 bits each), and

``sb_snr = max(0, L(S_z) - L(S_w))``,  ``L(x) = 256 e + floor(256 (x - 2^e) / 2^e)`` with
``e = floor(log2 x)``, and ``L(0) = 0``.

This is 256 times the base-2 logarithm of the ratio of in-phase to quadrature magnitude, with a
linear mantissa, so 256 is a ratio of two. ``sb_snr_xd`` is loaded with every soft bit and is the
frame's measure with ``sb_last_xd``.

Outputs to the decoder
----------------------

A soft bit waits in a one-entry holding register and is loaded into ``sb_valid_xd``,
``sb_soft_xd``, ``sb_first_xd``, ``sb_last_xd`` and ``sb_snr_xd`` at the next edge that ends a cycle
with ``samp_phase[0]`` = 0, which is never a clk_dec edge. Every such edge loads these registers (valid or not), and no other edge
changes them, so each value lasts exactly one clk_dec cycle. The soft bits are at least 21 cycles
apart, so the holding register never overflows.

A cycle with ``fe_valid`` = 0 while chips are being collected abandons the frame (a truncated PPDU).
If the first soft bit has already been placed in the holding register, ``sb_abort_xd`` is loaded
high for one clk_dec cycle after any bit still held, otherwise the decoder sees nothing. A PPDU that
is cut short while ``samp_valid`` stays high is despread to its end as noise and is left for the
decoder's parity check.

Latency
-------

``sb_last_xd`` rises 21 or 22 clk_samp cycles after the cycle that carries the last chip's sample at
the chosen phase: 7 cycles in the front end, 2 for chip selection and the symbol sum, 11 for the
serial detector, the scaling, the SNR measure and the holding register, and 1 or 2 to the next odd
phase. The PPDU's last sample is in the same cycle or the next, so the latency from it is 20 to 22
cycles (17 to 19 ns).

``det_strobe`` marks a PPDU whose STF end and -Ga128 have been found, so a false detection on noise
gives no strobe. It rises 24 cycles after the cycle that carries the last chip of the -Ga128 at the
chosen phase, which is early in the CEF.

Unit testbench
--------------

``tests/unit/receiver_tb.sv`` connects the three units as the top does and replays the cases in
``tests/cases/receiver_*.hex``, which ``model/make_receiver_cases.py`` writes from the model. Every
cycle it compares ``det_strobe`` and every ``sb_*_xd`` output with the model, and after the 256
warm-up cycles also the front-end output, ``nco_step``, ``ds_start``, ``ds_lane``, ``ds_done``, the
three lane metrics and the scaled threshold. The last line is ``RECEIVER UNIT PASS`` or
``RECEIVER UNIT FAIL``. ``make receiver-unit`` runs it on the frozen RTL and on ``sswd_lp``'s gated
copy. For the gated copy (define ``SSWD_GATED_CORRELATOR``, ``scan_en`` tied low) it compares the lane
metrics only while the correlator's control is in SEARCH, PEAK, TRACK or GA_CHECK, the states in which
the control reads them, since the gated registers hold their values in the rest (chapter sswd_lp);
every other comparison stays as for the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - clean
     - One PPDU without noise or offset
   * - cfo
     - Carrier offset of 1.5 MHz, light noise
   * - noise
     - SNR of about -5.5 dB a sample, offset of -0.8 MHz, one sample of timing offset
   * - timing
     - Two PPDUs 1 us apart, timing offsets of 1.5 and 0.7 samples
   * - truncated
     - False detections at a low threshold, a PPDU cut off in its data by ``samp_valid`` = 0, then a
       full PPDU
   * - strong
     - A full-scale PPDU that saturates the rounding ahead of the 32x46 memory
   * - config
     - A PPDU while ``cfg_rx_enable`` = 0, a threshold raised inside a PPDU, and lowered inside the
       next PPDU's STF
   * - wide
     - Carrier offset of -5.8 MHz

Sizes
-----

Each unit was synthesized alone at the slow corner (SS, 0.63 V, 100 C) for a 767 ps clock, which
leaves 10% of the 852 ps period for placement. Static timing of these netlists at 852 ps with 25 ps
of uncertainty, 5% on-chip variation and 10% on the memories leaves the slack below, before
placement and without wires, so the figures are estimates.

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned cells
     - Synthesized cells
     - Flip-flops
     - Worst setup slack
     - Memories
   * - Front end
     - 5,000
     - 3,001
     - 724
     - 115 ps
     - none
   * - Correlator
     - 10,000
     - 11,921
     - 3,445
     - 102 ps
     - one 32x46 and one 64x64 two-port
   * - Despreader
     - 4,000
     - 2,824
     - 389
     - 96 ps
     - none
