Release 4.1 bench change, applied by make to the copy after the ID patches

Two runs test the log read and the core reset of the APB unit (interface
specification, Reading the log, Ordering and requests that meet, and Resets).

log_swap ends a logged sweep in each way that swaps the banks: by
COMMAND.END_SWEEP, by a good frame with CDOWN 0 and by the sweep timeout. In
each case a log read is made while nothing is drained, then the banks swap,
then the next entry is read. That entry must come from the new drained bank,
never from the bank being written or from the word kept before the swap. The
expected entries are built from the records of the logged frames. The first
sweep is drained in order, and each odd entry, which the bus side keeps from
the read before, must complete with no wait state.

rst_read pulls rst_n low for its minimum length, 40 ns, inside a log window
read and inside a read of FRAMES. The falls are a quarter pclk period apart,
from 100 ps after the setup edge to four periods after the read's completion.
A read must complete OKAY, with the word that the last read of its address
returned, when pready rises by the second pclk edge after the fall, and must
otherwise end with PSLVERR, pready rising at the third edge (interface
specification, APB side in a core reset). A read with no PREADY in 400 pclk
cycles fails, and so does the run when the falls do not span the handshake in
those steps. Both log banks hold entries of the same two frames, so after a
core reset, when nothing is drained, the window shows their fields whichever
bank it maps. Those reads leave out the SNR, which differs between the two
plays. FRAMES gets one frame before each reset, so that its count differs from
its reset value.

More falls go into the pclk period before pready rises, where the bus side has
seen the acknowledge and completes the read while the core side is already in
reset. The word returned there must still be the one from before the reset. A
read ends at one of two pclk edges, by its clk_log phase, so both periods are
covered, each at three clk_log phases of the setup edge (0.5, 1.65 and 2.8 ns
after a rec_clk rise): for the log window at 0.1, 3.4 and 6.7 ns into the
period, and for FRAMES, whose wrong word would take three clk_log edges to
reach the bus side, at 0.1 ns. The run fails when no read of a class
completes with rst_n falling in that period.

A new script word (opcode 0x0B) carries a read with its reset and may ask for
a clk_log phase, and a read can ask for no wait state.

With the define SSWD_RESET_CROSSING_CHECK the bench also checks that the core
reset as the bus side sees it (u_apb.core_rst_pclk) changes only at a rising
pclk edge. That check looks inside the design, which sign-off's bench rules
do not allow and the gate netlists cannot serve, so the runs that sign-off
makes leave it out. rst_read drops rst_n between pclk edges at every step.

diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-27 11:08:36.376459917 +0000
+++ b/model/make_cases.py	2026-12-27 11:24:29.033044786 +0000
@@ -35,6 +35,7 @@
 OP_READY = 0x07
 OP_MARK = 0x08
 OP_INVALID = 0x0A
+OP_READ_RESET = 0x0B
 OP_LOAD = 0x10
 OP_END = 0xFF
 
@@ -162,12 +163,40 @@
             self.words.append(strobe << 36 | (0 if check_error else 1) << 33 | (1 if expect_error else 0) << 32)
         self.events.append(("write", self.position, address, value, strobe, expect_error))
 
-    def read(self, address, expected=None, mask=0xFFFFFFFF, expect_error=False, check_error=True):
-        """Read and compare; expected None takes the model's value at that point."""
+    def read(self, address, expected=None, mask=0xFFFFFFFF, expect_error=False, check_error=True,
+             no_wait=False, entry_of=None):
+        """Read and compare; expected None takes the model's value at that point.
+
+        no_wait: the read must complete without wait states. entry_of: a log read that must
+        return the entry of that PPDU's frame, as its record shows it.
+        """
         self.words.append(OP_READ << 56 | address << 32 | ((expected or 0) & 0xFFFFFFFF))
-        self.words.append((0 if check_error else 1) << 33 | (1 if expect_error else 0) << 32 | mask)
+        self.words.append((1 if no_wait else 0) << 34 | (0 if check_error else 1) << 33
+                          | (1 if expect_error else 0) << 32 | mask)
         self.events.append(("read", self.position, address, len(self.reads)))
-        self.reads.append({"word": len(self.words) - 2, "address": address, "model": expected is None})
+        self.reads.append({"word": len(self.words) - 2, "address": address,
+                           "model": expected is None and entry_of is None, "entry_of": entry_of})
+
+    def read_reset(self, address, offset_ps, length_ns, phase_ps=None):
+        """Read with rst_n low for length_ns from offset_ps after the pclk edge of its setup phase.
+
+        It must end with PSLVERR, or OKAY with the word that the bench's last read of that
+        address returned. phase_ps: the bench starts the read at a pclk edge that comes that
+        long after a rec_clk rise.
+        """
+        if not any(read["address"] == address for read in self.reads):
+            raise ValueError("%s: no read of 0x%03x before the read with a reset" % (self.name, address))
+        length_ps = int(round(length_ns * 1000))
+        phase = 0 if phase_ps is None else 1 << 16 | phase_ps
+        self.words.append(OP_READ_RESET << 56 | address << 32 | phase)
+        self.words.append(length_ps << 32 | offset_ps)
+        self.events.append(("read", self.position, address, len(self.reads)))
+        self.reads.append({"word": len(self.words) - 2, "address": address, "model": False})
+
+        # For the model, the core reset falls after the bus has started the read
+        start_ps = READ_START_PS if phase_ps is None else READ_PHASE_START_PS
+        self.events.append(("reset", self.position, True, False, length_ns, offset_ps + start_ps,
+                            False, False))
 
     def poll(self, address, expected, mask, tries):
         self.words.append(OP_POLL << 56 | address << 32 | (expected & 0xFFFFFFFF))
@@ -263,8 +292,12 @@
                 if value is None:
                     raise RuntimeError("%s: the model has no value for read %d of 0x%03x"
                                        % (self.name, number, read["address"]))
-                word = self.words[read["word"]]
-                self.words[read["word"]] = (word & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
+            elif read.get("entry_of") is not None:
+                value = logged_entry(self.name, expected["records"], read["entry_of"])
+            else:
+                continue
+            word = self.words[read["word"]]
+            self.words[read["word"]] = (word & ~0xFFFFFFFF) | (value & 0xFFFFFFFF)
         for word, position in self.detection_marks:
             self.words[word] |= expected["detections_before"](position) << 16
         script = self.script_words()
@@ -285,6 +318,17 @@
         (self.files.folder / (self.name + ".expect.hex")).write_text("\n".join(lines) + "\n")
 
 
+def logged_entry(name, records, ppdu_id):
+    """Log entry of a PPDU's frame, from the fields of its record."""
+    found = [entry["model"] for entry in records if entry["ppdu"] == ppdu_id]
+    if len(found) != 1 or not found[0] >> 55 & 1:
+        raise RuntimeError("%s: PPDU %d has no single logged record" % (name, ppdu_id))
+    record = found[0]
+    good = record >> 53 & record >> 54 & 1
+    return (record >> 32 & 0xFFFF) | (record & 0x7FF) << 16 | (record >> 11 & 0x7) << 27 | good << 30 \
+        | (record >> 52 & 1) << 31
+
+
 # Registers, byte addresses
 DET_THRESHOLD = 0x000
 RX_ENABLE = 0x004
@@ -304,6 +348,7 @@
 RELEASE = 2
 HELD = 1
 CORE_RESET = 2
+DRAINED = 0x800
 
 # Minimum reset length of the specification, and a gap that lets a record out
 RESET_MIN_NS = 30
@@ -942,11 +987,204 @@
     return run
 
 
+def log_swap(frames):
+    """A log read while nothing is drained, a bank swap, then the next entry; for each kind of swap."""
+    run = Run("log_swap", frames.files, watchdog_us=300)
+    run.gap_ns(600)
+    run.write(SWEEP_TIMEOUT, 0)
+    run.gap_ns(300)
+
+    # Sweep 1 ends by command and is drained in order: each odd entry is the one kept on the
+    # bus side from the read before, with no wait state
+    first = []
+    for cdown in (20, 19, 18, 17):
+        first.append(run.play(sweep_frame(frames, "b", cdown)))
+        run.gap_ns(500)
+    settle(run)
+    run.write(COMMAND, END_SWEEP)
+    run.gap_ns(300)
+    for entry, ppdu_id in enumerate(first):
+        run.read(LOG + 4 * entry, entry_of=ppdu_id, no_wait=entry % 2 == 1)
+    run.write(COMMAND, RELEASE)
+    run.gap_ns(300)
+
+    # Sweep 2 is logged with nothing drained. A read of entry 0 shows the window's bank, never
+    # the bank being written; then END_SWEEP swaps, and entry 1 must come from sweep 2.
+    second = []
+    for cdown in (40, 39, 38, 37):
+        second.append(run.play(sweep_frame(frames, "b", cdown)))
+        run.gap_ns(500)
+    settle(run)
+    run.read(LOG)
+    run.write(COMMAND, END_SWEEP)
+    check_swapped(run, second)
+
+    # Sweep 3 swaps at its frame with CDOWN 0, which arrives after the read of entry 0
+    third = []
+    for cdown in (2, 1):
+        third.append(run.play(sweep_frame(frames, "b", cdown)))
+        run.gap_ns(500)
+    settle(run)
+    run.read(LOG)
+    run.gap_ns(300)
+    third.append(run.play(sweep_frame(frames, "b", 0)))
+    settle(run)
+    check_swapped(run, third)
+
+    # Sweep 4 swaps when the silence after its last frame passes the timeout
+    run.write(SWEEP_TIMEOUT, SWAP_TIMEOUT_TICKS)
+    run.gap_ns(300)
+    fourth = []
+    for cdown in (6, 5, 4):
+        fourth.append(run.play(sweep_frame(frames, "b", cdown)))
+        run.gap_ns(500)
+    settle(run)
+    run.read(LOG)
+    run.gap_ns(SWAP_SILENCE_NS)
+    check_swapped(run, fourth)
+    run.gap_ns(300)
+    run.read(SWEEPS)
+    run.read(FRAMES)
+    run.gap_ns(600)
+    run.end(drain_ns=500)
+    return run
+
+
+# Silence that ends a sweep in log_swap: each gap between its frames is about one PPDU, well
+# inside 13 ticks of 873 ns; the read of entry 0 comes about 2 us after the last frame, and
+# the swap's read 16 us after, beyond 14 ticks and the tick under way
+SWAP_TIMEOUT_TICKS = 13
+SWAP_SILENCE_NS = 16000
+
+
+def check_swapped(run, sweep):
+    """After a swap: entry 1 and the entry kept with it, the drained count, entry 0; release."""
+    run.read(LOG + 4, entry_of=sweep[1])
+    run.read(LOG + 8, entry_of=sweep[2], no_wait=True)
+    run.read(SWEEP_STATUS, DRAINED | len(sweep), mask=DRAINED | 0x7FF)
+    run.read(LOG, entry_of=sweep[0])
+    run.write(COMMAND, RELEASE)
+    run.gap_ns(300)
+
+
+# rst_n across a read: 40 ns low (the minimum length), falls a quarter pclk period apart from
+# the setup edge to four periods after a read's completion. The first falls 100 ps
+# after the edge, so that in every period one fall leaves the core side nearly a whole period
+# before the bus side's next edge. A log window read takes up to 9 pclk periods from its setup
+# edge, a core register read up to 8.
+READ_RESET_NS = 40
+READ_RESET_FIRST_PS = 100
+READ_RESET_STEP_PS = 2500
+LOG_READ_PERIODS = 9
+REGISTER_READ_PERIODS = 8
+READ_RESET_AFTER_PERIODS = 4
+READ_GAP_NS = 200
+
+# Where the model puts the reset: the bench starts a read within two pclk edges, and about
+# eight edges later on average where it waits for a clk_log phase
+READ_START_PS = 20000
+READ_PHASE_START_PS = 100000
+
+# The window in which a core reset meets a read that the bus side already completes: the
+# pclk period before pready rises. A read ends at one of two edges, by the clk_log phase, so
+# both are covered. The core register's wrong word needs three clk_log edges between the
+# fall and pready, so its falls come at the start of the window; the log's needs one. Each
+# offset is taken at three clk_log phases of the setup edge.
+READ_WINDOW_LOG_STEPS_PS = (100, 3400, 6700)
+READ_WINDOW_REGISTER_STEPS_PS = (100,)
+READ_WINDOW_PHASES_PS = (500, 1650, 2800)
+READ_WINDOW_GAP_NS = 600
+
+# Log entry fields but the SNR: CDOWN, RF Chain ID, good and parity
+ENTRY_WITHOUT_SNR = 0xFFFF0000
+
+
+def read_reset_offsets(periods):
+    last_ps = (periods + READ_RESET_AFTER_PERIODS) * 10000
+    return list(range(READ_RESET_FIRST_PS, last_ps + READ_RESET_STEP_PS, READ_RESET_STEP_PS))
+
+
+def read_window_falls(periods, steps_ps):
+    """(offset, phase) pairs in the pclk period before pready, for both read lengths."""
+    falls = []
+    for ready_periods in (periods - 2, periods - 1):
+        for step_ps in steps_ps:
+            for phase_ps in READ_WINDOW_PHASES_PS:
+                falls.append(((ready_periods - 1) * 10000 + step_ps, phase_ps))
+    return falls
+
+
+def rst_read(frames):
+    """rst_n falling in each part of a log window read and of a core register read."""
+    run = Run("rst_read", frames.files, watchdog_us=1000)
+    run.gap_ns(600)
+
+    # The same two frames in both banks, the second sweep drained. After a core reset nothing
+    # is drained, and the window shows either bank: their entries differ only in the SNR.
+    for sweep in range(2):
+        if sweep:
+            run.write(COMMAND, RELEASE)
+            run.gap_ns(300)
+        logged = []
+        for cdown in (1, 0):
+            logged.append(run.play(sweep_frame(frames, "b", cdown)))
+            run.gap_ns(500)
+        settle(run)
+        run.read(SWEEP_STATUS)
+
+    # Log window: entry 0, entry 1 and FRAMES, then entry 0 again with rst_n falling inside
+    # its handshake. Reads are spaced so that each starts on an idle bus.
+    for offset_ps in read_reset_offsets(LOG_READ_PERIODS):
+        for entry, ppdu_id in enumerate(logged):
+            run.read(LOG + 4 * entry, mask=ENTRY_WITHOUT_SNR, entry_of=ppdu_id)
+            run.gap_ns(READ_GAP_NS)
+        run.read(FRAMES)
+        run.gap_ns(READ_GAP_NS)
+        run.read_reset(LOG, offset_ps, READ_RESET_NS)
+        run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+        run.gap_ns(800)
+
+    # Then falls inside the window, at set clk_log phases
+    for offset_ps, phase_ps in read_window_falls(LOG_READ_PERIODS, READ_WINDOW_LOG_STEPS_PS):
+        for entry, ppdu_id in enumerate(logged):
+            run.read(LOG + 4 * entry, mask=ENTRY_WITHOUT_SNR, entry_of=ppdu_id)
+            run.gap_ns(READ_GAP_NS)
+        run.read(FRAMES)
+        run.gap_ns(READ_GAP_NS)
+        run.read_reset(LOG, offset_ps, READ_RESET_NS, phase_ps)
+        run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+        run.gap_ns(800)
+
+    # Core register: a frame before each reset, so that FRAMES holds a count and not its
+    # reset value
+    for offset_ps in read_reset_offsets(REGISTER_READ_PERIODS):
+        run.play(sweep_frame(frames, "b", 0))
+        settle(run)
+        run.read(FRAMES)
+        run.gap_ns(READ_GAP_NS)
+        run.read_reset(FRAMES, offset_ps, READ_RESET_NS)
+        run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+        run.gap_ns(300)
+
+    # Then falls inside the window, at set clk_log phases. The wait for a phase can take
+    # 160 ns, so the next frame comes later.
+    for offset_ps, phase_ps in read_window_falls(REGISTER_READ_PERIODS, READ_WINDOW_REGISTER_STEPS_PS):
+        run.play(sweep_frame(frames, "b", 0))
+        settle(run)
+        run.read(FRAMES)
+        run.gap_ns(READ_GAP_NS)
+        run.read_reset(FRAMES, offset_ps, READ_RESET_NS, phase_ps)
+        run.poll(CONFIG_STATUS, HELD, HELD | CORE_RESET, 40)
+        run.gap_ns(READ_WINDOW_GAP_NS)
+    run.end(drain_ns=500)
+    return run
+
+
 def build_runs(files):
     frames = Frames(files)
     return [workload(frames), rst_core(frames), rst_bus(frames), rst_both(frames), ready(frames),
             bad_frames(frames, files), sweeps(frames), unreleased(frames), config(frames),
-            identity(frames)]
+            identity(frames), log_swap(frames), rst_read(frames)]
 
 
 def write_build(lanes, only):
diff -ruN a/tb/sswd_tb_apb.sv b/tb/sswd_tb_apb.sv
--- a/tb/sswd_tb_apb.sv	2026-12-27 11:08:36.375285214 +0000
+++ b/tb/sswd_tb_apb.sv	2026-12-27 11:08:52.560744714 +0000
@@ -9,6 +9,11 @@
     logic [3:0]  strobe;
     logic [15:0] tries;
     logic [15:0] line;
+    logic        no_wait;
+    logic [31:0] reset_offset_ps;
+    logic [31:0] reset_length_ps;
+    logic        reset_phased;
+    logic [15:0] reset_phase_ps;
 } apb_request_t;
 
 localparam logic [1:0] APB_WRITE = 2'd0;
@@ -24,6 +29,13 @@
 int           apb_transfers = 0;
 logic [31:0]  apb_last_read = 32'd0;
 
+// A read with rst_n falling inside it: the pclk edge of its setup phase, and the fall
+bit           read_reset_active = 1'b0;
+logic [31:0]  read_words [int];
+real          read_reset_setup_ns = 0.0;
+real          read_reset_fall_ns = 0.0;
+real          read_reset_phase_ns = 0.0;
+
 // ITER_CAP as written on the bus; presetn restores its reset value
 localparam logic [10:0] ITER_CAP_WORD = 11'h002;
 logic [3:0]   bus_iter_cap = 4'd8;
@@ -96,6 +108,24 @@
     int          waited;
     int          attempt;
     attempt = 0;
+
+    // A read with a reset must return the word that the last read of its address returned.
+    // Start rst_n's fall from the edge that begins the setup phase.
+    if (request.reset_length_ps != 0) begin
+        if (read_words.exists(int'(request.addr))) begin
+            request.data = read_words[int'(request.addr)];
+        end else begin
+            fail($sformatf("script line %0d: no read of 0x%03x before the read with a reset", request.line,
+                           request.addr));
+        end
+        if (request.reset_phased) begin
+            wait_clk_log_phase(request.line, request.reset_phase_ps);
+        end
+        read_reset_active = 1'b1;
+        fork
+            drop_core_reset(request.reset_offset_ps, request.reset_length_ps);
+        join_none
+    end
     forever begin
         apb_transfer(request.kind == APB_WRITE, request.addr, request.data, request.strobe,
                      immediate && attempt == 0,
@@ -117,11 +147,24 @@
         end
         break;
     end
+    if (request.reset_length_ps != 0) begin
+        wait (!read_reset_active);
+        judge_read_reset(request, rdata, error, waited);
+    end else if (request.kind == APB_READ && !error) begin
+        note_read_length(request.addr, waited);
+        read_words[int'(request.addr)] = rdata;
+    end
     apb_last_read = rdata;
     if (request.kind == APB_WRITE && request.addr[12:2] == ITER_CAP_WORD && request.strobe[0] && !error) begin
         bus_iter_cap = request.data[3:0];
     end
 
+    // A read of the entry kept from the read before answers without wait states
+    if (request.no_wait && waited != 0) begin
+        fail($sformatf("script line %0d: APB read of 0x%03x took %0d wait states, expected none (the entry kept from the read before)",
+                       request.line, request.addr, waited));
+    end
+
     // Writes and bus-side registers answer without wait states
     if (!immediate && waited != 0 && (request.kind == APB_WRITE || request.addr < 13'h040)) begin
         fail($sformatf("script line %0d: APB %s of 0x%03x took %0d wait states, expected none",
diff -ruN a/tb/sswd_tb_body.sv b/tb/sswd_tb_body.sv
--- a/tb/sswd_tb_body.sv	2026-12-27 11:08:36.375561312 +0000
+++ b/tb/sswd_tb_body.sv	2026-12-27 11:08:46.142185458 +0000
@@ -42,6 +42,7 @@
 localparam logic [7:0] OP_READY  = 8'h07;
 localparam logic [7:0] OP_MARK   = 8'h08;
 localparam logic [7:0] OP_INVALID = 8'h0A;
+localparam logic [7:0] OP_READ_RESET = 8'h0B;
 localparam logic [7:0] OP_END    = 8'hFF;
 
 // Marks
@@ -59,4 +60,8 @@
 `include "sswd_tb_records.sv"
 `include "sswd_tb_reset_record.sv"
 `include "sswd_tb_resets.sv"
+`include "sswd_tb_read_reset.sv"
+`ifdef SSWD_RESET_CROSSING_CHECK
+`include "sswd_tb_reset_crossing.sv"
+`endif
 `include "sswd_tb_run.sv"
diff -ruN a/tb/sswd_tb_player.sv b/tb/sswd_tb_player.sv
--- a/tb/sswd_tb_player.sv	2026-12-27 11:07:29.000000000 +0000
+++ b/tb/sswd_tb_player.sv	2026-12-27 11:08:52.561109088 +0000
@@ -140,6 +140,11 @@
                 request.strobe = 4'hF;
                 request.tries = 16'd1;
                 request.line = 16'(script_index);
+                request.no_wait = 1'b0;
+                request.reset_offset_ps = 32'd0;
+                request.reset_length_ps = 32'd0;
+                request.reset_phased = 1'b0;
+                request.reset_phase_ps = 16'd0;
                 if (word[63:56] != OP_WRITE || word[45]) begin
                     script_index = script_index + 1;
                     request.mask = script[script_index][31:0];
@@ -149,9 +154,28 @@
                         request.strobe = script[script_index][39:36];
                     end
                     request.tries = script[script_index][63:48] == 16'd0 ? 16'd1 : script[script_index][63:48];
+                    request.no_wait = word[63:56] != OP_WRITE && script[script_index][34];
                 end
                 apb_queue.push_back(request);
             end
+            OP_READ_RESET: begin
+                request.kind = APB_READ;
+                request.addr = word[44:32];
+                request.data = word[31:0];
+                request.mask = 32'hFFFF_FFFF;
+                request.expect_error = 1'b0;
+                request.check_error = 1'b0;
+                request.strobe = 4'hF;
+                request.tries = 16'd1;
+                request.line = 16'(script_index);
+                request.no_wait = 1'b0;
+                request.reset_phased = word[16];
+                request.reset_phase_ps = word[15:0];
+                script_index = script_index + 1;
+                request.reset_offset_ps = script[script_index][31:0];
+                request.reset_length_ps = script[script_index][63:32];
+                apb_queue.push_back(request);
+            end
             OP_RESET: begin
                 reset_request.which = word[33:32];
                 reset_request.access_after = word[34];
diff -ruN a/tb/sswd_tb_read_reset.sv b/tb/sswd_tb_read_reset.sv
--- a/tb/sswd_tb_read_reset.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sswd_tb_read_reset.sv	2026-12-27 11:09:04.097980018 +0000
@@ -0,0 +1,183 @@
+// Reads with rst_n falling inside them
+localparam int READ_CLASSES = 2;
+localparam real READ_STEP_MAX_NS = PCLK_PERIOD_NS / 4.0;
+localparam int PERIODS_AFTER_COMPLETION = 3;
+
+int  read_resets [0:READ_CLASSES - 1] = '{0, 0};
+int  read_reset_errors [0:READ_CLASSES - 1] = '{0, 0};
+int  read_reset_wrong [0:READ_CLASSES - 1] = '{0, 0};
+int  read_reset_in_window [0:READ_CLASSES - 1] = '{0, 0};
+real read_reset_falls_ns [0:READ_CLASSES - 1][$];
+int  read_periods [0:READ_CLASSES - 1] = '{0, 0};
+real read_reset_pclk_rise_ns = -1.0;
+int  falls_between_pclk_edges = 0;
+
+// Log window or core register
+function automatic int read_class(input logic [12:0] addr);
+    return addr >= 13'h1000 ? 0 : 1;
+endfunction
+
+function automatic string read_class_name(input int class_index);
+    if (class_index == 0) begin
+        return "log window";
+    end
+    return "core register";
+endfunction
+
+// Time of a pclk edge after the last rec_clk rise, within one clk_log period
+function automatic real clk_log_phase(input real edge_ns);
+    real phase_ns;
+    phase_ns = edge_ns - rec_clk_rise_ns;
+    return phase_ns - 4.0 * period_ns * $floor(phase_ns / (4.0 * period_ns));
+endfunction
+
+// Hold a read until the next pclk edge comes phase_ps after a rec_clk rise, within 120 ps.
+// Against clk_log the pclk edges move by 224 ps a period, so one comes within 16 periods.
+task automatic wait_clk_log_phase(input logic [15:0] line, input logic [15:0] phase_ps);
+    real distance_ns;
+    for (int edges = 0; edges < 32; edges = edges + 1) begin
+        @(posedge pclk);
+        distance_ns = clk_log_phase($realtime + PCLK_PERIOD_NS) - phase_ps / 1000.0;
+        distance_ns = distance_ns - 4.0 * period_ns * $floor(distance_ns / (4.0 * period_ns) + 0.5);
+        if (distance_ns <= 0.12 && distance_ns >= -0.12) begin
+            return;
+        end
+    end
+    fail($sformatf("script line %0d: no pclk edge at a clk_log phase of %0d ps in 32 periods", line, phase_ps));
+endtask
+
+// Pull rst_n low for length_ps, offset_ps after the pclk edge that begins the read's setup phase
+task automatic drop_core_reset(input int unsigned offset_ps, input int unsigned length_ps);
+    @(posedge pclk);
+    read_reset_setup_ns = $realtime;
+    read_reset_phase_ns = clk_log_phase($realtime);
+    #(offset_ps / 1000.0);
+    rst_n = 1'b0;
+    read_reset_fall_ns = $realtime;
+    core_resets = core_resets + 1;
+    #(length_ps / 1000.0);
+    rst_n = 1'b1;
+    read_reset_active = 1'b0;
+endtask
+
+// Length of a read without a reset, in pclk periods from its setup edge to its completing edge
+function automatic void note_read_length(input logic [12:0] addr, input int waited);
+    if (addr >= 13'h040 && 2 + waited > read_periods[read_class(addr)]) begin
+        read_periods[read_class(addr)] = 2 + waited;
+    end
+endfunction
+
+// Report one read with a reset; its data was checked against the word before the reset
+function automatic void judge_read_reset(input apb_request_t request, input logic [31:0] rdata, input bit error,
+                                         input int waited);
+    int    class_index;
+    real   offset_ns;
+    real   completion_ns;
+    real   ready_ns;
+    real   second_edge_ns;
+    string side;
+    class_index = read_class(request.addr);
+    offset_ns = read_reset_fall_ns - read_reset_setup_ns;
+    completion_ns = (2 + waited) * PCLK_PERIOD_NS;
+
+    // pready rises by the second pclk edge after the fall, or with pslverr at the third
+    ready_ns = (1 + waited) * PCLK_PERIOD_NS;
+    second_edge_ns = ($floor(offset_ns / PCLK_PERIOD_NS) + 2.0) * PCLK_PERIOD_NS;
+    if (error && ready_ns != second_edge_ns + PCLK_PERIOD_NS) begin
+        fail($sformatf("script line %0d: read of 0x%03x ended with PSLVERR, pready rising %.1f ns after the fall, not at the third pclk edge",
+                       request.line, request.addr, ready_ns - offset_ns));
+    end
+    if (!error && ready_ns > second_edge_ns) begin
+        fail($sformatf("script line %0d: read of 0x%03x completed OKAY, pready rising %.1f ns after the fall, later than the second pclk edge",
+                       request.line, request.addr, ready_ns - offset_ns));
+    end
+    read_resets[class_index] = read_resets[class_index] + 1;
+    if (error) begin
+        read_reset_errors[class_index] = read_reset_errors[class_index] + 1;
+    end else if (rdata !== request.data) begin
+        read_reset_wrong[class_index] = read_reset_wrong[class_index] + 1;
+    end
+    read_reset_falls_ns[class_index].push_back(offset_ns);
+
+    // Count reads that completed with rst_n falling in the pclk period before pready rose
+    if (!error && offset_ns < ready_ns && offset_ns > ready_ns - PCLK_PERIOD_NS) begin
+        read_reset_in_window[class_index] = read_reset_in_window[class_index] + 1;
+    end
+    if (offset_ns > completion_ns) begin
+        side = "after";
+    end else begin
+        side = "before";
+    end
+    note($sformatf("script line %0d: read of 0x%03x, rst_n fell %.1f ns after its setup edge (%.1f ns %s its completion, clk_log phase %.2f ns): %s after %0d wait states",
+                   request.line, request.addr, offset_ns, offset_ns > completion_ns ? offset_ns - completion_ns
+                   : completion_ns - offset_ns, side, read_reset_phase_ns,
+                   error ? "PSLVERR" : $sformatf("OKAY 0x%08x", rdata), waited));
+endfunction
+
+// Count rst_n's falls between pclk edges
+always @(posedge pclk) begin
+    read_reset_pclk_rise_ns = $realtime;
+end
+
+always @(negedge rst_n) begin
+    if (rst_n_released && $realtime != read_reset_pclk_rise_ns) begin
+        falls_between_pclk_edges = falls_between_pclk_edges + 1;
+    end
+end
+
+// Each class's falls must reach from the setup phase to three pclk periods after a read's
+// completion, in steps of a quarter period at most, and some must meet a read in the pclk
+// period before pready rises
+function automatic void judge_read_resets();
+    real falls_ns [$];
+    real widest_step_ns;
+    for (int class_index = 0; class_index < READ_CLASSES; class_index = class_index + 1) begin
+        if (read_resets[class_index] == 0) begin
+            if (test_name == "rst_read") begin
+                fail($sformatf("no %s read with rst_n falling inside it", read_class_name(class_index)));
+            end
+            continue;
+        end
+        falls_ns = read_reset_falls_ns[class_index];
+        falls_ns.sort();
+        widest_step_ns = 0.0;
+        for (int fall = 1; fall < falls_ns.size(); fall = fall + 1) begin
+            if (falls_ns[fall] - falls_ns[fall - 1] > widest_step_ns) begin
+                widest_step_ns = falls_ns[fall] - falls_ns[fall - 1];
+            end
+        end
+        note($sformatf("%s: %0d reads with rst_n falling from %.1f to %.1f ns after the setup edge, widest step %.1f ns; %0d PSLVERR, %0d OKAY with the word from before the reset, %0d OKAY with another word; %0d completed with rst_n falling in the pclk period before pready rose; a read without reset takes %0d pclk periods",
+                       read_class_name(class_index), read_resets[class_index], falls_ns[0], falls_ns[$], widest_step_ns,
+                       read_reset_errors[class_index],
+                       read_resets[class_index] - read_reset_errors[class_index] - read_reset_wrong[class_index],
+                       read_reset_wrong[class_index], read_reset_in_window[class_index], read_periods[class_index]));
+        if (read_periods[class_index] == 0) begin
+            fail($sformatf("no %s read without a reset to measure the handshake", read_class_name(class_index)));
+        end
+        if (falls_ns[0] > READ_STEP_MAX_NS) begin
+            fail($sformatf("%s: the first fall is %.1f ns after the setup edge, not in its first quarter period",
+                           read_class_name(class_index), falls_ns[0]));
+        end
+        if (widest_step_ns > READ_STEP_MAX_NS + 0.001) begin
+            fail($sformatf("%s: falls %.1f ns apart, more than a quarter pclk period",
+                           read_class_name(class_index), widest_step_ns));
+        end
+        if (falls_ns[$] < (read_periods[class_index] + PERIODS_AFTER_COMPLETION) * PCLK_PERIOD_NS) begin
+            fail($sformatf("%s: the last fall, %.1f ns after the setup edge, is not %0d pclk periods after a read's completion",
+                           read_class_name(class_index), falls_ns[$], PERIODS_AFTER_COMPLETION));
+        end
+        if (test_name == "rst_read" && read_reset_in_window[class_index] == 0) begin
+            fail($sformatf("%s: no read completed with rst_n falling in the pclk period before pready rose",
+                           read_class_name(class_index)));
+        end
+    end
+    if (test_name == "rst_read" && falls_between_pclk_edges == 0) begin
+        fail("rst_n never fell between pclk edges");
+    end
+    if (falls_between_pclk_edges != 0) begin
+        note($sformatf("rst_n fell %0d times between pclk edges", falls_between_pclk_edges));
+    end
+`ifdef SSWD_RESET_CROSSING_CHECK
+    judge_reset_crossing();
+`endif
+endfunction
diff -ruN a/tb/sswd_tb_reset_crossing.sv b/tb/sswd_tb_reset_crossing.sv
--- a/tb/sswd_tb_reset_crossing.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/sswd_tb_reset_crossing.sv	2026-12-27 11:08:46.142220654 +0000
@@ -0,0 +1,25 @@
+// Core reset into the APB unit's bus side
+real crossing_pclk_rise_ns = -1.0;
+int  crossing_changes = 0;
+int  crossing_misses = 0;
+
+always @(posedge pclk) begin
+    crossing_pclk_rise_ns = $realtime;
+end
+
+// The bus side's copy of rst_n feeds flip-flops on pclk that it does not reset, so it may
+// change only with a pclk edge. Before the first edge a random start can still settle.
+always @(dut.u_apb.core_rst_pclk) begin
+    if (crossing_pclk_rise_ns >= 0.0) begin
+        crossing_changes = crossing_changes + 1;
+        if ($realtime != crossing_pclk_rise_ns) begin
+            crossing_misses = crossing_misses + 1;
+            fail($sformatf("core_rst_pclk changed to %b at %.3f ns, between pclk edges (last at %.3f ns)",
+                           dut.u_apb.core_rst_pclk, $realtime, crossing_pclk_rise_ns));
+        end
+    end
+end
+
+function automatic void judge_reset_crossing();
+    note($sformatf("core reset on pclk: %0d changes, %0d between pclk edges", crossing_changes, crossing_misses));
+endfunction
diff -ruN a/tb/sswd_tb_run.sv b/tb/sswd_tb_run.sv
--- a/tb/sswd_tb_run.sv	2026-12-27 11:08:36.376200050 +0000
+++ b/tb/sswd_tb_run.sv	2026-12-27 11:08:46.142257443 +0000
@@ -75,6 +75,7 @@
                    ppdus_played, detections, records_received, records_matched, apb_transfers, rec_clk_edges));
     note($sformatf("%0d core resets, %0d bus resets", core_resets, bus_resets));
     judge_reset_record();
+    judge_read_resets();
     if (print_figures) begin
         $display("FIGURE record_latency_ns %0d", int'($ceil(max_latency_ns)));
         $display("FIGURE decode_cycles %0d", max_decode_cycles);
