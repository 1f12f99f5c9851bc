// Shadow of the mutated pair pass flag in sswd_lp's gated correlator control
module pair_pass_gated_shadow (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        fe_valid,
    input  wire        cfg_rx_enable,
    input  wire        ds_done,
    input  wire [2:0]  passed,
    input  wire [50:0] metric_p,
    input  wire [2:0]  greater,
    input  wire [26:0] gb_i_p,
    input  wire [26:0] gb_q_p,
    input  wire [26:0] ga_i_p,
    input  wire [26:0] ga_q_p,
    input  wire [27:0] theta
);

    wire datapath_idle;
    wire datapath_clk;
    wire armed;
    wire det_strobe;
    wire [7:0] nco_step;
    wire ds_start;
    wire [1:0] ds_lane;

    // Gate the datapath as the correlator does
    sswd_clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (rst | ~datapath_idle),
        .scan_en (scan_en),
        .gclk    (datapath_clk)
    );

    sswd_correlator_control u_control (
        .clk (clk), .datapath_clk (datapath_clk), .rst (rst), .fe_valid (fe_valid),
        .cfg_rx_enable (cfg_rx_enable), .ds_done (ds_done), .passed (passed), .metric_p (metric_p),
        .greater (greater), .gb_i_p (gb_i_p), .gb_q_p (gb_q_p), .ga_i_p (ga_i_p), .ga_q_p (ga_q_p),
        .theta (theta), .armed (armed), .datapath_idle (datapath_idle), .det_strobe (det_strobe),
        .nco_step (nco_step), .ds_start (ds_start), .ds_lane (ds_lane)
    );

    // Toggle clk at every solver step, so that a clock cycle is two steps
    (* gclk *) wire step;
    reg clk_before;

    always @(posedge step) begin
        clk_before <= clk;
    end

    always @(*) begin
        assume (clk != clk_before);
    end

    // Load the shadow by mutant 95's rule at the flag's own clock
    reg shadow_pass;

    always @(posedge datapath_clk) begin
        shadow_pass <= (u_control.op3 == 2'd1) ? shadow_pass : u_control.pass3;
    end

    // Compare it wherever the control reads its own flag
    always @(*) begin
        if (u_control.pair_done) begin
            assert (shadow_pass == u_control.pair_pass);
        end
    end

endmodule
