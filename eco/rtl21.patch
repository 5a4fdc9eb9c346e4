Gives back the RTL of release 2.1 from the head's (release 2.2): make rtl21 applies it to a copy of rtl/
in build/rtl21, which the 2.1 synthesis and the 2.2 baseline run read, and the copies of the older
releases start from it.

diff --git b/rtl/scu.sv a/rtl/scu.sv
index 26459a0..ea96c9f 100644
--- b/rtl/scu.sv
+++ a/rtl/scu.sv
@@ -438,7 +438,6 @@ module scu #(
   );
 
   scu_noise_map_ram u_noise_map (
-    .test_enable (scan_en),
     .wclk  (axi_clk),
     .wen   (map_wen),
     .waddr (map_waddr),
diff --git b/rtl/scu_noise_map_ram.sv a/rtl/scu_noise_map_ram.sv
index e3a5bfa..dede97d 100644
--- b/rtl/scu_noise_map_ram.sv
+++ a/rtl/scu_noise_map_ram.sv
@@ -1,10 +1,6 @@
-// Noise-map register file, written from the AXI side and read by the readout sweep. The macro's
-// view charges its clock pins on every edge, enabled or not, so each port clock runs only in the
-// cycles that carry a read or a write. The enables are the registered port enables that the macro
-// samples on the same edge.
+// Noise-map register file, written from the AXI side and read by the readout sweep
 
 module scu_noise_map_ram (
-  input  logic        test_enable,
   input  logic        wclk,
   input  logic        wen,
   input  logic [6:0]  waddr,
@@ -16,30 +12,13 @@ module scu_noise_map_ram (
   output logic [63:0] rdata
 );
 
-  logic write_clk;
-  logic read_clk;
-
-  scu_clock_gate u_write_gate (
-    .clk         (wclk),
-    .enable      (wen),
-    .test_enable (test_enable),
-    .gated_clk   (write_clk)
-  );
-
-  scu_clock_gate u_read_gate (
-    .clk         (rclk),
-    .enable      (ren),
-    .test_enable (test_enable),
-    .gated_clk   (read_clk)
-  );
-
   fakeregfile_128x64 u_macro (
-    .wclk      (write_clk),
+    .wclk      (wclk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
     .wmask_in  (wmask),
-    .rclk      (read_clk),
+    .rclk      (rclk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata)
