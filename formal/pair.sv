// Original and mutated top side by side, the original drives the ports
module sswd (
    input  wire        clk_samp,
    input  wire        rst_n,
    input  wire        samp_valid,
    input  wire [17:0] samp_i,
    input  wire [17:0] samp_q,
    output wire        det_strobe,
    output wire        rec_clk,
    output wire        rec_valid,
    output wire [63:0] rec_data,
    input  wire        rec_ready,
    input  wire        pclk,
    input  wire        presetn,
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [12:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire [2:0]  pprot,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out
);

    wire        mutant_det_strobe;
    wire        mutant_rec_clk;
    wire        mutant_rec_valid;
    wire [63:0] mutant_rec_data;
    wire [31:0] mutant_prdata;
    wire        mutant_pready;
    wire        mutant_pslverr;
    wire [15:0] mutant_scan_out;

    sswd_original u_original (
        .clk_samp   (clk_samp),
        .rst_n      (rst_n),
        .samp_valid (samp_valid),
        .samp_i     (samp_i),
        .samp_q     (samp_q),
        .det_strobe (det_strobe),
        .rec_clk    (rec_clk),
        .rec_valid  (rec_valid),
        .rec_data   (rec_data),
        .rec_ready  (rec_ready),
        .pclk       (pclk),
        .presetn    (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .pstrb      (pstrb),
        .pprot      (pprot),
        .prdata     (prdata),
        .pready     (pready),
        .pslverr    (pslverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    `MUTANT_TOP u_mutant (
        .clk_samp   (clk_samp),
        .rst_n      (rst_n),
        .samp_valid (samp_valid),
        .samp_i     (samp_i),
        .samp_q     (samp_q),
        .det_strobe (mutant_det_strobe),
        .rec_clk    (mutant_rec_clk),
        .rec_valid  (mutant_rec_valid),
        .rec_data   (mutant_rec_data),
        .rec_ready  (rec_ready),
        .pclk       (pclk),
        .presetn    (presetn),
        .psel       (psel),
        .penable    (penable),
        .pwrite     (pwrite),
        .paddr      (paddr),
        .pwdata     (pwdata),
        .pstrb      (pstrb),
        .pprot      (pprot),
        .prdata     (mutant_prdata),
        .pready     (mutant_pready),
        .pslverr    (mutant_pslverr),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (mutant_scan_out)
    );

    // Compare every output between clock edges
    int mismatches = 0;

    task automatic report(input string port, input logic [63:0] original, input logic [63:0] mutant);
        mismatches = mismatches + 1;
        if (mismatches <= 20) begin
            $display("PAIR at %.3f ns: %s original %h mutant %h, rst_n %b presetn %b", $realtime, port,
                     original, mutant, rst_n, presetn);
        end
    endtask

    always @(negedge clk_samp) begin
        if (det_strobe !== mutant_det_strobe) report("det_strobe", 64'(det_strobe), 64'(mutant_det_strobe));
        if (rec_clk !== mutant_rec_clk) report("rec_clk", 64'(rec_clk), 64'(mutant_rec_clk));
        if (rec_valid !== mutant_rec_valid) report("rec_valid", 64'(rec_valid), 64'(mutant_rec_valid));
        if (rec_data !== mutant_rec_data) report("rec_data", rec_data, mutant_rec_data);
        if (prdata !== mutant_prdata) report("prdata", 64'(prdata), 64'(mutant_prdata));
        if (pready !== mutant_pready) report("pready", 64'(pready), 64'(mutant_pready));
        if (pslverr !== mutant_pslverr) report("pslverr", 64'(pslverr), 64'(mutant_pslverr));
        if (scan_out !== mutant_scan_out) report("scan_out", 64'(scan_out), 64'(mutant_scan_out));
    end

    final begin
        $display("PAIR mismatches %0d", mismatches);
    end

endmodule
