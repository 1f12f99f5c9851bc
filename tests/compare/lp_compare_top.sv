// Bench with a trace of the ports and the correlator's reads
`timescale 1ns/1ps

module lp_compare_top;

    sswd_tb bench ();

    // Correlator control
    wire [2:0]  state = bench.dut.u_correlator.u_control.state;
    wire [1:0]  op3 = bench.dut.u_correlator.u_control.op3;
    wire [7:0]  nco_step = bench.dut.u_correlator.nco_step;
    wire        ds_start = bench.dut.u_correlator.ds_start;
    wire [1:0]  ds_lane = bench.dut.u_correlator.ds_lane;

    // Datapath outputs that the control reads
    wire [2:0]  passed = bench.dut.u_correlator.u_detect.passed;
    wire [50:0] metric_p = bench.dut.u_correlator.u_detect.metric_p;
    wire [2:0]  greater = bench.dut.u_correlator.u_detect.greater;
    wire [26:0] gb_i_p = bench.dut.u_correlator.u_detect.gb_i_p;
    wire [26:0] gb_q_p = bench.dut.u_correlator.u_detect.gb_q_p;
    wire [26:0] ga_i_p = bench.dut.u_correlator.u_detect.ga_i_p;
    wire [26:0] ga_q_p = bench.dut.u_correlator.u_detect.ga_q_p;
    wire [27:0] theta = bench.dut.u_correlator.u_detect.theta;
    wire [18:0] real3 = bench.dut.u_correlator.u_control.real3;
    wire [18:0] imag3 = bench.dut.u_correlator.u_control.imag3;
    wire        cfo_done = bench.dut.u_correlator.u_control.cfo_done;
    wire [9:0]  cfo_angle = bench.dut.u_correlator.u_control.cfo_angle;

    int     trace = 0;
    longint cycles = 0;
    string  trace_path;

    // Open the trace and name its fields, the time in ns and then each
    // signal with its width
    initial begin
        if (!$value$plusargs("trace=%s", trace_path)) begin
            $fatal(1, "lp_compare_top: no +trace=FILE");
        end
        trace = $fopen(trace_path, "w");
        if (trace == 0) begin
            $fatal(1, "lp_compare_top: cannot write %s", trace_path);
        end
        $fwrite(trace, "fields time state:3 op3:2");
        $fwrite(trace, " det_strobe:1 rec_clk:1 rec_valid:1 rec_data:64 prdata:32 pready:1 pslverr:1 scan_out:16");
        $fwrite(trace, " nco_step:8 ds_start:1 ds_lane:2");
        $fwrite(trace, " passed:3 metric_p:51 greater:3 gb_i_p:27 gb_q_p:27 ga_i_p:27 ga_q_p:27 theta:28");
        $fwrite(trace, " real3:19 imag3:19 cfo_done:1 cfo_angle:10\n");
    end

    // Write one line in the middle of every clk_samp cycle, after its rising
    // edge has settled. The bus outputs are read on this timebase too: about
    // twelve samples in every pclk cycle, and four in every rec_clk cycle.
    always @(negedge bench.clk_samp) begin
        $fwrite(trace, "%0.3f %h %h", $realtime, state, op3);
        $fwrite(trace, " %h %h %h %h %h %h %h %h", bench.det_strobe, bench.rec_clk, bench.rec_valid, bench.rec_data,
                bench.prdata, bench.pready, bench.pslverr, bench.scan_out);
        $fwrite(trace, " %h %h %h", nco_step, ds_start, ds_lane);
        $fwrite(trace, " %h %h %h %h %h %h %h %h", passed, metric_p, greater, gb_i_p, gb_q_p, ga_i_p, ga_q_p, theta);
        $fwrite(trace, " %h %h %h %h\n", real3, imag3, cfo_done, cfo_angle);
        cycles = cycles + 1;
    end

    // Close the trace with its length once the bench has finished
    final begin
        if (trace != 0) begin
            $fwrite(trace, "end %0d\n", cycles);
            $fclose(trace);
        end
    end

endmodule
