// Sample player and run script
logic [11:0] sample_store [0:SLOTS * SLOT_SAMPLES - 1];
int          slot_length [0:SLOTS - 1];
logic [63:0] script [0:SCRIPT_WORDS - 1];
int          script_length = 0;
int          script_index = 1;
bit          script_done = 1'b0;
int          drain_ns = 0;
int          watchdog_us = 1000;

// Current stream segment
bit          segment_active = 1'b0;
bit          segment_noise = 1'b0;
bit          segment_silent = 1'b0;
int          segment_base = 0;
int          segment_position = 0;
int          segment_end = 0;
int          segment_ppdu = -1;
longint      samples_played = 0;
int          noise_position = 0;

// PPDU bookkeeping by PPDU number
real         ppdu_last_ns [0:MAX_PPDUS - 1];
int          ppdu_cap [0:MAX_PPDUS - 1];
int          ppdus_played = 0;
longint      last_ppdu_end_sample = -1;
longint      max_gap_samples = 0;
int          first_sample_pending = -1;
int          last_sample_pending = -1;

// Cycles with samp_valid low, at the next cycle boundary
int          invalid_pending = 0;

// Index of the clk_samp edge that takes the stream's first cycle, the first edge being 0
int          word0_edge = -1;

// Requests to the reset task
typedef struct packed {
    logic [1:0]  which;
    logic        access_after;
    logic        after_bus;
    logic [31:0] delay_ps;
    logic [31:0] length_ps;
    logic [15:0] line;
} reset_request_t;

reset_request_t reset_queue[$];
int             ready_mode = 1;
int unsigned    ready_seed = 1;

function automatic string case_file(input string suffix);
    return $sformatf("%s/%s%s", CASE_FOLDER, test_name, suffix);
endfunction

// Load the run script and the sample files that it names
task automatic load_script();
    int slot;
    int count;
    for (int n = 0; n < SLOTS; n = n + 1) begin
        slot_length[n] = 0;
    end
    for (int n = 0; n < MAX_PPDUS; n = n + 1) begin
        ppdu_last_ns[n] = -1.0;
        ppdu_cap[n] = 0;
    end
    for (int n = 0; n < SCRIPT_WORDS; n = n + 1) begin
        script[n] = 64'd0;
    end
    $readmemh(case_file(".script.hex"), script);
    if (script[0][63:56] != OP_HEADER || script[0][15:0] == 16'd0) begin
        fail($sformatf("no run script %s (first word %016x)", case_file(".script.hex"), script[0]));
        finish_run();
    end
    script_length = int'(script[0][15:0]);
    watchdog_us = int'(script[0][47:32]);
    for (int n = 1; n < script_length; n = n + 1) begin
        if (script[n][63:56] == OP_LOAD) begin
            slot = int'(script[n][15:0]);
            count = int'(script[n][47:16]);
            if (slot >= SLOTS || count > SLOT_SAMPLES) begin
                fail($sformatf("script line %0d: file %0d of %0d samples does not fit", n, slot, count));
                finish_run();
            end
            $readmemh($sformatf("%s/samples_%03d.hex", CASE_FOLDER, slot), sample_store,
                      slot * SLOT_SAMPLES, slot * SLOT_SAMPLES + count - 1);
            slot_length[slot] = count;
        end
    end
    note($sformatf("run %s: %0d script words, watchdog %0d us", test_name, script_length, watchdog_us));
endtask

// Carry out script words up to the next stream segment
function automatic void run_commands();
    logic [63:0]    word;
    apb_request_t   request;
    reset_request_t reset_request;
    int             file;
    while (!segment_active && !script_done && invalid_pending == 0) begin
        if (script_index >= script_length) begin
            fail("run script ends without END");
            script_done = 1'b1;
            break;
        end
        word = script[script_index];
        case (word[63:56])
            OP_LOAD: begin
            end
            OP_PLAY: begin
                file = int'(word[15:0]);
                segment_active = 1'b1;
                segment_noise = 1'b0;
                segment_base = file * SLOT_SAMPLES;
                segment_position = int'(word[31:16]);
                segment_end = word[47:32] == 16'd0 ? slot_length[file] : segment_position + int'(word[47:32]);
                segment_ppdu = int'(word[55:48]);
                if (slot_length[file] == 0 || segment_end > slot_length[file]) begin
                    fail($sformatf("script line %0d: sample file %0d not loaded or too short", script_index, file));
                end
                if (last_ppdu_end_sample >= 0 && samples_played - last_ppdu_end_sample > max_gap_samples) begin
                    max_gap_samples = samples_played - last_ppdu_end_sample;
                end
                first_sample_pending = segment_ppdu;
            end
            OP_NOISE: begin
                segment_active = word[31:0] != 32'd0;
                segment_noise = 1'b1;
                segment_silent = word[32];
                segment_base = 0;
                segment_position = 0;
                segment_end = int'(word[31:0]);
                segment_ppdu = -1;
            end
            OP_WRITE, OP_READ, OP_POLL: begin
                request.kind = word[63:56] == OP_WRITE ? APB_WRITE : (word[63:56] == OP_READ ? APB_READ : APB_POLL);
                request.addr = word[44:32];
                request.data = word[31:0];
                request.mask = 32'hFFFF_FFFF;
                request.expect_error = 1'b0;
                request.check_error = 1'b1;
                request.strobe = 4'hF;
                request.tries = 16'd1;
                request.line = 16'(script_index);
                if (word[63:56] != OP_WRITE || word[45]) begin
                    script_index = script_index + 1;
                    request.mask = script[script_index][31:0];
                    request.expect_error = script[script_index][32];
                    request.check_error = !script[script_index][33];
                    if (word[63:56] == OP_WRITE && script[script_index][39:36] != 4'h0) begin
                        request.strobe = script[script_index][39:36];
                    end
                    request.tries = script[script_index][63:48] == 16'd0 ? 16'd1 : script[script_index][63:48];
                end
                apb_queue.push_back(request);
            end
            OP_RESET: begin
                reset_request.which = word[33:32];
                reset_request.access_after = word[34];
                reset_request.after_bus = word[35];
                reset_request.delay_ps = {16'd0, word[55:40]};
                reset_request.length_ps = word[31:0];
                reset_request.line = 16'(script_index);
                reset_queue.push_back(reset_request);
                if (word[34]) begin
                    apb_hold = 1'b1;
                end
            end
            OP_READY: begin
                ready_mode = int'(word[1:0]);
                ready_seed = word[31:8] == 24'd0 ? 1 : int'(word[31:8]);
            end
            OP_INVALID: begin
                invalid_pending = invalid_pending + int'(word[31:0]);
            end
            OP_MARK: begin
                check_mark(int'(word[15:0]), int'(word[47:16]), script_index);
            end
            OP_END: begin
                drain_ns = int'(word[31:0]);
                script_done = 1'b1;
                note($sformatf("script done after %0d samples; draining %0d ns", samples_played, drain_ns));
            end
            default: begin
                fail($sformatf("script line %0d: unknown word %016x", script_index, word));
            end
        endcase
        script_index = script_index + 1;
    end
endfunction

// Take the next sample of the stream
function automatic logic [11:0] next_sample();
    logic [11:0] value;
    run_commands();
    if (!segment_active || segment_noise) begin
        if (segment_active && segment_silent) begin
            value = 12'd0;
        end else if (slot_length[0] == 0) begin
            value = 12'd0;
        end else begin
            value = sample_store[noise_position % slot_length[0]];
            noise_position = noise_position + 1;
        end
        if (segment_active) begin
            segment_position = segment_position + 1;
        end
    end else begin
        value = sample_store[segment_base + segment_position];
        segment_position = segment_position + 1;
    end
    if (segment_active && segment_position >= segment_end) begin
        segment_active = 1'b0;
        if (!segment_noise) begin
            last_sample_pending = segment_ppdu;
            last_ppdu_end_sample = samples_played + 1;
            ppdus_played = ppdus_played + 1;
        end
        if (segment_noise) begin
            noise_position = 0;
        end
    end
    samples_played = samples_played + 1;
    return value;
endfunction

// Drive three samples a cycle, just after each clk_samp edge
initial begin
    logic [11:0] sample;
    logic [17:0] word_i;
    logic [17:0] word_q;
    int          first_pending;
    int          last_pending;
    wait (script_length != 0);

    // Start the stream with the first cycle that the released core takes
    wait (rst_n === 1'b1);
    @(posedge clk_samp);
    @(posedge clk_samp);
    word0_edge = clk_samp_edges;
    forever begin
        #(period_ns * 0.1);

        // Drive a cycle without samples where the script asks for one
        if (!segment_active) begin
            run_commands();
        end
        if (invalid_pending > 0) begin
            invalid_pending = invalid_pending - 1;
            samp_valid = 1'b0;
            samp_i = 18'h2A5A5;
            samp_q = 18'h15A5A;
            @(posedge clk_samp);
            continue;
        end
        first_pending = first_sample_pending;
        last_pending = -1;
        first_sample_pending = -1;
        for (int slot = 0; slot < 3; slot = slot + 1) begin
            sample = next_sample();
            word_i[6 * slot +: 6] = sample[5:0];
            word_q[6 * slot +: 6] = sample[11:6];
            if (first_sample_pending >= 0) begin
                first_pending = first_sample_pending;
                first_sample_pending = -1;
            end
            if (last_sample_pending >= 0) begin
                last_pending = last_sample_pending;
                last_sample_pending = -1;
            end
        end
        samp_valid = 1'b1;
        samp_i = word_i;
        samp_q = word_q;

        // The port takes this cycle at the next edge
        if (first_pending >= 0 && first_pending < MAX_PPDUS) begin
            ppdu_cap[first_pending] = iteration_cap();
            note($sformatf("PPDU %0d starts at %.3f ns, iteration cap %0d", first_pending,
                           clk_samp_rise_ns + period_ns, ppdu_cap[first_pending]));
        end
        if (last_pending >= 0 && last_pending < MAX_PPDUS) begin
            ppdu_last_ns[last_pending] = clk_samp_rise_ns + period_ns;
            note($sformatf("PPDU %0d played, last sample at %.3f ns", last_pending, ppdu_last_ns[last_pending]));
        end
        @(posedge clk_samp);
    end
end
