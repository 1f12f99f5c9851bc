// APB unit with the handshake signals brought out for the proof
module config_handshake_probe #(
    parameter MUTANT = 0
) (
    input  wire        pclk,
    input  wire        clk_log,
    input  wire        rst_n,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [12:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire        core_rd_ack,
    input  wire [31:0] core_rd_data,
    input  wire        core_rd_kept,
    output wire        rst_log,
    output wire        rst_pclk,
    output wire        core_rst_pclk,
    output wire        request,
    output wire [38:0] hold,
    output wire        held,
    output wire        acknowledge_seen,
    output wire        request_first,
    output wire        request_seen,
    output wire        acknowledge,
    output wire        capture,
    output wire [36:0] bus_config,
    output wire [36:0] core_config,
    output wire        cmd_end_sweep,
    output wire        cmd_release_bank
);

    wire        rst_samp;
    wire        rst_dec;
    wire [31:0] prdata;
    wire        pready;
    wire        pslverr;
    wire [15:0] cfg_det_threshold;
    wire        cfg_rx_enable;
    wire [3:0]  cfg_iter_cap;
    wire [15:0] cfg_sweep_timeout;
    wire        core_rd_req;
    wire [10:0] core_rd_addr;

    sswd_resets u_resets (
        .clk_samp      (clk_log),
        .clk_dec       (clk_log),
        .clk_log       (clk_log),
        .pclk          (pclk),
        .rst_n         (rst_n),
        .presetn       (presetn),
        .test_mode     (1'b0),
        .rst_samp      (rst_samp),
        .rst_dec       (rst_dec),
        .rst_log       (rst_log),
        .rst_pclk      (rst_pclk),
        .core_rst_pclk (core_rst_pclk)
    );

    // Pick the APB unit as written or with the mutation
    generate
        if (MUTANT) begin : g_unit
            sswd_apb_m9 u_apb (
                .pclk (pclk), .rst_pclk (rst_pclk), .core_rst_pclk (core_rst_pclk),
                .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr),
                .pwdata (pwdata), .pstrb (pstrb), .pprot (3'd0),
                .prdata (prdata), .pready (pready), .pslverr (pslverr),
                .clk_log (clk_log), .rst_log (rst_log), .scan_en (1'b0),
                .cfg_det_threshold (cfg_det_threshold), .cfg_rx_enable (cfg_rx_enable),
                .cfg_iter_cap (cfg_iter_cap), .cfg_sweep_timeout (cfg_sweep_timeout),
                .cmd_end_sweep (cmd_end_sweep), .cmd_release_bank (cmd_release_bank),
                .core_rd_req (core_rd_req), .core_rd_addr (core_rd_addr),
                .core_rd_ack (core_rd_ack), .core_rd_data (core_rd_data), .core_rd_kept (core_rd_kept)
            );
        end else begin : g_unit
            sswd_apb u_apb (
                .pclk (pclk), .rst_pclk (rst_pclk), .core_rst_pclk (core_rst_pclk),
                .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr),
                .pwdata (pwdata), .pstrb (pstrb), .pprot (3'd0),
                .prdata (prdata), .pready (pready), .pslverr (pslverr),
                .clk_log (clk_log), .rst_log (rst_log), .scan_en (1'b0),
                .cfg_det_threshold (cfg_det_threshold), .cfg_rx_enable (cfg_rx_enable),
                .cfg_iter_cap (cfg_iter_cap), .cfg_sweep_timeout (cfg_sweep_timeout),
                .cmd_end_sweep (cmd_end_sweep), .cmd_release_bank (cmd_release_bank),
                .core_rd_req (core_rd_req), .core_rd_addr (core_rd_addr),
                .core_rd_ack (core_rd_ack), .core_rd_data (core_rd_data), .core_rd_kept (core_rd_kept)
            );
        end
    endgenerate

    // Handshake signals on both sides
    assign request = g_unit.u_apb.u_bus.cfg_request;
    assign hold = g_unit.u_apb.u_bus.cfg_hold;
    assign held = g_unit.u_apb.u_bus.held;
    assign acknowledge_seen = g_unit.u_apb.u_bus.cfg_acknowledge_seen;
    assign request_first = g_unit.u_apb.u_core.u_cfg_request_sync.stage1;
    assign request_seen = g_unit.u_apb.u_core.cfg_request_seen;
    assign acknowledge = g_unit.u_apb.u_core.cfg_acknowledge;
    assign capture = g_unit.u_apb.u_core.capture;
    assign bus_config = {g_unit.u_apb.u_bus.sweep_timeout, g_unit.u_apb.u_bus.iter_cap,
                         g_unit.u_apb.u_bus.rx_enable, g_unit.u_apb.u_bus.det_threshold};
    assign core_config = {cfg_sweep_timeout, cfg_iter_cap, cfg_rx_enable, cfg_det_threshold};

endmodule
