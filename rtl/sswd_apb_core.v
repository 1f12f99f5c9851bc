// clk_log side of the APB handshakes
module sswd_apb_core (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cfg_request,
    input  wire [38:0] cfg_hold,
    output reg         cfg_acknowledge,
    input  wire        read_request,
    input  wire [10:0] read_address,
    output reg         read_acknowledge,
    output reg  [31:0] read_data_first,
    output reg  [31:0] read_data_second,
    output reg         read_kept,
    output reg  [15:0] cfg_det_threshold,
    output reg         cfg_rx_enable,
    output reg  [3:0]  cfg_iter_cap,
    output reg  [15:0] cfg_sweep_timeout,
    output reg         cmd_end_sweep,
    output reg         cmd_release_bank,
    output reg         core_rd_req,
    output reg  [10:0] core_rd_addr,
    input  wire        core_rd_ack,
    input  wire [31:0] core_rd_data,
    input  wire        core_rd_kept
);

    localparam [15:0] RESET_DET_THRESHOLD = 16'h1000;
    localparam [3:0]  RESET_ITER_CAP = 4'd8;
    localparam [15:0] RESET_SWEEP_TIMEOUT = 16'd128;

    // Synchronize the requests
    wire cfg_request_seen;
    wire read_request_seen;

    sswd_sync u_cfg_request_sync (
        .clk (clk),
        .d   (cfg_request),
        .q   (cfg_request_seen)
    );

    sswd_sync u_read_request_sync (
        .clk (clk),
        .d   (read_request),
        .q   (read_request_seen)
    );

    // Follow the request level; a bus reset only drops the request
    wire capture = cfg_request_seen & ~cfg_acknowledge;

    always @(posedge clk) begin
        if (rst) begin
            cfg_acknowledge <= 1'b0;
        end else begin
            cfg_acknowledge <= cfg_request_seen;
        end
    end

    // Take the whole configuration in the cycle the request is seen
    wire config_clock;

    sswd_clock_gate u_config_gate (
        .clk     (clk),
        .enable  (capture | rst),
        .scan_en (scan_en),
        .gclk    (config_clock)
    );

    always @(posedge config_clock) begin
        if (rst) begin
            cfg_det_threshold <= RESET_DET_THRESHOLD;
            cfg_rx_enable <= 1'b1;
            cfg_iter_cap <= RESET_ITER_CAP;
            cfg_sweep_timeout <= RESET_SWEEP_TIMEOUT;
        end else begin
            cfg_det_threshold <= cfg_hold[15:0];
            cfg_rx_enable <= cfg_hold[16];
            cfg_iter_cap <= cfg_hold[20:17];
            cfg_sweep_timeout <= cfg_hold[36:21];
        end
    end

    // Fire the commands once
    always @(posedge clk) begin
        if (rst) begin
            cmd_end_sweep <= 1'b0;
            cmd_release_bank <= 1'b0;
        end else begin
            cmd_end_sweep <= capture & cfg_hold[37];
            cmd_release_bank <= capture & cfg_hold[38];
        end
    end

    // Read one word, or two for the log window
    reg read_busy;
    reg read_second;

    wire read_start = read_request_seen & ~read_acknowledge & ~read_busy;
    wire first_done = read_busy & ~read_second & core_rd_ack;
    wire second_wanted = read_address[10];
    wire second_done = read_busy & read_second & core_rd_ack;

    always @(posedge clk) begin
        if (rst) begin
            read_busy <= 1'b0;
            read_second <= 1'b0;
            read_acknowledge <= 1'b0;
            core_rd_req <= 1'b0;
        end else begin
            core_rd_req <= read_start | (first_done & second_wanted);
            if (read_start) begin
                read_busy <= 1'b1;
            end else if ((first_done & ~second_wanted) | second_done) begin
                read_busy <= 1'b0;
            end
            if (first_done & second_wanted) begin
                read_second <= 1'b1;
            end else if (second_done) begin
                read_second <= 1'b0;
            end
            if ((first_done & ~second_wanted) | second_done) begin
                read_acknowledge <= 1'b1;
            end else if (~read_request_seen) begin
                read_acknowledge <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (read_start) begin
            core_rd_addr <= read_address;
        end else if (first_done) begin
            core_rd_addr <= {1'b1, read_address[9:0] + 10'd1};
        end
    end

    // Gate the returned words to their reads only, so that a core reset leaves
    // the words of a completing read as they were
    wire first_clock;
    wire second_clock;

    sswd_clock_gate u_first_gate (
        .clk     (clk),
        .enable  (first_done),
        .scan_en (scan_en),
        .gclk    (first_clock)
    );

    sswd_clock_gate u_second_gate (
        .clk     (clk),
        .enable  (second_done),
        .scan_en (scan_en),
        .gclk    (second_clock)
    );

    always @(posedge first_clock) begin
        read_data_first <= core_rd_data;
    end

    always @(posedge second_clock) begin
        read_data_second <= core_rd_data;
        read_kept <= core_rd_kept;
    end

endmodule
