// Reset synchronizer with a synchronous output
module sswd_reset_seen (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    reg stage1;
    reg stage2;

    // Clear at once, release after two edges of clk
    always @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Pass the cleared level through two more flops, because the loads of
    // reset are not reset by it and must all see its assertion at one edge
    wire seen_n;

    sswd_sync u_sync (
        .clk (clk),
        .d   (stage2),
        .q   (seen_n)
    );

    // Bypass in scan shift, so that the tester drives reset directly. A kit
    // cell keeps the select apart, so that case analysis on test_mode cuts
    // the bypass path from the reset port in functional mode.
    wire test_mode_n;
    wire released_n;
    wire asserted;

    assign released_n = ~seen_n;
    assign asserted = ~reset_n;

    INVx1_ASAP7_75t_R u_select_inverter (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
        .A1 (released_n),
        .A2 (test_mode_n),
        .B1 (asserted),
        .B2 (test_mode),
        .Y  (reset)
    );

endmodule
