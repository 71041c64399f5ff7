--- a/rtl/pka_port.sv
+++ b/rtl/pka_port.sv
@@ -40,8 +40,10 @@
         .data_out (engine_running)
     );
 
-    // Synchronize the acknowledge, cleared while the engine is in reset
-    pka_sync u_ack_sync (
+    // Synchronize the acknowledge, cleared while the engine is in reset. It has one stage more than the interrupt,
+    // and regs_irq changes no later than regs_ack, so reg_irq has fallen by the edge at which reg_ack rises for a
+    // write that clears DONE or IRQ_EN.
+    pka_sync #(.STAGES(3)) u_ack_sync (
         .clk      (pclk),
         .rst_n    (rst_pclk_n),
         .clear    (!engine_running),
--- a/rtl/pka_regs.sv
+++ b/rtl/pka_regs.sv
@@ -76,7 +76,9 @@
     logic [31:0] sampled_wdata;
 
     logic        irq_en;
+    logic        irq_en_next;
     logic        done;
+    logic        done_next;
     logic        error;
     logic [3:0]  err_code;
     logic [2:0]  wsel;
@@ -272,6 +274,27 @@
         end
     end
 
+    // Next values of IRQ_EN and DONE. A run that ends wins over a write that clears DONE.
+    always_comb begin
+        if (accepted_write && is_ctrl) begin
+            irq_en_next = sampled_wdata[2];
+        end else begin
+            irq_en_next = irq_en;
+        end
+    end
+
+    always_comb begin
+        if (eng_done) begin
+            done_next = 1'b1;
+        end else if (start_accepted) begin
+            done_next = 1'b0;
+        end else if (accepted_write && is_status && sampled_wdata[1]) begin
+            done_next = 1'b0;
+        end else begin
+            done_next = done;
+        end
+    end
+
     // Update control and status bits
     always_ff @(posedge clk or negedge rst_clk_n) begin
         if (!rst_clk_n) begin
@@ -280,17 +303,8 @@
             error <= 1'b0;
             err_code <= ERR_NONE;
         end else begin
-            if (accepted_write && is_ctrl) begin
-                irq_en <= sampled_wdata[2];
-            end
-
-            if (eng_done) begin
-                done <= 1'b1;
-            end else if (start_accepted) begin
-                done <= 1'b0;
-            end else if (accepted_write && is_status && sampled_wdata[1]) begin
-                done <= 1'b0;
-            end
+            irq_en <= irq_en_next;
+            done <= done_next;
 
             if (executing && refused) begin
                 error <= 1'b1;
@@ -457,12 +471,13 @@
         end
     end
 
-    // Register the interrupt level
+    // Register the interrupt level. The next values of DONE and IRQ_EN make it fall on the edge that raises regs_ack
+    // for the write that clears one of them, and the present values keep its rise one cycle after them.
     always_ff @(posedge clk or negedge rst_clk_n) begin
         if (!rst_clk_n) begin
             regs_irq <= 1'b0;
         end else begin
-            regs_irq <= done && irq_en;
+            regs_irq <= done && irq_en && done_next && irq_en_next;
         end
     end
 
