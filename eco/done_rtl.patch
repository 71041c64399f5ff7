--- a/rtl/pka.sv
+++ b/rtl/pka.sv
@@ -49,6 +49,7 @@
     logic [63:0] win_wdata;
     logic        eng_busy;
     logic        eng_done;
+    logic        eng_end;
     logic        eng_ready;
     logic        eng_rng_wait;
     logic        win_ack;
@@ -218,6 +219,7 @@
         .win_wdata    (win_wdata),
         .eng_busy     (eng_busy),
         .eng_done     (eng_done),
+        .eng_end      (eng_end),
         .eng_ready    (eng_ready),
         .eng_rng_wait (eng_rng_wait),
         .win_ack      (win_ack),
@@ -247,6 +249,7 @@
         .win_word            (win_word),
         .eng_busy            (eng_busy),
         .eng_done            (eng_done),
+        .eng_end             (eng_end),
         .eng_ready           (eng_ready),
         .eng_rng_wait        (eng_rng_wait),
         .win_ack             (win_ack),
--- a/rtl/pka_regs.sv
+++ b/rtl/pka_regs.sv
@@ -24,6 +24,7 @@
     output logic [63:0] win_wdata,
     input  logic        eng_busy,
     input  logic        eng_done,
+    input  logic        eng_end,
     input  logic        eng_ready,
     input  logic        eng_rng_wait,
     input  logic        win_ack,
@@ -284,7 +285,7 @@
     end
 
     always_comb begin
-        if (eng_done) begin
+        if (eng_end) begin
             done_next = 1'b1;
         end else if (start_accepted) begin
             done_next = 1'b0;
@@ -472,12 +473,13 @@
     end
 
     // Register the interrupt level. The next values of DONE and IRQ_EN make it fall on the edge that raises regs_ack
-    // for the write that clears one of them, and the present values keep its rise one cycle after them.
+    // for the write that clears one of them, and the present values keep its rise one cycle after them. A run sets DONE
+    // on the edge at which eng_busy falls, and eng_done holds the rise to the edge after the next, as in release 1.4.
     always_ff @(posedge clk or negedge rst_clk_n) begin
         if (!rst_clk_n) begin
             regs_irq <= 1'b0;
         end else begin
-            regs_irq <= done && irq_en && done_next && irq_en_next;
+            regs_irq <= done && irq_en && done_next && irq_en_next && !eng_done;
         end
     end
 
--- a/rtl/pka_sequencer.sv
+++ b/rtl/pka_sequencer.sv
@@ -16,6 +16,7 @@
     input  logic [5:0]  win_word,
     output logic        eng_busy,
     output logic        eng_done,
+    output logic        eng_end,
     output logic        eng_ready,
     output logic        eng_rng_wait,
     output logic        win_ack,
@@ -522,6 +523,10 @@
     assign n_odd       = ~cycle_last[0];
     assign digits_last = {words, 2'b01};
 
+    // End the run at the scrub's last edge unless an abort arrives with it, so that pka_regs sets DONE on the edge at
+    // which eng_busy falls. eng_done pulses in the cycle after that edge.
+    assign eng_end = scrubbing & (counter == 9'd255) & ~eng_abort;
+
     // Step through the run
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
