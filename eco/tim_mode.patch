diff -ruN a/rtl/ohp.sv b/rtl/ohp.sv
--- a/rtl/ohp.sv
+++ b/rtl/ohp.sv
@@ -167,6 +167,7 @@
   // Registers
   logic          cfg_req;
   logic [1127:0] cfg_bus;
+  logic [1:0]    cfg_bus_tim_mode;
   logic          cfg_ack;
   logic          snap_req;
   logic          snap_ack;
@@ -175,6 +176,7 @@
   logic          cfg_oci;
   logic          cfg_force_ais;
   logic          cfg_tim_enable;
+  logic [1:0]    cfg_tim_mode;
   logic [15:0]   cfg_lof_set;
   logic [15:0]   cfg_lof_clear;
   logic [15:0]   cfg_lom_set;
@@ -355,6 +357,7 @@
     .uncorr_row_parity (uncorr_row_parity),
     .uncorr_row        (uncorr_row),
     .cfg_tti_match     (cfg_tti_match),
+    .cfg_tim_mode      (cfg_tim_mode),
     .cfg_bdi_frames    (cfg_bdi_frames),
     .cfg_iae_frames    (cfg_iae_frames),
     .cfg_biae_frames   (cfg_biae_frames),
@@ -428,6 +431,7 @@
     .hresetn           (hresetn),
     .cfg_req           (cfg_req),
     .cfg_bus           (cfg_bus),
+    .cfg_bus_tim_mode  (cfg_bus_tim_mode),
     .snap_req          (snap_req),
     .cfg_ack           (cfg_ack),
     .snap_ack          (snap_ack),
@@ -436,6 +440,7 @@
     .cfg_oci           (cfg_oci),
     .cfg_force_ais     (cfg_force_ais),
     .cfg_tim_enable    (cfg_tim_enable),
+    .cfg_tim_mode      (cfg_tim_mode),
     .cfg_lof_set       (cfg_lof_set),
     .cfg_lof_clear     (cfg_lof_clear),
     .cfg_lom_set       (cfg_lom_set),
@@ -452,29 +457,30 @@
   assign status = {d_tim, d_biae, d_iae, d_bdi, d_ais, lom, lof, oof};
 
   ohp_ahb_regs u_ahb_regs (
-    .hclk          (bus_clock),
-    .hresetn       (hresetn),
-    .scan_en       (scan_en),
-    .hsel          (hsel),
-    .haddr         (haddr),
-    .htrans        (htrans),
-    .hwrite        (hwrite),
-    .hsize         (hsize),
-    .hwdata        (hwdata),
-    .hready        (hready),
-    .hrdata        (hrdata),
-    .hreadyout     (hreadyout),
-    .hresp         (hresp),
-    .irq           (irq),
-    .cfg_ack       (cfg_ack),
-    .snap_ack      (snap_ack),
-    .core_rst      (rst),
-    .snap_counters (snap_counters),
-    .snap_tti      (snap_tti),
-    .status        (status),
-    .cfg_req       (cfg_req),
-    .cfg_bus       (cfg_bus),
-    .snap_req      (snap_req)
+    .hclk             (bus_clock),
+    .hresetn          (hresetn),
+    .scan_en          (scan_en),
+    .hsel             (hsel),
+    .haddr            (haddr),
+    .htrans           (htrans),
+    .hwrite           (hwrite),
+    .hsize            (hsize),
+    .hwdata           (hwdata),
+    .hready           (hready),
+    .hrdata           (hrdata),
+    .hreadyout        (hreadyout),
+    .hresp            (hresp),
+    .irq              (irq),
+    .cfg_ack          (cfg_ack),
+    .snap_ack         (snap_ack),
+    .core_rst         (rst),
+    .snap_counters    (snap_counters),
+    .snap_tti         (snap_tti),
+    .status           (status),
+    .cfg_req          (cfg_req),
+    .cfg_bus          (cfg_bus),
+    .cfg_bus_tim_mode (cfg_bus_tim_mode),
+    .snap_req         (snap_req)
   );
 
 endmodule
diff -ruN a/rtl/ohp_ahb_regs.sv b/rtl/ohp_ahb_regs.sv
--- a/rtl/ohp_ahb_regs.sv
+++ b/rtl/ohp_ahb_regs.sv
@@ -25,6 +25,7 @@
   input  logic [7:0]    status,
   output logic          cfg_req,
   output logic [1127:0] cfg_bus,
+  output logic [1:0]    cfg_bus_tim_mode,
   output logic          snap_req
 );
 
@@ -107,6 +108,7 @@
   logic          snapshot_copy;
 
   logic [3:0]    control;
+  logic [1:0]    tim_mode;
   logic [31:0]   lof_persist;
   logic [31:0]   lom_persist;
   logic [31:0]   defect_persist;
@@ -356,6 +358,7 @@
   always_ff @(posedge hclk) begin
     if (rst) begin
       control        <= 4'd0;
+      tim_mode       <= 2'd0;
       lof_persist    <= 32'h00F6_00F6;
       lom_persist    <= 32'h00F6_00F6;
       defect_persist <= 32'h0303_0505;
@@ -363,7 +366,10 @@
       irq_enable     <= 8'd0;
     end else if (write_control_page) begin
       case (phase_index)
-        INDEX_CONTROL:        control        <= hwdata[3:0];
+        INDEX_CONTROL: begin
+          control  <= hwdata[3:0];
+          tim_mode <= hwdata[5:4];
+        end
         INDEX_IRQ_ENABLE:     irq_enable     <= hwdata[7:0];
         INDEX_LOF_PERSIST:    lof_persist    <= hwdata;
         INDEX_LOM_PERSIST:    lom_persist    <= hwdata;
@@ -403,6 +409,9 @@
 
   assign cfg_bus = {tti_transmit, tti_expected, tti_match, defect_persist, lom_persist, lof_persist, control};
 
+  // TIM_MODE crosses beside the bus, so the bus keeps its bit positions
+  assign cfg_bus_tim_mode = tim_mode;
+
   // ==========================================================================
   // Snapshot copies
   // ==========================================================================
@@ -452,7 +461,7 @@
       PAGE_CONTROL: begin
         case (read_index)
           INDEX_ID:             read_data = ID_VALUE;
-          INDEX_CONTROL:        read_data = {28'd0, control};
+          INDEX_CONTROL:        read_data = {26'd0, tim_mode, control};
           INDEX_COMMIT:         read_data = {31'd0, cfg_req ^ cfg_ack_seen};
           INDEX_STATUS:         read_data = {23'd0, core_in_reset, status_sync};
           INDEX_IRQ_STATUS:     read_data = {24'd0, irq_status};
diff -ruN a/rtl/ohp_core_regs.sv b/rtl/ohp_core_regs.sv
--- a/rtl/ohp_core_regs.sv
+++ b/rtl/ohp_core_regs.sv
@@ -9,6 +9,7 @@
   input  logic          hresetn,
   input  logic          cfg_req,
   input  logic [1127:0] cfg_bus,
+  input  logic [1:0]    cfg_bus_tim_mode,
   input  logic          snap_req,
   output logic          cfg_ack,
   output logic          snap_ack,
@@ -17,6 +18,7 @@
   output logic          cfg_oci,
   output logic          cfg_force_ais,
   output logic          cfg_tim_enable,
+  output logic [1:0]    cfg_tim_mode,
   output logic [15:0]   cfg_lof_set,
   output logic [15:0]   cfg_lof_clear,
   output logic [15:0]   cfg_lom_set,
@@ -103,6 +105,17 @@
     .q       (config_bank)
   );
 
+  ohp_reg_bank #(
+    .WIDTH (2)
+  ) u_config_tim_mode (
+    .clk     (clk),
+    .rst     (rst),
+    .scan_en (scan_en),
+    .load    (cfg_capture),
+    .d       (cfg_bus_tim_mode),
+    .q       (cfg_tim_mode)
+  );
+
   // Committed fields
   assign cfg_lck           = config_bank[0];
   assign cfg_oci           = config_bank[1];
diff -ruN a/rtl/ohp_mon_tti.sv b/rtl/ohp_mon_tti.sv
--- a/rtl/ohp_mon_tti.sv
+++ b/rtl/ohp_mon_tti.sv
@@ -11,6 +11,7 @@
   input  logic [5:0]   frame_index,
   input  logic [7:0]   frame_byte,
   input  logic [3:0]   cfg_tti_match,
+  input  logic [1:0]   cfg_tim_mode,
   input  logic [255:0] expected_head,
   output logic [511:0] accepted,
   output logic         d_tim
@@ -46,6 +47,10 @@
   logic [3:0]   count_next;
   logic [3:0]   threshold;
 
+  logic         sapi_differs;
+  logic         dapi_differs;
+  logic         mismatch;
+
   // Read stage, previous multiframe's byte at this index. The read fields
   // hold until the next frame, so the later stages use them as they are.
   always_ff @(posedge clk) begin
@@ -146,12 +151,24 @@
     end
   end
 
-  // Mismatch against expected bytes 0 to 31
+  // Mismatch by detection mode: SAPI is bytes 0 to 15, DAPI bytes 16 to 31
+  assign sapi_differs = |(accepted[127:0] ^ expected_head[127:0]);
+  assign dapi_differs = |(accepted[255:128] ^ expected_head[255:128]);
+
+  always_comb begin
+    case (cfg_tim_mode)
+      2'd0:    mismatch = sapi_differs | dapi_differs;
+      2'd1:    mismatch = sapi_differs;
+      2'd2:    mismatch = dapi_differs;
+      default: mismatch = 1'b0;
+    endcase
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       d_tim <= 1'b0;
     end else if (accept_done) begin
-      d_tim <= |(accepted[255:0] ^ expected_head);
+      d_tim <= mismatch;
     end
   end
 
diff -ruN a/rtl/ohp_section_monitor.sv b/rtl/ohp_section_monitor.sv
--- a/rtl/ohp_section_monitor.sv
+++ b/rtl/ohp_section_monitor.sv
@@ -32,6 +32,7 @@
   input  logic         uncorr_row_parity,
   input  logic [1:0]   uncorr_row,
   input  logic [3:0]   cfg_tti_match,
+  input  logic [1:0]   cfg_tim_mode,
   input  logic [7:0]   cfg_bdi_frames,
   input  logic [7:0]   cfg_iae_frames,
   input  logic [7:0]   cfg_biae_frames,
@@ -209,6 +210,7 @@
     .frame_index   (overhead_index),
     .frame_byte    (overhead_tti),
     .cfg_tti_match (cfg_tti_match),
+    .cfg_tim_mode  (cfg_tim_mode),
     .expected_head (cfg_tti_expected[255:0]),
     .accepted      (accepted_tti),
     .d_tim         (d_tim)
