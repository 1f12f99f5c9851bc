// Crossing registers load only when the phase count allows it

// Despreader outputs to clk_dec: held unless samp_phase[0] was 0 or in reset
module despreader_rule (
    input  wire        clk,
    input  wire        rst,
    input  wire [1:0]  samp_phase,
    input  wire        fe_valid,
    input  wire [20:0] fe_i,
    input  wire [20:0] fe_q,
    input  wire        ds_start,
    input  wire [1:0]  ds_lane
);

    wire        ds_done;
    wire        sb_valid_xd;
    wire [5:0]  sb_soft_xd;
    wire        sb_first_xd;
    wire        sb_last_xd;
    wire [15:0] sb_snr_xd;
    wire        sb_abort_xd;

    sswd_despreader u_despreader (
        .clk         (clk),
        .rst         (rst),
        .samp_phase  (samp_phase),
        .fe_valid    (fe_valid),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .ds_start    (ds_start),
        .ds_lane     (ds_lane),
        .ds_done     (ds_done),
        .sb_valid_xd (sb_valid_xd),
        .sb_soft_xd  (sb_soft_xd),
        .sb_first_xd (sb_first_xd),
        .sb_last_xd  (sb_last_xd),
        .sb_snr_xd   (sb_snr_xd),
        .sb_abort_xd (sb_abort_xd)
    );

    wire [25:0] crossing = {sb_valid_xd, sb_soft_xd, sb_first_xd, sb_last_xd, sb_snr_xd, sb_abort_xd};
    reg  [25:0] crossing_before;
    reg         load_allowed_before;
    reg         started = 1'b0;

    always @(posedge clk) begin
        crossing_before <= crossing;
        load_allowed_before <= rst || !samp_phase[0];
        started <= 1'b1;
    end

    always @* begin
        if (started && !load_allowed_before) begin
            assert (crossing == crossing_before);
        end
    end

endmodule

// Decoder outputs to clk_log: held unless dec_phase was 0 or in reset
module decoder_rule #(
    parameter LANES = 21
) (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        dec_phase,
    input  wire        sb_valid_xd,
    input  wire [5:0]  sb_soft_xd,
    input  wire        sb_first_xd,
    input  wire        sb_last_xd,
    input  wire [15:0] sb_snr_xd,
    input  wire        sb_abort_xd,
    input  wire [3:0]  cfg_iter_cap
);

    wire        cw_valid_xl;
    wire [87:0] cw_bits_xl;
    wire [15:0] cw_snr_xl;
    wire [3:0]  cw_iterations_xl;
    wire        cw_parity_ok_xl;
    wire        cw_dropped_xl;

    sswd_decoder #(
        .LANES (LANES)
    ) u_decoder (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (scan_en),
        .dec_phase        (dec_phase),
        .sb_valid_xd      (sb_valid_xd),
        .sb_soft_xd       (sb_soft_xd),
        .sb_first_xd      (sb_first_xd),
        .sb_last_xd       (sb_last_xd),
        .sb_snr_xd        (sb_snr_xd),
        .sb_abort_xd      (sb_abort_xd),
        .cfg_iter_cap     (cfg_iter_cap),
        .cw_valid_xl      (cw_valid_xl),
        .cw_bits_xl       (cw_bits_xl),
        .cw_snr_xl        (cw_snr_xl),
        .cw_iterations_xl (cw_iterations_xl),
        .cw_parity_ok_xl  (cw_parity_ok_xl),
        .cw_dropped_xl    (cw_dropped_xl)
    );

    wire [110:0] crossing = {cw_valid_xl, cw_bits_xl, cw_snr_xl, cw_iterations_xl, cw_parity_ok_xl, cw_dropped_xl};
    reg  [110:0] crossing_before;
    reg          load_allowed_before;
    reg          started = 1'b0;

    always @(posedge clk) begin
        crossing_before <= crossing;
        load_allowed_before <= rst || !dec_phase;
        started <= 1'b1;
    end

    always @* begin
        if (started && !load_allowed_before) begin
            assert (crossing == crossing_before);
        end
    end

endmodule
