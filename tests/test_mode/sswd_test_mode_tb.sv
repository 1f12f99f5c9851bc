// Resets in test mode
`timescale 1ns/1ps

module sswd_test_mode_tb;

    localparam real PCLK_PERIOD_NS = 10.0;
    localparam real PCLK_PHASE_NS = 3.137;
    localparam real TEST_CLOCK_NS = 10.0;
    localparam real BEFORE_EDGE_NS = 2.0;
    localparam int  BUS_RESET_CYCLES = 3;
    localparam int  APB_TIMEOUT_CYCLES = 100;
    localparam int  HELD_TRIES = 40;
    localparam real WATCHDOG_NS = 20000.0;

    // Registers
    localparam logic [12:0] DET_THRESHOLD = 13'h000;
    localparam logic [12:0] CONFIG_STATUS = 13'h014;
    localparam logic [12:0] FRAMES = 13'h048;
    localparam logic [31:0] HELD = 32'h1;
    localparam logic [31:0] CORE_RESET = 32'h2;
    localparam logic [31:0] RESET_DET_THRESHOLD = 32'h1000;

    // Ports
    logic        clk_samp = 1'b0;
    logic        rst_n = 1'b0;
    logic        samp_valid = 1'b0;
    logic [17:0] samp_i = 18'd0;
    logic [17:0] samp_q = 18'd0;
    wire         det_strobe;
    wire         rec_clk;
    wire         rec_valid;
    wire  [63:0] rec_data;
    logic        rec_ready = 1'b0;
    logic        pclk = 1'b0;
    logic        presetn = 1'b0;
    logic        psel = 1'b0;
    logic        penable = 1'b0;
    logic        pwrite = 1'b0;
    logic [12:0] paddr = 13'd0;
    logic [31:0] pwdata = 32'd0;
    logic [3:0]  pstrb = 4'd0;
    logic [2:0]  pprot = 3'd0;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = 16'd0;
    wire  [15:0] scan_out;

    sswd dut (.*);

    string test_name = "core_reset";
    real   samp_period_ns = TEST_CLOCK_NS;
    bit    clocks_set = 1'b0;
    int    error_count = 0;
    string first_error = "";
    int    checks = 0;

    function automatic void fail(input string message);
        error_count = error_count + 1;
        if (error_count == 1) begin
            first_error = message;
        end
        $display("%10.3f ns  ERROR %s", $realtime, message);
    endfunction

    function automatic void note(input string message);
        $display("%10.3f ns  %s", $realtime, message);
    endfunction

    function automatic void finish_run();
        $display("%s: %0d checks, %0d errors", test_name, checks, error_count);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %s", test_name, first_error);
        end
        $finish;
    endfunction

    // Pick the run. In test mode the tester clocks clk_samp at 100 MHz; the
    // functional run takes its period from the plusargs.
    initial begin
        void'($value$plusargs("test=%s", test_name));
        if (test_name == "functional") begin
            if (!$value$plusargs("period_ns=%f", samp_period_ns)) begin
                samp_period_ns = 0.852;
            end
        end else begin
            test_mode = 1'b1;
        end
        note($sformatf("run %s: test_mode %b, scan_en %b, clk_samp period %.3f ns", test_name, test_mode, scan_en,
                       samp_period_ns));
        clocks_set = 1'b1;
    end

    // Clocks
    initial begin
        wait (clocks_set);
        #(0.001);
        forever begin
            #(samp_period_ns / 2.0);
            clk_samp = ~clk_samp;
        end
    end

    initial begin
        wait (clocks_set);
        #(PCLK_PHASE_NS);
        forever begin
            pclk = 1'b1;
            #(PCLK_PERIOD_NS / 2.0);
            pclk = 1'b0;
            #(PCLK_PERIOD_NS / 2.0);
        end
    end

    // Stop a run that hangs
    initial begin
        #(WATCHDOG_NS);
        fail($sformatf("watchdog: run not finished after %.0f ns", WATCHDOG_NS));
        finish_run();
    end

    // Set up a transfer after a pclk edge, so that the next edge takes its setup phase
    task automatic apb_setup(input bit write, input logic [12:0] addr, input logic [31:0] wdata);
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = addr;
        pwdata = write ? wdata : 32'hDEAD_BEEF;
        pstrb = write ? 4'hF : 4'h0;
    endtask

    // Enter the access phase at the setup edge and wait for pready
    task automatic apb_access(output logic [31:0] rdata, output bit error, output int waited);
        @(posedge pclk);
        #1;
        penable = 1'b1;
        waited = 0;
        forever begin
            @(negedge pclk);
            if (pready === 1'b1) begin
                break;
            end
            waited = waited + 1;
            if (waited > APB_TIMEOUT_CYCLES) begin
                fail($sformatf("APB transfer to 0x%03x: no pready in %0d pclk cycles", paddr, APB_TIMEOUT_CYCLES));
                break;
            end
        end
        rdata = prdata;
        error = pslverr;
        @(posedge pclk);
        #1;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic apb_read(input logic [12:0] addr, output logic [31:0] rdata, output bit error, output int waited);
        apb_setup(1'b0, addr, 32'd0);
        apb_access(rdata, error, waited);
    endtask

    function automatic string outcome(input bit error);
        if (error) begin
            return "with PSLVERR";
        end
        return "OKAY";
    endfunction

    // Compare a read under a mask
    function automatic void judge_read(input string what, input logic [12:0] addr, input logic [31:0] rdata,
                                       input bit error, input int waited, input logic [31:0] expected,
                                       input logic [31:0] mask, input bit expect_error, input int max_waited);
        checks = checks + 1;
        if (error !== expect_error) begin
            fail($sformatf("%s: read of 0x%03x ended %s, expected %s", what, addr, outcome(error),
                           outcome(expect_error)));
        end else if (!expect_error && (rdata & mask) !== (expected & mask)) begin
            fail($sformatf("%s: read of 0x%03x gave 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, rdata,
                           expected, mask));
        end else if (waited > max_waited) begin
            fail($sformatf("%s: read of 0x%03x took %0d wait states, expected at most %0d", what, addr, waited,
                           max_waited));
        end else begin
            note($sformatf("%s: read of 0x%03x %s after %0d wait states", what, addr,
                           error ? "ended with PSLVERR" : $sformatf("gave 0x%08x", rdata), waited));
        end
    endfunction

    task automatic check_read(input string what, input logic [12:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask, input bit expect_error, input int max_waited);
        logic [31:0] rdata;
        bit          error;
        int          waited;
        apb_read(addr, rdata, error, waited);
        judge_read(what, addr, rdata, error, waited, expected, mask, expect_error, max_waited);
    endtask

    // Read CONFIG_STATUS with rst_n set to level just before the setup edge
    task automatic status_after_change(input string what, input logic level, input logic [31:0] expected,
                                       input logic [31:0] mask);
        logic [31:0] rdata;
        bit          error;
        int          waited;
        apb_setup(1'b0, CONFIG_STATUS, 32'd0);
        #(PCLK_PERIOD_NS - 1.0 - BEFORE_EDGE_NS);
        rst_n = level;
        apb_access(rdata, error, waited);
        judge_read(what, CONFIG_STATUS, rdata, error, waited, expected, mask, 1'b0, 0);
    endtask

    task automatic write_register(input logic [12:0] addr, input logic [31:0] value);
        logic [31:0] rdata;
        bit          error;
        int          waited;
        apb_setup(1'b1, addr, value);
        apb_access(rdata, error, waited);
        checks = checks + 1;
        if (error || waited != 0) begin
            fail($sformatf("write of 0x%08x to 0x%03x ended %s after %0d wait states", value, addr, outcome(error),
                           waited));
        end
    endtask

    // Poll CONFIG_STATUS until the core holds the configuration
    task automatic wait_held(input string what);
        logic [31:0] rdata;
        bit          error;
        int          waited;
        for (int attempt = 0; attempt < HELD_TRIES; attempt = attempt + 1) begin
            apb_read(CONFIG_STATUS, rdata, error, waited);
            if (!error && rdata == HELD) begin
                note($sformatf("%s: CONFIG_STATUS shows HELD after %0d reads", what, attempt + 1));
                checks = checks + 1;
                return;
            end
        end
        fail($sformatf("%s: CONFIG_STATUS is 0x%08x after %0d reads, never HELD alone", what, rdata, HELD_TRIES));
    endtask

    // Release the power-on resets away from any edge
    task automatic release_resets();
        #(40.0);
        presetn = 1'b1;
        #(0.3);
        rst_n = 1'b1;
        note("resets released");
        wait_held("after the power-on resets");
    endtask

    // rst_n in test mode: the bus side sees the core reset at once, both ways,
    // and refuses core reads only while rst_n is low
    task automatic core_reset_run();
        release_resets();
        check_read("rst_n high", CONFIG_STATUS, 32'd0, CORE_RESET, 1'b0, 0);
        check_read("rst_n high", FRAMES, 32'd0, 32'hFFFF_FFFF, 1'b0, APB_TIMEOUT_CYCLES);
        for (int round = 0; round < 3; round = round + 1) begin
            status_after_change("rst_n fell 2 ns before the setup edge", 1'b0, CORE_RESET, CORE_RESET | HELD);
            check_read("rst_n low", CONFIG_STATUS, CORE_RESET, CORE_RESET | HELD, 1'b0, 0);
            check_read("rst_n low", FRAMES, 32'd0, 32'd0, 1'b1, 0);
            status_after_change("rst_n rose 2 ns before the setup edge", 1'b1, 32'd0, CORE_RESET);
            check_read("rst_n high", FRAMES, 32'd0, 32'hFFFF_FFFF, 1'b0, APB_TIMEOUT_CYCLES);
            wait_held("after rst_n");
        end
    endtask

    // presetn in test mode: the bus side is held in reset while presetn is
    // low and leaves it at once, so a transfer set up during the reset is
    // taken at the first pclk edge after presetn rises
    task automatic bus_reset_run();
        logic [31:0] rdata;
        bit          error;
        int          waited;
        release_resets();
        for (int round = 0; round < 3; round = round + 1) begin
            write_register(DET_THRESHOLD, 32'h1234 + round);
            check_read("presetn high", DET_THRESHOLD, 32'h1234 + round, 32'hFFFF_FFFF, 1'b0, 0);

            // Drop presetn ahead of a setup edge and hold it for the minimum length
            apb_setup(1'b0, DET_THRESHOLD, 32'd0);
            #(PCLK_PERIOD_NS - 1.0 - BEFORE_EDGE_NS);
            presetn = 1'b0;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            for (int cycle = 0; cycle < BUS_RESET_CYCLES; cycle = cycle + 1) begin
                @(negedge pclk);
                checks = checks + 1;
                if (pready !== 1'b0) begin
                    fail($sformatf("presetn low: pready is %b", pready));
                end
            end

            // Release presetn 2 ns before an edge; that edge takes the transfer
            #(PCLK_PERIOD_NS / 2.0 - BEFORE_EDGE_NS);
            presetn = 1'b1;
            waited = 0;
            forever begin
                @(negedge pclk);
                if (pready === 1'b1) begin
                    break;
                end
                waited = waited + 1;
                if (waited > APB_TIMEOUT_CYCLES) begin
                    fail("presetn released: no pready");
                    break;
                end
            end
            rdata = prdata;
            error = pslverr;
            @(posedge pclk);
            #1;
            psel = 1'b0;
            penable = 1'b0;
            note($sformatf("presetn low for %0d pclk cycles with pready low", BUS_RESET_CYCLES));
            judge_read("first pclk edge after presetn", DET_THRESHOLD, rdata, error, waited, RESET_DET_THRESHOLD,
                       32'hFFFF_FFFF, 1'b0, 0);
            wait_held("after presetn");
        end
    endtask

    // The same steps with test_mode low: the synchronizer sets CORE_RESET
    // two pclk edges after rst_n falls and clears it four after rst_n rises
    task automatic functional_run();
        release_resets();
        status_after_change("rst_n fell 2 ns before the setup edge", 1'b0, 32'd0, CORE_RESET);
        check_read("fourth pclk edge after the fall", CONFIG_STATUS, CORE_RESET, CORE_RESET | HELD, 1'b0, 0);
        check_read("rst_n low", FRAMES, 32'd0, 32'd0, 1'b1, 0);
        status_after_change("rst_n rose 2 ns before the setup edge", 1'b1, CORE_RESET, CORE_RESET);
        check_read("fourth pclk edge after the rise", CONFIG_STATUS, CORE_RESET, CORE_RESET, 1'b0, 0);
        check_read("seventh pclk edge after the rise", CONFIG_STATUS, 32'd0, CORE_RESET, 1'b0, 0);
        wait_held("after rst_n");
        check_read("rst_n high", FRAMES, 32'd0, 32'hFFFF_FFFF, 1'b0, APB_TIMEOUT_CYCLES);
    endtask

    initial begin
        wait (clocks_set);
        case (test_name)
            "core_reset": core_reset_run();
            "bus_reset": bus_reset_run();
            "functional": functional_run();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        finish_run();
    end

endmodule
