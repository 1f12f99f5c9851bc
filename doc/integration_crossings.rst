Crossings
---------

Every path among clk_samp, clk_dec and clk_log is a single-cycle path,
timed in both directions. The pclk crossings are asynchronous, through two-flop
synchronizers, and are bounded by a maximum delay of one clk_log period. The
table gives the worst slack of each crossing on the third routed layout (run
record ``clock_feeds``), functional mode, setup at the slow
corner and hold at the fast corner, and the skew that the clock check measured
at the registers of the crossing (slow corner, the larger of the two corners
where they differ). Pairs that the table leaves out have no path.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Skew at its registers
     - Setup slack, SS
     - Hold slack, FF
   * - clk_samp
     - clk_dec
     - 43.5 ps (46 registers)
     - +447.9 ps
     - +22.2 ps
   * - clk_dec
     - clk_log
     - 14.9 ps (103 registers)
     - +326.3 ps
     - +28.2 ps
   * - clk_log
     - clk_samp
     - 33.6 ps (69 registers)
     - +289.1 ps
     - +70.9 ps
   * - clk_log
     - clk_dec
     - 6.7 ps (4 registers)
     - +1,277.6 ps
     - +42.3 ps
   * - clk_log
     - rec_clk (the MAC)
     - port timing
     - +1,397.0 ps
     - +58.6 ps
   * - pclk
     - clk_log
     - asynchronous
     - +2,814.7 ps against the bound
     - not timed (synchronized)
   * - clk_log
     - pclk
     - asynchronous
     - +3,181.8 ps against the bound
     - not timed (synchronized)

The slacks come from a timing session on the sign-off command's own
parasitics of that layout. The skews come from the project's clock check
(``make check-clocks``), which holds them to 80 ps in both modes at all three
corners.
