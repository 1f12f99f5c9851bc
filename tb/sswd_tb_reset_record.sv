// Record port while rst_n is low
localparam int RESET_WINDOW_EARLY_PS = 900;
localparam int RESET_WINDOW_LATE_PS = 1500;
localparam real RECORD_DEADLINE_NS = 2000.0;

logic [54:0] empty_fields;
bit          fall_open = 1'b0;
real         fall_ns = 0.0;
logic [63:0] fall_data = 64'd0;
int          fall_edges = 0;
bit          fall_in_window = 1'b0;
bit          fall_with_frame = 1'b0;
bit          fall_showed_frame = 1'b0;
real         port_record_ns = -1.0;
int          fall_judged_edge = 0;
int          falls_checked = 0;
int          falls_in_window = 0;
int          falls_with_frame = 0;
int          falls_showed_frame = 0;

// Runs whose scripts place an rst_n fall inside the window
function automatic bit window_run(input string name);
    return name == "rst_core" || name == "rst_both";
endfunction

// Serial CRC, register preset to ones, result complemented
function automatic logic [31:0] crc(input logic [87:0] bits, input int first, input int count,
                                    input logic [31:0] poly, input int width);
    logic [31:0] mask;
    logic [31:0] register;
    logic        feedback;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
    register = mask;
    for (int index = first; index < first + count; index = index + 1) begin
        feedback = register[width - 1] ^ bits[index];
        register = (register << 1) & mask;
        if (feedback) begin
            register = register ^ poly;
        end
    end
    return register ^ mask;
endfunction

// Frame fields of an all-zero codeword, by the frame format of the specification. SNR,
// iterations and parity are those of no decode, 0.
function automatic logic [54:0] empty_frame_fields();
    logic [87:0] clear;
    logic [6:0]  state;
    logic        out;
    logic [31:0] hcs;
    logic [31:0] fcs;
    bit          hcs_ok;
    bit          fcs_ok;

    // Descramble zeros: seed 0 loads x1 to x3 with ones, so the bits are the sequence itself
    clear = 88'd0;
    state = 7'b0000111;
    for (int index = 5; index < 88; index = index + 1) begin
        out = state[3] ^ state[6];
        clear[index] = out;
        state = {state[5:0], out};
    end

    // Compare the checks, each sent from its highest coefficient
    hcs = crc(clear, 0, 24, 32'h1021, 16);
    fcs = crc(clear, 40, 44, 32'h04C1_1DB7, 32);
    hcs_ok = 1'b1;
    for (int index = 0; index < 16; index = index + 1) begin
        hcs_ok = hcs_ok && clear[24 + index] == hcs[15 - index];
    end
    fcs_ok = 1'b1;
    for (int index = 0; index < 4; index = index + 1) begin
        fcs_ok = fcs_ok && clear[84 + index] == fcs[31 - index];
    end

    return {fcs_ok, hcs_ok, 1'b0, 4'd0, 16'd0, clear[58:51], clear[50:43], clear[42], clear[41],
            clear[72:70], clear[69:59]};
endfunction

initial begin
    empty_fields = empty_frame_fields();
end

// Last PPDU end and last record at the port
function automatic real last_ppdu_end_ns();
    real latest;
    latest = -1.0;
    for (int ppdu = 0; ppdu < MAX_PPDUS; ppdu = ppdu + 1) begin
        if (ppdu_last_ns[ppdu] > latest && ppdu_last_ns[ppdu] <= $realtime) begin
            latest = ppdu_last_ns[ppdu];
        end
    end
    return latest;
endfunction

always @(negedge rec_clk) begin
    if (rec_valid === 1'b1) begin
        port_record_ns = $realtime;
    end
end

// Take the port's value at each rst_n fall after the first release. A PPDU that ended within
// the record deadline, with no record at the port since, may have its record on the way.
always @(negedge rst_n) begin
    real ppdu_end_ns;
    if (rst_n_released) begin
        if (rec_clk_rise_ns == $realtime) begin
            fail($sformatf("rst_n fell at a rec_clk edge, %.3f ns, where the record check cannot tell the order",
                           $realtime));
        end
        fall_open = 1'b1;
        fall_ns = $realtime;
        fall_data = rec_data;
        fall_edges = 0;
        fall_in_window = 1'b0;
        fall_showed_frame = 1'b0;
        ppdu_end_ns = last_ppdu_end_ns();
        fall_with_frame = ppdu_end_ns >= 0.0 && ppdu_end_ns > port_record_ns
            && $realtime - ppdu_end_ns < RECORD_DEADLINE_NS;
        falls_checked = falls_checked + 1;
        if (fall_with_frame) begin
            falls_with_frame = falls_with_frame + 1;
        end
    end
end

always @(posedge rst_n) begin
    if (fall_open && fall_edges < 3) begin
        fail($sformatf("rst_n low for %0d rec_clk edges only; the record check needs three", fall_edges));
    end
    fall_open = 1'b0;
end

// Count the rec_clk edges while rst_n stays low; judge each at the next falling edge
always @(posedge rec_clk) begin
    int    delay_ps;
    string place;
    string frame;
    if (fall_open && rst_n === 1'b0) begin
        if ($realtime == fall_ns) begin
            fail($sformatf("rst_n fell at a rec_clk edge, %.3f ns, where the record check cannot tell the order",
                           $realtime));
        end
        fall_edges = fall_edges + 1;
        if (fall_edges == 1) begin
            delay_ps = int'(($realtime - fall_ns) * 1000.0);
            fall_in_window = delay_ps >= RESET_WINDOW_EARLY_PS && delay_ps <= RESET_WINDOW_LATE_PS;
            if (fall_in_window) begin
                falls_in_window = falls_in_window + 1;
            end
            place = fall_in_window ? "inside" : "outside";
            frame = fall_with_frame ? ", a record may be on its way" : "";
            note($sformatf("rst_n fell %0d ps before a rec_clk edge, %s the window; rec_data %016x%s",
                           delay_ps, place, fall_data, frame));
        end
        fall_judged_edge = fall_edges;
    end
end

// A decoded frame ran 1 to 8 iterations; the empty frame shows 0
function automatic bit decoded_fields(input logic [63:0] data);
    return data[51:48] >= 4'd1 && data[51:48] <= 4'd8;
endfunction

// Judge the port mid-cycle. Where the frame fields must hold, a record on its way may show
// instead: whole at the first edge, by its fields at the second.
always @(negedge rec_clk) begin
    bit hold;
    bit kept;
    bit flight;
    if (fall_judged_edge != 0) begin
        hold = fall_judged_edge == 1 || (fall_judged_edge == 2 && fall_in_window);
        kept = rec_data[54:0] === fall_data[54:0];
        flight = hold && fall_with_frame && decoded_fields(rec_data);
        if (flight && (!kept || rec_data[59:55] !== 5'd0)) begin
            fall_showed_frame = 1'b1;
            note($sformatf("rec_data %016x at rec_clk edge %0d after rst_n fell: the record on its way",
                           rec_data, fall_judged_edge));
        end
        if (rec_data[59:55] !== 5'd0 && !(flight && fall_judged_edge == 1)) begin
            fail($sformatf("rec_data %016x: sweep flags not 0 at rec_clk edge %0d after rst_n fell",
                           rec_data, fall_judged_edge));
        end
        if (hold && !kept && !flight) begin
            fail($sformatf("rec_data %016x: frame fields changed from %016x at rec_clk edge %0d after rst_n fell",
                           rec_data, fall_data, fall_judged_edge));
        end
        if (fall_judged_edge >= 3 && rec_data[54:0] !== empty_fields) begin
            fail($sformatf("rec_data %016x: frame fields not the empty frame %014x at rec_clk edge %0d after rst_n fell",
                           rec_data, empty_fields, fall_judged_edge));
        end
        if (fall_judged_edge == 2 && fall_showed_frame) begin
            falls_showed_frame = falls_showed_frame + 1;
        end
        fall_judged_edge = 0;
    end
end

// Count the falls of the run; a run meant to reach the window must have done so
function automatic void judge_reset_record();
    note($sformatf("record port in core reset: %0d rst_n falls checked, %0d inside the window of %0d to %0d ps, %0d with a record that may be on its way, %0d showing it",
                   falls_checked, falls_in_window, RESET_WINDOW_EARLY_PS, RESET_WINDOW_LATE_PS, falls_with_frame,
                   falls_showed_frame));
    if (window_run(test_name) && falls_in_window == 0) begin
        fail("no rst_n fall inside the window of the record check");
    end
endfunction
