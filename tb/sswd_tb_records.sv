// Record port: ready driver, monitor and expected records
localparam int ENTRY_WORDS = 5;
localparam int RECEIVER_LATENCY_CYCLES = 16;
localparam int FIELD_LATENCY_CYCLES = 3;

logic [63:0] expected [0:EXPECT_WORDS - 1];
int          expected_count = 0;
int          expected_next = 0;
int          detections_min = 0;
int          detections_max = 0;
int          records_received = 0;
int          records_matched = 0;
int          records_required = 0;
int          required_matched = 0;
int          required_received = 0;
real         max_latency_ns = 0.0;
int          latency_count = 0;
int          max_decode_cycles = 0;
int          max_iterations = 0;
int          max_decode_cycles_at_cap = 0;
int          timed_at_cap = 0;
int          detections = 0;
int          detection_tolerance = 0;

// Port state seen at the falling edge, taken at the next rising edge
bit          transfer_pending = 1'b0;
logic [63:0] transfer_data = 64'd0;
bit          held_pending = 1'b0;
logic [63:0] held_data = 64'd0;
int          edges_since_core_reset = 0;
bit          core_reset_seen = 1'b0;
int          reset_low_edges = 0;
bit          rst_n_released = 1'b0;
bit          det_strobe_last = 1'b0;

// Stale record check: the frame fields at the port before a core reset
bit          record_since_reset = 1'b0;
bit          stale_check = 1'b0;
logic [54:0] pre_reset_fields = 55'd0;

task automatic load_expected();
    for (int n = 0; n < EXPECT_WORDS; n = n + 1) begin
        expected[n] = 64'd0;
    end
    $readmemh(case_file(".expect.hex"), expected);
    if (expected[0][63:56] != 8'hE0) begin
        fail($sformatf("no expected records %s", case_file(".expect.hex")));
        finish_run();
    end
    expected_count = int'(expected[0][15:0]);
    detections_min = int'(expected[0][31:16]);
    detections_max = int'(expected[0][47:32]);
    detection_tolerance = int'(expected[0][55:48]);
    records_required = 0;
    for (int n = 0; n < expected_count; n = n + 1) begin
        if (!expected[1 + ENTRY_WORDS * n][40]) begin
            records_required = records_required + 1;
        end
    end
    note($sformatf("%0d expected records (%0d required), %0d to %0d detections",
                   expected_count, records_required, detections_min, detections_max));
endtask

function automatic bit entry_matches(input int entry, input logic [63:0] data);
    logic [63:0] model_value;
    logic [63:0] model_mask;
    logic [63:0] truth_value;
    logic [63:0] truth_mask;
    model_value = expected[2 + ENTRY_WORDS * entry];
    model_mask = expected[3 + ENTRY_WORDS * entry];
    truth_value = expected[4 + ENTRY_WORDS * entry];
    truth_mask = expected[5 + ENTRY_WORDS * entry];
    return ((data ^ model_value) & model_mask) == 64'd0 && ((data ^ truth_value) & truth_mask) == 64'd0;
endfunction

// Decode time in clk_dec cycles from a record latency, by the specification's fixed latencies:
// at most 16 clk_samp cycles from the last sample to the last soft bit, and three clk_log edges
// from the codeword at the field unit to the record's transfer
function automatic int decode_cycles(input real latency_ns);
    real decode_ns;
    decode_ns = latency_ns - RECEIVER_LATENCY_CYCLES * period_ns - FIELD_LATENCY_CYCLES * 4.0 * period_ns;
    return int'($ceil(decode_ns / (2.0 * period_ns)));
endfunction

// Match a transferred record to the next expected one; optional ones may be absent
function automatic void take_record(input logic [63:0] data);
    logic [63:0] head;
    int          ppdu;
    real         latency;
    records_received = records_received + 1;
    forever begin
        if (expected_next >= expected_count) begin
            fail($sformatf("record %0d unexpected: %016x", records_received, data));
            return;
        end
        head = expected[1 + ENTRY_WORDS * expected_next];
        if (entry_matches(expected_next, data)) begin
            break;
        end
        if (head[40]) begin
            expected_next = expected_next + 1;
            continue;
        end
        fail($sformatf("record %0d for PPDU %0d: got %016x, model %016x (mask %016x), transmitted %016x (mask %016x)",
                       records_received, int'(head[55:48]), data,
                       expected[2 + ENTRY_WORDS * expected_next], expected[3 + ENTRY_WORDS * expected_next],
                       expected[4 + ENTRY_WORDS * expected_next], expected[5 + ENTRY_WORDS * expected_next]));
        break;
    end
    ppdu = int'(head[55:48]);
    if (!head[40]) begin
        required_received = required_received + 1;
    end
    if (entry_matches(expected_next, data)) begin
        records_matched = records_matched + 1;
        if (!head[40]) begin
            required_matched = required_matched + 1;
        end
    end

    // Check the transfer against the model's window: decode time, dec_phase wait, field unit
    if (head[42] && (clk_samp_edges - word0_edge < int'(head[31:0])
                     || clk_samp_edges - word0_edge > int'(head[31:0]) + int'(head[39:32]))) begin
        fail($sformatf("record %0d for PPDU %0d in stream cycle %0d, the model's window %0d to %0d",
                       records_received, ppdu, clk_samp_edges - word0_edge, int'(head[31:0]),
                       int'(head[31:0]) + int'(head[39:32])));
    end

    // Time every record of its PPDU, matched or not
    if (head[41]) begin
        if (ppdu_last_ns[ppdu] < 0.0) begin
            fail($sformatf("record for PPDU %0d before its last sample", ppdu));
        end else begin
            latency = $realtime - ppdu_last_ns[ppdu];
            latency_count = latency_count + 1;
            if (latency > max_latency_ns) begin
                max_latency_ns = latency;
            end
            if (decode_cycles(latency) > max_decode_cycles) begin
                max_decode_cycles = decode_cycles(latency);
            end

            // Decodes that ran to the cap. The figures' run never writes ITER_CAP, so the cap at
            // the PPDU's first sample is the one that its codeword takes.
            if (int'(data[51:48]) == ppdu_cap[ppdu]) begin
                timed_at_cap = timed_at_cap + 1;
                if (decode_cycles(latency) > max_decode_cycles_at_cap) begin
                    max_decode_cycles_at_cap = decode_cycles(latency);
                end
            end
        end
    end
    if (int'(data[51:48]) > max_iterations) begin
        max_iterations = int'(data[51:48]);
    end
    note($sformatf("record %0d: PPDU %0d %016x in stream cycle %0d", records_received, ppdu, data,
                   clk_samp_edges - word0_edge));
    expected_next = expected_next + 1;
endfunction

// Drive rec_ready after each rec_clk edge: low, high or random; low until the first reset ends
always @(posedge rec_clk) begin
    if (ready_mode == 2) begin
        ready_seed = ready_seed * 1103515245 + 12345;
    end
    rec_ready <= #(0.5) rst_n_released
        && ((ready_mode == 1) || (ready_mode == 2 && ready_seed[17:16] != 2'b00));
end

// Take the transfer seen at the falling edge; count edges since the core reset. From a random
// start the reset acts only at the second edge, so the first reset is judged from then on.
always @(posedge rec_clk) begin
    if (rst_n === 1'b0) begin
        reset_low_edges = reset_low_edges + 1;
        if (reset_low_edges >= (rst_n_released ? 1 : 2)) begin
            edges_since_core_reset = 0;
            core_reset_seen = 1'b1;
        end
    end else begin
        reset_low_edges = 0;
        if (edges_since_core_reset < 1000) begin
            edges_since_core_reset = edges_since_core_reset + 1;
        end
    end
    if (transfer_pending) begin
        transfer_pending = 1'b0;
        take_record(transfer_data);
    end
end

// A core reset clears the frame fields at the port: until the next record,
// rec_data must not show the fields of the record held before the reset
always @(negedge rec_clk) begin
    if (rst_n === 1'b0) begin
        if (record_since_reset) begin
            stale_check = 1'b1;
        end
        record_since_reset = 1'b0;
    end else if (core_reset_seen && edges_since_core_reset > 2) begin
        if (rec_valid === 1'b1) begin
            stale_check = 1'b0;
            record_since_reset = 1'b1;
        end else if (stale_check && rec_data[54:0] === pre_reset_fields) begin
            fail($sformatf("rec_data %016x still holds the frame fields of the record before the core reset",
                           rec_data));
            stale_check = 1'b0;
        end
        if (!stale_check) begin
            pre_reset_fields = rec_data[54:0];
        end
    end
end

// Sample the port mid-cycle, where nothing changes
always @(negedge rec_clk) begin
    if (core_reset_seen && edges_since_core_reset <= 2 && rec_valid !== 1'b0) begin
        fail($sformatf("rec_valid %b while the core is in reset (%0d rec_clk edges after rst_n)",
                       rec_valid, edges_since_core_reset));
    end
    if (held_pending && edges_since_core_reset > 2
        && (rec_valid !== 1'b1 || rec_data !== held_data)) begin
        fail($sformatf("record %016x withdrawn or changed to %016x before rec_ready", held_data, rec_data));
    end
    held_pending = core_reset_seen && rec_valid === 1'b1 && rec_ready === 1'b0;
    held_data = rec_data;
    transfer_pending = core_reset_seen && rec_valid === 1'b1 && rec_ready === 1'b1;
    transfer_data = rec_data;
end

// Check each detection's cycle after the first reset; each strobe lasts one clk_samp cycle
always @(negedge clk_samp) begin
    int cycle;
    int wanted;
    if (!rst_n_released) begin
        det_strobe_last = 1'b0;
    end else if (det_strobe === 1'b1 && det_strobe_last) begin
        fail("det_strobe high for more than one clk_samp cycle");
    end
    if (rst_n_released && det_strobe === 1'b1 && !det_strobe_last) begin
        cycle = clk_samp_edges - word0_edge;
        if (detections < detections_max) begin
            wanted = int'(expected[1 + ENTRY_WORDS * expected_count + detections][31:0]);
            if (cycle > wanted + detection_tolerance || cycle < wanted - detection_tolerance) begin
                fail($sformatf("detection %0d in stream cycle %0d, the model's in %0d", detections + 1, cycle, wanted));
            end
        end
        note($sformatf("det_strobe %0d in stream cycle %0d", detections + 1, cycle));
        detections = detections + 1;
    end
    det_strobe_last = rst_n_released && det_strobe === 1'b1;
end
