// Sweep log banks and core register reads
module sswd_field_log (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        log_write,
    input  wire        log_write_bank,
    input  wire [9:0]  log_write_index,
    input  wire [31:0] log_write_data,
    input  wire        write_bank,
    input  wire        core_rd_req,
    input  wire [10:0] core_rd_addr,
    output reg         core_rd_ack,
    output reg  [31:0] core_rd_data,
    output reg         core_rd_kept,
    input  wire [26:0] sweep_status,
    input  wire [31:0] best_word,
    input  wire [15:0] count_frames,
    input  wire [15:0] count_unlogged,
    input  wire [15:0] count_hcs_errors,
    input  wire [15:0] count_fcs_errors,
    input  wire [15:0] count_records_dropped,
    input  wire [15:0] count_codewords_dropped,
    input  wire [15:0] count_sweeps
);

    localparam [10:0] SWEEP_STATUS = 11'h010;
    localparam [10:0] BEST = 11'h011;
    localparam [10:0] FRAMES = 11'h012;
    localparam [10:0] ERRORS = 11'h013;
    localparam [10:0] DROPS = 11'h014;
    localparam [10:0] SWEEPS = 11'h015;

    wire        log_read = core_rd_req & core_rd_addr[10];
    wire [31:0] macro_rdata [0:7];

    // Eight macros, bank in bit 2 of the index, entry bits 9:8 in bits 1:0
    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : g_log
            localparam integer BANK = macro / 4;
            localparam integer COLUMN = macro % 4;
            wire write_hit = log_write & (log_write_bank == BANK[0]) & (log_write_index[9:8] == COLUMN[1:0]);
            wire read_hit = log_read & (write_bank != BANK[0]) & (core_rd_addr[9:8] == COLUMN[1:0]);

            sswd_ram256x32 u_ram (
                .clk   (clk),
                .ce    (write_hit | read_hit),
                .we    (write_hit),
                .addr  (write_hit ? log_write_index[7:0] : core_rd_addr[7:0]),
                .wdata (log_write_data),
                .rdata (macro_rdata[macro])
            );
        end
    endgenerate

    // Remember what was asked for
    reg        read_pending;
    reg        read_from_log;
    reg [2:0]  read_macro;
    reg [10:0] read_address;
    reg        read_drained;

    always @(posedge clk) begin
        if (rst) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= core_rd_req;
        end
    end

    always @(posedge clk) begin
        if (core_rd_req) begin
            read_from_log <= core_rd_addr[10];
            read_macro <= {~write_bank, core_rd_addr[9:8]};
            read_address <= core_rd_addr;
            read_drained <= sweep_status[11];
        end
    end

    // Select the register or the macro output
    reg [31:0] read_value;

    always @* begin
        case (read_address)
            SWEEP_STATUS: read_value = {5'd0, sweep_status};
            BEST: read_value = best_word;
            FRAMES: read_value = {count_unlogged, count_frames};
            ERRORS: read_value = {count_fcs_errors, count_hcs_errors};
            DROPS: read_value = {count_codewords_dropped, count_records_dropped};
            SWEEPS: read_value = {16'd0, count_sweeps};
            default: read_value = 32'd0;
        endcase
        if (read_from_log) begin
            read_value = macro_rdata[read_macro];
        end
    end

    // Answer two cycles after the request
    always @(posedge clk) begin
        if (rst) begin
            core_rd_ack <= 1'b0;
        end else begin
            core_rd_ack <= read_pending;
        end
    end

    wire read_clock;

    sswd_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_pending | rst),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    // A log word may be kept on the pclk side only if a bank was drained when
    // its macro was read. The log window then stays on that bank until a
    // RELEASE command or a core reset, which both discard the kept word; while
    // nothing is drained, a sweep end can swap the window at any cycle.
    always @(posedge read_clock) begin
        core_rd_data <= read_value;
        core_rd_kept <= read_from_log & read_drained;
    end

endmodule
