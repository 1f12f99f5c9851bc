// Clocks and clock checks
real period_ns = 0.852;
real pclk_phase_ns = PCLK_PHASE_NS;
bit  plusargs_read = 1'b0;
real clk_samp_rise_ns = -1.0;
int  clk_samp_edges = 0;
real rec_clk_rise_ns = -1.0;
int  rec_clk_edges = 0;
int  rec_clk_misaligned = 0;

// Read the run's plusargs before any clock starts
initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
        test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
        period_ns = 0.852;
    end
    if ($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns)) begin
        note($sformatf("pclk phase %.3f ns", pclk_phase_ns));
    end
    plusargs_read = 1'b1;
end

// Generate clk_samp at the run's period
initial begin
    #(0.001);
    forever begin
        #(period_ns / 2.0);
        clk_samp = 1'b1;
        clk_samp_rise_ns = $realtime;
        clk_samp_edges = clk_samp_edges + 1;
        #(period_ns / 2.0);
        clk_samp = 1'b0;
    end
end

// Generate pclk with an odd phase against clk_samp, or the run's own
initial begin
    wait (plusargs_read);
    #(pclk_phase_ns);
    forever begin
        pclk = 1'b1;
        #(PCLK_PERIOD_NS / 2.0);
        pclk = 1'b0;
        #(PCLK_PERIOD_NS / 2.0);
    end
end

// Check that rec_clk rises only with clk_samp, every fourth clk_samp edge. A random start
// value can give rec_clk a rising step at time 0, before any clock edge, which is not judged.
always @(posedge rec_clk) begin
    if (clk_samp_rise_ns >= 0.0) begin
        if (!clk_samp || clk_samp_rise_ns != $realtime) begin
            rec_clk_misaligned = rec_clk_misaligned + 1;
            fail($sformatf("rec_clk rose at %.3f ns without a clk_samp edge (last %.3f ns)",
                           $realtime, clk_samp_rise_ns));
        end
        if (rec_clk_rise_ns >= 0.0 && test_mode == 1'b0
            && ($realtime - rec_clk_rise_ns > 4.0 * period_ns + 0.002
                || $realtime - rec_clk_rise_ns < 4.0 * period_ns - 0.002)) begin
            fail($sformatf("rec_clk period %.3f ns, not four clk_samp periods",
                           $realtime - rec_clk_rise_ns));
        end
        rec_clk_rise_ns = $realtime;
        rec_clk_edges = rec_clk_edges + 1;
    end
end

// Check that rec_clk never stops, through either reset
always @(posedge clk_samp) begin
    if (rec_clk_rise_ns >= 0.0 && $realtime - rec_clk_rise_ns > 4.5 * period_ns) begin
        fail($sformatf("rec_clk stopped: last rising edge at %.3f ns", rec_clk_rise_ns));
        rec_clk_rise_ns = $realtime;
    end
end
