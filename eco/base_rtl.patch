diff --git b/rtl/scu.sv a/rtl/scu.sv
index 5f626bf..40dc81a 100644
--- b/rtl/scu.sv
+++ a/rtl/scu.sv
@@ -77,7 +77,6 @@ module scu #(
   logic [31:0]  cnt_ignored;
   logic [31:0]  cnt_truncated;
   logic [31:0]  cnt_peaks;
-  logic [31:0]  cnt_adc_clips;
 
   // noise map read port
   logic         map_ren;
@@ -102,7 +101,6 @@ module scu #(
   logic         acc_odd;
   logic [10:0]  acc_addr;
   logic [39:0]  acc_data;
-  logic [2:0]   acc_clips;
   logic         bank_clock_on;
   logic         sweep_load;
   logic         sweep_read;
@@ -190,7 +188,6 @@ module scu #(
     .acc_odd          (acc_odd),
     .acc_addr         (acc_addr),
     .acc_data         (acc_data),
-    .acc_clips        (acc_clips),
     .strobe_summed    (strobe_summed),
     .strobe_framing   (strobe_framing),
     .strobe_ignored   (strobe_ignored),
@@ -218,7 +215,6 @@ module scu #(
     .record_truncated   (record_truncated),
     .record_open        (record_open),
     .run_full           (run_full),
-    .acc_clips          (acc_clips),
     .phase              (phase),
     .accept_run         (accept_run),
     .final_next         (final_next),
@@ -251,8 +247,7 @@ module scu #(
     .cnt_framing        (cnt_framing),
     .cnt_ignored        (cnt_ignored),
     .cnt_truncated      (cnt_truncated),
-    .cnt_peaks          (cnt_peaks),
-    .cnt_adc_clips      (cnt_adc_clips)
+    .cnt_peaks          (cnt_peaks)
   );
 
   // bank pairs, each on its own gated clock
@@ -420,7 +415,6 @@ module scu #(
     .cnt_ignored        (cnt_ignored),
     .cnt_truncated      (cnt_truncated),
     .cnt_peaks          (cnt_peaks),
-    .cnt_adc_clips      (cnt_adc_clips),
     .cfg_record_count   (cfg_record_count),
     .cfg_length         (cfg_length),
     .cfg_offset         (cfg_offset),
diff --git b/rtl/scu_adc_in.sv a/rtl/scu_adc_in.sv
index c1f969f..7d1f4d9 100644
--- b/rtl/scu_adc_in.sv
+++ a/rtl/scu_adc_in.sv
@@ -21,7 +21,6 @@ module scu_adc_in (
   output logic        acc_odd,
   output logic [10:0] acc_addr,
   output logic [39:0] acc_data,
-  output logic [2:0]  acc_clips,
 
   output logic        strobe_summed,
   output logic        strobe_framing,
@@ -142,21 +141,4 @@ module scu_adc_in (
     acc_data <= align_late ? late_data : record_data;
   end
 
-  // clipped samples of the summed stream, one edge behind it
-  logic [2:0] lane_clips;
-
-  always_comb begin
-    lane_clips = 3'd0;
-    for (int lane = 0; lane < 4; lane++)
-      if (acc_data[10*lane +: 10] == 10'h000 || acc_data[10*lane +: 10] == 10'h3FF)
-        lane_clips = lane_clips + 3'd1;
-  end
-
-  always_ff @(posedge clk) begin
-    if (core_rst)
-      acc_clips <= 3'd0;
-    else
-      acc_clips <= acc_valid ? lane_clips : 3'd0;
-  end
-
 endmodule
diff --git b/rtl/scu_axi_regs.sv a/rtl/scu_axi_regs.sv
index a26368f..506cbac 100644
--- b/rtl/scu_axi_regs.sv
+++ a/rtl/scu_axi_regs.sv
@@ -42,7 +42,6 @@ module scu_axi_regs #(
   input  logic [31:0] cnt_ignored,
   input  logic [31:0] cnt_truncated,
   input  logic [31:0] cnt_peaks,
-  input  logic [31:0] cnt_adc_clips,
 
   output logic [29:0] cfg_record_count,
   output logic [11:0] cfg_length,
@@ -68,7 +67,6 @@ module scu_axi_regs #(
   localparam logic [9:0] WORD_TRUNCATED_RECORDS = 10'h008;
   localparam logic [9:0] WORD_PEAKS_SENT = 10'h009;
   localparam logic [9:0] WORD_SMOOTH_TAPS = 10'h00A;
-  localparam logic [9:0] WORD_ADC_CLIPS = 10'h00B;
 
   localparam logic [29:0] RECORD_COUNT_RESET = 30'd1;
   localparam logic [11:0] LENGTH_RESET = 12'd2048;
@@ -78,7 +76,7 @@ module scu_axi_regs #(
 
   function automatic logic is_core_owned(input logic [9:0] word);
     return word == WORD_CONTROL || word == WORD_STATUS
-        || (word >= WORD_RECORDS_SUMMED && word <= WORD_PEAKS_SENT) || word == WORD_ADC_CLIPS;
+        || (word >= WORD_RECORDS_SUMMED && word <= WORD_PEAKS_SENT);
   endfunction
 
   function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] data,
@@ -343,7 +341,6 @@ module scu_axi_regs #(
       WORD_TRUNCATED_RECORDS: read_value = cnt_truncated;
       WORD_PEAKS_SENT: read_value = cnt_peaks;
       WORD_SMOOTH_TAPS: read_value[3:0] = 4'(SMOOTH_TAPS);
-      WORD_ADC_CLIPS: read_value = cnt_adc_clips;
       default: read_error = 1'b1;
     endcase
   end
diff --git b/rtl/scu_run_ctrl.sv a/rtl/scu_run_ctrl.sv
index 7608689..574d419 100644
--- b/rtl/scu_run_ctrl.sv
+++ a/rtl/scu_run_ctrl.sv
@@ -23,7 +23,6 @@ module scu_run_ctrl (
   input  logic        record_truncated,
   input  logic        record_open,
   input  logic        run_full,
-  input  logic [2:0]  acc_clips,
   output logic        phase,
   output logic        accept_run,
   output logic        final_next,
@@ -60,8 +59,7 @@ module scu_run_ctrl (
   output logic [31:0] cnt_framing,
   output logic [31:0] cnt_ignored,
   output logic [31:0] cnt_truncated,
-  output logic [31:0] cnt_peaks,
-  output logic [31:0] cnt_adc_clips
+  output logic [31:0] cnt_peaks
 );
 
   localparam logic [2:0] IDLE = 3'd0;
@@ -238,7 +236,6 @@ module scu_run_ctrl (
       cnt_ignored <= 32'd0;
       cnt_truncated <= 32'd0;
       cnt_peaks <= 32'd0;
-      cnt_adc_clips <= 32'd0;
       st_done <= 1'b0;
       st_no_peaks <= 1'b0;
       st_framing <= 1'b0;
@@ -255,7 +252,6 @@ module scu_run_ctrl (
         cnt_truncated <= cnt_truncated + 32'd1;
       if (peak_sent)
         cnt_peaks <= cnt_peaks + 32'd1;
-      cnt_adc_clips <= cnt_adc_clips + {29'd0, acc_clips};
       if (strobe_framing)
         st_framing <= 1'b1;
       if (record_short)
