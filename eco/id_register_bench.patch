Release 2.1 bench change, applied by make to a copy of tb/ and model/

A new run, id, tests the ID register at offset 0x018 in both builds. It reads
ID in traffic, in the first pclk cycle after presetn, after rst_n and after
both, and while the core is in reset. Two writes to ID in an open sweep must
end with pslverr and leave every bus register, the configuration that the
core holds and the sweep as they were. The addresses one word-address bit
away from word 6 keep their responses. ITER_CAP written with 12 reads back
12, and a codeword that never converges stops at the build's highest cap, 4
in sswd and 8 in sswd42 (a new script mark checks the last record's
iteration count).

The model gives each build's ID value, and the bench also checks every ID
read against the value of the build that it is compiled for. A bus-side
access in the first pclk cycle after a reset is now held to that reset's wait
states in every run: two after presetn, because the APB unit leaves reset at
the third pclk edge, and none after rst_n alone. make writes the run's cases
into the copy with the patched model (interface specification, Register map
and Resets).

The bench and the model read the layout revision from the define
SSWD_REVISION (the model from the environment variable of that name, which
make sets from the build's design description), 0x22 unless it is set.

diff -ruN a/tb/sswd_tb_apb.sv b/tb/sswd_tb_apb.sv
--- a/tb/sswd_tb_apb.sv	2026-12-26 09:32:15.062960031 +0000
+++ b/tb/sswd_tb_apb.sv	2026-12-26 09:40:33.085014121 +0000
@@ -20,6 +20,7 @@
 string        apb_read_name = "read";
 bit           apb_busy = 1'b0;
 bit           apb_hold = 1'b0;
+int           apb_first_waits = 0;
 int           apb_transfers = 0;
 logic [31:0]  apb_last_read = 32'd0;
 
@@ -126,6 +127,21 @@
         fail($sformatf("script line %0d: APB %s of 0x%03x took %0d wait states, expected none",
                        request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name, request.addr, waited));
     end
+
+    // In the first cycle after a reset they take that reset's wait states
+    if (immediate && (request.kind == APB_WRITE || request.addr < 13'h040)) begin
+        note($sformatf("script line %0d: first access after the reset took %0d wait states", request.line, waited));
+        if (waited != apb_first_waits) begin
+            fail($sformatf("script line %0d: APB %s of 0x%03x in the first cycle after the reset took %0d wait states, expected %0d",
+                           request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name, request.addr,
+                           waited, apb_first_waits));
+        end
+    end
+
+    // ID reads as this build's value
+    if (request.kind != APB_WRITE && request.addr[12:2] == ID_ADDRESS[12:2] && !error && rdata != ID_VALUE) begin
+        fail($sformatf("script line %0d: ID read 0x%08x, this build's value is 0x%08x", request.line, rdata, ID_VALUE));
+    end
     if (request.check_error && error != request.expect_error) begin
         fail($sformatf("script line %0d: APB %s of 0x%03x: PSLVERR %0d, expected %0d",
                        request.line, request.kind == APB_WRITE ? apb_write_name : apb_read_name,
diff -ruN a/tb/sswd_tb_body.sv b/tb/sswd_tb_body.sv
--- a/tb/sswd_tb_body.sv	2026-12-26 09:32:15.063007480 +0000
+++ b/tb/sswd_tb_body.sv	2026-12-26 09:34:54.546774035 +0000
@@ -13,11 +13,23 @@
 `ifdef SSWD42
 localparam string CASE_FOLDER = "tests/cases42";
 localparam int    ITERATION_LIMIT = 8;
+localparam int    DECODER_LANES = 42;
 `else
 localparam string CASE_FOLDER = "tests/cases";
 localparam int    ITERATION_LIMIT = 4;
+localparam int    DECODER_LANES = 21;
 `endif
 
+// ID register of release 2.1
+localparam logic [12:0] ID_ADDRESS = 13'h018;
+// The revision comes from the define SSWD_REVISION, 8'h22 unless the build's
+// design description sets it
+`ifndef SSWD_REVISION
+`define SSWD_REVISION 8'h22
+`endif
+localparam logic [7:0]  LAYOUT_REVISION = `SSWD_REVISION;
+localparam logic [31:0] ID_VALUE = {12'd0, 4'(ITERATION_LIMIT), 8'(DECODER_LANES), LAYOUT_REVISION};
+
 // Script opcodes, as written by model/make_cases.py
 localparam logic [7:0] OP_HEADER = 8'h00;
 localparam logic [7:0] OP_LOAD   = 8'h10;
@@ -38,6 +50,7 @@
 localparam int MARK_RECORDS = 3;
 localparam int MARK_FIGURES = 4;
 localparam int MARK_DECODE_STATUS = 5;
+localparam int MARK_LAST_ITERATIONS = 6;
 
 `include "sswd_tb_report.sv"
 `include "sswd_tb_clocks.sv"
diff -ruN a/tb/sswd_tb_records.sv b/tb/sswd_tb_records.sv
--- a/tb/sswd_tb_records.sv	2026-12-26 09:32:15.063151219 +0000
+++ b/tb/sswd_tb_records.sv	2026-12-26 09:34:54.547519470 +0000
@@ -17,6 +17,7 @@
 int          latency_count = 0;
 int          max_decode_cycles = 0;
 int          max_iterations = 0;
+int          last_iterations = 0;
 int          max_decode_cycles_at_cap = 0;
 int          timed_at_cap = 0;
 int          detections = 0;
@@ -153,6 +154,7 @@
     if (int'(data[51:48]) > max_iterations) begin
         max_iterations = int'(data[51:48]);
     end
+    last_iterations = int'(data[51:48]);
     note($sformatf("record %0d: PPDU %0d %016x in stream cycle %0d", records_received, ppdu, data,
                    clk_samp_edges - word0_edge));
     expected_next = expected_next + 1;
diff -ruN a/tb/sswd_tb_resets.sv b/tb/sswd_tb_resets.sv
--- a/tb/sswd_tb_resets.sv	2026-12-26 09:32:15.063288947 +0000
+++ b/tb/sswd_tb_resets.sv	2026-12-26 09:40:37.647070033 +0000
@@ -47,6 +47,11 @@
                 fail($sformatf("script line %0d: no access queued after the reset", request.line));
             end else begin
                 apb_busy = 1'b1;
+
+                // The APB unit leaves reset at the third pclk edge after presetn rises, so an
+                // access set up at the first edge gets two wait states. rst_n alone leaves the
+                // bus side running.
+                apb_first_waits = request.which[1] ? 2 : 0;
                 note($sformatf("access to 0x%03x in the first pclk cycle after the reset", apb_queue[0].addr));
                 apb_serve(apb_queue[0], 1'b1);
                 void'(apb_queue.pop_front());
diff -ruN a/tb/sswd_tb_run.sv b/tb/sswd_tb_run.sv
--- a/tb/sswd_tb_run.sv	2026-12-26 09:32:15.063331507 +0000
+++ b/tb/sswd_tb_run.sv	2026-12-26 09:34:54.546957698 +0000
@@ -22,6 +22,18 @@
         MARK_FIGURES: begin
             print_figures = 1'b1;
         end
+        MARK_LAST_ITERATIONS: begin
+            if (records_received == 0) begin
+                fail($sformatf("script line %0d: no record yet", line));
+            end else if (last_iterations != value) begin
+                fail($sformatf("script line %0d: the last record ran %0d iterations, expected %0d",
+                               line, last_iterations, value));
+            end
+            if (value != iteration_cap()) begin
+                fail($sformatf("script line %0d: the script expects a cap of %0d, the bench %0d from ITER_CAP %0d",
+                               line, value, iteration_cap(), bus_iter_cap));
+            end
+        end
         default: begin
             fail($sformatf("script line %0d: unknown mark %0d", line, code));
         end
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-26 09:32:15.063831974 +0000
+++ b/model/make_cases.py	2026-12-26 09:36:21.474651957 +0000
@@ -42,6 +42,7 @@
 MARK_DETECTIONS = 2
 MARK_RECORDS = 3
 MARK_FIGURES = 4
+MARK_LAST_ITERATIONS = 6
 
 READY_LOW = 0
 READY_HIGH = 1
@@ -291,6 +292,7 @@
 SWEEP_TIMEOUT = 0x00C
 COMMAND = 0x010
 CONFIG_STATUS = 0x014
+ID = 0x018
 SWEEP_STATUS = 0x040
 BEST = 0x044
 FRAMES = 0x048
@@ -842,10 +844,109 @@
     return run
 
 
+# Word addresses one bit away from ID's word 6, other than the registers 0x008 and 0x010, all
+# unlisted
+ID_NEIGHBOURS = (0x01C, 0x038, 0x058, 0x098, 0x118, 0x218, 0x418, 0x818)
+
+
+def identity(frames):
+    """The ID register in traffic, after each reset and in core reset; writes to it; its neighbours."""
+    run = Run("id", frames.files, watchdog_us=200)
+    value = sswd_model.identity(run.lanes)
+    highest_cap = decoder.clamp_cap(15, run.lanes)
+    run.gap_ns(600)
+
+    # Word 6 and the addresses around it, with the configuration held
+    run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+    run.read(CONFIG_STATUS, HELD)
+    run.read(ID, value)
+    run.read(ID + 3, value)
+    run.read(ITER_CAP, 8)
+    run.read(COMMAND, 0, mask=0, expect_error=True)
+    for address in ID_NEIGHBOURS:
+        run.read(address, 0, mask=0, expect_error=True)
+    run.write(CONFIG_STATUS, 0xFFFF_FFF3, expect_error=True)
+    run.write(0x01C, 0xFFFF_FFF3, expect_error=True)
+    run.read(CONFIG_STATUS, HELD)
+
+    # Read it in traffic: mid-PPDU, then between the PPDU's end and its record
+    during = run.play(sweep_frame(frames, "b", 9), count=MID_DATA, latency=True)
+    run.read(ID, value)
+    run.read(DET_THRESHOLD, 0x1000)
+    run.read(ID, value)
+    run.play(sweep_frame(frames, "b", 9), start=MID_DATA, part_of=during)
+    run.gap_ns(100)
+    run.read(ID, value)
+    settle(run)
+    run.read(FRAMES)
+    run.read(ID, value)
+    run.gap_ns(600)
+
+    # Read it in the first pclk cycle after presetn, after rst_n and after both. CONFIG_STATUS
+    # after presetn shows the wait states of a bus register there, and its reset value.
+    for core, bus, address, expected in ((False, True, ID, value), (False, True, CONFIG_STATUS, 0),
+                                         (True, False, ID, value), (True, True, ID, value)):
+        run.reset(core, bus, RESET_MIN_NS, access_after=True)
+        run.read(address, expected)
+        run.gap_ns(300)
+        run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+        run.gap_ns(600)
+
+    # Read it while the core is in reset, between reads that show the reset
+    run.reset(True, False, 3000)
+    run.gap_ns(300)
+    run.read(CONFIG_STATUS, CORE_RESET)
+    run.read(ID, value)
+    run.read(FRAMES, 0, expect_error=True)
+    run.read(ID, value)
+    run.read(CONFIG_STATUS, CORE_RESET)
+    run.gap_ns(300)
+    run.mark(MARK_APB_IDLE)
+    run.gap_ns(3200)
+    run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+
+    # A cap above the build's highest reads back as written
+    run.write(ITER_CAP, 12)
+    run.write(SWEEP_TIMEOUT, 0x0200)
+    run.gap_ns(300)
+    run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+    run.read(ITER_CAP, 12)
+
+    # Write ID in an open sweep. Taken as a configuration write or a command, either value
+    # would change what the next PPDUs show: a threshold of 0xFFF3 or 0, the receiver off, a
+    # cap of 3 or 1, or the sweep ended.
+    run.play(sweep_frame(frames, "b", 3), latency=True)
+    run.gap_ns(300)
+    for data in (0xFFFF_FFF3, 0x0000_0000):
+        run.write(ID, data, expect_error=True)
+        run.read(CONFIG_STATUS, HELD)
+    run.read(ID, value)
+    run.read(DET_THRESHOLD, 0x1000)
+    run.read(RX_ENABLE, 1)
+    run.read(ITER_CAP, 12)
+    run.read(SWEEP_TIMEOUT, 0x0200)
+    run.read(CONFIG_STATUS, HELD)
+
+    # The sweep goes on, and a codeword that never converges stops at the build's highest cap
+    run.play(sweep_frame(frames, "b", 2), latency=True)
+    run.gap_ns(500)
+    run.play(hard_frame(frames, -16.0), latency=True)
+    settle(run)
+    run.mark(MARK_LAST_ITERATIONS, highest_cap)
+    run.read(SWEEPS)
+    run.read(SWEEP_STATUS)
+    run.read(FRAMES)
+    run.read(ID, value)
+    run.gap_ns(600)
+    run.end(drain_ns=500)
+    return run
+
+
 def build_runs(files):
     frames = Frames(files)
     return [workload(frames), rst_core(frames), rst_bus(frames), rst_both(frames), ready(frames),
-            bad_frames(frames, files), sweeps(frames), unreleased(frames), config(frames)]
+            bad_frames(frames, files), sweeps(frames), unreleased(frames), config(frames),
+            identity(frames)]
 
 
 def write_build(lanes, only):
diff -ruN a/model/sswd_model.py b/model/sswd_model.py
--- a/model/sswd_model.py	2026-12-26 09:32:15.064164927 +0000
+++ b/model/sswd_model.py	2026-12-26 09:34:29.635035139 +0000
@@ -7,6 +7,7 @@
 """
 
 import math
+import os
 
 import field
 import frame_format
@@ -64,6 +65,18 @@
     return decoder
 
 
+# ID register: layout revision (major, minor) in bits 7:0, decoder lanes in 15:8, the highest
+# iteration cap in 19:16. The revision comes from the environment variable SSWD_REVISION, which
+# make sets from the define of that name in the build's design description: 0x22 unless it is set.
+LAYOUT_REVISION = int(os.environ.get("SSWD_REVISION", "0x22"), 0)
+
+
+def identity(lanes):
+    """ID register of the build with this many decoder lanes."""
+    highest_cap = decoder_module().clamp_cap(15, lanes)
+    return highest_cap << 16 | lanes << 8 | LAYOUT_REVISION
+
+
 def decode(soft, iter_cap, lanes):
     """Decoder model: bits, iterations, parity_ok and cycles of one codeword."""
     return decoder_module().decode(soft, iter_cap, lanes)
