// Shadow of the mutated pair pass flag, added at the end of a copy of the correlator control

    // Load it by mutant 95's rule, and compare it wherever the design reads its own flag
    reg shadow_pass;

    always @(posedge clk) begin
        shadow_pass <= (op3 == 2'd1) ? shadow_pass : pass3;
    end

    always @(*) begin
        if (pair_done) begin
            assert (shadow_pass == pair_pass);
        end
    end

