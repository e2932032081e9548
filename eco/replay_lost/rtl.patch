diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv	2026-12-26 04:22:09.471259943 +0000
+++ b/rtl/ahb_regs.sv	2026-12-26 04:22:05.154723144 +0000
@@ -55,6 +55,7 @@
     localparam int STICKY_TIMING_LOST   = 1;
     localparam int STICKY_CMD_DROPPED   = 2;
     localparam int STICKY_METRIC_DROP   = 3;
+    localparam int STICKY_REPLAY_LOST   = 4;
 
     typedef enum logic [2:0] {
         DATA_IDLE,
@@ -97,11 +98,11 @@
     logic [3:0]  mu;
     logic [3:0]  kp;
     logic [3:0]  ki;
-    logic [3:0]  irq_enable;
+    logic [4:0]  irq_enable;
     logic [7:0]  tap_address;
     logic [31:0] tap_data;
-    logic [3:0]  sticky;
-    logic [3:0]  sticky_set;
+    logic [4:0]  sticky;
+    logic [4:0]  sticky_set;
     logic        config_dirty;
     logic        config_pending;
 
@@ -118,6 +119,8 @@
     logic        snapshot_valid;
     logic        snapshot_take;
     logic        request_fresh;
+    logic        replay_hold;
+    logic        replay_seen;
 
     // Decode the address phase
     assign transfer          = hsel & hready & htrans[1];
@@ -226,7 +229,7 @@
             mu          <= 4'd6;
             kp          <= 4'd6;
             ki          <= 4'd12;
-            irq_enable  <= 4'd0;
+            irq_enable  <= 5'd0;
             tap_address <= 8'd0;
         end else if (register_write) begin
             case (phase_index)
@@ -241,7 +244,7 @@
                     ki <= hwdata[11:8];
                 end
                 REG_IRQ_ENABLE: begin
-                    irq_enable <= hwdata[3:0];
+                    irq_enable <= hwdata[4:0];
                 end
                 REG_TAP_ADDR: begin
                     tap_address <= hwdata[7:0];
@@ -259,8 +262,8 @@
             REG_CTRL:           hrdata = {30'd0, control};
             REG_MU:             hrdata = {28'd0, mu};
             REG_LOOP_GAIN:      hrdata = {20'd0, ki, 4'd0, kp};
-            REG_STATUS:         hrdata = {20'd0, config_pending, !core_running, snapshot.record_full, snapshot.replay_busy, 4'd0, sticky};
-            REG_IRQ_ENABLE:     hrdata = {28'd0, irq_enable};
+            REG_STATUS:         hrdata = {20'd0, config_pending, !core_running, snapshot.record_full, snapshot.replay_busy, 3'd0, sticky};
+            REG_IRQ_ENABLE:     hrdata = {27'd0, irq_enable};
             REG_TAP_ADDR:       hrdata = {24'd0, tap_address};
             REG_TAP_DATA:       hrdata = tap_data;
             REG_FIFO_OVERFLOWS: hrdata = {24'd0, snapshot.fifo_overflows};
@@ -439,6 +442,7 @@
                 snapshot.metric_drops   <= status_data.metric_drops;
                 snapshot.error_power    <= status_data.error_power;
                 snapshot.timing_lost    <= status_data.timing_lost;
+                snapshot.replay_lost    <= status_data.replay_lost;
                 snapshot_valid          <= 1'b1;
                 if (request_fresh && !command_complete) begin
                     snapshot.replay_busy <= status_data.replay_busy;
@@ -451,23 +455,40 @@
         end
     end
 
+    // Keep the replay level seen before a core reset
+    // The snapshot clears with the core reset, so this copy resets only with
+    // the bus and lets a core reset during a replay mark it lost. A snapshot
+    // taken after the core reset began but before core_running falls holds
+    // the cleared answer (answered at 0), so the level is held from then on.
+    always_ff @(posedge hclk or negedge bus_rst_n) begin
+        if (!bus_rst_n) begin
+            replay_hold <= 1'b0;
+            replay_seen <= 1'b0;
+        end else begin
+            replay_hold <= core_running & (replay_hold | (snapshot_take & !status_data.answered));
+            replay_seen <= core_running & (replay_hold ? replay_seen : snapshot.replay_busy);
+        end
+    end
+
     // Set sticky bits on changed counts
     // The first snapshot after either reset only sets the reference.
     always_comb begin
-        sticky_set                       = 4'd0;
+        sticky_set                       = 5'd0;
         sticky_set[STICKY_FIFO_OVERFLOW] = snapshot_take & snapshot_valid & (status_data.fifo_overflows != snapshot.fifo_overflows);
         sticky_set[STICKY_TIMING_LOST]   = snapshot_take & snapshot_valid & (status_data.timing_lost != snapshot.timing_lost);
         sticky_set[STICKY_CMD_DROPPED]   = command_dropped;
         sticky_set[STICKY_METRIC_DROP]   = snapshot_take & snapshot_valid & (status_data.metric_drops != snapshot.metric_drops);
+        sticky_set[STICKY_REPLAY_LOST]   = (snapshot_take & snapshot_valid & status_data.answered & (status_data.replay_lost != snapshot.replay_lost))
+                                         | (replay_seen & !core_running);
     end
 
     always_ff @(posedge hclk or negedge bus_rst_n) begin
         if (!bus_rst_n) begin
-            sticky <= 4'd0;
+            sticky <= 5'd0;
             irq    <= 1'b0;
         end else begin
             if (register_write && phase_index == REG_STATUS) begin
-                sticky <= (sticky & ~hwdata[3:0]) | sticky_set;
+                sticky <= (sticky & ~hwdata[4:0]) | sticky_set;
             end else begin
                 sticky <= sticky | sticky_set;
             end
diff -ruN a/rtl/core_control.sv b/rtl/core_control.sv
--- a/rtl/core_control.sv	2026-12-26 04:22:09.471690049 +0000
+++ b/rtl/core_control.sv	2026-12-26 04:22:05.154091530 +0000
@@ -73,6 +73,9 @@
     logic [15:0] metric_drops;
     logic [3:0]  timing_lost;
     logic        rx_was_running;
+    logic        replay_loss;
+    logic        replay_lost;
+    logic        replay_active;
 
     // Clear the core side of each handshake while either domain is in reset
     sync_2ff #(.WIDTH(1)) u_bus_reset_sync (
@@ -143,6 +146,25 @@
         end
     end
 
+    // Flag replays that lost pairs
+    // A FIFO drop or an rx_fclk reset in any cycle of a replay marks it, and
+    // a marked replay flips replay_lost in the cycle after it ends. The
+    // replay is reported as running until then, so that no snapshot shows
+    // its end without its loss.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            replay_loss <= 1'b0;
+            replay_lost <= 1'b0;
+        end else begin
+            replay_loss <= replay_busy & (replay_loss | fifo_overflow | !rx_running);
+            if (replay_loss && !replay_busy) begin
+                replay_lost <= !replay_lost;
+            end
+        end
+    end
+
+    assign replay_active = replay_busy | replay_loss;
+
     // Answer status snapshots
     always_ff @(posedge clk or negedge handshake_rst_n) begin
         if (!handshake_rst_n) begin
@@ -160,8 +182,10 @@
             status_data.metric_drops   <= metric_drops;
             status_data.error_power    <= error_power;
             status_data.timing_lost    <= timing_lost;
-            status_data.replay_busy    <= replay_busy;
+            status_data.replay_busy    <= replay_active;
             status_data.record_full    <= record_full;
+            status_data.replay_lost    <= replay_lost;
+            status_data.answered       <= 1'b1;
         end
     end
 
@@ -247,7 +271,7 @@
         if (!rst_n) begin
             command_levels <= 2'b00;
         end else if (run_state == RUN_RESPOND) begin
-            command_levels <= {replay_busy, record_full};
+            command_levels <= {replay_active, record_full};
         end
     end
 
diff -ruN a/rtl/demod_pkg.sv b/rtl/demod_pkg.sv
--- a/rtl/demod_pkg.sv	2026-12-26 04:22:09.471981766 +0000
+++ b/rtl/demod_pkg.sv	2026-12-26 04:22:05.153518836 +0000
@@ -36,6 +36,8 @@
 
     // Status snapshot
     typedef struct packed {
+        logic        answered;
+        logic        replay_lost;
         logic [7:0]  fifo_overflows;
         logic [15:0] metric_drops;
         logic [25:0] error_power;
