--- a/tb/pka_tb.sv
+++ b/tb/pka_tb.sv
@@ -2494,7 +2494,7 @@
 
     // clk edges from the count at the pclk edge that takes a request to the edge that raises regs_irq
     // A write executes on edge 4, so IRQ_EN rises there and regs_irq on edge 5. A run's scrub ends on edge M + 260,
-    // as the ABORT landings at the end of the scrub show, DONE rises on the next and regs_irq on the one after.
+    // as the ABORT landings at the end of the scrub show. DONE rises on that edge and regs_irq two edges later.
     localparam longint ENABLE_RISE_SPAN = 5;
     localparam longint RUN_RISE_SPAN = SCRUB_CYCLES + 6;
     localparam real SLOW_CLK_PERIOD = 9.1;
@@ -2917,9 +2917,10 @@
     endfunction
 
     // W1C of DONE landing near the end of a run, to the clk cycle
-    // Counted like ABORT at the end of the scrub, a write taken M + 257 clk edges after START executes in the cycle in
-    // which the run sets DONE, and the run wins. One taken earlier finds DONE low, and one taken later clears it.
-    localparam longint SAME_CYCLE_SPAN = SCRUB_CYCLES + 1;
+    // Counted like ABORT at the end of the scrub, a write taken M + 256 clk edges after START executes at the edge at
+    // which BUSY falls and the run sets DONE, and the run wins. One taken earlier finds DONE low, and one taken later
+    // clears it.
+    localparam longint SAME_CYCLE_SPAN = SCRUB_CYCLES;
     int same_cycle_hits = 0;
     int run_end_points = 0;
 
@@ -3240,6 +3241,192 @@
         progress($sformatf("%0d clearing writes, %0d keeping accesses and %0d rises checked", irq_clearing_checks, irq_keeping_checks, rise_checks));
     endtask
 
+    // Accesses at the end of a run, to the clk edge
+
+    // F is the clk edge at which BUSY falls. The model counts from the edge that executes START to F, and START and
+    // every other access execute as many clk edges after the pclk edges that take them, so an access taken
+    // M + 256 + k edges after START executes at F + k.
+    localparam int END_CHOICES = 3;
+    int end_accesses = 0;
+    int end_landed = 0;
+    longint end_model_cycles;
+
+    function automatic string edge_name(input longint offset);
+        if (offset == 0) begin
+            return "F";
+        end else if (offset > 0) begin
+            return $sformatf("F+%0d", offset);
+        end
+        return $sformatf("F-%0d", -offset);
+    endfunction
+
+    // Delay clk so that a pclk edge takes a request a fraction into the clk cycle in which clk_cycles reads count
+    // At commensurate periods, such as 20 and 6 ns, no two pclk edges may lie the wanted number of clk edges apart.
+    // One high phase of clk is then lengthened by less than a pclk period, which moves every later clk edge against
+    // pclk and only slows the engine. The task is called at a rising pclk edge.
+    task automatic stretch_clk(input longint count, input real fraction, input string what);
+        real period;
+        real aim;
+        longint gap_ps;
+        longint period_ps;
+        longint stretch_ps;
+        period = clk_period;
+        aim = last_clk_time + real'(count - clk_cycles) * period + fraction * period;
+        gap_ps = longint'($floor((aim - $realtime) * 1000.0 + 0.5));
+        period_ps = longint'($floor(pclk_period * 1000.0 + 0.5));
+        stretch_ps = (period_ps - gap_ps % period_ps) % period_ps;
+        progress($sformatf("%s, so clk is stretched by %0.3f ns", what, real'(stretch_ps) / 1000.0));
+
+        // Change the period inside a low phase and restore it inside the high phase that it lengthens
+        @(negedge clk);
+        #(period / 4.0);
+        clk_period = period + 2.0 * real'(stretch_ps) / 1000.0;
+        @(posedge clk);
+        #(period / 4.0);
+        clk_period = period;
+        @(posedge clk);
+    endtask
+
+    // Run case 0 and read STATUS, or write DONE to it, at F + offset
+    task automatic end_access(input logic clear, input longint offset, input int choice);
+        string at;
+        string name;
+        logic [31:0] status;
+        logic [31:0] expected;
+        longint span;
+        longint start_taken;
+        longint landed;
+        real phase;
+        logic kept;
+        int delay;
+        int ups;
+        int start_misses;
+        at = edge_name(offset);
+        name = $sformatf("%s at %s", clear ? "DONE write" : "STATUS read", at);
+        span = end_model_cycles + SCRUB_CYCLES + offset;
+        kept = (offset <= 0);
+        start_misses = misses;
+        write_operand(0, OP_R2);
+        write_operand(0, OP_X);
+        write_reg(STATUS, DONE | ERROR);
+
+        // Start at a pclk edge from which the access can be aimed
+        repeat (8) @(posedge pclk);
+        delay = nth_start_delay(span, choice);
+        if (delay < 0) begin
+            delay = nth_start_delay(span, 0);
+        end
+        if (delay > 0) begin
+            repeat (delay) @(posedge pclk);
+        end
+        ups = irq_ups;
+        write_reg(CTRL, START | IRQ_EN);
+        start_taken = request_cycle;
+        expect_no_error($sformatf("run_end: START before the %s", name));
+        if (delay < 0) begin
+            @(posedge pclk);
+            stretch_clk(start_taken + span, real'(2 * choice + 1) / real'(2 * END_CHOICES),
+                        $sformatf("no two pclk edges lie %0d clk edges apart at these periods", span));
+        end
+
+        // Issue the access two pclk periods ahead of the edge that must take it
+        do begin
+            @(posedge pclk);
+        end while (clk_cycles_after(2) - start_taken < span);
+        if (clear) begin
+            write_reg(STATUS, DONE);
+        end else begin
+            read_status(status);
+        end
+        landed = request_cycle - start_taken;
+        phase = take_phase;
+        end_accesses++;
+        if (landed != span) begin
+            miss($sformatf("run_end: %s, phase choice %0d, taken %0d clk edges after START, aimed at %0d",
+                           name, choice, landed, span));
+        end else begin
+            end_landed++;
+            phases_seen[phase_bin(phase)] = 1'b1;
+        end
+
+        // Check the read value, or DONE after the write
+        repeat (8) @(negedge pclk);
+        if (landed == span && !clear) begin
+            expected = kept ? (BUSY | READY) : (DONE | READY);
+            if (status !== expected) begin
+                miss($sformatf("run_end: STATUS read at %s returned %08x, expected %08x", at, status, expected));
+            end
+        end else if (landed == span) begin
+            read_status(status);
+            if (status[1] !== kept || status[0]) begin
+                miss($sformatf("run_end: DONE write at %s left STATUS %08x, expected DONE %0d and BUSY low",
+                               at, status, kept));
+            end
+        end
+
+        // Check the interrupt rose as in release 1.4, or never rose after a write that cleared DONE
+        if (landed == span && clear && !kept) begin
+            if (reg_irq !== 1'b0 || irq_ups != ups) begin
+                miss($sformatf("run_end: DONE write at %s: reg_irq is %b and rose %0d times, expected no rise",
+                               at, reg_irq, irq_ups - ups));
+            end
+        end else if (landed == span) begin
+            if (reg_irq !== 1'b1 || irq_ups - ups != 1) begin
+                miss($sformatf("run_end: %s: reg_irq is %b and rose %0d times, expected one rise for the run",
+                               name, reg_irq, irq_ups - ups));
+            end else begin
+                check_rise({"run_end: ", name}, start_taken + end_model_cycles + RUN_RISE_SPAN);
+            end
+        end
+
+        // Clear DONE, with the interrupt falling as in release 1.4
+        if (reg_irq === 1'b1) begin
+            irq_clearing({"run_end: ", name, ", then W1C of DONE"}, STATUS, DONE, -1);
+        end else begin
+            write_reg(STATUS, DONE | ERROR);
+        end
+        if (misses == start_misses) begin
+            progress($sformatf("%s, phase choice %0d: taken %0d clk edges after START, %0.3f ns after a clk edge, ok",
+                               name, choice, landed, phase));
+        end
+    endtask
+
+    // STATUS reads and DONE writes at the clk edges around the fall of BUSY
+    task automatic test_run_end();
+        int reached;
+        wait_ready("after reset");
+        load_case(0);
+        irq_verbose = 1'b0;
+        phases_seen = '0;
+
+        // Take case 0's model cycles from +model_cycles if given
+        // The vector file counts cycles at four lanes, so a build with other lanes must give its own count.
+        if ($value$plusargs("model_cycles=%d", end_model_cycles)) begin
+            progress($sformatf("case 0 takes %0d model cycles, from +model_cycles", end_model_cycles));
+            if (end_model_cycles <= 0) begin
+                miss($sformatf("run_end: +model_cycles gives %0d cycles", end_model_cycles));
+                return;
+            end
+        end else begin
+            end_model_cycles = case_model_cycles(0);
+            progress($sformatf("case 0 takes %0d model cycles, from the vector file", end_model_cycles));
+        end
+        progress($sformatf("case 0 runs %0d clk edges from the edge that executes START to F, where BUSY falls",
+                           end_model_cycles + SCRUB_CYCLES));
+        for (int choice = 0; choice < END_CHOICES; choice++) begin
+            for (int offset = -1; offset <= 2; offset++) begin
+                end_access(1'b0, longint'(offset), choice);
+                end_access(1'b1, longint'(offset), choice);
+            end
+        end
+        reached = 0;
+        for (int k = 0; k < PHASES; k++) begin
+            reached += int'(phases_seen[k]);
+        end
+        progress($sformatf("%0d of %0d accesses taken at their edge, from %0d phase bins of pclk against clk",
+                           end_landed, end_accesses, reached));
+    endtask
+
     // Main sequence
 
     initial begin
@@ -3276,8 +3463,13 @@
             "reset_engine": test_reset(RESET_ENGINE);
             "reset_port": test_reset(RESET_PORT);
             "reset_both": test_reset(RESET_BOTH);
-            "erase": test_erase();
+            "erase": begin
+                test_erase();
+                initial_reset();
+                test_run_end();
+            end
             "irq": test_irq();
+            "run_end": test_run_end();
             default: miss($sformatf("unknown test %s", test_name));
         endcase
 
