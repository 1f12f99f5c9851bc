// Step registers on the solver's global clock
module global_previous (
    input  wire [15:0] d,
    output reg  [15:0] q
);

    (* gclk *) wire step;

    always @(posedge step) begin
        q <= d;
    end

endmodule

module global_first (
    output reg first
);

    (* gclk *) wire step;

    initial first = 1'b1;

    always @(posedge step) begin
        first <= 1'b0;
    end

endmodule
