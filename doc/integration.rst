Integration notes
=================

SSWD is a hard block with its own clock dividers, reset synchronizers and
power grid. You place four copies in the modem, one per antenna array. This
page says what you connect, what you must provide, and which views you get.
Figures that come from a layout name the run that made them.

.. include:: integration_views.rst

Clocks
------

Drive ``clk_samp`` from the AFE sampling PLL at 1173.3 MHz on the west edge.
The block divides it by two and by four itself. ``rec_clk`` is the
divide-by-4 clock, forwarded on the east edge. Sample ``rec_valid`` and
``rec_data`` on its rising edge and return ``rec_ready`` on it. ``pclk`` is the
chip control bus clock at 100 MHz and may have any phase and frequency
relation to clk_samp. None of these clocks stops during a reset.

Resets
------

``rst_n`` and ``presetn`` are asynchronous, active low, and may be asserted
and released independently. Each must stay low for at least its minimum
length (interface specification, Resets). The block synchronizes the release
itself.

Power
-----

The block's supply pins are VDD and VSS on M9. The static IR drop limit of 2%
per rail covers the block and the chip grid above it together, since their
drops add. The block's own share is given with the sign-off results.

Test
----

In scan shift, hold ``test_mode`` and ``scan_en`` at 1 and clock ``clk_samp``
and ``pclk`` at 100 MHz. The 16 chains run from ``scan_in[n]`` to
``scan_out[n]`` on the south edge. In capture, hold ``test_mode`` at 1 and
``scan_en`` at 0.

.. include:: integration_crossings.rst
