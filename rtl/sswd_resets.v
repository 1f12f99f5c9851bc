// Reset synchronizers
module sswd_resets (
    input  wire clk_samp,
    input  wire clk_dec,
    input  wire clk_log,
    input  wire pclk,
    input  wire rst_n,
    input  wire presetn,
    input  wire test_mode,
    output wire rst_samp,
    output wire rst_dec,
    output wire rst_log,
    output wire rst_pclk,
    output wire core_rst_pclk
);

    // Core reset into each synchronous domain
    sswd_reset_sync u_samp_sync (
        .clk       (clk_samp),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (rst_samp)
    );

    sswd_reset_sync u_dec_sync (
        .clk       (clk_dec),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (rst_dec)
    );

    sswd_reset_sync u_log_sync (
        .clk       (clk_log),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (rst_log)
    );

    // Bus reset into the APB domain
    sswd_reset_sync u_pclk_sync (
        .clk       (pclk),
        .reset_n   (presetn),
        .test_mode (test_mode),
        .reset     (rst_pclk)
    );

    // Core reset as seen by the bus side of the handshakes. Its loads on pclk
    // are not reset by it, so it asserts through the synchronizer as well.
    sswd_reset_seen u_core_seen_sync (
        .clk       (pclk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_rst_pclk)
    );

endmodule
