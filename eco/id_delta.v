// Release 2.1: what the ID register changes at the APB unit's registers
//
// The RTL patch of release 2.1 (eco/id_register_rtl.patch) makes word 6 a
// bus read. Beside word 6 every next state of the APB unit is as released,
// and at word 6 only two registers change:
// - read data (prdata): released, word 6 is refused, so a setup phase loads 0
//   (refused ? 0 : bus_value, whose default is 0); patched, a read loads
//   ID_VALUE and a write, still refused, loads 0. Reset and a returning core
//   read keep their priority over both. The patched next state is therefore
//   the released one ORed with ID_VALUE where word 6 is addressed, rst_pclk
//   is low, no core read returns (read_done & read_waiting) and no write is
//   in its setup phase.
// - pslverr: released, a setup phase at word 6 sets it (refused); patched,
//   only a write does. The patched next state is the released one with a
//   read's setup phase at word 6 taken out.
// The enable of the read-data clock gate is unchanged at word 6: a setup
// phase loads the register in both (refused there, bus_read or refused here).
//
// The inputs are nets of the released layout: the word address after its
// input buffers, psel and pwrite, the inverted outputs of the unit's
// registers (accepted, read_request, read_waiting, and the read acknowledge
// synchronizer's last stage), rst_pclk, and the next states (D pins) of the
// read-data and pslverr registers as released. The revision bits come from
// tie cells of their own, so that a later revision is a metal-only change.
// The equivalence of the ECO netlist with a synthesis of the patched RTL
// proves this function.
module sswd_id_delta #(
`ifdef SSWD42
    parameter LANES = 42
`else
    parameter LANES = 21
`endif
) (
    input  wire [10:0] word,
    input  wire        psel,
    input  wire        pwrite,
    input  wire        accepted_n,
    input  wire        read_request_n,
    input  wire        read_waiting_n,
    input  wire        read_acknowledge_seen_n,
    input  wire        rst_pclk,
    input  wire [7:0]  revision,
    input  wire [19:0] prdata_d,
    input  wire        pslverr_d,
    output wire [19:0] prdata_next,
    output wire        pslverr_next
);

    localparam [7:0] ID_LANES = LANES;
    localparam [3:0] ID_CAP = (LANES == 21) ? 4'd4 : 4'd8;

    wire setup = psel & accepted_n;
    wire is_id = word == 11'h006;
    wire core_read_returns = ~read_request_n & ~read_acknowledge_seen_n & ~read_waiting_n;
    wire id_load = is_id & ~rst_pclk & ~core_read_returns & ~(setup & pwrite);

    assign prdata_next = prdata_d | ({20{id_load}} & {ID_CAP, ID_LANES, revision});
    assign pslverr_next = pslverr_d & ~(is_id & setup & ~pwrite);

endmodule
