// Where old messages taken in reset can go, behind the decoder control
module prefetch_use #(
    parameter LANES = 21
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       dec_phase,
    input  wire       queue_valid,
    input  wire [1:0] head_slot,
    input  wire [3:0] head_cap,
    input  wire       syndrome_zero,
    input  wire       current_apart
);

    wire       running;
    wire       message_zero;
    wire       update_valid;
    wire [3:0] update_block;
    wire       update_half;
    wire       update_first;
    wire       snapshot_load;
    wire       write_valid;
    wire [1:0] write_layer;
    wire       message_write;

    sswd_decoder_control #(.LANES (LANES)) u_design (
        .clk (clk), .rst (rst), .dec_phase (dec_phase), .queue_valid (queue_valid),
        .head_slot (head_slot), .head_cap (head_cap), .syndrome_zero (syndrome_zero),
        .queue_pop (), .result_pending (), .iterations (), .parity_ok (), .running (running),
        .read_valid (), .read_address (), .read_half (), .read_amount (), .message_block (),
        .message_half (), .message_zero (message_zero), .message_load (),
        .update_valid (update_valid), .update_block (update_block), .update_half (update_half),
        .update_first (update_first), .snapshot_load (snapshot_load), .write_valid (write_valid),
        .write_layer (write_layer), .write_block (), .write_half (), .write_address (),
        .message_write (message_write), .message_write_address (), .message_group (),
        .message_read (), .message_read_address (), .prefetch_valid (), .prefetch_group (),
        .syndrome_enable (), .syndrome_amount0 (), .syndrome_amount1 (), .syndrome_amount2 (),
        .syndrome_target (), .syndrome_half (), .syndrome_clear (), .hard_capture ()
    );

    // Hold each decoder reset for at least eight cycles, as in prefetch_miter
    reg [3:0] reset_cycles = 4'd0;
    reg       rst_before = 1'b1;
    always @(posedge clk) begin
        if (rst) begin
            reset_cycles <= (reset_cycles == 4'd8) ? 4'd8 : reset_cycles + 4'd1;
        end else begin
            reset_cycles <= 4'd0;
        end
        rst_before <= rst;
    end

    // Take what prefetch_miter proves of the current-message register: outside
    // reset, while old messages are not zeroed, it holds the same words in the
    // design and the mutant. In reset it may differ.
    always @(*) begin
        if (rst_before & ~rst) begin
            assume (reset_cycles == 4'd8);
        end
        if (~rst & ~message_zero) begin
            assume (~current_apart);
        end
    end

    // Size the monitors as sswd_decoder_datapath does: rows in one or two
    // halves, and a layer buffer as long as the longest layer in steps
    localparam HALVES = 42 / LANES;
    localparam DEPTH = 15 * HALVES;
    localparam TAP0 = 13 * HALVES;
    localparam TAP1 = 14 * HALVES;
    localparam TAP3 = 15 * HALVES;

    // Follow the words that may differ, with the load conditions of
    // sswd_decoder_check and sswd_decoder_datapath:
    //   old message:          every cycle, zero while message_zero, else from the current register
    //   layer buffer stage 0: the old message against the posterior, when running or in reset
    //   layer buffer stage s: stage s - 1, on the same shift
    //   row minima of half h: stage 0 and, without update_first, their own value,
    //                         on an update of half h or in reset
    //   row sign of h and k:  stage 0, on an update of half h and block k, or in reset
    //   snapshot:             the row state and stage 0, on snapshot_load or in reset
    // The posterior store, the syndrome and the collector take the control
    // outputs, the snapshot when writing and the tapped stage when writing.
    reg                  old_apart = 1'b0;
    reg [DEPTH:0]        buffer_apart = '0;
    reg [HALVES-1:0]     minima_apart = '0;
    reg [HALVES*15-1:0]  sign_apart = '0;
    reg                  snapshot_apart = 1'b0;
    integer              h;
    integer              k;
    always @(posedge clk) begin
        old_apart <= current_apart & ~message_zero;
        if (running | rst) begin
            buffer_apart <= {buffer_apart[DEPTH-1:0], old_apart};
        end
        for (h = 0; h < HALVES; h = h + 1) begin
            if ((update_valid & (update_half == h)) | rst) begin
                minima_apart[h] <= (minima_apart[h] & ~update_first) | buffer_apart[0];
            end
            for (k = 0; k < 15; k = k + 1) begin
                if ((update_valid & (update_half == h) & (update_block == k)) | rst) begin
                    sign_apart[h * 15 + k] <= buffer_apart[0];
                end
            end
        end
        if (snapshot_load | rst) begin
            snapshot_apart <= (|minima_apart) | (|sign_apart) | buffer_apart[0];
        end
    end

    // Layer buffer stage that a write of each layer adds to
    wire tap_apart = (write_layer == 2'd0) ? buffer_apart[TAP0] :
                     (write_layer == 2'd3) ? buffer_apart[TAP3] : buffer_apart[TAP1];

    // Nothing that differs reaches a write of the check messages or the posterior
    always @(*) begin
        if (message_write | write_valid) begin
            assert (~snapshot_apart);
        end
        if (write_valid) begin
            assert (~tap_apart);
        end
    end

    // Reach differing words in the layer buffer after a reset, and a write
    always @(*) begin
        cover (~rst & |buffer_apart);
        cover (~rst & |buffer_apart & running);
    end

endmodule
