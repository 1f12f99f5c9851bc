// APB slave and pclk side of the handshakes
module sswd_apb_bus (
    input  wire        pclk,
    input  wire        rst_pclk,
    input  wire        core_rst_pclk,
    input  wire        scan_en,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [10:0] word,
    input  wire [15:0] pwdata,
    input  wire [1:0]  pstrb,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,
    output reg         cfg_request,
    output reg  [38:0] cfg_hold,
    input  wire        cfg_acknowledge,
    output reg         read_request,
    output reg  [10:0] read_address,
    input  wire        read_acknowledge,
    input  wire [31:0] read_data_first,
    input  wire [31:0] read_data_second,
    input  wire        read_kept
);

    localparam [15:0] RESET_DET_THRESHOLD = 16'h1000;
    localparam [3:0]  RESET_ITER_CAP = 4'd8;
    localparam [15:0] RESET_SWEEP_TIMEOUT = 16'd128;

    // Word addresses of the bus registers
    localparam [10:0] DET_THRESHOLD = 11'h000;
    localparam [10:0] RX_ENABLE = 11'h001;
    localparam [10:0] ITER_CAP = 11'h002;
    localparam [10:0] SWEEP_TIMEOUT = 11'h003;
    localparam [10:0] COMMAND = 11'h004;
    localparam [10:0] CONFIG_STATUS = 11'h005;

    // Synchronize the acknowledges
    wire cfg_acknowledge_seen;
    wire read_acknowledge_seen;

    sswd_sync u_cfg_acknowledge_sync (
        .clk (pclk),
        .d   (cfg_acknowledge),
        .q   (cfg_acknowledge_seen)
    );

    sswd_sync u_read_acknowledge_sync (
        .clk (pclk),
        .d   (read_acknowledge),
        .q   (read_acknowledge_seen)
    );

    reg [15:0] det_threshold;
    reg        rx_enable;
    reg [3:0]  iter_cap;
    reg [15:0] sweep_timeout;
    reg        command_end;
    reg        command_release;
    reg        dirty;
    reg        cfg_returning;
    reg        read_waiting;
    reg        read_returning;
    reg        cache_valid;
    reg [9:0]  cache_index;
    reg [31:0] cache_data;

    // Take a transfer once, at its first cycle out of reset. A setup phase
    // spent in reset is then taken in its access phase, so that an access in
    // the first cycle after presetn still completes.
    reg         accepted;
    wire        setup = psel & ~accepted;
    wire        is_log = word[10];
    wire        is_config = (word == DET_THRESHOLD) | (word == RX_ENABLE) | (word == ITER_CAP) | (word == SWEEP_TIMEOUT);
    wire        is_command = word == COMMAND;
    wire        is_status = word == CONFIG_STATUS;
    wire        is_core = is_log | ((word[10:3] == 8'h02) & (word[2:0] <= 3'd5));
    wire        write_config = setup & pwrite & is_config;
    wire        write_command = setup & pwrite & is_command & pstrb[0] & (|pwdata[1:0]);
    wire        bus_read = setup & ~pwrite & (is_config | is_status);
    wire        cache_hit = is_log & cache_valid & (cache_index == word[9:0]);
    wire        core_read = setup & ~pwrite & is_core & ~core_rst_pclk & ~cache_hit;
    wire        quick_read = setup & ~pwrite & is_core & (core_rst_pclk | cache_hit);
    wire        refused = setup & (pwrite ? ~(is_config | is_command) : ~(is_config | is_status | is_core));
    wire        held = ~dirty & ~cfg_request & ~core_rst_pclk;

    // Move the configuration transfer
    wire cfg_load = ~cfg_request & ~cfg_returning & dirty & ~core_rst_pclk & ~cfg_acknowledge_seen;
    wire cfg_done = cfg_request & cfg_acknowledge_seen;

    // Move the read transfer after earlier writes have reached the core
    wire read_start = read_waiting & ~read_request & ~read_returning & ~read_acknowledge_seen & ~dirty & ~cfg_request & ~core_rst_pclk;
    wire read_done = read_request & read_acknowledge_seen;
    wire read_abort = read_waiting & core_rst_pclk;
    wire read_complete = read_done & read_waiting & ~core_rst_pclk;

    // Gate the configuration registers to writes
    wire config_clock;

    sswd_clock_gate u_config_gate (
        .clk     (pclk),
        .enable  (write_config | rst_pclk),
        .scan_en (scan_en),
        .gclk    (config_clock)
    );

    always @(posedge config_clock) begin
        if (rst_pclk) begin
            det_threshold <= RESET_DET_THRESHOLD;
            rx_enable <= 1'b1;
            iter_cap <= RESET_ITER_CAP;
            sweep_timeout <= RESET_SWEEP_TIMEOUT;
        end else begin
            if ((word == DET_THRESHOLD) & pstrb[0]) begin
                det_threshold[7:0] <= pwdata[7:0];
            end
            if ((word == DET_THRESHOLD) & pstrb[1]) begin
                det_threshold[15:8] <= pwdata[15:8];
            end
            if ((word == RX_ENABLE) & pstrb[0]) begin
                rx_enable <= pwdata[0];
            end
            if ((word == ITER_CAP) & pstrb[0]) begin
                iter_cap <= pwdata[3:0];
            end
            if ((word == SWEEP_TIMEOUT) & pstrb[0]) begin
                sweep_timeout[7:0] <= pwdata[7:0];
            end
            if ((word == SWEEP_TIMEOUT) & pstrb[1]) begin
                sweep_timeout[15:8] <= pwdata[15:8];
            end
        end
    end

    // Track what the core still has to receive
    always @(posedge pclk) begin
        if (rst_pclk) begin
            dirty <= 1'b1;
            command_end <= 1'b0;
            command_release <= 1'b0;
            cfg_request <= 1'b0;
            cfg_returning <= 1'b0;
        end else begin
            dirty <= (dirty & ~cfg_load) | write_config | write_command | core_rst_pclk;
            if (core_rst_pclk) begin
                command_end <= 1'b0;
                command_release <= 1'b0;
            end else begin
                command_end <= (command_end & ~cfg_load) | (write_command & pwdata[0]);
                command_release <= (command_release & ~cfg_load) | (write_command & pwdata[1]);
            end
            if (cfg_load) begin
                cfg_request <= 1'b1;
            end else if (cfg_done | core_rst_pclk) begin
                cfg_request <= 1'b0;
            end
            if (cfg_request & (cfg_done | core_rst_pclk)) begin
                cfg_returning <= 1'b1;
            end else if (~cfg_acknowledge_seen) begin
                cfg_returning <= 1'b0;
            end
        end
    end

    // Hold the set being sent. The bus reset does not open this gate: it
    // asserts at once, and clk_log may be sampling the hold.
    wire hold_clock;

    sswd_clock_gate u_hold_gate (
        .clk     (pclk),
        .enable  (cfg_load),
        .scan_en (scan_en),
        .gclk    (hold_clock)
    );

    always @(posedge hold_clock) begin
        if (cfg_load) begin
            cfg_hold <= {command_release, command_end, sweep_timeout, iter_cap, rx_enable, det_threshold};
        end
    end

    // Run the read handshake
    always @(posedge pclk) begin
        if (rst_pclk) begin
            read_waiting <= 1'b0;
            read_request <= 1'b0;
            read_returning <= 1'b0;
        end else begin
            if (core_read) begin
                read_waiting <= 1'b1;
            end else if (read_done | read_abort) begin
                read_waiting <= 1'b0;
            end
            if (read_start) begin
                read_request <= 1'b1;
            end else if (read_done | core_rst_pclk) begin
                read_request <= 1'b0;
            end
            if (read_request & (read_done | core_rst_pclk)) begin
                read_returning <= 1'b1;
            end else if (~read_acknowledge_seen) begin
                read_returning <= 1'b0;
            end
        end
    end

    always @(posedge pclk) begin
        if (core_read) begin
            read_address <= word;
        end
    end

    // Keep the second word of a log read (entry 0 follows entry 1023) when the
    // core marks it as read from a drained bank. The window stays on that bank
    // until a RELEASE command or a core reset, and both discard the word.
    wire cache_load = read_done & read_address[10] & read_kept;
    wire cache_drop = write_command & pwdata[1];

    always @(posedge pclk) begin
        if (rst_pclk | core_rst_pclk | cache_drop) begin
            cache_valid <= 1'b0;
        end else if (cache_load) begin
            cache_valid <= 1'b1;
        end
    end

    wire cache_clock;

    sswd_clock_gate u_cache_gate (
        .clk     (pclk),
        .enable  (cache_load),
        .scan_en (scan_en),
        .gclk    (cache_clock)
    );

    always @(posedge cache_clock) begin
        cache_index <= read_address[9:0] + 10'd1;
        cache_data <= read_data_second;
    end

    // Mark a transfer taken until it completes
    always @(posedge pclk) begin
        if (rst_pclk) begin
            accepted <= 1'b0;
        end else if (psel & penable & pready) begin
            accepted <= 1'b0;
        end else if (setup) begin
            accepted <= 1'b1;
        end
    end

    // Answer the bus from registered outputs
    always @(posedge pclk) begin
        if (rst_pclk) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end else if (setup & ~core_read) begin
            pready <= 1'b1;
            pslverr <= refused | (quick_read & core_rst_pclk);
        end else if (read_abort) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
        end else if (read_complete) begin
            pready <= 1'b1;
            pslverr <= 1'b0;
        end else if (psel & penable & pready) begin
            pready <= 1'b0;
            pslverr <= 1'b0;
        end
    end

    // Select the read data
    reg [31:0] bus_value;

    always @* begin
        case (word)
            DET_THRESHOLD: bus_value = {16'd0, det_threshold};
            RX_ENABLE: bus_value = {31'd0, rx_enable};
            ITER_CAP: bus_value = {28'd0, iter_cap};
            SWEEP_TIMEOUT: bus_value = {16'd0, sweep_timeout};
            CONFIG_STATUS: bus_value = {30'd0, core_rst_pclk, held};
            default: bus_value = 32'd0;
        endcase
        if (quick_read) begin
            bus_value = core_rst_pclk ? 32'd0 : cache_data;
        end
    end

    wire data_load = bus_read | quick_read | refused | read_complete;
    wire data_clock;

    sswd_clock_gate u_data_gate (
        .clk     (pclk),
        .enable  (data_load | rst_pclk),
        .scan_en (scan_en),
        .gclk    (data_clock)
    );

    always @(posedge data_clock) begin
        if (rst_pclk) begin
            prdata <= 32'd0;
        end else if (read_complete) begin
            prdata <= read_data_first;
        end else begin
            prdata <= refused ? 32'd0 : bus_value;
        end
    end

endmodule
