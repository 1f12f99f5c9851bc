// sswd_lp's gated correlator control as designed against mutant 95 on the pair pass flag
module pair_pass_gated_miter (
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

    wire [20:0] design_word;
    wire [20:0] mutant_word;
    wire        datapath_clk;

    // One gate for both sides, on the design's enable. The enables are
    // compared below, so the first step at which they could differ fails.
    sswd_clock_gate u_datapath_gate (
        .clk     (clk),
        .enable  (rst | ~design_word[20]),
        .scan_en (scan_en),
        .gclk    (datapath_clk)
    );

    sswd_correlator_control u_design (
        .clk (clk), .datapath_clk (datapath_clk), .rst (rst), .fe_valid (fe_valid),
        .cfg_rx_enable (cfg_rx_enable), .ds_done (ds_done), .passed (passed), .metric_p (metric_p),
        .greater (greater), .gb_i_p (gb_i_p), .gb_q_p (gb_q_p), .ga_i_p (ga_i_p), .ga_q_p (ga_q_p),
        .theta (theta), .datapath_idle (design_word[20]), .armed (design_word[19]),
        .det_strobe (design_word[18]), .nco_step (design_word[17:10]), .ds_start (design_word[9]),
        .ds_lane (design_word[8:7])
    );

    sswd_correlator_control_m95 u_mutant (
        .clk (clk), .datapath_clk (datapath_clk), .rst (rst), .fe_valid (fe_valid),
        .cfg_rx_enable (cfg_rx_enable), .ds_done (ds_done), .passed (passed), .metric_p (metric_p),
        .greater (greater), .gb_i_p (gb_i_p), .gb_q_p (gb_q_p), .ga_i_p (ga_i_p), .ga_q_p (ga_q_p),
        .theta (theta), .datapath_idle (mutant_word[20]), .armed (mutant_word[19]),
        .det_strobe (mutant_word[18]), .nco_step (mutant_word[17:10]), .ds_start (mutant_word[9]),
        .ds_lane (mutant_word[8:7])
    );

    // Toggle clk at every solver step, as in the shadow task
    (* gclk *) wire step;
    reg clk_before;

    always @(posedge step) begin
        clk_before <= clk;
    end

    always @(*) begin
        assume (clk != clk_before);
    end

    assign design_word[6:0] = 7'd0;
    assign mutant_word[6:0] = 7'd0;

    // Compare every output, the gate's enable among them, at every step
    always @(*) begin
        assert (design_word == mutant_word);
    end

    // Registers of a side other than the pair pass flag
`define CONTROL_STATE(side) { \
        side.state, side.warm, side.window, side.best, side.previous_i, side.previous_q, side.countdown, \
        side.lane, side.peaks, side.missed, side.pairs, side.sum_re, side.sum_im, side.start_count, \
        side.start_lane, side.pair_re, side.pair_im, side.reference, side.cfo_final, side.cfo_start, \
        side.op1, side.op2, side.op3, side.x1_i, side.x1_q, side.y1_i, side.y1_q, side.pass1, side.pass2, \
        side.pass3, side.lane1, side.lane2, side.lane3, side.low_ii, side.low_qq, side.low_qi, side.low_iq, \
        side.high_ii, side.high_qq, side.high_qi, side.high_iq, side.real3, side.imag3, side.det_strobe, \
        side.nco_step, side.ds_start, side.ds_lane, side.datapath_idle, side.u_cfo.running, \
        side.u_cfo.count, side.u_cfo.x, side.u_cfo.y, side.u_cfo.z}

    // Follow the mutant's rule on the design's own pipeline, as the shadow task does
    reg shadow_pass;

    always @(posedge datapath_clk) begin
        shadow_pass <= (u_design.op3 == 2'd1) ? shadow_pass : u_design.pass3;
    end

    // Take the shadow task's result: the design's flag equals the shadow wherever it is read
    always @(*) begin
        if (u_design.pair_done) begin
            assume (u_design.pair_pass == shadow_pass);
        end
    end

    // Strengthen the induction: the sides agree but for the flag, and the mutant's flag is the shadow
    always @(*) begin
        assert (`CONTROL_STATE(u_design) == `CONTROL_STATE(u_mutant));
        assert (u_mutant.pair_pass == shadow_pass);
    end

endmodule
