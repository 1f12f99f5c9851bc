// Directed runs of the prefetch proof's monitors
module prefetch_witness #(
    parameter LANES = 21
);

    // Expected figures: mutant 7's early reads in each iteration, the
    // next_cycle at which a run of three iterations finishes, and a reset one
    // cycle into the layer 1 window, after the early reads
    localparam [6:0] EARLY_FIRST = (LANES == 21) ? 7'd17 : 7'd3;
    localparam [6:0] EARLY_LAST = (LANES == 21) ? 7'd19 : 7'd3;
    localparam integer EXTRA_READS = (LANES == 21) ? 12 : 4;
    localparam integer FINISH_CYCLE = (LANES == 21) ? 32 : 19;
    localparam [6:0] RESET_CYCLE = (LANES == 21) ? 7'd22 : 7'd8;
    localparam [6:0] EARLY_GROUPS = (LANES == 21) ? 7'b1110000 : 7'b0010000;

    reg       clk = 1'b0;
    reg       rst = 1'b1;
    reg       queue_valid = 1'b0;
    reg       syndrome_zero = 1'b0;
    integer   errors = 0;
    integer   extra_reads = 0;
    integer   finish_cycle = -1;
    integer   cycle;
    reg [6:0] next_cycle_before = 7'd0;

    prefetch_miter #(.LANES (LANES), .MUTANT (7)) u_miter (
        .clk           (clk),
        .rst           (rst),
        .dec_phase     (1'b0),
        .queue_valid   (queue_valid),
        .head_slot     (2'd0),
        .head_cap      (4'd3),
        .syndrome_zero (syndrome_zero)
    );

    prefetch_use #(.LANES (LANES)) u_use (
        .clk           (clk),
        .rst           (rst),
        .dec_phase     (1'b0),
        .queue_valid   (queue_valid),
        .head_slot     (2'd0),
        .head_cap      (4'd3),
        .syndrome_zero (syndrome_zero),
        .current_apart (u_miter.current_apart)
    );

    always #1 clk = ~clk;

    // Count the mutant's extra reads and check where they fall
    always @(posedge clk) begin
        next_cycle_before <= u_miter.u_design.next_cycle;
        if (u_miter.mutant_read & ~u_miter.design_read) begin
            extra_reads = extra_reads + 1;
            if (next_cycle_before < EARLY_FIRST || next_cycle_before > EARLY_LAST
                || u_miter.mutant_read_address != 5'd12 + (next_cycle_before - EARLY_FIRST)) begin
                $display("FAIL extra read of address %0d at next_cycle %0d", u_miter.mutant_read_address,
                         next_cycle_before);
                errors = errors + 1;
            end
        end
        if (u_miter.u_design.finish) begin
            finish_cycle = u_miter.u_design.next_cycle;
        end
    end

    task automatic start_run();
        queue_valid = 1'b1;
        @(posedge clk);
        #0.1;
        queue_valid = 1'b0;
    endtask

    initial begin
        // Run a codeword to the cap of three iterations
        repeat (10) @(posedge clk);
        #0.1;
        rst = 1'b0;
        start_run();
        wait (finish_cycle >= 0);
        $display("run 1: %0d extra reads, finish at next_cycle %0d", extra_reads, finish_cycle);
        if (extra_reads != EXTRA_READS || finish_cycle != FINISH_CYCLE) begin
            $display("FAIL expected %0d extra reads, the same number in each of four iterations, and finish at next_cycle %0d",
                     EXTRA_READS, FINISH_CYCLE);
            errors = errors + 1;
        end

        // Reset inside the window of the second iteration
        @(posedge clk);
        #0.1;
        start_run();
        wait (u_miter.u_design.first_iteration == 1'b0 && u_miter.u_design.next_cycle == RESET_CYCLE);
        #0.1;
        $display("reset at next_cycle %0d: groups apart %b", RESET_CYCLE, u_miter.group_apart);
        if (u_miter.group_apart != EARLY_GROUPS) begin
            $display("FAIL expected groups %b apart", EARLY_GROUPS);
            errors = errors + 1;
        end
        rst = 1'b1;
        repeat (10) @(posedge clk);
        #0.1;
        rst = 1'b0;
        @(posedge clk);
        #0.1;
        $display("after reset: layer buffer apart %b", u_use.buffer_apart);
        if (u_use.buffer_apart == '0) begin
            $display("FAIL expected layer buffer stages apart after the reset");
            errors = errors + 1;
        end

        // The next run shifts them out before its first write
        start_run();
        for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
            @(posedge clk);
            #0.1;
            if (u_miter.u_design.write_valid && u_use.buffer_apart != '0) begin
                $display("FAIL write at run cycle %0d with layer buffer stages apart", cycle);
                errors = errors + 1;
            end
        end
        $display("after 200 cycles: layer buffer apart %b", u_use.buffer_apart);
        if (errors == 0) begin
            $display("PREFETCH WITNESS PASS");
        end else begin
            $display("PREFETCH WITNESS FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
