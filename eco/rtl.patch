--- a/rtl/pka_sequencer.sv
+++ b/rtl/pka_sequencer.sv
@@ -86,7 +86,8 @@
         DRAIN,
         WAIT,
         PASS,
-        SUBTRACT
+        SUBTRACT,
+        SCRUB
     } state_t;
 
     typedef enum logic [2:0] {
@@ -189,6 +190,11 @@
     logic        capture;
     logic        subtract_read;
     logic        erasing;
+    logic        scrubbing;
+    logic        k_live;
+    logic        x_live;
+    logic        k_clear;
+    logic        x_clear;
     logic        window_active;
     logic        window_to_x;
     logic [7:0]  window_address;
@@ -367,11 +373,20 @@
         endcase
     end
 
+    // Find the words that the run leaves live
+    // The scrub after the subtraction overwrites every other K and X word with zero under the current mask, because
+    // a word that the last pass did not re-encode would read back XORed with two masks of its bank.
+    assign scrubbing = state == SCRUB;
+    assign k_live    = ~counter[7] & (counter[5:0] <= words);
+    assign x_live    = (counter[7:6] == 2'd0) ? (counter[5:0] <= 6'd32) : (counter[7] & (counter[5:0] <= words));
+    assign k_clear   = erasing | (scrubbing & ~k_live);
+    assign x_clear   = erasing | (scrubbing & ~x_live);
+
     // Drive the constant bank
     assign k_read          = (in_modulus) | (a_read & a_from_k) | k_pass_read | subtract_read | (window_read & ~window_to_x);
     assign k_reencode      = pass_active;
-    assign k_write         = k_pass_write | erasing | (window_write & ~window_to_x);
-    assign k_write_source  = erasing ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);
+    assign k_write         = k_pass_write | k_clear | (window_write & ~window_to_x);
+    assign k_write_source  = k_clear ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);
 
     always_comb begin
         if (in_modulus) begin
@@ -388,7 +403,7 @@
     end
 
     always_comb begin
-        if (erasing) begin
+        if (k_clear) begin
             k_write_address = counter[7:0];
         end else if (pass_active) begin
             k_write_address = pass_write_address;
@@ -441,8 +456,8 @@
     // Drive the staging bank
     assign x_read         = (in_stream & read_slot & b_from_x) | x_pass_read | (window_read & window_to_x);
     assign x_reencode     = pass_active;
-    assign x_write        = x_pass_write | erasing | (window_write & window_to_x);
-    assign x_write_source = erasing ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);
+    assign x_write        = x_pass_write | x_clear | (window_write & window_to_x);
+    assign x_write_source = x_clear ? SOURCE_ZERO : (pass_active ? SOURCE_OWN : SOURCE_CURRENT);
 
     always_comb begin
         if (in_stream) begin
@@ -455,7 +470,7 @@
     end
 
     always_comb begin
-        if (erasing) begin
+        if (x_clear) begin
             x_write_address = counter[7:0];
         end else if (pass_active) begin
             x_write_address = write_word;
@@ -622,7 +637,15 @@
                     SUBTRACT: begin
                         counter <= counter + 9'd1;
                         if (counter == subtract_last) begin
+                            state   <= SCRUB;
+                            counter <= 9'd0;
+                        end
+                    end
+                    SCRUB: begin
+                        counter <= counter + 9'd1;
+                        if (counter == 9'd255) begin
                             state    <= IDLE;
+                            counter  <= 9'd0;
                             eng_busy <= 1'b0;
                             eng_done <= 1'b1;
                         end
