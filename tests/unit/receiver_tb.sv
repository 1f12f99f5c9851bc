// Receiver unit testbench
`timescale 1ps / 1ps

module receiver_tb;

    localparam integer PERIOD_PS = 852;
    localparam integer CASE_COUNT = 8;

    reg         clk;
    reg         rst;
    reg  [1:0]  samp_phase;
    reg         samp_valid;
    reg  [17:0] samp_i;
    reg  [17:0] samp_q;
    reg  [15:0] cfg_det_threshold;
    reg         cfg_rx_enable;
    wire        fe_valid;
    wire [20:0] fe_i;
    wire [20:0] fe_q;
    wire [7:0]  nco_step;
    wire        ds_start;
    wire [1:0]  ds_lane;
    wire        ds_done;
    wire        det_strobe;
    wire        sb_valid_xd;
    wire [5:0]  sb_soft_xd;
    wire        sb_first_xd;
    wire        sb_last_xd;
    wire [15:0] sb_snr_xd;
    wire        sb_abort_xd;

    sswd_frontend u_frontend (
        .clk        (clk),
        .rst        (rst),
        .samp_valid (samp_valid),
        .samp_i     (samp_i),
        .samp_q     (samp_q),
        .nco_step   (nco_step),
        .fe_valid   (fe_valid),
        .fe_i       (fe_i),
        .fe_q       (fe_q)
    );

    sswd_correlator u_correlator (
        .clk               (clk),
        .rst               (rst),
        .fe_valid          (fe_valid),
        .fe_i              (fe_i),
        .fe_q              (fe_q),
        .cfg_det_threshold (cfg_det_threshold),
        .cfg_rx_enable     (cfg_rx_enable),
        .ds_done           (ds_done),
`ifdef SSWD_GATED_CORRELATOR
        .scan_en           (1'b0),
`endif
        .det_strobe        (det_strobe),
        .nco_step          (nco_step),
        .ds_start          (ds_start),
        .ds_lane           (ds_lane)
    );

    sswd_despreader u_despreader (
        .clk         (clk),
        .rst         (rst),
        .samp_phase  (samp_phase),
        .fe_valid    (fe_valid),
        .fe_i        (fe_i),
        .fe_q        (fe_q),
        .ds_start    (ds_start),
        .ds_lane     (ds_lane),
        .ds_done     (ds_done),
        .sb_valid_xd (sb_valid_xd),
        .sb_soft_xd  (sb_soft_xd),
        .sb_first_xd (sb_first_xd),
        .sb_last_xd  (sb_last_xd),
        .sb_snr_xd   (sb_snr_xd),
        .sb_abort_xd (sb_abort_xd)
    );

    initial clk = 1'b0;
    always #(PERIOD_PS / 2) clk = ~clk;

    // Phase count as the clock divider makes it
    always @(posedge clk) begin
        if (rst) begin
            samp_phase <= 2'd0;
        end else begin
            samp_phase <= samp_phase + 2'd1;
        end
    end

    string  names [0:CASE_COUNT-1];
    integer errors;
    integer total_cycles;
    integer detections;
    integer frames;
    integer aborts;

    reg [3:0]  valid_field;
    reg [17:0] i_field;
    reg [17:0] q_field;
    reg [15:0] threshold_field;
    reg [3:0]  enable_field;
    reg [3:0]  det_expected;
    reg [3:0]  valid_expected;
    reg [7:0]  soft_expected;
    reg [3:0]  first_expected;
    reg [3:0]  last_expected;
    reg [15:0] snr_expected;
    reg [3:0]  abort_expected;
    reg [29:0] got;
    reg [29:0] expected;
    reg [3:0]  fe_valid_expected;
    reg [20:0] fe_i_expected;
    reg [20:0] fe_q_expected;
    reg [7:0]  nco_step_expected;
    reg [3:0]  ds_start_expected;
    reg [3:0]  ds_lane_expected;
    reg [3:0]  ds_done_expected;
    reg [50:0] metric_expected;
    reg [27:0] theta_expected;
    reg [133:0] inside_got;
    reg [133:0] inside_expected;
    reg [50:0]  metric_got;
    integer     metric_cycles;
    integer     skipped_cycles;

    // Compare the lane metrics only in SEARCH, PEAK, TRACK and GA_CHECK,
    // where the control reads them. The gated correlator holds them from the
    // carrier step's load to the re-arm, while the model goes on computing.
`ifdef SSWD_GATED_CORRELATOR
    wire metric_read = (u_correlator.u_control.state >= 3'd1) && (u_correlator.u_control.state <= 3'd4);
`else
    wire metric_read = 1'b1;
`endif

    // Play one case file and compare every output in every cycle
    task automatic play(input string name);
        integer handle;
        integer status;
        integer cycle;
        integer case_errors;
        string  header;
        string  path;
        begin
            path = {"tests/cases/receiver_", name, ".hex"};
            handle = $fopen(path, "r");
            if (handle == 0) begin
                $display("case %s: cannot open %s", name, path);
                errors = errors + 1;
            end else begin
                status = $fgets(header, handle);
                rst = 1'b1;
                samp_valid = 1'b0;
                repeat (4) @(posedge clk);
                #1;
                rst = 1'b0;
                cycle = 0;
                case_errors = 0;
                while (!$feof(handle)) begin
                    status = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                                     valid_field, i_field, q_field, threshold_field, enable_field,
                                     det_expected, valid_expected, soft_expected, first_expected,
                                     last_expected, snr_expected, abort_expected,
                                     fe_valid_expected, fe_i_expected, fe_q_expected, nco_step_expected,
                                     ds_start_expected, ds_lane_expected, ds_done_expected,
                                     metric_expected, theta_expected);
                    if (status != 21) begin
                        $display("case %s: bad line after cycle %0d", name, cycle);
                        case_errors = case_errors + 1;
                        break;
                    end
                    samp_valid = valid_field[0];
                    samp_i = i_field;
                    samp_q = q_field;
                    cfg_det_threshold = threshold_field;
                    cfg_rx_enable = enable_field[0];
                    #(PERIOD_PS / 2);
                    got = {det_strobe, sb_valid_xd, sb_soft_xd, sb_first_xd, sb_last_xd, sb_snr_xd, sb_abort_xd, 3'd0};
                    expected = {det_expected[0], valid_expected[0], soft_expected[5:0], first_expected[0],
                                last_expected[0], snr_expected, abort_expected[0], 3'd0};
                    if (got !== expected) begin
                        if (case_errors < 10) begin
                            $display("case %s cycle %0d: outputs %h, model %h", name, cycle, got, expected);
                        end
                        case_errors = case_errors + 1;
                    end

                    // Check the interfaces among the units once the pipeline has filled
                    metric_got = metric_read ? u_correlator.u_detect.metric_p : metric_expected;
                    if (cycle >= 256) begin
                        metric_cycles = metric_cycles + (metric_read ? 1 : 0);
                        skipped_cycles = skipped_cycles + (metric_read ? 0 : 1);
                    end
                    inside_got = {fe_valid, fe_i, fe_q, nco_step, ds_start, ds_lane, ds_done,
                                  metric_got, u_correlator.u_detect.theta};
                    inside_expected = {fe_valid_expected[0], fe_i_expected, fe_q_expected, nco_step_expected,
                                       ds_start_expected[0], ds_lane_expected[1:0], ds_done_expected[0],
                                       metric_expected, theta_expected};
                    if (cycle >= 256 && inside_got !== inside_expected) begin
                        if (case_errors < 10) begin
                            $display("case %s cycle %0d: inside %h, model %h", name, cycle, inside_got, inside_expected);
                        end
                        case_errors = case_errors + 1;
                    end
                    if (det_strobe) begin
                        detections = detections + 1;
                        $display("case %s cycle %0d: detection", name, cycle);
                    end
                    if (sb_last_xd && samp_phase[0] == 1'b1) begin
                        frames = frames + 1;
                        $display("case %s cycle %0d: frame end, snr %0d", name, cycle, sb_snr_xd);
                    end
                    if (sb_abort_xd && samp_phase[0] == 1'b1) begin
                        aborts = aborts + 1;
                        $display("case %s cycle %0d: frame abandoned", name, cycle);
                    end
                    @(posedge clk);
                    #1;
                    cycle = cycle + 1;
                    if (cycle % 5000 == 0) begin
                        $display("case %s: %0d cycles, %0d mismatches", name, cycle, case_errors);
                    end
                end
                $fclose(handle);
                $display("case %s: %0d cycles, %0d mismatches", name, cycle, case_errors);
                errors = errors + case_errors;
                total_cycles = total_cycles + cycle;
            end
        end
    endtask

    initial begin
        names[0] = "clean";
        names[1] = "cfo";
        names[2] = "noise";
        names[3] = "timing";
        names[4] = "truncated";
        names[5] = "strong";
        names[6] = "config";
        names[7] = "wide";
        errors = 0;
        total_cycles = 0;
        detections = 0;
        frames = 0;
        aborts = 0;
        metric_cycles = 0;
        skipped_cycles = 0;
        rst = 1'b1;
        samp_valid = 1'b0;
        samp_i = 18'd0;
        samp_q = 18'd0;
        cfg_det_threshold = 16'd0;
        cfg_rx_enable = 1'b0;
        for (integer index = 0; index < CASE_COUNT; index = index + 1) begin
            play(names[index]);
        end
        $display("%0d cycles, %0d detections, %0d frames, %0d aborts", total_cycles, detections, frames, aborts);
`ifdef SSWD_GATED_CORRELATOR
        $display("lane metrics compared in %0d cycles after warm-up, skipped in %0d", metric_cycles, skipped_cycles);
`endif
        if (errors == 0 && frames > 0) begin
            $display("RECEIVER UNIT PASS");
        end else begin
            $display("RECEIVER UNIT FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(64'd200000000 * PERIOD_PS / 1000);
        $display("RECEIVER UNIT FAIL: watchdog");
        $finish;
    end

endmodule
