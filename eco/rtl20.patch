Gives back the RTL of releases 1.2 and 2.0 from that of release 2.1: make rtl20 applies it, after
eco/rtl21.patch, to a copy of rtl/ in build/rtl20, which the 800 MHz flow, the 1.2 ECO and the 2.0
flow read.

diff --git b/rtl/scu.sv a/rtl/scu.sv
index ea96c9f..5f626bf 100644
--- b/rtl/scu.sv
+++ a/rtl/scu.sv
@@ -71,7 +71,6 @@ module scu #(
   logic         st_framing;
   logic         st_short;
   logic         st_stopped;
-  logic         st_clipped;
   logic         map_lock;
   logic [29:0]  cnt_records_summed;
   logic [31:0]  cnt_framing;
@@ -248,7 +247,6 @@ module scu #(
     .st_framing         (st_framing),
     .st_short           (st_short),
     .st_stopped         (st_stopped),
-    .st_clipped         (st_clipped),
     .cnt_records_summed (cnt_records_summed),
     .cnt_framing        (cnt_framing),
     .cnt_ignored        (cnt_ignored),
@@ -376,7 +374,6 @@ module scu #(
     .cd_area     (cd_area),
     .cd_height   (cd_height),
     .cd_centroid (cd_centroid),
-    .run_flags   ({st_clipped, st_stopped, st_framing, st_short}),
     .pk_tdata    (pk_tdata),
     .pk_tvalid   (pk_tvalid),
     .pk_tlast    (pk_tlast),
@@ -417,7 +414,6 @@ module scu #(
     .st_framing         (st_framing),
     .st_short           (st_short),
     .st_stopped         (st_stopped),
-    .st_clipped         (st_clipped),
     .map_lock           (map_lock),
     .cnt_records_summed (cnt_records_summed),
     .cnt_framing        (cnt_framing),
diff --git b/rtl/scu_axi_regs.sv a/rtl/scu_axi_regs.sv
index 9b6cd20..a26368f 100644
--- b/rtl/scu_axi_regs.sv
+++ a/rtl/scu_axi_regs.sv
@@ -36,7 +36,6 @@ module scu_axi_regs #(
   input  logic        st_framing,
   input  logic        st_short,
   input  logic        st_stopped,
-  input  logic        st_clipped,
   input  logic        map_lock,
   input  logic [29:0] cnt_records_summed,
   input  logic [31:0] cnt_framing,
@@ -333,8 +332,8 @@ module scu_axi_regs #(
     read_error = 1'b0;
     case (s_axi_araddr[11:2])
       WORD_CONTROL: ;
-      WORD_STATUS: read_value[9:0] = {st_clipped, map_lock, st_stopped, st_framing, st_no_peaks, st_done,
-                                      st_short, core_state};
+      WORD_STATUS: read_value[8:0] = {map_lock, st_stopped, st_framing, st_no_peaks, st_done, st_short,
+                                      core_state};
       WORD_RECORD_COUNT: read_value[29:0] = cfg_record_count;
       WORD_LENGTH: read_value[11:0] = cfg_length;
       WORD_OFFSET: read_value[9:0] = cfg_offset;
diff --git b/rtl/scu_peak_out.sv a/rtl/scu_peak_out.sv
index 09f8fb7..c0c1eda 100644
--- b/rtl/scu_peak_out.sv
+++ a/rtl/scu_peak_out.sv
@@ -16,7 +16,6 @@ module scu_peak_out (
   input  logic [45:0]  cd_area,
   input  logic [31:0]  cd_height,
   input  logic [22:0]  cd_centroid,
-  input  logic [3:0]   run_flags,
   output logic [127:0] pk_tdata,
   output logic         pk_tvalid,
   output logic         pk_tlast,
@@ -28,7 +27,6 @@ module scu_peak_out (
 
   localparam int DEPTH      = 4;
   localparam int STOP_LEVEL = 2;
-  localparam logic [3:0] RECORD_FORMAT = 4'd1;
 
   logic stage_clk;
 
@@ -136,11 +134,10 @@ module scu_peak_out (
   end
 
   // Stream
-  // The run's flags are constant through READOUT, so they go out straight from their registers.
   logic [116:0] head;
 
   assign head     = entries[read_pointer_q];
   assign pk_tlast = head[116];
-  assign pk_tdata = {RECORD_FORMAT, run_flags, head[115:84], 2'b00, head[83:38], 1'b0, head[37:23], 1'b0, head[22:0]};
+  assign pk_tdata = {8'd0, head[115:84], 2'b00, head[83:38], 1'b0, head[37:23], 1'b0, head[22:0]};
 
 endmodule
diff --git b/rtl/scu_run_ctrl.sv a/rtl/scu_run_ctrl.sv
index 333636a..7608689 100644
--- b/rtl/scu_run_ctrl.sv
+++ a/rtl/scu_run_ctrl.sv
@@ -56,7 +56,6 @@ module scu_run_ctrl (
   output logic        st_framing,
   output logic        st_short,
   output logic        st_stopped,
-  output logic        st_clipped,
   output logic [29:0] cnt_records_summed,
   output logic [31:0] cnt_framing,
   output logic [31:0] cnt_ignored,
@@ -245,7 +244,6 @@ module scu_run_ctrl (
       st_framing <= 1'b0;
       st_short <= 1'b0;
       st_stopped <= 1'b0;
-      st_clipped <= 1'b0;
     end else begin
       if (strobe_summed)
         cnt_records_summed <= cnt_records_summed + 30'd1;
@@ -264,8 +262,6 @@ module scu_run_ctrl (
         st_short <= 1'b1;
       if ((core_state == SUMMING) & stop_cmd)
         st_stopped <= 1'b1;
-      if (acc_clips != 3'd0)
-        st_clipped <= 1'b1;
       if (readout_end) begin
         st_done <= 1'b1;
         st_no_peaks <= (cnt_peaks == 32'd0) & ~peak_sent;
