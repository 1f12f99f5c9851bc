// Configuration handshake of the APB unit, at any pclk and clk_log edge order
module config_handshake #(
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
    input  wire        core_rd_kept
);

    wire        rst_log;
    wire        rst_pclk;
    wire        core_rst_pclk;
    wire        request;
    wire [38:0] hold;
    wire        held;
    wire        acknowledge_seen;
    wire        request_first;
    wire        request_seen;
    wire        acknowledge;
    wire        capture;
    wire [36:0] bus_config;
    wire [36:0] core_config;
    wire        cmd_end_sweep;
    wire        cmd_release_bank;

    config_handshake_probe u_probe (
        .pclk             (pclk),
        .clk_log          (clk_log),
        .rst_n            (rst_n),
        .presetn          (presetn),
        .psel             (psel),
        .penable          (penable),
        .pwrite           (pwrite),
        .paddr            (paddr),
        .pwdata           (pwdata),
        .pstrb            (pstrb),
        .core_rd_ack      (core_rd_ack),
        .core_rd_data     (core_rd_data),
        .core_rd_kept     (core_rd_kept),
        .rst_log          (rst_log),
        .rst_pclk         (rst_pclk),
        .core_rst_pclk    (core_rst_pclk),
        .request          (request),
        .hold             (hold),
        .held             (held),
        .acknowledge_seen (acknowledge_seen),
        .request_first    (request_first),
        .request_seen     (request_seen),
        .acknowledge      (acknowledge),
        .capture          (capture),
        .bus_config       (bus_config),
        .core_config      (core_config),
        .cmd_end_sweep    (cmd_end_sweep),
        .cmd_release_bank (cmd_release_bank)
    );

    // Step every monitor on the proof's global clock
    (* gclk *) reg global_clock;

    reg        pclk_before = 1'b0;
    reg        clk_log_before = 1'b0;
    reg        rst_n_before = 1'b0;
    reg        presetn_before = 1'b0;
    reg        request_before = 1'b0;
    reg        quiet_before = 1'b1;
    reg        capture_before = 1'b0;
    reg [38:0] hold_before = 39'd0;
    reg        rst_log_before = 1'b1;
    always @(posedge global_clock) begin
        pclk_before <= pclk;
        clk_log_before <= clk_log;
        rst_n_before <= rst_n;
        presetn_before <= presetn;
        request_before <= request;
        quiet_before <= ~request_first & ~request_seen & ~acknowledge;
        capture_before <= capture;
        hold_before <= hold;
        rst_log_before <= rst_log;
    end

    wire pclk_rise = pclk & ~pclk_before;
    wire clk_log_rise = clk_log & ~clk_log_before;

    // Hold each reset low for its minimum length of the interface
    // specification, counted in edges: the third pclk edge after rst_n falls
    // (its synchronizer takes two) or the first after presetn falls drops the
    // requests, then two clk_log edges (rst_n) or four (presetn) let the
    // clk_log side see the low request and, for presetn, drop its
    // acknowledge. For rst_n the third clk_log edge of the request's
    // synchronizer may come after the rise, since the clk_log side leaves
    // reset only through its own reset synchronizer; the specification's
    // 36.8 ns is 30 ns and two clk_log periods. An edge in the step in which a
    // reset falls still samples the state from before it.
    reg [1:0] core_pclk_edges = 2'd0;
    reg       core_dropped = 1'b0;
    reg [2:0] core_edges = 3'd0;
    reg       bus_dropped = 1'b0;
    reg [2:0] bus_edges = 3'd0;
    always @(posedge global_clock) begin
        if (rst_n) begin
            core_pclk_edges <= 2'd0;
            core_dropped <= 1'b0;
            core_edges <= 3'd0;
        end else begin
            if (pclk_rise & ~rst_n_before & (core_pclk_edges != 2'd3)) begin
                core_pclk_edges <= core_pclk_edges + 2'd1;
            end
            if (pclk_rise & ~rst_n_before & (core_pclk_edges == 2'd2)) begin
                core_dropped <= 1'b1;
            end
            if (core_dropped & clk_log_rise & (core_edges != 3'd7)) begin
                core_edges <= core_edges + 3'd1;
            end
        end
        if (presetn) begin
            bus_dropped <= 1'b0;
            bus_edges <= 3'd0;
        end else begin
            if (pclk_rise & ~presetn_before) begin
                bus_dropped <= 1'b1;
            end
            if (bus_dropped & clk_log_rise & (bus_edges != 3'd7)) begin
                bus_edges <= bus_edges + 3'd1;
            end
        end
    end

    always @(*) begin
        if (rst_n & ~rst_n_before) begin
            assume (core_edges >= 3'd2);
        end
        if (presetn & ~presetn_before) begin
            assume (bus_edges >= 3'd4);
        end
    end

    // Keep pclk at most half as fast as clk_log, at any phase: at least two
    // clk_log edges after each pclk edge, up to and with the next one. With a
    // faster pclk, presetn in the first cycles of a transfer reloads the hold
    // while the clk_log side may still take it.
    reg [1:0] log_edges = 2'd2;
    always @(posedge global_clock) begin
        if (pclk_rise) begin
            log_edges <= 2'd0;
        end else if (clk_log_rise & (log_edges != 2'd2)) begin
            log_edges <= log_edges + 2'd1;
        end
    end

    always @(*) begin
        if (pclk_rise) begin
            assume (log_edges + clk_log_rise >= 2'd2);
        end
    end

    // Follow the transfer from its load to the clk_log side's capture. A core
    // reset discards it; after presetn the clk_log side may still finish it.
    reg        in_flight = 1'b0;
    reg        late_possible = 1'b0;
    reg [38:0] sent = 39'd0;
    wire       load_event = request & ~request_before;
    wire       capture_event = clk_log_rise & capture_before & ~rst_log_before;
    always @(posedge global_clock) begin
        if (load_event) begin
            in_flight <= 1'b1;
            late_possible <= 1'b0;
            sent <= hold;
        end else if (capture_event | core_rst_pclk) begin
            in_flight <= 1'b0;
            late_possible <= 1'b0;
        end else if (rst_pclk & in_flight) begin
            in_flight <= 1'b0;
            late_possible <= 1'b1;
        end
    end

    always @(*) begin
        // A transfer starts only when the clk_log side has finished the last one
        if (load_event) begin
            assert (quiet_before);
        end

        // The clk_log side takes each transfer once, with the hold as loaded
        if (capture_event) begin
            assert (in_flight | late_possible);
            assert (hold_before == sent);
            assert (core_config == sent[36:0]);
            assert (cmd_end_sweep == sent[37]);
            assert (cmd_release_bank == sent[38]);
        end

        // HELD means that the core holds every value written so far
        if (held & ~rst_pclk & ~rst_log) begin
            assert (core_config == bus_config);
        end
    end

    // Find a transfer that starts in the first pclk cycle after the
    // acknowledge is seen low. The design does so only where a reset has just
    // dropped the request; after a completed transfer it waits one more cycle.
    reg  acknowledge_seen_before = 1'b0;
    reg  reset_before = 1'b1;
    reg  seen_last_cycle = 1'b0;
    reg  reset_last_cycle = 1'b1;
    always @(posedge global_clock) begin
        acknowledge_seen_before <= acknowledge_seen;
        reset_before <= rst_pclk | core_rst_pclk;
        if (pclk_rise) begin
            seen_last_cycle <= acknowledge_seen_before;
            reset_last_cycle <= reset_before;
        end
    end

    wire early_load = load_event & seen_last_cycle & ~acknowledge_seen_before;
    wire reset_recent = reset_last_cycle | reset_before;
    always @(*) begin
        if (!MUTANT) begin
            assert (!early_load | reset_recent);
        end
    end

    // Reach a transfer that carries a written value, and one queued behind it
    reg [1:0] captures = 2'd0;
    always @(posedge global_clock) begin
        if (capture_event & (captures != 2'd3)) begin
            captures <= captures + 2'd1;
        end
    end

    always @(*) begin
        cover (capture_event & (sent[15:0] == 16'h1234));
        cover (held & (core_config[15:0] == 16'h1234) & (captures == 2'd2));
        if (MUTANT) begin
            cover (early_load & ~reset_recent & (captures == 2'd2));
        end
    end

endmodule
