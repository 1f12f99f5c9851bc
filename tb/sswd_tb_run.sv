// Run control, marks and figures
bit print_figures = 1'b0;

// Check a mark of the script at its point in the stream
function automatic void check_mark(input int code, input int value, input int line);
    case (code)
        MARK_APB_IDLE: begin
            if (apb_queue.size() != 0 || apb_busy) begin
                fail($sformatf("script line %0d: %0d APB requests still pending", line, apb_queue.size()));
            end
        end
        MARK_DETECTIONS: begin
            if (detections != value) begin
                fail($sformatf("script line %0d: %0d detections, expected %0d", line, detections, value));
            end
        end
        MARK_RECORDS: begin
            if (records_received != value) begin
                fail($sformatf("script line %0d: %0d records, expected %0d", line, records_received, value));
            end
        end
        MARK_FIGURES: begin
            print_figures = 1'b1;
        end
        default: begin
            fail($sformatf("script line %0d: unknown mark %0d", line, code));
        end
    endcase
endfunction

// Load the run, release the power-on resets, play the script and judge
initial begin
    int initial_reset_ns;
    load_script();
    load_expected();
    initial_reset_ns = script[0][31:16] == 16'd0 ? 60 : int'(script[0][31:16]);
    #(initial_reset_ns * 1.0);
    presetn = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    rst_n_released = 1'b1;
    note($sformatf("resets released; rst_n and presetn were low for %0d ns", initial_reset_ns));

    wait (script_done);
    #(drain_ns * 1.0);
    if (apb_queue.size() != 0 || apb_busy) begin
        note($sformatf("waiting for %0d APB requests", apb_queue.size()));
        wait (apb_queue.size() == 0 && !apb_busy);
    end

    // Judge the run
    if (rec_clk_edges < 100) begin
        fail($sformatf("rec_clk rose only %0d times", rec_clk_edges));
    end
    if (required_received != records_required) begin
        fail($sformatf("%0d of %0d required records missing", records_required - required_received,
                       records_required));
    end
    if (detections < detections_min || detections > detections_max) begin
        fail($sformatf("%0d detections, expected %0d to %0d", detections, detections_min, detections_max));
    end
    note($sformatf("%0d PPDUs played, %0d detections, %0d records, %0d matched, %0d APB transfers, %0d rec_clk edges",
                   ppdus_played, detections, records_received, records_matched, apb_transfers, rec_clk_edges));
    note($sformatf("%0d core resets, %0d bus resets", core_resets, bus_resets));
    judge_reset_record();
    if (print_figures) begin
        $display("FIGURE record_latency_ns %0d", int'($ceil(max_latency_ns)));
        $display("FIGURE decode_cycles %0d", max_decode_cycles);
        $display("FIGURE ppdu_gap_ns %0d", int'($ceil(max_gap_samples * period_ns / 3.0)));
        $display("FIGURE records_lost %0d", records_required - required_received);
        $display("FIGURE iterations_run %0d", max_iterations);
        $display("FIGURE decode_cycles_at_cap %0d", max_decode_cycles_at_cap);
        $display("FIGURE records_at_cap %0d", timed_at_cap);
        note($sformatf("%0d of %0d timed records ran to the iteration cap", timed_at_cap, latency_count));
        if (latency_count == 0) begin
            fail("no record latency measured");
        end
        if (timed_at_cap == 0) begin
            fail("no timed record ran to the iteration cap");
        end
    end
    finish_run();
end

// Stop a run that hangs
initial begin
    wait (script_length != 0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", watchdog_us));
    finish_run();
end
