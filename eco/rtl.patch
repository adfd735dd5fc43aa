diff -ruN a/rtl/eolienne_core.sv b/rtl/eolienne_core.sv
--- a/rtl/eolienne_core.sv	2026-12-26 05:22:51.586597189 +0000
+++ b/rtl/eolienne_core.sv	2026-12-26 05:23:15.170956136 +0000
@@ -244,6 +244,7 @@
   logic        sample_in_reset;
   logic [23:0] channel_enable;
   logic [23:0] channel_idle;
+  logic        block_ready;
   logic        block_start;
   logic [31:0] block_count;
   logic        block_overrun_set;
@@ -311,7 +312,7 @@
     .channel_enable     (channel_enable),
     .channel_idle       (channel_idle),
     .engine_busy        (engine_busy),
-    .block_ready        (),
+    .block_ready        (block_ready),
     .block_start        (block_start),
     .block_count        (block_count),
     .block_overrun_set  (block_overrun_set),
@@ -784,6 +785,8 @@
   logic [31:0] pps_block;
   logic [31:0] pps_offset;
   logic        pps_pulse;
+  logic        monitor_hold;
+  logic        sample_lost_set;
 
   host_spi u_spi (
     .clk        (clk),
@@ -854,6 +857,7 @@
     .pps_pulse              (pps_pulse),
     .ctx_error_set          (ctx_error_set),
     .block_overrun_set      (block_overrun_set),
+    .sample_lost_set        (sample_lost_set),
     .engine_run             (engine_run),
     .sample_reset_req       (sample_reset_req),
     .cpu_reset              (cpu_reset),
@@ -876,6 +880,18 @@
     .pps_pulse   (pps_pulse)
   );
 
+  // The monitor is held only by the core's own requests. STATUS[0] would
+  // hold it for good when a dead front end never acknowledges a release.
+  assign monitor_hold = sample_reset_req || bist_sample_hold;
+
+  sample_monitor u_monitor (
+    .clk             (clk),
+    .rst_n           (core_rst_n),
+    .hold            (monitor_hold),
+    .block_ready     (block_ready),
+    .sample_lost_set (sample_lost_set)
+  );
+
   // ==========================================================================
   // TAP and memory BIST
   // ==========================================================================
diff -ruN a/rtl/host_regs.sv b/rtl/host_regs.sv
--- a/rtl/host_regs.sv	2026-12-26 05:22:51.586664325 +0000
+++ b/rtl/host_regs.sv	2026-12-26 05:23:19.995768948 +0000
@@ -54,6 +54,7 @@
   input  logic        pps_pulse,
   input  logic        ctx_error_set,
   input  logic        block_overrun_set,
+  input  logic        sample_lost_set,
   output logic        engine_run,
   output logic        sample_reset_req,
   output logic        cpu_reset,
@@ -144,6 +145,10 @@
   logic        swap_ack_write;
   logic        status_clear_write;
   logic        irq_status_write;
+  logic        control_write;
+  logic        irq_sample_lost_enable;
+  logic        sample_lost;
+  logic        irq_sample_lost;
 
   logic         register_clk;
   logic         register_clock_enable;
@@ -410,14 +415,14 @@
     for (int port = 0; port < 2; port++) begin
       case (read_offset[port])
         REG_ID:                     read_value[port] = ID_VALUE;
-        REG_CONTROL:                read_value[port] = {27'd0, control};
-        REG_STATUS:                 read_value[port] = {26'd0, bist_active, block_overrun, ctx_error, overrun, engine_busy, sample_in_reset};
+        REG_CONTROL:                read_value[port] = {26'd0, irq_sample_lost_enable, control};
+        REG_STATUS:                 read_value[port] = {25'd0, sample_lost, bist_active, block_overrun, ctx_error, overrun, engine_busy, sample_in_reset};
         REG_CHANNEL_ENABLE:         read_value[port] = {8'd0, channel_enable_reg};
         REG_CHANNEL_IDLE:           read_value[port] = {8'd0, channel_idle};
         REG_BLOCKS_PER_INTEGRATION: read_value[port] = {24'd0, blocks_per_integration_reg};
         REG_INTEGRATION_COUNT:      read_value[port] = integration_count;
         REG_BLOCK_COUNT:            read_value[port] = block_count;
-        REG_IRQ_STATUS:             read_value[port] = {30'd0, irq_status};
+        REG_IRQ_STATUS:             read_value[port] = {29'd0, irq_sample_lost, irq_status};
         REG_PPS_BLOCK:              read_value[port] = pps_block;
         REG_PPS_OFFSET:             read_value[port] = pps_offset;
         REG_LAST_BLOCK_CYCLES:      read_value[port] = {16'd0, last_block_cycles};
@@ -562,6 +567,35 @@
     end
   end
 
+  // Sample-clock loss
+  // CONTROL[5] is a flop of its own on the ungated clock, so the gated
+  // CONTROL flops stay exactly as they are in the routed database.
+  assign control_write = reg_write && reg_offset == REG_CONTROL;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      irq_sample_lost_enable <= 1'b0;
+      sample_lost <= 1'b0;
+      irq_sample_lost <= 1'b0;
+    end else begin
+      if (control_write) begin
+        irq_sample_lost_enable <= reg_wdata[5];
+      end
+
+      if (sample_lost_set) begin
+        sample_lost <= 1'b1;
+      end else if (status_clear_write && reg_wdata[6]) begin
+        sample_lost <= 1'b0;
+      end
+
+      if (sample_lost_set) begin
+        irq_sample_lost <= 1'b1;
+      end else if (irq_status_write && reg_wdata[2]) begin
+        irq_sample_lost <= 1'b0;
+      end
+    end
+  end
+
   // ==========================================================================
   // Outputs
   // ==========================================================================
@@ -572,7 +606,7 @@
       irq <= 1'b0;
       max_switch_clear <= 1'b0;
     end else begin
-      irq <= |(irq_status & control[4:3]);
+      irq <= |(irq_status & control[4:3]) || (irq_sample_lost && irq_sample_lost_enable);
       max_switch_clear <= reg_write && reg_offset == REG_MAX_SWITCH_CYCLES;
     end
   end
diff -ruN a/rtl/sample_monitor.sv b/rtl/sample_monitor.sv
--- a/rtl/sample_monitor.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/sample_monitor.sv	2026-12-26 05:23:14.960488877 +0000
@@ -0,0 +1,34 @@
+// ============================================================================
+// sample_monitor.sv  Sample-clock loss monitor on the core clock
+// ============================================================================
+
+module sample_monitor (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic hold,
+  input  logic block_ready,
+  output logic sample_lost_set
+);
+
+  localparam logic [13:0] LOSS_CYCLES = 14'd8192;
+
+  logic [13:0] count;
+
+  // Cycles since the last block-ready event
+  // The count stops at 8,192 and never passes it, so its top bit alone marks
+  // saturation and no compare is needed.
+  assign sample_lost_set = count[13];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      count <= 14'd0;
+    end else if (hold || block_ready) begin
+      count <= 14'd0;
+    end else if (!sample_lost_set) begin
+      count <= count + 14'd1;
+    end
+  end
+
+  set_at_limit: assert property (@(posedge clk) disable iff (!rst_n) sample_lost_set == (count == LOSS_CYCLES));
+
+endmodule
