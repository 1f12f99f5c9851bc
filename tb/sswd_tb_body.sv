// Testbench body shared by the benches of the top
localparam real  PCLK_PERIOD_NS = 10.0;
localparam real  PCLK_PHASE_NS = 3.137;
localparam int   SLOT_SAMPLES = 32768;
localparam int   SLOTS = 96;
localparam int   SCRIPT_WORDS = 8192;
localparam int   EXPECT_WORDS = 16384;
localparam int   MAX_PPDUS = 256;
localparam int   MAX_ERRORS_SHOWN = 20;
localparam int   APB_TIMEOUT_CYCLES = 400;

// Build: the derivative sswd42 decodes with 42 lanes up to 8 iterations, sswd with 21 up to 4
`ifdef SSWD42
localparam string CASE_FOLDER = "tests/cases42";
localparam int    ITERATION_LIMIT = 8;
`else
localparam string CASE_FOLDER = "tests/cases";
localparam int    ITERATION_LIMIT = 4;
`endif

// Script opcodes, as written by model/make_cases.py
localparam logic [7:0] OP_HEADER = 8'h00;
localparam logic [7:0] OP_LOAD   = 8'h10;
localparam logic [7:0] OP_PLAY   = 8'h01;
localparam logic [7:0] OP_NOISE  = 8'h02;
localparam logic [7:0] OP_WRITE  = 8'h03;
localparam logic [7:0] OP_READ   = 8'h04;
localparam logic [7:0] OP_POLL   = 8'h05;
localparam logic [7:0] OP_RESET  = 8'h06;
localparam logic [7:0] OP_READY  = 8'h07;
localparam logic [7:0] OP_MARK   = 8'h08;
localparam logic [7:0] OP_INVALID = 8'h0A;
localparam logic [7:0] OP_END    = 8'hFF;

// Marks
localparam int MARK_APB_IDLE = 1;
localparam int MARK_DETECTIONS = 2;
localparam int MARK_RECORDS = 3;
localparam int MARK_FIGURES = 4;
localparam int MARK_DECODE_STATUS = 5;

`include "sswd_tb_report.sv"
`include "sswd_tb_clocks.sv"
`include "sswd_tb_apb.sv"
`include "sswd_tb_player.sv"
`include "sswd_tb_records.sv"
`include "sswd_tb_reset_record.sv"
`include "sswd_tb_resets.sv"
`include "sswd_tb_run.sv"
