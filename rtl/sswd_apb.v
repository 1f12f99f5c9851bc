// APB registers and crossings to clk_log
module sswd_apb (
    input  wire        pclk,
    input  wire        rst_pclk,
    input  wire        core_rst_pclk,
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
    input  wire        clk_log,
    input  wire        rst_log,
    input  wire        scan_en,
    output wire [15:0] cfg_det_threshold,
    output wire        cfg_rx_enable,
    output wire [3:0]  cfg_iter_cap,
    output wire [15:0] cfg_sweep_timeout,
    output wire        cmd_end_sweep,
    output wire        cmd_release_bank,
    output wire        core_rd_req,
    output wire [10:0] core_rd_addr,
    input  wire        core_rd_ack,
    input  wire [31:0] core_rd_data,
    input  wire        core_rd_kept
);

    wire        cfg_request;
    wire [38:0] cfg_hold;
    wire        cfg_acknowledge;
    wire        read_request;
    wire [10:0] read_address;
    wire        read_acknowledge;
    wire [31:0] read_data_first;
    wire [31:0] read_data_second;
    wire        read_kept;

    // Bus bits that no register uses (byte offset, upper data, protection)
    wire [22:0] unused_bits = {pprot, paddr[1:0], pwdata[31:16], pstrb[3:2]};

    // Bus side on pclk
    sswd_apb_bus u_bus (
        .pclk             (pclk),
        .rst_pclk         (rst_pclk),
        .core_rst_pclk    (core_rst_pclk),
        .scan_en          (scan_en),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .word             (paddr[12:2]),
        .pwdata           (pwdata[15:0]),
        .pstrb            (pstrb[1:0]),
        .prdata           (prdata),
        .pready           (pready),
        .pslverr          (pslverr),
        .cfg_request      (cfg_request),
        .cfg_hold         (cfg_hold),
        .cfg_acknowledge  (cfg_acknowledge),
        .read_request     (read_request),
        .read_address     (read_address),
        .read_acknowledge (read_acknowledge),
        .read_data_first  (read_data_first),
        .read_data_second (read_data_second),
        .read_kept        (read_kept)
    );

    // Core side on clk_log
    sswd_apb_core u_core (
        .clk               (clk_log),
        .rst               (rst_log),
        .scan_en           (scan_en),
        .cfg_request       (cfg_request),
        .cfg_hold          (cfg_hold),
        .cfg_acknowledge   (cfg_acknowledge),
        .read_request      (read_request),
        .read_address      (read_address),
        .read_acknowledge  (read_acknowledge),
        .read_data_first   (read_data_first),
        .read_data_second  (read_data_second),
        .read_kept         (read_kept),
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

endmodule
