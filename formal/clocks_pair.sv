// Clock unit with and without a mutant, one global step per input change
module clocks_pair (
    input  wire       clk_samp,
    input  wire       test_mode,
    input  wire       enable,
    input  wire       scan_en,
    input  wire       rst_n,
    input  wire [1:0] data
);


    wire       tree_original;
    wire       dec_original;
    wire       log_original;
    wire [1:0] samp_phase_original;
    wire       dec_phase_original;
    wire       tree_mutant;
    wire       dec_mutant;
    wire       log_mutant;
    wire [1:0] samp_phase_mutant;
    wire       dec_phase_mutant;

    sswd_clocks u_original (
        .clk_samp      (clk_samp),
        .test_mode     (test_mode),
        .clk_samp_tree (tree_original),
        .clk_dec       (dec_original),
        .clk_log       (log_original),
        .samp_phase    (samp_phase_original),
        .dec_phase     (dec_phase_original)
    );

    `MUTANT_UNIT u_mutant (
        .clk_samp      (clk_samp),
        .test_mode     (test_mode),
        .clk_samp_tree (tree_mutant),
        .clk_dec       (dec_mutant),
        .clk_log       (log_mutant),
        .samp_phase    (samp_phase_mutant),
        .dec_phase     (dec_phase_mutant)
    );

    // Sinks of clk_dec on each side: a clock gate, registers and a reset synchronizer
    wire gated_original;
    wire gated_mutant;
    wire reset_original;
    wire reset_mutant;
    reg  [1:0] plain_original;
    reg  [1:0] plain_mutant;
    reg  [1:0] behind_gate_original;
    reg  [1:0] behind_gate_mutant;

    sswd_clock_gate u_gate_original (
        .clk     (dec_original),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gated_original)
    );

    sswd_clock_gate u_gate_mutant (
        .clk     (dec_mutant),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gated_mutant)
    );

    sswd_reset_sync u_sync_original (
        .clk       (dec_original),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (reset_original)
    );

    sswd_reset_sync u_sync_mutant (
        .clk       (dec_mutant),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (reset_mutant)
    );

    always @(posedge dec_original) begin
        plain_original <= data;
    end

    always @(posedge dec_mutant) begin
        plain_mutant <= data;
    end

    always @(posedge gated_original) begin
        behind_gate_original <= data;
    end

    always @(posedge gated_mutant) begin
        behind_gate_mutant <= data;
    end

    // Count the first edges, to judge the phase count only once it is valid
    reg [1:0] tree_edges = 2'd0;
    reg       dec_edge_seen = 1'b0;

    always @(posedge tree_original) begin
        if (tree_edges != 2'd3) begin
            tree_edges <= tree_edges + 2'd1;
        end
    end

    always @(posedge dec_original) begin
        if (tree_edges >= 2'd2) begin
            dec_edge_seen <= 1'b1;
        end
    end

    // Keep the last step's levels, on the solver's global clock
    wire [15:0] levels = {5'd0, dec_edge_seen, test_mode, tree_original, dec_original, dec_mutant, log_original,
                          gated_original, gated_mutant, samp_phase_original, dec_phase_original};
    wire [15:0] previous;
    wire        first;

    global_previous u_previous (
        .d (levels),
        .q (previous)
    );

    global_first u_first (
        .first (first)
    );

    wire       dec_edge_seen_before = previous[10];
    wire       test_mode_before = previous[9];
    wire       tree_before = previous[8];
    wire       dec_original_before = previous[7];
    wire       dec_mutant_before = previous[6];
    wire       log_before = previous[5];
    wire       gated_original_before = previous[4];
    wire       gated_mutant_before = previous[3];
    wire [1:0] samp_phase_before = previous[2:1];
    wire       dec_phase_before = previous[0];

    wire tree_rise = !first && tree_original && !tree_before;
    wire dec_rise = !first && dec_original && !dec_original_before;
    wire dec_rise_mutant = !first && dec_mutant && !dec_mutant_before;
    wire log_rise = !first && log_original && !log_before;
    wire gated_rise = !first && gated_original && !gated_original_before;
    wire gated_rise_mutant = !first && gated_mutant && !gated_mutant_before;

    // Start both sides from the same state, whatever it is
    always @* begin
        if (first) begin
            assume (u_original.divide_by_2 == u_mutant.divide_by_2);
            assume (u_original.divide_by_4 == u_mutant.divide_by_4);
            assume (u_original.samp_phase == u_mutant.samp_phase);
            assume (u_original.dec_phase == u_mutant.dec_phase);
            if (dec_original == dec_mutant) begin
                assume (gated_original == gated_mutant);
            end
            assume (u_sync_original.stage1 == u_sync_mutant.stage1);
            assume (u_sync_original.stage2 == u_sync_mutant.stage2);
            assume (plain_original == plain_mutant);
            assume (behind_gate_original == behind_gate_mutant);
        end
    end

`ifdef MODE_SWITCH
    // A test_mode change with the clocks running: an edge on one side only
    always @* begin
        cover (tree_edges == 2'd3 && dec_rise && !dec_rise_mutant);
        cover (tree_edges == 2'd3 && !dec_rise && dec_rise_mutant);
    end
`else
    // Show that edges, gated edges and both modes are reachable
    always @* begin
        cover (!test_mode && tree_edges == 2'd3 && log_rise && gated_rise && dec_edge_seen_before);
        cover (!test_mode && tree_edges == 2'd3 && dec_rise && !log_rise && gated_rise);
        cover (!test_mode && dec_edge_seen && reset_original && !rst_n);
        cover (!test_mode && dec_edge_seen && !reset_original && plain_original == 2'd3);
        cover (test_mode && tree_edges == 2'd3 && dec_rise && gated_rise);
    end

    // Scan test and the functional mode each hold test_mode
    always @* begin
        if (!first) begin
            assume (test_mode == test_mode_before);
        end
    end

    // Same clocks, phases, clock edges and register contents on both sides
    always @* begin
        assert (tree_original == tree_mutant);
        assert (log_original == log_mutant);
        assert (samp_phase_original == samp_phase_mutant);
        assert (dec_phase_original == dec_phase_mutant);
        assert (dec_rise == dec_rise_mutant);
        assert (gated_rise == gated_rise_mutant);
        assert (plain_original == plain_mutant);
        assert (behind_gate_original == behind_gate_mutant);
        assert (reset_original == reset_mutant);
    end

    // Hidden state that stays equal, which the induction needs
    always @* begin
        assert (u_original.divide_by_2 == u_mutant.divide_by_2);
        assert (u_original.divide_by_4 == u_mutant.divide_by_4);
        assert (u_sync_original.stage1 == u_sync_mutant.stage1);
        assert (u_sync_original.stage2 == u_sync_mutant.stage2);
        if (dec_original == dec_mutant) begin
            assert (gated_original == gated_mutant);
        end
        if (tree_edges != 2'd0) begin
            assert (samp_phase_original == {~u_original.divide_by_4, ~u_original.divide_by_2});
        end
        if (dec_edge_seen) begin
            assert (tree_edges >= 2'd2);
        end
        if (!test_mode && dec_edge_seen) begin
            assert (dec_phase_original == samp_phase_original[1]);
        end
    end

    // The phase rule's basis, once the phase count has seen two edges
    always @* begin
        if (!test_mode && tree_edges >= 2'd2) begin
            assert (dec_rise == (tree_rise && samp_phase_before[0]));
            assert (log_rise == (tree_rise && samp_phase_before == 2'd3));
            if (dec_rise) begin
                assert ((samp_phase_original[1] ^ samp_phase_original[0])
                        == (samp_phase_before[1] ^ samp_phase_before[0]));
            end
        end
        if (!test_mode && dec_edge_seen_before && log_rise) begin
            assert (dec_phase_before);
        end
    end
`endif

endmodule
