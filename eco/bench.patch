--- a/tb/pka_tb.sv
+++ b/tb/pka_tb.sv
@@ -54,6 +54,10 @@
     localparam int EXPLEN_MAX = 2112;
     localparam int WINDEX_MAX = 65;
 
+    // Release 1.2 ends every run with a 256-cycle scrub, so its runs are 256 cycles longer than the vector file's
+    // release 1.1 counts.
+    localparam longint SCRUB_CYCLES = 256;
+
     // Minimum reset lengths in cycles of pclk and clk
     localparam int RST_N_MIN_PCLK = 4;
     localparam int RST_N_MIN_CLK = 11;
@@ -709,6 +713,55 @@
         end
     endtask
 
+    // Window after a run
+
+    logic        scrub_checking = 1'b0;
+    logic [31:0] after_run [6][0:WINDEX_MAX];
+
+    // Plan the window that a completed run of a case leaves
+    task automatic plan_after_run(input int index);
+        int top;
+        top = 2 * case_words(index) + 1;
+        for (int j = 0; j <= WINDEX_MAX; j++) begin
+            after_run[OP_M][j] = (j <= top) ? case_word(index, OP_M, j) : 32'd0;
+            after_run[OP_MTILDE][j] = (j <= top) ? case_word(index, OP_MTILDE, j) : 32'd0;
+            after_run[OP_R2][j] = 32'd0;
+            after_run[OP_E][j] = case_word(index, OP_E, j);
+            after_run[OP_X][j] = 32'd0;
+            after_run[OP_RESULT][j] = (j < top - 1) ? case_word(index, OP_RESULT, j) : 32'd0;
+        end
+    endtask
+
+    // Read every window word of the six operands and compare with the plan
+    task automatic expect_after_run(input string what);
+        logic [31:0] data;
+        int wrong;
+        int total;
+        total = 0;
+        for (int operand = OP_M; operand <= OP_RESULT; operand++) begin
+            write_reg(WSEL, operand);
+            wrong = 0;
+            for (int j = 0; j <= WINDEX_MAX; j++) begin
+                read_reg(WDATA, data);
+                if (data !== after_run[operand][j]) begin
+                    if (wrong == 0) begin
+                        miss($sformatf("%s: after DONE operand %0d word %0d reads %08x, expected %08x", what, operand, j, data, after_run[operand][j]));
+                    end
+                    wrong++;
+                end
+            end
+            if (wrong > 1) begin
+                $display("%s: after DONE operand %0d reads wrong in %0d of %0d words", what, operand, wrong, WINDEX_MAX + 1);
+            end
+            expect_reg(WINDEX, WINDEX_MAX + 1, $sformatf("%s: WINDEX after reading operand %0d", what, operand));
+            total += wrong;
+        end
+        expect_no_error(what);
+        if (total == 0) begin
+            progress($sformatf("%s: all %0d window words read as planned after DONE", what, 6 * (WINDEX_MAX + 1)));
+        end
+    endtask
+
     // Load, run and check one case
     task automatic run_case(input int index, input int reloaded);
         string what;
@@ -726,10 +779,126 @@
         expect_status(DONE | READY, $sformatf("%s done", what));
         check_result(index, what, wrong);
         check_model_cycles(index, what);
+        if (scrub_checking) begin
+            plan_after_run(index);
+            expect_after_run(what);
+        end
         clear_done(what);
         $display("%s %s cycles=%0d rng_words=%0d", what, verdict(wrong), run_cycles, run_rng_words);
     endtask
 
+    // Read words that the run never wrote, before and after a run of case 2
+    // Release 1.1 returns such a word XORed with two masks once the run has re-encoded its bank.
+    task automatic check_unwritten_words();
+        string what;
+        logic done;
+        int wrong;
+        what = "case 2 w=4 explen=24 over unwritten words";
+        write_reg(WSEL, OP_M);
+        write_reg(WINDEX, 32'd12);
+        expect_reg(WDATA, 32'd0, "M word 12 at WINDEX 12 before any write");
+        load_case(2);
+        start_run(what);
+        wait_done(run_limit(case_words(2), case_explen(2)), what, done);
+        if (!done) begin
+            return;
+        end
+        expect_status(DONE | READY, $sformatf("%s done", what));
+        check_result(2, what, wrong);
+        check_model_cycles(2, what);
+
+        // Read from WINDEX 12 four times, then x word 20
+        write_reg(WSEL, OP_M);
+        write_reg(WINDEX, 32'd12);
+        for (int k = 0; k < 4; k++) begin
+            expect_reg(WDATA, 32'd0, $sformatf("%s: M word %0d, read %0d of 4 from WINDEX 12 after DONE", what, 12 + k, k + 1));
+        end
+        write_reg(WSEL, OP_X);
+        write_reg(WINDEX, 32'd20);
+        expect_reg(WDATA, 32'd0, $sformatf("%s: x word 20 after DONE", what));
+        clear_done(what);
+        $display("%s %s cycles=%0d", what, verdict(wrong), run_cycles);
+    endtask
+
+    // Fill the words above the live range and E words 64 and 65, run, and check both sides of the range edge
+    task automatic run_over_high_words(input int index);
+        string what;
+        logic [31:0] data;
+        logic [31:0] written [5][0:WINDEX_MAX];
+        logic done;
+        int wrong;
+        int top;
+        top = 2 * case_words(index) + 1;
+        what = $sformatf("case %0d w=%0d explen=%0d over words above %0d", index, case_words(index), case_explen(index), top);
+        load_case(index);
+
+        // Fill above the live range
+        for (int operand = OP_M; operand <= OP_X; operand++) begin
+            if (operand != OP_E && top < WINDEX_MAX) begin
+                write_reg(WSEL, operand);
+                write_reg(WINDEX, top + 1);
+                for (int j = top + 1; j <= WINDEX_MAX; j++) begin
+                    written[operand][j] = traffic_random() | 32'h0000_0001;
+                    write_reg(WDATA, written[operand][j]);
+                end
+            end
+        end
+        write_reg(WSEL, OP_E);
+        write_reg(WINDEX, WINDEX_MAX - 1);
+        for (int j = WINDEX_MAX - 1; j <= WINDEX_MAX; j++) begin
+            written[OP_E][j] = traffic_random() | 32'h0000_0001;
+            write_reg(WDATA, written[OP_E][j]);
+        end
+
+        // Check the fill reads back, so that a zero after the run comes from the scrub
+        for (int operand = OP_M; operand <= OP_X; operand++) begin
+            if (operand == OP_E || top < WINDEX_MAX) begin
+                write_reg(WSEL, operand);
+                write_reg(WINDEX, (operand == OP_E) ? WINDEX_MAX - 1 : top + 1);
+                for (int j = (operand == OP_E) ? WINDEX_MAX - 1 : top + 1; j <= WINDEX_MAX; j++) begin
+                    read_reg(WDATA, data);
+                    if (data !== written[operand][j]) begin
+                        miss($sformatf("%s: before the run operand %0d word %0d reads %08x, written %08x", what, operand, j, data, written[operand][j]));
+                    end
+                end
+            end
+        end
+        expect_no_error(what);
+
+        start_run(what);
+        wait_done(run_limit(case_words(index), case_explen(index)), what, done);
+        if (!done) begin
+            return;
+        end
+        expect_status(DONE | READY, $sformatf("%s done", what));
+        check_result(index, what, wrong);
+        check_model_cycles(index, what);
+
+        // Check words 2w and 2w+1 are kept and word 2w+2 reads 0
+        for (int operand = OP_M; operand <= OP_X; operand++) begin
+            if (operand != OP_E) begin
+                write_reg(WSEL, operand);
+                write_reg(WINDEX, top - 1);
+                for (int j = top - 1; j <= top + 1 && j <= WINDEX_MAX; j++) begin
+                    data = (operand <= OP_MTILDE && j <= top) ? case_word(index, operand, j) : 32'd0;
+                    expect_reg(WDATA, data, $sformatf("%s: operand %0d word %0d after DONE", what, operand, j));
+                end
+            end
+        end
+        write_reg(WSEL, OP_E);
+        write_reg(WINDEX, WINDEX_MAX - 1);
+        expect_reg(WDATA, written[OP_E][WINDEX_MAX - 1], $sformatf("%s: E word %0d after DONE", what, WINDEX_MAX - 1));
+        expect_reg(WDATA, written[OP_E][WINDEX_MAX], $sformatf("%s: E word %0d after DONE", what, WINDEX_MAX));
+
+        // Check the whole window
+        plan_after_run(index);
+        after_run[OP_E][WINDEX_MAX - 1] = written[OP_E][WINDEX_MAX - 1];
+        after_run[OP_E][WINDEX_MAX] = written[OP_E][WINDEX_MAX];
+        expect_after_run(what);
+        clear_done(what);
+        $display("%s %s cycles=%0d", what, verdict(wrong), run_cycles);
+    endtask
+
     // Bounds of the port count against the model's count
     //
     // The model counts from the clk edge that accepts START to the edge at which BUSY falls. The bench counts from
@@ -756,6 +925,7 @@
             miss($sformatf("%s: the vector file gives no cycle count", what));
             return;
         end
+        model += SCRUB_CYCLES;
         low = model + port_offset_low();
         high = model + port_offset_high();
 
@@ -936,11 +1106,12 @@
         longint longest;
         wait_ready("after reset");
         rng_mode = RNG_GAPS;
+        scrub_checking = 1'b1;
         longest = 0;
         for (int i = 0; i < 6; i++) begin
             run_case(list[i], 0);
-            if (run_cycles - case_model_cycles(list[i]) > longest) begin
-                longest = run_cycles - case_model_cycles(list[i]);
+            if (run_cycles - (case_model_cycles(list[i]) + SCRUB_CYCLES) > longest) begin
+                longest = run_cycles - (case_model_cycles(list[i]) + SCRUB_CYCLES);
             end
         end
         if (longest <= port_offset_high()) begin
@@ -953,6 +1124,8 @@
     task automatic test_sweep();
         wait_ready("after reset");
         for (int index = 11; index <= 39; index++) begin
+            // Read the whole window after the runs of even w only, to keep the twelve runs inside their time budget
+            scrub_checking = (index % 2 == 1);
             run_case(index, 0);
         end
     endtask
@@ -1382,6 +1555,35 @@
         expect_error(ERR_STALE, "START after ABORT of a run");
         load_case(index);
         run_case(index, 1);
+
+        // Run back to back with only R^2 and x rewritten
+        progress("run back to back with only R^2 and x rewritten, checking the window after each run");
+        scrub_checking = 1'b1;
+        run_case(0, 0);
+        for (int k = 0; k < 2; k++) begin
+            write_operand(0, OP_R2);
+            write_operand(0, OP_X);
+            run_case(0, 1);
+        end
+
+        // Run w=32 after w=4, then w=4 after w=32
+        progress("run w=32 after w=4, then w=4 after w=32");
+        run_case(6, 0);
+        write_operand(6, OP_R2);
+        write_operand(6, OP_X);
+        run_case(6, 1);
+        load_case(0);
+        write_reg(WSEL, OP_M);
+        write_reg(WINDEX, 32'd10);
+        expect_reg(WDATA, case_word(6, OP_M, 10), "M word 10 of the w=32 case before the w=4 run");
+        run_case(0, 1);
+        scrub_checking = 1'b0;
+
+        // Fill words above the live range before a run
+        progress("fill words above the live range before a run");
+        run_over_high_words(0);
+        run_over_high_words(3);
+        run_over_high_words(38);
     endtask
 
     // Starve the random port in mid-run, abort and recover
@@ -1567,12 +1769,160 @@
         run_case(next_index, 0);
     endtask
 
+    // Abort a run in cycle scrub_cycle of its scrub, then check the erase and a following run
+    // The ABORT write is posted ABORT_LEAD cycles ahead of its target, counted from the START acknowledge and the
+    // vector file's run length. With 14 the abort lands within a cycle of the target, since one aimed at scrub cycle
+    // 256 is the first to find the run done.
+    localparam longint ABORT_LEAD = 14;
+    task automatic abort_in_scrub(input int index, input int scrub_cycle);
+        string what;
+        logic [31:0] status;
+        longint abort_at;
+        int irqs;
+        what = $sformatf("ABORT of case %0d in scrub cycle %0d", index, scrub_cycle);
+        progress(what);
+        load_case(index);
+        start_run(what);
+        irqs = irq_rises;
+        abort_at = start_cycle + case_model_cycles(index) + longint'(scrub_cycle) - ABORT_LEAD;
+        wait (clk_cycles >= abort_at);
+        write_reg(CTRL, ABORT | IRQ_EN);
+        read_status(status);
+        if (status[0] || status[1] || status[4] || !status[2] || status[11:8] != ERR_ABORTED) begin
+            miss($sformatf("%s: STATUS %08x, expected ERROR code 4 with BUSY, DONE and READY low", what, status));
+        end
+        write_reg(STATUS, ERROR);
+        wait_ready(what);
+        if (irq_rises != irqs) begin
+            miss($sformatf("%s: reg_irq rose for a run aborted in its scrub", what));
+        end
+        expect_erased($sformatf("window after %s", what));
+
+        // Run the case again and check the window after it
+        scrub_checking = 1'b1;
+        run_case(index, 0);
+        scrub_checking = 1'b0;
+    endtask
+
+    // Abort at the end of the scrub, to the clk cycle
+    // START and ABORT are both taken by pka_port at a pclk edge and cross into clk by the same path, so the ABORT
+    // acts as many clk edges after START as the edges that take the two requests lie apart. The model counts from the
+    // edge that accepts START to the edge at which BUSY falls, so an ABORT taken M + 255 clk edges after START is in
+    // the scrub's last cycle, and one taken M + 256 edges after finds the run ended and DONE set.
+    real    last_clk_time = 0.0;
+    longint request_cycle = 0;
+    logic   request_seen = 1'b0;
+
+    always @(posedge clk) begin
+        last_clk_time = $realtime;
+    end
+
+    // Note clk_cycles at the pclk edge that takes each request
+    always @(posedge pclk) begin
+        if (reg_req === 1'b1 && !request_seen) begin
+            request_cycle = clk_cycles;
+        end
+        request_seen = (reg_req === 1'b1);
+    end
+
+    // clk_cycles as it will read at a pclk edge some periods after this one
+    function automatic longint clk_cycles_after(input int periods);
+        return clk_cycles + longint'($floor(($realtime + real'(periods) * pclk_period - last_clk_time) / clk_period));
+    endfunction
+
+    // Find how many pclk periods to wait before START so that a later pclk edge can take the ABORT span clk edges
+    // after it. A request written just after a pclk edge is taken at the second edge from there. The pclk edges
+    // repeat their phase against clk every 73 periods at 20 and 7.3 ns, and for some spans only a few of those
+    // phases reach the exact count, so all of them are tried.
+    localparam int PHASES = 73;
+    function automatic int start_delay(input longint span);
+        longint start_taken;
+        int first;
+        first = int'($floor(real'(span) * clk_period / pclk_period)) - 2;
+        for (int delay = 0; delay < PHASES; delay++) begin
+            start_taken = clk_cycles_after(delay + 2);
+            for (int periods = first; periods <= first + 4; periods++) begin
+                if (clk_cycles_after(delay + 2 + periods) - start_taken == span) begin
+                    return delay;
+                end
+            end
+        end
+        return -1;
+    endfunction
+
+    // Abort a run in scrub cycle 255, or in the cycle after the scrub for 256, then check the erase and a next run
+    task automatic abort_at_scrub_end(input int index, input int scrub_cycle);
+        string what;
+        logic [31:0] status;
+        longint span;
+        longint start_taken;
+        logic ended;
+        int delay;
+        int irqs;
+        ended = (scrub_cycle > 255);
+        if (ended) begin
+            what = $sformatf("ABORT of case %0d in the cycle after its scrub", index);
+        end else begin
+            what = $sformatf("ABORT of case %0d in scrub cycle %0d", index, scrub_cycle);
+        end
+        progress(what);
+        load_case(index);
+        write_reg(STATUS, DONE | ERROR);
+        span = case_model_cycles(index) + longint'(scrub_cycle);
+
+        // Start at a pclk edge from which the ABORT can be aimed, with the port idle
+        repeat (8) @(posedge pclk);
+        delay = start_delay(span);
+        if (delay < 0) begin
+            miss($sformatf("%s: no phase of pclk lets the ABORT land %0d clk cycles after START", what, span));
+            return;
+        end
+        repeat (delay) @(posedge pclk);
+        irqs = irq_rises;
+        write_reg(CTRL, START | IRQ_EN);
+        start_taken = request_cycle;
+        expect_no_error(what);
+
+        // Write ABORT two pclk periods ahead of the edge that must take it
+        do begin
+            @(posedge pclk);
+        end while (clk_cycles_after(2) - start_taken < span);
+        write_reg(CTRL, ABORT | IRQ_EN);
+        if (request_cycle - start_taken != span) begin
+            miss($sformatf("%s: ABORT taken %0d clk cycles after START, aimed at %0d", what, request_cycle - start_taken, span));
+        end
+
+        // Check STATUS, the interrupt and the erase
+        read_status(status);
+        if (status[0] || status[1] !== ended || status[4] || !status[2] || status[11:8] != ERR_ABORTED) begin
+            miss($sformatf("%s: STATUS %08x, expected ERROR code 4 with DONE %0d and BUSY and READY low", what, status, ended));
+        end
+        write_reg(STATUS, DONE | ERROR);
+        wait_ready(what);
+        if (irq_rises - irqs != int'(ended)) begin
+            miss($sformatf("%s: reg_irq rose %0d times, expected %0d", what, irq_rises - irqs, ended));
+        end
+        if (reg_irq !== 1'b0) begin
+            miss($sformatf("%s: reg_irq high after DONE and ERROR were cleared", what));
+        end
+        expect_erased($sformatf("window after %s", what));
+
+        // Run the case again and check the window after it
+        scrub_checking = 1'b1;
+        run_case(index, 0);
+        scrub_checking = 1'b0;
+    endtask
+
     // Read operands that were never rewritten after rst_n, an abort in a run and an abort while idle
     task automatic test_erase();
         logic [31:0] status;
         int wrong;
         wait_ready("after reset");
 
+        // Read unwritten words before and after a first run
+        progress("unwritten words before and after a run");
+        check_unwritten_words();
+
         // Leave a result and stale words everywhere, then pulse rst_n
         progress("rst_n at its minimum length");
         run_case(2, 0);
@@ -1633,6 +1983,15 @@
 
         // Check the engine still runs after the erases
         run_case(2, 0);
+
+        // Abort in the scrub near its start, middle and end
+        abort_in_scrub(0, 16);
+        abort_in_scrub(0, 128);
+        abort_in_scrub(0, 240);
+
+        // Abort in the scrub's last cycle, then in the cycle after it, where the run has ended
+        abort_at_scrub_end(0, 255);
+        abort_at_scrub_end(0, 256);
     endtask
 
     // Reset sweeps
