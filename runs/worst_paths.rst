Worst paths of the signed-off layout
====================================

This run reads the signed-off layout again, with the parasitics that the passing sign-off extracted, and
reports the worst paths of every clock, the endpoints that each exception reaches and the crossing
interfaces. Its inputs are the routed netlist (``build/sswd/final/sswd.v``) and the sign-off output folder
``build/signoff-pass`` (SPEF of each corner, and the figures of ``report.json``). It was run as the two
halves of ``make timing-reports``::

    make timing-sessions SIGNOFF_OUT=build/signoff-pass
    make timing-tables SIGNOFF_OUT=build/signoff-pass

The first starts eight timing sessions, two at a time on the cores of ``REPORT_CPUS``. The second writes
every table below, the exception and crossing tables of the back-end specification (Constraints) and the
integration notes (Crossings), and the raw counts of run record ``exceptions``. The sessions took 10
minutes on a loaded machine (7 minutes 50 seconds in the run before, with the same scripts but for the
crossing search), the tables a few seconds. A whole ``make timing-reports`` into an empty folder then
wrote the same four files byte for byte, in 10 minutes 21 seconds.

Each session reads one mode at one corner, since several corners in one session mix their clock
latencies. It reads the corner's cell Liberty as the clock check does, the SRAM views that sign-off uses
(``build/sswd/macro_views``), the netlist, the sign-off's SPEF of that corner and the mode's constraints,
with ``clock_tree_built`` set, the clocks propagated, on-chip variation analysis and recovery, removal and
clock-gating checks on. The parasitics are read once before the constraints, because the port budgets ask
for the register arrivals while the constraints are read, and once after, so that the output loads reach
the delay calculation.

=================================  =========================================================================
Session                            Reports
=================================  =========================================================================
func, SS                           worst slack, worst paths by capture clock, crossings, census, exceptions
func, FF                           worst slack, worst hold paths, crossings
func, TT                           worst slack
shift, SS                          worst slack, worst paths by tree pair, crossings, census, exceptions
shift, FF                          worst slack, worst hold paths, crossings
shift, TT                          worst slack
func and shift, SS, without the    census only
path exceptions
=================================  =========================================================================

Timer
-----

The sessions were first run in the router's timer, through ``$(RUN_PNR)`` with one thread. It matched the
sign-off on register-to-register paths within 0.4 ps, but not on port paths (24 seconds for the six
sessions)::

    make timing-check SIGNOFF_OUT=build/signoff-pass REPORT_TIMER='$(RUN_PNR)' PNR_THREADS=1
      func SS hold: sign-off 19.354 ps, session 19.048 ps, ok
      func FF setup: sign-off 341.006 ps, session 339.452 ps, MISS
      shift SS hold: sign-off 19.354 ps, session -19.781 ps, MISS
      shift TT hold: sign-off 10.658 ps, session -20.709 ps, MISS
      shift FF hold: sign-off 6.839 ps, session -21.920 ps, MISS
    timing_tables: FAIL, 4 worst slacks differ from the sign-off's by more than 1.0 ps

The port budgets count from a reference register near the mean clock arrival, which the sign-off helper
(``/opt/signoff/sdc.tcl``) picks while the constraints are read. It takes another branch in the router's
timer, which lacks the timer's inner input-delay command, and there picks another register (in shift at
FF, ``u_apb.u_core.read_data_second[6]`` instead of ``u_field.u_check.frame_snr[13]``, both within 0.2 ps
of the 206.4 ps mean). For an output hold check the router's timer then takes the late arrival at the
reference pin (221.8 ps), where sign-off's timer takes the early one (191.8 ps at its register). The
difference is the on-chip variation of the reference register's clock path, about 29 ps in scan shift,
where that register hangs on the clk_log tree behind a clock gate. The constraint does not fix which of the
two arrivals counts, so the router's timer cannot stand in for the sign-off here, and ``sta`` (OpenSTA
3.1.0), the timer that the sign-off runs, is used for every session. ``make timing-check`` stays as the check that a
timer reproduces the sign-off.

Against the mean arrival itself, midway between early and late, the ``det_strobe`` output hold in scan
shift at FF would be about -7.7 ps (208.6 ps data arrival against 206.4 ps plus 10 ps uncertainty). The
sign-off passes it at +6.8 ps because its timer takes the early reference arrival. This is listed as open
below.

With ``sta`` every worst slack matches the sign-off's figure within 0.2 ps. The check fails when the
figures differ by more than 1 ps, and it was seen to fail on the router's timer above:

.. begin generated reproduction

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, sign-off (ps)
     - Setup, this run (ps)
     - Hold, sign-off (ps)
     - Hold, this run (ps)
   * - func
     - SS
     - +56.824
     - +56.824
     - +19.354
     - +19.354
   * - func
     - TT
     - +275.216
     - +275.216
     - +10.658
     - +10.658
   * - func
     - FF
     - +341.006
     - +341.188
     - +7.699
     - +7.699
   * - shift
     - SS
     - +4493.783
     - +4493.783
     - +19.354
     - +19.354
   * - shift
     - TT
     - +4733.062
     - +4733.062
     - +10.658
     - +10.658
   * - shift
     - FF
     - +4862.782
     - +4862.782
     - +6.839
     - +6.839

.. end generated reproduction

Setup paths, functional mode, SS
--------------------------------

The five worst setup paths of each capturing clock, and the three worst from the SRAMs of each clock, at
the slow corner. Depth counts the cells between the launching and the capturing register. The dominant
delay is the largest share of the data path delay, from the launching clock pin to the capturing data
pin, by kind: the clock-to-output time of the launching register or SRAM, the wires (net delays), and the
cells grouped by type (full and half adders, majority and XOR cells as adder and carry cells; AND-OR cells
such as AO22 and OAI22 as multiplexers; buffers and inverters, most of them repair and hold buffers with no
unit in their name). The unit is the one that holds most of that delay. Only the and-or cells behind a
posterior SRAM read are called the lane shifter, because the flat netlist keeps the unit but not the
rotator's name on its cells.

.. begin generated setup

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

.. list-table::
   :header-rows: 1
   :widths: 14 3 24 24 6 24 8

   * - Capture
     - #
     - Start
     - End
     - Depth
     - Dominant delay
     - Slack (ps)
   * - clk_samp
     - 1
     - ``u_despreader.z[0]``
     - ``u_despreader.z[24]``
     - 28
     - adder and carry cells, u_despreader (309 of 745 ps)
     - +56.8
   * - clk_samp
     - 2
     - ``u_despreader.product_low[6]``
     - ``u_despreader.w[24]``
     - 22
     - adder and carry cells, u_despreader (222 of 724 ps)
     - +61.2
   * - clk_samp
     - 3
     - ``u_correlator.u_control.y1_i[8]``
     - ``u_correlator.u_control.high_qi[12]``
     - 15
     - adder and carry cells, u_correlator (370 of 722 ps)
     - +63.6
   * - clk_samp
     - 4
     - ``u_correlator.u_control.y1_i[5]``
     - ``u_correlator.u_control.high_ii[12]``
     - 18
     - adder and carry cells, u_correlator (379 of 707 ps)
     - +69.9
   * - clk_samp
     - 5
     - ``u_correlator.u_control.reference[1]``
     - ``u_correlator.u_control.sum_re[19]``
     - 25
     - other gates, u_correlator (269 of 713 ps)
     - +74.6
   * - clk_samp, from its SRAMs
     - 1
     - ``u_correlator.u_delay64.u_macro``
     - ``u_correlator.read6_q[13]``
     - 0
     - SRAM clock-to-output (240 of 241 ps)
     - +499.2
   * - clk_samp, from its SRAMs
     - 2
     - ``u_correlator.u_delay64.u_macro``
     - ``u_correlator.read6_q[11]``
     - 0
     - SRAM clock-to-output (240 of 241 ps)
     - +499.3
   * - clk_samp, from its SRAMs
     - 3
     - ``u_correlator.u_delay64.u_macro``
     - ``u_correlator.read6_q[6]``
     - 0
     - SRAM clock-to-output (240 of 242 ps)
     - +500.0
   * - clk_dec
     - 1
     - ``u_decoder.u_control.write_layer[1]``
     - ``u_decoder.u_datapath.memory_wdata[101]``
     - 20
     - buffers and inverters, cells added by the flow (358 of 1163 ps)
     - +431.0
   * - clk_dec
     - 2
     - ``u_decoder.u_control.write_layer[1]``
     - ``u_decoder.u_datapath.memory_wdata[100]``
     - 21
     - buffers and inverters, cells added by the flow (364 of 1155 ps)
     - +438.2
   * - clk_dec
     - 3
     - ``u_decoder.u_control.write_layer[1]``
     - ``u_decoder.u_datapath.memory_wdata[126]``
     - 21
     - buffers and inverters, cells added by the flow (393 of 1164 ps)
     - +441.2
   * - clk_dec
     - 4
     - ``u_decoder.u_control.write_layer[1]``
     - ``u_decoder.u_datapath.memory_wdata[106]``
     - 20
     - buffers and inverters, cells added by the flow (372 of 1161 ps)
     - +442.7
   * - clk_dec
     - 5
     - ``u_decoder.u_control.write_layer[1]``
     - ``u_decoder.u_datapath.memory_wdata[128]``
     - 20
     - other gates, u_decoder (392 of 1151 ps)
     - +443.8
   * - clk_dec, from its SRAMs
     - 1
     - ``u_decoder.g_post[3].u_post.u_macro``
     - ``u_decoder.u_datapath.buffer[0][54]``
     - 13
     - other gates, u_decoder (418 of 967 ps)
     - +570.7
   * - clk_dec, from its SRAMs
     - 2
     - ``u_decoder.g_post[3].u_post.u_macro``
     - ``u_decoder.u_datapath.buffer[0][56]``
     - 13
     - other gates, u_decoder (414 of 963 ps)
     - +575.5
   * - clk_dec, from its SRAMs
     - 3
     - ``u_decoder.g_post[3].u_post.u_macro``
     - ``u_decoder.u_datapath.buffer[0][109]``
     - 17
     - adder and carry cells, u_decoder (257 of 967 ps)
     - +580.0
   * - clk_log
     - 1
     - ``u_decoder.cw_bits_xl[2]``
     - ``u_field.u_check.frame_fcs_ok``
     - 14
     - adder and carry cells, u_field (783 of 1182 ps)
     - +326.3
   * - clk_log
     - 2
     - ``u_decoder.cw_bits_xl[4]``
     - ``u_field.u_check.frame_hcs_ok``
     - 12
     - adder and carry cells, u_field (675 of 1082 ps)
     - +423.0
   * - clk_log
     - 3
     - ``u_decoder.cw_bits_xl[4]``
     - ``u_field.u_check.frame_destination_aid[6]``
     - 16
     - adder and carry cells, u_field (911 of 1034 ps)
     - +464.6
   * - clk_log
     - 4
     - ``u_decoder.cw_bits_xl[3]``
     - ``u_field.u_check.frame_destination_aid[3]``
     - 14
     - adder and carry cells, u_field (823 of 1003 ps)
     - +495.5
   * - clk_log
     - 5
     - ``u_decoder.cw_bits_xl[4]``
     - ``u_field.u_check.frame_cdown[1]``
     - 17
     - adder and carry cells, u_field (652 of 985 ps)
     - +512.6
   * - clk_log, from its SRAMs
     - 1
     - ``u_field.u_log.g_log[7].u_ram.u_macro``
     - ``u_field.u_log.core_rd_data[8]``
     - 4
     - SRAM clock-to-output (240 of 618 ps)
     - +2,584.4
   * - clk_log, from its SRAMs
     - 2
     - ``u_field.u_log.g_log[7].u_ram.u_macro``
     - ``u_field.u_log.core_rd_data[7]``
     - 4
     - SRAM clock-to-output (240 of 614 ps)
     - +2,588.4
   * - clk_log, from its SRAMs
     - 3
     - ``u_field.u_log.g_log[7].u_ram.u_macro``
     - ``u_field.u_log.core_rd_data[4]``
     - 4
     - SRAM clock-to-output (240 of 580 ps)
     - +2,623.7
   * - record port, rec_clk (outputs)
     - 1
     - ``u_field.u_record.rec_data[46]``
     - ``rec_data[46]``
     - 2
     - buffers and inverters, cells added by the flow (102 of 203 ps)
     - +1,397.0
   * - record port, rec_clk (outputs)
     - 2
     - ``u_field.u_record.rec_data[47]``
     - ``rec_data[47]``
     - 2
     - buffers and inverters, cells added by the flow (99 of 199 ps)
     - +1,400.6
   * - record port, rec_clk (outputs)
     - 3
     - ``u_field.u_record.rec_data[58]``
     - ``rec_data[58]``
     - 2
     - buffers and inverters, cells added by the flow (100 of 199 ps)
     - +1,400.7
   * - record port, rec_clk (outputs)
     - 4
     - ``u_field.u_record.rec_data[43]``
     - ``rec_data[43]``
     - 2
     - buffers and inverters, cells added by the flow (100 of 198 ps)
     - +1,402.0
   * - record port, rec_clk (outputs)
     - 5
     - ``u_field.u_record.rec_data[8]``
     - ``rec_data[8]``
     - 2
     - buffers and inverters, cells added by the flow (97 of 196 ps)
     - +1,404.0
   * - record port, rec_clk (rec_ready)
     - 1
     - ``rec_ready``
     - ``u_field.u_record.count_records_dropped[15]``
     - 23
     - other gates, u_field (645 of 874 ps, after an input budget of 1,866 ps)
     - +903.4
   * - record port, rec_clk (rec_ready)
     - 2
     - ``rec_ready``
     - ``u_field.u_record.count_records_dropped[14]``
     - 23
     - other gates, u_field (702 of 870 ps, after an input budget of 1,866 ps)
     - +907.1
   * - record port, rec_clk (rec_ready)
     - 3
     - ``rec_ready``
     - ``u_field.u_record.count_records_dropped[13]``
     - 22
     - other gates, u_field (668 of 836 ps, after an input budget of 1,866 ps)
     - +942.1
   * - record port, rec_clk (rec_ready)
     - 4
     - ``rec_ready``
     - ``u_field.u_record.count_records_dropped[12]``
     - 21
     - other gates, u_field (632 of 800 ps, after an input budget of 1,866 ps)
     - +978.1
   * - record port, rec_clk (rec_ready)
     - 5
     - ``rec_ready``
     - ``u_field.u_record.count_records_dropped[11]``
     - 20
     - other gates, u_field (598 of 770 ps, after an input budget of 1,866 ps)
     - +1,008.4
   * - pclk
     - 1
     - ``paddr[2]``
     - ``u_apb.u_bus.prdata[6]``
     - 11
     - other gates, u_apb (360 of 650 ps, after an input budget of 4,621 ps)
     - +4,493.8
   * - pclk
     - 2
     - ``paddr[2]``
     - ``u_apb.u_bus.prdata[9]``
     - 11
     - other gates, u_apb (360 of 649 ps, after an input budget of 4,621 ps)
     - +4,495.8
   * - pclk
     - 3
     - ``paddr[2]``
     - ``u_apb.u_bus.prdata[11]``
     - 11
     - other gates, u_apb (360 of 645 ps, after an input budget of 4,621 ps)
     - +4,499.1
   * - pclk
     - 4
     - ``paddr[2]``
     - ``u_apb.u_bus.prdata[10]``
     - 11
     - other gates, u_apb (360 of 645 ps, after an input budget of 4,621 ps)
     - +4,499.1
   * - pclk
     - 5
     - ``paddr[2]``
     - ``u_apb.u_bus.prdata[4]``
     - 11
     - other gates, u_apb (360 of 640 ps, after an input budget of 4,621 ps)
     - +4,503.6
   * - pclk to clk_log (bounded)
     - 1
     - ``u_apb.u_bus.read_address[0]``
     - ``u_apb.u_core.core_rd_addr[8]``
     - 8
     - other gates, u_apb (399 of 573 ps)
     - +2,814.7
   * - pclk to clk_log (bounded)
     - 2
     - ``u_apb.u_bus.read_address[0]``
     - ``u_apb.u_core.core_rd_addr[9]``
     - 8
     - other gates, u_apb (343 of 555 ps)
     - +2,820.2
   * - pclk to clk_log (bounded)
     - 3
     - ``u_apb.u_bus.read_address[0]``
     - ``u_apb.u_core.core_rd_addr[7]``
     - 8
     - other gates, u_apb (375 of 546 ps)
     - +2,841.5
   * - pclk to clk_log (bounded)
     - 4
     - ``u_apb.u_bus.read_address[0]``
     - ``u_apb.u_core.core_rd_addr[6]``
     - 7
     - other gates, u_apb (335 of 519 ps)
     - +2,868.3
   * - pclk to clk_log (bounded)
     - 5
     - ``u_apb.u_bus.cfg_hold[15]``
     - ``u_apb.u_core.cfg_det_threshold[15]``
     - 4
     - buffers and inverters, cells added by the flow (242 of 440 ps)
     - +2,903.4
   * - clk_log to pclk (bounded)
     - 1
     - ``u_apb.u_core.read_data_first[6]``
     - ``u_apb.u_bus.prdata[6]``
     - 2
     - and-or (multiplexer) cells, u_apb (104 of 189 ps)
     - +3,181.8
   * - clk_log to pclk (bounded)
     - 2
     - ``u_apb.u_core.read_data_first[9]``
     - ``u_apb.u_bus.prdata[9]``
     - 2
     - and-or (multiplexer) cells, u_apb (103 of 189 ps)
     - +3,182.5
   * - clk_log to pclk (bounded)
     - 3
     - ``u_apb.u_core.read_data_first[4]``
     - ``u_apb.u_bus.prdata[4]``
     - 2
     - and-or (multiplexer) cells, u_apb (98 of 188 ps)
     - +3,183.1
   * - clk_log to pclk (bounded)
     - 4
     - ``u_apb.u_core.read_data_first[10]``
     - ``u_apb.u_bus.prdata[10]``
     - 2
     - and-or (multiplexer) cells, u_apb (100 of 187 ps)
     - +3,184.4
   * - clk_log to pclk (bounded)
     - 5
     - ``u_apb.u_core.read_data_first[11]``
     - ``u_apb.u_bus.prdata[11]``
     - 2
     - and-or (multiplexer) cells, u_apb (99 of 183 ps)
     - +3,188.3

.. end generated setup

The clk_samp margin is thin and set by carry chains: the despreader's differential-detection
accumulators ``z`` and ``w`` (a product split in two halves and added) and the correlator's control
arithmetic, chains of 15 to 28 cells with a third to a half of their delay in full adders, majority and XOR
cells. The worst clk_dec path is not the layer loop through the SRAM, but the fan-out
of ``u_decoder.u_control.write_layer`` to the 189 write-data registers, through four repair buffers before
an adder; the paths from the posterior and check-message SRAMs have more margin. The clk_log paths are the
decoder's codeword bits into the frame checks (FCS and header check), which cross from clk_dec in one
clk_log period. The record port has at least 0.9 ns of margin, the APB 4.5 ns, and the two bounded pclk crossings
2.8 ns against their 3,408 ps bound. The input budgets dominate the port paths.

Hold paths
----------

The five worst hold paths at the fast and the slow corner in both modes.

.. begin generated hold

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

.. list-table::
   :header-rows: 1
   :widths: 10 3 26 26 6 24 8

   * - Mode, corner
     - #
     - Start
     - End
     - Depth
     - Dominant delay
     - Slack (ps)
   * - func FF
     - 1
     - ``u_clocks.divide_by_2``
     - ``u_clocks.divide_by_2``
     - 0
     - register clock-to-output (26 of 26 ps)
     - +7.7
   * - func FF
     - 2
     - ``u_field.u_record.rec_data[39]``
     - ``u_field.u_sweep.last_cdown[5]``
     - 0
     - register clock-to-output (36 of 36 ps)
     - +12.6
   * - func FF
     - 3
     - ``u_decoder.u_check.g_lane[3].g_row[1].sign_bits[11]``
     - ``u_decoder.u_check.g_lane[3].g_row[1].sign_bits[0]``
     - 0
     - register clock-to-output (36 of 36 ps)
     - +12.7
   * - func FF
     - 4
     - ``u_decoder.u_datapath.buffer[9][132]``
     - ``u_decoder.u_check.current[29][21]``
     - 0
     - register clock-to-output (37 of 37 ps)
     - +12.7
   * - func FF
     - 5
     - ``u_decoder.u_collector.bit_count[1]``
     - ``u_decoder.u_datapath.buffer[23][147]``
     - 0
     - register clock-to-output (41 of 41 ps)
     - +12.9
   * - func SS
     - 1
     - ``u_clocks.divide_by_2``
     - ``u_clocks.divide_by_2``
     - 0
     - register clock-to-output (47 of 47 ps)
     - +19.4
   * - func SS
     - 2
     - ``u_despreader.mul_y[10]``
     - ``u_despreader.symbol[5]``
     - 0
     - register clock-to-output (61 of 62 ps)
     - +32.9
   * - func SS
     - 3
     - ``u_despreader.mul_y[2]``
     - ``u_despreader.quad[1]``
     - 0
     - register clock-to-output (54 of 61 ps)
     - +35.2
   * - func SS
     - 4
     - ``u_correlator.u_control.x1_q[2]``
     - ``u_correlator.u_control.x1_q[0]``
     - 0
     - register clock-to-output (54 of 55 ps)
     - +35.8
   * - func SS
     - 5
     - ``u_despreader.mul_x[8]``
     - ``u_despreader.seq_symbol[6]``
     - 0
     - register clock-to-output (67 of 69 ps)
     - +38.7
   * - shift FF
     - 1
     - ``u_correlator.u_control.det_strobe``
     - ``det_strobe``
     - 2
     - register clock-to-output (24 of 40 ps)
     - +6.8
   * - shift FF
     - 2
     - ``u_clocks.divide_by_2``
     - ``u_clocks.divide_by_2``
     - 0
     - register clock-to-output (26 of 26 ps)
     - +7.7
   * - shift FF
     - 3
     - ``u_field.u_record.rec_data[39]``
     - ``u_field.u_sweep.last_cdown[5]``
     - 0
     - register clock-to-output (36 of 36 ps)
     - +12.6
   * - shift FF
     - 4
     - ``u_decoder.u_check.g_lane[3].g_row[1].sign_bits[11]``
     - ``u_decoder.u_check.g_lane[3].g_row[1].sign_bits[0]``
     - 0
     - register clock-to-output (36 of 36 ps)
     - +12.7
   * - shift FF
     - 5
     - ``u_decoder.u_datapath.buffer[9][132]``
     - ``u_decoder.u_check.current[29][21]``
     - 0
     - register clock-to-output (37 of 37 ps)
     - +12.7
   * - shift SS
     - 1
     - ``u_clocks.divide_by_2``
     - ``u_clocks.divide_by_2``
     - 0
     - register clock-to-output (47 of 47 ps)
     - +19.4
   * - shift SS
     - 2
     - ``u_despreader.mul_y[10]``
     - ``u_despreader.symbol[5]``
     - 0
     - register clock-to-output (61 of 62 ps)
     - +32.9
   * - shift SS
     - 3
     - ``u_correlator.u_control.det_strobe``
     - ``det_strobe``
     - 2
     - register clock-to-output (42 of 67 ps)
     - +34.8
   * - shift SS
     - 4
     - ``u_despreader.mul_y[2]``
     - ``u_despreader.quad[1]``
     - 0
     - register clock-to-output (54 of 61 ps)
     - +35.2
   * - shift SS
     - 5
     - ``u_correlator.u_control.x1_q[2]``
     - ``u_correlator.u_control.x1_q[0]``
     - 0
     - register clock-to-output (54 of 55 ps)
     - +35.8

.. end generated hold

The divider's own toggle (``u_clocks.divide_by_2``, its QN fed back to D) is the worst register path in
both modes, since it sits at the root with almost no wire. Scan-chain hops follow, where one flop's output
goes straight to the next one's SI. In scan shift at FF the worst is the ``det_strobe`` output hold, which
depends on the reading of the port budget above.

Bypassed trees in scan shift
----------------------------

In scan shift clk_samp drives all three trees through the bypass multiplexers. The paths are grouped by the
tree of the launching and of the capturing register (found by walking each multiplexer's output to the
clock pins), with the worst setup path at SS and the worst hold slack at SS and FF of each pair. Setup
slacks are large because the shift period is 10 ns.

.. begin generated trees

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

.. list-table::
   :header-rows: 1
   :widths: 10 10 30 6 24 8 8 8

   * - Launch
     - Capture
     - Worst setup path, SS
     - Depth
     - Dominant delay
     - Setup (ps)
     - Hold SS (ps)
     - Hold FF (ps)
   * - clk_samp tree
     - clk_samp tree
     - ``u_despreader.z[0]`` to ``u_despreader.z[24]``
     - 28
     - adder and carry cells, u_despreader (309 of 745 ps)
     - +9,204.8
     - +19.4
     - +7.7
   * - clk_samp tree
     - clk_dec tree
     - ``u_despreader.sb_soft_xd[5]`` to ``u_decoder.soft_value[5]``
     - 5
     - buffers and inverters, cells added by the flow (226 of 326 ps)
     - +9,614.5
     - +99.3
     - +22.3
   * - clk_samp tree
     - clk_log tree
     - no path
     - 
     - 
     - 
     - 
     - 
   * - clk_dec tree
     - clk_samp tree
     - no path
     - 
     - 
     - 
     - 
     - 
   * - clk_dec tree
     - clk_dec tree
     - ``u_decoder.u_control.write_layer[1]`` to ``u_decoder.u_datapath.memory_wdata[101]``
     - 20
     - buffers and inverters, cells added by the flow (358 of 1163 ps)
     - +8,752.0
     - +43.9
     - +12.7
   * - clk_dec tree
     - clk_log tree
     - ``u_decoder.cw_bits_xl[2]`` to ``u_field.u_check.frame_fcs_ok``
     - 14
     - adder and carry cells, u_field (783 of 1182 ps)
     - +8,710.9
     - +82.0
     - +32.1
   * - clk_log tree
     - clk_samp tree
     - ``u_apb.u_core.cfg_rx_enable`` to ``u_correlator.u_control.countdown[4]``
     - 6
     - other gates, u_correlator (158 of 436 ps)
     - +9,429.7
     - +125.1
     - +69.0
   * - clk_log tree
     - clk_dec tree
     - ``u_apb.u_core.cfg_iter_cap[2]`` to ``u_decoder.u_collector.fill_cap[2]``
     - 4
     - other gates, u_decoder (194 of 313 ps)
     - +9,605.6
     - +117.4
     - +50.6
   * - clk_log tree
     - clk_log tree
     - ``u_apb.u_core.cfg_sweep_timeout[2]`` to ``u_field.u_sweep.count_unlogged[15]``
     - 38
     - other gates, u_field (965 of 1754 ps)
     - +8,167.0
     - +49.2
     - +12.6

.. end generated trees

Hold is the concern in this mode, because a path between two trees sees the skew between them, and in
capture the bypass takes the divider flop out of the divided trees. The cross-tree hold slacks stay close
to those of the same interfaces in the functional mode (integration notes, Crossings), and the worst
register-to-register hold in scan shift is within one tree.

Excerpts
--------

A few lines of the report of each group's worst path (``report_checks -format full``).

.. begin generated excerpts

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

::

    [func SS setup:clk_samp]
    Startpoint: u_despreader.z[0]$_DFFE_PP_
    Endpoint: u_despreader.z[24]$_DFFE_PP_
     338.9  338.9   clock network delay (propagated)
       0.0  338.9 ^ u_despreader.z[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
      69.6  408.5 ^ u_despreader.z[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      26.0  434.5 ^ u_despreader._3201_/Y (OR2x2_ASAP7_75t_SL)
       ...
      39.1 1083.6 v u_despreader._3420_/Y (AO222x2_ASAP7_75t_SL)
       0.0 1083.6 v u_despreader.z[24]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
           1083.6   data arrival time
     -18.1 1140.5   library setup time
           1140.5   data required time
             56.8   slack (MET)

    [func SS setup:clk_dec]
    Startpoint: u_decoder.u_control.write_layer[1]$_SDFFE_PP0P_
    Endpoint: u_decoder.u_datapath.memory_wdata[101]$_DFF_P_
     387.3  387.3   clock network delay (propagated)
       0.0  387.3 ^ u_decoder.u_control.write_layer[1]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
      87.9  475.2 v u_decoder.u_control.write_layer[1]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
      56.6  531.8 v u_decoder._37544_/Y (OR2x4_ASAP7_75t_SL)
       ...
      16.3 1550.7 ^ u_decoder._38814_/Y (INVx1_ASAP7_75t_R)
       0.1 1550.7 ^ u_decoder.u_datapath.memory_wdata[101]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
           1550.7   data arrival time
     -37.3 1981.8   library setup time
           1981.8   data required time
            431.0   slack (MET)

    [func SS setup:sram>clk_dec]
    Startpoint: u_decoder.g_post[3].u_post.u_macro
    Endpoint: u_decoder.u_datapath.buffer[0][54]$_DFF_P_
     426.8  426.8   clock network delay (propagated)
       0.0  426.8 ^ u_decoder.g_post[3].u_post.u_macro/rclk (fakeregfile_64x64)
     239.8  666.6 v u_decoder.g_post[3].u_post.u_macro/rdata_out[26] (fakeregfile_64x64)
      39.5  706.1 ^ u_decoder._35164_/Y (INVx1_ASAP7_75t_R)
       ...
      32.7 1393.5 ^ remap5736/Y (OAI21xp33_ASAP7_75t_R)
       0.1 1393.5 ^ u_decoder.u_datapath.buffer[0][54]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
           1393.5   data arrival time
     -43.2 1964.2   library setup time
           1964.2   data required time
            570.7   slack (MET)

    [func SS setup:clk_log]
    Startpoint: u_decoder.cw_bits_xl[2]$_SDFFE_PP0P_
    Endpoint: u_field.u_check.frame_fcs_ok$_DFF_P_
     379.8 2083.8   clock network delay (propagated)
       0.0 2083.8 ^ u_decoder.cw_bits_xl[2]$_SDFFE_PP0P_/CLK (SDFHx4_ASAP7_75t_R)
      87.4 2171.2 ^ u_decoder.cw_bits_xl[2]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_R)
      90.2 2261.4 ^ rebuffer6196/Y (HB1xp67_ASAP7_75t_R)
       ...
      24.1 3265.4 ^ u_field._4193_/Y (AND3x1_ASAP7_75t_SL)
       0.0 3265.4 ^ u_field.u_check.frame_fcs_ok$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
           3265.4   data arrival time
     -34.9 3591.7   library setup time
           3591.7   data required time
            326.3   slack (MET)

    [func SS setup:rec_clk]
    Startpoint: u_field.u_record.rec_data[46]$_DFF_P_
    Endpoint: rec_data[46] (output port clocked by rec_clk)
     365.1  365.1   clock network delay (propagated)
       0.0  365.1 ^ u_field.u_record.rec_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      99.5  464.6 v u_field.u_record.rec_data[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      47.5  512.0 ^ u_field._2493_/Y (INVxp33_ASAP7_75t_R)
      54.8  566.9 ^ rec_data_46_port6119/Y (BUFx4f_ASAP7_75t_R)
       1.3  568.1 ^ rec_data[46] (out)
            568.1   data arrival time
    -1700.0 1965.2   output external delay
           1965.2   data required time
           1397.0   slack (MET)

    [func SS setup:pclk>clk_log]
    Startpoint: u_apb.u_bus.read_address[0]$_DFFE_PP_
    Endpoint: u_apb.u_core.core_rd_addr[8]$_DFFE_PP_
       0.0    0.0 ^ u_apb.u_bus.read_address[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     109.9  109.9 v u_apb.u_bus.read_address[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      66.2  176.2 v u_apb._1248_/Y (OR3x1_ASAP7_75t_R)
      54.6  230.8 ^ u_apb._1252_/Y (NOR2xp33_ASAP7_75t_R)
       ...
      62.8  573.0 v u_apb._1274_/Y (AO332x1_ASAP7_75t_R)
       0.1  573.1 v u_apb.u_core.core_rd_addr[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
            573.1   data arrival time
     -20.2 3387.8   library setup time
    3408.0 3408.0   max_delay
           3387.8   data required time
           2814.7   slack (MET)

    [func SS setup:clk_log>pclk]
    Startpoint: u_apb.u_core.read_data_first[6]$_DFF_P_
    Endpoint: u_apb.u_bus.prdata[6]$_SDFF_PP0_
       0.0    0.0 ^ u_apb.u_core.read_data_first[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      84.7   84.7 v u_apb.u_core.read_data_first[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
      51.6  136.3 ^ u_apb._1136_/Y (OAI22xp33_ASAP7_75t_R)
      52.8  189.1 ^ u_apb._1137_/Y (AO221x1_ASAP7_75t_R)
       0.1  189.2 ^ u_apb.u_bus.prdata[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
            189.2   data arrival time
     -37.0 3371.0   library setup time
    3408.0 3408.0   max_delay
           3371.0   data required time
           3181.8   slack (MET)

    [func FF hold:all]
    Startpoint: u_clocks.divide_by_2$_DFF_P_
    Endpoint: u_clocks.divide_by_2$_DFF_P_
      26.8   26.8   clock network delay (propagated)
       0.0   26.8 ^ u_clocks.divide_by_2$_DFF_P_/CLK (DFFHQNx1_ASAP7_75t_SL)
      26.2   53.0 v u_clocks.divide_by_2$_DFF_P_/QN (DFFHQNx1_ASAP7_75t_SL)
       0.1   53.1 v u_clocks.divide_by_2$_DFF_P_/D (DFFHQNx1_ASAP7_75t_SL)
             53.1   data arrival time
       8.6   45.4   library hold time
             45.4   data required time
              7.7   slack (MET)

    [shift FF hold:all]
    Startpoint: u_correlator.u_control.det_strobe$_SDFF_PP0_
    Endpoint: det_strobe (output port clocked by clk_samp)
     169.0  169.0   clock network delay (propagated)
       0.0  169.0 ^ u_correlator.u_control.det_strobe$_SDFF_PP0_/CLK (SDFHx4_ASAP7_75t_SL)
      24.1  193.1 v u_correlator.u_control.det_strobe$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)
       4.5  197.6 ^ u_correlator._13532_/Y (INVx4_ASAP7_75t_SL)
      10.0  207.5 ^ det_strobeport6044/Y (BUFx12f_ASAP7_75t_SL)
       1.1  208.6 ^ det_strobe (out)
            208.6   data arrival time
       0.0  201.8   output external delay
            201.8   data required time
              6.8   slack (MET)

    [shift SS setup:log>samp]
    Startpoint: u_apb.u_core.cfg_rx_enable$_SDFF_PP1_
    Endpoint: u_correlator.u_control.countdown[4]$_SDFFE_PP0P_
     366.7  366.7   clock network delay (propagated)
       0.0  366.7 ^ u_apb.u_core.cfg_rx_enable$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_R)
      84.5  451.2 v u_apb.u_core.cfg_rx_enable$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_R)
      51.1  502.3 ^ u_apb._1204_/Y (INVx2_ASAP7_75t_SL)
       ...
      19.6  802.2 ^ u_correlator._17394_/Y (INVxp33_ASAP7_75t_L)
       0.1  802.2 ^ u_correlator.u_control.countdown[4]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
            802.2   data arrival time
     -34.4 10231.9   library setup time
           10231.9   data required time
           9429.7   slack (MET)

    [shift SS hold:samp>dec]
    Startpoint: u_despreader.snr[11]$_SDFFE_PP0P_
    Endpoint: u_decoder.soft_snr[11]$_DFF_P_
     291.8  291.8   clock network delay (propagated)
       0.0  291.8 ^ u_despreader.snr[11]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      76.8  368.7 ^ u_despreader.snr[11]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      21.7  390.3 v u_despreader._4727_/Y (INVx1_ASAP7_75t_R)
      95.1  485.4 v hold7737/Y (HB4xp67_ASAP7_75t_R)
       0.0  485.5 v u_decoder.soft_snr[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
            485.5   data arrival time
       5.7  386.1   library hold time
            386.1   data required time
             99.3   slack (MET)


.. end generated excerpts

Run table
---------

One line for the run table, from the sessions above. The layout is the signed-off one, so overflow, DRC
and area are those of run record ``signoff_pass``.

.. begin generated summary

..
   Generated by scripts/timing_tables.py from the sta sessions on build/signoff-full and build/sswd/final/sswd.v. Regenerate with make timing-reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``worst_paths.rst``
     - routed layout timed again on sign-off's parasitics, both modes
     - +56.8 (func), +4,493.8 (shift)
     - 0
     - +7.7 (func FF), +6.8 (shift FF)
     - n/a
     - n/a
     - n/a

.. end generated summary

Checks seen to fail
-------------------

The tables are written by ``scripts/timing_tables.py``, which stops with a non-zero exit on a missing
session file or report section and on a count that does not add up. Besides the timer check above, it was
seen to fail on these inputs:

- A sign-off folder without its report (``make timing-tables SIGNOFF_OUT=build/none``)::

    timing-reports: missing build/none/report.json
    make: *** [flow/reports.mk:21: report-inputs] Error 1

- The sessions of this run held against the sign-off of the first routed layout
  (``--signoff build/signoff-full``), which no longer matches the netlist::

    func SS setup: sign-off 66.438 ps, session 56.824 ps, MISS
    func FF hold: sign-off 4.181 ps, session 7.699 ps, MISS
    timing_tables: FAIL, 8 worst slacks differ from the sign-off's by more than 1.0 ps

Open
----

- The port hold of ``det_strobe`` in scan shift passes only under the early reading of the reference
  register's arrival. Against the mean arrival it is about 7.7 ps short at FF.
- The typical corner is timed for its worst slack only.
- The SRAM views are typical only, so paths from and into the macros are estimates.
- The kind of each cell on a path is read from its library cell name, and the unit from its instance name,
  so the lane shifter is named only where the path starts at a posterior SRAM.
