// APB master
typedef struct packed {
    logic [1:0]  kind;
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    logic        expect_error;
    logic        check_error;
    logic [3:0]  strobe;
    logic [15:0] tries;
    logic [15:0] line;
} apb_request_t;

localparam logic [1:0] APB_WRITE = 2'd0;
localparam logic [1:0] APB_READ = 2'd1;
localparam logic [1:0] APB_POLL = 2'd2;

apb_request_t apb_queue[$];
string        apb_write_name = "write";
string        apb_read_name = "read";
bit           apb_busy = 1'b0;
bit           apb_hold = 1'b0;
int           apb_transfers = 0;
logic [31:0]  apb_last_read = 32'd0;

// ITER_CAP as written on the bus; presetn restores its reset value
localparam logic [10:0] ITER_CAP_WORD = 11'h002;
logic [3:0]   bus_iter_cap = 4'd8;

always @(negedge presetn) begin
    bus_iter_cap = 4'd8;
end

// Iteration cap that the decoder takes from the bus value: 0 as 1, above the build's limit as the limit
function automatic int iteration_cap();
    int cap;
    cap = bus_iter_cap == 4'd0 ? 1 : int'(bus_iter_cap);
    return cap > ITERATION_LIMIT ? ITERATION_LIMIT : cap;
endfunction

// Run one APB4 transfer; drive after each pclk edge, sample at the falling edge
task automatic apb_transfer(input bit write, input logic [12:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit immediate, output logic [31:0] rdata, output bit error,
                            output bit timed_out, output bit aborted, output int waited);
    if (!immediate) begin
        @(posedge pclk);
        #1;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = write ? wdata : 32'hDEAD_BEEF;
    pstrb = write ? strobe : 4'h0;
    pprot = 3'b000;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    timed_out = 1'b0;
    aborted = 1'b0;
    forever begin
        @(negedge pclk);
        if (presetn !== 1'b1) begin
            aborted = 1'b1;
            break;
        end
        if (pready === 1'b1) begin
            break;
        end
        waited = waited + 1;
        if (waited > APB_TIMEOUT_CYCLES) begin
            timed_out = 1'b1;
            break;
        end
    end
    rdata = prdata;
    error = pslverr;
    if (!aborted) begin
        @(posedge pclk);
        #1;
    end
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    apb_transfers = apb_transfers + 1;
endtask

// Run one queued request and check its outcome
task automatic apb_serve(input apb_request_t request, input bit immediate);
    logic [31:0] rdata;
    bit          error;
    bit          timed_out;
    bit          aborted;
    int          waited;
    int          attempt;
    attempt = 0;
    forever begin
        apb_transfer(request.kind == APB_WRITE, request.addr, request.data, request.strobe,
                     immediate && attempt == 0,
                     rdata, error, timed_out, aborted, waited);
        attempt = attempt + 1;
        if (aborted) begin
            note($sformatf("script line %0d: APB access to 0x%03x ended by presetn", request.line, request.addr));
            return;
        end
        if (timed_out) begin
            fail($sformatf("script line %0d: APB %s of 0x%03x got no PREADY in %0d cycles",
                           request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name,
                           request.addr, APB_TIMEOUT_CYCLES));
            return;
        end
        if (request.kind == APB_POLL && (rdata & request.mask) != (request.data & request.mask)
            && attempt < request.tries) begin
            continue;
        end
        break;
    end
    apb_last_read = rdata;
    if (request.kind == APB_WRITE && request.addr[12:2] == ITER_CAP_WORD && request.strobe[0] && !error) begin
        bus_iter_cap = request.data[3:0];
    end

    // Writes and bus-side registers answer without wait states
    if (!immediate && waited != 0 && (request.kind == APB_WRITE || request.addr < 13'h040)) begin
        fail($sformatf("script line %0d: APB %s of 0x%03x took %0d wait states, expected none",
                       request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name, request.addr, waited));
    end
    if (request.check_error && error != request.expect_error) begin
        fail($sformatf("script line %0d: APB %s of 0x%03x: PSLVERR %0d, expected %0d",
                       request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name,
                       request.addr, error, request.expect_error));
    end
    if (request.kind != APB_WRITE && !error
        && (rdata & request.mask) != (request.data & request.mask)) begin
        fail($sformatf("script line %0d: APB read of 0x%03x gave 0x%08x, expected 0x%08x under mask 0x%08x%s",
                       request.line, request.addr, rdata, request.data, request.mask,
                       request.kind == APB_POLL ? $sformatf(" after %0d tries", attempt) : ""));
    end
endtask

// Serve the queue in order; a reset task may hold the bus
initial begin
    forever begin
        @(posedge pclk);
        if (apb_queue.size() != 0 && !apb_hold && presetn === 1'b1) begin
            apb_busy = 1'b1;
            apb_serve(apb_queue[0], 1'b0);
            void'(apb_queue.pop_front());
            apb_busy = 1'b0;
        end
    end
end
