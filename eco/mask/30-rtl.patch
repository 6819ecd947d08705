diff --git a/rtl/ldc.sv b/rtl/ldc.sv
index 941b478..f704be5 100644
--- a/rtl/ldc.sv
+++ b/rtl/ldc.sv
@@ -51,6 +51,8 @@ module ldc
   // configuration
   cfg_t cfg0;
   cfg_t cfg1;
+  logic [7:0] rho_max0;
+  logic [7:0] rho_max1;
   logic capture;
   logic capture_slot;
   logic [ERR_W-1:0] error_set;
@@ -89,6 +91,7 @@ module ldc
   logic [2:0][21:0] eval_xs;
   logic [2:0][21:0] eval_ys;
   logic clamp_error;
+  logic clamp_masked;
 
   // pixel requests
   logic pixel_valid;
@@ -160,12 +163,14 @@ module ldc
     .capture_slot (capture_slot),
     .cfg0         (cfg0),
     .cfg1         (cfg1),
+    .rho_max0     (rho_max0),
+    .rho_max1     (rho_max1),
     .error_set    (error_set),
     .frame_count  (frame_count_pulse)
   );
 
   assign error_set = writer_error
-                   | (ERR_W'(clamp_error) << ERR_CLAMP)
+                   | (ERR_W'(clamp_error && !clamp_masked) << ERR_CLAMP)
                    | (ERR_W'(slot_error) << ERR_SLOT);
 
   // source writer
@@ -210,6 +215,8 @@ module ldc
     .scan_en      (scan_en),
     .cfg0         (cfg0),
     .cfg1         (cfg1),
+    .rho_max0     (rho_max0),
+    .rho_max1     (rho_max1),
     .frame_valid  (frame_valid),
     .frame_base   (frame_base),
     .frame_slot   (frame_slot),
@@ -230,7 +237,8 @@ module ldc
     .pixel_valid  (pixel_valid),
     .pixel_ready  (pixel_ready),
     .pixel        (pixel),
-    .clamp_error  (clamp_error)
+    .clamp_error  (clamp_error),
+    .clamp_masked (clamp_masked)
   );
 
   // polynomial evaluators
diff --git a/rtl/ldc_coord.sv b/rtl/ldc_coord.sv
index 0088c9d..7901722 100644
--- a/rtl/ldc_coord.sv
+++ b/rtl/ldc_coord.sv
@@ -8,6 +8,8 @@ module ldc_coord
   input  logic                    scan_en,
   input  cfg_t                    cfg0,
   input  cfg_t                    cfg1,
+  input  logic [7:0]              rho_max0,
+  input  logic [7:0]              rho_max1,
 
   // frame descriptors
   input  logic                    frame_valid,
@@ -34,7 +36,8 @@ module ldc_coord
   output logic                    pixel_valid,
   input  logic                    pixel_ready,
   output px_t                     pixel,
-  output logic                    clamp_error
+  output logic                    clamp_error,
+  output logic                    clamp_masked
 );
 
   // A pixel request becomes visible 12 cycles after its issue and returns its
@@ -621,6 +624,26 @@ module ldc_coord
 
   assign eval_slot = tag5.slot;
 
+  // mask pixels beyond RHO_MAX
+  logic [7:0] rho_max;
+  logic rho_masked5;
+  logic [POLY_LATENCY-1:0] rho_masked_delay;
+  logic rho_masked9;
+  logic rho_masked10;
+
+  // Read the stage 4 copies of rho and the slot, because frame_slot_q and the later copies of rho
+  // lie on critical paths.
+  assign rho_max = tag4.slot ? rho_max1 : rho_max0;
+
+  // Run the flag beside the tags without a hold, since the tag delay samples stage 5 in the cycle
+  // after its load.
+  always_ff @(posedge clk) begin
+    rho_masked5 <= rho_at4[15:8] > rho_max;
+    rho_masked_delay <= {rho_masked_delay[POLY_LATENCY-2:0], rho_masked5};
+  end
+
+  assign rho_masked9 = rho_masked_delay[POLY_LATENCY-1];
+
   // delay tags to meet the evaluator results
   logic [POLY_LATENCY-1:0] valid_delay;
   tag_t [POLY_LATENCY-1:0] tag_delay;
@@ -705,6 +728,16 @@ module ldc_coord
   logic [SEQ_W-1:0] row_keep10;
   logic [15:0] probe_low;
   logic [15:0] probe_high;
+  logic [2:0][21:0] xs_masked;
+
+  // Set the sign of a masked pixel's xs, so that the window test turns all three colors black and
+  // nothing is fetched.
+  always_comb begin
+    xs_masked = eval_xs;
+    for (int c = 0; c < 3; c++) begin
+      xs_masked[c][21] = eval_xs[c][21] | rho_masked9;
+    end
+  end
 
   ldc_clock_gate u_gate_bound (
     .clk     (clk),
@@ -715,7 +748,7 @@ module ldc_coord
 
   always_ff @(posedge gclk10) begin
     tag10 <= tag9;
-    xs10 <= eval_xs;
+    xs10 <= xs_masked;
     ys10 <= ys_clamped_next;
     row_keep10 <= set_keep_seq[tag9.set];
     probe_low <= probe_low_next;
@@ -732,6 +765,14 @@ module ldc_coord
     end
   end
 
+  // Drop the clamp error of a masked pixel after its register, because the compare that sets it
+  // has little slack.
+  always_ff @(posedge clk) begin
+    rho_masked10 <= rho_masked9;
+  end
+
+  assign clamp_masked = rho_masked10;
+
   // merge probes into the row bounds
   logic probe_update;
   logic gclk_set;
diff --git a/rtl/ldc_regs.sv b/rtl/ldc_regs.sv
index 3e636f9..859ec34 100644
--- a/rtl/ldc_regs.sv
+++ b/rtl/ldc_regs.sv
@@ -22,6 +22,8 @@ module ldc_regs
   input  logic              capture_slot,
   output cfg_t              cfg0,
   output cfg_t              cfg1,
+  output logic [7:0]        rho_max0,
+  output logic [7:0]        rho_max1,
   input  logic [ERR_W-1:0]  error_set,
   input  logic              frame_count
 );
@@ -31,6 +33,7 @@ module ldc_regs
   localparam int COMMIT_WORD = 2;
   localparam int ERROR_WORD = 32;
   localparam int FRAME_COUNT_WORD = 33;
+  localparam int RHO_MAX_WORD = 34;
   localparam int STAGED_WORDS = 32;
 
   // implemented bits per staged word (0 where unmapped)
@@ -124,7 +127,20 @@ module ldc_regs
     end
   end
 
-  // register the APB response
+  // decode RHO_MAX
+  logic rho_max_hit;
+  logic rho_max_accept;
+  logic rho_max_write;
+  logic rho_max_read;
+  logic [7:0] rho_max_staged;
+  logic [7:0] rho_max_staged_next;
+
+  assign rho_max_hit = aligned & (word == 10'(RHO_MAX_WORD));
+  assign rho_max_accept = request & rho_max_hit & ~commit_pending;
+  assign rho_max_write = prst_n & rho_max_accept & apb_pwrite & apb_pstrb[0];
+  assign rho_max_read = request & rho_max_hit & ~apb_pwrite;
+
+  // Register the APB response. RHO_MAX joins it here, so the released decode stays as it is.
   always_ff @(posedge pclk) begin
     if (!prst_n) begin
       ready_q <= 1'b0;
@@ -132,8 +148,9 @@ module ldc_regs
       rdata_q <= 32'h0;
     end else begin
       ready_q <= request;
-      slverr_q <= request & write_refused;
-      rdata_q <= (request & ~apb_pwrite) ? read_value : 32'h0;
+      slverr_q <= request & write_refused & ~rho_max_accept;
+      rdata_q <= ((request & ~apb_pwrite) ? read_value : 32'h0)
+               | {24'h0, rho_max_read ? rho_max_staged : 8'h0};
     end
   end
 
@@ -186,6 +203,15 @@ module ldc_regs
     end
   end
 
+  // Stage RHO_MAX on the free pclk with its hold and reset in the data path, because the spare
+  // flops that carry it take the clock directly.
+  assign rho_max_staged_next = !staging_rst_n ? 8'hFF
+                             : (rho_max_write ? apb_pwdata[7:0] : rho_max_staged);
+
+  always_ff @(posedge pclk) begin
+    rho_max_staged <= rho_max_staged_next;
+  end
+
   // map staged words to a frame configuration
   cfg_t staged_cfg;
 
@@ -255,19 +281,24 @@ module ldc_regs
   end
 
   // configuration slots
+  logic cfg0_enable;
+  logic cfg1_enable;
   logic cfg0_clk;
   logic cfg1_clk;
 
+  assign cfg0_enable = (capture & ~capture_slot) | ~rst_n;
+  assign cfg1_enable = (capture & capture_slot) | ~rst_n;
+
   ldc_clock_gate u_cfg0_gate (
     .clk     (clk),
-    .enable  ((capture & ~capture_slot) | ~rst_n),
+    .enable  (cfg0_enable),
     .scan_en (scan_en),
     .gclk    (cfg0_clk)
   );
 
   ldc_clock_gate u_cfg1_gate (
     .clk     (clk),
-    .enable  ((capture & capture_slot) | ~rst_n),
+    .enable  (cfg1_enable),
     .scan_en (scan_en),
     .gclk    (cfg1_clk)
   );
@@ -290,6 +321,21 @@ module ldc_regs
     end
   end
 
+  // Load RHO_MAX with the slots through hold muxes on the free clk. Its reset value 0xFF masks no
+  // pixel.
+  logic [7:0] rho_max0_next;
+  logic [7:0] rho_max1_next;
+
+  assign rho_max0_next = !rst_n ? 8'hFF
+                       : (cfg0_enable ? (commit_take ? rho_max_staged : rho_max1) : rho_max0);
+  assign rho_max1_next = !rst_n ? 8'hFF
+                       : (cfg1_enable ? (commit_take ? rho_max_staged : rho_max0) : rho_max1);
+
+  always_ff @(posedge clk) begin
+    rho_max0 <= rho_max0_next;
+    rho_max1 <= rho_max1_next;
+  end
+
   // Let a set in the clearing cycle win, so an error that arrives with the commit is kept.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
