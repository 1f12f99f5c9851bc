// Decoder unit testbench
`timescale 1ns/1ps

module decoder_tb;

    parameter LANES = 42;
    localparam RECORD = 259;
    localparam LIMIT = 560;

    // Highest iteration cap and the plan's worst decode time there: 8 and 537 cycles at 42 lanes
    // (no register in the layer loop), 4 and 538 at 21 lanes
    localparam FULL_CAP = (LANES == 21) ? 4 : 8;
    localparam PLAN_WORST = (LANES == 21) ? 538 : 537;

    reg         clk = 1'b0;
    reg         rst = 1'b1;
    reg         dec_phase = 1'b0;
    reg         sb_valid_xd = 1'b0;
    reg  [5:0]  sb_soft_xd = 6'd0;
    reg         sb_first_xd = 1'b0;
    reg         sb_last_xd = 1'b0;
    reg  [15:0] sb_snr_xd = 16'd0;
    reg         sb_abort_xd = 1'b0;
    reg  [3:0]  cfg_iter_cap = 4'd8;
    wire        cw_valid_xl;
    wire [87:0] cw_bits_xl;
    wire [15:0] cw_snr_xl;
    wire [3:0]  cw_iterations_xl;
    wire        cw_parity_ok_xl;
    wire        cw_dropped_xl;

    sswd_decoder #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .dec_phase        (dec_phase),
        .sb_valid_xd      (sb_valid_xd),
        .sb_soft_xd       (sb_soft_xd),
        .sb_first_xd      (sb_first_xd),
        .sb_last_xd       (sb_last_xd),
        .sb_snr_xd        (sb_snr_xd),
        .sb_abort_xd      (sb_abort_xd),
        .cfg_iter_cap     (cfg_iter_cap),
        .cw_valid_xl      (cw_valid_xl),
        .cw_bits_xl       (cw_bits_xl),
        .cw_snr_xl        (cw_snr_xl),
        .cw_iterations_xl (cw_iterations_xl),
        .cw_parity_ok_xl  (cw_parity_ok_xl),
        .cw_dropped_xl    (cw_dropped_xl)
    );

    // Run clk_dec and its phase
    always #0.852 clk = ~clk;

    always @(posedge clk) begin
        dec_phase <= ~dec_phase;
    end

    // Vectors from the model
    reg [95:0] vectors [0:RECORD*32];
    integer    codewords;
    integer    errors = 0;
    integer    cycle = 0;
    integer    worst_cycles = 0;
    integer    worst_at_cap = 0;
    integer    at_cap_phase [0:1];
    integer    results = 0;
    integer    drops = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Expected results in order: codeword, last soft bit cycle, its phase, whether timed
    integer expect_index [0:255];
    integer expect_last [0:255];
    integer expect_phase [0:255];
    integer expect_timed [0:255];
    integer expect_head = 0;
    integer expect_tail = 0;

    function [95:0] entry;
        input integer index;
        input integer offset;
        begin
            entry = vectors[1 + index * RECORD + offset];
        end
    endfunction

    // Send one codeword, or its first count soft bits, then an abort if asked; inputs change
    // at the falling edge so that the design samples them cleanly
    reg this_dropped = 1'b0;
    task send_codeword;
        input integer index;
        input integer spacing;
        input integer count;
        input integer timed;
        input integer abort;
        integer n;
        integer gap;
        integer last_cycle;
        integer last_phase;
        reg [95:0] head;
        begin
            head = entry(index, 0);
            cfg_iter_cap <= head[19:16];
            for (n = 0; n < count; n = n + 1) begin
                sb_valid_xd <= 1'b1;
                sb_soft_xd <= entry(index, 1 + n);
                sb_first_xd <= (n == 0);
                sb_last_xd <= (n == 255);
                sb_snr_xd <= (n == 255) ? head[15:0] : 16'hxxxx;
                last_cycle = cycle;
                last_phase = dec_phase;
                @(negedge clk);
                if (n == 0) begin
                    this_dropped = 1'b0;
                end
                if (n == 255 && !this_dropped) begin
                    expect_index[expect_tail] = index;
                    expect_last[expect_tail] = last_cycle;
                    expect_phase[expect_tail] = last_phase;
                    expect_timed[expect_tail] = timed;
                    expect_tail = expect_tail + 1;
                end
                sb_valid_xd <= 1'b0;
                sb_first_xd <= 1'b0;
                sb_last_xd <= 1'b0;
                for (gap = 1; gap < spacing; gap = gap + 1) begin
                    @(negedge clk);
                end
            end
            if (abort != 0) begin
                sb_abort_xd <= 1'b1;
                @(negedge clk);
                sb_abort_xd <= 1'b0;
            end
        end
    endtask

    // Compare every result with the model
    reg        valid_before = 1'b0;
    reg        phase_before = 1'b0;
    reg [87:0] bits_before = 88'd0;
    reg        dropped_before = 1'b0;
    always @(posedge clk) begin
        valid_before <= cw_valid_xl;
        phase_before <= dec_phase;
        bits_before <= cw_bits_xl;
        dropped_before <= cw_dropped_xl;
    end

    always @(negedge clk) begin
        // Check the crossing rule: outputs change only after a dec_phase 0 cycle
        if (!rst && phase_before && (cw_valid_xl !== valid_before || cw_bits_xl !== bits_before || cw_dropped_xl !== dropped_before)) begin
            $display("ERROR cycle %0d: output changed after a dec_phase 1 cycle", cycle);
            errors = errors + 1;
        end
        if (cw_dropped_xl && !dropped_before) begin
            drops = drops + 1;
            $display("cycle %0d: codeword dropped", cycle);
        end
        if (cw_valid_xl && !valid_before) begin
            check_result();
        end
    end

    task check_result;
        reg [95:0] expected_bits;
        reg [95:0] expected_tail;
        reg [95:0] head;
        integer    index;
        integer    measured;
        integer    wanted;
        begin
            results = results + 1;
            if (expect_head == expect_tail) begin
                $display("ERROR cycle %0d: result with no codeword outstanding", cycle);
                errors = errors + 1;
            end else begin
                index = expect_index[expect_head];
                head = entry(index, 0);
                expected_bits = entry(index, 257);
                expected_tail = entry(index, 258);
                measured = cycle - expect_last[expect_head];
                wanted = expect_phase[expect_head] ? expected_tail[15:0] : expected_tail[31:16];
                if (cw_bits_xl !== expected_bits[87:0] || cw_iterations_xl !== expected_tail[43:40] ||
                    cw_parity_ok_xl !== expected_tail[32] || cw_snr_xl !== head[15:0]) begin
                    $display("ERROR codeword %0d: bits %h iterations %0d parity_ok %0d snr %h, model %h %0d %0d %h",
                             index, cw_bits_xl, cw_iterations_xl, cw_parity_ok_xl, cw_snr_xl,
                             expected_bits[87:0], expected_tail[43:40], expected_tail[32], head[15:0]);
                    errors = errors + 1;
                end
                if (expect_timed[expect_head] != 0) begin
                    if (measured != wanted) begin
                        $display("ERROR codeword %0d: %0d decode cycles, model %0d", index, measured, wanted);
                        errors = errors + 1;
                    end
                    if (measured > worst_cycles) begin
                        worst_cycles = measured;
                    end
                    if (cw_iterations_xl == FULL_CAP) begin
                        at_cap_phase[expect_phase[expect_head]] = at_cap_phase[expect_phase[expect_head]] + 1;
                        if (measured > worst_at_cap) begin
                            worst_at_cap = measured;
                        end
                    end
                end
                $display("cycle %0d: codeword %0d iterations %0d parity_ok %0d cycles %0d", cycle, index,
                         cw_iterations_xl, cw_parity_ok_xl, measured);
                expect_head = expect_head + 1;
            end
        end
    endtask

    // Note a drop of the codeword being sent
    always @(posedge clk) begin
        if (dut.dropped) begin
            this_dropped = 1'b1;
        end
    end

    task wait_idle;
        input integer limit;
        integer n;
        begin
            n = 0;
            while (expect_head != expect_tail && n < limit) begin
                @(negedge clk);
                n = n + 1;
            end
            repeat (8) @(negedge clk);
        end
    endtask

    integer i;
    integer run;
    integer expected_drops;
    initial begin
        at_cap_phase[0] = 0;
        at_cap_phase[1] = 0;
        if ($test$plusargs("corrupt")) begin
            $display("corrupting the first expected word on purpose");
        end
        $readmemh(LANES == 21 ? "tests/cases/decoder_cases_21.hex" : "tests/cases/decoder_cases_42.hex", vectors);
        codewords = vectors[0][31:0];
        if ($test$plusargs("corrupt")) begin
            vectors[1 + 257] = vectors[1 + 257] ^ 96'd1;
        end
        $display("LANES=%0d: %0d codewords from the model", LANES, codewords);
        if (codewords < 1 || codewords > 32) begin
            $display("ERROR: no vectors");
            errors = errors + 1;
        end
        repeat (5) @(negedge clk);
        rst <= 1'b0;
        repeat (5) @(negedge clk);

        // Each codeword alone, about 10 cycles between soft bits
        $display("run 1: single codewords, spacing 10 and 11");
        for (i = 0; i < codewords; i = i + 1) begin
            send_codeword(i, 10 + (i % 2), 256, 1, 0);
            wait_idle(2000);
        end

        // Back-to-back codewords
        $display("run 2: back-to-back codewords, spacing 10");
        for (i = 0; i < codewords; i = i + 1) begin
            send_codeword(i, 10, 256, 1, 0);
        end
        wait_idle(4000);

        // Aborted codeword, then a whole one
        $display("run 3: abort after 100 soft bits, then a codeword");
        send_codeword(2, 10, 100, 0, 1);
        send_codeword(3, 10, 256, 1, 0);
        wait_idle(2000);

        // Restart by a second sb_first in mid-codeword
        $display("run 4: sb_first in mid-codeword");
        send_codeword(4, 10, 130, 0, 0);
        send_codeword(5, 10, 256, 1, 0);
        wait_idle(2000);

        // Codewords faster than they decode: slots fill and some are dropped
        $display("run 5: soft bits every %0d cycles, back-to-back", (LANES == 21) ? 2 : 1);
        run = results;
        expected_drops = drops;
        for (i = 0; i < codewords; i = i + 1) begin
            send_codeword(6 + (i % 2), (LANES == 21) ? 2 : 1, 256, 0, 0);
        end
        wait_idle(20000);
        $display("run 5: %0d results, %0d dropped of %0d", results - run, drops - expected_drops, codewords);
        if (results - run + drops - expected_drops != codewords) begin
            $display("ERROR: results and drops do not add up to the codewords sent");
            errors = errors + 1;
        end

        // Reset in mid-decode, then a codeword in the first cycle after it
        $display("run 6: reset during a decode");
        send_codeword(6, 10, 256, 0, 0);
        repeat (100) @(negedge clk);
        rst <= 1'b1;
        repeat (3) @(negedge clk);
        rst <= 1'b0;
        expect_head = expect_tail;
        send_codeword(1, 10, 256, 1, 0);
        wait_idle(2000);

        if (expect_head != expect_tail) begin
            $display("ERROR: %0d codewords never came out", expect_tail - expect_head);
            errors = errors + 1;
        end
        $display("worst decode cycles %0d (limit %0d)", worst_cycles, LIMIT);
        if (worst_cycles > LIMIT || worst_cycles == 0) begin
            errors = errors + 1;
        end

        // Check the worst case at the full cap, from last soft bits on both dec_phase values
        $display("worst decode cycles at %0d iterations %0d (plan %0d, limit %0d), %0d and %0d timed codewords at dec_phase 0 and 1",
                 FULL_CAP, worst_at_cap, PLAN_WORST, LIMIT, at_cap_phase[0], at_cap_phase[1]);
        if (at_cap_phase[0] == 0 || at_cap_phase[1] == 0) begin
            $display("ERROR: no timed codeword ran to %0d iterations on one dec_phase", FULL_CAP);
            errors = errors + 1;
        end
        if (worst_at_cap > LIMIT || worst_at_cap != PLAN_WORST) begin
            $display("ERROR: worst decode time at %0d iterations is %0d cycles, the plan's is %0d", FULL_CAP,
                     worst_at_cap, PLAN_WORST);
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("DECODER UNIT PASS");
        end else begin
            $display("DECODER UNIT FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #20000000;
        $display("DECODER UNIT FAIL (watchdog)");
        $finish;
    end

endmodule
