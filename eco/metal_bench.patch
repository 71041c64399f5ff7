--- a/tb/pka_tb.sv
+++ b/tb/pka_tb.sv
@@ -318,6 +318,8 @@
             "sizes": limit_us = 48000.0;
             "sweep": limit_us = 8000.0;
             "workload": limit_us = 6000.0;
+            "port": limit_us = 24000.0;
+            "irq": limit_us = 20000.0;
             default: limit_us = 4000.0;
         endcase
         #(limit_us * 1000.0);
@@ -2488,6 +2490,756 @@
         $display("%s sweep: %0d points", reset_name(kind), points);
     endtask
 
+    // Interrupt against the acknowledge of the write that clears it
+
+    // clk edges from the count at the pclk edge that takes a request to the edge that raises regs_irq
+    // A write executes on edge 4, so IRQ_EN rises there and regs_irq on edge 5. A run's scrub ends on edge M + 260,
+    // as the ABORT landings at the end of the scrub show, DONE rises on the next and regs_irq on the one after.
+    localparam longint ENABLE_RISE_SPAN = 5;
+    localparam longint RUN_RISE_SPAN = SCRUB_CYCLES + 6;
+    localparam real SLOW_CLK_PERIOD = 9.1;
+
+    // Count pclk edges and note clk_cycles at each, read only at the falling edge
+    longint pclk_count = 0;
+    longint edge_cycles [0:63];
+    always @(posedge pclk) begin
+        pclk_count = pclk_count + 1;
+        edge_cycles[pclk_count % 64] = clk_cycles;
+    end
+
+    // Port levels after each pclk edge, sampled at the falling edge
+    logic   sampled_ack = 1'b0;
+    logic   sampled_irq = 1'b0;
+    logic   sampled_request = 1'b0;
+    longint take_edge = 0;
+    real    take_phase = 0.0;
+    longint acknowledge_edge = 0;
+    logic   irq_at_acknowledge = 1'b0;
+    logic   irq_before_acknowledge = 1'b0;
+    longint irq_fall_edge = 0;
+    longint irq_up_edge = 0;
+    int     irq_ups = 0;
+    int     irq_dips = 0;
+    logic   irq_at_release = 1'b0;
+    logic   irq_verbose = 1'b1;
+    logic [31:0] data_sink;
+
+    always @(negedge pclk) begin
+        real phase;
+        longint phase_ps;
+        if (reg_req === 1'b1 && sampled_request !== 1'b1) begin
+            // A request raised after the last edge is taken at the next one
+            take_edge = pclk_count + 1;
+            phase = $realtime + pclk_period / 2.0 - last_clk_time;
+            phase_ps = longint'($floor(phase * 1000.0 + 0.5)) % longint'($floor(clk_period * 1000.0 + 0.5));
+            take_phase = real'(phase_ps) / 1000.0;
+        end
+        if (reg_ack === 1'b1 && sampled_ack !== 1'b1) begin
+            acknowledge_edge = pclk_count;
+            irq_at_acknowledge = reg_irq;
+            irq_before_acknowledge = sampled_irq;
+        end
+        if (reg_irq !== 1'b1 && sampled_irq === 1'b1) begin
+            irq_fall_edge = pclk_count;
+        end
+        if (reg_irq === 1'b1 && sampled_irq !== 1'b1) begin
+            irq_up_edge = pclk_count;
+            irq_ups++;
+        end
+        sampled_request = reg_req;
+        sampled_ack = reg_ack;
+        sampled_irq = reg_irq;
+    end
+
+    // Count every fall, a reset's included
+    always @(negedge reg_irq) begin
+        irq_dips++;
+    end
+
+    always @(posedge reset_released) begin
+        irq_at_release = reg_irq;
+    end
+
+    // Phase bins of the request edge against clk reached by a sweep, each a 73rd of the clk period
+    logic [PHASES-1:0] phases_seen = '0;
+    real aimed_phase = 0.0;
+    int irq_clearing_checks = 0;
+    int irq_keeping_checks = 0;
+
+    function automatic int phase_bin(input real phase);
+        return int'((longint'($floor(phase * 1000.0 + 0.5)) * PHASES) / longint'($floor(clk_period * 1000.0 + 0.5))) % PHASES;
+    endfunction
+
+    // Phase bin of the pclk edge two edges after this falling edge, with clk running at its present period
+    function automatic int next_take_bin();
+        longint span_ps;
+        longint period_ps;
+        span_ps = longint'($floor(($realtime + 1.5 * pclk_period - last_clk_time) * 1000.0 + 0.5));
+        period_ps = longint'($floor(clk_period * 1000.0 + 0.5));
+        return int'(((span_ps % period_ps) * PHASES) / period_ps);
+    endfunction
+
+    function automatic string write_text(input logic [7:0] address, input logic [31:0] data);
+        return $sformatf("write of %08x to %s", data, register_name(address));
+    endfunction
+
+    // Phase and edges of the last access, counted from the edge that took the request
+    function automatic string irq_edges();
+        string fall;
+        if (irq_fall_edge >= take_edge) begin
+            fall = $sformatf("reg_irq fell at pclk edge %0d", irq_fall_edge - take_edge);
+        end else begin
+            fall = "reg_irq did not fall";
+        end
+        return $sformatf("pclk phase %0.3f ns, request edge %0.3f ns after a clk edge, request taken at pclk edge 0, reg_ack rose at pclk edge %0d, %s", pclk_phase, take_phase, acknowledge_edge - take_edge, fall);
+    endfunction
+
+    // Check the clk edge at which regs_irq rose, counted in clk_cycles
+    // reg_irq rises two pclk edges after the edge at which the synchronizer's first stage takes the change, so that
+    // edge and the one before it bound the clk edge.
+    int rise_checks = 0;
+    task automatic check_rise(input string name, input longint expected);
+        longint low;
+        longint high;
+        low = edge_cycles[(irq_up_edge - 3) % 64] + 1;
+        high = edge_cycles[(irq_up_edge - 2) % 64];
+        if (expected < low || expected > high) begin
+            miss($sformatf("irq: %s: regs_irq rose between clk edges %0d and %0d, expected at %0d as in release 1.3, %s", name, low, high, expected, irq_edges()));
+        end
+        rise_checks++;
+    endtask
+
+    // Access at a pclk edge in a chosen phase bin against clk, or at the next free edge for a negative bin
+    // The port is given eight idle edges first, so the request is taken at the second edge after the call.
+    task automatic aimed_access(input logic write, input logic [7:0] address, input logic [31:0] data, input int phase_index);
+        int waited;
+        repeat (8) @(negedge pclk);
+        waited = 0;
+        while (phase_index >= 0 && next_take_bin() != phase_index && waited < 400) begin
+            @(negedge pclk);
+            waited++;
+        end
+        if (waited >= 400) begin
+            miss($sformatf("irq: no pclk edge in phase bin %0d of clk within 400 edges", phase_index));
+        end
+        access(write, address, data);
+        if (phase_index >= 0) begin
+            aimed_phase = take_phase;
+            phases_seen[phase_bin(take_phase)] = 1'b1;
+        end
+    endtask
+
+    // Judge the last acknowledged write as one that clears DONE or IRQ_EN
+    // The simulator resolves every synchronizer on its first edge. In silicon the interrupt's synchronizer can take
+    // one edge more while the acknowledge's takes its least, so reg_irq must fall one edge before reg_ack rises here.
+    task automatic judge_clearing(input string name, input string write, input int dips);
+        repeat (8) @(negedge pclk);
+        if (!host_acked) begin
+            miss($sformatf("irq: %s: no acknowledge for the %s, %s", name, write, irq_edges()));
+        end else if (irq_at_acknowledge !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_irq still high at the pclk edge at which reg_ack rose for the %s, %s", name, write, irq_edges()));
+        end else if (irq_before_acknowledge !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_irq fell at the edge at which reg_ack rose for the %s, leaving no edge for a late synchronizer, %s", name, write, irq_edges()));
+        end else if (reg_irq !== 1'b0 || irq_dips - dips != 1) begin
+            miss($sformatf("irq: %s: reg_irq fell %0d times and is %b 8 pclk edges after the %s, %s", name, irq_dips - dips, reg_irq, write, irq_edges()));
+        end
+        irq_clearing_checks++;
+    endtask
+
+    // Write a value that clears DONE or IRQ_EN and check the interrupt has fallen by the acknowledge
+    task automatic irq_clearing(input string name, input logic [7:0] address, input logic [31:0] data, input int phase_index);
+        int dips;
+        if (reg_irq !== 1'b1) begin
+            miss($sformatf("irq: %s: reg_irq low before the %s, so the case did not run", name, write_text(address, data)));
+            return;
+        end
+        if (irq_verbose) begin
+            progress($sformatf("clearing: %s", name));
+        end
+        dips = irq_dips;
+        aimed_access(1'b1, address, data, phase_index);
+        judge_clearing(name, write_text(address, data), dips);
+    endtask
+
+    // Run an access that must leave the interrupt as it is, high or low
+    task automatic irq_keeping(input string name, input logic write, input logic [7:0] address, input logic [31:0] data, input int phase_index);
+        int dips;
+        int ups;
+        logic level;
+        string what;
+        what = write ? write_text(address, data) : $sformatf("read of %s", register_name(address));
+        if (irq_verbose) begin
+            progress($sformatf("keeping: %s", name));
+        end
+        level = reg_irq;
+        dips = irq_dips;
+        ups = irq_ups;
+        aimed_access(write, address, data, phase_index);
+        repeat (8) @(negedge pclk);
+        if (reg_irq !== level || irq_dips != dips || irq_ups != ups) begin
+            miss($sformatf("irq: %s: reg_irq was %b, fell %0d and rose %0d times and is %b 8 pclk edges after the %s, %s", name, level, irq_dips - dips, irq_ups - ups, reg_irq, what, irq_edges()));
+        end
+        irq_keeping_checks++;
+    endtask
+
+    // Check a refusal was recorded, then clear ERROR with a write that keeps DONE
+    task automatic irq_refusal(input string name, input logic [3:0] code);
+        logic [31:0] status;
+        read_status(status);
+        if (!status[2] || status[11:8] != code) begin
+            miss($sformatf("irq: %s: STATUS %08x, expected ERROR with code %0d", name, status, code));
+        end
+        irq_keeping($sformatf("%s, ERROR cleared", name), 1'b1, STATUS, ERROR, -1);
+    endtask
+
+    // Enable the interrupt with DONE set and check it rises after the request and soon after the acknowledge
+    task automatic irq_enable(input string name);
+        int ups;
+        if (reg_irq !== 1'b0) begin
+            return;
+        end
+        ups = irq_ups;
+        aimed_access(1'b1, CTRL, IRQ_EN, -1);
+        repeat (4) @(negedge pclk);
+        if (irq_ups - ups != 1 || reg_irq !== 1'b1) begin
+            miss($sformatf("irq: %s: reg_irq rose %0d times and is %b 4 pclk edges after IRQ_EN was written with DONE set, %s", name, irq_ups - ups, reg_irq, irq_edges()));
+        end else begin
+            check_rise(name, request_cycle + ENABLE_RISE_SPAN);
+        end
+    endtask
+
+    // Wait for the interrupt of a run of case 0 taken at clk count start_taken and check when it rose
+    task automatic irq_wait_run(input string name, input longint start_taken);
+        logic done;
+        wait_done(run_limit(case_words(0), case_explen(0)), {"irq: ", name}, done);
+        repeat (2) @(negedge pclk);
+        if (done) begin
+            check_rise(name, start_taken + case_model_cycles(0) + RUN_RISE_SPAN);
+        end
+    endtask
+
+    // Run case 0 again with only R^2 and x rewritten, ending with DONE and IRQ_EN set and reg_irq high
+    task automatic irq_run(input string name);
+        write_operand(0, OP_R2);
+        write_operand(0, OP_X);
+        aimed_access(1'b1, CTRL, START | IRQ_EN, -1);
+        irq_wait_run(name, request_cycle);
+    endtask
+
+    // Clearing writes of every kind, and writes that must not touch the interrupt
+    task automatic irq_kinds();
+        logic [31:0] status;
+        longint started;
+        progress("clearing writes of every kind with DONE and IRQ_EN set");
+        irq_clearing("W1C of DONE", STATUS, DONE, -1);
+        expect_status(READY, "irq: W1C of DONE");
+        irq_run("run after W1C of DONE");
+        irq_clearing("W1C of DONE with all bits set", STATUS, 32'hFFFF_FFFF, -1);
+        irq_run("run after W1C of DONE");
+        irq_clearing("CTRL with IRQ_EN clear", CTRL, 32'd0, -1);
+        expect_reg(CTRL, 32'd0, "irq: CTRL with IRQ_EN clear");
+        expect_status(DONE | READY, "irq: CTRL with IRQ_EN clear");
+        irq_enable("IRQ_EN set again");
+        irq_clearing("CTRL with IRQ_EN clear and bits above it set", CTRL, 32'hFFFF_FFF8, -1);
+        irq_enable("IRQ_EN set again");
+        write_operand(0, OP_R2);
+        write_operand(0, OP_X);
+        irq_clearing("accepted START with IRQ_EN set", CTRL, START | IRQ_EN, -1);
+        started = request_cycle;
+        read_status(status);
+        if (status[1] || !status[0]) begin
+            miss($sformatf("irq: accepted START with IRQ_EN set: STATUS %08x, expected BUSY and DONE low", status));
+        end
+        irq_wait_run("accepted START with IRQ_EN set", started);
+        write_operand(0, OP_R2);
+        write_operand(0, OP_X);
+        irq_clearing("accepted START with IRQ_EN clear", CTRL, START, -1);
+        expect_reg(CTRL, 32'd0, "irq: accepted START with IRQ_EN clear");
+        wait_done_polled("irq: accepted START with IRQ_EN clear");
+        irq_enable("IRQ_EN set after a run");
+
+        progress("writes that keep DONE and IRQ_EN");
+        irq_keeping("STATUS without DONE", 1'b1, STATUS, 32'hFFFF_FFFD, -1);
+        irq_keeping("STATUS with no bit", 1'b1, STATUS, 32'd0, -1);
+        irq_keeping("CTRL with IRQ_EN set", 1'b1, CTRL, IRQ_EN, -1);
+        irq_keeping("CTRL with IRQ_EN and every bit but START and ABORT", 1'b1, CTRL, 32'hFFFF_FFFC, -1);
+        irq_keeping("WORDS", 1'b1, WORDS, case_words(0), -1);
+        irq_keeping("MPRIME", 1'b1, MPRIME, case_mprime(0), -1);
+        irq_keeping("refused WORDS out of range", 1'b1, WORDS, 32'd3, -1);
+        irq_refusal("refused WORDS out of range", ERR_RANGE);
+        irq_keeping("WSEL", 1'b1, WSEL, OP_E, -1);
+        irq_keeping("WINDEX", 1'b1, WINDEX, 32'd0, -1);
+        irq_keeping("WDATA even word", 1'b1, WDATA, case_word(0, OP_E, 0), -1);
+        irq_keeping("WDATA odd word", 1'b1, WDATA, case_word(0, OP_E, 1), -1);
+        irq_keeping("unused address with all bits", 1'b1, 8'hFF, 32'hFFFF_FFFF, -1);
+        irq_keeping("unused address 8 with DONE and IRQ_EN bits", 1'b1, 8'h08, DONE | IRQ_EN, -1);
+        irq_keeping("read of STATUS", 1'b0, STATUS, 32'd0, -1);
+        irq_keeping("read of CTRL", 1'b0, CTRL, 32'd0, -1);
+        irq_keeping("read of WDATA", 1'b0, WDATA, 32'd0, -1);
+        expect_status(DONE | READY, "irq: after the writes that keep DONE");
+        expect_reg(CTRL, IRQ_EN, "irq: after the writes that keep IRQ_EN");
+    endtask
+
+    // Poll STATUS until a run without the interrupt sets DONE
+    task automatic wait_done_polled(input string name);
+        logic [31:0] status;
+        longint first;
+        first = clk_cycles;
+        read_status(status);
+        while (!status[1] && clk_cycles - first <= run_limit(case_words(0), case_explen(0))) begin
+            read_status(status);
+        end
+        if (!status[1]) begin
+            miss($sformatf("%s: DONE still low, STATUS %08x", name, status));
+        end
+    endtask
+
+    // Refused START with IRQ_EN clear: stale operands, engine not ready, engine busy
+    task automatic irq_refused_starts();
+        logic [31:0] status;
+        longint started;
+        int ups;
+        progress("START with IRQ_EN clear refused for stale operands");
+        irq_keeping("START with IRQ_EN clear and R^2 and x stale", 1'b1, CTRL, START, -1);
+        irq_refusal("START with IRQ_EN clear and R^2 and x stale", ERR_STALE);
+        expect_reg(CTRL, IRQ_EN, "irq: IRQ_EN after a stale START");
+        write_operand(0, OP_R2);
+        irq_keeping("START with IRQ_EN clear and x stale", 1'b1, CTRL, START | 32'hFFFF_FFF8, -1);
+        irq_refusal("START with IRQ_EN clear and x stale", ERR_STALE);
+
+        // ABORT with IRQ_EN kept, then START before the erase ends
+        progress("START with IRQ_EN clear refused while the engine is not ready");
+        irq_keeping("ABORT with IRQ_EN set, DONE kept", 1'b1, CTRL, ABORT | IRQ_EN, -1);
+        irq_keeping("START with IRQ_EN clear before READY", 1'b1, CTRL, START, -1);
+        read_status(status);
+        if (status[4] || !status[2] || status[11:8] != ERR_NOT_READY || !status[1]) begin
+            miss($sformatf("irq: START with IRQ_EN clear before READY: STATUS %08x, expected DONE and ERROR with code %0d", status, ERR_NOT_READY));
+        end
+        irq_keeping("ERROR cleared before READY", 1'b1, STATUS, ERROR, -1);
+        expect_reg(CTRL, IRQ_EN, "irq: IRQ_EN after a START before READY");
+        wait_ready("irq: after ABORT");
+        load_case(0);
+        expect_status(DONE | READY, "irq: reloaded after ABORT");
+
+        // START with IRQ_EN clear while a run is busy, DONE low
+        progress("START with IRQ_EN clear refused while the engine is busy");
+        irq_clearing("accepted START before a busy refusal", CTRL, START | IRQ_EN, -1);
+        started = request_cycle;
+        repeat (20) @(posedge pclk);
+        ups = irq_ups;
+        irq_keeping("START with IRQ_EN clear while busy", 1'b1, CTRL, START, -1);
+        irq_refusal("START with IRQ_EN clear while busy", ERR_BUSY);
+        expect_reg(CTRL, IRQ_EN, "irq: IRQ_EN after a START while busy");
+        read_status(status);
+        if (!status[0] || reg_irq !== 1'b0 || irq_ups != ups) begin
+            miss($sformatf("irq: START with IRQ_EN clear while busy: STATUS %08x and reg_irq %b before the run ended", status, reg_irq));
+        end
+        irq_wait_run("run after a refused START while busy", started);
+    endtask
+
+    // One clearing write of each kind at every phase of pclk against clk
+    task automatic irq_phase_sweep();
+        logic [31:0] status;
+        int reached;
+        int start_misses;
+        progress($sformatf("sweep clearing writes over %0d phase bins of pclk against clk at %0.3f ns", PHASES, clk_period));
+        phases_seen = '0;
+        irq_verbose = 1'b0;
+        for (int phase = 0; phase < PHASES; phase++) begin
+            string at;
+            start_misses = misses;
+            at = $sformatf("phase %0d", phase);
+            irq_clearing({"CTRL with IRQ_EN clear at ", at}, CTRL, (phase % 2 == 0) ? 32'd0 : 32'hFFFF_FFF8, phase);
+            irq_enable({"IRQ_EN set again at ", at});
+            irq_keeping({"START with IRQ_EN clear and stale operands at ", at}, 1'b1, CTRL, START, phase);
+            irq_refusal({"START with IRQ_EN clear and stale operands at ", at}, ERR_STALE);
+            irq_clearing({"W1C of DONE at ", at}, STATUS, (phase % 3 == 0) ? DONE : ((phase % 3 == 1) ? (DONE | ERROR) : 32'hFFFF_FFFF), phase);
+            irq_run({"run after W1C at ", at});
+            write_operand(0, OP_R2);
+            write_operand(0, OP_X);
+            if (phase % 2 == 0) begin
+                irq_clearing({"accepted START with IRQ_EN set at ", at}, CTRL, START | IRQ_EN, phase);
+                irq_wait_run({"run at ", at}, request_cycle);
+            end else begin
+                irq_clearing({"accepted START with IRQ_EN clear at ", at}, CTRL, START, phase);
+                wait_done_polled({"run at ", at});
+                irq_enable({"IRQ_EN set after a run at ", at});
+            end
+            if (misses == start_misses) begin
+                $display("irq: phase %0d, request edge %0.3f ns after a clk edge: CTRL, W1C and START clearing writes and a stale START ok", phase, aimed_phase);
+            end
+        end
+
+        // ABORT keeps DONE when idle, so it repeats without a run
+        for (int phase = 0; phase < PHASES; phase++) begin
+            irq_clearing($sformatf("ABORT with IRQ_EN clear at phase %0d", phase), CTRL, ABORT, phase);
+            irq_enable($sformatf("IRQ_EN set after ABORT at phase %0d", phase));
+        end
+        progress($sformatf("ABORT with IRQ_EN clear at %0d phases done", PHASES));
+        irq_verbose = 1'b1;
+        read_status(status);
+        if (!status[1] || !status[2] || status[11:8] != ERR_ABORTED) begin
+            miss($sformatf("irq: STATUS %08x after the ABORT sweep, expected DONE and ERROR with code %0d", status, ERR_ABORTED));
+        end
+        irq_keeping("ERROR cleared after the ABORT sweep", 1'b1, STATUS, ERROR, -1);
+        wait_ready("irq: after the ABORT sweep");
+        load_case(0);
+        reached = 0;
+        for (int k = 0; k < PHASES; k++) begin
+            reached += int'(phases_seen[k]);
+        end
+        progress($sformatf("phase sweep at clk %0.3f ns: requests taken in %0d of %0d phase bins of %0.3f ns across one clk period", clk_period, reached, PHASES, clk_period / PHASES));
+        if (reached < 40) begin
+            miss($sformatf("irq: the phase sweep reached only %0d phases", reached));
+        end
+    endtask
+
+    // Find the n-th pclk delay from which a later edge takes a request span clk edges after START
+    function automatic int nth_start_delay(input longint span, input int choice);
+        longint start_taken;
+        int first;
+        int found;
+        found = 0;
+        first = int'($floor(real'(span) * clk_period / pclk_period)) - 2;
+        for (int delay = 0; delay < PHASES; delay++) begin
+            start_taken = clk_cycles_after(delay + 2);
+            for (int periods = first; periods <= first + 4; periods++) begin
+                if (clk_cycles_after(delay + 2 + periods) - start_taken == span) begin
+                    if (found == choice) begin
+                        return delay;
+                    end
+                    found++;
+                    break;
+                end
+            end
+        end
+        return -1;
+    endfunction
+
+    // W1C of DONE landing near the end of a run, to the clk cycle
+    // Counted like ABORT at the end of the scrub, a write taken M + 257 clk edges after START executes in the cycle in
+    // which the run sets DONE, and the run wins. One taken earlier finds DONE low, and one taken later clears it.
+    localparam longint SAME_CYCLE_SPAN = SCRUB_CYCLES + 1;
+    int same_cycle_hits = 0;
+    int run_end_points = 0;
+
+    task automatic irq_run_end(input int offset, input int choice);
+        string name;
+        string write;
+        logic [31:0] status;
+        longint span;
+        longint start_taken;
+        longint landed;
+        logic kept;
+        int delay;
+        int ups;
+        int dips;
+        span = case_model_cycles(0) + SAME_CYCLE_SPAN + longint'(offset);
+        kept = (offset <= 0);
+        name = $sformatf("W1C of DONE taken %0d clk edges from the run's end cycle, phase choice %0d", offset, choice);
+        progress(name);
+        write_operand(0, OP_R2);
+        write_operand(0, OP_X);
+        write_reg(STATUS, DONE | ERROR);
+
+        // Start at a pclk edge from which the write can be aimed
+        repeat (8) @(posedge pclk);
+        delay = nth_start_delay(span, choice);
+        if (delay < 0) begin
+            delay = nth_start_delay(span, 0);
+        end
+        if (delay < 0 && offset == 0) begin
+            miss($sformatf("irq: %s: no phase of pclk lets the write land %0d clk edges after START", name, span));
+            return;
+        end else if (delay < 0) begin
+            progress($sformatf("no two pclk edges lie %0d clk edges apart at these periods, so this point is skipped", span));
+            return;
+        end
+        repeat (delay) @(posedge pclk);
+        ups = irq_ups;
+        write_reg(CTRL, START | IRQ_EN);
+        start_taken = request_cycle;
+
+        // Write two pclk periods ahead of the edge that must take it
+        do begin
+            @(posedge pclk);
+        end while (clk_cycles_after(2) - start_taken < span);
+        dips = irq_dips;
+        write_reg(STATUS, DONE);
+        write = write_text(STATUS, DONE);
+        landed = request_cycle - start_taken;
+        run_end_points++;
+        if (landed != span) begin
+            miss($sformatf("irq: %s: write taken %0d clk edges after START, aimed at %0d", name, landed, span));
+        end else if (offset == 0) begin
+            same_cycle_hits++;
+        end
+
+        // DONE decides whether the interrupt may stay high. A run that ended just before the write may raise regs_irq
+        // for too short a time for reg_irq to show, and then there is no fall to count.
+        if (!kept) begin
+            judge_clearing(name, write, (irq_ups == ups) ? dips - 1 : dips);
+        end else begin
+            repeat (8) @(negedge pclk);
+        end
+        read_status(status);
+        if (status[1] !== kept || status[0]) begin
+            miss($sformatf("irq: %s: STATUS %08x, expected DONE %0d and BUSY low, %s", name, status, kept, irq_edges()));
+        end
+        if (kept && (reg_irq !== 1'b1 || irq_ups - ups != 1)) begin
+            miss($sformatf("irq: %s: DONE set again, but reg_irq is %b and rose %0d times", name, reg_irq, irq_ups - ups));
+        end else if (kept) begin
+            check_rise(name, start_taken + case_model_cycles(0) + RUN_RISE_SPAN);
+        end
+        if (!kept && irq_ups - ups > 1) begin
+            miss($sformatf("irq: %s: reg_irq rose %0d times for one run", name, irq_ups - ups));
+        end
+
+        // Leave DONE set with the interrupt high
+        if (kept) begin
+            irq_clearing({name, ", then W1C of DONE"}, STATUS, DONE, -1);
+        end
+        irq_run({"run after ", name});
+    endtask
+
+    task automatic irq_run_end_sweep();
+        progress("sweep a W1C of DONE across the clk cycle in which a run ends");
+        same_cycle_hits = 0;
+        run_end_points = 0;
+        for (int offset = -3; offset <= 3; offset++) begin
+            irq_run_end(offset, 0);
+        end
+        for (int choice = 1; choice <= 6; choice++) begin
+            irq_run_end(0, choice);
+        end
+        progress($sformatf("run end sweep: %0d writes, %0d of them in the cycle in which the run set DONE", run_end_points, same_cycle_hits));
+        if (same_cycle_hits == 0) begin
+            miss("irq: no W1C of DONE landed in the cycle in which a run ended");
+        end
+    endtask
+
+    // Bring back DONE and IRQ_EN after a reset that may have cleared them
+    task automatic irq_recover(input string name);
+        logic [31:0] status;
+        logic [31:0] control;
+        read_status(status);
+        if (!status[4]) begin
+            wait_ready(name);
+            load_case(0);
+            read_status(status);
+        end
+        if (!status[1]) begin
+            irq_run(name);
+        end
+        read_reg(CTRL, control);
+        if (!control[2]) begin
+            irq_enable(name);
+        end
+        read_status(status);
+        if (status[2]) begin
+            write_reg(STATUS, ERROR);
+        end
+        if (reg_irq !== 1'b1) begin
+            miss($sformatf("irq: %s: reg_irq low after DONE and IRQ_EN were brought back", name));
+        end
+    endtask
+
+    // Cut a clearing write with a reset at a pclk cycle of its transfer
+    task automatic irq_reset_cut(input int kind, input int step);
+        string name;
+        string write;
+        logic [7:0] address;
+        logic [31:0] data;
+        logic [31:0] status;
+        logic [31:0] control;
+        logic acked;
+        real ack_time;
+        int ups;
+        address = (step % 2 == 0) ? CTRL : STATUS;
+        data = (step % 2 == 0) ? 32'd0 : DONE;
+        write = write_text(address, data);
+        name = $sformatf("%s at pclk cycle %0d of a %s", reset_name(kind), step, write);
+        irq_recover(name);
+        ups = irq_ups;
+
+        // Arm the reset and run the cut write
+        reset_released = 1'b0;
+        resetter_kind = kind;
+        resetter_pclk = 1'b1;
+        resetter_step = step;
+        resetter_fraction = real'(traffic_random() % 1000) / 1000.0;
+        resetter_length = reset_length(kind);
+        resetter_armed = 1'b1;
+        aimed_access(1'b1, address, data, -1);
+        acked = host_acked;
+        ack_time = host_ack_time;
+        if (!reset_released) begin
+            wait (reset_released);
+        end
+
+        // Check the port as the reset sweeps do
+        if (kind == RESET_ENGINE && !acked) begin
+            miss($sformatf("irq: %s: the cut write was never acknowledged", name));
+        end
+        if (kind != RESET_ENGINE && acked && ack_time > asserted_at) begin
+            miss($sformatf("irq: %s: reg_ack rose %0.1f ns into the port reset", name, ack_time - asserted_at));
+        end
+        if (acked && (irq_at_acknowledge !== 1'b0 || irq_before_acknowledge !== 1'b0)) begin
+            miss($sformatf("irq: %s: reg_irq %b at the edge before reg_ack rose and %b at it, %s", name, irq_before_acknowledge, irq_at_acknowledge, irq_edges()));
+        end
+        if (irq_at_release !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_irq high when the reset was released", name));
+        end
+
+        // Check the interrupt after release against DONE and IRQ_EN
+        read_status(status);
+        read_reg(CTRL, control);
+        repeat (8) @(negedge pclk);
+        if (reg_ack !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_ack stuck high", name));
+        end
+        if (kind != RESET_PORT) begin
+            if (status[1] || control[2] || reg_irq !== 1'b0 || irq_ups != ups) begin
+                miss($sformatf("irq: %s: STATUS %08x, CTRL %08x and reg_irq %b after release, rose %0d times", name, status, control, reg_irq, irq_ups - ups));
+            end
+        end else begin
+            if (reg_irq !== (status[1] && control[2])) begin
+                miss($sformatf("irq: %s: reg_irq %b with STATUS %08x and CTRL %08x after release", name, reg_irq, status, control));
+            end
+            if (acked && ((address == CTRL && control[2]) || (address == STATUS && status[1]))) begin
+                miss($sformatf("irq: %s: the acknowledged write left STATUS %08x and CTRL %08x", name, status, control));
+            end
+        end
+        if (status[2]) begin
+            write_reg(STATUS, ERROR);
+        end
+
+        // The next clearing write meets the rule again
+        irq_recover(name);
+        irq_clearing({name, ", next clearing write"}, address, data, -1);
+    endtask
+
+    // Pulse a reset, then write a clearing value in the first pclk cycle after release
+    task automatic irq_reset_then_clear(input int kind, input logic w1c);
+        string name;
+        string write;
+        logic [7:0] address;
+        logic [31:0] data;
+        logic [31:0] status;
+        logic [31:0] control;
+        int ups;
+        address = w1c ? STATUS : CTRL;
+        data = w1c ? DONE : 32'd0;
+        write = write_text(address, data);
+        name = $sformatf("%s then a %s in the first cycle after release", reset_name(kind), write);
+        irq_recover(name);
+        repeat (8) @(negedge pclk);
+        @(posedge pclk);
+        #(DRIVE_DELAY_NS);
+        ups = irq_ups;
+        pulse_reset(kind, reset_length(kind));
+        access(1'b1, address, data);
+        if (!host_acked) begin
+            miss($sformatf("irq: %s: no acknowledge", name));
+        end else if (irq_at_acknowledge !== 1'b0 || irq_before_acknowledge !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_irq %b at the edge before reg_ack rose and %b at it, %s", name, irq_before_acknowledge, irq_at_acknowledge, irq_edges()));
+        end
+        if (irq_at_release !== 1'b0) begin
+            miss($sformatf("irq: %s: reg_irq high when the reset was released", name));
+        end
+        repeat (8) @(negedge pclk);
+        read_status(status);
+        read_reg(CTRL, control);
+        if (reg_irq !== 1'b0 || (w1c && status[1]) || (!w1c && control[2])) begin
+            miss($sformatf("irq: %s: STATUS %08x, CTRL %08x and reg_irq %b after the write", name, status, control, reg_irq));
+        end
+        if (kind != RESET_PORT && irq_ups != ups) begin
+            miss($sformatf("irq: %s: reg_irq rose %0d times after an engine reset", name, irq_ups - ups));
+        end
+        if (status[2]) begin
+            write_reg(STATUS, ERROR);
+        end
+        irq_recover(name);
+        irq_clearing({name, ", next clearing write"}, CTRL, 32'd0, -1);
+    endtask
+
+    task automatic irq_resets();
+        int steps;
+        logic [31:0] data;
+        read_reg(WORDS, data);
+        steps = host_cycles + 1;
+        for (int kind = RESET_ENGINE; kind <= RESET_BOTH; kind++) begin
+            int start_misses;
+            progress($sformatf("%s over each of %0d pclk cycles of a clearing write", reset_name(kind), steps));
+            for (int step = 0; step < steps; step++) begin
+                start_misses = misses;
+                irq_reset_cut(kind, step);
+                if (misses == start_misses) begin
+                    $display("irq: %s at pclk cycle %0d ok", reset_name(kind), step);
+                end
+            end
+            progress($sformatf("%s, then clearing writes in the first cycle after release", reset_name(kind)));
+            irq_reset_then_clear(kind, 1'b0);
+            irq_reset_then_clear(kind, 1'b1);
+        end
+        irq_recover("after the reset cases");
+    endtask
+
+    // Access latency, at most two pclk cycles above the specification's
+    task automatic irq_latency();
+        longint latest;
+        longint previous;
+        longint widest;
+        progress("measure the register access latency");
+        latest = 0;
+        for (int k = 0; k < PHASES; k++) begin
+            aimed_access(1'b0, WORDS, 32'd0, k);
+            if (acknowledge_edge - take_edge > latest) begin
+                latest = acknowledge_edge - take_edge;
+            end
+        end
+        widest = 0;
+        previous = 0;
+        for (int k = 0; k < 40; k++) begin
+            read_reg(MPRIME, data_sink);
+            if (k > 0 && acknowledge_edge - previous > widest) begin
+                widest = acknowledge_edge - previous;
+            end
+            previous = acknowledge_edge;
+        end
+        progress($sformatf("latency: reg_ack at most %0d pclk edges after the edge that takes the request, %0d pclk cycles per access back to back", latest, widest));
+        if (latest > 7) begin
+            miss($sformatf("irq: reg_ack %0d pclk edges after the request edge, above 5 plus 2", latest));
+        end
+        if (widest > 12) begin
+            miss($sformatf("irq: %0d pclk cycles per back-to-back access, above 10 plus 2", widest));
+        end
+    endtask
+
+    // reg_irq falls by the acknowledge of the write that clears DONE or IRQ_EN
+    task automatic test_irq();
+        wait_ready("after reset");
+        load_case(0);
+        aimed_access(1'b1, CTRL, START | IRQ_EN, -1);
+        irq_wait_run("first run", request_cycle);
+        irq_latency();
+        irq_phase_sweep();
+        irq_kinds();
+        irq_refused_starts();
+        irq_run_end_sweep();
+        irq_resets();
+
+        // Repeat the sweep with clk slower, to move the clk edge that executes a write across the pclk edges
+        // At 7.3 ns the request crossing puts that edge 22 to 29 ns after the pclk edge that takes the request, so a
+        // regs_irq one cycle behind regs_ack is still taken by the same pclk edge, as if the request synchronizer in
+        // clk never resolved late. At 9.1 ns the edge lies 27 to 36 ns after it, and a cycle later reaches the next.
+        progress($sformatf("change clk from %0.3f ns to %0.3f ns", clk_period, SLOW_CLK_PERIOD));
+        clk_period = SLOW_CLK_PERIOD;
+        repeat (20) @(posedge clk);
+        irq_phase_sweep();
+        progress($sformatf("%0d clearing writes, %0d keeping accesses and %0d rises checked", irq_clearing_checks, irq_keeping_checks, rise_checks));
+    endtask
+
     // Main sequence
 
     initial begin
@@ -2514,13 +3266,18 @@
             "stalls": test_stalls();
             "maxexp": test_maxexp();
             "workload": test_workload();
-            "port": test_port();
+            "port": begin
+                test_port();
+                initial_reset();
+                test_irq();
+            end
             "refuse": test_refuse();
             "rng": test_rng();
             "reset_engine": test_reset(RESET_ENGINE);
             "reset_port": test_reset(RESET_PORT);
             "reset_both": test_reset(RESET_BOTH);
             "erase": test_erase();
+            "irq": test_irq();
             default: miss($sformatf("unknown test %s", test_name));
         endcase
 
