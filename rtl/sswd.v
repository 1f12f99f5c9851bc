// SSW frame detector and decoder
module sswd #(
    // Decoder lanes: 21 in the released build, 42 in the derivative sswd42,
    // whose design description defines SSWD42
`ifdef SSWD42
    parameter LANES = 42
`else
    parameter LANES = 21
`endif
) (
    input  wire        clk_samp,
    input  wire        rst_n,
    input  wire        samp_valid,
    input  wire [17:0] samp_i,
    input  wire [17:0] samp_q,
    output wire        det_strobe,
    output wire        rec_clk,
    output wire        rec_valid,
    output wire [63:0] rec_data,
    input  wire        rec_ready,
    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [12:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire [2:0]  pprot,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    // Clocks and resets
    wire       clk_samp_tree;
    wire       clk_dec;
    wire       clk_log;
    wire [1:0] samp_phase;
    wire       dec_phase;
    wire       rst_samp;
    wire       rst_dec;
    wire       rst_log;
    wire       rst_pclk;
    wire       core_rst_pclk;

    // Configuration and commands
    wire [15:0] cfg_det_threshold;
    wire        cfg_rx_enable;
    wire [3:0]  cfg_iter_cap;
    wire [15:0] cfg_sweep_timeout;
    wire        cmd_end_sweep;
    wire        cmd_release_bank;
    wire        core_rd_req;
    wire [10:0] core_rd_addr;
    wire        core_rd_ack;
    wire [31:0] core_rd_data;
    wire        core_rd_kept;

    // Derotated samples and frame timing
    wire        fe_valid;
    wire [20:0] fe_i;
    wire [20:0] fe_q;
    wire [7:0]  nco_step;
    wire        ds_start;
    wire [1:0]  ds_lane;
    wire        ds_done;

    // Soft bits into the decoder
    wire        sb_valid_xd;
    wire [5:0]  sb_soft_xd;
    wire        sb_first_xd;
    wire        sb_last_xd;
    wire [15:0] sb_snr_xd;
    wire        sb_abort_xd;

    // Codewords into the field unit
    wire        cw_valid_xl;
    wire [87:0] cw_bits_xl;
    wire [15:0] cw_snr_xl;
    wire [3:0]  cw_iterations_xl;
    wire        cw_parity_ok_xl;
    wire        cw_dropped_xl;

    sswd_clocks u_clocks (
        .clk_samp      (clk_samp),
        .test_mode     (test_mode),
        .clk_samp_tree (clk_samp_tree),
        .clk_dec       (clk_dec),
        .clk_log       (clk_log),
        .samp_phase    (samp_phase),
        .dec_phase     (dec_phase)
    );

    sswd_resets u_resets (
        .clk_samp      (clk_samp_tree),
        .clk_dec       (clk_dec),
        .clk_log       (clk_log),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .test_mode     (test_mode),
        .rst_samp      (rst_samp),
        .rst_dec       (rst_dec),
        .rst_log       (rst_log),
        .rst_pclk      (rst_pclk),
        .core_rst_pclk (core_rst_pclk)
    );

    // Forward clk_log to the MAC with the record port
    assign rec_clk = clk_log;

    // Receiver chain on clk_samp
    sswd_frontend u_frontend (
        .clk        (clk_samp_tree),
        .rst        (rst_samp),
        .samp_valid (samp_valid),
        .samp_i     (samp_i),
        .samp_q     (samp_q),
        .nco_step   (nco_step),
        .fe_valid   (fe_valid),
        .fe_i       (fe_i),
        .fe_q       (fe_q)
    );

    sswd_correlator u_correlator (
        .clk               (clk_samp_tree),
        .rst               (rst_samp),
        .fe_valid          (fe_valid),
        .fe_i              (fe_i),
        .fe_q              (fe_q),
        .cfg_det_threshold (cfg_det_threshold),
        .cfg_rx_enable     (cfg_rx_enable),
        .ds_done           (ds_done),
        .det_strobe        (det_strobe),
        .nco_step          (nco_step),
        .ds_start          (ds_start),
        .ds_lane           (ds_lane)
    );

    sswd_despreader u_despreader (
        .clk         (clk_samp_tree),
        .rst         (rst_samp),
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

    sswd_decoder #(
        .LANES (LANES)
    ) u_decoder (
        .clk              (clk_dec),
        .rst              (rst_dec),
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

    sswd_field u_field (
        .clk               (clk_log),
        .rst               (rst_log),
        .scan_en           (scan_en),
        .cw_valid_xl       (cw_valid_xl),
        .cw_bits_xl        (cw_bits_xl),
        .cw_snr_xl         (cw_snr_xl),
        .cw_iterations_xl  (cw_iterations_xl),
        .cw_parity_ok_xl   (cw_parity_ok_xl),
        .cw_dropped_xl     (cw_dropped_xl),
        .rec_valid         (rec_valid),
        .rec_data          (rec_data),
        .rec_ready         (rec_ready),
        .cfg_sweep_timeout (cfg_sweep_timeout),
        .cmd_end_sweep     (cmd_end_sweep),
        .cmd_release_bank  (cmd_release_bank),
        .core_rd_req       (core_rd_req),
        .core_rd_addr      (core_rd_addr),
        .core_rd_ack       (core_rd_ack),
        .core_rd_data      (core_rd_data),
        .core_rd_kept      (core_rd_kept)
    );

    sswd_apb u_apb (
        .pclk              (pclk),
        .rst_pclk          (rst_pclk),
        .core_rst_pclk     (core_rst_pclk),
        .psel              (psel),
        .penable           (penable),
        .pwrite            (pwrite),
        .paddr             (paddr),
        .pwdata            (pwdata),
        .pstrb             (pstrb),
        .pprot             (pprot),
        .prdata            (prdata),
        .pready            (pready),
        .pslverr           (pslverr),
        .clk_log           (clk_log),
        .rst_log           (rst_log),
        .scan_en           (scan_en),
        .cfg_det_threshold (cfg_det_threshold),
        .cfg_rx_enable     (cfg_rx_enable),
        .cfg_iter_cap      (cfg_iter_cap),
        .cfg_sweep_timeout (cfg_sweep_timeout),
        .cmd_end_sweep     (cmd_end_sweep),
        .cmd_release_bank  (cmd_release_bank),
        .core_rd_req       (core_rd_req),
        .core_rd_addr      (core_rd_addr),
        .core_rd_ack       (core_rd_ack),
        .core_rd_data      (core_rd_data),
        .core_rd_kept      (core_rd_kept)
    );

    // Scan chains are stitched after placement; scan_in is read there
    assign scan_out = 16'd0;

endmodule
