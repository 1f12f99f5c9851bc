Release 4.1 bench change, applied by make to the copy after the log read runs

The interface specification (Resets) now gives rst_n a minimum length of
40 ns, four pclk periods, and presetn 30 ns. The locked runs rst_core and
rst_both hold rst_n for 30 ns, the minimum before the APB unit's mends. Two
runs do what they do with rst_n at exactly 40 ns: rst_core_40ns pulls rst_n
alone, and rst_both_40ns pulls both resets with presetn at 30 ns, at power-on
from a random start as well. The locked runs' cases stay as they were, and
make writes them again with this model to check that.

A reset word with bit 36 set is followed by a word with presetn's length,
and presetn is then released before rst_n. Bits 55:48 of the script's
header give rst_n's power-on length in ns where it differs from presetn's.

diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-27 11:24:29.033044786 +0000
+++ b/model/make_cases.py	2026-12-27 11:24:29.270374283 +0000
@@ -105,12 +105,13 @@
 class Run:
     """One bench run: the stream, the bus and reset actions, and the expected records."""
 
-    def __init__(self, name, files, watchdog_us=400, initial_reset_ns=60):
+    def __init__(self, name, files, watchdog_us=400, initial_reset_ns=60, initial_core_reset_ns=0):
         self.name = name
         self.lanes = files.lanes
         self.files = files
         self.watchdog_us = watchdog_us
         self.initial_reset_ns = initial_reset_ns
+        self.initial_core_reset_ns = initial_core_reset_ns
         self.words = []
         self.loaded = set()
         self.events = []
@@ -204,20 +205,32 @@
         self.events.append(("poll", self.position, address))
 
     # Resets, ready, stalls and marks
-    def reset(self, core, bus, length_ns, delay_ps=300, access_after=False, after_bus=False):
+    def reset(self, core, bus, length_ns, delay_ps=300, access_after=False, after_bus=False,
+              bus_length_ns=None):
         """Pull rst_n and/or presetn low delay_ps after the edge that takes the current cycle.
 
         access_after holds the next bus request and starts it in the first pclk cycle after the
-        release. after_bus waits for the bus to go idle first, then delay_ps.
+        release. after_bus waits for the bus to go idle first, then delay_ps. bus_length_ns
+        releases presetn earlier than rst_n when both are pulled.
         """
         which = (1 if core else 0) | (2 if bus else 0)
         length_ps = int(round(length_ns * 1000))
         if not 0 <= delay_ps < 1 << 16:
             raise ValueError("%s: a reset delay of %d ps does not fit its 16-bit field" % (self.name, delay_ps))
-        self.words.append(OP_RESET << 56 | delay_ps << 40 | (1 if after_bus else 0) << 35
-                          | (1 if access_after else 0) << 34 | which << 32 | length_ps)
+        if bus_length_ns is None:
+            bus_length_ns = length_ns
+        bus_length_ps = int(round(bus_length_ns * 1000))
+        own_bus_length = core and bus and bus_length_ps != length_ps
+        if own_bus_length and (bus_length_ps > length_ps or access_after):
+            raise ValueError("%s: presetn may only be released earlier than rst_n, with no access after"
+                             % self.name)
+        self.words.append(OP_RESET << 56 | delay_ps << 40 | (1 if own_bus_length else 0) << 36
+                          | (1 if after_bus else 0) << 35 | (1 if access_after else 0) << 34 | which << 32
+                          | length_ps)
+        if own_bus_length:
+            self.words.append(bus_length_ps)
         self.events.append(("reset", self.position, core, bus, length_ns, delay_ps, access_after,
-                            after_bus))
+                            after_bus, bus_length_ns))
 
     def ready(self, mode, seed=1):
         self.words.append(OP_READY << 56 | seed << 8 | mode)
@@ -248,7 +261,8 @@
     def script_words(self):
         loads = [OP_LOAD << 56 | len(self.files.waves[n][0]) << 16 | n for n in sorted(self.loaded | {0})]
         body = loads + self.words
-        header = OP_HEADER << 56 | self.watchdog_us << 32 | self.initial_reset_ns << 16 | (len(body) + 1)
+        header = OP_HEADER << 56 | self.initial_core_reset_ns << 48 | self.watchdog_us << 32 \
+            | self.initial_reset_ns << 16 | (len(body) + 1)
         return [header] + body
 
     def stream(self):
@@ -350,8 +364,12 @@
 CORE_RESET = 2
 DRAINED = 0x800
 
-# Minimum reset length of the specification, and a gap that lets a record out
+# Minimum reset lengths of the specification. rst_n needed 30 ns, as presetn does, before the
+# APB unit's mends, and the runs written then keep that length.
 RESET_MIN_NS = 30
+CORE_RESET_MIN_NS = 40
+
+# A gap that lets a record out
 GAP_MAX_NS = 1000
 SETTLE_NS = 1500
 
@@ -477,9 +495,9 @@
                        data_snr_db=data_snr_db)
 
 
-def rst_core(frames):
+def rst_core(frames, name="rst_core", core_ns=RESET_MIN_NS):
     """rst_n alone: in a gap, mid-PPDU, mid-decode, long with writes, with an access right after."""
-    run = Run("rst_core", frames.files, watchdog_us=300)
+    run = Run(name, frames.files, watchdog_us=300)
     run.gap_ns(600)
 
     # Program, then pulse rst_n: the core must get the programmed set back
@@ -489,7 +507,7 @@
     run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
     run.play(sweep_frame(frames, "b", 5), latency=True)
     settle(run)
-    run.reset(True, False, RESET_MIN_NS, access_after=True)
+    run.reset(True, False, core_ns, access_after=True)
     run.read(FRAMES, 0, expect_error=True)
     run.gap_ns(1000)
     run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
@@ -501,12 +519,12 @@
 
     # rst_n in the middle of a codeword's data, then during a decode
     interrupted = run.play(sweep_frame(frames, "b", 4), count=MID_DATA, expect="optional")
-    run.reset(True, False, RESET_MIN_NS)
+    run.reset(True, False, core_ns)
     run.play(sweep_frame(frames, "b", 4), start=MID_DATA, part_of=interrupted)
     settle(run)
     run.play(sweep_frame(frames, "b", 3), expect="optional")
     run.gap_ns(100)
-    run.reset(True, False, RESET_MIN_NS)
+    run.reset(True, False, core_ns)
     settle(run)
 
     # Write during a long core reset; the writes complete and reach the core afterwards
@@ -530,7 +548,7 @@
     # holds 16 bits, so the cycle count starts again after ten steps.
     for step in range(14):
         run.write(DET_THRESHOLD, 0x1100 + step)
-        run.reset(True, False, RESET_MIN_NS, delay_ps=2 * 3408 * (step % 10) + 53 * step, after_bus=True)
+        run.reset(True, False, core_ns, delay_ps=2 * 3408 * (step % 10) + 53 * step, after_bus=True)
         run.gap_ns(450)
         run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
         run.read(DET_THRESHOLD, 0x1100 + step)
@@ -539,7 +557,7 @@
     run.gap_ns(300)
 
     # A write in the first pclk cycle after rst_n
-    run.reset(True, False, RESET_MIN_NS, access_after=True)
+    run.reset(True, False, core_ns, access_after=True)
     run.write(ITER_CAP, 8)
     run.gap_ns(1000)
     run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
@@ -608,15 +626,17 @@
     return 16 + 2 * decoder.decode_cycles(1, lanes, 0) + FIELD_CYCLES
 
 
-def rst_both(frames):
-    """Both resets at the minimum length, swept over a configuration transfer and a codeword."""
-    run = Run("rst_both", frames.files, watchdog_us=400, initial_reset_ns=RESET_MIN_NS)
+def rst_both(frames, name="rst_both", core_ns=RESET_MIN_NS):
+    """Both resets at their minimum lengths, swept over a configuration transfer and a codeword."""
+    run = Run(name, frames.files, watchdog_us=400, initial_reset_ns=RESET_MIN_NS,
+              initial_core_reset_ns=0 if core_ns == RESET_MIN_NS else core_ns)
     run.gap_ns(600)
 
     # Sweep the reset start over the clk_log cycles of a configuration transfer
     for step in range(20):
         run.write(DET_THRESHOLD, 0x1400 + step)
-        run.reset(True, True, RESET_MIN_NS, delay_ps=3408 * step + 37 * step, after_bus=True)
+        run.reset(True, True, core_ns, delay_ps=3408 * step + 37 * step, after_bus=True,
+                  bus_length_ns=RESET_MIN_NS)
         run.gap_ns(500)
         run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
         run.read(DET_THRESHOLD, 0x1000)
@@ -627,7 +647,7 @@
     # the PPDU is of no use after the reset, so noise follows
     for step in range(4):
         run.play(sweep_frame(frames, "b", 9 - step), count=MID_DATA + 3 * step, expect="none")
-        run.reset(True, True, RESET_MIN_NS, delay_ps=250)
+        run.reset(True, True, core_ns, delay_ps=250, bus_length_ns=RESET_MIN_NS)
         run.gap_ns(600)
 
     # Sweep it over each cycle from the decoded codeword's crossing into the field unit to the
@@ -635,7 +655,7 @@
     for step in range(FIELD_CYCLES + 4):
         run.play(sweep_frame(frames, "b", 5), expect="optional")
         run.gap(3 * (record_cycles_one_iteration(run.lanes) - FIELD_CYCLES - 2 + step))
-        run.reset(True, True, RESET_MIN_NS, delay_ps=250)
+        run.reset(True, True, core_ns, delay_ps=250, bus_length_ns=RESET_MIN_NS)
         run.gap_ns(600)
     run.play(sweep_frame(frames, "b", 0), latency=True)
     settle(run)
@@ -1184,7 +1204,9 @@
     frames = Frames(files)
     return [workload(frames), rst_core(frames), rst_bus(frames), rst_both(frames), ready(frames),
             bad_frames(frames, files), sweeps(frames), unreleased(frames), config(frames),
-            identity(frames), log_swap(frames), rst_read(frames)]
+            identity(frames), log_swap(frames), rst_read(frames),
+            rst_core(frames, "rst_core_40ns", CORE_RESET_MIN_NS),
+            rst_both(frames, "rst_both_40ns", CORE_RESET_MIN_NS)]
 
 
 def write_build(lanes, only):
diff -ruN a/model/sswd_model.py b/model/sswd_model.py
--- a/model/sswd_model.py	2026-12-27 11:08:46.139330282 +0000
+++ b/model/sswd_model.py	2026-12-27 11:24:29.270789522 +0000
@@ -88,6 +88,8 @@
     def __init__(self, run):
         self.run = run
         release_ps = run.initial_reset_ns * 1000 + 300
+        if run.initial_core_reset_ns:
+            release_ps = run.initial_core_reset_ns * 1000
         self.word0_edge = first_edge_after(release_ps) + 2
         self.inserted = run.invalid_before_word()
         self.insert_words = sorted(self.inserted)
@@ -136,6 +138,7 @@
                 self.reads.append((start + self.ns_cycles(CORE_SAMPLE_NS), event))
             elif kind == "reset":
                 core, bus, length_ns, delay_ps = event[2], event[3], event[4], event[5]
+                bus_length_ns = event[8] if len(event) > 8 else length_ns
                 if event[7]:
                     cycle += self.ns_cycles(BUS_WRITE_NS)
                 assert_ps = edge_ps(self.word0_edge + cycle) + delay_ps
@@ -143,13 +146,16 @@
                 if event[6]:
                     release_ps = first_pclk_after(release_ps) + PCLK_PS - 2000
                 release_cycle = first_edge_after(release_ps) - self.word0_edge
+                bus_release_cycle = release_cycle
+                if bus_length_ns != length_ns:
+                    bus_release_cycle = first_edge_after(assert_ps + int(round(bus_length_ns * 1000))) - self.word0_edge
                 if core:
                     self.resets.append((cycle + 1, release_cycle + 2))
                     self.commands = [c for c in self.commands if not cycle < c[0] < release_cycle + 2]
                 if bus:
                     bus_values = dict(DEFAULTS)
                     for name in DEFAULTS:
-                        self.sent.append((release_cycle, name, DEFAULTS[name]))
+                        self.sent.append((bus_release_cycle, name, DEFAULTS[name]))
             elif kind == "ready":
                 self.ready_changes.append((cycle, event[2]))
         self.sent.sort(key=lambda change: change[0])
diff -ruN a/tb/sswd_tb_player.sv b/tb/sswd_tb_player.sv
--- a/tb/sswd_tb_player.sv	2026-12-27 11:08:52.561109088 +0000
+++ b/tb/sswd_tb_player.sv	2026-12-27 11:24:29.271054449 +0000
@@ -41,6 +41,7 @@
     logic        after_bus;
     logic [31:0] delay_ps;
     logic [31:0] length_ps;
+    logic [31:0] bus_length_ps;
     logic [15:0] line;
 } reset_request_t;
 
@@ -182,7 +183,12 @@
                 reset_request.after_bus = word[35];
                 reset_request.delay_ps = {16'd0, word[55:40]};
                 reset_request.length_ps = word[31:0];
+                reset_request.bus_length_ps = word[31:0];
                 reset_request.line = 16'(script_index);
+                if (word[36]) begin
+                    script_index = script_index + 1;
+                    reset_request.bus_length_ps = script[script_index][31:0];
+                end
                 reset_queue.push_back(reset_request);
                 if (word[34]) begin
                     apb_hold = 1'b1;
diff -ruN a/tb/sswd_tb_resets.sv b/tb/sswd_tb_resets.sv
--- a/tb/sswd_tb_resets.sv	2026-12-27 11:08:46.141996243 +0000
+++ b/tb/sswd_tb_resets.sv	2026-12-27 11:24:29.271282627 +0000
@@ -17,9 +17,14 @@
         if (request.delay_ps != 0) begin
             #(request.delay_ps / 1000.0);
         end
-        note($sformatf("script line %0d: %s%s%s low for %0d ps", request.line,
-                       request.which[0] ? "rst_n" : "", request.which == 2'b11 ? " and " : "",
-                       request.which[1] ? "presetn" : "", request.length_ps));
+        if (request.which == 2'b11 && request.bus_length_ps != request.length_ps) begin
+            note($sformatf("script line %0d: rst_n low for %0d ps and presetn for %0d ps", request.line,
+                           request.length_ps, request.bus_length_ps));
+        end else begin
+            note($sformatf("script line %0d: %s%s%s low for %0d ps", request.line,
+                           request.which[0] ? "rst_n" : "", request.which == 2'b11 ? " and " : "",
+                           request.which[1] ? "presetn" : "", request.length_ps));
+        end
         if (request.which[0]) begin
             rst_n = 1'b0;
             core_resets = core_resets + 1;
@@ -28,7 +33,15 @@
             presetn = 1'b0;
             bus_resets = bus_resets + 1;
         end
-        #(request.length_ps / 1000.0);
+
+        // Release presetn first where it is the shorter
+        if (request.which == 2'b11 && request.bus_length_ps < request.length_ps) begin
+            #(request.bus_length_ps / 1000.0);
+            presetn = 1'b1;
+            #((request.length_ps - request.bus_length_ps) / 1000.0);
+        end else begin
+            #(request.length_ps / 1000.0);
+        end
 
         // Release 2 ns ahead of a pclk edge; the held access starts at that edge
         if (request.access_after) begin
diff -ruN a/tb/sswd_tb_run.sv b/tb/sswd_tb_run.sv
--- a/tb/sswd_tb_run.sv	2026-12-27 11:08:46.142257443 +0000
+++ b/tb/sswd_tb_run.sv	2026-12-27 11:24:29.271447957 +0000
@@ -43,15 +43,27 @@
 // Load the run, release the power-on resets, play the script and judge
 initial begin
     int initial_reset_ns;
+    int initial_core_reset_ns;
     load_script();
     load_expected();
     initial_reset_ns = script[0][31:16] == 16'd0 ? 60 : int'(script[0][31:16]);
+    initial_core_reset_ns = int'(script[0][55:48]);
     #(initial_reset_ns * 1.0);
     presetn = 1'b1;
-    #(0.3);
-    rst_n = 1'b1;
-    rst_n_released = 1'b1;
-    note($sformatf("resets released; rst_n and presetn were low for %0d ns", initial_reset_ns));
+
+    // Hold rst_n to its own length where the script gives one
+    if (initial_core_reset_ns > initial_reset_ns) begin
+        #((initial_core_reset_ns - initial_reset_ns) * 1.0);
+        rst_n = 1'b1;
+        rst_n_released = 1'b1;
+        note($sformatf("resets released; presetn was low for %0d ns, rst_n for %0d ns", initial_reset_ns,
+                       initial_core_reset_ns));
+    end else begin
+        #(0.3);
+        rst_n = 1'b1;
+        rst_n_released = 1'b1;
+        note($sformatf("resets released; rst_n and presetn were low for %0d ns", initial_reset_ns));
+    end
 
     wait (script_done);
     #(drain_ns * 1.0);
