Frame fields
------------

Each decoded codeword carries 88 information bits: the 40-bit control PHY
header of IEEE 802.11ad-2012, 21.4.3.2, followed by the 48-bit short SSW
packet of IEEE 802.11ay-2021 (subclause "Short SSW packet format"). Bits are
numbered in transmission order, and every field is sent least significant bit
first.

Bits 0 to 4 (differential encoder initialization and the 4-bit Scrambler
Initialization field) are sent in clear. Bits 5 to 87 are scrambled with the
x^7 + x^4 + 1 scrambler of IEEE 802.11ad-2012, 21.3.9. The block loads the
scrambler state x1 to x3 with ones and x4 to x7 with the Scrambler
Initialization field (its first bit into x4). Each step outputs x4 XOR x7 and
feeds that bit back into x1.

.. list-table:: Descrambled information bits
   :header-rows: 1

   * - Bits
     - Field
     - Use in the block
   * - 0
     - Differential Encoder Initialization
     - covered by the HCS
   * - 4:1
     - Scrambler Initialization
     - descrambler seed
   * - 14:5
     - Length
     - covered by the HCS, not checked otherwise
   * - 23:15
     - Packet Type, Training Length, Turnaround, Reserved
     - covered by the HCS
   * - 39:24
     - HCS
     - CRC-16 check
   * - 40
     - Short SSW Packet Type
     - covered by the FCS
   * - 41
     - Direction
     - record
   * - 42
     - Addressing Mode
     - record, transmitter identity
   * - 50:43
     - Source AID
     - record, transmitter identity
   * - 58:51
     - Destination AID
     - record
   * - 69:59
     - CDOWN
     - record, log, sweep boundaries, best sector
   * - 72:70
     - RF Chain ID
     - record, log, best sector
   * - 82:73
     - Short Scrambled BSSID
     - covered by the FCS
   * - 83
     - Unassociated
     - covered by the FCS
   * - 87:84
     - FCS
     - 4-bit check

The HCS is the CRC-16 of IEEE 802.11ad-2012, 21.3.7 (generator
x^16 + x^12 + x^5 + 1, register preset to ones, result complemented, sent from
the x^15 coefficient) over descrambled bits 0 to 23. The FCS is computed as
the CRC-32 of the IEEE 802.11 FCS over descrambled bits 40 to 83, and only its
first four bits in transmission order (the x^31 to x^28 coefficients) are sent.
The 48-bit example of the short SSW packet published by the 802.11ay task
group decodes to the field values it lists with these widths, and its FCS
matches. A frame is *good* when both its HCS and its FCS match. Note that the
4-bit FCS misses one error pattern in sixteen, including 9 of the 44 single-bit
errors of the covered payload bits.

The transmitter of a frame is the pair (Addressing Mode, Source AID).

Record format
-------------

The field unit sends one record for every codeword that the decoder delivers,
good or not. A codeword that the decoder drops for lack of a slot gets no
record and is counted in ``DROPS``.

.. list-table:: Record, ``rec_data[63:0]``
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - CDOWN
   * - 13:11
     - RF Chain ID
   * - 14
     - Direction
   * - 15
     - Addressing Mode
   * - 23:16
     - Source AID
   * - 31:24
     - Destination AID
   * - 47:32
     - SNR (``sb_snr`` of the codeword, as defined by the despreader)
   * - 51:48
     - LDPC iterations run (1 to 8)
   * - 52
     - Parity: all 168 parity checks were satisfied
   * - 53
     - HCS matched
   * - 54
     - FCS matched
   * - 55
     - Logged: the frame has a log entry
   * - 56
     - Log bank of that entry, 0 when bit 55 is 0
   * - 57
     - Sweep start: this good frame opened a sweep
   * - 58
     - Sweep end: this good frame has CDOWN 0 and closed its sweep
   * - 59
     - Best: this good frame has the highest SNR of its sweep so far
   * - 63:60
     - Reserved, 0

Fields from CDOWN to Destination AID are the descrambled frame bits whether the
checks pass or not. Bits 57 to 59 are 0 for a frame that is not good.

A record appears at the port (``rec_valid`` rises) in the second clk_log cycle
after the cycle in which the decoder presents the codeword (``cw_valid_xl``).
The port holds exactly one record. If a new record is ready while the port
holds a record that the MAC has not taken, the new record is dropped and
counted in ``DROPS``, and the held record stays unchanged. A record that is
taken in the same cycle lets the new one in without loss, so with
``rec_ready`` high no record is ever lost. The log, the sweep state and the
best sector do not depend on ``rec_ready``.

Log entry format
----------------

.. list-table:: Log entry, 32 bits
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - SNR
   * - 26:16
     - CDOWN
   * - 29:27
     - RF Chain ID
   * - 30
     - Good (HCS and FCS matched)
   * - 31
     - Parity: all 168 parity checks were satisfied

Sweeps and the log
------------------

The log has two banks of 1,024 entries. One bank, the *write bank*, takes the
entries of the current sweep in arrival order from entry 0. The other, the
*drained bank*, holds the last completed sweep for the MAC, which reads it
through the log window and then releases it with ``COMMAND.RELEASE``.

Only good frames open a sweep, move a sweep boundary or change the best
sector. A sweep opens with its first good frame. It ends:

- after a good frame with CDOWN 0;
- before a good frame whose CDOWN is not below the CDOWN of the sweep's last
  good frame, or whose transmitter differs from it (that frame then opens the
  next sweep);
- when no good frame has arrived for more than ``SWEEP_TIMEOUT`` ticks of 256
  clk_log cycles (873 ns), if ``SWEEP_TIMEOUT`` is not 0;
- on ``COMMAND.END_SWEEP``.

An end with no open sweep does nothing. Frames that are not good are logged
like any other, into the bank of the sweep that is open or that opens next.

When a logged sweep ends and the drained bank has been released, the banks
swap: the completed sweep becomes the drained bank and the released bank
becomes the write bank, empty. If the drained bank has not been released, the
completed sweep stays in the write bank as *pending*, and no frame is logged
until the MAC releases the drained bank. The release then swaps the banks at
once, so that the pending sweep becomes the drained bank. Logging restarts
with the next sweep to open after the release, never in the middle of a
sweep. A frame that gets no entry, because no bank is free or the bank already
holds 1,024 entries, is counted in ``FRAMES.UNLOGGED`` and still gets its
record with bit 55 clear.

The best sector of a sweep is its good frame with the highest SNR; the earlier
frame wins a tie. When a sweep ends, its best sector is copied to ``BEST``,
logged or not.

Register map
------------

``paddr`` is a byte address, and every register is 32 bits wide at a word
address. Reads of reserved bits return 0. Writes honour ``pstrb``. The block
ignores ``pprot`` and ``paddr[1:0]``, and no register has bits in
``pwdata[31:16]``, so ``pstrb[3:2]`` has no effect. Registers marked *bus* are held on the pclk side, or
fixed there (``ID``), and answer with no wait state, except a transfer set up in the first two pclk
cycles after ``presetn`` rises (Resets). Registers marked *core* and the log window are read from the
field unit through a handshake into clk_log, with wait states. An access to
an address that is not listed, a write to a read-only register, or a read of a
*core* register or the log window while the APB side sees the core in reset
(Resets), ends with ``pslverr`` high and changes nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Side
     - Access
     - Bits
     - Reset
   * - 0x000
     - ``DET_THRESHOLD``
     - bus
     - RW
     - 15:0 detection threshold (scale defined by the correlator)
     - 0x1000
   * - 0x004
     - ``RX_ENABLE``
     - bus
     - RW
     - 0 receiver enable
     - 1
   * - 0x008
     - ``ITER_CAP``
     - bus
     - RW
     - 3:0 LDPC iteration cap, as written (see below)
     - 8
   * - 0x00C
     - ``SWEEP_TIMEOUT``
     - bus
     - RW
     - 15:0 silence that ends a sweep, in ticks of 256 clk_log cycles; 0 is off
     - 128
   * - 0x010
     - ``COMMAND``
     - bus
     - W
     - 0 ``END_SWEEP``, 1 ``RELEASE``; write 1 to issue; a read ends with
       ``pslverr``
     - 0
   * - 0x014
     - ``CONFIG_STATUS``
     - bus
     - R
     - 0 ``HELD``: the core holds the current configuration; 1 ``CORE_RESET``:
       the APB side sees the core in reset (Resets)
     - 0, core dependent
   * - 0x018
     - ``ID``
     - bus
     - R
     - 7:0 layout revision (major in 7:4, minor in 3:0); 15:8 decoder
       lanes; 19:16 highest iteration cap (see below)
     - fixed by the build (see below)
   * - 0x040
     - ``SWEEP_STATUS``
     - core
     - R
     - 10:0 entries in the drained bank, and while nothing is drained the
       count of the last drained sweep; 11 ``DRAINED``: the drained bank
       holds a completed sweep that is not released; 12 ``PENDING``; 13
       ``LOGGING``: the open or next sweep is logged; 14 ``OPEN``; 15 write
       bank; 26:16 entries in the write bank
     - 0x0000_2000
   * - 0x044
     - ``BEST``
     - core
     - R
     - 15:0 SNR, 26:16 CDOWN, 29:27 RF Chain ID, 31 valid (a sweep with a
       good frame has ended)
     - 0
   * - 0x048
     - ``FRAMES``
     - core
     - R
     - 15:0 codewords received, 31:16 frames without a log entry
     - 0
   * - 0x04C
     - ``ERRORS``
     - core
     - R
     - 15:0 HCS mismatches, 31:16 FCS mismatches
     - 0
   * - 0x050
     - ``DROPS``
     - core
     - R
     - 15:0 records dropped at the port, 31:16 codewords dropped by the
       decoder
     - 0
   * - 0x054
     - ``SWEEPS``
     - core
     - R
     - 15:0 sweeps ended
     - 0
   * - 0x1000 to 0x1FFC
     - ``LOG[0..1023]``
     - core
     - R
     - entry n of the drained bank at 0x1000 + 4n
     - not reset

Counters are 16 bits, count from 0 after a core reset and wrap. The
configuration registers keep their values in the APB domain. The pclk side
sends the whole configuration to the core after every change, after the core
leaves reset and after ``presetn``, and ``CONFIG_STATUS.HELD`` is 1 once the
core holds every value written so far. A command or value reaches the core
about 40 ns after its write. Entries of the drained bank beyond its entry
count hold older data. While no bank is drained, a log read returns undefined
data.

``ITER_CAP`` reads back the value written. The decoder takes 0 as 1 and a
value above the build's highest cap as that cap. The highest cap is 8 in
``sswd42`` (42 lanes), so the reset value of 8 runs up to eight iterations and
9 to 15 also give 8. In ``sswd`` (21 lanes) it is 4, so the reset value and
every value from 4 to 15 give four iterations.

``ID`` tells software which build it runs on and the revision of its layout.
It is a constant with no register behind it, which the APB unit's read data
register loads on a read, so no reset changes its value. It is read
like every other *bus* register, including in the first cycle after
``presetn`` rises (Resets), and it needs no handshake with the core, so it
reads normally while the core is in reset. A write to it ends with
``pslverr`` high and changes nothing.

.. list-table:: ``ID`` by build
   :header-rows: 1

   * - Build
     - 7:0 revision
     - 15:8 lanes
     - 19:16 highest cap
     - Reads
   * - ``sswd``
     - 0x22
     - 21 (0x15)
     - 4
     - 0x0004_1522
   * - ``sswd42``
     - 0x22
     - 42 (0x2A)
     - 8
     - 0x0008_2A22
   * - ``sswd_compact``
     - 0x32
     - 21 (0x15)
     - 4
     - 0x0004_1532
   * - ``sswd_lp``
     - 0x41
     - 21 (0x15)
     - 4
     - 0x0004_1541

Bits 31:20 read 0. The revision gives the layout, with the major number in
7:4 and the minor number in 3:0. The major number is the release in which the
build's layout first took its form: 2 for ``sswd`` and ``sswd42``, whose
``ID`` came in release 2.1, 3 for ``sswd_compact`` (release 3.0, a new
outline) and 4 for ``sswd_lp`` (release 4.0, the correlator's datapath behind
a clock gate). The minor number counts the layouts of that form, so each build
of release 4.1, laid out again with the APB unit's mends, reads one more than
before (0x21 for the release 2.1 ECO layouts, 0x30 and 0x40), and
``sswd_compact``, laid out again in release 4.2, reads one more again. The revision is
set by the RTL define ``SSWD_REVISION`` (0x22 unless the build's design
description sets it) and cannot be written. Nothing that you can see at the
ports of ``sswd_lp`` differs from ``sswd_compact``. Their ports, budgets and
registers behave the same, cycle for cycle, so a testbench that passes on one
build passes on the other once it expects that build's ``ID``. In releases
1.2 (``sswd``) and 2.0 (``sswd42``) offset 0x018 is not listed, so a read of
it ends with ``pslverr`` high, which software can take as a layout from before
release 2.1.

Reading the log
~~~~~~~~~~~~~~~

Each handshake for a log window read returns two entries, the one addressed
and the next (entry 0 after entry 1023). The pclk side keeps the second if the
field unit read it while a bank was drained, so a read of the next address
completes with no wait state and no handshake. Draining 1,024 entries in order
therefore takes 512 handshakes. The kept entry is discarded by any other log
read, by a write to ``COMMAND`` with ``RELEASE`` set, by ``presetn`` and by
``rst_n`` from the third pclk edge after it falls (Resets). A log read made
while no bank is drained keeps no entry, so the read of the next address takes
a handshake of its own.

Ordering and requests that meet
-------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Log read of the bank being written
     - Cannot occur. The log window always maps to the drained bank, and the
       write bank is never readable. The two banks are separate macros, so a
       log read and a log write never meet on one macro.
   * - Bank swap while draining
     - A swap moves a new sweep into the drained bank only after the MAC
       releases it, or at a sweep end while it is released. A read that
       follows the release write returns the new drained bank, because reads
       wait until earlier configuration and command writes have reached the
       core. A read never returns an entry of the bank being written.
   * - Configuration write during a PPDU
     - The write completes at once. The field unit uses a new
       ``SWEEP_TIMEOUT`` from the clk_log cycle in which it arrives. The
       correlator takes a new threshold as its section states, and the decoder
       takes the iteration cap at the start of each codeword.
   * - Two writes before the transfer completes
     - The configuration held at the start of the next transfer is sent, so the
       last value wins. ``HELD`` stays 0 until it has arrived. Commands written
       before their transfer starts are sent together, each once.
   * - Command while the core is in reset
     - Discarded, and so is every command written in a transfer set up before
       the fifth pclk cycle after ``rst_n`` rises (Resets). The core reset has
       already ended the sweep and freed both banks.
   * - Read after a write
     - A read of a *core* register or the log window waits until every earlier
       configuration and command write has reached the core.
   * - A frame and a command in the same clk_log cycle
     - The frame is processed first, the command in the next cycle without a
       frame. A ``RELEASE`` and an ``END_SWEEP`` of the same write take effect
       in one cycle, the release first.
   * - A frame in the cycle in which the timeout would end the sweep
     - The frame is processed and restarts the silence count if it is good.
   * - ``rec_ready`` low
     - The port holds one record. Later records are dropped and counted
       until the MAC takes the held one. The log and sweep state are
       unaffected.
   * - Log full
     - Frames after entry 1,023 of a sweep get no entry, are counted in
       ``FRAMES.UNLOGGED`` and keep their records. The sweep goes on until one
       of its end conditions.
   * - ``RELEASE`` while nothing is drained
     - Ignored.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
     - Minimum length
     - Ports that refuse transfers
   * - ``rst_n`` alone
     - Resets the whole core: the sweep state, both banks to free (entries are
       kept but no longer drained), counters, best sector, the record port
       (``rec_valid`` low) and the core's configuration copies to the reset
       values of the table. The APB side keeps its configuration, shows
       ``CONFIG_STATUS.CORE_RESET``, discards commands and sends the whole
       configuration once it sees the core leave reset. ``rec_clk`` keeps
       running. The record port and the APB side follow the reset as given
       below.
     - 40 ns
     - Record port (``rec_valid`` low). APB reads of *core* registers and the
       log window that meet the core reset end with ``pslverr`` (below). APB
       writes and reads of *bus* registers, ``ID`` included, complete
       normally.
   * - ``presetn`` alone
     - Resets the APB side: the configuration registers to their reset values,
       an APB transfer in progress, pending commands, the kept log entry and
       the pclk side of both handshakes. The core keeps running and logging
       with its current configuration until the pclk side sends the reset
       values, which it does as soon as ``presetn`` is released.
     - 30 ns
     - APB (``pready`` stays low). The record port works normally.
   * - Both
     - Both of the above. The core starts with the reset configuration, so
       ``HELD`` becomes 1 after the first transfer.
     - 40 ns and 30 ns, as alone
     - Both ports.

The minimum lengths come from the two handshakes, at pclk 10 ns and clk_log
3.408 ns.

- ``rst_n`` also holds the clk_log side of both handshakes in reset, and that
  side must see the low request through its two-flop synchronizer before it
  leaves reset. The pclk side sees ``rst_n`` through a synchronizer of its own
  and drops its requests at the third pclk edge after the fall, at most 30 ns
  later. The request is seen low at most 30 ns + 3 x 3.408 ns = 40.2 ns after
  ``rst_n`` falls, and the clk_log side leaves reset at least one clk_log
  period after ``rst_n`` rises, so ``rst_n`` must be low for 36.8 ns. The pclk
  side sees every such pulse, because its synchronizer is cleared at once and
  released only at the second pclk edge after ``rst_n`` rises.
- ``presetn`` resets the pclk side at once, which drops its requests at the
  next pclk edge, within 10 ns. The clk_log side keeps running. It finishes a
  transfer that it has already seen and drops its acknowledge once it sees
  the low request, at most 10 ns + 4 x 3.408 ns = 23.6 ns after ``presetn``
  falls. The pclk side leaves reset on the third pclk edge after ``presetn``
  rises, and its acknowledge synchronizers then show the acknowledge as it was
  when ``presetn`` rose, so ``presetn`` must be low for 23.6 ns. A read that
  the clk_log side was still fetching can acknowledge later than that, but the
  pclk side starts no read before the configuration transfer that follows
  ``presetn`` has finished, which takes longer.

The figures are rounded up to four pclk periods for ``rst_n``, 40 ns, and to
three for ``presetn``, 30 ns. With a slower pclk the counts stay the same:
``rst_n`` needs three pclk periods and 6.8 ns, and ``presetn`` one pclk period
and 13.6 ns, which four and three periods cover at any pclk up to 100 MHz.

The pclk side leaves reset on the third pclk edge after ``presetn`` rises. An
APB transfer set up before that edge is taken at it, and ``pready`` stays low
until then. It completes with two wait states when its setup phase is in the
first pclk cycle after ``presetn`` rises, and with one when it is in the
second. So an access that starts in the first pclk cycle after ``presetn``
rises always completes.

Record port in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Here an edge is the ``rec_clk`` edge at which ``rec_valid`` and ``rec_data``
take a new value, and the MAC samples that value at the next edge. The first
edge is the first ``rec_clk`` edge after ``rst_n`` falls.

- ``rec_valid`` falls at the first edge, so a record held when ``rst_n`` falls
  can still be taken at that edge.
- Bits 59:55 are 0 from the second edge, and at the first unless a frame on
  its way shows there.
- Bits 54:0 keep the value that they had when ``rst_n`` fell through the
  first edge. At the second edge either they still keep it or they show the
  empty frame. They keep it when ``rst_n`` falls between 0.9 ns and 1.5 ns
  before the first edge.
- From the third edge until the next record, bits 54:0 show the empty frame,
  never the fields of a record from before the reset.
- A frame that the field unit has decoded but not yet presented when
  ``rst_n`` falls (on its way to the port, or dropped because the port was
  full) can show in place of the held value at the first two edges, with its
  sweep flags at the first.

The empty frame is bits 54:0 decoded from an all-zero codeword. It has SNR 0,
iterations 0 and parity 0.

APB side in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~

The APB side sees ``rst_n`` through a synchronizer on pclk, so it sees the core
reset start two pclk edges after ``rst_n`` falls and end four edges after it
rises. Here cycle n after a change of ``rst_n`` is the pclk cycle that ends at
the n-th pclk edge after the change, and a transfer is set up in the cycle that
holds its setup phase. A transfer that ``presetn`` holds counts as set up in
the cycle that ends at the edge that takes it (Resets). A change within the
setup time of a pclk edge can count from the next edge.

.. list-table::
   :header-rows: 1

   * - Transfer set up in
     - ``CONFIG_STATUS``
     - Read of a *core* register or the log window
   * - cycle 1 or 2 after ``rst_n`` falls
     - ``CORE_RESET`` 0
     - Ends with ``pslverr`` after two or one wait states (``pready`` and
       ``pslverr`` rise at the third edge). A read of the kept entry
       completes with no wait state.
   * - cycle 3 after ``rst_n`` falls, up to cycle 4 after it rises
     - ``CORE_RESET`` 1, ``HELD`` 0
     - Ends with ``pslverr`` and no wait state
   * - cycle 5 after ``rst_n`` rises, or later
     - ``CORE_RESET`` 0. ``HELD`` becomes 1 once the configuration has been
       sent.
     - Waits for the configuration transfer and completes normally

A *core* read that is already waiting when ``rst_n`` falls completes normally
if ``pready`` rises by the second pclk edge after the fall, with the word that
the field unit read before the reset. Otherwise ``pready`` and ``pslverr`` rise
at the third edge. The kept log entry is discarded at the third edge. A
``COMMAND`` write that has not reached the core when ``rst_n`` falls is
discarded, and so is every ``COMMAND`` write set up before cycle 5 after
``rst_n`` rises.
