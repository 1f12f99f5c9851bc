// Decoder control as designed against a prefetch mutant, and the use of what it prefetches
module prefetch_miter #(
    parameter LANES = 21,
    parameter MUTANT = 7
) (
    input  wire       clk,
    input  wire       rst,
    input  wire       dec_phase,
    input  wire       queue_valid,
    input  wire [1:0] head_slot,
    input  wire [3:0] head_cap,
    input  wire       syndrome_zero
);

    // Outputs other than the check-message reads, as sswd_decoder wires them
    wire [89:0] design_word;
    wire [89:0] mutant_word;
    wire        design_read;
    wire [4:0]  design_read_address;
    wire        design_prefetch;
    wire [2:0]  design_group;
    wire        mutant_read;
    wire [4:0]  mutant_read_address;
    wire        mutant_prefetch;
    wire [2:0]  mutant_group;

    sswd_decoder_control #(.LANES (LANES)) u_design (
        .clk (clk), .rst (rst), .dec_phase (dec_phase), .queue_valid (queue_valid),
        .head_slot (head_slot), .head_cap (head_cap), .syndrome_zero (syndrome_zero),
        .queue_pop (design_word[89]), .result_pending (design_word[88]),
        .iterations (design_word[87:84]), .parity_ok (design_word[83]), .running (design_word[82]),
        .read_valid (design_word[81]), .read_address (design_word[80:75]), .read_half (design_word[74]),
        .read_amount (design_word[73:68]), .message_block (design_word[67:64]),
        .message_half (design_word[63]), .message_zero (design_word[62]), .message_load (design_word[61]),
        .update_valid (design_word[60]), .update_block (design_word[59:56]), .update_half (design_word[55]),
        .update_first (design_word[54]), .snapshot_load (design_word[53]), .write_valid (design_word[52]),
        .write_layer (design_word[51:50]), .write_block (design_word[49:46]), .write_half (design_word[45]),
        .write_address (design_word[44:39]), .message_write (design_word[38]),
        .message_write_address (design_word[37:33]), .message_group (design_word[32:30]),
        .message_read (design_read), .message_read_address (design_read_address),
        .prefetch_valid (design_prefetch), .prefetch_group (design_group),
        .syndrome_enable (design_word[29:26]), .syndrome_amount0 (design_word[25:20]),
        .syndrome_amount1 (design_word[19:14]), .syndrome_amount2 (design_word[13:8]),
        .syndrome_target (design_word[7:5]), .syndrome_half (design_word[4]),
        .syndrome_clear (design_word[3]), .hard_capture (design_word[2:0])
    );

    // Pick the mutant: 7 widens the layer 1 window, 91 the layer 0 window
    generate
        if (MUTANT == 91) begin : g_mutant
            sswd_decoder_control_m91 #(.LANES (LANES)) u_mutant (
                .clk (clk), .rst (rst), .dec_phase (dec_phase), .queue_valid (queue_valid),
                .head_slot (head_slot), .head_cap (head_cap), .syndrome_zero (syndrome_zero),
                .queue_pop (mutant_word[89]), .result_pending (mutant_word[88]),
                .iterations (mutant_word[87:84]), .parity_ok (mutant_word[83]), .running (mutant_word[82]),
                .read_valid (mutant_word[81]), .read_address (mutant_word[80:75]), .read_half (mutant_word[74]),
                .read_amount (mutant_word[73:68]), .message_block (mutant_word[67:64]),
                .message_half (mutant_word[63]), .message_zero (mutant_word[62]), .message_load (mutant_word[61]),
                .update_valid (mutant_word[60]), .update_block (mutant_word[59:56]), .update_half (mutant_word[55]),
                .update_first (mutant_word[54]), .snapshot_load (mutant_word[53]), .write_valid (mutant_word[52]),
                .write_layer (mutant_word[51:50]), .write_block (mutant_word[49:46]), .write_half (mutant_word[45]),
                .write_address (mutant_word[44:39]), .message_write (mutant_word[38]),
                .message_write_address (mutant_word[37:33]), .message_group (mutant_word[32:30]),
                .message_read (mutant_read), .message_read_address (mutant_read_address),
                .prefetch_valid (mutant_prefetch), .prefetch_group (mutant_group),
                .syndrome_enable (mutant_word[29:26]), .syndrome_amount0 (mutant_word[25:20]),
                .syndrome_amount1 (mutant_word[19:14]), .syndrome_amount2 (mutant_word[13:8]),
                .syndrome_target (mutant_word[7:5]), .syndrome_half (mutant_word[4]),
                .syndrome_clear (mutant_word[3]), .hard_capture (mutant_word[2:0])
            );
        end else begin : g_mutant
            sswd_decoder_control_m7 #(.LANES (LANES)) u_mutant (
                .clk (clk), .rst (rst), .dec_phase (dec_phase), .queue_valid (queue_valid),
                .head_slot (head_slot), .head_cap (head_cap), .syndrome_zero (syndrome_zero),
                .queue_pop (mutant_word[89]), .result_pending (mutant_word[88]),
                .iterations (mutant_word[87:84]), .parity_ok (mutant_word[83]), .running (mutant_word[82]),
                .read_valid (mutant_word[81]), .read_address (mutant_word[80:75]), .read_half (mutant_word[74]),
                .read_amount (mutant_word[73:68]), .message_block (mutant_word[67:64]),
                .message_half (mutant_word[63]), .message_zero (mutant_word[62]), .message_load (mutant_word[61]),
                .update_valid (mutant_word[60]), .update_block (mutant_word[59:56]), .update_half (mutant_word[55]),
                .update_first (mutant_word[54]), .snapshot_load (mutant_word[53]), .write_valid (mutant_word[52]),
                .write_layer (mutant_word[51:50]), .write_block (mutant_word[49:46]), .write_half (mutant_word[45]),
                .write_address (mutant_word[44:39]), .message_write (mutant_word[38]),
                .message_write_address (mutant_word[37:33]), .message_group (mutant_word[32:30]),
                .message_read (mutant_read), .message_read_address (mutant_read_address),
                .prefetch_valid (mutant_prefetch), .prefetch_group (mutant_group),
                .syndrome_enable (mutant_word[29:26]), .syndrome_amount0 (mutant_word[25:20]),
                .syndrome_amount1 (mutant_word[19:14]), .syndrome_amount2 (mutant_word[13:8]),
                .syndrome_target (mutant_word[7:5]), .syndrome_half (mutant_word[4]),
                .syndrome_clear (mutant_word[3]), .hard_capture (mutant_word[2:0])
            );
        end
    endgenerate

    wire message_zero = design_word[62];
    wire message_load = design_word[61];

    // Row groups of layer 1 that mutant 7 reads before the window: 4 to 6 at
    // next_cycle 17 to 19 with 21 lanes, and 4 alone at next_cycle 3 with 42
    localparam [6:0] EARLY_GROUPS = (LANES == 21) ? 7'b1110000 : 7'b0010000;

    // Hold each decoder reset for at least eight cycles; rst_n at its minimum
    // length of 30 ns keeps rst high for more than 17 clk_dec cycles
    reg [3:0] reset_cycles = 4'd0;
    always @(posedge clk) begin
        if (rst) begin
            reset_cycles <= (reset_cycles == 4'd8) ? 4'd8 : reset_cycles + 4'd1;
        end else begin
            reset_cycles <= 4'd0;
        end
    end

    reg rst_before = 1'b1;
    always @(posedge clk) begin
        rst_before <= rst;
    end

    always @(*) begin
        if (rst_before & ~rst) begin
            assume (reset_cycles == 4'd8);
        end
    end

    // Follow where each stored word comes from, as sswd_decoder_check and the
    // two-port macro model load it. "Apart" marks a register that may hold
    // different words in the two designs. Both designs write the same words
    // (the write strobe and address are compared here, and prefetch_use shows
    // that the data never differs), so one address read in one cycle gives
    // one word.
    //   macro output:      the word of the last read (ren, raddr)
    //   group register g:  the macro output, on prefetch_valid with group g, or in reset
    //   current register:  the group registers, on message_load or in reset
    reg       read_apart = 1'b0;
    reg [6:0] group_apart = 7'd0;
    reg       current_apart = 1'b0;
    integer   g;
    always @(posedge clk) begin
        if (design_read | mutant_read) begin
            read_apart <= ~(design_read & mutant_read & (design_read_address == mutant_read_address));
        end
        for (g = 0; g < 7; g = g + 1) begin
            if ((design_prefetch & (design_group == g)) | (mutant_prefetch & (mutant_group == g)) | rst) begin
                group_apart[g] <= ~(((design_prefetch & (design_group == g)) | rst)
                                    & ((mutant_prefetch & (mutant_group == g)) | rst)) | read_apart;
            end
        end
        if (message_load | rst) begin
            current_apart <= |group_apart;
        end
    end

    always @(*) begin
        // Every output but the check-message reads is the same
        assert (design_word == mutant_word);

        // The mutant only adds reads: of the early row groups of layer 1 (7), or of layer 0 (91)
        if (design_read) begin
            assert (mutant_read & (mutant_read_address == design_read_address));
        end
        if (mutant_read & ~design_read & (MUTANT == 7)) begin
            assert ((mutant_read_address[4:3] == 2'd1) & EARLY_GROUPS[mutant_read_address[2:0]]);
        end
        if (mutant_read & ~design_read & (MUTANT == 91)) begin
            assert (mutant_read_address[4:3] == 2'd0);
        end

        // Outside reset, old messages are never taken from a word that differs
        if (~rst & ~message_zero) begin
            assert (~current_apart);
        end
    end

    // Note a reset after the first release, which also marks groups apart
    reg reset_again = 1'b0;
    always @(posedge clk) begin
        if (rst & ~rst_before) begin
            reset_again <= 1'b1;
        end
    end

    // Reach the early reads before any such reset, a reset that moves one
    // into the current register, and the zeroed old messages that then hide it
    always @(*) begin
        cover (~rst & ~reset_again & (group_apart == EARLY_GROUPS));
        cover (rst & |group_apart);
        cover (~rst & current_apart & message_zero & message_load);
    end

endmodule
