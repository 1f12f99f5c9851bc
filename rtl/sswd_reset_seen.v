// Reset synchronizer that asserts and releases on clk
module sswd_reset_seen (
    input  wire clk,
    input  wire reset_n,
    input  wire test_mode,
    output wire reset
);

    // Both edges of reset_n pass a two-flop synchronizer, so that every load
    // on clk sees the assertion at the same edge
    wire seen_n;

    sswd_sync u_sync (
        .clk (clk),
        .d   (reset_n),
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
