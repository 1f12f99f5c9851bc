// Top-level testbench around the original and a mutant
`timescale 1ns/1ps

module sswd_tb;

    `include "sswd_tb_signals.sv"

    sswd dut (.*);

    `include "sswd_tb_body.sv"

endmodule
