Release 2.1 RTL change, applied by make to a copy of rtl/

The APB unit answers a read-only ID register at offset 0x018 (word 6) on the
bus side: bits 7:0 the layout revision, 15:8 the decoder's lane count,
19:16 the build's highest iteration cap, 31:20 zero (interface
specification, Register map). The top passes its LANES parameter down to the
APB unit, which takes the cap from it as the decoder's collector does. A read
of word 6 is a bus read, as CONFIG_STATUS is; a write to it stays refused.

The revision is read from the define SSWD_REVISION, 8'h22 unless the build's
design description sets another (sswd_compact sets 0x32, sswd_lp 0x41).

diff -ru a/rtl/sswd.v b/rtl/sswd.v
--- a/rtl/sswd.v
+++ b/rtl/sswd.v
@@ -205,7 +205,9 @@
         .core_rd_kept      (core_rd_kept)
     );
 
-    sswd_apb u_apb (
+    sswd_apb #(
+        .LANES (LANES)
+    ) u_apb (
         .pclk              (pclk),
         .rst_pclk          (rst_pclk),
         .core_rst_pclk     (core_rst_pclk),
diff -ru a/rtl/sswd_apb.v b/rtl/sswd_apb.v
--- a/rtl/sswd_apb.v
+++ b/rtl/sswd_apb.v
@@ -1,5 +1,8 @@
 // APB registers and crossings to clk_log
-module sswd_apb (
+module sswd_apb #(
+    // Decoder lanes of the build, which the ID register reports
+    parameter LANES = 42
+) (
     input  wire        pclk,
     input  wire        rst_pclk,
     input  wire        core_rst_pclk,
@@ -43,7 +46,9 @@
     wire [22:0] unused_bits = {pprot, paddr[1:0], pwdata[31:16], pstrb[3:2]};
 
     // Bus side on pclk
-    sswd_apb_bus u_bus (
+    sswd_apb_bus #(
+        .LANES (LANES)
+    ) u_bus (
         .pclk             (pclk),
         .rst_pclk         (rst_pclk),
         .core_rst_pclk    (core_rst_pclk),
diff -ru a/rtl/sswd_apb_bus.v b/rtl/sswd_apb_bus.v
--- a/rtl/sswd_apb_bus.v
+++ b/rtl/sswd_apb_bus.v
@@ -1,5 +1,8 @@
 // APB slave and pclk side of the handshakes
-module sswd_apb_bus (
+module sswd_apb_bus #(
+    // Decoder lanes of the build, which the ID register reports
+    parameter LANES = 42
+) (
     input  wire        pclk,
     input  wire        rst_pclk,
     input  wire        core_rst_pclk,
@@ -35,6 +38,19 @@
     localparam [10:0] SWEEP_TIMEOUT = 11'h003;
     localparam [10:0] COMMAND = 11'h004;
     localparam [10:0] CONFIG_STATUS = 11'h005;
+    localparam [10:0] ID = 11'h006;
+
+    // Identity of the build: layout revision (major, minor), decoder lanes
+    // and the highest iteration cap that the decoder clamps to
+    // The revision comes from the define SSWD_REVISION, 8'h22 unless the
+    // build's design description sets it
+`ifndef SSWD_REVISION
+`define SSWD_REVISION 8'h22
+`endif
+    localparam [7:0]  REVISION = `SSWD_REVISION;
+    localparam [7:0]  ID_LANES = LANES;
+    localparam [3:0]  ID_CAP = (LANES == 21) ? 4'd4 : 4'd8;
+    localparam [31:0] ID_VALUE = {12'd0, ID_CAP, ID_LANES, REVISION};
 
     // Synchronize the acknowledges
     wire cfg_acknowledge_seen;
@@ -75,14 +91,15 @@
     wire        is_config = (word == DET_THRESHOLD) | (word == RX_ENABLE) | (word == ITER_CAP) | (word == SWEEP_TIMEOUT);
     wire        is_command = word == COMMAND;
     wire        is_status = word == CONFIG_STATUS;
+    wire        is_id = word == ID;
     wire        is_core = is_log | ((word[10:3] == 8'h02) & (word[2:0] <= 3'd5));
     wire        write_config = setup & pwrite & is_config;
     wire        write_command = setup & pwrite & is_command & pstrb[0] & (|pwdata[1:0]);
-    wire        bus_read = setup & ~pwrite & (is_config | is_status);
+    wire        bus_read = setup & ~pwrite & (is_config | is_status | is_id);
     wire        cache_hit = is_log & cache_valid & (cache_index == word[9:0]);
     wire        core_read = setup & ~pwrite & is_core & ~core_rst_pclk & ~cache_hit;
     wire        quick_read = setup & ~pwrite & is_core & (core_rst_pclk | cache_hit);
-    wire        refused = setup & (pwrite ? ~(is_config | is_command) : ~(is_config | is_status | is_core));
+    wire        refused = setup & (pwrite ? ~(is_config | is_command) : ~(is_config | is_status | is_id | is_core));
     wire        held = ~dirty & ~cfg_request & ~core_rst_pclk;
 
     // Move the configuration transfer
@@ -280,6 +297,7 @@
             ITER_CAP: bus_value = {28'd0, iter_cap};
             SWEEP_TIMEOUT: bus_value = {16'd0, sweep_timeout};
             CONFIG_STATUS: bus_value = {30'd0, core_rst_pclk, held};
+            ID: bus_value = ID_VALUE;
             default: bus_value = 32'd0;
         endcase
         if (quick_read) begin
