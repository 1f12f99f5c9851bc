SSWD interface
==============

This is what you see of the block at its ports and registers. It is complete
enough to verify the block from, without its internals.

Ports
-----

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF.
Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``clk_samp``
     - in
     - 1
     - 1173.3 MHz from the AFE sampling PLL
     - west
     -
   * - ``rst_n``
     - in
     - 1
     - asynchronous, active low
     - west
     -
   * - ``samp_valid``, ``samp_i``, ``samp_q``
     - in
     - 1, 18, 18
     - clk_samp
     - west
     - input delay 340 ps
   * - ``det_strobe``
     - out
     - 1
     - clk_samp
     - west
     - output delay 430 ps
   * - ``rec_clk``
     - out
     - 1
     - clk_log, forwarded
     - east
     - load at most 60 fF
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - ``rec_clk``
     - east
     - output delay 1.70 ns
   * - ``rec_ready``
     - in
     - 1
     - ``rec_clk``
     - east
     - input delay 1.50 ns
   * - ``pclk``
     - in
     - 1
     - 100 MHz, asynchronous to clk_samp
     - east
     -
   * - ``presetn``
     - in
     - 1
     - asynchronous, active low
     - east
     -
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``,
       ``pprot``
     - in
     - 1, 1, 1, 13, 32, 4, 3
     - pclk
     - east
     - input delay 4.5 ns
   * - ``prdata``, ``pready``, ``pslverr``
     - out
     - 32, 1, 1
     - pclk
     - east
     - output delay 4.5 ns
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static in each mode
     - south
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk_samp in scan shift
     - south
     - 30% of the period

``pclk`` may run at any frequency up to 100 MHz and at any phase to
``clk_samp``, because the APB side reaches the core only through four-phase
handshakes. pclk may stop between and during transfers, but not during a
reset. The latencies of the register map are given at 100 MHz and grow
with the pclk period, and so do the minimum reset lengths, which are four pclk
periods for ``rst_n`` and three for ``presetn`` (Resets).

Samples
-------

Each clk_samp cycle with ``samp_valid`` high carries three complex samples at
3.52 GS/s, two samples per chip. Sample 0, the earliest, is in bits 5:0 of
``samp_i`` and ``samp_q``, sample 1 in bits 11:6 and sample 2 in bits 17:12.
Each component is a 6-bit two's complement value. A cycle with ``samp_valid``
low carries no samples, and the receiver sees it as silence. Between PPDUs it
is a gap in the stream. Inside a PPDU its effect depends on where it falls:

- A gap before the -Ga128 check, which raises ``det_strobe``, ends the
  detection in progress, and the search that follows WARM can still find the
  PPDU in the rest of its STF (specification, *Receiver*, *Frame timing*).
- A gap from the check up to the last chip at the chosen phase truncates the
  PPDU. It is abandoned and gets no record.
- A gap after the last chip at the chosen phase, in the cycle that still
  carries the PPDU's last sample, keeps the frame.

``det_strobe`` is high for one clk_samp cycle when a PPDU is detected.

Record port
-----------

``rec_clk`` is clk_log, forwarded. The MAC samples ``rec_valid`` and
``rec_data`` on the rising edge of ``rec_clk`` and returns ``rec_ready`` on
it. A record is transferred at a rising edge at which both ``rec_valid`` and
``rec_ready`` are high. While ``rec_valid`` is high and ``rec_ready`` low,
``rec_data`` holds. ``rec_clk`` runs through both resets.

The load on ``rec_clk`` must not exceed 60 fF beyond the pin, your wire and
every input that it drives included. Up to that load the slew at the pin stays
within the 60 ps clock slew limit at every corner and in both modes. A MAC
that needs more must put a buffer of its own near the pin.

.. include:: interface_registers.rst
