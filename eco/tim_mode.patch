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
diff -ruN a/tb/ohp_model.sv b/tb/ohp_model.sv
--- a/tb/ohp_model.sv
+++ b/tb/ohp_model.sv
@@ -19,6 +19,16 @@
   localparam logic [3:0]  BIAE_CODE   = 4'b1011;
   localparam int          STATE_X     = 2;
 
+  // CONTROL bits and TIM modes
+  localparam logic [31:0] CONTROL_BITS  = 32'h0000_003F;
+  localparam logic [1:0]  TIM_SAPI_DAPI = 2'd0;
+  localparam logic [1:0]  TIM_SAPI      = 2'd1;
+  localparam logic [1:0]  TIM_DAPI      = 2'd2;
+  localparam logic [1:0]  TIM_OFF       = 2'd3;
+  localparam int          SAPI_FIRST    = 0;
+  localparam int          DAPI_FIRST    = 16;
+  localparam int          TTI_ID_BYTES  = 16;
+
   // One injected byte error, also the correction that undoes it
   typedef struct {
     int         row;
@@ -80,6 +90,28 @@
     return image[i/4][8*(i%4) +: 8];
   endfunction
 
+  // dTIM under a TIM_MODE
+  function automatic bit tim_result(logic [7:0] accepted [64], logic [7:0] expected [64], logic [1:0] mode);
+    bit sapi_differs;
+    bit dapi_differs;
+    sapi_differs = 0;
+    dapi_differs = 0;
+    for (int i = 0; i < TTI_ID_BYTES; i++) begin
+      if (accepted[SAPI_FIRST + i] != expected[SAPI_FIRST + i]) begin
+        sapi_differs = 1;
+      end
+      if (accepted[DAPI_FIRST + i] != expected[DAPI_FIRST + i]) begin
+        dapi_differs = 1;
+      end
+    end
+    case (mode)
+      TIM_SAPI_DAPI: return sapi_differs || dapi_differs;
+      TIM_SAPI:      return sapi_differs;
+      TIM_DAPI:      return dapi_differs;
+      default:       return 0;
+    endcase
+  endfunction
+
   // ==========================================================================
   // Scrambler keystream and PN-11 tables
   // ==========================================================================
@@ -488,6 +520,10 @@
       return control[3];
     endfunction
 
+    function automatic logic [1:0] tim_mode();
+      return control[5:4];
+    endfunction
+
     function automatic logic [7:0] transmit_byte(int i);
       return tti_transmit[i/4][8*(i%4) +: 8];
     endfunction
@@ -498,7 +534,7 @@
 
     // Register write by address, ignoring read-only and unmapped ones
     function automatic void write(logic [11:0] address, logic [31:0] data);
-      if (address == 12'h004) control = data;
+      if (address == 12'h004) control = data & CONTROL_BITS;
       if (address == 12'h020) lof_persist = data;
       if (address == 12'h024) lom_persist = data;
       if (address == 12'h028) defect_persist = data;
@@ -622,6 +658,7 @@
     int         count;
     int         tim;
     int         whole_multiframes;
+    int         acceptances;
 
     function new();
       reset();
@@ -638,6 +675,7 @@
       count             = 0;
       tim               = 0;
       whole_multiframes = 0;
+      acceptances       = 0;
     endfunction
 
     // A frame that is not good or a gap in the MFAS index
@@ -647,9 +685,9 @@
     endfunction
 
     // A good frame; returns 1 when dTIM may have changed
-    function automatic bit take(int index, logic [7:0] value, int match, logic [7:0] expected [64]);
+    function automatic bit take(int index, logic [7:0] value, int match, logic [7:0] expected [64],
+                                logic [1:0] mode);
       bit same;
-      bit differs;
       int previous_state;
 
       previous_state = tim;
@@ -676,14 +714,11 @@
       end
       count = (count > 0 && same) ? ((count < 16) ? count + 1 : 16) : 1;
       if (count >= ((match < 1) ? 1 : match)) begin
-        differs = 0;
         for (int i = 0; i < 64; i++) begin
           accepted[i] = captured[i];
-          if (i < 32 && captured[i] != expected[i]) begin
-            differs = 1;
-          end
         end
-        tim = int'(differs);
+        tim = int'(tim_result(accepted, expected, mode));
+        acceptances++;
       end
       return tim != previous_state;
     endfunction
diff -ruN a/tb/ohp_tb.sv b/tb/ohp_tb.sv
--- a/tb/ohp_tb.sv
+++ b/tb/ohp_tb.sv
@@ -1340,7 +1340,7 @@
       void'(iae_model.step(int'(byte9[2])));
       void'(biae_model.step(int'(byte9[7:4] == BIAE_CODE)));
       void'(tti_model.take(int'(byte_of(word0, 6) & 8'h3F), byte_of(word0, 7),
-                           int'(core_cfg.tti_match[3:0]), expected_tti));
+                           int'(core_cfg.tti_match[3:0]), expected_tti, core_cfg.tim_mode()));
     end else begin
       tti_model.break_multiframe();
     end
@@ -2055,6 +2055,14 @@
 
   status_sample_t status_samples [$];
 
+  // TIM detection case
+  typedef struct {
+    logic [1:0] mode;
+    bit         sapi_differs;
+    bit         dapi_differs;
+    bit         tim_enable;
+  } tim_case_t;
+
   // ==========================================================================
   // Sequences with timing, kept in a class so that the simulator compiles
   // them as separate routines instead of expanding every call
@@ -2330,6 +2338,244 @@
     endtask
 
     // ==========================================================================
+    // TIM detection modes
+    // ==========================================================================
+
+    function automatic tim_case_t tim_case(logic [1:0] mode, bit sapi_differs, bit dapi_differs, bit tim_enable);
+      tim_case_t c;
+      c.mode         = mode;
+      c.sapi_differs = sapi_differs;
+      c.dapi_differs = dapi_differs;
+      c.tim_enable   = tim_enable;
+      return c;
+    endfunction
+
+    function automatic bit tim_by_table(tim_case_t c);
+      case (c.mode)
+        TIM_SAPI_DAPI: return c.sapi_differs || c.dapi_differs;
+        TIM_SAPI:      return c.sapi_differs;
+        TIM_DAPI:      return c.dapi_differs;
+        default:       return 0;
+      endcase
+    endfunction
+
+    function automatic string tim_case_name(tim_case_t c);
+      string fields;
+      if (c.sapi_differs && c.dapi_differs) begin
+        fields = "SAPI and DAPI differing";
+      end else if (c.sapi_differs) begin
+        fields = "only SAPI differing";
+      end else if (c.dapi_differs) begin
+        fields = "only DAPI differing";
+      end else begin
+        fields = "SAPI and DAPI matching";
+      end
+      return $sformatf("TIM_MODE %0d, %s, TIM_ENABLE %0d", c.mode, fields, c.tim_enable);
+    endfunction
+
+    function automatic logic [31:0] tim_control(tim_case_t c);
+      return {26'h0, c.mode, c.tim_enable, 3'b000};
+    endfunction
+
+    // Identifier byte to flip
+    function automatic int identifier_byte(int first, int used);
+      case (used % 3)
+        0:       return first + TTI_ID_BYTES - 1;
+        1:       return first;
+        default: return first + $urandom_range(1, TTI_ID_BYTES - 2);
+      endcase
+    endfunction
+
+    int sapi_flips = 0;
+    int dapi_flips = 0;
+
+    // Expected TTI of a case. One bit flips in each field that differs, and an
+    // operator-specific byte differs in every case, since no mode compares it.
+    function automatic void tim_expected_tti(tim_case_t c, logic [7:0] received [64],
+                                             output logic [7:0] expected [64]);
+      int position;
+      for (int i = 0; i < 64; i++) begin
+        expected[i] = received[i];
+      end
+      position = $urandom_range(32, 63);
+      expected[position] = expected[position] ^ 8'($urandom_range(1, 255));
+      if (c.sapi_differs) begin
+        position = identifier_byte(SAPI_FIRST, sapi_flips);
+        expected[position] = expected[position] ^ 8'(1 << $urandom_range(0, 7));
+        sapi_flips++;
+      end
+      if (c.dapi_differs) begin
+        position = identifier_byte(DAPI_FIRST, dapi_flips);
+        expected[position] = expected[position] ^ 8'(1 << $urandom_range(0, 7));
+        dapi_flips++;
+      end
+    endfunction
+
+    // Core reset, then a CONTROL read
+    task automatic core_reset_read_control();
+      logic [31:0] data;
+      fork
+        core_reset(32);
+        begin
+          @(posedge core_rst_n);
+          read_reg(12'h004, data);
+          if (data != shadow.control) begin
+            fail($sformatf("CONTROL reads %h in the first cycle after a core reset, expected %h",
+                           data, shadow.control));
+          end
+        end
+      join
+    endtask
+
+    task automatic wait_acceptances(int count);
+      while (tti_model.acceptances < count) begin
+        repeat (16) @(negedge core_clk);
+      end
+    endtask
+
+    // dTIM in STATUS, IRQ_STATUS and irq. IRQ_ENABLE must hold bit 7 alone,
+    // since irq is checked against IRQ_STATUS[7].
+    task automatic check_tim_status(bit tim, bit rose, string label);
+      logic [31:0] data;
+      read_reg(12'h010, data);
+      if (data[7] !== tim) begin
+        fail($sformatf("STATUS dTIM %0d %s, expected %0d", data[7], label, tim));
+      end
+      read_reg(12'h014, data);
+      if (data[7] !== rose) begin
+        fail($sformatf("IRQ_STATUS dTIM %0d %s, expected %0d", data[7], label, rose));
+      end
+      if (irq !== rose) begin
+        fail($sformatf("irq %b %s, expected %0d", irq, label, rose));
+      end
+    endtask
+
+    // AIS and BDI over one egress frame
+    task automatic check_tim_egress(bit tim, bit tim_enable, string label);
+      int   ais_count;
+      int   word_count;
+      bit   raised;
+      logic bdi_first;
+      raised = tim && tim_enable;
+      while (!(tx_valid === 1'b1 && tx_sof === 1'b1)) begin
+        @(negedge core_clk);
+      end
+      bdi_first  = cmp_bdi_out;
+      ais_count  = 0;
+      word_count = 0;
+      do begin
+        if (tx_valid === 1'b1) begin
+          word_count++;
+          ais_count += int'(tx_ais === 1'b1);
+        end
+        @(negedge core_clk);
+      end while (!(tx_valid === 1'b1 && tx_sof === 1'b1));
+      if (ais_count != (raised ? word_count : 0)) begin
+        fail($sformatf("%0d of %0d egress words AIS %s, expected %s", ais_count, word_count, label,
+                       raised ? "all" : "none"));
+      end
+      if (bdi_first !== raised || cmp_bdi_out !== raised) begin
+        fail($sformatf("cmp_bdi_out %b then %b at tx_sof %s, expected %0d", bdi_first, cmp_bdi_out,
+                       label, raised));
+      end
+    endtask
+
+    // Read queued while hresetn is low
+    task automatic first_cycle_read(logic [11:0] address, logic [31:0] value);
+      int          id;
+      logic [31:0] data;
+      bit          error;
+      int          waits;
+      if (hresetn !== 1'b0) begin
+        fail("bench: first-cycle read outside a reset");
+      end
+      ahb_post(0, address, 32'h0, 3'd2, id);
+      ahb_wait(id, data, error, waits);
+      if (error || waits != 0 || data != value) begin
+        fail($sformatf("first-cycle read of %h after hresetn: %h, error %0d, %0d wait states, expected %h",
+                       address, data, error, waits, value));
+      end
+    endtask
+
+    // hresetn after a TIM_MODE commit
+    task automatic tim_fabric_reset(bit tim_now, string name);
+      logic [31:0] data;
+      bus_reset_request = 4;
+      while (hresetn !== 1'b0) begin
+        @(negedge hclk);
+      end
+      first_cycle_read(12'h004, 32'h0);
+      expect_reg(12'h02C, 32'h3);
+      expect_reg(12'h110, 32'h0);
+      read_reg(12'h014, data);
+      if (data[7] !== tim_now) begin
+        fail($sformatf("IRQ_STATUS dTIM %0d after hresetn with dTIM %0d held from the commit of %s",
+                       data[7], tim_now, name));
+      end
+      write_reg(12'h014, 32'h80);
+      write_reg(12'h018, 32'h80);
+    endtask
+
+    // One case, from its commit to its acceptance
+    task automatic tim_mode_step(tim_case_t c, logic [7:0] expected [64], bit with_fabric_reset,
+                                 inout bit tim_now);
+      string  name;
+      bit     result;
+      int     target;
+      longint poll_end;
+
+      name   = tim_case_name(c);
+      result = tim_by_table(c);
+
+      // commit in mid-multiframe
+      wait_mid_frame();
+      write_reg(12'h014, 32'h80);
+      set_tti_registers(12'h100, expected);
+      write_reg(12'h02C, 32'd1);
+      write_reg(12'h004, tim_control(c));
+      target = tti_model.acceptances + 1;
+      poll_end = cycle + 3 * FRAME_WORDS;
+      fork
+        poll_status(3 * FRAME_WORDS);
+      join_none
+      commit_ok();
+
+      // old dTIM held
+      wait_frames(1);
+      check_tim_status(tim_now, 0, $sformatf("after the commit of %s, before its acceptance", name));
+      check_tim_egress(tim_now, c.tim_enable, $sformatf("after the commit of %s", name));
+      // hresetn ends transfers in flight with ERROR, so the poll must be over
+      if (with_fabric_reset) begin
+        while (cycle < poll_end + 64) begin
+          @(negedge core_clk);
+        end
+        tim_fabric_reset(tim_now, name);
+        name = {name, ", hresetn after its commit"};
+      end
+      if (tti_model.acceptances >= target) begin
+        fail("bench: an acceptance came before the checks of a TIM_MODE commit");
+      end
+
+      // acceptance with the new mode
+      while (!(tti_model.next_index == 62 || tti_model.acceptances >= target)) begin
+        repeat (16) @(negedge core_clk);
+      end
+      poll_end = cycle + 4 * FRAME_WORDS;
+      fork
+        poll_status(4 * FRAME_WORDS);
+      join_none
+      wait_acceptances(target);
+      wait_frames(1);
+      check_tim_status(result, result && !tim_now, $sformatf("after an acceptance with %s", name));
+      check_tim_egress(result, c.tim_enable, $sformatf("after an acceptance with %s", name));
+      while (cycle < poll_end + 64) begin
+        @(negedge core_clk);
+      end
+      check_status_samples();
+      tim_now = result;
+    endtask
+
+    // ==========================================================================
     // Start of every run
     // ==========================================================================
 
@@ -2626,6 +2872,11 @@
     task automatic test_tti();
       logic [7:0] tti_a [64];
       logic [7:0] tti_b [64];
+      logic [7:0] expected [64];
+      tim_case_t  first;
+      tim_case_t  previous;
+      tim_case_t  cases [$];
+      bit         tim_now;
 
       for (int i = 0; i < 64; i++) begin
         tti_a[i] = 8'($urandom_range(1, 255));
@@ -2690,6 +2941,64 @@
       wait_frames(2);
       check_counters("TTI after core reset");
       check_status_samples();
+
+      // TIM_MODE 2 through a core reset
+      write_reg(12'h014, 32'h80);
+      write_reg(12'h018, 32'h80);
+      write_reg(12'h02C, 32'd1);
+      first = tim_case(TIM_DAPI, 1, 0, 1);
+      tim_expected_tti(first, tti_b, expected);
+      wait_mid_frame();
+      set_tti_registers(12'h100, expected);
+      write_reg(12'h004, tim_control(first));
+      commit_ok();
+
+      // The reset ends just before a multiframe starts, so that the first
+      // acceptance comes one multiframe later. Only the SAPI differs, so mode 0
+      // left by a lost automatic commit would set dTIM there.
+      while ((line.mfas_next & 8'h3F) != 8'd61) begin
+        repeat (16) @(negedge core_clk);
+      end
+      core_reset_read_control();
+      wait_commit_idle();
+      end_config_change(auto_commit_cfg);
+      check_tim_status(0, 0, "after a core reset with TIM_MODE 2");
+      wait_acceptances(1);
+      wait_frames(1);
+      check_tim_status(0, 0, $sformatf("after the first acceptance behind a core reset, %s",
+                                       tim_case_name(first)));
+      check_tim_egress(0, first.tim_enable, "after the first acceptance behind a core reset");
+      check_counters("TIM_MODE 2 after a core reset");
+      check_status_samples();
+
+      // Mode 0 with a match and with both fields differing are the acceptances
+      // of TTI A and B above. A case with the fields of the one before changes
+      // the mode alone, and hresetn falls between the commit and the
+      // acceptance of the second case.
+      cases.push_back(tim_case(TIM_SAPI,      1, 0, 1));
+      cases.push_back(tim_case(TIM_SAPI,      0, 1, 1));
+      cases.push_back(tim_case(TIM_SAPI_DAPI, 0, 1, 1));
+      cases.push_back(tim_case(TIM_OFF,       0, 1, 1));
+      cases.push_back(tim_case(TIM_DAPI,      0, 1, 1));
+      cases.push_back(tim_case(TIM_DAPI,      0, 0, 1));
+      cases.push_back(tim_case(TIM_SAPI_DAPI, 1, 0, 1));
+      cases.push_back(tim_case(TIM_OFF,       1, 0, 1));
+      cases.push_back(tim_case(TIM_SAPI,      1, 1, 1));
+      cases.push_back(tim_case(TIM_OFF,       1, 1, 1));
+      cases.push_back(tim_case(TIM_DAPI,      1, 1, 0));
+      cases.push_back(tim_case(TIM_SAPI,      0, 0, 1));
+      cases.push_back(tim_case(TIM_OFF,       0, 0, 1));
+
+      tim_now = 0;
+      foreach (cases[k]) begin
+        previous = (k == 0) ? first : cases[k - 1];
+        if (cases[k].sapi_differs != previous.sapi_differs ||
+            cases[k].dapi_differs != previous.dapi_differs) begin
+          tim_expected_tti(cases[k], tti_b, expected);
+        end
+        tim_mode_step(cases[k], expected, k == 1, tim_now);
+      end
+      check_counters("TIM modes");
     endtask
 
     // ==========================================================================
@@ -2946,6 +3255,7 @@
       logic [31:0] data;
       logic [11:0] address;
       logic [31:0] value;
+      logic [31:0] values [$];
       logic [11:0] unmapped [$];
       bit          error;
       int          waits;
@@ -3076,6 +3386,23 @@
       check_counters("registers");
       expect_reg(12'h00C, 32'h0);
       expect_reg(12'h008, 32'h0, 32'h1);
+
+      // CONTROL read-back
+      values = '{32'h0000_0010, 32'h0000_0020, 32'h0000_0030, 32'hFFFF_FFCF, 32'hFFFF_FFFF,
+                 32'hAAAA_AAAA, 32'h5555_5555};
+      for (int b = 0; b < 6; b++) begin
+        values.push_back(32'h1 << b);
+        values.push_back(~(32'h1 << b));
+      end
+      values.push_back(32'h0);
+      foreach (values[i]) begin
+        write_reg(12'h004, values[i]);
+        read_reg(12'h004, data);
+        if (data != (values[i] & CONTROL_BITS)) begin
+          fail($sformatf("CONTROL reads %h after a write of %h, expected %h", data, values[i],
+                         values[i] & CONTROL_BITS));
+        end
+      end
     endtask
 
     // ==========================================================================
